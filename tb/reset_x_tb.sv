// Control outputs after each reset, from an unknown start, with idle inputs
`timescale 1ns/1ps

// Both resets from power-up, then a ring reset alone and a clk reset alone, with both
// clocks running. checking is high from the first release to the end.
module reset_x_driver (
  output reg clk,
  output reg ring_clk,
  output reg rst_n,
  output reg ring_rst_n,
  output reg checking,
  output reg finished
);

  initial begin
    clk = 1'b0;
    forever #0.476 clk = ~clk;
  end

  // ring_clk is asynchronous to clk, so its edges are offset from clk's
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b0;
    finished = 1'b0;

    #60.13 ring_rst_n = 1'b1;
    #0.21 rst_n = 1'b1;
    checking = 1'b1;
    $display("%t: both resets released", $realtime);

    #240.0 ring_rst_n = 1'b0;
    $display("%t: ring reset alone", $realtime);
    #50.0 ring_rst_n = 1'b1;

    #200.0 rst_n = 1'b0;
    $display("%t: clk reset alone", $realtime);
    #30.0 rst_n = 1'b1;

    #300.0 finished = 1'b1;
  end

endmodule

// counts and prints unknown control bits, by name
module reset_x_monitor #(
  parameter WIDTH = 1
) (
  input wire             clk,
  input wire             checking,
  input wire             finished,
  input wire [WIDTH-1:0] control,
  input wire [WIDTH-1:0] data_unknown,
  input wire             ready
);

  string names [WIDTH];
  int unknown [WIDTH];
  int cycles;
  int shown;
  int failed;

  initial begin
    cycles = 0;
    shown = 0;
    foreach (unknown[index])
      unknown[index] = 0;
  end

  always @(negedge clk) begin
    if (checking && !finished) begin
      cycles++;
      for (int index = 0; index < WIDTH; index++)
        if ($isunknown(control[index]) || data_unknown[index]) begin
          unknown[index]++;
          if (shown < 20) begin
            shown++;
            $display("%t: %s is %b%s", $realtime, names[index], control[index],
                     data_unknown[index] ? ", and its data is unknown" : "");
          end
        end
    end
  end

  always @(posedge finished) begin
    failed = 0;
    for (int index = 0; index < WIDTH; index++)
      if (unknown[index]) begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d cycles", names[index], unknown[index], cycles);
      end
    // A level held in reset shows known outputs too, so it must have come out of it.
    if (cycles < 100)
      $error("reset x: only %0d cycles checked", cycles);
    else if (ready !== 1'b1)
      $error("reset x: the level is not ready at the end (%b)", ready);
    else if (failed)
      $error("reset x: %0d of %0d control outputs unknown after reset", failed, WIDTH);
    else
      $display("reset x: PASS, %0d control outputs known in each of %0d cycles after the first release", WIDTH, cycles);
    $finish;
  end

endmodule

module reset_x_top_tb;

  wire clk;
  wire ring_clk;
  wire rst_n;
  wire ring_rst_n;
  wire checking;
  wire finished;

  reset_x_driver u_driver (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .checking   (checking),
    .finished   (finished)
  );

  wire         ins_ready;
  wire         dmd_ready;
  wire         dmd_rsp_valid;
  wire [11:0]  dmd_rsp_id;
  wire         dmd_rsp_hit;
  wire [3:0]   mesh_valid;
  wire [45:0]  mesh_addr [4];
  wire [511:0] mesh_data [4];
  wire [3:0]   mesh_poison;
  wire [3:0]   mesh_dmd;
  wire [3:0]   req_valid;
  wire [45:0]  req_addr [4];
  wire [15:0]  req_tag [4];
  wire [15:0]  ring_out;

  // functional mode, every input idle; scan_clk stopped
  jujube_src u_dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .ins_valid     (1'b0),
    .ins_ready     (ins_ready),
    .ins_base      ('0),
    .ins_stride    ('0),
    .ins_length    ('0),
    .dmd_valid     (1'b0),
    .dmd_ready     (dmd_ready),
    .dmd_addr      ('0),
    .dmd_id        ('0),
    .dmd_rsp_valid (dmd_rsp_valid),
    .dmd_rsp_id    (dmd_rsp_id),
    .dmd_rsp_hit   (dmd_rsp_hit),
    .mesh0_valid   (mesh_valid[0]),
    .mesh0_addr    (mesh_addr[0]),
    .mesh0_data    (mesh_data[0]),
    .mesh0_poison  (mesh_poison[0]),
    .mesh0_dmd     (mesh_dmd[0]),
    .mesh0_credit  (1'b0),
    .mesh1_valid   (mesh_valid[1]),
    .mesh1_addr    (mesh_addr[1]),
    .mesh1_data    (mesh_data[1]),
    .mesh1_poison  (mesh_poison[1]),
    .mesh1_dmd     (mesh_dmd[1]),
    .mesh1_credit  (1'b0),
    .mesh2_valid   (mesh_valid[2]),
    .mesh2_addr    (mesh_addr[2]),
    .mesh2_data    (mesh_data[2]),
    .mesh2_poison  (mesh_poison[2]),
    .mesh2_dmd     (mesh_dmd[2]),
    .mesh2_credit  (1'b0),
    .mesh3_valid   (mesh_valid[3]),
    .mesh3_addr    (mesh_addr[3]),
    .mesh3_data    (mesh_data[3]),
    .mesh3_poison  (mesh_poison[3]),
    .mesh3_dmd     (mesh_dmd[3]),
    .mesh3_credit  (1'b0),
    .req0_valid    (req_valid[0]),
    .req0_addr     (req_addr[0]),
    .req0_tag      (req_tag[0]),
    .req0_credit   (1'b0),
    .req1_valid    (req_valid[1]),
    .req1_addr     (req_addr[1]),
    .req1_tag      (req_tag[1]),
    .req1_credit   (1'b0),
    .req2_valid    (req_valid[2]),
    .req2_addr     (req_addr[2]),
    .req2_tag      (req_tag[2]),
    .req2_credit   (1'b0),
    .req3_valid    (req_valid[3]),
    .req3_addr     (req_addr[3]),
    .req3_tag      (req_tag[3]),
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
    .ring_out      (ring_out)
  );

  // Control outputs: each valid and ready, the answer's hit bit and the ring word. The data
  // outputs may be unknown while their valid is low, so they are only checked while it is
  // high. scan_out is left out, since its flop need not be reset in functional mode.
  localparam CONTROL = 28;
  wire [CONTROL-1:0] data_unknown;

  assign data_unknown[0] = 1'b0;
  assign data_unknown[1] = 1'b0;
  assign data_unknown[2] = dmd_rsp_valid === 1'b1 && $isunknown(dmd_rsp_id);
  assign data_unknown[3] = 1'b0;
  for (genvar port = 0; port < 4; port++) begin : g_port
    assign data_unknown[4 + port] = mesh_valid[port] === 1'b1 &&
        $isunknown({mesh_addr[port], mesh_data[port], mesh_poison[port], mesh_dmd[port]});
    assign data_unknown[8 + port] = req_valid[port] === 1'b1 && $isunknown({req_addr[port], req_tag[port]});
  end
  assign data_unknown[CONTROL-1:12] = '0;

  reset_x_monitor #(.WIDTH(CONTROL)) u_monitor (
    .clk          (clk),
    .checking     (checking),
    .finished     (finished),
    .control      ({ring_out, req_valid, mesh_valid, dmd_rsp_hit, dmd_rsp_valid, dmd_ready, ins_ready}),
    .data_unknown (data_unknown),
    .ready        (ins_ready & dmd_ready)
  );

  initial begin
    u_monitor.names[0] = "ins_ready";
    u_monitor.names[1] = "dmd_ready";
    u_monitor.names[2] = "dmd_rsp_valid";
    u_monitor.names[3] = "dmd_rsp_hit";
    for (int port = 0; port < 4; port++) begin
      u_monitor.names[4 + port] = $sformatf("mesh%0d_valid", port);
      u_monitor.names[8 + port] = $sformatf("req%0d_valid", port);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++)
      u_monitor.names[12 + bit_index] = $sformatf("ring_out[%0d]", bit_index);
  end

endmodule

module reset_x_slice_tb;

  wire clk;
  wire ring_clk;
  wire rst_n;
  wire ring_rst_n;
  wire checking;
  wire finished;

  reset_x_driver u_driver (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .checking   (checking),
    .finished   (finished)
  );

  wire         slice_ready;
  wire         ins_credit;
  wire         dmd_rsp_valid;
  wire         dmd_rsp_hit;
  wire         req_valid;
  wire [1:0]   req_chan;
  wire [45:0]  req_addr;
  wire [13:0]  req_tag;
  wire         rel_valid;
  wire [45:0]  rel_addr;
  wire [511:0] rel_data;
  wire         rel_poison;
  wire         rel_dmd;
  wire [15:0]  ring_out;

  src_slice u_dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .slice_ready   (slice_ready),
    .ins_valid     (1'b0),
    .ins_base      ('0),
    .ins_stride    ('0),
    .ins_length    ('0),
    .ins_credit    (ins_credit),
    .dmd_valid     (1'b0),
    .dmd_addr      ('0),
    .dmd_rsp_valid (dmd_rsp_valid),
    .dmd_rsp_hit   (dmd_rsp_hit),
    .req_valid     (req_valid),
    .req_chan      (req_chan),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_credit    ('0),
    .ret_valid     (1'b0),
    .ret_tag       ('0),
    .ret_poison    (1'b0),
    .ret_data      ('0),
    .rel_valid     (rel_valid),
    .rel_addr      (rel_addr),
    .rel_data      (rel_data),
    .rel_poison    (rel_poison),
    .rel_dmd       (rel_dmd),
    .rel_credit    (1'b0),
    .ring_in       ('0),
    .ring_out      (ring_out)
  );

  // the slice's counterparts of the top's control outputs
  localparam CONTROL = 22;
  wire [CONTROL-1:0] data_unknown;

  assign data_unknown[3:0] = '0;
  assign data_unknown[4] = req_valid === 1'b1 && $isunknown({req_chan, req_addr, req_tag});
  assign data_unknown[5] = rel_valid === 1'b1 && $isunknown({rel_addr, rel_data, rel_poison, rel_dmd});
  assign data_unknown[CONTROL-1:6] = '0;

  reset_x_monitor #(.WIDTH(CONTROL)) u_monitor (
    .clk          (clk),
    .checking     (checking),
    .finished     (finished),
    .control      ({ring_out, rel_valid, req_valid, dmd_rsp_hit, dmd_rsp_valid, ins_credit, slice_ready}),
    .data_unknown (data_unknown),
    .ready        (slice_ready)
  );

  initial begin
    u_monitor.names[0] = "slice_ready";
    u_monitor.names[1] = "ins_credit";
    u_monitor.names[2] = "dmd_rsp_valid";
    u_monitor.names[3] = "dmd_rsp_hit";
    u_monitor.names[4] = "req_valid";
    u_monitor.names[5] = "rel_valid";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      u_monitor.names[6 + bit_index] = $sformatf("ring_out[%0d]", bit_index);
  end

endmodule
