// Profile store and collision resolver
//
// Metrics from the combiner are written into a block RAM profile store, one word per (carrier, code,
// position). Once a code's group is complete we resolve it with a few sequential passes over its
// profile: mean and censored level, floor update, sliding-window search, collision check and the
// further counted windows, and the leading-edge timing at a fraction of the way from the floor to the
// peak. After the carrier's last enabled code the guard judges each detected code against the pair
// bounds of the other detected codes' counted windows, at its own window and at its far window, and
// the eight report entries are written. Queued groups simply wait in the store until their turn.
module uad_resolver #(
  parameter int W           = 128,
  parameter int BOUND_WORDS = 16
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic                start,
  input  logic [31:0]         seq,

  input  logic                met_valid,
  input  logic [1:0]          met_carrier,
  input  logic [2:0]          met_code,
  input  logic [9:0]          met_pos,
  input  logic [35:0]         met_value,
  input  logic                met_last,

  input  logic [2:0]          carrier_enable,
  input  logic [2:0][7:0]     code_enable,
  input  logic [9:0]          npos,
  input  logic [15:0]         threshold,
  input  logic [4:0]          energy_window,
  input  logic [8:0]          multipath_window,
  input  logic [8:0]          collision_ratio,
  input  logic [8:0]          timing_fraction,
  input  logic [8:0]          leakage_ratio,
  input  logic [2:0]          floor_shift,
  input  logic [15:0]         censor,
  input  logic [11:0]         timing_offset,
  input  logic [2:0]          excess_windows,
  input  logic [8:0]          guard_share,
  input  logic                floor_mode,
  input  logic [8:0]          floor_fall,
  input  logic [2:0][7:0]     restart,

  input  logic                bound_we,
  input  logic [10:0]         bound_addr,
  input  logic [63:0]         bound_wdata,

  output logic                rep_we,
  input  logic                rep_ready,
  output logic [1:0]          rep_carrier,
  output logic [2:0]          rep_code,
  output logic [3:0][31:0]    rep_word,
  output logic                done,

  output logic                lvl_valid,
  output logic [1:0]          lvl_carrier,
  output logic [2:0]          lvl_code,
  output logic [35:0]         lvl_mean,
  output logic [35:0]         lvl_level,
  output logic [43:0]         lvl_floor,
  output logic [35:0]         lvl_effective,
  output logic                lvl_restart
);

  localparam int P_MAX  = 2 * W;
  localparam int SLOTS  = 24;
  localparam int DEPTH  = SLOTS * P_MAX;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int SUM_W  = 36 + $clog2(P_MAX);
  localparam int PROD_W = 56;
  localparam int GUARD_W = 62;
  localparam int EDGE_LEAD = 2;
  localparam int BOUND_DEPTH = 3 * 64 * BOUND_WORDS / 2;

  // Start address of a (carrier, code) profile. Written as shifts and adds so that synthesis builds
  // no multiplier for the constant P_MAX.
  function automatic logic [ADDR_W-1:0] slot_base(input logic [4:0] slot);
    logic [ADDR_W-1:0] base;
    base = '0;
    for (int i = 0; i < 10; i++) begin
      if (((P_MAX >> i) & 1) != 0) base = base + (ADDR_W'(slot) << i);
    end
    return base;
  endfunction

  // Settings, latched at start
  logic [2:0]      carriers_on;
  logic [23:0]     codes_on;
  logic [9:0]      positions;
  logic [15:0]     threshold_set;
  logic [4:0]      window_length;
  logic [8:0]      multipath_set;
  logic [8:0]      collision_set;
  logic [8:0]      fraction_set;
  logic [8:0]      leakage_set;
  logic [2:0]      shift_set;
  logic [15:0]     censor_set;
  logic [11:0]     offset_set;
  logic [2:0]      excess_set;
  logic [8:0]      share_set;
  logic            floor_mode_set;
  logic [8:0]      floor_fall_set;
  logic [23:0]     restart_set;
  logic            after_reset;
  logic [23:0]     floor_valid;

  // Profile store write side
  logic              store_we;
  logic [ADDR_W-1:0] store_waddr;
  logic [35:0]       store_wdata;
  logic              store_group_end;
  logic [1:0]        store_carrier;
  logic [2:0]        store_code;
  logic [23:0]       code_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      store_we        <= 1'b0;
      store_group_end <= 1'b0;
    end else begin
      store_we        <= met_valid;
      store_group_end <= met_valid && met_last;
    end
  end

  always_ff @(posedge clk_core) begin
    store_waddr   <= slot_base({met_carrier, met_code}) + ADDR_W'(met_pos);
    store_wdata   <= met_value;
    store_carrier <= met_carrier;
    store_code    <= met_code;
  end

  logic              read_active;
  logic [9:0]        read_pos;
  logic [9:0]        read_end;
  logic [ADDR_W-1:0] read_base;
  logic [35:0]       store_rdata;

  tech_ram_sdp #(.DEPTH(DEPTH), .WIDTH(36)) u_store (
    .clk_w (clk_core),
    .we    (store_we),
    .waddr (store_waddr),
    .wdata (store_wdata),
    .clk_r (clk_core),
    .en_r  (read_active),
    .raddr (read_base + ADDR_W'(read_pos)),
    .rdata (store_rdata)
  );

  // Profile read stream
  logic        fetch_valid, fetch_last;
  logic [9:0]  fetch_pos;
  logic        m_valid, m_last;
  logic [9:0]  m_pos;
  logic [35:0] m_value;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
      m_valid     <= 1'b0;
      m_last      <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      fetch_last  <= read_active && read_pos == read_end;
      m_valid     <= fetch_valid;
      m_last      <= fetch_last;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_pos <= read_pos;
    m_pos     <= fetch_pos;
    m_value   <= store_rdata;
  end

  // Shared divider and multiplier
  logic               div_start, div_busy, div_done;
  logic [SUM_W-1:0]   div_numerator, div_quotient;
  logic [9:0]         div_denominator;
  logic               mul_start, mul_busy, mul_done;
  logic [39:0]        mul_a;
  logic [15:0]        mul_b;
  logic [PROD_W-1:0]  mul_product;

  tech_arith_divider #(.NUM_W(SUM_W), .DEN_W(10)) u_divider (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .start       (div_start),
    .numerator   (div_numerator),
    .denominator (div_denominator),
    .busy        (div_busy),
    .done        (div_done),
    .quotient    (div_quotient)
  );

  uad_serial_mult #(.A_W(40), .B_W(16)) u_multiplier (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .start   (mul_start),
    .a       (mul_a),
    .b       (mul_b),
    .busy    (mul_busy),
    .done    (mul_done),
    .product (mul_product)
  );

  // Guard products: pair bound x window excess, and GUARD_SHARE x (S - P)
  logic               guard_mul_start, guard_mul_busy, guard_mul_done;
  logic [52:0]        guard_mul_a;
  logic [8:0]         guard_mul_b;
  logic [GUARD_W-1:0] guard_mul_product;

  uad_serial_mult #(.A_W(53), .B_W(9)) u_guard_multiplier (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .start   (guard_mul_start),
    .a       (guard_mul_a),
    .b       (guard_mul_b),
    .busy    (guard_mul_busy),
    .done    (guard_mul_done),
    .product (guard_mul_product)
  );

  // The subframe number is not part of an entry, the quotients never exceed 36 bits and a share
  // product never exceeds 61 bits
  logic unused;
  assign unused = ^{seq, div_busy, mul_busy, guard_mul_busy, div_quotient[SUM_W-1:36],
                    guard_mul_product[GUARD_W-1]};

  // Sequencer states
  typedef enum logic [5:0] {
    S_IDLE, S_CARRIER, S_CODE, S_WAIT,
    S_SUM, S_MEAN_GO, S_MEAN, S_CENSOR_GO, S_CENSOR_MUL, S_CENSOR, S_LEVEL_GO, S_LEVEL,
    S_FLOOR_READ, S_FLOOR_DIFF, S_FLOOR_NEW, S_FLOOR_WRITE,
    S_THRESHOLD_GO, S_THRESHOLD_MUL, S_WINDOW, S_DETECT,
    S_RATIO_GO, S_RATIO_MUL, S_COLLIDE, S_COLLIDE_END, S_COUNT, S_EXCESS,
    S_PEAK_GO, S_PEAK, S_FRACTION_GO, S_FRACTION_MUL, S_EDGE,
    S_EDGE_END, S_INTERP, S_OFFSET, S_INTERP_TIMING,
    S_STORE, S_GUARD_GO, S_GUARD_MUL, S_LIMIT_GO, S_LIMIT_MUL,
    S_TERM_CODE, S_TERM_BIN, S_TERM_READ, S_TERM_BYTE, S_TERM_GO, S_TERM_MUL, S_TERM_END,
    S_SHARE_GO, S_SHARE_MUL, S_JUDGE,
    S_REPORT, S_DONE
  } state_t;

  state_t state;

  typedef struct packed {
    logic [1:0]  status;
    logic [10:0] timing;
    logic [39:0] energy;
    logic [35:0] peak;
    logic [35:0] effective;
    logic [39:0] far_energy;
    logic        far_strong;
    logic [9:0]  position;
    logic [9:0]  far_position;
    logic [2:0]  windows;
  } result_t;

  logic [1:0]  carrier;
  logic [3:0]  code;
  logic [4:0]  slot;
  logic [2:0]  report_code;
  logic [3:0]  guard_code;

  assign slot = {carrier, code[2:0]};

  // Per-code values
  logic [SUM_W-1:0]  sum_all, sum_kept;
  logic [9:0]        kept_count;
  logic [35:0]       mean, level, effective;
  logic [PROD_W-1:0] censor_limit, threshold_level, collision_level, fraction_level, leakage_level;
  logic [43:0]       floor_old, floor_new;
  logic [35:0]       level_before;
  logic signed [44:0] floor_step;
  logic              restart_now;
  logic              floor_jump;
  logic [40:0]       window_sum;
  logic [39:0]       energy_max;
  logic [9:0]        peak_pos;
  logic [39:0]       far_max;
  logic [9:0]        far_pos;
  logic              far_strong;
  logic [39:0]       candidate_sum;
  logic [9:0]        candidate_pos;
  logic [2:0]        window_count;
  logic [3:0][9:0]   window_start;
  logic [35:0]       peak;
  logic              peak_above;
  logic              found;
  logic [9:0]        edge_pos;
  logic [35:0]       edge_value, edge_before, previous;
  logic              interpolate;
  logic [PROD_W-1:0] excess64, step2, bound;
  logic [5:0]        edge_fraction;
  logic signed [15:0] edge_time;
  logic [10:0]       timing;
  logic [1:0]        status;
  logic [39:0]       detected_max, code_excess, candidate_excess;
  logic              count_window;
  logic [PROD_W-1:0] te_level, guard_limit;
  logic              guard_far;
  logic [49:0]       term;
  logic [52:0]       guard_sum;
  logic [49:0]       guard_largest;
  logic [1:0]        window_index;
  logic [5:0]        bound_bin;
  logic [39:0]       bound_excess;
  logic [7:0]        bound_value;
  logic [1:0]        verdict;
  result_t           results [8];

  result_t           report_result, guard_result;

  assign report_result = results[report_code];
  assign guard_result  = results[guard_code[2:0]];

  // A window's excess over floor(THRESHOLD x E / 256), positive for a window above threshold
  assign code_excess      = energy_max - threshold_level[47:8];
  assign candidate_excess = candidate_sum - threshold_level[47:8];
  assign count_window     = window_count < excess_set && PROD_W'({candidate_sum, 8'd0}) > threshold_level;

  // Floor and previous level per (carrier, code)
  logic [79:0] floor_rdata;

  tech_lutram #(.DEPTH(32), .WIDTH(80)) u_floor (
    .clk   (clk_core),
    .we    (state == S_FLOOR_WRITE),
    .waddr (slot),
    .wdata ({level, floor_new}),
    .raddr (slot),
    .rdata (floor_rdata)
  );

  // The floor jump borrows the guard multiplier for FLOOR_FALL x F while the level is divided. The
  // division takes 44 or 45 cycles against the product's 11, so the floor states find it done and
  // the jump costs no cycle.
`ifndef SYNTHESIS
  always @(posedge clk_core or negedge rst_core_n) begin
    if (rst_core_n) begin
      assert (!(state == S_FLOOR_DIFF && (guard_mul_busy || guard_mul_start)))
        else $error("FAIL assert: floor jump product not ready for carrier %0d code %0d", carrier, code);
    end
  end
`endif

  // Counted windows of the carrier's codes, start and excess
  logic        window_we;
  logic [4:0]  window_waddr;
  logic [49:0] window_wdata, window_rdata;

  assign window_we    = state == S_RATIO_GO || (state == S_COUNT && count_window);
  assign window_waddr = {code[2:0], (state == S_RATIO_GO) ? 2'd0 : window_count[1:0]};
  assign window_wdata = (state == S_RATIO_GO) ? {peak_pos, code_excess} : {candidate_pos, candidate_excess};

  tech_lutram #(.DEPTH(32), .WIDTH(50)) u_windows (
    .clk   (clk_core),
    .we    (window_we),
    .waddr (window_waddr),
    .wdata (window_wdata),
    .raddr ({guard_code[2:0], window_index}),
    .rdata (window_rdata)
  );

  // Active pair bounds, word 512 c + 64 j + 8 k + v holding lag bins 8v to 8v + 7 of the bound of
  // leaking code j onto victim code k. The register file clears the store after reset.
  logic [10:0] bound_raddr;
  logic [63:0] bound_rdata;
  logic [7:0]  bound_byte;

  assign bound_raddr = {carrier, guard_code[2:0], report_code, bound_bin[5:3]};

  tech_ram_sdp #(.DEPTH(BOUND_DEPTH), .WIDTH(64)) u_bounds (
    .clk_w (clk_core),
    .we    (bound_we && bound_addr < 11'(BOUND_DEPTH)),
    .waddr (bound_addr),
    .wdata (bound_wdata),
    .clk_r (clk_core),
    .en_r  (state == S_TERM_READ),
    .raddr (bound_raddr),
    .rdata (bound_rdata)
  );

  assign bound_byte = bound_rdata[8 * bound_bin[2:0] +: 8];

  // Lag bin of the victim's window against a counted window, (d + 256) >>> 3 held to 0 .. 63
  logic [9:0]         guard_pos;
  logic signed [11:0] lag;

  assign guard_pos = guard_far ? report_result.far_position : report_result.position;
  assign lag       = $signed({2'b00, guard_pos}) - $signed({2'b00, window_rdata[49:40]}) + 12'sd256;

  // Fields that one of the two views never reads
  logic unused_fields;
  assign unused_fields = ^{report_result.windows, guard_result, lag[2:0]};

  // Sliding window sum. The delay line returns m(p - EW) before the write at p lands, which also
  // covers EW = 16 where both addresses are the same.
  logic              window_pass;
  logic [35:0]       delayed_value;
  logic              sum_valid, sum_last, sum_full;
  logic [9:0]        sum_pos;
  logic signed [37:0] sum_step;
  logic              window_valid, window_last;
  logic [9:0]        window_pos;

  assign window_pass = state == S_WINDOW || state == S_COLLIDE || state == S_EXCESS;

  tech_lutram #(.DEPTH(16), .WIDTH(36)) u_delay (
    .clk   (clk_core),
    .we    (m_valid && window_pass),
    .waddr (m_pos[3:0]),
    .wdata (m_value),
    .raddr (m_pos[3:0] - window_length[3:0]),
    .rdata (delayed_value)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_valid    <= 1'b0;
      sum_last     <= 1'b0;
      window_valid <= 1'b0;
      window_last  <= 1'b0;
    end else begin
      sum_valid    <= m_valid && window_pass;
      sum_last     <= m_valid && window_pass && m_last;
      window_valid <= sum_valid && sum_full;
      window_last  <= sum_last;
    end
  end

  always_ff @(posedge clk_core) begin
    sum_full   <= m_pos >= 10'(window_length) - 1'b1;
    sum_pos    <= m_pos;
    sum_step   <= $signed({2'b00, m_value})
                - $signed({2'b00, (m_pos >= 10'(window_length)) ? delayed_value : 36'd0});
    window_pos <= sum_pos - (10'(window_length) - 1'b1);
  end

  // Collision and counted-window compares. A window counts only when it starts at least EW
  // positions from the start of every window counted so far.
  logic       check_valid, check_last, check_far, check_apart;
  logic [39:0] check_sum;
  logic [9:0] check_pos;
  logic [9:0] distance;
  logic [3:0] apart;

  assign distance = (window_pos >= peak_pos) ? window_pos - peak_pos : peak_pos - window_pos;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      apart[n] = 3'(n) >= window_count
              || 11'(window_pos) >= 11'(window_start[n]) + 11'(window_length)
              || 11'(window_start[n]) >= 11'(window_pos) + 11'(window_length);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= window_valid && (state == S_COLLIDE || state == S_EXCESS);
      check_last  <= window_last && (state == S_COLLIDE || state == S_EXCESS);
    end
  end

  always_ff @(posedge clk_core) begin
    check_far   <= distance >= 10'(multipath_set);
    check_apart <= &apart;
    check_sum   <= 40'(window_sum);
    check_pos   <= window_pos;
  end

  // Window and positions as clamped at start. A window longer than the profile is cut to the
  // profile, so a short profile still has exactly one window.
  logic [9:0] start_positions;
  logic [4:0] start_window;

  assign start_positions = (npos < 10'd2) ? 10'd2 : (npos > 10'(P_MAX)) ? 10'(P_MAX) : npos;
  assign start_window    = (energy_window == 0) ? 5'd1 : (energy_window > 5'd16) ? 5'd16 : energy_window;

  // Decisions that both sequencer blocks take
  logic detected, count_more, interpolate_step, report_detected, below_leakage, within_limit;
  logic term_skip, share_none;

  assign detected         = PROD_W'({energy_max, 8'd0}) > threshold_level;
  assign count_more       = count_window && window_count + 1'b1 < excess_set;
  assign interpolate_step = interpolate && edge_fraction != 6'd32 && excess64 >= bound;
  assign report_detected  = codes_on[{carrier, report_code}] && report_result.status == 2'd1;
  assign below_leakage    = PROD_W'({report_result.energy, 8'd0}) < leakage_level;
  assign within_limit     = PROD_W'({report_result.energy, 8'd0}) <= guard_limit;
  assign term_skip        = guard_code[2:0] == report_code || !codes_on[{carrier, guard_code[2:0]}]
                            || guard_result.status != 2'd1;
  assign share_none       = guard_sum == 53'(guard_largest);

  // Sequencer: state, loop counters, settings and the strobes. The values that each step computes
  // are in the block after it, which has no reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state           <= S_IDLE;
      carriers_on     <= '0;
      codes_on        <= '0;
      positions       <= 10'd2;
      threshold_set   <= '0;
      window_length   <= 5'd1;
      multipath_set   <= '0;
      collision_set   <= '0;
      fraction_set    <= '0;
      leakage_set     <= '0;
      shift_set       <= '0;
      censor_set      <= 16'd256;
      offset_set      <= '0;
      excess_set      <= 3'd1;
      share_set       <= '0;
      floor_mode_set  <= 1'b0;
      floor_fall_set  <= '0;
      restart_set     <= '0;
      after_reset     <= 1'b1;
      floor_valid     <= '0;
      code_ready      <= '0;
      carrier         <= '0;
      code            <= '0;
      report_code     <= '0;
      guard_code      <= '0;
      read_active     <= 1'b0;
      read_pos        <= '0;
      div_start       <= 1'b0;
      mul_start       <= 1'b0;
      guard_mul_start <= 1'b0;
      window_count    <= '0;
      edge_fraction   <= '0;
      window_index    <= '0;
      rep_we          <= 1'b0;
      done            <= 1'b0;
      lvl_valid       <= 1'b0;
    end else begin
      div_start       <= 1'b0;
      mul_start       <= 1'b0;
      guard_mul_start <= 1'b0;
      if (rep_ready) rep_we <= 1'b0;
      done      <= 1'b0;
      lvl_valid <= 1'b0;

      // Profile reads
      if (read_active) begin
        if (read_pos == read_end) read_active <= 1'b0;
        else read_pos <= read_pos + 1'b1;
      end

      // Completed groups. A group end makes every code up to it ready, since the codes of skipped
      // groups before it are disabled anyway.
      if (store_group_end) begin
        for (int k = 0; k < 8; k++) begin
          if (k <= int'(store_code)) code_ready[int'(store_carrier) * 8 + k] <= 1'b1;
        end
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            carriers_on     <= carrier_enable;
            codes_on        <= code_enable;
            positions       <= start_positions;
            threshold_set   <= threshold;
            window_length   <= (10'(start_window) > start_positions) ? 5'(start_positions) : start_window;
            multipath_set   <= multipath_window;
            collision_set   <= collision_ratio;
            fraction_set    <= (timing_fraction > 9'd256) ? 9'd256 : timing_fraction;
            leakage_set     <= leakage_ratio;
            shift_set       <= floor_shift;
            censor_set      <= (censor < 16'd256) ? 16'd256 : censor;
            offset_set      <= timing_offset;
            excess_set      <= (excess_windows == 3'd0) ? 3'd1 : (excess_windows > 3'd4) ? 3'd4 : excess_windows;
            share_set       <= (guard_share > 9'd256) ? 9'd256 : guard_share;
            floor_mode_set  <= floor_mode;
            floor_fall_set  <= floor_fall;
            restart_set     <= after_reset ? '1 : restart;
            after_reset     <= 1'b0;
            code_ready      <= '0;
            carrier         <= '0;
            state           <= S_CARRIER;
          end
        end

        // Carrier and code loop
        S_CARRIER: begin
          if (carrier == 2'd3) begin
            state <= S_DONE;
          end else if (!carriers_on[carrier]) begin
            carrier <= carrier + 1'b1;
          end else begin
            code  <= '0;
            state <= S_CODE;
          end
        end

        S_CODE: begin
          if (code == 4'd8) state <= S_GUARD_GO;
          else if (!codes_on[slot]) code <= code + 1'b1;
          else state <= S_WAIT;
        end

        S_WAIT: begin
          if (code_ready[slot]) begin
            read_active <= 1'b1;
            read_pos    <= '0;
            state       <= S_SUM;
          end
        end

        // Mean and censored level
        S_SUM: if (m_valid && m_last) state <= S_MEAN_GO;

        S_MEAN_GO: begin
          div_start <= 1'b1;
          state     <= S_MEAN;
        end

        S_MEAN: if (div_done) state <= S_CENSOR_GO;

        S_CENSOR_GO: begin
          mul_start <= 1'b1;
          state     <= S_CENSOR_MUL;
        end

        S_CENSOR_MUL: begin
          if (mul_done) begin
            read_active <= 1'b1;
            read_pos    <= '0;
            state       <= S_CENSOR;
          end
        end

        S_CENSOR: if (m_valid && m_last) state <= S_LEVEL_GO;

        S_LEVEL_GO: begin
          guard_mul_start <= 1'b1;
          div_start       <= 1'b1;
          state           <= S_LEVEL;
        end

        S_LEVEL: if (div_done) state <= S_FLOOR_READ;

        // Floor update
        S_FLOOR_READ: state <= S_FLOOR_DIFF;
        S_FLOOR_DIFF: state <= S_FLOOR_NEW;
        S_FLOOR_NEW:  state <= S_FLOOR_WRITE;

        S_FLOOR_WRITE: begin
          floor_valid[slot] <= 1'b1;
          lvl_valid         <= 1'b1;
          state             <= S_THRESHOLD_GO;
        end

        // Window search
        S_THRESHOLD_GO: begin
          mul_start <= 1'b1;
          state     <= S_THRESHOLD_MUL;
        end

        S_THRESHOLD_MUL: begin
          if (mul_done) begin
            read_active <= 1'b1;
            read_pos    <= '0;
            state       <= S_WINDOW;
          end
        end

        S_WINDOW: if (window_last) state <= S_PEAK_GO;

        S_PEAK_GO: begin
          read_active <= 1'b1;
          read_pos    <= peak_pos;
          state       <= S_PEAK;
        end

        S_PEAK: if (m_valid && m_last) state <= S_DETECT;

        S_DETECT: begin
          if (detected) state <= S_RATIO_GO;
          else state <= S_STORE;
        end

        // Collision check and the further counted windows
        S_RATIO_GO: begin
          mul_start    <= 1'b1;
          window_count <= 3'd1;
          state        <= S_RATIO_MUL;
        end

        S_RATIO_MUL: begin
          if (mul_done) begin
            read_active <= 1'b1;
            read_pos    <= '0;
            state       <= S_COLLIDE;
          end
        end

        S_COLLIDE: if (check_last) state <= S_COLLIDE_END;

        S_COLLIDE_END: state <= S_COUNT;

        S_COUNT: begin
          if (count_window) window_count <= window_count + 1'b1;
          if (count_more) begin
            read_active <= 1'b1;
            read_pos    <= '0;
            state       <= S_EXCESS;
          end else begin
            state <= S_FRACTION_GO;
          end
        end

        S_EXCESS: if (check_last) state <= S_COUNT;

        // Leading-edge timing
        S_FRACTION_GO: begin
          mul_start <= 1'b1;
          state     <= S_FRACTION_MUL;
        end

        S_FRACTION_MUL: begin
          if (mul_done) begin
            read_active <= 1'b1;
            read_pos    <= (peak_pos > 10'(EDGE_LEAD)) ? peak_pos - 10'(EDGE_LEAD + 1) : 10'd0;
            state       <= S_EDGE;
          end
        end

        S_EDGE: if (m_valid && m_last) state <= S_EDGE_END;

        S_EDGE_END: begin
          edge_fraction <= '0;
          state         <= S_INTERP;
        end

        S_INTERP: begin
          if (interpolate_step) edge_fraction <= edge_fraction + 1'b1;
          else state <= S_OFFSET;
        end

        S_OFFSET:        state <= S_INTERP_TIMING;
        S_INTERP_TIMING: state <= S_STORE;

        S_STORE: begin
          code  <= code + 1'b1;
          state <= S_CODE;
        end

        // Leakage guard and reports
        S_GUARD_GO: begin
          mul_start <= 1'b1;
          state     <= S_GUARD_MUL;
        end

        S_GUARD_MUL: begin
          if (mul_done) begin
            report_code <= '0;
            state       <= S_LIMIT_GO;
          end
        end

        S_LIMIT_GO: begin
          if (!report_detected || below_leakage) begin
            state <= S_REPORT;
          end else begin
            mul_start <= 1'b1;
            state     <= S_LIMIT_MUL;
          end
        end

        S_LIMIT_MUL: begin
          if (mul_done) begin
            guard_code <= '0;
            state      <= S_TERM_CODE;
          end
        end

        S_TERM_CODE: begin
          if (guard_code == 4'd8) begin
            state <= S_SHARE_GO;
          end else if (term_skip) begin
            guard_code <= guard_code + 1'b1;
          end else begin
            window_index <= '0;
            state        <= S_TERM_BIN;
          end
        end

        S_TERM_BIN:  state <= S_TERM_READ;
        S_TERM_READ: state <= S_TERM_BYTE;
        S_TERM_BYTE: state <= S_TERM_GO;

        S_TERM_GO: begin
          if (bound_value != 8'd0) begin
            guard_mul_start <= 1'b1;
            state           <= S_TERM_MUL;
          end else if (3'(window_index) + 1'b1 == guard_result.windows) begin
            state <= S_TERM_END;
          end else begin
            window_index <= window_index + 1'b1;
            state        <= S_TERM_BIN;
          end
        end

        S_TERM_MUL: begin
          if (guard_mul_done) begin
            if (3'(window_index) + 1'b1 == guard_result.windows) begin
              state <= S_TERM_END;
            end else begin
              window_index <= window_index + 1'b1;
              state        <= S_TERM_BIN;
            end
          end
        end

        S_TERM_END: begin
          guard_code <= guard_code + 1'b1;
          state      <= S_TERM_CODE;
        end

        S_SHARE_GO: begin
          if (share_none) begin
            state <= S_JUDGE;
          end else begin
            guard_mul_start <= 1'b1;
            state           <= S_SHARE_MUL;
          end
        end

        S_SHARE_MUL: if (guard_mul_done) state <= S_JUDGE;

        S_JUDGE: begin
          if (guard_far) begin
            state <= S_REPORT;
          end else if (within_limit) begin
            state <= S_REPORT;
          end else if (report_result.far_strong) begin
            guard_code <= '0;
            state      <= S_TERM_CODE;
          end else begin
            state <= S_REPORT;
          end
        end

        // An entry is held until the report table takes it at its own clock phase
        S_REPORT: begin
          if (!rep_we || rep_ready) begin
            rep_we      <= 1'b1;
            report_code <= report_code + 1'b1;
            if (report_code == 3'd7) begin
              carrier <= carrier + 1'b1;
              state   <= S_CARRIER;
            end else begin
              state <= S_LIMIT_GO;
            end
          end
        end

        S_DONE: begin
          done  <= 1'b1;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Per-code values, operands and report fields. Each one is loaded in the step that the state
  // above reaches first, so none is read before a load since the last reset.
  always_ff @(posedge clk_core) begin
    // Pass accumulators
    if (state == S_SUM && m_valid) sum_all <= sum_all + SUM_W'(m_value);
    if (state == S_PEAK && m_valid && m_value > peak) peak <= m_value;
    if (window_pass && sum_valid) window_sum <= window_sum + 41'($signed(sum_step));
    if (state == S_WINDOW && window_valid && 40'(window_sum) > energy_max) begin
      energy_max <= 40'(window_sum);
      peak_pos   <= window_pos;
    end
    if (state == S_COLLIDE && check_valid && check_far && check_sum > far_max) begin
      far_max <= check_sum;
      far_pos <= check_pos;
    end
    if (check_valid && check_apart && check_sum > candidate_sum) begin
      candidate_sum <= check_sum;
      candidate_pos <= check_pos;
    end
    if (state == S_EDGE && m_valid) begin
      previous <= m_value;
      if (!found && 11'(m_pos) + 11'(EDGE_LEAD) >= 11'(peak_pos)
          && PROD_W'({m_value, 8'd0}) >= fraction_level) begin
        found       <= 1'b1;
        edge_pos    <= m_pos;
        edge_value  <= m_value;
        edge_before <= previous;
      end
    end

    case (state)
      S_CARRIER: if (carrier != 2'd3 && carriers_on[carrier]) detected_max <= '0;

      S_WAIT: begin
        if (code_ready[slot]) begin
          read_base <= slot_base(slot);
          read_end  <= positions - 1'b1;
          sum_all   <= '0;
        end
      end

      // Mean and censored level
      S_MEAN_GO: begin
        div_numerator   <= sum_all;
        div_denominator <= positions;
      end

      S_MEAN: if (div_done) mean <= 36'(div_quotient);

      S_CENSOR_GO: begin
        mul_a <= 40'(mean);
        mul_b <= censor_set;
      end

      S_CENSOR_MUL: begin
        if (mul_done) begin
          censor_limit <= mul_product;
          read_end     <= positions - 1'b1;
          sum_kept     <= '0;
          kept_count   <= '0;
        end
      end

      S_CENSOR: begin
        if (m_valid && PROD_W'({m_value, 8'd0}) <= censor_limit) begin
          sum_kept   <= sum_kept + SUM_W'(m_value);
          kept_count <= kept_count + 1'b1;
        end
      end

      S_LEVEL_GO: begin
        guard_mul_a     <= 53'(floor_valid[slot] ? floor_rdata[43:0] : 44'd0);
        guard_mul_b     <= floor_fall_set;
        div_numerator   <= sum_kept;
        div_denominator <= kept_count;
      end

      S_LEVEL: if (div_done) level <= 36'(div_quotient);

      // Floor update
      S_FLOOR_READ: begin
        floor_old    <= floor_valid[slot] ? floor_rdata[43:0] : 44'd0;
        level_before <= floor_valid[slot] ? floor_rdata[79:44] : 36'd0;
        restart_now  <= restart_set[slot];
      end

      // With FLOOR_MODE set the floor follows the smaller of this and the previous level. A level
      // below FLOOR_FALL / 256 of the floor takes the floor with it.
      S_FLOOR_DIFF: begin
        floor_jump <= guard_mul_product[52:0] > {1'b0, level, 16'd0};
        if (floor_mode_set && level_before < level)
          floor_step <= $signed({1'b0, level_before, 8'd0}) - $signed({1'b0, floor_old});
        else
          floor_step <= $signed({1'b0, level, 8'd0}) - $signed({1'b0, floor_old});
      end

      S_FLOOR_NEW: begin
        if (restart_now || floor_jump) floor_new <= {level, 8'd0};
        else floor_new <= floor_old + 44'(floor_step >>> shift_set);
      end

      S_FLOOR_WRITE: begin
        effective     <= (floor_new[43:8] > level) ? floor_new[43:8] : level;
        lvl_carrier   <= carrier;
        lvl_code      <= code[2:0];
        lvl_mean      <= mean;
        lvl_level     <= level;
        lvl_floor     <= floor_new;
        lvl_effective <= (floor_new[43:8] > level) ? floor_new[43:8] : level;
        lvl_restart   <= restart_now;
      end

      // Window search
      S_THRESHOLD_GO: begin
        mul_a <= 40'(effective);
        mul_b <= threshold_set;
      end

      S_THRESHOLD_MUL: begin
        if (mul_done) begin
          threshold_level <= mul_product;
          read_end        <= positions - 1'b1;
          window_sum      <= '0;
          energy_max      <= '0;
          peak_pos        <= '0;
        end
      end

      // Peak of the strongest window, reported for every code
      S_PEAK_GO: begin
        read_end <= peak_pos + 10'(window_length) - 1'b1;
        peak     <= '0;
      end

      S_DETECT: begin
        if (!detected) begin
          status <= 2'd0;
          timing <= '0;
        end
      end

      // Collision check, with the search for the second counted window in the same pass. The
      // strongest window is the first counted one.
      S_RATIO_GO: begin
        mul_a           <= energy_max;
        mul_b           <= 16'(collision_set);
        window_start[0] <= peak_pos;
      end

      S_RATIO_MUL: begin
        if (mul_done) begin
          collision_level <= mul_product;
          read_end        <= positions - 1'b1;
          window_sum      <= '0;
          far_max         <= '0;
          far_pos         <= '0;
          candidate_sum   <= '0;
          candidate_pos   <= '0;
        end
      end

      // Every detected code gets its timing, and the guard decides the collision
      S_COLLIDE_END: far_strong <= PROD_W'({far_max, 8'd0}) >= collision_level;

      // Counted windows, one more pass for each further window. The search stops at the first
      // window below threshold.
      S_COUNT: begin
        if (count_window) window_start[window_count[1:0]] <= candidate_pos;
        if (count_more) begin
          read_end      <= positions - 1'b1;
          window_sum    <= '0;
          candidate_sum <= '0;
          candidate_pos <= '0;
        end
      end

      // Leading-edge timing. The edge level is E + fraction x (mpk - E), formed from one product
      // of |mpk - E| because mpk can sit below E on a weak accepted code.
      S_FRACTION_GO: begin
        mul_a      <= (peak >= effective) ? 40'(peak - effective) : 40'(effective - peak);
        mul_b      <= 16'(fraction_set);
        peak_above <= peak >= effective;
      end

      S_FRACTION_MUL: begin
        if (mul_done) begin
          fraction_level <= peak_above ? PROD_W'({effective, 8'd0}) + mul_product
                                       : PROD_W'({effective, 8'd0}) - mul_product;
          read_end       <= peak_pos + 10'(window_length) - 1'b1;
          found          <= 1'b0;
          edge_pos       <= peak_pos;
        end
      end

      // Linear interpolation to 1/64 chip, counting the odd k up to 63 with 64 e >= k d
      S_EDGE_END: begin
        interpolate   <= found && edge_pos != 0 && PROD_W'({edge_before, 8'd0}) < fraction_level;
        excess64      <= (fraction_level - PROD_W'({edge_before, 8'd0})) << 6;
        bound         <= PROD_W'({edge_value - edge_before, 8'd0});
        step2         <= PROD_W'({edge_value - edge_before, 9'd0});
      end

      S_INTERP: if (interpolate_step) bound <= bound + step2;

      S_OFFSET: begin
        edge_time <= (interpolate ? 16'({edge_pos - 1'b1, 5'd0}) + 16'(edge_fraction) : 16'({edge_pos, 5'd0}))
                   + {{4{offset_set[11]}}, offset_set} + 16'sd4;
      end

      // One rounding to 1/8 chip, held to the 11-bit field
      S_INTERP_TIMING: begin
        if (edge_time < 0) timing <= '0;
        else if ((edge_time >>> 3) > 16'sd2047) timing <= 11'd2047;
        else timing <= 11'(edge_time >>> 3);
        status <= 2'd1;
      end

      S_STORE: begin
        results[code[2:0]] <= {status, timing, energy_max, peak, effective, far_max, far_strong,
                               peak_pos, far_pos, window_count};
        // Pmax of the carrier's detected codes
        if (status == 2'd1 && energy_max > detected_max) detected_max <= energy_max;
      end

      S_GUARD_GO: begin
        mul_a <= detected_max;
        mul_b <= 16'(leakage_set);
      end

      S_GUARD_MUL: if (mul_done) leakage_level <= mul_product;

      // Guard limit of each detected code, at its own window and then at its far window. A code
      // below the leakage ratio needs no limit.
      S_LIMIT_GO: begin
        if (report_detected) begin
          if (below_leakage) begin
            verdict <= 2'd3;
          end else begin
            mul_a <= 40'(report_result.effective);
            mul_b <= threshold_set;
          end
        end
      end

      S_LIMIT_MUL: begin
        if (mul_done) begin
          te_level      <= mul_product;
          guard_far     <= 1'b0;
          guard_sum     <= '0;
          guard_largest <= '0;
        end
      end

      // Term of each other detected code, its pair bound in each counted window's lag bin times
      // that window's excess
      S_TERM_CODE: begin
        if (guard_code != 4'd8 && !term_skip) term <= '0;
      end

      S_TERM_BIN: begin
        bound_bin    <= lag[11] ? 6'd0 : (lag[10:3] > 8'd63) ? 6'd63 : lag[8:3];
        bound_excess <= window_rdata[39:0];
      end

      // The bin's word is read from its registered address, and the byte select of the RAM's
      // unregistered output gets a cycle of its own
      S_TERM_BYTE: bound_value <= bound_byte;

      S_TERM_GO: begin
        if (bound_value != 8'd0) begin
          guard_mul_a <= 53'(bound_excess);
          guard_mul_b <= 9'(bound_value);
        end
      end

      S_TERM_MUL: if (guard_mul_done) term <= term + 50'(guard_mul_product);

      S_TERM_END: begin
        guard_sum <= guard_sum + 53'(term);
        if (term > guard_largest) guard_largest <= term;
      end

      // G = THRESHOLD x E + P + floor(GUARD_SHARE x (S - P) / 256)
      S_SHARE_GO: begin
        if (share_none) begin
          guard_limit <= te_level + PROD_W'(guard_largest);
        end else begin
          guard_mul_a     <= guard_sum - 53'(guard_largest);
          guard_mul_b     <= share_set;
        end
      end

      S_SHARE_MUL: begin
        if (guard_mul_done) guard_limit <= te_level + PROD_W'(guard_largest) + PROD_W'(guard_mul_product[GUARD_W-2:8]);
      end

      S_JUDGE: begin
        if (guard_far) begin
          verdict <= (PROD_W'({report_result.far_energy, 8'd0}) > guard_limit) ? 2'd2 : 2'd1;
        end else if (within_limit) begin
          verdict <= 2'd3;
        end else if (report_result.far_strong) begin
          guard_far     <= 1'b1;
          guard_sum     <= '0;
          guard_largest <= '0;
        end else begin
          verdict <= 2'd1;
        end
      end

      S_REPORT: begin
        if (!rep_we || rep_ready) begin
          rep_carrier <= carrier;
          rep_code    <= report_code;
          if (codes_on[{carrier, report_code}]) begin
            rep_word[0] <= '0;
            if (report_result.status == 2'd1) begin
              if (verdict == 2'd3) begin
                rep_word[0] <= {2'd3, 30'd0};
              end else if (verdict == 2'd2) begin
                rep_word[0] <= {2'd2, 30'd0};
              end else begin
                rep_word[0] <= {2'd1, 19'd0, report_result.timing};
              end
            end
            rep_word[1] <= report_result.energy[39:8];
            rep_word[2] <= report_result.peak[35:4];
            rep_word[3] <= report_result.effective[35:4];
          end else begin
            rep_word <= '0;
          end
        end
      end

      default: ;
    endcase
  end

endmodule
