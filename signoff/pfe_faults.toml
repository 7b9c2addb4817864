# faults of this design: each fix of a review finding, taken out, must fail the bench
[[fault]]
patch = "tests/faults/demand_starves_fill.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/precharge_one_bank.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_never_yields.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_fill_yields.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_for_freed_index.patch"
fails = "bench"
