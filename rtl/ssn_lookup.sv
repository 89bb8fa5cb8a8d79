module ssn_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] gate_vec,
  input  logic        gate_valid,
  output logic        gate_pending,
  input  logic        lookup_start,
  output logic        lookup_done,
  output logic [31:0] switch_state,
  output logic        lookup_miss_event,
  output logic        overrun_event,
  output logic [15:0] diode_flags,
  input  logic        observe_valid,
  input  logic [6:0]  observe_entry,
  input  logic [31:0] observe_value,
  input  logic        lookup_write_enable,
  input  logic [2:0]  lookup_write_converter,
  input  logic [3:0]  lookup_write_entry,
  input  logic [24:0] lookup_write_data,
  input  logic        flag_write_enable,
  input  logic [3:0]  flag_write_index,
  input  logic [40:0] flag_write_data,
  input  logic [7:0]  debug_address,
  output logic [31:0] debug_data
);

  localparam int ENTRIES = 12;

  logic [63:0] sample_data;
  logic        sample_valid;
  logic [63:0] pending_data;
  logic        pending_clock;

  logic [24:0] table_entry [8][ENTRIES];
  logic [40:0] flag_entry [16];
  logic [ENTRIES-1:0] match [8];
  logic        match_clock;
  logic        matching;
  logic [31:0] state_found;
  logic [7:0]  converter_miss;

  // gate sample input flops
  always_ff @(posedge clk) begin
    sample_data <= gate_vec;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= gate_valid;
    end
  end

  // pending sample
  ssn_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data <= sample_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_pending <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      gate_pending <= sample_valid | (gate_pending & !lookup_start);
      overrun_event <= sample_valid & gate_pending & !lookup_start;
    end
  end

  // lookup entries {valid, state, mask, key}
  for (genvar converter = 0; converter < 8; converter++) begin : gen_converter
    for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
      logic        entry_clock;
      logic [24:0] data;

      ssn_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (lookup_write_enable && lookup_write_converter == 3'(converter) && lookup_write_entry == 4'(index)),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= lookup_write_data;
      end

      assign table_entry[converter][index] = data;
    end
  end

  // diode flag entries {valid, polarity, entry, threshold}
  for (genvar flag = 0; flag < 16; flag++) begin : gen_flag
    logic        flag_clock;
    logic        hit;
    logic        flag_state;
    logic [40:0] data;

    ssn_clock_gate u_flag_gate (
      .clk        (clk),
      .enable     (flag_write_enable && flag_write_index == 4'(flag)),
      .test_enable(scan_en),
      .gated_clk  (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
      data <= flag_write_data;
    end

    assign flag_entry[flag] = data;

    assign hit = observe_valid && flag_entry[flag][40] && flag_entry[flag][38:32] == observe_entry;

    // an entry written as invalid clears its flag, a valid one keeps it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_state <= 1'b0;
      end else if (flag_write_enable && flag_write_index == 4'(flag)) begin
        flag_state <= flag_state & flag_write_data[40];
      end else if (hit) begin
        flag_state <= ($signed(observe_value) >= $signed(flag_entry[flag][31:0])) ^ flag_entry[flag][39];
      end
    end

    assign diode_flags[flag] = flag_state;
  end

  // compare every entry with the pending sample and the flags
  ssn_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (lookup_start),
    .test_enable(scan_en),
    .gated_clk  (match_clock)
  );

  for (genvar converter = 0; converter < 8; converter++) begin : gen_match
    logic [9:0] key;

    assign key = {diode_flags[2*converter+1], diode_flags[2*converter], pending_data[8*converter +: 8]};

    for (genvar index = 0; index < ENTRIES; index++) begin : gen_compare
      always_ff @(posedge match_clock) begin
        match[converter][index] <= table_entry[converter][index][24] && ((key ^ table_entry[converter][index][9:0]) & table_entry[converter][index][19:10]) == 10'd0;
      end
    end
  end

  // first match of each converter
  always_comb begin
    state_found = '0;
    converter_miss = '1;
    for (int converter = 0; converter < 8; converter++) begin
      for (int index = ENTRIES - 1; index >= 0; index--) begin
        if (match[converter][index]) begin
          state_found[4*converter +: 4] = table_entry[converter][index][23:20];
          converter_miss[converter] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matching <= 1'b0;
      lookup_done <= 1'b0;
      lookup_miss_event <= 1'b0;
      switch_state <= '0;
    end else begin
      matching <= lookup_start;
      lookup_done <= matching;
      lookup_miss_event <= matching & (converter_miss != 8'd0);
      if (matching) begin
        switch_state <= state_found;
      end
    end
  end

  // table read for the ring
  always_ff @(posedge clk) begin
    if (debug_address[7]) begin
      if (debug_address[0]) begin
        debug_data <= {22'd0, flag_entry[debug_address[4:1]][40:39], 1'b0, flag_entry[debug_address[4:1]][38:32]};
      end else begin
        debug_data <= flag_entry[debug_address[4:1]][31:0];
      end
    end else if (debug_address[3:0] < 4'(ENTRIES)) begin
      debug_data <= {7'd0, table_entry[debug_address[6:4]][debug_address[3:0]]};
    end else begin
      debug_data <= '0;
    end
  end

endmodule
