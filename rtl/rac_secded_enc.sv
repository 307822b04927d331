// Check byte of one (72,64) SEC-DED code word.
module rac_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Code word position of a data bit: the places that are not powers of two, in order.
  function automatic logic [6:0] data_position(int index);
    int position;
    position = 2;
    for (int count = 0; count <= index; count++) begin
      position++;
      if ((position & (position - 1)) == 0)
        position++;
    end
    return 7'(position);
  endfunction

  // PARITIES
  always_comb begin
    check = '0;
    for (int index = 0; index < 64; index++) begin
      for (int j = 0; j < 7; j++) begin
        if (data_position(index)[j])
          check[j] = check[j] ^ data[index];
      end
    end
    check[7] = ^{data, check[6:0]};
  end

endmodule
