// Code bank of the correlator array: host shadow and the active copy read by the lanes.
// The shadow holds the register words {carrier, code, word} and is the only copy the host touches.
// A copy walks the 192 shadow words in order, compares each with the active word it replaces
// and writes it into the active RAM of its code column, so one active read gives a 16-chip word
// of every code in a group.
module uad_corr_code_bank #(
  parameter int COLS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  code_we,
  input  logic [7:0]            code_addr,
  input  logic [31:0]           code_wdata,
  output logic [31:0]           code_rdata,

  input  logic                  copy_go,
  output logic                  copy_done,
  output logic [2:0][7:0]       code_changed,

  input  logic                  rd_en,
  input  logic [1:0]            rd_carrier,
  input  logic [2:0]            rd_group,
  input  logic [2:0]            rd_word,
  output logic [COLS-1:0][31:0] rd_data
);

  localparam int GROUPS = 8 / COLS;
  localparam int WORDS = 3 * 8 * 8;
  localparam int ACTIVE_DEPTH = 3 * GROUPS * 8;
  localparam int ACTIVE_AW = $clog2(ACTIVE_DEPTH);

  function automatic logic [ACTIVE_AW-1:0] active_index(input logic [1:0] carrier,
                                                        input int unsigned group,
                                                        input logic [2:0] word);
    return ACTIVE_AW'((int'(carrier) * GROUPS + group) * 8 + int'(word));
  endfunction

  // Shadow words never written since reset read as zero, as the register reset value says
  logic [WORDS-1:0] shadow_written;
  logic             host_valid;
  logic [31:0]      host_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_written <= '0;
      host_valid     <= 1'b0;
    end else begin
      if (code_we && code_addr < 8'(WORDS)) shadow_written[code_addr] <= 1'b1;
      host_valid <= code_addr < 8'(WORDS) && shadow_written[code_addr];
    end
  end

  // Copy sequence: read, fetch, then compare and write
  logic       copy_busy, copy_read, copy_fetch, copy_write, copy_finish;
  logic [7:0] copy_addr, fetch_addr, write_addr;
  logic       copy_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy    <= 1'b0;
      copy_read    <= 1'b0;
      copy_fetch   <= 1'b0;
      copy_write   <= 1'b0;
      copy_finish  <= 1'b0;
      copy_done    <= 1'b0;
      copy_addr    <= '0;
    end else begin
      copy_done   <= copy_finish;
      copy_finish <= copy_write && write_addr == 8'(WORDS - 1);
      copy_write  <= copy_fetch;
      copy_fetch  <= copy_read;

      if (copy_go) begin
        copy_busy <= 1'b1;
        copy_read <= 1'b1;
        copy_addr <= '0;
      end else if (copy_read) begin
        copy_addr <= copy_addr + 8'd1;
        if (copy_addr == 8'(WORDS - 1)) copy_read <= 1'b0;
      end
      if (copy_finish) copy_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= fetch_addr;
    fetch_addr <= copy_addr;
    if (copy_read) copy_written <= shadow_written[copy_addr];
  end

  // Shadow RAM
  logic [31:0] shadow_rdata;

  tech_ram_dp #(.DEPTH(256), .WIDTH(32)) u_shadow (
    .clk_a(clk), .en_a(1'b1), .we_a(code_we && code_addr < 8'(WORDS)), .addr_a(code_addr),
    .wdata_a(code_wdata), .rdata_a(host_rdata),
    .clk_b(clk), .en_b(copy_read), .we_b(1'b0), .addr_b(copy_addr), .wdata_b('0),
    .rdata_b(shadow_rdata)
  );

  assign code_rdata = host_valid ? host_rdata : 32'd0;

  // Active RAMs, one per code column
  logic                  active_loaded;
  logic [ACTIVE_AW-1:0]  active_raddr, active_waddr;
  logic [COLS-1:0][31:0] active_rdata;
  logic [31:0]           new_word, old_word;
  int unsigned           fetch_code, write_code;

  assign fetch_code   = int'(fetch_addr[5:3]);
  assign write_code   = int'(write_addr[5:3]);
  assign active_raddr = copy_busy ? active_index(copy_addr[7:6], int'(copy_addr[5:3]) / COLS, copy_addr[2:0])
                                  : active_index(rd_carrier, int'(rd_group), rd_word);
  assign active_waddr = active_index(write_addr[7:6], write_code / COLS, write_addr[2:0]);

  // Block RAM outputs are slow, so both words are registered before the compare
  always_ff @(posedge clk) begin
    if (copy_fetch) begin
      new_word <= copy_written ? shadow_rdata : 32'd0;
      old_word <= active_loaded ? active_rdata[fetch_code % COLS] : 32'd0;
    end
  end

  for (genvar col = 0; col < COLS; col++) begin : g_active
    tech_ram_sdp #(.DEPTH(ACTIVE_DEPTH), .WIDTH(32)) u_active (
      .clk_w(clk), .we(copy_write && write_code % COLS == col), .waddr(active_waddr), .wdata(new_word),
      .clk_r(clk), .en_r(copy_read || rd_en), .raddr(active_raddr), .rdata(active_rdata[col])
    );

    assign rd_data[col] = active_loaded ? active_rdata[col] : 32'd0;
  end

  // Changed codes, against the active copy before this one (all zero after reset)
  logic [2:0][7:0] changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed       <= '0;
      code_changed  <= '0;
      active_loaded <= 1'b0;
    end else begin
      if (copy_go) changed <= '0;
      else if (copy_write && new_word != old_word) changed[write_addr[7:6]][write_addr[5:3]] <= 1'b1;

      if (copy_finish) begin
        code_changed  <= changed;
        active_loaded <= 1'b1;
      end
    end
  end

endmodule
