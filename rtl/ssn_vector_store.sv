module ssn_vector_store #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          store_read_enable,
  input  logic [6:0]          store_read_entry,
  input  logic                store_read_ring,
  output logic [23:0]         operand,
  output logic [63:0]         read_data,
  input  logic                writeback_valid,
  input  logic [2:0]          writeback_lane,
  input  logic [6:0]          writeback_entry,
  input  logic                writeback_store,
  input  logic [LANES*64-1:0] lane_result,
  input  logic                source_write_request,
  input  logic                source_write_store,
  input  logic [6:0]          source_write_entry,
  input  logic [31:0]         source_write_value,
  output logic                source_write_grant,
  input  logic                entry_write_request,
  input  logic                entry_write_store,
  input  logic [6:0]          entry_write_entry,
  input  logic [31:0]         entry_write_value,
  output logic                entry_write_grant,
  output logic                observe_valid,
  output logic [6:0]          observe_entry,
  output logic [31:0]         observe_value,
  output logic                row_result_valid,
  output logic [6:0]          row_result_entry,
  output logic [31:0]         row_result_value
);

  // write port arbitration, row result first, then source, then vector-entry beat
  logic [1:0] row_write;
  logic [1:0] source_write;
  logic [1:0] entry_write;
  logic [1:0] any_write;

  assign row_write[0] = writeback_valid && !writeback_store;
  assign row_write[1] = writeback_valid && writeback_store;
  assign source_write[0] = source_write_request && !source_write_store && !row_write[0];
  assign source_write[1] = source_write_request && source_write_store && !row_write[1];

  // a beat waits for any row result so that only one write a cycle is observed
  assign entry_write_grant = entry_write_request && !writeback_valid && !(source_write_request && source_write_store == entry_write_store);
  assign entry_write[0] = entry_write_grant && !entry_write_store;
  assign entry_write[1] = entry_write_grant && entry_write_store;
  assign source_write_grant = |source_write;
  assign any_write = row_write | source_write | entry_write;

  logic [63:0] row_value;
  logic [63:0] source_value;
  logic [63:0] entry_value;

  assign row_value = lane_result[64*writeback_lane +: 64];
  assign source_value = {{4{source_write_value[31]}}, source_write_value, 28'd0};
  assign entry_value = {{4{entry_write_value[31]}}, entry_write_value, 28'd0};

  // write registers, one per store, driving the write pins
  logic [1:0]  write_valid;
  logic [1:0]  write_observed;
  logic [1:0]  write_row;
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] store_data [2];
  logic [1:0]  read_pin;
  logic [1:0]  collision;

  for (genvar store = 0; store < 2; store++) begin : gen_store
    logic        write_clock;
    logic [6:0]  address;
    logic [63:0] data;

    ssn_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (any_write[store]),
      .test_enable(scan_en),
      .gated_clk  (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (row_write[store]) begin
        address <= writeback_entry;
        data <= row_value;
      end else if (source_write[store]) begin
        address <= source_write_entry;
        data <= source_value;
      end else begin
        address <= entry_write_entry;
        data <= entry_value;
      end
    end

    assign write_address[store] = address;
    assign write_data[store] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[store] <= 1'b0;
        write_observed[store] <= 1'b0;
        write_row[store] <= 1'b0;
      end else begin
        write_valid[store] <= any_write[store];
        write_observed[store] <= row_write[store] || entry_write[store];
        write_row[store] <= row_write[store];
      end
    end

    // a ring read of the entry being written skips the macro and takes the write data instead
    assign collision[store] = store_read_ring && write_valid[store] && write_address[store] == store_read_entry;
    assign read_pin[store] = store_read_enable[store] && !collision[store];

    ssn_store_ram u_store (
      .clk          (clk),
      .read_enable  (read_pin[store]),
      .read_address (store_read_entry),
      .read_data    (store_data[store]),
      .write_enable (write_valid[store]),
      .write_address(write_address[store]),
      .write_data   (write_data[store])
    );
  end

  // read data and operand extraction
  logic        read_select;
  logic        operand_pending;
  logic        ring_pending;
  logic [63:0] selected_data;
  logic        operand_clock;
  logic        ring_clock;
  logic [23:0] operand_rounded;
  logic        operand_high;
  logic        operand_low;
  logic        rounding_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_pending <= 1'b0;
      ring_pending <= 1'b0;
    end else begin
      operand_pending <= (|store_read_enable) && !store_read_ring;
      ring_pending <= (|store_read_enable) && store_read_ring && !(|(collision & store_read_enable));
    end
  end

  always_ff @(posedge clk) begin
    read_select <= store_read_enable[1];
  end

  assign selected_data = read_select ? store_data[1] : store_data[0];

  ssn_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_pending),
    .test_enable(scan_en),
    .gated_clk  (operand_clock)
  );

  // the range checks look at v itself so that they run beside the rounding increment, the
  // limits being v >= 2^51 - 2^27 and v < -2^51 - 2^27
  assign rounding_carry = &selected_data[50:27];
  assign operand_rounded = selected_data[51:28] + 24'(selected_data[27]);
  assign operand_high = !selected_data[63] && ((|selected_data[62:51]) || rounding_carry);
  assign operand_low = selected_data[63] && !((&selected_data[62:52]) && (selected_data[51] || rounding_carry));

  always_ff @(posedge operand_clock) begin
    if (operand_high) begin
      operand <= 24'h7fffff;
    end else if (operand_low) begin
      operand <= 24'h800000;
    end else begin
      operand <= operand_rounded;
    end
  end

  // ring reads, with the bypass taken one edge early
  logic [63:0] bypass_data;

  ssn_clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (ring_pending || (|(collision & store_read_enable))),
    .test_enable(scan_en),
    .gated_clk  (ring_clock)
  );

  assign bypass_data = collision[1] ? write_data[1] : write_data[0];

  always_ff @(posedge ring_clock) begin
    if (ring_pending) begin
      read_data <= selected_data;
    end else begin
      read_data <= bypass_data;
    end
  end

  // port value of the observed write, one edge after the write register
  logic        observe_select;
  logic [36:0] observed_data;
  logic [36:0] port_quotient;
  logic        port_high;
  logic        port_low;
  logic        observe_clock;
  logic        observe_next;

  assign observe_select = write_observed[1];
  assign observed_data = observe_select ? write_data[1][63:27] : write_data[0][63:27];
  assign observe_next = |write_observed;
  assign port_quotient = {observed_data[36], observed_data[36:1]} + 37'(observed_data[0]);
  assign port_high = !port_quotient[36] && (|port_quotient[35:31]);
  assign port_low = port_quotient[36] && !(&port_quotient[35:31]);

  ssn_clock_gate u_observe_gate (
    .clk        (clk),
    .enable     (observe_next),
    .test_enable(scan_en),
    .gated_clk  (observe_clock)
  );

  always_ff @(posedge observe_clock) begin
    observe_entry <= observe_select ? write_address[1] : write_address[0];
    if (port_high) begin
      observe_value <= 32'h7fffffff;
    end else if (port_low) begin
      observe_value <= 32'h80000000;
    end else begin
      observe_value <= port_quotient[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observe_valid <= 1'b0;
      row_result_valid <= 1'b0;
    end else begin
      observe_valid <= observe_next;
      row_result_valid <= |write_row;
    end
  end

  assign row_result_entry = observe_entry;
  assign row_result_value = observe_value;

endmodule
