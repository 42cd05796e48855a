// Report table with its clock divider, as one unit for out-of-context timing
module report_ooc (
  input  logic              clk_core,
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

  logic clk_report, report_enable, report_phase;

  tech_clock_divider u_report_clock (
    .clk(clk_core), .rst_n(rst_board_n), .clk_div(clk_report), .enable(report_enable), .phase(report_phase)
  );

  uad_report_table u_report (.*);

endmodule
