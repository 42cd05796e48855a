# Full place and route

The whole design (`uad_fpga_top`, with the three PLLs, the I/O cells, the trace path with its SDRAM controller and the generated pin plan) was synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --placer static` on four seeds side by side.
The release run was made from a clean clone at commit 0ac122e with `make -k -j8 full MC_THREADS=4`, which runs `make pnr-seeds` among the other full-size targets.
No allow-fail or allow-unconstrained option is used, and `flow/timing.py` fails a run unless the routed log has a timing section, every clock passes and no hold violation is listed.

## Result

The committed seed is 1 (`flow/pnr_seed`), and it meets every clock, as do seeds 3 and 4.
Seed 2 misses the SDRAM clock by 0.2 %, on the controller's path from a spacing counter through the write-data and ACTIVE decisions (2.73 ns of logic, 7.28 ns of routing).
The bitstream packs with ecppack on every seed.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 51.2 MHz | 68.4 MHz | 71.2 MHz | 75.0 MHz | 73.9 MHz |
| SDRAM | 100 MHz | 108.9 MHz | **99.8 MHz (fails)** | 104.2 MHz | 100.6 MHz |
| link A | 120 MHz | 153.6 MHz | 146.2 MHz | 151.0 MHz | 156.3 MHz |
| link B | 120 MHz | 154.1 MHz | 143.4 MHz | 152.4 MHz | 159.3 MHz |
| USB | 60 MHz | 72.0 MHz | 87.4 MHz | 80.4 MHz | 86.9 MHz |
| hold | | none listed | none listed | none listed | none listed |
| run time | | 33 min | 57 min | 24 min | 44 min |

Lines from the seed 1 report:

    Info: Max frequency for clock '$glbnet$clk_sdram': 108.94 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$clk_core': 68.36 MHz (PASS at 51.20 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_core.u_sdram_trace.u_writer.intake_pop_TRELLIS_FF_CE.Q
    Info:   clk-to-q  0.40  0.40 Source u_core.u_comb.check_index_TRELLIS_FF_Q.Q
    Info:   clk-to-q  0.50  0.50 Source usb_txe_n$tr_io$IOL.INFF
    Info: 	          DP16KD:      59/    208    28%
    Info: 	          MULT18X18D:      98/    156    62%
    Info: 	             EHXPLLL:       3/      4    75%
    Info: 	             IOLOGIC:      64/    224    28%
    Info: 	          TRELLIS_FF:   31814/  83640    38%
    Info: 	        TRELLIS_COMB:   56510/  83640    67%

The SDRAM clock has the least margin.
Its critical path on seeds 1, 3 and 4 is the block writer's per-stream decision, from the intake pop through the stream's open and buffer flags to the open-block register, about ten LUT levels, mostly routing between the writer's cells.
The core path is the combiner's pass bookkeeping, and the USB path starts at the TXE# input register in its I/O cell, whose routing to the fabric takes 1.4 ns.
All 14 USB pins and all 55 SDRAM pins other than the clock have their registers in the I/O logic (64 IOLOGIC and 14 SIOLOGIC cells, the link IDDRs among them).

## Clock-domain crossings

The FIFO model assumes that every crossing routes in less than one period of the receiving clock.
The longest routed crossings on seed 1 are well inside that:

| from | to | routed delay | receiving period |
|---|---|---|---|
| core | link A, link B | 1.56 ns, 1.42 ns | 8.33 ns |
| link A, link B | core | 1.46 ns, 1.42 ns | 19.53 ns |
| core | SDRAM | 1.24 ns | 10.00 ns |
| SDRAM | core | 1.56 ns | 19.53 ns |
| core | USB | 1.72 ns | 16.67 ns |
| USB | core | 1.37 ns | 19.53 ns |
| SDRAM | USB | 1.54 ns | 16.67 ns |
| USB | SDRAM | 1.42 ns | 10.00 ns |

nextpnr has no maximum-delay constraint for these paths, so each run has to be read again (see the known issues in the README).
The reference clock rows of the report (up to 7.3 ns) are the board reset path into each domain's reset synchronizer, and the rows to `<async>` are the output pins.

## Utilization

After synthesis, by unit, against the customer's estimates (`build/top/utilization.txt` of the release run):

| unit | LUTs | estimate | flops | EBR | estimate | MULT18X18D | estimate |
|---|---|---|---|---|---|---|---|
| link receivers and speed bridges | 1,950 | 2,400 | 2,618 | 0 | 0 | 0 | 0 |
| channelizers and UpPTS capture | 24,471 | 7,600 | 12,113 | 24 | 24 | 64 | 48 |
| correlator lanes with code bank | 5,187 | 22,400 | 2,734 | 6 | 40 | 0 | 0 |
| combiner | 3,743 | 5,200 | 3,561 | 2 | 8 | 34 | 40 |
| profile store and resolver | 4,208 | 4,600 | 2,340 | 12 | 24 | 0 | 4 |
| register file and reports | 2,430 | 2,400 | 2,080 | 4 | 2 | 0 | 2 |
| trace capture and SDRAM controller | 7,736 | 4,200 | 5,779 | 11 | 16 | 0 | 0 |
| USB bridge, clocks, resets, top | 963 | 2,600 | 698 | 0 | 4 | 0 | 0 |
| total | 50,688 | 51,400 | 31,923 | 59 | 118 | 98 | 94 |

The LUT column counts a LUT RAM block as four LUTs.
The estimates are the customer's and are neither targets nor limits.

## Placement

`placement-seed1.png` shows seed 1, one tile per 6 x 6 pixels, coloured by the unit with the most cells in the tile: channelizers orange, correlator red-orange, combiner dark blue, resolver light blue, link groups green, report table pink, register file and sequencer yellow, USB bridge purple, trace core side white, SDRAM side red, the rest grey.
It was drawn from the release run's routed netlist with the head's `flow/placement_png.py`, which has the colours of the trace path.
The SDRAM side sits along the right edge next to banks 2 and 3, the trace core side splits between the correlator's output (the lane probe) and the middle of the device, where the raw words of both link groups meet, and the eight channelizers fill the lower half.

## Runs that decided something

An interim run on the netlist of the first integrated trace path (RTL of fe4ccb1, seeds 1 and 2 with router1, seed 3 with router2) showed three things.
Seed 2 met every clock, with the SDRAM clock at 106.6 MHz, the first sign that the SDRAM side loses about a quarter of its out-of-context speed in the full device.
Seed 1 was still ripping up about 10,000 arcs after 70 minutes of routing and was stopped.
router2 on seed 3 diverged (3,783 overused wires at its 17th iteration, 5,234 at its 23rd) and was stopped, so the flow keeps router1.

| run | netlist LUTs | core | SDRAM | link A | link B | USB |
|---|---|---|---|---|---|---|
| release, seed 1, 3bce388 (before the trace path) | 41.7k | 79.5 MHz | | 136.7 MHz | 143.6 MHz | 110.4 MHz |
| interim, seed 2, fe4ccb1 | 49.3k | 72.1 MHz | 106.6 MHz | 134.0 MHz | 150.6 MHz | 82.5 MHz |
| release, seed 1, 0ac122e | 50.7k | 68.4 MHz | 108.9 MHz | 153.6 MHz | 154.1 MHz | 72.0 MHz |

The USB clock fell from 110 to 72 MHz because the pin registers now sit in the I/O cells at the top edge, and the bridge logic that judges their outputs a cycle later is placed away from them.

Earlier history, before the trace path:
The first full place and route (seed 1, at commit 9df0217) showed that the three-PLL cascade builds and met every clock, but with the channelizer's first version (5,085 LUT sites per antenna, 53.0k LUTs in all) the link clocks had only 3.7 % and 5.3 % margin.
The channelizer was then cut to about 3,500 LUT sites per antenna, and two runs of the smaller netlist (seeds 1 and 2, on a working tree between 3eedc2e and 922a0bd, not a commit) gave 136.8 to 142.7 MHz on the links and 71.7 and 75.4 MHz on the core.

| run | netlist LUTs | core | link A | link B |
|---|---|---|---|---|
| first, seed 1, 9df0217 | 53.0k | 75.6 MHz | 126.3 MHz | 124.4 MHz |
| release, seed 1, 3bce388 | 41.7k | 79.5 MHz | 136.7 MHz | 143.6 MHz |

## Not checked

Hold is judged only by what nextpnr lists.
nextpnr does not time the I/O logic, so the SDRAM and USB budgets in `fpga/README.md` rest on assumed I/O cell and board figures.
The synthesized netlist was not simulated.
