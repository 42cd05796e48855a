# FPGA top level

`uad_fpga_top` puts the generic core (`uad_core`) on the LFE5U-85F-8 in the CABGA554 package.
It adds the PLLs, the reset logic and the I/O cells, and nothing else, so every ECP5 primitive
of the design is either here or in `rtl/tech/ecp5`. The core sees plain clocks, resets and pad
signals and does not know which device it runs on.

## Clocks

The PLLs (`uad_fpga_clocks`) and their settings, and the domain that each clock feeds, are in the
clock and reset plan, section Clocks.

In the release 4.0 run at 252ea4f (`make -k -j10 full MC_THREADS=6`) every clock meets its
target on all four seeds of `make pnr-seeds`, with no hold violation listed and the PLL read-back
passing. The place-and-route record has no section on this run, so the maximum frequencies that
each seed's timing summary gives are listed below in MHz.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core (`clk_core`) | 56.32 | 75.98 | 68.98 | 73.99 | 80.15 |
| SDRAM (`clk_sdram`) | 100 | 129.75 | 128.27 | 128.50 | 133.01 |
| USB (`usb_clkout`) | 60 | 93.48 | 88.87 | 86.36 | 93.44 |
| link A (`link_clk_p[0]`) | 120 | 167.34 | 153.19 | 143.78 | 164.18 |
| link B (`link_clk_p[1]`) | 120 | 155.47 | 159.21 | 143.27 | 155.88 |
| reference (`clk_ref`) | 10 | 1282.05 | 1282.05 | 1270.65 | 1283.70 |

`make closure-bars` fails in the same run, because only seed 4 beside the committed seed meets
every bar. Seed 2 keeps 22.5 % on the core clock against the 30 % bar, and both link clocks of
seed 3 stay below 144 MHz.

## Clock-domain crossings

The six clock nets of the routed design (core, SDRAM, reference, USB and the two link clocks)
meet only at the crossings listed in the clock and reset plan, section Crossings. nextpnr prints
only the worst path per pair of clocks and has no maximum-delay constraint, so `make pnr` and
every seed of `make pnr-seeds` run `flow/crossings.py` on the routed netlist and nextpnr's
detailed timing report (`--detailed-timing-report`). It finds every path from a flop or RAM of
one clock to a flop or RAM of another, takes the worst arrival at each capture pin, and fails on
a listed crossing with no path, a path over its own bound, a path on no list, or a report without
the per-endpoint section. It also fails a pointer row (a gray pointer, or a FIFO's reset request
or acknowledge) whose bound is longer than the shorter of its two clock periods, taken from the
clock constraints in nextpnr's report. The report clock has no net of its own here, so its
crossings are core paths.

nextpnr does not time a LUT RAM from its write clock to its read data. The check bounds those
paths by the RAM's write clock to read data delay (0.72 ns, Trellis timing database, speed
grade 8) plus the worst arrival at the reading flop. `make crossings-test` (in CI) routes a small
two-clock design in seconds and shows the check passing on it and failing on a planted
unsynchronized flop, on a toggle routed through 32 LUT levels (7.23 ns against its 6.67 ns
bound, beside a 6.93 ns status path that meets its own loose bound in the same clock pair), on a
report without the detailed section, and on a table whose FIFO acknowledge row allows one 10 ns
period of its receiving clock although the acknowledge leaves on the 6.67 ns clock. These
figures are from `make crossings-test` on the working tree on top of d482b8f, where the run
took 29 s. The release runs do not include `make crossings-test`, so they were not repeated in
the release 4.0 run either.

In the release 4.0 run at 252ea4f the check passes on all four seeds. Each of them has 17,539
paths between clocks, none unlisted, and none of the 14 pointer bounds above the shorter period.
The slowest pointer path is in the trace record FIFO on every seed, against its bound of 10 ns:
3.53 ns on seed 1 (request), 3.52 ns on seed 2 (acknowledge) and 3.50 ns on seeds 3 and 4
(request). With every pointer row bounded by its receiving period instead, as in the crossing
table before d482b8f, the routed seed 1 netlist of the same run fails on 7 of the 14 pointer
rows. We checked this by running `flow/crossings.py` on that netlist against a copy of the table
with those seven bounds changed. The same netlist passes against the table as committed.

## SDRAM I/O budget

The part is the Micron MT48LC8M32B2-6A at 100 MHz and CL 3 (Micron MT48LC8M32B2 256Mb x32 SDRAM
data sheet, AC characteristics). Every command, address, DQM and write data pin is launched by an
output register in its own I/O cell on the rising edge of `clk_sdram`. The clock pin leaves
through an `ODDRX1F` with D0 = 0 and D1 = 1, so the part's rising edge comes half a cycle later
and its setup and hold both see about 5 ns. The DQ input registers sit in the same I/O cells as
the write data registers, behind a `DELAYG` (tap count `DQ_DELAY` of `uad_sdram_ctrl`, 0 today),
and capture a read word on the fourth rising edge after the READ left its register.

nextpnr does not time the paths inside the I/O logic or the clock insertion delay, so the I/O
cell figures below are assumed. The clock pin and every other SDRAM pin use the same kind of I/O
cell on the same clock network, so most of their delay cancels and only the skew between them
counts. `make sdram-io` places the unit alone on its real pins (seed 1, at 9184cac), and all 55
SDRAM pins and the clock pin get their registers in the I/O logic (56 IOLOGIC components in the
log). The one fabric path at the pins is the DQ output enable, which routes in 3.95 ns there (path
to `g_dq[31].u_pad.T`). The release 4.0 run does not include `make sdram-io`, so that figure was
not repeated. In the whole design of the release 4.0 run at 252ea4f, nextpnr's detailed timing
report puts the worst arrival of the same path (at `g_sdram_dq[31].u_pad.T`) at 4.27 to 4.70 ns
on seeds 1 to 4. The slowest of the 32 DQ pads is `g_sdram_dq[28]` on seed 3 at 4.85 ns, which
is also the worst path from the SDRAM clock to a pad that nextpnr reports on that seed. The
enable rises a cycle before the first write word and falls a cycle after the last, so it has a
full cycle of slack.

| SDRAM item | value | source |
|---|---|---|
| skew between the clock pin and a command or data pin (I/O cells) | 0.5 ns | assumed |
| board trace mismatch between clock and command or data | 0.5 ns | assumed |
| internal clock edge to SDRAM clock pin (ODDRX1F and LVCMOS33 buffer) | 4.0 ns | assumed |
| board flight, clock out and DQ back | 0.5 ns each | assumed |
| pad through DELAYG (0 taps) to the input register | 1.0 ns | assumed |
| setup and hold of the I/O input register | 0.5 ns each | assumed |
| tCMS, tDS (setup at the part) | 1.5 ns | data sheet |
| tCMH, tDH (hold at the part) | 0.8 ns | data sheet |
| tAC (CL 3), tOH | 5.4 ns max, 2.7 ns min | data sheet |

Commands and write data change 5.0 ns before the part's edge and again 5.0 ns after it. With
1.0 ns of skew in all, the setup margin at the part is 5.0 - 1.0 - 1.5 = 2.5 ns and the hold
margin is 5.0 - 1.0 - 0.8 = 3.2 ns, for the commands (tCMS, tCMH) and the write data (tDS, tDH)
alike.

For reads, let S be the round trip from the internal clock edge through the clock pin, the
board, the part's DQ pins and back to the input register, 4.0 + 0.5 + 0.5 + 1.0 = 6.0 ns. The
part sees the READ at 5.0 + 4.0 + 0.5 = 9.5 ns, and the word due at its third edge after that is
driven from tAC after the second edge until tOH after the third. At the input register it is
valid from 5.0 + 20.0 + 5.4 + S = 36.4 ns until 5.0 + 30.0 + 2.7 + S = 43.7 ns. The capture edge
at 40.0 ns leaves 3.6 - 0.5 = 3.1 ns of setup margin (tAC) and 3.7 - 0.5 = 3.2 ns of hold margin
(tOH).

| margin | value |
|---|---|
| command setup, tCMS | 2.5 ns |
| command hold, tCMH | 3.2 ns |
| write data setup, tDS | 2.5 ns |
| write data hold, tDH | 3.2 ns |
| read capture setup, tAC | 3.1 ns |
| read capture hold, tOH | 3.2 ns |

Any round trip S from 2.8 ns to 9.1 ns still captures the right word. If the board gives less,
the `DELAYG` taps add delay to S, and if it gives more, the capture edge moves one cycle later
through `READ_LATENCY` of `uad_sdram_ctrl`. Every assumed figure must be replaced by the board and
I/O cell data before the trace path is signed off.

## USB I/O budget

The USB FIFO runs on the 60 MHz CLKOUT of the FT232H (16.67 ns). Every USB pin has its register
in its I/O cell: the data, RXF# and TXE# come in through the input delay line (`DELAYG`) into an
input register, and the data, RD#, WR#, OE# and SIWU# leave from output registers. Placement
therefore no longer enters the pad paths. The bus enable (`usb_data_oe`) stays a fabric flop,
because the bridge leaves the bus undriven for a whole clock at each turnaround. The protocol
that copes with the extra clock in each direction is in the specification, section USB bridge.

All times below are measured from the CLKOUT edge at the FT232H pin. Figures marked assumed come
from memory of the FT232H and ECP5 data sheets or are typical board values, and nextpnr does not
report the paths inside the I/O cell or the clock insertion delay.

| USB path item | min | max | source |
|---|---|---|---|
| FT232H output valid after CLKOUT (RXF#, TXE#, data) | 1.0 ns | 7.2 ns | assumed, FT232H data sheet |
| FT232H setup of RD#, WR#, OE# and data before CLKOUT | 8.0 ns | | assumed, FT232H data sheet |
| FT232H hold after CLKOUT | 0.0 ns | | assumed, FT232H data sheet |
| board flight of CLKOUT and of each signal, matched | 0.4 ns | 0.5 ns | assumed |
| CLKOUT pin to I/O register clock (PCLK pin, global network) | 3.0 ns | 3.5 ns | assumed |
| pad to input register, without the delay line | 0.8 ns | 1.0 ns | assumed |
| delay line at 127 taps (about 25 ps a tap) | 2.8 ns | 3.6 ns | assumed |
| input register setup, hold | 0.1 ns | 0.0 ns | assumed |
| output register clock to pad, LVCMOS33 | 1.5 ns | 3.0 ns | assumed |
| output buffer enable or disable | | 3.0 ns | assumed |
| bus enable flop to pad T, routed | | 2.74 ns | nextpnr, release 4.0 run at 252ea4f (2.53 to 2.74 ns on seeds 1 to 4) |

Inputs. The byte launched at one edge arrives at the input register at most 7.2 + 0.5 + 1.0 +
3.6 = 12.3 ns after that edge, while the next edge reaches the register at least 16.67 + 0.4 +
3.0 = 20.07 ns after it. The setup margin is 20.07 - 12.3 - 0.1 = 7.67 ns. The next byte can
start to change 16.67 + 1.0 + 0.4 + 0.8 + 2.8 = 21.67 ns after the first edge, and the capturing
edge arrives at most 16.67 + 0.5 + 3.5 = 20.67 ns after it, so the hold margin is 1.0 ns.
Without the delay line the hold margin would be 1.0 - 2.8 = -1.8 ns, and a byte could mix two
bytes. Centering the window would need about 6.5 ns of delay, more than the line can give, so we
set the largest value, 127 taps (`INPUT_DELAY` of `uad_usb_bridge`), which puts all the spare
time on the hold side.

Outputs. An output register launches at 0.4 + 3.0 = 3.4 ns to 0.5 + 3.5 = 4.0 ns after the
CLKOUT edge, and its value reaches the FT232H 5.3 ns to 7.5 ns after that edge. It must arrive
8.0 ns before the next edge, at 8.67 ns, which leaves a setup margin of 1.17 ns. The hold margin
at the same edge is 5.3 ns. This is still the tightest external path of the design, but it no
longer depends on where the bridge is placed.

Bus turnaround. The enable reaches the pads at most 0.5 + 3.5 + 2.74 + 3.0 = 9.74 ns after the
edge that sets it. The bridge raises it one clock after OE# has gone high at the FT232H, and OE#
goes low again only one clock after the enable has fallen, so either side has 16.67 ns plus the
launch time before the other one drives. The same clock lies between the enable and the first
WR#, and between the last WR# and the enable falling.

In the release 4.0 run at 252ea4f all 14 USB pads have their registers in the I/O logic on seeds
1 to 4, as read from each seed's routed netlist. Each seed has 14 SIOLOGIC cells. Ten of them
(the eight data pins, RXF# and TXE#) hold the input register with a delay value of 127, the eight
data pins hold the output register as well, and RD#, WR#, OE# and SIWU# hold only their output
register. None of the 109 flops that synthesis marks for an I/O cell (`syn_useioff`) is left in
the fabric. The 64 IOLOGIC cells of each seed are the 55 SDRAM pins, the SDRAM clock pin and the
eight link data pins.

Every register-to-register path of the USB clock meets 60 MHz in that run, at 86.36 to 93.48 MHz.
The critical path starts at the TXE# input register on every seed and passes the byte counter of
the reply (the carry chain of `tx_index_after`) before it ends at the output register of a data
pin: `usb_d[0]` on seeds 1 and 4 (10.70 ns on both), `usb_d[1]` on seed 2 (11.25 ns) and
`usb_d[2]` on seed 3 (11.58 ns). The slowest output path of the layout before the pins moved into
I/O registers at 4beacfa (5.75 ns from a fabric flop to `usb_rd_n`) no longer exists. nextpnr's
cross-domain reports give 0.94 to 1.14 ns from the USB clock to the core and 1.59 to 1.97 ns the
other way, and the bus enable reaches the data pads' T inputs in at most 2.74 ns (seed 1), the
figure used above.

Every assumed figure of this budget must be replaced by the FT232H and ECP5 data sheet values
and the board's lengths before a board is run. The output setup margin of 1.17 ns is the one to
watch.

## Link input budget

Each link group is a source-synchronous DDR input: four LVDS data pairs at 240 Mb/s and the
forwarded 120 MHz clock, so a bit lasts 4.17 ns and the clock period is 8.33 ns. The front end
launches every data pair centre-aligned to its clock, with each clock edge a quarter period
(2.08 ns) after the data changes, within the launch window, duty cycle and skew that the
interface document sets as requirements of the link format (Detector interface, section Link
electrical format). The clock pair enters on its PCLK pin and reaches the `IDDRX1F` of its four
pairs through the primary clock network (nextpnr promotes `link_clk_p[0]` and `link_clk_p[1]` to
global nets). Every data pin passes through a `DELAYG` in the generic DDR receive mode for a
centred clock on the system clock (`DEL_MODE "SCLK_CENTERED"` in `rtl/tech/ecp5/tech_iddr.sv`),
which delays the data by about the clock's insertion delay, so the data sheet's setup and hold
for that mode apply at the pins.

The bitstream holds a tap count, not a mode. nextpnr-ecp5 turns DEL_MODE into a count only when
the cell carries no DEL_VALUE, and otherwise writes DEL_VALUE whatever the mode says. Our
synthesis reads the cell library's declaration of `DELAYG`, which gives every instance DEL_VALUE
0, so the first version of the wrapper (d937e02) had SCLK_CENTERED in its netlist and no delay at
all in its bitstream. `make link-delay-taps` places two small designs on bank 7 pins, each with
a reference `DELAYG` of 5 taps beside the delay under test, and reads the
`IOLOGIC*.DELAY.DEL_VALUE` words back with `ecppack` and `ecpunpack`. The centred mode alone,
read without the cell library, comes out as 0100111, or 39 taps (SCLK_ALIGNED gives 50 in the
same way). `tech_iddr` therefore passes DEL_VALUE 39 with the mode, and the same target checks
that the wrapper, read like the whole design, comes out with the same count. It fails with the
wrapper of d937e02 ("SCLK_CENTERED alone is built as 39 taps, tech_iddr as 0 taps").

At about 25 ps a tap (assumed, as in the USB budget) 39 taps are about 1.0 ns. The data sheet's
setup and hold were measured with the delay that the vendor's tools set for the mode, and
whether that is also 39 taps is not known here. A difference of n taps moves about 25n ps from
the setup side to the hold side or back, and the smallest margin below covers 23 taps.

The ECP5 and ECP5-5G Family Data Sheet was not at hand, so its figures below come from memory
and are marked assumed. They are the setup and hold of generic DDRX1 inputs with clock and data
centred at the pins (GDDRX1_RX.SCLK.Centered, clock on a PCLK pin) in its external switching
characteristics, the same at every speed grade, and a maximum data rate of 500 Mb/s for that
mode, so 240 Mb/s is within it. Both must be confirmed against the data sheet before a board is
run.

| link input item | value | source |
|---|---|---|
| data setup before each clock edge at the pins, GDDRX1_RX.SCLK.Centered, grade 8 | 0.52 ns | assumed, ECP5 and ECP5-5G Family Data Sheet, external switching characteristics |
| data hold after each clock edge at the pins, same mode | 0.52 ns | assumed, same |
| highest data rate of the mode | 500 Mb/s | assumed, same |
| front-end launch: data change of the group to the next clock edge | 2.08 ns +- 0.25 ns | link format requirement |
| front-end skew between the data pairs of a group | +- 0.10 ns | link format requirement |
| forwarded clock duty cycle 45/55 or better: falling edge moved by | up to 0.42 ns | link format requirement |
| board skew within a group, clock pair included (about 15 mm of mismatch) | +- 0.10 ns | assumed |
| clock jitter not shared with the data | 0.10 ns | assumed |

The rising edge is the reference of the launch, so the duty cycle moves only the falling edge,
and only the bits captured on it (the later bit of each pair) lose the 0.42 ns (5 % of 8.33 ns).
Each bit is valid for half a bit on either side of its capturing edge, 2.08 ns, from which the
data sheet's setup or hold, the launch offset, the front-end skew, the board skew and the jitter
are taken: 2.083 - 0.52 - 0.25 - 0.10 - 0.10 - 0.10 = 1.013 ns. The falling-edge bits keep
1.013 - 0.417 = 0.597 ns.

| link bits | setup margin | hold margin |
|---|---|---|
| captured on the rising edge | 1.01 ns | 1.01 ns |
| captured on the falling edge | 0.60 ns | 0.60 ns |

Every margin is positive with the assumed figures, and the mode's data rate covers 240 Mb/s, so
the receivers use the fixed centred delay and no training. A data sheet setup or hold of up to
1.12 ns would still leave the falling-edge bits a positive margin. If the data sheet gives less
margin than that, or does not qualify the mode at 240 Mb/s, each receiver has to train its own
delay (`DELAYF`) in a training mode before lock, which is not built. nextpnr does not time the
paths inside the I/O logic or the clock insertion delay, so no routed run checks this budget.
The `IDDRX1F` outputs and everything after them are fabric paths of the link clock and are
timed by nextpnr. In the release 4.0 run at 252ea4f the 16 outputs reach their first flops
(`history` in `uad_link_rx`) at most 2.20 ns after the clock edge (seed 4, with 2.15, 1.82 and
1.85 ns on seeds 1 to 3, worst arrivals in nextpnr's detailed timing report), well within the
8.33 ns period, and both link clocks meet 120 MHz on every seed (section Clocks). `make synth
pack` at ea069aa shows eight `DELAYG` with DEL_MODE SCLK_CENTERED and DEL_VALUE 39, one on each
link data pin, each feeding the `IDDRX1F` of its pin, and the pack log connects each of them to
its pin's I/O logic. The synthesized netlist of the release 4.0 run has the same eight, the pack
log of every seed connects each of them to its pin's I/O logic, and on seeds 1 to 4 the routed
IOLOGIC of each link data pin holds its `IDDRX1F` with a delay value of 39.

## Resets

The board reset and the resets that the top derives from it are in the clock and reset plan,
section Resets.

## Pins and banks

The pins are picked by `gen_pins.py` from the Trellis database and written to
`uad_fpga_top.lpf`, which must not be edited by hand. The same script checks a constraint file
against the ports of the top: every port must have a pin and an I/O standard, each interface must
sit in its bank, the clocks on their PCLK pins, LVDS inputs on the true side of an A/B pair with
the complement left free and 100 ohm termination, one VCCIO per bank, and a FREQUENCY on every
clock input. `make pins` rewrites the file, and `make pins-check` checks it and runs the
self-test, in which nine broken pin plans must all be rejected. The check also fails when the
file differs from what the script would write, so a hand edit such as two swapped data pins is
caught as well.

The pin and bank plan for the board team, with every port's pin, bank, VCCIO, standard,
constraints and I/O cell use, is `doc/pin_plan.rst`. It is generated by `gen_pins.py plan` from
the constraint file, the top's ports, the Trellis database and the synthesized netlist (`make
pin-plan` after `make synth`), and `make pin-plan-check`, a CI step after synthesis, fails when
the committed plan differs from what the script writes or when a link data pin does not pass a
`DELAYG` in SCLK_CENTERED mode with a nonzero DEL_VALUE into an `IDDRX1F` on its group's clock.
Each failure was seen once: with two pins of `link_data_p[1]` swapped by hand in the plan, and
with the netlist of d937e02, whose link `DELAYG` cells carry DEL_VALUE 0, one of them also
changed to USER_DEFINED.

The four LEDs show, from `led[0]` up: clock present on group A, clock present on group B, all
eight antennas framed, and subframe processing in progress. `report_irq` is high while a report
waits for REPORT_ACK.
