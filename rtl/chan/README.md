# Channelizer and window capture

`uad_chan` takes the samples of one antenna, splits them into the three carriers, filters and
decimates each carrier, and writes the UpPTS search window of every carrier into its own capture
buffer. The arithmetic is the one of the detector specification (section Channelizer) bit for bit,
and the window rules are those of its section Capture. This note covers how the unit is built and
what it adds to those rules at its ports.

## Data path

A sample goes through four stages.

1. The elastic buffer (`tech_lutram`, 16 x 41 bits) holds raw samples with their `sf`, `framed`
   and `n`. A sample that finds it full is dropped and raises `overflow_event`. `backlog` is the
   fill count.
2. The mixer (`uad_chan_mixer`) takes one sample in three cycles. It multiplies I in the first
   cycle and Q in the second by the table magnitudes 6270, 11585, 15137 and 16384, with
   shift-and-add constant multipliers in LUTs. The table signs are applied in the final sums,
   where the negation and the rounding of `(x + 8192) >>> 14` share one carry chain
   (`-(u + c) = ~u + !c`). Carrier 1 passes through.
3. The filter (`uad_chan_filter`) writes every mixed sample into its delay line and queues a pass
   for every even `n`. A pass is 3 carriers x 5 phases. In phase p, four multipliers per rail
   take the pre-added tap pairs `4p .. 4p+3`, so the eight MULT18X18D each do one 14 x 16 signed
   multiply per cycle. The 20 products of a carrier are summed at full precision (32 bits).
4. The output stage rounds with the host shift, saturates to +-255 and writes `{I, Q}` to the
   carrier's 1024 x 18 `tech_ram_dp`. I and Q share one adder and shifter in consecutive cycles.

### Delay line

The delay line is kept in eight LUT RAM banks of 32 x 26 bits instead of flops. Sample x of
carrier c lives in bank `x mod 8` at address `{c, (x / 8) mod 8}`, so each bank holds 8 samples of
each carrier and the line holds the last 64. In phase p with newest sample S, the front taps
`S-4p-u` and the back taps `S-39+4p+u` (u = 0..3) fall into eight different banks, because the
two runs of four are one apart modulo 8. Every bank is therefore read exactly once per cycle.
Pair l adds even bank `2l` to odd bank `2((S - l) mod 4) + 1`, and its coefficient follows from
the same residues. For example, with S = 39 and p = 0 the pairs are banks (0, 7), (2, 5), (4, 3)
and (6, 1), which hold samples (0, 39), (2, 37), (36, 3) and (38, 1), that is taps (39, 0),
(37, 2), (3, 36) and (1, 38).

The three carriers of a sample are written in three consecutive cycles, which is why the mixer
delivers at most one sample every third cycle. The banks cannot be reset, so they are written with
zeros for 32 cycles after a core reset. Samples that arrive meanwhile wait in the elastic buffer.

The mixer may run ahead of the passes only while at most one pass is queued, which keeps it within
a few samples of the pass being computed. Simulation asserts that the run-ahead never exceeds
64 - 40 = 24 samples, that the four-entry pass queue never overflows and that the carrier writes
never overlap.

## Schedule

A decimated output needs 3 carriers x 2 rails x 20 pairs = 120 multiplies, which eight
multipliers do in 15 cycles. A pair of input samples lasts 22 cycles at 56.32 MHz (21.996 with
the link clock 200 ppm fast), so the multipliers are 68.2 % busy (the limit is 86 %). At 51.2 MHz
the pair lasts 20 cycles and they are 75.0 % busy. The mixer needs 6 cycles of a pair. Passes
follow each other without a gap, because the next pass is queued while the current one runs.

## Behaviour at the ports

| port | behaviour |
|---|---|
| `chan_shift`, `window_start`, `carrier_enable` | Taken when the antenna's own SF sample leaves the filter, at least 17 cycles after `smp_valid` of that sample. The sequencer changes them 2 cycles after it. A window keeps these settings to its end, even when another antenna has already started the next subframe. `window_start` is clamped to 12,800 - NWIN - 16, so the last window sample comes 32 input samples before the next SF and `win_done` reaches the sequencer inside its own subframe. |
| `tap_valid`, `tap_carrier`, `tap_addr`, `tap_data` | Exactly the RAM write, in the cycle it is presented. Written only for samples with `framed` set and carriers enabled. Order per sample is carrier 0, 1, 2. |
| `win_done`, `win_valid` | One pulse per window, one cycle after the write of the last sample of carrier 2, so a read issued on `win_done` sees the whole window. A window opens at an SF sample and completes at decimated sample `window_start + NWIN - 1`. No pulse when no carrier is enabled, or when the stream stops before the last sample. `win_valid` is set when `framed` was set at the SF and at every even sample since, and no overflow mark is pending. |
| `force_ovf`, `overflow_event` | A dropped sample or `force_ovf` sets the overflow mark and pulses `overflow_event` one cycle later. The mark makes the next window that completes with `framed` set from its SF to its last sample invalid, and only such a window clears it. A window of a PENDING antenna, or one that lost its framing, leaves the mark for the next one. |
| `rd_en`, `rd_carrier`, `rd_addr`, `rd_data` | Data two cycles after the request, held until the next read. Carrier 3 reads as zero. Only the selected carrier's RAM is enabled. |
| `backlog` | Fill of the elastic buffer, 0 to 16. |

`framed` must be valid with `smp_valid`, as the framer of the link group provides it. Checking only
even samples for `framed` is enough, because an antenna that drops out of FRAMED stays out until
the next SF.

## Verification

`make chan-test` (CI, about 30 s) runs the lint, the four-state run, the synthesis count check and
the Verilator testbench in `tb/unit/chan`. The testbench drives the link slot schedule with a cycle
of jitter and compares every capture write, every window completion and every read against its own
reference (`chan_ref.h`), and every write also against the step functions of the bit-exact model.
It runs with NWIN = 538 at 44 core cycles per chip (56.32 MHz) over 40 subframes at each clock
offset, and once more with NWIN = 512 at 40 cycles per chip (51.2 MHz) over 4, where the schedule
has less spare time.

| case | what is shown |
|---|---|
| every shift 0 to 31, random and full-scale input, matched worst-case pattern | writes exact, both rails saturate at +255 and -255, peak filter output 212,875,186 |
| window start 100, 40, 150, 20, 120, 300, 30, 0, 16000 (clamped), 12800 - NWIN - 16 and one above it | writes exact, earlier and later between subframes, `win_done` before the next SF sample |
| carrier enables 7, 5, 2, 6 and 0 | only enabled carriers written, no completion with 0 |
| framing lost at sample 701 of a window, PENDING at the next SF | both windows invalid, the next valid |
| `force_ovf` in the middle of a window, samples back to back for 60 samples | that window invalid, the next valid and exact |
| `force_ovf` while PENDING | the PENDING window and the next framed one invalid, the one after valid |
| stream restarted after a gap with 777 samples before its SF, -200 ppm | window identical to the one before the restart |
| 40 full subframes at +200 ppm and 40 at -200 ppm | no overflow, backlog at most 1 (bound 4) |
| random reads with gaps, 182,272 in all | data two cycles after the request, read-first against writes |

`make chan-faults` (about 3 minutes, outside CI) plants 17 faults one at a time in a copy of this
folder, and each must be reported by the check named for it. `make chan-xcheck` runs Icarus on
its own. Icarus holds no array parameters, so that run reads a flattened copy of the coefficient
table, built from `uad_chan_coeffs.svh` under `build/chan/icarus`.

## Implementation figures

`make chan-ooc` places and routes one instance out of context at 75.1 MHz with seed 1.

| item | value |
|---|---|
| Fmax, `clk_core` | 99.9 MHz |
| LUT sites (TRELLIS_COMB) | 3,481 |
| of which LUT4 and CCU2C | 1,673 and 417 |
| LUT RAM (TRELLIS_DPR16X4) | 129 |
| flip-flops | 1,500 |
| DP16KD | 3 |
| MULT18X18D | 8 |

The critical path is the output shifter and saturation. Synthesis of the two submodules alone
gives the split below. The rest (elastic buffer, output stage, capture and read port) is about
410 LUT4 and 70 CCU2C.

| module | LUT4 | CCU2C | DPR16X4 | FF | MULT18X18D |
|---|---|---|---|---|---|
| `uad_chan_filter` | 785 | 223 | 118 | 926 | 8 |
| `uad_chan_mixer` | 476 | 122 | 0 | 297 | 0 |

The unit is about 3.7 times the 950 LUTs per antenna of the customer's estimate. Most of it is the
delay line of three full-precision carriers (112 DPR16X4 and the pair selection) and the constant
multipliers of the mixer.
