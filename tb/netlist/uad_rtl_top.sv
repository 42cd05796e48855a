// RTL core behind the same pins as uad_netlist_top, so that the netlist case can run on the RTL
module uad_netlist_top (
  input  logic        clk_ref,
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

  output logic        sdram_clk,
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

  assign sdram_clk = ~clk_sdram;

  uad_core #(.COLS(4), .W(141), .CHIP_CYCLES(44)) u_core (
    .clk_core      (clk_core),
    .clk_sdram     (clk_sdram),
    .clk_usb       (clk_usb),
    .link_clk      (link_clk),
    .rst_board_n   (rst_board_n),
    .rst_core_n    (rst_core_n),
    .rst_sdram_n   (rst_sdram_n),
    .rst_usb_n     (rst_usb_n),
    .link_data     (link_data),
    .usb_data_in   (usb_data_in),
    .usb_data_out  (usb_data_out),
    .usb_data_oe   (usb_data_oe),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_in   (sdram_dq_in),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .irq           (irq),
    .led           (led)
  );

endmodule
