The 1.2 GHz grade: trials and full pass
=======================================

Runs: the development build, from before commit 5cd8b1d up to 09c9d2a, with the grade's
make (flow/g1200.mk) and 6 or 8 threads. Slack is setup at SS with aging,
5% OCV and 28 ps of uncertainty, at 833 ps. Placed figures are with ideal
clocks and placement parasitics, routed ones on the extracted wires. The
classes come from flow/g1200/slack_classes.tcl, each the worst path whose
ends match its names, so one path can stand in more than one class.

Probe of release 1.1's lane
---------------------------

Release 1.1's placed lane, timed at 833 ps, read -50.2 ps at a register of
the second multiplier array, with 4,145 of its 25,536 cells on paths that
miss. The Vt plan on that database alone (LVT under 60 ps, then SLVT worst
first) reached +7.7 ps at 20% SLVT when registers could become SLVT too, and
+33.9 ps at 22% when they could not, since SLVT on a register costs its
share on a single path where the same count spread over gates gains more.
The plan keeps registers and the drivers of memory inputs at LVT at most for
hold (doc/design_review.rst, row 31).

Lane at placement
-----------------

Two netlists were placed with the Vt plan at the repair stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Cell area
     - Utilization
     - SLVT after repair
     - Setup WNS
   * - B: synthesized at 833 ps
     - 25,429
     - 3,656.3 um2
     - 53.4%
     - 0.1%
     - +44.6 ps
   * - A: release 1.1's netlist
     - 23,289
     - 3,483.4 um2
     - 52.2%
     - 8.0%
     - +49.4 ps

Synthesis at 833 ps made 22,139 cells against 19,964 and 198 um2 more logic
(7%), which the lane's fixed outline cannot take: B is over 53% before the
clock tree and hold cells. A keeps release 1.1's netlist, meets the clock
with more slack, and keeps 74 um2 in hand, so the grade's lane takes release
1.1's netlist and its function unchanged (Crewel-DQC plan, The 1.2 GHz
grade). The Vt plan took A from -52.7 ps to +30.1 ps (5,513 cells to LVT,
5,197 to SLVT, 22.0%); the repair's sizing then gave some SLVT cells back,
and met +49.4 ps with 8.0%.

A by class at placement::

    class                                slack ps  worst endpoint
    memory read paths                       105.9  u_colbuf0.u_macro/addr_in[6]
    port paths, in                          160.8  u_results.entry[3][33]$_DFFE_PP_/D
    port paths, out                         305.0  result_valid
    weight and column-value fanout           49.4  u_datapath.g_multiplier[1].u_multiplier.low[37]$_DFF_P_/D
    accumulator update                       50.3  u_datapath.g_multiplier[0].u_accumulators.result[1][47]$_DFFE_PP_/D
    multiplier arrays                        49.4  u_datapath.g_multiplier[1].u_multiplier.low[37]$_DFF_P_/D

Lane to GDS
-----------

The lane went on to GDS in 76 s. At the clock tree the Vt plan ran again
(235 cells to LVT, 29 to SLVT) ahead of the repair; the final stage found
nothing to mend. Routed, by class::

    class                                slack ps  worst endpoint
    memory read paths                        41.7  u_colbuf1.u_macro/addr_in[6]
    port paths, in                           90.9  u_results.entry[2][8]$_DFFE_PP_/D
    port paths, out                         279.2  result_valid
    weight and column-value fanout           23.9  u_datapath.g_multiplier[0].u_multiplier.low[31]$_DFF_P_/D
    accumulator update                       23.1  u_datapath.g_multiplier[1].u_accumulators.result[1][26]$_DFFE_PP_/D
    multiplier arrays                        23.9  u_datapath.g_multiplier[0].u_multiplier.low[31]$_DFF_P_/D

The worst path is the accumulator update: a fold register through three
full adders and an eight-way select into an accumulator, 741 ps of data
against a capture clock 34 ps earlier than the launch. The lane has 24,605
cells, 6.1% SLVT, 3,574.7 um2 of cells and 52.8% utilization (55 um2 more
than release 1.1), hold +26.9 ps at SS and +8.6 ps at FF.

Top
---

The top was synthesized at 833 ps against the grade's lane views (16,181
cells, against 15,903 at 937 ps); its area is not bound, as the spine has
room.

.. list-table::
   :header-rows: 1

   * - Try
     - Placed, before and after Vt
     - After the tree and Vt
     - Routed
     - Outcome
   * - T0: pins placed afresh, 833-ps count bound
     - -48.5, +39.5 ps
     - -24.7 ps
     - -2.6 ps, 11 slew misses
     - the ECO round made it -63.4 ps
   * - T1: as T0, count bound 700 ps, Vt ECO first
     - -43.7, +41.6 ps
     - -17.9 ps
     - +11.1 ps, no misses
     - frozen check failed: 480 pins moved
   * - T2: pins of release 1.1
     - -141.8, +33.2 ps
     - -19.0 ps
     - +7.9 ps, hold +6.8 ps
     - kept

T0's ECO round, release 1.1's, buffered the nets over the slew limit with a
20-ps margin on global-route parasitics. One buffer on the path from
``u_column3.park_high[0]`` to ``u_lane3/load_data[73]`` landed on a 28-fF
wire, and after detailed routing its output slewed 188 ps, which cost
177 ps on that path. The grade's eco stage therefore tries threshold swaps
first (flow/g1200/vt_eco.tcl): they keep every pin and wire, and the round
with new buffers runs only if misses are left. With the count's bound at
700 ps (design review, row 34) and the Vt ECO in place, T1's routed top had
nothing left to mend.

T1's pins came from the pin placer on the grade's netlist, which put 480 of
them elsewhere than release 1.1 and broke the slot. T2 takes every signal
pin's shape from release 1.0's floorplan, which release 1.1 kept
(flow/g1200/pin_plan.tcl); placement starts worse (-141.8 ps, the load bus
to lanes 2 and 3 past the keep-out) and the Vt plan brings it to +33.2 ps
with 1.2% SLVT. T2 routed by class::

    class                                slack ps  worst endpoint
    load bus into the lanes                  72.6  u_lane7/load_data[97]
    lane outputs into the merge              84.7  u_column2.slot_data[28]$_DFFE_PP_/D
    lane inputs from the merge               29.6  u_lane1/result_ready
    port paths, in                           16.2  u_result_port.result_data[79]$_DFFE_PP_/D
    port paths, out                          68.2  result_valid

The port paths bind at the top. An input register at the west or east edge
is clocked at the early derate against a budget that counts from the mean
arrival, which costs about 85 ps at SS, and the same paths carry up to
130 ps of hold delay cells for FF, so little of the 385 ps is left. The
repairs gave most of the top's SLVT back for size, and the routed top has
24,295 cells, 0.2% SLVT.

Sign-off and the clean build
----------------------------

The development build's T2 passed sign-off's timing with +17.8 ps of setup
and +6.3 ps of hold (``signoff run`` on the build of 09c9d2a's sources),
and the grade's lane passed every check. The top's IR then read 1.25% on
VSS while the lanes' power was missing, since the levels check found no
passing lane run yet; with the lane's run recorded, each lane counts its
44.77 mW and the top read 1.55% on VDD and 1.80% on VSS, against 1.85%.

The clean-checkout run builds with the default 6 threads, where the
development build had used 8 for the grade. The lane came out the same,
byte for byte, but the top placed and routed differently: +16.4 ps of setup
and +2.5 ps of hold at the eco stage's estimate, and +16.4 ps and +0.5 ps
(FF, ``result_ready`` into ``u_result_port.result_data[90]``) at sign-off,
which passed. Its worst setup path is a port path too, from ``load_data[55]``
into ``u_load_port.main_beat[55]`` (doc/release.rst, Known limitations).
