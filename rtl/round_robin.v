// Round-robin pick, one-hot, starting after the previous grant
module round_robin #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] request,
  input  wire [WIDTH-1:0] previous,
  output wire [WIDTH-1:0] grant
);

  // positions after the previous grant: all bits above its one
  wire [WIDTH:0]   through = {previous, 1'b0} - {{WIDTH{1'b0}}, 1'b1};
  wire [WIDTH-1:0] above = ~through[WIDTH-1:0];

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
