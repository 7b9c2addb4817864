# Placed pfe against its floorplan and scan plan (openroad, from DEF)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {item ok text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# outline: 2:1, long axis east-west
result outline [near [expr {$die_x1 / $die_y1}] 2.0 0.01] \
    [format "die %.2f x %.2f um" $die_x1 $die_y1]

# utilization at the floorplan: cells, taps and macros over the core, from the floorplan DEF
set area 0.0
set channel [open $::env(CHECK_FLOORPLAN_DEF) r]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            result utilization 0 "the floorplan DEF names $master_name, which no LEF has"
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $channel
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [near $utilization $::env(CORE_UTILIZATION) 3.0] \
    [format "%.1f%% at the floorplan, planned %s%%" $utilization $::env(CORE_UTILIZATION)]

# side of a macro that its signal pins are on
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    expr {$count == 0 ? "none" : ($sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east")}
}

# macros that a port's bit reaches through the cells
proc macros_reached {port master_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set frontier [list [$bterm getNet]]
    set seen {}
    set found {}
    for {set depth 0} {$depth < 16 && [llength $found] < 2 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                if {[[$inst getMaster] getName] eq $master_name} {
                    lappend found [$inst getName]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    lsort $found
}

# data macros: two mirrored pairs flush on the south edge, pins facing a channel of 25 um or more,
# the low halves around the west channel
set data [insts_of fakeram_256x128]
set channels {}
if {[llength $data] != 4} {
    result macro 0 "[llength $data] data macros, planned 4"
} else {
    set low [macros_reached {fill_data[0]} fakeram_256x128]
    set high [macros_reached {fill_data[128]} fakeram_256x128]
    foreach {west east} $data half {low high} {
        set pair [lsort [list [$west getName] [$east getName]]]
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set width [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
        lappend channels [list [um [$west_box xMax]] [um [$east_box xMin]]]
        result macro [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"}] \
            "$half data pair faces its channel ([$west getOrient], [$east getOrient])"
        result macro [expr {$width >= 25.0 && $width >= $::env(DATA_CHANNEL_WIDTH) - 0.1}] \
            [format "$half channel %.2f um wide, planned %s" $width $::env(DATA_CHANNEL_WIDTH)]
        result macro [expr {$pair eq [set $half]}] "$half channel holds the macros of the $half half ($pair; reached [set $half])"
    }
    foreach inst $data {
        result macro [near [um [[$inst getBBox] yMin]] $core_y0 0.01] \
            [format "%s flush on the south edge (y %.3f)" [$inst getName] [um [[$inst getBBox] yMin]]]
    }
    set data_x0 [um [[[lindex $data 0] getBBox] xMin]]
    set data_x1 [um [[[lindex $data end] getBBox] xMax]]
    set planned_x1 [expr {$core_x1 - $::env(MESH_FENCE_WIDTH) - $::env(DATA_EAST_GAP)}]
    result macro [near $data_x1 $planned_x1 0.5] [format "data block ends at x %.2f, planned %.2f" $data_x1 $planned_x1]
}

# tag macros: two mirrored pairs above the data macros, facing the compare logic between them
set tags [insts_of fakeram7_64x28]
if {[llength $tags] != 4 || [llength $data] != 4} {
    result macro 0 "[llength $tags] tag macros, planned 4"
} else {
    set data_top [um [[[lindex $data 0] getBBox] yMax]]
    set rows {}
    foreach inst $tags {
        dict lappend rows [um [[$inst getBBox] yMin]] $inst
        result macro [expr {[um [[$inst getBBox] yMin]] >= $data_top}] "[$inst getName] above the data macros"
    }
    dict for {y pair} $rows {
        if {[llength $pair] != 2} {
            result macro 0 [format "tag row at y %.2f holds %d macros" $y [llength $pair]]
            continue
        }
        lassign $pair west east
        set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        set centre [expr {([um [[$east getBBox] xMin]] + [um [[$west getBBox] xMax]]) / 2}]
        result macro [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west" && $gap >= $::env(TAG_COMPARE_GAP) - 0.1}] \
            [format "tag pair at y %.2f faces a compare gap of %.2f um" $y $gap]
        result macro [near $centre [expr {($data_x0 + $data_x1) / 2}] 2.0] \
            [format "tag pair centred at x %.2f over the data block" $centre]
    }
}

# keep-outs: no row and no cell within the halo of a macro
set halo $::env(MACRO_HALO)
result halo [expr {$halo > 0}] "macro halo of $halo um"
foreach macro [concat $data $tags] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo * $dbu + 1}]
    set y0 [expr {[$box yMin] - $halo * $dbu + 1}]
    set x1 [expr {[$box xMax] + $halo * $dbu - 1}]
    set y1 [expr {[$box yMax] + $halo * $dbu - 1}]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr intruders
        }
    }
    foreach inst [$block getInsts] {
        set cell_box [$inst getBBox]
        if {$inst ne $macro && ![[$inst getMaster] isBlock]
            && [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr intruders
        }
    }
    result halo [expr {$intruders == 0}] "[$macro getName]: $intruders rows or cells within the halo"
}

# mesh fences: stage 1 at the west edge, stage 2 at the east edge
proc mesh_flops {pattern forward} {
    set flops {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[$inst findITerm CLK] ne "NULL"} {
                        dict set flops $inst 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    dict keys $flops
}

foreach {name pattern forward edge} {mesh_west mesh_in* 1 west mesh_east mesh_out* 0 east} {
    set region [$block findRegion $name]
    set flops [mesh_flops $pattern $forward]
    if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
        result fence 0 "no region $name"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set at_edge [expr {$edge eq "west" ? [near [um [$box xMin]] $core_x0 0.01] : [near [um [$box xMax]] $core_x1 0.01]}]
    result fence [expr {$at_edge && [$region getRegionType] eq "EXCLUSIVE"}] \
        [format "%s spans x %.2f to %.2f, %s" $name [um [$box xMin]] [um [$box xMax]] [$region getRegionType]]
    set outside 0
    foreach flop $flops {
        set flop_box [$flop getBBox]
        if {[$flop_box xMin] < [$box xMin] || [$flop_box xMax] > [$box xMax]
            || [$flop_box yMin] < [$box yMin] || [$flop_box yMax] > [$box yMax]} {
            incr outside
        }
    }
    result fence [expr {[llength $flops] > 0 && $outside == 0}] \
        "[llength $flops] flops of $pattern's stage, $outside outside $name"
}

# pins: side and layer of each port
proc pin_edge {box} {
    global die_x1 die_y1
    if {[near [um [$box yMax]] $die_y1 0.001]} {
        return north
    } elseif {[near [um [$box yMin]] 0 0.001]} {
        return south
    } elseif {[near [um [$box xMin]] 0 0.001]} {
        return west
    } elseif {[near [um [$box xMax]] $die_x1 0.001]} {
        return east
    }
    return inside
}

set pin_targets {
    {clk rst_n req_* row_* pf_* scan_* mesh_clk mesh_rst_n} north {M5}
    {mesh_in*} west {M4}
    {mesh_out*} east {M4}
    {fill_* hit_*} south {M3 M5}
    {VDD VSS} {north south} {M7}
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set target ""
    foreach {patterns edges layers} $pin_targets {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set target [list $edges $layers]
            }
        }
    }
    if {$target eq ""} {
        lappend wrong "$name has no planned edge"
        continue
    }
    lassign $target edges layers
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend wrong "$name has no pin"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [pin_edge $box]
            set layer [[$box getTechLayer] getName]
            if {$edge ni $edges || $layer ni $layers} {
                lappend wrong "$name on the $edge edge, $layer"
            }
        }
    }
    incr checked
}

# the data halves under their own channels
if {[llength $channels] == 2} {
    foreach half {0 1} span $channels {
        lassign $span x0 x1
        for {set bit [expr {$half * 128}]} {$bit < ($half + 1) * 128} {incr bit} {
            foreach port [list "fill_data\[$bit\]" "hit_data\[$bit\]"] {
                set bterm [$block findBTerm $port]
                if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                    lappend wrong "$port has no pin"
                    continue
                }
                set box [$bterm getBBox]
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {$x < $x0 || $x > $x1} {
                    lappend wrong [format "%s at x %.2f, outside its channel %.2f to %.2f" $port $x $x0 $x1]
                }
            }
        }
    }
}
result pin [expr {[llength $wrong] == 0}] "$checked ports checked[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"

# scan chains: from scan_in[k] through SI pins to scan_out[k]

# the input of a buffer or inverter, or of any other cell with one signal input
proc lone_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                set next [$inst findITerm CLK]
                if {$next eq "NULL"} {
                    set next [lone_input $inst]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# the scan inputs and ports that a net reaches, through buffers and inverters
proc scan_sinks {net} {
    set sinks {}
    set frontier [list $net]
    for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend sinks [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend sinks [list flop $inst]
                } elseif {[$inst findITerm CLK] eq "NULL" && [lone_input $inst] ne "NULL"} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

set chain_plan {}
set chain 0
foreach {clock count} {clk 6 mesh_clk 2} {
    for {set index 0} {$index < $count} {incr index} {
        dict set chain_plan $chain $clock
        incr chain
    }
}
result chain [expr {$::env(SCAN_CLOCKS) eq "clk 6 mesh_clk 2"}] "flow settings give chains by clock as: $::env(SCAN_CLOCKS)"

set in_chain {}
set lengths {}
dict for {chain clock} $chain_plan {
    set problems {}
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set flops {}
    set ended 0
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] drives nothing"
    } else {
        set net [$bterm getNet]
        for {set step 0} {$step < 100000} {incr step} {
            set sinks [scan_sinks $net]
            set flop_sinks [lsearch -all -inline -index 0 $sinks flop]
            set port_sinks [lsearch -all -inline -index 0 $sinks port]
            if {[llength $flop_sinks] == 1} {
                set flop [lindex $flop_sinks 0 1]
                if {[dict exists $in_chain $flop]} {
                    lappend problems "[$flop getName] comes twice"
                    break
                }
                dict set in_chain $flop $chain
                lappend flops $flop
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} {
                    lappend problems "[$flop getName] drives nothing"
                    break
                }
            } elseif {[llength $flop_sinks] == 0 && "scan_out\[$chain\]" in [lmap sink $port_sinks {lindex $sink 1}]} {
                set ended 1
                break
            } else {
                lappend problems "the chain forks or stops after [llength $flops] flops ([lmap sink $sinks {expr {[lindex $sink 0] eq "flop" ? [[lindex $sink 1] getName] : [lindex $sink 1]}}])"
                break
            }
        }
    }
    if {!$ended} {
        lappend problems "never reaches scan_out\[$chain\]"
    }
    set clocks {}
    foreach flop $flops {
        dict incr clocks [clock_port [$flop findITerm CLK]]
        if {[string match $::env(SCAN_SKIP) [$flop getName]]} {
            lappend problems "passes the synchronizer stage [$flop getName]"
        }
    }
    if {[dict keys $clocks] ne [list $clock]} {
        lappend problems "flops on clocks {$clocks}, planned $clock only"
    }
    dict lappend lengths $clock [llength $flops]
    result chain [expr {[llength $problems] == 0}] \
        "chain $chain on $clock, [llength $flops] flops[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    result chain [expr {$spread <= 1}] "chains on $clock balanced to $spread flop (lengths $counts)"
}

# every scan flop in a chain and on the scan enable; the synchronizers' first stages left out
set loose {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        if {![dict exists $in_chain $inst]} {
            lappend loose "[$inst getName] in no chain"
        }
        set se_net [[$inst findITerm SE] getNet]
        if {$se_net eq "NULL" || [clock_port [$inst findITerm SE]] ne $::env(SCAN_ENABLE)} {
            lappend loose "[$inst getName] SE not on $::env(SCAN_ENABLE)"
        }
    }
    if {[string match $::env(SCAN_SKIP) [$inst getName]] && [string match SDF* $master_name]} {
        lappend loose "[$inst getName] is a scan flop"
    }
}
result chain [expr {[llength $loose] == 0}] \
    "[dict size $in_chain] flops in chains[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# layers: M1 to M7 only, in the settings and in every shape of the layout
set allowed {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6}
result layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
    "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) in the flow settings"
set tech_layers [lmap layer [[$db getTech] getLayers] {$layer getName}]
result layers [expr {"M8" ni $tech_layers && "M9" ni $tech_layers}] "technology layers without M8 and M9"
set stray {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $allowed} {
                        dict set stray $layer 1
                    }
                }
            } elseif {[[$wire getTechLayer] getName] ni $allowed} {
                dict set stray [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                dict set stray [[$box getTechLayer] getName] 1
            }
        }
    }
}
result layers [expr {[dict size $stray] == 0}] "shapes outside M1 to M7: [expr {[dict size $stray] ? [dict keys $stray] : "none"}]"

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
