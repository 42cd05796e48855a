# Full place and route

The whole design (`uad_fpga_top`, with the three PLLs, the I/O cells, the trace path with its SDRAM controller and the generated pin plan) is synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --placer static` on four seeds side by side (`make pnr-seeds`).
The placer takes region constraints from `flow/floorplan.py` (`--pre-place`), described in the floorplan document.
No allow-fail or allow-unconstrained option is used.
`flow/timing.py` fails a seed unless the routed log has a timing section, every clock passes and no hold violation is listed, and `flow/crossings.py` checks every routed path between clocks (see Clock-domain crossings below).

## Release run of release 4.1 at 40cdbd8

The release commit has run 11's RTL and constraints, and synthesis gave the same netlist (52,129 LUTs, 32,931 flops), so each seed placed and routed as in run 11: the same Fmax on every clock of every seed, the same crossing count (17,542 paths, none unlisted) and the closure bars met by seeds 1 to 3, with seed 4's link B at 143.12 MHz.
Only the routing times differ, 1,114, 699, 904 and 2,211 s against run 11's 750, 597, 816 and 1,972 s, because the seeds ran beside the Monte Carlo and the short regressions.
The placement is that of run 11 (`placement-run11-seed1.png`).

## Run 11: the host-side mends (f0ef4a3)

Commit f0ef4a3 adds three mends to the release 4.0 RTL: the bridge holds a command behind a soft reset, the clock watches hold their domains from half the loss limit, and the sequencer completes a captured commit whose capture copy disables every carrier.
The holds add three crossings (a level from the core into each link clock and the USB clock), listed in the clock and reset plan before the run.
We cloned f0ef4a3 into an empty folder and ran `make -k -j5 pnr-seeds closure-bars`, with planted-bug and testbench runs beside it.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing | closure bars |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 85.23 MHz, 51.3 % | 139.57 MHz | 159.16 MHz | 162.60 MHz | 79.22 MHz | 750 s | met |
| 2 | 79.31 MHz, 40.8 % | 129.99 MHz | 145.20 MHz | 152.70 MHz | 81.89 MHz | 597 s | met |
| 3 | 81.75 MHz, 45.2 % | 135.43 MHz | 145.31 MHz | 156.54 MHz | 78.92 MHz | 816 s | met |
| 4 | 80.08 MHz, 42.2 % | 120.73 MHz | 149.03 MHz | 143.12 MHz | 77.88 MHz | 1,972 s | link B missed |

Every seed meets every clock with no hold violation listed, passes the crossing check (17,542 paths between clocks, three more than the release 4.0 run, none unlisted, 0 of 14 pointer bounds above the shorter period) and the PLL read-back, and `make closure-bars` passes.
Seed 4's link B misses its 144 MHz bar on the receiver's CRC compare again (6.99 ns, 2.02 ns of logic in 10 LUT levels between tiles (22, 78) and (16, 78)), the path of run 10's seed 3 and the release 4.0 run's seed 3; the compare was left as it is.
Seed 4 also routed for 1,972 s against 597 to 816 s on the others; the router's log was not read for the cause.
The placement of seed 1 is in `placement-run11-seed1.png`.

## Release run of release 4.0 at 252ea4f

The release commit's RTL differs from run 10's only in the probe's lane select, which now indexes a flat copy of the lane results because Icarus cannot index two packed levels by loop variables.
The four seeds ran inside `make -k -j10 full MC_THREADS=6` from a clean clone (release record).
Synthesis gave 52,038 LUTs and 32,921 flops, and the floorplan freed 938 LUTs.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing | closure bars |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 75.98 MHz, 34.9 % | 129.75 MHz | 167.34 MHz | 155.47 MHz | 93.48 MHz | 781 s | met |
| 2 | 68.98 MHz, 22.5 % | 128.27 MHz | 153.19 MHz | 159.21 MHz | 88.87 MHz | 971 s | core missed |
| 3 | 73.99 MHz, 31.4 % | 128.50 MHz | 143.78 MHz | 143.27 MHz | 86.36 MHz | 595 s | both links missed |
| 4 | 80.15 MHz, 42.3 % | 133.01 MHz | 164.18 MHz | 155.88 MHz | 93.44 MHz | 707 s | met |

Every seed meets every clock with no hold violation listed, passes the crossing check (17,539 paths, none unlisted) and the PLL read-back, and finished 21 to 32 minutes after it started, four side by side.
`make closure-bars` fails, because only seed 4 meets every bar beside the committed seed.
On seeds 2 and 3 the core clock's worst path is the same path in the resolver, from its code register through the slot-indexed ready flags and a compare into the profile read position, crossing the centre region three times:

    clk-to-q  0.40  0.40 Source u_core.u_resolver.code_Q.Q
     routing  2.09  2.49 Net ... (103,49) -> (60,49)
     routing  3.82  6.70 Net ... (60,49) -> (110,13)
     routing  2.77 10.37 Net ... (110,13) -> (96,52)
       setup  0.00 14.50 Source u_core.u_resolver.read_pos_Q_1.DI
    2.19 ns logic, 12.30 ns routing

Seed 3's link A misses on the receiver's CRC compare (6.95 ns, 11 LUT levels in adjacent tiles, the path of run 10's seed 3) and its link B on a link FIFO's write handshake (6.98 ns, 5.32 ns of routing).
The core clock spans 68.98 to 80.15 MHz here against 78.78 to 81.46 MHz in run 10, so the placement alone moves it by more than the bar's margin.
Registering the resolver's ready flag of the current code, so that the wait state reads a flop, and splitting the CRC compare over two link cycles are the changes that these paths call for; neither was made before the release.
The placement of seed 1 is in `placement-release4-seed1.png`.

## Run 10: the reset tree, the register file's check state and the freed LUTs (c45464b)

Commit c45464b adds five changes to run 9's design, each from its reports:

* the core reset on a global network (`tech_reset_tree`, a DCCA whose active-high output reaches every LSR input with no LUT between);
* the reset classes of the combiner, resolver, register file, sequencer, trace core side and SDRAM side;
* the register file's check state, so that a command is taken at once and waits for the copy inside, and the copy flag no longer reaches the load enable of the command registers or `cmd_ready`;
* the probe's entry stage, one registered record per source ahead of the output queue;
* in the floorplan, LUTs whose outputs reach no cell of the region of their name are left to the placer (1,046 of them on this netlist).

Run 9's worst paths on seeds 1 and 2 ran from the register file's and the sequencer's state through the copy flag into the command registers' load enable, by way of LUTs that Yosys had named after nets of the trace unit and the resolver, so the floorplan held them in the trace strip and the centre:

    routing  3.31  4.49 Net u_core.u_regfile.cmd_write_..._TRELLIS_FF_DI_Q[2] (112,7) -> (45,8)
       Sink u_core.u_trace_path.u_trace.reg_valid_LUT4_Z_C_LUT4_Z.D
    routing  2.81  7.49 Net u_core.u_trace_path.u_trace.reg_valid_LUT4_Z_C[2] (45,8) -> (97,13)
       Sink u_core.u_resolver.far_strong_TRELLIS_FF_Q_CE_..._LUT4_Z.D

On seeds 3 and 4 the probe's link-event batch and source select fed the enable of its stamp and record flops through 12 LUTs.
We cloned c45464b into an empty folder and ran `make -k -j4 pnr-seeds closure-bars`, with a CI dry run and unit runs beside it.
Synthesis gave 52,040 LUTs, 32,921 flops, 73 block RAMs and 98 MULT18X18D.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing | closure bars |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 81.46 MHz, 44.6 % | 132.52 MHz | 149.99 MHz | 155.84 MHz | 87.46 MHz | 661 s | met |
| 2 | 80.00 MHz, 42.0 % | 131.63 MHz | 161.24 MHz | 144.03 MHz | 85.08 MHz | 772 s | met |
| 3 | 80.63 MHz, 43.2 % | 129.84 MHz | 157.70 MHz | 140.31 MHz | 89.30 MHz | 717 s | link B missed |
| 4 | 78.78 MHz, 39.9 % | 132.70 MHz | 148.41 MHz | 146.16 MHz | 87.02 MHz | 643 s | met |
| run 9, seeds 1 to 4 | 70.86 to 73.81 MHz | 126.33 to 131.08 MHz | 148.57 to 155.76 MHz | 146.78 to 163.43 MHz | 82.93 to 88.83 MHz | 849 to 2,930 s | seed 3 only |

Every seed meets every clock with no hold violation listed, passes the crossing check (17,539 paths between clocks, none unlisted, 0 of 14 pointer bounds above the shorter period) and the PLL read-back, and each finished in 18 to 20 minutes from the netlist, placement included.
`make closure-bars` passes: the committed seed and two others meet every bar.

    seed      core     SDRAM    link A    link B       USB  routing s  timing  bars
       1     81.46    132.52    149.99    155.84     87.46        661    PASS  met
       3     80.63    129.84    157.70    140.31     89.30        717    PASS  missed: link B
    closure-bars: PASS, committed seed and 2 others meet every bar

Seed 3's link B misses its 144 MHz bar by 0.19 ns.
Its worst path is the receiver's CRC compare of one link, from the taken word through 11 LUT levels into `crc_match`, all within tiles (10, 68) to (14, 69), with 2.02 ns of logic and 5.11 ns of routing, the hops between adjacent tiles taking 0.3 to 0.85 ns each.
The same path gives 144.0 to 155.8 MHz on the other seeds and 184.4 MHz with the link group alone, so the cause is the depth of a one-cycle CRC check and not congestion; a CRC computed over two cycles would remove it.

The core clock's worst paths are now spread over the design, each 12.3 to 12.7 ns with 1.5 to 2.8 ns of logic:

| seed | worst core path |
|---|---|
| 1 | a link FIFO's read flag through the sequencer's subframe start (the net `subframe_start` from (18, 17) to (80, 28)) into a channelizer's clock enable |
| 2 | the register file's command address through the code bank's shadow LUT RAM read into the reply data |
| 3 | a channelizer's result valid through its settings take and bias shift into its rounding register |
| 4 | the resolver's report code through its result RAM and a compare into a guard register's synchronous clear |

The core reset now has 3,273 loads on the global net (3,272 flops in 2,386 to 2,415 slices) with 6,423 to 6,507 pips and one general wire, against 7,074 flops with 17,587 to 19,008 pips and 4,767 to 6,197 general wires in run 9 (`flow/net_wires.py --shared`).
Of those flops the register file and sequencer hold 1,038 (their settings), the channelizers 782, the trace core side 469 and the resolver 342.
The whole design routes with 352,583 to 363,761 general wires, against 358,479 to 364,597 in run 9.
The placement of seed 1 is in `placement-run10-seed1.png` (regions in cyan).

Not checked in this run: whether nextpnr times the reset release through the DCCA (no path ending at an LSR input is in the reports), and the effect of each of the five changes alone.

## Run 9: the release 4 design on four seeds (3c8cacf)

Commit 3c8cacf holds the floor jump, the 64-bit pair-bound stores, the reset classes of the channelizer, correlator, link framer, USB bridge and report table, the registered combiner weight compare, the registered snapshot inputs and the registered PAIR_BOUND host read, with the floorplan of release 3.0 (the bounds region kept) and `PNR_TIMEOUT` back at 5,400 s.
We cloned it into an empty folder and ran `make -k -j4 pnr-seeds closure-bars`, the four seeds side by side, with a CI dry run and the unit timing runs beside them for part of the time.
Synthesis gave 52,716 LUTs, 32,575 flops, 73 block RAMs and 98 MULT18X18D.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing | closure bars |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 72.32 MHz, 28.4 % | 131.08 MHz | 151.35 MHz | 146.78 MHz | 88.26 MHz | 2,206 s | core missed |
| 2 | 73.04 MHz, 29.7 % | 128.07 MHz | 155.76 MHz | 160.77 MHz | 82.93 MHz | 2,930 s | core and routing missed |
| 3 | 73.81 MHz, 31.1 % | 126.33 MHz | 148.57 MHz | 163.43 MHz | 84.70 MHz | 1,132 s | met |
| 4 | 70.86 MHz, 25.8 % | 130.58 MHz | 149.30 MHz | 162.28 MHz | 88.83 MHz | 849 s | core missed |
| release 3.0, seeds 1 to 4 | 70.15 to 73.06 MHz | 111.12 to 127.89 MHz | 150.49 to 158.58 MHz | 148.81 to 156.86 MHz | 78.46 to 82.32 MHz | 1,144 to 4,385 s | |

Every seed meets every clock with no hold violation listed, passes the crossing check (17,539 paths between clocks, none unlisted, 0 of 14 pointer bounds above the shorter period) and the PLL read-back, and every seed finished inside the 90-minute limit, seed 4 in 849 s of routing against 4,385 s in the release run.
The SDRAM, link and USB clocks keep at least 20 % on every seed.
The core clock keeps 30 % on seed 3 only, so `make closure-bars` fails (exit 1): the committed seed misses the core bar, and only one other seed meets every bar.
Seed 1 stalled for about 10 minutes at 27,000 arcs (batches of 250 and 328 s) before it finished.

    seed      core     SDRAM    link A    link B       USB  routing s  timing  bars
       1     72.32    131.08    151.35    146.78     88.26       2206    PASS  missed: core
       3     73.81    126.33    148.57    163.43     84.70       1132    PASS  met
    closure-bars: FAIL, committed seed 1 misses a bar

The core clock's worst path differs by seed, and each is mostly routing between placement regions:

| seed | worst core path | logic | routing |
|---|---|---|---|
| 1 | the register file's host command logic, from one of its flops to the trace unit's register-read valid in the trace strip (45, 8), the USB region (97, 13), the centre (81, 39) and back to a register file flop at (87, 8) | 1.65 ns | 12.17 ns |
| 2 | from the report table's slot register at (23, 32) through the resolver's report logic (48, 44), the USB region (104, 23) and the register file's command logic into a flop at (99, 57) | 1.84 ns | 11.86 ns |
| 3 and 4 | the trace probe unit's push-data enable: from a probe flop beside the link regions through a 12-LUT select of the probe point, the correlator's result-group enable at (41, 42) and back to the probe's push-data flop at (19, 59) on seed 4 | 2.91 and 2.73 ns | 10.63 and 11.38 ns |

The pair-bound path and the combiner's weight check, the worst paths of release 3.0, are gone from the top on every seed.
The next changes are registers on these paths: the register file's command decode across the trace, report and USB request lines, and the probe unit's push enable, whose record timing the trace testbench fixes.

The core reset now has 7,074 flops on its synchronizer's inverter net against 13,554 in release 3.0, and 17,587 to 19,008 pips (4,767 to 6,197 general wires) against 31,811 to 33,252 (8,600 to 9,951), still the largest fabric net (`flow/net_wires.py`).
Of its loads the resolver holds 2,588, the channelizer 991, the register file and sequencer 941, the trace core side 742 and the combiner 718; the units that keep every reset are the next step, before a global network.
The general wires of the whole design fell from 386,529 (release 3.0, seed 3) to 358,479 to 364,597.

The placement of seed 1 is in `placement-run9-seed1.png` (regions in cyan).

## Run 8: the floor jump and the 64-bit pair-bound stores (b63b8bb)

Commit b63b8bb holds only the floor jump and the 64-bit pair-bound stores on top of release 3.0. We ran `make -k -j4 pnr-seeds closure-bars` with `PNR_TIMEOUT` at 5,400 s to see what the narrower bound path alone gave.
Seed 1 routed in 1,890 s and met every clock: core 79.11 MHz (40.5 %), SDRAM 122.10 MHz, link A 154.30, link B 158.23 and USB 84.08 MHz, hold clean, crossings 17,503 paths with none unlisted, PLL read-back PASS.
Its worst core path was still the combiner's weight check (copy index through the active-weight LUT RAM into the compare).
Seeds 2 to 4 were stopped by hand after 1,812 to 2,261 s of routing with 59,474, 86,525 and 59,739 arcs left, to start run 9 with every change on free cores, so this run judges no bar.
Synthesis gave 52,954 LUTs and 73 block RAMs.

## Two paths from the release 3.0 reports

Two of the worst paths in the release 3.0 run were fixed in the RTL, and the release 3.0 design with those two changes and the test runner's time limits (a7f9471) was synthesized and routed again on seeds 3 and 1 with `make build/top/seed3/timing.txt` and, 11 minutes later, `make build/top/seed1/timing.txt`, beside the short regression and unit runs, with the floorplan of the release.
Synthesis gave 55,180 LUTs and 34,764 flops (55,079 and 34,600 in the release run), with block RAMs and multipliers unchanged.

The core clock's worst path on seed 1 ran from the combiner's copy index through the read address of the active-weight LUT RAM and the 32-bit compare of the active word with the copied one into `changed_run` (13.69 ns, 11 LUT levels):

    clk-to-q  0.40  0.40 Source u_core.u_comb.check_index_TRELLIS_FF_Q_1.Q
       logic  0.18  4.00 Source u_core.u_comb.g_active[3].u_active.mem.0.6$DPRAM_COMB3.F
       setup  0.00 13.69 Source u_core.u_comb.changed_run_TRELLIS_FF_Q_2.DI

The active word is now registered in the cycle it is read and compared in the next, and the copy's done pulse moved a cycle later with the compare (specification, section Configuration).
Out of context the combiner went from 97.3 to 122.3 MHz on its seed 6 (unit timing record).

On seed 3 the SDRAM clock kept 11.1 % on a path whose two ends both run on clk_sdram, so it took a pipeline register rather than a synchronizer:

    clk-to-q  0.40  0.40 Source u_core.u_trace_path.u_sdram_trace.u_reader.u_data_fifo.u_wr_reset.stage_TRELLIS_FF_DI.Q
     routing  2.30  2.70 Net u_core.u_trace_path.u_trace.u_records.u_rd_handshake.ack_next_LUT4_Z_D[0] (114,8) -> (114,47)
     routing  2.98  5.86 Net u_core.u_trace_path.rec_open (114,47) -> (45,47)
     routing  2.96  9.00 Net u_core.u_trace_path.u_trace.u_snapshot.newest_epoch_TRELLIS_FF_Q_CE (45,47) -> (111,47)

The source is the reset synchronizer of the reader's data FIFO, which by its net name also drives the record FIFO's read side (both synchronize the SDRAM and board resets on clk_sdram, and synthesis appears to have merged the two).
The record FIFO's open flag went to the clock-enable LUT of the snapshot's epoch, which the floorplan puts in the trace strip with the rest of `u_trace`, and back to the two epoch flops, which followed their data LUT into the SDRAM region, so the path crossed the device twice.
The snapshot now registers the open flag, the status strobe and the status word together before it uses them (specification, section Record crossing).
In the new routing the open-flag register sits at X115/Y49 in the SDRAM region and the epoch flops with their LUTs at X45/Y50, so the path crosses once, and the SDRAM clock's worst path on seed 3 is the reader's own pointer synchronizer into its output register (2.30 ns logic, 5.54 ns routing, 7.84 ns).
The crossing check knows no new crossing, since the new flops are clk_sdram flops fed from clk_sdram, and it passed as before.

| seed | run | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing |
|---|---|---|---|---|---|---|---|
| 3 | release 3.0 | 71.32 MHz, 26.6 % | 111.12 MHz, 11.1 % | 151.29 MHz | 150.67 MHz | 80.02 MHz | 1,520 s |
| 3 | a7f9471 | 73.77 MHz, 31.0 % | 127.57 MHz, 27.6 % | 153.96 MHz | 165.54 MHz | 81.10 MHz | 1,595 s |
| 1 (committed) | release 3.0 | 73.06 MHz, 29.7 % | 127.89 MHz, 27.9 % | 151.81 MHz | 148.81 MHz | 82.32 MHz | 1,144 s |
| 1 (committed) | a7f9471 | 70.98 MHz, 26.0 % | 129.92 MHz, 29.9 % | 170.82 MHz | 169.78 MHz | 82.76 MHz | 1,913 s |

Seed 3 meets every clock with no hold violation listed, passes the crossing check (17,503 paths, none unlisted, 0 of 14 pointer bounds above the shorter period) and the PLL read-back, and its core clock's worst path is now the pair-bound shadow RAM through the host read select into the USB response FIFO (5.90 ns logic, 7.66 ns routing, 13.56 ns).
Seed 1 meets every clock as well, with the same crossing and PLL results, but its core clock fell from 73.06 to 70.98 MHz (26.0 %, below the 30 % bar of release 4).
The combiner's weight check is no longer its worst path, which is now the pair-bound shadow RAM of `g_bound[14]` through the host read select into the USB response FIFO (9 LUT levels, 5.88 ns logic, 8.20 ns routing, 14.09 ns), the path that seeds 2 to 4 of the release already showed and that the host read register of the shadow stores, a separate change of release 4, is meant to remove.
Until that register is in, the core clock's margin on each seed depends on where that path is placed, and this run does not show what the combiner change alone is worth on the full device beyond taking its path off the top.
Routing took 1,913 s against 1,144 s on the release run, with the centre region at 37.9 wires per tile (38.1 before).
Seeds 2 and 4 were not run at a7f9471, so the closure bars of release 4 are not judged here, and the place-and-route time of one seed beside unit runs is no guide to four seeds side by side.

    build/top/seed3/timing.txt: $glbnet$clk_sdram                           127.57   100.00   27.6%  PASS
    build/top/seed3/timing.txt: $glbnet$clk_core                             73.77    56.32   31.0%  PASS
    build/top/seed1/timing.txt: $glbnet$clk_core                             70.98    56.32   26.0%  PASS
    build/top/seed3/crossings.txt: crossings: 17503 paths between clocks, 0 unlisted, 0 of 14 pointer bounds above the shorter period

## Core reset wiring in the release 3.0 run

The core reset leaves its synchronizer (`u_core_reset`) through one inverter LUT, because every flop's LSR input is active high, and that LUT's output is the largest fabric net of the design on every seed.
`flow/net_wires.py` counts the pips of each net in a routed netlist and the asynchronous-reset flops behind each reset net, per unit, and with `--shared` it splits the reset's pips into those that lead to the flops of one unit only and those shared by several units.
It fails on a netlist without routing (a placed, unrouted netlist written with `--no-route` gives `net_wires: no routed net in the netlist` and exit status 1).
We ran `python3 flow/net_wires.py --shared --top 8` on the four routed netlists of the release 3.0 run below.

| seed | core reset pips | general wires | slices reset | pips to one unit | pips shared by units | largest signal net | SDRAM reset |
|---|---|---|---|---|---|---|---|
| 1 | 31,811 | 8,600 | 9,036 | 28,845 | 2,966 | 1,694 pips | 1,441 pips |
| 2 | 32,692 | 9,666 | 8,944 | 29,594 | 3,098 | 1,575 pips | 1,397 pips |
| 3 | 32,476 | 9,128 | 9,087 | 29,372 | 3,104 | 1,643 pips | 1,485 pips |
| 4 | 33,252 | 9,951 | 9,051 | 29,982 | 3,270 | 1,679 pips | 1,540 pips |

Only the core clock's global net has more pips (48,786 to 49,081). The largest signal nets are the combiner's fan-out of `met_valid` and `column[0]` to its 516 loads, and the constant nets (GND 8,259 to 8,828 pips, VCC 3,003 to 3,326) are left out of that column.
The reset carries 2.2 to 2.5 % of all general wires of the design.
Its 13,554 flops are the same on every seed:

| unit | flops on the core reset |
|---|---|
| channelizer and capture | 3,707 |
| correlator array | 2,810 |
| resolver | 2,763 |
| trace core side | 1,499 |
| combiner | 979 |
| register file and sequencer | 875 |
| report table | 456 |
| trace raw stages | 355 |
| USB bridge, core side | 89 |
| link groups, core side | 15 |
| top level | 6 |

    net_wires: async reset u_core.u_core_reset.stage_TRELLIS_FF_DI_Q_LUT4_D_Z: rank 2 by pips, 31811 pips, 8600 general wires, 13554 loads, 13554 flops in 9036 slices (channelizer 3707, correlator 2810, resolver 2763, trace 1499, combiner 979, regfile/seq 875, report 456, trace raw 355, usb 89, link 15, other 6)
    net_wires: async reset u_core.u_core_reset.stage_TRELLIS_FF_DI_Q_LUT4_D_Z: 28845 pips serve one unit, 2966 serve several

### Global network or one register per unit

nextpnr-ecp5 promotes a net to a global network by itself only when it has at least five clock-pin loads, so the reset was never promoted (the run's logs promote the five clocks only). A net driven by an instantiated DCCA always goes on a global, and when it drives other pins than clocks it takes one of the eight globals that reach the fabric, of which the five clocks leave at least three. Every load is then routed from the global wire in its tile with locked routing before the general router starts. We found this in the source of the nextpnr ECP5 global router, not in its documentation.
A small design of 2,048 flops behind a three-flop reset synchronizer, placed and routed on seed 1 with the pins of the crossing test, shows what that gives (scratch runs, not committed):

| reset path | global | reset pips | general wires | routed by |
|---|---|---|---|---|
| synchronizer, inverter LUT, LSR (today's structure) | none | 3,574 | 629 | general router |
| synchronizer, DCCA, inverter LUT, LSR | one LUT load | 3,364 | 485 | general router |
| inverted synchronizer, DCCA, LSR | 1,233 slices | 3,179 | 302 | global router, locked |

The second line is the catch. The RTL writes active-low resets, and Yosys maps every flop with its LSR multiplexer set to `LSR` and puts one inverter LUT in front of all of them, so a DCCA inside the reset wrapper ends up driving that one LUT, and the LUT's output is an ordinary net again. The global helps only when the flops see the DCCA output directly, so the flops of the core must get an active-high reset (or the inversion must be folded into the slices' LSR multiplexer, which this Yosys does not do).

We recommend the global network. From 90.2 to 90.7 % of the reset's pips lead to the flops of a single unit, so one synchronized register per unit removes at most the 2,966 to 3,270 shared pips and leaves eleven reset nets in general routing, the channelizer's alone with 3,707 flops, seven times the loads of the largest signal net. On a global, the whole tree is routed and locked before the general router starts, so it can never be ripped up, and nextpnr still times the release at every LSR input as a flop input. Dropping the reset from data and pipeline registers comes first in either case, because the channelizer, correlator and resolver hold 68 % of the loads.
Not done: a full place and route with the core reset on a global, so the gain in routing time and the release timing across the device are not measured, and seed 4's routing stall (run 7) is not shown to come from the reset, which has only 2 to 5 % more pips there than on the other seeds.

## Release run of release 3.0 at 08f9cc2

`make -k -j10 full MC_THREADS=4` from a clean clone of 08f9cc2 routed the four seeds side by side with the rest of the full-size target, with the bounds region of run 7.
The committed seed stays 1. Its placement and routing came out exactly as in run 7 (same iteration counts, figures and placement picture), because the netlist differs from run 6's only in names.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing |
|---|---|---|---|---|---|---|
| 1 (committed) | 73.06 MHz, 29.7 % | 127.89 MHz, 27.9 % | 151.81 MHz, 26.5 % | 148.81 MHz, 24.0 % | 82.32 MHz, 37.2 % | 1,144 s |
| 2 | 71.89 MHz, 27.6 % | 124.16 MHz, 24.2 % | 158.58 MHz, 32.2 % | 152.63 MHz, 27.2 % | 78.46 MHz, 30.8 % | 2,209 s |
| 3 | 71.32 MHz, 26.6 % | 111.12 MHz, 11.1 % | 151.29 MHz, 26.1 % | 150.67 MHz, 25.6 % | 80.02 MHz, 33.4 % | 1,520 s |
| 4 | 70.15 MHz, 24.6 % | 121.01 MHz, 21.0 % | 150.49 MHz, 25.4 % | 156.86 MHz, 30.7 % | 79.75 MHz, 32.9 % | 4,385 s |

Every seed meets every clock with no hold violation listed, passes the crossing check (17,503 paths, none unlisted, 0 of 14 pointer bounds above the shorter period) and the PLL read-back, and packs with ecppack.
Seeds 1 to 3 routed as in run 7. Seed 4 stalled again between 85,000 and 75,000 arcs from 1,377 s to 2,951 s of routing and then finished at 4,385 s, 91.5 minutes after it started, so it passed only because `PNR_TIMEOUT` had been raised to 7,200 s.
The core clock's worst path on seed 1 is the combiner's weight check as in release 2.0 (2.56 ns logic, 11.13 ns routing), and on seeds 2 to 4 it runs from a pair-bound shadow RAM through the register file's host read select into the USB response FIFO (5.54 to 5.72 ns logic, 8.37 to 8.54 ns routing), now from the bounds region to the USB region at the top.
The SDRAM clock's worst path stays in the SDRAM side on seeds 1, 2 and 4 (the controller's command logic, the reader's output register), but on seed 3 it runs from the reader's data FIFO reset synchronizer to a flop of the trace status snapshot (0.75 ns logic, 8.24 ns routing), which sits with the trace core side at the other edge of the device, and leaves 11.1 %.
The USB clock's path runs from the TXE# input register into the bridge's output registers on every seed, 3.3 to 3.5 ns of logic and 8.8 to 9.3 ns of routing.

    build/top/seed1/pnr.log: Info: Max frequency for clock '$glbnet$clk_core': 73.06 MHz (PASS at 56.32 MHz)
    build/top/seed1/pnr.log: Info: Router1 time 1144.23s
    build/top/seed1/floorplan.txt: floorplan: region bounds (75, 57, 110, 85): 3407 cells (DP16KD 31/32, TRELLIS_COMB 1283/7488, TRELLIS_FF 2093/7488)
    build/top/seed1/congestion.txt: congestion: region (46, 1, 110, 56): 38.1 wires per tile, 21312 LUT cells in 3640 tiles (73% of 8 per tile)

### Synthesis by unit

`make synth` in the release run, by unit, against the customer's estimates (`build/top/utilization.txt`):

| unit | LUTs | estimate | flops | EBR | estimate | MULT18X18D | estimate |
|---|---|---|---|---|---|---|---|
| link receiver and speed bridge | 1,983 | 2,400 | 2,625 | 0 | 0 | 0 | 0 |
| channelizer and UpPTS capture | 24,687 | 7,600 | 12,163 | 24 | 24 | 64 | 48 |
| correlator lanes with code banks | 5,931 | 22,400 | 2,941 | 6 | 40 | 0 | 0 |
| beamforming and noncoherent combiner | 4,209 | 5,200 | 3,728 | 2 | 8 | 34 | 40 |
| delay-profile store and collision resolver | 6,961 | 4,600 | 3,887 | 29 | 24 | 0 | 4 |
| register file and FPACH report | 2,712 | 2,400 | 2,787 | 20 | 2 | 0 | 2 |
| trace capture and SDRAM controller | 7,529 | 4,200 | 5,759 | 11 | 16 | 0 | 0 |
| USB bridge, clocks, resets and top level | 1,067 | 2,600 | 710 | 0 | 4 | 0 | 0 |
| total | 55,079 | 51,400 | 34,600 | 92 | 118 | 98 | 94 |
| device (LFE5U-85F) | 83,640 | | 83,640 | 208 | | 156 | |

After packing, 61,109 of 83,640 LUT sites (73 %), 34,491 flops, 1,472 LUT RAM write ports, 92 of 208 DP16KD and 98 of 156 MULT18X18D are used.

## Run 7: where run 6 congested, and the bounds region (run 6 netlist)

We read run 6 before changing anything. The router log of seeds 1 and 3 names no place, so `flow/congestion.py` (now also run by the seed rule) counts the general routing wires (H00 to H06, V00 to V06) that signal nets use in each tile of a routed netlist, and names the units of the cells in the busiest 8 x 8 windows. On seeds 2 and 4 the centre region carried 41.8 and 42.3 wires per tile against 34.4 and 34.6 over the device, and its LUT sites were 73 % full. The busiest windows (57.5 and 58.0 wires per tile) lay in the left half of the centre region, X 45 to 70 and Y 10 to 47, among the combiner, the correlator and resolver cells:

    congestion: window X47-54 Y19-26: 57.5 wires per tile, 438 LUT cells (resolver 226, combiner 128, correlator 73, channelizer 8)
    congestion: window X48-55 Y39-46: 56.9 wires per tile, 445 LUT cells (combiner 190, correlator 129, resolver 59, trace 32)

These resolver cells belong to the active pair-bound store (`u_resolver.u_bounds`, 15 block RAMs of one 512-bit row). The placer put it on the block RAM rows 22 and 46 at X 46 to 73, in the middle of the combiner, while the rest of the resolver sits at X 75 to 110 and the 16 shadow RAMs of the register file (`u_regfile.g_bound[*]`) at X 19 to 69. So both 512-bit buses of the bound path, the copy from the shadow RAMs and the read into the 64-to-1 byte select, ran through the busiest part of the device. Nets driven by the active store used 11,943 and 11,307 wires, of which 8,309 and 8,109 lay in X 45 to 70, Y 10 to 47, about a sixth of all wires there.
The heat map of seed 2 (`congestion-busy-seed2.png`, wires per tile from black through red to yellow, regions in cyan) shows that part of the centre region as the brightest area of the device.

We therefore gave the bound path a region of its own and tried two places for it, each on all four seeds of the run 6 netlist, eight runs side by side on one machine (`nextpnr-ecp5` with the options of `make pnr-seeds` and the same 90-minute limit). The region takes the active store and the 16 shadow RAMs with their logic (31 block RAMs) by instance name. The first place (V1, X 75 to 110 and Y 40 to 74) takes the block RAM rows 46 and 70 below the resolver, half of it inside the centre region. The second (V2, X 75 to 110 and Y 57 to 85) takes rows 70 and 82, clear of the centre region.

| seed | place | routing | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | centre region |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | V1 | 2,208 s | 72.72 MHz, 29.1 % | 121.32 MHz, 21.3 % | 156.08 MHz, 30.1 % | 150.38 MHz, 25.3 % | 81.10 MHz, 35.2 % | 40.5 wires per tile |
| 2 | V1 | 2,643 s | 73.47 MHz, 30.5 % | 118.99 MHz, 19.0 % | 153.42 MHz, 27.8 % | 149.66 MHz, 24.7 % | 78.36 MHz, 30.6 % | 40.9 |
| 3 | V1 | 1,818 s | 69.05 MHz, 22.6 % | 120.69 MHz, 20.7 % | 159.21 MHz, 32.7 % | 163.45 MHz, 36.2 % | 78.29 MHz, 30.5 % | 40.1 |
| 4 | V1 | stopped by hand after 2,262 s of routing with 141,259 arcs left, once V2 was chosen | | | | | | |
| 1 (committed) | V2 | 1,364 s | 73.06 MHz, 29.7 % | 127.89 MHz, 27.9 % | 151.81 MHz, 26.5 % | 148.81 MHz, 24.0 % | 82.32 MHz, 37.2 % | 38.1 |
| 2 | V2 | 2,725 s | 71.89 MHz, 27.6 % | 124.16 MHz, 24.2 % | 158.58 MHz, 32.2 % | 152.63 MHz, 27.2 % | 78.46 MHz, 30.8 % | 38.4 |
| 3 | V2 | 1,828 s | 71.32 MHz, 26.6 % | 111.12 MHz, 11.1 % | 151.29 MHz, 26.1 % | 150.67 MHz, 25.6 % | 80.02 MHz, 33.4 % | 38.0 |
| 4 | V2 | stopped by the 90-minute limit after 4,319 s of routing with 34,312 arcs left | | | | | | |

Every seed that finished meets every clock with no hold violation listed and passes the crossing check (17,503 paths, none unlisted) and the PLL read-back. With V2 the nets of the active store use 9,666 wires on seed 1 and none of them, nor any of the shadow RAMs' 6,866, lies in X 45 to 70, Y 10 to 47. The busiest window falls from 57.5 to 55.8 wires per tile, and the centre region from 41.8 to 38.1. The committed seed routes in 1,364 s where run 6 left it unrouted after 4,700 s. V2 frees the centre region altogether and routed the committed seed fastest, so `flow/floorplan.py` takes V2 as the region `bounds`. The register file's other logic follows its shadow RAMs into the region (`placement-bounds-seed1.png`).

Seed 4 stalled with both places. On V2 it kept about 79,000 arcs from 1,700 s to about 3,000 s of routing, single batches of 1,000 arcs taking 117 to 377 s against 2 to 40 s elsewhere, and it was falling again (37,876 arcs at 4,079 s) when the limit stopped it. We have not found the cause, and no routed netlist is written when a seed is stopped. One suspect is the core reset, the net with the most wires in every routed seed (8,924 on seed 2 of run 6), which the router rips up and routes again whole. `PNR_TIMEOUT` rises to 7,200 s because the seeds that routed in run 6 took up to 75 minutes beside other jobs.

## Run 6: first place and route with the busy-cell resolver (f007a17)

`make -k -j4 pnr-seeds` at f007a17 (the busy-cell resolver with 64 lag bins and its pair-bound stores, the core at the silicon lane counts), with release 2.0's floorplan and nothing else changed, side by side with unit runs on the same machine.
Synthesis gave 55,079 LUTs, 34,600 flops, 92 block RAMs and 98 multipliers, against 51,025, 32,135, 61 and 98 in release 2.0, and after packing 61,109 of 83,640 LUT sites (73 %) against 67 %.
The resolver and the register file's pair-bound shadow store add 31 block RAMs, and the shadow store has no region.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | router | crossing check, PLL read-back |
|---|---|---|---|---|---|---|---|
| 1 (committed) | not routed: stopped by the 90-minute limit with 65,262 of 280,451 arcs left | | | | | over 4,700 s | no report |
| 2 | 75.37 MHz, 33.8 % | 117.88 MHz, 17.9 % | 155.18 MHz, 29.3 % | 128.80 MHz, 7.3 % | 78.02 MHz, 30.0 % | 3,846 s | pass, pass |
| 3 | not routed: stopped by the 90-minute limit with 87,646 of 280,182 arcs left | | | | | over 4,700 s | no report |
| 4 | 75.80 MHz, 34.6 % | 113.61 MHz, 13.6 % | 145.10 MHz, 20.9 % | 149.66 MHz, 24.7 % | 81.30 MHz, 35.5 % | 3,712 s | pass, pass |

Seeds 2 and 4 meet every clock with no hold violation listed and pass the crossing check (17,503 paths, none unlisted, 0 of 14 pointer bounds above the shorter period) and the PLL read-back.
The placer's own estimate before routing put the SDRAM clock at 74 to 79 MHz on every seed, and the routed figures are 113.6 and 117.9 MHz, so that estimate says nothing about this clock.
The core clock's worst path on seed 2 starts at a block RAM output of the pair-bound shadow store and runs through the host read select (5.72 ns logic, 7.55 ns routing), and on seed 4 it is the combiner's weight check as in release 2.0 (2.73 ns logic, 10.46 ns routing).
The router took 3,700 to 3,850 s on the seeds that finished, against 822 to 2,323 s in release 2.0, because the design is about 4,000 LUTs and 31 block RAMs larger on the same regions.
Seeds 1 and 3, the committed seed among them, had not finished routing when `PNR_TIMEOUT` (5,400 s for nextpnr) stopped them, still ripping up about 300 arcs per thousand iterations, and `flow/timing.py` failed both for want of a routed report.
The run therefore misses the sign-off rule (the committed seed must meet every clock), and the image with the busy-cell resolver has not closed.

    build/top/seed4/pnr.log: Info: Max frequency for clock '$glbnet$clk_core': 75.80 MHz (PASS at 56.32 MHz)
    build/top/seed4/pnr.log: Info: Max frequency for clock '$glbnet$clk_sdram': 113.61 MHz (PASS at 100.00 MHz)
    build/top/seed4/pnr.log: Info: Router1 time 3712.38s
    build/top/seed2/crossings.txt: crossings: 17503 paths between clocks, 0 unlisted, 0 of 14 pointer bounds above the shorter period

The placement of seed 4 is in `placement-busy-seed4.png`.
Not done yet: the next step is to find where the router of seeds 1 and 3 kept ripping up (the congested tiles and the nets there) and where the 31 new block RAMs landed, before any region or setting changes; the pair-bound shadow store, which has no region, is the first suspect but is not shown to be the cause.

## Release run of release 2.0 at 71b57ea

`make -k -j10 full MC_THREADS=4` from a clean clone of 71b57ea routed the four seeds side by side with the rest of the full-size target, with the floorplan of run 5 below.
Every seed meets every clock with no hold violation listed, passes the crossing check and the PLL read-back and packs with ecppack.
The committed seed stays 1.

| seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing | crossing check |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 75.88 MHz, 34.7 % | 114.92 MHz, 14.9 % | 153.23 MHz, 27.7 % | 143.70 MHz, 19.8 % | 70.04 MHz, 16.7 % | 917 s | pass |
| 2 | 74.95 MHz, 33.1 % | 123.78 MHz, 23.8 % | 163.32 MHz, 36.1 % | 143.37 MHz, 19.5 % | 66.04 MHz, 10.1 % | 2,323 s | pass |
| 3 | 74.86 MHz, 32.9 % | 123.95 MHz, 24.0 % | 166.61 MHz, 38.8 % | 127.88 MHz, 6.6 % | 68.89 MHz, 14.8 % | 1,761 s | pass |
| 4 | 74.63 MHz, 32.5 % | 119.56 MHz, 19.6 % | 148.79 MHz, 24.0 % | 136.69 MHz, 13.9 % | 68.70 MHz, 14.5 % | 822 s | pass |

The core clock's worst path no longer starts in the trace core side: it runs from a link FIFO's read pointer (seeds 2 and 4) or through the combiner's weight check (seeds 1 and 3), with 10.6 to 11.0 ns of routing.
The SDRAM clock's worst path is inside the SDRAM region on every seed, in the controller's command logic (seeds 1 and 3) or from the reader's data FIFO reset synchronizer (seeds 2 and 4), never the record FIFO's read data (review row W3).
The USB clock's path runs from the TXE# input register into the bridge's write logic on every seed, 3.4 to 3.7 ns of logic and 10.8 to 11.7 ns of routing, and keeps 10.1 to 16.7 %.
Link B keeps only 6.6 % on seed 3.
Seeds 2 and 3 routed for 29 and 39 minutes; in the runs below the same seeds were stopped unfinished while many runs shared the machine.

Synthesis by unit in this run (`build/top/utilization.txt`):

| unit | LUTs | estimate | flops | EBR | estimate | MULT18X18D | estimate |
|---|---|---|---|---|---|---|---|
| link receiver and speed bridge | 2,228 | 2,400 | 2,699 | 0 | 0 | 0 | 0 |
| channelizer and UpPTS capture | 24,517 | 7,600 | 12,119 | 24 | 24 | 64 | 48 |
| correlator lanes with code banks | 5,225 | 22,400 | 2,754 | 6 | 40 | 0 | 0 |
| beamforming and noncoherent combiner | 4,050 | 5,200 | 3,652 | 2 | 8 | 34 | 40 |
| delay-profile store and collision resolver | 4,335 | 4,600 | 2,317 | 14 | 24 | 0 | 4 |
| register file and FPACH report | 2,163 | 2,400 | 2,064 | 4 | 2 | 0 | 2 |
| trace capture and SDRAM controller | 7,574 | 4,200 | 5,867 | 11 | 16 | 0 | 0 |
| USB bridge, clocks, resets and top level | 933 | 2,600 | 663 | 0 | 4 | 0 | 0 |
| total | 51,025 | 51,400 | 32,135 | 61 | 118 | 98 | 94 |
| device (LFE5U-85F) | 83,640 | | 83,640 | 208 | | 156 | |

After packing, 56,859 of 83,640 LUT sites (67 %) are used.

## Place and route at 56.32 MHz (W = 141)

These runs used the seed rule of `make pnr-seeds` (the crossing check, ecppack and the PLL read-back on every seed) on working trees with W = 141 and PLL C at 56.32 MHz, each with its own build folder, several runs side by side on one machine, so routing times are not comparable between runs.
The netlist is the same in runs 1 to 4 (50,986 LUTs, 32,135 flops, 61 block RAMs, 98 multipliers), and run 5 adds the SDRAM controller change of b4b138a. Every seed that finished passed the crossing check (17,503 paths, none unlisted) and, from run 3 on, the PLL read-back; hold was met wherever the clocks were. Seed 1 of run 4 was stopped when run 5 had started, and a run of the split FIFO without the controller change was stopped unfinished for the same reason.

| run | regions | seed | core, 56.32 MHz | SDRAM, 100 MHz | link A, B, 120 MHz | USB, 60 MHz | routing | result |
|---|---|---|---|---|---|---|---|---|
| 1, regions of release 1.0 | 1 | 64.11 MHz, 13.8 % | 112.88 MHz, 12.9 % | 153.42, 148.74 MHz | 88.84 MHz | 373 s | meets every clock |
| 1 | 2 | 64.44 MHz, 14.4 % | 107.31 MHz, 7.3 % | 131.23, 135.72 MHz | 96.82 MHz | 597 s | meets every clock |
| 2, whole trace core side in a region, record FIFO in the SDRAM region | 1, 2 | | | | | over 1,900 s | stopped, router stalled (33,198 and 79,352 arcs left) |
| 3, trace region without the probe unit, record FIFO in the SDRAM region | 1 | 63.22 MHz, 12.3 % | 101.66 MHz, 1.7 % | 154.80, 158.08 MHz | 96.76 MHz | 1,730 s | meets every clock |
| 3 | 2 | 72.75 MHz, 29.2 % | 106.66 MHz, 6.7 % | 171.44, 164.47 MHz | 92.77 MHz | 815 s | meets every clock |
| 3 | 3 | 70.73 MHz, 25.6 % | 98.85 MHz, -1.2 % | 160.95, 150.81 MHz | 97.55 MHz | 1,486 s | misses the SDRAM clock |
| 3 | 4 | | | | | over 2,800 s | stopped, router stalled |
| 4, trace region without the probe unit, record FIFO unconstrained | 2 | 78.71 MHz, 39.8 % | 105.51 MHz, 5.5 % | 156.01, 150.90 MHz | 93.56 MHz | 1,243 s | meets every clock |
| 4 | 3 | 70.94 MHz, 26.0 % | 100.78 MHz, 0.8 % | 156.62, 147.19 MHz | 88.98 MHz | 1,253 s | meets every clock |
| 4 | 4 | 73.23 MHz, 30.0 % | 105.72 MHz, 5.7 % | 143.72, 156.35 MHz | 86.27 MHz | 992 s | meets every clock |
| 5, record FIFO split: write side in the trace region, block RAM and read side in the SDRAM region, with the SDRAM controller of b4b138a | 1 | 75.88 MHz, 34.7 % | 114.92 MHz, 14.9 % | 153.23, 143.70 MHz | 70.04 MHz | 860 s | meets every clock |
| 5 | 4 | 74.63 MHz, 32.5 % | 119.56 MHz, 19.6 % | 148.79, 136.69 MHz | 68.70 MHz | 800 s | meets every clock |

Run 1 is the first full place and route at 56.32 MHz, with the floorplan of release 1.0, and its reports were read before any region was changed.
Both seeds meet every clock, but the core clock keeps only 13.8 and 14.4 %, and its worst path is again in the trace core side: on seed 1 it runs from the record FIFO's write-side reset synchronizer at X 16 to X 111, back to X 76, up to the USB bridge's burst-level synchronizer at Y 9 and down again, 1.84 ns of logic and 13.76 ns of routing.
The SDRAM clock's worst path is the controller's command decision (start_next) through the data-word flag and the bank mux into the write-recovery counters, about 15 LUT levels placed beside the pads.

    Info:   clk-to-q  0.40  0.40 Source u_core.u_trace_path.u_trace.u_records.u_wr_reset.stage_TRELLIS_FF_DI.Q
    Info:    routing  5.24  5.64 Net u_core.u_report.slot_LUT4_C_Z_LUT4_Z_1_C_LUT4_A_B_LUT4_D_Z_LUT4_C_D[2] (16,30) -> (111,53)
    Info: 1.84 ns logic, 13.76 ns routing

Run 2 gave the whole trace core side a region of 13 columns beside the raw stages (X 33 to 45, Y 1 to 56, taken from the centre region) and moved the record FIFO into the SDRAM side's region, as the review row W3 asks.
The region held 3,688 LUTs in 5,304 sites (70 %), because the probe unit, which reads every unit of the core, came with it, and the router stalled on both seeds: after 2,200 s seed 1 still had 33,198 arcs to route and seed 2 79,352, where run 1 had finished in 373 and 597 s.
Both were stopped.

Run 3 kept the probe unit out of the region (803 LUTs left in it).
The core clock rose to 63.2 to 72.8 MHz, but its worst path on seed 1 now went from the record FIFO's write side in the SDRAM region to the output queue in the trace region and back (two crossings of the device, 3.44 ns each), because the FIFO's ready, the queue's pop and the FIFO's write form one combinational loop.
The SDRAM clock fell to 98.9 to 106.7 MHz, on the same controller path, and seed 3 missed 100 MHz; seed 4 stalled in routing and was stopped after 2,880 s.

Run 4 left the record FIFO to the placer: the core clock kept 26 to 40 %, but the SDRAM clock stayed at 0.8 to 5.7 %, still on the controller path.
That path was then cut down in the RTL (b4b138a): each bank's write-recovery flag is formed for both outcomes of start_next, which now only selects between them, and the SDRAM side alone reaches 139.6 MHz with its worst path in the reader.

Run 5 is the floorplan now in `flow/floorplan.py`.
The record FIFO is split by instance name so that its write side stays with the output queue and its unregistered block RAM output stays beside the SDRAM writer (review row W3).
On seeds 1 and 4 the core clock keeps 32 to 35 % and the SDRAM clock 15 to 20 %; the core clock's worst path has moved out of the trace core side into a link FIFO's read side (2.38 ns logic, 11.02 ns routing on seed 4), and the SDRAM clock's into the reader's data FIFO reset synchronizer (0.75 ns logic, 7.61 ns routing).
Seeds 2 and 3 of run 5 were stopped after about 1,150 s so that the release run could have the machine; in the release run they finished (above).
The USB clock keeps 14.5 and 16.7 %, less than before; its path runs from the TXE# input register to the bridge's write logic.
The picture `placement-w141-seed1.png` shows seed 1 of the release run (the same placement as seed 1 of run 5) in the colours listed below, with the trace region as the white strip left of the correlator.

## Release run at 07d9726

The release run was `make -k -j10 full MC_THREADS=4` from a clean clone of commit 07d9726, and make ended with exit status 0.
Its own `make synth` gave the netlist, and `make pnr-seeds` routed the four seeds side by side while the rest of the full-size target ran on the same machine.
Every seed meets every clock with no hold violation listed, passes the crossing check and packs with ecppack.
The committed seed stays 1 (`flow/pnr_seed`).

| seed | core, 51.2 MHz | SDRAM, 100 MHz | link A, 120 MHz | link B, 120 MHz | USB, 60 MHz | routing | wall | crossing check |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 64.40 MHz, 25.8 % | 133.65 MHz, 33.7 % | 156.32 MHz, 30.3 % | 149.01 MHz, 24.2 % | 84.67 MHz, 41.1 % | 1,018 s | 27 min | pass |
| 2 | 63.75 MHz, 24.5 % | 123.82 MHz, 23.8 % | 151.29 MHz, 26.1 % | 162.42 MHz, 35.3 % | 82.68 MHz, 37.8 % | 968 s | 26 min | pass |
| 3 | 70.69 MHz, 38.1 % | 120.83 MHz, 20.8 % | 146.67 MHz, 22.2 % | 158.91 MHz, 32.4 % | 71.66 MHz, 19.4 % | 1,184 s | 29 min | pass |
| 4 | 68.66 MHz, 34.1 % | 119.72 MHz, 19.7 % | 145.73 MHz, 21.4 % | 146.28 MHz, 21.9 % | 75.85 MHz, 26.4 % | 1,263 s | 30 min | pass |

Each entry gives nextpnr's Fmax and the margin over the target.
Routing is router1's own time from the log, and wall is the whole place and route of the seed, placement included.
The 10 MHz reference clock, which only runs the power-on reset, passes at 760 to 1,416 MHz.
The SDRAM and link clocks keep more than 19 % on every seed.

On every seed the core clock's critical path starts in the trace core side (at the record FIFO's write-side reset synchronizer on seeds 1 to 3 and in its ABORT logic on seed 4) and is mostly routing, 12.0 to 14.2 ns of 14.2 to 15.7 ns.
Apart from its raw stages, the trace core side has no region, and on seed 1 the path crosses the device from X 25 to X 108 and back to X 74 before it ends at a clock enable of the ABORT logic.
The SDRAM clock's path on seed 1 is the controller's command logic into its ACTIVE decision, the link clocks' paths run from a receiver's word register to its check compare, and the USB clock's path runs from the TXE# input register to the OE# output register, as before the floorplan.

Lines from the seed 1 report and checks:

    Info: Max frequency for clock                   '$glbnet$clk_sdram': 133.65 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$link_clk_p[1]$TRELLIS_IO_IN': 149.01 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock '$glbnet$link_clk_p[0]$TRELLIS_IO_IN': 156.32 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock                    '$glbnet$clk_core': 64.40 MHz (PASS at 51.20 MHz)
    Info: Max frequency for clock    '$glbnet$usb_clkout$TRELLIS_IO_IN': 84.67 MHz (PASS at 60.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_core.u_trace_path.u_trace.u_records.u_wr_reset.stage_TRELLIS_FF_DI.Q
    Info: 1.65 ns logic, 13.87 ns routing
    Info: Router1 time 1018.15s
    hold: no hold/min-delay violation listed by nextpnr after routing
    timing: PASS
    crossings: 17503 paths between clocks, 0 unlisted
    crossings: PASS

### Before and after the floorplan

| run | regions | seeds routed | routing | core | SDRAM | lowest link | USB | crossing check |
|---|---|---|---|---|---|---|---|---|
| 4ee807d, release run before the floorplan, `make pnr-seeds` | none | 3 of 4, seed 4 stopped after 75 min | 1,535 to 3,225 s | 74.4 to 79.0 MHz | 104.5 to 110.6 MHz, 4.5 to 10.6 % | 124.9 MHz, 4.1 % | 67.5 to 80.7 MHz | seed 1 timed again: 18,315 paths, pass |
| ac34cf1, integrated design, `make pnr` (seed 1) | none | 1 of 1 | 2,905 s | 77.46 MHz | 108.05 MHz, 8.1 % | 136.41 MHz, 13.7 % | 77.35 MHz | 17,314 paths, pass |
| 82d9bbc, floorplan development run, `make pnr-seeds` | second set | 4 of 4 | 701 to 2,306 s | 66.9 to 75.9 MHz | 114.2 to 123.3 MHz, 14.2 to 23.3 % | 145.0 MHz, 20.9 % | 81.9 to 94.0 MHz | not run on these seeds |
| 07d9726, release run, `make full` | second set | 4 of 4 | 968 to 1,263 s | 63.75 to 70.69 MHz | 119.72 to 133.65 MHz, 19.7 to 33.7 % | 145.73 MHz, 21.4 % | 71.66 to 84.67 MHz | 17,503 paths, pass on every seed |

The RTL differs from row to row.
The 82d9bbc run used the netlist of 4f87fca, which no longer has the unused PLL output of 4ee807d but does not yet have the per-domain board reset synchronizers and the handshake request flops of ac34cf1.
Only the release has the trace path wrapper and the status snapshot's ARM fields.
The floorplan's gain shows in the routing time, in the SDRAM and link margins, and in every seed finishing.
The core clock is about 10 MHz lower than in the runs without regions, with its path now through the unconstrained trace core side, but it keeps 24 % or more.

### Device after packing (seed 1)

| resource | used | available | share |
|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 56,565 | 83,640 | 67 % |
| TRELLIS_FF | 32,013 | 83,640 | 38 % |
| TRELLIS_RAMW (LUT RAM write ports) | 1,420 | 10,455 | 13 % |
| DP16KD | 59 | 208 | 28 % |
| MULT18X18D | 98 | 156 | 62 % |
| EHXPLLL | 3 | 4 | 75 % |
| DCCA | 5 | 56 | 8 % |
| TRELLIS_IO | 88 | 365 | 24 % |
| IOLOGIC | 64 | 224 | 28 % |
| SIOLOGIC | 14 | 141 | 9 % |

### Synthesis by unit

`make synth` in the release run, by unit, against the customer's estimates (`build/top/utilization.txt`):

| unit | LUTs | estimate | flops | EBR | estimate | MULT18X18D | estimate |
|---|---|---|---|---|---|---|---|
| link receiver and speed bridge | 1,952 | 2,400 | 2,635 | 0 | 0 | 0 | 0 |
| channelizer and UpPTS capture | 24,255 | 7,600 | 12,097 | 24 | 24 | 64 | 48 |
| correlator lanes with code banks | 5,206 | 22,400 | 2,730 | 6 | 40 | 0 | 0 |
| beamforming and noncoherent combiner | 3,577 | 5,200 | 3,467 | 2 | 8 | 34 | 40 |
| delay-profile store and collision resolver | 3,931 | 4,600 | 2,020 | 12 | 24 | 0 | 4 |
| register file and FPACH report | 2,864 | 2,400 | 2,478 | 4 | 2 | 0 | 2 |
| trace capture and SDRAM controller | 7,779 | 4,200 | 5,955 | 11 | 16 | 0 | 0 |
| USB bridge, clocks, resets and top level | 1,179 | 2,600 | 740 | 0 | 4 | 0 | 0 |
| total | 50,743 | 51,400 | 32,122 | 59 | 118 | 98 | 94 |
| device (LFE5U-85F) | 83,640 | | 83,640 | 208 | | 156 | |

The LUT column counts a LUT RAM block as four LUTs, and cells are given to a unit by their names, so a few hundred LUTs move between units from one synthesis to the next.
Earlier syntheses gave 50,691 LUTs at 4ee807d, with the unused PLL output still in place, and 50,692 LUTs and 32,050 flops at 4f87fca.
The estimates are the customer's and are neither targets nor limits.

## Clock-domain crossings

`flow/crossings.py` follows every net of the routed netlist from flops and RAMs of one clock to flops and RAMs of another, and judges each capture pin against its row of the crossing list (clock and reset plan, section Crossings).
In the release run at 07d9726 it found 17,503 paths between clocks on each seed, every one of them on the list and within its bound:

| crossing group | worst on seed 1 | worst on any seed | bound |
|---|---|---|---|
| FIFO pointers and handshakes, one receiving period | 1.37 ns (link A to core) | 1.39 ns (trace record FIFO, seed 4) | 8.33 to 19.53 ns |
| tightest of them against its bound | 1.20 ns (link A acknowledge, core to link A) | 1.20 ns | 8.33 ns |
| LUT RAM reads, two receiving periods | 12.82 ns (link B to core) | 12.82 ns | 39.06 ns |
| clock, close and reset-request toggles | 4.07 ns (USB reset request) | 4.96 ns (seed 4) | 133 ns and more |
| trace status snapshot copy, two core periods | 7.58 ns | 8.41 ns (seed 2) | 39.06 ns |
| board reset release, two receiving periods | 7.39 ns (reference to link B) | 9.82 ns (seed 4) | 16.67 ns |
| report clock boundaries | one clock (core) | one clock | core timing, 203, 268 and 453 paths |

    link A FIFO pointers, request                link_a   core    24     1.37    19.53  PASS
    link B FIFO LUT RAM read                     link_b   core  8300    12.82    39.06  PASS
    board reset release to link_b                   ref link_b     2     7.39    16.67  PASS
    report table requests                          core report   203                    one clock
    crossings: 17503 paths between clocks, 0 unlisted
    crossings: PASS

The delay of a path is the worst arrival at its capture pin from any launch, because nextpnr labels every sink of a net with the launching clock of the net's first entry, so the figures are upper bounds.
A LUT RAM row is bounded by the worst arrival at the reading flop plus 0.72 ns, and that arrival runs through the read side's own logic, which explains the 12.82 ns against the 1.4 ns of the synchronizers.

History.
The check was first run on seed 1 of the release run at 4ee807d, which had been routed without `--detailed-timing-report`.
Its routed netlist was timed again by nextpnr (`--no-pack --no-place` on `routed.json`, routing 0 arcs, with the detailed report), and since that run reads every clock constraint as 12 MHz, the constraints in its report were set back to the LPF frequencies before the check ran.
It found 18,315 paths between clocks, all listed and within bound, with the FIFO pointers at most 1.55 ns, the LUT RAM reads at most 12.77 ns and the board reset release at most 9.65 ns against 16.67 ns.
That run also showed a hazard that the check does not judge: the reset request of every FIFO handshake (`uad_cdc_handshake`, `req`) was decoded from two state flops through a LUT before the far synchronizer, so it could glitch on the step from REQUEST to CLEARED.
The request now comes from a flop of its own (7ffc2e5), with the same cycle behaviour.
The check still does not require a single launching flop per crossing.
The first fresh route with the check inside `make pnr` was seed 1 at ac34cf1, before the floorplan: 17,314 paths, none unlisted, every crossing within its bound (pointers at most 1.21 ns, LUT RAM reads at most 9.45 ns, board reset releases at most 4.66 ns).

## Why routing was slow before the floorplan

At 4ee807d seed 4 was stopped after 75 minutes (47,881 arcs left after 3,825 s of routing), and the others took 26 to 54 minutes.
router1 prints no overuse per iteration, only the arcs left, so we read the slowdown from that column and located the congestion in the routed netlists of seeds 1 to 3 (general routing wires per block of 8 x 8 tiles, and the tiles of every unit's cells).
Seed 1 needed 462,550 arc routes, 100,852 of them with rip-up, for 259,480 arcs.
Seed 4 went backwards near the end, with batches of 1,000 arcs taking up to 82 s instead of 1 to 3 s:

    Info:     372000 |    69154     298305 |  348   652 |     45702|       5.17    3547.86|
    Info:     382000 |    73318     304141 |  632   368 |     47631|      82.44    3718.09|

The link groups were placed far from their pads, which sit in column 0 at rows 17 to 44 (group A) and 47 to 77 (group B).
On seed 1 the middle 80 % of link group A's cells spread over X 4 to 64 and Y 41 to 81, and the trace core side over X 24 to 94, with its raw stages between the two link groups.
Half of all routing wires belonged to channelizer nets, and seeds 1, 2 and 3 had 15, 23 and 18 blocks above 3,000 wires against a device mean of about 1,850.
Before routing the placer already estimated 93.8 to 111.3 MHz for the link clocks on every seed, against 120 MHz.

## Floorplan runs

The first regions (3077364) put the correlator, combiner and resolver into a centre block at X 30 to 105, Y 15 to 70.
On the first try, on the netlist of 4ee807d, all four seeds hung in the placer's legaliser for more than 30 minutes and were stopped.
A flop of the USB bridge that registers the SDRAM side's LUT RAM output was constrained to the usb region while the RAM, in the same slice, was in the sdram region, and a slice split across two regions can never be legalised.
The script now gives each flop the region of the LUT that drives it (1,099 flops in the release run).

With that fix the four seeds placed, but the wirelength after legalisation was 17 % above the unconstrained runs on average, because the legaliser moves each constrained cell to the nearest free site of its region and the correlator piled up along the region's top edge.
Seeds 1, 3 and 4 were stopped after 26 to 31 minutes of routing with 84,330 to 123,081 arcs left.
Seed 2 finished after 2,444 s of routing and met every clock (SDRAM 129.1, link A 158.7, link B 160.2, core 73.4, USB 83.9 MHz), but its routed netlist had 37 blocks above 3,000 wires.
The link regions themselves worked, with the link clocks at 143 to 180 MHz in the placer's estimate on all four seeds.

The second regions (82d9bbc) keep the link groups and raw stages at the left edge, in wider regions, and follow the placer's own arrangement for the rest: the centre block moves to the upper middle (X 34 to 110, Y 1 to 56), the USB region sits inside its top, and the SDRAM region narrows to X 111 to 125.
The wirelength after legalisation fell to 457,172 to 481,831, below the unconstrained runs.
The development run of these regions was `make -k -j4 pnr-seeds` at 82d9bbc, on the netlist of `make synth` at 4f87fca (the same RTL), with other place-and-route jobs beside it.
All four seeds met every clock with no hold violation listed, and the release run keeps these regions unchanged.

| seed | run | routing | wall | core | SDRAM | link A | link B | USB |
|---|---|---|---|---|---|---|---|---|
| 1 | 4ee807d | 1,535 s | 32 min | 79.0 MHz | 110.6 MHz | 144.1 MHz | 124.9 MHz | 67.5 MHz |
| 1 | 82d9bbc | 1,177 s | 30 min | 75.9 MHz | 123.3 MHz | 160.5 MHz | 163.4 MHz | 86.3 MHz |
| 2 | 4ee807d | 3,225 s | 60 min | 75.6 MHz | 104.5 MHz | 152.5 MHz | 151.3 MHz | 80.7 MHz |
| 2 | 82d9bbc | 701 s | 20 min | 66.9 MHz | 122.4 MHz | 149.8 MHz | 160.9 MHz | 87.2 MHz |
| 3 | 4ee807d | 2,282 s | 45 min | 74.4 MHz | 110.6 MHz | 148.5 MHz | 134.5 MHz | 68.6 MHz |
| 3 | 82d9bbc | 2,306 s | 48 min | 74.0 MHz | 114.2 MHz | 163.9 MHz | 145.0 MHz | 81.9 MHz |
| 4 | 4ee807d | stopped after 3,825 s, 47,881 arcs left | 75 min | | | | | |
| 4 | 82d9bbc | 1,746 s | 40 min | 70.9 MHz | 122.9 MHz | 155.7 MHz | 157.8 MHz | 94.0 MHz |

Seed 3 of 82d9bbc was the slow one: its arcs left stayed between 214,000 and 223,000 from 500 s to 1,530 s of routing before it recovered.
In the release run the same seed routed in 1,184 s.

At 4ee807d the SDRAM clock's critical path on seeds 1 to 3 was the controller's read-data spacing counter, link B's 4.1 % on seed 1 came from a receiver's word register routed 1.3 ns across to its check logic, and the USB path started at the TXE# input register.

## Placement

`placement-seed1.png` shows the committed seed (1) of the release run at 07d9726, one tile per 6 x 6 pixels, coloured by the unit with the most cells in the tile: channelizers orange, correlator red-orange, combiner dark blue, resolver light blue, link groups green, raw stages of the trace core side light pink, rest of the trace core side white, report table pink, register file and sequencer yellow, USB bridge purple, SDRAM side red, the rest grey.
The regions of `flow/floorplan.py` are outlined in cyan.
It was drawn from the routed netlist by `flow/placement_png.py` in the seed rule of `make pnr-seeds`.
The link groups sit at the left edge beside their pads with the raw stages to their right, the correlator, combiner and resolver fill the upper middle from left to right, the USB bridge the top right below its pads, and the SDRAM side the right edge, while the channelizers take the lower half and the room left in the regions.

## Runs that decided something

The first release run, at 0ac122e, met every clock on seeds 1, 3 and 4 but left the SDRAM clock with 0.6 to 8.9 % margin, and seed 2 missed it at 99.8 MHz, on the controller's path from a spacing counter through the write-data and ACTIVE decisions (2.73 ns of logic, 7.28 ns of routing).
On seeds 1, 3 and 4 its critical path was the block writer's per-stream decision, about ten LUT levels from the intake pop to the open-block register.
The writer then gained a decide stage that works out a record's stream state while it waits in a register, and the reader's buffer count takes a pop a cycle late (4ee807d), which took the SDRAM side alone from 133.5 to 144.4 MHz (`runs/ooc`).

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 51.2 MHz | 68.4 MHz | 71.2 MHz | 75.0 MHz | 73.9 MHz |
| SDRAM | 100 MHz | 108.9 MHz | **99.8 MHz (fails)** | 104.2 MHz | 100.6 MHz |
| link A | 120 MHz | 153.6 MHz | 146.2 MHz | 151.0 MHz | 156.3 MHz |
| link B | 120 MHz | 154.1 MHz | 143.4 MHz | 152.4 MHz | 159.3 MHz |
| USB | 60 MHz | 72.0 MHz | 87.4 MHz | 80.4 MHz | 86.9 MHz |
| hold | | none listed | none listed | none listed | none listed |
| run time | | 33 min | 57 min | 24 min | 44 min |

An interim run on the netlist of the first integrated trace path (RTL of fe4ccb1, seeds 1 and 2 with router1, seed 3 with router2) showed three things.
Seed 2 met every clock, with the SDRAM clock at 106.6 MHz, the first sign that the SDRAM side loses about a quarter of its out-of-context speed in the full device.
Seed 1 was still ripping up about 10,000 arcs after 70 minutes of routing and was stopped.
router2 on seed 3 diverged (3,783 overused wires at its 17th iteration, 5,234 at its 23rd) and was stopped, so the flow keeps router1.

| run | netlist LUTs | core | SDRAM | link A | link B | USB |
|---|---|---|---|---|---|---|
| release, seed 1, 3bce388 (before the trace path) | 41.7k | 79.5 MHz | | 136.7 MHz | 143.6 MHz | 110.4 MHz |
| interim, seed 2, fe4ccb1 | 49.3k | 72.1 MHz | 106.6 MHz | 134.0 MHz | 150.6 MHz | 82.5 MHz |
| release, seed 1, 0ac122e | 50.7k | 68.4 MHz | 108.9 MHz | 153.6 MHz | 154.1 MHz | 72.0 MHz |
| release, seed 1, 4ee807d | 50.7k | 79.0 MHz | 110.6 MHz | 144.1 MHz | 124.9 MHz | 67.5 MHz |

The USB clock fell from 110 MHz to between 67 and 87 MHz because the pin registers now sit in the I/O cells at the top edge, and the bridge logic that judges their outputs a cycle later is placed away from them.

Earlier history, before the trace path:
The first full place and route (seed 1, at commit 9df0217) showed that the three-PLL cascade builds and met every clock, but with the channelizer's first version (5,085 LUT sites per antenna, 53.0k LUTs in all) the link clocks had only 3.7 % and 5.3 % margin.
The channelizer was then cut to about 3,500 LUT sites per antenna, and two runs of the smaller netlist (seeds 1 and 2, on a working tree between 3eedc2e and 922a0bd, not a commit) gave 136.8 to 142.7 MHz on the links and 71.7 and 75.4 MHz on the core.

| run | netlist LUTs | core | link A | link B |
|---|---|---|---|---|
| first, seed 1, 9df0217 | 53.0k | 75.6 MHz | 126.3 MHz | 124.4 MHz |
| release, seed 1, 3bce388 | 41.7k | 79.5 MHz | 136.7 MHz | 143.6 MHz |

## Not checked

Hold is judged only by what nextpnr lists.
Routing times were measured with other jobs on the machine, so they vary with the load, and no seed was repeated.
The regions were tried in two versions only, and the router's behaviour on seed 3 of 82d9bbc was not explained.
The core clock's critical path through the unconstrained trace core side was not worked on, because every seed keeps 24 % or more.
nextpnr does not time the I/O logic, so the SDRAM, USB and link budgets in the FPGA notes rest on assumed I/O cell and board figures.
