// Release arbiter: one line per cycle to the mesh port. A promoted return goes
// first, by the bypass; then an early line (a demand hit on a filled line, or a
// promoted line that found no credit), then the head line of a stream in
// round-robin order. SRAM reads avoid the bank that is written in this cycle.
// The arbiter holds the mesh credits, and an in-order line needs two of them so
// that the last one stays free for early lines.
module release_arb #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,

  // heads of the streams
  input  wire [STREAMS*3-1:0]    head_state,
  input  wire [STREAMS*8-1:0]    head_line,
  input  wire [STREAMS*5-1:0]    head_sequence,

  // bank written in this cycle
  input  wire                    write_enable,
  input  wire [1:0]              write_bank,

  // return fill
  input  wire                    fill_promoted,
  input  wire [7:0]              fill_line,
  input  wire [4:0]              fill_slot,
  input  wire [4:0]              fill_sequence,

  // lookup action
  input  wire                    lookup_promote,
  input  wire                    lookup_queue,
  input  wire [4:0]              lookup_slot,
  input  wire [4:0]              lookup_sequence,
  input  wire [7:0]              lookup_line,

  // mesh credit back
  input  wire                    credit_return,

  output wire                    bypass_credit,
  output wire                    promote_room,
  output wire                    queue_room,

  // state updates
  output wire                    early_take,
  output wire [STREAMS-1:0]      early_slot,
  output wire [3:0]              early_position,
  output wire [STREAMS-1:0]      order_slot,
  output wire                    order_free,
  output wire [7:0]              order_line,

  // SRAM read in this cycle
  output wire                    read_enable,
  output wire [7:0]              read_line,

  // release for the output stage, one cycle later
  output reg                     release_valid,
  output reg                     release_bypass,
  output reg                     release_dmd,
  output reg  [4:0]              release_slot,
  output reg  [4:0]              release_sequence,
  output reg  [7:0]              release_line
);

  localparam [2:0] FILLED = 3'd3;

  // mesh credits
  reg [4:0] credits;

  wire credit_one = credits != 5'd0;
  wire credit_two = credits > 5'd1;

  // early table: kind 1 is a promoted line, kind 0 a queued demand hit
  reg [15:0] early_valid;
  reg [15:0] early_kind;
  reg [79:0] early_slot_q;
  reg [79:0] early_sequence_q;
  reg [127:0] early_line_q;

  reg [3:0] promoted_count;
  reg [3:0] queued_count;

  assign promote_room = promoted_count < 4'd8;
  assign queue_room = queued_count < 4'd8;

  // bypass first
  wire bypass = fill_promoted & credit_one;

  assign bypass_credit = credit_one;

  // early candidates
  wire [15:0] early_ready;
  wire [15:0] early_pick;

  genvar early_index;
  generate
    for (early_index = 0; early_index < 16; early_index = early_index + 1) begin : g_early
      wire [1:0] bank = early_line_q[early_index*8 + 6 +: 2];
      assign early_ready[early_index] = early_valid[early_index] & credit_one & ~(write_enable & (bank == write_bank));
    end
  endgenerate

  lowest_one #(.WIDTH(16)) u_early_pick (
    .request (early_ready),
    .grant   (early_pick)
  );

  // in-order candidates
  wire [STREAMS-1:0] order_ready;
  wire [STREAMS-1:0] order_pick;
  reg  [STREAMS-1:0] order_previous;

  genvar slot;
  generate
    for (slot = 0; slot < STREAMS; slot = slot + 1) begin : g_order
      wire [1:0] bank = head_line[slot*8 + 6 +: 2];
      assign order_ready[slot] = (head_state[slot*3 +: 3] == FILLED) & credit_two & ~(write_enable & (bank == write_bank));
    end
  endgenerate

  round_robin #(.WIDTH(STREAMS)) u_order_pick (
    .request  (order_ready),
    .previous (order_previous),
    .grant    (order_pick)
  );

  // choice
  wire early_any = |early_ready;
  wire order_any = |order_ready;

  assign early_take = ~bypass & early_any;
  wire   order_take = ~bypass & ~early_any & order_any;

  assign order_slot = order_pick & {STREAMS{order_take}};
  assign order_free = order_take;

  // fields of the picked lines
  reg     [4:0] early_pick_slot;
  reg     [4:0] early_pick_sequence;
  reg     [7:0] early_pick_line;
  reg           early_pick_kind;
  reg     [4:0] order_pick_slot;
  reg     [4:0] order_pick_sequence;
  reg     [7:0] order_pick_line;
  integer       scan;

  always @(*) begin
    early_pick_slot = 5'd0;
    early_pick_sequence = 5'd0;
    early_pick_line = 8'd0;
    early_pick_kind = 1'b0;
    for (scan = 0; scan < 16; scan = scan + 1) begin
      if (early_pick[scan]) begin
        early_pick_slot = early_pick_slot | early_slot_q[scan*5 +: 5];
        early_pick_sequence = early_pick_sequence | early_sequence_q[scan*5 +: 5];
        early_pick_line = early_pick_line | early_line_q[scan*8 +: 8];
        early_pick_kind = early_pick_kind | early_kind[scan];
      end
    end
  end

  always @(*) begin
    order_pick_slot = 5'd0;
    order_pick_sequence = 5'd0;
    order_pick_line = 8'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1) begin
      if (order_pick[scan]) begin
        order_pick_slot = order_pick_slot | scan[4:0];
        order_pick_sequence = order_pick_sequence | head_sequence[scan*5 +: 5];
        order_pick_line = order_pick_line | head_line[scan*8 +: 8];
      end
    end
  end

  reg [STREAMS-1:0] early_slot_decode;

  always @(*) begin
    for (scan = 0; scan < STREAMS; scan = scan + 1)
      early_slot_decode[scan] = early_pick_slot == scan[4:0];
  end

  assign early_slot = early_slot_decode & {STREAMS{early_take}};
  assign early_position = early_pick_sequence[3:0];
  assign order_line = order_pick_line;

  // SRAM read: an early line if any, else a head line; a bypass in the
  // same cycle leaves the read unused
  assign read_enable = early_any | order_any;
  assign read_line = early_any ? early_pick_line : order_pick_line;

  // table inserts: a queued hit takes the lowest free entry, a promoted line
  // without a credit the highest, and the counts keep at least two free
  wire        fallback = fill_promoted & ~credit_one;
  wire [15:0] free_entry = ~early_valid;
  wire [15:0] low_free;
  wire [15:0] high_free_reversed;
  reg  [15:0] free_reversed;
  reg  [15:0] high_free;

  always @(*) begin
    for (scan = 0; scan < 16; scan = scan + 1) begin
      free_reversed[scan] = free_entry[15 - scan];
      high_free[scan] = high_free_reversed[15 - scan];
    end
  end

  lowest_one #(.WIDTH(16)) u_low_free (
    .request (free_entry),
    .grant   (low_free)
  );

  lowest_one #(.WIDTH(16)) u_high_free (
    .request (free_reversed),
    .grant   (high_free_reversed)
  );

  wire [15:0] removed = early_pick & {16{early_take}};
  wire [15:0] queue_insert = low_free & {16{lookup_queue}};
  wire [15:0] fallback_insert = high_free & {16{fallback}};

  generate
    for (early_index = 0; early_index < 16; early_index = early_index + 1) begin : g_early_write
      always @(posedge clk) begin
        if (rst)
          early_valid[early_index] <= 1'b0;
        else if (queue_insert[early_index] | fallback_insert[early_index])
          early_valid[early_index] <= 1'b1;
        else if (removed[early_index])
          early_valid[early_index] <= 1'b0;
      end

      always @(posedge clk) begin
        if (queue_insert[early_index]) begin
          early_kind[early_index] <= 1'b0;
          early_slot_q[early_index*5 +: 5] <= lookup_slot;
          early_sequence_q[early_index*5 +: 5] <= lookup_sequence;
          early_line_q[early_index*8 +: 8] <= lookup_line;
        end
        else if (fallback_insert[early_index]) begin
          early_kind[early_index] <= 1'b1;
          early_slot_q[early_index*5 +: 5] <= fill_slot;
          early_sequence_q[early_index*5 +: 5] <= fill_sequence;
          early_line_q[early_index*8 +: 8] <= fill_line;
        end
      end
    end
  endgenerate

  // counts
  wire promoted_sent = bypass | (early_take & early_pick_kind);
  wire queued_sent = early_take & ~early_pick_kind;
  wire any_release = bypass | early_take | order_take;

  always @(posedge clk) begin
    if (rst) begin
      promoted_count <= 4'd0;
      queued_count <= 4'd0;
      credits <= 5'd16;
      order_previous <= {STREAMS{1'b0}};
    end
    else begin
      promoted_count <= promoted_count + {3'd0, lookup_promote} - {3'd0, promoted_sent};
      queued_count <= queued_count + {3'd0, lookup_queue} - {3'd0, queued_sent};
      credits <= credits + {4'd0, credit_return} - {4'd0, any_release};
      if (order_take)
        order_previous <= order_pick;
    end
  end

  // output stage fields
  always @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_bypass <= 1'b0;
      release_dmd <= 1'b0;
    end
    else begin
      release_valid <= any_release;
      release_bypass <= bypass;
      release_dmd <= bypass | early_take;
    end
  end

  always @(posedge clk) begin
    if (bypass) begin
      release_slot <= fill_slot;
      release_sequence <= fill_sequence;
      release_line <= fill_line;
    end
    else if (early_any) begin
      release_slot <= early_pick_slot;
      release_sequence <= early_pick_sequence;
      release_line <= early_pick_line;
    end
    else begin
      release_slot <= order_pick_slot;
      release_sequence <= order_pick_sequence;
      release_line <= order_pick_line;
    end
  end

endmodule
