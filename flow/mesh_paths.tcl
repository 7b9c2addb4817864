# Mesh stages of one layout at SS and FF, with the worst east_stage to mesh_out path in full
# (MESH_DB and MESH_SPEF in, MESH_REPORT out)

set flow_input_db $::env(MESH_DB)
set ::clock_tree_built 1
source flow/setup.tcl
foreach scene {slow fast} {
    read_spef -corner $scene $::env(MESH_SPEF)
}
set report [open $::env(MESH_REPORT) w]

proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args] 0]
    if {$path eq ""} {
        error "mesh_paths: no path for $args"
    }
    list [expr {1e12 * [$path slack]}] [get_full_name [$path pin]]
}

# stages
set west [get_cells -hierarchical *west_stage*]
set east [get_cells -hierarchical *east_stage*]
set stages [list \
    "mesh_in to west_stage" [list -from [get_ports {mesh_in[*]}] -to $west] \
    "west_stage to east_stage" [list -from $west -to $east] \
    "east_stage to mesh_out" [list -from $east -to [get_ports {mesh_out[*]}]]]
puts $report [format "%-26s %10s %10s %10s   %s" stage "setup SS" "hold SS" "hold FF" "worst setup end point"]
foreach {name options} $stages {
    lassign [worst_slack -path_delay max -scenes slow {*}$options] setup endpoint
    lassign [worst_slack -path_delay min -scenes slow {*}$options] hold_slow
    lassign [worst_slack -path_delay min -scenes fast {*}$options] hold_fast
    puts $report [format "%-26s %+10.1f %+10.1f %+10.1f   %s" $name $setup $hold_slow $hold_fast $endpoint]
}

# worst output bit: times from the mesh_clk edge at the port
set path [lindex [find_timing_paths -path_delay max -scenes slow -from $east -to [get_ports {mesh_out[*]}]] 0]
set points [get_property $path points]
set launch [get_property [lindex $points 0] arrival]
set arrival [get_property [lindex $points end] arrival]
set endpoint [get_full_name [$path pin]]
puts $report ""
puts $report [format "worst mesh_out bit at SS: %s, slack %+.1f ps, register output at %.1f ps, pin at %.1f ps" \
    $endpoint [expr {1e12 * [$path slack]}] $launch $arrival]
puts $report ""
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -from $east -to [get_ports $endpoint] -format full_clock_expanded \
    -fields {fanout capacitance slew input_pins} -digits 1
puts $report [sta::redirect_string_end]
close $report
