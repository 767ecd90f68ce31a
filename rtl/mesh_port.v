// Release path from one slice to its mesh port, and the credit path back.
// A line crosses a mid-spine register and the port register on its way north,
// and each mesh credit crosses the port register and a mid-spine register on its
// way to the slice, which keeps the credit count.
module mesh_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // from the slice
  input  wire         rel_valid,
  input  wire [45:0]  rel_addr,
  input  wire [511:0] rel_data,
  input  wire         rel_poison,
  input  wire         rel_dmd,
  output wire         rel_credit,

  // mesh port pins
  output wire         mesh_valid,
  output wire [45:0]  mesh_addr,
  output wire [511:0] mesh_data,
  output wire         mesh_poison,
  output wire         mesh_dmd,
  input  wire         mesh_credit
);

  // mid-spine register
  reg         middle_valid;
  reg [45:0]  middle_addr;
  reg [511:0] middle_data;
  reg         middle_poison;
  reg         middle_dmd;

  always @(posedge clk) begin
    if (rst)
      middle_valid <= 1'b0;
    else
      middle_valid <= rel_valid;
    middle_addr <= rel_addr;
    middle_data <= rel_data;
    middle_poison <= rel_poison;
    middle_dmd <= rel_dmd;
  end

  // port register
  reg         port_valid;
  reg [45:0]  port_addr;
  reg [511:0] port_data;
  reg         port_poison;
  reg         port_dmd;
  wire        port_clk;

  always @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= middle_valid;
  end

  cell_clock_gate u_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always @(posedge port_clk) begin
    port_addr <= middle_addr;
    port_data <= middle_data;
    port_poison <= middle_poison;
    port_dmd <= middle_dmd;
  end

  assign mesh_valid = port_valid;
  assign mesh_addr = port_addr;
  assign mesh_data = port_data;
  assign mesh_poison = port_poison;
  assign mesh_dmd = port_dmd;

  // credit path
  reg credit_pin;
  reg credit_middle;

  always @(posedge clk) begin
    credit_pin <= mesh_credit;
  end

  // a credit captured in a reset cycle is dropped
  always @(posedge clk) begin
    if (rst)
      credit_middle <= 1'b0;
    else
      credit_middle <= credit_pin;
  end

  assign rel_credit = credit_middle;

endmodule
