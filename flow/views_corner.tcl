# Timing model of pfe in one mode (VIEWS_MODE) at one corner (VIEWS_CORNER), from the routed
# design and its parasitics

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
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

# The library is named by corner, and by mode too for shift, while the cell stays pfe, so that
# a chip loads one mode's file and links the same cell.
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $design $::env(VIEWS_DIR)/$model.lib

# clock insertion
# Port to register clock pins, each pin midway between its early and late arrival, as the port
# budgets count it. SRAMs and clock gates are no sinks of the tree and are left out.
if {[info exists ::env(VIEWS_INSERTION_FILE)]} {
    set out [open $::env(VIEWS_INSERTION_FILE) w]
    foreach clock {clk mesh_clk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
        if {![llength $arrivals]} {
            error "views: no register clock pin of $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%s %s %.1f %.1f %.1f %d" $clock $corner $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    close $out
}

puts [format "views: %s %s model took %d s" $mode $corner [expr {[clock seconds] - $start}]]
