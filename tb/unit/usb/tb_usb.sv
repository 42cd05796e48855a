// USB bridge testbench: FT245 host model against the whole core with its links idle

module tb_usb #(
  parameter int W           = 141,
  parameter int CHIP_CYCLES = 44
);

  // Clocks
  logic clk_core = 1'b0;
  logic clk_usb = 1'b0;
  logic clk_sdram = 1'b0;
  bit   usb_clock_run = 1'b1;
  always #(1.0e3 / (2.56 * CHIP_CYCLES)) clk_core = ~clk_core;
  always #5.0 clk_sdram = ~clk_sdram;

  // A stopped USB clock parks low after its next falling edge
  always begin
    #8.333;
    if (usb_clock_run || clk_usb) clk_usb = ~clk_usb;
  end

  logic rst_board_n = 1'b1;
  logic rst_core_n = 1'b1;
  logic rst_usb_n = 1'b1;

  // The resets fall after time zero rather than start low, because the simulator acts on the edge
  // of an asynchronous reset and the flops start at random values
  initial #1 {rst_board_n, rst_core_n, rst_usb_n} = '0;

  int errors = 0;
  int checks = 0;

  // Reset synchronizer, OE# a clock ahead of RD#, and a pin register each way
  localparam int FIRST_READ_CLOCKS = 6;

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
  uad_core #(.W(W), .CHIP_CYCLES(CHIP_CYCLES)) u_core (
    .clk_core, .clk_sdram, .clk_usb, .link_clk(2'b00),
    .rst_board_n, .rst_core_n, .rst_sdram_n(rst_board_n), .rst_usb_n,
    .link_data(8'h00),
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n,
    .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(), .sdram_ba(),
    .sdram_a(), .sdram_dqm(), .sdram_dq_in('0), .sdram_dq_out(), .sdram_dq_oe(),
    .irq, .led
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FT232H host model. RXF#, TXE# and the data change just after the edge, and a byte moves on
  // an edge where both strobes of its direction are low.
  byte unsigned to_device[$];
  byte unsigned from_device[$];
  int           rx_stall = 0;
  int           tx_stall = 0;
  int           rx_drop_after = 0;
  int           tx_drop_after = 0;
  bit           tx_block = 1'b0;
  bit           rx_block = 1'b0;
  logic         oe_n_before = 1'b1;
  logic         data_oe_before = 1'b0;
  int           protocol_errors = 0;
  int           bytes_in = 0;
  int           bytes_out = 0;
  int           tx_refused = 0;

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
    if (rst_board_n && !usb_wr_n && !(usb_data_oe && data_oe_before)) begin
      protocol_errors++;
      $display("FAIL %0t: WR# asserted without the bus driven for a cycle before", $time);
    end
    if (rst_board_n && ((usb_data_oe && !oe_n_before) || (!usb_oe_n && data_oe_before))) begin
      protocol_errors++;
      $display("FAIL %0t: no idle cycle at a bus turnaround", $time);
    end
    take_rx = !usb_rd_n && !usb_rxf_n;
    take_tx = !usb_wr_n && !usb_txe_n;
    if (rst_board_n && !u_core.usb_reset_n && (take_rx || take_tx)) begin
      protocol_errors++;
      $display("FAIL %0t: byte moved while the USB domain is in reset", $time);
    end
    if (!usb_wr_n && usb_txe_n) tx_refused++;
    tx_byte = usb_data_out;
    oe_n_before = usb_oe_n;
    data_oe_before = usb_data_oe;

    // Move the queues after the edge, so that the device samples the byte of this cycle
    #1;
    if (take_rx && to_device.size() != 0) begin
      void'(to_device.pop_front());
      bytes_in++;
    end
    if (take_tx) begin
      from_device.push_back(tx_byte);
      bytes_out++;
    end
    usb_rxf_n = rx_block || to_device.size() == 0 || ($urandom_range(99) < rx_stall) ||
                (take_rx && $urandom_range(99) < rx_drop_after);
    usb_txe_n = tx_block || ($urandom_range(99) < tx_stall) ||
                (take_tx && $urandom_range(99) < tx_drop_after);
  end

  // The byte buffer behind the input registers must never overflow. Like the pin checks above, the
  // check starts with the first board reset release, before which the flops may hold their random
  // power-up values in simulation.
  int rx_overflows = 0;
  always @(posedge clk_usb) begin
    if (rst_board_n && u_core.u_usb.rx_used > 4'd8) begin
      rx_overflows++;
      $display("FAIL %0t: received byte buffer holds %0d bytes", $time, u_core.u_usb.rx_used);
    end
  end

  // SDRAM read port stand-in on the USB clock. The status goes to the core side, which samples it
  // when a trace read executes. Requests and words stall at random, and the port can close in
  // the middle of a burst, abandoning it, as a reset of the SDRAM side would.
  logic [1:0]  trace_status = 2'd3;
  logic        port_open = 1'b1;
  logic        port_req_ready = 1'b0;
  logic        port_dat_valid = 1'b0;
  logic [31:0] port_dat_word = '0;
  int          port_req_stall = 0;
  int          port_dat_stall = 0;
  bit          port_busy = 1'b0;
  logic [22:0] port_addr;
  int          port_left = 0;
  int          port_words = 0;
  int          port_reply = -1;
  int          port_requests = 0;
  int          port_total_words = 0;
  int          port_errors = 0;
  int          close_after = -1;
  int          close_cycles = 0;
  int          close_timer = 0;
  int          closes = 0;

  typedef struct { logic [22:0] addr; logic [15:0] count; int reply; } request_t;
  request_t expected_requests[$];
  int       pad_from[$];

  initial begin
    force u_core.u_usb.trace_read_status = trace_status;
    force u_core.u_usb.rdreq_ready = port_req_ready;
    force u_core.u_usb.rddat_valid = port_dat_valid;
    force u_core.u_usb.rddat_word = port_dat_word;
    force u_core.u_usb.rddat_open = port_open;
  end

  // Stored words never equal the error word, because bit 31 is clear
  function automatic logic [31:0] trace_word(input logic [22:0] addr);
    return {1'b0, addr, addr[7:0] ^ 8'h5A};
  endfunction

  task automatic port_fail(input string what);
    port_errors++;
    $display("FAIL %0t: read port: %s", $time, what);
  endtask

  always @(posedge clk_usb or negedge u_core.usb_reset_n) begin
    bit req_fire;
    bit dat_fire;
    if (!u_core.usb_reset_n) begin
      port_open      = 1'b0;
      port_busy      = 1'b0;
      port_req_ready = 1'b0;
      port_dat_valid = 1'b0;
      close_timer    = 20;
    end else begin
      req_fire = u_core.u_usb.rdreq_valid && port_req_ready;
      dat_fire = port_dat_valid && u_core.u_usb.rddat_ready;
      if (req_fire) begin
        request_t want;
        if (port_busy) port_fail("second request with a burst in flight");
        if (expected_requests.size() == 0) begin
          port_fail($sformatf("unexpected request %h count %0d", u_core.u_usb.rdreq_addr,
                              u_core.u_usb.rdreq_count));
        end else begin
          want = expected_requests.pop_front();
          if (want.addr != u_core.u_usb.rdreq_addr || want.count != u_core.u_usb.rdreq_count)
            port_fail($sformatf("request %h count %0d, expected %h count %0d",
                                u_core.u_usb.rdreq_addr, u_core.u_usb.rdreq_count, want.addr,
                                want.count));
          port_reply = want.reply;
        end
        port_busy  = 1'b1;
        port_addr  = u_core.u_usb.rdreq_addr;
        port_left  = int'(u_core.u_usb.rdreq_count);
        port_words = 0;
        port_requests++;
      end
      if (dat_fire) begin
        port_left--;
        port_words++;
        port_total_words++;
        port_addr++;
        if (port_left == 0) port_busy = 1'b0;
      end
      if (u_core.u_usb.rddat_ready && !port_open && port_dat_valid)
        port_fail("word taken from a closed port");

      #1;
      if (close_after >= 0 && port_busy && port_words == close_after) begin
        port_open  = 1'b0;
        port_busy  = 1'b0;
        if (port_reply >= 0 && port_reply < pad_from.size()) pad_from[port_reply] = port_words;
        close_timer = close_cycles;
        close_after = -1;
        closes++;
      end else if (!port_open) begin
        if (close_timer > 0) close_timer--;
        else                 port_open = 1'b1;
      end
      port_req_ready = port_open && $urandom_range(99) >= port_req_stall;
      if (!port_open) begin
        port_dat_valid = 1'b0;
      end else if (!port_dat_valid || dat_fire) begin
        port_dat_valid = port_busy && port_left > 0 && $urandom_range(99) >= port_dat_stall;
        port_dat_word  = trace_word(port_addr);
      end
    end
  end

  // Expected replies, one byte string each. A trace reply whose port closed carries error words
  // from word pad_from on.
  typedef byte unsigned bytes_t[$];
  bytes_t expected[$];

  task automatic expect_reply(input bytes_t reply);
    expected.push_back(reply);
    pad_from.push_back(-1);
  endtask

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
    expect_reply(reply);
  endtask

  task automatic send_read(input logic [15:0] addr, input logic [31:0] value,
                           input logic [1:0] status);
    bytes_t reply;
    push_bytes('{8'h02, addr[7:0], addr[15:8]});
    reply = '{8'h82, 8'(status)};
    reply = {reply, word_bytes(value)};
    expect_reply(reply);
  endtask

  // With status 0 the words come from the read port, unless it closes during the burst
  task automatic send_trace(input logic [31:0] addr, input logic [15:0] count);
    bytes_t reply;
    logic [22:0] word_addr = addr[22:0];
    push_bytes('{8'h03, addr[7:0], addr[15:8], addr[23:16], addr[31:24], count[7:0],
                 count[15:8]});
    reply = '{8'h83, 8'(trace_status), count[7:0], count[15:8]};
    for (int i = 0; i < int'(count); i++) begin
      reply = {reply, word_bytes(trace_status == 2'd0 ? trace_word(word_addr) : 32'hDEAD_BEEF)};
      word_addr++;
    end
    if (trace_status == 2'd0 && count != 0)
      expected_requests.push_back('{addr[22:0], count, expected.size()});
    expect_reply(reply);
  endtask

  task automatic send_unknown(input byte unsigned opcode);
    bytes_t reply;
    push_bytes('{opcode});
    reply = '{8'hEE, opcode};
    expect_reply(reply);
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
        byte unsigned want;
        want = i < expected[replies].size() ? expected[replies][i] : 8'h00;
        if (i >= 4 && pad_from[replies] >= 0 && (i - 4) / 4 >= pad_from[replies])
          want = 8'(32'hDEAD_BEEF >> (8 * (i % 4)));
        if (i >= expected[replies].size() || from_device[at+i] != want) begin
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
    pad_from.delete();
    expected_requests.delete();
    port_reply = -1;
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

  // USB clock losses seen by the detector
  int clock_losses = 0;
  always @(posedge u_core.u_usb_watch.clock_lost) clock_losses++;

  // USB clocks from the end of the USB reset to the first byte read
  task automatic first_read_after_reset(input string name);
    int cycles = 0;
    if (!u_core.usb_reset_n) @(posedge u_core.usb_reset_n);
    while (usb_rd_n || usb_rxf_n) begin
      @(posedge clk_usb);
      cycles++;
    end
    $display("usb: %s: first byte read %0d USB clocks after the reset ends", name, cycles);
    check(cycles <= FIRST_READ_CLOCKS, $sformatf("%s: first byte read after %0d USB clocks", name,
                                                 cycles));
  endtask

  // Abandoned session: the host forgets its queue and partial reply, as after an unplug
  task automatic long_stop(input string name, input realtime length);
    int losses = clock_losses;
    usb_clock_run = 1'b0;
    #(length);
    check(clock_losses == losses + 1, $sformatf("%s: clock loss detected once", name));
    check(!u_core.usb_reset_n, $sformatf("%s: USB reset asserted during the stop", name));
    clear_streams();
  endtask

  // ARM fence of a watched burst, sampled on every core clock until its last byte is out
  bit fence_watch = 1'b0;
  int fence_bytes = 0;
  int fence_gaps = 0;

  always @(posedge clk_core) begin
    if (fence_watch && from_device.size() < fence_bytes && !u_core.u_usb.trace_reads_open) begin
      fence_gaps++;
      if (fence_gaps <= 3)
        $display("FAIL %0t: trace_reads_open low with %0d of %0d burst bytes sent", $time,
                 from_device.size(), fence_bytes);
    end
  end

  task automatic wait_bytes(input int count);
    while (from_device.size() < count) begin
      @(posedge clk_usb);
      #2;
    end
  endtask

  // Time from an event to the fall of trace_reads_open, which must then stay low
  task automatic fence_falls(input string name, input realtime since, input realtime limit);
    realtime fall;
    int      highs = 0;
    for (int i = 0; i < 1000 && u_core.u_usb.trace_reads_open; i++) @(posedge clk_core);
    fall = $realtime - since;
    $display("usb: %s: trace_reads_open falls %0.1f ns after it", name, fall);
    check(!u_core.u_usb.trace_reads_open && fall <= limit,
          $sformatf("%s: trace_reads_open fell %0.1f ns after it, limit %0.1f ns", name, fall,
                    limit));
    repeat (100) begin
      @(posedge clk_core);
      if (u_core.u_usb.trace_reads_open) highs++;
    end
    check(highs == 0, $sformatf("%s: trace_reads_open high again for %0d cycles", name, highs));
  endtask

  // Register values the host expects
  logic [31:0] threshold_value = 32'd0;

  initial begin
    int replies;
    int seen;
    int pick;
    int close_after_list[3] = '{37, 0, 199};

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
        3: send_read(16'h0001, 32'h0008_0020 | (32'(W) << 8), 2'd0);
        4: send_read(16'h0007, 32'h0, 2'd2);
        5: send_write(16'h0006, 32'h1, 2'd2);
        6: send_unknown(8'($urandom_range(4, 255)));
        7: send_trace(32'($urandom()), 16'($urandom_range(0, 6)));
        8: send_unknown(8'h00);
        default: send_read(16'h002B, 32'd40, 2'd0);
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

    // Commands right behind a soft reset wait for the reset and run after it
    $display("usb: commands right behind a soft reset");
    send_soft_reset();
    threshold_value = 32'h77;
    send_write(16'h0029, threshold_value, 2'd0);
    send_read(16'h0029, threshold_value, 2'd0);
    wait_replies("behind a soft reset", 8000);
    compare_replies("behind a soft reset", 1'b0, replies);
    check(soft_resets == 2, $sformatf("%0d soft resets, expected two", soft_resets));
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
    check(soft_resets == 3, "third soft reset once");
    clear_streams();
    threshold_value = 0;

    // Core reset while a long reply is on the bus
    $display("usb: core reset during a reply");
    tx_stall = 40;
    send_write(16'h0029, 32'd77, 2'd0);
    trace_status = 2'd0;
    port_dat_stall = 30;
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
    trace_status = 2'd3;
    port_dat_stall = 0;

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
    clear_streams();
    send_read(16'h0029, 32'd1234, 2'd0);
    send_read(16'h002B, 32'd40, 2'd0);
    wait_usb(5);
    rst_usb_n = 1'b1;
    wait_replies("first access after a USB reset", 6000);
    compare_replies("first access after a USB reset", 1'b0, replies);
    check(core_resets == 0, "USB reset left the core alone");
    clear_streams();

    // Strobes dropped at random and on the edge right after a byte, trace reads from the port
    $display("usb: drops after a byte, trace reads from the read port");
    rx_stall = 15;
    tx_stall = 15;
    rx_drop_after = 50;
    tx_drop_after = 50;
    port_req_stall = 40;
    port_dat_stall = 40;
    trace_status = 2'd0;
    send_write(16'h0029, 32'd4321, 2'd0);
    threshold_value = 32'd4321;
    for (int i = 0; i < 120; i++) begin
      pick = $urandom_range(5);
      unique case (pick)
        0: send_read(16'h0029, threshold_value, 2'd0);
        1: send_read(16'h0000, 32'h55AD_0001, 2'd0);
        2: send_unknown(8'($urandom_range(4, 255)));
        3: send_trace(32'($urandom()), 16'($urandom_range(0, 3)));
        default: send_trace(32'($urandom()), 16'($urandom_range(4, 40)));
      endcase
    end
    wait_replies("drops and trace reads", 200000);
    compare_replies("drops and trace reads", 1'b0, replies);
    check(expected_requests.size() == 0, $sformatf("%0d read requests never made",
                                                   expected_requests.size()));
    $display("usb: %0d replies, %0d port words, %0d refused offers", replies, port_total_words,
             tx_refused);
    clear_streams();

    // Refused and unavailable trace reads: error words and no request
    $display("usb: trace status 1 and 3");
    for (int status = 1; status <= 3; status += 2) begin
      trace_status = 2'(status);
      seen = port_requests;
      send_trace(32'h0000_0200, 16'd9);
      send_read(16'h0000, 32'h55AD_0001, 2'd0);
      send_trace(32'h007F_FFFF, 16'd0);
      wait_replies($sformatf("trace status %0d", status), 20000);
      compare_replies($sformatf("trace status %0d", status), 1'b0, replies);
      check(port_requests == seen, $sformatf("status %0d made a read request", status));
      clear_streams();
    end

    // Read port closed in the middle of a burst, then register reads behind it, and a clean
    // burst after the port reopens
    $display("usb: read port closes during a burst");
    trace_status = 2'd0;
    foreach (close_after_list[k]) begin
      close_after = close_after_list[k];
      close_cycles = 60;
      seen = closes;
      send_trace(32'h007F_FFF0, 16'd200);
      send_read(16'h0029, threshold_value, 2'd0);
      send_read(16'h0000, 32'h55AD_0001, 2'd0);
      wait_replies($sformatf("port closed after %0d words", close_after_list[k]), 60000);
      check(closes == seen + 1, $sformatf("port closed after %0d words", close_after_list[k]));
      check(pad_from[0] == close_after_list[k], $sformatf("burst padded from word %0d",
                                                           pad_from[0]));
      compare_replies($sformatf("port closed after %0d words", close_after_list[k]), 1'b0,
                      replies);
      clear_streams();
      send_trace(32'h0000_0010, 16'd20);
      wait_replies("burst after the port reopened", 20000);
      compare_replies("burst after the port reopened", 1'b0, replies);
      clear_streams();
    end
    close_after = -1;

    // Port closed when the reply is loaded, and closed while the request waits to be taken: no
    // request is left behind and every word is an error word
    $display("usb: read port closed before its request is taken");
    port_open = 1'b0;
    close_timer = 4000;
    send_trace(32'h0000_0400, 16'd10);
    void'(expected_requests.pop_back());
    pad_from[0] = 0;
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    wait_replies("port closed at the load", 20000);
    compare_replies("port closed at the load", 1'b0, replies);
    clear_streams();
    while (!port_open) @(posedge clk_usb);
    port_req_stall = 100;
    send_trace(32'h0000_0800, 16'd200);
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    while (!u_core.u_usb.rdreq_valid) @(posedge clk_usb);
    wait_usb(20);
    port_open = 1'b0;
    close_timer = 20;
    port_req_stall = 40;
    void'(expected_requests.pop_back());
    pad_from[0] = 0;
    wait_replies("port closed with the request waiting", 20000);
    compare_replies("port closed with the request waiting", 1'b0, replies);
    clear_streams();
    while (!port_open) @(posedge clk_usb);
    send_trace(32'h0000_0C00, 16'd12);
    wait_replies("burst after the waiting request was dropped", 20000);
    compare_replies("burst after the waiting request was dropped", 1'b0, replies);
    clear_streams();

    // Replies held back: the bridge stops reading before its byte buffer or command FIFO fills
    $display("usb: replies held back");
    rx_drop_after = 0;
    tx_drop_after = 0;
    rx_stall = 0;
    tx_block = 1'b1;
    for (int i = 0; i < 60; i++) send_read(16'(i % 2 == 0 ? 16'h0029 : 16'h0000),
                                           i % 2 == 0 ? threshold_value : 32'h55AD_0001, 2'd0);
    wait_usb(3000);
    check(to_device.size() > 0, "bridge stopped reading while replies were held");
    seen = to_device.size();
    wait_usb(500);
    check(to_device.size() == seen, "no byte read while the FIFOs are full");
    tx_block = 1'b0;
    wait_replies("replies held back", 20000);
    compare_replies("replies held back", 1'b0, replies);
    clear_streams();

    // Short USB clock stop in the middle of a register reply: the reply resumes
    $display("usb: short USB clock stop during a register reply");
    tx_stall = 0;
    seen = clock_losses;
    for (int i = 0; i < 30; i++) send_read(16'(i % 2 == 0 ? 16'h0029 : 16'h0000),
                                           i % 2 == 0 ? threshold_value : 32'h55AD_0001, 2'd0);
    while (from_device.size() < 15) @(posedge clk_usb);
    usb_clock_run = 1'b0;
    #2us;
    check(from_device.size() == 15, $sformatf("%0d bytes moved with the clock stopped",
                                              from_device.size() - 15));
    usb_clock_run = 1'b1;
    wait_replies("short clock stop in a register reply", 20000);
    compare_replies("short clock stop in a register reply", 1'b0, replies);
    check(clock_losses == seen, "no clock loss on a 2 us stop");
    clear_streams();

    // Stop just under the limit in the middle of a trace read, with register reads behind it
    $display("usb: short USB clock stop during a trace read");
    tx_stall = 20;
    send_trace(32'h0001_0000, 16'd300);
    send_read(16'h0029, threshold_value, 2'd0);
    while (from_device.size() < 4 + 4 * 120 + 2) @(posedge clk_usb);
    usb_clock_run = 1'b0;
    #4us;
    check(from_device.size() == 4 + 4 * 120 + 2, "no byte moved with the clock stopped");
    usb_clock_run = 1'b1;
    wait_replies("short clock stop in a trace read", 40000);
    compare_replies("short clock stop in a trace read", 1'b0, replies);
    check(clock_losses == seen, "no clock loss on a 4 us stop");
    clear_streams();

    // Stops across the loss limit with the bridge idle, each followed by a new session: the stop
    // either resumes or resets before the first byte, so both replies come back
    $display("usb: stops across the loss limit");
    tx_stall = 0;
    seen = clock_losses;
    for (int length = 4900; length <= 5076; length += 2) begin
      wait_usb(100);
      usb_clock_run = 1'b0;
      #(length * 1ns);
      threshold_value = 32'(length);
      send_write(16'h0029, threshold_value, 2'd0);
      send_read(16'h0029, threshold_value, 2'd0);
      usb_clock_run = 1'b1;
      wait_replies($sformatf("stop of %0d ns", length), 12000);
      compare_replies($sformatf("stop of %0d ns", length), 1'b0, replies);
      clear_streams();
    end
    check(clock_losses != seen && clock_losses - seen < 89,
          $sformatf("%0d of 89 stops near the limit reset", clock_losses - seen));
    $display("usb: %0d of 89 stops near the limit reset", clock_losses - seen);

    // Stop just over the limit after the first three bytes of a write to THRESHOLD. The partial
    // write must not absorb the next session's read of ID, and the reads queued before the clock
    // returns are taken as soon as the USB reset ends.
    $display("usb: long USB clock stop in the middle of a command");
    tx_stall = 0;
    core_resets = 0;
    push_bytes('{8'h01, 8'h29, 8'h00});
    while (to_device.size() != 0) @(posedge clk_usb);
    wait_usb(10);
    check(u_core.u_usb.rx_count == 3'd3, "bridge holds a partial command");
    long_stop("stop in a command", 6us);
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    send_read(16'h0029, threshold_value, 2'd0);
    usb_clock_run = 1'b1;
    first_read_after_reset("stop in a command");
    wait_replies("long clock stop in a command", 6000);
    compare_replies("long clock stop in a command", 1'b0, replies);
    clear_streams();

    // Long stop in the middle of a register reply: the rest of it and the queued replies go
    $display("usb: long USB clock stop during a register reply");
    for (int i = 0; i < 30; i++) send_read(16'(i % 2 == 0 ? 16'h0029 : 16'h0000),
                                           i % 2 == 0 ? threshold_value : 32'h55AD_0001, 2'd0);
    while (from_device.size() < 15) @(posedge clk_usb);
    long_stop("stop in a register reply", 20us);
    send_read(16'h002B, 32'd40, 2'd0);
    send_read(16'h0029, threshold_value, 2'd0);
    usb_clock_run = 1'b1;
    first_read_after_reset("stop in a register reply");
    wait_replies("long clock stop in a register reply", 6000);
    wait_usb(2000);
    compare_replies("long clock stop in a register reply", 1'b0, replies);
    clear_streams();

    // Long stop in the middle of a trace read: the burst is dropped and the next one is clean
    $display("usb: long USB clock stop during a trace read");
    tx_stall = 20;
    send_trace(32'h0002_0000, 16'd300);
    send_read(16'h0029, threshold_value, 2'd0);
    while (from_device.size() < 4 + 4 * 50 + 1) @(posedge clk_usb);
    long_stop("stop in a trace read", 20us);
    send_trace(32'h0003_0000, 16'd30);
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    usb_clock_run = 1'b1;
    first_read_after_reset("stop in a trace read");
    wait_replies("long clock stop in a trace read", 20000);
    wait_usb(2000);
    compare_replies("long clock stop in a trace read", 1'b0, replies);
    check(core_resets == 0, "clock losses left the core alone");
    clear_streams();

    // USB reset while the clock is stopped in a trace read: the reply is dropped, and a read
    // queued before the reset ends is served first
    $display("usb: USB reset with the clock stopped");
    core_resets = 0;
    send_trace(32'h0002_0000, 16'd300);
    while (from_device.size() < 4 + 4 * 50 + 1) @(posedge clk_usb);
    usb_clock_run = 1'b0;
    #2us;
    rst_usb_n = 1'b0;
    to_device.delete();
    #10us;
    clear_streams();
    usb_clock_run = 1'b1;
    send_read(16'h0029, threshold_value, 2'd0);
    send_trace(32'h0003_0000, 16'd30);
    wait_usb(10);
    rst_usb_n = 1'b1;
    wait_replies("first access after a USB reset in a clock stop", 20000);
    compare_replies("first access after a USB reset in a clock stop", 1'b0, replies);
    check(core_resets == 0, "USB reset in a clock stop left the core alone");
    clear_streams();

    // Status-0 trace reads count as open from their execution until their bursts close, and a
    // USB reset drops them with their replies
    $display("usb: open trace reads for the ARM fence");
    tx_stall = 0;
    tx_block = 1'b1;
    trace_status = 2'd0;
    send_trace(32'h0004_0000, 16'd20);
    send_trace(32'h0004_0100, 16'd0);
    wait_usb(1000);
    trace_status = 2'd1;
    send_trace(32'h0004_0200, 16'd5);
    wait_usb(1000);
    check(u_core.u_usb.reads_open == 5'd2, $sformatf("%0d open trace reads with two of status 0 held",
                                                      u_core.u_usb.reads_open));
    check(u_core.u_trace_path.u_trace.reads_open, "trace unit not told of the open reads");
    tx_block = 1'b0;
    wait_replies("open trace reads", 20000);
    compare_replies("open trace reads", 1'b0, replies);
    repeat (4) @(posedge clk_core);
    check(!u_core.u_usb.trace_reads_open, "trace reads still open after their bursts closed");
    clear_streams();

    tx_block = 1'b1;
    trace_status = 2'd0;
    send_trace(32'h0005_0000, 16'd40);
    send_trace(32'h0005_0100, 16'd40);
    wait_usb(1000);
    check(u_core.u_usb.reads_open == 5'd2, "two status-0 reads not counted before a USB reset");
    rst_usb_n = 1'b0;
    tx_block = 1'b0;
    to_device.delete();
    wait_usb(10);
    clear_streams();
    check(!u_core.u_usb.trace_reads_open, "open trace reads kept through a USB reset");
    send_trace(32'h0006_0000, 16'd10);
    wait_usb(5);
    rst_usb_n = 1'b1;
    wait_replies("trace read after a USB reset", 20000);
    compare_replies("trace read after a USB reset", 1'b0, replies);
    repeat (4) @(posedge clk_core);
    check(!u_core.u_usb.trace_reads_open, "trace read after a USB reset left open");
    clear_streams();

    // A burst of the longest count (8.7 ms) runs on through a pin core reset and a soft reset.
    // Both clear the count of open reads, so only the burst's own level keeps ARM refused until
    // the last byte is out.
    $display("usb: ARM fence through core resets during a 65535-word burst");
    tx_stall = 0;
    rx_stall = 0;
    port_req_stall = 0;
    port_dat_stall = 0;
    trace_status = 2'd0;
    fence_gaps = 0;
    core_resets = 0;
    seen = soft_resets;
    send_trace(32'h0010_0000, 16'hFFFF);
    fence_bytes = 4 + 4 * 65535;
    wait_bytes(4);
    fence_watch = 1'b1;
    wait_bytes(40000);
    rst_core_n = 1'b0;
    #2us;
    rst_core_n = 1'b1;
    check(core_resets == 1, "pin core reset during the burst");
    check(u_core.u_usb.reads_open == 5'd0, "count of open reads cleared by the core reset");
    wait_bytes(120000);
    tx_block = 1'b1;
    send_soft_reset();
    while (to_device.size() != 0) @(posedge clk_usb);
    tx_block = 1'b0;
    while (soft_resets == seen) @(posedge clk_core);
    check(from_device.size() < fence_bytes - 1000, "soft reset well inside the burst");
    check(u_core.u_trace_path.u_trace.reads_open, "trace unit sees the fence after the soft reset");
    wait_bytes(fence_bytes);
    fence_watch = 1'b0;
    fence_falls("last byte of the long burst", $realtime - 2, 133.4);
    check(fence_gaps == 0, $sformatf("ARM fence open for %0d core cycles during the burst",
                                     fence_gaps));
    wait_replies("burst through core resets", 1000);
    compare_replies("burst through core resets", 1'b0, replies);
    clear_streams();

    // A USB reset drops a burst that only its level still holds after a core reset, and
    // releases the fence at once
    $display("usb: USB reset during a burst after a core reset");
    fence_gaps = 0;
    send_trace(32'h0020_0000, 16'd4000);
    fence_bytes = 4 + 4 * 4000;
    wait_bytes(4);
    fence_watch = 1'b1;
    wait_bytes(2000);
    rst_core_n = 1'b0;
    #1us;
    rst_core_n = 1'b1;
    wait_bytes(6000);
    fence_watch = 1'b0;
    check(fence_gaps == 0, $sformatf("ARM fence open for %0d core cycles before the USB reset",
                                     fence_gaps));
    check(u_core.u_usb.reads_open == 5'd0 && u_core.u_usb.trace_reads_open,
          "only the burst level holds the fence before the USB reset");
    rst_usb_n = 1'b0;
    fence_falls("USB reset in the burst", $realtime, 80.0);
    to_device.delete();
    clear_streams();
    send_trace(32'h0030_0000, 16'd10);
    fence_bytes = 4 + 4 * 10;
    rst_usb_n = 1'b1;
    wait_bytes(fence_bytes);
    fence_falls("burst after the USB reset", $realtime - 2, 133.4);
    wait_replies("burst after a USB reset in a burst", 1000);
    compare_replies("burst after a USB reset in a burst", 1'b0, replies);
    clear_streams();

    // USB reset while a whole command waits at the command FIFO, which a core reset holds closed.
    // The command goes with the USB session, and the first access after both resets is answered
    // alone.
    $display("usb: USB reset with a command held");
    rst_core_n = 1'b0;
    wait_usb(20);
    push_bytes('{8'h01, 8'h29, 8'h00, 8'd99, 8'd0, 8'd0, 8'd0});
    for (int i = 0; i < 500 && !u_core.u_usb.cmd_held; i++) @(posedge clk_usb);
    wait_usb(20);
    check(u_core.u_usb.cmd_held, "no command held at the closed command FIFO");
    rst_usb_n = 1'b0;
    to_device.delete();
    wait_usb(10);
    rst_core_n = 1'b1;
    clear_streams();
    send_read(16'h0000, 32'h55AD_0001, 2'd0);
    wait_usb(5);
    rst_usb_n = 1'b1;
    wait_replies("first access after a USB reset with a command held", 6000);
    wait_usb(2000);
    compare_replies("first access after a USB reset with a command held", 1'b0, replies);
    clear_streams();

    check(rx_overflows == 0, $sformatf("%0d byte buffer overflows", rx_overflows));
    check(port_errors == 0, $sformatf("%0d read port errors", port_errors));
    $display("usb: %0d bytes in, %0d bytes out, %0d read requests, %0d port words",
             bytes_in, bytes_out, port_requests, port_total_words);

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
