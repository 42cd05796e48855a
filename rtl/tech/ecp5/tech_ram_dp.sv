// True dual-port RAM on DP16KD block RAM, read-first on each port, one cycle read latency
module tech_ram_dp #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 18
) (
  input  logic                     clk_a,
  input  logic                     en_a,
  input  logic                     we_a,
  input  logic [$clog2(DEPTH)-1:0] addr_a,
  input  logic [WIDTH-1:0]         wdata_a,
  output logic [WIDTH-1:0]         rdata_a,

  input  logic                     clk_b,
  input  logic                     en_b,
  input  logic                     we_b,
  input  logic [$clog2(DEPTH)-1:0] addr_b,
  input  logic [WIDTH-1:0]         wdata_b,
  output logic [WIDTH-1:0]         rdata_b
);

  // Both ports write the array, each on its own clock
  /* verilator lint_off MULTIDRIVEN */
  (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk_a) begin
    if (en_a) begin
      rdata_a <= mem[addr_a];
      if (we_a) mem[addr_a] <= wdata_a;
    end
  end

  always_ff @(posedge clk_b) begin
    if (en_b) begin
      rdata_b <= mem[addr_b];
      if (we_b) mem[addr_b] <= wdata_b;
    end
  end

endmodule
