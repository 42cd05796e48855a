// Four-state run of uad_chan: no unknown control output from the end of reset on, through a
// second reset in the middle of a window
`timescale 1ns / 1ps

module tb_chan_xcheck #(
  parameter int NWIN = 538
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid, smp_sf, framed, force_ovf, rd_en;
  logic [11:0] smp_i, smp_q;
  logic [14:0] smp_n;
  logic [4:0]  chan_shift;
  logic [13:0] window_start;
  logic [2:0]  carrier_enable;
  logic [1:0]  rd_carrier;
  logic [9:0]  rd_addr;

  logic        overflow_event, win_done, win_valid, tap_valid;
  logic [4:0]  backlog;
  logic [17:0] rd_data, tap_data;
  logic [1:0]  tap_carrier;
  logic [9:0]  tap_addr;

  uad_chan #(.NWIN(NWIN)) dut (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .smp_valid      (smp_valid),
    .smp_sf         (smp_sf),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_n          (smp_n),
    .framed         (framed),
    .chan_shift     (chan_shift),
    .window_start   (window_start),
    .carrier_enable (carrier_enable),
    .force_ovf      (force_ovf),
    .overflow_event (overflow_event),
    .backlog        (backlog),
    .win_done       (win_done),
    .win_valid      (win_valid),
    .rd_en          (rd_en),
    .rd_carrier     (rd_carrier),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .tap_valid      (tap_valid),
    .tap_carrier    (tap_carrier),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int writes = 0;
  int dones = 0;
  int reads = 0;
  logic [1:0] read_pending;

  // Checks from the first edge after reset release
  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{overflow_event, backlog, win_done, win_valid, tap_valid}) === 1'bx) begin
        errors++;
        if (errors < 5) $display("FAIL xcheck at %0t: unknown control output (%b %b %b %b %b)", $time,
                                 overflow_event, backlog, win_done, win_valid, tap_valid);
      end
      if (tap_valid && (^{tap_carrier, tap_addr, tap_data}) === 1'bx) begin
        errors++;
        if (errors < 5) $display("FAIL xcheck at %0t: unknown capture write", $time);
      end
      if (read_pending[1] && (^rd_data) === 1'bx) begin
        errors++;
        if (errors < 5) $display("FAIL xcheck at %0t: unknown read data", $time);
      end
      writes += tap_valid;
      dones += win_done;
      reads += read_pending[1];
    end
  end

  initial begin
    {smp_valid, smp_sf, framed, force_ovf, rd_en} = 'x;
    {smp_i, smp_q, smp_n, chan_shift, window_start, carrier_enable, rd_carrier, rd_addr} = 'x;
    read_pending = '0;
    repeat (3) @(posedge clk);

    {smp_valid, smp_sf, framed, force_ovf, rd_en} = '0;
    {smp_i, smp_q, smp_n, rd_carrier, rd_addr} = '0;
    chan_shift = 5'd12;
    window_start = 14'd0;
    carrier_enable = 3'b111;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    // A window starting at the subframe start, samples every eight cycles. The first one is cut by
    // a core reset in its middle, and the second one runs to its end.
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 1100; n++) begin
        if (pass == 0 && n == 500) begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
          writes = 0;
          dones = 0;
          break;
        end
        @(negedge clk);
        smp_valid = 1'b1;
        smp_sf = n == 0;
        smp_n = 15'(n);
        smp_i = 12'($urandom);
        smp_q = 12'($urandom);
        framed = 1'b1;
        force_ovf = n == 300;
        @(negedge clk);
        smp_valid = 1'b0;
        force_ovf = 1'b0;
        repeat (6) @(negedge clk);
      end
    end
    repeat (200) @(negedge clk);

    // Read back part of the window
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      rd_en = 1'b1;
      rd_carrier = 2'(a % 3);
      rd_addr = 10'(a);
    end
    @(negedge clk);
    rd_en = 1'b0;
    repeat (4) @(negedge clk);

    if (writes != 3 * NWIN) begin
      errors++;
      $display("FAIL xcheck: %0d capture writes, expected %0d", writes, 3 * NWIN);
    end
    if (dones != 1 || reads != 64) begin
      errors++;
      $display("FAIL xcheck: %0d windows and %0d reads, expected 1 and 64", dones, reads);
    end
    if (errors == 0) $display("xcheck: PASSED, %0d writes, %0d reads", writes, reads);
    else $display("xcheck: FAILED with %0d errors", errors);
    $finish;
  end

  always @(posedge clk) read_pending <= {read_pending[0], rst_n && rd_en === 1'b1};

endmodule
