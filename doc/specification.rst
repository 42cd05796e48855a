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
We search W = 128 chip positions at half-chip spacing, so there are P = 2W = 256 positions and a window holds W + 128 = 256 chips, or 512 samples at two samples per chip.

The correlation load per subframe is

   3 carriers x 8 antennas x 8 codes x 256 positions x 128 taps = 6,291,456 complex taps.

A lane does one complex tap per cycle.
The core clock must be a chip-rate multiple near 50 MHz, and the whole load must fit in 80 % of a subframe, counted from the first tap to the last combined output:

.. list-table::
   :header-rows: 1

   * - core clock
     - multiple of the chip rate
     - cycles per subframe (80 %)
     - 32-lane load
   * - 48.64 MHz
     - 38
     - 243,200 (194,560)
     - 196,608, too slow
   * - 49.92 MHz
     - 39
     - 249,600 (199,680)
     - 196,608, no room for pass overhead
   * - 51.2 MHz
     - 40
     - 256,000 (204,800)
     - 196,608, 76.8 %

We use 51.2 MHz, so a chip is 40 cycles and a 5.12 MS/s input sample is 10 cycles.
The 8,192 spare cycles cover the pass boundaries, which cost at most one cycle each (1,536 passes), and the pipeline fill.

The wider window of W = 141 chips (282 positions) needs 216,576 cycles with 32 lanes, or 84.6 % of a subframe at 51.2 MHz.
That change also raises the core clock to 56.32 MHz (44 times the chip rate), where 281,600 cycles per subframe make the load 76.9 %.
Every unit is therefore timed alone at 75 MHz, a third above 56.32 MHz.

Silicon will run the same RTL faster with fewer lanes.
The lane count is LANES = 8 x COLS with COLS = 1, 2, 4 or 8 code columns, and a pass covers COLS codes.
The prototype has COLS = 4.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - notes
   * - ref
     - board reference (LVCMOS33)
     - 10 MHz
     - PLL inputs only
   * - sdram
     - PLL A from ref
     - 100 MHz
     - and a copy delayed by 180 degrees for read capture
   * - mid
     - PLL B from ref
     - 80 MHz
     - feeds PLL C only
   * - core
     - PLL C from mid
     - 51.2 MHz
     - phase detector 3.2 MHz
   * - link_a, link_b
     - forwarded LVDS clock of each group
     - 120 MHz
     - may stop at any time, +-200 ppm
   * - usb
     - FT232H CLKOUT
     - 60 MHz
     - stops when the host is absent

The ECP5 PLL needs a phase detector frequency of at least 3.125 MHz, and 51.2 MHz is 10 MHz x 128 / 25.
A single PLL would need a 0.4 MHz phase detector, so we cascade.
PLL B makes 80 MHz from 10 MHz (input divider 1, feedback divider 8, VCO 640 MHz, output divider 8).
PLL C divides 80 MHz by 25 to 3.2 MHz, multiplies by 16 and runs its VCO at 614.4 MHz (output divider 12).
PLL C is held in reset until PLL B has locked, and the core reset is released only when both are locked.
PLL A makes the 100 MHz SDRAM clock (feedback divider 10, VCO 600 MHz, output divider 6) and a copy delayed by 180 degrees for read capture.
All six clocks are asynchronous to each other.

The architecture's plan for 56.32 MHz (PLL B at 88 MHz) does not fit with the feedback taken from the main output, because 88 MHz needs a feedback divider of 8.8 at a 10 MHz phase detector, and no other two-PLL plan with that feedback keeps both phase detectors at 3.125 MHz or more.
Taking the feedback of PLL B through a secondary output would allow it (feedback through an output divider of 44, VCO 440 MHz, main output divider 5), but that has not been built or checked with the tools.
The nearest plan that does fit with main-output feedback is 57.6 MHz (45 times the chip rate, PLL C at 80 / 25 x 18, VCO 691.2 MHz), where the wider window takes 75.2 % of a subframe.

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

We keep alignment and framing apart, which differs from the architecture, where a misplaced subframe start or a wrong sample count drops the lock.
The effect on combining is the same, and dropping the lock from the core domain would need a crossing back into a link clock that may be stopped.

The second SF is needed before an antenna is FRAMED so that the channelizer's 40-sample history in front of the first window is always from a clean, counted subframe.
A rejoining antenna therefore returns one subframe later than the earliest possible, but it rejoins by itself.

Every sample word with the locked flag set goes to the channelizer with its SF flag and its sample count n since that antenna's last SF (n = 0 at the SF sample, and counted from lock before the first SF).

Speed bridge
~~~~~~~~~~~~

Each group's speed bridge watches a toggle flop on the link clock through a synchronizer in the core domain, and declares the clock lost after 64 core cycles without a toggle edge.
The flop toggles every four link clocks, because a toggle at half the 120 MHz clock would alias to 8.8 MHz in the 51.2 MHz core.
A lost clock, a board reset or the host's group reset bit asserts the group's reset asynchronously into its receivers and the write sides of its FIFOs.
The reset is released only after the link clock has run for 1024 cycles with the request removed, which is counted in the link domain.
Nothing in the other group or the core is reset.

A lost group leaves the combining at once, because its antennas are no longer FRAMED and their windows are invalid (see Capture).
A lost clock is detected within 64 core cycles.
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
An input sample lasts 10 core cycles, so six multipliers would be exactly full and fall behind on any fast link clock.
With eight MULT18X18D per antenna the schedule is 75 % busy, and 75.02 % with the link clock 200 ppm fast.
With seven it is 85.7 %.
A small elastic buffer in front of the filter absorbs the burstiness of the link FIFO.
If it overflows, the sample is dropped and the antenna's overflow mark is set (see Capture).
The host can set the same mark through DEBUG.FORCE_OVF.

Capture
-------

Each (antenna, carrier) pair owns one 1024 x 18 block RAM, with I in bits 17:9 and Q in bits 8:0.
WINDOW_START (WS) is counted in decimated samples after the SF, and decimated sample m = WS + k is written to address k for k = 0 to NWIN - 1, where NWIN = 2W + 256 (512 now, 538 for W = 141).
WS is clamped to 12,800 - NWIN - 16, which is 12,272 for NWIN = 512 and 12,246 for NWIN = 538.
The last window sample then comes 32 input samples (about 320 cycles) before the next SF.
The pipeline from that sample to the window completion is much shorter, so the sequencer always credits the window to its own subframe.
With a clamp of 12,800 - NWIN the last sample would come only two input samples before the next SF, and the window would be counted in the next subframe.
Only FRAMED antennas and carriers enabled in the capture copy of CARRIER_ENABLE are written.

A window is valid when the antenna was FRAMED at this subframe's SF, stayed FRAMED up to the last window sample, and had no overflow mark pending.
A stale window, left from an earlier subframe in the buffer of an antenna that rejoined, never completes and is never valid.

The overflow mark makes the next window that the antenna completes while FRAMED from its SF to its last sample invalid, and only such a window clears it.
A window of a PENDING antenna, or one that loses its framing before its last sample, leaves the mark in place.
For example, an overflow forced while an antenna is PENDING after a rejoin takes the antenna out of the mask of its first FRAMED subframe, and it returns in the subframe after that.

One buffer per pair is enough.
Window n is written from WS to WS + 511, which with the default WS of 2118 is decimated samples 2118 to 2629, or chips 1059 to 1315 after the SF.
The correlation of subframe n ends about 5,100 chips after its processing starts, which is before window n + 1 starts at chip 1059 of subframe n + 1 (chip 7459 counted from the SF of n), with about 1,000 chips to spare.

Subframe timing and processing
------------------------------

Subframe start
~~~~~~~~~~~~~~

The core's subframe start is the first SF sample of a FRAMED or PENDING antenna after a holdoff of 128,000 cycles since the previous start.
The state is taken after the sample, so the SF that makes an antenna PENDING counts.
The subframe counter SEQ then increments, so the first subframe after a reset is SEQ = 1.
A commit that was armed takes its capture settings at this instant (see Configuration).

Processing start and the antenna mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first valid window completion of a subframe starts a collection timer of 2048 cycles.
When it expires, the antenna mask is latched with every antenna whose valid window completed in that time, and the subframe's processing starts as soon as the previous subframe's reports are complete.
The same mask is used, unchanged, through correlation, combining, the floor update and reporting.
The skew between antennas is only their FIFO and crossing latency (well under 100 cycles), so 2048 cycles lose no antenna.

The model, which has no core clock, works in front-end word slots: a slot is 6.8267 core cycles, the holdoff is 18,750 slots and the collection time is 300 slots.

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
All arithmetic is unsigned and exact, and P = NPOS.

1. Level. S0 is the sum of the profile and M0 = floor(S0 / P).
   A position is kept when 256 m_p <= CENSOR x M0 (CENSOR in 1/256, values below 256 read as 256).
   The level is L = floor(S1 / N1) over the N1 kept positions with sum S1.
   L depends only on this profile, so it needs no earlier state.
2. Floor. The running floor F has 8 fraction bits.
   On a restart F = L << 8, otherwise F = F + (((L << 8) - F) >>> FLOOR_SHIFT) with a signed difference.
   A restart follows a reset and every change of the antenna mask, and for a carrier every change of its effective B or its weights, and for a code every change of its code words.
   B is compared as used (see Combiner), so BEAMS changing from 0 to 1 or from 9 to 8 restarts nothing.
   The threshold uses E = max(F >> 8, L), so a step in noise or a strong access on another code raises it at once.
3. Search. The detection statistic is a sliding sum s_p of ENERGY_WINDOW (EW, 1 to 16, and at most P) metrics starting at p, for p = 0 to P - EW.
   A window is above threshold when 256 s_p > THRESHOLD x E.
   The strongest window s_max at p* (the earliest on a tie) is the access if it is above threshold.
4. Collision. s_far is the largest s_p with ``|p - p*| >= MULTIPATH_WINDOW``, or zero when there is none.
   It is judged in step 6, because the limit that it must clear depends on the other codes of the carrier.
5. Timing. mpk is the largest metric in p* to p* + EW - 1.
   The edge level is thr = 256 E + f (mpk - E) with f = TIMING_FRACTION (a fraction above 256 is read as 256), which lies the fraction f / 256 of the way from the floor E up to mpk.
   q is the earliest position from max(p* - 2, 0) to p* + EW - 1 with 256 m_q >= thr.
   When there is no such position, T64 = 32 p*.
   When q > 0 and 256 m_(q-1) < thr, let e = thr - 256 m_(q-1) and d = 256 (m_q - m_(q-1)).
   n counts the odd k from 1 to 63 with 64 e >= k d, and T64 = 32 (q - 1) + n.
   Otherwise T64 = 32 q.
   T64 is the leading edge in 1/64 chip from window sample 0.
   The report gives T8 = (T64 + TIMING_OFFSET + 4) >>> 3, held to 0 to 2047, so the offset is added at the finer step and the timing is rounded once.
   Timing is found for every detected code and reported for accepted codes only.
6. Leakage guard. After all enabled codes of a carrier are searched, the detected codes (those above threshold in step 3) are judged together.
   The excess of code j over its own threshold is x_j = s_max,j - floor(THRESHOLD x E_j / 256), and X_k is the sum of x_j over the other detected codes of the carrier, held to 2^40 - 1 (zero when there is none).
   The limit of code k on carrier c is G_k = THRESHOLD x E_k + LEAKAGE_BOUND[c][k] x X_k.
   Pmax is the largest s_max among the detected codes.
   A detected code with 256 s_max <= G_k, or with 256 s_max < LEAKAGE_RATIO x Pmax, is guarded (status 3).
   Otherwise it is collided (status 2) when 256 s_far >= COLLISION_RATIO x s_max and 256 s_far > G_k, and accepted (status 1) when not.

The energy window is needed because on Case 3 a single position holds only about half of the energy and the path one chip late is often the strongest, so a one-position peak misses both the detection and the timing targets.

The edge level is measured from the floor because the floor is about an eighth of the peak at -12 dB.
A level that is a fraction of mpk alone sits higher on the first path's rising edge as the noise grows, where the edge is flatter and the crossing noisier, and its offset then depends on the SNR.
Measured from E, the same fraction gives the same point of the pulse at every level, so the calibrated offset also holds for a noise-free access (within 0.1 eighth in the Monte Carlo).
The search starts one chip before the window because on Case 3 the later paths often make the strongest window start after the first path's edge.
Starting at p* gave T8 = 4 p* in those cases, up to half a chip late.
The reset value of TIMING_OFFSET (31, or 3.9 eighths of a chip) cancels the mean error of the uncorrected edge over Case 1 and Case 3 at -12 dB with the default settings, so a host that reads T8 needs no correction.
For example, T8 = 100 means that the first path is at 12.5 chips from window sample 0, within a quarter chip in 95.6 % of Case 3 detections at -12 dB (Monte Carlo at bab4caa).

The leakage guard removes the ghosts that a strong access leaves on the other codes of its carrier through cross-correlation.
The host computes LEAKAGE_BOUND from the code bank that it writes (Detector interface, section Registers).
It is the largest window that one path of another code of the carrier can leave on code k, as a fraction of that code's own window, times a margin that the host chooses.
With the margin of 1.0 of the Monte Carlo record a ghost clears G_k about as often as noise alone clears the plain threshold.
A smaller margin keeps more weak accesses, but the bound covers one arrival of each code, and two arrivals of one strong code then leave more ghosts than that.
Because the leakage of code j is in proportion to its signal, it is counted from the excess over the threshold rather than from s_max.
Two accesses near the sensitivity level then raise each other's limit by a few percent at most, while a strong access raises the limit of every other code by nearly its full leakage.
The excesses are summed because two strong accesses leak onto a silent code together.
A ghost profile has many peaks of similar height, so its second window clears the plain threshold as often as its first, and a real second access beside a strong one has leakage peaks of the same kind.
s_far is therefore held to the same limit G_k, and a collision is only flagged for a second arrival that leakage cannot explain.

The bound also sets the detector's near-far limit.
A real second access on code k is guarded when its window falls under about LEAKAGE_BOUND / 256 of the stronger access's excess.
With the bounds of the Monte Carlo code bank (14 to 20, that is 0.055 to 0.078) the nominal limit is 11 to 12.6 dB, and the limit reached in the Monte Carlo at bab4caa is about 9 dB.
Beside a +10 dB access a second access 9 dB weaker was accepted in 99.0 % of Case 1 and 96.2 % of Case 3 pairs, and one 12 dB weaker was guarded in 93 to 94 % of pairs.
Near the sensitivity level the guard costs more, because the weaker access is itself near the threshold, and a second access 3 dB below a -12 dB access was accepted in 32 % of Case 3 pairs against 43 % alone.
LEAKAGE_RATIO adds a blunt limit of 256 / LEAKAGE_RATIO on top and is zero by default.

Status 0 means not detected, 1 accepted, 2 collided and 3 guarded.
Every enabled code of a processed carrier gets a report entry.
T8 is given only for accepted codes and reads zero otherwise, while s_max, mpk and E are given for every enabled code, so the host can watch the margin of codes that were not detected.

Floors are kept for every (carrier, code) across subframes and updated only in subframes where the code is enabled.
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
A collection that is still open keeps the commit waiting, so a subframe that collected its windows under the previous configuration is processed with it, and the copies follow once that processing is done.
Without the CAPTURED case, a commit captured at a subframe start whose links then all stopped would refuse every host write until the core was reset.

The processing copy takes at most about 260 cycles (192 code words and 192 weights in parallel), and the register file holds host commands meanwhile.
A COMMIT written with no antenna on line is answered after both copies are done.

While the state is ARMED or CAPTURED, writes to shadow settings, code words, weights and COMMIT are refused with reply status 1 and change nothing.
The host reads COMMIT to see the state.
Without the refusal a half-written next configuration could be taken with the committed one.

Moving the window earlier or later works in the next subframe, because the capture settings change at the subframe start, ahead of either window.

Reports
-------

Reports go to a two-slot table indexed by SEQ parity, so the host can read subframe n while n + 1 is produced.
From the processing start until the header is written, the subframe's slot reads zero.
The resolver writes the entries first and the header (h0 to h3) last as one row, and the report interrupt rises with it.
A host that reads h0 before and after the entries knows that the slot did not change under it.
The table is not cleared by a core reset.

A subframe's reports must be complete within 6400 chips of its UpPTS ending, which is 256,000 cycles after chip 1216 of the subframe.
With the default window, processing starts about 50 chips after the window ends (chip 1315 plus the collection time), correlation takes 4,954 chips at most, and resolving the last group and the guard take at most 5,250 cycles (131 chips) more, the resolver unit bench's figure with every code detected.
Reports are then complete near chip 6,475, about 1,140 chips before the deadline.
The full-load run (``make tb-full`` at commit 3bce388: 3 carriers, 8 codes, 256 positions, 8 beams) measured 196,659 correlation cycles and wrote its header 255,802 cycles after the subframe start (chip 6,395).
That is 207,162 cycles after the UpPTS end, and 48,838 cycles (1,221 chips) before the deadline.
That run predates the leading-edge search from the floor and the leakage bound, which add up to about 1,000 cycles to the resolver's tail, and it was not repeated.
Header word h2 gives the cycles from the subframe start to the header write and h3 the cycles from the array start to the last metric, so every subframe's margin is measured.
Counted from the subframe start, the deadline is 304,640 cycles (chip 7616).
A subframe that misses the deadline sets STICKY bit 26.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a synchronizer.
A domain in reset takes no transfer on any port.

========== ================================================= ===================================================
domain     reset sources                                     what the reset does
========== ================================================= ===================================================
core       board reset, core PLL unlock, CONTROL.SOFT_RESET  clears all state and configuration, flushes queued host commands and replies
link group board reset, clock loss, CONTROL.GROUP_x_RESET    that group's receivers and FIFO write sides; the group leaves combining
USB        board reset (rst_usb_n)                           bridge state only; the two USB FIFOs are cleared through the handshake
SDRAM      board reset, SDRAM PLL unlock                     aborts a trace with a status flag and re-initializes the memory
========== ================================================= ===================================================

Cross-domain FIFO reset
~~~~~~~~~~~~~~~~~~~~~~~

A FIFO between two domains must restart with both pointers at zero when either side resets, and the side that keeps running must never see a pointer change that is not on its own clock edge.
Clearing both sides asynchronously from either reset would let the running side sample its empty flag and pointers as they change, so we use a four-phase handshake instead.
The pointer flops are cleared asynchronously only by the board reset, which reaches both sides together.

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
The skew limit holds when every crossing routes in less than one period of the receiving clock, which the place-and-route record checks.

Clock-domain crossings
----------------------

========================= ============ ============ ========================================== ======================
signal                    from         to           synchronizer                               bound
========================= ============ ============ ========================================== ======================
link FIFO pointers        link_a/b     core         gray code, two flops                       one word slot
link FIFO pointers        core         link_a/b     gray code, two flops                       one word slot
link FIFO data            link_a/b     core         held by the FIFO, read after the pointer   source held
FIFO request, acknowledge both sides   both sides   two flops                                  level, handshake
clock toggle              link_a/b     core         two flops                                  64 core cycles
group reset request       core         link_a/b     asynchronous assert, two-flop release      1024 link cycles
command FIFO              usb          core         gray code, two flops                       one command
response FIFO             core         usb          gray code, two flops                       one reply
board reset release       ref          every domain reset synchronizer per domain              two cycles
========================= ============ ============ ========================================== ======================

The routed delays of each crossing are bounded by the place-and-route report (see the run records).

Trace capture and SDRAM
-----------------------

Trace capture is not built yet.
These are the rules that it must meet.

A trigger (immediate, at a chosen subframe, on a detection or on a link fault) starts a capture of either raw words or selected probes.
Raw mode stores every received word of all eight links, 8 x 7.5 Mwords/s x 4 bytes = 240 MB/s, and 100 ms needs 24 MB, so the memory is one 256 Mbit x32 SDR device (32 MB).
At 100 MHz the device peaks at 400 MB/s, and the requirement assumes 70 % of that, 280 MB/s.
The controller writes full-page bursts with bank interleaving, and a FIFO of up to 16 block RAMs covers refresh and row changes.
60 Mwords/s is more than one 32-bit word per core cycle (51.2 M/s), so the trace path in the core is 64 bits wide.
Probe mode stores tagged words from a host-selected point (a channelizer output, lane outputs, metrics, report and link events).
An SDRAM reset during a trace read closes the burst at its stated length with 0xDEADBEEF error words, so the bridge never waits mid-packet.

USB bridge
----------

The bridge speaks the packet protocol of the Detector interface document over the FT232H synchronous FIFO at 60 MHz.
Commands cross to the core through a 16-command FIFO and replies come back through a response FIFO, both with the handshake above.
Commands run in order and every reply is pushed in command order.
When the USB clock stops, a pending register read completes in the core and its reply waits in the response FIFO, and the reply is dropped only by a reset.
A soft reset write gets no reply, and replies still queued when the core resets are dropped.

The bus moves at most one byte per USB clock, 60 MB/s, so reading a 24 MB raw trace takes at least 0.4 s.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - resource
     - use
     - synthesized
     - device
   * - block RAM
     - capture 24, correlator code bank 6, profile store 12, weight shadow 2, register file and reports 4 (trace FIFO up to 16, not built)
     - 48
     - 208
   * - multipliers
     - channelizer 8 x 8, combiner 34 (the resolver multiplies by shift and add)
     - 98
     - 156
   * - LUTs
     - per unit in the synthesis report
     - 41,680
     - 83,640

The synthesized figures are from the release synthesis recorded under ``runs/pnr``.
The customer's LUT figures are estimates, and the design is neither padded nor cut to meet them.
The channelizer takes 24,354 LUTs against its estimate of 7,600, mostly in the three full-precision delay lines and the mixer constants per antenna, while the correlator lanes take 5,244 against 22,400.
