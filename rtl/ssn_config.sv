module ssn_config #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_reset_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [11:0]      request_data,
  output logic             acknowledge,
  output logic             core_ready,
  input  logic             core_ready_echo,
  output logic [1:0]       response_status,
  output logic [31:0]      response_data,
  output logic             enable,
  output logic [1:0]       start_steps,
  output logic             swap_request,
  output logic [10:0]      state_stride,
  output logic [10:0]      nodal_base,
  output logic [10:0]      nodal_size,
  output logic [111:0]     result_map,
  input  logic             running,
  input  logic             stopped,
  input  logic             active_region,
  input  logic             swap_pending,
  input  logic             step_start,
  input  logic [31:0]      switch_state,
  input  logic [15:0]      diode_flags,
  input  logic             overrun_event,
  input  logic             lookup_miss_event,
  input  logic             malformed_event,
  input  logic             bad_beat_event,
  input  logic [LANES-1:0] sec_events,
  input  logic [LANES-1:0] ded_events,
  output logic             table_read_pending,
  output logic             ring_read_request,
  output logic             ring_read_bank,
  output logic [2:0]       ring_read_lane,
  output logic [10:0]      ring_read_address,
  input  logic             ring_read_done,
  input  logic [63:0]      ring_read_data,
  output logic [9:0]       sequencer_debug_address,
  input  logic [31:0]      sequencer_debug_data,
  output logic [7:0]       lookup_debug_address,
  input  logic [31:0]      lookup_debug_data
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;
  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DEBUG,
    TABLE,
    FINISH,
    ACK
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        ring_active;
  logic        armed;
  logic        echo_seen;
  logic        abandoned;
  logic        access_write;
  logic [15:0] access_address;
  logic [11:0] access_data;
  logic        copy;

  logic        register_space;
  logic        register_listed;
  logic        descriptor_read;
  logic        operand_read;
  logic        lookup_read;
  logic        flag_read;
  logic        store_read;
  logic        bank_read;
  logic        register_write;
  logic [4:0]  register_index;
  logic [31:0] register_value;
  logic [1:0]  wait_count;
  logic        read_issued;

  logic        control_enable;
  logic [1:0]  control_start_steps;
  logic        reset_seen;
  logic        ded_seen;
  logic        lookup_miss_seen;
  logic        bad_beat_seen;
  logic [31:0] step_count;
  logic [15:0] overrun_count;
  logic [15:0] malformed_count;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic [15:0] lookup_miss_count;
  logic [6:0]  map [16];
  logic [LANES-1:0] sec_lanes;
  logic [LANES-1:0] ded_lanes;
  logic [COUNT_WIDTH-1:0] sec_total;
  logic [COUNT_WIDTH-1:0] ded_total;

  // handshake inputs from the ring domain
  ssn_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  ssn_sync u_ring_reset_sync (
    .clk     (clk),
    .async_in(ring_reset_n),
    .sync_out(ring_active)
  );

  ssn_sync u_echo_sync (
    .clk     (clk),
    .async_in(core_ready_echo),
    .sync_out(echo_seen)
  );

  // a request raised before or during a core reset is never served
  // Arming also waits for the node to have seen core_ready low, because the node
  // answers core in reset on its own while it sees it low, and a short reset
  // could otherwise end before that level reached the node.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen && !echo_seen) begin
      armed <= 1'b1;
    end
  end

  assign core_ready = armed;
  assign copy = state == IDLE && armed && request_seen && ring_active;

  always_ff @(posedge clk) begin
    if (copy) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode
  assign register_space = access_address[15:8] == 8'h00;
  assign register_listed = register_space && (access_address[7:0] <= 8'h0e || access_address[7:4] == 4'h1);
  assign descriptor_read = access_address[15:6] == 10'h004;
  assign operand_read = access_address[15:8] == 8'h02;
  assign lookup_read = access_address[15:7] == 9'h006 && access_address[3:0] < 4'd12;
  assign flag_read = access_address[15:5] == 11'h020;
  assign store_read = access_address[15:9] == 7'h04;
  assign bank_read = access_address[15:14] == 2'b01 && 32'(access_address[13:11]) < LANES;
  assign register_index = access_address[4:0];
  assign register_write = rst_n && state == DECODE && access_write && register_listed;

  assign lookup_debug_address = {access_address[10], access_address[6:0]};
  assign sequencer_debug_address = access_address[9:0];
  assign ring_read_bank = access_address[14];
  assign ring_read_lane = access_address[13:11];
  assign ring_read_address = access_address[14] ? access_address[10:0] : {3'd0, access_address[8:1]};

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      table_read_pending <= 1'b0;
      ring_read_request <= 1'b0;
      read_issued <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      ring_read_request <= 1'b0;
      if (state != IDLE && state != ACK && (!request_seen || !ring_active)) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (copy) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!access_write && (lookup_read || flag_read)) begin
            state <= DEBUG;
          end else if (!access_write && (descriptor_read || operand_read || store_read || bank_read)) begin
            table_read_pending <= 1'b1;
            read_issued <= 1'b0;
            wait_count <= 2'd0;
            state <= TABLE;
          end else begin
            state <= FINISH;
          end
        end
        DEBUG: begin
          table_read_pending <= 1'b0;
          state <= FINISH;
        end
        TABLE: begin
          // the sequencer may have decided a start just before pending rose
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
          if (wait_count >= 2'd2 && !read_issued && !running && !step_start) begin
            // the descriptor and list read ports serve the step while it runs
            if (descriptor_read || operand_read) begin
              state <= DEBUG;
            end else begin
              ring_read_request <= 1'b1;
            end
            read_issued <= 1'b1;
          end
          if (ring_read_done) begin
            table_read_pending <= 1'b0;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (abandoned || !request_seen || !ring_active) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!request_seen || !ring_active) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response registers, written before acknowledge rises
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if (access_write) begin
        response_status <= register_listed ? STATUS_DONE : STATUS_BAD_ADDRESS;
        response_data <= 32'd0;
      end else if (register_listed) begin
        response_status <= STATUS_DONE;
        response_data <= register_value;
      end else begin
        response_status <= STATUS_BAD_ADDRESS;
        response_data <= 32'd0;
      end
    end else if (state == DEBUG) begin
      response_status <= STATUS_DONE;
      response_data <= access_address[15:8] == 8'h01 || access_address[15:8] == 8'h02 ? sequencer_debug_data : lookup_debug_data;
    end else if (state == TABLE && ring_read_done) begin
      response_status <= STATUS_DONE;
      response_data <= !access_address[14] && access_address[0] ? ring_read_data[63:32] : ring_read_data[31:0];
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      control_start_steps <= 2'd0;
      state_stride <= '0;
      nodal_base <= '0;
      nodal_size <= '0;
      swap_request <= 1'b0;
      step_count <= '0;
    end else begin
      swap_request <= register_write && register_index == 5'h02 && access_data[0];
      step_count <= step_count + 32'(step_start);
      if (register_write) begin
        case (register_index)
          5'h01: begin
            control_enable <= access_data[0];
            control_start_steps <= access_data[2:1] == 2'd3 ? 2'd2 : access_data[2:1];
          end
          5'h0a: state_stride <= access_data[10:0];
          5'h0b: nodal_base <= access_data[10:0];
          5'h0c: nodal_size <= access_data[10:0];
          default: begin
          end
        endcase
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : gen_map
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map[index] <= '0;
      end else if (register_write && register_index == 5'h10 + 5'(index)) begin
        map[index] <= access_data[6:0];
      end
    end

    assign result_map[7*index +: 7] = map[index];
  end

  assign enable = control_enable;
  assign start_steps = control_start_steps;

  // sticky status, set wins over a clearing write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      ded_seen <= 1'b0;
      lookup_miss_seen <= 1'b0;
      bad_beat_seen <= 1'b0;
    end else begin
      if (register_write && register_index == 5'h03 && access_data[8]) begin
        reset_seen <= 1'b0;
      end
      ded_seen <= (ded_seen & !(register_write && register_index == 5'h03 && access_data[9])) | (ded_lanes != '0);
      lookup_miss_seen <= (lookup_miss_seen & !(register_write && register_index == 5'h03 && access_data[10])) | lookup_miss_event;
      bad_beat_seen <= (bad_beat_seen & !(register_write && register_index == 5'h03 && access_data[11])) | bad_beat_event;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_lanes <= '0;
      ded_lanes <= '0;
    end else begin
      sec_lanes <= sec_events;
      ded_lanes <= ded_events;
    end
  end

  always_comb begin
    sec_total = '0;
    ded_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sec_total = sec_total + COUNT_WIDTH'(sec_lanes[lane]);
      ded_total = ded_total + COUNT_WIDTH'(ded_lanes[lane]);
    end
  end

  ssn_event_counter u_overrun_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (register_write && register_index == 5'h05),
    .increment(overrun_event),
    .count    (overrun_count)
  );

  ssn_event_counter u_malformed_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (register_write && register_index == 5'h06),
    .increment(malformed_event),
    .count    (malformed_count)
  );

  ssn_event_counter #(
    .INCREMENT_WIDTH(COUNT_WIDTH)
  ) u_sec_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (register_write && register_index == 5'h07),
    .increment(sec_total),
    .count    (sec_count)
  );

  ssn_event_counter #(
    .INCREMENT_WIDTH(COUNT_WIDTH)
  ) u_ded_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (register_write && register_index == 5'h08),
    .increment(ded_total),
    .count    (ded_count)
  );

  ssn_event_counter u_lookup_miss_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (register_write && register_index == 5'h09),
    .increment(lookup_miss_event),
    .count    (lookup_miss_count)
  );

  // register read
  always_comb begin
    case (register_index)
      5'h00: register_value = {24'h53534e, 8'(LANES)};
      5'h01: register_value = {29'd0, control_start_steps, control_enable};
      5'h02: register_value = {30'd0, active_region, swap_pending};
      5'h03: register_value = {20'd0, bad_beat_seen, lookup_miss_seen, ded_seen, reset_seen, 6'd0, stopped, running};
      5'h04: register_value = step_count;
      5'h05: register_value = {16'd0, overrun_count};
      5'h06: register_value = {16'd0, malformed_count};
      5'h07: register_value = {16'd0, sec_count};
      5'h08: register_value = {16'd0, ded_count};
      5'h09: register_value = {16'd0, lookup_miss_count};
      5'h0a: register_value = {21'd0, state_stride};
      5'h0b: register_value = {21'd0, nodal_base};
      5'h0c: register_value = {21'd0, nodal_size};
      5'h0d: register_value = switch_state;
      5'h0e: register_value = {16'd0, diode_flags};
      default: register_value = {25'd0, map[register_index[3:0]]};
    endcase
  end

endmodule
