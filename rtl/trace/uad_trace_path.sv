// Trace path: core side with its record crossing, and the SDRAM side with the part's pins
module uad_trace_path #(
  parameter int COLS        = 4,
  parameter int CHIP_CYCLES = 44
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       rst_board_n,
  input  logic                       clk_sdram,
  input  logic                       rst_sdram_n,
  input  logic                       clk_usb,
  input  logic                       rst_usb_n,

  // Registers 0x0040 to 0x004F
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [3:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ready,
  output logic [1:0]                 reg_status,
  output logic [31:0]                reg_rdata,

  output logic [1:0]                 read_status,
  input  logic                       reads_open,

  // Link words in the core domain
  input  logic [7:0]                 raw_valid,
  input  logic [7:0]                 raw_locked,
  input  logic [7:0][31:0]           raw_word,

  // Time and events
  input  logic [31:0]                seq,
  input  logic                       subframe_start,
  input  logic [7:0]                 lock_loss_event,
  input  logic [7:0]                 framing_fault_event,
  input  logic [1:0]                 clock_loss_event,

  // Probe taps
  input  logic [7:0]                 chan_tap_valid,
  input  logic [7:0][1:0]            chan_tap_carrier,
  input  logic [7:0][9:0]            chan_tap_addr,
  input  logic [7:0][17:0]           chan_tap_data,
  input  logic                       res_valid,
  input  logic [1:0]                 res_carrier,
  input  logic [2:0]                 res_group,
  input  logic [9:0]                 res_pos,
  input  logic [COLS-1:0][7:0][15:0] res_i,
  input  logic [COLS-1:0][7:0][15:0] res_q,
  input  logic                       met_valid,
  input  logic [1:0]                 met_carrier,
  input  logic [2:0]                 met_code,
  input  logic [9:0]                 met_pos,
  input  logic [35:0]                met_value,
  input  logic                       rep_we,
  input  logic [1:0]                 rep_carrier,
  input  logic [2:0]                 rep_code,
  input  logic [3:0][31:0]           rep_word,
  input  logic                       hdr_we,

  // Holds the record port as a busy SDRAM side would, for the trace testbench
  input  logic                       rec_hold,

  // Trace reads from the USB bridge
  input  logic                       rdreq_valid,
  output logic                       rdreq_ready,
  input  logic [22:0]                rdreq_addr,
  input  logic [15:0]                rdreq_count,
  output logic                       rddat_valid,
  input  logic                       rddat_ready,
  output logic [31:0]                rddat_word,
  output logic                       rddat_open,

  // SDRAM pins
  output logic                       sdram_cke,
  output logic                       sdram_cs_n,
  output logic                       sdram_ras_n,
  output logic                       sdram_cas_n,
  output logic                       sdram_we_n,
  output logic [1:0]                 sdram_ba,
  output logic [11:0]                sdram_a,
  output logic [3:0]                 sdram_dqm,
  output logic [31:0]                sdram_dq_out,
  output logic                       sdram_dq_oe,
  input  logic [31:0]                sdram_dq_in
);

  localparam int SNAP_W = 94;

  // Record stream and status snapshot between the two sides
  logic              rec_valid;
  logic              rec_ready;
  logic              rec_valid_held;
  logic              rec_ready_held;
  logic [63:0]       rec_data;
  logic [7:0]        rec_tag;
  logic              rec_open;
  logic [SNAP_W-1:0] sdram_status;
  logic              sdram_status_valid;

  assign rec_valid_held = rec_valid && !rec_hold;
  assign rec_ready_held = rec_ready && !rec_hold;

  uad_trace #(.COLS(COLS), .CHIP_CYCLES(CHIP_CYCLES), .SNAP_W(SNAP_W)) u_trace (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_board_n        (rst_board_n),
    .clk_sdram          (clk_sdram),
    .rst_sdram_n        (rst_sdram_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_status         (reg_status),
    .reg_rdata          (reg_rdata),
    .read_status        (read_status),
    .reads_open         (reads_open),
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
    .rep_we             (rep_we),
    .rep_carrier        (rep_carrier),
    .rep_code           (rep_code),
    .rep_word           (rep_word),
    .hdr_we             (hdr_we),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready_held),
    .rec_data           (rec_data),
    .rec_tag            (rec_tag),
    .rec_open           (rec_open),
    .sdram_status       (sdram_status),
    .sdram_status_valid (sdram_status_valid)
  );

  uad_sdram_trace #(.SNAP_W(SNAP_W)) u_sdram_trace (
    .clk_sdram         (clk_sdram),
    .rst_sdram_n       (rst_sdram_n),
    .rst_board_n       (rst_board_n),
    .clk_usb           (clk_usb),
    .rst_usb_n         (rst_usb_n),
    .rec_valid         (rec_valid_held),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_tag           (rec_tag),
    .rec_open          (rec_open),
    .sdram_status      (sdram_status),
    .sdram_status_valid(sdram_status_valid),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_count       (rdreq_count),
    .rddat_valid       (rddat_valid),
    .rddat_ready       (rddat_ready),
    .rddat_word        (rddat_word),
    .rddat_open        (rddat_open),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_oe       (sdram_dq_oe),
    .sdram_dq_in       (sdram_dq_in)
  );

endmodule
