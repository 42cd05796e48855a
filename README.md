# froe-uppts

FPGA prototype of a base-station ASIC's TD-SCDMA uplink access detector: SYNC-UL detection on three carriers and eight antennas in real time, on an LFE5U-85F (speed grade 8, CABGA554), built with Yosys, nextpnr-ecp5 and Trellis and simulated with Verilator and Icarus.
Eight antennas arrive as 240 Mb/s LVDS links, each antenna is channelized into three carriers, the UpPTS window of each carrier is correlated against up to eight codes on 32 lanes, the antennas are combined into one delay profile per code, and the resolver reports timing and power of each accepted code to a register table that a host reads over a USB FIFO bridge.

The RTL is SystemVerilog in ASIC style.
SRAMs, clock gates, dividers, synchronizers and input DDR cells sit behind technology wrappers, with a generic set for simulation and the ASIC (`rtl/tech/generic`) and an ECP5 set (`rtl/tech/ecp5`).
The lane count is a parameter (LANES = 8 x COLS) and so is the search window (W).

## Test command

```
make test
```

`.ci/run` installs the Debian packages it uses (g++, make, perl, python3, git), checks the preinstalled Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus, and runs `make test`.
That chain lints the RTL, runs the model's unit tests and a short Monte Carlo, the unit testbenches, the top-level testbench on short frames bit for bit against the model, synthesizes the whole design for the device, packs it with nextpnr, prints the utilization and checks that four planted bugs are caught.

The full-size runs are one target outside CI: `make -k -j4 full` (place and route on four seeds, the out-of-context unit timing, the full-load subframe, the Monte Carlo figures, coverage and the Rumur model of the FIFO reset handshake).

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the design, its derived sizes and margins, and every rule that verification needs |
| `doc/interface.rst` | pins, registers, packets, the report table and the outcome of concurrent requests |
| `doc/design_review.rst` | the review table: failing case, fix and covering test of every finding |
| `runs/` | records of the runs that decided something: Monte Carlo, place and route, unit timing |
| `fpga/README.md` | PLL arithmetic, reset plan, pin and bank plan, SDRAM and USB timing budgets |
| `rtl/link/README.rst`, `rtl/chan/README.md`, `formal/README.rst` | unit notes and the FIFO reset model |
| `model/README.md`, `tb/top/README.md` | the bit-exact model and the top-level testbench |

## Status

Figures below name the commit or run that made them.
The resolver, the register file and the model changed at de4a1fa (leading edge from the floor, TIMING_OFFSET) and at 02a1afc to bab4caa (leakage bound), so the Monte Carlo figures below are from bab4caa.
The release runs (at 922a0bd and 3bce388) predate that change and were not repeated, apart from the resolver's out-of-context timing and the short top-level cases (see known issue 16).

### Met

| target | figure | from |
|---|---|---|
| whole main path bit exact against the model on short frames (links as LVDS bit streams with drift, FT245 host with stalls, resets, link faults) | 25 of 25 top-level cases pass | `make tb-short` at 4a8a45e; `make test` (`.ci/run` with an empty HOME), clean clone of 82edc73, 16.6 min |
| correlation within 80 % of a subframe (204,800 cycles) at W = 128 | 196,659 cycles (76.8 %) | `make tb-full`, release run at 3bce388 |
| reports within one subframe of the UpPTS end (256,000 cycles) | 207,162 cycles after the UpPTS end | same run |
| false alarms per code on noise alone below 1e-3, every code on its own | pooled 2.50e-4 (2.30e-4 to 2.70e-4), worst code (carrier 2, code 5) 4.50e-4 (3.36e-4 to 6.02e-4), 100,000 subframes | Monte Carlo at bab4caa, repeated at 4a8a45e, `runs/montecarlo` |
| detection of a lone access at -12 dB at least 99 % | Case 1 99.67 %, Case 3 99.16 % | same |
| timing within a quarter chip in 95 % of detections | Case 1 99.70 %, Case 3 95.56 % (95.14 to 95.95 %) | same, and Case 3 96.12 % on a held-out seed and 95.50 % on a second code bank |
| every clock met with hold, committed seed and at least one other | all four seeds: core 67.5 to 80.4 MHz at 51.2, links 128.6 to 143.7 MHz at 120, USB 110.4 to 115.1 MHz at 60, no hold violation listed | `make -j4 pnr-seeds`, release run at 3bce388, `runs/pnr` |
| every port with its pin and I/O standard, banks as required | 88 ports, `make pins-check` | CI |
| bitstream packs | ecppack on every seed | release run |
| each heavy unit alone at 75 MHz | channelizer 104.2, correlator 141.1, combiner 102.5, resolver 137.0, link group 137.0 (core) and 178.4 (link at 160) MHz | release run at 922a0bd, `runs/ooc`; the resolver alone 117.7 MHz at bab4caa's RTL (`make resolve-ooc`) |
| RTL line coverage of the testbench at least 90 % | 97.0 % (1,905 of 1,960 lines) | `make coverage`, release run at 3bce388 |
| FIFO reset handshake model-checked | no error, 78,908 states | `make model`, release run |
| planted bugs caught in CI | 4 of 4 (one in the pin constraints) | `make test` |

Beside the bars, from the same Monte Carlo run: Rayleigh-faded detection is 91.0 % on Case 1 and 95.1 % on Case 3; beside one access from -12 to +10 dB the other seven codes see at most 9.5e-5 accepted ghosts per code; a second access up to 9 dB below a +10 dB access on another code is accepted in 96.2 % (Case 3) and 99.0 % (Case 1) of trials; and in the eight reports after a core reset, a group rejoin or a 6 dB noise step no code exceeds 7.5e-4 false alarms per report.

Utilization after synthesis (`make synth` on bab4caa's RTL): 43,108 LUTs, 26,643 flops, 48 block RAMs and 98 MULT18X18D, against the customer's estimates of 51,400 LUTs, 118 RAMs and 94 multipliers.
The per-unit table of the release run at 3bce388 is in `runs/pnr/README.md`.

### Not met or not built

See the known issues.

## Known issues

Each item gives its reason.

1. Case 3 timing within a quarter chip meets its bar by less than a point: 95.56 % (95.14 to 95.95 %) on the recorded seed, 96.12 % (95.73 to 96.49 %) on a held-out seed and 95.50 % (95.07 to 95.89 %) on a second code bank.
   The leading edge is now taken from the floor and searched from a chip before the window, and the rest of the spread is noise on the first path's edge (`runs/montecarlo`).
2. Trace capture and the SDRAM controller are not built (findings R8 and the SDRAM part of R10).
   The SDRAM pins, clock and 180 degree capture clock are in place, the capture phase comes from assumed part and board figures, and trace reads reply with status 3 and error words.
3. The wider window (W = 141) and its faster core clock are not built.
   The architecture's 56.32 MHz plan does not fit with PLL feedback from the main output, and the plan with feedback through a secondary output divider has not been checked with the tools (specification, section Clocks).
4. The external USB output path has 0.67 ns of budget with assumed FT232H figures, the flop-to-pad delay depends on placement, and the outputs are not yet in the I/O cell flops (`fpga/README.md`).
5. Clock-domain crossings are bounded only by reading each routed report (1.70 ns at most on the release run), because nextpnr has no maximum-delay constraint.
6. Hold is judged only by what nextpnr lists after routing. The synthesized netlist was not simulated, and the four-state Icarus runs cover the channelizer, the link group and the resolver and combiner, not the whole core.
7. The channelizers take 24,354 LUTs against the customer's estimate of 7,600 (three full-precision delay lines and the mixer constants per antenna). The device is 56 % full and closes, so nothing was cut.
8. The planted bugs outside CI were last judged row by row: every `full` row is caught, three of them (m08, m10 and m15) only after their checks were added or completed, and those three were run alone rather than in a new `make mutant-full`.
9. The model processes a subframe in no time, so a host read of COMMIT, or of a report slot, between the RTL's processing start and its end gets a different answer from the two. The model also takes aligned words, so a subframe start inside a link's relock gap would frame differently. The top-level cases keep host reads and link events away from those instants.
10. The per-code false-alarm figures (at most 6.02e-4 at the top of any code's interval, 100,000 subframes) are for one code bank. The rates differ by a factor of four between codes, so another bank needs its own run.
11. The reset value of TIMING_OFFSET (31/64 chip) is calibrated for the default TIMING_FRACTION and ENERGY_WINDOW. A host that changes either must calibrate the offset again.
12. Nothing inside the correlator array or the combiner stops a shadow write from racing the settings copy. The register file holds host commands during the copy and refuses shadow writes while a commit is outstanding, and no assertion checks the array side.
13. The board reset's release reaches the CDC FIFO pointer flops without a per-domain synchronizer. The flops are idle at that moment, because every domain is also held in its own synchronized reset.
14. The near-far limit is set by LEAKAGE_BOUND, nominally 11 to 12.6 dB with the Monte Carlo code bank and about 9 dB as reached: beside a +10 dB access a second access 9 dB weaker is kept in 99.0 % of Case 1 but only 96.2 % of Case 3 pairs, and one 12 dB weaker is mostly guarded.
    A margin of 0.8 keeps the 9 dB pairs but lets two arrivals on one strong code leave ghosts above 1e-3, because the bound counts one arrival per code. Counting the second arrival's excess too would allow it, and was not tried.
    At the sensitivity level a second access 3 dB below a -12 dB access is accepted in 32.1 % of Case 3 trials against 42.7 % alone, partly because the leakage raises its threshold and floor.
    No run has three or more accesses on a carrier or a collision on one code beside a stronger code, and LEAKAGE_BOUND was computed for one code bank only.
15. The unit testbenches run one seed each in CI, and a USB clock stop is not tested.
16. The release runs predate the leading-edge and leakage-bound changes to the resolver and the register file: place and route on four seeds, `make tb-full`, coverage and the CI planted-bug runs were not repeated.
    Synthesis of bab4caa's RTL gives 43,108 LUTs and 26,643 flops (41,680 and 25,803 at 3bce388), with the resolver at 4,083 LUTs (3,059) and the register file at 1,885 (1,633), and the design packs.
    The resolver's last group and guard take up to 5,250 cycles at W = 128 in its unit bench (4,244 before), which leaves about 47,800 cycles of the report deadline.
17. The leakage bound changes the resolver's algorithm and adds a register set, and it has not been through the design review that the requirements ask for such changes.
