// Stream descriptor table. A slot holds one stream: the sequence numbers of
// its next line to request and of its head, the address of the next line not
// yet written back, the stride and the lines left to request. Its window of 16
// entries, indexed by the low four bits of a sequence number, holds each held
// line's index in bank n mod 4, its state, and bit 4 of its sequence number,
// which tells line n from line n + 16. Every line-state write of a cycle lands
// here, by priority per entry: request, pass, early release, lookup, fill.
module desc_table #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,

  // install
  input  wire                    install_valid,
  input  wire [45:0]             install_base,
  input  wire [7:0]              install_stride,
  input  wire [15:0]             install_length,
  output wire [STREAMS-1:0]      install_slot,
  output reg                     slot_credit,

  // request choice, commit and address write-back
  input  wire                    choose_take,
  input  wire [STREAMS-1:0]      choose_slot,
  input  wire [STREAMS-1:0]      commit_slot,
  input  wire [5:0]              commit_index,
  input  wire [STREAMS-1:0]      writeback_slot,
  input  wire [45:0]             writeback_addr,

  // return in its fill cycle
  input  wire                    fill_valid,
  input  wire [7:0]              fill_line,
  input  wire                    fill_generation_ok,
  input  wire                    fill_bypass,
  output wire                    fill_accept,
  output wire                    fill_promoted,

  // releases
  input  wire                    early_take,
  input  wire [STREAMS-1:0]      early_slot,
  input  wire [3:0]              early_position,
  input  wire [STREAMS-1:0]      order_slot,

  // lookup target and room for its action
  input  wire                    lookup_found,
  input  wire [STREAMS-1:0]      lookup_slot,
  input  wire [3:0]              lookup_position,
  input  wire                    promote_room,
  input  wire                    queue_room,

  // head skip
  output wire                    skip_take,
  output reg  [7:0]              skip_line,

  // slot views
  output wire [STREAMS-1:0]      live,
  output wire [STREAMS*46-1:0]   next_addr,
  output wire [STREAMS*5-1:0]    next_sequence,
  output wire [STREAMS*5-1:0]    head_sequence,
  output wire [STREAMS-1:0]      stride_neg,
  output wire [STREAMS*7-1:0]    stride_mag,
  output wire [STREAMS*3-1:0]    stride_exp,
  output wire [STREAMS*4-1:0]    stride_inv,
  output wire [STREAMS*8-1:0]    addr_low,
  output wire [STREAMS-1:0]      lines_waiting,
  output wire [STREAMS-1:0]      room,
  output reg  [STREAMS-1:0]      head_filled,
  output wire [STREAMS*8-1:0]    head_line,

  // window views
  output wire [STREAMS*48-1:0]   entry_state,
  output wire [STREAMS*16-1:0]   entry_lap,
  output wire [STREAMS*96-1:0]   entry_index
);

  localparam ENTRIES = STREAMS * 16;

  localparam [2:0] EMPTY    = 3'd0;
  localparam [2:0] PENDING  = 3'd1;
  localparam [2:0] PROMOTED = 3'd2;
  localparam [2:0] FILLED   = 3'd3;
  localparam [2:0] QUEUED   = 3'd4;
  localparam [2:0] SENT     = 3'd5;

  // slot registers
  reg  [STREAMS-1:0]    live_q;
  reg  [STREAMS-1:0]    credited_q;
  reg  [STREAMS*5-1:0]  next_seq_q;
  reg  [STREAMS*5-1:0]  head_seq_q;
  wire [STREAMS*46-1:0] next_addr_q;
  wire [STREAMS*8-1:0]  addr_low_view;
  wire [STREAMS-1:0]    neg_q;
  wire [STREAMS*7-1:0]  mag_q;
  wire [STREAMS*3-1:0]  exp_q;
  wire [STREAMS*4-1:0]  inv_q;

  // window registers
  reg  [ENTRIES*3-1:0]  state_q;
  wire [ENTRIES-1:0]    lap_q;
  wire [ENTRIES*6-1:0]  index_q;

  // An install is decoded in the cycle after its input register and written
  // into its slot in the next, so only registers drive the slots. The stride
  // is decoded from its signed value: the trailing zeros and the odd part
  // modulo 16 agree with those of the magnitude up to sign, and the inverse
  // of -x is -(inverse of x).
  wire        decode_neg = install_stride[7];
  wire [6:0]  decode_mag = decode_neg ? (7'd0 - install_stride[6:0]) : install_stride[6:0];
  wire [11:0] decode_wide = {{4{install_stride[7]}}, install_stride};
  reg  [2:0]  decode_exp;
  reg  [3:1]  decode_odd;
  reg  [3:0]  decode_odd_inv;

  always @(*) begin
    if (install_stride[0])
      decode_exp = 3'd0;
    else if (install_stride[1])
      decode_exp = 3'd1;
    else if (install_stride[2])
      decode_exp = 3'd2;
    else if (install_stride[3])
      decode_exp = 3'd3;
    else if (install_stride[4])
      decode_exp = 3'd4;
    else if (install_stride[5])
      decode_exp = 3'd5;
    else
      decode_exp = 3'd6;
  end

  always @(*) begin
    decode_odd = decode_wide[{1'b0, decode_exp} + 4'd1 +: 3];
  end

  // inverse of an odd number modulo 16
  always @(*) begin
    case (decode_odd)
      3'd0:    decode_odd_inv = 4'd1;
      3'd1:    decode_odd_inv = 4'd11;
      3'd2:    decode_odd_inv = 4'd13;
      3'd3:    decode_odd_inv = 4'd7;
      3'd4:    decode_odd_inv = 4'd9;
      3'd5:    decode_odd_inv = 4'd3;
      3'd6:    decode_odd_inv = 4'd5;
      default: decode_odd_inv = 4'd15;
    endcase
  end

  wire [3:0] decode_inv = decode_neg ? (4'd0 - decode_odd_inv) : decode_odd_inv;

  // decoded install
  reg        held_valid;
  reg [45:0] held_base;
  reg [7:0]  held_stride;
  reg [15:0] held_length;
  reg        held_neg;
  reg [6:0]  held_mag;
  reg [2:0]  held_exp;
  reg [3:0]  held_inv;

  always @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= install_valid;
  end

  always @(posedge clk) begin
    held_base <= install_base;
    held_stride <= install_stride;
    held_length <= install_length;
    held_neg <= decode_neg;
    held_mag <= decode_mag;
    held_exp <= decode_exp;
    held_inv <= decode_inv;
  end

  // slot credits and install slot
  wire [STREAMS-1:0] uncredited = ~live_q & ~credited_q;
  wire [STREAMS-1:0] credit_pick;
  wire [STREAMS-1:0] offered = ~live_q & credited_q;
  wire [STREAMS-1:0] install_pick;

  lowest_one #(.WIDTH(STREAMS)) u_credit_pick (
    .request (uncredited),
    .grant   (credit_pick)
  );

  lowest_one #(.WIDTH(STREAMS)) u_install_pick (
    .request (offered),
    .grant   (install_pick)
  );

  assign install_slot = install_pick & {STREAMS{held_valid}};

  always @(posedge clk) begin
    if (rst)
      slot_credit <= 1'b0;
    else
      slot_credit <= |uncredited;
  end

  // Head flags, registered so that the release arbiter starts from flops.
  // They follow the state registers of the head and the entry after it, so a
  // line filled or sent early shows at the head one cycle late; only a lookup
  // that queues a filled head line must clear the flag at once.
  reg  [STREAMS-1:0] head_sent;
  wire [STREAMS-1:0] skip_slot;
  wire [STREAMS-1:0] pass;
  wire [STREAMS-1:0] ended;
  wire [ENTRIES-1:0] filled_next;
  wire [ENTRIES-1:0] sent_next;
  wire [STREAMS*16-1:0] head_decode;

  genvar slot;
  generate
    for (slot = 0; slot < STREAMS; slot = slot + 1) begin : g_head
      wire [15:0] here = head_decode[slot*16 +: 16];
      wire [15:0] after = {here[14:0], here[15]};
      wire [15:0] filled = filled_next[slot*16 +: 16];
      wire [15:0] sent = sent_next[slot*16 +: 16];
      wire [3:0]  head_position = head_seq_q[slot*5 +: 4];

      always @(posedge clk) begin
        if (rst) begin
          head_filled[slot] <= 1'b0;
          head_sent[slot] <= 1'b0;
        end
        else if (pass[slot]) begin
          head_filled[slot] <= |(after & filled);
          head_sent[slot] <= |(after & sent);
        end
        else begin
          head_filled[slot] <= |(here & filled);
          head_sent[slot] <= |(here & sent);
        end
      end

      assign head_decode[slot*16 +: 16] = 16'd1 << head_position;
      assign head_line[slot*8 +: 8] = {head_position[1:0], index_q[(slot*16 + head_position)*6 +: 6]};
      assign ended[slot] = live_q[slot] & ~lines_waiting[slot] & (next_seq_q[slot*5 +: 5] == head_seq_q[slot*5 +: 5]);
    end
  endgenerate

  lowest_one #(.WIDTH(STREAMS)) u_skip_pick (
    .request (head_sent),
    .grant   (skip_slot)
  );

  assign skip_take = |head_sent;
  assign pass = skip_slot | order_slot;

  integer pick_index;

  always @(*) begin
    skip_line = 8'd0;
    for (pick_index = 0; pick_index < STREAMS; pick_index = pick_index + 1) begin
      if (skip_slot[pick_index])
        skip_line = skip_line | head_line[pick_index*8 +: 8];
    end
  end

  // per-slot updates
  wire [STREAMS*16-1:0] last_decode;
  wire [STREAMS-1:0]    last_lap;
  wire [15:0]           early_decode = 16'd1 << early_position;
  wire [15:0]           lookup_decode = 16'd1 << lookup_position;

  generate
    for (slot = 0; slot < STREAMS; slot = slot + 1) begin : g_slot
      // the line chosen in the previous cycle, written into its entry now
      wire [4:0] last_sequence = next_seq_q[slot*5 +: 5] - 5'd1;

      assign last_decode[slot*16 +: 16] = 16'd1 << last_sequence[3:0];
      assign last_lap[slot] = last_sequence[4];

      wire [7:0] stride_low = neg_q[slot] ? (8'd0 - {1'b0, mag_q[slot*7 +: 7]}) : {1'b0, mag_q[slot*7 +: 7]};
      wire       chosen = choose_take & choose_slot[slot];

      always @(posedge clk) begin
        if (rst) begin
          live_q[slot] <= 1'b0;
          credited_q[slot] <= 1'b0;
          next_seq_q[slot*5 +: 5] <= 5'd0;
          head_seq_q[slot*5 +: 5] <= 5'd0;
        end
        else begin
          if (install_slot[slot]) begin
            live_q[slot] <= 1'b1;
            credited_q[slot] <= 1'b0;
          end
          else if (ended[slot])
            live_q[slot] <= 1'b0;
          else if (credit_pick[slot])
            credited_q[slot] <= 1'b1;

          if (install_slot[slot])
            next_seq_q[slot*5 +: 5] <= 5'd0;
          else if (chosen)
            next_seq_q[slot*5 +: 5] <= next_seq_q[slot*5 +: 5] + 5'd1;

          if (install_slot[slot])
            head_seq_q[slot*5 +: 5] <= 5'd0;
          else if (pass[slot])
            head_seq_q[slot*5 +: 5] <= head_seq_q[slot*5 +: 5] + 5'd1;
        end
      end

      // slot fields, clock-gated by their writes
      wire stride_clock;
      wire addr_clock;
      wire count_clock;

      cell_clock_gate u_stride_gate (
        .clk         (clk),
        .enable      (install_slot[slot]),
        .test_enable (scan_en),
        .gclk        (stride_clock)
      );

      cell_clock_gate u_addr_gate (
        .clk         (clk),
        .enable      (install_slot[slot] | writeback_slot[slot]),
        .test_enable (scan_en),
        .gclk        (addr_clock)
      );

      cell_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (install_slot[slot] | commit_slot[slot]),
        .test_enable (scan_en),
        .gclk        (count_clock)
      );

      reg        neg;
      reg [6:0]  mag;
      reg [2:0]  exponent;
      reg [3:0]  inverse;
      reg [45:0] addr;
      reg [7:0]  low;
      reg [7:0]  low_after;
      reg [15:0] left;

      always @(posedge stride_clock) begin
        neg <= held_neg;
        mag <= held_mag;
        exponent <= held_exp;
        inverse <= held_inv;
      end

      always @(posedge addr_clock) begin
        addr <= install_slot[slot] ? held_base : writeback_addr;
      end

      always @(posedge count_clock) begin
        low <= install_slot[slot] ? held_base[7:0] : low_after;
        low_after <= install_slot[slot] ? (held_base[7:0] + held_stride) : (low_after + stride_low);
        left <= install_slot[slot] ? held_length : left - 16'd1;
      end

      assign neg_q[slot] = neg;
      assign mag_q[slot*7 +: 7] = mag;
      assign exp_q[slot*3 +: 3] = exponent;
      assign inv_q[slot*4 +: 4] = inverse;
      assign next_addr_q[slot*46 +: 46] = addr;

      // The low address byte and the line count move in the commit cycle, so
      // the choice sees them as they will be after a commit in progress; the
      // byte one stride further is kept ready for that.
      assign addr_low_view[slot*8 +: 8] = commit_slot[slot] ? low_after : low;
      assign lines_waiting[slot] = commit_slot[slot] ? (left != 16'd1) : (left != 16'd0);
      assign room[slot] = (next_seq_q[slot*5 +: 5] - head_seq_q[slot*5 +: 5]) != 5'd16;
    end
  endgenerate

  // window entries
  wire [3:0]         fill_bank = 4'd1 << fill_line[7:6];
  wire [ENTRIES-1:0] fill_hit;
  wire [ENTRIES-1:0] fill_hit_promoted;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      localparam SLOT = entry / 16;
      localparam POSITION = entry % 16;

      wire [2:0] state = state_q[entry*3 +: 3];
      wire       waiting = (state == PENDING) | (state == PROMOTED);
      wire       commit_write = commit_slot[SLOT] & last_decode[entry];
      wire       pass_write = pass[SLOT] & head_decode[entry];
      wire       early_write = early_take & early_slot[SLOT] & early_decode[POSITION];
      wire       lookup_here = lookup_found & lookup_slot[SLOT] & lookup_decode[POSITION];
      wire       fill_write = fill_hit[entry] & fill_generation_ok;
      reg  [2:0] state_next;

      assign fill_hit[entry] = fill_valid & waiting & fill_bank[POSITION % 4] & (index_q[entry*6 +: 6] == fill_line[5:0]);
      assign fill_hit_promoted[entry] = fill_hit[entry] & (state == PROMOTED);

      // The lookup acts on the state that this cycle's fill leaves; the same
      // decision is taken in dmd_match for the answer and the counts. A
      // promoted return leaves by the bypass when a credit is free, else it queues.
      wire lookup_promote = lookup_here & promote_room & (state == PENDING) & ~fill_write;
      wire lookup_queue = lookup_here & queue_room & (((state == PENDING) & fill_write) | (state == FILLED));

      // head flags, short of a pass
      assign filled_next[entry] = (state == FILLED) & ~(lookup_here & queue_room);
      assign sent_next[entry] = state == SENT;

      always @(*) begin
        if (commit_write)
          state_next = PENDING;
        else if (pass_write)
          state_next = EMPTY;
        else if (early_write)
          state_next = SENT;
        else if (lookup_promote)
          state_next = PROMOTED;
        else if (lookup_queue)
          state_next = QUEUED;
        else if (fill_write && state == PENDING)
          state_next = FILLED;
        else if (fill_write)
          state_next = fill_bypass ? SENT : QUEUED;
        else
          state_next = state;
      end

      always @(posedge clk) begin
        if (rst)
          state_q[entry*3 +: 3] <= EMPTY;
        else
          state_q[entry*3 +: 3] <= state_next;
      end

      // pool index and lap, clock-gated by the commit that writes them
      wire index_clock;

      cell_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (commit_write),
        .test_enable (scan_en),
        .gclk        (index_clock)
      );

      reg [5:0] index;
      reg       lap;

      always @(posedge index_clock) begin
        index <= commit_index;
        lap <= last_lap[SLOT];
      end

      assign index_q[entry*6 +: 6] = index;
      assign lap_q[entry] = lap;
    end
  endgenerate

  assign fill_accept = fill_generation_ok & (|fill_hit);
  assign fill_promoted = fill_generation_ok & (|fill_hit_promoted);

  // views
  assign live = live_q;
  assign next_addr = next_addr_q;
  assign next_sequence = next_seq_q;
  assign head_sequence = head_seq_q;
  assign stride_neg = neg_q;
  assign stride_mag = mag_q;
  assign stride_exp = exp_q;
  assign stride_inv = inv_q;
  assign addr_low = addr_low_view;
  assign entry_state = state_q;
  assign entry_lap = lap_q;
  assign entry_index = index_q;

endmodule
