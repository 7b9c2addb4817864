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

# left edges x at which [x, x + width] fits in a span, as intervals
proc fits {spans width} {
    set result {}
    foreach span $spans {
        lassign $span a b
        if {$b - $a >= $width} {
            lappend result [list $a [expr {$b - $width}]]
        }
    }
    return $result
}

proc intersect_spans {first second} {
    set result {}
    foreach one $first {
        foreach two $second {
            set a [expr {max([lindex $one 0], [lindex $two 0])}]
            set b [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$a <= $b} {
                lappend result [list $a $b]
            }
        }
    }
    return $result
}

# Nearest free place for a cluster of two rows (flops over gates) around a point: the lower-left
# corner, its distance from the point, and the two rows.
proc cluster_place {rows point widths} {
    lassign $point px py
    lassign $widths flop_width gate_width
    set width [expr {max($flop_width, $gate_width)}]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set origin [[[lindex [[ord::get_db_block] getRows] 0] getBBox] xMin]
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
        set starts [intersect_spans [fits [dict get $rows $high] $flop_width] \
            [fits [dict get $rows $low] $gate_width]]
        set target [expr {$px - $width / 2}]
        foreach span $starts {
            lassign $span a b
            set x [expr {min(max($target, $a), $b)}]
            set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
            if {$x < $a} {
                incr x $site
            }
            if {$x > $b} {
                incr x -$site
            }
            if {$x < $a || $x > $b} {
                continue
            }
            set cost [expr {abs($x - $target) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $low $high]
            }
        }
    }
    list $best $best_cost
}

# lattice of one pitch over the standard-cell area, with its last line on the area's edge
proc lattice_lines {low high pitch} {
    set lines {}
    for {set value $low} {$value < $high} {set value [expr {$value + $pitch}]} {
        lappend lines $value
    }
    lappend lines $high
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
    set flop_width 0
    set gate_width 0
    dict for {kind entry} $kinds {
        lassign $entry master count
        if {$kind eq "flop"} {
            incr flop_width [expr {$count * [$master getWidth]}]
        } else {
            incr gate_width [expr {$count * [$master getWidth]}]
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

    # Lattice points: dense where a dense unit's flop lies within one pitch in x and y, so every
    # corner of the square holding that flop is kept; sparse on every other line elsewhere, where
    # any standard cell lies within the sparse pitch.
    set xs [lattice_lines $x0 $x1 $dense_pitch]
    set ys [lattice_lines $y0 $y1 $dense_pitch]
    set points {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            if {[near_any $dense_flops $x $y $dense_pitch]} {
                lappend points [list $x $y dense $dense_pitch]
                continue
            }
            set on_sparse [expr {($i % 2 == 0 || $i == [llength $xs] - 1) && ($j % 2 == 0 || $j == [llength $ys] - 1)}]
            if {$on_sparse && [near_any $cells $x $y $sparse_pitch]} {
                lappend points [list $x $y sparse $sparse_pitch]
            }
        }
    }

    # Each cluster takes the free sites nearest its point. A point more than half a pitch inside a
    # macro, its halo or a fence is dropped, since its neighbours on the far side serve that edge.
    set rows [spare_rows]
    set clk_net [[$block findBTerm clk] getNet]
    set enable [port_net $::env(SCAN_ENABLE)]
    set cluster 0
    set counts [dict create dense 0 sparse 0 dropped 0]
    foreach point $points {
        lassign $point x y density pitch
        lassign [cluster_place $rows [list $x $y] [list $flop_width $gate_width]] place cost
        if {$place eq "" || $cost > $pitch / 2} {
            dict incr counts dropped
            continue
        }
        lassign $place left low high
        dict incr counts $density

        set high_net [odb::dbNet_create $block spare_${cluster}_high]
        set low_net [odb::dbNet_create $block spare_${cluster}_low]
        set flop_x $left
        set gate_x $left
        set insts {}
        dict for {kind entry} $kinds {
            lassign $entry master count
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
                if {$kind eq "flop"} {
                    $inst setOrient [dict get $::spare_row_orient $high]
                    $inst setLocation $flop_x $high
                    incr flop_x [$master getWidth]
                } else {
                    $inst setOrient [dict get $::spare_row_orient $low]
                    $inst setLocation $gate_x $low
                    incr gate_x [$master getWidth]
                }
                $inst setPlacementStatus FIRM
                lappend insts $kind $inst
            }
        }

        # Ties first, then every input on them. A flop keeps its D on the low tie and joins the
        # clk tree and the scan chains like any other flop; it must not be dont_touch, because the
        # tree builder refuses such a sink.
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
                [$inst findITerm CLK] connect $clk_net
                [$inst findITerm SE] connect $enable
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

        foreach y [list $low $high] width [list $gate_width $flop_width] {
            dict set rows $y [subtract_span [dict get $rows $y] $left [expr {$left + $width}]]
        }
        incr cluster
    }
    global_connect
    puts [format "spares: %d clusters, %d dense and %d sparse, %d lattice points dropped in macros or fences" \
        $cluster [dict get $counts dense] [dict get $counts sparse] [dict get $counts dropped]]
    set cells_per_cluster 0
    set area 0.0
    dict for {kind entry} $kinds {
        lassign $entry master count
        incr cells_per_cluster $count
        set area [expr {$area + $count * [microns_of [$master getWidth]] * [microns_of [$master getHeight]]}]
    }
    puts [format "spares: %d cells, %.1f um2" [expr {$cluster * $cells_per_cluster}] [expr {$cluster * $area}]]
}
