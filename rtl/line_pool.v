// Pool of 256 stream-buffer lines in four banks of 64, with a free bit, a
// 6-bit generation that counts allocations and the return's poison bit per
// line. Line n of a stream always comes from bank n mod 4, so a stream's lines
// spread over the banks and a window entry keeps only the index in the bank;
// each bank offers a free line found a cycle ahead. A return's generation is
// checked in the cycle before its fill.
module line_pool (
  input  wire       clk,
  input  wire       rst,
  input  wire       scan_en,

  // offers, one per bank, and the commit of the line taken a cycle earlier
  output reg  [3:0]  offer_valid,
  output reg  [23:0] offer_index,
  output wire [23:0] offer_generation,
  input  wire        commit_take,
  input  wire [7:0]  commit_line,
  input  wire [5:0]  commit_generation,

  // lines passed by their stream's release pointer
  input  wire       order_free,
  input  wire [7:0] order_line,
  input  wire       skip_free,
  input  wire [7:0] skip_line,

  // return in its check cycle
  input  wire [7:0] return_line,
  input  wire [5:0] return_generation,
  input  wire       return_poison,

  // return in its fill cycle
  output reg        fill_generation_ok,
  output reg        fill_poison,
  input  wire [7:0] fill_line,
  input  wire       fill_accept,

  // poison of the released line
  input  wire [7:0] release_line,
  output wire       release_poison
);

  reg [255:0]  free_q;
  reg [255:0]  poison_q;
  wire [1535:0] generation_q;

  // Next offer per bank: its lowest free line, leaving out the lines offered
  // now and in the cycle before. A line taken is marked not free only in its
  // commit cycle, one cycle after it was offered, so the second one covers it;
  // a bank with two free lines offers one every other cycle.
  wire [255:0] line_pick;
  reg  [23:0]  pick_index;
  reg  [3:0]   previous_valid;
  reg  [23:0]  previous_index;
  wire [255:0] offered;
  wire [255:0] offered_before;
  wire [3:0]   commit_bank = {4{commit_take}} & (4'd1 << commit_line[7:6]);

  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank
      assign offered[bank_index*64 +: 64] = {63'd0, offer_valid[bank_index]} << offer_index[bank_index*6 +: 6];
      assign offered_before[bank_index*64 +: 64] = {63'd0, previous_valid[bank_index]} << previous_index[bank_index*6 +: 6];

      wire [63:0] candidate = free_q[bank_index*64 +: 64] & ~offered[bank_index*64 +: 64] & ~offered_before[bank_index*64 +: 64];

      lowest_one #(.WIDTH(64)) u_line_pick (
        .request (candidate),
        .grant   (line_pick[bank_index*64 +: 64])
      );

      always @(posedge clk) begin
        if (rst)
          offer_valid[bank_index] <= 1'b0;
        else
          offer_valid[bank_index] <= |candidate;
      end

      always @(posedge clk) begin
        if (rst) begin
          offer_index[bank_index*6 +: 6] <= 6'd0;
          previous_valid[bank_index] <= 1'b0;
          previous_index[bank_index*6 +: 6] <= 6'd0;
        end
        else begin
          offer_index[bank_index*6 +: 6] <= pick_index[bank_index*6 +: 6];
          previous_valid[bank_index] <= offer_valid[bank_index];
          previous_index[bank_index*6 +: 6] <= offer_index[bank_index*6 +: 6];
        end
      end

      // the generation that the offered line would take
      assign offer_generation[bank_index*6 +: 6] = generation_q[(bank_index*64 + offer_index[bank_index*6 +: 6])*6 +: 6] + 6'd1;
    end
  endgenerate

  integer bank_scan;
  integer line_scan;

  always @(*) begin
    for (bank_scan = 0; bank_scan < 4; bank_scan = bank_scan + 1) begin
      pick_index[bank_scan*6 +: 6] = 6'd0;
      for (line_scan = 0; line_scan < 64; line_scan = line_scan + 1) begin
        if (line_pick[bank_scan*64 + line_scan])
          pick_index[bank_scan*6 +: 6] = pick_index[bank_scan*6 +: 6] | line_scan[5:0];
      end
    end
  end

  // Passed lines go back to the pool one cycle late, which only delays
  // their reuse.
  reg       order_free_q;
  reg [7:0] order_line_q;
  reg       skip_free_q;
  reg [7:0] skip_line_q;

  always @(posedge clk) begin
    if (rst) begin
      order_free_q <= 1'b0;
      skip_free_q <= 1'b0;
    end
    else begin
      order_free_q <= order_free;
      skip_free_q <= skip_free;
    end
  end

  always @(posedge clk) begin
    order_line_q <= order_line;
    skip_line_q <= skip_line;
  end

  // per-line state, written in the commit cycle; no return can come back
  // that early

  genvar line;
  generate
    for (line = 0; line < 256; line = line + 1) begin : g_line
      // the line taken is the one its bank offered in the cycle before
      wire committed = commit_bank[line / 64] & offered_before[line];
      wire passed = (order_free_q & (order_line_q == line)) | (skip_free_q & (skip_line_q == line));

      always @(posedge clk) begin
        if (rst)
          free_q[line] <= 1'b1;
        else if (committed)
          free_q[line] <= 1'b0;
        else if (passed)
          free_q[line] <= 1'b1;
      end

      // generation, clock-gated by reset and the commit
      wire generation_clock;

      cell_clock_gate u_generation_gate (
        .clk         (clk),
        .enable      (rst | committed),
        .test_enable (scan_en),
        .gclk        (generation_clock)
      );

      reg [5:0] generation;

      always @(posedge generation_clock) begin
        generation <= rst ? 6'd0 : commit_generation;
      end

      assign generation_q[line*6 +: 6] = generation;

      // poison is cleared on the commit and written by the accepted return
      always @(posedge clk) begin
        if (committed)
          poison_q[line] <= 1'b0;
        else if (fill_accept && fill_line == line)
          poison_q[line] <= fill_poison;
      end
    end
  endgenerate

  // A line that is free now cannot be allocated again before the fill cycle,
  // so its generation cannot change in between.
  always @(posedge clk) begin
    fill_generation_ok <= ~free_q[return_line] & (generation_q[return_line*6 +: 6] == return_generation);
    fill_poison <= return_poison;
  end

  assign release_poison = poison_q[release_line];

endmodule
