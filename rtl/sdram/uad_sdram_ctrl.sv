// SDRAM command scheduler for the MT48LC8M32B2 at 100 MHz, CL 3, full-page bursts.
// After the power-up sequence it runs one job at a time (a block write or a read chunk of up to
// 256 words in one row), opening the next job's bank during the current burst so that a burst of
// the same direction can follow without a gap. Every bank is precharged after its burst, and an
// auto refresh requested every REFRESH_CYCLES waits only for the running burst to end.
module uad_sdram_ctrl #(
  parameter int POWERUP_CYCLES = 10_050,
  parameter int REFRESH_CYCLES = 780,
  parameter int READ_LATENCY   = 9,
  parameter int DQ_DELAY       = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  // block writes from the writer queue
  input  logic        wjob_valid,
  output logic        wjob_take,
  input  logic [14:0] wjob_block,
  input  logic [8:0]  wjob_len,
  input  logic [3:0]  wjob_tag,

  // write data, two cycles after each request
  output logic        wdata_req,
  output logic [3:0]  wdata_tag,
  output logic [7:0]  wdata_index,
  input  logic [31:0] wdata,
  output logic        wdone,
  output logic [3:0]  wdone_tag,
  output logic [8:0]  wdone_len,

  // read chunks
  input  logic        rjob_valid,
  output logic        rjob_take,
  input  logic [22:0] rjob_addr,
  input  logic [8:0]  rjob_len,
  output logic        rdata_valid,
  output logic [31:0] rdata,

  // pins
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // CL 3, sequential, full page
  localparam logic [11:0] MODE_WORD = 12'h037;

  // Timer loads, one less than the spacing in cycles at 10 ns
  localparam int T_RCD = 1;
  localparam int T_RP  = 1;
  localparam int T_RAS = 4;
  localparam int T_RC  = 5;
  localparam int T_RRD = 1;
  localparam int T_WR  = 1;
  localparam int T_RFC = 6;
  localparam int T_MRD = 1;

  // A write may follow a read only once the part has released DQ and our own driver, which turns
  // on a cycle early, cannot meet the last read word.
  localparam int TURN_READ_WRITE = 5;
  localparam int TURN_WRITE_READ = 1;

  // Power-up
  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH_1, INIT_REFRESH_2, INIT_MODE, INIT_DONE
  } init_step_t;

  init_step_t  init_step;
  localparam int INIT_W    = $clog2(POWERUP_CYCLES + 1);
  localparam int REFRESH_W = $clog2(REFRESH_CYCLES + 1);

  logic [INIT_W-1:0] init_count;

  // Bank state
  logic [3:0]      bank_open;
  logic [3:0]      rw_wait;
  logic [3:0][2:0] pre_wait;
  logic [3:0][2:0] act_wait;
  logic            rrd_wait;

  // Next job
  logic        next_valid;
  logic        next_active;
  logic        next_write;
  logic [1:0]  next_bank;
  logic [11:0] next_row;
  logic [8:0]  next_col;
  logic [8:0]  next_len;
  logic [3:0]  next_tag;

  // Running burst
  logic        burst_active;
  logic [8:0]  burst_left;
  logic [7:0]  burst_index;
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_len;
  logic [3:0]  burst_tag;

  logic        last_write;
  logic [2:0]  turn_wait;

  // Refresh request
  logic [REFRESH_W-1:0] refresh_count;
  logic        refresh_pending;

  // Decision
  logic [3:0]  cmd;
  logic [1:0]  cmd_ba;
  logic [11:0] cmd_a;
  logic        start_next;
  logic        boundary;
  logic        burst_continues;
  logic        issue_precharge;
  logic [1:0]  precharge_bank;
  logic        issue_activate;
  logic        issue_refresh;
  logic        turn_ok;
  logic        banks_idle;
  logic [3:0]  precharge_candidates;

  assign boundary        = burst_active && burst_left == '0;
  assign burst_continues = burst_active && burst_left != '0;
  assign turn_ok         = next_write == last_write || turn_wait == '0;

  always_comb begin
    banks_idle = bank_open == '0 && !burst_active;
    for (int b = 0; b < 4; b++) if (act_wait[b] != '0) banks_idle = 1'b0;
  end

  // Banks that can close now
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      precharge_candidates[b] = bank_open[b] && pre_wait[b] == '0
        && !(burst_active && burst_bank == 2'(b))
        && !(next_valid && next_active && next_bank == 2'(b) && !refresh_pending);
    end
    precharge_bank = '0;
    for (int b = 3; b >= 0; b--) if (precharge_candidates[b]) precharge_bank = 2'(b);
  end

  always_comb begin
    start_next = 1'b0;
    issue_precharge = 1'b0;
    issue_activate = 1'b0;
    issue_refresh = 1'b0;

    if (init_step == INIT_DONE) begin
      if (boundary) begin
        start_next = next_valid && next_active && !rw_wait[next_bank] && next_write == burst_write
          && !refresh_pending;
      end else if (!burst_active && next_valid && next_active && !rw_wait[next_bank] && turn_ok
                   && !refresh_pending) begin
        start_next = 1'b1;
      end else if (precharge_candidates != '0) begin
        issue_precharge = 1'b1;
      end else if (refresh_pending) begin
        issue_refresh = banks_idle;
      end else if (next_valid && !next_active && !bank_open[next_bank]
                   && act_wait[next_bank] == '0 && !rrd_wait) begin
        issue_activate = 1'b1;
      end
    end
  end

  always_comb begin
    cmd = CMD_NOP;
    cmd_ba = '0;
    cmd_a = '0;
    case (init_step)
      INIT_PRECHARGE: if (init_count == '0) begin cmd = CMD_PRECHARGE; cmd_a[10] = 1'b1; end
      INIT_REFRESH_1, INIT_REFRESH_2: if (init_count == '0) cmd = CMD_REFRESH;
      INIT_MODE: if (init_count == '0) begin cmd = CMD_MODE; cmd_a = MODE_WORD; end
      default: ;
    endcase

    if (start_next) begin
      cmd = next_write ? CMD_WRITE : CMD_READ;
      cmd_ba = next_bank;
      cmd_a = {3'b000, next_col};
    end else if (boundary) begin
      cmd = CMD_TERMINATE;
    end else if (issue_precharge) begin
      cmd = CMD_PRECHARGE;
      cmd_ba = precharge_bank;
    end else if (issue_refresh) begin
      cmd = CMD_REFRESH;
    end else if (issue_activate) begin
      cmd = CMD_ACTIVE;
      cmd_ba = next_bank;
      cmd_a = next_row;
    end
  end

  // Job intake, writes first
  assign wjob_take = !next_valid && wjob_valid && init_step == INIT_DONE;
  assign rjob_take = !next_valid && !wjob_valid && rjob_valid && init_step == INIT_DONE;

  // Sequencer state
  logic        cmd_write_data;
  logic [3:0]  recovery_next, recovery_burst;
  logic        cmd_read_data;
  logic        wdone_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_step       <= INIT_WAIT;
      init_count      <= INIT_W'(POWERUP_CYCLES - 1);
      bank_open       <= '0;
      rw_wait         <= '0;
      pre_wait        <= '0;
      act_wait        <= '0;
      rrd_wait        <= 1'b0;
      next_valid      <= 1'b0;
      next_active     <= 1'b0;
      burst_active    <= 1'b0;
      burst_left      <= '0;
      burst_index     <= '0;
      turn_wait       <= '0;
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else begin
      // timers
      for (int b = 0; b < 4; b++) begin
        rw_wait[b] <= 1'b0;
        if (pre_wait[b] != '0) pre_wait[b] <= pre_wait[b] - 1'b1;
        if (act_wait[b] != '0) act_wait[b] <= act_wait[b] - 1'b1;
      end
      rrd_wait <= 1'b0;
      if (turn_wait != '0) turn_wait <= turn_wait - 1'b1;

      // power-up
      if (init_step != INIT_DONE) begin
        if (init_count != '0) begin
          init_count <= init_count - 1'b1;
        end else begin
          init_step <= init_step_t'(init_step + 1'b1);
          case (init_step)
            INIT_WAIT:      init_count <= '0;
            INIT_PRECHARGE: init_count <= INIT_W'(T_RP);
            INIT_MODE:      init_count <= INIT_W'(T_MRD);
            default:        init_count <= INIT_W'(T_RFC);
          endcase
        end
      end

      // refresh request
      if (init_step == INIT_DONE) begin
        if (refresh_count == '0) begin
          refresh_count   <= REFRESH_W'(REFRESH_CYCLES - 1);
          refresh_pending <= 1'b1;
        end else begin
          refresh_count <= refresh_count - 1'b1;
        end
      end
      if (issue_refresh) begin
        refresh_pending <= 1'b0;
        for (int b = 0; b < 4; b++) act_wait[b] <= 3'(T_RFC);
      end
      if (init_step == INIT_MODE && init_count == '0) act_wait <= {4{3'(T_MRD)}};

      // job slot
      if (wjob_take || rjob_take) begin
        next_valid  <= 1'b1;
        next_active <= 1'b0;
      end

      if (issue_activate) begin
        next_active                <= 1'b1;
        bank_open[next_bank]       <= 1'b1;
        rw_wait[next_bank]         <= 1'(T_RCD);
        pre_wait[next_bank]        <= 3'(T_RAS);
        act_wait[next_bank]        <= 3'(T_RC);
        rrd_wait                   <= 1'(T_RRD);
      end

      if (issue_precharge) begin
        bank_open[precharge_bank] <= 1'b0;
        act_wait[precharge_bank]  <= 3'(T_RP);
        if (next_valid && next_bank == precharge_bank) next_active <= 1'b0;
      end

      // burst
      if (boundary && !start_next) begin
        burst_active <= 1'b0;
        turn_wait    <= burst_write ? 3'(TURN_WRITE_READ) : 3'(TURN_READ_WRITE);
      end
      if (start_next) begin
        next_valid   <= 1'b0;
        burst_active <= 1'b1;
        burst_left   <= next_len - 1'b1;
        burst_index  <= '0;
      end else if (burst_continues) begin
        burst_left  <= burst_left - 1'b1;
        burst_index <= burst_index + 1'b1;
      end

      // write recovery from every data word, without cutting tRAS short
      for (int b = 0; b < 4; b++)
        if (start_next ? recovery_next[b] : recovery_burst[b]) pre_wait[b] <= 3'(T_WR);
    end
  end

  // Job and burst fields, qualified by next_valid and burst_active. last_write is read only while
  // turn_wait runs, which a burst end loads after its start has set last_write.
  always_ff @(posedge clk) begin
    if (wjob_take) begin
      next_write <= 1'b1;
      next_bank  <= wjob_block[1:0];
      next_row   <= wjob_block[14:3];
      next_col   <= {wjob_block[2], 8'd0};
      next_len   <= wjob_len;
      next_tag   <= wjob_tag;
    end else if (rjob_take) begin
      next_write <= 1'b0;
      next_bank  <= rjob_addr[9:8];
      next_row   <= rjob_addr[22:11];
      next_col   <= {rjob_addr[10], rjob_addr[7:0]};
      next_len   <= rjob_len;
      next_tag   <= '0;
    end

    if (start_next) begin
      burst_write <= next_write;
      burst_bank  <= next_bank;
      burst_len   <= next_len;
      burst_tag   <= next_tag;
      last_write  <= next_write;
    end
  end

  // Write recovery per bank for both outcomes of start_next, which settles late in the cycle and
  // then only selects between them (the bank of a data word is next_bank or burst_bank).
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      recovery_next[b]  = next_write && next_bank == 2'(b) && pre_wait[b] <= 3'(T_WR + 1);
      recovery_burst[b] = burst_continues && burst_write && burst_bank == 2'(b)
                          && pre_wait[b] <= 3'(T_WR + 1);
    end
  end

  assign cmd_write_data = start_next ? next_write : burst_continues && burst_write;
  assign cmd_read_data  = start_next ? !next_write : burst_continues && !burst_write;
  assign wdone_next     = boundary && burst_write;

  // Registered decision, then two stages so that write data from the staging RAM meets its command
  logic [3:0]  cmd_q, cmd_s1, cmd_s2;
  logic [1:0]  ba_q, ba_s1, ba_s2;
  logic [11:0] a_q, a_s1, a_s2;
  logic        write_q, write_s1, write_s2, write_pin;
  logic        dqm_q, dqm_s1, dqm_s2;
  logic [READ_LATENCY-1:0] read_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q       <= CMD_NOP;
      cmd_s1      <= CMD_NOP;
      cmd_s2      <= CMD_NOP;
      write_q     <= 1'b0;
      write_s1    <= 1'b0;
      write_s2    <= 1'b0;
      write_pin   <= 1'b0;
      dqm_q       <= 1'b1;
      dqm_s1      <= 1'b1;
      dqm_s2      <= 1'b1;
      read_expect <= '0;
      wdata_req   <= 1'b0;
      wdone       <= 1'b0;
      ready       <= 1'b0;
      sdram_dq_oe <= 1'b0;
    end else begin
      cmd_q       <= cmd;
      cmd_s1      <= cmd_q;
      cmd_s2      <= cmd_s1;
      write_q     <= cmd_write_data;
      write_s1    <= write_q;
      write_s2    <= write_s1;
      write_pin   <= write_s2;
      dqm_q       <= init_step != INIT_DONE;
      dqm_s1      <= dqm_q;
      dqm_s2      <= dqm_s1;
      read_expect <= {read_expect[READ_LATENCY-2:0], cmd_read_data};
      wdata_req   <= cmd_write_data;
      wdone       <= wdone_next;
      ready       <= init_step == INIT_DONE;

      // The enable comes from a fabric flop, so it is widened by a cycle on each side of the
      // write data to give its routing a full cycle.
      sdram_dq_oe <= write_s1 || write_s2 || write_pin;
    end
  end

  always_ff @(posedge clk) begin
    ba_q        <= cmd_ba;
    a_q         <= cmd_a;
    ba_s1       <= ba_q;
    a_s1        <= a_q;
    ba_s2       <= ba_s1;
    a_s2        <= a_s1;
    wdata_tag   <= start_next ? next_tag : burst_tag;
    wdata_index <= start_next ? '0 : burst_index + 1'b1;
    wdone_tag   <= burst_tag;
    wdone_len   <= burst_len;
  end

  // Pins
  tech_out_reg #(.WIDTH(5), .INIT(5'b01111)) u_cmd_pins (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({1'b1, cmd_s2}),
    .pad  ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
  );

  tech_out_reg #(.WIDTH(14)) u_addr_pins (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({ba_s2, a_s2}),
    .pad  ({sdram_ba, sdram_a})
  );

  tech_out_reg #(.WIDTH(4), .INIT(4'hF)) u_dqm_pins (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({4{dqm_s2}}),
    .pad  (sdram_dqm)
  );

  // Write data has no reset, because it shares its I/O cell's set and reset input with the
  // capture register, which has none. The output enable keeps DQ off in reset.
  tech_out_reg #(.WIDTH(32)) u_dq_pins (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (wdata),
    .pad  (sdram_dq_out)
  );

  // Read capture in the DQ pin's own I/O cell. The ECP5 I/O logic has one clock for its input and
  // output registers, so the capture runs on clk like the write data, and the capture point is
  // moved with the input delay taps instead of a clock phase.
  logic [31:0] dq_captured;

  tech_in_reg #(.WIDTH(32), .DELAY(DQ_DELAY)) u_dq_capture (
    .clk(clk),
    .pad(sdram_dq_in),
    .q  (dq_captured)
  );

  always_ff @(posedge clk) rdata <= dq_captured;

  assign rdata_valid = read_expect[READ_LATENCY-1];

endmodule
