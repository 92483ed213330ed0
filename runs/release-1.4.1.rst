Release 1.4.1: the same change in six masks
===========================================

Runs: the development build from commit 470b6f4 on, and the clean-checkout
``make signoff`` of commit 35af85f (runs/signoff.rst). The stage
(``flow/r141.mk``) runs on release 1.3's routed top of each grade with
release 1.4's edit list; the clean build gave the same merged DEF and GDS
of both tops as the development build. Slack is at SS (setup) and FF
(hold) with aging, 5% OCV and the grade's uncertainty.

How it went
-----------

A first trial, not kept, let the router route every changed net, as release 1.4
did, but with every other net held by ``dont_touch`` and the changed nets
kept to M2 to M4. That still moved 7 released nets, one of them on M5, and
redrew every joined net whole on M2 to M4, so its M5 to M7 wiring went. The
stage was then rebuilt around a scratch copy in which only the new branches
are routed, with every released shape as an obstruction, and a merge that
leaves every other shape as release 1.3 drew it (Crewel-DQC plan, section
Release 1.4.1). Three causes had to be fixed on the way, each seen in the
merged layout's rule check:

- Pins of the tie nets that the spares leave touched their old VIA12s. The
  dead-branch search first pruned only shapes left hanging, and a VIA12 on
  the tie net's M2 trunk is never left hanging. It now starts from every
  shape on a cut pin and prunes leaf blocks, so that a stack of vias at one
  place goes together.
- A via whose wire went with the dead branch kept less than the least area
  on M2, M3 or M4 (7 and 9 such vias). Each gets a patch along its layer,
  placed before routing so that the router sees it.
- At 1.067 GHz the branch of ``apb_pwdata[1]`` (``net6951``) to the clear
  gate could not leave its nearest sink, where every M3 track is taken, but
  by a dogleg whose two V3 cuts broke the cut spacing. It joins its M4 run
  at 231.3 um instead (``flow/r141/joins.txt``). At 1.2 GHz the router's
  scratch result keeps three markers against ``_05150_``'s own M2 and M3,
  which stand as obstructions there; the merged layout has none.

At 1.2 GHz the new flop's output read 170 ps of slew at its three loads
against the 150-ps limit, with the inverter of cluster 13 48 um away. The
cluster's x4 buffer now drives that load (``flow/r141/repair_g1200.tcl``).

The route plan
--------------

Each table is the stage's own report (``build/r141/dqc_top/route_plan.rst``
and the grade's), read from release 1.3's DEF, the edit list and the merged
DEF. "Free tracks" counts the tracks of each layer that run clear across the
box of the net's new wire, before any branch is drawn. "Metal cut out" names
the layers of the dead branch; a via counts on both its metals, and its M1
landing lies inside its pin.

1.067 GHz top:

.. include:: release-1.4.1.route-plan.rst

1.2 GHz top:

.. include:: release-1.4.1.route-plan-g1200.rst

The stage
---------

1.067 GHz (``build/r141/dqc_top/``)::

    plan: window 205.4 221.3 232.0 307.0 um, 51628 obstructions
    route: 25412 nets taken out, 28 to route
    route: 0 markers left on the new branches in the scratch copy
    merge: 31 nets written with their new and dead branches, 3 segments cut back, 6 patches
    check: 31 nets in the change, 25412 released nets compared, 0 faults
    change: 0 routing rule markers and opens
    change: worst hold at FF 13.0 ps with release 1.3's parasitics, 13.0 ps with the change's; 0 endpoints under the margin, 0 of them made worse
    change: clock leaf eco_clknet_leaf_0_pclk pin u_apb.u_results_event.reached$_DFF_P_/CLK arrival 173.5 -> 174.2 ps
    change: clock leaf eco_clknet_leaf_0_pclk pin spare_11_sdf0/CLK arrival 172.3 -> 174.2 ps
    change: clock leaf eco_clknet_leaf_0_pclk slew 26.0 ps at SS (49.0 ps in hand)
    change: spare_11_sdf0/SI hold 40.4 ps at FF, setup 9793.2 ps at SS
    change: u_apb.u_results_event.target[8]$_DFFE_PP_/SI hold 52.6 ps at FF, setup 9757.5 ps at SS
    change: setup 43.9 ps, hold 13.0 ps, 0 slew and load misses

1.2 GHz (``build/g1200/r141/dqc_top/``)::

    plan: _17016_: 3 dead shapes on M5 and above stay as a stub: M4 ( 216972 276300 ) VIA45; M4 ( 216972 279276 ) VIA45; M5 ( 216972 276300 ) ( * 279276 )
    plan: window 206.4 236.3 229.4 349.9 um, 40866 obstructions
    route: 25488 nets taken out, 33 to route
    route: 3 markers left on the new branches in the scratch copy
    merge: 38 nets written with their new and dead branches, 2 segments cut back, 7 patches
    check: 38 nets in the change, 25488 released nets compared, 0 faults
    change: 0 routing rule markers and opens
    change: worst hold at FF 8.9 ps with release 1.3's parasitics, 8.9 ps with the change's; 1 endpoints under the margin, 0 of them made worse
    change: clock leaf clknet_leaf_4_pclk pin u_apb.u_results_event.reached$_DFF_P_/CLK arrival 159.6 -> 160.6 ps
    change: clock leaf clknet_leaf_4_pclk pin spare_11_sdf0/CLK arrival 158.3 -> 161.1 ps
    change: clock leaf clknet_leaf_4_pclk slew 35.1 ps at SS (39.9 ps in hand)
    change: spare_11_sdf0/SI hold 31.2 ps at FF, setup 9824.7 ps at SS
    change: u_apb.u_results_event.target[9]$_DFFE_PP_/SI hold 30.0 ps at FF, setup 9827.7 ps at SS
    change: setup 16.3 ps, hold 8.9 ps, 0 slew and load misses

The leaf's other registers arrive 0.6 to 0.8 ps later at 1.067 GHz (ten
port registers, 173.0 to 173.6 ps before) and 0.8 to 1.2 ps later at
1.2 GHz (25 registers, 18 of them port registers, 159.0 to 159.8 ps
before); every arrival is in the stage's log. At 1.2 GHz the new flop's clock pin is 0.5 ps after
REACHED's, where release 1.4 had 0.4 ps; its hold on SI is +31.2 ps.

Masks
-----

``make check-r141-masks`` (and the grade's) in the clean run compared each
GDS layer and datatype with release 1.3's top, flattened from the top cell,
lanes and fill included, merged and XORed in tiles on 4 threads (about four
minutes a top), holding M1 and V4 to M9. At 1.067 GHz::

    M1 drawing         19/0     M1          4791004     4791017            0     0.0000  equal
    M2 drawing         20/0     metal       2960911     2961074           74     0.4498  changed
    M3 drawing         30/0     metal       2093015     2093344          116     6.2635  changed
    V4 drawing         45/0     metal        403404      403404            0     0.0000  equal
    held layers (M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9): equal
    PASS: no base layer changed, and no held layer
    masks to remake (6): V1 M2 V2 M3 V3 M4
    inside: 6 changed layers, 0 with changes outside the window (205.4,221.3;232.0,307.0)

The 1.2 GHz top gives the same list, with its changes inside
(206.4,236.3;229.4,349.9). The 13 more M1 shapes at 1.067 GHz are the new
VIA12s' landings, which lie wholly inside the cells' M1 pins, so M1's drawn
geometry is equal.

Release 1.4's masks, by the same comparison (``make check-r14-masks`` and
the grade's, development build at commit 909ba50): twelve at both grades,
V1 to V6 and M2 to M7, with M1 equal. Release 1.4 had listed thirteen,
with M1, from the older comparison of each cell's shape and via lists
(runs/release-1.4.rst). At 1.067 GHz, the XOR in um2 per layer: M2 0.59,
M3 4.06, M4 1.44, M5 2.89, M6 1.18, M7 1.84.

The comparison's trials, on release 1.3's 1.067 GHz top (development
build, commit 909ba50)::

    moved_cell: _16847_ (INVx1_ASAP7_75t_R) moved from ( 216432 326700 ) to ( 216486 326700 ), one site of 54
    FAIL: base layers changed (well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT), so this is no metal-only change
    moved_wire: net _00034_, 'NEW M5 ( 220092 238284 ) ( * 239440 )' moved by one track to 'NEW M5 ( 220044 238284 ) ( * 239440 )'
    M5 drawing 50/0: 2 polygons, 0.0549 um2 within (220.032,238.272;220.104,239.452)
    held layers (V4 M5 V5): changed (M5)
    FAIL: held layers changed: M5
    masks to remake (1): M5

These two trials ran on the development build and not in the clean run,
whose chains hold release 1.4.1's own checks; ``make signoff-earlier`` runs
them with release 1.4's chains.

The stage's trial
-----------------

``make check-r141-stage-trial`` takes the merged layout and draws one
joined net as release 1.4's router drew it (``net9123`` at 1.067 GHz,
``_05236_`` at 1.2 GHz); the comparison must fail on its released shapes.
In the clean run, at 1.2 GHz::

    check: _05236_: released shape gone outside its dead branch: M2 ( 217989 277479 ) VIA23
    check: _05236_: new shape off M2-M3-M4: M5 ( 219996 271068 ) ( * 275724 )
    check: _05236_: new shape off M2-M3-M4: M4 ( 219996 275724 ) VIA45
    check-r141-stage-trial: _05236_ drawn whole fails the stage's comparison

At 1.067 GHz ``net9123`` gives 148 faults: 125 released shapes gone and 23
new ones on V4 to M7.

Own checks
----------

All passed in the clean run, at both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.067 GHz top
     - 1.2 GHz top
   * - Scan shift (chain 34)
     - 35 chains; 246 flops, parity 1
     - 35 chains; 246 flops, parity 1
   * - Clock slew, every tree pin (limit 75 ps)
     - 56.8 ps
     - 51.8 ps
   * - Flat setup, hold at SS, hold at FF
     - +26.0, +35.4, +12.7 ps
     - +21.8, +26.8, +8.6 ps
   * - Flat insertion and skew at SS
     - 474.3 ps, 22.6 ps
     - 459.9 ps, 22.6 ps
   * - Views read-back (3 ps above, 10 ps below)
     - within 0.9 above, 6.9 below
     - within 0.5 above, 5.7 below
   * - Abstract against release 1.3's
     - equal
     - equal
   * - Trunk share
     - 100%
     - 100%
   * - Spares in use, new flop's leaf
     - 13; ``eco_clknet_leaf_0_pclk``, 49.1 ps in hand
     - 18; ``clknet_leaf_4_pclk``, 40.0 ps in hand

The 1.2 GHz top's flat hold at FF is release 1.3's +8.6 ps, where release
1.4 had +8.1 ps, since no released net beside the change moved.

Pictures
--------

``doc/images/dqc_top_r141_change.png`` and
``doc/images/dqc_top_g1200_r141_change.png`` (``flow/r141/picture.py``)
show each top's change window in bands, with release 1.4.1's M2 to M4 in
pale colours and the shapes that it adds in red and removes in blue.
``doc/images/dqc_top_r141_die.png`` and the grade's show the whole die
with the spares in use and their nets highlighted.

Before and after
----------------

Sign-off figures of release 1.3's top, release 1.4's and release 1.4.1's
(clean runs of 92a047d, d7b1a1e and 35af85f):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.067 GHz: 1.3, 1.4, 1.4.1
     - 1.2 GHz: 1.3, 1.4, 1.4.1
   * - Setup at SS
     - +44.5, +43.9, +44.5 ps
     - +16.3, +16.3, +16.3 ps
   * - Hold (worst; 1.2 GHz at FF, goal 6 ps)
     - +8.0, +8.3, +7.9 ps
     - +7.5, +7.5, +7.5 ps
   * - Flat hold at FF
     - -, +12.7, +12.7 ps
     - +8.6, +8.1, +8.6 ps
   * - IR drop VDD, VSS
     - 1.36, 1.58%; the same; the same
     - 1.55, 1.80%; the same; the same
   * - Power
     - 325.7 mW in 1.4 and 1.4.1
     - 370.5 mW in all three
   * - Nets rerouted against release 1.3 (outside the change)
     - -, 78 (44), 31 (0)
     - -, 42 (4), 38 (0)
   * - Masks to remake against release 1.3
     - -, 12 (V1 to V6, M2 to M7), 6 (V1 to V3, M2 to M4)
     - -, 12, 6
   * - Spares in use
     - -, 14, 13
     - -, 17, 18

Sign-off
--------

Both tops passed sign-off in the clean run (runs/signoff.rst), 30 checks
each, with their frozen check (14 items, 0 changes) and goals::

    SIGNOFF PASS dqc_top_r141: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       14 of 14 items passed
    goal nets_rerouted pass 31 (at most 31)
    SIGNOFF PASS dqc_top_g1200_r141: 30 passed; not applicable: antenna, rebuilt, faults, record
    goal hold_slack_ns pass 0.007493 (at least 0.006)
    goal nets_rerouted pass 38 (at most 38)

The frozen figures still count one cell added and one removed at each top
(``cells_added`` 1, ``cells_removed`` 1), for revision bit 0's stub, which
moved from its tie-low cell to the tie-high cell beside it, although
``base_layers`` has 0 changes; signoff/pending keeps the row.

Not done
--------

- ``make signoff-earlier`` (releases 1.1 to 1.4 signed off again, twelve
  whole sign-off runs) was not run.
- Labels are not compared by the mask comparison, since they make no mask.
- The free-track counts of the route plan are per net, before any branch
  is drawn.
