// The 64 x 256 SRAM as the scan shift sees it: no scan flops, an unknown read word.
// The full model checks ce_in for X, which the shifting logic gives it, so it is not
// used here.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

  assign rd_out = {256{1'bx}};

endmodule
