// Stream buffer: four banks of 64 lines, each bank a pair of 64 x 256 SRAMs
// holding the low and high halves of a line. An accepted return is written
// one cycle after its state check, from the write register that the bypass
// also reads. The release arbiter never reads the bank that is being written.
module stream_buf (
  input  wire         clk,
  input  wire         rst,

  // accepted return, written in the next cycle
  input  wire         fill_accept,
  input  wire [7:0]   fill_line,
  input  wire [511:0] fill_data,

  // write register
  output reg          write_enable,
  output wire [1:0]   write_bank,
  output reg  [511:0] write_data,

  // read in this cycle, data in the next
  input  wire         read_enable,
  input  wire [7:0]   read_line,
  output wire [511:0] read_data
);

  reg [7:0] write_line;
  reg [1:0] read_bank;

  always @(posedge clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= fill_accept;
  end

  always @(posedge clk) begin
    write_line <= fill_line;
    write_data <= fill_data;
    read_bank <= read_line[7:6];
  end

  assign write_bank = write_line[7:6];

  wire [2047:0] bank_data;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire       write_here = write_enable & (write_bank == bank);
      wire       read_here = read_enable & (read_line[7:6] == bank);
      wire       enable = write_here | read_here;
      wire [5:0] addr = write_here ? write_line[5:0] : read_line[5:0];

      sram_64x256 u_low (
        .clk   (clk),
        .ce    (enable),
        .we    (write_here),
        .addr  (addr),
        .wdata (write_data[255:0]),
        .rdata (bank_data[bank*512 +: 256])
      );

      sram_64x256 u_high (
        .clk   (clk),
        .ce    (enable),
        .we    (write_here),
        .addr  (addr),
        .wdata (write_data[511:256]),
        .rdata (bank_data[bank*512 + 256 +: 256])
      );
    end
  endgenerate

  assign read_data = bank_data[read_bank*512 +: 512];

endmodule
