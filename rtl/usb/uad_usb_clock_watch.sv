// USB clock-loss detector and the USB domain reset.
// A toggle from the USB clock is watched in the core domain, and 256 core cycles (5 us at
// 51.2 MHz) without an edge mean that the FT232H has stopped CLKOUT. The USB reset is asserted
// at once on the reset pin or a lost clock, and is released only after the USB clock has run
// for 256 cycles with both removed.
module uad_usb_clock_watch (
  input  logic clk_core,
  input  logic rst_board_n,
  input  logic clk_usb,
  input  logic rst_usb_n,
  output logic usb_reset_n
);

  localparam int LOSS_CYCLES = 256;
  localparam int CLEAN_RUN   = 256;

  // USB clock toggle, every fourth USB clock so that no level is shorter than a core period
  logic       board_usb_n;
  logic [2:0] divider;

  tech_reset_sync u_board_usb (.clk(clk_usb), .rst_n_in(rst_board_n), .rst_n_out(board_usb_n));

  always_ff @(posedge clk_usb or negedge board_usb_n) begin
    if (!board_usb_n) divider <= '0;
    else              divider <= divider + 1'b1;
  end

  // Loss detector in the core domain
  logic       board_core_n;
  logic       toggle_seen;
  logic       toggle_last;
  logic [7:0] quiet_cycles;
  logic       usb_clock_lost;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  tech_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(clk_core), .rst_n(board_core_n), .d(divider[2]), .q(toggle_seen)
  );

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) begin
      toggle_last    <= 1'b0;
      quiet_cycles   <= '0;
      usb_clock_lost <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) begin
        quiet_cycles   <= '0;
        usb_clock_lost <= 1'b0;
      end else if (quiet_cycles != 8'(LOSS_CYCLES - 1)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        usb_clock_lost <= 1'b1;
      end
    end
  end

  // Reset request, one flop so that the reset into the USB domain cannot glitch
  logic request;

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) request <= 1'b1;
    else               request <= usb_clock_lost;
  end

  // Clean run in the USB domain
  logic       request_usb_n;
  logic [8:0] clean_cycles;

  tech_reset_sync u_request_usb (
    .clk(clk_usb), .rst_n_in(rst_usb_n & ~request), .rst_n_out(request_usb_n)
  );

  always_ff @(posedge clk_usb or negedge request_usb_n) begin
    if (!request_usb_n) begin
      clean_cycles <= '0;
      usb_reset_n  <= 1'b0;
    end else if (clean_cycles != 9'(CLEAN_RUN)) begin
      clean_cycles <= clean_cycles + 1'b1;
      usb_reset_n  <= clean_cycles == 9'(CLEAN_RUN - 1);
    end
  end

endmodule
