# Placement of pfe: global placement, scan stitching, timing-driven global placement, repair
# and detailed placement

set start [clock seconds]
set flow_input_db $::env(FLOW_DIR)/$::env(DESIGN_NAME)_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
set design $::env(FLOW_DIR)/$::env(DESIGN_NAME)

# first global placement, for the places of the flops
set step [clock seconds]
global_placement -density $::env(PLACE_DENSITY)
stage_done global_place_plain $step

# spare clusters, fixed before the chains are stitched so that their flops join them
source flow/spares.tcl
spare_insert

scan_stitch ${design}_scan_chains.txt

# with the chains in, placed again for timing
set step [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
stage_done global_place_timing $step

# repair on estimated wires
set step [clock seconds]
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup
}
stage_done repair $step

# Repair puts the buffers that it adds on a fenced cell's net into the fence's group, wherever it
# placed them. Those outside the fence repeat the mesh's middle stage, so they leave the group and
# stay where they were placed instead of being legalized back into the fence.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set released 0
    foreach inst [$group getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$fence xMin] || $x > [$fence xMax] || $y < [$fence yMin] || $y > [$fence yMax]} {
            $group removeInst $inst
            incr released
        }
    }
    puts "place: $released repair cells outside fence [$group getName] leave its group"
}

set step [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
stage_done detailed_place $step

write_db ${design}_placed.odb
write_def ${design}_placed.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) ${design}_placed.v

# reports at SS
estimate_parasitics -placement
set report ${design}_placed_timing.rpt
report_design_area
set summary [open $report w]
foreach clock {clk mesh_clk} {
    set worst [[lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack]
    set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [$path slack]}]
    }
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $clock [expr {1e12 * $worst}] [expr {1e12 * $total}] [llength $failing]]
    puts $line
    puts $summary $line
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# congestion
# The database is already written, so this global route only reports and is not kept.
set step [clock seconds]
set congestion ${design}_placed_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
set routable [expr {![file exists $congestion] || [file size $congestion] == 0}]
puts "congestion: [expr {$routable ? "routes without overflow" : "overflow, see $congestion"}]"
stage_done congestion $step

stage_done place $start
