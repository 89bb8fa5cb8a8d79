module ssn_secded_encode (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // hamming position of data bit index, skipping the powers of two
  function automatic int unsigned position(int unsigned index);
    int unsigned count;
    count = 0;
    for (int unsigned candidate = 3; candidate < 39; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          return candidate;
        end
        count++;
      end
    end
    return 0;
  endfunction

  logic [5:0] check;
  logic       parity;

  always_comb begin
    check = '0;
    for (int unsigned index = 0; index < 32; index++) begin
      for (int unsigned bit_index = 0; bit_index < 6; bit_index++) begin
        if (((position(index) >> bit_index) & 1) != 0) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
  end

  assign parity = ^{check, data};
  assign word = {parity, check, data};

endmodule
