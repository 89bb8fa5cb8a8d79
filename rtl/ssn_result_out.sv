module ssn_result_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic [127:0] res_data,
  output logic         res_last,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         step_start,
  input  logic         step_done,
  input  logic         row_result_valid,
  input  logic [6:0]   row_result_entry,
  input  logic [31:0]  row_result_value,
  input  logic [111:0] result_map,
  output logic         result_buffer_free
);

  logic [31:0]  slot [2][16];
  logic         next_buffer;
  logic [1:0]   full;
  logic [1:0]   full_next;

  logic         send_buffer;
  logic [1:0]   send_beat;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         departing;
  logic         departing_buffer;
  logic         last_inside;
  logic         departed;

  logic [127:0] head_data;
  logic         head_last;
  logic         head_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         spare_valid;
  logic         pop;
  logic         head_load;
  logic         head_clock;
  logic         spare_clock;

  // result slots, one clock gate each
  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    for (genvar index = 0; index < 16; index++) begin : gen_slot
      logic        clear;
      logic        capture;
      logic        slot_clock;
      logic [31:0] value;

      assign clear = step_start && next_buffer == 1'(buffer);
      assign capture = row_result_valid && next_buffer != 1'(buffer) && row_result_entry == result_map[7*index +: 7];

      ssn_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (clear | capture),
        .test_enable(scan_en),
        .gated_clk  (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        value <= clear ? 32'd0 : row_result_value;
      end

      assign slot[buffer][index] = value;
    end
  end

  // buffer state
  assign last_inside = (head_valid & head_last) | (spare_valid & spare_last);
  assign departed = departing & !last_inside;

  always_comb begin
    full_next = full;
    if (step_done) begin
      full_next[!next_buffer] = 1'b1;
    end
    if (departed) begin
      full_next[departing_buffer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
      full <= 2'b00;
      result_buffer_free <= 1'b1;
      send_buffer <= 1'b0;
      send_beat <= 2'd0;
      departing <= 1'b0;
      departing_buffer <= 1'b0;
    end else begin
      next_buffer <= next_buffer ^ step_start;
      full <= full_next;
      result_buffer_free <= !full_next[next_buffer ^ step_start];
      send_buffer <= send_buffer ^ (push & push_last);
      send_beat <= send_beat + 2'(push);
      if (push && push_last) begin
        departing <= 1'b1;
        departing_buffer <= send_buffer;
      end else if (departed) begin
        departing <= 1'b0;
      end
    end
  end

  // beat generator, never more than two beats ahead of the port
  assign push = rst_n & full[send_buffer] & !(head_valid & spare_valid);
  assign push_last = send_beat == 2'd3;

  always_comb begin
    push_data = '0;
    for (int index = 0; index < 4; index++) begin
      push_data[32*index +: 32] = slot[send_buffer][4*send_beat + 2'(index)];
    end
  end

  // two-entry output buffer, res_ready only loads it
  assign pop = res_ready & res_valid;
  assign head_load = (pop | !head_valid) & (spare_valid | push);

  ssn_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  ssn_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : push_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= push_data;
  end

  // the last-beat flags are control, so they stay ungated and reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      if (pop || !head_valid) begin
        head_valid <= spare_valid | push;
      end
      if (head_load) begin
        head_last <= spare_valid ? spare_last : push_last;
      end
      if (push) begin
        spare_last <= push_last;
      end
      spare_valid <= !pop & (spare_valid | (push & head_valid));
    end
  end

  assign res_data = head_data;
  assign res_last = head_last & rst_n;
  assign res_valid = head_valid & rst_n;

endmodule
