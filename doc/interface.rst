Detector interface
==================

This document gives what is seen at the detector's pins, registers and packets, completely enough to verify from.
The rules behind the values (rounding, thresholds, timing) are in the Detector specification.

Top-level ports
---------------

The FPGA top level is ``uad_fpga_top``.
The pins come from the Trellis database for the LFE5U-85F in CABGA554 and are written by ``fpga/gen_pins.py`` into ``fpga/uad_fpga_top.lpf``, which ``make pins-check`` checks against the ports and the bank rules.
Buses list their pins from bit 0 upwards.
The Pin and bank plan document gives the same pins with their complement pins, constraints and I/O cell use for the board.

.. list-table::
   :header-rows: 1
   :widths: 14 6 34 5 14 14

   * - port
     - dir
     - pins
     - bank
     - standard
     - clock
   * - clk_ref
     - in
     - A12 (PCLKT0_0)
     - 0
     - LVCMOS33
     - 10 MHz reference
   * - board_reset_n
     - in
     - B4
     - 0
     - LVCMOS33
     - asynchronous
   * - report_irq
     - out
     - A4
     - 0
     - LVCMOS33
     - core
   * - led[3:0]
     - out
     - D5, C5, E6, D6
     - 0
     - LVCMOS33
     - core
   * - usb_clkout
     - in
     - D13 (PCLKT1_0)
     - 1
     - LVCMOS33
     - 60 MHz USB clock
   * - usb_d[7:0]
     - inout
     - B13, B14, A14, A15, D16, E16, B16, C16
     - 1
     - LVCMOS33
     - usb
   * - usb_rxf_n, usb_txe_n
     - in
     - A16, A17
     - 1
     - LVCMOS33
     - usb
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
     - out
     - B17, C17, D17, E17
     - 1
     - LVCMOS33
     - usb
   * - sdram_clk
     - out
     - C23 (output DDR cell)
     - 2
     - LVCMOS33
     - 100 MHz forwarded
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - C24, D23, D24, B26, B24
     - 2
     - LVCMOS33
     - sdram
   * - sdram_ba[1:0]
     - out
     - D25, E26
     - 2
     - LVCMOS33
     - sdram
   * - sdram_a[11:0]
     - out
     - E24, D26, F25, F26, E23, F24, F22, F23, H21, J21, K21, H23
     - 2
     - LVCMOS33
     - sdram
   * - sdram_dqm[3:0]
     - out
     - L22, J23, M23, C25
     - 2
     - LVCMOS33
     - sdram
   * - sdram_dq[31:0]
     - inout
     - J26, L24, L25, M26, K26, L26, N26, N24, M24, P23, P22, P21, N23, R23, T22, R21, T23, V23, U22, U21, U23, W23, V21, W22, W21, T24, U24, R24, P24, P25, P26, T25
     - 3
     - LVCMOS33
     - sdram
   * - link_clk_p[0]
     - in
     - K4 (PCLKT7_1)
     - 7
     - LVDS, 100 ohm
     - 120 MHz, group A
   * - link_clk_p[1]
     - in
     - H3 (PCLKT6_1)
     - 6
     - LVDS, 100 ohm
     - 120 MHz, group B
   * - link_data_p[3:0]
     - in
     - J6, F5, F2, D2
     - 7
     - LVDS, 100 ohm
     - group A
   * - link_data_p[7:4]
     - in
     - L2, P4, R4, V4
     - 6
     - LVDS, 100 ohm
     - group B

Each LVDS port is the true pin of an A/B pair, and the complement pin of the pair is left to the differential buffer.
Banks 6 and 7 run at 2.5 V and banks 0 to 3 at 3.3 V.
The SDRAM controller drives every SDRAM pin, and commands, address, DQM and write data leave from output registers in their I/O cells.
The clock is forwarded inverted through the output DDR cell, so the part samples each command half a cycle after it was launched, and read data is captured on clk_sdram in each DQ pin's own I/O cell (see SDRAM controller in the specification).

The LEDs show, from led[0] up: clock present on group A, clock present on group B, all eight antennas framed, and subframe processing in progress.
led[3] is high from the processing start, its settings copy included, to the header write, and while a commit that completes without a processed subframe copies the settings.
report_irq is high while a report waits for REPORT_ACK.

Link word
---------

.. list-table::
   :header-rows: 1
   :widths: 12 10 60

   * - word
     - bits
     - content
   * - sample
     - 31
     - 1
   * -
     - 30
     - SF, set on sample 0 of a subframe
   * -
     - 29:18
     - I, 12-bit two's complement
   * -
     - 17:6
     - Q, 12-bit two's complement
   * -
     - 5:0
     - CRC-6 (x^6 + x + 1, initial 0, MSB first over bits 31:6)
   * - idle
     - 31:0
     - 0x1ACFFC1D

Words are sent MSB first, two bits per forwarded clock cycle, the earlier bit on the rising edge.
Slot s of a group carries a sample when floor((s + 1) x 256 / 375) > floor(s x 256 / 375).

Link electrical format
----------------------

Each group's forwarded clock and its four data pairs are LVDS inputs in a 2.5 V bank, terminated on the die with 100 ohm across each pair, so the board carries no termination resistor.
The front end launches every data pair centre-aligned to its forwarded clock, so that each clock edge falls in the middle of a bit, a quarter clock period after the data changes.
The front end must meet the following at its connector.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement
   * - standard
     - LVDS, received in a 2.5 V bank with 100 ohm on-die differential termination
   * - clock
     - 120 MHz within +-200 ppm, one per group, running while the group sends
   * - data
     - 240 Mb/s per pair, two bits per clock cycle, the earlier bit launched for the rising edge
   * - launch alignment
     - each clock edge 2.08 ns after the data change before it (centre-aligned)
   * - launch window
     - the data changes of a group within +-0.25 ns of that nominal time, taken from the rising clock edges
   * - duty cycle
     - 45 % to 55 %, so the falling edge lies within +-0.42 ns of the middle of the period
   * - skew between data pairs
     - +-0.10 ns between any two data pairs of a group

The board must match the pairs of a group, the clock pair included, to within +-0.10 ns (about 15 mm).
These figures leave every bit at least 0.60 ns of setup and hold margin at the receiver, which is derived in the FPGA notes, section Link input budget.

Registers
---------

Addresses are 16-bit word addresses and data is 32 bits.
Shadow registers read back the shadow value, and reads of write-only registers return 0 with status 0.
Reset values not listed are zero.
The figures depend on three build parameters of the core, the code columns COLS (4, 32 lanes), the search window W (141 chips) and CHIP_CYCLES (44 core cycles per chip, a 56.32 MHz core clock), and times in core cycles are given for those values.
The silicon settings COLS = 2 and 1 run at 88 and 176 cycles per chip, where every time in core cycles scales with CHIP_CYCLES (specification, section Rates and the core clock).
The recommended values from the Monte Carlo runs are in the Monte Carlo record and are written by the host after a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x55AD0001
   * - 0x0001
     - PARAMS
     - RO
     - [7:0] LANES (8 x COLS, 32), [15:8] W (141), [23:16] CODES (8)
   * - 0x0002
     - CONTROL
     - WO, self-clearing
     - [0] SOFT_RESET (no reply), [1] GROUP_A_RESET, [2] GROUP_B_RESET. With SOFT_RESET set, the group bits of the same write are ignored.
   * - 0x0003
     - COMMIT
     - RW
     - write [7:0] configuration number; read [7:0] number in use for processing, [15:8] armed number, [17:16] state (0 IDLE, 1 ARMED, 2 CAPTURED)
   * - 0x0004
     - STATUS
     - RO
     - [7:0] locked as the core sees it, [15:8] framed (state FRAMED, 0 while PENDING), [17:16] group clock present, [25:18] antenna mask of the last processed subframe. A locked bit is 0 while its link's FIFO is closed (core reset, group reset, lost group clock) and is set again by the first word that crosses after the FIFO has reopened. After a core reset it therefore reads 0, even for a link whose receiver stayed locked, for up to 0.31 us after the reset is released, which after SOFT_RESET is 0.39 us from the start of the core reset at 56.32 MHz and 0.41 us at 51.2 MHz (the FIFO's reset handshake, one 133 ns word slot and the pointer crossing, allowing each two-flop synchronizer one edge late). A host that checks its links after SOFT_RESET reads STATUS 1 us or more after sending it
   * - 0x0005
     - STICKY
     - RW1C
     - [7:0] overflow, [15:8] lock loss, [23:16] framing fault, [25:24] clock loss A and B, [26] deadline miss
   * - 0x0006
     - SEQ
     - RO
     - subframe counter
   * - 0x0008
     - DEBUG
     - WO, self-clearing
     - [7:0] FORCE_OVF per antenna
   * - 0x000A
     - REPORT_ACK
     - WO
     - any write clears the report interrupt
   * - 0x0010
     - WINDOW_START
     - shadow, capture
     - [13:0] decimated samples after the SF. The active copy takes the smaller of the value and 12,784 - NWIN, which is 12,246 (NWIN = 2W + 256 = 538), and the shadow reads back as written.
   * - 0x0011
     - CARRIER_ENABLE
     - shadow
     - [2:0], reset 0x7
   * - 0x0012
     - CHAN_SHIFT
     - shadow, capture
     - [4:0]
   * - 0x0020 + c
     - CODE_ENABLE
     - shadow
     - [7:0] for carrier c, reset 0xFF
   * - 0x0024 + c
     - BEAMS
     - shadow
     - [3:0] for carrier c, reset 8
   * - 0x0028
     - NPOS
     - shadow
     - [9:0] positions searched, reset 2W = 282. The active copy takes the value held to 2 to 282, and the shadow reads back as written.
   * - 0x0029
     - THRESHOLD
     - shadow
     - [15:0] in 1/256
   * - 0x002A
     - ENERGY_WINDOW
     - shadow
     - [4:0], reset 8
   * - 0x002B
     - MULTIPATH_WINDOW
     - shadow
     - [8:0] positions, reset 40
   * - 0x002C
     - COLLISION_RATIO
     - shadow
     - [8:0] in 1/256
   * - 0x002D
     - TIMING_FRACTION
     - shadow
     - [8:0] in 1/256 of the way from E to mpk
   * - 0x002E
     - LEAKAGE_RATIO
     - shadow
     - [8:0] in 1/256
   * - 0x002F
     - FLOOR_SHIFT
     - shadow
     - [2:0]
   * - 0x0030
     - CENSOR
     - shadow
     - [15:0] in 1/256, reset 1024
   * - 0x0031
     - TIMING_OFFSET
     - shadow
     - [11:0] two's complement in 1/64 chip, added to the leading edge before T8 is rounded, reset 31 (calibrated for TIMING_FRACTION 120 and ENERGY_WINDOW 6, not for their reset values)
   * - 0x0032
     - EXCESS_WINDOWS
     - shadow
     - [2:0] windows R counted in a detected code's excess, 0 used as 1 and 5 to 7 as 4, reset 3
   * - 0x0033
     - GUARD_SHARE
     - shadow
     - [8:0] in 1/256, the share of the guard terms after the largest, values above 256 used as 256, reset 160
   * - 0x0034
     - FLOOR_MODE
     - shadow
     - [0] the floor follows the smaller of this and the previous level, reset 1
   * - 0x0035
     - FLOOR_FALL
     - shadow
     - [8:0] in 1/256 of the floor, a level below this share of the floor sets the floor to the level, 0 never, reset 192
   * - 0x0040
     - TRACE_CONTROL
     - WO, self-clearing
     - [0] ARM, [1] FORCE_TRIGGER, [2] ABORT. With ABORT set, the other bits of the write are ignored.
   * - 0x0041
     - TRACE_MODE
     - RW
     - [0] mode (0 raw, 1 probe), [2:1] trigger (0 immediate, 1 subframe, 2 detection, 3 link fault), [15:8] probe point, [23:16] link mask of the link-fault trigger
   * - 0x0042
     - TRACE_TRIGGER_SEQ
     - RW
     - [31:0] SEQ of the subframe trigger
   * - 0x0043
     - TRACE_POST
     - RW
     - [15:0] post-trigger blocks, counted from the block at TRACE_TRIG_ADDR (see Block writer in the specification)
   * - 0x0044
     - TRACE_RING
     - RW
     - [15:0] ring blocks, reset 32,768, read back as written. 0 and values above 32,768 are used as 32,768.
   * - 0x0045
     - TRACE_STATUS
     - RO
     - [1:0] state (0 IDLE, 1 ARMED, 2 TRIGGERED, 3 DONE), [8] ready (SDRAM initialized), [9] loss, [10] abort, [11] full, [12] wrapped (the ring was overwritten at least once), [23:16] capture number
   * - 0x0046
     - TRACE_BLOCKS
     - RO
     - [15:0] blocks in the ring holding data of this capture
   * - 0x0047
     - TRACE_START
     - RO
     - [22:0] word address of the oldest block of this capture
   * - 0x0048
     - TRACE_TRIG_ADDR
     - RO
     - [22:0] word address of the first block allocated after the trigger
   * - 0x0049
     - TRACE_TRIG_SEQ
     - RO
     - SEQ in the trigger cycle
   * - 0x004A
     - TRACE_TRIG_SAMPLE
     - RO
     - core cycles from the first cycle of subframe TRACE_TRIG_SEQ to the trigger (CHIP_CYCLES / 4 per input sample, 11 at 44)
   * - 0x004B
     - TRACE_WORDS
     - RO
     - words written since ARM, headers included, modulo 2^32
   * - 0x1000 + 0x40 c + 8 k + w
     - CODE
     - shadow
     - chips 16w to 16w + 15 of code k of carrier c, chip 16w + i in bits [2i+1:2i], value v meaning j^v
   * - 0x2000 + 0x40 c + 8 b + a
     - WEIGHT
     - shadow
     - [31:16] wI, [15:0] wQ (two's complement); reset: beam b is the unit vector on antenna b (wI = 32767)
   * - 0x3000 + 0x400 c + 0x80 j + 0x10 k + w
     - PAIR_BOUND
     - shadow
     - lag bins 4w to 4w + 3 of the bound of code j onto code k of carrier c, bin 4w + n in bits [8n+7:8n], in 1/256; words with j = k are stored and never used; reset 0 (cleared after every core reset, see Pair bounds)
   * - 0x4000 + 0x100 s + h
     - REPORT header
     - RO
     - slot s: h0 SEQ, h1 [7:0] configuration, [15:8] antenna mask, [18:16] carriers, h2 core cycles from the subframe start to the header write, h3 core cycles from the array start to the last metric (see Report table)
   * - 0x4010 + 0x100 s + 4 (8c + k) + i
     - REPORT entry
     - RO
     - i = 0: [31:30] status, [10:0] T8; i = 1: s_max[39:8]; i = 2: mpk[35:4]; i = 3: E[35:4]

Pair bounds
~~~~~~~~~~~

The pair bounds depend on the code bank and on ENERGY_WINDOW, so the host computes them again and writes them in the same commit whenever it changes a code word of the carrier or ENERGY_WINDOW.
For every ordered pair of codes j and k of a carrier, it takes one noise-free path of code j at delays from 0 to 3/8 chip in steps of 1/8 chip and forms code k's metrics ``|X_jk(o/2 + delay)|^2`` at half-chip offsets o from the path.
X_jk(t) is the sum over integer chip lags l of the aperiodic correlation R_jk(l) = sum over i of j^(v_j[i + l] - v_k[i]) times the chip pulse at t - l, where the chip pulse is the transmit root-raised cosine (roll-off 0.22) through the channel filter, normalized to 1 at its peak.
W_jk(o) is the sum of ENERGY_WINDOW consecutive metrics from offset o, and A_j is the smallest, over the same delays, of the largest such sum on code j's own correlator.
A window of code j that holds the path starts from EW + 1 positions before it to one position after it, so the window of code k at offset o lies at lags d = o - 2 to o + EW from such a window, and W_jk(o) counts in every bin b(d) of those lags, where b(d) = (d + 256) >>> 3 held to 0 to 63 as in the resolver.
Then B[c][j][k][b] = min(255, ceil(256 x margin x max over the delays and over the offsets counted in bin b of W_jk(o) / A_j)), with a margin of 0.9 in the Monte Carlo record.
The testbench and the Monte Carlo compute it in ``pair_bounds`` of the stimulus library, and ``guard_study`` prints them.
For example, the code bank of seed 1 at an energy window of 6 and a margin of 1.0 gives bins from 0 to 20, and the worst bin of each pair from 9 to 20, and a bin lies a median 4.4 dB below its pair's worst over the lags that a weak window meets.

The bounds are a processing setting like the code words, and the copy at the processing start takes them in the same step.
The guard of the last carrier of a subframe runs after the next subframe has started, so a commit that changes both the code words and the bounds guards that carrier with the old ones and the next subframe with the new ones.
Writing the same value into every bin of B[c][j][k] for every j gives one bound per victim code, and with EXCESS_WINDOWS 1, GUARD_SHARE 256, FLOOR_MODE 0, FLOOR_FALL 0 and MULTIPATH_WINDOW 32 the detector then gives the statuses of release 2.0, whose per-code LEAKAGE_BOUND registers (0x0060 to 0x0077) are gone and answer bad address.
The detector cannot check a bound against the bank, and a bound left from another bank or energy window is used as written.
At reset every PAIR_BOUND and LEAKAGE_RATIO is 0, so there is no guard until the host writes them.
The register file clears the pair-bound store after every core reset, which takes 1,536 core cycles (27.3 us) from the end of the reset.
A read or write of 0x3000 to 0x3FFF (PAIR_BOUND and the unmapped rest of that page) or of COMMIT that arrives in that time is held in the register file until the clear is done, and the commands behind it wait in the command FIFO, while every other command is executed at once.
A PAIR_BOUND read replies one core cycle later than a code or weight read.
The guard also sees only the enabled codes of a carrier.
An access on a code that is in the bank but cleared in CODE_ENABLE has no excess, so its ghosts on the enabled codes are judged against the plain threshold alone, as without the guard.
In the Monte Carlo one such access at the worst delay left accepted ghosts from about -6 dB per antenna up (Monte Carlo figures, section Near-far).
The host must therefore keep every code that a mobile may send enabled.

Writes to read-only or unmapped addresses reply status 2, and reads of unmapped addresses return 0 with status 2.
TRACE_MODE, TRACE_TRIGGER_SEQ, TRACE_POST and TRACE_RING written while a capture is ARMED or TRIGGERED are refused with status 1 and change nothing, and so is ARM then, while TRACE_STATUS.ready is 0, or while a trace read with status 0 has not closed its burst (see Concurrent requests).
TRACE_STATUS (apart from state, loss, abort and the capture number), TRACE_BLOCKS, TRACE_START, TRACE_TRIG_ADDR and TRACE_WORDS come from the SDRAM side and may lag by a few microseconds, and they are final once the state is DONE.
The capture states and triggers are described in the specification, section Trace capture and SDRAM.
WINDOW_START, CHAN_SHIFT and the capture use of CARRIER_ENABLE take effect at the subframe start, and every other shadow register at the processing start of that subframe (see Configuration in the specification).

USB packets
-----------

Fields are little-endian.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - command
     - bytes from the host
     - reply
   * - write
     - 0x01, address (2), data (4)
     - 0x81, status
   * - read
     - 0x02, address (2)
     - 0x82, status, data (4)
   * - trace read
     - 0x03, word address (4), count (2)
     - 0x83, status, count (2), count x 4 data bytes
   * - any other byte
     - 1
     - 0xEE, the byte

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - refused: a shadow, code, weight or COMMIT write while a commit is armed or captured; a trace setting or ARM while a capture is armed or triggered; ARM while TRACE_STATUS.ready is 0 or a trace read burst is open; a trace read while a capture is armed or triggered
   * - 2
     - bad address, or a write to a read-only register
   * - 3
     - trace memory not available, because the SDRAM is not initialized or in reset, or the record crossing and its status snapshot have not come back after a core or SDRAM reset (trace reads)

A trace read reply always carries count words, read from the word address upwards with addresses wrapping at 2^23 words.
With status 1 or 3 every word is 0xDEADBEEF.
With status 0 the words are the stored ones, but if the SDRAM side is reset during the burst the words from some point on are 0xDEADBEEF, and the burst still closes at its stated length.
Bits 31 to 23 of the word address are ignored.

A write of CONTROL.SOFT_RESET gets no reply.
Commands run in order and replies come back in command order.
While the settings copy of a commit runs (1,539 core cycles, 27.3 us, most of it for the pair bounds) the register file holds the next command, and a COMMIT written with no antenna on line replies only after both copies are done.

The bridge follows the FT232H synchronous FIFO mode.
A byte is read on each USB clock edge with RXF# and RD# low at the pins, and written on each edge with TXE# and WR# low.
Every USB pin is registered in its I/O cell, so the strobes of the bridge react to a change of RXF# or TXE# two clocks after the FT232H makes it.
OE# is asserted one clock before RD#, and the bus is undriven for one clock at each change of direction.
WR# is low on every second edge at most, and a byte refused by TXE# is offered again, so the host never loses or receives twice a byte.
RD# is raised early enough that every byte read after it has a place, and SIWU# is held high.

If the FT232H stops CLKOUT for less than 4 us, the transfer resumes at the same byte when the clock returns.
A stop of more than 6 us is taken as a suspend or an unplug, and the USB side of the bridge is reset (a stop between the two limits may be either).
That reset drops a partly received command, the rest of the reply on the bus and every command and reply still queued in the bridge.
Commands that had already reached the core may still be executed, but their replies are dropped, so a write sent just before the stop may or may not have taken effect.
The bridge reads bytes again about 4.5 us after CLKOUT returns.

After a suspend or a reconnect the host resynchronizes as follows:

1. It purges the FT232H's receive and transmit buffers through its driver.
2. It sends a read of ID (0x02 0x00 0x00) and discards every byte until the reply, which is 0x82 0x00 and the four bytes of ID (0x01 0x00 0xAD 0x55).
3. It reads back any register that it wrote just before the stop.

Every reply after that belongs to a command of the new session, in order.
A host that reads traces can send two reads of ID and wait for both replies back to back, because a stale trace word could match one of them.

Report table
------------

The table has two slots, and subframe SEQ uses slot SEQ mod 2.
At the processing start of a subframe its slot is cleared and reads zero.
Each entry reads its new value as soon as it is written, and the header is written last, as one row, with the interrupt, so h0 reads zero until every entry is in place.
Entry (c, k) is written for every enabled code of a processed carrier; a disabled code's entry reads zero.
T8 is nonzero only for status 1 (accepted), while s_max, mpk and E are given for every enabled code.
The table is not cleared by a core reset, so after a reset the host waits for the interrupt before it reads a slot.

The header's timing words measure each subframe's margin.
An h2 above 335,104 ((1216 + 6400) x 44 cycles, one subframe after the UpPTS end) means that the subframe missed the report deadline, which sets STICKY bit 26.
For n passes (NPOS for every code group with an enabled code on an enabled carrier), h3 is 128 n + 19 + COLS x B, where B is the beam count in use on the last correlated carrier, and h3 is 0 when no pass runs.
h3 counts the cycles from the array start to the last metric, both included: 3 before the first chip, 128 n of chips with the passes back to back, 6 until the last pass result leaves the lanes, COLS x B in which the combiner takes one beam of one code per cycle, and 10 up to the last metric.
The pipeline fill is therefore at most 19 + 8 COLS cycles, which is 51 at COLS = 4, 35 at COLS = 2, 27 at COLS = 1 and 83 at COLS = 8.
With all three carriers and all 8 / COLS code groups correlated over 282 positions, h3 is at least 216,576 (1,692 passes of 128 cycles) and must not exceed 225,280, 80 % of a subframe.
At COLS = 2 these are 670,208, 433,152 and 450,560 cycles, and at COLS = 1 they are 1,340,416, 866,304 and 901,120.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a shadow, code, weight or COMMIT write while a commit is armed or captured
     - refused with status 1, nothing changes
   * - a register write or read while a settings copy runs
     - held until the copy is done, then executed, so a COMMIT read sees the state before the copy or after it (IDLE, new number in use), never a mix; trace reads do not pass through the register file and are not held
   * - code or weight writes queued against the settings copy of a commit
     - refused with status 1 up to the copy, held during it and accepted after it; the correlator array and the combiner assert that none reaches the shadow between the copy request and its done pulse
   * - a COMMIT read between a subframe start and its processing start
     - CAPTURED when that start captured the commit, and IDLE from the first command after the processing copy, which comes before the processing start; a commit armed while a subframe is processed reads ARMED until the next subframe start
   * - COMMIT and a subframe start in one cycle
     - the commit waits for the next subframe start
   * - a report slot read while it is cleared or written
     - the clear and every row write take effect at a report clock edge, and a read launched at the same edge returns the row as it was before it; a read within the first report clock cycle after the processing start can therefore still return the value left by the subframe two before, later reads return zero until the entry is written, and h0 to h3 read zero until the header row is written, so reading h0 before and after the entries shows whether the slot changed
   * - REPORT_ACK and the header write of a new report in one cycle
     - the new report wins and report_irq stays high
   * - two reports completed before one REPORT_ACK
     - the one REPORT_ACK clears report_irq for both, so after an interrupt the host reads h0 of both slots
   * - a code bank or weight write during correlation
     - only the shadow copy changes; the active copy is written only at a processing start
   * - a STICKY write-one-to-clear and a new event in one cycle
     - the event wins and the bit stays set
   * - SOFT_RESET with a group bit in one write
     - the soft reset is done and the group bits are ignored
   * - a trace read while a capture is ARMED or TRIGGERED
     - status 1 and count error words
   * - a trace read while the SDRAM is not initialized or in reset
     - status 3 and count error words, also when a capture is ARMED or TRIGGERED at the same time
   * - a trace read behind register commands, or a register command behind a trace read
     - executed in command order, and the trace read's status is decided when it executes, so a trace read sent after an accepted ARM gets status 1 and an ARM sent after a trace read with status 0 is refused while that burst is open
   * - a trace setting write, or ARM, while a capture is ARMED or TRIGGERED
     - refused with status 1, nothing changes
   * - ARM while TRACE_STATUS.ready is 0
     - refused with status 1
   * - ARM while a trace read that got status 0 has not closed its burst, counted from when the read executes
     - refused with status 1 and nothing changes, so the burst returns the old capture, and ARM is taken once every such burst has sent its last byte or a USB reset has dropped it. A core reset (SOFT_RESET or PLL unlock) drops the replies still queued, but a burst already on the bus is sent to its end and keeps ARM refused until then
   * - ARM and FORCE_TRIGGER in one write
     - armed, and triggered in the next core cycle, the first one in ARMED, as by an immediate trigger
   * - a trigger condition and ABORT in one cycle
     - ABORT wins, no trigger is taken, the capture ends with the abort flag
   * - a second trigger, or FORCE_TRIGGER, while TRIGGERED
     - ignored, status 0
   * - FORCE_TRIGGER or ABORT in IDLE or DONE
     - nothing changes, status 0
   * - a trigger condition, FORCE_TRIGGER or a second ABORT after an ABORT, before the state is DONE
     - ignored, status 0, and the capture ends with the abort flag
   * - an SDRAM reset during a capture
     - the capture ends (DONE) with the abort flag, ready reads 0 until the part is initialized again
   * - a core reset during a capture
     - the core returns to IDLE with reset settings, and the SDRAM side's capture is ended by a STOP as soon as the record crossing reopens. TRACE_STATUS.ready reads 0, so ARM is refused, until a snapshot taken after the SDRAM side has decided that STOP has arrived
   * - a record for the SDRAM side while the record crossing is full
     - the record waits in its stage, and a record that finds its stage full is dropped, sets TRACE_STATUS.loss and marks the next record of its stream with gap
   * - a read of the trace status registers during a capture
     - a snapshot a few microseconds old, final once the state is DONE
   * - any access in the first cycle after a reset ends
     - the port is closed until the FIFO reset handshake completes, then the command is executed normally, except a PAIR_BOUND or COMMIT access, which is held until the pair-bound store is cleared (1,536 core cycles after a core reset ends)
   * - a USB clock stop of more than 6 us inside a command or a reply
     - the USB reset drops the partial command, the rest of the reply and every queued command and reply, and the next session starts clean
   * - commands sent behind a soft reset
     - every command sent after SOFT_RESET is executed and answered, whatever the bridge was sending: the bridge holds the next command until the core reset has closed the command FIFO and sends it once the core is out of reset and the FIFO has reopened (about 1 us, the reset itself and the 17 rounds of both clocks in which the FIFO reopens). Replies still in the response FIFO are dropped. The host waits 30 us after SOFT_RESET before a PAIR_BOUND or COMMIT access that must not be held behind the clear of the pair-bound store
   * - a core reset (PLL unlock or SOFT_RESET) while replies are in flight
     - a reply that the bridge has started to send is completed, replies still in the response FIFO are dropped, and the command that the register file is executing gets no reply
   * - a subframe whose collection ends while another still waits for processing
     - the later subframe is dropped and the waiting one sets the deadline-miss bit

Trace formats
-------------

The trace memory is a ring of blocks of 256 words (1 KB), and block b occupies word addresses 256 b to 256 b + 255.
A block holds records of one stream only.
It starts with two header words, followed by up to 254 payload words (127 records of 64 bits, the earlier word in the low half at the lower address).
Words of a block after its last valid payload word are not written.
A block is closed when it is full, at a gap in its stream, and at the end of the capture.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - header word 0
     - content
   * - [31:28]
     - kind, 1 raw, 2 probe
   * - [27:24]
     - stream, raw: link 0 to 7, probe: 0
   * - [23]
     - trigger, the trigger fell inside this block or just before its first word
   * - [22]
     - gap, words of this stream were lost or not stored just before this block's first word
   * - [21]
     - last, the block was closed by the end of the capture
   * - [20:16]
     - 0
   * - [15:8]
     - capture number (TRACE_STATUS[23:16])
   * - [7:0]
     - payload words valid, 1 to 254

Header word 1 is the index of the block's first payload word among the stored words of its link since ARM (raw), or the index of its first record among the probe records since ARM (probe).

Raw payload is the 32-bit link words exactly as received, locked words only, in arrival order.
For example, if link 3 delivers locked words A, B and C and then an unlocked word, the stream of link 3 holds A, B, C at increasing addresses, and its next block starts with the gap flag set.
C went out alone as a half record because it had no partner when the lock was lost.

A probe record is 64 bits: [63:60] type, [59:36] context and [35:0] value.
The context bits below are counted within the context, so context bit 0 is record bit 36.

.. list-table::
   :header-rows: 1
   :widths: 6 16 44 34

   * - type
     - point
     - context
     - value
   * - 1
     - channelizer output (points 0 to 7)
     - [23:21] antenna, [20:19] carrier, [9:0] window address (sample k of the window, 0 to 537)
     - [17:9] I, [8:0] Q, as written to the capture buffer
   * - 2
     - lane result (point 8)
     - [23:21] antenna, [20:19] carrier, [18:16] code (group x COLS + column), [9:0] position (0 to NPOS - 1, at most 281)
     - [31:16] I, [15:0] Q of the lane accumulator
   * - 3
     - combiner metric (point 9)
     - [20:19] carrier, [18:16] code, [9:0] position (0 to NPOS - 1)
     - [35:0] stored metric
   * - 4
     - report entry (point 10)
     - [20:19] carrier, [18:16] code, [1:0] word i
     - [31:0] entry word i as in the report table
   * - 5
     - report header written (point 10)
     - 0
     - [31:0] the core's SEQ when the header was written
   * - 6
     - link event (point 11)
     - [23:21] link (group for a clock loss), [20:19] event (0 check error, 1 lock loss, 2 framing fault, 3 clock loss), [18:0] time since the subframe start in ticks (below), held at 524,287
     - [31:0] SEQ at the event

Context and value bits not listed are 0, and type 0 is never used.
Lane results of a pass come code by code and, within a code, antenna 0 first.
At full load (three carriers, eight codes, 282 positions) a subframe gives 1,692 passes of 32 lane results, or 54,144 type 2 records, and 3 x 8 x 282 = 6,768 type 3 records.
At COLS = 2 and 1 the same 54,144 type 2 records come as 3,384 passes of 16 and 6,768 passes of 8.
The four records of a report entry come in word order 0 to 3.

The layout of every record is the same at every lane count.
Only the tick of the link event time changes with the core clock, so that the 19-bit field covers 9.31 ms, 1.86 subframes, at each of them.

.. list-table::
   :header-rows: 1

   * - COLS
     - CHIP_CYCLES
     - core clock
     - event time tick
     - held at 524,287
   * - 4
     - 44
     - 56.32 MHz
     - 1 core cycle, 17.76 ns
     - 9.31 ms
   * - 2
     - 88
     - 112.64 MHz
     - 2 core cycles, 17.76 ns
     - 9.31 ms
   * - 1
     - 176
     - 225.28 MHz
     - 4 core cycles, 17.76 ns
     - 9.31 ms
