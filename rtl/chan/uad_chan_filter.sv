// Decimating low-pass filter of the three carriers, eight multipliers shared over 15 cycles.
// Every mixed sample is written to the delay line of each carrier, and every even sample queues a
// pass of 3 carriers x 5 phases, in which four multipliers per rail take the pre-added symmetric
// pairs of taps 4p .. 4p + 3. Passes run back to back, so a pair of input samples costs 15 cycles.
module uad_chan_filter #(
  parameter int META_W = 16,
  parameter int ACC_W  = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [2:0][12:0]         in_i,
  input  logic [2:0][12:0]         in_q,
  input  logic                     in_even,
  input  logic [META_W-1:0]        in_meta,
  output logic                     in_ready,

  output logic                     res_valid,
  output logic [1:0]               res_carrier,
  output logic signed [ACC_W-1:0]  res_i,
  output logic signed [ACC_W-1:0]  res_q,
  output logic [META_W-1:0]        res_meta
);

`ifdef UAD_CHAN_COEFF_FLAT
  // Icarus holds no array parameters, so a four-state run reads a flattened copy of the table
  `include "uad_chan_coeffs_flat.svh"

  function automatic logic signed [15:0] coefficient(input logic [4:0] tap);
    coefficient = CHAN_COEFF_FLAT[16 * tap +: 16];
  endfunction
`else
  `include "uad_chan_coeffs.svh"

  function automatic logic signed [15:0] coefficient(input logic [4:0] tap);
    coefficient = CHAN_COEFF[tap];
  endfunction
`endif

  localparam int HALF = CHAN_TAPS / 2;
  localparam int MULTS = 4;
  localparam int PHASES = HALF / MULTS;

  // Delay line in eight LUT RAM banks. Sample x of carrier c is kept in bank x mod 8 at address
  // {c, x / 8 mod 8}. In phase p with newest sample S, the four front taps S-4p-u and the four back
  // taps S-39+4p+u fall in eight different banks, so every bank is read once per cycle.
  localparam int BANKS = 8;
  localparam int QUEUE = 4;

  logic [5:0] take_index, write_index;
  logic [1:0] write_carrier;
  logic [5:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[5];

  // The carriers of a sample are written in three cycles. The mixer delivers a sample at most
  // every third cycle and holds its outputs in between.
  logic [2:0]  line_bank;
  logic [4:0]  line_addr;
  logic [25:0] line_data;
  logic        line_write;

  always_comb begin
    line_write = in_valid || write_carrier != '0;
    line_bank  = in_valid ? take_index[2:0] : write_index[2:0];
    line_addr  = in_valid ? {2'd0, take_index[5:3]} : {write_carrier, write_index[5:3]};
    line_data  = {in_i[in_valid ? 2'd0 : write_carrier], in_q[in_valid ? 2'd0 : write_carrier]};
    if (clearing) begin
      line_addr = clear_count[4:0];
      line_data = '0;
    end
  end

  logic [BANKS-1:0][25:0] bank_rdata;
  logic [BANKS-1:0][4:0]  bank_raddr;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tech_lutram #(.DEPTH(32), .WIDTH(26)) u_line (
      .clk   (clk),
      .we    (clearing || (line_write && line_bank == 3'(b))),
      .waddr (line_addr),
      .wdata (line_data),
      .raddr (bank_raddr[b]),
      .rdata (bank_rdata[b])
    );
  end

  // The banks cannot be reset, so they are written with zeros for 32 cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count   <= '0;
      take_index    <= '0;
      write_index   <= '0;
      write_carrier <= '0;
    end else begin
      if (clearing) clear_count <= clear_count + 6'd1;
      if (in_valid) begin
        take_index    <= take_index + 6'd1;
        write_index   <= take_index;
        write_carrier <= 2'd1;
      end else if (write_carrier != '0) begin
        write_carrier <= write_carrier == 2'd2 ? 2'd0 : 2'd2;
      end
    end
  end

  // Even samples waiting for their pass. The mixer starts a sample only while at most one is
  // waiting, and at most two more are in flight, so the queue cannot overflow.
  typedef struct packed {
    logic [5:0]        index;
    logic [META_W-1:0] meta;
  } request_t;

  request_t                 queue [QUEUE];
  request_t                 queue_front;
  logic [$clog2(QUEUE):0]   queue_count;
  logic [$clog2(QUEUE)-1:0] queue_head, queue_tail;
  logic                     queue_push, queue_pop;

  assign in_ready    = !clearing && queue_count <= 1;
  assign queue_front = queue[queue_head];
  assign queue_push  = in_valid && in_even;

  always_ff @(posedge clk) begin
    if (queue_push) queue[queue_tail] <= '{take_index, in_meta};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_pop)  queue_head <= queue_head + 1'b1;
    end
  end

  // Pass sequencer
  logic              pass_active;
  logic [1:0]        pass_carrier;
  logic [2:0]        pass_phase;
  logic [5:0]        pass_index;
  logic [META_W-1:0] pass_meta;
  logic              pass_last;

  assign pass_last = pass_active && pass_carrier == 2'd2 && pass_phase == 3'(PHASES - 1);
  assign queue_pop = queue_count != '0 && (!pass_active || pass_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      pass_carrier <= '0;
      pass_phase   <= '0;
    end else if (queue_pop) begin
      pass_active  <= 1'b1;
      pass_carrier <= '0;
      pass_phase   <= '0;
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

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      pass_index <= queue_front.index;
      pass_meta  <= queue_front.meta;
    end
  end

  // Control pipeline: address, read and pre-add, multiply, two adder levels, accumulate
  typedef struct packed {
    logic [1:0]        carrier;
    logic [2:0]        phase;
    logic [META_W-1:0] meta;
  } stage_t;

  logic   addr_valid, rd_valid, mul_valid, add1_valid, add2_valid;
  stage_t addr_stage, rd_stage, mul_stage, add1_stage, add2_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
      rd_valid   <= 1'b0;
      mul_valid  <= 1'b0;
      add1_valid <= 1'b0;
      add2_valid <= 1'b0;
    end else begin
      addr_valid <= pass_active;
      rd_valid   <= addr_valid;
      mul_valid  <= rd_valid;
      add1_valid <= mul_valid;
      add2_valid <= add1_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_stage <= '{pass_carrier, pass_phase, pass_meta};
    rd_stage   <= addr_stage;
    mul_stage  <= rd_stage;
    add1_stage <= mul_stage;
    add2_stage <= add1_stage;
  end

  // Bank addresses, pairing and coefficients of the phase
  logic [2:0]            front_top;
  logic [5:0]            front_base, back_base;
  logic [3:0][1:0]       pair_select, read_select;
  logic [3:0][4:0]       pair_tap, tap_index;
  logic [BANKS-1:0][4:0] bank_raddr_next;

  assign front_top  = pass_index[2:0] - {pass_phase[0], 2'b00};
  assign front_base = pass_index - 6'(MULTS * pass_phase);
  assign back_base  = pass_index - 6'(CHAN_TAPS - 1 - 7) + 6'(MULTS * pass_phase);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] depth;
      depth = front_top - 3'(b);
      bank_raddr_next[b] = {pass_carrier, 3'((depth[2] ? back_base - 6'(depth) : front_base - 6'(depth)) >> 3)};
    end
    for (int l = 0; l < MULTS; l++) begin
      logic [2:0] depth;
      depth = front_top - 3'(2 * l);
      pair_select[l] = 2'(front_top[1:0] - 2'(l));
      pair_tap[l]    = 5'(MULTS * pass_phase) + (depth[2] ? 5'(3'd7 - depth) : 5'(depth));
    end
  end

  always_ff @(posedge clk) begin
    if (pass_active) begin
      bank_raddr  <= bank_raddr_next;
      read_select <= pair_select;
      tap_index   <= pair_tap;
    end
  end

  // Read and pre-add of the symmetric pairs
  logic signed [13:0] pre_i [MULTS];
  logic signed [13:0] pre_q [MULTS];
  logic signed [15:0] coeff [MULTS];

  for (genvar l = 0; l < MULTS; l++) begin : g_pair
    logic [25:0] even_word, odd_word;

    assign even_word = bank_rdata[2 * l];
    assign odd_word  = bank_rdata[2 * read_select[l] + 1];

    always_ff @(posedge clk) begin
      if (addr_valid) begin
        pre_i[l] <= 14'(signed'(even_word[25:13])) + 14'(signed'(odd_word[25:13]));
        pre_q[l] <= 14'(signed'(even_word[12:0])) + 14'(signed'(odd_word[12:0]));
        coeff[l] <= coefficient(tap_index[l]);
      end
    end
  end

  // Multipliers, 14 x 16 signed each
  logic signed [29:0] prod_i [MULTS];
  logic signed [29:0] prod_q [MULTS];

  always_ff @(posedge clk) begin
    if (rd_valid) begin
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
    if (mul_valid) begin
      sum_i[0] <= ACC_W'(prod_i[0]) + ACC_W'(prod_i[1]);
      sum_i[1] <= ACC_W'(prod_i[2]) + ACC_W'(prod_i[3]);
      sum_q[0] <= ACC_W'(prod_q[0]) + ACC_W'(prod_q[1]);
      sum_q[1] <= ACC_W'(prod_q[2]) + ACC_W'(prod_q[3]);
    end
    if (add1_valid) begin
      total_i <= sum_i[0] + sum_i[1];
      total_q <= sum_q[0] + sum_q[1];
    end
  end

  // Accumulate over the phases of one carrier
  always_ff @(posedge clk) begin
    if (add2_valid) begin
      res_i <= (add2_stage.phase == '0 ? '0 : res_i) + total_i;
      res_q <= (add2_stage.phase == '0 ? '0 : res_q) + total_q;
    end
    res_carrier <= add2_stage.carrier;
    res_meta    <= add2_stage.meta;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) res_valid <= 1'b0;
    else        res_valid <= add2_valid && add2_stage.phase == 3'(PHASES - 1);
  end

`ifndef SYNTHESIS
  // Schedule assumptions of the delay line and the pass queue
  logic [5:0] run_ahead;

  assign run_ahead = take_index - pass_index;

  // Flops may power up at any value, so the checks wait for the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (in_valid && write_carrier != '0)
        $error("FAIL assert: a sample arrived while the carriers of the last one were written");
      if (queue_push && !queue_pop && queue_count == ($clog2(QUEUE)+1)'(QUEUE))
        $error("FAIL assert: pass queue overflow");
      if (pass_active && run_ahead > 6'(64 - CHAN_TAPS))
        $error("FAIL assert: delay line overwritten %0d samples ahead of the pass", run_ahead);
    end
  end
`endif

endmodule
