# Two-copy trial top of pfe, from the hand-off views

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN_NAME)
set top ${design}_trial_top
set out $::env(TRIAL_DIR)/$top

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_DIR)/${design}.lef
read_verilog ${out}.v
link_design $top

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# copies
# place_macro puts each copy on the tracks of every layer. The west copy stands at the origin and
# the east one at the first such place from the block's width.
set master [$db findMaster $design]
set width [$master getWidth]
set height [$master getHeight]
set margin [dbu $::env(TRIAL_MARGIN)]
proc set_die {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach grid [$block getTrackGrids] {
        odb::dbTrackGrid_destroy $grid
    }
    $block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
    $block setCoreArea [odb::new_Rect $x0 $y0 $x1 $y1]
    source $::env(MAKE_TRACKS)
}
set_die [expr {-$margin}] [expr {-$margin}] [expr {3 * $width}] [expr {$height + $margin}]
place_macro -macro_name west -location {0 0} -orientation R0
place_macro -macro_name east -location [list [microns $width] 0] -orientation R0
set east_box [[$block findInst east] getBBox]
puts [format "trial top: copies at x 0 and %.3f um, %.3f um apart" [microns [$east_box xMin]] \
    [microns [expr {[$east_box xMin] - $width}]]]

# die
# The margin is a multiple of every layer's track pitch, so the tracks stay where they were.
set_die [expr {-$margin}] [expr {-$margin}] [expr {[$east_box xMax] + $margin}] [expr {$height + $margin}]

# pin boxes of an instance terminal in top coordinates, as {layer x0 y0 x1 y1}
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            $transform apply $rect
            lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# supply nets of both copies
foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# supply rails
# Each edge has a VSS rail on M6 next to the copies and a VDD rail beyond it. Every M7 pin of
# the copies is extended on M7 to its own rail and joined to it by a via array; a VDD extension
# crosses the VSS rail without a via.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]
set rail_width [dbu $::env(TRIAL_RAIL_WIDTH)]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
lassign $::env(GRID_M67_CUT_PITCH) cut_pitch_x cut_pitch_y
set cut_pitch_x [dbu $cut_pitch_x]
set cut_pitch_y [dbu $cut_pitch_y]
set via_box [[lindex [$via getBoxes] 0] getBox]

proc nearest_track {tracks target} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return $best
}

set rails {}
set rail_distance $::env(TRIAL_RAIL_DISTANCE)
foreach {edge base sign} [list south 0 -1 north $height 1] {
    foreach {net_name distance} [list VSS $rail_distance VDD [expr {2 * $rail_distance}]] {
        set centre [nearest_track $m6_tracks [expr {$base + $sign * [dbu $distance]}]]
        dict set rails $edge $net_name [list [expr {$centre - $rail_width / 2}] [expr {$centre + $rail_width / 2}]]
    }
}

proc via_array {swire x0 y0 x1 y1} {
    global via via_box cut_pitch_x cut_pitch_y
    set columns [expr {max(1, 1 + ($x1 - $x0 - [$via_box dx]) / $cut_pitch_x)}]
    set rows [expr {max(1, 1 + ($y1 - $y0 - [$via_box dy]) / $cut_pitch_y)}]
    set x_first [expr {($x0 + $x1) / 2 - ($columns - 1) * $cut_pitch_x / 2}]
    set y_first [expr {($y0 + $y1) / 2 - ($rows - 1) * $cut_pitch_y / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            odb::dbSBox_create $swire $via [expr {$x_first + $column * $cut_pitch_x}] \
                [expr {$y_first + $row * $cut_pitch_y}] STRIPE
        }
    }
    expr {$columns * $rows}
}

set die [$block getDieArea]
set pin_length [dbu $::env(GRID_PIN_LENGTH)]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set extensions 0
    set cuts 0
    foreach edge {south north} {
        lassign [dict get $rails $edge $net_name] rail_y0 rail_y1
        odb::dbSBox_create $swire $m6 [$die xMin] $rail_y0 [$die xMax] $rail_y1 STRIPE
        foreach name {west east} {
            set iterm [[$block findInst $name] findITerm $net_name]
            foreach box [pin_boxes $iterm] {
                lassign $box layer x0 y0 x1 y1
                if {$layer ne "M7"} {
                    continue
                }
                if {$edge eq "south" && $y0 == 0} {
                    odb::dbSBox_create $swire $m7 $x0 $rail_y0 $x1 $y1 STRIPE
                } elseif {$edge eq "north" && $y1 == $height} {
                    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $rail_y1 STRIPE
                } else {
                    continue
                }
                incr cuts [via_array $swire $x0 $rail_y0 $x1 $rail_y1]
                incr extensions
            }
        }
    }

    # supply ports at both ends of each rail
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach edge {south north} {
        lassign [dict get $rails $edge $net_name] rail_y0 rail_y1
        set ends [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]]
        foreach {x0 x1} $ends {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m6 $x0 $rail_y0 $x1 $rail_y1
            $pin setPlacementStatus FIRM
        }
    }
    puts "trial top: $net_name joins $extensions M7 pins of the copies to its rails with $cuts cuts"
}

# signal ports
# Each port faces the pins that it serves, across the margin, on their layer. A pin on the edge
# where the copies abut has no outside, so it can't be served. A port of both copies sits at the
# mean of their pins along the edge, on the next free track.
proc copy_edge {box inst} {
    lassign $box layer x0 y0 x1 y1
    set bounds [$inst getBBox]
    if {$y1 == [$bounds yMax]} {
        return north
    } elseif {$y0 == [$bounds yMin]} {
        return south
    } elseif {$x0 == [$bounds xMin]} {
        return west
    } elseif {$x1 == [$bounds xMax]} {
        return east
    }
    return inside
}

set placed {}
set port_plan {}
set shared_ports {}
set buried {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set faced {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        foreach box [pin_boxes $iterm] {
            set edge [copy_edge $box $inst]
            set outer [expr {$edge in {north south} || ($edge eq "west" && [lindex $box 1] == [$die xMin] + $margin)
                || ($edge eq "east" && [lindex $box 3] == [$die xMax] - $margin)}]
            if {$outer} {
                lappend faced [list $edge {*}$box]
            } else {
                lappend buried "[$inst getName]/[[$iterm getMTerm] getName] ($edge edge)"
            }
        }
    }
    if {[llength $faced] == 0} {
        continue
    }
    lassign [lindex $faced 0] edge layer
    set along {}
    foreach item $faced {
        lassign $item item_edge item_layer x0 y0 x1 y1
        if {$item_edge eq $edge} {
            lappend along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        }
    }
    lassign [lindex $faced 0] - - x0 y0 x1 y1
    set size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    set position [expr {[tcl::mathop::+ {*}$along] / [llength $along]}]
    set item [list $name $edge $layer $position $size]
    if {[llength $faced] > 1} {
        lappend shared_ports $item
    } else {
        lappend port_plan $item
    }
}

set pitch [dbu $::env(PIN_PITCH)]
proc free_position {edge layer position} {
    global placed pitch
    set used [expr {[dict exists $placed $edge,$layer] ? [dict get $placed $edge,$layer] : {}}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$position + $step * $pitch}] [expr {$position - $step * $pitch}]] {
            set clear 1
            foreach other $used {
                if {abs($other - $candidate) < $pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "trial top: no free place for a port on the $edge edge, $layer, near [microns $position]"
}

foreach item [concat $port_plan $shared_ports] {
    lassign $item name edge layer position size
    set position [free_position $edge $layer $position]
    dict lappend placed $edge,$layer $position
    switch $edge {
        north {set location [list [microns $position] [microns [$die yMax]]]}
        south {set location [list [microns $position] [microns [$die yMin]]]}
        west {set location [list [microns [$die xMin]] [microns $position]]}
        east {set location [list [microns [$die xMax]] [microns $position]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
puts "trial top: [llength $port_plan] ports, [llength $shared_ports] of both copies"
if {[llength $buried] > 0} {
    error "trial top: [llength $buried] pins face the other copy and can't be reached: [lrange $buried 0 9]"
}

# routing on the seven layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set step [clock seconds]
global_route -congestion_report_file ${out}_groute_congestion.rpt
puts [format "trial top: global route took %d s" [expr {[clock seconds] - $step}]]

set step [clock seconds]
file delete ${out}_route_drc.rpt
detailed_route -output_drc ${out}_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts [format "trial top: detailed route took %d s" [expr {[clock seconds] - $step}]]

set markers 0
if {[file exists ${out}_route_drc.rpt]} {
    set channel [open ${out}_route_drc.rpt r]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
}
puts "trial top: $markers router violations"

write_db ${out}.odb
write_def ${out}.def

# wires of the top
# The copies are abstracts, so extraction sees only the top's own wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${out}.spef

if {$markers > 0} {
    error "trial top: $markers router violations"
}
puts [format "trial top: took %d s" [expr {[clock seconds] - $start}]]
