# ECO round on the final database of pfe: parasitics of the frozen layout (ECO_STEP extract),
# then the edits of ECO_EDITS with incremental routing and the new views (ECO_STEP repair)

set start [clock seconds]
set eco_step $::env(ECO_STEP)
set design $::env(FLOW_DIR)/$::env(DESIGN_NAME)
set flow_input_db ${design}_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
set block [ord::get_db_block]

# Hold at either corner and setup at SS below these margins (ps) are what the round repairs.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)

# Endpoints whose slack in one scene is under a margin, under the constraints now read
proc endpoints_under {delay scene margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
        lappend pins [get_full_name [$path pin]]
    }
    return $pins
}

# Misses of one mode: hold under the margin at SS and FF, setup under its margin at SS, and
# slew, capacitance and fanout beyond their limits
proc mode_misses {sdc hold_margin setup_margin} {
    read_sdc $sdc
    set hold [llength [lsort -unique [concat [endpoints_under min slow $hold_margin] \
        [endpoints_under min fast $hold_margin]]]]
    set setup [llength [endpoints_under max slow $setup_margin]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    list hold $hold setup $setup electrical $electrical
}

proc all_misses {hold_margin setup_margin} {
    set misses [dict create func [mode_misses $::env(SDC_FILE) $hold_margin $setup_margin] \
        shift [mode_misses $::env(SHIFT_SDC_FILE) $hold_margin $setup_margin]]
    read_sdc $::env(SDC_FILE)
    return $misses
}

proc miss_count {misses} {
    set total 0
    dict for {mode counts} $misses {
        set total [expr {$total + [tcl::mathop::+ {*}[dict values $counts]]}]
    }
    return $total
}

# one SPEF for both corners; ASAP7 has one set of rules
proc read_parasitics {spef} {
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
}

proc summaries {stage report} {
    read_sdc $::env(SDC_FILE)
    timing_summary $stage ${report}_summary.rpt
    read_sdc $::env(SHIFT_SDC_FILE)
    timing_summary ${stage}_shift ${report}_shift_summary.rpt
    read_sdc $::env(SDC_FILE)
}

# Parasitics come from OpenROAD's extraction of the DEF, which gives sign-off's SPEF. The layout
# tool's own extraction gave the nets about a fifth more capacitance from the same rules, so hold
# read 4 ps better than at sign-off at the worst endpoint and up to 9 ps at others near the margin.
proc extract_as_signoff {def spef} {
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -no_init \
        -threads $::env(FLOW_THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
}

# A SPEF named in ECO_SPEF takes the place of the extraction.
if {$eco_step eq "extract"} {
    if {$::env(ECO_SPEF) ne ""} {
        file copy -force $::env(ECO_SPEF) ${design}_eco_input.spef
    } else {
        extract_as_signoff ${design}_final.def ${design}_eco_input.spef
    }
    read_parasitics ${design}_eco_input.spef
    summaries eco_input ${design}_eco_input
    stage_done eco_extract $start
    exit
}

# A pass repairs the misses of its parasitics, routes the changes and extracts the result. Routing
# the new cells can take an endpoint that was just over the hold margin under it, so a pass that
# leaves misses is followed by another on its own extraction, up to ECO_PASSES.
read_parasitics ${design}_eco_input.spef
set physical_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
set totals [dict create added 0 resized 0 removed 0]
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set misses [all_misses $hold_margin $setup_margin]
    puts "eco: endpoints and nets to repair $misses"
    set repair [expr {[miss_count $misses] > 0}]

    # Cells and pins of the pass's input layout, to find what the edits change
    set masters {}
    set places {}
    if {$repair} {
        remove_fillers
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
            dict set places [$inst getName] [$inst getLocation]
        }
        set pins_of {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            dict set pins_of [$net getName] [lsort [lmap iterm [$net getITerms] {
                format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }

        # Unchanged cells are locked, so that legalizing moves only new and resized ones.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }

        set step [clock seconds]
        global_route -start_incremental
        source $::env(ECO_EDITS)
        foreach inst $locked {
            if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        stage_done eco_edits $step

        # New, resized and removed cells; an unchanged cell that moved is an error.
        set added 0
        set resized 0
        set moved 0
        set changed_cells {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name]} {
                incr added
                dict set changed_cells $name 1
            } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
                incr resized
                dict set changed_cells $name 1
            } elseif {[$inst getLocation] ne [dict get $places $name]} {
                incr moved
            }
        }
        set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
        puts "eco: $added cells added, $resized resized, $removed removed, $moved unchanged cells moved"
        if {$moved > 0} {
            error "eco: $moved unchanged cells moved"
        }

        # Wires of nets whose pins changed, or whose cells are new or resized, are routed anew.
        set rerouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set name [$net getName]
            set pins [lsort [lmap iterm [$net getITerms] {
                format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
            set changed [expr {![dict exists $pins_of $name] || [dict get $pins_of $name] ne $pins}]
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set changed 1
                }
            }
            if {$changed && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        puts "eco: wires of $rerouted nets destroyed"

        set step [clock seconds]
        global_route -end_incremental
        stage_done eco_global_route $step

        # Rerouted long nets can break antenna rules again, so the check follows every route.
        set step [clock seconds]
        file delete ${design}_eco_drc.rpt
        detailed_route -output_drc ${design}_eco_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
        set antennas [check_antennas -report_file ${design}_eco_antenna.rpt]
        puts "eco: $antennas antenna violations"
        if {$antennas > 0} {
            repair_antennas
            detailed_route -output_drc ${design}_eco_drc.rpt \
                -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
            set antennas [check_antennas -report_file ${design}_eco_antenna.rpt]
            puts "eco: $antennas antenna violations after repair"
        }
        stage_done eco_detailed_route $step

        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement -verbose

        # router markers left
        set markers 0
        set channel [open ${design}_eco_drc.rpt r]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $channel
        foreach {key count} [list added $added resized $resized removed $removed] {
            dict incr totals $key $count
        }
        set changes [format "pass %d: %d cells added, %d resized, %d removed; %d router violations, %d antenna violations" \
            $pass $added $resized $removed $markers $antennas]
    } else {
        set markers 0
        set antennas 0
        set changes "pass $pass: nothing to repair, so the outputs are copies of the pass's input database"
    }
    puts "eco: $changes"

    # The DEF is written first, since the extraction reads it.
    write_db ${design}_eco.odb
    write_def ${design}_eco.def
    write_verilog -remove_cells $physical_cells ${design}_eco.v
    if {$markers > 0 || $antennas > 0} {
        error "eco: $markers router violations and $antennas antenna violations left"
    }

    # timing on extracted wires
    set step [clock seconds]
    extract_as_signoff ${design}_eco.def ${design}_eco.spef
    read_parasitics ${design}_eco.spef
    report_design_area
    summaries eco ${design}_eco
    set summary [open ${design}_eco_summary.rpt a]
    puts $summary "eco: $changes"
    puts $summary [format "eco: %d cells added, %d resized, %d removed in %d passes" \
        [dict get $totals added] [dict get $totals resized] [dict get $totals removed] $pass]
    close $summary
    report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 > ${design}_eco_timing.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> ${design}_eco_timing.rpt
    set left [all_misses $hold_margin $setup_margin]
    puts "eco: endpoints and nets left $left"
    stage_done eco_extract $step

    if {[miss_count $left] == 0} {
        break
    }
}

# Every miss counts, so the GDS that make waits for is written only from a clean round.
if {[miss_count $left] > 0} {
    error "eco: misses left after [expr {$pass - 1}] passes: $left"
}

set step [clock seconds]
exec $::env(PYTHON_EXE) flow/gds.py --def ${design}_eco.def --top $::env(DESIGN_NAME) \
    --tech $::env(GDS_LAYER_TECH) --lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS) \
    --cells {*}$::env(GDS_CELLS) --allow-empty $::env(GDS_ALLOW_EMPTY) --out ${design}_eco.gds \
    >@ stdout 2>@ stderr
stage_done gds $step
stage_done eco $start
