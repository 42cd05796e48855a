# Monte Carlo figures

These are the detection figures of the bit-exact model and the default register settings that we chose from them.
Every figure below comes from `uad::Detector` in `build/model/libuadmodel.a`, fed link words through `push_word` in the same way as the testbench feeds the RTL.
No figure from a floating-point or simplified model is recorded here.

## How the runs work

`model/montecarlo.cpp` starts up to 12 threads.
It builds the Detector at W = 141 (282 positions, NWIN 538) and writes NPOS = 2W, and `--window 128` runs the release 1.0 window instead.
Each thread feeds its own Detector a continuous stream of subframes in chunks of 250 (25 events for the reset, rejoin and noise-step runs), with four warm-up subframes per chunk that are not counted.
The host writes go through `Detector::write` and a commit, as in the testbench, and the floors run from subframe to subframe as they would on air.
Every subframe must produce a report, and a run with a missing report fails.

The stimulus (`model/stimulus.cpp`) builds each subframe at 5.12 MS/s.

- The code bank has eight random-like 128-chip QPSK codes per carrier, picked greedily from 48 seeded candidates so that the worst aperiodic correlation stays low. With seed 1 the worst cross-correlation is 0.190 of the peak and the worst sidelobe 0.189. `--code-seed` picks another bank.
- Chips are shaped with a root-raised cosine (roll-off 0.22) at 4 samples per chip and placed on the carrier at -1.6, 0 or +1.6 MHz, with the carrier phase counted from the subframe start sample.
- The paths follow the 1.28 Mcps TDD profiles Case 1 (0 and 2928 ns at 0 and -10 dB) and Case 3 (0, 781, 1563 and 2344 ns at 0, -3, -6 and -9 dB), and Case 2 (0, 2928 and 12000 ns, all at 0 dB) in its own section. Each path has its own uniform random phase on each antenna, or a complex Gaussian gain in the Rayleigh runs.
- The first path arrives uniformly over 0 to W - 8 chips after the UpPTS start (chip 1056), fractional chips included, which is 120 chips at W = 128 and 133 at W = 141. The last 8 chips of the window leave room for the multipath spread, so the latest first path lies 12.25 positions before the window's end at either W. Carrier and code are drawn per trial, and the other 23 codes are silent.
- White Gaussian noise covers the whole 5.12 MHz band. The per-antenna chip SNR is the signal power summed over paths, per chip, against the noise power in the 1.28 MHz chip bandwidth. With unit noise power per sample that bandwidth holds 1/4, so a -12 dB access has a power of 0.0158 per sample.
- The front end quantizes to 12 bits with the noise at 128 LSB rms per rail.

Noise is drawn only from 128 samples before the window to 128 samples after it, and the samples outside are zero.
The detector output depends only on the window and on the 40 filter taps before it, so the statistics are the same as with noise everywhere.

A detection is an accepted report (status 1) on the accessed code.
The timing counts as good when the reported T8 is within 2 (a quarter chip) of eight times the first path's position in the window.
The detector adds TIMING_OFFSET itself, so the reports are judged exactly as the host reads them, with nothing added outside.
A false alarm is a report of status 1 or 2 (accepted or collided) on a code without an access.
A guarded code (status 3) gets no FPACH, so it is not counted as an alarm.
All intervals are Wilson score intervals at 95 %.

The near-far runs place two accesses on one carrier, the stronger at -12 dB or +10 dB and the weaker 0 to 12 dB below it, each with its own delay.
On two codes we count the weaker code's accepted reports and their timing, its collided and guarded reports, and the accepted reports on the six silent codes of the carrier, which would each get an FPACH.
On one code we count the collided flags of the trials whose two arrivals are at least 16 chips (the default MULTIPATH_WINDOW) apart, about three in four.
The lone runs put one access at each of the weaker levels, for comparison.

## Commands

    make montecarlo                  # every figure into build/montecarlo/results.txt, MC_THREADS (12) threads
    make montecarlo MC_WINDOW=128    # the same at the release 1.0 window
    runs/montecarlo/attempts.sh      # the sweeps and studies behind the defaults, THREADS (6) threads, WINDOW (141)
    runs/montecarlo/attempts.sh edge # one step of them (window, threshold, edge, margin, guard, floor, pairs, busy, busy-threshold, fall)
    make montecarlo-smoke            # CI, 2 threads, about 10 s with the stimulus test

`make montecarlo` exits with status 1 when a bar is missed, which includes any single code whose false-alarm interval reaches 1e-3, a report position after an event whose pooled interval reaches it, and a weak access after a strong one whose difference from the lone figure is not shown to be within one point.
With the rows of release 4 (622,700 subframes) it took 4,554 s with 6 threads on a shared machine, and `make montecarlo-smoke` still takes about 11 s.
With the busy-cell rows (about 330,000 subframes) it took 734 s with 12 threads.
At W = 141 before them it took 1,207 s with 5 threads, and the calibration steps of `attempts.sh` (`window`, `threshold`, `edge` and `margin`) took 3,688 s with 5 threads.
At W = 128 it took 1,085 s with 6 threads at bab4caa, before the three-access, placement and Case 2 rows were added (19,000 subframes).

## Results of release 4

Release 4 adds the floor jump (FLOOR_FALL 192, reset value, section Floor after interference ends) and the rows that measure the floor after interference ends.
The noise-step row now holds the noise 6 dB up for 16 subframes and counts the eight reports after the step starts and the eight after it ends.
The rows `step-case1` and `step-case3` put a -12 dB access on a random code in each of the eight subframes after such a step, and the next step follows at once.
The rows `run-case1` and `run-case3` put a +10 dB access on one code in four consecutive subframes, then a -12 dB access on another code of that carrier in each of the next eight, then four quiet subframes.
Both have 3,000 events per subframe position and are judged like the rows after one strong access, on the interval of the difference from the lone figure of the same run.
The third-access rows at 9 dB have 10,000 trials each, and the rows `crowd3` to `crowd6` put three to six equal +10 dB accesses and one 9 dB below them on one carrier, 1,000 trials each, without a bar.
Every bar of releases 2.0 and 3.0 is kept, and the noise row adds one: no floor on steady noise may jump.

The recorded run is `make montecarlo MC_THREADS=6` (`build/montecarlo/montecarlo --window 141 --threads 6`) at 041cafb, seed 20261 and code bank 1, and every bar is met (97 pass lines, none failed, exit status 0).
It took 4,554 s (1 h 16 min wall clock for the make target) for 622,700 counted subframes, on a machine that the run shared with other jobs, so the six threads got 4.2 cores on average.
The settings are those of release 3.0 with FLOOR_FALL 192.

| bar | trials | figure | 95 % interval | met |
|---|---|---|---|---|
| -12 dB access in each of the 8 subframes after a +6 dB noise step of 16 subframes ends, within one point of the lone figure, Case 1 | 3,000 per subframe | 99.60 to 99.77 % against 99.62 % | difference at most +0.02 point, upper end at most 0.34 point | yes, every subframe |
| the same, Case 3 | 3,000 per subframe | 98.97 to 99.37 % against 99.09 % | difference at most +0.12 point, upper end at most 0.58 point | yes, every subframe |
| false alarms per code in each of the 8 reports after the step ends | 40,800 per report | 2.21e-4 to 4.66e-4 | worst upper end 7.27e-4 (fourth report) | yes |
| the same in each of the 8 reports after the step starts | 40,800 per report | 1.23e-4 to 4.66e-4 | worst upper end 7.27e-4 (first and second report) | yes |
| -12 dB access in each of the 8 subframes after four consecutive +10 dB accesses on another code of its carrier, within one point of the lone figure, Case 1 | 3,000 per subframe | 99.50 to 99.83 % against 99.62 % | difference at most +0.12 point, upper end at most 0.46 point | yes, every subframe |
| the same, Case 3 | 3,000 per subframe | 98.83 to 99.33 % against 99.09 % | difference at most +0.26 point, upper end at most 0.74 point | yes, every subframe |
| third access 9 dB below two +10 dB accesses, Case 1, accepted at least 95 % | 10,000 | 96.23 % (374 guarded) | 95.84 to 96.59 % | yes |
| the same, Case 3, at least 90 % | 10,000 | 93.29 % (670 guarded) | 92.78 to 93.76 % | yes |
| no floor jump on steady noise | 2,400,000 code-subframes | smallest 256 L / F 213.5 against FLOOR_FALL 192 | 166 below 224, 37,413 below 240 | yes |

The figures of each subframe are in `results.txt`, and these are some of its lines:

      256 L / F on steady noise: smallest 213.5 in 2400000 code-subframes, below 128: 0, 160: 0, 192: 0, 208: 0, 224: 166, 240: 37413, 256: 725085
    pass noise: no floor jump on steady noise (smallest 256 L / F 213.5, FLOOR_FALL 192)
    pass triple-case1+10-9: third access accepted in at least 95 %
    pass triple-case3+10-9: third access accepted in at least 90 %
    pass run-case3: subframe 2 within one point of case3 (difference 0.26 points, upper end 0.74)
    pass step-case3: subframe 1 within one point of case3 (difference 0.12 points, upper end 0.58)
    pass noise-step: report 4 after the step ends, alarms per code below 1e-3 (upper end)

Every bar of releases 2.0 and 3.0 is met, with the figures of the release 3.0 run to the trial except in two rows:

| bar | release 3.0 (1ccc22b) | release 4 (041cafb) |
|---|---|---|
| false alarms per code on noise alone, pooled | 3.37e-4 (808), 3.14e-4 to 3.61e-4 | the same |
| the worst single code (carrier 0, code 0) | 6.10e-4, up to 7.83e-4 | the same |
| Case 1 and Case 3 at -12 dB, detection | 99.62 % and 99.09 % (98.88 to 99.26 %) | the same |
| Case 1 and Case 3, timing within 1/4 chip | 99.73 % and 95.63 % (95.21 to 96.02 %) | the same |
| -12 dB access in each of the 8 subframes after one +10 dB access, Case 1 and Case 3 | upper ends of the difference at most 0.55 and 0.77 point | the same |
| eight equal accesses at 0 dB, each accepted | 100.00 % of 8,000 on both profiles | the same |
| accepted ghosts beside two +10 dB accesses, Case 1 and Case 3 | 1.67e-4 (2 in 12,000) and 0 | the same |
| accepted ghosts beside two arrivals of one code, and beside a lone +10 dB Case 2 access | 0, 0 and 1.43e-4 (2 in 14,000, up to 5.2e-4) | 0, 0 and 0 (up to 2.74e-4) |
| false alarms per code after a core soft reset, worst report | 5.88e-4, up to 8.75e-4 | the same |
| the same after a group rejoin | 4.17e-4, up to 6.67e-4 | the same |
| the same after the noise rose by 6 dB (8 subframes, then 16) | 5.88e-4, up to 8.75e-4 | 4.66e-4, up to 7.27e-4 |
| third access 9 dB below two +10 dB accesses, Case 1 and Case 3 | 96.20 % and 93.10 % of 1,000 | 96.23 % and 93.29 % of 10,000 |

The figures on steady noise are the same because no floor jumped there, and the rows after a single strong access are the same because with FLOOR_MODE 1 one strong subframe does not move the floor, so nothing jumps after it.
The rows with strong accesses in consecutive subframes of one stream were run again with the same build at FLOOR_FALL 0 (`--only case2+10,pair-case1+10-0,pair-case3+10-0,same-case1+10-0,same-case3+10-0,triple-case1+10-9,triple-case3+10-9,nearfar+10 --set floor_fall=0`, 236 s), and every figure came out the same to the trial.
So the Case 2 ghost row reads 0 in 14,000 with or without the jump, against 2 in 14,000 in the release 3.0 table, although no model, stimulus or Monte Carlo source changed between 1ccc22b and e097480.
We did not find the cause of that difference. The release 3.0 log is not kept, and the -12 dB Case 2 row of this run reads exactly 1.43e-4 (1 in 7,000), so the release 3.0 table may have taken its figure from that row.
With 10,000 trials the third-access bars are decided by their intervals, whose lower ends lie 0.84 point (Case 1) and 2.78 points (Case 3) above the bars.

Rows without a bar, from the same run.
The silent codes are the 8 - N - 1 codes without an access, so the last rows have few chances.

| strong +10 dB accesses N | Case 1, weaker 9 dB below accepted | guarded | accepted ghosts per silent code | Case 3, weaker accepted | guarded | accepted ghosts per silent code |
|---|---|---|---|---|---|---|
| 1 (`pair-*+10-9`) | 100.00 % | 0 | 0 in 6,000 | 99.90 % | 1 | 0 in 6,000 |
| 2 (`triple-*+10-9`, 10,000 trials) | 96.23 % | 374 | 9 in 50,000 (up to 3.4e-4) | 93.29 % | 670 | 9 in 50,000 (up to 3.4e-4) |
| 3 | 64.20 % (61.18 to 67.11) | 358 | 2 in 4,000 (up to 1.8e-3) | 50.70 % (47.60 to 53.79) | 485 | 1 in 4,000 (up to 1.4e-3) |
| 4 | 23.50 % (20.98 to 26.23) | 724 | 1 in 3,000 (up to 1.9e-3) | 20.30 % (17.92 to 22.90) | 703 | 0 in 3,000 (up to 1.3e-3) |
| 5 | 9.10 % (7.47 to 11.04) | 759 | 1 in 2,000 (up to 2.8e-3) | 7.40 % (5.94 to 9.19) | 691 | 0 in 2,000 (up to 1.9e-3) |
| 6 | 3.00 % (2.11 to 4.25) | 679 | 0 in 1,000 (up to 3.8e-3) | 3.40 % (2.44 to 4.71) | 569 | 0 in 1,000 (up to 3.8e-3) |

Each further strong access adds GUARD_SHARE of one more term to the guard limit, which lowers the nominal near-far limit by 2.1 dB for the second strong access and by 1.4, 1.1, 0.9 and 0.7 dB for the third to the sixth (specification, section Resolver).
An access 9 dB below three equal ones is therefore lost in about half of the trials and one below six in almost all.
Beside five and six strong accesses 15 to 40 % of the weak accesses are neither accepted nor guarded.
We take this to be the leakage of the strong codes raising the weak code's level L, and with it its threshold, as one strong access raised L on every code of its carrier to 5 to 8 times the noise, but the level taps of these rows were not dumped.
The ghost counts beside three to six strong accesses are too few to bound the rate below 1e-3.

Case 3 timing on the held-out seed and the second code bank, with the same build and settings:

| seed, code bank | Case 3 detection | Case 3 timing within 1/4 chip | Case 1 timing within 1/4 chip |
|---|---|---|---|
| 20261, bank 1 (recorded) | 99.09 % (98.88 to 99.26) | 95.63 % (95.21 to 96.02) of 9,909 | 99.73 % |
| 202, bank 1 (held out, `--only case1,case3 --seed 202`, 134 s) | 99.14 % (98.94 to 99.30) | 95.65 % (95.23 to 96.04) of 9,914 | 99.73 % |
| 303, bank 2 (`--only case1,case3 --seed 303 --code-seed 2`, 130 s) | 99.23 % (99.04 to 99.38) | 96.45 % (96.07 to 96.80) of 9,923 | 99.80 % |

These are the figures of release 3.0 to the trial, because a lone access meets steady noise, on which no floor jumps.

## Floor after interference ends

Release 3.0's floor follows the smaller of this and the previous level by an eighth of the gap per subframe, in both directions.
FLOOR_FALL (specification, section Resolver) adds a jump: when L falls below FLOOR_FALL / 256 of F, F is set to L.
Everything in this section ran on the tuning seed (101) and code bank 1, with the `fall` step of `runs/montecarlo/attempts.sh` (`THREADS=6`, 1,149 s) at 852903a.
The recorded seed was run only for the recorded figures above.

### Level taps

The step first dumps the level taps of every code for ten events of each kind (`montecarlo --levels`), without the jump (FLOOR_FALL 0) and at 192, and `floor_study` lines them up per subframe.
The lines below were printed again from the same level files by the `floor_study` of d90a691, which adds the largest ratio.
N is the code's own level once the event is over, L' the previous level, F before the update and E = max(F, L) after it, and the figures are medians over the codes, with the range of F in brackets.
The noise step lasts 16 subframes (index 0 to 15) and the weak accesses follow in subframes 16 to 23.
The run of four +10 dB accesses on one code fills subframes 0 to 3, and "carrier" is the 8 codes of its carrier over ten events.

    FLOOR_FALL 0
    row           group    index phase   codes  L/N   L'/N  F/N before      F/N after  E/N   256 L/F smallest (median, largest)  F set to L
    step-case1    all         15 step      240  3.89  3.91  3.51 (3.32-3.70)      3.54  3.89      256 ( 282,  323)                0
    step-case1    all         16 after     240  1.00  3.89  3.54 (3.36-3.73)      3.22  3.22       63 (  72,   81)                0
    step-case1    all         17 after     240  1.00  1.00  3.22 (3.06-3.40)      2.94  2.94       69 (  79,   88)                0
    step-case1    all         23 after     240  1.00  1.00  1.98 (1.89-2.07)      1.86  1.86      113 ( 129,  147)                0
    run-case1     carrier      3 strong     80  6.59  6.61  2.34 (1.74-2.98)      2.83  6.59      401 ( 712, 1010)                0
    run-case1     carrier      4 after      80  1.04  6.59  2.83 (2.07-3.33)      2.61  2.61       75 (  96,  125)                0
    run-case1     carrier      5 after      80  1.05  1.04  2.61 (1.94-3.04)      2.41  2.41       83 ( 104,  136)                0
    run-case1     carrier     11 after      80  1.04  1.04  1.73 (1.41-1.93)      1.64  1.64      129 ( 156,  183)                0
    FLOOR_FALL 192
    step-case1    all         16 after     240  1.00  3.89  3.46 (3.26-3.63)      1.00  1.00       65 (  74,   83)              240
    step-case1    all         17 after     240  1.00  1.00  1.00 (0.88-1.13)      1.00  1.01      215 ( 255,  301)                0
    run-case1     carrier      4 after      80  1.04  6.59  2.71 (2.07-3.18)      1.04  1.04       80 (  98,  125)               80
    run-case1     carrier      5 after      80  1.05  1.04  1.04 (0.93-1.19)      1.04  1.06      228 ( 259,  285)                0

Without the jump, the 16 subframes at +6 dB hold L at about 3.9 N and bring F to 3.3 to 3.7 N.
In the first subframe after the step L is back at N while L' still holds 3.9 N, so E is 3.2 N, 5 dB above the noise, and the eighth subframe still has 1.9 N.
Four strong accesses in a row raise L on every code of the carrier to a median of 6.6 to 6.8 N, and F follows from the second of them to 2.1 to 3.3 N, which leaves E at 2.6 N in the first subframe after and 1.6 N in the eighth.
The codes of the other carriers stay at the noise throughout.
So the cause is the one that the floor study of release 3.0 found for a single access, now in both directions: the floor needs about 20 subframes to come down from a raised level, and a rule that waited for L' to fall would wait exactly through the first subframe.
Note that with FLOOR_FALL 0 the events of a chunk follow each other 4 to 8 subframes apart, so some floors had not yet come down from the event before, which is why F starts above N in some of them.

In the first subframe after either event 256 L / F is at most 83 (noise step) and 125 (four strong accesses), and at 192 every code of the affected carriers jumps there and only there.

### Steady noise

The same step runs 50,000 subframes of noise alone without the jump and counts 256 L / F before each update, restarts left out:

    256 L / F on steady noise: smallest 214.6 in 1200000 code-subframes, below 128: 0, 160: 0, 192: 0, 208: 0, 224: 76, 240: 18415, 256: 361811

The ratio falls off steeply below 240 (1.5 % of the code-subframes) and 224 (6.3e-5), and it never reached 214.6.
The rule, written in `attempts.sh` before the sweep, takes the largest multiple of 16 that lies at least 16 below the smallest ratio of steady noise, which is 192 (0.75), the value that the first proposal had put in as the reset value.
Between 125, the largest ratio after the events, and 214.6 any share would serve these two events, and the upper end was taken so that a floor raised by a shorter or weaker event (more than 4/3 of the level) also comes down at once.
The recorded run checks the same ratio on 2,400,000 code-subframes of its own noise, with the jump on, as a bar.

### Attempts

The event rows ran at three shares, 500 events per subframe position (`--scale 0.25`, 425 noise steps), with the lone rows of the same run (Case 1 99.72 %, Case 3 98.92 % of 2,500).

| FLOOR_FALL | Case 1 after a noise step, subframes 1 to 8 | Case 3 after a noise step | Case 1 after four +10 dB accesses | Case 3 after four +10 dB accesses | alarms per code in the 8 reports after the step ends |
|---|---|---|---|---|---|
| 0 (release 3.0) | 0.0, 0.0, 0.0, 0.0, 0.0, 0.8, 4.2, 8.0 % | 0.0, 0.0, 0.0, 0.2, 0.0, 1.0, 3.2, 10.6 % | 0.0, 0.6, 2.2, 4.6, 13.2, 19.0, 29.8, 44.4 % | 0.0, 0.4, 0.4, 1.8, 6.8, 12.6, 22.0, 37.0 % | 0 in 81,600 |
| 160 | 100.0, 99.6, 99.6, 99.4, 100.0, 99.8, 99.8, 99.4 % | 100.0, 99.0, 99.0, 99.0, 99.2, 99.6, 99.2, 99.0 % | 99.4, 99.6, 99.6, 99.2, 99.8, 99.8, 99.4, 99.8 % | 99.4, 99.6, 99.2, 98.8, 99.0, 99.0, 99.2, 99.6 % | 3.06e-4 (25 in 81,600) |
| 192, chosen | the same to the trial | the same | the same | the same | the same |

Without the jump a -12 dB access is lost in every trial of the first subframe after both events, and in the eighth subframe still in 90 % (noise step) and 56 to 63 % (strong accesses) of them.
With the jump every row is at the lone figure within its trial noise, and 160 and 192 give the same trials because every code of both events jumps at either share.
At 500 events the test of one point cannot be decided (the interval of a difference is about 1.3 points wide), so several subframes print FAIL at both shares although their figures equal the lone ones.
The recorded run therefore has 3,000 events per subframe position, where an equal figure passes the test with room.
After the step ends the alarm rate is that of steady noise (3.2e-4 on the same seed), so the first report after a jump behaves like the first report after a restart.

## Results of the busy-cell resolver

The busy-cell resolver counts up to three windows in each detected code's excess, guards with pair bounds per 8-position lag bin (the largest term whole and 160/256 of the others), and lets the floor follow the smaller of two levels (specification, section Resolver).
The recorded run is `build/montecarlo/montecarlo --threads 12` (what `make montecarlo MC_THREADS=12` runs) built from the model, stimulus and Monte Carlo sources of 1ccc22b, seed 20261 and code bank 1, in 734 s, and every bar is met (56 pass lines, exit status 0).
The settings are the new defaults: THRESHOLD 3264, ENERGY_WINDOW 6, MULTIPATH_WINDOW 40, COLLISION_RATIO 64, TIMING_FRACTION 120, TIMING_OFFSET 31, FLOOR_SHIFT 3, CENSOR 1024, EXCESS_WINDOWS 3, GUARD_SHARE 160, FLOOR_MODE 1, pair bounds per lag bin at a host margin of 0.9, B = 8 unit-vector beams.
A rate bar is judged by the upper end of its 95 % interval, and the event rows pool the 24 codes for each report position after the event (1,700 events, 40,800 code-subframes per position).

| bar | trials | figure | 95 % interval | met |
|---|---|---|---|---|
| third access 9 dB below two +10 dB accesses, Case 1, accepted at least 95 % | 1,000 | 96.20 % (38 guarded) | 94.83 to 97.22 % | yes |
| the same, Case 3, at least 90 % | 1,000 | 93.10 % (69 guarded) | 91.36 to 94.51 % | yes |
| eight equal accesses at 0 dB on one carrier, each accepted at least 99 %, Case 1 | 8,000 accesses | 100.00 % | 99.95 to 100.00 % | yes |
| the same, Case 3 | 8,000 accesses | 100.00 % | 99.95 to 100.00 % | yes |
| -12 dB access in each of the 8 subframes after a +10 dB access, within one point of the lone figure, Case 1 | 2,000 per subframe | 99.50 to 99.85 % against 99.62 % | difference at most +0.12 point, upper end at most 0.55 point | yes, every subframe |
| the same, Case 3 | 2,000 per subframe | 98.90 to 99.45 % against 99.09 % | difference at most +0.19 point, upper end at most 0.77 point | yes, every subframe |
| accepted ghosts per silent code beside two +10 dB accesses on two codes, Case 1 | 12,000 | 1.67e-4 (2) | up to 6.08e-4 | yes |
| the same, Case 3 | 12,000 | 0 | up to 3.20e-4 | yes |
| accepted ghosts beside two arrivals of one code at +10 dB, Case 1 and Case 3 | 14,000 each | 0 and 0 | up to 2.74e-4 | yes |
| accepted ghosts beside a lone +10 dB Case 2 access | 14,000 | 1.43e-4 (2) | up to 5.2e-4 | yes |
| false alarms per code in each of the 8 reports after a core soft reset | 40,800 per report | 1.23e-4 to 5.88e-4 | worst upper end 8.75e-4 (first report) | yes |
| the same after group B stopped for a subframe and rejoined | 40,800 per report | 2.45e-4 to 4.17e-4 | worst upper end 6.67e-4 (first report) | yes |
| the same after the noise rose by 6 dB | 40,800 per report | 2.21e-4 to 5.88e-4 | worst upper end 8.75e-4 (second report) | yes |
| false alarms per code on noise alone, pooled | 100,000 subframes x 24 codes | 3.37e-4 (808) | 3.14e-4 to 3.61e-4 | yes |
| the worst single code (carrier 0, code 0) | 100,000 | 6.10e-4 (61) | 4.75e-4 to 7.83e-4 | yes |
| Case 1, -12 dB, detection at least 99 % | 10,000 | 99.62 % | 99.48 to 99.72 % | yes |
| Case 1, timing within 1/4 chip at least 95 % | 9,962 | 99.73 % | 99.61 to 99.81 % | yes |
| Case 3, -12 dB, detection at least 99 % | 10,000 | 99.09 % | 98.88 to 99.26 % | yes, by 0.09 point |
| Case 3, timing within 1/4 chip at least 95 % | 9,909 | 95.63 % | 95.21 to 96.02 % | yes |

The lone-access rows are release 2.0's to within a trial or two, because a lone access has no other detected code to guard it and the floor rule changes nothing on steady noise.
The pooled false-alarm rate is 13 % above release 2.0's 2.98e-4, within the trial noise of the worst single code (6.10e-4 against 5.80e-4); the floor that follows the smaller of two levels sits a little lower on steady noise.
Case 3 timing on the held-out seed and the second code bank, with the same build and settings (`montecarlo --only case1,case3` with `--seed 202`, and with `--seed 303 --code-seed 2`):

| seed, code bank | Case 3 detection | Case 3 timing within 1/4 chip | Case 1 timing within 1/4 chip |
|---|---|---|---|
| 20261, bank 1 (recorded) | 99.09 % (98.88 to 99.26) | 95.63 % (95.21 to 96.02) of 9,909 | 99.73 % |
| 202, bank 1 (held out) | 99.14 % (98.94 to 99.30) | 95.65 % (95.23 to 96.04) of 9,914 | 99.73 % |
| 303, bank 2 | 99.23 % (99.04 to 99.38) | 96.45 % (96.07 to 96.80) of 9,923 | 99.80 % |

Rows without a bar, from the same run:

| row | figure |
|---|---|
| Case 2 at -12 dB, accepted, collided | 40.00 % (1,000 trials), none collided, timing within 1/4 chip in 27.5 % of the accepted |
| Case 2 at +10 dB, accepted, collided | 100.00 % (2,000 trials), none collided at MULTIPATH_WINDOW 40 |
| three accesses at +10 dB, +10 dB and 6 dB below, third accepted | 100.00 % (Case 1) and 100.00 % (Case 3) |
| three accesses with the third 3 dB below | 100.00 % and 100.00 % |
| Case 1 and Case 3 Rayleigh at -12 dB, detection | 92.60 % and 95.28 % (5,000 each) |

The two-access near-far rows against release 2.0 (release 2.0 at W = 141 where the W = 141 section gives them, else at W = 128, 1,000 pairs per row):

| row | release 3 | release 2.0 |
|---|---|---|
| Case 1, weaker 9 dB below +10 dB, accepted | 100.00 % | 98.5 % |
| Case 3, weaker 9 dB below +10 dB, accepted | 99.90 % | 95.9 % |
| Case 1, weaker 12 dB below +10 dB, accepted | 83.40 % | 7.3 % (W = 128) |
| Case 3, weaker 12 dB below +10 dB, accepted | 76.80 % | 5.6 % (W = 128) |
| Case 1 and Case 3, two at -12 dB, weaker accepted | 99.10 % and 98.80 % | 98.8 % and 98.4 % |
| Case 3, weaker 3 dB below -12 dB, accepted | 37.40 % | 32.1 % (W = 128) |

No row is worse than release 2.0's.
The worst leakage placement (code 1 of carrier 1 at 28.125 chips onto code 7) left no accepted report on code 7 at +10, +20 and +30 dB, and the hidden-code rows are as before, because a code cleared in CODE_ENABLE still has no excess (known issue 4 of the README).

## Busy cell: how the settings were chosen

Everything in this section ran on the tuning seed (101) and code bank 1 unless it says otherwise, with `runs/montecarlo/attempts.sh` and its steps `floor`, `pairs`, `busy` and `busy-threshold`, on the working trees on top of f07cc40 to 1ccc22b.
The recorded seed (20261) was run only for the recorded figures above and for the miss of the third attempt below.

### Floor

The `floor` step dumps the level taps of every code around ten events each (`--levels`) and runs 500 events per row.
With release 2.0's rule a +10 dB access raised L on all eight codes of its carrier to 5 to 8 times the noise in its own subframe, the other carriers' levels stayed within a few per cent of the noise, and the floor took an eighth of the rise and was still 1.2 to 1.35 times the noise eight subframes later.
During a +6 dB noise step L rose to 4 times the old noise on every code of every carrier and stayed there, while the floor reached only 0.75 to 0.86 of it after eight subframes, and when the step ended the floor was left at 2.7 to 3 times the noise.
So the floor's trouble after an access is the one-subframe rise on a single carrier, and its lag after a noise step does no harm while the step lasts, because E = max(F, L) follows L.

| -12 dB access in subframe n after a +10 dB access, detected | n = 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Case 1, release 2.0's floor | 33.6 % | 46.6 % | 62.4 % | 70.6 % | 77.4 % | 86.8 % | 87.4 % | 93.0 % |
| Case 3, release 2.0's floor | 28.8 % | 36.2 % | 49.4 % | 58.6 % | 70.6 % | 75.6 % | 84.8 % | 84.0 % |
| Case 1, floor following the smaller of two levels | 100.0 % | 99.6 % | 99.6 % | 100.0 % | 100.0 % | 99.4 % | 99.8 % | 100.0 % |
| Case 3, the same | 99.4 % | 99.2 % | 99.0 % | 99.2 % | 99.4 % | 99.6 % | 99.4 % | 98.6 % |

The lone figures of the same runs were 99.72 % and 98.88 % (2,500 trials), and the reports after the noise step were the same under both rules (2.33e-4 per code), since the floor stays below L there either way.
We did not try a restart on the ratio of L to F, for the reason in the specification.

### Pair bounds

`guard_study` (the `pairs` step) prints the 168 pair bounds of both banks and the nominal limits of each guard, which are in the specification's table.
The per-pair bounds lie 0.8 to 1.0 dB (median) below the per-code bounds, the sum of per-pair terms still costs 3 dB beside two codes, and a lag bin of 8 positions lies a median 4.4 dB below its pair's worst over the lags that a weak window meets.

### Guard attempts

The bars that pull against each other are the third access beside two +10 dB accesses and the accepted ghosts beside two +10 dB accesses on two codes.
These rows use R = 3 and 1,000 triples and 2,000 pairs per row (500 and 1,000 where marked with a star).

| attempt | third access 9 dB below, Case 1 / Case 3 | ghosts beside two +10 dB, Case 1 / Case 3 |
|---|---|---|
| 1. per-pair bounds, summed (GUARD_SHARE 256), margin 1.0 * | 21.8 % / 14.0 % | not counted |
| 2. per-pair bounds, largest term, margin 1.0 * | 86.4 % / 73.8 % | not counted |
| 2. the same with 64/256 of the others * | 69.4 % / 56.2 % | 1 / 1 in 6,000 |
| 2. largest term, margin 0.8 * | 93.8 % / 87.6 % | 53 / 34 in 6,000 |
| 2. largest term, margin 0.6 * | 96.4 % / 95.2 % | 231 / 128 in 6,000 |
| 3. 32-position bins, 64/256, margin 1.0 * | 92.2 % / 87.4 % | 4 / 2 in 6,000 |
| 3. 16-position bins, 64/256, margin 1.0 | 95.7 % / 92.7 % | 7 / 3 in 12,000 |
| 3. 16-position bins, 96/256, margin 1.0 | 94.6 % / 90.2 % | 3 / 1 |
| 3. 16-position bins, 128/256, margin 0.9 | 95.4 % / 91.2 % | 4 / 1 |
| 3. 16-position bins, 160/256, margin 0.85 | 95.6 % / 91.4 % | 4 / 1 |
| 4. 8-position bins, 128/256, margin 0.9 | 97.5 % / 93.9 % | 4 / 1 |
| 4. 8-position bins, 160/256, margin 0.9, chosen | 96.6 % / 92.1 % | 1 / 0 |
| 4. 8-position bins, 176/256, margin 0.9 | 95.6 % / 91.0 % | 0 / 0 |
| 4. 8-position bins, 192/256, margin 0.9 | 95.0 % / 90.2 % | 0 / 0 |
| 4. 8-position bins, 256/256, margin 0.9 | 91.0 % / 85.1 % | 0 / 0 |

Without bins the two bars cannot be met together: a lower margin or share buys the third access with ghosts far above 1e-3, because the weak code's level L carries the mean leakage of both strong codes and the guard term the full worst-case peak on top.
With the first binned guard the weak code of a pair was also flagged collided in up to 9 % of trials (47 of 500), because its far window was judged against the limit at p*, which is why the collision is judged at its own position.
The third attempt met both bars on the tuning seed at GUARD_SHARE 128 and margin 0.9, and the recorded run at those settings (the model of a2d15fc, 16-position bins) met every bar but one: 9 accepted ghosts in 12,000 beside two +10 dB Case 1 accesses (7.50e-4, up to 1.42e-3).
We dumped the ten accepted ghosts of the two rows (`--dump` on the pair rows writes each ghost's excess and the guard terms of both strong codes at its position).
In all ten the ghost's excess over THRESHOLD x E lay 37 to 69 % above the largest term, and in nine of them below the sum of both terms, with the second term 55 to 97 % of the first, so each ghost was two leakage peaks meeting at one position, which a share of 128/256 does not cover.
A higher share cost the third access, so the fourth attempt made the bins finer: a ghost sits where the leakage peaks, so its terms stay, while a real access at a random lag meets lower ones, which leaves room for the share.
EXCESS_WINDOWS was chosen with the third attempt at 128/256 and margin 0.9: R = 2 left 14 accepted ghosts in 14,000 beside a lone +10 dB Case 2 access (1.0e-3), R = 3 and R = 4 left 2, so R = 3.

### Threshold

The `busy-threshold` step runs noise alone, the event rows and the lone and eight-access rows on the tuning seed at the chosen guard, to see whether THRESHOLD 3264 still meets the false-alarm bars.
With THRESHOLD 3264 (789 s with 8 threads) every false-alarm bar is met: noise alone 3.50e-4 per code pooled, worst code (carrier 0, code 0) 6.00e-4 up to 7.72e-4, and the worst upper end of any report position after a reset, a rejoin or a noise step 7.87e-4 (noise step, fifth report).
Case 3 detection was 99.05 % (98.84 to 99.22 %), so a higher threshold would cost that bar, and THRESHOLD stays 3264.
The energy window, the edge fraction and TIMING_OFFSET were not swept again, because a lone access meets no other detected code and the rows that depend on them read as in release 2.0.

## Results at W = 141 (release 2.0)

Release 2 widens the window to W = 141 chips, and the Monte Carlo runs it by default.
The recorded run is `make montecarlo MC_THREADS=5` on the working tree on top of 1cb0c8a (seed 20261, code bank 1), and every bar is met.
The commits after 1cb0c8a up to 855bd28 do not touch the model, the stimulus or the Monte Carlo.
The settings are the defaults below, which the calibration at W = 141 left as they were, with B = 8 unit-vector beams.

| run | trials | figure | 95 % interval | bar |
|---|---|---|---|---|
| noise only, alarms per code and subframe | 100,000 subframes x 24 codes | 2.98e-4 (714 alarms) | 2.76e-4 to 3.20e-4 | below 1e-3, met |
| noise only, worst single code (carrier 0, code 0) | 100,000 | 5.80e-4 | 4.49e-4 to 7.50e-4 | below 1e-3, met |
| Case 1, -12 dB, detection | 10,000 | 99.62 % | 99.48 to 99.72 % | 99 %, met |
| Case 1, timing within 1/4 chip | 9,962 detections | 99.73 % | 99.61 to 99.81 % | 95 %, met |
| Case 3, -12 dB, detection | 10,000 | 99.09 % | 98.88 to 99.26 % | 99 %, met |
| Case 3, timing within 1/4 chip | 9,909 detections | 95.62 % | 95.20 to 96.01 % | 95 %, met |
| Case 1 Rayleigh, detection | 5,000 | 92.40 % | 91.63 to 93.10 % | |
| Case 1 Rayleigh, timing | 4,620 | 99.46 % | 99.20 to 99.63 % | |
| Case 3 Rayleigh, detection | 5,000 | 95.20 % | 94.57 to 95.76 % | |
| Case 3 Rayleigh, timing | 4,760 | 91.62 % | 90.80 to 92.37 % | |

These are the bar lines of `results.txt`:

    window: W = 141 chips, 282 positions, NWIN 538, arrivals over 0 to 133 chips after the UpPTS start
    case3: 10000 subframes, 0 without a report
      snr -12 dB, detected 99.09 % [98.88 %, 99.26 %] of 10000 (collided 4, guarded 0)
      timing within 1/4 chip 95.62 % [95.20 %, 96.01 %] of 9909
      timing error mean +0.05, sd 1.08, worst 17.3 (1/8 chip)
    pass noise: alarms per code below 1e-3
    pass noise: every code's upper bound below 1e-3
    pass case1: detection at least 99 %
    pass case1: timing within 1/4 chip in at least 95 %
    pass case3: detection at least 99 %
    pass case3: timing within 1/4 chip in at least 95 %

Note that Case 3 detection is met by its figure but not by its interval.
99.09 % is 9 trials above the bar in 10,000, and the lower end of the interval is 98.88 %.
The tuning seed gave 99.02 % and the held-out seed 99.12 % with the same settings, so the bar holds on all three seeds by a margin smaller than the trial noise.
The pooled false-alarm rate is 19 % above W = 128 (2.50e-4), which is about what the 10 % more positions and window starts would give.

Case 3 timing was also measured on the held-out seed and on the second code bank, which the calibration did not use.
These are the `edge` runs of `attempts.sh` (`montecarlo --window 141 --only case1,case3`), with the same settings.

| seed, code bank | Case 3 detection | Case 3 timing within 1/4 chip | Case 1 timing within 1/4 chip |
|---|---|---|---|
| 20261, bank 1 (recorded) | 99.09 % (98.88 to 99.26) | 95.62 % (95.20 to 96.01) of 9,909 | 99.73 % (99.61 to 99.81) |
| 202, bank 1 (held out) | 99.12 % (98.92 to 99.29) | 95.65 % (95.23 to 96.04) of 9,912 | 99.73 % (99.61 to 99.81) |
| 303, bank 2 | 99.22 % (99.03 to 99.37) | 96.45 % (96.07 to 96.80) of 9,922 | 99.80 % (99.69 to 99.87) |
| 101, bank 1 (tuning) | 99.02 % (98.81 to 99.20) | 95.63 % (95.21 to 96.01) of 9,902 | 99.74 % (99.62 to 99.82) |

Case 3 timing meets its bar on every set by 0.6 to 1.5 points, which is within the trial noise of W = 128 (95.56 %, 96.12 % and 95.50 % on the first three sets).
The lower ends of the intervals are 95.20 to 96.07 %.
We checked the misses in the profiles that the `edge` runs dump.
Of the 351 to 433 misses per set, 341 to 415 are within one chip of the first path, early or late, which is noise on its leading edge as at W = 128.
The other 10 to 18 are more than a chip off, and in none of the misses does the strongest window start more than 4 chips from the first path.
So the 26 extra positions did not let noise ahead of the path take the strongest window.

False alarms per code on noise alone, from the 100,000 subframes of the recorded run:

| carrier | code | alarms | rate | 95 % interval |
|---|---|---|---|---|
| 0 | 0 | 58 | 5.8e-4 | 4.5e-4 to 7.5e-4 |
| 0 | 1 | 30 | 3.0e-4 | 2.1e-4 to 4.3e-4 |
| 0 | 2 | 27 | 2.7e-4 | 1.9e-4 to 3.9e-4 |
| 0 | 3 | 16 | 1.6e-4 | 9.8e-5 to 2.6e-4 |
| 0 | 4 | 18 | 1.8e-4 | 1.1e-4 to 2.8e-4 |
| 0 | 5 | 36 | 3.6e-4 | 2.6e-4 to 5.0e-4 |
| 0 | 6 | 47 | 4.7e-4 | 3.5e-4 to 6.3e-4 |
| 0 | 7 | 23 | 2.3e-4 | 1.5e-4 to 3.4e-4 |
| 1 | 0 | 32 | 3.2e-4 | 2.3e-4 to 4.5e-4 |
| 1 | 1 | 26 | 2.6e-4 | 1.8e-4 to 3.8e-4 |
| 1 | 2 | 44 | 4.4e-4 | 3.3e-4 to 5.9e-4 |
| 1 | 3 | 26 | 2.6e-4 | 1.8e-4 to 3.8e-4 |
| 1 | 4 | 21 | 2.1e-4 | 1.4e-4 to 3.2e-4 |
| 1 | 5 | 32 | 3.2e-4 | 2.3e-4 to 4.5e-4 |
| 1 | 6 | 30 | 3.0e-4 | 2.1e-4 to 4.3e-4 |
| 1 | 7 | 43 | 4.3e-4 | 3.2e-4 to 5.8e-4 |
| 2 | 0 | 14 | 1.4e-4 | 8.3e-5 to 2.3e-4 |
| 2 | 1 | 21 | 2.1e-4 | 1.4e-4 to 3.2e-4 |
| 2 | 2 | 21 | 2.1e-4 | 1.4e-4 to 3.2e-4 |
| 2 | 3 | 17 | 1.7e-4 | 1.1e-4 to 2.7e-4 |
| 2 | 4 | 28 | 2.8e-4 | 1.9e-4 to 4.0e-4 |
| 2 | 5 | 49 | 4.9e-4 | 3.7e-4 to 6.5e-4 |
| 2 | 6 | 36 | 3.6e-4 | 2.6e-4 to 5.0e-4 |
| 2 | 7 | 19 | 1.9e-4 | 1.2e-4 to 3.0e-4 |

The other rows of the recorded run stay close to W = 128, and the full tables below are kept at W = 128.
These rows moved the most:

| row | W = 141 | W = 128 |
|---|---|---|
| reports after a core soft reset, all eight, worst report | 2.8e-4, 5.8e-4 | 3.0e-4, 7.5e-4 |
| reports after group B stopped for one subframe, all eight, worst report | 3.8e-4, 6.7e-4 | 3.2e-4, 5.0e-4 |
| reports after noise 6 dB up, all eight, worst report | 3.9e-4, 9.2e-4 (11 in 12,000) | 1.9e-4, 3.3e-4 |
| Case 1, weaker 9 dB below +10 dB, accepted | 98.5 % | 99.0 % |
| Case 3, weaker 9 dB below +10 dB, accepted | 95.9 % | 96.2 % |
| Case 1 and Case 3, two at -12 dB, weaker accepted | 98.8 %, 98.4 % | 99.3 %, 98.6 % |
| two arrivals on one code at +10 dB, accepted on silent codes | 5.7e-4 on both profiles (2 in 3,500) | 2.9e-4, 5.7e-4 |
| Case 2 at -12 dB, accepted | 38.8 % | 33.7 % |
| Case 2 at +10 dB, accepted, collided | 36.2 %, 638 of 1,000 | 38.0 %, 62 % |

The second report after the noise step, at 9.2e-4, has an interval that reaches well above 1e-3 (12,000 code-subframes), so these rows do not show the bar for a single report after a noise step.
The worst leakage placement is the same path as at W = 128 (code 1 of carrier 1 at 28.125 chips onto code 7) and left no accepted or collided report on code 7 at +10, +20 and +30 dB.
The Case 2 rows draw the first path over 0 to 113 chips, 20 chips less than the other profiles, so that the 15.4-chip path stays inside the window.

### Calibration at W = 141

We ran the calibration of release 1.0 again at W = 141, on the tuning seed (101) and code bank 1 only, with `runs/montecarlo/attempts.sh` (`WINDOW=141 THREADS=5`, steps `window`, `threshold`, `edge` and `margin`) on the working tree on top of 1cb0c8a.
The `edge` step also scores the held-out seed (202) and the second bank (bank 2, seed 303), and nothing was chosen on them or on the recorded seed (20261).
Every setting came out as at W = 128, so the defaults and the reset values stay as they are.
Note that release 1.0 ran its window sweep on the recorded seed, and `attempts.sh` now runs it on the tuning seed.

The threshold is set first, for the false-alarm bar.
The sweep over the metric and level taps (15,000 noise subframes, 1,500 accesses per profile, collision, guard and timing ignored) puts the 64-step grid point nearest 3.5e-4 for ENERGY_WINDOW 6 at 3264 (2.75e-4), as at W = 128.
We then ran the grid point and its two neighbours in full on the tuning seed, and took the lowest one at which every code's upper bound stays below 1e-3, and so do the rates of each of the eight reports after a reset, a rejoin and a noise step and of the ghosts beside an access.
At 3200 the worst code reaches 1.14e-3 at its upper bound and the sixth report after a rejoin 1.17e-3, so 3264 stays.

| THRESHOLD | alarms per code | worst code | 95 % interval | worst report after reset, rejoin, noise step | ghosts beside Case 1, Case 3 | Case 1 detection | Case 3 detection | Case 3 timing |
|---|---|---|---|---|---|---|---|---|
| 3200 | 5.55e-4 | 9.30e-4 | 7.59e-4 to 1.14e-3 | 6.7e-4, 1.17e-3, 8.3e-4 | 3.0e-4, 2.0e-4 | 99.80 % | 99.36 % | 95.61 % |
| 3264, kept | 3.01e-4 | 5.30e-4 | 4.05e-4 to 6.93e-4 | 5.0e-4, 7.5e-4, 4.2e-4 | 1.6e-4, 7.1e-5 | 99.73 % | 99.02 % | 95.63 % |
| 3328 | 1.73e-4 | 3.00e-4 | 2.10e-4 to 4.28e-4 | 2.5e-4, 5.0e-4, 2.5e-4 | 1.4e-5, 1.4e-5 | 99.51 % | 98.80 % | 95.63 % |

The noise rows have 100,000 subframes, the access rows 10,000 and each event row 500 events of eight reports (12,000 code-subframes per report).
Note that on the tuning seed Case 3 detection at 3264 is 99.02 %, only 2 trials above the bar.

The energy window sweep on the tuning seed, at the grid point nearest 3.5e-4 for each window, shows no reason to move from 6 positions.
Windows 5, 6 and 7 detect Case 3 equally at equal false alarms (98.73 % at 3.17e-4, 2.75e-4 and 2.44e-4), and 1,500 accesses resolve about half a point.

| ENERGY_WINDOW | THRESHOLD | alarms per code | Case 1 detection | Case 3 detection |
|---|---|---|---|---|
| 4 | 2496 | 2.8e-4 | 100.00 % | 98.40 % |
| 5 | 2880 | 3.2e-4 | 99.93 % | 98.73 % |
| 6 | 3264 | 2.8e-4 | 99.73 % | 98.73 % |
| 7 | 3584 | 4.0e-4 | 99.67 % | 99.13 % |
| 7 | 3648 | 2.4e-4 | 99.47 % | 98.73 % |
| 8 | 3968 | 3.2e-4 | 99.33 % | 98.87 % |
| 10 | 4672 | 3.5e-4 | 99.20 % | 98.40 % |
| 12 | 5312 | 3.7e-4 | 98.60 % | 97.00 % |

LEAKAGE_BOUND is computed by the host from its code bank over every lag, so W does not enter it, and the bounds stay 14 to 20 at a margin of 1.0.
The margin was chosen again by its rule, the smallest of 0.8, 1.0 and 1.5 that keeps the accepted reports on silent codes below 1e-3 beside two arrivals on one code, now measured on the tuning seed alone.
At 0.8 those rows reach 4.8e-3 and 2.7e-3, and at 1.0 both upper bounds are below 1e-3, so 1.0 stays.
The two-arrival rows have 5,000 pairs (35,000 silent code-subframes), the others 1,500 accesses per level for the ghosts and 1,000 pairs per row.

| margin | accepted ghosts beside one access, worst level | Case 1, 9 dB below +10 dB | Case 3, 9 dB below +10 dB | Case 3, 12 dB below +10 dB | Case 1, two at -12 dB | Case 3, two at -12 dB | Case 3, 3 dB below -12 dB | two arrivals on one code at +10 dB, Case 1 | the same, Case 3 |
|---|---|---|---|---|---|---|---|---|---|
| 0.8 | 2.9e-4 (-12 dB) | 100.0 % | 99.5 % | 16.3 % | 98.9 % | 98.1 % | 32.6 % | 4.80e-3 (4.13e-3 to 5.58e-3) | 2.69e-3 (2.20e-3 to 3.29e-3) |
| 1.0 | 2.9e-4 (-12 dB) | 99.0 % | 95.7 % | 5.8 % | 98.8 % | 97.8 % | 31.2 % | 6.29e-4 (4.15e-4 to 9.52e-4) | 4.86e-4 (3.03e-4 to 7.78e-4) |
| 1.5 | 2.9e-4 (-12 dB) | 52.7 % | 51.4 % | 0.1 % | 98.6 % | 97.8 % | 28.3 % | not run | not run |

The leading-edge study on dumped profiles gives TIMING_OFFSET 31 again for TIMING_FRACTION 120, so the reset value holds at W = 141.
The fractions from 104 to 136 lie within 0.35 points of each other on every set.
Fraction 136 scores 11 trials more than 120 on the tuning seed (95.74 % against 95.63 % of 9,902) and fewer on the held-out seed, which is well inside the intervals, and we left the fraction at 120.

| TIMING_FRACTION, search from p* - 2 | offset (1/64 chip) | Case 3, tuning | Case 3, held out | Case 3, bank 2 | Case 1, tuning |
|---|---|---|---|---|---|
| 104 | 34 | 95.49 % (95.06 to 95.88) | 95.58 % (95.16 to 95.97) | 96.18 % (95.78 to 96.54) | 99.67 % |
| 112 | 33 | 95.51 % (95.08 to 95.90) | 95.61 % (95.19 to 96.00) | 96.18 % (95.78 to 96.54) | 99.77 % |
| 120, chosen | 31 | 95.63 % (95.21 to 96.01) | 95.65 % (95.23 to 96.04) | 96.46 % (96.08 to 96.81) | 99.74 % |
| 128 | 30 | 95.61 % (95.19 to 95.99) | 95.54 % (95.12 to 95.93) | 96.35 % (95.96 to 96.70) | 99.76 % |
| 136 | 28 | 95.74 % (95.32 to 96.12) | 95.56 % (95.14 to 95.95) | 96.51 % (96.13 to 96.86) | 99.76 % |
| 144 | 27 | 95.43 % (95.00 to 95.82) | 95.29 % (94.85 to 95.69) | 96.21 % (95.82 to 96.57) | 99.72 % |

## Results at W = 128 (release 1.0)

This section and the ones after it, down to the earlier history, are the record of release 1.0 at W = 128 unless they say otherwise.
On the working tree on top of 1cb0c8a, `montecarlo --window 128 --only case3` gives the Case 3 row below digit for digit.

The recorded run is `make montecarlo` at commit bab4caa (seed 20261, code bank 1), and every bar is met.
It was repeated at 4a8a45e, after the RTL clean-up and the margin trial, with the same figures digit for digit.
All runs use the default settings below, with B = 8 unit-vector beams, which is noncoherent combining.

| run | trials | figure | 95 % interval | bar |
|---|---|---|---|---|
| noise only, alarms per code and subframe | 100,000 subframes x 24 codes | 2.50e-4 (599 alarms) | 2.30e-4 to 2.70e-4 | below 1e-3, met |
| noise only, worst single code (carrier 2, code 5) | 100,000 | 4.50e-4 | 3.36e-4 to 6.02e-4 | below 1e-3, met |
| Case 1, -12 dB, detection | 10,000 | 99.67 % | 99.54 to 99.76 % | 99 %, met |
| Case 1, timing within 1/4 chip | 9,967 detections | 99.70 % | 99.57 to 99.79 % | 95 %, met |
| Case 3, -12 dB, detection | 10,000 | 99.16 % | 98.96 to 99.32 % | 99 %, met |
| Case 3, timing within 1/4 chip | 9,916 detections | 95.56 % | 95.14 to 95.95 % | 95 %, met |
| Case 1 Rayleigh, detection | 5,000 | 91.00 % | 90.17 to 91.76 % | |
| Case 1 Rayleigh, timing | 4,550 | 99.25 % | 98.96 to 99.46 % | |
| Case 3 Rayleigh, detection | 5,000 | 95.12 % | 94.49 to 95.68 % | |
| Case 3 Rayleigh, timing | 4,756 | 90.39 % | 89.52 to 91.20 % | |

The timing error in 1/8 chip has a mean of -0.01 and a standard deviation of 0.67 on Case 1, and +0.07 and 1.09 on Case 3.
The noise-free runs (400 accesses each, at the signal level of a +10 dB access) have a mean error of -0.06 (flat), -0.08 (Case 1) and -0.08 (Case 3), so the offset taken at -12 dB also holds without noise.
These are the bar lines of `results.txt`:

    case3: 10000 subframes, 0 without a report
      snr -12 dB, detected 99.16 % [98.96 %, 99.32 %] of 10000 (collided 0, guarded 0)
      timing within 1/4 chip 95.56 % [95.14 %, 95.95 %] of 9916
      timing error mean +0.07, sd 1.09, worst 15.4 (1/8 chip)
    pass noise: alarms per code below 1e-3
    pass noise: every code's upper bound below 1e-3
    pass case1: detection at least 99 %
    pass case1: timing within 1/4 chip in at least 95 %
    pass case3: detection at least 99 %
    pass case3: timing within 1/4 chip in at least 95 %

The Case 3 timing bar is met on the recorded seed, on a held-out seed and on a second code bank (see the leading-edge attempts below), but by less than one point.
The lower ends of its intervals are 95.14 %, 95.73 % and 95.07 %, so a worse code bank or front-end level could miss it.

False alarms per code in the eight reports after an event, noise only (500 events each, 12,000 code-subframes per report):

| event | all eight reports | 95 % interval | first report | worst report |
|---|---|---|---|---|
| core soft reset, then the configuration written again | 3.0e-4 | 2.1e-4 to 4.3e-4 | 7.5e-4 | 7.5e-4 |
| group B stopped for one subframe, counted from the first report with all eight antennas | 3.2e-4 | 2.3e-4 to 4.6e-4 | 5.0e-4 | 5.0e-4 |
| noise 6 dB up, counted from the first subframe at the new level | 1.9e-4 | 1.2e-4 to 3.0e-4 | 3.3e-4 | 3.3e-4 |

## False alarms per code

Each code's own rate on noise alone, from the 100,000 subframes of the recorded run.
The 24 codes see the same noise subframes, but each code's count is its own.
No code's upper bound reaches 1e-3, so no code is a listed miss.

| carrier | code | alarms | rate | 95 % interval |
|---|---|---|---|---|
| 0 | 0 | 40 | 4.0e-4 | 2.9e-4 to 5.5e-4 |
| 0 | 1 | 22 | 2.2e-4 | 1.5e-4 to 3.3e-4 |
| 0 | 2 | 18 | 1.8e-4 | 1.1e-4 to 2.9e-4 |
| 0 | 3 | 12 | 1.2e-4 | 6.9e-5 to 2.1e-4 |
| 0 | 4 | 11 | 1.1e-4 | 6.1e-5 to 2.0e-4 |
| 0 | 5 | 28 | 2.8e-4 | 1.9e-4 to 4.1e-4 |
| 0 | 6 | 36 | 3.6e-4 | 2.6e-4 to 5.0e-4 |
| 0 | 7 | 24 | 2.4e-4 | 1.6e-4 to 3.6e-4 |
| 1 | 0 | 26 | 2.6e-4 | 1.8e-4 to 3.8e-4 |
| 1 | 1 | 22 | 2.2e-4 | 1.5e-4 to 3.3e-4 |
| 1 | 2 | 29 | 2.9e-4 | 2.0e-4 to 4.2e-4 |
| 1 | 3 | 21 | 2.1e-4 | 1.4e-4 to 3.2e-4 |
| 1 | 4 | 28 | 2.8e-4 | 1.9e-4 to 4.1e-4 |
| 1 | 5 | 43 | 4.3e-4 | 3.2e-4 to 5.8e-4 |
| 1 | 6 | 23 | 2.3e-4 | 1.5e-4 to 3.5e-4 |
| 1 | 7 | 39 | 3.9e-4 | 2.9e-4 to 5.3e-4 |
| 2 | 0 | 13 | 1.3e-4 | 7.6e-5 to 2.2e-4 |
| 2 | 1 | 26 | 2.6e-4 | 1.8e-4 to 3.8e-4 |
| 2 | 2 | 23 | 2.3e-4 | 1.5e-4 to 3.5e-4 |
| 2 | 3 | 10 | 1.0e-4 | 5.4e-5 to 1.8e-4 |
| 2 | 4 | 25 | 2.5e-4 | 1.7e-4 to 3.7e-4 |
| 2 | 5 | 45 | 4.5e-4 | 3.4e-4 to 6.0e-4 |
| 2 | 6 | 19 | 1.9e-4 | 1.2e-4 to 3.0e-4 |
| 2 | 7 | 16 | 1.6e-4 | 9.9e-5 to 2.6e-4 |

The rates differ by a factor of four between codes, more than the counts explain, because a code's noise statistic depends on its own sidelobes.
The worst code is still below half the bar.

## Near-far

Two accesses on two codes of one carrier, 1,000 pairs per row, from the recorded run.
"Alone" is a lone access at the weaker level (the Case 1 and Case 3 runs for -12 dB), and the timing is that of the weaker access's accepted reports.
The last column counts accepted reports on the six silent codes of the carrier, per code and subframe (6,000 chances).

| profile | stronger | weaker, dB below | weaker accepted | alone | weaker timing within 1/4 chip | weaker collided | weaker guarded | accepted on silent codes |
|---|---|---|---|---|---|---|---|---|
| Case 1 | -12 dB | 0 | 99.3 % (98.6 to 99.7) | 99.7 % | 99.9 % | 0 | 1 | 0.00e+00 |
| Case 1 | -12 dB | 3 | 37.5 % (34.5 to 40.5) | 49.6 % | 96.0 % | 0 | 74 | 1.67e-04 |
| Case 1 | -12 dB | 5 | 7.2 % (5.8 to 9.0) | 11.4 % | 88.9 % | 0 | 28 | 1.67e-04 |
| Case 1 | -12 dB | 6 | 2.3 % (1.5 to 3.4) | 5.0 % | 87.0 % | 0 | 12 | 1.67e-04 |
| Case 1 | -12 dB | 9 | 0.1 % (0.0 to 0.6) | 0.4 % | 100.0 % | 0 | 1 | 0.00e+00 |
| Case 1 | -12 dB | 12 | 0.1 % (0.0 to 0.6) | 0.0 % | 0.0 % | 0 | 0 | 1.67e-04 |
| Case 1 | +10 dB | 0 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 1 | +10 dB | 3 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 1 | +10 dB | 5 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 1 | +10 dB | 6 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 1 | +10 dB | 9 | 99.0 % (98.2 to 99.5) | 100.0 % | 99.7 % | 0 | 10 | 0.00e+00 |
| Case 1 | +10 dB | 12 | 7.3 % (5.8 to 9.1) | 100.0 % | 90.4 % | 0 | 927 | 0.00e+00 |
| Case 3 | -12 dB | 0 | 98.6 % (97.7 to 99.2) | 99.2 % | 95.0 % | 0 | 5 | 1.67e-04 |
| Case 3 | -12 dB | 3 | 32.1 % (29.3 to 35.1) | 42.7 % | 84.4 % | 0 | 60 | 5.00e-04 |
| Case 3 | -12 dB | 5 | 4.2 % (3.1 to 5.6) | 7.4 % | 71.4 % | 0 | 28 | 1.67e-04 |
| Case 3 | -12 dB | 6 | 1.1 % (0.6 to 2.0) | 3.0 % | 63.6 % | 0 | 8 | 1.67e-04 |
| Case 3 | -12 dB | 9 | 0.0 % (0.0 to 0.4) | 0.2 % | - | 0 | 0 | 1.67e-04 |
| Case 3 | -12 dB | 12 | 0.0 % (0.0 to 0.4) | 0.1 % | - | 0 | 0 | 3.33e-04 |
| Case 3 | +10 dB | 0 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 3 | +10 dB | 3 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 3 | +10 dB | 5 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 3 | +10 dB | 6 | 100.0 % (99.6 to 100.0) | 100.0 % | 100.0 % | 0 | 0 | 0.00e+00 |
| Case 3 | +10 dB | 9 | 96.2 % (94.8 to 97.2) | 100.0 % | 99.1 % | 0 | 38 | 0.00e+00 |
| Case 3 | +10 dB | 12 | 5.6 % (4.3 to 7.2) | 100.0 % | 87.5 % | 0 | 944 | 0.00e+00 |

Two accesses on one code, 500 pairs per row, of which about 370 arrive at least 16 chips apart.
A collision is flagged when the weaker arrival is within 6 dB of the stronger (COLLISION_RATIO 64), so the flags fall off past 6 dB by design.

| profile | stronger | weaker, dB below | pairs 16 chips apart | collided | accepted on silent codes |
|---|---|---|---|---|---|
| Case 1 | -12 dB | 0 | 376 | 99.5 % | 5.71e-04 |
| Case 1 | -12 dB | 3 | 369 | 45.3 % | 0.00e+00 |
| Case 1 | -12 dB | 5 | 362 | 7.2 % | 2.86e-04 |
| Case 1 | -12 dB | 6 | 366 | 2.7 % | 2.86e-04 |
| Case 1 | -12 dB | 9 | 376 | 0.0 % | 0.00e+00 |
| Case 1 | -12 dB | 12 | 371 | 0.0 % | 0.00e+00 |
| Case 1 | +10 dB | 0 | 369 | 100.0 % | 2.86e-04 |
| Case 1 | +10 dB | 3 | 390 | 100.0 % | 0.00e+00 |
| Case 1 | +10 dB | 5 | 382 | 100.0 % | 0.00e+00 |
| Case 1 | +10 dB | 6 | 383 | 84.9 % | 0.00e+00 |
| Case 1 | +10 dB | 9 | 387 | 0.0 % | 0.00e+00 |
| Case 1 | +10 dB | 12 | 364 | 0.0 % | 0.00e+00 |
| Case 3 | -12 dB | 0 | 380 | 94.5 % | 0.00e+00 |
| Case 3 | -12 dB | 3 | 377 | 23.3 % | 2.86e-04 |
| Case 3 | -12 dB | 5 | 377 | 5.3 % | 0.00e+00 |
| Case 3 | -12 dB | 6 | 384 | 1.3 % | 0.00e+00 |
| Case 3 | -12 dB | 9 | 372 | 0.0 % | 0.00e+00 |
| Case 3 | -12 dB | 12 | 376 | 0.0 % | 2.86e-04 |
| Case 3 | +10 dB | 0 | 384 | 100.0 % | 5.71e-04 |
| Case 3 | +10 dB | 3 | 397 | 100.0 % | 0.00e+00 |
| Case 3 | +10 dB | 5 | 375 | 100.0 % | 0.00e+00 |
| Case 3 | +10 dB | 6 | 377 | 77.5 % | 0.00e+00 |
| Case 3 | +10 dB | 9 | 385 | 0.0 % | 0.00e+00 |
| Case 3 | +10 dB | 12 | 366 | 0.0 % | 0.00e+00 |

Accepted ghosts on the other seven codes beside one Case 3 access (1,500 trials per level, 10,500 code-subframes):

| access | accepted ghosts per code | 95 % interval |
|---|---|---|
| -12 dB | 9.52e-05 | up to 5.39e-04 |
| -9 dB | 9.52e-05 | up to 5.39e-04 |
| -6 dB | 9.52e-05 | up to 5.39e-04 |
| -3 dB | 0.00e+00 | up to 3.66e-04 |
| 0 dB | 0.00e+00 | up to 3.66e-04 |
| +3 dB | 0.00e+00 | up to 3.66e-04 |
| +6 dB | 0.00e+00 | up to 3.66e-04 |
| +10 dB | 0.00e+00 | up to 3.66e-04 |

The limit we reached is about 9 dB.
Beside a +10 dB access a second access 9 dB weaker is accepted in 99.0 % of Case 1 and 96.2 % of Case 3 pairs, where the same access alone is always detected, and one 12 dB weaker is guarded in 93 to 94 % of pairs.
On Case 3 its window holds less of its energy than the stronger access leaks at the worst delay, so 3.8 % of the 9 dB pairs are still guarded.
At -12 dB the weaker access is near or below the sensitivity level, and one 3 dB weaker is accepted in 37.5 % (Case 1) and 32.1 % (Case 3) of pairs against 49.6 % and 42.7 % alone.
Of the difference, 6 to 7 points are guarded reports and the rest comes from the stronger code's leakage in the weaker one's floor E, which raises its threshold before the guard.
With the former guard the same pairs gave 44.9 % and 38.1 %.
Beside two accesses the rate on the silent codes, pooled over the codes of each row, is at most 5.7e-4 (2 in 3,500, up to 2.1e-3).
That is a pooled rate, and these rows do not show the rate of any single code below 1e-3.

The guard sums the excesses of the other detected codes, so its limit falls as more codes are detected.
We checked that with three accesses on three codes of one carrier, two equal ones at +10 dB and a third below them, 1,000 trials per row.
These rows and the two below were run at fe98119 with `montecarlo --only` and the row names (`triple-case1+10-3` and so on), seed 20261 and code bank 1.

| profile | third, dB below the two | third accepted | third guarded | third's timing within 1/4 chip | accepted on the five silent codes | pair at the same level |
|---|---|---|---|---|---|---|
| Case 1 | 3 | 100.0 % (99.6 to 100.0) | 0 | 100.0 % | 0 (up to 7.7e-4) | 100.0 % |
| Case 1 | 6 | 99.3 % (98.6 to 99.7) | 7 | 99.9 % | 0 (up to 7.7e-4) | 100.0 % |
| Case 1 | 9 | 7.3 % (5.9 to 9.1) | 927 | 97.3 % | 0 (up to 7.7e-4) | 99.0 % |
| Case 3 | 3 | 100.0 % (99.6 to 100.0) | 0 | 100.0 % | 0 (up to 7.7e-4) | 100.0 % |
| Case 3 | 6 | 99.1 % (98.3 to 99.5) | 9 | 99.2 % | 0 (up to 7.7e-4) | 100.0 % |
| Case 3 | 9 | 5.3 % (4.1 to 6.9) | 947 | 92.5 % | 0 (up to 7.7e-4) | 96.2 % |

Beside two equal accesses the limit is about 3 dB lower than beside one, as the sum predicts.
A third access 9 dB below fares as a second access 12 dB below a single one (7.3 % and 5.6 %).
Four or more accesses were not run.

To check the guard at its bound, we placed one path where its window on another code comes nearest that code's bound.
Over the bank of seed 1 and every delay in steps of 1/8 chip this is code 1 of carrier 1, arriving 28.125 chips after the UpPTS start, whose window on code 7 (from position 0) is 0.0754 of its own smallest window, against a bound of 20 (0.078).
The Case 3 rows put the first of the four paths at the same delay.
We counted the accepted and collided reports on code 7 and the accepted reports on the other six codes.

| profile | access | trials | accepted on code 7 | collided on code 7 | accepted on the other six codes |
|---|---|---|---|---|---|
| one path | +10 dB | 4,000 | 0 (up to 9.6e-4) | 0 | 0 (up to 1.6e-4) |
| one path | +20 dB | 4,000 | 0 (up to 9.6e-4) | 0 | 0 (up to 1.6e-4) |
| one path | +30 dB | 4,000 | 0 (up to 9.6e-4) | 0 | 0 (up to 1.6e-4) |
| Case 3 | +10 dB | 1,000 | 0 (up to 3.8e-3) | 0 | 0 (up to 6.4e-4) |
| Case 3 | +20 dB | 1,000 | 0 (up to 3.8e-3) | 0 | 0 (up to 6.4e-4) |
| Case 3 | +30 dB | 1,000 | 0 (up to 3.8e-3) | 0 | 0 (up to 6.4e-4) |

A ghost at the bound therefore does not clear its limit at these levels, where an idealized estimate with E at the noise level alone gave about 16 % at +10 dB and 35 % at +20 dB.
That estimate leaves out that a strong access leaks at every lag of the other codes, which raises their level L, and so their threshold, in proportion to the access's power.
We have not checked this explanation separately.
Note that the +20 dB access clips at the channelizer output (255) and the +30 dB access also at the 12-bit front end, so those rows show the detector as it clips.
The one-path rows at 4,000 trials are from `--scale 4`, and their chunks include those of the 1,000-trial run.

The guard sees only enabled codes.
We ran the same placement with code 1 of carrier 1 cleared in CODE_ENABLE, 1,000 trials per level (rows `hidden-6` to `hidden+10`, aa42025).
Code 1 then has no report and no excess, and its leakage meets only the plain threshold of the other codes.

| access on the cleared code | accepted on code 7 | collided on code 7 | accepted on the other six codes, per code |
|---|---|---|---|
| -6 dB | 1.6 % (1.0 to 2.6) | 0 | 4.8e-3 (3.4e-3 to 6.9e-3) |
| -3 dB | 18.8 % (16.5 to 21.3) | 6 | 3.7e-2 (3.3e-2 to 4.2e-2) |
| 0 dB | 68.2 % (65.2 to 71.0) | 100 | 0.22 (0.21 to 0.23) |
| +3 dB | 67.8 % (64.8 to 70.6) | 318 | 0.48 (0.47 to 0.50) |
| +10 dB | 13.7 % (11.7 to 16.0) | 863 | 0.52 (0.50 to 0.53) |

From about -6 dB up, an access on a cleared code leaves accepted or collided reports on the other codes far above the false-alarm bar, and each accepted one gets an FPACH.
The host must therefore keep every code that a mobile may send enabled, or accept these ghosts (Detector interface, section Registers).

## Case 2

Case 2 of the 1.28 Mcps TDD profiles has three paths of equal power at 0, 2928 and 12000 ns (0, 3.75 and 15.36 chips).
`montecarlo` runs it as `case2-12` and `case2+10`, lone accesses whose first path is drawn over 0 to 100 chips so that the last path stays inside the window.
The rows are from fe98119 (seed 20261), with MULTIPATH_WINDOW set by `--set multipath_window=` and the +10 dB rows at 32 and 40 run with `--scale 4`.

| access | MULTIPATH_WINDOW | trials | accepted | collided | accepted with timing within 1/4 chip | accepted ghosts on the other codes, per code |
|---|---|---|---|---|---|---|
| -12 dB | 32 | 1,000 | 33.7 % | 11 | 31.5 % | 2.9e-4 (2 in 7,000) |
| -12 dB | 40 | 1,000 | 34.8 % | 0 | 31.6 % | 2.9e-4 (2 in 7,000) |
| +10 dB | 32 | 4,000 | 38.0 % | 2,480 | 0.0 % | 2.5e-3 (71 in 28,000, 2.0e-3 to 3.2e-3) |
| +10 dB | 36 | 1,000 | 99.9 % | 1 | 31.7 % | 2.0e-3 (14 in 7,000) |
| +10 dB | 37 | 1,000 | 100.0 % | 0 | 31.7 % | 2.0e-3 (14 in 7,000) |
| +10 dB | 40 | 4,000 | 100.0 % | 0 | 33.1 % | 2.5e-3 (71 in 28,000) |

At the default of 32 the last path of a strong access counts as a second arrival, and 62 % of lone +10 dB accesses are flagged collided and get no FPACH.
The distance is taken between window starts and p* sits about 2.5 positions before a path's peak, so the window at p* + 32 still holds the whole of the path 30.7 positions later.
From 36 up almost none is flagged, as the spacing of 30.7 positions plus 2.5 plus the two positions of the pulse (35.2) predicts, and 40 leaves a few positions of margin.
We left the default at 32 for this release, so a host that expects Case 2 channels must write 40.

Two more problems showed up that MULTIPATH_WINDOW does not touch.
At -12 dB only about a third of the accesses is accepted, because the 3-chip energy window collects only one of the three equal paths, a third of the power.
The strongest window also often lies on the second or third path, and the edge search starts only two positions before it, so about two thirds of the accepted reports are half a chip or more late, by up to the 15.4 chips of the last path (mean error +47 eighths at +10 dB and 40).
The accepted ghosts beside a +10 dB access, 2.5e-3 per code, come from the paths outside the strongest window, whose leakage the excess does not count (Detector specification, section Resolver).
Case 2 is not a profile of the detection bars, and none of these was fixed.

## Default settings

| register | value | reason |
|---|---|---|
| WINDOW_START | 2118 | A first path at chip 1056 (input sample 4224) comes out of the 19.5-sample channelizer delay at decimated sample 2121.75, so it lands at position 3.75 and its leading edge is inside the window. The latest delay, 120 chips, puts the first path at position 243.75 and the Case 1 echo at 251.25, inside the 256 positions. At W = 141 the latest delay, 133 chips, puts them at 269.75 and 277.25, inside the 282 positions. |
| CHAN_SHIFT | 18 | The filter's noise gain is 31,380 (root of the summed squared taps), so 128 LSB of front-end noise gives 15.3 LSB per rail after the shift. Rounding then costs nothing and a +10 dB access peaks near 150, below the 255 clamp. |
| THRESHOLD | 3264 (12.75) | Set first, for the false-alarm bar. The noise-only rate is a quarter of the bar, so the worst single code, the first report after a reset or rejoin and the ghosts beside a Case 1 or Case 3 access all stay below 1e-3. At 3200 these came to 9.5e-4, 9.2e-4 and 1.1e-3, for a Case 3 detection of 99.35 %. Beside a Case 2 access at +10 dB the ghosts are above 1e-3 even at 3264 (see Case 2). The calibration at W = 141 on the tuning seed kept 3264, because 3200 failed the same checks. |
| ENERGY_WINDOW | 6 (3 chips) | Best detection at equal false alarms in the window sweep below. The sweep at W = 141 shows 5, 6 and 7 level on Case 3 and gives no reason to move. |
| MULTIPATH_WINDOW | 32 (16 chips) | Reset value, not swept. It does not cover the 15.4-chip echo of TDD Case 2, because the distance is taken between window starts and p* sits about 2.5 positions before a path's peak. A lone Case 2 access at +10 dB is flagged collided in 62 % of trials at 32 and in none at 40 (see Case 2). The value was left at 32 for this release. |
| COLLISION_RATIO | 64 (0.25) | A second arrival on one code within 6 dB of the strongest marks a collision. |
| TIMING_FRACTION | 120 (0.47 of the way from E to mpk) | Best Case 3 timing on the tuning seed in the leading-edge study. At W = 141, 136 scores 0.11 points more on the tuning seed and less on the held-out seed, which is within the trial noise, and 120 was kept. |
| TIMING_OFFSET | 31 (3.9 eighths of a chip), the reset value | The mean error of Case 1 and Case 3 at -12 dB on the tuning seed with TIMING_FRACTION 120 and ENERGY_WINDOW 6, rounded to 1/64 chip, at W = 128 and again at W = 141. Those two are not at their reset values (0 and 8), so the reset value of TIMING_OFFSET fits only once the host has written them. With the reset values the noise-free runs read -17.1 (one path), -16.0 (Case 1) and -9.1 (Case 3) eighths, about one to two chips early (fe98119, `--only calibrate-flat,calibrate-case1,calibrate-case3 --set timing_fraction=0 --set energy_window=8`). |
| LEAKAGE_RATIO | 0 | The leakage bound does its work, so the blunt ratio is off. |
| LEAKAGE_BOUND | 14 to 20, computed from the code bank with a margin of 1.0 | The smallest of 0.8, 1.0 and 1.5 that keeps the accepted reports on silent codes below 1e-3 beside two arrivals on one code (see the leakage guard). It was chosen on the recorded seed and checked afterwards with 5,000 pairs on the tuning and held-out seeds. At W = 141 it was chosen again on the tuning seed alone, with the same result. The bounds do not depend on W. |
| NPOS | 2W (282 at W = 141), the reset value | The whole window is searched. The Monte Carlo writes it with the other settings. |
| FLOOR_SHIFT | 3 | An average over about eight subframes. Not swept, because the threshold uses the larger of the floor and the current level, so a step up in noise is covered at once (noise-step row). |
| CENSOR | 1024 (4.0) | Reset value, not swept. |
| BEAMS, weights | 8, unit vectors | Reset values, noncoherent combining. |

## Case 3 timing: the leading-edge attempts

The former estimator took the edge at a fraction of mpk and missed the bar with 94.89 % (94.44 to 95.30 %) at 03ef3ba.
Its three attempts (energy window, fraction sweep, offset at the sensitivity level) all tuned that one estimator and count as one approach.
The record traced the misses to noise on the leading edge of the first path, which holds 53 % of the power on Case 3.

We looked at the profiles of the accepted accesses again, dumped with `montecarlo --dump` and scored with `edge_study`, which runs each estimator in integer arithmetic with its offset taken from the tuning seed.
Three more causes showed up in them.

1. The level is a fraction of mpk, and mpk contains the floor. At -12 dB the floor is about an eighth of the peak on Case 3, so the level sits higher on the first path's edge than intended, where the edge is flatter and the crossing noisier, and it moves with the SNR.
2. The edge spans only two positions (a chip) from the floor to the first path's peak, because the chip pulse's correlation falls to zero one chip out. A straight line through more positions bends across the peak.
3. On Case 3 the later paths often make the strongest window start after the first path's edge. The search started at p*, so it found the first position already above the level and gave T8 = 4 p*, up to half a chip late.

Each attempt below was chosen on the tuning seed (101) and judged on a held-out seed (202) and on a second code bank (bank 2, seed 303) on which nothing was chosen.
All are from `runs/montecarlo/attempts.sh` at 95df4ca, which dumps about 9,900 accepted Case 3 accesses and 9,960 Case 1 accesses per set.

| attempt | estimator | offset (1/64 chip) | Case 3, tuning | Case 3, held out | Case 3, bank 2 | Case 1, tuning | Case 1, held out | Case 1, bank 2 |
|---|---|---|---|---|---|---|---|---|
| former | level 160/256 of mpk, from p* | 27 | 95.11 % (94.67 to 95.52) | 95.28 % (94.84 to 95.68) | 94.99 % (94.54 to 95.40) | 99.73 % (99.61 to 99.81) | 99.74 % (99.62 to 99.82) | 99.65 % (99.51 to 99.75) |
| 4 | level from E at 120, from p*, two positions | 31 | 96.15 % (95.76 to 96.51) | 96.17 % (95.77 to 96.53) | 95.61 % (95.19 to 95.99) | 99.79 % (99.68 to 99.86) | 99.84 % (99.74 to 99.90) | 99.69 % (99.56 to 99.78) |
| 4 | level from E at 120, line over q-2 to q | 34 | 93.88 % (93.39 to 94.34) | 94.05 % (93.57 to 94.50) | 93.50 % (92.99 to 93.97) | 99.22 % (99.02 to 99.37) | 99.31 % (99.12 to 99.45) | 99.14 % (98.93 to 99.30) |
| 4 | level from E at 120, line over q-1 to q+1 | 29 | 91.43 % (90.86 to 91.96) | 91.63 % (91.06 to 92.15) | 91.53 % (90.96 to 92.06) | 91.28 % (90.71 to 91.81) | 90.69 % (90.10 to 91.24) | 90.49 % (89.90 to 91.05) |
| 4 | level from E at 120, line over q-2 to q+1 | 28 | 84.22 % (83.49 to 84.92) | 84.55 % (83.83 to 85.25) | 83.91 % (83.17 to 84.62) | 85.35 % (84.64 to 86.03) | 84.23 % (83.50 to 84.93) | 83.58 % (82.84 to 84.30) |
| 5 | pulse fit over q-2 to q+1 | -1 | 95.04 % (94.60 to 95.45) | 94.74 % (94.28 to 95.16) | 94.82 % (94.37 to 95.24) | 99.93 % (99.86 to 99.97) | 99.98 % (99.93 to 99.99) | 99.95 % (99.88 to 99.98) |
| 5 | pulse fit over q-1 to q+1 | -1 | 95.02 % (94.58 to 95.43) | 94.70 % (94.24 to 95.12) | 94.72 % (94.26 to 95.14) | 99.93 % (99.86 to 99.97) | 99.98 % (99.93 to 99.99) | 99.95 % (99.88 to 99.98) |
| 6 | level from E at 104, from p* - 2 | 34 | 95.83 % (95.42 to 96.21) | 95.75 % (95.34 to 96.13) | 95.21 % (94.78 to 95.62) | 99.74 % (99.62 to 99.82) | 99.81 % (99.70 to 99.88) | 99.65 % (99.51 to 99.75) |
| 6 | level from E at 112, from p* - 2 | 33 | 95.87 % (95.46 to 96.24) | 95.80 % (95.39 to 96.18) | 95.17 % (94.73 to 95.58) | 99.84 % (99.74 to 99.90) | 99.85 % (99.75 to 99.91) | 99.70 % (99.57 to 99.79) |
| 6 | level from E at 120, from p* - 2, chosen | 31 | 96.07 % (95.67 to 96.44) | 96.12 % (95.73 to 96.49) | 95.50 % (95.07 to 95.89) | 99.79 % (99.68 to 99.86) | 99.84 % (99.74 to 99.90) | 99.69 % (99.56 to 99.78) |
| 6 | level from E at 128, from p* - 2 | 30 | 95.97 % (95.57 to 96.34) | 96.04 % (95.64 to 96.41) | 95.44 % (95.01 to 95.83) | 99.83 % (99.73 to 99.89) | 99.85 % (99.75 to 99.91) | 99.73 % (99.61 to 99.81) |
| 6 | level from E at 136, from p* - 2 | 28 | 96.01 % (95.61 to 96.38) | 96.14 % (95.75 to 96.51) | 95.54 % (95.11 to 95.93) | 99.80 % (99.69 to 99.87) | 99.82 % (99.71 to 99.89) | 99.67 % (99.54 to 99.76) |
| 6 | level from E at 144, from p* - 2 | 27 | 95.80 % (95.39 to 96.18) | 95.81 % (95.40 to 96.19) | 95.41 % (94.98 to 95.80) | 99.82 % (99.71 to 99.89) | 99.81 % (99.70 to 99.88) | 99.70 % (99.57 to 99.79) |

Attempt 4, the level from the floor, addresses the first cause.
The level becomes 256 E + f (mpk - E), so the fraction f is measured from E, and it gained a point on every set with the two-point interpolation.
Fitting a least-squares line over three or four positions around the crossing made it worse (down to 84 %), because of the second cause.

Attempt 5 fits the chip pulse's known shape, the square of the transmit pulse through the channel filter sampled at half-chip spacing, to the front of the strongest window, with amplitude and delay free, over three or four positions.
It is the best on Case 1 (99.9 %) but stays at 94.7 to 95.0 % on Case 3, because the second path, one chip later, fills the positions past the first peak and pulls the fitted delay late.
It would also cost a table of the pulse and a search over 64 delays per code in the resolver.

Attempt 6 starts the search two positions before the window, which addresses the third cause, and interpolates to 1/64 chip so that TIMING_OFFSET adds no second rounding.
The table does not show a gain from the earlier start, though.
Attempt 4 searched from p* with the same level and fraction and scored 96.15, 96.17 and 95.61 % on Case 3, against 96.07, 96.12 and 95.50 % for the chosen search, with Case 1 the same to the digit.
The differences are well inside the intervals, so the choice of p* - 2 rests on the third cause seen in the dumped profiles and not on these scores.
With the level from the floor it is the chosen estimator, at TIMING_FRACTION 120, the best of the six fractions on the tuning seed.
An extrapolation of the two-point line before the window, without the earlier search start, scores within 0.1 points of it on all three sets.
We kept the search, because it reads only positions of the profile and never needs a signed crossing.

The chosen estimator costs one serial multiply (16 cycles), the edge pass over EW + 3 positions and at most 32 interpolation steps per detected code, about 60 cycles more than before.

## Near-far: the leakage guard

The former guard marked a detected code as guarded when its s_max was below LEAKAGE_RATIO / 256 of the carrier's strongest (80, a limit of 5.0 dB).
A second access 6 dB or more below a +10 dB access was therefore lost, while the same access alone was always detected:

| weaker, dB below +10 dB | Case 1, weaker accepted | Case 1, guarded | Case 3, weaker accepted | Case 3, guarded | lone access at that level |
|---|---|---|---|---|---|
| 0 | 100.0 % | 0 | 100.0 % | 0 | 100 % |
| 3 | 100.0 % | 0 | 100.0 % | 0 | 100 % |
| 5 | 79.4 % | 200 | 72.1 % | 270 | 100 % |
| 6 | 5.8 % | 941 | 8.6 % | 914 | 100 % |
| 9 | 0.0 % | 1000 | 0.0 % | 1000 | 100 % |
| 12 | 0.0 % | 1000 | 0.0 % | 1000 | 100 % |

These are 1,000 pairs per row (seed 20261) with the model of de4a1fa and the near-far runs of 02a1afc's `montecarlo`, which is the former guard as `--set leakage_ratio=80 --set leakage_margin=0` gives it at the head.

The cause is that the guard compared powers, while leakage is a property of each pair of codes, and the ratio had been set to cover the noise in the ghost's own window as well as the leakage.
The cross-correlation of the bank's codes leaves at most 0.055 to 0.078 of a path's window on another code, which is the bound that LEAKAGE_BOUND now carries, times a margin, computed by the host from its own code bank.
A ghost is noise plus leakage, so the guard now adds the leakage bound to the threshold instead of comparing powers.
A code is guarded when it would not be detected with LEAKAGE_BOUND times the other codes' excess over their thresholds added to its own threshold (Detector specification, section Resolver).

We reached that rule in five steps.
Steps 1 and 2 were measured on the near-far trials of the tuning seed (101), and steps 3 to 5 in full runs on the recorded seed.

1. Bound times the strongest other s_max (02a1afc, margin 1.0 and 1.5). The ghosts were gone, but the weaker access came out collided instead of guarded, in 65 to 78 % of trials at 9 dB below +10 dB, because the strong code's leakage peaks on its profile cleared the plain threshold as a second window. A margin of 1.5 also guarded 40 to 50 % of accesses 9 dB down, so the margin stays at 1.0.
2. The second window held to the same raised limit. At +10 dB an access 9 dB down was then accepted in 97 to 99 % of trials, but two accesses at -12 dB lost 5 points, because the limit rose by 6 % of an s_max that is itself barely above the threshold.
3. The leakage counted from the other code's excess over its own threshold instead of its s_max (66221ee). Two accesses at -12 dB then lose less than a point.
4. The excesses summed over the other codes instead of their largest (bab4caa). At 66221ee two equal accesses at +10 dB left accepted ghosts on the silent codes at 1.0e-3 (6 in 6,000 on both profiles), and at bab4caa none, because their leakage adds up on the same code.
5. A margin of 0.8, tried and withdrawn (fd81437). At 1.0 the full run at bab4caa still guarded 3.8 % of the Case 3 accesses 9 dB below a +10 dB access, whose window on Case 3 holds less of their energy than the worst-case leakage assumes. At 0.8 the full run kept 99.7 % of them, but two arrivals on one code at +10 dB left accepted reports on the silent codes at 1.4e-3 (Case 1) and 2.0e-3 (Case 3), against 2.9e-4 and 5.7e-4 at 1.0. The bound covers the strongest window of each code, and a second arrival of the same code leaks as much again.

Step 2 was measured with a variant of the guard that was not committed, so its figures are given in words only.
The margins below are the margin runs of `attempts.sh` on the tuning seed, made at b1aecdf, whose model is that of the head, with 1,500 single accesses per level for the ghosts and 1,000 pairs per row.

| margin | bounds | accepted ghosts beside one access, worst level | Case 1, 9 dB below +10 dB | Case 3, 9 dB below +10 dB | Case 3, 12 dB below +10 dB | Case 1, two at -12 dB | Case 3, two at -12 dB | Case 3, 3 dB below -12 dB |
|---|---|---|---|---|---|---|---|---|
| 0.8 | 11 to 16 | 2.9e-04 (+10 dB) | 100.0 % | 99.7 % | 15.5 % | 99.0 % | 98.3 % | 33.4 % |
| 1.0 | 14 to 20 | 9.5e-05 (-9 dB) | 98.1 % | 97.2 % | 4.7 % | 98.9 % | 98.2 % | 32.4 % |
| 1.5 | 21 to 29 | 9.5e-05 (-9 dB) | 54.2 % | 48.3 % | 0.4 % | 98.7 % | 97.9 % | 29.7 % |

Beside two arrivals on one code, which the tuning runs do not place, the margin of 0.8 failed as described in step 5.

Steps 3 to 5 were decided in full runs on the recorded seed, whose figures are the ones reported above, and on thin counts.
At a margin of 1.0 the two-arrival rows at +10 dB had 1 and 2 accepted reports in 3,500 silent code-subframes, with upper bounds of 1.6e-3 and 2.1e-3, so they did not show the rate below 1e-3 by this record's own rule.
The 0.8 rows (5 and 7 reports) overlapped them.
We therefore ran the two rows (two arrivals on one code at +10 dB, 0 dB apart) again with 5,000 pairs, 35,000 silent code-subframes each, first on the tuning seed and then on the held-out seed.
These are from fe98119 (`--seed 101` or `202`, `--scale 10`, `--set leakage_margin=`), pooled over the seven silent codes.

| margin | seed | Case 1, accepted on silent codes | Case 3, accepted on silent codes |
|---|---|---|---|
| 0.8 | 101 | 3.66e-3 (128), 3.08e-3 to 4.35e-3 | 2.06e-3 (72), 1.63e-3 to 2.59e-3 |
| 1.0 | 101 | 7.43e-4 (26), 5.07e-4 to 1.09e-3 | 2.57e-4 (9), 1.35e-4 to 4.89e-4 |
| 0.8 | 202 | 3.40e-3 (119), 2.84e-3 to 4.07e-3 | 2.00e-3 (70), 1.58e-3 to 2.53e-3 |
| 1.0 | 202 | 6.00e-4 (21), 3.92e-4 to 9.17e-4 | 2.86e-4 (10), 1.55e-4 to 5.26e-4 |

The intervals of the two margins no longer overlap, and 1.0 stays.
Its Case 1 rate is below 1e-3 on both seeds, but the upper bound on the tuning seed reaches 1.09e-3, so the bar is shown by the interval only on the held-out seed.
No per-code rate was taken for these rows.

## Earlier history

The first settings (ENERGY_WINDOW 8, TIMING_FRACTION 128 of mpk, THRESHOLD 4352, LEAKAGE_RATIO 40) missed both detection bars.
The threshold was far above what the false-alarm bar needs, and eight positions collect more noise than Case 3 energy.
We then set the threshold from a sweep over the metric and level taps, which gives the false-alarm and detection rates of every threshold in one run, and swept the energy window at equal false alarms.
The table below is from 05e23a9, at the threshold on the 64-step grid whose noise-only rate is nearest 3.5e-4, from 3,000 noise subframes and 1,500 accesses per profile at -12 dB, with collision, guard and timing ignored.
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

The former estimator's fraction sweep (05e23a9 and 15f101f) had a flat optimum from 160 to 192 of mpk at about 93.5 % on Case 3, and taking its offset at -12 dB instead of noise-free brought the recorded figure to 94.89 %.
Under the former guard one strong access made the other seven codes of its carrier report collided from 0 dB up, 0.50 per code at +10 dB, which dc91515 fixed by guarding collided codes too.
The leakage bound now covers that case, because a ghost's second window must clear the same raised limit.

## Not run

- At W = 128, the window sweep of `attempts.sh` with the new noise count. The table is from 05e23a9. At W = 141 it was run on the tuning seed.
- A fresh-clone run of `make montecarlo`, at either W, and a full run at W = 141 on any seed but the recorded one.
- A full run at W = 128 with the rows added since bab4caa.
- At W = 141, the `guard` step of `attempts.sh` (the former guard), and the three-access, placement, cleared-code and Case 2 rows on any seed but the recorded one.
- Collisions on one code beside a stronger access on another code.
- The level taps beside three to six strong accesses, and ghost counts there large enough to bound the rate below 1e-3.
- Noise steps shorter than 16 subframes or smaller than 6 dB, runs of two or three strong accesses, and the floor jump with FLOOR_MODE 0. The taps show a margin for them (every floor more than 4/3 above the level jumps), but no row measures them.
- The rows after a noise step and after four strong accesses on any seed but the tuning and recorded seeds, and the level taps of the Case 3 rows (only Case 1 rows were dumped).
- FLOOR_FALL above 192 on the event rows. The rule of the calibration excluded 208 and up before they were run.
- Any RTL run. These figures are the model's.
- Coherent or mixed beams, frequency offsets and Doppler. Case 2 was run only for the rows in its own section.
- Other front-end levels than 128 LSB. The second code bank was run for the timing study only.
- The rejoin case with a single beam. Only B = 8 was run.
