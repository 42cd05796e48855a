# Combiner and resolver unit tests

The combiner (`uad_combiner`) and the resolver (`uad_resolver`) are tested alone in Verilator, each against a reference written for these tests (`reference.h`) and against the step functions of the bit-exact model (`uad::dsp::combine_metric`, `resolve_profile` and `leakage_guard`), which the benches link from `build/model/libuadmodel.a`. Every flop, RAM and input starts from a random value (`--x-initial unique` and `+verilator+rand+reset+2`), so a read of state that reset does not clear shows up as a mismatch. A short Icarus run of both units checks that no control output is unknown after reset, with every pair-bound word written before the resolver's start as the processing copy writes them.

| target | where | what it runs |
|---|---|---|
| `make resolve-test` | CI | lint (COLS 1, 2, 4, 8 and W 128, 141), both Verilator benches, the Icarus four-state run at W = 141 |
| `make resolve-faults` | outside CI | plants each fault of `plant_faults.py` in a copy of the RTL and expects its bench to fail with the named check |
| `make resolve-ooc` | outside CI | Yosys and nextpnr out of context at 75.1 MHz for each unit (the resolver at W = 141, seed 1, block RAMs and multipliers fixed by `flow/block_sites.py`), fails below 75.1 MHz |

## Combiner bench

The bench plays the correlator array. It sets a new lane result every 128 cycles and expects the metric stream in array order, with `met_last` on the last code of the last position. The weight bank is read back word by word after reset and after host writes, and every copy is checked for its `weights_changed` flags. The cases are the reset weights (unit beams), random weights with every BEAMS value from 0 to 15 and masks down to no antenna, single-word changes on one carrier, a rewrite with the same value, and full-scale weights (32767 and -32768) against lanes at +-32,640 and -32,768. The bench is built for COLS 1, 4 and 8.

Three core resets come in mid-traffic: in a pass cut after 30 cycles (10 at COLS 1), with metrics of it already out and others still in flight, after a copy, and in a copy cut after 100 cycles. Every reset is held for one to three edges, and met_valid, met_last, wt_copy_done and weights_changed must be low from its assertion on. In the first cycle after a reset the bench starts a pass or writes a weight. After each reset the weights must read back as their reset values, although the shadow RAM still holds the old words, the next copy must flag only the carriers that differ from the reset bank, and every metric must be computed with the reset weights. A metric of the cut pass that comes out after the reset fails as unexpected or as a wrong metric.

## Resolver bench

The bench plays the combiner and the register file. Before each start it writes the pair-bound rows of the active store (all 192 after reset, because the store has no reset and the register file's clear is not part of the bench, then only the rows that change). A row is 64 lag bins of 8 positions in eight 64-bit words at 512 c + 64 j + 8 k + v, bin 8v + i in byte i of word v, written one word per cycle with an idle cycle after every fifth, and the bench does not build when `bound_wdata` is not one such word. After the writes it leaves all-ones data on word 0 of row 1 (bins 0 to 7 of code 0 onto code 1 of carrier 0) with the enable low, because the case of every pair-bound row reads bin 3 of that row and a write without the enable then shows, while the diagonal row 0 is never read. It then sends each subframe's profiles in pass order, with four codes per group at W = 141 and 128 and with one and eight codes per group at W = 141, either back to back (so that groups queue in the store) or at the full rate of one pass per 128 cycles. It compares every report entry and every level tap, and checks that each enabled carrier gets exactly eight entries, that no entry comes after `done`, and that `done` is seen once and after the last metric. At the full rate the resolver must be waiting for the group being received when that group ends, which shows that each group, and the guard of the carrier before it, is resolved within the correlation of the next. That check reads the resolver's `state` against the index of `S_WAIT` (3, or `TB_STATE_WAIT`), and the run fails when no full-rate group end found it waiting.

Two subframes reset the core in mid-traffic and are then started again in the first cycle after the reset ends. One is back to back, reset 200 metrics into its second group while the first is resolved, and one at the full rate, reset eight passes after its second group ended. The bench fails when the reset finds the resolver in `S_IDLE` or `S_WAIT`, and when `rep_we`, `done` or `lvl_valid` is high, or an entry, level tap or done is taken, while the reset is asserted. The restarted subframe writes no pair bounds, because the store keeps its contents through the reset, and it is compared with a reference restarted as after power-up, so every floor restarts. Code 7 of carrier 0 is off in the full-rate one, so in the subframe after it that code starts from a zero floor without a restart, which fails when the reset left its floor valid.

Each subframe is also checked against itself before the RTL is: the reference must give every hand-worked status, counted window and floor value, and the model's `resolve_profile` and `leakage_guard` must give the same words, levels, counted windows and p_far as the reference. These disagreements are printed in full, with their count at the end. A disagreement of the RTL prints at most three lines per subframe, so every failing subframe is named in the log.

The guard and excess cases are probes. The aggressors sit on a level of 1024 with THRESHOLD 6145, so a window's excess is s - 24,580. THRESHOLD is one above a multiple of 256, so THRESHOLD x E is E modulo 256, and the victim's own level puts its limit G = THRESHOLD x E + term on any residue. On carrier 0 the victim is exactly at G and guarded, and on carrier 1 it is one above and kept. A limit that the RTL forms one too high or too low therefore changes a status. The term is worked out from the windows listed in the case, and every code's own row holds 255, which must never count.

| case | what it shows |
|---|---|
| interpolation 0 to 4, on a step | the edge level from E, n across a half-chip position, and 64e = 25d counted where it moves T8 |
| edge before window, edge at position 0 | T64 = 32q when the previous metric reaches the level or q = 0 |
| edge at the first search position, flat front | the search starts two positions before p*, and a front already above the level gives T64 = 32q |
| timing offset 700 and -700, held at zero | TIMING_OFFSET of either sign added before the one rounding, and a negative T8 held at 0 |
| peak below the floor | a raised floor (FLOOR_FALL 0, so it falls slowly) puts the level above every metric, so T64 = 32p* |
| timing fraction above 1.0 | the fraction is held at 1.0, so q is the first position at the peak |
| collision gap 40 and 39 | a window exactly MULTIPATH_WINDOW (its reset value) away collides, one position closer does not |
| collision at the ratio, multipath window 0 | 256 s = COLLISION_RATIO x s_max collides, and with a zero window the access collides with itself |
| tie | the earlier of two equal windows is p* |
| leakage guard | a code below LEAKAGE_RATIO of Pmax is guarded and loses its timing, a code exactly at the ratio is kept |
| leakage guard collided, collided code sets Pmax | the ratio on collided codes, and a collided code as the strongest |
| flat pair bounds | with one window per code, GUARD_SHARE 1.0 and bounds equal in every bin, a code exactly at THRESHOLD x E plus its bound times the other codes' excess is guarded and one above is kept, two codes' terms add up, and no code counts its own |
| collision above the leakage | a second window exactly at the raised limit is no collision, one above it is |
| excess windows 0 to 7 | five blocks counted strongest first up to R, with 0 read as 1 and 5 and 7 as 4, each in its own lag bin |
| excess separation | after p* = 100 the starts 97 and 103 (EW - 1 away, and larger) never count, while 96 and then 104 (exactly EW away) do, and the search stops at windows below threshold |
| excess at and one above the threshold | a window with 256 s = THRESHOLD x E does not count, one above counts with an excess of 1 |
| excess tie, excess on both sides | of two equal further windows the earlier counts, and further windows are found before and after p* |
| lag bin d = -281 to 281 | the bins at d = -256, -249/-248, -241/-240, -1/0, 7/8, 15/16, 239/240, 247/248 and 255/256, and beyond both ends, with a bound of 3 + 4b in bin b (d = -281, -257, -256, 256 and 281 need W = 141) |
| guard share 0, 64, 256, 300 | the largest term whole and GUARD_SHARE of the rest, 300 read as 256 |
| largest term on the later code, guard share rounded down | the largest term is found wherever it is, and the shared part is rounded down (414,815.5 gives 414,815) |
| collision at p_far, not at p*, and the reverse | the far window is judged against the limit at its own position and bins |
| far window tie | p_far is the earlier of two equal far windows |
| pair bounds by carrier | rows of one carrier never act on another, a row from code k onto code j is not used for j onto k, and bounds of 0 mean no guard |
| bound row rewritten 1 to 3 | a row written between subframes is used from the next start, back and forth |
| every pair-bound row | all 192 rows hold distinct bytes in every bin, and for each ordered pair (j, k) on all three carriers code k is exactly at its limit B x 1000 (guarded) and in a second subframe one above (kept), 112 subframes |
| floor mode 1 and 0, steps 0 to 7 | with FLOOR_FALL 0, a one-subframe rise leaves F alone, a rise that holds moves it, a fall moves it at once, a restart sets L', a disabled code keeps its L' while its profile rises, and FLOOR_MODE 0 follows L |
| floor jump 0 to 6 | FLOOR_FALL x F > L x 2^16 with F and L on flat profiles: exactly on the boundary no jump and one below a jump at 192, a floor with a fraction that jumps where F >> 8 would not, the boundary at the top of F, restarts on a rise and a small fall, FLOOR_FALL 0 with falls to a tenth, 256 with L = F >> 8, 511 with the largest rise that jumps and one above it and a product that needs all 53 bits, release 3.0's rule in the subframe after each jump in FLOOR_MODE 1 and 0 |
| floor fall taken at the start 192 and 0 | FLOOR_FALL changed in the cycle after the start (192 to 0, 0 to 511) does not change that subframe's floors |
| censor boundary | a metric with 256 m = CENSOR x M0 is kept, with the background and M0 worked out for the window (four of 1,008 with M0 = 252 at W = 128, four of 1,000 with M0 = 250 at W = 141) |
| floor 0 to 5, restart while disabled | restarts, every FLOOR_SHIFT, a 4x noise step held for two subframes, a code off in the first subframe after reset |
| npos 0 to 17 and above maximum | clamping, and a window longer than the profile cut to the profile |
| all codes disabled, one carrier, no carrier | eight zero entries, one carrier only, and `done` with no entry |
| full-scale metrics, large settings | every metric at 2^36 - 1, and every setting at the top of its field with every bound at 255 |

The random subframes draw EXCESS_WINDOWS, GUARD_SHARE, FLOOR_MODE and FLOOR_FALL over their fields and the pair bounds per row (a quarter of the rows zero, the others 0 to 47 per bin).

## Resolver throughput

Two full-rate subframes are timed, one with random profiles and one with every code detected, four windows above threshold per code, R = 4, a far window strong enough to need the limit at p_far, and bounds of 1 to 16 in every bin. The bench prints the cycles from the last metric to `done`, which include the last group, the carrier's guard and the eight report writes, and fails when they exceed either of two limits. The first is one group correlation (2W x 128 cycles, 36,096 at W = 141), because every earlier group and guard must fit in that time anyway. The second is the specification's report deadline left after the correlation: the reports are due at chip 7616, the window of WINDOW_START 2118 ends at chip 1059 + W + 128 and processing starts 64 chips later, and the correlation may take its whole 80 % budget of 5,120 chips. That leaves 1,104 chips (48,576 cycles at 44 cycles per chip) at W = 141 and 1,117 chips (44,680 cycles at 40) at W = 128. We take the budget rather than the measured correlation, so that the limit holds for any correlation that meets its own.

The busy-cell resolver's figures are below (`make resolve-test` on 96dc802, every code detected with R = 4 unless the row says random). Every code of that subframe comes out collided, so each one also forms its limit at p_far, which is the longest path through the guard.

| build | cycles from the last metric to `done` | one group correlation | deadline margin |
|---|---|---|---|
| W = 141, four codes per group | 14,566 (random 4,947) | 36,096 | 48,576 |
| W = 128, four codes per group | 13,934 (random 3,622) | 32,768 | 44,680 |
| W = 141, one code per group | 8,734 | 36,096 | 48,576 |
| W = 141, eight codes per group | 22,342 | 36,096 | 48,576 |

The release 2.0 resolver, with its single-window excess and one bound per code, took 3,918 and 5,250 cycles at W = 128 and 4,956 and 5,674 cycles at W = 141 (random profiles and every code detected, `make resolve-test` on the working tree on top of cd0e02b). The further counted windows and the guard at p_far make the slowest tail about 2.6 times longer, and at four codes per group it still uses less than a third of the deadline margin.

## Planted faults

`plant_faults.py` holds each fault as the original text, the faulty text, the bench and a text that one of the bench's FAIL lines must contain, so that a fault counts as caught only by the check that names it. Before anything is built, every original text must be found exactly once in the RTL, and the script stops with an error naming each one that is not (seen with a row whose text is not in the resolver: exit 2, nothing planted). A fault that does not build or that its check does not catch makes the script fail.

The busy-cell rows (`BUSY_CELL`) carry the part of the resolver that their line forms: the lag bin offset, its two end clamps and its width, GUARD_SHARE and its clamp, the largest term, the position of the far window and its tie, the EW separation, the threshold compare and the tie of the further windows, both ends of the R clamp, the code's own row, the floor target, L' on a restart and for a disabled code, and the pair-bound store's write address, write enable, write data words and read address. `make resolve-faults` on b7fa113 caught 52 of 52, each by its named check, in 15 minutes (guard share 64 and excess at the threshold were named afterwards and caught again by `plant_faults.py 34 39`).

The floor jump rows (`FLOOR_JUMP`) carry the strict compare (planted as `>=`), the 53-bit product (cut to 52 bits), FLOOR_FALL as the multiplier (a fixed 256 in its place), the restart and the jump as separate ways to F = L << 8 (the restart taken only with a jump), FLOOR_FALL latched at start (the input used directly) and the zero floor of a code not written since reset in the product. `plant_faults.py 3 54 55 56 57 58 59` on the merge of the jump's RTL (feae77e with the rows added) caught all seven, each by its named check, in 90 s. `make resolve-faults` on 1d17d39 then caught 58 of 58, each by its named check, with both equivalent faults not caught, in 18 minutes. The jump's product reads the same floor word as `floor_old`, so the original text of fault 3 now names the `floor_old` line, because the script stops when a text is found twice.

Two faults change nothing that the resolver puts out, so they stay listed (`EQUIVALENT`) with the reason, and another fault was drawn for each area. The script still plants them and fails if the bench catches one, which would disprove its reason.

| fault | why nothing changes | drawn instead |
|---|---|---|
| R = 0 not read as 1 | the count starts at 1 with p* and is never below 0, so R = 0 stops after p*, as R = 1 does | R = 0 read as 2 |
| a further window exactly at the threshold counted (`>=`) | 256 s = THRESHOLD x E gives an excess of 0, and every later candidate is no larger, so no term changes | the threshold compare dropped |

When the registered weight compare was added to the combiner, the original texts of 'change flag on carrier 0' and 'row loaded too early' were no longer found and the script stopped with exit 2 before planting anything. Both rows now name their rewritten lines (`changed_run[compare_carrier]` and `active_loaded` under `copy_check`) with the same faults. After the reset classes of both units, where the compares that both sequencer blocks read became single assigns so that each fault still changes one line, `make resolve-faults` on e729fa6 caught 58 of 58, each by its named check, with both equivalent faults not caught, in 14 minutes.

## Reset classes

Only the flags, counters, state, settings and sticky status of both units and of the serial multiplier keep the core reset, and every other flop is loaded before it is read. A reset removed from a flop that needs it must make a bench fail, so the reset assignment of one register at a time was removed from a copy of the RTL and the bench at W = 141 or COLS 4 was run with random values and with a zero start (`+verilator+rand+reset+0`), where only the mid-traffic resets can see it.

| reset removed | zero start | random start | first failing line |
|---|---|---|---|
| combiner stage valid bits (`control_valid`) | fails | fails | `metric 1/0/5: got carrier 1 code 2 pos 0`, a metric of the cut pass after the reset |
| resolver `state` | fails | fails | `reset back to back again: done seen 0 times` |
| resolver `after_reset` | fails | fails | `random 0: carrier 0 code 0 level tap`, no restart in the first subframe |
| resolver `floor_valid` | fails | fails | `after the resets: carrier 0 code 7 level tap` (zero start) |
| resolver `read_active`, `code_ready`, `m_valid`, `rep_we` | passes | passes | none |

The last row is not caught. `code_ready` is cleared at every start and a stale profile read ends long before the next group is complete, so these two resets change nothing that the resolver puts out. `m_valid` follows reset flops and is clear after the first edge in reset. A stale `rep_we` would write one entry after the reset, but only when the reset lands in the cycle that holds an entry, which neither reset case does. All four keep their reset.

The bench parks its idle bound data on row 1, because on row 0, a diagonal that the guard never reads, a write without the enable would change nothing that the bench sees.
