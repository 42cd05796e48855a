// USB bridge: FT232H synchronous FIFO on the USB clock, host packets to register commands
//
// Every USB pin passes through an I/O cell register, so the bridge learns RXF# and TXE# of a
// clock edge one cycle after it and its strobes reach the pins one cycle after it decides them.
// Received bytes are judged by the registered view of both strobes and go through a small byte
// buffer whose free space covers the bytes still in flight. A byte is offered only when the
// outcome of the previous offer is known, so it is sent again after a refusal and never lost or
// repeated. Commands cross to the core one at a time in order, and trace reads are answered on
// the USB side from the SDRAM read port, padded with error words when that port closes.
module uad_usb_bridge #(
  parameter int INPUT_DELAY = 127
) (
  input  logic        clk_usb,
  input  logic        rst_usb_n,
  input  logic        usb_hold,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_board_n,

  // FT232H synchronous FIFO
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // Register commands (core)
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_write,

  // Trace reads
  input  logic [1:0]  trace_read_status,
  output logic        trace_reads_open,
  output logic        rdreq_valid,
  input  logic        rdreq_ready,
  output logic [22:0] rdreq_addr,
  output logic [15:0] rdreq_count,
  input  logic        rddat_valid,
  output logic        rddat_ready,
  input  logic [31:0] rddat_word,
  input  logic        rddat_open
);

  // Entry kinds, shared by both FIFOs
  localparam logic [1:0] K_WRITE   = 2'd0;
  localparam logic [1:0] K_READ    = 2'd1;
  localparam logic [1:0] K_TRACE   = 2'd2;
  localparam logic [1:0] K_UNKNOWN = 2'd3;

  // A trace reply entry carries {address, count} in place of the read data
  localparam int CMD_WIDTH = 2 + 16 + 32;
  localparam int RSP_WIDTH = 2 + 2 + 39;

  localparam logic [15:0] CONTROL_ADDR = 16'h0002;
  localparam logic [31:0] ERROR_WORD   = 32'hDEAD_BEEF;
  localparam int          RX_DEPTH     = 8;

  logic rst_usb_sync_n;

  tech_reset_sync u_usb_reset (
    .clk      (clk_usb),
    .rst_n_in (rst_usb_n),
    .rst_n_out(rst_usb_sync_n)
  );

  // FIFOs
  logic                 cmd_wr_valid;
  logic                 cmd_wr_ready;
  logic                 cmd_wr_open;
  logic [CMD_WIDTH-1:0] cmd_wr_data;
  logic                 cmd_rd_valid;
  logic                 cmd_rd_ready;
  logic [CMD_WIDTH-1:0] cmd_rd_data;

  logic                 rsp_wr_valid;
  logic                 rsp_wr_ready;
  logic                 rsp_wr_open;
  logic [RSP_WIDTH-1:0] rsp_wr_data;
  logic                 rsp_rd_valid;
  logic                 rsp_rd_ready;
  logic [RSP_WIDTH-1:0] rsp_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_cdc_fifo #(.WIDTH(CMD_WIDTH), .DEPTH_LOG2(4)) u_cmd_fifo (
    .rst_board_n(rst_board_n),
    .wr_clk     (clk_usb),
    .wr_rst_n   (rst_usb_n),
    .wr_valid   (cmd_wr_valid),
    .wr_data    (cmd_wr_data),
    .wr_ready   (cmd_wr_ready),
    .wr_open    (cmd_wr_open),
    .rd_clk     (clk_core),
    .rd_rst_n   (rst_core_n),
    .rd_valid   (cmd_rd_valid),
    .rd_data    (cmd_rd_data),
    .rd_ready   (cmd_rd_ready),
    .rd_open    ()
  );

  uad_cdc_fifo #(.WIDTH(RSP_WIDTH), .DEPTH_LOG2(4)) u_rsp_fifo (
    .rst_board_n(rst_board_n),
    .wr_clk     (clk_core),
    .wr_rst_n   (rst_core_n),
    .wr_valid   (rsp_wr_valid),
    .wr_data    (rsp_wr_data),
    .wr_ready   (rsp_wr_ready),
    .wr_open    (rsp_wr_open),
    .rd_clk     (clk_usb),
    .rd_rst_n   (rst_usb_n),
    .rd_valid   (rsp_rd_valid),
    .rd_data    (rsp_rd_data),
    .rd_ready   (rsp_rd_ready),
    .rd_open    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------- USB pins

  logic [7:0] pin_data;
  logic       pin_rxf_n;
  logic       pin_txe_n;

  tech_in_reg #(.WIDTH(10), .DELAY(INPUT_DELAY)) u_in_reg (
    .clk(clk_usb),
    .pad({usb_data_in, usb_rxf_n, usb_txe_n}),
    .q  ({pin_data, pin_rxf_n, pin_txe_n})
  );

  logic       rd_n_next, wr_n_next, oe_n_next;
  logic [7:0] data_next;

  tech_out_reg #(.WIDTH(4), .INIT(4'hF)) u_out_strobes (
    .clk  (clk_usb),
    .rst_n(rst_usb_sync_n),
    .d    ({rd_n_next, wr_n_next, oe_n_next, 1'b1}),
    .pad  ({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n})
  );

  // The data register shares its I/O cell with the data input register, which has no reset, and
  // the two must share one reset net. The data bus is undriven in reset, so it gets none.
  tech_out_reg #(.WIDTH(8), .INIT(8'h00)) u_out_data (
    .clk  (clk_usb),
    .rst_n(1'b1),
    .d    (data_next),
    .pad  (usb_data_out)
  );

  // Fabric copies of the strobes: as driven now, and as they were at the last edge
  logic rd_n_pin, wr_n_pin, oe_n_pin;
  logic rd_n_edge, wr_n_edge;

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      rd_n_pin  <= 1'b1;
      wr_n_pin  <= 1'b1;
      oe_n_pin  <= 1'b1;
      rd_n_edge <= 1'b1;
      wr_n_edge <= 1'b1;
    end else begin
      rd_n_pin  <= rd_n_next;
      wr_n_pin  <= wr_n_next;
      oe_n_pin  <= oe_n_next;
      rd_n_edge <= rd_n_pin;
      wr_n_edge <= wr_n_pin;
    end
  end

  // Transfers of the last edge
  logic rx_got;
  logic tx_sent;

  assign rx_got  = !rd_n_edge && !pin_rxf_n;
  assign tx_sent = !wr_n_edge && !pin_txe_n;

  // ---------------------------------------------------------------- received bytes

  logic [7:0]  rx_buffer [RX_DEPTH];
  logic [2:0]  rx_write_ptr;
  logic [2:0]  rx_read_ptr;
  logic [3:0]  rx_used;
  logic        rx_take;
  logic        rx_room;
  logic [7:0]  rx_byte;

  // RD# low now can still bring a byte at the coming edge, and one more if we keep it low, so
  // both count against the free space together with the byte of the last edge.
  assign rx_room = 5'(rx_used) + 5'(rx_got) + 5'(!rd_n_pin) + 5'd1 <= 5'(RX_DEPTH);
  assign rx_byte = rx_buffer[rx_read_ptr];

  always_ff @(posedge clk_usb) begin
    if (rx_got) rx_buffer[rx_write_ptr] <= pin_data;
  end

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      rx_write_ptr <= '0;
      rx_read_ptr  <= '0;
      rx_used      <= '0;
    end else begin
      if (rx_got)  rx_write_ptr <= rx_write_ptr + 3'd1;
      if (rx_take) rx_read_ptr  <= rx_read_ptr + 3'd1;
      rx_used <= rx_used + 4'(rx_got) - 4'(rx_take);
    end
  end

  // Command parser
  logic [2:0]  rx_count;
  logic [7:0]  rx_opcode;
  logic [39:0] rx_fields;
  logic        cmd_held;
  logic        rx_last;
  logic [2:0]  rx_length;
  logic [7:0]  rx_kind_byte;

  assign rx_take      = rx_used != 4'd0 && !cmd_held;
  assign rx_kind_byte = (rx_count == 3'd0) ? rx_byte : rx_opcode;

  always_comb begin
    unique case (rx_kind_byte)
      8'h01:   rx_length = 3'd7;
      8'h02:   rx_length = 3'd3;
      8'h03:   rx_length = 3'd7;
      default: rx_length = 3'd1;
    endcase
  end

  assign rx_last = rx_take && (rx_count == rx_length - 3'd1);

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      rx_count <= '0;
      cmd_held <= 1'b0;
    end else begin
      if (cmd_wr_valid && cmd_wr_ready) cmd_held <= 1'b0;

      if (rx_take) begin
        if (rx_last) begin
          rx_count <= '0;
          cmd_held <= 1'b1;
        end else begin
          rx_count <= rx_count + 3'd1;
        end
      end
    end
  end

  // Packet fields and the assembled command, qualified by rx_count and cmd_held
  always_ff @(posedge clk_usb) begin
    if (rx_take) begin
      if (rx_count == 3'd0) rx_opcode <= rx_byte;
      else                  rx_fields[8*(rx_count-3'd1) +: 8] <= rx_byte;

      if (rx_last) begin
        unique case (rx_kind_byte)
          8'h01:   cmd_wr_data <= {K_WRITE, rx_fields[15:0], rx_byte, rx_fields[39:16]};
          8'h02:   cmd_wr_data <= {K_READ, rx_byte, rx_fields[7:0], 32'd0};
          8'h03:   cmd_wr_data <= {K_TRACE, 9'd0, rx_fields[22:0], rx_byte, rx_fields[39:32]};
          default: cmd_wr_data <= {K_UNKNOWN, 16'd0, 24'd0, rx_byte};
        endcase
      end
    end
  end

  // A command behind a soft reset would reach the command FIFO before the core reset clears it,
  // so it waits until that reset has closed the FIFO's write port and goes in once it reopens.
  logic soft_reset_sent;
  logic cmd_soft_reset;

  assign cmd_soft_reset = cmd_wr_data[49:48] == K_WRITE && cmd_wr_data[47:32] == CONTROL_ADDR && cmd_wr_data[0];
  assign cmd_wr_valid   = cmd_held && !soft_reset_sent;

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n)                                     soft_reset_sent <= 1'b0;
    else if (!cmd_wr_open)                                   soft_reset_sent <= 1'b0;
    else if (cmd_wr_valid && cmd_wr_ready && cmd_soft_reset) soft_reset_sent <= 1'b1;
  end

  // ---------------------------------------------------------------- replies

  logic [1:0]  tx_kind;
  logic [1:0]  tx_status;
  logic [38:0] tx_data;
  logic        tx_loaded;
  logic [18:0] tx_index;
  logic [18:0] tx_length;
  logic [18:0] tx_index_after;
  logic        tx_last;
  logic        tx_more;
  logic        tx_byte_ready;
  logic [7:0]  tx_byte;

  function automatic logic [18:0] reply_length(input logic [1:0] kind, input logic [15:0] count);
    unique case (kind)
      K_WRITE: reply_length = 19'd2;
      K_READ:  reply_length = 19'd6;
      K_TRACE: reply_length = 19'd4 + {1'b0, count, 2'b00};
      default: reply_length = 19'd2;
    endcase
  endfunction

  assign tx_index_after = tx_index + 19'(tx_sent);
  assign tx_last        = tx_sent && tx_index_after == tx_length;
  assign tx_more        = tx_loaded && !tx_last;
  assign rsp_rd_ready   = !tx_loaded && rsp_rd_valid;

  // Trace words, two deep so that the next word is ready when the last byte of one is taken
  logic [1:0]        word_valid;
  logic [1:0][31:0]  word_data;
  logic [16:0]       words_fetched;
  logic              word_done;
  logic              word_next_valid;
  logic [31:0]       word_next;
  logic              trace_pad;
  logic              trace_request;
  logic              trace_active;

  assign trace_active    = tx_loaded && tx_kind == K_TRACE;
  assign word_done       = tx_sent && tx_index >= 19'd4 && tx_index[1:0] == 2'd3;
  assign word_next_valid = word_done ? word_valid[1] : word_valid[0];
  assign word_next       = word_done ? word_data[1] : word_data[0];

  assign rdreq_valid = trace_active && trace_request;
  assign rdreq_addr  = tx_data[38:16];
  assign rdreq_count = tx_data[15:0];
  assign rddat_ready = trace_active && !trace_pad && !trace_request && rddat_open &&
                       words_fetched != {1'b0, tx_data[15:0]} && !word_valid[1];

  // Byte at the index that follows the outcome of the last edge
  always_comb begin
    tx_byte       = 8'h00;
    tx_byte_ready = tx_more;
    unique case (tx_kind)
      K_WRITE: tx_byte = (tx_index_after == 19'd0) ? 8'h81 : {6'd0, tx_status};
      K_READ: begin
        unique case (tx_index_after[2:0])
          3'd0:    tx_byte = 8'h82;
          3'd1:    tx_byte = {6'd0, tx_status};
          3'd2:    tx_byte = tx_data[7:0];
          3'd3:    tx_byte = tx_data[15:8];
          3'd4:    tx_byte = tx_data[23:16];
          default: tx_byte = tx_data[31:24];
        endcase
      end
      K_TRACE: begin
        if (tx_index_after == 19'd0)      tx_byte = 8'h83;
        else if (tx_index_after == 19'd1) tx_byte = {6'd0, tx_status};
        else if (tx_index_after == 19'd2) tx_byte = tx_data[7:0];
        else if (tx_index_after == 19'd3) tx_byte = tx_data[15:8];
        else if (word_next_valid)         tx_byte = word_next[8*tx_index_after[1:0] +: 8];
        else begin
          tx_byte       = ERROR_WORD[8*tx_index_after[1:0] +: 8];
          tx_byte_ready = tx_more && trace_pad;
        end
      end
      default: tx_byte = (tx_index_after == 19'd0) ? 8'hEE : tx_data[7:0];
    endcase
  end

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      tx_kind       <= K_WRITE;
      tx_loaded     <= 1'b0;
      tx_index      <= '0;
      word_valid    <= '0;
      words_fetched <= '0;
      trace_pad     <= 1'b0;
      trace_request <= 1'b0;
    end else begin
      if (rsp_rd_ready) begin
        tx_kind       <= rsp_rd_data[42:41];
        tx_loaded     <= 1'b1;
        tx_index      <= '0;
        words_fetched <= '0;
        word_valid    <= '0;

        // Status 0 asks the read port once, unless it is closed already
        trace_request <= rsp_rd_data[42:41] == K_TRACE && rsp_rd_data[40:39] == 2'd0 &&
                         rsp_rd_data[15:0] != 16'd0 && rddat_open;
        trace_pad     <= rsp_rd_data[40:39] != 2'd0 || !rddat_open;
      end else begin
        tx_index <= tx_index_after;
        if (tx_last) tx_loaded <= 1'b0;

        if (trace_active && !rddat_open) begin
          trace_pad     <= 1'b1;
          trace_request <= 1'b0;
        end else if (rdreq_valid && rdreq_ready) begin
          trace_request <= 1'b0;
        end

        if (rddat_valid && rddat_ready) words_fetched <= words_fetched + 17'd1;

        unique case ({word_done, rddat_valid && rddat_ready})
          2'b10:   word_valid <= {1'b0, word_valid[1]};
          2'b01:   word_valid <= word_valid[0] ? 2'b11 : 2'b01;
          2'b11:   word_valid <= 2'b01;
          default: ;
        endcase
      end
    end
  end

  // Reply fields and trace words, qualified by tx_loaded and word_valid
  always_ff @(posedge clk_usb) begin
    if (rsp_rd_ready) begin
      tx_status <= rsp_rd_data[40:39];
      tx_data   <= rsp_rd_data[38:0];
      tx_length <= reply_length(rsp_rd_data[42:41], rsp_rd_data[15:0]);
    end else begin
      unique case ({word_done, rddat_valid && rddat_ready})
        2'b10: word_data[0] <= word_data[1];
        2'b01: begin
          if (word_valid[0]) word_data[1] <= rddat_word;
          else               word_data[0] <= rddat_word;
        end
        2'b11:   word_data[0] <= rddat_word;
        default: ;
      endcase
    end
  end

  // Every status-0 trace burst that closes toggles this flop back to the core side. It runs on the
  // board reset only, so that a USB reset cannot fake a close.
  logic trace_close_toggle;
  logic board_usb_n;

  tech_reset_sync u_board_usb (.clk(clk_usb), .rst_n_in(rst_board_n), .rst_n_out(board_usb_n));

  always_ff @(posedge clk_usb or negedge board_usb_n) begin
    if (!board_usb_n) trace_close_toggle <= 1'b0;
    else if (tx_last && tx_kind == K_TRACE && tx_status == 2'd0) trace_close_toggle <= !trace_close_toggle;
  end

  // A status-0 burst that the USB side has started keeps going through a core reset, which clears
  // the core's count of open reads, so the burst also holds a level of its own towards the core.
  logic trace_burst_busy;

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) trace_burst_busy <= 1'b0;
    else                 trace_burst_busy <= tx_loaded && !tx_last && tx_kind == K_TRACE && tx_status == 2'd0;
  end

  // ---------------------------------------------------------------- bus direction
  //
  // OE# goes low a cycle before RD#, and the bus is left undriven for a cycle at each turn, which
  // lets usb_data_oe stay a fabric flop. Writes are offered on every second edge at most, because
  // the outcome of an offer is known only a cycle after its edge.

  typedef enum logic [1:0] { M_IDLE, M_READ, M_WRITE, M_RELEASE } mode_e;
  mode_e mode;
  mode_e mode_next;
  logic  data_oe_next;

  always_comb begin
    mode_next    = mode;
    rd_n_next    = 1'b1;
    wr_n_next    = 1'b1;
    oe_n_next    = oe_n_pin;
    data_oe_next = usb_data_oe;
    data_next    = tx_byte;

    unique case (mode)
      M_IDLE: begin
        if (tx_byte_ready && !pin_txe_n && oe_n_pin) begin
          mode_next    = M_WRITE;
          data_oe_next = 1'b1;
        end else if (!pin_rxf_n && rx_room && !usb_data_oe) begin
          mode_next = M_READ;
          oe_n_next = 1'b0;
        end
      end

      M_READ: begin
        if ((tx_byte_ready && !pin_txe_n) || pin_rxf_n) begin
          mode_next = M_IDLE;
          oe_n_next = 1'b1;
        end else begin
          rd_n_next = oe_n_pin || !rx_room || usb_hold;
        end
      end

      M_WRITE: begin
        if (!tx_more || ((pin_txe_n || !tx_byte_ready) && !pin_rxf_n && rx_room)) begin
          mode_next = M_RELEASE;
        end else begin
          wr_n_next = !(wr_n_pin && tx_byte_ready && !usb_hold);
        end
      end

      M_RELEASE: begin
        if (wr_n_pin) begin
          mode_next    = M_IDLE;
          data_oe_next = 1'b0;
        end
      end

      default: mode_next = M_IDLE;
    endcase
  end

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      mode        <= M_IDLE;
      usb_data_oe <= 1'b0;
    end else begin
      mode        <= mode_next;
      usb_data_oe <= data_oe_next;
    end
  end

  // ---------------------------------------------------------------- core side

  typedef enum logic [1:0] { C_IDLE, C_ISSUE, C_WAIT, C_LOCAL } core_e;
  core_e                core_state;
  logic [CMD_WIDTH-1:0] core_entry;
  logic [1:0]           core_kind;

  assign core_kind    = core_entry[49:48];
  assign cmd_rd_ready = (core_state == C_IDLE) && cmd_rd_valid;
  assign cmd_valid    = (core_state == C_ISSUE);
  assign cmd_write    = (core_kind == K_WRITE);
  assign cmd_addr     = core_entry[47:32];
  assign cmd_wdata    = core_entry[31:0];

  // A reply that meets a closed response FIFO is dropped, because the USB side is in reset and
  // the host will not expect it.
  logic rsp_drop;
  assign rsp_drop  = !rsp_wr_open;
  assign rsp_ready = (core_state == C_WAIT) && (rsp_wr_ready || rsp_drop);

  always_comb begin
    rsp_wr_valid = 1'b0;
    rsp_wr_data  = '0;
    unique case (core_state)
      C_WAIT: begin
        rsp_wr_valid = rsp_valid;
        rsp_wr_data  = {rsp_write ? K_WRITE : K_READ, rsp_status, 7'd0, rsp_rdata};
      end
      C_LOCAL: begin
        rsp_wr_valid = 1'b1;
        if (core_kind == K_TRACE) rsp_wr_data = {K_TRACE, trace_read_status, core_entry[38:0]};
        else                      rsp_wr_data = {K_UNKNOWN, 2'd0, 31'd0, core_entry[7:0]};
      end
      default: ;
    endcase
  end

  // Status-0 trace reads whose bursts have not closed. The trace unit refuses ARM while there are
  // any, because the capture would overwrite the blocks that they still read. A closed response
  // FIFO drops every reply, so the count restarts there.
  logic       close_seen;
  logic       close_last;
  logic       burst_seen;
  logic       read_queued;
  logic       read_closed;
  logic [4:0] reads_open;
  logic       board_core_n;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  tech_sync u_close_sync (.clk(clk_core), .rst_n(board_core_n), .d(trace_close_toggle), .q(close_seen));
  tech_sync u_busy_sync (.clk(clk_core), .rst_n(board_core_n), .d(trace_burst_busy), .q(burst_seen));

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) close_last <= 1'b0;
    else               close_last <= close_seen;
  end

  assign read_queued = core_state == C_LOCAL && core_kind == K_TRACE && trace_read_status == 2'd0 && rsp_wr_ready;
  assign read_closed = close_seen != close_last && reads_open != '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)       reads_open <= '0;
    else if (!rsp_wr_open) reads_open <= '0;
    else                   reads_open <= reads_open + 5'(read_queued) - 5'(read_closed);
  end

  assign trace_reads_open = reads_open != '0 || burst_seen;

  always_ff @(posedge clk_core) begin
    if (cmd_rd_ready) core_entry <= cmd_rd_data;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= C_IDLE;
    end else begin
      unique case (core_state)
        C_IDLE: begin
          if (cmd_rd_valid) core_state <= (cmd_rd_data[49] == 1'b0) ? C_ISSUE : C_LOCAL;
        end

        // A soft reset write gets no reply, so do not wait for one
        C_ISSUE: begin
          if (cmd_ready) begin
            if (cmd_write && cmd_addr == CONTROL_ADDR && cmd_wdata[0]) core_state <= C_IDLE;
            else                                                         core_state <= C_WAIT;
          end
        end

        C_WAIT: begin
          if (rsp_valid && rsp_ready) core_state <= C_IDLE;
        end

        C_LOCAL: begin
          if (rsp_wr_ready || rsp_drop) core_state <= C_IDLE;
        end

        default: core_state <= C_IDLE;
      endcase
    end
  end

endmodule
