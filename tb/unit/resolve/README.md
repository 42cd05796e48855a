# Combiner and resolver unit tests

The combiner (`uad_combiner`) and the resolver (`uad_resolver`) are tested alone in Verilator, each against a reference written for these tests (`reference.h`) and against the step functions of the bit-exact model (`uad::dsp::combine_metric`, `resolve_profile` and `leakage_guard`), which the benches link from `build/model/libuadmodel.a`. Every flop, RAM and input starts from a random value (`--x-initial unique` and `+verilator+rand+reset+2`), so a read of state that reset does not clear shows up as a mismatch. A short Icarus run of both units checks that no control output is unknown after reset.

| target | where | what it runs |
|---|---|---|
| `make resolve-test` | CI | lint (COLS 1, 2, 4, 8 and W 128, 141), both Verilator benches, the Icarus four-state run at W = 141 |
| `make resolve-faults` | outside CI | plants each fault of `plant_faults.py` in a copy of the RTL and expects its bench to fail with the named check |
| `make resolve-ooc` | outside CI | Yosys and nextpnr out of context at 75.1 MHz for each unit (the resolver at W = 141, seed 2), fails below 75.1 MHz |

## Combiner bench

The bench plays the correlator array. It sets a new lane result every 128 cycles and expects the metric stream in array order, with `met_last` on the last code of the last position. The weight bank is read back word by word after reset and after host writes, and every copy is checked for its `weights_changed` flags. The cases are the reset weights (unit beams), random weights with every BEAMS value from 0 to 15 and masks down to no antenna, single-word changes on one carrier, a rewrite with the same value, and full-scale weights (32767 and -32768) against lanes at +-32,640 and -32,768. The bench is built for COLS 1, 4 and 8.

## Resolver bench

The bench plays the combiner. It sends each subframe's profiles in pass order, with four codes per group at W = 141 and 128 and with one and eight codes per group at W = 141, either back to back (so that groups queue in the store) or at the full rate of one pass per 128 cycles. It compares every report entry and every level tap, checks the hand-worked statuses of the leakage cases against the reference, and checks that each enabled carrier gets exactly eight entries, that no entry comes after `done`, and that `done` is seen once. At the full rate the resolver must be waiting for the group being received when that group ends, which shows that each group is resolved within the correlation of the next.

The hand-made profiles hit each rule at its boundary:

| case | what it shows |
|---|---|
| interpolation 0 to 4, on a step | the edge level from E, n across a half-chip position, and 64e = 25d counted where it moves T8 |
| edge before window, edge at position 0 | T64 = 32q when the previous metric reaches the level or q = 0 |
| edge at the first search position, flat front | the search starts two positions before p*, and a front already above the level gives T64 = 32q |
| timing offset 700 and -700, held at zero | TIMING_OFFSET of either sign added before the one rounding, and a negative T8 held at 0 |
| peak below the floor | a raised floor puts the level above every metric, so T64 = 32p* |
| timing fraction above 1.0 | the fraction is held at 1.0, so q is the first position at the peak |
| collision gap 32 and 31 | a window exactly MULTIPATH_WINDOW away collides, one position closer does not |
| collision at the ratio, multipath window 0 | 256 s = COLLISION_RATIO x s_max collides, and with a zero window the access collides with itself |
| tie | the earlier of two equal windows is p* |
| leakage guard | a code below the ratio is guarded and loses its timing, a code exactly at the ratio is kept |
| leakage guard collided | a collided code below the ratio is guarded, one above it stays collided |
| collided code sets Pmax | a collided code is the strongest of its carrier, so an accepted code at 1/8 of it is guarded and one exactly at the ratio is kept |
| leakage bound | a code exactly at THRESHOLD x E + LEAKAGE_BOUND x the other codes' excess is guarded and one above is kept, the excesses of two codes add up, and no code counts its own excess |
| collision above the leakage | a second window exactly at the raised limit is no collision, one above it is |
| censor boundary | a metric with 256 m = CENSOR x M0 is kept, with the background and M0 worked out for the window (four of 1,008 with M0 = 252 at W = 128, four of 1,000 with M0 = 250 at W = 141) |
| floor, restart while disabled | restarts, every FLOOR_SHIFT, a 4x noise step, a code off in the first subframe after reset |
| npos 0 to 17 and above maximum | clamping, and a window longer than the profile cut to the profile |
| all codes disabled, one carrier, no carrier | eight zero entries, one carrier only, and `done` with no entry |
| full-scale metrics | every metric at 2^36 - 1 |

## Resolver throughput

A detected code costs four passes over its profile (sum, censored sum, window search, collision check), two short reads of the strongest window, two 44-bit divisions of 44 cycles, four serial multiplies of 16 cycles and up to 32 interpolation steps, about 4P + 290 cycles in all. With P = 282 (W = 141) that is about 1,420 cycles per code, or 5,700 cycles for a group of four codes against the 36,096 cycles (2W x 128) that the next group takes to correlate, and the bench fails when the last group takes longer than that. The guard then takes two serial multiplies per code, about 300 cycles per carrier. The bench has two full-rate subframes, one with random profiles and one with every code detected, which is the slowest. From the last metric of a subframe to `done` it measures 3,918 and 5,250 cycles at W = 128, and 4,956 and 5,674 cycles at W = 141, including the guard and the eight report writes.
