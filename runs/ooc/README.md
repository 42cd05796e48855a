# Unit timing out of context

Each heavy unit is placed and routed alone with `nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F-8, against 75 MHz on the core clock (a third above the later 56.32 MHz) and 160 MHz on the link clock (a third above 120 MHz).
A unit alone has the whole device to itself, so these figures are upper bounds, and the full place and route takes some of the margin back.

The runs below were made from a clean clone at commit 922a0bd with `make -k -j3 link-ooc chan-ooc corr-ooc resolve-ooc` (the RTL is the same at 3bce388).

| unit | clock | target | Fmax | LUT sites (TRELLIS_COMB) | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| link group (4 receivers, FIFOs, framers, bridge) | link | 160 MHz | 178.4 MHz | 995 LUT4, 66 CCU2C, 36 DPR16X4 (netlist) | 1,406 | 0 | 0 |
| link group | core | 75 MHz | 137.0 MHz | | | | |
| channelizer, one antenna | core | 75 MHz | 104.2 MHz | 3,488 | 1,500 | 3 | 8 |
| correlator array, COLS = 4, seed 1 | core | 75 MHz | 141.1 MHz | 5,768 | 3,832 | 6 | 0 |
| correlator array, seeds 2 to 4 | core | 75 MHz | 143.3, 140.7, 140.5 MHz | | | | |
| combiner, COLS = 4 | core | 75 MHz | 102.5 MHz | 4,700 | 3,377 | 2 | 34 |
| resolver, W = 128 | core | 75 MHz | 137.0 MHz | 3,871 | 2,273 | 12 | 0 |

Lines from the reports:

    build/link/ooc/pnr.log:    Max frequency for clock 'link_clk': 178.35 MHz (PASS at 160.00 MHz)
    build/link/ooc/pnr.log:    Max frequency for clock 'clk_core': 136.97 MHz (PASS at 75.00 MHz)
    build/chan/ooc.log:        Max frequency for clock 'clk_core': 104.18 MHz (PASS at 75.00 MHz)
    corr-ooc seed1:            141.08 MHz, u_code_bank.g_active[3].u_active.mem.0.0.DOB7 -> ... (4.80 ns logic, 2.28 ns routing)
    uad_combiner.pnr.log:      Max frequency for clock 'clk_core': 102.46 MHz (PASS at 75.00 MHz)
    uad_resolver.pnr.log:      Max frequency for clock 'clk_core': 137.04 MHz (PASS at 75.00 MHz)

## What changed on the way

The correlator's first version reached 84.4 and 88.8 MHz on two runs.
Its critical path went from the active code RAM output through the column multiplexer and a 32-bit compare of the old and new code words (the code_changed flags).
Registering both words before the compare brought it to 142.7 MHz.
Synthesis had also merged the identical column and lane control copies into single flops that drove all 32 lanes, against the rule of at most eight lanes per net.
The copies are now kept apart, and `corr-test` checks the netlist's fan-out (widest control net 8 lanes).

| correlator netlist | seed 1 | seeds 2 to 4 |
|---|---|---|
| first version | 84.4 and 88.8 MHz | not run |
| code compare registered | 142.7 MHz | 145.5, 141.4, 143.2 MHz |
| control copies kept apart | 141.1 MHz | 143.3, 140.7, 140.5 MHz |

The channelizer came down from 5,085 LUT sites and 103.5 MHz in its first version to 3,488 by keeping the carrier in the LUT RAM address of the delay line and by sharing the mixer and the output rounding between I and Q.
Its critical path is the output shifter and saturation.

## Not run

Hold timing out of context, the combiner and resolver on other seeds, the resolver at W = 141 (synthesized only: 14 EBR) and the link group with its real IDDRX1F cells, which cannot be placed without pads out of context (the generic flop pair stands in for them).

## SDRAM side of trace capture

`uad_sdram_trace` (controller, block writer, read path and its two cross-domain FIFOs) is placed and routed alone with `make sdram-ooc`, against 133 MHz on clk_sdram (a third above 100 MHz) and 80 MHz on the USB clock, seed 1.
The I/O cell registers cannot be placed without pads out of context, so the generic flops stand in for them, and their own timing is in the SDRAM I/O budget of the FPGA README.

| unit | clock | target | Fmax | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| SDRAM trace side | clk_sdram | 133 MHz | 139.3 MHz | 2,313 | 281 | 39 | 2,166 | 9 |
| SDRAM trace side | clk_usb | 80 MHz | 214.4 MHz | | | | | |

    Info: Max frequency for clock 'clk_sdram': 139.33 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'clk_usb': 214.36 MHz (PASS at 80.00 MHz)
    Info:           TRELLIS_COMB:    3331/  83640     3%

The nine block RAMs are the two staging banks of 2,048 x 32 words (eight) and the 512-word read buffer (one).
With the two block RAMs of the record FIFO on the core side, the trace path uses 11 of its 16.

### What changed on the way

The first netlist reached 82.8 MHz, on the read path's chunk length and room check (a 23-bit add and compare in front of the controller's job intake), which were then registered.
The block writer came next.
It decided each record with the stream's state picked by a multiplexer and then updated that state, the counters and the staging address in the same cycle, about eleven levels of logic.
Splitting it into a decide stage and an execute stage helped most.
After that the writer decided all eight streams in parallel from registered flags (open, no room for a full or a half record, other buffer busy) and picked the result with the stream decoded when the record entered, its intake entries stay in place so that a pop only steps a pointer, and the small up and down counters on the decision paths (open blocks, intake count, read buffer count) became increment and decrement cases.
The figures in between moved by several MHz from placement alone, so only the first and last steps are clear.

| netlist | clk_sdram |
|---|---|
| first version | 82.8 MHz |
| read chunk and room registered | 90.8 MHz |
| writer in decide and execute stages | 126.1 MHz |
| per-stream update loops | 111.2 MHz |
| streams decided in parallel | 114.5 MHz |
| intake entries in place | 119.0 MHz |
| stream decoded at intake, counters without adders | 129.4 MHz |
| read buffer counters without adders | 139.3 MHz |

Not run: other seeds, and hold out of context.
