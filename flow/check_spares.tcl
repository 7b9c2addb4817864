# Spare clusters of the placed design: contents, ties, reach per unit and scan chains
# Sourced by check.tcl, whose fault procedure counts what fails.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# wanted mix
set spare_kinds {}
foreach {kind master_name count} $::env(SPARE_CELLS) {
    dict set spare_kinds $kind [list $master_name $count]
}

# spares by cluster and kind
set spare_clusters {}
set spare_by_kind {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    dict lappend spare_clusters $cluster [list $kind $inst]
    dict incr spare_by_kind $kind
}
puts [format "check: %d spare clusters, %d spare cells" [dict size $spare_clusters] \
    [tcl::mathop::+ 0 {*}[dict values $spare_by_kind]]]
puts [format "%-8s %-22s %8s %8s" kind master cluster total]
dict for {kind entry} $spare_kinds {
    lassign $entry master_name count
    set total [expr {[dict exists $spare_by_kind $kind] ? [dict get $spare_by_kind $kind] : 0}]
    puts [format "%-8s %-22s %8d %8d" $kind $master_name $count $total]
}
if {[dict size $spare_clusters] == 0} {
    fault "no spare cluster in the placed design"
}

# Each cluster: its kinds at their counts, on the wanted masters, fixed; ties and gates
# dont_touch; every input on one of its own tie nets; every gate output open.
set centers {}
foreach cluster [lsort -integer [dict keys $spare_clusters]] {
    set found {}
    set ties {}
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    set members [dict get $spare_clusters $cluster]
    foreach member $members {
        lassign $member kind inst
        dict incr found $kind
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {![dict exists $spare_kinds $kind]} {
            fault "[$inst getName] is a spare of no known kind"
            continue
        }
        if {[[$inst getMaster] getName] ne [lindex [dict get $spare_kinds $kind] 0]} {
            fault "[$inst getName] is [[$inst getMaster] getName], not [lindex [dict get $spare_kinds $kind] 0]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} {
            fault "[$inst getName] is not dont_touch"
        }
        if {$kind in {tiehi tielo}} {
            set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {[$output getNet] ne "NULL"} {
                dict set ties [[$output getNet] getName] $kind
            }
        }
    }
    lappend centers [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

    dict for {kind entry} $spare_kinds {
        set count [lindex $entry 1]
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != $count} {
            fault "cluster $cluster has $have $kind, not $count"
        }
    }
    if {[lsort [dict values $ties]] ne {tiehi tielo}} {
        fault "cluster $cluster drives [lsort [dict values $ties]] from its ties, not both"
    }
    foreach member $members {
        lassign $member kind inst
        if {$kind in {tiehi tielo}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$kind ne "flop" && $net ne "NULL"} {
                    fault "[$inst getName]/$pin drives [$net getName], not left open"
                }
                continue
            }
            if {![$iterm isInputSignal] || ($kind eq "flop" && $pin ne "D")} {
                continue
            }
            if {$net eq "NULL" || ![dict exists $ties [$net getName]]} {
                fault "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie of cluster $cluster"
            }
        }
    }
}

# Reach: Manhattan distance from each flop of a unit to its second-nearest cluster. Flat synthesis
# leaves unit names only on registers, so a unit's region is measured at its flops.
proc second_nearest {x y centers} {
    set first 1e18
    set second 1e18
    foreach center $centers {
        set distance [expr {abs([lindex $center 1] - $x) + abs([lindex $center 2] - $y)}]
        if {$distance < $first} {
            set second $first
            set first $distance
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    return $second
}

set unit_limits {}
foreach unit $::env(SPARE_DENSE_UNITS) {
    dict set unit_limits $unit $::env(SPARE_DENSE_REACH)
}
foreach unit $::env(SPARE_SPARSE_UNITS) {
    dict set unit_limits $unit $::env(SPARE_SPARSE_REACH)
}
set unit_flops {}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_limits $unit] && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict lappend unit_flops $unit $inst
    }
}
puts [format "%-16s %6s %10s %10s %10s" unit flops "worst um" "mean um" "limit um"]
dict for {unit limit} $unit_limits {
    if {![dict exists $unit_flops $unit]} {
        fault "$unit has no flop to measure reach from"
        continue
    }
    set worst 0.0
    set total 0.0
    foreach flop [dict get $unit_flops $unit] {
        lassign [box_center [$flop getBBox]] x y
        set reach [expr {[second_nearest $x $y $centers] / double($dbu)}]
        set worst [expr {max($worst, $reach)}]
        set total [expr {$total + $reach}]
    }
    set count [llength [dict get $unit_flops $unit]]
    puts [format "%-16s %6d %10.1f %10.1f %10.1f" $unit $count $worst [expr {$total / $count}] $limit]
    if {$worst > $limit} {
        fault [format "%s: second-nearest spare cluster %.1f um from a flop, over %.1f um" $unit $worst $limit]
    }
}

# spare flops by chain, traced from each scan_in through SI and QN to its scan_out
proc chain_next {net} {
    set next {}
    set frontier [list $net]
    for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    lappend next [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next $inst
                    continue
                }
                set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
                if {[$inst findITerm CLK] eq "NULL" && [llength $inputs] == 1} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $further
    }
    return $next
}

set spare_chained {}
set chain_counts {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set spares 0
    while {$net ne "NULL"} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            fault "chain $chain forks or stops after $length flops"
            break
        }
        set item [lindex $next 0]
        if {$item eq "scan_out\[$chain\]"} {
            break
        }
        if {[string match "scan_out*" $item] || $length > 100000} {
            fault "chain $chain ends at $item"
            break
        }
        incr length
        if {[string match spare_* [$item getName]]} {
            incr spares
            dict set spare_chained [$item getName] $chain
        }
        set net [[$item findITerm QN] getNet]
    }
    dict set chain_counts $chain [list $length $spares]
}
puts [format "%-6s %8s %8s" chain flops spares]
dict for {chain counts} $chain_counts {
    lassign $counts length spares
    puts [format "%-6d %8d %8d" $chain $length $spares]
    if {$chain < 6 && $spares == 0} {
        fault "chain $chain holds no spare flop"
    }
    if {$chain >= 6 && $spares > 0} {
        fault "chain $chain on mesh_clk holds $spares spare flops"
    }
}
dict for {cluster members} $spare_clusters {
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "flop" && ![dict exists $spare_chained [$inst getName]]} {
            fault "[$inst getName] is in no chain"
        }
    }
}
