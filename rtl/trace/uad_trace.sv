// Trace capture, core side, and the record crossing into the SDRAM domain.
// ARM sends a command record and starts the stream: raw mode pairs the locked words of each
// link into 64-bit records, probe mode records the tap chosen by the probe point. A trigger
// sends a TRIGGER record and ABORT a STOP record, and the SDRAM side writes the ring and ends
// the capture, which the core learns from the status snapshot that comes back.
module uad_trace #(
  parameter int COLS        = 4,
  parameter int CHIP_CYCLES = 44,
  parameter int SNAP_W      = 94
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       rst_board_n,
  input  logic                       clk_sdram,
  input  logic                       rst_sdram_n,

  // Registers 0x0040 to 0x004F
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [3:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ready,
  output logic [1:0]                 reg_status,
  output logic [31:0]                reg_rdata,

  output logic [1:0]                 read_status,
  input  logic                       reads_open,

  // Link words in the core domain
  input  logic [7:0]                 raw_valid,
  input  logic [7:0]                 raw_locked,
  input  logic [7:0][31:0]           raw_word,

  // Time and events
  input  logic [31:0]                seq,
  input  logic                       subframe_start,
  input  logic [7:0]                 lock_loss_event,
  input  logic [7:0]                 framing_fault_event,
  input  logic [1:0]                 clock_loss_event,

  // Probe taps
  input  logic [7:0]                 chan_tap_valid,
  input  logic [7:0][1:0]            chan_tap_carrier,
  input  logic [7:0][9:0]            chan_tap_addr,
  input  logic [7:0][17:0]           chan_tap_data,
  input  logic                       res_valid,
  input  logic [1:0]                 res_carrier,
  input  logic [2:0]                 res_group,
  input  logic [9:0]                 res_pos,
  input  logic [COLS-1:0][7:0][15:0] res_i,
  input  logic [COLS-1:0][7:0][15:0] res_q,
  input  logic                       met_valid,
  input  logic [1:0]                 met_carrier,
  input  logic [2:0]                 met_code,
  input  logic [9:0]                 met_pos,
  input  logic [35:0]                met_value,
  input  logic                       rep_we,
  input  logic [1:0]                 rep_carrier,
  input  logic [2:0]                 rep_code,
  input  logic [3:0][31:0]           rep_word,
  input  logic                       hdr_we,

  // SDRAM side
  output logic                       rec_valid,
  input  logic                       rec_ready,
  output logic [63:0]                rec_data,
  output logic [7:0]                 rec_tag,
  output logic                       rec_open,
  input  logic [SNAP_W-1:0]          sdram_status,
  input  logic                       sdram_status_valid
);

  import uad_pkg::IDLE_WORD;

  typedef enum logic [1:0] { IDLE = 2'd0, ARMED = 2'd1, TRIGGERED = 2'd2, DONE = 2'd3 } state_e;

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_ARM     = 2'd1;
  localparam logic [1:0] KIND_TRIGGER = 2'd2;
  localparam logic [1:0] KIND_STOP    = 2'd3;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD     = 2'd2;

  localparam logic [5:0] CRC_POLY = 6'h03;

  function automatic logic [5:0] crc6(input logic [25:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 25; i >= 0; i--) begin
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? CRC_POLY : 6'h00);
    end
    return crc;
  endfunction

  // Link words and check errors
  logic [7:0]       word_valid;
  logic [7:0]       word_locked;
  logic [7:0][31:0] word;
  logic [7:0]       check_error;

  for (genvar link = 0; link < 8; link++) begin : g_word
    logic [31:0] held;
    logic        good;

    assign held = word[link];
    assign good = held == IDLE_WORD || (held[31] && crc6(held[31:6]) == held[5:0]);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        word_valid[link]  <= 1'b0;
      end else begin
        word_valid[link]  <= raw_valid[link];
      end
    end

    // The word and its lock flag are read only with word_valid. A check error is read only in a
    // capture, which the reset ends and which starts long after its first load.
    always_ff @(posedge clk_core) begin
      word_locked[link] <= raw_locked[link];
      if (raw_valid[link]) word[link] <= raw_word[link];
      check_error[link] <= word_valid[link] && word_locked[link] && !good;
    end
  end

  // Time since the subframe start. The count restarts in the cycle after the sequencer's
  // subframe start, which is the first cycle in which seq holds the new number.
  // The 19-bit event time counts ticks of 2^EVENT_SHIFT cycles: one cycle up to 56.32 MHz, and
  // 17.76 ns at 112.64 and 225.28 MHz, so that the field covers 9.31 ms at every lane count.
  localparam int EVENT_SHIFT = $clog2((CHIP_CYCLES + 43) / 44);

  logic [31:0]             cycles;
  logic [31-EVENT_SHIFT:0] ticks;
  logic                    subframe_seen;
  logic [18:0]             event_time;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycles        <= '0;
      subframe_seen <= 1'b0;
    end else begin
      cycles        <= subframe_start ? 32'd0 : cycles + 32'd1;
      subframe_seen <= subframe_start;
    end
  end

  assign ticks      = cycles[31:EVENT_SHIFT];
  assign event_time = (ticks > (32 - EVENT_SHIFT)'(20'h7FFFF)) ? 19'h7FFFF : ticks[18:0];

  // Settings
  logic        mode;
  logic [1:0]  trigger_kind;
  logic [7:0]  probe_point;
  logic [7:0]  link_mask;
  logic [31:0] trigger_seq;
  logic [15:0] post_blocks;
  logic [15:0] ring_blocks;
  logic [15:0] ring_used;

  assign ring_used = (ring_blocks == 16'd0 || ring_blocks > 16'd32768) ? 16'd32768 : ring_blocks;

  // Snapshot from the SDRAM side
  logic [SNAP_W-1:0] snap;
  logic              snap_ready;
  logic [1:0]        snap_state;
  logic              snap_full;
  logic              snap_wrapped;
  logic [15:0]       snap_blocks;
  logic [14:0]       snap_start;
  logic [14:0]       snap_trig_block;
  logic [31:0]       snap_words;
  logic [7:0]        snap_capture;
  logic              snap_armed;

  assign snap_ready      = snap[0];
  assign snap_state      = snap[2:1];
  assign snap_full       = snap[3];
  assign snap_wrapped    = snap[4];
  assign snap_blocks     = snap[20:5];
  assign snap_start      = snap[35:21];
  assign snap_trig_block = snap[50:36];
  assign snap_words      = snap[82:51];
  assign snap_capture    = snap[90:83];
  assign snap_armed      = snap[91];

  // The epoch bits are checked where a copy is taken
  logic unused_snap_epoch;

  assign unused_snap_epoch = ^snap[93:92];

  // Capture state
  state_e      state;
  logic        capturing;
  logic        halted;
  logic        flush;
  logic        stop_wait;
  logic        arm_pending;
  logic        trigger_pending;
  logic        stop_pending;
  logic        force_next;
  logic [7:0]  capture_number;
  logic        loss;
  logic        aborted;
  logic [31:0] trig_seq;
  logic [31:0] trig_sample;
  logic        fifo_open;
  logic [1:0]  epoch;
  logic        fifo_was_open;
  logic        ready;
  logic        data_lost;
  logic        stages_empty;

  assign capturing = state == ARMED || state == TRIGGERED;
  assign ready     = snap_ready && fifo_open;

  // Register commands
  logic control_write;
  logic do_abort;
  logic do_arm;
  logic arm_refused;
  logic do_force;
  logic settings_write;

  assign control_write  = reg_valid && reg_write && reg_addr == 4'h0;
  assign do_abort       = control_write && reg_wdata[2] && capturing && !halted;
  assign arm_refused    = control_write && !reg_wdata[2] && reg_wdata[0] && (capturing || !ready || reads_open);
  assign do_arm         = control_write && !reg_wdata[2] && reg_wdata[0] && !capturing && ready && !reads_open;
  assign do_force       = control_write && !reg_wdata[2] && !reg_wdata[0] && reg_wdata[1];
  assign settings_write = reg_valid && reg_write && reg_addr >= 4'h1 && reg_addr <= 4'h4 && !capturing;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode         <= 1'b0;
      trigger_kind <= '0;
      probe_point  <= '0;
      link_mask    <= '0;
      trigger_seq  <= '0;
      post_blocks  <= '0;
      ring_blocks  <= 16'd32768;
    end else if (settings_write) begin
      unique case (reg_addr)
        4'h1: begin
          mode         <= reg_wdata[0];
          trigger_kind <= reg_wdata[2:1];
          probe_point  <= reg_wdata[15:8];
          link_mask    <= reg_wdata[23:16];
        end
        4'h2: trigger_seq <= reg_wdata;
        4'h3: post_blocks <= reg_wdata[15:0];
        4'h4: ring_blocks <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) reg_ready <= 1'b0;
    else             reg_ready <= reg_valid;
  end

  // Reply fields, read only with reg_ready
  always_ff @(posedge clk_core) begin
    if (reg_valid) begin
      reg_rdata  <= '0;
      reg_status <= STATUS_OK;
      if (reg_write) begin
        if (reg_addr == 4'h0)      reg_status <= arm_refused ? STATUS_REFUSED : STATUS_OK;
        else if (reg_addr <= 4'h4) reg_status <= capturing ? STATUS_REFUSED : STATUS_OK;
        else                       reg_status <= STATUS_BAD;
      end else begin
        unique case (reg_addr)
          4'h1: reg_rdata <= {8'd0, link_mask, probe_point, 5'd0, trigger_kind, mode};
          4'h2: reg_rdata <= trigger_seq;
          4'h3: reg_rdata <= {16'd0, post_blocks};
          4'h4: reg_rdata <= {16'd0, ring_blocks};
          4'h5: reg_rdata <= {8'd0, capture_number, 3'd0, snap_wrapped, snap_full, aborted, loss, ready,
                              6'd0, state};
          4'h6: reg_rdata <= {16'd0, snap_blocks};
          4'h7: reg_rdata <= {9'd0, snap_start, 8'd0};
          4'h8: reg_rdata <= {9'd0, snap_trig_block, 8'd0};
          4'h9: reg_rdata <= trig_seq;
          4'hA: reg_rdata <= trig_sample;
          4'hB: reg_rdata <= snap_words;
          default: ;
        endcase
        if (reg_addr >= 4'hC) reg_status <= STATUS_BAD;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) read_status <= 2'd3;
    else             read_status <= !ready ? 2'd3 : capturing ? 2'd1 : 2'd0;
  end

  // Triggers
  logic detection;
  logic link_fault;
  logic trigger_now;

  assign detection  = rep_we && rep_word[0][31:30] == 2'd1;
  assign link_fault = |(link_mask & (check_error | lock_loss_event))
                   || (|link_mask[3:0] && clock_loss_event[0])
                   || (|link_mask[7:4] && clock_loss_event[1]);

  always_comb begin
    trigger_now = 1'b0;
    if (state == ARMED && !halted && !do_abort) begin
      unique case (trigger_kind)
        2'd0: trigger_now = 1'b1;
        2'd1: trigger_now = subframe_seen && seq == trigger_seq;
        2'd2: trigger_now = detection;
        2'd3: trigger_now = link_fault;
        default: ;
      endcase
      if (force_next || do_force) trigger_now = 1'b1;
    end
  end

  // Epoch of the record crossing, one step at every closing, so that the STOP and ARM records
  // sent after the reopening carry the new one. It runs on the board reset, because a core reset
  // must not bring back the value of a copy still in flight. Values run 1 to 3, and the SDRAM side
  // reports 0 until it has decided the first STOP after the reopening.
  logic board_core_n;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) begin
      epoch         <= 2'd1;
      fifo_was_open <= 1'b0;
    end else begin
      fifo_was_open <= fifo_open;
      if (fifo_was_open && !fifo_open) epoch <= (epoch == 2'd3) ? 2'd1 : epoch + 2'd1;
    end
  end

  // The SDRAM side has ended this capture once a snapshot that names its ARM says DONE. Copies
  // of other epochs never arrive here, and the DONE of an earlier capture names another ARM.
  logic snap_done;

  assign snap_done = snap_state == DONE && snap_armed && snap_capture == capture_number
                  && !arm_pending && !trigger_pending;

  // Command records
  logic        command_valid;
  logic [1:0]  command_kind;
  logic [63:0] command_data;
  logic        command_push;
  logic        fifo_ready;

  always_comb begin
    command_valid = arm_pending || trigger_pending || stop_pending;
    command_kind  = arm_pending ? KIND_ARM : trigger_pending ? KIND_TRIGGER : KIND_STOP;
    if (arm_pending)          command_data = {14'd0, epoch, capture_number, 7'd0, mode, post_blocks, ring_used};
    else if (trigger_pending) command_data = {trig_sample, trig_seq};
    else                      command_data = 64'(epoch);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state           <= IDLE;
      halted          <= 1'b0;
      flush           <= 1'b0;
      stop_wait       <= 1'b0;
      arm_pending     <= 1'b0;
      trigger_pending <= 1'b0;
      stop_pending    <= 1'b0;
      force_next      <= 1'b0;
      capture_number  <= '0;
      loss            <= 1'b0;
      aborted         <= 1'b0;
      trig_seq        <= '0;
      trig_sample     <= '0;
    end else begin
      flush <= do_abort;

      // Command records leave in order ARM, TRIGGER, STOP
      if (command_push) begin
        if (arm_pending)          arm_pending     <= 1'b0;
        else if (trigger_pending) trigger_pending <= 1'b0;
        else                      stop_pending    <= 1'b0;
      end

      if (capturing && data_lost) loss <= 1'b1;

      if (do_arm) begin
        state          <= ARMED;
        halted         <= 1'b0;
        stop_wait      <= 1'b0;
        arm_pending    <= 1'b1;
        force_next     <= reg_wdata[1];
        capture_number <= capture_number + 8'd1;
        loss           <= 1'b0;
        aborted        <= 1'b0;
        trig_seq       <= '0;
        trig_sample    <= '0;
      end

      if (trigger_now) begin
        state           <= TRIGGERED;
        force_next      <= 1'b0;
        trigger_pending <= 1'b1;
        trig_seq        <= seq;
        trig_sample     <= cycles;
      end

      // ABORT stops new data at once, flushes the held half words and sends STOP once the
      // stages have drained
      if (do_abort) begin
        halted    <= 1'b1;
        stop_wait <= 1'b1;
        aborted   <= 1'b1;
      end
      if (stop_wait && !flush && !do_abort && stages_empty) begin
        stop_wait    <= 1'b0;
        stop_pending <= 1'b1;
      end

      if (capturing && !fifo_open) begin
        state           <= DONE;
        aborted         <= 1'b1;
        halted          <= 1'b0;
        stop_wait       <= 1'b0;
        force_next      <= 1'b0;
      end else if (capturing && snap_done) begin
        state           <= DONE;
        halted          <= 1'b0;
        stop_wait       <= 1'b0;
        trigger_pending <= 1'b0;
        stop_pending    <= 1'b0;
        force_next      <= 1'b0;
      end

      // Nothing queued survives a closed crossing. A STOP is sent first after every reopening,
      // because a core reset may have left the SDRAM side in a capture that nobody will end.
      if (!fifo_open) begin
        arm_pending     <= 1'b0;
        trigger_pending <= 1'b0;
        stop_pending    <= 1'b1;
      end
    end
  end

  // Record sources
  logic       data_enable;
  logic       sources_clear;
  logic [8:0] source_valid;
  logic [8:0] source_pop;
  logic [8:0] source_lost;
  logic [8:0][63:0] source_data;
  logic [8:0] source_half;
  logic [8:0] source_gap;
  logic [8:0] source_spare;
  logic       probe_busy;

  assign data_enable   = capturing && !halted;
  assign sources_clear = !capturing || do_arm;

  for (genvar link = 0; link < 8; link++) begin : g_raw
    uad_trace_raw u_raw (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .enable     (data_enable && !mode),
      .flush      (flush),
      .clear      (sources_clear),
      .word_valid (word_valid[link]),
      .word_locked(word_locked[link]),
      .word       (word[link]),
      .valid      (source_valid[link]),
      .data       (source_data[link]),
      .half       (source_half[link]),
      .gap        (source_gap[link]),
      .spare      (source_spare[link]),
      .pop        (source_pop[link]),
      .lost       (source_lost[link])
    );
  end

  assign source_half[8] = 1'b0;

  uad_trace_probe #(.COLS(COLS)) u_probe (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .enable             (data_enable && mode),
    .clear              (sources_clear),
    .point              (probe_point),
    .seq                (seq),
    .cycles             (event_time),
    .chan_tap_valid     (chan_tap_valid),
    .chan_tap_carrier   (chan_tap_carrier),
    .chan_tap_addr      (chan_tap_addr),
    .chan_tap_data      (chan_tap_data),
    .res_valid          (res_valid),
    .res_carrier        (res_carrier),
    .res_group          (res_group),
    .res_pos            (res_pos),
    .res_i              (res_i),
    .res_q              (res_q),
    .met_valid          (met_valid),
    .met_carrier        (met_carrier),
    .met_code           (met_code),
    .met_pos            (met_pos),
    .met_value          (met_value),
    .rep_we             (rep_we),
    .rep_carrier        (rep_carrier),
    .rep_code           (rep_code),
    .rep_word           (rep_word),
    .hdr_we             (hdr_we),
    .check_error_event  (check_error),
    .lock_loss_event    (lock_loss_event),
    .framing_fault_event(framing_fault_event),
    .clock_loss_event   (clock_loss_event),
    .valid              (source_valid[8]),
    .data               (source_data[8]),
    .gap                (source_gap[8]),
    .spare              (source_spare[8]),
    .pop                (source_pop[8]),
    .lost               (source_lost[8]),
    .busy               (probe_busy)
  );

  // Arbiter and output queue. Commands go first, and the sources take turns. The turn is
  // decided a cycle ahead from what each source will still hold after this cycle's pop, so
  // the pop and the record multiplexer run from a registered one-hot grant. While the crossing
  // is full the records wait in the stages, where a record that finds its stage full is
  // dropped and marks the next record of its stream. The two-record output queue lets the
  // arbiter go on its own registered room flag rather than on the crossing's full flag.
  logic [8:0]  turn_mask;
  logic [8:0]  requests;
  logic [8:0]  masked;
  logic [8:0]  candidates;
  logic [8:0]  grant_next;
  logic [8:0]  grant;
  logic [8:0]  granted_valid;
  logic        granted;
  logic        take;
  logic        load;
  logic        out_valid;
  logic [71:0] out_record;
  logic [71:0] source_record;

  assign granted_valid = grant & source_valid;
  assign granted       = granted_valid != '0;
  assign take          = load && !command_valid;
  assign source_pop    = take ? granted_valid : '0;
  assign requests      = (source_pop & source_spare) | (~source_pop & source_valid);
  assign masked        = requests & turn_mask;
  assign candidates    = (masked != '0) ? masked : requests;

  // The sources above the one granted come first next time
  logic [8:0] mask_next;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < 9; index++) begin
      grant_next[index] = candidates[index] && !seen;
      mask_next[index]  = seen;
      seen              = seen || candidates[index];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grant     <= '0;
      turn_mask <= '1;
    end else begin
      grant <= grant_next;
      if (grant_next != '0) turn_mask <= grant_next[8] ? '1 : mask_next;
    end
  end

  always_comb begin
    source_record = '0;
    for (int index = 0; index < 9; index++) begin
      if (grant[index]) begin
        source_record |= {KIND_DATA, source_gap[index], source_half[index],
                          (index == 8) ? 4'd0 : 4'(index), source_data[index]};
      end
    end
  end

  assign command_push = command_valid && load;
  assign data_lost    = |source_lost;
  assign stages_empty = !(|source_valid) && !probe_busy;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_trace_stage #(.WIDTH(72)) u_out (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .clear    (!fifo_open),
    .push     (command_push || (take && granted)),
    .push_data(command_valid ? {command_kind, 6'd0, command_data} : source_record),
    .gap_event(1'b0),
    .room     (load),
    .lost     (),
    .valid    (out_valid),
    .data     (out_record),
    .gap      (),
    .spare    (),
    .pop      (out_valid && fifo_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Record crossing, 512 records in block RAM
  logic [71:0] rec_entry;

  uad_cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .BLOCK_RAM(1)) u_records (
    .rst_board_n(rst_board_n),
    .wr_clk     (clk_core),
    .wr_rst_n   (rst_core_n),
    .wr_valid   (out_valid),
    .wr_data    (out_record),
    .wr_ready   (fifo_ready),
    .wr_open    (fifo_open),
    .rd_clk     (clk_sdram),
    .rd_rst_n   (rst_sdram_n),
    .rd_valid   (rec_valid),
    .rd_data    (rec_entry),
    .rd_ready   (rec_ready),
    .rd_open    (rec_open)
  );

  assign rec_tag  = rec_entry[71:64];
  assign rec_data = rec_entry[63:0];

  uad_trace_snapshot #(.WIDTH(SNAP_W)) u_snapshot (
    .rst_board_n(rst_board_n),
    .clk_sdram  (clk_sdram),
    .rst_sdram_n(rst_sdram_n),
    .snap_valid (sdram_status_valid),
    .snap_data  (sdram_status),
    .sdram_open (rec_open),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_accept(fifo_open),
    .core_epoch (epoch),
    .core_data  (snap)
  );

endmodule
