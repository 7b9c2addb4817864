# Metal-only change on a signed database (STATUS_STEP dump, route or finish), from the layout
# STATUS_FROM (default eco) to STATUS_TO (default status)

set start [clock seconds]
set step $::env(STATUS_STEP)
set design $::env(FLOW_DIR)/$::env(DESIGN_NAME)
set work $::env(STATUS_WORK)
set from [expr {[info exists ::env(STATUS_FROM)] ? $::env(STATUS_FROM) : "eco"}]
set to [expr {[info exists ::env(STATUS_TO)] ? $::env(STATUS_TO) : "status"}]

proc read_layout {def} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def
}

proc stage_done {stage start} {
    puts [format "stage %s took %d s" $stage [expr {[clock seconds] - $start}]]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins of the changed nets and the macros, for the routing copy
if {$step eq "dump"} {
    read_db ${design}_$from.odb
    set block [ord::get_db_block]
    set nets {}
    set changed {}
    set resolved {}
    set channel [open $::env(STATUS_CHANGES) r]
    while {[gets $channel line] >= 0} {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} {
            continue
        }
        lassign $line name pin target
        if {[string index $target 0] eq "@"} {
            lassign [split [string range $target 1 end] /] owner owner_pin
            set target [[[$block findInst $owner] findITerm $owner_pin] getNet]
            if {$target eq "NULL"} {
                error "status: $owner/$owner_pin drives no net"
            }
            set target [$target getName]
        }
        lappend resolved "$name $pin $target"
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "status: no pin $name/$pin"
        }
        if {![string match spare_* $name] && [[$inst findITerm $pin] isOutputSignal]} {
            error "status: $name/$pin drives a net of the release; only spare cells may drive"
        }
        lappend changed [$inst findITerm $pin]
        if {[$block findNet $target] ne "NULL"} {
            dict set nets $target 1
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] 1
        }
    }
    close $channel
    set out [open $work/changes.txt w]
    puts $out [join $resolved \n]
    close $out

    set out [open $work/pins.txt w]
    set listed {}
    foreach name [dict keys $nets] {
        foreach iterm [[$block findNet $name] getITerms] {
            lappend changed $iterm
        }
    }
    foreach iterm $changed {
        set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        if {[dict exists $listed $key]} {
            continue
        }
        dict set listed $key 1
        set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        puts $out "pin $key $net [box_of [$iterm getBBox]]"
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                puts $out "shape $key [[$box getTechLayer] getName] [box_of $rect]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $out "macro [$inst getName] [box_of [$inst getBBox]]"
        }
    }
    close $out

    # what a DEF does not carry: dont_touch and the placement status of each cell
    set out [open $work/attributes.txt w]
    foreach inst [$block getInsts] {
        puts $out "[$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    }
    close $out
    stage_done status_dump $start
    exit
}

# The routing copy holds every other net as special wiring, so the router draws only the new nets
# and the branches that the changed nets gain, on M2 to M4, around everything that stays.
if {$step eq "route"} {
    read_layout $work/scratch.def
    set block [ord::get_db_block]
    # A net that gains pins is regular here, with its own wiring held as special wiring. The router
    # joins its new pins to a terminal drawn on that wiring, and leaves its old pins alone.
    set channel [open $work/taps.txt r]
    foreach line [split [string trim [read $channel]] \n] {
        set new_pins [lassign $line name layer x1 y1 x2 y2]
        set net [$block findNet $name]
        $net clearSpecial
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} {
                $iterm disconnect
            }
        }
        set bterm [odb::dbBTerm_create $net ${name}_anchor]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
    close $channel
    set_thread_count $::env(FLOW_THREADS)
    set_routing_layers -signal M2-M4
    global_route -allow_congestion -verbose
    detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 \
        -verbose 1
    write_def $work/routed.def
    stage_done status_route $start
    exit
}

# the spliced layout as a database and netlist
if {$step eq "finish"} {
    read_layout ${design}_$to.def
    set block [ord::get_db_block]
    set channel [open $work/attributes.txt r]
    while {[gets $channel line] >= 0} {
        lassign $line name placement dont_touch
        set inst [$block findInst $name]
        $inst setPlacementStatus $placement
        $inst setDoNotTouch $dont_touch
    }
    close $channel
    write_db ${design}_$to.odb
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] ${design}_$to.v
    stage_done status_finish $start
    exit
}

error "status: unknown step $step"
