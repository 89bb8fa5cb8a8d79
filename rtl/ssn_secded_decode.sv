module ssn_secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  // hamming position of each data bit: the positions 3 to 38 that are not powers of two
  localparam logic [5:0] POSITION [32] = '{
    6'd3, 6'd5, 6'd6, 6'd7, 6'd9, 6'd10, 6'd11, 6'd12,
    6'd13, 6'd14, 6'd15, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd30, 6'd31, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38
  };

  logic [5:0] syndrome;
  logic       parity;
  logic       data_syndrome;

  always_comb begin
    syndrome = word[37:32];
    for (int index = 0; index < 32; index++) begin
      syndrome = syndrome ^ (POSITION[index] & {6{word[index]}});
    end
  end

  assign parity = ^word;

  // a syndrome above 38 names no bit, so with odd parity it counts as a double error
  assign data_syndrome = syndrome <= 6'd38;
  assign single_error = parity && data_syndrome;
  assign double_error = parity ? !data_syndrome : syndrome != 6'd0;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      data[index] = word[index] ^ (parity && syndrome == POSITION[index]);
    end
  end

endmodule
