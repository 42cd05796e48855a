# Unit timing out of context

Each heavy unit is placed and routed alone with `nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F-8, against 75.1 MHz on the core clock (a third above 56.32 MHz), 160 MHz on the link clock (a third above 120 MHz), 133 MHz on clk_sdram (a third above 100 MHz) and 80 MHz on the USB clock.
Release 1.0 ran the core clock at 51.2 MHz and timed it alone at 75 MHz, which is the target in the older sections below.
A unit alone has the whole device to itself, so these figures are upper bounds, and the full place and route takes some of the margin back.

## Units alone at 3c8cacf

The RTL of 3c8cacf holds the floor jump, the 64-bit pair-bound stores, the reset classes of the channelizer, correlator, link framer, USB bridge and report table, and the two registered paths. We ran every unit target on it side by side with run 9 of the full design, with `make -k -j6 chan-ooc corr-ooc link-ooc report-ooc trace-ooc sdram-ooc` and `make resolve-ooc` (block sites fixed, seed 1), and every unit meets its clock a third above the design's:

| unit | core clock | other clock |
|---|---|---|
| channelizer | 106.2 MHz | |
| correlator, seeds 1 to 4 | 143.95, 131.03, 138.08 and 140.53 MHz | |
| combiner, seed 1 | 112.5 MHz | |
| resolver, seed 1 | 113.1 MHz (3,713 LUT4, 3,183 flops, 20 DP16KD) | |
| report table | 148.0 MHz | |
| link group | 135.7 MHz | 184.4 MHz (link at 160) |
| trace core side | 97.0 MHz | 192.5 MHz (SDRAM at 133) |
| SDRAM side | | 141.6 MHz (SDRAM at 133), 225.6 MHz (USB at 80) |

Against the release 3.0 run the resolver gained 19 MHz (20 block RAMs instead of 29, no 512-bit byte select) and the combiner 15 MHz (its weight compare registered); the others are within their seed spread.

## Trace core side after the event-time change, and the combiner's weight read

In the release 3.0 run the trace core side fell from 102.8 to 94.9 MHz on the core clock, and the event-time change was the only change to it.
At COLS = 4 that change is no change in function (the tick is one cycle, so the 19-bit field is the saturated cycle count as before), and the netlists of release 2.0 and 3.0 differ by one LUT4 (4,195 and 4,196) with the same 2,796 flops.
Both critical paths are the same path, from a flop of the output queue through its room flag, the command logic and the arbiter's next grant (`grant_next`) into a flop, 13 LUT levels in both runs.
Only its routing grew, from 7.00 to 7.99 ns, with one hop of 1.51 ns from the command logic to the request logic of the sources.
We placed both netlists again on seeds 2 and 3 with the same clock file, and the spread between seeds is as large as the drop, so the drop is placement.

| trace netlist | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| release 2.0 (71b57ea) | 102.75 MHz | 101.05 MHz | 96.40 MHz |
| release 3.0 (08f9cc2), `make trace-ooc` before any change | 94.86 MHz | 99.43 MHz | 95.34 MHz |
| next grant worked out with and without the pop, `take` selecting at the end (not kept) | 94.30 MHz | 96.73 MHz | 97.38 MHz |
| with the snapshot's input register (committed) | 96.96 MHz | | |

The grant change is local and provably the same function, and it takes the arbiter path off the top, but the next paths are just as deep.
With it, seed 1 was limited by a 13-level path through the probe unit's record assembly into a clock enable (10.60 ns), and the three seeds moved by no more than the seed-to-seed spread, so we did not keep it.
The core side has carried several paths of 13 to 14 LUT levels since its first out-of-context run (93.9 MHz at 41b0aae, section below), so a real gain needs the arbiter and the probe record assembly each cut by a register, which changes the record timing that the trace testbench and the top-level trace cases check, and is not a local fix.
The committed netlist keeps 29 % over 75.1 MHz on seed 1, and the SDRAM clock side reads 192.5 MHz.

    build/before/trace/ooc/pnr.log:Info: Max frequency for clock  'clk_core': 94.86 MHz (PASS at 75.10 MHz)
    build/trace/ooc/pnr.log:Info: Max frequency for clock  'clk_core': 96.96 MHz (PASS at 75.10 MHz)
    build/trace/ooc/pnr.log:Info: 2.91 ns logic, 7.40 ns routing

The combiner alone (`build/resolve/ooc/uad_combiner.report.json`, seed 6) was limited in the release run by the same path as the committed seed of the full design, from the copy index through the LUT RAM read address and the 32-bit weight compare into `changed_run` (10.28 ns).
With the active word registered before the compare it reaches 122.3 MHz, against 97.3 MHz, and its worst path is now the shadow block RAM's read into the LUT RAM write data (8.18 ns, 4.62 ns of it logic).
It maps to 2,535 LUT4 and 3,445 flops, against 2,632 and 3,377.

| unit, seed | release 3.0 run | with the registers (a7f9471 and fc6614e) |
|---|---|---|
| trace core side, seed 1 | 94.9 MHz core, 203.6 MHz clk_sdram | 97.0 MHz core, 192.5 MHz clk_sdram |
| combiner, COLS = 4, seed 6 | 97.3 MHz | 122.3 MHz |

Not run: the other units, hold out of context, and the combiner on seeds other than 6.

## Static placer stall on the resolver's block RAMs

As we read the nextpnr source, the static placer first spreads every cell by an electrostatic model, one density map per cell group (logic, flops, block RAMs, multipliers), and it legalises the block RAMs and multipliers only once less than 15 % of each of their groups' area overlaps on a tile. Its loop has no iteration limit. A DP16KD covers two tiles, so two block RAMs on the same spot add 2 to the overlap of the group, which is twice the RAM count (58 for the resolver's 29 RAMs).
During spreading, pairs of block RAMs come to lie exactly on top of each other, and a pair that has met never parts again, because both cells then feel the same density force and only their wirelength forces differ, which the preconditioner scales down as the density penalty grows. Every seed that placed the resolver freely still had four stacked pairs when it legalised (`RAM=13.8%`, 8 of 58), and the legaliser took them apart at once. A seed stalls when a fifth pair forms, so the outcome of a seed is luck. The fewer block RAMs a unit has, the fewer stacked pairs it takes: with 20 or 14 RAMs the third pair already reaches 15 %.

We found this on seed 2 of the resolver at 08f9cc2, rerun with `--static-dump-density`, which writes the density map of each group at every iteration. From iteration 420 to 2,684 the RAM map held exactly twelve tiles at density 2.0 (six pairs on both tiles of their footprint), while those tiles changed 1,409 times and the density penalty rose from 5.8 to 2,227. The RAMs move as pairs, not as single cells piling into a tile. Which RAMs pair up is not visible in the dump, and we have not found out.

    base_s2.log:   iter=925 steplen=1.846944 a=465.031891 penalty=[467.88, 467.88, 467.88, 467.88]
    base_s2.log:   overlap: COMB=2.1%, FF=0.3%, RAM=20.7%, MUL=0.0%        (the same from iteration 438)
    base_s1.log:   overlap: COMB=10.9%, FF=3.3%, RAM=13.8%, MUL=0.0%
    base_s1.log:   Strict legalising 29 cells...

The static placer does not depend on the thread count: seed 2 with `--threads 1` and with the default thread pool gave the same overlap and wirelength on every one of its first 300 iterations, so the runs below used one thread each, four side by side.

### Runs

Each run is `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 75.1 --seed N --threads 1`, on the resolver at W = 141 synthesized as in `resolve-ooc`, with a limit of 10 to 20 minutes. A run counts as stalled when its RAM overlap stayed above 15 % and unchanged until it was stopped, for 1,286 to 2,494 iterations, or 487 on seed 2 of release 3.0, whose rerun with the density dump stayed for 2,264. The pinned runs add `--pre-place` with the script that became `flow/block_sites.py`, which binds every DP16KD to a site before placement, in name order along the sites nearest the device centre (row 46 for the resolver). The region run constrains the 29 DP16KD to a box of the rows around row 46 (X 0 to 126, Y 40 to 50) and leaves them free inside it.

| resolver | DP16KD | placement | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| release 2.0 (71b57ea) | 14 | free | stalled, 42.9 % from iteration 419 | | stalled, 28.6 % from iteration 461 | |
| release 2.0 | 14 | pinned | 117.2 MHz | | 110.0 MHz | |
| release 3.0 (08f9cc2) | 29 | free | 97.5 MHz | stalled, 20.7 % from iteration 438 | 96.3 MHz | 97.3 MHz |
| release 3.0 | 29 | RAMs in a region | | 92.3 MHz | | |
| release 3.0 | 29 | pinned | 95.7 MHz | 96.6 MHz | 95.3 MHz | 97.0 MHz |
| 64-bit pair-bound store (82d1686) | 20 | free | 105.7 MHz | stalled, 20.0 % from iteration 492 | stalled, 30.0 % from iteration 494 | stalled, 20.0 % from iteration 485 |
| 64-bit pair-bound store | 20 | pinned | 110.4 MHz | 102.4 MHz | 106.9 MHz | 100.2 MHz |

Release 3.0's resolver also placed free on seeds 5, 6 and 7 (99.0, 94.2 and 95.8 MHz), and seed 6 gave the 94.2 MHz of the release run, so the netlist is the release one. Seeds 1 and 3 of release 2.0's resolver stall as the earlier record says, at the same 28.6 % on seed 3.
The region kept seed 2 from stalling (it legalised at `RAM=12.1%`), but a region changes only where the cells go, not the stacking, so one seed does not show that it helps in general, and we did not try it further.
With the RAMs pinned, the placer has no block RAM left to spread, legalises the RAM group at iteration 0 and never stalled (eleven resolver runs on three netlists, the make runs below included, and eight combiner runs). The resolver has no multiplier, so its figures hold for `flow/block_sites.py` as committed. The figures stay within the spread of the free seeds (95.3 to 97.0 MHz against 94.2 to 99.0 MHz for release 3.0), well above 75.1 MHz, and the unit is an upper bound for the full design anyway, whose regions keep the block RAMs near their logic.
The resolver with the 64-bit pair-bound store is commit 82d1686, which did not yet hold the block sites, synthesized by `make build/resolve/ooc/uad_resolver.json` in a checkout of it (20 DP16KD, 3,551 LUT4). Free, it places only on seed 1 and misses the bar. Pinned, it meets 75.1 MHz on all four seeds, the committed seed 1 included.

The combiner shows that its multipliers are on the same edge. With its two block RAMs pinned it placed on seeds 1 to 4, but each time with `MUL=14.7%` when it legalised (five of its 34 MULT18X18D stacked), one multiplier short of the stall. `flow/block_sites.py` therefore pins the multipliers the same way, along the multiplier row nearest the centre (row 58), and the combiner keeps its margin:

| combiner, seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| block RAMs pinned | 97.9 MHz | 96.8 MHz | 96.4 MHz | 92.6 MHz |
| block RAMs and multipliers pinned | 96.3 MHz | 92.2 MHz | 93.3 MHz | 98.7 MHz |

`resolve-ooc` now runs both units with `flow/block_sites.py` on seed 1, the committed seed, in place of seed 6. `make resolve-ooc` at 31d12d9 (release 3.0's resolver) gave the same 95.74 MHz for the resolver as the pinned run of seed 1 with one thread:

    build/resolve/ooc/uad_combiner.pnr.log: Max frequency for clock 'clk_core': 96.26 MHz (PASS at 75.10 MHz)
    build/resolve/ooc/uad_resolver.pnr.log: Max frequency for clock 'clk_core': 95.74 MHz (PASS at 75.10 MHz)

Not run: the other choices the placer offers (`--placer-heap-*` options act only on the HeAP placer, and the static placer has no option of its own but the density dump), hold out of context, and the resolver on seeds beyond 4 with its RAMs pinned. Which RAMs or multipliers stack, and why pairs meet at all, is not known.

## Release 3.0 run at 08f9cc2

The release run of release 3.0 (`make -k -j10 full MC_THREADS=4` from a clean clone of 08f9cc2) timed every unit alone again through `link-ooc`, `chan-ooc`, `corr-ooc`, `resolve-ooc`, `report-ooc`, `trace-ooc` and `sdram-ooc`, beside the four place-and-route seeds and the other full-size jobs, and every unit meets its clocks.

| unit | clock | target | achieved | release 2.0 |
|---|---|---|---|---|
| link group | link, core | 160, 75.1 MHz | 186.6, 135.1 MHz | 186.6, 135.1 MHz |
| channelizer, one antenna, NWIN = 538 | core | 75.1 MHz | 105.2 MHz | 105.2 MHz |
| correlator array, COLS = 4, W = 141, seeds 1 to 4 | core | 75.1 MHz | 145.9, 139.5, 138.6, 143.7 MHz | the same |
| combiner, COLS = 4, seed 6 | core | 75.1 MHz | 97.3 MHz | 94.8 MHz (seed 2) |
| resolver with the busy-cell guard, W = 141, seed 6 | core | 75.1 MHz | 94.2 MHz | 118.3 MHz (seed 2) |
| report table with its divider | core | 75.1 MHz | 146.2 MHz | 146.2 MHz |
| trace core side | core, clk_sdram | 75.1, 133 MHz | 94.9, 203.6 MHz | 102.8, 188.1 MHz |
| SDRAM side | clk_sdram, clk_usb | 133, 80 MHz | 141.6, 225.6 MHz | 139.6, 209.2 MHz |

The combiner and the resolver share `RESOLVE_OOC_SEED`, which moved from 2 to 6 with the busy-cell resolver (section below), so the combiner's figure is from another seed.
The trace core side changed only in its event time, which now counts ticks of a lane-count dependent length (one cycle at COLS = 4), and its core clock figure fell from 102.8 to 94.9 MHz. We have not looked into why, and it keeps 26 % over its target.

    build/resolve/ooc/uad_resolver.pnr.log:Max frequency for clock 'clk_core': 94.22 MHz (PASS at 75.10 MHz)
    build/chan/ooc.log:Info: Max frequency for clock 'clk_core': 105.22 MHz (PASS at 75.10 MHz)
    build/trace/ooc/pnr.log:Max frequency for clock  'clk_core': 94.86 MHz (PASS at 75.10 MHz)

## W = 141 at 75.1 MHz

With the wider window the core clock is 56.32 MHz, so every unit alone must now reach 75.1 MHz.
The correlator array and the resolver are built at W = 141 and the channelizer with its window of 538 samples.
The combiner, the report table, the link group, the trace core side and the SDRAM side do not depend on W.
The figures below come from the working tree on top of a4b3135, whose unit RTL is that of 1cb0c8a (nothing under `rtl/` differs but the channelizer notes).
Each target ran on its own, at most four at a time:

    make -B chan-ooc
    make -B corr-ooc
    make -B resolve-ooc
    make link-ooc
    make report-ooc
    make trace-ooc
    make sdram-ooc

Every unit meets its clocks.
The same commands gave the same figures in an earlier pass on the same RTL.

| unit | clock | target | achieved |
|---|---|---|---|
| link group | link, core | 160, 75.1 MHz | 186.6, 135.1 MHz |
| channelizer, one antenna, NWIN = 538 | core | 75.1 MHz | 105.2 MHz |
| correlator array, COLS = 4, W = 141, seeds 1 to 4 | core | 75.1 MHz | 145.9, 139.5, 138.6, 143.7 MHz |
| combiner, COLS = 4, seed 2 | core | 75.1 MHz | 94.8 MHz |
| resolver, W = 141, seed 2 | core | 75.1 MHz | 118.3 MHz |
| report table with its divider | core | 75.1 MHz | 146.2 MHz |
| trace core side | core, clk_sdram | 75.1, 133 MHz | 102.8, 188.1 MHz |
| SDRAM side | clk_sdram, clk_usb | 133, 80 MHz | 154.6, 204.2 MHz; 139.6, 209.2 MHz after b4b138a |

The SDRAM controller's write-recovery update was restructured afterwards (b4b138a), because it was the SDRAM clock's worst path in the whole design at 56.32 MHz. `make sdram-ooc` on that commit gave 139.57 MHz on the SDRAM clock and 209.21 MHz on the USB clock; its worst path is now in the reader (a FIFO pointer synchronizer into the output hold register, 2.16 ns logic and 5.01 ns routing), not in the controller.

    build/resolve/ooc/uad_combiner.pnr.log:  Max frequency for clock 'clk_core': 94.75 MHz (PASS at 75.10 MHz)
    build/trace/ooc/pnr.log:                 Max frequency for clock  'clk_core': 102.75 MHz (PASS at 75.10 MHz)
    build/chan/ooc.log:                      Max frequency for clock 'clk_core': 105.22 MHz (PASS at 75.10 MHz)
    build/resolve/ooc/uad_resolver.pnr.log:  Max frequency for clock 'clk_core': 118.26 MHz (PASS at 75.10 MHz)

The tightest units and their worst paths on the core clock are below.
All three are mostly routing.

| unit | achieved | worst path | LUT levels | logic, routing |
|---|---|---|---|---|
| combiner, seed 2 | 94.8 MHz | weight copy check index (`check_index`) through the LUT RAM read of the active weights and the compare of old and new words into `changed_run` | 10 | 2.20, 8.36 ns |
| trace core side | 102.8 MHz | a flop of the output queue through its pop, the raw stage's half-record logic and the next grant (`grant_next`) into a clock enable | 13 | 2.74, 7.00 ns |
| channelizer | 105.2 MHz | host shift (`bias_shift`) through the rounding bias, the 32-bit add and saturation into `round_y_i` | 6 and a carry chain | 3.51, 5.99 ns |

The combiner's path is the same kind that limited the correlator's first version (a memory read into a compare of the old and new word).
If it ever becomes critical in the whole design, we expect that registering the active weight read before the compare removes most of it, as it did in the correlator.
The correlator array at W = 141 is limited, as before, by an active code RAM output into the code bank's copy logic (4.80 ns logic, 2.05 to 2.41 ns routing), and the resolver by a path from the report code through the result LUT RAM and two carry chains into the serial multiplier's operand (3.43 ns logic, 5.02 ns routing).

### Resolver placement

The static placer did not finish the resolver at W = 141 on seed 1 or seed 3.
Four of its 14 block RAMs stayed overlapped (`overlap: ... RAM=28.6%`) for over 9,000 iterations on seed 1 and over 4,000 on seed 3, with no change, and both runs were stopped.
Seeds 2 and 4 placed in under 500 iterations and reached 118.3 and 119.9 MHz (seed 4 by hand with the same nextpnr options).
The resolver at W = 128, with 12 block RAMs, placed on seed 1 in the release runs, so the extra RAMs of the wider store are the likely trigger, but we have not shown it.
`resolve-ooc` then used seed 2 for both units (`RESOLVE_OOC_SEED`) and fails a run that takes more than 30 minutes instead of waiting forever.

The busy-cell resolver has 29 block RAMs alone (the profile store, the counted windows and the 512-bit active pair-bound store), and its static placement left block RAMs overlapped for 6 to 12 minutes on seeds 2, 3, 4, 5 and 7, which were stopped.
Seed 6 placed, and `resolve-ooc` now uses it: 94.2 MHz at 75.1 MHz with 4,715 LUT4 and 29 DP16KD (`make resolve-ooc` with the 64-bin resolver on the working tree on top of f007a17), and 99.5 MHz with the 32-bin store of the first version (cc1a190).
The first version missed at 69.2 MHz on a path from the bound RAM's output through the byte select, which now has a cycle of its own.
The default placer (HeAP) reached 100.9 MHz on seed 2 with the first version, but the project keeps the static placer for every run.
On seed 1, before that change, the combiner reached 102.5 MHz with the same RTL.

### Not run

Hold out of context, the register file and the sequencer alone (both take W or the core clock, and no out-of-context target exists for them), the combiner on seeds other than 1 and 2, the channelizer, report table, link group, trace core side and SDRAM side on seeds other than 1, and the link group with its real IDDRX1F cells.

## Release run at 07d9726

The release run, `make -k -j10 full MC_THREADS=4` from a clean clone of commit 07d9726, timed every unit alone again through `link-ooc`, `chan-ooc`, `corr-ooc`, `resolve-ooc`, `report-ooc`, `trace-ooc` and `sdram-ooc` (seed 1 unless the table says otherwise), and every unit passed.

| unit | clock | target | Fmax |
|---|---|---|---|
| link group | link, core | 160, 75 MHz | 185.8, 135.5 MHz |
| channelizer, one antenna | core | 75 MHz | 104.2 MHz |
| correlator array, seeds 1 to 4 | core | 75 MHz | 141.1, 143.3, 140.7, 140.5 MHz |
| combiner | core | 75 MHz | 102.5 MHz |
| resolver, W = 128 | core | 75 MHz | 110.1 MHz |
| report table with its divider | core | 75 MHz | 146.2 MHz |
| trace core side | core, clk_sdram | 75, 133 MHz | 102.8, 188.1 MHz |
| SDRAM side | clk_sdram, clk_usb | 133, 80 MHz | 154.6, 204.2 MHz |

The channelizer, correlator, combiner, resolver and report table give the figures of 0ac122e below.
The link group, the trace core side and the SDRAM side changed since then (the writer's decide stage, the per-domain board reset synchronizers, the shared clock watch and the status snapshot's ARM fields), and the SDRAM side now keeps 16 % over its 133 MHz.
How much of the differences comes from the RTL and how much from placement alone was not separated.

    build/link/ooc/pnr.log:   Max frequency for clock 'link_clk': 185.80 MHz (PASS at 160.00 MHz)
    build/link/ooc/pnr.log:   Max frequency for clock 'clk_core': 135.54 MHz (PASS at 75.00 MHz)
    build/trace/ooc/pnr.log:  Max frequency for clock 'clk_sdram': 188.08 MHz (PASS at 133.01 MHz)
    build/trace/ooc/pnr.log:  Max frequency for clock  'clk_core': 102.75 MHz (PASS at 75.00 MHz)
    build/sdram/ooc/pnr.log:  Max frequency for clock   'clk_usb': 204.16 MHz (PASS at 80.00 MHz)
    build/sdram/ooc/pnr.log:  Max frequency for clock 'clk_sdram': 154.63 MHz (PASS at 133.01 MHz)

The figures of the whole design are in the place-and-route record (`runs/pnr`).

## Release runs at 0ac122e and 4ee807d

The earlier release run timed every unit from a clean clone at commit 0ac122e with `make -k -j8 full`, with the trace path and the report clock in the design.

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
| SDRAM side with the writer's decide stage, release run at 4ee807d | clk_sdram, clk_usb | 133, 80 MHz | 144.4, 210.3 MHz |
| trace core side, release run at 4ee807d | core, clk_sdram | 75, 133 MHz | 94.4, 159.2 MHz |

The SDRAM side met its 133 MHz by only 0.4 MHz at 0ac122e, against 140.7 MHz when it was timed before it met the core side (below), and the writer's decide stage at 4ee807d brought it to 144.4 MHz (see the SDRAM side section).
The difference is the writer's decision path, which was again its critical path, and the full device took more of it (108.9 MHz on the committed seed of the 0ac122e release run, `runs/pnr`).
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

`uad_sdram_trace` (controller, block writer, read path and its two cross-domain FIFOs) is placed and routed alone with `make sdram-ooc`, against 133 MHz on clk_sdram (a third above 100 MHz) and 80 MHz on the USB clock, seeds 1 to 3 (`SDRAM_OOC_SEED`) at commit 4568e86.
The I/O cell registers cannot be placed without pads out of context, so the generic flops stand in for them, and their own timing is in the SDRAM I/O budget of the FPGA README.

| unit | clock | target | Fmax | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| SDRAM trace side | clk_sdram | 133 MHz | 144.4 MHz | 2,308 | 282 | 39 | 2,292 | 9 |
| SDRAM trace side | clk_usb | 80 MHz | 210.3 MHz | | | | | |
| SDRAM trace side, seeds 2 and 3 | clk_sdram | 133 MHz | 144.8, 155.6 MHz | | | | | |

    Info: Max frequency for clock   'clk_usb': 210.26 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock 'clk_sdram': 144.43 MHz (PASS at 133.01 MHz)
    Info:           TRELLIS_COMB:    3328/  83640     3%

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

### Block writer decide stage

In the first placement of the whole design, clk_sdram reached only 106.55 MHz.
Its critical path ran through about ten LUT levels in the block writer, from the intake read pointer through the head record's kind and stream, the per-stream decisions and the OR of their take signals, to the intake pop and back into the stream flags.
Out of context that path had not been the critical one, and a rerun of `make sdram-ooc` at f47b8e9 (the SDRAM RTL of 9184cac with the newer `uad_cdc_fifo`) gave 133.46 MHz, limited by the writer's per-stream word count in the execute stage.

We now load the head record into a decide-stage register before it is decided.
Whether the record opens a block, whether its stream has a block open and whether its other buffer is busy are worked out while it is loaded, so the decision starts from flops, and the intake pops on a condition that looks only at the held record.
The price is a free cycle in a few places, because a stream's flags change when one of its records is taken.
A data record waits one cycle behind a record of its own stream, and every record waits behind an ARM or behind a data record that opens a block.
The running flag, the post-trigger limit flag, the ring limit and the full condition became flops, and the word count of the record's stream is read in the decide stage and written back by the execute stage.
The state port shows ARMED in the cycle it did before, because the core then paired the state with a command count taken at the intake, and an ARMED one cycle later made `status_core_reset` fail. The snapshot has since replaced that count by the ARM fields (specification, section Record crossing).

With the writer out of the way, the read path became critical on every seed.
The data FIFO's full flag (a Gray decode and a subtraction in `uad_cdc_fifo`) ran through the word pop into the carry chain of the read buffer's word count.
The count now takes a pop one cycle late, which only ever overstates it by one word, so a read chunk can wait one cycle longer for room.

| netlist | clk_sdram, seeds 1, 2, 3 | critical path | LUT levels |
|---|---|---|---|
| integration head, f47b8e9 | 133.5 MHz, not run, not run | writer word count | 6 and a 32-bit carry |
| decide stage, 742f670 | 147.9 MHz, not run, not run | read path full flag | 7 and a carry |
| commands without a free cycle, 2205ec3 | 140.9 MHz, not run, not run | read path full flag | 7 and a carry |
| running, limits and full in flops, 2ea1118 | 138.2, 143.3, 153.8 MHz | read path (seed 1), writer take to stream_open (2, 3) | 7, 8 |
| held kind and limit flag in flops, 6b4f685 | 132.9, 130.9, 124.7 MHz (fail) | read path full flag | 8 and a carry |
| read buffer count a cycle late, 4568e86 | 144.4, 144.8, 155.6 MHz | read path full flag to the output holding registers | 7 and a carry |

The failed row is the same read path, synthesized one level deeper.
The SDRAM side is synthesized flat, so a change in the writer moves the LUT mapping of the reader and controller as well, and their depth varied by a level between these netlists.

We also placed the writer alone with the same synthesis and placer settings (a one-off run, not a make target) and counted LUT levels between flops in the netlists with a small script.
Its deepest path went from 8 to 5 LUT levels (a carry chain counted as one), and it went from 139.6 to 161.6 MHz, now limited by the staging RAM output into the burst data register.
In the flat SDRAM-side netlist at 4568e86 the deepest writer paths (take to stream_open, and a closed block into the block count) are mapped at 7 LUT levels.

Memory contents are unchanged.
A one-off testbench ran the previous and the new writer side by side on the same 200,000 records (all kinds, gaps, half records, probe captures, small rings, post-trigger limits, slow bursts) for eight seeds.
Every write job and burst word was identical, and every state change was identical apart from the words field at TRIGGERED, which moves with the trigger's later cycle.
The same testbench caught a planted change to one no-room comparison, and did not notice another that changes only a rare half-record case.
`make sdram-test`, `make trace-test` (24 of 24) and `make lint` pass at 4568e86.

Not run: hold out of context, the whole-design placement after this change, and `make trace-full`.
