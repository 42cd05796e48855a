// Input register at the pad. DELAY is the input delay tap count on the FPGA and has no
// meaning here.
module tech_in_reg #(
  parameter int WIDTH = 1,
  parameter int DELAY = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) q <= pad;

endmodule
