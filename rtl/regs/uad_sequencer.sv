// Subframe sequencer: subframe starts, window collection, processing and the report header
//
// A subframe starts on the first subframe-start sample of a framed or pending antenna once the
// holdoff since the previous start has run out. The first valid window of the subframe opens a
// collection time, at whose end the antenna mask is frozen. Processing then copies an armed
// configuration if this subframe captured it, starts the array and the resolver, and writes the
// report header after the resolver is done. The deadline is counted from the subframe start.
// CHIP_CYCLES is the core clock over the chip rate (40 at 51.2 MHz, 44 at 56.32 MHz, and 88 and
// 176 for silicon with two and one code columns).
module uad_sequencer #(
  parameter int CHIP_CYCLES = 44
) (
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Sample streams and windows
  input  logic [7:0]        smp_valid,
  input  logic [7:0]        smp_sf,
  input  logic [7:0]        framed,
  input  logic [7:0]        pending,
  input  logic [7:0]        win_done,
  input  logic [7:0]        win_valid,
  output logic [31:0]       seq,

  // Commit handshake with the register file
  input  logic              commit_armed,
  input  logic              commit_captured,
  input  logic [31:0]       commit_tag,
  output logic              capture_copy,
  output logic [31:0]       capture_seq,
  output logic              process_copy,
  output logic              process_copy_done,
  output logic              copy_busy,
  output logic              proc_begin,
  output logic [7:0]        antenna_mask,
  input  logic [7:0]        config_number,
  input  logic [2:0]        carrier_enable,
  input  logic [2:0]        capture_carrier_enable,

  // Bank copies
  output logic              code_copy_start,
  input  logic              code_copy_done,
  output logic              wt_copy_start,
  input  logic              wt_copy_done,
  input  logic              bound_copy_done,

  // Processing
  output logic              corr_start,
  output logic              resolver_start,
  input  logic              resolver_done,
  input  logic              met_valid,
  output logic [31:0]       proc_seq,

  // Report header
  output logic              report_clear,
  output logic              hdr_we,
  input  logic              hdr_ready,
  output logic [3:0][31:0]  hdr_word,
  output logic              report_done,
  output logic              deadline_miss,
  output logic              busy,
  output logic              subframe_start
);

  // Holdoff of half a subframe, collection time of 50 us (64 chips), and the report deadline
  // one subframe after the UpPTS end
  localparam int HOLDOFF  = uad_pkg::CHIPS_PER_SUBFRAME / 2 * CHIP_CYCLES;
  localparam int COLLECT  = 64 * CHIP_CYCLES;
  localparam int DEADLINE = (uad_pkg::UPPTS_END_CHIP + uad_pkg::CHIPS_PER_SUBFRAME) * CHIP_CYCLES;

  localparam int HOLDOFF_W = $clog2(HOLDOFF);
  localparam int COLLECT_W = $clog2(COLLECT);

  // Free-running cycle count, used only through differences
  logic [31:0] cycle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) cycle <= '0;
    else             cycle <= cycle + 32'd1;
  end

  // Subframe start
  logic [7:0]  sf_seen;
  logic        holdoff_done;
  logic [HOLDOFF_W-1:0] holdoff_count;

  // Judge the antenna's framing state one cycle after its start sample, so that the sample that
  // moves an antenna into PENDING counts as a subframe start as well.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) sf_seen <= '0;
    else             sf_seen <= smp_valid & smp_sf;
  end

  assign subframe_start = holdoff_done && |(sf_seen & (framed | pending));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holdoff_done  <= 1'b1;
      holdoff_count <= '0;
      seq           <= '0;
    end else if (subframe_start) begin
      holdoff_done  <= 1'b0;
      holdoff_count <= '0;
      seq           <= seq + 32'd1;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 1'b1;
      if (holdoff_count == HOLDOFF_W'(HOLDOFF - 2)) holdoff_done <= 1'b1;
    end
  end

  // Window collection
  logic        collect_armed;
  logic        collect_running;
  logic [COLLECT_W-1:0] collect_count;
  logic [7:0]  collect_mask;
  logic [31:0] collect_seq;
  logic [31:0] collect_subframe_cycle;
  logic [31:0] subframe_cycle;
  logic [7:0]  window_hit;

  logic        queued;
  logic [7:0]  queued_mask;
  logic [31:0] queued_seq;
  logic [31:0] queued_subframe_cycle;
  logic        queued_late;
  logic        take_queued;
  logic        collect_open;
  logic        queue_load;

  assign window_hit = win_done & win_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      collect_armed   <= 1'b0;
      collect_running <= 1'b0;
      collect_count   <= '0;
      queued          <= 1'b0;
    end else begin
      if (subframe_start) collect_armed <= 1'b1;

      if (collect_open) begin
        collect_armed   <= 1'b0;
        collect_running <= 1'b1;
        collect_count   <= '0;
      end else if (collect_running) begin
        collect_count <= collect_count + 1'b1;
        if (collect_count == COLLECT_W'(COLLECT - 2)) collect_running <= 1'b0;
      end

      if (queue_load)       queued <= 1'b1;
      else if (take_queued) queued <= 1'b0;
    end
  end

  // A subframe whose collection ends while the previous one still waits is dropped. It has missed
  // its deadline by then, which the sticky bit of the waiting subframe reports.
  assign collect_open = collect_armed && !subframe_start && |window_hit;
  assign queue_load   = collect_running && collect_count == COLLECT_W'(COLLECT - 2)
                     && !(queued && !take_queued);

  // Subframe tags and masks, qualified by collect_armed, collect_running and queued
  always_ff @(posedge clk_core) begin
    if (subframe_start) subframe_cycle <= cycle;

    if (collect_open) begin
      collect_mask           <= window_hit;
      collect_seq            <= seq;
      collect_subframe_cycle <= subframe_cycle;
    end else if (collect_running) begin
      collect_mask <= collect_mask | window_hit;
    end

    if (queue_load) begin
      queued_mask           <= collect_mask | window_hit;
      queued_seq            <= collect_seq;
      queued_subframe_cycle <= collect_subframe_cycle;
    end
  end

  // Processing
  typedef enum logic [2:0] {
    P_IDLE, P_CONFIG, P_COPY, P_BEGIN, P_START, P_RUN, P_HEADER
  } proc_e;

  proc_e       proc_state;
  logic        config_only;
  logic        code_done_seen;
  logic        wt_done_seen;
  logic        bound_done_seen;
  logic [31:0] proc_subframe_cycle;
  logic [31:0] corr_start_cycle;
  logic [31:0] corr_cycles;
  logic        proc_late;
  logic        nothing_collected;
  logic        links_idle;
  logic        carriers_idle;
  logic        idle_commit;
  logic        tag_reached;

  // With no link running and no collection open or queued, an armed commit takes both copies and a
  // captured one its processing copy, because no subframe will come to take them. A captured
  // commit whose capture copy disabled every carrier gets no window either, and it takes its copy
  // once a subframe has started after its tagged one, so that no window of the subframe before can
  // still open a collection. The register file leaves CAPTURED one cycle after process_copy_done,
  // which must not start a second copy.
  assign nothing_collected = !collect_running && !queued;
  assign links_idle        = !(|(framed | pending)) && nothing_collected;
  assign carriers_idle     = commit_captured && capture_carrier_enable == '0
                          && $signed(seq - commit_tag) > 0 && nothing_collected;
  assign idle_commit       = ((commit_armed || commit_captured) && links_idle || carriers_idle)
                          && !process_copy_done;
  assign tag_reached = $signed(queued_seq - commit_tag) >= 0;
  assign take_queued = (proc_state == P_IDLE) && queued;
  assign busy        = (proc_state != P_IDLE);
  assign copy_busy   = (proc_state == P_CONFIG) || (proc_state == P_COPY)
                    || ((proc_state == P_IDLE) && !queued && idle_commit);

  // The capture copy comes either from a subframe start or, with no antenna on line, from an idle
  // sequencer. The register file acts on it only while a commit is armed.
  assign capture_copy = commit_armed
                     && (subframe_start || ((proc_state == P_IDLE) && links_idle));
  assign capture_seq  = subframe_start ? seq + 32'd1 : seq;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      proc_state          <= P_IDLE;
      config_only         <= 1'b0;
      code_done_seen      <= 1'b0;
      wt_done_seen        <= 1'b0;
      bound_done_seen     <= 1'b0;
      process_copy        <= 1'b0;
      process_copy_done   <= 1'b0;
      code_copy_start     <= 1'b0;
      wt_copy_start       <= 1'b0;
      proc_begin          <= 1'b0;
      report_clear        <= 1'b0;
      corr_start          <= 1'b0;
      resolver_start      <= 1'b0;
      hdr_we              <= 1'b0;
      report_done         <= 1'b0;
    end else begin
      process_copy      <= 1'b0;
      process_copy_done <= 1'b0;
      code_copy_start   <= 1'b0;
      wt_copy_start     <= 1'b0;
      proc_begin        <= 1'b0;
      report_clear      <= 1'b0;
      corr_start        <= 1'b0;
      resolver_start    <= 1'b0;
      hdr_we            <= 1'b0;
      report_done       <= 1'b0;

      unique case (proc_state)
        P_IDLE: begin
          code_done_seen  <= 1'b0;
          wt_done_seen    <= 1'b0;
          bound_done_seen <= 1'b0;
          if (queued) begin
            config_only <= 1'b0;
            if (commit_captured && tag_reached) begin
              process_copy    <= 1'b1;
              code_copy_start <= 1'b1;
              wt_copy_start   <= 1'b1;
              proc_state      <= P_COPY;
            end else begin
              proc_state <= P_BEGIN;
            end
          end else if (idle_commit) begin
            config_only <= 1'b1;
            proc_state  <= P_CONFIG;
          end
        end

        P_CONFIG: begin
          process_copy    <= 1'b1;
          code_copy_start <= 1'b1;
          wt_copy_start   <= 1'b1;
          proc_state      <= P_COPY;
        end

        // The register file copies the pair bounds on process_copy
        P_COPY: begin
          if (code_copy_done)  code_done_seen  <= 1'b1;
          if (wt_copy_done)    wt_done_seen    <= 1'b1;
          if (bound_copy_done) bound_done_seen <= 1'b1;
          if ((code_done_seen || code_copy_done) && (wt_done_seen || wt_copy_done)
              && (bound_done_seen || bound_copy_done)) begin
            process_copy_done <= 1'b1;
            proc_state        <= config_only ? P_IDLE : P_BEGIN;
          end
        end

        P_BEGIN: begin
          proc_begin   <= 1'b1;
          report_clear <= 1'b1;
          proc_state   <= P_START;
        end

        P_START: begin
          corr_start     <= 1'b1;
          resolver_start <= 1'b1;
          proc_state     <= P_RUN;
        end

        P_RUN: begin
          if (resolver_done) begin
            hdr_we      <= 1'b1;
            proc_state  <= P_HEADER;
          end
        end

        // The header is held until the report table takes it at its own clock phase
        P_HEADER: begin
          if (hdr_ready) begin
            report_done <= 1'b1;
            proc_state  <= P_IDLE;
          end else begin
            hdr_we <= 1'b1;
          end
        end

        default: proc_state <= P_IDLE;
      endcase
    end
  end

  // Subframe fields of the processing, qualified by proc_state and config_only. antenna_mask and
  // proc_seq leave the unit, and their readers look at them only from proc_begin and corr_start on.
  always_ff @(posedge clk_core) begin
    if (take_queued) begin
      antenna_mask        <= queued_mask;
      proc_seq            <= queued_seq;
      proc_subframe_cycle <= queued_subframe_cycle;
    end

    if (proc_state == P_START) begin
      corr_start_cycle <= cycle;
      corr_cycles      <= '0;
    end else if (proc_state == P_RUN && met_valid) begin
      corr_cycles <= cycle - corr_start_cycle;
    end
  end

  // Header, h0 last in host view because the whole row is written at once after every entry
  assign hdr_word[0] = proc_seq;
  assign hdr_word[1] = {13'd0, carrier_enable, antenna_mask, config_number};
  assign hdr_word[2] = cycle - proc_subframe_cycle;
  assign hdr_word[3] = corr_cycles;

  // Deadline
  logic        proc_active;
  logic [31:0] proc_elapsed;
  logic [31:0] queued_elapsed;

  assign proc_active    = (proc_state != P_IDLE) && !config_only;
  assign proc_elapsed   = cycle - proc_subframe_cycle;
  assign queued_elapsed = cycle - queued_subframe_cycle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      proc_late     <= 1'b0;
      queued_late   <= 1'b0;
      deadline_miss <= 1'b0;
    end else begin
      deadline_miss <= 1'b0;

      if (take_queued) begin
        proc_late   <= queued_late;
        queued_late <= 1'b0;
      end else if (proc_active && !proc_late && proc_elapsed > 32'(DEADLINE)) begin
        proc_late     <= 1'b1;
        deadline_miss <= 1'b1;
      end

      if (queued && !take_queued && !queued_late && queued_elapsed > 32'(DEADLINE)) begin
        queued_late   <= 1'b1;
        deadline_miss <= 1'b1;
      end
    end
  end

endmodule
