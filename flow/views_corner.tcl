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
# budgets count it. SRAMs and clock gates are no sinks of the tree and are left out. The early and
# late means go to the chip SDCs, whose port delays follow the block's reference register.
set insertion {}
foreach clock {clk mesh_clk} {
    set arrivals {}
    set early_sum 0.0
    set late_sum 0.0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend arrivals [expr {($early + $late) / 2.0}]
        set early_sum [expr {$early_sum + $early}]
        set late_sum [expr {$late_sum + $late}]
    }
    if {![llength $arrivals]} {
        error "views: no register clock pin of $clock"
    }
    set count [llength $arrivals]
    dict set insertion $clock [list [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count \
        [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}
if {[info exists ::env(VIEWS_INSERTION_FILE)]} {
    set out [open $::env(VIEWS_INSERTION_FILE) w]
    dict for {clock figures} $insertion {
        lassign $figures mean minimum maximum count early late
        puts $out [format "%s %s %.1f %.1f %.1f %d %.1f %.1f" $clock $corner $mean $minimum $maximum $count $early $late]
    }
    close $out
}

# clock ports of the model and the insertion that their clock-tree groups must hold
set tree_ports {}
foreach clock {clk mesh_clk} {
    foreach source [get_property [get_clocks $clock] sources] {
        dict set tree_ports [get_full_name $source] [lindex [dict get $insertion $clock] 0]
    }
}

# derates of the clock-to-output arcs, and the clock-tree groups
# write_timing_model derates the setup, hold and pulse width checks but writes the clock-to-output
# arcs at underated delays. Each output's tables are therefore scaled by its arrival with the
# derates over its arrival without them, late in the plain groups and early in the groups with an
# sdf_cond, which hold the early times. The derates scale delays and never slews, so one ratio
# holds at every load and clock slew of a path that takes a single derate.
#
# Under ideal clocks OpenSTA takes the chip's latency for the model's registers and subtracts the
# min_clock_tree_path group from the early clock paths and the max group from the late ones. The
# writer fills them with the extreme sinks, SRAMs and clock gates included and underated, which
# moved the model's port timing by up to 99 ps against flat timing. Both groups are therefore
# shifted to the mean insertion at zero clock slew, the latency of the chip SDC, and keep their
# slope in the clock slew.
set arrivals {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
set derated {}
foreach port [get_ports -filter "direction == output"] {
    foreach arrival $arrivals {
        dict set derated [get_name $port] $arrival [get_property $port $arrival]
    }
}
unset_timing_derate
set ratios {}
set late_factors {}
set early_factors {}
foreach port [get_ports -filter "direction == output"] {
    foreach arrival $arrivals {
        set plain [get_property $port $arrival]
        if {$plain > 0 && $plain < 1e9} {
            set ratio [expr {[dict get $derated [get_name $port] $arrival] / $plain}]
            dict set ratios [get_name $port] $arrival $ratio
            if {[string match arrival_max_* $arrival]} {
                lappend late_factors $ratio
            } else {
                lappend early_factors $ratio
            }
        }
    }
}

set lib $::env(VIEWS_DIR)/$model.lib
set in [open $lib]
set lines [split [read -nonewline $in] \n]
close $in
set pin ""
set edge_arc 0
set tree_arc 0
set factor ""
set shift ""
set scaled 0
set shifted 0
set tables 0
set out [open $lib.new w]
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set edge_arc 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set edge_arc 0
        set tree_arc 0
        set early 0
        set tables 0
    } elseif {[regexp {^\s*timing_type : \w+_edge;} $line]} {
        set edge_arc 1
    } elseif {[regexp {^\s*timing_type : (?:min|max)_clock_tree_path;} $line]} {
        if {![dict exists $tree_ports $pin]} {
            error "views: clock-tree group on $pin, which is no clock port"
        }
        set tree_arc 1
    } elseif {$tree_arc && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set shift [dict get $tree_ports $pin]
        incr shifted
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        if {$tables} {
            error "views: sdf_cond of $pin after its tables"
        }
        set early 1
    } elseif {$edge_arc && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set arrival [expr {$early ? "arrival_min_$edge" : "arrival_max_$edge"}]
        if {![dict exists $ratios $pin $arrival]} {
            error "views: $pin has a clock-to-output arc but no $arrival"
        }
        set factor [dict get $ratios $pin $arrival]
        incr scaled
        incr tables
    } elseif {$factor ne "" && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.2f [expr {$value * $factor}]}]
        set line $head[join $values ,]$tail
    } elseif {$shift ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set values [split $values ,]
        set zero [lindex $values 0]
        set values [lmap value $values {format %.2f [expr {$value - $zero + $shift}]}]
        set line $head[join $values ,]$tail
    } elseif {[regexp {^\s*\}} $line]} {
        set factor ""
        set shift ""
    }
    puts $out $line
}
close $out
if {!$scaled} {
    error "views: no clock-to-output table in $lib"
}
if {$shifted != 4 * [dict size $tree_ports]} {
    error "views: $shifted clock-tree tables in $lib, not 4 for each of [dict keys $tree_ports]"
}
file rename -force $lib.new $lib
puts [format "views: %d clock-to-output tables derated, late by %.4f to %.4f, early by %.4f to %.4f" \
    $scaled [tcl::mathfunc::min {*}$late_factors] [tcl::mathfunc::max {*}$late_factors] \
    [tcl::mathfunc::min {*}$early_factors] [tcl::mathfunc::max {*}$early_factors]]

puts [format "views: %d clock-tree tables set to the mean insertion, %s" $shifted \
    [join [dict values [dict map {port mean} $tree_ports {format "%s %.1f ps" $port $mean}]] ", "]]
puts [format "views: %s %s model took %d s" $mode $corner [expr {[clock seconds] - $start}]]
