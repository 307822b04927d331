// Check byte of one (72,64) SEC-DED code word.
module rac_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits that each Hamming check bit covers, from the code word positions
  // of the data bits (the places that are not powers of two, in order).
  function automatic logic [6:0][63:0] coverage_masks();
    logic [6:0][63:0] masks;
    int               position;
    masks    = '0;
    position = 2;
    for (int index = 0; index < 64; index++) begin
      position++;
      if ((position & (position - 1)) == 0)
        position++;
      for (int j = 0; j < 7; j++)
        masks[j][index] = position[j];
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] MASKS = coverage_masks();

  // PARITIES
  always_comb begin
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & MASKS[j]);
    check[7] = ^{data, check[6:0]};
  end

endmodule
