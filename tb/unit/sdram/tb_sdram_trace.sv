// Bring-up testbench of uad_sdram_trace against a simple SDRAM stand-in
`timescale 1ns / 1ps

module tb_sdram_trace;

  // Board figures of the stand-in: forwarded clock (and every other pin) to the part, and DQ back
  // to the capture flop
  localparam realtime CLOCK_OUT = 4.5;
  localparam realtime DATA_BACK = 1.5;
  localparam realtime T_AC      = 5.4;
  localparam realtime T_OH      = 2.7;
  localparam realtime REFRESH_MAX = 15_625.0;

  logic clk_sdram = 1'b0;
  logic clk_usb = 1'b0;

  always #5.0 clk_sdram = ~clk_sdram;
  always #8.333 clk_usb = ~clk_usb;

  logic rst_board_n = 1'b1;
  logic rst_sdram_n = 1'b1;
  logic rst_usb_n = 1'b1;

  // Flops start at random values, and an asynchronous reset acts only on its edge in simulation
  initial #0.1 {rst_board_n, rst_sdram_n, rst_usb_n} = '0;

  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic [63:0] rec_data = '0;
  logic [7:0]  rec_tag = '0;
  logic        rec_open = 1'b1;
  logic [93:0] sdram_status;
  logic        sdram_status_valid;
  logic        rdreq_valid = 1'b0;
  logic        rdreq_ready;
  logic [22:0] rdreq_addr = '0;
  logic [15:0] rdreq_count = '0;
  logic        rddat_valid;
  logic        rddat_ready = 1'b0;
  logic [31:0] rddat_word;
  logic        rddat_open;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [31:0] sdram_dq_in;

  uad_sdram_trace dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  // ------------------------------------------------------------------ SDRAM stand-in
  logic [31:0] memory [int unsigned];
  bit          init_done = 0;
  int          init_refreshes = 0;
  bit          init_precharged = 0;
  realtime     clock_start = 0.0;
  realtime     last_refresh = -1.0;
  realtime     longest_refresh_gap = 0.0;
  int          refreshes = 0;
  int          written_words = 0;
  bit [3:0]    bank_open = '0;
  int unsigned bank_row [4];
  realtime     bank_activated [4];
  realtime     bank_precharged [4];
  realtime     bank_last_write [4];
  realtime     last_activate = -100.0;
  realtime     last_refresh_cmd = -100.0;
  realtime     last_mode = -100.0;
  bit          burst_active = 0;
  bit          burst_write = 0;
  int unsigned burst_bank, burst_row, burst_col;
  int          edge_count = 0;
  bit          due_valid [int];
  logic [31:0] due_value [int];

  function automatic int unsigned word_address(int unsigned bank, int unsigned row, int unsigned col);
    return (row << 11) | ((col >> 8) << 10) | (bank << 8) | (col & 255);
  endfunction

  function automatic logic [31:0] unwritten(int unsigned address);
    return 32'hDEAD_0000 ^ address;
  endfunction

  task automatic stand_in_restart();
    init_done = 0;
    init_refreshes = 0;
    init_precharged = 0;
    clock_start = $realtime;
    last_refresh = -1.0;
    bank_open = '0;
    burst_active = 0;
    due_valid.delete();
  endtask

  // Pins as the part sees them. Commands, DQM and write data travel with the same delay as the
  // clock pin, so the part takes at its edge what was on the FPGA pins at the falling edge.
  logic        part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_dq_oe;
  logic [1:0]  part_ba;
  logic [11:0] part_a;
  logic [3:0]  part_dqm;
  logic [31:0] part_dq_out;

  task automatic part_edge();
    realtime now = $realtime;
    logic [3:0] command = {part_cs_n, part_ras_n, part_cas_n, part_we_n};
    int unsigned bank = part_ba;
    bit terminate = 0;

    if (!part_cke) begin
      edge_count++;
      return;
    end

    if (part_dq_oe && (due_valid.exists(edge_count) || due_valid.exists(edge_count + 1)))
      fail("DQ driven by both sides");

    casez (command)
      4'b1???, 4'b0111: ;
      4'b0011: begin
        if (!init_done) fail("ACTIVE before initialization");
        if (bank_open[bank]) fail($sformatf("ACTIVE to open bank %0d", bank));
        if (now - bank_precharged[bank] < 18.0) fail("tRP");
        if (now - bank_activated[bank] < 60.0) fail("tRC");
        if (now - last_activate < 12.0) fail("tRRD");
        if (now - last_refresh_cmd < 60.0) fail("tRFC");
        if (now - last_mode < 20.0) fail("tMRD");
        bank_open[bank] = 1;
        bank_row[bank] = part_a;
        bank_activated[bank] = now;
        last_activate = now;
      end
      4'b0101, 4'b0100: begin
        if (!bank_open[bank]) fail($sformatf("READ or WRITE to closed bank %0d", bank));
        if (now - bank_activated[bank] < 18.0) fail("tRCD");
        if (part_a[10]) fail("auto precharge used");
        burst_active = 1;
        burst_write = command == 4'b0100;
        burst_bank = bank;
        burst_row = bank_row[bank];
        burst_col = part_a[8:0];
      end
      4'b0110: begin
        if (!burst_active) fail("BURST TERMINATE without a burst");
        terminate = 1;
      end
      4'b0010: begin
        for (int b = 0; b < 4; b++) begin
          if (part_a[10] || b == bank) begin
            if (bank_open[b] && now - bank_activated[b] < 42.0) fail("tRAS");
            if (bank_open[b] && now - bank_last_write[b] < 12.0) fail("tWR");
            if (burst_active && burst_bank == b) terminate = 1;
            bank_open[b] = 0;
            bank_precharged[b] = now;
          end
        end
        if (part_a[10] && !init_done) begin
          if (now - clock_start < 100_000.0) fail("PRECHARGE ALL before 100 us of clock");
          init_precharged = 1;
        end
      end
      4'b0001: begin
        if (bank_open != '0) fail("AUTO REFRESH with a bank open");
        if (now - last_refresh_cmd < 60.0) fail("tRFC between refreshes");
        for (int b = 0; b < 4; b++) if (now - bank_precharged[b] < 18.0) fail("tRP before refresh");
        if (!init_done) begin
          if (!init_precharged) fail("AUTO REFRESH before PRECHARGE ALL");
          init_refreshes++;
        end else begin
          if (last_refresh >= 0.0 && now - last_refresh > longest_refresh_gap)
            longest_refresh_gap = now - last_refresh;
          if (last_refresh >= 0.0 && now - last_refresh > REFRESH_MAX) fail("refresh interval");
        end
        last_refresh = now;
        last_refresh_cmd = now;
        refreshes++;
      end
      4'b0000: begin
        if (init_refreshes < 2) fail("LOAD MODE REGISTER before two refreshes");
        if (bank_open != '0) fail("LOAD MODE REGISTER with a bank open");
        if (part_a != 12'h037 || part_ba != '0) fail($sformatf("mode word %h", part_a));
        init_done = 1;
        last_mode = now;
      end
      default: fail($sformatf("unknown command %b", command));
    endcase

    if (terminate) burst_active = 0;
    if (init_done && last_refresh >= 0.0 && now - last_refresh > REFRESH_MAX + 10.0)
      fail("refresh overdue");

    // Burst data at this edge
    if (burst_active) begin
      int unsigned address = word_address(burst_bank, burst_row, burst_col);
      if (burst_write) begin
        if (!part_dq_oe) fail("write data without output enable");
        if (part_dqm != '0) fail("write data masked");
        memory[address] = part_dq_out;
        bank_last_write[burst_bank] = now;
        written_words++;
      end else begin
        due_valid[edge_count + 3] = 1;
        due_value[edge_count + 3] = memory.exists(address) ? memory[address] : unwritten(address);
      end
      burst_col = (burst_col + 1) % 512;
    end

    due_valid.delete(edge_count - 4);
    edge_count++;
  endtask

  always @(negedge clk_sdram) begin
    {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_dq_oe} =
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe};
    {part_ba, part_a, part_dqm, part_dq_out} = {sdram_ba, sdram_a, sdram_dqm, sdram_dq_out};
    #(CLOCK_OUT);
    part_edge();
  end

  // Element m is driven from tAC after part edge m-1 until tOH after part edge m
  always @(negedge clk_sdram) begin
    int m;
    m = edge_count;
    #(CLOCK_OUT + T_AC + DATA_BACK - 10.0);
    sdram_dq_in = due_valid.exists(m) ? due_value[m] : $urandom;
    #(T_OH - T_AC + 10.0);
    sdram_dq_in = $urandom;
  end

  // ------------------------------------------------------------------ record source
  // Records are offered only while rec_open is high, as the record crossing does
  typedef struct {
    logic [63:0] data;
    logic [7:0]  tag;
  } record_t;

  record_t     pending [$];
  logic [31:0] sent [8][$];
  bit          sent_gap [8][$];
  int          trigger_position [8];
  int          idle_percent = 20;
  bit          probe_mode = 0;

  always @(posedge clk_sdram) begin
    record_t r;
    if (rec_valid && rec_ready) rec_valid <= 1'b0;
    if ((!rec_valid || rec_ready) && rec_open && pending.size() != 0 && $urandom_range(99) >= idle_percent) begin
      r = pending.pop_front();
      rec_valid <= 1'b1;
      rec_data  <= r.data;
      rec_tag   <= r.tag;
    end
  end

  task automatic send_arm(input int ring, input int post, input bit probe, input int number);
    record_t r;
    r.data = '0;
    r.data[15:0] = 16'(ring);
    r.data[31:16] = 16'(post);
    r.data[32] = probe;
    probe_mode = probe;
    r.data[47:40] = 8'(number);
    r.tag = 8'h40;
    pending.push_back(r);
    for (int s = 0; s < 8; s++) begin
      sent[s].delete();
      sent_gap[s].delete();
      trigger_position[s] = -1;
    end
  endtask

  task automatic send_trigger();
    record_t r;
    r.data = '0;
    r.tag = 8'h80;
    pending.push_back(r);
    for (int s = 0; s < 8; s++) trigger_position[s] = sent[s].size();
  endtask

  task automatic send_stop();
    record_t r;
    r.data = '0;
    r.tag = 8'hC0;
    pending.push_back(r);
  endtask

  task automatic send_data(input int records, input int gap_percent, input int half_percent);
    record_t r;
    int s;
    bit half, gap;
    logic [31:0] word0, word1;
    for (int n = 0; n < records; n++) begin
      s = $urandom_range(7);
      half = !probe_mode && $urandom_range(99) < half_percent;
      gap = $urandom_range(99) < gap_percent;
      word0 = {4'(s), 28'($urandom)};
      word1 = {4'(s), 28'($urandom)};
      r.data = {word1, word0};
      r.tag = '0;
      r.tag[2:0] = 3'(s);
      r.tag[4] = half;
      r.tag[5] = gap;
      pending.push_back(r);
      if (probe_mode) s = 0;
      sent[s].push_back(word0);
      sent_gap[s].push_back(gap);
      if (!half) begin
        sent[s].push_back(word1);
        sent_gap[s].push_back(1'b0);
      end
    end
  endtask

  // ------------------------------------------------------------------ status
  logic        st_ready;
  logic [1:0]  st_state;
  logic        st_full, st_wrapped;
  logic [15:0] st_blocks;
  logic [14:0] st_start, st_trig;
  logic [31:0] st_words;
  logic [10:0] st_arm;

  assign {st_arm, st_words, st_trig, st_start, st_blocks, st_wrapped, st_full, st_state, st_ready} = sdram_status;

  task automatic wait_status(input int state, input int ready, input realtime limit);
    realtime start = $realtime;
    do @(posedge clk_sdram); while (!(sdram_status_valid && st_state == 2'(state) && st_ready == 1'(ready))
                                     && $realtime - start < limit);
    if ($realtime - start >= limit) fail($sformatf("status state %0d ready %0d not reached", state, ready));
    repeat (40) @(posedge clk_sdram);
  endtask

  // The previous capture's DONE stays in the snapshot until the ARM record is taken
  task automatic wait_capture();
    do @(posedge clk_sdram); while (!(sdram_status_valid && st_state != 2'd3));
    wait_status(3, 1, 2_000_000.0);
  endtask

  // ------------------------------------------------------------------ checks of a finished capture
  task automatic check_capture(input int ring, input int post, input int number, input bit expect_full);
    int blocks_seen = 0;
    int last_index [8];
    int last_block [8];
    bit last_flag [8];
    int after_trigger = 0;
    int first = st_wrapped ? int'(st_start) : 0;

    for (int s = 0; s < 8; s++) begin
      last_index[s] = -1;
      last_block[s] = -1;
      last_flag[s] = 0;
    end
    if (st_blocks != 16'(st_wrapped ? ring : st_blocks) || st_blocks > ring) fail("blocks count");
    if (st_full != expect_full) fail($sformatf("full flag %0d", st_full));

    for (int k = 0; k < int'(st_blocks); k++) begin
      int block = (first + k) % ring;
      int unsigned base = block * 256;
      logic [31:0] h0, h1;
      int s, valid, index;
      if (!memory.exists(base) || !memory.exists(base + 1)) begin
        fail($sformatf("block %0d has no header", block));
        continue;
      end
      h0 = memory[base];
      h1 = memory[base + 1];
      s = h0[26:24];
      valid = h0[7:0];
      index = probe_mode ? 2 * h1 : h1;
      blocks_seen++;
      if (h0[31:28] != (probe_mode ? 4'd2 : 4'd1) || h0[27] || (probe_mode && h0[26:24] != 0) || h0[20:16] != '0 || h0[15:8] != 8'(number)) fail($sformatf("block %0d header %h", block, h0));
      if (valid < 1 || valid > 254) fail($sformatf("block %0d valid %0d", block, valid));
      for (int j = 0; j < valid; j++) begin
        if (index + j >= sent[s].size()) begin
          fail($sformatf("block %0d word %0d beyond sent data", block, j));
          break;
        end
        if (!memory.exists(base + 2 + j) || memory[base + 2 + j] != sent[s][index + j]) begin
          fail($sformatf("block %0d stream %0d word %0d", block, s, j));
          break;
        end
        if (j > 0 && sent_gap[s][index + j]) fail($sformatf("gap inside block %0d", block));
      end
      if (h0[22] != sent_gap[s][index]) fail($sformatf("block %0d gap flag", block));
      if (trigger_position[s] >= 0) begin
        begin
          bit straddles = index < trigger_position[s] && trigger_position[s] < index + valid;
          bit near = index <= trigger_position[s] && trigger_position[s] <= index + valid;
          if (straddles && !h0[23]) fail($sformatf("block %0d lacks the trigger flag", block));
          if (h0[23] && !near) fail($sformatf("block %0d trigger flag", block));
        end
      end
      if (last_index[s] >= 0 && index != last_index[s]) fail($sformatf("stream %0d not contiguous at block %0d", s, block));
      if (last_flag[s]) fail($sformatf("stream %0d block after the last one", s));
      last_index[s] = index + valid;
      last_flag[s] = h0[21];
      if (block == int'(st_trig) && index + valid < trigger_position[s]) fail("trigger block before the trigger");
    end

    for (int s = 0; s < 8; s++) if (last_index[s] >= 0 && !last_flag[s]) fail($sformatf("stream %0d has no last block", s));
    if (st_words != 32'(written_words)) fail($sformatf("words %0d, written %0d", st_words, written_words));
    if (post < ring) begin
      after_trigger = (int'(st_start) + int'(st_blocks) - int'(st_trig) + 2 * ring) % ring;
      if (st_wrapped && after_trigger == 0) after_trigger = ring;
      if (after_trigger != post) fail($sformatf("%0d blocks after the trigger, post %0d", after_trigger, post));
    end
    $display("capture %0d: %0d blocks, start %0d, trigger block %0d, words %0d, wrapped %0d, full %0d",
             number, blocks_seen, st_start, st_trig, st_words, st_wrapped, st_full);
  endtask

  // ------------------------------------------------------------------ trace reads
  logic [31:0] read_expect [$];

  always @(posedge clk_usb) begin
    rddat_ready <= $urandom_range(3) != 0;
    if (rddat_valid && rddat_ready) begin
      if (read_expect.size() == 0) fail("read word not requested");
      else if (rddat_word != read_expect.pop_front()) fail("read word");
    end
  end

  task automatic read_words(input int unsigned address, input int count);
    for (int i = 0; i < count; i++) begin
      int unsigned a = (address + i) % (1 << 23);
      read_expect.push_back(memory.exists(a) ? memory[a] : unwritten(a));
    end
    // The request is driven and rdreq_ready sampled between edges. Done at the edge, a request
    // offered while the port reopens could be dropped before it was taken.
    @(negedge clk_usb);
    rdreq_valid = 1'b1;
    rdreq_addr  = address;
    rdreq_count = 16'(count);
    while (!rdreq_ready) @(negedge clk_usb);
    @(negedge clk_usb);
    rdreq_valid = 1'b0;
  endtask

  task automatic wait_reads(input realtime limit);
    realtime start = $realtime;
    while (read_expect.size() != 0 && $realtime - start < limit) @(posedge clk_usb);
    if (read_expect.size() != 0) fail($sformatf("%0d read words missing", read_expect.size()));
  endtask

  // ------------------------------------------------------------------ sequence
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "all";

    sdram_dq_in = '0;
    repeat (4) @(posedge clk_sdram);
    rst_board_n = 1'b1;
    rst_usb_n = 1'b1;
    stand_in_restart();
    rst_sdram_n = 1'b1;

    // power-up, nothing but NOP for 100 us
    wait_status(0, 1, 120_000.0);
    $display("ready after %0.1f us", $realtime / 1000.0);

    // capture 1: raw, ring of 48 blocks wrapped, ended by the post-trigger limit
    send_arm(48, 20, 0, 5);
    send_data(4000, 1, 5);
    send_trigger();
    send_data(4000, 1, 5);
    wait_capture();
    pending.delete();
    check_capture(48, 20, 5, 0);

    // trace reads across block edges, with the USB side stalling
    read_words(0, 300);
    read_words(256 * 7 + 100, 700);
    read_words((1 << 23) - 5, 10);
    wait_reads(500_000.0);

    // capture 2: ended by STOP before the limit, more post blocks than ring blocks
    written_words = 0;
    send_arm(40, 60000, 0, 6);
    send_data(800, 0, 0);
    send_trigger();
    send_data(1200, 2, 10);
    send_stop();
    wait_capture();
    check_capture(40, 60000, 6, 0);

    // capture 3: post-trigger data fills the ring
    written_words = 0;
    idle_percent = 0;
    send_arm(16, 100, 0, 7);
    send_data(200, 0, 0);
    send_trigger();
    send_data(3000, 0, 0);
    wait_capture();
    pending.delete();
    check_capture(16, 100, 7, 1);
    idle_percent = 20;

    // USB reset during a read: the next read returns no stale words
    read_words(0, 2000);
    repeat (300) @(posedge clk_usb);
    rst_usb_n = 1'b0;
    repeat (3) @(posedge clk_usb);
    read_expect.delete();
    rst_usb_n = 1'b1;
    repeat (40) @(posedge clk_usb);
    if (rddat_open !== 1'b1) fail("read crossing not open after the USB reset");
    read_words(256 * 3, 500);
    wait_reads(500_000.0);

    // SDRAM reset in the middle of a capture: status shows not ready, then idle and ready again
    written_words = 0;
    send_arm(64, 30, 0, 8);
    send_data(3000, 0, 0);
    repeat (3000) @(posedge clk_sdram);
    rst_sdram_n = 1'b0;
    repeat (40) @(posedge clk_sdram);
    if (rddat_open !== 1'b0) fail("read crossing open during the SDRAM reset");
    pending.delete();
    stand_in_restart();
    rst_sdram_n = 1'b1;
    wait_status(0, 0, 10_000.0);
    wait_status(0, 1, 120_000.0);

    // probe capture right after re-initialization: one stream, header index counts records
    written_words = 0;
    send_arm(24, 6, 1, 10);
    send_data(600, 1, 0);
    send_trigger();
    send_data(2000, 1, 0);
    wait_capture();
    pending.delete();
    check_capture(24, 6, 10, 0);

    // raw capture with a post-trigger count below the number of streams
    written_words = 0;
    send_arm(32, 4, 0, 9);
    send_trigger();
    send_data(1500, 0, 0);
    wait_capture();
    pending.delete();
    check_capture(32, 4, 9, 0);

    // SDRAM reset during a trace read. A read request comes in the first cycle after the release,
    // and a capture as soon as the record crossing opens again, which takes a few cycles.
    read_words(0, 2000);
    repeat (400) @(posedge clk_sdram);
    if (read_expect.size() == 0 || read_expect.size() == 2000) fail("trace read not under way at the SDRAM reset");
    rst_sdram_n = 1'b0;
    rec_open = 1'b0;
    repeat (40) @(posedge clk_sdram);
    if (rddat_open !== 1'b0) fail("read crossing open during the SDRAM reset");
    read_expect.delete();
    stand_in_restart();
    written_words = 0;
    idle_percent = 0;
    rst_sdram_n = 1'b1;
    fork
      read_words(256 * 40 + 17, 700);
      begin
        repeat (8) @(posedge clk_sdram);
        rec_open = 1'b1;
        send_arm(24, 12, 0, 11);
        send_data(500, 0, 5);
        send_trigger();
        send_data(1500, 0, 5);
      end
    join
    wait_capture();
    pending.delete();
    check_capture(24, 12, 11, 0);
    wait_reads(500_000.0);
    idle_percent = 20;

    $display("refreshes %0d, longest interval %0.3f us", refreshes, longest_refresh_gap / 1000.0);
    if (errors == 0) $display("sdram: PASSED");
    else $display("sdram: FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    fail("time-out");
    $display("sdram: FAILED with %0d errors", errors);
    $finish;
  end

endmodule
