// SDRAM side of trace capture: block writer, read path and controller on clk_sdram
module uad_sdram_trace #(
  parameter int SNAP_W         = 94,
  parameter int POWERUP_CYCLES = 10_050,
  parameter int REFRESH_CYCLES = 780
) (
  input  logic              clk_sdram,
  input  logic              rst_sdram_n,
  input  logic              rst_board_n,
  input  logic              clk_usb,
  input  logic              rst_usb_n,

  input  logic              rec_valid,
  output logic              rec_ready,
  input  logic [63:0]       rec_data,
  input  logic [7:0]        rec_tag,
  input  logic              rec_open,
  output logic [SNAP_W-1:0] sdram_status,
  output logic              sdram_status_valid,

  input  logic              rdreq_valid,
  output logic              rdreq_ready,
  input  logic [22:0]       rdreq_addr,
  input  logic [15:0]       rdreq_count,
  output logic              rddat_valid,
  input  logic              rddat_ready,
  output logic [31:0]       rddat_word,
  output logic              rddat_open,

  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [11:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic              sdram_dq_oe,
  input  logic [31:0]       sdram_dq_in
);

  logic rst_n;

  tech_reset_sync u_reset (.clk(clk_sdram), .rst_n_in(rst_sdram_n), .rst_n_out(rst_n));

  // Controller
  logic        ready;
  logic        wjob_valid, wjob_take;
  logic [14:0] wjob_block;
  logic [8:0]  wjob_len;
  logic [3:0]  wjob_tag;
  logic        wdata_req;
  logic [3:0]  wdata_tag;
  logic [7:0]  wdata_index;
  logic [31:0] wdata;
  logic        wdone;
  logic [3:0]  wdone_tag;
  logic [8:0]  wdone_len;
  logic        rjob_valid, rjob_take;
  logic [22:0] rjob_addr;
  logic [8:0]  rjob_len;
  logic        rdata_valid;
  logic [31:0] rdata;

  uad_sdram_ctrl #(
    .POWERUP_CYCLES(POWERUP_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES)
  ) u_ctrl (
    .clk         (clk_sdram),
    .rst_n       (rst_n),
    .ready       (ready),
    .wjob_valid  (wjob_valid),
    .wjob_take   (wjob_take),
    .wjob_block  (wjob_block),
    .wjob_len    (wjob_len),
    .wjob_tag    (wjob_tag),
    .wdata_req   (wdata_req),
    .wdata_tag   (wdata_tag),
    .wdata_index (wdata_index),
    .wdata       (wdata),
    .wdone       (wdone),
    .wdone_tag   (wdone_tag),
    .wdone_len   (wdone_len),
    .rjob_valid  (rjob_valid),
    .rjob_take   (rjob_take),
    .rjob_addr   (rjob_addr),
    .rjob_len    (rjob_len),
    .rdata_valid (rdata_valid),
    .rdata       (rdata),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe (sdram_dq_oe),
    .sdram_dq_in (sdram_dq_in)
  );

  // Block writer
  logic [1:0]  state;
  logic        full;
  logic        wrapped;
  logic [15:0] blocks;
  logic [14:0] start_block;
  logic [14:0] trig_block;
  logic [31:0] words;
  logic [10:0] arm_id;

  uad_sdram_writer u_writer (
    .clk        (clk_sdram),
    .rst_n      (rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_tag    (rec_tag),
    .rec_open   (rec_open),
    .wjob_valid (wjob_valid),
    .wjob_take  (wjob_take),
    .wjob_block (wjob_block),
    .wjob_len   (wjob_len),
    .wjob_tag   (wjob_tag),
    .wdata_req  (wdata_req),
    .wdata_tag  (wdata_tag),
    .wdata_index(wdata_index),
    .wdata      (wdata),
    .wdone      (wdone),
    .wdone_tag  (wdone_tag),
    .wdone_len  (wdone_len),
    .state      (state),
    .full       (full),
    .wrapped    (wrapped),
    .blocks     (blocks),
    .start_block(start_block),
    .trig_block (trig_block),
    .words      (words),
    .arm_id     (arm_id)
  );

  // Read path
  uad_sdram_reader u_reader (
    .clk         (clk_sdram),
    .rst_n       (rst_n),
    .rst_sdram_n (rst_sdram_n),
    .rst_board_n (rst_board_n),
    .clk_usb     (clk_usb),
    .rst_usb_n   (rst_usb_n),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_addr  (rdreq_addr),
    .rdreq_count (rdreq_count),
    .rddat_valid (rddat_valid),
    .rddat_ready (rddat_ready),
    .rddat_word  (rddat_word),
    .rddat_open  (rddat_open),
    .rjob_valid  (rjob_valid),
    .rjob_take   (rjob_take),
    .rjob_addr   (rjob_addr),
    .rjob_len    (rjob_len),
    .rdata_valid (rdata_valid),
    .rdata       (rdata)
  );

  // Status snapshot every 16 cycles, fields from the LSB: ready, state, full, wrapped, blocks,
  // start block, trigger block, words, and the epoch, armed flag and capture number of the last ARM
  logic [3:0] snapshot_count;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_count     <= '0;
      sdram_status_valid <= 1'b0;
    end else begin
      snapshot_count     <= snapshot_count + 1'b1;
      sdram_status_valid <= snapshot_count == '1;
    end
  end

  // Read only with sdram_status_valid
  always_ff @(posedge clk_sdram) begin
    if (snapshot_count == '1)
      sdram_status <= SNAP_W'({arm_id, words, trig_block, start_block, blocks, wrapped, full, state, ready});
  end

endmodule
