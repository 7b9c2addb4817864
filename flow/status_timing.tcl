# Timing of a signed layout by clock at SS and FF, and through each net that the STATUS change taps
# (TIMING_DB and TIMING_SPEF in, TIMING_NETS to read through, TIMING_REPORT out)

set flow_input_db $::env(TIMING_DB)
set ::clock_tree_built 1
source flow/setup.tcl
foreach scene {slow fast} {
    read_spef -corner $scene $::env(TIMING_SPEF)
}
set report [open $::env(TIMING_REPORT) w]

proc worst {delay scene args} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %+.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}

# worst slack of each path group (a clock, or the asynchronous group)
proc by_group {delay scene} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [expr {1e12 * [$path slack]}]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    return $found
}

# by path group and mode
puts $report [format "%-34s %10s %10s %10s" "path group (mode)" "setup SS" "hold SS" "hold FF"]
foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    read_sdc $sdc
    set setup [by_group max slow]
    set hold_slow [by_group min slow]
    set hold_fast [by_group min fast]
    foreach name [lsort [dict keys $setup]] {
        set row [list "$name ($mode)"]
        foreach table [list $setup $hold_slow $hold_fast] {
            if {[dict exists $table $name]} {
                lappend row [format %+.1f [dict get $table $name]]
            } else {
                lappend row -
            }
        }
        puts $report [format "%-34s %10s %10s %10s" {*}$row]
    }
}
read_sdc $::env(SDC_FILE)

# Paths through the driver of each tapped or new net: the source registers' own paths keep their
# slack only if the new loads cost little.
puts $report ""
puts $report [format "%-34s %-34s %10s %10s %10s" net driver "setup SS" "hold SS" "hold FF"]
set block [ord::get_db_block]
foreach name $::env(TIMING_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $report [format "%-34s %-34s" $name "(not in this layout)"]
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq ""} {
        error "status timing: $name has no driver"
    }
    set pin [get_pins $driver]
    puts $report [format "%-34s %-34s %10s %10s %10s" $name $driver [worst max slow -through $pin] \
        [worst min slow -through $pin] [worst min fast -through $pin]]
}
close $report
