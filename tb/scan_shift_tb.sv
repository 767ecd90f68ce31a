// Scan shift through every chain of a routed level, from an unknown start
`timescale 1ns/1ps

// Shifts random bits into each scan_in and compares scan_out with them, delayed by the
// chain's length and inverted by its parity (+lengthN and +invertN, from scripts/scan_chains.py).
module scan_shift_driver #(
  parameter CHAINS = 8,
  parameter WINDOW = 256
) (
  output reg              scan_clock,
  output reg              reset_n,
  output reg [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][$];
  logic seen [CHAINS][$];
  int cycles;
  int failed;
  int wrong;
  int first_wrong;

  // first cycle whose scan_out carries the bit shifted in at cycle 0
  function automatic int first_out(int chain);
    return length[chain] - 1;
  endfunction

  // the chain's length and parity as the shifted bits show them, for the report
  function automatic string measured(int chain);
    int span = WINDOW / 2;
    for (int delay = 1; delay + span <= cycles; delay++)
      for (int parity = 0; parity < 2; parity++) begin
        bit match = 1;
        for (int cycle = cycles - span; cycle < cycles && match; cycle++)
          if (seen[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ parity[0]))
            match = 0;
        if (match)
          return $sformatf("the bits show %0d flops, %sinverting", delay, parity ? "" : "not ");
      end
    return "no length and parity fits the bits seen";
  endfunction

  // scan_mode masks both reset synchronizers, so shift must work with the resets either way
  initial begin
    scan_clock = 1'b0;
    reset_n = $test$plusargs("resets_asserted") ? 1'b0 : 1'b1;
    scan_in = '0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $error("scan shift: no length or parity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] + WINDOW > cycles)
        cycles = length[chain] + WINDOW;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain].push_back($urandom_range(1, 0));

    // shift, one bit a chain a cycle: drive, clock, then sample before the next edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #3 scan_clock = 1'b1;
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
      #2 scan_clock = 1'b0;
      #2;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first_wrong = -1;
      for (int cycle = first_out(chain); cycle < cycles; cycle++)
        if (seen[chain][cycle] !== (pattern[chain][cycle - first_out(chain)] ^ invert[chain][0])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      if (wrong == 0) begin
        $display("chain %0d: PASS, %0d flops, %sinverting, %0d bits compared", chain, length[chain],
                 invert[chain] ? "" : "not ", cycles - first_out(chain));
      end else begin
        failed++;
        $display("chain %0d: FAIL, expected %0d flops, %sinverting; %0d of %0d bits wrong from cycle %0d (saw %b); %s",
                 chain, length[chain], invert[chain] ? "" : "not ", wrong, cycles - first_out(chain), first_wrong,
                 seen[chain][first_wrong], measured(chain));
      end
    end

    if (failed)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains PASS after %0d cycles, resets %s", CHAINS, cycles,
               reset_n ? "released" : "asserted");
    $finish;
  end

endmodule

module scan_shift_slice_tb;

  wire       scan_clock;
  wire       reset_n;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shift_driver u_driver (
    .scan_clock (scan_clock),
    .reset_n    (reset_n),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // In shift the top's clock muxes give scan_clk to both clock pins of the slice.
  src_slice u_dut (
    .clk           (scan_clock),
    .ring_clk      (scan_clock),
    .rst_n         (reset_n),
    .ring_rst_n    (reset_n),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .slice_ready   (),
    .ins_valid     (1'b0),
    .ins_base      ('0),
    .ins_stride    ('0),
    .ins_length    ('0),
    .ins_credit    (),
    .dmd_valid     (1'b0),
    .dmd_addr      ('0),
    .dmd_rsp_valid (),
    .dmd_rsp_hit   (),
    .req_valid     (),
    .req_chan      (),
    .req_addr      (),
    .req_tag       (),
    .req_credit    ('0),
    .ret_valid     (1'b0),
    .ret_tag       ('0),
    .ret_poison    (1'b0),
    .ret_data      ('0),
    .rel_valid     (),
    .rel_addr      (),
    .rel_data      (),
    .rel_poison    (),
    .rel_dmd       (),
    .rel_credit    (1'b0),
    .ring_in       ('0),
    .ring_out      ()
  );

endmodule

module scan_shift_top_tb;

  wire       scan_clock;
  wire       reset_n;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shift_driver u_driver (
    .scan_clock (scan_clock),
    .reset_n    (reset_n),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clk and ring_clk stay stopped, since scan_mode selects scan_clk
  jujube_src u_dut (
    .clk           (1'b0),
    .ring_clk      (1'b0),
    .scan_clk      (scan_clock),
    .rst_n         (reset_n),
    .ring_rst_n    (reset_n),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ins_valid     (1'b0),
    .ins_ready     (),
    .ins_base      ('0),
    .ins_stride    ('0),
    .ins_length    ('0),
    .dmd_valid     (1'b0),
    .dmd_ready     (),
    .dmd_addr      ('0),
    .dmd_id        ('0),
    .dmd_rsp_valid (),
    .dmd_rsp_id    (),
    .dmd_rsp_hit   (),
    .mesh0_valid   (),
    .mesh0_addr    (),
    .mesh0_data    (),
    .mesh0_poison  (),
    .mesh0_dmd     (),
    .mesh0_credit  (1'b0),
    .mesh1_valid   (),
    .mesh1_addr    (),
    .mesh1_data    (),
    .mesh1_poison  (),
    .mesh1_dmd     (),
    .mesh1_credit  (1'b0),
    .mesh2_valid   (),
    .mesh2_addr    (),
    .mesh2_data    (),
    .mesh2_poison  (),
    .mesh2_dmd     (),
    .mesh2_credit  (1'b0),
    .mesh3_valid   (),
    .mesh3_addr    (),
    .mesh3_data    (),
    .mesh3_poison  (),
    .mesh3_dmd     (),
    .mesh3_credit  (1'b0),
    .req0_valid    (),
    .req0_addr     (),
    .req0_tag      (),
    .req0_credit   (1'b0),
    .req1_valid    (),
    .req1_addr     (),
    .req1_tag      (),
    .req1_credit   (1'b0),
    .req2_valid    (),
    .req2_addr     (),
    .req2_tag      (),
    .req2_credit   (1'b0),
    .req3_valid    (),
    .req3_addr     (),
    .req3_tag      (),
    .req3_credit   (1'b0),
    .ret0_valid    (1'b0),
    .ret0_tag      ('0),
    .ret0_poison   (1'b0),
    .ret0_data     ('0),
    .ret1_valid    (1'b0),
    .ret1_tag      ('0),
    .ret1_poison   (1'b0),
    .ret1_data     ('0),
    .ret2_valid    (1'b0),
    .ret2_tag      ('0),
    .ret2_poison   (1'b0),
    .ret2_data     ('0),
    .ret3_valid    (1'b0),
    .ret3_tag      ('0),
    .ret3_poison   (1'b0),
    .ret3_data     ('0),
    .ring_in       ('0),
    .ring_out      ()
  );

endmodule
