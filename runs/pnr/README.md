# Full place and route

The whole design (`uad_fpga_top`, with the three PLLs, the I/O cells and the generated pin plan) was synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --placer static` on four seeds side by side.
The release run was made from a clean clone at commit 3bce388 with `make -k -j4 pnr-seeds` (synthesis started at 922a0bd, whose RTL and constraints are the same).
No allow-fail or allow-unconstrained option is used, and `flow/timing.py` fails a run unless the routed log has a timing section, every clock passes and no hold violation is listed.

## Result

Every clock is met on all four seeds, and the bitstream packs with ecppack on each.
The committed seed is 1 (`flow/pnr_seed`).

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 51.2 MHz | 79.5 MHz | 80.4 MHz | 79.9 MHz | 67.5 MHz |
| link A | 120 MHz | 136.7 MHz | 135.0 MHz | 130.7 MHz | 143.7 MHz |
| link B | 120 MHz | 143.6 MHz | 133.2 MHz | 131.6 MHz | 128.6 MHz |
| USB | 60 MHz | 110.4 MHz | 111.4 MHz | 114.4 MHz | 115.1 MHz |
| SDRAM | 100 MHz | 742 MHz | 696 MHz | 617 MHz | 618 MHz |
| hold | | none listed | none listed | none listed | none listed |

The four runs took 17 to 27 minutes each, side by side.
Lines from the seed 1 report:

    Info: Max frequency for clock '$glbnet$clk_core': 79.47 MHz (PASS at 51.20 MHz)
    Info: Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source u_core.u_link_a.g_link[3].u_fifo.rd_bin_TRELLIS_FF_Q_2.Q
    Info:                          Sink u_core.u_link_a.g_link[3].u_framer.smp_n_TRELLIS_FF_Q_13.CE
    Info: 2.56 ns logic, 10.03 ns routing
    Info: 	          DP16KD:      48/    208    23%
    Info: 	          MULT18X18D:      98/    156    62%
    Info: 	             EHXPLLL:       3/      4    75%
    Info: 	          TRELLIS_FF:   25803/  83640    30%
    Info: 	        TRELLIS_COMB:   46972/  83640    56%
    Info: 	        TRELLIS_RAMW:    1315/  10455    12%

The core paths are mostly routing: on seed 1 the link FIFO read pointer through the LUT RAM read to the framer's enables, and on seed 4 (67.5 MHz) the combiner's weight RAM read address, 2.38 ns of logic and 12.44 ns of routing.

## Clock-domain crossings

The FIFO model assumes that every crossing routes in less than one period of the receiving clock.
The longest routed crossings on seed 1 are well inside that:

| from | to | routed delay | receiving period |
|---|---|---|---|
| core | link A, link B | 1.45 ns, 1.70 ns | 8.33 ns |
| link A, link B | core | 1.41 ns, 1.57 ns | 19.53 ns |
| core | USB | 1.23 ns | 16.67 ns |
| USB | core | 1.38 ns | 19.53 ns |

nextpnr has no maximum-delay constraint for these paths, so each run has to be read again (see the known issues in the README).
The reference clock rows of the report (up to 7.9 ns) are the board reset path into each domain's reset synchronizer.

## Utilization

After synthesis, by unit, against the customer's estimates:

| unit | LUTs | estimate | flops | EBR | estimate | MULT18X18D | estimate |
|---|---|---|---|---|---|---|---|
| link receivers and speed bridges | 2,341 | 2,400 | 2,681 | 0 | 0 | 0 | 0 |
| channelizers and UpPTS capture | 24,354 | 7,600 | 12,050 | 24 | 24 | 64 | 48 |
| correlator lanes with code bank | 5,244 | 22,400 | 2,719 | 6 | 40 | 0 | 0 |
| combiner | 4,369 | 5,200 | 4,478 | 2 | 8 | 34 | 40 |
| profile store and resolver | 3,059 | 4,600 | 1,844 | 12 | 24 | 0 | 4 |
| register file and reports | 1,633 | 2,400 | 1,531 | 4 | 2 | 0 | 2 |
| trace capture and SDRAM controller | not built | 4,200 | | | 16 | | 0 |
| USB bridge, clocks, resets, top | 680 | 2,600 | 500 | 0 | 4 | 0 | 0 |
| total | 41,680 | 51,400 | 25,803 | 48 | 118 | 98 | 94 |

The LUT column counts a LUT RAM block as four LUTs.
The estimates are the customer's and are neither targets nor limits.

## Placement

`placement-seed1.png` shows seed 1, one tile per 6 x 6 pixels, coloured by the unit with the most cells in the tile: channelizers orange, correlator red-orange, combiner dark blue, resolver light blue, link groups green, report table pink, register file and sequencer yellow, USB bridge purple, the rest grey.
The eight channelizers fill the lower two thirds of the device, and the correlator (top left), combiner (middle) and resolver (top right) share the upper third, with the link groups along the left edge and the USB bridge near bank 1 at the top.

## Earlier runs

The first full place and route (seed 1, at commit 9df0217) showed that the three-PLL cascade builds and met every clock, but with the channelizer's first version (5,085 LUT sites per antenna, 53.0k LUTs in all) the link clocks had only 3.7 % and 5.3 % margin.
The channelizer was then cut to about 3,500 LUT sites per antenna, and two runs of the smaller netlist (seeds 1 and 2, on a working tree between 3eedc2e and 922a0bd, not a commit) gave 136.8 to 142.7 MHz on the links and 71.7 and 75.4 MHz on the core.

| run | netlist LUTs | core | link A | link B |
|---|---|---|---|---|
| first, seed 1, 9df0217 | 53.0k | 75.6 MHz | 126.3 MHz | 124.4 MHz |
| release, seed 1, 3bce388 | 41.7k | 79.5 MHz | 136.7 MHz | 143.6 MHz |

## Not checked

Hold is judged only by what nextpnr lists.
The USB outputs are not in the I/O cell flops, and nextpnr does not report the clock insertion delay on top of the flop-to-pad delay, so the external USB budget in `fpga/README.md` is not closed by these runs.
The SDRAM interface carries no traffic yet.
The synthesized netlist was not simulated.
