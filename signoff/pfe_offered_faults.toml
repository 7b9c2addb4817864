# faults of this design, planted in rtl/ before make applies the STATUS and offered-write patches to the
# copies that the offered-write design reads; each fix of a review finding, taken out, must fail the bench
[[fault]]
patch = "tests/faults/demand_starves_fill.patch"
build = "make offered-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/precharge_one_bank.patch"
build = "make offered-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_never_yields.patch"
build = "make offered-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/late_fill_yields.patch"
build = "make offered-copies"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_for_freed_index.patch"
build = "make offered-copies"
fails = "bench"

# planted in eco/offered/rtl.patch, not in rtl/: the waiting-write drop matches only accepted writes
# again, as before the offered-write change, so a fill written while a demand write of its line is
# offered with req_ready at 0 must fail the bench
[[fault]]
patch = "tests/faults/offered_write_ignored.patch"
build = "make offered-copies"
fails = "bench"
