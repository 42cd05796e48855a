// Trace read path: requests cross from USB to SDRAM, words come back through a 512-word block
// RAM buffer and a cross-domain FIFO. A read chunk (at most 256 words, one block) is handed to the
// controller only when the buffer has room for all of it, because read data cannot be held back.
// When either FIFO closes for a reset, the running request and every word in flight are dropped.
module uad_sdram_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sdram_n,
  input  logic        rst_board_n,
  input  logic        clk_usb,
  input  logic        rst_usb_n,

  input  logic        rdreq_valid,
  output logic        rdreq_ready,
  input  logic [22:0] rdreq_addr,
  input  logic [15:0] rdreq_count,
  output logic        rddat_valid,
  input  logic        rddat_ready,
  output logic [31:0] rddat_word,
  output logic        rddat_open,

  output logic        rjob_valid,
  input  logic        rjob_take,
  output logic [22:0] rjob_addr,
  output logic [8:0]  rjob_len,
  input  logic        rdata_valid,
  input  logic [31:0] rdata
);

  localparam int BUFFER_WORDS = 512;

  // Crossings
  logic        request_valid;
  logic        request_pop;
  logic [38:0] request;
  logic        request_open;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_word;
  logic        data_open;

  /* verilator lint_off PINCONNECTEMPTY */
  uad_cdc_fifo #(.WIDTH(39), .DEPTH_LOG2(2)) u_request_fifo (
    .rst_board_n(rst_board_n),
    .wr_clk     (clk_usb),
    .wr_rst_n   (rst_usb_n),
    .wr_valid   (rdreq_valid),
    .wr_data    ({rdreq_addr, rdreq_count}),
    .wr_ready   (rdreq_ready),
    .wr_open    (),
    .rd_clk     (clk),
    .rd_rst_n   (rst_sdram_n),
    .rd_valid   (request_valid),
    .rd_data    (request),
    .rd_ready   (request_pop),
    .rd_open    (request_open)
  );

  uad_cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_data_fifo (
    .rst_board_n(rst_board_n),
    .wr_clk     (clk),
    .wr_rst_n   (rst_sdram_n),
    .wr_valid   (out_valid),
    .wr_data    (out_word),
    .wr_ready   (out_ready),
    .wr_open    (data_open),
    .rd_clk     (clk_usb),
    .rd_rst_n   (rst_usb_n),
    .rd_valid   (rddat_valid),
    .rd_data    (rddat_word),
    .rd_ready   (rddat_ready),
    .rd_open    (rddat_open)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Purge while a crossing is closed
  logic        purge;
  logic [9:0]  in_flight;
  logic [9:0]  buffered;

  // Current request, cut into chunks that stay inside one block
  logic        current_valid;
  logic [22:0] current_addr;
  logic [15:0] current_left;
  logic [8:0]  to_block_end;
  logic [8:0]  chunk;
  logic        room;
  logic [1:0]  settle;

  // The chunk and the room for it are registered, so a request waits two cycles after every
  // change of the current request before it is offered again. A word leaves the buffered count
  // a cycle after its pop, which keeps the data FIFO's full flag away from the counter's carry
  // chain and only ever overstates the count.
  assign request_pop  = request_valid && !current_valid && !purge;
  assign to_block_end = 9'd256 - 9'(current_addr[7:0]);
  assign rjob_valid   = current_valid && !purge && settle == '0 && room;
  assign rjob_addr    = current_addr;
  assign rjob_len     = chunk;

  // The address is read only while current_valid is set, and chunk and room only after settle
  always_ff @(posedge clk) begin
    if (request_pop)    current_addr <= request[38:16];
    else if (rjob_take) current_addr <= current_addr + 23'(chunk);

    chunk <= 16'(to_block_end) < current_left ? to_block_end : current_left[8:0];
    room  <= 11'(in_flight) + 11'(buffered) + 11'(chunk) <= 11'(BUFFER_WORDS);
  end

  // Buffer
  logic [8:0]  buffer_write;
  logic [8:0]  buffer_read;
  logic        buffer_issue;
  logic        buffer_arrive;
  logic [31:0] buffer_rdata;
  logic [1:0]  out_count;
  logic [1:0][31:0] out_hold;
  logic        out_pop;
  logic        out_popped;

  assign out_valid    = out_count != '0 && !purge;
  assign out_word     = out_hold[0];
  assign out_pop      = out_valid && out_ready;
  assign buffer_issue = !purge && buffer_write != buffer_read
                        && 2'(out_count) + 2'(buffer_arrive) < 2'd2;

  tech_ram_sdp #(.DEPTH(BUFFER_WORDS), .WIDTH(32)) u_buffer (
    .clk_w(clk),
    .we   (rdata_valid && !purge),
    .waddr(buffer_write),
    .wdata(rdata),
    .clk_r(clk),
    .en_r (buffer_issue),
    .raddr(buffer_read),
    .rdata(buffer_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      purge         <= 1'b1;
      in_flight     <= '0;
      buffered      <= '0;
      current_valid <= 1'b0;
      current_left  <= '0;
      settle        <= '0;
      buffer_write  <= '0;
      buffer_read   <= '0;
      buffer_arrive <= 1'b0;
      out_count     <= '0;
      out_popped    <= 1'b0;
    end else begin
      purge <= !data_open || !request_open || (purge && in_flight != '0);

      if (request_pop) begin
        current_valid <= request[15:0] != '0;
        current_left  <= request[15:0];
      end else if (rjob_take) begin
        current_valid <= current_left != 16'(chunk);
        current_left  <= current_left - 16'(chunk);
      end
      if (purge) current_valid <= 1'b0;
      if (request_pop || rjob_take) settle <= 2'd2;
      else if (settle != '0)        settle <= settle - 1'b1;

      in_flight <= in_flight + (rjob_take ? 10'(chunk) : 10'd0) - 10'(rdata_valid);

      if (purge) begin
        buffered      <= '0;
        buffer_read   <= buffer_write + 9'(rdata_valid);
        buffer_write  <= buffer_write + 9'(rdata_valid);
        buffer_arrive <= 1'b0;
        out_count     <= '0;
        out_popped    <= 1'b0;
      end else begin
        if (rdata_valid) buffer_write <= buffer_write + 1'b1;
        if (buffer_issue) buffer_read <= buffer_read + 1'b1;
        buffer_arrive <= buffer_issue;
        out_popped    <= out_pop;
        case ({rdata_valid, out_popped})
          2'b10:   buffered <= buffered + 1'b1;
          2'b01:   buffered <= buffered - 1'b1;
          default: ;
        endcase
        case ({buffer_arrive, out_pop})
          2'b10:   out_count <= out_count + 1'b1;
          2'b01:   out_count <= out_count - 1'b1;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) out_hold[0] <= out_hold[1];
    if (buffer_arrive) begin
      if (out_count == 2'd0 || (out_count == 2'd1 && out_pop)) out_hold[0] <= buffer_rdata;
      else out_hold[1] <= buffer_rdata;
    end
  end

endmodule
