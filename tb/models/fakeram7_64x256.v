// Simulation model of the 64 x 256 single-port SRAM macro.
// A read (ce_in = 1, we_in = 0) presents the word on rd_out READ_LATENCY cycles
// after the cycle of the access, and a write leaves rd_out unchanged. The model
// checks its own pins: with ce_in at 1, an unknown we_in or addr_in is an error,
// and so is an unknown ce_in once the pin has been driven to a known value.
// Unknown controls also corrupt whatever they could have reached, so a bench
// that misses the error still sees X where the hardware would be undefined.
/* verilator lint_off BLKSEQ */
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  localparam READ_LATENCY = 1;
  localparam WORDS = 64;
  localparam LAST_STAGE = (READ_LATENCY > 1) ? READ_LATENCY - 2 : 0;

  reg [255:0] memory [0:WORDS-1];
  reg [255:0] stage_data [0:LAST_STAGE];
  reg         stage_valid [0:LAST_STAGE];
  reg         ce_known_once;
  reg         access_read;
  reg [255:0] access_word;
  reg         address_unknown;
  integer     index;

  initial begin
    ce_known_once = 1'b0;
    for (index = 0; index <= LAST_STAGE; index = index + 1)
      stage_valid[index] = 1'b0;
  end

  // pin checks
  always @(posedge clk) begin
    if (ce_in === 1'b0 || ce_in === 1'b1)
      ce_known_once <= 1'b1;
    if (ce_known_once && ce_in !== 1'b0 && ce_in !== 1'b1)
      $error("%m: ce_in is unknown at time %0t", $time);
    if (ce_in === 1'b1 && ^we_in === 1'bx)
      $error("%m: we_in is unknown with ce_in = 1 at time %0t", $time);
    if (ce_in === 1'b1 && ^addr_in === 1'bx)
      $error("%m: addr_in is unknown with ce_in = 1 at time %0t", $time);
  end

  // array access
  always @(posedge clk) begin
    address_unknown = (^addr_in === 1'bx);
    access_read = 1'b0;
    access_word = {256{1'bx}};

    if (ce_in === 1'b1 && we_in === 1'b0) begin
      access_read = 1'b1;
      if (!address_unknown)
        access_word = memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (address_unknown) begin
        for (index = 0; index < WORDS; index = index + 1)
          memory[index] <= {256{1'bx}};
      end
      else begin
        memory[addr_in] <= wd_in;
      end
    end
    else if (ce_in !== 1'b0) begin
      // an unknown enable may read or write, so both give X
      access_read = (we_in !== 1'b1);
      if (we_in !== 1'b0 && address_unknown) begin
        for (index = 0; index < WORDS; index = index + 1)
          memory[index] <= {256{1'bx}};
      end
      else if (we_in !== 1'b0) begin
        memory[addr_in] <= {256{1'bx}};
      end
    end

    // read pipeline
    if (READ_LATENCY == 1) begin
      if (access_read)
        rd_out <= access_word;
    end
    else begin
      stage_valid[0] <= access_read;
      stage_data[0] <= access_word;
      for (index = 1; index <= LAST_STAGE; index = index + 1) begin
        stage_valid[index] <= stage_valid[index-1];
        stage_data[index] <= stage_data[index-1];
      end
      if (stage_valid[LAST_STAGE])
        rd_out <= stage_data[LAST_STAGE];
    end
  end

endmodule
