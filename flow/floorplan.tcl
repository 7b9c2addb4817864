# Floorplan of pfe: outline, scan flops, macros, mesh fences, taps, grid and pins

set start [clock seconds]
source flow/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# area to place, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_skipped $inst]} {
        set master [$db findMaster [lindex $twin 0]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline
# The die is the outline frozen with the RTL: 2:1, east-west, sized at the first synthesis for
# 50% utilization, with its width rounded down to whole steps of 0.144 um, the common pitch of
# the M3 and M5 tracks, so that copies abutting east and west keep their edge pins on the
# chip's tracks. Both grades and every later RTL keep it. The core takes whole rows and sites,
# so the east margin is a little wider than the west one.
set site_height 0.27
set site_width 0.054
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set rows [expr {round(($die_height - 2 * $margin) / $site_height)}]
set core_height [expr {$rows * $site_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set tap_total [expr {$rows * (2 + ceil($core_width / $::env(TAP_DISTANCE))) * $tap_area}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2, die %.3f x %.2f um, core %.3f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
routing_layers

scan_swap

# data macros
# Each 128-bit half of a line (beat 0 in bank 0, beat 1 in bank 1) is found by the fill data
# bit that reaches its write data, so the two macros of a half face one channel.
proc macros_reached {port master_name} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm $port] getNet]]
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
                    lappend found $inst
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
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set data_master [$db findMaster fakeram_256x128]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set low_half [macros_reached {fill_data[0]} fakeram_256x128]
set high_half [macros_reached {fill_data[128]} fakeram_256x128]
if {[llength [insts_of fakeram_256x128]] != 4 || [llength $low_half] != 2 || [llength $high_half] != 2} {
    error "floorplan: the data macros do not split into two halves of two ($low_half / $high_half)"
}

# Two mirrored pairs, flush on the south edge: pins east (MY), channel, pins west (R0).
set channel $::env(DATA_CHANNEL_WIDTH)
set data_x1 [expr {$core_x1 - $::env(MESH_FENCE_WIDTH) - $::env(DATA_EAST_GAP)}]
set data_x0 [expr {$data_x1 - 4 * $data_width - 2 * $channel}]
set x $data_x0
foreach pair [list $low_half $high_half] {
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list $x $core_y0] -orientation MY
    set x [expr {$x + $data_width + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $core_y0] -orientation R0
    set x [expr {$x + $data_width}]
}
set channels {}
foreach pair [list $low_half $high_half] {
    lassign $pair west east
    lappend channels [list [microns [[$west getBBox] xMax]] [microns [[$east getBBox] xMin]]]
}

# tag macros
# Two mirrored pairs, one above the other, pins facing the compare logic between them, centred
# over the data block between the request pins and the data port.
set tags [insts_of fakeram7_64x28]
if {[llength $tags] != 4} {
    error "floorplan: expected four tag macros, found [llength $tags]"
}
set tag_master [$db findMaster fakeram7_64x28]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set tag_centre [expr {($data_x0 + $data_x1) / 2}]
set strip_y0 [expr {$core_y0 + $data_height}]
set cluster_height [expr {2 * $tag_height + $::env(TAG_ROW_GAP)}]
set y [expr {$strip_y0 + ($core_y1 - $strip_y0 - $cluster_height) / 2}]
foreach {west east} $tags {
    place_macro -macro_name [$west getName] \
        -location [list [expr {$tag_centre - $::env(TAG_COMPARE_GAP) / 2 - $tag_width}] $y] -orientation MY
    place_macro -macro_name [$east getName] \
        -location [list [expr {$tag_centre + $::env(TAG_COMPARE_GAP) / 2}] $y] -orientation R0
    set y [expr {$y + $tag_height + $::env(TAG_ROW_GAP)}]
}

foreach inst [concat [insts_of fakeram_256x128] $tags] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# mesh stages
# Stage 1 is what the mesh_in ports reach, stage 2 what drives mesh_out, each with the cells of
# its own bit between port and flop. Each goes into an exclusive fence at its edge.
proc mesh_stage {pattern forward} {
    set block [ord::get_db_block]
    set flops {}
    set cells {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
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
                    dict set cells $inst 1
                    foreach other [$inst getITerms] {
                        set wanted [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$wanted && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    list [dict keys $flops] [dict keys $cells]
}

proc fence {name box members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

set mesh_bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {mesh_in*}]]
set fence_width $::env(MESH_FENCE_WIDTH)
lassign [mesh_stage {mesh_in*} 1] west_flops west_cells
lassign [mesh_stage {mesh_out*} 0] east_flops east_cells
if {[llength $west_flops] != $mesh_bits || [llength $east_flops] != $mesh_bits} {
    error "floorplan: mesh stages of [llength $west_flops] and [llength $east_flops] flops for $mesh_bits bits"
}
fence mesh_west [list $core_x0 $core_y0 [expr {$core_x0 + $fence_width}] $core_y1] \
    [concat $west_flops $west_cells]
fence mesh_east [list [expr {$core_x1 - $fence_width}] $core_y0 $core_x1 $core_y1] \
    [concat $east_flops $east_cells]
puts "floorplan: mesh fences of [llength $west_flops] + [llength $west_cells] and [llength $east_flops] + [llength $east_cells] cells"

# taps, within reach of every cell; rows stop at the macro halos
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/grid.tcl

source flow/pins.tcl

# results
report_design_area
file mkdir $::env(FLOW_DIR)
write_db $::env(FLOW_DIR)/$::env(DESIGN_NAME)_floorplan.odb
write_def $::env(FLOW_DIR)/$::env(DESIGN_NAME)_floorplan.def
stage_done floorplan $start
