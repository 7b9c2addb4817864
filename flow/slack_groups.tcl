# Setup endpoints under a slack limit at SS in the functional mode, grouped by start point, with
# the worst path of each group (SLACK_DEF and SLACK_SPEF in, SLACK_REPORT out, SLACK_LIMIT in ps)

# The DEF is timed as sign-off times it, at the SS corner alone. The SPEF is read before the SDC,
# so that the port budgets count from the mean clock arrival of the extracted tree, and again
# after it, because the SDC sets the output loads after it has read that arrival.
set_thread_count $::env(FLOW_THREADS)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SLACK_SPEF)

set limit $::env(SLACK_LIMIT)
set report [open $::env(SLACK_REPORT) w]

# A start point is named by its register or port, without the bit of a bus, so that the bits of
# one register fall in one group.
proc group_name {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z]+[0-9]*$} $name {} name
    regsub {\$_[A-Za-z0-9_]+_$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# worst path of each endpoint
# Only pins are kept, because the timer frees its path objects at the next search.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set groups [dict create]
set failing 0
foreach path $paths {
    set slack [expr {1e12 * [$path slack]}]
    if {$slack < 0} {
        incr failing
    }
    set start [get_property $path startpoint]
    dict lappend groups [group_name $start] [list $slack $start [$path pin]]
}

puts $report [format "endpoints under %+.1f ps at SS, func: %d, failing %d" $limit [llength $paths] $failing]
puts $report ""
puts $report [format "%-60s %9s %9s %9s" "start point" endpoints failing worst]
set order [lsort -integer -decreasing -index 1 [lmap {name items} $groups {
    list $name [llength $items]
}]]
foreach entry $order {
    set name [lindex $entry 0]
    set items [dict get $groups $name]
    set worst [lindex [lsort -real -index 0 $items] 0]
    set fails [llength [lsearch -all -inline -regexp $items {^-}]]
    puts $report [format "%-60s %9d %9d %+9.1f" $name [llength $items] $fails [lindex $worst 0]]
}

# Paths that the plan names: the tag loop, each registered port group against its budget, and the
# mesh middle stage
set tag_macros [get_cells -hierarchical *u_tag.u_ram]
set named [list \
    "tag read to compare and grant" [list -from [get_pins -of_objects $tag_macros -filter "direction == output"]] \
    "grant to tag macro inputs" [list -to [get_pins -of_objects $tag_macros -filter "direction == input"]] \
    "request link in (req_*)" [list -from [get_ports {req_valid req_data[*]}]] \
    "request link out (req_ready)" [list -to [get_ports req_ready]] \
    "open-row snoop in (row_*)" [list -from [get_ports {row_valid row_bank[*] row_open row_addr[*]}]] \
    "prefetch link in (pf_ready)" [list -from [get_ports pf_ready]] \
    "prefetch link out (pf_valid, pf_data)" [list -to [get_ports {pf_valid pf_data[*]}]] \
    "fill link in (fill_*)" [list -from [get_ports {fill_valid fill_last fill_id[*] fill_data[*]}]] \
    "hit link out (hit_*)" [list -to [get_ports {hit_rsp_* hit_valid hit_last hit_id[*] hit_data[*]}]] \
    "mesh in (mesh_in)" [list -from [get_ports {mesh_in[*]}]] \
    "mesh middle stage" [list -from [get_cells -hierarchical *west_stage*] -to [get_cells -hierarchical *east_stage*]] \
    "mesh out (mesh_out)" [list -to [get_ports {mesh_out[*]}]]]
puts $report ""
puts $report [format "%-40s %9s  %s" "named path" slack "start point, end point"]
set named_paths {}
foreach {name options} $named {
    set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
    if {$path eq ""} {
        error "slack_groups: no path for $name"
    }
    puts $report [format "%-40s %+9.1f  %s, %s" $name [expr {1e12 * [$path slack]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    lappend named_paths $name [get_property $path startpoint] [$path pin]
}

# worst path of each group, as the timer reports it
foreach entry $order {
    set name [lindex $entry 0]
    lassign [lindex [lsort -real -index 0 [dict get $groups $name]] 0] slack start end
    puts $report ""
    puts $report "worst path from $name"
    sta::redirect_string_begin
    report_checks -path_delay max -through $start -to $end -fields {fanout capacitance slew} -digits 1
    puts $report [sta::redirect_string_end]
}
foreach {name start end} $named_paths {
    puts $report ""
    puts $report "named path: $name"
    sta::redirect_string_begin
    report_checks -path_delay max -through $start -to $end -fields {fanout capacitance slew} -digits 1
    puts $report [sta::redirect_string_end]
}
close $report
