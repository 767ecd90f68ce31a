// Install distribution. Each slice reports its free stream slots by credit
// pulses, and the spine keeps a free count per slice. A legal install goes to
// the next slice, in rotation after the last one served, that has a free slot,
// and an illegal one is taken and dropped. ins_ready is computed a cycle ahead
// and counts the install that may be taken while it is shown, so every install
// that it lets in finds a slot.
module ins_spine (
  input  wire         clk,
  input  wire         rst,

  // install pins
  input  wire         ins_valid,
  output wire         ins_ready,
  input  wire [45:0]  ins_base,
  input  wire [7:0]   ins_stride,
  input  wire [15:0]  ins_length,

  // conditions for ready
  input  wire         ins_enable,
  input  wire         all_ready,

  // installs to the slices, slot credits back
  output wire [3:0]   slice_valid,
  output wire [45:0]  slice_base,
  output wire [7:0]   slice_stride,
  output wire [15:0]  slice_length,
  input  wire [3:0]   slice_credit,

  // events for the head's registers
  output wire         installed,
  output wire         rejected
);

  // port registers
  reg        valid_pin;
  reg [45:0] base_pin;
  reg [7:0]  stride_pin;
  reg [15:0] length_pin;

  always @(posedge clk) begin
    valid_pin <= ins_valid;
    base_pin <= ins_base;
    stride_pin <= ins_stride;
    length_pin <= ins_length;
  end

  // ready shown at the pins, and its copy for the taken cycle
  reg ready_pin;
  reg ready_reg;
  reg ready_shown;

  wire taken = valid_pin & ready_shown;

  // legal stride is -64 to -1 or 1 to 64, legal length at least 1
  wire stride_positive = ~stride_pin[7] & (stride_pin != 8'd0) & (~stride_pin[6] | (stride_pin[5:0] == 6'd0));
  wire stride_negative = stride_pin[7] & stride_pin[6];
  wire legal = (stride_positive | stride_negative) & (length_pin != 16'd0);
  wire placed = taken & legal;

  // slot credits from the slices
  reg [3:0] credit_in;

  always @(posedge clk) begin
    if (rst)
      credit_in <= 4'd0;
    else
      credit_in <= slice_credit;
  end

  // free slots per slice
  reg  [5:0] free [0:3];
  reg  [5:0] free_next [0:3];
  reg  [1:0] last;
  reg  [1:0] chosen;
  reg        found;
  reg  [3:0] assign_slice;
  reg  [7:0] free_total;
  reg  [7:0] free_total_next;
  reg  [1:0] candidate;
  integer    step;
  integer    slice_index;

  // rotation after the last slice served
  always @(*) begin
    chosen = last;
    found = 1'b0;
    for (step = 1; step <= 4; step = step + 1) begin
      candidate = last + step[1:0];
      if (!found && free[candidate] != 6'd0) begin
        chosen = candidate;
        found = 1'b1;
      end
    end
  end

  always @(*) begin
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
      assign_slice[slice_index] = placed & (chosen == slice_index[1:0]);
      case ({credit_in[slice_index], assign_slice[slice_index]})
        2'b10: free_next[slice_index] = free[slice_index] + 6'd1;
        2'b01: free_next[slice_index] = free[slice_index] - 6'd1;
        default: free_next[slice_index] = free[slice_index];
      endcase
    end
  end

  // The total is kept apart from the rotation, so that ready does not wait for it.
  always @(*) begin
    free_total_next = free_total - {7'd0, placed};
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1)
      free_total_next = free_total_next + {7'd0, credit_in[slice_index]};
  end

  always @(posedge clk) begin
    if (rst) begin
      for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1)
        free[slice_index] <= 6'd0;
      free_total <= 8'd0;
      last <= 2'd3;
    end
    else begin
      for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1)
        free[slice_index] <= free_next[slice_index];
      free_total <= free_total_next;
      if (placed)
        last <= chosen;
    end
  end

  // An install may be taken while ready is shown, so one more slot is needed
  // then to show ready again in the next cycle.
  wire slot_unclaimed = ready_reg ? (free_total_next >= 8'd2) : (free_total_next >= 8'd1);

  always @(posedge clk) begin
    if (rst) begin
      ready_pin <= 1'b0;
      ready_reg <= 1'b0;
      ready_shown <= 1'b0;
    end
    else begin
      ready_pin <= slot_unclaimed & ins_enable & all_ready;
      ready_reg <= slot_unclaimed & ins_enable & all_ready;
      ready_shown <= ready_reg;
    end
  end

  // The port has its own copy of ready, because its output budget is short.
  assign ins_ready = ready_pin;

  // install registers to the slices
  reg [3:0]  out_valid;
  reg [45:0] out_base;
  reg [7:0]  out_stride;
  reg [15:0] out_length;
  reg        installed_reg;
  reg        rejected_reg;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 4'd0;
      installed_reg <= 1'b0;
      rejected_reg <= 1'b0;
    end
    else begin
      out_valid <= assign_slice;
      installed_reg <= placed;
      rejected_reg <= taken & ~legal;
    end
    out_base <= base_pin;
    out_stride <= stride_pin;
    out_length <= length_pin;
  end

  assign slice_valid = out_valid;
  assign slice_base = out_base;
  assign slice_stride = out_stride;
  assign slice_length = out_length;
  assign installed = installed_reg;
  assign rejected = rejected_reg;

endmodule
