create_clock -name mesh_clk -period 1000.0000 [get_ports {mesh_clk}]
set_clock_uncertainty -setup 30.0000 mesh_clk
set_clock_uncertainty -hold 8.0000 mesh_clk
set_input_delay 350.0000 -clock [get_clocks {mesh_clk}] -max -add_delay -reference_pin [get_pins {u_mesh_stage.west_stage[0]$_SDFF_PP0_/CLK}] [get_ports {mesh_in[0]}]
set_output_delay 350.0000 -clock [get_clocks {mesh_clk}] -max -add_delay -reference_pin [get_pins {u_mesh_stage.west_stage[0]$_SDFF_PP0_/CLK}] [get_ports {mesh_out[0]}]
