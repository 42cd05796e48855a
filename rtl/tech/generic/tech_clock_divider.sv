// Clock divider by two from a flop (ASIC)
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

  // The divided clock rises on the edge after a low phase, so phase is high in the source cycle
  // that ends on a falling edge of clk_div.
  assign clk_div = toggle;
  assign enable  = 1'b1;
  assign phase   = toggle;

endmodule
