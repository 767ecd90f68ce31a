// Demand lookups, broadcast to the four slices, and the merge of their answers.
// A lookup taken at the pins in cycle t is at every slice's inputs in t+1, and
// every slice answers exactly five cycles later. The spine carries the lookup's
// ID and valid bit in a fixed pipeline beside the slices and registers the merged
// answer, so the answer is at the pins in t+7.
module dmd_spine (
  input  wire         clk,
  input  wire         rst,

  // demand pins
  input  wire         dmd_valid,
  output wire         dmd_ready,
  input  wire [45:0]  dmd_addr,
  input  wire [11:0]  dmd_id,
  output wire         dmd_rsp_valid,
  output wire [11:0]  dmd_rsp_id,
  output wire         dmd_rsp_hit,

  // slice readiness
  input  wire [3:0]   slice_ready,
  output wire         all_ready,

  // lookup to every slice, answers back
  output wire         lookup_valid,
  output wire [45:0]  lookup_addr,
  input  wire [3:0]   answer_valid,
  input  wire [3:0]   answer_hit
);

  localparam SLICE_LATENCY = 5;

  // slice readiness
  reg [3:0] ready_from_slices;
  reg       all_ready_reg;

  always @(posedge clk) begin
    if (rst) begin
      ready_from_slices <= 4'd0;
      all_ready_reg <= 1'b0;
    end
    else begin
      ready_from_slices <= slice_ready;
      all_ready_reg <= &ready_from_slices;
    end
  end

  assign all_ready = all_ready_reg;

  // ready shown at the pins, and its copy for the taken cycle
  reg ready_reg;
  reg ready_shown;

  always @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      ready_shown <= 1'b0;
    end
    else begin
      ready_reg <= all_ready_reg;
      ready_shown <= ready_reg;
    end
  end

  assign dmd_ready = ready_reg;

  // port registers
  reg        valid_pin;
  reg [45:0] addr_pin;
  reg [11:0] id_pin;

  always @(posedge clk) begin
    valid_pin <= dmd_valid;
    addr_pin <= dmd_addr;
    id_pin <= dmd_id;
  end

  assign lookup_valid = valid_pin & ready_shown;
  assign lookup_addr = addr_pin;

  // ID pipeline beside the slices
  reg [SLICE_LATENCY-1:0] valid_stage;
  reg [11:0]              id_stage [0:SLICE_LATENCY-1];
  integer                 stage;

  always @(posedge clk) begin
    if (rst)
      valid_stage <= {SLICE_LATENCY{1'b0}};
    else
      valid_stage <= {valid_stage[SLICE_LATENCY-2:0], lookup_valid};
  end

  always @(posedge clk) begin
    id_stage[0] <= id_pin;
    for (stage = 1; stage < SLICE_LATENCY; stage = stage + 1)
      id_stage[stage] <= id_stage[stage-1];
  end

  // merge and answer registers
  reg        answer_valid_reg;
  reg        answer_hit_reg;
  reg [11:0] answer_id_reg;

  always @(posedge clk) begin
    if (rst) begin
      answer_valid_reg <= 1'b0;
      answer_hit_reg <= 1'b0;
    end
    else begin
      answer_valid_reg <= valid_stage[SLICE_LATENCY-1];
      answer_hit_reg <= valid_stage[SLICE_LATENCY-1] & |(answer_valid & answer_hit);
    end
    answer_id_reg <= id_stage[SLICE_LATENCY-1];
  end

  assign dmd_rsp_valid = answer_valid_reg;
  assign dmd_rsp_id = answer_id_reg;
  assign dmd_rsp_hit = answer_hit_reg;

endmodule
