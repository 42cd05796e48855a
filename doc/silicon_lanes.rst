Silicon lane counts
===================

The silicon takes the same RTL as the FPGA (``uad_core`` with the generic technology wrappers) and builds it with fewer correlator lanes at a higher core clock.
Three parameters of ``uad_core`` set this, and nothing else in the core changes with them.
The FPGA image keeps COLS = 4 at 56.32 MHz, and the settings for silicon are COLS = 2 or COLS = 1.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - parameter
     - meaning
     - FPGA
     - silicon
   * - COLS
     - code columns of the correlator array, LANES = 8 x COLS, one pass covers COLS codes
     - 4 (32 lanes)
     - 2 (16 lanes) or 1 (8 lanes)
   * - W
     - search window in chips, 2W half-chip positions
     - 141
     - 141
   * - CHIP_CYCLES
     - core cycles per chip, so the core clock is 1.28 MHz x CHIP_CYCLES
     - 44 (56.32 MHz)
     - 88 (112.64 MHz) or 176 (225.28 MHz)

Load and clock
--------------

The core clock follows from the correlation load.
A pass correlates one position of one carrier against the COLS codes of one code group on all eight antennas, and takes 128 cycles plus at most one cycle at its boundary.
A subframe needs

   passes = 3 carriers x 2W positions x 8 / COLS code groups

and the passes, at 129 cycles each, must fit in 80 % of a subframe of 6400 chips, or 0.8 x 6400 x CHIP_CYCLES cycles.
At COLS = 2 and W = 141, for example, that is 3 x 282 x 4 = 3,384 passes, or 436,536 cycles, against 450,560 at CHIP_CYCLES = 88.
The smallest CHIP_CYCLES that fits is 86 at COLS = 2 and 171 at COLS = 1, and the channelizer's multiplier schedule wants a multiple of 4 (a whole number of cycles per 5.12 MS/s input sample).
We run 88 and 176, which double the FPGA clock per halving of COLS, so the load stays at 76.9 % of the subframe, and the trace event time keeps its 17.76 ns tick.
``uad_core`` refuses to elaborate when the passes at 129 cycles do not fit.
The specification, section Rates and the core clock, gives the load at each lane count and every figure that the RTL counts in core cycles.

Every counter and field that holds core cycles is sized from CHIP_CYCLES or counts a fixed unit of time.
The sequencer's holdoff and collection counters take their widths from the holdoff (2.5 ms) and the collection time (50 us) in cycles, the clock watches count 1.25 us and 5 us in cycles, the report deadline, h2, h3 and TRACE_TRIG_SAMPLE are 32-bit cycle counts, and the link event time in the trace counts ticks of CHIP_CYCLES / 44 cycles.
The register map, the report table and the trace record layout are the same at every lane count, and the Detector interface document gives the cycle figures that change.
PARAMS reads LANES = 16 or 8.

What was run
------------

Each simulation below runs the RTL on the top-level testbench, bit for bit against the model.
The planted load ran at commit 21a398c.
Commit 10ced99 then wrote the event time as a part-select of the cycle count, the same function with 40 fewer LUTs in ``uad_trace`` alone, and every full load and synthesis ran again there with the figures below.

The short regressions ran at commit eb1bfff, after the cases timed against the core clock were changed (below).
At that commit the model already holds the busy-cell resolver and its new settings, whose RTL is not merged yet, so the tree as committed fails at every setting on cases that the lane count does not touch.
Of its 69 short cases, 21 stop at the first level tap whose floor differs from the model's (22 at COLS = 1, where trace_probe_metrics runs on into SEQ 3), and 9 at a write to a setting that the RTL does not have yet (the six busy cases, release2_guard, frames_group_stop and frames_multipath).
We therefore ran the regressions twice: on the tree as committed, and on the same tree with the model of 10ced99 (release 2.0's resolver, which the RTL still has) in place of ``model/``, ``mk/model.mk`` and ``mk/montecarlo.mk``, built outside the repository.
The second run is the one that judges the lane counts.
The testbench takes the setting as ``TB_COLS``, ``TB_W`` and ``TB_CHIP_CYCLES`` (``make tb-short TB_COLS=2 TB_CHIP_CYCLES=88``), and the targets below set them.
Each setting builds in its own folder.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - setting
     - command
     - result
   * - all three
     - ``make lint``
     - the core lints clean at COLS = 4, 2 and 1
   * - COLS = 4
     - ``make tb-short TB_JOBS=4``
     - 81 of 81 bit exact (CI dry run of 3a9a829, the release 4.1 RTL)
   * - COLS = 2
     - ``make tb-short-cols2 TB_JOBS=4``
     - 80 of 81 in the release 4.1 run at 40cdbd8, where the clock watch check of group_clock_stop_sweep counted a word offered before a clock stop; the case passes alone at 3a9a829 with the check counting from the second edge
   * - COLS = 1
     - ``make tb-short-cols1 TB_JOBS=4``
     - 80 of 81 in the release 4.1 run, the same case as at COLS = 2, which passes alone at 3a9a829
   * - COLS = 2
     - ``make tb-ci-cols2 TB_JOBS=4`` (a CI step)
     - all 5 pass (306 s in the CI dry run of 3a9a829, beside other runs)
   * - COLS = 4
     - ``make tb-full``
     - 216,627 correlation cycles of 225,280 (76.9 %); with the 1,539-cycle copy of the 64-bit pair-bound store, 218,126 cycles from the collection end to the last pass (77.5 %) and reports 231,974 cycles after the UpPTS end (limit 281,600), release 4.1 run at 40cdbd8 (the same figures as release 4.0)
   * - COLS = 2
     - ``make tb-full-cols2``
     - 433,187 of 450,560 (76.9 %); with the copy 434,702 from the collection end (77.2 %), reports 453,098 cycles after the UpPTS end (limit 563,200), release 4.1 run
   * - COLS = 1
     - ``make tb-full-cols1``
     - 866,331 of 901,120 (76.9 %); with the copy 867,854 from the collection end (77.0 %), reports 899,783 cycles after the UpPTS end (limit 1,126,400), release 4.1 run
   * - COLS = 4
     - ``make synth``
     - passes: 52,129 LUTs, 32,931 flops, 73 block RAMs and 98 MULT18X18D (release 4.1 run; 52,038 LUTs in release 4.0), against 55,079 LUTs, 34,600 flops and 92 block RAMs in release 3.0; before the busy-cell resolver, 50,948 LUTs at 10ced99 against 51,025 at eee73cc (the sequencer alone synthesizes to the same 219 LUTs and 433 flops before and after)

The full-load check in the testbench expects 3 x 2W x 8 / COLS passes of 128 taps, so a run that drops a code group fails it.
We saw it fail at every setting on a copy of the full_load case, kept outside the repository, that also writes CODE_ENABLE1 with one code group of carrier 1 cleared (0x0F at COLS = 4, 0x3F at COLS = 2, 0x7F at COLS = 1).
The model and the RTL agree on such a run, and only the load check catches it.

.. list-table::
   :header-rows: 1

   * - setting
     - passes correlated
     - correlation cycles
     - full-load taps
     - result
   * - COLS = 4
     - 1,410 of 1,692
     - 180,531
     - 216,576
     - fails, fewer correlation cycles than the full load's taps
   * - COLS = 2
     - 3,102 of 3,384
     - 397,091
     - 433,152
     - fails, the same
   * - COLS = 1
     - 6,486 of 6,768
     - 830,235
     - 866,304
     - fails, the same

Against the check of release 2.0, which expected two code groups (216,576 taps) at every setting, the COLS = 1 run would have passed.

Cases timed against the core clock
----------------------------------

Four short cases were first written at 56.32 MHz with a stimulus or a count that moved with the core clock, and they missed at COLS = 2 or 1 while the RTL and the model agreed on every report and read.
Each now keeps its intent at every lane count, with the same threshold as before.
In the regressions with the model of 10ced99, watch_processing had 1,769, 1,520 and 1,421 reads during processing at COLS = 4, 2 and 1 (1,000 needed), watch_subframe_start 17, 13 and 13 reads within 300 ns before a start (10 needed), and trace_probe_full_window stored every record of SEQ 2 and SEQ 4 at all three.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - case
     - what moved with the clock
     - change
   * - watch_processing
     - The case needs 1,000 reads during processing. It enabled codes 0 and 3, which share one group at COLS = 4, so the whole group was correlated, while COLS = 1 correlates only the two enabled codes, and processing took half as long (721 reads).
     - CODE_ENABLE1 is 0x0F, the whole first group. Every setting then makes 4 / COLS passes of COLS codes per position at 44 x 4 / COLS cycles per chip, so processing takes the same time.
   * - trace_probe_full_window
     - The same. Its post-trigger lengths hold 9,024 lane and 1,128 metric records per subframe, four codes, while COLS = 1 gave 4,512 lane records, so the first capture ended late and the trigger subframe of the second had passed when it was armed.
     - CODE_ENABLE1 is 0x0F, so every setting correlates the same four codes and the records fill the same blocks.
   * - watch_subframe_start
     - The host keeps at most four rounds of reads outstanding, so the reads come in bursts about 70 ns apart (six at COLS = 4, four at COLS = 2 and 1), and 1.2 to 1.8 us from one burst to the next while the replies return. The reads began 12 samples before the SF, so those near the start came from the second or third burst, whose time depends on the reply latency. The ten steps of 90 ns cover less than one burst period, and only 5 reads landed within 300 ns before a start at COLS = 2 and 1.
     - The reads begin 3 samples before the SF. The first burst, whose time from the host's send hardly depends on the clock, then sweeps across the core's start from about 650 ns before it to 150 ns after it at every setting.
   * - relock_across_start
     - Which links lock before the start depends on the bit at which each receiver leaves its reset. The release follows the host's write or the clock watch through a few core cycles, and each link clock that it moves changes a receiver's search by two bits, or 32 word slots. Each setting therefore locks the links in another order around the start, and group B's relock at its first placement came entirely after the start at COLS = 2 and 1.
     - The case gives the links that rejoin (``join=0x0F`` and ``0xF0``), and the testbench adds to the mask those whose lock word came before the SF word of the start, which makes them PENDING there and FRAMED one subframe earlier. It fails when the start does not split the relock or a lock word lies less than 2 slots from the SF word. Group B's clock stop comes 70 samples earlier, where its relock straddles the start at all three settings.

The lock words of relock_across_start, in word slots from the SF word of the start that they straddle, and the masks that follow:

.. list-table::
   :header-rows: 1

   * - setting
     - group A (SEQ 3)
     - SEQ 4 mask
     - group B (SEQ 6)
     - SEQ 7 mask
   * - COLS = 4
     - -6, +9, +252, +268
     - 0xF2
     - -117, -101, +189, +334
     - 0x3F
   * - COLS = 2
     - -38, -22, +217, +233
     - 0xFC
     - -51, +13, +28, +315
     - 0x4F
   * - COLS = 1
     - -199, -183, +57, +76
     - 0xF3
     - -132, +13, +76, +91
     - 0x8F

A lock only a few slots from the SF word, as group A has at COLS = 4, is reached at one setting only, because the placement cannot hold the release on one link clock across core clocks.
At its first placement group B locked 13 slots before and 3 slots after the SF word at COLS = 4, and that case is no longer run.

Each case was seen to fail on a fault of the kind it was written for, planted in a copy of the RTL kept outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - case and setting
     - fault
     - first failure
   * - watch_subframe_start, COLS = 4 and 2
     - SEQ read one cycle after it changes
     - ``usb: watch read read 0x00000008, model 0x00000009`` at the start of SEQ 9
   * - watch_processing, COLS = 1
     - report slot not cleared at the processing start
     - ``usb: watch read read 0x00000002, model 0x00000000`` during the processing of SEQ 4
   * - trace_probe_full_window, COLS = 1
     - lane record position cut to 8 bits
     - lane record 2048 differs from the model's
   * - relock_across_start, COLS = 1
     - a rejoining antenna FRAMED at its first SF
     - lane results of SEQ 3 differ from the model's

The new check of relock_across_start failed on group B's first placement at COLS = 2 and 1 (``the start of SEQ 6 does not split the relock of antennas 0xf0``) and on a placement 7 samples earlier still at COLS = 1 (``antenna 6 locked 0 slots from the SF word of SEQ 6, too close to tell the order``).

Not run
-------

Nothing is timed at the silicon clocks.
The FPGA image, its synthesis, place and route and timing stay at COLS = 4 and 56.32 MHz, and no unit has been synthesized or timed at COLS = 2 or 1.
The clock crossings of the FPGA, whose bounds are given in core cycles or core periods at 56.32 MHz, have not been bounded for 112.64 or 225.28 MHz, and the report clock (the core clock divided by two) runs at 56.32 or 112.64 MHz there.
Line coverage, the four-state run, the netlist smoke run, the 100 ms raw trace and the planted-bug runs were made at COLS = 4 only.
Of the unit benches, the correlator array, combiner and resolver run COLS = 1, 2, 4 and 8 (the correlator at 44 cycles per chip), and the channelizer, link, register file, USB and trace benches run at 44 cycles per chip, some also at 40, and never at 88 or 176.
The detection figures come from the bit-exact model at COLS = 4, and the Monte Carlo was not run at the other lane counts.
The largest backward move of WINDOW_START (2,500 samples) is derived from the schedule at COLS = 4 only. At COLS = 2 and 1 a move of 2,600 samples spoils carrier 2's positions from 250 and 184 on, against 262 at COLS = 4 (window_move_beyond), and a move of 2,500 samples held in one run at each setting.
