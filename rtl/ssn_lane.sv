module ssn_lane #(
  parameter int LANES = 6,
  parameter int LANE_INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LANES-1:0] bank_read_lanes,
  input  logic [LANES-1:0] bank_write_lanes,
  input  logic [10:0]      bank_address,
  input  logic [38:0]      bank_write_data,
  input  logic [23:0]      operand,
  input  logic             token_valid,
  input  logic             token_first,
  input  logic             token_last,
  input  logic             token_state,
  input  logic [2:0]       token_converter,
  input  logic [LANES-1:0] token_lanes,
  input  logic             residual_clear,
  output logic [63:0]      result,
  output logic [31:0]      coefficient,
  output logic             sec_event,
  output logic             ded_event
);

  // bank command near the bank
  logic        command_clock;
  logic        bank_enable;
  logic        bank_write;
  logic        bank_read;
  logic [10:0] local_address;
  logic [38:0] local_write_data;
  logic [38:0] bank_word;

  ssn_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (bank_read_lanes[LANE_INDEX] || bank_write_lanes[LANE_INDEX]),
    .test_enable(scan_en),
    .gated_clk  (command_clock)
  );

  always_ff @(posedge command_clock) begin
    local_address <= bank_address;
    local_write_data <= bank_write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      bank_enable <= bank_read_lanes[LANE_INDEX] || bank_write_lanes[LANE_INDEX];
      bank_write <= bank_write_lanes[LANE_INDEX];
      bank_read <= bank_read_lanes[LANE_INDEX];
    end
  end

  ssn_coef_bank u_bank (
    .clk         (clk),
    .chip_enable (bank_enable),
    .write_enable(bank_write),
    .address     (local_address),
    .write_data  (local_write_data),
    .read_data   (bank_word)
  );

  // check and correct the bank word
  logic        word_pending;
  logic [31:0] corrected;
  logic        single_error;
  logic        double_error;

  ssn_secded_decode u_decode (
    .word        (bank_word),
    .data        (corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      sec_event <= 1'b0;
      ded_event <= 1'b0;
    end else begin
      word_pending <= bank_read;
      sec_event <= word_pending && single_error;
      ded_event <= word_pending && double_error;
    end
  end

  // lane input registers
  logic        input_clock;
  logic [23:0] operand_input;
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic        input_state;
  logic [2:0]  input_converter;

  // a step read of this lane always comes with its token, so the bank read alone opens the gate
  ssn_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (word_pending),
    .test_enable(scan_en),
    .gated_clk  (input_clock)
  );

  always_ff @(posedge input_clock) begin
    operand_input <= operand;
    coefficient <= corrected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= token_valid && token_lanes[LANE_INDEX];
    end
  end

  always_ff @(posedge clk) begin
    input_first <= token_first;
    input_last <= token_last;
    input_state <= token_state;
    input_converter <= token_converter;
  end

  // multiplier stages
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               partial_state;
  logic [2:0]         partial_converter;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_state;
  logic [2:0]         product_converter;
  logic signed [27:0] residual [8];
  logic signed [27:0] start_value;
  logic signed [55:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= input_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= input_first;
    partial_last <= input_last;
    partial_state <= input_state;
    partial_converter <= input_converter;
    product_first <= partial_first;
    product_last <= partial_last;
    product_state <= partial_state;
    product_converter <= partial_converter;
  end

  ssn_multiplier u_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .first_enable (input_valid),
    .second_enable(partial_valid),
    .coefficient  (coefficient),
    .operand      (operand_input),
    .product      (product)
  );

  // row start value, 0 or the residual of a state row
  logic start_clock;

  ssn_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (partial_valid && partial_first),
    .test_enable(scan_en),
    .gated_clk  (start_clock)
  );

  always_ff @(posedge start_clock) begin
    start_value <= partial_state ? residual[partial_converter] : 28'sd0;
  end

  // accumulate in carry-save form, so the loop is one full-adder level
  // at most 63 products of magnitude 2^54 and a residual below 2^27 stay below 2^60, so a row
  // never reaches the saturation limits and 61 bits hold it exactly
  logic        accumulator_clock;
  logic [60:0] accumulator_sum;
  logic [60:0] accumulator_carry;
  logic [60:0] sum_in;
  logic [60:0] carry_in;
  logic [60:0] product_in;
  logic        accumulator_valid;
  logic        accumulator_last;
  logic        accumulator_state;
  logic [2:0]  accumulator_converter;

  ssn_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clock)
  );

  assign sum_in = product_first ? 61'(start_value) : accumulator_sum;
  assign carry_in = product_first ? 61'd0 : accumulator_carry;
  assign product_in = 61'(product);

  always_ff @(posedge accumulator_clock) begin
    accumulator_sum <= sum_in ^ carry_in ^ product_in;
    accumulator_carry <= ((sum_in & carry_in) | (sum_in & product_in) | (carry_in & product_in)) << 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_valid <= 1'b0;
    end else begin
      accumulator_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    accumulator_last <= product_last;
    accumulator_state <= product_state;
    accumulator_converter <= product_converter;
  end

  // row result
  logic               result_clock;
  logic               row_done;
  logic signed [60:0] row_value;

  assign row_done = accumulator_valid && accumulator_last;

  ssn_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (row_done),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock) begin
    row_value <= accumulator_sum + accumulator_carry;
  end

  assign result = 64'(row_value);

  // residual of a state row, 0 when its operand saturates, kept one edge after the result
  logic               residual_pending;
  logic [2:0]         residual_converter;
  logic [10:0]        rounded_high;
  logic               operand_saturated;
  logic signed [27:0] residual_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_pending <= 1'b0;
    end else begin
      residual_pending <= row_done && accumulator_state;
    end
  end

  always_ff @(posedge clk) begin
    residual_converter <= accumulator_converter;
  end

  // top bits of floor((v + 2^27) / 2^28), enough to see the operand range
  assign rounded_high = {row_value[60], row_value[60:51]} + 11'(&row_value[50:27]);
  assign operand_saturated = !((&rounded_high) || !(|rounded_high));
  assign residual_value = operand_saturated ? 28'sd0 : row_value[27:0];

  for (genvar converter = 0; converter < 8; converter++) begin : gen_residual
    logic               residual_write;
    logic               residual_clock;
    logic signed [27:0] kept;

    assign residual_write = residual_pending && residual_converter == 3'(converter);

    ssn_clock_gate u_residual_gate (
      .clk        (clk),
      .enable     (residual_write || residual_clear || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (residual_clock)
    );

    always_ff @(posedge residual_clock) begin
      if (!rst_n || residual_clear) begin
        kept <= 28'sd0;
      end else begin
        kept <= residual_value;
      end
    end

    assign residual[converter] = kept;
  end

endmodule
