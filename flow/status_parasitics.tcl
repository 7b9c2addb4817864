# Every loaded net of the changed layout carries whole parasitics from the extraction
# (PARASITICS_DEF, PARASITICS_SPEF); a net that the extraction leaves partial, such as a branch that
# the database does not join to its net's tree, fails

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PARASITICS_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(PARASITICS_SPEF)
report_parasitic_annotation -report_unannotated > $::env(PARASITICS_REPORT)

# Drivers of no load (open spare outputs, unused second outputs) carry no net and are left out.
set channel [open $::env(PARASITICS_REPORT) r]
set lines [split [read $channel] \n]
close $channel
set section ""
set counts [dict create unannotated 0 partial 0]
set driver ""
foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
        dict set seen $section 1
        set driver ""
    } elseif {[regexp {^  (\S+)} $line -> load] && $driver ne ""} {
        puts "status parasitics: $section $driver to $load"
        dict incr counts $section
        set driver ""
    } elseif {[regexp {^ (\S+)} $line -> name]} {
        set driver $name
    }
}
if {![info exists seen] || [dict size $seen] != 2} {
    error "status parasitics: no annotation counts in the report"
}
set loaded [expr {[dict get $counts unannotated] + [dict get $counts partial]}]
if {$loaded > 0} {
    error "status parasitics: $loaded loaded drivers without whole parasitics"
}
puts "status parasitics: every loaded driver is annotated"
