// Two-entry lookup buffer that joins every lookup with its region result one edge later.
module rac_bank_lookup_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,           // the init sweep has ended
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_region_ok,   // for the lookup taken at the previous edge
  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data,
  output logic             out_region_ok
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_region;
  logic             spare_region;
  logic             spare_region_now;
  logic             took;
  logic             push;
  logic             head_free;
  logic [1:0]       count_next;

  assign push       = in_valid && in_ready;
  assign head_free  = !out_valid || out_take;
  assign count_next = 2'(out_valid) + 2'(spare_valid) + 2'(push) - 2'(out_take);

  // REGION JOIN
  // The lookup taken at the previous edge is the youngest entry, so its region
  // result goes there, or straight to the compare stage if it leaves now.
  assign out_region_ok    = took && !spare_valid ? in_region_ok : head_region;
  assign spare_region_now = took && spare_valid ? in_region_ok : spare_region;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
      took        <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid   <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
      in_ready <= open && count_next != 2'd2;
      took     <= push;
    end
  end

  // ENTRIES
  // An entry that need not be kept takes the input whether or not it is valid,
  // so that lk_valid, which arrives late, drives no data enable.
  logic head_clk;
  logic spare_clk;

  rac_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_free),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  rac_clock_gate u_spare_gate (
    .clk    (clk),
    .enable (!spare_valid || head_free),
    .scan_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= spare_valid ? spare_data : in_data;

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

  always_ff @(posedge clk) begin
    if (head_free && spare_valid)
      head_region <= spare_region_now;
    else if (!head_free)
      head_region <= out_region_ok;
  end

  always_ff @(posedge clk) begin
    if (spare_valid && !head_free)
      spare_region <= spare_region_now;
  end

endmodule
