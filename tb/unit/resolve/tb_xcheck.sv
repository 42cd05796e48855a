// Four-state check: no unknown control output from the combiner or the resolver after reset
module tb_xcheck;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Combiner
  logic                res_valid = 1'b0;
  logic [1:0]          res_carrier = '0;
  logic [2:0]          res_group = '0;
  logic [9:0]          res_pos = '0;
  logic                res_last = 1'b0;
  logic [511:0]        res_i = '0;
  logic [511:0]        res_q = '0;
  logic                wt_we = 1'b0;
  logic [7:0]          wt_addr = '0;
  logic [31:0]         wt_rdata;
  logic                wt_copy_start = 1'b0;
  logic                wt_copy_done;
  logic [2:0]          weights_changed;
  logic                met_valid, met_last;
  logic [1:0]          met_carrier;
  logic [2:0]          met_code;
  logic [9:0]          met_pos;
  logic [35:0]         met_value;

  uad_combiner #(.COLS(4)) u_comb (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .res_valid       (res_valid),
    .res_carrier     (res_carrier),
    .res_group       (res_group),
    .res_pos         (res_pos),
    .res_last        (res_last),
    .res_i           (res_i),
    .res_q           (res_q),
    .antenna_mask    (8'hFF),
    .beams           (12'h218),
    .wt_we           (wt_we),
    .wt_addr         (wt_addr),
    .wt_wdata        (32'h1234_5678),
    .wt_rdata        (wt_rdata),
    .wt_copy_start   (wt_copy_start),
    .wt_copy_done    (wt_copy_done),
    .weights_changed (weights_changed),
    .met_valid       (met_valid),
    .met_carrier     (met_carrier),
    .met_code        (met_code),
    .met_pos         (met_pos),
    .met_value       (met_value),
    .met_last        (met_last)
  );

  // Resolver, fed by the combiner
  logic              start = 1'b0;
  logic              rep_we, done, lvl_valid, lvl_restart;
  logic [1:0]        rep_carrier, lvl_carrier;
  logic [2:0]        rep_code, lvl_code;
  logic [3:0][31:0]  rep_word;
  logic [35:0]       lvl_mean, lvl_level, lvl_effective;
  logic [43:0]       lvl_floor;
  logic              rep_ready = 1'b0;
  logic              bound_we = 1'b0;
  logic [10:0]       bound_addr = '0;

  // The report table takes an entry on every other edge
  always @(posedge clk) rep_ready <= !rep_ready;

  uad_resolver #(.W(141)) u_resolver (
    .clk_core         (clk),
    .rst_core_n       (rst_n),
    .start            (start),
    .seq              (32'd1),
    .met_valid        (met_valid),
    .met_carrier      (met_carrier),
    .met_code         (met_code),
    .met_pos          (met_pos),
    .met_value        (met_value),
    .met_last         (met_last),
    .carrier_enable   (3'b001),
    .code_enable      (24'h0000_05),
    .npos             (10'd2),
    .threshold        (16'd512),
    .energy_window    (5'd8),
    .multipath_window (uad_pkg::MULTIPATH_WINDOW_RESET),
    .collision_ratio  (9'd128),
    .timing_fraction  (9'd128),
    .leakage_ratio    (9'd16),
    .floor_shift      (3'd3),
    .censor           (16'd1024),
    .timing_offset    (12'hFE0),
    .excess_windows   (uad_pkg::EXCESS_WINDOWS_RESET),
    .guard_share      (uad_pkg::GUARD_SHARE_RESET),
    .floor_mode       (uad_pkg::FLOOR_MODE_RESET),
    .bound_we         (bound_we),
    .bound_addr       (bound_addr),
    .bound_wdata      ({2{32'h0102_0304}}),
    .restart          ('0),
    .rep_we           (rep_we),
    .rep_ready        (rep_ready),
    .rep_carrier      (rep_carrier),
    .rep_code         (rep_code),
    .rep_word         (rep_word),
    .done             (done),
    .lvl_valid        (lvl_valid),
    .lvl_carrier      (lvl_carrier),
    .lvl_code         (lvl_code),
    .lvl_mean         (lvl_mean),
    .lvl_level        (lvl_level),
    .lvl_floor        (lvl_floor),
    .lvl_effective    (lvl_effective),
    .lvl_restart      (lvl_restart)
  );

  // Control outputs must be known on every edge after reset. The reduction xor is unknown when any
  // bit is, and stands in for $isunknown, which Icarus gets wrong on a concatenation.
  int errors = 0;
  int entries = 0;
  int dones = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{wt_copy_done, weights_changed, met_valid, met_last, rep_we, done, lvl_valid}) === 1'bx) begin
        $display("FAIL xcheck: unknown control output at %0t", $time);
        errors++;
      end
      if (met_valid && (^{met_carrier, met_code, met_pos, met_value}) === 1'bx) begin
        $display("FAIL xcheck: unknown metric at %0t", $time);
        errors++;
      end
      if (rep_we && (^{rep_carrier, rep_code, rep_word}) === 1'bx) begin
        $display("FAIL xcheck: unknown report entry at %0t", $time);
        errors++;
      end
      if (rep_we && rep_ready) entries++;
      if (done) dones++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Weight copy, then a subframe of two positions on carrier 0
    #1 wt_copy_start = 1'b1;
    @(posedge clk) #1 wt_copy_start = 1'b0;
    repeat (220) @(posedge clk);

    // Every pair-bound word, as the processing copy writes them
    for (int word = 0; word < 1536; word++) begin
      #1 bound_we = 1'b1;
      bound_addr = 11'(word);
      @(posedge clk);
    end
    #1 bound_we = 1'b0;
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk) #1 start = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 8; a++) begin
          res_i[(k * 8 + a) * 16 +: 16] = 16'(1000 * (k + 1) - 300 * a + 50 * p);
          res_q[(k * 8 + a) * 16 +: 16] = 16'(-200 * a + 7 * k);
        end
      end
      res_valid = 1'b1;
      res_pos = 10'(p);
      res_last = p == 1;
      @(posedge clk) #1 res_valid = 1'b0;
      repeat (127) @(posedge clk);
    end
    repeat (3000) @(posedge clk);

    if (entries != 8) begin
      $display("FAIL xcheck: %0d report entries, expected 8", entries);
      errors++;
    end
    if (dones != 1) begin
      $display("FAIL xcheck: done seen %0d times", dones);
      errors++;
    end
    if (errors == 0) $display("xcheck: PASSED (%0d entries)", entries);
    else $display("xcheck: FAILED with %0d errors", errors);
    $finish;
  end

endmodule
