// Correlator array: 8 antenna rows by COLS code columns of lanes, one pass of 128 chips at a time.
// The scheduler walks carrier, code group and position, reads every antenna buffer at p + 2j and
// the active code bank at chip j, and passes run back to back with no idle cycle between them.
// Samples, chips and lane control go through registered distribution (root, column, lane), so no
// net drives more than eight lanes, and each lane hands its sums to its result register at the end
// of a pass.
module uad_corr_array #(
  parameter int COLS = 4,
  parameter int W = 128
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  input  logic                         start,
  input  logic [2:0]                   carrier_enable,
  input  logic [2:0][7:0]              code_enable,
  input  logic [9:0]                   npos,
  output logic                         busy,
  output logic                         done,

  output logic                         cap_en,
  output logic [1:0]                   cap_carrier,
  output logic [9:0]                   cap_addr,
  input  logic [7:0][17:0]             cap_data,

  input  logic                         code_we,
  input  logic [7:0]                   code_addr,
  input  logic [31:0]                  code_wdata,
  output logic [31:0]                  code_rdata,
  input  logic                         code_copy_start,
  output logic                         code_copy_done,
  output logic [2:0][7:0]              code_changed,

  output logic                         res_valid,
  output logic [1:0]                   res_carrier,
  output logic [2:0]                   res_group,
  output logic [9:0]                   res_pos,
  output logic                         res_last,
  output logic [COLS-1:0][7:0][15:0]   res_i,
  output logic [COLS-1:0][7:0][15:0]   res_q
);

  localparam int ANTENNAS = 8;
  localparam int GROUPS = 8 / COLS;
  localparam int SLOTS = 3 * GROUPS;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int NPOS_MAX = 2 * W;

  if (COLS != 1 && COLS != 2 && COLS != 4 && COLS != 8) begin : g_bad_cols
    $error("uad_corr_array: COLS must be 1, 2, 4 or 8");
  end
  if (NPOS_MAX - 1 + 254 > 1023) begin : g_bad_window
    $error("uad_corr_array: the window does not fit the 10-bit capture address");
  end

  typedef enum logic [2:0] {IDLE, COPY, SEEK, RUN, DRAIN} state_t;

  // Code group slots in pass order, slot = carrier * GROUPS + group
  function automatic logic [SLOTS-1:0] slot_enables(input logic [2:0] carriers,
                                                    input logic [2:0][7:0] codes);
    logic [SLOTS-1:0] enables;
    for (int slot = 0; slot < SLOTS; slot++) begin
      enables[slot] = carriers[slot / GROUPS] && |codes[slot / GROUPS][(slot % GROUPS) * COLS +: COLS];
    end
    return enables;
  endfunction

  function automatic logic [SLOT_W:0] first_slot_after(input logic [SLOTS-1:0] enables, input int after);
    logic [SLOT_W:0] found;
    found = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (enables[slot] && slot > after) found = {1'b1, SLOT_W'(slot)};
    end
    return found;
  endfunction

  function automatic logic [9:0] clamp_npos(input logic [9:0] value);
    if (value < 10'd2) return 10'd2;
    if (int'(value) > NPOS_MAX) return 10'(NPOS_MAX);
    return value;
  endfunction

  // Scheduler
  state_t            state;
  logic              start_pending, copy_pending, copy_go;
  logic              copy_done;
  logic [SLOTS-1:0]  slot_enable;
  logic [9:0]        pos_final;
  logic [SLOT_W-1:0] slot, next_slot;
  logic              next_exists;
  logic [SLOT_W:0]   first_found, next_found;

  logic              issue_valid;
  logic [6:0]        issue_chip;
  logic [9:0]        issue_pos;
  logic [9:0]        issue_addr;
  logic              issue_last, issue_pos_last;

  assign first_found    = first_slot_after(slot_enable, -1);
  assign next_found     = first_slot_after(slot_enable, int'(slot));
  assign issue_last     = issue_chip == 7'd127;
  assign issue_pos_last = issue_pos == pos_final;
  assign copy_go        = state == IDLE && copy_pending;

  logic finish;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state         <= IDLE;
      start_pending <= 1'b0;
      copy_pending  <= 1'b0;
      busy          <= 1'b0;
      slot_enable   <= '0;
      pos_final     <= '0;
      slot          <= '0;
      next_slot     <= '0;
      next_exists   <= 1'b0;
      issue_valid   <= 1'b0;
      issue_chip    <= '0;
      issue_pos     <= '0;
      issue_addr    <= '0;
    end else begin
      if (start) begin
        start_pending <= 1'b1;
        busy          <= 1'b1;
      end
      if (code_copy_start) copy_pending <= 1'b1;

      // The next group lags a slot change by one cycle, which is harmless because a group
      // lasts at least 256 cycles and the search stays off the issue path
      next_slot   <= next_found[SLOT_W-1:0];
      next_exists <= next_found[SLOT_W];

      case (state)
        IDLE: begin
          if (copy_pending) begin
            copy_pending <= code_copy_start;
            state        <= COPY;
          end else if (start_pending) begin
            start_pending <= start;
            slot_enable   <= slot_enables(carrier_enable, code_enable);
            pos_final     <= clamp_npos(npos) - 10'd1;
            state         <= SEEK;
          end
        end

        COPY: begin
          if (copy_done) state <= IDLE;
        end

        SEEK: begin
          if (first_found[SLOT_W]) begin
            slot        <= first_found[SLOT_W-1:0];
            issue_valid <= 1'b1;
            issue_chip  <= '0;
            issue_pos   <= '0;
            issue_addr  <= '0;
            state       <= RUN;
          end else begin
            state <= IDLE;
            busy  <= start || start_pending;
          end
        end

        RUN: begin
          if (!issue_last) begin
            issue_chip <= issue_chip + 7'd1;
            issue_addr <= issue_addr + 10'd2;
          end else if (!issue_pos_last) begin
            issue_chip <= '0;
            issue_pos  <= issue_pos + 10'd1;
            issue_addr <= issue_pos + 10'd1;
          end else if (next_exists) begin
            slot       <= next_slot;
            issue_chip <= '0;
            issue_pos  <= '0;
            issue_addr <= '0;
          end else begin
            issue_valid <= 1'b0;
            state       <= DRAIN;
          end
        end

        DRAIN: begin
          if (finish) begin
            state <= IDLE;
            busy  <= start || start_pending;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  logic [1:0] issue_carrier;
  logic [2:0] issue_group;

  assign issue_carrier = 2'(int'(slot) / GROUPS);
  assign issue_group   = 3'(int'(slot) % GROUPS);

  assign cap_en      = issue_valid;
  assign cap_carrier = issue_carrier;
  assign cap_addr    = issue_addr;

  // Pass tags, held from the last chip until the result leaves
  logic [1:0] tag_carrier;
  logic [2:0] tag_group;
  logic [9:0] tag_pos;
  logic       tag_pos_last, tag_final;
  logic [5:1] last_delay;

  always_ff @(posedge clk_core) begin
    if (issue_valid && issue_last) begin
      tag_carrier  <= issue_carrier;
      tag_group    <= issue_group;
      tag_pos      <= issue_pos;
      tag_pos_last <= issue_pos_last;
      tag_final    <= issue_pos_last && !next_exists;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) last_delay <= '0;
    else             last_delay <= {last_delay[4:1], issue_valid && issue_last};
  end

  assign finish = last_delay[5] && tag_final;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      res_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      res_valid <= last_delay[5];
      done      <= finish || (state == SEEK && !first_found[SLOT_W]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (last_delay[5]) begin
      res_carrier <= tag_carrier;
      res_group   <= tag_group;
      res_pos     <= tag_pos;
      res_last    <= tag_pos_last;
    end
  end

  // Code bank
  logic [COLS-1:0][31:0] code_word_rdata;

  uad_corr_code_bank #(.COLS(COLS)) u_code_bank (
    .clk(clk_core), .rst_n(rst_core_n),
    .code_we, .code_addr, .code_wdata, .code_rdata,
    .copy_go, .copy_done, .code_changed,
    .rd_en(issue_valid && issue_chip[3:0] == 4'd0), .rd_carrier(issue_carrier), .rd_group(issue_group),
    .rd_word(issue_chip[6:4]), .rd_data(code_word_rdata)
  );

  assign code_copy_done = copy_done;

`ifndef SYNTHESIS
  // The register file keeps host writes off the code bank from the copy request to its end. A
  // write in between would go half into the active copy, so it is checked here as well.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(code_we && (code_copy_start || copy_pending || state == COPY)))
        else $error("FAIL assert: code word 0x%02x written during a settings copy", code_addr);
    end
  end
`endif

  // Root of the distribution
  logic       root_valid, root_first, root_last;
  logic [3:0] root_chip_low;
  logic       word_valid;
  logic [3:0] word_chip_low;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      root_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      root_valid <= issue_valid;
      word_valid <= root_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    root_first    <= issue_chip == 7'd0;
    root_last     <= issue_last;
    root_chip_low <= issue_chip[3:0];
    word_chip_low <= root_chip_low;
  end

  // Column level: code word, chip and lane control
  logic word_load;
  logic gclk_word, gclk_chip;

  assign word_load = root_valid && root_chip_low == 4'd0;

  tech_clock_gate uad_cg_word (.clk(clk_core), .enable(word_load),  .test_enable(1'b0), .gclk(gclk_word));
  tech_clock_gate uad_cg_chip (.clk(clk_core), .enable(word_valid), .test_enable(1'b0), .gclk(gclk_chip));

  logic [COLS-1:0][31:0] code_word;
  logic [COLS-1:0][1:0]  column_chip;
  logic [COLS-1:0]       column_valid, column_first, column_last;

  always_ff @(posedge gclk_word) begin
    if (word_load) code_word <= code_word_rdata;
  end

  always_ff @(posedge gclk_chip) begin
    if (word_valid) begin
      for (int col = 0; col < COLS; col++) column_chip[col] <= code_word[col][2 * word_chip_low +: 2];
    end
  end

  // The column copies are logically identical, so synthesis would merge them back into one flop
  // driving every lane. The keep attribute holds them apart (dont_touch in the ASIC flow).
  for (genvar col = 0; col < COLS; col++) begin : g_column
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) column_valid[col] <= 1'b0;
      else             column_valid[col] <= root_valid;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      column_first[col] <= root_first;
      column_last[col]  <= root_last;
    end
  end

  // Row level: one sample register per antenna
  logic                       gclk_sample;
  logic [ANTENNAS-1:0][17:0]  row_sample;

  tech_clock_gate uad_cg_sample (.clk(clk_core), .enable(word_valid), .test_enable(1'b0), .gclk(gclk_sample));

  always_ff @(posedge gclk_sample) begin
    if (word_valid) row_sample <= cap_data;
  end

  // Lanes
  for (genvar col = 0; col < COLS; col++) begin : g_col
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_row
      uad_corr_lane u_lane (
        .clk(clk_core), .rst_n(rst_core_n),
        .chip_valid(column_valid[col]), .chip_first(column_first[col]), .chip_last(column_last[col]),
        .sample(row_sample[antenna]), .chip(column_chip[col]),
        .res_i(res_i[col][antenna]), .res_q(res_q[col][antenna])
      );
    end
  end

endmodule
