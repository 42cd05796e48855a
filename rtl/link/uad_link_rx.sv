// Link receiver of one antenna, in the link clock domain.
// The DDR bits are shifted into a history register and a word is taken every 16
// clocks at the current bit alignment. While unlocked, the receiver slips one bit after
// 16 words without an idle, and locks on 8 idles with no check error between them.
// Once locked, 4 check errors within one 64-word block drop the lock again.
module uad_link_rx (
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        pad,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_locked
);

  import uad_pkg::IDLE_WORD;

  localparam logic [5:0] CRC_POLY = 6'h03;

  function automatic logic [5:0] crc6(input logic [25:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 25; i >= 0; i--) begin
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? CRC_POLY : 6'h00);
    end
    return crc;
  endfunction

  // DDR capture, earlier bit on the rising edge
  logic bit_rise, bit_fall;
  logic [32:0] history;

  tech_iddr u_iddr (.clk(link_clk), .pad(pad), .q_rise(bit_rise), .q_fall(bit_fall));

  always_ff @(posedge link_clk) history <= {history[30:0], bit_rise, bit_fall};

  // Word boundary. With half set the word ends on the rising-edge bit of a clock.
  logic [4:0]  cycles_left;
  logic        half;
  logic        slip;
  logic        taken;
  logic [31:0] taken_word;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_left <= 5'd15;
      half        <= 1'b0;
      taken       <= 1'b0;
    end else begin
      taken <= cycles_left == 0;
      if (cycles_left == 0) cycles_left <= 5'd15;
      else cycles_left <= cycles_left - 1'b1;

      // A slip arrives a few clocks after a word is taken, well before the next one.
      // Moving the boundary onto a rising-edge bit delays the next word by one clock.
      if (slip) begin
        half <= !half;
        if (!half) cycles_left <= cycles_left;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (cycles_left == 0) taken_word <= half ? history[32:1] : history[31:0];
  end

  // Word check, in two stages to keep the idle compare and the CRC tree apart
  logic        matched;
  logic [31:0] matched_word;
  logic        idle_match;
  logic        crc_match;
  logic        checked;
  logic [31:0] checked_word;
  logic        is_idle;
  logic        is_error;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= 1'b0;
      checked <= 1'b0;
    end else begin
      matched <= taken;
      checked <= matched;
    end
  end

  always_ff @(posedge link_clk) begin
    if (taken) begin
      matched_word <= taken_word;
      idle_match   <= taken_word == IDLE_WORD;
      crc_match    <= crc6(taken_word[31:6]) == taken_word[5:0];
    end
    if (matched) begin
      checked_word <= matched_word;
      is_idle      <= idle_match;
      is_error     <= !idle_match && !(matched_word[31] && crc_match);
    end
  end

  // Lock rules
  logic       locked;
  logic [2:0] idle_count;
  logic [3:0] search_count;
  logic [5:0] block_words;
  logic [1:0] block_errors;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      idle_count   <= '0;
      search_count <= '0;
      block_words  <= '0;
      block_errors <= '0;
      slip         <= 1'b0;
    end else begin
      slip <= 1'b0;

      if (checked && !locked) begin
        if (is_idle) begin
          search_count <= '0;
          idle_count   <= idle_count + 1'b1;
          if (idle_count == 3'd7) begin
            locked       <= 1'b1;
            idle_count   <= '0;
            block_words  <= '0;
            block_errors <= '0;
          end
        end else begin
          if (is_error) idle_count <= '0;
          search_count <= search_count + 1'b1;
          if (search_count == 4'd15) begin
            slip       <= 1'b1;
            idle_count <= '0;
          end
        end
      end

      if (checked && locked) begin
        block_words <= block_words + 1'b1;
        if (is_error) block_errors <= block_errors + 1'b1;
        if (is_error && block_errors == 2'd3) begin
          locked       <= 1'b0;
          idle_count   <= '0;
          search_count <= '0;
        end else if (block_words == 6'd63) begin
          block_errors <= '0;
        end
      end
    end
  end

  // Word out, with the lock state after that word
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) word_valid <= 1'b0;
    else word_valid <= checked;
  end

  always_ff @(posedge link_clk) begin
    if (checked) word_data <= checked_word;
  end

  assign word_locked = locked;

endmodule
