// Probe capture: records from the tap chosen by the probe point, into one stream.
// Single-cycle taps (channelizer output, metrics) go straight into the stage. Lane
// results, report writes and link events are queued and entered one record per cycle
// when the stage has room, so a burst is spread out rather than lost.
module uad_trace_probe #(
  parameter int COLS = 4
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       enable,
  input  logic                       clear,
  input  logic [7:0]                 point,

  // Time of the current cycle
  input  logic [31:0]                seq,
  input  logic [18:0]                cycles,

  // Taps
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
  input  logic [7:0]                 check_error_event,
  input  logic [7:0]                 lock_loss_event,
  input  logic [7:0]                 framing_fault_event,
  input  logic [1:0]                 clock_loss_event,

  output logic                       valid,
  output logic [63:0]                data,
  output logic                       gap,
  output logic                       spare,
  input  logic                       pop,
  output logic                       lost
);

  localparam logic [3:0] TYPE_CHAN   = 4'd1;
  localparam logic [3:0] TYPE_LANE   = 4'd2;
  localparam logic [3:0] TYPE_METRIC = 4'd3;
  localparam logic [3:0] TYPE_ENTRY  = 4'd4;
  localparam logic [3:0] TYPE_HEADER = 4'd5;
  localparam logic [3:0] TYPE_EVENT  = 4'd6;

  localparam logic [7:0] POINT_LANE   = 8'd8;
  localparam logic [7:0] POINT_METRIC = 8'd9;
  localparam logic [7:0] POINT_REPORT = 8'd10;
  localparam logic [7:0] POINT_EVENT  = 8'd11;

  localparam int LANE_RECORDS = COLS * 8;
  localparam int LANE_LIMIT   = 96;
  localparam int COL_W        = COLS > 1 ? $clog2(COLS) : 1;

  function automatic logic [63:0] record(input logic [3:0] kind, input logic [23:0] fields,
                                         input logic [35:0] value);
    return {kind, fields, value};
  endfunction

  logic        room;
  logic        push;
  logic [63:0] push_data;
  logic        source_lost;
  logic        stage_lost;

  // Channelizer output of one antenna
  logic        chan_push;
  logic [63:0] chan_record;
  logic [2:0]  antenna;

  assign antenna     = point[2:0];
  assign chan_push   = enable && point < 8'd8 && chan_tap_valid[antenna];
  assign chan_record = record(TYPE_CHAN,
                              {antenna, chan_tap_carrier[antenna], 9'd0, chan_tap_addr[antenna]},
                              {18'd0, chan_tap_data[antenna]});

  // Combiner metrics
  logic        metric_push;
  logic [63:0] metric_record;

  assign metric_push   = enable && point == POINT_METRIC && met_valid;
  assign metric_record = record(TYPE_METRIC, {3'd0, met_carrier, met_code, 6'd0, met_pos}, met_value);

  // Lane results. The lane outputs hold for a whole pass of 128 cycles, so they are read in
  // place rather than copied. Records not entered within LANE_LIMIT cycles are given up,
  // because the next pass may already be loading its results by then.
  logic             lane_active;
  logic [5:0]       lane_index;
  logic [6:0]       lane_age;
  logic [1:0]       lane_carrier;
  logic [2:0]       lane_group;
  logic [9:0]       lane_pos;
  logic             lane_push;
  logic             lane_given_up;
  logic             lane_start;
  logic             lane_remaining;
  logic [COL_W-1:0] lane_column;
  logic [2:0]       lane_antenna;
  logic [2:0]       lane_code;
  logic [31:0]      lane_value;
  logic [63:0]      lane_record;

  assign lane_start     = enable && point == POINT_LANE && res_valid;
  assign lane_push      = lane_active && room;
  assign lane_remaining = !(lane_push && lane_index == 6'(LANE_RECORDS - 1));
  assign lane_given_up  = lane_active && lane_remaining
                       && (lane_start || lane_age == 7'(LANE_LIMIT - 1));
  assign lane_column    = COL_W'(lane_index >> 3);
  assign lane_antenna   = lane_index[2:0];
  assign lane_code      = 3'(6'(lane_group) * 6'(COLS) + 6'(lane_column));
  assign lane_record    = record(TYPE_LANE, {lane_antenna, lane_carrier, lane_code, 6'd0, lane_pos},
                                 {4'd0, lane_value});

  // The results are laid out flat first, because Icarus cannot index two packed levels by
  // variables
  localparam int INDEX_W = $clog2(LANE_RECORDS);

  logic [LANE_RECORDS-1:0][31:0] lane_values;

  for (genvar col = 0; col < COLS; col++) begin : g_col
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign lane_values[8 * col + row] = {res_i[col][row], res_q[col][row]};
    end
  end

  assign lane_value = lane_values[INDEX_W'(lane_index)];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_active  <= 1'b0;
      lane_index   <= '0;
      lane_age     <= '0;
      lane_carrier <= '0;
      lane_group   <= '0;
      lane_pos     <= '0;
    end else if (clear || !enable) begin
      lane_active <= 1'b0;
    end else if (lane_start) begin
      lane_active  <= 1'b1;
      lane_index   <= '0;
      lane_age     <= '0;
      lane_carrier <= res_carrier;
      lane_group   <= res_group;
      lane_pos     <= res_pos;
    end else if (lane_active) begin
      lane_age <= lane_age + 1'b1;
      if (lane_given_up) begin
        lane_active <= 1'b0;
      end else if (lane_push) begin
        lane_index <= lane_index + 1'b1;
        if (lane_index == 6'(LANE_RECORDS - 1)) lane_active <= 1'b0;
      end
    end
  end

  // Report entries and headers, queued in write order
  localparam int QUEUE_LOG2 = 4;

  logic                  report_write;
  logic [133:0]          queue_wdata;
  logic [133:0]          queue_head;
  logic [QUEUE_LOG2:0]   queue_wr;
  logic [QUEUE_LOG2:0]   queue_rd;
  logic                  queue_full;
  logic                  queue_empty;
  logic                  queue_lost;
  logic [1:0]            word_index;
  logic                  report_push;
  logic                  head_is_header;
  logic [63:0]           report_record;

  assign report_write   = enable && point == POINT_REPORT && (rep_we || hdr_we);
  assign queue_full     = queue_wr - queue_rd == (QUEUE_LOG2+1)'(2 ** QUEUE_LOG2);
  assign queue_empty    = queue_wr == queue_rd;
  assign queue_lost     = report_write && queue_full;
  assign queue_wdata    = hdr_we ? {1'b1, 5'd0, 96'd0, seq} : {1'b0, rep_carrier, rep_code, rep_word};
  assign head_is_header = queue_head[133];
  assign report_push    = !queue_empty && room;
  assign report_record  = head_is_header
                        ? record(TYPE_HEADER, 24'd0, {4'd0, queue_head[31:0]})
                        : record(TYPE_ENTRY, {3'd0, queue_head[132:131], queue_head[130:128], 14'd0, word_index},
                                 {4'd0, queue_head[32 * word_index +: 32]});

  tech_lutram #(.DEPTH(2 ** QUEUE_LOG2), .WIDTH(134)) u_queue (
    .clk  (clk_core),
    .we   (report_write && !queue_full),
    .waddr(queue_wr[QUEUE_LOG2-1:0]),
    .wdata(queue_wdata),
    .raddr(queue_rd[QUEUE_LOG2-1:0]),
    .rdata(queue_head)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_wr   <= '0;
      queue_rd   <= '0;
      word_index <= '0;
    end else if (clear || !enable) begin
      queue_wr   <= '0;
      queue_rd   <= '0;
      word_index <= '0;
    end else begin
      if (report_write && !queue_full) queue_wr <= queue_wr + 1'b1;
      if (report_push) begin
        word_index <= word_index + 1'b1;
        if (head_is_header || word_index == 2'd3) begin
          word_index <= '0;
          queue_rd   <= queue_rd + 1'b1;
        end
      end
    end
  end

  // Link events in two batches. Events that arrive while one batch is entered collect in
  // the next, which is stamped with the time of its first event. An event already waiting
  // in the next batch is lost.
  localparam int EVENTS = 26;

  logic [EVENTS-1:0] event_now;
  logic [EVENTS-1:0] current_mask;
  logic [EVENTS-1:0] next_mask;
  logic [50:0]       current_time;
  logic [50:0]       next_time;
  logic [50:0]       time_now;
  logic [4:0]        event_bit;
  logic              event_push;
  logic              event_lost;
  logic [1:0]        event_kind;
  logic [2:0]        event_link;
  logic [63:0]       event_record;

  assign event_now  = (enable && point == POINT_EVENT)
                    ? {clock_loss_event, framing_fault_event, lock_loss_event, check_error_event} : '0;
  assign time_now   = {seq, cycles};
  assign event_push = current_mask != '0 && room;
  assign event_lost = |(event_now & next_mask);
  assign event_kind = 2'(event_bit >> 3);
  assign event_link = event_bit[2:0];
  assign event_record = record(TYPE_EVENT, {event_link, event_kind, current_time[18:0]},
                               {4'd0, current_time[50:19]});

  always_comb begin
    event_bit = '0;
    for (int i = EVENTS - 1; i >= 0; i--) begin
      if (current_mask[i]) event_bit = 5'(i);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      current_mask <= '0;
      next_mask    <= '0;
      current_time <= '0;
      next_time    <= '0;
    end else if (clear || !enable) begin
      current_mask <= '0;
      next_mask    <= '0;
    end else begin
      logic [EVENTS-1:0] current_after;
      logic [EVENTS-1:0] next_merged;
      logic [50:0]       next_stamp;

      current_after = current_mask;
      if (event_push) current_after[event_bit] = 1'b0;
      next_merged = next_mask | event_now;
      next_stamp  = (next_mask != '0) ? next_time : time_now;

      if (current_after == '0) begin
        current_mask <= next_merged;
        current_time <= next_stamp;
        next_mask    <= '0;
      end else begin
        current_mask <= current_after;
        next_mask    <= next_merged;
        next_time    <= next_stamp;
      end
    end
  end

  // One source at a time, chosen by the probe point
  always_comb begin
    push      = chan_push || metric_push || lane_push || report_push || event_push;
    push_data = chan_record;
    if (metric_push)      push_data = metric_record;
    else if (lane_push)   push_data = lane_record;
    else if (report_push) push_data = report_record;
    else if (event_push)  push_data = event_record;
  end

  assign source_lost = lane_given_up || queue_lost || event_lost;

  // Output queue. The chosen record is registered before it is queued, because the source
  // multiplexers are deep. Sources that wait for room leave space for the record in flight.
  // The fill count and its flags are registered, because the queue's valid flag feeds the
  // arbiter of every stream.
  localparam int OUT_LOG2 = 4;

  logic                out_push;
  logic [63:0]         out_push_data;
  logic                out_gap_event;
  logic [OUT_LOG2-1:0] out_wr;
  logic [OUT_LOG2-1:0] out_rd;
  logic [OUT_LOG2:0]   out_count;
  logic                out_full;
  logic                out_write;
  logic                out_read;
  logic                carry;
  logic [64:0]         out_head;

  assign out_write  = out_push && !out_full;
  assign out_read   = pop && valid;
  assign stage_lost = out_push && out_full;
  assign lost       = source_lost || stage_lost;
  assign data       = out_head[63:0];
  assign gap        = out_head[64];

  tech_lutram #(.DEPTH(2 ** OUT_LOG2), .WIDTH(65)) u_out (
    .clk  (clk_core),
    .we   (out_write),
    .waddr(out_wr),
    .wdata({carry, out_push_data}),
    .raddr(out_rd),
    .rdata(out_head)
  );

  // A gap event belongs after the record pushed with it, as in the stages
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_push      <= 1'b0;
      out_push_data <= '0;
      out_gap_event <= 1'b0;
      out_wr        <= '0;
      out_rd        <= '0;
      out_count     <= '0;
      out_full      <= 1'b0;
      valid         <= 1'b0;
      spare         <= 1'b0;
      room          <= 1'b1;
      carry         <= 1'b0;
    end else if (clear) begin
      out_push      <= 1'b0;
      out_gap_event <= 1'b0;
      out_wr        <= '0;
      out_rd        <= '0;
      out_count     <= '0;
      out_full      <= 1'b0;
      valid         <= 1'b0;
      spare         <= 1'b0;
      room          <= 1'b1;
      carry         <= 1'b0;
    end else begin
      logic [OUT_LOG2:0] count_next;

      count_next    = out_count + (OUT_LOG2+1)'(out_write) - (OUT_LOG2+1)'(out_read);
      out_push      <= push;
      out_push_data <= push_data;
      out_gap_event <= source_lost;
      out_count     <= count_next;
      out_full      <= count_next == (OUT_LOG2+1)'(2 ** OUT_LOG2);
      valid         <= count_next != '0;
      spare         <= count_next > (OUT_LOG2+1)'(1);
      room          <= count_next < (OUT_LOG2+1)'(2 ** OUT_LOG2 - 2);
      if (out_write) out_wr <= out_wr + 1'b1;
      if (out_read)  out_rd <= out_rd + 1'b1;
      if (out_push || out_gap_event) carry <= (out_push && out_full) || out_gap_event;
    end
  end

endmodule
