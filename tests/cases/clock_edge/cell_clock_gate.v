// Bad input of the clock-edge check (make clock-edge-case): rtl/cell_clock_gate.v with the
// change of the top's sign-off mutant 10, the clock inverted at pin CLK of the cell in
// u_slice2.u_desc_table.g_entry[30].u_index_gate alone. Every other instance is as in the RTL.
module cell_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  wire mutated = $sformatf("%m") == "jujube_src_tb.dut.u_slice2.u_desc_table.g_entry[30].u_index_gate";

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk ^ mutated),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
