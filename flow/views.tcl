# Hand-off views of pfe without timing: abstract, netlists and parasitics

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# abstract, blocked
# Every layer in use is blocked over the whole die, pins included. flow/abstract_open.py then
# opens the pin layers around each signal pin, from the wires listed below.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_BLOCKED_LEF)

# wires at the edges
# Shapes of every net within the band along the die edges, in database units, so that the
# openings around the pins keep the wires of other nets. Cells stand clear of the band, and
# one inside it would go unseen, so it stops the run.
set band [expr {round($::env(ABSTRACT_EDGE_BAND) * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc in_band {x0 y0 x1 y1} {
    global die band
    expr {$x0 < [$die xMin] + $band || $y0 < [$die yMin] + $band
        || $x1 > [$die xMax] - $band || $y1 > [$die yMax] - $band}
}

proc write_via_boxes {out kind net via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set x0 [expr {$x + [$box xMin]}]
        set y0 [expr {$y + [$box yMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set y1 [expr {$y + [$box yMax]}]
        if {[in_band $x0 $y0 $x1 $y1]} {
            puts $out "$kind $net [$layer getName] $x0 $y0 $x1 $y1"
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "abstract: [$inst getName] stands within $::env(ABSTRACT_EDGE_BAND) um of the die edge"
    }
}

set out [open $::env(ABSTRACT_EDGE_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "band $band"
foreach term [$block getBTerms] {
    puts $out "pin [$term getName] [[$term getNet] getName]"
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                write_via_boxes $out special $name $via {*}[$box getViaXY]
            } elseif {[in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                puts $out "special $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                write_via_boxes $out wire $name $via {*}[$shape getViaXY]
            } elseif {[in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                puts $out "wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
}
close $out

# netlists without fill and taps
set physical_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells ${views}.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells ${views}_pg.v

# parasitics
# The ECO round's SPEF is OpenROAD's extraction of the signed DEF, as sign-off extracts it; this
# tool's own extraction would give a top about a fifth more capacitance and hold about 4 ps better.
# The rules hold one model for every corner, so one file serves SS, TT and FF.
# The copy keeps the source's date, which would leave the views older than their stamp and write
# them again at every make, so it takes the time of the copy.
file copy -force $::env(VIEWS_SPEF) ${views}.spef
file mtime ${views}.spef [clock seconds]

puts [format "views: took %d s" [expr {[clock seconds] - $start}]]
