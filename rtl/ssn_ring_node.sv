module ssn_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [11:0] request_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  output logic        core_ready_echo,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [31:0] in_data;
  logic        in_valid;
  logic        second;
  logic        zero_second;
  logic        acknowledge_seen;
  logic        core_ready_seen;

  logic        header;
  logic        for_node;
  logic        holding;
  logic        turn_busy;
  logic        turn_reset;
  logic        take;
  logic [3:0]  hop;
  logic        forward_valid;
  logic [31:0] forward_data;

  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic        reply_load;
  logic        reply_from_core;
  logic        inserting;
  logic        start_insert;

  logic [31:0] bypass [2];
  logic [1:0]  bypass_count;
  logic        bypass_read;
  logic        bypass_write;
  logic        bypass_push;
  logic        bypass_pop;
  logic [31:0] out_data;
  logic        out_valid;

  logic        header_clock;
  logic        data_clock;
  logic        reply_clock;

  // ring input flops
  // the valid flop has no reset, so a word captured at the edge that ends the reset is served
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      second <= 1'b0;
    end else begin
      second <= in_valid & !second;
    end
  end

  // handshake inputs from the core domain
  ssn_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  ssn_sync u_ready_sync (
    .clk     (ring_clk),
    .async_in(core_ready),
    .sync_out(core_ready_seen)
  );

  // the core re-arms only once this shows that the node has seen core_ready low
  assign core_ready_echo = core_ready_seen;

  // forwarding stage
  assign hop = in_data[29:26];
  assign header = in_valid & !second;
  assign for_node = header & in_data[31] & hop == 4'd0;
  assign holding = state != IDLE;
  assign turn_busy = for_node & holding;
  assign turn_reset = for_node & !holding & !core_ready_seen;
  assign take = for_node & !holding & core_ready_seen;
  assign forward_valid = in_valid & !take & state != DATA;

  always_comb begin
    if (turn_busy) begin
      forward_data = {2'b00, STATUS_BUSY, 12'd0, in_data[15:0]};
    end else if (turn_reset) begin
      forward_data = {2'b00, STATUS_CORE_RESET, 12'd0, in_data[15:0]};
    end else if (header && in_data[31]) begin
      forward_data = {in_data[31:30], hop - 4'd1, in_data[25:0]};
    end else if (zero_second) begin
      forward_data = 32'd0;
    end else begin
      forward_data = in_data;
    end
  end

  // request payload, stable while request is high
  ssn_clock_gate u_header_gate (
    .clk        (ring_clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (header_clock)
  );

  ssn_clock_gate u_data_gate (
    .clk        (ring_clk),
    .enable     (state == DATA),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge header_clock) begin
    request_write <= in_data[30];
    request_address <= in_data[15:0];
  end

  always_ff @(posedge data_clock) begin
    request_data <= in_data[11:0];
  end

  // response copy, taken when the synchronized acknowledge rises
  assign reply_from_core = request & acknowledge_seen;
  assign reply_load = state == WAIT && (reply_from_core || !core_ready_seen);

  ssn_clock_gate u_reply_gate (
    .clk        (ring_clk),
    .enable     (reply_load),
    .test_enable(scan_en),
    .gated_clk  (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_status <= reply_from_core ? response_status : STATUS_CORE_RESET;
    reply_data <= reply_from_core ? response_data : 32'd0;
  end

  // access state
  assign start_insert = state == RESPOND && !inserting && bypass_count == 2'd0 && !(forward_valid && second);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      inserting <= 1'b0;
      zero_second <= 1'b0;
    end else begin
      zero_second <= turn_busy | turn_reset;
      inserting <= start_insert;
      case (state)
        IDLE: begin
          if (take) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= WAIT;
        end
        WAIT: begin
          if (reply_load) begin
            request <= 1'b0;
            state <= RESPOND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        RESPOND: begin
          if (inserting) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // output stage with the bypass buffer
  assign bypass_push = forward_valid & (start_insert | inserting | bypass_count != 2'd0);
  assign bypass_pop = !start_insert & !inserting & bypass_count != 2'd0;

  always_ff @(posedge ring_clk) begin
    if (bypass_push) begin
      bypass[bypass_write] <= forward_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bypass_count <= 2'd0;
      bypass_read <= 1'b0;
      bypass_write <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      bypass_count <= bypass_count + 2'(bypass_push) - 2'(bypass_pop);
      bypass_read <= bypass_read ^ bypass_pop;
      bypass_write <= bypass_write ^ bypass_push;
      out_valid <= start_insert | inserting | bypass_pop | forward_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_insert) begin
      out_data <= {2'b00, reply_status, 12'd0, request_address};
    end else if (inserting) begin
      out_data <= reply_data;
    end else if (bypass_pop) begin
      out_data <= bypass[bypass_read];
    end else begin
      out_data <= forward_data;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid & ring_rst_n;

endmodule
