// First status and CONTROL copies after a reset of the receiving domain
// (doc/interface.rst, Register ring and Resets)

// Return counts of one slice at each ring edge
int copy_counts [$];
longint copy_first;

task automatic copy_sample(int slice);
  @(negedge ring_clk);
  if (copy_counts.size() == 0)
    copy_first = ring_cycle;
  copy_counts.push_back(model.returns_taken[slice]);
endtask

function automatic int copy_count(longint at);
  if (at < copy_first)
    return copy_counts[0];
  if (at - copy_first >= copy_counts.size())
    return copy_counts[copy_counts.size() - 1];
  return copy_counts[at - copy_first];
endfunction

// Ring cycles since the count last stood at value, or -1 when value is
// ahead of the count
function automatic int copy_age(bit [15:0] value, longint served);
  if (16'(value - 16'(copy_count(served + 1))) != 0 && 16'(value - 16'(copy_count(served + 1))) < 16'h8000)
    return -1;
  for (longint at = served + 1; at >= copy_first; at--)
    if (16'(value - 16'(copy_count(at))) < 16'h8000)
      return at > served ? 0 : int'(served - at);
  return 9999;
endfunction

// RETURNS of one slice read back to back from read_delay ring cycles after a
// ring reset in mid-traffic (1 is the first cycle out of reset), then once
// more 24 cycles after it. Each read gives 0 or a count that the slice held
// within 12 ring cycles of the read passing its station: 10 cycles of copy
// age and 2 for the model counting at the return pins, ahead of the block.
task automatic status_after_ring_reset(int slice, int reset_cycles, int read_delay);
  localparam int READS = 10;
  localparam int STATUS_AGE = 12;
  ring_access reads [$];
  ring_access late;
  longint reset_edge;
  longint released;
  longint offset;
  longint served;
  longint last_zero;
  longint first_copy;
  int hop;
  int age;
  bit waiting;
  hop = hop_of(slice);
  $display("[%0d] resets: slice %0d RETURNS after a ring reset of %0d cycles, first read in cycle %0d", cycle, slice,
           reset_cycles, read_delay);

  while (!ring.idle())
    @(negedge ring_clk);
  copy_counts.delete();
  for (int i = 0; i < 8; i++)
    copy_sample(slice);

  // ring reset
  ring_rst_n = 0;
  reset_edge = ring_cycle + 1;
  for (int i = 0; i < reset_cycles - 1; i++)
    copy_sample(slice);
  if (read_delay <= 1) begin
    ring_access first;
    first = new;
    first.hop = hop;
    first.index = SLICE_RETURNS;
    ring_release_word = first.command();
    ring.prime(first);
    ring_release_pending = 1;
    reads.push_back(first);
    copy_sample(slice);
  end else begin
    copy_sample(slice);
    ring_rst_n = 1;
    for (int i = 0; i < read_delay - 2; i++)
      copy_sample(slice);
  end
  released = reset_edge + reset_cycles - 1;
  while (reads.size() < READS)
    reads.push_back(ring.start(0, hop, SLICE_RETURNS, 16'd0));

  // Reads, then the late one. The late read starts as an empty access,
  // because the sign-off simulator folds a null test and a dereference of
  // the same handle into one expression and dereferences it when null.
  late = new;
  waiting = 1;
  for (int i = 0; i < 120 && waiting; i++) begin
    copy_sample(slice);
    if (ring_cycle == released + 22)
      late = ring.start(0, hop, SLICE_RETURNS, 16'd0);
    waiting = !late.complete;
    foreach (reads[r])
      waiting = waiting || !reads[r].complete;
  end
  if (waiting) begin
    model.fail($sformatf("slice %0d RETURNS reads after the ring reset did not complete", slice));
    return;
  end
  offset = ring_cycle - ring.cycle;
  reads.push_back(late);

  // The data word of a read passes the slice at ring position hop 6 - hop
  // edges before the master samples it at ring_out
  last_zero = -1;
  first_copy = -1;
  foreach (reads[r]) begin
    served = reads[r].answered_at + offset - 6 + hop;
    age = copy_age(reads[r].answer_data, served);
    $display("  read %0d: served %0d cycles after the release, %0d against counts %0d to %0d in the last %0d cycles, age %0d",
             r, served - released, reads[r].answer_data, copy_count(served - STATUS_AGE), copy_count(served + 1),
             STATUS_AGE, age);
    if (reads[r].answer_data == 0 && r < READS)
      last_zero = served;
    else if (reads[r].answer_data != 0 && first_copy < 0)
      first_copy = served;
    if (age < 0)
      model.fail($sformatf("slice %0d RETURNS read %0d after a ring reset, above the count %0d", slice,
                           reads[r].answer_data, copy_count(served + 1)));
    else if ((reads[r].answer_data != 0 || r == READS) && age > STATUS_AGE)
      model.fail($sformatf("slice %0d RETURNS read %0d %0d ring cycles after a ring reset of %0d cycles, a count %0d ring cycles old (the count was %0d to %0d in the last %0d)",
                           slice, reads[r].answer_data, served - released, reset_cycles, age,
                           copy_count(served - STATUS_AGE), copy_count(served + 1), STATUS_AGE));
  end
  $display("  slice %0d, ring reset of %0d cycles from count %0d: first copy read %0d cycles after the release, last 0 read %0d",
           slice, reset_cycles, copy_count(reset_edge), first_copy < 0 ? -1 : first_copy - released,
           last_zero < 0 ? -1 : last_zero - released);
  if (copy_count(served) - copy_count(reset_edge) < 20)
    model.fail($sformatf("bench fault: slice %0d counted only %0d returns around the ring reset", slice,
                         copy_count(served) - copy_count(reset_edge)));
endtask

// A stream installed in the first ready cycle after a long clk reset goes to
// slice 0, and its first request is timed from the install. Slice 0 CONTROL
// is written to 1 during the reset. With cleared set it was 0 before it.
task automatic control_after_clk_reset(bit cleared, output longint delay);
  stream_rec stream;
  int sent;
  delay = -1;
  drain(4000);
  ring_write(hop_of(0), SLICE_CONTROL, cleared ? 16'h0000 : 16'h0001);
  ring_cycles(15);
  #(period_ns * 0.3);
  rst_n = 0;
  ring_cycles(4);
  ring_write(hop_of(0), SLICE_CONTROL, 16'h0001);
  ring_cycles(6);
  sent = trainer.sent;
  trainer.plan(random.address(), 1, 8);
  cycles(2);
  #(period_ns * 0.1);
  rst_n = 1;
  for (int i = 0; i < 300 && trainer.sent == sent; i++)
    @(negedge clk);
  stream = model.last_stream();
  if (trainer.sent == sent || stream == null) begin
    model.fail("the install offered through the clk reset was not taken");
    return;
  end
  wait_requested(stream.lines[0], 400);
  if (stream.slice != 0)
    model.fail($sformatf("bench fault: the first install after the clk reset went to slice %0d", stream.slice));
  if (stream.lines[0].t_request >= 0)
    delay = stream.lines[0].t_request - stream.t_install;
endtask

task automatic ring_reset_copies();
  longint reference [$];
  longint delay;
  int length_high;
  drain(4000);

  // status copies, in one stretch of traffic
  length_high = trainer.length_high;
  trainer.length_high = 24;
  trainer.install_percent = 100;
  agent.lookup_percent = 20;
  cycles(100);
  status_after_ring_reset(0, 18, 4);
  status_after_ring_reset(0, 30, 2);
  status_after_ring_reset(3, 18, 1);
  status_after_ring_reset(1, 24, 2);
  status_after_ring_reset(2, 20, 3);
  trainer.install_percent = 0;
  agent.lookup_percent = 0;
  trainer.length_high = length_high;

  // CONTROL copy after a clk reset, against the same sequence with the
  // slice enabled throughout. Both CONTROL values after the release are 1, so
  // any extra wait shows a stale 0 in the clk copy. The 3 cycles allow for
  // another clk phase at the release.
  $display("[%0d] resets: slice 0 CONTROL written during a long clk reset", cycle);
  for (int pass = 0; pass < 4; pass++) begin
    control_after_clk_reset(pass % 2, delay);
    $display("  CONTROL %s before the clk reset: first request %0d cycles after the install",
             pass % 2 ? "0" : "1", delay);
    if (pass % 2 == 0)
      reference.push_back(delay);
    else if (reference[reference.size() - 1] >= 0 && delay > reference[reference.size() - 1] + 3)
      model.fail($sformatf("slice 0 requested %0d cycles after an install in the first ready cycle after a clk reset, %0d with REQ_ENABLE 1 before it: its CONTROL copy held 0 from before the reset",
                           delay, reference[reference.size() - 1]));
  end
  drain(4000);
  check_registers("after clk resets with CONTROL written");
endtask
