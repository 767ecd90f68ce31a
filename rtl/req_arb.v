// Request arbiter between the four slices and the scheduler's four channels.
// Each channel has one queue of 16 entries that takes up to four requests a
// cycle, one from each slice, placed in slice order. A queue sends its oldest
// entry while the scheduler's credits last, and the entry's slice gets its
// credit for that channel back as the entry leaves. Each slice holds 4 credits
// per channel, so a queue can never overflow.
module req_arb (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // slice requests
  input  wire [3:0]    slice_valid,
  input  wire [7:0]    slice_chan,
  input  wire [183:0]  slice_addr,
  input  wire [55:0]   slice_tag,
  output wire [15:0]   slice_credit,

  // scheduler channels
  output wire [3:0]    req_valid,
  output wire [183:0]  req_addr,
  output wire [63:0]   req_tag,
  input  wire [3:0]    req_credit
);

  localparam ENTRY_BITS = 62;
  localparam SCHEDULER_CREDITS = 4'd8;

  // slice input registers
  reg [3:0]   in_valid;
  reg [7:0]   in_chan;
  reg [183:0] in_addr;
  reg [55:0]  in_tag;

  always @(posedge clk) begin
    if (rst)
      in_valid <= 4'd0;
    else
      in_valid <= slice_valid;
    in_chan <= slice_chan;
    in_addr <= slice_addr;
    in_tag <= slice_tag;
  end

  // entries carry the slice number in the tag
  wire [ENTRY_BITS-1:0] in_entry [0:3];

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_entry
      wire [1:0] slice_number = slice;
      assign in_entry[slice] = {in_addr[46*slice +: 46], slice_number, in_tag[14*slice +: 14]};
    end
  endgenerate

  // credit port registers
  reg [3:0] credit_pin;
  reg       running;

  always @(posedge clk) begin
    credit_pin <= req_credit;
  end

  always @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // slice credits by channel
  wire [3:0] credit_to_slice [0:3];

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      reg  [3:0]            write_pointer;
      reg  [3:0]            read_pointer;
      reg  [4:0]            count;
      reg  [3:0]            credits;
      wire [3:0]            want;
      wire [1:0]            rank [0:3];
      wire [2:0]            write_count;
      wire                  send;
      wire                  credit_in = credit_pin[channel] & running;

      // requests for this channel, ranked in slice order
      assign want[0] = in_valid[0] & (in_chan[1:0] == channel);
      assign want[1] = in_valid[1] & (in_chan[3:2] == channel);
      assign want[2] = in_valid[2] & (in_chan[5:4] == channel);
      assign want[3] = in_valid[3] & (in_chan[7:6] == channel);
      assign rank[0] = 2'd0;
      assign rank[1] = {1'b0, want[0]};
      assign rank[2] = {1'b0, want[0]} + {1'b0, want[1]};
      assign rank[3] = {1'b0, want[0]} + {1'b0, want[1]} + {1'b0, want[2]};
      assign write_count = {2'b00, want[0]} + {2'b00, want[1]} + {2'b00, want[2]} + {2'b00, want[3]};

      // four banks, entry e in bank e[1:0], row e[3:2]
      wire [16*ENTRY_BITS-1:0] entries;
      wire [ENTRY_BITS-1:0]    head = entries[ENTRY_BITS*read_pointer +: ENTRY_BITS];

      genvar bank;
      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        reg  [ENTRY_BITS-1:0] bank_data;
        wire [1:0]            bank_number = bank;
        wire [1:0]            bank_offset = bank_number - write_pointer[1:0];
        integer               source;

        always @(*) begin
          bank_data = {ENTRY_BITS{1'b0}};
          for (source = 0; source < 4; source = source + 1) begin
            if (want[source] && rank[source] == bank_offset)
              bank_data = bank_data | in_entry[source];
          end
        end

        genvar row;
        for (row = 0; row < 4; row = row + 1) begin : g_row
          reg  [ENTRY_BITS-1:0] value;
          wire                  entry_clk;
          wire [3:0]            entry_number = 4*row+bank;
          wire [3:0]            entry_distance = entry_number - write_pointer;

          // Writes fill the entries below the write count from the write pointer,
          // so the clock gate's enable does not wait for the data select.
          wire                  entry_write = entry_distance < {1'b0, write_count};

          cell_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gclk        (entry_clk)
          );

          always @(posedge entry_clk) begin
            value <= bank_data;
          end

          assign entries[ENTRY_BITS*(4*row+bank) +: ENTRY_BITS] = value;
        end
      end

      // queue and scheduler credit counts
      assign send = (count != 5'd0) & (credits != 4'd0);

      always @(posedge clk) begin
        if (rst) begin
          write_pointer <= 4'd0;
          read_pointer <= 4'd0;
          count <= 5'd0;
          credits <= SCHEDULER_CREDITS;
        end
        else begin
          write_pointer <= write_pointer + {1'b0, write_count};
          read_pointer <= read_pointer + {3'b000, send};
          count <= count + {2'b00, write_count} - {4'b0000, send};
          credits <= credits + {3'b000, credit_in} - {3'b000, send};
        end
      end

      // channel port registers
      reg                  out_valid;
      reg [ENTRY_BITS-1:0] out_entry;
      reg [3:0]            out_credit;
      wire                 out_clk;

      cell_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gclk        (out_clk)
      );

      always @(posedge out_clk) begin
        out_entry <= head;
      end

      always @(posedge clk) begin
        if (rst) begin
          out_valid <= 1'b0;
          out_credit <= 4'd0;
        end
        else begin
          out_valid <= send;
          out_credit[0] <= send & (head[15:14] == 2'd0);
          out_credit[1] <= send & (head[15:14] == 2'd1);
          out_credit[2] <= send & (head[15:14] == 2'd2);
          out_credit[3] <= send & (head[15:14] == 2'd3);
        end
      end

      assign req_valid[channel] = out_valid;
      assign req_addr[46*channel +: 46] = out_entry[61:16];
      assign req_tag[16*channel +: 16] = out_entry[15:0];
      assign credit_to_slice[channel] = out_credit;
    end
  endgenerate

  // credits regrouped by slice
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_credit
      assign slice_credit[4*slice+0] = credit_to_slice[0][slice];
      assign slice_credit[4*slice+1] = credit_to_slice[1][slice];
      assign slice_credit[4*slice+2] = credit_to_slice[2][slice];
      assign slice_credit[4*slice+3] = credit_to_slice[3][slice];
    end
  endgenerate

endmodule
