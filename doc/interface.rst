Detector interface
==================

This document gives what is seen at the detector's ports and registers, completely enough to verify from.
The rules behind the values (rounding, thresholds, timing) are in the Detector specification.

Top-level ports
---------------

PINTABLE

Link word
---------

============ ========= ================================================================
word         bits      content
============ ========= ================================================================
sample       31        1
\            30        SF, set on sample 0 of a subframe
\            29:18     I, 12-bit two's complement
\            17:6      Q, 12-bit two's complement
\            5:0       CRC-6 (x^6 + x + 1, initial 0, MSB first over bits 31:6)
idle         31:0      0x1ACFFC1D
============ ========= ================================================================

Words are sent MSB first, two bits per forwarded clock cycle, the earlier bit on the rising edge.
Slot s of a group carries a sample when floor((s + 1) x 256 / 375) > floor(s x 256 / 375).

Registers
---------

Addresses are 16-bit word addresses and data is 32 bits.
Shadow registers read back the shadow value.
Reset values not listed are zero.

=============================== ========= ================= ===========================================================================
address                         name      access            fields
=============================== ========= ================= ===========================================================================
0x0000                          ID        RO                0x55AD0001
0x0001                          PARAMS    RO                [7:0] LANES, [15:8] W, [23:16] CODES
0x0002                          CONTROL   WO, self-clearing [0] SOFT_RESET (no reply, the group bits of the same write are ignored), [1] GROUP_A_RESET, [2] GROUP_B_RESET
0x0003                          COMMIT    RW                write [7:0] configuration number; read [7:0] number in use for processing, [15:8] armed number, [17:16] state (0 IDLE, 1 ARMED, 2 CAPTURED)
0x0004                          STATUS    RO                [7:0] locked, [15:8] framed, [17:16] group clock present, [25:18] antenna mask of the last processed subframe
0x0005                          STICKY    RW1C              [7:0] overflow, [15:8] lock loss, [23:16] framing fault, [25:24] clock loss A and B, [26] deadline miss
0x0006                          SEQ       RO                subframe counter
0x0008                          DEBUG     WO, self-clearing [7:0] FORCE_OVF per antenna
0x000A                          REPORT_ACK WO               any write clears the report interrupt
0x0010                          WINDOW_START shadow, capture [13:0] decimated samples after the SF
0x0011                          CARRIER_ENABLE shadow       [2:0], reset 0x7
0x0012                          CHAN_SHIFT shadow, capture  [4:0]
0x0020 + c                      CODE_ENABLE shadow          [7:0] per carrier c, reset 0xFF
0x0024 + c                      BEAMS     shadow            [3:0] per carrier c, reset 8
0x0028                          NPOS      shadow            [9:0], reset 2W, clamped to 2..2W
0x0029                          THRESHOLD shadow            [15:0] in 1/256
0x002A                          ENERGY_WINDOW shadow        [4:0], reset 8
0x002B                          MULTIPATH_WINDOW shadow     [8:0] positions, reset 32
0x002C                          COLLISION_RATIO shadow      [8:0] in 1/256
0x002D                          TIMING_FRACTION shadow      [8:0] in 1/256
0x002E                          LEAKAGE_RATIO shadow        [8:0] in 1/256
0x002F                          FLOOR_SHIFT shadow          [2:0]
0x0030                          CENSOR    shadow            [15:0] in 1/256, reset 1024
0x1000 + 0x40 c + 8 k + w       CODE      shadow            chips 16w to 16w + 15 of code k of carrier c, chip 16w + i in bits [2i+1:2i]
0x2000 + 0x40 c + 8 b + a       WEIGHT    shadow            [31:16] wI, [15:0] wQ; reset: beam b is the unit vector on antenna b (wI = 32767)
0x4000 + 0x100 s + h            header    RO                slot s: h0 SEQ, h1 [7:0] configuration, [15:8] mask, [18:16] carriers, h2 cycles from subframe start to complete, h3 correlation cycles
0x4010 + 0x100 s + 4 (8c + k) + i entry   RO                i = 0 [31:30] status, [10:0] T8; i = 1 s_max[39:8]; i = 2 mpk[35:4]; i = 3 E[35:4]
=============================== ========= ================= ===========================================================================

"Shadow" registers are copied to their active copies by a commit (see Concurrent requests).
WINDOW_START, CHAN_SHIFT and the capture use of CARRIER_ENABLE take effect at the subframe start, and every other shadow register at the processing start of that subframe.

USB packets
-----------

Fields are little-endian.

============== ================================= ====================================================================
command        bytes from the host               reply
============== ================================= ====================================================================
write          0x01, address (2), data (4)       0x81, status
read           0x02, address (2)                 0x82, status, data (4)
trace read     0x03, word address (4), count (2) 0x83, status, count (2), count x 4 data bytes
other byte     1                                 0xEE, the byte
============== ================================= ====================================================================

======= ===========================================================
status  meaning
======= ===========================================================
0       done
1       refused, a commit is armed or captured
2       bad address, or a write to a read-only register
3       trace memory not available, data are 0xDEADBEEF error words
======= ===========================================================

A write of CONTROL.SOFT_RESET gets no reply.

Concurrent requests
-------------------

============================================ ===================================================================================
requests that meet                           outcome
============================================ ===================================================================================
host write while a commit is armed           refused with status 1, nothing changes
second COMMIT while one is armed             refused with status 1
COMMIT and a subframe start in one cycle     the commit waits for the next subframe start
report slot read while it is written         the read returns old or new data per word; h0 is written last, so reading h0 before and after the entries detects it
code bank or weight write during correlation only the shadow copy changes; the active copy is written only at a processing start
STICKY write-one-to-clear and a new event    the event wins, the bit stays set
trace read during capture                    not built yet (status 3)
any access in the first cycle after a reset  the port is closed until the FIFO handshake completes; the first command after it is executed normally
soft reset with commands queued behind it    the queued commands and replies are dropped
============================================ ===================================================================================

Report table
------------

The table has two slots, and subframe SEQ uses slot SEQ mod 2.
Entry (c, k) is written for every enabled code of a processed carrier; a disabled code's entry reads zero.

Trace formats
-------------

Trace capture is not built yet.
A raw trace word is 64 bits: two link words of one link with the link number and a 6-bit sequence count in a tag word.
