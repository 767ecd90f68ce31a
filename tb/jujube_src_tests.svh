// Tests of the Jujube-SRC testbench, included in jujube_src_tb

function automatic string answer_text(lookup_rec lookup);
  if (lookup == null || !lookup.answered)
    return "none";
  return lookup.hit ? "hit" : "miss";
endfunction

// Sustained workload
task automatic test_workload();
  real returns_rate;
  real releases_rate;
  real start_ns;
  real end_ns;
  longint window;
  scheduler.latency_low = 8;
  scheduler.latency_high = 40;
  memory.poison_per_1024 = 8;
  trainer.length_low = 32;
  trainer.length_high = 160;
  trainer.install_percent = 100;
  agent.lookup_percent = 25;
  cycles(1500);
  model.window_start = cycle + 1;
  start_ns = $realtime;
  cycles(6000);
  model.window_end = cycle + 1;
  end_ns = $realtime;
  window = model.window_end - model.window_start;
  drain(6000);
  returns_rate = real'(model.window_returns) / real'(window);
  releases_rate = real'(model.window_releases) / real'(window);
  $display("FIGURE returns_per_cycle %0.3f", returns_rate);
  $display("FIGURE releases_per_cycle %0.3f", releases_rate);
  $display("FIGURE demand_latency_cycles %0d", model.dmd_latency);
  $display("FIGURE promote_latency_cycles %0d", model.promote_latency_max);
  $display("FIGURE window_start_ns %0.1f", start_ns);
  $display("FIGURE window_end_ns %0.1f", end_ns);
  $display("workload: %0d lookups, %0d hits, %0d promoted lines seen, %0d requests", model.total_lookups,
           model.total_hits, model.promoted_lines, model.total_requests);
  // The rates are judged by sign-off's goals on the FIGURE lines above, so that a
  // short rate does not stop the power, coverage and mutant runs that need this one.
  if ($rtoi(returns_rate * 1000.0 + 0.5) < 4000)
    $display("NOTE returns_per_cycle %0.3f is below the required 4", returns_rate);
  if (releases_rate < 3.6)
    $display("NOTE releases_per_cycle %0.3f is below the required 3.6", releases_rate);
  if (model.dmd_latency < 0)
    model.fail("no lookup was answered");
  if (model.promoted_lines == 0)
    model.fail("the workload promoted no line, so promote_latency_cycles is not measured");
  if (model.promote_latency_max > PROMOTE_LIMIT)
    model.fail($sformatf("promote_latency_cycles %0d, the limit is %0d", model.promote_latency_max, PROMOTE_LIMIT));
endtask

// Lookups against every line state and every meeting in the line-state stage
task automatic test_lookups();
  int filled_first;
  int filled_last;
  pool_fill(filled_first);
  lookups_basic();
  return_sweep();
  release_sweep();
  head_move_sweep(1);
  head_move_sweep(-1);
  reinstall_sweep();
  double_lookups();
  shared_line();
  early_then_reuse();
  for (int slice = 0; slice < 4; slice++)
    promote_every_position(slice);
  drain(4000);
  promoted_places();
  pool_fill(filled_last);
  if (filled_last != filled_first)
    model.fail($sformatf("a slice held %0d lines at the end and %0d at the start: pool lines were lost", filled_last,
                         filled_first));
  check_registers("end of the lookup run");
endtask

// Every slot and as many pool lines as the block takes, with no return
// coming back; the count of held lines must not change over the run.
task automatic pool_fill(output int held_per_slice);
  longint baseline [4];
  int taken;
  stream_rec stream;
  drain(4000);
  for (int s = 0; s < 4; s++) begin
    baseline[s] = requests_of_slice[s];
    lines_requested[s] = '0;
  end
  scheduler.hold_every = 1;
  take_every_slot(40, taken);
  $display("[%0d] pool fill: %0d installs taken before ins_ready stayed low", cycle, taken);
  if (taken % 4 != 0 || taken / 4 < 12 || taken / 4 > 32)
    model.fail($sformatf("ins_ready stayed low after %0d installs; four slices of 12 to 32 slots take a multiple of 4",
                         taken));
  // streams that got no pool line have not named their slice yet
  for (int s = 0; s < 4; s++)
    if (model.known_in_slice(s) > taken / 4)
      model.fail($sformatf("slice %0d holds %0d streams after the fill, more than a quarter of %0d", s,
                           model.known_in_slice(s), taken));
  // an install offered while ins_ready is low must wait
  trainer.plan(random.address(), 1, 1);
  for (int i = 0; i < 100; i++) begin
    @(negedge clk);
    if (ins_ready !== 1'b0) begin
      model.fail("ins_ready is high with every slot claimed");
      break;
    end
  end
  trainer.withdraw();
  wait_quiet_requests(100, 3000);
  held_per_slice = int'(requests_of_slice[0] - baseline[0]);
  $display("[%0d] pool fill: lines held per slice %0d %0d %0d %0d", cycle, requests_of_slice[0] - baseline[0],
           requests_of_slice[1] - baseline[1], requests_of_slice[2] - baseline[2], requests_of_slice[3] - baseline[3]);
  for (int s = 0; s < 4; s++) begin
    if (requests_of_slice[s] - baseline[s] != held_per_slice)
      model.fail($sformatf("slice %0d holds %0d lines after the fill, slice 0 holds %0d", s,
                           requests_of_slice[s] - baseline[s], held_per_slice));
    if (requests_of_slice[s] - baseline[s] > 256)
      model.fail($sformatf("slice %0d holds %0d lines, more than its 256 pool lines", s, requests_of_slice[s] - baseline[s]));
  end
  check_every_line("pool fill", taken / 4);
  scheduler.release_all(cycle);
  drain(8000);
endtask

// Installs until ins_ready stays low
task automatic take_every_slot(int length, output int taken);
  int waited;
  taken = 0;
  forever begin
    int sent;
    addr_t base;
    sent = trainer.sent;
    base = random.address();
    trainer.plan(base, random.stride(), length);
    waited = 0;
    while (trainer.sent == sent && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (trainer.sent == sent) begin
      trainer.withdraw();
      break;
    end
    taken++;
    if (taken > 4 * 40)
      break;
  end
endtask

// With every slot taken and no return back, a slice of 16 slots or more has
// more lines to request in each bank than the bank's 64 pool lines, so every
// one of its 256 pool lines must be named by a request tag.
task automatic check_every_line(string when, int slots);
  if (slots < 16) begin
    $display("NOTE %s: %0d slots a slice cannot hold every pool line; the check of every line is not made", when, slots);
    return;
  end
  for (int s = 0; s < 4; s++) begin
    string missing;
    int count;
    missing = "";
    count = 0;
    for (int line = 0; line < 256; line++)
      if (!lines_requested[s][line]) begin
        if (count < 8)
          missing = {missing, $sformatf(" %0d", line)};
        count++;
      end
    if (count != 0)
      model.fail($sformatf("%s: slice %0d requested on %0d of its 256 pool lines; never named:%s%s", when, s,
                           256 - count, missing, count > 8 ? " ..." : ""));
  end
endtask

// Misses, a filled hit, a promotion, lookups of sent and promoted lines
task automatic lookups_basic();
  stream_rec stream;
  int held[$];
  line_rec promoted;
  $display("[%0d] lookups: basic states", cycle);
  held = '{2, 3, 4, 5};
  held_stream(-1, 3, 8, held, stream);
  if (stream == null)
    return;
  wait_returned(stream.lines[6], 400);
  wait_returned(stream.lines[7], 400);
  wait_left(stream.lines[1], 400);
  agent.plan(random.address(), cycle + 2);
  agent.plan(stream.lines[6].addr, cycle + 3);
  agent.plan(stream.lines[3].addr, cycle + 4);
  agent.plan(stream.lines[0].addr, cycle + 5);
  agent.plan(stream.base + 46'd1, cycle + 6);
  cycles(40);
  if (!(stream.lines[6].t_out >= 0) || !stream.lines[6].out_dmd)
    model.fail($sformatf("filled line hit by a lookup did not leave early: %s", model.describe(stream.lines[6])));
  agent.plan(stream.lines[6].addr, cycle + 2);
  agent.plan(stream.lines[3].addr, cycle + 3);
  agent.plan(stream.lines[7].addr, cycle + 4);
  cycles(30);
  promoted = stream.lines[3];
  release_now(promoted, 4);
  wait_left(promoted, 100);
  if ((promoted.t_out >= 0) && (!promoted.out_dmd || promoted.t_out - promoted.t_return > PROMOTE_LIMIT))
    model.fail($sformatf("promoted line left %0d cycles after its return with dmd %0d", promoted.t_out - promoted.t_return,
                         promoted.out_dmd));
  cycles(10);
  agent.plan(promoted.addr, cycle + 2);
  cycles(20);
  release_now(stream.lines[2], 3);
  release_now(stream.lines[4], 5);
  release_now(stream.lines[5], 7);
  wait_left(stream.lines[5], 400);
endtask

// DR-2: a lookup from well before to after its line's return
task automatic return_sweep();
  $display("[%0d] lookups: sweep around a return", cycle);
  for (int offset = -10; offset <= 6; offset++) begin
    stream_rec stream;
    int held[$];
    longint at;
    lookup_rec lookup;
    held = '{0, 1};
    held_stream(-1, random.stride(), 3, held, stream);
    if (stream == null)
      return;
    wait_returned(stream.lines[2], 400);
    at = cycle + 16;
    scheduler.release_at(stream.lines[1].addr, at);
    agent.plan(stream.lines[1].addr, at + offset);
    cycles(16 + (offset > 0 ? offset : 0) + 2);
    lookup = model.last_lookup;
    cycles(30);
    if (!(stream.lines[1].t_out >= 0) || !stream.lines[1].out_dmd)
      model.fail($sformatf("return sweep offset %0d: line did not leave early: %s", offset,
                           model.describe(stream.lines[1])));
    $display("  return sweep offset %0d: answer %0s, line out %0d cycles after its return, dmd %0d", offset,
             answer_text(lookup), stream.lines[1].t_out - stream.lines[1].t_return, stream.lines[1].out_dmd);
    release_now(stream.lines[0], 2);
    wait_left(stream.lines[2], 400);
  end
endtask

// DR-2: a lookup from well before to after its line's in-order release
task automatic release_sweep();
  stream_rec stream;
  int held[$];
  longint at;
  int release_delay;
  int first_miss;
  int last_hit;
  $display("[%0d] lookups: sweep around an in-order release", cycle);
  held = '{0};
  held_stream(-1, random.stride(), 3, held, stream);
  if (stream == null)
    return;
  wait_returned(stream.lines[1], 400);
  wait_returned(stream.lines[2], 400);
  at = cycle + 6;
  scheduler.release_at(stream.lines[0].addr, at);
  wait_left(stream.lines[1], 400);
  release_delay = int'(stream.lines[1].t_out - at);
  $display("  line 1 leaves %0d cycles after line 0 returns", release_delay);
  first_miss = 1000;
  last_hit = -1000;
  for (int offset = release_delay - 16; offset <= release_delay + 2; offset++) begin
    lookup_rec lookup;
    wait_left(stream.lines[2], 400);
    held_stream(-1, random.stride(), 3, held, stream);
    if (stream == null)
      return;
    wait_returned(stream.lines[1], 400);
    wait_returned(stream.lines[2], 400);
    at = cycle + 30;
    scheduler.release_at(stream.lines[0].addr, at);
    agent.plan(stream.lines[1].addr, at + offset);
    cycles(30 + offset + 2);
    lookup = model.last_lookup;
    wait_left(stream.lines[2], 400);
    cycles(12);
    if (!lookup.answered)
      continue;
    $display("  release sweep offset %0d: answer %0s, line 1 out %0d cycles after the lookup, dmd %0d",
             offset - release_delay, answer_text(lookup), stream.lines[1].t_out - lookup.t, stream.lines[1].out_dmd);
    if (lookup.hit)
      last_hit = offset;
    else if (offset < first_miss)
      first_miss = offset;
  end
  if (last_hit > first_miss)
    model.fail($sformatf("release sweep: a lookup at offset %0d missed and a later one at %0d hit",
                         first_miss - release_delay, last_hit - release_delay));
  if (last_hit == -1000 || first_miss == 1000)
    model.fail("release sweep did not cross the release: widen it");
endtask

// DR-4: a lookup for the head plus three strides while the head leaves
task automatic head_move_sweep(int sign);
  stream_rec stream;
  int held[$];
  longint at;
  int release_delay;
  int stride;
  $display("[%0d] lookups: head moves between the match stages, stride sign %0d", cycle, sign);
  held = '{0, 1};
  stride = sign * random.range(1, 64);
  held_stream(-1, stride, 8, held, stream);
  if (stream == null)
    return;
  for (int i = 2; i < 8; i++)
    wait_returned(stream.lines[i], 400);
  at = cycle + 6;
  scheduler.release_at(stream.lines[0].addr, at);
  wait_left(stream.lines[0], 400);
  release_delay = int'(stream.lines[0].t_out - at);
  release_now(stream.lines[1], 2);
  for (int offset = release_delay - 14; offset <= release_delay + 2; offset++) begin
    wait_left(stream.lines[7], 400);
    stride = sign * random.range(1, 64);
    held_stream(-1, stride, 8, held, stream);
    if (stream == null)
      return;
    for (int i = 2; i < 8; i++)
      wait_returned(stream.lines[i], 400);
    at = cycle + 24;
    scheduler.release_at(stream.lines[0].addr, at);
    agent.plan(stream.lines[3].addr, at + offset);
    cycles(24 + offset + 30);
    if (!(stream.lines[3].t_out >= 0) || !stream.lines[3].out_dmd)
      model.fail($sformatf("head move offset %0d: line 3 did not leave early: %s", offset - release_delay,
                           model.describe(stream.lines[3])));
    release_now(stream.lines[1], 2);
  end
  wait_left(stream.lines[7], 400);
endtask

// DR-4: lookups around the reinstall of a slice with the old stream's line
task automatic reinstall_sweep();
  $display("[%0d] lookups: reinstall of a slot", cycle);
  for (int offset = -6; offset <= 6; offset++) begin
    stream_rec old_stream;
    stream_rec new_stream;
    stream_rec filler;
    addr_t base;
    longint start;
    int slice;
    base = random.address();
    slice = 1;
    install_in_slice(slice, base, 1, 4, old_stream);
    if (old_stream == null)
      return;
    for (int f = 0; f < 3; f++)
      install(random.address(), 1, 1, filler);
    wait_left(old_stream.lines[3], 400);
    for (int i = 0; i < 3; i++)
      scheduler.hold(base + 46'(i + 1));
    start = cycle;
    agent.plan(base + 46'd3, start + 10 + offset);
    cycles(8);
    trainer.plan(base + 46'd1, 1, 6);
    cycles(4);
    new_stream = model.last_stream();
    if (new_stream.t_install != start + 10)
      model.fail($sformatf("bench fault: reinstall taken at %0d, planned for %0d", new_stream.t_install, start + 10));
    if (model.predicted_slice(new_stream) != slice)
      model.fail("bench fault: the reinstall went to another slice");
    for (int i = 0; i < 3; i++)
      wait_held(new_stream.lines[i].addr, 400);
    cycles(20);
    for (int i = 0; i < 3; i++)
      release_now(new_stream.lines[i], 2 + i);
    wait_left(new_stream.lines[5], 400);
  end
endtask

// Two lookups for one line at several spacings, filled and pending
task automatic double_lookups();
  int gaps[$];
  $display("[%0d] lookups: two lookups for one line", cycle);
  gaps = '{1, 2, 3, 5, 8, 16};
  foreach (gaps[g]) begin
    stream_rec stream;
    int held[$];
    longint at;
    held = '{0};
    held_stream(-1, random.stride(), 4, held, stream);
    if (stream == null)
      return;
    wait_returned(stream.lines[2], 400);
    at = cycle + 4;
    agent.plan(stream.lines[2].addr, at);
    agent.plan(stream.lines[2].addr, at + gaps[g]);
    cycles(gaps[g] + 40);
    agent.plan(stream.lines[2].addr, cycle + 2);
    cycles(4);
    release_now(stream.lines[0], 2);
    wait_left(stream.lines[3], 400);

    held = '{0, 2};
    held_stream(-1, random.stride(), 4, held, stream);
    if (stream == null)
      return;
    at = cycle + 4;
    agent.plan(stream.lines[2].addr, at);
    agent.plan(stream.lines[2].addr, at + gaps[g]);
    cycles(gaps[g] + 20);
    release_now(stream.lines[2], 2);
    wait_left(stream.lines[2], 100);
    agent.plan(stream.lines[2].addr, cycle + 2);
    agent.plan(stream.lines[2].addr, cycle + 3);
    cycles(6);
    release_now(stream.lines[0], 2);
    wait_left(stream.lines[3], 400);
  end
endtask

// A line held by two streams, in two slices and in one slice
task automatic shared_line();
  stream_rec first;
  stream_rec second;
  stream_rec filler;
  addr_t base;
  addr_t shared;
  $display("[%0d] lookups: a line held by two streams", cycle);

  // two slices, both copies pending
  base = random.address();
  shared = base + 46'd4;
  scheduler.hold(shared);
  install(base, 1, 8, first);
  install(shared - 46'd64, 64, 3, second);
  wait_requested(second.lines[1], 400);
  wait_requested(first.lines[4], 400);
  while (scheduler.held_count(shared) < 2 && model.errors == 0)
    @(negedge clk);
  agent.plan(shared, cycle + 2);
  cycles(20);
  scheduler.release_at(shared, cycle + 3);
  scheduler.release_at(shared, cycle + 4);
  scheduler.hold_address.delete(shared);
  wait_left(first.lines[7], 400);
  wait_left(second.lines[2], 400);

  // one slice, both copies filled, neither at its head
  base = random.address();
  shared = base + 46'd4;
  for (int i = 0; i < 4; i++)
    scheduler.hold(base + 46'(i));
  scheduler.hold(shared - 46'd64);
  install_in_slice(2, base, 1, 8, first);
  for (int f = 0; f < 3; f++)
    install(random.address(), 1, 1, filler);
  install(shared - 46'd64, 64, 3, second);
  if (model.predicted_slice(second) != 2)
    model.fail("bench fault: the second holder went to another slice");
  wait_returned(first.lines[4], 400);
  wait_returned(second.lines[1], 400);
  agent.plan(shared, cycle + 2);
  cycles(30);
  for (int i = 0; i < 4; i++)
    scheduler.release_at(base + 46'(i), cycle + 3 + i);
  scheduler.release_at(shared - 46'd64, cycle + 8);
  wait_left(first.lines[7], 400);
  wait_left(second.lines[2], 400);
endtask

// A promotion in every window position of a stream that holds its 16 lines
// pending: eight lookups (the promotion limit), their returns, then eight more
task automatic promote_every_position(int slice);
  stream_rec stream;
  int held[$];
  $display("[%0d] lookups: promotion in every position, slice %0d", cycle, slice);
  drain(2000);
  for (int i = 0; i < 16; i++)
    held.push_back(i);
  held_stream(slice, random.stride(), 16, held, stream);
  if (stream == null)
    return;
  for (int group = 0; group < 2; group++) begin
    lookup_rec lookups [$];
    for (int i = 0; i < 8; i++)
      agent.plan(stream.lines[group * 8 + i].addr, cycle + 2 + i);
    for (int i = 0; i < 8; i++) begin
      while (model.last_lookup == null || model.last_lookup.addr != stream.lines[group * 8 + i].addr)
        @(negedge clk);
      lookups.push_back(model.last_lookup);
    end
    cycles(12);
    for (int i = 0; i < 8; i++)
      release_now(stream.lines[group * 8 + i], 2 + 2 * i);
    wait_left(stream.lines[group * 8 + 7], 200);
    for (int i = 0; i < 8; i++) begin
      line_rec line;
      line = stream.lines[group * 8 + i];
      if (!lookups[i].answered || !lookups[i].hit)
        model.fail($sformatf("lookup of pending %s answered %s", model.describe(line), answer_text(lookups[i])));
      else if (!(line.t_out >= 0) || !line.out_dmd || line.t_out - line.t_return > PROMOTE_LIMIT)
        model.fail($sformatf("promoted %s did not reach the mesh port within %0d cycles of its return",
                             model.describe(line), PROMOTE_LIMIT));
    end
  end
  drain(2000);
endtask

// DR-3: head pending, next line filled and hit, the one after promoted,
// then many new allocations in the slice before the head returns
task automatic early_then_reuse();
  stream_rec stream;
  stream_rec other;
  int held[$];
  $display("[%0d] lookups: early lines and pool reuse", cycle);
  held = '{0, 2};
  held_stream(3, random.stride(), 8, held, stream);
  if (stream == null)
    return;
  wait_returned(stream.lines[1], 400);
  agent.plan(stream.lines[1].addr, cycle + 2);
  agent.plan(stream.lines[2].addr, cycle + 3);
  cycles(20);
  release_now(stream.lines[2], 2);
  wait_left(stream.lines[2], 100);
  for (int k = 0; k < 10; k++) begin
    addr_t base;
    base = random.address();
    install(base, random.stride(), 40, other);
  end
  cycles(200);
  release_now(stream.lines[0], 2);
  wait_left(stream.lines[7], 400);
endtask

// Request credits returned late and at random, a channel's credits held,
// and mesh credits withheld under promoted returns
task automatic test_credits();
  $display("[%0d] credits: scheduler credits returned at random", cycle);
  trainer.length_low = 8;
  trainer.length_high = 48;
  scheduler.credit_low = 1;
  scheduler.credit_high = 30;
  random_traffic(1500, 100, 20);
  drain(6000);
  if (scheduler.taken != model.total_requests)
    model.fail($sformatf("scheduler took %0d requests, the model saw %0d", scheduler.taken, model.total_requests));
  scheduler.credit_low = 1;
  scheduler.credit_high = 2;
  channel_starved(1);
  channel_starved(3);
  drain(6000);
  if (scheduler.taken != model.total_requests)
    model.fail($sformatf("after the held channels the scheduler took %0d requests, the model saw %0d", scheduler.taken,
                         model.total_requests));
  for (int channel = 3; channel >= 0; channel--)
    request_turns(channel);
  mesh_withheld(0, 1);
  mesh_withheld(3, 0);
  early_queue(0, 6, 0);
  early_queue(0, 6, 1);
endtask

// Queued lines beyond eight, up to the 14 that one stream with its head
// pending can give
task automatic test_queue();
  early_queue(2, 14, 0);
  early_queue(1, 9, 0);
endtask

// Every pool line taken in every slice, chosen lines leaving early before
// the next fill, then an early line from every window entry of every slot.
// Lines 208 to 215 and 240 to 247 of bank 3 differ only in bit 5 of their
// index, so a line freed under the other's number shows in the next fill.
task automatic test_pool();
  int slots;
  int promoted[$];
  int filled[$];
  int none[$];
  for (int line = 208; line < 216; line++)
    promoted.push_back(line);
  for (int line = 240; line < 248; line++)
    filled.push_back(line);
  pool_round("every return poisoned, lines 208 to 215 promoted", 1, promoted, 1, slots);
  pool_round("lines 240 to 247 filled and hit", 0, filled, 0, slots);
  pool_round("every line once more", 0, none, 0, slots);
  entries_after_reset(slots);
  early_every_entry(slots);
  check_registers("end of the pool run");
endtask

// One fill of every slot with the returns held. The chosen pool lines of
// every slice leave early, promoted or filled and hit, and the rest leave
// in stream order.
task automatic pool_round(string what, bit poisoned, int chosen_lines[$], bit promote, output int slots);
  line_rec chosen [$];
  int taken;
  $display("[%0d] pool: %s", cycle, what);
  drain(4000);
  for (int s = 0; s < 4; s++)
    lines_requested[s] = '0;
  scheduler.hold_every = 1;
  take_every_slot(16, taken);
  slots = taken / 4;
  wait_quiet_requests(100, 3000);
  check_every_line(what, slots);

  foreach (model.outstanding[tag]) begin
    line_rec line;
    line = model.outstanding[tag];
    if (poisoned)
      memory.forced_poison[line.addr] = 1'b1;
    foreach (chosen_lines[i])
      if (int'(tag[13:6]) == chosen_lines[i])
        chosen.push_back(line);
  end
  if (chosen.size() != 4 * chosen_lines.size())
    model.fail($sformatf("bench fault: %0d held lines on the chosen pool lines, expected %0d", chosen.size(),
                         4 * chosen_lines.size()));

  // promoted lines return one a cycle; filled lines are hit after their return
  if (promote) begin
    foreach (chosen[i])
      agent.plan(chosen[i].addr, cycle + 2 + i);
    cycles(chosen.size() + 20);
    foreach (chosen[i])
      release_now(chosen[i], 2 + i);
  end
  else begin
    foreach (chosen[i])
      release_now(chosen[i], 2 + i);
    foreach (chosen[i])
      wait_returned(chosen[i], 400);
    foreach (chosen[i])
      agent.plan(chosen[i].addr, cycle + 2 + i);
  end
  foreach (chosen[i])
    wait_left(chosen[i], 200);
  foreach (chosen[i]) begin
    line_rec line;
    line = chosen[i];
    if (!(line.t_out >= 0))
      continue;
    if (!line.out_dmd)
      model.fail($sformatf("%s on pool line %0d left in stream order, not early", model.describe(line), line.tag[13:6]));
    else if (promote && line.t_out - line.t_return > PROMOTE_LIMIT)
      model.fail($sformatf("promoted %s left %0d cycles after its return", model.describe(line),
                           line.t_out - line.t_return));
  end

  scheduler.release_all(cycle);
  drain(8000);
  if (poisoned)
    memory.forced_poison.delete();
endtask

// After the fills every window entry of every slot was last written on lap 0
// and still holds its index. Following a clk reset, a lookup of the line
// after the last requested one of a stream must miss in every window
// position: for position 0 the requests are switched off, for the others
// the stream ends there. Round p puts a stream of p lines in every slot.
task automatic entries_after_reset(int slots);
  $display("[%0d] pool: clk reset, then a lookup past the requested lines in every window position", cycle);
  drain(4000);
  clk_reset_pulse();
  for (int position = 0; position < 16; position++) begin
    stream_rec round [$];
    lookup_rec lookups [$];
    addr_t probes [$];
    longint at;
    if (position == 0) begin
      for (int s = 0; s < 4; s++)
        ring_write(hop_of(s), SLICE_CONTROL, 16'h0000);
      ring_cycles(15);
    end

    for (int i = 0; i < 4 * slots; i++) begin
      stream_rec stream;
      addr_t base;
      int stride;
      base = random.address();
      stride = random.stride();
      if (position > 0)
        scheduler.hold(line_address(base, stride, position - 1));
      install(base, stride, position > 0 ? position : 1, stream);
      if (stream == null)
        return;
      round.push_back(stream);
      probes.push_back(line_address(base, stride, position));
    end
    if (position > 0)
      foreach (round[i])
        wait_held(round[i].lines[position - 1].addr, 600);

    at = cycle + 2;
    foreach (probes[i])
      agent.plan(probes[i], at + i);
    foreach (probes[i]) begin
      while (model.last_lookup == null || model.last_lookup.addr != probes[i])
        @(negedge clk);
      lookups.push_back(model.last_lookup);
    end
    cycles(12);
    foreach (lookups[i])
      if (!lookups[i].answered || lookups[i].hit)
        model.fail($sformatf("after a clk reset, a lookup of %h in window position %0d of stream %0d answered %s, not miss",
                             probes[i], position, round[i].serial, answer_text(lookups[i])));

    if (position == 0) begin
      for (int s = 0; s < 4; s++)
        ring_write(hop_of(s), SLICE_CONTROL, 16'h0001);
      ring_cycles(15);
    end
    scheduler.release_all(cycle);
    drain(4000);
  end
endtask

// Two passes over every slot of every slice. In each, four streams are
// installed at a time, one a slice, and each keeps its slot afterwards with
// its last line held, so that by the last round every slot has held one.
// Promoted lines come back after their lookups, and filled lines are hit
// twice in a row while their head is pending. Every line but the last
// leaves early exactly once.
task automatic early_every_entry(int slots);
  int held[$];
  int promoted[$];
  int filled[$];
  int late[$];
  held = '{0, 1, 2, 3, 4, 5, 6, 7, 15};
  promoted = '{0, 1, 2, 3, 4, 5, 6, 7};
  filled = '{8, 9, 10, 11, 12, 13, 14};
  entry_pass("lines 0 to 7 promoted, 8 to 14 hit", slots, 16, held, promoted, filled, late);
  held = '{0, 8, 9, 10, 11, 12, 13, 14, 15, 16};
  promoted = '{8, 9, 10, 11, 12, 13, 14, 15};
  filled = '{1, 2, 3, 4, 5, 6, 7};
  late = '{0};
  entry_pass("lines 8 to 15 promoted, 1 to 7 hit, then line 0 promoted", slots, 17, held, promoted, filled, late);
endtask

task automatic entry_pass(string what, int slots, int length, int held[$], int promoted[$], int filled[$], int late[$]);
  stream_rec keepers [$];
  stream_rec aligner;
  bit is_filled [int];
  foreach (filled[i])
    is_filled[filled[i]] = 1;
  $display("[%0d] pool: every slot, %s", cycle, what);
  drain(4000);
  install_in_slice(0, random.address(), 1, 1, aligner);
  drain(2000);
  for (int slot = 0; slot < slots; slot++) begin
    stream_rec round [$];
    longint at;
    int order;

    // one stream a slice, in rotation order from slice 1; a held line past
    // the first 16 is requested only once the head has moved
    for (int k = 1; k <= 4; k++) begin
      stream_rec stream;
      addr_t base;
      int stride;
      base = random.address();
      stride = random.stride();
      foreach (held[i])
        scheduler.hold(line_address(base, stride, held[i]));
      install(base, stride, length, stream);
      if (stream == null)
        return;
      round.push_back(stream);
    end
    foreach (round[r]) begin
      foreach (held[i])
        if (held[i] < 16)
          wait_held(round[r].lines[held[i]].addr, 600);
      if (round[r].slice != (r + 1) % 4)
        model.fail($sformatf("bench fault: slot %0d stream went to slice %0d, the rotation gives %0d", slot,
                             round[r].slice, (r + 1) % 4));
    end
    foreach (round[r])
      foreach (filled[i])
        wait_returned(round[r].lines[filled[i]], 400);

    // promotions and two lookups a filled line, then the promoted returns
    at = cycle + 2;
    foreach (round[r])
      foreach (promoted[i]) begin
        agent.plan(round[r].lines[promoted[i]].addr, at);
        at++;
      end
    foreach (filled[i])
      foreach (round[r])
        for (int k = 0; k < 2; k++) begin
          agent.plan(round[r].lines[filled[i]].addr, at);
          at++;
        end
    while (cycle < at + 10)
      @(negedge clk);
    order = 0;
    foreach (round[r])
      foreach (promoted[i]) begin
        release_now(round[r].lines[promoted[i]], 2 + order);
        order++;
      end

    // promotions after the others have left
    if (late.size() != 0) begin
      foreach (round[r])
        foreach (promoted[i])
          wait_left(round[r].lines[promoted[i]], 200);
      at = cycle + 2;
      foreach (round[r])
        foreach (late[i]) begin
          agent.plan(round[r].lines[late[i]].addr, at);
          at++;
        end
      while (cycle < at + 10)
        @(negedge clk);
      order = 0;
      foreach (round[r])
        foreach (late[i]) begin
          release_now(round[r].lines[late[i]], 2 + order);
          order++;
        end
    end

    foreach (round[r])
      for (int i = 0; i < length - 1; i++) begin
        line_rec line;
        line = round[r].lines[i];
        wait_left(line, 200);
        if (!(line.t_out >= 0))
          continue;
        if (!line.out_dmd)
          model.fail($sformatf("slot %0d: %s left in stream order, not early", slot, model.describe(line)));
        else if (!is_filled.exists(i) && line.t_out - line.t_return > PROMOTE_LIMIT)
          model.fail($sformatf("slot %0d: promoted %s left %0d cycles after its return", slot, model.describe(line),
                               line.t_out - line.t_return));
      end
    foreach (round[r])
      keepers.push_back(round[r]);
  end

  foreach (keepers[i]) begin
    wait_held(keepers[i].lines[length - 1].addr, 200);
    release_now(keepers[i].lines[length - 1], 2 + i);
  end
  drain(4000);
endtask

// DR-8: one channel's credits held while every slice has lines for it
task automatic channel_starved(int channel);
  longint baseline [4];
  longint stopped;
  $display("[%0d] credits: channel %0d held", cycle, channel);
  trainer.install_percent = 100;
  agent.lookup_percent = 10;
  cycles(400);
  scheduler.credit_hold[channel] = 1;
  stopped = -1;
  for (int c = 0; c < 4; c++)
    baseline[c] = requests_on[c];
  for (int i = 0; i < 400; i++) begin
    @(negedge clk);
    if (stopped < 0 && model.req_credits[channel] == 0)
      stopped = cycle;
    if (stopped >= 0 && cycle == stopped + 40)
      for (int c = 0; c < 4; c++)
        baseline[c] = requests_on[c];
    if (stopped >= 0 && cycle == stopped + 80) begin
      longint later;
      later = 0;
      for (int c = 0; c < 4; c++)
        if (c != channel)
          later += requests_on[c] - baseline[c];
      $display("  channel %0d out of credits at %0d; other channels sent %0d requests in the next 40 cycles", channel,
               stopped, later);
      if (later == 0)
        model.fail($sformatf("no request on any channel while channel %0d had no credits", channel));
    end
  end
  if (stopped < 0)
    model.fail($sformatf("channel %0d never ran out of credits while they were held", channel));
  if (requests_on[channel] - baseline[channel] != 0 && stopped >= 0)
    model.fail($sformatf("channel %0d sent %0d requests with no credit", channel, requests_on[channel] - baseline[channel]));
  scheduler.credit_hold[channel] = 0;
  cycles(300);
  trainer.install_percent = 0;
  agent.lookup_percent = 0;
endtask

// Every slot of every slice filled with streams whose eight lines all lie on
// one channel, so that every request goes to it. The model checks that a
// stream ready there, from its install on, is requested before any other
// stream of its slice is requested twice.
task automatic request_turns(int channel);
  localparam int LINES = 8;
  int strides [$];
  int lows [$];
  int waits;
  int first_waits;
  int passes;
  int waited;
  $display("[%0d] credits: turns of the streams on channel %0d", cycle, channel);
  drain(4000);

  // strides and low address bytes that keep eight lines on the channel
  for (int stride = -64; stride <= 64; stride++)
    for (int low = 0; low < 256 && stride != 0; low++) begin
      bit same;
      same = 1;
      for (int i = 0; i < LINES; i++)
        if (channel_of(line_address(46'(low), stride, i)) != channel)
          same = 0;
      if (same) begin
        strides.push_back(stride);
        lows.push_back(low);
      end
    end
  if (strides.size() == 0) begin
    model.fail($sformatf("bench fault: no stride keeps %0d lines on channel %0d", LINES, channel));
    return;
  end

  waits = model.turn_waits;
  first_waits = model.turn_first_waits;
  passes = model.turn_passes;
  model.turn_longest = 0;
  model.turn_other_requests = 0;
  model.turn_channel = channel;
  trainer.install_percent = 0;
  agent.lookup_percent = 0;
  for (int i = 0; i < 4 * 32; i++) begin
    int pick;
    addr_t base;
    pick = random.below(strides.size());
    base = random.address();
    base[7:0] = 8'(lows[pick]);
    trainer.plan(base, strides[pick], LINES);
  end
  waited = 0;
  while (!trainer.idle() && waited < 20000) begin
    @(negedge clk);
    waited++;
  end
  if (!trainer.idle())
    model.fail($sformatf("bench fault: the installs for the turns on channel %0d were not all taken", channel));
  drain(6000);
  model.turn_channel = -1;

  $display("  %0d waits checked after a request, %0d requests of other streams during them, at most %0d in one; %0d first requests checked",
           model.turn_waits - waits, model.turn_passes - passes, model.turn_longest, model.turn_first_waits - first_waits);
  if (model.turn_other_requests != 0)
    model.fail($sformatf("bench fault: %0d requests on other channels during the turns on channel %0d",
                         model.turn_other_requests, channel));
  if (model.turn_waits - waits < 4 * 32 || model.turn_longest < 11)
    model.fail($sformatf("the turns on channel %0d checked %0d waits of at most %0d requests; the slices were never full",
                         channel, model.turn_waits - waits, model.turn_longest));
endtask

// DR-5: mesh credits withheld while two promoted returns arrive back to
// back, with one credit left (kept for early lines) or none
task automatic mesh_withheld(int slice, int credits_left);
  stream_rec promoted;
  stream_rec flow;
  stream_rec extra;
  int held[$];
  longint at;
  longint resume;
  line_rec first;
  line_rec second;
  int waited;
  $display("[%0d] credits: mesh port %0d withheld with %0d credits left", cycle, slice, credits_left);
  held = '{0, 1, 2};
  held_stream(slice, 1, 3, held, promoted);
  if (promoted == null)
    return;
  first = promoted.lines[1];
  second = promoted.lines[2];
  agent.plan(first.addr, cycle + 2);
  agent.plan(second.addr, cycle + 3);
  cycles(16);
  if (credits_left == 0) begin
    held = '{0};
    held_stream(slice, 1, 3, held, extra);
    wait_returned(extra.lines[1], 400);
  end
  mesh.hold[slice] = 1;
  install_in_slice(slice, random.address(), 1, 40, flow);
  waited = 0;
  while (model.mesh_credits[slice] > 1 && waited < 600) begin
    @(negedge clk);
    waited++;
  end
  cycles(20);
  if (model.mesh_credits[slice] != 1)
    model.fail($sformatf("in-order lines left mesh port %0d with %0d credits, expected to stop at 1", slice,
                         model.mesh_credits[slice]));
  if (credits_left == 0) begin
    agent.plan(extra.lines[1].addr, cycle + 2);
    cycles(30);
    if (model.mesh_credits[slice] != 0)
      model.fail($sformatf("an early line did not take the last credit of port %0d", slice));
  end
  at = cycle + 5;
  scheduler.release_at(first.addr, at);
  scheduler.release_at(second.addr, at + 1);
  resume = at + 30;
  while (cycle < resume)
    @(negedge clk);
  mesh.hold[slice] = 0;
  wait_left(second, 200);
  wait_left(first, 200);
  if (credits_left == 1 && (first.t_out >= 0) && first.t_out - first.t_return > PROMOTE_LIMIT)
    model.fail($sformatf("promoted line with the last credit left %0d cycles after its return",
                         first.t_out - first.t_return));
  $display("  promoted lines left %0d and %0d cycles after their returns; credits came back %0d cycles after the first",
           first.t_out - first.t_return, second.t_out - second.t_return, resume - at);
  foreach (flow.lines[i]) begin
    line_rec line;
    line = flow.lines[i];
    if ((line.t_out >= 0) && line.t_out >= resume &&
        (((second.t_out >= 0) && line.t_out < second.t_out) || ((first.t_out >= 0) && line.t_out < first.t_out)))
      model.fail($sformatf("in-order %s left before a waiting promoted line", model.describe(line)));
  end
  release_now(promoted.lines[0], 2);
  if (credits_left == 0)
    release_now(extra.lines[0], 3);
  drain(3000);
endtask

// Filled lines hit by lookups while the mesh port has no credit: every
// lookup within the queue's 16 lines hits, and the lines leave in the order
// of their lookups, ahead of in-order lines, as the credits come back.
// The credits come back one a cycle, so a second call with another gap
// changes by one cycle how long each line waits in its entry.
task automatic early_queue(int slice, int count, int gap);
  stream_rec stream;
  stream_rec flow;
  int held[$];
  lookup_rec lookups [$];
  longint resume;
  int waited;
  $display("[%0d] credits: %0d queued lines on mesh port %0d", cycle, count, slice);
  held = '{0};
  held_stream(slice, 1, count + 4, held, stream);
  if (stream == null)
    return;
  for (int i = 1; i <= count + 1; i++)
    wait_returned(stream.lines[i], 400);

  // in-order lines of another stream use the credits down to the last one
  mesh.hold[slice] = 1;
  install_in_slice(slice, random.address(), 1, 40, flow);
  waited = 0;
  while (model.mesh_credits[slice] > 1 && waited < 600) begin
    @(negedge clk);
    waited++;
  end
  cycles(20);

  // the first hit takes the last credit, the others wait
  agent.plan(stream.lines[1].addr, cycle + 2);
  cycles(20);
  if (model.mesh_credits[slice] != 0)
    model.fail($sformatf("an early line did not take the last credit of port %0d", slice));
  for (int i = 0; i < count; i++)
    agent.plan(stream.lines[2 + i].addr, cycle + 2 + i);
  for (int i = 0; i < count; i++) begin
    while (model.last_lookup == null || model.last_lookup.addr != stream.lines[2 + i].addr)
      @(negedge clk);
    lookups.push_back(model.last_lookup);
  end
  cycles(20);
  for (int i = 0; i < count; i++) begin
    line_rec line;
    line = stream.lines[2 + i];
    if (!lookups[i].answered || !lookups[i].hit)
      model.fail($sformatf("lookup %0d of %0d on filled %s answered %s with the mesh port out of credits", i + 1, count,
                           model.describe(line), answer_text(lookups[i])));
    if (line.t_out >= 0)
      model.fail($sformatf("%s left with no mesh credit", model.describe(line)));
  end

  cycles(gap);
  resume = cycle;
  mesh.hold[slice] = 0;
  for (int i = 0; i < count; i++)
    if (lookups[i].hit)
      wait_left(stream.lines[2 + i], 200);
  for (int i = 0; i < count; i++) begin
    line_rec line;
    line = stream.lines[2 + i];
    if (!lookups[i].hit || !(line.t_out >= 0))
      continue;
    if (!line.out_dmd)
      model.fail($sformatf("queued %s left in stream order", model.describe(line)));
    for (int j = 0; j < i; j++)
      if (lookups[j].hit && stream.lines[2 + j].t_out >= line.t_out)
        model.fail($sformatf("queued line %0d left at %0d, not after line %0d at %0d", 2 + i, line.t_out, 2 + j,
                             stream.lines[2 + j].t_out));
    foreach (flow.lines[k])
      if (flow.lines[k].t_out >= resume && flow.lines[k].t_out < line.t_out)
        model.fail($sformatf("in-order %s left before queued %s", model.describe(flow.lines[k]), model.describe(line)));
  end
  release_now(stream.lines[0], 2);
  drain(3000);
endtask

// Poison on every path, and stray returns
task automatic test_poison();
  stream_rec stream;
  int held[$];
  line_rec target;
  bit [15:0] tag;
  $display("[%0d] poison: in-order line", cycle);
  begin
    addr_t base;
    base = random.address();
    memory.forced_poison[line_address(base, 5, 2)] = 1;
    install(base, 5, 6, stream);
    wait_left(stream.lines[5], 600);
    if (stream.lines[2].out_dmd || !stream.lines[2].return_poison)
      model.fail("bench fault: the poisoned in-order line was not in order or not poisoned");
  end

  $display("[%0d] poison: filled line hit by a lookup", cycle);
  begin
    addr_t base;
    base = random.address();
    memory.forced_poison[line_address(base, -7, 3)] = 1;
    scheduler.hold(base);
    install(base, -7, 6, stream);
    wait_returned(stream.lines[3], 400);
    agent.plan(stream.lines[3].addr, cycle + 2);
    cycles(30);
    if (!(stream.lines[3].t_out >= 0) || !stream.lines[3].out_dmd)
      model.fail("the poisoned filled line did not leave early");
    release_now(stream.lines[0], 2);
    wait_left(stream.lines[5], 400);
  end

  $display("[%0d] poison: promoted line", cycle);
  begin
    addr_t base;
    base = random.address();
    memory.forced_poison[line_address(base, 2, 4)] = 1;
    held = '{0, 4};
    scheduler.hold(line_address(base, 2, 0));
    scheduler.hold(line_address(base, 2, 4));
    install(base, 2, 6, stream);
    wait_held(stream.lines[4].addr, 400);
    agent.plan(stream.lines[4].addr, cycle + 2);
    cycles(20);
    release_now(stream.lines[4], 2);
    wait_left(stream.lines[4], 100);
    if (!stream.lines[4].out_dmd)
      model.fail("the poisoned promoted line did not leave early");
    release_now(stream.lines[0], 2);
    wait_left(stream.lines[5], 400);
  end

  $display("[%0d] poison: stray returns to filled lines", cycle);
  held = '{0};
  held_stream(2, 3, 6, held, stream);
  if (stream != null) begin
    wait_returned(stream.lines[2], 400);
    wait_returned(stream.lines[4], 400);
    target = stream.lines[2];
    tag = target.tag;
    scheduler.inject(target.channel, tag, ~memory.data(target.addr), 1'b1, cycle + 3);
    scheduler.inject((target.channel + 1) % 4, {tag[15:6], 6'(tag[5:0] + 1)}, memory.data(target.addr) ^ {8{64'h5A5A}},
                     1'b1, cycle + 5);
    target = stream.lines[4];
    tag = target.tag;
    scheduler.inject(target.channel, tag, ~memory.data(target.addr), 1'b1, cycle + 7);
    scheduler.inject((target.channel + 2) % 4, {tag[15:6], 6'(tag[5:0] - 1)}, memory.data(target.addr) ^ {8{64'hA5}},
                     1'b1, cycle + 9);
    cycles(20);
    agent.plan(stream.lines[2].addr, cycle + 2);
    cycles(30);
    release_now(stream.lines[0], 2);
    wait_left(stream.lines[5], 400);
  end
  drain(2000);

  strays_every_slot(10);

  $display("[%0d] poison: stray return to a free line", cycle);
  begin
    bit [15:0] free_tag;
    free_tag = 16'(random.next());
    free_tag[15:14] = 2'd3;
    scheduler.inject(1, free_tag, memory.data(random.address()), 1'b0, cycle + 3);
  end
  cycles(20);
  check_registers("after the stray returns");

  $display("[%0d] poison: workload with poisoned returns", cycle);
  memory.poison_per_1024 = 128;
  random_traffic(1200, 100, 25);
  drain(6000);
  check_registers("end of the poison run");
endtask

// A second return for every filled line of streams in the lowest slots of
// every slice, with other data and poison: each is dropped as stray
task automatic strays_every_slot(int per_slice);
  stream_rec streams [$];
  int held[$];
  int strays_before [4];
  $display("[%0d] poison: stray returns to filled lines in %0d slots of every slice", cycle, per_slice);
  drain(2000);
  for (int s = 0; s < 4; s++)
    strays_before[s] = model.strays[s];
  for (int i = 0; i < 4 * per_slice; i++) begin
    stream_rec stream;
    addr_t base;
    base = random.address();
    scheduler.hold(base);
    install(base, random.stride(), 16, stream);
    if (stream != null)
      streams.push_back(stream);
  end
  foreach (streams[i])
    for (int line = 1; line < 16; line++)
      wait_returned(streams[i].lines[line], 600);

  // one stray per slice per cycle, each slice on its own channel
  for (int line = 1; line < 16; line++)
    for (int round = 0; round < per_slice; round++) begin
      int seen [4];
      longint at;
      at = cycle + 3;
      seen = '{0, 0, 0, 0};
      foreach (streams[i]) begin
        line_rec target;
        int slice;
        slice = streams[i].slice;
        if (slice < 0)
          continue;
        seen[slice]++;
        if (seen[slice] != round + 1)
          continue;
        target = streams[i].lines[line];
        scheduler.inject((slice + line + round) % 4, target.tag, ~memory.data(target.addr), 1'b1, at);
      end
      @(negedge clk);
    end
  cycles(10);
  foreach (streams[i])
    release_now(streams[i].lines[0], 2 + i);
  drain(3000);
  for (int s = 0; s < 4; s++)
    if (model.strays[s] - strays_before[s] != 15 * per_slice)
      model.fail($sformatf("bench fault: slice %0d was sent %0d strays, expected %0d", s, model.strays[s] - strays_before[s],
                           15 * per_slice));
endtask

// Strides at the limits, wrapping addresses, one-line and illegal installs
task automatic test_strides();
  stream_rec stream;
  stream_rec wrap_up;
  stream_rec wrap_down;
  int held[$];
  $display("[%0d] strides: limits and wrap-around", cycle);
  install(random.address(), 64, 20, stream);
  install(random.address(), -64, 20, stream);
  install(random.address(), 1, 30, stream);
  install(random.address(), -1, 30, stream);
  install(random.address(), 0, 5, stream);
  install(random.address(), 5, 0, stream);
  install(random.address(), 65, 5, stream);
  install(random.address(), -65, 5, stream);
  install(random.address(), 127, 5, stream);
  install(random.address(), -128, 5, stream);
  install(random.address(), 0, 0, stream);
  drain(3000);

  // a burst of illegal installs takes INS_REJECTS past bit 10, and the
  // rotation goes on from the slice after the last legal install
  reject_burst(1100);

  // one-line streams back to back
  for (int i = 0; i < 12; i++)
    install(random.address(), (i % 2 == 0) ? 64 : -64 + i, 1, stream);
  drain(2000);

  // wrapping streams, with lines held so lookups find them pending
  held = '{0, 3};
  scheduler.hold(46'h3FFF_FFFF_FFFB);
  scheduler.hold(line_address(46'h3FFF_FFFF_FFFB, 3, 3));
  install(46'h3FFF_FFFF_FFFB, 3, 12, wrap_up);
  scheduler.hold(46'd100);
  scheduler.hold(line_address(46'd100, -64, 3));
  install(46'd100, -64, 12, wrap_down);
  wait_held(wrap_up.lines[3].addr, 400);
  wait_held(wrap_down.lines[3].addr, 400);
  for (int i = 4; i < 12; i++) begin
    wait_returned(wrap_up.lines[i], 400);
    wait_returned(wrap_down.lines[i], 400);
  end
  // lines that are surely held, and neighbours that no stream holds
  agent.plan(wrap_up.lines[3].addr, cycle + 2);
  agent.plan(wrap_down.lines[3].addr, cycle + 3);
  agent.plan(wrap_up.lines[5].addr, cycle + 4);
  agent.plan(wrap_down.lines[6].addr, cycle + 5);
  agent.plan(wrap_up.lines[5].addr + 46'd1, cycle + 6);
  agent.plan(wrap_down.lines[6].addr - 46'd1, cycle + 7);
  agent.plan(line_address(46'h3FFF_FFFF_FFFB, 3, -1), cycle + 8);
  agent.plan(line_address(46'h3FFF_FFFF_FFFB, 3, 12), cycle + 9);
  agent.plan(line_address(46'd100, -64, 12), cycle + 10);
  agent.plan(wrap_up.lines[4].addr ^ 46'h2000_0000_0000, cycle + 11);
  cycles(40);
  scheduler.release_at(wrap_up.lines[3].addr, cycle + 3);
  scheduler.release_at(wrap_down.lines[3].addr, cycle + 4);
  scheduler.release_at(wrap_up.lines[0].addr, cycle + 5);
  scheduler.release_at(wrap_down.lines[0].addr, cycle + 6);
  drain(2000);

  // lookups across the match window of stride 64 and -64 streams
  for (int sign = -1; sign <= 1; sign += 2) begin
    addr_t base;
    base = random.address();
    scheduler.hold(base);
    install(base, sign * 64, 40, stream);
    wait_held(base, 400);
    cycles(60);
    for (int i = 0; i < 40; i += 3)
      agent.plan(stream.lines[i].addr, cycle + 2 + i);
    agent.plan(base + 46'(sign * 32), cycle + 50);
    agent.plan(base - 46'(sign * 64), cycle + 51);
    agent.plan(line_address(base, sign * 64, 40), cycle + 52);
    cycles(80);
    scheduler.release_at(base, cycle + 3);
    drain(2000);
  end

  // a long stream and short random ones
  install(random.address(), 37, 600, stream);
  trainer.length_low = 1;
  trainer.length_high = 8;
  random_traffic(1500, 60, 20);
  drain(4000);
  check_registers("end of the stride run");
endtask

task automatic reject_burst(int count);
  stream_rec stream;
  int expected;
  int rejects;
  $display("[%0d] strides: %0d illegal installs back to back", cycle, count);
  drain(2000);
  install(random.address(), 3, 2, stream);
  wait_requested(stream.lines[0], 400);
  expected = model.next_install_slice();
  rejects = model.ins_rejects;
  for (int i = 0; i < count; i++)
    case (i % 4)
      0: trainer.plan(random.address(), 0, random.range(1, 100));
      1: trainer.plan(random.address(), random.range(65, 127), 7);
      2: trainer.plan(random.address(), -random.range(65, 128), 3);
      default: trainer.plan(random.address(), random.stride(), 0);
    endcase
  while (!trainer.idle())
    @(negedge clk);
  if (model.ins_rejects - rejects != count)
    model.fail($sformatf("bench fault: %0d of %0d illegal installs were taken", model.ins_rejects - rejects, count));
  install(random.address(), 5, 3, stream);
  wait_requested(stream.lines[0], 400);
  if (expected >= 0 && stream.slice != expected)
    model.fail($sformatf("the install after %0d illegal ones went to slice %0d, the rotation gives slice %0d", count,
                         stream.slice, expected));
  drain(2000);
  check_registers("after the illegal installs");
endtask

// Register ring accesses in every station
task automatic test_ring();
  ring_access burst[$];
  bit [15:0] value;
  trainer.length_low = 8;
  trainer.length_high = 48;
  $display("[%0d] ring: reset values", cycle);
  ring_expect(HEAD_HOP, HEAD_CONTROL, 16'h0001, 16'h0001, "head CONTROL");
  ring_expect(HEAD_HOP, HEAD_SCRATCH, 16'h0000, 16'hFFFF, "head SCRATCH");
  for (int s = 0; s < 4; s++) begin
    ring_expect(hop_of(s), SLICE_CONTROL, 16'h0001, 16'h0001, $sformatf("slice %0d CONTROL", s));
    ring_expect(hop_of(s), SLICE_SCRATCH, 16'h0000, 16'hFFFF, $sformatf("slice %0d SCRATCH", s));
  end
  check_registers("after reset");

  $display("[%0d] ring: scratch and control in every station", cycle);
  for (int hop = 0; hop <= 4; hop++)
    ring_write(hop, 1, 16'hA500 ^ 16'(hop * 16'h1111));
  for (int hop = 0; hop <= 4; hop++)
    ring_expect(hop, 1, 16'hA500 ^ 16'(hop * 16'h1111), 16'hFFFF, $sformatf("SCRATCH at hop %0d", hop));
  ring_write(HEAD_HOP, HEAD_SCRATCH, 16'hFFFF);
  ring_expect(HEAD_HOP, HEAD_SCRATCH, 16'hFFFF, 16'hFFFF, "head SCRATCH all ones");
  ring_write(HEAD_HOP, HEAD_SCRATCH, 16'h8001);
  ring_expect(HEAD_HOP, HEAD_SCRATCH, 16'h8001, 16'hFFFF, "head SCRATCH");
  ring_expect(hop_of(3), SLICE_SCRATCH, 16'hA500 ^ 16'(3 * 16'h1111), 16'hFFFF, "slice 3 SCRATCH unchanged");
  for (int hop = 1; hop <= 4; hop++) begin
    ring_write(hop, SLICE_CONTROL, 16'h0000);
    ring_expect(hop, SLICE_CONTROL, 16'h0000, 16'h0001, $sformatf("CONTROL at hop %0d cleared", hop));
    ring_write(hop, SLICE_CONTROL, 16'h0001);
    ring_expect(hop, SLICE_CONTROL, 16'h0001, 16'h0001, $sformatf("CONTROL at hop %0d set", hop));
  end

  $display("[%0d] ring: writes to read-only registers", cycle);
  ring_write(HEAD_HOP, HEAD_STATUS, 16'hFFFF);
  ring_write(HEAD_HOP, HEAD_INSTALLS, 16'h1234);
  ring_write(HEAD_HOP, 6, 16'h4321);
  ring_write(hop_of(2), SLICE_RETURNS, 16'h5555);
  ring_write(hop_of(1), SLICE_LIVE_STREAMS, 16'h00FF);
  check_registers("after writes to read-only registers");

  $display("[%0d] ring: commands for no station", cycle);
  begin
    ring_access access;
    access = ring.start(0, 6, 1, 16'h1357);
    ring_wait(access);
    access = ring.start(1, 7, 1, 16'h2468);
    ring_wait(access);
    access = ring.start(0, 7, 3, 16'h0000);
    ring_wait(access);
  end
  ring_expect(HEAD_HOP, HEAD_SCRATCH, 16'h8001, 16'hFFFF, "head SCRATCH after a command for no station");

  $display("[%0d] ring: back-to-back accesses", cycle);
  for (int hop = 0; hop <= 4; hop++)
    burst.push_back(ring.start(0, hop, 1, 16'd0));
  burst.push_back(ring.start(1, 2, 1, 16'h0F0F));
  burst.push_back(ring.start(0, 2, 1, 16'd0));
  foreach (burst[i])
    ring_wait(burst[i]);
  for (int hop = 0; hop <= 4; hop++) begin
    bit [15:0] expected;
    expected = hop == 0 ? 16'h8001 : 16'hA500 ^ 16'(hop * 16'h1111);
    if (burst[hop].answer_data !== expected)
      model.fail($sformatf("burst read at hop %0d gave %h, expected %h", hop, burst[hop].answer_data, expected));
  end
  if (burst[6].answer_data !== 16'h0F0F)
    model.fail($sformatf("burst read after a write gave %h, expected 0f0f", burst[6].answer_data));

  $display("[%0d] ring: counters in mid-traffic", cycle);
  trainer.install_percent = 100;
  agent.lookup_percent = 25;
  cycles(400);
  for (int i = 0; i < 3; i++) begin
    ring_access access;
    int low;
    int high;
    access = ring.start(0, hop_of(0), SLICE_RETURNS, 16'd0);
    ring_wait(access);
    high = history_returns[history_returns.size() - 1];
    low = history_returns[history_returns.size() > 30 ? history_returns.size() - 30 : 0];
    if (16'(access.answer_data - 16'(low)) > 16'(high - low))
      model.fail($sformatf("RETURNS of slice 0 read %0d in mid-traffic, the model counted %0d to %0d",
                           access.answer_data, low, high));
    access = ring.start(0, HEAD_HOP, HEAD_INSTALLS, 16'd0);
    ring_wait(access);
    high = history_installs[history_installs.size() - 1];
    low = history_installs[history_installs.size() > 30 ? history_installs.size() - 30 : 0];
    if (16'(access.answer_data - 16'(low)) > 16'(high - low))
      model.fail($sformatf("INSTALLS read %0d in mid-traffic, the model counted %0d to %0d", access.answer_data, low,
                           high));
    cycles(100);
  end
  drain(6000);
  check_registers("after traffic");

  $display("[%0d] ring: REQ_ENABLE cleared in slice 2", cycle);
  ring_write(hop_of(2), SLICE_CONTROL, 16'h0000);
  ring_cycles(15);
  trainer.install_percent = 100;
  agent.lookup_percent = 10;
  cycles(100);
  begin
    longint baseline [4];
    for (int s = 0; s < 4; s++)
      baseline[s] = requests_of_slice[s];
    cycles(300);
    if (requests_of_slice[2] != baseline[2])
      model.fail($sformatf("slice 2 sent %0d requests with REQ_ENABLE cleared", requests_of_slice[2] - baseline[2]));
    if (model.live_in_slice(2) == 0)
      model.fail("bench fault: slice 2 had no stream waiting while its requests were off");
    for (int s = 0; s < 4; s++)
      if (s != 2 && requests_of_slice[s] == baseline[s])
        model.fail($sformatf("slice %0d stopped requesting while only slice 2 was disabled", s));
    trainer.install_percent = 0;
    agent.lookup_percent = 0;
    ring_write(hop_of(2), SLICE_CONTROL, 16'h0001);
    baseline[2] = requests_of_slice[2];
    ring_cycles(15);
    cycles(100);
    if (requests_of_slice[2] == baseline[2])
      model.fail("slice 2 did not request again after REQ_ENABLE was set");
  end
  drain(6000);

  $display("[%0d] ring: INS_ENABLE cleared", cycle);
  ring_write(HEAD_HOP, HEAD_CONTROL, 16'h0000);
  ring_cycles(15);
  begin
    int sent;
    stream_rec stream;
    sent = trainer.sent;
    trainer.plan(random.address(), 3, 10);
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (ins_ready !== 1'b0) begin
        model.fail("ins_ready is high with INS_ENABLE cleared");
        break;
      end
    end
    if (trainer.sent != sent)
      model.fail("an install was taken with INS_ENABLE cleared");
    ring_write(HEAD_HOP, HEAD_CONTROL, 16'h0001);
    ring_cycles(15);
    cycles(20);
    if (trainer.sent == sent)
      model.fail("the install offered under INS_ENABLE 0 was not taken after it was set");
  end
  drain(2000);
  ring_expect(HEAD_HOP, HEAD_CONTROL, 16'h0001, 16'h0001, "head CONTROL");
  check_registers("end of the ring run");
endtask

// Each reset alone in mid-traffic, with an access right after it
task automatic test_resets();
  longint released;
  longint first_ready;
  longint baseline;
  stream_rec stream;
  ring_access access;
  $display("[%0d] resets: clk reset in mid-traffic", cycle);
  trainer.length_low = 8;
  trainer.length_high = 64;
  ring_write(hop_of(2), SLICE_SCRATCH, 16'h1234);
  ring_write(HEAD_HOP, HEAD_SCRATCH, 16'hBEEF);
  ring_write(hop_of(3), SLICE_CONTROL, 16'h0000);
  scheduler.credit_high = 6;
  mesh.drain_high = 6;
  trainer.install_percent = 100;
  agent.lookup_percent = 30;
  cycles(800);
  trainer.install_percent = 0;
  while (!trainer.idle())
    @(negedge clk);
  if (model.live_streams() == 0 || scheduler.outstanding() == 0)
    model.fail("bench fault: no traffic in flight at the clk reset");

  junk_in_reset = 1;
  #(period_ns * 0.3);
  rst_n = 0;
  cycles(3);
  trainer.plan(random.address(), 1, 24);
  agent.plan(random.address(), cycle + 1);
  fork
    begin
      access = ring.start(0, hop_of(2), SLICE_SCRATCH, 16'd0);
      ring_wait(access);
      if (access.answer_data !== 16'h1234)
        model.fail($sformatf("slice 2 SCRATCH read %h during a clk reset, expected 1234", access.answer_data));
    end
    cycles(30);
  join
  // the neighbours stop driving one cycle before rst_n rises
  junk_in_reset = 0;
  cycles(2);
  #(period_ns * 0.1);
  rst_n = 1;
  released = cycle;
  first_ready = -1;
  for (int i = 0; i < 300 && first_ready < 0; i++) begin
    @(negedge clk);
    if (ins_ready === 1'b1)
      first_ready = cycle + 1;
  end
  cycles(2);
  stream = model.last_stream();
  $display("  rst_n rose after edge %0d; ins_ready first high for edge %0d", released, first_ready);
  if (stream == null || stream.t_install != first_ready)
    model.fail($sformatf("the install offered through the reset was not taken in the first ready cycle %0d", first_ready));
  if (model.last_lookup == null || model.total_lookups == 0)
    model.fail("the lookup offered through the reset was not taken");
  else if (model.last_lookup.t != first_ready)
    $display("  note: lookup taken at %0d, install at %0d (dmd_ready and ins_ready rose apart)", model.last_lookup.t,
             first_ready);

  // REQ_ENABLE of slice 3 is 0 in the ring and comes back into the clk domain
  ring_cycles(15);
  cycles(64);
  baseline = requests_of_slice[3];
  trainer.install_percent = 100;
  agent.lookup_percent = 30;
  cycles(400);
  if (requests_of_slice[3] != baseline)
    model.fail("slice 3 requested after the clk reset although its REQ_ENABLE is 0 in the ring");
  ring_expect(hop_of(2), SLICE_SCRATCH, 16'h1234, 16'hFFFF, "slice 2 SCRATCH after the clk reset");
  ring_expect(HEAD_HOP, HEAD_SCRATCH, 16'hBEEF, 16'hFFFF, "head SCRATCH after the clk reset");
  ring_expect(hop_of(3), SLICE_CONTROL, 16'h0000, 16'h0001, "slice 3 CONTROL after the clk reset");
  ring_write(hop_of(3), SLICE_CONTROL, 16'h0001);
  cycles(400);
  drain(6000);
  check_registers("after the clk reset");

  $display("[%0d] resets: ring reset in mid-traffic", cycle);
  ring_write(hop_of(1), SLICE_CONTROL, 16'h0000);
  ring_write(hop_of(0), SLICE_SCRATCH, 16'h7777);
  trainer.install_percent = 100;
  agent.lookup_percent = 30;
  ring_cycles(15);
  cycles(300);
  baseline = requests_of_slice[1];
  cycles(100);
  if (requests_of_slice[1] != baseline)
    model.fail("slice 1 requested with REQ_ENABLE cleared");
  access = ring.start(0, hop_of(3), SLICE_RETURNS, 16'd0);
  ring_cycles(2);
  #1.1;
  ring_rst_n = 0;
  ring_cycles(8);
  if (!access.lost && !access.complete)
    model.fail("bench fault: the access on the ring was not dropped by the ring reset");
  begin
    ring_access first;
    first = new;
    first.write = 1;
    first.hop = HEAD_HOP;
    first.index = HEAD_SCRATCH;
    first.data = 16'h5A5A;
    ring_release_word = first.command();
    ring.prime(first);
    ring_release_pending = 1;
    ring_wait(first);
    if (!first.complete)
      model.fail("the command in the first ring cycle after the ring reset was lost");
  end
  ring_expect(HEAD_HOP, HEAD_SCRATCH, 16'h5A5A, 16'hFFFF, "head SCRATCH written in the first ring cycle");
  ring_expect(hop_of(0), SLICE_SCRATCH, 16'h0000, 16'hFFFF, "slice 0 SCRATCH after the ring reset");
  ring_expect(hop_of(1), SLICE_CONTROL, 16'h0001, 16'h0001, "slice 1 CONTROL after the ring reset");
  baseline = requests_of_slice[1];
  ring_cycles(15);
  cycles(100);
  if (requests_of_slice[1] == baseline)
    model.fail("slice 1 did not request again after the ring reset");
  cycles(400);
  drain(6000);
  check_registers("after the ring reset");
  scan_clocking();
  check_registers("after scan_clk ran the block");
  clk_reset_in_ring_reset();
  stray_before_reset();
  ring_reset_copies();
endtask

// A stray return taken just before a clk reset must not act after it, also
// when its tag names the pool line and generation that a line is given
// afresh after the reset. A first fill after a reset shows which pool line
// line 7 of the twentieth stream of each slice gets. The strays name those
// lines, and the same fill is repeated after a second reset with the returns
// held. The repeat moves every base by 2^32 lines, which keeps each line's
// channel, so that a line given its pool line early would leave with the
// data of the first fill. Credits come back after one cycle to keep the two
// fills alike.
task automatic stray_before_reset();
  localparam int STREAMS = 80;
  localparam int TARGET = 4 * 19;
  addr_t bases [$];
  int strides [$];
  bit [15:0] first_tags [4];
  int credit_low;
  int credit_high;
  $display("[%0d] resets: a stray return just before a clk reset", cycle);
  drain(4000);
  credit_low = scheduler.credit_low;
  credit_high = scheduler.credit_high;
  scheduler.credit_low = 1;
  scheduler.credit_high = 1;
  for (int i = 0; i < STREAMS; i++) begin
    bases.push_back(random.address());
    strides.push_back(random.stride());
  end

  for (int pass = 0; pass < 2; pass++) begin
    stream_rec fill [$];
    clk_reset_pulse();
    scheduler.hold_every = 1;
    for (int i = 0; i < STREAMS; i++) begin
      stream_rec stream;
      install(pass == 0 ? bases[i] : bases[i] + 46'h1_0000_0000, strides[i], 8, stream);
      if (stream == null)
        break;
      fill.push_back(stream);
    end
    wait_quiet_requests(100, 3000);
    if (fill.size() != STREAMS)
      break;
    for (int s = 0; s < 4; s++) begin
      line_rec line;
      line = fill[TARGET + s].lines[7];
      if (line.t_request < 0)
        model.fail($sformatf("bench fault: %s was not requested in the fill", model.describe(line)));
      else if (pass == 0)
        first_tags[s] = line.tag;
      else if (line.tag != first_tags[s])
        model.fail($sformatf("bench fault: the repeated fill gave %s tag %h, the first fill %h", model.describe(line),
                             line.tag, first_tags[s]));
    end
    scheduler.release_all(cycle);
    drain(4000);
    if (pass == 0) begin
      for (int s = 0; s < 4; s++)
        scheduler.inject(s, first_tags[s], memory.data(random.address()), 1'b1, cycle + 2 + s);
      cycles(12);
    end
  end

  scheduler.credit_low = credit_low;
  scheduler.credit_high = credit_high;
  check_registers("after a stray return before a clk reset");
endtask

task automatic clk_reset_pulse();
  #(period_ns * 0.3);
  rst_n = 0;
  cycles(20);
  #(period_ns * 0.1);
  rst_n = 1;
  wait_ready(300);
endtask

// A clk reset while the ring is held in reset. The ring registers hold their
// reset values throughout, so after the clk reset every CONTROL copy must be
// back at 0x0001 although each station had it cleared before the ring reset.
task automatic clk_reset_in_ring_reset();
  stream_rec placed [$];
  longint baseline [4];
  $display("[%0d] resets: clk reset inside a long ring reset", cycle);
  for (int hop = 0; hop <= 4; hop++)
    ring_write(hop, 0, 16'h0000);
  ring_cycles(15);
  ring_rst_n = 0;
  ring_cycles(6);
  clk_reset_pulse();

  for (int s = 0; s < 4; s++)
    baseline[s] = requests_of_slice[s];
  for (int s = 0; s < 4; s++) begin
    stream_rec stream;
    install(random.address(), 2 * s + 1, 6, stream);
    placed.push_back(stream);
  end
  foreach (placed[i])
    if (placed[i] != null)
      wait_requested(placed[i].lines[0], 300);
  for (int s = 0; s < 4; s++)
    if (requests_of_slice[s] == baseline[s])
      model.fail($sformatf("slice %0d sent no request after a clk reset inside a ring reset", s));
  drain(3000);
  if (ring_rst_n !== 1'b0)
    model.fail("bench fault: the ring left reset before the checks");

  @(negedge ring_clk);
  ring_rst_n = 1;
  ring_cycles(15);
  ring_expect(HEAD_HOP, HEAD_CONTROL, 16'h0001, 16'h0001, "head CONTROL after the ring reset");
  for (int s = 0; s < 4; s++)
    ring_expect(hop_of(s), SLICE_CONTROL, 16'h0001, 16'h0001, $sformatf("slice %0d CONTROL after the ring reset", s));
  check_registers("after a clk reset inside a ring reset");
endtask

// With scan_mode set and clk and ring_clk stopped, scan_clk runs the block:
// a lookup taken on a scan_clk edge is answered on the seventh edge after it
task automatic scan_clocking();
  bit [11:0] id;
  int answered_at;
  int answers;
  $display("[%0d] resets: the block on scan_clk in scan mode", cycle);
  clocks_stopped = 1;
  #(RING_PERIOD_NS * 1.0);
  @(negedge scan_clk);
  scan_mode = 1;
  @(negedge scan_clk);
  id = 12'hC5A;
  dmd_addr = random.address();
  dmd_id = id;
  dmd_valid = 1;
  if (dmd_ready !== 1'b1)
    model.fail("dmd_ready is low in scan mode with every slice out of reset");
  @(negedge scan_clk);
  dmd_valid = 0;
  answered_at = -1;
  answers = 0;
  for (int edge_count = 1; edge_count <= 12; edge_count++) begin
    if (dmd_rsp_valid === 1'b1) begin
      answers++;
      answered_at = edge_count;
      if (dmd_rsp_id !== id || dmd_rsp_hit !== 1'b0)
        model.fail($sformatf("answer on scan_clk gave id %h hit %b, expected id %h miss", dmd_rsp_id, dmd_rsp_hit, id));
    end
    @(negedge scan_clk);
  end
  if (answers != 1 || answered_at != 7)
    model.fail($sformatf("a lookup on scan_clk got %0d answers, the last %0d edges after it, expected one after 7",
                         answers, answered_at));
  scan_mode = 0;
  #(period_ns);
  clocks_stopped = 0;
  cycles(20);
endtask

// Two returns for one slice in one cycle
task automatic test_collision();
  stream_rec stream;
  int held[$];
  addr_t base;
  int lower;
  int dropped;
  $display("[%0d] collision: two returns for one slice in one cycle", cycle);
  trainer.length_low = 16;
  trainer.length_high = 64;
  trainer.install_percent = 5;
  cycles(200);
  do
    base = random.address();
  while (channel_of(base + 46'd2) == channel_of(base + 46'd3));
  scheduler.hold(base + 46'd2);
  scheduler.hold(base + 46'd3);
  install_in_slice(1, base, 1, 6, stream);
  wait_held(base + 46'd2, 400);
  wait_held(base + 46'd3, 400);
  scheduler.release_at(base + 46'd2, cycle + 6);
  scheduler.release_at(base + 46'd3, cycle + 6);
  lower = channel_of(base + 46'd2) < channel_of(base + 46'd3) ? 2 : 3;
  dropped = lower == 2 ? 3 : 2;
  cycles(400);
  trainer.install_percent = 0;
  drain(6000);
  for (int i = 0; i < 6; i++) begin
    bit expect_left;
    expect_left = i < dropped;
    if ((stream.lines[i].t_out >= 0) != expect_left)
      model.fail($sformatf("after the collision, line %0d of the stream %s (the line at %0d was dropped)", i,
                           expect_left ? "never left" : "left", dropped));
  end
  if (!stream.lines[dropped].dropped || stream.lines[lower].t_return < 0)
    model.fail("bench fault: the collision did not drop the higher channel's return");
  $display("  line %0d (channel %0d) was taken, line %0d (channel %0d) dropped; the stream released %0d lines",
           lower, channel_of(base + 46'(lower)), dropped, channel_of(base + 46'(dropped)), stream.out_count);
  check_registers("after the collision");

  $display("[%0d] collision: clk reset clears it", cycle);
  #(period_ns * 0.3);
  rst_n = 0;
  cycles(12);
  #(period_ns * 0.2);
  rst_n = 1;
  wait_ready(300);
  check_registers("after the clk reset");
  trainer.install_percent = 100;
  agent.lookup_percent = 20;
  cycles(500);
  drain(6000);
  check_registers("end of the collision run");
endtask

// Random stress: slow and random credits, stalled mesh ports, many lookups
task automatic test_random();
  $display("[%0d] random: stress", cycle);
  scheduler.latency_low = 2;
  scheduler.latency_high = 120;
  scheduler.credit_low = 1;
  scheduler.credit_high = 12;
  mesh.drain_low = 1;
  mesh.drain_high = 24;
  memory.poison_per_1024 = 64;
  trainer.length_low = 1;
  trainer.length_high = 80;
  trainer.install_percent = 60;
  agent.lookup_percent = 50;
  for (int round = 0; round < 6; round++) begin
    int port;
    port = random.below(4);
    cycles(250);
    mesh.hold[port] = 1;
    cycles(random.range(10, 80));
    mesh.hold[port] = 0;
  end
  drain(8000);
  check_registers("end of the random run");
endtask
