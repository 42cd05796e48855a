# froe-uppts

FPGA prototype of a base-station ASIC's TD-SCDMA uplink access detector: SYNC-UL detection on three carriers and eight antennas in real time, on an LFE5U-85F (speed grade 8, CABGA554), built with Yosys, nextpnr-ecp5 and Trellis and simulated with Verilator and Icarus.
Eight antennas arrive as 240 Mb/s LVDS links, each antenna is channelized into three carriers, the UpPTS window of each carrier is correlated against up to eight codes on 32 lanes, the antennas are combined into one delay profile per code, and the resolver reports timing and power of each accepted code to a register table that a host reads over a USB FIFO bridge.
On a register-set trigger, trace capture writes every received link word, or the records of one probe point, into a 256 Mbit SDR SDRAM as a ring buffer, and the host reads the trace back over the same bridge.

The RTL is SystemVerilog in ASIC style.
SRAMs, clock gates, the clock divider, the arithmetic divider, synchronizers, input DDR cells and the I/O cell registers sit behind technology wrappers, with a generic set for simulation and the ASIC (`rtl/tech/generic`) and an ECP5 set (`rtl/tech/ecp5`).
The report table runs on the core clock divided by two, which becomes a clock enable on the FPGA (specification, section Report clock).
The lane count is a parameter (LANES = 8 x COLS) and so is the search window (W).
The design searches W = 141 chips (282 half-chip positions) on 32 lanes with a 56.32 MHz core clock (44 cycles per chip, parameter CHIP_CYCLES); release 1.0 closed W = 128 at 51.2 MHz and release 2.0 closed W = 141.
Release 3.0 builds the resolver for a busy cell: its leakage guard uses a bound per pair of codes and lag bin, it counts up to three windows of each detected code, and its floor follows the noise and not one-subframe accesses (specification, section Resolver). The whole core also runs with 16 and 8 lanes at 112.64 and 225.28 MHz for silicon.
Release 4.0 (252ea4f) adds a floor that follows a large fall of the level at once, 64-bit pair-bound stores, reset only where its value matters, the core reset on a global network and registered paths from the release 3.0 reports.
Release 4.1 (40cdbd8) mends three faults at the host's side: a command lost behind a soft reset, a commit that never completed with every carrier disabled, and a clock stop near a watch's limit that was resumed and then reset. Its release run met the closure bars and failed three items, which are marked in section Release 4.1 with what followed.

## Test command

```
make test
```

`.ci/run` installs the Debian packages it uses (g++, make, perl, python3, git), checks the preinstalled Yosys, nextpnr-ecp5, ecppack, ecpunpack, Verilator and Icarus, and runs `make test`.
That chain lints the RTL, runs the model's unit tests, a short Monte Carlo and the SDRAM model's self-test, and the unit testbenches (links, the link input delay's tap count read back from a bitstream, channelizer, correlator, resolver and combiner, SDRAM side, the whole trace path against the SDRAM model, register file, report table and USB bridge), with W = 141 at 56.32 MHz and W = 128 at 51.2 MHz as a second value where a unit depends on them.
It then runs a four-state Icarus run of the whole core from power-up to the first subframe start together with a planted flop without reset that it must catch, and the top-level testbench at W = 141 and 56.32 MHz on short frames bit for bit against the model (81 cases, trace captures read back over USB, the busy-cell, floor-jump and pair-bound cases among them, each ended by its own simulated-time limit after a case that never ends is seen stopped by it), and five of those cases again with the silicon setting of two code columns at 112.64 MHz.
Last, it synthesizes the whole design for the device, checks the generated pin and bank plan against the netlist, packs the design with nextpnr, reads the core clock PLL back from a packed bitstream (`make pll-check`: internal feedback from CLKOS and the four dividers must give 56.32 MHz; it fails on planted CLKOP feedback, a wrong divider, a missing word and a garbled line), prints the utilization, shows the crossing check passing on a small routed design and failing on four planted faults, and checks that six planted bugs are caught.
The steps run side by side, six at a time, each with its own log printed whole when it ends; the steps that link the model wait for it to be built, the netlist checks wait for synthesis, and the six planted bugs run last, side by side, each on its own copy. Every step runs even after another fails, and `make test` fails when any step fails or does not run (seen once with a bad compiler flag given to the SDRAM model's test in a shortened chain: that step failed, the others ran and `make test` exited 2).

The full-size runs are one target outside CI, `make -k -j10 full MC_THREADS=4`: place and route on four seeds with the crossing check and the PLL read-back on each, every unit alone, the full-load subframe, the short cases and the full-load subframe at the silicon lane counts (COLS = 2 at 112.64 MHz and COLS = 1 at 225.28 MHz), 100 ms raw captures at unit level and over USB, the closure bars of the four seeds (`make closure-bars`), the Monte Carlo figures, coverage, the short cases with random initial values (`make tb-short-random`), the Rumur model of the FIFO reset handshake, the four-state run through one processed subframe (`make xstate-subframe`), the netlist smoke run and every planted bug outside CI.
It needs make, python3, yosys and yosys-config, nextpnr-ecp5, ecppack, ecpunpack, verilator and verilator_coverage, iverilog and vvp, rumur (Debian package `rumur`, which CI does not install), cc, g++, git and timeout, and it stops before its first step with a message naming any of them that is missing (seen with rumur absent and with ecpunpack hidden).

The last CI dry run, `.ci/run` with an empty HOME and only /usr/local/bin, /usr/bin and /bin on PATH on a clean clone of c7f0575, passed 23 of 23 steps in 19 minutes 6 seconds with one four-state run beside it (tb-short 664 s with 81 cases, corr-test 767 s, synth 500 s); later commits change only documents. At 3a9a829 it passed in 24 minutes 59 seconds beside the planted-bug run of the whole table. At c80aa2e, on an otherwise idle machine with 77 cases, it passed in 7 minutes 10 seconds, so the longer times come mostly from the load beside them, which was not measured apart from the four new cases (about 70 s of wall time between them). At 6d04458, beside unit timing runs, it passed in 10 minutes 22 seconds, and at 84a9f36 in 7 minutes 47 seconds. At 910ea64, beside the four seeds of run 9, it passed in 13 minutes 33 seconds. On a clean clone of 08f9cc2 (release 3.0) it passed in 12 minutes 36 seconds beside the release run's first ten minutes. At 71b57ea, 22 steps took 623 s, and at 8a48dff 445 s. The serial chain of before, run the same way at 9520158, passed 21 of 21 in 2,266 s, which is why the steps now run side by side.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the design, its derived sizes and margins, and every rule that verification needs |
| `doc/interface.rst` | pins, link electrical format, registers, packets, the report table, trace formats and the outcome wherever requests meet |
| `doc/pin_plan.rst` | the pin and bank plan for the board, generated by `fpga/gen_pins.py plan` |
| `doc/clock_reset_plan.rst` | every clock with its source, PLL settings and domains, every reset with its causes, order, synchronizer and effect on each port, and every clock crossing with its bound |
| `doc/floorplan.rst` | the placement regions, the reasons for them, the placement picture and the routed results |
| `doc/design_review.rst` | the review table: failing case, fix and covering test of every finding |
| `doc/silicon_lanes.rst` | the hand-off of the silicon lane counts: parameters, the load that sets the clock, and what was run at each setting |
| `fpga/README.md` | SDRAM, USB and link input timing budgets |
| `runs/` | records of the runs that decided something: the release run, place and route, unit timing, Monte Carlo, the netlist smoke run, the four-state run and the report clock |
| `rtl/link/README.rst`, `rtl/chan/README.md`, `formal/README.rst` | unit notes and the FIFO reset model |
| `model/README.md`, `tb/top/README.md`, `tb/unit/trace/README.md`, `tb/common/README.md` | the bit-exact model, the top-level testbench, the trace testbench and the SDRAM model |

The hand-off to a board team is the pin and bank plan, the clock and reset plan, the floorplan, the interface document and the timing budgets in the FPGA notes.
The silicon team takes the RTL with the silicon lane counts document, the specification and the interface document.

## Release 4.1

Release 4.1 is commit 40cdbd8, release 4.0 with three mends at the host's side and the same rates, clocks and lane counts.
The bridge holds the command after a SOFT_RESET write until the core reset has closed the command FIFO, so every command sent after SOFT_RESET is executed, also behind a trace burst (interface, section Concurrent requests).
A captured commit whose capture copy has CARRIER_ENABLE = 0 completes once a subframe has started after its tagged one, where before it waited for a window that never came and refused every host write (specification, section Configuration).
Each clock watch holds its domain from half the loss limit until the core has seen the clock again or reset the domain, so a USB or link clock stop near the limit is resumed or reset before the domain takes data, never resumed and then reset (specification, sections Speed bridge and USB clock stop).
Four top-level cases, a clock watch check in every case and unit bench checks cover the three; each failed on the release 4.0 RTL (testbench notes).
Its full-size target was run once from a clean clone of 40cdbd8 with `make -k -j10 full MC_THREADS=6`, and make exited 2 after 2 hours 0 minutes 5 seconds (record in `runs/release`).
Three items failed in that run, and each is marked below with what followed.
Every figure below comes from that run unless its row names another.
After the release, main differs from 40cdbd8 in the testbench's clock watch check, which counts transfers from the second edge after a restart (3a9a829), and in the documents.

### Sign-off items of an FPGA design

| item | figure | run | met |
|---|---|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes the whole design and packs it | 23 steps pass, 81 of 81 top-level cases at COLS = 4 and five at COLS = 2, in 24 minutes 59 seconds beside the planted-bug and four-state runs after the release run | `.ci/run` with an empty HOME on a clean clone of 3a9a829 (the release RTL, with the clock watch check mended after it) | yes |
| full-length Verilator runs show the stated rates | full-load subframe at COLS = 4, 2 and 1, 100 ms raw capture at unit level and read back over USB (targets below) | release run | yes |
| nextpnr meets every clock with hold on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every clock with no hold violation listed: core 79.31 to 85.23 MHz at 56.32, SDRAM 120.73 to 139.57 MHz at 100, links 143.12 to 162.60 MHz at 120, USB 77.88 to 81.89 MHz at 60; routing 699 to 2,211 s per seed | release run, `make pnr-seeds`, `runs/release` | yes |
| PLL C read back from every bitstream | PASS on all four seeds; `make pll-check` in CI fails on planted CLKOP feedback and a wrong divider | release run and CI | yes |
| every port has its pin and I/O standard | 88 ports, `make pins-check` and `make pin-plan-check`, plan in `doc/pin_plan.rst` | CI | yes |
| every clock crossing listed, synchronized and bounded in the routed delays | 17,542 paths between clocks on each seed, none unlisted, every crossing within its bound (the three hold crossings among them), 0 of 14 pointer bounds above the shorter period | release run (`flow/crossings.py` on every seed), `make crossings-test` in CI with four planted faults | yes |
| each external interface has a timing budget with its assumed figures marked | SDRAM, USB and link input budgets, every margin positive on assumed figures; the budgets keep the routed figures of the release 4.0 run | `fpga/README.md` | yes, on assumed figures (known issue 10) |
| testbench covers 90 % of the RTL's lines | 3,109 of 3,196 lines with every point hit (97.28 %), 3,164 with a point hit (99.00 %), 81 cases PASS | release run, `make coverage` | yes |
| smoke test passes on the synthesized netlist | one detection, register and report reads and a 24-block raw trace bit exact against the model (5.83 ms simulated, 475 s); cell model tests 297,135 checks with eleven planted cell faults caught | release run, `make netlist-smoke` | yes |
| short four-state run (Icarus) shows no unknown control output after reset | xstate passes at 56.32 MHz and the planted flop without reset is caught; xstate-subframe was stopped by its 1,800 s limit, and the same compiled run without that limit passed through one processed subframe and its report (interrupt at 5.379 ms, 41.7 minutes beside the planted-bug run) | release run; its `xstate.vvp` run again afterwards | yes (core only, known issue 17; the limit is known issue 44) |
| bitstream packs | ecppack on seeds 1 to 4 | release run | yes |
| pin and bank plan, clock and reset plan, floorplan; interface specified fully enough to verify from; hand-off for silicon | `doc/pin_plan.rst`, `doc/clock_reset_plan.rst` (the hold crossings, the board reset release bounded at the reset synchronizers), `doc/floorplan.rst`, `doc/interface.rst` (commands behind a soft reset, h3's pipeline fill), `doc/silicon_lanes.rst` | documents | yes |
| planted bugs: at least three in CI, one in the constraints, each caught | CI 6 of 6 (one in the pin constraints); outside CI 65 of 67 in a run of the whole table with six rows side by side, among them m75 to m80 drawn from the soft-reset hold, the watch hold and the capture escape (m77 equivalent, m78 the same fault as m63); m72 and m74 missed. `make mutant-full` itself, one row at a time, was stopped at m43 with m01 to m42 caught | CI; `scripts/mutate.py run --run full --parallel 6` in the release checkout after the release run (51 minutes) | no (known issue 42) |
| FIFO reset handshake model-checked | no error, 78,908 states | release run, `make model` | yes |
| resolver unit bench written from the specification, with its own planted faults | resolve-test passes at W = 141 and 128 with random starts and resets in mid-traffic; 58 of 58 planted resolver faults caught, two more listed as equivalent | CI; `make resolve-faults` on e729fa6 (resolver bench notes) | yes |

### Targets

| target | figure | run | met |
|---|---|---|---|
| whole main path bit exact against the model on every regression frame, collided frames included | 81 of 81 short cases at COLS = 4 (CI) and with random initial values; 80 of 81 at COLS = 2 and at COLS = 1 in the release run, where the clock watch check of group_clock_stop_sweep counted a word taken at the first edge after a restart, which was offered before the stop; with the check counting from the second edge (3a9a829) the case passes at COLS = 4, 2 and 1 | release run (`tb-short-cols1`, `tb-short-cols2`, `tb-short-random`); the case alone at 3a9a829 | no in the release run at COLS = 2 and 1, yes after it |
| every command sent after SOFT_RESET executed, a commit with every carrier disabled completed, a clock stop near a watch's limit resumed or reset and never both | soft_reset_behind_burst, commit_carriers_off, usb_clock_stop_sweep (32 of 45 stops reset) and group_clock_stop_sweep (21 of 41) pass at COLS = 4, each failed on the release 4.0 RTL; usb-test's 89 stops across the limit (57 reset) and commands right behind SOFT_RESET; the register file bench's commit without carriers | release run and CI | yes |
| correlation within 80 % of a subframe, the settings copy included | from the collection end to the last pass 218,126 of 225,280 cycles (77.5 %) at COLS = 4, 434,702 of 450,560 (77.2 %) at COLS = 2 and 867,854 of 901,120 (77.0 %) at COLS = 1 | release run, `make tb-full`, `tb-full-cols2`, `tb-full-cols1` | yes |
| reports within one subframe of the UpPTS end | 231,974, 453,098 and 899,783 cycles after the UpPTS end at COLS = 4, 2 and 1 (limits 281,600, 563,200 and 1,126,400) | same | yes |
| Monte Carlo bars of releases 2.0, 3.0 and 4 | 97 pass lines, none failing (6,976 s beside the other runs); the Monte Carlo makes no commit with every carrier disabled, the only case that the model change of this release alters | release run, `make montecarlo`, `runs/montecarlo` | yes |
| committed seed and two others: core 73.2 MHz, other clocks 20 % up, routing under 45 minutes | seeds 1 to 3 meet every bar; seed 4's link B gives 143.12 MHz on the receiver's CRC compare | release run, `make closure-bars` | yes |
| every seed meets every clock with hold, the crossing check and the PLL read-back inside 90 minutes, with `PNR_TIMEOUT` at 5,400 s | all four seeds | release run | yes |
| each unit alone a third above its clock (75.1 MHz on the core clock) | channelizer 106.2, correlator 131.03 to 143.95 (four seeds), combiner 112.2, resolver 106.3, report table 148.0, link group 134.86 (core) and 180.44 (link at 160), trace core side 120.77 (core) and 201.13 (SDRAM at 133), SDRAM side 159.90 (SDRAM at 133) and 218.05 (USB at 80) MHz | release run, `runs/ooc` | yes |
| raw trace at 240 MB/s into the SDRAM, 100 ms of it held, every word accounted for | 6,004,566 link words in 23,643 blocks (100.056 ms) at 241.9 MB/s, none lost, record FIFO peak 4 of 512, longest refresh gap 10.38 us | release run, `make trace-full` | yes |
| the same read back whole over USB at the top level | 6,018,792 link words in 23,700 blocks checked word for word (2,790 s beside the other runs) | release run, `make tb-trace-full` | yes |
| a case's wall-clock limit only backs up its simulated-time limit | `make tb-limit-check` shows a case that never ends stopped at 8 ms simulated | CI | yes |

Utilization after synthesis: 52,129 LUTs, 32,931 flops, 73 block RAMs and 98 MULT18X18D, against the customer's estimates of 51,400 LUTs, 118 RAMs and 94 multipliers; after packing 58,195 of 83,640 LUT sites (70 %). The estimates are neither targets nor limits.

## Release 4.0

Release 4.0 is commit 252ea4f, at the same rates, clocks and lane counts as release 3.0 (W = 141, 56.32 MHz, COLS = 4 on the FPGA, COLS = 2 and 1 for silicon).
The floor jumps to the level when the level falls below FLOOR_FALL / 256 of the floor (specification, section Resolver).
The pair-bound stores hold 64-bit words (12 block RAMs against 31, a 1,538-cycle copy that ends last, both stores cleared after every reset).
Every unit of the core keeps its reset only where its value matters, and the core reset reaches its flops on a global network (clock and reset plan, section Reset distribution).
The register file takes a host command at once and holds it in a check state during the settings copy, and the trace probe enters its records through a registered stage.
The floorplan leaves to the placer every LUT whose name points at a region that it does not serve (floorplan, section Regions).
Its full-size target was run once from a clean clone of 252ea4f with `make -k -j10 full MC_THREADS=6`, and make exited 2 after 1 hour 42 minutes (record in `runs/release`).
Four items failed, and each is marked below with what followed.
Every figure below comes from that run unless its row names another.

Its failures were mended after it and are held by release 4.1: the first-access check of r4_board_reset (5dad3e8), the netlist build of the testbench (45049c6) and m04's row (f847f89). Planted bugs m72 and m74 are still missed, and the closure bars were met in the release 4.1 run.

### Sign-off items of an FPGA design

| item | figure | run | met |
|---|---|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes the whole design and packs it | 23 steps pass, 77 of 77 top-level cases at COLS = 4 and five at COLS = 2, in 8 minutes 4 seconds | `.ci/run` with an empty HOME on a clean clone of 6691eac (the release RTL, with the testbench mended after it) and of 6d04458 (RTL as released but for one assertion) | yes |
| full-length Verilator runs show the stated rates | full-load subframe at COLS = 4, 2 and 1, 100 ms raw capture at unit level and read back over USB (targets below) | release run | yes |
| nextpnr meets every clock with hold on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every clock with no hold violation listed: core 68.98 to 80.15 MHz at 56.32, SDRAM 128.27 to 133.01 MHz at 100, links 143.27 to 167.34 MHz at 120, USB 86.36 to 93.48 MHz at 60; routing 595 to 971 s per seed | release run, `make pnr-seeds`, `runs/release` | yes |
| PLL C read back from every bitstream | PASS on all four seeds; `make pll-check` in CI fails on planted CLKOP feedback and a wrong divider | release run and CI | yes |
| every port has its pin and I/O standard | 88 ports, `make pins-check` and `make pin-plan-check`, plan in `doc/pin_plan.rst` | CI | yes |
| every clock crossing listed, synchronized and bounded in the routed delays | 17,539 paths between clocks on each seed, none unlisted, every crossing within its bound, 0 of 14 pointer bounds above the shorter period | release run (`flow/crossings.py` on every seed), `make crossings-test` in CI with four planted faults | yes |
| each external interface has a timing budget with its assumed figures marked | SDRAM, USB and link input budgets with the routed figures of this run, every margin positive on assumed figures | `fpga/README.md` | yes, on assumed figures (known issue 10) |
| testbench covers 90 % of the RTL's lines | 3,104 of 3,191 lines with every point hit (97.27 %), 3,159 with a point hit (99.00 %), 77 cases PASS | release run, `make coverage` | yes |
| smoke test passes on the synthesized netlist | the netlist build of the testbench did not compile in the release run (a scoreboard member of the window-move cases missing there); mended at 45049c6, where one detection, register and report reads and a 24-block raw trace are bit exact against the model (5.83 ms simulated, 255 s, the reset tree's DCCA in the netlist); cell model tests 297,135 checks with eleven planted cell faults caught | release run; `make netlist-smoke` at 45049c6 on the release RTL | no in the release run, yes after it |
| short four-state run (Icarus) shows no unknown control output after reset | passes at 56.32 MHz, the planted flop without reset caught, and through one processed subframe with its report (`make xstate-subframe`, interrupt at 5.379 ms) | release run and CI | yes (core only, known issue 17) |
| bitstream packs | ecppack on seeds 1 to 4 | release run | yes |
| pin and bank plan, clock and reset plan, floorplan; interface specified fully enough to verify from; hand-off for silicon | `doc/pin_plan.rst`, `doc/clock_reset_plan.rst` (reset classes and the reset tree), `doc/floorplan.rst` (picture of run 10's seed 1), `doc/interface.rst` (FLOOR_FALL, the pair-bound clear, the command hold), `doc/silicon_lanes.rst` | documents | yes |
| planted bugs: at least three in CI, one in the constraints, each caught | CI 4 of 4 (one in the pin constraints); outside CI 60 of 62 in one `make mutant-full`, among them m56 to m74 drawn from the floor, copy, reset and host-hold lines; m72 (the sequencer takes a queued subframe in any state) is missed by its check, the register file and sequencer bench, and m74 (the unit reset flops behind `UNIT_RESET_REGS` take the core reset only on a clock edge) is missed, because no check builds the core with `UNIT_RESET_REGS` = 1 | CI and release run | no (known issue 42) |
| FIFO reset handshake model-checked | no error, 78,908 states | release run, `make model` | yes |
| resolver unit bench written from the specification, with its own planted faults | resolve-test passes at W = 141 and 128 with random starts and resets in mid-traffic; 58 of 58 planted resolver faults caught, two more listed as equivalent | CI; `make resolve-faults` on e729fa6 (resolver bench notes) | yes |

### Targets

| target | figure | run | met |
|---|---|---|---|
| whole main path bit exact against the model on every regression frame, collided frames included | 77 of 77 short cases at COLS = 4 (CI) and at COLS = 1, and with random initial values; 76 of 77 at COLS = 2 in the release run, where r4_board_reset counted the host's random stalls into its first-access distance (13 USB cycles against 8); 77 of 77 at COLS = 2 after the check was mended (5dad3e8); full_load and trace_raw_100ms | release run (`tb-short-cols1`, `tb-short-cols2`, `tb-short-random`); `make tb-short-cols2` at 5dad3e8 | no in the release run at COLS = 2, yes after it |
| correlation within 80 % of a subframe, the settings copy included | from the collection end to the last pass 218,126 of 225,280 cycles (77.5 %) at COLS = 4, 434,702 of 450,560 (77.2 %) at COLS = 2 and 867,854 of 901,120 (77.0 %) at COLS = 1 | release run, `make tb-full`, `tb-full-cols2`, `tb-full-cols1` | yes |
| reports within one subframe of the UpPTS end | 231,974, 453,098 and 899,783 cycles after the UpPTS end at COLS = 4, 2 and 1 (limits 281,600, 563,200 and 1,126,400) | same | yes |
| Monte Carlo bars of releases 2.0, 3.0 and 4 | 97 pass lines, none failing (3,150 s): false alarms on noise alone, lone-access detection and timing (Case 3 by under a point, known issue 1), the busy-cell rows of release 3.0, and release 4's rows below | release run, `make montecarlo`, `runs/montecarlo` | yes |
| -12 dB access in each of the eight subframes after a 16-subframe +6 dB noise step ends, and after four consecutive +10 dB accesses, within one point of the lone figure | upper end of the difference at most 0.34 and 0.58 point after the step (Case 1, Case 3), 0.46 and 0.74 after the strong accesses, 3,000 events per subframe | release run; figures of the recorded run at 041cafb, whose model and stimulus the release holds unchanged | yes |
| false alarms per code in each of the eight reports after a noise step ends, and after it starts | worst upper ends 7.27e-4 and 7.27e-4 (40,800 code-subframes per report) | same | yes |
| no floor jump on steady noise | smallest 256 L / F 213.5 in 2,400,000 code-subframes against 192 | same | yes |
| third access 9 dB below two +10 dB accesses, 10,000 trials each | 96.23 % on Case 1 against 95 %, 93.29 % on Case 3 against 90 % | same | yes |
| floor jump bit exact in the RTL | floor_jump_noise_step, floor_jump_after_strong and release3_floor (FLOOR_FALL 0, equal to release 3.0's model, `make cmodel-release3`) among the short cases | CI | yes |
| pair bounds: the copy's orderings, the bounds after reset and the window move | top cases bounds_first_guard, bounds_after_reset, window_move_limit and window_move_beyond (limit 2,500 samples at COLS = 4); the register file bench holds PAIR_BOUND reads until the copy is done | CI | yes |
| reset only where its value matters, with evidence that sees a wrongly classed flop | every unit of the core (clock and reset plan, section Reset distribution); unit benches from random starts with resets in mid-traffic, each seen failing on a removed reset; tb-short-random 77 of 77; xstate-subframe through one processed subframe; m54 and m55 caught | release run and CI | yes (known issue 36) |
| rest of the core reset on a global network, chosen from the routed wires | the core reset's 3,273 loads on a DCCA with 6,423 to 6,507 pips and one general wire, against 7,074 flops with 17,587 to 19,008 pips and 4,767 to 6,197 general wires in run 9 | run 10 at c45464b, `flow/net_wires.py` (place-and-route record) | yes |
| every seed meets every clock with hold, the crossing check and the PLL read-back inside 90 minutes, with `PNR_TIMEOUT` at 5,400 s | all four seeds, 21 to 32 minutes each with packing and placement, four side by side | release run | yes |
| committed seed and two others: core 73.2 MHz, other clocks 20 % up, routing under 45 minutes | met in run 10 at c45464b (core 78.78 to 81.46 MHz, seed 3's link B at 140.31 MHz on the receiver's CRC compare). In the release run only seeds 1 and 4 meet every bar: seed 2 gives 68.98 MHz on a resolver path that crosses the centre three times, and seed 3 gives 143.78 and 143.27 MHz on the two links | run 10 (place-and-route record); release run, `make closure-bars` (exit 1) | no in the release run (known issue 2) |
| each unit alone a third above its clock (75.1 MHz on the core clock) | channelizer 106.2, correlator 131.03 to 143.95 (four seeds), combiner 112.2, resolver 106.3 (seed 1; 108.6, 107.4 and 104.2 on seeds 2 to 4 at 252ea4f's RTL), report table 148.0, link group 135.74 (core) and 184.40 (link at 160), trace core side 120.77 (core) and 201.13 (SDRAM at 133), SDRAM side 159.90 (SDRAM at 133) and 218.05 (USB at 80) MHz | release run, `runs/ooc`; resolver seeds 2 to 4 with `RESOLVE_OOC_SEED` | yes |
| raw trace at 240 MB/s into the SDRAM, 100 ms of it held, every word accounted for | 6,004,566 link words in 23,643 blocks at 241.9 MB/s, none lost, record FIFO peak 4 of 512, longest refresh gap 10.38 us | release run, `make trace-full` | yes |
| the same read back whole over USB at the top level | 6,018,792 link words in 23,700 blocks checked word for word (1,600 s) | release run, `make tb-trace-full` | yes |
| a case's wall-clock limit only backs up its simulated-time limit | each case ends on its own simulated-time limit; `make tb-limit-check` shows a case that never ends stopped at 8 ms simulated | CI | yes |

Utilization after synthesis: 52,038 LUTs, 32,921 flops, 73 block RAMs and 98 MULT18X18D, against 55,079 LUTs, 34,600 flops and 92 block RAMs in release 3.0 and the customer's estimates of 51,400 LUTs, 118 RAMs and 94 multipliers; after packing 58,102 of 83,640 LUT sites (69 %). The estimates are neither targets nor limits.

## Release 3.0

Release 3.0 is commit 08f9cc2: the resolver is built for a busy cell, and the whole core also runs at the silicon lane counts.
The leakage guard uses a bound per pair of codes and lag bin, the resolver counts up to three windows of each detected code, and its floor follows the noise and not one-subframe accesses (specification, section Resolver).
The core runs with COLS = 4 at 56.32 MHz on the FPGA and with COLS = 2 at 112.64 MHz and COLS = 1 at 225.28 MHz for silicon (silicon lane counts document).
The pair-bound path has its own placement region (floorplan, section Regions), because without it the committed seed did not route (runs 6 and 7 of the place-and-route record).
Its full-size target was run once from a clean clone of 08f9cc2 with `make -k -j10 full MC_THREADS=4`, and make exited 0 after 1 hour 40 minutes, so every target of `full` passed (record in `runs/release`).
Every figure below comes from that run unless its row names another; later commits change only documents.

A second run of the same target from a clean checkout of 08f9cc2 (rumur installed first) exited 2.
Seeds 1 to 3 gave the first run's figures exactly (routing 1,802, 3,557 and 2,350 s), and so did the Monte Carlo, coverage, the full-load subframe at COLS = 4, 2 and 1, both 100 ms captures, the units alone, the four-state run, the netlist smoke run, the Rumur model and the planted bugs.
Two items failed.
Seed 4 was stopped by the 120-minute limit with 30,314 arcs left after 5,795 s of routing, after a stall at 85,000 to 77,000 arcs from 2,225 to 4,470 s (one batch of 1,000 iterations took 147 s), the same signature as in the first run.
`tb-short-cols1` passed 67 of 69, because r1_link_fast and r1_link_slow were stopped by the 900 s wall-clock limit per case, while the same cases took 643 s at COLS = 2 and 720 to 744 s in the coverage build of that run, so the limit decided them by machine load and not by the design (known issue 34).
Release 3.0's sign-off therefore rests on one passing run of two, and its seed 4 is not reproducible inside the limit (known issue 8).

### Sign-off items of an FPGA design

| item | figure | run | met |
|---|---|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes the whole design and packs it | 23 steps pass, 69 of 69 top-level cases at COLS = 4 and five at COLS = 2, in about 12.5 minutes | `.ci/run` with an empty HOME on a clean clone of 08f9cc2 | yes |
| full-length Verilator runs show the stated rates | full-load subframe at COLS = 4, 2 and 1, 100 ms raw capture at unit level and read back over USB (targets below) | release run | yes |
| nextpnr meets every clock with hold on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every clock with no hold violation listed: core 70.15 to 73.06 MHz at 56.32 (24.6 to 29.7 %), SDRAM 111.12 to 127.89 MHz at 100 (lowest seed 3, 11.1 %), links 148.81 to 158.58 MHz at 120 (24.0 % and more), USB 78.46 to 82.32 MHz at 60 (30.8 % and more); routing 1,144 to 4,385 s per seed, seed 4 inside the 120-minute limit only, and stopped by it in a second run (known issue 8) | release run, `make pnr-seeds`, `runs/pnr` | yes in the release run, not in the second run (seed 4) |
| PLL C read back from every bitstream | INT_OS, CLKI_DIV 25, CLKFB_DIV 16, CLKOS_DIV 11, CLKOP_DIV 10, VCO 563.2 MHz, CLKOP 56.32 MHz on all four seeds; `make pll-check` in CI fails on planted CLKOP feedback and a wrong divider | release run and CI | yes |
| every port has its pin and I/O standard | 88 ports, `make pins-check` and `make pin-plan-check`, plan in `doc/pin_plan.rst` | CI | yes |
| every clock crossing listed, synchronized and bounded in the routed delays | 17,503 paths between clocks on each seed, none unlisted, every crossing within its bound, 0 of 14 pointer bounds above the shorter period | release run (`flow/crossings.py` on every seed), `make crossings-test` in CI with four planted faults | yes |
| each external interface has a timing budget with its assumed figures marked | SDRAM, USB and link input budgets at 56.32 MHz with the routed figures of this run, every margin positive on assumed figures | `fpga/README.md` | yes, on assumed figures (known issue 10) |
| testbench covers 90 % of the RTL's lines | 3,138 of 3,225 lines with every point hit (97.30 %), 3,193 with a point hit (99.01 %), 69 cases PASS | release run, `make coverage` | yes |
| smoke test passes on the synthesized netlist | one detection, register and report reads and a 24-block raw trace bit exact against the model, PLLs replaced by testbench clocks at 56.32 and 100 MHz (5.83 ms simulated, 361 s); cell model tests 296,135 checks with five planted cell faults caught | release run, `make netlist-smoke`, `runs/netlist` | yes |
| short four-state run (Icarus) shows no unknown control output after reset | passes at 56.32 MHz, the planted flop without reset caught | release run and CI, `make xstate xstate-planted` | yes (core only, known issue 17) |
| bitstream packs | ecppack on seeds 1 to 4 | release run | yes |
| pin and bank plan, clock and reset plan, floorplan; interface specified fully enough to verify from; hand-off for silicon | `doc/pin_plan.rst`, `doc/clock_reset_plan.rst`, `doc/floorplan.rst` (bounds region, picture of seed 1 of this run), `doc/interface.rst` (pair bounds, EXCESS_WINDOWS, GUARD_SHARE, FLOOR_MODE), `doc/silicon_lanes.rst` | documents | yes |
| planted bugs: at least three in CI, one in the constraints, each caught | CI 4 of 4 (one in the pin constraints); outside CI 41 of 41 in one `make mutant-full`, among them m35 to m51 in the guard, the excess, the floor and the pair-bound copy | CI and release run | yes |
| FIFO reset handshake model-checked | no error, 78,908 states | release run, `make model` | yes |
| resolver unit bench written from the specification, with its own planted faults | resolve-test passes at W = 141 and 128 with the busy-cell rules; 52 of 52 planted resolver faults caught, two more listed as equivalent | CI; `make resolve-faults` on b7fa113 (resolver bench notes) | yes |

### Targets

| target | figure | run | met |
|---|---|---|---|
| whole main path bit exact against the model on every regression frame, collided frames included | 69 of 69 short cases at COLS = 4 (CI), among them busy_third_access, busy_eight_equal, busy_weak_after_strong, busy_case2_ghosts, busy_noise_step, busy_bounds_copy and release2_guard, and 69 of 69 at COLS = 2 and at COLS = 1; full_load and trace_raw_100ms | CI and release run (`tb-short-cols2`, `tb-short-cols1`) | yes |
| correlation within 80 % of a subframe | COLS = 4: 216,627 of 225,280 cycles (76.9 %); COLS = 2: 433,187 of 450,560; COLS = 1: 866,331 of 901,120 | release run, `make tb-full`, `tb-full-cols2`, `tb-full-cols1` | yes |
| reports within one subframe of the UpPTS end | COLS = 4: 230,416 cycles after the UpPTS end (limit 281,600); COLS = 2: 451,542 (563,200); COLS = 1: 898,227 (1,126,400) | same | yes |
| false alarms per code on noise alone below 1e-3, every code on its own | pooled 3.37e-4 (3.14e-4 to 3.61e-4), worst code (carrier 0, code 0) 6.10e-4 (4.75e-4 to 7.83e-4), 100,000 subframes | release run, `make montecarlo`, `runs/montecarlo` | yes |
| detection of a lone access at -12 dB per-antenna chip SNR at least 99 % | Case 1 99.62 %, Case 3 99.09 % (98.88 to 99.26 %) | same | yes, Case 3 by 0.09 point (known issue 1) |
| timing within a quarter chip in 95 % of detections | Case 1 99.73 %, Case 3 95.63 % (95.21 to 96.02 %); Case 3 on the held-out seed 95.65 %, on the second code bank 96.45 % | same; held-out seed and second bank from `make montecarlo` options (`runs/montecarlo`, busy-cell resolver) | yes, Case 3 by less than a point (known issue 1) |
| third access 9 dB below two equal +10 dB accesses accepted in at least 95 % (Case 1) and 90 % (Case 3) | 96.20 % and 93.10 % (1,000 trials each) | release run, `make montecarlo` | yes, by small margins (known issue 3) |
| eight equal accesses at 0 dB on one carrier, each accepted in at least 99 % | 100.00 % on Case 1 and Case 3 (8,000 accesses each) | same | yes |
| -12 dB access in each of the eight subframes after a +10 dB access within one point of the lone figure | every subframe within +0.19 point, upper end of the difference at most 0.77 point (2,000 events per profile) | same | yes |
| accepted ghosts per silent code below 1e-3 beside two +10 dB accesses, two arrivals of one code and a lone +10 dB Case 2 access | 1.67e-4 and 0 (12,000 each), 0 and 0 (14,000 each), 1.43e-4 (14,000) | same | yes |
| false alarms per code below 1e-3 in each of the eight reports after a noise step, a core reset and a group rejoin | worst upper ends 8.75e-4, 8.75e-4 and 6.67e-4 (40,800 code-subframes per report) | same | yes |
| settings calibrated on the tuning seed only | EXCESS_WINDOWS 3, GUARD_SHARE 160, host margin 0.9, FLOOR_MODE 1, MULTIPATH_WINDOW 40, THRESHOLD kept at 3264, with release 2.0's other register defaults | `runs/montecarlo/attempts.sh` steps floor, pairs, busy, busy-threshold | yes |
| release 2.0's statuses at release 2.0's guard setting | 24 entries equal word for word | `make cmodel-release2` (in CI's `cmodel-test`) | yes |
| raw trace at 240 MB/s into the SDRAM, 100 ms of it held, every word accounted for | 6,004,566 link words in 23,643 blocks at 241.9 MB/s, none lost, record FIFO peak 4 of 512, longest refresh gap 10.38 us | release run, `make trace-full` | yes |
| the same read back whole over USB at the top level | 6,018,792 link words in 23,700 blocks checked word for word (1,909 s) | release run, `make tb-trace-full` | yes |
| each unit alone a third above its clock (75.1 MHz on the core clock) | channelizer 105.2, correlator 138.6 to 145.9 (four seeds), combiner 97.3 and resolver 94.2 (seed 6), report table 146.2, link group 135.1 (core) and 186.6 (link at 160), trace core side 94.9 (core) and 203.6 (SDRAM at 133), SDRAM side 141.6 (SDRAM at 133) and 225.6 (USB at 80) MHz | release run, `runs/ooc` | yes |
| a link group that loses its clock, or a link that loses framing, leaves combining within a subframe and rejoins by itself | top cases rejoin_coherent, rejoin_stale, frames_group_stop, r4_group_reset, relock_across_start | CI | yes |
| each reset alone, in mid-traffic, and an access in the first cycle after each reset | every reset with its case in the review table | CI | yes |

Utilization after synthesis: 55,079 LUTs, 34,600 flops, 92 block RAMs and 98 MULT18X18D, against 51,025 LUTs, 32,135 flops and 61 block RAMs in release 2.0 and the customer's estimates of 51,400 LUTs, 118 RAMs and 94 multipliers; after packing 61,109 of 83,640 LUT sites (73 %). The resolver takes 29 block RAMs and the pair-bound shadow store in the register file 16, against the customer's estimates of 24 and 2; the estimates are neither targets nor limits. The per-unit table is in `runs/pnr/README.md`.

## Release 2.0

Release 2.0 is commit 71b57ea, kept here as the record of that release: the search window is W = 141 chips within the same 32 lanes, and the core clock is 56.32 MHz from PLL C with internal feedback from its secondary output (clock and reset plan, section Clocks).
The load is 3 carriers x 282 positions x 2 code groups x 128 taps = 216,576 cycles in 1,692 passes against an 80 % budget of 225,280 cycles, and the reports are due 281,600 cycles after the UpPTS end (specification, section Rates and the core clock).
Every figure that was a fixed number of core cycles now follows CHIP_CYCLES: the 2.5 ms holdoff, the 50 us collection time (375 word slots in the model), the report deadline and the clock-loss limits of 1.25 us and 5 us.
Its full-size target was run once from a clean clone of 71b57ea with `make -k -j10 full MC_THREADS=4` and passed every target in 56 minutes (record in `runs/release`).
Every figure below comes from that run unless its row names another; later commits change only documents.

### Sign-off items of an FPGA design

| item | figure | run | met |
|---|---|---|---|
| CI lints, runs the self-checking top-level testbench against the model, synthesizes the whole design and packs it | 22 steps pass, 62 of 62 top-level cases at W = 141 | `.ci/run` with an empty HOME on a clean clone of 71b57ea | yes |
| full-length Verilator runs show the stated rates | full-load subframe, 100 ms raw capture at unit level and read back over USB (targets below) | release run | yes |
| nextpnr meets every clock with hold on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every clock with no hold violation listed: core 74.63 to 75.88 MHz at 56.32 (32.5 to 34.7 %), SDRAM 114.92 to 123.95 MHz at 100 (14.9 to 24.0 %), links 127.88 to 166.61 MHz at 120 (lowest link B on seed 3, 6.6 %), USB 66.04 to 70.04 MHz at 60 (10.1 to 16.7 %); routing 822 to 2,323 s per seed | release run, `make pnr-seeds`, `runs/pnr` | yes |
| PLL C read back from every bitstream | INT_OS, CLKI_DIV 25, CLKFB_DIV 16, CLKOS_DIV 11, CLKOP_DIV 10, VCO 563.2 MHz, CLKOP 56.32 MHz on all four seeds; `make pll-check` in CI fails on planted CLKOP feedback and a wrong divider | release run and CI | yes |
| every port has its pin and I/O standard | 88 ports, `make pins-check` and `make pin-plan-check`, plan in `doc/pin_plan.rst` | CI | yes |
| every clock crossing listed, synchronized and bounded in the routed delays | 17,503 paths between clocks on each seed, none unlisted, every crossing within its bound, pointers and handshakes bounded by the shorter of their two periods (0 of 14 above it) | release run (`flow/crossings.py` on every seed), `make crossings-test` in CI with four planted faults | yes |
| each external interface has a timing budget with its assumed figures marked | SDRAM, USB and link input budgets at 56.32 MHz, every margin positive on assumed figures | `fpga/README.md` | yes, on assumed figures (known issue 10) |
| testbench covers 90 % of the RTL's lines | 2,965 of 3,045 lines with every point hit (97.37 %), 3,014 with a point hit (98.98 %), 62 cases PASS; since the release the rule gates on the first figure alone and stops a case after 900 s, and on the working tree on top of 8333c40 it gave the same figures with the longest case at 343 s (r1_link_fast, 956 s in all with three cases at a time) | release run, `make coverage` | yes |
| smoke test passes on the synthesized netlist | one detection, register and report reads and a 24-block raw trace bit exact against the model, PLLs replaced by testbench clocks at 56.32 and 100 MHz (5.84 ms simulated, 300 s); cell model tests 296,135 checks | release run, `make netlist-smoke`, `runs/netlist` | yes |
| short four-state run (Icarus) shows no unknown control output after reset | passes at 56.32 MHz, the planted flop without reset caught | release run and CI, `make xstate xstate-planted` | yes (core only, known issue 17) |
| bitstream packs | ecppack on seeds 1 to 4 | release run | yes |
| pin and bank plan, clock and reset plan, floorplan; interface specified fully enough to verify from | `doc/pin_plan.rst`, `doc/clock_reset_plan.rst` (PLL C with its feedback and read-back), `doc/floorplan.rst` (regions with the trace region and the split record FIFO, picture of seed 1), `doc/interface.rst` (W = 141 ranges) | documents | yes |
| planted bugs: at least three in CI, one in the constraints, each caught | CI 4 of 4 (one in the pin constraints); outside CI 24 of 24 in one `make mutant-full` | CI and release run | yes |
| FIFO reset handshake model-checked | no error, 78,908 states | release run, `make model` | yes |

### Targets

| target | figure | run | met |
|---|---|---|---|
| whole main path bit exact against the model on every regression frame, collided frames included | 62 of 62 short cases at W = 141, among them collect_boundary (one antenna's window 2 slots outside and 2 slots inside the collection time) and trace_probe_full_window (every lane result and metric of a subframe at 282 positions); full_load and trace_raw_100ms | CI and release run | yes |
| correlation within 80 % of a subframe (225,280 cycles at 56.32 MHz) | 216,627 cycles (76.9 %) | release run, `make tb-full` | yes |
| reports within one subframe of the UpPTS end (281,600 cycles) | 230,042 cycles after the UpPTS end | same | yes |
| false alarms per code on noise alone below 1e-3, every code on its own | pooled 2.98e-4 (2.76e-4 to 3.20e-4), worst code (carrier 0, code 0) 5.80e-4 (4.49e-4 to 7.50e-4), 100,000 subframes | release run, `make montecarlo`, `runs/montecarlo` | yes |
| detection of a lone access at -12 dB per-antenna chip SNR at least 99 % | Case 1 99.62 %, Case 3 99.09 % (98.88 to 99.26 %) | same | yes, Case 3 by 0.09 point (known issue 1) |
| timing within a quarter chip in 95 % of detections | Case 1 99.73 %, Case 3 95.62 % (95.20 to 96.01 %); Case 3 on the held-out seed 95.65 %, on the second code bank 96.45 % | same; held-out seed and second bank from `make montecarlo` options on the tree on top of 1cb0c8a (`runs/montecarlo`) | yes, Case 3 by less than a point (known issue 1) |
| thresholds and leakage bounds calibrated for W = 141 on the calibration seed only | every register default kept (THRESHOLD 3264, LEAKAGE_BOUND margin 1.0, ENERGY_WINDOW 6, TIMING_FRACTION 120, TIMING_OFFSET 31) | `runs/montecarlo/attempts.sh` with WINDOW=141, tuning seed 101 | yes |
| raw trace at 240 MB/s into the SDRAM, 100 ms of it held, every word accounted for | 6,004,566 link words in 23,643 blocks at 241.9 MB/s, none lost, record FIFO peak 4 of 512, longest refresh gap 10.38 us | release run, `make trace-full` | yes |
| the same read back whole over USB at the top level | 6,018,792 link words in 23,700 blocks checked word for word (1,509 s) | release run, `make tb-trace-full` | yes |
| each unit alone a third above its clock (75.1 MHz on the core clock) | channelizer 105.2, correlator 138.6 to 145.9 (four seeds), combiner 94.8, resolver 118.3 (seed 2), report table 146.2, link group 135.1 (core) and 186.6 (link at 160), trace core side 102.8 (core) and 188.1 (SDRAM at 133), SDRAM side 139.6 (SDRAM at 133) and 209.2 (USB at 80) MHz | release run, `runs/ooc` | yes |
| a link group that loses its clock, or a link that loses framing, leaves combining within a subframe and rejoins by itself | top cases rejoin_coherent, rejoin_stale, frames_group_stop, r4_group_reset, relock_across_start | CI | yes |
| each reset alone, in mid-traffic, and an access in the first cycle after each reset | every reset with its case in the review table | CI | yes |

Utilization after synthesis: 51,025 LUTs, 32,135 flops, 61 block RAMs and 98 MULT18X18D, against the customer's estimates of 51,400 LUTs, 118 RAMs and 94 multipliers; after packing 56,859 of 83,640 LUT sites (67 %). The per-unit table is in `runs/pnr/README.md`.

## Release 1.0

Release 1.0 (W = 128 at 51.2 MHz) is commit 07d9726, kept here as the record of that release.
Its full-size target was run once from a clean clone of that commit with `make -k -j10 full MC_THREADS=4` and passed in 36 minutes (record in `runs/release`).
Every figure below comes from that run unless its row names another.
Later commits change documents and comments, and the coverage rule, which until then passed a failing case's summary line and did not check the 90 % itself; in the release run all 59 cases printed PASS and covered 2,960 of the 3,040 lines (97.4 %; Verilator's summary line prints 97.00 %, an integer percent). The rule as then written (cases side by side, failing on a failing or missing case and on either line count below 90 %) ran all 59 cases at 6e4b740 with the rule's own edits: 59 PASS, 2,960 of 3,040 lines with every point hit (97.37 %), 3,009 with a point hit (98.98 %), in 504 s with twelve cases at a time; one case alone fails it (89.51 % and 84.31 %).

### Sign-off items of an FPGA design

| item | figure | run | met |
|---|---|---|---|
| CI lints, runs the self-checking top-level testbench against the model (short frames with stalls, errors, resets and drifting clocks), synthesizes the whole design and packs it | 21 steps pass, 60 of 60 top-level cases (59 at the release commit) | `.ci/run` with an empty HOME on a clean clone, see the last line of this section | yes |
| full-length Verilator runs show the stated rates | full-load subframe, 100 ms raw capture at unit level and read back over USB (targets below) | release run | yes |
| nextpnr meets every clock with hold on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | all four seeds meet every clock with no hold violation listed: core 63.8 to 70.7 MHz at 51.2, SDRAM 119.7 to 133.7 MHz at 100, links 145.7 to 162.4 MHz at 120, USB 71.7 to 84.7 MHz at 60; committed seed 1: SDRAM 33.7 %, link A 30.3 %, link B 24.2 % margin; routing 16 to 21 minutes per seed | release run, `make pnr-seeds`, `runs/pnr` | yes |
| every port has its pin and I/O standard | 88 ports, banks as required, `make pins-check`; plan in `doc/pin_plan.rst`, checked against the netlist by `make pin-plan-check` | CI | yes |
| every clock crossing listed, synchronized and bounded in the routed delays | 17,503 paths between clocks on each seed, none unlisted, every crossing within its own bound (FIFO pointers and handshakes at most 1.37 ns on seed 1); the check fails on a planted unsynchronized flop, a crossing over its bound and a missing report section | release run (`flow/crossings.py` on every seed), `make crossings-test` in CI | yes |
| each external interface has a timing budget with its assumed figures marked | SDRAM, USB and link input budgets, every margin positive on assumed figures (link falling-edge bits 0.60 ns) | `fpga/README.md` | yes, on assumed figures (known issue 10) |
| testbench covers 90 % of the RTL's lines | 97.4 % (2,960 of 3,040 lines, every coverage point of the line hit) | release run, `make coverage` | yes |
| smoke test passes on the synthesized netlist | the netlist of `make synth` with the project's models of MULT18X18D, IDDRX1F, ODDRX1F, DELAYG and DP16KD and the PLLs replaced by testbench clocks: one detection, every register and report read and a 24-block raw trace bit exact against the model (5.83 ms simulated, 236 s) | release run, `make netlist-smoke`, `runs/netlist` | yes |
| short four-state run (Icarus) shows no unknown control output after reset | none unknown on 34 control output bits, the two data buses while enabled, 17 registers read over USB, 16 status registers and 47 state registers, from 1 ns after the reset pins are asserted to 30 us after the first subframe start; the planted flop without reset is caught | release run and CI, `make xstate xstate-planted`, `runs/xstate` | yes (core only, known issue 17) |
| bitstream packs | ecppack on seeds 1 to 4 | release run | yes |
| pin and bank plan, clock and reset plan, floorplan; interface specified fully enough to verify from, with the outcome wherever requests meet | `doc/pin_plan.rst`, `doc/clock_reset_plan.rst`, `doc/floorplan.rst`, `doc/interface.rst` | documents | yes |
| planted bugs: at least three in CI, one in the constraints, each caught | CI 4 of 4 (one in the pin constraints); outside CI 24 of 24 in one `make mutant-full` | CI and release run | yes |

### Targets

| target | figure | run | met |
|---|---|---|---|
| whole main path bit exact against the model on every regression frame, collided frames included | 60 of 60 short cases in CI (59 at the release commit), full_load and trace_raw_100ms in the release run | CI and release run | yes |
| correlation within 80 % of a subframe (204,800 cycles) at W = 128 | 196,659 cycles (76.8 %) | release run, `make tb-full` | yes |
| reports within one subframe of the UpPTS end (256,000 cycles) | 207,586 cycles after the UpPTS end | same | yes |
| false alarms per code on noise alone below 1e-3, every code on its own | pooled 2.50e-4 (2.30e-4 to 2.70e-4), worst code (carrier 2, code 5) 4.50e-4 (3.36e-4 to 6.02e-4), 100,000 subframes | release run, `make montecarlo`, `runs/montecarlo` | yes |
| detection of a lone access at -12 dB per-antenna chip SNR at least 99 % | Case 1 99.67 %, Case 3 99.16 % (98.96 to 99.32 %) | same | yes |
| timing within a quarter chip in 95 % of detections | Case 1 99.70 %, Case 3 95.56 % (95.14 to 95.95 %) | same | yes, Case 3 by less than a point (known issue 1) |
| raw trace at 240 MB/s into the SDRAM, 100 ms of it held, every word accounted for | 6,004,566 link words in 23,643 blocks at 241.9 MB/s, none lost, record FIFO peak 4 of 512, longest refresh gap 10.38 us | release run, `make trace-full` | yes |
| the same read back whole over USB at the top level | 6,018,792 link words in 23,700 blocks, checked word for word against the link drivers (1,110 s) | release run, `make tb-trace-full` | yes |
| each unit alone a third above its clock | channelizer 104.2, correlator 140.5 to 143.3 (four seeds), combiner 102.5, resolver 110.1, report table 146.2, link group 135.5 (core) and 185.8 (link at 160), trace core side 102.8 (core) and 188.1 (SDRAM at 133), SDRAM side 154.6 (SDRAM at 133) and 204.2 (USB at 80) MHz, core units at 75 MHz | release run, `runs/ooc` | yes |
| SDRAM and both link clocks more than 10 % above their clocks on the committed seed, for the later core clock | SDRAM 33.7 %, link A 30.3 %, link B 24.2 % | release run | yes |
| a link group that loses its clock, or a link that loses framing, leaves combining within a subframe and rejoins by itself | top cases rejoin_coherent, rejoin_stale, frames_group_stop, r4_group_reset | CI | yes |
| each reset alone, in mid-traffic, and an access in the first cycle after each reset | every reset with its case in the review table, board reset released with clocks stopped and at the worst phase (r4_board_reset_stopped, r4_board_reset_phase) | CI | yes |
| FIFO reset handshake model-checked | no error, 78,908 states | release run, `make model` | yes |
| wider window (W = 141) and its faster core clock, closed again | not built at this release (built since, section Wider window at 56.32 MHz) | | no |

Beside the bars, from the same Monte Carlo run: Rayleigh-faded detection is 91.0 % on Case 1 and 95.1 % on Case 3; beside one Case 3 access from -12 to +10 dB the other seven codes see at most 9.5e-5 accepted ghosts per code; a second access up to 9 dB below a +10 dB access on another code is accepted in 96.2 % (Case 3) and 99.0 % (Case 1) of trials; and in the eight reports after a core reset, a group rejoin or a 6 dB noise step the false alarms, pooled over the codes, stay at or below 7.5e-4 per code and report.
The Monte Carlo figures are the same as those of the runs at 0ac122e and 4ee807d, because the model has not changed since.

Utilization after synthesis: 50,743 LUTs, 32,122 flops, 59 block RAMs and 98 MULT18X18D, against the customer's estimates of 51,400 LUTs, 118 RAMs and 94 multipliers.
After packing the device is 67 % full (56,565 of 83,640 LUT sites).
The per-unit table is in `runs/pnr/README.md`.


## Known issues

Each item gives its reason.

1. Case 3 meets its bars by less than a point at W = 141: detection 99.09 % (98.88 to 99.26 %, 99.05 % on the tuning seed) and timing 95.63 % (95.21 to 96.02 %) on the recorded seed, timing 95.65 % on the held-out seed and 96.45 % on the second code bank (Monte Carlo record, busy-cell resolver), so another bank or front end may fall below them.
   In the dumped W = 141 profiles nearly every timing miss is within one chip of the first path (noise on its leading edge), and the strongest window never starts more than 4 chips from the path, so the extra positions did not let noise ahead of the path win.
   The search from two positions before the window was kept although the search from the window start scored about 0.1 point higher on the tuning seed, because the dumped profiles showed the window starting after the edge (Monte Carlo record).
2. The closure bars were missed in run 9 (3c8cacf), met in run 10 (c45464b), missed in the release 4.0 run at 252ea4f (core 68.98 MHz on seed 2, on a resolver path through the slot-indexed ready flags that crossed the centre region three times, and both links of seed 3 at 143.78 and 143.27 MHz), and met in run 11 and the release 4.1 run at 40cdbd8, where the core clock gives 79.31 to 85.23 MHz on the four seeds and seeds 1 to 3 meet every bar. The release 4.1 netlist places differently from release 4.0's, so the met bars come from the placement as much as from the RTL, and the core margin has spanned 69 to 85 MHz over placements of nearly the same RTL. Seed 4's link B gives 143.12 MHz against 144 on the receiver's one-cycle CRC compare (10 LUT levels in adjacent tiles), the same path that missed in run 10 and release 4.0. Registering the resolver's ready flag of the current code and splitting the CRC over two cycles are the changes these paths call for, and neither was made.
   The five changes of run 10 (the reset tree, the reset classes, the register file's check state, the probe's entry stage and the freed LUTs of the floorplan) were routed together, so the share of each is not known.
   PLL C's internal feedback at a total division of 176 and its loop filter settings (ICP_CURRENT 12, LPF_RESISTOR 8, as Trellis' ecppll writes them) have been tried neither on a board nor against the vendor's loop calculation, and lock time and jitter are not known. PLL B is not read back, so the 80 MHz input of PLL C is taken from its settings.
3. The third-access bars are met, now decided on 10,000 trials each: a third access 9 dB below two +10 dB accesses is accepted in 96.23 % (95.84 to 96.59 %, Case 1, bar 95 %) and 93.29 % (92.78 to 93.76 %, Case 3, bar 90 %), and beside two +10 dB Case 1 accesses 2 of 12,000 silent code-subframes carry an accepted ghost (up to 6.08e-4 against 1e-3).
   GUARD_SHARE and the host margin trade one bar against the other (Monte Carlo record, section Busy cell), and the point was chosen for code bank 1 at ENERGY_WINDOW 6, so a host with another bank or energy window must check both.
   An access 9 dB below three, four, five and six equal +10 dB accesses is accepted in only 64.2, 23.5, 9.1 and 3.0 % of Case 1 trials (50.7, 20.3, 7.4 and 3.4 % on Case 3), with no bar. Beside five and six of them 15 to 40 % of those accesses are neither accepted nor guarded, which we take to be the strong codes' leakage raising the weak code's level; the level taps of those rows were not dumped. The ghost counts there are too few to bound the rate below 1e-3.
   Near the sensitivity level a second access 3 dB below a -12 dB access is still accepted in only 37.4 % of Case 3 trials against 42.7 % alone, because the stronger code's leakage raises the weaker one's level.
4. The guard sees only enabled codes and trusts PAIR_BOUND as written. An access on a code left out of CODE_ENABLE leaves accepted reports on other codes (69.5 % of trials on the worst-placed code at 0 dB), and a bound left at its reset value of 0 gives no guard, so the host must keep every usable code enabled and recompute the bounds on any code bank or ENERGY_WINDOW change (interface, section Pair bounds).
5. TDD Case 2 is outside the bars: at -12 dB only 40.0 % of lone accesses are accepted, and of the accepted ones only 27.5 % (34.1 % at +10 dB) have their timing within a quarter chip, because with three equal paths the strongest window is often a later path. With MULTIPATH_WINDOW 40 and three counted windows none of 2,000 +10 dB accesses was collided and the ghosts are 1.4e-4 per code.
6. The floor jumps to the level when the level falls below FLOOR_FALL / 256 of the floor (192, three quarters). After a 16-subframe +6 dB noise step, or four consecutive +10 dB accesses on one carrier, a -12 dB access is detected at the lone rate in each of the next eight subframes, where without the jump none of 500 trials was detected in the first subframe on the tuning seed.
   The share rests on the steady-noise ratio of code bank 1 with eight antennas (256 L / F never below 214.6 in 1.2 million code-subframes of the tuning seed, 213.5 on the recorded seed), 1/16 above the share. A code bank, front-end level or antenna count with a wider spread of L could reach it, which the Monte Carlo's no-jump bar would show.
   Shorter or smaller noise steps, runs of two or three strong accesses and FLOOR_MODE 0 with the jump are not measured. On noise alone the pooled false-alarm rate is 3.37e-4 per code against 2.98e-4 with release 2.0's floor. The per-code figures and the pair bounds are for one code bank.
7. TIMING_OFFSET's reset value (31/64 chip) fits only after the recommended TIMING_FRACTION (120) and ENERGY_WINDOW (6) are written. At the reset values T8 reads one to two chips early.
8. Routing time and margins depend on the seed. In the release 3.0 run the four seeds took 19 to 73 minutes of routing, and seed 4 stalled for about half an hour at about 79,000 arcs, and in a second run of the release commit it stalled for about 37 minutes and was stopped by the 120-minute limit, so release 3.0's seed 4 closes on some runs only. In run 9 seed 1 stalled for about 10 minutes at 27,000 arcs. In run 10, with the core reset on a global and the freed LUTs, the four seeds routed in 643 to 772 s with no stall, in the release 4.0 run in 595 to 971 s, and in the release 4.1 run in 699 to 2,211 s (seed 4, whose log was not read for the cause), but the cause of the earlier stalls was never found, so a later change can bring them back. router1 prints no congestion figures, so `flow/congestion.py` counts the routing wires per tile of a routed netlist after the fact, and nothing shows where a seed that never finishes is stuck. router2 diverged on one seed before the floorplan, so it is not used.
   The floorplan script gives each flop the region of the LUT that drives it, because the static placer hung for over 30 minutes when a flop packed beside another unit's LUT was constrained to a different region. That rule guesses how the packer groups cells; another grouping across two regions would hang the placer again, and `PNR_TIMEOUT` (90 minutes again since run 9, 120 in release 3.0) then stops the seed and reports it as failed.
   The floorplan also leaves to the placer every LUT whose outputs reach no cell of the region of its name (1,046 on the netlist of run 10), because Yosys names a LUT after a nearby net of any unit. A LUT of one unit that also feeds a cell of another unit's region keeps that region, so such LUTs can still be held far from the rest of their logic.
9. The channelizers take 24,687 LUTs at W = 141 against the customer's estimate of 7,600 (three full-precision delay lines and the mixer constants per antenna), trace capture with the SDRAM controller 7,529 against 4,200, and the resolver 6,961 against 4,600 with 29 block RAMs against 24, and the register file's pair-bound shadow store adds 16 block RAMs (release 3.0 run), 6 since the 64-bit store (synthesis at 3c8cacf, 52,716 LUTs and 73 block RAMs in all). The device closes at 73 % of its LUT sites, so nothing was cut.
10. The SDRAM, USB and link input budgets rest on assumed figures, and nextpnr does not time the I/O logic, so their margins are not closed by the routed runs.
    The link budget takes the ECP5 data sheet's centred generic DDR setup and hold (0.52 ns) and its 500 Mb/s limit from memory, because the data sheet was not among the stored documents, and nextpnr builds the SCLK_CENTERED delay as 39 taps, which may differ from the delay that those figures were measured with (each tap moves about 25 ps between setup and hold, and the falling-edge bits keep 0.60 ns).
    The SDRAM figures are typed from the part's family and tOH could be 3 ns rather than the 2.7 ns used. The testbenches use one read round trip (6.0 ns) and do not model setup and hold at the pins.
    The LVCMOS33 pins carry no DRIVE, SLEWRATE or PULLMODE constraint, so they take nextpnr's defaults (slow slew, a weak pull-down on all but the bidirectional data pins); the pin plan says so.
11. The USB bridge sends at most one byte every second USB clock (30 MB/s), because with its pins in I/O cell registers it learns whether a byte was taken only after the next byte is on the bus. Reading a 24 MB raw trace therefore takes at least 0.8 s.
12. The USB clock-loss limit (5 us) rests on the assumption that the FT232H stops CLKOUT only when it suspends or loses power. Its data sheet gives no gap figure, and no board has been measured. The USB data output register has no reset (it shares its I/O cell with the input register), and the four-state run shows that usb_data_oe stays low until the register is first known. No PLL lock time is given, because no board has been measured.
13. A stopped SDRAM clock cannot close the trace record FIFO, so a capture is aborted only when the clock returns.
    The core side takes only status snapshots of its own epoch, but only the one copy in flight at a record FIFO closing can carry an old epoch, and it always reaches the core before the core side reopens, so no test can reach that check and a fault that removes it is caught by none.
    The wrapper of the trace path has a `rec_hold` input for the unit testbench, tied low in the core and removed by synthesis.
14. The top-level trigger checks use latencies that the specification does not state (one core cycle from the register file to the trace unit, one more for an immediate trigger, none for a detection). A link-fault trigger is checked only to within 40 core cycles and a link event's time to within 600. The netlist build of the testbench checks only what the host reads of a trace, not the trigger instant.
15. One window of the ARM fence against an open trace read is argued and not tested: the 1 USB and 2 core clocks between a reply being taken by the USB side and its burst level reaching the core, which no ARM can meet because the command FIFO takes about 1 us to reopen after a core reset. The other, a core reset while a status-0 reply waits in the response FIFO, is tested since the release run by the top case trace_reply_queued_reset (the queued reply is dropped); no single-line fault was found that would keep that reply through the reset, so no planted bug shows the case failing on the design, only on a wrong count of open reads.
16. The crossing check's delays are upper bounds, because nextpnr labels every sink of a net with the launching clock of the net's first entry. Its launch patterns name a whole FIFO or unit where synthesis names flops after neighbouring instances, and it does not require a single launching flop per crossing. The block RAM of the trace record FIFO crosses inside the RAM, where no net is routed, so that crossing is bounded by argument only, and the assignment of a 36-bit block RAM's write and read ports to clocks is assumed, not checked against nextpnr's model. The crossing table is written by hand.
17. Hold is judged only by what nextpnr lists after routing. The netlist smoke run has no timing (ideal clocks, every DELAYG without delay), is two-state, compares no internal tap and has no reset, link fault or clock stop. The four-state run covers the core and not the FPGA top level with its ECP5 cells, and in CI ends 30 us after the first subframe start; the full-size target's `xstate-subframe` runs on through one processed subframe and its report (no trace capture or SDRAM read, no reset but the power-up one), sees state machines kept in flags and counters only through what they drive, and cannot see an unknown that an if or case statement absorbs. Icarus 13's `$isunknown` gave wrong answers on some concatenations, so every four-state run uses an XOR reduction (the link group's since after the release run, where a planted unknown bit on one output for one cycle now fails it).
18. Simulation cannot show metastability. The board reset cases check which edge each side leaves reset on, with the release 20 ps before and after each edge, not recovery timing. The reopening of a FIFO after a board reset with one side still held is argued in the formal notes, not a step of the Rumur model. Planted bug m08 (the read pointer's board reset dropped) is now caught only by the check of a stopped side's pointer, because the handshake after every board reset clears the pointers anyway.
19. In the top-level testbench the model takes five instants from the RTL (a receiver's lock word, the subframe start, the end of a settings copy, the processing start and each report row write). Locks, framing changes and subframe starts still run at the word's slot in the model, about 150 ns ahead of the core, so a STATUS or STICKY read within that time of such an event can differ. The model also keeps a link's locked bit through a core reset, where the RTL's reads 0 until the link's FIFO has reopened and passed a word (up to 0.31 us after the reset is released, Detector interface, section Registers), so a STATUS read in that time would differ as well. No case reads them there. That 0.31 us bound is derived from the RTL (reset synchronizers, FIFO reset handshake, word slot and pointer crossing); no committed run measures it.
20. The correlator array and the combiner assert that no code or weight write lands during a settings copy, but the assertion can fire only when the register file both stops holding commands during the copy and stops refusing shadow writes. No single-line fault from the planted-bug operators removes both, so the table has no row for it.
21. Planted bug m27, a reversed part-select of the trace status snapshot's command count, was never caught by a simulation: Verilator simulates the reversed select like the forward one. The case written for it found a real fault in the count (an old DONE beside a counted ARM ended a new capture), the count gave way to the snapshot's ARM fields, and m27 left the table with its line, so it could not stay in the table as it was. m33 and m34 were drawn after it.
22. The report table's move to a divided clock needs a generated-clock constraint in the ASIC flow, which is not in this repository.
23. The unit testbenches run one seed each in CI. usb-test takes about 30 s more than before because of its 65,535-word burst.
24. The synthesized netlist is made again only when the content of what synthesis reads changes (a hash of every input in `build/top/synth.inputs`), so `make -j full` runs one synthesis for the seeds and the netlist smoke run (seen: touching the RTL left the netlist alone, one changed line started synthesis; this came after the release run, whose clean checkout was not affected). The seed, unit-timing and simulation rules still decide from file dates, so a checkout laid anew repeats them even when nothing changed, which costs time and no result.
25. At 56.32 MHz a sample pair has 22 cycles against the channelizer's 15-cycle schedule, so a schedule regression is hidden in the main channelizer run; only its second run at 51.2 MHz (20 cycles, 4 subframes, in CI) catches the planted drained-pipeline fault.
    With the reset classes the resolver alone gives 104.2 to 108.6 MHz on seeds 1 to 4 (113.1 MHz on seed 1 before them), 6.8 MHz less on seed 1, which was not looked into.
    The static placer did not converge on the resolver alone on most seeds. The cause is now shown (out-of-context record): pairs of block RAMs stacked on each other while spreading never part and hold the RAM overlap above the 15 % gate below which the placer legalises, and its loop has no iteration limit. The units alone therefore run with their block RAM and multiplier sites fixed in name order (`flow/block_sites.py`), which is a fixed floorplan and not the placer's choice, and the whole device relies on its stacked pairs staying under the gate.
26. collect_boundary places one antenna 2 slots (about 15 core cycles) either side of the collection time, against a spread of about 7 cycles in the per-antenna RTL latency, so a change in one link's latency can move it. The regression frame cases search 64 or 128 positions through NPOS; the full 282 positions run in full_load, trace_probe_full_window and the Monte Carlo.
27. The crossing check applies the shorter-period rule only to rows typed `pointer` in the crossing table, and nothing checks the row kinds against the RTL. It compares with nextpnr's rounded periods, so pointer bounds must be written in cycles, not in nanoseconds.
28. The tool check of `make full` runs only when `full` is a goal, not for `make model` or `make pnr-seeds` alone.
29. The short regression runs bit exact at every lane count, but four of its cases had stimulus or counts that followed the core clock and were rewritten for it (relock_across_start, watch_subframe_start, watch_processing, trace_probe_full_window, silicon lane counts document): relock_across_start takes the links that rejoin after a relock from their lock words, because which links lock before a subframe start depends on the core clock, and a lock word only a few slots from the start is reached at COLS = 4 alone, and watch_subframe_start keeps only 3 reads of margin at COLS = 2 and 1 (13 against 10). busy_bounds_copy needs its last guard to run after the next subframe start only at COLS = 4, because with fewer lanes the resolver's tail is shorter in chips and the race does not arise. Nothing is synthesized or timed at COLS = 2 or 1, and coverage, the four-state run, the netlist smoke run, the 100 ms trace and the planted bugs ran at COLS = 4 only.
30. The pair-bound path had its own placement region in release 3.0 because the active store's 512-bit copy and read buses ran through the busiest tiles (run 6). The stores now hold 64-bit words (12 block RAMs instead of 31, no bus wider than 64 bits), and the region was kept as it was for run 9, run 10 and release 4.0 without trying the design without it.
31. The resolver's worst-case tail from the last metric to the last report was 14,566 cycles in the unit bench (every code detected and collided at EXCESS_WINDOWS 4), and the 64-bit store adds one cycle per guard term (at most 448), inside the report margin of about 48,600 cycles; the tail was not measured again.
32. The pair-bound copy now ends last by about 1,340 cycles, so the sequencer's wait for it is seen at the top level (bounds_first_guard fails on m50 and m43), and the register file bench requires that PAIR_BOUND reads wait during the copy. A processed commit delays the array start by 1,539 cycles, and PAIR_BOUND and COMMIT accesses wait up to 27.3 us after every reset for the clear of both stores, during which the register file holds such a command in its check state and the commands behind it wait in the command FIFO. That check state adds one core cycle to every host command. The clear of the active store cannot be seen at the top level, because the first copy after a reset overwrites every word before any guard runs.
33. Planted bugs m35 to m43 were placed on chosen lines of the guard, the excess, the floor and the pair-bound copy, not drawn, so they are not a random sample; m44 to m51 were drawn by the script from the lines of those functions (`draw --match`). m49 (the floor store's depth 32 to 33) is caught only by the resolver's lint step, which fails on the wider address, not by a simulated result.
34. Every top-level case ends on its own simulated-time limit, and its wall-clock limit is only a backstop of four times the slowest wall time per simulated ms measured on this machine at its lane count (2.3, 2.6 and 3.3 s at COLS = 4, 2 and 1). A machine much slower than this one would need a larger `TB_WALL_MARGIN`. Before this change, in a second run of the release 3.0 target, r1_link_fast and r1_link_slow at COLS = 1 were stopped by the fixed 900 s limit.
35. The Case 2 ghost row reads 0 in 14,000 since the floor jump, against 2 in 14,000 in the release 3.0 record, although no model, stimulus or Monte Carlo source changed between them and the same build at FLOOR_FALL 0 also gives 0. The release 3.0 log is not kept, and the -12 dB Case 2 row gives exactly the figure recorded then (1.43e-4), so the release 3.0 table may have taken it from that row; the cause is not found.
36. Every unit of the core now keeps its reset only where its value matters, except the arithmetic divider wrapper (`tech_arith_divider`), which still resets all 118 of its bits. The core reset runs on a global network (`tech_reset_tree`, 3,273 loads, one general wire in run 10), and whether nextpnr times its release through the DCCA was not checked; the release has one core period less the synchronizer, an inverter and the global's delay. The random-start runs use one seed each, the Icarus benches keep an unknown start rather than a random one, and with random starts the scoreboard skips the lane results of an antenna whose capture buffer no window has written since power-up (the RAM holds its power-up value where the model has zeros). Planted bug m52 (the code bank's valid flag kept through reset) is caught only because synthesis refuses the asynchronous-load flop it makes, and m53 (the bridge's held-command flag) is missed; m54 and m55, the same faults as a deleted reset assignment, are caught.
    The resolver bench does not catch a removed reset on `rep_we`, `read_active`, `code_ready` or `m_valid`, which keep their reset: `code_ready` and `read_active` are cleared at every start, `m_valid` clears itself on the first edge in reset, and a stale `rep_we` would write one extra entry only if a reset met the one cycle that holds an entry. The trace smoke run has no core reset in mid-traffic, and the register bench reads no report slot before a board reset.
37. Beyond the specification's backward move of WINDOW_START (2,500 samples from one subframe to the next at COLS = 4) the last positions of carrier 2's last code group read the next window's samples and nothing flags it. The limit and the first spoiled position are derived at COLS = 4 only; at COLS = 2 and 1 the same move spoils positions from 250 and 184 (window_move_beyond), and the limit held there in one run each without being derived.
38. The floor jump borrows the guard's serial multiplier while the level is divided, which only a simulation assertion checks (the product must be ready in the floor's compare state). FLOOR_FALL's reset value sits in the RTL package and in the model as two constants, tied only by the register file bench and the refusals case. No planted-bug operator applies to FLOOR_FALL's lines in the register file or to the jump's `>` compare, so the drawn rows m56 and m57 both land on the line that selects the jump. The unit bench checks only FLOOR_FALL for being latched at the processing start, and `model_cases --levels` counts a jump by a heuristic that would count every update at FLOOR_SHIFT 0.
39. The top-level testbench's report reader skips a SEQ equal to the stale number left in its slot, so a subframe with the same SEQ before and after a reset is never read, and the register file bench's host task reads the command ready in the same step as it changes the command, so a fault whose ready depends on the command's fields hangs the bench instead of failing a check (m60 and m64 are caught by its time-out).
40. The probe unit's link-event batch is the trace core side's worst path alone (10 LUT levels, 119.2 MHz), against the entry stage's aim of about four. Its point decode is registered and follows TRACE_MODE one cycle late, which is safe only because a settings write and ARM are separate register commands, and no assertion checks it. A record entered in the cycle after ABORT now waits ahead of the STOP and is stored, where before it could follow the STOP and be dropped on the SDRAM side; that case is not tested on its own.
41. The top-level testbench takes the instant at which the model executes a host command from the register file's internal `cmd_go`, with the fields taken at the port, so the netlist build of the testbench (which has no such probe) does not compare command timing.
42. Two planted bugs are not caught, in the release 4.0 run and in the run of the whole table after the release 4.1 run. m72 makes the sequencer take a queued subframe in any state, and its check, `top-test`, runs the register file and sequencer bench, whose subframes never queue while processing runs. The top-level short regression catches it (window_move_beyond misses the report of SEQ 2, a run of `make tb-short` on the mutated sequencer at 6029077), but the table keeps the check that the script drew. m74 drops the reset term of the unit reset flops behind `UNIT_RESET_REGS`, so they take the core reset only on a core clock edge, against the rule that such a flop asserts together with the synchronizer (specification, section Resets). A core reset while the core clock is stopped (PLL B or C lost) then leaves every unit out of reset until the clock returns, and a core reset with the clock running reaches the units only at the next core edge. m74 is therefore not equivalent. It is missed because no check builds the core with `UNIT_RESET_REGS` = 1: its check, `tb-smoke`, and every other simulation build the core with the parameter off, and `make lint-core` only elaborates it set. m66 flips the compare of an assertion, so it tests the assertion rather than the design. In the release run m04 did the same by accident: its line had been removed when the report read request became a flop, and the table's fuzzy match followed it into the assertion beside the new flop, so that run's count of 60 caught includes one assertion rather than a design fault. It now points at the request's own line, where top-test catches it. m75 to m80 were drawn by the script from the bridge's soft-reset hold, the clock watch's hold and the sequencer's capture escape. m77 widens the hold synchronizer to two bits, whose extra bit is a zero-extended input cut off at the output, so it is equivalent (top-test missed it in a run of the new rows alone at eefd8a8), and m78 landed on m63's rewritten line with the same operator and plants the same fault; m79 and m80 were drawn beside them, and m75, m76, m78, m79 and m80 are caught. The watch rows run with top-test, whose USB bench stops the clock across the loss limit, because link-test never stops a link clock near it.

43. The clock watches' hold crosses into the watched clock through a two-flop synchronizer, so the domain still acts at the first two edges after a restart on what was decided before the stop: a strobe low at the USB pins moves a byte, and a word offered to a link FIFO, or completed by a receiver at the first edge, can be written. A stop declared lost after the return then drops that byte or word with the domain reset. An idle bridge needs three edges to drive RD#, so a new session's first byte is never taken there. A hold set asynchronously would close the gap but could reach a running domain at any point of its clock when a stop ends just before the hold is raised, so it was not used. The top-level clock watch check counts transfers from the second edge after a restart, where the specification allows two, and no sweep or case has shown a transfer at the second edge. The check excused the first edge only after it had failed group_clock_stop_sweep at COLS = 2 and 1 in the release 4.1 run (release record).
    The bridge keeps the bus for a whole trace burst (up to 8.7 ms for 65,535 words) and reads no host byte meanwhile, so a SOFT_RESET sent during a burst takes effect only after it. The commands behind it are held in the bridge until the command FIFO has reopened and are not lost.
    A captured commit whose capture copy disables every carrier completes one subframe after its tagged start, and that wait rests on no window of the subframe before being later than one subframe; a lagging antenna's late window is at most about 375 slots late in the cases run.
44. `make xstate-subframe` stops its Icarus run after 1,800 s, and the run through one processed subframe now needs more than that on this machine: in the release 4.1 run, in a second run beside the planted-bug run and in a third on a nearly idle machine (28 minutes of CPU in its 30) it was stopped during the subframe, while the same compiled run without the limit passed in 41.7 minutes. Icarus reaches about 2.6 us of simulated time a second here, and the run lasts 5.4 ms; whether the release 4.0 run was close to the limit was not recorded. The target therefore fails as it stands, and the limit was not raised, so the four-state sign-off item rests on the run without the limit.
