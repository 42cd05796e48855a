// One link group: four receivers on a forwarded clock, their FIFOs into the core,
// the framers and the speed bridge (a clock watch) that resets the group on its own
module uad_link_group #(
  parameter int CHIP_CYCLES = 44
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_board_n,
  input  logic             link_clk,
  input  logic [3:0]       link_pad,
  input  logic             host_group_reset,

  output logic             clock_present,
  output logic [3:0]       locked,
  output logic [3:0]       framed,
  output logic [3:0]       pending,
  output logic [3:0]       lock_loss_event,
  output logic [3:0]       framing_fault_event,
  output logic             clock_loss_event,

  output logic [3:0]       smp_valid,
  output logic [3:0]       smp_sf,
  output logic [3:0][11:0] smp_i,
  output logic [3:0][11:0] smp_q,
  output logic [3:0][14:0] smp_n,

  // Every word leaving the link FIFOs, for trace capture
  output logic [3:0]       raw_valid,
  output logic [3:0]       raw_locked,
  output logic [3:0][31:0] raw_word
);

  // Speed bridge: clock-loss detector and group reset
  logic group_rst_n;
  logic group_hold;
  logic clock_lost;
  logic loss_edge;

  // Clock lost after 1.25 us without a toggle, rounded up to whole core cycles
  localparam int LOSS_CYCLES = (16 * CHIP_CYCLES + 9) / 10;

  uad_clock_watch #(.LOSS_CYCLES(LOSS_CYCLES), .CLEAN_RUN(1024)) u_bridge (
    .clk_core    (clk_core),
    .rst_board_n (rst_board_n),
    .clk_watched (link_clk),
    .rst_pin_n   (1'b1),
    .host_reset  (host_group_reset),
    .clock_lost  (clock_lost),
    .loss_edge   (loss_edge),
    .domain_hold (group_hold),
    .domain_rst_n(group_rst_n)
  );

  assign clock_present = !clock_lost;

  // The event goes to the core, so it follows the core reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) clock_loss_event <= 1'b0;
    else             clock_loss_event <= loss_edge;
  end

  for (genvar a = 0; a < 4; a++) begin : g_link
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_locked;
    logic        entry_valid;
    logic [32:0] entry;
    logic        fifo_open;

    uad_link_rx u_rx (
      .link_clk   (link_clk),
      .rst_n      (group_rst_n),
      .pad        (link_pad[a]),
      .word_valid (word_valid),
      .word_data  (word_data),
      .word_locked(word_locked)
    );

    // Words that arrive while the FIFO is closed or full, or while the speed bridge holds the
    // group, are dropped, and the framer sees the gap as a closed FIFO or as a sample count that
    // no longer fits.
    // A stopped link clock cannot close the FIFO from the write side, so the framer
    // also treats a lost clock as a closed FIFO.
    /* verilator lint_off PINCONNECTEMPTY */
    uad_cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) u_fifo (
      .rst_board_n(rst_board_n),
      .wr_clk     (link_clk),
      .wr_rst_n   (group_rst_n),
      .wr_valid   (word_valid && !group_hold),
      .wr_data    ({word_locked, word_data}),
      .wr_ready   (),
      .wr_open    (),
      .rd_clk     (clk_core),
      .rd_rst_n   (rst_core_n),
      .rd_valid   (entry_valid),
      .rd_data    (entry),
      .rd_ready   (1'b1),
      .rd_open    (fifo_open)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign raw_valid[a]  = entry_valid;
    assign raw_locked[a] = entry[32];
    assign raw_word[a]   = entry[31:0];

    uad_link_framer u_framer (
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .entry_valid        (entry_valid),
      .entry_locked       (entry[32]),
      .entry_word         (entry[31:0]),
      .fifo_open          (fifo_open && clock_present),
      .locked             (locked[a]),
      .framed             (framed[a]),
      .pending            (pending[a]),
      .lock_loss_event    (lock_loss_event[a]),
      .framing_fault_event(framing_fault_event[a]),
      .smp_valid          (smp_valid[a]),
      .smp_sf             (smp_sf[a]),
      .smp_i              (smp_i[a]),
      .smp_q              (smp_q[a]),
      .smp_n              (smp_n[a])
    );
  end

endmodule
