// Pool of 256 stream-buffer lines in four banks of 64. Each line has a free
// bit, a 6-bit generation that counts its allocations, and the poison bit of
// its return. Allocation takes the lowest free line of the next bank in
// rotation that has one, so a stream's lines spread over the banks.
module line_pool (
  input  wire       clk,
  input  wire       rst,

  // allocation
  output wire       alloc_ready,
  output wire [7:0] alloc_line,
  output wire [5:0] alloc_generation,
  input  wire       alloc_take,

  // lines passed by their stream's release pointer
  input  wire       order_free,
  input  wire [7:0] order_line,
  input  wire       skip_free,
  input  wire [7:0] skip_line,

  // return check and poison
  input  wire [7:0] fill_line,
  input  wire [5:0] fill_generation,
  output wire       fill_generation_ok,
  input  wire       fill_accept,
  input  wire       fill_poison,

  // poison of the released line
  input  wire [7:0] release_line,
  output wire       release_poison
);

  reg [255:0] free_q;
  reg [255:0] poison_q;
  reg [1535:0] generation_q;
  reg [1:0]   bank_turn;

  // bank choice, rotated to start at bank_turn
  wire [3:0] bank_has_free;
  reg  [3:0] bank_rotated;
  wire [3:0] bank_rotated_pick;
  wire [1:0] bank;
  integer    rotate;

  assign bank_has_free[0] = |free_q[63:0];
  assign bank_has_free[1] = |free_q[127:64];
  assign bank_has_free[2] = |free_q[191:128];
  assign bank_has_free[3] = |free_q[255:192];

  always @(*) begin
    for (rotate = 0; rotate < 4; rotate = rotate + 1)
      bank_rotated[rotate] = bank_has_free[rotate[1:0] + bank_turn];
  end

  lowest_one #(.WIDTH(4)) u_bank_pick (
    .request (bank_rotated),
    .grant   (bank_rotated_pick)
  );

  reg [1:0] bank_offset;

  always @(*) begin
    bank_offset = 2'd0;
    for (rotate = 0; rotate < 4; rotate = rotate + 1) begin
      if (bank_rotated_pick[rotate])
        bank_offset = bank_offset | rotate[1:0];
    end
  end

  assign bank = bank_turn + bank_offset;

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

  assign alloc_ready = |bank_has_free;
  assign alloc_line = {bank, bank_line[bank*6 +: 6]};
  assign alloc_generation = bank_generation[bank*6 +: 6] + 6'd1;

  always @(posedge clk) begin
    if (rst)
      bank_turn <= 2'd0;
    else if (alloc_take)
      bank_turn <= bank + 2'd1;
  end

  // per-line state
  genvar line;
  generate
    for (line = 0; line < 256; line = line + 1) begin : g_line
      wire allocated = alloc_take & (alloc_line == line);
      wire passed = (order_free & (order_line == line)) | (skip_free & (skip_line == line));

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

  assign fill_generation_ok = generation_q[fill_line*6 +: 6] == fill_generation;
  assign release_poison = poison_q[release_line];

endmodule
