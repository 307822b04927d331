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
  (* keep *) logic [6:0] hamming;
  (* keep *) logic       data_parity;
  logic [6:0]  syndrome;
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

  // The parity of the whole received word equals the parity of the syndrome
  // byte, and is registered directly, because its tree is shallower than the
  // syndrome's bit 7 and takes the parity off the correction stage, so bit 7
  // of the expected byte is not used. The check bits come from the one check
  // macro, far from the outer quarters, so the trees over the data are kept
  // apart and the check bits join at their ends.
  assign hamming     = expected[6:0];
  assign data_parity = ^data;

  always_ff @(posedge clk) begin
    data_q       <= data;
    syndrome     <= check[6:0] ^ hamming;
    parity_error <= data_parity ^ (^check);
  end

  // CLASSIFICATION
  // The Hamming syndrome points at the failing position. An odd error count
  // that points past position 71 cannot be a single error.
  assign single = parity_error && syndrome < 7'd72;
  assign double = parity_error ? syndrome >= 7'd72 : syndrome != 7'd0;

  // CORRECTION
  always_comb begin
    for (int index = 0; index < 64; index++)
      flip[index] = parity_error && syndrome == POSITIONS[index];
  end

  assign corrected = data_q ^ flip;

endmodule
