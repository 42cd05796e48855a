Clock and reset plan
====================

The detector runs on six clocks that are asynchronous to each other.
Three come from the 10 MHz board reference through the PLLs in ``uad_fpga_clocks``, and three arrive on their own clock pins: the two forwarded link clocks and the USB clock.
The core (``uad_core``) sees only plain clocks and reset pins, so the PLLs and the board reset logic sit in the FPGA top level.
Every domain has its own reset, released through a synchronizer (``tech_reset_sync``) on the domain's own clock, under the rules of the specification, section Resets.
The pins and I/O standards of the clock and reset inputs are in the Detector interface, section Top-level ports.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - clock
     - source
     - frequency
     - domains and logic it feeds
   * - ``clk_ref``
     - board reference pin
     - 10 MHz
     - PLL A and PLL B, and the power-on flops that make the board reset
   * - ``clk_sdram``
     - PLL A (``u_pll_sdram``), CLKOP
     - 100 MHz
     - SDRAM domain: controller, block writer and reader, the SDRAM sides of the record FIFO and of both trace read FIFOs, the SDRAM I/O cell registers and the forwarded SDRAM clock (inverted through an output DDR cell)
   * - ``clk_mid``
     - PLL B (``u_pll_mid``), CLKOP
     - 80 MHz
     - PLL C only
   * - ``clk_core``
     - PLL C (``u_pll_core``), CLKOP
     - 56.32 MHz
     - core domain: read sides of the link FIFOs, framers, channelizers, correlator array, combiner, resolver, register file, sequencer, the trace core side, the core sides of the command, response and record FIFOs, and the loss detectors of every clock watch
   * - report clock
     - ``clk_core`` through ``tech_clock_divider``
     - 28.16 MHz in silicon
     - report table. On the FPGA the wrapper passes ``clk_core`` through with an enable in every other cycle (specification, section Report clock)
   * - ``link_clk[0]``, ``link_clk[1]``
     - forwarded LVDS clock of link group A and B
     - 120 MHz, +-200 ppm, may stop
     - link group domain: the four receivers, the write sides of the four link FIFOs, and the divider and clean-run counter of the group's speed bridge
   * - ``clk_usb``
     - FT232H CLKOUT (``usb_clkout``)
     - 60 MHz, stops when the host is absent
     - USB domain: the bridge and its I/O cell registers, the USB sides of the command, response and both trace read FIFOs, and the divider and clean-run counter of the USB clock watch

With feedback from CLKOP, a PLL's output is f_in x CLKFB_DIV / CLKI_DIV and its VCO runs at the output times CLKOP_DIV.
PLL C closes its loop through CLKOS instead, so its VCO runs at f_in / CLKI_DIV x CLKFB_DIV x CLKOS_DIV and CLKOP is the VCO divided by CLKOP_DIV.
The ECP5 PLL needs a VCO between 400 and 800 MHz and a phase detector of at least 3.125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 6 14 9 11 15 9 12 10 9 10

   * - PLL
     - input
     - CLKI_DIV
     - phase detector
     - feedback
     - CLKFB_DIV
     - CLKOS_DIV
     - VCO
     - CLKOP_DIV
     - output
   * - A
     - 10 MHz ``clk_ref``
     - 1
     - 10 MHz
     - CLKOP
     - 10
     - unused
     - 600 MHz
     - 6
     - 100 MHz
   * - B
     - 10 MHz ``clk_ref``
     - 1
     - 10 MHz
     - CLKOP
     - 8
     - unused
     - 640 MHz
     - 8
     - 80 MHz
   * - C
     - 80 MHz ``clk_mid``
     - 25
     - 3.2 MHz
     - CLKOS, internal (INT_OS)
     - 16
     - 11 (51.2 MHz)
     - 563.2 MHz
     - 10
     - 56.32 MHz

Every CPHASE is its divider less one (CLKOP_CPHASE in every PLL, CLKOS_CPHASE in PLL C), as for an output without a phase shift.
All three use ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2, which are the values that Trellis' ``ecppll`` writes for every plan.
PLLs A and B enable only CLKOP. PLL C enables CLKOP and CLKOS and leaves the CLKOS pin open.

The core clock is 56.32 MHz (44 x 1.28 MHz) and cannot be made in one step, because 56.32 / 10 = 704 / 125 and a PLL fed by the reference would need an input divider of 125 and a 0.08 MHz phase detector.
We therefore go through 80 MHz, which divides by 25 to 3.2 MHz.
From there the loop has to multiply by 17.6, which no single CLKFB_DIV can do, so PLL C closes it through CLKOS.
CLKFB_DIV 16 and CLKOS_DIV 11 together multiply by 176, the VCO runs at 563.2 MHz, and CLKOP_DIV 10 gives 56.32 MHz.
A search over every divider set with feedback from CLKOP in both PLLs finds none for 56.32 MHz with both phase detectors at 3.125 MHz or more and the intermediate clock at 400 MHz or less.

The loop of PLL C is closed on the PLL's internal path from CLKOS (FEEDBK_PATH INT_OS, with CLKFB tied to CLKINTFB), not through the clock network.
In the Trellis database the external feedback paths (FEEDBK_PATH CLKOP, CLKOS, CLKOS2 and CLKOS3) have no bits in the PLL tile.
A bitstream fed back externally from CLKOS would therefore read back exactly like one with CLKFB left on CLKOP, which runs the core at 3.2 x 16 = 51.2 MHz with the same dividers.
INT_OS has bits of its own, so internal feedback is the only kind that the read-back below can confirm, and we chose it for that reason.
A fourth PLL fed by the 51.2 MHz output was kept as a fallback in case internal feedback could not be built, and it was not needed.

PLL C is held in reset (PLLRST_ENA, RST driven by the inverted lock of PLL B) until PLL B has locked, so that it never trains on a drifting input.
PLLs A and B run from configuration and are never reset.
The lock of PLL A gives ``sdram_locked``, and ``core_locked`` is the lock of PLL C and of PLL B together.

The constraint file puts a FREQUENCY on the three clock pins of the reference, the USB clock and both link clocks, and nextpnr takes the PLL outputs from the frequency attributes of each PLL instance.
The synthesized netlist clocks its cells from seven nets: the core, SDRAM, reference and USB clocks, the two link clocks and the PLL B output.
PLL C's feedback net (``core_feedback``) runs from its CLKINTFB output to its CLKFB input and clocks nothing else.
The report clock adds no net on the FPGA.

PLL read-back
~~~~~~~~~~~~~

nextpnr times the core clock from the FREQUENCY_PIN_CLKOP attribute of PLL C, not from its dividers, so its timing report says nothing about what the bitstream programs.
``make pll-check`` (in CI) reads PLL C back from a real bitstream instead.
It builds ``uad_fpga_clocks`` alone in a small wrapper (``tests/cases/pll``) with the reference and the LEDs on the pins of the FPGA top, places and routes it, packs it with ecppack and unpacks it with ecpunpack.
``flow/pll_check.py`` then reads the unpacked configuration.
Note that ecpunpack shows PLL C's CLKFB input on the fabric wire JCLKFB1, because that routing choice shares bit F11B0 with INT_OS.
nextpnr's own configuration has the dedicated route from CLKINTFB, which has no bits, so the check reads no routing of the PLL tiles.

The check finds PLL C by placement, not by its settings.
It takes the site of the one PLL instance named ``u_pll_core`` from nextpnr's routed netlist and reads that site's two tiles (``PLL0_LL`` and ``BANKREF8`` for the lower left site).
The bitstream must have PLLs at exactly the sites of the routed netlist, and only PLL C's tile may have its reset input enabled (PLLRST_ENA), so a routed netlist of another run cannot point the check at PLL A or B.

The check then requires FEEDBK_PATH INT_OS and reads CLKI_DIV, CLKFB_DIV, CLKOS_DIV and CLKOP_DIV, each stored less one.
From the 80 MHz input it computes CLKOP as 80 / CLKI_DIV x CLKFB_DIV x CLKOS_DIV / CLKOP_DIV and fails unless that is exactly 56.32 MHz, with the VCO between 400 and 800 MHz and the phase detector at 3.125 MHz or more.
It also fails on a missing tile or word and on any line of a PLL tile that it cannot read.
The same target builds two copies of the clock module with a planted fault each, made by sed in the build folder, and feeds the check two damaged copies of the good configuration.
Each must fail with its own message.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - build
     - read back
     - result
   * - as written
     - INT_OS, dividers 25, 16, 11 and 10, VCO 563.2 MHz, CLKOP 56.32 MHz
     - pass
   * - CLKOP feedback (FEEDBK_PATH and CLKFB changed)
     - no FEEDBK_PATH bits, the same dividers, CLKOP computed as 56.32 MHz
     - fails, feedback external
   * - CLKOP_DIV 11
     - INT_OS, CLKOP 51.2 MHz
     - fails, wrong frequency
   * - as written, CLKOS_DIV word removed
     - no CLKOS_DIV in ``BANKREF8``
     - fails, missing word
   * - as written, FEEDBK_PATH line garbled
     - a line of ``PLL0_LL`` not understood
     - fails, unread line

These are the results of ``make pll-check`` on the working tree on top of commit 1cb0c8a, which took 29 s.
Every seed of ``make pnr-seeds`` runs the same check on its own compressed bitstream, and a seed whose bitstream fails it fails too.
On the same tree, seed 1 of the whole design placed PLL C at the lower left site as well and passed the check with the same dividers.
A stand-in for nextpnr that returned that seed's results with FEEDBK_PATH CLKOP made the seed fail.
In the release 4.0 run at 252ea4f all four seeds placed PLL C at the lower left site (``EHXPLL_LL``) and passed the read-back of their own bitstreams with the same dividers.

A pass shows that the bitstream programs PLL C for 56.32 MHz from an 80 MHz input with internal feedback from CLKOS.
PLL B is not read back, so the 80 MHz input rests on its settings.
The check says nothing about lock time or jitter, and the loop filter settings at a loop division of 176 have been tried neither on a board nor against Lattice's own loop calculation.

Resets
------

The board reset (``rst_board_n``) comes from a four-flop shift register on ``clk_ref`` in ``uad_fpga_top``.
The board reset pin clears it asynchronously, and its flops start at zero after configuration, so the board reset is also asserted for four reference cycles after power-on.
The FPGA top derives the core, SDRAM and USB reset pins of the core from it, so a board reset asserts every domain reset at once.

.. list-table::
   :header-rows: 1
   :widths: 12 26 24 38

   * - reset
     - causes
     - released
     - synchronizer and what the reset does
   * - core
     - board reset, loss of lock of PLL B or C (both through ``rst_core_n``), CONTROL.SOFT_RESET
     - when the board reset is released and both PLLs are locked, and five core cycles after a soft reset
     - ``u_core_reset_in`` and ``u_core_reset`` in ``uad_core``. Clears all state and configuration and flushes queued host commands and replies
   * - link group A, B
     - board reset, loss of the group's clock, CONTROL.GROUP_A_RESET or GROUP_B_RESET
     - after the clean run of the group's clock (specification, section Speed bridge)
     - the group's speed bridge (``u_link_a.u_bridge``, ``u_link_b.u_bridge``). Resets that group's receivers and the write sides of its FIFOs, and the group leaves combining
   * - USB
     - board reset (through ``rst_usb_n``), loss of the USB clock
     - after the clean run of the USB clock (specification, section USB clock stop)
     - the USB clock watch (``u_usb_watch``), then ``u_usb.u_usb_reset``. Resets the bridge and the USB sides of its two FIFOs and of the trace read FIFOs, whose other sides drop queued commands, replies and words through the handshake
   * - SDRAM
     - board reset, loss of lock of PLL A (both through ``rst_sdram_n``)
     - when the board reset is released and PLL A is locked
     - ``u_sdram_trace.u_reset``. Aborts a trace with a status flag and initializes the memory again
   * - report
     - board reset, core reset
     - at a phase edge after the core reset (specification, section Report clock)
     - the report table's read path. Its rows and their flags are kept through a core reset and cleared only by the board reset
   * - board, inside blocks
     - board reset
     - on the second edge of each clock after the board reset
     - one synchronizer per clock in each block: ``u_wr_board`` and ``u_rd_board`` in every ``uad_cdc_fifo``, ``u_board_watched`` and ``u_board_core`` in every ``uad_clock_watch``, ``u_board_core`` in ``uad_core``, ``uad_usb_bridge``, ``uad_trace`` and ``uad_trace_snapshot``, ``u_board_usb`` in ``uad_usb_bridge``, and ``u_board_sdram`` in ``uad_trace_snapshot``. Clears the state that outlives the domain resets: FIFO pointers and handshakes, loss detectors and reset requests, the report clock divider and row flags, the status snapshot and the trace close count (specification, section Cross-domain FIFO reset)

The speed bridges and the USB clock watch are one module, ``uad_clock_watch``, with their own loss and clean-run limits.
Each brings the board reset into its watched clock and into the core clock through synchronizers of its own.

Order
~~~~~

At power-up and after every board reset the domains leave reset in this order.

1. The board reset is released on the fourth reference edge after the pin rises.
2. The SDRAM reset follows when PLL A is locked, two SDRAM edges later.
   PLL C leaves its reset when PLL B locks, and the core reset follows when both are locked, four core edges later.
   The report table leaves its reset at a phase edge after the core.
3. The USB reset follows once the USB clock has run its clean run, and each link group once its own clock has.
   A stopped clock holds its own domain and nothing else.
4. Every CDC FIFO reopens once both of its sides are out of reset, through the handshake (specification, section Cross-domain FIFO reset).

PLL lock times are not given here, because no board has been measured.
A later loss of lock of PLL B or C resets only the core, and one of PLL A only the SDRAM side.
A clock loss or a host group bit resets only its own link group, and a soft reset only the core.

Reset distribution
~~~~~~~~~~~~~~~~~~

Inside the core domain only flops whose value after a reset matters take the reset, as the specification states in section Resets.
State registers, valid flags, counters, pointers, sticky status and settings keep it, and pipeline and data registers lose it.
A register without reset is read only under a flag or state that the reset clears and that is set no earlier than the register itself is loaded.
For example, the correlator lanes keep their valid, last and load flags, while the products, sums and results are plain flops that are meaningful only while those flags say so.

The table counts the flops of each unit on an asynchronous reset (core, board or domain reset) and without one, in bits, from Yosys after ``proc`` with the generic wrappers.
A channelizer is counted once, and the core has eight.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - unit
     - with reset, before
     - with reset, now
     - registers that lost the reset
   * - channelizer (``uad_chan``)
     - 443
     - 86
     - rounding pipeline, capture write address and data, read port data, the window's finish flag copy, the filter's pass index and tags, the side fields of its five pipeline stages, its accumulators and result tags
   * - correlator array
     - 3,650
     - 454
     - products, sums and results of all 32 lanes with their first and last marks, code word, chip, sample and side registers of the distribution, pass tags and result tags, and the compare pipeline of the code copy
   * - link group
     - 466
     - 466
     - none. The framer's sample outputs had no reset value before either and now sit in a block of their own
   * - USB bridge
     - 503
     - 231
     - packet fields, the assembled command, reply status, data and length, trace words and the core-side command entry
   * - report table
     - 121
     - 72
     - launch slot, row and address, read word select and read data
   * - combiner
     - 615
     - 331
     - host address, copy index and written flag, pass tags, the data fields of the control pipeline (its valid bits became a shift register of their own), beam sums and the metric fields beside met_valid
   * - resolver with its serial multipliers
     - 3,054
     - 410
     - per-code values, operands and guard sums, report and level fields, the store's write address and data, the data fields of the read, window and compare stages, and the multipliers' operands and products
   * - register file
     - 624
     - 546
     - command address, data and kind, and the reply status, data and kind (the host state, target and reply valid keep it)
   * - sequencer
     - 438
     - 126
     - subframe and collection tags, the collection and queued masks with their SEQ and cycle, the antenna mask and the processing SEQ, cycle and correlation timing
   * - trace core side (``uad_trace``, core clock)
     - 1,303
     - 596
     - words and their locked flags, check errors, register read data and status, the held word, the stage slots' gap flags, and the probe's point decode, pass fields, entry records and output record
   * - SDRAM side (``uad_sdram_trace``)
     - 778
     - 607
     - the controller's queued and burst address and data fields and last write kind, the reader's current address and the status word beside its valid flag

The combiner, resolver, sequencer and SDRAM counts come from ``proc``, ``flatten`` and ``memory_map`` of the unit's own arrays, so arrays without reset are counted as flops.
The SDRAM writer already kept its data out of reset.
The arithmetic divider wrapper (``tech_arith_divider``) still resets all 118 of its bits, most of what is left in the resolver.

Reset network
~~~~~~~~~~~~~

The core reset synchronizer (``u_core_reset``) drives the reset of every unit of the core domain through the reset tree (``u_core_reset_tree``, wrapper ``tech_reset_tree``).
On the FPGA the tree is a DCCA, so the reset runs on one of the global networks beside the five clocks.
The global carries the reset active high, and the wrapper inverts it back, so synthesis folds that inversion into each flop's active-low reset and the slices' LSR inputs take the global with no LUT between.
This matters, because nextpnr routes the loads of a global from the global wire of each tile only when they are its direct loads, and with one inverter LUT in front the reset would again be an ordinary net of 7,000 loads.
The ASIC flow builds the same net as a buffered reset tree, and the generic wrapper is a plain net.

Each reset still asserts at once and releases in the same cycle as the synchronizer, since the DCCA is a buffer with no register.
The release then has the synchronizer's clock-to-out, the inverter and the global's delay to reach every LSR input within one core period of 17.76 ns.
We have not checked that nextpnr times this path through the DCCA.

With the core parameter ``UNIT_RESET_REGS`` set, the tree drives one flop per unit instead (``g_unit_reset[*].g_reg``, eighteen in all: both link groups, the eight channelizers, correlator array, combiner, resolver, the core side of the USB bridge, register file, sequencer, report table and trace path), and each flop drives the reset of its unit.
These flops are cleared asynchronously with the synchronizer and set on the next core edge after it releases, so every unit leaves the core reset one core cycle later and all of them on the same edge.
The core then leaves the board reset five core edges after both PLLs are locked rather than four, and a soft reset six cycles after the write rather than five.
The flops carry ``keep`` (``dont_touch`` in the ASIC flow), because synthesis would otherwise merge them into one.
The parameter is off by default and in the FPGA build.
``make lint-core`` elaborates the core with the parameter set, and the top-level testbench can build it with ``TB_PARAMS=-GUNIT_RESET_REGS=1`` and a ``TB_BUILD`` folder of its own, but no target of ``make test`` or ``make full`` runs that build, so planted bug m74 on these flops is missed.

The global was chosen over the registers from the routed pips of the release 3.0 run.
About 90 % of the reset's pips led to the flops of a single unit, so one register per unit would have removed only the shared tenth and left the largest units' reset nets in general routing, while the global's loads are routed and locked before the general router starts.

Verification of the distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A regression that starts every flop at zero cannot see a register that wrongly lost its reset, because zero is also the value that the removed reset gave.
The checks below therefore start flops and memories at random values.

* The Verilator unit benches of the channelizer, correlator array, link group, USB bridge, report table, combiner, resolver, register file with the sequencer, trace unit and SDRAM side are built with ``--x-assign unique --x-initial unique`` and run with ``+verilator+rand+reset+2`` and a seed.
  Each has a reset of its domain in mid-traffic followed by an access in the first cycle after it.
* ``make tb-short-random`` (in ``make full``) runs the short top-level cases on a build with random initial values, with every core reset of a case landing on random state as well.
* ``make xstate`` runs the core in four states through one processed subframe, its report and its interrupt, and ``make xstate-planted`` still fails on a flop whose reset was removed.
* Planted faults that remove a needed reset are rows of the mutant table (operator ``drop-assignment`` on a reset line). The valid flag of the code bank's active copy without its reset is caught by ``corr-test`` at power-up, and the USB bridge's held-command flag by ``usb-test``, which resets the USB domain while a command waits at a command FIFO closed by a core reset.

Simulators act on the edge of an asynchronous reset, so a flop that starts at a random value with its reset already low keeps that value until its first clock edge.
The benches therefore drive their reset pins low just after time zero, and the top-level testbench pulses every clock a few times with the resets asserted before time zero, as the level-sensitive reset of silicon would clear those flops at once.

Ports
~~~~~

Every queue between two domains is a CDC FIFO, so a reset on one side closes the FIFO's port on the other side too.
The table gives what each port does while the logic behind it is in reset, and when it reopens.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - port
     - domain
     - while in reset
     - reopens
   * - link data pins
     - link group
     - received words are dropped, and the group's antennas leave combining
     - when the group reset is released, then relock and two subframe flags before the group rejoins (specification, section Speed bridge)
   * - link FIFO, write side
     - link group
     - closed
     - when both the group and the core are out of reset and the handshake is done
   * - link FIFO, read side
     - core
     - closed. The framer counts a closed FIFO as a framing fault, so the antenna leaves combining
     - as the write side
   * - USB pins
     - USB
     - RD#, WR#, OE# and SIWU# high, data bus undriven, no byte taken or sent
     - in the first USB cycle after the bridge leaves reset, which takes a byte already waiting on the bus
   * - command FIFO
     - USB to core
     - closed, queued commands are dropped
     - when both the USB domain and the core are out of reset and the handshake is done
   * - response FIFO
     - core to USB
     - closed, queued replies are dropped
     - as the command FIFO
   * - register bus (``cmd_valid``, ``rsp_valid``)
     - core
     - no command reaches the register file
     - with the command FIFO
   * - trace record FIFO
     - core to SDRAM
     - closed, and records offered meanwhile are lost. An SDRAM reset aborts a running capture, and a core reset returns the trace core side to IDLE (specification, section Resets and host access)
     - when both the core and the SDRAM side are out of reset and the handshake is done
   * - trace read request and data FIFOs
     - USB and SDRAM
     - closed. After an SDRAM reset the bridge closes an open burst at its stated length with error words, and after a USB reset it drops the burst
     - when both the USB domain and the SDRAM side are out of reset and the handshake is done
   * - SDRAM pins
     - SDRAM
     - CKE low, COMMAND INHIBIT on the command pins, DQ undriven
     - on release, with the power-up initialization, after which TRACE_STATUS.ready is set (specification, section SDRAM reset)
   * - report table write and read ports
     - report
     - ``rep_ready`` and ``hdr_ready`` low, no read reply
     - at the second phase edge after the core reset ends (specification, section Report clock)
   * - ``report_irq``
     - core
     - low
     - on the next report
   * - ``led[1:0]`` (clock present)
     - core, board reset only
     - untouched by a core reset. A board reset sets them, and they fall once a clock has been quiet for the loss limit, also a clock that has not run since the board reset (specification, section Speed bridge)
     - at once
   * - ``led[3:2]`` (all framed, processing)
     - core
     - low
     - when the antennas are framed again and processing restarts

No flop of the core takes the board reset without a synchronizer on its own clock, so every release reaches the flops that it clears just after an edge of their clock, about a period before the next one.
The report clock divider is released with the report table's row flags, and the report clock's first edge comes a core cycle later.

Crossings
---------

Every path between two clocks of the FPGA build is listed below, named by its launching cells
and its synchronizer or capture cells, with the bound that its routed delay must meet.
``flow/crossings.py`` reads these two tables after every place and route (``make pnr`` and each
seed of ``make pnr-seeds``) and fails the run when a listed crossing has no path, when a path
exceeds its own row's bound, when a path between two clocks matches no row, or when the report
lacks nextpnr's per-endpoint timing (``--detailed-timing-report``).

The check finds the paths itself. It follows every net of the routed netlist from each flop,
I/O register, block RAM or LUT RAM output through combinational cells to the next flop or RAM
input, and keeps those whose two ends are on different clocks. The delay of a path is the worst
arrival that nextpnr reports at its capture pin, so each capture flop is judged on its own and
a slow path elsewhere in the same pair of clocks cannot hide it. The rows are tried in order
and the first row whose clocks, pin kind and both name patterns match takes the path.

Names are those of the routed netlist, where a flop is named after its RTL register or after a
net next to it. A pattern matches a cell's own name, the names of the nets that it drives and,
for the capture cell, the net at its pin, and ``*`` stands for any text. Because synthesis
sometimes names a flop after a neighbouring instance, a launch pattern names the FIFO or unit
and the capture pattern names the synchronizer.

The kind column says what crosses: ``pointer`` (a gray pointer, or a FIFO's reset request or
acknowledge), ``toggle``, ``level``, ``reset`` (a reset request), ``release`` (the board reset
release), ``RAM read``, ``copy`` or ``one clock``. The check fails a ``pointer`` row whose bound
is longer than the shorter of its two clock periods, which it takes from the clock constraints
in nextpnr's report (see Bounds below).

The report clock is the core clock divided by two in silicon, but on the FPGA it is the core
clock with an enable (``tech_clock_divider`` in ``rtl/tech/ecp5``). Its three crossings
therefore have the same net on both sides. They are marked ``same clock``, timed as core paths
by nextpnr's own check, and the crossing check only confirms that their cells exist, reach each
other and sit on the core clock.

========= ==============================================
clock     net
========= ==============================================
core      ``$glbnet$clk_core``
report    ``$glbnet$clk_core``
sdram     ``$glbnet$clk_sdram``
link_a    ``$glbnet$link_clk_p[0]$TRELLIS_IO_IN``
link_b    ``$glbnet$link_clk_p[1]$TRELLIS_IO_IN``
usb       ``$glbnet$usb_clkout$TRELLIS_IO_IN``
ref       ``clk_ref$TRELLIS_IO_IN``
========= ==============================================

============================================= ====== ====== =========================================================================== ========================================================================= ===== ========= ==================
crossing                                      from   to     launch                                                                      capture                                                                   pin   kind      bound
============================================= ====== ====== =========================================================================== ========================================================================= ===== ========= ==================
link A FIFO pointers, request                 link_a core   ``u_core.u_link_a.g_link[*].u_fifo.*``                                      ``u_core.u_link_a.g_link[*].u_fifo.u_rd_sync_*``                          data  pointer   1 link_a cycle
link A FIFO pointers, acknowledge             core   link_a ``u_core.u_link_a.g_link[*].u_fifo.*``                                      ``u_core.u_link_a.g_link[*].u_fifo.u_wr_sync_*``                          data  pointer   1 link_a cycle
link A FIFO LUT RAM read                      link_a core   ``u_core.u_link_a.g_link[*].u_fifo.g_lut.u_ram.*``                          ``*``                                                                     data  RAM read  2 core cycles
link A clock toggle                           link_a core   ``u_core.u_link_a.u_bridge.u_toggle_sync.d*``                               ``u_core.u_link_a.u_bridge.u_toggle_sync.stage*``                         data  toggle    71 core cycles
link A group reset request                    core   link_a ``u_core.u_link_a.u_bridge.*``                                              ``u_core.u_link_a.u_bridge.u_request_watched.*``                          reset reset     1024 link_a cycles
link A group hold                             core   link_a ``u_core.u_link_a.u_bridge.*``                                              ``u_core.u_link_a.u_bridge.u_hold_sync.*``                                data  level     8 link_a cycles
link B FIFO pointers, request                 link_b core   ``u_core.u_link_b.g_link[*].u_fifo.*``                                      ``u_core.u_link_b.g_link[*].u_fifo.u_rd_sync_*``                          data  pointer   1 link_b cycle
link B FIFO pointers, acknowledge             core   link_b ``u_core.u_link_b.g_link[*].u_fifo.*``                                      ``u_core.u_link_b.g_link[*].u_fifo.u_wr_sync_*``                          data  pointer   1 link_b cycle
link B FIFO LUT RAM read                      link_b core   ``u_core.u_link_b.g_link[*].u_fifo.g_lut.u_ram.*``                          ``*``                                                                     data  RAM read  2 core cycles
link B clock toggle                           link_b core   ``u_core.u_link_b.u_bridge.u_toggle_sync.d*``                               ``u_core.u_link_b.u_bridge.u_toggle_sync.stage*``                         data  toggle    71 core cycles
link B group reset request                    core   link_b ``u_core.u_link_b.u_bridge.*``                                              ``u_core.u_link_b.u_bridge.u_request_watched.*``                          reset reset     1024 link_b cycles
link B group hold                             core   link_b ``u_core.u_link_b.u_bridge.*``                                              ``u_core.u_link_b.u_bridge.u_hold_sync.*``                                data  level     8 link_b cycles
USB clock toggle                              usb    core   ``u_core.u_usb_watch.u_toggle_sync.d*``                                     ``u_core.u_usb_watch.u_toggle_sync.stage*``                               data  toggle    282 core cycles
USB reset request                             core   usb    ``u_core.u_usb_watch.*``                                                    ``u_core.u_usb_watch.u_request_watched.*``                                reset reset     256 usb cycles
USB hold                                      core   usb    ``u_core.u_usb_watch.*``                                                    ``u_core.u_usb_watch.u_hold_sync.*``                                      data  level     8 usb cycles
command FIFO pointers, request                usb    core   ``u_core.u_usb.u_cmd_fifo.*``                                               ``u_core.u_usb.u_cmd_fifo.u_rd_sync_*``                                   data  pointer   1 usb cycle
command FIFO pointers, acknowledge            core   usb    ``u_core.u_usb.u_cmd_fifo.*``                                               ``u_core.u_usb.u_cmd_fifo.u_wr_sync_*``                                   data  pointer   1 usb cycle
command FIFO LUT RAM read                     usb    core   ``u_core.u_usb.u_cmd_fifo.g_lut.u_ram.*``                                   ``*``                                                                     data  RAM read  2 core cycles
response FIFO pointers, request               core   usb    ``u_core.u_usb.u_rsp_fifo.*``                                               ``u_core.u_usb.u_rsp_fifo.u_rd_sync_*``                                   data  pointer   1 usb cycle
response FIFO pointers, acknowledge           usb    core   ``u_core.u_usb.u_rsp_fifo.*``                                               ``u_core.u_usb.u_rsp_fifo.u_wr_sync_*``                                   data  pointer   1 usb cycle
response FIFO LUT RAM read                    core   usb    ``u_core.u_usb.u_rsp_fifo.g_lut.u_ram.*``                                   ``*``                                                                     data  RAM read  2 usb cycles
trace read request FIFO pointers, request     usb    sdram  ``u_core.u_trace_path.u_sdram_trace.u_reader.*``                            ``u_core.u_trace_path.u_sdram_trace.u_reader.u_request_fifo.u_rd_sync_*`` data  pointer   1 sdram cycle
trace read request FIFO pointers, acknowledge sdram  usb    ``u_core.u_trace_path.u_sdram_trace.u_reader.*``                            ``u_core.u_trace_path.u_sdram_trace.u_reader.u_request_fifo.u_wr_sync_*`` data  pointer   1 sdram cycle
trace read request FIFO LUT RAM read          usb    sdram  ``u_core.u_trace_path.u_sdram_trace.u_reader.u_request_fifo.g_lut.u_ram.*`` ``*``                                                                     data  RAM read  2 sdram cycles
trace read data FIFO pointers, request        sdram  usb    ``u_core.u_trace_path.u_sdram_trace.u_reader.*``                            ``u_core.u_trace_path.u_sdram_trace.u_reader.u_data_fifo.u_rd_sync_*``    data  pointer   1 sdram cycle
trace read data FIFO pointers, acknowledge    usb    sdram  ``u_core.u_trace_path.u_sdram_trace.u_reader.*``                            ``u_core.u_trace_path.u_sdram_trace.u_reader.u_data_fifo.u_wr_sync_*``    data  pointer   1 sdram cycle
trace read data FIFO LUT RAM read             sdram  usb    ``u_core.u_trace_path.u_sdram_trace.u_reader.u_data_fifo.g_lut.u_ram.*``    ``*``                                                                     data  RAM read  2 usb cycles
trace read close toggle                       usb    core   ``u_core.u_usb.trace_close_toggle*``                                        ``u_core.u_usb.u_close_sync.*``                                           data  toggle    8 usb cycles
trace read burst level                        usb    core   ``u_core.u_usb.trace_burst_busy*``                                          ``u_core.u_usb.u_busy_sync.*``                                            data  level     8 usb cycles
trace record FIFO pointers, request           core   sdram  ``u_core.u_trace_path.u_trace.u_records.*``                                 ``u_core.u_trace_path.u_trace.u_records.u_rd_sync_*``                     data  pointer   1 sdram cycle
trace record FIFO pointers, acknowledge       sdram  core   ``u_core.u_trace_path.u_trace.u_records.*``                                 ``u_core.u_trace_path.u_trace.u_records.u_wr_sync_*``                     data  pointer   1 sdram cycle
trace status snapshot request                 sdram  core   ``u_core.u_trace_path.u_trace.u_snapshot.request*``                         ``u_core.u_trace_path.u_trace.u_snapshot.u_request_sync.*``               data  toggle    1 core cycle
trace status snapshot answer                  core   sdram  ``u_core.u_trace_path.u_trace.u_snapshot.answer*``                          ``u_core.u_trace_path.u_trace.u_snapshot.u_answer_sync.*``                data  toggle    1 sdram cycle
trace status snapshot copy                    sdram  core   ``u_core.u_trace_path.u_trace.u_snapshot.*``                                ``*``                                                                     data  copy      2 core cycles
board reset release to core                   ref    core   ``*``                                                                       ``*``                                                                     reset release   2 core cycles
board reset release to sdram                  ref    sdram  ``*``                                                                       ``*``                                                                     reset release   2 sdram cycles
board reset release to link_a                 ref    link_a ``*``                                                                       ``*``                                                                     reset release   2 link_a cycles
board reset release to link_b                 ref    link_b ``*``                                                                       ``*``                                                                     reset release   2 link_b cycles
board reset release to usb                    ref    usb    ``*``                                                                       ``*``                                                                     reset release   2 usb cycles
report table requests                         core   report ``u_core.u_report.launch_*``                                                ``u_core.u_report.u_ram.*``                                               data  one clock same clock
report read data                              report core   ``u_core.u_report.u_ram.*``                                                 ``u_core.*``                                                              data  one clock same clock
report phase and reset release                core   report ``u_core.u_report_clock.*``                                                 ``u_core.u_report.*``                                                     data  one clock same clock
============================================= ====== ====== =========================================================================== ========================================================================= ===== ========= ==================

Bounds
~~~~~~

A bound in cycles is converted with the period that nextpnr's report gives for that clock, so
every bound in core cycles follows the core clock (17.76 ns a cycle at 56.32 MHz).

A gray pointer and a FIFO's reset request and acknowledge must settle within the shorter of the
launching and the receiving clock periods. The receiving period comes from the FIFO model, which
allows a synchronizer to see a changing bit one sample late but not two. The launching period
keeps the skew between the bits under one step of the source, so that a step has arrived before
the next one leaves and the receiver never sees two steps in flight. The link FIFOs' request
path from the 120 MHz link clock into the core, for example, is bounded by the 8.33 ns link
period and not by the 17.76 ns core period. The snapshot request and answer are single toggles
that do not change again until they are answered, so they keep one receiving period. In the
release run of release 4.0 at 252ea4f every seed meets every row, with 17,539 paths between
clocks, none unlisted, and the slowest pointer path in the trace record FIFO at 3.50 to 3.53 ns
(against 10 ns), as the crossing check reports for each seed. The first run at 56.32 MHz (seed 1,
working tree on top of 1cb0c8a) had 1.49 ns there.

A single toggle or level that only has to be seen at all (the clock toggles, the close toggle,
the burst level and the reset requests) has the specification's latency as its bound. The
clock-loss limits are times, 1.25 us for a link clock and 5 us for the USB clock, which are 71
and 282 core cycles at 56.32 MHz. A hold is raised half way to the loss, so it must reach the
watched clock before a stop that is later declared lost can end, which leaves nearly half the
limit. Its bound of eight receiving cycles (67 ns for a link group, 133 ns for USB) is far inside
that and keeps the release short as well.

Three kinds of path are not bounded by a synchronizer and get an argument instead.

* LUT RAM reads of the link, command, response and trace read FIFOs. nextpnr does not time a
  LUT RAM from its write clock to its read data. A word and its pointer step are written on
  the same write edge, and the reader uses the word no earlier than two receiving edges after
  the pointer's first synchronizer stage has taken it, so the write-to-use delay must stay
  under two receiving periods. The check bounds it from above by the RAM's write clock to
  read data delay (0.72 ns at speed grade 8) plus the worst arrival at the reading flop,
  which covers every route from the RAM output to that flop.
* The trace status snapshot copy. The copy is loaded together with the request toggle and held
  until the answer returns, and the core takes it two core edges after the request's first
  synchronizer stage, so it must settle within two core periods.
* The board reset release. The raw board reset reaches only the two stages of reset
  synchronizers, and these stages are the endpoints of the bound. They are the board reset
  synchronizers, one per clock in each block (``u_wr_board`` and ``u_rd_board`` in every
  ``uad_cdc_fifo`` and the others that the Resets table lists), and the synchronizers of the
  core, SDRAM and USB resets, whose pins the FPGA top derives from the board reset. The FIFO
  pointers, the handshakes and every other flop that the board reset clears take it from one of
  these synchronizers on their own clock. At the first edge after the release the second stage
  samples the first stage while it is still cleared, so it can take a 1 no earlier than the
  second edge. By then its own clear has been released, as long as the release reaches it less
  than one receiving period after the first stage. The check bounds each stage within two
  receiving periods and does not compare the two stages of a synchronizer.

The trace record FIFO crosses inside its block RAM, which is written on the core clock and read
on the SDRAM clock. No routed net crosses there, and the word is read only after its pointer has
been synchronized, like a LUT RAM word.
