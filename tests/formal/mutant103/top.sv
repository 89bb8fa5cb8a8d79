module top (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_reset_n,
  input logic         request,
  input logic         core_ready_echo,
  input logic         request_write,
  input logic [15:0]  request_address,
  input logic [11:0]  request_data,
  input logic [31:0]  switch_state,
  input logic [15:0]  diode_flags,
  input logic         overrun_event,
  input logic         lookup_miss_event,
  input logic         malformed_event,
  input logic         bad_beat_event,
  input logic [5:0]   sec_events,
  input logic [5:0]   ded_events,
  input logic [31:0]  lookup_debug_data,
  input logic         gate_pending,
  input logic         sources_ready,
  input logic         result_buffer_free,
  input logic         coef_port_empty,
  input logic         lookup_done,
  input logic         descriptor_write_enable,
  input logic [4:0]   descriptor_write_index,
  input logic [41:0]  descriptor_write_data,
  input logic         operand_write_enable,
  input logic [7:0]   operand_write_index,
  input logic [7:0]   operand_write_data,
  input logic         bank_write_request,
  input logic [2:0]   bank_write_lane,
  input logic [10:0]  bank_write_address,
  input logic [38:0]  bank_write_word,
  input logic [191:0] lane_coefficient,
  input logic [63:0]  store_read_data
);

  // configuration to sequencer
  logic         enable;
  logic [10:0]  state_stride;
  logic [10:0]  nodal_size;
  logic         swap_request;
  logic         table_read_pending;
  logic         ring_read_request;
  logic         ring_read_bank;
  logic [2:0]   ring_read_lane;
  logic [10:0]  ring_read_address;
  logic [9:0]   sequencer_debug_address;

  // sequencer to configuration
  logic         running;
  logic         stopped;
  logic         active_region;
  logic         swap_pending;
  logic         step_start;
  logic         ring_read_done;
  logic [63:0]  ring_read_data;
  logic [31:0]  sequencer_debug_data;

  // outputs left open
  logic         acknowledge;
  logic         core_ready;
  logic [1:0]   response_status;
  logic [31:0]  response_data;
  logic [1:0]   start_steps;
  logic [10:0]  nodal_base;
  logic [111:0] result_map;
  logic [7:0]   lookup_debug_address;
  logic         lookup_start;
  logic         step_done;
  logic         bank_write_grant;
  logic [5:0]   bank_read_lanes;
  logic [5:0]   bank_write_lanes;
  logic [10:0]  bank_address;
  logic [38:0]  bank_write_data;
  logic [1:0]   store_read_enable;
  logic [6:0]   store_read_entry;
  logic         store_read_ring;
  logic         token_valid;
  logic         token_first;
  logic         token_last;
  logic         token_state;
  logic [2:0]   token_converter;
  logic [5:0]   token_lanes;
  logic         residual_clear;
  logic         writeback_valid;
  logic [2:0]   writeback_lane;
  logic [6:0]   writeback_entry;
  logic         writeback_store;

  ssn_config #(
    .LANES(6)
  ) u_config (
    .*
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

  // ring_lane is read only through ring_read_data, which loads when ring_stage[3] is set
  always_comb begin
    if (past_valid && u_sequencer.ring_stage[3]) begin
      same_lane: assert (u_sequencer.ring_lane_mutant == u_sequencer.ring_lane);
    end
  end

  // one ring read at a time, for the induction; the enum of u_config is out of reach here, so its TABLE
  // state is written as 3 (a wrong value fails the proof, it cannot make it pass)
  always_comb begin
    if (past_valid && (u_sequencer.ring_stage != 4'd0 || ring_read_request || ring_read_done)) begin
      read_in_table: assert (u_config.state == 3'd3 && u_config.read_issued);
    end
    if (past_valid && u_sequencer.ring_stage != 4'd0) begin
      lane_held: assert (u_sequencer.ring_lane == ring_read_lane);
    end
  end

endmodule
