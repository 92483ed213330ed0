Top closure: port buffers, lane views at the grade and the M8 straps
====================================================================

Runs: ``make top-gds`` with 4 threads on the working trees of commits
8ddda04 (first) and 2a2464a (second), each followed by ``signoff run
signoff/dqc_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions,crossings,ir,power,routing,grid``;
then the clean-checkout ``make signoff`` of commit 149ab5a, which gave the
same layout and figures (runs/signoff.rst), and ``make ir-early`` on its
build.

Port buffers
------------

The last whole run of the top failed one item::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_psel

Timing repair after the clock tree had removed the port buffer of
``apb_psel`` as part of rebuffering its fan-out, and left one AND3 and a new
buffer straight on the port net. Holding the port nets themselves with
dont_touch had kept the buffer but also kept repair off every port net, which
left 37 slew misses. The flow now holds the buffer cells instead: each buffer
on a port net is marked dont_touch before repair in the clock-tree, route
and ECO stages (flow/common/port_buffers.tcl, 535 buffers on 553 ports), and
repair still buffers and sizes behind them. The check then found every port
buffered and no limit missed, and reported the pending row as stale::

    FAIL  electrical   13 of 14 items passed
          fail pending/port_buffers: nothing fails under the pending row dqc_top:electrical:port_buffers: remove the row

The row is gone.

Lane views at the grade
-----------------------

The lane's views had been written with the derates unset, on the reasoning
that the top derates the lane's arcs like any cell's. It does so for delay
arcs only: a check arc takes the ``-cell_check`` derate, which the grade does
not set. Paths into the lanes therefore read about 50 ps better at the top
than flat (runs/flat-timing.rst), and the top's repair carried a 60 ps setup
margin for it. The views are now written with the grade in force. A
comparison of the arcs of the old and new views shows what the writer does
with the derates:

.. list-table::
   :header-rows: 1

   * - Arcs (largest table entry)
     - Change at SS
     - Change at FF
   * - 156 setup checks
     - +25 to +63 ps
     - +11 to +20 ps
   * - 156 hold checks
     - +24 to +31 ps
     - +10 to +14 ps
   * - 132 clock-to-output delays
     - none
     - none
   * - minimum period
     - +90 ps
     - +43 ps

The check arcs now carry the aged inner paths, and the clock-to-output
arcs stay underated, so the top's own derate on the lane's cell delay is
still needed and is not a second count. One difference remains at FF, where
the grade gives clock cells 1.0815 and 0.9215 and data cells 1.05 and 0.95:
a clock-to-output arc holds the lane's clock tree, so the grade now derates
hardened blocks (``dqc_lane`` and, for the chip, ``dqc_top``) with the clock
cells' figures (constraints/grade.tcl, hardened blocks). At SS and TT the two
figures are equal.

With the views at the grade the top's repair keeps 15 ps of setup margin in
the clock-tree and route stages instead of 60 ps. It covers the difference
between the wires that repair estimates and the extracted ones: in the
second run the route stage's repair on global-route estimates ended at
+34.4 ps, and the same layout read +44.1 ps once extracted and +45.4 ps at
sign-off.

M8 straps
---------

The first route of this series ended with::

    [WARNING DRT-9910] 157 violations are left after 6 rounds; this layout does not close.
    Violations left: 157 Metal Spacing on M8.

The M8 straps of runs/top-ir.rst were 1.8 um wide on a 4.5-um pitch for
each net, so a VDD and a VSS strap stood 0.45 um apart. The technology LEF's
spacing table wants 1.0 um between M8 wires of 1 um or wider along a
parallel run of 1.8 um or more, and 0.5 um below that width. The sign-off
routing and DRC checks had passed the same grid, because neither reads that
table on supply wires. The straps are now 0.99 um wide on a 3.0-um pitch,
0.51 um apart, which covers 66% of M8 against 80% before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last whole run (38337f2)
     - This series (2a2464a)
   * - Ports without a buffer
     - 1 (``apb_psel``)
     - 0
   * - Setup WNS at SS
     - +63.5 ps
     - +45.4 ps
   * - Hold WNS (worst of modes and corners)
     - +6.6 ps
     - +8.5 ps (shift, FF)
   * - Router violations left
     - 0 reported, 157 on M8 in the router's last check
     - 0
   * - IR drop, worst rail
     - 1.46%
     - 1.58% (limit 1.7%)
   * - Hold cells
     - about 900 at the ports
     - 1,275, of which 946 on input-port paths
   * - Placed cells
     - 23,278
     - 23,428

The subset run passed slack, electrical (apart from the stale row), clocks,
sdc, constrained, exceptions, crossings, ir, power, routing and grid. The
clean-checkout run of runs/signoff.rst then ran every check on the same
layout and passed.

Grade script and the stage check
--------------------------------

The first clean-checkout CI run of this series stopped in ``ci-top-place``::

    Error: check_stage.tcl, 69 invalid command name "dqc_top".

The grade script's new loop over the hardened blocks used the variable
``block``, and the SDC is sourced into the flow's scripts, where the stage
check keeps the database's block in a variable of that name. The loops of
the grade script now use names of their own. The layout stages never read
that variable after the SDC, so no layout changed; CI then passed in 13.5
minutes at 149ab5a.

Early IR at the workload's activity
-----------------------------------

The early IR runs had read the timer's default activity, which overstated
the lane's drop eightfold (VSS 6.36%), so they bounded nothing. With the
workload's SAIF on the registers, memories and ports alone, the timer's
propagation through the logic still overstated the lane's logic power
(29.0 mW against 4.5 mW in the sign-off's power report), and the lane read
VDD 2.77% and VSS 3.43% against its 0.8%. The lane's placed netlist is now
simulated in place of ``u_lane0`` in the workload, with its outputs checked
against the RTL run's, and every one of its 25,440 nets takes its activity
from that run. The lane's logic then draws 5.7 mW and ``make ir-early``
passes at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Share
   * - Lane, placed
     - 26.9 mW
     - 0.31%
     - 0.39%
     - 0.8%
   * - Top, placed, with eight such lanes
     - 223.1 mW
     - 0.81%
     - 0.92%
     - 1.7%

These figures lie below the sign-off's on the final layouts (lane 0.50%,
top 1.58%). The placed layouts have no clock tree yet, and the final lane's
worst drop sits at the memories' clock buffers. The early runs confirm the
split of the limit between the levels, and the sign-off's ir check judges
the final layouts. The same method on the final lane reads 0.50% on each
rail, as the sign-off does. The lane's power here is 11 mW under the
sign-off's 39.4 mW, and that difference was not traced here (release 1.1
traces it: runs/eco-1.1.rst, Lane power).
