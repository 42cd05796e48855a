// Register file, sequencer and report table testbench

module tb_regs #(
  parameter int W           = 128,
  parameter int CHIP_CYCLES = W > 128 ? 44 : 40
);

  localparam int NWIN = 2 * W + 256;
  localparam int WS_LIMIT = 12800 - NWIN - 16;
  localparam int HOLDOFF  = 3200 * CHIP_CYCLES;
  localparam int COLLECT  = 64 * CHIP_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_board_n = 1'b1;
  always #(1.0e3 / (2.56 * CHIP_CYCLES)) clk = ~clk;

  // Flops start at random values, and an asynchronous reset acts only on its edge in simulation
  initial #1 {rst_board_n, rst_n} = '0;

  int errors = 0;
  int checks = 0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Host command port
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_write = 1'b0;
  logic [15:0] cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        rsp_write;

  // Link, window and bank models
  logic [7:0]  smp_valid = '0;
  logic [7:0]  smp_sf = '0;
  logic [7:0]  framed = '0;
  logic [7:0]  pending = '0;
  logic [7:0]  win_done = '0;
  logic [7:0]  win_valid = '0;
  logic [7:0]  overflow_event = '0;
  logic [7:0]  lock_loss_event = '0;
  logic [7:0]  framing_fault_event = '0;
  logic [1:0]  clock_loss_event = '0;

  logic              soft_reset;
  logic [1:0]        group_reset;
  logic [7:0]        force_ovf;
  logic              irq;
  logic [31:0]       seq;
  logic              report_done;
  logic              commit_armed;
  logic              commit_captured;
  logic [31:0]       commit_tag;
  logic              capture_copy;
  logic [31:0]       capture_seq;
  logic              process_copy;
  logic              process_copy_done;
  logic              bound_copy_done;
  logic              copy_busy;
  logic              proc_begin;
  logic [7:0]        antenna_mask;
  logic [7:0]        config_number;
  logic [13:0]       window_start;
  logic [2:0]        capture_carrier_enable;
  logic [4:0]        chan_shift;
  logic [2:0]        carrier_enable;
  logic [2:0][7:0]   code_enable;
  logic [2:0][3:0]   beams;
  logic [9:0]        npos;
  logic [15:0]       threshold;
  logic [4:0]        energy_window;
  logic [8:0]        multipath_window;
  logic [8:0]        collision_ratio;
  logic [8:0]        timing_fraction;
  logic [8:0]        leakage_ratio;
  logic [2:0]        floor_shift;
  logic [15:0]       censor;
  logic [11:0]       timing_offset;
  logic [2:0]        excess_windows;
  logic [8:0]        guard_share;
  logic              floor_mode;
  logic [8:0]        floor_fall;
  logic [2:0][7:0]   restart;
  logic              bound_we;
  logic [10:0]       bound_addr;
  logic [63:0]       bound_wdata;
  logic              code_we;
  logic [7:0]        code_addr;
  logic [31:0]       code_wdata;
  logic [31:0]       code_rdata;
  logic [2:0][7:0]   code_changed;
  logic              wt_we;
  logic [7:0]        wt_addr;
  logic [31:0]       wt_wdata;
  logic [31:0]       wt_rdata;
  logic [2:0]        weights_changed;
  logic              rep_rd_en;
  logic [8:0]        rep_rd_addr;
  logic              rep_rd_valid;
  logic [31:0]       rep_rd_data;
  logic              code_copy_start;
  logic              code_copy_done;
  logic              wt_copy_start;
  logic              wt_copy_done;
  logic              corr_start;
  logic              resolver_start;
  logic              resolver_done;
  logic              met_valid;
  logic [31:0]       proc_seq;
  logic              report_clear;
  logic              hdr_we;
  logic              hdr_ready;
  logic [3:0][31:0]  hdr_word;
  logic              deadline_miss;
  logic              seq_busy;
  logic              rep_we;
  logic              rep_ready;
  logic [1:0]        rep_carrier;
  logic [2:0]        rep_code;
  logic [3:0][31:0]  rep_word;

  uad_regfile #(.W(W)) u_regfile (
    .clk_core(clk), .rst_core_n(rst_n),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_rdata, .rsp_write,
    .soft_reset, .group_reset, .force_ovf, .irq,
    .locked(framed), .framed, .clock_present(2'b11),
    .overflow_event, .lock_loss_event, .framing_fault_event, .clock_loss_event,
    .deadline_miss, .seq, .report_done,
    .commit_armed, .commit_captured, .commit_tag, .capture_copy, .capture_seq,
    .process_copy, .process_copy_done, .bound_copy_done, .copy_busy, .proc_begin,
    .proc_mask(antenna_mask), .config_number,
    .window_start, .capture_carrier_enable, .chan_shift,
    .carrier_enable, .code_enable, .beams, .npos, .threshold, .energy_window,
    .multipath_window, .collision_ratio, .timing_fraction, .leakage_ratio, .floor_shift,
    .censor, .timing_offset, .excess_windows, .guard_share, .floor_mode, .floor_fall, .restart,
    .bound_we, .bound_addr, .bound_wdata,
    .code_we, .code_addr, .code_wdata, .code_rdata, .code_changed,
    .wt_we, .wt_addr, .wt_wdata, .wt_rdata, .weights_changed,
    .rep_rd_en, .rep_rd_addr, .rep_rd_valid, .rep_rd_data
  );

  uad_sequencer #(.CHIP_CYCLES(CHIP_CYCLES)) u_seq (
    .clk_core(clk), .rst_core_n(rst_n),
    .smp_valid, .smp_sf, .framed, .pending, .win_done, .win_valid, .seq,
    .commit_armed, .commit_captured, .commit_tag, .capture_copy, .capture_seq,
    .process_copy, .process_copy_done, .copy_busy, .proc_begin, .antenna_mask,
    .config_number, .carrier_enable, .capture_carrier_enable,
    .code_copy_start, .code_copy_done, .wt_copy_start, .wt_copy_done, .bound_copy_done,
    .corr_start, .resolver_start, .resolver_done, .met_valid, .proc_seq,
    .report_clear, .hdr_we, .hdr_ready, .hdr_word, .report_done, .deadline_miss, .busy(seq_busy)
  );

  logic clk_report, report_enable, report_phase;

  tech_clock_divider u_report_clock (
    .clk(clk), .rst_n(rst_board_n), .clk_div(clk_report), .enable(report_enable), .phase(report_phase)
  );

  uad_report_table u_report (
    .clk_core(clk), .clk_report, .report_enable, .report_phase,
    .rst_core_n(rst_n), .rst_board_n,
    .slot(proc_seq[0]), .clear(report_clear),
    .rep_we, .rep_ready, .rep_carrier, .rep_code, .rep_word,
    .hdr_we, .hdr_ready, .hdr_word,
    .rd_en(rep_rd_en), .rd_addr(rep_rd_addr), .rd_valid(rep_rd_valid), .rd_data(rep_rd_data)
  );

  // Bank models: shadow, active and a copy that takes a while
  logic [31:0] code_shadow [192];
  logic [31:0] code_active [192];
  logic [31:0] wt_shadow [192];
  logic [31:0] wt_active [192];
  int          code_copies = 0;
  int          wt_copies = 0;
  int          copy_delay = 200;

  // Core reset cycles, so that a resolver run under way ends at a reset
  int          resets = 0;
  always @(posedge clk) if (!rst_n) resets++;

  initial begin
    for (int i = 0; i < 192; i++) begin
      code_shadow[i] = '0; code_active[i] = '0; wt_shadow[i] = '0; wt_active[i] = '0;
    end
    code_changed = '0;
    weights_changed = '0;
    code_copy_done = 1'b0;
    wt_copy_done = 1'b0;
  end

  always @(posedge clk) begin
    code_rdata <= code_shadow[code_addr];
    wt_rdata   <= wt_shadow[wt_addr];
    if (code_we) code_shadow[code_addr] <= code_wdata;
    if (wt_we)   wt_shadow[wt_addr] <= wt_wdata;
  end

  always @(posedge clk) begin
    if (code_copy_start) begin
      code_copies++;
      fork
        begin
          repeat (copy_delay) @(posedge clk);
          for (int c = 0; c < 3; c++)
            for (int k = 0; k < 8; k++) begin
              code_changed[c][k] = 1'b0;
              for (int w = 0; w < 8; w++)
                if (code_shadow[c*64 + k*8 + w] != code_active[c*64 + k*8 + w])
                  code_changed[c][k] = 1'b1;
            end
          for (int i = 0; i < 192; i++) code_active[i] = code_shadow[i];
          code_copy_done <= 1'b1;
          @(posedge clk);
          code_copy_done <= 1'b0;
        end
      join_none
    end
    if (wt_copy_start) begin
      wt_copies++;
      fork
        begin
          repeat (copy_delay / 2) @(posedge clk);
          for (int c = 0; c < 3; c++) begin
            weights_changed[c] = 1'b0;
            for (int i = 0; i < 64; i++)
              if (wt_shadow[c*64 + i] != wt_active[c*64 + i]) weights_changed[c] = 1'b1;
          end
          for (int i = 0; i < 192; i++) wt_active[i] = wt_shadow[i];
          wt_copy_done <= 1'b1;
          @(posedge clk);
          wt_copy_done <= 1'b0;
        end
      join_none
    end
  end

  // Active pair-bound store of the resolver, with the words of the last clear or copy in order,
  // the length of the copy and the cycle of the last reset release
  localparam int BOUND_DEPTH = 1536;

  logic [63:0] bound_active [BOUND_DEPTH];
  int          bound_words = 0;
  int          bound_copy_cycles = 0;
  int          bound_copy_start = 0;
  int          cycle_count = 0;
  int          release_cycle = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (!rst_n) begin
      bound_words = 0;
      release_cycle = cycle_count + 1;
    end
    if (process_copy) begin
      bound_words = 0;
      bound_copy_start = cycle_count;
    end
    if (bound_we) begin
      if (bound_addr == 11'(bound_words)) bound_words++;
      bound_active[bound_addr] = bound_wdata;
    end
    if (bound_copy_done) bound_copy_cycles = cycle_count - bound_copy_start;
  end

  function automatic bit bounds_zero_except(input int word);
    for (int v = 0; v < BOUND_DEPTH; v++)
      if (v != word && bound_active[v] !== 64'd0) return 1'b0;
    return 1'b1;
  endfunction

  // Bound copy done pulses, exactly one per processing copy and after its last row
  int process_copies = 0;
  int bound_done_pulses = 0;

  always @(posedge clk) begin
    if (process_copy) begin
      check(bound_done_pulses == process_copies,
            $sformatf("%0d pair-bound done pulses before processing copy %0d", bound_done_pulses,
                      process_copies + 1));
      process_copies++;
    end
    if (proc_begin)
      check(bound_done_pulses == process_copies,
            $sformatf("processing start after %0d pair-bound done pulses in %0d processing copies",
                      bound_done_pulses, process_copies));
    if (bound_copy_done) begin
      bound_done_pulses++;
      check(bound_done_pulses == process_copies,
            $sformatf("pair-bound done pulse %0d in processing copy %0d", bound_done_pulses,
                      process_copies));
      check(bound_words == BOUND_DEPTH, $sformatf("pair-bound done pulse after %0d words", bound_words));
    end
  end

  // PAIR_BOUND host reads are held from the copy request up to the done event: none may reach the
  // shadow store inside the copy, and the checks need at least one that waited there. The register
  // file takes a command at once and holds it in H_CHECK, so a read counts as waiting from its
  // request at the port up to its read of the store (bound_host_re).
  logic copy_running = 1'b0;
  logic bound_read_waiting = 1'b0;
  int   bound_reads_held = 0;

  always @(posedge clk) begin
    if (process_copy) copy_running <= 1'b1;
    if (process_copy_done) copy_running <= 1'b0;
    if (cmd_valid && cmd_ready && !cmd_write && cmd_addr[15:12] == 4'h3) bound_read_waiting <= 1'b1;
    if (u_regfile.bound_host_re) bound_read_waiting <= 1'b0;
    if ((copy_running || process_copy) && !process_copy_done) begin
      if (u_regfile.bound_host_re)
        check(1'b0, $sformatf("PAIR_BOUND read %h done during the copy, %0d cycles after its request",
                              u_regfile.op_addr, cycle_count - bound_copy_start));
      else if (bound_read_waiting || (cmd_valid && !cmd_write && cmd_addr[15:12] == 4'h3))
        bound_reads_held++;
    end
  end

  // Resolver model: one entry per enabled code of each enabled carrier, then done
  int          resolver_delay = 3000;
  int          resolver_runs = 0;
  logic [2:0][7:0] restart_seen;

  function automatic logic [31:0] entry_word(input logic [31:0] s, input int c, input int k,
                                             input int i);
    return {s[7:0], 8'(c), 8'(k), 8'(i)} ^ 32'h5A00_0000;
  endfunction

  initial begin
    rep_we = 1'b0;
    rep_carrier = '0;
    rep_code = '0;
    rep_word = '0;
    resolver_done = 1'b0;
    met_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (resolver_start) begin
      resolver_runs++;
      restart_seen = restart;
      fork
        begin
          automatic int run = resets;
          repeat (resolver_delay) @(posedge clk);
          if (run == resets) begin
            met_valid <= 1'b1;
            @(posedge clk);
            met_valid <= 1'b0;
          end
          for (int c = 0; c < 3; c++) begin
            if (!carrier_enable[c]) continue;
            // Each entry is held until the table takes it
            for (int k = 0; k < 8 && run == resets; k++) begin
              bit accepted;
              #1;
              rep_we = 1'b1;
              rep_carrier = 2'(c);
              rep_code = 3'(k);
              for (int i = 0; i < 4; i++)
                rep_word[i] = code_enable[c][k] ? entry_word(proc_seq, c, k, i) : '0;
              do begin
                accepted = rep_ready;
                @(posedge clk);
              end while (!accepted && run == resets);
            end
          end
          rep_we <= 1'b0;
          if (run == resets) begin
            resolver_done <= 1'b1;
            @(posedge clk);
            resolver_done <= 1'b0;
          end
        end
      join_none
    end
  end

  // Host access
  task automatic host(input bit write, input logic [15:0] addr, input logic [31:0] data,
                      output logic [1:0] status, output logic [31:0] rdata);
    bit accepted;
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_addr  = addr;
    cmd_wdata = data;
    #1;
    do begin
      accepted = cmd_ready;
      step();
    end while (!accepted);
    cmd_valid = 1'b0;
    while (!rsp_valid) step();
    status = rsp_status;
    rdata  = rsp_rdata;
    check(rsp_write == write, $sformatf("reply kind for %h", addr));
    step();
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] rdata;
    host(1'b1, addr, data, status, rdata);
    check(status == expected, $sformatf("write %h status %0d, expected %0d", addr, status,
                                        expected));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [1:0] expected_status);
    logic [1:0]  status;
    logic [31:0] rdata;
    host(1'b0, addr, '0, status, rdata);
    check(status == expected_status, $sformatf("read %h status %0d, expected %0d", addr,
                                               status, expected_status));
    check(rdata == expected, $sformatf("read %h = %h, expected %h", addr, rdata, expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    logic [1:0] status;
    host(1'b0, addr, '0, status, value);
    check(status == 2'd0, $sformatf("read %h status %0d", addr, status));
  endtask

  // Link and window stimulus
  task automatic subframe_start_pulse(input int antenna);
    smp_valid[antenna] = 1'b1;
    smp_sf[antenna]    = 1'b1;
    step();
    smp_valid[antenna] = 1'b0;
    smp_sf[antenna]    = 1'b0;
  endtask

  task automatic window_pulse(input logic [7:0] antennas, input logic [7:0] valid);
    win_done  = antennas;
    win_valid = valid;
    step();
    win_done  = '0;
    win_valid = '0;
  endtask

  task automatic wait_report();
    int timeout = 0;
    while (!irq && timeout < 400000) begin
      step();
      timeout++;
    end
    check(irq, "report interrupt");
  endtask

  // One subframe: start on antenna 0, windows from the given antennas, one late
  task automatic run_subframe(input logic [7:0] antennas, input logic [7:0] late);
    subframe_start_pulse(0);
    repeat (5000) step();
    window_pulse(antennas & 8'h0F, antennas & 8'h0F);
    repeat (COLLECT - 548) step();
    window_pulse(antennas & 8'hF0, antennas & 8'hF0);
    repeat (600) step();
    window_pulse(late, late);
  endtask

  task automatic check_report(input logic [31:0] s, input logic [7:0] mask,
                              input logic [7:0] number);
    logic [15:0] base;
    logic [31:0] value;
    base = 16'h4000 + 16'(s[0]) * 16'h100;
    read_expect(base, s, 2'd0);
    read_expect(base + 16'd1, {13'd0, carrier_enable, mask, number}, 2'd0);
    read_value(base + 16'd2, value);
    check(value > 32'(64 * CHIP_CYCLES + resolver_delay) && value < 32'(7616 * CHIP_CYCLES), $sformatf("h2 = %0d", value));
    read_value(base + 16'd3, value);
    check(value == 32'(resolver_delay + 2), $sformatf("h3 = %0d", value));
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 8; k += 3)
        for (int i = 0; i < 4; i++)
          read_expect(base + 16'h10 + 16'((c * 8 + k) * 4 + i),
                      (carrier_enable[c] && code_enable[c][k]) ? entry_word(s, c, k, i) : '0,
                      2'd0);
  endtask

  // Core reset with a subframe start sample and a host read in the first cycle after it
  task automatic core_reset_with_start();
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    fork
      read_expect(16'h0000, 32'h55AD_0001, 2'd0);
      subframe_start_pulse(0);
    join
    repeat (3) step();
    check(seq == 32'd1, $sformatf("SEQ %0d after a start sample in the first cycle after reset", seq));
  endtask

  // Core reset as above, then one collection of windows: its report is SEQ 1 and holds only them
  task automatic reset_then_report(input logic [7:0] mask);
    core_reset_with_start();
    repeat (5000) step();
    window_pulse(mask, mask);
    wait_report();
    check_report(32'd1, mask, 8'd0);
    write_expect(16'h000A, 32'd0, 2'd0);
  endtask

  // Copy counters
  int capture_copies = 0;
  always @(posedge clk) if (capture_copy && commit_armed) capture_copies++;

  // Soft reset pulse count
  int soft_resets = 0;
  always @(posedge clk) if (soft_reset) soft_resets++;

  // Debug and control pulses
  int force_pulses = 0;
  int group_pulses = 0;
  always @(posedge clk) begin
    if (force_ovf == 8'h81) force_pulses++;
    if (group_reset != 2'b00) group_pulses++;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] soft_resets_before;
    logic [1:0]  status;
    int          pulses_before;
    int          code_copies_before;
    int          wt_copies_before;
    int          polls;

    // An access in the first cycle after reset
    cmd_valid = 1'b1;
    cmd_write = 1'b0;
    cmd_addr  = 16'h0000;
    repeat (4) step();
    {rst_board_n, rst_n} = '1;
    while (!cmd_ready) step();
    step();
    cmd_valid = 1'b0;
    while (!rsp_valid) step();
    check(rsp_rdata == 32'h55AD_0001 && rsp_status == 2'd0, "ID in the first cycle after reset");
    step();

    // Reset values and decode
    $display("regs: reset values and decode");
    read_expect(16'h0001, {8'd0, 8'd8, 8'(W), 8'd32}, 2'd0);
    read_expect(16'h0011, 32'h7, 2'd0);
    read_expect(16'h0022, 32'hFF, 2'd0);
    read_expect(16'h0026, 32'h8, 2'd0);
    read_expect(16'h0028, 32'(2 * W), 2'd0);
    read_expect(16'h002A, 32'd8, 2'd0);
    read_expect(16'h002B, 32'd40, 2'd0);
    read_expect(16'h0030, 32'd1024, 2'd0);
    read_expect(16'h0031, 32'd31, 2'd0);
    read_expect(16'h0032, 32'd3, 2'd0);
    read_expect(16'h0033, 32'd160, 2'd0);
    read_expect(16'h0034, 32'd1, 2'd0);
    read_expect(16'h0035, 32'd192, 2'd0);
    check(timing_offset == 12'd31, "active TIMING_OFFSET at reset");
    check(multipath_window == 9'd40 && excess_windows == 3'd3 && guard_share == 9'd160 && floor_mode
          && floor_fall == 9'd192,
          "active MULTIPATH_WINDOW, EXCESS_WINDOWS, GUARD_SHARE, FLOOR_MODE and FLOOR_FALL at reset");
    read_expect(16'h0003, 32'h0, 2'd0);
    read_expect(16'h0002, 32'h0, 2'd0);
    read_expect(16'h0007, 32'h0, 2'd2);
    read_expect(16'h10C0, 32'h0, 2'd2);
    read_expect(16'h4004, 32'h0, 2'd2);
    read_expect(16'h4070, 32'h0, 2'd2);
    read_expect(16'h4200, 32'h0, 2'd2);
    write_expect(16'h0000, 32'h1, 2'd2);
    write_expect(16'h0006, 32'h1, 2'd2);
    write_expect(16'h4010, 32'h1, 2'd2);
    write_expect(16'h0036, 32'h1, 2'd2);
    write_expect(16'h003F, 32'h1, 2'd2);
    write_expect(16'h0078, 32'h1, 2'd2);
    read_expect(16'h0078, 32'h0, 2'd2);
    read_expect(16'h0077, 32'h0, 2'd2);
    write_expect(16'h0060, 32'hFFFF_FFFF, 2'd2);
    read_expect(16'h0060, 32'h0, 2'd2);
    read_expect(16'h0036, 32'h0, 2'd2);
    write_expect(16'h0032, 32'hFFFF_FFFF, 2'd0);
    read_expect(16'h0032, 32'h7, 2'd0);
    write_expect(16'h0033, 32'hFFFF_FFFF, 2'd0);
    read_expect(16'h0033, 32'h1FF, 2'd0);
    write_expect(16'h0034, 32'hFFFF_FFFE, 2'd0);
    read_expect(16'h0034, 32'h0, 2'd0);
    write_expect(16'h0035, 32'hFFFF_FFFF, 2'd0);
    read_expect(16'h0035, 32'h1FF, 2'd0);

    // Pair bounds: the first write waits for the clear after reset, unwritten words read zero,
    // carrier 3 is no address
    write_expect(16'h3000, 32'hDEAD_BEEF, 2'd0);
    check(cycle_count - release_cycle >= BOUND_DEPTH,
          $sformatf("PAIR_BOUND write answered %0d cycles after reset, during the clear", cycle_count - release_cycle));
    check(bounds_zero_except(-1), "active pair bounds cleared after reset");
    write_expect(16'h3000 + 16'h400 + 16'h80 * 3 + 16'h10 * 5 + 16'd15, 32'h0102_0304, 2'd0);
    write_expect(16'h3BFF, 32'h8000_0001, 2'd0);
    write_expect(16'h3C00, 32'h1, 2'd2);
    write_expect(16'h3FFF, 32'h1, 2'd2);
    read_expect(16'h3000, 32'hDEAD_BEEF, 2'd0);
    read_expect(16'h3001, 32'h0, 2'd0);
    read_expect(16'h300F, 32'h0, 2'd0);
    read_expect(16'h3010, 32'h0, 2'd0);
    read_expect(16'h3000 + 16'h400 + 16'h80 * 3 + 16'h10 * 5 + 16'd15, 32'h0102_0304, 2'd0);
    read_expect(16'h3000 + 16'h400 + 16'h80 * 3 + 16'h10 * 5 + 16'd14, 32'h0, 2'd0);
    read_expect(16'h3BFF, 32'h8000_0001, 2'd0);
    read_expect(16'h3C00, 32'h0, 2'd2);
    read_expect(16'h3E00, 32'h0, 2'd2);
    write_expect(16'h3001, 32'h0000_0055, 2'd0);
    read_expect(16'h3000, 32'hDEAD_BEEF, 2'd0);
    read_expect(16'h3001, 32'h0000_0055, 2'd0);
    write_expect(16'h0031, 32'hFFFF_FFC0, 2'd0);
    read_expect(16'h0031, 32'hFC0, 2'd0);
    write_expect(16'h0029, 32'hFFFF_0300, 2'd0);
    read_expect(16'h0029, 32'h0300, 2'd0);
    write_expect(16'h1045, 32'hDEAD_0001, 2'd0);
    read_expect(16'h1045, 32'hDEAD_0001, 2'd0);
    write_expect(16'h2081, 32'h1234_5678, 2'd0);
    read_expect(16'h2081, 32'h1234_5678, 2'd0);

    // Commit with no antenna on line: both copies at once, reply after the copy
    $display("regs: commit with no antenna on line");
    write_expect(16'h0010, 32'd100, 2'd0);
    write_expect(16'h0028, 32'd64, 2'd0);
    write_expect(16'h0003, 32'd5, 2'd0);
    read_expect(16'h0003, 32'h0000_0505, 2'd0);
    check(window_start == 14'd100 && npos == 10'd64, "active copies after an idle commit");
    check(timing_offset == 12'hFC0, "active TIMING_OFFSET after an idle commit");
    check(excess_windows == 3'd7 && guard_share == 9'h1FF && !floor_mode && floor_fall == 9'h1FF,
          "active EXCESS_WINDOWS, GUARD_SHARE, FLOOR_MODE and FLOOR_FALL after an idle commit");
    check(bound_words == BOUND_DEPTH, $sformatf("%0d pair-bound words copied in order", bound_words));
    check(bound_active[0] == {32'h0000_0055, 32'hDEAD_BEEF}
          && bound_active[512 + 192 + 40 + 7] == {32'h0102_0304, 32'd0}
          && bound_active[1535] == {32'h8000_0001, 32'd0} && bound_active[1] == '0
          && bound_active[1534] == '0, "active pair bounds after an idle commit");
    check(bound_copy_cycles == 1538, $sformatf("pair-bound copy done after %0d cycles", bound_copy_cycles));
    check(code_copies == 1 && wt_copies == 1, "bank copies after an idle commit");
    write_expect(16'h0010, 32'(WS_LIMIT), 2'd0);
    write_expect(16'h0003, 32'd5, 2'd0);
    check(window_start == 14'(WS_LIMIT), "window start at its limit");
    write_expect(16'h0010, 32'(WS_LIMIT + 1), 2'd0);
    write_expect(16'h0003, 32'd5, 2'd0);
    check(window_start == 14'(WS_LIMIT), "window start one above its limit");
    write_expect(16'h0028, 32'd1, 2'd0);
    write_expect(16'h0010, 32'd14000, 2'd0);
    write_expect(16'h0003, 32'd6, 2'd0);
    check(npos == 10'd2 && window_start == 14'(WS_LIMIT), "clamped active copies");

    // Framed links: first subframe restarts everything
    $display("regs: first subframe");
    framed = 8'hFF;
    write_expect(16'h0028, 32'd128, 2'd0);
    write_expect(16'h0010, 32'd300, 2'd0);
    write_expect(16'h0020, 32'h0F, 2'd0);
    write_expect(16'h0003, 32'd7, 2'd0);
    read_expect(16'h0003, 32'h0001_0706, 2'd0);

    // Refusals while armed
    write_expect(16'h0010, 32'd999, 2'd1);
    write_expect(16'h1000, 32'd999, 2'd1);
    write_expect(16'h2000, 32'd999, 2'd1);
    write_expect(16'h3000, 32'd999, 2'd1);
    write_expect(16'h0033, 32'd999, 2'd1);
    write_expect(16'h0035, 32'd0, 2'd1);
    write_expect(16'h0003, 32'd9, 2'd1);
    write_expect(16'h0005, 32'h0, 2'd0);
    read_expect(16'h0010, 32'd300, 2'd0);
    read_expect(16'h0035, 32'h1FF, 2'd0);
    check(window_start == 14'(WS_LIMIT) && npos == 10'd2, "no copy before the subframe start");

    subframe_start_pulse(0);
    repeat (3) step();
    read_expect(16'h0003, 32'h0002_0706, 2'd0);
    check(window_start == 14'd300 && npos == 10'd2, "capture copy only at the subframe start");
    check(commit_tag == 32'd1 && seq == 32'd1, "tag is the SEQ of the capturing subframe");
    write_expect(16'h0029, 32'd1, 2'd1);

    // Holdoff: a second start sample soon after is ignored
    repeat (1000) step();
    subframe_start_pulse(3);
    check(seq == 32'd1, "start sample inside the holdoff ignored");

    // Windows: one group early, one later, one antenna after the collection time
    window_pulse(8'h0F, 8'h0F);
    repeat (COLLECT - 548) step();
    window_pulse(8'h70, 8'h70);
    repeat (600) step();
    window_pulse(8'h80, 8'h80);
    wait_report();
    check(npos == 10'd128 && code_enable[0] == 8'h0F, "processing copy at processing start");
    check(restart_seen == {8'hFF, 8'hFF, 8'h0F}, "first subframe after reset restarts every processed floor");
    read_expect(16'h0003, 32'h0000_0707, 2'd0);
    check_report(32'd1, 8'h7F, 8'd7);
    read_value(16'h0004, value);
    check(value[25:18] == 8'h7F, "STATUS antenna mask of the last subframe");
    write_expect(16'h000A, 32'd0, 2'd0);
    check(!irq, "REPORT_ACK clears the interrupt");

    // Second subframe, same mask, no commit: no restart, other slot
    $display("regs: second subframe");
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'h7F, 8'h80);
    wait_report();
    check(restart_seen == '0, "no restart without a change");
    write_expect(16'h000A, 32'd0, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    read_expect(16'h4100, 32'd0, 2'd0);
    read_expect(16'h4100 + 16'h10, 32'd0, 2'd0);
    wait_report();
    check(restart_seen == {8'hFF, 8'hFF, 8'h0F}, "mask change restarts every processed floor");
    check_report(32'd3, 8'hFF, 8'd7);
    check_report(32'd2, 8'h7F, 8'd7);
    write_expect(16'h000A, 32'd0, 2'd0);

    // Commit that changes one code and one beam count
    $display("regs: restart flags from a commit");
    write_expect(16'h1000 + 16'h40 + 16'(2 * 8 + 5), 32'h0000_0003, 2'd0);
    write_expect(16'h0026, 32'd4, 2'd0);
    write_expect(16'h0003, 32'd8, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    check(restart_seen[1] == 8'h04 && restart_seen[2] == 8'hFF && restart_seen[0] == 8'h00,
          $sformatf("restart flags %h", restart_seen));
    check(beams[2] == 4'd4, "beam count copied");
    check_report(32'd4, 8'hFF, 8'd8);
    write_expect(16'h000A, 32'd0, 2'd0);

    // B compared by its effective value: 8 to 1 and 4 to 9 restart, 1 to 0 and 9 to 8 do not
    $display("regs: restart flags from B");
    write_expect(16'h0020, 32'hFF, 2'd0);
    write_expect(16'h0024, 32'd1, 2'd0);
    write_expect(16'h0026, 32'd9, 2'd0);
    write_expect(16'h0003, 32'd9, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    check(restart_seen[0] == 8'hFF && restart_seen[1] == 8'h00 && restart_seen[2] == 8'hFF,
          $sformatf("restart flags %h after B 8 to 1 and 4 to 9", restart_seen));
    write_expect(16'h000A, 32'd0, 2'd0);
    write_expect(16'h0024, 32'd0, 2'd0);
    write_expect(16'h0026, 32'd8, 2'd0);
    write_expect(16'h0003, 32'd10, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    check(restart_seen == '0, $sformatf("restart flags %h after B 1 to 0 and 9 to 8", restart_seen));
    write_expect(16'h000A, 32'd0, 2'd0);

    // Codes changed while not processed keep their flags until they are processed again
    $display("regs: restart flags of codes not processed");
    write_expect(16'h0011, 32'h5, 2'd0);
    write_expect(16'h0020, 32'h7F, 2'd0);
    write_expect(16'h1000 + 16'(7 * 8 + 1), 32'h0000_0030, 2'd0);
    write_expect(16'h1000 + 16'h40 + 16'(5 * 8 + 2), 32'h0000_0030, 2'd0);
    write_expect(16'h0003, 32'd11, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    check(restart_seen == '0, $sformatf("restart flags %h with carrier 1 and code 7 of carrier 0 off",
                                        restart_seen));
    write_expect(16'h000A, 32'd0, 2'd0);
    write_expect(16'h0011, 32'h7, 2'd0);
    write_expect(16'h0020, 32'hFF, 2'd0);
    write_expect(16'h0003, 32'd12, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    check(restart_seen[0] == 8'h80 && restart_seen[1] == 8'h20 && restart_seen[2] == 8'h00,
          $sformatf("restart flags %h when they are processed again", restart_seen));
    write_expect(16'h000A, 32'd0, 2'd0);
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    check(restart_seen == '0, $sformatf("restart flags %h one subframe later", restart_seen));
    write_expect(16'h000A, 32'd0, 2'd0);

    // Captured commit whose links all go down before a window: the processing copy follows at once
    $display("regs: captured commit without links");
    write_expect(16'h0029, 32'd1234, 2'd0);
    write_expect(16'h0003, 32'd13, 2'd0);
    repeat (HOLDOFF - 3000) step();
    subframe_start_pulse(0);
    repeat (3) step();
    read_expect(16'h0003, 32'h0002_0D0C, 2'd0);
    framed = 8'h00;
    repeat (20) step();
    read_expect(16'h0003, 32'h0000_0D0D, 2'd0);
    check(threshold == 16'd1234, "processing copy of a captured commit without links");
    write_expect(16'h0029, 32'd1235, 2'd0);
    framed = 8'hFF;

    // Deadline: a late resolver sets the sticky bit
    $display("regs: deadline miss");
    resolver_delay = 300000;
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hFF, 8'h00);
    wait_report();
    read_value(16'h0005, value);
    check(value[26], "deadline miss sticky");
    write_expect(16'h0005, 32'h0400_0000, 2'd0);
    read_expect(16'h0005, 32'h0, 2'd0);
    resolver_delay = 3000;

    // Bank copies shorter than the pair-bound copy, so that the commit waits on the bounds alone.
    // A shadow write right after the commit must not reach a row that the copy has yet to read.
    $display("regs: pair-bound copy ending last, no antenna on line");
    write_expect(16'h000A, 32'd0, 2'd0);
    framed = 8'h00;
    copy_delay = 8;
    write_expect(16'h3000, 32'h2468_ACE0, 2'd0);
    write_expect(16'h3BFF, 32'h1357_9BDF, 2'd0);

    pulses_before = bound_done_pulses;
    code_copies_before = code_copies;
    wt_copies_before = wt_copies;
    write_expect(16'h0003, 32'd14, 2'd0);
    check(bound_done_pulses == pulses_before + 1,
          $sformatf("COMMIT reply after %0d pair-bound done pulses, expected 1",
                    bound_done_pulses - pulses_before));
    $display("regs: COMMIT reply %0d cycles after the processing copy", cycle_count - bound_copy_start);
    check(cycle_count - bound_copy_start <= 1600,
          $sformatf("COMMIT reply %0d cycles after the processing copy", cycle_count - bound_copy_start));
    check(code_copies == code_copies_before + 1 && wt_copies == wt_copies_before + 1,
          "bank copies of a commit whose pair-bound copy ends last");

    write_expect(16'h3BFF, 32'h0F0F_0F0F, 2'd0);
    write_expect(16'h3000, 32'h0F0F_0F0F, 2'd0);
    read_expect(16'h0003, 32'h0000_0E0E, 2'd0);
    repeat (300) step();
    check(bound_active[0] == {32'h0000_0055, 32'h2468_ACE0}
          && bound_active[1535] == {32'h1357_9BDF, 32'd0},
          "active pair bounds of an idle commit whose pair-bound copy ends last");
    check(bound_done_pulses == pulses_before + 1, "one pair-bound done pulse for an idle commit");

    // The same at a processing start, polled by PAIR_BOUND reads and writes until a write is taken
    $display("regs: pair-bound copy ending last, at a processing start");
    framed = 8'hFF;
    write_expect(16'h3000, 32'h6677_8899, 2'd0);
    write_expect(16'h3BFF, 32'h2233_4455, 2'd0);
    write_expect(16'h0003, 32'd15, 2'd0);

    subframe_start_pulse(0);
    repeat (3) step();
    read_expect(16'h0003, 32'h0002_0F0E, 2'd0);
    pulses_before = bound_done_pulses;
    code_copies_before = code_copies;
    wt_copies_before = wt_copies;
    repeat (5000) step();
    window_pulse(8'hFF, 8'hFF);
    repeat (COLLECT - 100) step();

    polls = 0;
    do begin
      read_expect(16'h3BFF, 32'h2233_4455, 2'd0);
      host(1'b1, 16'h3BFF, 32'h0F0F_0F0F, status, value);
      polls++;
    end while (status == 2'd1 && polls < 100);
    $display("regs: PAIR_BOUND write taken at poll %0d, %0d cycles after the processing copy", polls,
             cycle_count - bound_copy_start);
    check(status == 2'd0 && polls > 1, $sformatf("PAIR_BOUND write status %0d at poll %0d", status, polls));
    check(bound_done_pulses == pulses_before + 1,
          $sformatf("PAIR_BOUND write taken after %0d pair-bound done pulses, expected 1",
                    bound_done_pulses - pulses_before));
    check(code_copies == code_copies_before + 1 && wt_copies == wt_copies_before + 1,
          "bank copies at a processing start whose pair-bound copy ends last");

    write_expect(16'h3000, 32'h0F0F_0F0F, 2'd0);
    read_expect(16'h0003, 32'h0000_0F0F, 2'd0);
    wait_report();
    check(bound_active[0] == {32'h0000_0055, 32'h6677_8899}
          && bound_active[1535] == {32'h2233_4455, 32'd0},
          "active pair bounds at a processing start whose pair-bound copy ends last");
    check(bound_done_pulses == pulses_before + 1, "one pair-bound done pulse at a processing start");
    write_expect(16'h000A, 32'd0, 2'd0);
    copy_delay = 200;

    // A PAIR_BOUND read offered during the copy is answered after the copy's done event
    $display("regs: PAIR_BOUND read during the copy");
    write_expect(16'h3A5A, 32'h5A5A_A5A5, 2'd0);
    write_expect(16'h0003, 32'd16, 2'd0);
    repeat (HOLDOFF) step();
    subframe_start_pulse(0);
    repeat (5000) step();
    pulses_before = bound_done_pulses;
    window_pulse(8'hFF, 8'hFF);
    while (!process_copy) step();
    repeat (3) step();
    read_expect(16'h3A5A, 32'h5A5A_A5A5, 2'd0);
    $display("regs: PAIR_BOUND read answered %0d cycles after the copy request", cycle_count - bound_copy_start);
    check(!copy_running && bound_done_pulses == pulses_before + 1,
          "PAIR_BOUND read answered before the copy's done event");
    wait_report();
    write_expect(16'h000A, 32'd0, 2'd0);

    // Sticky events, RW1C, and control pulses
    $display("regs: sticky, debug and control");
    lock_loss_event = 8'h21;
    clock_loss_event = 2'b10;
    step();
    lock_loss_event = '0;
    clock_loss_event = '0;
    read_expect(16'h0005, 32'h0200_2100, 2'd0);
    write_expect(16'h0005, 32'h0000_0100, 2'd0);
    read_expect(16'h0005, 32'h0200_2000, 2'd0);
    write_expect(16'h0008, 32'h0000_0081, 2'd0);
    write_expect(16'h0002, 32'h0000_0004, 2'd0);
    // Soft reset with both group bits: the reset wins and no group reset is pulsed
    soft_resets_before = soft_resets;
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_addr  = 16'h0002;
    cmd_wdata = 32'h7;
    step();
    cmd_valid = 1'b0;
    repeat (20) begin
      check(!rsp_valid, "no reply to a soft reset");
      step();
    end
    check(soft_resets == soft_resets_before + 1, "soft reset pulse");

    // Core reset after bounds were written: a PAIR_BOUND write waits for the clear, other commands
    // do not, and one word written after the reset and committed leaves every other word zero
    $display("regs: pair bounds cleared by a core reset");
    framed = 8'h00;
    step();
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();
    read_expect(16'h0000, 32'h55AD_0001, 2'd0);
    check(cycle_count - release_cycle < 20,
          $sformatf("ID read answered %0d cycles after reset, held by the clear", cycle_count - release_cycle));
    write_expect(16'h3010, 32'h0000_00AA, 2'd0);
    check(cycle_count - release_cycle >= BOUND_DEPTH,
          $sformatf("PAIR_BOUND write answered %0d cycles after reset, during the clear", cycle_count - release_cycle));
    read_expect(16'h3000, 32'h0, 2'd0);
    read_expect(16'h3001, 32'h0, 2'd0);
    read_expect(16'h3BFF, 32'h0, 2'd0);
    read_expect(16'h3010, 32'h0000_00AA, 2'd0);
    write_expect(16'h0003, 32'd9, 2'd0);
    check(bound_words == BOUND_DEPTH && bound_active[8] == {32'd0, 32'h0000_00AA} && bounds_zero_except(8),
          "active pair bounds after a core reset and one word committed");

    // Core reset in the middle of a collection and in the middle of processing: the next report
    // is SEQ 1 again and holds only the windows that came after the reset
    $display("regs: core reset during a collection");
    framed = 8'hFF;
    subframe_start_pulse(0);
    repeat (5000) step();
    window_pulse(8'h0F, 8'h0F);
    repeat (1000) step();
    reset_then_report(8'h30);

    $display("regs: core reset during processing");
    repeat (HOLDOFF - 3000) step();
    run_subframe(8'hC3, 8'h00);
    repeat (2000) step();
    check(seq == 32'd2 && seq_busy && !irq, "processing of SEQ 2 under way before the reset");
    reset_then_report(8'h81);

    // Captured commit that disables every carrier: no window can come, and the processing copy
    // follows once a subframe has started after the tagged one
    $display("regs: captured commit without carriers");
    read_value(16'h0003, value);
    write_expect(16'h0011, 32'd0, 2'd0);
    write_expect(16'h0003, 32'd21, 2'd0);
    repeat (HOLDOFF) step();
    subframe_start_pulse(0);
    repeat (3) step();
    read_expect(16'h0003, {14'd0, 2'd2, 8'd21, value[7:0]}, 2'd0);
    repeat (HOLDOFF) step();
    read_expect(16'h0003, {14'd0, 2'd2, 8'd21, value[7:0]}, 2'd0);
    write_expect(16'h0011, 32'd7, 2'd1);
    subframe_start_pulse(0);
    repeat (20) step();
    read_expect(16'h0003, 32'h0000_1515, 2'd0);
    write_expect(16'h0011, 32'd7, 2'd0);

    check(force_pulses == 1 && group_pulses == 1,
          $sformatf("debug pulses %0d, group reset pulses %0d", force_pulses, group_pulses));

    check(bound_reads_held > 0, "no PAIR_BOUND read waited for a copy");
    $display("regs: PAIR_BOUND reads held for %0d cycles during copies", bound_reads_held);

    check(process_copies > 0 && bound_done_pulses == process_copies,
          $sformatf("%0d pair-bound done pulses for %0d processing copies", bound_done_pulses,
                    process_copies));

    $display("regs: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "regs: FAILED");
    $display("regs: PASSED");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "regs: timeout");
  end

endmodule
