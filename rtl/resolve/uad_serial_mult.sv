// Shift-and-add unsigned multiplier, one multiplier bit per cycle (done B_W cycles after start)
module uad_serial_mult #(
  parameter int A_W = 40,
  parameter int B_W = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic               busy,
  output logic               done,
  output logic [A_W+B_W-1:0] product
);

  localparam int COUNT_W = $clog2(B_W + 1);

  logic [A_W-1:0]     multiplicand;
  logic [A_W-1:0]     upper;
  logic [B_W-1:0]     lower;
  logic [COUNT_W-1:0] count;
  logic [A_W:0]       partial;

  assign partial = {1'b0, upper} + (lower[0] ? {1'b0, multiplicand} : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        count <= COUNT_W'(B_W);
        busy  <= 1'b1;
      end else if (busy) begin
        count <= count - 1'b1;

        if (count == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Operands and product
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= a;
      upper        <= '0;
      lower        <= b;
    end else if (busy) begin
      upper <= partial[A_W:1];
      lower <= {partial[0], lower[B_W-1:1]};
      if (count == 1) product <= {partial, lower[B_W-1:1]};
    end
  end

endmodule
