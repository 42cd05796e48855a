// USB bridge: FT245-style synchronous FIFO on the USB clock, host packets to register commands
//
// On the USB side a parser turns received bytes into commands and pushes them into a 16-entry
// cross-domain FIFO, and a serializer turns entries of the response FIFO into reply bytes. On the
// core side one command at a time is handed to the register file and its reply queued in order.
// Trace reads and unknown opcodes are answered from the core side as well, so replies keep the
// command order. Both FIFOs reset through their handshake, so either domain can reset alone.
module uad_usb_bridge (
  input  logic        clk_usb,
  input  logic        rst_usb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_board_n,

  // FT245 synchronous FIFO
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
  input  logic        rsp_write
);

  // Entry kinds, shared by both FIFOs
  localparam logic [1:0] K_WRITE   = 2'd0;
  localparam logic [1:0] K_READ    = 2'd1;
  localparam logic [1:0] K_TRACE   = 2'd2;
  localparam logic [1:0] K_UNKNOWN = 2'd3;

  localparam int CMD_WIDTH = 2 + 16 + 32;
  localparam int RSP_WIDTH = 2 + 2 + 32;

  localparam logic [15:0] CONTROL_ADDR = 16'h0002;
  localparam logic [31:0] ERROR_WORD   = 32'hDEAD_BEEF;
  localparam logic [1:0]  TRACE_STATUS = 2'd3;

  logic rst_usb_sync_n;

  tech_reset_sync u_usb_reset (
    .clk      (clk_usb),
    .rst_n_in (rst_usb_n),
    .rst_n_out(rst_usb_sync_n)
  );

  // FIFOs
  logic                 cmd_wr_valid;
  logic                 cmd_wr_ready;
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
    .wr_open    (),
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

  // ---------------------------------------------------------------- USB side

  // Command parser
  logic [2:0]  rx_count;
  logic [7:0]  rx_opcode;
  logic [39:0] rx_fields;
  logic        cmd_held;
  logic        rx_take;
  logic        rx_last;
  logic [2:0]  rx_length;

  assign rx_take = !usb_rd_n && !usb_rxf_n;

  always_comb begin
    unique case (rx_count == 3'd0 ? usb_data_in : rx_opcode)
      8'h01:   rx_length = 3'd7;
      8'h02:   rx_length = 3'd3;
      8'h03:   rx_length = 3'd7;
      default: rx_length = 3'd1;
    endcase
  end

  assign rx_last = rx_take && (rx_count == rx_length - 3'd1);

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      rx_count    <= '0;
      rx_opcode   <= '0;
      rx_fields   <= '0;
      cmd_held    <= 1'b0;
      cmd_wr_data <= '0;
    end else begin
      if (cmd_wr_valid && cmd_wr_ready) cmd_held <= 1'b0;

      if (rx_take) begin
        if (rx_count == 3'd0) rx_opcode <= usb_data_in;
        else                  rx_fields[8*(rx_count-3'd1) +: 8] <= usb_data_in;

        if (rx_last) begin
          rx_count <= '0;
          cmd_held <= 1'b1;
          unique case (rx_count == 3'd0 ? usb_data_in : rx_opcode)
            8'h01:   cmd_wr_data <= {K_WRITE, rx_fields[15:0], usb_data_in, rx_fields[39:16]};
            8'h02:   cmd_wr_data <= {K_READ, usb_data_in, rx_fields[7:0], 32'd0};
            8'h03:   cmd_wr_data <= {K_TRACE, 16'd0, 16'd0, usb_data_in, rx_fields[39:32]};
            default: cmd_wr_data <= {K_UNKNOWN, 16'd0, 24'd0, usb_data_in};
          endcase
        end else begin
          rx_count <= rx_count + 3'd1;
        end
      end
    end
  end

  assign cmd_wr_valid = cmd_held;

  // Reply serializer
  logic [RSP_WIDTH-1:0] tx_entry;
  logic                 tx_loaded;
  logic [18:0]          tx_index;
  logic [18:0]          tx_length;
  logic                 tx_sent;
  logic                 tx_last;
  logic [18:0]          tx_next_index;

  function automatic logic [18:0] reply_length(input logic [1:0] kind, input logic [15:0] count);
    unique case (kind)
      K_WRITE: reply_length = 19'd2;
      K_READ:  reply_length = 19'd6;
      K_TRACE: reply_length = 19'd4 + {1'b0, count, 2'b00};
      default: reply_length = 19'd2;
    endcase
  endfunction

  function automatic logic [7:0] reply_byte(input logic [RSP_WIDTH-1:0] entry,
                                            input logic [18:0] index);
    logic [1:0]  kind;
    logic [1:0]  status;
    logic [31:0] data;
    kind   = entry[35:34];
    status = entry[33:32];
    data   = entry[31:0];
    reply_byte = 8'h00;
    unique case (kind)
      K_WRITE: reply_byte = (index == 19'd0) ? 8'h81 : {6'd0, status};
      K_READ: begin
        unique case (index[2:0])
          3'd0:    reply_byte = 8'h82;
          3'd1:    reply_byte = {6'd0, status};
          3'd2:    reply_byte = data[7:0];
          3'd3:    reply_byte = data[15:8];
          3'd4:    reply_byte = data[23:16];
          default: reply_byte = data[31:24];
        endcase
      end
      K_TRACE: begin
        if (index == 19'd0)      reply_byte = 8'h83;
        else if (index == 19'd1) reply_byte = {6'd0, status};
        else if (index == 19'd2) reply_byte = data[7:0];
        else if (index == 19'd3) reply_byte = data[15:8];
        else                     reply_byte = ERROR_WORD[8*index[1:0] +: 8];
      end
      default: reply_byte = (index == 19'd0) ? 8'hEE : data[7:0];
    endcase
  endfunction

  // Bus modes
  typedef enum logic [1:0] { M_IDLE, M_READ, M_WRITE } mode_e;
  mode_e mode;

  logic cmd_full_after;
  logic tx_available_after;

  assign tx_sent            = !usb_wr_n && !usb_txe_n;
  assign tx_next_index      = tx_index + 19'd1;
  assign tx_last            = tx_sent && (tx_next_index == tx_length);
  assign tx_available_after = tx_sent ? !tx_last : tx_loaded;
  assign cmd_full_after     = (cmd_held && !(cmd_wr_valid && cmd_wr_ready)) || rx_last;
  assign rsp_rd_ready       = !tx_loaded && rsp_rd_valid;

  always_ff @(posedge clk_usb or negedge rst_usb_sync_n) begin
    if (!rst_usb_sync_n) begin
      mode         <= M_IDLE;
      usb_oe_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_data_oe  <= 1'b0;
      usb_data_out <= '0;
      tx_entry     <= '0;
      tx_loaded    <= 1'b0;
      tx_index     <= '0;
      tx_length    <= '0;
    end else begin
      // Serializer
      if (rsp_rd_ready) begin
        tx_entry     <= rsp_rd_data;
        tx_loaded    <= 1'b1;
        tx_index     <= '0;
        tx_length    <= reply_length(rsp_rd_data[35:34], rsp_rd_data[15:0]);
        usb_data_out <= reply_byte(rsp_rd_data, 19'd0);
      end else if (tx_sent) begin
        tx_index     <= tx_next_index;
        usb_data_out <= reply_byte(tx_entry, tx_next_index);
        if (tx_last) tx_loaded <= 1'b0;
      end

      // Bus direction. OE# is asserted a cycle before RD#, and the bus is left undriven for a
      // cycle between reading and writing.
      unique case (mode)
        M_IDLE: begin
          if (tx_loaded && !usb_txe_n) begin
            mode        <= M_WRITE;
            usb_data_oe <= 1'b1;
            usb_wr_n    <= 1'b0;
          end else if (!usb_rxf_n && !cmd_full_after) begin
            mode     <= M_READ;
            usb_oe_n <= 1'b0;
          end
        end

        M_READ: begin
          if ((tx_loaded && !usb_txe_n) || usb_rxf_n) begin
            mode     <= M_IDLE;
            usb_oe_n <= 1'b1;
            usb_rd_n <= 1'b1;
          end else begin
            usb_rd_n <= cmd_full_after;
          end
        end

        M_WRITE: begin
          if (!tx_available_after || usb_txe_n) begin
            mode        <= M_IDLE;
            usb_data_oe <= 1'b0;
            usb_wr_n    <= 1'b1;
          end else begin
            usb_wr_n <= 1'b0;
          end
        end

        default: mode <= M_IDLE;
      endcase
    end
  end

  assign usb_siwu_n = 1'b1;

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
        rsp_wr_data  = {rsp_write ? K_WRITE : K_READ, rsp_status, rsp_rdata};
      end
      C_LOCAL: begin
        rsp_wr_valid = 1'b1;
        if (core_kind == K_TRACE) rsp_wr_data = {K_TRACE, TRACE_STATUS, 16'd0, core_entry[15:0]};
        else                      rsp_wr_data = {K_UNKNOWN, 2'd0, 24'd0, core_entry[7:0]};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= C_IDLE;
      core_entry <= '0;
    end else begin
      unique case (core_state)
        C_IDLE: begin
          if (cmd_rd_valid) begin
            core_entry <= cmd_rd_data;
            core_state <= (cmd_rd_data[49] == 1'b0) ? C_ISSUE : C_LOCAL;
          end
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
