// One ring station alone: the first copy after a reset of each receiving side
`timescale 1ns/1ps
module ring_station_copy_tb;
  localparam real CLK_PERIOD = 0.952;
  localparam real RING_PERIOD = 5.0;
  localparam int  COPY_CYCLES = 10;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst = 1'b1;
  reg         ring_rst = 1'b1;
  reg  [15:0] ring_in = 16'h0000;
  reg  [95:0] status = 96'd0;
  wire [15:0] ring_out;
  wire [15:0] control;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // status counts clk cycles, so a copy's age reads off its value
  always @(posedge clk) status <= status + 96'd1;

  ring_station dut (
    .ring_clk (ring_clk),
    .ring_rst (ring_rst),
    .clk      (clk),
    .rst      (rst),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .control  (control),
    .status   (status)
  );

  task automatic write_control(input [15:0] value);
    @(posedge ring_clk) #0.1 ring_in = 16'hC000;
    @(posedge ring_clk) #0.1 ring_in = value;
    @(posedge ring_clk) #0.1 ring_in = 16'h0000;
  endtask

  // a read of status word 2 (bits 15:0) as it leaves the station
  task automatic read_status(output [15:0] value);
    @(posedge ring_clk) #0.1 ring_in = 16'h8002;
    @(posedge ring_clk) #0.1 ring_in = 16'h0000;
    @(posedge ring_clk) #0.1 ring_in = 16'h0000;
    value = ring_out;
  endtask

  realtime released;
  real     age;
  bit      seen;
  bit [15:0] value;
  bit [15:0] now_count;

  initial begin
    #50 rst = 1'b0;
    ring_rst = 1'b0;
    #500;

    // CONTROL 0, then a long clk reset with 5 written during it
    write_control(16'h0000);
    #300;
    @(posedge clk) rst = 1'b1;
    #100;
    write_control(16'h0005);
    #200;
    @(posedge clk) #0.1 rst = 1'b0;
    released = $realtime;
    seen = 0;
    for (int i = 0; i < 400 && !seen; i++) begin
      @(posedge clk);
      if (control == 16'h0005)
        seen = 1;
      else if (control != 16'h0001)
        $error("CONTROL copy %h after the clk reset, neither the reset value nor the ring's", control);
    end
    age = ($realtime - released) / RING_PERIOD;
    $display("RESULT control_after_clk_reset %0.1f ring cycles", age);
    if (!seen || age > COPY_CYCLES)
      $error("CONTROL did not take the ring's value within %0d ring cycles of the clk reset", COPY_CYCLES);

    // status through a ring reset of 18 cycles, read from the fourth cycle on
    #300;
    @(posedge ring_clk) #0.1 ring_rst = 1'b1;
    repeat (18) @(posedge ring_clk);
    #0.1 ring_rst = 1'b0;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      read_status(value);
      now_count = status[15:0];
      age = real'(16'(now_count - value)) * CLK_PERIOD / RING_PERIOD;
      if (value == 16'h0000)
        $display("RESULT status_read %0d after the ring reset: 0", i);
      else begin
        $display("RESULT status_read %0d after the ring reset: %0d, %0.1f ring cycles old", i, value, age);
        if (age > COPY_CYCLES)
          $error("a status read after the ring reset returned a value %0.1f ring cycles old", age);
      end
    end
    $finish;
  end
endmodule
