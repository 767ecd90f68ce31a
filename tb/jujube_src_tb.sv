`timescale 1ns/1ps

module jujube_src_tb;
  import src_model_pkg::*;
  import channel_scheduler_pkg::*;
  import mesh_stop_pkg::*;
  import home_agent_pkg::*;
  import prefetch_trainer_pkg::*;
  import ring_master_pkg::*;

  // Hops of the ring stations: head, then slices 0, 2, 3 and 1
  localparam int HEAD_HOP = 0;
  localparam int RING_PERIOD_NS = 5;
  localparam int SCAN_PERIOD_NS = 10;

  // Head registers
  localparam int HEAD_CONTROL = 0;
  localparam int HEAD_SCRATCH = 1;
  localparam int HEAD_STATUS = 2;
  localparam int HEAD_RET_COLLISIONS = 3;
  localparam int HEAD_INSTALLS = 4;
  localparam int HEAD_INS_REJECTS = 5;

  // Slice registers
  localparam int SLICE_CONTROL = 0;
  localparam int SLICE_SCRATCH = 1;
  localparam int SLICE_STATUS = 2;
  localparam int SLICE_RETURNS = 3;
  localparam int SLICE_RELEASES = 4;
  localparam int SLICE_DMD_HITS = 5;
  localparam int SLICE_STRAY_RETURNS = 6;
  localparam int SLICE_LIVE_STREAMS = 7;

  // clocks and resets
  real period_ns;
  reg clk;
  reg ring_clk;
  reg scan_clk;
  reg rst_n;
  reg ring_rst_n;
  reg scan_mode;
  bit clocks_stopped;

  // install
  reg ins_valid;
  wire ins_ready;
  reg [45:0] ins_base;
  reg [7:0] ins_stride;
  reg [15:0] ins_length;

  // lookup
  reg dmd_valid;
  wire dmd_ready;
  reg [45:0] dmd_addr;
  reg [11:0] dmd_id;
  wire dmd_rsp_valid;
  wire [11:0] dmd_rsp_id;
  wire dmd_rsp_hit;

  // mesh ports
  wire mesh_valid [4];
  wire [45:0] mesh_addr [4];
  wire [511:0] mesh_data [4];
  wire mesh_poison [4];
  wire mesh_dmd [4];
  reg mesh_credit [4];

  // requests and returns
  wire req_valid [4];
  wire [45:0] req_addr [4];
  wire [15:0] req_tag [4];
  reg req_credit [4];
  reg ret_valid [4];
  reg [15:0] ret_tag [4];
  reg ret_poison [4];
  reg [511:0] ret_data [4];

  // ring and scan
  reg [15:0] ring_in;
  wire [15:0] ring_out;
  wire [7:0] scan_out;

  jujube_src dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_base(ins_base),
    .ins_stride(ins_stride),
    .ins_length(ins_length),
    .dmd_valid(dmd_valid),
    .dmd_ready(dmd_ready),
    .dmd_addr(dmd_addr),
    .dmd_id(dmd_id),
    .dmd_rsp_valid(dmd_rsp_valid),
    .dmd_rsp_id(dmd_rsp_id),
    .dmd_rsp_hit(dmd_rsp_hit),
    .mesh0_valid(mesh_valid[0]),
    .mesh0_addr(mesh_addr[0]),
    .mesh0_data(mesh_data[0]),
    .mesh0_poison(mesh_poison[0]),
    .mesh0_dmd(mesh_dmd[0]),
    .mesh0_credit(mesh_credit[0]),
    .mesh1_valid(mesh_valid[1]),
    .mesh1_addr(mesh_addr[1]),
    .mesh1_data(mesh_data[1]),
    .mesh1_poison(mesh_poison[1]),
    .mesh1_dmd(mesh_dmd[1]),
    .mesh1_credit(mesh_credit[1]),
    .mesh2_valid(mesh_valid[2]),
    .mesh2_addr(mesh_addr[2]),
    .mesh2_data(mesh_data[2]),
    .mesh2_poison(mesh_poison[2]),
    .mesh2_dmd(mesh_dmd[2]),
    .mesh2_credit(mesh_credit[2]),
    .mesh3_valid(mesh_valid[3]),
    .mesh3_addr(mesh_addr[3]),
    .mesh3_data(mesh_data[3]),
    .mesh3_poison(mesh_poison[3]),
    .mesh3_dmd(mesh_dmd[3]),
    .mesh3_credit(mesh_credit[3]),
    .req0_valid(req_valid[0]),
    .req0_addr(req_addr[0]),
    .req0_tag(req_tag[0]),
    .req0_credit(req_credit[0]),
    .req1_valid(req_valid[1]),
    .req1_addr(req_addr[1]),
    .req1_tag(req_tag[1]),
    .req1_credit(req_credit[1]),
    .req2_valid(req_valid[2]),
    .req2_addr(req_addr[2]),
    .req2_tag(req_tag[2]),
    .req2_credit(req_credit[2]),
    .req3_valid(req_valid[3]),
    .req3_addr(req_addr[3]),
    .req3_tag(req_tag[3]),
    .req3_credit(req_credit[3]),
    .ret0_valid(ret_valid[0]),
    .ret0_tag(ret_tag[0]),
    .ret0_poison(ret_poison[0]),
    .ret0_data(ret_data[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_tag(ret_tag[1]),
    .ret1_poison(ret_poison[1]),
    .ret1_data(ret_data[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_tag(ret_tag[2]),
    .ret2_poison(ret_poison[2]),
    .ret2_data(ret_data[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_tag(ret_tag[3]),
    .ret3_poison(ret_poison[3]),
    .ret3_data(ret_data[3]),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // bench objects
  string test_name;
  int seed;
  prng random;
  prng scheduler_random;
  prng mesh_random;
  prng agent_random;
  prng trainer_random;
  memory_image memory;
  src_model model;
  channel_scheduler scheduler;
  mesh_stop mesh;
  home_agent agent;
  prefetch_trainer trainer;
  ring_master ring;

  longint cycle;
  longint ring_cycle;
  longint max_cycles;
  bit in_reset;
  int reset_edges;
  longint since_reset;
  bit ring_in_reset;
  int ring_reset_edges;
  bit junk_in_reset;
  bit ready_checked;
  bit ready_low_reported;
  bit unknown_reported;
  bit [15:0] ring_release_word;
  bit ring_release_pending;
  bit finished;

  // per-channel request counts, for the starvation checks
  longint requests_on [4];
  longint requests_of_slice [4];

  // pool lines named by the request tags of each slice, cleared by the pool tests
  bit [255:0] lines_requested [4];

  // Model counters at each ring edge, for reads taken in mid-traffic
  int history_returns [$];
  int history_installs [$];

  // Clocks: clk from +period_ns, the ring at 200 MHz and scan at 100 MHz.
  // clocks_stopped parks clk and ring_clk low for a change of scan_mode.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clocks_stopped)
        clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clk || !clocks_stopped)
        ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 0;
    #0.7;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // Pin loop on clk: feed the model, then step the neighbour models
  bit valid_now [4];
  bit [15:0] tag_now [4];
  bit poison_now [4];
  data_t data_now [4];

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.now = cycle;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edges = 0;
        model.clk_reset();
        scheduler.reset();
        mesh.reset();
        agent.reset();
        ready_checked = 0;
        ready_low_reported = 0;
      end
      reset_edges++;
      if (reset_edges >= 3)
        check_quiet_in_reset();
    end else begin
      if (in_reset) begin
        in_reset = 0;
        since_reset = 0;
      end
      since_reset++;
      check_known();

      // outputs of the block at this edge
      if (dmd_rsp_valid === 1'b1)
        model.on_answer(dmd_rsp_id, dmd_rsp_hit === 1'b1);
      for (int p = 0; p < 4; p++)
        if (mesh_valid[p] === 1'b1) begin
          model.on_mesh(p, mesh_addr[p], mesh_data[p], mesh_poison[p] === 1'b1, mesh_dmd[p] === 1'b1);
          mesh.take_line(p, cycle);
        end
      for (int c = 0; c < 4; c++)
        if (req_valid[c] === 1'b1) begin
          model.on_request(c, req_addr[c], req_tag[c]);
          scheduler.take_request(c, req_addr[c], req_tag[c], cycle);
          requests_on[c]++;
          requests_of_slice[req_tag[c][15:14]]++;
          lines_requested[req_tag[c][15:14]][req_tag[c][13:6]] = 1'b1;
        end

      // transfers
      if (ins_valid && ins_ready === 1'b1) begin
        model.on_install(ins_base, ins_stride, ins_length);
        trainer.taken();
      end
      if (dmd_valid && dmd_ready === 1'b1) begin
        model.on_lookup(dmd_addr, dmd_id);
        agent.taken();
      end

      // inputs that the block samples at this edge
      for (int c = 0; c < 4; c++) begin
        valid_now[c] = ret_valid[c];
        tag_now[c] = ret_tag[c];
        poison_now[c] = ret_poison[c];
        data_now[c] = ret_data[c];
      end
      model.on_returns(valid_now, tag_now, poison_now, data_now);
      for (int c = 0; c < 4; c++)
        if (req_credit[c])
          model.on_req_credit(c);
      for (int p = 0; p < 4; p++)
        if (mesh_credit[p])
          model.on_mesh_credit(p);
      model.end_cycle();

      if (since_reset > 64 && dmd_ready !== 1'b1 && !ready_low_reported) begin
        model.fail("dmd_ready is low with every slice long out of reset");
        ready_low_reported = 1;
      end
    end

    // next values of the inputs
    if (!rst_n) begin
      scheduler.reset();
      mesh.reset();
    end else begin
      scheduler.step(cycle);
      mesh.step(cycle);
    end
    agent.step(cycle);
    trainer.step(cycle);

    for (int c = 0; c < 4; c++) begin
      ret_valid[c] <= scheduler.ret_valid[c];
      ret_tag[c] <= scheduler.ret_tag[c];
      ret_poison[c] <= scheduler.ret_poison[c];
      ret_data[c] <= scheduler.ret_data[c];
      req_credit[c] <= scheduler.credit[c];
      mesh_credit[c] <= mesh.credit[c];
    end
    if (!rst_n && junk_in_reset && reset_edges >= 1) begin
      // Inputs that a block in reset must not take
      for (int c = 0; c < 4; c++) begin
        ret_valid[c] <= random.percent(50);
        ret_tag[c] <= 16'(random.next());
        ret_poison[c] <= 1'b1;
        ret_data[c] <= memory.data(random.address());
        req_credit[c] <= random.percent(50);
        mesh_credit[c] <= random.percent(50);
      end
    end
    ins_valid <= trainer.valid;
    ins_base <= trainer.base;
    ins_stride <= trainer.stride;
    ins_length <= trainer.length;
    dmd_valid <= agent.valid;
    dmd_addr <= agent.addr;
    dmd_id <= agent.id;

    if (cycle >= max_cycles && !finished) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      verdict();
    end
  end

  // Pin loop on ring_clk
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    history_returns.push_back(model.returns_taken[0]);
    history_installs.push_back(model.installs);
    if (history_returns.size() > 64) begin
      void'(history_returns.pop_front());
      void'(history_installs.pop_front());
    end
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_reset_edges = 0;
        ring.reset();
      end
      ring_reset_edges++;
      if (ring_reset_edges >= 3 && ring_out[15] !== 1'b0)
        model.fail($sformatf("ring_out carries %h during a ring reset", ring_out));
      ring_in <= 16'd0;
      if (ring_release_pending) begin
        // The first ring cycle out of reset carries a command word
        ring_release_pending = 0;
        ring_rst_n <= 1'b1;
        ring_in <= ring_release_word;
      end
    end else begin
      ring_in_reset = 0;
      if (!in_reset && since_reset > 4 && $isunknown(ring_out) && !unknown_reported) begin
        model.fail($sformatf("ring_out is unknown (%h)", ring_out));
        unknown_reported = 1;
      end
      ring.step(ring_out);
      ring_in <= ring.ring_in;
    end
  end

  // Control outputs must be known once reset has acted
  function void check_known();
    bit unknown;
    if (since_reset < 3 || unknown_reported)
      return;
    unknown = $isunknown(ins_ready) || $isunknown(dmd_ready) || $isunknown(dmd_rsp_valid);
    for (int p = 0; p < 4; p++)
      unknown = unknown || $isunknown(mesh_valid[p]) || $isunknown(req_valid[p]);
    if (dmd_rsp_valid === 1'b1)
      unknown = unknown || $isunknown(dmd_rsp_hit) || $isunknown(dmd_rsp_id);
    for (int p = 0; p < 4; p++) begin
      if (mesh_valid[p] === 1'b1)
        unknown = unknown || $isunknown(mesh_addr[p]) || $isunknown(mesh_data[p]) || $isunknown(mesh_poison[p]) ||
                  $isunknown(mesh_dmd[p]);
      if (req_valid[p] === 1'b1)
        unknown = unknown || $isunknown(req_addr[p]) || $isunknown(req_tag[p]);
    end
    if (unknown) begin
      model.fail("a control or data output is unknown after reset");
      unknown_reported = 1;
    end
  endfunction

  function void check_quiet_in_reset();
    bit busy;
    busy = ins_ready !== 1'b0 || dmd_ready !== 1'b0 || dmd_rsp_valid !== 1'b0;
    for (int p = 0; p < 4; p++)
      busy = busy || mesh_valid[p] !== 1'b0 || req_valid[p] !== 1'b0;
    if (busy && !ready_checked) begin
      model.fail($sformatf("outputs active during clk reset (ins_ready %b dmd_ready %b answer %b mesh %b%b%b%b request %b%b%b%b)",
                           ins_ready, dmd_ready, dmd_rsp_valid, mesh_valid[0], mesh_valid[1], mesh_valid[2],
                           mesh_valid[3], req_valid[0], req_valid[1], req_valid[2], req_valid[3]));
      ready_checked = 1;
    end
  endfunction

  function void verdict();
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches, first at %s", model.errors, model.first_error);
    $finish;
  endfunction

  // Helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic int hop_of(int slice);
    case (slice)
      0: return 1;
      1: return 4;
      2: return 2;
      default: return 3;
    endcase
  endfunction

  task automatic wait_requested(line_rec line, int limit);
    int waited;
    waited = 0;
    while (line.t_request < 0 && waited < limit && model.errors < 20) begin
      @(negedge clk);
      waited++;
    end
    if (line.t_request < 0)
      model.fail($sformatf("timed out waiting for the request of %s", model.describe(line)));
  endtask

  task automatic wait_held(addr_t addr, int limit);
    int waited;
    waited = 0;
    while (!scheduler.is_held(addr) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!scheduler.is_held(addr))
      model.fail($sformatf("timed out waiting for the request of held line %h", addr));
  endtask

  task automatic wait_returned(line_rec line, int limit);
    int waited;
    waited = 0;
    while (line.t_return < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (line.t_return < 0)
      model.fail($sformatf("timed out waiting for the return of %s", model.describe(line)));
  endtask

  task automatic wait_left(line_rec line, int limit);
    int waited;
    waited = 0;
    while (!(line.t_out >= 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!(line.t_out >= 0))
      model.fail($sformatf("timed out waiting for %s to leave", model.describe(line)));
  endtask

  task automatic wait_quiet_requests(int quiet, int limit);
    longint last;
    longint seen;
    int waited;
    waited = 0;
    seen = model.total_requests;
    last = cycle;
    while (cycle - last < quiet && waited < limit) begin
      @(negedge clk);
      waited++;
      if (model.total_requests != seen) begin
        seen = model.total_requests;
        last = cycle;
      end
    end
  endtask

  task automatic install(addr_t base, int stride, int length, output stream_rec stream);
    int baseline;
    int waited;
    baseline = trainer.sent;
    trainer.plan(base, stride, length);
    waited = 0;
    while (trainer.sent == baseline && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (trainer.sent == baseline) begin
      model.fail($sformatf("install %h stride %0d length %0d was never taken", base, stride, length));
      trainer.withdraw();
      stream = null;
      return;
    end
    stream = install_legal(stride, length) ? model.last_stream() : null;
  endtask

  // Fill the rotation with one-line streams until the next install goes
  // to the wanted slice
  task automatic install_in_slice(int slice, addr_t base, int stride, int length, output stream_rec stream);
    stream_rec filler;
    int random_installs;
    random_installs = trainer.install_percent;
    trainer.install_percent = 0;
    while (!trainer.idle())
      @(negedge clk);
    for (int guard = 0; guard < 8; guard++) begin
      if (model.next_install_slice() == slice)
        break;
      install(random.address(), 1, 1, filler);
      if (model.next_install_slice() < 0 && filler != null)
        wait_requested(filler.lines[0], 400);
    end
    install(base, stride, length, stream);
    trainer.install_percent = random_installs;
    if (stream != null && model.predicted_slice(stream) != slice)
      model.fail($sformatf("bench fault: could not place a stream in slice %0d", slice));
  endtask

  function automatic bit settled();
    for (int c = 0; c < 4; c++)
      if (model.req_credits[c] != REQ_CREDITS || model.mesh_credits[c] != MESH_CREDITS)
        return 0;
    return trainer.idle() && agent.idle() && model.all_streams_done() && model.unanswered.size() == 0 &&
           scheduler.outstanding() == 0 && scheduler.credits_settled() && mesh.settled();
  endfunction

  // Stop new traffic and wait until every stream has completed
  task automatic drain(int limit);
    int waited;
    trainer.install_percent = 0;
    agent.lookup_percent = 0;
    waited = 0;
    while (!settled() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!settled()) begin
      model.fail($sformatf("drain timed out: %0d live streams, %0d lines at the scheduler, %0d held, %0d lookups open, credits %0d %0d %0d %0d / %0d %0d %0d %0d",
                           model.live_streams(), scheduler.outstanding(), scheduler.held.size(),
                           model.unanswered.size(), model.req_credits[0], model.req_credits[1],
                           model.req_credits[2], model.req_credits[3], model.mesh_credits[0],
                           model.mesh_credits[1], model.mesh_credits[2], model.mesh_credits[3]));
      report_stuck();
    end
    cycles(UNSURE_CYCLES + 4);
  endtask

  task automatic report_stuck();
    int shown;
    shown = 0;
    foreach (model.streams[i]) begin
      stream_rec stream;
      line_rec head;
      stream = model.streams[i];
      if (!(stream.t_end < 0) || stream.stuck || shown >= 4)
        continue;
      head = model.next_line(stream, stream.next_out);
      if (head != null)
        $display("  waiting: %s", model.describe(head));
      shown++;
    end
  endtask

  // Ring accesses
  task automatic ring_wait(ring_access access);
    int waited;
    waited = 0;
    while (!access.complete && !access.lost && waited < 80) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!access.complete && !access.lost)
      model.fail($sformatf("ring access %h timed out", access.command()));
  endtask

  task automatic ring_read(int hop, int index, output bit [15:0] value);
    ring_access access;
    access = ring.start(0, hop, index, 16'd0);
    ring_wait(access);
    value = access.answer_data;
  endtask

  task automatic ring_write(int hop, int index, bit [15:0] value);
    ring_access access;
    access = ring.start(1, hop, index, value);
    ring_wait(access);
  endtask

  task automatic ring_expect(int hop, int index, bit [15:0] expected, bit [15:0] mask, string name);
    bit [15:0] value;
    ring_read(hop, index, value);
    if ((value & mask) !== (expected & mask))
      model.fail($sformatf("ring read of %s (hop %0d index %0d) gave %h, expected %h (mask %h)", name, hop, index,
                           value, expected, mask));
  endtask

  task automatic ring_expect_range(int hop, int index, int low, int high, string name);
    bit [15:0] value;
    ring_read(hop, index, value);
    if (high - low >= 65536)
      return;
    if (16'(value - 16'(low)) > 16'(high - low))
      model.fail($sformatf("ring read of %s (hop %0d index %0d) gave %0d, expected %0d to %0d", name, hop, index,
                           value, low, high));
  endtask

  // Every counter and status bit against the model, with the block quiet.
  // The reads go round the ring back to back.
  task automatic check_registers(string when);
    ring_access reads [$];
    int low [$];
    int high [$];
    string names [$];
    $display("[%0d] register check: %s", cycle, when);
    ring_cycles(30);
    for (int index = 2; index < 8; index++) begin
      int value;
      case (index)
        HEAD_STATUS: value = {13'd0, 1'b1, model.sticky_reject, model.sticky_collision};
        HEAD_RET_COLLISIONS: value = model.ret_collisions;
        HEAD_INSTALLS: value = model.installs;
        HEAD_INS_REJECTS: value = model.ins_rejects;
        default: value = 0;
      endcase
      reads.push_back(ring.start(0, HEAD_HOP, index, 16'd0));
      low.push_back(value);
      high.push_back(value);
      names.push_back($sformatf("head register %0d", index));
    end
    for (int s = 0; s < 4; s++)
      for (int index = 2; index < 8; index++) begin
        int value;
        int top;
        case (index)
          SLICE_STATUS: value = model.sticky_stray[s];
          SLICE_RETURNS: value = model.returns_taken[s];
          SLICE_RELEASES: value = model.releases[s];
          SLICE_DMD_HITS: value = model.dmd_hits_low[s];
          SLICE_STRAY_RETURNS: value = model.strays[s];
          default: value = model.stuck_in_slice(s);
        endcase
        top = index == SLICE_DMD_HITS ? model.dmd_hits_high[s] : value;
        reads.push_back(ring.start(0, hop_of(s), index, 16'd0));
        low.push_back(value);
        high.push_back(top);
        names.push_back($sformatf("slice %0d register %0d", s, index));
      end
    foreach (reads[i]) begin
      ring_wait(reads[i]);
      if (high[i] - low[i] < 65536 && 16'(reads[i].answer_data - 16'(low[i])) > 16'(high[i] - low[i]))
        model.fail($sformatf("ring read of %s gave %0d (%h), expected %0d%s (%s)", names[i], reads[i].answer_data,
                             reads[i].answer_data, low[i], high[i] == low[i] ? "" : $sformatf(" to %0d", high[i]), when));
    end
  endtask

  // Random traffic of every kind
  task automatic random_traffic(int duration, int install_percent, int lookup_percent);
    trainer.install_percent = install_percent;
    agent.lookup_percent = lookup_percent;
    cycles(duration);
    trainer.install_percent = 0;
    agent.lookup_percent = 0;
  endtask

  // A stream whose listed lines the scheduler keeps until released
  task automatic held_stream(int slice, int stride, int length, int held_lines[$], output stream_rec stream);
    addr_t base;
    base = random.address();
    foreach (held_lines[i])
      scheduler.hold(line_address(base, stride, held_lines[i]));
    if (slice < 0)
      install(base, stride, length, stream);
    else
      install_in_slice(slice, base, stride, length, stream);
    if (stream == null)
      return;
    foreach (held_lines[i])
      wait_held(stream.lines[held_lines[i]].addr, 600);
  endtask

  task automatic release_now(line_rec line, int delay);
    scheduler.release_at(line.addr, cycle + delay);
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    cycles(10);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    wait_ready(300);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (dmd_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (dmd_ready !== 1'b1)
      model.fail("dmd_ready never rose after reset");
  endtask

  `include "promoted_places.svh"
  `include "ring_reset_copy.svh"
  `include "jujube_src_tests.svh"

  // Run selection
  initial begin
    cycle = 0;
    ring_cycle = 0;
    finished = 0;
    in_reset = 0;
    junk_in_reset = 0;
    ring_release_pending = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_mode = 0;
    clocks_stopped = 0;
    ins_valid = 0;
    ins_base = 0;
    ins_stride = 0;
    ins_length = 0;
    dmd_valid = 0;
    dmd_addr = 0;
    dmd_id = 0;
    ring_in = 0;
    for (int c = 0; c < 4; c++) begin
      mesh_credit[c] = 0;
      req_credit[c] = 0;
      ret_valid[c] = 0;
      ret_tag[c] = 0;
      ret_poison[c] = 0;
      ret_data[c] = 0;
      requests_on[c] = 0;
      requests_of_slice[c] = 0;
      lines_requested[c] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 40000;
    random = new(64'(seed));
    memory = new(mix64(64'(seed) + 64'h5EED));
    model = new(memory);
    model.verbose = $test$plusargs("verbose");
    scheduler_random = new(64'(seed) * 3 + 1);
    mesh_random = new(64'(seed) * 5 + 2);
    agent_random = new(64'(seed) * 7 + 3);
    trainer_random = new(64'(seed) * 11 + 4);
    scheduler = new(model, memory, scheduler_random);
    mesh = new(mesh_random);
    agent = new(model, agent_random);
    trainer = new(model, trainer_random);
    ring = new(model);
    $display("run test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload":  test_workload();
      "lookups":   test_lookups();
      "credits":   test_credits();
      "queue":     test_queue();
      "pool":      test_pool();
      "poison":    test_poison();
      "strides":   test_strides();
      "ring":      test_ring();
      "resets":    test_resets();
      "collision": test_collision();
      "random":    test_random();
      default:     model.fail($sformatf("unknown test %s", test_name));
    endcase
    drain(20000);
    model.final_checks();
    verdict();
  end

endmodule
