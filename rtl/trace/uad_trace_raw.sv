// Raw capture of one link: locked words paired into 64-bit records, earlier word low
module uad_trace_raw (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        enable,
  input  logic        flush,
  input  logic        clear,

  input  logic        word_valid,
  input  logic        word_locked,
  input  logic [31:0] word,

  output logic        valid,
  output logic [63:0] data,
  output logic        half,
  output logic        gap,
  output logic        spare,
  input  logic        pop,
  output logic        lost
);

  logic        held;
  logic [31:0] held_word;
  logic        form;
  logic        form_half;
  logic [63:0] form_data;
  logic        not_stored;

  always_comb begin
    form      = 1'b0;
    form_half = 1'b0;
    form_data = {32'd0, held_word};
    if (enable && word_valid && word_locked && held) begin
      form      = 1'b1;
      form_data = {word, held_word};
    end else if (held && (flush || (enable && word_valid && !word_locked))) begin
      form      = 1'b1;
      form_half = 1'b1;
    end
  end

  assign not_stored = enable && word_valid && !word_locked;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held <= 1'b0;
    end else if (clear || flush) begin
      held <= 1'b0;
    end else if (enable && word_valid) begin
      held <= word_locked && !held;
    end
  end

  // Read only while held is set, which it is from the same edge
  always_ff @(posedge clk_core) begin
    if (!clear && !flush && enable && word_valid) begin
      if (word_locked && !held) held_word <= word;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  uad_trace_stage #(.WIDTH(65)) u_stage (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .clear    (clear),
    .push     (form),
    .push_data({form_half, form_data}),
    .gap_event(not_stored),
    .room     (),
    .lost     (lost),
    .valid    (valid),
    .data     ({half, data}),
    .gap      (gap),
    .spare    (spare),
    .pop      (pop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
