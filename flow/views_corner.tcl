# Timing model of pfe at one corner (VIEWS_CORNER), from the routed design and its parasitics

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)

# Only this corner's libraries are loaded. With both corners in one session, the fast model
# took the slow corner's minimum period.
read_db $::env(VIEWS_DB)
foreach lib [concat $::env(VIEWS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# The parasitics are read again after the SDC, so that its output loads are timed with them.
set spef $::env(VIEWS_DIR)/${design}.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(VIEWS_DIR)/${design}_$corner.lib

puts [format "views: %s model took %d s" $corner [expr {[clock seconds] - $start}]]
