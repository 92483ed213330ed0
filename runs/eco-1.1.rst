Release 1.1: the results-reached event as a functional ECO
==========================================================

Runs: the development build, before commit 0af3671 and up to b15ae07 (``make eco-top``
with 4 threads, ``signoff run signoff/dqc_top_eco.toml --only ...`` with its
own ``--out``), then the clean-checkout ``make signoff`` of commit b15ae07
(runs/signoff.rst), which gave the same layout, byte for byte, and the
figures below.

Base
----

Release 1.0's lane and routed top are rebuilt by this tree's make from its
frozen sources. ``make check-base`` proves from the history that those
sources equal commit 8cca992, and compares the rebuilt files with the
digests of release 1.0's sign-off build (runs/release-1.0.sha256, written by
``make base-digests``): 31 files, the lane's DEF, netlist, SPEF and views,
the top's synthesis netlist, DEF, netlist, SPEF and views, and the four GDS
files without their write times (scripts/gds_digest.py). A separate rebuild
of ``git archive 8cca992`` in an empty folder gave the same bytes in every
file, so the flow repeats exactly with its pinned thread counts. The check
fails on a changed frozen file, an untracked file among them and a changed
digest (each tried once).

The patch
---------

``eco/release-1.1.patch`` changes three RTL files (a new module
``dqc_results_event``, the APB registers and the top's connection of the
core's reset level and of all 32 ``apb_pwdata`` bits), the interface SDC
(the new synchronizer joins the 937-ps bound of the APB side's
synchronizers), the design description and the bench. Synthesis of the
patched RTL gives 15,903 cells against 15,952 for 1.0.

The new logic is a module of its own in the RTL, ``dqc_results_event``. It
is synthesized with the rest of the patched top rather than alone, and the
ECO takes its cells from that netlist, so that every new and changed
register keeps the name and the cone that sign-off's equivalence check
compares with the synthesized netlist. flow/top/eco_patch.py compares that
netlist with the routed 1.0 top's:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
   * - New registers (``u_apb.u_results_event.*``, ``irq_enable[10]``,
       two write strobes)
     - 40
   * - Changed registers (``apb_prdata[31:0]``, ``apb_pslverr``,
       ``apb_irq``)
     - 34
   * - Combinational cells in their cones, copied with an ``eco_`` prefix
     - 357
   * - Cone leaves: register outputs and input ports (45 port bits)
     - 202

ECO stage
---------

flow/top/eco_functional.tcl on the routed 1.0 top (``make eco-top``, 4
threads, 90 s):

- The 34 changed registers' data pins leave their old cones, and the cells
  that no longer reach a load are swept: 155 cells of the old read-data,
  error-response and interrupt logic.
- The new registers, as scan flops like the rest, and the cone cells start
  at the mean place of the placed cells that they connect to. The 14 bits
  ``apb_pwdata[31:18]``, unread in 1.0, get a port buffer at their pin like
  their neighbours.
- The new flops hang on four new leaves of the pclk tree: copies of the leaf
  buffer (BUFx8) that clocks the nearest start flop, on the same branch net,
  ten flops each.
- They close the APB chain (chain 34), spliced in at the input of its
  scan-out buffer; the six slew buffers of the old chain end that were left
  unloaded are swept. Chain 34 now holds 245 flops, and the scan shift check
  pushes 2,319 bits through it with none wrong.
- Every start cell but the fillers is locked (23,275). The router's edit
  session places the new cells, fillers giving way, and routes the nets
  whose pins changed; repair on extracted parasitics follows with every
  start cell held (tools/hooks/eco_route.tcl).
- Repair added 212 cells: 150 slew and load buffers on the long new nets
  and the port paths, and 62 hold buffers, most on the paths from
  ``apb_pwdata`` and ``apb_paddr``.

.. image:: ../doc/images/dqc_top_eco_region.png
   :width: 300
   :alt: the ECO region, 40 by 60 um of the middle channel about the new registers

The picture (``make doc/images/dqc_top_eco_region.png``) shows 40 by 60 um
about the mean place of the new registers, at x = 217.7 um, y = 282.1 um:
the middle channel of the north lane row, between ``u_lane1`` and
``u_lane2``, which holds the APB registers between the APB pins on the north
edge and the spine. The channel is 12 um wide, and its free sites lie in a
column along ``u_lane1``'s edge, so the new cells spread along it from
y = 206 to 365 um (doc/images/dqc_top_eco_routed.png shows the whole top);
``build/dqc_top_eco/functional.changes.rpt`` gives each new cell's place.

Frozen figures, from sign-off's frozen check against the 1.0 routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 627 (415 from the patch: 357 cone cells, 40 flops, 14 port buffers,
       4 clock buffers; 212 from repair)
   * - cells_removed
     - 161 (155 of the old cones, 6 slew buffers of the old chain end), each
       listed under ``except`` in signoff/dqc_top_eco.frozen.toml
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 1,132

pins, pin_order, outline and placement pass.

Timing before and after, sign-off slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Release 1.1 top
   * - Setup slack (worst over modes and corners)
     - +45.4 ps
     - +45.0 ps
   * - Hold slack
     - +8.5 ps
     - +8.2 ps
   * - Flat setup (SS), hold (SS, FF)
     - +26.0, +35.4, +11.1 ps
     - +26.0, +35.4, +12.7 ps
   * - Clock-tree slew (SS)
     - 52.4 ps
     - 56.6 ps, at a clk leaf buffer's input whose net is unchanged
       (doc/release.rst, Known limitations)
   * - Flat clock insertion, skew (SS)
     - 473.5, 26.7 ps
     - unchanged

Tries that failed
-----------------

1. The first sweep kept net handles after destroying their nets and
   stopped; the work list now holds names.
2. Hanging each new flop on the leaf net of its nearest start flop broke the
   75-ps clock slew on eleven of them (up to 76.2 ps): two leaves took most
   of the 40 flops. The new leaves above replace this.
3. Sign-off's frozen check found 272 placement changes: the 155 swept cells
   and 117 start cells that legalization had shifted by up to 0.5 um. Every
   start cell is now locked around placement and repair; cells_moved is 0.
4. Sign-off's equivalence check failed on ``apb_prdata[26]``. The APB
   chain's last flop is ``apb_prdata[26]``, whose output reached
   ``scan_out[34]`` through slew buffers that also fed the data port; the
   splice had cut the first of them. The splice now sits at the scan-out
   buffer's input.
5. Sign-off's parasitics check found 79 nets of the new flops unannotated.
   New names with brackets had gone into the database unescaped, unlike the
   names read from a netlist, so the netlist and the parasitics named the
   flops differently. New names are escaped as the database keeps them.

Views
-----

``make check-eco-views``: the 1.1 abstract equals 1.0's in outline
(442.53 x 365.04 um), all 553 pins with every shape, the bump pads (63 on
each rail on their 50-um grids) and the keep-out, open on M1 to M7 in both;
the abstracts do not differ at all (scripts/lef_compare.py). The read-back
of the 1.1 views passes: Liberty port slack within 0.9 ps above and 6.8 ps
below the routed top's at SS and FF. The Liberty views gain 56 arcs at each
corner, setup and hold on ``apb_pwdata[31:18]``. The write's own cycle now
compares the written value with the count and sets REACHED and the
interrupt, so the setup arcs of ``apb_psel``, ``apb_penable`` and
``apb_pwdata`` grow, to at most 1.92 ns at SS (the largest table entry,
against 0.67 ns in 1.0), inside the 6 ns that the 4-ns input budget leaves.
The setup arcs of ``apb_paddr`` fall by up to 0.20 ns and its hold arcs by
up to 0.16 ns, since the read data's new cones are shorter
(scripts/lib_compare.py, whose table the target prints).

Lanes
-----

Release 1.1's lane is release 1.0's: ``make check-base`` finds its DEF,
netlist, SPEF, GDS and views equal to 1.0's digests, for example:

.. code-block:: text

   b49afdb669d6a849...  dqc_lane/final.def
   ef1ffbe14509d08c...  dqc_lane/final.v
   537b9261f2c07d35...  dqc_lane/final.gds (without write times)

Lane power between the early IR run and sign-off
------------------------------------------------

Release 1.0's notes left an 11-mW gap between the early IR run's lane power
and sign-off's 39.4 mW untraced. With sign-off's figures for the lane
(macro_power_mw 28.1 of 39.4 mW) it is traced:

- +12.15 mW: sign-off adds the stated memory power of the limits (3 mW for
  each 256x64 and 5 mW for each 256x128 memory, 16 mW a lane) to the power
  of the memories' own Liberty views, which already give about 3 mW each
  from the clock pin's energy at every edge and the leakage; 28.15 mW is
  12.15 plus 16.0. The early run uses the stated power in place of the
  views'. At the top the eight lanes count 97 mW twice this way.
- +1.79 mW: the clock tree, which the placed lane lacks.
- -1.26 mW: the early run scales each net's toggles over the time that the
  four-state gate-level run shows it unknown, 25.6% more toggles on 20,134
  of 25,440 nets.
- +0.24 mW: netlist and parasitics from placement to the final lane.

These add up to the 12.52 mW between the placed lane's 26.88 mW and 39.40
mW, and to the 11.12 mW of the same method on the final lane. The double
count makes sign-off's power and IR drop high by that much; the lane's drop
reads 0.50% with either memory figure, because its worst point lies at a
memory's clock buffer.
