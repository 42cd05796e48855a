// Four-state run of one link group: no unknown control output after reset
`timescale 1ps / 1ps

module tb_link_xcheck;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_board_n = 1'b0;
  logic link_clk = 1'b0;
  logic [3:0] link_pad = 4'h0;
  logic host_group_reset = 1'b0;

  logic        clock_present, clock_loss_event;
  logic [3:0]  locked, framed, pending, lock_loss_event, framing_fault_event;
  logic [3:0]  smp_valid, smp_sf;
  logic [3:0][11:0] smp_i, smp_q;
  logic [3:0][14:0] smp_n;
  logic [3:0]  raw_valid, raw_locked;
  logic [3:0][31:0] raw_word;

  uad_link_group dut (.*);

  always #8878 clk_core = !clk_core;

  // Idle words on all four pads, MSB first, earlier bit on the rising edge
  logic [31:0] pattern = 32'h1ACF_FC1D;
  integer bit_index = 31;

  initial forever begin
    link_pad = {4{pattern[bit_index]}};
    bit_index = bit_index == 0 ? 31 : bit_index - 1;
    #2083 link_clk = 1'b1;
    #2083;
    link_pad = {4{pattern[bit_index]}};
    bit_index = bit_index == 0 ? 31 : bit_index - 1;
    #2083 link_clk = 1'b0;
    #2084;
  end

  integer errors = 0;
  integer checks = 0;
  logic   checking = 1'b0;

  // +plant_x drives one control output bit unknown for one core cycle, so that the check is seen
  // to fail
  initial if ($test$plusargs("plant_x")) begin
    #100000000;
    @(negedge clk_core) force framed[2] = 1'bx;
    @(negedge clk_core) release framed[2];
  end

  // The reduction xor is unknown when any bit is, and stands in for $isunknown, which Icarus 13
  // gets wrong on some concatenations
  always @(posedge clk_core) begin
    if (checking) begin
      checks = checks + 1;
      if ((^{clock_present, clock_loss_event, locked, framed, pending, lock_loss_event,
             framing_fault_event, smp_valid, raw_valid}) === 1'bx) begin
        if (errors < 10) $display("ERROR %0t ps: unknown control output", $time);
        errors = errors + 1;
      end
    end
  end

  initial begin
    #100000 rst_board_n = 1'b1;
    #50000 rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;

    // Core reset in mid-traffic, checked through
    #75000000;
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    #75000000;
    if (locked !== 4'hF) begin
      $display("ERROR: idle stream not locked (%b)", locked);
      errors = errors + 1;
    end
    $display("tb_link_xcheck: %0d core cycles checked, locked %b, %0d errors", checks, locked, errors);
    if (errors != 0) $fatal(1, "tb_link_xcheck FAILED");
    $display("tb_link_xcheck PASSED");
    $finish;
  end

endmodule
