`timescale 1ns/1ps

// Register ring master on ring_clk
package ring_master_pkg;
  import src_model_pkg::*;

  class ring_access;
    bit write;
    int hop;
    int index;
    bit [15:0] data;
    longint sent_at;
    bit complete;
    bit lost;
    bit [15:0] answer_command;
    bit [15:0] answer_data;
    longint answered_at;

    function bit [15:0] command();
      return {1'b1, write, 1'b0, 3'(hop), 7'd0, 3'(index)};
    endfunction
  endclass

  class ring_master;
    src_model model;
    longint cycle;

    ring_access queued[$];
    ring_access in_flight[$];
    bit [15:0] words[$];
    bit expect_data;
    bit [15:0] answer_command;

    // drive value for the next edge
    bit [15:0] ring_in;

    function new(src_model scoreboard);
      model = scoreboard;
      reset();
    endfunction

    // A ring reset loses every access on the ring
    function void reset();
      foreach (in_flight[i])
        in_flight[i].lost = 1;
      foreach (queued[i])
        queued[i].lost = 1;
      in_flight.delete();
      queued.delete();
      words.delete();
      expect_data = 0;
      ring_in = 0;
    endfunction

    function ring_access start(bit write, int hop, int index, bit [15:0] data);
      ring_access access;
      access = new;
      access.write = write;
      access.hop = hop;
      access.index = index;
      access.data = data;
      queued.push_back(access);
      return access;
    endfunction

    // The access whose command word the bench drives itself, in the first
    // ring cycle after a ring reset
    function void prime(ring_access access);
      access.sent_at = cycle + 1;
      in_flight.push_back(access);
      words.push_back(access.data);
    endfunction

    function bit idle();
      return queued.size() == 0 && in_flight.size() == 0 && words.size() == 0;
    endfunction

    function void check_answer(ring_access access);
      bit [15:0] expected;
      expected = access.command();
      if (access.hop <= 4) begin
        expected[13] = 1;
        expected[12:10] = 0;
        if (access.answer_command != expected)
          model.fail($sformatf("ring answer %h to command %h, expected %h", access.answer_command, access.command(),
                               expected));
      end else if (access.answer_command[13] || access.answer_command[15:14] != expected[15:14] ||
                   access.answer_command[9:0] != expected[9:0]) begin
        model.fail($sformatf("ring command %h for no station came back as %h", access.command(),
                             access.answer_command));
      end
      if ((access.write || access.hop > 4) && access.answer_data != access.data)
        model.fail($sformatf("ring data %h of command %h came back as %h", access.data, access.command(),
                             access.answer_data));
    endfunction

    // Sample ring_out at this edge and choose ring_in for the next one
    function void step(bit [15:0] ring_out);
      cycle++;
      if (expect_data) begin
        ring_access access;
        expect_data = 0;
        if (in_flight.size() > 0) begin
          access = in_flight.pop_front();
          access.answer_command = answer_command;
          access.answer_data = ring_out;
          access.answered_at = cycle;
          access.complete = 1;
          check_answer(access);
        end
      end else if (ring_out[15]) begin
        if (in_flight.size() == 0)
          model.fail($sformatf("ring_out carries command %h with no access on the ring", ring_out));
        answer_command = ring_out;
        expect_data = 1;
      end
      if (in_flight.size() > 0 && cycle - in_flight[0].sent_at > 40) begin
        model.fail($sformatf("ring access %h sent at ring cycle %0d never came back", in_flight[0].command(),
                             in_flight[0].sent_at));
        in_flight[0].lost = 1;
        void'(in_flight.pop_front());
      end
      if (words.size() == 0 && queued.size() > 0) begin
        ring_access access;
        access = queued.pop_front();
        access.sent_at = cycle + 1;
        in_flight.push_back(access);
        words.push_back(access.command());
        words.push_back(access.data);
      end
      ring_in = words.size() > 0 ? words.pop_front() : 16'd0;
    endfunction
  endclass

endpackage
