# Checks of the placed design: constraints, macros and supplies
# Any fault stops the flow.

set flow_input_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : \
    "$::env(FLOW_DIR)/$::env(DESIGN_NAME)_placed.odb"}]
source flow/setup.tcl

set faults 0
proc fault {text} {
    global faults
    if {$faults < 40} {
        puts "check: FAIL $text"
    }
    incr faults
}

# constraints that match nothing
# The SDC is read again with each query wrapped, so that an empty match is a fault here rather
# than a warning in the log.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::check_original_$query
    proc $query {args} [format {
        set found [::check_original_%1$s {*}$args]
        if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
            lappend ::empty_queries [list %1$s {*}$args]
        }
        return $found
    } $query]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::check_original_$query $query
}
foreach query $empty_queries {
    fault "the constraint query '$query' matches nothing"
}

# unconstrained endpoints
# The reset pins and the synchronizer stages that they feed are bounded by set_max_delay, which
# check_setup does not count as a constraint; everything else must be timed.
set resets [get_ports {rst_n mesh_rst_n}]
set bounded [lmap object [concat $resets [get_fanout -from $resets -endpoints_only]] {get_full_name $object}]
set report $::env(FLOW_DIR)/$::env(DESIGN_NAME)_check_setup.rpt
check_setup -verbose > $report
set channel [open $report r]
set heading ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $heading eq ""} {
        continue
    }
    if {$name ni $bounded} {
        fault "$heading: $name"
    }
}
close $channel

# macros: inside the core, placed and fixed, overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] != 8} {
    fault "[llength $macros] macros, not 8"
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        fault "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro [$macro getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && \
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fault "macro [$macro getName] overlaps [$other getName]"
        }
    }
}
check_placement -verbose

# supplies: every supply pin of every instance on VDD or VSS, and each grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        fault "the $net grid is not in one piece: $result"
    }
}

source flow/check_spares.tcl

if {$faults} {
    error "check: $faults faults in the placed design"
}
puts "check: the placed design passes"
