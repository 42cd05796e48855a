// SDRAM status snapshot into the core domain.
// The SDRAM side keeps the newest snapshot and sends a copy whenever the previous transfer has
// been answered, so the core always holds a recent, coherent one. A transfer is a toggle
// request and a toggle answer, with the copy held still from the request until the answer.
// The top two bits are the epoch of the record crossing, and the core takes only copies of its
// own epoch.
module uad_trace_snapshot #(
  parameter int WIDTH = 94
) (
  input  logic             rst_board_n,

  input  logic             clk_sdram,
  input  logic             rst_sdram_n,
  input  logic             sdram_open,
  input  logic             snap_valid,
  input  logic [WIDTH-1:0] snap_data,

  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             core_accept,
  input  logic [1:0]       core_epoch,
  output logic [WIDTH-1:0] core_data
);

  logic answer;

  // SDRAM side
  logic             sdram_local_n;
  logic             newest_ready;
  logic [1:0]       newest_epoch;
  logic [WIDTH-3:1] newest_rest;
  logic [WIDTH-1:0] held;
  logic             request;
  logic             answer_seen;

  logic             board_sdram_n;

  tech_reset_sync u_board_sdram (.clk(clk_sdram), .rst_n_in(rst_board_n), .rst_n_out(board_sdram_n));
  tech_reset_sync u_sdram_reset (.clk(clk_sdram), .rst_n_in(rst_sdram_n), .rst_n_out(sdram_local_n));

  // Input register. The open flag and the reports come from the SDRAM region, and without it
  // the flag ran through this block's logic and back across the device in one SDRAM cycle.
  // All three inputs take the same cycle, so the newest copy follows them one cycle later and
  // in the same order. An SDRAM reset (and so a board reset) clears the open flag at once,
  // as it closes the record crossing at once.
  logic             open_seen;
  logic             snap_seen;
  logic [WIDTH-1:0] snap_word;

  always_ff @(posedge clk_sdram or negedge sdram_local_n) begin
    if (!sdram_local_n) begin
      open_seen <= 1'b0;
      snap_seen <= 1'b0;
    end else begin
      open_seen <= sdram_open;
      snap_seen <= snap_valid;
    end
  end

  always_ff @(posedge clk_sdram) begin
    if (snap_valid) snap_word <= snap_data;
  end

  // Bit 0 is the ready flag, which an SDRAM reset clears, so that a copy taken in reset never
  // reports the memory as ready. The other fields keep the last report.
  always_ff @(posedge clk_sdram or negedge sdram_local_n) begin
    if (!sdram_local_n) newest_ready <= 1'b0;
    else if (snap_seen) newest_ready <= snap_word[0];
  end

  // The epoch clears as the record crossing closes, so that no copy taken after the closing
  // names the epoch before it
  always_ff @(posedge clk_sdram or negedge board_sdram_n) begin
    if (!board_sdram_n)  newest_epoch <= '0;
    else if (!open_seen) newest_epoch <= '0;
    else if (snap_seen)  newest_epoch <= snap_word[WIDTH-1:WIDTH-2];
  end

  always_ff @(posedge clk_sdram or negedge board_sdram_n) begin
    if (!board_sdram_n) newest_rest <= '0;
    else if (snap_seen) newest_rest <= snap_word[WIDTH-3:1];
  end

  tech_sync u_answer_sync (.clk(clk_sdram), .rst_n(board_sdram_n), .d(answer), .q(answer_seen));

  // The request and the held copy run on the board reset only, because a transfer in flight
  // must finish with its data still when either side is reset
  always_ff @(posedge clk_sdram or negedge board_sdram_n) begin
    if (!board_sdram_n) begin
      request <= 1'b0;
      held    <= '0;
    end else if (answer_seen == request) begin
      request <= !request;
      held    <= {newest_epoch, newest_rest, newest_ready};
    end
  end

  // Core side
  logic board_core_n;
  logic request_seen;
  logic core_update;

  tech_reset_sync u_board_core (.clk(clk_core), .rst_n_in(rst_board_n), .rst_n_out(board_core_n));

  tech_sync u_request_sync (.clk(clk_core), .rst_n(board_core_n), .d(request), .q(request_seen));

  always_ff @(posedge clk_core or negedge board_core_n) begin
    if (!board_core_n) answer <= 1'b0;
    else              answer <= request_seen;
  end

  assign core_update = request_seen != answer && core_accept && held[WIDTH-1:WIDTH-2] == core_epoch;

  // While the core does not accept, its ready copy reads zero, so that a report from before a
  // closed period cannot show the memory as ready after it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)       core_data    <= '0;
    else if (!core_accept) core_data[0] <= 1'b0;
    else if (core_update)  core_data    <= held;
  end

endmodule
