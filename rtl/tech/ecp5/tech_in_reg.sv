// Input register in the I/O cell, behind the programmable input delay (DELAY taps of DELAYG)
module tech_in_reg #(
  parameter int WIDTH = 1,
  parameter int DELAY = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic delayed;

    DELAYG #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(DELAY)
    ) u_delay (
      .A(pad[i]),
      .Z(delayed)
    );

    IFS1P3DX u_reg (
      .SCLK(clk),
      .SP  (1'b1),
      .CD  (1'b0),
      .D   (delayed),
      .Q   (q[i])
    );
  end

endmodule
