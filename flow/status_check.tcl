# Spare check of a layout with the STATUS change (CHECK_DB, STATUS_LIST)
# The spares that the change lists must be on their new nets. Every other spare is held to the
# rules of the release's own check, and the reach is measured again over the clusters that the
# change left whole.

set flow_input_db $::env(CHECK_DB)
source flow/setup.tcl

set used_pins {}
set used_cells {}
set channel [open $::env(STATUS_LIST) r]
while {[gets $channel line] >= 0} {
    lassign $line name pin net
    if {[string match spare_* $name]} {
        dict set used_pins $name/$pin $net
        dict set used_cells $name 1
    }
}
close $channel

# A listed spare on its listed net is what the change made; any other finding fails.
set faults 0
set held 0
proc fault {text} {
    global faults held used_pins
    if {[regexp {^(spare_\S+)/(\S+) is on (\S+), not a tie of cluster} $text -> name pin net] ||
        [regexp {^(spare_\S+)/(\S+) drives (\S+), not left open} $text -> name pin net]} {
        if {[dict exists $used_pins $name/$pin] && [dict get $used_pins $name/$pin] eq $net} {
            incr held
            return
        }
    }
    if {$faults < 40} {
        puts "check: FAIL $text"
    }
    incr faults
}

source flow/check_spares.tcl

# each listed pin on its net, and no pin of a used gate left out of the list
dict for {key net} $used_pins {
    lassign [split $key /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set now [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    if {$now ne $net} {
        fault "$key is on $now, not on $net as listed"
    }
}
foreach name [dict keys $used_cells] {
    set inst [$block findInst $name]
    if {[string match *_flop_* $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && ![dict exists $used_pins $name/[[$iterm getMTerm] getName]]} {
            fault "$name/[[$iterm getMTerm] getName] of a used spare is not in the list"
        }
    }
}

# spares left, by kind
set left {}
dict for {cluster members} $spare_clusters {
    foreach member $members {
        lassign $member kind inst
        if {![dict exists $used_cells [$inst getName]]} {
            dict incr left $kind
        }
    }
}
puts [format "check: %d spare cells used in %d clusters, %d listed pins on their nets" \
    [dict size $used_cells] [llength [lsort -unique [lmap name [dict keys $used_cells] {
        lindex [split $name _] 1
    }]]] $held]
puts [format "%-8s %8s" kind left]
dict for {kind count} $left {
    puts [format "%-8s %8d" $kind $count]
}

# Reach of the unused spares: from each flop of a unit, the distance within which the clusters'
# unused cells still hold two clusters' worth of every kind. For whole clusters this is the
# release's distance to the second-nearest cluster.
set needed {}
dict for {kind entry} $spare_kinds {
    dict set needed $kind [expr {2 * [lindex $entry 1]}]
}
set unused {}
foreach center $centers {
    set cluster [lindex $center 0]
    set counts {}
    foreach member [dict get $spare_clusters $cluster] {
        lassign $member kind inst
        if {![dict exists $used_cells [$inst getName]]} {
            dict incr counts $kind
        }
    }
    lappend unused [list {*}$center $counts]
}
proc unused_reach {x y unused needed} {
    set order [lsort -real -index 0 [lmap entry $unused {
        list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 3]
    }]]
    set have {}
    set reach 0
    dict for {kind count} $needed {
        dict set have $kind 0
    }
    set short [dict size $needed]
    foreach entry $order {
        lassign $entry distance counts
        dict for {kind count} $counts {
            if {[dict get $have $kind] < [dict get $needed $kind]} {
                dict incr have $kind $count
                if {[dict get $have $kind] >= [dict get $needed $kind]} {
                    set reach $distance
                    incr short -1
                }
            }
        }
        if {$short == 0} {
            return $reach
        }
    }
    return 1e18
}
set over {}
puts [format "%-16s %6s %10s %10s %10s" unit flops "worst um" "mean um" "limit um"]
dict for {unit limit} $unit_limits {
    set worst 0.0
    set total 0.0
    foreach flop [dict get $unit_flops $unit] {
        lassign [box_center [$flop getBBox]] x y
        set reach [expr {[unused_reach $x $y $unused $needed] / double($dbu)}]
        set worst [expr {max($worst, $reach)}]
        set total [expr {$total + $reach}]
    }
    set count [llength [dict get $unit_flops $unit]]
    puts [format "%-16s %6d %10.1f %10.1f %10.1f" $unit $count $worst [expr {$total / $count}] $limit]
    if {$worst > $limit} {
        lappend over $unit
    }
}

# The limits hold the release's clusters; a used cluster takes its cells out of the next change's
# reach, and that is reported, not failed.
if {[llength $over]} {
    puts "check: note: the unused spares reach over the limit in [join $over {, }]"
}

if {$faults > 0} {
    puts "check: $faults faults"
    exit 1
}
puts "check: the changed layout's spares pass"
