// Uplink access detector core, technology independent
module uad_core #(
  parameter int COLS        = 4,
  parameter int W           = 141,
  parameter int CHIP_CYCLES = 44,
  parameter bit UNIT_RESET_REGS = 1'b0
) (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_usb,
  input  logic [1:0]  link_clk,
  input  logic        rst_board_n,
  input  logic        rst_core_n,
  input  logic        rst_sdram_n,
  input  logic        rst_usb_n,
  input  logic [7:0]  link_data,

  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  input  logic [31:0] sdram_dq_in,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,

  output logic        irq,
  output logic [3:0]  led
);

  localparam int NWIN = 2 * W + 256;

  // The correlation load, with one cycle per pass boundary, must fit in 80 % of a subframe
  localparam int PASSES = 3 * 2 * W * (8 / COLS);

  if (PASSES * 129 > uad_pkg::CHIPS_PER_SUBFRAME * CHIP_CYCLES * 4 / 5) begin : g_load_too_long
    $error("uad_core: %0d passes do not fit in 80 %% of a subframe at %0d cycles per chip", PASSES, CHIP_CYCLES);
  end

  // Core reset
  logic rst_core_hard_n;
  logic rst_core_sync_n;
  logic rst_core_tree_n;
  logic soft_reset;
  logic [2:0] soft_reset_hold;

  tech_reset_sync u_core_reset_in (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst_n_out(rst_core_hard_n)
  );

  // A soft reset is stretched here, outside the domain that it resets, so that the request flop
  // is not cleared by its own reset before the synchronizer has seen it.
  always_ff @(posedge clk_core or negedge rst_core_hard_n) begin
    if (!rst_core_hard_n)  soft_reset_hold <= '0;
    else if (soft_reset)   soft_reset_hold <= 3'b111;
    else                   soft_reset_hold <= {soft_reset_hold[1:0], 1'b0};
  end

  tech_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_hard_n & ~soft_reset_hold[2]),
    .rst_n_out(rst_core_sync_n)
  );

  tech_reset_tree u_core_reset_tree (
    .rst_n_in (rst_core_sync_n),
    .rst_n_out(rst_core_tree_n)
  );

  // Core reset of each unit. By default every unit takes it from the reset tree, a global network
  // on the FPGA. With UNIT_RESET_REGS set, each unit takes it from a flop of its own instead, so
  // the tree drives eighteen flops rather than every flop of the core. The flops assert
  // with the synchronizer and release one cycle after it, all on the same edge, so no unit leaves
  // reset before another. Synthesis keeps the copies apart although they are logically identical.
  localparam int U_LINK_A = 0;
  localparam int U_LINK_B = 1;
  localparam int U_CHAN = 2;
  localparam int U_CORR = 10;
  localparam int U_COMB = 11;
  localparam int U_RESOLVER = 12;
  localparam int U_USB = 13;
  localparam int U_REGFILE = 14;
  localparam int U_SEQ = 15;
  localparam int U_REPORT = 16;
  localparam int U_TRACE = 17;
  localparam int UNITS = 18;

  logic [UNITS-1:0] unit_rst_n;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    if (UNIT_RESET_REGS) begin : g_reg
      (* keep *)
      always_ff @(posedge clk_core or negedge rst_core_tree_n) begin
        if (!rst_core_tree_n) unit_rst_n[u] <= 1'b0;
        else                  unit_rst_n[u] <= 1'b1;
      end
    end else begin : g_net
      assign unit_rst_n[u] = rst_core_tree_n;
    end
  end

  // Link groups
  logic [7:0]        locked;
  logic [7:0]        framed;
  logic [7:0]        pending;
  logic [7:0]        lock_loss_event;
  logic [7:0]        framing_fault_event;
  logic [7:0]        raw_valid;
  logic [7:0]        raw_locked;
  logic [7:0][31:0]  raw_word;
  logic [1:0]        clock_present;
  logic [1:0]        clock_loss_event;
  logic [1:0]        group_reset;
  logic [7:0]        smp_valid;
  logic [7:0]        smp_sf;
  logic [7:0][11:0]  smp_i;
  logic [7:0][11:0]  smp_q;
  logic [7:0][14:0]  smp_n;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_link_group #(.CHIP_CYCLES(CHIP_CYCLES)) u_link_a (
    .clk_core           (clk_core),
    .rst_core_n         (unit_rst_n[U_LINK_A]),
    .rst_board_n        (rst_board_n),
    .link_clk           (link_clk[0]),
    .link_pad           (link_data[3:0]),
    .host_group_reset   (group_reset[0]),
    .clock_present      (clock_present[0]),
    .locked             (locked[3:0]),
    .framed             (framed[3:0]),
    .pending            (pending[3:0]),
    .lock_loss_event    (lock_loss_event[3:0]),
    .framing_fault_event(framing_fault_event[3:0]),
    .clock_loss_event   (clock_loss_event[0]),
    .smp_valid          (smp_valid[3:0]),
    .smp_sf             (smp_sf[3:0]),
    .smp_i              (smp_i[3:0]),
    .smp_q              (smp_q[3:0]),
    .smp_n              (smp_n[3:0]),
    .raw_valid          (raw_valid[3:0]),
    .raw_locked         (raw_locked[3:0]),
    .raw_word           (raw_word[3:0])
  );

  uad_link_group #(.CHIP_CYCLES(CHIP_CYCLES)) u_link_b (
    .clk_core           (clk_core),
    .rst_core_n         (unit_rst_n[U_LINK_B]),
    .rst_board_n        (rst_board_n),
    .link_clk           (link_clk[1]),
    .link_pad           (link_data[7:4]),
    .host_group_reset   (group_reset[1]),
    .clock_present      (clock_present[1]),
    .locked             (locked[7:4]),
    .framed             (framed[7:4]),
    .pending            (pending[7:4]),
    .lock_loss_event    (lock_loss_event[7:4]),
    .framing_fault_event(framing_fault_event[7:4]),
    .clock_loss_event   (clock_loss_event[1]),
    .smp_valid          (smp_valid[7:4]),
    .smp_sf             (smp_sf[7:4]),
    .smp_i              (smp_i[7:4]),
    .smp_q              (smp_q[7:4]),
    .smp_n              (smp_n[7:4]),
    .raw_valid          (raw_valid[7:4]),
    .raw_locked         (raw_locked[7:4]),
    .raw_word           (raw_word[7:4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Settings from the register file
  logic [13:0]     window_start;
  logic [2:0]      capture_carrier_enable;
  logic [4:0]      chan_shift;
  logic [2:0]      carrier_enable;
  logic [2:0][7:0] code_enable;
  logic [2:0][3:0] beams;
  logic [9:0]      npos;
  logic [15:0]     threshold;
  logic [4:0]      energy_window;
  logic [8:0]      multipath_window;
  logic [8:0]      collision_ratio;
  logic [8:0]      timing_fraction;
  logic [8:0]      leakage_ratio;
  logic [2:0]      floor_shift;
  logic [15:0]     censor;
  logic [11:0]     timing_offset;
  logic [2:0]      excess_windows;
  logic [8:0]      guard_share;
  logic            floor_mode;
  logic [8:0]      floor_fall;
  logic [2:0][7:0] restart;
  logic [7:0]      force_ovf;

  // Channelizers
  logic [7:0]       overflow_event;
  logic [7:0]       win_done;
  logic [7:0]       win_valid;
  logic             cap_en;
  logic [1:0]       cap_carrier;
  logic [9:0]       cap_addr;
  logic [7:0][17:0] cap_data;

  logic [7:0]       chan_tap_valid;
  logic [7:0][1:0]  chan_tap_carrier;
  logic [7:0][9:0]  chan_tap_addr;
  logic [7:0][17:0] chan_tap_data;

  // The backlog is read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar a = 0; a < 8; a++) begin : g_chan
    logic [4:0]  backlog;
    logic        tap_valid;
    logic [1:0]  tap_carrier;
    logic [9:0]  tap_addr;
    logic [17:0] tap_data;

    uad_chan #(.NWIN(NWIN)) u_chan (
      .clk_core      (clk_core),
      .rst_core_n    (unit_rst_n[U_CHAN + a]),
      .smp_valid     (smp_valid[a]),
      .smp_sf        (smp_sf[a]),
      .smp_i         (smp_i[a]),
      .smp_q         (smp_q[a]),
      .smp_n         (smp_n[a]),
      .framed        (framed[a]),
      .chan_shift    (chan_shift),
      .window_start  (window_start),
      .carrier_enable(capture_carrier_enable),
      .force_ovf     (force_ovf[a]),
      .overflow_event(overflow_event[a]),
      .backlog       (backlog),
      .win_done      (win_done[a]),
      .win_valid     (win_valid[a]),
      .rd_en         (cap_en),
      .rd_carrier    (cap_carrier),
      .rd_addr       (cap_addr),
      .rd_data       (cap_data[a]),
      .tap_valid     (tap_valid),
      .tap_carrier   (tap_carrier),
      .tap_addr      (tap_addr),
      .tap_data      (tap_data)
    );

    assign chan_tap_valid[a]   = tap_valid;
    assign chan_tap_carrier[a] = tap_carrier;
    assign chan_tap_addr[a]    = tap_addr;
    assign chan_tap_data[a]    = tap_data;
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // Correlator array
  logic                         corr_start;
  logic                         corr_busy;
  logic                         corr_done;
  logic                         code_we;
  logic [7:0]                   code_addr;
  logic [31:0]                  code_wdata;
  logic [31:0]                  code_rdata;
  logic                         code_copy_start;
  logic                         code_copy_done;
  logic [2:0][7:0]              code_changed;
  logic                         res_valid;
  logic [1:0]                   res_carrier;
  logic [2:0]                   res_group;
  logic [9:0]                   res_pos;
  logic                         res_last;
  logic [COLS-1:0][7:0][15:0]   res_i;
  logic [COLS-1:0][7:0][15:0]   res_q;

  uad_corr_array #(.COLS(COLS), .W(W)) u_corr (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[U_CORR]),
    .start          (corr_start),
    .carrier_enable (carrier_enable),
    .code_enable    (code_enable),
    .npos           (npos),
    .busy           (corr_busy),
    .done           (corr_done),
    .cap_en         (cap_en),
    .cap_carrier    (cap_carrier),
    .cap_addr       (cap_addr),
    .cap_data       (cap_data),
    .code_we        (code_we),
    .code_addr      (code_addr),
    .code_wdata     (code_wdata),
    .code_rdata     (code_rdata),
    .code_copy_start(code_copy_start),
    .code_copy_done (code_copy_done),
    .code_changed   (code_changed),
    .res_valid      (res_valid),
    .res_carrier    (res_carrier),
    .res_group      (res_group),
    .res_pos        (res_pos),
    .res_last       (res_last),
    .res_i          (res_i),
    .res_q          (res_q)
  );

  // Combiner
  logic [7:0]  antenna_mask;
  logic        wt_we;
  logic [7:0]  wt_addr;
  logic [31:0] wt_wdata;
  logic [31:0] wt_rdata;
  logic        wt_copy_start;
  logic        wt_copy_done;
  logic [2:0]  weights_changed;
  logic        met_valid;
  logic [1:0]  met_carrier;
  logic [2:0]  met_code;
  logic [9:0]  met_pos;
  logic [35:0] met_value;
  logic        met_last;

  uad_combiner #(.COLS(COLS)) u_comb (
    .clk_core       (clk_core),
    .rst_core_n     (unit_rst_n[U_COMB]),
    .res_valid      (res_valid),
    .res_carrier    (res_carrier),
    .res_group      (res_group),
    .res_pos        (res_pos),
    .res_last       (res_last),
    .res_i          (res_i),
    .res_q          (res_q),
    .antenna_mask   (antenna_mask),
    .beams          (beams),
    .wt_we          (wt_we),
    .wt_addr        (wt_addr),
    .wt_wdata       (wt_wdata),
    .wt_rdata       (wt_rdata),
    .wt_copy_start  (wt_copy_start),
    .wt_copy_done   (wt_copy_done),
    .weights_changed(weights_changed),
    .met_valid      (met_valid),
    .met_carrier    (met_carrier),
    .met_code       (met_code),
    .met_pos        (met_pos),
    .met_value      (met_value),
    .met_last       (met_last)
  );

  // Resolver
  logic              resolver_start;
  logic              resolver_done;
  logic [31:0]       proc_seq;
  logic              rep_we;
  logic              rep_ready;
  logic [1:0]        rep_carrier;
  logic [2:0]        rep_code;
  logic [3:0][31:0]  rep_word;
  logic              lvl_valid;
  logic [1:0]        lvl_carrier;
  logic [2:0]        lvl_code;
  logic [35:0]       lvl_mean;
  logic [35:0]       lvl_level;
  logic [43:0]       lvl_floor;
  logic [35:0]       lvl_effective;
  logic              lvl_restart;
  logic              bound_we;
  logic [10:0]       bound_addr;
  logic [63:0]       bound_wdata;

  uad_resolver #(.W(W), .BOUND_WORDS(uad_pkg::BOUND_WORDS)) u_resolver (
    .clk_core        (clk_core),
    .rst_core_n      (unit_rst_n[U_RESOLVER]),
    .start           (resolver_start),
    .seq             (proc_seq),
    .met_valid       (met_valid),
    .met_carrier     (met_carrier),
    .met_code        (met_code),
    .met_pos         (met_pos),
    .met_value       (met_value),
    .met_last        (met_last),
    .carrier_enable  (carrier_enable),
    .code_enable     (code_enable),
    .npos            (npos),
    .threshold       (threshold),
    .energy_window   (energy_window),
    .multipath_window(multipath_window),
    .collision_ratio (collision_ratio),
    .timing_fraction (timing_fraction),
    .leakage_ratio   (leakage_ratio),
    .floor_shift     (floor_shift),
    .censor          (censor),
    .timing_offset   (timing_offset),
    .excess_windows  (excess_windows),
    .guard_share     (guard_share),
    .floor_mode      (floor_mode),
    .floor_fall      (floor_fall),
    .restart         (restart),
    .bound_we        (bound_we),
    .bound_addr      (bound_addr),
    .bound_wdata     (bound_wdata),
    .rep_we          (rep_we),
    .rep_ready       (rep_ready),
    .rep_carrier     (rep_carrier),
    .rep_code        (rep_code),
    .rep_word        (rep_word),
    .done            (resolver_done),
    .lvl_valid       (lvl_valid),
    .lvl_carrier     (lvl_carrier),
    .lvl_code        (lvl_code),
    .lvl_mean        (lvl_mean),
    .lvl_level       (lvl_level),
    .lvl_floor       (lvl_floor),
    .lvl_effective   (lvl_effective),
    .lvl_restart     (lvl_restart)
  );

  // Host commands
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        rsp_write;

  /* verilator lint_off PINCONNECTEMPTY */
  // Trace reads
  logic [1:0]  trace_read_status;
  logic        trace_reads_open;
  logic        rdreq_valid;
  logic        rdreq_ready;
  logic [22:0] rdreq_addr;
  logic [15:0] rdreq_count;
  logic        rddat_valid;
  logic        rddat_ready;
  logic [31:0] rddat_word;
  logic        rddat_open;

  // USB reset, also asserted while the FT232H has stopped CLKOUT (5 us without a toggle,
  // rounded up to whole core cycles)
  localparam int USB_LOSS_CYCLES = (64 * CHIP_CYCLES + 9) / 10;

  logic usb_reset_n;
  logic usb_hold;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_clock_watch #(.LOSS_CYCLES(USB_LOSS_CYCLES), .CLEAN_RUN(256)) u_usb_watch (
    .clk_core    (clk_core),
    .rst_board_n (rst_board_n),
    .clk_watched (clk_usb),
    .rst_pin_n   (rst_usb_n),
    .host_reset  (1'b0),
    .clock_lost  (),
    .loss_edge   (),
    .domain_hold (usb_hold),
    .domain_rst_n(usb_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  uad_usb_bridge u_usb (
    .clk_usb     (clk_usb),
    .rst_usb_n   (usb_reset_n),
    .usb_hold    (usb_hold),
    .clk_core    (clk_core),
    .rst_core_n  (unit_rst_n[U_USB]),
    .rst_board_n (rst_board_n),
    .usb_data_in (usb_data_in),
    .usb_data_out(usb_data_out),
    .usb_data_oe (usb_data_oe),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_siwu_n  (usb_siwu_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_status  (rsp_status),
    .rsp_rdata   (rsp_rdata),
    .rsp_write   (rsp_write),
    .trace_read_status(trace_read_status),
    .trace_reads_open(trace_reads_open),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_addr  (rdreq_addr),
    .rdreq_count (rdreq_count),
    .rddat_valid (rddat_valid),
    .rddat_ready (rddat_ready),
    .rddat_word  (rddat_word),
    .rddat_open  (rddat_open)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register file and sequencing
  logic        deadline_miss;
  logic [31:0] seq;
  logic        report_done;
  logic        commit_armed;
  logic        commit_captured;
  logic [31:0] commit_tag;
  logic        capture_copy;
  logic [31:0] capture_seq;
  logic        process_copy;
  logic        process_copy_done;
  logic        bound_copy_done;
  logic        copy_busy;
  logic        proc_begin;
  logic [7:0]  config_number;
  logic        rep_rd_en;
  logic [8:0]  rep_rd_addr;
  logic        rep_rd_valid;
  logic [31:0] rep_rd_data;
  logic        report_clear;
  logic        hdr_we;
  logic        hdr_ready;
  logic [3:0][31:0] hdr_word;
  logic        proc_busy;
  logic        subframe_start;
  logic        trace_reg_valid;
  logic        trace_reg_write;
  logic [3:0]  trace_reg_addr;
  logic [31:0] trace_reg_wdata;
  logic        trace_reg_ready;
  logic [1:0]  trace_reg_status;
  logic [31:0] trace_reg_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_regfile #(.COLS(COLS), .W(W)) u_regfile (
    .clk_core              (clk_core),
    .rst_core_n            (unit_rst_n[U_REGFILE]),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_write             (cmd_write),
    .cmd_addr              (cmd_addr),
    .cmd_wdata             (cmd_wdata),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_status            (rsp_status),
    .rsp_rdata             (rsp_rdata),
    .rsp_write             (rsp_write),
    .soft_reset            (soft_reset),
    .group_reset           (group_reset),
    .force_ovf             (force_ovf),
    .irq                   (irq),
    .locked                (locked),
    .framed                (framed),
    .clock_present         (clock_present),
    .overflow_event        (overflow_event),
    .lock_loss_event       (lock_loss_event),
    .framing_fault_event   (framing_fault_event),
    .clock_loss_event      (clock_loss_event),
    .deadline_miss         (deadline_miss),
    .seq                   (seq),
    .report_done           (report_done),
    .commit_armed          (commit_armed),
    .commit_captured       (commit_captured),
    .commit_tag            (commit_tag),
    .capture_copy          (capture_copy),
    .capture_seq           (capture_seq),
    .process_copy          (process_copy),
    .process_copy_done     (process_copy_done),
    .bound_copy_done       (bound_copy_done),
    .copy_busy             (copy_busy),
    .proc_begin            (proc_begin),
    .proc_mask             (antenna_mask),
    .config_number         (config_number),
    .window_start          (window_start),
    .capture_carrier_enable(capture_carrier_enable),
    .chan_shift            (chan_shift),
    .carrier_enable        (carrier_enable),
    .code_enable           (code_enable),
    .beams                 (beams),
    .npos                  (npos),
    .threshold             (threshold),
    .energy_window         (energy_window),
    .multipath_window      (multipath_window),
    .collision_ratio       (collision_ratio),
    .timing_fraction       (timing_fraction),
    .leakage_ratio         (leakage_ratio),
    .floor_shift           (floor_shift),
    .censor                (censor),
    .timing_offset         (timing_offset),
    .excess_windows        (excess_windows),
    .guard_share           (guard_share),
    .floor_mode            (floor_mode),
    .floor_fall            (floor_fall),
    .restart               (restart),
    .bound_we              (bound_we),
    .bound_addr            (bound_addr),
    .bound_wdata           (bound_wdata),
    .code_we               (code_we),
    .code_addr             (code_addr),
    .code_wdata            (code_wdata),
    .code_rdata            (code_rdata),
    .code_changed          (code_changed),
    .wt_we                 (wt_we),
    .wt_addr               (wt_addr),
    .wt_wdata              (wt_wdata),
    .wt_rdata              (wt_rdata),
    .weights_changed       (weights_changed),
    .rep_rd_en             (rep_rd_en),
    .rep_rd_addr           (rep_rd_addr),
    .rep_rd_valid          (rep_rd_valid),
    .rep_rd_data           (rep_rd_data),
    .trace_reg_valid       (trace_reg_valid),
    .trace_reg_write       (trace_reg_write),
    .trace_reg_addr        (trace_reg_addr),
    .trace_reg_wdata       (trace_reg_wdata),
    .trace_reg_ready       (trace_reg_ready),
    .trace_reg_status      (trace_reg_status),
    .trace_reg_rdata       (trace_reg_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  uad_sequencer #(.CHIP_CYCLES(CHIP_CYCLES)) u_seq (
    .clk_core         (clk_core),
    .rst_core_n       (unit_rst_n[U_SEQ]),
    .smp_valid        (smp_valid),
    .smp_sf           (smp_sf),
    .framed           (framed),
    .pending          (pending),
    .win_done         (win_done),
    .win_valid        (win_valid),
    .seq              (seq),
    .commit_armed     (commit_armed),
    .commit_captured  (commit_captured),
    .commit_tag       (commit_tag),
    .capture_copy     (capture_copy),
    .capture_seq      (capture_seq),
    .process_copy     (process_copy),
    .process_copy_done(process_copy_done),
    .copy_busy        (copy_busy),
    .proc_begin       (proc_begin),
    .antenna_mask     (antenna_mask),
    .config_number    (config_number),
    .carrier_enable   (carrier_enable),
    .capture_carrier_enable(capture_carrier_enable),
    .code_copy_start  (code_copy_start),
    .code_copy_done   (code_copy_done),
    .wt_copy_start    (wt_copy_start),
    .wt_copy_done     (wt_copy_done),
    .bound_copy_done  (bound_copy_done),
    .corr_start       (corr_start),
    .resolver_start   (resolver_start),
    .resolver_done    (resolver_done),
    .met_valid        (met_valid),
    .proc_seq         (proc_seq),
    .report_clear     (report_clear),
    .hdr_we           (hdr_we),
    .hdr_ready        (hdr_ready),
    .hdr_word         (hdr_word),
    .report_done      (report_done),
    .deadline_miss    (deadline_miss),
    .busy             (proc_busy),
    .subframe_start   (subframe_start)
  );

  // Report clock, the core clock divided by two. Only the board reset stops it, so that the
  // report table can leave a core reset on either phase. The board reset is released on a core
  // edge with the divider held, so the report clock's first edge comes a core cycle later.
  logic board_core_n;
  logic clk_report;
  logic report_enable;
  logic report_phase;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  tech_clock_divider u_report_clock (
    .clk    (clk_core),
    .rst_n  (board_core_n),
    .clk_div(clk_report),
    .enable (report_enable),
    .phase  (report_phase)
  );

  uad_report_table u_report (
    .clk_core   (clk_core),
    .clk_report (clk_report),
    .report_enable(report_enable),
    .report_phase(report_phase),
    .rst_core_n (unit_rst_n[U_REPORT]),
    .rst_board_n(board_core_n),
    .slot       (proc_seq[0]),
    .clear      (report_clear),
    .rep_we     (rep_we),
    .rep_ready  (rep_ready),
    .rep_carrier(rep_carrier),
    .rep_code   (rep_code),
    .rep_word   (rep_word),
    .hdr_we     (hdr_we),
    .hdr_ready  (hdr_ready),
    .hdr_word   (hdr_word),
    .rd_en      (rep_rd_en),
    .rd_addr    (rep_rd_addr),
    .rd_valid   (rep_rd_valid),
    .rd_data    (rep_rd_data)
  );

  // Trace capture. Report rows count once, when the report table takes them.
  uad_trace_path #(.COLS(COLS), .CHIP_CYCLES(CHIP_CYCLES)) u_trace_path (
    .clk_core           (clk_core),
    .rst_core_n         (unit_rst_n[U_TRACE]),
    .rst_board_n        (rst_board_n),
    .clk_sdram          (clk_sdram),
    .rst_sdram_n        (rst_sdram_n),
    .clk_usb            (clk_usb),
    .rst_usb_n          (usb_reset_n),
    .reg_valid          (trace_reg_valid),
    .reg_write          (trace_reg_write),
    .reg_addr           (trace_reg_addr),
    .reg_wdata          (trace_reg_wdata),
    .reg_ready          (trace_reg_ready),
    .reg_status         (trace_reg_status),
    .reg_rdata          (trace_reg_rdata),
    .read_status        (trace_read_status),
    .reads_open         (trace_reads_open),
    .raw_valid          (raw_valid),
    .raw_locked         (raw_locked),
    .raw_word           (raw_word),
    .seq                (seq),
    .subframe_start     (subframe_start),
    .lock_loss_event    (lock_loss_event),
    .framing_fault_event(framing_fault_event),
    .clock_loss_event   (clock_loss_event),
    .chan_tap_valid     (chan_tap_valid),
    .chan_tap_carrier   (chan_tap_carrier),
    .chan_tap_addr      (chan_tap_addr),
    .chan_tap_data      (chan_tap_data),
    .res_valid          (res_valid),
    .res_carrier        (res_carrier),
    .res_group          (res_group),
    .res_pos            (res_pos),
    .res_i              (res_i),
    .res_q              (res_q),
    .met_valid          (met_valid),
    .met_carrier        (met_carrier),
    .met_code           (met_code),
    .met_pos            (met_pos),
    .met_value          (met_value),
    .rep_we             (rep_we && rep_ready),
    .rep_carrier        (rep_carrier),
    .rep_code           (rep_code),
    .rep_word           (rep_word),
    .hdr_we             (hdr_we && hdr_ready),
    .rec_hold           (1'b0),
    .rdreq_valid        (rdreq_valid),
    .rdreq_ready        (rdreq_ready),
    .rdreq_addr         (rdreq_addr),
    .rdreq_count        (rdreq_count),
    .rddat_valid        (rddat_valid),
    .rddat_ready        (rddat_ready),
    .rddat_word         (rddat_word),
    .rddat_open         (rddat_open),
    .sdram_cke          (sdram_cke),
    .sdram_cs_n         (sdram_cs_n),
    .sdram_ras_n        (sdram_ras_n),
    .sdram_cas_n        (sdram_cas_n),
    .sdram_we_n         (sdram_we_n),
    .sdram_ba           (sdram_ba),
    .sdram_a            (sdram_a),
    .sdram_dqm          (sdram_dqm),
    .sdram_dq_out       (sdram_dq_out),
    .sdram_dq_oe        (sdram_dq_oe),
    .sdram_dq_in        (sdram_dq_in)
  );

  // Testbench taps
  logic unused_inputs;
  assign unused_inputs = ^{corr_done, corr_busy, lvl_valid, lvl_carrier, lvl_code, lvl_mean,
                           lvl_level, lvl_floor, lvl_effective, lvl_restart};

  // Status lights
  assign led = {proc_busy, &framed, clock_present};

endmodule
