# Monte Carlo figures

These are the detection figures of the bit-exact model and the default register settings that we chose from them.
Every figure below comes from `uad::Detector` in `build/model/libuadmodel.a`, fed link words through `push_word` in the same way as the testbench feeds the RTL.
No figure from a floating-point or simplified model is recorded here.

## How the runs work

`model/montecarlo.cpp` starts up to 12 threads.
Each thread feeds its own Detector a continuous stream of subframes in chunks of 250 (25 events for the reset, rejoin and noise-step runs), with four warm-up subframes per chunk that are not counted.
The host writes go through `Detector::write` and a commit, as in the testbench, and the floors run from subframe to subframe as they would on air.
Every subframe must produce a report, and a run with a missing report fails.

The stimulus (`model/stimulus.cpp`) builds each subframe at 5.12 MS/s.

- The code bank has eight random-like 128-chip QPSK codes per carrier, picked greedily from 48 seeded candidates so that the worst aperiodic correlation stays low. With seed 1 the worst cross-correlation is 0.190 of the peak and the worst sidelobe 0.189.
- Chips are shaped with a root-raised cosine (roll-off 0.22) at 4 samples per chip and placed on the carrier at -1.6, 0 or +1.6 MHz, with the carrier phase counted from the subframe start sample.
- The paths follow the 1.28 Mcps TDD profiles Case 1 (0 and 2928 ns at 0 and -10 dB) and Case 3 (0, 781, 1563 and 2344 ns at 0, -3, -6 and -9 dB). Each path has its own uniform random phase on each antenna, or a complex Gaussian gain in the Rayleigh runs.
- The first path arrives uniformly over 0 to 120 chips after the UpPTS start (chip 1056), fractional chips included. Carrier and code are drawn per trial, and the other 23 codes are silent.
- White Gaussian noise covers the whole 5.12 MHz band. The per-antenna chip SNR is the signal power summed over paths, per chip, against the noise power in the 1.28 MHz chip bandwidth. With unit noise power per sample that bandwidth holds 1/4, so a -12 dB access has a power of 0.0158 per sample.
- The front end quantizes to 12 bits with the noise at 128 LSB rms per rail.

Noise is drawn only from 128 samples before the window to 128 samples after it, and the samples outside are zero.
The detector output depends only on the window and on the 40 filter taps before it, so the statistics are the same as with noise everywhere, and a subframe costs about 45 ms of one core.

A detection is an accepted report (status 1) on the accessed code.
The timing counts as good when the reported T8, less the host timing offset, is within 2 (a quarter chip) of eight times the first path's position in the window.
A false alarm is a report of status 1 or 2 (accepted or collided) on a code without an access.
A guarded code (status 3) gets no FPACH, so it is not counted as an alarm.
All intervals are Wilson score intervals at 95 %.

## Commands

    make montecarlo                  # full figures into build/montecarlo/results.txt, 12 threads, 4 to 6 minutes
    runs/montecarlo/attempts.sh      # the sweeps behind the defaults, 12 threads, about 16 minutes
    make montecarlo-smoke            # CI, 2 threads, under a minute

The recorded full run was made at commit 03ef3ba, whose model is that of dc91515, where the leakage guard was extended to collided codes (see the collided ghosts below).
It exits with status 1 because one bar is missed (see below).
Against the run of 15f101f, the last one under the old guard rule, every figure is the same digit for digit apart from the alarms on the other codes beside a strong access, which is what the rule change targets.
`make montecarlo` in a fresh clone gave the 15f101f results digit for digit at e3884eb, and this check was not repeated for 03ef3ba.
The sweeps ran at 05e23a9 and 15f101f, under the old guard rule, with the settings given by `--set`. Between these two commits the model gained a tighter window start limit and some configuration fixes, and the Monte Carlo its new timing offset, and every figure that both full runs produce is the same digit for digit apart from the timing.
The sweeps were not rerun for the new rule, because no default had to change (see Default settings).

## Results

All runs use the default settings below, with B = 8 unit-vector beams, which is noncoherent combining.
We kept noncoherent combining for the bars because the paths carry independent phases on each antenna, so no fixed beam can collect more.
None of these figures moved with the guard change, because a lone access is the strongest detected code on its carrier and the guard leaves it alone.

| run | trials | figure | 95 % interval | bar |
|---|---|---|---|---|
| noise only, alarms per code and subframe | 20,000 subframes x 24 codes | 2.58e-4 (124 alarms) | 2.17e-4 to 3.08e-4 | below 1e-3, met |
| noise only, worst single code (carrier 1, code 5) | 20,000 | 6.0e-4 | 3.4e-4 to 1.05e-3 | |
| Case 1, -12 dB, detection | 10,000 | 99.67 % | 99.54 to 99.76 % | 99 %, met |
| Case 1, timing within 1/4 chip | 9,967 detections | 99.75 % | 99.63 to 99.83 % | 95 %, met |
| Case 3, -12 dB, detection | 10,000 | 99.16 % | 98.96 to 99.32 % | 99 %, met |
| Case 3, timing within 1/4 chip | 9,916 detections | 94.89 % | 94.44 to 95.30 % | 95 %, **missed** |
| Case 1 Rayleigh, detection | 5,000 | 91.00 % | 90.17 to 91.76 % | |
| Case 1 Rayleigh, timing | 4,550 | 99.16 % | 98.86 to 99.39 % | |
| Case 3 Rayleigh, detection | 5,000 | 95.12 % | 94.49 to 95.68 % | |
| Case 3 Rayleigh, timing | 4,756 | 89.05 % | 88.13 to 89.90 % | |

The timing error in 1/8 chip has a mean of +0.07 and a standard deviation of 0.69 on Case 1, and -0.06 and 1.16 on Case 3.
A run of 3,000 accesses per profile on seed 7 gives 96.03 % (95.27 to 96.68 %) on Case 3, so the bar sits inside the spread between seeds.
These are the bar lines of `results.txt`:

    case3: 10000 subframes, 0 without a report
      snr -12 dB, detected 99.16 % [98.96 %, 99.32 %] of 10000 (collided 0, guarded 0)
      timing within 1/4 chip 94.89 % [94.44 %, 95.30 %] of 9916
      timing error mean -0.06, sd 1.16, worst 16.0 (1/8 chip)
    pass noise: alarms per code below 1e-3
    pass case1: detection at least 99 %
    pass case1: timing within 1/4 chip in at least 95 %
    pass case3: detection at least 99 %
    FAIL case3: timing within 1/4 chip in at least 95 %

Ghosts on the other seven codes of the carrier beside one Case 3 access (1,500 trials per level, 10,500 code-subframes), with the collided flags of the old guard rule (15f101f) beside those of the recorded run:

| access SNR | accepted ghosts per code | collided flags, old rule | collided flags | all alarms, 95 % interval |
|---|---|---|---|---|
| -12 dB | 9.5e-5 | 0 | 0 | 1.7e-5 to 5.4e-4 |
| -9 dB | 5.7e-4 | 0 | 0 | 2.6e-4 to 1.25e-3 |
| -6 dB | 0 | 0 | 0 | 0 to 3.7e-4 |
| -3 dB | 0 | 1.9e-4 | 0 | 0 to 3.7e-4 |
| 0 dB | 0 | 4.6e-3 | 0 | 0 to 3.7e-4 |
| +3 dB | 0 | 6.0e-2 | 0 | 0 to 3.7e-4 |
| +6 dB | 0 | 0.248 | 0 | 0 to 3.7e-4 |
| +10 dB | 0 | 0.502 | 0 | 0 to 3.7e-4 |

The noise-free calibration runs at +10 dB show the same change. The other codes of the carrier were flagged as collided in 95 % (flat), 89 % (Case 1) and 68 % (Case 3) of their code-subframes, and now none are (0 of 2,800, interval up to 1.37e-3).

False alarms per code in the eight reports after an event, noise only (500 events each, 12,000 code-subframes per report):

| event | all eight reports | 95 % interval | first report | worst report |
|---|---|---|---|---|
| core soft reset, then the configuration written again | 3.0e-4 | 2.1e-4 to 4.3e-4 | 7.5e-4 | 7.5e-4 |
| group B stopped for one subframe, counted from the first report with all eight antennas | 3.2e-4 | 2.3e-4 to 4.6e-4 | 5.0e-4 | 5.0e-4 |
| noise 6 dB up, counted from the first subframe at the new level | 1.9e-4 | 1.2e-4 to 3.0e-4 | 3.3e-4 | 3.3e-4 |

## Default settings

| register | value | reason |
|---|---|---|
| WINDOW_START | 2118 | A first path at chip 1056 (input sample 4224) comes out of the 19.5-sample channelizer delay at decimated sample 2121.75, so it lands at position 3.75 and its leading edge is inside the window. The latest delay, 120 chips, puts the first path at position 243.75 and the Case 1 echo at 251.25, inside the 256 positions. |
| CHAN_SHIFT | 18 | The filter's noise gain is 31,380 (root of the summed squared taps), so 128 LSB of front-end noise gives 15.3 LSB per rail after the shift. Rounding then costs nothing and a +10 dB access peaks near 150, below the 255 clamp. |
| THRESHOLD | 3264 (12.75) | Set first, for the false-alarm bar. The noise-only rate is a quarter of the bar, so the worst single code, the first report after a reset or rejoin and the ghosts beside a -9 dB access all stay below 1e-3. At 3200 these came to 9.5e-4, 9.2e-4 and 1.1e-3, for a Case 3 detection of 99.35 %. |
| ENERGY_WINDOW | 6 (3 chips) | Best detection at equal false alarms in the window sweep below. |
| MULTIPATH_WINDOW | 32 (16 chips) | Reset value, not swept. It keeps a path up to 16 chips after the strongest in one access, which covers the 15.4-chip echo of TDD Case 2. |
| COLLISION_RATIO | 64 (0.25) | A second arrival on one code within 6 dB of the strongest marks a collision. Under the old guard rule, values of 128 and 192 left the collided ghosts almost unchanged. Collided ghosts are now guarded, so leakage gives no reason to move it. |
| TIMING_FRACTION | 160 (0.625) | Best Case 3 timing in the fraction sweep, with Case 1 unchanged. |
| LEAKAGE_RATIO | 80 (0.3125) | The lowest of the ratios tried that keeps accepted ghosts below 1e-3 at every level from -12 to +10 dB. It sets the near-far limit of 5.0 dB (Detector specification, section Resolver). |
| FLOOR_SHIFT | 3 | An average over about eight subframes. Not swept, because the threshold uses the larger of the floor and the current level, so a step up in noise is covered at once (noise-step row). |
| CENSOR | 1024 (4.0) | Reset value, not swept. |
| BEAMS, weights | 8, unit vectors | Reset values, noncoherent combining. |

The host also needs the timing offset of the leading-edge estimate, which is not a register.
With TIMING_FRACTION = 160 the reported T8 is 3.43 eighths of a chip early at -12 dB, so the host adds 3.43 to T8 (for example, T8 = 100 means the first path is at 12.93 chips from window sample 0).
We took this offset as the mean error of Case 1 and Case 3 at -12 dB on seed 7, apart from the recorded runs.
On a noise-free flat channel the estimate is 3.10 eighths early instead, because noise on the rising edge pulls the crossing earlier. Every run checks the noise-free case (`calibrate-flat`, 400 accesses at +10 dB), which now shows a mean error of +0.35 and a worst of 1.6 eighths.

## What failed and what followed

The first settings (ENERGY_WINDOW 8, TIMING_FRACTION 128, THRESHOLD 4352, LEAKAGE_RATIO 40) missed both detection bars.
The threshold was far above what the false-alarm bar needs, and eight positions collect more noise than Case 3 energy.
We then set the threshold from a sweep over the metric and level taps, which gives the false-alarm and detection rates of every threshold in one run, and swept the energy window at equal false alarms.
The first settings were rerun for this table (6,000 noise subframes and 3,000 accesses per profile, with the noise-free offset).

| settings | alarms per code | Case 1 detection | Case 1 timing | Case 3 detection | Case 3 timing |
|---|---|---|---|---|---|
| first | 6.9e-6 | 96.70 % | 98.21 % | 95.57 % | 89.43 % |
| defaults | 2.58e-4 | 99.67 % | 99.75 % | 99.16 % | 94.89 % |

The window sweep below uses the threshold taps only (collision, guard and timing ignored), at the threshold on the 64-step grid whose noise-only rate is nearest 3.5e-4, from 3,000 noise subframes and 1,500 accesses per profile at -12 dB.
Six positions detect best at equal false alarms on both profiles together.

| ENERGY_WINDOW | THRESHOLD | alarms per code | Case 1 detection | Case 3 detection |
|---|---|---|---|---|
| 4 | 2496 | 4.0e-4 | 100.00 % | 98.60 % |
| 5 | 2880 | 3.8e-4 | 99.93 % | 99.00 % |
| 6 | 3264 | 3.2e-4 | 99.93 % | 99.40 % |
| 7 | 3584 | 4.0e-4 | 99.87 % | 99.53 % |
| 7 | 3648 | 2.9e-4 | 99.53 % | 99.13 % |
| 8 | 3968 | 3.8e-4 | 99.40 % | 99.13 % |
| 10 | 4608 | 4.0e-4 | 99.40 % | 98.60 % |
| 12 | 5248 | 3.8e-4 | 99.13 % | 97.87 % |

The Case 3 timing bar was missed by a wider margin before the offset was moved, and three attempts brought it to the edge.

1. The energy window hardly moves the timing.
2. The fraction sweep below, each fraction with its own noise-free offset, at ENERGY_WINDOW 6 and THRESHOLD 3264 (2,000 accesses per profile), has a flat optimum from 160 to 192 at about 93.5 %.
3. Taking the offset at the sensitivity level instead of noise-free centres the error (Case 3 mean from -0.39 to -0.06) and brings the recorded run from 93.12 % to 94.89 %. Offsets from -3.30 to -3.70 give the same Case 3 figure within 0.2 points on seed 7, so no other offset does better.

| TIMING_FRACTION | noise-free offset | Case 1 timing | Case 3 timing | Case 3 error mean, sd |
|---|---|---|---|---|
| 96 | -4.52 | 95.35 % | 74.86 % | -0.70, 1.98 |
| 128 | -3.77 | 98.05 % | 88.51 % | -0.66, 1.28 |
| 160 | -3.10 | 99.10 % | 93.55 % | -0.36, 1.16 |
| 176 | -2.76 | 99.25 % | 93.60 % | -0.23, 1.21 |
| 192 | -2.18 | 98.85 % | 93.40 % | -0.29, 1.27 |
| 208 | -1.88 | 98.95 % | 91.64 % | +0.06, 1.49 |

The cause is noise on the leading edge itself.
On Case 3 the first path holds 53 % of the power, so at -12 dB it is at -14.7 dB per antenna, against -12.4 dB on Case 1, and the error spread is 1.16 eighths against 0.69.
The later paths are not the cause, because the noise-free error on Case 3 is only a little wider than on a flat channel (0.61 against 0.53 eighths).
The best recorded figure is 94.89 %, with the bar inside its interval, and it stays on the known-issues list.

At 3200 (commit 9cbda6b) the threshold bought Case 3 detection margin (99.35 %) but put the worst code and the first report after a reset within 10 % of the false-alarm bar, so we went back to 3264.

Under the old guard rule one strong access made the other seven codes of its carrier report collided from 0 dB up, 0.50 per code at +10 dB.
A ghost profile is cross-correlation leakage, with many peaks of similar height that are the same on every antenna, so a ghost that crosses the threshold usually also has a second window above threshold outside the multipath window and is marked collided.
The guard then looked only at accepted codes, so these flags passed it.
None of them carried a timing, but each counted as an alarm by the definition above.
With COLLISION_RATIO at 256 the same ghosts were accepted and then guarded, with no alarm left at 0 dB and above, which showed the mechanism but gave up collision detection.

We changed the rule instead of the settings (dc91515).
Pmax is now the largest s_max among the detected codes (accepted or collided), and a detected code below LEAKAGE_RATIO / 256 of it is guarded.
The recorded run has no collided ghost left at any level, and the accepted ghosts, the noise-only alarms and every detection and timing figure are unchanged.
The Case 3 timing figure is 94.89 % as before, so that bar is still missed.
The cost is that a collided code more than 5 dB below the strongest detected code on its carrier is now guarded, as an accepted one already was.

The leakage ratio was raised from 40 because accepted ghosts beside a -6 dB or -3 dB access came above the bar (6,300 code-subframes per level, old guard rule).
Under the new rule Pmax can only be larger, so every accepted ghost that the old rule guarded is still guarded and the rates below are upper bounds:

| LEAKAGE_RATIO | -9 dB | -6 dB | -3 dB | 0 dB and up |
|---|---|---|---|---|
| 40 | 3.2e-4 | 2.7e-3 | 9.8e-3 | 0 accepted |
| 64 | 3.2e-4 | 1.4e-3 | 0 | 0 accepted |
| 80 (recorded run, new rule, 10,500 per level) | 5.7e-4 | 0 | 0 | 0 accepted |
| 96 | 3.2e-4 | 0 | 0 | 0 accepted |

## Not run

- The sweeps of `runs/montecarlo/attempts.sh` under the new guard rule. The window, fraction, offset, leakage and collision ratio tables are from 05e23a9 and 15f101f.
- A fresh-clone run of `make montecarlo` at 03ef3ba.
- A collision on one code beside a stronger access on another code of the same carrier, which is where the new rule can guard a real arrival.
- The wider window (W = 141) and any RTL run. These figures are the model's.
- Coherent or mixed beams, Case 2, frequency offsets and Doppler.
- Other code banks than seed 1, and other front-end levels than 128 LSB.
- The rejoin case with a single beam, which is how the original fault showed up. Only B = 8 was run.
- The per-code bar is judged on the pooled rate. The 24 codes see the same noise, and 20,000 subframes per code can't resolve a single code's rate near 1e-3 (the worst code's interval reaches 1.05e-3).
