`timescale 1ns/1ps

// Channel scheduler model: takes requests, returns credits and lines
package channel_scheduler_pkg;
  import src_model_pkg::*;

  class pending_line;
    addr_t addr;
    bit [15:0] tag;
    longint ready;
  endclass

  class forced_return;
    int channel;
    bit [15:0] tag;
    data_t data;
    bit poison;
    longint at;
    addr_t addr;
  endclass

  class channel_scheduler;
    src_model model;
    memory_image memory;
    prng random;

    // settings
    int latency_low;
    int latency_high;
    int credit_low;
    int credit_high;
    bit credit_hold[4];

    // state
    pending_line backlog[4][4][$];
    longint credit_due[4][$];
    pending_line held[addr_t][$];
    bit hold_address[addr_t];
    bit hold_every;
    forced_return forced[$];
    int taken;
    int returned;

    // drive values for the next edge
    bit ret_valid[4];
    bit [15:0] ret_tag[4];
    bit ret_poison[4];
    data_t ret_data[4];
    bit credit[4];

    function new(src_model scoreboard, memory_image image, prng generator);
      model = scoreboard;
      memory = image;
      random = generator;
      latency_low = 8;
      latency_high = 40;
      credit_low = 1;
      credit_high = 2;
      reset();
    endfunction

    // rst_n clears the scheduler's state toward the block
    function void reset();
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++)
          backlog[c][s].delete();
        credit_due[c].delete();
        credit_hold[c] = 0;
        ret_valid[c] = 0;
        ret_tag[c] = 0;
        ret_poison[c] = 0;
        ret_data[c] = 0;
        credit[c] = 0;
      end
      held.delete();
      hold_address.delete();
      forced.delete();
      hold_every = 0;
    endfunction

    function void hold(addr_t addr);
      hold_address[addr] = 1;
    endfunction

    function int held_count(addr_t addr);
      return held.exists(addr) ? held[addr].size() : 0;
    endfunction

    function bit is_held(addr_t addr);
      return held_count(addr) > 0;
    endfunction

    function int held_lines();
      int count;
      count = 0;
      foreach (held[addr])
        count += held[addr].size();
      return count;
    endfunction

    // Return a held line at exactly the given edge
    function void release_at(addr_t addr, longint at);
      forced_return item;
      pending_line line;
      if (!is_held(addr)) begin
        model.fail($sformatf("bench fault: release of %h, which the scheduler does not hold", addr));
        return;
      end
      line = held[addr].pop_front();
      if (held[addr].size() == 0)
        held.delete(addr);
      item = new;
      item.channel = channel_of(addr);
      item.tag = line.tag;
      item.data = memory.data(addr);
      item.poison = memory.poison(addr);
      item.at = at;
      item.addr = addr;
      forced.push_back(item);
    endfunction

    // Give every held line back to the ordinary return queues
    function void release_all(longint now);
      foreach (held[addr]) begin
        pending_line lines[$];
        lines = held[addr];
        foreach (lines[i]) begin
          lines[i].ready = now + random.range(latency_low, latency_high);
          backlog[channel_of(addr)][lines[i].tag[15:14]].push_back(lines[i]);
        end
      end
      held.delete();
      hold_address.delete();
      hold_every = 0;
    endfunction

    function void inject(int channel, bit [15:0] tag, data_t data, bit poison, longint at);
      forced_return item;
      item = new;
      item.channel = channel;
      item.tag = tag;
      item.data = data;
      item.poison = poison;
      item.at = at;
      forced.push_back(item);
    endfunction

    function void take_request(int c, addr_t addr, bit [15:0] tag, longint now);
      pending_line line;
      taken++;
      credit_due[c].push_back(now + random.range(credit_low, credit_high));
      line = new;
      line.addr = addr;
      line.tag = tag;
      line.ready = now + random.range(latency_low, latency_high);
      if (hold_every || hold_address.exists(addr))
        held[addr].push_back(line);
      else
        backlog[c][tag[15:14]].push_back(line);
    endfunction

    function int outstanding();
      int count;
      count = held_lines() + forced.size();
      for (int c = 0; c < 4; c++)
        for (int s = 0; s < 4; s++)
          count += backlog[c][s].size();
      return count;
    endfunction

    function bit credits_settled();
      for (int c = 0; c < 4; c++)
        if (credit_due[c].size() != 0)
          return 0;
      return 1;
    endfunction

    // The oldest line of a backlog that is ready at the edge
    function int ready_index(int c, int s, longint next_edge);
      for (int i = 0; i < backlog[c][s].size(); i++)
        if (backlog[c][s][i].ready <= next_edge)
          return i;
      return -1;
    endfunction

    function int ready_count(int c, int s, longint next_edge);
      int count;
      count = 0;
      for (int i = 0; i < backlog[c][s].size(); i++)
        if (backlog[c][s][i].ready <= next_edge)
          count++;
      return count;
    endfunction

    // The 24 ways of giving each channel a different slice
    function void permutation(int number, ref int slice_of[4]);
      int left [$];
      int rest;
      left = '{0, 1, 2, 3};
      rest = number;
      for (int c = 0; c < 4; c++) begin
        int pick;
        pick = rest % (4 - c);
        rest = rest / (4 - c);
        slice_of[c] = left[pick];
        left.delete(pick);
      end
    endfunction

    // Compute what the pins carry at the next edge
    function void step(longint now);
      longint next_edge;
      bit [3:0] busy_channel;
      bit [3:0] busy_slice;
      next_edge = now + 1;
      busy_channel = 0;
      busy_slice = 0;
      for (int c = 0; c < 4; c++) begin
        ret_valid[c] = 0;
        ret_tag[c] = 0;
        ret_poison[c] = 0;
        ret_data[c] = 0;
        credit[c] = 0;
      end

      // forced returns, strays and collisions first
      for (int i = forced.size() - 1; i >= 0; i--) begin
        forced_return item;
        item = forced[i];
        if (item.at > next_edge)
          continue;
        if (item.at < next_edge)
          model.fail($sformatf("bench fault: forced return of tag %h missed its cycle %0d", item.tag, item.at));
        ret_valid[item.channel] = 1;
        ret_tag[item.channel] = item.tag;
        ret_poison[item.channel] = item.poison;
        ret_data[item.channel] = item.data;
        busy_channel[item.channel] = 1;
        busy_slice[item.tag[15:14]] = 1;
        forced.delete(i);
        returned++;
      end

      // Ordinary returns: at most one a channel and one a slice. Of the
      // matchings that return the most lines, take the one that drains the
      // longest queues, so that later cycles can still return four.
      begin
        int waiting [4][4];
        int best_score;
        int best [4];
        int first;
        for (int c = 0; c < 4; c++)
          for (int s = 0; s < 4; s++)
            waiting[c][s] = busy_channel[c] || busy_slice[s] ? 0 : ready_count(c, s, next_edge);
        best_score = -1;
        first = random.below(24);
        for (int k = 0; k < 24; k++) begin
          int slice_of [4];
          int score;
          permutation((first + k) % 24, slice_of);
          score = 0;
          for (int c = 0; c < 4; c++)
            if (waiting[c][slice_of[c]] > 0)
              score += 1000 + waiting[c][slice_of[c]];
          if (score > best_score) begin
            best_score = score;
            best = slice_of;
          end
        end
        for (int c = 0; c < 4; c++) begin
          int s;
          int index;
          pending_line line;
          s = best[c];
          if (waiting[c][s] == 0)
            continue;
          index = ready_index(c, s, next_edge);
          line = backlog[c][s][index];
          backlog[c][s].delete(index);
          ret_valid[c] = 1;
          ret_tag[c] = line.tag;
          ret_poison[c] = memory.poison(line.addr);
          ret_data[c] = memory.data(line.addr);
          returned++;
        end
      end

      // credit pulses, one a channel a cycle
      for (int c = 0; c < 4; c++) begin
        if (credit_hold[c])
          continue;
        for (int i = 0; i < credit_due[c].size(); i++)
          if (credit_due[c][i] <= next_edge) begin
            credit[c] = 1;
            credit_due[c].delete(i);
            break;
          end
      end
    endfunction
  endclass

endpackage
