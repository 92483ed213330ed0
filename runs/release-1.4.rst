Release 1.4: OVERRUN in the metal layers
========================================

Runs: the development build (release 1.3's sign-off build, byte for byte
by ``make check-kept13``) from commit 98453d6 on, and the clean-checkout
``make signoff`` of commit d7b1a1e (runs/signoff.rst). The stage
(``flow/r14/change.tcl``) runs with 4 threads on release 1.3's routed top
of each grade; the clean build gave the same DEF, netlist and GDS of both
tops as the development build. Slack is at SS (setup) and FF (hold) with
aging, 5% OCV and the grade's uncertainty.

The logic difference
--------------------

``flow/r14/difference.py`` found every net it needed in both netlists but
the clear of OVERRUN and the captured access to ``EVENT``, and built those
two from the nets it found. A leading ``!`` means the net carries the
complement (from the reports ``build/r14/dqc_top/difference.rpt`` and the
grade's):

.. list-table::
   :header-rows: 1

   * - Signal
     - 1.067 GHz top
     - 1.2 GHz top
   * - reach condition
     - ``!eco__16622_`` (AO221 output)
     - ``!_09223_`` (AO221 output)
   * - REACHED kept (not cleared at this edge)
     - ``!eco__16623_``
     - ``!_09225_``
   * - APB reset
     - ``!net3408``
     - ``net1365``
   * - completing access
     - ``!_09201_``
     - ``!_09032_``
   * - ``EVENT``'s word address
     - ``!net9123``
     - ``!_09440_``
   * - captured access
     - ``!_09085_``
     - ``_09416_``
   * - clear of OVERRUN, captured access to ``EVENT``
     - built
     - built
   * - spare gates (and the flop)
     - 12 (+1) in clusters 11 and 17
     - 16 (+1) in clusters 11, 13, 17 and 20

At the 1.067 GHz top, for example::

    flop spare_11_sdf0 in spare_11, clock eco_clknet_leaf_0_pclk, scan after u_apb.u_results_event.reached$_DFF_P_
    gate spare_11_nor NOR2x1_ASAP7_75t_R complete_event: r14_complete_event = !(a | b) with A=_09201_ B=eco__05236_
    gate spare_11_nand NAND2x1_ASAP7_75t_R clear_overrun: r14_clear_overrun = !(a & b) with A=r14_complete_event B=net6951
    gate spare_11_oai OAI21x1_ASAP7_75t_R overrun_set: r14_overrun_set = !(a | b) with A1=eco__16622_ A2=eco__16623_ B=spare_11_high
    gate spare_17_oai OAI21x1_ASAP7_75t_R overrun_next: r14_overrun_next = !(a | b) with A1=net3408 A2=r14_overrun_any B=spare_17_high
    gate spare_17_mux AO22x1_ASAP7_75t_R irq_next: r14_irq_next = a & b | base with A1=r14_overrun_next A2=eco__09326_ B1=eco__16794_ B2=spare_17_high
    gate spare_11_mux AO22x1_ASAP7_75t_R read_next: r14_read_next = a & b | base with A1=r14_select_event A2=r14_overrun_n_n B1=revision_next[1] B2=spare_11_high

The 1.2 GHz netlist has the APB reset true rather than complemented, so
its OVERRUN next state takes a NAND and two inverters where the 1.067 GHz
one takes an OAI21 used as a NOR; this, and the decode of ``EVENT``, cost
it four more cells. The script's simulation of the mapped logic against
the reference next states passed at both grades, and sign-off's ``equiv``
and ``rtl`` checks later proved the changed netlists equal to the patched
RTL and its synthesis.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.067 GHz top
     - 1.2 GHz top
   * - Cells held (every cell, fill included)
     - 136,592
     - 137,179
   * - Router's worst hold at the start (margin)
     - +13.0 ps (5 ps)
     - +8.9 ps (9 ps), one endpoint below the margin, as released
   * - Nets changed
     - 34
     - 38
   * - Hold at FF after routing: new flop D, SI; interrupt; read-back; scan hop
     - +93.7, +41.0, +90.9, +87.4, +53.3 ps
     - +84.7, +30.5, +72.5, +48.1, +49.8 ps
   * - Slew repair
     - one: ``write_event``'s QN (176.9 ps) hands its new load to
       ``spare_18_strong``
     - none
   * - Spares in use after the stage
     - 14
     - 17
   * - Clock leaf of the new flop, slew at SS (in hand), arrival against REACHED's
     - ``eco_clknet_leaf_0_pclk``, 25.4 ps (49.6), 173.7 against 173.9 ps
     - ``clknet_leaf_4_pclk``, 33.9 ps (41.1), 160.8 against 160.4 ps
   * - Router's setup and hold after
     - +43.9 ps, +13.0 ps
     - +16.3 ps, +8.9 ps

At the 1.2 GHz top the new flop's clock pin lies on REACHED's own leaf but
0.4 ps after REACHED's pin on that wire, so the plan's "no later than
REACHED" holds for the leaf and not to the picosecond at the pin; its
D keeps 84.7 ps of hold at FF. The endpoint below the 9-ps margin at the
start is ``u_result_port.result_data[28]``, which release 1.3 left at
+8.9 ps by the router (+7.5 ps at sign-off, its goal 6 ps), and the change
did not move it.

What failed on the way
----------------------

The first run of the stage on the 1.2 GHz top took every endpoint below
the margin into the hold repair, ``result_data[28]`` among them, and put
the spare delay cell of cluster 18 in front of it; the cell lay far from
the result port, and the top's setup went from +16.3 to -13.2 ps. The
stage now reads release 1.3's own parasitics first and repairs only the
endpoints that the change moved by more than 0.5 ps, and it fails rather
than add a delay cell where the setup slack has less than 45 ps of room.
That run was never saved over a release database. Two trial runs of the
grade's stage also ran side by side in one build folder for some minutes;
the stage and its views were made again alone afterwards.

Scan and inventory
------------------

The scan shift check traced 35 chains at both tops and shifted a random
flush through every one. Chain 34 holds 246 flops with parity 1, against
245 and parity 1 in release 1.3, so the new flop and the cluster's
inverter behind it leave the chain's polarity as it was. The spare
inventory after the change (1.067 GHz top), with the columns of spares in
use and free that commit 9241368 added after the clean run had started,
run on the development build, whose DEF equals the clean build's::

    type                 master                     strength flavour  cells      um2 in use  free
    flip-flop            SDFHx1_ASAP7_75t_R               x1     RVT     48    17.50      1    47
    clock gate           ICGx1_ASAP7_75t_R                x1     RVT     24     6.30      0    24
    NAND2                NAND2x1_ASAP7_75t_R              x1     RVT     24     2.10      1    23
    NOR2                 NOR2x1_ASAP7_75t_R               x1     RVT     24     2.10      2    22
    inverter             INVx1_ASAP7_75t_R                x1     RVT     48     2.10      3    45
    AOI                  AOI21x1_ASAP7_75t_R              x1     RVT     24     2.80      2    22
    OAI                  OAI21x1_ASAP7_75t_R              x1     RVT     24     2.80      2    22
    multiplexer (AO22)   AO22x1_ASAP7_75t_R               x1     RVT     24     3.15      2    22
    strong buffer        BUFx4_ASAP7_75t_R                x4     RVT     24     2.45      1    23
    spare flops in use: 1
      spare_11_sdf0 on eco_clknet_leaf_0_pclk (pclk, 11 sinks, 49.6 ps in hand), chain 34
    NOTE: spare_11_sdf0 is on a leaf that takes no new sink: 10 port registers

The note is the plan's exception: the new flop is itself a port register
and reads beside REACHED, so it takes REACHED's leaf (Crewel-DQC plan,
Release 1.4). The 1.2 GHz top has 17 spares in use (one flop, three NAND2,
two NOR2, seven inverters, one AOI21, one OAI21, two AO22).

Masks
-----

``make check-r14-masks`` at both grades (the 1.2 GHz grade's gives the same
list)::

    top cell dqc_top, 220 cells against 220 (0 new, 0 gone)
    cell dqc_top: shapes differ on M2 drawing, M3 drawing, M4 drawing, M5 drawing, M6 drawing, M7 drawing; 257 instances gone and 408 new (VIA_VIA23 185, VIA_VIA34 132, VIA_VIA67 123, ...)
    masks to remake (13): M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    first metal M1: changed
    PASS: no base layer changed

The first metal changes only through the via landing shapes of new V1
vias; the top's own first-metal shapes are equal. The router reroutes
released nets beside the changed ones on every layer, so all thirteen
metal and via masks up to M7 are remade. Holding the change to fewer
layers would need the released nets held in place as special wiring while
the changed ones route, which was not tried.
The trial ``make check-r14-masks-trial`` moves one cell of release 1.3's
top by one site and fails as it must::

    masks to remake (12): well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT M1
    FAIL: base layers changed, so this is no metal-only change

The locked bench on release 1.4's RTL
--------------------------------------

``make ci-r14-locked-bench`` runs release 1.1's bench, the locked one, on
release 1.4's RTL, and passes only when it fails, and on ``ID`` and
``EVENT[1]`` alone::

    fails as expected: test=core_reset (2 on ID, 0 on EVENT and apb_irq)
    fails as expected: test=kat (1 on ID, 0 on EVENT and apb_irq)
    PASS: the locked bench fails 12 of 12 runs, on ID (21 messages) and EVENT[1] (6) alone

On release 1.3's RTL it fails, since the bench passes there, and with ID
given as 0x44514302 it fails on the messages that it does not expect.
