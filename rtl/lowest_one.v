// Lowest set bit of a vector, one-hot, by a log-depth prefix OR
module lowest_one #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  function integer levels;
    input integer width;
    integer span;
    begin
      levels = 0;
      for (span = 1; span < width; span = span * 2)
        levels = levels + 1;
    end
  endfunction

  localparam LEVELS = levels(WIDTH);

  // prefix[level] holds the OR of request bits i - 2^level + 1 to i
  wire [(LEVELS+1)*WIDTH-1:0] prefix;

  assign prefix[WIDTH-1:0] = request;

  genvar level;
  genvar bit_index;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
        if (bit_index >= (1 << (level - 1))) begin : g_join
          assign prefix[level*WIDTH + bit_index] = prefix[(level-1)*WIDTH + bit_index] | prefix[(level-1)*WIDTH + bit_index - (1 << (level - 1))];
        end
        else begin : g_pass
          assign prefix[level*WIDTH + bit_index] = prefix[(level-1)*WIDTH + bit_index];
        end
      end
    end
  endgenerate

  wire [WIDTH-1:0] any_up_to = prefix[LEVELS*WIDTH +: WIDTH];

  assign grant = request & ~{any_up_to[WIDTH-2:0], 1'b0};

endmodule
