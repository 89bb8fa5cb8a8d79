module ssn_source_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] src_data,
  input  logic         src_last,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [1:0]   start_steps,
  input  logic         step_start,
  output logic         sources_ready,
  output logic         malformed_event,
  output logic         source_write_request,
  output logic         source_write_store,
  output logic [6:0]   source_write_entry,
  output logic [31:0]  source_write_value,
  input  logic         source_write_grant
);

  logic [127:0]      beat_data;
  logic              beat_last;
  logic              beat_valid;
  logic              ready;
  logic              ready_seen;
  logic              beat_accepted;

  logic [127:0]      message [4];
  logic [1:0]        beat_index;
  logic [1:0]        beat_index_next;
  logic              discarding;
  logic              discarding_next;
  logic              full;
  logic              full_next;
  logic              store_beat;
  logic              complete;
  logic              short_message;
  logic              long_message;

  logic [3:0]        value_index;
  logic              message_parity;
  logic              written;
  logic              message_written;
  logic signed [2:0] lead;
  logic signed [2:0] lead_next;
  logic signed [2:0] start_lead;
  logic              allowed_next;
  logic              ready_next;

  // port input flops
  always_ff @(posedge clk) begin
    beat_data <= src_data;
    beat_last <= src_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      beat_valid <= src_valid;
      ready_seen <= src_ready;
    end
  end

  assign src_ready = ready & rst_n;
  assign beat_accepted = beat_valid & ready_seen;

  // framing
  assign store_beat = beat_accepted & !discarding;
  assign complete = store_beat & beat_last & beat_index == 2'd3;
  assign short_message = store_beat & beat_last & beat_index != 2'd3;
  assign long_message = store_beat & !beat_last & beat_index == 2'd3;
  assign beat_index_next = store_beat ? (beat_last ? 2'd0 : beat_index + 2'd1) : beat_index;
  assign discarding_next = discarding ? !(beat_accepted & beat_last) : long_message;

  for (genvar row = 0; row < 4; row++) begin : gen_row
    logic         row_clock;
    logic [127:0] data;

    ssn_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (store_beat && beat_index == 2'(row)),
      .test_enable(scan_en),
      .gated_clk  (row_clock)
    );

    always_ff @(posedge row_clock) begin
      data <= beat_data;
    end

    assign message[row] = data;
  end

  // store writes, one value a cycle
  assign source_write_request = full & rst_n;
  assign source_write_store = message_parity ^ start_steps[0] ^ 1'b1;
  assign source_write_entry = {3'b110, value_index};
  assign source_write_value = message[value_index[3:2]][32*value_index[1:0] +: 32];
  assign written = source_write_request & source_write_grant;
  assign message_written = written & value_index == 4'd15;
  assign full_next = complete | (full & !message_written);

  // message m may start once step m + P - 1 has started
  assign lead_next = lead + 3'(step_start) - 3'(message_written);
  assign start_lead = signed'({1'b0, start_steps});
  assign allowed_next = lead_next >= start_lead;

  // a beat may already be in flight, so ready stops short of the fifth beat
  always_comb begin
    if (full_next) begin
      ready_next = 1'b0;
    end else if (discarding_next) begin
      ready_next = 1'b1;
    end else if (beat_index_next == 2'd0) begin
      ready_next = allowed_next;
    end else begin
      ready_next = !(src_ready && beat_index_next == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      beat_index <= 2'd0;
      discarding <= 1'b0;
      full <= 1'b0;
      value_index <= 4'd0;
      message_parity <= 1'b0;
      lead <= 3'sd0;
      sources_ready <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      ready <= ready_next;
      beat_index <= beat_index_next;
      discarding <= discarding_next;
      full <= full_next;
      value_index <= value_index + 4'(written);
      message_parity <= message_parity ^ message_written;
      lead <= lead_next;
      sources_ready <= lead_next < start_lead;
      malformed_event <= short_message | (beat_accepted & discarding & beat_last);
    end
  end

endmodule
