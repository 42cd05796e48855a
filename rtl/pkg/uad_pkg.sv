// Shared constants of the uplink access detector
package uad_pkg;

  localparam int ANT = 8;
  localparam int CAR = 3;
  localparam int CODES = 8;
  localparam int CHIPS = 128;
  localparam logic [31:0] IDLE_WORD = 32'h1ACF_FC1D;
  localparam int SAMPLES_PER_SUBFRAME = 25600;
  localparam int CHIPS_PER_SUBFRAME = 6400;
  localparam int UPPTS_END_CHIP = 1216;

  // Reset values of the resolver settings that the Monte Carlo calibration may still move
  localparam logic [2:0] EXCESS_WINDOWS_RESET = 3'd3;
  localparam logic [8:0] GUARD_SHARE_RESET = 9'd160;
  // Pair bounds: 64 lag bins of 8 positions, four bins to a host word
  localparam int BOUND_WORDS = 16;
  localparam logic FLOOR_MODE_RESET = 1'b1;
  localparam logic [8:0] FLOOR_FALL_RESET = 9'd192;
  localparam logic [8:0] MULTIPATH_WINDOW_RESET = 9'd40;

endpackage
