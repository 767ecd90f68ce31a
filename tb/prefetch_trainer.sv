`timescale 1ns/1ps

// Prefetch trainer model: offers installs, directed or at random
package prefetch_trainer_pkg;
  import src_model_pkg::*;

  class planned_install;
    addr_t base;
    bit [7:0] stride;
    bit [15:0] length;
  endclass

  class prefetch_trainer;
    src_model model;
    prng random;

    // settings of the random installs
    int install_percent;
    int length_low;
    int length_high;

    // state
    planned_install planned[$];
    int sent;

    // drive values for the next edge
    bit valid;
    addr_t base;
    bit [7:0] stride;
    bit [15:0] length;

    function new(src_model scoreboard, prng generator);
      model = scoreboard;
      random = generator;
      install_percent = 0;
      length_low = 32;
      length_high = 160;
      valid = 0;
    endfunction

    function void plan(addr_t line, int stride_lines, int length_lines);
      planned_install item;
      item = new;
      item.base = line;
      item.stride = 8'(stride_lines);
      item.length = 16'(length_lines);
      planned.push_back(item);
    endfunction

    function void withdraw();
      planned.delete();
      valid = 0;
    endfunction

    function bit idle();
      return planned.size() == 0 && !valid;
    endfunction


    // The offer was transferred at this edge
    function void taken();
      valid = 0;
      sent++;
    endfunction

    function void step(longint now);
      if (valid)
        return;
      if (planned.size() > 0) begin
        planned_install item;
        item = planned.pop_front();
        valid = 1;
        base = item.base;
        stride = item.stride;
        length = item.length;
      end else if (install_percent > 0 && random.percent(install_percent)) begin
        valid = 1;
        base = random.address();
        stride = 8'(random.stride());
        length = 16'(random.range(length_low, length_high));
      end
    endfunction
  endclass

endpackage
