// The FPGA clock module alone, with a counter on each output clock and the locks on pins
module pll_check (
  input  logic       clk_ref,
  output logic [3:0] led
);

  logic clk_sdram;
  logic clk_core;
  logic sdram_locked;
  logic core_locked;

  uad_fpga_clocks u_clocks (
    .clk_ref      (clk_ref),
    .clk_sdram    (clk_sdram),
    .clk_core     (clk_core),
    .sdram_locked (sdram_locked),
    .core_locked  (core_locked)
  );

  logic [7:0] sdram_count;
  logic [7:0] core_count;

  always_ff @(posedge clk_sdram) sdram_count <= sdram_count + 8'd1;
  always_ff @(posedge clk_core)  core_count  <= core_count + 8'd1;

  assign led = {core_count[7], sdram_count[7], core_locked, sdram_locked};

endmodule
