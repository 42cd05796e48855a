// ECP5 clock generation from the 10 MHz board reference
//
// PLL A makes the 100 MHz SDRAM clock. The 56.32 MHz core clock needs a cascade, because no
// phase detector of 3.125 MHz or more divides it from 10 MHz. PLL B makes 80 MHz, and PLL C
// divides that by 25 and closes its loop through CLKOS to reach 17.6 times 3.2 MHz.
module uad_fpga_clocks (
  input  logic clk_ref,
  output logic clk_sdram,
  output logic clk_core,
  output logic sdram_locked,
  output logic core_locked
);

  // PLL A: 10 MHz / 1 x 10 = 100 MHz, VCO 100 x 6 = 600 MHz. Read data is captured on clk_sdram
  // itself, because an I/O cell clocks the input and output registers of a pin from one clock.
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "10" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (10),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0)
  ) u_pll_sdram (
    .CLKI        (clk_ref),
    .CLKFB       (clk_sdram),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_sdram),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (sdram_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // PLL B: 10 MHz / 1 x 8 = 80 MHz, VCO 80 x 8 = 640 MHz
  logic clk_mid;
  logic mid_locked;
  logic core_pll_locked;

  (* FREQUENCY_PIN_CLKI = "10" *)
  (* FREQUENCY_PIN_CLKOP = "80" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (8),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (8),
    .CLKOP_CPHASE    (7),
    .CLKOP_FPHASE    (0)
  ) u_pll_mid (
    .CLKI        (clk_ref),
    .CLKFB       (clk_mid),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_mid),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (mid_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // PLL C: 80 MHz / 25 = 3.2 MHz phase detector, VCO 3.2 x 16 x 11 = 563.2 MHz, CLKOP 563.2 / 10
  // = 56.32 MHz. The loop closes through CLKOS (51.2 MHz) on the internal path, because the
  // external feedback paths leave no bits in the PLL tile and the bitstream read-back could not
  // tell this build from one fed back from CLKOP. It is held in reset until PLL B locks, so that
  // it never trains on a drifting input.
  logic core_feedback;

  (* FREQUENCY_PIN_CLKI = "80" *)
  (* FREQUENCY_PIN_CLKOP = "56.32" *)
  (* FREQUENCY_PIN_CLKOS = "51.2" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (25),
    .CLKFB_DIV       (16),
    .FEEDBK_PATH     ("INT_OS"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (10),
    .CLKOP_CPHASE    (9),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (11),
    .CLKOS_CPHASE    (10),
    .CLKOS_FPHASE    (0)
  ) u_pll_core (
    .CLKI        (clk_mid),
    .CLKFB       (core_feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (~mid_locked),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_core),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (core_pll_locked),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    (core_feedback)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign core_locked = core_pll_locked & mid_locked;

endmodule
