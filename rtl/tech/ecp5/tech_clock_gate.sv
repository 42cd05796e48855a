// Clock gate for the FPGA: the clock passes through and the enable goes to each flop's clock enable
module tech_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
