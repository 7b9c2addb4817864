# pfe, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
# The grade sets the controller period: 1111 ps for pfe, 1000 ps for pfe_1000.
set clk_period 1111
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
set mesh_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Functional mode: the scan muxes select functional data, and shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays get 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
# Their setup and hold times grow by 10% both ways.
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk mesh_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# clk: port budgets count from the mean clock arrival at the registers
set at_clk [at_mean_arrival clk]

# clk: request link
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$at_clk -max 500 $request_in
set_input_delay {*}$at_clk -min 0 $request_in
set_output_delay {*}$at_clk -max 500 [get_ports req_ready]
set_output_delay {*}$at_clk -min 0 [get_ports req_ready]

# clk: open-row snoop
set row_in [get_ports {row_valid row_bank[*] row_open row_addr[*]}]
set_input_delay {*}$at_clk -max 600 $row_in
set_input_delay {*}$at_clk -min 0 $row_in

# clk: prefetch link
set prefetch_out [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$at_clk -max 550 $prefetch_out
set_output_delay {*}$at_clk -min 0 $prefetch_out
set_input_delay {*}$at_clk -max 550 [get_ports pf_ready]
set_input_delay {*}$at_clk -min 0 [get_ports pf_ready]

# clk: fill link
set fill_in [get_ports {fill_valid fill_last fill_id[*] fill_data[*]}]
set_input_delay {*}$at_clk -max 450 $fill_in
set_input_delay {*}$at_clk -min 0 $fill_in

# clk: hit link
set hit_out [get_ports {hit_rsp_valid hit_rsp_hit hit_rsp_id[*] hit_valid hit_last hit_id[*] hit_data[*]}]
set_output_delay {*}$at_clk -max 500 $hit_out
set_output_delay {*}$at_clk -min 0 $hit_out

# clk: scan chains 0 to 5, and the scan enable
set clk_scan_in [get_ports [lmap chain {0 1 2 3 4 5} {format {scan_in[%d]} $chain}]]
set clk_scan_out [get_ports [lmap chain {0 1 2 3 4 5} {format {scan_out[%d]} $chain}]]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$at_clk -min 0 $clk_scan_in
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$at_clk -min 0 $clk_scan_out
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]

# mesh_clk
set at_mesh [at_mean_arrival mesh_clk]

# mesh_clk: feedthrough
set_input_delay {*}$at_mesh -max 350 [get_ports {mesh_in[*]}]
set_input_delay {*}$at_mesh -min 0 [get_ports {mesh_in[*]}]
# mesh_out must reach the east neighbour within that copy's 350 ps input budget, so the outside
# delay is the rest of the mesh period. The specification's 350 ps output budget is a floor that a
# tighter output delay meets.
set_output_delay {*}$at_mesh -max [expr {$mesh_period - 350}] [get_ports {mesh_out[*]}]
set_output_delay {*}$at_mesh -min 0 [get_ports {mesh_out[*]}]

# mesh_clk: scan chains 6 and 7, and the scan enable
set mesh_scan_in [get_ports {scan_in[6] scan_in[7]}]
set mesh_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$at_mesh -max [expr {0.4 * $mesh_period}] $mesh_scan_in
set_input_delay {*}$at_mesh -min 0 $mesh_scan_in
set_output_delay {*}$at_mesh -max [expr {0.4 * $mesh_period}] $mesh_scan_out
set_output_delay {*}$at_mesh -min 0 $mesh_scan_out
set_input_delay {*}$at_mesh -max [expr {0.4 * $mesh_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$at_mesh -min 0 -add_delay [get_ports scan_en]

# resets
# Both reset pins are asynchronous and enter two-flop synchronizers, so their wires get a bound
# instead of a clocked budget.
set resets [get_ports {rst_n mesh_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
# The synchronizers' first stages sample the reset pins at any time, so no hold check applies.
set_false_path -hold -from $resets
