// Reset distribution, a plain net
module tech_reset_tree (
  input  logic rst_n_in,
  output logic rst_n_out
);

  assign rst_n_out = rst_n_in;

endmodule
