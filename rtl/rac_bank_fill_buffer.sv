// Two-entry fill buffer that keeps every fill until it has passed the data stage.
module rac_bank_fill_buffer #(
  parameter int WIDTH = 8,
  parameter int SLICE = WIDTH     // bits under one clock gate of an entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,           // the init sweep has ended
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             next_valid,     // a fill waits for issue
  output logic             next_is_spare,
  input  logic             take,           // the waiting fill issues
  input  logic             retire,         // the head fill leaves the data stage
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] spare_data
);

  logic       head_valid;
  logic       spare_valid;
  logic       head_issued;
  logic       spare_issued;
  logic       head_issued_now;
  logic       spare_issued_now;
  logic       push;
  logic       head_free;
  logic       head_load;
  logic       spare_load;
  logic [1:0] count_next;
  logic       spare_valid_next;

  assign push       = in_valid && in_ready;
  assign head_free  = !head_valid || retire;
  assign head_load  = head_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !head_free);
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(push) - 2'(retire);

  assign spare_valid_next = head_free ? spare_valid && push : spare_valid || push;

  // ISSUE ORDER
  // Fills issue and retire in order, so the head is always the older one.
  assign next_valid       = head_valid && !head_issued || spare_valid && !spare_issued;
  assign next_is_spare    = head_issued;
  assign head_issued_now  = head_issued || take && !head_issued;
  assign spare_issued_now = spare_issued || take && head_issued;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      head_issued  <= 1'b0;
      spare_issued <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (head_free) begin
        head_valid   <= spare_valid || push;
        head_issued  <= spare_valid && spare_issued_now;
        spare_issued <= 1'b0;
      end else begin
        head_issued <= head_issued_now;
        if (push)
          spare_issued <= 1'b0;
        else
          spare_issued <= spare_issued_now;
      end
      in_ready <= open && count_next != 2'd2;
    end
  end

  // ENTRIES
  // Each slice of an entry has its own clock gate and its own copy of
  // spare_valid for the head's select, so that a wide entry's slices can sit
  // apart with short clock and select nets.
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [SLICES-1:0] spare_copy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_copy <= '0;
    else
      spare_copy <= {SLICES{spare_valid_next}};
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW  = s * SLICE;
    localparam int SIZE = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

    logic            head_clk;
    logic            spare_clk;
    logic [SIZE-1:0] head;
    logic [SIZE-1:0] spare;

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
      head <= spare_copy[s] ? spare : in_data[LOW +: SIZE];

    always_ff @(posedge spare_clk)
      spare <= in_data[LOW +: SIZE];

    assign head_data[LOW +: SIZE]  = head;
    assign spare_data[LOW +: SIZE] = spare;
  end

  // CHECKS
  // Gate-level runs of the top start the bank from random values, so the check
  // holds only once the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  spare_copies : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> spare_copy == {SLICES{spare_valid}});

endmodule
