// Reset distribution on a global clock network
module tech_reset_tree (
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_global;

  // The global carries the reset active high. Synthesis folds the inversion below into the
  // active-low reset of each flop, so the slices' LSR inputs take the global with no LUT between,
  // which nextpnr needs to route every load from the global wire of its tile.
  DCCA u_global (
    .CLKI(~rst_n_in),
    .CE  (1'b1),
    .CLKO(rst_global)
  );

  assign rst_n_out = ~rst_global;

endmodule
