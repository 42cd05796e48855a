# Unit timing out of context

Each heavy unit is placed and routed alone with `nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F-8, against 75 MHz on the core clock (a third above the later 56.32 MHz) and 160 MHz on the link clock (a third above 120 MHz).
A unit alone has the whole device to itself, so these figures are upper bounds, and the full place and route takes some of the margin back.

## Release run at 0ac122e

Every unit was timed again from a clean clone at commit 0ac122e by `make -k -j8 full`, with the trace path and the report clock in the design.

| unit | clock | target | Fmax |
|---|---|---|---|
| link group | link, core | 160, 75 MHz | 173.5, 138.3 MHz |
| channelizer, one antenna | core | 75 MHz | 104.2 MHz |
| correlator array, seeds 1 to 4 | core | 75 MHz | 141.1, 143.3, 140.7, 140.5 MHz |
| combiner | core | 75 MHz | 102.5 MHz |
| resolver, W = 128 (leading-edge estimator and leakage bound) | core | 75 MHz | 110.1 MHz |
| report table with its divider | core | 75 MHz | 146.2 MHz |
| trace core side | core, clk_sdram | 75, 133 MHz | 94.4, 159.2 MHz |
| SDRAM side | clk_sdram, clk_usb | 133, 80 MHz | 133.5, 212.6 MHz |

The SDRAM side meets its 133 MHz by 0.4 MHz here, against 140.7 MHz when it was timed before it met the core side (below).
The difference is the writer's decision path, which is again its critical path, and the full device takes more of it (108.9 MHz on the committed seed, `runs/pnr`).
The resolver went from 137.0 to 110.1 MHz with the leading-edge search and the leakage guard's sums.

## Earlier runs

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

## Trace capture, core side

`uad_trace` (registers, capture states, raw and probe sources, the arbiter, the 512-record crossing in block RAM and the status snapshot) was placed and routed alone at commit 41b0aae with `make trace-ooc` (seed 1), and seeds 2 and 3 were run by hand on the same netlist with the same clock file.
The core clock is timed at 75 MHz and clk_sdram, which runs the crossing's read side, at 133 MHz (a third above 100 MHz).

| unit | seed | core at 75 MHz | clk_sdram at 133 MHz | LUT sites (TRELLIS_COMB) | FF | EBR |
|---|---|---|---|---|---|---|
| trace core side, COLS = 4 | 1 | 93.9 MHz | 151.3 MHz | 4,703 (4,201 LUT4, 72 CCU2C, 50 DPR16X4 in the netlist) | 2,773 | 2 |
| | 2 | 98.2 MHz | 157.3 MHz | | | |
| | 3 | 96.9 MHz | 155.5 MHz | | | |

    build/trace/ooc/pnr.log:  Max frequency for clock 'clk_sdram': 151.31 MHz (PASS at 133.01 MHz)
    build/trace/ooc/pnr.log:  Max frequency for clock  'clk_core': 93.92 MHz (PASS at 75.00 MHz)
    build/trace/ooc/pnr.log:  Max delay posedge clk_core  -> posedge clk_sdram: 1.36 ns
    build/trace/ooc/pnr.log:  Max delay posedge clk_sdram -> posedge clk_core : 1.38 ns

The first version (fb62623) reached 74.3 MHz after routing on seed 1, with its critical path through a round-robin arbiter that rotated an index with integer arithmetic, the 72-bit record multiplexer and the crossing's full flag into the stages' drop logic.
A registered arbiter output and a two-record output queue, which takes the full flag off the arbiter, gave 87.8 MHz on seed 1 but 70.5 MHz on seed 2.
Moving the deep probe multiplexers behind a register and a 16-record LUT RAM queue did not help on its own, because the paths were mostly routing between the stages, the grant and the multiplexer.
The stages now use their two slots in turn instead of shifting, and the grant is decided a cycle ahead into a one-hot register.
Two attempts on the way were slower because Yosys built carry chains, first for a mask written as a shift and a subtraction inside the grant loop (57.8 MHz), then for the next turn mask written the same way (69.8 MHz).
Both masks are now prefix ORs.

| trace netlist | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| first version, fb62623 | 74.3 MHz (fail) | not run | not run |
| two-record output queue, f304562 | 87.8 MHz | 70.5 MHz (fail) | 82.0 MHz |
| probe queue, stages used in turn, registered fill flags | 78.8 MHz | 73.9 MHz (fail) | 84.4 MHz |
| grant a cycle ahead, turn mask by subtraction | 69.8 MHz (fail) | 68.5 MHz (fail) | 67.4 MHz (fail) |
| grant a cycle ahead, prefix-OR masks, e30670e | 96.3 MHz | 99.1 MHz | 102.9 MHz |
| the same, rewritten for Icarus, 41b0aae | 93.9 MHz | 98.2 MHz | 96.9 MHz |

Hold was not checked out of context. The unit's figures in the whole design are in the release run above and in `runs/pnr`.

## SDRAM side of trace capture

`uad_sdram_trace` (controller, block writer, read path and its two cross-domain FIFOs) is placed and routed alone with `make sdram-ooc`, against 133 MHz on clk_sdram (a third above 100 MHz) and 80 MHz on the USB clock, seed 1 at commit 9184cac, and seeds 2 and 3 (`SDRAM_OOC_SEED`) at 0236e05, which differs only in a few registers that gained a reset.
The I/O cell registers cannot be placed without pads out of context, so the generic flops stand in for them, and their own timing is in the SDRAM I/O budget of the FPGA README.

| unit | clock | target | Fmax | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| SDRAM trace side | clk_sdram | 133 MHz | 140.7 MHz | 2,328 | 282 | 39 | 2,165 | 9 |
| SDRAM trace side | clk_usb | 80 MHz | 218.9 MHz | | | | | |
| SDRAM trace side, seeds 2 and 3 | clk_sdram | 133 MHz | 140.1, 141.0 MHz | | | | | |

    Info: Max frequency for clock 'clk_sdram': 140.65 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock   'clk_usb': 218.87 MHz (PASS at 80.00 MHz)
    Info:           TRELLIS_COMB:    3348/  83640     4%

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
| job registers with reset (9184cac) | 140.7 MHz |

Not run: hold out of context.
