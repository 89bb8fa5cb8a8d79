module ssn_sequencer #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic [10:0]         state_stride,
  input  logic [10:0]         nodal_size,
  input  logic                gate_pending,
  input  logic                sources_ready,
  input  logic                result_buffer_free,
  input  logic                table_read_pending,
  input  logic                swap_request,
  input  logic                coef_port_empty,
  output logic                lookup_start,
  input  logic                lookup_done,
  input  logic [31:0]         switch_state,
  output logic                step_start,
  output logic                step_done,
  output logic                running,
  output logic                stopped,
  output logic                active_region,
  output logic                swap_pending,
  input  logic                descriptor_write_enable,
  input  logic [4:0]          descriptor_write_index,
  input  logic [41:0]         descriptor_write_data,
  input  logic                operand_write_enable,
  input  logic [7:0]          operand_write_index,
  input  logic [7:0]          operand_write_data,
  input  logic [9:0]          debug_address,
  output logic [31:0]         debug_data,
  input  logic                bank_write_request,
  input  logic [2:0]          bank_write_lane,
  input  logic [10:0]         bank_write_address,
  input  logic [38:0]         bank_write_word,
  output logic                bank_write_grant,
  input  logic                ring_read_request,
  input  logic                ring_read_bank,
  input  logic [2:0]          ring_read_lane,
  input  logic [10:0]         ring_read_address,
  output logic                ring_read_done,
  output logic [63:0]         ring_read_data,
  output logic [LANES-1:0]    bank_read_lanes,
  output logic [LANES-1:0]    bank_write_lanes,
  output logic [10:0]         bank_address,
  output logic [38:0]         bank_write_data,
  output logic [1:0]          store_read_enable,
  output logic [6:0]          store_read_entry,
  output logic                store_read_ring,
  output logic                token_valid,
  output logic                token_first,
  output logic                token_last,
  output logic                token_state,
  output logic [2:0]          token_converter,
  output logic [LANES-1:0]    token_lanes,
  output logic                residual_clear,
  output logic                writeback_valid,
  output logic [2:0]          writeback_lane,
  output logic [6:0]          writeback_entry,
  output logic                writeback_store,
  input  logic [LANES*32-1:0] lane_coefficient,
  input  logic [63:0]         store_read_data
);

  function automatic logic [LANES-1:0] lane_mask(input logic [2:0] count);
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = 3'(lane) < count;
    end
    return mask;
  endfunction

  // step program tables
  logic [41:0] descriptor_table [32];
  logic [7:0]  operand_table [256];

  for (genvar row = 0; row < 32; row++) begin : gen_descriptor
    logic        row_clock;
    logic [41:0] row_data;

    ssn_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (descriptor_write_enable && rst_n && descriptor_write_index == 5'(row)),
      .test_enable(scan_en),
      .gated_clk  (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= descriptor_write_data;
    end

    assign descriptor_table[row] = row_data;
  end

  for (genvar row = 0; row < 256; row++) begin : gen_operand
    logic       row_clock;
    logic [7:0] row_data;

    ssn_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (operand_write_enable && rst_n && operand_write_index == 8'(row)),
      .test_enable(scan_en),
      .gated_clk  (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= operand_write_data;
    end

    assign operand_table[row] = row_data;
  end

  // step start
  logic current_store;
  logic start;
  logic lookup_ready;
  logic enable_previous;
  logic finish_pulse;
  logic [1:0] done_delay;

  assign start = !running && enable && gate_pending && sources_ready && result_buffer_free && !table_read_pending;
  assign stopped = !running && !enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_start <= 1'b0;
      lookup_start <= 1'b0;
      lookup_ready <= 1'b0;
      current_store <= 1'b0;
      done_delay <= 2'b00;
      step_done <= 1'b0;
      enable_previous <= 1'b0;
      residual_clear <= 1'b0;
    end else begin
      step_start <= start;
      lookup_start <= start;
      if (start) begin
        running <= 1'b1;
      end else if (done_delay[1]) begin
        running <= 1'b0;
      end
      if (start) begin
        lookup_ready <= 1'b0;
      end else if (lookup_done) begin
        lookup_ready <= 1'b1;
      end
      done_delay <= {done_delay[0], finish_pulse};
      step_done <= done_delay[1];
      if (step_done) begin
        current_store <= !current_store;
      end
      enable_previous <= enable;
      residual_clear <= enable && !enable_previous;
    end
  end

  // nodal region swap at a step start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_region <= 1'b0;
      swap_pending <= 1'b0;
    end else if (start && swap_pending && coef_port_empty) begin
      active_region <= !active_region;
      swap_pending <= swap_request;
    end else if (swap_request) begin
      swap_pending <= 1'b1;
    end
  end

  // table reads, shared by the step and the ring while no step runs
  logic [4:0]  descriptor_index;
  logic [4:0]  descriptor_read_index;
  logic [41:0] descriptor_read;
  logic [7:0]  list_index;
  logic [7:0]  list_read_index;
  logic [7:0]  list_read;

  assign descriptor_read_index = running ? descriptor_index : debug_address[5:1];
  assign descriptor_read = descriptor_table[descriptor_read_index];
  assign list_read_index = running ? list_index : debug_address[7:0];
  assign list_read = operand_table[list_read_index];

  always_ff @(posedge clk) begin
    if (debug_address[9:8] == 2'b10) begin
      debug_data <= {24'd0, list_read};
    end else if (debug_address[0]) begin
      debug_data <= {22'd0, descriptor_read[41:32]};
    end else begin
      debug_data <= descriptor_read[31:0];
    end
  end

  // next descriptor, decoded one group ahead
  logic        descriptor_more;
  logic        next_valid;
  logic [6:0]  next_dest;
  logic [2:0]  next_lanes;
  logic [7:0]  next_start;
  logic [5:0]  next_count;
  logic [10:0] next_base;
  logic [3:0]  next_converter;
  logic        next_state;
  logic        next_final;
  logic        advance;
  logic        fetch;
  logic [2:0]  read_lanes;
  logic        read_final;

  assign fetch = running && descriptor_more && (!next_valid || advance);
  assign read_lanes = (descriptor_read[9:7] == 3'd0 || 32'(descriptor_read[9:7]) > LANES) ? 3'(LANES) : descriptor_read[9:7];
  assign read_final = descriptor_read[41] || descriptor_index == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      descriptor_index <= 5'd0;
      descriptor_more <= 1'b1;
      next_valid <= 1'b0;
    end else if (fetch) begin
      descriptor_index <= descriptor_index + 5'd1;
      descriptor_more <= !read_final;
      next_valid <= 1'b1;
    end else if (advance) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      next_dest <= descriptor_read[6:0];
      next_lanes <= read_lanes;
      next_start <= descriptor_read[17:10];
      next_count <= descriptor_read[23:18] == 6'd0 ? 6'd1 : descriptor_read[23:18];
      next_base <= descriptor_read[34:24];
      next_converter <= descriptor_read[38:35];
      next_state <= descriptor_read[40:39] == 2'd2;
      next_final <= read_final;
    end
  end

  // issue stage
  logic         operand_ready;
  logic [7:0]   operand_entry;
  logic [7:0]   group_index;
  logic [5:0]   group_remaining;
  logic [10:0]  group_address;
  logic         group_first;
  logic [6:0]   group_dest;
  logic [2:0]   group_lanes;
  logic [10:0]  group_base;
  logic [3:0]   group_converter;
  logic         group_state;
  logic         group_final;
  logic [2:0]   idle_count;
  logic         issue;
  logic         issue_last;
  logic         group_ending;
  logic         waiting;
  logic [3:0]   state_value;
  logic [10:0]  group_offset;
  logic [10:0]  issue_address;
  logic [LANES-1:0] group_mask;

  assign issue = operand_ready && (lookup_ready || lookup_done) && idle_count == 3'd0 && !waiting;
  assign issue_last = issue && group_remaining == 6'd1;
  // the list read is steered before the issue decision, which then only enables the load
  assign group_ending = next_valid && (!operand_ready || group_remaining == 6'd1);
  assign advance = group_ending && (!operand_ready || issue);
  assign list_index = group_ending ? next_start : group_index;

  assign state_value = switch_state[4*group_converter[2:0] +: 4];
  assign group_offset = group_converter[3] ? (active_region ? nodal_size : 11'd0) : 11'(state_value * state_stride);
  assign issue_address = group_first ? group_base + group_offset : group_address;
  assign group_mask = lane_mask(group_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      operand_ready <= 1'b0;
      idle_count <= 3'd0;
    end else if (advance) begin
      operand_ready <= 1'b1;
      idle_count <= (operand_ready && 6'(group_lanes) > next_count) ? group_lanes - 3'(next_count) : 3'd0;
    end else begin
      if (issue_last) begin
        operand_ready <= 1'b0;
      end
      if (idle_count != 3'd0) begin
        idle_count <= idle_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_entry <= list_read;
      group_index <= next_start + 8'd1;
      group_remaining <= next_count;
      group_first <= 1'b1;
      group_dest <= next_dest;
      group_lanes <= next_lanes;
      group_base <= next_base;
      group_converter <= next_converter;
      group_state <= next_state;
      group_final <= next_final;
    end else if (issue) begin
      operand_entry <= list_read;
      group_index <= group_index + 8'd1;
      group_remaining <= group_remaining - 6'd1;
      group_first <= 1'b0;
    end
    if (issue) begin
      group_address <= issue_address + 11'd1;
    end
  end

  // bank and store commands, ring reads only while no step runs
  logic ring_bank;
  logic ring_store;
  logic command_clock;
  logic write_clock;

  assign ring_bank = ring_read_request && ring_read_bank;
  assign ring_store = ring_read_request && !ring_read_bank;
  assign bank_write_grant = bank_write_request && !issue && !ring_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_lanes <= '0;
      bank_write_lanes <= '0;
      store_read_enable <= 2'b00;
      store_read_ring <= 1'b0;
    end else begin
      if (issue) begin
        bank_read_lanes <= group_mask;
      end else if (ring_bank) begin
        bank_read_lanes <= LANES'(1) << ring_read_lane;
      end else begin
        bank_read_lanes <= '0;
      end
      bank_write_lanes <= bank_write_grant ? LANES'(1) << bank_write_lane : '0;
      if (issue) begin
        store_read_enable <= (current_store ^ operand_entry[7]) ? 2'b10 : 2'b01;
      end else if (ring_store) begin
        store_read_enable <= ring_read_address[7] ? 2'b10 : 2'b01;
      end else begin
        store_read_enable <= 2'b00;
      end
      store_read_ring <= ring_store;
    end
  end

  always_ff @(posedge clk) begin
    store_read_entry <= issue ? operand_entry[6:0] : ring_read_address[6:0];
  end

  ssn_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (issue || ring_bank || bank_write_grant),
    .test_enable(scan_en),
    .gated_clk  (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (issue) begin
      bank_address <= issue_address;
    end else if (ring_bank) begin
      bank_address <= ring_read_address;
    end else begin
      bank_address <= bank_write_address;
    end
  end

  ssn_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (bank_write_grant),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    bank_write_data <= bank_write_word;
  end

  // control token, aligned with the broadcast operand
  logic       token0_valid;
  logic       token0_last;
  logic       token0_state;
  logic [2:0] token0_converter;
  logic       token1_valid;
  logic       token1_last;
  logic       token1_state;
  logic [2:0] token1_converter;
  logic [6:0] token0_dest;
  logic [2:0] token0_lanes;
  logic       token0_first;
  logic       token0_final;
  logic [LANES-1:0] token0_mask;
  logic       token1_first;
  logic [6:0] token1_dest;
  logic [2:0] token1_lanes;
  logic       token1_final;
  logic [LANES-1:0] token1_mask;
  logic [6:0] token2_dest;
  logic [2:0] token2_lanes;
  logic       token2_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token0_valid <= 1'b0;
      token1_valid <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      token0_valid <= issue;
      token1_valid <= token0_valid;
      token_valid <= token1_valid;
    end
  end

  always_ff @(posedge clk) begin
    token0_first <= group_first;
    token0_last <= group_remaining == 6'd1;
    token0_state <= group_state;
    token0_converter <= group_converter[2:0];
    token0_mask <= group_mask;
    token0_dest <= group_dest;
    token0_lanes <= group_lanes;
    token0_final <= group_final;
    token1_first <= token0_first;
    token1_last <= token0_last;
    token1_state <= token0_state;
    token1_converter <= token0_converter;
    token1_mask <= token0_mask;
    token1_dest <= token0_dest;
    token1_lanes <= token0_lanes;
    token1_final <= token0_final;
    token_first <= token1_first;
    token_last <= token1_last;
    token_state <= token1_state;
    token_converter <= token1_converter;
    token_lanes <= token1_mask;
    token2_dest <= token1_dest;
    token2_lanes <= token1_lanes;
    token2_final <= token1_final;
  end

  // group ends, delayed to the cycle before the first write-back
  logic       finish_valid [4];
  logic [6:0] finish_dest [4];
  logic [2:0] finish_lanes [4];
  logic       finish_final [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        finish_valid[stage] <= 1'b0;
      end
    end else begin
      finish_valid[0] <= token_valid && token_last;
      for (int stage = 1; stage < 4; stage++) begin
        finish_valid[stage] <= finish_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    finish_dest[0] <= token2_dest;
    finish_lanes[0] <= token2_lanes;
    finish_final[0] <= token2_final;
    for (int stage = 1; stage < 4; stage++) begin
      finish_dest[stage] <= finish_dest[stage-1];
      finish_lanes[stage] <= finish_lanes[stage-1];
      finish_final[stage] <= finish_final[stage-1];
    end
  end

  // write-back, one lane a cycle from lane 0
  logic [2:0] writeback_remaining;
  logic       writeback_final;

  assign finish_pulse = writeback_valid && writeback_final && writeback_remaining == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= finish_valid[3] || (writeback_valid && writeback_remaining != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid[3]) begin
      writeback_lane <= 3'd0;
      writeback_entry <= finish_dest[3];
      writeback_remaining <= finish_lanes[3] - 3'd1;
      writeback_final <= finish_final[3];
      writeback_store <= !current_store;
    end else if (writeback_valid) begin
      writeback_lane <= writeback_lane + 3'd1;
      writeback_entry <= writeback_entry + 7'd1;
      writeback_remaining <= writeback_remaining - 3'd1;
    end
  end

  // writes in flight to the store that the step writes
  // One entry can have several producers in flight, so a next-store read waits
  // until no stage from a group's first operand to its last write-back holds it.
  logic group_open;
  logic [6:0] read_entry;
  logic [8:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_open <= 1'b0;
    end else if (issue_last) begin
      group_open <= 1'b0;
    end else if (issue && group_first) begin
      group_open <= 1'b1;
    end
  end

  assign read_entry = operand_entry[6:0];
  assign in_flight[0] = group_open && 7'(read_entry - group_dest) < 7'(group_lanes);
  assign in_flight[1] = token0_valid && 7'(read_entry - token0_dest) < 7'(token0_lanes);
  assign in_flight[2] = token1_valid && 7'(read_entry - token1_dest) < 7'(token1_lanes);
  assign in_flight[3] = token_valid && 7'(read_entry - token2_dest) < 7'(token2_lanes);
  for (genvar stage = 0; stage < 4; stage++) begin : gen_finish_check
    assign in_flight[4+stage] = finish_valid[stage] && 7'(read_entry - finish_dest[stage]) < 7'(finish_lanes[stage]);
  end
  assign in_flight[8] = writeback_valid && 7'(read_entry - writeback_entry) <= 7'(writeback_remaining);
  assign waiting = operand_entry[7] && in_flight != 9'd0;

  // ring reads of banks and stores
  logic [3:0]  ring_stage;
  logic        ring_is_bank;
  logic [2:0]  ring_lane;
  logic        ring_clock;
  logic [31:0] ring_coefficient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_stage <= 4'd0;
      ring_read_done <= 1'b0;
    end else begin
      ring_stage <= {ring_stage[2:0], ring_read_request};
      ring_read_done <= ring_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_request) begin
      ring_is_bank <= ring_read_bank;
      ring_lane <= ring_read_lane;
    end
  end

  assign ring_coefficient = lane_coefficient[32*ring_lane +: 32];

  ssn_clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (ring_stage[3]),
    .test_enable(scan_en),
    .gated_clk  (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring_read_data <= ring_is_bank ? {32'd0, ring_coefficient} : store_read_data;
  end

endmodule
