// Correlator lane: one antenna against one code, swap and negate by the chip, then accumulate
module uad_corr_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic        chip_last,
  input  logic [17:0] sample,
  input  logic [1:0]  chip,

  output logic [15:0] res_i,
  output logic [15:0] res_q
);

  // Lane control, kept per lane so that each lane enable has its own driver
  logic product_valid, product_first, product_last;
  logic acc_valid, acc_first, acc_last;
  logic res_load;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      acc_valid     <= 1'b0;
      acc_last      <= 1'b0;
      res_load      <= 1'b0;
    end else begin
      product_valid <= chip_valid;
      acc_valid     <= product_valid;
      acc_last      <= product_valid & product_last;
      res_load      <= acc_last;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    product_first <= chip_first;
    product_last  <= chip_last;
    acc_first     <= product_first;
  end

  // Multiply by conj(j^v)
  logic signed [8:0] sample_i, sample_q;
  logic signed [9:0] term_i, term_q;

  assign sample_i = sample[17:9];
  assign sample_q = sample[8:0];

  always_comb begin
    term_i = chip[0] ? 10'(sample_q) : 10'(sample_i);
    term_q = chip[0] ? 10'(sample_i) : 10'(sample_q);
    if (chip[1])           term_i = -term_i;
    if (chip[1] ^ chip[0]) term_q = -term_q;
  end

  logic gclk_product, gclk_acc, gclk_res;

  tech_clock_gate uad_cg_product (.clk, .enable(product_valid), .test_enable(1'b0), .gclk(gclk_product));
  tech_clock_gate uad_cg_acc     (.clk, .enable(acc_valid),     .test_enable(1'b0), .gclk(gclk_acc));
  tech_clock_gate uad_cg_res     (.clk, .enable(res_load),      .test_enable(1'b0), .gclk(gclk_res));

  logic signed [9:0] product_i, product_q;

  always_ff @(posedge gclk_product) begin
    if (product_valid) begin
      product_i <= term_i;
      product_q <= term_q;
    end
  end

  // Accumulate, restarting on the first chip of a pass
  logic signed [15:0] acc_i, acc_q;

  always_ff @(posedge gclk_acc) begin
    if (acc_valid) begin
      acc_i <= (acc_first ? 16'sd0 : acc_i) + 16'(product_i);
      acc_q <= (acc_first ? 16'sd0 : acc_q) + 16'(product_q);
    end
  end

  always_ff @(posedge gclk_res) begin
    if (res_load) begin
      res_i <= acc_i;
      res_q <= acc_q;
    end
  end

endmodule
