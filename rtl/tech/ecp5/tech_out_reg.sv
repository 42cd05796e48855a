// Output register in the I/O cell, cleared or preset by its asynchronous reset
module tech_out_reg #(
  parameter int             WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (INIT[i]) begin : g_preset
      OFS1P3BX u_reg (.SCLK(clk), .SP(1'b1), .PD(~rst_n), .D(d[i]), .Q(pad[i]));
    end else begin : g_clear
      OFS1P3DX u_reg (.SCLK(clk), .SP(1'b1), .CD(~rst_n), .D(d[i]), .Q(pad[i]));
    end
  end

endmodule
