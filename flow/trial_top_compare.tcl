# Mesh paths of the trial top on the timing models against flat timing, with the port budgets
#
# usage: tclsh flow/trial_top_compare.tcl TRIAL_DIR VIEWS_DIR DESIGN

lassign $argv trial_dir views_dir design

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# {bit {field value ...}} and reference latencies of one report
proc read_report {path} {
    set bits {}
    set latency {}
    set count -1
    foreach line [split [read_text $path] \n] {
        if {[regexp {^bit (\d+) (.*)$} $line -> bit fields]} {
            dict set bits $bit $fields
        } elseif {[regexp {^reference (\S+) \S+ latency (\S+)$} $line -> copy value]} {
            dict set latency $copy $value
        } elseif {[regexp {^paths (\d+)$} $line -> count]} {
        } elseif {$line ne "" && ![string match "trial timing:*" $line]} {
            error "trial compare: $path has a line not understood: $line"
        }
    }
    if {$count != [dict size $bits] || $count == 0} {
        error "trial compare: $path holds [dict size $bits] paths of $count"
    }
    list $bits $latency
}

foreach method {model flat} {
    foreach corner {ss ff} {
        lassign [read_report $trial_dir/timing_${method}_$corner.rpt] bits($method,$corner) latency($method,$corner)
    }
}

# the block's budgets and the top's setup uncertainty
set sdc [read_text $views_dir/${design}_func.sdc]
regexp {set_input_delay (\S+) -clock \[get_clocks \{mesh_clk\}\] -max[^\n]*mesh_in\[0\]} $sdc -> input_budget
regexp {set_output_delay (\S+) -clock \[get_clocks \{mesh_clk\}\] -max[^\n]*mesh_out\[0\]} $sdc -> output_budget
regexp {set_clock_uncertainty -setup (\S+) mesh_clk} $sdc -> uncertainty
foreach name {input_budget output_budget uncertainty} {
    if {![info exists $name]} {
        error "trial compare: no $name for the mesh in $views_dir/${design}_func.sdc"
    }
}

proc field {method corner bit name} {
    dict get [dict get $::bits($method,$corner) $bit] $name
}

proc worst_bits {corner count} {
    set ranked {}
    foreach method {model flat} {
        set order [lsort -real -index 1 [lmap bit [dict keys $::bits($method,$corner)] {
            list $bit [field $method $corner $bit slack]}]]
        foreach item [lrange $order 0 [expr {$count - 1}]] {
            if {[lindex $item 0] ni $ranked} {
                lappend ranked [lindex $item 0]
            }
        }
    }
    lsort -real -command [list apply {{corner a b} {
        expr {[field model $corner $a slack] < [field model $corner $b slack] ? -1 : 1}}} $corner] $ranked
}

proc table {corner title} {
    puts "$title"
    puts ""
    set rule "=====  =====  =====  =====  ======  =====  =====  =====  ======  ======"
    puts $rule
    puts [format "%-7s%-29s%s" mesh model flat]
    puts "bit    out    wire   in     slack   out    wire   in     slack   change"
    puts $rule
    foreach bit [worst_bits $corner 5] {
        set line [format "%-5d" $bit]
        foreach method {model flat} {
            foreach name {out wire in} {
                append line [format "  %-5.1f" [field $method $corner $bit $name]]
            }
            append line [format "  %-6.1f" [field $method $corner $bit slack]]
        }
        append line [format "  %+.1f" [expr {[field flat $corner $bit slack] - [field model $corner $bit slack]}]]
        puts $line
    }
    puts $rule
    set changes [lmap bit [dict keys $::bits(model,$corner)] {
        expr {[field flat $corner $bit slack] - [field model $corner $bit slack]}}]
    set worst {}
    foreach method {model flat} {
        lappend worst [tcl::mathfunc::min {*}[lmap bit [dict keys $::bits($method,$corner)] {field $method $corner $bit slack}]]
    }
    puts ""
    set mean [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]
    puts [format "All %d paths: worst slack %.1f ps on the models and %.1f ps flat;" [llength $changes] {*}$worst]
    puts [format "flat minus models per path from %+.1f to %+.1f ps, mean %+.1f ps." \
        [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes] $mean]
    foreach method {model flat} slack $worst {
        if {$slack < 0} {
            puts [format "NEGATIVE %s slack %.1f ps, %s" $method $slack $title]
            incr ::failures
        }
    }
    puts ""
}

set failures 0
puts "Columns in ps: out is the west copy's mesh_clk pin to its mesh_out pin, wire the top's net,"
puts "in what the east copy's mesh_in pin requires against its own mesh_clk pin (setup time, or"
puts "hold time, with the uncertainty), and change the flat slack minus the models' slack."
puts ""
table ss "Setup at SS"
table ff "Hold at FF"

# budgets
# The block's budgets count from the clock at its reference register, whose latency inside each
# copy comes from the flat run. The outside delay that the west copy's mesh_out sees is the wire
# and the east copy's share; the input delay that the east copy sees is the west copy's share and
# the wire.
set west_latency [dict get $latency(flat,ss) west]
set east_latency [dict get $latency(flat,ss) east]
puts "Budgets at SS, from the clock at the reference register"
puts [format "(latency %.1f ps in the west copy and %.1f ps in the east one, flat):" $west_latency $east_latency]
puts ""
foreach method {model flat} {
    set worst_output -1e9
    set worst_input -1e9
    dict for {bit fields} $bits($method,ss) {
        set skew [expr {[dict get $fields clock_east] - [dict get $fields clock_west]}]
        set output [expr {[dict get $fields wire] + [dict get $fields in] - $uncertainty + $west_latency - $skew}]
        set input [expr {[dict get $fields out] + [dict get $fields wire] - $east_latency - $skew}]
        if {$output > $worst_output} {
            set worst_output $output
            set output_bit $bit
        }
        if {$input > $worst_input} {
            set worst_input $input
            set input_bit $bit
        }
    }
    set output_ok [expr {$worst_output <= $output_budget}]
    set input_ok [expr {$worst_input <= $input_budget}]
    incr failures [expr {!$output_ok + !$input_ok}]
    puts [format "* %s: outside delay after the west copy's mesh_out %.1f ps (bit %d), budget %g, %s;" \
        $method $worst_output $output_bit $output_budget [expr {$output_ok ? "met" : "MISSED"}]]
    puts [format "  input delay at the east copy's mesh_in %.1f ps (bit %d), budget %g, %s" \
        $worst_input $input_bit $input_budget [expr {$input_ok ? "met" : "MISSED"}]]
}
exit [expr {$failures > 0}]
