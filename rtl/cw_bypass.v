// Release output stage. A promoted return is copied from the stream buffer's
// fill register to the output, any other line comes from the previous cycle's
// SRAM read, and a bypass that its fill does not confirm (a stray return) is
// dropped. The line address is rebuilt from its stream: the next written-back
// address less the strides between the two, as counted by the arbiter.
module cw_bypass #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,

  // release chosen in the previous cycle
  input  wire                    release_valid,
  input  wire                    release_bypass,
  input  wire                    release_dmd,
  input  wire [STREAMS-1:0]      release_slot,
  input  wire [4:0]              release_steps,
  input  wire                    release_poison,

  // return in its fill cycle
  input  wire                    fill_promoted,
  input  wire                    fill_poison,
  input  wire [511:0]            fill_data,

  // SRAM read of the previous cycle
  input  wire [511:0]            read_data,

  // slot views for the address
  input  wire [STREAMS*46-1:0]   next_addr,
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
  reg     [45:0] base;
  reg     [6:0]  mag;
  integer        scan;

  always @(*) begin
    base = 46'd0;
    mag = 7'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1) begin
      if (release_slot[scan]) begin
        base = base | next_addr[scan*46 +: 46];
        mag = mag | stride_mag[scan*7 +: 7];
      end
    end
  end

  wire [11:0] span = release_steps * mag;
  wire        neg = |(release_slot & stride_neg);
  wire [45:0] addr = base + ({34'd0, span} ^ {46{~neg}}) + {45'd0, ~neg};

  always @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_dmd <= 1'b0;
      rel_poison <= 1'b0;
    end
    else begin
      rel_valid <= release_valid & (fill_promoted | ~release_bypass);
      rel_dmd <= release_dmd;
      rel_poison <= release_bypass ? fill_poison : release_poison;
    end
  end

  // the line fields move only with a release, so the outputs hold between lines
  wire line_clock;

  cell_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (release_valid),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always @(posedge line_clock) begin
    rel_addr <= addr;
    rel_data <= release_bypass ? fill_data : read_data;
  end

endmodule
