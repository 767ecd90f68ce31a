// Pool of 256 stream-buffer lines in four banks of 64. Each line has a free
// bit, a 6-bit generation that counts its allocations, and the poison bit of
// its return. The next line to allocate is found a cycle ahead, from the banks
// in rotation, so a stream's lines spread over the banks. A return's
// generation is checked in the cycle before its fill.
module line_pool (
  input  wire       clk,
  input  wire       rst,

  // allocation
  output reg        alloc_ready,
  output reg  [7:0] alloc_line,
  output wire [5:0] alloc_generation,
  input  wire       alloc_take,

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
  reg [1535:0] generation_q;

  // Next offer: the lowest free line of the next bank after the offered
  // line's bank that has one. The offered bank itself is left out, so an
  // offer that is not taken cannot be made twice; with only that bank free,
  // no line is offered for a cycle.
  wire [3:0] excluded = {3'd0, alloc_ready} << alloc_line[7:6];
  wire [1:0] bank_turn = alloc_line[7:6] + 2'd1;
  wire [3:0] bank_has_free;
  reg  [3:0] bank_rotated;
  wire [3:0] bank_rotated_pick;
  reg  [1:0] bank_offset;
  integer    rotate;

  assign bank_has_free[0] = |free_q[63:0] & ~excluded[0];
  assign bank_has_free[1] = |free_q[127:64] & ~excluded[1];
  assign bank_has_free[2] = |free_q[191:128] & ~excluded[2];
  assign bank_has_free[3] = |free_q[255:192] & ~excluded[3];

  always @(*) begin
    for (rotate = 0; rotate < 4; rotate = rotate + 1)
      bank_rotated[rotate] = bank_has_free[rotate[1:0] + bank_turn];
  end

  lowest_one #(.WIDTH(4)) u_bank_pick (
    .request (bank_rotated),
    .grant   (bank_rotated_pick)
  );

  always @(*) begin
    bank_offset = 2'd0;
    for (rotate = 0; rotate < 4; rotate = rotate + 1) begin
      if (bank_rotated_pick[rotate])
        bank_offset = bank_offset | rotate[1:0];
    end
  end

  wire [1:0] bank = bank_turn + bank_offset;

  // lowest free line per bank
  wire [255:0] line_pick;
  reg  [23:0]  bank_line;
  reg  [23:0]  bank_generation;

  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank
      lowest_one #(.WIDTH(64)) u_line_pick (
        .request (free_q[bank_index*64 +: 64]),
        .grant   (line_pick[bank_index*64 +: 64])
      );
    end
  endgenerate

  integer bank_scan;
  integer line_scan;

  always @(*) begin
    for (bank_scan = 0; bank_scan < 4; bank_scan = bank_scan + 1) begin
      bank_line[bank_scan*6 +: 6] = 6'd0;
      bank_generation[bank_scan*6 +: 6] = 6'd0;
      for (line_scan = 0; line_scan < 64; line_scan = line_scan + 1) begin
        if (line_pick[bank_scan*64 + line_scan]) begin
          bank_line[bank_scan*6 +: 6] = bank_line[bank_scan*6 +: 6] | line_scan[5:0];
          bank_generation[bank_scan*6 +: 6] = bank_generation[bank_scan*6 +: 6] | generation_q[(bank_scan*64 + line_scan)*6 +: 6];
        end
      end
    end
  end

  // A line offered but not taken stays free and comes round again later.
  reg [5:0] alloc_last;

  always @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
      alloc_line <= 8'd0;
      alloc_last <= 6'd0;
    end
    else begin
      alloc_ready <= |bank_has_free;
      alloc_line <= {bank, bank_line[bank*6 +: 6]};
      alloc_last <= bank_generation[bank*6 +: 6];
    end
  end

  assign alloc_generation = alloc_last + 6'd1;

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

  // per-line state
  genvar line;
  generate
    for (line = 0; line < 256; line = line + 1) begin : g_line
      wire allocated = alloc_take & (alloc_line == line);
      wire passed = (order_free_q & (order_line_q == line)) | (skip_free_q & (skip_line_q == line));

      always @(posedge clk) begin
        if (rst) begin
          free_q[line] <= 1'b1;
          generation_q[line*6 +: 6] <= 6'd0;
        end
        else begin
          if (allocated)
            free_q[line] <= 1'b0;
          else if (passed)
            free_q[line] <= 1'b1;
          if (allocated)
            generation_q[line*6 +: 6] <= alloc_generation;
        end
      end

      // poison is cleared on allocation and written by the accepted return
      always @(posedge clk) begin
        if (allocated)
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
