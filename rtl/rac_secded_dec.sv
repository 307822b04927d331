// Decoder of one (72,64) SEC-DED code word, with its syndrome registered before the correction.
module rac_secded_dec (
  input  logic        clk,
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single,
  output logic        double
);

  logic [7:0]  expected;
  logic [63:0] data_q;
  logic [7:0]  syndrome;
  logic        parity_error;
  logic [63:0] flip;

  // Code word position of each data bit: the places that are not powers of two, in order.
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int               position;
    position = 2;
    for (int index = 0; index < 64; index++) begin
      position++;
      if ((position & (position - 1)) == 0)
        position++;
      positions[index] = 7'(position);
    end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITIONS = data_positions();

  // SYNDROME
  rac_secded_enc u_enc (
    .data (data),
    .check(expected)
  );

  always_ff @(posedge clk) begin
    data_q   <= data;
    syndrome <= check ^ expected;
  end

  // CLASSIFICATION
  // The syndrome byte holds the Hamming syndrome in bits 6:0, and its parity is
  // the parity of the whole received word. An odd error count that points past
  // position 71 cannot be a single error.
  assign parity_error = ^syndrome;
  assign single       = parity_error && syndrome[6:0] < 7'd72;
  assign double       = parity_error ? syndrome[6:0] >= 7'd72 : syndrome[6:0] != 7'd0;

  // CORRECTION
  always_comb begin
    for (int index = 0; index < 64; index++)
      flip[index] = parity_error && syndrome[6:0] == POSITIONS[index];
  end

  assign corrected = data_q ^ flip;

endmodule
