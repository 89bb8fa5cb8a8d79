`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam real RING_HALF_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;
  localparam int RING_RESET_CYCLES = 5;

  // The core leaves reset only after the ring reset has reached the ring node.
  // Released earlier, the core would synchronize an unreset ring request, which
  // four-state simulation then keeps unknown in the core for good.
  localparam int CORE_RESET_CYCLES = 100;

  // the synchronized reset reaches the logic two edges after the pin
  localparam int RESET_LATENCY = 2;
  localparam int SETTLE_CYCLES = 10;

  // control outputs by index, ring_out_valid last
  localparam int CONTROLS = 5;
  localparam int RING_INDEX = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic skip_reset = 1'b0;

  wire coef_ready;
  wire src_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [16:0] scan_out;
  wire [CONTROLS-1:0] controls = {ring_out_valid, res_last, res_valid, src_ready, coef_ready};

  int core_cycles = 200;
  int ring_cycles = 50;
  int failures = 0;
  int core_done = 0;
  int ring_done = 0;
  int core_checked = 0;
  int ring_checked = 0;
  longint res_data_unknown = 0;
  longint ring_data_unknown = 0;

  int bad_in_reset [CONTROLS];
  int bad_after_reset [CONTROLS];
  int first_bad [CONTROLS];
  int checked;

  ssn_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_vec      (64'd0),
    .gate_valid    (1'b0),
    .coef_data     (64'd0),
    .coef_valid    (1'b0),
    .coef_ready    (coef_ready),
    .src_data      (128'd0),
    .src_last      (1'b0),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (32'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  function automatic string control_name(input int index);
    case (index)
      0: return "coef_ready";
      1: return "src_ready";
      2: return "res_valid";
      3: return "res_last";
      default: return "ring_out_valid";
    endcase
  endfunction

  task automatic check_in_reset(input int first, input int last);
    for (int index = first; index <= last; index++)
      if (controls[index] !== 1'b0)
        bad_in_reset[index]++;
  endtask

  task automatic check_after_reset(input int first, input int last, input int cycle);
    for (int index = first; index <= last; index++)
      if ($isunknown(controls[index])) begin
        if (bad_after_reset[index] == 0)
          first_bad[index] = cycle;
        bad_after_reset[index]++;
      end
  endtask

  // a run with +skip_reset never asserts either reset, so the check must fail
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      bad_in_reset[index] = 0;
      bad_after_reset[index] = 0;
    end
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    if ($test$plusargs("skip_reset")) begin
      skip_reset = 1'b1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
  end

  // core domain, sampled on the falling edge
  initial begin
    #0.1;
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > RESET_LATENCY && !skip_reset)
        check_in_reset(0, RING_INDEX - 1);
    end
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      @(negedge clk);
      check_after_reset(0, RING_INDEX - 1, cycle);
      res_data_unknown += unknown_bits(res_data, 128);
      core_checked++;
    end
    core_done = 1;
  end

  // ring domain
  initial begin
    #0.1;
    for (int cycle = 1; cycle <= RING_RESET_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if (cycle > RESET_LATENCY && !skip_reset)
        check_in_reset(RING_INDEX, RING_INDEX);
    end
    ring_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    for (int cycle = 1; cycle <= ring_cycles; cycle++) begin
      @(negedge ring_clk);
      check_after_reset(RING_INDEX, RING_INDEX, cycle);
      ring_data_unknown += unknown_bits({96'd0, ring_out_data}, 32);
      ring_checked++;
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    for (int index = 0; index < CONTROLS; index++) begin
      checked = index == RING_INDEX ? ring_checked : core_checked;
      if (bad_in_reset[index] != 0)
        $display("FAIL %s: not low in %0d reset cycles", control_name(index), bad_in_reset[index]);
      if (bad_after_reset[index] != 0)
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 control_name(index), bad_after_reset[index], checked, first_bad[index]);
      if (bad_in_reset[index] == 0 && bad_after_reset[index] == 0)
        $display("PASS %s: %sknown in %0d cycles after reset", control_name(index),
                 skip_reset ? "" : "low in reset, ", checked);
      failures += bad_in_reset[index] + bad_after_reset[index];
    end
    $display("res_data: %0d unknown bit samples in %0d cycles, %0d of 128 bits unknown at the end",
             res_data_unknown, core_checked, unknown_bits(res_data, 128));
    $display("ring_out_data: %0d unknown bit samples in %0d cycles, %0d of 32 bits unknown at the end",
             ring_data_unknown, ring_checked, unknown_bits({96'd0, ring_out_data}, 32));
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
