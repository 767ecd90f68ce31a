// Clock-edge watch for the project's own clock-edge check (make clock-edge).
//
// Bound into every cell_clock_gate, it checks that the gated clock rises only in the time step
// in which the gate's source clock rises. A gate whose cell is clocked on the wrong edge writes
// its registers half a cycle early with the values of the same cycle; where every reader of
// those registers is gated by state, as for the descriptor table's index and lap, no port shows
// it in a zero-delay simulation, so the sign-off bench cannot see it. The watch reaches inside
// the design, which the sign-off bench may not do, so it runs only in this check.
//
// At the end it prints one line that the make target reads:
//   clock edge: GATES gates, RISES gated rises, EARLY off the source clock's rising edge
`timescale 1ns/1ps

package clock_edge_pkg;
  int gates;
  int rises;
  int early;
endpackage

module clock_edge_watch (
  input wire clk,
  input wire gclk
);
  import clock_edge_pkg::*;

  realtime source_rise = -1.0;

  initial gates++;

  always @(posedge clk)
    source_rise = $realtime;

  // A rise from X at the start, before the source clock has risen, is not judged.
  always @(posedge gclk) begin
    if (source_rise >= 0.0) begin
      rises++;
      if (source_rise != $realtime) begin
        early++;
        if (early <= 10)
          $error("clock edge: %m: gated clock rose at %0t, its source clock last rose at %0t",
                 $realtime, source_rise);
      end
    end
  end
endmodule

bind cell_clock_gate clock_edge_watch u_clock_edge_watch (.clk(clk), .gclk(gclk));

module clock_edge_report;
  import clock_edge_pkg::*;

  final
    $display("clock edge: %0d gates, %0d gated rises, %0d off the source clock's rising edge",
             gates, rises, early);
endmodule
