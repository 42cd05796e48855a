// Channelizer and window capture of one antenna.
// Samples wait in a 16-entry elastic buffer, are mixed into three carriers and filtered, with one
// decimated output per carrier on every even n.
// The outputs are rounded, saturated to +-255 and written to the carrier's capture buffer at
// address m - window_start, counted from the antenna's own subframe start.
module uad_chan #(
  parameter int NWIN = 512
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        smp_valid,
  input  logic        smp_sf,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [14:0] smp_n,
  input  logic        framed,

  input  logic [4:0]  chan_shift,
  input  logic [13:0] window_start,
  input  logic [2:0]  carrier_enable,

  input  logic        force_ovf,
  output logic        overflow_event,
  output logic [4:0]  backlog,

  output logic        win_done,
  output logic        win_valid,

  input  logic        rd_en,
  input  logic [1:0]  rd_carrier,
  input  logic [9:0]  rd_addr,
  output logic [17:0] rd_data,

  output logic        tap_valid,
  output logic [1:0]  tap_carrier,
  output logic [9:0]  tap_addr,
  output logic [17:0] tap_data
);

  localparam int DECIMATED_PER_SUBFRAME = 12800;

  // The window ends 32 input samples before the next subframe start, which covers the pipeline
  // from the last sample to win_done, so the sequencer credits the window to its own subframe.
  localparam int END_MARGIN = 16;
  localparam int WS_MAX = DECIMATED_PER_SUBFRAME - NWIN - END_MARGIN;
  localparam int ACC_W = 32;
  localparam int BUFFER_DEPTH = 16;

  // Side information of a sample: {framed, sf, n}
  localparam int SIDE_W = 17;

  // Elastic buffer of raw samples
  localparam int BUFFER_W = 24 + SIDE_W;

  logic [4:0]          write_ptr, read_ptr;
  logic                buffer_full, buffer_push, buffer_drop;
  logic [BUFFER_W-1:0] head_word;
  logic                head_valid, head_take;

  assign backlog     = write_ptr - read_ptr;
  assign buffer_full = backlog == 5'(BUFFER_DEPTH);
  assign buffer_push = smp_valid && !buffer_full;
  assign buffer_drop = smp_valid && buffer_full;
  assign head_valid  = backlog != '0;

  tech_lutram #(.DEPTH(BUFFER_DEPTH), .WIDTH(BUFFER_W)) u_buffer (
    .clk   (clk_core),
    .we    (buffer_push),
    .waddr (write_ptr[3:0]),
    .wdata ({framed, smp_sf, smp_n, smp_i, smp_q}),
    .raddr (read_ptr[3:0]),
    .rdata (head_word)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (buffer_push) write_ptr <= write_ptr + 5'd1;
      if (head_take)   read_ptr  <= read_ptr + 5'd1;
    end
  end

  // Mixer
  logic [SIDE_W-1:0] head_side, mix_side;
  logic [11:0]       head_i, head_q;
  logic              mix_valid, mix_ready;
  logic [2:0][12:0]  mix_i, mix_q;

  assign {head_side, head_i, head_q} = head_word;

  uad_chan_mixer #(.SIDE_W(SIDE_W)) u_mixer (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (head_valid),
    .in_i      (head_i),
    .in_q      (head_q),
    .in_phase  (head_side[3:0]),
    .in_side   (head_side),
    .in_take   (head_take),
    .out_ready (mix_ready),
    .out_valid (mix_valid),
    .out_i     (mix_i),
    .out_q     (mix_q),
    .out_side  (mix_side)
  );

  // Filter, which only needs m = n / 2 of the even samples, with sf and framed
  logic                    res_valid;
  logic [1:0]              res_carrier;
  logic signed [ACC_W-1:0] res_i, res_q;
  logic [15:0]             res_meta;

  uad_chan_filter #(.META_W(16), .ACC_W(ACC_W)) u_filter (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .in_valid    (mix_valid),
    .in_i        (mix_i),
    .in_q        (mix_q),
    .in_even     (!mix_side[0]),
    .in_meta     (mix_side[16:1]),
    .in_ready    (mix_ready),
    .res_valid   (res_valid),
    .res_carrier (res_carrier),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_meta    (res_meta)
  );

  // Capture settings, taken when the antenna's own subframe start leaves the filter. A window
  // then keeps one setting even if another antenna has already started the next subframe.
  logic        settings_take;
  logic [4:0]  shift_now, capture_shift;
  logic [13:0] capture_start;
  logic [2:0]  capture_enable;

  assign settings_take = res_valid && res_carrier == 2'd0 && res_meta[14];
  assign shift_now     = settings_take ? chan_shift : capture_shift;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_shift  <= '0;
      capture_start  <= '0;
      capture_enable <= '0;
    end else if (settings_take) begin
      capture_shift  <= chan_shift;
      capture_start  <= window_start > 14'(WS_MAX) ? 14'(WS_MAX) : window_start;
      capture_enable <= carrier_enable;
    end
  end

  // Rounding, with I and Q through one adder and shifter in consecutive cycles
  logic                    round_first, round_valid;
  logic [1:0]              round_carrier;
  logic [15:0]             round_meta;
  logic [4:0]              round_shift, bias_shift;
  logic signed [ACC_W-1:0] round_in, round_q_hold;
  logic signed [ACC_W:0]   round_value, round_bias;
  logic [8:0]              round_y_i, round_y;

  assign round_in   = res_valid ? res_i : round_q_hold;
  assign bias_shift = res_valid ? shift_now : round_shift;
  assign round_bias = bias_shift == '0 ? '0 : (ACC_W+1)'(1) <<< (bias_shift - 5'd1);

  function automatic logic [8:0] saturate(input logic signed [ACC_W:0] value, input logic [4:0] shift);
    logic signed [ACC_W:0] shifted;
    shifted = value >>> shift;
    if (shifted > 255)       saturate = 9'sd255;
    else if (shifted < -255) saturate = -9'sd255;
    else                     saturate = shifted[8:0];
  endfunction

  assign round_y = saturate(round_value, round_shift);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_first <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      round_first <= res_valid;
      round_valid <= round_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (res_valid) begin
      round_carrier <= res_carrier;
      round_meta    <= res_meta;
      round_shift   <= shift_now;
      round_q_hold  <= res_q;
    end
    if (res_valid || round_first) round_value <= (ACC_W+1)'(round_in) + round_bias;
    if (round_first) round_y_i <= round_y;
  end

  // Window position
  logic [13:0] round_m, offset;
  logic        round_sf, round_framed, in_window, last_sample, write_now;

  assign round_m      = round_meta[13:0];
  assign round_sf     = round_meta[14];
  assign round_framed = round_meta[15];
  assign offset       = round_m - capture_start;
  assign in_window    = round_m >= capture_start && offset < 14'(NWIN);
  assign last_sample  = in_window && offset == 14'(NWIN - 1);
  assign write_now    = round_valid && in_window && round_framed && capture_enable[round_carrier];

  // Capture writes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) tap_valid <= 1'b0;
    else             tap_valid <= write_now;
  end

  always_ff @(posedge clk_core) begin
    if (write_now) begin
      tap_carrier <= round_carrier;
      tap_addr    <= offset[9:0];
      tap_data    <= {round_y_i, round_y};
    end
  end

  // Window state and validity
  logic window_open, framed_run, overflow_mark, window_finish, finish_pending, finish_valid;

  assign window_finish = round_valid && round_carrier == 2'd2 && last_sample && window_open
                      && capture_enable != '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_open    <= 1'b0;
      framed_run     <= 1'b0;
      overflow_mark  <= 1'b0;
      finish_pending <= 1'b0;
      win_done       <= 1'b0;
      win_valid      <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      if (round_valid && round_carrier == 2'd0) begin
        if (round_sf) begin
          window_open <= 1'b1;
          framed_run  <= round_framed;
        end else begin
          framed_run  <= framed_run && round_framed;
        end
      end
      if (window_finish) window_open <= 1'b0;

      // Only a window framed from its start to its last sample uses up the mark
      if (buffer_drop || force_ovf)         overflow_mark <= 1'b1;
      else if (window_finish && framed_run) overflow_mark <= 1'b0;

      // Done follows the last write by one cycle, so a read issued on done sees the whole window
      finish_pending <= window_finish;
      win_done       <= finish_pending;
      win_valid      <= finish_pending && finish_valid;

      overflow_event <= buffer_drop || force_ovf;
    end
  end

  always_ff @(posedge clk_core) finish_valid <= framed_run && !overflow_mark;

  // Capture buffers
  logic [2:0][17:0] ram_rdata;
  logic [1:0]       read_carrier;
  logic             read_pending;

  for (genvar c = 0; c < 3; c++) begin : g_buffer
    logic [17:0] unused_rdata_a;

    tech_ram_dp #(.DEPTH(1024), .WIDTH(18)) u_ram (
      .clk_a   (clk_core),
      .en_a    (tap_valid && tap_carrier == 2'(c)),
      .we_a    (1'b1),
      .addr_a  (tap_addr),
      .wdata_a (tap_data),
      .rdata_a (unused_rdata_a),
      .clk_b   (clk_core),
      .en_b    (rd_en && rd_carrier == 2'(c)),
      .we_b    (1'b0),
      .addr_b  (rd_addr),
      .wdata_b ('0),
      .rdata_b (ram_rdata[c])
    );
  end

  // Read port, RAM latency plus one output register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) read_pending <= 1'b0;
    else             read_pending <= rd_en;
  end

  always_ff @(posedge clk_core) begin
    read_carrier <= rd_carrier;
    if (read_pending) rd_data <= read_carrier == 2'd3 ? '0 : ram_rdata[read_carrier];
  end

endmodule
