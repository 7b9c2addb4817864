# Timing of a signed layout at one corner, by path group and through each net that the STATUS
# change taps or adds (TIMING_DEF, TIMING_SPEF, TIMING_CORNER ss or ff, TIMING_NETS in,
# TIMING_REPORT out)

# The DEF is timed as sign-off times it, one corner a session, with the SPEF read before and after
# the SDC as flow/slack_groups.tcl does.
set_thread_count $::env(FLOW_THREADS)
set corner $::env(TIMING_CORNER)
set libs [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
set report [open $::env(TIMING_REPORT) w]

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return -
    }
    return [format %+.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}

# worst slack of each path group (a clock, or unclocked)
proc by_group {delay} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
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
puts $report [format "%-28s %10s %10s" "group (mode), [string toupper $corner]" setup hold]
foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    read_sdc $sdc
    read_spef $::env(TIMING_SPEF)
    set setup [by_group max]
    set hold [by_group min]
    foreach name [lsort [dict keys $setup]] {
        set row [list "$name ($mode)"]
        foreach table [list $setup $hold] {
            if {[dict exists $table $name]} {
                lappend row [format %+.1f [dict get $table $name]]
            } else {
                lappend row -
            }
        }
        puts $report [format "%-28s %10s %10s" {*}$row]
    }
}
read_sdc $::env(SDC_FILE)
read_spef $::env(TIMING_SPEF)

# Paths through the driver of each tapped or new net, functional mode: the source registers' own
# paths keep their slack only if the new loads cost little.
puts $report ""
puts $report [format "%-20s %-44s %10s %10s" net driver setup hold]
set block [ord::get_db_block]
foreach name $::env(TIMING_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $report [format "%-20s %-44s %10s %10s" $name "(not in this layout)" - -]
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
    puts $report [format "%-20s %-44s %10s %10s" $name [string map {\\ {}} $driver] \
        [worst max -through $pin] [worst min -through $pin]]
}
close $report
