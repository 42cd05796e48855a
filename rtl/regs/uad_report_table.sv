// Report table: two slots selected by SEQ parity, one 128-bit row per report entry
//
// Each slot holds the header in row 0 and the entry of (carrier c, code k) in row 4 + 8c + k, so a
// host offset o inside the slot lands in row o[6:2], word o[1:0]. The table runs on the report clock,
// the core clock divided by two. Writes, clears and reads from the core are loaded into launch
// registers only at a phase edge and held to the next one, and read data comes back at a phase edge.
// Rows not written since their slot was cleared read as zero, which keeps h0 at zero during a rebuild.
module uad_report_table (
  input  logic              clk_core,
  input  logic              clk_report,
  input  logic              report_enable,
  input  logic              report_phase,
  input  logic              rst_core_n,
  input  logic              rst_board_n,

  input  logic              slot,
  input  logic              clear,

  input  logic              rep_we,
  output logic              rep_ready,
  input  logic [1:0]        rep_carrier,
  input  logic [2:0]        rep_code,
  input  logic [3:0][31:0]  rep_word,

  input  logic              hdr_we,
  output logic              hdr_ready,
  input  logic [3:0][31:0]  hdr_word,

  input  logic              rd_en,
  input  logic [8:0]        rd_addr,
  output logic              rd_valid,
  output logic [31:0]       rd_data
);

  localparam int ROWS = 32;

  // The core reset reaches the report clock domain only at a phase edge, half a report clock
  // cycle away from its edges. Released with the core reset itself, it could land on a report
  // clock edge.
  logic report_rst_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)       report_rst_n <= 1'b0;
    else if (report_phase) report_rst_n <= 1'b1;
  end

  // Core side
  logic launch;

  assign launch    = report_phase && report_rst_n;
  assign rep_ready = launch;
  assign hdr_ready = launch && !rep_we;

  logic         clear_pending;
  logic         read_pending;
  logic         launch_clear;
  logic         launch_write;
  logic         launch_read;
  logic         launch_slot;
  logic [4:0]   launch_row;
  logic [8:0]   launch_addr;
  logic [127:0] launch_data;

  // Clear and read requests are single pulses, so they wait here for the next launch
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_pending <= 1'b0;
      read_pending  <= 1'b0;
      launch_clear  <= 1'b0;
      launch_write  <= 1'b0;
      launch_read   <= 1'b0;
    end else begin
      clear_pending <= (clear_pending || clear) && !launch;
      read_pending  <= (read_pending || rd_en) && !launch;

      if (launch) begin
        launch_clear <= clear_pending || clear;
        launch_write <= rep_we || hdr_we;
        launch_read  <= read_pending || rd_en;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      launch_slot <= slot;
      launch_row  <= rep_we ? 5'd4 + {rep_carrier, rep_code} : 5'd0;
      launch_addr <= rd_addr;
      launch_data <= rep_we ? rep_word : hdr_word;
    end
  end

  // Report clock domain. Reports outlive a core reset like the RAM behind them, so only power-on
  // clears the row flags.
  logic [1:0][ROWS-1:0] row_valid;

  always_ff @(posedge clk_report or negedge rst_board_n) begin
    if (!rst_board_n) begin
      row_valid <= '0;
    end else if (report_enable) begin
      if (launch_clear) row_valid[launch_slot] <= '0;
      if (launch_write) row_valid[launch_slot][launch_row] <= 1'b1;
    end
  end

  logic [127:0] read_row;
  logic [1:0]   read_word;
  logic         read_valid;

  always_ff @(posedge clk_report or negedge report_rst_n) begin
    if (!report_rst_n) read_valid <= 1'b0;
    else if (report_enable && launch_read)
      read_valid <= row_valid[launch_addr[8]][launch_addr[6:2]] & ~launch_addr[7];
  end

  always_ff @(posedge clk_report) begin
    if (report_enable && launch_read) read_word <= launch_addr[1:0];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tech_ram_dp #(.DEPTH(2 * ROWS), .WIDTH(128)) u_ram (
    .clk_a  (clk_report),
    .en_a   (report_enable && launch_write),
    .we_a   (launch_write),
    .addr_a ({launch_slot, launch_row}),
    .wdata_a(launch_data),
    .rdata_a(),
    .clk_b  (clk_report),
    .en_b   (report_enable && launch_read),
    .we_b   (1'b0),
    .addr_b ({launch_addr[8], launch_addr[6:2]}),
    .wdata_b('0),
    .rdata_b(read_row)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data, sampled at the phase edge that ends the launch's report clock cycle
  logic [31:0] report_rdata;

  assign report_rdata = read_valid ? read_row[32*read_word +: 32] : 32'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) rd_valid <= 1'b0;
    else             rd_valid <= report_phase && launch_read;
  end

  always_ff @(posedge clk_core) begin
    if (report_phase && launch_read) rd_data <= report_rdata;
  end

endmodule
