# Parasitics of a routed DEF as sign-off extracts them (EXTRACT_DEF to EXTRACT_SPEF)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the values that the wire
# estimates use (set_layer_rc -via, in kilohms).
set technology [ord::get_db_tech]
set channel [open $::env(SET_RC_TCL) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [$technology findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
    }
}
close $channel

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
