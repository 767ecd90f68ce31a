// Return crossbar between the four scheduler channels and the four slices.
// Each channel's return is registered at the notch, switched to the slice that
// its tag's top two bits name, and registered once more for that slice. The
// scheduler must never send two returns for one slice in a cycle. If it does,
// the lower channel wins and the others are dropped and counted for the head.
module ret_xbar (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // channel returns from the pins
  input  wire [3:0]    ret_valid,
  input  wire [63:0]   ret_tag,
  input  wire [3:0]    ret_poison,
  input  wire [2047:0] ret_data,

  // one return per slice
  output wire [3:0]    slice_valid,
  output wire [55:0]   slice_tag,
  output wire [3:0]    slice_poison,
  output wire [2047:0] slice_data,

  // returns dropped in a collision
  output wire [1:0]    dropped
);

  // port registers
  reg [3:0]    channel_valid;
  reg [63:0]   channel_tag;
  reg [3:0]    channel_poison;
  reg [2047:0] channel_data;
  reg          running;

  always @(posedge clk) begin
    channel_valid <= ret_valid;
    channel_tag <= ret_tag;
    channel_poison <= ret_poison;
    channel_data <= ret_data;
  end

  // returns captured in a reset cycle are ignored
  always @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // requests by slice and channel
  // The select ignores running, which only gates the valid bits and the
  // clock gates, so that it stays off the 512-bit select trees.
  reg [3:0] request [0:3];
  reg [3:0] grant [0:3];
  integer   slice_index;
  integer   channel_index;

  always @(*) begin
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
      for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1)
        request[slice_index][channel_index] = channel_valid[channel_index] & (channel_tag[16*channel_index+14 +: 2] == slice_index[1:0]);
      grant[slice_index][0] = request[slice_index][0];
      grant[slice_index][1] = request[slice_index][1] & ~request[slice_index][0];
      grant[slice_index][2] = request[slice_index][2] & ~|request[slice_index][1:0];
      grant[slice_index][3] = request[slice_index][3] & ~|request[slice_index][2:0];
    end
  end

  wire [3:0] slice_served = {|request[3], |request[2], |request[1], |request[0]} & {4{running}};

  // collision count, a cycle behind the switch
  // The requests are registered apart from the select trees, which carry a
  // load of 512 bits each. A channel loses when a lower channel names the same
  // slice, and at most three are lost in a cycle.
  reg  [15:0] request_seen;
  reg  [1:0]  dropped_reg;
  reg  [1:0]  drop_count;
  reg  [3:0]  named;
  integer     seen_slice;

  always @(posedge clk) begin
    if (rst)
      request_seen <= 16'd0;
    else
      request_seen <= {request[3], request[2], request[1], request[0]} & {16{running}};
  end

  always @(*) begin
    drop_count = 2'd0;
    for (seen_slice = 0; seen_slice < 4; seen_slice = seen_slice + 1) begin
      named = request_seen[4*seen_slice +: 4];
      drop_count = drop_count + {1'b0, named[1] & named[0]};
      drop_count = drop_count + {1'b0, named[2] & |named[1:0]};
      drop_count = drop_count + {1'b0, named[3] & |named[2:0]};
    end
  end

  always @(posedge clk) begin
    if (rst)
      dropped_reg <= 2'd0;
    else
      dropped_reg <= drop_count;
  end

  assign dropped = dropped_reg;

  // switch and slice registers
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      reg  [511:0] data_next;
      reg  [13:0]  tag_next;
      reg          poison_next;
      reg          valid_reg;
      reg  [511:0] data_reg;
      reg  [13:0]  tag_reg;
      reg          poison_reg;
      wire         slice_clk;
      integer      source;

      always @(*) begin
        data_next = 512'd0;
        tag_next = 14'd0;
        poison_next = 1'b0;
        for (source = 0; source < 4; source = source + 1) begin
          data_next = data_next | ({512{grant[slice][source]}} & channel_data[512*source +: 512]);
          tag_next = tag_next | ({14{grant[slice][source]}} & channel_tag[16*source +: 14]);
          poison_next = poison_next | (grant[slice][source] & channel_poison[source]);
        end
      end

      always @(posedge clk) begin
        if (rst)
          valid_reg <= 1'b0;
        else
          valid_reg <= slice_served[slice];
      end

      cell_clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_served[slice]),
        .test_enable (scan_en),
        .gclk        (slice_clk)
      );

      always @(posedge slice_clk) begin
        data_reg <= data_next;
        tag_reg <= tag_next;
        poison_reg <= poison_next;
      end

      assign slice_valid[slice] = valid_reg;
      assign slice_tag[14*slice +: 14] = tag_reg;
      assign slice_poison[slice] = poison_reg;
      assign slice_data[512*slice +: 512] = data_reg;
    end
  endgenerate

endmodule
