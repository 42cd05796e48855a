Floorplan
=========

The whole design (``uad_fpga_top``) fills 69 % of the LUT sites of the LFE5U-85F (58,102 of 83,640 after packing in the release run of release 4.0 at 252ea4f), and without guidance the placer spreads the link groups and the trace path across the middle of the device.
We therefore constrain eight groups of units to rectangular regions of the tile grid, next to the pins they serve, and leave the rest of the design free.
The constraints are applied by ``flow/floorplan.py``, which ``nextpnr-ecp5`` runs through ``--pre-place`` in ``make pnr`` and ``make pnr-seeds``.

Tile grid and pins
------------------

Coordinates are nextpnr tile coordinates, with X from 0 at the left edge to 126 at the right and Y from 0 at the top to 95 at the bottom.
The pads sit in column 0 (banks 7 and 6), column 126 (banks 2 and 3) and row 0 (banks 0 and 1).
Rows 10, 34 and 58 hold the multipliers and rows 22, 46, 70 and 82 the block RAMs.
The pins of the interfaces land here:

.. list-table::
   :header-rows: 1

   * - interface
     - bank
     - pad tiles
   * - link group A (clock and four data pairs)
     - 7
     - X 0, Y 17 to 44 (clock at Y 44)
   * - link group B
     - 6
     - X 0, Y 47 to 77 (clock at Y 47)
   * - SDRAM control, address, clock
     - 2
     - X 126, Y 11 to 41
   * - SDRAM data
     - 3
     - X 126, Y 50 to 86
   * - USB FIFO
     - 1
     - Y 0, X 71 to 98

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - tiles (X, Y)
     - units (instance pattern)
     - constrained LUTs / LUT sites
     - reason
   * - link_a
     - 1 to 22, 10 to 46
     - link group A (``u_link_a``)
     - 1,050 / 5,544
     - receivers, link FIFOs and speed bridge beside their pads and clock pin
   * - link_b
     - 1 to 22, 47 to 84
     - link group B (``u_link_b``)
     - 1,077 / 5,880
     - the same for group B
   * - raw
     - 23 to 32, 10 to 84
     - raw stages of the trace core side (``u_trace.g_raw[*]``)
     - 632 / 5,440
     - next to both link groups instead of between them
   * - trace
     - 33 to 45, 1 to 56
     - control of the trace core side (``u_trace`` without its raw stages and probe unit) and the write side of its record FIFO
     - 971 / 5,304
     - beside the raw stages and the correlator, so that the command, snapshot and output queue logic stays in one place
   * - centre
     - 46 to 110, 1 to 56
     - correlator, combiner, resolver (``u_corr``, ``u_comb``, ``u_resolver``)
     - 16,887 / 26,520
     - the block between the link groups and the SDRAM side, where the placer puts these units anyway
   * - bounds
     - 75 to 110, 57 to 85
     - pair-bound shadow RAMs of the register file (``u_regfile.g_bound[*]``) and the resolver's active pair-bound store (``u_resolver.u_bounds``)
     - 1,283 / 7,488
     - the 31 block RAMs of the bound path on rows 70 and 82 below the resolver, clear of the centre region
   * - usb
     - 64 to 104, 1 to 10
     - USB bridge (``u_usb``)
     - 899 / 2,624
     - below the bank 1 pads, whose registers are in the I/O cells
   * - sdram
     - 111 to 125, 8 to 90
     - SDRAM side of the trace path (``u_sdram_trace``), and the block RAM and read side of the trace record FIFO
     - 3,232 / 8,512
     - beside banks 2 and 3, along the whole SDRAM pin range; the record FIFO's block RAM output is not registered, so its read data must stay beside the writer

The LUT counts are those that the script printed in the release run of release 3.0 at 08f9cc2, the same on every seed. In the release 4.0 run the script freed 938 LUTs and the regions hold 406 (raw) to 14,715 (centre) LUTs, the centre 55 % of its sites.
The channelizers (about 24,600 LUTs), the register file, the report table, the trace probe unit, and the clock and reset logic are not constrained.
They fill the lower half of the device and the space left inside the regions.
The usb region lies inside the top of the centre region, and every other pair of regions is disjoint.
In release 3.0 no region had more than 64 % of its LUT sites taken by its own units (the centre region, against 53 % in release 2.0), and in release 4.0 the centre has 55 %.

The trace and centre regions were added for W = 141 at 56.32 MHz.
In the first run at that clock, with the regions of release 1.0, the core clock kept only 13.8 and 14.4 % on two seeds, and its worst path ran through the unconstrained control of the trace core side across the device and back several times (place-and-route record).
A region that took the whole trace core side, probe unit included, filled 70 % of its LUT sites and stalled the router.
With the probe unit left out and the record FIFO in the SDRAM region, the FIFO's write interface (ready, the output queue's pop and the write) crossed the device twice in one core cycle, so the FIFO is split by instance name: its write side (``wr_*``, ``u_wr_*``, ``staged*``) goes with the output queue and its block RAM and read side (``rd_*``, ``u_rd_*``, ``g_block``) with the SDRAM writer.
Its gray pointers, handshakes and the RAM's write port then cross the device, and the crossing check bounds the pointers by the SDRAM period.

The bounds region came with the busy-cell resolver.
Its active pair-bound store is one 512-bit row per pair of codes (15 block RAMs), written from the 16 shadow RAMs of the register file over a 512-bit copy bus and read through a 512-to-8 byte select.
Without a region the placer put the store on the block RAM rows of the left half of the centre region, between the correlator and the combiner, and the shadow RAMs further left, so both buses ran through the busiest tiles of the device.
The committed seed and one other were still routing when the 90-minute limit stopped them (run 6 of the place-and-route record).
With the region the nets of the bound path leave the centre region, and its wire use per tile falls from about 42 to 38 (``flow/congestion.py``).
The rest of the register file follows its shadow RAMs into the region.
Since then both stores hold 64-bit words (6 block RAMs each, no bus wider than 64 bits), and the region was kept as it was; run 9 of the place-and-route record placed 12 block RAMs in it, and the design without the region has not been tried.

The centre region follows the arrangement that the placer finds without constraints, with the correlator on the left, the combiner in the middle and the resolver on the right of the upper half.
Our first centre region (X 30 to 105, Y 15 to 70) pushed these units down from the top rows.
The static placer places without regard to regions and then moves every constrained cell to the nearest free site inside its region, so the correlator piled up along the region's top edge, the wirelength after legalisation rose by 17 % on average, and three of four seeds were still routing after 30 minutes (place-and-route record).
The link groups and the raw stages are the only units that we move far from where the placer puts them, and they are small.

Cells are matched by instance name below the top (for example ``(^|\.)u_sdram_trace\.``), so a wrapper instance around the trace path keeps its cells in their regions.
Pads, I/O logic, PLLs and clock buffers have fixed sites and are skipped.

Yosys names a LUT after a net near it, and that net can belong to another unit, so a name alone can pull a LUT into a region that it does not serve.
In run 9 of the place-and-route record, LUTs of the register file's command logic carried names of the trace unit and the resolver, sat in the trace strip and the centre, and put two crossings of the device into one core cycle.
A LUT whose outputs reach no cell of the region of its name is therefore left to the placer, and the script repeats this until no such LUT is left (1,046 LUTs on the netlist of run 10).
Carry chains and LUT RAM are not freed, because their cells must stay together.

A flop takes the region of the LUT that drives its data input, even when its own name belongs to another unit or to none.
The packer may put such a pair into one slice, and a pair whose halves are constrained to two regions can never be legalised.
The static placer's legaliser then keeps searching and never returns.
This happened on the first try, where the USB bridge's flops that register the output of the SDRAM side's LUT RAM were in the usb region and the RAM in the sdram region, and four seeds were still legalising after 30 minutes.
In the release run of release 3.0 the rule moves 1,024 flops.

Checks
------

The script prints the cells, by type, and the sites of each region, and it stops nextpnr with an error when a region gets no cell or when any cell type needs more sites than its region has.
``make pnr-seeds`` copies those lines into each seed's ``timing.txt``.
Both checks were seen to fail: a pattern for the USB bridge that matches nothing (``u_usb_bridge``) gives ``floorplan: error: region usb got no cell``, and an SDRAM region of 5 x 13 tiles (on the netlist of 4f87fca) gives ``floorplan: error: region sdram has 480 TRELLIS_COMB sites for 3212 cells``, each with nextpnr exit status 1.

Placement
---------

.. image:: ../runs/pnr/placement-release4-seed1.png
   :alt: Placement of seed 1 in the release run of release 4.0, one colour per unit, regions outlined

The picture shows the committed seed (1) of the release run of release 4.0 at 252ea4f, drawn by ``flow/placement_png.py`` from the routed netlist, one tile per 6 x 6 pixels in the colour of the unit with the most cells in the tile.
The regions are outlined in cyan and the colours are listed in the place-and-route record.
The trace region is the white strip left of the correlator.
Link group A (green) sits beside its pads in rows 17 to 44 and group B beside rows 47 to 77, each next to the raw stages (light pink) that record its words.
The correlator, combiner and resolver run from left to right across the upper middle, the register file (yellow) and the pair-bound stores fill the bounds region below the resolver, the USB bridge sits under its pads at the top right, and the SDRAM side fills the right edge.
The channelizers take the lower half and the free sites of the regions.

Routed runs
-----------

In the release run of release 4.0 (``make -k -j10 full MC_THREADS=6`` from a clean clone of 252ea4f) every seed meets every clock with no hold violation listed and passes the crossing check and the PLL read-back, each in 21 to 32 minutes with packing and placement.
The core clock gives 68.98 to 80.15 MHz on the four seeds (22.5 to 42.3 %), the SDRAM clock 128.27 to 133.01 MHz, the links 143.27 to 167.34 MHz and the USB clock 86.36 to 93.48 MHz, and routing took 595 to 971 s per seed.
The closure bars hold on seeds 1 and 4 only: seed 2's core path runs inside the resolver across the centre region three times, and seed 3's links miss 144 MHz by under 0.2 ns, while run 10 of the same RTL but for one lane select met them on three seeds (place-and-route record).

In the release run of release 3.0 (``make -k -j10 full MC_THREADS=4`` from a clean clone of 08f9cc2, with the busy-cell resolver and the bounds region) every seed meets every clock with no hold violation listed and passes the crossing check and the PLL read-back.
The core clock keeps 24.6 to 29.7 % on the four seeds (70.15 to 73.06 MHz), the SDRAM clock 11.1 to 27.9 %, link A 25.4 to 32.2 %, link B 24.0 to 30.7 % and the USB clock 30.8 to 37.2 %.
Routing took 1,144 to 4,385 s per seed, and seed 4 finished 91.5 minutes after it started, after a stall of about 26 minutes, so it needed the 120-minute limit of ``make pnr-seeds``.
The core clock's worst path on seeds 2 to 4 runs from a pair-bound shadow RAM in the bounds region through the host read select to the USB response FIFO at the top, and on seed 3 the SDRAM clock's worst path reaches a flop of the trace status snapshot in the trace region from the SDRAM region (place-and-route record).

In the release run of release 2.0 (``make -k -j10 full MC_THREADS=4`` from a clean clone of 71b57ea, W = 141 at 56.32 MHz) every seed meets every clock with no hold violation listed and passes the crossing check and the PLL read-back.
The core clock keeps 32.5 to 34.7 % on the four seeds (74.63 to 75.88 MHz), the SDRAM clock 14.9 to 24.0 %, link A 24.0 to 38.8 %, link B 6.6 to 19.8 % and the USB clock 10.1 to 16.7 %, and routing took 14 to 39 minutes per seed.
The core clock's worst path has left the trace core side, and the SDRAM clock's stays inside the sdram region on every seed.
The place-and-route record has every seed and the runs that led to these regions.
The release 1.0 runs at 51.2 MHz follow.

The release run (``make -k -j10 full MC_THREADS=4`` from a clean clone of 07d9726) routed the four seeds of ``make pnr-seeds`` side by side with the rest of the full-size target.
Every seed meets every clock with no hold violation listed and passes the crossing check, and the place-and-route record has the full figures and the runs before the floorplan.
Each entry gives nextpnr's Fmax and the margin over the target, and the routing time is router1's own.

.. list-table::
   :header-rows: 1

   * - seed
     - routing time
     - core (51.2 MHz)
     - SDRAM (100 MHz)
     - link A (120 MHz)
     - link B (120 MHz)
     - USB (60 MHz)
   * - 1 (committed)
     - 17 min
     - 64.40 MHz, 25.8 %
     - 133.65 MHz, 33.7 %
     - 156.32 MHz, 30.3 %
     - 149.01 MHz, 24.2 %
     - 84.67 MHz, 41.1 %
   * - 2
     - 16 min
     - 63.75 MHz, 24.5 %
     - 123.82 MHz, 23.8 %
     - 151.29 MHz, 26.1 %
     - 162.42 MHz, 35.3 %
     - 82.68 MHz, 37.8 %
   * - 3
     - 20 min
     - 70.69 MHz, 38.1 %
     - 120.83 MHz, 20.8 %
     - 146.67 MHz, 22.2 %
     - 158.91 MHz, 32.4 %
     - 71.66 MHz, 19.4 %
   * - 4
     - 21 min
     - 68.66 MHz, 34.1 %
     - 119.72 MHz, 19.7 %
     - 145.73 MHz, 21.4 %
     - 146.28 MHz, 21.9 %
     - 75.85 MHz, 26.4 %

Before the floorplan, in the release run at 4ee807d, the SDRAM clock had 4.5 to 10.6 % margin and link B 4.1 % on the committed seed, the seeds routed in 26 to 54 minutes, and one seed was stopped unfinished after 64 minutes of routing.
With the regions the SDRAM clock keeps at least 19.7 % and the link clocks at least 21.4 % on every seed, and every seed routes in 16 to 21 minutes.
That leaves room for the fuller device of the wider search window, whose core clock of 56.32 MHz is a tenth faster.
The core clock keeps at least 24.5 % (63.75 MHz on seed 2, 13 % above 56.32 MHz).
Its critical path on every seed starts in the trace core side, which has no region apart from its raw stages, and is mostly routing (12.0 to 14.2 ns of 14.2 to 15.7 ns).
In the development run of the regions (82d9bbc) routing took 12 to 38 minutes, and seed 3 spent about 17 minutes with the arcs left hardly falling before it finished.

With the regions, a link word register never has to reach across the trace path, and on every seed of the release run the SDRAM clock's critical path stays inside the sdram region (the controller's command logic, within X 118 to 124, Y 25 to 33) and the link clocks' paths inside their link regions.
A board or silicon team can take the relative arrangement as the starting floorplan: link receivers beside their pads, the trace raw stages between them and the processing block, the processing block in the middle, and the memory controller beside the memory pins.
