// Bring-up test of uad_trace: raw and probe captures through the record crossing
`timescale 1ns/1ps

module tb_trace_smoke #(
  parameter real CORE_MHZ = 56.32
);

  localparam int COLS = 4;
  localparam int LINKS_USED = 8;
  localparam int POST_RECORDS = 150;

  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  always #(500.0 / CORE_MHZ) clk_core = ~clk_core;
  always #5.0 clk_sdram = ~clk_sdram;

  logic rst_board_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;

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
  logic                       reg_valid = 1'b0;
  logic                       reg_write = 1'b0;
  logic [3:0]                 reg_addr = '0;
  logic [31:0]                reg_wdata = '0;
  logic                       reg_ready;
  logic [1:0]                 reg_status;
  logic [31:0]                reg_rdata;
  logic [1:0]                 read_status;
  logic                       reads_open = 1'b0;
  logic [7:0]                 raw_valid = '0;
  logic [7:0]                 raw_locked = '0;
  logic [7:0][31:0]           raw_word = '0;
  logic [31:0]                seq = '0;
  logic                       subframe_start = 1'b0;
  logic [7:0]                 lock_loss_event = '0;
  logic [1:0]                 clock_loss_event = '0;
  logic [7:0]                 chan_tap_valid = '0;
  logic [7:0][1:0]            chan_tap_carrier = '0;
  logic [7:0][9:0]            chan_tap_addr = '0;
  logic [7:0][17:0]           chan_tap_data = '0;
  logic                       res_valid = 1'b0;
  logic [COLS-1:0][7:0][15:0] res_i;
  logic [COLS-1:0][7:0][15:0] res_q;
  bit                         bad_word_link5 = 1'b0;
  logic                       met_valid = 1'b0;
  logic [35:0]                met_value = '0;
  logic                       rep_we = 1'b0;
  logic [2:0]                 rep_code = '0;
  logic [3:0][31:0]           rep_word = '0;
  logic                       rec_valid;
  logic                       rec_ready = 1'b0;
  logic [63:0]                rec_data;
  logic [7:0]                 rec_tag;
  logic                       rec_open;
  logic [93:0]                sdram_status = '0;
  logic                       sdram_status_valid = 1'b0;

  uad_trace #(.COLS(COLS)) dut (
    .clk_core, .rst_core_n, .rst_board_n, .clk_sdram, .rst_sdram_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_status, .reg_rdata,
    .read_status,
    .reads_open,
    .raw_valid, .raw_locked, .raw_word,
    .seq, .subframe_start, .lock_loss_event, .framing_fault_event(8'd0), .clock_loss_event,
    .chan_tap_valid, .chan_tap_carrier, .chan_tap_addr, .chan_tap_data,
    .res_valid, .res_carrier(2'd2), .res_group(3'd1), .res_pos(10'd33), .res_i, .res_q,
    .met_valid, .met_carrier(2'd1), .met_code(3'd5), .met_pos(10'd77), .met_value,
    .rep_we, .rep_carrier(2'd2), .rep_code, .rep_word, .hdr_we(1'b0),
    .rec_valid, .rec_ready, .rec_data, .rec_tag, .rec_open, .sdram_status, .sdram_status_valid
  );

  always_comb begin
    for (int col = 0; col < COLS; col++) begin
      for (int antenna = 0; antenna < 8; antenna++) begin
        res_i[col][antenna] = 16'(16'h1000 * col + 16'h0100 * antenna + 16'h0011);
        res_q[col][antenna] = 16'(16'h8000 - 16'h0010 * col - antenna);
      end
    end
  end

  // Register access
  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] value,
                            output logic [1:0] status, output logic [31:0] data);
    @(posedge clk_core);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= value;
    @(posedge clk_core);
    reg_valid <= 1'b0;
    while (!reg_ready) @(posedge clk_core);
    status = reg_status;
    data   = reg_rdata;
  endtask

  task automatic reg_write_expect(input logic [3:0] address, input logic [31:0] value,
                                  input logic [1:0] expected, input string what);
    logic [1:0]  status;
    logic [31:0] data;
    reg_access(1'b1, address, value, status, data);
    check(status == expected, $sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  function automatic logic [31:0] dummy(input int unused);
    return 32'(unused);
  endfunction

  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    logic [1:0] status;
    reg_access(1'b0, address, 32'd0, status, data);
  endtask

  // SDRAM side: takes records with random stalls, keeps a capture state and reports it
  typedef struct {
    logic [63:0] data;
    logic [7:0]  tag;
  } record_t;

  record_t     received[$];
  logic [1:0]  model_state = 2'd0;
  logic        model_ready = 1'b0;
  int          model_post = 0;
  int          model_words = 0;
  logic [10:0] model_arm = '0;
  bit          model_stall = 1'b1;
  bit          model_hold = 1'b0;
  int          ready_delay = 0;

  always @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      rec_ready          <= 1'b0;
      model_ready        <= 1'b0;
      model_state        <= 2'd0;
      ready_delay        <= 200;
      sdram_status_valid <= 1'b0;
    end else begin
      logic changed;
      changed = 1'b0;
      rec_ready <= !model_hold && (model_stall ? ($urandom_range(0, 3) != 0) : 1'b1);
      if (ready_delay > 0) begin
        ready_delay <= ready_delay - 1;
        if (ready_delay == 1) begin
          model_ready <= 1'b1;
          changed = 1'b1;
        end
      end
      if (rec_valid && rec_ready) begin
        record_t entry;
        entry.data = rec_data;
        entry.tag  = rec_tag;
        received.push_back(entry);
        unique case (rec_tag[7:6])
          2'd1: begin
            model_state <= 2'd1;
            model_words <= 0;
            model_arm   <= {rec_data[49:48], 1'b1, rec_data[47:40]};
            changed = 1'b1;
          end
          2'd2: if (model_state == 2'd1) begin model_state <= 2'd2; model_post <= 0; changed = 1'b1; end
          2'd3: begin
            model_arm[10:9] <= rec_data[1:0];
            changed = 1'b1;
            if (model_state == 2'd1 || model_state == 2'd2) model_state <= 2'd3;
          end
          default: begin
            model_words <= model_words + 2;
            if (model_state == 2'd2) begin
              model_post <= model_post + 1;
              if (model_post == POST_RECORDS - 1) begin
                model_state <= 2'd3;
                changed = 1'b1;
              end
            end
          end
        endcase
      end
      if (!rec_open) model_arm <= '0;
      sdram_status_valid <= changed || $urandom_range(0, 63) == 0;
    end
  end

  always_comb begin
    sdram_status       = '0;
    sdram_status[0]    = model_ready;
    sdram_status[2:1]  = model_state;
    sdram_status[82:51] = 32'(model_words);
    sdram_status[93:83] = model_arm;
  end

  // Sample words with a correct CRC, so that only the planted bad word is a check error
  function automatic logic [31:0] sample_word(input logic [23:0] payload);
    logic [25:0] bits;
    logic [5:0]  crc;
    bits = {2'b10, payload};
    crc  = '0;
    for (int i = 25; i >= 0; i--) crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    return {bits, crc};
  endfunction

  // Link words. Each used link sends a numbered word every few cycles, and link 2 drops its
  // lock for a few words in the middle of the first capture.
  logic [31:0] sent_locked[8][$];
  int          unlocked_after[8];
  bit          links_on = 1'b0;
  bit          unlock_link2 = 1'b0;
  int          word_number[8];

  initial for (int link = 0; link < 8; link++) begin
    word_number[link]    = 0;
    unlocked_after[link] = -1;
  end

  always @(posedge clk_core) begin
    raw_valid  <= '0;
    raw_locked <= '0;
    if (links_on) begin
      for (int link = 0; link < LINKS_USED; link++) begin
        if ($urandom_range(0, 6) == 0) begin
          logic        locked;
          logic [31:0] value;
          locked = !(link == 2 && unlock_link2);
          value  = sample_word({4'(link), 20'(word_number[link])});
          if (link == 5 && bad_word_link5) begin
            value          = 32'h8000_0001;
            bad_word_link5 = 1'b0;
          end
          word_number[link]++;
          raw_valid[link]  <= 1'b1;
          raw_locked[link] <= locked;
          raw_word[link]   <= value;
          if (locked) sent_locked[link].push_back(value);
          else if (unlocked_after[link] < 0) unlocked_after[link] = sent_locked[link].size();
        end
      end
    end
  end

  // Check one raw capture: every link's words come back in order, without a hole,
  // from wherever the capture picked them up
  task automatic check_raw(input int first_record, input int last_record, input string name);
    logic [31:0] got[8][$];
    bit          got_gap[8][$];
    int          gap_at[8];
    int          trigger_seen;
    for (int link = 0; link < 8; link++) gap_at[link] = -1;
    trigger_seen = 0;
    for (int index = first_record; index < last_record; index++) begin
      record_t entry;
      int      link;
      entry = received[index];
      if (entry.tag[7:6] == 2'd2) trigger_seen++;
      if (entry.tag[7:6] != 2'd0) continue;
      link = int'(entry.tag[3:0]);
      check(link < LINKS_USED, $sformatf("%s: record of unused link %0d", name, link));
      if (entry.tag[5] && gap_at[link] < 0) gap_at[link] = got[link].size();
      got[link].push_back(entry.data[31:0]);
      got_gap[link].push_back(entry.tag[5]);
      if (!entry.tag[4]) begin
        got[link].push_back(entry.data[63:32]);
        got_gap[link].push_back(1'b0);
      end
      else check(entry.data[63:32] == 32'd0, $sformatf("%s: half record with a high word", name));
    end
    check(trigger_seen == 1, $sformatf("%s: %0d TRIGGER records", name, trigger_seen));
    for (int link = 0; link < LINKS_USED; link++) begin
      int start;
      int matched;
      check(got[link].size() > 20, $sformatf("%s: link %0d gave only %0d words", name, link,
                                             got[link].size()));
      if (got[link].size() == 0) continue;
      start = -1;
      foreach (sent_locked[link][k]) if (sent_locked[link][k] == got[link][0]) start = k;
      check(start >= 0, $sformatf("%s: link %0d first word unknown", name, link));
      if (start < 0) continue;
      matched = 0;
      foreach (got[link][k]) begin
        if (k > 0 && got_gap[link][k]) begin
          // A gap may skip words, never go back
          int resume;
          resume = -1;
          for (int j = start + k; j < sent_locked[link].size(); j++) begin
            if (resume < 0 && sent_locked[link][j] == got[link][k]) resume = j;
          end
          if (resume >= 0) start = resume - k;
        end
        if (start + k < sent_locked[link].size() && got[link][k] == sent_locked[link][start + k]) matched++;
      end
      check(matched == got[link].size(), $sformatf("%s: link %0d %0d of %0d words in order", name, link,
                                                   matched, got[link].size()));
      if (link == 2 && unlocked_after[2] > start && name == "raw") begin
        check(gap_at[2] == unlocked_after[2] - start,
              $sformatf("%s: link 2 gap at word %0d, lock lost after %0d", name, gap_at[2],
                        unlocked_after[2] - start));
      end
      $display("%s: link %0d %0d words, first %0d", name, link, got[link].size(), start);
    end
  endtask

  function automatic int find_command(input logic [1:0] kind, input int from);
    for (int index = from; index < received.size(); index++) begin
      if (received[index].tag[7:6] == kind) return index;
    end
    return -1;
  endfunction

  task automatic wait_state(input logic [1:0] state, input int limit, input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(4'h5, value);
      polls++;
    end while (value[1:0] != state && polls < limit);
    check(value[1:0] == state, $sformatf("%s: state %0d, expected %0d", what, value[1:0], state));
  endtask

  // TRACE_STATUS.ready after an SDRAM reset release, polled against a time-out
  localparam real READY_TIMEOUT_US = 10.0;

  task automatic wait_ready(input realtime released_at, input string what);
    logic [31:0] value;
    do reg_read(4'h5, value);
    while (!value[8] && $realtime - released_at < READY_TIMEOUT_US * 1000.0);
    check(value[8], $sformatf("%s: not ready %0.1f us after the SDRAM reset release", what, READY_TIMEOUT_US));
    if (value[8]) $display("trace-smoke: %s, ready %0.2f us after the SDRAM reset release", what,
                           ($realtime - released_at) / 1000.0);
  endtask

  initial begin
    logic [31:0] value;
    realtime     released_at;
    int          arm_index;
    int          stop_index;
    int          first;

    repeat (5) @(posedge clk_core);
    rst_board_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n  = 1'b1;
    rst_sdram_n = 1'b1;
    released_at = $realtime;
    links_on    = 1'b1;

    // Not ready until the SDRAM side reports it
    repeat (20) @(posedge clk_core);
    check(read_status == 2'd3, "read status before the SDRAM side is ready");
    reg_write_expect(4'h0, 32'h1, 2'd1, "ARM before ready");
    wait_ready(released_at, "first initialization");
    check(read_status == 2'd0, "read status when idle and ready");

    // Raw capture with a subframe trigger
    reg_write_expect(4'h1, 32'h0000_0002, 2'd0, "TRACE_MODE raw, subframe trigger");
    reg_write_expect(4'h2, 32'd5, 2'd0, "TRACE_TRIGGER_SEQ");
    reg_write_expect(4'h3, 32'd3, 2'd0, "TRACE_POST");
    reg_write_expect(4'h4, 32'd0, 2'd0, "TRACE_RING 0");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM");
    arm_index = received.size();
    reg_write_expect(4'h3, 32'd9, 2'd1, "TRACE_POST while armed");
    reg_write_expect(4'h0, 32'h1, 2'd1, "ARM while armed");
    reg_write_expect(4'h6, 32'd1, 2'd2, "write to TRACE_BLOCKS");
    reg_access(1'b0, 4'hD, 32'd0, value[1:0], value);
    check(reg_status == 2'd2, "read of an unmapped trace address");
    @(posedge clk_core);
    check(read_status == 2'd1, "read status while armed");
    repeat (100) @(posedge clk_core);
    unlock_link2 = 1'b1;
    repeat (40) @(posedge clk_core);
    unlock_link2 = 1'b0;
    repeat (100) @(posedge clk_core);
    for (int number = 1; number <= 6; number++) begin
      @(posedge clk_core);
      subframe_start <= 1'b1;
      @(posedge clk_core);
      subframe_start <= 1'b0;
      seq            <= 32'(number);
      repeat (30) @(posedge clk_core);
    end
    wait_state(2'd3, 400, "raw capture ends");
    reg_read(4'h9, value);
    check(value == 32'd5, $sformatf("TRACE_TRIG_SEQ %0d", value));
    reg_read(4'hA, value);
    check(value == 32'd0, $sformatf("TRACE_TRIG_SAMPLE %0d at a subframe trigger", value));
    reg_read(4'h5, value);
    check(value[23:16] == 8'd1 && !value[10] && !value[9],
          $sformatf("TRACE_STATUS %h after the first capture", value));
    repeat (50) @(posedge clk_sdram);
    check(received[0].tag == 8'hC0, "STOP record first after the crossing opens");
    first = find_command(2'd1, 0);
    check(first == 1, $sformatf("ARM record at %0d", first));
    check(received[first].data[15:0] == 16'h8000 && received[first].data[31:16] == 16'd3
          && received[first].data[47:40] == 8'd1, $sformatf("ARM record %h", received[first].data));
    check_raw(first + 1, received.size(), "raw");

    // Probe capture of metrics and report entries, ended by ABORT
    links_on = 1'b0;
    received.delete();
    reg_write_expect(4'h1, 32'h0000_0901, 2'd0, "TRACE_MODE probe metrics, immediate trigger");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM probe");
    for (int k = 0; k < 10; k++) begin
      @(posedge clk_core);
      met_valid <= 1'b1;
      met_value <= 36'(k * 1000 + 7);
      @(posedge clk_core);
      met_valid <= 1'b0;
    end
    reg_write_expect(4'h0, 32'h4, 2'd0, "ABORT");
    wait_state(2'd3, 50, "probe capture aborted");
    reg_read(4'h5, value);
    check(value[10], "abort flag");
    repeat (50) @(posedge clk_sdram);
    stop_index = find_command(2'd3, 0);
    check(stop_index > 0, "STOP record sent");
    begin
      int metrics;
      metrics = 0;
      foreach (received[index]) begin
        if (received[index].tag[7:6] == 2'd0) begin
          check(received[index].data[63:60] == 4'd3 && received[index].data[35:0] == 36'(metrics * 1000 + 7)
                && received[index].data[45:36] == 10'd77 && received[index].data[56:55] == 2'd1
                && received[index].data[54:52] == 3'd5,
                $sformatf("metric record %h", received[index].data));
          check(index < stop_index, "metric after STOP");
          metrics++;
        end
      end
      check(metrics == 10, $sformatf("%0d metric records", metrics));
    end

    // Report entries in a burst, queued and entered four words each
    received.delete();
    reg_write_expect(4'h1, 32'h0000_0A03, 2'd0, "TRACE_MODE probe reports, link-fault trigger");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM reports");
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_core);
      rep_we   <= 1'b1;
      rep_code <= 3'(k);
      rep_word <= {32'(k * 4 + 3), 32'(k * 4 + 2), 32'(k * 4 + 1), 32'(k * 4)};
    end
    @(posedge clk_core);
    rep_we <= 1'b0;
    repeat (60) @(posedge clk_core);
    reg_write_expect(4'h0, 32'h4, 2'd0, "ABORT reports");
    wait_state(2'd3, 50, "report capture aborted");
    repeat (50) @(posedge clk_sdram);
    begin
      int words;
      words = 0;
      foreach (received[index]) begin
        if (received[index].tag[7:6] == 2'd0) begin
          check(received[index].data[63:60] == 4'd4 && received[index].data[31:0] == 32'(words)
                && received[index].data[37:36] == 2'(words % 4) && received[index].data[54:52] == 3'(words / 4),
                $sformatf("report record %h", received[index].data));
          words++;
        end
      end
      check(words == 32, $sformatf("%0d report records", words));
    end

    // SDRAM reset in the middle of a capture
    links_on = 1'b1;
    received.delete();
    reg_write_expect(4'h1, 32'h0000_0002, 2'd0, "TRACE_MODE raw, subframe trigger");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM before the SDRAM reset");
    repeat (200) @(posedge clk_core);
    rst_sdram_n = 1'b0;
    repeat (40) @(posedge clk_core);
    reg_read(4'h5, value);
    check(value[1:0] == 2'd3 && value[10] && !value[8], $sformatf("TRACE_STATUS %h in SDRAM reset", value));
    check(read_status == 2'd3, "read status in SDRAM reset");
    reg_write_expect(4'h0, 32'h1, 2'd1, "ARM in SDRAM reset");
    rst_sdram_n = 1'b1;
    released_at = $realtime;
    wait_ready(released_at, "after the SDRAM reset");
    check(read_status == 2'd0, "read status when ready again");
    check(received.size() > 0 && received[received.size() - 1].tag == 8'hC0,
          "STOP record after the crossing reopens");
    reg_write_expect(4'h1, 32'h0000_0000, 2'd0, "TRACE_MODE raw, immediate trigger");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM after the SDRAM reset");
    wait_state(2'd3, 400, "capture after the SDRAM reset");
    reg_read(4'h5, value);
    check(!value[10] && !value[9], $sformatf("TRACE_STATUS %h after the capture", value));

    // The SDRAM side stops taking records until the crossing and the stages overflow
    received.delete();
    reg_write_expect(4'h3, 32'd2, 2'd0, "TRACE_POST");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM for the overflow");
    repeat (50) @(posedge clk_core);
    model_hold = 1'b1;
    repeat (4000) @(posedge clk_core);
    model_hold = 1'b0;
    wait_state(2'd3, 400, "overflow capture ends");
    reg_read(4'h5, value);
    check(value[9] && !value[10], $sformatf("TRACE_STATUS %h after the overflow", value));
    repeat (2000) @(posedge clk_sdram);
    begin
      int gaps;
      gaps = 0;
      foreach (received[index]) gaps += int'(received[index].tag[7:6] == 2'd0 && received[index].tag[5]);
      check(gaps >= LINKS_USED, $sformatf("%0d records marked with a gap", gaps));
    end
    check_raw(find_command(2'd1, 0) + 1, received.size(), "overflow");

    // Probe points: lane results, channelizer output of antenna 2, link events
    links_on = 1'b0;
    received.delete();
    reg_write_expect(4'h1, 32'h0000_0801, 2'd0, "TRACE_MODE probe lanes");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM lanes");
    repeat (5) @(posedge clk_core);
    res_valid <= 1'b1;
    @(posedge clk_core);
    res_valid <= 1'b0;
    repeat (60) @(posedge clk_core);
    reg_write_expect(4'h0, 32'h4, 2'd0, "ABORT lanes");
    wait_state(2'd3, 50, "lane capture aborted");
    repeat (50) @(posedge clk_sdram);
    begin
      int lanes;
      lanes = 0;
      foreach (received[index]) begin
        if (received[index].tag[7:6] == 2'd0) begin
          int col;
          int antenna;
          col     = lanes / 8;
          antenna = lanes % 8;
          check(received[index].data[63:60] == 4'd2 && received[index].data[59:57] == 3'(antenna)
                && received[index].data[56:55] == 2'd2 && received[index].data[54:52] == 3'(4 + col)
                && received[index].data[45:36] == 10'd33
                && received[index].data[31:16] == res_i[col][antenna]
                && received[index].data[15:0] == res_q[col][antenna],
                $sformatf("lane record %0d %h", lanes, received[index].data));
          lanes++;
        end
      end
      check(lanes == 8 * COLS, $sformatf("%0d lane records", lanes));
    end

    received.delete();
    reg_write_expect(4'h1, 32'h0000_0201, 2'd0, "TRACE_MODE probe antenna 2");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM channelizer");
    for (int k = 0; k < 5; k++) begin
      @(posedge clk_core);
      chan_tap_valid   <= 8'b0000_0110;
      chan_tap_carrier <= {8{2'd1}};
      chan_tap_addr    <= {8{10'(100 + k)}};
      chan_tap_data    <= {8{18'(k * 3 + 1)}};
      @(posedge clk_core);
      chan_tap_valid <= '0;
    end
    repeat (20) @(posedge clk_core);
    reg_write_expect(4'h0, 32'h4, 2'd0, "ABORT channelizer");
    wait_state(2'd3, 50, "channelizer capture aborted");
    repeat (50) @(posedge clk_sdram);
    begin
      int taps;
      taps = 0;
      foreach (received[index]) begin
        if (received[index].tag[7:6] == 2'd0) begin
          check(received[index].data[63:60] == 4'd1 && received[index].data[59:57] == 3'd2
                && received[index].data[56:55] == 2'd1 && received[index].data[45:36] == 10'(100 + taps)
                && received[index].data[35:0] == 36'(taps * 3 + 1),
                $sformatf("channelizer record %h", received[index].data));
          taps++;
        end
      end
      check(taps == 5, $sformatf("%0d channelizer records", taps));
    end

    received.delete();
    links_on = 1'b1;
    seq <= 32'd77;
    reg_write_expect(4'h1, 32'h0000_0B01, 2'd0, "TRACE_MODE probe link events");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM events");
    repeat (5) @(posedge clk_core);
    lock_loss_event  <= 8'b0000_1000;
    clock_loss_event <= 2'b10;
    @(posedge clk_core);
    lock_loss_event  <= '0;
    clock_loss_event <= '0;
    bad_word_link5 = 1'b1;
    repeat (200) @(posedge clk_core);
    reg_write_expect(4'h0, 32'h4, 2'd0, "ABORT events");
    wait_state(2'd3, 50, "event capture aborted");
    repeat (50) @(posedge clk_sdram);
    begin
      int events;
      logic [5:0] seen;
      events = 0;
      seen   = '0;
      foreach (received[index]) begin
        if (received[index].tag[7:6] == 2'd0) begin
          logic [1:0] kind;
          logic [2:0] link;
          kind = received[index].data[56:55];
          link = received[index].data[59:57];
          check(received[index].data[63:60] == 4'd6 && received[index].data[31:0] == 32'd77,
                $sformatf("event record %h", received[index].data));
          if (kind == 2'd1 && link == 3'd3) seen[0] = 1'b1;
          if (kind == 2'd3 && link == 3'd1) seen[1] = 1'b1;
          if (kind == 2'd0 && link == 3'd5) seen[2] = 1'b1;
          events++;
        end
      end
      check(events == 3 && seen[2:0] == 3'b111, $sformatf("%0d event records, seen %b", events, seen[2:0]));
    end

    // Link-fault trigger on the bad word of link 5
    received.delete();
    reg_write_expect(4'h1, 32'h0020_0006, 2'd0, "TRACE_MODE raw, link fault on link 5");
    reg_write_expect(4'h3, 32'd1, 2'd0, "TRACE_POST");
    reg_write_expect(4'h0, 32'h1, 2'd0, "ARM link fault");
    repeat (300) @(posedge clk_core);
    reg_read(4'h5, value);
    check(value[1:0] == 2'd1, $sformatf("still armed without a fault, TRACE_STATUS %h", value));
    bad_word_link5 = 1'b1;
    wait_state(2'd3, 400, "link-fault capture ends");
    begin
      int trigger_index;
      int bad_index;
      repeat (300) @(posedge clk_sdram);
      trigger_index = find_command(2'd2, 0);
      bad_index     = -1;
      foreach (received[index]) begin
        if (bad_index < 0 && received[index].tag == 8'h05
            && (received[index].data[31:0] == 32'h8000_0001 || received[index].data[63:32] == 32'h8000_0001)) begin
          bad_index = index;
        end
      end
      check(trigger_index > 0 && bad_index > 0, $sformatf("TRIGGER record at %0d, bad word at %0d",
                                                           trigger_index, bad_index));
    end

    $display("trace-smoke: %0d checks, %0d errors, core clock %0.2f MHz, %0.1f us simulated", checks, errors,
             CORE_MHZ, $realtime / 1000.0);
    if (errors == 0) $display("trace-smoke: PASSED");
    else $display("trace-smoke: FAILED");
    $finish;
  end

  initial begin
    #20ms;
    $display("trace-smoke: FAILED, timeout");
    $finish;
  end

endmodule
