// One slice of the coalescer: its share of the streams, their line requests,
// a 256-line stream buffer and the in-order release to its mesh port. Every
// port is registered here. A return, a release and a lookup meet in one
// line-state stage per cycle, in that order, inside the descriptor table.
module src_slice #(
  parameter STREAMS = 23
) (
  // clocks, resets, test
  input  wire         clk,
  input  wire         ring_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  output wire         slice_ready,

  // install, with a slot credit back
  input  wire         ins_valid,
  input  wire [45:0]  ins_base,
  input  wire [7:0]   ins_stride,
  input  wire [15:0]  ins_length,
  output wire         ins_credit,

  // demand lookup and answer
  input  wire         dmd_valid,
  input  wire [45:0]  dmd_addr,
  output wire         dmd_rsp_valid,
  output wire         dmd_rsp_hit,

  // line requests, one credit per channel back
  output wire         req_valid,
  output wire [1:0]   req_chan,
  output wire [45:0]  req_addr,
  output wire [13:0]  req_tag,
  input  wire [3:0]   req_credit,

  // returns, tag without the slice field
  input  wire         ret_valid,
  input  wire [13:0]  ret_tag,
  input  wire         ret_poison,
  input  wire [511:0] ret_data,

  // released lines to this slice's mesh port
  output wire         rel_valid,
  output wire [45:0]  rel_addr,
  output wire [511:0] rel_data,
  output wire         rel_poison,
  output wire         rel_dmd,
  input  wire         rel_credit,

  // register ring
  input  wire [15:0]  ring_in,
  output wire [15:0]  ring_out
);

  // resets
  wire rst;
  wire ring_rst;

  cell_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst)
  );

  cell_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (ring_rst)
  );

  reg ready_q;

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  assign slice_ready = ready_q;

  // the flow stitches the scan chains between scan_in and scan_out
  assign scan_out = 8'd0;

  // input registers
  reg         ins_valid_q;
  reg [45:0]  ins_base_q;
  reg [7:0]   ins_stride_q;
  reg [15:0]  ins_length_q;
  reg         dmd_valid_q;
  reg [45:0]  dmd_addr_q;
  reg [3:0]   req_credit_q;
  reg         ret_valid_q;
  reg [13:0]  ret_tag_q;
  reg         ret_poison_q;
  reg [511:0] ret_data_q;
  reg         rel_credit_q;

  always @(posedge clk) begin
    if (rst) begin
      ins_valid_q <= 1'b0;
      dmd_valid_q <= 1'b0;
      req_credit_q <= 4'd0;
      ret_valid_q <= 1'b0;
      rel_credit_q <= 1'b0;
    end
    else begin
      ins_valid_q <= ins_valid;
      dmd_valid_q <= dmd_valid;
      req_credit_q <= req_credit;
      ret_valid_q <= ret_valid;
      rel_credit_q <= rel_credit;
    end
  end

  always @(posedge clk) begin
    ins_base_q <= ins_base;
    ins_stride_q <= ins_stride;
    ins_length_q <= ins_length;
    dmd_addr_q <= dmd_addr;
    ret_tag_q <= ret_tag;
    ret_poison_q <= ret_poison;
    ret_data_q <= ret_data;
  end

  // descriptor table
  wire [STREAMS-1:0]     install_slot;
  wire                   choose_take;
  wire [STREAMS-1:0]     choose_slot;
  wire [STREAMS-1:0]     commit_pending;
  wire [7:0]             commit_line;
  wire [5:0]             commit_generation;
  wire                   commit_take = |commit_pending;
  wire [STREAMS-1:0]     writeback_pending;
  wire [45:0]            writeback_addr;
  wire                   fill_generation_ok;
  wire                   bypass_reserved;
  wire                   fill_valid;
  wire [7:0]             fill_line;
  wire [1:0]             fill_bank;
  wire [511:0]           fill_data;
  wire                   fill_poison;
  wire                   fill_accept;
  wire                   fill_promoted;
  wire                   lookup_found;
  wire                   early_take;
  wire [STREAMS-1:0]     early_slot;
  wire [3:0]             early_position;
  wire [STREAMS-1:0]     order_slot;
  wire                   lookup_promote;
  wire                   promote_room;
  wire                   queue_room;
  wire                   lookup_queue;
  wire [STREAMS-1:0]     lookup_slot;
  wire [4:0]             lookup_slot_index;
  wire [4:0]             lookup_sequence;
  wire [7:0]             lookup_line;
  wire                   skip_take;
  wire [7:0]             skip_line;
  wire [STREAMS-1:0]     live;
  wire [STREAMS*46-1:0]  next_addr;
  wire [STREAMS*5-1:0]   next_sequence;
  wire [STREAMS*5-1:0]   head_sequence;
  wire [STREAMS-1:0]     stride_neg;
  wire [STREAMS*7-1:0]   stride_mag;
  wire [STREAMS*3-1:0]   stride_exp;
  wire [STREAMS*4-1:0]   stride_inv;
  wire [STREAMS*8-1:0]   addr_low;
  wire [STREAMS-1:0]     lines_waiting;
  wire [STREAMS-1:0]     room;
  wire [STREAMS-1:0]     head_filled;
  wire [STREAMS*8-1:0]   head_line;
  wire [STREAMS*48-1:0]  entry_state;
  wire [STREAMS*16-1:0]  entry_lap;
  wire [STREAMS*96-1:0]  entry_index;
  wire [3:0]             offer_valid;
  wire [23:0]            offer_index;
  wire [23:0]            offer_generation;

  desc_table #(.STREAMS(STREAMS)) u_desc_table (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .install_valid      (ins_valid_q),
    .install_base       (ins_base_q),
    .install_stride     (ins_stride_q),
    .install_length     (ins_length_q),
    .install_slot       (install_slot),
    .slot_credit        (ins_credit),
    .choose_take        (choose_take),
    .choose_slot        (choose_slot),
    .commit_slot        (commit_pending),
    .commit_index       (commit_line[5:0]),
    .writeback_slot     (writeback_pending),
    .writeback_addr     (writeback_addr),
    .fill_valid         (fill_valid),
    .fill_line          (fill_line),
    .fill_generation_ok (fill_generation_ok),
    .fill_bypass        (bypass_reserved),
    .fill_accept        (fill_accept),
    .fill_promoted      (fill_promoted),
    .early_take         (early_take),
    .early_slot         (early_slot),
    .early_position     (early_position),
    .order_slot         (order_slot),
    .lookup_found       (lookup_found),
    .lookup_slot        (lookup_slot),
    .lookup_position    (lookup_sequence[3:0]),
    .promote_room       (promote_room),
    .queue_room         (queue_room),
    .skip_take          (skip_take),
    .skip_line          (skip_line),
    .live               (live),
    .next_addr          (next_addr),
    .next_sequence      (next_sequence),
    .head_sequence      (head_sequence),
    .stride_neg         (stride_neg),
    .stride_mag         (stride_mag),
    .stride_exp         (stride_exp),
    .stride_inv         (stride_inv),
    .addr_low           (addr_low),
    .lines_waiting      (lines_waiting),
    .room               (room),
    .head_filled        (head_filled),
    .head_line          (head_line),
    .entry_state        (entry_state),
    .entry_lap          (entry_lap),
    .entry_index        (entry_index)
  );

  // demand match

  dmd_match #(.STREAMS(STREAMS)) u_dmd_match (
    .clk               (clk),
    .rst               (rst),
    .lookup_valid      (dmd_valid_q),
    .lookup_addr       (dmd_addr_q),
    .live              (live),
    .next_addr         (next_addr),
    .next_sequence     (next_sequence),
    .commit_pending    (commit_pending),
    .writeback_pending (writeback_pending),
    .head_sequence     (head_sequence),
    .stride_neg        (stride_neg),
    .stride_mag        (stride_mag),
    .stride_exp        (stride_exp),
    .stride_inv        (stride_inv),
    .install_slot      (install_slot),
    .entry_state       (entry_state),
    .entry_lap         (entry_lap),
    .entry_index       (entry_index),
    .fill_valid        (fill_valid),
    .fill_line         (fill_line),
    .fill_generation_ok (fill_generation_ok),
    .order_slot        (order_slot),
    .promote_room      (promote_room),
    .queue_room        (queue_room),
    .lookup_found      (lookup_found),
    .lookup_promote    (lookup_promote),
    .lookup_queue      (lookup_queue),
    .lookup_slot       (lookup_slot),
    .lookup_slot_index (lookup_slot_index),
    .lookup_sequence   (lookup_sequence),
    .lookup_line       (lookup_line),
    .answer_valid      (dmd_rsp_valid),
    .answer_hit        (dmd_rsp_hit)
  );

  // release arbiter
  wire         order_free;
  wire [7:0]   order_line;
  wire         read_enable;
  wire [7:0]   read_line;
  wire [511:0] read_data;
  wire         release_valid;
  wire         release_bypass;
  wire         release_dmd;
  wire [STREAMS-1:0] release_slot;
  wire [4:0]   release_steps;
  wire [7:0]   release_line;
  wire         release_poison;

  release_arb #(.STREAMS(STREAMS)) u_release_arb (
    .clk              (clk),
    .rst              (rst),
    .head_filled      (head_filled),
    .head_line        (head_line),
    .head_sequence    (head_sequence),
    .next_sequence    (next_sequence),
    .commit_pending   (commit_pending),
    .return_valid     (ret_valid_q),
    .return_line      (ret_tag_q[13:6]),
    .fill_valid       (fill_valid),
    .fill_line        (fill_line),
    .fill_bank        (fill_bank),
    .fill_promoted    (fill_promoted),
    .lookup_promote   (lookup_promote),
    .lookup_queue     (lookup_queue),
    .lookup_slot      (lookup_slot_index),
    .lookup_sequence  (lookup_sequence),
    .lookup_line      (lookup_line),
    .credit_return    (rel_credit_q),
    .bypass_reserved  (bypass_reserved),
    .promote_room     (promote_room),
    .queue_room       (queue_room),
    .early_take       (early_take),
    .early_slot       (early_slot),
    .early_position   (early_position),
    .order_slot       (order_slot),
    .order_free       (order_free),
    .order_line       (order_line),
    .read_enable      (read_enable),
    .read_line        (read_line),
    .release_valid    (release_valid),
    .release_bypass   (release_bypass),
    .release_dmd      (release_dmd),
    .release_slot     (release_slot),
    .release_steps    (release_steps),
    .release_line     (release_line)
  );

  // line pool
  line_pool u_line_pool (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .offer_valid        (offer_valid),
    .offer_index        (offer_index),
    .offer_generation   (offer_generation),
    .commit_take        (commit_take),
    .commit_line        (commit_line),
    .commit_generation  (commit_generation),
    .order_free         (order_free),
    .order_line         (order_line),
    .skip_free          (skip_take),
    .skip_line          (skip_line),
    .return_line        (ret_tag_q[13:6]),
    .return_generation  (ret_tag_q[5:0]),
    .return_poison      (ret_poison_q),
    .fill_generation_ok (fill_generation_ok),
    .fill_poison        (fill_poison),
    .fill_line          (fill_line),
    .fill_accept        (fill_accept),
    .release_line       (release_line),
    .release_poison     (release_poison)
  );

  // stream buffer
  stream_buf u_stream_buf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .return_valid (ret_valid_q),
    .return_line  (ret_tag_q[13:6]),
    .return_data  (ret_data_q),
    .fill_valid   (fill_valid),
    .fill_line    (fill_line),
    .fill_bank    (fill_bank),
    .fill_data    (fill_data),
    .fill_accept  (fill_accept),
    .read_enable  (read_enable),
    .read_line    (read_line),
    .read_data    (read_data)
  );

  // release output
  cw_bypass #(.STREAMS(STREAMS)) u_cw_bypass (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .release_valid    (release_valid),
    .release_bypass   (release_bypass),
    .release_dmd      (release_dmd),
    .release_slot     (release_slot),
    .release_steps    (release_steps),
    .release_poison   (release_poison),
    .fill_promoted    (fill_promoted),
    .fill_poison      (fill_poison),
    .fill_data        (fill_data),
    .read_data        (read_data),
    .next_addr        (next_addr),
    .stride_neg       (stride_neg),
    .stride_mag       (stride_mag),
    .rel_valid        (rel_valid),
    .rel_addr         (rel_addr),
    .rel_data         (rel_data),
    .rel_poison       (rel_poison),
    .rel_dmd          (rel_dmd)
  );

  // request generator
  wire [15:0] control;

  req_gen #(.STREAMS(STREAMS)) u_req_gen (
    .clk              (clk),
    .rst              (rst),
    .enable           (control[0]),
    .credit_return    (req_credit_q),
    .live             (live),
    .lines_waiting    (lines_waiting),
    .room             (room),
    .addr_low         (addr_low),
    .next_sequence    (next_sequence),
    .next_addr        (next_addr),
    .stride_neg       (stride_neg),
    .stride_mag       (stride_mag),
    .offer_valid      (offer_valid),
    .offer_index      (offer_index),
    .offer_generation (offer_generation),
    .choose_take      (choose_take),
    .choose_slot      (choose_slot),
    .commit_pending   (commit_pending),
    .commit_line      (commit_line),
    .commit_generation (commit_generation),
    .writeback_pending (writeback_pending),
    .writeback_addr   (writeback_addr),
    .req_valid        (req_valid),
    .req_chan         (req_chan),
    .req_addr         (req_addr),
    .req_tag          (req_tag)
  );

  // slice registers
  wire [95:0] status;

  slice_status #(.STREAMS(STREAMS)) u_slice_status (
    .clk          (clk),
    .rst          (rst),
    .return_valid (fill_valid),
    .fill_accept  (fill_accept),
    .released     (rel_valid),
    .answer_hit   (dmd_rsp_hit),
    .live         (live),
    .status       (status)
  );

  ring_station u_ring_station (
    .ring_clk (ring_clk),
    .ring_rst (ring_rst),
    .clk      (clk),
    .rst      (rst),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .control  (control),
    .status   (status)
  );

endmodule
