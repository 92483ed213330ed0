Release 1.3: the engineering-change stage and its checks
========================================================

Runs: the development build (a copy of release 1.2's sign-off build) from
commit 74e7f4b on, and the clean-checkout ``make signoff`` of commit
92a047d (runs/signoff.rst), whose figures the tables give unless they
say otherwise. The stage is ``flow/r13/stage.tcl`` with 4 threads on each
released routed level. Slack is at SS (setup) and FF (hold) with aging,
5% OCV and the grade's uncertainty.

The stage
---------

The released cells are locked, the spare clusters and at the tops the
revision cells and their read-back are created at their places, and the
router places the new cells in free sites (fill gives way) and routes only
the new nets. At the 1.2 GHz top a hold step then adds delay cells, and the
fill is laid again in the gaps.

.. list-table::
   :header-rows: 1

   * - Level
     - Released cells
     - Clusters
     - Cells added
     - Utilization
     - Router's setup, hold after
   * - 1.067 GHz lane (release 1.0's)
     - 24,092
     - 37
     - 555
     - 52.47% to 52.97%
     - +26.0, +10.4 ps
   * - 1.067 GHz top (release 1.1's)
     - 23,902
     - 24
     - 384 + 32
     - 81.89% to 81.92%
     - +43.9, +13.0 ps
   * - 1.2 GHz lane (release 1.2's)
     - 24,609
     - 10
     - 150
     - 52.84% to 52.97%
     - +23.1, +8.6 ps
   * - 1.2 GHz top (release 1.2's)
     - 23,964
     - 24
     - 384 + 32 + 14
     - 81.90% to 81.93%
     - +16.3, +8.9 ps

A top's utilization counts the lanes as cells. The 32 cells at each top are
the revision cells (16), the access decode (8) and the read-back
multiplexers (8); the 14 at the 1.2 GHz top are delay cells.

Spare inventory
---------------

``scripts/spare_inventory.py`` on each routed DEF (``checks-r13-lane``,
``checks-r13-top`` and the grade's). The 1.2 GHz lane::

  spares: 150 cells in 10 clusters, 19.97 um2, 0.61% of the cells and 0.56% of their area
    flip-flop            SDFHx1_ASAP7_75t_L               x1     LVT     20     7.29
    clock gate           ICGx1_ASAP7_75t_L                x1     LVT     10     2.62
    ...
    delay cell           HB1xp67_ASAP7_75t_L            xp67     LVT     10     0.58
    by region: strip 2, u_results 3, u_rowend 3, u_sequencer 2
  control registers: 575 match u_sequencer.* u_rowend.* u_results.*
  distance to the nearest cluster: maximum 13.7 um, mean 6.7 um (bound 15 um)
  utilization 52.97%: cells 3653.7 um2 and macros 4213.4 um2 over a core of 97.52 x 152.28 um (limit 53%)
  PASS: spare inventory

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells, area
     - Share of the level's cells
     - Regions
     - Control registers, worst and mean distance (bound)
   * - 1.067 GHz lane
     - 37
     - 555, 73.91 um2
     - 2.25%
     - strip 11, u_results 15, u_rowend 6, u_sequencer 5
     - 575, 5.3 and 2.7 um (15 um)
   * - 1.067 GHz top
     - 24
     - 384, 50.39 um2
     - 1.58%
     - spine 9, u_apb 6, u_control 3, u_queue 2, u_result_port 4
     - 14.2 and 7.0 um (20 um)
   * - 1.2 GHz lane
     - 10
     - 150, 19.97 um2
     - 0.61%
     - strip 2, u_results 3, u_rowend 3, u_sequencer 2
     - 575, 13.7 and 6.7 um (15 um)
   * - 1.2 GHz top
     - 24
     - 384, 50.39 um2
     - 1.57%
     - spine, u_apb, u_control, u_queue, u_result_port
     - 16.8 and 7.3 um (20 um)

Every spare flop is ``SDFHx1`` (LVT in the 1.2 GHz grade, RVT in the
1.067 GHz grade), none SLVT, and the revision cells read 0x02 at both
tops.

.. image:: ../doc/images/dqc_top_g1200_r13_spares.png
   :width: 600
   :alt: the 1.2 GHz top with its 24 spare clusters numbered and the revision cells

.. image:: ../doc/images/dqc_lane_g1200_r13_spares.png
   :width: 300
   :alt: the 1.2 GHz lane with its 10 spare clusters numbered

The 1.067 GHz grade's pictures are ``doc/images/dqc_top_r13_spares.png``
and ``doc/images/dqc_lane_r13_spares.png``.

Hold at FF on the 1.2 GHz top
-----------------------------

The router read the worst hold at FF as +3.2 ps after the spares were in,
on release 1.2's binding path (``result_ready`` into
``u_result_port.result_data[90]``). Two rounds of the hold step put 12 and
then 2 delay cells in front of the input with the most setup slack on each
path below 9 ps, and left +9.0 ps by the router's timing, with the worst
setup unchanged at +16.3 ps.

.. list-table::
   :header-rows: 1

   * - 1.2 GHz top, sign-off
     - Release 1.2
     - Release 1.3
   * - Hold at FF, worst
     - +0.5 ps (``result_data[90]``)
     - +7.5 ps (``result_data[28]``), goal 6 ps
   * - Setup at SS, worst
     - +16.4 ps
     - +16.3 ps
   * - Flat hold at SS and FF
     - +22.2 ps, +2.1 ps
     - +26.8 ps, +8.6 ps
   * - Static drop, VDD and VSS (limit 1.85%)
     - 1.55%, 1.80%
     - 1.55%, 1.80%
   * - Power at TT on the workload
     - 370.5 mW
     - 370.5 mW

The router read 2.7 ps kinder than sign-off on release 1.2's path, and 1.5
ps kinder on release 1.3's worst (9.0 against 7.5 ps).

Read-back of the 1.2 GHz grade's views
--------------------------------------

Release 1.2's top Liberty view at SS read the load inputs' hold 14.5 ps
below the routed top (49.2 against 63.7 ps). The worst pin was
``load_data[125]`` falling into ``u_load_port.main_beat[125]``, through
``_21493_`` (AO32x1, A1 and A2 on one net) and ``_21495_`` (AO32x1, A2 and
A3 on one net). The router that writes the views times a gate's inputs that
share a net as switching together, which shortens their early delays:
``_21493_`` A1 falling came out at 27.4 ps after derate in the view's
session and 38.5 ps in OpenSTA, as sign-off times it. Rise edges agreed
within 1 ps. The candidate named at release 1.2, the reference register's
clock-reconvergence credit, was ruled out: the routed path has none, and
the views drop port delays.

The view was the wrong side. Release 1.3's views are written with the
router's ``set_joint_inputs 0`` (``tools/hooks/joint_inputs.tcl`` through
``flow/r13/views.tcl``). Release 1.2's SS and FF views written again that
way, as a trial outside the build:

.. list-table::
   :header-rows: 1

   * - Group
     - Routed top
     - View of release 1.2
     - Written again
   * - load inputs, hold, SS
     - 63.7 ps
     - 49.2 ps (-14.5)
     - 63.6 ps (-0.0)
   * - load inputs, hold, FF
     - 13.8 ps
     - 10.8 ps (-3.0)
     - 13.8 ps (-0.0)
   * - result inputs, hold, SS
     - 27.6 ps
     - 23.0 ps (-4.5)
     - 27.5 ps (-0.0)
   * - result inputs, hold, FF
     - 1.9 ps
     - -0.8 ps (-2.7)
     - 1.8 ps (-0.1)

Release 1.1's views have the same cause, but its worst load pin passes no
such gate, so its groups stayed within 1.3 ps. Releases 1.1's and 1.2's
views are kept as released, so release 1.2's read-back stays a listed miss
(signoff/pending), with its cause now known.

.. list-table::
   :header-rows: 1

   * - Worst port slack, view against routed top
     - 1.067 GHz, release 1.3
     - 1.2 GHz, release 1.3
   * - Inputs (load, result, APB), setup and hold, SS and FF
     - within 0.8 ps above and 1.1 ps below
     - within 0.3 ps above and 0.7 ps below
   * - Outputs, setup and hold, SS and FF
     - within 0.9 ps above and 6.9 ps below
     - within 0.5 ps above and 5.7 ps below

The outputs' gap is the clock-to-output derate, which the view writer
leaves to the top (Crewel-DQC integration notes, section Hand-off views).

Thread counts
-------------

.. list-table::
   :header-rows: 1

   * - Stages
     - Threads
   * - 1.067 GHz lane, synthesis to views
     - 6 (views 4)
   * - 1.067 GHz top and release 1.1's ECO, synthesis to views
     - 4
   * - 1.2 GHz grade, every stage of lane and top
     - 6
   * - Release 1.3's stages and views, both grades
     - 4

These are the counts that made each released layout in its release's
clean-checkout run, and the Makefile now holds every stage to them whatever
``THREADS`` says. The development build and the clean-checkout build of
92a047d gave release 1.3's four routed DEF files byte for byte equal
(SHA-256 40d897af0d04, d4f5d3166d31, ad9deae56de5 and f7c0ef850059, first
twelve digits), and the clean run rebuilt releases 1.1 and 1.2 to their
digests. Release 1.2's top was laid out with 6 in its clean run and
with 8 in the development build, which gave another layout (+6.3 against
+0.5 ps of hold at FF).

Trial of a metal-only change
----------------------------

``make check-r13-metal-change`` on the development build (commit 8d57a36)
moved all eight revision nets to the other cell of each pair, which sets
revision 0xFD, and routed only those nets::

    revision change: 8 bits moved to revision 0xfd, overflow 0.0 edges 0 violations 0
    revision cells: 0xfd
    PASS: spare inventory
    PASS  frozen       4 of 4 items passed, 72 s
    FAIL  gatesim      12 of 24 items passed, 282 s
      fail final/test=workload: ... ERROR [workload] ID reads 445143fd
    check-r13-metal-change: revision 0xFD set in the metal layers alone, and read back

Sign-off's frozen check held ``base_layers`` (the same cells in the same
places, fill included) against release 1.3's top, with 8 nets rerouted.
The locked bench, which expects 0x44514302, failed on every run of the
changed netlist on the ID alone and passed on the unchanged reference, so
the read-back comes from the revision cells. Its first run failed because
the trial's configuration still carried release 1.3's ``except`` list,
which sign-off refuses as matching nothing in a base-layer comparison.

What failed on the way
----------------------

- The stage's decode cells first took the names of their output nets
  (``revision_select`` and three more). The SPEF then named an instance
  and a net alike, and the views' read-back found four drivers without
  parasitics. The cells were renamed.
- The read-back's select and inverted select first came from an ``AND3x1``
  and an ``INVx1`` beside the registers' mean place, and the inverter
  driving eight multiplexers spread over 30 um missed 150 ps (200 ps at
  SS). They are ``AND3x4`` and ``INVx4`` now, and each multiplexer sits
  beside its register.
- Synthesis dropped the eight revision cells whose outputs are open;
  ``(* keep *)`` on the instances and on the wrapper's output keeps all
  sixteen and the bits' net names.
- Sign-off refused ``except = ["FILLER_*"]`` under ``[frozen]``, since it
  leaves fill out of the placement comparison and so the pattern matched
  no change. With ``clock_tree`` kept (design review, row 51), it counted
  every spare flop and clock gate as an added sink, which are now listed
  under ``except`` with the reason.
- The 1.2 GHz lane's configuration first read release 1.3's top RTL, whose
  revision cells its gate-level bench could not find as modules. Release
  1.3 leaves the lane's sources as they are, so it reads the grade's.
- The four-state reset check could not read the revision cells; the
  check now takes the kit's cell models when the RTL places kit cells.
- ``check-base`` held every file under the test inputs to release 1.0, so
  the inventory's test case stopped the clean run at its first step. It now
  holds the bench's known-answer files, which the build reads.
- The first stage placed each revision pair where the legalizer chose, up
  to 1.5 um apart; the pairs now go side by side in free sites found by
  the script.
