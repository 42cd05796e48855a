// Decimating low-pass filter of the three carriers, eight multipliers shared over 15 cycles.
// Every sample taken from the input buffer is shifted into the 40-tap delay line of each carrier.
// An even sample then starts a pass of 3 carriers x 5 cycles, in which four multipliers per rail
// take the pre-added symmetric pairs 4p + u (p = cycle in the carrier, u = multiplier).
// The next sample can be taken in the last cycle of a pass, so a pair of input samples costs 16 cycles.
module uad_chan_filter #(
  parameter int META_W = 16,
  parameter int ACC_W  = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     head_valid,
  input  logic [2:0][12:0]         head_i,
  input  logic [2:0][12:0]         head_q,
  input  logic                     head_even,
  input  logic [META_W-1:0]        head_meta,
  output logic                     head_pop,

  output logic                     res_valid,
  output logic [1:0]               res_carrier,
  output logic signed [ACC_W-1:0]  res_i,
  output logic signed [ACC_W-1:0]  res_q,
  output logic [META_W-1:0]        res_meta
);

  `include "uad_chan_coeffs.svh"

  localparam int HALF = CHAN_TAPS / 2;
  localparam int MULTS = 4;
  localparam int PHASES = HALF / MULTS;

  // Delay lines, newest sample at index 0
  logic signed [12:0] line_i [3][CHAN_TAPS];
  logic signed [12:0] line_q [3][CHAN_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int j = 0; j < CHAN_TAPS; j++) begin
          line_i[c][j] <= '0;
          line_q[c][j] <= '0;
        end
      end
    end else if (head_pop) begin
      for (int c = 0; c < 3; c++) begin
        line_i[c][0] <= head_i[c];
        line_q[c][0] <= head_q[c];
        for (int j = 1; j < CHAN_TAPS; j++) begin
          line_i[c][j] <= line_i[c][j-1];
          line_q[c][j] <= line_q[c][j-1];
        end
      end
    end
  end

  // Pass sequencer
  logic              pass_active;
  logic [1:0]        pass_carrier;
  logic [2:0]        pass_phase;
  logic [META_W-1:0] pass_meta;
  logic              pass_last;

  assign pass_last = pass_active && pass_carrier == 2'd2 && pass_phase == 3'(PHASES - 1);
  assign head_pop  = head_valid && (!pass_active || pass_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      pass_carrier <= '0;
      pass_phase   <= '0;
      pass_meta    <= '0;
    end else if (head_pop && head_even) begin
      pass_active  <= 1'b1;
      pass_carrier <= '0;
      pass_phase   <= '0;
      pass_meta    <= head_meta;
    end else if (pass_last) begin
      pass_active  <= 1'b0;
    end else if (pass_active) begin
      if (pass_phase == 3'(PHASES - 1)) begin
        pass_phase   <= '0;
        pass_carrier <= pass_carrier + 2'd1;
      end else begin
        pass_phase   <= pass_phase + 3'd1;
      end
    end
  end

  // Control pipeline: read, multiply, two adder levels, accumulate
  typedef struct packed {
    logic              valid;
    logic [1:0]        carrier;
    logic [2:0]        phase;
    logic [META_W-1:0] meta;
  } stage_t;

  stage_t rd_stage, mul_stage, add1_stage, add2_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stage   <= '0;
      mul_stage  <= '0;
      add1_stage <= '0;
      add2_stage <= '0;
    end else begin
      rd_stage   <= '{pass_active, pass_carrier, pass_phase, pass_meta};
      mul_stage  <= rd_stage;
      add1_stage <= mul_stage;
      add2_stage <= add1_stage;
    end
  end

  // Pre-add the symmetric pairs
  logic signed [13:0] pre_i [MULTS];
  logic signed [13:0] pre_q [MULTS];
  logic signed [15:0] coeff [MULTS];

  always_ff @(posedge clk) begin
    if (pass_active) begin
      for (int u = 0; u < MULTS; u++) begin
        pre_i[u] <= 14'(line_i[pass_carrier][MULTS * pass_phase + u])
                  + 14'(line_i[pass_carrier][CHAN_TAPS - 1 - MULTS * pass_phase - u]);
        pre_q[u] <= 14'(line_q[pass_carrier][MULTS * pass_phase + u])
                  + 14'(line_q[pass_carrier][CHAN_TAPS - 1 - MULTS * pass_phase - u]);
        coeff[u] <= CHAN_COEFF[MULTS * pass_phase + u];
      end
    end
  end

  // Multipliers, 14 x 16 signed each
  logic signed [29:0] prod_i [MULTS];
  logic signed [29:0] prod_q [MULTS];

  always_ff @(posedge clk) begin
    if (rd_stage.valid) begin
      for (int u = 0; u < MULTS; u++) begin
        prod_i[u] <= pre_i[u] * coeff[u];
        prod_q[u] <= pre_q[u] * coeff[u];
      end
    end
  end

  // Adder tree
  logic signed [ACC_W-1:0] sum_i [2];
  logic signed [ACC_W-1:0] sum_q [2];
  logic signed [ACC_W-1:0] total_i, total_q;

  always_ff @(posedge clk) begin
    if (mul_stage.valid) begin
      sum_i[0] <= ACC_W'(prod_i[0]) + ACC_W'(prod_i[1]);
      sum_i[1] <= ACC_W'(prod_i[2]) + ACC_W'(prod_i[3]);
      sum_q[0] <= ACC_W'(prod_q[0]) + ACC_W'(prod_q[1]);
      sum_q[1] <= ACC_W'(prod_q[2]) + ACC_W'(prod_q[3]);
    end
    if (add1_stage.valid) begin
      total_i <= sum_i[0] + sum_i[1];
      total_q <= sum_q[0] + sum_q[1];
    end
  end

  // Accumulate over the phases of one carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= '0;
      res_q <= '0;
    end else if (add2_stage.valid) begin
      res_i <= (add2_stage.phase == '0 ? '0 : res_i) + total_i;
      res_q <= (add2_stage.phase == '0 ? '0 : res_q) + total_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_carrier <= '0;
      res_meta    <= '0;
    end else begin
      res_valid   <= add2_stage.valid && add2_stage.phase == 3'(PHASES - 1);
      res_carrier <= add2_stage.carrier;
      res_meta    <= add2_stage.meta;
    end
  end

endmodule
