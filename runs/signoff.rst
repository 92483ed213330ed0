Sign-off of both levels
=======================

Release 1.4.2: the four levels signed off on the development build of
commit 6e5936a (``make signoff-r142-lane signoff-r142-top
signoff-grade-r142-lane signoff-grade-r142-top SIGNOFF_FLAGS=--record
SIGNOFF_CORES=4``, two chains side by side), and the release's own checks
on the same build, then ``signoff run --release`` on all four from commit
5ed5f89, which adds that run's record, on the same build. No
clean-checkout ``make signoff`` was run on this release. Release 2.1's run
follows.

Development run of 6e5936a
--------------------------

The build's release 1.4.2 levels came from committed files through make's
content stamps (the stage of commit 644f234; commit 6e5936a adds the
pictures' legend only), and ``make check-kept141`` on the same build found
release 1.4.1's 32 files equal to their digests after the branch reader's
change. The lanes' sign-off took about 25 minutes each and the tops' about
62 (the DRC deck 57 minutes), beside a CI run::

    SIGNOFF PASS dqc_lane_r142: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_r142: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dqc_lane_g1200_r142: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_g1200_r142: 30 passed; not applicable: antenna, rebuilt, faults, record

From the reports::

    figures: setup_slack_ns=0.03085 hold_slack_ns=0.011339 power_mw=39.39 nets_rerouted=17     dqc_lane_r142
    figures: setup_slack_ns=0.044474 hold_slack_ns=0.007925 power_mw=325.69 nets_rerouted=31   dqc_top_r142
    figures: setup_slack_ns=0.027652 hold_slack_ns=0.008419 power_mw=44.77 nets_rerouted=16    dqc_lane_g1200_r142
    figures: setup_slack_ns=0.016304 hold_slack_ns=0.007493 power_mw=370.50 nets_rerouted=38   dqc_top_g1200_r142
    ir Percentage drop: 0.50 / 0.50, 1.36 / 1.58, 0.51 / 0.57, 1.55 / 1.80 % (VDD / VSS)      in the same order
    frozen: cells_added 1, cells_removed 1 at both tops (signoff/pending, frozen-figures-r14)

The own checks (``checks-r142-lane``, ``checks-r142-top``,
``checks-r142-flat``, ``check-r142-views``, ``check-r142-masks``,
``ci-r142-fix-bench`` and their grade twins) all passed; their figures are
in runs/release-1.4.2.rst.

The release runs (``SIGNOFF_FLAGS=--release``, each lane before its top,
two chains side by side) took about 30 minutes a lane and 70 a top::

    SIGNOFF PASS dqc_lane_r142: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dqc_top_r142: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dqc_lane_g1200_r142: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dqc_top_g1200_r142: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` on a shallow clone of 6e5936a with an empty HOME) passed
in 86 minutes beside the development sign-off, over the 20-minute aim and
within 180; it ran release 1.4.2's function checks of both levels and
``ci-r142-fix-bench``.

Release 2.1: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` from a
clean clone of commit a25aab4 with its full history and an empty build
folder, made inside the project's workspace so that the lock is checked.
``signoff run --release`` was not run on release 2.1. Earlier releases' runs
follow below.

Clean-checkout run of a25aab4
-----------------------------

The run took 123 minutes and needed nothing by hand, beside a CI run of
commit de93263. The rebuild chain rebuilt releases 1.0 to 1.4.1 of both
grades, equal to their digests::

    check-base: the frozen sources equal release 1.0's (commit 8cca9925abc8b575310bc2ee94df5b98cfdf5e00)
    check-kept13: 62 files of both grades' release 1.3 lanes, tops and views equal release 1.3's
    check-kept141: 32 files of both grades' release 1.4.1 tops and views equal release 1.4.1's

Beside it, release 2.1's two levels were built in 6.0 minutes, with the
same netlists and DEFs as the development build. The lane's sign-off took
27.8 minutes (peak 9.9 GB) and the top's 63.9 (14.2 GB)::

    SIGNOFF PASS dqc_lane_vspine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_vspine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

From the reports::

    figures: ... power_mw=39.379 ... setup_slack_ns=0.029877 hold_slack_ns=0.007469      dqc_lane_vspine
    figures: ... power_mw=325.88 ... setup_slack_ns=0.030716 hold_slack_ns=0.009542      dqc_top_vspine
    ir Percentage drop: 1.55 % (VDD), 1.62 % (VSS)                                       dqc_top_vspine, limit 1.7
    PASS  drc          3 of 3 items passed, 3825 s                                       dqc_top_vspine

The own checks (``release21_checks.log``) all passed, among them::

    PASS: APB outputs of dqc_top are 0 from the last pclk edge of the APB reset
    PASS: abstract
    check-r141-count-bound: SIGNOFF PARTIAL dqc_top_r141 (not signed off): 6 passed

CI (``.ci/run`` on a shallow clone of de93263 with an empty HOME) passed in
93 minutes beside the development sign-off, over the 20-minute aim and
within 180. Later commits change documents, records and runs/memory.csv
only.

Release 2.0: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` from a
clean clone of commit a1a10f2 with its full history and an empty build
folder, made inside the project's workspace so that the lock is checked,
and ``signoff run --release`` on both release 2.0 configurations from a
checkout of 599fa7d, which adds that run's record to a1a10f2 and commit
eb4b4ff's CI fix, on the same build. Earlier releases' runs follow below.

Clean-checkout run of a1a10f2
-----------------------------

The run took 85 minutes and needed nothing by hand, beside a CI run of the
same commit. The rebuild chain took 27 minutes: releases 1.0 to 1.4.1 of
both grades were rebuilt and came out equal to their digests::

    check-base: the frozen sources equal release 1.0's (commit 8cca9925abc8b575310bc2ee94df5b98cfdf5e00)
    check-kept: 31 files of the lane, the ECO'd top and their views equal release 1.1's
    check-kept12: 31 files of the grade's lane, top and their views equal release 1.2's
    check-kept13: 62 files of both grades' release 1.3 lanes, tops and views equal release 1.3's
    check-kept14: 34 files of both grades' release 1.4 tops and views equal release 1.4's
    check-kept141: 32 files of both grades' release 1.4.1 tops and views equal release 1.4.1's

Beside it, release 2.0's two levels were built from the RTL to their views
in 3.3 minutes (peak 2.0 GB). Then the sign-off chain and the own checks
ran side by side under scripts/run_chains.py against the 40-GB budget; the
lane's run took 15.6 minutes (peak 10.4 GB) and the top's 47.3 (13.0 GB),
now in runs/memory.csv::

    SIGNOFF PASS dqc_lane_vspine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_vspine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

From the reports::

    figures: ... power_mw=39.354 ... setup_slack_ns=0.035913 hold_slack_ns=0.009221          dqc_lane_vspine
    figures: ... die_area_um2=1.6152e+05 ... power_mw=325.58 ... setup_slack_ns=0.023209 hold_slack_ns=0.009599 ... row_cycles_scaled=880   dqc_top_vspine
    ir Percentage drop: 0.54 % (VDD), 0.48 % (VSS)                                             dqc_lane_vspine, limit 0.8
    ir Percentage drop: 1.68 % (VDD), 1.62 % (VSS)                                             dqc_top_vspine, limit 1.7
    PASS  goals        3 of 3 items passed                                                     die width, height, row cycles
    PASS  drc          3 of 3 items passed, 2830 s
        note: the deck ran on 333 of the die's 1665 windows; --seed draws others
    PASS  levels       1 of 1 items passed

The own checks (``release20_checks.log``) all passed; their figures are in
runs/release-2.0.rst.

CI (``.ci/run`` on a shallow clone of eb4b4ff with an empty HOME) passed in
55 minutes beside the sign-off chain, over the 20-minute aim and within
180. Its first run, of a1a10f2, failed at its last target: the
vertical-spine top's early sign-off found no TT view of the lane, which CI
had not built (``error run: corner TT: there is no file
build/vspine/dqc_lane/views/dqc_lane.TT.lib``); eb4b4ff makes it wait for
the lane's views of every corner.

Release runs from 599fa7d
-------------------------

``signoff run --release`` ran on the clean run's build from a checkout of
599fa7d, which adds the run's record. The lane's passed with the record
compared::

    SIGNOFF PASS dqc_lane_vspine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first release run was started beside the lane's, and failed::

    fail dqc_lane: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 10.749, recorded as 325.58 (within 6.51)

The lane's release run empties and writes again the lane's run folder,
which the top's run reads for the lane's verdict and for its power (each
lane counts with its own run's 39.35 mW), and the top read it while it was
being written. Run again alone, once the lane's run had finished, the top's
passed::

    SIGNOFF PASS dqc_top_vspine: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Release 1.4.1: clean-checkout run of 35af85f
--------------------------------------------

The run took 137 minutes and needed nothing by hand. The rebuild chain
took 28 minutes: releases 1.0 to 1.4 of both grades were rebuilt and came
out equal to their digests, and release 1.4.1's tops were built::

    check-base: 31 files of the lane and the routed top equal release 1.0's
    check-kept: 31 files of the lane, the ECO'd top and their views equal release 1.1's
    check-kept12: 31 files of the grade's lane, top and their views equal release 1.2's
    check-kept13: 62 files of both grades' release 1.3 lanes, tops and views equal release 1.3's
    check-kept14: 34 files of both grades' release 1.4 tops and views equal release 1.4's

Four chains then ran side by side under scripts/run_chains.py against the
40-GB budget: for each grade, release 1.3's lane and then the release 1.4.1
top, and the own checks. Peaks of 10.6 and 10.5 GB (lanes) and 12.2 and
14.2 GB (tops) were measured and are in runs/memory.csv. Both tops passed,
and release 1.3's lanes, which the tops' ``levels`` check reads, passed
again with the figures of their records::

    SIGNOFF PASS dqc_lane_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_r141: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dqc_lane_g1200_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_g1200_r141: 30 passed; not applicable: antenna, rebuilt, faults, record

From the tops' reports (frozen, goals and IR drop)::

    frozen base_layers, pins, pin_order, outline: 0 changes
    frozen layer/M5 to layer/M9, layer/V4 to layer/V8: 0 changes (both tops)
    goal nets_rerouted pass 31 (at most 31)            dqc_top_r141
    goal nets_rerouted pass 38 (at most 38)            dqc_top_g1200_r141
    goal hold_slack_ns pass 0.007493 (at least 0.006)  dqc_top_g1200_r141
    ir drop/VSS 1.5811 % (at most 1.7), 11.1 mV at u_lane4 (53.874, 79.38)    dqc_top_r141
    ir drop/VSS 1.7971 % (at most 1.85), 12.6 mV at u_lane4 (53.874, 79.38)   dqc_top_g1200_r141

The own checks of both grades passed (runs/release-1.4.1.rst), with the
masks held to six::

    masks to remake (6): V1 M2 V2 M3 V3 M4
    PASS: no base layer changed, and no held layer
    check-r141-stage-trial: net9123 drawn whole fails the stage's comparison
    check-r141-stage-trial: _05236_ drawn whole fails the stage's comparison
    make signoff: every step passed

CI (``.ci/run`` on a shallow clone of 35af85f, empty HOME) passed in 70
minutes beside the clean run, over the 20-minute aim and within 180.

Release runs from b13bec4
-------------------------

``signoff run signoff/NAME.toml --release -j 4`` on both configurations,
from a checkout of b13bec4 on the clean run's build, side by side (68 and
69 minutes)::

    SIGNOFF PASS dqc_top_r141: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dqc_top_g1200_r141: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check compared each top's figures with the rows that the
clean run wrote, and both matched.

Release 1.4: clean-checkout run of d7b1a1e
------------------------------------------

The run took 158 minutes and needed nothing by hand. The rebuild
chain took 18 minutes: releases 1.0 to 1.3 of both grades were rebuilt
and came out equal to their digests::

    check-base: 31 files of the lane and the routed top equal release 1.0's
    check-kept: 31 files of the lane, the ECO'd top and their views equal release 1.1's
    check-kept12: 31 files of the grade's lane, top and their views equal release 1.2's
    check-kept13: 62 files of both grades' release 1.3 lanes, tops and views equal release 1.3's

The two chains of release 1.4 then ran side by side under scripts/run_chains.py,
which planned each step at its peak in runs/memory.csv (steps without one
at the largest, 12.8 GB) against a 40-GB budget, so that at most three
sign-off runs could have run at once; two did. Both tops passed, and
release 1.3's lanes, which the tops' ``levels`` check reads, passed again
with the figures of their records::

    SIGNOFF PASS dqc_lane_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_r14: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dqc_lane_g1200_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_g1200_r14: 30 passed; not applicable: antenna, rebuilt, faults, record
      frozen: base_layers: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes
      goals: hold_slack_ns: 0.007493 (at least 0.006)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (release 1.3)
     - Hold (release 1.3)
     - IR VDD, VSS (limit)
     - Frozen figures: cells added, removed, resized, moved; nets rerouted
   * - ``dqc_top_r14``
     - +43.9 ps (+44.5)
     - +8.3 ps, shift at FF (+8.0)
     - 1.36%, 1.58% (1.7%)
     - 1, 1, 0, 0; 78 (signoff/pending: the revision bit's tie cells)
   * - ``dqc_top_g1200_r14``
     - +16.3 ps (+16.3)
     - +7.5 ps at FF (+7.5), goal 6 ps
     - 1.55%, 1.80% (1.85%)
     - 1, 1, 0, 0; 42 (the same)

Power stayed at 325.7 and 370.5 mW, and equivalence (``equiv`` against
the patched RTL's synthesis, ``rtl`` against the patched RTL) passed at
both tops with nothing left unproved (its points.txt is empty), so the
spare flop stands for the RTL's ``overrun`` register.
Bench and gate simulation passed on the bench copy, coverage was 100% of
lines and branches, and mutants 29 of 30 (20 of 20 control).

Every own check of release 1.4 passed at both grades: clock-tree slew at
every tree pin (worst 55.8 and 51.8 ps at SS, limit 75), the trunk report
(100%), SLVT share (0% and 0.2%), the scan shift of all 35 chains (chain
34 246 flops, parity 1, as release 1.3's 245 with parity 1), the four-state
reset check, the spare inventory (revision 0x03, the spare flop on
REACHED's leaf and in chain 34), flat timing and clock tree (+26.0, +35.4,
+12.7 ps and +21.5, +26.8, +8.1 ps; insertion 474.3 and 459.9 ps, skew
26.6 and 22.0 ps), the views' read-back (within 0.9 and 0.5 ps above and
6.9 and 5.7 ps below the routed tops) with the abstracts equal to release
1.3's, and the masks (13 metal and via masks, no base layer changed) with
the moved-cell trial failing as it must::

    check-kept13: 62 files of both grades' release 1.3 lanes, tops and views equal release 1.3's
    SCAN PASS: 35 chains
    chain 34: 246 flops, parity 1, 2318 bits checked, 0 wrong
    masks to remake (13): M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    PASS: no base layer changed
    check-r14-masks-trial: a cell moved by one site fails the comparison on its base layers
    make signoff: every step passed

``signoff run --release`` from a checkout of 2e7622c on the same build
(each with ``--out`` of its own, side by side, 74 minutes) passed both::

    SIGNOFF PASS dqc_top_r14: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dqc_top_g1200_r14: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` on a shallow clone of d7b1a1e, empty HOME) passed in 69
minutes beside the clean run.

Measured peaks of the steps (``build/signoff-chains/memory.*.csv``, now
runs/memory.csv):

::

    r14-top                      1.5 GB    2.0 min
    grade-r14-top                1.6 GB    2.2 min
    signoff-r13-lane            10.0 GB   23.6 min
    signoff-grade-r13-lane      10.4 GB   27.6 min
    signoff-r14-top             12.1 GB   78.1 min
    signoff-grade-r14-top       14.8 GB   79.1 min
    checks-r14-top               0.8 GB    8.2 min
    checks-grade-r14-top         0.8 GB    8.5 min
    checks-r14-flat              3.9 GB   20.9 min
    check-r14-views              0.7 GB    1.4 min
    check-r14-masks-trial        0.6 GB    1.4 min
    checks-grade-r14-flat        3.8 GB   21.2 min
    check-grade-r14-views        0.6 GB    1.6 min
    lane-final                   0.8 GB    1.3 min
    top-eco                      1.9 GB    1.3 min
    top-gds                      0.8 GB    1.0 min
    eco-gds                      2.4 GB    1.8 min
    grade-lane                   1.0 GB    1.5 min
    grade-top                    2.1 GB    3.1 min
    r13-top                      1.9 GB    1.6 min
    grade-r13-top                2.2 GB    2.0 min

The two tops' sign-off runs peaked at 12.1 and 14.8 GB side by side, with
the lanes' at 10.0 and 10.4 GB before them, so the 47-GB machine never
held more than about 27 GB of sign-off; steps under a minute are left out
above and are in runs/memory.csv.

Release 1.3: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` from a
clean clone of commit 92a047d with its full history and an empty build
folder, made inside the project's workspace so that the lock is checked, and
``signoff run --release`` on the four release 1.3 configurations from a
checkout of d18bbe1 (the lanes) and 1a35e21 (the tops), which add that
run's record to 92a047d and the trial target's fix of 8d57a36, on the
same build. Releases 1.2's, 1.1's and
1.0's runs follow below.

Clean-checkout run of 92a047d
-----------------------------

The common steps took 12 minutes: release 1.0's lane and top, release
1.1's ECO'd top and the 1.2 GHz grade's lane and top were rebuilt and came
out equal to their releases::

    check-base: 31 files of the lane and the routed top equal release 1.0's
    check-kept: 31 files of the lane, the ECO'd top and their views equal release 1.1's
    check-kept12: 31 files of the grade's lane, top and their views equal release 1.2's

The four chains then ran side by side (``build/signoff-chains/``), under a
load of 13 to 25 on 15 cores. With four tops' sign-off runs at once the
machine ran short of memory: release 1.1's top run (``signoff-eco``) was
ended by hand to save the others, and is listed as failed in its chain; a
second start of it beside the chains was ended by the kernel for memory. It
was run a third time on the same build once the other tops were done, and
passed with the figures of its record (below). Every
sign-off run of release 1.3 passed, with its frozen check against the
released layout::

    SIGNOFF PASS dqc_lane_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_r13: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dqc_lane_g1200_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_g1200_r13: 30 passed; not applicable: antenna, rebuilt, faults, record
      frozen: placement: 0 changes, clock_tree: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes
      goals: hold_slack_ns: 0.007493 (at least 0.006)

Release 1.1's lane and release 1.2's lane and top passed again with the
figures of their records (runs/signoff.csv unchanged for them)::

    SIGNOFF PASS dqc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_lane_g1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_g1200: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dqc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record   (third start, alone)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - IR VDD, VSS (limit)
     - Cells added, nets rerouted
   * - ``dqc_lane_r13``
     - +30.8 ps (+30.9)
     - +11.3 ps (+11.1)
     - 0.50%, 0.50% (0.8%)
     - 555, 128
   * - ``dqc_top_r13``
     - +44.5 ps (+45.0)
     - +8.0 ps (+8.2)
     - 1.36%, 1.58% (1.7%)
     - 408, 226
   * - ``dqc_lane_g1200_r13``
     - +27.7 ps (+27.7)
     - +8.4 ps (+8.4)
     - 0.51%, 0.57% (0.65%)
     - 150, 30
   * - ``dqc_top_g1200_r13``
     - +16.3 ps (+16.4)
     - +7.5 ps at FF (+0.5)
     - 1.55%, 1.80% (1.85%)
     - 422, 157

The released figures are in parentheses. The cells added count the spares,
their tie cells, the access decode and multiplexers and, at the 1.2 GHz
top, 14 delay cells; the eight revision cells whose outputs are open are not
in the netlists that sign-off compares.

The project's own checks of release 1.3 passed in both grades::

    check-r13-views: PASS: the Liberty view's port slack is within 3 ps above or 10 ps below the routed top's
    check-r13-views: PASS: outline, pins, keep-out and pads equal   (against release 1.1's top abstract)
    checks-r13-lane: PASS: outline, pins, keep-out and pads equal   (against release 1.0's lane abstract)
    checks-r13-lane: utilization 52.97%: cells 3653.0 um2 and macros 4213.4 um2 over a core of 97.52 x 152.28 um (limit 53%)
    checks-r13-top:  distance to the nearest cluster: maximum 14.2 um, mean 7.0 um (bound 20 um)
    checks-r13-top:  revision cells: 0x02

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.067 GHz lane
     - 1.067 GHz top
     - 1.2 GHz lane
     - 1.2 GHz top
   * - Clock slew, worst tree pin (75 ps)
     - 51.7 ps
     - 56.8 ps
     - 51.6 ps
     - 51.8 ps
   * - Trunk layers
     - 100%
     - 100%
     - 100%
     - 100%
   * - SLVT share, utilization
     - 0%, 52.97%
     - 0%
     - 6.1%, 52.97%
     - 0.2%
   * - Scan shift
     - 4 chains
     - 35 chains
     - 4 chains
     - 35 chains
   * - Spare inventory (distance bound)
     - 5.3 um (15)
     - 14.2 um (20), 0x02
     - 13.7 um (15)
     - 16.8 um (20), 0x02
   * - Four-state reset check, RTL and netlists
     -
     - pass
     -
     - pass
   * - Flat insertion and skew at SS
     -
     - 474.3, 26.6 ps
     -
     - 459.9, 22.6 ps
   * - Flat setup at SS, hold at SS and FF
     -
     - +26.0, +35.4, +12.7 ps
     -
     - +21.8, +26.8, +8.6 ps
   * - Lane boundary, views against flat
     -
     - 0.2 ps kinder to 4.5 ps stricter
     -
     - 1.2 ps kinder to 4.6 ps stricter
   * - Views read-back, inputs and outputs
     -
     - 0.8 above to 1.1 below; 0.9 above to 6.9 below
     -
     - 0.3 above to 0.7 below; 0.5 above to 5.7 below

Two chains ran release 1.2's and release 1.3's own checks of the 1.2 GHz
grade at the same time in one log folder, and the flat, boundary and views
checks of both read each other's files: the run ended with
``checks-grade-boundary``, ``checks-grade-r13-boundary`` and
``check-grade-views`` failed, and a release 1.2 flat log that named release
1.3's SPEF. Release 1.3's checks now keep their logs in ``build/r13/checks``
(commit 403435b), and the overlapping checks were run again on the same
build from that commit, each grade's in turn: ``checks-grade-r13-top``,
``-flat``, ``-boundary`` and ``check-grade-r13-views``, release 1.2's
``checks-grade-top``, ``-flat``, ``-boundary`` and ``check-grade-views``,
and the lanes' ``checks-r13-lane`` and ``checks-lane``, whose scan shift
had shared a folder. All passed but release 1.2's views read-back, the
listed miss, which repeats its figure::

    FAIL: load in hold at SS: view 49.2 ps, routed top 63.7 ps

The figures above are those of the reruns; release 1.2's repeat its own
run's (flat +21.1, +22.2 and +2.1 ps, insertion 459.8 ps).

``signoff run --release`` on the same build, against the record of the
clean run (lanes from d18bbe1, tops from 1a35e21)::

    SIGNOFF PASS dqc_lane_r13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dqc_lane_g1200_r13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dqc_top_g1200_r13: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dqc_top_r13: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` on a shallow clone of 403435b, empty HOME) passed in 66
minutes beside the release runs and the reruns, under a load of 10 to 16;
release 1.3 adds the function checks of both release 1.3 tops and the
stage check's own case to it. It was not timed alone, and stays over the
20-minute aim.

Release 1.2: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a
clean clone of commit f7a1a1b with its full history and an empty build
folder, made inside the project's workspace so that the lock is checked, and
``signoff run --release`` on all four configurations from checkouts of
f7a1a1b and of the commits that add the record of that run (858f14c for the
grade's lane, 58530a0 for its top) on the same build. Release 1.1's and
1.0's runs follow below.

Clean-checkout run of f7a1a1b
-----------------------------

The run took 161 minutes (9,662 s), beside the release runs of release 1.1's
configurations and CI, under a load of 8 to 18 on 15 cores. Every step
passed but the last, ``check-grade-views``::

    FAIL: load in hold at SS: view 49.2 ps, routed top 63.7 ps
    FAIL: the Liberty view's port slack strays more than 3 ps above or 10 ps below the routed top's
    make signoff: failed: check-grade-views

The abstract comparison that the same target runs after the read-back was
then run alone on the same build, and passed::

    lef_compare: build/dqc_top_eco/views/dqc_top.lef against build/g1200/dqc_top/views/dqc_top.lef
      pins: 553 in the new abstract, 553 in the old, 0 changed
    PASS: outline, pins, keep-out and pads equal

Release 1.1's lane, ECO'd top and views came out equal to release 1.1's::

    check-base: the frozen sources equal release 1.0's (commit 8cca9925abc8b575310bc2ee94df5b98cfdf5e00)
    check-base: 31 files of the lane and the routed top equal release 1.0's
    SIGNOFF PASS dqc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dqc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    check-kept: 31 files of the lane, the ECO'd top and their views equal release 1.1's

The lock now passes in the clean run too (28 and 30 checks against 27 and
29 at release 1.1), and every own check of release 1.1 repeats its figures.
The 1.2 GHz grade::

    PASS: 6 runs of the reset bench at 0.833 ns
    figures: synth_cells=19960 die_area_um2=15395 core_area_um2=14851 cell_area_um2=3574.7 power_mw=44.767 period_ns=0.833 setup_slack_ns=0.027653 hold_slack_ns=0.008435
    SIGNOFF PASS dqc_lane_g1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    worst clock slew 51.5 ps at u_results.entry[1][107]$_DFFE_PP_/CLK (limit 75 ps)
    wire above the leaf buffers: 1079.8 um on M5 and M6, 0.0 um elsewhere, 4.2 um of pin access left out
    utilization 52.8%: cells 3575 um2, taps 59 um2, macros 4213 um2 over a core of 97.52 x 152.28 um
    SLVT share 6.1% (limit 25%)
    PASS: 4 chains of dqc_lane shift
    figures: synth_cells=16127 die_area_um2=1.6154e+05 cell_area_um2=3602.8 power_mw=370.49 period_ns=0.833 setup_slack_ns=0.016418 hold_slack_ns=0.00054 row_cycles_scaled=880
    PASS  frozen       3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dqc_top_g1200: 30 passed; not applicable: antenna, rebuilt, faults, record
    worst clock slew 51.7 ps at u_column1.offsets[0]$_DFFE_PP_/CLK (limit 75 ps)
    wire above the leaf buffers: 3159.0 um on M6 and M7, 0.0 um elsewhere, 18.4 um of pin access left out
    cells 23956: RVT 15635, LVT 8268, SLVT 53, SRAM 0
    PASS: 35 chains of dqc_top shift
    PASS: control outputs of dqc_top are known after reset
    insertion 459.8 ps at u_column2.pass_data[80]$_DFF_P_/CLK (limit 595 ps)
    skew 22.6 ps late, from u_lane0/u_constants.selected[28]$_DFF_P_/CLK to u_column2.pass_data[80]$_DFF_P_/CLK
    setup: worst slack 21.1 ps, total 0.0 ps, 0 endpoints failing        (flat, SS)
    hold: worst slack 22.2 ps, total 0.0 ps, 0 endpoints failing         (flat, SS)
    hold: worst slack 2.1 ps, total 0.0 ps, 0 endpoints failing          (flat, FF)

The grade's lane reads 0.51% IR drop on VDD and 0.57% on VSS (limit
0.65%), mutants 29 of 30 and 19 of 20, coverage 329 of 329 lines and 116 of
116 branches. Its layout equals the development build's byte for byte.
The grade's top reads 1.55% IR drop on VDD and 1.80% on VSS (limit 1.85%)
with each lane counted at its own run's 44.77 mW, mutants 29 of 30 and 20
of 20 with the reset bench counted in, coverage 702 of 702 lines and 291 of
291 branches, and the frozen check finds no change of pins, pin order or
outline against release 1.1's routed top. Its worst setup path runs from
``load_data[55]`` into its port register (+16.4 ps) and its worst hold path
from ``result_ready`` into ``u_result_port.result_data[90]`` at FF
(+0.5 ps). The lane boundary read the views at most 1.2 ps kinder and
4.8 ps stricter than flat timing at the five worst lane pins each way. The
top was built with 6 threads and differs from the development build's,
which used 8 (runs/g1200-trials.rst).

Release runs
------------

From a checkout in the project's workspace, on the build of the run above,
with the lock and the record checked::

    SIGNOFF PASS dqc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dqc_lane_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dqc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dqc_top_g1200: 31 passed; not applicable: antenna, rebuilt, faults

The release runs were made without ``--record``: the command refuses it
with ``--release`` ("CI and releases compare figures with the record; write
it in a run of your own"), so the record is the clean run's, committed. Its
rows for release 1.1's configurations came out equal to the committed ones.

CI (``.ci/run`` on a shallow clone of f7a1a1b, empty HOME) passed in 43
minutes, run at a low priority beside the sign-off runs under a load of 12
to 18 on 15 cores; the same on 87343df, with less beside it, took 33
minutes, and on bbe9afa, the release documents' commit, alone, 35 minutes.
The grade's part of CI (its lane to views, its top to placement, both
levels' function checks and early runs) is most of the rise from release
1.1's 18 to 20 minutes.

Release 1.1
-----------

Runs: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a
clean clone of commit b15ae07 with its full history and an empty build
folder, and ``signoff run --release`` on both levels from a checkout of
commit 00b33a2 (the same sources with the record of that run and a log
excerpt in tools/README.rst) on the same build.

Clean-checkout run of b15ae07
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every step of ``make signoff`` passed, in 62 minutes. The base steps
first::

    check-base: the frozen sources equal release 1.0's (commit 8cca9925abc8b575310bc2ee94df5b98cfdf5e00)
    check-base: 31 files of the lane and the routed top equal release 1.0's

The sign-off verdicts and figures::

    figures: synth_cells=19960 die_area_um2=15395 cell_area_um2=3520.1 power_mw=39.396 setup_slack_ns=0.030875 hold_slack_ns=0.011114
    SIGNOFF PASS dqc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=15903 die_area_um2=1.6154e+05 core_area_um2=1.551e+05 cell_area_um2=3593 wire_length_um=3.2582e+05 power_mw=325.7 setup_slack_ns=0.045024 hold_slack_ns=0.008182 row_cycles_scaled=880
    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS dqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The frozen check's figures: cells_added 627, cells_removed 161 (each under
``except``), cells_resized 0, cells_moved 0, nets_rerouted 1,132. The lane's
figures equal release 1.0's, and runs/signoff.csv kept its rows unchanged.
The top's IR drop is 1.36% on VDD and 1.58% on VSS, mutants 29 of 30 and 20
of 20, coverage 702 of 702 lines and 291 of 291 branches. The project's own
checks on the ECO'd top::

    worst clock slew 56.6 ps at clkbuf_leaf_147_clock_trunk6710/A (limit 75 ps)
    wire above the leaf buffers: 3204.6 um on M6 and M7, 0.0 um elsewhere, 19.4 um of pin access left out
    SLVT share 0.0% (limit 25%)
    traced 35 chains of dqc_top, 37005 flops
    PASS: 35 chains of dqc_top shift
    PASS: control outputs of dqc_top are known after reset
    insertion 474.1 ps at u_column3.park_data[430]$_DFFE_PP_/CLK (limit 595 ps)
    skew 26.7 ps late, from u_column1.pass_data[52]$_DFF_P_/CLK to u_column3.park_data[430]$_DFFE_PP_/CLK
    setup: worst slack 26.0 ps, total 0.0 ps, 0 endpoints failing        (flat, SS)
    hold: worst slack 35.4 ps, total 0.0 ps, 0 endpoints failing         (flat, SS)
    hold: worst slack 12.7 ps, total 0.0 ps, 0 endpoints failing         (flat, FF)
    PASS: abstract
    PASS: the Liberty view's port slack is within 3 ps above or 10 ps below the routed top's
    PASS: outline, pins, keep-out and pads equal                         (1.1 abstract against 1.0's)
      56 arcs added, 0 gone                                              (APB arcs at SS and at FF)

The lane boundary (``checks-eco-boundary``) read the views at most 0.2 ps
kinder and at most 4.9 ps stricter than flat timing at the five worst lane
pins each way, at SS and FF.

The layout and GDS of the ECO'd top equal the development build's byte for
byte (GDS without write times). CI (``.ci/run`` on a shallow clone of
b15ae07, without the 1.0 commit, empty HOME) passed in 19.8 minutes, run
beside the sign-off at a lower priority, and again on a shallow clone of
94c3dfd, the release documents' commit, in 17.5 minutes.

Release runs of 00b33a2
~~~~~~~~~~~~~~~~~~~~~~~

Both release runs passed on the build of the clean-checkout run, from a
checkout inside the project's workspace, where the lock is found (28.5
minutes for both)::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dqc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dqc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0
-----------

Runs: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` from a clean
checkout of commit 149ab5a with an empty build folder, and ``signoff run
--release`` on both levels from a checkout of commit 1651e88 (the same
sources with the record of that run) on the same build. Earlier runs follow
below.

Clean-checkout run of 149ab5a
-----------------------------

Every step of ``make signoff`` passed. The sign-off verdicts and figures::

    figures: synth_cells=19960 die_area_um2=15395 cell_area_um2=3520.1 power_mw=39.396 setup_slack_ns=0.030875 hold_slack_ns=0.011114
    SIGNOFF PASS dqc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=15952 die_area_um2=1.6154e+05 power_mw=325.68 setup_slack_ns=0.04538 hold_slack_ns=0.008456 row_cycles_scaled=880
    SIGNOFF PASS dqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check reads N/A in a checkout outside the project's workspace,
where the locked files are not found; the release runs below pass it. The
project's own checks in the same run::

    worst clock slew 51.7 ps at u_datapath.g_multiplier[0].u_multiplier.high[34]$_DFF_P_/CLK (limit 75 ps)
    wire above the leaf buffers: 1165.0 um on M5 and M6, 0.0 um elsewhere, 5.3 um of pin access left out
    utilization 52.5%: cells 3520 um2, taps 59 um2, macros 4213 um2 over a core of 97.52 x 152.28 um
    SLVT share 0.0% (limit 25%)
    PASS: 4 chains of dqc_lane shift
    worst clock slew 52.4 ps at u_column3.park_data[430]$_DFFE_PP_/CLK (limit 75 ps)
    wire above the leaf buffers: 3190.6 um on M6 and M7, 0.0 um elsewhere, 19.2 um of pin access left out
    cells 23428: RVT 21208, LVT 2220, SLVT 0, SRAM 0
    PASS: 35 chains of dqc_top shift
    PASS: control outputs of dqc_top are known after reset
    insertion 473.5 ps at u_column3.park_data[430]$_DFFE_PP_/CLK (limit 595 ps)
    skew 26.7 ps late, from u_column1.pass_data[52]$_DFF_P_/CLK to u_column3.park_data[430]$_DFFE_PP_/CLK
    setup: worst slack 26.0 ps, total 0.0 ps, 0 endpoints failing        (flat, SS)
    hold: worst slack 11.1 ps, total 0.0 ps, 0 endpoints failing         (flat, FF)
    PASS: lane pins at most 3 ps above flat timing with the views at SS and at FF
    PASS: abstract
    PASS: the Liberty view's port slack is within 3 ps above or 10 ps below the routed top's
    make signoff: every step passed

The run took 80 minutes. runs/flat-timing.rst gives the boundary table, and
doc/plan.rst (Top size) the top's cells by origin from the step
``top-size``.

Release runs of 1651e88
-----------------------

``signoff run signoff/dqc_lane.toml --release -j 8`` and then
``signoff run signoff/dqc_top.toml --release -j 10``, from a checkout of
commit 1651e88 in the project's workspace, on the build of the run above.
The lock and the record now pass as well::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dqc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The same checkout then ran ``make ir-early`` on that build::

    VDD: 9492 sources, 25536 terminals, worst drop 2.19 mV (0.31% of 0.70 V) at u_colbuf1.u_macro
    VSS: 9492 sources, 25536 terminals, worst drop 2.71 mV (0.39% of 0.70 V)
    VDD: 63 sources, 30719 terminals, worst drop 5.65 mV (0.81% of 0.70 V) at u_lane2
    VSS: 63 sources, 30719 terminals, worst drop 6.47 mV (0.92% of 0.70 V) at u_lane4
    make ir-early: both levels within their share


Earlier runs
------------

Lane
~~~~

The lane's first whole run after the testbench landed failed drc and lvs
only, because the GDS was older than the routed database: a rebuild of the
lane's database from another target had not remade the GDS. ``make
signoff-lane`` depends on the GDS, so the sign-off now always goes through
make. With a fresh GDS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed   (the deck on 36 of 160 windows)
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=19960 power_mw=39.396 setup_slack_ns=0.030875 hold_slack_ns=0.011114
    SIGNOFF PASS dqc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The clean-checkout ``make signoff`` gave the same verdict on the lane. Its
IR drop is 0.50% (limit 0.8%), clock latency 171 ps, skew 12.6 ps, clock
slew at the registers 36.4 ps at TT, utilization 52.5%, 24,088 placed cells.

Top
~~~

The top's runs found the four layout faults of top-back-end.rst, the IR
drop of top-ir.rst and, after the 60 ps setup margin of flat-timing.rst,
one port without a buffer::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_psel
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.25%, VSS 1.46%)
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed   (row_cycles_scaled = 880, limit 907)
    figures: synth_cells=15879 power_mw=325.74 setup_slack_ns=0.063494 hold_slack_ns=0.006559
    SIGNOFF FAIL dqc_top (not signed off): 28 passed; failed: electrical

Timing repair split the port's net and hung one AND3 straight on the port.
Holding every port net with dont_touch kept the buffer but left 37 slew
misses after the ECO round, so that change was withdrawn, and the port
stands in signoff/pending until an ECO buffers this one net. The run began
before that row was written, so it reads FAIL rather than OPEN.
