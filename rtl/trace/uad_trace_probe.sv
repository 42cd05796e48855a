// Probe capture: records from the tap chosen by the probe point, into one stream.
// Single-cycle taps (channelizer output, metrics) are taken as they come. Lane results, report
// writes and link events wait in their sources and are entered one record per cycle while the
// output queue has room, so a burst is spread out rather than lost. Each source registers its
// record and push flag in an entry stage of its own, and an OR of those stages feeds the queue.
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
  output logic                       lost,
  output logic                       busy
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

  logic room;

  // Point decode. It has no reset and follows the point one cycle late, which is safe because
  // the point changes only by a settings write outside a capture, and enable rises no earlier
  // than the cycle after the ARM, a later register command.
  logic [7:0] chan_select;
  logic       point_lane;
  logic       point_metric;
  logic       point_report;
  logic       point_event;

  always_ff @(posedge clk_core) begin
    chan_select  <= (point < 8'd8) ? 8'(1) << point[2:0] : '0;
    point_lane   <= point == POINT_LANE;
    point_metric <= point == POINT_METRIC;
    point_report <= point == POINT_REPORT;
    point_event  <= point == POINT_EVENT;
  end

  // Channelizer output of one antenna
  logic [7:0]  chan_enable;
  logic        chan_hit;
  logic [1:0]  chan_carrier;
  logic [9:0]  chan_addr;
  logic [17:0] chan_data;
  logic        chan_valid;
  logic [63:0] chan_record;

  assign chan_enable = enable ? chan_select : '0;

  always_comb begin
    chan_hit     = 1'b0;
    chan_carrier = '0;
    chan_addr    = '0;
    chan_data    = '0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      chan_hit     |= chan_tap_valid[antenna] && chan_enable[antenna];
      chan_carrier |= chan_select[antenna] ? chan_tap_carrier[antenna] : '0;
      chan_addr    |= chan_select[antenna] ? chan_tap_addr[antenna] : '0;
      chan_data    |= chan_select[antenna] ? chan_tap_data[antenna] : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    chan_record <= record(TYPE_CHAN, {point[2:0], chan_carrier, 9'd0, chan_addr}, {18'd0, chan_data});
  end

  // Combiner metrics
  logic        metric_valid;
  logic [63:0] metric_record;

  always_ff @(posedge clk_core) begin
    metric_record <= record(TYPE_METRIC, {3'd0, met_carrier, met_code, 6'd0, met_pos}, met_value);
  end

  // Lane results. The lane outputs hold for a whole pass of 128 cycles, so they are read in
  // place rather than copied. Records not entered within LANE_LIMIT cycles are given up,
  // because the next pass may already be loading its results by then.
  logic                    lane_active;
  logic [5:0]              lane_index;
  logic [LANE_RECORDS-1:0] lane_select;
  logic [6:0]              lane_age;
  logic [1:0]              lane_carrier;
  logic [2:0]              lane_group;
  logic [9:0]              lane_pos;
  logic                    lane_start;
  logic                    lane_push;
  logic                    lane_given_up;
  logic                    lane_remaining;
  logic [COL_W-1:0]        lane_column;
  logic [2:0]              lane_code;

  assign lane_start     = enable && point_lane && res_valid;
  assign lane_push      = lane_active && room;
  assign lane_remaining = !(lane_push && lane_select[LANE_RECORDS-1]);
  assign lane_given_up  = lane_active && lane_remaining
                       && (lane_start || lane_age == 7'(LANE_LIMIT - 1));
  assign lane_column    = COL_W'(lane_index >> 3);
  assign lane_code      = 3'(6'(lane_group) * 6'(COLS) + 6'(lane_column));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_active <= 1'b0;
      lane_index  <= '0;
      lane_select <= '0;
      lane_age    <= '0;
    end else if (clear || !enable) begin
      lane_active <= 1'b0;
    end else if (lane_start) begin
      lane_active <= 1'b1;
      lane_index  <= '0;
      lane_select <= LANE_RECORDS'(1);
      lane_age    <= '0;
    end else if (lane_active) begin
      lane_age <= lane_age + 1'b1;
      if (lane_given_up) begin
        lane_active <= 1'b0;
      end else if (lane_push) begin
        lane_index  <= lane_index + 1'b1;
        lane_select <= lane_select << 1;
        if (lane_select[LANE_RECORDS-1]) lane_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (lane_start) begin
      lane_carrier <= res_carrier;
      lane_group   <= res_group;
      lane_pos     <= res_pos;
    end
  end

  // The lane value is picked by the one-hot select in two steps: the lanes of each column here,
  // and the columns after the entry stage, so that a result passes two LUTs before a flop
  logic              lane_valid;
  logic [23:0]       lane_context;
  logic [COLS-1:0][31:0] lane_part;
  logic [31:0]       lane_value;
  logic [63:0]       lane_record;

  // The results are laid out flat first, because Icarus cannot index two packed levels by
  // variables
  logic [LANE_RECORDS-1:0][31:0] lane_values;

  for (genvar col = 0; col < COLS; col++) begin : g_col
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign lane_values[8 * col + row] = {res_i[col][row], res_q[col][row]};
    end
  end

  always_ff @(posedge clk_core) begin
    lane_context <= {lane_index[2:0], lane_carrier, lane_code, 6'd0, lane_pos};
    for (int col = 0; col < COLS; col++) begin
      logic [31:0] part;
      part = '0;
      for (int row = 0; row < 8; row++) begin
        part |= lane_select[8 * col + row] ? lane_values[8 * col + row] : '0;
      end
      lane_part[col] <= part;
    end
  end

  always_comb begin
    lane_value = '0;
    for (int col = 0; col < COLS; col++) lane_value |= lane_part[col];
  end

  assign lane_record = record(TYPE_LANE, lane_context, {4'd0, lane_value});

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
  logic                  report_valid;
  logic [63:0]           report_record;

  assign report_write   = enable && point_report && (rep_we || hdr_we);
  assign queue_full     = queue_wr - queue_rd == (QUEUE_LOG2+1)'(2 ** QUEUE_LOG2);
  assign queue_empty    = queue_wr == queue_rd;
  assign queue_lost     = report_write && queue_full;
  assign queue_wdata    = hdr_we ? {1'b1, 5'd0, 96'd0, seq} : {1'b0, rep_carrier, rep_code, rep_word};
  assign head_is_header = queue_head[133];
  assign report_push    = !queue_empty && room;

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

  always_ff @(posedge clk_core) begin
    report_record <= head_is_header
                   ? record(TYPE_HEADER, 24'd0, {4'd0, queue_head[31:0]})
                   : record(TYPE_ENTRY, {3'd0, queue_head[132:131], queue_head[130:128], 14'd0, word_index},
                            {4'd0, queue_head[32 * word_index +: 32]});
  end

  // Link events in two batches. Events that arrive while one batch is entered collect in
  // the next, which is stamped with the time of its first event. An event already waiting
  // in the next batch is lost.
  localparam int EVENTS = 26;

  logic              event_enable;
  logic [EVENTS-1:0] event_now;
  logic [EVENTS-1:0] current_mask;
  logic [EVENTS-1:0] next_mask;
  logic [EVENTS-1:0] next_waiting;
  logic [50:0]       current_time;
  logic [50:0]       next_time;
  logic [50:0]       time_now;
  logic [4:0]        event_bit;
  logic              event_push;
  logic              event_valid;
  logic [63:0]       event_record;

  assign event_enable = enable && point_event;
  assign event_now    = event_enable
                      ? {clock_loss_event, framing_fault_event, lock_loss_event, check_error_event} : '0;
  assign next_waiting = event_enable ? next_mask : '0;
  assign time_now     = {seq, cycles};
  assign event_push   = current_mask != '0 && room;

  // First waiting event, one-hot, and whether another one waits behind it. Both are written as
  // trees over groups of four rather than as a priority chain, to keep the batch logic shallow.
  localparam int GROUPS = (EVENTS + 3) / 4;

  logic [EVENTS-1:0] event_first;
  logic [GROUPS-1:0] group_any;
  logic              group_pair;
  logic              current_many;
  logic              current_ends;

  for (genvar i = 0; i < EVENTS; i++) begin : g_first
    if (i == 0) begin : g_low
      assign event_first[i] = current_mask[i];
    end else begin : g_above
      assign event_first[i] = current_mask[i] && !(|current_mask[i-1:0]);
    end
  end

  always_comb begin
    group_pair = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] bits;
      bits         = 4'(current_mask >> (4 * g));
      group_any[g] = |bits;
      group_pair  |= $countones(bits) > 1;
    end
  end

  always_comb begin
    event_bit = '0;
    for (int i = 0; i < EVENTS; i++) begin
      if (event_first[i]) event_bit |= 5'(i);
    end
  end

  assign current_many = group_pair || $countones(group_any) > 1;
  assign current_ends = group_any == '0 || (event_push && !current_many);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      current_mask <= '0;
      next_mask    <= '0;
    end else if (clear || !enable) begin
      current_mask <= '0;
      next_mask    <= '0;
    end else if (current_ends) begin
      current_mask <= next_mask | event_now;
      next_mask    <= '0;
    end else begin
      current_mask <= event_push ? current_mask & ~event_first : current_mask;
      next_mask    <= next_mask | event_now;
    end
  end

  // The stamps are read only while their mask is set
  always_ff @(posedge clk_core) begin
    logic [50:0] next_stamp;

    next_stamp = (next_mask != '0) ? next_time : time_now;
    if (current_ends) current_time <= next_stamp;
    else              next_time    <= next_stamp;
  end

  always_ff @(posedge clk_core) begin
    event_record <= record(TYPE_EVENT, {event_bit[2:0], 2'(event_bit >> 3), current_time[18:0]},
                           {4'd0, current_time[50:19]});
  end

  // Entry stage flags. Losses are registered beside the records, so that a gap still marks the
  // record after those pushed in its cycle. The event loss is taken in pairs, so that an event
  // passes one LUT before its flop.
  localparam int EVENT_PAIRS = EVENTS / 2;

  logic                   lane_lost;
  logic                   report_lost;
  logic [EVENT_PAIRS-1:0] event_lost;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chan_valid   <= 1'b0;
      metric_valid <= 1'b0;
      lane_valid   <= 1'b0;
      report_valid <= 1'b0;
      event_valid  <= 1'b0;
      lane_lost    <= 1'b0;
      report_lost  <= 1'b0;
      event_lost   <= '0;
    end else begin
      chan_valid   <= chan_hit;
      metric_valid <= enable && point_metric && met_valid;
      lane_valid   <= lane_push && !clear;
      report_valid <= report_push && !clear;
      event_valid  <= event_push && !clear;
      lane_lost    <= lane_given_up;
      report_lost  <= queue_lost;
      for (int pair = 0; pair < EVENT_PAIRS; pair++) begin
        event_lost[pair] <= |(event_now[2 * pair +: 2] & next_waiting[2 * pair +: 2]);
      end
    end
  end

  // Output queue. The sources are exclusive, because the point holds during a capture, so the
  // entry stages are simply ORed into the queue's input register. Sources that wait for room
  // leave space for the two records in flight behind their own stage. The fill count and its
  // flags are registered, because the queue's valid flag feeds the arbiter of every stream.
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
  logic                stage_lost;
  logic                carry;
  logic [64:0]         out_head;
  logic                entry_push;
  logic [63:0]         entry_data;

  assign entry_push = chan_valid || metric_valid || lane_valid || report_valid || event_valid;
  assign entry_data = ({64{chan_valid}} & chan_record) | ({64{metric_valid}} & metric_record)
                    | ({64{lane_valid}} & lane_record) | ({64{report_valid}} & report_record)
                    | ({64{event_valid}} & event_record);

  assign out_write  = out_push && !out_full;
  assign out_read   = pop && valid;
  assign stage_lost = out_push && out_full;
  assign lost       = out_gap_event || stage_lost;
  assign busy       = entry_push || out_push;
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

  always_ff @(posedge clk_core) begin
    out_push_data <= entry_data;
  end

  // A gap event belongs after the record pushed with it, as in the stages
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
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
      out_push      <= entry_push;
      out_gap_event <= lane_lost || report_lost || event_lost != '0;
      out_count     <= count_next;
      out_full      <= count_next == (OUT_LOG2+1)'(2 ** OUT_LOG2);
      valid         <= count_next != '0;
      spare         <= count_next > (OUT_LOG2+1)'(1);
      room          <= count_next < (OUT_LOG2+1)'(2 ** OUT_LOG2 - 3);
      if (out_write) out_wr <= out_wr + 1'b1;
      if (out_read)  out_rd <= out_rd + 1'b1;
      if (out_push || out_gap_event) carry <= (out_push && out_full) || out_gap_event;
    end
  end

endmodule
