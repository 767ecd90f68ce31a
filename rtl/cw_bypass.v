// Release output stage. A promoted return is copied from the stream buffer's
// write register straight to the output, and any other line comes from the
// SRAM read of the previous cycle. The line address is rebuilt from its
// stream: the next committed address less the strides between the two.
module cw_bypass #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,

  // release chosen in the previous cycle
  input  wire                    release_valid,
  input  wire                    release_bypass,
  input  wire                    release_dmd,
  input  wire [4:0]              release_slot,
  input  wire [4:0]              release_sequence,
  input  wire                    release_poison,

  // line data
  input  wire [511:0]            read_data,
  input  wire [511:0]            write_data,

  // slot views for the address
  input  wire [STREAMS*46-1:0]   next_addr,
  input  wire [STREAMS*5-1:0]    next_sequence,
  input  wire [STREAMS-1:0]      commit_pending,
  input  wire [STREAMS-1:0]      stride_neg,
  input  wire [STREAMS*7-1:0]    stride_mag,

  // slice outputs
  output reg                     rel_valid,
  output reg  [45:0]             rel_addr,
  output reg  [511:0]            rel_data,
  output reg                     rel_poison,
  output reg                     rel_dmd
);

  // line address
  wire [31:0]  slot = {27'd0, release_slot};
  wire [45:0]  base = next_addr[slot*46 +: 46];
  wire [4:0]   committed = next_sequence[slot*5 +: 5] - {4'd0, commit_pending[slot +: 1]};
  wire [4:0]   steps = committed - release_sequence;
  wire [11:0]  span = steps * stride_mag[slot*7 +: 7];
  wire         neg = stride_neg[slot +: 1];
  wire [45:0]  addr = neg ? (base + {34'd0, span}) : (base - {34'd0, span});

  always @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_dmd <= 1'b0;
    end
    else begin
      rel_valid <= release_valid;
      rel_dmd <= release_dmd;
    end
  end

  always @(posedge clk) begin
    rel_addr <= addr;
    rel_data <= release_bypass ? write_data : read_data;
    rel_poison <= release_poison;
  end

endmodule
