// Four-state run of uad_core from power-up through reset, first host accesses and one processed subframe
`timescale 1ps / 1ps

module tb_core_xstate;

  // Clock edges fall on even picoseconds and the check strobe on odd ones, so that no check
  // samples a value in the time step of a clock edge.
  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_usb = 1'b0;
  logic strobe = 1'b0;
  logic usb_clock_on = 1'b0;

  always #8878 clk_core = !clk_core;
  always #5000 clk_sdram = !clk_sdram;
  always #8334 if (usb_clock_on) clk_usb = !clk_usb;

  // The strobe runs every nanosecond up to the first subframe start, then every 4 ns, which still
  // samples every cycle of the fastest clock (8.33 ns) and keeps the processed subframe affordable
  longint strobe_half = 500;

  initial begin
    #37;
    forever #(strobe_half) strobe = !strobe;
  end

  // Pins
  logic        rst_board_n = 1'bx;
  logic        rst_core_n = 1'bx;
  logic        rst_sdram_n = 1'bx;
  logic        rst_usb_n = 1'bx;
  logic [1:0]  link_clk;
  logic [7:0]  link_data;
  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_in;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic        irq;
  logic [3:0]  led;

  uad_core u_core (
    .clk_core      (clk_core),
    .clk_sdram     (clk_sdram),
    .clk_usb       (clk_usb),
    .link_clk      (link_clk),
    .rst_board_n   (rst_board_n),
    .rst_core_n    (rst_core_n),
    .rst_sdram_n   (rst_sdram_n),
    .rst_usb_n     (rst_usb_n),
    .link_data     (link_data),
    .usb_data_in   (usb_data_in),
    .usb_data_out  (usb_data_out),
    .usb_data_oe   (usb_data_oe),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_in   (sdram_dq_in),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .irq           (irq),
    .led           (led)
  );

  // Front end
  link_serializer #(.START(1001)) u_group_a (.link_clk(link_clk[0]), .link_pad(link_data[3:0]));
  link_serializer #(.START(3001)) u_group_b (.link_clk(link_clk[1]), .link_pad(link_data[7:4]));

  // USB host. The bus is shared, so the bridge reads back its own byte while it drives.
  logic       host_enable = 1'b0;
  logic [7:0] host_data;

  ft245_host u_host (
    .clk_usb         (clk_usb),
    .enable          (host_enable),
    .rxf_n           (usb_rxf_n),
    .txe_n           (usb_txe_n),
    .data_to_device  (host_data),
    .data_oe         (usb_data_oe),
    .data_from_device(usb_data_out),
    .rd_n            (usb_rd_n),
    .wr_n            (usb_wr_n),
    .oe_n            (usb_oe_n),
    .siwu_n          (usb_siwu_n)
  );

  assign usb_data_in = usb_data_oe === 1'b1 ? usb_data_out : host_data;

  // No SDRAM part, so nothing else drives DQ. No read is made in this run.
  assign sdram_dq_in = sdram_dq_oe === 1'b1 ? sdram_dq_out : 32'hzzzz_zzzz;

  // Watches, also called from the register watches placed in the RTL copies
  logic watch_outputs = 1'b0;
  logic watch_states = 1'b0;
  logic watch_status = 1'b0;
  int   errors = 0;
  int   states_watched = 0;
  int   status_watched = 0;
  longint strobes = 0;

  longint first_fail_at = -1;
  longint last_fail_at = -1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL xstate at %0t ps: %s", $time, text);
    if (first_fail_at < 0) first_fail_at = $time;
    last_fail_at = $time;
  endfunction

  function automatic void watched_states(input string name);
    states_watched++;
    $display("xstate: state register %s", name);
  endfunction

  function automatic void watched_status(input string name);
    status_watched++;
    $display("xstate: status register %s", name);
  endfunction

  function automatic void unknown_states(input string name, input string value);
    fail($sformatf("unknown state register %s = %s", name, value));
  endfunction

  function automatic void unknown_status(input string name, input string value);
    fail($sformatf("unknown status register %s = %s", name, value));
  endfunction

  // Control outputs. The data buses are don't-care while their output enable is low. An X or Z
  // bit makes the XOR reduction X, which stands in for $isunknown because Icarus 13 gets that
  // wrong on some concatenations.
  logic   data_known_seen = 1'b0;
  longint data_known_at = -1;
  longint data_oe_at = -1;

  always @(posedge strobe) begin
    strobes++;
    if (watch_outputs) begin
      if (^{usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} === 1'bx)
        fail($sformatf("unknown USB control output oe %b rd# %b wr# %b oe# %b siwu# %b",
                       usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n));
      if (usb_data_oe !== 1'b0 && ^usb_data_out === 1'bx)
        fail($sformatf("unknown USB data %b driven", usb_data_out));
      if (^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
            sdram_dq_oe} === 1'bx)
        fail($sformatf("unknown SDRAM control output cke %b cs# %b ras# %b cas# %b we# %b ba %b a %b dqm %b oe %b",
                       sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                       sdram_dqm, sdram_dq_oe));
      if (sdram_dq_oe !== 1'b0 && ^sdram_dq_out === 1'bx)
        fail($sformatf("unknown SDRAM data %h driven", sdram_dq_out));
      if (^{irq, led} === 1'bx) fail($sformatf("unknown irq %b or led %b", irq, led));
    end
    if (!data_known_seen && ^usb_data_out !== 1'bx) begin
      data_known_seen = 1'b1;
      data_known_at = $time;
    end
    if (data_oe_at < 0 && usb_data_oe === 1'b1) data_oe_at = $time;
  end

  // Host accesses
  logic [31:0] value;
  logic [1:0]  status;

  task automatic read_status(input logic [15:0] address, input string name);
    u_host.read_register(address, value, status);
    if (^{status, value} === 1'bx) fail($sformatf("%s read over USB as %b, status %b", name, value, status));
    else if (status != 2'd0) fail($sformatf("%s read with status %0d", name, status));
    $display("xstate: %0t ps read %-17s 0x%08x", $time, name, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input string name);
    u_host.write_register(address, data, status);
    if (^status === 1'bx || status != 2'd0) fail($sformatf("%s write replied status %b", name, status));
    $display("xstate: %0t ps write %-16s 0x%08x", $time, name, data);
  endtask

  task automatic read_all_status();
    read_status(16'h0000, "ID");
    if (value !== 32'h55AD_0001) fail($sformatf("ID reads 0x%08x", value));
    read_status(16'h0001, "PARAMS");
    read_status(16'h0003, "COMMIT");
    read_status(16'h0004, "STATUS");
    read_status(16'h0005, "STICKY");
    read_status(16'h0006, "SEQ");
    read_status(16'h0041, "TRACE_MODE");
    read_status(16'h0042, "TRACE_TRIGGER_SEQ");
    read_status(16'h0043, "TRACE_POST");
    read_status(16'h0044, "TRACE_RING");
    read_status(16'h0045, "TRACE_STATUS");
    read_status(16'h0046, "TRACE_BLOCKS");
    read_status(16'h0047, "TRACE_START");
    read_status(16'h0048, "TRACE_TRIG_ADDR");
    read_status(16'h0049, "TRACE_TRIG_SEQ");
    read_status(16'h004A, "TRACE_TRIG_SAMPLE");
    read_status(16'h004B, "TRACE_WORDS");
  endtask

  // Sequence
  localparam longint RESET_AT   = 1_000;
  localparam longint CHECK_FROM = 2_000;

  longint release_at;
  longint locked_at;
  longint subframe_at;
  longint report_at = -1;

  initial begin
    // Power-up: every flop and input unknown, then the reset pins asserted before the first clock edge
    #(RESET_AT);
    {rst_board_n, rst_core_n, rst_sdram_n, rst_usb_n} = '0;
    #(CHECK_FROM - RESET_AT);
    watch_outputs = 1'b1;
    watch_states  = 1'b1;
    watch_status  = 1'b1;
    $display("xstate: %0t ps checks on, reset pins asserted since %0d ps", $time, RESET_AT);

    // Board reset release, then the PLLs lock. The USB clock starts late, so the data output
    // register is still unknown when the USB domain leaves reset.
    #(1_000_000 - CHECK_FROM) rst_board_n = 1'b1;
    rst_usb_n = 1'b1;
    release_at = $time;
    #200_000 rst_sdram_n = 1'b1;
    #300_000 rst_core_n = 1'b1;
    $display("xstate: %0t ps reset pins released (board and USB at %0d ps)", $time, release_at);
    #1_500_000 usb_clock_on = 1'b1;
    $display("xstate: %0t ps USB clock starts, usb_data_out %b, usb_data_oe %b", $time, usb_data_out,
             usb_data_oe);
    host_enable = 1'b1;

    // First accesses, before the links lock
    read_all_status();
    write_register(16'h0005, 32'h07FF_FFFF, "STICKY");
    write_register(16'h0029, 32'h0000_0200, "THRESHOLD");
    write_register(16'h0044, 32'h0000_0100, "TRACE_RING");
    write_register(16'h000A, 32'h0000_0000, "REPORT_ACK");
    write_register(16'h0003, 32'h0000_0005, "COMMIT");
    read_status(16'h0029, "THRESHOLD");
    if (value !== 32'h0000_0200) fail($sformatf("THRESHOLD reads 0x%08x", value));
    read_status(16'h0003, "COMMIT");
    if (value[7:0] !== 8'd5) fail($sformatf("COMMIT reads 0x%08x after the idle commit", value));

    // Wait for every link to lock, polling STATUS
    value = '0;
    for (int poll = 0; poll < 400 && value[7:0] !== 8'hFF; poll++) begin
      #1_000_000;
      read_status(16'h0004, "STATUS");
    end
    if (value[7:0] !== 8'hFF) fail("links not locked after 400 us");
    locked_at = $time;

    // First subframe start, a few samples ahead on both groups
    u_group_a.subframe_at = u_group_a.samples + 16;
    u_group_b.subframe_at = u_group_b.samples + 16;
    value = '0;
    for (int poll = 0; poll < 40 && value !== 32'd1; poll++) begin
      #1_000_000;
      read_status(16'h0006, "SEQ");
    end
    if (value !== 32'd1) fail("no subframe start seen by the sequencer");
    subframe_at = $time;

    // Samples of the new subframe run through the channelizers for a while
    #20_000_000;
    read_all_status();

    // One processed subframe, unless the run stops here (the planted run). The antennas are framed
    // at the second subframe start, and a small load (carrier 0, code 0, two positions, window at
    // the subframe start) armed before it is processed in that subframe.
    if (!$test$plusargs("first_subframe_only")) begin
      strobe_half = 2000;
      write_register(16'h0011, 32'h0000_0001, "CARRIER_ENABLE");
      write_register(16'h0020, 32'h0000_0001, "CODE_ENABLE0");
      write_register(16'h0021, 32'h0000_0000, "CODE_ENABLE1");
      write_register(16'h0022, 32'h0000_0000, "CODE_ENABLE2");
      write_register(16'h0028, 32'h0000_0002, "NPOS");
      write_register(16'h0010, 32'h0000_0000, "WINDOW_START");
      write_register(16'h1000, 32'h1B1B_1B1B, "CODE");
      write_register(16'h0003, 32'h0000_0006, "COMMIT");

      // The report interrupt of subframe 2, at most 1 ms after its start
      for (int poll = 0; poll < 700 && irq !== 1'b1; poll++) #10_000_000;
      report_at = $time;
      if (irq !== 1'b1) fail("no report interrupt within 7 ms of the first subframe start");
      read_status(16'h0006, "SEQ");
      if (value !== 32'd2) fail($sformatf("SEQ reads %0d at the report interrupt", value));
      read_status(16'h0004, "STATUS");
      if (value[25:18] !== 8'hFF) fail($sformatf("antenna mask 0x%02x in STATUS", value[25:18]));
      read_status(16'h0003, "COMMIT");
      if (value[7:0] !== 8'd6) fail($sformatf("COMMIT reads 0x%08x after the processed subframe", value));

      // Header and the entry of carrier 0, code 0 in slot 0 (SEQ 2)
      read_status(16'h4000, "REPORT h0");
      if (value !== 32'd2) fail($sformatf("report h0 reads %0d", value));
      read_status(16'h4001, "REPORT h1");
      if (value[15:0] !== 16'hFF06) fail($sformatf("report h1 reads 0x%08x", value));
      read_status(16'h4002, "REPORT h2");
      read_status(16'h4003, "REPORT h3");
      for (int w = 0; w < 4; w++) read_status(16'(16'h4010 + w), $sformatf("REPORT c0 k0 w%0d", w));
      write_register(16'h000A, 32'h0000_0000, "REPORT_ACK");
      #1_000_000;
      if (irq !== 1'b0) fail("report interrupt still high after REPORT_ACK");
      read_all_status();
    end

    $display("xstate: usb_data_out first known at %0d ps, usb_data_oe first high at %0d ps", data_known_at,
             data_oe_at);
    if (data_oe_at < 0) fail("the bridge never drove the USB bus");
    else if (data_known_at < 0 || data_oe_at < data_known_at) fail("usb_data_oe high before usb_data_out is known");
    if (states_watched == 0) fail("no state register watched");
    if (status_watched == 0) fail("no status register watched");
    $display("xstate: %0d state registers and %0d status registers watched, %0d strobes, %0d host bytes out, %0d in",
             states_watched, status_watched, strobes, u_host.bytes_sent, u_host.bytes_received);
    $display("xstate: locked at %0d ps, subframe start seen by %0d ps, report interrupt at %0d ps, end at %0d ps",
             locked_at, subframe_at, report_at, $time);
    errors += u_host.errors;
    if (errors == 0) $display("xstate: PASSED");
    else $display("xstate: FAILED with %0d errors from %0d ps to %0d ps", errors, first_fail_at, last_fail_at);
    $finish;
  end

  initial begin
    #10_000_000_000;
    $display("FAIL xstate: time-out");
    $display("xstate: FAILED with time-out");
    $finish;
  end

endmodule
