// Lowest set bit of a vector, one-hot
module lowest_one #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] request,
  output reg  [WIDTH-1:0] grant
);

  reg     seen;
  integer bit_index;

  always @(*) begin
    seen = 1'b0;
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
      grant[bit_index] = request[bit_index] & ~seen;
      seen = seen | request[bit_index];
    end
  end

endmodule
