// Input DDR capture: q_rise holds the bit of the rising edge, q_fall the bit of the falling edge after it
module tech_iddr (
  input  logic clk,
  input  logic pad,
  output logic q_rise,
  output logic q_fall
);

  logic rise_bit;
  logic fall_bit;

  always_ff @(posedge clk) rise_bit <= pad;
  always_ff @(negedge clk) fall_bit <= pad;

  // Retime both bits to the rising edge, as the ECP5 IDDRX1F does
  always_ff @(posedge clk) begin
    q_rise <= rise_bit;
    q_fall <= fall_bit;
  end

endmodule
