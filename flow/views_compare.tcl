# Port slacks of one copy of the block at one corner (COMPARE_CORNER), timed the chip's way on
# the timing model and its chip SDC, or flat on the netlist view as sign-off times it
# (COMPARE_METHOD model or flat)

set start [clock seconds]
set method $::env(COMPARE_METHOD)
set corner $::env(COMPARE_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)/$design
set report_file $::env(COMPARE_REPORT)
set report [open $report_file.new w]

# The model sits alone in a wrapper whose ports carry the block's names, so the chip SDC reads as
# it stands, with the chip's cell libraries for its driving cells. Flat timing takes the mode's own
# SDC with propagated clocks, as sign-off does.
set libraries [dict get [list ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
if {$method eq "model"} {
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty ${views}_$corner.lib
    read_verilog $::env(COMPARE_WRAPPER)
    link_design ${design}_chip
    set sdc ${views}_chip_$corner.sdc
    read_sdc $sdc
} else {
    foreach library [concat $libraries $::env(MACRO_LIB_FILES)] {
        read_liberty $library
    }
    read_verilog ${views}.v
    link_design $design
    set sdc $::env(COMPARE_MODE_SDC)
    read_spef ${views}.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef ${views}.spef
}

sta::find_timing_cmd 1
puts $report "views compare: method $method corner $corner sdc [file tail $sdc]"

# Every port but the clocks: the worst setup and hold slack of the paths through it, in ps,
# or INF where no check reaches it. A port held by case analysis is listed apart.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) > 1e6} {
        return INF
    }
    format %.2f $value
}

set ports 0
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
        puts $report [format "port %s %s constant %s" [get_full_name $port] $direction $value]
        incr ports
        continue
    }
    puts $report [format "port %s %s setup %s hold %s" [get_full_name $port] $direction \
        [slack $port slack_max] [slack $port slack_min]]
    incr ports
}
puts $report "ports $ports"

# clock insertion
# The chip SDC's latency places the copy's registers against the chip's own clock tree. It
# cancels in the port checks above, so the comparison holds it against the insertion that make
# views measured flat.
if {$method eq "model"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach clock {clk mesh_clk} {
        if {[regexp "\nset_clock_latency (\\S+) \\\[get_clocks \\{$clock\\}\\\]\n" $text -> latency]} {
            puts $report [format "clock %s insertion %.2f" $clock $latency]
        } else {
            puts $report "clock $clock insertion none"
        }
    }
}
close $report
file rename -force $report_file.new $report_file
puts [format "views compare: %s %s, %d ports, took %d s" $method $corner $ports [expr {[clock seconds] - $start}]]
