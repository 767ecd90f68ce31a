// Static 2:1 clock mux, select = 1 gives clk1.
// The kit has no mux cell, so an AND-OR cell with an inverted select is used.
// The select is a mode pin that does not change while either clock runs.
module cell_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
