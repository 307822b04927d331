// Tree pseudo-LRU bits of the bank's sets, with victim choice and a registered update.
module rac_bank_plru
  import rac_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] set,      // set of the compare stage
  input  logic       touch,    // a hit or an install of way in that set
  input  logic [1:0] way,
  output logic [1:0] victim
);

  logic [SETS-1:0][2:0] bits;
  logic                 pending;   // an update waits for its write
  logic [5:0]           pending_set;
  logic [2:0]           pending_bits;
  logic [2:0]           current;
  logic [2:0]           touched;

  // READ
  // The update of the previous operation is written one cycle late, so it is
  // forwarded to an operation in the same set.
  assign current = pending && pending_set == set ? pending_bits : bits[set];

  // VICTIM
  // Bit 0 picks the pair, bit 1 the way in ways 0 and 1, bit 2 the way in ways 2 and 3.
  assign victim = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};

  // UPDATE
  always_comb begin
    touched = current;
    if (way[1]) begin
      touched[0] = 1'b0;
      touched[2] = !way[0];
    end else begin
      touched[0] = 1'b1;
      touched[1] = !way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= touch;
  end

  always_ff @(posedge clk) begin
    pending_set  <= set;
    pending_bits <= touched;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bits <= '0;
    else if (pending)
      bits[pending_set] <= pending_bits;
  end

endmodule
