# Spare cells for metal-only changes: clusters on a lattice over the standard-cell area

proc microns_of {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu_of {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# blocked spans of one row: macros with their halos, fences, and every fixed cell
proc spare_blockages {} {
    set block [ord::get_db_block]
    set halo [dbu_of $::env(MACRO_HALO)]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc subtract_span {spans x0 x1} {
    set result {}
    foreach span $spans {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend result $span
            continue
        }
        if {$x0 > $a} {
            lappend result [list $a $x0]
        }
        if {$x1 < $b} {
            lappend result [list $x1 $b]
        }
    }
    return $result
}

# free spans of every row, by the row's lower edge
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        dict lappend rows $y [list [$box xMin] [$box xMax]]
        dict set ::spare_row_orient $y [$row getOrient]
        dict set ::spare_row_height $y [expr {[$box yMax] - $y}]
    }
    foreach box [spare_blockages] {
        lassign $box x0 y0 x1 y1
        dict for {y spans} $rows {
            if {$y < $y1 && $y + [dict get $::spare_row_height $y] > $y0} {
                dict set rows $y [subtract_span $spans $x0 $x1]
            }
        }
    }
    return $rows
}

# Cells of one row packed into its free spans from a start edge, rightward, or leftward from an
# end edge, stepping over taps and other blockages; the left edge of each cell, or nothing.
proc pack_row {spans widths edge rightward} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set origin [[[lindex [$block getRows] 0] getBBox] xMin]
    set spans [lsort -integer -index 0 $spans]
    set places {}
    if {$rightward} {
        set cursor $edge
        foreach width $widths {
            set placed 0
            foreach span $spans {
                lassign $span a b
                set x [expr {max($a, $cursor)}]
                set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
                if {$x + $width <= $b} {
                    lappend places $x
                    set cursor [expr {$x + $width}]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                return {}
            }
        }
        return $places
    }
    set cursor $edge
    foreach width [lreverse $widths] {
        set placed 0
        foreach span [lreverse $spans] {
            lassign $span a b
            set x [expr {min($b, $cursor) - $width}]
            set x [expr {$origin + int(floor(double($x - $origin) / $site)) * $site}]
            if {$x >= $a} {
                set places [linsert $places 0 $x]
                set cursor $x
                set placed 1
                break
            }
        }
        if {!$placed} {
            return {}
        }
    }
    return $places
}

# Nearest free place for a cluster of two rows, flops over gates, centred on a point: the rows and
# the left edges of the cells, and the distance of the cluster's centre from the point. A cluster
# may step over a tap but not spread wider than its widest row and a slack.
proc cluster_place {rows point flop_widths gate_widths} {
    lassign $point px py
    set width [expr {max([tcl::mathop::+ {*}$flop_widths], [tcl::mathop::+ {*}$gate_widths])}]
    set slack [dbu_of 0.54]
    set ys [lsort -integer [dict keys $rows]]
    set best {}
    set best_cost 1e18
    for {set index 0} {$index < [llength $ys] - 1} {incr index} {
        set low [lindex $ys $index]
        set high [lindex $ys [expr {$index + 1}]]
        if {$high != $low + [dict get $::spare_row_height $low]} {
            continue
        }
        set dy [expr {abs($high - $py)}]
        if {$dy >= $best_cost} {
            continue
        }
        foreach rightward {1 0} {
            set edge [expr {$rightward ? $px - $width / 2 : $px + $width / 2}]
            set flops [pack_row [dict get $rows $high] $flop_widths $edge $rightward]
            set gates [pack_row [dict get $rows $low] $gate_widths $edge $rightward]
            if {$flops eq "" || $gates eq ""} {
                continue
            }
            set x0 [expr {min([lindex $flops 0], [lindex $gates 0])}]
            set x1 [expr {max([lindex $flops end] + [lindex $flop_widths end], \
                [lindex $gates end] + [lindex $gate_widths end])}]
            if {$x1 - $x0 > $width + $slack} {
                continue
            }
            set cost [expr {abs(($x0 + $x1) / 2 - $px) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $low $high $flops $gates]
            }
        }
    }
    list $best $best_cost
}

# lattice lines from one edge of the standard-cell area to the other, evenly spaced at no more
# than the pitch
proc lattice_lines {low high pitch} {
    set steps [expr {int(ceil(double($high - $low) / $pitch))}]
    set lines {}
    for {set index 0} {$index <= $steps} {incr index} {
        lappend lines [expr {$low + ($high - $low) * $index / $steps}]
    }
    return $lines
}

proc near_any {points x y reach} {
    foreach point $points {
        if {abs([lindex $point 0] - $x) <= $reach && abs([lindex $point 1] - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

proc spare_insert {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # cluster mix
    set kinds {}
    foreach {kind master_name count} $::env(SPARE_CELLS) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no LEF for $master_name"
        }
        dict set kinds $kind [list $master $count]
    }
    foreach kind {flop tiehi tielo} {
        if {![dict exists $kinds $kind]} {
            error "spares: SPARE_CELLS has no $kind"
        }
    }
    set flop_widths {}
    set gate_widths {}
    dict for {kind entry} $kinds {
        lassign $entry master count
        for {set n 0} {$n < $count} {incr n} {
            if {$kind eq "flop"} {
                lappend flop_widths [$master getWidth]
            } else {
                lappend gate_widths [$master getWidth]
            }
        }
    }

    # standard-cell area: the core between the fences
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set x1 [$core xMax]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x0} {
                set x0 [expr {max($x0, [$box xMax])}]
            }
            if {[$box xMax] >= $x1} {
                set x1 [expr {min($x1, [$box xMin])}]
            }
        }
    }
    set y0 [$core yMin]
    set y1 [$core yMax]

    # flops of the dense units and the other standard cells, after the first global placement;
    # the fenced mesh columns are left out
    set dense_pitch [dbu_of $::env(SPARE_DENSE_PITCH)]
    set sparse_pitch [expr {2 * $dense_pitch}]
    set dense_flops {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
            continue
        }
        set point [box_center [$inst getBBox]]
        lappend cells $point
        if {[$inst findITerm CLK] ne "NULL" && \
            [lindex [split [$inst getName] .] 0] in $::env(SPARE_DENSE_UNITS)} {
            lappend dense_flops $point
        }
    }

    # Lattice points: dense where a dense unit's flop lies within SPARE_DENSE_MARGIN in x and y,
    # so every corner of the square holding that flop is kept after placement moves it; sparse on
    # every other line elsewhere, where any standard cell lies within the sparse pitch.
    set dense_margin [dbu_of $::env(SPARE_DENSE_MARGIN)]
    set xs [lattice_lines $x0 $x1 $dense_pitch]
    set ys [lattice_lines $y0 $y1 $dense_pitch]
    set points {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            if {[near_any $dense_flops $x $y $dense_margin]} {
                lappend points [list $x $y dense]
                continue
            }
            set on_sparse [expr {($i % 2 == 0 || $i == [llength $xs] - 1) && ($j % 2 == 0 || $j == [llength $ys] - 1)}]
            if {$on_sparse && [near_any $cells $x $y $sparse_pitch]} {
                lappend points [list $x $y sparse]
            }
        }
    }

    # Each cluster takes the free sites nearest its point. A point inside a macro, its halo or a
    # fence moves to the nearest free sites, which puts lattice points on the edges of the area. A
    # point whose cluster would lie more than a pitch and half a cluster away is dropped.
    set rows [spare_rows]
    set half_width [expr {max([tcl::mathop::+ {*}$flop_widths], [tcl::mathop::+ {*}$gate_widths]) / 2}]
    set centers {}
    set counts [dict create dense 0 sparse 0 pocket 0 dropped 0 passed 0]
    foreach point $points {
        lassign $point x y density
        lassign [cluster_place $rows [list $x $y] $flop_widths $gate_widths] place cost
        if {$place eq "" || $cost > $dense_pitch + $half_width} {
            dict incr counts dropped
            continue
        }
        lappend centers [spare_cluster [llength $centers] $place $kinds rows]
        dict incr counts $density
    }

    # Pockets: a dense unit's flop whose second-nearest cluster is still over a pitch away, in a
    # corner between macros, gets a cluster of its own at the nearest free sites.
    set distances {}
    foreach flop $dense_flops {
        set first 1e18
        set second 1e18
        foreach center $centers {
            set distance [expr {abs([lindex $center 0] - [lindex $flop 0]) + abs([lindex $center 1] - [lindex $flop 1])}]
            if {$distance < $first} {
                set second $first
                set first $distance
            } elseif {$distance < $second} {
                set second $distance
            }
        }
        lappend distances [list $first $second]
    }
    for {set round 0} {$round < 200} {incr round} {
        set worst_index -1
        set worst $dense_pitch
        foreach distance $distances index [lsearch -all $distances *] {
            if {[lindex $distance 1] > $worst} {
                set worst [lindex $distance 1]
                set worst_index $index
            }
        }
        if {$worst_index < 0} {
            break
        }
        # A flop that global placement left over a macro or its halo is passed by, since
        # legalization moves it out to where the lattice serves it.
        set flop [lindex $dense_flops $worst_index]
        lassign [cluster_place $rows $flop $flop_widths $gate_widths] place cost
        if {$place eq "" || $cost > $dense_pitch / 2} {
            lset distances $worst_index {0 0}
            dict incr counts passed
            continue
        }
        set center [spare_cluster [llength $centers] $place $kinds rows]
        puts [format "spares: cluster %d at %.1f %.1f for a flop at %.1f %.1f, %.1f um from its second-nearest" \
            [llength $centers] {*}[lmap value [concat $center $flop $worst] {microns_of $value}]]
        lappend centers $center
        dict incr counts pocket
        set updated {}
        foreach distance $distances flop $dense_flops {
            lassign $distance first second
            set new [expr {abs([lindex $center 0] - [lindex $flop 0]) + abs([lindex $center 1] - [lindex $flop 1])}]
            if {$new < $first} {
                lappend updated [list $new $first]
            } elseif {$new < $second} {
                lappend updated [list $first $new]
            } else {
                lappend updated $distance
            }
        }
        set distances $updated
    }
    global_connect

    set cells_per_cluster 0
    set area 0.0
    dict for {kind entry} $kinds {
        lassign $entry master count
        incr cells_per_cluster $count
        set area [expr {$area + $count * [microns_of [$master getWidth]] * [microns_of [$master getHeight]]}]
    }
    set total [llength $centers]
    puts [format "spares: %d clusters, %d dense, %d sparse and %d in pockets, %d lattice points dropped in macros or fences" \
        $total [dict get $counts dense] [dict get $counts sparse] [dict get $counts pocket] [dict get $counts dropped]]
    puts "spares: [dict get $counts passed] flops over macros or halos passed by"
    puts [format "spares: %d cells, %.1f um2" [expr {$total * $cells_per_cluster}] [expr {$total * $area}]]
}

# One cluster at a place from cluster_place, its rows' free spans updated; returns its centre.
proc spare_cluster {cluster place kinds rows_name} {
    upvar $rows_name rows
    set block [ord::get_db_block]
    lassign $place low high flop_places gate_places
    set high_net [odb::dbNet_create $block spare_${cluster}_high]
    set low_net [odb::dbNet_create $block spare_${cluster}_low]
    set insts {}
    set x0 1e18
    set x1 -1e18
    dict for {kind entry} $kinds {
        lassign $entry master count
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
            if {$kind eq "flop"} {
                set row $high
                set flop_places [lassign $flop_places x]
            } else {
                set row $low
                set gate_places [lassign $gate_places x]
            }
            $inst setOrient [dict get $::spare_row_orient $row]
            $inst setLocation $x $row
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            dict set rows $row [subtract_span [dict get $rows $row] [$box xMin] [$box xMax]]
            set x0 [expr {min($x0, [$box xMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            lappend insts $kind $inst
        }
    }

    # Ties first, then every input on them. A flop keeps its D on the low tie and joins the clk
    # tree and the scan chains like any other flop; it must not be dont_touch, because the tree
    # builder refuses such a sink.
    foreach {kind inst} $insts {
        switch $kind {
            tiehi { [$inst findITerm H] connect $high_net }
            tielo { [$inst findITerm L] connect $low_net }
        }
    }
    foreach {kind inst} $insts {
        if {$kind in {tiehi tielo}} {
            $inst setDoNotTouch 1
            continue
        }
        if {$kind eq "flop"} {
            [$inst findITerm D] connect $low_net
            [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
            [$inst findITerm SE] connect [port_net $::env(SCAN_ENABLE)]
            continue
        }
        set tie [expr {$kind in $::env(SPARE_HIGH_INPUTS) ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        $inst setDoNotTouch 1
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    list [expr {($x0 + $x1) / 2}] $high
}
