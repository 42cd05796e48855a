// Report table across the report clock boundary, with either clock divider wrapper

module tb_report_table;

  logic clk = 1'b0;
  logic rst_board_n = 1'b1;
  logic rst_core_n = 1'b1;

  // The resets fall after time zero rather than start low, because the simulator acts on the edge
  // of an asynchronous reset and the flops start at random values
  initial #1 {rst_board_n, rst_core_n} = '0;

  always #8.878 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Ports of the table
  logic              clk_report, report_enable, report_phase;
  logic              slot = 1'b0;
  logic              clear = 1'b0;
  logic              rep_we = 1'b0;
  logic              rep_ready;
  logic [1:0]        rep_carrier = '0;
  logic [2:0]        rep_code = '0;
  logic [3:0][31:0]  rep_word = '0;
  logic              hdr_we = 1'b0;
  logic              hdr_ready;
  logic [3:0][31:0]  hdr_word = '0;
  logic              rd_en = 1'b0;
  logic [8:0]        rd_addr = '0;
  logic              rd_valid;
  logic [31:0]       rd_data;

  tech_clock_divider u_report_clock (
    .clk(clk), .rst_n(rst_board_n), .clk_div(clk_report), .enable(report_enable), .phase(report_phase)
  );

  uad_report_table u_table (
    .clk_core(clk), .clk_report, .report_enable, .report_phase, .rst_core_n, .rst_board_n,
    .slot, .clear, .rep_we, .rep_ready, .rep_carrier, .rep_code, .rep_word,
    .hdr_we, .hdr_ready, .hdr_word, .rd_en, .rd_addr, .rd_valid, .rd_data
  );

  // Expected contents: the rows of both slots and their written flags
  logic [127:0] row_model [2][32];
  bit           row_written [2][32];

  function automatic logic [127:0] pattern(input int seed);
    return {32'(seed) ^ 32'hA5A5_0000, 32'(seed * 3), ~32'(seed), 32'(seed) << 7};
  endfunction

  function automatic logic [31:0] expected_word(input logic [8:0] address);
    if (address[7] || !row_written[address[8]][address[6:2]]) return '0;
    return row_model[address[8]][address[6:2]][32 * address[1:0] +: 32];
  endfunction

  // Every core cycle goes into a signature, so that both wrappers can be shown to behave alike
  logic [31:0] signature = 32'h1;
  always @(posedge clk) signature <= {signature[30:0], 1'b0} ^ (signature[31] ? 32'h04C1_1DB7 : '0)
                                     ^ {rd_data[30:0] ^ 31'(rd_valid), rep_ready ^ hdr_ready};

  // A transfer is never taken while the report clock domain is in reset
  always @(posedge clk) begin
    if (rst_core_n && !u_table.report_rst_n && (rep_ready || hdr_ready)) begin
      errors++;
      $display("FAIL %0t: port ready while the report clock domain is in reset", $time);
    end
  end

  task automatic wait_phase(input bit level);
    while (report_phase !== level) step();
  endtask

  // Hold an entry or a header until it is taken, and return the cycles it waited
  task automatic put(input bit header, input int seed, input int row, output int waited);
    bit accepted;
    waited = 0;
    if (header) begin
      hdr_we   = 1'b1;
      hdr_word = pattern(seed);
    end else begin
      rep_we      = 1'b1;
      rep_carrier = 2'((row - 4) / 8);
      rep_code    = 3'((row - 4) % 8);
      rep_word    = pattern(seed);
    end
    // Ready is sampled once every source of this cycle has set its request
    #1;
    do begin
      accepted = header ? hdr_ready : rep_ready;
      step();
      if (!accepted) waited++;
    end while (!accepted);
    if (header) hdr_we = 1'b0;
    else rep_we = 1'b0;
    row_model[slot][row]   = pattern(seed);
    row_written[slot][row] = 1'b1;
  endtask

  // One read: the request lasts one cycle, the address stays until the reply
  task automatic read(input logic [8:0] address, output int latency, output logic [31:0] value);
    rd_en   = 1'b1;
    rd_addr = address;
    latency = 0;
    step();
    rd_en = 1'b0;
    latency++;
    while (!rd_valid && latency < 20) begin
      step();
      latency++;
    end
    value = rd_data;
    check(rd_valid, $sformatf("reply to a read of %h", address));
  endtask

  task automatic read_expect(input logic [8:0] address, input int expected_latency, input string what);
    int          latency;
    logic [31:0] value;
    read(address, latency, value);
    check(value == expected_word(address), $sformatf("%s: read %h = %h, expected %h", what, address, value,
                                                    expected_word(address)));
    if (expected_latency > 0)
      check(latency == expected_latency, $sformatf("%s: read %h took %0d cycles, expected %0d", what, address,
                                                   latency, expected_latency));
  endtask

  task automatic clear_slot(input bit which);
    slot  = which;
    clear = 1'b1;
    step();
    clear = 1'b0;
    for (int r = 0; r < 32; r++) row_written[which][r] = 1'b0;
  endtask

  // Core reset asserted between a launch and its report clock edge, then released in a cycle of
  // the given phase with an entry and a read waiting in the first cycle after it
  task automatic core_reset(input bit level, input int seed);
    int          waited;
    int          latency;
    logic [31:0] value;
    wait_phase(1'b1);
    rep_we      = 1'b1;
    rep_carrier = 2'd2;
    rep_code    = 3'd5;
    rep_word    = pattern(seed + 99);
    rd_en       = 1'b1;
    rd_addr     = 9'h165;
    step();
    rep_we = 1'b0;
    rd_en  = 1'b0;
    #2 rst_core_n = 1'b0;
    repeat (4) begin
      step();
      check(!rd_valid, "no reply to a read cut by a core reset");
    end
    wait_phase(!level);
    @(posedge clk);
    #1 rst_core_n = 1'b1;
    check(report_phase == level, $sformatf("reset released in a cycle of phase %0d", level));

    // The domain leaves reset at the next phase edge, and the first launch is one phase edge later
    fork
      put(1'b0, seed, 4 + 8 * 2 + 6, waited);
      read(9'h010, latency, value);
    join
    check(waited == (level ? 2 : 3), $sformatf("entry after a reset released at phase %0d waited %0d cycles",
                                               level, waited));
    check(value == expected_word(9'h010), $sformatf("read after a reset at phase %0d = %h", level, value));
    check(latency == (level ? 5 : 6), $sformatf("read after a reset released at phase %0d took %0d cycles",
                                                level, latency));
    read_expect(9'(256 + 26 * 4 + 2), 0, "entry offered in the first cycle after a reset");
    read_expect(9'h165, 0, "write cut by a core reset");
  endtask

  initial begin
    int waited;
    int latency;
    logic [31:0] value;
    logic [31:0] snapshot;

    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 32; r++) begin
        row_model[s][r]   = '0;
        row_written[s][r] = 1'b0;
      end

    repeat (3) step();
    rst_board_n = 1'b1;
    repeat (2) step();
    rst_core_n = 1'b1;
    repeat (4) step();

    // Power-on: every row reads zero
    $display("report: power-on");
    read_expect(9'h000, 0, "power-on");
    read_expect(9'h17F, 0, "power-on");

    // Entries and headers offered on each phase, single and back to back
    $display("report: writes on both phases");
    for (int level = 0; level < 2; level++) begin
      slot = 1'(level);
      wait_phase(1'(level));
      put(1'b0, 10 + level, 4, waited);
      check(waited == (level ? 0 : 1), $sformatf("entry offered at phase %0d waited %0d cycles", level, waited));
      wait_phase(1'(level));
      put(1'b1, 20 + level, 0, waited);
      check(waited == (level ? 0 : 1), $sformatf("header offered at phase %0d waited %0d cycles", level, waited));
      wait_phase(1'(level));
      for (int k = 0; k < 8; k++) begin
        put(1'b0, 100 + 8 * level + k, 12 + k, waited);
        check(waited == ((k == 0 && level == 1) ? 0 : 1),
              $sformatf("back-to-back entry %0d from phase %0d waited %0d cycles", k, level, waited));
      end
    end
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 20; r++) read_expect(9'(s * 256 + 16 + r * 4 + (r % 4)), 0, "after the writes");

    // Reads requested on each phase, single and back to back
    $display("report: reads on both phases");
    for (int level = 0; level < 2; level++) begin
      wait_phase(1'(level));
      read_expect(9'h001, level ? 3 : 4, $sformatf("read at phase %0d", level));
      for (int k = 0; k < 6; k++) read_expect(9'(256 + 48 + k), 0, "back-to-back read");
    end

    // A read launched with a write to its row returns the old contents, one launch later the new
    $display("report: read and write meeting on one row");
    slot = 1'b0;
    wait_phase(1'b1);
    snapshot = expected_word(9'h010);
    rep_we      = 1'b1;
    rep_carrier = 2'd0;
    rep_code    = 3'd0;
    rep_word    = pattern(555);
    rd_en       = 1'b1;
    rd_addr     = 9'h010;
    step();
    rep_we = 1'b0;
    rd_en  = 1'b0;
    while (!rd_valid) step();
    check(rd_data == snapshot, $sformatf("read launched with a write = %h, expected the old %h", rd_data, snapshot));
    row_model[0][4] = pattern(555);
    read_expect(9'h010, 0, "read after the write");

    // A read requested in the cycle after its row was taken sees the new contents
    wait_phase(1'b1);
    put(1'b0, 557, 5, waited);
    read_expect(9'h014, 4, "read right behind a write");

    // Entry and header offered together: the entry goes first
    $display("report: entry and header together");
    wait_phase(1'b1);
    fork
      put(1'b1, 600, 0, waited);
      put(1'b0, 601, 27, latency);
    join
    check(latency == 0 && waited == 2, $sformatf("entry waited %0d and header %0d cycles", latency, waited));
    read_expect(9'h000, 0, "header after an entry");
    read_expect(9'h06C, 0, "entry before a header");

    // Clears on each phase, and an entry right behind a clear
    $display("report: clears on both phases");
    for (int level = 0; level < 2; level++) begin
      wait_phase(1'(level));
      clear_slot(1'(level));
      put(1'b0, 700 + level, 9, waited);
      for (int r = 0; r < 32; r += 3) read_expect(9'(level * 256 + r * 4), 0, "after a clear");
      read_expect(9'(level * 256 + 9 * 4 + 2), 0, "entry right behind a clear");
    end

    // Core resets released on each phase, in mid-traffic
    $display("report: core resets");
    slot = 1'b1;
    core_reset(1'b1, 800);
    core_reset(1'b0, 810);
    for (int r = 0; r < 32; r++) read_expect(9'(256 + r * 4 + 3), 0, "rows kept through a core reset");

    // Board reset clears every row
    $display("report: board reset");
    #3 rst_board_n = 1'b0;
    rst_core_n = 1'b0;
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 32; r++) row_written[s][r] = 1'b0;
    repeat (3) step();
    rst_board_n = 1'b1;
    repeat (2) step();
    rst_core_n = 1'b1;
    read_expect(9'h010, 0, "after a board reset");
    read_expect(9'h124, 0, "after a board reset");

    $display("report: signature %h", signature);
    $display("report: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "report: FAILED");
    $display("report: PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "report: timeout");
  end

endmodule
