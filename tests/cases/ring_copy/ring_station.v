// ring_station of commit 017e15a, before the first-copy mend: the bad input of make ring-copy-case
// One station of the register ring. A command word with done clear and hop count
// zero is served here, and any other open command has its hop count decremented
// on the way through. Registers 0 and 1 live in the ring domain, and registers 2
// to 7 are ring-domain copies of clk-domain status. Control and status cross by
// four-phase handshakes that repeat without end, so a reset of either domain alone
// restarts the copy cleanly.
module ring_station (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        clk,
  input  wire        rst,
  input  wire [15:0] ring_in,
  output wire [15:0] ring_out,
  output wire [15:0] control,
  input  wire [95:0] status
);

  localparam CONTROL_RESET = 16'h0001;

  // ring side state
  reg        data_expected;
  reg        access_served;
  reg        access_write;
  reg [2:0]  access_index;
  reg [15:0] control_ring;
  reg [15:0] scratch;
  reg [95:0] status_ring;
  reg [15:0] ring_word;
  reg [15:0] register_value;
  reg [15:0] next_word;

  // word decode
  wire command_word = ring_in[15] & ~data_expected;
  wire command_open = command_word & ~ring_in[13];
  wire command_here = command_open & (ring_in[12:10] == 3'd0);
  wire data_read = data_expected & access_served & ~access_write;
  wire data_write = data_expected & access_served & access_write;

  // read mux
  always @(*) begin
    case (access_index)
      3'd0: register_value = control_ring;
      3'd1: register_value = scratch;
      3'd2: register_value = status_ring[15:0];
      3'd3: register_value = status_ring[31:16];
      3'd4: register_value = status_ring[47:32];
      3'd5: register_value = status_ring[63:48];
      3'd6: register_value = status_ring[79:64];
      default: register_value = status_ring[95:80];
    endcase
  end

  // outgoing word
  always @(*) begin
    next_word = ring_in;
    if (command_here)
      next_word[13] = 1'b1;
    else if (command_open)
      next_word[12:10] = ring_in[12:10] - 3'd1;
    if (data_read)
      next_word = register_value;
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      data_expected <= 1'b0;
      access_served <= 1'b0;
      access_write <= 1'b0;
      access_index <= 3'd0;
      control_ring <= CONTROL_RESET;
      scratch <= 16'h0000;
      ring_word <= 16'h0000;
    end
    else begin
      data_expected <= command_word;
      access_served <= command_here;
      access_write <= ring_in[14];
      access_index <= ring_in[2:0];
      ring_word <= next_word;
      if (data_write && access_index == 3'd0)
        control_ring <= ring_in;
      if (data_write && access_index == 3'd1)
        scratch <= ring_in;
    end
  end

  assign ring_out = ring_word;

  // control crossing, ring side sends
  reg        control_request;
  reg [15:0] control_hold;
  wire       control_acknowledge_ring;
  wire       control_start = ~control_request & ~control_acknowledge_ring & ~ring_rst;

  always @(posedge ring_clk) begin
    if (ring_rst)
      control_request <= 1'b0;
    else if (control_start)
      control_request <= 1'b1;
    else if (control_acknowledge_ring)
      control_request <= 1'b0;
  end

  // Held stable while the request is high. After a reset of either side the
  // hold register changes no sooner than one ring_clk cycle after the request
  // falls, which is longer than the three clk cycles in which the clk side can
  // still see the old request.
  always @(posedge ring_clk) begin
    if (control_start)
      control_hold <= control_ring;
  end

  // control crossing, clk side receives
  reg        control_acknowledge;
  reg [15:0] control_clk;
  wire       control_request_clk;

  always @(posedge clk) begin
    if (rst) begin
      control_acknowledge <= 1'b0;
      control_clk <= CONTROL_RESET;
    end
    else begin
      control_acknowledge <= control_request_clk;
      if (control_request_clk && !control_acknowledge)
        control_clk <= control_hold;
    end
  end

  cell_sync u_control_request_sync (
    .clk (clk),
    .d   (control_request),
    .q   (control_request_clk)
  );

  cell_sync u_control_acknowledge_sync (
    .clk (ring_clk),
    .d   (control_acknowledge),
    .q   (control_acknowledge_ring)
  );

  assign control = control_clk;

  // status crossing, clk side sends
  // After a clk reset the sender waits 32 cycles before it raises the request
  // again. A request dropped by the reset can still be seen for up to three
  // ring_clk cycles, and the hold register must not change under that capture.
  reg        status_request;
  reg [95:0] status_hold;
  reg [4:0]  status_guard;
  wire       status_guard_done = &status_guard;
  wire       status_acknowledge_clk;
  wire       status_start = ~status_request & ~status_acknowledge_clk & status_guard_done & ~rst;

  always @(posedge clk) begin
    if (rst)
      status_guard <= 5'd0;
    else if (!status_guard_done)
      status_guard <= status_guard + 5'd1;
  end

  always @(posedge clk) begin
    if (rst)
      status_request <= 1'b0;
    else if (status_start)
      status_request <= 1'b1;
    else if (status_acknowledge_clk)
      status_request <= 1'b0;
  end

  always @(posedge clk) begin
    if (status_start)
      status_hold <= status;
  end

  // status crossing, ring side receives
  reg  status_acknowledge;
  wire status_request_ring;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      status_acknowledge <= 1'b0;
      status_ring <= 96'd0;
    end
    else begin
      status_acknowledge <= status_request_ring;
      if (status_request_ring && !status_acknowledge)
        status_ring <= status_hold;
    end
  end

  cell_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_ring)
  );

  cell_sync u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_clk)
  );

endmodule
