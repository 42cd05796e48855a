// Sequential restoring divider, one quotient bit per cycle (done NUM_W cycles after start)
module tech_arith_divider #(
  parameter int NUM_W = 36,
  parameter int DEN_W = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             busy,
  output logic             done,
  output logic [NUM_W-1:0] quotient
);

  localparam int COUNT_W = $clog2(NUM_W + 1);

  logic [NUM_W-1:0]   dividend;
  logic [DEN_W-1:0]   divisor;
  logic [DEN_W-1:0]   remainder;
  logic [COUNT_W-1:0] count;

  // Trial subtraction. A zero denominator always fits, so the quotient comes out all ones.
  logic [DEN_W:0]   shifted;
  logic [DEN_W+1:0] difference;
  logic             fits;
  logic [NUM_W-1:0] next_dividend;

  assign shifted       = {remainder, dividend[NUM_W-1]};
  assign difference    = {1'b0, shifted} - {2'b00, divisor};
  assign fits          = !difference[DEN_W+1];
  assign next_dividend = {dividend[NUM_W-2:0], fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend  <= '0;
      divisor   <= '0;
      remainder <= '0;
      count     <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
      quotient  <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        dividend  <= numerator;
        divisor   <= denominator;
        remainder <= '0;
        count     <= COUNT_W'(NUM_W);
        busy      <= 1'b1;
      end else if (busy) begin
        remainder <= fits ? difference[DEN_W-1:0] : shifted[DEN_W-1:0];
        dividend  <= next_dividend;
        count     <= count - 1'b1;

        if (count == 1) begin
          busy     <= 1'b0;
          done     <= 1'b1;
          quotient <= next_dividend;
        end
      end
    end
  end

endmodule
