module pfe (clk, mesh_clk, fill_valid, hit_valid, hit_last, mesh_in, mesh_out, scan_in, scan_en, scan_out);
 input clk;
 input mesh_clk;
 input fill_valid;
 output hit_valid;
 output hit_last;
 input [0:0] mesh_in;
 output [1:0] mesh_out;
 input [0:0] scan_in;
 input scan_en;
 output [0:0] scan_out;
endmodule
