Release 2.0: the vertical-spine floorplan
=========================================

Runs: the development build from commit 0bd1c37 on, and the clean-checkout
``make signoff`` of commit 0e355fd (runs/signoff.rst). Both levels are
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
  lower stretch (y = 50.384 um). The floorplan log reads 134 pins in 261
  slots below and 160 in 198 above.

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
between the column buffers, at 92% of what detailed routing can fill, with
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
     - latency 162.0 to 169.7 ps from the pin, skew 7.7 ps, slew 49.8 ps
     -
   * - Global route
     - setup +21.8 ps, hold +9.2 ps, no overflow (M3 20.4%, M4 22.8%)
     - +22.2 ps, +11.2 ps
   * - Detailed route
     - 0 violations, 0 antenna violations
     - 0, 0
   * - Final (routed, before spares)
     - setup +27.6 ps at SS, hold +6.2 ps at FF, 52.73%
     -
   * - Spares (release 1.3's stage)
     - 18 clusters, 270 cells, 36.0 um2; 52.73% to 52.97%; setup +27.6 ps, hold +6.4 ps
     - 37 clusters, 52.47% to 52.97%

The lane ends its repair at 52.73%, above the first lane's 52.47%, so 18
clusters fit under 52.98% where the first lane took 37. The inventory reads
every control register within 10.9 um of a cluster (mean 5.7 um, bound
15 um).

Top back end
------------

.. image:: ../doc/images/dqc_top_vspine_placed.png
   :width: 400
   :alt: the placed vertical-spine top, lanes in four rows of two, the spine with the keep-out beside row 2, the APB cells along the west half of the middle channel

The spine's cells lean to its west half, beside the west lanes' pins, and
the APB block spreads along the west half of the middle channel, as the
plan has it. The passages beside the keep-out carry the through traffic on
the vertical layers, as the first floorplan's did on the horizontal ones.

.. list-table:: Routed demand in the passages beside the keep-out (route stage)
   :header-rows: 1

   * - Layer
     - Beside the keep-out
     - Same spine columns 110 um south
   * - M3
     - 60.9%, 15.4% of gcells full
     - 39.8%, 3.6%
   * - M5
     - 62.3%, 19.5%
     - 43.0%, 9.2%
   * - M7
     - 57.4%, 9.7%
     - 40.1%, 7.1%
   * - M4, M6
     - 19.4%, 26.0%
     - 11.8%, 19.8%

.. list-table:: Top stages (development build, equal to the clean run)
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - setup +33.0 ps at SS with ideal clocks
   * - Clock tree
     - core clock tree latency 141.0 to 290.1 ps (the top's registers held
       back to the lanes' inner 162 to 170 ps), slew 50.0 ps; pclk 134.1 to
       138.3 ps; 802 hold buffers
   * - Route
     - 0 violations; 520 hold buffers on the global routes
   * - Routed, before spares
     - setup +28.5 ps, hold +8.4 ps, 0 slew or load misses; the ECO round
       had nothing to mend
   * - Spares (release 1.3's stage)
     - 24 clusters, 384 cells; setup +28.4 ps, hold +8.4 ps
   * - GDS
     - keep-out 167.49 280 197.49 310 um clear of M1 to M7

Own checks
----------

On the development build (the clean run's files are the same):

.. code-block:: text

    PASS: 4 chains of dqc_lane shift
    PASS: 35 chains of dqc_top shift
    worst clock slew 58.0 ps at u_invden.u_macro_clock_buffer/A (limit 75 ps)   lane, SS func
    worst clock slew 65.8 ps at clkbuf_6_0_0_clock_trunk6568/A (limit 75 ps)     top, SS func
    PASS: all clock wire above the leaf buffers is on M6 and M7
    insertion 446.3 ps at u_column3.pass_data[74]$_DFF_P_/CLK (limit 595 ps)
    skew 33.8 ps late ... (limit 100 ps)
    PASS: clock tree across both levels at SS
    setup: worst slack 27.6 ps, total 0.0 ps, 0 endpoints failing                  flat, SS
    hold: worst slack 29.5 ps, total 0.0 ps, 0 endpoints failing
    distance to the nearest cluster: maximum 10.9 um, mean 5.7 um (bound 15 um)    lane
    utilization 52.97%: cells 3649.0 um2 and macros 4213.4 um2 over a core of 152.28 x 97.47 um (limit 53%)
    top_vspine: lane pins checked on the tracks: u_lane0 294, ... u_lane7 294
    top_vspine: PASS, 0 misses
    lane_vspine: PASS, 0 misses
    FAIL: load in hold at SS: view 66.6 ps, routed top 63.5 ps

The top's views read back 3.1 ps kinder than the routed top on the load
inputs' hold at SS, against the check's 3 ps. Every other group reads
within 0.4 ps above and 6.2 ps below. This stays a listed miss
(signoff/pending, ``views-readback-vspine``).

The routed floorplan check first read the top after the spares and failed
on their 48 scan flops, which stay off the chains by design. It now reads
the routed top before the spares, and the GDS step holds the final top's
keep-out clear.

Against the first floorplan
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First floorplan (release 1.3's levels)
     - Vertical spine (release 2.0)
   * - Top outline
     - 442.53 x 365.04 um
     - 364.986 x 442.53 um (slot 366 x 444)
   * - Lane outline
     - 99.684 x 154.44 um
     - 154.44 x 99.63 um
   * - Lane utilization with spares
     - 52.97%, 37 clusters
     - 52.97%, 18 clusters
   * - Flat insertion and skew at SS
     - 474.3 ps, 22.6 ps
     - 446.3 ps, 33.8 ps
   * - Flat setup and hold at SS
     - +26.0 ps, +35.4 ps
     - +27.6 ps, +29.5 ps
