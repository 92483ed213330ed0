Sign-off of both levels
=======================

Release 1.1: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a
clean clone of commit b15ae07 with its full history and an empty build
folder, and ``signoff run --release`` on both levels from a checkout of
commit 00b33a2 (the same sources with the record of that run and a log excerpt in tools/README.rst) on the same
build. Release 1.0's runs follow below.

Clean-checkout run of b15ae07
-----------------------------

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
-----------------------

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
