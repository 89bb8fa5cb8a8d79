module top (
  input logic         clk,
  input logic         rst_n,
  input logic [63:0]  gate_vec,
  input logic         gate_valid,
  input logic         observe_valid,
  input logic [6:0]   observe_entry,
  input logic [31:0]  observe_value,
  input logic         lookup_write_enable,
  input logic [2:0]   lookup_write_converter,
  input logic [3:0]   lookup_write_entry,
  input logic [24:0]  lookup_write_data,
  input logic         flag_write_enable,
  input logic [3:0]   flag_write_index,
  input logic [40:0]  flag_write_data,
  input logic [7:0]   lookup_debug_address,
  input logic         enable,
  input logic [10:0]  state_stride,
  input logic [10:0]  nodal_size,
  input logic         sources_ready,
  input logic         result_buffer_free,
  input logic         table_read_pending,
  input logic         swap_request,
  input logic         coef_port_empty,
  input logic         descriptor_write_enable,
  input logic [4:0]   descriptor_write_index,
  input logic [41:0]  descriptor_write_data,
  input logic         operand_write_enable,
  input logic [7:0]   operand_write_index,
  input logic [7:0]   operand_write_data,
  input logic [9:0]   sequencer_debug_address,
  input logic         bank_write_request,
  input logic [2:0]   bank_write_lane,
  input logic [10:0]  bank_write_address,
  input logic [38:0]  bank_write_word,
  input logic         ring_read_request,
  input logic         ring_read_bank,
  input logic [2:0]   ring_read_lane,
  input logic [10:0]  ring_read_address,
  input logic [191:0] lane_coefficient,
  input logic [63:0]  store_read_data
);

  // lookup to sequencer
  logic        gate_pending;
  logic        lookup_start;
  logic        lookup_done;
  logic [31:0] switch_state;

  // outputs left open
  logic        lookup_miss_event;
  logic        overrun_event;
  logic [15:0] diode_flags;
  logic [31:0] lookup_debug_data;
  logic        step_start;
  logic        step_done;
  logic        running;
  logic        stopped;
  logic        active_region;
  logic        swap_pending;
  logic [31:0] sequencer_debug_data;
  logic        bank_write_grant;
  logic        ring_read_done;
  logic [63:0] ring_read_data;
  logic [5:0]  bank_read_lanes;
  logic [5:0]  bank_write_lanes;
  logic [10:0] bank_address;
  logic [38:0] bank_write_data;
  logic [1:0]  store_read_enable;
  logic [6:0]  store_read_entry;
  logic        store_read_ring;
  logic        token_valid;
  logic        token_first;
  logic        token_last;
  logic        token_state;
  logic [2:0]  token_converter;
  logic [5:0]  token_lanes;
  logic        residual_clear;
  logic        writeback_valid;
  logic [2:0]  writeback_lane;
  logic [6:0]  writeback_entry;
  logic        writeback_store;

  ssn_lookup u_lookup (
    .*,
    .scan_en      (1'b0),
    .debug_address(lookup_debug_address),
    .debug_data   (lookup_debug_data)
  );

  ssn_sequencer #(
    .LANES(6)
  ) u_sequencer (
    .*,
    .scan_en      (1'b0),
    .debug_address(sequencer_debug_address),
    .debug_data   (sequencer_debug_data)
  );

  // reset in the first cycle, free afterwards
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // the mutant issues exactly when the RTL does
  always_comb begin
    if (past_valid) begin
      same_issue: assert (u_sequencer.issue_mutant == u_sequencer.issue);
    end
  end

  // lookup in flight, for the induction
  always_comb begin
    if (past_valid) begin
      operand_after_lookup: assert (!u_sequencer.operand_ready || u_sequencer.lookup_ready || lookup_done);
      running_lookup: assert (!running || u_sequencer.lookup_ready || lookup_start || u_lookup.matching || lookup_done);
      next_after_lookup: assert (!u_sequencer.next_valid || u_sequencer.lookup_ready || u_lookup.matching || lookup_done);
    end
  end

endmodule
