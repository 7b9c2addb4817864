# Constraints of one mode (VIEWS_MODE) and corner (VIEWS_CORNER) for the chip, on the block's ports
# alone, with the block's clock insertion at that corner

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# insertion of every corner, from the timing model sessions
set insertion {}
foreach file $::env(VIEWS_INSERTION_FILES) {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line clock table_corner mean minimum maximum registers early late
        if {$late eq ""} {
            error "views: no early and late insertion of $clock in $file"
        }
        dict set insertion $clock $table_corner [list $mean $minimum $maximum $registers $early $late]
    }
    close $handle
}
foreach clock {clk mesh_clk} {
    foreach table_corner {ss tt ff} {
        if {![dict exists $insertion $clock $table_corner]} {
            error "views: no insertion of $clock at $table_corner in $::env(VIEWS_INSERTION_FILES)"
        }
    }
}

# Without the tree, the mode's SDC gives every port delay against the clock alone, and the
# clocks stay ideal.
read_db $::env(VIEWS_DB)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
set ::clock_tree_built 0
read_sdc $::env(VIEWS_MODE_SDC)

# The timing models hold the block's own derates, so the chip gets none from here.
unset_timing_derate

# The port budgets count from the registers' mean clock edge, so each ideal clock gets the
# mean insertion at this corner as its latency.
foreach clock {clk mesh_clk} {
    set_clock_latency [lindex [dict get $insertion $clock $corner] 0] [get_clocks $clock]
}

set body $::env(VIEWS_DIR)/${design}_chip_${mode}_$corner.body
write_sdc -no_timestamp $body

# port delays against the reference register
# The block's SDC counts each port delay from a reference register's clock, which OpenSTA takes
# late on the setup side and early on the hold side. Against the ideal mean latency, a setup
# budget therefore moves by the late insertion less the mean and a hold budget by the mean less
# the early insertion, later for inputs and earlier for outputs.
set clock_ports {}
foreach clock {clk mesh_clk} {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $body]
set lines [split [read -nonewline $handle] \n]
close $handle
set moved 0
set dropped 0
set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (-?[\d.]+) (-clock \[get_clocks \{(\w+)\}\] -(min|max) .*)$} $line \
            -> command direction delay tail clock side]} {
        lassign [dict get $insertion $clock $corner] mean minimum maximum registers early late
        set offset [expr {$side eq "max" ? $late - $mean : $early - $mean}]
        if {$direction eq "output"} {
            set offset [expr {-$offset}]
        }
        set line [format "%s %.4f %s" $command [expr {$delay + $offset}] $tail]
        incr moved
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        error "views: port delay not understood: $line"
    }
    lappend kept $line
}
if {!$moved || $dropped != [llength $clock_ports]} {
    error "views: $moved port delays moved and $dropped clock drivers dropped in $body"
}
set handle [open $body w]
puts $handle [join $kept \n]
close $handle

set sdc [expr {$mode eq "func" ? "${design}_chip_$corner.sdc" : "${design}_chip_${mode}_$corner.sdc"}]
set out [open $::env(VIEWS_DIR)/$sdc w]
puts $out "# $design, $mode mode, [string toupper $corner] corner, on the block's ports alone (ps, fF)"
puts $out "# Written by flow/views_chip_sdc.tcl from [file tail $::env(VIEWS_MODE_SDC)] and the signed layout."
puts $out "#"
puts $out "# Clock insertion from the clock port to the register clock pins, on the signed layout with"
puts $out "# its parasitics, one corner a session, without a driving cell at the port (ps). Each pin"
puts $out "# counts midway between its early and late arrival. SRAM clock pins are left out."
puts $out "#"
puts $out [format "#   %-9s %-7s %7s %7s %7s %10s" clock corner mean min max registers]
foreach clock {clk mesh_clk} {
    foreach table_corner {ss tt ff} {
        lassign [dict get $insertion $clock $table_corner] mean minimum maximum registers
        puts $out [format "#   %-9s %-7s %7.1f %7.1f %7.1f %10d" $clock $table_corner $mean $minimum $maximum $registers]
    }
}
puts $out "#"
puts $out "# Early and late insertion at [string toupper $corner], the means over the same pins (ps):"
puts $out "#"
foreach clock {clk mesh_clk} {
    lassign [dict get $insertion $clock $corner] mean minimum maximum registers early late
    puts $out [format "#   %-9s early %7.1f late %7.1f" $clock $early $late]
}
puts $out "#"
puts $out "# Each clock carries its mean insertion at [string toupper $corner] as an ideal latency, which the timing"
puts $out "# models' clock-tree groups hold too. The block's own constraints count a port delay from a"
puts $out "# reference register's clock, late on the setup side and early on the hold side, so each"
puts $out "# setup delay here is moved by the late insertion less the mean and each hold delay by the"
puts $out "# mean less the early insertion (later for inputs, earlier for outputs). The clock ports have"
puts $out "# no driving cell, because the models were written without one. The timing models hold the"
puts $out "# block's derates."
puts $out ""
set handle [open $body]
puts -nonewline $out [read $handle]
close $handle
close $out
file delete $body

puts [format "views: %s chip constraints at %s took %d s" $mode $corner [expr {[clock seconds] - $start}]]
