`timescale 1ns/1ps

module ssn_tile_tb;

  // kept as a module of its own, the bench lets the simulator evaluate the design about a quarter faster
  /* verilator no_inline_module */

  localparam int LANES = 6;
  localparam int MAX_LOAD = 32768;
  localparam int MAX_REGS = 512;
  localparam int MAX_STEPS = 1024;
  localparam longint PROGRESS_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int RING_TIMEOUT = 800;
  localparam int MAX_ERRORS = 10;
  localparam int STEP_LIMIT = 256;
  localparam int DESCRIPTORS = 32;
  localparam int MAX_STORE_READS = 32;

  // the ring period is 20.002 ns so that its phase drifts across the core clock
  localparam real RING_HALF_PERIOD_NS = 10.001;
  localparam real RING_PHASE_NS = 3.37;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_SWAP = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_STEP_COUNT = 16'h0004;
  localparam logic [15:0] REG_OVERRUN_COUNT = 16'h0005;
  localparam logic [15:0] REG_MALFORMED_COUNT = 16'h0006;
  localparam logic [15:0] REG_SEC_COUNT = 16'h0007;
  localparam logic [15:0] REG_DED_COUNT = 16'h0008;
  localparam logic [15:0] REG_LOOKUP_MISS_COUNT = 16'h0009;
  localparam logic [15:0] REG_NODAL_BASE = 16'h000b;
  localparam logic [15:0] REG_NODAL_SIZE = 16'h000c;
  localparam logic [15:0] REG_SWITCH_STATE = 16'h000d;
  localparam logic [15:0] REG_DIODE_FLAGS = 16'h000e;
  localparam logic [15:0] REG_RESULT_MAP = 16'h0010;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_STOPPED = 1;
  localparam int STATUS_RESET_SEEN = 8;
  localparam int STATUS_DED = 9;
  localparam int STATUS_LOOKUP_MISS = 10;
  localparam int STATUS_BAD_BEAT = 11;

  localparam logic [2:0] RESPONSE_DONE = 3'd0;
  localparam logic [2:0] RESPONSE_BUSY = 3'd1;
  localparam logic [2:0] RESPONSE_CORE_IN_RESET = 3'd2;
  localparam logic [2:0] RESPONSE_BAD_ADDRESS = 3'd3;

  // clocks
  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] gate_vec = '0;
  logic gate_valid = 1'b0;
  logic [63:0] coef_data = '0;
  logic coef_valid = 1'b0;
  wire coef_ready;
  logic [127:0] src_data_drive = '0;
  logic src_last_drive = 1'b0;
  logic src_valid_drive = 1'b0;
  wire [127:0] src_data;
  wire src_last;
  wire src_valid;
  wire src_ready;
  wire [127:0] res_data;
  wire res_last;
  wire res_valid;
  logic res_ready_drive = 1'b0;
  wire res_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [31:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  // results fed back into the sources in the loopback run
  logic loopback = 1'b0;

  assign src_data = loopback ? res_data : src_data_drive;
  assign src_last = loopback ? res_last : src_last_drive;
  assign src_valid = loopback ? res_valid : src_valid_drive;
  assign res_ready = loopback ? src_ready : res_ready_drive;

  ssn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .gate_vec(gate_vec),
    .gate_valid(gate_valid),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .src_data(src_data),
    .src_last(src_last),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "";
  bit verbose = 0;
  int error_count = 0;
  bit finished = 0;
  longint cycle = 0;
  longint last_progress = 0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $finish(0);
    end
  endtask

  task automatic check_fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic abort_run(input string message);
    check_fail(message);
    finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  // watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle - last_progress > PROGRESS_LIMIT)
      abort_run($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_LIMIT));
    if (cycle > CYCLE_LIMIT)
      abort_run($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // reset windows as the two-edge synchronizers see them
  logic [1:0] core_reset_view = 2'b11;
  logic [1:0] ring_reset_view = 2'b11;
  wire core_in_reset = !core_reset_view[1];
  wire ring_in_reset = !ring_reset_view[1];

  always @(posedge clk)
    core_reset_view <= {core_reset_view[0], rst_n};

  always @(posedge ring_clk)
    ring_reset_view <= {ring_reset_view[0], ring_rst_n};

  always @(negedge clk) begin
    if (core_in_reset && (coef_ready !== 1'b0 || src_ready !== 1'b0 || res_valid !== 1'b0))
      check_fail($sformatf("core port open inside the core reset: coef_ready %b src_ready %b res_valid %b",
                           coef_ready, src_ready, res_valid));
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset && ring_out_valid !== 1'b0)
      check_fail("ring_out_valid high inside the ring reset");
  end

  // case files
  string case_name;
  logic [31:0] meta [0:15];
  logic [63:0] load_beat [0:MAX_LOAD-1];
  logic [47:0] reg_write [0:MAX_REGS-1];
  logic [63:0] gate_sample [0:MAX_STEPS-1];
  logic [127:0] source_beat [0:4*MAX_STEPS+63];
  bit source_last [0:4*MAX_STEPS+63];
  int source_message [0:4*MAX_STEPS+63];
  logic [63:0] reload_beat [0:4095];
  logic [127:0] result_beat [0:4*MAX_STEPS-1];
  int n_load;
  int n_regs;
  int n_steps;
  int n_steps_run;
  int start_steps;
  int n_msg;
  int n_source_beats;
  int n_reload;
  int restart_step;
  bit restart_swap;
  logic [47:0] store_read [0:MAX_STORE_READS-1];
  int n_store_reads;

  // tables as loaded, for ring reads
  logic [41:0] shadow_descriptor [0:DESCRIPTORS-1];
  bit descriptor_loaded [0:DESCRIPTORS-1];
  logic [7:0] shadow_operand [0:255];
  bit operand_loaded [0:255];
  logic [24:0] shadow_lookup [0:127];
  bit lookup_loaded [0:127];
  logic [31:0] shadow_threshold [0:15];
  logic [9:0] shadow_flag_settings [0:15];
  bit flag_loaded [0:15];
  logic [38:0] shadow_bank [int];
  logic [63:0] shadow_store [int];

  // check bits
  function automatic logic [38:0] secded_encode(input logic [31:0] data);
    logic [38:0] word;
    int position;
    int bit_index;
    word = '0;
    word[31:0] = data;
    bit_index = 0;
    for (position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++)
          if (position[i])
            word[32 + i] = word[32 + i] ^ data[bit_index];
        bit_index++;
      end
    end
    word[38] = ^word[37:0];
    return word;
  endfunction

  // kind: 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [31:0] secded_decode(input logic [38:0] word, output int kind);
    logic [5:0] syndrome;
    logic parity;
    logic [31:0] data;
    logic [38:0] recomputed;
    int position;
    int bit_index;
    data = word[31:0];
    recomputed = secded_encode(data);
    syndrome = recomputed[37:32] ^ word[37:32];
    parity = ^word;
    kind = 0;
    if (parity) begin
      if (syndrome > 38) begin
        kind = 2;
      end else begin
        kind = 1;
        bit_index = 0;
        for (position = 1; position <= 38; position++) begin
          if ((position & (position - 1)) != 0) begin
            if (position == int'(syndrome))
              data[bit_index] = ~data[bit_index];
            bit_index++;
          end
        end
      end
    end else if (syndrome != 0) begin
      kind = 2;
    end
    return data;
  endfunction

  task automatic read_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name};
    for (int i = 0; i < 16; i++)
      meta[i] = 32'hffffffff;
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[2] == 32'hffffffff || meta[15] == 32'hffffffff)
      abort_run($sformatf("case %s: meta.hex missing or short", name));
    n_load = meta[0];
    n_regs = meta[1];
    n_steps = meta[2];
    start_steps = meta[3] > 2 ? 2 : meta[3];
    n_msg = meta[4];
    if (n_load > MAX_LOAD || n_regs > MAX_REGS || n_steps > MAX_STEPS || n_msg > MAX_STEPS || n_steps < 1)
      abort_run($sformatf("case %s: sizes out of range", name));
    if (n_load > 0)
      $readmemh({folder, "/load.hex"}, load_beat, 0, n_load - 1);
    if (n_regs > 0)
      $readmemh({folder, "/regs.hex"}, reg_write, 0, n_regs - 1);
    $readmemh({folder, "/gates.hex"}, gate_sample, 0, n_steps - 1);
    $readmemh({folder, "/results.hex"}, result_beat, 0, 4 * n_steps - 1);
    n_steps_run = n_steps;
    build_source_stream(name == "malformed");
    if (n_source_beats > 0)
      $readmemh({folder, "/sources.hex"}, source_beat, 0, n_source_beats - 1);
    restart_step = -1;
    restart_swap = 0;
    n_store_reads = 0;
    if (name == "residual") begin
      restart_step = meta[12];
      restart_swap = meta[15] != 0;
      n_store_reads = meta[14];
      if (n_store_reads < 1 || n_store_reads > MAX_STORE_READS)
        abort_run($sformatf("case %s: %0d store reads", name, n_store_reads));
      $readmemh({folder, "/reads.hex"}, store_read, 0, n_store_reads - 1);
    end
    if (name == "fullscale" || name == "descriptor_limit") begin
      n_store_reads = meta[14];
      if (n_store_reads < 1 || n_store_reads > MAX_STORE_READS)
        abort_run($sformatf("case %s: %0d store reads", name, n_store_reads));
      $readmemh({folder, "/reads.hex"}, store_read, 0, n_store_reads - 1);
    end
    n_reload = 0;
    if (name == "reconfig") begin
      n_reload = meta[13];
      $readmemh({folder, "/reload.hex"}, reload_beat, 0, n_reload - 1);
    end
    shadow_clear();
    for (int i = 0; i < n_load; i++)
      shadow_apply(load_beat[i]);
    note($sformatf("case %s: %0d load beats, %0d registers, %0d steps, start_steps %0d, %0d source messages",
                   name, n_load, n_regs, n_steps, start_steps, n_msg));
  endtask

  // source beats in the order sent, with the good message that each one opens
  task automatic build_source_stream(input bit odd_lengths);
    int line;
    int message;
    int length;
    n_source_beats = odd_lengths ? int'(meta[12]) : 4 * n_msg;
    if (n_source_beats > 4 * MAX_STEPS + 64)
      abort_run("source stream too long");
    line = 0;
    message = 0;
    while (line < n_source_beats) begin
      length = 4;
      if (odd_lengths && line == int'(meta[13]))
        length = 3;
      if (odd_lengths && line == int'(meta[14]))
        length = 8;
      for (int b = 0; b < length; b++) begin
        source_last[line + b] = b == length - 1;
        source_message[line + b] = (b == 0 && length == 4) ? message : -1;
      end
      if (length == 4)
        message++;
      line += length;
    end
    if (message != n_msg)
      abort_run($sformatf("source stream holds %0d good messages, meta says %0d", message, n_msg));
  endtask

  task automatic shadow_clear();
    for (int i = 0; i < DESCRIPTORS; i++)
      descriptor_loaded[i] = 0;
    for (int i = 0; i < 256; i++)
      operand_loaded[i] = 0;
    for (int i = 0; i < 128; i++)
      lookup_loaded[i] = 0;
    for (int i = 0; i < 16; i++)
      flag_loaded[i] = 0;
    shadow_bank.delete();
    shadow_store.delete();
  endtask

  task automatic shadow_apply(input logic [63:0] beat);
    int lane;
    lane = int'(beat[58:56]);
    case (beat[63:60])
      4'd1:
        if (lane < LANES)
          shadow_bank[lane * 2048 + int'(beat[50:40])] = secded_encode(beat[31:0]);
      4'd2:
        if (lane < LANES)
          shadow_bank[lane * 2048 + int'(beat[50:40])] = beat[38:0];
      4'd3:
        shadow_store[int'(beat[56]) * 128 + int'(beat[46:40])] = {{4{beat[31]}}, beat[31:0], 28'h0};
      4'd4:
        if (beat[43:40] < 12) begin
          shadow_lookup[lane * 16 + int'(beat[43:40])] = beat[24:0];
          lookup_loaded[lane * 16 + int'(beat[43:40])] = 1;
        end
      4'd5:
        if (beat[47:42] < DESCRIPTORS) begin
          shadow_descriptor[beat[47:42]] = beat[41:0];
          descriptor_loaded[beat[47:42]] = 1;
        end
      4'd6: begin
        shadow_operand[beat[47:40]] = beat[7:0];
        operand_loaded[beat[47:40]] = 1;
      end
      4'd7: begin
        shadow_threshold[beat[51:48]] = beat[31:0];
        shadow_flag_settings[beat[51:48]] = {beat[41], beat[40], 1'b0, beat[38:32]};
        flag_loaded[beat[51:48]] = 1;
      end
      default: ;
    endcase
  endtask

  // ring host
  logic [32:0] ring_transmit_queue [$];
  logic [63:0] ring_receive_queue [$];
  logic [31:0] ring_held_header = '0;
  bit ring_header_pending = 0;

  function automatic logic [31:0] request_header(input bit write, input logic [3:0] hops, input logic [15:0] address);
    return {1'b1, write, hops, 10'h0, address};
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      RESPONSE_DONE: return "done";
      RESPONSE_BUSY: return "busy";
      RESPONSE_CORE_IN_RESET: return "core in reset";
      RESPONSE_BAD_ADDRESS: return "bad address";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // words go out just after the falling edge, so that a request queued at that edge goes out at once
  always @(negedge ring_clk) begin : ring_transmit
    logic [32:0] word;
    #0.001;
    if (ring_transmit_queue.size() != 0) begin
      word = ring_transmit_queue.pop_front();
      ring_in_valid = word[32];
      ring_in_data = word[32] ? word[31:0] : $urandom;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  end

  // a waiter woken by the same edge may run before this block, so it also waits for the event
  event ring_message_arrived;

  always @(negedge ring_clk) begin : ring_receive
    if (ring_in_reset) begin
      ring_header_pending = 0;
    end else if (ring_out_valid) begin
      last_progress = cycle;
      if (!ring_header_pending) begin
        ring_held_header = ring_out_data;
        ring_header_pending = 1;
      end else begin
        ring_receive_queue.push_back({ring_held_header, ring_out_data});
        ring_header_pending = 0;
        -> ring_message_arrived;
      end
    end else if (ring_header_pending) begin
      check_fail($sformatf("ring message split: header 0x%08h left without its data word", ring_held_header));
      ring_header_pending = 0;
    end
  end

  task automatic ring_send(input logic [31:0] header, input logic [31:0] data);
    ring_transmit_queue.push_back({1'b1, header});
    ring_transmit_queue.push_back({1'b1, data});
  endtask

  task automatic ring_wait_message(input string what, output logic [63:0] message);
    realtime deadline;
    deadline = $realtime + RING_TIMEOUT * 2.0 * RING_HALF_PERIOD_NS;
    while (ring_receive_queue.size() == 0) begin
      @(ring_message_arrived or negedge ring_clk);
      if ($realtime > deadline)
        abort_run($sformatf("%s got no response in %0d ring cycles", what, RING_TIMEOUT));
    end
    message = ring_receive_queue.pop_front();
  endtask

  task automatic ring_check_response(input logic [63:0] message, input bit write, input logic [15:0] address,
                                     output logic [2:0] status, output logic [31:0] read_data);
    if (message[63] !== 1'b0 || message[47:32] !== address || message[59:48] !== 12'h0)
      check_fail($sformatf("ring access to 0x%04h answered by message 0x%016h", address, message));
    status = message[62:60];
    read_data = message[31:0];
    if ((write || status != RESPONSE_DONE) && read_data !== 32'h0)
      check_fail($sformatf("ring %s response to 0x%04h carries data 0x%08h, expected 0",
                           status_name(status), address, read_data));
  endtask

  // one process makes every ring access, so that callers stay small
  bit ring_call = 0;
  bit ring_call_write = 0;
  logic [15:0] ring_call_address = '0;
  logic [31:0] ring_call_data = '0;
  bit ring_call_any_status = 0;
  logic [2:0] ring_call_expected_status = '0;
  bit ring_call_check_data = 0;
  logic [31:0] ring_call_expected = '0;
  logic [31:0] ring_call_mask = '0;
  string ring_call_what = "";
  logic [2:0] ring_call_status = '0;
  logic [31:0] ring_call_read_data = '0;

  initial begin : ring_server
    logic [63:0] message;
    forever begin
      wait (ring_call);
      ring_send(request_header(ring_call_write, 4'd0, ring_call_address), ring_call_data);
      ring_wait_message(ring_call_what, message);
      ring_check_response(message, ring_call_write, ring_call_address, ring_call_status, ring_call_read_data);
      if (!ring_call_any_status && ring_call_status != ring_call_expected_status)
        check_fail($sformatf("%s: %s of 0x%04h got a %s response, expected %s", ring_call_what,
                             access_name(ring_call_write), ring_call_address, status_name(ring_call_status),
                             status_name(ring_call_expected_status)));
      else if (ring_call_check_data && (ring_call_read_data & ring_call_mask) !== (ring_call_expected & ring_call_mask))
        check_fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h (mask 0x%08h)", ring_call_what,
                             ring_call_address, ring_call_read_data, ring_call_expected, ring_call_mask));
      ring_call = 0;
    end
  end

  task automatic ring_call_start(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input logic [2:0] expected_status, input string what);
    ring_call_write = write;
    ring_call_address = address;
    ring_call_data = data;
    ring_call_any_status = 0;
    ring_call_expected_status = expected_status;
    ring_call_check_data = 0;
    ring_call_what = what;
  endtask

  task automatic ring_call_finish();
    ring_call = 1;
    wait (!ring_call);
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] read_data);
    ring_call_start(write, address, data, RESPONSE_DONE, "ring access");
    ring_call_any_status = 1;
    ring_call_finish();
    status = ring_call_status;
    read_data = ring_call_read_data;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_call_start(0, address, 32'h0, RESPONSE_DONE, "ring read");
    ring_call_finish();
    data = ring_call_read_data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    ring_call_start(1, address, data, RESPONSE_DONE, "ring write");
    ring_call_finish();
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    ring_call_start(0, address, 32'h0, RESPONSE_DONE, what);
    ring_call_check_data = 1;
    ring_call_expected = expected;
    ring_call_mask = mask;
    ring_call_finish();
  endtask

  task automatic ring_expect_status(input bit write, input logic [15:0] address, input logic [2:0] expected,
                                    input string what);
    ring_call_start(write, address, 32'h0, expected, what);
    ring_call_finish();
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // traffic state
  int run_generation = 0;
  int step_seen_started = -1;
  bit monitor_armed = 0;
  bit load_done = 0;
  bit load_vectors_only = 0;
  bit source_done = 0;

  int coef_idle_percent = 0;
  int coef_stalls = 0;
  int src_idle_percent = 0;
  bit src_rate_check = 0;
  bit res_ready_pattern = 0;
  int res_hold_message = -1;
  bit res_holding = 0;

  int result_beats = 0;
  int result_messages = 0;
  bit result_presented = 0;
  bit result_previous_mid = 0;
  longint result_start_cycle [0:MAX_STEPS-1];

  int source_hold_line = -1;
  bit source_paused = 0;
  bit source_go = 0;

  int gate_hold_step = -1;
  bit gate_go = 0;
  int decoy_step = -1;
  logic [63:0] decoy_sample = '0;

  // core inputs change only at a falling edge of clk, whatever woke the caller
  realtime negedge_due = 0.0;

  always @(posedge clk)
    negedge_due = $realtime + clk_period_ns / 2.0;

  task automatic align_core();
    if ($realtime < negedge_due - 0.0005 || $realtime > negedge_due + 0.0005)
      @(negedge clk);
  endtask

  task automatic note_started(input int step);
    if (step > step_seen_started)
      step_seen_started = step;
  endtask

  task automatic coef_put(input logic [63:0] beat, input int generation, output bit taken);
    bit accept;
    taken = 0;
    align_core();
    while (coef_idle_percent > 0 && $urandom_range(99) < coef_idle_percent) begin
      coef_valid = 1'b0;
      coef_data = {$urandom, $urandom};
      @(negedge clk);
      if (generation != run_generation)
        return;
    end
    coef_data = beat;
    coef_valid = 1'b1;
    forever begin
      accept = coef_ready;
      if (!accept)
        coef_stalls++;
      @(negedge clk);
      if (accept)
        break;
      if (generation != run_generation)
        return;
    end
    last_progress = cycle;
    taken = 1;
    coef_valid = 1'b0;
  endtask

  task automatic src_put(input logic [127:0] beat, input bit last, input bit mid_message, input int generation,
                         output bit taken);
    bit accept;
    taken = 0;
    align_core();
    while (src_idle_percent > 0 && $urandom_range(99) < src_idle_percent) begin
      src_valid_drive = 1'b0;
      src_data_drive = {$urandom, $urandom, $urandom, $urandom};
      src_last_drive = 1'($urandom_range(1));
      @(negedge clk);
      if (generation != run_generation)
        return;
    end
    src_data_drive = beat;
    src_last_drive = last;
    src_valid_drive = 1'b1;
    forever begin
      accept = src_ready;
      if (!accept && mid_message && src_rate_check)
        check_fail("source port stalled inside a message");
      @(negedge clk);
      if (accept)
        break;
      if (generation != run_generation)
        return;
    end
    last_progress = cycle;
    taken = 1;
    src_valid_drive = 1'b0;
  endtask

  task automatic send_gate(input logic [63:0] sample);
    align_core();
    gate_vec = sample;
    gate_valid = 1'b1;
    @(negedge clk);
    gate_valid = 1'b0;
    gate_vec = {$urandom, $urandom};
  endtask

  task automatic load_thread(input int generation);
    bit taken;
    for (int i = 0; i < n_load; i++) begin
      if (load_vectors_only && load_beat[i][63:60] != 4'd3)
        continue;
      coef_put(load_beat[i], generation, taken);
      if (!taken || generation != run_generation)
        return;
    end
    load_done = 1;
  endtask

  task automatic source_thread(input int generation);
    bit taken;
    for (int line = 0; line < n_source_beats; line++) begin
      if (line == source_hold_line) begin
        source_paused = 1;
        while (!source_go) begin
          @(negedge clk);
          if (generation != run_generation)
            return;
        end
      end
      if (source_message[line] >= 0 && source_message[line] + start_steps >= n_steps_run)
        break;
      src_put(source_beat[line], source_last[line], line > 0 && !source_last[line - 1], generation, taken);
      if (!taken || generation != run_generation)
        return;
      if (source_message[line] >= 0) begin
        note_started(source_message[line] + start_steps - 1);
        if (verbose)
          note($sformatf("source message %0d opened", source_message[line]));
      end
    end
    source_done = 1;
  endtask

  // sample k goes out once step k - 1 is known to have started
  task automatic gate_thread(input int generation);
    for (int k = 0; k < n_steps_run; k++) begin
      while (step_seen_started < k - 1 || (k == gate_hold_step && !gate_go)) begin
        @(negedge clk);
        if (generation != run_generation)
          return;
      end
      if (k == decoy_step) begin
        // the decoy lands after step k - 1 has ended and before step k can start
        while (!source_paused || result_messages + int'(result_presented) < k) begin
          @(negedge clk);
          if (generation != run_generation)
            return;
        end
        send_gate(decoy_sample);
        send_gate(gate_sample[k]);
        source_go = 1;
      end else begin
        send_gate(gate_sample[k]);
      end
      if (verbose)
        note($sformatf("gate sample %0d sent", k));
      if (generation != run_generation)
        return;
    end
  endtask

  // each traffic thread lives in its own process and is started by a flag
  bit load_start = 0;
  bit source_start = 0;
  bit gate_start = 0;

  initial begin : load_process
    forever begin
      wait (load_start);
      load_start = 0;
      load_thread(run_generation);
    end
  end

  initial begin : source_process
    forever begin
      wait (source_start);
      source_start = 0;
      source_thread(run_generation);
    end
  end

  initial begin : gate_process
    forever begin
      wait (gate_start);
      gate_start = 0;
      gate_thread(run_generation);
    end
  end

  // one beat offered again and again, up to a limit or until told to stop, plus a step after each one taken
  bit repeat_start = 0;
  bit repeat_stop = 0;
  bit repeat_done = 0;
  int repeat_limit = 0;
  int repeat_accepted = 0;
  logic [63:0] repeat_beat = '0;
  logic [63:0] repeat_step = '0;
  longint repeat_taken_cycle [$];
  logic [63:0] repeat_taken_beat [$];

  initial begin : repeat_process
    bit taken;
    forever begin
      wait (repeat_start);
      repeat_start = 0;
      while (repeat_accepted < repeat_limit && !repeat_stop) begin
        coef_put(repeat_beat, run_generation, taken);
        if (taken) begin
          repeat_accepted++;
          repeat_taken_cycle.push_back(cycle);
          repeat_taken_beat.push_back(repeat_beat);
          repeat_beat = repeat_beat + repeat_step;
        end
      end
      repeat_done = 1;
    end
  end

  task automatic repeat_begin(input logic [63:0] beat, input int limit, input logic [63:0] step = '0);
    repeat_beat = beat;
    repeat_step = step;
    repeat_limit = limit;
    repeat_accepted = 0;
    repeat_taken_cycle.delete();
    repeat_taken_beat.delete();
    repeat_stop = 0;
    repeat_done = 0;
    repeat_start = 1;
  endtask

  // results
  always @(negedge clk) begin : result_monitor
    bit ready;
    int index;
    if (core_in_reset || !monitor_armed) begin
      result_previous_mid = 0;
    end else begin
      if (!loopback) begin
        if (res_hold_message == result_messages && result_beats % 4 == 2) begin
          res_ready_drive = 1'b0;
          res_holding = res_valid;
        end else if (res_ready_pattern) begin
          // steady, random and stopped stretches, long enough to fill both result buffers
          res_ready_drive = result_messages % 3 == 1 || (cycle % 256 >= 160 && $urandom_range(99) < 45);
        end else begin
          res_ready_drive = 1'b1;
        end
      end
      ready = loopback ? src_ready : res_ready_drive;
      if (res_valid && !result_presented) begin
        result_presented = 1;
        note_started(result_messages);
      end
      if (result_previous_mid && ready && !res_valid)
        check_fail($sformatf("result port idle inside message %0d while res_ready stayed high", result_messages));
      result_previous_mid = 0;
      if (res_valid && ready) begin
        index = result_beats;
        last_progress = cycle;
        if (index >= 4 * n_steps_run) begin
          check_fail($sformatf("result beat %0d beyond the %0d steps of the run", index, n_steps_run));
        end else begin
          if (res_last !== (index % 4 == 3))
            check_fail($sformatf("step %0d beat %0d: res_last %b", index / 4, index % 4, res_last));
          for (int slot = 0; slot < 4; slot++)
            if (res_data[32 * slot +: 32] !== result_beat[index][32 * slot +: 32])
              check_fail($sformatf("step %0d result slot %0d: got 0x%08h, expected 0x%08h", index / 4,
                                   4 * (index % 4) + slot, res_data[32 * slot +: 32],
                                   result_beat[index][32 * slot +: 32]));
        end
        if (index % 4 == 0) begin
          if (index / 4 < MAX_STEPS)
            result_start_cycle[index / 4] = cycle;
          if (loopback)
            note_started(index / 4 + start_steps - 1);
        end
        result_beats++;
        result_previous_mid = index % 4 != 3;
        if (index % 4 == 3) begin
          result_messages++;
          result_presented = 0;
          if (verbose)
            note($sformatf("results of step %0d", index / 4));
        end
      end
    end
  end

  // sequences
  task automatic clear_traffic();
    run_generation++;
    step_seen_started = -1;
    result_beats = 0;
    result_messages = 0;
    result_presented = 0;
    res_holding = 0;
    res_hold_message = -1;
    source_hold_line = -1;
    source_paused = 0;
    source_go = 0;
    source_done = 0;
    load_done = 0;
    gate_hold_step = -1;
    gate_go = 0;
    decoy_step = -1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    last_progress = cycle;
    monitor_armed = 1;
  endtask

  task automatic write_registers();
    for (int i = 0; i < n_regs; i++)
      ring_write(reg_write[i][47:32], reg_write[i][31:0]);
  endtask

  function automatic int first_vector_beat();
    for (int i = 0; i < n_load; i++)
      if (load_beat[i][63:60] == 4'd3)
        return i;
    return 0;
  endfunction

  function automatic logic [31:0] loaded_register(input logic [15:0] address);
    for (int i = 0; i < n_regs; i++)
      if (reg_write[i][47:32] == address)
        return reg_write[i][31:0];
    return 32'h0;
  endfunction

  task automatic configure();
    @(negedge clk);
    coef_stalls = 0;
    load_start = 1;
    write_registers();
    wait (load_done);
  endtask

  task automatic start_traffic();
    gate_start = 1;
    source_start = 1;
  endtask

  task automatic enable_solver();
    ring_write(REG_CONTROL, 32'h1 | (start_steps << 1));
  endtask

  task automatic wait_results(input int messages);
    longint since;
    int seen;
    logic [31:0] steps;
    logic [31:0] status;
    logic [31:0] malformed;
    logic [31:0] overrun;
    seen = result_messages;
    since = cycle;
    while (result_messages < messages) begin
      @(negedge clk);
      if (result_messages != seen) begin
        seen = result_messages;
        since = cycle;
      end else if (cycle - since > 20000) begin
        ring_read(REG_STEP_COUNT, steps);
        ring_read(REG_STATUS, status);
        ring_read(REG_MALFORMED_COUNT, malformed);
        ring_read(REG_OVERRUN_COUNT, overrun);
        abort_run($sformatf("no results for 20000 cycles after step %0d of %0d: STEP_COUNT %0d, STATUS 0x%08h, MALFORMED_COUNT %0d, OVERRUN_COUNT %0d",
                            result_messages, messages, steps, status, malformed, overrun));
      end
    end
  endtask

  // a run cut short checks only the counters that stay 0 over the whole case
  task automatic expect_counter(input logic [15:0] address, input logic [31:0] expected, input string what);
    if (n_steps_run == n_steps || expected == 0)
      ring_expect(address, expected, 32'hffffffff, what);
  endtask

  task automatic check_counters(input bit bad_beat);
    logic [31:0] status;
    bit whole;
    whole = n_steps_run == n_steps;
    ring_expect(REG_STEP_COUNT, n_steps_run, 32'hffffffff, "STEP_COUNT");
    expect_counter(REG_OVERRUN_COUNT, meta[5], "OVERRUN_COUNT");
    expect_counter(REG_MALFORMED_COUNT, meta[6], "MALFORMED_COUNT");
    expect_counter(REG_SEC_COUNT, meta[7], "SEC_COUNT");
    expect_counter(REG_DED_COUNT, meta[8], "DED_COUNT");
    expect_counter(REG_LOOKUP_MISS_COUNT, meta[9], "LOOKUP_MISS_COUNT");
    if (whole) begin
      ring_expect(REG_SWITCH_STATE, meta[10], 32'hffffffff, "SWITCH_STATE");
      ring_expect(REG_DIODE_FLAGS, meta[11], 32'hffffffff, "DIODE_FLAGS");
    end
    ring_read(REG_STATUS, status);
    if ((whole || meta[8] == 0) && status[STATUS_DED] !== (meta[8] != 0))
      check_fail($sformatf("STATUS.ded %b with DED_COUNT %0d", status[STATUS_DED], meta[8]));
    if ((whole || meta[9] == 0) && status[STATUS_LOOKUP_MISS] !== (meta[9] != 0))
      check_fail($sformatf("STATUS.lookup_miss %b with LOOKUP_MISS_COUNT %0d", status[STATUS_LOOKUP_MISS],
                           meta[9]));
    if (status[STATUS_BAD_BEAT] !== bad_beat)
      check_fail($sformatf("STATUS.bad_beat %b, expected %b", status[STATUS_BAD_BEAT], bad_beat));
    if (status[STATUS_STOPPED] !== 1'b0)
      check_fail("STATUS.stopped set while CONTROL.enable is 1");
  endtask

  task automatic stop_solver();
    logic [31:0] status;
    int polls;
    ring_write(REG_CONTROL, start_steps << 1);
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_STOPPED] !== 1'b1 && polls < 20);
    if (status[STATUS_STOPPED] !== 1'b1 || status[STATUS_RUNNING] !== 1'b0)
      check_fail($sformatf("solver not stopped after CONTROL.enable was cleared: STATUS 0x%08h", status));
  endtask

  task automatic check_reset_seen();
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if (status[STATUS_RESET_SEEN] !== 1'b1)
      check_fail($sformatf("STATUS.reset_seen clear after a core reset: STATUS 0x%08h", status));
    if (status[STATUS_STOPPED] !== 1'b1 || status[STATUS_RUNNING] !== 1'b0)
      check_fail($sformatf("solver not stopped after a core reset: STATUS 0x%08h", status));
    ring_write(REG_STATUS, 32'h1 << STATUS_RESET_SEEN);
    ring_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RESET_SEEN, "STATUS.reset_seen after writing 1");
  endtask

  task automatic check_quiet_end();
    ring_idle(4);
    if (ring_receive_queue.size() != 0)
      check_fail($sformatf("%0d ring messages nobody asked for, first 0x%016h", ring_receive_queue.size(),
                           ring_receive_queue[0]));
    if (n_source_beats > 0 && start_steps == 0 && !source_done)
      check_fail("not every source beat was taken");
  endtask

  // one case from load to its counters
  task automatic run_case(input string name);
    read_case(name);
    configure();
    start_traffic();
    enable_solver();
    wait_results(n_steps_run);
    check_counters(0);
  endtask

  // the throughput figure from the spacing of result messages
  task automatic report_step_cycles();
    longint spacing;
    longint widest;
    longint total;
    int first;
    first = 2;
    if (n_steps < first + 3)
      abort_run("workload too short to measure step_cycles");
    widest = 0;
    for (int k = first + 1; k < n_steps; k++) begin
      spacing = result_start_cycle[k] - result_start_cycle[k - 1];
      if (spacing > widest)
        widest = spacing;
    end
    total = result_start_cycle[n_steps - 1] - result_start_cycle[first];
    note($sformatf("step spacing over steps %0d to %0d: mean %0.2f, widest %0d cycles", first, n_steps - 1,
                   real'(total) / real'(n_steps - 1 - first), widest));
    $display("FIGURE step_cycles %0d", widest);
    if (widest > longint'(STEP_LIMIT))
      check_fail($sformatf("step period %0d cycles exceeds %0d", widest, STEP_LIMIT));
  endtask

  // table reads against the loaded tables
  task automatic check_descriptor(input int index);
    logic [31:0] data;
    ring_expect(16'h0100 + 16'(2 * index), shadow_descriptor[index][31:0], 32'hffffffff,
                $sformatf("descriptor %0d bits 31:0", index));
    ring_read(16'h0101 + 16'(2 * index), data);
    if (data[7:0] !== shadow_descriptor[index][39:32] || data[31:10] !== 22'h0
        || (data[9:8] !== 2'b00 && data[9:8] !== shadow_descriptor[index][41:40]))
      check_fail($sformatf("descriptor %0d upper word reads 0x%08h, descriptor 0x%011h", index, data,
                           shadow_descriptor[index]));
  endtask

  task automatic check_bank_word(input int lane, input int address, inout int corrected, inout int uncorrectable);
    int kind;
    logic [31:0] expected;
    expected = secded_decode(shadow_bank[lane * 2048 + address], kind);
    ring_expect(16'h4000 + 16'(2048 * lane + address), expected, 32'hffffffff,
                $sformatf("bank %0d word 0x%03h", lane, address));
    if (kind == 1)
      corrected++;
    if (kind == 2)
      uncorrectable++;
  endtask

  task automatic check_table_reads();
    int key;
    int count;
    int corrected;
    int uncorrectable;
    count = 0;
    for (int i = 0; i < DESCRIPTORS; i++)
      if (descriptor_loaded[i] && (i % 5 == 0 || i == DESCRIPTORS - 1
                                   || !descriptor_loaded[i + 1 < DESCRIPTORS ? i + 1 : i])) begin
        check_descriptor(i);
        count++;
      end
    for (int i = 0; i < 256; i += 37)
      if (operand_loaded[i]) begin
        ring_expect(16'h0200 + 16'(i), {24'h0, shadow_operand[i]}, 32'hffffffff, $sformatf("operand entry %0d", i));
        count++;
      end
    for (int i = 0; i < 128; i += 23)
      if (lookup_loaded[i]) begin
        ring_expect(16'h0300 + 16'(i), {7'h0, shadow_lookup[i]}, 32'hffffffff,
                    $sformatf("lookup entry %0d of converter %0d", i % 16, i / 16));
        count++;
      end
    for (int f = 0; f < 16; f += 5)
      if (flag_loaded[f]) begin
        ring_expect(16'h0400 + 16'(2 * f), shadow_threshold[f], 32'hffffffff, $sformatf("flag %0d threshold", f));
        ring_expect(16'h0401 + 16'(2 * f), {22'h0, shadow_flag_settings[f]}, 32'hffffffff,
                    $sformatf("flag %0d settings", f));
        count++;
      end
    if (shadow_store.first(key) != 0) begin
      do begin
        if (key % 29 == 0 || key % 128 == 47) begin
          ring_expect(16'h0800 + 16'(256 * (key / 128) + 2 * (key % 128)), shadow_store[key][31:0], 32'hffffffff,
                      $sformatf("store %0d entry %0d bits 31:0", key / 128, key % 128));
          ring_expect(16'h0801 + 16'(256 * (key / 128) + 2 * (key % 128)), shadow_store[key][63:32], 32'hffffffff,
                      $sformatf("store %0d entry %0d bits 63:32", key / 128, key % 128));
          count++;
        end
      end while (shadow_store.next(key) != 0);
    end
    corrected = 0;
    uncorrectable = 0;
    if (shadow_bank.first(key) != 0) begin
      do begin
        if (key % 331 == 0 || key % 2048 == 1823) begin
          check_bank_word(key / 2048, key % 2048, corrected, uncorrectable);
          count++;
        end
      end while (shadow_bank.next(key) != 0);
    end
    note($sformatf("%0d table entries read back", count));
  endtask

  // low words, where the residuals show, of the rows that the last group of step 0 wrote to store 1
  logic [31:0] last_row_word [0:7];

  task automatic read_last_rows(input bit compare);
    int last;
    int lanes;
    logic [6:0] entry;
    logic [31:0] data;
    last = DESCRIPTORS - 1;
    for (int i = DESCRIPTORS - 2; i >= 0; i--)
      if (shadow_descriptor[i][41])
        last = i;
    lanes = int'(shadow_descriptor[last][9:7]);
    if (lanes == 0 || lanes > LANES)
      lanes = LANES;
    for (int lane = 0; lane < lanes; lane++) begin
      entry = shadow_descriptor[last][6:0] + 7'(lane);
      if (compare) begin
        ring_expect(16'h0900 + 16'(2 * entry), last_row_word[lane], 32'hffffffff,
                    $sformatf("entry %0d of step 0 after the core reset, bits 31:0", entry));
      end else begin
        ring_read(16'h0900 + 16'(2 * entry), data);
        last_row_word[lane] = data;
      end
    end
  endtask

  task automatic reset_core_while_stopped();
    monitor_armed = 0;
    @(negedge clk);
    rst_n = 1'b0;
    note("core reset asserted with the solver stopped");
    clear_traffic();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (core_in_reset)
      @(negedge clk);
    ring_idle(6);
    last_progress = cycle;
    monitor_armed = 1;
  endtask

  // runs
  task automatic test_smoke();
    logic [31:0] data;
    power_on_reset();
    check_reset_seen();
    ring_read(REG_ID, data);
    if (data[31:8] !== 24'h53534e || data[7:0] !== 8'(LANES))
      check_fail($sformatf("ID reads 0x%08h", data));
    read_case("smoke");
    configure();
    if (coef_stalls > 1)
      check_fail($sformatf("coefficient port stalled %0d cycles while the solver was stopped", coef_stalls));
    gate_hold_step = 1;
    start_traffic();
    enable_solver();
    wait_results(1);
    read_last_rows(0);
    gate_go = 1;
    wait_results(n_steps_run);
    check_counters(0);
    stop_solver();
    ring_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_RESET_SEEN, "STATUS.reset_seen at the end");

    // the reset clears the residuals that the last group kept, so step 0 comes out as before
    reset_core_while_stopped();
    load_vectors_only = 1;
    n_steps_run = 1;
    configure();
    check_reset_seen();
    start_traffic();
    enable_solver();
    wait_results(1);
    read_last_rows(1);
    stop_solver();
    check_quiet_end();
  endtask

  task automatic test_workload();
    power_on_reset();
    src_rate_check = 1;
    read_case("workload");
    configure();
    if (coef_stalls > 1)
      check_fail($sformatf("coefficient port stalled %0d cycles while the solver was stopped", coef_stalls));
    start_traffic();
    enable_solver();
    wait_results(n_steps_run);
    report_step_cycles();
    check_counters(0);
    stop_solver();
    check_quiet_end();
  endtask

  // the first beat of source message 1 waits for step 0 to start, and the last result message follows the
  // last step, so these two transfers bound the virus steps for the power window
  int virus_source_beats = 0;
  int virus_result_beats = 0;
  realtime virus_from_ns = 0.0;
  realtime virus_to_ns = 0.0;

  always @(posedge clk) begin
    if (src_valid && src_ready) begin
      if (virus_source_beats == 4)
        virus_from_ns = $realtime;
      virus_source_beats++;
    end
    if (res_valid && res_ready) begin
      if (virus_result_beats == 4 * (n_steps_run - 1))
        virus_to_ns = $realtime;
      virus_result_beats++;
    end
  end

  task automatic test_virus();
    power_on_reset();
    run_case("virus");
    $display("FIGURE virus_from_ns %0.3f", virus_from_ns);
    $display("FIGURE virus_to_ns %0.3f", virus_to_ns);
    stop_solver();
    check_quiet_end();
  endtask

  task automatic check_store_reads();
    for (int i = 0; i < n_store_reads; i++)
      ring_expect(store_read[i][47:32], store_read[i][31:0], 32'hffffffff,
                  $sformatf("store word 0x%04h after the last step", store_read[i][47:32]));
  endtask

  task automatic backpressure_case(input string name);
    read_case(name);
    configure();
    gate_hold_step = restart_step;
    start_traffic();
    enable_solver();
    res_ready_pattern = 1;

    // the solver stopped and enabled again between two steps clears the residuals, and a swap requested
    // meanwhile takes effect at the next step
    if (restart_step > 0) begin
      wait_results(restart_step);
      stop_solver();
      if (restart_swap)
        ring_write(REG_SWAP, 32'h1);
      enable_solver();
      gate_go = 1;
    end
    wait_results(n_steps_run);
    res_ready_pattern = 0;
    check_counters(0);
    stop_solver();

    // stored words whose low bits the result port never shows
    check_store_reads();
    check_quiet_end();
  endtask

  task automatic fullscale_case();
    run_case("fullscale");
    stop_solver();
    check_store_reads();
    check_quiet_end();
  endtask

  // a program in every row and none with the last bit, a descriptor beat past the table and ring reads of it
  task automatic descriptor_limit_case();
    read_case("descriptor_limit");
    configure();
    ring_expect(REG_STATUS, 32'h1 << STATUS_BAD_BEAT, 32'h1 << STATUS_BAD_BEAT,
                "STATUS.bad_beat after a descriptor beat at index 32");
    start_traffic();
    enable_solver();
    wait_results(n_steps_run);
    check_counters(1);
    stop_solver();

    // entry 127 shows whether a row 32 was written and run after row 31
    check_store_reads();
    ring_expect_status(0, 16'h0140, RESPONSE_BAD_ADDRESS, "read of descriptor row 32, bits 31:0");
    ring_expect_status(0, 16'h0141, RESPONSE_BAD_ADDRESS, "read of descriptor row 32, bits 41:32");
    ring_expect_status(0, 16'h017f, RESPONSE_BAD_ADDRESS, "read of descriptor row 63, bits 41:32");
    check_descriptor(0);
    check_descriptor(DESCRIPTORS - 1);
    check_quiet_end();
  endtask

  // a second case in the same run starts from a power-on reset, because sign-off takes at most twelve runs
  task automatic power_on_again();
    monitor_armed = 0;
    clear_traffic();
    power_on_reset();
  endtask

  task automatic test_backpressure();
    power_on_reset();
    coef_idle_percent = 35;
    src_idle_percent = 40;
    backpressure_case("residual");
    power_on_again();
    fullscale_case();
  endtask

  task automatic test_malformed();
    power_on_reset();
    read_case("malformed");
    configure();
    ring_expect(REG_STATUS, 32'h1 << STATUS_BAD_BEAT, 32'h1 << STATUS_BAD_BEAT, "STATUS.bad_beat after the load");
    start_traffic();
    enable_solver();
    wait_results(n_steps_run);
    check_counters(1);
    ring_write(REG_STATUS, 32'h1 << STATUS_BAD_BEAT);
    ring_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_BAD_BEAT, "STATUS.bad_beat after writing 1");
    ring_write(REG_MALFORMED_COUNT, 32'h5a5a);
    ring_expect(REG_MALFORMED_COUNT, 32'h0, 32'hffffffff, "MALFORMED_COUNT after a write");
    stop_solver();
    check_quiet_end();
    power_on_again();
    descriptor_limit_case();
  endtask

  task automatic test_secded();
    int corrected;
    int uncorrectable;
    logic [31:0] status;
    power_on_reset();
    run_case("secded");
    stop_solver();

    // ring reads of every raw word count like step reads
    corrected = 0;
    uncorrectable = 0;
    for (int i = 0; i < n_load; i++)
      if (load_beat[i][63:60] == 4'd2)
        check_bank_word(int'(load_beat[i][58:56]), int'(load_beat[i][50:40]), corrected, uncorrectable);
    note($sformatf("ring reads of raw words: %0d corrected, %0d uncorrectable", corrected, uncorrectable));
    ring_expect(REG_SEC_COUNT, meta[7] + corrected, 32'hffffffff, "SEC_COUNT after ring reads");
    ring_expect(REG_DED_COUNT, meta[8] + uncorrectable, 32'hffffffff, "DED_COUNT after ring reads");
    ring_write(REG_SEC_COUNT, 32'h0);
    ring_write(REG_DED_COUNT, 32'hffff);
    ring_write(REG_STATUS, 32'h1 << STATUS_DED);
    ring_expect(REG_SEC_COUNT, 32'h0, 32'hffffffff, "SEC_COUNT after a write");
    ring_expect(REG_DED_COUNT, 32'h0, 32'hffffffff, "DED_COUNT after a write");
    ring_read(REG_STATUS, status);
    if (status[STATUS_DED] !== 1'b0)
      check_fail("STATUS.ded still set after writing 1");
    check_quiet_end();
  endtask

  task automatic test_diode_overrun();
    power_on_reset();
    read_case("diode");
    configure();
    decoy_step = meta[15];
    decoy_sample = {meta[14], meta[13]};
    source_hold_line = 4 * int'(meta[15]) + 3;
    start_traffic();
    enable_solver();
    wait_results(n_steps_run);
    check_counters(0);
    ring_write(REG_OVERRUN_COUNT, 32'h1);
    ring_write(REG_LOOKUP_MISS_COUNT, 32'h0);
    ring_expect(REG_OVERRUN_COUNT, 32'h0, 32'hffffffff, "OVERRUN_COUNT after a write");
    ring_expect(REG_LOOKUP_MISS_COUNT, 32'h0, 32'hffffffff, "LOOKUP_MISS_COUNT after a write");
    stop_solver();
    check_quiet_end();
  endtask

  task automatic test_reconfig();
    bit taken;
    int generation;
    int beats_while_running;
    logic [63:0] held_beat;
    logic [63:0] original_beat;
    logic [24:0] original;
    power_on_reset();
    read_case("reconfig");
    configure();
    gate_hold_step = meta[12];
    start_traffic();
    enable_solver();

    // the inactive region is reloaded while the steps before the swap run
    generation = run_generation;
    beats_while_running = -1;
    for (int i = 0; i < n_reload; i++) begin
      coef_put(reload_beat[i], generation, taken);
      if (beats_while_running < 0 && step_seen_started >= gate_hold_step - 1 && result_messages >= gate_hold_step)
        beats_while_running = i;
    end
    note($sformatf("%0d of %0d reload beats taken before step %0d ended", beats_while_running < 0 ? n_reload :
                   beats_while_running, n_reload, gate_hold_step - 1));
    ring_write(REG_SWAP, 32'h1);
    ring_expect(REG_SWAP, 32'h1, 32'h3, "SWAP with a swap requested");
    gate_go = 1;
    wait_results(n_steps_run);
    ring_expect(REG_SWAP, 32'h2, 32'h3, "SWAP after the swap");
    check_counters(0);

    // any other beat waits while the solver is enabled
    original = shadow_lookup[7 * 16 + 11];
    original_beat = {4'd4, 1'b0, 3'd7, 12'h0, 4'd11, 15'h0, original};
    held_beat = original_beat ^ (64'h1 << 20);
    repeat_begin(held_beat, 8);
    repeat (200) @(negedge clk);
    if (repeat_accepted >= 8)
      check_fail("coefficient port kept taking lookup beats while the solver was enabled");
    ring_expect(16'h0300 + 16 * 7 + 11, {7'h0, original}, 32'hffffffff, "lookup entry under a held beat");
    stop_solver();
    wait (repeat_done);
    repeat (10) @(negedge clk);
    ring_expect(16'h0300 + 16 * 7 + 11, {7'h0, held_beat[24:0]}, 32'hffffffff, "lookup entry after the stop");
    coef_put(original_beat, generation, taken);
    repeat (10) @(negedge clk);
    ring_expect(16'h0300 + 16 * 7 + 11, {7'h0, original}, 32'hffffffff, "lookup entry restored");
    check_quiet_end();
  endtask

  task automatic test_loopback();
    int waited;
    power_on_reset();
    read_case("loopback");
    configure();
    loopback = 1'b1;
    gate_start = 1;
    enable_solver();

    // the last message serves a step that never starts, so the source port must refuse it
    while (!(result_messages == n_steps - 1 && res_valid))
      @(negedge clk);
    waited = 0;
    while (waited < 300) begin
      @(negedge clk);
      if (src_ready)
        check_fail($sformatf("source port open for message %0d before step %0d started", n_steps - 1,
                             n_steps - 2 + start_steps));
      waited++;
    end
    @(negedge clk);
    loopback = 1'b0;
    res_ready_drive = 1'b1;
    src_valid_drive = 1'b0;
    wait_results(n_steps_run);
    check_counters(0);
    stop_solver();
    check_quiet_end();
  endtask

  // ring checks of the core reset run, each a process of its own, because the sign-off build splits long
  // functions and then loses the join of a blocking fork
  bit reset_ring_check_start = 0;
  bit reset_ring_check_done = 0;
  bit release_ring_check_start = 0;
  bit release_ring_check_done = 0;

  initial begin : reset_ring_check
    logic [63:0] message;
    logic [2:0] status;
    logic [31:0] data;
    forever begin
      wait (reset_ring_check_start);
      reset_ring_check_start = 0;
      ring_wait_message("table read in flight at the core reset", message);
      ring_check_response(message, 0, 16'h0100, status, data);
      if (status == RESPONSE_DONE && data !== shadow_descriptor[0][31:0])
        check_fail($sformatf("table read cut by the core reset returned 0x%08h as done", data));
      if (status != RESPONSE_DONE && status != RESPONSE_CORE_IN_RESET)
        check_fail($sformatf("table read cut by the core reset got a %s response", status_name(status)));
      ring_expect_status(0, REG_ID, RESPONSE_CORE_IN_RESET, "ring read during the core reset");
      reset_ring_check_done = 1;
    end
  end

  initial begin : release_ring_check
    logic [63:0] message;
    logic [2:0] status;
    logic [31:0] data;
    forever begin
      wait (release_ring_check_start);
      release_ring_check_start = 0;
      ring_wait_message("ring read in the first ring cycle after the core reset", message);
      ring_check_response(message, 0, REG_ID, status, data);
      if (status != RESPONSE_CORE_IN_RESET)
        check_fail($sformatf("ring read in the first ring cycle after the core reset got a %s response",
                             status_name(status)));
      ring_idle(6);
      release_ring_check_done = 1;
    end
  end

  task automatic test_core_reset();
    power_on_reset();
    ring_write(REG_STATUS, 32'h1 << STATUS_RESET_SEEN);
    read_case("workload");
    configure();
    res_hold_message = 2;
    source_hold_line = 18;
    start_traffic();
    enable_solver();
    while (!(res_holding && source_paused))
      @(negedge clk);
    note("results of step 2 held after two beats, source message 4 paused after two beats");

    // a table read in flight when the reset hits
    ring_send(request_header(0, 4'd0, 16'h0100), 32'h0);
    ring_idle(3);

    // every valid high, then the reset between edges
    @(negedge clk);
    source_go = 1;
    coef_data = load_beat[0];
    coef_valid = 1'b1;
    while (src_valid_drive !== 1'b1)
      @(negedge clk);
    #(clk_period_ns / 4.0);
    if (!(res_valid && src_valid && coef_valid))
      check_fail("not every valid input and output is high when the core reset asserts");
    monitor_armed = 0;
    rst_n = 1'b0;
    note("core reset asserted");
    clear_traffic();

    reset_ring_check_done = 0;
    reset_ring_check_start = 1;

    // the first beats of the new run are offered through the reset
    while (!core_in_reset)
      @(negedge clk);
    src_data_drive = source_beat[0];
    src_last_drive = source_last[0];
    src_valid_drive = 1'b1;
    coef_data = load_beat[first_vector_beat()];
    coef_valid = 1'b1;
    repeat (8) @(negedge clk);
    wait (reset_ring_check_done);

    // release, with a ring request in the first ring cycle after it
    @(negedge ring_clk);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    note("core reset released");
    ring_in_data = request_header(0, 4'd0, REG_ID);
    ring_in_valid = 1'b1;
    ring_transmit_queue.push_back({1'b1, 32'h0});
    release_ring_check_done = 0;
    release_ring_check_start = 1;
    while (core_in_reset)
      @(negedge clk);
    if (coef_ready !== 1'b1 || src_ready !== 1'b1)
      check_fail($sformatf("ready low in the first cycle after the core reset: coef_ready %b src_ready %b",
                           coef_ready, src_ready));
    monitor_armed = 1;
    load_vectors_only = 1;
    n_steps_run = 8;
    load_start = 1;
    source_start = 1;
    gate_start = 1;
    wait (release_ring_check_done);

    // the tables survive the core reset, so the registers and initial states are written again
    write_registers();
    while (!load_done)
      @(negedge clk);
    check_reset_seen();
    enable_solver();
    wait_results(n_steps_run);
    check_counters(0);
    stop_solver();
    check_quiet_end();
  endtask

  // a ring reset while an access is held, then a request in the first ring cycle after the release
  task automatic ring_reset_with_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                        input logic [31:0] expected, input int delay);
    logic [63:0] message;
    logic [2:0] status;
    logic [31:0] read_data;
    bit answered;
    ring_send(request_header(write, 4'd0, address), data);
    ring_idle(delay);
    #3.1;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    #1;
    ring_send(request_header(0, 4'd0, REG_ID), 32'h0);
    answered = 0;
    forever begin
      ring_wait_message("ring read in the first ring cycle after a ring reset", message);
      if (message[47:32] == address && !answered && message[63] == 1'b0) begin
        // the held access may only have answered before the reset took hold
        ring_check_response(message, write, address, status, read_data);
        if (status != RESPONSE_DONE || (!write && read_data !== expected))
          check_fail($sformatf("access held across the ring reset answered %s with 0x%08h", status_name(status),
                               read_data));
        answered = 1;
      end else begin
        ring_check_response(message, 0, REG_ID, status, read_data);
        if (status != RESPONSE_DONE || read_data !== {24'h53534e, 8'(LANES)})
          check_fail($sformatf("ID read in the first ring cycle after the ring reset got %s with 0x%08h",
                               status_name(status), read_data));
        break;
      end
    end
    if (answered)
      note($sformatf("ring reset with a %s of 0x%04h held, answered before the reset", access_name(write), address));
    else
      note($sformatf("ring reset with a %s of 0x%04h held, no response", access_name(write), address));
    ring_idle(12);
    if (ring_receive_queue.size() != 0)
      check_fail("ring message after the ring reset for the access it cleared");
  endtask

  // a write of STATUS.reset_seen met by the ring reset, which must be done when ring_rst_n is still high at
  // the second ring_clk edge after its header is registered; with the reset falling between the first and
  // the second edge the interface manual leaves the outcome free, and a two-state simulation, where the
  // request and the ring reset state resolve in one clk cycle, gives not done, which served = 0 expects
  task automatic ring_reset_beside_request(input int edges, input bit served);
    ring_idle(1);
    #1;
    ring_send(request_header(1, 4'd0, REG_STATUS), 32'h1 << STATUS_RESET_SEEN);
    ring_idle(edges);
    #3.1;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    ring_idle(12);
    if (ring_receive_queue.size() != 0)
      check_fail($sformatf("write cut by the ring reset answered with 0x%016h", ring_receive_queue[0]));
    ring_expect(REG_STATUS, served ? 32'h0 : 32'h1 << STATUS_RESET_SEEN, 32'h1 << STATUS_RESET_SEEN,
                $sformatf("STATUS.reset_seen after a write met by the ring reset %0d ring edges after its header",
                          edges - 1));
  endtask

  task automatic test_ring_reset();
    logic [31:0] result_map0;
    power_on_reset();
    read_case("workload");
    configure();
    result_map0 = loaded_register(REG_RESULT_MAP);
    n_steps_run = 10;
    start_traffic();
    enable_solver();
    wait_results(2);
    // the table read waits for the running step, so the reset finds it inside the core
    ring_reset_with_access(0, 16'h0100 + 2 * 5, 32'h0, shadow_descriptor[5][31:0], 6);
    wait_results(5);
    ring_reset_with_access(1, REG_RESULT_MAP, result_map0, 32'h0, 3);
    ring_expect(REG_RESULT_MAP, result_map0, 32'hffffffff, "RESULT_MAP0 after a write cut by the ring reset");
    ring_reset_beside_request(3, 0);
    ring_reset_beside_request(4, 1);
    wait_results(n_steps_run);
    check_counters(0);
    stop_solver();
    check_quiet_end();
  endtask

  function automatic logic [63:0] vector_entry_beat(input int store, input int entry, input logic [31:0] value);
    return {4'd3, 3'd0, 1'(store), 9'd0, 7'(entry), 8'd0, value};
  endfunction

  // ring reads of an entry that a beat writes in every cycle, and of the entries next to it
  task automatic check_store_reads_beside_writes();
    bit taken;
    int written;
    int neighbour;
    logic [63:0] beat;
    for (int store = 0; store < 2; store++) begin
      written = store == 0 ? 127 : 0;
      for (int b = 0; b < 7; b++) begin
        beat = vector_entry_beat(store, written ^ (1 << b), 32'h00100000 * (b + 1) + store);
        coef_put(beat, run_generation, taken);
        shadow_apply(beat);
      end
      beat = vector_entry_beat(store, written, 32'hf5a5a000);
      shadow_apply(beat);
      repeat_begin(beat, 1 << 30);
      ring_expect(16'h0801 + 16'(256 * store + 2 * written), shadow_store[128 * store + written][63:32],
                  32'hffffffff, $sformatf("store %0d entry %0d while a beat writes it", store, written));
      for (int b = 0; b < 7; b++) begin
        neighbour = written ^ (1 << b);
        ring_expect(16'h0801 + 16'(256 * store + 2 * neighbour), shadow_store[128 * store + neighbour][63:32],
                    32'hffffffff, $sformatf("store %0d entry %0d while entry %0d is written", store, neighbour,
                                            written));
      end
      repeat_stop = 1;
      wait (repeat_done);
      if (repeat_accepted < 500)
        check_fail($sformatf("only %0d beats written to store %0d entry %0d during the reads", repeat_accepted,
                             store, written));
    end
  endtask

  // ring read of a lookup or flag entry that a beat writes in every cycle, against the beats taken up to
  // the first clk edge after the node raises its request
  task automatic read_beside_stream(input logic [15:0] address, input logic [63:0] beat, input logic [63:0] step,
                                    input logic [31:0] original, input string what);
    logic [63:0] message;
    logic [2:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    longint sample_cycle;
    bit later;
    repeat_begin(beat, 1 << 30, step);
    while (repeat_accepted < 4)
      @(negedge clk);
    @(negedge ring_clk);
    #1;
    ring_send(request_header(0, 4'd0, address), 32'h0);
    @(negedge ring_clk);
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    #0.1;
    sample_cycle = cycle;
    ring_wait_message(what, message);
    repeat_stop = 1;
    wait (repeat_done);
    ring_check_response(message, 0, address, status, data);
    expected = original;
    later = 0;
    foreach (repeat_taken_cycle[i]) begin
      if (repeat_taken_cycle[i] <= sample_cycle)
        expected = beat_field(repeat_taken_beat[i], address);
      else if (repeat_taken_cycle[i] == sample_cycle + 1)
        later = 1;
    end
    if (!later)
      check_fail($sformatf("%s: no beat taken in the cycle after the sample", what));
    if (status != RESPONSE_DONE || data !== expected)
      check_fail($sformatf("%s reads 0x%08h (%s) beside a beat stream, expected 0x%08h", what, data,
                           status_name(status), expected));
  endtask

  function automatic logic [31:0] beat_field(input logic [63:0] beat, input logic [15:0] address);
    if (address[10])
      return beat[31:0];
    return {7'h0, beat[24:0]};
  endfunction

  // the first and last lookup entry of every converter, and the first and last diode flag
  task automatic check_table_reads_beside_writes();
    bit taken;
    int index;
    logic [63:0] beat;
    for (int c = 0; c < 8; c++)
      for (int e = 0; e < 12; e += 11) begin
        index = 16 * c + e;
        beat = {4'd4, 1'b0, 3'(c), 12'h0, 4'(e), 15'h0, shadow_lookup[index]};
        read_beside_stream(16'h0300 + 16'(index), beat ^ 64'h155, 64'h1, {7'h0, shadow_lookup[index]},
                           $sformatf("lookup entry %0d of converter %0d", e, c));
        coef_put(beat, run_generation, taken);
      end
    for (int f = 0; f < 16; f += 15) begin
      beat = {4'd7, 8'h0, 4'(f), 6'h0, shadow_flag_settings[f][9:8], 1'b0, shadow_flag_settings[f][6:0],
              shadow_threshold[f]};
      read_beside_stream(16'h0400 + 16'(2 * f), beat ^ 64'h2aa, 64'h1, shadow_threshold[f],
                         $sformatf("flag %0d threshold", f));
      coef_put(beat, run_generation, taken);
    end
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] message;
    logic [63:0] expected [$];
    logic [31:0] header;
    logic [31:0] word;
    logic [2:0] response;
    int position;
    int own;
    int previous_count;
    int index;
    power_on_reset();
    read_case("dclink");
    configure();

    // identity and registers
    ring_expect(REG_ID, {24'h53534e, 8'(LANES)}, 32'hffffffff, "ID");
    for (int i = 0; i < n_regs; i++)
      if (i < 4 || i == n_regs - 1)
        ring_expect(reg_write[i][47:32], reg_write[i][31:0] & (reg_write[i][47:32] >= REG_RESULT_MAP ? 32'h7f : 32'h7ff),
                    32'hffffffff, $sformatf("register 0x%03h", reg_write[i][47:32]));
    value = loaded_register(REG_RESULT_MAP + 15);
    ring_write(REG_RESULT_MAP + 15, 32'hffffff80 | value);
    ring_expect(REG_RESULT_MAP + 15, value & 32'h7f, 32'hffffffff, "RESULT_MAP15 after a wide write");
    ring_write(REG_RESULT_MAP + 15, value);
    ring_write(REG_CONTROL, 32'h4);
    ring_expect(REG_CONTROL, 32'h4, 32'hffffffff, "CONTROL with start_steps 2");
    ring_write(REG_CONTROL, 32'h6);
    ring_expect(REG_CONTROL, 32'h4, 32'hffffffff, "CONTROL after start_steps 3 is written");
    ring_write(REG_CONTROL, 32'h0);
    ring_expect(REG_SWAP, 32'h0, 32'hffffffff, "SWAP after reset");
    ring_read(REG_STATUS, status);
    if (status[STATUS_STOPPED] !== 1'b1 || status[STATUS_RUNNING] !== 1'b0)
      check_fail($sformatf("STATUS 0x%08h before the solver is enabled", status));
    ring_expect(REG_STEP_COUNT, 32'h0, 32'hffffffff, "STEP_COUNT before the first step");

    // every table kind
    check_table_reads();

    // bad addresses, and a table write that must change nothing
    ring_expect_status(0, 16'h000f, RESPONSE_BAD_ADDRESS, "read of an unlisted register");
    ring_expect_status(0, 16'h0180, RESPONSE_BAD_ADDRESS, "read past the descriptors");
    ring_expect_status(0, 16'h0600, RESPONSE_BAD_ADDRESS, "read of an unlisted block");
    ring_expect_status(0, 16'h0a00, RESPONSE_BAD_ADDRESS, "read past the stores");
    ring_expect_status(0, 16'h4000 + 16'(2048 * LANES), RESPONSE_BAD_ADDRESS, "read of a bank beyond LANES");
    ring_expect_status(1, 16'h0200, RESPONSE_BAD_ADDRESS, "write to an operand entry");
    ring_expect(16'h0200, {24'h0, shadow_operand[0]}, 32'hffffffff, "operand entry 0 after a refused write");

    // a second access while one is held
    ring_send(request_header(0, 4'd0, REG_ID), 32'h0);
    ring_send(request_header(0, 4'd0, REG_CONTROL), 32'h0);
    for (int i = 0; i < 2; i++) begin
      ring_wait_message("two accesses back to back", message);
      if (message[47:32] == REG_CONTROL) begin
        ring_check_response(message, 0, REG_CONTROL, response, data);
        if (response != RESPONSE_BUSY)
          check_fail($sformatf("second access while one is held got a %s response", status_name(response)));
      end else begin
        ring_check_response(message, 0, REG_ID, response, data);
        if (response != RESPONSE_DONE || data !== {24'h53534e, 8'(LANES)})
          check_fail($sformatf("held access answered %s with 0x%08h", status_name(response), data));
      end
    end

    // messages for other nodes stream past while this node inserts its response
    ring_send(request_header(0, 4'd0, REG_RESULT_MAP + 3), 32'h0);
    for (int i = 0; i < 10; i++) begin
      word = $urandom;
      case (i % 3)
        0: begin
          header = request_header(1'(i % 2), 4'(1 + i), 16'h1000 + 16'(i));
          expected.push_back({header - 32'h04000000, word});
        end
        1: begin
          header = {1'b0, 3'(i % 4), 12'h0, 16'h2000 + 16'(i)};
          expected.push_back({header, word});
        end
        default: begin
          header = request_header(1'b1, 4'd15, 16'h3000 + 16'(i));
          expected.push_back({header - 32'h04000000, word});
        end
      endcase
      ring_send(header, word);
    end
    own = -1;
    position = 0;
    for (int i = 0; i < 11; i++) begin
      ring_wait_message("passing messages", message);
      if (message[63] == 1'b0 && message[47:32] == REG_RESULT_MAP + 3 && own < 0) begin
        own = i;
        ring_check_response(message, 0, REG_RESULT_MAP + 3, response, data);
        if (response != RESPONSE_DONE || data !== loaded_register(REG_RESULT_MAP + 3))
          check_fail($sformatf("response among passing messages: %s with 0x%08h", status_name(response), data));
      end else begin
        if (position >= expected.size() || message !== expected[position])
          check_fail($sformatf("passing message %0d left as 0x%016h, expected 0x%016h", position, message,
                               position < expected.size() ? expected[position] : 64'h0));
        position++;
      end
    end
    if (own < 0 || own == 10)
      check_fail($sformatf("response not inserted among the passing messages (position %0d)", own));
    else
      note($sformatf("response inserted after %0d passing messages", own));

    check_store_reads_beside_writes();
    check_table_reads_beside_writes();

    // accesses while steps run, paced by slow source messages
    src_idle_percent = 97;
    start_traffic();
    enable_solver();
    previous_count = 0;
    while (result_messages < n_steps - 4) begin
      ring_read(REG_STEP_COUNT, data);
      if (int'(data) < previous_count || int'(data) > n_steps)
        check_fail($sformatf("STEP_COUNT reads %0d after %0d", data, previous_count));
      previous_count = int'(data);
      index = previous_count % DESCRIPTORS;
      while (!descriptor_loaded[index])
        index = (index + 1) % DESCRIPTORS;
      check_descriptor(index);
      index = previous_count % 256;
      while (!operand_loaded[index])
        index = (index + 1) % 256;
      ring_expect(16'h0200 + 16'(index), {24'h0, shadow_operand[index]}, 32'hffffffff, "operand entry during steps");
      index = previous_count % 128;
      while (!lookup_loaded[index])
        index = (index + 1) % 128;
      ring_expect(16'h0300 + 16'(index), {7'h0, shadow_lookup[index]}, 32'hffffffff, "lookup entry during steps");
      void'(shadow_bank.first(index));
      for (int i = 0; i < previous_count % shadow_bank.num(); i++)
        void'(shadow_bank.next(index));
      ring_expect(16'h4000 + 16'(index), shadow_bank[index][31:0], 32'hffffffff, "bank word during steps");

      // a table read held until the step ends, and a second request behind it
      ring_send(request_header(0, 4'd0, 16'h0100), 32'h0);
      ring_send(request_header(0, 4'd0, REG_STEP_COUNT), 32'h0);
      for (int i = 0; i < 2; i++) begin
        ring_wait_message("table read and a request behind it during steps", message);
        if (message[47:32] == REG_STEP_COUNT) begin
          ring_check_response(message, 0, REG_STEP_COUNT, response, data);
          if (response != RESPONSE_BUSY)
            check_fail($sformatf("request behind a held table read got a %s response", status_name(response)));
        end else begin
          ring_check_response(message, 0, 16'h0100, response, data);
          if (response != RESPONSE_DONE || data !== shadow_descriptor[0][31:0])
            check_fail($sformatf("held table read answered %s with 0x%08h", status_name(response), data));
        end
      end
    end
    wait_results(n_steps_run);
    check_counters(0);
    stop_solver();
    check_quiet_end();
  endtask

  // a small program on lane 0 whose values are exact in every format
  localparam logic [31:0] COEFFICIENT_ONE = 32'h10000000;
  localparam logic [31:0] COEFFICIENT_TWO = 32'h20000000;
  localparam logic [31:0] FIRST_VALUE = 32'hfff00000;
  localparam logic [31:0] STEP_VALUE = 32'h00020000;
  localparam logic [31:0] OFFSET_VALUE = 32'h00040000;
  localparam logic [31:0] STALE_VALUE = 32'h00700000;
  localparam int SHARED_ENTRY = 40;
  localparam int READER_ENTRY = 90;

  function automatic logic [63:0] coefficient_beat(input int lane, input int address, input logic [31:0] value);
    return {4'd1, 1'b0, 3'(lane), 5'd0, 11'(address), 8'd0, value};
  endfunction

  function automatic logic [63:0] descriptor_beat(input int index, input int dest, input int operand_start,
                                                  input int operand_count, input int coefficient_base, input bit last);
    return {4'd5, 12'd0, 6'(index), last, 2'd0, 4'd8, 11'(coefficient_base), 6'(operand_count), 8'(operand_start),
            3'd1, 7'(dest)};
  endfunction

  function automatic logic [63:0] operand_beat(input int index, input logic [7:0] entry);
    return {4'd6, 12'd0, 8'(index), 32'd0, entry};
  endfunction

  task automatic load_now(input logic [63:0] beat);
    bit taken;
    coef_put(beat, run_generation, taken);
  endtask

  // fresh bench state for a run that drives the ports itself
  task automatic own_ports();
    monitor_armed = 0;
    res_ready_drive = 1'b0;
    coef_idle_percent = 0;
    src_idle_percent = 0;
    src_rate_check = 0;
    load_vectors_only = 0;
    start_steps = 2;
  endtask

  task automatic pulse_core_reset();
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (core_in_reset)
      @(negedge clk);
    ring_idle(8);
    last_progress = cycle;
  endtask

  // beats of the next result message, taken at full rate, after which res_ready stays low
  logic [127:0] taken_beat [0:3];

  task automatic take_result_beats(input int beats);
    int count;
    int waited;
    count = 0;
    waited = 0;
    align_core();
    res_ready_drive = 1'b1;
    forever begin
      if (res_valid === 1'b1) begin
        taken_beat[count] = res_data;
        if (res_last !== (count == 3))
          check_fail($sformatf("result beat %0d: res_last %b", count, res_last));
        count++;
        last_progress = cycle;
      end
      @(negedge clk);
      if (count == beats)
        break;
      waited++;
      if (waited > 4000)
        abort_run($sformatf("only %0d result beats in 4000 cycles", count));
    end
    res_ready_drive = 1'b0;
  endtask

  function automatic logic [31:0] result_slot(input int slot);
    return taken_beat[slot / 4][32 * (slot % 4) +: 32];
  endfunction

  // groups A and B (descriptors 0 and 1) both write entry 40 of the next store, and C reads it from there
  task automatic load_store_order(input int second_count);
    load_now(coefficient_beat(0, 0, COEFFICIENT_ONE));
    for (int i = 0; i < 20; i++)
      load_now(coefficient_beat(0, 16 + i, COEFFICIENT_ONE));
    load_now(coefficient_beat(0, 64, COEFFICIENT_TWO));
    load_now(coefficient_beat(0, 65, COEFFICIENT_ONE));

    load_now(operand_beat(0, 8'd0));
    for (int i = 8; i < 28; i++)
      load_now(operand_beat(i, 8'd2));
    load_now(operand_beat(32, 8'h80 | 8'(SHARED_ENTRY)));
    load_now(operand_beat(33, 8'd3));

    load_now(descriptor_beat(0, SHARED_ENTRY, 0, 1, 0, 0));
    load_now(descriptor_beat(1, SHARED_ENTRY, 8, second_count, 16, 0));
    load_now(descriptor_beat(2, READER_ENTRY, 32, 2, 64, 1));

    for (int store = 0; store < 2; store++) begin
      load_now(vector_entry_beat(store, 0, FIRST_VALUE));
      load_now(vector_entry_beat(store, 2, STEP_VALUE));
      load_now(vector_entry_beat(store, 3, OFFSET_VALUE));
      load_now(vector_entry_beat(store, SHARED_ENTRY, STALE_VALUE));
    end
  endtask

  task automatic store_order_registers();
    for (int j = 0; j < 16; j++)
      ring_write(REG_RESULT_MAP + 16'(j), j < 8 ? READER_ENTRY : SHARED_ENTRY);
    ring_write(REG_NODAL_SIZE, 32'h0);
    enable_solver();
  endtask

  // C's row is twice entry 40 plus 0.25, so its slots show which write of entry 40 it read
  task automatic store_order_step(input int step, input int second_count);
    int store;
    logic [31:0] entry_value;
    logic [31:0] row_value;
    logic [31:0] from_first;
    logic [31:0] from_stale;
    string source;
    store = (step + 1) % 2;
    entry_value = STEP_VALUE * 32'(second_count);
    row_value = 32'(2) * entry_value + OFFSET_VALUE;
    from_first = 32'(2) * FIRST_VALUE + OFFSET_VALUE;
    from_stale = 32'(2) * STALE_VALUE + OFFSET_VALUE;
    send_gate(64'h0);
    take_result_beats(4);

    for (int slot = 8; slot < 16; slot++)
      if (result_slot(slot) !== entry_value) begin
        check_fail($sformatf("step %0d, group B of %0d operands: slot %0d (entry %0d) holds 0x%08h, expected 0x%08h",
                             step, second_count, slot, SHARED_ENTRY, result_slot(slot), entry_value));
        break;
      end
    for (int slot = 0; slot < 8; slot++)
      if (result_slot(slot) !== row_value) begin
        source = "";
        if (result_slot(slot) === from_first)
          source = ", the row of A's write of entry 40";
        else if (result_slot(slot) === from_stale)
          source = ", the row of entry 40 before the step";
        check_fail($sformatf("step %0d, group B of %0d operands: slot %0d (entry %0d) holds 0x%08h%s, expected 0x%08h from B's write",
                             step, second_count, slot, READER_ENTRY, result_slot(slot), source, row_value));
        break;
      end

    ring_expect(16'h0801 + 16'(256 * store + 2 * SHARED_ENTRY), {{4{entry_value[31]}}, entry_value[31:4]},
                32'hffffffff, $sformatf("store %0d entry %0d bits 63:32 after step %0d", store, SHARED_ENTRY, step));
    ring_expect(16'h0801 + 16'(256 * store + 2 * READER_ENTRY), {{4{row_value[31]}}, row_value[31:4]},
                32'hffffffff, $sformatf("store %0d entry %0d bits 63:32 after step %0d", store, READER_ENTRY, step));
    note($sformatf("step %0d: group B of %0d operands, C read 0x%08h", step, second_count, result_slot(0)));
  endtask

  // B long enough that A's write lands before C's read, then short enough that B's own write meets it
  task automatic test_store_order();
    int counts [6];
    counts = '{20, 8, 1, 4, 12, 2};
    power_on_reset();
    own_ports();
    load_store_order(counts[0]);
    for (int pair = 0; pair < 3; pair++) begin
      if (pair > 0) begin
        pulse_core_reset();
        load_now(descriptor_beat(1, SHARED_ENTRY, 8, counts[2 * pair], 16, 0));
        for (int store = 0; store < 2; store++)
          load_now(vector_entry_beat(store, SHARED_ENTRY, STALE_VALUE));
      end
      store_order_registers();
      store_order_step(0, counts[2 * pair]);

      // step 1 reads store 1 and writes store 0, which still holds the stale entry
      stop_solver();
      load_now(descriptor_beat(1, SHARED_ENTRY, 8, counts[2 * pair + 1], 16, 0));
      enable_solver();
      store_order_step(1, counts[2 * pair + 1]);
      stop_solver();
    end
    check_quiet_end();
  endtask

  // ring writes of NODAL_BASE and short core resets, where the response must tell whether the write was done
  localparam logic [31:0] NODAL_BASE_VALUE = 32'h454;
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_PERIOD_NS;

  int core_reset_answers = 0;
  int done_answers = 0;

  // rst_n is kept off the rising clk edges, so that the bench's view of the reset agrees with the tile's
  task automatic clear_of_clk_edges();
    real phase;
    phase = $realtime - (negedge_due - clk_period_ns / 2.0);
    phase = phase - $floor(phase / clk_period_ns) * clk_period_ns;
    if (phase < 0.05 || phase > clk_period_ns - 0.05)
      #0.1;
  endtask

  task automatic short_core_reset(input int length, output realtime released);
    clear_of_clk_edges();
    rst_n = 1'b0;
    #(length * clk_period_ns);
    rst_n = 1'b1;
    released = $realtime;
  endtask

  // every ring-writable register is cleared by the reset, so the read-back waits until after it
  task automatic check_write_outcome(input logic [2:0] status, input realtime released, input string what);
    logic [31:0] data;
    while ($realtime < released + 8.0 * RING_PERIOD_NS)
      @(negedge ring_clk);
    ring_read(REG_NODAL_BASE, data);
    if (verbose)
      note($sformatf("%s: %s, NODAL_BASE 0x%03h", what, status_name(status), data));
    if (status == RESPONSE_CORE_IN_RESET) begin
      core_reset_answers++;
      if (data !== 32'h0)
        check_fail($sformatf("%s: answered core in reset, yet NODAL_BASE reads 0x%03h", what, data));
    end else if (status == RESPONSE_DONE) begin
      done_answers++;
      if (data !== NODAL_BASE_VALUE)
        check_fail($sformatf("%s: answered done, yet NODAL_BASE reads 0x%03h", what, data));
    end else begin
      check_fail($sformatf("%s: %s response", what, status_name(status)));
    end
  endtask

  // the reset falls just after the ring_clk edge that registers the header (0) or the data word (1)
  task automatic write_across_reset(input int length, input int word);
    logic [63:0] message;
    logic [2:0] status;
    logic [31:0] data;
    realtime released;
    @(negedge ring_clk);
    #1;
    ring_send(request_header(1, 4'd0, REG_NODAL_BASE), NODAL_BASE_VALUE);
    @(negedge ring_clk);
    @(posedge ring_clk);
    repeat (word) @(posedge ring_clk);
    #0.2;
    short_core_reset(length, released);
    ring_wait_message("write held across a core reset", message);
    ring_check_response(message, 1, REG_NODAL_BASE, status, data);
    check_write_outcome(status, released, $sformatf("write held across a core reset of %0d cycles from word %0d",
                                                    length, word));
  endtask

  // the header leaves at the ring_clk falling edge that follows the given number of them after rst_n rises
  task automatic write_after_reset(input int length, input int edges);
    logic [63:0] message;
    logic [2:0] status;
    logic [31:0] data;
    realtime released;
    @(negedge ring_clk);
    #5;
    short_core_reset(length, released);
    repeat (edges) @(negedge ring_clk);
    #1;
    ring_send(request_header(1, 4'd0, REG_NODAL_BASE), NODAL_BASE_VALUE);
    ring_wait_message("write after a short core reset", message);
    ring_check_response(message, 1, REG_NODAL_BASE, status, data);
    if (edges >= 8 && status != RESPONSE_DONE)
      check_fail($sformatf("write %0d ring_clk edges after a core reset of %0d cycles got a %s response", edges,
                           length, status_name(status)));
    check_write_outcome(status, released, $sformatf("write %0d ring_clk edges after a core reset of %0d cycles",
                                                    edges, length));
  endtask

  task automatic test_ring_core_reset();
    power_on_reset();
    own_ports();
    ring_expect(REG_NODAL_BASE, 32'h0, 32'hffffffff, "NODAL_BASE after the power-on reset");
    for (int length = 4; length <= 40; length++)
      write_across_reset(length, 1);
    for (int length = 4; length <= 40; length += 4)
      write_across_reset(length, 0);
    for (int edges = 0; edges <= 8; edges++) begin
      write_after_reset(4, edges);
      write_after_reset(23, edges);
    end
    note($sformatf("%0d writes answered done, %0d core in reset", done_answers, core_reset_answers));
    check_quiet_end();
  endtask

  // the message of step 0, stopped on its fourth beat, when rst_n falls a set time after clk edge E0
  task automatic reset_on_last_beat(input real offset_ns);
    int edges;
    int checked;
    int released;
    store_order_registers();
    send_gate(64'h0);
    take_result_beats(3);
    if (result_slot(8) !== FIRST_VALUE)
      check_fail($sformatf("slot 8 holds 0x%08h before the reset, expected 0x%08h", result_slot(8), FIRST_VALUE));
    repeat (4) @(negedge clk);
    if (res_valid !== 1'b1 || res_last !== 1'b1)
      check_fail($sformatf("result message not held on its fourth beat: res_valid %b res_last %b", res_valid,
                           res_last));

    // E1 and E2 are the first and second edges after the fall
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    edges = 2;
    checked = 0;
    released = -1;
    while (released < 0 || edges < released + 2) begin
      @(negedge clk);
      checked++;
      if (res_last !== 1'b0 || res_valid !== 1'b0 || src_ready !== 1'b0 || coef_ready !== 1'b0)
        check_fail($sformatf("clk edge E%0d of a core reset asserted %0.2f ns after E0: res_last %b res_valid %b src_ready %b coef_ready %b",
                             edges, offset_ns, res_last, res_valid, src_ready, coef_ready));
      if (edges == 8) begin
        #(clk_period_ns / 4.0);
        rst_n = 1'b1;
        released = edges;
      end
      @(posedge clk);
      edges++;
    end
    note($sformatf("core reset %0.2f ns after E0 on the fourth result beat, %0d cycles checked", offset_ns,
                   checked));
    while (core_in_reset)
      @(negedge clk);
    ring_idle(8);
  endtask

  task automatic test_reset_last();
    power_on_reset();
    own_ports();
    load_store_order(20);
    load_now(descriptor_beat(0, SHARED_ENTRY, 0, 1, 0, 1));
    reset_on_last_beat(0.05);
    reset_on_last_beat(0.5);
    reset_on_last_beat(0.95);
    check_quiet_end();
  endtask

  // each run is its own process, which keeps every generated function small
  int run_index = -1;

  // tests joined by + share one run, each after the first from a power-on reset, because sign-off takes at most
  // twelve runs
  int run_queue [$];

  initial begin : main
    string names [15];
    int first;
    int index;
    names = '{"smoke", "workload", "virus", "core_reset", "ring_reset", "backpressure", "malformed", "secded", "ring", "reconfig", "diode_overrun", "loopback", "store_order", "ring_core_reset", "reset_last"};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    verbose = $test$plusargs("verbose");
    first = 0;
    for (int c = 0; c <= test_name.len(); c++)
      if (c == test_name.len() || test_name.substr(c, c) == "+") begin
        index = -1;
        for (int i = 0; i < 15; i++)
          if (names[i] == test_name.substr(first, c - 1))
            index = i;
        if (index < 0)
          abort_run($sformatf("unknown run %s", test_name.substr(first, c - 1)));
        run_queue.push_back(index);
        first = c + 1;
      end
    run_index = run_queue.pop_front();
  end

  task automatic run_end();
    repeat (20) @(negedge clk);
    if (run_queue.size() == 0) begin
      finish_run();
    end else begin
      monitor_armed = 0;
      clear_traffic();
      loopback = 1'b0;
      res_ready_pattern = 0;
      run_index = run_queue.pop_front();
    end
  endtask

  initial begin : run_smoke
    wait (run_index == 0);
    test_smoke();
    run_end();
  end

  initial begin : run_workload
    wait (run_index == 1);
    test_workload();
    run_end();
  end

  initial begin : run_virus
    wait (run_index == 2);
    test_virus();
    run_end();
  end

  initial begin : run_core_reset
    wait (run_index == 3);
    test_core_reset();
    run_end();
  end

  initial begin : run_ring_reset
    wait (run_index == 4);
    test_ring_reset();
    run_end();
  end

  initial begin : run_backpressure
    wait (run_index == 5);
    test_backpressure();
    run_end();
  end

  initial begin : run_malformed
    wait (run_index == 6);
    test_malformed();
    run_end();
  end

  initial begin : run_secded
    wait (run_index == 7);
    test_secded();
    run_end();
  end

  initial begin : run_ring
    wait (run_index == 8);
    test_ring();
    run_end();
  end

  initial begin : run_reconfig
    wait (run_index == 9);
    test_reconfig();
    run_end();
  end

  initial begin : run_diode_overrun
    wait (run_index == 10);
    test_diode_overrun();
    run_end();
  end

  initial begin : run_loopback
    wait (run_index == 11);
    test_loopback();
    run_end();
  end

  initial begin : run_store_order
    wait (run_index == 12);
    test_store_order();
    run_end();
  end

  initial begin : run_ring_core_reset
    wait (run_index == 13);
    test_ring_core_reset();
    run_end();
  end

  initial begin : run_reset_last
    wait (run_index == 14);
    test_reset_last();
    run_end();
  end

endmodule
