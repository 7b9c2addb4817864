// Data macro for the equivalence runs
// The macro has no contents here. The harness drives the read data of the same macro on both
// sides from one free input and compares the macro's pins, so the data path is checked at the
// macros as it is at its ports.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
