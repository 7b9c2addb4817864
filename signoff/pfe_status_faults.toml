# faults of this design, planted in rtl/ before make applies the status patch to the copies that the
# status design reads; each fix of a review finding, taken out, must fail the bench
[[fault]]
patch = "tests/faults/demand_starves_fill.patch"
build = "make status-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/precharge_one_bank.patch"
build = "make status-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_never_yields.patch"
build = "make status-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/late_fill_yields.patch"
build = "make status-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_for_freed_index.patch"
build = "make status-copies"
fails = "bench"
