// Request generator: one line request per cycle. In the choice cycle every
// slot with lines to request and window room offers its next line on that
// line's channel, if the bank of that line has a pool line on offer; the
// channel with the most credits among those offered wins, a slot on it is
// picked in round-robin order, and the bank's pool line is allocated.
// In the commit cycle the slot's next address is read, sent, and advanced by
// the stride; the advanced address is written back one cycle later, and a
// commit of the same slot in between takes it from the write-back register.
module req_gen #(
  parameter STREAMS = 28
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    enable,

  // request credits back from the spine, one per channel
  input  wire [3:0]              credit_return,

  // slot views
  input  wire [STREAMS-1:0]      live,
  input  wire [STREAMS-1:0]      lines_waiting,
  input  wire [STREAMS-1:0]      room,
  input  wire [STREAMS*8-1:0]    addr_low,
  input  wire [STREAMS*5-1:0]    next_sequence,
  input  wire [STREAMS*46-1:0]   next_addr,
  input  wire [STREAMS-1:0]      stride_neg,
  input  wire [STREAMS*7-1:0]    stride_mag,

  // pool lines offered, one per bank
  input  wire [3:0]              offer_valid,
  input  wire [23:0]             offer_index,
  input  wire [23:0]             offer_generation,

  // choice
  output wire                    choose_take,
  output wire [STREAMS-1:0]      choose_slot,

  // commit and write-back
  output reg  [STREAMS-1:0]      commit_pending,
  output reg  [7:0]              commit_line,
  output reg  [5:0]              commit_generation,
  output reg  [STREAMS-1:0]      writeback_pending,
  output reg  [45:0]             writeback_addr,

  // slice outputs
  output reg                     req_valid,
  output reg  [1:0]              req_chan,
  output reg  [45:0]             req_addr,
  output reg  [13:0]             req_tag
);

  // credits per channel, 4 at reset
  reg [11:0] credits;

  wire [3:0] credit_any;

  assign credit_any[0] = credits[0 +: 3] != 3'd0;
  assign credit_any[1] = credits[3 +: 3] != 3'd0;
  assign credit_any[2] = credits[6 +: 3] != 3'd0;
  assign credit_any[3] = credits[9 +: 3] != 3'd0;

  // offers per slot and per channel
  wire [STREAMS-1:0]   offer;
  wire [STREAMS*4-1:0] offer_on;
  reg  [3:0]           chan_offered;

  genvar slot;
  generate
    for (slot = 0; slot < STREAMS; slot = slot + 1) begin : g_offer
      wire [7:0] low = addr_low[slot*8 +: 8];
      wire [1:0] chan = low[1:0] ^ low[3:2] ^ low[5:4] ^ low[7:6];
      wire [1:0] bank = next_sequence[slot*5 +: 2];
      assign offer[slot] = live[slot] & lines_waiting[slot] & room[slot] & credit_any[chan] & offer_valid[bank];
      assign offer_on[slot*4 +: 4] = {4{offer[slot]}} & (4'd1 << chan);
    end
  endgenerate

  integer scan;
  integer other;

  always @(*) begin
    chan_offered = 4'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1)
      chan_offered = chan_offered | offer_on[scan*4 +: 4];
  end

  // most credits wins, lower channel on a tie
  reg [3:0] chan_win;

  always @(*) begin
    for (scan = 0; scan < 4; scan = scan + 1) begin
      chan_win[scan] = chan_offered[scan];
      for (other = 0; other < 4; other = other + 1) begin
        if (other < scan && chan_offered[other] && credits[other*3 +: 3] >= credits[scan*3 +: 3])
          chan_win[scan] = 1'b0;
        if (other > scan && chan_offered[other] && credits[other*3 +: 3] > credits[scan*3 +: 3])
          chan_win[scan] = 1'b0;
      end
    end
  end

  // a round-robin pick on every channel, in parallel with the channel choice
  reg  [STREAMS-1:0]   slot_previous;
  reg  [STREAMS*4-1:0] on_chan;
  wire [STREAMS*4-1:0] chan_pick;
  reg  [STREAMS-1:0]   slot_pick;

  always @(*) begin
    for (scan = 0; scan < STREAMS; scan = scan + 1)
      for (other = 0; other < 4; other = other + 1)
        on_chan[other*STREAMS + scan] = offer_on[scan*4 + other];
  end

  genvar chan_index;
  generate
    for (chan_index = 0; chan_index < 4; chan_index = chan_index + 1) begin : g_pick
      round_robin #(.WIDTH(STREAMS)) u_slot_pick (
        .request  (on_chan[chan_index*STREAMS +: STREAMS]),
        .previous (slot_previous),
        .grant    (chan_pick[chan_index*STREAMS +: STREAMS])
      );
    end
  endgenerate

  always @(*) begin
    slot_pick = {STREAMS{1'b0}};
    for (other = 0; other < 4; other = other + 1) begin
      if (chan_win[other])
        slot_pick = slot_pick | chan_pick[other*STREAMS +: STREAMS];
    end
  end

  assign choose_take = enable & (|chan_offered);
  assign choose_slot = slot_pick & {STREAMS{choose_take}};

  // the chosen line's bank
  reg [1:0] choose_bank;

  always @(*) begin
    choose_bank = 2'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1) begin
      if (slot_pick[scan])
        choose_bank = choose_bank | next_sequence[scan*5 +: 2];
    end
  end

  wire [1:0] chan_chosen = {chan_win[3] | chan_win[2], chan_win[3] | chan_win[1]};

  // credits
  generate
    for (chan_index = 0; chan_index < 4; chan_index = chan_index + 1) begin : g_credit
      wire spent = choose_take & chan_win[chan_index];

      always @(posedge clk) begin
        if (rst)
          credits[chan_index*3 +: 3] <= 3'd4;
        else
          credits[chan_index*3 +: 3] <= credits[chan_index*3 +: 3] + {2'd0, credit_return[chan_index]} - {2'd0, spent};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      slot_previous <= {STREAMS{1'b0}};
    else if (choose_take)
      slot_previous <= slot_pick;
  end

  // commit stage
  reg [1:0] commit_chan;

  always @(posedge clk) begin
    if (rst)
      commit_pending <= {STREAMS{1'b0}};
    else
      commit_pending <= choose_slot;
  end

  always @(posedge clk) begin
    commit_chan <= chan_chosen;
    commit_line <= {choose_bank, offer_index[choose_bank*6 +: 6]};
    commit_generation <= offer_generation[choose_bank*6 +: 6];
  end

  reg [45:0] stored_base;
  reg        commit_neg;
  reg [6:0]  commit_mag;

  always @(*) begin
    stored_base = 46'd0;
    commit_neg = 1'b0;
    commit_mag = 7'd0;
    for (scan = 0; scan < STREAMS; scan = scan + 1) begin
      if (commit_pending[scan]) begin
        stored_base = stored_base | next_addr[scan*46 +: 46];
        commit_neg = commit_neg | stride_neg[scan];
        commit_mag = commit_mag | stride_mag[scan*7 +: 7];
      end
    end
  end

  wire        commit_take = |commit_pending;
  wire        forward = |(commit_pending & writeback_pending);
  wire [45:0] commit_base = forward ? writeback_addr : stored_base;
  wire [7:0]  commit_stride = commit_neg ? (8'd0 - {1'b0, commit_mag}) : {1'b0, commit_mag};

  always @(posedge clk) begin
    if (rst)
      writeback_pending <= {STREAMS{1'b0}};
    else
      writeback_pending <= commit_pending;
  end

  always @(posedge clk) begin
    writeback_addr <= commit_base + {{38{commit_neg}}, commit_stride};
  end

  always @(posedge clk) begin
    if (rst)
      req_valid <= 1'b0;
    else
      req_valid <= commit_take;
  end

  always @(posedge clk) begin
    req_chan <= commit_chan;
    req_addr <= commit_base;
    req_tag <= {commit_line, commit_generation};
  end

endmodule
