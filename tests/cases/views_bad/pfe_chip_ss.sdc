# pfe, func mode, SS corner, on the block's ports alone (ps, fF)
#   clock     corner     mean     min     max  registers
#   clk       ss        226.9   211.0   261.3       7781
#   clk       tt        165.9   154.3   187.2       7781
#   clk       ff        131.4   121.3   146.1       7781
#   mesh_clk  ss        158.4   154.1   162.5        642
#   mesh_clk  tt        121.0   117.3   123.1        642
create_clock -name clk -period 1111.0000 [get_ports {clk}]
create_clock -name mesh_clk -period 1000.0000 [get_ports {mesh_clk}]
set_clock_latency 226.9000 [get_clocks {clk}]
set_clock_latency 158.4000 [get_clocks {mesh_clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_fill/valid_q/CLK}] -max [get_ports {fill_valid}]
set_output_delay 500.0000 -clock [get_clocks {clk}] -max [get_ports {hit_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {mesh_clk}]
