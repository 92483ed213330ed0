Crewel-DQC integration notes
============================

Crewel-DQC is delivered as one hard macro, ``dqc_top``, with a die of
442.53 x 365.04 um in ASAP7. It contains eight hardened copies of
``dqc_lane`` and the top's own logic, and it is built at the long-life
grade for a 1.067 GHz core clock (937 ps) and, from release 1.2, in a
second grade for 1.2 GHz (833 ps) in the same slot (`The 1.2 GHz grade`_).
Release 2.0 lays it out again, at 1.067 GHz, as a 364.986 x 442.53 um macro
for the second chip's portrait slot (`Release 2.0: the vertical-spine
floorplan`_), and release 2.1 replaces it there with three faults mended
(`Release 2.1`_). In the first floorplan release 1.4.2 is the current
release at both grades (`Release 1.4.2`_). The sections after those give
the first floorplan's 1.067 GHz figures. The chip places it between the NTT
cluster's DMA, which drives its load port on the west edge, and the
Merkle-hash engines, which take results from its result port on the east
edge. Firmware reaches it over APB on the north edge, and the tester reaches
its scan chains on the south edge. The ports and registers are specified in
Crewel-DQC interface, and the structure, floorplan and budgets in Crewel-DQC
plan. The plan sized the die at about 436 x 362 um. The layout figures below
are those of the built block, and each names the run that measured it.

Release 1.1
-----------

Release 1.1 adds the results-reached interrupt to the APB registers
(Crewel-DQC interface, sections Registers and Results reached):
``RESULTS_TARGET`` at 0x01C, ``EVENT`` at 0x020, bit 10 of ``IRQ_ENABLE``,
and ``ID`` = 0x44514302. Nothing else in the function changes. It is a
functional ECO on release 1.0's routed top (doc/release.rst), so the chip's
view of the block stays as it was:

- The abstract equals release 1.0's in outline, pins, pin order, keep-out
  and pads (``make check-eco-views``, which compares the two LEF files). A
  chip floorplan made for 1.0 takes 1.1 unchanged, and the bump grids, the
  monitor's keep-out and the clock pins stay where the sections below give
  them.
- The GDS, netlist, SPEF and Liberty views are new, built by
  ``make eco-views`` into ``build/dqc_top_eco/views/`` under the same file
  names as in the table below. The chip must take all of them from 1.1.
- ``apb_pwdata[31:18]`` had no load in 1.0 and now write ``RESULTS_TARGET``.
  Each has a port buffer like its neighbours, and each gets setup and hold
  arcs against ``pclk`` in the Liberty views (56 new arcs at each corner).
  The chip must drive all 32 bits with the APB timing. Because a write of
  ``RESULTS_TARGET`` is compared with the count in its own cycle, the setup
  arcs of ``apb_psel``, ``apb_penable`` and ``apb_pwdata`` grow to at most
  1.92 ns at SS (0.67 ns in 1.0), inside the 6 ns that the 4-ns budget of
  the APB inputs leaves; ``make check-eco-views`` prints every APB arc of
  1.0 and 1.1 side by side.
- ``apb_irq`` now also rises for REACHED when ``IRQ_ENABLE[10]`` is set.
  The chip's interrupt controller needs no change: the interrupt is still
  one level, from a register.

The lanes are release 1.0's, unchanged: their GDS, LEF, Liberty, netlist and
SPEF equal 1.0's (``make check-base``, runs/eco-1.1.rst).

The 1.2 GHz grade
-----------------

Release 1.2 adds a grade of the block for a 1.2 GHz core clock (833 ps),
with release 1.1's function and registers, for the same slot of the chip.
Either grade drops into a floorplan made for release 1.1:

- The abstract equals release 1.1's in outline, pins, pin order, keep-out
  and pads (``make check-grade-views``, which compares the two LEF files
  and reads the grade's views back), and sign-off's frozen check holds the
  pins, pin order and outline against release 1.1's routed top. The bump
  grids, the monitor's keep-out and the clock pins stay where the sections
  below give them.
- The grade's views have the same file names as in the table below, under
  ``build/g1200/dqc_top/views/`` and ``build/g1200/dqc_lane/views/``, built
  by ``make grade-top`` and ``make grade-lane``. The Liberty views at SS,
  TT and FF are written with the grade's derates, each in a session of its
  own, as release 1.1's. The grade's SDC, as its sign-off read them, are
  ``build/g1200/sdc/dqc_top.func.sdc`` and ``dqc_top.shift.sdc``, which
  source ``dqc_top.interface.sdc`` beside them and the committed
  ``constraints/grade.tcl``: they differ from release 1.1's in the period
  and in the crossings' bounds (833 ps, and 700 ps on the result count's
  synchronizer).
- The port budgets are release 1.1's at both grades: ``load_*`` 420 ps and
  ``result_*`` 470 ps each way, APB 4.0 ns, counted from the mean clock
  arrival at the port registers. In the grade's top that arrival is
  418.2, 307.4 and 252.0 ps for ``clk`` at SS, TT and FF (release 1.1:
  421.8, 306.0 and 247.6 ps), with at most 4.7, 4.2 and 5.4 ps between a
  port register and the mean (659 registers), and 148.9, 106.7 and 85.4 ps
  for ``pclk``, from ``signoff run signoff/dqc_top_g1200.toml --only
  clocks`` on the build of the clean-checkout run (runs/signoff.rst),
  which passed all 16 items. The chip's registers on the load and result
  interfaces should see ``clk`` that much after the block's pin.
- ``rst_n``'s minimum is 40 clk cycles in both grades, 33.3 ns at 833 ps
  (Crewel-DQC interface, section The 1.2 GHz grade); the power-up rule
  (``rst_n`` low until four pclk cycles after ``presetn`` fell) and the
  2-pclk minimum of ``presetn`` are unchanged. Firmware that polls
  ``RESULTS`` sees up to fourteen results between two samples, against
  twelve at 937 ps.
- Power rises with the clock. The grade's lane draws 44.8 mW at TT on
  the workload, against 39.4 mW at 937 ps, and the top 370.5 mW in all (release 1.1: 325.7 mW),
  both with the memories' stated power counted twice (doc/release.rst).

Release 1.3
-----------

Release 1.3 adds spare cells to both levels of both grades, and takes
``ID``'s revision byte from revision cells that a change in the metal
layers alone can set. Function, registers and timing budgets are release
1.1's, and ``ID`` still reads 0x44514302. Each grade's release 1.3 is its
released routed layout with the new cells placed in free sites, so it
drops into the same slot:

- The abstracts equal the released ones in outline, pins, pin order,
  keep-out and pads, for the lane and for the top (``make checks-r13-lane``
  and ``check-r13-views``, and the same targets of the grade, which compare
  the LEF files). Sign-off's frozen check holds placement, the clock tree,
  pins, pin order and outline against the released routed layouts.
- The views have the same file names as in the table below, under
  ``build/r13/dqc_top/views/`` and ``build/r13/dqc_lane/views/`` for the
  1.067 GHz grade and ``build/g1200/r13/`` for the 1.2 GHz grade, built by
  ``make r13-top`` and ``make grade-r13-top``. The chip must take all of
  them from 1.3, the GDS included. The Liberty views of release 1.3 time a
  gate's inputs that share a net one at a time, as sign-off does; release
  1.2's top view had the load inputs' hold at SS up to 14.5 ps too strict
  (doc/release.rst).
- Each lane holds as many clusters as fit under 53% utilization (38 in
  the 1.067 GHz lane, 10 in the 1.2 GHz lane), each top 24 clusters, about
  1.6% of its cells. The spares draw leakage only: their inputs are tied
  and their outputs open.

A later metal-only change sets the revision by moving each bit's stub from
one revision cell to its neighbour, and uses the spares as the Crewel-DQC
plan describes (section What a metal-only change may touch): every metal
and via layer may change, and no cell may be added, moved, resized or
removed. The spare inventory of each routed level lists what is there.

Release 2.1
-----------

Release 2.1 replaces release 2.0 in the second chip, whose masks are not
to be ordered. Its layout is new in every layer, and its abstracts equal
release 2.0's byte for byte (``make check-vspine-abstract``), so it drops
into the same floorplan. The views have release 2.0's file names below.
Three things change for the chip and its firmware:

- A setup run may end on the padding entry of an odd P or K and leave the
  older entries beyond it in place, as the interface's load stream says.
  Release 2.0 wrote the padding entry into the table.
- ``presetn`` must be held low for at least 4 pclk cycles, against 2.
  ``apb_irq`` then falls with ``apb_pready``, before ``presetn`` rises, so
  the interrupt controller need not ignore it after an APB reset.
- The result count's synchronizer inputs have a bound of their own inside
  the block, 804 ps against the other crossings' 937 ps. The ports' timing
  is unchanged.

Release 2.0: the vertical-spine floorplan
-----------------------------------------

Release 2.0 is the block for the second chip's portrait slot, at most
366 x 444 um between its NTT cluster to the south and its Merkle-hash
engines to the north. Function, registers, ``ID`` (0x44514303), firmware
rules, port budgets and grade are release 1.4.1's at 1.067 GHz, and
everything below about them holds. The layout is another: the figures in
this section replace the later sections' outline, pins, keep-out, clock
entry and bumps for this floorplan, which are the first floorplan's.

.. list-table:: Vertical-spine abstract (``build/vspine/dqc_top/views/dqc_top.lef``)
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 364.986 x 442.53 um (W x H)
   * - ``load_*`` (264)
     - south edge, M5 and M7, x from 158.65 to 186.11 um
   * - ``result_*`` (130)
     - north edge, M5 and M7, x from 167.68 to 186.58 um
   * - ``clk``
     - west edge, M6, y = 221.200 um, in the middle channel
   * - ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` (85)
     - west edge, M4 and M6, y from 215.76 to 226.52 um
   * - ``scan_*`` (71)
     - east edge, M4 and M6, in the three channels: 16 pins at y 104 to
       116 um (lanes 0 and 4), 23 at y 215 to 227 um (lanes 1 and 5, the
       top's chains 32 to 34 and ``scan_en``), 32 at y 327 to 338 um
       (lanes 2, 6, 3 and 7)
   * - Keep-out for the monitor
     - x 167.49 to 197.49 um, y 280 to 310 um, clear of M1 to M7; M8 and M9
       may cross it
   * - Bumps
     - 63 VDD pads from (19.993, 8.765) um and 63 VSS pads from
       (44.993, 33.765) um, each on a 50-um grid, 16-um pads on M9
   * - Scan
     - 35 chains as in `Scan`_: chains 0 to 31 through the lanes (4 a lane),
       32 and 33 of 2,500 flops on ``clk``, 34 of 246 on ``pclk``

The views have the first floorplan's file names under
``build/vspine/dqc_top/views/`` and ``build/vspine/dqc_lane/views/``, built
by ``make vspine-top``. ``make check-vspine-views`` reads them back with
this section's edges, keep-out and clock pin; its one miss is listed in
doc/release.rst. The abstract does not drop into the first floorplan's
slot, and the first floorplan's does not drop into this one.

Release 1.4.2
-------------

Release 1.4.2 is the first chip's block at both grades. It is release
1.4.1 with the padding entry of an odd P or K no longer written into the
lane's tables, made in the lanes' metal, and it replaces release 1.4.1
before that release's masks are ordered. Registers, ``ID`` (0x44514303),
scan, the resets and every other firmware rule are release 1.4.1's.

- Firmware. A setup run may end on the padding entry of an odd P or K and
  leave the older entries beyond it in place, whether P and K grow or
  not, as the interface's load stream says.
- Masks. Order release 1.4.2's set at each grade: V1, M2, V2, M3, V3 and
  M4, six masks, on release 1.3's base layers and M1, with V4 to M9 as
  release 1.3 made them. The lanes' change lies in the same six layers.
  ``make check-r142-masks`` (and ``check-grade-r142-masks``) compares the
  drawn geometry of every layer of the lane and of the top with release
  1.3's and fails on any change of M1 or of V4 and above.
- Views. The top's layout is release 1.4.1's, and its views have release
  1.3's file names under ``build/r142/dqc_top/views/`` (1.067 GHz) and
  ``build/g1200/r142/dqc_top/views/`` (1.2 GHz), built by ``make r142-top``
  and ``make grade-r142-top``, with the lanes' views under
  ``build/r142/dqc_lane/views/`` and ``build/g1200/r142/dqc_lane/views/``.
  Both abstracts equal release 1.3's (``make checks-r142-lane
  check-r142-views``), so the top drops into the same slot; the Liberty
  views are written again from the new lanes.
- Releases 1.4.1 and 1.4.2 read the same ``ID`` and differ only in the
  padding entries, so the mask set ordered is the record of which is on
  the chip.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4's change drawn again, in fewer masks, and it
replaces release 1.4 before that release's masks are ordered. Function,
registers, ``ID`` (0x44514303), firmware rules and scan are release 1.4's,
and everything below under Release 1.4 holds for it, but the masks.

- Masks. Release 1.4.1's set at each grade is V1, M2, V2, M3, V3 and M4,
  six masks, on release 1.3's base layers and M1, with V4 to M9 as release
  1.3 made them; release 1.4.2's set replaces it. ``make check-r141-masks``
  (and ``check-grade-r141-masks``) compares the drawn geometry of every
  layer with release 1.3's and fails on any change of M1 or of V4 and
  above.
- Views. The views have release 1.3's file names under
  ``build/r141/dqc_top/views/`` (1.067 GHz) and
  ``build/g1200/r141/dqc_top/views/`` (1.2 GHz), built by ``make r141-top``
  and ``make grade-r141-top``; the lanes are release 1.3's. The abstract
  equals release 1.3's (``make check-r141-views``), so the top drops into
  the same slot.
- Release 1.4's views and masks stay buildable, with their digests in
  runs/release-1.4.sha256, but are not for the chip. Releases 1.4 and
  1.4.1 read the same ``ID`` (0x44514303) and behave alike, so the
  register cannot tell them apart: the mask set ordered is the record of
  which is on the chip.

Release 1.4
-----------

Release 1.4 adds ``EVENT[1]`` OVERRUN and sets ``ID`` to 0x44514303, in the
metal and via layers alone, on release 1.3's routed top of each grade. The
lanes are release 1.3's, unchanged, and so are the top's outline, pins, pin
order, bumps, keep-out and every placed cell, fill included.

- Firmware. OVERRUN is set when a target is reached while REACHED is
  still 1, and it holds ``apb_irq`` under ``IRQ_ENABLE[10]`` as REACHED
  does. A handler reads ``EVENT``, writes back exactly the bits it read
  (0x1, 0x2 or 0x3), and counts OVERRUN as one more target reached.
  Firmware written for revision 2 writes 0x1 whatever it reads, and after
  an overrun it leaves ``apb_irq`` high; it must read ``ID[7:0]`` and clear
  bit 1 as well on revision 3 (Crewel-DQC interface, Results reached).
- Masks. Order release 1.4.2's mask set, not release 1.4's: this change
  in V1, M2, V2, M3, V3 and M4 alone at each grade, with the lanes'
  padding mend in the same layers, against twelve masks (V1 to V6, M2 to
  M7) for release 1.4. Both sets are remade from release 1.3's base layers
  and M1, which stay as they are, and release 1.4.2 also keeps V4 to M9.
  The lists come from ``make check-r142-masks`` and ``make
  check-r14-masks`` (and their grade twins), which compare the drawn
  geometry of each layer with release 1.3's (doc/release.rst).
- Scan. The new register is a spare scan flop, stitched into the APB chain
  (bit 34) behind REACHED, with the cluster's inverter after it, so chain
  34 is one flop longer (246 rather than 245) and keeps its polarity: a bit shifted in
  comes out unchanged, one shift later than in release 1.3.
- Views. The top's views have the same file names as in the table below,
  under ``build/r14/dqc_top/views/`` and ``build/g1200/r14/dqc_top/views/``,
  built by ``make r14-top`` and ``make grade-r14-top``. The LEF equals
  release 1.3's (``make check-r14-views``), the Liberty views gain the new
  paths from ``apb_pwdata[1:0]``, ``apb_psel``, ``apb_penable`` and
  ``apb_paddr`` and to ``apb_prdata[1]`` and ``apb_irq``, and the lane views
  are release 1.3's.

Hand-off views
--------------

All views are rebuilt from a clean checkout by make, and none of them is
committed, because the repository keeps no GDS, netlist or parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built by
   * - GDS, lanes merged in
     - ``build/dqc_top/views/dqc_top.gds``
     - ``make top-views``
   * - LEF abstract
     - ``build/dqc_top/views/dqc_top.lef``
     - ``make top-views``
   * - Liberty for SS, TT and FF
     - ``build/dqc_top/views/dqc_top.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - ``make top-views``
   * - Final netlist
     - ``build/dqc_top/views/dqc_top.v``
     - ``make top-views``
   * - SPEF for SS, TT and FF
     - ``build/dqc_top/views/dqc_top.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ``make top-views``
   * - The same set for the lane
     - ``build/dqc_lane/views/dqc_lane.*``
     - ``make lane-views``
   * - SDC for ``func`` and ``shift``, and the grade script
     - ``constraints/dqc_top.func.sdc``, ``constraints/dqc_top.shift.sdc``,
       both sourcing ``constraints/dqc_top.interface.sdc`` and
       ``constraints/grade.tcl``
     - committed

For a hard-macro flow the chip needs only the top's GDS, LEF and Liberty. The
lane views serve flat timing, where the chip links ``dqc_top.v`` with
``dqc_lane.v``, gives each lane instance its SPEF by path, and reads the
kit's memory Liberty. In the routed layout (``make top-eco``) the lanes
stand as ``u_lane0`` to ``u_lane3`` in the north row (flipped, at
y = 206.55 um) and ``u_lane4`` to ``u_lane7`` in the south row
(y = 4.05 um), at x = 4.032, 115.632, 227.232 and 338.832 um. The three SPEF
files of each level are the same, because ASAP7 has one RC set.

The kit has no layout for its memories. Each lane holds two
``fakeram_256x128`` and two ``fakeram_256x64`` macros, and these 32 cells are
empty in both GDS files. The chip's GDS merge must put the memories' layouts
in under those names.

Each Liberty view is written in a session of its own, with only its corner
loaded, on that corner's extracted top and with the lanes timed by their own
views of the same corner. The SDC behind it is the functional one without its
driving cells. Every arc starts at the port, and the chip counts its own
driver once, in its own timing. The views model the ``func`` mode alone,
and the scan ports carry no arcs in them (see `Scan`_).

``make check-top-views`` reads the top's views back as the chip would. It
checks the abstract's keep-out, pins and pads against the figures in these
notes, wraps each Liberty view in a netlist, and compares its worst port
slack at SS and FF with that of the routed top under the same constraints.
The view may read up to 3 ps above or 10 ps below the routed top. Its
script, ``scripts/views_readback.sh``, run with the target's arguments on the
current views, passed, with the views between 7.4 ps below and 0.7 ps above
the routed top.

Pins
----

.. list-table:: Signal pins, from the read-back of the abstract
   (``scripts/views_readback.sh --steps layout``)
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Pins
     - Layers
     - Pin centres along the edge
   * - Load
     - ``load_*``
     - west
     - 264
     - M4, M6
     - y = 164.43 to 204.37 um
   * - Result
     - ``result_*``
     - east
     - 130
     - M4, M6
     - y = 190.43 to 199.45 um
   * - APB
     - ``apb_*``
     - north
     - 82
     - M5, M7
     - x = 115.64 to 215.29 um
   * - Clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north
     - 4
     - M7
     - x = 212.30 to 223.25 um
   * - Scan
     - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - south
     - 71
     - M5, M7
     - x = 103.74 to 338.77 um

``clk`` is on M7 at x = 221.264 um, on the die's centre line. The plan had put
it at x = 218 um on the smaller planned outline. ``pclk`` is at
x = 212.304 um, ``presetn`` at 212.432 um and ``rst_n`` at 223.248 um, all on
M7. The load and result pins face the spine between the two lane rows. Each
pin is a short stub at the die edge on a layer that runs across that edge,
so the chip's wire reaches it on the same layer. Every output is driven from
a register.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, at the kit's voltages (0.63 V at
SS, 0.7 V at TT, 0.77 V at FF). Power enters only through the chip's bump
array. Each rail has 63 pads of 16 x 16 um on M9, on its own 50-um grid of
nine columns and seven rows. The VDD pads are centred at x = 8.765 + 50i um
and y = 20.02 + 50j um, and the VSS grid is offset from it by half a pitch
in x and in y, from (33.765, 45.02) um. Both grids are centred on the die at
(221.265, 182.52) um. M9 may be at most 2 um wide, so each pad is drawn as a
ladder of 1.6-um bars inside its square, and the M9 straps (1.6 um wide on a
50-um pitch for each rail) run through the pad columns.

The LEF carries each pad as a port of its supply pin, and the read-back found
63 pads on each rail, one on every site of its grid. The chip must put a bump
of the right rail on every pad, which means placing the block with its pad
grids on the chip's bump grids. The sign-off's supply sources in
``signoff/dqc_top.bumps.toml`` are generated from the same pads by
``make signoff/dqc_top.bumps.toml`` (five points for each pad, 315 for each
rail) and must not be edited by hand.

The block's limit is 2.5% of static drop per rail, counted from the pads.
Crewel-DQC plan gives 1.7% of it to the top, from the bumps to the lane pins,
and 0.8% to each lane. The chip's package and bump drop comes on top. On
this layout the sign-off subset run ``build/signoff/top_check1`` read 1.36%
on VDD and 1.58% on VSS (11.1 mV) at the workload's activity, and 325.7 mW
for the block at TT over the workload's sustained job. Both figures are
estimates (see `Simulation models and estimates`_).

Keep-out for the monitor
------------------------

The block leaves a 30 x 30 um hole for the chip's aging and thermal monitor,
from x = 280 to 310 um and y = 167.52 to 197.52 um of the block's origin
(centre at 295, 182.52 um). It lies in the spine, about a third of the width
from the east edge, with 9 um of spine above and below it. No cell, pin, wire
or via of the block lies there on M1 to M7. The read-back finds the whole
900 um2 open on those layers in the abstract, and the GDS writer reports the
box clear.

Only M8 and M9 cross the hole, and both carry the block's power alone. On M8,
20 horizontal straps run over it, VDD and VSS in turn, 0.99 um wide on a
3-um pitch for each rail with 0.51 um between neighbours. On M9 the VSS strap
at x = 282.965 to 284.565 um and the VDD strap at x = 307.965 to 309.565 um
run through it, and parts of one VDD pad (centred at 308.765, 170.02 um) and
one VSS pad (283.765, 195.02 um) reach into it. The monitor may take its
supply from these straps. Its signal wires can reach it only on M8 or M9,
because the block surrounds the hole on every layer up to M7. Their route
across the block must be planned together with the block's power grid.

Clocks
------

.. list-table:: Clocks at the port registers, from the sign-off run
   ``build/signoff/integration_clocks``
   :header-rows: 1

   * - Port
     - Clock
     - Period in ``func``, ``shift``
     - Mean arrival at SS, TT, FF
     - Largest offset from the mean at SS, TT, FF
   * - ``clk``
     - core clock
     - 937 ps, 10 ns
     - 421.8, 306.0, 247.6 ps
     - 10.5, 8.1, 6.4 ps (659 registers)
   * - ``pclk``
     - APB clock
     - 10 ns, 10 ns
     - 155.6, 111.2, 88.7 ps
     - 1.7, 2.0, 2.3 ps (86 registers)

The figures come from ``signoff run signoff/dqc_top.toml --only clocks --out
build/signoff/integration_clocks -j 4`` on the current build, which passed
all 16 items. An arrival is taken midway between the early and the late
arrival with the grade in force. Across all of the top's own registers the
skew is 25.3 ps, and the worst clock-pin slew is 35.8 ps at TT. These figures
count the top's registers only, because the lanes' registers sit inside the
lane views.

The two clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Both carry an uncertainty of 28 ps for setup and 8 ps
for hold in both modes. The port budgets count from the mean arrival above,
so the chip's registers on the load and result interfaces should see the
clock 421.8 ps (SS), 306.0 ps (TT) and 247.6 ps (FF) after the block's
``clk`` pin does, and any difference comes out of the chip's share. A chip
that times against the Liberty views sets no latency of its own for the
block, because the views carry this insertion in their arcs.

Resets
------

Each reset is asserted and released at any time, and is sampled by its own
clock, which must run throughout. The rules below are those of Crewel-DQC
interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Shortest low time
     - While it is low
     - After it rises
   * - ``rst_n`` (core)
     - 40 clk cycles
     - ``load_ready`` and ``result_valid`` fall at the third or fourth clk
       edge after ``rst_n`` falls
     - ``load_ready`` rises at the 13th or 14th clk edge, unless an apply is
       under way by then
   * - ``presetn`` (APB)
     - 4 pclk cycles
     - ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` fall at the third or
       fourth pclk edge after ``presetn`` falls
     - an access that was waiting, or that starts in the first cycle,
       completes at the fourth or fifth pclk edge

At power-up, or whenever both resets start together, ``rst_n`` must stay low
until at least four pclk cycles after ``presetn`` fell, besides its own 40
clk cycles. The first floorplan's release 1.4.2 takes a
``presetn`` of 2 pclk cycles, and there ``apb_irq`` falls one edge later and
is undefined until then, so on the first chip the interrupt controller must
ignore it until the fifth pclk edge after ``presetn`` falls.

Either domain can be reset alone while the other keeps working. After a core
reset the block is unconfigured (all lanes disabled) until the next apply.
Both reset inputs are asynchronous. The block bounds each to one core clock
period (937 ps) up to its synchronizer, with no hold check. The Liberty views
model that bound as setup and hold arcs against the reset's own clock. A
chip that drives a reset from a register on that clock therefore drops the
hold check on the pin, as the block's own SDC does.

Port budgets
------------

.. list-table:: Port budgets, from constraints/dqc_top.func.sdc and
   constraints/dqc_top.shift.sdc
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``load_*``
     - west
     - 0 to 420 ps
     - 0 to 420 ps (``load_ready``)
   * - ``result_*``
     - east
     - 0 to 470 ps (``result_ready``)
     - 0 to 470 ps
   * - ``apb_*``
     - north
     - 0 to 4.0 ns
     - 0 to 4.0 ns
   * - every port, in ``shift``
     -
     - 0 to 4.0 ns
     - 0 to 4.0 ns

Each figure is the chip's share of the cycle, counted from the mean clock
arrival at the block's port registers, as given in Crewel-DQC plan, section
Timing and grade. The SDC takes that reference from the register whose
arrival stays nearest the mean at every corner. On ``load_*`` the chip's path
from its launching register into the block, and from ``load_ready`` to its
own capturing register, must each fit in 420 ps, and the same holds for
``result_*`` at 470 ps and ``apb_*`` at 4 ns. The lower bound of 0 means that
an input may change as early as that mean edge and that an output may too.
The chip's capturing registers must meet their hold time on their own
paths.

The block was timed with each port driven by BUFx4_ASAP7_75t_R and loaded
with 10 fF. The Liberty views leave that driver out, and the chip's own
drivers and loads are timed directly against them. In the read-back the
routed top met the load, result and APB budgets with at least 45.3 ps of
setup slack and 15.0 ps of hold slack, at SS and FF.

The DMA must honour ``load_ready``. The port takes at most one beat a cycle,
and lane L at most one beat in 5 + 2 · (L mod 4) cycles (5 for lanes 0 and 4,
11 for lanes 3 and 7), because the west end sends it a beat only once the
lane has taken the one before. A broadcast beat waits for every enabled lane.
Eight lanes fed beat by beat in turn thus take 8 beats in 11 cycles, and
broadcast beats with all lanes enabled one in 11 cycles. At the plan's
workload eight lanes take 0.28 of a beat a cycle at two multipliers per lane
(about 9.5 GB/s) and 0.56 at four, both below the 8 in 11 of lanes fed in
turn. ``result_ready`` may be held low for any time, and the block then stops
taking beats once its buffers are full.

Timing at the grade
-------------------

The block is signed off at the long-life grade, which
``constraints/grade.tcl`` adds to the installed kit views as derates and
transition limits. The figures and their reasons are in Crewel-DQC plan,
section Timing and grade. The chip must time the block at the same grade, so
each of its timing sessions sources the script once, after creating its
clocks. The script takes its corner from the sign-off's variables
``SIGNOFF_ROLE`` (slow, typical, fast) or ``SIGNOFF_CORNER``, and otherwise
from ``TIMING_CORNER`` (SS, TT or FF). It stops with an error when none is
set, because timing without the grade would pass paths that the aged part
misses. For example, a slow-corner session is run with ``TIMING_CORNER=SS``
in its environment, and its script contains::

    create_clock -name core_clk -period 937 [get_ports core_clk]
    source crewel-dqc/constraints/grade.tcl

The script sets the cell and net derates of its corner on the whole design,
the SRAM derates on ``fakeram_256x64`` and ``fakeram_256x128`` where those
cells are loaded, and 150 ps of transition on data and 75 ps on clock paths.
A chip with other limits sets its own after sourcing it.

The Liberty views already carry the grade's derates in their check arcs,
because they were written with the grade in force, and they leave their
clock-to-output arcs underated. Those arcs hold the block's own clock tree,
so the script derates hardened blocks (``dqc_lane`` and ``dqc_top``) with the
clock cells' figures, which differ from the data cells' only at FF. A chip
that uses the ``dqc_top`` views therefore sources the script as usual and
applies no extra derate to them. Leaving the script out would make the
clock-to-output arcs optimistic, and a derate of the chip's own on top would
count the grade twice.

Scan
----

The design is full scan. In ``shift`` mode ``scan_en`` is 1 and both clocks
run at 100 MHz, and in functional operation ``scan_en`` must be 0. Clock
gates open on ``scan_en``, which lets gated registers shift too. Reset
synchronizer flops are left off the chains.

.. list-table:: Chains of the views' netlists, traced by scripts/scan_shift.sh
   :header-rows: 1

   * - Scan bits
     - Chains
     - Clock
     - Flops per chain
   * - 31 to 0
     - four per lane, lane L on bits 4L+3 to 4L
     - ``clk``
     - 993 on bits 4L and 4L+1, 992 on bits 4L+2 and 4L+3
   * - 32 and 33
     - the top's core chains
     - ``clk``
     - 2,500
   * - 34
     - the APB chain
     - ``pclk``
     - 205 in release 1.0, 245 from release 1.1, 246 from release 1.4

The 35 chains hold 36,965 flops. A full load takes 2,500 shift cycles, 25 us
at 100 MHz, set by the top's core chains. To shift, the tester holds
``scan_en`` at 1, runs ``clk`` and ``pclk`` at 100 MHz, and drives
``scan_in`` and samples ``scan_out`` at the falling edges. The check
``scripts/scan_shift.sh`` traces the chains and pushes a random flush
through every one of them in gate-level simulation, in this way and with one
clock on both clock ports. Run on the current views as::

    scripts/scan_shift.sh --top dqc_top \
      --netlist build/dqc_top/views/dqc_top.v \
      --block dqc_lane=build/dqc_lane/views/dqc_lane.v

it passed all 35 chains.

Each chain stays in one clock domain. The chip must put a lockup latch
wherever it joins a ``clk`` chain to the APB chain. ASAP7 scan flops have only
an inverted output, so the data inverts from flop to flop. The order and
polarity of each chain must be taken from the final netlist, and the trace
report of the check lists every chain's flops in shift order. On this
netlist the lanes' chains on bits 4L and 4L+1 invert from ``scan_in`` to
``scan_out``, as does the APB chain, and the rest do not.

The Liberty views carry no arcs on the scan ports. In ``shift`` mode the
chip times its scan wiring on the netlist and SPEF with
``constraints/dqc_top.shift.sdc``, or holds it to the 4-ns budgets above.

Simulation models and estimates
-------------------------------

For RTL simulation the chip builds the RTL in the order of
``designs/dqc_top.json`` together with the models in ``sim/``. The two memory
models replace the kit's behavioural ones, which OR a write into the old
word. In these models a write replaces the word, and read data is the old
word one cycle after an enabled access and unknown after a cycle without
one. The clock-gate model latches its enable, with its test enable ORed in,
while the clock is low, as the cell does. A gate-level simulation of the
views' netlists takes the kit's cell models and the two memory models,
without timing, as the scan check does.

The kit's memories have a typical timing view only, and the grade gives
them 10% each way at every corner and more at SS. Every figure on a path
through an SRAM is an estimate. Those paths lie inside the lanes, because
every port is registered next to its edge, and the port budgets do not rest
on them. Power
and IR drop rest on the memories' stated power (16 mW for each lane's four
SRAMs, 128 mW for the block) and are estimates too.

Firmware
--------

A job runs in four steps:

1. Configure. Wait until STATUS.BUSY reads 0, write ``CONFIG`` with P - 1,
   C - 1 and K - 1, then write ``CTRL`` with the lane enables and APPLY = 1.
   A write that returns ``apb_pslverr`` was refused and is repeated once BUSY
   reads 0.
2. Apply. Poll STATUS until BUSY is 0 and APPLIED is 1. ``load_ready`` stays
   low meanwhile, so the DMA may already be started. The apply completes only
   once the results of the old job have left the result port, and the hash
   engines must keep taking them until then.
3. Stream the setup, then the rows. The setup is ceil(P/2) weight beats and
   ceil(K/2) constant beats, all broadcast. Each row pair of a lane is then
   its K inverse beats followed by its ceil(C/4) column beats in column
   order. Interleave the lanes beat by beat, so that all lanes load at once.
4. Read the results. They leave the result port two per row pair, even row
   first, in the order in which the row pairs were completed at the load
   port. The job is done when ``RESULTS`` has advanced by the number of rows
   and STATUS.IDLE reads 1. ``ERROR`` then tells whether any beat was dropped
   or any partial row pair discarded.

A setup run may also hold fewer beats and keep the older entries beyond
them (Crewel-DQC interface, Load stream).

From release 1.1 firmware need not poll ``RESULTS`` in step 4. Before it
starts the rows, it clears ``EVENT.REACHED`` (write 1), sets
``IRQ_ENABLE[10]`` and writes the count to wait for, ``RESULTS`` plus the
number of rows modulo 2^32, into ``RESULTS_TARGET``. ``apb_irq`` then rises
once that many results have left. A target is set only once per write, and
the count is compared modulo 2^32, so a target up to 2^31 - 1 ahead of the
count is waited for. A core reset disarms a target armed before it, so
firmware writes the target again after one. No write disarms a target:
firmware that stops waiting clears ``IRQ_ENABLE[10]`` and ignores REACHED.
From release 1.4 (``ID[7:0]`` = 3), a target reached while REACHED is
still 1 sets ``EVENT.OVERRUN``, which also holds ``apb_irq``; the handler
writes back the bits of ``EVENT`` that it read.

The next job with the same configuration needs no apply, and its setup beats
may follow the last row beat at once. The block holds them until every row
pair in flight has finished with the old tables and its results have left
the result port. A job with a new configuration needs an apply, and the
firmware must write APPLY only after the DMA has delivered the last beat of
the old job, because a beat taken after ``load_ready`` has fallen belongs to
the new configuration.

Example
~~~~~~~

We take the plan's workload, K = 2 (z and z·g), 96 trace columns at both
offsets and 16 composition segments at z, on an LDE of 16,384 rows. Lane L
owns rows 2,048 L to 2,048 L + 2,047, which are 1,024 row pairs.

.. list-table::
   :header-rows: 1

   * - Step
     - Access or beats
   * - Configure
     - ``CONFIG`` = 0x00016FCF (PAIRS 207, COLUMNS 111, OFFSETS 1), then
       ``CTRL`` = 0x000001FF (all lanes, APPLY)
   * - Weights
     - 104 broadcast beats with target 1
   * - Constants
     - 1 broadcast beat with target 3, C_0 in bits 127:0 and C_1 in
       bits 255:128
   * - Rows
     - per lane and row pair, 2 inverse beats with target 2 and 28 column
       beats with target 0, 30 beats in all, 245,760 beats for the job
   * - Results
     - 16,384 result words, ``RESULTS`` up by 16,384

The weight table holds 208 entries in pair order. Trace column j (0 to 95)
has entry 2j at offset 0 and entry 2j + 1 at offset 1, and the latter carries
the last-pair bit, so weight beat j holds both pairs of column j. The
composition segments follow as entries 192 to 207, each at offset 0 with its
last-pair bit set, two to a beat in beats 96 to 103.

For each row pair, the first inverse beat holds inv_0 and inv_1 of the even
row and the second those of the odd row. Column beat q holds columns 4q to
4q + 3, and each 64-bit word has the even row's value in bits 30:0 and the
odd row's in bits 62:32.

With the lanes interleaved beat by beat (beat n of lane 0, then of lane 1, up
to lane 7, then beat n + 1 of lane 0), the row pairs complete in lane order.
The results then leave as rows 0 and 1 (lane 0), rows 2,048 and 2,049 (lane
1), and so on to rows 14,336 and 14,337 (lane 7), and then rows 2 and 3 again
from lane 0. The hash engines must place them in that order. At two
multipliers per lane and the goal of 453 cycles a row, the job takes about
2,048 · 453 = 928,000 cycles, or 0.87 ms.
