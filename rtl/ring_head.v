// Head of the register ring and the spine's own registers. The ring enters
// through a port register and a delay, passes the head's station and a forward
// register, and goes on to slice 0.
// The word that comes back from the last slice leaves through the output
// register. The head counts return collisions, installs and rejected installs
// in the clk domain, and its station copies them to the ring.
module ring_head (
  input  wire        clk,
  input  wire        rst,
  input  wire        ring_clk,
  input  wire        ring_rst,

  // ring pins and the ring through the slices
  input  wire [15:0] ring_in,
  output wire [15:0] ring_out,
  output wire [15:0] ring_to_slices,
  input  wire [15:0] ring_from_slices,

  // events and state from the spine
  input  wire [1:0]  collisions,
  input  wire        installed,
  input  wire        rejected,
  input  wire        all_ready,

  // CONTROL.INS_ENABLE in the clk domain
  output wire        ins_enable
);

  // ring port registers
  reg [15:0] ring_in_pin;
  reg [15:0] ring_out_reg;

  always @(posedge ring_clk) begin
    ring_in_pin <= ring_in;
  end

  // The station is held for two edges after ring_rst_n rises, by the reset
  // synchronizer. The pin register and this delay, neither of them reset, give
  // ring_in the same two edges, so the word sampled with the first high
  // ring_rst_n reaches the station in its first cycle out of reset, and every
  // earlier word meets the station in reset.
  reg [15:0] ring_in_delay;

  always @(posedge ring_clk) begin
    ring_in_delay <= ring_in_pin;
  end

  always @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_reg <= 16'h0000;
    else
      ring_out_reg <= ring_from_slices;
  end

  assign ring_out = ring_out_reg;

  // The slices leave ring reset two ring_clk cycles after the spine, and a slice
  // takes its ring input straight into its station. This register holds a command
  // sent in the first cycle after a ring reset until slice 0 is out of reset.
  wire [15:0] station_out;
  reg  [15:0] ring_forward;

  always @(posedge ring_clk) begin
    if (ring_rst)
      ring_forward <= 16'h0000;
    else
      ring_forward <= station_out;
  end

  assign ring_to_slices = ring_forward;

  // status and counters
  reg        ret_collision;
  reg        ins_reject;
  reg [15:0] ret_collisions;
  reg [15:0] installs;
  reg [15:0] ins_rejects;

  always @(posedge clk) begin
    if (rst) begin
      ret_collision <= 1'b0;
      ins_reject <= 1'b0;
      ret_collisions <= 16'd0;
      installs <= 16'd0;
      ins_rejects <= 16'd0;
    end
    else begin
      if (collisions != 2'd0)
        ret_collision <= 1'b1;
      if (rejected)
        ins_reject <= 1'b1;
      ret_collisions <= ret_collisions + {14'd0, collisions};
      installs <= installs + {15'd0, installed};
      ins_rejects <= ins_rejects + {15'd0, rejected};
    end
  end

  wire [15:0] status_word = {13'd0, all_ready, ins_reject, ret_collision};

  // CONTROL bits 15:1 have no function in the head
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] control;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ins_enable = control[0];

  ring_station u_station (
    .ring_clk (ring_clk),
    .ring_rst (ring_rst),
    .clk      (clk),
    .rst      (rst),
    .ring_in  (ring_in_delay),
    .ring_out (station_out),
    .control  (control),
    .status   ({32'd0, ins_rejects, installs, ret_collisions, status_word})
  );

endmodule
