# Edits of the ECO round: limits and setup where they miss, then hold to ECO_HOLD_MARGIN in both modes

# The case analysis of scan_en would hide its buffer tree from repair_design.
set electrical [expr {[dict get $misses func electrical] + [dict get $misses shift electrical]}]
if {$electrical > 0} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    repair_design -slew_margin $::env(SLEW_MARGIN)
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}

if {[dict get $misses func setup] > 0} {
    read_sdc $::env(SDC_FILE)
    repair_timing -setup -setup_margin $setup_margin
}

# Repair pads only the endpoints under the margin and aims those ECO_HOLD_GUARD past it
# (HOLD_REPAIR_OPTIONS, in tools/tools.mk). With the guard added to the margin instead, the 1,502
# endpoints between 15 and 18 ps were padded too: 1,679 buffers where 146 endpoints missed.
foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    read_sdc $sdc
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::env(HOLD_REPAIR_OPTIONS)
}

# Hold repair can leave a few endpoints (RSZ-0064). Each endpoint still under the margin gets a
# buffer of its own ahead of it, where its setup slack at SS can pay for one.
set buffer_setup_cost $::env(ECO_HOLD_BUFFER_SETUP)
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set endpoints {}
    foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
        read_sdc $sdc
        foreach scene {slow fast} {
            foreach pin [endpoints_under min $scene $hold_margin] {
                dict set endpoints $pin 1
            }
        }
    }
    read_sdc $::env(SDC_FILE)
    if {[dict size $endpoints] == 0} {
        break
    }

    set inserted 0
    set refused {}
    foreach name [dict keys $endpoints] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend refused "$name (a port)"
            continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack ne "" && $setup_slack < $setup_margin + $buffer_setup_cost} {
            lappend refused [format "%s (setup slack %.1f ps)" $name $setup_slack]
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
            -buffer_name eco_hold -net_name eco_hold
        incr inserted
    }
    puts "eco: round $round, $inserted hold buffers at endpoints under $hold_margin ps"
    if {[llength $refused] > 0} {
        puts "eco: no buffer at [llength $refused] endpoints: [join $refused {, }]"
    }
    if {$inserted == 0} {
        break
    }
}
read_sdc $::env(SDC_FILE)
