// Block writer of the trace capture. Records from the core side are staged per stream in block
// RAM (two 254-word buffers per stream, split into even and odd word banks), and a block is closed
// when full, at a gap, and at the end of the capture. A closed block gets its ring slot from the
// allocation made when it was opened, its header, and a place in the write queue that the
// controller drains one burst per block.
module uad_sdram_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic [7:0]  rec_tag,

  output logic        wjob_valid,
  input  logic        wjob_take,
  output logic [14:0] wjob_block,
  output logic [8:0]  wjob_len,
  output logic [3:0]  wjob_tag,

  input  logic        wdata_req,
  input  logic [3:0]  wdata_tag,
  input  logic [7:0]  wdata_index,
  output logic [31:0] wdata,
  input  logic        wdone,
  input  logic [3:0]  wdone_tag,
  input  logic [8:0]  wdone_len,

  output logic [1:0]  state,
  output logic        full,
  output logic        wrapped,
  output logic [15:0] blocks,
  output logic [14:0] start_block,
  output logic [14:0] trig_block,
  output logic [31:0] words
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] DONE      = 2'd3;

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_ARM     = 2'd1;
  localparam logic [1:0] KIND_TRIGGER = 2'd2;
  localparam logic [1:0] KIND_STOP    = 2'd3;

  localparam int PAYLOAD = 254;

  // Two-entry intake, so that rec_ready is a flop
  logic [1:0][71:0] intake;
  logic [1:0]       intake_count;
  logic             intake_pop;
  logic [63:0]      head_data;
  logic [7:0]       head_tag;

  assign rec_ready = intake_count != 2'd2;
  assign head_data = intake[0][63:0];
  assign head_tag  = intake[0][71:64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_count <= '0;
    end else begin
      intake_count <= intake_count + 2'(rec_valid && rec_ready) - 2'(intake_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (intake_pop) intake[0] <= intake[1];
    if (rec_valid && rec_ready) begin
      if (intake_count == 2'd0 || (intake_count == 2'd1 && intake_pop)) intake[0] <= {rec_tag, rec_data};
      else intake[1] <= {rec_tag, rec_data};
    end
  end

  // Capture settings and counters
  logic        mode_probe;
  logic [7:0]  capture_number;
  logic [15:0] ring_blocks;
  logic [15:0] post_limit;
  logic [15:0] post_count;
  logic [14:0] alloc_block;
  logic        ending;
  logic        flushing;
  logic [2:0]  flush_stream;

  // Per stream
  logic [7:0]       stream_open;
  logic [7:0]       fill_buffer;
  logic [7:0][7:0]  fill;
  logic [7:0][31:0] stream_words;
  logic [7:0][14:0] open_block;
  logic [7:0][31:0] open_index;
  logic [7:0]       open_trigger;
  logic [7:0]       open_gap;
  logic [7:0]       trigger_pending;
  logic [15:0]      busy;

  // Head record
  logic [1:0]  head_kind;
  logic [2:0]  stream;
  logic        half;
  logic        running;
  logic        need_close;
  logic        need_open;
  logic        new_buffer;
  logic        limit_hit;
  logic        blocked;
  logic        take_data;
  logic [7:0]  head_fill;
  logic [8:0]  fill_after;

  // Stream numbers above 7 do not occur, so bit 3 is left out
  logic unused_stream_bit;

  assign unused_stream_bit = head_tag[3];
  assign head_kind  = head_tag[7:6];
  assign stream     = mode_probe ? 3'd0 : head_tag[2:0];
  assign half       = head_tag[4];
  assign running    = (state == ARMED || state == TRIGGERED) && !ending;
  assign head_fill  = fill[stream];
  assign fill_after = 9'(head_fill) + (half ? 9'd1 : 9'd2);
  assign need_close = stream_open[stream] && (head_tag[5] || fill_after > 9'(PAYLOAD));
  assign need_open  = !stream_open[stream] || need_close;
  assign new_buffer = !fill_buffer[stream];
  assign limit_hit  = need_open && state == TRIGGERED && post_count == post_limit;
  assign blocked    = need_open && busy[{stream, new_buffer}];

  // A data record that would need a block beyond the post-trigger limit ends the capture and is
  // not stored. An ARM during a capture first ends it and is taken once everything is written.
  always_comb begin
    intake_pop = 1'b0;
    take_data  = 1'b0;
    if (intake_count != '0) begin
      case (head_kind)
        KIND_DATA: begin
          if (!running)        intake_pop = 1'b1;
          else if (limit_hit)  intake_pop = 1'b1;
          else if (!blocked) begin
            intake_pop = 1'b1;
            take_data  = 1'b1;
          end
        end
        KIND_ARM: intake_pop = !ending && state != ARMED && state != TRIGGERED && busy == '0;
        default:  intake_pop = 1'b1;
      endcase
    end
  end

  // Closing a block: from the head record, or from the flush at the end of a capture
  logic        close_valid;
  logic [2:0]  close_stream;
  logic        close_last;
  logic [3:0]  close_tag;
  logic [31:0] close_header_0;
  logic [31:0] close_header_1;

  always_comb begin
    close_valid  = 1'b0;
    close_stream = stream;
    close_last   = 1'b0;
    if (flushing) begin
      close_stream = flush_stream;
      close_valid  = stream_open[flush_stream];
      close_last   = 1'b1;
    end else if (take_data && need_close) begin
      close_valid = 1'b1;
    end
    close_tag      = {close_stream, fill_buffer[close_stream]};
    close_header_0 = {mode_probe ? 4'd2 : 4'd1, mode_probe ? 4'd0 : {1'b0, close_stream},
                      open_trigger[close_stream], open_gap[close_stream], close_last, 5'd0,
                      capture_number, fill[close_stream]};
    close_header_1 = mode_probe ? {1'b0, open_index[close_stream][31:1]} : open_index[close_stream];
  end

  // Headers, read while the block's burst runs
  logic [63:0] header_pair;

  tech_lutram #(.DEPTH(16), .WIDTH(64)) u_headers (
    .clk  (clk),
    .we   (close_valid),
    .waddr(close_tag),
    .wdata({close_header_1, close_header_0}),
    .raddr(wdata_tag),
    .rdata(header_pair)
  );

  // Write queue of closed blocks
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [27:0] queue_head;

  tech_lutram #(.DEPTH(16), .WIDTH(28)) u_queue (
    .clk  (clk),
    .we   (close_valid),
    .waddr(queue_write),
    .wdata({close_tag, open_block[close_stream], 9'(fill[close_stream]) + 9'd2}),
    .raddr(queue_read),
    .rdata(queue_head)
  );

  logic [4:0] queue_count;

  assign wjob_valid = queue_count != '0;
  assign {wjob_tag, wjob_block, wjob_len} = queue_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (close_valid) queue_write <= queue_write + 1'b1;
      if (wjob_take)   queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count + 5'(close_valid) - 5'(wjob_take);
    end
  end

  // Capture control
  logic [14:0] alloc_next;
  logic        alloc_wraps;
  logic [15:0] arm_ring;
  logic [15:0] arm_post;

  assign alloc_wraps = 16'(alloc_block) + 16'd1 == ring_blocks;
  assign alloc_next  = alloc_wraps ? '0 : alloc_block + 1'b1;
  assign arm_ring    = (head_data[15:0] == '0 || head_data[15:0] > 16'd32768) ? 16'd32768
                                                                              : head_data[15:0];
  assign arm_post    = head_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      ending          <= 1'b0;
      flushing        <= 1'b0;
      flush_stream    <= '0;
      mode_probe      <= 1'b0;
      capture_number  <= '0;
      ring_blocks     <= 16'd32768;
      post_limit      <= '0;
      post_count      <= '0;
      alloc_block     <= '0;
      full            <= 1'b0;
      wrapped         <= 1'b0;
      blocks          <= '0;
      trig_block      <= '0;
      words           <= '0;
      stream_open     <= '0;
      fill_buffer     <= '1;
      trigger_pending <= '0;
      busy            <= '0;
    end else begin
      // ARM
      if (intake_pop && head_kind == KIND_ARM) begin
        state           <= ARMED;
        mode_probe      <= head_data[32];
        capture_number  <= head_data[47:40];
        ring_blocks     <= arm_ring;
        post_limit      <= arm_post < arm_ring ? arm_post : arm_ring;
        post_count      <= '0;
        alloc_block     <= '0;
        full            <= 1'b0;
        wrapped         <= 1'b0;
        blocks          <= '0;
        trig_block      <= '0;
        words           <= '0;
        stream_open     <= '0;
        fill_buffer     <= '1;
        trigger_pending <= '0;
      end

      // TRIGGER
      if (intake_pop && head_kind == KIND_TRIGGER && state == ARMED && !ending) begin
        state           <= TRIGGERED;
        trig_block      <= alloc_block;
        trigger_pending <= ~stream_open;
      end

      // End of capture: STOP, post-trigger limit, or an ARM while running
      if (intake_count != '0 && running
          && ((head_kind == KIND_DATA && limit_hit) || head_kind == KIND_STOP || head_kind == KIND_ARM)) begin
        ending       <= 1'b1;
        flushing     <= 1'b1;
        flush_stream <= '0;
        if (head_kind == KIND_DATA && post_limit == ring_blocks) full <= 1'b1;
      end
      if (flushing) begin
        flush_stream <= flush_stream + 1'b1;
        if (flush_stream == 3'd7) flushing <= 1'b0;
      end
      if (ending && !flushing && busy == '0) begin
        ending <= 1'b0;
        state  <= DONE;
      end

      // Data
      if (close_valid) begin
        stream_open[close_stream] <= 1'b0;
        busy[close_tag]           <= 1'b1;
      end
      if (take_data) begin
        if (need_open) begin
          stream_open[stream]     <= 1'b1;
          fill_buffer[stream]     <= new_buffer;
          trigger_pending[stream] <= 1'b0;
          alloc_block             <= alloc_next;
          if (blocks == ring_blocks) wrapped <= 1'b1;
          else                       blocks  <= blocks + 1'b1;
          if (state == TRIGGERED) post_count <= post_count + 1'b1;
        end
      end

      // Burst written
      if (wdone) begin
        busy[wdone_tag] <= 1'b0;
        words           <= words + 32'(wdone_len);
      end
    end
  end

  // Open block state, meaningful only while its stream is open
  always_ff @(posedge clk) begin
    if (intake_pop && head_kind == KIND_ARM) stream_words <= '0;

    if (intake_pop && head_kind == KIND_TRIGGER && state == ARMED && !ending) begin
      open_trigger <= open_trigger | stream_open;
    end

    if (take_data) begin
      if (need_open) begin
        fill[stream]         <= half ? 8'd1 : 8'd2;
        open_block[stream]   <= alloc_block;
        open_index[stream]   <= stream_words[stream];
        open_trigger[stream] <= trigger_pending[stream];
        open_gap[stream]     <= head_tag[5];
      end else begin
        fill[stream] <= fill_after[7:0];
      end
      stream_words[stream] <= stream_words[stream] + (half ? 32'd1 : 32'd2);
    end
  end

  assign start_block = wrapped ? alloc_block : '0;

  // Staging writes, one cycle after the record is taken
  logic [7:0]  write_pos;
  logic [3:0]  write_tag;
  logic        even_we, odd_we;
  logic [10:0] even_waddr, odd_waddr;
  logic [31:0] even_wdata, odd_wdata;

  assign write_pos = need_open ? 8'd0 : head_fill;
  assign write_tag = {stream, need_open ? new_buffer : fill_buffer[stream]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_we <= 1'b0;
      odd_we  <= 1'b0;
    end else begin
      even_we <= take_data && (!write_pos[0] || !half);
      odd_we  <= take_data && (write_pos[0] || !half);
    end
  end

  always_ff @(posedge clk) begin
    even_waddr <= {write_tag, write_pos[7:1] + 7'(write_pos[0])};
    odd_waddr  <= {write_tag, write_pos[7:1]};
    even_wdata <= write_pos[0] ? head_data[63:32] : head_data[31:0];
    odd_wdata  <= write_pos[0] ? head_data[31:0] : head_data[63:32];
  end

  // Burst data: header words from the LUT RAM, payload from the even and odd banks
  logic [7:0]  payload_pos;
  logic [31:0] even_rdata, odd_rdata;
  logic        header_q;
  logic        odd_q;
  logic [31:0] header_word_q;

  assign payload_pos = wdata_index - 8'd2;

  tech_ram_sdp #(.DEPTH(2048), .WIDTH(32)) u_even (
    .clk_w(clk),
    .we   (even_we),
    .waddr(even_waddr),
    .wdata(even_wdata),
    .clk_r(clk),
    .en_r (wdata_req),
    .raddr({wdata_tag, payload_pos[7:1]}),
    .rdata(even_rdata)
  );

  tech_ram_sdp #(.DEPTH(2048), .WIDTH(32)) u_odd (
    .clk_w(clk),
    .we   (odd_we),
    .waddr(odd_waddr),
    .wdata(odd_wdata),
    .clk_r(clk),
    .en_r (wdata_req),
    .raddr({wdata_tag, payload_pos[7:1]}),
    .rdata(odd_rdata)
  );

  always_ff @(posedge clk) begin
    header_q      <= wdata_index[7:1] == '0;
    odd_q         <= payload_pos[0];
    header_word_q <= wdata_index[0] ? header_pair[63:32] : header_pair[31:0];
    wdata         <= header_q ? header_word_q : odd_q ? odd_rdata : even_rdata;
  end

endmodule
