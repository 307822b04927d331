// Diagnostic copy of one macro word, loaded a lane at a time from the hub or whole from the macro.
module rac_bank_diag_word #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                select,       // this macro is the one addressed
  input  logic                lane_load,
  input  logic [2:0]          lane,
  input  logic [31:0]         lane_data,
  input  logic                word_load,
  input  logic [32*LANES-1:0] word_data,
  output logic [32*LANES-1:0] word,
  output logic [31:0]         lane_word
);

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic from_hub;
    logic lane_clk;

    assign from_hub = lane_load && lane == 3'(l);

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (from_hub || word_load),
      .scan_en(scan_en),
      .gclk   (lane_clk)
    );

    always_ff @(posedge lane_clk)
      word[32*l +: 32] <= from_hub ? lane_data : word_data[32*l +: 32];
  end

  // LANE OUT
  // The lane is picked by a register of its own beside the copy, a cycle after
  // the request, so that the request's lane does not fan out across the bank
  // in the cycle that returns a lane.
  logic [LANES-1:0] pick;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      pick[l] <= select && lane == 3'(l);
  end

  always_comb begin
    lane_word = '0;
    for (int l = 0; l < LANES; l++)
      lane_word = lane_word | word[32*l +: 32] & {32{pick[l]}};
  end

endmodule
