# Hand-off views of pfe without timing: abstract, netlists and parasitics

set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
read_db $::env(VIEWS_DB)

# abstract
# Each layer in use is blocked over the whole die, pins included. The router reaches the edge
# pins when the block sits on its tracks, as place_macro puts it.
write_abstract_lef -bloat_occupied_layers ${views}.lef

# netlists without fill and taps
set physical_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells ${views}.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells ${views}_pg.v

# parasitics
# The rules hold one model for every corner, so one file serves SS, TT and FF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${views}.spef

puts [format "views: took %d s" [expr {[clock seconds] - $start}]]
