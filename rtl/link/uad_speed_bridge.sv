// Speed bridge of one link group: clock-loss detector and the group reset.
// A toggle from the link clock is watched in the core domain, and 64 core cycles
// without an edge mean the clock is lost. The group reset is asserted at once on a
// board reset, a lost clock or the host bit, and is released only after the link
// clock has run for 1024 cycles with the request removed.
module uad_speed_bridge (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_board_n,
  input  logic link_clk,
  input  logic host_group_reset,
  output logic clock_present,
  output logic clock_loss_event,
  output logic group_rst_n
);

  localparam int LOSS_CYCLES = 64;
  localparam int CLEAN_RUN   = 1024;

  // Link clock toggle. It changes every fourth link clock, so that each level lasts
  // longer than a core clock period and is never missed by the sampling.
  logic       board_link_n;
  logic [2:0] divider;

  tech_reset_sync u_board_link (.clk(link_clk), .rst_n_in(rst_board_n), .rst_n_out(board_link_n));

  always_ff @(posedge link_clk or negedge board_link_n) begin
    if (!board_link_n) divider <= '0;
    else divider <= divider + 1'b1;
  end

  // Clock-loss detector. It runs on the board reset only: a core reset while the clock is stopped
  // must not report the clock present for 64 cycles and raise the loss event a second time.
  logic       board_core_n;
  logic       toggle_seen;
  logic       toggle_last;
  logic [6:0] quiet_cycles;
  logic       lost;
  logic       lost_edge;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  tech_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(clk_core), .rst_n(board_core_n), .d(divider[2]), .q(toggle_seen)
  );

  assign lost_edge = toggle_seen == toggle_last && quiet_cycles == 7'(LOSS_CYCLES - 1);

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) begin
      toggle_last  <= 1'b0;
      quiet_cycles <= '0;
      lost         <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) begin
        quiet_cycles <= '0;
        lost         <= 1'b0;
      end else if (quiet_cycles != 7'(LOSS_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
        if (lost_edge) lost <= 1'b1;
      end
    end
  end

  // The event goes to the core, so it follows the core reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) clock_loss_event <= 1'b0;
    else             clock_loss_event <= lost_edge;
  end

  assign clock_present = !lost;

  // Group reset request, one flop so that the reset into the link domain cannot glitch.
  // It runs on the board reset only, so that a core reset leaves the group alone.
  logic request;

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) request <= 1'b1;
    else request <= lost || host_group_reset;
  end

  // Clean run in the link domain
  logic        request_link_n;
  logic [10:0] clean_cycles;

  tech_reset_sync u_request_link (.clk(link_clk), .rst_n_in(!request), .rst_n_out(request_link_n));

  always_ff @(posedge link_clk or negedge request_link_n) begin
    if (!request_link_n) begin
      clean_cycles <= '0;
      group_rst_n  <= 1'b0;
    end else if (clean_cycles != 11'(CLEAN_RUN)) begin
      clean_cycles <= clean_cycles + 1'b1;
      group_rst_n  <= clean_cycles == 11'(CLEAN_RUN - 1);
    end
  end

endmodule
