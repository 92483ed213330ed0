Release 2.0: the vertical-spine floorplan
=========================================

Runs: the development build from commit 0bd1c37 on, and the clean-checkout
``make signoff`` of commit a1a10f2 (runs/signoff.rst). A first clean
run, of commit 0e355fd, rebuilt releases 1.0 to 1.4.1 with every digest
equal and built release 2.0 in 3.8 minutes; it was stopped by hand at the
lane's sign-off, once the development build's top sign-off had found the
drop below. Both levels are
built by ``flow/vspine.mk`` from a copy of release 1.4's sources, the
lane from release 1.0's lane netlist (synthesis of the copy gives the same
file byte for byte) and the top from a synthesis of release 1.4's sources
against the new lane's views. The clean build gave the same netlists and
DEFs of both levels as the development build. Slack is at SS (setup) and FF
(hold) with aging, 5% OCV and the grade's uncertainty. Each stage of either
level takes seconds to a few minutes: the whole release, both levels from
the RTL to their views, took 3.8 minutes on 8 threads in the clean run.

Floorplan trials
----------------

The plan's section was reviewed before the first placement (Crewel-DQC
design review, rows 91 to 96). The reviewer's scratch floorplan of both
outlines, with the real memories in the lane and a stand-in block of the
lane's size at the top, showed the serious one: the top's core began on the
row grid at 4.05 um, so lanes 0 and 4 at y = 4.032 um stood outside it and
the macro placer refused them. The top's core now starts at 3.78 um.

The lane's floorplan was run before the review, and twice changed:

- The first pin slots kept 0.3 um from the M6 straps as if each strap
  started at its offset, but the grid centres its straps there (first strap
  at 2.286 to 2.574 um). The slots now keep clear of the strap's real edges.
- After the review the results moved from the stretch below the clear one
  to the one above it, with the control pins, and ``clk`` to the top of the
  lower stretch. With the wider M6 straps below, the floorplan log reads
  134 pins in 219 slots below and 160 in 188 above, and ``clk`` at
  y = 50.256 um.

The top's first runs stopped three times, each on a cause of its own:

- The lane clock buffers were fixed at the very ends of the spine rows,
  where the rows' end caps stand, and legalization found 8 overlaps. They
  now stand beside the end caps.
- The spare inventory found revision bits 0 and 1 without their tie-high
  cells. Repair had merged the joined tie cells into neighbouring tie-high
  cells that serve the same loads (tools/README.rst). All sixteen revision
  cells and the joined nets are now
  left untouched by repair, and each unused cell is put on its twin before
  legalization, so the pairs stand side by side.
- Sign-off's crossing check failed on chain 34: its last flop was
  ``u_apb.u_status_sync.stage1[7]``, whose scan output made a second reader
  of a synchronizer's first stage. Release 1.0's stitch moves such a flop one
  place up, but here two first stages stood last. The vertical-spine stages
  take a copy of the frozen stitch script whose chain end is the last flop
  that is no such stage; release 1.0's script stays as it was, since make
  signoff's check of the frozen sources failed on the edit.

Static drop at the top
----------------------

The development build's top sign-off read the drop over the 1.7% share at
every lane::

    fail drop/VDD: 2.0866 % (at most 1.7), 14.6 mV at u_lane7 (283.71, 389.718)
    fail drop/VSS: 2.1656 % (at most 1.7), 15.2 mV at u_lane0 (81.27, 52.362)

The first floorplan's top, with the same grid and lane power (39.5 mW a
lane), reads 1.36% and 1.58%. The worst node of every lane lies on the M6
supply strap nearest the lane's centre, midway along it. The landscape lane
has 18 M6 straps a rail, each 152 um long, where the first lane had 28 of
97 um, so each strap carries half as much again of the lane's current to
the top's M7 straps that cross it every 5.4 um, over the same 0.288-um
width. The sign-off's drop analysis was run again on the routed top with
one thing changed each time (``flow/top/pdn.tcl``'s grid drawn again on the
routed database, the same analysis script):

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
     - Outcome
   * - As built
     - 2.09%
     - 2.16%
     - the sign-off's figures
   * - Top M7 straps 2.7 um apart for each rail
     - 1.55%
     - 1.72%
     - the routed top then failed: the repair round after routing left 5,534
       router violations in the passages beside the keep-out
   * - Top M7 straps 0.8 um wide, or M9 straps between the bump columns
     - 1.98%, 2.07%
     - 2.05%, 2.15%
     - too little
   * - Extra M7 straps over the lanes alone, from a grid of the lanes
     - 2.02%
     - 2.02%
     - the grid drew the straps but no vias into them
   * - The lane's M6 straps 0.576 um wide (abstract edited for the trial)
     - 1.57%
     - 1.64%
     - taken

The lane's grid now has 0.576-um M6 straps (``flow/vspine/lane/pdn.tcl``),
and the rebuilt top reads 1.55% and 1.62% by the same analysis. The lane's
pin slots keep clear of the wider straps, and the lane still routes with no
violation and meets timing (setup +27.3 ps at SS, hold +9.3 ps at FF before
spares).

The top's timing view
---------------------

The views' read-back read the load inputs' hold at SS 3.1 ps kinder in the
top's Liberty view than in the routed top, against the check's 3 ps::

    FAIL: load in hold at SS: view 66.6 ps, routed top 63.5 ps

The worst path is ``load_bcast`` to ``u_load_port.skid_beat[258]``. The
input had no buffer at its pin: the buffer step passes over an input whose
wire the timing-driven global placement has already buffered, and that
buffer stood 81 um up the spine, so the 10.6-fF wire from the pin is lumped
into the view's pin and its slew is added at the first buffer (59.1 ps in
the view against 50.9 ps in the routed top, 3.3 ps more data delay). The
seven load control inputs read 1.3 to 3.1 ps kinder in the same way, and
the buffered ``load_data`` bits within 0.02 ps. The place stage now gives
every input without a cell within 5 um of its pin a buffer there (62
inputs: 32 lane scan inputs, 22 APB inputs, the load controls, ``rst_n``
and ``scan_en``), and the read-back passes (load inputs' hold at SS 71.4 ps
in the routed top, 71.3 ps in the view).

Lane back end
-------------

.. image:: ../doc/images/dqc_lane_vspine_placed.png
   :width: 480
   :alt: the placed vertical-spine lane, the inverse ring and the weight table at the west edge, the datapath in the middle and the two column buffers at the east pin edge

The datapath settles between the weight table and the column buffers, with
the multipliers nearest the weight table. The gap between the two tables
holds only a few cells, the ring's read registers among them, since its read
data cross the weight table on M5 and M6. The placed lane, with scan flops,
clock gates, OCV and uncertainty at SS and ideal clocks, meets setup by
48.3 ps. The tightest gcell after global route lies at the 0.48-um gap
between the column buffers, at 95% of what detailed routing can fill, with
no gcell over 100% and no overflow.

.. list-table:: Lane stages (development build, equal to the clean run)
   :header-rows: 1

   * - Stage
     - Figure
     - First floorplan's lane
   * - Placement
     - setup +48.3 ps at SS, 52.2% utilization, 23,579 cells
     - setup +56.7 ps, 52.3%
   * - Clock tree
     - latency 151.2 to 165.1 ps from the pin, skew 13.9 ps, slew 50.3 ps
     -
   * - Global route
     - setup +23.8 ps, hold +10.2 ps, no overflow (M3 20.4%, M4 23.9%, M6 20.2%)
     - +22.2 ps, +11.2 ps
   * - Detailed route
     - 0 violations, 0 antenna violations
     - 0, 0
   * - Final (routed, before spares)
     - setup +27.3 ps at SS, hold +9.3 ps at FF, 52.65%
     -
   * - Spares (release 1.3's stage)
     - 24 clusters, 360 cells, 47.9 um2; 52.65% to 52.97%; setup +27.3 ps, hold +9.5 ps
     - 37 clusters, 52.47% to 52.97%

The lane ends its repair at 52.65%, above the first lane's 52.47%, so 24
clusters fit under 52.98% where the first lane took 37. The inventory reads
every control register within 9.0 um of a cluster (mean 4.2 um, bound
15 um).

Top back end
------------

.. image:: ../doc/images/dqc_top_vspine_placed.png
   :width: 400
   :alt: the placed vertical-spine top, lanes in four rows of two, the spine with the keep-out beside row 2, the APB cells along the west half of the middle channel

The spine's cells lean to its west half, beside the west lanes' pins and
under the south and north pins, which the pin placer put between x = 158.6
and 186.6 um. The APB block spreads along the west half of the middle
channel, as the plan has it. The passages beside the keep-out carry the
through traffic on the vertical layers, as the first floorplan's did on the
horizontal ones.

.. list-table:: Routed demand in the passages beside the keep-out (route stage)
   :header-rows: 1

   * - Layer
     - Beside the keep-out
     - Same spine columns 110 um south
   * - M3
     - 63.1%, 18.5% of gcells full
     - 38.0%, 4.1%
   * - M5
     - 64.8%, 18.5%
     - 40.8%, 7.3%
   * - M7
     - 60.3%, 9.7%
     - 38.1%, 7.1%
   * - M4, M6
     - 21.2%, 26.3%
     - 8.8%, 19.1%

.. list-table:: Top stages (development build, equal to the clean run)
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - setup +47.1 ps at SS with ideal clocks; 62 inputs buffered at their pins
   * - Clock tree
     - core clock tree latency 161.1 to 310.2 ps (the top's registers held
       back to the lanes' inner 151 to 165 ps), slew 44.2 ps; pclk 137.5 to
       139.4 ps; 971 hold buffers
   * - Route
     - 0 violations; 775 hold buffers on the global routes
   * - Routed, before spares
     - setup +16.4 ps, hold +11.8 ps, 0 slew or load misses; the ECO round
       had nothing to mend
   * - Spares (release 1.3's stage)
     - 24 clusters, 384 cells; setup +16.3 ps, hold +11.8 ps
   * - GDS
     - keep-out 167.49 280 197.49 310 um clear of M1 to M7

.. image:: ../doc/images/dqc_top_vspine_routed.png
   :width: 400
   :alt: the routed vertical-spine top

Own checks
----------

From the clean run (``build/signoff-chains/release20_checks.log``):

.. code-block:: text

    lane_vspine: PASS, 0 misses                                               placed lane
    top_vspine: lane pins checked on the tracks: u_lane0 294, ... u_lane7 294
    top_vspine: PASS, 0 misses                                                placed and routed top
    worst clock slew 55.6 ps at u_constants.g_constant[3].u_clock_gate.u_icg/CLK (limit 75 ps)   lane, SS
    worst clock slew 50.6 ps at clkbuf_leaf_124_clock_trunk6504/A (limit 75 ps)                top, SS
    PASS: all clock wire above the leaf buffers is on M5 and M6
    PASS: all clock wire above the leaf buffers is on M6 and M7
    SLVT share 0.0% (limit 25%)                                               both levels
    SCAN PASS: 4 chains                                                       lane
    SCAN PASS: 35 chains                                                      top
    distance to the nearest cluster: maximum 9.0 um, mean 4.2 um (bound 15 um)
    utilization 52.97%: cells 3648.8 um2 and macros 4213.4 um2 over a core of 152.28 x 97.47 um (limit 53%)
    distance to the nearest cluster: maximum 12.2 um, mean 6.0 um (bound 20 um)
    revision cells: 0x03
    insertion 482.8 ps at u_column3.pass_data[98]$_DFF_P_/CLK (limit 595 ps)
    skew 40.4 ps early, ... (limit 100 ps)
    PASS: clock tree across both levels at SS
    setup: worst slack 26.9 ps, total 0.0 ps, 0 endpoints failing             flat, SS
    hold: worst slack 29.6 ps, total 0.0 ps, 0 endpoints failing
    hold: worst slack 6.2 ps, total 0.0 ps, 0 endpoints failing               flat, FF
    PASS: the Liberty view's port slack is within 3 ps above or 10 ps below the routed top's

The routed floorplan check first read the top after the spares and failed
on their 48 scan flops, which stay off the chains by design. It now reads
the routed top before the spares, and the GDS step holds the final top's
keep-out clear.

Sign-off
--------

The clean run of a1a10f2 signed off both levels::

    SIGNOFF PASS dqc_lane_vspine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_vspine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup at SS, hold (worst)
     - +35.9 ps, +9.2 ps
     - +23.2 ps, +9.6 ps
   * - Static drop, VDD and VSS
     - 0.54%, 0.48% (0.8%)
     - 1.68%, 1.62% (1.7%)
   * - Power over the workload
     - 39.4 mW
     - 325.6 mW
   * - Cell area, wire
     - 3,586 um2, 146 mm
     - 3,652 um2, 310 mm

The top's drop reads 1.68% at sign-off against 1.55% in the trial
analysis on the development build, which took the cells' power from the
earlier layout, and leaves 0.02% of the share in hand. ``signoff run --release`` from 599fa7d then passed on both (29 and 30 checks, the record compared; runs/signoff.rst).

Against the first floorplan
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First floorplan (release 1.3's levels, 1.067 GHz)
     - Vertical spine (release 2.0)
   * - Top outline
     - 442.53 x 365.04 um
     - 364.986 x 442.53 um (slot 366 x 444)
   * - Lane outline
     - 99.684 x 154.44 um
     - 154.44 x 99.63 um
   * - Lane utilization with spares
     - 52.97%, 37 clusters
     - 52.97%, 24 clusters
   * - Flat insertion and skew at SS
     - 474.3 ps, 22.6 ps
     - 482.8 ps, 40.4 ps
   * - Flat setup and hold at SS, hold at FF
     - +26.0 ps, +35.4 ps, +12.7 ps
     - +26.9 ps, +29.6 ps, +6.2 ps
