# Release runs

## Release 4.1

The release commit is 40cdbd8: release 4.0 with the bridge's hold behind a soft reset, the clock watches' hold near the loss limit and the sequencer's completion of a captured commit whose capture copy disables every carrier, with four new top-level cases and the clock watch check.
We cloned it into an empty folder and ran the full-size target once, with nothing built beforehand and rumur installed from its Debian package:

    make -k -j10 full MC_THREADS=6

make exited 2 after 2 hours 0 minutes 5 seconds (19:02:13 to 21:02:18 UTC).
Three targets failed: `xstate-subframe` (stopped by its 30-minute limit), `tb-short-cols2` and `tb-short-cols1` (80 of 81 each, group_clock_stop_sweep), and `mutant-full`, which we stopped at m43 after 1 hour 44 minutes because, one row at a time on the loaded machine, it would not have ended in time for the release.
Every other target of `full` passed.
A planted-bug run of six rows, the four new cases at three lane counts and a copy of the testbench with both holds removed ran beside it for parts of the time, so the wall times include that load.
After the run, `make xstate-subframe` and the whole planted-bug table (`scripts/mutate.py run --run full --parallel 6`) ran again in the same checkout, and the group sweep alone at the three lane counts with the clock watch check mended (below).

| item | result |
|---|---|
| place and route, four seeds | all meet every clock, no hold violation listed, crossing check and PLL read-back PASS on each, bitstream packed on each; routed in 1,114, 699, 904 and 2,211 s; the netlist and the figures equal run 11's at f0ef4a3, whose RTL is the same |
| committed seed 1 | core 85.23 MHz (51.3 %), SDRAM 139.57, link A 159.16, link B 162.60, USB 79.22 MHz |
| seed 2 | core 79.31 MHz (40.8 %), SDRAM 129.99, link A 145.20, link B 152.70, USB 81.89 MHz |
| seed 3 | core 81.75 MHz (45.2 %), SDRAM 135.43, link A 145.31, link B 156.54, USB 78.92 MHz |
| seed 4 | core 80.08 MHz (42.2 %), SDRAM 120.73, link A 149.03, link B 143.12, USB 77.88 MHz |
| closure bars | PASS: seeds 1 to 3 meet every bar, seed 4 misses link B's 144 MHz on the receiver's CRC compare |
| crossings | 17,542 paths between clocks on each seed (three more than release 4.0, the hold levels), none unlisted, 0 of 14 pointer bounds above the shorter period |
| PLL C read back from each bitstream | PASS on all four seeds |
| synthesis | 52,129 LUTs, 32,931 flops, 73 DP16KD, 98 MULT18X18D; 58,195 of 83,640 LUT sites (70 %) after packing |
| units alone at 75.1 MHz on the core clock | channelizer 106.2, correlator 131.03 to 143.95 (four seeds), combiner 112.2 and resolver 106.3 (seed 1, block sites fixed), report table 148.0, link group 134.86 and 180.44 (link at 160), trace core side 120.77 and 201.13 (SDRAM at 133), SDRAM side 159.90 (SDRAM at 133) and 218.05 (USB at 80) MHz |
| full-load subframe, COLS = 4 | correlation 216,627 of 225,280 cycles (76.9 %), from the collection end to the last pass with the copy 218,126 (77.5 %), reports 231,974 cycles after the UpPTS end (limit 281,600) |
| full-load subframe, COLS = 2 and 1 | with the copy 434,702 of 450,560 (77.2 %) and 867,854 of 901,120 (77.0 %), reports 453,098 and 899,783 cycles after the UpPTS end (limits 563,200 and 1,126,400) |
| short regression at COLS = 2 and 1 | FAIL, 80 of 81 at each: group_clock_stop_sweep (below) |
| short regression with random initial values | 81 of 81 |
| 100 ms raw capture, unit level | 6,004,566 link words in 23,643 blocks, none lost, 241.9 MB/s, record FIFO peak 4 of 512, longest refresh gap 10.38 us |
| 100 ms raw capture over USB | 6,018,792 link words in 23,700 blocks read back word for word (2,790 s) |
| Monte Carlo | 97 pass lines, none failing, 6,976 s |
| coverage | 81 cases PASS, 3,109 of 3,196 lines with every point hit (97.28 %), 3,164 with a point hit (99.00 %) |
| Rumur model of the FIFO reset handshake | no error, 78,908 states |
| four-state runs | xstate PASSED and the planted flop without reset fails it as it must; xstate-subframe FAIL, stopped by its 1,800 s limit during the subframe (below), and PASSED without the limit afterwards |
| netlist smoke run | PASS, 5.83 ms simulated in 475 s; cell model tests 297,135 checks with eleven planted cell faults caught |
| planted bugs outside CI | stopped at m43 with m01 to m42 caught; the whole table afterwards: 65 caught, m72 and m74 missed (as in release 4.0), m75, m76, m78, m79 and m80 caught (m77 is listed as equivalent and does not run) |

Lines from the log:

    seed      core     SDRAM    link A    link B       USB  routing s  timing  bars
       1     85.23    139.57    159.16    162.60     79.22       1114    PASS  met
       2     79.31    129.99    145.20    152.70     81.89        699    PASS  met
       3     81.75    135.43    145.31    156.54     78.92        904    PASS  met
       4     80.08    120.73    149.03    143.12     77.88       2211    PASS  missed: link B
    closure-bars: PASS, committed seed and 2 others meet every bar
    tb: group_clock_stop_sweep first failure: clock watch: group A took a word 0.000 us after its clock returned from a stop of 1.229 us, and its domain reset asserted 0.038 us after the return
    make: *** [mk/xstate.mk:34: xstate-subframe] Error 1
    make: *** [mk/ci.mk:81: mutant-full] Terminated

### The three failures

Short regression at COLS = 2 and 1.
group_clock_stop_sweep failed at both with a word taken at the first link clock edge after the restart of a 1.229 us stop, 38 ns (COLS = 2) and 25 ns (COLS = 1) before the group reset asserted.
The check sampled the FIFO's write handshake at each rising edge after the restart, and at the first one the FIFO took a word that the receiver had offered at the last edge before the stop.
That edge acts on what was decided before the stop, in the same way as a USB write offered when CLKOUT stopped is judged at the first edge after it (specification, section USB clock stop), and no hold synchronized into the link clock can reach it.
The check now counts transfers from the second rising edge after the restart (3a9a829); the specification already allows the first two edges.
With it the case passes at COLS = 4, 2 and 1 (21, 25 and 25 of 41 stops reset), and on a copy of that tree with both holds removed from the RTL it still fails, on a word taken 25 ns after the return, as it did on the release 4.0 RTL.
The whole short regression was not run again at COLS = 2 and 1; the change can only excuse a transfer at the first edge, and every other case passed in the release run.

Four-state run through one processed subframe.
xstate-subframe was stopped by its 1,800 s limit, with the Monte Carlo, three place-and-route seeds and the short regressions running beside it. Its log ends at the commit write at 109 us, because Icarus writes the log to the file in blocks, and the last 20 lines, which make printed, show register traffic and no error.
`make xstate-subframe` run again in the same checkout was stopped by the same limit beside the planted-bug run, and once more on a nearly idle machine (28 minutes of CPU in its 30). The run's compiled `xstate.vvp`, started by hand without the limit at 21:12:56, passed at 21:54:39 (41.7 minutes): no unknown value, report interrupt at 5.379 ms as in the release 4.0 run.

    xstate: locked at 70172280 ps, subframe start seen by 74889324 ps, report interrupt at 5379142064 ps, end at 5397581772 ps
    xstate: PASSED

Planted bugs.
`make mutant-full` runs one row at a time, and on this machine with the other targets beside it the rows took 1 to 5 minutes each, so the 80-row table would have run until about 22:45.
We stopped it at m43, with m01 to m42 caught, and ran the whole table again in the same checkout with six rows side by side.
That run (20:48:45 to 21:40:04 UTC, 51 minutes, part of it beside the CI dry run) caught 65 of the 67 rows that run outside CI. m72 and m74 are missed as in the release 4.0 run (README known issue 42), and m75, m76, m78, m79 and m80, drawn from this release's changes, are caught.

    mutate: m74 MISSED rtl/top/uad_core.sv:108 drop-reset-term by tb-smoke in 98 s
    mutate: m72 MISSED rtl/regs/uad_sequencer.sv:213 swap-and-or by top-test in 278 s
    mutate: 65 caught, 2 failed

Not checked by this run: hold is judged only by what nextpnr lists, whether nextpnr times the core reset's release through the DCCA, the netlist smoke run is untimed and two-state, the four-state run covers the core only, and nothing is synthesized or timed at COLS = 2 or 1 (README known issues).

## Release 4.0

The release commit is 252ea4f: release 3.0's design with the floor jump, the 64-bit pair-bound stores, reset only where its value matters in every unit of the core, the core reset on a global network, the register file's check state, the probe's entry stage and the floorplan's freed LUTs (W = 141 at 56.32 MHz, COLS = 4 on the FPGA).
We cloned it into an empty folder and ran the full-size target once, with nothing built beforehand and rumur installed from its Debian package:

    make -k -j10 full MC_THREADS=6

The Monte Carlo ran with six threads rather than four to shorten the run; its figures do not depend on the thread count (the recorded run at 041cafb used six and gave release 3.0's figures to the trial).
make exited 2 after 1 hour 42 minutes 6 seconds (22:28:06 to 00:10:12 UTC).
Four targets failed: `closure-bars`, `tb-short-cols2` (76 of 77), `netlist-smoke` (the netlist testbench did not compile) and `mutant-full` (60 caught, 2 missed).
Every other target of `full` passed.
Unit timing runs, a bisection of the failing case and the short regression at COLS = 2 ran beside it for parts of the time, so the wall times include that load.
No item was run again from this checkout; the fixes made after it are listed below with their own runs.

| item | result |
|---|---|
| place and route, four seeds | all meet every clock, no hold violation listed, crossing check and PLL read-back PASS on each, bitstream packed on each; routed in 781, 971, 595 and 707 s |
| committed seed 1 | core 75.98 MHz (34.9 %), SDRAM 129.75, link A 167.34, link B 155.47, USB 93.48 MHz |
| seed 2 | core 68.98 MHz (22.5 %), SDRAM 128.27, link A 153.19, link B 159.21, USB 88.87 MHz |
| seed 3 | core 73.99 MHz (31.4 %), SDRAM 128.50, link A 143.78, link B 143.27, USB 86.36 MHz |
| seed 4 | core 80.15 MHz (42.3 %), SDRAM 133.01, link A 164.18, link B 155.88, USB 93.44 MHz |
| closure bars | FAIL: seeds 1 and 4 meet every bar, seed 2 misses the core bar and seed 3 both link bars (below) |
| crossings | 17,539 paths between clocks on each seed, none unlisted, 0 of 14 pointer bounds above the shorter period |
| PLL C read back from each bitstream | PASS on all four seeds |
| synthesis | 52,038 LUTs, 32,921 flops, 73 DP16KD, 98 MULT18X18D; 58,102 of 83,640 LUT sites (69 %) after packing |
| units alone at 75.1 MHz on the core clock | channelizer 106.2, correlator 131.03 to 143.95 (four seeds), combiner 112.2 and resolver 106.3 (seed 1, block sites fixed), report table 148.0, link group 135.74 and 184.40 (link at 160), trace core side 120.77 and 201.13 (SDRAM at 133), SDRAM side 159.90 (SDRAM at 133) and 218.05 (USB at 80) MHz |
| full-load subframe, COLS = 4 | correlation 216,627 of 225,280 cycles (76.9 %), from the collection end to the last pass with the copy 218,126 (77.5 %), reports 231,974 cycles after the UpPTS end (limit 281,600) |
| full-load subframe, COLS = 2 and 1 | with the copy 434,702 of 450,560 (77.2 %) and 867,854 of 901,120 (77.0 %), reports 453,098 and 899,783 cycles after the UpPTS end (limits 563,200 and 1,126,400) |
| short regression at COLS = 1 | 77 of 77 bit exact |
| short regression at COLS = 2 | FAIL, 76 of 77: r4_board_reset, first USB access 13 cycles after the release against 8 (below) |
| short regression with random initial values | 77 of 77 |
| 100 ms raw capture, unit level | 6,004,566 link words in 23,643 blocks, none lost, 241.9 MB/s, record FIFO peak 4 of 512, longest refresh gap 10.38 us |
| 100 ms raw capture over USB | 6,018,792 link words in 23,700 blocks read back word for word (1,600 s) |
| Monte Carlo | 97 pass lines, none failing, 3,150 s; the model and stimulus are those of the recorded run at 041cafb |
| coverage | 77 cases PASS, 3,104 of 3,191 lines with every point hit (97.27 %), 3,159 with a point hit (99.00 %) |
| Rumur model of the FIFO reset handshake | no error, 78,908 states |
| four-state runs | xstate and xstate-subframe (report interrupt at 5.379 ms) PASSED; the planted flop without reset fails it as it must |
| netlist smoke run | FAIL: the netlist build of the testbench did not compile; the cell model tests passed (297,135 checks, eleven planted cell faults caught) |
| planted bugs outside CI | FAIL: 60 caught, m72 and m74 missed (below) |

Lines from the log:

    seed      core     SDRAM    link A    link B       USB  routing s  timing  bars
       1     75.98    129.75    167.34    155.47     93.48        781    PASS  met
       2     68.98    128.27    153.19    159.21     88.87        971    PASS  missed: core
       3     73.99    128.50    143.78    143.27     86.36        595    PASS  missed: link A, link B
       4     80.15    133.01    164.18    155.88     93.44        707    PASS  met
    closure-bars: FAIL, 1 other seeds meet every bar, 2 needed
    tb: FAIL at 5397.203 us: reset: first usb access 13 cycles after the release, limit 8
    tb_main.cpp:785:38: error: 'class tb::Scoreboard' has no member named 'overrun'
    mutate: m72 MISSED rtl/regs/uad_sequencer.sv:203 swap-and-or by top-test in 124 s
    mutate: m74 MISSED rtl/top/uad_core.sv:108 drop-reset-term by tb-smoke in 39 s
    mutate: 60 caught, 2 failed

### The four failures

Closure bars.
Run 10 at c45464b, whose RTL differs from the release only in how the probe's lane select indexes the lane results (a change for Icarus), met every bar on the committed seed and two others, with the core clock at 78.78 to 81.46 MHz (place-and-route record).
The release netlist placed differently, and on seeds 2 and 3 the core clock's worst path is the same path in the resolver, from its code register through the slot-indexed ready flags and a compare into the profile read position, crossing the centre region three times (12.3 and 11.3 ns of routing, 2.19 ns of logic).
Seed 3's link clocks miss by 0.12 and 0.15 ns, link A on the receiver's one-cycle CRC compare (11 LUT levels in adjacent tiles, as in run 10) and link B on a link FIFO's write handshake.
The core clock then spans 68.98 to 80.15 MHz over the four seeds, against 78.78 to 81.46 MHz in run 10, so a 30 % core margin holds on some placements only.

Short regression at COLS = 2.
r4_board_reset counts the USB cycles from the release of the USB reset to the first byte taken, and the host model's random stalls (RXF# high in 20 % of cycles) were counted with them: 13 cycles, five of them stalls.
The same case already failed at b5d0154, before any change of this release, with no byte waiting at the release because a stall fell on that cycle; the case had last passed at COLS = 2 in the release 3.0 run.
The testbench now counts only cycles in which the host offers a byte and takes a byte as waiting when the host has one ready (5dad3e8); `make tb-short-cols2` then passes 77 of 77 on main, and a limit of 1 in a scratch copy of the case fails at 8 cycles.

Netlist smoke run.
The top-level testbench's `expect_overrun` check, added for the window-move cases, used a scoreboard member that the netlist build's scoreboard lacks, and no netlist run had been made since.
With that member added and the netlist build refusing `expect_overrun` (45049c6, seen refusing window_move_beyond), `make netlist-smoke` passes on the release RTL: 5.83 ms simulated in 255 s, bit exact, with the reset tree's DCCA in the netlist.

Planted bugs.
m74 drops the reset term of the unit reset flops behind `UNIT_RESET_REGS`, so they take the core reset only on a core clock edge rather than with the synchronizer. That is a real fault, and it is missed because no check builds the core with `UNIT_RESET_REGS` = 1.
m72 makes the sequencer take a queued subframe in any state; its check, `top-test`, runs the register file and sequencer bench, whose subframes never queue while processing runs.

Not checked by this run: hold is judged only by what nextpnr lists, whether nextpnr times the core reset's release through the DCCA, the netlist smoke run is untimed and two-state, the four-state run covers the core only, and nothing is synthesized or timed at COLS = 2 or 1 (README known issues).

## Release 3.0

The release commit is 08f9cc2 (the busy-cell resolver, the silicon lane counts and the bounds region of the floorplan, W = 141 at 56.32 MHz). We cloned it into an empty folder and ran the full-size target once, with nothing built beforehand and rumur installed from its Debian package:

    make -k -j10 full MC_THREADS=4

make exited 0 after 1 hour 40 minutes 26 seconds (07:53:13 to 09:33:39 UTC), so every target of `full` passed: the four place-and-route seeds with the crossing check and the PLL read-back, every unit alone, the full-load subframe at COLS = 4, 2 and 1, the short regression at COLS = 2 and 1, both 100 ms raw captures, the Monte Carlo figures, coverage, the Rumur model, the four-state run and its planted flop, the netlist smoke run with its cell model tests, and every planted bug outside CI.
A CI dry run of the same commit ran beside it for its first 13 minutes and passed 23 of 23 steps, so the wall times include that load.
No item was run again. Later commits change only documents.

| item | result |
|---|---|
| place and route, four seeds | all meet every clock, no hold violation listed, crossing check and PLL read-back PASS on each, bitstream packed on each |
| committed seed 1 | core 73.06 (29.7 %), SDRAM 127.89 (27.9 %), link A 151.81, link B 148.81, USB 82.32 MHz, routed in 1,144 s |
| seeds 2 and 3 | core 71.89 and 71.32 MHz, SDRAM 124.16 and 111.12 MHz (11.1 %, seed 3), lowest link 148.81 MHz, lowest USB 78.46 MHz; routed in 2,209 and 1,520 s |
| seed 4 | core 70.15 MHz (24.6 %), SDRAM 121.01 MHz, link A 150.49, link B 156.86, USB 79.75 MHz; routed in 4,385 s and finished 91.5 minutes after it started, inside the 120-minute limit raised before this run and beyond the former 90 minutes |
| crossings | 17,503 paths between clocks on each seed, none unlisted, none over its bound, 0 of 14 pointer bounds above the shorter period |
| PLL C read back from each bitstream | INT_OS, CLKI_DIV 25, CLKFB_DIV 16, CLKOS_DIV 11, CLKOP_DIV 10, VCO 563.2 MHz, CLKOP 56.32 MHz on all four seeds |
| synthesis | 55,079 LUTs, 34,600 flops, 92 DP16KD, 98 MULT18X18D; 61,109 of 83,640 LUT sites (73 %) after packing |
| units alone at 75.1 MHz on the core clock | channelizer 105.2, correlator 138.6 to 145.9 (four seeds), combiner 97.3 and resolver 94.2 (seed 6), report table 146.2, link group 135.1 and 186.6 (link at 160), trace core side 94.9 and 203.6 (SDRAM at 133), SDRAM side 141.6 (SDRAM at 133) and 225.6 (USB at 80) MHz |
| full-load subframe, COLS = 4 | correlation 216,627 of 225,280 cycles (76.9 %), reports 230,416 cycles after the UpPTS end (limit 281,600) |
| full-load subframe, COLS = 2 and 1 | correlation 433,187 of 450,560 and 866,331 of 901,120 cycles, reports 451,542 and 898,227 cycles after the UpPTS end (limits 563,200 and 1,126,400) |
| short regression at COLS = 2 and 1 | 69 of 69 bit exact at each |
| 100 ms raw capture, unit level | 6,004,566 link words in 23,643 blocks, none lost, 241.9 MB/s, record FIFO peak 4 of 512, longest refresh gap 10.38 us |
| 100 ms raw capture over USB | 6,018,792 link words in 23,700 blocks read back word for word, 1,909 s |
| Monte Carlo | 56 pass lines, every bar of release 3 met, the figures equal to the recorded run of the busy-cell resolver (`runs/montecarlo`), 3,205 s |
| coverage | 69 cases PASS, 3,138 of 3,225 lines with every point hit (97.30 %), 3,193 with a point hit (99.01 %) |
| Rumur model of the FIFO reset handshake | no error, 78,908 states |
| four-state run | PASSED; the planted flop without reset fails it as it must |
| netlist smoke run | PASS, 5.83 ms simulated in 361 s; cell model tests 296,135 checks with five planted cell faults caught |
| planted bugs outside CI | 41 caught, 0 failed (m35 to m51 in the guard, the excess, the floor and the pair-bound copy among them) |

Lines from the log:

    seed 1
      $glbnet$clk_sdram                           127.89   100.00   27.9%  PASS
      $glbnet$clk_core                             73.06    56.32   29.7%  PASS
      hold: no hold/min-delay violation listed by nextpnr after routing
    crossings: 17503 paths between clocks, 0 unlisted, 0 of 14 pointer bounds above the shorter period
    pll-check: 80 MHz in, phase detector 3.2 MHz, VCO 563.2 MHz, CLKOP 56.32 MHz
    tb: budget SEQ 2 correlation 216627 of 225280 cycles (76.9 % of the subframe), reports 230416 cycles after UpPTS end, limit 281600
    tb: budget SEQ 2 correlation 866331 of 901120 cycles (76.9 % of the subframe), reports 898227 cycles after UpPTS end, limit 1126400
    pass triple-case1+10-9: third access accepted in at least 95 %
    coverage: 3138 of 3225 lines with every point hit, 97.30 %
    mutate: 41 caught, 0 failed

Not checked by this run: hold is judged only by what nextpnr lists, the netlist smoke run is untimed and two-state, the four-state run covers the core only, and nothing is synthesized or timed at COLS = 2 or 1 (README known issues).

### Second run of the release commit

The same target was run a second time from a clean checkout of 08f9cc2, with rumur installed first, and make exited 2.
Seeds 1 to 3 gave the first run's figures exactly (core 73.06, 71.89 and 71.32 MHz, every clock met), routed in 1,802, 3,557 and 2,350 s.
The Monte Carlo (56 pass lines), coverage (97.30 %), the full-load subframe at COLS = 4, 2 and 1, both 100 ms captures, the units alone, the four-state run, the netlist smoke run, the Rumur model (78,908 states) and the planted bugs (41 of 41) gave the first run's results.
Two items failed:

| item | result |
|---|---|
| seed 4 | stopped by the 7,200 s limit with 30,314 arcs left after 5,795 s of routing; it stalled at 85,000 to 77,000 arcs from 2,225 to 4,470 s of routing, one batch of 1,000 iterations taking 147 s |
| short regression at COLS = 1 | 67 of 69: r1_link_fast and r1_link_slow stopped by the 900 s wall-clock limit per case, while the same cases took 643 s at COLS = 2 and 720 to 744 s in the coverage build of the same run |

The first failure is the stall of the first run (known issue 8 of the README), now past the limit. The second is a limit that decides a correct case by machine load (known issue 34 of the README).

## Release 2.0

The release commit is 71b57ea (W = 141 at 56.32 MHz). We cloned it into an empty folder and ran the full-size target once, with nothing built beforehand and rumur installed from its Debian package:

    make -k -j10 full MC_THREADS=4

make exited 0 after 55 minutes 36 seconds (22:34:53 to 23:30:29 UTC), so every target of `full` passed: the four place-and-route seeds with the crossing check and the PLL read-back, every unit alone, the full-load subframe, both 100 ms raw captures, the Monte Carlo figures, coverage, the Rumur model, the four-state run and its planted flop, the netlist smoke run with its cell model tests, and every planted bug outside CI.
A CI dry run of the same commit ran beside it for its first ten minutes, so the wall times include that load.
No item failed, so nothing was run again. Later commits change only documents.

| item | result |
|---|---|
| place and route, four seeds | all meet every clock, no hold violation listed, crossing check and PLL read-back PASS on each, bitstream packed on each |
| committed seed 1 | core 75.88 (34.7 %), SDRAM 114.92 (14.9 %), link A 153.23, link B 143.70, USB 70.04 MHz |
| seeds 2 to 4 | core 74.63 to 74.95 MHz, SDRAM 119.56 to 123.95 MHz, lowest link 127.88 MHz (6.6 %, link B on seed 3), lowest USB 66.04 MHz (10.1 %, seed 2) |
| routing time | 822 to 2,323 s per seed (router1); seeds 2 and 3 spent several minutes ripping up with the arcs left hardly falling |
| crossings | 17,503 paths between clocks on each seed, none unlisted, none over its bound, 0 of 14 pointer bounds above the shorter period |
| PLL C read back from each bitstream | INT_OS, CLKI_DIV 25, CLKFB_DIV 16, CLKOS_DIV 11, CLKOP_DIV 10, VCO 563.2 MHz, CLKOP 56.32 MHz |
| synthesis | 51,025 LUTs, 32,135 flops, 61 DP16KD, 98 MULT18X18D; 56,859 of 83,640 LUT sites (67 %) after packing |
| units alone at 75.1 MHz on the core clock | channelizer 105.2, correlator 138.6 to 145.9 (four seeds), combiner 94.8, resolver 118.3, report table 146.2, link group 135.1 and 186.6 (link at 160), trace core side 102.8 and 188.1 (SDRAM at 133), SDRAM side 139.6 (SDRAM at 133) and 209.2 (USB at 80) MHz |
| full-load subframe | correlation 216,627 of 225,280 cycles (76.9 %), reports 230,042 cycles after the UpPTS end (limit 281,600) |
| 100 ms raw capture, unit level | 6,004,566 link words in 23,643 blocks, none lost, 241.9 MB/s, record FIFO peak 4 of 512, longest refresh gap 10.38 us |
| 100 ms raw capture over USB | 6,018,792 link words in 23,700 blocks read back word for word, 1,509 s |
| Monte Carlo | every bar met, figures equal to the recorded W = 141 run (`runs/montecarlo`), 2,024 s |
| coverage | 62 cases PASS, 2,965 of 3,045 lines with every point hit (97.37 %), 3,014 with a point hit (98.98 %) |
| Rumur model of the FIFO reset handshake | no error, 78,908 states |
| four-state run | PASSED; the planted flop without reset fails it as it must |
| netlist smoke run | PASS, 5.84 ms simulated in 300 s; cell model tests 296,135 checks with every planted fault caught |
| planted bugs outside CI | 24 caught, 0 failed |

Lines from the log:

    seed 1
      $glbnet$clk_sdram                           114.92   100.00   14.9%  PASS
      $glbnet$clk_core                             75.88    56.32   34.7%  PASS
      hold: no hold/min-delay violation listed by nextpnr after routing
    crossings: 17503 paths between clocks, 0 unlisted, 0 of 14 pointer bounds above the shorter period
    pll-check: 80 MHz in, phase detector 3.2 MHz, VCO 563.2 MHz, CLKOP 56.32 MHz
    tb: budget SEQ 2 correlation 216627 of 225280 cycles (76.9 % of the subframe), reports 230042 cycles after UpPTS end, limit 281600
    pass case3: timing within 1/4 chip in at least 95 %
    coverage: 2965 of 3045 lines with every point hit, 97.37 %
    mutate: 24 caught, 0 failed

Not checked by this run: hold is judged only by what nextpnr lists, the netlist smoke run is untimed and two-state, and the four-state run covers the core only (README known issues).

## Release 1.0

The release commit is 07d9726. We cloned it into an empty folder and ran the full-size target once, with nothing built beforehand:

    make -k -j10 full MC_THREADS=4

make exited 0 after 36 minutes (02:38:50 to 03:14:40 UTC), so every target of `full` passed: the four place-and-route seeds with the crossing check, every unit alone, the full-load subframe, both 100 ms raw captures, the Monte Carlo figures, coverage, the Rumur model, the four-state run and its planted flop, the netlist smoke run with its cell model tests, and every planted bug outside CI.
All four seeds and the other long jobs ran side by side on one 15-core machine, so the wall times below include that load.
No item failed, so nothing was run again.

### Results

| item | result |
|---|---|
| place and route, four seeds | all meet every clock, no hold violation listed, crossing check PASS on each, bitstream packed on each |
| committed seed 1 | core 64.40, SDRAM 133.65, link A 156.32, link B 149.01, USB 84.67 MHz |
| routing time | 968 to 1,263 s per seed (router1), 26 to 30 minutes with packing and placement |
| crossings | 17,503 paths between clocks on each seed, none unlisted, every one within its own bound |
| synthesis | 50,743 LUTs, 32,122 flops, 59 DP16KD, 98 MULT18X18D |
| units alone | every one at least a third above its clock (table in the README and `runs/ooc`) |
| full-load subframe | correlation 196,659 of 204,800 cycles, reports 207,586 cycles after the UpPTS end |
| 100 ms raw capture, unit level | 6,004,566 link words in 23,643 blocks, none lost, 241.9 MB/s |
| 100 ms raw capture over USB | 6,018,792 link words in 23,700 blocks read back word for word, 1,110 s |
| Monte Carlo | every bar met, figures as at 0ac122e (model unchanged), 1,555 s |
| coverage | 2,960 of 3,040 lines (97.4 %; Verilator's summary line prints 97.00 %) |
| Rumur model of the FIFO reset handshake | no error, 78,908 states |
| four-state run | PASSED; the planted flop without reset fails it as it must |
| netlist smoke run | PASS, 5.83 ms simulated in 236 s; cell model tests 296,135 checks, 10 planted faults caught |
| planted bugs outside CI | 24 caught, 0 failed |

### Report excerpts

Seed 1, nextpnr:

    Info: Max frequency for clock                   '$glbnet$clk_sdram': 133.65 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$link_clk_p[1]$TRELLIS_IO_IN': 149.01 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock '$glbnet$link_clk_p[0]$TRELLIS_IO_IN': 156.32 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock                    '$glbnet$clk_core': 64.40 MHz (PASS at 51.20 MHz)
    Info: Max frequency for clock    '$glbnet$usb_clkout$TRELLIS_IO_IN': 84.67 MHz (PASS at 60.00 MHz)
    Info: Router1 time 1018.15s

Seed 1, floorplan script (regions as tile rectangles, cells placed in each against its sites):

    floorplan: 1099 flops take the region of the LUT that drives them
    floorplan: region link_a (1, 10, 22, 46): 2547 cells (TRELLIS_COMB 1085/5544, TRELLIS_FF 1426/5544, TRELLIS_RAMW 36/693)
    floorplan: region raw (23, 10, 32, 84): 1898 cells (TRELLIS_COMB 543/5440, TRELLIS_FF 1355/5440)
    floorplan: region sdram (111, 8, 125, 90): 5488 cells (DP16KD 9/20, TRELLIS_COMB 3155/8512, TRELLIS_FF 2285/8512, TRELLIS_RAMW 39/1064)

Seed 1, crossing check (first rows and the summary):

    crossing                                       from     to paths worst ns bound ns  result
    link A FIFO pointers, request                link_a   core    24     1.37    19.53  PASS
    link A FIFO pointers, acknowledge              core link_a    24     1.20     8.33  PASS
    link A FIFO LUT RAM read                     link_a   core  8300    12.34    39.06  PASS
    crossings: 17503 paths between clocks, 0 unlisted
    crossings: PASS

Full-load subframe and the Monte Carlo bars:

    tb: budget SEQ 2 correlation 196659 of 204800 cycles (76.8 % of the subframe), reports 207586 cycles after UpPTS end, limit 256000
    noise: 100000 subframes, 0 without a report
      alarms per code and subframe 2.50e-04 [2.30e-04, 2.70e-04] (599 in 2400000, 0 flagged as collided)
      worst code (carrier 2, code 5) 4.50e-04 [3.36e-04, 6.02e-04]
    case3: 10000 subframes, 0 without a report
      snr -12 dB, detected 99.16 % [98.96 %, 99.32 %] of 10000 (collided 0, guarded 0)
      timing within 1/4 chip 95.56 % [95.14 %, 95.95 %] of 9916

### What the run does not show

The release run checks timing inside the device only. The SDRAM, USB and link input budgets rest on assumed figures, the netlist smoke run has no delays, and no board was measured (README, known issues).
The place-and-route figures are one run per seed on a loaded machine; routing time in particular varied from 12 to 38 minutes per seed in earlier runs of the same floorplan.
