Detector interface
==================

This document gives what is seen at the detector's pins, registers and packets, completely enough to verify from.
The rules behind the values (rounding, thresholds, timing) are in the Detector specification.

Top-level ports
---------------

The FPGA top level is ``uad_fpga_top``.
The pins come from the Trellis database for the LFE5U-85F in CABGA554 and are written by ``fpga/gen_pins.py`` into ``fpga/uad_fpga_top.lpf``, which ``make pins-check`` checks against the ports and the bank rules.
Buses list their pins from bit 0 upwards.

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
The SDRAM pins are placed, and the clock and its 180 degree capture copy run, but the controller is not built yet, so the device is held deselected (CS# high, CKE high after reset) and DQ is not driven.

The LEDs show, from led[0] up: clock present on group A, clock present on group B, all eight antennas framed, and subframe processing in progress.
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

Registers
---------

Addresses are 16-bit word addresses and data is 32 bits.
Shadow registers read back the shadow value, and reads of write-only registers return 0 with status 0.
Reset values not listed are zero.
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
     - [7:0] LANES, [15:8] W, [23:16] CODES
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
     - [7:0] locked, [15:8] framed, [17:16] group clock present, [25:18] antenna mask of the last processed subframe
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
     - [13:0] decimated samples after the SF, limited to 12,784 - NWIN in the active copy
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
     - [9:0], reset 2W, limited to 2 to 2W in the active copy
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
     - [8:0] positions, reset 32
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
     - [11:0] two's complement in 1/64 chip, added to the leading edge before T8 is rounded, reset 31
   * - 0x0040 + 8c + k
     - LEAKAGE_BOUND
     - shadow
     - [8:0] in 1/256 for code k of carrier c, computed by the host from its code bank
   * - 0x1000 + 0x40 c + 8 k + w
     - CODE
     - shadow
     - chips 16w to 16w + 15 of code k of carrier c, chip 16w + i in bits [2i+1:2i], value v meaning j^v
   * - 0x2000 + 0x40 c + 8 b + a
     - WEIGHT
     - shadow
     - [31:16] wI, [15:0] wQ (two's complement); reset: beam b is the unit vector on antenna b (wI = 32767)
   * - 0x4000 + 0x100 s + h
     - REPORT header
     - RO
     - slot s: h0 SEQ, h1 [7:0] configuration, [15:8] antenna mask, [18:16] carriers, h2 cycles from the subframe start to the header write, h3 cycles from the array start to the last metric
   * - 0x4010 + 0x100 s + 4 (8c + k) + i
     - REPORT entry
     - RO
     - i = 0: [31:30] status, [10:0] T8; i = 1: s_max[39:8]; i = 2: mpk[35:4]; i = 3: E[35:4]

LEAKAGE_BOUND must follow the code bank, so the host writes it with the code words.
For every pair of codes j and k of a carrier, it takes one noise-free path of code j at delays from 0 to 3/8 chip in steps of 1/8 chip, forms code k's metrics |X_jk(p/2 + delay)|^2 at half-chip spacing, and keeps the largest sum W_jk of ENERGY_WINDOW consecutive metrics over all delays.
X_jk(t) is the sum over integer chip lags l of the aperiodic correlation R_jk(l) = sum over i of j^(v_j[i + l] - v_k[i]) times the chip pulse at t - l, where the chip pulse is the transmit root-raised cosine (roll-off 0.22) through the channel filter, normalized to 1 at its peak.
A_j is the smallest, over the same delays, of the largest such sum on code j's own correlator.
Then LEAKAGE_BOUND[c][k] = min(511, ceil(256 x margin x max over j of W_jk / A_j)), with a margin of 1.0 in the Monte Carlo record.
The testbench and the Monte Carlo compute it in ``leakage_bounds`` of the stimulus library.
For example, the code bank of seed 1 gives bounds from 14 to 20 at an energy window of 6 and a margin of 1.0.

Writes to read-only or unmapped addresses reply status 2, and reads of unmapped addresses return 0 with status 2.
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
     - refused, a commit is armed or captured
   * - 2
     - bad address, or a write to a read-only register
   * - 3
     - trace memory not available; the data are 0xDEADBEEF error words

A write of CONTROL.SOFT_RESET gets no reply.
Commands run in order and replies come back in command order.
While the settings copy of a commit runs (at most about 260 core cycles) the register file holds the next command, and a COMMIT written with no antenna on line replies only after both copies are done.

The bridge follows the FT232H synchronous FIFO mode: OE# is asserted one cycle before RD#, a byte is taken on each USB clock edge with RXF# and RD# low, and a byte is sent on each edge with TXE# and WR# low.

Report table
------------

The table has two slots, and subframe SEQ uses slot SEQ mod 2.
From the processing start of a subframe until its header is written, its slot reads zero, h0 included.
The entries are written first and the header last, as one row, and the interrupt rises with it.
Entry (c, k) is written for every enabled code of a processed carrier; a disabled code's entry reads zero.
T8 is nonzero only for status 1 (accepted), while s_max, mpk and E are given for every enabled code.
The table is not cleared by a core reset, so after a reset the host waits for the interrupt before it reads a slot.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a shadow, code, weight or COMMIT write while a commit is armed or captured
     - refused with status 1, nothing changes
   * - a host command while a settings copy runs
     - held until the copy is done, then executed
   * - COMMIT and a subframe start in one cycle
     - the commit waits for the next subframe start
   * - a report slot read while it is written
     - the slot reads zero until the header row is written, then the new report; reading h0 before and after the entries shows whether it changed
   * - a code bank or weight write during correlation
     - only the shadow copy changes; the active copy is written only at a processing start
   * - a STICKY write-one-to-clear and a new event in one cycle
     - the event wins and the bit stays set
   * - SOFT_RESET with a group bit in one write
     - the soft reset is done and the group bits are ignored
   * - a trace read during capture
     - not built (status 3)
   * - any access in the first cycle after a reset ends
     - the port is closed until the FIFO reset handshake completes, then the command is executed normally
   * - commands queued behind a soft reset
     - dropped, with every reply still queued
   * - a subframe whose collection ends while another still waits for processing
     - the later subframe is dropped and the waiting one sets the deadline-miss bit

Trace formats
-------------

Trace capture is not built yet.
Raw words will be stored 64 bits at a time as two link words of one link, with the link number and a sequence count in a tag word, so that every word can be accounted for.
