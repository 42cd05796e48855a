// Clock watch: loss detector for a clock that may stop, and the reset of the domain it clocks.
// A divider toggles its top bit every fourth watched clock, and LOSS_CYCLES core cycles without
// an edge of it mean that the clock is lost. The domain reset is asserted at once on a board
// reset, a lost clock, the host request or the reset pin, and it is released only after the
// watched clock has run for CLEAN_RUN cycles with all of them removed. Half way to the loss the
// watched domain is told to hold, so that it takes no data after a restart until the core has
// either seen the clock again or declared it lost. A link group's speed bridge and the USB
// domain each use one.
module uad_clock_watch #(
  parameter int LOSS_CYCLES = 64,
  parameter int CLEAN_RUN   = 1024
) (
  input  logic clk_core,
  input  logic rst_board_n,
  input  logic clk_watched,
  input  logic rst_pin_n,
  input  logic host_reset,
  output logic clock_lost,
  output logic loss_edge,
  output logic domain_hold,
  output logic domain_rst_n
);

  localparam int QUIET_W     = $clog2(LOSS_CYCLES + 1);
  localparam int HOLD_CYCLES = LOSS_CYCLES / 2;
  localparam int CLEAN_W = $clog2(CLEAN_RUN + 1);

  // Watched clock toggle. Each level lasts four watched clocks, longer than a core period,
  // so the sampling never misses one.
  logic       board_watched_n;
  logic [2:0] divider;

  tech_reset_sync u_board_watched (.clk(clk_watched), .rst_n_in(rst_board_n), .rst_n_out(board_watched_n));

  always_ff @(posedge clk_watched or negedge board_watched_n) begin
    if (!board_watched_n) divider <= '0;
    else                  divider <= divider + 1'b1;
  end

  // Loss detector. It runs on the board reset only: a core reset while the clock is stopped
  // must not report the clock present for LOSS_CYCLES cycles and raise a second loss event.
  logic               board_core_n;
  logic               toggle_seen;
  logic               toggle_last;
  logic [QUIET_W-1:0] quiet_cycles;
  logic               hold;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  tech_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(clk_core), .rst_n(board_core_n), .d(divider[2]), .q(toggle_seen)
  );

  assign loss_edge = toggle_seen == toggle_last && quiet_cycles == QUIET_W'(LOSS_CYCLES - 1);

  // The loss can be declared up to four watched clocks and the synchronizer after the clock has
  // returned. The hold covers that time: it is set half way to the loss and cleared by the first
  // toggle, or after a loss by the second, when the reset request has already been raised.
  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) begin
      toggle_last  <= 1'b0;
      quiet_cycles <= '0;
      clock_lost   <= 1'b0;
      hold         <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) begin
        quiet_cycles <= '0;
        clock_lost   <= 1'b0;
        if (!clock_lost) hold <= 1'b0;
      end else if (quiet_cycles != QUIET_W'(LOSS_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
        if (quiet_cycles == QUIET_W'(HOLD_CYCLES - 1)) hold <= 1'b1;
        if (loss_edge) clock_lost <= 1'b1;
      end
    end
  end

  // The hold is synchronized both ways. An asynchronous set would reach a running domain at any
  // point of its clock, for a stop that ends just before the hold is raised.
  tech_sync #(.WIDTH(1)) u_hold_sync (
    .clk(clk_watched), .rst_n(board_watched_n), .d(hold), .q(domain_hold)
  );

  // Reset request, one flop so that the reset into the watched domain cannot glitch.
  // A core reset leaves it alone.
  logic request;

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) request <= 1'b1;
    else               request <= clock_lost || host_reset;
  end

  // Clean run in the watched domain
  logic               request_watched_n;
  logic [CLEAN_W-1:0] clean_cycles;

  tech_reset_sync u_request_watched (
    .clk(clk_watched), .rst_n_in(rst_pin_n && !request), .rst_n_out(request_watched_n)
  );

  always_ff @(posedge clk_watched or negedge request_watched_n) begin
    if (!request_watched_n) begin
      clean_cycles <= '0;
      domain_rst_n <= 1'b0;
    end else if (clean_cycles != CLEAN_W'(CLEAN_RUN)) begin
      clean_cycles <= clean_cycles + 1'b1;
      domain_rst_n <= clean_cycles == CLEAN_W'(CLEAN_RUN - 1);
    end
  end

endmodule
