// Reset synchronizer, asynchronous assert and synchronous release
module tech_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) stage <= 2'b00;
    else           stage <= {stage[0], 1'b1};
  end

  assign rst_n_out = stage[1];

endmodule
