// Queue of double-error clears, each cancelled by a later fill into its way.
module rac_bank_clear_queue #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,       // the issue block on lookups bounds the queue
  input  logic [7:0]       in_addr,        // {set, way}
  input  logic [WIDTH-1:0] in_owner,       // tag, PID and key of the failing line
  input  logic             installed,      // a fill was installed at the last edge
  input  logic [7:0]       installed_addr,
  output logic             out_valid,
  input  logic             out_take,
  output logic [7:0]       out_addr,
  output logic [WIDTH-1:0] out_owner,
  output logic             out_cancel
);

  logic [DEPTH-1:0]            filled;
  logic [DEPTH:0]              filled_ext;
  logic [DEPTH-1:0]            shifted;
  logic [DEPTH-1:0]            below;
  logic [DEPTH-1:0]            take_input;
  logic [DEPTH-1:0]            cancel;
  logic [DEPTH:0]              cancel_now;
  logic [DEPTH-1:0][7:0]       addr;
  logic [DEPTH-1:0][WIDTH-1:0] owner;

  assign filled_ext = {1'b0, filled};
  assign out_valid  = filled[0];
  assign out_addr   = addr[0];
  assign out_owner  = owner[0];
  assign out_cancel = cancel_now[0];

  // CANCEL
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      cancel_now[i] = cancel[i] || installed && installed_addr == addr[i];
    cancel_now[DEPTH] = 1'b0;
  end

  // OCCUPANCY
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      shifted[i] = out_take ? filled_ext[i + 1] : filled_ext[i];
  end

  assign below      = DEPTH'({shifted, 1'b1});
  assign take_input = {DEPTH{in_valid}} & ~shifted & below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      cancel <= '0;
    end else begin
      filled <= shifted | take_input;
      for (int i = 0; i < DEPTH; i++)
        cancel[i] <= shifted[i] && (out_take ? cancel_now[i + 1] : cancel_now[i]);
    end
  end

  // ENTRIES
  // Every place that is free after the move takes the input, valid or not, so
  // that the late push decision drives only the occupancy bits. A free place's
  // gate is therefore open.
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clk;

  assign load = ~shifted | {1'b0, {DEPTH-1{out_take}}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0]       held_addr;
    logic [WIDTH-1:0] held_owner;

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (load[i]),
      .scan_en(scan_en),
      .gclk   (entry_clk[i])
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        held_addr  <= in_addr;
        held_owner <= in_owner;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk[i]) begin
        held_addr  <= shifted[i] ? addr[i + 1] : in_addr;
        held_owner <= shifted[i] ? owner[i + 1] : in_owner;
      end
    end

    assign addr[i]  = held_addr;
    assign owner[i] = held_owner;
  end

  // CHECKS
  // Gate-level runs of the top start the bank from random values, so the checks
  // hold only once the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(in_valid && shifted[DEPTH-1]));

  // The bank's issue rule keeps at most three clears queued, so the last two places
  // stay empty.
  three_clears : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> filled[DEPTH-1:3] == '0);

endmodule
