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
The regressions at COLS = 2 and 1, the CI cases and the planted load ran at commit 21a398c.
Commit 10ced99 then wrote the event time as a part-select of the cycle count, the same function with 40 fewer LUTs in ``uad_trace`` alone, and the COLS = 4 regression, every full load, the trace event and lane cases at COLS = 2 and 1 (trace_probe_events, trace_event_time_held, trace_probe_lanes, all passing) and synthesis ran again there with the figures below.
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
     - 62 of 62 cases pass (6 min 30 s with four at a time, ``TB_JOBS=4``)
   * - COLS = 2
     - ``make tb-short-cols2 TB_JOBS=5``
     - 60 of 62 pass (8 min 5 s), relock_across_start and watch_subframe_start miss (below)
   * - COLS = 1
     - ``make tb-short-cols1 TB_JOBS=5``
     - 58 of 62 pass (11 min 34 s with the build), relock_across_start, watch_subframe_start, watch_processing and trace_probe_full_window miss (below)
   * - COLS = 2
     - ``make tb-ci-cols2`` (a CI step)
     - basic, collided, collect_boundary, trace_probe_lanes and trace_probe_events pass, 48 s from an empty build folder with the build
   * - COLS = 4
     - ``make tb-full``
     - 216,627 correlation cycles of 225,280 (76.9 %), reports complete 230,042 cycles after the UpPTS end (limit 281,600), 17 s
   * - COLS = 2
     - ``make tb-full-cols2``
     - 433,187 of 450,560 (76.9 %), reports 451,458 cycles after the UpPTS end (limit 563,200), 17 s
   * - COLS = 1
     - ``make tb-full-cols1``
     - 866,331 of 901,120 (76.9 %), reports 898,431 cycles after the UpPTS end (limit 1,126,400), 25 s
   * - COLS = 4
     - ``make synth``
     - passes: 50,948 LUTs, 32,135 flops, 61 block RAMs and 98 MULT18X18D, against 51,025 LUTs and the same flops, block RAMs and multipliers at eee73cc (the sequencer alone synthesizes to the same 219 LUTs and 433 flops before and after)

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

Misses at COLS = 2 and 1
------------------------

Four short cases miss an expectation that was set for the timing at 56.32 MHz.
In each of them the RTL and the model agree on every report and register read, and the cases stay in the regression as they are.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - case
     - COLS
     - cause
   * - relock_across_start
     - 2 and 1
     - The case places a subframe start a few word slots between the relocks of two links of group A. Which links lock before the start depends on the bit phase at which each receiver leaves its reset, and that release passes through the core clock, so other links lock on each side and SEQ 4 reads mask 0xFC (COLS = 2) and 0xF3 (COLS = 1) against the case's 0xF2. With the mask expectations taken out, a copy of the case outside the repository ran to SEQ 8 bit exact at both settings.
   * - watch_subframe_start
     - 2 and 1
     - The case needs 10 reads within 300 ns before the core's subframe start and gets 5 (14 at COLS = 4), because the core takes the start sooner after the link's start word at a faster clock.
   * - watch_processing
     - 1
     - The case needs 1,000 reads during processing and gets 721. With one column only the groups of the two enabled codes are correlated, so processing lasts half as long as at COLS = 4.
   * - trace_probe_full_window
     - 1
     - The post-trigger lengths assume four codes per group (9,024 lane records per subframe). At COLS = 1 only the two enabled codes are correlated (4,512 records, all of SEQ 2 present and bit exact), the first capture ends later, the second capture's trigger subframe (SEQ 4) has passed when it is armed, and the case reaches its time limit, also with the limit raised to 60 ms.

Not run
-------

Nothing is timed at the silicon clocks.
The FPGA image, its synthesis, place and route and timing stay at COLS = 4 and 56.32 MHz, and no unit has been synthesized or timed at COLS = 2 or 1.
The clock crossings of the FPGA, whose bounds are given in core cycles or core periods at 56.32 MHz, have not been bounded for 112.64 or 225.28 MHz, and the report clock (the core clock divided by two) runs at 56.32 or 112.64 MHz there.
Line coverage, the four-state run, the netlist smoke run, the 100 ms raw trace and the planted-bug runs were made at COLS = 4 only.
Of the unit benches, the correlator array, combiner and resolver run COLS = 1, 2, 4 and 8 (the correlator at 44 cycles per chip), and the channelizer, link, register file, USB and trace benches run at 44 cycles per chip, some also at 40, and never at 88 or 176.
The detection figures come from the bit-exact model at COLS = 4, and the Monte Carlo was not run at the other lane counts.
