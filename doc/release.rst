Crewel-DQC releases
===================

Release 2.1
-----------

Release 2.1 is the second chip's block with three faults of release 1.4's
function mended, laid out again from the RTL in release 2.0's floorplan,
and it replaces release 2.0, whose masks are not to be ordered. Its
abstracts equal release 2.0's byte for byte. Crewel-DQC plan, Release 2.1,
gives the faults and their fixes, and the integration notes what changes
for the chip and its firmware.

- The padding entry of an odd P or K is no longer written into the lane's
  tables, where a later setup run with fewer beats read it (Crewel-DQC
  interface, Load stream).
- ``apb_irq`` falls with ``apb_pready`` at the third or fourth pclk edge
  after ``presetn`` falls, and the minimum ``presetn`` is 4 pclk cycles,
  so every APB output holds its reset value before a shortest ``presetn``
  ends. The bench's port checks again want every control output known and
  at its reset value once such a reset has ended.
- The result count's 32 synchronizer inputs are bounded at 804 ps, the
  period less the core tree's 100 ps and the APB tree's 33 ps of skew.

Build
~~~~~

``flow/vspine.mk`` builds both levels as for release 2.0, from a copy of
release 1.4's sources with eco/release-2.1.patch applied last. The patch
holds the RTL, the constraint and the bench. Three settings of the layout
changed with the new netlists (runs/release-2.1.rst): each memory's clock
buffer in the lane is at least an x8, the lane's port buffers are held
through its repair, as the top's are, and all of the lane's ten spare
clusters go to its control registers. The top keeps release 2.0's signal
pins (flow/vspine/top/release20.pins.def, which flow/vspine/top/pin_plan.py
wrote from release 2.0's top floorplan). Release 2.0 is built by commit
6fb9b31 and no longer by make.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
a25aab4, with an empty build folder, rebuilt releases 1.0 to 1.4.1 with
their digests equal, built release 2.1 from its sources and gave SIGNOFF
PASS on ``dqc_lane_vspine`` (28 checks: setup +29.9 ps, hold +7.5 ps, drop
0.39% and 0.47%, 39.4 mW) and on ``dqc_top_vspine`` (29 checks: setup
+30.7 ps, hold +9.5 ps, the count's inputs +630.8 ps against 804 ps, drop
1.55% and 1.62% against 1.7%, 325.9 mW). Every own check of release 2.1
passed, both abstracts among them, and so did sign-off's timing of release
1.4.1's 1.067 GHz top under release 2.1's constraints. The run needed
nothing by hand (123 minutes, runs/signoff.rst).

Tests of the fixes
~~~~~~~~~~~~~~~~~~

Each fix has a test in the release's bench or own checks that fails on
release 1.4's RTL and passes on release 2.1's, and CI runs them on both
(``make ci-r21-fix-bench``, scripts/fix_bench.sh): the padding sequence in
the top's ``limits_min`` run (32 wrong results before the fix) and in the
lane's new ``padding`` run (4), the port checks after a 4-cycle
``presetn`` (all twelve top runs fail on ``apb_irq`` before the fix), and
the four-state check with the APB reset alone (``apb_irq`` unknown at the
fourth pclk edge). The count's bound is a constraint, timed by sign-off
(+630.8 ps of slack against 804 ps at SS).

The bench's ``core_reset`` run ends with a minimum-length core reset while
the low byte of ``RESULTS`` is 255, with the results held at the port. It
catches the result count's carry flags left without their reset, a fault
outside the sign-off draw that every other step misses (tb/README.rst,
Faults outside the draw); ``make ci-mutant-bench`` (in CI) runs the bench
on a copy of the release's RTL with that fault, where ``core_reset`` fails
on ``RESULTS`` alone and the other runs pass. The step changes only the
bench in the patch: RTL, constraints and layout, and with them every
figure of the sign-off above, are as signed off. The sign-off's function
checks of the top (those of ``make ci-function-vspine``) were run again on
the sources of commit 1e8709a: the bench's 12 runs passed with the bench
figures of runs/signoff.csv, coverage 708 of 708 lines and 295 of 295
branches, mutants 29 of 30 and 20 of 20.

Known limitations
~~~~~~~~~~~~~~~~~

- The first floorplan keeps the second fault, ``apb_irq``'s later fall
  after a 2-cycle ``presetn`` (Crewel-DQC interface, The first floorplan);
  release 1.4.2 mends the first there. Its 1.067 GHz top meets the new
  804-ps bound as routed (``make check-r141-count-bound``: sign-off's
  timing checks passed, and the count's inputs have 631.6 ps of slack at
  SS).
- The lane has room for 10 spare clusters under 52.98%, against release
  2.0's 24, since synthesis of release 2.1's lane came out 554 cells larger
  than release 2.0's for a change of a few gates. Every control register
  is within 9.9 um of one; the datapath has none of its own.
- The flat clock skew reads 62.5 ps at SS against release 2.0's 40.4 ps,
  within the 100-ps limit; the count's bound leaves 100 ps for it.
- In the padding sequence the last step, K = 4 after K = 1, fails on
  release 1.4's lane through the K = 1 padding entry and through the
  constant 3 that an earlier step left wrong, so the K = 1 case is not
  shown failing on its own.
- A fault that left only the carry flag of the second or third byte of
  the result count without its reset would pass the bench, since those
  flags are set only from 65,280 and 16,711,680 results on, beyond any
  run's time.
- ``signoff run --release`` was not run on release 2.1 in this session;
  the clean run's sign-off with ``--record`` is the release's sign-off.
- ``make signoff-earlier`` (releases 1.1 to 1.4.1 signed off again) was not
  run in this session.
- Release 2.0's limitations stand, but the number of spare clusters, the
  drop and the figures above.

Release 2.0
-----------

Release 2.1 replaces release 2.0, which is built and signed off at its own
commit, 6fb9b31, and whose masks are not to be ordered. The rest of this
section is release 2.0 as released.

Release 2.0 is the block for the second chip's portrait slot, a new
base-layer implementation of both levels in a second floorplan: the lane
laid out again in a landscape outline of 154.44 x 99.63 um with its pins
on the spine-facing short edge, and the top of 364.986 x 442.53 um with
the lanes in four rows of two on a vertical spine, loads entering at the
south edge and results leaving at the north edge. Function, ``ID``
0x44514303, sources, constraints and bench are release 1.4's at the
1.067 GHz grade, and every target of that grade holds but the outline,
the edges and the keep-out's place. Crewel-DQC plan, Release 2.0, derives
the floorplan, and the integration notes give the new abstract.

Build
~~~~~

``flow/vspine.mk`` builds both levels from a copy of release 1.4's
sources: the lane from release 1.0's lane netlist, which synthesis of the
copy gives byte for byte, the top from a synthesis of release 1.4's
sources against the new lane's views. Each level runs every stage of the
first floorplan, from its own floorplan script on, then release 1.3's
engineering-change stage adds spares on the routed level, and the views
are written from that database. ``make vspine-top`` builds the whole
release, both levels to GDS and views, in about four minutes. Releases
1.0 to 1.4.1 rebuild exactly (``make check-kept141`` compares 32 files of
both grades' release 1.4.1 tops and views with runs/release-1.4.1.sha256).
The first floorplan's frozen scripts stay as they are: the lane's grid
(0.576-um M6 straps) and the scan stitch (a chain never ends on a
synchronizer's first stage) are copies of the release's own in
``flow/vspine/``.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
a1a10f2, with an empty build folder, rebuilt releases 1.0 to 1.4.1 with
their digests equal, built release 2.0 from its sources and gave SIGNOFF
PASS on ``dqc_lane_vspine`` (28 checks: setup +35.9 ps, hold +9.2 ps, drop
0.54% and 0.48%, 39.4 mW) and on ``dqc_top_vspine`` (29 checks: setup
+23.2 ps, hold +9.6 ps, drop 1.68% and 1.62% against 1.7%, 325.6 mW, die
364.986 x 442.53 um within the slot). Every own check of release 2.0
passed, and the run needed nothing by hand (85 minutes). ``signoff run --release`` then passed on both (29 and 30 checks, the record compared) from commit 599fa7d, which adds the run's record
(runs/signoff.rst).

What changed
~~~~~~~~~~~~

- Lane: the inverse-denominator ring and the weight table at the west
  edge, both mirrored so that their pins face east, the datapath between
  the weight table and the column buffers, which stand at the east pin
  edge. The 294 signal pins stand on M4 and M6 on the east edge, on every
  second track, loads and ``clk`` below the stretch from 51 to 85 um that
  faces the top's keep-out, results, control and scan above it.
- Top: lanes at y = 4.032 + 111.552 r um, on the 0.192-um grid where every
  lane pin falls on a top track; the east column mirrored; the spine from
  x = 158.49 to 206.49 um; the keep-out at x 167.49 to 197.49 um and y 280
  to 310 um; ``clk`` on the west edge in the middle channel, its trunk
  along that channel to the spine centre, then the tree along the spine.
- Spares: 24 clusters in the lane (52.65% to 52.97%) and 24 at the top,
  by release 1.3's stage on each routed level. The revision cells come
  from release 1.4's sources (0x03), each pair side by side.
- Power: the lane's M6 supply straps, which are its pins, are 0.576 um
  wide, twice the first lane's, which holds the top's drop at 1.55% and
  1.62% of its 1.7%.
- Ports: every top input has a buffer beside its pin, so the timing view
  reads the port wires as the routed top does.
- The vertical-spine stages stitch their scan chains with a copy of
  release 1.0's frozen stitch script whose chain end is never a
  synchronizer's first stage.

Known limitations
~~~~~~~~~~~~~~~~~

- ``make signoff-earlier``, which now signs off releases 1.1 to 1.4.1
  again with their own checks (fourteen whole sign-off runs, some six hours
  at the build machine's memory), was not run in this session.
- The top's VDD drop reads 1.68% against its 1.7% share, 0.02% in hand; a
  change that adds power at the lanes' centres has no room there. The
  lane's wider M6 straps were the one change of three tried that held both
  rails without costing the top its routing (runs/release-2.0.rst).
- The lane takes 24 spare clusters against the first lane's 37, since its
  repair ends at 52.65%. Every control register is within 9.0 um of one.
- The passages beside the keep-out read 63 to 65% of their M3 and M5
  tracks in use after routing, against about 60% in the first floorplan's
  passages; a change that adds many wires past the keep-out has less room.
- The top needs 1,746 hold buffers, most on the port paths, where the port
  budget counts from a register whose early arrival is set against the
  late one of the port register.
- The plan review's six corrections are rows 85 to 90 of the review table,
  which numbers its rows once across all releases.
- Release 1.4.1's limitations that concern the function stand (the
  interface's firmware note on revision 2).

Release 1.4.2
-------------

Release 1.4.2 is the first chip's block at both grades: release 1.4.1 with
the padding entry of an odd P or K no longer written into the lane's
tables (Crewel-DQC interface, Load stream), a change in the lanes' V1, M2,
V2, M3, V3 and M4 on release 1.3's spares. It replaces release 1.4.1,
whose masks are not to be ordered. The tops are release 1.4.1's routed
tops, and ``ID`` stays 0x44514303. Crewel-DQC plan, Release 1.4.2, gives
the mend and its gates, and the integration notes which masks to order.

Build
~~~~~

``eco/release-1.4.2.patch``, applied after release 1.4's patch, holds the
RTL and the bench. The stage (flow/r142.mk) makes the edits of
flow/r142/lane_edits.tcl (1.067 GHz) and lane_edits_g1200.tcl (1.2 GHz) on
release 1.3's routed lane, routes the new branches alone on M2 to M4 and
merges them into release 1.3's DEF as release 1.4.1's stage does, then
extracts the lane and writes its views; the top's GDS is release 1.4.1's
DEF streamed with the new lane, and its Liberty views are written again
from the new lane's. Releases 1.0 to 1.4.1 rebuild exactly (``make
check-kept141``: 32 files equal).

Sign-off
~~~~~~~~

The four configurations were signed off on the development build of
commit 6e5936a, each lane before its top (``make signoff-r142-lane
signoff-r142-top signoff-grade-r142-lane signoff-grade-r142-top
SIGNOFF_FLAGS=--record``), and every own check of release 1.4.2 passed
(runs/signoff.rst). ``signoff run --release`` then passed on all four
from commit 5ed5f89, which adds that run's record, on the same build (30
checks each lane, 31 each top, the record compared). No clean-checkout
``make signoff`` was run on this release.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (limit)
     - Power
     - Nets rerouted (goal)
   * - ``dqc_lane_r142``
     - SIGNOFF PASS, 29 checks
     - +30.8 ps
     - +11.3 ps
     - 0.50% VDD, 0.50% VSS (0.8%)
     - 39.4 mW
     - 17 (17)
   * - ``dqc_top_r142``
     - SIGNOFF PASS, 30 checks
     - +44.5 ps
     - +7.9 ps
     - 1.36% VDD, 1.58% VSS (1.7%)
     - 325.7 mW
     - 31 (31)
   * - ``dqc_lane_g1200_r142``
     - SIGNOFF PASS, 29 checks
     - +27.7 ps
     - +8.4 ps
     - 0.51% VDD, 0.57% VSS (0.65%)
     - 44.8 mW
     - 16 (16)
   * - ``dqc_top_g1200_r142``
     - SIGNOFF PASS, 30 checks
     - +16.3 ps
     - +7.5 ps (FF), goal 6 ps
     - 1.55% VDD, 1.80% VSS (1.85%)
     - 370.5 mW
     - 38 (38)

Each lane's frozen check holds its base layers, pins, pin order, outline,
M5 to M9 and V4 to V8 to release 1.3's lane, and each top's to release
1.3's top, as for release 1.4.1. Every sign-off figure above equals
release 1.3's lane's or release 1.4.1's top's to 0.1 ps and 0.1 mW. Flat
timing of both levels (setup, hold at SS, hold at FF) is +26.0, +35.4 and
+12.7 ps at 1.067 GHz, as in release 1.4.1, and +21.2, +26.8 and +8.6 ps
at 1.2 GHz, where release 1.4.1 had +21.8 ps of setup on the same path
(``load_data[55]`` into the load port), whose input delay follows the
clock's arrival, 0.6 ps later with the new lane's parasitics. The abstracts of
both levels equal release 1.3's and release 1.4.1's, and the top views
read back within 0.9 ps above and 6.9 ps below the routed top (0.5 and
5.7 ps at 1.2 GHz).

Tests of the mend
~~~~~~~~~~~~~~~~~

The bench holds three padding steps, each of which writes full tables
first and names itself when its results are wrong: odd P, K = 3 and K = 1
(tb/README.rst, Padding entries). They run at the end of the top's
``limits_min`` on all eight lanes and in the lane's ``padding`` run, which
the lane's sign-off runs. ``make ci-r142-fix-bench`` (in CI) runs the bench
on release 1.4's RTL, where both runs fail on all three steps and on
nothing else (48 wrong results at the top, 6 at the lane), and on three
copies of release 1.4.2's RTL with one part of the mend undone each
(tests/cases/release-1.4.2), where each fails on its own step alone; every
other run passes. Sign-off's logic check proves each lane's netlist
against release 1.4.2's RTL.

The bench's ``core_reset`` run ends with a minimum-length core reset while
the low byte of ``RESULTS`` is 255, with the results held at the port. It
catches the result count's carry flags left without their reset, a fault
outside the sign-off draw that every other step misses (tb/README.rst,
Faults outside the draw); ``make ci-mutant-bench`` (in CI) runs the bench
on a copy of the release's RTL with that fault, where ``core_reset`` fails
on ``RESULTS`` alone and the other runs pass. The step changes only the
bench in the patch: RTL, constraints and layout, and with them every
figure of the sign-off above, are as signed off. The sign-off's function
checks of the top (those of ``make ci-function-r142``) were run again on
the sources of commit 1e8709a: the bench's 12 runs passed with the bench
figures of runs/signoff.csv, coverage 705 of 705 lines and 293 of 293
branches, mutants 29 of 30 and 20 of 20. Those of the 1.2 GHz grade's top,
whose bench is the same at 833 ps, were not run again.

Known limitations
~~~~~~~~~~~~~~~~~

- ``apb_irq`` falls one pclk edge after ``apb_pready`` and is undefined
  until then, as in release 1.4.1 (Crewel-DQC interface, The first
  floorplan).
- The mend takes 5 of the 1.067 GHz lane's 555 spare cells (clusters 19,
  20 and 33) and 5 of the 1.2 GHz lane's 150 (clusters 04 and 07).
- At 1.067 GHz, ``constant_write[1]``'s released wire keeps two dead M5
  jogs of about 0.1 um with their V4 vias as a stub, where the new branch
  to its clock gate leaves it, so that no upper mask changes.
- The bench's steps ``odd P`` and ``K = 3`` share one table write, as the
  fault's own sequence has it, and stay apart only because each step's job
  leaves the other padding entry unread (offset 3's inverses at 0, column
  5 at 0); ``K = 1`` writes tables of its own. The fix bench's patterns
  allow any count of wrong results, and the target greps each step's line
  itself.
- A fault that left only the carry flag of the second or third byte of
  the result count without its reset would pass the bench, since those
  flags are set only from 65,280 and 16,711,680 results on, beyond any
  run's time.
- ``make signoff-earlier`` was not run, and no clean-checkout ``make
  signoff`` was run on release 1.4.2; its six sign-offs and the new steps,
  which runs/memory.csv does not yet record, make it longer than release
  2.1's 123 minutes.
- Release 1.4.1's limitations stand, but the padding entries.

Release 1.4.1
-------------

Release 1.4.2 replaces release 1.4.1, whose masks are not to be ordered.
Release 1.4.1 stays buildable, with its digests in
runs/release-1.4.1.sha256, and ``make signoff-earlier`` signs it off again.

Release 1.4.1 is release 1.4's change again, on release 1.3's routed top
of each grade, drawn in V1, M2, V2, M3, V3 and M4 alone, and it replaces
release 1.4's mask set before that one is ordered. Function, ``ID``
0x44514303, the patch, the benches and the interface are release 1.4's,
and so are the lanes' release 1.3 views. Crewel-DQC plan, Release 1.4.1,
tells how the change was drawn, and the integration notes which masks to
order.

Build
~~~~~

The stage (flow/r141.mk) applies release 1.4's edit list to release 1.3's
routed top, routes only the new branches, on M2 to M4, in a scratch copy
where every released wire stands as an obstruction, and merges them into
release 1.3's DEF with the dead branches cut out. Every other shape, cell
and fill stays as release 1.3 drew it, and the stage fails if anything
else differs. At 1.2 GHz one more spare, the x4 buffer of the flop's
cluster, holds the slew of the new flop's far load. Releases 1.0 to 1.4
rebuild exactly (``make check-kept14`` compares 34 files of both grades'
release 1.4 tops and views with runs/release-1.4.sha256).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
35af85f, with an empty build folder, rebuilt releases 1.0 to 1.4 with
their digests equal, signed off release 1.3's lanes again with the figures
of their records, and gave SIGNOFF PASS on both release 1.4.1 tops, with
the frozen check passing (base layers, pins, pin order, outline, M5 to M9
and V4 to V8 unchanged against release 1.3) and no net outside the change
rerouted. Every own check of release 1.4.1 passed at both grades, and the
run needed nothing by hand (137 minutes). ``signoff run --release`` then
passed on both (31 checks each, the record compared) from commit b13bec4, which adds the run's record
(runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (limit)
     - Power
     - Nets rerouted (goal)
   * - ``dqc_top_r141``
     - SIGNOFF PASS, 30 checks
     - +44.5 ps
     - +7.9 ps
     - 1.36% VDD, 1.58% VSS (1.7%)
     - 325.7 mW
     - 31 (31)
   * - ``dqc_top_g1200_r141``
     - SIGNOFF PASS, 30 checks
     - +16.3 ps
     - +7.5 ps (FF), goal 6 ps
     - 1.55% VDD, 1.80% VSS (1.85%)
     - 370.5 mW
     - 38 (38)

Against release 1.3, setup and hold moved by 0.1 ps at most at either
top. Flat timing of both levels (setup, hold at SS, hold at FF) is +26.0,
+35.4 and +12.7 ps at 1.067 GHz, as in release 1.4, and +21.8, +26.8 and
+8.6 ps at 1.2 GHz, release 1.3's figures, where release 1.4 had +21.5 ps
and +8.1 ps.

What changed
~~~~~~~~~~~~

- Layout, at each top: release 1.4's 13 spares at 1.067 GHz (without
  cluster 18's buffer, which release 1.4 used for slew) and its 17 at
  1.2 GHz with ``spare_11_strong``; 31 and 38 nets of the change, which
  are also sign-off's count of rerouted nets; no delay cell.
- Masks to remake, at both grades: V1, M2, V2, M3, V3 and M4; M1 and V4 to
  M9 equal release 1.3's drawn geometry, and every change lies inside the
  change's window (``make check-r141-masks``).
- A dead branch on M5 at 1.2 GHz (``_17016_``, the old data net of
  ``apb_irq``): 3 um of M5 and its two V4 vias stay on the net as a stub,
  so that no upper mask changes.
- Scan and clock as release 1.4: chain 34 holds 246 flops, and the new
  flop is on REACHED's pclk leaf, whose other registers arrive 0.6 to
  1.2 ps later than in release 1.3.

Known limitations
~~~~~~~~~~~~~~~~~

- Sign-off's frozen figures count one cell added and one removed at both
  tops, for the revision bit's stub, although every cell stays where it
  was (signoff/pending, a 'tool:' row, tried again with this release).
- The mask comparison does not compare labels, which make no mask.
- The route plan counts free tracks net by net, before any branch is
  drawn; the merged layout's rule check is what shows that the branches
  fitted. At 1.2 GHz the router's scratch result keeps three markers
  against a joined net's own wiring, which is an obstruction there; the
  merged layout has none.
- ``make signoff-earlier``, which signs off releases 1.1 to 1.4 again, was
  not run: it takes twelve whole sign-off runs, about five hours at the
  build machine's memory.
- Release 1.4's limitations stand.

Release 1.4
-----------

Release 1.4 adds ``EVENT[1]`` OVERRUN, set when a target is reached while
REACHED is still 1 and held in ``apb_irq`` under ``IRQ_ENABLE[10]``, and
sets ``ID`` to 0x44514303, in the metal and via layers alone, on release
1.3's routed top of each grade. The lanes are release 1.3's. Crewel-DQC
interface, Results reached, gives the bit's rules and the handler's, and
Crewel-DQC plan, Release 1.4, how the change was made.

Build
~~~~~

Release 1.4's patch, ``eco/release-1.4.patch``, applied after release
1.3's in each grade's copy of the sources, changes the results event, the
interrupt, the read-back and the revision wrapper's value, and copies of
the bench and of the 1.2 GHz grade's core-reset bench. The change itself is
a stage on release 1.3's routed top (flow/r14.mk): a script derives the
logic difference from that netlist's own nets and maps it onto spare
cells, and the router joins them, moves bit 0 of the revision to its
tie-high cell, routes only the changed nets and repairs hold and slew with
spares alone. Every cell, fill included, stays where it is. Release 1.3 and
every release before it rebuild exactly (``make check-kept13`` compares 62
files of both grades with runs/release-1.3.sha256).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
d7b1a1e, with an empty build folder, rebuilt releases 1.0 to 1.3 with
their digests equal, signed off release 1.3's lanes again with the figures
of their records, and gave SIGNOFF PASS on both release 1.4 tops, with the
frozen check passing (base layers, pins, pin order and outline unchanged
against release 1.3). Every own check of release 1.4 passed at both
grades, and the run needed nothing by hand (158 minutes). ``signoff run
--release`` then passed on both (31 checks each, the record compared) from the commit that adds the run's record
(runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (limit)
     - Power
   * - ``dqc_top_r14``
     - SIGNOFF PASS, 30 checks
     - +43.9 ps
     - +8.3 ps
     - 1.36% VDD, 1.58% VSS (1.7%)
     - 325.7 mW
   * - ``dqc_top_g1200_r14``
     - SIGNOFF PASS, 30 checks
     - +16.3 ps
     - +7.5 ps (FF), goal 6 ps
     - 1.55% VDD, 1.80% VSS (1.85%)
     - 370.5 mW

What changed
~~~~~~~~~~~~

- RTL, in the patch: ``overrun`` in the results event, bit 1 of ``EVENT``'s
  read-back, the interrupt term, and the revision wrapper at 0x03.
- Layout, at each top: 14 spares in use at the 1.067 GHz top (the flop,
  11 gates and inverters, the scan hop's inverter and one x4 buffer for
  slew) and 17 at the 1.2 GHz top, in clusters 11 and 17 (and 18 for the
  buffer) or 11, 13, 17 and 20; 34 and 38 nets changed; no delay cell was
  needed. Spares left: 370 of 384 and 367 of 384, 47 flops at each top.
- Scan: the new flop follows REACHED in chain 34 with the cluster's
  inverter behind it, so the chain holds 246 flops with its polarity kept.
- Masks to remake, at both grades: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6,
  V6 and M7, twelve masks; no base layer changed. Release 1.4 first listed
  M1 as well, from a comparison of each cell's shape and via lists, in
  which the landing of a new V1 via counted as M1. Compared by drawn
  geometry (release 1.4.1's ``make check-r14-masks``, each layer flattened,
  merged and XORed), M1 is equal at both grades (runs/release-1.4.1.rst).
  Release 1.4.1 replaces this mask set with six masks.
- Timing before and after, at sign-off: setup at SS went from +44.5 to +43.9 ps
  at the 1.067 GHz top and stayed at +16.3 ps at the 1.2 GHz top; hold went
  from +8.0 to +8.3 ps and stayed at +7.5 ps at FF (goal 6 ps). Flat hold at
  FF of the 1.2 GHz grade went from +8.6 to +8.1 ps; flat setup from +21.8
  to +21.5 ps. Drop and power did not move. The new paths have nanoseconds
  of setup at pclk's 10 ns, and the router's hold at FF on them is +30.5 ps
  or more at both tops.

Known limitations
~~~~~~~~~~~~~~~~~

- Sign-off's frozen check passes the base layers with no change, but its
  figures count the revision bit's move between its two tie cells as one
  cell added and one removed (signoff/pending, with the checks that stand
  in).
- The router reroutes released nets beside the changed ones on every
  layer up to M7, so every metal and via mask is remade; the change was not
  held to fewer layers.
- At the 1.2 GHz top the new flop's clock pin is on REACHED's own leaf but
  0.4 ps after REACHED's pin; its hold at FF has 84.7 ps by the router.
- The new flop shares REACHED's leaf, which clocks port registers, against
  release 1.3's rule for a new sink; the plan states the exception.
- Firmware written for revision 2, which clears ``EVENT`` with 0x1 alone,
  leaves ``apb_irq`` high after an overrun on revision 3.
- The release 1.3 views' limitation and release 1.2's stand: the SRAMs'
  typical-only views, Liberty views of the functional mode only, the lane
  view arc about 11 ps pessimistic, the memories' power counted twice, and
  late-synchronizer orderings argued rather than simulated. Release 1.2's
  views still fail their read-back (signoff/pending).

Release 1.3
-----------

Release 1.3 makes both grades ready for a change in the metal layers alone:
spare cells in both levels, and a revision byte in ``ID`` that such a change
can set. Function and bench are release 1.1's, ``ID`` still reads
0x44514302, and every target of each grade stands as release 1.2 states
it. Crewel-DQC plan, section Release 1.3, gives the spare mix, the places,
the hold margin and what a metal-only change may touch.

Build
~~~~~

Each grade's release 1.3 is its released routed layout with an
engineering-change stage applied (flow/r13.mk): release 1.0's lane and
release 1.1's top for the 1.067 GHz grade, release 1.2's lane and top for
the 1.2 GHz grade. The released cells are locked, the spare clusters and at
the tops the revision cells go into free sites, only the new nets are
routed, and the fill is laid again. The revision wrapper is a patch of its
own, ``eco/release-1.3.patch``, applied after release 1.1's patch (and after
the grade's) to a copy of the sources in each grade's build folder; release
1.0's and 1.1's sources stay as they are. Releases 1.1 and 1.2 rebuild
exactly: ``make check-kept`` and ``check-kept12`` compare their lanes, tops
and views, 31 files each, with runs/release-1.1.sha256 and
runs/release-1.2.sha256. Every layout stage now runs with the thread count
that made its released layout, whatever ``THREADS`` says.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
92a047d, with an empty build folder, rebuilt releases 1.1 and 1.2 with
their digests equal, and gave SIGNOFF PASS on the four release 1.3
configurations, with the frozen check against each released layout passing
(no released cell moved, removed or resized, the clock tree, pins, pin order
and outline unchanged). Every own check of release 1.3 passed in both
grades, some after a rerun on the same build where two chains had shared a
log folder (runs/signoff.rst). ``signoff run
--release`` then passed on all four from the commits that add the run's
record (runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (limit)
     - Cells as placed
   * - ``dqc_lane_r13``
     - SIGNOFF PASS, 29 checks; 30 with ``--release``
     - +30.8 ps
     - +11.3 ps
     - 0.50% (0.8%)
     - 24,643
   * - ``dqc_top_r13``
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
     - +44.5 ps
     - +8.0 ps
     - 1.36% VDD, 1.58% VSS (1.7%)
     - 24,310
   * - ``dqc_lane_g1200_r13``
     - SIGNOFF PASS, 29 checks; 30 with ``--release``
     - +27.7 ps
     - +8.4 ps
     - 0.51% VDD, 0.57% VSS (0.65%)
     - 24,755
   * - ``dqc_top_g1200_r13``
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
     - +16.3 ps
     - +7.5 ps (FF)
     - 1.55% VDD, 1.80% VSS (1.85%)
     - 24,386

What changed
~~~~~~~~~~~~

- RTL, in the patch: ``dqc_revision`` (``u_revision``), eight pairs of
  ``TIEHIx1`` and ``TIELOx1`` kept through synthesis, feeds ``ID[7:0]``.
- Layout, at each level: spare clusters, 37 and 10 in the lanes (what fits
  under 53%) and 24 at each top, LVT or RVT as the grade's registers, tied
  through one tie cell per cluster and polarity, ``dont_touch``, off the
  clock tree and the chains. At the tops the revision cells sit side by
  side beside the APB registers, and each of ``apb_prdata[7:0]`` takes the
  revision bit through a multiplexer while an access to ``ID`` is captured,
  so the released cone, with its folded constant, is masked, not removed.
- The 1.2 GHz top: 14 delay cells for a hold margin of 6 ps at FF, on the
  inputs of the binding hold paths that have setup slack to give.
- Views: release 1.3's Liberty views time a gate's inputs that share a net
  one at a time, as sign-off does (runs/release-1.3.rst). The abstracts
  equal the released ones.
- Timing before and after, at sign-off: setup at SS moved by at most
  0.5 ps at any level (+30.9 to +30.8 ps in the 1.067 GHz lane, +45.0 to
  +44.5 ps at its top, +16.4 to +16.3 ps at the 1.2 GHz top). Hold at FF of
  the 1.2 GHz top went from +0.5 to +7.5 ps (goal 6 ps), its worst path now
  ``result_ready`` into ``u_result_port.result_data[28]``; the other levels'
  hold moved by at most 0.2 ps. The drop and the power did not move
  (1.80% of 1.85% on VSS at the 1.2 GHz top, 370.5 mW).

Known limitations
~~~~~~~~~~~~~~~~~

- Release 1.2's limitations stand for both grades: the SRAMs' typical-only
  timing views, Liberty views of the functional mode only, the lane view
  arc about 11 ps pessimistic, the memories' power counted twice in the
  power and drop figures, and the reset orderings that rest on a late
  synchronizer edge argued rather than simulated.
- Release 1.2's top view of the 1.2 GHz grade still fails the read-back
  (signoff/pending), since release 1.2's views are kept as released; the
  cause is traced and release 1.3's views pass.
- Sign-off's frozen check leaves fill out, so no ``except`` names it, and
  the revision cone replaces no released cell; the spare flops and clock
  gates are listed under ``except`` of the clock-tree comparison.
- The inventory did not list each cluster's candidate clock leaves and
  chains by domain, and the scan trace noted rather than failed a
  functional flop that is on no chain (Crewel-DQC design review, rows 44 and
  52); both were fixed in release 1.4.
- The revision bits can be set only in the lowest metal layers, and
  ``ID`` does not tell the grades apart.
- A cluster serves a one- or two-term change; a wider compare takes
  several clusters, and the 1.2 GHz lane has 10.

Release 1.2
-----------

Release 1.2 adds a 1.2 GHz grade (``clk`` at 833 ps) for the chip's variant
whose HBM runs at 7.2 Gb/s a pin, beside the 1.067 GHz grade of release 1.1.
Both take the same slot: the 1.2 GHz top has release 1.1's outline, pins,
pin order, bumps and keep-out, and its lane fits release 1.1's lane
outline. The function is release 1.1's, the results-reached event
included, and the bench that tests it is release 1.1's, run at 833 ps.
Crewel-DQC plan, section The 1.2 GHz grade, gives the budgets and the Vt
plan, and Crewel-DQC interface, section The 1.2 GHz grade, the figures that
count core cycles.

Build
~~~~~

Release 1.1's build stays as it was. Its sources, scripts and targets are
unchanged, and ``make check-kept`` compares its lane, its ECO'd top and
their views, 31 files, with the digests of release 1.1's sign-off build
(runs/release-1.1.sha256; GDS files without their write times). The grade
is release 1.1 with one patch of its own, ``grades/g1200/grade.patch``,
which make applies after release 1.1's to a copy of release 1.0's sources
in ``build/g1200/src`` (flow/g1200.mk), and the same make then builds the
grade in ``build/g1200/``. Its sign-off configurations are
``signoff/dqc_lane_g1200.toml`` and ``signoff/dqc_top_g1200.toml``, with
the grade's locked limits, and the top's holds a ``[frozen]`` table with
release 1.1's routed top as its start and pins, pin order and outline
kept.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
f7a1a1b, with an empty build folder, passed every step for both grades
(runs/signoff.rst), and ``signoff run --release`` then passed on all four
configurations on the same build, from that commit and from the two commits
that add its record.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop (limit)
     - Cells as placed
   * - ``dqc_lane`` (1.067 GHz, release 1.0's)
     - SIGNOFF PASS, 28 checks; 29 with ``--release``
     - +30.9 ps
     - +11.1 ps
     - 0.50% (0.8%)
     - 24,088
   * - ``dqc_top_eco`` (1.067 GHz, release 1.1's)
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
     - +45.0 ps
     - +8.2 ps
     - 1.36% VDD, 1.58% VSS (1.7%)
     - 23,894
   * - ``dqc_lane_g1200``
     - SIGNOFF PASS, 28 checks; 29 with ``--release``
     - +27.7 ps
     - +8.4 ps
     - 0.51% VDD, 0.57% VSS (0.65%)
     - 24,605
   * - ``dqc_top_g1200``
     - SIGNOFF PASS, 30 checks; 31 with ``--release``
     - +16.4 ps
     - +0.5 ps (FF)
     - 1.55% VDD, 1.80% VSS (1.85%)
     - 23,956

The grade's top passes the frozen check against release 1.1's routed top
(pins, pin order and outline unchanged), the goals (the slot's width and
height, row cycles x M = 880 against 907), and its levels check on the
grade's lanes. The project's own checks passed in the same run:
``check-kept``, the grade's reset bench (6 runs), clock slew at every tree
pin (51.5 ps in the lane, 51.7 ps at the top, at SS), the trunk layers
(100% at both levels), the SLVT share (6.1% and 0.2%), utilization (52.8%),
the scan shift through 4 and 35 chains, the four-state reset check on the
patched RTL and on the netlists, flat clock insertion and skew, flat setup
and hold (+21.1 ps setup, +22.2 and +2.1 ps hold at SS and FF), and the
lane boundary (views at most 1.2 ps kinder and 4.8 ps stricter than flat
timing). One failed: the read-back of the grade's top views, whose Liberty
reads the load inputs' hold at SS 14.5 ps below the routed top (Known
limitations). The comparison of the abstract with release 1.1's, which
``make signoff`` did not reach after that failure, passed when run alone on
the same build: outline, 553 pins and the keep-out equal.

What the grade changed
~~~~~~~~~~~~~~~~~~~~~~

- Constraints: ``clk`` at 833 ps at both levels, every crossing's bound at
  833 ps, and the result count's 32 synchronizer inputs at 700 ps, so that
  their bits land within one core period of each other with the clock skew
  of both trees counted (Crewel-DQC design review, row 34). The port
  budgets, uncertainty, derates and slew limits are unchanged.
- Threshold flavours: SLVT is loaded beside LVT and RVT and given only by
  the Vt plan (flow/g1200/vt_plan.tcl): LVT on every cell of a late path
  at placement, then SLVT worst slack first on the gates of paths that
  still miss, up to 22% at placement and 24% after the clock tree, with
  registers and the drivers of memory inputs held to LVT for hold. The
  repairs that follow may size SLVT cells back, so the routed lane keeps
  6.1% and the routed top 0.2% (limit 25%). Cells that were RVT
  in release 1.1's lane went from 72% to 45% (11,159 of 24,605).
- Layout: the lane is release 1.1's netlist, placed and routed afresh in
  release 1.1's outline, 24,605 cells and 3,574.7 um2, 52.8% utilization, 55 um2 more than release 1.1. Synthesis at 833 ps gave
  198 um2 more logic, which the outline can't take (runs/g1200-trials.rst).
  The top is synthesized at 833 ps (16,127 cells against 15,903), placed and
  routed afresh, with its signal pins given the shapes of release 1.1's
  (flow/g1200/pin_plan.tcl). Its last repair round tries threshold swaps
  first (flow/g1200/vt_eco.tcl), which need no new wires; on the top as
  built, nothing was left for it to mend.
- Clock trees: built as in release 1.1. The lane's insertion is
  169 ps at SS (skew 15.2 ps) and the flat insertion 459.8 ps at SS (release 1.1: 474.1 ps).
- No RTL changed, and the bench and the known-answer cases are release
  1.1's. A bench of the grade's own, ``grades/g1200/dqc_reset_tb.sv``,
  applies core resets of the minimum length at many phases of both clocks
  and in mid-traffic, and both resets together at the power-up rule's
  limit, since the main bench's resets all fall at one phase of pclk at
  833 ps.
- Timing before and after, setup at SS: the lane from +30.9 ps at 937 ps to
  +27.7 ps at 833 ps, the top from +45.0 ps to +16.4 ps, flat from
  +26.0 ps to +21.1 ps.

Known limitations
~~~~~~~~~~~~~~~~~

- Release 1.1's limitations stand for both grades: the SRAMs' typical-only
  timing views (their paths, power and IR drop are estimates), Liberty
  views of the functional mode only, one lane view arc about 11 ps
  pessimistic, and the result port's rate in the bench's passing check.
- Sign-off adds the locked memory power to the memories' own Liberty power,
  as traced in runs/eco-1.1.rst. It stands in both grades' limits, on the
  safe side. At 833 ps the limits state 3.375 and 5.625 mW a memory, 18.0 mW
  a lane, and the lane's sign-off counts 31.6 mW of memory power, so the
  views' own 13.6 mW is counted twice: the grade's lane power of
  44.8 mW and its IR drop are high by 13.6 mW a lane, and the top's by
  109 mW (release 1.1: 12.15 and 97 mW).
- The grade's top reads 1.80% of static drop on VSS (1.55% on VDD) against
  its share of 1.85%, at ``u_lane4``, with 370.5 mW in all. The drop counts
  the memories' power twice (above), so the true margin is wider, but the
  figure that sign-off judges leaves 0.05 points.
- The grade's top meets hold at FF by 0.5 ps, from ``result_ready`` into
  ``u_result_port.result_data[90]`` (flat across both levels, +2.1 ps at
  FF), and setup by 16.4 ps from
  ``load_data[55]`` into its port register. The port paths sit between the 385-ps setup window after an
  input and the hold that an input with a minimum delay of 0 needs at FF
  against a register clocked at the late derate. The development build of
  the same commit's sources with 8 threads, in place of the default 6,
  gave +6.3 ps of hold and +17.8 ps of setup (runs/g1200-trials.rst). A
  hold margin in the top's route and ECO stages, or delay cells on
  ``result_ready``'s fanout, would give the first figure room.
- The clock-tree slew that rose at release 1.1's ECO, from 51.0 to 56.6 ps
  at ``clkbuf_leaf_147_clock_trunk6710/A`` at SS, is traced: the net into
  that pin, ``clknet_7_2__f_clock_trunk6710``, keeps its wires (the same
  52 resistors, 1,877 ohms in both parasitics files), and its driver's
  input slew is unchanged (19.8 and 19.9 ps), but its coupling capacitance
  rose from 2.5 to 5.9 fF (111 to 173 coupling entries) while its ground
  capacitance fell from 11.1 to 10.1 fF, 13.6 to 15.9 fF in all. Of the new
  coupling, 4.4 fF is to eight nets of the ECO (its slew buffers and new
  cone, routed beside the trunk net in the middle channel). The driver's
  output slew rose from 48.8 to 53.7 ps with that load. The grade's top is
  placed afresh and reads 51.7 ps at SS.
- The reset orderings that depend on a late synchronizer edge rest on the
  crossing bounds, which sign-off times, and on the count of edges in the
  interface; the benches run without delays, and their resets always see
  the early edge (grades/g1200/README.rst). The main bench's start-up
  releases ``rst_n`` 36.5 ns after ``presetn`` falls at 833 ps, inside the
  power-up rule's 40 ns; the grade's reset bench applies the rule at its
  limit.
- The port registers of the grade's top, at the west and east edges, bind:
  each is clocked at the early derate against a budget that counts from
  the mean arrival, and its path carries delay cells for hold at FF, so
  little of the 385 ps after an input is left.
- The read-back of the grade's top views (``check-grade-views``) fails:
  the Liberty view at SS reads the load inputs' hold 14.5 ps below the
  routed top (49.2 against 63.7 ps), past the check's 10 ps, and at FF
  3.0 ps below. Every other group and corner is within 5.7 ps, and the
  view errs on the strict side, so a chip that times against it sees less
  hold slack than there is. The development build read 21.2 and 12.4 ps
  below. The cause was not traced; release 1.1's views, written by the
  same scripts, pass the same check (1.3 ps below there). One candidate,
  not checked: the routed top's budgets count from a reference register
  (``u_column1.park_data[79]`` at SS, 371.5 ps early and 451.8 ps late),
  and the timer credits the clock path that it shares with each port
  register, which a view referenced to the clock port cannot carry, so a
  tree that shares that path differently moves the gap. The abstract's comparison with release
  1.1's, which the same target runs after it, passes when run alone on the
  clean build. This is the one row of signoff/pending.

Rebuilding
~~~~~~~~~~

From a clone with the full history::

    make ci                                   # the test command
    make signoff SIGNOFF_FLAGS=--record       # both grades, sign-off and own checks
    make grade-lane grade-top                 # the 1.2 GHz grade alone, views in build/g1200/

Release 1.1
-----------

Release 1.1 adds a results-reached interrupt to the APB registers, as a
functional ECO on release 1.0's routed top. Firmware writes the count of
results to wait for into ``RESULTS_TARGET`` (0x01C), and ``EVENT.REACHED``
(0x020, W1C) is set once ``RESULTS`` has reached it, modulo 2^32, with
``IRQ_ENABLE[10]`` taking it to ``apb_irq``. ``ID`` reads 0x44514302, whose
low byte is the revision. Crewel-DQC interface, section Results reached,
gives the cycle behaviour and every case where requests meet. The lanes,
the outline, the pins and the keep-out are release 1.0's.

Base and build
~~~~~~~~~~~~~~

The base is release 1.0, commit 8cca992. Its RTL, bench, constraints and
scripts stay in the tree as they are, and ``make check-base`` shows from the
history that they equal that commit's and that the lane and the routed top
which they build equal release 1.0's, file by file (runs/release-1.0.sha256;
GDS files without their write times). The change itself is
``eco/release-1.1.patch`` (RTL, constraints, design description and bench),
which make applies to a copy in the build folder (flow/eco.mk). A clone
without the 1.0 commit in its history stops ``make signoff`` at its first
step with that reason; ``make ci`` needs no history.

The ECO stage (``make eco-top``, flow/top/eco_functional.tcl) starts from
release 1.0's routed top. The new RTL is synthesized, and the cones of its
40 new registers and of the 34 registers whose logic changes (the read
data, ``apb_pslverr`` and ``apb_irq``) are copied from that netlist into
the database (flow/top/eco_patch.py); registers keep their names from
synthesis. The old cones are swept as dead logic. The new cells go to free
sites near the APB registers, with every start cell locked, the
new flops hang on four new leaves of the pclk tree and close the APB scan
chain, and only the touched nets are routed again. Repair then works with
every start cell held.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
b15ae07, with an empty build folder, passed every step
(runs/signoff.rst). ``signoff run --release`` then passed on both levels
from commit 00b33a2, which adds only the record of that run and a log
excerpt, on the same build, with the lock of the limits and the record
checked too.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop
     - Cells as placed
   * - ``dqc_lane`` (release 1.0's)
     - SIGNOFF PASS, 27 checks; 29 with ``--release``
     - +30.9 ps
     - +11.1 ps
     - 0.50% (limit 0.8%)
     - 24,088
   * - ``dqc_top`` (``signoff/dqc_top_eco.toml``)
     - SIGNOFF PASS, 29 checks; 31 with ``--release``
     - +45.0 ps
     - +8.2 ps
     - 1.36% VDD, 1.58% VSS (limit 1.7%)
     - 23,894

The top's run includes the frozen check against release 1.0's routed top:
pins, pin order, outline and placement unchanged, with 627 cells added,
161 removed (each listed), none resized or moved, and 1,132 nets routed
again (runs/eco-1.1.rst). The project's own checks passed in the same run:
``check-base`` (frozen sources and 31 files of the lane and the routed top
equal release 1.0's), clock slew at every tree pin, the trunk layers, the
SLVT share, the scan shift through all 35 chains, the four-state reset
check on the patched RTL and on the netlists, flat clock insertion and skew,
flat setup and hold, the lane boundary, and the read-back of the 1.1 views
with the comparison of their abstract and APB arcs with 1.0's.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- Registers: ``RESULTS_TARGET`` (0x01C, RW), ``EVENT`` (0x020, W1C,
  REACHED in bit 0), ``IRQ_ENABLE`` bit 10, ``ID`` 0x44514302. Accesses
  above word address 8 give ``apb_pslverr``.
- RTL: a new module ``dqc_results_event`` in the APB registers, with a
  two-stage synchronizer of the core's synchronized reset, so that no
  compare sees the count while a core reset may have it wrong; the read
  data, the error response and the interrupt take the new registers in.
  ``apb_pwdata[31:18]`` are read.
- Constraints: the new synchronizer joins the APB side's synchronizers
  under the 937-ps bound; a new crossing entry in the sign-off
  configuration.
- Layout: 627 cells added (415 from the new RTL: 357 gates, 40 scan flops,
  14 port buffers, 4 pclk leaf buffers; 212 repair buffers) and 161 removed
  in the middle channel and at the APB pins; the 40 new flops close the APB scan
  chain. Setup slack +45.4 to +45.0 ps, hold +8.5 to +8.2 ps.
- Views: the LEF abstract is unchanged, byte for byte. The Liberty views
  gain setup and hold arcs on ``apb_pwdata[31:18]``, and the setup arcs of
  ``apb_psel``, ``apb_penable`` and ``apb_pwdata`` grow to at most 1.92 ns
  at SS, inside the APB budget (doc/integration.rst, Release 1.1).
- The bench checks REACHED and the interrupt from the ports at every pclk
  edge of all twelve runs, with a case for each property of the change and
  each finding of its review (doc/design_review.rst, Release 1.1).

Known limitations
~~~~~~~~~~~~~~~~~

- Release 1.0's limitations stand: the SRAMs' typical-only timing views
  (their paths, power and IR drop are estimates, and their cells are empty
  in the GDS), Liberty views of the functional mode only, and one lane view
  arc about 11 ps pessimistic.
- The lane's power gap between the early IR run and sign-off, left
  untraced in 1.0, is traced (runs/eco-1.1.rst): 12.15 mW of it is memory
  power that sign-off counts twice. It adds the memories' stated power of
  the limits (16 mW a lane) to their Liberty views' own, which already give
  about 3 mW each, while the plan states 3 and 5 mW as each memory's whole
  draw. Sign-off's power and IR figures are therefore high by about 12 mW a
  lane and 97 mW at the top, on the safe side. The setting stands in the
  locked limits, so it is left as it is here; the rest of the gap is the
  clock tree (1.8 mW), the early run's handling of unknown values
  (-1.3 mW) and parasitics (0.2 mW).
- The new cells found free sites only in a column of the middle channel of
  the north lane row (12 um wide, where the APB registers sit), and spread
  from y = 206 to 365 um, so 150 of the repair's cells are slew and load
  buffers on their long nets. The column holds little free space now; a
  further ECO there would have to reach farther or be re-implemented.
- The clock-tree slew at SS reads 56.6 ps (52.4 ps in 1.0, limit 75 ps),
  at the input of a clk leaf buffer whose net the ECO left unchanged in the
  DEF. The figure comes from the parasitics that the ECO stage extracted
  again; whether the change lies in the coupling to the rerouted nets or in
  the extraction's choice of nets that it prices exactly was not traced.
- The result port takes at most about six results in a pclk cycle with the
  lanes as built, so the bench checks a target passed between two samples
  at that rate, not at the twelve that the interface allows.
- That the APB side sees a core reset no later than the count's first wrong
  sample rests on two clk cycles of lead and the 937-ps crossing bound. The
  constraints carry the bound and sign-off times it; the race itself is
  argued in the interface, not simulated with delays.
- The benches catch 29 of the sign-off's 30 mutants and 20 of its 20
  control mutants on the release 1.1 top; the survivor inverts a clock
  gate's clock, as in 1.0 (tb/README.rst).
- signoff/pending is empty.

Rebuilding
~~~~~~~~~~

From a clone with the full history, with ``build/`` a link to a large disk
if wanted::

    make ci                                  # the test command
    make signoff SIGNOFF_FLAGS=--record      # base, lane, ECO, sign-off and own checks
    make eco-views                           # release 1.1's top views in build/dqc_top_eco/views/

Release 1.0
-----------

Release 1.0 is the first hand-off of Crewel-DQC, the DEEP-ALI quotient
combiner, as one hard macro ``dqc_top`` in ASAP7 with eight hardened copies
of the lane partition ``dqc_lane``. The core clock is 1.067 GHz (937 ps) at
the long-life grade, with two multipliers a lane (``row_cycles`` 440, 880
against the goal of 907 when scaled by the multipliers).

Contents
~~~~~~~~

The repository holds the RTL of both levels (rtl/), the testbench (tb/) and
the Python reference model (model/), the constraints by mode with the grade
script (constraints/), the flow from synthesis to GDS and the hand-off views
(flow/, tools/), the project's own checks (scripts/) and the sign-off
configurations (signoff/). The documents are the plan, the interface, the
design review and the integration notes, and runs/ holds the record of every
run that decided something. No GDS, netlist, parasitics or view is
committed; make builds them.

Sign-off
~~~~~~~~

Both levels were rebuilt from a clean checkout of commit 149ab5a with an
empty build folder by ``make signoff``, and every step passed (runs/signoff.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop
     - Cells as placed
   * - ``dqc_lane``
     - SIGNOFF PASS, 27 checks
     - +30.9 ps
     - +11.1 ps
     - 0.50% (limit 0.8%)
     - 24,088
   * - ``dqc_top``
     - SIGNOFF PASS, 28 checks
     - +45.4 ps
     - +8.5 ps
     - 1.58% (limit 1.7%)
     - 23,428

``signoff run --release`` then gave SIGNOFF PASS on ``dqc_lane`` (29
checks) and on ``dqc_top`` (30 checks) from commit 1651e88, which adds only
the record of that run, on the same build. These runs also passed the lock
of the specification's limits and the record of the figures.

The project's own checks in the same run passed: clock slew at every tree
pin at each corner and mode, the trunk layers at both levels, the SLVT share
and utilization, the scan shift through all 35 chains, the four-state reset
check, flat clock insertion and skew, flat setup and hold, the lane boundary
against flat timing, and the read-back of the hand-off views.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs (fakeram_256x64 and fakeram_256x128) have a typical timing view
  only. Paths through them are timed with 10% derates each way (16.6% late
  at SS), so their slack is an estimate, and so are power and IR drop,
  which rest on the memories' stated power. The kit has no layout for them,
  so their cells are empty in the GDS and the chip merges in its own.
- The hand-off Liberty views model the functional mode only. Scan is timed
  by the chip with the netlist, the SPEF and the shift SDC.
- The lanes' views read one input arc about 11 ps below flat timing at SS
  (``u_lane6/load_data[27]``, hold), which costs margin but no correctness
  (runs/flat-timing.rst).
- The early IR runs at placement read below the sign-off's figures (lane
  0.39% against 0.50%, top 0.92% against 1.58%), because the placed layouts
  have no clock tree yet. They confirm the split of the drop limit, and the
  sign-off's ir check on the final layouts is the judge.
- The benches catch 29 of the sign-off's 30 mutants and 19 of its 20
  control mutants at the lane, and 29 and 20 at the top. tb/README.rst
  explains the survivors, which change no port of the top.
- signoff/pending is empty.

Rebuilding
~~~~~~~~~~

The project needs the ASAP7 kit and the flow scripts' platform, the tools
that tools/README.rst lists and the sign-off command. From a clean
checkout, with ``build/`` a link to a large disk if wanted::

    make ci                                  # the test command, about 14 minutes
    make signoff SIGNOFF_FLAGS=--record      # both levels to GDS, sign-off and own checks
    make top-views lane-views                # the hand-off views in build/<level>/views/
    make ir-early                            # early static IR of both placed levels

Each stage reruns only when the content of its inputs changes, so a second
``make signoff`` repeats only the sign-off runs and the checks.
