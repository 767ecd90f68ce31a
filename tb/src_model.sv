`timescale 1ns/1ps

// Reference model and scoreboard of the Jujube-SRC ports
package src_model_pkg;

  typedef bit [45:0] addr_t;
  typedef bit [511:0] data_t;

  // A lookup whose line left in order within this many cycles of it may meet
  // the release in the line-state stage, so either answer is legal there.
  localparam int UNSURE_CYCLES = 24;
  localparam int DMD_LATENCY_LIMIT = 9;
  localparam int PROMOTE_LIMIT = 11;
  localparam int EARLY_QUEUE_LIMIT = 8;
  localparam int REQ_CREDITS = 8;
  localparam int MESH_CREDITS = 16;

  // A stream counts as ready in the turn check only while its window and
  // each pool bank of its slice are this far from full. Requests still in
  // the slice or the spine queue are not yet seen at the pins, and a bank
  // with fewer than three free lines does not offer every cycle.
  localparam int TURN_WINDOW_LIMIT = 12;
  localparam int TURN_BANK_LIMIT = 48;

  // A new stream's wait is counted from this many cycles after its install,
  // which covers its way into a slot and the spine queue ahead of the
  // requests that pass it.
  localparam int TURN_READY_CYCLES = 64;

  // Below the smallest legal STREAMS (12): while every slice holds fewer
  // live streams, every slice has a free slot and the rotation is strict.
  localparam int STREAM_CAP = 11;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int channel_of(addr_t addr);
    return int'(addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6]);
  endfunction

  function automatic addr_t line_address(addr_t base, int stride, int index);
    longint offset;
    offset = longint'(index) * longint'(stride);
    return addr_t'(base + addr_t'(offset));
  endfunction

  function automatic bit install_legal(int stride, int length);
    return stride != 0 && stride >= -64 && stride <= 64 && length != 0;
  endfunction

  // xorshift generator, so that runs repeat in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h9E3779B97F4A7C15);
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function addr_t address();
      bit [63:0] value;
      value = next();
      return addr_t'(value);
    endfunction

    function int stride();
      int magnitude;
      if (percent(50))
        magnitude = range(1, 4);
      else
        magnitude = range(5, 64);
      return percent(50) ? magnitude : -magnitude;
    endfunction
  endclass

  // The scheduler's memory: data is a hash of the address, poison by rule
  class memory_image;
    bit [63:0] seed;
    int poison_per_1024;
    bit forced_poison[addr_t];

    function new(bit [63:0] seed_value);
      seed = seed_value;
      poison_per_1024 = 0;
    endfunction

    function data_t data(addr_t addr);
      data_t value;
      for (int word = 0; word < 8; word++)
        value[word*64 +: 64] = mix64({18'd0, addr} ^ seed ^ (64'(word + 1) << 52));
      return value;
    endfunction

    function bit poison(addr_t addr);
      bit [63:0] hash;
      if (forced_poison.exists(addr))
        return forced_poison[addr];
      hash = mix64({18'd0, addr} ^ ~seed);
      return hash[9:0] < 10'(poison_per_1024);
    endfunction
  endclass

  typedef class stream_rec;
  typedef class lookup_rec;

  // One line of one stream (a stream's own copy)
  class line_rec;
    stream_rec owner;
    int index;
    addr_t addr;
    longint t_request;
    int channel;
    bit [15:0] tag;
    longint t_return;
    bit return_poison;
    bit dropped;
    int credits_at_return;
    longint t_out;
    bit out_dmd;
    bit in_group;
    bit engaged;
    lookup_rec lookups[$];

    function new(stream_rec owner_stream, int line_index, addr_t line_addr);
      owner = owner_stream;
      index = line_index;
      addr = line_addr;
      t_request = -1;
      t_return = -1;
      t_out = -1;
    endfunction
  endclass

  class stream_rec;
    int serial;
    addr_t base;
    int stride;
    int length;
    int slice;
    int chain;
    int chain_position;
    longint t_install;
    longint t_end;
    int next_out;
    int out_count;
    bit stuck;
    line_rec lines[];

    // turn check: waiting for a request, the streams requested meanwhile,
    // and before the first request the slices that requested one twice
    bit turn_waiting;
    longint turn_from;
    bit turn_passed[int];
    bit [3:0] turn_twice;

    function new(int serial_number, addr_t base_addr, int stride_lines, int length_lines, longint now);
      serial = serial_number;
      base = base_addr;
      stride = stride_lines;
      length = length_lines;
      slice = -1;
      t_install = now;
      t_end = -1;
      lines = new[length];
      for (int i = 0; i < length; i++) begin
        addr_t line_addr;
        // the address goes through a variable: the simulator dropped it
        // when passed to the constructor as a call
        line_addr = line_address(base_addr, stride_lines, i);
        lines[i] = new(this, i, line_addr);
      end
    endfunction

  endclass

  class lookup_rec;
    longint t;
    addr_t addr;
    bit [11:0] id;
    bit answered;
    bit hit;
    bit [3:0] need_early;
    line_rec copies[$];
  endclass

  // An early line in a slice where several streams hold its address; the
  // copy that left is known only once the others leave in their own order.
  class early_group;
    int slice;
    addr_t addr;
    longint t_out;
    line_rec candidates[$];
  endclass

  class src_model;
    memory_image memory;
    longint now;
    bit verbose;

    int errors;
    string first_error;

    // state of this clk-reset epoch
    stream_rec streams[$];
    line_rec copies[addr_t][$];
    line_rec outstanding[bit [15:0]];
    lookup_rec unanswered[$];
    lookup_rec to_judge[$];
    lookup_rec judged_hits[$];
    early_group groups[$];
    line_rec early_lines[$];
    line_rec engaged[4][$];
    int req_credits[4];
    int mesh_credits[4];
    int chain;
    int chain_length[int];
    int chain_anchor[int];
    int serial;

    // counters and sticky bits of this epoch
    int installs;
    int ins_rejects;
    int ret_collisions;
    int returns_taken[4];
    int releases[4];
    int strays[4];
    int dmd_hits_low[4];
    int dmd_hits_high[4];
    bit sticky_collision;
    bit sticky_reject;
    bit sticky_stray[4];
    int total_requests;
    int total_lookups;
    int total_hits;
    int judged_hit_needed;
    int judged_miss_needed;
    int judged_either;
    lookup_rec last_lookup;

    // turn check on one channel, off at -1
    int turn_channel;
    int turn_waits;
    int turn_first_waits;
    int turn_passes;
    int turn_longest;
    int turn_other_requests;

    // kept across resets
    int dmd_latency;
    int promote_latency_max;
    int promoted_lines;
    longint window_start;
    longint window_end;
    longint window_returns;
    longint window_releases;

    function new(memory_image image);
      memory = image;
      dmd_latency = -1;
      window_start = -1;
      window_end = -1;
      turn_channel = -1;
      new_epoch();
    endfunction

    // Reporting
    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = $sformatf("cycle %0d: %s", now, message);
      if (errors <= 25)
        $display("MISMATCH cycle %0d: %s", now, message);
    endfunction

    function string describe(line_rec line);
      return $sformatf("line %0d of stream %0d (base %h stride %0d length %0d, slice %0d) at %h [request %0d, return %0d, out %0d dmd %0d]",
                       line.index, line.owner.serial, line.owner.base, line.owner.stride, line.owner.length,
                       line.owner.slice, line.addr, line.t_request, line.t_return, line.t_out, line.out_dmd);
    endfunction

    // A clk reset starts a new epoch: the block and its neighbours forget
    // everything but the ring registers.
    function void new_epoch();
      streams.delete();
      copies.delete();
      outstanding.delete();
      unanswered.delete();
      to_judge.delete();
      judged_hits.delete();
      groups.delete();
      early_lines.delete();
      for (int p = 0; p < 4; p++) begin
        engaged[p].delete();
        req_credits[p] = REQ_CREDITS;
        mesh_credits[p] = MESH_CREDITS;
        returns_taken[p] = 0;
        releases[p] = 0;
        strays[p] = 0;
        dmd_hits_low[p] = 0;
        dmd_hits_high[p] = 0;
        sticky_stray[p] = 0;
      end
      chain = 0;
      chain_length.delete();
      chain_anchor.delete();
      chain_length[0] = 0;
      chain_anchor[0] = -1;
      serial = 0;
      installs = 0;
      ins_rejects = 0;
      ret_collisions = 0;
      sticky_collision = 0;
      sticky_reject = 0;
    endfunction

    function void clk_reset();
      // Judge what can be judged now; the rest died with the reset.
      judge_due(1);
      new_epoch();
    endfunction

    // Install rotation
    function int predicted_slice(stream_rec stream);
      if (!chain_anchor.exists(stream.chain) || chain_anchor[stream.chain] < 0)
        return -1;
      return (chain_anchor[stream.chain] + stream.chain_position) % 4;
    endfunction

    function int next_install_slice();
      if (chain_anchor[chain] < 0)
        return -1;
      return (chain_anchor[chain] + chain_length[chain]) % 4;
    endfunction

    function int stream_slice(stream_rec stream);
      if (stream.slice >= 0)
        return stream.slice;
      return predicted_slice(stream);
    endfunction

    // Streams counted against the bench's cap, kept a little past their end
    // so that the block has surely freed the slot.
    function int live_in_slice(int slice);
      int count;
      count = 0;
      foreach (streams[i]) begin
        if (streams[i].t_end >= 0 && now - streams[i].t_end > 40)
          continue;
        if (stream_slice(streams[i]) == slice || stream_slice(streams[i]) < 0)
          count++;
      end
      return count;
    endfunction

    function bit rotation_certain();
      for (int s = 0; s < 4; s++)
        if (live_in_slice(s) >= STREAM_CAP)
          return 0;
      return 1;
    endfunction


    function int live_streams();
      int count;
      count = 0;
      foreach (streams[i])
        if ((streams[i].t_end < 0))
          count++;
      return count;
    endfunction

    function int stuck_in_slice(int slice);
      int count;
      count = 0;
      foreach (streams[i])
        if ((streams[i].t_end < 0) && streams[i].stuck && streams[i].slice == slice)
          count++;
      return count;
    endfunction

    function bit all_streams_done();
      foreach (streams[i])
        if ((streams[i].t_end < 0) && !streams[i].stuck)
          return 0;
      return groups.size() == 0;
    endfunction

    function stream_rec last_stream();
      if (streams.size() == 0)
        return null;
      return streams[streams.size() - 1];
    endfunction

    // Install transfer
    function void on_install(addr_t base, bit [7:0] stride_bits, bit [15:0] length_bits);
      int stride;
      int length;
      stream_rec stream;
      stride = int'($signed(stride_bits));
      length = int'(length_bits);
      if (!install_legal(stride, length)) begin
        ins_rejects++;
        sticky_reject = 1;
        // Whether a dropped install moves the rotation is not stated, so the
        // next install starts a new chain whose first slice is learned.
        chain++;
        chain_length[chain] = 0;
        chain_anchor[chain] = -1;
        if (verbose)
          $display("[%0d] install rejected base %h stride %0d length %0d", now, base, stride, length);
        return;
      end
      // With a slice that may be full the block skips it, so the slice of
      // this install is learned from its first request.
      if (!rotation_certain()) begin
        chain++;
        chain_length[chain] = 0;
        chain_anchor[chain] = -1;
      end
      installs++;
      stream = new(serial, base, stride, length, now);
      serial++;
      stream.chain = chain;
      stream.chain_position = chain_length[chain];
      chain_length[chain]++;
      streams.push_back(stream);
      foreach (stream.lines[i])
        copies[stream.lines[i].addr].push_back(stream.lines[i]);
      if (turn_channel >= 0) begin
        stream.turn_waiting = channel_of(base) == turn_channel;
        stream.turn_from = now + TURN_READY_CYCLES;
      end
      if (verbose)
        $display("[%0d] install %0d base %h stride %0d length %0d slice %0d", now, stream.serial, base, stride, length,
                 predicted_slice(stream));
    endfunction

    // A copy not yet requested, of a live stream of the slice; a stream
    // whose slice is still unknown may be it when the rotation allows
    function line_rec unrequested_copy(addr_t addr, int slice);
      if (!copies.exists(addr))
        return null;
      for (int i = 0; i < copies[addr].size(); i++)
        if (copies[addr][i].t_request < 0 && copies[addr][i].owner.t_end < 0 && copies[addr][i].owner.slice == slice)
          return copies[addr][i];
      for (int i = 0; i < copies[addr].size(); i++) begin
        int predicted;
        if (copies[addr][i].t_request >= 0 || copies[addr][i].owner.t_end >= 0 || copies[addr][i].owner.slice >= 0)
          continue;
        predicted = predicted_slice(copies[addr][i].owner);
        if (predicted == slice || predicted < 0)
          return copies[addr][i];
      end
      return null;
    endfunction

    // Request on channel c
    function void on_request(int c, addr_t addr, bit [15:0] tag);
      int slice;
      line_rec found;
      total_requests++;
      if (req_credits[c] < 1)
        fail($sformatf("request on channel %0d for %h without a credit", c, addr));
      req_credits[c]--;
      if (channel_of(addr) != c)
        fail($sformatf("request for %h on channel %0d, its channel is %0d", addr, c, channel_of(addr)));
      if (outstanding.exists(tag))
        fail($sformatf("request tag %h on channel %0d is already outstanding (%s)", tag, c, describe(outstanding[tag])));
      slice = int'(tag[15:14]);
      found = unrequested_copy(addr, slice);
      if (found == null) begin
        fail($sformatf("request for %h tag %h (slice %0d) on channel %0d is for no unrequested line of a live stream in that slice",
                       addr, tag, slice, c));
        return;
      end
      if (found.owner.slice < 0)
        confirm_slice(found.owner, slice);
      found.t_request = now;
      found.channel = c;
      found.tag = tag;
      outstanding[tag] = found;
      if (turn_channel >= 0)
        check_turn(found, slice, c);
      if (verbose)
        $display("[%0d] request ch%0d tag %h %s", now, c, tag, describe(found));
    endfunction

    // Turns on one channel. While every request of a slice goes to one
    // channel, a stream that is ready there is requested before any other
    // stream of the slice is requested twice. Until its first request the
    // slice of a stream is unknown, so its wait fails only once every slice
    // has requested some stream twice. A request on another channel ends
    // every wait that its slice may hold.
    function void check_turn(line_rec line, int slice, int c);
      stream_rec stream;
      int held [4][4];
      stream = line.owner;
      if (c != turn_channel) begin
        turn_other_requests++;
        foreach (streams[i])
          if (streams[i].slice == slice || streams[i].slice < 0)
            end_wait(streams[i]);
        return;
      end
      pool_lines_held(held);
      foreach (streams[i]) begin
        stream_rec waiting;
        waiting = streams[i];
        if (waiting == stream || !waiting.turn_waiting || now < waiting.turn_from)
          continue;
        if (waiting.slice >= 0 && waiting.slice != slice)
          continue;
        if (!turn_ready(waiting, held)) begin
          end_wait(waiting);
          continue;
        end
        if (waiting.turn_passed.exists(stream.serial)) begin
          if (waiting.slice >= 0) begin
            fail($sformatf("stream %0d of slice %0d was requested twice on channel %0d while stream %0d waited there with its line %0d",
                           stream.serial, slice, c, waiting.serial, next_unrequested(waiting)));
            end_wait(waiting);
            continue;
          end
          waiting.turn_twice[slice] = 1'b1;
          if (&waiting.turn_twice) begin
            fail($sformatf("stream %0d waited for its first request on channel %0d while every slice requested one of its streams twice",
                           waiting.serial, c));
            end_wait(waiting);
          end
          continue;
        end
        waiting.turn_passed[stream.serial] = 1;
        if (waiting.slice >= 0)
          turn_passes++;
      end
      if (stream.turn_waiting && now >= stream.turn_from) begin
        if (line.index == 0)
          turn_first_waits++;
        else begin
          turn_waits++;
          if (stream.turn_passed.num() > turn_longest)
            turn_longest = stream.turn_passed.num();
        end
      end
      end_wait(stream);
      stream.turn_waiting = turn_ready(stream, held);
      stream.turn_from = now;
    endfunction

    function void end_wait(stream_rec stream);
      stream.turn_waiting = 0;
      stream.turn_passed.delete();
      stream.turn_twice = 4'd0;
    endfunction

    function int next_unrequested(stream_rec stream);
      for (int i = 0; i < stream.length; i++)
        if (stream.lines[i].t_request < 0)
          return i;
      return -1;
    endfunction

    // The stream is surely ready on the checked channel
    function bit turn_ready(stream_rec stream, int held[4][4]);
      int next;
      if (stream.t_end >= 0 || stream.stuck)
        return 0;
      next = next_unrequested(stream);
      if (next < 0 || channel_of(stream.lines[next].addr) != turn_channel)
        return 0;
      if (next - stream.next_out > TURN_WINDOW_LIMIT)
        return 0;
      for (int s = 0; s < 4; s++)
        for (int bank = 0; bank < 4; bank++)
          if ((stream.slice < 0 || stream.slice == s) && held[s][bank] > TURN_BANK_LIMIT)
            return 0;
      return 1;
    endfunction

    // Pool lines that each slice's streams hold in each bank, by their tags
    function void pool_lines_held(output int held[4][4]);
      for (int s = 0; s < 4; s++)
        for (int bank = 0; bank < 4; bank++)
          held[s][bank] = 0;
      foreach (streams[i]) begin
        stream_rec stream;
        stream = streams[i];
        if (stream.slice < 0 || stream.t_end >= 0)
          continue;
        for (int j = stream.next_out; j < stream.length && stream.lines[j].t_request >= 0; j++)
          held[stream.slice][stream.lines[j].tag[13:12]]++;
      end
    endfunction

    function void confirm_slice(stream_rec stream, int slice);
      int predicted;
      predicted = predicted_slice(stream);
      if (predicted >= 0 && predicted != slice)
        fail($sformatf("install %0d (base %h) went to slice %0d, the rotation gives slice %0d",
                       stream.serial, stream.base, slice, predicted));
      if (predicted < 0)
        chain_anchor[stream.chain] = ((slice - stream.chain_position) % 4 + 4) % 4;
      stream.slice = slice;
    endfunction

    // Returns at the pins in this cycle, after the collision rule
    function void on_returns(bit valid[4], bit [15:0] tag[4], bit poison[4], data_t data[4]);
      bit [3:0] taken_slices;
      taken_slices = 0;
      for (int c = 0; c < 4; c++) begin
        int slice;
        if (!valid[c])
          continue;
          slice = int'(tag[c][15:14]);
        if (taken_slices[slice]) begin
          ret_collisions++;
          sticky_collision = 1;
          if (outstanding.exists(tag[c])) begin
            outstanding[tag[c]].dropped = 1;
            outstanding[tag[c]].owner.stuck = 1;
            if (verbose)
              $display("[%0d] return ch%0d dropped by collision: %s", now, c, describe(outstanding[tag[c]]));
          end
          continue;
        end
        taken_slices[slice] = 1;
        if (outstanding.exists(tag[c]) && !outstanding[tag[c]].dropped) begin
          line_rec line;
          line = outstanding[tag[c]];
          outstanding.delete(tag[c]);
          line.t_return = now;
          line.return_poison = poison[c];
          line.credits_at_return = mesh_credits[slice];
          if (data[c] != memory.data(line.addr) || poison[c] != memory.poison(line.addr))
            fail($sformatf("bench fault: return for %s does not carry the memory image", describe(line)));
          returns_taken[slice]++;
          if (in_window())
            window_returns++;
        end else begin
          strays[slice]++;
          sticky_stray[slice] = 1;
          if (verbose)
            $display("[%0d] stray return ch%0d tag %h", now, c, tag[c]);
        end
      end
    endfunction

    function bit in_window();
      return window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end);
    endfunction

    function void on_req_credit(int c);
      req_credits[c]++;
      if (req_credits[c] > REQ_CREDITS)
        fail($sformatf("bench fault: channel %0d credits above %0d", c, REQ_CREDITS));
    endfunction

    function void on_mesh_credit(int p);
      mesh_credits[p]++;
      if (mesh_credits[p] > MESH_CREDITS)
        fail($sformatf("bench fault: mesh port %0d credits above %0d", p, MESH_CREDITS));
    endfunction

    // Lookups and answers
    function void on_lookup(addr_t addr, bit [11:0] id);
      lookup_rec lookup;
      total_lookups++;
      lookup = new;
      lookup.t = now;
      lookup.addr = addr;
      lookup.id = id;
      if (copies.exists(addr)) begin
        for (int i = 0; i < copies[addr].size(); i++) begin
          lookup.copies.push_back(copies[addr][i]);
          copies[addr][i].lookups.push_back(lookup);
        end
      end
      unanswered.push_back(lookup);
      last_lookup = lookup;
      if (verbose)
        $display("[%0d] lookup %h id %h (%0d copies)", now, addr, id, lookup.copies.size());
    endfunction

    function void on_answer(bit [11:0] id, bit hit);
      lookup_rec lookup;
      int latency;
      if (unanswered.size() == 0) begin
        fail($sformatf("answer id %h hit %0d with no lookup waiting", id, hit));
        return;
      end
      lookup = unanswered.pop_front();
      latency = int'(now - lookup.t);
      if (id != lookup.id)
        fail($sformatf("answer id %h, the oldest lookup (%h at cycle %0d) has id %h", id, lookup.addr, lookup.t, lookup.id));
      if (dmd_latency < 0) begin
        dmd_latency = latency;
        if (latency < 1 || latency > DMD_LATENCY_LIMIT)
          fail($sformatf("lookup answered after %0d cycles, the limit is %0d", latency, DMD_LATENCY_LIMIT));
      end else if (latency != dmd_latency)
        fail($sformatf("lookup %h answered after %0d cycles, earlier ones after %0d", lookup.addr, latency, dmd_latency));
      lookup.answered = 1;
      lookup.hit = hit;
      if (hit) begin
        total_hits++;
        foreach (lookup.copies[i]) begin
          line_rec line;
          line = lookup.copies[i];
          if (line.owner.slice >= 0 && !line.engaged && (!(line.t_out >= 0) || line.t_out >= lookup.t)) begin
            line.engaged = 1;
            engaged[line.owner.slice].push_back(line);
          end
        end
      end
      to_judge.push_back(lookup);
      if (verbose)
        $display("[%0d] answer %h id %h hit %0d", now, lookup.addr, id, hit);
    endfunction

    function void check_answer_times();
      int limit;
      if (unanswered.size() == 0)
        return;
      limit = dmd_latency >= 0 ? dmd_latency : DMD_LATENCY_LIMIT;
      if (now - unanswered[0].t > limit) begin
        fail($sformatf("lookup %h id %h of cycle %0d has no answer after %0d cycles",
                       unanswered[0].addr, unanswered[0].id, unanswered[0].t, now - unanswered[0].t));
        void'(unanswered.pop_front());
      end
    endfunction

    function bit earlier_lookup_may_act(line_rec line, lookup_rec lookup);
      foreach (line.lookups[i]) begin
        lookup_rec other;
        other = line.lookups[i];
        if (other.t < lookup.t && (other.hit || !other.answered))
          return 1;
      end
      return 0;
    endfunction

    // The line is surely held and surely not sent when the lookup reaches
    // the line-state stage.
    function bit surely_live(line_rec line, lookup_rec lookup);
      if (line.t_request < 0 || line.t_request > lookup.t || line.dropped || line.in_group)
        return 0;
      if (!(line.t_out >= 0) || line.t_out > lookup.t + UNSURE_CYCLES)
        return 1;
      return line.out_dmd && line.t_out > lookup.t && !earlier_lookup_may_act(line, lookup);
    endfunction

    function bit early_queue_may_be_full(int slice, lookup_rec lookup);
      int count;
      count = 0;
      for (int i = 0; i < engaged[slice].size(); i++) begin
        line_rec line;
        line = engaged[slice][i];
        if (line.addr == lookup.addr)
          continue;
        if ((line.t_out >= 0) && line.t_out < lookup.t - 4)
          continue;
        foreach (line.lookups[j])
          if (line.lookups[j].hit && line.lookups[j].t <= lookup.t + dmd_latency) begin
            count++;
            break;
          end
      end
      return count >= EARLY_QUEUE_LIMIT;
    endfunction

    // The simulator's optimizer can drop a write to a variable that was
    // set to a constant further out when a call follows the write in the
    // same block, so these judgements return from small functions rather
    // than collect flags.

    // A copy that may sit sent in its slot, where a lower slot can act
    function bit copy_unsure(line_rec line, lookup_rec lookup);
      if (line.in_group)
        return 1;
      if (line.t_out >= 0 && line.t_out <= lookup.t)
        return line.out_dmd;
      if (line.t_out >= 0 && line.out_dmd && line.t_out <= lookup.t + UNSURE_CYCLES)
        return earlier_lookup_may_act(line, lookup);
      return 0;
    endfunction

    function bit slice_must_hit(lookup_rec lookup, int slice);
      foreach (lookup.copies[i])
        if (lookup.copies[i].owner.slice == slice && copy_unsure(lookup.copies[i], lookup))
          return 0;
      foreach (lookup.copies[i])
        if (lookup.copies[i].owner.slice == slice && surely_live(lookup.copies[i], lookup))
          return !early_queue_may_be_full(slice, lookup);
      return 0;
    endfunction

    function bit every_copy_gone(lookup_rec lookup);
      foreach (lookup.copies[i])
        if (lookup.copies[i].t_out < 0 || lookup.copies[i].t_out > lookup.t)
          return 0;
      return 1;
    endfunction

    function bit slice_holds(lookup_rec lookup, int slice);
      foreach (lookup.copies[i])
        if (lookup.copies[i].owner.slice == slice && (lookup.copies[i].t_out < 0 || lookup.copies[i].t_out > lookup.t))
          return 1;
      return 0;
    endfunction

    function int holding_slices(lookup_rec lookup);
      int count;
      count = 0;
      for (int p = 0; p < 4; p++)
        if (slice_holds(lookup, p))
          count++;
      return count;
    endfunction

    function bit any_slice_must_hit(lookup_rec lookup);
      for (int p = 0; p < 4; p++)
        if (slice_must_hit(lookup, p))
          return 1;
      return 0;
    endfunction

    function void judge(lookup_rec lookup);
      int slices;
      if (every_copy_gone(lookup))
        judged_miss_needed++;
      else if (any_slice_must_hit(lookup))
        judged_hit_needed++;
      else
        judged_either++;
      if (lookup.hit && every_copy_gone(lookup))
        fail($sformatf("lookup %h at cycle %0d answered hit, but %s", lookup.addr, lookup.t,
                       lookup.copies.size() == 0 ? "no stream holds the line" : "every copy had already left"));
      for (int p = 0; p < 4; p++) begin
        if (!slice_must_hit(lookup, p))
          continue;
        if (lookup.hit)
          lookup.need_early[p] = 1;
        else
          fail($sformatf("lookup %h at cycle %0d answered miss, but %s was held and not sent", lookup.addr, lookup.t,
                         describe(first_sure_copy(lookup))));
      end
      if (lookup.hit) begin
        slices = holding_slices(lookup);
        for (int p = 0; p < 4; p++)
          if (slice_holds(lookup, p)) begin
            dmd_hits_high[p]++;
            if (slices == 1)
              dmd_hits_low[p]++;
          end
        judged_hits.push_back(lookup);
      end
    endfunction

    function line_rec first_sure_copy(lookup_rec lookup);
      foreach (lookup.copies[i])
        if (surely_live(lookup.copies[i], lookup))
          return lookup.copies[i];
      return lookup.copies[0];
    endfunction

    function void judge_due(bit all);
      while (to_judge.size() > 0 && (all || now > to_judge[0].t + UNSURE_CYCLES)) begin
        lookup_rec lookup;
        lookup = to_judge.pop_front();
        if (all && now <= lookup.t + UNSURE_CYCLES)
          continue;
        judge(lookup);
      end
    endfunction

    // Mesh port output
    function void on_mesh(int p, addr_t addr, data_t data, bit poison, bit dmd);
      line_rec line;
      releases[p]++;
      if (in_window())
        window_releases++;
      if (mesh_credits[p] < 1)
        fail($sformatf("mesh port %0d sent %h without a credit", p, addr));
      else if (!dmd && mesh_credits[p] < 2)
        fail($sformatf("mesh port %0d sent in-order line %h on the last credit", p, addr));
      mesh_credits[p]--;
      if (data != memory.data(addr))
        fail($sformatf("mesh port %0d line %h carries wrong data (first word %h, expected %h)", p, addr,
                       data[63:0], memory.data(addr)));
      if (dmd)
        line = take_early(p, addr, poison);
      else
        line = take_in_order(p, addr, poison);
      if (verbose)
        $display("[%0d] mesh%0d %h dmd %0d poison %0d%s", now, p, addr, dmd, poison,
                 line == null ? "" : $sformatf(" stream %0d line %0d", line.owner.serial, line.index));
    endfunction

    function void check_poison(int p, line_rec line, bit poison);
      if (poison != line.return_poison)
        fail($sformatf("mesh port %0d poison %0d, the return of %s had poison %0d", p, poison, describe(line),
                       line.return_poison));
    endfunction

    // Two streams of one slice can hold an address. Their requests are told
    // apart only by tag, so a copy may borrow another copy's return.
    function bit borrow_return(line_rec line);
      if ((line.t_return >= 0 && !line.dropped) || !copies.exists(line.addr))
        return (line.t_return >= 0 && !line.dropped);
      for (int i = 0; i < copies[line.addr].size(); i++) begin
        line_rec other;
        other = copies[line.addr][i];
        if (other == line || other.owner.slice != line.owner.slice || (other.t_out >= 0) || other.in_group)
          continue;
        if ((other.t_return >= 0 && !other.dropped) && (other.owner.t_end < 0)) begin
          swap_request(line, other);
          return 1;
        end
      end
      return 0;
    endfunction

    function void swap_request(line_rec a, line_rec b);
      longint t_request;
      int channel;
      bit [15:0] tag;
      longint t_return;
      bit return_poison;
      bit dropped;
      int credits_at_return;
      t_request = a.t_request;
      channel = a.channel;
      tag = a.tag;
      t_return = a.t_return;
      return_poison = a.return_poison;
      dropped = a.dropped;
      credits_at_return = a.credits_at_return;
      a.t_request = b.t_request;
      a.channel = b.channel;
      a.tag = b.tag;
      a.t_return = b.t_return;
      a.return_poison = b.return_poison;
      a.dropped = b.dropped;
      a.credits_at_return = b.credits_at_return;
      b.t_request = t_request;
      b.channel = channel;
      b.tag = tag;
      b.t_return = t_return;
      b.return_poison = return_poison;
      b.dropped = dropped;
      b.credits_at_return = credits_at_return;
      if (a.t_request >= 0 && !(a.t_return >= 0 && !a.dropped) && outstanding.exists(a.tag))
        outstanding[a.tag] = a;
      if (b.t_request >= 0 && !(b.t_return >= 0 && !b.dropped) && outstanding.exists(b.tag))
        outstanding[b.tag] = b;
    endfunction

    function line_rec next_line(stream_rec stream, int from);
      for (int i = from; i < stream.length; i++)
        if (!(stream.lines[i].t_out >= 0))
          return stream.lines[i];
      return null;
    endfunction

    // The next line of a stream of the slice, at this address
    function line_rec head_at(int p, addr_t addr);
      foreach (streams[i]) begin
        line_rec head;
        if (streams[i].t_end >= 0 || streams[i].slice != p)
          continue;
        head = next_line(streams[i], streams[i].next_out);
        if (head != null && head.addr == addr)
          return head;
      end
      return null;
    endfunction

    // The line after a stream's next line, when that next line may be the
    // copy that already left early
    function line_rec after_early_head(int p, addr_t addr);
      foreach (streams[i]) begin
        line_rec head;
        line_rec following;
        if (streams[i].t_end >= 0 || streams[i].slice != p)
          continue;
        head = next_line(streams[i], streams[i].next_out);
        if (head == null || !head.in_group)
          continue;
        following = next_line(streams[i], head.index + 1);
        if (following != null && following.addr == addr)
          return following;
      end
      return null;
    endfunction

    function line_rec take_in_order(int p, addr_t addr, bit poison);
      line_rec line;
      line = head_at(p, addr);
      if (line != null) begin
        if (!borrow_return(line)) begin
          fail($sformatf("mesh port %0d sent %s in order before its return", p, describe(line)));
          return null;
        end
        if (line.in_group)
          leave_group(line);
        check_poison(p, line, poison);
        mark_out(line, 0);
        return line;
      end
      line = after_early_head(p, addr);
      if (line != null) begin
        resolve_group(next_line(line.owner, line.owner.next_out));
        if (!borrow_return(line)) begin
          fail($sformatf("mesh port %0d sent %s in order before its return", p, describe(line)));
          return null;
        end
        check_poison(p, line, poison);
        mark_out(line, 0);
        return line;
      end
      fail($sformatf("mesh port %0d sent %h in order, which is no stream's next line in slice %0d%s", p, addr, p,
                     heads_of(p)));
      return null;
    endfunction

    function string heads_of(int p);
      string text;
      int shown;
      text = " (next lines:";
      shown = 0;
      foreach (streams[i]) begin
        line_rec head;
        if (!(streams[i].t_end < 0) || streams[i].slice != p)
          continue;
        head = next_line(streams[i], streams[i].next_out);
        if (head != null && shown < 6) begin
          text = {text, $sformatf(" %h", head.addr)};
          shown++;
        end
      end
      return {text, ")"};
    endfunction

    function line_rec take_early(int p, addr_t addr, bit poison);
      line_rec candidates[$];
      if (copies.exists(addr)) begin
        for (int i = 0; i < copies[addr].size(); i++) begin
          line_rec line;
          line = copies[addr][i];
          if (line.owner.slice == p && (line.owner.t_end < 0) && !(line.t_out >= 0) && !line.in_group && line.t_request >= 0)
            candidates.push_back(line);
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("mesh port %0d sent %h early (dmd), but no stream of slice %0d holds it unsent", p, addr, p));
        return null;
      end
      if (candidates.size() == 1) begin
        if (!borrow_return(candidates[0])) begin
          fail($sformatf("mesh port %0d sent %s early before its return", p, describe(candidates[0])));
          return null;
        end
        check_poison(p, candidates[0], poison);
        mark_out(candidates[0], 1);
        return candidates[0];
      end
      begin
        early_group group;
        int returned_count;
        group = new;
        group.slice = p;
        group.addr = addr;
        group.t_out = now;
        returned_count = 0;
        foreach (candidates[i]) begin
          candidates[i].in_group = 1;
          group.candidates.push_back(candidates[i]);
          if ((candidates[i].t_return >= 0 && !candidates[i].dropped))
            returned_count++;
        end
        if (returned_count == 0)
          fail($sformatf("mesh port %0d sent %h early before any of its copies returned", p, addr));
        else if (poison != memory.poison(addr))
          fail($sformatf("mesh port %0d early line %h poison %0d, its returns had poison %0d", p, addr, poison,
                         memory.poison(addr)));
        groups.push_back(group);
      end
      return null;
    endfunction

    function int group_of(line_rec line);
      foreach (groups[i])
        foreach (groups[i].candidates[j])
          if (groups[i].candidates[j] == line)
            return i;
      return -1;
    endfunction

    function void resolve_group(line_rec line);
      int index;
      early_group group;
      longint saved_now;
      index = group_of(line);
      if (index < 0)
        return;
      group = groups[index];
      groups.delete(index);
      foreach (group.candidates[i])
        group.candidates[i].in_group = 0;
      if (!borrow_return(line))
        fail($sformatf("early line %h of slice %0d left before its return", group.addr, group.slice));
      saved_now = now;
      now = group.t_out;
      mark_out(line, 1);
      now = saved_now;
    endfunction

    function void leave_group(line_rec line);
      int index;
      early_group group;
      index = group_of(line);
      if (index < 0)
        return;
      group = groups[index];
      line.in_group = 0;
      foreach (group.candidates[i])
        if (group.candidates[i] == line) begin
          group.candidates.delete(i);
          break;
        end
      if (group.candidates.size() == 1)
        resolve_group(group.candidates[0]);
    endfunction

    function void mark_out(line_rec line, bit dmd);
      stream_rec stream;
      line.t_out = now;
      line.out_dmd = dmd;
      stream = line.owner;
      stream.out_count++;
      while (stream.next_out < stream.length && (stream.lines[stream.next_out].t_out >= 0))
        stream.next_out++;
      if (stream.out_count == stream.length) begin
        stream.t_end = now;
        if (verbose)
          $display("[%0d] stream %0d ended", now, stream.serial);
      end
      if (dmd) begin
        early_lines.push_back(line);
        check_promotion(line);
      end
    endfunction

    // A lookup answered at least a full latency before the return surely
    // reached the line-state stage first, so its line was promoted.
    function void check_promotion(line_rec line);
      int latency;
      if (dmd_latency < 0)
        return;
      foreach (line.lookups[i]) begin
        lookup_rec lookup;
        lookup = line.lookups[i];
        if (lookup.answered && lookup.hit && lookup.t >= line.owner.t_install &&
            lookup.t + dmd_latency - 1 < line.t_return + 1 && lookup.t >= line.t_request) begin
          latency = int'(line.t_out - line.t_return);
          promoted_lines++;
          if (latency > promote_latency_max)
            promote_latency_max = latency;
          if (latency > PROMOTE_LIMIT && line.credits_at_return >= 10)
            fail($sformatf("promoted %s reached the mesh %0d cycles after its return (limit %0d, %0d credits held)",
                           describe(line), latency, PROMOTE_LIMIT, line.credits_at_return));
          return;
        end
      end
    endfunction

    // Once a cycle, after all events
    function void end_cycle();
      check_answer_times();
      judge_due(0);
      if (now % 256 == 0)
        prune();
    endfunction

    function void prune();
      for (int p = 0; p < 4; p++)
        for (int i = engaged[p].size() - 1; i >= 0; i--)
          if ((engaged[p][i].t_out >= 0) && engaged[p][i].t_out < now - 200)
            engaged[p].delete(i);
      check_early_lines(0);
      for (int i = streams.size() - 1; i >= 0; i--) begin
        stream_rec stream;
        stream = streams[i];
        if ((stream.t_end < 0) || now - stream.t_end < 400)
          continue;
        if (stream_has_pending_checks(stream))
          continue;
        foreach (stream.lines[j])
          forget_copy(stream.lines[j]);
        streams.delete(i);
      end
      for (int i = judged_hits.size() - 1; i >= 0; i--)
        if (now - judged_hits[i].t > 400 && hit_checked(judged_hits[i], 0))
          judged_hits.delete(i);
    endfunction

    function bit stream_has_pending_checks(stream_rec stream);
      foreach (stream.lines[j])
        if (stream.lines[j].in_group)
          return 1;
      return 0;
    endfunction

    function void forget_copy(line_rec line);
      if (!copies.exists(line.addr))
        return;
      for (int i = 0; i < copies[line.addr].size(); i++)
        if (copies[line.addr][i] == line) begin
          copies[line.addr].delete(i);
          break;
        end
      if (copies[line.addr].size() == 0)
        copies.delete(line.addr);
    endfunction

    // Every early line needs a lookup that was answered hit
    function void check_early_lines(bit all);
      for (int i = early_lines.size() - 1; i >= 0; i--) begin
        line_rec line;
        bit justified;
        bit waiting;
        line = early_lines[i];
        justified = 0;
        waiting = 0;
        foreach (line.lookups[j]) begin
          lookup_rec lookup;
          lookup = line.lookups[j];
          if (lookup.t > line.t_out)
            continue;
          if (!lookup.answered)
            waiting = 1;
          else if (lookup.hit)
            justified = 1;
        end
        if (justified) begin
          early_lines.delete(i);
          continue;
        end
        if (waiting && !all)
          continue;
        if (!waiting)
          fail($sformatf("%s left early with no lookup answered hit before it", describe(line)));
        early_lines.delete(i);
      end
    endfunction

    // A hit promises the line at a mesh port at or after the lookup, and
    // a slice that surely held it unsent must send its copy early.
    function bit delivered_after(lookup_rec lookup);
      foreach (lookup.copies[i]) begin
        int index;
        if (lookup.copies[i].t_out >= lookup.t)
          return 1;
        index = group_of(lookup.copies[i]);
        if (index >= 0 && groups[index].t_out >= lookup.t)
          return 1;
      end
      return 0;
    endfunction

    // Copies of the slice (or of any slice) that may still leave
    function bit copies_open(lookup_rec lookup, int slice);
      foreach (lookup.copies[i])
        if ((slice < 0 || lookup.copies[i].owner.slice == slice) &&
            (lookup.copies[i].in_group || (lookup.copies[i].t_out < 0 && lookup.copies[i].owner.t_end < 0)))
          return 1;
      return 0;
    endfunction

    function bit early_in_slice(lookup_rec lookup, int slice);
      foreach (lookup.copies[i])
        if (lookup.copies[i].owner.slice == slice && lookup.copies[i].t_out >= lookup.t && lookup.copies[i].out_dmd)
          return 1;
      return 0;
    endfunction

    function bit hit_checked(lookup_rec lookup, bit final_check);
      for (int p = 0; p < 4; p++)
        if (lookup.need_early[p] && !early_in_slice(lookup, p) && (final_check || !copies_open(lookup, p))) begin
          fail($sformatf("lookup %h at cycle %0d was a hit on a line slice %0d held, but no copy left early", lookup.addr,
                         lookup.t, p));
          lookup.need_early[p] = 0;
        end
      if (delivered_after(lookup))
        return 1;
      if (!final_check && copies_open(lookup, -1))
        return 0;
      fail($sformatf("lookup %h at cycle %0d was answered hit, but the line never reached a mesh port after it",
                     lookup.addr, lookup.t));
      return 1;
    endfunction

    // End of a run, after the drain
    function void final_checks();
      judge_due(1);
      $display("lookups: %0d answered, %0d hits; %0d had to hit, %0d had to miss, %0d could go either way",
               total_lookups, total_hits, judged_hit_needed, judged_miss_needed, judged_either);
      if (unanswered.size() != 0)
        fail($sformatf("%0d lookups never answered", unanswered.size()));
      foreach (judged_hits[i])
        void'(hit_checked(judged_hits[i], 1));
      check_early_lines(1);
      foreach (groups[i])
        fail($sformatf("early line %h of slice %0d never matched a holder", groups[i].addr, groups[i].slice));
      foreach (streams[i]) begin
        stream_rec stream;
        line_rec head;
        stream = streams[i];
        if (!(stream.t_end < 0) || stream.stuck)
          continue;
        head = next_line(stream, stream.next_out);
        fail($sformatf("stream %0d (base %h stride %0d length %0d, slice %0d) did not complete: %0d of %0d lines left; next %s",
                       stream.serial, stream.base, stream.stride, stream.length, stream.slice, stream.out_count,
                       stream.length, head == null ? "none" : describe(head)));
      end
    endfunction

    // Live streams that have named their slice by a request
    function int known_in_slice(int slice);
      int count;
      count = 0;
      foreach (streams[i])
        if (streams[i].t_end < 0 && streams[i].slice == slice)
          count++;
      return count;
    endfunction

  endclass

endpackage
