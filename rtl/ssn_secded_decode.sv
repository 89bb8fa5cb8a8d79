module ssn_secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  // hamming position of each data bit: the positions 3 to 38 that are not powers of two
  function automatic logic [5:0] data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return 6'(position);
  endfunction

  logic [5:0] syndrome;
  logic       parity;
  logic       data_syndrome;

  always_comb begin
    syndrome = word[37:32];
    for (int index = 0; index < 32; index++) begin
      syndrome = syndrome ^ (data_position(index) & {6{word[index]}});
    end
  end

  assign parity = ^word;

  // a syndrome above 38 names no bit, so with odd parity it counts as a double error
  assign data_syndrome = syndrome <= 6'd38;
  assign single_error = parity && data_syndrome;
  assign double_error = parity ? !data_syndrome : syndrome != 6'd0;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      data[index] = word[index] ^ (parity && syndrome == data_position(index));
    end
  end

endmodule
