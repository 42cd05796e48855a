// Generic technology wrappers: arithmetic divider against plain division, RAM read-first and LUT RAM
`timescale 1ps / 1ps

module tb_tech;

  localparam int NUM_W = 36;
  localparam int DEN_W = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5000 clk = !clk;

  // Divider
  logic             start = 1'b0, busy, done;
  logic [NUM_W-1:0] numerator = '0, quotient;
  logic [DEN_W-1:0] denominator = '0;

  tech_arith_divider #(.NUM_W(NUM_W), .DEN_W(DEN_W)) u_divider (.*);

  task automatic divide(input logic [NUM_W-1:0] n, input logic [DEN_W-1:0] d);
    logic [NUM_W-1:0] expected;
    int cycles = 0;
    expected = d == 0 ? '1 : n / NUM_W'(d);
    @(negedge clk) begin numerator = n; denominator = d; start = 1'b1; end
    @(negedge clk) start = 1'b0;
    while (!done && cycles < 100) begin @(negedge clk); cycles++; end
    if (!done || quotient !== expected || cycles != NUM_W) begin
      $display("ERROR: %0d / %0d gave %0d after %0d cycles, expected %0d", n, d, quotient, cycles, expected);
      errors++;
    end
  endtask

  // True dual-port RAM
  logic       en_a = 0, we_a = 0, en_b = 0, we_b = 0;
  logic [9:0] addr_a = '0, addr_b = '0;
  logic [17:0] wdata_a = '0, wdata_b = '0, rdata_a, rdata_b;

  tech_ram_dp #(.DEPTH(1024), .WIDTH(18)) u_ram (
    .clk_a(clk), .en_a, .we_a, .addr_a, .wdata_a, .rdata_a,
    .clk_b(clk), .en_b, .we_b, .addr_b, .wdata_b, .rdata_b
  );

  // LUT RAM
  logic       lut_we = 0;
  logic [3:0] lut_waddr = '0, lut_raddr = '0;
  logic [32:0] lut_wdata = '0, lut_rdata;

  tech_lutram #(.DEPTH(16), .WIDTH(33)) u_lutram (
    .clk(clk), .we(lut_we), .waddr(lut_waddr), .wdata(lut_wdata), .raddr(lut_raddr), .rdata(lut_rdata)
  );

  initial begin
    #12000 rst_n = 1'b1;

    divide(0, 1);
    divide(1000, 0);
    divide('1, 1);
    divide('1, '1);
    divide(36'd68719476735, 10'd3);
    repeat (300) divide({$urandom, $urandom}, DEN_W'($urandom));

    // Write then read-first on port A, port B sees the new word
    @(negedge clk) begin en_a = 1; we_a = 1; addr_a = 5; wdata_a = 18'h1234; end
    @(negedge clk) begin wdata_a = 18'h2ABCD; end
    @(negedge clk) begin
      if (rdata_a !== 18'h1234) begin $display("ERROR: port A not read-first (%h)", rdata_a); errors++; end
      we_a = 0; en_b = 1; addr_b = 5;
    end
    @(negedge clk) begin
      if (rdata_b !== 18'h2ABCD) begin $display("ERROR: port B read %h", rdata_b); errors++; end
      en_a = 0; en_b = 0;
    end

    // LUT RAM reads without a clock
    @(negedge clk) begin lut_we = 1; lut_waddr = 9; lut_wdata = 33'h1_2345_6789; end
    @(negedge clk) begin lut_we = 0; lut_raddr = 9; end
    #1000 if (lut_rdata !== 33'h1_2345_6789) begin $display("ERROR: LUT RAM read %h", lut_rdata); errors++; end

    $display("tb_tech: 305 divisions, %0d errors", errors);
    if (errors != 0) $fatal(1, "tb_tech FAILED");
    $display("tb_tech PASSED");
    $finish;
  end

endmodule
