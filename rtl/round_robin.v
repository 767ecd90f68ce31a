// Round-robin pick, one-hot, starting after the previous grant
module round_robin #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] request,
  input  wire [WIDTH-1:0] previous,
  output wire [WIDTH-1:0] grant
);

  reg     [WIDTH-1:0] above;
  reg                 passed;
  integer             bit_index;

  // positions after the previous grant
  always @(*) begin
    passed = 1'b0;
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
      above[bit_index] = passed;
      passed = passed | previous[bit_index];
    end
  end

  wire [WIDTH-1:0] upper_request = request & above;
  wire [WIDTH-1:0] upper_grant;
  wire [WIDTH-1:0] any_grant;

  lowest_one #(.WIDTH(WIDTH)) u_upper (
    .request (upper_request),
    .grant   (upper_grant)
  );

  lowest_one #(.WIDTH(WIDTH)) u_any (
    .request (request),
    .grant   (any_grant)
  );

  assign grant = (|upper_request) ? upper_grant : any_grant;

endmodule
