// Promoted-line places of the early queue (doc/interface.rst, Demand lookup)
task automatic promoted_places();
  for (int slice = 0; slice < 4; slice++) begin
    $display("[%0d] lookups: promoted places, slice %0d", cycle, slice);
    promoted_pairs(slice);
    drain(2000);
    promoted_probe(slice);
    drain(2000);
  end
endtask

// Four pairs of lines leave early on neighbouring cycles. In each pair one
// line is looked up two cycles before its return, so that the lookup meets
// the return and the promoted line leaves from the early queue, and the other
// is promoted well ahead and returns two or three cycles after the first. The
// head stays held, so no line leaves in order.
task automatic promoted_pairs(int slice);
  stream_rec stream;
  int held[$];
  longint start;
  int follow[$];
  int neighbours;
  for (int i = 0; i < 16; i++)
    held.push_back(i);
  held_stream(slice, random.stride(), 16, held, stream);
  if (stream == null)
    return;

  follow = '{2, 3, 2, 3};
  start = cycle + 8;
  for (int k = 0; k < 4; k++) begin
    line_rec raced;
    line_rec promoted;
    longint at;
    raced = stream.lines[1 + 2 * k];
    promoted = stream.lines[2 + 2 * k];
    at = start + 30 * k;
    agent.plan(promoted.addr, at - 4);
    agent.plan(raced.addr, at);
    scheduler.release_at(raced.addr, at + 2);
    scheduler.release_at(promoted.addr, at + 2 + follow[k]);
  end

  // the pairs are meant to leave a cycle apart, which the ports show
  neighbours = 0;
  for (int k = 0; k < 4; k++) begin
    line_rec raced;
    line_rec promoted;
    raced = stream.lines[1 + 2 * k];
    promoted = stream.lines[2 + 2 * k];
    wait_left(raced, 200);
    wait_left(promoted, 200);
    if (raced.t_out - promoted.t_out == 1 || promoted.t_out - raced.t_out == 1)
      neighbours++;
    $display("  pair %0d: returns 2 and %0d cycles after the lookup, lines out %0d and %0d cycles after their returns", k,
             2 + follow[k], raced.t_out - raced.t_return, promoted.t_out - promoted.t_return);
  end
  if (neighbours < 4)
    $display("NOTE promoted places, slice %0d: %0d of 4 pairs left on neighbouring cycles", slice, neighbours);

  // the rest in stream order
  release_now(stream.lines[0], 2);
  for (int i = 9; i < 16; i++)
    release_now(stream.lines[i], 3 + i);
  wait_left(stream.lines[15], 400);
endtask

// With no early line outstanding, nine lookups of pending lines take the
// eight promoted places and the ninth misses
task automatic promoted_probe(int slice);
  stream_rec stream;
  int held[$];
  lookup_rec lookups [$];
  int hits;
  int misses;
  for (int i = 0; i < 16; i++)
    held.push_back(i);
  held_stream(slice, random.stride(), 16, held, stream);
  if (stream == null)
    return;

  for (int i = 0; i < 9; i++)
    agent.plan(stream.lines[i].addr, cycle + 2 + i);
  for (int i = 0; i < 9; i++) begin
    while (model.last_lookup == null || model.last_lookup.addr != stream.lines[i].addr)
      @(negedge clk);
    lookups.push_back(model.last_lookup);
  end
  cycles(12);

  hits = answer_count(lookups, 1);
  misses = answer_count(lookups, 0);
  $display("  slice %0d: %0d hits and %0d misses for nine pending lines", slice, hits, misses);
  if (hits != 8 || misses != 1)
    model.fail($sformatf("slice %0d answered %0d hits and %0d misses to nine lookups of pending lines with no early line outstanding, expected 8 hits and 1 miss",
                         slice, hits, misses));
  else if (lookups[8].hit)
    model.fail($sformatf("slice %0d missed a lookup before the ninth", slice));

  for (int i = 0; i < 16; i++)
    release_now(stream.lines[i], 2 + 2 * i);
  wait_left(stream.lines[15], 400);
endtask

function automatic int answer_count(lookup_rec lookups[$], bit hit);
  int count;
  count = 0;
  foreach (lookups[i])
    if (lookups[i].answered && lookups[i].hit == hit)
      count++;
  return count;
endfunction
