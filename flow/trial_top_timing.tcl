# Mesh paths between the copies of the trial top at one corner (TRIAL_CORNER), on the timing
# models or flat (TRIAL_METHOD), with the east copy's mesh_clk moved by each of TRIAL_OFFSETS

package require json

set start [clock seconds]
set method $::env(TRIAL_METHOD)
set corner $::env(TRIAL_CORNER)
set offsets $::env(TRIAL_OFFSETS)
set design $::env(DESIGN_NAME)
set top ${design}_trial_top
set out $::env(TRIAL_DIR)/$top
set views $::env(VIEWS_DIR)/$design
set report_file $::env(TRIAL_DIR)/timing_${method}_$corner.rpt
set report [open $report_file.new w]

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

# An arrival asked for before the first timing update crashed sta (a segmentation fault on a
# model's pin), so the timing is updated first.
sta::find_timing_cmd 1

set period [get_property [get_clocks mesh_clk] period]
set header "trial timing: method $method corner $corner period [format %.1f $period]"

# register clock of each copy
# The port budgets count from the mean clock edge at the copy's mesh_clk registers, each register
# midway between its early and late arrival. A timing model hides its registers, so there the
# copy's clock pin gets the block's mean insertion at this corner, as its chip SDC gives it.
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

if {$method eq "model"} {
    set chip_sdc ${views}_chip_$corner.sdc
    set channel [open $chip_sdc]
    set text [read $channel]
    close $channel
    if {![regexp {\nset_clock_latency (\S+) \[get_clocks \{mesh_clk\}\]\n} $text -> insertion]} {
        error "trial timing: no latency of mesh_clk in $chip_sdc"
    }
    append header [format " insertion %.1f" $insertion]
} else {
    set registers {}
    foreach pin [all_registers -rise_clock [get_clocks mesh_clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs {sta::is_clock $output}]} {
            continue
        }
        dict lappend registers [lindex [split [get_full_name $pin] /] 0] $pin
    }
    foreach copy {west east} {
        if {![dict exists $registers $copy]} {
            error "trial timing: no mesh_clk register in the $copy copy"
        }
    }
    append header " registers [llength [dict get $registers west]] [llength [dict get $registers east]]"
}
puts $report $header

proc register_clock {copy} {
    global method insertion registers
    if {$method eq "model"} {
        return [expr {[midway [get_pins $copy/mesh_clk]] + $insertion}]
    }
    set pins [dict get $registers $copy]
    expr {[tcl::mathop::+ {*}[lmap pin $pins {midway $pin}]] / [llength $pins]}
}

# points of a path report in JSON, as {pin arrival_ps} in order
proc points {check section} {
    set found {}
    foreach point [dict get $check $section] {
        lappend found [list [dict get $point pin] [expr {1e12 * [dict get $point arrival]}]]
    }
    return $found
}

proc first_in {points copy} {
    foreach point $points {
        if {[string match $copy/* [lindex $point 0]]} {
            return $point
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

proc latest {name} {
    set pin [sta::find_pin $name]
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc earliest {name} {
    set pin [sta::find_pin $name]
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# Every mesh bit, from the west copy's mesh_out to the east copy's mesh_in. Flat, the copies' pins
# are no timing points, so the late side takes the arrival at the east copy's first pin and the
# early side the one at the west copy's last pin, which bound the arrival at the pins.
set bits [llength [get_pins {west/mesh_out[*]}]]
set checks [dict get {ss {setup hold} ff {hold}} $corner]
foreach offset $offsets {
    set_clock_latency -source $offset [get_ports east_mesh_clk]
    set clock_west [register_clock west]
    set clock_east [register_clock east]
    puts $report [format "clock offset %.1f west %.1f east %.1f" $offset $clock_west $clock_east]
    foreach check_type $checks {
        set path_delay [dict get {setup max hold min} $check_type]
        set rows {}
        foreach check [json_checks -path_delay $path_delay -through [get_pins {west/mesh_out[*]}] \
            -group_path_count [expr {2 * $bits}] -endpoint_path_count 1] {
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
            lassign [last_in $source west] west_pin
            lassign [first_in $source east] east_pin
            set arrival [expr {$check_type eq "setup" ? [latest $east_pin] : [earliest $west_pin]}]
            set wire [expr {[lindex [first_in $source east] 1] - [lindex [last_in $source west] 1]}]
            set slack [expr {1e12 * [dict get $check slack]}]
            lappend rows [list $slack [format "%s offset %.1f bit %d out %.1f in %.1f wire %.1f slack %.1f" \
                $check_type $offset $bit [expr {$arrival - $clock_west}] [expr {$arrival - $clock_east}] \
                $wire $slack]]
        }
        foreach row [lsort -real -index 0 $rows] {
            puts $report [lindex $row 1]
        }
        puts $report [format "paths %s offset %.1f %d of %d" $check_type $offset [llength $rows] $bits]
    }
}
close $report
file rename -force $report_file.new $report_file
puts [format "trial timing: %s %s, offsets %s, took %d s" $method $corner $offsets [expr {[clock seconds] - $start}]]
