// Demand lookup against every live slot. A slot holds the lines m = 0 to 16
// strides behind its next written-back address, so the first stage takes the
// distance from that address and m modulo 16 from the inverse of the stride's
// odd part, and the second checks m strides against the distance in full. The
// third stage compares the line's sequence number with the window as it stands
// and picks the lowest slot; the fourth reads the line's state after this
// cycle's fill and release and decides the answer and the action.
module dmd_match #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,

  // lookup from the input register
  input  wire                    lookup_valid,
  input  wire [45:0]             lookup_addr,

  // slot views
  input  wire [STREAMS-1:0]      live,
  input  wire [STREAMS*46-1:0]   next_addr,
  input  wire [STREAMS*5-1:0]    next_sequence,
  input  wire [STREAMS-1:0]      commit_pending,
  input  wire [STREAMS-1:0]      writeback_pending,
  input  wire [STREAMS*5-1:0]    head_sequence,
  input  wire [STREAMS-1:0]      stride_neg,
  input  wire [STREAMS*7-1:0]    stride_mag,
  input  wire [STREAMS*3-1:0]    stride_exp,
  input  wire [STREAMS*4-1:0]    stride_inv,
  input  wire [STREAMS-1:0]      install_slot,
  input  wire [STREAMS*48-1:0]   entry_state,
  input  wire [STREAMS*16-1:0]   entry_lap,
  input  wire [STREAMS*96-1:0]   entry_index,

  // same-cycle fill and in-order release
  input  wire                    fill_valid,
  input  wire [7:0]              fill_line,
  input  wire                    fill_generation_ok,
  input  wire [STREAMS-1:0]      order_slot,
  input  wire                    promote_room,
  input  wire                    queue_room,

  // action on the line
  output wire                    lookup_found,
  output wire                    lookup_promote,
  output wire                    lookup_queue,
  output wire [STREAMS-1:0]      lookup_slot,
  output wire [4:0]              lookup_slot_index,
  output wire [4:0]              lookup_sequence,
  output wire [7:0]              lookup_line,

  // answer, registered at the slice output
  output reg                     answer_valid,
  output reg                     answer_hit
);

  localparam [2:0] EMPTY    = 3'd0;
  localparam [2:0] PENDING  = 3'd1;
  localparam [2:0] PROMOTED = 3'd2;
  localparam [2:0] FILLED   = 3'd3;
  localparam [2:0] QUEUED   = 3'd4;

  // difference stage registers
  reg                   difference_valid;
  reg [STREAMS-1:0]     difference_candidate;
  reg [STREAMS-1:0]     difference_near;
  reg [STREAMS*11-1:0]  difference_low;
  reg [STREAMS*5-1:0]   difference_base;
  reg [STREAMS-1:0]     difference_zero;
  reg [STREAMS*4-1:0]   difference_steps;

  // quotient stage registers
  reg                   quotient_valid;
  reg [STREAMS-1:0]     quotient_candidate;
  reg [STREAMS*5-1:0]   quotient_sequence;

  // select stage registers
  reg                   target_valid;
  reg                   target_found;
  reg [STREAMS-1:0]     target_slot;
  reg [4:0]             target_index;
  reg [4:0]             target_sequence;
  reg [15:0]            target_position;
  reg [7:0]             target_line;

  wire [STREAMS-1:0]    window_hit;
  wire [10:0]           lookup_inverse = ~lookup_addr[10:0];
  wire [45:11]          lookup_high_more = lookup_addr[45:11] + 35'd1;
  wire [45:11]          lookup_high_less = lookup_addr[45:11] - 35'd1;
  wire [STREAMS-1:0]    window_pick;

  genvar slot;
  generate
    for (slot = 0; slot < STREAMS; slot = slot + 1) begin : g_slot
      // Distance back from the next written-back line: next - lookup for a
      // positive stride, lookup - next = ~(next + ~lookup) for a negative one.
      // Only the low 11 bits are added; the high bits of the sum are zero (all
      // ones for a negative stride) exactly when the high address bits are
      // equal or one apart, by the carry out of the low bits.
      wire        neg = stride_neg[slot];
      wire [45:0] next = next_addr[slot*46 +: 46];
      wire [11:0] low_sum = {1'b0, next[10:0]} + {1'b0, lookup_inverse[10:0]} + {11'd0, ~neg};
      wire [10:0] distance_low = low_sum[10:0] ^ {11{neg}};
      wire        high_equal = next[45:11] == lookup_addr[45:11];
      wire        high_apart = next[45:11] == (neg ? lookup_high_less : lookup_high_more);
      wire        distance_near = (low_sum[11] ^ neg) ? high_equal : high_apart;

      // low four bits of the stride count, from the inverse of the odd part
      wire [2:0]  exponent = stride_exp[slot*3 +: 3];
      wire [3:0]  quotient_low = distance_low[{1'b0, exponent} +: 4];
      wire [3:0]  steps_low = quotient_low * stride_inv[slot*4 +: 4];

      always @(posedge clk) begin
        difference_low[slot*11 +: 11] <= distance_low;
        difference_near[slot] <= distance_near;
        difference_zero[slot] <= distance_low == 11'd0;
        difference_steps[slot*4 +: 4] <= steps_low;
        difference_base[slot*5 +: 5] <= next_sequence[slot*5 +: 5] - {4'd0, commit_pending[slot]} - {4'd0, writeback_pending[slot]};
      end

      always @(posedge clk) begin
        if (rst)
          difference_candidate[slot] <= 1'b0;
        else
          difference_candidate[slot] <= lookup_valid & live[slot];
      end

      // strides back from the next line, m = 0 to 16, checked in full
      wire [10:0] low = difference_low[slot*11 +: 11];
      wire [3:0]  steps_mod = difference_steps[slot*4 +: 4];
      wire [4:0]  steps = difference_zero[slot] ? 5'd0 : ((steps_mod == 4'd0) ? 5'd16 : {1'b0, steps_mod});
      wire [11:0] span = steps * stride_mag[slot*7 +: 7];
      wire        exact = difference_near[slot] & (span == {1'b0, low});

      always @(posedge clk) begin
        quotient_sequence[slot*5 +: 5] <= difference_base[slot*5 +: 5] - steps;
      end

      // an install in this cycle replaces the stream that the quotient was taken against
      always @(posedge clk) begin
        if (rst)
          quotient_candidate[slot] <= 1'b0;
        else
          quotient_candidate[slot] <= difference_candidate[slot] & exact & ~install_slot[slot];
      end

      // window compare as it stands now
      wire [4:0] window_sequence = quotient_sequence[slot*5 +: 5];
      wire [2:0] state = entry_state[(slot*16 + window_sequence[3:0])*3 +: 3];
      wire       lap = entry_lap[slot*16 + window_sequence[3:0]];

      assign window_hit[slot] = quotient_candidate[slot] & (state != EMPTY) & (lap == window_sequence[4]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      quotient_valid <= 1'b0;
    end
    else begin
      difference_valid <= lookup_valid;
      quotient_valid <= difference_valid;
    end
  end

  // lowest matching slot acts
  lowest_one #(.WIDTH(STREAMS)) u_slot_pick (
    .request (window_hit),
    .grant   (window_pick)
  );

  reg     [4:0] pick_index;
  reg     [4:0] pick_sequence;
  reg     [7:0] pick_line;
  integer       pick_slot;

  always @(*) begin
    pick_index = 5'd0;
    pick_sequence = 5'd0;
    pick_line = 8'd0;
    for (pick_slot = 0; pick_slot < STREAMS; pick_slot = pick_slot + 1) begin
      if (window_pick[pick_slot]) begin
        pick_index = pick_index | pick_slot[4:0];
        pick_sequence = pick_sequence | quotient_sequence[pick_slot*5 +: 5];
        pick_line = pick_line | {quotient_sequence[pick_slot*5 +: 2], entry_index[{pick_slot[4:0], quotient_sequence[pick_slot*5 +: 4]}*6 +: 6]};
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      target_valid <= 1'b0;
      target_found <= 1'b0;
    end
    else begin
      target_valid <= quotient_valid;
      target_found <= |window_hit;
    end
  end

  always @(posedge clk) begin
    target_slot <= window_pick;
    target_index <= pick_index;
    target_sequence <= pick_sequence;
    target_position <= 16'd1 << pick_sequence[3:0];
    target_line <= pick_line;
  end

  // line-state stage: after this cycle's fill and release
  reg     [2:0] current;
  reg     [3:0] head_position;
  integer       slot_scan;
  integer       position_scan;

  always @(*) begin
    current = 3'd0;
    head_position = 4'd0;
    for (slot_scan = 0; slot_scan < STREAMS; slot_scan = slot_scan + 1) begin
      if (target_slot[slot_scan])
        head_position = head_position | head_sequence[slot_scan*5 +: 4];
      for (position_scan = 0; position_scan < 16; position_scan = position_scan + 1) begin
        if (target_slot[slot_scan] && target_position[position_scan])
          current = current | entry_state[(slot_scan*16 + position_scan)*3 +: 3];
      end
    end
  end

  wire       filled_now = fill_valid & (fill_line == target_line) & fill_generation_ok;
  wire       head = target_sequence[3:0] == head_position;
  wire       released_now = (|(order_slot & target_slot)) & head;
  wire       found = target_valid & target_found;

  wire queue_case = ((current == PENDING) & filled_now) | ((current == FILLED) & ~released_now);
  wire promote_case = (current == PENDING) & ~filled_now;
  wire quiet_hit = (current == PROMOTED) | (current == QUEUED) | ((current == FILLED) & released_now);

  assign lookup_found = found;
  assign lookup_promote = found & promote_case & promote_room;
  assign lookup_queue = found & queue_case & queue_room;
  assign lookup_slot = target_slot;
  assign lookup_slot_index = target_index;
  assign lookup_sequence = target_sequence;
  assign lookup_line = target_line;

  always @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_hit <= 1'b0;
    end
    else begin
      answer_valid <= target_valid;
      answer_hit <= (found & quiet_hit) | lookup_promote | lookup_queue;
    end
  end

endmodule
