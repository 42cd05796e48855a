// Link group unit test: two groups on their own forwarded clocks into one core clock
`timescale 1ps / 1ps

module tb_link_group #(
  parameter int CHIP_CYCLES = 44
);

  import uad_pkg::IDLE_WORD;
  import uad_pkg::SAMPLES_PER_SUBFRAME;

  localparam real CORE_PERIOD = 1.0e6 / (1.28 * CHIP_CYCLES);
  localparam int  LOSS_CYCLES = (16 * CHIP_CYCLES + 9) / 10;
  localparam real LINK_PERIOD = 1.0e6 / 120.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_board_n = 1'b1;

  // The resets fall after time zero rather than start low, because the simulator acts on the edge
  // of an asynchronous reset and the flops start at random values
  initial #1 {rst_core_n, rst_board_n} = '0;

  logic [1:0] link_clk = '0;
  logic [1:0][3:0] link_pad = '0;
  logic [1:0] host_group_reset = '0;

  logic [1:0]       clock_present, clock_loss_event;
  logic [1:0][3:0]  locked, framed, pending, lock_loss_event, framing_fault_event;
  logic [1:0][3:0]  smp_valid, smp_sf;
  logic [1:0][3:0][11:0] smp_i, smp_q;
  logic [1:0][3:0][14:0] smp_n;

  for (genvar g = 0; g < 2; g++) begin : g_group
    uad_link_group #(.CHIP_CYCLES(CHIP_CYCLES)) u_group (
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .rst_board_n        (rst_board_n),
      .link_clk           (link_clk[g]),
      .link_pad           (link_pad[g]),
      .host_group_reset   (host_group_reset[g]),
      .clock_present      (clock_present[g]),
      .locked             (locked[g]),
      .framed             (framed[g]),
      .pending            (pending[g]),
      .lock_loss_event    (lock_loss_event[g]),
      .framing_fault_event(framing_fault_event[g]),
      .clock_loss_event   (clock_loss_event[g]),
      .smp_valid          (smp_valid[g]),
      .smp_sf             (smp_sf[g]),
      .smp_i              (smp_i[g]),
      .smp_q              (smp_q[g]),
      .smp_n              (smp_n[g])
    );
  end

  // FIFO taps. A write-side pointer clear flushes every word pushed so far, so no
  // locked sample up to the last one pushed may be read afterwards.
  logic [1:0][3:0] entry_valid_tap;
  int              pushed_k[2][4];
  int              flushed_below[2][4];

  for (genvar g = 0; g < 2; g++) begin : g_tap_group
    for (genvar a = 0; a < 4; a++) begin : g_tap
      assign entry_valid_tap[g][a] = g_group[g].u_group.g_link[a].entry_valid;

      initial flushed_below[g][a] = -1;

      always @(posedge link_clk[g]) begin
        logic [31:0] word;
        word = g_group[g].u_group.g_link[a].u_fifo.wr_data[31:0];
        if (g_group[g].u_group.g_link[a].u_fifo.wr_push && g_group[g].u_group.g_link[a].u_fifo.wr_data[32] && word[31])
          pushed_k[g][a] = int'({word[15:6], word[29:18]});
        if (g_group[g].u_group.g_link[a].u_fifo.wr_clear)
          flushed_below[g][a] = pushed_k[g][a];
      end

      always @(posedge clk_core) begin
        logic [31:0] word;
        word = g_group[g].u_group.g_link[a].entry[31:0];
        if (entry_valid_tap[g][a] && g_group[g].u_group.g_link[a].entry[32] && word[31] && int'({word[15:6], word[29:18]}) <= flushed_below[g][a])
          fail($sformatf("group %0d antenna %0d: sample %0d read after a flush", g, a, int'({word[15:6], word[29:18]})));
      end
    end
  end

  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    $display("ERROR %0t ns: %s", $time / 1000, message);
    errors++;
  endtask

  // ---------------------------------------------------------------- core clock
  initial forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // ---------------------------------------------------------------- front end
  real ppm[2] = '{0.0, 0.0};
  bit  running[2] = '{1, 1};
  int  sf_phase[2];
  int  sent[2] = '{0, 0};
  int  slot[2] = '{0, 0};
  int  corrupt_antenna[2] = '{-1, -1};
  int  corrupt_count[2] = '{0, 0};

  function automatic logic [5:0] crc6(input logic [25:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 25; i >= 0; i--) crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  // Sample k of antenna a carries k in I and the low bits of Q, so the checker can follow it
  function automatic logic [31:0] sample_word(input int g, input int a, input int k);
    logic [31:0] word;
    word = {1'b1, (k % SAMPLES_PER_SUBFRAME) == sf_phase[g], 12'(k), 2'(a), 10'(k >> 12), 6'h00};
    return {word[31:6], crc6(word[31:6])};
  endfunction

  task automatic front_end(input int g);
    bit   bits[4][$];
    real  next_edge;
    bit   first[4], second[4];
    logic [31:0] word;
    int   offset;

    for (int a = 0; a < 4; a++) begin
      offset = $urandom_range(31);
      for (int i = 0; i < offset; i++) bits[a].push_back(1'($urandom_range(1)));
    end
    next_edge = real'($time);

    forever begin
      // Word slot for all four antennas, on the slot schedule
      if (bits[0].size() < 40) begin
        bit carries = ((slot[g] + 1) * 256) / 375 != (slot[g] * 256) / 375;
        for (int a = 0; a < 4; a++) begin
          word = carries ? sample_word(g, a, sent[g]) : IDLE_WORD;
          if (corrupt_antenna[g] == a && corrupt_count[g] > 0) word ^= 32'h0000_0400;
          for (int i = 31; i >= 0; i--) bits[a].push_back(word[i]);
        end
        if (corrupt_antenna[g] >= 0 && corrupt_count[g] > 0) corrupt_count[g]--;
        if (carries) sent[g]++;
        slot[g]++;
      end

      // One link clock, data centred on both edges
      for (int a = 0; a < 4; a++) begin
        first[a] = bits[a].pop_front();
        second[a] = bits[a].pop_front();
      end
      for (int a = 0; a < 4; a++) link_pad[g][a] = first[a];
      next_edge += LINK_PERIOD * (1.0 - ppm[g] * 1.0e-6) / 4.0;
      #(longint'(next_edge) - $time) link_clk[g] = 1'b1;
      next_edge += LINK_PERIOD * (1.0 - ppm[g] * 1.0e-6) / 4.0;
      #(longint'(next_edge) - $time);
      for (int a = 0; a < 4; a++) link_pad[g][a] = second[a];
      next_edge += LINK_PERIOD * (1.0 - ppm[g] * 1.0e-6) / 4.0;
      #(longint'(next_edge) - $time) link_clk[g] = 1'b0;
      next_edge += LINK_PERIOD * (1.0 - ppm[g] * 1.0e-6) / 4.0;
      #(longint'(next_edge) - $time);

      // A stopped clock holds low and sends nothing
      while (!running[g]) begin
        #1000;
        next_edge = real'($time);
      end
    end
  endtask

  initial begin
    for (int g = 0; g < 2; g++) sf_phase[g] = 600 + $urandom_range(600);
    fork
      front_end(0);
      front_end(1);
    join_none
  end

  // ---------------------------------------------------------------- checker
  // A sample is followed through k. Within one lock the samples must be consecutive, the
  // flag must sit on the right ones, and n must count from the last flag or from the lock.
  int  last_k[2][4];
  int  last_n[2][4];
  bit  have_last[2][4];
  bit  seen_flag[2][4];
  int  samples[2][4];
  int  events[2];

  logic [3:0] lock_losses;
  int         flags_since_lock[2][4];

  always @(posedge clk_core) begin
    lock_losses |= lock_loss_event[1];
    for (int g = 0; g < 2; g++) begin
      for (int a = 0; a < 4; a++) begin
        if (!locked[g][a]) flags_since_lock[g][a] = 0;
        if (smp_valid[g][a] && smp_sf[g][a]) flags_since_lock[g][a]++;
        if (framed[g][a] && flags_since_lock[g][a] < 2)
          fail($sformatf("group %0d antenna %0d framed after %0d subframe flags", g, a, flags_since_lock[g][a]));
        if (pending[g][a] && flags_since_lock[g][a] < 1)
          fail($sformatf("group %0d antenna %0d pending without a subframe flag", g, a));
      end
      if (clock_loss_event[g] || lock_loss_event[g] != 0 || framing_fault_event[g] != 0) events[g]++;
      for (int a = 0; a < 4; a++) begin
        if (!locked[g][a]) have_last[g][a] = 0;
        if (smp_valid[g][a]) begin
          int k, n_expected;
          k = int'({smp_q[g][a][9:0], smp_i[g][a]});
          if (smp_q[g][a][11:10] != 2'(a)) fail($sformatf("group %0d antenna %0d: sample of antenna %0d", g, a, smp_q[g][a][11:10]));
          if (have_last[g][a] && k != last_k[g][a] + 1)
            fail($sformatf("group %0d antenna %0d: sample %0d after %0d", g, a, k, last_k[g][a]));
          if (smp_sf[g][a] != ((k % SAMPLES_PER_SUBFRAME) == sf_phase[g]))
            fail($sformatf("group %0d antenna %0d: subframe flag %0b on sample %0d", g, a, smp_sf[g][a], k));
          n_expected = (smp_sf[g][a] || !have_last[g][a]) ? 0 : (last_n[g][a] + 1) % 32768;
          if (smp_n[g][a] != 15'(n_expected))
            fail($sformatf("group %0d antenna %0d: n = %0d, expected %0d", g, a, smp_n[g][a], n_expected));
          last_k[g][a] = k;
          last_n[g][a] = n_expected;
          have_last[g][a] = 1;
          samples[g][a]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ms(input real milliseconds);
    #(longint'(milliseconds * 1.0e9));
  endtask

  task automatic expect_state(input int g, input logic [3:0] want_locked, input logic [3:0] want_framed,
                              input string when);
    if (locked[g] != want_locked) fail($sformatf("%s: group %0d locked %b, expected %b", when, g, locked[g], want_locked));
    if (framed[g] != want_framed) fail($sformatf("%s: group %0d framed %b, expected %b", when, g, framed[g], want_framed));
  endtask

  // Lock within 1000 words and framing within two subframe starts of the lock
  task automatic expect_join(input int g, input string when);
    time limit = $time + 150us;
    while (locked[g] != 4'hF && $time < limit) wait_core(1);
    if (locked[g] != 4'hF) fail($sformatf("%s: group %0d locked %b", when, g, locked[g]));
    limit = $time + 11ms;
    while (framed[g] != 4'hF && $time < limit) begin
      wait_core(1);
      if ((framed[g] | pending[g]) != 4'hF && $time > limit - 5ms)
        fail($sformatf("%s: group %0d not pending a subframe before framing", when, g));
    end
    if (framed[g] != 4'hF) fail($sformatf("%s: group %0d framed %b", when, g, framed[g]));
  endtask

  // ---------------------------------------------------------------- tests
  int events_other;
  time stop_time, restart_time, release_time;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "framing";
    void'($urandom(seed));

    if (test_name == "ppm") begin
      ppm[0] = 200.0;
      ppm[1] = -200.0;
    end

    #100ns rst_board_n = 1'b1;
    #50ns rst_core_n = 1'b1;

    // Both groups lock from random bit offsets and frame on their second subframe flag
    fork
      expect_join(0, "start");
      expect_join(1, "start");
    join
    wait_ms(0.5);
    for (int g = 0; g < 2; g++) expect_state(g, 4'hF, 4'hF, "framed");
    events[0] = 0;
    events[1] = 0;

    if (test_name == "framing" || test_name == "ppm") begin
      // One more subframe start with the framing held
      wait_ms(5.2);
      for (int g = 0; g < 2; g++) expect_state(g, 4'hF, 4'hF, "next subframe");
      if (events[0] + events[1] != 0) fail("status events in steady traffic");

      // Eight bad words put at least four into one block, so antenna 6 loses its lock and
      // relocks on its own, while the rest of its group keeps its framing
      lock_losses = 0;
      corrupt_antenna[1] = 2;
      corrupt_count[1] = 8;
      wait_core(4000);
      if (lock_losses != 4'b0100) fail($sformatf("lock loss events %b, expected 0100", lock_losses));
      expect_state(1, 4'b1111, 4'b1011, "after lock loss");
      expect_state(0, 4'hF, 4'hF, "after lock loss");
    end

    if (test_name == "clock_stop") begin
      // Group A's clock stops for 20 us. Group B and the core must not notice.
      running[0] = 0;
      stop_time = $time;
      wait (!clock_present[0]);
      if ($time - stop_time > LOSS_CYCLES * CORE_PERIOD + 8 * LINK_PERIOD + 5 * CORE_PERIOD)
        fail($sformatf("clock loss seen after %0d ns", ($time - stop_time) / 1000));
      wait_core(4);
      if (g_group[0].u_group.group_rst_n) fail("group A not in reset with its clock stopped");
      wait_ms(0.02);
      expect_state(0, 4'h0, 4'h0, "clock stopped");
      running[0] = 1;
      restart_time = $time;
      wait (g_group[0].u_group.group_rst_n);
      release_time = $time;
      if (release_time - restart_time < 1024 * LINK_PERIOD)
        fail($sformatf("group reset released %0d ns after the clock came back", (release_time - restart_time) / 1000));
      if (release_time - restart_time > 1024 * LINK_PERIOD + 200 * CORE_PERIOD)
        fail($sformatf("group reset held %0d ns after the clock came back", (release_time - restart_time) / 1000));
      if (g_group[0].u_group.g_link[0].u_fifo.wr_ready)
        fail("link FIFO write port open in the first edge after the group reset");
      expect_join(0, "rejoin");
      if (events[1] != 0) fail("group B saw status events while group A was down");
      expect_state(1, 4'hF, 4'hF, "group A down");

      // Host reset of group B, one core cycle long
      events[0] = 0;
      @(posedge clk_core) host_group_reset[1] <= 1'b1;
      @(posedge clk_core) host_group_reset[1] <= 1'b0;
      wait_core(20);
      expect_state(1, 4'h0, 4'h0, "host group reset");
      expect_join(1, "rejoin after host reset");
      if (events[0] != 0) fail("group A saw status events while group B was reset");
    end

    if (test_name == "core_reset") begin
      // Core reset alone in mid-traffic: the links keep their lock and the framers restart
      @(negedge clk_core) rst_core_n = 1'b0;
      wait_core(3);
      @(negedge clk_core) rst_core_n = 1'b1;
      @(posedge clk_core);
      if (entry_valid_tap != '0) fail("link FIFO delivered in the first core edge after reset");
      if (g_group[0].u_group.g_link[0].u_rx.locked == 0) fail("core reset dropped the link lock");
      fork
        expect_join(0, "after core reset");
        expect_join(1, "after core reset");
      join
      if (g_group[0].u_group.group_rst_n == 0 || g_group[1].u_group.group_rst_n == 0)
        fail("core reset reached a group reset");
    end

    if (test_name == "core_reset_clock_stop") begin
      // Core reset while group A's clock is stopped: the clock stays lost through the reset and
      // after it, with no second loss event, and the group rejoins once the clock is back
      running[0] = 0;
      wait (!clock_present[0]);
      wait_core(10);
      events[0] = 0;
      @(negedge clk_core) rst_core_n = 1'b0;
      for (int cycle = 0; cycle < 3; cycle++) begin
        @(posedge clk_core);
        if (clock_present[0]) fail("clock present during the core reset");
      end
      @(negedge clk_core) rst_core_n = 1'b1;
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(posedge clk_core);
        if (clock_present[0]) fail($sformatf("clock present %0d cycles after the core reset", cycle));
        if (clock_loss_event[0]) fail("second clock loss event after the core reset");
      end
      if (!clock_present[1]) fail("group B clock lost");
      running[0] = 1;
      expect_join(0, "clock back after the core reset");
      expect_join(1, "after core reset");
    end

    for (int g = 0; g < 2; g++) for (int a = 0; a < 4; a++) if (samples[g][a] < 20000)
      fail($sformatf("group %0d antenna %0d: only %0d samples", g, a, samples[g][a]));

    $display("tb_link_group %s: ppm %0.0f/%0.0f, %0d samples on antenna 0, %0d errors",
             test_name, ppm[0], ppm[1], samples[0][0], errors);
    if (errors != 0) $fatal(1, "tb_link_group FAILED");
    $display("tb_link_group PASSED");
    $finish;
  end

  initial begin
    #60ms $fatal(1, "tb_link_group: time-out");
  end

endmodule
