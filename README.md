# froe-uppts

FPGA prototype of a base-station ASIC's TD-SCDMA uplink access detector: SYNC-UL detection on three carriers and eight antennas in real time, on an LFE5U-85F (speed grade 8, CABGA554), built with Yosys, nextpnr-ecp5 and Trellis and simulated with Verilator and Icarus.
Eight antennas arrive as 240 Mb/s LVDS links, each antenna is channelized into three carriers, the UpPTS window of each carrier is correlated against up to eight codes on 32 lanes, the antennas are combined into one delay profile per code, and the resolver reports timing and power of each accepted code to a register table that a host reads over a USB FIFO bridge.

The RTL is SystemVerilog in ASIC style.
SRAMs, clock gates, the clock divider, the arithmetic divider, synchronizers and input DDR cells sit behind technology wrappers, with a generic set for simulation and the ASIC (`rtl/tech/generic`) and an ECP5 set (`rtl/tech/ecp5`).
The report table runs on the core clock divided by two, which becomes a clock enable on the FPGA (specification, section Report clock).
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

1. Case 3 timing within a quarter chip is 94.89 % (94.44 to 95.30 %) against the 95 % bar, so that bar is not met.
   Three attempts (the energy window, the timing fraction, and the timing offset taken at the sensitivity level) raised it from 89.4 %.
   The cause is noise on the leading edge of the first path, which holds 53 % of the power and sits at -14.7 dB per antenna (`runs/montecarlo`).
   `make montecarlo` exits with an error because of it.
2. The core side of trace capture is not built (findings R8 and the SDRAM part of R10), so no records or trace reads reach the SDRAM side yet, and trace reads reply with status 3 and error words.
   The SDRAM side (controller, block writer, read path) is built and passes its bring-up test against a simple stand-in, not the SDRAM model, and its I/O budget rests on assumed I/O cell and board figures (`fpga/README.md`).
3. The wider window (W = 141) and its faster core clock are not built.
   The architecture's 56.32 MHz plan does not fit with PLL feedback from the main output, and the plan with feedback through a secondary output divider has not been checked with the tools (specification, section Clocks).
4. The external USB output path has 0.67 ns of budget with assumed FT232H figures, the flop-to-pad delay depends on placement, and the outputs are not yet in the I/O cell flops (`fpga/README.md`).
5. Clock-domain crossings are bounded only by reading each routed report (1.70 ns at most on the release run), because nextpnr has no maximum-delay constraint.
6. Hold is judged only by what nextpnr lists after routing. The synthesized netlist was not simulated, and the four-state Icarus runs cover the channelizer, the link group and the resolver and combiner, not the whole core.
7. The channelizers take 24,354 LUTs against the customer's estimate of 7,600 (three full-precision delay lines and the mixer constants per antenna). The device is 56 % full and closes, so nothing was cut.
8. The planted bugs outside CI were last judged row by row: every `full` row is caught, three of them (m08, m10 and m15) only after their checks were added or completed, and those three were run alone rather than in a new `make mutant-full`.
9. In the top-level testbench the model takes five instants from the RTL (a receiver's lock word, the subframe start, the end of a settings copy, the processing start and each report row write), so COMMIT, SEQ and report reads agree at every instant. Locks, framing changes and subframe starts still run at the word's slot in the model, about 150 ns ahead of the core, so a STATUS or STICKY read within that time of such an event can differ. No case reads them there.
10. The false-alarm bar is judged on the rate pooled over the 24 codes. The worst single code measured 6.0e-4, and 20,000 subframes cannot resolve one code's rate near 1e-3 (its interval reaches 1.05e-3).
11. The reported timing T8 is 3.43 eighths of a chip early on average at -12 dB with the default timing fraction. The offset is not a register, so the host must add it.
12. The correlator array and the combiner assert that no code or weight write lands during a settings copy, but the assertion can fire only when the register file both stops holding commands during the copy and stops refusing shadow writes. No single-line fault from the planted-bug operators removes both, so the table has no row for it, and it was shown to fire only with both removed by hand.
13. The board reset's release reaches the CDC FIFO pointer flops without a per-domain synchronizer. The flops are idle at that moment, because every domain is also held in its own synchronized reset.
14. With the leakage guard over accepted and collided codes, a real second access more than 5.0 dB below the strongest code of its carrier is guarded (the near-far limit of the default LEAKAGE_RATIO), and no Monte Carlo run has a real collision beside a stronger code.
15. The unit testbenches run one seed each in CI.
16. The USB clock-loss limit (5 us) rests on the assumption that the FT232H stops CLKOUT only when it suspends or loses power. Its data sheet gives no gap figure, and no board has been measured.
