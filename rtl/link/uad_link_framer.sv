// Framer of one antenna, on the core side of its link FIFO.
// Every good sample word with locked set counts one sample. The first subframe flag
// makes the antenna PENDING, and a second flag exactly one subframe of samples later
// makes it FRAMED. A misplaced or missing flag, an unlocked word or a closed FIFO sends
// it back to UNFRAMED. The sample count n restarts at every lock, because every
// unlocked word or closed FIFO clears the started flag.
module uad_link_framer (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        entry_valid,
  input  logic        entry_locked,
  input  logic [31:0] entry_word,
  input  logic        fifo_open,

  output logic        locked,
  output logic        framed,
  output logic        pending,
  output logic        lock_loss_event,
  output logic        framing_fault_event,

  output logic        smp_valid,
  output logic        smp_sf,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic [14:0] smp_n
);

  import uad_pkg::IDLE_WORD;
  import uad_pkg::SAMPLES_PER_SUBFRAME;

  localparam logic [5:0]  CRC_POLY = 6'h03;
  localparam logic [14:0] SUBFRAME = 15'(SAMPLES_PER_SUBFRAME);

  function automatic logic [5:0] crc6(input logic [25:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 25; i >= 0; i--) begin
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? CRC_POLY : 6'h00);
    end
    return crc;
  endfunction

  typedef enum logic [1:0] {
    UNFRAMED,
    PENDING,
    FRAMED
  } framing_t;

  framing_t    state;
  logic [14:0] count;
  logic        started;

  logic        good_sample;
  logic        subframe_flag;
  logic [14:0] next_count;

  assign good_sample   = entry_word[31] && entry_word != IDLE_WORD
                         && crc6(entry_word[31:6]) == entry_word[5:0];
  assign subframe_flag = entry_word[30];
  assign next_count    = started ? count + 1'b1 : '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state               <= UNFRAMED;
      count               <= '0;
      started             <= 1'b0;
      locked              <= 1'b0;
      lock_loss_event     <= 1'b0;
      framing_fault_event <= 1'b0;
      smp_valid           <= 1'b0;
    end else begin
      lock_loss_event     <= 1'b0;
      framing_fault_event <= 1'b0;
      smp_valid           <= 1'b0;

      if (!fifo_open) begin
        // A group reset is no lock loss, but it does end the framing
        locked  <= 1'b0;
        started <= 1'b0;
        if (state != UNFRAMED) framing_fault_event <= 1'b1;
        state <= UNFRAMED;
      end else if (entry_valid && !entry_locked) begin
        locked  <= 1'b0;
        started <= 1'b0;
        if (locked) lock_loss_event <= 1'b1;
        if (state != UNFRAMED) framing_fault_event <= 1'b1;
        state <= UNFRAMED;
      end else if (entry_valid) begin
        locked <= 1'b1;

        if (good_sample) begin
          if (subframe_flag) begin
            if (state == UNFRAMED) begin
              state <= PENDING;
            end else if (started && next_count == SUBFRAME) begin
              state <= FRAMED;
            end else begin
              state               <= UNFRAMED;
              framing_fault_event <= 1'b1;
            end
          end else if (state != UNFRAMED && next_count == SUBFRAME) begin
            state               <= UNFRAMED;
            framing_fault_event <= 1'b1;
          end

          count     <= subframe_flag ? '0 : next_count;
          started   <= 1'b1;
          smp_valid <= 1'b1;
        end
      end
    end
  end

  // Sample out, qualified by smp_valid
  always_ff @(posedge clk_core) begin
    if (fifo_open && entry_valid && entry_locked && good_sample) begin
      smp_sf <= subframe_flag;
      smp_i  <= entry_word[29:18];
      smp_q  <= entry_word[17:6];
      smp_n  <= subframe_flag ? '0 : next_count;
    end
  end

  assign framed  = state == FRAMED;
  assign pending = state == PENDING;

endmodule
