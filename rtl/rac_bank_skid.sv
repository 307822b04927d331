// First-in first-out buffer whose head register drives the outputs, for lines and reports.
module rac_bank_skid #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,       // the stall rule leaves room for it
  input  logic [WIDTH-1:0] in_data,
  output logic             full_next,      // every entry is taken after this edge
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0]            filled;
  logic [DEPTH:0]              filled_ext;
  logic [DEPTH-1:0]            shifted;
  logic [DEPTH-1:0]            below;
  logic [DEPTH-1:0]            take_input;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        pop;

  assign pop       = out_valid && out_ready;
  assign out_valid = filled[0];
  assign out_data  = entry[0];

  // OCCUPANCY
  assign filled_ext = {1'b0, filled};

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      shifted[i] = pop ? filled_ext[i + 1] : filled_ext[i];
  end

  assign below      = DEPTH'({shifted, 1'b1});
  assign take_input = {DEPTH{in_valid}} & ~shifted & below;
  assign load       = take_input | ({DEPTH{pop}} & filled_ext[DEPTH:1]);
  assign full_next  = shifted[DEPTH-1] || take_input[DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      filled <= '0;
    else
      filled <= shifted | take_input;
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
        entry[i] <= in_data;
    end else begin : gen_inner
      always_ff @(posedge entry_clk[i])
        entry[i] <= take_input[i] ? in_data : entry[i + 1];
    end
  end

  // CHECKS
  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && shifted[DEPTH-1]));

endmodule
