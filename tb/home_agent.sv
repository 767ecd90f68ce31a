`timescale 1ns/1ps

// Home agent model: sends demand lookups; the model checks the answers
package home_agent_pkg;
  import src_model_pkg::*;

  class planned_lookup;
    addr_t addr;
    longint at;
  endclass

  class home_agent;
    src_model model;
    prng random;

    // settings
    int lookup_percent;

    // state
    planned_lookup planned[$];
    bit [11:0] next_id;
    int sent;

    // drive values for the next edge
    bit valid;
    addr_t addr;
    bit [11:0] id;

    function new(src_model scoreboard, prng generator);
      model = scoreboard;
      random = generator;
      lookup_percent = 0;
      next_id = 0;
      reset();
    endfunction

    // rst_n clears the home agent's state toward the block
    function void reset();
      planned.delete();
      valid = 0;
      addr = 0;
      id = 0;
      lookup_percent = 0;
    endfunction

    // A lookup offered first at the given edge (or as soon as possible)
    function void plan(addr_t line, longint at);
      planned_lookup item;
      int position;
      item = new;
      item.addr = line;
      item.at = at;
      position = planned.size();
      while (position > 0 && planned[position - 1].at > at)
        position--;
      planned.insert(position, item);
    endfunction

    function bit idle();
      return planned.size() == 0 && !valid;
    endfunction

    // Lines that a live stream holds, lines near its release point, lines
    // just sent, and addresses that no stream holds
    function addr_t pick_address();
      int choice;
      choice = random.below(100);
      if (choice < 65 && model.streams.size() > 0) begin
        stream_rec stream;
        stream = model.streams[random.below(model.streams.size())];
        if (stream.t_end < 0 && !stream.stuck) begin
          line_rec held [$];
          int index;
          for (int i = stream.next_out; i < stream.length && i < stream.next_out + 32; i++)
            if (stream.lines[i].t_request >= 0 && stream.lines[i].t_out < 0)
              held.push_back(stream.lines[i]);
          if (choice < 40 && held.size() > 0)
            return held[random.below(held.size())].addr;
          if (choice < 50)
            index = stream.next_out + random.below(24);
          else
            index = stream.next_out - 1 - random.below(4);
          if (index >= 0 && index < stream.length)
            return stream.lines[index].addr;
        end
      end
      return random.address();
    endfunction

    // The offer was transferred at this edge
    function void taken();
      valid = 0;
      sent++;
    endfunction

    function void step(longint now);
      if (valid)
        return;
      if (planned.size() > 0 && planned[0].at <= now + 1) begin
        planned_lookup item;
        item = planned.pop_front();
        valid = 1;
        addr = item.addr;
      end else if (lookup_percent > 0 && random.percent(lookup_percent)) begin
        valid = 1;
        addr = pick_address();
      end
      if (valid) begin
        id = next_id;
        next_id = next_id + 1;
      end
    endfunction
  endclass

endpackage
