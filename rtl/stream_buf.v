// Stream buffer: four banks of 64 lines, each bank a pair of 64 x 256 SRAMs
// holding the low and high halves of a line. A return waits one cycle in a
// register, which the bypass also reads, while its generation is checked, and
// is written in its fill cycle only if it names a waiting line. The release
// arbiter never reads the bank of the line in that register.
module stream_buf (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         scan_mode,

  // return in its check cycle
  input  wire         return_valid,
  input  wire [7:0]   return_line,
  input  wire [511:0] return_data,

  // return in its fill cycle, with a copy of its bank for the arbiter
  output reg          fill_valid,
  output reg  [7:0]   fill_line,
  output reg  [1:0]   fill_bank,
  output reg  [511:0] fill_data,
  input  wire         fill_accept,

  // read in this cycle, data in the next
  input  wire         read_enable,
  input  wire [7:0]   read_line,
  output wire [511:0] read_data
);

  reg [1:0] read_bank;

  always @(posedge clk) begin
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= return_valid;
  end

  always @(posedge clk) begin
    fill_line <= return_line;
    fill_bank <= return_line[7:6];
    read_bank <= read_line[7:6];
  end

  // the line data moves only with a return
  wire data_clock;

  cell_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always @(posedge data_clock) begin
    fill_data <= return_data;
  end

  wire [2047:0] bank_data;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      // The arbiter never reads the bank of a return in its fill cycle, so the
      // address can follow the return before its check is known.
      wire       fill_here = fill_valid & (fill_bank == bank);
      wire       write_here = fill_accept & fill_here;
      wire       read_here = read_enable & (read_line[7:6] == bank);
      // In test mode the SRAMs stay idle, so that shifting neither writes them nor
      // reads them from the unknown words that the chains carry.
      wire       enable = (write_here | read_here) & ~scan_mode;
      wire [5:0] addr = fill_here ? fill_line[5:0] : read_line[5:0];

      sram_64x256 u_low (
        .clk   (clk),
        .ce    (enable),
        .we    (write_here),
        .addr  (addr),
        .wdata (fill_data[255:0]),
        .rdata (bank_data[bank*512 +: 256])
      );

      sram_64x256 u_high (
        .clk   (clk),
        .ce    (enable),
        .we    (write_here),
        .addr  (addr),
        .wdata (fill_data[511:256]),
        .rdata (bank_data[bank*512 + 256 +: 256])
      );
    end
  endgenerate

  assign read_data = bank_data[read_bank*512 +: 512];

endmodule
