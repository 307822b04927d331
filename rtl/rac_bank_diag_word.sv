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
  output logic [31:0]         first_lane,
  output logic [31:0]         lane_word
);

  // SLOTS
  // A write keeps lanes 0 to LANES-2 and takes its last lane from lane_data,
  // which holds it until the write ends. A read keeps lanes 1 to LANES-1 and
  // returns lane 0 at once, so one slot fewer than lanes serves both.
  localparam int SLOTS = LANES - 1;

  logic [SLOTS-1:0][31:0] slot;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic from_hub;
    logic slot_clk;

    assign from_hub = lane_load && lane == 3'(s);

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (from_hub || word_load),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot[s] <= from_hub ? lane_data : word_data[32*(s+1) +: 32];
  end

  assign word       = {lane_data, slot};
  assign first_lane = word_data[31:0] & {32{select}};

  // LANE OUT
  // The slot is picked by a register of its own beside the copy, a cycle after
  // the request, so that the request's lane does not fan out across the bank
  // in the cycle that returns a lane.
  logic [SLOTS-1:0] pick;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      pick[s] <= select && lane == 3'(s + 1);
  end

  always_comb begin
    lane_word = '0;
    for (int s = 0; s < SLOTS; s++)
      lane_word = lane_word | slot[s] & {32{pick[s]}};
  end

endmodule
