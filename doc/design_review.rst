Design review
=============

Rows R1 to R11 are the faults found in the plan before design work, each shown with a concrete failing case.
Rows R12 to R16 come from a second pass over the plan against the requirements, and rows R17 to R22 are faults that directed runs found in the design itself.
Rows T1 to T4 are the faults found in the trace plan before trace capture was built, and rows T5 to T14 come from a review of the documents of the design as built (trace path, USB bridge pin registers and the report clock) by reviewers who had not worked on it.
Rows E1 to E10 come from the same kind of review of the resolver's changed detection rules (the leading-edge estimator with TIMING_OFFSET and the leakage guard with LEAKAGE_BOUND), each checked afterwards against the model.
Rows C1 to C5 come from a review of the closure plan against the FPGA notes, the place-and-route record, the crossing check and the installed place-and-route tools and cell libraries.
Rows W1 to W3 come from a review of the wider-window plan (W = 141 at 56.32 MHz) against the specification, the clock and reset plan, the FPGA notes, the place-and-route record and the PLL wrapper of release 1.0, with the RTL and the model searched for fixed cycle counts and the Trellis database's PLL tiles read.
Rows B1 to B5 come from a review of the plan for the busy cell and the silicon lane counts (the guard beside several strong codes, the floor after strong accesses, the core at other lane counts, the trial counts of the rate bars and the moment the bounds take effect) against the specification, the Monte Carlo record, the sequencer, the core, the top-level testbench and the full-load run of release 2.0.
Rows F1 to F6 come from a review of the plan for closure with room and the floor after interference ends (the floor rule, the narrowed pair-bound path, the reset distribution and the closure bars) against the specification, the Monte Carlo record, the place-and-route record and the release 3.0 run.
Rows H1 to H3 are faults that directed runs of the core at the host's side found in release 4.0 (a soft reset behind a trace burst, a commit that disables every carrier, and clock stops near a watch's loss limit).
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
     - Back-to-back passes with at most one cycle per boundary; the wider window moves the core clock to 56.32 MHz (76.9 %); every unit timed alone at 75.1 MHz.
     - Top case full_load (make tb-full), which fails on a load short of 3 x 2W x 2 x 128 taps; corr-test cycle count at both windows.
     - met at W = 141: 216,627 correlation cycles of 225,280 (make tb-full at cd0e02b), corr-test 216,585; release 1.0 at W = 128: 196,659 of 204,800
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
     - Every reset alone in mid-traffic, with an access in the first cycle after it ends: board reset (top case r4_board_reset), core reset pin (r4_core_reset, r4_core_reset_first), soft reset (r4_soft_reset_burst, r4_soft_reset_first, soft_reset_reply), host group reset (r4_group_reset, trace_group_reset_during_raw), group clock loss (rejoin_coherent, rejoin_stale, frames_group_stop), USB reset and USB clock loss (r4_usb_reset, r4_usb_reset_first, usb_clock_loss), SDRAM reset (trace_sdram_reset_read, trace_sdram_reset_capture), report clock reset (report-test); usb-test; link-test; trace-test reset cases.
     - passes in CI
   * - R5
     - serious
     - One strong access makes ghosts on the other codes (0.16 false alarms per subframe on another code at -6 dB), because cross-correlation leakage is the same on every antenna.
     - Threshold against the larger of the running floor and the code's current level, plus a carrier leakage guard with a per-code bound (LEAKAGE_BOUND) on the other detected codes' excess; the near-far limit is stated.
     - make montecarlo, ghost runs beside one access from -12 to +10 dB.
     - met in the model for one or two accesses: accepted ghosts at most 9.5e-5 per code beside one Case 3 access from -12 to +10 dB; three accesses and Case 2 are open (rows E1 and E2)
   * - R6
     - serious
     - After reset the floor is 0 and stays 0; after a group rejoins, the restart censors against a stale floor and false alarms reach 4 % per code.
     - The level is censored against the code's own profile mean, so a restart needs no earlier state.
     - make montecarlo, the eight reports after a reset, a rejoin and a 6 dB noise step.
     - met in the model: at most 7.5e-4 per code in any of the eight reports after each event (Monte Carlo record)
   * - R7
     - serious
     - On Case 3 at -12 dB a one-position peak detects 97.7 % and times 82 % within a quarter chip.
     - Detection on a sliding energy window; timing from the leading edge at TIMING_FRACTION of the way from the floor level E to the window peak, searched from two positions before the window, interpolated to 1/64 chip, with TIMING_OFFSET added before one rounding to T8.
     - make montecarlo, Case 1 and Case 3 bars, with held-out seeds and a second code bank in the Monte Carlo record; resolve-test and cmodel-test edge cases.
     - met: Case 3 detection 99.16 %, timing 95.56 % (95.14 to 95.95 %), Case 1 99.67 % and 99.70 % (make montecarlo in the release run at 07d9726, the same as at 0ac122e); the Case 3 timing margin is under a point, listed in the README
   * - R8
     - moderate
     - Raw trace is 60 Mwords/s against 51.2 Mwords/s for a 32-bit path at 51.2 MHz, so 15 % of raw words are lost.
     - 64-bit trace path in the core, records of two words of one link, blocks of one stream with a two-word header.
     - trace-full (100 ms of eight links at +200 ppm through the trace unit, the crossing, the controller and the SDRAM model, every word accounted for by link and index); trace-test raw; top cases trace_raw and trace_raw_100ms (make tb-trace-full).
     - met: 6,004,566 link words, none lost (trace-full in the release run at 07d9726); short cases pass in CI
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
     - usb-test (port closed after 0, 37 and 199 words, register reads behind); trace-test reset_sdram_read; top case trace_sdram_reset_read (SDRAM reset during a 4096-word read: 1,023 stored words, then 3,073 error words, and the next register read answered).
     - passes in CI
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
   * - T1
     - serious
     - One 32-bit tag per 64-bit record of two link words stores 96 bits per 64, so raw mode needs 360 MB/s (90 % of the 400 MB/s peak, against the 280 MB/s allowed) and 36,000,000 bytes for 100 ms, more than the 33,554,432 bytes of the part.
     - Blocks of 256 words with a two-word header and one stream per block, so the overhead is 2/256: 241.9 MB/s and 24.19 MB for 100 ms.
     - trace-full (100 ms of eight links at +200 ppm, read back and every word accounted for); trace-test raw and raw_slow; tb-trace-full (top case trace_raw_100ms, read back over USB); top case trace_raw.
     - met: 6,004,566 link words in 23,643 blocks at 241.9 MB/s, none lost (trace-full in the release run at 07d9726); short versions pass in CI
   * - T2
     - serious
     - A detection is known when its report is written, about 5 ms after its subframe start, so a capture started by the trigger never holds the UpPTS that fired it, and a link-fault trigger is late by the check-error count.
     - While armed the memory is written as a ring, and the trigger stops it after TRACE_POST blocks, recording its address and time.
     - trace-test trigger_detection, trigger_link_fault, trigger_lock_loss and ring_wrap; top cases trace_trigger_detection_raw, trace_trigger_detection_probe and trace_trigger_link_fault.
     - passes in CI
   * - T3
     - serious
     - The SDRAM clock left through an output DDR cell on the same edge and path as commands and data, so they changed at the part with its clock edge (hold near 0 ns against 0.8 ns).
     - Clock forwarded inverted, every command, address, DQM and data pin from an I/O cell output register, read data captured on clk_sdram in the pin's own I/O cell behind input delay taps, four cycles after the READ.
     - SDRAM I/O budget in the FPGA notes; sdram-model-test (command timing checks); trace-test wrong_phase (a capture point 4 ns off fails); both SDRAM testbenches refuse board delays that break tCMS or tCMH.
     - budget met with assumed board and I/O cell figures (2.5 ns setup and 3.2 ns hold at the part, 3.1 and 3.2 ns at capture); pin setup and hold are not simulated
   * - T4
     - serious
     - The FT232H outputs change 2.5 to 8.7 ns after CLKOUT at the bridge flops, which are clocked about 3.5 ns after it, so a byte can mix two bytes and TXE# seen in different cycles drops or repeats a reply byte.
     - Every USB pin in an I/O cell register, the inputs behind 127 delay taps, the protocol judged one cycle late, and a byte offered only when the previous offer's outcome is known (writes at most every second clock).
     - USB budget in the FPGA notes; usb-test (random TXE# and RXF# drops, 50 % on the clock after a byte); every top case through the FT245 host.
     - passes in CI; budget margins 7.67 ns setup and 1.0 ns hold at the inputs with assumed figures
   * - T5
     - serious
     - A snapshot of the SDRAM side taken before an ARM, or across an SDRAM or core reset, could end a new capture or show DONE while the SDRAM side still writes (first ARM after power-up, ARM after an SDRAM reset, ARM right after a core reset). A count of command records taken at the crossing did not close it, because an ARM taken one or two cycles before a snapshot was sampled was counted while the snapshot still showed the previous DONE.
     - The snapshot names the ARM that its state belongs to (epoch, armed flag, capture number), changed on the edge that decides the record. The writer drops its records and clears those fields while the record FIFO is closed, the core steps its epoch at every closing and takes only copies of its own epoch, and DONE only from one that names its last ARM. An SDRAM reset is taken from the FIFO closing and never from state 0.
     - trace-test status_first_arm, status_sdram_reset, status_core_reset, status_arm_phase (fails on the counting design) and status_reset_arm_waiting, with three planted faults of the new logic caught.
     - passes in CI; the epoch check itself is reached by no case (specification, Record crossing)
   * - T6
     - moderate
     - Two trace reads and an ARM in one packet: both reads get status 0, and the capture then overwrites the blocks that the first read returns and serves the second read while ARMED.
     - The bridge counts status-0 trace reads until their burst closes, and ARM is refused with status 1 while any is open. A burst on the bus outlives a core reset, which clears the count, so it also holds a level of its own until its last byte.
     - trace-test arm_during_read (failed before the fix); usb-test count checks; usb-test and top case trace_read_through_reset for a burst that outlives a core reset (both failed without the burst level); top case trace_reply_queued_reset for a core reset with a second status-0 reply still queued behind a running burst (the reply is dropped).
     - passes in CI
   * - T7
     - moderate
     - The USB reset was the board reset only, so a host that left in the middle of a command or reply met the old parser and serializer state in its next session, and a USB reset alone could not happen on the board.
     - A USB clock watch resets the bridge and the USB side of every crossing after 256 core cycles without CLKOUT, until the clock has run 256 cycles.
     - usb-test long stops inside a write, a reply and a trace read; top case usb_clock_loss; short stops resume in top cases usb_clock_stop_reply and usb_clock_stop_trace.
     - passes in CI; the 5 us limit is assumed (known issues)
   * - T8
     - moderate
     - The interface document still said the SDRAM controller was not built and the clock had a 180 degree capture copy, against the specification.
     - Documents rewritten to the design as built.
     - document change
     - fixed
   * - T9
     - low
     - The SDRAM testbenches delayed the forwarded clock by 4.5 ns but not the commands, which gives 0.5 ns of hold at the part against tCMH of 0.8 ns.
     - Commands, DQM and write data are delayed like the clock pin, and the bench refuses delays that break tCMS or tCMH.
     - trace-test (fails at start with the old delays); sdram-test.
     - passes in CI
   * - T10
     - low
     - TRACE_POST counted the trigger block in the block writer and not in the register description.
     - One rule: TRACE_POST blocks from TRACE_TRIG_ADDR on, the trigger block included.
     - sdram-test post-trigger count; no top case asserts the count.
     - documents fixed
   * - T11
     - low
     - The pre-trigger ring rule allowed 5 ms, but a report entry may come up to the deadline, 5.95 ms after its subframe start.
     - The ring must hold 5.95 ms before the trigger (176 blocks per link, 1,408 in raw mode) plus TRACE_POST.
     - top case trace_trigger_detection_raw (the capture holds the UpPTS).
     - documents fixed
   * - T12
     - low
     - The report clock budget assumed one register read per 9 bus bytes at 60 MB/s, while replies move at 30 MB/s.
     - Figure corrected to 15 USB clocks per read, 12.8 core cycles; the conclusion holds.
     - report-test
     - documents fixed
   * - T13
     - low
     - The link-event time field saturated at 262,143 core cycles, short of a subframe at 56.32 MHz (281,600).
     - Field widened to 19 bits and the sample divisor stated as the core clock over 5.12 MHz.
     - trace-test probe_events; saturation not reached in any test.
     - fixed
   * - T14
     - low
     - The SDRAM staging bound counted two refreshes where three can fall in 2,074 cycles, and a refresh cost was given as 13 bus cycles where the spacings give 12.
     - Figures corrected (2,084 cycles against the 3,390 that a link needs to fill a block; 394 MB/s after refresh).
     - trace-full staging peak (11 of 16 closed blocks waiting in the release run at 07d9726)
     - documents fixed
   * - E1
     - moderate
     - The guard sums the other detected codes' excess, so the near-far limit falls as more codes are detected: beside two equal +10 dB accesses a third one 9 dB weaker is guarded.
     - None yet; per-pair bounds would remove it. The limit is stated against the number of detected codes in the specification.
     - make montecarlo rows triple-* (third access 9 dB below two +10 dB accesses accepted in 7.3 % of Case 1 and 5.3 % of Case 3 trials, 6 dB below in 99.3 % and 99.1 %).
     - open, listed in the README
   * - E2
     - moderate
     - A leaking path outside the strongest window is not counted in the excess, so ghosts at their bound could clear the raised limit.
     - None yet. The worst single-path placement was measured and stays clean; a Case 2 access is not.
     - make montecarlo rows placed-* (0 accepted ghosts in 4,000 subframes at each of +10, +20 and +30 dB) and case2+10 (2.5e-3 accepted ghosts per code).
     - met for single-path and Case 3 accesses; open for Case 2, listed in the README
   * - E3
     - moderate
     - MULTIPATH_WINDOW 32 counts between window starts, so the 15.4-chip echo of TDD Case 2 lies inside the second window and a lone access is flagged collided.
     - The rule is stated (path spacing plus half the energy window plus the pulse width, 35.2 positions), and a host expecting Case 2 writes 40; the default is unchanged.
     - make montecarlo rows case2-12 and case2+10 at 32 and 40 (62.0 % collided at +10 dB with 32, none with 40).
     - open for Case 2, listed in the README
   * - E4
     - moderate
     - The guard sees neither a code left out of CODE_ENABLE nor a LEAKAGE_BOUND written for another code bank or ENERGY_WINDOW.
     - The interface states that every usable code stays enabled and that LEAKAGE_BOUND is recomputed on any code or ENERGY_WINDOW change.
     - make montecarlo rows hidden-* (an access on a cleared code leaves accepted reports on code 7 in 1.6 % of trials at -6 dB and 68 % at 0 dB).
     - host rule documented, listed in the README
   * - E5
     - low
     - The leakage margin was chosen on the recorded seed with 3,500 pairs, whose upper bounds reached 1.6e-3 and 2.1e-3.
     - Margin 1.0 checked against 0.8 on seeds 101 and 202 with 5,000 pairs each.
     - make montecarlo with --only pairs (Monte Carlo record).
     - margin kept; its Case 1 upper bound reaches 1.09e-3 on one seed, listed in the README
   * - E6
     - low
     - The record did not support the search from two positions before the window over the search from p*, which scored about 0.1 point higher.
     - The record states the scores and that the choice rests on the dumped profiles.
     - Monte Carlo record
     - documented
   * - E7
     - low
     - The edge level was undefined when mpk < E (signed or clamped), a one-chip difference.
     - The level is signed, 256 E - f (E - mpk), as in the model and the RTL; the specification says so.
     - cmodel-test test_resolver (the reviewer's case gives T64 = 32 (p* - 3) + 11); resolve-test cross-check.
     - passes in CI
   * - E8
     - low
     - TIMING_OFFSET's reset value was calibrated at TIMING_FRACTION 120 and ENERGY_WINDOW 6, not at the reset values.
     - The interface states the calibration settings; at the reset values T8 reads one to two chips early.
     - Monte Carlo record calibration check
     - documented, listed in the README
   * - E9
     - low
     - The README contradicted the Monte Carlo record in several places, and a per-report rate was a pooled figure.
     - README rewritten from the record.
     - document change
     - fixed
   * - E10
     - low
     - Report deadline arithmetic gave chip 6,475 where the figures add to 6,451, and two sentences of the record and the specification were wrong.
     - Corrected (1,165 chips of margin).
     - document change
     - fixed
   * - C1
     - serious
     - The crossing check could pass with a crossing unmeasured: nextpnr lists one worst path per pair of clocks, so on the USB-to-core pair a 30 ns path of the trace-read close toggle (bound 133 ns) hides a 25 ns command FIFO pointer path (bound 19.53 ns), the link FIFO's LUT RAM is not timed from write clock to read data, and a new unsynchronized flop into an existing pair hides in its row.
     - Every crossing is named by its launch and capture cells in the clock and reset plan (section Crossings) with its own bound. ``flow/crossings.py`` follows every net of the routed netlist from flops and RAMs of one clock to flops and RAMs of another and judges each capture pin against its row. It fails on a listed crossing with no path, a path over its bound, a path on no row, or a report without nextpnr's per-endpoint section. LUT RAM reads, the snapshot copy and the board reset release are bounded by argument in the same section.
     - crossings-test in CI (passes on a clean two-clock design, fails on a planted unsynchronized flop, on a toggle routed over its bound and on a report without the detailed section); the check on every seed of pnr-seeds.
     - passes in CI; in the release 4.0 run at 252ea4f every seed of pnr-seeds passes with 17,539 paths between clocks, none unlisted, each within its bound (the crossing check's report of each seed)
   * - C2
     - serious
     - The netlist smoke run has no models for four primitives: the installed cell library declares MULT18X18D, IDDRX1F, ODDRX1F and DELAYG only as black boxes, so the first host byte never passes its DELAYG, no register is written and every channelizer product is undefined.
     - The project's own simulation models of these cells for exactly the parameter sets in the netlist, each tested against the RTL operator it replaces, and the PLLs replaced by ideal clocks, all stated in the netlist record.
     - netlist-smoke in the full-size target, with its case tests/cases/netlist/smoke.txt, and netlist-cells (each cell model against its RTL operator, with a planted parameter and a planted behaviour per cell).
     - passes in the release run at 07d9726, outside CI (5.83 ms simulated, every compared register and report read bit exact against the model and the trace read-back checked). In the release 4.0 run at 252ea4f netlist-cells passes with 297,135 checks and all eleven planted faults caught, but the netlist simulator does not build, because the testbench's expect_overrun checks use a scoreboard member that the netlist scoreboard lacks, so netlist-smoke fails there without running its case. With the netlist scoreboard mended at 45049c6 (RTL unchanged from the release) it passes again: 5.83 ms simulated in 255 s, bit exact, with the DCCA of the reset tree in the netlist
   * - C3
     - moderate
     - The report clock is the core clock with an enable on the FPGA, so its three crossings never appear in the routed report, and a rule that fails on a missing crossing would fail every run or need an unstated exemption.
     - The crossing table maps the report clock to the core clock net and marks its three crossings as one clock, with that reason. The check confirms that their cells exist, reach each other and sit on the core clock, and nextpnr times them as core paths.
     - The crossing check's table and its run on every routed seed.
     - passes on all four seeds of the release 4.0 run at 252ea4f, with the three report crossings found as one clock (137, 170 and 322 paths on every seed)
   * - C4
     - moderate
     - A trained-delay fallback could not start at lock: with a steady hold failure on the falling-edge bits every bit is a copy of the next one, the idle word never matches, lock never comes, and training tied to lock never runs.
     - The link format fixes a centre-aligned launch with a stated window, duty cycle and skew, every data pin passes a DELAYG in SCLK_CENTERED mode, and the budget leaves every bit a positive margin, so no training is built. If the data sheet's figures prove worse, training must run in its own mode before lock and again after every group reset.
     - Link input budget in the FPGA notes; pin-plan-check fails when a link data pin loses its centred delay.
     - margins positive on assumed data sheet figures, listed in the README; the synthesized netlist of the release 4.0 run at 252ea4f has a DELAYG in SCLK_CENTERED mode with 39 taps on all eight link data pins, each feeding its pin's IDDRX1F, and pin-plan-check passes in CI at cdbe3ae
   * - C5
     - moderate
     - A 45/55 forwarded clock moves the falling edge by 0.42 ns, which turned 0.3 ns of margin into -0.12 ns on every falling-edge bit, and the bitstream holds a tap count (DEL_VALUE), not a mode, so setup and hold hold only for the delay they were measured with.
     - The duty cycle is a requirement of the link format and a term of the budget. The tap count that nextpnr builds for SCLK_CENTERED (39) is read back from a bitstream, and the wrapper passes it as DEL_VALUE, because nextpnr writes the DEL_VALUE 0 that synthesis gives the cell whatever the mode says.
     - Link input budget in the FPGA notes (0.60 ns setup and hold on falling-edge bits); link-delay-taps in CI (the mode alone and tech_iddr must give the same count, seen to fail with 0 taps).
     - documented, data sheet figures assumed; link-delay-taps passes in CI at cdbe3ae (SCLK_CENTERED alone and tech_iddr both built as 39 taps)
   * - W1
     - moderate
     - The collection time stayed 2,048 core cycles while the model counts 300 word slots. At 56.32 MHz a word slot is 7.509 cycles, so 2,048 cycles are 272.7 slots, processing starts about 27 slots before the model allows, the antenna masks differ near the boundary, and every top case fails on its first processed subframe.
     - The collection time is 50 us (64 chips, 375 word slots), a whole number of cycles at both clocks (2,560 and 2,816). The sequencer takes it, the holdoff (2.5 ms) and the report deadline from CHIP_CYCLES, and the clock watches take their loss limits as times rounded up to whole cycles (1.25 us and 5 us). The model counts 375 slots.
     - Every top case at W = 141 and 56.32 MHz bit exact against the model; top case collect_boundary (one antenna's window 2 slots outside, then 2 slots inside the collection time).
     - tb-short 62 of 62 at a4b3135 and in CI; collect_boundary fails with the collection time one chip shorter or longer and with the old 2,048 cycles; coverage in the release run at 71b57ea ran all 62 cases PASS
   * - W2
     - moderate
     - Reading the bitstream back could not confirm external feedback from CLKOS: the external feedback paths have no bits in any ECP5 PLL tile, so PLL C fed back from CLKOS (56.32 MHz) reads back the same as with CLKFB left on CLKOP (51.2 MHz).
     - PLL C uses internal feedback from CLKOS (FEEDBK_PATH INT_OS, CLKOS_DIV 11, CLKFB_DIV 16, CLKI_DIV 25, CLKOP_DIV 10), which has bits. The read-back requires INT_OS and the four dividers and computes the output frequency.
     - pll-check in CI (a packed build of the clock wrapper; planted CLKOP feedback, a wrong divider, a missing word and a garbled line must fail); the same check on every seed's bitstream.
     - passes in CI from d482b8f, each planted fault failing with its own message; passes on all four seeds of the release run at 71b57ea
   * - W3
     - risk, not shown
     - A region for the trace core side could pull the record FIFO's SDRAM read port across the device: block RAM clock to output is 4.07 ns, and its unregistered read data must reach the SDRAM writer at the right edge within 10 ns.
     - The trace core side's control gets its own region beside the raw stages, and the record FIFO's block RAM and SDRAM-clock read port are never constrained into it.
     - SDRAM clock margin and worst path on every seed of the place and route at 56.32 MHz.
     - met in the release run of release 2.0 at 71b57ea: SDRAM 14.9 to 24.0 % on the four seeds, worst path inside the sdram region on every seed (controller or reader), never the record FIFO's read data; with a first region that put the whole FIFO with the SDRAM side the core path crossed the device twice instead (place-and-route record)
   * - B1
     - serious
     - Beside two equal +10 dB accesses a third 9 dB weaker was accepted in 7.3 % (Case 1) and 5.3 % (Case 3) of release 2.0's trials, because the strong codes' guard terms add. Per-pair bounds alone shrink each term by only 0.8 to 1.0 dB (median), so their sum still costs 3 dB beside two codes.
     - The guard was chosen from the 168 pair bounds of both banks and then the Monte Carlo: pair bounds per 8-position lag bin, the largest term whole and GUARD_SHARE (160/256) of the others, each code's excess over up to three windows, the collision judged at its own position. The unbinned sum and largest term, and 16-position bins, missed the third-access or the ghost bar (Monte Carlo record, section Busy cell).
     - Pair-bound study (`guard_study`) in the specification; Monte Carlo rows for the third access, eight equal accesses, the ghosts beside two strong codes and beside two arrivals of one code; top cases busy_third_access and busy_eight_equal; resolver unit bench guard cases.
     - met in the recorded Monte Carlo run (sources of 1ccc22b): third access 96.20 % and 93.10 %, eight equal accesses 100.00 %, ghosts beside two +10 dB accesses 1.67e-4 and 0 in 12,000
   * - B2
     - serious
     - A +10 dB access raised L on every code of its carrier to 5 to 8 times the noise for one subframe, and release 2.0's floor took an eighth of that and kept it for many subframes, so a -12 dB access in the next subframe was detected in only 33.6 % (Case 1) and 28.8 % (Case 3) of trials. A restart on the ratio of L to F would fire on every strong access instead.
     - FLOOR_MODE 1: the floor follows the smaller of this and the previous level, so a rise must last two subframes before it moves the floor, found from the level taps after a +10 dB access and a +6 dB noise step.
     - Monte Carlo rows of a -12 dB access in each of the eight subframes after a +10 dB access and of the reports after a noise step; top cases busy_weak_after_strong and busy_noise_step; resolver unit bench floor cases.
     - met in the recorded Monte Carlo run: every subframe after the access within 0.19 point of the lone figure (upper end at most 0.77 point), 2,000 events per profile
   * - B4
     - serious
     - Release 2.0's worst reports after a reset, a rejoin and a noise step had 7, 8 and 11 alarms in 12,000 code-subframes, whose upper 95 % ends (1.20e-3 to 1.64e-3) can neither show nor refute the 1e-3 bar.
     - Rate bars pooled over the 24 codes per report position after an event, 1,700 events per event type (40,800 code-subframes per position), judged at the upper end of the interval; per-code false alarms on noise alone stay at 100,000 subframes.
     - Monte Carlo reset, rejoin and noise-step rows, which fail `make montecarlo` on any position whose upper end reaches 1e-3.
     - met in the recorded Monte Carlo run: worst upper ends 8.75e-4 (reset, first report), 6.67e-4 (rejoin) and 8.75e-4 (noise step, second report)
   * - B5
     - serious
     - The last carrier's guard of a subframe runs about 1,000 to 1,700 cycles after the next subframe starts, so bounds switched at the subframe start would guard carrier 2 of subframe n - 1 with bounds written for a new code bank.
     - The pair bounds are a processing setting, copied with the code words at the processing start of the tagged subframe, one row per cycle beside the code words' and weights' copy, into an active store inside the resolver.
     - Top case busy_bounds_copy (full load, a commit of code words and bounds armed during SEQ 2, `expect_guard_after_start` shows SEQ 2's last guard after SEQ 3 starts); register file bench copy checks.
     - met: busy_bounds_copy bit exact in `make tb-short` with the busy-cell RTL (69 of 69 cases, the working tree on top of f007a17), the last guard of SEQ 2 running 1,525 to 2,510 cycles after SEQ 3 starts; without the copy at the processing start the model guards code 2 already in SEQ 2 and the case fails
   * - B3
     - serious
     - The whole core did not elaborate at COLS = 2 or 1. The sequencer refused a holdoff above 2^18 and a collection time above 2^12 cycles (281,600 and 5,632 at 88 cycles per chip, 563,200 and 11,264 at 176). The 19-bit trace event time in core cycles held at 4.65 ms at 112.64 MHz and at 2.33 ms at 225.28 MHz, short of a 5 ms subframe. The testbench's full-load check expected two code groups, so a run that dropped three quarters of the load at COLS = 1 would pass, and its build took no COLS.
     - The holdoff and collection counters take their widths from their cycle counts, and the event time counts ticks of 2^s cycles (s = clog2(ceil(CHIP_CYCLES / 44)), 17.76 ns at 88 and 176), so the record layout is the same at every lane count. The testbench builds at TB_COLS, TB_W and TB_CHIP_CYCLES and expects 3 x 2W x 8 / COLS passes of 128 taps. The core lints at COLS = 2 and 1 as well.
     - tb-short-cols2 and tb-short-cols1 (every short top case at 112.64 and 225.28 MHz) and tb-full-cols2 and tb-full-cols1 (full load against 80 % of a subframe and the report deadline) in the full-size target; tb-ci-cols2 in CI (five cases at COLS = 2); lint.
     - met at 21a398c: full load 433,187 of 450,560 (COLS = 2) and 866,331 of 901,120 (COLS = 1) correlation cycles, reports 451,458 and 898,431 cycles after the UpPTS end; tb-short-cols2 60 of 62 and tb-short-cols1 58 of 62 at that commit, and 69 of 69 at both with the busy-cell resolver and the four clock-timed cases rewritten (working tree on top of aabcba7), every case bit exact against the model, four cases missing expectations set for 56.32 MHz (README known issues); tb-ci-cols2 5 of 5; the full-load check fails on a planted dropped code group at every setting
   * - F1
     - serious
     - In the first subframe after a +6 dB noise step ends, L is back at the noise while L' still holds about four times it, so a floor that waits for L' stays two to three times the noise. On the tuning seed a -12 dB access was detected in 0 of 500 trials in the first subframe after a 16-subframe step or after four consecutive +10 dB accesses, and in only 8 to 44 % in the eighth.
     - The floor jumps to L when L falls below FLOOR_FALL / 256 of F (reset 192), and release 3.0's rule holds otherwise; FLOOR_FALL 0 gives release 3.0's floor. 192 lies 1/16 below the smallest steady-noise ratio of the tuning seed (214.6 in 1,200,000 code-subframes), so steady noise never jumps.
     - Monte Carlo rows after a noise step ends and after four strong accesses (3,000 events per subframe), the false alarms of the eight reports after the step ends, and the no-jump bar on steady noise; top cases floor_jump_noise_step, floor_jump_after_strong and release3_floor with `make cmodel-release3`; resolver unit bench floor jump cases and their planted faults.
     - met in the recorded Monte Carlo run at 041cafb: every subframe after either event within one point of the lone figure (upper ends at most 0.34 and 0.58 point after the step, 0.46 and 0.74 after the strong accesses), false alarms after the step ends at most 7.27e-4 (upper end), no jump on steady noise (smallest ratio 213.5 against 192)
   * - F2
     - serious
     - A narrow copy running beside the correlation would let the guard of a short processing (one carrier, one code group, small NPOS) read a bound before it is copied, and the copy's done event also returns COMMIT to IDLE and folds the code, weight and beam changes into the floor restarts.
     - The processing start keeps waiting for all three copies. The pair-bound copy moves 1,536 words of 64 bits, ends last by construction 1,538 cycles after the request, and holds host commands for 1,539 cycles (specification, section Configuration).
     - Top case bounds_first_guard (carrier 2, codes 6 and 7, NPOS 4, the bound committed in the same commit guards code 6 in SEQ 3); register file bench copy and hold checks; tb-full from the collection end with the copy; planted bugs m43, m50 and m60 to m65.
     - met: bounds_first_guard bit exact, and it fails on m50 and m43 (SEQ 3 code 6 status 1 against the model's 3); tb-full from the collection end to the last pass 218,126 of 225,280 cycles (77.5 %) at COLS = 4, 77.2 % at COLS = 2 and 77.0 % at COLS = 1
   * - F3
     - moderate
     - With writes of at most 64 bits, SOFT_RESET, then a write of only 0x3010 and a commit would copy the other bins from before the reset, where the model has zeros.
     - Both pair-bound stores are cleared after every core reset (1,536 cycles, 27.3 us), and PAIR_BOUND and COMMIT accesses wait for the clear (interface, sections Pair bounds and Concurrent requests).
     - Top case bounds_after_reset; register file bench clear and mid-run reset checks.
     - met: bounds_after_reset bit exact; without the shadow clear its read of 0x3011 gives 0xf0f0f0f0 against 0 and SEQ 2 code 1 reads status 3 against 1
   * - F4
     - moderate
     - Release 3.0 met the link, USB and SDRAM clocks with 11.1 % at worst, but earlier runs of the same RTL gave link B 6.6 to 7.3 % and USB 10.1 %, and the resolver alone stalled in the static placer on most seeds.
     - Bars on the committed seed and two others (core 30 %, other clocks 20 %, routing under 45 minutes) with any clock below its bar traced to its path; the placer stall found first: pairs of block RAMs stacked during spreading never part and hold the overlap above the legalisation gate of 15 %, so the units alone run with their block RAM and multiplier sites fixed (`flow/block_sites.py`).
     - `make closure-bars` on the four seeds of `make pnr-seeds`; `make resolve-ooc`.
     - met in run 10 (c45464b): every seed meets every clock with hold, crossings and PLL read-back in 643 to 772 s of routing, the core clock gives 78.78 to 81.46 MHz, and `make closure-bars` passes with seed 3's link B at 140.31 MHz traced to the receiver's one-cycle CRC compare. Not met in the release 4.0 run at 252ea4f, whose netlist placed differently: only seeds 1 and 4 meet every bar, seed 2 gives 68.98 MHz on a resolver path through the slot-indexed ready flags, and seed 3 gives 143.78 and 143.27 MHz on the links. The resolver alone meets 75.1 MHz on seeds 1 to 4 (104.2 to 108.6 MHz)
   * - F5
     - moderate
     - The four-state run ended before any subframe was processed and the regression started every flop at zero, so a flop that wrongly lost its reset passed both.
     - Only flops whose value after reset matters keep the reset. Unit benches of those units start from random values and reset in mid-traffic, the top-level regression runs once with random initial values, and the four-state run goes through one processed subframe.
     - tb-short-random and xstate-subframe in the full-size target; the unit benches in CI; planted bugs m52 to m55.
     - met: every unit of the core keeps its reset only where its value matters (clock and reset plan, section Reset distribution), its unit bench starts from random values and resets in mid-traffic and was seen failing on a removed reset, tb-short-random passes 77 of 77 and xstate-subframe passes in the release 4.0 run at 252ea4f; m54 and m55 caught, m52 caught by synthesis only and m53 missed
   * - F6
     - moderate
     - Carrier 2's last passes of subframe n read window n + 1 when WINDOW_START moves back by more than about 2,570 samples, and the longer copy lowers that limit.
     - The specification states the largest backward move with the copy included (2,500 samples at COLS = 4, 2,507 at the nominal link rate) and which positions are spoiled beyond it. Nothing flags it.
     - Top cases window_move_limit (2,500 samples, link clocks 200 ppm fast, bit exact) and window_move_beyond (2,600 samples, `expect_overrun` from position 262 of carrier 2).
     - met at COLS = 4; at COLS = 2 and 1 the same move spoils more positions (from 250 and 184) and the limit is not derived there
   * - H1
     - serious
     - A trace read of 1,500 words, SOFT_RESET about 100 bytes into its burst and four writes 5 us later: the bridge reads no host byte during the burst, takes SOFT_RESET after it and pushes the next write into the command FIFO at once, and the core reset drops it (no reply, THRESHOLD reads 0) at 56.32 MHz.
     - The bridge holds the command behind a SOFT_RESET write until the core reset has closed the command FIFO's write port and sends it once the port reopens, so every command sent after SOFT_RESET is executed (interface, section Concurrent requests).
     - Top case soft_reset_behind_burst; usb-test's commands right behind a soft reset; planted bugs m75 and m76.
     - met: soft_reset_behind_burst passes at COLS = 4, 2 and 1 and usb-test in CI in the release 4.1 run at 40cdbd8; m75 and m76 caught by top-test
   * - H2
     - serious
     - CARRIER_ENABLE = 0 committed while the antennas are PENDING and captured at the next subframe start: no window completes, so COMMIT stays CAPTURED and every shadow and COMMIT write is refused until a core reset.
     - A CAPTURED commit whose capture copy has CARRIER_ENABLE = 0 makes its processing copy once a subframe has started after its tagged one and no collection is open or queued, in the RTL and the model (specification, section Configuration).
     - Top case commit_carriers_off; the register file bench's captured commit without carriers; the model test captured_without_carriers; planted bugs m78 and m79.
     - met: commit_carriers_off passes at COLS = 4, 2 and 1 in the release 4.1 run, regs-test and cmodel-test in CI; m78 and m79 caught by top-test
   * - H3
     - serious
     - A USB clock stop of about 4,950 ns between commands: the core sees the returned clock only at the next toggle after its synchronizer and declares the loss about 100 ns after CLKOUT is back, after the bridge has taken the first byte of the new session, which the USB reset then drops, and the rest is parsed as new commands. A group clock stop just under 1.25 us does the same to the receivers' words.
     - Each clock watch holds its domain from half the loss limit until the core sees the clock again, or after a loss until the reset is asserted; the bridge drives no strobe low and the link groups drop receiver words while held (specification, sections Speed bridge and USB clock stop).
     - Top cases usb_clock_stop_sweep and group_clock_stop_sweep and the clock watch check in every case; usb-test's 89 stops across the limit; planted bug m80.
     - met but for the first two edges after a restart, which still act on what was decided before the stop (README known issue 43): usb_clock_stop_sweep passes at every lane count in the release 4.1 run, group_clock_stop_sweep failed there at COLS = 2 and 1 on a word offered before the stop and passes at all three with the check counting from the second edge (3a9a829); m80 caught by top-test, m77 equivalent
