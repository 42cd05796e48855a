// Unit testbench of the correlator array against a behavioural reference
module tb_corr #(
  parameter int COLS = 4,
  parameter int W = 141,
  parameter int CHIP_CYCLES = 44
);

  localparam int GROUPS = 8 / COLS;
  localparam int NPOS_MAX = 2 * W;
  localparam int LATENCY = 9;
  localparam int COPY_LIMIT = 256;

  // Correlation budget, 80 % of a subframe of 6400 chips
  localparam int LOAD_BUDGET = 6400 * CHIP_CYCLES * 4 / 5;

  typedef logic [COLS-1:0][7:0][15:0] lanes_t;

  typedef struct {
    int     carrier;
    int     group;
    int     pos;
    bit     last;
    lanes_t res_i;
    lanes_t res_q;
  } pass_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic                  start = 1'b0;
  logic [2:0]            carrier_enable = 3'b111;
  logic [2:0][7:0]       code_enable = '1;
  logic [9:0]            npos = 10'(NPOS_MAX);
  logic                  busy, done;
  logic                  cap_en;
  logic [1:0]            cap_carrier;
  logic [9:0]            cap_addr;
  logic [7:0][17:0]      cap_data;
  logic                  code_we = 1'b0;
  logic [7:0]            code_addr = '0;
  logic [31:0]           code_wdata = '0;
  logic [31:0]           code_rdata;
  logic                  code_copy_start = 1'b0;
  logic                  code_copy_done;
  logic [2:0][7:0]       code_changed;
  logic                  res_valid;
  logic [1:0]            res_carrier;
  logic [2:0]            res_group;
  logic [9:0]            res_pos;
  logic                  res_last;
  lanes_t                res_i, res_q;

  uad_corr_array #(.COLS(COLS), .W(W)) dut (
    .clk_core(clk), .rst_core_n(rst_n),
    .start, .carrier_enable, .code_enable, .npos, .busy, .done,
    .cap_en, .cap_carrier, .cap_addr, .cap_data,
    .code_we, .code_addr, .code_wdata, .code_rdata, .code_copy_start, .code_copy_done, .code_changed,
    .res_valid, .res_carrier, .res_group, .res_pos, .res_last, .res_i, .res_q
  );

  // Checks
  int checks = 0;
  int failures = 0;
  int step_failures = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL COLS=%0d t=%0t: %s", COLS, $time, what);
    end
  endfunction

  // Result checks can fail on every lane, so only the first few of each plan step are printed
  function automatic void check_result(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      step_failures++;
      if (step_failures <= 3) $display("FAIL COLS=%0d t=%0t: %s", COLS, $time, what);
    end
  endfunction

  // Capture buffers with two cycles of read latency; idle cycles return noise
  logic [17:0] buffer [8][3][1024];
  logic [7:0][17:0] read_stage;

  always @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      read_stage[a] <= cap_en ? buffer[a][cap_carrier][cap_addr] : 18'($urandom);
      cap_data[a] <= read_stage[a];
    end
  end

  function automatic logic [17:0] pack_sample(int i, int q);
    return {9'(i), 9'(q)};
  endfunction

  task automatic fill_random(int limit);
    for (int a = 0; a < 8; a++)
      for (int c = 0; c < 3; c++)
        for (int n = 0; n < 1024; n++)
          buffer[a][c][n] = pack_sample(int'($urandom_range(2 * limit)) - limit,
                                        int'($urandom_range(2 * limit)) - limit);
  endtask

  // Reference code bank
  logic [31:0] shadow [192];
  logic [31:0] active [192];

  initial begin
    for (int n = 0; n < 192; n++) begin
      shadow[n] = '0;
      active[n] = '0;
    end
  end

  function automatic int chip_value(int c, int k, int j);
    return int'((active[c * 64 + k * 8 + j / 16] >> (2 * (j % 16))) & 32'd3);
  endfunction

  function automatic void correlate(int c, int g, int p, output lanes_t out_i, output lanes_t out_q);
    for (int col = 0; col < COLS; col++) begin
      for (int a = 0; a < 8; a++) begin
        int sum_i = 0, sum_q = 0;
        for (int j = 0; j < 128; j++) begin
          logic [17:0] x = buffer[a][c][p + 2 * j];
          int xi = int'($signed(x[17:9]));
          int xq = int'($signed(x[8:0]));
          case (chip_value(c, g * COLS + col, j))
            0: begin sum_i += xi; sum_q += xq; end
            1: begin sum_i += xq; sum_q -= xi; end
            2: begin sum_i -= xi; sum_q -= xq; end
            default: begin sum_i -= xq; sum_q += xi; end
          endcase
        end
        out_i[col][a] = 16'(sum_i);
        out_q[col][a] = 16'(sum_q);
      end
    end
  endfunction

  // Expected passes and the result monitor
  pass_t expected [$];
  int    res_count = 0;
  int    last_res_time = -1;
  int    cycle = 0;
  bit    seen_result = 0;
  pass_t held;
  bit    strict_spacing = 0;
  int    spacing_errors = 0;
  int    done_count = 0;
  int    done_cycle = 0;
  int    last_res_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      pass_t want;
      if (expected.size() == 0) begin
        check_result(0, "res_valid with no pass expected");
      end else begin
        want = expected.pop_front();
        check_result(res_carrier == 2'(want.carrier) && res_group == 3'(want.group) && res_pos == 10'(want.pos)
              && res_last == want.last,
              $sformatf("tags c%0d g%0d p%0d last %0d, expected c%0d g%0d p%0d last %0d",
                        res_carrier, res_group, res_pos, res_last, want.carrier, want.group, want.pos, want.last));
        for (int col = 0; col < COLS; col++)
          for (int a = 0; a < 8; a++)
            check_result(res_i[col][a] == want.res_i[col][a] && res_q[col][a] == want.res_q[col][a],
                  $sformatf("c%0d g%0d p%0d lane col %0d antenna %0d: (%0d, %0d), expected (%0d, %0d)",
                            want.carrier, want.group, want.pos, col, a,
                            $signed(res_i[col][a]), $signed(res_q[col][a]),
                            $signed(want.res_i[col][a]), $signed(want.res_q[col][a])));
      end
      if (strict_spacing && last_res_cycle >= 0 && cycle - last_res_cycle != 128) spacing_errors++;
      res_count++;
      last_res_cycle = cycle;
      seen_result = 1;
      held.carrier = int'(res_carrier);
      held.group = int'(res_group);
      held.pos = int'(res_pos);
      held.last = res_last;
      held.res_i = res_i;
      held.res_q = res_q;
    end else if (rst_n && seen_result) begin
      check_result(res_carrier == 2'(held.carrier) && res_group == 3'(held.group) && res_pos == 10'(held.pos)
            && res_last == held.last && res_i == held.res_i && res_q == held.res_q,
            "results changed between res_valid pulses");
    end
    if (rst_n && done) begin
      done_count++;
      done_cycle = cycle;
    end
  end

  // Host access
  task automatic host_write(int address, logic [31:0] data);
    @(negedge clk);
    code_we = 1'b1;
    code_addr = 8'(address);
    code_wdata = data;
    if (address < 192) shadow[address] = data;
    @(negedge clk);
    code_we = 1'b0;
  endtask

  task automatic host_read_check(int address);
    logic [31:0] want;
    want = address < 192 ? shadow[address] : 32'd0;
    @(negedge clk);
    code_addr = 8'(address);
    @(negedge clk);
    check(code_rdata == want, $sformatf("code_rdata[%0d] = %08h, expected %08h", address, code_rdata, want));
  endtask

  task automatic write_codes(int carrier, int code, logic [31:0] words [8]);
    for (int w = 0; w < 8; w++) host_write(carrier * 64 + code * 8 + w, words[w]);
  endtask

  // Copy, checking the changed flags and the time it takes
  logic [2:0][7:0] want_changed;
  int copy_cycles = 0;

  function automatic void expect_changed();
    want_changed = '0;
    for (int n = 0; n < 192; n++)
      if (shadow[n] != active[n]) want_changed[n / 64][(n / 8) % 8] = 1'b1;
  endfunction

  task automatic copy_codes();
    int waited = 0;
    expect_changed();
    @(negedge clk);
    code_copy_start = 1'b1;
    @(negedge clk);
    code_copy_start = 1'b0;
    while (!code_copy_done && waited < 4 * COPY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(code_copy_done, "code_copy_done never came");
    copy_cycles = waited + 1;
    check(copy_cycles <= COPY_LIMIT, $sformatf("copy took %0d cycles", copy_cycles));
    check(code_changed == want_changed,
          $sformatf("code_changed %h, expected %h", code_changed, want_changed));
    for (int n = 0; n < 192; n++) active[n] = shadow[n];
  endtask

  task automatic copy_wait();
    int waited = 0;
    expect_changed();
    while (!code_copy_done && waited < 4 * COPY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(code_copy_done, "deferred code_copy_done never came");
    check(code_changed == want_changed,
          $sformatf("deferred copy: code_changed %h, expected %h", code_changed, want_changed));
    for (int n = 0; n < 192; n++) active[n] = shadow[n];
  endtask

  // Expected passes of one run, in the order of the specification
  function automatic int build_expected(logic [2:0] carriers, logic [2:0][7:0] codes, int positions);
    int passes = 0;
    int last_c = -1, last_g = -1;
    int npos_eff = positions < 2 ? 2 : positions > NPOS_MAX ? NPOS_MAX : positions;
    for (int c = 0; c < 3; c++) begin
      if (!carriers[c]) continue;
      for (int g = 0; g < GROUPS; g++) begin
        if (codes[c][g * COLS +: COLS] == '0) continue;
        for (int p = 0; p < npos_eff; p++) begin
          pass_t item;
          item.carrier = c;
          item.group = g;
          item.pos = p;
          item.last = p == npos_eff - 1;
          correlate(c, g, p, item.res_i, item.res_q);
          expected.push_back(item);
          passes++;
        end
      end
    end
    return passes;
  endfunction

  // One run: start, wait for done, check counts and cycles
  task automatic run(logic [2:0] carriers, logic [2:0][7:0] codes, int positions, string name,
                     bit copy_first, output int cycles);
    int passes, start_cycle, limit, waited;
    bit busy_held;
    int results_before = res_count;
    int done_before = done_count;
    passes = build_expected(carriers, codes, positions);
    @(negedge clk);
    carrier_enable = carriers;
    code_enable = codes;
    npos = 10'(positions);
    start = 1'b1;
    start_cycle = cycle;
    spacing_errors = 0;
    last_res_cycle = -1;
    strict_spacing = 1;
    @(negedge clk);
    start = 1'b0;
    check(busy, {name, ": busy not asserted after start"});
    limit = passes * 140 + 1000;
    waited = 0;
    busy_held = 1;
    while (done_count == done_before && waited < limit) begin
      @(negedge clk);
      waited++;
      if (done_count == done_before && !busy && !done) busy_held = 0;
    end
    check(busy_held, {name, ": busy dropped before done"});
    strict_spacing = 0;
    check(done_count == done_before + 1, {name, ": done never came"});
    check(res_count - results_before == passes,
          $sformatf("%s: %0d results, expected %0d", name, res_count - results_before, passes));
    check(expected.size() == 0, $sformatf("%s: %0d passes missing", name, expected.size()));
    expected.delete();
    check(spacing_errors == 0, $sformatf("%s: %0d result gaps other than 128 cycles", name, spacing_errors));
    if (done_count == done_before) begin
      cycles = 0;
    end else if (passes > 0) begin
      cycles = last_res_cycle - start_cycle + 1;
      check(done_cycle == last_res_cycle, {name, ": done not with the last res_valid"});
      if (copy_first)
        check(cycles > passes * 128 + LATENCY && cycles <= passes * 128 + LATENCY + COPY_LIMIT,
              $sformatf("%s: %0d cycles from start to the last result, expected %0d plus the copy", name,
                        cycles, passes * 128 + LATENCY));
      else
        check(cycles == passes * 128 + LATENCY,
              $sformatf("%s: %0d cycles from start to the last result, expected %0d", name, cycles,
                        passes * 128 + LATENCY));
    end else begin
      cycles = done_cycle - start_cycle + 1;
      check(cycles <= 8, $sformatf("%s: empty run took %0d cycles", name, cycles));
    end
    @(negedge clk);
    check(!busy, {name, ": busy still set after done"});
  endtask

  // Scenario plan, interpreted by one loop so that each task has one call site
  typedef enum {
    FILL_RANDOM, FILL_RAILED, CODES_RANDOM, CODES_RAILED, READ_ALL, COPY, RUN, RESET, SECTION
  } action_t;

  typedef enum {ALONE, HOST_WRITES, COPY_REQUEST, COPY_WITH_START, RAILED_VALUES} side_t;

  typedef struct {
    action_t         action;
    logic [2:0]      carriers;
    logic [2:0][7:0] codes;
    int              positions;
    side_t           side;
    string           name;
  } step_t;

  step_t plan [$];

  function automatic void add(action_t action, string name = "", logic [2:0] carriers = 3'b111,
                              logic [2:0][7:0] codes = '1, int positions = 2, side_t side = ALONE);
    step_t step;
    step.action = action;
    step.carriers = carriers;
    step.codes = codes;
    step.positions = positions;
    step.side = side;
    step.name = name;
    plan.push_back(step);
  endfunction

  function automatic logic [2:0][7:0] random_enables();
    logic [2:0][7:0] codes;
    for (int c = 0; c < 3; c++) codes[c] = 8'($urandom);
    return codes;
  endfunction

  // Core reset in the middle of a run or of a copy. Afterwards the array is idle, the shadow reads
  // zero and the active codes are all zero until the next copy, as after power-up.
  task automatic reset_during(side_t side, int after, string name);
    if (side == COPY_REQUEST) begin
      @(negedge clk);
      code_copy_start = 1'b1;
      @(negedge clk);
      code_copy_start = 1'b0;
    end else begin
      void'(build_expected(3'b111, '1, NPOS_MAX));
      @(negedge clk);
      carrier_enable = 3'b111;
      code_enable = '1;
      npos = 10'(NPOS_MAX);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end
    repeat (after) @(negedge clk);
    if (side == COPY_REQUEST) check(!code_copy_done, {name, ": copy finished before the reset came"});
    else                      check(busy, {name, ": array idle when the reset came"});
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expected.delete();
    seen_result = 0;
    for (int n = 0; n < 192; n++) begin
      shadow[n] = '0;
      active[n] = '0;
    end
    rst_n = 1'b1;
    @(negedge clk);
    check(!busy && !done && !res_valid && !code_copy_done && code_changed == '0,
          $sformatf("%s: busy %b done %b res_valid %b copy done %b changed %h after the reset", name, busy, done,
                    res_valid, code_copy_done, code_changed));
  endtask

  // Activity beside a run
  task automatic beside_run(side_t side, int first_result);
    case (side)
      HOST_WRITES: begin
        repeat (20) @(negedge clk);
        for (int n = 0; n < 192; n += 3) host_write(n, $urandom);
        host_write(64 + 9, active[64 + 9]);
        for (int n = 0; n < 192; n += 7) host_read_check(n);
      end
      COPY_REQUEST: begin
        automatic logic [2:0][7:0] changed_before = code_changed;
        automatic bit copy_held;
        repeat (30) @(negedge clk);
        code_copy_start = 1'b1;
        @(negedge clk);
        code_copy_start = 1'b0;
        copy_held = 1;
        while (busy) begin
          if (code_copy_done || code_changed != changed_before) copy_held = 0;
          @(negedge clk);
        end
        check(copy_held, "copy finished during a run");
      end
      COPY_WITH_START: begin
        @(negedge clk);
        code_copy_start = 1'b1;
        @(negedge clk);
        code_copy_start = 1'b0;
        while (!code_copy_done) @(negedge clk);
        check(res_count == first_result, "run started before the copy requested with it");
        check(code_changed == want_changed,
              $sformatf("copy with start: code_changed %h, expected %h", code_changed, want_changed));
      end
      RAILED_VALUES: begin
        automatic int railed = 0;
        while (res_count == first_result) @(posedge clk);
        #1;
        for (int col = 0; col < COLS; col++)
          for (int a = 0; a < 8; a++)
            if (res_i[col][a] == 16'd32640 && res_q[col][a] == 16'd32640) railed++;
        check(railed == 8 * COLS, $sformatf("railed input: %0d of %0d lanes give 32640, lane 0 gives (%0d, %0d)",
                                            railed, 8 * COLS, $signed(res_i[0][0]), $signed(res_q[0][0])));
      end
      default: ;
    endcase
  endtask

  int seed = 1;
  int full_cycles = 0;
  int failures_before = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset state: the shadow reads zero and the active codes are all chip 1
    add(FILL_RANDOM);
    add(READ_ALL);
    add(RUN, "reset codes", 3'b001, '{default: 8'h01}, 3);
    add(SECTION, "reset state");

    add(CODES_RANDOM);
    add(READ_ALL);
    add(COPY);
    add(SECTION, "host port and copy");

    add(RUN, "npos 2", 3'b111, '1, 2);
    add(RUN, "npos 0", 3'b101, '1, 0);
    add(RUN, "npos above 2W", 3'b010, '1, 1023);
    add(RUN, "no carrier", 3'b000, '1, 4);
    add(RUN, "no code", 3'b111, '0, 4);
    add(RUN, "single codes", 3'b110, '{8'h80, 8'h01, 8'h10}, 3);
    for (int n = 0; n < 6; n++)
      add(RUN, $sformatf("random %0d", n), 3'($urandom), random_enables(), int'($urandom_range(2, 9)));
    add(SECTION, "enables and npos");

    // Host writes and a copy request during correlation touch only the shadow
    add(FILL_RANDOM);
    add(RUN, "writes during run", 3'b111, '1, 6, HOST_WRITES);
    add(READ_ALL);
    add(COPY);
    add(RUN, "after copy", 3'b111, '1, 3);
    add(RUN, "copy request during run", 3'b100, '1, 4, COPY_REQUEST);
    add(RUN, "after deferred copy", 3'b100, '1, 2);
    add(RUN, "copy with start", 3'b010, '1, 3, COPY_WITH_START);
    add(SECTION, "shadow isolation");

    // Resets in the middle of a copy and of a run, each followed by an access in its first cycle
    add(RESET, "reset during a copy", 3'b111, '1, 40, COPY_REQUEST);
    add(READ_ALL);
    add(RUN, "zero codes after a reset", 3'b011, '1, 3);
    add(CODES_RANDOM);
    add(COPY);
    add(RESET, "reset during a run", 3'b111, '1, 1500);
    add(READ_ALL);
    add(RUN, "zero codes after a reset in a run", 3'b111, '1, 3);
    add(CODES_RANDOM);
    add(COPY);
    add(RUN, "codes copied after a reset", 3'b110, '1, 4);
    add(SECTION, "resets in mid-traffic");

    add(FILL_RAILED);
    add(CODES_RAILED);
    add(COPY);
    add(RUN, "railed", 3'b001, '1, 2, RAILED_VALUES);
    add(SECTION, "railed input gives 32640");

    add(FILL_RANDOM);
    add(CODES_RANDOM);
    add(COPY);
    add(RUN, "full load", 3'b111, '1, NPOS_MAX);
    add(SECTION, "full load");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < plan.size(); index++) begin
      automatic step_t step = plan[index];
      step_failures = 0;
      case (step.action)
        FILL_RANDOM: fill_random(255);
        FILL_RAILED: begin
          for (int a = 0; a < 8; a++)
            for (int n = 0; n < 1024; n++) buffer[a][0][n] = pack_sample(-255, -255);
        end
        CODES_RANDOM: begin
          for (int n = 0; n < 192; n++) host_write(n, $urandom);
          host_write(200, 32'hFFFF_FFFF);
        end
        CODES_RAILED: begin
          for (int n = 0; n < 64; n++) host_write(n, 32'hAAAA_AAAA);
        end
        READ_ALL: begin
          for (int n = 0; n < 256; n++) host_read_check(n);
        end
        COPY: copy_codes();
        RESET: reset_during(step.side, step.positions, step.name);
        RUN: begin
          int cycles;
          automatic int first_result = res_count;
          if (step.side == COPY_REQUEST) host_write(2 * 64 + 5 * 8 + 3, ~shadow[2 * 64 + 5 * 8 + 3]);
          if (step.side == COPY_WITH_START) begin
            host_write(1 * 64 + 2 * 8 + 6, ~shadow[1 * 64 + 2 * 8 + 6]);
            expect_changed();
            for (int n = 0; n < 192; n++) active[n] = shadow[n];
          end
          fork
            run(step.carriers, step.codes, step.positions, step.name, step.side == COPY_WITH_START, cycles);
            beside_run(step.side, first_result);
          join
          if (step.side == COPY_REQUEST) copy_wait();
          if (step.name == "full load") full_cycles = cycles;
        end
        SECTION: begin
          if (step.name == "full load") begin
            $display("%s COLS=%0d full load: %0d cycles from start to the last result (%0d passes)",
                     failures == failures_before ? "PASS" : "FAIL", COLS, full_cycles,
                     3 * GROUPS * NPOS_MAX);
            if (COLS == 4) begin
              check(full_cycles > 0 && full_cycles <= LOAD_BUDGET,
                    $sformatf("full load took %0d cycles (0 if it never finished), more than the budget of %0d",
                              full_cycles, LOAD_BUDGET));
              $display("%s COLS=%0d W=%0d full load within %0d cycles (%0d per chip)",
                       full_cycles > 0 && full_cycles <= LOAD_BUDGET ? "PASS" : "FAIL", COLS, W, LOAD_BUDGET,
                       CHIP_CYCLES);
            end
          end else if (step.name == "host port and copy") begin
            $display("%s COLS=%0d %s: copy done %0d cycles after code_copy_start",
                     failures == failures_before ? "PASS" : "FAIL", COLS, step.name, copy_cycles);
          end else begin
            $display("%s COLS=%0d %s", failures == failures_before ? "PASS" : "FAIL", COLS, step.name);
          end
          failures_before = failures;
        end
        default: ;
      endcase
    end

    $display("corr COLS=%0d W=%0d seed %0d: %0d checks, %0d failed", COLS, W, seed, checks, failures);
    if (failures == 0 && checks > 0) $display("TB_CORR_OK");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd20_000_000 * 10 * (8 / COLS));
    $display("FAIL COLS=%0d: watchdog expired", COLS);
    $finish;
  end

endmodule
