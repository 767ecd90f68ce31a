// Slice status registers 2 to 7 for the ring station, in the clk domain
module slice_status #(
  parameter STREAMS = 28
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               return_valid,
  input  wire               fill_accept,
  input  wire               released,
  input  wire               answer_hit,
  input  wire [STREAMS-1:0] live,
  output wire [95:0]        status
);

  reg        stray;
  reg [15:0] returns;
  reg [15:0] releases;
  reg [15:0] hits;
  reg [15:0] strays;
  reg [5:0]  live_streams;

  wire stray_return = return_valid & ~fill_accept;

  // live slot count
  reg     [5:0] live_sum;
  integer slot;

  always @(*) begin
    live_sum = 6'd0;
    for (slot = 0; slot < STREAMS; slot = slot + 1)
      live_sum = live_sum + {5'd0, live[slot]};
  end

  always @(posedge clk) begin
    if (rst) begin
      stray <= 1'b0;
      returns <= 16'd0;
      releases <= 16'd0;
      hits <= 16'd0;
      strays <= 16'd0;
      live_streams <= 6'd0;
    end
    else begin
      stray <= stray | stray_return;
      returns <= returns + {15'd0, fill_accept};
      releases <= releases + {15'd0, released};
      hits <= hits + {15'd0, answer_hit};
      strays <= strays + {15'd0, stray_return};
      live_streams <= live_sum;
    end
  end

  assign status = {10'd0, live_streams, strays, hits, releases, returns, 15'd0, stray};

endmodule
