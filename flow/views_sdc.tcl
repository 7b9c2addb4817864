# Constraints of one mode (VIEWS_MODE) for integration, written out by OpenSTA with every figure
# resolved, so that they read without the sign-off helpers that the project's SDC sources.
# The port delays that follow the clock tree take its arrival at the slow corner.

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN_NAME)

read_db $::env(VIEWS_DB)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_spef $::env(VIEWS_DIR)/${design}.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$::env(VIEWS_MODE).sdc

puts [format "views: %s constraints took %d s" $::env(VIEWS_MODE) [expr {[clock seconds] - $start}]]
