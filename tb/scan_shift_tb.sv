`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 65536;

  // both clocks at the 10 ns shift period, ring_clk 3 ns behind clk
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 3.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire coef_ready;
  wire src_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  logic [CHAINS-2:0] core_response [0:MAX_CYCLES-1];
  logic ring_response [0:MAX_CYCLES-1];
  int cycles;
  int core_done = 0;
  int ring_done = 0;
  string stimulus_file;
  string response_file;
  int file;

  ssn_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .ring_rst_n    (1'b1),
    .ring_in_data  (32'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +stimulus, +response and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
  end

  // sample, then drive the next bit, on the falling edge of the chain's own clock
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      core_response[cycle] = scan_out[CHAINS-2:0];
      scan_in[CHAINS-2:0] <= stimulus[cycle][CHAINS-2:0];
    end
    core_done = 1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge ring_clk);
      ring_response[cycle] = scan_out[CHAINS-1];
      scan_in[CHAINS-1] <= stimulus[cycle][CHAINS-1];
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    file = $fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++)
      $fdisplay(file, "%b%b", ring_response[cycle], core_response[cycle]);
    $fclose(file);
    $display("scan shift: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
