# Pins of pfe by edge and layer, placed from the data flow

# Each group is spread around the x or y that its logic is planned at. Each edge and layer is then
# swept forward and back, so that pins keep the pitch, stay inside their group's span and keep
# off the tracks of the grid's straps.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
            lappend names [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
        }
    }
    lmap item [lsort -index 1 -integer [lsort -index 0 $names]] {lindex $item 2}
}

set pin_plan {}
proc plan_pins {names edge layer centre spread} {
    global pin_plan
    set count [llength $names]
    set low [expr {$centre - $spread / 2}]
    set high [expr {$centre + $spread / 2}]
    set index 0
    foreach name $names {
        set target [expr {$low + ($index + 0.5) * $spread / $count}]
        dict lappend pin_plan [list $edge $layer] [list $target $low $high $name]
        incr index
    }
}

# nearest place at or beyond a position, in one direction, that no strap covers
proc clear_of {position blocked direction} {
    set clearance 0.05
    set moved 1
    while {$moved} {
        set moved 0
        foreach interval $blocked {
            lassign $interval from to
            if {$position > $from - $clearance && $position < $to + $clearance} {
                set position [expr {$direction > 0 ? $to + $clearance : $from - $clearance}]
                set moved 1
            }
        }
    }
    return $position
}

# strap tracks on a layer, as intervals along the edges that cross them
proc strap_intervals {layer_name vertical} {
    set block [ord::get_db_block]
    set intervals {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$vertical} {
                    lappend intervals [list [microns [$wire xMin]] [microns [$wire xMax]]]
                } else {
                    lappend intervals [list [microns [$wire yMin]] [microns [$wire yMax]]]
                }
            }
        }
    }
    return $intervals
}

set pitch $::env(PIN_PITCH)
set north_layer $::env(NORTH_PIN_LAYER)
set side_layer $::env(SIDE_PIN_LAYER)
lassign $::env(SOUTH_PIN_LAYERS) fill_layer hit_layer
set logic_x0 [expr {$core_x0 + $fence_width}]
set logic_x1 [expr {$core_x1 - $fence_width}]

# north: the prefetch side over the west logic, the request link over the tag macros
set spacing $::env(NORTH_PIN_SPACING)
set names [concat [ports row_*] [ports pf_*]]
plan_pins $names north $north_layer [expr {($logic_x0 + $data_x0) / 2}] [expr {[llength $names] * $spacing}]
set names [ports req_*]
plan_pins $names north $north_layer $tag_centre [expr {[llength $names] * $spacing}]
plan_pins {rst_n clk scan_en} north $north_layer [expr {$die_width / 2}] [expr {3 * $spacing}]

# north: each chain's ends over the slab of flops it is planned to run through
set slab [expr {($logic_x1 - $logic_x0) / 6}]
for {set chain 0} {$chain < 6} {incr chain} {
    set x [expr {$logic_x0 + ($chain + 0.5) * $slab}]
    plan_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $north_layer $x [expr {$slab / 2}]
}
plan_pins {{scan_in[6]} {scan_out[6]}} north $north_layer [expr {$core_x0 + $fence_width / 2}] $fence_width
plan_pins {{scan_in[7]} {scan_out[7]}} north $north_layer [expr {$core_x1 - $fence_width / 2}] $fence_width

# south: each half of the data links under its own channel, fill on one layer and hit on the other
foreach half {0 1} span $channels {
    lassign $span x0 x1
    set fill {}
    set hit {}
    for {set bit [expr {$half * 128}]} {$bit < ($half + 1) * 128} {incr bit} {
        lappend fill "fill_data\[$bit\]"
        lappend hit "hit_data\[$bit\]"
    }
    plan_pins $fill south $fill_layer [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0 - 2.5}]
    plan_pins $hit south $hit_layer [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0 - 2.5}]
}

# south: the links' control next to the low channel
set control_centre [expr {$data_x0 - $::env(SOUTH_CONTROL_WIDTH) / 2}]
set names [concat {fill_valid fill_last} [ports fill_id*]]
plan_pins $names south $fill_layer $control_centre $::env(SOUTH_CONTROL_WIDTH)
set names [concat {hit_rsp_valid hit_rsp_hit} [ports hit_rsp_id*] {hit_valid hit_last} [ports hit_id*]]
plan_pins $names south $hit_layer $control_centre $::env(SOUTH_CONTROL_WIDTH)

# west and east: bit k of the mesh at the same height on both edges, and nothing else there
plan_pins [ports mesh_in*] west $side_layer [expr {($core_y0 + $core_y1) / 2}] $core_height
plan_pins [ports mesh_out*] east $side_layer [expr {($core_y0 + $core_y1) / 2}] $core_height

# north: the mesh clock and reset over the west stage
# Copies abut east to west, so a pin on the west edge other than mesh_in faces the neighbour's
# edge and can't be reached, and one among the mesh_in pins pushes a bit off its mesh_out height.
plan_pins {mesh_rst_n mesh_clk} north $north_layer [expr {$core_x0 + $fence_width / 2}] $fence_width

set placed 0
dict for {key targets} $pin_plan {
    lassign $key edge layer
    set blocked [strap_intervals $layer [expr {$edge in {north south}}]]
    set items [lsort -real -index 0 $targets]
    set count [llength $items]

    # forward from each target, then back inside each group's span
    set positions {}
    set previous -1e9
    foreach item $items {
        lassign $item target low high name
        set previous [clear_of [expr {max($target, $previous + $pitch, $low)}] $blocked 1]
        lappend positions $previous
    }
    set next 1e9
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $items $index] target low high name
        set next [clear_of [expr {min([lindex $positions $index], $next - $pitch, $high)}] $blocked -1]
        lset positions $index $next
    }
    set previous -1e9
    foreach item $items position $positions {
        lassign $item target low high name
        if {$position < $low - 0.001 || $position > $high + 0.001 || $position < $previous + $pitch - 0.001} {
            error "floorplan: pins on the $edge edge, $layer, do not fit their spans (at $name)"
        }
        set previous $position
        switch $edge {
            north {set location [list $position $die_height]}
            south {set location [list $position 0]}
            west {set location [list 0 $position]}
            east {set location [list $die_width $position]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr placed
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: $unplaced"
}
puts "floorplan: $placed pins placed"
