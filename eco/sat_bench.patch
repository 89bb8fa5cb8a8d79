--- a/tb/ssn_tile_tb.sv
+++ b/tb/ssn_tile_tb.sv
@@ -16,6 +16,7 @@
   localparam int STEP_LIMIT = 256;
   localparam int DESCRIPTORS = 32;
   localparam int MAX_STORE_READS = 32;
+  localparam int RESULT_SPAN = 4 * MAX_STEPS;
 
   // the ring period is 20.002 ns so that its phase drifts across the core clock
   localparam real RING_HALF_PERIOD_NS = 10.001;
@@ -36,10 +37,13 @@
   localparam logic [15:0] REG_NODAL_SIZE = 16'h000c;
   localparam logic [15:0] REG_SWITCH_STATE = 16'h000d;
   localparam logic [15:0] REG_DIODE_FLAGS = 16'h000e;
+  localparam logic [15:0] REG_SAT_COUNT = 16'h000f;
   localparam logic [15:0] REG_RESULT_MAP = 16'h0010;
 
   localparam int STATUS_RUNNING = 0;
   localparam int STATUS_STOPPED = 1;
+  localparam int STATUS_OPERAND_SATURATED = 2;
+  localparam int STATUS_RESULT_SATURATED = 3;
   localparam int STATUS_RESET_SEEN = 8;
   localparam int STATUS_DED = 9;
   localparam int STATUS_LOOKUP_MISS = 10;
@@ -219,6 +223,7 @@
   bit restart_swap;
   logic [47:0] store_read [0:MAX_STORE_READS-1];
   int n_store_reads;
+  logic [127:0] sat_line [0:MAX_STEPS-1];
 
   // tables as loaded, for ring reads
   logic [41:0] shadow_descriptor [0:DESCRIPTORS-1];
@@ -286,10 +291,16 @@
     return data;
   endfunction
 
+  // sign-off runs the bench from the project's root, so a patched copy names its own case folder
+  string cases_folder = "tests/cases/";
+
+  initial
+    void'($value$plusargs("cases=%s", cases_folder));
+
   task automatic read_case(input string name);
     string folder;
     case_name = name;
-    folder = {"tests/cases/", name};
+    folder = {cases_folder, name};
     for (int i = 0; i < 16; i++)
       meta[i] = 32'hffffffff;
     $readmemh({folder, "/meta.hex"}, meta);
@@ -329,6 +340,14 @@
         abort_run($sformatf("case %s: %0d store reads", name, n_store_reads));
       $readmemh({folder, "/reads.hex"}, store_read, 0, n_store_reads - 1);
     end
+    if (name == "saturation") begin
+      $readmemh({folder, "/sat.hex"}, sat_line, 0, n_steps - 1);
+      for (int k = 0; k < n_steps; k++)
+        n_store_reads += int'(sat_line[k][79:72]);
+      if (n_store_reads < 1 || n_store_reads > MAX_STORE_READS)
+        abort_run($sformatf("case %s: %0d store reads", name, n_store_reads));
+      $readmemh({folder, "/reads.hex"}, store_read, 0, n_store_reads - 1);
+    end
     n_reload = 0;
     if (name == "reconfig") begin
       n_reload = meta[13];
@@ -611,6 +630,8 @@
 
   int result_beats = 0;
   int result_messages = 0;
+  logic [15:0] result_slot_check = '1;
+  logic [127:0] result_last_beat [0:3];
   bit result_presented = 0;
   bit result_previous_mid = 0;
   longint result_start_cycle [0:MAX_STEPS-1];
@@ -621,6 +642,7 @@
 
   int gate_hold_step = -1;
   bit gate_go = 0;
+  int gate_release = 1 << 30;
   int decoy_step = -1;
   logic [63:0] decoy_sample = '0;
 
@@ -748,7 +770,7 @@
   // sample k goes out once step k - 1 is known to have started
   task automatic gate_thread(input int generation);
     for (int k = 0; k < n_steps_run; k++) begin
-      while (step_seen_started < k - 1 || (k == gate_hold_step && !gate_go)) begin
+      while (step_seen_started < k - 1 || (k == gate_hold_step && !gate_go) || k >= gate_release) begin
         @(negedge clk);
         if (generation != run_generation)
           return;
@@ -878,11 +900,13 @@
           if (res_last !== (index % 4 == 3))
             check_fail($sformatf("step %0d beat %0d: res_last %b", index / 4, index % 4, res_last));
           for (int slot = 0; slot < 4; slot++)
-            if (res_data[32 * slot +: 32] !== result_beat[index][32 * slot +: 32])
+            if (result_slot_check[4 * (index % 4) + slot]
+                && res_data[32 * slot +: 32] !== result_beat[index % RESULT_SPAN][32 * slot +: 32])
               check_fail($sformatf("step %0d result slot %0d: got 0x%08h, expected 0x%08h", index / 4,
                                    4 * (index % 4) + slot, res_data[32 * slot +: 32],
-                                   result_beat[index][32 * slot +: 32]));
+                                   result_beat[index % RESULT_SPAN][32 * slot +: 32]));
         end
+        result_last_beat[index % 4] = res_data;
         if (index % 4 == 0) begin
           if (index / 4 < MAX_STEPS)
             result_start_cycle[index / 4] = cycle;
@@ -917,7 +941,9 @@
     load_done = 0;
     gate_hold_step = -1;
     gate_go = 0;
+    gate_release = 1 << 30;
     decoy_step = -1;
+    result_slot_check = '1;
   endtask
 
   task automatic power_on_reset();
@@ -1878,7 +1904,9 @@
     check_table_reads();
 
     // bad addresses, and a table write that must change nothing
-    ring_expect_status(0, 16'h000f, RESPONSE_BAD_ADDRESS, "read of an unlisted register");
+    ring_expect(REG_SAT_COUNT, 32'h0, 32'hffffffff, "SAT_COUNT before the first step");
+    ring_write(REG_SAT_COUNT, 32'hffffffff);
+    ring_expect_status(0, 16'h0020, RESPONSE_BAD_ADDRESS, "read of an unlisted register");
     ring_expect_status(0, 16'h0180, RESPONSE_BAD_ADDRESS, "read past the descriptors");
     ring_expect_status(0, 16'h0600, RESPONSE_BAD_ADDRESS, "read of an unlisted block");
     ring_expect_status(0, 16'h0a00, RESPONSE_BAD_ADDRESS, "read past the stores");
@@ -2338,6 +2366,390 @@
     check_quiet_end();
   endtask
 
+  // saturation status: the case's steps, then some of them again as templates
+  localparam int TEMPLATE_OPERAND = 0;
+  localparam int TEMPLATE_UNMAPPED = 1;
+  localparam int TEMPLATE_BOTH = 2;
+  localparam int SAT_LIMIT_STEPS = 65538;
+
+  logic [127:0] template_result [0:2][0:3];
+  logic [127:0] template_source [0:2][0:3];
+  logic [63:0] template_gate [0:2];
+  int template_id = 0;
+  int template_first = 0;
+  int template_last = 0;
+  bit template_source_start = 0;
+  bit template_gate_start = 0;
+
+  task automatic save_templates();
+    for (int t = 0; t < 3; t++) begin
+      for (int b = 0; b < 4; b++) begin
+        template_result[t][b] = result_beat[4 * int'(meta[12 + t]) + b];
+        template_source[t][b] = source_beat[4 * int'(meta[12 + t]) + b];
+      end
+      template_gate[t] = gate_sample[meta[12 + t]];
+    end
+  endtask
+
+  task automatic expect_template(input int step, input int template);
+    for (int b = 0; b < 4; b++)
+      result_beat[(4 * step + b) % RESULT_SPAN] = template_result[template][b];
+  endtask
+
+  task automatic template_source_thread(input int generation);
+    bit taken;
+    for (int m = template_first; m < template_last; m++) begin
+      for (int b = 0; b < 4; b++) begin
+        src_put(template_source[template_id][b], b == 3, b > 0, generation, taken);
+        if (!taken || generation != run_generation)
+          return;
+        if (b == 0)
+          note_started(m - 1);
+      end
+    end
+    source_done = 1;
+  endtask
+
+  task automatic template_gate_thread(input int generation);
+    for (int k = template_first; k < template_last; k++) begin
+      while (step_seen_started < k - 1 || k >= gate_release) begin
+        @(negedge clk);
+        if (generation != run_generation)
+          return;
+      end
+      send_gate(template_gate[template_id]);
+    end
+  endtask
+
+  initial begin : template_source_process
+    forever begin
+      wait (template_source_start);
+      template_source_start = 0;
+      template_source_thread(run_generation);
+    end
+  end
+
+  initial begin : template_gate_process
+    forever begin
+      wait (template_gate_start);
+      template_gate_start = 0;
+      template_gate_thread(run_generation);
+    end
+  end
+
+  // steps of one template from the next step on, with their messages sent ahead
+  task automatic template_steps(input int template, input int count);
+    template_id = template;
+    template_first = result_messages;
+    template_last = result_messages + count;
+    for (int k = template_first; k < template_last && k < template_first + MAX_STEPS; k++)
+      expect_template(k, template);
+    source_done = 0;
+    template_source_start = 1;
+    template_gate_start = 1;
+  endtask
+
+  function automatic int next_checked(input int from);
+    for (int k = from; k < n_steps; k++)
+      if (sat_line[k][64])
+        return k;
+    return n_steps;
+  endfunction
+
+  task automatic expect_saturation(input logic [15:0] status, input logic [15:0] count, input logic [31:0] mask,
+                                   input string what);
+    ring_expect(REG_STATUS, {16'h0, status}, mask, {"STATUS ", what});
+    ring_expect(REG_SAT_COUNT, {16'h0, count}, 32'hffffffff, {"SAT_COUNT ", what});
+  endtask
+
+  // every checked step is read before the next one starts, then written and read as sat.hex gives
+  task automatic saturation_checked_steps();
+    int step;
+    int next;
+    int read;
+    bit running;
+    logic [127:0] line;
+    read = 0;
+    step = next_checked(0);
+    gate_release = step + 1;
+    start_traffic();
+    enable_solver();
+    while (step < n_steps) begin
+      line = sat_line[step];
+      next = next_checked(step + 1);
+      running = line[67];
+      wait_results(step + 1);
+      expect_saturation(line[63:48], line[47:32], 32'hffffffff, $sformatf("after step %0d", step));
+
+      // these writes meet steps that change neither register
+      if (running) begin
+        gate_release = next;
+        wait_results(step + 2);
+      end
+      if (line[65])
+        ring_write(REG_STATUS, line[127:96]);
+      if (line[66])
+        ring_write(REG_SAT_COUNT, {16'h0, line[95:80]});
+      for (int r = 0; r < int'(line[79:72]); r++) begin
+        ring_expect(store_read[read][47:32], store_read[read][31:0], 32'hffffffff,
+                    $sformatf("store word 0x%04h after step %0d", store_read[read][47:32], step));
+        read++;
+      end
+      expect_saturation(line[31:16], line[15:0], running ? 32'hfffffffe : 32'hffffffff,
+                        $sformatf("after the writes that follow step %0d", step));
+      if (running && result_messages >= next)
+        check_fail($sformatf("the steps after step %0d ended before its writes were read back", step));
+      gate_release = next + 1;
+      step = next;
+    end
+    wait_results(n_steps);
+    gate_release = 1 << 30;
+  endtask
+
+  // phase of the next ring_clk rising edge within the core clock period, called at a falling edge
+  function automatic real ring_edge_phase();
+    real position;
+    position = ($realtime + RING_HALF_PERIOD_NS - (negedge_due - clk_period_ns / 2.0)) / clk_period_ns;
+    return position - $floor(position);
+  endfunction
+
+  // the header of a timed write leaves a set number of ring_clk falling edges after the trial's reference edge
+  localparam int TIMED_WRITE_EDGES = 8;
+
+  bit timed_write_start = 0;
+  logic [15:0] timed_write_address = '0;
+  logic [31:0] timed_write_data = '0;
+
+  initial begin : timed_write_process
+    forever begin
+      wait (timed_write_start);
+      timed_write_start = 0;
+      repeat (TIMED_WRITE_EDGES) @(negedge ring_clk);
+      ring_send(request_header(1, 4'd0, timed_write_address), timed_write_data);
+    end
+  end
+
+  // a ring write and a step whose gate sample goes out a chosen number of core cycles after a reference ring_clk
+  // edge. That edge and the header's lie well clear of the clk edges, so the crossing takes the same number of
+  // core cycles in every trial, and the offset alone moves the step's events against the register update.
+  task automatic timed_write_step(input int template, input int offset, input logic [15:0] address,
+                                  input logic [31:0] data);
+    bit taken;
+    int step;
+    logic [63:0] message;
+    logic [2:0] status;
+    logic [31:0] read_data;
+    step = result_messages;
+    expect_template(step, template);
+    for (int b = 0; b < 4; b++)
+      src_put(template_source[template][b], b == 3, b > 0, run_generation, taken);
+    repeat (40) @(negedge clk);
+    @(negedge ring_clk);
+    while (ring_edge_phase() < 0.05 || ring_edge_phase() > 0.9)
+      @(negedge ring_clk);
+    timed_write_address = address;
+    timed_write_data = data;
+    timed_write_start = 1;
+    @(posedge ring_clk);
+    @(posedge clk);
+    repeat (offset) @(posedge clk);
+    send_gate(template_gate[template]);
+    ring_wait_message("write timed against a step", message);
+    ring_check_response(message, 1, address, status, read_data);
+    if (status != RESPONSE_DONE)
+      check_fail($sformatf("write of 0x%04h timed against a step got a %s response", address, status_name(status)));
+    wait_results(step + 1);
+  endtask
+
+  // 1 when the write's register update comes before the step's event. A ring write reaches every register at
+  // the same edge, so the offset found with SAT_COUNT or RESULT_MAP15 also places a STATUS write.
+  task automatic timing_trial(input bit clamp, input int offset, output bit earlier);
+    logic [31:0] data;
+    if (!clamp) begin
+      // SAT_COUNT, cleared by the write, keeps the step's increment only when that comes later
+      timed_write_step(TEMPLATE_OPERAND, offset, REG_SAT_COUNT, 32'h5a5a);
+      ring_read(REG_SAT_COUNT, data);
+      if (data > 1)
+        check_fail($sformatf("SAT_COUNT reads %0d after a write and one step", data));
+      earlier = data == 1;
+    end else begin
+      // slot 15 captures the unmapped high row, and sets result_saturated, only when the write names it first
+      ring_write(REG_RESULT_MAP + 15, loaded_register(REG_RESULT_MAP + 15));
+      ring_write(REG_STATUS, 32'h1 << STATUS_RESULT_SATURATED);
+      timed_write_step(TEMPLATE_UNMAPPED, offset, REG_RESULT_MAP + 15, meta[15]);
+      ring_read(REG_STATUS, data);
+      earlier = data[STATUS_RESULT_SATURATED];
+      if (result_last_beat[3][127:96] !== (earlier ? 32'h7fffffff : 32'h0))
+        check_fail($sformatf("slot 15 holds 0x%08h with STATUS.result_saturated %b, RESULT_MAP15 written at offset %0d",
+                             result_last_beat[3][127:96], earlier, offset));
+    end
+  endtask
+
+  // the smallest offset at which the write comes first, by bisection, and both sides of it again
+  task automatic first_offset_earlier(input bit clamp, output int first);
+    int low;
+    int high;
+    int middle;
+    bit earlier;
+    string name;
+    name = clamp ? "RESULT_MAP15" : "SAT_COUNT";
+    low = 0;
+    high = 512;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      timing_trial(clamp, middle, earlier);
+      if (earlier)
+        high = middle;
+      else
+        low = middle;
+    end
+    first = high;
+    timing_trial(clamp, first - 1, earlier);
+    if (earlier)
+      check_fail($sformatf("%s: offset %0d repeats with the other outcome", name, first - 1));
+    timing_trial(clamp, first, earlier);
+    if (!earlier)
+      check_fail($sformatf("%s: offset %0d repeats with the other outcome", name, first));
+    note($sformatf("%s: the write meets the step's event at offset %0d", name, first - 1));
+  endtask
+
+  // a write of 1 one cycle after the event clears the bit, in the cycle of the event or one cycle before it not
+  task automatic status_race(input int template, input int bit_index, input int first);
+    logic [31:0] data;
+    string when [3];
+    when = '{"one cycle after", "in the cycle of", "one cycle before"};
+    for (int offset = first - 2; offset <= first; offset++) begin
+      timed_write_step(template, offset, REG_STATUS, 32'h1 << bit_index);
+      ring_read(REG_STATUS, data);
+      if (data[bit_index] !== (offset != first - 2))
+        check_fail($sformatf("STATUS bit %0d reads %b after a write of 1 %s its event", bit_index, data[bit_index],
+                             when[offset - first + 2]));
+    end
+  endtask
+
+  task automatic saturation_timing();
+    int first;
+    result_slot_check[15] = 1'b0;
+    first_offset_earlier(0, first);
+    status_race(TEMPLATE_OPERAND, STATUS_OPERAND_SATURATED, first);
+    first_offset_earlier(1, first);
+    ring_write(REG_RESULT_MAP + 15, meta[15]);
+    status_race(TEMPLATE_UNMAPPED, STATUS_RESULT_SATURATED, first);
+    ring_write(REG_RESULT_MAP + 15, loaded_register(REG_RESULT_MAP + 15));
+    result_slot_check[15] = 1'b1;
+  endtask
+
+  task automatic core_reset_mid_traffic();
+    @(negedge clk);
+    monitor_armed = 0;
+    rst_n = 1'b0;
+    note("core reset asserted while steps run");
+    clear_traffic();
+    src_valid_drive = 1'b0;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    while (core_in_reset)
+      @(negedge clk);
+    ring_idle(6);
+    last_progress = cycle;
+    monitor_armed = 1;
+  endtask
+
+  task automatic saturation_resets();
+    logic [2:0] status;
+    logic [31:0] data;
+    ring_write(REG_SAT_COUNT, 32'h0);
+    template_steps(TEMPLATE_BOTH, 2);
+    wait_results(template_last);
+    expect_saturation(16'h000c, 16'd2, 32'hffffffff, "after two steps with both events");
+
+    // a ring reset while steps run clears neither
+    template_steps(TEMPLATE_BOTH, 6);
+    wait_results(template_first + 2);
+    @(negedge ring_clk);
+    #3.1;
+    ring_rst_n = 1'b0;
+    repeat (6) @(negedge ring_clk);
+    #3.1;
+    ring_rst_n = 1'b1;
+    @(negedge ring_clk);
+    #1;
+    ring_access(0, REG_SAT_COUNT, 32'h0, status, data);
+    if (status != RESPONSE_DONE || data < 4 || data > 8)
+      check_fail($sformatf("SAT_COUNT read in the first ring cycle after a ring reset got %s with %0d",
+                           status_name(status), data));
+    wait_results(template_last);
+    expect_saturation(16'h000c, 16'd8, 32'hffffffff, "after a ring reset while steps ran");
+
+    // a core reset while steps run clears both
+    template_steps(TEMPLATE_BOTH, 6);
+    wait_results(template_first + 2);
+    repeat (20) @(negedge clk);
+    core_reset_mid_traffic();
+    expect_saturation(16'h0102, 16'd0, 32'hffffffff, "after a core reset while steps ran");
+
+    // and counting starts again
+    load_vectors_only = 1;
+    configure();
+    enable_solver();
+    template_steps(TEMPLATE_OPERAND, 1);
+    wait_results(1);
+    expect_saturation(16'h0104, 16'd1, 32'hffffffff, "after the first step that follows the core reset");
+  endtask
+
+  task automatic test_saturation();
+    power_on_reset();
+    read_case("saturation");
+    save_templates();
+    configure();
+    saturation_checked_steps();
+    check_counters(0);
+    n_steps_run = MAX_STEPS;
+    saturation_timing();
+    saturation_resets();
+    stop_solver();
+    check_quiet_end();
+  endtask
+
+  // SAT_COUNT up to its limit, which takes 65,538 steps and stays out of the sign-off's runs
+  task automatic test_sat_count_limit();
+    longint enabled;
+    power_on_reset();
+    read_case("saturation_limit");
+    save_templates();
+    configure();
+    n_steps_run = SAT_LIMIT_STEPS;
+    gate_release = SAT_LIMIT_STEPS - 4;
+    template_steps(TEMPLATE_OPERAND, SAT_LIMIT_STEPS);
+    enable_solver();
+    enabled = cycle;
+    wait_results(SAT_LIMIT_STEPS - 4);
+    note($sformatf("%0d steps in %0d cycles", SAT_LIMIT_STEPS - 4, cycle - enabled));
+    expect_saturation(16'h0104, 16'hfffe, 32'hffffffff, "after 65534 steps");
+    gate_release = SAT_LIMIT_STEPS - 3;
+    wait_results(SAT_LIMIT_STEPS - 3);
+    expect_saturation(16'h0104, 16'hffff, 32'hffffffff, "after 65535 steps");
+    gate_release = SAT_LIMIT_STEPS - 1;
+    wait_results(SAT_LIMIT_STEPS - 1);
+    expect_saturation(16'h0104, 16'hffff, 32'hffffffff, "after 65537 steps");
+    ring_write(REG_SAT_COUNT, 32'h0);
+    gate_release = SAT_LIMIT_STEPS;
+    wait_results(SAT_LIMIT_STEPS);
+    expect_saturation(16'h0104, 16'h0001, 32'hffffffff, "after a write and one more step");
+    ring_expect(REG_STEP_COUNT, SAT_LIMIT_STEPS, 32'hffffffff, "STEP_COUNT");
+    stop_solver();
+    check_quiet_end();
+  endtask
+
+  // the two reset runs share one of the twelve runs
+  task automatic test_resets();
+    test_core_reset();
+    monitor_armed = 0;
+    clear_traffic();
+    load_vectors_only = 0;
+    test_ring_reset();
+  endtask
+
   // each run is its own process, which keeps every generated function small
   int run_index = -1;
 
@@ -2346,10 +2758,10 @@
   int run_queue [$];
 
   initial begin : main
-    string names [15];
+    string names [18];
     int first;
     int index;
-    names = '{"smoke", "workload", "virus", "core_reset", "ring_reset", "backpressure", "malformed", "secded", "ring", "reconfig", "diode_overrun", "loopback", "store_order", "ring_core_reset", "reset_last"};
+    names = '{"smoke", "workload", "virus", "core_reset", "ring_reset", "backpressure", "malformed", "secded", "ring", "reconfig", "diode_overrun", "loopback", "store_order", "ring_core_reset", "reset_last", "saturation", "resets", "sat_count_limit"};
     if (!$value$plusargs("test=%s", test_name))
       test_name = "smoke";
     verbose = $test$plusargs("verbose");
@@ -2357,7 +2769,7 @@
     for (int c = 0; c <= test_name.len(); c++)
       if (c == test_name.len() || test_name.substr(c, c) == "+") begin
         index = -1;
-        for (int i = 0; i < 15; i++)
+        for (int i = 0; i < 18; i++)
           if (names[i] == test_name.substr(first, c - 1))
             index = i;
         if (index < 0)
@@ -2471,4 +2883,22 @@
     run_end();
   end
 
+  initial begin : run_saturation
+    wait (run_index == 15);
+    test_saturation();
+    run_end();
+  end
+
+  initial begin : run_resets
+    wait (run_index == 16);
+    test_resets();
+    run_end();
+  end
+
+  initial begin : run_sat_count_limit
+    wait (run_index == 17);
+    test_sat_count_limit();
+    run_end();
+  end
+
 endmodule
--- a/design.json
+++ b/design.json
@@ -60,15 +60,15 @@
       "+test=smoke+store_order",
       "+test=workload",
       "+test=virus",
-      "+test=core_reset+reset_last",
-      "+test=ring_reset+ring_core_reset",
+      "+test=resets+reset_last+ring_core_reset",
       "+test=backpressure",
       "+test=malformed",
       "+test=secded",
       "+test=ring",
       "+test=reconfig",
       "+test=diode_overrun",
-      "+test=loopback"
+      "+test=loopback",
+      "+test=saturation"
     ]
   },
   "spec": "doc/plan.rst",
