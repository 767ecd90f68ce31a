// Release arbiter: one line per cycle to the mesh port, a promoted return by
// the bypass first, then an early line (a demand hit on a filled line, or a
// promoted line that found no credit), then a stream's head line in
// round-robin order. SRAM reads avoid the bank written in the cycle. The
// arbiter holds the mesh credits, and an in-order line needs two of them so
// that the last one stays for early lines.
module release_arb #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,

  // heads of the streams
  input  wire [STREAMS-1:0]      head_filled,
  input  wire [STREAMS*8-1:0]    head_line,
  input  wire [STREAMS*5-1:0]    head_sequence,
  input  wire [STREAMS*5-1:0]    next_sequence,
  input  wire [STREAMS-1:0]      commit_pending,

  // return in its check cycle
  input  wire                    return_valid,
  input  wire [7:0]              return_line,

  // return in its fill cycle; its bank is written in this cycle
  input  wire                    fill_valid,
  input  wire [7:0]              fill_line,
  input  wire [1:0]              fill_bank,
  input  wire                    fill_promoted,

  // lookup action
  input  wire                    lookup_promote,
  input  wire                    lookup_queue,
  input  wire [4:0]              lookup_slot,
  input  wire [4:0]              lookup_sequence,
  input  wire [7:0]              lookup_line,

  // mesh credit back
  input  wire                    credit_return,

  output reg                     bypass_reserved,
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
  output reg  [STREAMS-1:0]      release_slot,
  output reg  [4:0]              release_steps,
  output reg  [7:0]              release_line
);

  // mesh credits
  reg [4:0] credits;

  wire credit_one = credits != 5'd0;
  wire credit_two = credits > 5'd1;

  // Lines waiting for a promoted return, with their slot and sequence number.
  // A return that names one reserves the release of its fill cycle while its
  // generation is still being checked; a stray return gives the credit back.
  reg  [7:0]  waiting_valid;
  reg  [63:0] waiting_line;
  reg  [39:0] waiting_slot;
  reg  [39:0] waiting_sequence;
  wire [7:0]  waiting_reserve;
  wire [7:0]  waiting_fill;
  wire [7:0]  waiting_free_pick;

  genvar waiting_index;
  generate
    for (waiting_index = 0; waiting_index < 8; waiting_index = waiting_index + 1) begin : g_waiting
      wire [7:0] line = waiting_line[waiting_index*8 +: 8];

      assign waiting_reserve[waiting_index] = waiting_valid[waiting_index] & (line == return_line);
      assign waiting_fill[waiting_index] = waiting_valid[waiting_index] & (line == fill_line);

      always @(posedge clk) begin
        if (rst)
          waiting_valid[waiting_index] <= 1'b0;
        else if (lookup_promote && waiting_free_pick[waiting_index])
          waiting_valid[waiting_index] <= 1'b1;
        else if (fill_promoted && waiting_fill[waiting_index])
          waiting_valid[waiting_index] <= 1'b0;
      end

      // the lowest free entry takes every lookup, and only a promotion marks it valid
      always @(posedge clk) begin
        if (waiting_free_pick[waiting_index]) begin
          waiting_line[waiting_index*8 +: 8] <= lookup_line;
          waiting_slot[waiting_index*5 +: 5] <= lookup_slot;
          waiting_sequence[waiting_index*5 +: 5] <= lookup_sequence;
        end
      end
    end
  endgenerate

  lowest_one #(.WIDTH(8)) u_waiting_free_pick (
    .request (~waiting_valid),
    .grant   (waiting_free_pick)
  );

  reg     [4:0] reserve_slot;
  reg     [4:0] reserve_sequence;
  reg     [4:0] fill_slot;
  reg     [4:0] fill_sequence;
  integer       scan;

  always @(*) begin
    reserve_slot = 5'd0;
    reserve_sequence = 5'd0;
    fill_slot = 5'd0;
    fill_sequence = 5'd0;
    for (scan = 0; scan < 8; scan = scan + 1) begin
      if (waiting_reserve[scan]) begin
        reserve_slot = reserve_slot | waiting_slot[scan*5 +: 5];
        reserve_sequence = reserve_sequence | waiting_sequence[scan*5 +: 5];
      end
      if (waiting_fill[scan]) begin
        fill_slot = fill_slot | waiting_slot[scan*5 +: 5];
        fill_sequence = fill_sequence | waiting_sequence[scan*5 +: 5];
      end
    end
  end

  // bypass first
  wire reserve = return_valid & (|waiting_reserve) & credit_one;
  wire bypass_sent = bypass_reserved & fill_promoted;
  wire refund = bypass_reserved & ~fill_promoted;

  always @(posedge clk) begin
    if (rst)
      bypass_reserved <= 1'b0;
    else
      bypass_reserved <= reserve;
  end

  // early table: kind 1 is a promoted line, kind 0 a queued demand hit
  reg [15:0]  early_valid;
  reg [15:0]  early_kind;
  reg [79:0]  early_slot_q;
  reg [79:0]  early_sequence_q;
  reg [127:0] early_line_q;

  reg [3:0] promoted_count;
  reg [4:0] queued_count;

  // A promoted line keeps an entry in reserve until it leaves, since its return may find
  // no credit, and a queued hit takes any entry left over.
  wire [4:0] early_count = {1'b0, promoted_count} + queued_count;

  assign promote_room = (promoted_count < 4'd8) & (early_count < 5'd16);
  assign queue_room = early_count < 5'd16;

  // early candidates
  wire [15:0] early_ready;
  wire [15:0] early_pick;

  genvar early_index;
  generate
    for (early_index = 0; early_index < 16; early_index = early_index + 1) begin : g_early
      wire [1:0] bank = early_line_q[early_index*8 + 6 +: 2];
      assign early_ready[early_index] = early_valid[early_index] & credit_one & ~(fill_valid & (bank == fill_bank));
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
  wire [STREAMS*5-1:0] order_steps;
  wire [STREAMS*5-1:0] written_next;

  genvar slot;
  generate
    for (slot = 0; slot < STREAMS; slot = slot + 1) begin : g_order
      wire [1:0] bank = head_sequence[slot*5 +: 2];
      assign written_next[slot*5 +: 5] = next_sequence[slot*5 +: 5] - {4'd0, commit_pending[slot]};
      assign order_steps[slot*5 +: 5] = written_next[slot*5 +: 5] - head_sequence[slot*5 +: 5];
      assign order_ready[slot] = head_filled[slot] & credit_two & ~(fill_valid & (bank == fill_bank));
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

  assign early_take = ~reserve & early_any;
  wire   order_take = ~reserve & ~early_any & order_any;

  assign order_slot = order_pick & {STREAMS{order_take}};
  assign order_free = order_take;

  // fields of the picked lines
  reg [4:0] early_pick_slot;
  reg [4:0] early_pick_sequence;
  reg [7:0] early_pick_line;
  reg       early_pick_kind;
  reg [4:0] order_pick_steps;
  reg [7:0] order_pick_line;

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
    order_pick_steps = 5'd0;
    order_pick_line = 8'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1) begin
      if (order_pick[scan]) begin
        order_pick_steps = order_pick_steps | order_steps[scan*5 +: 5];
        order_pick_line = order_pick_line | head_line[scan*8 +: 8];
      end
    end
  end

  // Strides from a line back to its stream's next written-back line as the
  // output stage sees it in the next cycle: the next sequence number of this
  // cycle less a commit in progress.
  reg [STREAMS-1:0] early_slot_decode;
  reg [STREAMS-1:0] reserve_slot_decode;
  reg [4:0]         early_next;
  reg [4:0]         reserve_next;

  always @(*) begin
    early_next = 5'd0;
    reserve_next = 5'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1) begin
      early_slot_decode[scan] = early_pick_slot == scan[4:0];
      reserve_slot_decode[scan] = reserve_slot == scan[4:0];
      if (early_slot_decode[scan])
        early_next = early_next | written_next[scan*5 +: 5];
      if (reserve_slot_decode[scan])
        reserve_next = reserve_next | written_next[scan*5 +: 5];
    end
  end

  assign early_slot = early_slot_decode & {STREAMS{early_take}};
  assign early_position = early_pick_sequence[3:0];
  assign order_line = order_pick_line;

  // SRAM read: an early line if any, else a head line; a reservation in the
  // same cycle leaves the read unused
  assign read_enable = early_any | order_any;
  assign read_line = early_any ? early_pick_line : order_pick_line;

  // Table inserts land one cycle after the decision. The counts move at once,
  // and they keep at least two entries free, so a queued hit takes the lowest
  // free entry and a promoted line without a credit the highest.
  wire       fallback = fill_promoted & ~bypass_reserved;
  reg        queue_insert_pending;
  reg [4:0]  queue_insert_slot;
  reg [4:0]  queue_insert_sequence;
  reg [7:0]  queue_insert_line;
  reg        fallback_pending;
  reg [4:0]  fallback_slot;
  reg [4:0]  fallback_sequence;
  reg [7:0]  fallback_line;

  always @(posedge clk) begin
    if (rst) begin
      queue_insert_pending <= 1'b0;
      fallback_pending <= 1'b0;
    end
    else begin
      queue_insert_pending <= lookup_queue;
      fallback_pending <= fallback;
    end
  end

  always @(posedge clk) begin
    queue_insert_slot <= lookup_slot;
    queue_insert_sequence <= lookup_sequence;
    queue_insert_line <= lookup_line;
    fallback_slot <= fill_slot;
    fallback_sequence <= fill_sequence;
    fallback_line <= fill_line;
  end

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
  wire [15:0] queue_insert = low_free & {16{queue_insert_pending}};
  wire [15:0] fallback_insert = high_free & {16{fallback_pending}};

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
          early_slot_q[early_index*5 +: 5] <= queue_insert_slot;
          early_sequence_q[early_index*5 +: 5] <= queue_insert_sequence;
          early_line_q[early_index*8 +: 8] <= queue_insert_line;
        end
        else if (fallback_insert[early_index]) begin
          early_kind[early_index] <= 1'b1;
          early_slot_q[early_index*5 +: 5] <= fallback_slot;
          early_sequence_q[early_index*5 +: 5] <= fallback_sequence;
          early_line_q[early_index*8 +: 8] <= fallback_line;
        end
      end
    end
  endgenerate

  // counts: a confirmed bypass and a promoted line from the early table can
  // leave in the same cycle, and each gives its place back
  wire promoted_early = early_take & early_pick_kind;
  wire queued_sent = early_take & ~early_pick_kind;
  wire taken = reserve | early_take | order_take;

  always @(posedge clk) begin
    if (rst) begin
      promoted_count <= 4'd0;
      queued_count <= 5'd0;
      credits <= 5'd16;
      order_previous <= {STREAMS{1'b0}};
    end
    else begin
      promoted_count <= promoted_count + {3'd0, lookup_promote} - {3'd0, bypass_sent} - {3'd0, promoted_early};
      queued_count <= queued_count + {4'd0, lookup_queue} - {4'd0, queued_sent};
      credits <= credits + {4'd0, credit_return} + {4'd0, refund} - {4'd0, taken};
      if (order_take)
        order_previous <= order_pick;
    end
  end

  // Output stage fields. A reserved bypass is confirmed by its fill in the
  // next cycle, so the output stage drops it if the return was stray.
  always @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_bypass <= 1'b0;
      release_dmd <= 1'b0;
    end
    else begin
      release_valid <= taken;
      release_bypass <= reserve;
      release_dmd <= reserve | early_take;
    end
  end

  always @(posedge clk) begin
    if (reserve) begin
      release_slot <= reserve_slot_decode;
      release_steps <= reserve_next - reserve_sequence;
      release_line <= return_line;
    end
    else if (early_any) begin
      release_slot <= early_slot_decode;
      release_steps <= early_next - early_pick_sequence;
      release_line <= early_pick_line;
    end
    else begin
      release_slot <= order_pick;
      release_steps <= order_pick_steps;
      release_line <= order_pick_line;
    end
  end

endmodule
