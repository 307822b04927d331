// First-in first-out buffer whose head register drives the outputs, for lines and reports.
module rac_bank_skid #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8,
  parameter int SLICE = WIDTH     // bits under one clock gate of an entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_write,       // in_data may be written into the next free entry
  input  logic             in_valid,       // and kept there, in room that the stall rule leaves
  input  logic [WIDTH-1:0] in_data,
  output logic             full_next,      // every entry is taken after this edge
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  // SLICES
  // Every slice keeps its own copy of the occupancy and its own clock gates,
  // so that out_ready, which comes late from the port, drives the loads of
  // one slice's entries, and the slices of a wide entry can sit apart. The
  // entries take in_data on in_write alone, and only the occupancy waits for
  // in_valid, which may come late too. Data written into a free entry that
  // stays free is never read. The outputs follow slice 0.
  logic [SLICES-1:0][DEPTH-1:0] filled;

  assign out_valid = filled[0][0];

  // Gate-level runs of the top start the bank from random values, so the checks
  // hold only once the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW  = s * SLICE;
    localparam int SIZE = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

    logic                       pop;
    logic [DEPTH:0]             filled_ext;
    logic [DEPTH-1:0]           shifted;
    logic [DEPTH-1:0]           below;
    logic [DEPTH-1:0]           take_input;
    logic [DEPTH-1:0]           take_valid;
    logic [DEPTH-1:0]           load;
    logic [DEPTH-1:0]           entry_clk;
    logic [DEPTH-1:0][SIZE-1:0] entry;

    // OCCUPANCY
    assign pop        = filled[s][0] && out_ready;
    assign filled_ext = {1'b0, filled[s]};

    always_comb begin
      for (int i = 0; i < DEPTH; i++)
        shifted[i] = pop ? filled_ext[i + 1] : filled_ext[i];
    end

    assign below      = DEPTH'({shifted, 1'b1});
    assign take_input = {DEPTH{in_write}} & ~shifted & below;
    assign take_valid = take_input & {DEPTH{in_valid}};
    assign load       = take_input | ({DEPTH{pop}} & filled_ext[DEPTH:1]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        filled[s] <= '0;
      else
        filled[s] <= shifted | take_valid;
    end

    // ENTRIES
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      rac_clock_gate u_gate (
        .clk    (clk),
        .enable (load[i]),
        .scan_en(scan_en),
        .gclk   (entry_clk[i])
      );

      if (i == DEPTH - 1) begin : gen_last
        always_ff @(posedge entry_clk[i])
          entry[i] <= in_data[LOW +: SIZE];
      end else begin : gen_inner
        always_ff @(posedge entry_clk[i])
          entry[i] <= take_input[i] ? in_data[LOW +: SIZE] : entry[i + 1];
      end
    end

    assign out_data[LOW +: SIZE] = entry[0];

    if (s == 0) begin : gen_first
      assign full_next = shifted[DEPTH-1] || take_valid[DEPTH-1];

      overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(in_valid && shifted[DEPTH-1]));
    end

    copies : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> filled[s] == filled[0]);
  end

  // CHECKS
  written  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen && in_valid |-> in_write);

endmodule
