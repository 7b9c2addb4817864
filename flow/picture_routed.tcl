# Picture of the routed block from its signed DEF (PICTURE_DEF), drawn by openroad

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal wires on every layer; the supply straps and the fill would hide them
set options {}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 900 {*}$options $::env(FLOW_DIR)/$::env(DESIGN_NAME)_routed.png
