// Report table: two slots selected by SEQ parity, one 128-bit row per report entry
//
// Each slot holds the header in row 0 and the entry of (carrier c, code k) in row 4 + 8c + k, so a
// host offset o inside the slot lands in row o[6:2], word o[1:0]. The resolver writes a whole entry
// per cycle and the sequencer writes the header row after the last entry. Rows that were not written
// since the slot was cleared at the start of processing read as zero, which covers disabled carriers
// and keeps h0 at zero while a slot is being rebuilt.
module uad_report_table (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_board_n,

  input  logic              slot,
  input  logic              clear,

  input  logic              rep_we,
  input  logic [1:0]        rep_carrier,
  input  logic [2:0]        rep_code,
  input  logic [3:0][31:0]  rep_word,

  input  logic              hdr_we,
  input  logic [3:0][31:0]  hdr_word,

  input  logic              rd_en,
  input  logic [8:0]        rd_addr,
  output logic [31:0]       rd_data
);

  localparam int ROWS = 32;

  logic [1:0][ROWS-1:0] row_valid;
  logic [4:0]           write_row;
  logic                 write_enable;
  logic [127:0]         write_data;

  // Write port
  always_comb begin
    write_enable = rep_we | hdr_we;
    if (rep_we) begin
      write_row  = 5'd4 + {rep_carrier, rep_code};
      write_data = rep_word;
    end else begin
      write_row  = 5'd0;
      write_data = hdr_word;
    end
  end

  // Reports outlive a core reset like the RAM behind them, so only power-on clears them
  always_ff @(posedge clk_core or negedge rst_board_n) begin
    if (!rst_board_n) begin
      row_valid <= '0;
    end else begin
      if (clear) row_valid[slot] <= '0;
      if (write_enable) row_valid[slot][write_row] <= 1'b1;
    end
  end

  // Read port
  logic [127:0] read_row;
  logic [1:0]   read_word;
  logic         read_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word  <= '0;
      read_valid <= 1'b0;
    end else if (rd_en) begin
      read_word  <= rd_addr[1:0];
      read_valid <= row_valid[rd_addr[8]][rd_addr[6:2]] & ~rd_addr[7];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tech_ram_dp #(.DEPTH(2 * ROWS), .WIDTH(128)) u_ram (
    .clk_a  (clk_core),
    .en_a   (write_enable),
    .we_a   (write_enable),
    .addr_a ({slot, write_row}),
    .wdata_a(write_data),
    .rdata_a(),
    .clk_b  (clk_core),
    .en_b   (rd_en),
    .we_b   (1'b0),
    .addr_b ({rd_addr[8], rd_addr[6:2]}),
    .wdata_b('0),
    .rdata_b(read_row)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign rd_data = read_valid ? read_row[32*read_word +: 32] : 32'd0;

endmodule
