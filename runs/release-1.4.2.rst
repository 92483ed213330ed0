Release 1.4.2: the padding entries mended in the first floorplan's lanes
========================================================================

Runs: the development build from commit 575deae on, with the patch and
stage of commits 765b815 and 644f234, and the sign-off of both grades'
lanes and tops on that build (runs/signoff.rst). Each stage of the lane's
change takes under a minute; the lane's read-back, views and GDS take about
two minutes, and the top's GDS and views about five. Slack is at SS (setup)
and FF (hold) with aging, 5% OCV and the grade's uncertainty.

The fault and the test
----------------------

Release 1.4's lane wrote the padding entry of an odd P or K into its
tables as entry P or K (Crewel-DQC plan, Release 1.4.2). The bench's three
padding steps (tb/README.rst, Padding entries) each write full tables
first, so that no step's fault leaks into the next, and the steps that
read the fault's entries keep the other fault's entries out of their
results (offset 3's inverses at 0 in ``odd P``, column 5 at 0 in
``K = 3``). ``make ci-r142-fix-bench`` runs the bench on release 1.4's RTL
and on three copies of release 1.4.2's RTL with one part of the mend
undone each (tests/cases/release-1.4.2)::

    release 1.4:     limits_min 51 errors: padding step odd P: 16, K = 3: 16, K = 1: 16 wrong results
                     padding     9 errors: padding step odd P: 2,  K = 3: 2,  K = 1: 2
    weights undone:  limits_min 17 errors (odd P alone), padding 3 errors (odd P alone)
    constant 3 undone: the same counts, on K = 3 alone
    constant 1 undone: the same counts, on K = 1 alone

Every other run of both benches passes on each of them (fix_bench.sh), and
all runs pass on release 1.4.2's RTL (sign-off's bench, in Verilator).

The change in the lane
----------------------

The mend needs the weight pointer's comparison with the last beat,
``last_pair[0]``, both bits of ``last_offset`` and the decoded writes of
constants 1 and 3, all of which are nets of release 1.3's lane. The edit
lists (flow/r142/lane_edits.tcl, lane_edits_g1200.tcl) were written net by
net from each grade's netlist; sign-off's logic check proves each lane
against release 1.4.2's RTL, and on a first run of the logic checks the
1.067 GHz lane passed ``rtl``, ``equiv``, ``frozen`` and ``structure``
(the proof leaves 607 datapath compare points, none of the load unit's,
to 20,000 random cycles, as for release 1.3's lane).

The first edit list put every gate at the decode or the pointer logic, and
the route and merge ran on it with these results, each read in the merged
layout's rule report:

.. list-table::
   :header-rows: 1

   * - Run
     - What the plan chose
     - Result
     - Cause, and what the next run changed
   * - 1
     - 1.067 GHz: NAND2 and AO22 in cluster 19 at the weight write; AO22,
       OAI21 and inverter in cluster 33 at the constants' decode, with new
       wires to the clock gates
     - branch reader stopped on the lane's clock nets
     - the lane's clock tree carries a non-default rule of double spacing
       (and TAPER elements), which the top has not; the reader now reads
       a rule that keeps the layers' widths and refuses one that does not
   * - 2
     - the same
     - 35 markers (24 shorts, 2 cut shorts, 8 end-of-line, 1 min area),
       the routes to the clock gates run along the window's edge
     - the edit list names the clock gates plainly and the database's pin
       list escaped (``g_constant\[1\]``), so their pins were left out of
       the window; names are now compared unescaped, and release 1.4.1's
       plans and digests stay equal
   * - 3
     - the same
     - 3 markers: a min-area patch under a V4 via of ``_04806_``'s dead M5
       wire, 2 shorts at cluster 19
     - gating at the gate's end left 14 um of M5 as a stub; cluster 19's
       NAND2, AO22 and tie pins sit under released M2 wires
   * - 4
     - constants at cluster 20, beside the offset nets' ends, with the
       enables joined at the clock gates' ends
     - 7 markers: end-of-line spacing between two pins of the AO22 on
       ``_04803_`` and ``net4723``, an open on ``_04806_``, the shorts at
       cluster 19
     - the AO22 takes one net on two adjacent pins; the join at the
       gate's end lands on a via stack
   * - 5
     - weight: one AOI21 of cluster 19 with ``weights_done`` from its
       inverter, no tie; constant 1: OAI21 and inverter of cluster 20;
       constant 3: inverter and AOI21 of cluster 20
     - 1 open, on ``_04806_`` at the inverter's input, with either inverter
     - constant 3's write reaches its gate alone, so cluster 33 now drives
       its released wire from the decode, and the decode gets a net of
       its own
   * - 6
     - constant 3: OAI21 and inverter of cluster 33 on the released wire
     - 0 markers, 17 nets; setup 26.0 ps and hold 10.4 ps at the router's
       reading, before and after
     - kept
   * - 1.2 GHz, 1
     - weight: AOI21 of cluster 04; constants: AO22, OAI21 and inverter of
       cluster 07, driving both released wires from the decode, with the
       pointer's AO33 on the decode
     - 2 markers: corner and end-of-line spacing where ``net6502``, the
       hold buffer's output, was cut back beside ``net1563``
     - the weight gate took ``weights_done`` from its inverter and left
       the hold buffer without a load; a NAND2 and AO22 now take
       ``~weights_done`` from the hold buffer itself
   * - 1.2 GHz, 2
     - weight: NAND2 and AO22 of cluster 04, the hold buffer kept
     - 0 markers, 16 nets; setup 23.1 ps and hold 8.6 ps, before and
       after; hold into the weight memory's ``we_in`` 14.9 ps at FF
     - kept

The route seed made no difference to run 4 (seeds 0 to 3 gave the same
seven markers), so each change above came from reading the markers and the
cells under them.

Lanes and tops
--------------

Both lanes' views were written as release 1.3's, one session a corner; each
abstract equals release 1.3's lane's (``lef_compare.py``: 296 pins, 0
changed). The tops' GDS are release 1.4.1's DEFs streamed with the new
lanes, and their Liberty views were written again from the new lane views;
both top abstracts equal release 1.4.1's.

Masks, from ``make check-r142-masks`` and ``check-grade-r142-masks``::

    lane 1.067 GHz: masks to remake (6): V1 M2 V2 M3 V3 M4; held layers (M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9): equal
                    inside: 6 changed layers, 0 with changes outside the window (22.6,88.4;89.8,139.1)
    top 1.067 GHz:  masks to remake (6): V1 M2 V2 M3 V3 M4; held layers equal
    lane 1.2 GHz:   masks to remake (6): V1 M2 V2 M3 V3 M4; inside the window (21.3,91.7;89.7,141.1)
    top 1.2 GHz:    masks to remake (6): V1 M2 V2 M3 V3 M4; held layers equal

The lanes' own checks (``make checks-r142-lane`` and the grade's) passed:
clock slew 51.7 ps and 51.6 ps at SS (limit 75 ps), all clock wire above the leaf
buffers on M5 and M6, SLVT share 0% and 6.1% as release 1.3's, 4 scan chains shifting,
utilization 52.97% at both grades, spares in use 5 (``spare_19_aoi``,
``spare_20_oai``, ``spare_20_inv0``, ``spare_33_oai``, ``spare_33_inv0``;
at 1.2 GHz ``spare_04_nand``, ``spare_04_mux``, ``spare_07_mux``,
``spare_07_oai``, ``spare_07_inv0``), control registers within 5.3 um and
13.7 um of a cluster. The tops' checks passed: clock slew at every corner
and mode, 35 scan chains with the new lanes' netlists, control outputs
known after reset (four-state check on both netlists), flat timing and
clock tree across both levels (1.067 GHz: +26.0, +35.4, +12.7 ps,
insertion 474.3 ps, skew 22.6 ps; 1.2 GHz: +21.2, +26.8, +8.6 ps, 459.9 ps,
22.6 ps), and the views read back within 0.9 ps above and 6.9 ps below the
routed top (0.5 and 5.7 ps at 1.2 GHz). At 1.2 GHz the flat setup is 0.6 ps
below release 1.4.1's +21.8 ps. A timing session on each lane netlist
(release 1.3's and release 1.4.2's, the same top) shows the same worst
path in both, from ``load_data[55]`` to ``u_load_port.main_beat[55]``,
every cell delay equal; the port's input delay is counted from the clock's
propagated arrival, which reads 447.0 ps against 446.4 ps with the lane's
new parasitics. The lane's own sign-off reads +27.7 ps as before. The flat checks' constraint read
prints thousands of warnings of an object 'NULL' not found (4,139 at
1.067 GHz, 1,326 at 1.2 GHz), as release 2.1's flat run did (1,376); they
were not traced in this session.

Sign-off of the four levels is in runs/signoff.rst: SIGNOFF PASS on each,
with every figure equal to release 1.3's lanes' or release 1.4.1's tops'.

