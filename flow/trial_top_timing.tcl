# Mesh paths between the copies of the trial top, on the timing models or flat (TRIAL_METHOD), at
# SS for setup or FF for hold (TRIAL_CORNER)

package require json

set start [clock seconds]
set method $::env(TRIAL_METHOD)
set corner $::env(TRIAL_CORNER)
set design $::env(DESIGN_NAME)
set top ${design}_trial_top
set out $::env(TRIAL_DIR)/$top
set views $::env(VIEWS_DIR)/$design
set report [open $::env(TRIAL_DIR)/timing_${method}_$corner.rpt.new w]

# copies: timing models, or netlists with the libraries of the cells and SRAMs
if {$method eq "model"} {
    read_liberty ${views}_$corner.lib
} else {
    set libraries [dict get [list ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
    foreach library [concat $libraries $::env(MACRO_LIB_FILES)] {
        read_liberty $library
    }
    read_verilog ${views}.v
}
read_verilog ${out}.v
link_design $top

# Parasitics: the top's wires, or flat the copies' and the top's joined into one file by
# flow/trial_top_spef.py. Read apart with read_spef -path, a net that crosses a copy's edge keeps
# only the top's piece and times with no wire at all.
if {$method eq "flat"} {
    read_spef ${out}_flat.spef
} else {
    read_spef ${out}.spef
}

# Every driver must have its wires, except on a net without a load (a full adder's unused CON),
# which extraction leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially unannotated|unannotated) drivers} $line -> kind]} {
        continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
        continue
    }
    if {$kind eq "unannotated"} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter {direction == input}]] == 0} {
            continue
        }
    }
    lappend missing "$pin ($kind)"
}
if {$kind eq "" || [llength $missing] > 0} {
    error "trial timing: [llength $missing] drivers without parasitics: [lrange $missing 0 9]"
}

read_sdc ${out}.sdc
read_sdc ${out}_${method}_derate.sdc

# points of a path report in JSON, as {pin arrival_ps} in order
proc points {check section} {
    set found {}
    if {[dict exists $check $section]} {
        foreach point [dict get $check $section] {
            lappend found [list [dict get $point pin] [expr {1e12 * [dict get $point arrival]}]]
        }
    }
    return $found
}

proc first_in {points copy} {
    foreach point $points {
        if {[string match $copy/* [lindex $point 0]]} {
            return [lindex $point 1]
        }
    }
    error "trial timing: no point in $copy"
}

proc last_in {points copy} {
    first_in [lreverse $points] $copy
}

proc json_checks {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format json -digits 4
    set text [sta::redirect_string_end]
    dict get [json::json2dict $text] checks
}

set check_type [dict get {ss setup ff hold} $corner]
set path_delay [dict get {setup max hold min} $check_type]
set period [get_property [get_clocks mesh_clk] period]
puts $report "trial timing: method $method corner $corner check $check_type period [format %.1f $period]"

# Clock latency inside each copy, from its mesh_clk pin to the register that the block's port
# budgets count from. Only the flat netlist shows it.
if {$method eq "flat"} {
    regexp {mesh_clk\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{mesh_in} \
        [read [open ${views}_func.sdc]] -> reference
    foreach copy {west east} {
        set check [lindex [json_checks -path_delay max -to [get_pins $copy/[file dirname $reference]/D]] 0]
        set clock_path [points $check target_clock_path]
        set latency [expr {[last_in $clock_path $copy] - [first_in $clock_path $copy]}]
        puts $report [format "reference %s %s latency %.1f" $copy $reference $latency]
    }
}

# every mesh bit, from the west copy's mesh_out to the east copy's mesh_in
# The west copy's mesh_out pins drive only the east copy. A second -through on the east copy's
# pins finds no path in the flat netlist, where both hierarchical pins lie on one net.
set checks [json_checks -path_delay $path_delay -through [get_pins {west/mesh_out[*]}] \
    -group_path_count 1000 -endpoint_path_count 1]
set rows {}
foreach check $checks {
    set source [points $check source_path]
    set bit ""
    foreach point [dict get $check source_path] {
        foreach field {pin net} {
            if {[dict exists $point $field]} {
                regexp {(?:mesh_out|mesh_link|mesh_in)\[(\d+)\]} [dict get $point $field] -> bit
            }
        }
    }
    if {$bit eq ""} {
        error "trial timing: a path without a mesh bit"
    }
    set clock_west [first_in [points $check source_clock_path] west]
    set clock_east [first_in [points $check target_clock_path] east]
    set out_arrival [last_in $source west]
    set in_arrival [first_in $source east]
    set slack [expr {1e12 * [dict get $check slack]}]

    # The east copy's share is what its pin requires against its own clock pin.
    if {$check_type eq "setup"} {
        set in_share [expr {$period + $clock_east - ($in_arrival + $slack)}]
    } else {
        set in_share [expr {$in_arrival - $slack - $clock_east}]
    }
    lappend rows [list $slack $bit [format "bit %d clock_west %.1f out %.1f wire %.1f in %.1f clock_east %.1f slack %.1f" \
        $bit $clock_west [expr {$out_arrival - $clock_west}] [expr {$in_arrival - $out_arrival}] \
        $in_share $clock_east $slack]]
}
foreach row [lsort -real -index 0 $rows] {
    puts $report [lindex $row 2]
}
puts $report "paths [llength $rows]"
close $report
file rename -force $::env(TRIAL_DIR)/timing_${method}_$corner.rpt.new $::env(TRIAL_DIR)/timing_${method}_$corner.rpt
puts [format "trial timing: %s %s, %d mesh paths, took %d s" $method $corner [llength $rows] \
    [expr {[clock seconds] - $start}]]
