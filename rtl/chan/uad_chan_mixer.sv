// Carrier mixer: one input sample in, three carriers out, four cycles later.
// The outer carriers are rotated by the 16-step table at index k = 5n mod 16 (carrier 0) and
// its negative (carrier 2), using shift-and-add constant multipliers so that no DSP is spent here.
// Carrier 1 is passed through unchanged. The side word travels with the sample.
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

  // Constant products in canonical signed digits
  function automatic logic signed [PW-1:0] times_6270(input logic signed [11:0] x);
    logic signed [PW-1:0] v;
    v = PW'(x);
    times_6270 = (v <<< 12) + (v <<< 11) + (v <<< 7) - (v <<< 1);
  endfunction

  function automatic logic signed [PW-1:0] times_11585(input logic signed [11:0] x);
    logic signed [PW-1:0] v;
    v = PW'(x);
    times_11585 = (v <<< 13) + (v <<< 12) - (v <<< 10) + (v <<< 8) + (v <<< 6) + v;
  endfunction

  function automatic logic signed [PW-1:0] times_15137(input logic signed [11:0] x);
    logic signed [PW-1:0] v;
    v = PW'(x);
    times_15137 = (v <<< 14) - (v <<< 10) - (v <<< 8) + (v <<< 5) + v;
  endfunction

  function automatic logic signed [PW-1:0] pick(input logic signed [PW-1:0] p1, input logic signed [PW-1:0] p2,
                                                input logic signed [PW-1:0] p3, input logic signed [PW-1:0] p4,
                                                input entry_t e);
    logic signed [PW-1:0] v;
    case (e.magnitude)
      3'd1:    v = p1;
      3'd2:    v = p2;
      3'd3:    v = p3;
      3'd4:    v = p4;
      default: v = '0;
    endcase
    pick = e.negative ? -v : v;
  endfunction

  function automatic logic [12:0] round14(input logic signed [PW:0] x);
    round14 = 13'((x + (PW+1)'(8192)) >>> 14);
  endfunction

  // Stage 1: input register
  logic                    s1_valid;
  logic signed [11:0]      s1_i, s1_q;
  logic [3:0]              s1_k;
  logic [SIDE_W-1:0]       s1_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s1_valid <= 1'b0;
    else        s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_i    <= in_i;
      s1_q    <= in_q;
      s1_k    <= in_phase + (in_phase << 2);
      s1_side <= in_side;
    end
  end

  // Stage 2: constant products
  logic                    s2_valid;
  logic signed [PW-1:0]    s2_i1, s2_i2, s2_i3, s2_q1, s2_q2, s2_q3;
  logic signed [11:0]      s2_i, s2_q;
  logic [3:0]              s2_k;
  logic [SIDE_W-1:0]       s2_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s2_valid <= 1'b0;
    else        s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_i1   <= times_6270(s1_i);
      s2_i2   <= times_11585(s1_i);
      s2_i3   <= times_15137(s1_i);
      s2_q1   <= times_6270(s1_q);
      s2_q2   <= times_11585(s1_q);
      s2_q3   <= times_15137(s1_q);
      s2_i    <= s1_i;
      s2_q    <= s1_q;
      s2_k    <= s1_k;
      s2_side <= s1_side;
    end
  end

  // Stage 3: select cos and sin terms
  logic                    s3_valid;
  logic signed [PW-1:0]    s3_ic, s3_is, s3_qc, s3_qs;
  logic signed [11:0]      s3_i, s3_q;
  logic [SIDE_W-1:0]       s3_side;
  logic signed [PW-1:0]    s2_i4, s2_q4;
  entry_t                  s2_cos, s2_sin;

  assign s2_i4  = PW'(s2_i) <<< 14;
  assign s2_q4  = PW'(s2_q) <<< 14;
  assign s2_cos = cos_entry(s2_k);
  assign s2_sin = cos_entry(s2_k - 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s3_valid <= 1'b0;
    else        s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_ic   <= pick(s2_i1, s2_i2, s2_i3, s2_i4, s2_cos);
      s3_is   <= pick(s2_i1, s2_i2, s2_i3, s2_i4, s2_sin);
      s3_qc   <= pick(s2_q1, s2_q2, s2_q3, s2_q4, s2_cos);
      s3_qs   <= pick(s2_q1, s2_q2, s2_q3, s2_q4, s2_sin);
      s3_i    <= s2_i;
      s3_q    <= s2_q;
      s3_side <= s2_side;
    end
  end

  // Stage 4: rotate and round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= s3_valid;
  end

  // Carrier 2 uses the conjugate rotation, so the sine terms change sign
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      out_i[0] <= round14((PW+1)'(s3_ic) - (PW+1)'(s3_qs));
      out_q[0] <= round14((PW+1)'(s3_is) + (PW+1)'(s3_qc));
      out_i[1] <= 13'(s3_i);
      out_q[1] <= 13'(s3_q);
      out_i[2] <= round14((PW+1)'(s3_ic) + (PW+1)'(s3_qs));
      out_q[2] <= round14((PW+1)'(s3_qc) - (PW+1)'(s3_is));
      out_side <= s3_side;
    end
  end

endmodule
