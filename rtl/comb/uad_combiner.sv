// Beamforming and noncoherent combiner
//
// Each result set from the correlator array is turned into one metric per code. For every code of the
// pass we step through the carrier's B beams, one beam per cycle, form conj(w) y over the eight
// antennas, round each rail to 18 bits, square, and sum the squares over the beams. The weights used
// here are an active copy in LUT RAM, loaded from the host's shadow bank by a copy request.
module uad_combiner #(
  parameter int COLS = 4
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,

  input  logic                       res_valid,
  input  logic [1:0]                 res_carrier,
  input  logic [2:0]                 res_group,
  input  logic [9:0]                 res_pos,
  input  logic                       res_last,
  input  logic [COLS-1:0][7:0][15:0] res_i,
  input  logic [COLS-1:0][7:0][15:0] res_q,

  input  logic [7:0]                 antenna_mask,
  input  logic [2:0][3:0]            beams,

  input  logic                       wt_we,
  input  logic [7:0]                 wt_addr,
  input  logic [31:0]                wt_wdata,
  output logic [31:0]                wt_rdata,
  input  logic                       wt_copy_start,
  output logic                       wt_copy_done,
  output logic [2:0]                 weights_changed,

  output logic                       met_valid,
  output logic [1:0]                 met_carrier,
  output logic [2:0]                 met_code,
  output logic [9:0]                 met_pos,
  output logic [35:0]                met_value,
  output logic                       met_last
);

  localparam int ANT = 8;
  localparam int COL_W = (COLS > 1) ? $clog2(COLS) : 1;
  localparam int DEPTH = 9;

  // Reset value of weight word {carrier, beam, antenna}: unit vector on antenna == beam
  function automatic logic [31:0] default_weight(input logic [2:0] beam, input logic [2:0] antenna);
    return (beam == antenna) ? 32'h7FFF_0000 : 32'h0;
  endfunction

  function automatic logic [3:0] beam_count(input logic [3:0] value);
    if (value == 0) return 4'd1;
    if (value > 8) return 4'd8;
    return value;
  endfunction

  // Shadow bank
  logic [255:0] shadow_written;
  logic         host_written;
  logic [5:0]   host_addr;
  logic [31:0]  host_rdata;
  logic         copy_read;
  logic [7:0]   copy_index;
  logic [31:0]  copy_rdata;

  tech_ram_dp #(.DEPTH(256), .WIDTH(32)) u_shadow (
    .clk_a   (clk_core),
    .en_a    (1'b1),
    .we_a    (wt_we),
    .addr_a  (wt_addr),
    .wdata_a (wt_wdata),
    .rdata_a (host_rdata),
    .clk_b   (clk_core),
    .en_b    (copy_read),
    .we_b    (1'b0),
    .addr_b  (copy_index),
    .wdata_b (32'h0),
    .rdata_b (copy_rdata)
  );

  // A word that was never written since reset reads back as its reset value, so the bank needs no
  // initialization pass after reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_written <= '0;
      host_written   <= 1'b0;
    end else begin
      host_written <= shadow_written[wt_addr];
      if (wt_we) shadow_written[wt_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) host_addr <= wt_addr[5:0];

  assign wt_rdata = host_written ? host_rdata : default_weight(host_addr[5:3], host_addr[2:0]);

  // Copy shadow to active
  logic        copy_check;
  logic [7:0]  check_index;
  logic        check_written;
  logic        check_end;
  logic        compare_valid;
  logic [1:0]  compare_carrier;
  logic [31:0] compare_copy;
  logic [31:0] compare_active;
  logic        compare_end;
  logic        copy_finish;
  logic [2:0]  changed_run;
  logic [31:0] active_loaded;
  logic [31:0] copy_value;
  logic [31:0] active_value;
  logic [4:0]  issue_row;
  logic [4:0]  active_raddr;
  logic [31:0] active_rdata [ANT];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_read       <= 1'b0;
      copy_index      <= '0;
      copy_check      <= 1'b0;
      check_end       <= 1'b0;
      compare_valid   <= 1'b0;
      compare_end     <= 1'b0;
      copy_finish     <= 1'b0;
      changed_run     <= '0;
      active_loaded   <= '0;
      weights_changed <= '0;
      wt_copy_done    <= 1'b0;
    end else begin
      wt_copy_done <= 1'b0;

      if (wt_copy_start) begin
        copy_read   <= 1'b1;
        copy_index  <= '0;
        changed_run <= '0;
      end else if (copy_read) begin
        copy_index <= copy_index + 1'b1;
        if (copy_index == 8'd191) copy_read <= 1'b0;
      end

      copy_check <= copy_read;
      check_end  <= copy_read && copy_index == 8'd191;

      if (copy_check && check_index[2:0] == 3'd7) active_loaded[check_index[7:3]] <= 1'b1;

      compare_valid <= copy_check;
      compare_end   <= check_end;
      if (compare_valid && compare_copy != compare_active) changed_run[compare_carrier] <= 1'b1;

      // The done pulse waits for the compare of word 191, or a change in that word alone is lost
      copy_finish <= compare_end;
      if (copy_finish) begin
        wt_copy_done    <= 1'b1;
        weights_changed <= changed_run;
      end
    end
  end

  // The active word is read in the check cycle, with the write of the same word, and compared
  // a cycle later, so that the LUT RAM read and the 32-bit compare are split by a register
  always_ff @(posedge clk_core) begin
    check_index     <= copy_index;
    check_written   <= shadow_written[copy_index];
    compare_carrier <= check_index[7:6];
    compare_copy    <= copy_value;
    compare_active  <= active_value;
  end

`ifndef SYNTHESIS
  // Host writes against the settings copy, from its start to its done pulse
  always @(posedge clk_core or negedge rst_core_n) begin
    if (rst_core_n) begin
      assert (!(wt_we && (wt_copy_start || copy_read || copy_check || compare_valid || copy_finish || wt_copy_done)))
        else $error("FAIL assert: weight 0x%02x written during a settings copy", wt_addr);
    end
  end
`endif

  assign copy_value = check_written ? copy_rdata : default_weight(check_index[5:3], check_index[2:0]);
  assign active_value = active_loaded[check_index[7:3]] ? active_rdata[check_index[2:0]]
                                                        : default_weight(check_index[5:3], check_index[2:0]);

  // Active weights, one LUT RAM per antenna. The copy uses the read port, so a copy must never
  // overlap a pass, which the sequencer guarantees by copying before correlation starts.
  assign active_raddr = copy_check ? check_index[7:3] : issue_row;

  for (genvar a = 0; a < ANT; a++) begin : g_active
    tech_lutram #(.DEPTH(32), .WIDTH(32)) u_active (
      .clk   (clk_core),
      .we    (copy_check && check_index[2:0] == 3'(a)),
      .waddr (check_index[7:3]),
      .wdata (copy_value),
      .raddr (active_raddr),
      .rdata (active_rdata[a])
    );
  end

  // Beam sequencer
  logic             run;
  logic [COL_W-1:0] column;
  logic [2:0]       beam;
  logic [3:0]       beams_in_use;
  logic [1:0]       pass_carrier;
  logic [2:0]       pass_group;
  logic [9:0]       pass_pos;
  logic             pass_last;
  logic             issue_last_beam;
  logic             issue_last_column;

  assign issue_last_beam   = 4'(beam) == beams_in_use - 1'b1;
  assign issue_last_column = int'(column) == COLS - 1;
  assign issue_row         = {pass_carrier, beam};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run          <= 1'b0;
      column       <= '0;
      beam         <= '0;
      beams_in_use <= 4'd1;
    end else if (res_valid) begin
      run          <= 1'b1;
      column       <= '0;
      beam         <= '0;
      beams_in_use <= beam_count(beams[res_carrier]);
    end else if (run) begin
      if (issue_last_beam) begin
        beam <= '0;
        if (issue_last_column) run <= 1'b0;
        else column <= column + 1'b1;
      end else begin
        beam <= beam + 1'b1;
      end
    end
  end

  // Pass tags are loaded with run and read only while it is set
  always_ff @(posedge clk_core) begin
    if (res_valid) begin
      pass_carrier <= res_carrier;
      pass_group   <= res_group;
      pass_pos     <= res_pos;
      pass_last    <= res_last;
    end
  end

  // Control pipeline
  typedef struct packed {
    logic       first;
    logic       last_beam;
    logic [1:0] carrier;
    logic [2:0] code;
    logic [9:0] pos;
    logic       group_end;
  } control_t;

  logic [DEPTH-1:0] control_valid;
  control_t         issue_control;
  control_t         control [DEPTH];

  always_comb begin
    issue_control.first     = beam == 0;
    issue_control.last_beam = issue_last_beam;
    issue_control.carrier   = pass_carrier;
    issue_control.code      = 3'(int'(pass_group) * COLS + int'(column));
    issue_control.pos       = pass_pos;
    issue_control.group_end = pass_last && issue_last_column;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) control_valid <= '0;
    else             control_valid <= {control_valid[DEPTH-2:0], run};
  end

  always_ff @(posedge clk_core) begin
    control[0] <= issue_control;
    for (int i = 1; i < DEPTH; i++) control[i] <= control[i-1];
  end

  // Weights and samples
  // Lanes are read through flat copies because Icarus cannot index a multi-dimensional packed array
  // with a variable
  logic [COLS*128-1:0] lanes_i, lanes_q;
  logic [31:0]         issue_weight [ANT];
  logic [15:0]         w_i [ANT];
  logic [15:0]         w_q [ANT];
  logic [15:0]         y_i [ANT];
  logic [15:0]         y_q [ANT];

  assign lanes_i = res_i;
  assign lanes_q = res_q;

  always_comb begin
    for (int a = 0; a < ANT; a++) begin
      if (!antenna_mask[a]) issue_weight[a] = '0;
      else if (active_loaded[issue_row]) issue_weight[a] = active_rdata[a];
      else issue_weight[a] = default_weight(beam, 3'(a));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < ANT; a++) begin
      w_i[a] <= issue_weight[a][31:16];
      w_q[a] <= issue_weight[a][15:0];
      y_i[a] <= lanes_i[(int'(column) * ANT + a) * 16 +: 16];
      y_q[a] <= lanes_q[(int'(column) * ANT + a) * 16 +: 16];
    end
  end

  // Products
  logic signed [31:0] p_ii [ANT];
  logic signed [31:0] p_qq [ANT];
  logic signed [31:0] p_iq [ANT];
  logic signed [31:0] p_qi [ANT];

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < ANT; a++) begin
      p_ii[a] <= $signed(w_i[a]) * $signed(y_i[a]);
      p_qq[a] <= $signed(w_q[a]) * $signed(y_q[a]);
      p_iq[a] <= $signed(w_i[a]) * $signed(y_q[a]);
      p_qi[a] <= $signed(w_q[a]) * $signed(y_i[a]);
    end
  end

  // Antenna sums
  logic signed [32:0] term_i [ANT];
  logic signed [32:0] term_q [ANT];
  logic signed [33:0] pair_i [4];
  logic signed [33:0] pair_q [4];
  logic signed [34:0] quad_i [2];
  logic signed [34:0] quad_q [2];
  logic signed [35:0] sum_i, sum_q;

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < ANT; a++) begin
      term_i[a] <= 33'(p_ii[a]) + 33'(p_qq[a]);
      term_q[a] <= 33'(p_iq[a]) - 33'(p_qi[a]);
    end
    for (int i = 0; i < 4; i++) begin
      pair_i[i] <= 34'(term_i[2*i]) + 34'(term_i[2*i+1]);
      pair_q[i] <= 34'(term_q[2*i]) + 34'(term_q[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_i[i] <= 35'(pair_i[2*i]) + 35'(pair_i[2*i+1]);
      quad_q[i] <= 35'(pair_q[2*i]) + 35'(pair_q[2*i+1]);
    end
    sum_i <= 36'(quad_i[0]) + 36'(quad_i[1]);
    sum_q <= 36'(quad_q[0]) + 36'(quad_q[1]);
  end

  // Round to 18 bits
  logic signed [17:0] rail_i, rail_q;

  always_ff @(posedge clk_core) begin
    rail_i <= 18'((sum_i + 36'sd131072) >>> 18);
    rail_q <= 18'((sum_q + 36'sd131072) >>> 18);
  end

  // Magnitude
  logic signed [35:0] square_i, square_q;
  logic [39:0]        magnitude;

  always_ff @(posedge clk_core) begin
    square_i  <= rail_i * rail_i;
    square_q  <= rail_q * rail_q;
    magnitude <= 40'(unsigned'(square_i)) + 40'(unsigned'(square_q));
  end

  // Beam sum and output
  logic        output_valid;
  control_t    output_control;
  logic [39:0] beam_sum;
  logic [39:0] beam_total;

  assign output_valid   = control_valid[DEPTH-1];
  assign output_control = control[DEPTH-1];
  assign beam_total     = (output_control.first ? 40'd0 : beam_sum) + magnitude;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      met_valid <= 1'b0;
      met_last  <= 1'b0;
    end else begin
      met_valid <= output_valid && output_control.last_beam;
      met_last  <= output_valid && output_control.last_beam && output_control.group_end;
    end
  end

  // The first beam of every code restarts the sum, so a reset in mid-code needs no clear
  always_ff @(posedge clk_core) begin
    if (output_valid) begin
      beam_sum <= beam_total;
      if (output_control.last_beam) begin
        met_carrier <= output_control.carrier;
        met_code    <= output_control.code;
        met_pos     <= output_control.pos;
        met_value   <= beam_total[39:4];
      end
    end
  end

endmodule
