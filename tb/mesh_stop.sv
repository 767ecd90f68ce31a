`timescale 1ns/1ps

// Mesh stop model: drains each port's lines and returns their credits
package mesh_stop_pkg;
  import src_model_pkg::*;

  class mesh_stop;
    prng random;

    // settings
    int drain_low;
    int drain_high;
    bit hold[4];

    // state
    longint due[4][$];

    // drive values for the next edge
    bit credit[4];

    function new(prng generator);
      random = generator;
      drain_low = 1;
      drain_high = 2;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < 4; p++) begin
        due[p].delete();
        hold[p] = 0;
        credit[p] = 0;
      end
    endfunction

    function void take_line(int p, longint now);
      due[p].push_back(now + random.range(drain_low, drain_high));
    endfunction


    function bit settled();
      for (int p = 0; p < 4; p++)
        if (due[p].size() != 0)
          return 0;
      return 1;
    endfunction

    function void step(longint now);
      for (int p = 0; p < 4; p++) begin
        credit[p] = 0;
        if (hold[p])
          continue;
        for (int i = 0; i < due[p].size(); i++)
          if (due[p][i] <= now + 1) begin
            credit[p] = 1;
            due[p].delete(i);
            break;
          end
      end
    endfunction
  endclass

endpackage
