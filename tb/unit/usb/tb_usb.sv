// USB bridge testbench: FT245 host model against the whole core with its links idle

module tb_usb;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_usb = 1'b0;
  logic clk_sdram = 1'b0;
  always #9.765 clk_core = ~clk_core;
  always #8.333 clk_usb = ~clk_usb;
  always #5.0 clk_sdram = ~clk_sdram;

  logic rst_board_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_usb_n = 1'b0;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Device under test
  logic [7:0] usb_data_in;
  logic [7:0] usb_data_out;
  logic       usb_data_oe;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;
  logic       irq;
  logic [3:0] led;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_core u_core (
    .clk_core, .clk_sdram, .clk_sdram_read(clk_sdram), .clk_usb, .link_clk(2'b00),
    .rst_board_n, .rst_core_n, .rst_sdram_n(rst_board_n), .rst_usb_n,
    .link_data(8'h00),
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n,
    .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(), .sdram_ba(),
    .sdram_a(), .sdram_dqm(), .sdram_dq_in('0), .sdram_dq_out(), .sdram_dq_oe(),
    .irq, .led
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FT245 host model
  byte unsigned to_device[$];
  byte unsigned from_device[$];
  int           rx_stall = 0;
  int           tx_stall = 0;
  bit           tx_block = 1'b0;
  bit           rx_block = 1'b0;
  logic         oe_n_before = 1'b1;
  int           protocol_errors = 0;

  assign usb_data_in = (!usb_oe_n && to_device.size() != 0) ? to_device[0] : 8'hXX;

  bit  take_rx;
  bit  take_tx;
  byte unsigned tx_byte;

  always @(posedge clk_usb) begin
    if (rst_board_n && !usb_rd_n && oe_n_before) begin
      protocol_errors++;
      $display("FAIL %0t: RD# asserted without OE# in the cycle before", $time);
    end
    if (rst_board_n && usb_data_oe && !usb_oe_n) begin
      protocol_errors++;
      $display("FAIL %0t: both sides drive the data bus", $time);
    end
    if (rst_board_n && !usb_wr_n && !usb_data_oe) begin
      protocol_errors++;
      $display("FAIL %0t: WR# asserted with the bus undriven", $time);
    end
    take_rx = !usb_rd_n && !usb_rxf_n;
    take_tx = !usb_wr_n && !usb_txe_n;
    tx_byte = usb_data_out;
    oe_n_before = usb_oe_n;

    // Move the queues after the edge, so that the device samples the byte of this cycle
    #1;
    if (take_rx && to_device.size() != 0) void'(to_device.pop_front());
    if (take_tx) from_device.push_back(tx_byte);
    usb_rxf_n = rx_block || to_device.size() == 0 || ($urandom_range(99) < rx_stall);
    usb_txe_n = tx_block || ($urandom_range(99) < tx_stall);
  end

  // Expected replies, one byte string each
  typedef byte unsigned bytes_t[$];
  bytes_t expected[$];

  task automatic push_bytes(input bytes_t data);
    foreach (data[i]) to_device.push_back(data[i]);
  endtask

  function automatic bytes_t word_bytes(input logic [31:0] value);
    return '{value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  task automatic send_write(input logic [15:0] addr, input logic [31:0] data,
                            input logic [1:0] status);
    bytes_t reply;
    push_bytes('{8'h01, addr[7:0], addr[15:8], data[7:0], data[15:8], data[23:16], data[31:24]});
    reply = '{8'h81, 8'(status)};
    expected.push_back(reply);
  endtask

  task automatic send_read(input logic [15:0] addr, input logic [31:0] value,
                           input logic [1:0] status);
    bytes_t reply;
    push_bytes('{8'h02, addr[7:0], addr[15:8]});
    reply = '{8'h82, 8'(status)};
    reply = {reply, word_bytes(value)};
    expected.push_back(reply);
  endtask

  task automatic send_trace(input logic [31:0] addr, input logic [15:0] count);
    bytes_t reply;
    push_bytes('{8'h03, addr[7:0], addr[15:8], addr[23:16], addr[31:24], count[7:0],
                 count[15:8]});
    reply = '{8'h83, 8'h03, count[7:0], count[15:8]};
    for (int i = 0; i < int'(count); i++) reply = {reply, word_bytes(32'hDEAD_BEEF)};
    expected.push_back(reply);
  endtask

  task automatic send_unknown(input byte unsigned opcode);
    bytes_t reply;
    push_bytes('{opcode});
    reply = '{8'hEE, opcode};
    expected.push_back(reply);
  endtask

  task automatic send_soft_reset();
    push_bytes('{8'h01, 8'h02, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00});
  endtask

  function automatic int reply_length(input bytes_t stream, input int at);
    if (at + 1 >= stream.size()) return -1;
    unique case (stream[at])
      8'h81, 8'hEE: return 2;
      8'h82:        return 6;
      8'h83: begin
        if (at + 3 >= stream.size()) return -1;
        return 4 + 4 * (int'(stream[at+2]) + 256 * int'(stream[at+3]));
      end
      default:      return 0;
    endcase
  endfunction

  // Compare the received bytes with the expected replies. With a prefix allowed, the stream may
  // stop after any whole reply, but never inside one.
  task automatic compare_replies(input string name, input bit prefix_allowed,
                                 output int replies);
    int at = 0;
    replies = 0;
    while (at < from_device.size()) begin
      int length = reply_length(from_device, at);
      if (length <= 0 || at + length > from_device.size()) begin
        check(1'b0, $sformatf("%s: malformed or cut reply at byte %0d (%h)", name, at,
                              from_device[at]));
        return;
      end
      if (replies >= expected.size()) begin
        check(1'b0, $sformatf("%s: extra reply %0d starting %h", name, replies, from_device[at]));
        return;
      end
      for (int i = 0; i < length; i++) begin
        if (i >= expected[replies].size() || from_device[at+i] != expected[replies][i]) begin
          check(1'b0, $sformatf("%s: reply %0d byte %0d is %h", name, replies, i,
                                from_device[at+i]));
          return;
        end
      end
      check(length == expected[replies].size(), $sformatf("%s: reply %0d length", name, replies));
      at += length;
      replies++;
    end
    if (!prefix_allowed)
      check(replies == expected.size(), $sformatf("%s: %0d of %0d replies", name, replies,
                                                   expected.size()));
  endtask

  task automatic wait_usb(input int cycles);
    repeat (cycles) @(posedge clk_usb);
  endtask

  task automatic wait_replies(input string name, input int limit);
    int total = 0;
    foreach (expected[i]) total += expected[i].size();
    for (int i = 0; i < limit && from_device.size() < total; i++) @(posedge clk_usb);
    check(from_device.size() == total, $sformatf("%s: %0d of %0d bytes back", name,
                                                 from_device.size(), total));
  endtask

  task automatic clear_streams();
    to_device.delete();
    from_device.delete();
    expected.delete();
  endtask

  // Pointers of the running side move only on their own clock
  int async_pointer_moves = 0;
  realtime usb_edge = 0;
  realtime core_edge = 0;
  always @(posedge clk_usb) usb_edge = $realtime;
  always @(posedge clk_core) core_edge = $realtime;
  always @(u_core.u_usb.u_rsp_fifo.rd_bin) begin
    if ($realtime != usb_edge && rst_board_n) begin
      async_pointer_moves++;
      $display("FAIL %0t: response read pointer moved off the USB clock", $time);
    end
  end
  always @(u_core.u_usb.u_cmd_fifo.rd_bin) begin
    if ($realtime != core_edge && rst_board_n) begin
      async_pointer_moves++;
      $display("FAIL %0t: command read pointer moved off the core clock", $time);
    end
  end

  // Core resets seen while only the USB side is reset
  int core_resets = 0;
  always @(negedge u_core.rst_core_sync_n) core_resets++;

  int soft_resets = 0;
  always @(posedge clk_core) if (u_core.u_regfile.soft_reset) soft_resets++;

  // Register values the host expects
  logic [31:0] threshold_value = 32'd0;

  initial begin
    int replies;
    int seen;
    int pick;

    // Access in the first cycle after the USB and core resets end
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    repeat (5) @(posedge clk_core);
    rst_board_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_usb);
    rst_usb_n = 1'b1;
    wait_replies("first access after power-on", 2000);
    compare_replies("first access after power-on", 1'b0, replies);
    clear_streams();

    // Protocol with stalls on both directions
    $display("usb: protocol with stalls");
    rx_stall = 30;
    tx_stall = 30;
    for (int i = 0; i < 80; i++) begin
      pick = $urandom_range(9);
      unique case (pick)
        0: begin
          threshold_value = 32'($urandom_range(65535));
          send_write(16'h0029, {$urandom_range(65535), threshold_value[15:0]} , 2'd0);
        end
        1: send_read(16'h0029, threshold_value, 2'd0);
        2: send_read(16'h0000, 32'h55AD_0001, 2'd0);
        3: send_read(16'h0001, 32'h0008_8020, 2'd0);
        4: send_read(16'h0007, 32'h0, 2'd2);
        5: send_write(16'h0006, 32'h1, 2'd2);
        6: send_unknown(8'($urandom_range(4, 255)));
        7: send_trace(32'($urandom()), 16'($urandom_range(0, 6)));
        8: send_unknown(8'h00);
        default: send_read(16'h002B, 32'd32, 2'd0);
      endcase
    end
    wait_replies("protocol", 40000);
    compare_replies("protocol", 1'b0, replies);
    $display("usb: %0d replies compared", replies);
    clear_streams();

    // Commit with no antenna on line, then the number in use
    send_write(16'h0003, 32'h0000_0042, 2'd0);
    send_read(16'h0003, 32'h0000_4242, 2'd0);
    wait_replies("commit", 20000);
    compare_replies("commit", 1'b0, replies);
    clear_streams();

    // Soft reset as the last of 20 commands, replies held back by the host
    $display("usb: soft reset after 19 commands");
    rx_stall = 0;
    tx_stall = 0;
    tx_block = 1'b1;
    for (int i = 0; i < 19; i++) begin
      if (i % 2 == 0) begin
        threshold_value = 32'(100 + i);
        send_write(16'h0029, threshold_value, 2'd0);
      end else begin
        send_read(16'h0029, threshold_value, 2'd0);
      end
    end
    send_soft_reset();
    wait_usb(3000);
    check(soft_resets == 0, "soft reset waits behind the held replies");
    tx_block = 1'b0;
    wait_usb(6000);
    compare_replies("soft reset, held replies", 1'b1, replies);
    check(soft_resets == 1, $sformatf("%0d soft resets, expected one", soft_resets));
    $display("usb: %0d of 19 replies before the soft reset", replies);
    seen = from_device.size();
    wait_usb(6000);
    check(from_device.size() == seen, "nothing replayed after the soft reset");
    check(soft_resets == 1, "soft reset not replayed");
    clear_streams();
    threshold_value = 0;
    send_read(16'h0029, 32'h0, 2'd0);
    send_read(16'h0003, 32'h0, 2'd0);
    wait_replies("after soft reset", 4000);
    compare_replies("after soft reset", 1'b0, replies);
    clear_streams();

    // Same without holding replies: every reply comes back, then nothing more
    for (int i = 0; i < 19; i++) begin
      threshold_value = 32'(200 + i);
      send_write(16'h0029, threshold_value, 2'd0);
    end
    send_soft_reset();
    wait_replies("soft reset, free replies", 20000);
    wait_usb(4000);
    compare_replies("soft reset, free replies", 1'b0, replies);
    check(soft_resets == 2, "second soft reset once");
    clear_streams();
    threshold_value = 0;

    // Core reset while a long reply is on the bus
    $display("usb: core reset during a reply");
    tx_stall = 40;
    send_write(16'h0029, 32'd77, 2'd0);
    send_trace(32'h0000_1000, 16'd100);
    send_read(16'h0029, 32'd77, 2'd0);
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    while (from_device.size() < 40) @(posedge clk_usb);
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    wait_usb(8000);
    compare_replies("core reset during a reply", 1'b1, replies);
    check(replies >= 2, $sformatf("reply on the bus finished (%0d replies)", replies));
    clear_streams();

    // Access in the first cycle after a core reset ends
    send_read(16'h0029, 32'h0, 2'd0);
    rx_block = 1'b1;
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rx_block = 1'b0;
    rst_core_n = 1'b1;
    wait_replies("first access after a core reset", 4000);
    compare_replies("first access after a core reset", 1'b0, replies);
    clear_streams();

    // USB reset alone in mid-traffic: the host drops its own session at the same time
    $display("usb: USB reset alone");
    tx_stall = 20;
    rx_stall = 20;
    send_write(16'h0029, 32'd1234, 2'd0);
    wait_replies("before the USB reset", 4000);
    clear_streams();
    core_resets = 0;
    for (int i = 0; i < 30; i++) send_read(16'h0000, 32'h55AD_0001, 2'd0);
    while (from_device.size() < 30) @(posedge clk_usb);
    tx_block = 1'b1;
    wait_usb(400);
    rst_usb_n = 1'b0;
    tx_block = 1'b0;
    to_device.delete();
    wait_usb(10);
    from_device.delete();
    expected.delete();
    send_read(16'h0029, 32'd1234, 2'd0);
    send_read(16'h002B, 32'd32, 2'd0);
    wait_usb(5);
    rst_usb_n = 1'b1;
    wait_replies("first access after a USB reset", 6000);
    compare_replies("first access after a USB reset", 1'b0, replies);
    check(core_resets == 0, "USB reset left the core alone");
    clear_streams();

    check(protocol_errors == 0, $sformatf("%0d FT245 protocol errors", protocol_errors));
    check(async_pointer_moves == 0, $sformatf("%0d pointer moves off the clock",
                                              async_pointer_moves));
    $display("usb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "usb: FAILED");
    $display("usb: PASSED");
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "usb: timeout");
  end

endmodule
