// Clock divider for the FPGA: the clock passes through and enable marks every other edge
module tech_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div,
  output logic enable,
  output logic phase
);

  logic toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) toggle <= 1'b0;
    else        toggle <= !toggle;
  end

  // enable is high in the cycle that ends where the ASIC's divided clock rises
  assign clk_div = clk;
  assign enable  = !toggle;
  assign phase   = toggle;

endmodule
