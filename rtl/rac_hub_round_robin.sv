// Round-robin choice among a few requesters.
module rac_hub_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,      // the grant is used this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;          // requesters after the last winner
  logic [WIDTH-1:0] upper;
  logic             mask_clk;

  assign upper = request & after_last;
  assign grant = (|upper) ? (upper & -upper) : (request & -request);

  // The winner's own bit and those below it leave the mask. After the highest
  // requester the shift overflows to zero, so the mask empties and the lowest wins.
  // The mask's gate also opens under reset.
  rac_clock_gate u_gate (
    .clk    (clk),
    .enable (advance && |request || !rst_n),
    .scan_en(scan_en),
    .gclk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n)
      after_last <= '0;
    else
      after_last <= ~((grant << 1) - WIDTH'(1));
  end

endmodule
