// Carrier mixer: one sample in three cycles, I in the first and Q in the second.
// The outer carriers use the 16-step table at k = 5n mod 16 (carrier 0) and its conjugate (carrier 2).
// Each rail is multiplied by the table magnitudes with shift-and-add constant multipliers, and the
// table signs are applied in the final sums, where negation and rounding share one adder.
// Carrier 1 is passed through unchanged.
module uad_chan_mixer #(
  parameter int SIDE_W = 17
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic signed [11:0]       in_i,
  input  logic signed [11:0]       in_q,
  input  logic [3:0]               in_phase,
  input  logic [SIDE_W-1:0]        in_side,
  output logic                     in_take,

  input  logic                     out_ready,
  output logic                     out_valid,
  output logic [2:0][12:0]         out_i,
  output logic [2:0][12:0]         out_q,
  output logic [SIDE_W-1:0]        out_side
);

  localparam int PW = 27;

  // Table magnitudes: 0, 6270, 11585, 15137, 16384
  typedef struct packed {
    logic       negative;
    logic [2:0] magnitude;
  } entry_t;

  function automatic entry_t cos_entry(input logic [3:0] k);
    case (k)
      4'd0:  cos_entry = '{1'b0, 3'd4};
      4'd1:  cos_entry = '{1'b0, 3'd3};
      4'd2:  cos_entry = '{1'b0, 3'd2};
      4'd3:  cos_entry = '{1'b0, 3'd1};
      4'd4:  cos_entry = '{1'b0, 3'd0};
      4'd5:  cos_entry = '{1'b1, 3'd1};
      4'd6:  cos_entry = '{1'b1, 3'd2};
      4'd7:  cos_entry = '{1'b1, 3'd3};
      4'd8:  cos_entry = '{1'b1, 3'd4};
      4'd9:  cos_entry = '{1'b1, 3'd3};
      4'd10: cos_entry = '{1'b1, 3'd2};
      4'd11: cos_entry = '{1'b1, 3'd1};
      4'd12: cos_entry = '{1'b0, 3'd0};
      4'd13: cos_entry = '{1'b0, 3'd1};
      4'd14: cos_entry = '{1'b0, 3'd2};
      default: cos_entry = '{1'b0, 3'd3};
    endcase
  endfunction

  // Rounded (+-y + 8192) >>> 14. The negative case uses -(u + c) = ~u + !c with c the round bit
  // of -y, so one carry chain does both.
  function automatic logic [12:0] round14(input logic signed [PW:0] y, input logic negative);
    logic [13:0] upper;
    logic        carry;
    upper = y[PW:14];
    carry = negative ? y[13] && y[12:0] != '0 : y[13];
    round14 = 13'((upper ^ {14{negative}}) + 14'(carry ^ negative));
  endfunction

  // Sample register and sequencing. A new sample is taken every third cycle at most, because the
  // filter writes the three carriers of a sample one after the other from the output register.
  logic [1:0]           step;
  logic                 second;
  logic signed [11:0]   x_i, x_q;
  logic [3:0]           x_k;
  logic [SIDE_W-1:0]    x_side;

  assign second  = step == 2'd2;
  assign in_take = in_valid && out_ready && (step == 2'd0 || step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       step <= '0;
    else if (in_take) step <= 2'd1;
    else if (step != '0) step <= step + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      x_i    <= in_i;
      x_q    <= in_q;
      x_k    <= in_phase + (in_phase << 2);
      x_side <= in_side;
    end
  end

  // Constant products of the rail in turn
  logic signed [11:0]   x;
  logic signed [PW-1:0] v, times_6270, times_11585, times_15137, times_16384;
  entry_t               cos_now, sin_now;

  assign x = second ? x_q : x_i;
  assign v = PW'(x);
  assign times_6270  = (v <<< 12) + (v <<< 11) + (v <<< 7) - (v <<< 1);
  assign times_11585 = (v <<< 13) + (v <<< 12) - (v <<< 10) + (v <<< 8) + (v <<< 6) + v;
  assign times_15137 = (v <<< 14) - (v <<< 10) - (v <<< 8) + (v <<< 5) + v;
  assign times_16384 = v <<< 14;
  assign cos_now = cos_entry(x_k);
  assign sin_now = cos_entry(x_k - 4'd4);

  function automatic logic signed [PW-1:0] pick(input logic [2:0] magnitude,
                                                input logic signed [PW-1:0] p1, input logic signed [PW-1:0] p2,
                                                input logic signed [PW-1:0] p3, input logic signed [PW-1:0] p4);
    case (magnitude)
      3'd1:    pick = p1;
      3'd2:    pick = p2;
      3'd3:    pick = p3;
      3'd4:    pick = p4;
      default: pick = '0;
    endcase
  endfunction

  logic signed [PW-1:0] i_cos, i_sin, q_cos, q_sin;
  logic signed [11:0]   pass_i, pass_q;
  logic                 cos_negative, same_sign, products_valid;
  logic [SIDE_W-1:0]    products_side;

  always_ff @(posedge clk) begin
    if (step == 2'd1) begin
      i_cos <= pick(cos_now.magnitude, times_6270, times_11585, times_15137, times_16384);
      i_sin <= pick(sin_now.magnitude, times_6270, times_11585, times_15137, times_16384);
    end
    if (second) begin
      q_cos         <= pick(cos_now.magnitude, times_6270, times_11585, times_15137, times_16384);
      q_sin         <= pick(sin_now.magnitude, times_6270, times_11585, times_15137, times_16384);
      pass_i        <= x_i;
      pass_q        <= x_q;
      cos_negative  <= cos_now.negative;
      same_sign     <= cos_now.negative == sin_now.negative;
      products_side <= x_side;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_valid <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      products_valid <= second;
      out_valid      <= products_valid;
    end
  end

  // Sums with the table signs taken out: I C - Q S = sc (I|C| -+ Q|S|) and so on
  logic signed [PW:0] i_plus, i_minus, q_plus, q_minus;

  assign i_plus  = (PW+1)'(i_cos) + (PW+1)'(q_sin);
  assign i_minus = (PW+1)'(i_cos) - (PW+1)'(q_sin);
  assign q_plus  = (PW+1)'(q_cos) + (PW+1)'(i_sin);
  assign q_minus = (PW+1)'(q_cos) - (PW+1)'(i_sin);

  always_ff @(posedge clk) begin
    if (products_valid) begin
      out_i[0] <= round14(same_sign ? i_minus : i_plus, cos_negative);
      out_q[0] <= round14(same_sign ? q_plus : q_minus, cos_negative);
      out_i[1] <= 13'(pass_i);
      out_q[1] <= 13'(pass_q);
      out_i[2] <= round14(same_sign ? i_plus : i_minus, cos_negative);
      out_q[2] <= round14(same_sign ? q_minus : q_plus, cos_negative);
      out_side <= products_side;
    end
  end

endmodule
