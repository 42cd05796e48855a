Uplink access detector specification
====================================

The detector takes eight antennas of 5.12 MS/s I/Q from the radio front end, splits out the three TD-SCDMA carriers, captures each carrier's UpPTS search window and correlates it against up to eight SYNC-UL codes per carrier on every antenna.
The antennas are combined into one delay profile per code, the profile is thresholded against a running noise floor, collisions are resolved, and the timing and power of every accepted code go to a report table that the host reads for the FPACH reply.
A host on a USB FIFO bridge writes the code banks, weights and thresholds and reads reports and traces.

This document gives every number and rule that verification needs.
The register map, the pins and the packet formats are in the Detector interface document.
The bit-exact model (``model/``) implements exactly the rules given here, and the RTL must match it bit for bit.

Rates and the core clock
------------------------

A subframe is 5 ms, or 6400 chips at 1.28 Mcps.
UpPTS occupies chips 1056 to 1215 (128 chips of SYNC-UL and 32 of guard).
We search W = 141 chip positions at half-chip spacing, so there are P = 2W = 282 positions, and a window holds W + 128 = 269 chips, or NWIN = 2W + 256 = 538 samples at two samples per chip.
W is a parameter of the core.
The FPGA top and the top-level testbench use W = 141, and the unit tests also run W = 128, the window of release 1.0.

The correlation load per subframe is

   3 carriers x 8 antennas x 8 codes x 282 positions x 128 taps = 6,930,432 complex taps.

A lane does one complex tap per cycle, and a pass takes 128 cycles for one position of one carrier and the COLS codes of one code group on all eight antennas.
With 32 lanes there are two code groups, and the load is

   3 carriers x 282 positions x 2 code groups x 128 taps = 216,576 cycles in 1,692 passes.

The core clock must be a chip-rate multiple near 50 MHz, and the whole load must fit in 80 % of a subframe, counted from the first tap to the last combined output.
We also want a whole number of core cycles per 5.12 MS/s input sample for the channelizer's multiplier schedule, which needs a multiple of four times the chip rate.

.. list-table::
   :header-rows: 1

   * - core clock
     - multiple of the chip rate
     - cycles per input sample
     - cycles per subframe (80 %)
     - 32-lane load at W = 141
   * - 51.2 MHz
     - 40
     - 10
     - 256,000 (204,800)
     - too slow
   * - 53.76 MHz
     - 42
     - 10.5
     - 268,800 (215,040)
     - too slow
   * - 55.04 MHz
     - 43
     - 10.75
     - 275,200 (220,160)
     - 78.7 %, not a whole number of cycles per sample
   * - 56.32 MHz
     - 44
     - 11
     - 281,600 (225,280)
     - 76.9 %
   * - 57.6 MHz
     - 45
     - 11.25
     - 288,000 (230,400)
     - 75.2 %, not a whole number of cycles per sample

We use 56.32 MHz, the next multiple of four times the chip rate after 51.2 MHz, so a chip is 44 cycles and an input sample is 11 cycles.
57.6 MHz is not used, because an input sample would last 11.25 cycles.
The budget of 225,280 cycles leaves 8,704 cycles above the load.
The pass boundaries cost at most one cycle each (1,692 cycles), which leaves 7,012 cycles for the pipeline fill.
``uad_core`` refuses to elaborate when its passes at 129 cycles each do not fit in 80 % of a subframe (218,268 of 225,280 cycles here).
The full-load run at W = 141 (``make tb-full`` at cd0e02b) took 216,627 cycles from the array start to the last metric, 51 cycles above the load and 76.9 % of the subframe.
Release 1.0 ran W = 128 (256 positions, 196,608 cycles in 1,536 passes) at 51.2 MHz, and its full-load run took 196,659 cycles (``make tb-full`` in the release run, ``make full`` at 07d9726).
Every unit is timed alone at 75.1 MHz, a third above 56.32 MHz.

The core parameter CHIP_CYCLES is the number of core cycles per chip (44 at 56.32 MHz, 40 at 51.2 MHz).
Every figure that the RTL counts in core cycles (the holdoff, the collection time, the report deadline and the two clock-loss limits) is derived from it rather than fixed, so the rules below are stated as times, and the cycle counts are given at 56.32 MHz with the 51.2 MHz value where the unit tests use it.
A core clock period is 17.76 ns.

Silicon will run the same RTL faster with fewer lanes.
The lane count is LANES = 8 x COLS with COLS = 1, 2, 4 or 8 code columns, and a pass covers COLS codes.
The prototype has COLS = 4, and silicon is planned with COLS = 2 or 1.
With COLS columns there are 8 / COLS code groups, so the load is

   passes = 3 carriers x 2W positions x 8 / COLS code groups,

each pass 128 cycles plus at most one boundary cycle, and it must fit in 80 % of a subframe, 0.8 x 6400 x CHIP_CYCLES cycles.
Halving COLS doubles the passes, so CHIP_CYCLES doubles with it (44 x 4 / COLS) and the load stays at 76.9 % of the subframe.

.. list-table::
   :header-rows: 1

   * - COLS
     - lanes
     - CHIP_CYCLES
     - core clock
     - passes at W = 141
     - load, with the boundaries
     - 80 % of a subframe
   * - 4
     - 32
     - 44
     - 56.32 MHz
     - 1,692
     - 216,576 (218,268)
     - 225,280
   * - 2
     - 16
     - 88
     - 112.64 MHz
     - 3,384
     - 433,152 (436,536)
     - 450,560
   * - 1
     - 8
     - 176
     - 225.28 MHz
     - 6,768
     - 866,304 (873,072)
     - 901,120

The full-load runs at COLS = 2 and 1 (``make tb-full-cols2`` and ``make tb-full-cols1`` at 21a398c) took 433,187 and 866,331 cycles from the array start to the last metric, 35 and 27 cycles above the load.
These are simulation figures of the RTL, and the FPGA image stays at COLS = 4.

Every counter and field that holds core cycles is sized from CHIP_CYCLES, or counts a fixed unit of time, so the core elaborates and keeps its times at every lane count.

.. list-table::
   :header-rows: 1

   * - figure
     - time
     - 44 cycles per chip
     - 88
     - 176
     - held in
   * - holdoff
     - 2.5 ms
     - 140,800
     - 281,600
     - 563,200
     - counter of 18, 19 and 20 bits (clog2 of the holdoff)
   * - collection time
     - 50 us
     - 2,816
     - 5,632
     - 11,264
     - counter of 12, 13 and 14 bits
   * - report deadline from the subframe start
     - chip 7616
     - 335,104
     - 670,208
     - 1,340,416
     - 32-bit cycle differences, as are h2, h3 and TRACE_TRIG_SAMPLE
   * - link clock loss
     - 1.25 us
     - 71
     - 141
     - 282
     - clock watch counter of clog2(limit + 1) bits
   * - USB clock loss
     - 5 us
     - 282
     - 564
     - 1,127
     - the same
   * - trace event time tick
     - 17.76 ns
     - 1
     - 2
     - 4
     - 19-bit field, 9.31 ms
   * - shortest host register read
     - 250 ns
     - 14.08
     - 28.16
     - 56.32
     - not counted

The trace event time counts ticks of 2^s cycles with s = clog2(ceil(CHIP_CYCLES / 44)), so its record layout is the same at every lane count.
The tick is one cycle at 40 and 44 cycles per chip, and 17.76 ns wherever CHIP_CYCLES is 44 times a power of two.
A 19-bit count of core cycles would hold at 4.65 ms at 112.64 MHz and at 2.33 ms at 225.28 MHz, short of a subframe.

Clocks
------

The six clocks, their sources, frequencies and PLL settings, the domains they feed and the PLL plan of the 56.32 MHz core clock are given in the Clock and reset plan, section Clocks.

Report clock
~~~~~~~~~~~~

The report table runs on the report clock, which is the core clock divided by two (28.16 MHz, or 25.6 MHz at 51.2 MHz) by the clock divider wrapper ``tech_clock_divider``.
Everything else stays on the core clock.
We chose the table because its traffic is light and its boundary is narrow.
The resolver writes at most 24 entries and one header per subframe, and the host can read no faster than one register every 15 USB clocks (a 3-byte command at one byte per clock and a 6-byte reply at one byte every two clocks), which is 250 ns or 14.08 core cycles.
The boundary is one write port, a slot clear and one read port.
The register file would have a far wider boundary, because its settings fan out to every unit, and logic at the decimated sample rate does not fit, because the channelizer's multipliers are 68 % busy at the full core clock and would need 136 % at half of it.

In silicon the table's flops and RAM switch at half the rate, and paths inside it have two core cycles.
On the FPGA the ECP5 wrapper passes the core clock through and gives an enable that is high in every other core cycle, so the table runs on the core clock with clock enables and no clock net is added, the same way as the clock gates.
Both wrappers give the same phase signal, ``report_phase``, which is high in the core cycle that ends on a falling edge of the report clock.
We call those edges phase edges.
The divider is reset only by the board reset, so the report clock keeps running through a core reset and a core reset can end on either phase.

The boundary follows three rules, so that no boundary signal changes on a rising edge of the report clock:

* Every signal into the table comes from a core flop that is loaded only at a phase edge. It is held from one phase edge to the next, and the report clock rises halfway between them.
* Every signal out of the table is sampled by a core flop at a phase edge, half a report clock cycle after it changed.
* The core reset reaches the report clock domain through a flop that asserts with it and releases only at a phase edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - signal
     - from, to
     - crossing
   * - rep_we, rep_carrier, rep_code, rep_word
     - resolver, table
     - held by the resolver until rep_ready, which is high in every cycle that ends at a phase edge once the table is out of reset, then loaded into the launch register
   * - hdr_we, hdr_word
     - sequencer, table
     - held by the sequencer until hdr_ready, which also waits while an entry is offered, then loaded into the launch register
   * - clear, slot
     - sequencer, table
     - the clear pulse waits in a pending flag for the next phase edge, and the slot is loaded with every launch
   * - rd_en, rd_addr
     - register file, table
     - the request pulse waits in a pending flag for the next phase edge, and the register file holds the address until the reply
   * - rd_valid, rd_data
     - table, register file
     - sampled at the phase edge after the read's report clock edge
   * - core reset
     - core, table
     - asserted at once, released at a phase edge

An entry or a header offered in a cycle with ``report_phase`` high is taken at the end of that cycle, and one offered with it low waits one cycle, so back-to-back entries are taken every other cycle.
The reply to a report read (rd_valid) comes three cycles after the cycle of the request when the request comes with ``report_phase`` high, and four cycles after it when low.
After a core reset ends, the first transfer is taken at the second phase edge.
A read launched together with a write to the same row returns the row as it was before the write, as it did on the core clock.
The clock divider wrappers and these rules are tested by ``make report-test``, which runs the table once on each wrapper and requires the two runs to give the same signature of the core-side ports.

Against a table on the core clock, the resolver spends 13 or 14 cycles instead of 7 between the first and the last entry of a carrier, which costs at most 21 cycles over three carriers.
The header is taken at most one cycle later and reaches the RAM half a report clock cycle after that, so a subframe's reports are complete at most 23 cycles later and h2 grows by at most 22.
That is small against the report margin of 51,184 cycles in the full-load run (see Reports).
At W = 128 and 51.2 MHz the full-load run (``make tb-full`` on the RTL of commit fd0f058) wrote its header 6 cycles later than without the report clock (3bce388), because only the last carrier's entries follow the last correlated group.
The correlation time and the settings copy do not pass through the table.
A report read holds the register file for 6 or 7 core cycles instead of 4, which is still less than the 14.08 cycles that the bus needs per read.

Link format and receiver
------------------------

Each antenna arrives on one LVDS pair at 240 Mb/s, DDR on a 120 MHz clock forwarded with each group of four pairs (group A carries antennas 0 to 3, group B antennas 4 to 7).
Words are 32 bits, sent MSB first, and the earlier bit of each pair is sent on the rising edge, so a word takes 16 clock cycles and a pair carries 7.5 Mwords/s.

There are two kinds of word:

============ ========= ============================================================
word         bit 31    fields
============ ========= ============================================================
sample       1         bit 30 SF (subframe start), bits 29:18 I, bits 17:6 Q, bits 5:0 CRC
idle         0         exactly 0x1ACFFC1D
============ ========= ============================================================

I and Q are 12-bit two's complement.
The CRC is CRC-6 with polynomial x^6 + x + 1, initial value zero, no reflection and no final inversion, computed MSB first over bits 31 to 6.
Any word that is neither the idle nor a sample word with a correct CRC is a check error.

The front end samples at 5.12 MS/s, so 68.3 % of the word slots carry samples.
Slot s carries a sample exactly when floor((s + 1) x 256 / 375) > floor(s x 256 / 375), and an idle otherwise, so no more than three slots pass without an idle.
The four antennas of a group share the slot schedule.
SF is set on sample 0 of each subframe, and subframe starts are exactly 25,600 samples apart.
Both groups come from one front end, so their clocks drift together against the core clock, with independent phase.

Electrical format and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock and the data pairs of a group are LVDS, and the front end launches each data pair centre-aligned to the forwarded clock, so every clock edge comes a quarter clock period (2.08 ns) after the data changes.
The launch window, duty cycle and skews that the front end must meet are given in the Detector interface, section Link electrical format.
We own both ends of the link, so the alignment is fixed by the format, and the receiver does not train its delay, which the link input budget allows on the data sheet figures it assumes.

The receiver captures each pair with an input DDR cell (``tech_iddr``) on the forwarded clock, which enters on a PCLK pin and reaches the cells through the primary clock network.
On the FPGA every data pin passes through the input delay in the generic DDR receive mode for a centred clock (``DELAYG``, DEL_MODE SCLK_CENTERED), which matches the data path to the clock's insertion delay, so the data sheet's setup and hold for centred inputs apply at the pins.
The bitstream holds only a tap count, which nextpnr takes from DEL_VALUE whenever the cell has one, so the wrapper passes the 39 taps that nextpnr builds for the mode on its own.
The delay is not adjusted at run time, and the setup and hold margins of the rising-edge and falling-edge bits are derived in the FPGA notes, section Link input budget.
The generic wrapper, used in simulation and in the ASIC, has no delay.

Alignment and lock
~~~~~~~~~~~~~~~~~~

The receiver captures the pair with an input DDR cell and assembles words in the link clock domain.
While it is not locked it tests each word at its current bit alignment, and after 16 words without an idle it slips one bit.
Lock is declared after 8 idles at the current alignment with no check error between them (good sample words in between are allowed).
A check error before the eighth idle restarts the count.
Once locked, the receiver counts check errors in blocks of 64 words, counted from the word after lock, and 4 errors in one block drop the lock.
After a loss it searches again from its current alignment.

Every word slot, locked or not, crosses to the core through a small asynchronous FIFO per link as an entry of the word and its locked flag.
The flag is the lock state after that word, so the eighth idle already carries locked = 1 and the fourth error of a block carries locked = 0.

Framing
~~~~~~~

Framing is tracked in the core domain on words whose locked flag is set.
An antenna starts UNFRAMED, becomes PENDING at its first SF and FRAMED when the next SF arrives exactly 25,600 samples later.
A framing fault returns it to UNFRAMED: an SF at any other count, 25,600 samples without an SF, a word without the locked flag, a group reset, or a lost group clock.
The lost clock has to be handled here because a stopped write clock cannot close its FIFO.
A sample word with a check error is dropped and not counted, so the count of a PENDING or FRAMED antenna runs one short and its next SF is a framing fault.

We keep alignment and framing apart, which differs from the architecture, where a misplaced subframe start or a wrong sample count drops the lock.
The effect on combining is the same, and dropping the lock from the core domain would need a crossing back into a link clock that may be stopped.

The second SF is needed before an antenna is FRAMED so that the channelizer's 40-sample history in front of the first window is always from a clean, counted subframe.
A rejoining antenna therefore returns one subframe later than the earliest possible, but it rejoins by itself.

Every sample word with the locked flag set goes to the channelizer with its SF flag and its sample count n since that antenna's last SF (n = 0 at the SF sample, and counted from lock before the first SF).

Speed bridge
~~~~~~~~~~~~

Each group's speed bridge (``uad_clock_watch``) watches a toggle flop on the link clock through a synchronizer in the core domain, and declares the clock lost after 1.25 us without a toggle edge, rounded up to whole core cycles (71 cycles at 56.32 MHz, 64 at 51.2 MHz).
The flop toggles every four link clocks, so each level lasts 33.3 ns, almost two core periods, and the synchronizer sees every level.
A flop toggling on every link clock would change every 8.3 ns, faster than the core samples it, and would alias to 3.68 MHz in the 56.32 MHz core (8.8 MHz at 51.2 MHz).
A lost clock, a board reset or the host's group reset bit asserts the group's reset asynchronously into its receivers and the write sides of its FIFOs.
The reset is released only after the link clock has run for 1024 cycles with the request removed, which is counted in the link domain.
Nothing in the other group or the core is reset.

The loss can be declared up to four link clocks and the synchronizer after the clock has returned, so the receivers could take words that the group reset then drops.
To avoid this, the speed bridge holds the group once the toggle has been missing for half the loss limit (35 core cycles at 56.32 MHz), and words from the receivers are dropped while it holds.
The hold ends at the first toggle edge that the core sees, or after a loss at the second, when the group reset has been asserted already.
It reaches the link clock through a two-flop synchronizer, so a word that a receiver completes at the first two link clocks after the restart can still be written, and every later word of a stop that is declared lost is dropped.

A lost group leaves the combining at once, because its antennas are no longer FRAMED and their windows are invalid (see Capture).
A lost clock is detected within 71 core cycles (1.26 us) of the last toggle edge that the core saw.
A clock that has not run since the board reset is declared lost at the loss limit too, which sets its STICKY bit and link event when the core is out of reset by then.
A link that loses framing leaves within the same subframe.
When the clock returns, the group needs 1024 clean cycles (8.5 us), realignment (at most 32 slips of 16 words, 68 us), 8 idles and two SFs, so it rejoins by itself within two subframes.

Channelizer
-----------

The carriers sit at -1.6, 0 and +1.6 MHz in the 5.12 MS/s band (carriers 0, 1 and 2).
Each antenna has its own channelizer with three carrier paths.

Mixer
~~~~~

The outer carriers are mixed to DC with a 16-step table, because 1.6 MHz is 5/16 of the sample rate.
For carrier c and sample count n, the table index is k = (-(c - 1) x 5 x n) mod 16, with

   C[k] = round(16384 cos(2 pi k / 16)),  S[k] = round(16384 sin(2 pi k / 16))

(rounded half away from zero).
The mixed sample is

   mI = (I C - Q S + 8192) >>> 14,  mQ = (I S + Q C + 8192) >>> 14

where >>> is an arithmetic shift (a floor).
The results fit 13 bits, and carrier 1 passes through unchanged.
The products are constant multiplications, built from shifts and adds in LUTs.

The phase comes from n, which restarts at every SF of that antenna.
Two antennas therefore keep the same relative mixer phase whatever their link latency and however often a group rejoins.
A table phase taken from a free-running counter would not: after a rejoin eight samples out of step, the outer carriers would be 180 degrees apart between the groups and a one-beam sum would cancel a broadside access.

Filter and decimation
~~~~~~~~~~~~~~~~~~~~~

Each carrier then goes through a 40-tap symmetric low-pass that approximates the RRC matched filter (roll-off 0.22) and decimates by two to 2.56 MS/s.
The coefficients h[0] to h[19] (h[i] = h[39 - i]) are a Kaiser-windowed (beta 4) root-raised cosine at four samples per chip, scaled to a peak of 16383.
They are generated by ``scripts/gen_filter.py`` into ``rtl/chan/uad_chan_coeffs.svh`` and ``model/chan_coeffs.h``:

   -19 -7 41 95 78 -65 -279 -370 -128 446 1000 962 -34 -1677 -2866 -2192 1176 6735 12609 16383

The filter output is computed only for even n:

   z[n] = sum over i = 0..39 of h[i] x m[n - i]

at full precision.
The delay line keeps the last 40 mixed samples across subframes and lock gaps, and only a core reset clears it.
Decimated sample m = n / 2 is then rounded with the host shift s (CHAN_SHIFT) and saturated symmetrically:

   y = sat((z + 2^(s-1)) >>> s) for s >= 1,  y = sat(z) for s = 0,  sat(v) = min(255, max(-255, v))

The output is 9-bit I and Q.
Saturating to +-255 rather than -256 keeps every negation in the lanes in range (see Correlator array).

Multiplier schedule
~~~~~~~~~~~~~~~~~~~

After pre-adding the symmetric taps, a decimated output needs 3 carriers x 2 rails x 20 = 120 multiplies, or 60 per input sample.
Eight MULT18X18D per antenna do them in 15 cycles, against the 22 cycles of two input samples at 11 cycles each, so the schedule is 68.2 % busy, also with the link clock 200 ppm fast.
At 51.2 MHz two samples last 20 cycles and the schedule is 75 % busy (75.02 % at +200 ppm).
Six multipliers would be 90.9 % busy at 56.32 MHz, but exactly full at 51.2 MHz, where they would fall behind on any fast link clock, so we keep eight.
A small elastic buffer in front of the filter absorbs the burstiness of the link FIFO.
If it overflows, the sample is dropped and the antenna's overflow mark is set (see Capture).
The host can set the same mark through DEBUG.FORCE_OVF.

Capture
-------

Each (antenna, carrier) pair owns one 1024 x 18 block RAM, with I in bits 17:9 and Q in bits 8:0.
WINDOW_START (WS) is counted in decimated samples after the SF, and decimated sample m = WS + k is written to address k for k = 0 to NWIN - 1, where NWIN = 2W + 256 (538, or 512 at W = 128).
WS is clamped to 12,800 - NWIN - 16, which is 12,246 (12,272 at W = 128).
The last window sample then comes 32 input samples (352 cycles) before the next SF.
The pipeline from that sample to the window completion is much shorter, so the sequencer always credits the window to its own subframe.
With a clamp of 12,800 - NWIN the last sample would come only two input samples before the next SF, and the window would be counted in the next subframe.
Only FRAMED antennas and carriers enabled in the capture copy of CARRIER_ENABLE are written.

A window is valid when the antenna was FRAMED at this subframe's SF, stayed FRAMED up to the last window sample, and had no overflow mark pending.
A stale window, left from an earlier subframe in the buffer of an antenna that rejoined, never completes and is never valid.

The overflow mark makes the next window that the antenna completes while FRAMED from its SF to its last sample invalid, and only such a window clears it.
A window of a PENDING antenna, or one that loses its framing before its last sample, leaves the mark in place.
For example, an overflow forced while an antenna is PENDING after a rejoin takes the antenna out of the mask of its first FRAMED subframe, and it returns in the subframe after that.

One buffer per pair is enough.
Window n is written from WS to WS + 537, which with the Monte Carlo record's WS of 2118 is decimated samples 2118 to 2655, or chips 1059 to 1328 after the SF.
Processing starts one collection time (64 chips) later, near chip 1392, and the correlation ends at most about 4,962 chips after that, near chip 6354.
That is before window n + 1 starts at chip 1059 of subframe n + 1 (chip 7459 counted from the SF of n), with about 1,100 chips to spare.

A window that moves earlier from one subframe to the next can still overtake the last passes of carrier 2, and the move that is allowed is limited.
We count the move as M = WS(n) - WS(n + 1) in decimated samples and all times in core cycles from r, the cycle in which the capture takes the last sample of window n on carrier 2 for the antenna whose window completes first.
That antenna also starts the collection, and every other antenna's samples come later by the same skew in both subframes.
The schedule at full load (3 carriers, 8 codes, NPOS 282, COLS 4) with a commit processed in subframe n is as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - r + 1
     - address 537 of window n is written, win_done follows at r + 2 and opens the collection
   * - r + 2,818
     - collection over, the subframe is queued and the sequencer requests the processing copy
   * - r + 4,357
     - pair-bound copy done, 1,538 cycles after the request, and the copy's done event follows
   * - r + 4,360
     - array start (r + 2,821 in a subframe without a copy)
   * - r + 4,363 + 128 P + i
     - chip i of pass P reads address p + 2i, passes back to back, P = 0 to 1,691
   * - r + 220,811
     - the last pass (P = 1,691, carrier 2, last code group, p = 281) reads address 281
   * - r + 1 + 22 (12,263 - M + a)
     - window n + 1 writes address a, one input sample pair (22 cycles) per address at the nominal link rate

Address 281 is the binding one, because the passes move on by one address every 128 cycles and the capture by one every 22, and the addresses above 281 are read within the last pass.
A pass is correct when each address is written in a later cycle than it is read, which for address 281 holds while 1 + 22 (12,544 - M) > 220,811, that is up to M = 2,507 at the nominal link rate, with 4 cycles to spare.
Window samples arrive with a jitter of a few cycles (a link word slot is 7.5 cycles), and over the 10,000 samples or so between the two addresses a link clock 200 ppm fast brings address 281 of window n + 1 in about 44 cycles earlier and one 200 ppm slow about 44 cycles later.
The largest backward move is therefore 2,500 samples (1,250 chips), which works at every link rate within 200 ppm, and moves of 2,510 samples or more fail at every such rate.
Without the longer copy the limit was 2,568 samples at the nominal rate (a 194-cycle copy), and in a subframe without a commit it is 2,577.
A lighter load ends the correlation earlier, and each pass fewer than 1,692 raises the limit by 128 / 22 = 5.8 samples.
Moving the window later, or earlier by at most the limit, works in the next subframe.

Beyond the limit, pass p of the last code group of carrier 2 (codes 4 to 7 when both groups are enabled) reads samples of window n + 1 when 106 p > 84,944 - 22 M, in its chips i < (106 p + 22 M - 84,944) / 43, that is at addresses p, p + 2 and so on.
A move of 2,600 samples, for example, spoils positions 262 to 281, and one of 2,700 spoils positions 241 to 281.
Positions of the first code group of carrier 2 are spoiled only from M = 4,148 on.
The metrics of those positions then mix two windows for every code of the group, so their levels, floors and reports can differ from those of window n alone, with a missed access, a ghost or a wrong timing.
Nothing flags it, because the window's validity, the antenna mask and the deadline are all decided before and apart from it.
The host must therefore move the window earlier in steps of at most 2,500 samples, one step per subframe.

Subframe timing and processing
------------------------------

Subframe start
~~~~~~~~~~~~~~

The core's subframe start is the first SF sample of a FRAMED or PENDING antenna after a holdoff of half a subframe (2.5 ms, 140,800 cycles) since the previous start.
The state is taken after the sample, so the SF that makes an antenna PENDING counts.
The subframe counter SEQ then increments, so the first subframe after a reset is SEQ = 1.
A commit that was armed takes its capture settings at this instant (see Configuration).

Processing start and the antenna mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first valid window completion of a subframe starts a collection time of 50 us (64 chips, 2,816 cycles, or 2,560 at 51.2 MHz).
When it expires, the antenna mask is latched with every antenna whose valid window completed in that time, and the subframe's processing starts as soon as the previous subframe's reports are complete.
The same mask is used, unchanged, through correlation, combining, the floor update and reporting.
The skew between antennas is only their FIFO and crossing latency (well under 100 cycles), so the collection time loses no antenna.

The model, which has no core clock, works in front-end word slots of 7.5093 core cycles (7.5 M slots/s), so the holdoff is 18,750 slots and the collection time is 375 slots.
Both are whole numbers of slots and, being whole numbers of chips (3,200 and 64), of core cycles at every core clock.
Otherwise the RTL and the model could disagree on a window that completes near the end of the collection.
Standing alone it processes a subframe in no time at the end of the collection time.
Against the RTL, the testbench gives it five instants instead, because they depend on the link and FIFO latencies and on the correlator's schedule, which the model does not know: the word on which a receiver locks, the core's subframe start, the end of a settings copy, the processing start and each report row write.
The model still decides what each of them does (which copy, which mask, every word of the report), and it rejects an instant that does not fit its own sequence.
With these, a host read of COMMIT, SEQ or a report slot gets the same answer from both at every instant, and a subframe start inside a relock frames the same on both.

At processing start the processing settings of a captured commit are copied (see Configuration), then the array starts.
If a second subframe finishes its collection while the first still waits for processing, the second is dropped and the first sets the deadline-miss bit.
This cannot happen at the rates above and only guards against a stalled pipeline.

Correlator array
----------------

The lanes form 8 antenna rows by COLS code columns.
A pass takes 128 cycles for one carrier, one position p and the COLS codes of one code group.
In cycle j every antenna buffer of that carrier is read at address p + 2j and the sample goes to the COLS lanes of its row.
The code bank is read once per cycle for chip j of the group's codes, and each chip goes to the eight lanes of its column.

Chip value v (two bits) stands for j^v.
Lane (a, k) forms

   y[a][k](p) = sum over j = 0..127 of x_a[p + 2j] x conj(j^v_k[j])

so it only swaps and negates before it adds.
Accumulators are 16 bits per rail.
With samples held to +-255 the largest sum is 128 x 255 = 32,640, and a railed input of -255 with an all -1 code gives exactly 32,640.
A -256 sample, which 9 bits could hold, would give 32,768 and wrap.

The passes run in this order: for each carrier enabled in the processing copy of CARRIER_ENABLE, for each code group with at least one enabled code, for p = 0 to NPOS - 1.
At the end of a pass the COLS x 8 results move to an output register and the next pass starts in the following cycle.
Each carrier's positions are finished code group by code group, so the resolver can work on a group while the next one is correlated.
All codes of a correlated group are computed, including disabled ones.

Lane flops are clocked through the clock-gate wrapper, which becomes a clock enable on the FPGA.
Sample and code distribution is registered in a two-level tree so that no net fans out to more than eight lanes.

Combiner
--------

For each (code, position) the combiner takes the eight antenna values y and forms the metric

   ``metric = sum over b < B of |w_b^H y|^2``

B (BEAMS, 1 to 8, with 0 read as 1 and values above 8 as 8) and the complex 16-bit weights w[c][b][a] are set per carrier.
Weights of antennas outside the mask are forced to zero.
One beam with steering weights is coherent combining, eight unit-vector beams are noncoherent combining, and anything between (two subarrays of four, for example) mixes the two.

Each product is conj(w) y = (wI yI + wQ yQ) + j (wI yQ - wQ yI), and the sum over eight antennas is kept at full precision (36 bits).
The beam is rounded to 18 bits per rail, r = (sum + 2^17) >>> 18, which cannot overflow because the largest sum is 8 x 2 x 32,640 x 32,768 < 2^34.
The squares are summed over the beams to 40 bits, and the metric is stored as metric >> 4 in 36 bits.
Unrounded, the beam would need three to four multipliers per square and the profile a 73-bit word.

The combiner handles one beam for all eight antennas per cycle (32 multipliers for the products, two for the squares), so four codes of eight beams take 32 of the 128 cycles of a pass.

Resolver
--------

The profile store holds one 36-bit metric per (carrier, code, position).
Once a code group's profile is complete, the resolver works on each of its enabled codes in the following steps.
All arithmetic is exact, and P = NPOS.
It is unsigned except in the floor update and the edge level, which use signed differences.

1. Level. S0 is the sum of the profile and M0 = floor(S0 / P).
   A position is kept when 256 m_p <= CENSOR x M0 (CENSOR in 1/256, values below 256 read as 256).
   The level is L = floor(S1 / N1) over the N1 kept positions with sum S1.
   L depends only on this profile, so it needs no earlier state.
2. Floor. The running floor F has 8 fraction bits, and the code also keeps its previous level L' (the L of the last subframe that processed it).
   On a restart F = L << 8.
   Otherwise, when FLOOR_FALL x F > L x 2^16 (the level fell below FLOOR_FALL / 256 of the floor), F = L << 8 as well, which we call a jump.
   Otherwise F = F + (((T << 8) - F) >>> FLOOR_SHIFT) with a signed difference, where the target T is min(L, L') when FLOOR_MODE bit 0 is set and L when it is clear.
   FLOOR_FALL 0 never jumps and gives the floor of release 3.0.
   L' then takes this subframe's L, restart or not.
   A restart follows a reset and every change of the antenna mask, and for a carrier every change of its effective B or its weights, and for a code every change of its code words.
   B is compared as used (see Combiner), so BEAMS changing from 0 to 1 or from 9 to 8 restarts nothing.
   The threshold uses E = max(F >> 8, L), so a step in noise or a strong access on another code raises it at once.
3. Search. The detection statistic is a sliding sum s_p of ENERGY_WINDOW (EW, 1 to 16, and at most P) metrics starting at p, for p = 0 to P - EW.
   A window is above threshold when 256 s_p > THRESHOLD x E.
   The strongest window s_max at p* (the earliest on a tie) is the access if it is above threshold.
4. Collision. s_far is the largest s_p with ``|p - p*| >= MULTIPATH_WINDOW``, or zero when there is none, and p_far is its position (the earliest on a tie).
   It is judged in step 7, because the limit that it must clear depends on the other codes of the carrier.
5. Timing. mpk is the largest metric in p* to p* + EW - 1.
   The edge level is thr = 256 E + f (mpk - E) with f = TIMING_FRACTION (a fraction above 256 is read as 256), which lies the fraction f / 256 of the way from the floor E up to mpk.
   mpk - E is signed, so when mpk < E the level is 256 E - f (E - mpk), never negative and neither clamped nor wrapped.
   q is the earliest position from max(p* - 2, 0) to p* + EW - 1 with 256 m_q >= thr.
   When there is no such position, T64 = 32 p*.
   When q > 0 and 256 m_(q-1) < thr, let e = thr - 256 m_(q-1) and d = 256 (m_q - m_(q-1)).
   n counts the odd k from 1 to 63 with 64 e >= k d, and T64 = 32 (q - 1) + n.
   Otherwise T64 = 32 q.
   T64 is the leading edge in 1/64 chip from window sample 0.
   The report gives T8 = (T64 + TIMING_OFFSET + 4) >>> 3, held to 0 to 2047, so the offset is added at the finer step and the timing is rounded once.
   Timing is found for every detected code and reported for accepted codes only.
6. Excess. A detected code counts up to R windows (R = EXCESS_WINDOWS, 0 read as 1 and values above 4 as 4).
   The first is the strongest window at p*.
   Each further one is the largest s_p (the earliest on a tie) whose start lies at least EW positions from the start of every window counted so far, that is p >= q + EW or q >= p + EW for each counted q.
   It is counted only when it is above threshold (256 s_p > THRESHOLD x E), and the search stops at the first one that is not, or when no start is left.
   Window n of code j has its start q_jn and its excess x_jn = s(q_jn) - floor(THRESHOLD x E_j / 256), which is below 2^40.
7. Leakage guard. After all enabled codes of a carrier are searched, the detected codes (those above threshold in step 3) are judged together.
   The host writes a pair bound B[c][j][k][b] in 1/256 (8 bits) for every ordered pair of codes j and k of a carrier and every lag bin b from 0 to 63.
   A window of code k that starts at position q lies in bin b(q - q_jn) of window n of code j, where b(d) = (d + 256) >>> 3 held to 0 to 63, so that each bin spans 8 positions (4 chips) and the two end bins take every larger lag.
   The term of another detected code j at q is t_j(q) = sum over its counted windows n of B[c][j][k][b(q - q_jn)] x x_jn.
   S(q) is the sum of t_j(q) over the other detected codes and P(q) the largest of them (both zero when there is none).
   The limit of code k at q is G_k(q) = THRESHOLD x E_k + P(q) + floor(GUARD_SHARE x (S(q) - P(q)) / 256), with GUARD_SHARE above 256 read as 256.
   Pmax is the largest s_max among the detected codes.
   A detected code with 256 s_max <= G_k(p*), or with 256 s_max < LEAKAGE_RATIO x Pmax, is guarded (status 3).
   Otherwise it is collided (status 2) when 256 s_far >= COLLISION_RATIO x s_max and 256 s_far > G_k(p_far), and accepted (status 1) when not.
   The widths hold every value without saturation: t_j < 2^50, S < 2^53 and G < 2^54.

The Monte Carlo figures in this section are those of release 1.0 at W = 128 (the Monte Carlo record's run at bab4caa), and they have not been measured again at W = 141.

The energy window is needed because on Case 3 a single position holds only about half of the energy and the path one chip late is often the strongest, so a one-position peak misses both the detection and the timing targets.

A path of the same access that lies at least MULTIPATH_WINDOW from p* counts as a second arrival.
The distance is taken between window starts, and p* sits about EW / 2 - 0.5 positions before a path's peak.
MULTIPATH_WINDOW must therefore exceed the largest path spacing of one access, in positions, by that much plus the two positions (one chip) over which a path's pulse falls to zero.
For Case 2, whose last path is 30.7 positions after the first, that is 30.7 + 2.5 + 2 = 35.2 at EW = 6.
At release 2.0's reset value of 32 a lone Case 2 access at +10 dB was flagged collided in 62 % of trials, at 36 in 0.1 % and at 37 and 40 in none (Monte Carlo figures, section Case 2), so the reset value is now 40, which leaves a few positions of margin.

The edge level is measured from the floor because the floor is about an eighth of the peak at -12 dB.
A level that is a fraction of mpk alone sits higher on the first path's rising edge as the noise grows, where the edge is flatter and the crossing noisier, and its offset then depends on the SNR.
Measured from E, the same fraction gives the same point of the pulse at every level, so the calibrated offset also holds for a noise-free access (within 0.1 eighth in the Monte Carlo).
The search starts one chip before the window because on Case 3 the later paths often make the strongest window start after the first path's edge.
Starting at p* gave T8 = 4 p* in those cases, up to half a chip late.

A detected code can have mpk < E only when THRESHOLD < 256 EW, because s_max is at most EW x mpk.
This never happens at the settings of the Monte Carlo record (THRESHOLD 3264 against 256 EW = 1536), but it can at the reset value THRESHOLD = 0.
For f < 256 the level then lies above 256 mpk, so no position of the window reaches it and only p* - 2 or p* - 1 can.
For example, E = 1000, mpk = 900 and f = 120 give thr = 244,000.
With m = 940, 980 and 10 at p* - 3 to p* - 1, q = p* - 2, e = 3,360, d = 10,240 and n = 11, so T64 = 32 (p* - 3) + 11.
If no position before the window reaches the level, T64 = 32 p*.

The reset value of TIMING_OFFSET (31, or 3.9 eighths of a chip) cancels the mean error of the uncorrected edge over Case 1 and Case 3 at -12 dB with TIMING_FRACTION 120 and ENERGY_WINDOW 6, the settings of the Monte Carlo record.
These are not the reset values of those registers (0 and 8), so the offset of 31 holds only after the host has written them.
With the reset values, noise-free accesses read one to two chips early (Monte Carlo figures, section Default settings).
A host that uses another fraction or energy window must calibrate its own offset, because the edge level moves along the pulse with f.
For example, T8 = 100 means that the first path is at 12.5 chips from window sample 0, within a quarter chip in 95.6 % of Case 3 detections at -12 dB (Monte Carlo at bab4caa, and the same in the release run at 07d9726).

The leakage guard removes the ghosts that a strong access leaves on the other codes of its carrier through cross-correlation.
The host computes the pair bounds from the code bank that it writes (Detector interface, section Pair bounds).
B[c][j][k][b] is the largest window that one path of code j can leave on code k at the lags of bin b, as a fraction of code j's own window, times a margin that the host chooses (0.9 in the Monte Carlo record).
A strong access leaks at every lag of the other codes, and the mean of that leakage already raises their level L and so their threshold, while the guard term covers the peaks of the leakage above it.
The leakage of code j is in proportion to its signal, so it is counted from the excess over the threshold rather than from s_max.
Two accesses near the sensitivity level then raise each other's limit by a few percent at most, while a strong access raises the limit of every other code by nearly its full leakage.

Every path of a strong access leaks, so the excess counts the separate windows of the access above its own threshold, not only the strongest.
On Case 2 (three equal paths, the last 15.4 chips late) release 2.0 counted only the strongest window and a lone +10 dB access left accepted ghosts at 2.5e-3 per code.
With R = 2 the tuning seed still gave 1.0e-3 (14 in 14,000), and with R = 3 and R = 4 it gave 1.4e-4 (2 in 14,000), so the reset value of EXCESS_WINDOWS is 3 (Monte Carlo figures, section Busy cell).
The further windows of a strong access also hold its echo and the peaks of its own sidelobes, which raise its excess by a few percent.

We chose the form of the guard from the pair bounds of both Monte Carlo code banks before any RTL, and then from the Monte Carlo.
The 168 pair bounds of each bank lie from 9 to 20 (median 14), and a pair's bound lies a median 0.8 to 1.0 dB below the worst bound onto the same code, so bounds per pair alone gain about 1 dB over release 2.0's per-code bounds.
The table gives the nominal limit, the weak excess against each strong excess below which a weak code is guarded (10 log10(256 / term)), beside one, two and seven strong codes of equal excess, as the median over every code and every set of strong codes of bank 1 (``guard_study``, bank 2 within 0.8 dB).

====================================================== =========== =========== =============
guard term of the other codes                          beside one  beside two  beside seven
====================================================== =========== =========== =============
per-code bound times the summed excess (release 2.0)   12.0 dB     9.0 dB      3.6 dB
sum of per-pair terms                                  12.6 dB     9.8 dB      4.3 dB
largest per-pair term                                  12.6 dB     12.3 dB     12.0 dB
largest per-pair term and 64/256 of the others         12.6 dB     11.6 dB     8.5 dB
lag-binned pair terms, largest and 160/256 of others   17.1 dB     14.4 dB     9.7 dB
====================================================== =========== =========== =============

The sum costs 3 dB beside two codes, which is why a third access 9 dB below two +10 dB accesses was accepted in only 7.3 % (Case 1) and 5.3 % (Case 3) of release 2.0's trials.
The largest term alone keeps the limit of one code, but the Monte Carlo showed that it is not enough either.
Beside two strong codes the weak code's level L carries the mean leakage of both, so its own excess shrinks, and on the tuning seed the largest term with unbinned pair bounds accepted the third access in only 90.4 % and 80.6 % of trials.
A smaller host margin or a share of the other terms only moves the loss between the third access and the ghosts that two strong codes leave where their leakage peaks meet (Monte Carlo record, section Busy cell).
The pair bounds are therefore kept per lag bin.
One path's leakage onto another code is a random-like function of the lag, so over the lags that a weak window meets, a bin's bound lies a median 4.4 dB (bank 2: 4.5 dB) below the pair's worst, and the ghost of a silent code is still held to the bound of the lags where it lies.
The largest term is taken whole and the others at GUARD_SHARE, because two leakage peaks seldom meet on one position, and the host margin and GUARD_SHARE were chosen together on the tuning seed as the point that meets the third-access bar and the ghost bars (margin 0.9, GUARD_SHARE 160).
The ghosts that remained beside two strong codes with 16-position bins were such meetings: in all ten of the recorded seed, the ghost's excess lay between the largest term with half of the other and the full sum of both.
Bins of 8 positions lower the terms that a real access meets and leave those of a ghost, which lies where the leakage peaks, so they buy the share that covers the meetings.
The collision window is judged at its own position, because its bins differ from those of p*, and with the limit of p* the weak code of a strong pair was flagged collided in up to 9 % of the tuning trials.

A ghost profile has many peaks of similar height, so its second window clears the plain threshold as often as its first, and a real second access beside a strong one has leakage peaks of the same kind.
s_far is therefore held to the guard limit at its position, and a collision is only flagged for a second arrival that leakage cannot explain.

The bounds also set the detector's near-far limit, which now depends on the lags of the accesses.
Beside N - 1 equal accesses whose bins all hold B the nominal limit is 10 log10(256 / (B (1 + (N - 2) GUARD_SHARE / 256))), so N equal accesses guard one another only when that falls to 0 dB, for eight codes at GUARD_SHARE 160 a bound of 53 (a window ratio of 0.21), against at most 20 in the Monte Carlo banks.
A host must still check its own bank against it, because all eight accesses would then get no FPACH.

LEAKAGE_RATIO adds a blunt limit of 256 / LEAKAGE_RATIO on top and is zero by default.

Status 0 means not detected, 1 accepted, 2 collided and 3 guarded.
Every enabled code of a processed carrier gets a report entry.
T8 is given only for accepted codes and reads zero otherwise, while s_max, mpk and E are given for every enabled code, so the host can watch the margin of codes that were not detected.

The floor must follow the noise and not the accesses.
A strong access leaks onto every lag of the other codes of its carrier, and censoring cannot remove a rise that covers the whole profile.
In the level taps of the tuning seed a +10 dB access raised L on all eight codes of its carrier to 5 to 8 times the noise, in that subframe only, and with release 2.0's rule (FLOOR_MODE 0, FLOOR_SHIFT 3) the floor took an eighth of that rise and was still 1.2 to 1.35 times the noise eight subframes later.
A -12 dB access on another code of the carrier in the next subframe was then detected in only 33.6 % (Case 1) and 28.8 % (Case 3) of trials, and 93.0 % and 84.0 % in the eighth (Monte Carlo record, section Busy cell).
A +6 dB noise step, by contrast, raises L on every code of every carrier, and it lasts.
With FLOOR_MODE 1 the floor moves towards the smaller of this and the previous level, so a rise must be seen in two subframes in a row before the floor follows it, while a fall is followed at once.
The same trials then gave the lone-access figures in every subframe after the access.
After a noise step the floor follows one subframe later than before, and until it catches up the threshold uses E = L as it did with the old rule, because L is above F in either case.
A restart keyed on the ratio of L to F alone was not used, because a +3 dB access on one code raises L past F by more than a 6 dB noise step does.
Two strong accesses on one carrier in consecutive subframes still move the floor, by an eighth of the smaller rise.

A fall of the level cannot come from an access, because an access only adds power, so the floor follows a large fall at once.
Without the jump, a floor raised by a noise step or by a run of strong accesses comes down by an eighth of the gap per subframe and keeps the threshold high for about 20 subframes after the event ends.
In the level taps of the tuning seed with FLOOR_FALL 0, a +6 dB noise step of 16 subframes held L at 3.9 to 4.0 times the noise N and brought F to 3.3 to 3.7 N.
In the first subframe after the step L was back at N while L' still held 3.9 N, so E was 3.2 N (5 dB high) and still 1.9 N in the eighth subframe.
Four consecutive subframes with a +10 dB access on one code raised L on every code of that carrier to a median of 6.6 to 6.8 N and F to 2.1 to 3.3 N, which left E at 2.6 N in the first subframe after and 1.6 N in the eighth.
A -12 dB access was then detected in none of 500 trials in the first subframe after either event, on Case 1 and Case 3 (Monte Carlo record, section Floor after interference ends).
A rule that waited for L' to fall as well would not help in exactly that subframe, because L' still holds the raised level there.

In the first subframe after these events 256 L / F was at most 83 after the noise step and at most 125 after the strong accesses.
On steady noise it was never below 214.6 in 1,200,000 code-subframes of the tuning seed, and below 224 in only 76 of them, because each code's L is the censored mean of about 280 positions over eight antennas and varies by a few percent.
FLOOR_FALL is 192 (three quarters), the largest multiple of 16 that lies at least 16 below the smallest ratio of steady noise.
Steady noise therefore keeps the floor of release 3.0, and every floor above 4/3 of the level jumps, which covers both events with room for shorter or weaker ones.
On the recorded seed the smallest ratio of steady noise was 213.5 in 2,400,000 code-subframes.
With the jump, E was 1.00 to 1.04 N in the first subframe after both events, and 160 and 192 gave the same figures on every row of the tuning seed.

Floors are kept for every (carrier, code) across subframes and updated only in subframes where the code is enabled.
The previous level L' is kept and updated with the floor.
Every floor restarts in the first processed subframe after a reset.
Restart flags are kept per (carrier, code) until that code is next processed.
A code whose words changed while it or its carrier was disabled therefore restarts its floor in the first subframe that processes it again.

Configuration
-------------

Every setting has a shadow copy that the host writes and an active copy that the hardware uses.
The host writes the shadow copies and then COMMIT with a configuration number.

The settings fall into two sets.
WINDOW_START, CHAN_SHIFT and the capture use of CARRIER_ENABLE are capture settings.
Code banks, CODE_ENABLE, BEAMS, weights, NPOS, the processing use of CARRIER_ENABLE and the resolver settings are processing settings.

====================== ======================================================================
commit state           meaning
====================== ======================================================================
IDLE                   no commit outstanding, shadow writes are accepted
ARMED                  COMMIT written, waiting for the next subframe start
CAPTURED               capture settings applied at subframe SEQ = tag, waiting for its processing start
====================== ======================================================================

At the subframe start the capture settings are copied and the subframe's SEQ is kept as the tag.
At the processing start of the tagged subframe the processing settings are copied and the state returns to IDLE.
A subframe is therefore captured and processed with one configuration, and the previous subframe, which may still be processing when the next subframe starts, finishes entirely on its own.

A commit must not wait for a subframe that will never come.
When no antenna is FRAMED or PENDING and no collection is open or queued, an ARMED commit makes both copies and a CAPTURED commit makes its processing copy as soon as processing is idle, and the state returns to IDLE.
A CAPTURED commit whose capture copy has CARRIER_ENABLE = 0 gets no window either, because a window completes only while a carrier is enabled for capture.
It makes its processing copy in the same way once a subframe has started after its tagged one and no collection is open or queued, so that a window of the subframe before, which an antenna that lags can still complete after the tagged start, opens its collection first.
A collection that is still open keeps the commit waiting, so a subframe that collected its windows under the previous configuration is processed with it, and the copies follow once that processing is done.
Without the CAPTURED case, a commit captured at a subframe start whose links then all stopped would refuse every host write until the core was reset.

A captured commit whose tagged subframe is not processed, for example because an overflow mark spoilt every window, makes its processing copy at the next processing start.

The processing copy moves the code words (192), the weights (192) and the pair bounds (1,536 words of 64 bits) at one word per cycle each, and the register file holds host commands meanwhile.
The three copies start together on the copy request, so the code and weight copies end within about 260 cycles and the pair-bound copy always ends last, 1,538 cycles after the request (27.3 us).
The combiner reads one weight per cycle from its shadow bank, reads the active word in the next cycle, where it also writes the new one, and compares the two a cycle later, because the LUT RAM read of the active word and the 32-bit compare together made the worst core-clock path on the committed seed of the release 3.0 run.
Its done pulse therefore comes 196 cycles after the copy request, and it waits for the compare of word 191, so that a change in that word alone still restarts the floor of carrier 2.
The sequencer still waits for all three done pulses, so a slower code or weight copy could only delay the end, never reorder the steps below.
The cycle after the last done pulse carries the copy's done event, which returns COMMIT to IDLE and folds the code, weight and beam changes of the commit into the floor restart flags.
The processing start takes those flags in the next cycle and starts the array one cycle later, 1,541 cycles after the request, so it waits for all three copies, and a processed commit delays the array start by 1,539 cycles.
The guard therefore never reads a bound before it is copied, also when one carrier with one code group and a small NPOS reaches its first guard about 1,000 cycles after the start.
Host commands are held for 1,539 cycles, from the request up to the done event.
A COMMIT written with no antenna on line is answered after both copies are done.
The host therefore sees each copy as one step.

COMMIT reads ARMED up to the core's subframe start and CAPTURED from it, and reads IDLE with the new number in use from the first command after the processing copy.

While the state is ARMED or CAPTURED, writes to shadow settings, code words, weights and COMMIT are refused with reply status 1 and change nothing.
The host reads COMMIT to see the state.
Without the refusal a half-written next configuration could be taken with the committed one.

The correlator array and the combiner check the copy from their side.
Each asserts that no host write reaches its code or weight shadow from the copy request to its done pulse (simulation only, run with ``--assert`` in the top-level testbench).
The hold and the refusal each keep such a write out on their own, so only a fault that removes both can fire the assertion.

Moving the window later, or earlier by at most 2,500 samples, works in the next subframe, because the capture settings change at the subframe start, ahead of either window (see Capture for the limit and what happens beyond it).

Pair-bound store
~~~~~~~~~~~~~~~~

The shadow store in the register file and the active store in the resolver hold B[c][j][k][b] in 64-bit words, 1,536 each (12,288 bytes, 6 block RAMs each on the FPGA).
Word 512 c + 64 j + 8 k + v holds bins 8v to 8v + 7, bin 8v + i in bits 8i + 7 to 8i, so PAIR_BOUND word w of the host is the low (even w) or high (odd w) half of word v = w >> 1.
The copy moves one word per cycle on a 64-bit bus, and the guard reads the one word that a term's lag bin needs and takes its byte, so no bus between the two stores and the guard is wider than 64 bits.
A PAIR_BOUND read holds the register file one cycle longer than a code or weight read, because the half of the shadow word is selected into a register of its own before the reply.

Unwritten bounds read 0 after every reset.
The RAMs have no reset, so the register file clears both stores after each core reset, one word per cycle from the first cycle out of reset, which takes 1,536 cycles (27.3 us).
The register file does not take an access to the pair-bound page (0x3000 to 0x3FFF) or to COMMIT during the clear, so it waits with the commands behind it until the clear is done, and every other command is executed at once.
The first PAIR_BOUND or COMMIT access after a reset is therefore taken at the earliest 1,536 cycles after the reset ends.
Holding COMMIT keeps the copy out of the clear.
Processing cannot read the active store during the clear either, because the capture restarts at the reset, and the first window after it is complete no earlier than 538 samples (11,836 cycles) after a subframe start, plus the collection time.

Reports
-------

Reports go to a two-slot table indexed by SEQ parity, so the host can read subframe n while n + 1 is produced.
At the processing start the subframe's slot is cleared and reads zero.
Each entry reads its new value from the cycle after the resolver writes it, carrier by carrier, and the header (h0 to h3) is written last as one row, with the report interrupt.
h0 therefore reads zero until every entry is in place.
A host that reads h0 before and after the entries knows that the slot did not change under it.
The table is not cleared by a core reset.

A subframe's reports must be complete within 6400 chips of its UpPTS ending, which is 281,600 cycles after chip 1216 of the subframe.
The sequencer counts the deadline from the subframe start, (1216 + 6400) x CHIP_CYCLES = 335,104 cycles (chip 7616, or 304,640 cycles at 51.2 MHz).
With WS = 2118 the window ends at chip 1328, and processing starts one collection time (64 chips) later.
Correlation takes at most 1,692 passes of 129 cycles and the fill, about 4,962 chips, and resolving the last group and the guard take at most 14,566 cycles (331 chips) more, the figure of the W = 141 resolver bench of ``make resolve-test`` with every code detected and collided at EXCESS_WINDOWS 4, so that every code also runs the guard at its far window (the busy-cell resolver on the tree of the merge of its bench; release 2.0's resolver took 5,674 cycles).
Reports are then complete near chip 6,685 (1328 + 64 + 4,962 + 331), about 931 chips before the deadline.
Since the pair bounds moved to 64-bit words, the guard reads one word per term window in a cycle of its own, which adds at most 448 cycles to that tail (8 codes, 7 other codes, 4 windows, own and far window), and a commit processed in the subframe starts the array 1,539 cycles (35 chips) later, so the margin stays above 880 chips (counted from the RTL, not measured by the resolver bench).
The full-load run of 3 carriers, 8 codes, 282 positions and 8 beams (``make tb-full`` with the busy-cell resolver on the working tree on top of f007a17, with WS = 2112) measured 216,627 correlation cycles and completed its reports 230,416 cycles after the UpPTS end, 51,184 cycles (1,163 chips) before the deadline, against 230,042 with release 2.0's resolver.
Its header was therefore written 283,920 cycles after the subframe start (chip 6,453), just after the next subframe start.
At W = 128 and 51.2 MHz, release 1.0 completed its full load (256 positions) 207,586 cycles after the UpPTS end, 48,414 cycles (1,210 chips) before its deadline, with the header at 256,226 cycles (``make tb-full`` in the release run, ``make full`` at 07d9726).
At COLS = 2 and 1 the deadline falls at the same chip (section Rates and the core clock gives it in cycles).
The full-load runs there (``make tb-full-cols2`` and ``make tb-full-cols1`` at 21a398c) completed their reports 451,458 cycles (5,130 chips) and 898,431 cycles (5,105 chips) after the UpPTS end, against 563,200 and 1,126,400.
They finish earlier in chips than at COLS = 4 (5,228), because the resolver's cycles after the last group do not grow with the clock.
Header word h2 gives the cycles from the subframe start to the header write and h3 the cycles from the array start to the last metric, so every subframe's margin is measured.
A subframe that misses the deadline sets STICKY bit 26.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a synchronizer.
A domain in reset takes no transfer on any port.
The causes of each reset, the order in which the domains leave reset, the synchronizers and what each port does in reset are given in the Clock and reset plan, section Resets.

Flops that hold only data have no reset: RAM contents, sample and word pipelines, and the data registers in the USB and SDRAM I/O cells.
The USB data output register in particular shares its I/O cell with the data input register, which has no reset, and so it is unknown after power-up until the first USB clock edge.
Such a value never reaches a pin, because the USB bus and DQ are driven only while usb_data_oe or the DQ output enable is high, and both enables are reset.
usb_data_out and sdram_dq_out are therefore don't-care while their enable is low, and every other output of ``uad_core`` is known once the reset pins are asserted.

Inside the core domain only flops whose value after a reset matters take the reset: state registers, valid flags, counters, pointers, sticky status and settings.
Pipeline and data registers have none, and each of them is read only under a valid flag or a state that the reset clears and that is set no earlier than the register is loaded.
A register without reset can therefore hold any value after power-up and keeps its old value through a core reset, and neither may reach an output, a register read, a report or a trace record.
The Clock and reset plan, section Reset distribution, lists the units where this applies and how it is tested.
The capture buffers are RAMs and are never cleared, so the lanes of an antenna whose buffer no window has written since power-up correlate its power-up contents.
Such an antenna has had no valid window and is outside the antenna mask, so these lanes never reach a metric or a report, but a lane probe of the trace records them as they are.

The core reset reaches each unit from its synchronizer through a reset tree, a global network on the FPGA, or, with the core parameter ``UNIT_RESET_REGS`` set, through one flop per unit behind the tree.
Such a flop asserts together with the synchronizer and releases exactly one core cycle after it.
Every unit then leaves the core reset on the same edge, one core cycle later than without the flops, and no unit sees another one still in reset.

Cross-domain FIFO reset
~~~~~~~~~~~~~~~~~~~~~~~

A FIFO between two domains must restart with both pointers at zero when either side resets, and the side that keeps running must never see a pointer change that is not on its own clock edge.
Clearing both sides asynchronously from either reset would let the running side sample its empty flag and pointers as they change, so we use a four-phase handshake instead.
The pointer flops are cleared asynchronously only by the board reset, which asserts on both sides together.

1. A side in reset closes its port at once, because every transfer is gated by its synchronized reset, and raises its request on its next clock edge.
2. The other side, on seeing the request through its two-flop synchronizer, closes its port on a clock edge, clears its own pointers and raises its acknowledge.
3. The requesting side clears its pointers when it sees the acknowledge.
   It drops the request only when its reset is released, its pointers are clear and the synchronized far pointer reads zero.
4. The other side drops its acknowledge and reopens when it sees the request low.
5. The requesting side reopens when it sees the acknowledge low.

A stopped clock only delays the reopening.
Both sides may request at once, and each then acts as both requester and answerer.
A side's own reset never touches its acknowledge, so a side in reset still answers the far side.
A reset that arrives while a side is waiting for the acknowledge to fall (after dropping its request) does not raise the request again at once.
The side first waits for the acknowledge to fall and then requests again, because otherwise it could take the old acknowledge as the answer to the new request.
A transfer on the same edge as a clear completes, and the clear wins.
An accepted write is staged for one write-clock edge, so a reset near an edge cannot move the write pointer over an unwritten word.

A soft reset sent as the twentieth command of a 16-deep command FIFO thus clears both pointers together, and none of the earlier commands is replayed.

Each side leaves the board reset through its own synchronizer, on the second edge of its own clock after the release, or on the third if the release falls in the setup window of the first.
Until then every flop of that side keeps its reset value.
The side's own reset is held for at least two more edges of its clock, even when both reset pins rise together, so every side raises its request on its first edge out of the board reset and the handshake runs as for a reset of both sides at once.
The ports therefore reopen only after both own resets are released and the handshake has finished on both sides, with both pointers at zero, and they reopen within the bound that the model below checks.
A side whose clock is stopped at the release stays in the board reset until its clock has run two edges, and the other side's port stays closed until then.
The first word written after the reopening is the first word read.
A read port that reopens before that word has crossed finds the FIFO empty, and no word written before the board reset is ever read.

Cross-domain FIFO model
~~~~~~~~~~~~~~~~~~~~~~~

The handshake was model-checked with Rumur (``make model``, outside CI) before its RTL was written.
The model has a depth of two words, both pointers, the request, acknowledge and pointer synchronizers of each side, a reset on either side at any time and clocks that may stop.
A synchronizer that samples a changing signal may return the old or the new value of each bit.
It checks ownership (no transfer on a closed port or in reset), data (every read returns the next word written since the last clear, never a stale one), unexpected messages (no acknowledge at an open side without a request), depth, and progress (both ports open within 17 rounds of both clocks once the resets are released).
The final protocol passes with about 79,000 states in a few seconds.

The first version of the protocol failed twice.
With the reopen step waiting for the far pointer to read zero, a read-side reset deadlocked, because the write side reopened and wrote a word before the read side looked.
The pointer check was moved to before the request drops, while the far side is still closed (step 3).
Raising the request again at once when a reset arrived while closing let the requester take a stale acknowledge as its answer (the rule on resets while closing above).
Each counterexample is a unit test of ``uad_cdc_fifo`` (``rd_reset_write_at_reopen`` and ``wr_double_reset``).

The model leaves out the board reset (it is the start state), the data values (words carry sequence tags), synchronizer skew of more than one sample, and a reset that lands exactly on a clock edge.
A side still in the board reset holds its start values, as a side whose clock has not run yet, and it leaves the board reset with its own reset asserted, which the model reaches from its start state by a reset on each side before any edge.
The skew limit holds when every pointer and handshake crossing routes in less than one period of the receiving clock, which the flow checks on every routed run (see Clock-domain crossings).

Clock-domain crossings
----------------------

Every signal that passes between two clocks goes through one of the following, and nothing else
does:

* a FIFO with gray pointers (``uad_cdc_fifo``), whose pointers, reset request and acknowledge
  pass through two-flop synchronizers and whose words are read only after their pointer,
* a single toggle or level through a two-flop synchronizer (``tech_sync``),
* a reset request, asserted asynchronously and released through a reset synchronizer
  (``tech_reset_sync``),
* the trace status snapshot, a copy held still from its request toggle to its answer.

The routed delay of a crossing is bounded from its launching flop to its synchronizer or capture
flop. A gray pointer and a FIFO's reset request and acknowledge must arrive within the shorter of
the launching and the receiving clock periods. The receiving period makes a synchronizer see a
changing bit at most one sample late, as the FIFO model assumes, and the launching period keeps
the skew between the bits under one step of the source, so that the receiver never has two steps
in flight. A write pointer from a 120 MHz link clock into the core, for example, must arrive
within 8.33 ns, not within the 17.76 ns of a core cycle. The snapshot request and answer are
single toggles that do not change again until they are answered, so they keep one receiving
period.

A toggle, level or reset request that only has to be seen at all has its latency as its bound.
For a clock toggle this is the clock-loss limit of its watch, 1.25 us for a link clock and 5 us
for the USB clock, which are 71 and 282 core cycles at 56.32 MHz (see Speed bridge and USB clock
stop). A LUT RAM word, the snapshot copy and the board reset release are bounded by two
receiving periods, because they are used no earlier than two receiving edges after the pointer,
toggle or reset that announces them.

The report clock's three boundaries (requests, read data and the core reset release, see Report
clock) are one clock on the FPGA and are timed there as core paths.

The crossing list of the FPGA build, with each crossing's launching and capturing cells, its bound
and the arguments for the paths that nextpnr does not time, is the table in the clock and reset
plan, section Crossings. The flow checks every routed run against it and also fails a pointer row
whose bound is longer than the shorter of its two clock periods.

Trace capture and SDRAM
-----------------------

Trace capture writes either every received link word or the records of one probe point into a 256 Mbit x32 SDR SDRAM (Micron MT48LC8M32B2, 33,554,432 bytes) at 100 MHz.
The core side (``uad_trace``) turns the host's commands and the chosen data into one stream of 64-bit records, which crosses into the SDRAM clock domain through a 512-record FIFO.
The SDRAM side (``uad_sdram_trace``) writes the stream into a ring of 1 KB blocks and reports its progress back through a status snapshot.
The two are joined in ``uad_trace_path``, which the core and the trace testbench both instantiate.
Its one port of its own, rec_hold, stalls the record port for the testbench and is tied low in the core.
While a capture is armed the ring is overwritten all the time, and a trigger ends the capture a host-set number of blocks later, so the memory holds what happened before the trigger as well as after it.

We need the ring because the interesting triggers come late.
A detection is known only when its report is written, about 5 ms after its subframe start, and its UpPTS arrived about 4 ms before that (about 1 MB of raw words).
A link fault seen as a lock loss is late too, because the receiver drops its lock only at the fourth check error of a 64-word block.
A capture that started at the trigger would therefore never hold the event that fired it.
For the link-fault trigger we also do not wait for the lock loss and trigger on the first bad word itself.

Rates and memory
~~~~~~~~~~~~~~~~

Raw mode stores 8 x 7.5 Mwords/s = 60 Mwords/s, or 240 MB/s.
That is more than one 32-bit word per core cycle (56.32 M/s), so the trace path in the core is 64 bits wide and carries two words of one link per record, 30 M records/s against one record per core cycle.
A block is 256 words, of which two are a header and 254 are payload, so the memory is written at

   240 MB/s x 256 / 254 = 241.9 MB/s

and at 241.94 MB/s with the link clocks 200 ppm fast, against the 280 MB/s (70 % of the 400 MB/s peak) that the requirement allows.
A block holds one link, so 100 ms of raw words (750,000 per link) takes 2,953 blocks per link, or 23,624 blocks = 24,190,976 bytes (24.19 MB) of the 32 MB.
The default ring of 32,768 blocks is the whole part and holds 32,768 x 254 / 60 M = 138.7 ms of raw words.
To keep the subframe that fired a detection trigger, the ring must hold everything from that subframe's start to the trigger.
A report entry can be written as late as the report deadline, 5.95 ms (335,104 cycles) after its subframe start (see Reports), so the ring must hold 5.95 ms before the trigger.
That is 44,625 words or 176 blocks per link, 1,408 blocks in raw mode, plus TRACE_POST.

Probe records are much slower.
The busiest point is the lane results, 32 records per 128-cycle pass, or 14.08 M records/s (112.6 MB/s) while the array runs.

The record FIFO holds 512 records (4 KB, two block RAMs), which covers 17 us of a stalled SDRAM side at the raw rate.

Capture states
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - state
     - name
     - meaning
   * - 0
     - IDLE
     - after a core reset, nothing captured
   * - 1
     - ARMED
     - records flow into the ring, which wraps, and the trigger is awaited
   * - 2
     - TRIGGERED
     - records flow until the SDRAM side has allocated the post-trigger blocks (see Block writer)
   * - 3
     - DONE
     - the capture has ended, the status registers are final and the memory can be read

ARM is accepted in IDLE and DONE when TRACE_STATUS.ready is set and no trace read with status 0 is still sending its burst, even one that began before a core reset, and it is refused with status 1 otherwise.
The second condition is there because a new capture starts writing at block 0 at once and would overwrite blocks that an accepted read has not fetched yet (see USB bridge, Trace reads).
It counts the capture number (modulo 256, so the first capture after a core reset is 1), clears the loss and abort flags and the trigger time, and sends an ARM record.
The ring starts at block 0 and is TRACE_RING blocks long, where 0 and values above 32,768 mean 32,768.
A capture in ARMED or TRIGGERED refuses writes to TRACE_MODE, TRACE_TRIGGER_SEQ, TRACE_POST and TRACE_RING with status 1, so one capture runs with one set of settings.

The core moves to DONE when a snapshot from the SDRAM side reports DONE and names the capture's ARM (see Record crossing).
When TRACE_POST is at least TRACE_RING, the SDRAM side stops when the ring is full of post-trigger data and sets the full flag.
When the ring wraps while ARMED, the oldest blocks are overwritten and the wrapped flag is set, and TRACE_START gives the oldest block that holds data of this capture.

ABORT in ARMED or TRIGGERED sets the abort flag and stops new data at once.
The half words held for pairing go out as half records, the stages drain, and a STOP record follows, on which the SDRAM side closes its partial blocks with the last flag.
The state shows DONE once the SDRAM side has reported it, normally within a few microseconds.
ABORT in IDLE or DONE does nothing, and a write with ABORT set ignores its other bits.

Triggers
~~~~~~~~

A trigger is taken only in ARMED, and later triggers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - kind
     - name
     - condition (TRACE_MODE[2:1])
   * - 0
     - immediate
     - the first cycle in ARMED
   * - 1
     - subframe
     - the first cycle of the subframe whose SEQ equals TRACE_TRIGGER_SEQ
   * - 2
     - detection
     - a report entry written with status 1 (accepted)
   * - 3
     - link fault
     - on a link of TRACE_MODE.link_mask, a locked word that is neither the idle word nor a sample word with a correct CRC, a lock loss, or a clock loss of its group

FORCE_TRIGGER triggers in ARMED whatever the kind, in the cycle in which the write is executed.
ARM and FORCE_TRIGGER in one write arm, and the trigger is taken in the next cycle, the first one in ARMED.
ABORT wins over a trigger in the same cycle.
A link-fault trigger from a bad word is taken two cycles after the word leaves its link FIFO.

The trigger time is kept in the core.
TRACE_TRIG_SEQ is the core's SEQ in the trigger cycle.
TRACE_TRIG_SAMPLE counts core cycles from the first cycle of that subframe, which is the first cycle in which SEQ holds its new number, to the trigger cycle.
A subframe trigger therefore reads 0, and dividing by 11 (CHIP_CYCLES / 4, or 10 at 51.2 MHz) gives input samples.
Before the first subframe start after a core reset, SEQ is 0 and the count runs from the reset.
A detection trigger comes near the next subframe start, because the full-load run wrote its header 283,546 cycles after the subframe start, about 1,950 cycles after the next one (section Reports), so under full load it falls in the next subframe and TRACE_TRIG_SEQ is the SEQ in the report header or one more.
The trigger address (TRACE_TRIG_ADDR) is kept on the SDRAM side.
It is the word address of the first block allocated after the TRIGGER record arrived there.

Records
~~~~~~~

Raw mode takes every word that leaves a link FIFO with its locked flag set, and pairs the words of each link into a record with the earlier word in the low half.
A word without the locked flag is not stored, and a word held for pairing then goes out alone as a half record.
The next record of that link is marked with gap.
The formats of raw blocks and probe records are in the Detector interface document, section Trace formats.

Probe mode takes the point chosen by TRACE_MODE.probe_point.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - point
     - records
   * - 0 to 7
     - channelizer output of antenna 0 to 7, one record per window sample written to the capture buffer
   * - 8
     - lane results, 8 x COLS records per pass, entered one per cycle from the cycle after the pass result
   * - 9
     - combiner metrics, one per metric, the disabled codes of a correlated group included
   * - 10
     - report entries (four records each, all eight codes of a processed carrier, zeros for the disabled ones) and report headers, in write order
   * - 11
     - link events: check error, lock loss, framing fault and group clock loss. A check error counts only on a word with the locked flag set, so the error that drops the lock gives a lock-loss event and no check error
   * - other
     - none, only the command records are sent

Lane results are read from the array's output register, which holds for a pass.
A pass whose records are not all entered within 96 cycles, or before the next pass result, loses the rest, and the loss sets TRACE_STATUS.loss and marks the next record with gap like any other (below).
The 8 x COLS records of a pass need that many of the 96 cycles, and the probe stream's 14.08 M records/s are a quarter of what the record crossing takes and 28 % of the writer's 50 M records/s, so lane results are lost only when the SDRAM side stops taking records for longer than the crossing and the probe queue cover.
At the lane rate that is 529 records (512 in the crossing, 15 in the probe queue and 2 in the output queue), or 37.6 us, while a block of the probe stream fills in 9.0 us and is written in under 3 us, so in practice only a stopped SDRAM clock loses them.
Holding the results for longer would need a copy of every lane's output and would still lose them in such a stop, so the loss is reported instead.
The trace testbench holds the record port for 100 us during back-to-back passes (``probe_lanes_stall``).
Report writes wait in a 16-entry queue of their own.
Link events of one cycle are entered one per cycle, lowest kind and link first, and carry the time of the cycle of the event.
Events that come while a set is being entered collect in a second set, which carries the time of its first event.
An event that is already waiting in the second set is lost.

Each link has a two-record stage and the probe point a 16-record queue, in front of a round-robin arbiter that enters one record per cycle into a two-record output queue in front of the record FIFO.
A probe record passes two registers on its way into the probe queue, the entry register of its source and the queue's input register, so it enters the queue in the second cycle after its source offers it.
The sources that wait for room (lane results, report writes and link events) offer a record only while the queue holds at most 12, which leaves space for the two records on their way in and keeps one entry free, so they fill at most 15 of the 16 entries and are never dropped there.
Command records go first.
While the FIFO is full the records wait in their stages, and a record that finds its stage or queue full is dropped.
A dropped or lost record sets TRACE_STATUS.loss and marks the next record of its stream with gap.
Command records are never dropped.
A TRIGGER record goes ahead of data records still waiting in the stages, so it can precede the last few records of each stream that were formed before the trigger (two per link, and those in the probe queue and its two entry registers).

Record crossing
~~~~~~~~~~~~~~~

The record FIFO is a ``uad_cdc_fifo`` of 72-bit entries in block RAM, with the usual reset handshake between clk_core and clk_sdram.
Its read side gives ``rec_valid``, ``rec_data``, ``rec_tag`` and ``rec_open`` (low while the read side is closed) to the SDRAM side, which takes a record with ``rec_ready``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - rec_tag bits
     - meaning
   * - [3:0]
     - stream (raw: link 0 to 7, probe: 0, commands: 0)
   * - [4]
     - half, only rec_data[31:0] is valid
   * - [5]
     - gap, words or records of this stream were lost or not stored just before this record
   * - [7:6]
     - 0 data, 1 ARM, 2 TRIGGER, 3 STOP

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - command
     - rec_data
   * - ARM
     - [15:0] ring blocks (1 to 32,768), [31:16] TRACE_POST, [32] mode, [47:40] capture number, [49:48] epoch, other bits 0
   * - TRIGGER
     - [31:0] TRACE_TRIG_SEQ, [63:32] TRACE_TRIG_SAMPLE, for information only, the record's place in the stream marks the trigger
   * - STOP
     - [1:0] epoch, other bits 0, end the capture, close partial blocks with the last flag and report DONE

The status comes back as the 94-bit ``sdram_status`` (fields from bit 0: ready 1, state 2, full 1, wrapped 1, blocks 16, start block 15, trigger block 15, words 32, capture number 8, armed 1, epoch 2).
The SDRAM side of the snapshot crossing keeps the newest value presented with ``sdram_status_valid`` and sends a copy with a toggle request whenever the previous copy has been answered.
The copy is held still from the request until the answer, so every field arrives from one snapshot, and the core always holds one that is a few microseconds old at most.

The last three fields say which capture the state belongs to, and the core relies on them for two rules.

1. The core takes a copy only when its epoch equals the core's own, and ignores every other copy.
2. The core moves to DONE only from a copy that also has the armed flag set and the capture number of the last ARM that the core sent.

The epoch numbers the periods between reopenings of the record FIFO, so that nothing from before a core reset or an SDRAM reset is taken as current.
The core steps its epoch through 1, 2 and 3 every time the write side of the FIFO closes, and it sends the epoch in every STOP (bits 1:0) and every ARM (bits 49:48).
The epoch flop runs on the board reset, so a core reset moves it on and never back.
The STOP that is sent first after every reopening brings the new epoch to the SDRAM side.
While the read side of the FIFO is closed, the writer drops the records in its intake and decide stage and clears all three fields, and the snapshot crossing clears the epoch of its newest copy.
The snapshot crossing registers the open flag, ``sdram_status_valid`` and ``sdram_status`` together before it uses them, so its newest copy follows them one clk_sdram cycle late and in their own order.
An SDRAM reset, and so a board reset, clears the registered open flag at once, as it closes the read side at once.
When the read side closes because the write side did, one more copy can leave with the old epoch, but the core stepped its epoch when the write side closed, before the read side learned of it, so it ignores that copy.
The writer takes the epoch from every STOP and ARM that it decides, and the armed flag and the capture number from every ARM.
After a reopening the core therefore ignores every copy until the SDRAM side has decided the first STOP, and from then on each copy that it takes reflects only records written after the reopening.

The capture number tells the DONE of an earlier capture from that of the current one within an epoch.
Until the writer has decided an ARM, its snapshots still show the previous capture's DONE, and an ARM can wait in the writer for a few cycles, or for tens of microseconds behind the end of a capture that a core reset left running.
A count of command records taken at the crossing would not do, because a record is taken a cycle or more before it is decided, so a snapshot could count an ARM and still show the DONE from before it.
The armed flag keeps a cleared capture number from matching capture 0, which comes after every 256 captures.

For example, capture 1 has ended, and the host resets the core and arms again at once.
The SDRAM side still reports the DONE of capture 1, with epoch 1.
The closing clears the three fields in the writer and the epoch in the crossing, and the core moves to epoch 2 and sends STOP.
The copies read epoch 0 and are ignored until the writer has decided that STOP, and then they show epoch 2 with the armed flag clear.
The core now sees ready and takes the ARM of capture 1 with epoch 2, but it moves to DONE only when a copy shows the armed flag and capture 1, which is after the writer has decided the new ARM and ended that capture.

The copy that is in flight when the FIFO closes still carries the old epoch.
It always reaches the core before the core's side of the FIFO reopens, because its request toggles before the handshake that reopens the FIFO, and both cross through two flops.
The epoch check therefore guards against a crossing skew that the routed delays rule out, and no testbench case can reach it.
Two bits are enough because nothing older than that one copy survives a closing.

The trace testbench checks these rules with core resets of 1 to 24 cycles, each followed by ARM as soon as it is taken (``status_core_reset``), ARM after a finished capture at 32 delays one core cycle apart, which meet the 16-cycle snapshot period about every two SDRAM cycles (``status_arm_phase``), and a core reset while an ARM waits in the writer (``status_reset_arm_waiting``).
``make trace-faults`` plants three faults in this logic and requires these cases to catch them: the writer keeping its fields through a closing (``status_core_reset``), the writer keeping its records through a closing (``status_reset_arm_waiting``), and DONE taken without the capture number (``status_arm_phase``).
A fault that stops the epoch from stepping, or removes the epoch check, is caught by no case, for the reason above.

``uad_sdram_trace`` must keep these rules, which the core relies on:

1. Every field of a snapshot is sampled in one clk_sdram cycle, and the epoch, the armed flag and the capture number change on the edge that decides their record, so a snapshot that names an ARM shows the state of that capture.
2. A new snapshot is presented whenever a field changes, in particular after an ARM, after a TRIGGER and at DONE.
3. After DONE, records are still taken and data records are discarded until the next ARM.
4. A STOP in IDLE or DONE changes nothing but the epoch.
5. Ready stays 0 until the part is initialized.
6. While ``rec_open`` is low, the records held in the writer are dropped and the epoch, the armed flag and the capture number read 0.

Resets and host access
~~~~~~~~~~~~~~~~~~~~~~

An SDRAM reset (board reset or SDRAM PLL unlock) closes the record FIFO through its handshake.
The core then ends a capture in ARMED or TRIGGERED with the abort flag (state DONE), drops its queued commands, and reads ready as 0 until a snapshot taken after the reopening reports the part initialized.
The SDRAM side re-initializes the part, and ARM works again once TRACE_STATUS.ready is set.
A stopped SDRAM clock cannot close the FIFO, so the abort follows only when the clock returns, and records meanwhile fill the FIFO and are lost.

A core reset returns the core to IDLE and clears the settings and the status copy.
The first record after every reopening of the FIFO is a STOP, which ends a capture that a core reset left open on the SDRAM side and changes nothing otherwise.

A trace read while ARMED or TRIGGERED is refused with status 1, and one while ready is 0 gets status 3, both with count error words (Detector interface, USB packets).
``read_status`` gives the USB bridge this outcome (0, 1 or 3) one cycle after the state changes.
The registers can be read at any time, and the status registers from the SDRAM side lag by a few microseconds.
They are final once the state is DONE.

The controller writes full-page bursts with bank interleaving.
An SDRAM reset during a trace read closes the burst at its stated length with 0xDEADBEEF error words, so the bridge never waits mid-packet.

Ports of uad_trace
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - use
   * - clk_core, rst_core_n, rst_board_n
     - in
     - core clock, synchronized core reset, board reset
   * - clk_sdram, rst_sdram_n
     - in
     - SDRAM clock and its unsynchronized reset
   * - reg_valid, reg_write, reg_addr[3:0], reg_wdata[31:0]
     - in
     - one register command (address 0x0040 + reg_addr), reg_valid high for one cycle, the next only after the reply
   * - reg_ready, reg_status[1:0], reg_rdata[31:0]
     - out
     - reply, reg_ready high for one cycle, the cycle after reg_valid
   * - read_status[1:0]
     - out
     - outcome of a trace read now (0 ok, 1 capture running, 3 SDRAM not ready)
   * - reads_open
     - in
     - a trace read with status 0 has not closed its burst yet, and ARM is refused
   * - raw_valid[7:0], raw_locked[7:0], raw_word[7:0][31:0]
     - in
     - every entry leaving each link FIFO in the core domain
   * - seq[31:0], subframe_start
     - in
     - the sequencer's SEQ, and its subframe start, high in the cycle before SEQ takes the new number
   * - lock_loss_event[7:0], framing_fault_event[7:0], clock_loss_event[1:0]
     - in
     - one-cycle events of the framers and the speed bridges
   * - chan_tap_valid[7:0], chan_tap_carrier, chan_tap_addr, chan_tap_data
     - in
     - capture-buffer writes of each channelizer
   * - res_valid, res_carrier, res_group, res_pos, res_i, res_q
     - in
     - pass results of the correlator array (COLS x 8 lanes)
   * - met_valid, met_carrier, met_code, met_pos, met_value[35:0]
     - in
     - combiner metrics
   * - rep_we, rep_carrier, rep_code, rep_word[3:0][31:0], hdr_we
     - in
     - report entry and header writes of the resolver and the sequencer, as taken by the report table (the core connects rep_we && rep_ready and hdr_we && hdr_ready)
   * - rec_valid, rec_data[63:0], rec_tag[7:0]
     - out
     - record stream in the clk_sdram domain
   * - rec_ready
     - in
     - the SDRAM side takes a record
   * - rec_open
     - out
     - the read side of the record crossing is open
   * - sdram_status[93:0], sdram_status_valid
     - in
     - status snapshot from the SDRAM side and its one-cycle strobe

SDRAM controller
~~~~~~~~~~~~~~~~

The SDRAM side of the trace path (``uad_sdram_trace``) runs on clk_sdram and has three parts.
The block writer stages the records from the core side per stream and turns each closed block into one write job.
The read path cuts USB trace reads into read jobs.
The controller runs the jobs on the part one burst at a time, writes first, and keeps the part refreshed.
The part is a Micron MT48LC8M32B2-6A run at 100 MHz with CAS latency 3 (Micron MT48LC8M32B2 256Mb x32 SDRAM data sheet, AC characteristics).

Pins and clocking
^^^^^^^^^^^^^^^^^

Every command, address, DQM and write data pin comes from an output register in its own I/O cell, clocked on the rising edge of clk_sdram.
The clock pin is forwarded inverted, so the part samples each command on the falling edge of clk_sdram, half a cycle after it was launched.
The DQ input registers share the I/O cells of the write data registers, and because an ECP5 I/O cell has one clock for both, read data is captured on clk_sdram too.
The capture point is set by the input delay taps (``DQ_DELAY``) and by the read latency below.
The DQ output enable comes from a fabric flop and is asserted from one cycle before the first write word to one cycle after the last, which leaves its routing a full cycle.
The setup and hold margins at the part and at the capture register are derived in the SDRAM I/O budget of the FPGA README.

A read word is captured four clk_sdram cycles after the READ left its register.
In time, if a READ is on the pins from rising edge T, word i of the burst is sampled at the rising edge T + 4 + i cycles, and it reaches the read path at T + 5 + i.
The budget assumes that the part's output reaches the input register S = 6.0 ns after the internal clock edge that made the part's clock edge (clock pin 4.0 ns, board 0.5 ns each way, input 1.0 ns).
A testbench without board delays must therefore delay the forwarded clock or the read data by about S, or the capture edge falls after the word's hold time.
The bring-up testbench and the trace path testbench delay the clock by 4.5 ns and the read data by 1.5 ns, and they delay the commands, DQM and write data by 4.5 ns as well, as the board does with every pin that leaves through an I/O cell.
The part then sees every pin change 5 ns before and 5 ns after its edge, against its setup of 1.5 ns and hold of 0.8 ns.
Delaying the clock alone would leave the part 0.5 ns of hold, because its edge would come 9.5 ns after the launch and the next launch 0.5 ns later.

Power-up and mode
^^^^^^^^^^^^^^^^^

After the SDRAM reset is released, the controller keeps CKE high with NOP on the pins for 10,050 cycles (100.5 us) and then issues the sequence below.
Until the sequence ends DQM is high and status ready is low.

.. list-table::
   :header-rows: 1

   * - cycle
     - command
     - address
   * - 0
     - PRECHARGE ALL
     - A10 = 1
   * - 2
     - AUTO REFRESH
     -
   * - 9
     - AUTO REFRESH
     -
   * - 16
     - LOAD MODE REGISTER
     - BA = 0, A = 0x037 (full page, sequential, CL 3, programmed write burst)
   * - 18
     - first ACTIVE allowed
     - ready set

The controller keeps these spacings, counted at 10 ns per cycle.

.. list-table::
   :header-rows: 1

   * - rule
     - cycles
     - data sheet
   * - ACTIVE to READ or WRITE (tRCD)
     - 2
     - 18 ns
   * - PRECHARGE to ACTIVE (tRP)
     - 2
     - 18 ns
   * - ACTIVE to PRECHARGE (tRAS)
     - 5
     - 42 ns
   * - ACTIVE to ACTIVE, same bank (tRC)
     - 6
     - 60 ns
   * - ACTIVE to ACTIVE, other bank (tRRD)
     - 2
     - 12 ns
   * - last write word to PRECHARGE (tWR)
     - 2
     - 12 ns
   * - AUTO REFRESH to any command (tRFC)
     - 7
     - 60 ns
   * - LOAD MODE REGISTER to ACTIVE (tMRD)
     - 2
     - 2 tCK
   * - end of a read burst to the next WRITE
     - 6
     - DQ turnaround
   * - end of a write burst to the next READ
     - 2
     - DQ turnaround

Address mapping
^^^^^^^^^^^^^^^

A word address wa[22:0] maps to bank wa[9:8], row wa[22:11] and column {wa[10], wa[7:0]}.
Block b (wa = 256 b) therefore lies in bank b mod 4, row b / 8 and the lower or upper half of the row (b[2]), so consecutive blocks are in different banks.
For example, block 13 (wa 0x000D00) is in bank 1, row 1, columns 256 to 511.

Bursts and banks
^^^^^^^^^^^^^^^^

A job is one burst of at most 256 words in one row, a block write of (valid words + 2) words or a read chunk.
The controller holds one job while it opens its bank and starts it when the previous burst ends.
The ACTIVE for the next job is issued during the running burst as soon as its bank is closed, so when the next job has the same direction its READ or WRITE follows the last word of the running burst on the next cycle and interrupts the full-page burst.
Otherwise the burst is ended by BURST TERMINATE on the cycle after its last word.
Every bank is precharged right after its burst (two cycles after the last write word), so no row is left open.
Auto precharge is not used, and DQM is low after power-up.

Two full blocks in a row look like this, with the WRITE of block b at cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - command
     - data
   * - 0
     - WRITE bank b mod 4 (header word 0)
     - block b word 0
   * - 1 to 255
     - ACTIVE bank (b + 1) mod 4 at the first free cycle, and PRECHARGE of the previous block's bank
     - block b words 1 to 255
   * - 256
     - WRITE bank (b + 1) mod 4
     - block b + 1 word 0
   * - 258
     - PRECHARGE bank b mod 4
     - block b + 1 word 2

Reads use the same bursts.
A trace read request (address, count) is cut into chunks that end at block boundaries, so a chunk never leaves its row, and the data of READ is followed by BURST TERMINATE after the chunk's length.
A chunk is handed to the controller only when the read buffer (512 words of block RAM) has room for all of it, because read data cannot be held back.
Write jobs always go first, and the controller takes a read job only when the write queue is empty.

Refresh
^^^^^^^

A refresh is requested every 780 cycles (7.80 us).
While a request is pending no burst starts and no bank is opened, the running burst ends at its length, every open bank is precharged and AUTO REFRESH is issued.
The longest wait is a 256-word burst that has just started plus its precharge, 262 cycles, so the longest gap between two refreshes is 780 + 262 = 1,042 cycles (10.4 us), inside the 15.625 us limit even under full write load.
The part then gets 8,205 refreshes in 64 ms against the 4,096 that it needs.
The bring-up testbench measured 10.35 us as its longest gap.

Efficiency
^^^^^^^^^^

The part peaks at 400 MB/s.
Full blocks keep the data bus busy on every cycle, because the ACTIVE and PRECHARGE of each bank hide behind the neighbouring bursts.
A refresh after a write burst leaves the data bus idle for 12 cycles, because the PRECHARGE comes two cycles after the last word, AUTO REFRESH two cycles later, ACTIVE seven cycles after that and the next WRITE two cycles later.
With 12 cycles in every 780 the schedule moves 400 x (1 - 12 / 780) = 394 MB/s.
Raw capture writes 240 MB/s x 256 / 254 = 241.9 MB/s (242.0 MB/s at +200 ppm), 61 % of that and 152 MB/s below it, where the requirement assumed 280 MB/s at 70 % of the peak.
Two consecutive blocks are in the same bank only at a ring wrap with TRACE_RING = 1 modulo 4, where block TRACE_RING - 1 and block 0 are both in bank 0, and they cost 5 cycles there.

The staging cannot overflow in raw mode.
Each link fills a block in 254 / 7.5 M = 33.9 us, and a closed block waits at most behind one block of each other link.
Eight bursts of 256 cycles span more than two refresh periods, so the 780-cycle timer can fire three times among them.
Eight bursts and three refreshes take 8 x 256 + 3 x 12 = 2,084 cycles (20.8 us), so every block is in the memory before its stream fills the other buffer.

Block writer
^^^^^^^^^^^^

Each of the eight streams (the raw links, or the probe stream as stream 0) has two buffers of 254 words in block RAM, one filling while the other waits for its burst.
A record goes to its stream's filling buffer.
A record marked gap closes the block before it and opens a new one with the gap flag, and a record that does not fit closes the block first (a full record that meets 253 words closes it at 253).
When the other buffer of the stream is still waiting for its burst, the writer stops taking records (rec_ready low) until it has been written.
The writer decides a record in the cycle after it leaves the two-entry intake, from flags found while it was loaded, and in most cases takes one record per cycle.
A data record waits one cycle behind a record of its own stream, and every record waits one cycle behind an ARM or behind a data record that opens a block, because those change the flags it is decided on.
A single stream (the probe stream, for example) is therefore taken at up to 50 M records/s at 100 MHz, which is above the 35 M records/s (280 MB/s) that the memory absorbs.
A closed block takes the next ring slot (blocks 0 to TRACE_RING - 1, then 0 again), gets its header and joins the write queue, so blocks reach the memory in the order of their slots.

.. list-table::
   :header-rows: 1

   * - record
     - effect
   * - ARM
     - taken when nothing is running and every block is written, then the ring, post-trigger count, mode and capture number are set and the state is ARMED. An ARM during a capture first ends it as STOP does.
   * - TRIGGER
     - in ARMED, the state becomes TRIGGERED, the trigger block is the next ring slot, the open blocks get the trigger flag and every other stream's next block gets it. Ignored in any other state.
   * - STOP
     - in ARMED or TRIGGERED, every open block is closed with the last flag, and the state becomes DONE once all are written.
   * - data
     - stored in ARMED and TRIGGERED, dropped otherwise.

Every block open at the trigger or opened after it takes a ring slot after the trigger.
The blocks open at the trigger count against TRACE_POST, and a record that would open one more block than TRACE_POST allows ends the capture like STOP and is not stored.
The ring then holds exactly TRACE_POST blocks from the trigger block (TRACE_TRIG_ADDR) on, the trigger block included, and TRACE_POST 0 ends the capture at the first block boundary after the trigger.
When more streams have open blocks at the trigger than TRACE_POST, those blocks are still written, and the capture holds more than TRACE_POST blocks after the trigger.
When TRACE_POST is at least TRACE_RING the limit is the ring, and the full flag is set when it is reached.

.. list-table::
   :header-rows: 1

   * - snapshot field
     - meaning
   * - ready
     - power-up sequence done
   * - state
     - 0 idle, 1 armed, 2 triggered, 3 done (set only once every block is written)
   * - full
     - the capture ended with the ring full of post-trigger blocks
   * - wrapped
     - a slot was taken a second time
   * - blocks
     - slots holding blocks of this capture, at most TRACE_RING
   * - start_block
     - oldest block of the capture (the next slot when wrapped, else 0)
   * - trig_block
     - first slot taken after the TRIGGER record reached the writer
   * - words
     - words written since ARM, headers included
   * - capture
     - capture number of the last ARM decided since the record crossing reopened, else 0
   * - armed
     - an ARM has been decided since the record crossing reopened
   * - epoch
     - epoch of the last STOP or ARM decided since the record crossing reopened, else 0

The snapshot (94 bits, ready in bit 0) is sent every 16 cycles.
While the record crossing is closed (``rec_open`` low), the writer drops the records in its intake and decide stage and clears the last three fields, so that no record from before the closing is decided after it (see Record crossing).

Read path
^^^^^^^^^

Requests cross from the USB clock in a 4-entry FIFO and words go back in a 16-entry FIFO, both ``uad_cdc_fifo`` in LUT RAM with the reset handshake above.
Words leave the read buffer for the data FIFO as it has room.
When either FIFO closes for a reset, the SDRAM side drops the running request and the buffer, and discards read words still in flight before it takes another request.

SDRAM reset
^^^^^^^^^^^

An SDRAM reset (board reset or loss of lock of PLL A) drives CKE low and the command pins to COMMAND INHIBIT, turns DQ off, and clears the writer, the controller and the read buffer.
Both FIFOs close, so rddat_open is low for the USB side, and pending requests are lost.
After the release the part is initialized again as at power-up, and the snapshot shows ready 0 and state 0 for at least 100 us.
A capture that was running is aborted.
The core side learns of the reset from the closing of the record FIFO (see Resets and host access) and never from a snapshot that says state 0, because copies with state 0 are normal for a short time after every ARM.

USB bridge
----------

The bridge speaks the packet protocol of the Detector interface document over the FT232H synchronous FIFO at 60 MHz.
Commands cross to the core through a 16-command FIFO and replies come back through a response FIFO, both with the handshake above.
Commands run in order and every reply is pushed in command order.
A soft reset write gets no reply, and replies still queued when the core resets are dropped.
The bridge holds the command after a soft reset write until the core reset has closed the write port of the command FIFO and sends it once the port has reopened, because pushed at once it would be dropped with the FIFO.

Pin registers and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Every USB pin goes through a register in its I/O cell: the data, RXF# and TXE# on the way in, behind the input delay, and the data, RD#, WR#, OE# and SIWU# on the way out.
The bridge therefore sees RXF# and TXE# of a clock edge one USB clock after that edge, and a strobe that it decides reaches the pin one clock later.
It keeps a fabric copy of each strobe as driven at the pin and as it was at the last edge, and judges every transfer from those copies and the registered RXF# and TXE#, never from a guess.

A byte is read on an edge where RXF# and RD# are both low at the pins.
Received bytes go into an 8-byte buffer in front of the command parser.
RD# is driven low only while the buffer has room for the byte of the last edge, the byte that can still arrive at the next edge and one more, so every byte that arrives after RD# is raised has a place.
The parser stops while a finished command waits for room in the command FIFO, the buffer then fills, and RD# goes high before anything is lost.

A byte is written on an edge where TXE# and WR# are both low.
By the time the bridge learns whether a byte was taken, it has already set WR# for the following edge.
If a byte refused at one edge were followed by the next byte taken at the following edge, the host would lose a byte, and TXE# may rise for a single edge.
The bridge therefore offers a byte only when the outcome of the previous offer is known, which is on every second edge at most, and offers the same byte again after a refusal.
For example, with the two bytes of a write reply:

.. list-table::
   :header-rows: 1

   * - edge
     - WR# at the pin
     - TXE#
     - byte on the bus
     - outcome
   * - n
     - low
     - high
     - 0x81
     - refused
   * - n + 1
     - high
     - low
     -
     - no offer, the refusal is seen
   * - n + 2
     - low
     - low
     - 0x81
     - taken
   * - n + 3
     - high
     - high
     -
     - no offer, the transfer is seen
   * - n + 4
     - low
     - low
     - status
     - taken

OE# goes low one clock before RD#.
At each change of direction the bus is left undriven for one clock (OE# high before the bridge drives, and the bridge's enable low before OE# falls), which gives the bus enable (``usb_data_oe``) a clock of slack and lets it stay a fabric flop.
SIWU# is held high.
The bus reads at most one byte per USB clock (60 MB/s) and writes at most one byte every two clocks (30 MB/s), so reading a 24 MB raw trace takes at least 0.8 s.

Trace reads
~~~~~~~~~~~

The core side of the bridge takes the trace read status from the trace unit when a trace read command executes, and queues a reply entry with that status, the word address and the count.
The USB side sends 0x83, the status and the count, and then exactly count words.

.. list-table::
   :header-rows: 1

   * - status
     - read port
     - words sent
   * - 0
     - one request for the address and count, unless the count is 0 or the port is closed
     - the words from the read port, in order
   * - 1 (capture armed or triggered), 3 (SDRAM not ready or in reset)
     - no request
     - 0xDEADBEEF

The bridge holds up to two words ahead of the bus.
Only one request is in flight, because the next reply is loaded only after the burst before it closes.
If the read port closes (``rddat_open`` low) between the loading of the reply and the end of its burst, the bridge withdraws a request not yet taken, takes no more words, sends the words it already holds and fills the rest of the burst with 0xDEADBEEF.
A burst thus always closes at its stated length as true words followed by error words, and the commands behind it run.
The read port must drop the rest of a burst when it closes, so that no word of an old burst reaches a later one.

The core side counts the trace reads that got status 0 and whose bursts have not closed, and drives ``trace_reads_open`` while the count is not zero, so that the trace unit refuses ARM.
A read counts from the cycle in which its reply entry is queued.
The USB side toggles a flop when such a burst sends its last byte, and the core side takes the toggle through two flops and counts the read as closed.
ARM is therefore refused from the core cycle after the read's reply entry is queued, and it is taken again, if no other read is open, from the third core clock edge after the toggle changes (the fourth when the first synchronizer flop misses the change).
The toggle flop runs on the board reset only, so a USB reset cannot fake a close.
The count restarts while the response FIFO is closed, because a closed FIFO drops every queued reply, and it restarts at a core reset.

A burst already loaded on the USB side runs on through a core reset, and a burst of 65,535 words lasts 8.7 ms.
The USB side therefore also sets a flop (``trace_burst_busy``) while a status-0 trace reply is loaded and its last byte has not gone out, and ``trace_reads_open`` is the count or this level after two core flops (``u_busy_sync``).
The flop is cleared by the USB reset, which drops the burst, and its synchronizer runs on the board reset only, so a core reset leaves it alone.
ARM is thus refused while any status-0 read is queued or its burst is on the bus, across a core reset, until the last byte has gone out or a USB reset has dropped the burst.
The level falls one USB clock after the last byte is taken and reaches the trace unit two core clocks later, 63.3 ns after that byte in ``make usb-test`` (core at 56.32 MHz, W = 141, working tree on top of ab90d26; the test allows 8 USB clocks).

.. list-table::
   :header-rows: 1

   * - port (USB clock unless noted)
     - dir
     - meaning
   * - trace_read_status[1:0]
     - in
     - core clock, status for a trace read, sampled when the command executes
   * - trace_reads_open
     - out
     - core clock, a trace read with status 0 has not closed its burst yet, or a status-0 burst is still on the bus
   * - rdreq_valid, rdreq_ready
     - out, in
     - request handshake
   * - rdreq_addr[22:0], rdreq_count[15:0]
     - out
     - first word address and word count of the burst
   * - rddat_valid, rddat_ready, rddat_word[31:0]
     - in, out, in
     - words of the burst, in address order
   * - rddat_open
     - in
     - low while the read crossing is closed by a reset of either side

USB clock stop
~~~~~~~~~~~~~~

The FT232H stops CLKOUT when it suspends and when it loses power.
We assume that CLKOUT runs without gaps otherwise, because the FT232H data sheet gives no gap figure.
Every USB-side flop, the pin registers included, holds its value while the clock is stopped, so after a short stop a reply resumes at the same byte with no byte lost or repeated.
A write offered at the pins when the clock stopped is judged at the first edge after the restart.

A long stop means that the host has gone, and its next session must not meet a half-received command or a half-sent reply.
The USB clock watch therefore gives the USB domain a reset of its own, with the same module (``uad_clock_watch``) as a link group's speed bridge and its own limits.
A toggle of the USB clock (one level per four clocks, 66.7 ns) is sampled in the core domain, and 5 us without an edge, rounded up to whole core cycles (282 at 56.32 MHz, 256 at 51.2 MHz), mean that the clock is lost.
The USB reset is asserted at once on a lost clock or the reset pin, and it is released only after the USB clock has run for 256 cycles (4.3 us) with both removed, which also holds at power-up.
The last edge of the toggle can come up to eight USB clocks before the stop, so a stop shorter than 4 us always resumes, a stop longer than 6 us always resets, and a stop in between may do either.
The core sees a returned clock only at the next toggle edge after its synchronizer, so a stop near the limit can be declared lost up to about 120 ns after CLKOUT has returned.
The watch therefore holds the bridge once the toggle has been missing for half the limit (141 core cycles, 2.5 us), and the bridge drives neither RD# nor WR# low while it holds.
The hold ends at the first toggle edge that the core sees, or after a loss at the second, when the USB reset has been asserted already.
A stop is thus either resumed or reset before the bridge takes a byte of the new session, and a resumed stop goes on about 0.2 us after CLKOUT returns.
The hold reaches the USB clock through a two-flop synchronizer, so a strobe that was low when the clock stopped still acts at the first two edges after the restart, while an idle bridge needs three edges to drive RD# and takes nothing.
The limit is far above a few missing clocks and far below the 3 ms of bus idle that come before a USB suspend.

The USB reset clears the received bytes, the parser and the reply in progress, and it closes the USB side of the command FIFO, the response FIFO and the trace read crossing at once.
The core side sees the reset request only when the clock returns, because the request is raised on a USB clock edge.
Until then the core keeps executing the commands already in the command FIFO and queues their replies.
When the clock returns, the handshake clears both FIFOs, so these replies and any commands still queued are dropped, and the read port drops the rest of its burst.
The host must then start a new session, as the Detector interface describes.

For example, the host sends 0x01 0x29 0x00, the first three bytes of a write to THRESHOLD, and is unplugged.
Without the watch the parser would resume in the next session, and that session's read of ID (0x02 0x00 0x00) would complete the old write.
With it, the partial write is dropped once the clock has been gone for 5 us, and the read of ID is the first command of the new session.
``make usb-test`` runs this case, long stops inside a register reply and inside a trace read, stops of 2 and 4 us that resume, and a read waiting at the end of each USB reset.
The top-level case ``usb_clock_loss`` unplugs the host inside a read reply and plugs it in again.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - resource
     - use
     - synthesized at W = 128
     - device
   * - block RAM
     - capture 24, correlator code bank 6, profile store 12 (14 at W = 141), weight shadow 2, register file and reports 4, trace 11 (record FIFO 2, block staging 8, read buffer 1)
     - 59
     - 208
   * - multipliers
     - channelizer 8 x 8, combiner 34 (the resolver multiplies by shift and add)
     - 98
     - 156
   * - LUTs
     - per unit in the synthesis report
     - 50,743
     - 83,640

The synthesized figures are those of release 1.0 at W = 128, from ``make synth`` in the release run at 07d9726 (``make full``), recorded under ``runs/pnr``.
At W = 141 the profile store grows from 6,144 to 6,768 words of 36 bits and needs 14 block RAMs instead of 12, so we expect 61 block RAMs in all.
The capture buffers keep their 1024 x 18 RAMs, and the multipliers do not depend on W.
The W = 141 design has not been synthesized for this table.
The customer's LUT figures are estimates, and the design is neither padded nor cut to meet them.
The channelizer takes 24,255 LUTs against its estimate of 7,600, mostly in the three full-precision delay lines and the mixer constants per antenna, while the correlator lanes take 5,206 against 22,400.
Trace capture and the SDRAM controller take 7,779 LUTs against 4,200, about half in the core side's register block, triggers, probe queue and eight raw stages, and half in the SDRAM side's writer, controller and reader.
