module ssn_tile #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  gate_vec,
  input  logic         gate_valid,
  input  logic [63:0]  coef_data,
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] src_data,
  input  logic         src_last,
  input  logic         src_valid,
  output logic         src_ready,
  output logic [127:0] res_data,
  output logic         res_last,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // chains are stitched in the netlist
  assign scan_out = 17'd0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  ssn_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(core_reset_n)
  );

  ssn_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_n_out(ring_reset_n)
  );

  // configuration
  logic         enable;
  logic [1:0]   start_steps;
  logic         swap_request;
  logic [10:0]  state_stride;
  logic [10:0]  nodal_base;
  logic [10:0]  nodal_size;
  logic [111:0] result_map;
  logic         table_read_pending;
  logic         ring_read_request;
  logic         ring_read_bank;
  logic [2:0]   ring_read_lane;
  logic [10:0]  ring_read_address;
  logic         ring_read_done;
  logic [63:0]  ring_read_data;
  logic [9:0]   sequencer_debug_address;
  logic [31:0]  sequencer_debug_data;
  logic [7:0]   lookup_debug_address;
  logic [31:0]  lookup_debug_data;

  // ring handshake
  logic        ring_request;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [11:0] ring_request_data;
  logic        ring_acknowledge;
  logic        core_ready;
  logic        core_ready_echo;
  logic [1:0]  ring_response_status;
  logic [31:0] ring_response_data;

  // step control
  logic        running;
  logic        stopped;
  logic        step_start;
  logic        step_done;
  logic        active_region;
  logic        swap_pending;
  logic        gate_pending;
  logic        sources_ready;
  logic        result_buffer_free;
  logic        coef_port_empty;
  logic        lookup_start;
  logic        lookup_done;
  logic [31:0] switch_state;
  logic [15:0] diode_flags;

  // events
  logic             overrun_event;
  logic             lookup_miss_event;
  logic             malformed_event;
  logic             bad_beat_event;
  logic [LANES-1:0] sec_events;
  logic [LANES-1:0] ded_events;

  // table writes
  logic        lookup_write_enable;
  logic [2:0]  lookup_write_converter;
  logic [3:0]  lookup_write_entry;
  logic [24:0] lookup_write_data;
  logic        flag_write_enable;
  logic [3:0]  flag_write_index;
  logic [40:0] flag_write_data;
  logic        descriptor_write_enable;
  logic [4:0]  descriptor_write_index;
  logic [41:0] descriptor_write_data;
  logic        operand_write_enable;
  logic [7:0]  operand_write_index;
  logic [7:0]  operand_write_data;

  // bank writes
  logic        bank_write_request;
  logic [2:0]  bank_write_lane;
  logic [10:0] bank_write_address;
  logic [38:0] bank_write_word;
  logic        bank_write_grant;

  // store writes
  logic        source_write_request;
  logic        source_write_store;
  logic [6:0]  source_write_entry;
  logic [31:0] source_write_value;
  logic        source_write_grant;
  logic        entry_write_request;
  logic        entry_write_store;
  logic [6:0]  entry_write_entry;
  logic [31:0] entry_write_value;
  logic        entry_write_grant;
  logic        observe_valid;
  logic [6:0]  observe_entry;
  logic [31:0] observe_value;
  logic        row_result_valid;
  logic [6:0]  row_result_entry;
  logic [31:0] row_result_value;

  // datapath
  logic [LANES-1:0]    bank_read_lanes;
  logic [LANES-1:0]    bank_write_lanes;
  logic [10:0]         bank_address;
  logic [38:0]         bank_write_data;
  logic [1:0]          store_read_enable;
  logic [6:0]          store_read_entry;
  logic                store_read_ring;
  logic [63:0]         store_read_data;
  logic [23:0]         operand;
  logic                token_valid;
  logic                token_first;
  logic                token_last;
  logic                token_state;
  logic [2:0]          token_converter;
  logic [LANES-1:0]    token_lanes;
  logic                residual_clear;
  logic                writeback_valid;
  logic [2:0]          writeback_lane;
  logic [6:0]          writeback_entry;
  logic                writeback_store;
  logic [LANES*64-1:0] lane_result;
  logic [LANES*32-1:0] lane_coefficient;

  ssn_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .gate_vec              (gate_vec),
    .gate_valid            (gate_valid),
    .gate_pending          (gate_pending),
    .lookup_start          (lookup_start),
    .lookup_done           (lookup_done),
    .switch_state          (switch_state),
    .lookup_miss_event     (lookup_miss_event),
    .overrun_event         (overrun_event),
    .diode_flags           (diode_flags),
    .observe_valid         (observe_valid),
    .observe_entry         (observe_entry),
    .observe_value         (observe_value),
    .lookup_write_enable   (lookup_write_enable),
    .lookup_write_converter(lookup_write_converter),
    .lookup_write_entry    (lookup_write_entry),
    .lookup_write_data     (lookup_write_data),
    .flag_write_enable     (flag_write_enable),
    .flag_write_index      (flag_write_index),
    .flag_write_data       (flag_write_data),
    .debug_address         (lookup_debug_address),
    .debug_data            (lookup_debug_data)
  );

  ssn_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .enable                 (enable),
    .state_stride           (state_stride),
    .nodal_size             (nodal_size),
    .gate_pending           (gate_pending),
    .sources_ready          (sources_ready),
    .result_buffer_free     (result_buffer_free),
    .table_read_pending     (table_read_pending),
    .swap_request           (swap_request),
    .coef_port_empty        (coef_port_empty),
    .lookup_start           (lookup_start),
    .lookup_done            (lookup_done),
    .switch_state           (switch_state),
    .step_start             (step_start),
    .step_done              (step_done),
    .running                (running),
    .stopped                (stopped),
    .active_region          (active_region),
    .swap_pending           (swap_pending),
    .descriptor_write_enable(descriptor_write_enable),
    .descriptor_write_index (descriptor_write_index),
    .descriptor_write_data  (descriptor_write_data),
    .operand_write_enable   (operand_write_enable),
    .operand_write_index    (operand_write_index),
    .operand_write_data     (operand_write_data),
    .debug_address          (sequencer_debug_address),
    .debug_data             (sequencer_debug_data),
    .bank_write_request     (bank_write_request),
    .bank_write_lane        (bank_write_lane),
    .bank_write_address     (bank_write_address),
    .bank_write_word        (bank_write_word),
    .bank_write_grant       (bank_write_grant),
    .ring_read_request      (ring_read_request),
    .ring_read_bank         (ring_read_bank),
    .ring_read_lane         (ring_read_lane),
    .ring_read_address      (ring_read_address),
    .ring_read_done         (ring_read_done),
    .ring_read_data         (ring_read_data),
    .bank_read_lanes        (bank_read_lanes),
    .bank_write_lanes       (bank_write_lanes),
    .bank_address           (bank_address),
    .bank_write_data        (bank_write_data),
    .store_read_enable      (store_read_enable),
    .store_read_entry       (store_read_entry),
    .store_read_ring        (store_read_ring),
    .token_valid            (token_valid),
    .token_first            (token_first),
    .token_last             (token_last),
    .token_state            (token_state),
    .token_converter        (token_converter),
    .token_lanes            (token_lanes),
    .residual_clear         (residual_clear),
    .writeback_valid        (writeback_valid),
    .writeback_lane         (writeback_lane),
    .writeback_entry        (writeback_entry),
    .writeback_store        (writeback_store),
    .lane_coefficient       (lane_coefficient),
    .store_read_data        (store_read_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ssn_lane #(
      .LANES     (LANES),
      .LANE_INDEX(lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .bank_read_lanes (bank_read_lanes),
      .bank_write_lanes(bank_write_lanes),
      .bank_address    (bank_address),
      .bank_write_data (bank_write_data),
      .operand         (operand),
      .token_valid     (token_valid),
      .token_first     (token_first),
      .token_last      (token_last),
      .token_state     (token_state),
      .token_converter (token_converter),
      .token_lanes     (token_lanes),
      .residual_clear  (residual_clear),
      .result          (lane_result[64*lane +: 64]),
      .coefficient     (lane_coefficient[32*lane +: 32]),
      .sec_event       (sec_events[lane]),
      .ded_event       (ded_events[lane])
    );
  end

  ssn_vector_store #(
    .LANES(LANES)
  ) u_vector_store (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .store_read_enable   (store_read_enable),
    .store_read_entry    (store_read_entry),
    .store_read_ring     (store_read_ring),
    .operand             (operand),
    .read_data           (store_read_data),
    .writeback_valid     (writeback_valid),
    .writeback_lane      (writeback_lane),
    .writeback_entry     (writeback_entry),
    .writeback_store     (writeback_store),
    .lane_result         (lane_result),
    .source_write_request(source_write_request),
    .source_write_store  (source_write_store),
    .source_write_entry  (source_write_entry),
    .source_write_value  (source_write_value),
    .source_write_grant  (source_write_grant),
    .entry_write_request (entry_write_request),
    .entry_write_store   (entry_write_store),
    .entry_write_entry   (entry_write_entry),
    .entry_write_value   (entry_write_value),
    .entry_write_grant   (entry_write_grant),
    .observe_valid       (observe_valid),
    .observe_entry       (observe_entry),
    .observe_value       (observe_value),
    .row_result_valid    (row_result_valid),
    .row_result_entry    (row_result_entry),
    .row_result_value    (row_result_value)
  );

  ssn_source_in u_source_in (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .src_data            (src_data),
    .src_last            (src_last),
    .src_valid           (src_valid),
    .src_ready           (src_ready),
    .start_steps         (start_steps),
    .step_start          (step_start),
    .sources_ready       (sources_ready),
    .malformed_event     (malformed_event),
    .source_write_request(source_write_request),
    .source_write_store  (source_write_store),
    .source_write_entry  (source_write_entry),
    .source_write_value  (source_write_value),
    .source_write_grant  (source_write_grant)
  );

  ssn_result_out u_result_out (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .step_start        (step_start),
    .step_done         (step_done),
    .row_result_valid  (row_result_valid),
    .row_result_entry  (row_result_entry),
    .row_result_value  (row_result_value),
    .result_map        (result_map),
    .result_buffer_free(result_buffer_free)
  );

  ssn_coef_load #(
    .LANES(LANES)
  ) u_coef_load (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .coef_data              (coef_data),
    .coef_valid             (coef_valid),
    .coef_ready             (coef_ready),
    .stopped                (stopped),
    .active_region          (active_region),
    .nodal_base             (nodal_base),
    .nodal_size             (nodal_size),
    .coef_port_empty        (coef_port_empty),
    .bad_beat_event         (bad_beat_event),
    .bank_write_request     (bank_write_request),
    .bank_write_lane        (bank_write_lane),
    .bank_write_address     (bank_write_address),
    .bank_write_word        (bank_write_word),
    .bank_write_grant       (bank_write_grant),
    .entry_write_request    (entry_write_request),
    .entry_write_store      (entry_write_store),
    .entry_write_entry      (entry_write_entry),
    .entry_write_value      (entry_write_value),
    .entry_write_grant      (entry_write_grant),
    .lookup_write_enable    (lookup_write_enable),
    .lookup_write_converter (lookup_write_converter),
    .lookup_write_entry     (lookup_write_entry),
    .lookup_write_data      (lookup_write_data),
    .flag_write_enable      (flag_write_enable),
    .flag_write_index       (flag_write_index),
    .flag_write_data        (flag_write_data),
    .descriptor_write_enable(descriptor_write_enable),
    .descriptor_write_index (descriptor_write_index),
    .descriptor_write_data  (descriptor_write_data),
    .operand_write_enable   (operand_write_enable),
    .operand_write_index    (operand_write_index),
    .operand_write_data     (operand_write_data)
  );

  ssn_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .core_ready      (core_ready),
    .core_ready_echo (core_ready_echo),
    .response_status (ring_response_status),
    .response_data   (ring_response_data)
  );

  ssn_config #(
    .LANES(LANES)
  ) u_config (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .ring_reset_n           (ring_reset_n),
    .request                (ring_request),
    .request_write          (ring_request_write),
    .request_address        (ring_request_address),
    .request_data           (ring_request_data),
    .acknowledge            (ring_acknowledge),
    .core_ready             (core_ready),
    .core_ready_echo        (core_ready_echo),
    .response_status        (ring_response_status),
    .response_data          (ring_response_data),
    .enable                 (enable),
    .start_steps            (start_steps),
    .swap_request           (swap_request),
    .state_stride           (state_stride),
    .nodal_base             (nodal_base),
    .nodal_size             (nodal_size),
    .result_map             (result_map),
    .running                (running),
    .stopped                (stopped),
    .active_region          (active_region),
    .swap_pending           (swap_pending),
    .step_start             (step_start),
    .switch_state           (switch_state),
    .diode_flags            (diode_flags),
    .overrun_event          (overrun_event),
    .lookup_miss_event      (lookup_miss_event),
    .malformed_event        (malformed_event),
    .bad_beat_event         (bad_beat_event),
    .sec_events             (sec_events),
    .ded_events             (ded_events),
    .table_read_pending     (table_read_pending),
    .ring_read_request      (ring_read_request),
    .ring_read_bank         (ring_read_bank),
    .ring_read_lane         (ring_read_lane),
    .ring_read_address      (ring_read_address),
    .ring_read_done         (ring_read_done),
    .ring_read_data         (ring_read_data),
    .sequencer_debug_address(sequencer_debug_address),
    .sequencer_debug_data   (sequencer_debug_data),
    .lookup_debug_address   (lookup_debug_address),
    .lookup_debug_data      (lookup_debug_data)
  );

endmodule
