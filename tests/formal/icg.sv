module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  // the solver steps every flop on every cycle, so gated flops load every cycle whatever the enable
  assign GCLK = CLK;

endmodule
