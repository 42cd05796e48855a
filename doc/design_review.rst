Design review
=============

Rows R1 to R11 are the faults found in the plan before design work, each shown with a concrete failing case.
Rows R12 to R16 come from a second pass over the plan against the requirements, and later rows are faults that directed runs found in the design itself.
Each row gives the failing case, the fix that went into the specification, and the test or run that covers it, named as in the repository.
Top cases are the scenarios in ``tests/cases/top`` run by ``make tb-short`` (and ``make tb-full`` for full_load), and the other names are make targets.
Where a row is still open or its target is missed, the README lists it among the known issues.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 22 22 20

   * - finding
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - Six multipliers per antenna are exactly full (307.2 M multiplies/s needed and available), so with the link clock 200 ppm fast the backlog grows about 5 samples per subframe and the link FIFO overflows within tens of milliseconds.
     - Eight multipliers per antenna (75 % busy at +200 ppm), mixer from LUT constant multipliers, elastic input buffer with an overflow flag that invalidates the antenna's next window.
     - Top cases r1_link_fast and r1_link_slow (40 subframes at +-200 ppm, backlog bounded, overflow forced once); chan-test at +-200 ppm.
     - passes in CI (largest backlog 1 sample over 40 subframes each way)
   * - R2
     - serious
     - W = 141 needs 216,576 cycles, 84.6 % of a subframe at 51.2 MHz, before any pass overhead.
     - Back-to-back passes with at most one cycle per boundary; the wider window moves the core clock to 56.32 MHz (76.9 %); every unit timed alone at 75 MHz.
     - Top case full_load (make tb-full) at W = 128; corr-test cycle count; the W = 141 run comes with the wider window.
     - met at W = 128: 196,659 correlation cycles of 204,800 (make tb-full); W = 141 not built
   * - R3
     - moderate
     - A 9-bit sample of -256 with an all -1 code sums to 32,768 and wraps the 16-bit accumulator.
     - Channelizer output saturated symmetrically to +-255, so the largest sum is 32,640.
     - Top case r3_railed; cmodel-test and corr-test railed checks.
     - passes in CI
   * - R4
     - serious
     - A soft reset as the 20th command of a 16-deep FIFO resets only the core read pointer, so commands 0 to 3, the soft reset among them, replay forever.
     - Every CDC FIFO clears both pointers through a four-phase handshake on their own clocks; a core reset flushes queued commands.
     - Top cases r4_core_reset, r4_group_reset, r4_usb_reset and r4_soft_reset_burst; usb-test; link-test.
     - passes in CI
   * - R5
     - serious
     - One strong access makes ghosts on the other codes (0.16 false alarms per subframe on another code at -6 dB), because cross-correlation leakage is the same on every antenna.
     - Threshold against the larger of the running floor and the code's current level, plus a carrier leakage guard; the near-far limit is stated.
     - make montecarlo, ghost runs beside one access from -12 to +10 dB.
     - met in the model: accepted ghosts at most 5.7e-4 per code, collided ghosts 0, from -12 to +10 dB (Monte Carlo record)
   * - R6
     - serious
     - After reset the floor is 0 and stays 0; after a group rejoins, the restart censors against a stale floor and false alarms reach 4 % per code.
     - The level is censored against the code's own profile mean, so a restart needs no earlier state.
     - make montecarlo, the eight reports after a reset, a rejoin and a 6 dB noise step.
     - met in the model: at most 7.5e-4 per code in any of the eight reports after each event (Monte Carlo record)
   * - R7
     - serious
     - On Case 3 at -12 dB a one-position peak detects 97.7 % and times 82 % within a quarter chip.
     - Detection on a sliding energy window, timing from the earliest position reaching a fraction of the window's peak.
     - make montecarlo, Case 1 and Case 3 bars.
     - Case 1 met; Case 3 detection met (99.16 %), Case 3 timing missed (94.89 % against 95 %), listed in the README
   * - R8
     - moderate
     - Raw trace is 60 Mwords/s against 51.2 Mwords/s for a 32-bit path at 51.2 MHz, so 15 % of raw words are lost.
     - 64-bit trace path in the core.
     - Raw capture at full link rate with a per-link word count and sequence check, written with trace capture.
     - not built
   * - R9
     - moderate
     - Unrounded beam sums need 3 to 4 multipliers per square and a 73-bit metric, 27 block RAMs for the profile.
     - Beam rounded to 18 bits per rail, 40-bit metric stored as 36 bits, the same in the model.
     - Top case r9_full_scale; resolve-test full-scale weights; cmodel-test combiner checks.
     - passes in CI
   * - R10
     - moderate
     - An SDRAM reset during a 4096-word trace read leaves the bridge waiting mid-packet and blocks register reads.
     - Every accepted burst closes at its stated length with marked error words.
     - usb-test checks the length and padding of trace-read replies; the SDRAM reset mid-burst is written with the controller.
     - partly built
   * - R11
     - moderate
     - A commit applied at the next window start, moving the window from 2800 to 2600, loses window n.
     - Capture settings take effect at the subframe start.
     - Top case r11_window_move; cmodel-test window moves.
     - passes in CI
   * - R12
     - serious
     - With the mixer phase from a free-running counter, a group that rejoins eight samples off is 180 degrees out on the outer carriers, and a one-beam sum cancels a broadside access.
     - Mixer phase and decimation parity come from the sample count since that antenna's own SF, in RTL and model.
     - Top case rejoin_coherent; cmodel-test rejoin phase; chan-test restarted stream.
     - passes in CI
   * - R13
     - serious
     - A group that returns early in subframe n still holds window n - 1, which is correlated again on four antennas and reported as a new access.
     - A window is valid only if the antenna was FRAMED from this subframe's SF to its last sample; the antenna mask is latched at processing start and kept through reporting.
     - Top case rejoin_stale; cmodel-test stale window.
     - passes in CI
   * - R14
     - serious
     - Clearing the running side of a CDC FIFO asynchronously on a core soft reset lets the USB bridge sample its empty flag and pointers as they change.
     - The reset handshake of the specification's Cross-domain FIFO reset section, model-checked before the RTL.
     - make model (Rumur); link-test cases rd_reset_write_at_reopen and wr_double_reset; usb-test core reset during a reply; top case soft_reset_reply.
     - model passes (make model, outside CI); unit and top cases pass in CI
   * - R15
     - serious
     - Correlation of subframe n runs into subframe n + 1, so a commit at the subframe start changes codes and thresholds while n is still being processed.
     - Capture settings switch at the subframe start and processing settings at the processing start of the same subframe.
     - regs-test copies; cmodel-test commit timing; top case full_load.
     - passes in CI; the full-length case passes outside CI
   * - R16
     - moderate
     - Host writes made after a commit, before it takes effect, enter the committed configuration with half of the next one.
     - Shadow writes and commits are refused with status 1 while a commit is armed or captured; a captured commit with no link running completes when processing is idle.
     - Top cases refusals, armed_all_links_down and captured_no_links; regs-test.
     - passes in CI
   * - R17
     - serious
     - A window at the largest start ends two samples before the next SF, and the pipeline latency credits it to the next subframe (RTL and model disagree).
     - Window start limited to 12800 - NWIN - 16.
     - Top case late_window_start; chan-test and regs-test at the limit.
     - passes in CI
   * - R18
     - moderate
     - A forced overflow mark was used up by an invalid window of a PENDING antenna in the RTL but not in the model.
     - Only a window framed from its SF to its last sample clears the mark.
     - Top case overflow_mark_pending; chan-test.
     - passes in CI
   * - R19
     - moderate
     - One strong access makes the other codes report collided ghosts from 0 dB up (0.50 per code at +10 dB), because the leakage guard looked only at accepted codes.
     - The leakage guard applies to collided codes as well.
     - make montecarlo ghost runs; resolve-test and cmodel-test guard checks.
     - met in the model and passes in CI
   * - R20
     - low
     - Floor restart flags of a code that was not processed were dropped, so a code changed while disabled kept a stale floor.
     - Restart flags are kept until the code is next processed; B changes are compared on the effective value.
     - regs-test and cmodel-test restart checks.
     - passes in CI
   * - R21
     - low
     - A core reset while a link clock was stopped reported the clock present for 64 cycles and raised the clock-loss event again.
     - Only the board reset clears the lost-clock state.
     - link-test case core_reset_clock_stop.
     - passes in CI
   * - R22
     - low
     - CONTROL with SOFT_RESET and a group bit reset the group in the RTL but not in the model.
     - The soft reset wins and the group bits of that write are ignored.
     - Top case soft_reset_with_group_bit; regs-test.
     - passes in CI
