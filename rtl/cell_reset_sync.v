// Reset synchronizer with asynchronous assertion and release after two clock edges.
// These two flops keep their asynchronous reset and stay off the scan chains.
// scan_mode holds the output deasserted so that shift can run.
module cell_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_out
);

  reg [1:0] release_stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  assign rst_out = ~release_stage[1] & ~scan_mode;

endmodule
