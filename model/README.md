# Bit-exact model

The model takes word-aligned link words and host register accesses, each stamped with its front-end word slot (7.5 Mwords/s), and produces the same reports, register replies and intermediate values as the RTL. The Verilator testbench links it as its scoreboard and the Monte Carlo runs it for the detection figures, so the RTL is judged against this code and not the other way round. Every arithmetic step lives in `uad_dsp.h` as a small pure function, and `uad::Detector` in `uad_model.cpp` only chains them and keeps the state between subframes.

`uad::Params` sets the lane columns (COLS) and the window W in chips, which gives 2W half-chip positions and NWIN = 2W + 256 window samples. Its default is W = 128, and the top-level testbench and the Monte Carlo build the model at W = 141 (282 positions, NWIN 538).

All arithmetic is integer, with the widths, rounding points and saturation of the Detector specification. One subframe at full load at W = 128 (3 carriers, 8 codes, 256 positions, 8 antennas) takes about 25 ms of processing and about 12 ms of link-word handling on one core.

## Building and running

```
make cmodel         # build/model/libuadmodel.a and build/model/uadmodel
make cmodel-test    # unit tests and the driver cases in tests/cases/model
build/model/uadmodel --check --lanes tests/cases/model/detect_one.case
```

The library needs only `uad_model.h`, `uad_dsp.h`, `uad_regs.h` and `chan_coeffs.h` on the include path. The driver reads a case file, whose directives are described at the top of `uadmodel.cpp`, and prints the register replies, levels and reports. The `--windows`, `--lanes` and `--metrics` options add those taps. With `--check` it exits with an error when an expected reply, report status or report count does not match, or when the case checks nothing.

## Time

Words are queued per antenna and run in slot order whenever the caller passes a time (`advance`, a register access, `link_down`, `link_locked`, `force_overflow`, `clock_state`, `soft_reset` or `hardware_step`). A caller can declare a lock with `link_locked` instead of sending 8 idles first. At one slot, a due processing start runs first, then the words of that slot, then the host access. The hardware times convert as follows, with 7.5093 core cycles to a slot at 56.32 MHz (6.8267 at 51.2 MHz).

| event | rule in the model |
|---|---|
| subframe start | start flag of an antenna that is PENDING or FRAMED after that sample, at least 18,750 slots after the previous start |
| window collection | valid completions at slots t with t0 <= t < t0 + 375 (50 us), t0 being the first valid completion of the subframe |
| processing start | slot t0 + 375, all of processing, floor update and report writing happen there (standing alone) |
| capture copy of an armed commit | at the subframe start |
| processing copy | at the processing start of the first subframe whose SEQ is at least the tag |

Header words h2 and h3 are RTL cycle counts and read as zero from the model.

### Following the hardware's instants

Standing alone (unit tests, the driver, the Monte Carlo), the model processes a subframe in no time at its processing start. A host that reads COMMIT or a report slot while the RTL is still copying settings or writing rows would then see a different answer from the two. The model has no core clock and cannot know these cycles exactly, because they depend on the link and FIFO latencies and on the correlator's schedule. So with `follow_hardware` set, the caller tells the model when the RTL reaches each step, and the model decides what the step does. The top-level testbench sets it and takes the instants from the RTL as follows.

| instant | taken from | what the model still decides |
|---|---|---|
| lock of a receiver (`link_locked`) | the word on which `uad_link_rx` asserts `locked` | the word must be an idle with at least 8 idles and no check error since the last error, else the call returns false; lock loss keeps the model's own 4-in-64 rule |
| subframe start (`kSubframeStart`) | `u_seq.subframe_start` | the start itself, its holdoff and the capture copy run at the start word's slot. SEQ and the CAPTURED state of COMMIT are shown from the hardware's start on, and a commit armed in between is captured there |
| end of a settings copy (`kCopyDone`) | `u_seq.process_copy_done` | whether it is the processing copy of the next subframe or a commit completed with no link running, and its restart flags |
| processing start (`kBegin`) | `u_seq.report_clear`, with `proc_seq` | the collection and its mask, which must have closed by then, and the whole report, computed at this instant. The slot is cleared |
| report row written (`kEntry`, `kHeader`) | `u_resolver.rep_we` and `u_seq.hdr_we` | the row's words. The header is refused before every nonzero entry has been shown, and the interrupt rises with it |

We take the lock word because the model does not model the receiver's bit alignment search, which can take up to 505 words after a relock. Fed from the RTL's lock on and left to its own rule, the model would lock 8 idles later than the RTL, and a subframe start in between would frame differently on the two sides. The other four instants are where the core's latency becomes visible to a host. `hardware_step` returns the reason when a step does not fit the model's own sequence, and the testbench fails on it. A commit armed between the model's start and the hardware's is exact only while no window sample has been written since the start, and the step fails otherwise (the model leads the core by about 150 ns there, so only a WINDOW_START of 0 is close enough).

## Taps

| vector | one entry per | order |
|---|---|---|
| `windows` | (antenna, carrier) window that completed or was cut short by a framing fault, with the samples written so far | completion |
| `lanes` | (carrier, code, position, antenna) for every code of a correlated group, disabled codes included | carrier, group, position, code, antenna |
| `metrics` | (carrier, code, position), stored 36-bit value, every code of the group | carrier, group, position, code |
| `levels` | enabled (carrier, code) | after its group, codes in order |
| `reports` | processed subframe | SEQ |

Buffers start as zero at construction and are not cleared by a soft reset, like the block RAM they stand for. The lanes of an antenna outside the mask are still produced from whatever its buffer holds.

## Decisions where the rules leave a choice

These are the points on which the RTL must follow the model. Each is exercised by a unit test.

- A start flag at the wrong count makes a framing fault and leaves the antenna UNFRAMED, so the misplaced flag is not taken as the first start of a new PENDING state. After lock and before any start flag, the first sample has n = 0.
- A window completes only while the antenna is FRAMED from its SF to its last sample and at least one carrier is enabled for capture. Only such a completion uses up a pending overflow mark.
- Floor restart flags collect between processing starts and are cleared only for the codes that the subframe processes, so a flag of a disabled code or carrier waits for its next processed subframe. A change of BEAMS is judged on the effective B.
- A commit with no antenna FRAMED or PENDING and no collection open or queued completes at once, with both copies when it is armed and the processing copy when it is captured. A captured commit whose capture copy has CARRIER_ENABLE = 0 completes the same way once a subframe has started after its tagged one, because no window completes without a carrier enabled for capture. The check is made again after each processed subframe and at each subframe start. Standing alone, the model completes such a commit at the processing start, while the RTL completes it when processing has finished. With `follow_hardware` the model completes it at the RTL's copy instead.
- The report slot is cleared before it is written, so the entries of a carrier that is no longer enabled read zero.
- Every enabled code reports s_max, mpk over its strongest window and E. T8 is found for every detected code, because the guard can still turn a collided code into an accepted one, and it is reported for accepted codes only.
- ENERGY_WINDOW is also held to at most NPOS, and TIMING_FRACTION above 256 is treated as 256. The edge level is formed with a signed mpk - E. It can lie above every metric of the window only when mpk is below E and TIMING_FRACTION below 256, and T64 is then 32 p* unless p* - 2 or p* - 1 reaches it.
- The collision check keeps the strongest window at least MULTIPATH_WINDOW from p* (s_far) and decides the status in the guard, since a maximum clears the threshold and the ratio whenever any such window does. The guard judges the detected codes of a carrier against the same snapshot, so one code's new status never changes another's limit. MULTIPATH_WINDOW = 0 is applied as written, which lets the strongest window collide with itself.
- The report block decodes h0 to h3 and the entries of both slots. The rest of the block, like any unmapped address, reads 0 with status 2. Reads of the write-only registers return 0 with status 0. A bad address is reported ahead of a refusal.
- A soft reset keeps the link receivers locked (they are in the link domain), the capture buffers and the report table. Everything else returns to its reset value, framing starts again and every floor restarts.
- `link_down` and a group reset set the framing-fault sticky bit of each antenna that was PENDING or FRAMED, but not the lock-loss bit, which is kept for the 4-in-64 check rule. The two group clock bits of STATUS follow `clock_state` and read as present by default.

## Tests

| test | covers |
|---|---|
| `test_link` | CRC-6 against long division and hand-computed remainders, word decode, lock after the 8th idle and loss at the 4th error of a 64-word block (also through STATUS), framing with two starts, a start one sample early |
| `test_chan` | mixer tables, carrier 1 pass-through, outer-carrier phase from the sample count, filter impulse response, full-scale filter sum, rounding and symmetric saturation, decimation parity from the start flag, group rejoin keeping the one-beam sum coherent (peak ratio 4.000 from 4 to 8 antennas) |
| `test_corr` | code against itself, railed input at -255 giving 32,640 per rail (and -256 wrapping), random windows against a wide reference, packed and strided sums alike, combining at full scale with the largest weights, random weights, beams and masks |
| `test_resolver` | censoring at and above the limit, floor restart and update with arithmetic shift, threshold against max(floor, level), energy window, collision at and inside the multipath window and at the ratio, the edge level from E, interpolation to 1/64 chip at and beside a step, the search from two positions before the window, a peak below E, TIMING_OFFSET with one rounding and both limits of T8, ties, the leakage guard over accepted and collided codes, the floor target min(L, L') with FLOOR_MODE (a one-subframe rise, a held rise, a fall, a restart) and the old rule, counted excess windows (R from 0 to 8, EW and EW - 1 on both sides, a window at the threshold, ties, no start left), lag bins at their edges, pair bounds at and below their limit with the terms summed, the largest term whole and GUARD_SHARE 0 to 511 of the rest rounded down, a code's own and undetected codes' rows unused, bounds of 0, and a second window judged against the limit at p_far |
| `test_config` | commit arming, capture at the start sample, copy exactly 375 slots after the first completion, refusals that change nothing, window moved earlier and later in the very next subframe, stale window of a rejoined group left out of the mask, overflow forced once, restart flags per code, carrier and mask, restart of a code changed while disabled, B judged on its effective value, commits with every link down while collecting and while captured, report slot cleared, the hardware's steps (lock only on an idle after 8, SEQ and COMMIT shown at the hardware's start, a commit armed in between captured there but not once its window has begun, copy before start, rows shown one by one, header refused before its entries), window start at and above its limit for W = 128 and 141, group skew of 120 to 5000 slots, register map and report words (EXCESS_WINDOWS, GUARD_SHARE, FLOOR_MODE and every PAIR_BOUND word read back and refused while armed, the LEAKAGE_BOUND addresses unmapped), soft reset, speed |

Every test was seen to fail once with a fault planted in a copy of the model (26 faults, at least three per test, and six more for the edge level, the search start, the rounding of T8, the excess in the guard, its sum over the other codes and the collision limit), and the driver check was seen to fail on a wrong expected status, a bad number and a case that checks nothing. The hardware steps were seen to fail on four planted faults (the header check, the idle count, SEQ shown at the model's own start, and no capture of a commit armed in between). Not covered here: bit slip and the alignment search (the model starts from aligned words), the channelizer elastic buffer (only the forced overflow exists in the model), and clock crossings. Those are left to the unit benches of the RTL.
