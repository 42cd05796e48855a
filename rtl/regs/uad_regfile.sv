// Register file: host register map, shadow and active settings, commit state, sticky status
//
// The host writes shadow copies of every setting and then COMMIT. The sequencer moves the capture
// settings to their active copies at the next subframe start and the processing settings at that
// subframe's processing start, and the state returns to IDLE once the code and weight banks and the
// pair bounds have been copied too. Shadow writes are refused with status 1 from the COMMIT write until then. Code bank
// and weight reads take one cycle more than the other registers, pair-bound reads two, and report
// reads wait for the report table's reply. The pair-bound shadow store is copied to the resolver's
// active store one 64-bit word per cycle at the processing copy, beside the code and weight banks,
// and both stores are cleared after reset.
module uad_regfile #(
  parameter int COLS = 4,
  parameter int W    = 128
) (
  input  logic              clk_core,
  input  logic              rst_core_n,

  // Host commands
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic              cmd_write,
  input  logic [15:0]       cmd_addr,
  input  logic [31:0]       cmd_wdata,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [1:0]        rsp_status,
  output logic [31:0]       rsp_rdata,
  output logic              rsp_write,

  // Control
  output logic              soft_reset,
  output logic [1:0]        group_reset,
  output logic [7:0]        force_ovf,
  output logic              irq,

  // Status and events
  input  logic [7:0]        locked,
  input  logic [7:0]        framed,
  input  logic [1:0]        clock_present,
  input  logic [7:0]        overflow_event,
  input  logic [7:0]        lock_loss_event,
  input  logic [7:0]        framing_fault_event,
  input  logic [1:0]        clock_loss_event,
  input  logic              deadline_miss,
  input  logic [31:0]       seq,
  input  logic              report_done,

  // Commit handshake with the sequencer
  output logic              commit_armed,
  output logic              commit_captured,
  output logic [31:0]       commit_tag,
  input  logic              capture_copy,
  input  logic [31:0]       capture_seq,
  input  logic              process_copy,
  input  logic              process_copy_done,
  output logic              bound_copy_done,
  input  logic              copy_busy,
  input  logic              proc_begin,
  input  logic [7:0]        proc_mask,
  output logic [7:0]        config_number,

  // Capture-active settings
  output logic [13:0]       window_start,
  output logic [2:0]        capture_carrier_enable,
  output logic [4:0]        chan_shift,

  // Processing-active settings
  output logic [2:0]        carrier_enable,
  output logic [2:0][7:0]   code_enable,
  output logic [2:0][3:0]   beams,
  output logic [9:0]        npos,
  output logic [15:0]       threshold,
  output logic [4:0]        energy_window,
  output logic [8:0]        multipath_window,
  output logic [8:0]        collision_ratio,
  output logic [8:0]        timing_fraction,
  output logic [8:0]        leakage_ratio,
  output logic [2:0]        floor_shift,
  output logic [15:0]       censor,
  output logic [11:0]       timing_offset,
  output logic [2:0]        excess_windows,
  output logic [8:0]        guard_share,
  output logic              floor_mode,
  output logic [8:0]        floor_fall,
  output logic [2:0][7:0]   restart,

  // Active pair-bound store in the resolver, one word of eight lag bins per cycle
  output logic              bound_we,
  output logic [10:0]       bound_addr,
  output logic [63:0]       bound_wdata,

  // Code bank and weight host ports
  output logic              code_we,
  output logic [7:0]        code_addr,
  output logic [31:0]       code_wdata,
  input  logic [31:0]       code_rdata,
  input  logic [2:0][7:0]   code_changed,
  output logic              wt_we,
  output logic [7:0]        wt_addr,
  output logic [31:0]       wt_wdata,
  input  logic [31:0]       wt_rdata,
  input  logic [2:0]        weights_changed,

  // Report table read port
  output logic              rep_rd_en,
  output logic [8:0]        rep_rd_addr,
  input  logic              rep_rd_valid,
  input  logic [31:0]       rep_rd_data,

  // Trace registers 0x0040 to 0x004F, answered by the trace unit
  output logic              trace_reg_valid,
  output logic              trace_reg_write,
  output logic [3:0]        trace_reg_addr,
  output logic [31:0]       trace_reg_wdata,
  input  logic              trace_reg_ready,
  input  logic [1:0]        trace_reg_status,
  input  logic [31:0]       trace_reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h55AD_0001;
  localparam int          LANES    = 8 * COLS;
  localparam int          NWIN     = 2 * W + 256;
  localparam logic [9:0]  NPOS_MAX = 10'(2 * W);

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD     = 2'd2;

  // Address decode
  typedef enum logic [3:0] {
    A_NONE, A_ID, A_PARAMS, A_CONTROL, A_COMMIT, A_STATUS, A_STICKY, A_SEQ, A_DEBUG,
    A_REPORT_ACK, A_SHADOW, A_CODE, A_WEIGHT, A_BOUND, A_REPORT, A_TRACE
  } target_e;

  function automatic target_e decode(input logic [15:0] address);
    logic [7:0] offset;
    offset = address[7:0];
    unique casez (address)
      16'h0000: decode = A_ID;
      16'h0001: decode = A_PARAMS;
      16'h0002: decode = A_CONTROL;
      16'h0003: decode = A_COMMIT;
      16'h0004: decode = A_STATUS;
      16'h0005: decode = A_STICKY;
      16'h0006: decode = A_SEQ;
      16'h0008: decode = A_DEBUG;
      16'h000A: decode = A_REPORT_ACK;
      16'h0010, 16'h0011, 16'h0012,
      16'h0020, 16'h0021, 16'h0022,
      16'h0024, 16'h0025, 16'h0026,
      16'h0028, 16'h0029, 16'h002A, 16'h002B, 16'h002C, 16'h002D, 16'h002E, 16'h002F,
      16'h0030, 16'h0031, 16'h0032, 16'h0033, 16'h0034, 16'h0035: decode = A_SHADOW;
      16'h004?: decode = A_TRACE;
      16'h10??: decode = (offset < 8'hC0) ? A_CODE : A_NONE;
      16'h20??: decode = (offset < 8'hC0) ? A_WEIGHT : A_NONE;
      16'b0011_????_????_????: decode = (address[11:10] != 2'd3) ? A_BOUND : A_NONE;
      16'h40??, 16'h41??: decode = (offset < 8'h04 || (offset >= 8'h10 && offset < 8'h70))
                                   ? A_REPORT : A_NONE;
      default: decode = A_NONE;
    endcase
  endfunction

  // Commit state
  typedef enum logic [1:0] { C_IDLE = 2'd0, C_ARMED = 2'd1, C_CAPTURED = 2'd2 } commit_e;
  commit_e    commit_state;
  logic [7:0] armed_number;

  assign commit_armed    = (commit_state == C_ARMED);
  assign commit_captured = (commit_state == C_CAPTURED);

  // Shadow settings
  logic [13:0]     sh_window_start;
  logic [2:0]      sh_carrier_enable;
  logic [4:0]      sh_chan_shift;
  logic [2:0][7:0] sh_code_enable;
  logic [2:0][3:0] sh_beams;
  logic [9:0]      sh_npos;
  logic [15:0]     sh_threshold;
  logic [4:0]      sh_energy_window;
  logic [8:0]      sh_multipath_window;
  logic [8:0]      sh_collision_ratio;
  logic [8:0]      sh_timing_fraction;
  logic [8:0]      sh_leakage_ratio;
  logic [2:0]      sh_floor_shift;
  logic [15:0]     sh_censor;
  logic [11:0]     sh_timing_offset;
  logic [2:0]      sh_excess_windows;
  logic [8:0]      sh_guard_share;
  logic            sh_floor_mode;
  logic [8:0]      sh_floor_fall;

  // Calibrated leading-edge offset in 1/64 chip (Monte Carlo at -12 dB, default settings)
  localparam logic [11:0] TIMING_OFFSET_RESET = 12'd31;

  // Host command pipeline
  typedef enum logic [2:0] { H_IDLE, H_CHECK, H_EXEC, H_WAIT, H_HOLD, H_TRACE, H_RESP } host_e;
  host_e       host_state;
  logic        op_write;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  target_e     op_target;
  logic        op_clear_hold;

  // Commands wait in H_CHECK while the sequencer copies settings, so that the host sees a copy as
  // one step. The wait is decided there rather than in cmd_ready, because the copy flag comes from
  // the sequencer and the link groups, too far from the command registers for their load enable.
  logic out_of_reset;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) out_of_reset <= 1'b0;
    else             out_of_reset <= 1'b1;
  end

  // The pair-bound page and COMMIT also wait for the clear of the pair-bound stores after reset
  logic clearing;
  logic cmd_take;
  logic cmd_go;

  assign cmd_ready = out_of_reset && (host_state == H_IDLE);
  assign cmd_take  = cmd_valid && cmd_ready;
  assign cmd_go    = (host_state == H_CHECK) && !copy_busy && !(clearing && op_clear_hold);

  logic shadow_locked;
  logic exec_write;
  logic write_allowed;
  logic write_is_shadow;

  assign shadow_locked   = (commit_state != C_IDLE);
  assign write_is_shadow = (op_target == A_SHADOW) || (op_target == A_CODE)
                         || (op_target == A_WEIGHT) || (op_target == A_BOUND) || (op_target == A_COMMIT);
  assign exec_write      = (host_state == H_EXEC) && op_write;
  assign write_allowed   = exec_write && write_is_shadow && !shadow_locked;

  // Reads answered by a RAM or the report table, a cycle or more after H_EXEC
  logic read_waits;
  assign read_waits = (op_target == A_CODE) || (op_target == A_WEIGHT) || (op_target == A_BOUND)
                   || (op_target == A_REPORT);

  logic [1:0] write_status;
  always_comb begin
    unique case (op_target)
      A_CONTROL, A_STICKY, A_DEBUG, A_REPORT_ACK: write_status = STATUS_OK;
      A_SHADOW, A_CODE, A_WEIGHT, A_BOUND, A_COMMIT: write_status = shadow_locked ? STATUS_REFUSED
                                                                                   : STATUS_OK;
      default:                                    write_status = STATUS_BAD;
    endcase
  end

  // Pair-bound shadow store ports
  logic [10:0]  host_word;
  logic         bound_host_we;
  logic         bound_host_re;
  logic         bound_read_select;
  logic [1:0][31:0] bound_rdata;
  logic [31:0]  bound_host_rdata;

  // Bank and report routing
  assign code_addr   = op_addr[7:0];
  assign code_wdata  = op_wdata;
  assign code_we     = write_allowed && (op_target == A_CODE);
  assign wt_addr     = op_addr[7:0];
  assign wt_wdata    = op_wdata;
  assign wt_we       = write_allowed && (op_target == A_WEIGHT);
  assign rep_rd_addr = op_addr[8:0];

  assign trace_reg_write = op_write;
  assign trace_reg_addr  = op_addr[3:0];
  assign trace_reg_wdata = op_wdata;

  // Register read data
  logic [26:0] sticky;
  logic [7:0]  last_mask;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (op_target)
      A_ID:     read_value = ID_VALUE;
      A_PARAMS: read_value = {8'd0, 8'(uad_pkg::CODES), 8'(W), 8'(LANES)};
      A_COMMIT: read_value = {14'd0, commit_state, armed_number, config_number};
      A_STATUS: read_value = {6'd0, last_mask, clock_present, framed, locked};
      A_STICKY: read_value = {5'd0, sticky};
      A_SEQ:    read_value = seq;
      A_SHADOW: begin
        unique casez (op_addr[7:0])
          8'h10: read_value = 32'(sh_window_start);
          8'h11: read_value = 32'(sh_carrier_enable);
          8'h12: read_value = 32'(sh_chan_shift);
          8'h20, 8'h21, 8'h22: read_value = 32'(sh_code_enable[op_addr[1:0]]);
          8'h24, 8'h25, 8'h26: read_value = 32'(sh_beams[op_addr[1:0]]);
          8'h28: read_value = 32'(sh_npos);
          8'h29: read_value = 32'(sh_threshold);
          8'h2A: read_value = 32'(sh_energy_window);
          8'h2B: read_value = 32'(sh_multipath_window);
          8'h2C: read_value = 32'(sh_collision_ratio);
          8'h2D: read_value = 32'(sh_timing_fraction);
          8'h2E: read_value = 32'(sh_leakage_ratio);
          8'h2F: read_value = 32'(sh_floor_shift);
          8'h30: read_value = 32'(sh_censor);
          8'h31: read_value = 32'(sh_timing_offset);
          8'h32: read_value = 32'(sh_excess_windows);
          8'h33: read_value = 32'(sh_guard_share);
          8'h34: read_value = 32'(sh_floor_mode);
          8'h35: read_value = 32'(sh_floor_fall);
          default: read_value = '0;
        endcase
      end
      default:  read_value = '0;
    endcase
  end

  // Host command sequence
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_state <= H_IDLE;
      op_target  <= A_NONE;
      rsp_valid  <= 1'b0;
    end else begin
      unique case (host_state)
        H_IDLE: begin
          if (cmd_take) begin
            op_target  <= decode(cmd_addr);
            host_state <= H_CHECK;
          end
        end

        H_CHECK: if (cmd_go) host_state <= H_EXEC;

        H_EXEC: begin
          if (op_target == A_TRACE) begin
            host_state <= H_TRACE;
          end else if (op_write) begin
            if (op_target == A_CONTROL && op_wdata[0]) begin
              host_state <= H_IDLE;
            end else if (write_allowed && op_target == A_COMMIT) begin
              host_state <= H_HOLD;
            end else begin
              rsp_valid  <= 1'b1;
              host_state <= H_RESP;
            end
          end else if (read_waits) begin
            host_state <= H_WAIT;
          end else begin
            rsp_valid  <= 1'b1;
            host_state <= H_RESP;
          end
        end

        H_WAIT: if ((op_target != A_REPORT || rep_rd_valid) && !bound_read_select) begin
          rsp_valid  <= 1'b1;
          host_state <= H_RESP;
        end

        H_TRACE: begin
          if (trace_reg_ready) begin
            rsp_valid  <= 1'b1;
            host_state <= H_RESP;
          end
        end

        // With no antenna on line a commit is copied at once, and its reply waits for the copy
        H_HOLD: begin
          if (!copy_busy) begin
            rsp_valid  <= 1'b1;
            host_state <= H_RESP;
          end
        end

        H_RESP: begin
          if (rsp_ready) begin
            rsp_valid  <= 1'b0;
            host_state <= H_IDLE;
          end
        end

        default: host_state <= H_IDLE;
      endcase
    end
  end

  // Requests to the report table and the trace unit, high in H_EXEC. They come from flops, so that
  // no LUT of the host logic is shared with a unit in a placement region of its own.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rep_rd_en       <= 1'b0;
      trace_reg_valid <= 1'b0;
    end else begin
      rep_rd_en       <= cmd_go && !op_write && op_target == A_REPORT;
      trace_reg_valid <= cmd_go && op_target == A_TRACE;
    end
  end

`ifndef SYNTHESIS
  // Flops may power up at any value, so the checks wait for the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (rep_rd_en == (host_state == H_EXEC && !op_write && op_target == A_REPORT))
        else $error("FAIL assert: report read request outside its command");
      assert (trace_reg_valid == (host_state == H_EXEC && op_target == A_TRACE))
        else $error("FAIL assert: trace register request outside its command");
    end
  end
`endif

  // Command fields and reply data, read only in the states that follow their load
  always_ff @(posedge clk_core) begin
    if (cmd_take) begin
      op_write      <= cmd_write;
      op_addr       <= cmd_addr[11:0];
      op_wdata      <= cmd_wdata;
      op_clear_hold <= cmd_addr[15:12] == 4'h3 || cmd_addr == 16'h0003;
    end

    if (host_state == H_EXEC) rsp_write <= op_write;

    if (host_state == H_EXEC && op_target != A_TRACE) begin
      if (op_write) begin
        rsp_status <= write_status;
        rsp_rdata  <= '0;
      end else if (!read_waits) begin
        rsp_status <= (op_target == A_NONE) ? STATUS_BAD : STATUS_OK;
        rsp_rdata  <= read_value;
      end
    end

    if (host_state == H_WAIT) begin
      rsp_status <= STATUS_OK;
      unique case (op_target)
        A_CODE:   rsp_rdata <= code_rdata;
        A_WEIGHT: rsp_rdata <= wt_rdata;
        A_BOUND:  rsp_rdata <= bound_host_rdata;
        default:  rsp_rdata <= rep_rd_data;
      endcase
    end

    if (host_state == H_TRACE) begin
      rsp_status <= trace_reg_status;
      rsp_rdata  <= trace_reg_rdata;
    end
  end

  // Control pulses
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_reset  <= 1'b0;
      group_reset <= '0;
      force_ovf   <= '0;
    end else begin
      soft_reset  <= exec_write && (op_target == A_CONTROL) && op_wdata[0];
      // The soft reset wins, and the group bits of the same write are ignored
      group_reset <= (exec_write && (op_target == A_CONTROL) && !op_wdata[0]) ? op_wdata[2:1] : 2'b00;
      force_ovf   <= (exec_write && (op_target == A_DEBUG)) ? op_wdata[7:0] : 8'd0;
    end
  end

  // Sticky bits and interrupt
  logic [26:0] sticky_set;
  logic [26:0] sticky_clear;

  assign sticky_set   = {deadline_miss, clock_loss_event, framing_fault_event, lock_loss_event,
                         overflow_event};
  assign sticky_clear = (exec_write && (op_target == A_STICKY)) ? op_wdata[26:0] : '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sticky <= '0;
      irq    <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (report_done)                                   irq <= 1'b1;
      else if (exec_write && (op_target == A_REPORT_ACK)) irq <= 1'b0;
    end
  end

  // Shadow writes
  logic shadow_we;
  assign shadow_we = write_allowed && (op_target == A_SHADOW);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sh_window_start     <= '0;
      sh_carrier_enable   <= 3'h7;
      sh_chan_shift       <= '0;
      sh_code_enable      <= {3{8'hFF}};
      sh_beams            <= {3{4'd8}};
      sh_npos             <= NPOS_MAX;
      sh_threshold        <= '0;
      sh_energy_window    <= 5'd8;
      sh_multipath_window <= uad_pkg::MULTIPATH_WINDOW_RESET;
      sh_collision_ratio  <= '0;
      sh_timing_fraction  <= '0;
      sh_leakage_ratio    <= '0;
      sh_floor_shift      <= '0;
      sh_censor           <= 16'd1024;
      sh_timing_offset    <= TIMING_OFFSET_RESET;
      sh_excess_windows   <= uad_pkg::EXCESS_WINDOWS_RESET;
      sh_guard_share      <= uad_pkg::GUARD_SHARE_RESET;
      sh_floor_mode       <= uad_pkg::FLOOR_MODE_RESET;
      sh_floor_fall       <= uad_pkg::FLOOR_FALL_RESET;
    end else if (shadow_we) begin
      unique casez (op_addr[7:0])
        8'h10: sh_window_start     <= op_wdata[13:0];
        8'h11: sh_carrier_enable   <= op_wdata[2:0];
        8'h12: sh_chan_shift       <= op_wdata[4:0];
        8'h20, 8'h21, 8'h22: sh_code_enable[op_addr[1:0]] <= op_wdata[7:0];
        8'h24, 8'h25, 8'h26: sh_beams[op_addr[1:0]]       <= op_wdata[3:0];
        8'h28: sh_npos             <= op_wdata[9:0];
        8'h29: sh_threshold        <= op_wdata[15:0];
        8'h2A: sh_energy_window    <= op_wdata[4:0];
        8'h2B: sh_multipath_window <= op_wdata[8:0];
        8'h2C: sh_collision_ratio  <= op_wdata[8:0];
        8'h2D: sh_timing_fraction  <= op_wdata[8:0];
        8'h2E: sh_leakage_ratio    <= op_wdata[8:0];
        8'h2F: sh_floor_shift      <= op_wdata[2:0];
        8'h30: sh_censor           <= op_wdata[15:0];
        8'h31: sh_timing_offset    <= op_wdata[11:0];
        8'h32: sh_excess_windows   <= op_wdata[2:0];
        8'h33: sh_guard_share      <= op_wdata[8:0];
        8'h34: sh_floor_mode       <= op_wdata[0];
        8'h35: sh_floor_fall       <= op_wdata[8:0];
        default: ;
      endcase
    end
  end

  // Commit state and active copies. The window must end 32 input samples before the next subframe
  // start, so that its completion is counted in its own subframe.
  localparam logic [13:0] WS_MAX = 14'(uad_pkg::SAMPLES_PER_SUBFRAME / 2 - NWIN - 16);

  function automatic logic [3:0] effective_beams(input logic [3:0] value);
    effective_beams = (value == 4'd0) ? 4'd1 : (value > 4'd8) ? 4'd8 : value;
  endfunction

  logic [2:0] beams_changed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_state           <= C_IDLE;
      armed_number           <= '0;
      commit_tag             <= '0;
      config_number          <= '0;
      window_start           <= '0;
      capture_carrier_enable <= 3'h7;
      chan_shift             <= '0;
      carrier_enable         <= 3'h7;
      code_enable            <= {3{8'hFF}};
      beams                  <= {3{4'd8}};
      npos                   <= NPOS_MAX;
      threshold              <= '0;
      energy_window          <= 5'd8;
      multipath_window       <= uad_pkg::MULTIPATH_WINDOW_RESET;
      collision_ratio        <= '0;
      timing_fraction        <= '0;
      leakage_ratio          <= '0;
      floor_shift            <= '0;
      censor                 <= 16'd1024;
      timing_offset          <= TIMING_OFFSET_RESET;
      excess_windows         <= uad_pkg::EXCESS_WINDOWS_RESET;
      guard_share            <= uad_pkg::GUARD_SHARE_RESET;
      floor_mode             <= uad_pkg::FLOOR_MODE_RESET;
      floor_fall             <= uad_pkg::FLOOR_FALL_RESET;
      beams_changed          <= '0;
    end else begin
      unique case (commit_state)
        C_IDLE: begin
          if (write_allowed && (op_target == A_COMMIT)) begin
            armed_number <= op_wdata[7:0];
            commit_state <= C_ARMED;
          end
        end

        C_ARMED: begin
          if (capture_copy) begin
            window_start           <= (sh_window_start > WS_MAX) ? WS_MAX : sh_window_start;
            capture_carrier_enable <= sh_carrier_enable;
            chan_shift             <= sh_chan_shift;
            commit_tag             <= capture_seq;
            commit_state           <= C_CAPTURED;
          end
        end

        C_CAPTURED: begin
          if (process_copy) begin
            carrier_enable   <= sh_carrier_enable;
            code_enable      <= sh_code_enable;
            beams            <= sh_beams;
            npos             <= (sh_npos < 10'd2) ? 10'd2
                              : (sh_npos > NPOS_MAX) ? NPOS_MAX : sh_npos;
            threshold        <= sh_threshold;
            energy_window    <= sh_energy_window;
            multipath_window <= sh_multipath_window;
            collision_ratio  <= sh_collision_ratio;
            timing_fraction  <= sh_timing_fraction;
            leakage_ratio    <= sh_leakage_ratio;
            floor_shift      <= sh_floor_shift;
            censor           <= sh_censor;
            timing_offset    <= sh_timing_offset;
            excess_windows   <= sh_excess_windows;
            guard_share      <= sh_guard_share;
            floor_mode       <= sh_floor_mode;
            floor_fall       <= sh_floor_fall;
            config_number    <= armed_number;
            for (int c = 0; c < 3; c++) begin
              beams_changed[c] <= effective_beams(sh_beams[c]) != effective_beams(beams[c]);
            end
          end
          if (process_copy_done) commit_state <= C_IDLE;
        end

        default: commit_state <= C_IDLE;
      endcase
    end
  end

  // Pair-bound shadow store, two RAMs of 32-bit halves. Word 512 c + 64 j + 8 k + v holds bins
  // 8v to 8v + 7, and host word w is the low (even w) or high half of word w >> 1.
  localparam int          BOUND_DEPTH = 3 * 64 * uad_pkg::BOUND_WORDS / 2;
  localparam logic [10:0] BOUND_LAST  = 11'(BOUND_DEPTH - 1);

  assign host_word        = {op_addr[11:4], op_addr[3:1]};
  assign bound_host_we    = write_allowed && (op_target == A_BOUND);
  assign bound_host_re    = (host_state == H_EXEC) && !op_write && (op_target == A_BOUND);

  // Sweep of every word, a clear after reset or the copy to the resolver. The copy waits a cycle
  // for a host read that holds the read port, which a command taken just before it began can do.
  logic        copy_pending;
  logic        copy_read;
  logic [10:0] sweep_addr;
  logic        copy_fetch;
  logic [10:0] fetch_addr;
  logic        fetch_last;

  assign copy_read = copy_pending && !bound_host_re;

  for (genvar h = 0; h < 2; h++) begin : g_bound
    tech_ram_sdp #(.DEPTH(BOUND_DEPTH), .WIDTH(32)) u_shadow (
      .clk_w (clk_core),
      .we    (clearing || (bound_host_we && op_addr[0] == 1'(h))),
      .waddr (clearing ? sweep_addr : host_word),
      .wdata (clearing ? 32'd0 : op_wdata),
      .clk_r (clk_core),
      .en_r  (copy_read || bound_host_re),
      .raddr (copy_read ? sweep_addr : host_word),
      .rdata (bound_rdata[h])
    );
  end

  assign bound_we    = clearing || copy_fetch;
  assign bound_addr  = clearing ? sweep_addr : fetch_addr;
  assign bound_wdata = copy_fetch ? bound_rdata : 64'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clearing        <= 1'b1;
      copy_pending    <= 1'b0;
      sweep_addr      <= '0;
      copy_fetch      <= 1'b0;
      fetch_addr      <= '0;
      fetch_last      <= 1'b0;
      bound_copy_done <= 1'b0;
    end else begin
      if (clearing) begin
        sweep_addr <= (sweep_addr == BOUND_LAST) ? 11'd0 : sweep_addr + 1'b1;
        if (sweep_addr == BOUND_LAST) clearing <= 1'b0;
      end else if (process_copy) begin
        copy_pending <= 1'b1;
        sweep_addr   <= '0;
      end else if (copy_read) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == BOUND_LAST) copy_pending <= 1'b0;
      end

      copy_fetch      <= copy_read;
      fetch_addr      <= sweep_addr;
      fetch_last      <= copy_read && sweep_addr == BOUND_LAST;
      bound_copy_done <= fetch_last;
    end
  end

  // Host read, its half selected into a register of its own ahead of the reply
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) bound_read_select <= 1'b0;
    else             bound_read_select <= bound_host_re;
  end

  always_ff @(posedge clk_core) begin
    if (bound_read_select) bound_host_rdata <= bound_rdata[op_addr[0]];
  end

`ifndef SYNTHESIS
  // COMMIT waits for the clear, so no copy and no processing start can meet it
  always @(posedge clk_core or negedge rst_core_n) begin
    if (rst_core_n && clearing) begin
      assert (!process_copy && !proc_begin)
        else $error("FAIL assert: pair-bound copy or processing start during the clear after reset");
    end
  end
`endif

  // Floor restart flags. A flag waits until its code is processed, so a code changed while it was
  // disabled still restarts when it is enabled again.
  logic [2:0][7:0] restart_pending;
  logic [2:0][7:0] restart_now;
  logic [2:0][7:0] processed;

  always_comb begin
    restart_now = restart_pending | ((proc_mask != last_mask) ? '1 : '0);
    for (int c = 0; c < 3; c++) processed[c] = carrier_enable[c] ? code_enable[c] : 8'd0;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      restart_pending <= '1;
      restart         <= '1;
      last_mask       <= '0;
    end else begin
      if (proc_begin) begin
        restart         <= restart_now & processed;
        restart_pending <= restart_now & ~processed;
        last_mask       <= proc_mask;
      end else if (process_copy_done) begin
        for (int c = 0; c < 3; c++) begin
          restart_pending[c] <= restart_pending[c] | code_changed[c]
                              | {8{weights_changed[c] | beams_changed[c]}};
        end
      end
    end
  end

endmodule
