// Output register at the pad, cleared or preset by its asynchronous reset
module tech_out_reg #(
  parameter int             WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= INIT;
    else        pad <= d;
  end

endmodule
