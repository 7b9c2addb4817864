# Bad copy of the placed design for the spare check, with the lines that the check must print

set source_db $::env(FLOW_DIR)/$::env(DESIGN_NAME)_placed.odb
set bad_db $::env(SPARES_BAD_DB)
set expected_file $::env(SPARES_BAD_EXPECTED)
set unit $::env(SPARES_BAD_UNIT)

read_db $source_db
set block [ord::get_db_block]

proc spare_cells {cluster} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "spare_${cluster}_*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# A flop leaves its chain: what its QN drove moves to the net on its SI.
proc bypass {flop} {
    set before [[$flop findITerm SI] getNet]
    set after [[$flop findITerm QN] getNet]
    foreach iterm [$after getITerms] {
        if {[$iterm getInst] ne $flop} {
            $iterm connect $before
        }
    }
    foreach bterm [$after getBTerms] {
        $bterm connect $before
    }
    [$flop findITerm SI] disconnect
}

proc remove_cluster {cluster} {
    set block [ord::get_db_block]
    foreach inst [spare_cells $cluster] {
        if {[$inst findITerm SI] ne "NULL"} {
            bypass $inst
        }
    }
    set nets [lmap name [list spare_${cluster}_high spare_${cluster}_low] {$block findNet $name}]
    foreach net $nets {
        $net setDoNotTouch 0
    }
    foreach inst [spare_cells $cluster] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# clusters and the unit's flops
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] == 0} {
    error "spares bad: $unit has no flop"
}

# Every cluster within 15 um of the unit's median flop goes, out of its chain first.
set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set radius [expr {15 * [$block getDbUnitsPerMicron]}]
set removed {}
dict for {cluster points} $clusters {
    foreach {x y} $points {
        if {abs($x - $middle_x) <= $radius && abs($y - $middle_y) <= $radius} {
            lappend removed $cluster
            break
        }
    }
}
foreach cluster $removed {
    remove_cluster $cluster
}
set kept [lsort -integer [lmap cluster [dict keys $clusters] {expr {$cluster in $removed ? [continue] : $cluster}}]]
if {[llength $removed] == 0 || [llength $kept] < 3} {
    error "spares bad: [llength $removed] clusters over $unit, [llength $kept] left"
}

# One kept cluster loses its XOR gate, and another's second flop leaves its chain.
set short [lindex $kept 0]
set gate [$block findInst spare_${short}_xor2_0]
set nets [lmap name [list spare_${short}_high spare_${short}_low] {$block findNet $name}]
foreach net $nets {
    $net setDoNotTouch 0
}
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
foreach net $nets {
    $net setDoNotTouch 1
}
set loose [lindex $kept 1]
bypass [$block findInst spare_${loose}_flop_1]

# A third keeps only its tie-low cell, so its NAND2 and OAI22 inputs lose their level.
set tieless [lindex $kept 2]
set tie [$block findInst spare_${tieless}_tiehi_0]
set net [$block findNet spare_${tieless}_high]
$net setDoNotTouch 0
$tie setDoNotTouch 0
odb::dbInst_destroy $tie
$net setDoNotTouch 1

write_db $bad_db
set channel [open $expected_file w]
puts $channel "check: FAIL cluster $short has 0 xor2, not 1"
puts $channel "check: FAIL $unit: second-nearest spare cluster "
puts $channel "check: FAIL spare_${loose}_flop_1 is in no chain"
puts $channel "check: FAIL cluster $tieless has 0 tiehi, not 1"
close $channel
puts "spares bad: [llength $removed] clusters around the middle of $unit removed, xor2 of cluster $short removed, spare_${loose}_flop_1 out of its chain, tiehi of cluster $tieless removed"
