// Simple dual-port RAM, one write and one read port, one cycle read latency
module tech_ram_sdp #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 18
) (
  input  logic                     clk_w,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,

  input  logic                     clk_r,
  input  logic                     en_r,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk_w) begin
    if (we) mem[waddr] <= wdata;
  end

  // A read of the address being written in the same cycle returns the old word
  always_ff @(posedge clk_r) begin
    if (en_r) rdata <= mem[raddr];
  end

endmodule
