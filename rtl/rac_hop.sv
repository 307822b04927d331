// Two-entry valid/ready stage with registered ready, valid and data.
module rac_hop
  import rac_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             full_next;
  logic             head_load;
  logic             spare_load;
  logic [WIDTH-1:0] head_next;

  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign head_free = !out_valid || pop;

  // Both entries stay taken only if nothing leaves, and a push comes only while an
  // entry is free, so the late out_ready passes few gates.
  assign full_next = spare_valid ? !out_ready : out_valid && push && !out_ready;

  // CONTROL
  // The head drives the outputs, so a long wire after this stage starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid   <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
      in_ready <= !full_next;
    end
  end

  // DATA
  // A stage narrower than GATE_MIN_BITS keeps the free clock and holds its data
  // by the enables.
  assign head_load  = head_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !head_free);
  assign head_next  = spare_valid ? spare_data : in_data;

  if (WIDTH >= GATE_MIN_BITS) begin : g_gated
    logic head_clk;
    logic spare_clk;

    rac_clock_gate u_head_gate (
      .clk    (clk),
      .enable (head_load),
      .scan_en(scan_en),
      .gclk   (head_clk)
    );

    rac_clock_gate u_spare_gate (
      .clk    (clk),
      .enable (spare_load),
      .scan_en(scan_en),
      .gclk   (spare_clk)
    );

    always_ff @(posedge head_clk)
      out_data <= head_next;

    always_ff @(posedge spare_clk)
      spare_data <= in_data;
  end else begin : g_held
    always_ff @(posedge clk) begin
      if (head_load)
        out_data <= head_next;
    end

    always_ff @(posedge clk) begin
      if (spare_load)
        spare_data <= in_data;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) full_next == (2'(out_valid) + 2'(spare_valid) + 2'(push) - 2'(pop) == 2'd2));

endmodule
