// FPGA top level on the LFE5U-85F: clocks, resets and I/O cells around the generic core
module uad_fpga_top (
  // Board
  input  logic        clk_ref,
  input  logic        board_reset_n,
  output logic        report_irq,
  output logic [3:0]  led,

  // Link groups, P side of each LVDS pair
  input  logic [1:0]  link_clk_p,
  input  logic [7:0]  link_data_p,

  // USB FIFO
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // Clocks
  logic clk_sdram;
  logic clk_core;
  logic sdram_locked;
  logic core_locked;

  uad_fpga_clocks u_clocks (
    .clk_ref       (clk_ref),
    .clk_sdram     (clk_sdram),
    .clk_core      (clk_core),
    .sdram_locked  (sdram_locked),
    .core_locked   (core_locked)
  );

  // Power-on and board reset. The flops start at zero after configuration, so the board reset
  // stays asserted for four reference cycles after power-on.
  logic [3:0] power_on;
  logic       rst_board_n;

  always_ff @(posedge clk_ref or negedge board_reset_n) begin
    if (!board_reset_n) power_on <= '0;
    else                power_on <= {power_on[2:0], 1'b1};
  end

  assign rst_board_n = power_on[3];

  // Core and I/O cell signals
  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic [31:0] sdram_dq_in;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;

  uad_core #(.COLS(4), .W(141), .CHIP_CYCLES(44)) u_core (
    .clk_core    (clk_core),
    .clk_sdram   (clk_sdram),
    .clk_usb     (usb_clkout),
    .link_clk    (link_clk_p),
    .rst_board_n (rst_board_n),
    .rst_core_n  (rst_board_n & core_locked),
    .rst_sdram_n (rst_board_n & sdram_locked),
    .rst_usb_n   (rst_board_n),
    .link_data   (link_data_p),
    .usb_data_in (usb_data_in),
    .usb_data_out(usb_data_out),
    .usb_data_oe (usb_data_oe),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_siwu_n  (usb_siwu_n),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq_in (sdram_dq_in),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe (sdram_dq_oe),
    .irq         (report_irq),
    .led         (led)
  );

  // SDRAM clock forwarded inverted through an output DDR cell. The part's rising edge then falls
  // half a cycle after the I/O cell registers launch commands and write data.
  ODDRX1F u_sdram_clk (
    .SCLK(clk_sdram),
    .RST (1'b0),
    .D0  (1'b0),
    .D1  (1'b1),
    .Q   (sdram_clk)
  );

  // Bidirectional cells
  for (genvar i = 0; i < 8; i++) begin : g_usb_d
    BB u_pad (.I(usb_data_out[i]), .T(~usb_data_oe), .O(usb_data_in[i]), .B(usb_d[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    BB u_pad (.I(sdram_dq_out[i]), .T(~sdram_dq_oe), .O(sdram_dq_in[i]), .B(sdram_dq[i]));
  end

endmodule
