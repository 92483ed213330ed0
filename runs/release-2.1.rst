Release 2.1: three faults mended in the vertical-spine floorplan
================================================================

Runs: the development build from commit 3f82a89 on, with the patch and
settings of commits d12d1e4 and de93263, and the clean-checkout ``make
signoff`` of commit a25aab4 (runs/signoff.rst). Release 2.0's own build, at
commit 6fb9b31 in a folder of its own, gave the before figures and the
pins and abstracts that release 2.1 keeps. Each stage of either level
takes seconds to a few minutes, as in release 2.0. Slack is at SS (setup)
and FF (hold) with aging, 5% OCV and the grade's uncertainty.

The faults and the tests
------------------------

The three faults are in release 1.4's function, which release 2.0 carried
(Crewel-DQC plan, Release 2.1). The fixes are in eco/release-2.1.patch, and
each is shown by a test that fails on release 1.4's RTL and passes on
release 2.1's (``make ci-r21-fix-bench``, in CI)::

    fails as expected: test=limits_min (32 errors, 2 port rule violations)
    fails as expected: test=apb_reset (0 errors, 4 port rule violations)
    PASS: all 12 runs fail on the RTL before the fix, on its faults alone
    pass: test=workload
    fails as expected: test=padding (4 errors, 0 port rule violations)
    apb_irq is x at pclk edge 4, with presetn low for pclk edges 1 to 4
    ci-r21-fix-bench: the four-state check fails on release 1.4's RTL on apb_irq alone

- Padding entries. The top's ``limits_min`` run and the lane's new
  ``padding`` run load P = C = 8, K = 4, then P = C = 5, K = 3 with
  well-formed padding entries X and Y in the unused halves, then P = C = 8,
  K = 4 with one constant beat alone, and K = 1 followed by K = 4. On
  release 1.4's lane the third job computes with X as weight 5 and Y as
  constant 3 (``lane 0 result ..., expected ...``).
- ``apb_irq`` after a shortest APB reset. The port checks want every APB
  output at 0 from the last pclk edge that samples a 4-cycle ``presetn``
  low, and known after it. Every run of the top's bench starts with such a
  reset from an unknown state, so on release 1.4's RTL all twelve fail on
  ``apb_irq is x at pclk edge 4 with presetn low``; ``apb_reset`` also
  holds ``apb_irq`` at 1 before a shortest reset that falls just after a
  pclk edge (``apb_irq is 1``). The four-state check
  (``--apb-reset-cycles 4 --apb-outputs-at-release``) fails there too.
- The count's bound is a constraint, with no test of its own: sign-off
  times the 32 paths under it (below).

Lane
----

The new RTL changes a few gates of the load unit, but synthesis of the
whole lane came out 554 cells and 46 um2 larger than release 2.0's
(20,518 against 19,964 cells), with the difference spread over the
datapath. A second form of the fix, which reuses the pointer's comparator,
gave 20,217 cells but ended the repair at 52.92%, with room for 4
clusters, so the first form stayed.

The first run of the lane stopped at the routed report:

    Error: report_routed.tcl, 59 clock slew over 75 ps at 1 pins, worst 84.052505 ps at u_invden.u_macro_clock_buffer/Y

Each memory's clock buffer is a copy of the leaf buffer nearest to its
clock pin. For the inverse table that leaf is now an x4, which drives the
memory's clock pin at 84 ps. A step after the clock tree
(flow/vspine/lane/memory_clocks.tcl) gives each such buffer at least the
x8 of the other memories' leaves; the worst clock slew is then 63.4 ps at
that buffer's input, at SS.

The second run's timing sign-off failed the port-buffer item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: load_data[33]

The setup repair had removed the buffer on ``load_data[33]`` and left the
port on four gates. The vertical-spine lane now runs a repair script of its
own (flow/vspine/lane/repair.tcl) that holds every port buffer, as the
top's stages do (293 of 296 ports buffered).

The third run ended its repair at 52.834% (release 2.0: 52.648%), so the
spare stage fitted 10 clusters under 52.98% against 24. With 4 of them on
the datapath grid, the spare inventory failed::

    FAIL: 7 of 575 control registers lie farther than 15 um from every cluster (worst 15.5 um, u_results.entry[1][77]$_DFFE_PP_)

All ten now go to the control registers (``SPARE_CONTROL_SHARE=1.0``):
worst 9.9 um, mean 4.9 um.

.. list-table:: Lane (development build)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Synthesized cells
     - 19,964
     - 20,518
   * - Utilization before spares, with spares
     - 52.65%, 52.97%
     - 52.83%, 52.97%
   * - Spare clusters; control register to the nearest
     - 24; 9.0 um
     - 10; 9.9 um
   * - Setup, hold at sign-off
     - +35.9, +9.2 ps
     - +29.9, +7.5 ps
   * - Drop VDD, VSS
     - 0.54%, 0.48%
     - 0.39%, 0.47%
   * - Power
     - 39.4 mW
     - 39.4 mW

Top
---

The pin placer follows the netlist, and the first build of the top moved
476 of its 553 pins against release 2.0's abstract. The floorplan now
takes every signal pin from a pin plan (flow/vspine/top/release20.pins.def,
written by flow/vspine/top/pin_plan.py from release 2.0's floorplan), and
``make check-vspine-abstract`` compares both levels' LEF with release
2.0's digests (runs/release-2.0.abstract.sha256). On the unpinned build it
failed (``vspine/dqc_top/views/dqc_top.lef: FAILED``), and now both are
equal byte for byte. The top's stage check read +32.6 ps of setup and
+10.8 ps of hold after the spares, against +23.1 and +10.8 ps before the
pins were kept.

The development build's sign-off of both levels passed every check but
the record, whose figures moved (the workload starts 80 ns later behind
the longer ``presetn``, two more exceptions, synthesis's cell count), and,
at the top, the levels check, which read the lane's failed verdict. The
clean run's ``--record`` renews both.

.. list-table:: Top (development build)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, hold at sign-off
     - +23.2, +9.6 ps
     - +30.7, +9.5 ps
   * - Count inputs, slack against the bound (SS)
     - (937 ps bound)
     - +630.8 ps against 804 ps
   * - Flat setup SS, hold SS, hold FF
     - +26.9, +29.6, +6.2 ps
     - +23.2, +30.3, +10.1 ps
   * - Flat insertion, skew at SS
     - 482.8, 40.4 ps
     - 493.7, 62.5 ps
   * - Drop VDD, VSS
     - 1.68%, 1.62%
     - 1.55%, 1.62%
   * - Power
     - 325.6 mW
     - 325.9 mW
   * - Control register to the nearest spare cluster
     - 12.2 um
     - 13.3 um
   * - Views read back against the routed top
     - 0.4 above, 6.5 below
     - 0.6 above, 6.0 below

The first floorplan's top
-------------------------

Release 1.4.1's 1.067 GHz routed top was timed again under release 2.1's
constraints (``make check-r141-count-bound``: sign-off's slack, electrical,
clocks, sdc, constrained and exceptions checks, with ``-D
constraints=vspine/src/constraints``). All 6 passed. The count's inputs
read +631.6 ps of slack against the 804-ps bound at SS, +697.7 ps at TT and
+726.6 ps at FF, in both modes, from sign-off's timing tables.

What was not run
----------------

- The first floorplan's lanes and tops keep the padding and ``apb_irq``
  faults: their base layers are release 1.3's, and the metal-only change
  that would mend them was not made.
- No trial was made with the lane synthesized module by module, which
  might have kept the datapath's netlist and the spare room of release 2.0.
