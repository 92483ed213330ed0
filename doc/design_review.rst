Crewel-DQC design review
========================

Crewel-DQC plan was reviewed against the requirements before design work, and
again after the first fixes. Each finding below is a concrete case worked
through the plan as it then stood, and each was confirmed against it. The plan
has been corrected for all of them. Rows 1 to 10 come from the first review
and rows 11 to 14 from the second. The runs named ``+test=...`` are the
testbench's, and the other entries are runs of the flow or of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Workload (C = 112, K = 2) with each lane's row pair sent whole through
       a chain that holds one beat. A column beat holds a lane for four
       cycles, so one lane loads at a time and a round of eight row pairs
       takes 8 · 116 = 928 cycles, against 864 at M = 2 and a goal of 907.
     - serious
     - A four-entry half-beat FIFO in each lane, a parking register per lane
       in each distributor stage, and a stream that interleaves lanes beat by
       beat. The plan derives the load budget (0.28 of the port at M = 2,
       0.56 at M = 4).
     - ``+test=workload`` (``row_cycles`` x M at most 907),
       ``+test=noninterleaved``
   * - 2
     - Lane 0 is halfway through the even row of a row pair when the next
       job's first weight beat arrives. It is taken at once and rewrites
       entries 0 and 1, so the odd row mixes old and new weights with no
       error. A stream that follows an apply too closely does the same.
     - serious
     - A setup beat waits until every enabled lane has finished the complete
       row pairs it holds. ``load_ready`` is low while an apply is pending.
     - ``+test=setup_in_flight``
   * - 3
     - K = 2, C = 4, and one inverse beat missing from a row pair of lane 0.
       The row pair is queued after its column words, lane 0 waits for its
       fourth inverse entry, the merge waits for lane 0, the other lanes'
       result FIFOs fill and the load port stops until ``rst_n``.
     - serious
     - The distributor counts inverse and column beats per lane and queues a
       row pair only when both are complete, the condition on which the lane
       starts it. Early column beats and surplus inverse beats are dropped
       with PROTOCOL.
     - ``+test=errors``
   * - 4
     - ``load_valid`` and ``load_ready`` are high and ``rst_n`` falls within
       the cycle. At the next edge the source retires the beat while the
       distributor resets, so the beat is lost (``apb_pready`` likewise). At
       release the top accepts beats while the far lanes are still in reset.
     - serious
     - The ready outputs fall at the first edge of the synchronized reset,
       before the logic behind them resets (row 14). ``load_ready`` rises
       only on reset-done from the far end of the lane reset pipeline.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=both_resets``, and
       the bench's assertion that no handshake completes in reset
   * - 5
     - An apply of C = 112, K = 2 is pending while lanes finish, and
       ``presetn`` resets ``CONFIG`` and ``CTRL``. The core still sees the
       request for two cycles and copies the reset values, or a bitwise mix,
       when the last lane goes idle.
     - serious
     - The core copies the configuration into a shadow register in the first
       cycle in which it sees the synchronized request. Writes are refused
       while BUSY, so the data is stable until then.
     - ``+test=apb_reset``
   * - 6
     - ``stat_error`` stays high after an error, so writing 1 to the
       ``ERROR`` bit is undone on the next pclk edge, ``apb_irq`` never falls
       and a second error in the same lane goes unseen.
     - minor
     - ``stat_error`` is a one-cycle pulse per error, and the sticky bits
       live in the top's ``ERROR`` register, cleared by writing 1.
     - ``+test=errors`` (clear, then a second error)
   * - 7
     - An 84 x 134 um lane with 53% of the area outside its macros reads
       (3,733 + 4,213) / 11,256 = 71% in utilisation_pct, which counts
       macros. The top came to 1.17:1 against 1.2:1.
     - serious
     - Utilization counts cells, taps and macros over the core. The lane is
       98 x 153 um and the top 436 x 362 um (1.20:1), with the keep-out at
       x = 291 um.
     - the floorplan check in CI on the placed lane, and utilisation_pct of
       the final lane run
   * - 8
     - With VDD and VSS bumps alternating on one 50-um pitch, each rail has a
       bump per 5,000 um2. Scaling the kit's 1.3% at 1.6 W/mm2 (a bump per
       2,500 um2 per rail) to the SRAMs' 1.42 W/mm2 in the lane of row 7
       gives about 2.3%, and about 3% with logic, against the top's 1.7%.
     - serious
     - Each rail has its own 50-um bump grid, the two offset by half a pitch,
       with 16-um pads on M9 as sources. The drop is shared as 0.8% in a lane
       and 1.7% at the top.
     - the early static IR run of each level, then ``signoff run`` (ir) at
       each level
   * - 9
     - The derate table had no row for the SRAMs, which have a typical view
       only. They took the data cells' 1.05 and 0.95, so the sdc check
       fails at every corner on all 32 macros.
     - serious
     - SRAMs take 10% each way at every corner and 1.166 late at SS. SRAM
       path figures are marked as estimates.
     - ``signoff run --early`` (sdc) on both levels in CI
   * - 10
     - The keep-out leaves two 9-um gaps in the spine, with about 463 usable
       M4 and M6 tracks for about 423 through wires. About 105 pins of each
       of lanes 2 and 6 facing the keep-out raise the demand to 137%.
     - minor
     - The lane pin map leaves clear the stretch of its spine edge that faces
       the keep-out (lane x from 52 to 82 um).
     - the top's global-route congestion map around the keep-out, in the
       record of the first top placement run
   * - 11
     - Lane 3's last row pair is complete at the port and pushed, with its
       last column beats still in the distributor, when a weight beat or an
       apply arrives. The flush discards that row pair, which the order queue
       still names, and the merge waits for lane 3 forever.
     - serious
     - A setup run and an apply wait until every pushed row pair has had
       both results taken from its lane, including pairs still in the
       distributor, and only then flush.
     - ``+test=setup_in_flight``
   * - 12
     - At an apply the lane ports could neither report that a lane held no
       complete work nor discard its partly loaded row pair. The apply could
       hang, or the stale pair could be completed by the next beats and start
       outside the order queue.
     - serious
     - The lane has a ``flush`` input, and ``stat_idle`` means no complete
       row pair, no result and no buffered half-beat.
     - ``+test=apply``
   * - 13
     - ``presetn`` pulses during an apply. A new apply written just after the
       reset takes the core's acknowledge of the old one as its own, so the
       core runs the old configuration while STATUS reports the new.
     - serious
     - The core's busy and acknowledge levels return through synchronizers
       that reset to busy, and ``CTRL`` and ``CONFIG`` writes are refused
       while BUSY.
     - ``+test=apb_reset``
   * - 14
     - A reset forces ``load_ready`` or ``apb_pready`` low asynchronously. The
       fall can land in the setup window of the flops on the chip that
       sample it, which keep running, so they may disagree on whether a
       transfer took place.
     - serious
     - Reset assertion is synchronized too. The registered ready outputs
       fall first, and the logic behind them resets a cycle later.
     - ``+test=core_reset``, ``+test=apb_reset``, and the bench's reset
       assertion

Any later change to the architecture is reviewed the same way before it is
built, and its findings are added to this table.

Release 1.1
-----------

The results-reached event of release 1.1 (Crewel-DQC interface, section
Results reached) was reviewed before its RTL was written, against the change
as asked, the interface text and the intended logic, by working concrete
cases through them edge by edge. Each row below is a finding with its case.
The interface and the plan were corrected for all of them, and row 26
changed how the release is built.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - After an APB reset, with the core running, a target that the count has
       already reached is written by an access that starts in the first cycle
       after ``presetn`` rises. The text said REACHED is set at the edge that
       completes the write, but the synchronizers are still refilling then,
       so it is set two edges later and the next read returns 0.
     - minor
     - The text says that nothing is compared until both synchronizers have
       refilled (fifth or sixth edge after ``presetn`` rises), and gives the
       edges of that case.
     - ``+test=apb_reset``
   * - 16
     - The new crossing of the core's reset level into the APB side had no
       bound in the constraints, so its path would be timed as a synchronous
       clk-to-pclk path. The argument that the APB side sees the reset before
       the count changes rests on that bound.
     - serious
     - The synchronizer's first stage joins the other APB-side synchronizers
       under the 937-ps bound without hold check.
     - sign-off crossings, constrained and exceptions on the ECO'd top
   * - 17
     - rst_n falls just before a clk edge. The core's synchronizer takes it
       at its second or third edge, results still leave for a cycle, and the
       APB side sees the reset only at its second or third pclk edge after
       that. The text gave single edges, called the count undefined from the
       start of the reset, and did not say which cycle disarms a target
       (after an APB reset the APB side also sees the core "in reset").
     - minor
     - Ranges of edges; the count reads the core's count until the APB side
       sees the reset; the disarming cycle is the first one that sees the
       core in reset after seeing it running, and a target written in it or
       later stays armed.
     - ``+test=core_reset``
   * - 18
     - Target A is armed and the count first reaches it in the cycle in which
       a write of target B completes. B replaces A, and A sets nothing.
     - wording
     - Stated under Arming.
     - ``+test=apply``
   * - 19
     - The text said the count moves by at most eleven in a pclk cycle. With
       each bit's path bounded to 937 ps, two samples can lie twelve clk
       edges apart.
     - wording
     - About eleven, twelve at most between two samples, always far below
       2^31.
     - ``+test=random +seed=1``
   * - 20
     - A read of EVENT captured at the edge that sets REACHED returns 0 while
       ``apb_irq`` is already high. The text did not say which cycle a read
       samples.
     - minor
     - Registers: a read returns the value in the access's setup cycle.
     - ``+test=errors``
   * - 21
     - If the new synchronizer reset with the synchronized APB reset while the
       count's synchronizer resets with the logic reset one cycle later, a
       target of 0x80000100 written at the first edge could be compared with
       the count's reset value 0 and set REACHED falsely.
     - minor
     - Both reset together with the registers behind them; the plan's
       crossing table says so.
     - ``+test=apb_reset``
   * - 22
     - EVENT was described as "RESULTS has reached TARGET", but REACHED is
       sticky; the address check read "outside 0x000 to 0x020", though
       ``apb_paddr[1:0]`` is ignored; the interrupt expression mixed widths.
     - wording
     - Field, address and expression reworded.
     - ``+test=apply``
   * - 23
     - Firmware cannot disarm a target, and no register shows whether one is
       armed.
     - minor
     - Stated: masking ``IRQ_ENABLE[10]`` is the way to stop waiting; the
       integration notes tell firmware to write the target again after a
       core reset.
     - none needed
   * - 24
     - ``apb_pwdata[31:18]`` had no load in release 1.0. In 1.1 they gain
       paths into the block, and new setup and hold arcs in the Liberty
       views.
     - minor
     - The ECO gives each of them a port buffer like its neighbours; the
       views' read-back sets the APB arcs of 1.1 beside 1.0's, and the
       integration notes list the change.
     - ``make check-eco-views``
   * - 25
     - The new flops, about forty, would be off the scan chains.
     - minor
     - The ECO puts them at the end of the APB chain, before its scan-out
       buffer, with no synchronizer first stage last.
     - scan shift in ``make checks-eco``
   * - 26
     - The RTL was being edited in place, while the requirements keep a
       frozen design's RTL and scripts as they are and take an ECO's RTL and
       test change as a patch that make applies to a copy, with a sign-off
       configuration of its own.
     - serious
     - Release 1.0's sources stay as they are; the change is
       eco/release-1.1.patch, applied by make to a copy in the build folder,
       and signed off by signoff/dqc_top_eco.toml with a [frozen] table.
     - ``make check-base``


The 1.2 GHz grade
-----------------

The grade's plan (Crewel-DQC plan, section The 1.2 GHz grade) was first
reviewed with its locked limits against the requirements and release 1.1's
figures, budgets first, and the plan and limits were corrected before they
were locked (rows 27 to 30). A second review, by an engineer with no part in
the grade, then worked cases through the plan's grade section, the
interface's and the locked limits against release 1.1's RTL, constraints
and run records, before the grade's first layout (rows 31 to 38).

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Port budgets scaled with the period (374 and 418 ps) relaxed the
       requirements: a west-edge input path of 400 ps signs off at
       833 - 28 - 374 - 400 = +31 ps but fails by 15 ps against the
       required 420 ps.
     - serious
     - ``load_*`` stays at 420 ps and ``result_*`` at 470 ps, each way, as
       the neighbours' delays do not shrink with the period.
     - sign-off timing of ``dqc_top_g1200`` (port budgets, constrained)
   * - 28
     - An area goal did not hold the slot: a top of 447.0 x 365.04 um passes
       163,200 um2 but is 4.5 um wider than the slot, and a lane of 98.0 x
       158.6 um narrows the gaps beside the keep-out from 9 to 4.9 um.
     - serious
     - Locked ceilings on die width and height at both levels, at release
       1.1's outline.
     - sign-off goals of both grade configurations, and the top's frozen
       check
   * - 29
     - With the crossings' bound left at 937 ps, the Gray count can step 2
       to 3 at E and 3 to 4 at E + 833 ps with bit 0 arriving 930 ps after
       E; a pclk sample at E + 910 ps reads 111, which decodes as 5.
     - serious
     - ``max_delay_ns = 0.833`` in the top's grade limits, and every
       ``set_max_delay`` of the grade at 833 ps or less.
     - sign-off timing of ``dqc_top_g1200`` (sdc, constrained, crossings)
   * - 30
     - The core reset's minimum of 40 cycles lost the margin that the
       interface gave for it: the APB side has seen the cleared count by
       6T + 30 ns = 35.00 ns, while the core can leave reset at 42T =
       34.99 ns.
     - moderate
     - The interface's grade section derives the minimum again from the
       race that binds (row 37), and keeps 40 cycles, 10.8 ns to spare.
     - ``+test=core_reset`` at 833 ps (exactly 40 cycles), and the grade's
       reset bench
   * - 31
     - A launch register swapped to SLVT lands its data 14.2 ps earlier at
       FF (8.7 ps for LVT), against the lane's FF hold of +11.1 ps; the 940
       buffers that raised FF hold by 10 ps in an earlier trial took 69 to
       77 um2, the lane's whole headroom.
     - serious
     - The Vt plan gives registers and the drivers of memory inputs LVT at
       most, and swaps only cells on late paths.
     - lane hold at FF and utilization in the grade's sign-off and
       ``checks-grade-lane``
   * - 32
     - SLVT on every cell of a path under the target would take 6,507
       cells, 27% of the lane, past both the 20% cap and the 25% limit.
     - moderate
     - LVT first; then SLVT worst slack first, up to a cap per stage, with
       the share reported after each round.
     - the Vt plan's report in the stage logs, and ``slvt_share.py`` in
       ``checks-grade-lane`` and ``checks-grade-top``
   * - 33
     - The lane-port split of 200 ps for the top does not describe the
       paths that cross it: flat at 937 ps, ``park_high`` to
       ``u_lane3/u_load.entry[0][94]`` spends 586 ps in the top and about
       210 ps in the lane, and ``result_ready`` (+65 ps flat at 937 ps)
       comes to about -39 ps at 833 ps, while the lane's own run sees
       hundreds of ps to spare on these pins.
     - moderate
     - The top's closure takes these paths with the lanes' real arcs, and
       the flat and boundary checks read them at 833 ps.
     - ``checks-grade-flat`` and ``checks-grade-boundary``
   * - 34
     - A bound of exactly one period with ``-ignore_clock_latency`` does not
       keep the count's bits within one period once clock skew is added: an
       820-ps bit 0 launched 30 ps late and a 10-ps bit 2 read 111 at a
       sample 845 ps after E.
     - moderate
     - The grade bounds the count's 32 bits at 700 ps, leaving 100 ps for
       the core tree's skew and 33 ps for the APB tree's.
     - sign-off timing of ``dqc_top_g1200`` (the count's paths)
   * - 35
     - The top's IR share leaves 0.07 points at the scaled power, and LVT
       and SLVT cells draw 5 to 31% more internal energy than RVT.
     - moderate
     - The grade's drop is measured after the Vt plan, on the routed
       levels.
     - the ir checks of ``dqc_lane_g1200`` and ``dqc_top_g1200``
   * - 36
     - At 833 ps the bench's start-up releases ``rst_n`` 36.5 ns after
       ``presetn`` falls, inside the power-up rule's 40 ns, and its core
       resets fall at one fixed phase of pclk, since 10 ns is 12.0048 core
       periods.
     - moderate
     - Stated among the grade's known limitations; the grade's reset bench
       applies the power-up rule at its limit and core resets at several
       phases.
     - the grade's reset bench
   * - 37
     - The interface derived 45 cycles from the late-edge case, while the
       RTL takes the reset at the second edge; the race that binds is an
       apply acknowledge cut short by the reset, which needs (N - 3)T over
       20 ns, so N of 28 or more.
     - minor
     - The interface's grade section derives the minimum from that race,
       and 40 cycles stand in both grades.
     - ``+test=core_reset`` at 833 ps, and the grade's reset bench
   * - 38
     - Sign-off's frozen check holds pins, pin order and outline, but not
       the bump pads or the keep-out.
     - minor
     - The grade's top takes release 1.1's bumps file as its supply
       sources, and its abstract is compared with release 1.1's in
       outline, pins, keep-out and pads.
     - ``check-grade-views`` (scripts/lef_compare.py) and the frozen check
       of ``dqc_top_g1200``

Release 1.3
-----------

Release 1.3's plan (Crewel-DQC plan, section Release 1.3: ready for a
metal-only change) was first reviewed against the requirements, the locked
limits, the sign-off command's notes on spares and engineering changes, and
release 1.2's figures and flow, and corrected before work began (rows 39 to
43). A second review, by an engineer with no part in release 1.3, then
worked cases through the plan's section, the interface and the locked
limits (rows 44 to 54). It came after trial runs of the engineering-change
stage on the development build, and before any layout of release 1.3 was
committed or signed off; the stage and the plan were changed for the
findings marked fixed.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - Spare flops break the lane's chains, or can never join one: the scan
       stitch takes every cell with a scan input, so a spare scan flop with
       a tied clock sits in a chain that cannot shift, and a plain or
       asynchronous-reset spare has no scan input at all.
     - serious
     - Spare flops are ``SDFHx1``, the scan swap's own type, added after
       the chains by the engineering-change stage, scan enable and scan
       input tied low; no asynchronous-reset spare in the lane.
     - scan shift of every level (``checks-r13-*``); the inventory lists
       each spare flop's type and fails on a lane flop without scan
   * - 40
     - The stage check fails on a database with spares: a spare flop with a
       tied clock is an unclocked register, and its D pin an unconstrained
       endpoint.
     - serious
     - The release 1.3 stage check leaves out unused spares by name, with
       the reason written (``flow/r13/check_stage.tcl``); a spare in use
       is checked like any cell.
     - ``make ci-r13-stage-check``: passes with spares in, fails on a real
       register without a clock, on a spare in use with its clock tied, and
       (the released check) on the spares' tied clocks
   * - 41
     - Spares placed before the tree spend headroom that later stages need:
       the 1.2 GHz lane grew 91 um2 between placement and routing, and
       repair's tie split gives each tied input its own tie cell.
     - serious
     - Spares by an engineering-change stage on the released routed
       databases, so utilization rises by exactly their area; one tie cell
       per cluster and polarity, on ``dont_touch`` nets, counted in the
       area.
     - the utilization check of the inventory on the four routed levels
   * - 42
     - Re-placing the 1.2 GHz top gambles its thinnest margins: hold at FF
       +0.5 ps, VSS drop 1.80% of 1.85%.
     - serious
     - Released cells locked, spares in free sites; ``[frozen]`` keeps
       placement and the clock tree; the stage adds delay cells for a
       stated hold margin of 6 ps at FF.
     - sign-off of ``dqc_top_g1200_r13`` (timing, drop, frozen, and the
       goal on hold slack)
   * - 43
     - The spare mix cannot repair what a metal-only change breaks: no
       delay cell near the port registers, a spine net at the common
       strength breaks 150 ps, an SLVT spare flop breaks the grade's rule
       for registers.
     - serious
     - Every cluster has a delay cell, the top's an x4 buffer too; spare
       flops are LVT or RVT.
     - the spare inventory by type, strength, flavour and place
   * - 44
     - The rule for joining a spare flop left SE on its tie and ignored
       clock domains: a pclk bit near a clk leaf would be a new crossing,
       join a core chain, and capture in shift; a new sink on a port
       register's leaf eats the 6-ps hold margin.
     - serious
     - The plan's rule: clock to a leaf of the register's own clock, one
       new sink per leaf with 15 ps of slew in hand, never a port
       register's leaf; SE to ``scan_en``; SI and QN into a chain of the
       same clock. Open: the inventory does not yet list each cluster's
       candidate leaves and chains.
     - plan text; open for the inventory
   * - 45
     - The metal-only path was never exercised: at 0x02 both legs of the
       read-back multiplexers agree, so equivalence says nothing of the
       select, and ``base_layers`` had never been run.
     - serious
     - A trial change sets revision 0xFD in the metal layers alone on a
       copy of the 1.067 GHz top; the frozen check holds its base layers,
       the inventory reads 0xFD, and the locked bench must fail on it.
     - ``make check-r13-metal-change`` (runs/release-1.3.rst)
   * - 46
     - Lane clusters had no delay cell, yet a used spare flop brings a new
       scan hop, the lane's worst hold class (8.6 ps at an SI pin).
     - serious
     - ``HB1xp67`` in every cluster, the lanes' too.
     - the inventory; fixed
   * - 47
     - A spare ``ICGx1`` drives six to eight flops under 75 ps and delays
       them 15 to 22 ps at FF, so it cannot gate existing flops.
     - minor
     - The plan says so: a gated enable on existing flops is a term on
       their own gate's enable, the spare gate is for spare flops.
     - plan text
   * - 48
     - RVT spare logic in the 1.2 GHz grade is 15 to 18 ps slower per gate
       than LVT, and a threshold swap is not metal-only.
     - minor
     - The 1.2 GHz grade's spare logic is LVT; the plan states that a
       threshold swap is a base-layer change.
     - the inventory's flavours; fixed
   * - 49
     - A changed compare wider than one bit needs several clusters: the
       1.2 GHz lane has 10.
     - minor
     - The plan states the scope of one cluster. The count follows the
       lane's 53%, which leaves no room for more.
     - plan text
   * - 50
     - Nothing held the 6-ps hold margin at sign-off, and the delay cell's
       setup cost was understated.
     - minor
     - A goal on the worst hold slack (at least 6 ps) in
       ``dqc_top_g1200_r13``; the stage takes only pins with 45 ps of setup
       slack, where the router times the cell at some 33 ps, and sign-off
       times every path again.
     - sign-off of ``dqc_top_g1200_r13`` (goals, slack)
   * - 51
     - "Signed-off paths stand" is not true: the router moves released
       nets beside the new ones (131 in the 1.067 GHz lane), and release
       1.1's ECO raised a trunk net's slew by 5 ps this way.
     - minor
     - The plan says so; ``[frozen]`` keeps ``clock_tree`` too, and every
       path is timed again at sign-off, the clock slew at every tree pin by
       the own check.
     - frozen and slack of the four configurations, ``checks-r13-*``
   * - 52
     - A used spare cannot be told from an unused one: the stage check left
       out every spare, and the scan trace only notes off-chain flops.
     - minor
     - The stage check leaves out only spares whose inputs sit on the tie
       nets and whose outputs drive nothing. Open: the scan trace still
       notes rather than fails on a functional flop off every chain.
     - ``make ci-r13-stage-check``; open for the scan trace
   * - 53
     - A grid cluster landed against the keep-out, where the spine is
       narrowest.
     - minor
     - Grid points move along the row to 2 um clear of blockages and
       macros.
     - the pictures in runs/release-1.3.rst; fixed
   * - 54
     - The revision bits can be set only in the lowest layers, and ``ID``
       does not tell the grades apart.
     - note
     - Stated in the plan and the integration notes.
     - plan text

Release 1.4
-----------

Release 1.4's plan (Crewel-DQC plan, section Release 1.4: OVERRUN in the
metal layers) carried three corrections from a review of the change before
work began (rows 55 to 57). An engineer with no part in release 1.4 then
worked cases through the plan's section, the interface and the locked
limits, with nothing run (rows 58 to 72). That review came after the logic
difference had been derived from both netlists, and before any database
was edited; the plan, the interface and the stage were changed for the
findings marked fixed.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - OVERRUN without an interrupt is never seen by the handler that causes
       it: the handler reads ``EVENT`` (0x1), writes the next target, the
       count passes it while REACHED is 1, the handler writes 0x1 and
       ``apb_irq`` falls, and firmware waits for ever.
     - serious
     - OVERRUN holds ``apb_irq`` high under ``IRQ_ENABLE[10]``, as REACHED
       does, taken as it stands after each edge.
     - the bench copy's case of this sequence (``apb_irq`` stays high, the
       next read returns 0x2), on RTL and netlists of both tops
   * - 56
     - Benches that would fail on release 1.4: the 1.2 GHz grade's
       core-reset bench checks ``ID`` against 0x44514302, and the main bench
       fails any ``EVENT`` read with bits 31:1 set.
     - serious
     - Release 1.4's patch edits copies of both benches, which the
       configurations name; the released benches stay as they are.
     - sign-off bench and extra bench of both release 1.4 tops; the locked
       bench on release 1.4's RTL fails on ``ID`` and the new bit alone
   * - 57
     - The new flop is a port register (its D depends on
       ``apb_pwdata[1:0]``, ``apb_psel``, ``apb_penable``, ``apb_paddr``),
       timed for hold from a 0-ns input delay, and a late leaf takes its
       hold.
     - serious
     - Its clock pin goes to REACHED's leaf, with 15 ps of slew in hand;
       hold at FF is checked with the scan enable free on its D and SI, the
       read-back, the interrupt and the scan hop.
     - the stage's report; sign-off timing of both modes at FF and the
       hold goal of ``dqc_top_g1200_r14``; the scan shift check
   * - 58
     - A read of ``EVENT`` could clear OVERRUN if the clear took the
       completing access and ``apb_pwdata[1]`` without ``apb_pwrite``.
     - serious
     - Not a fault of the change: the clear takes the registered write
       decode of ``EVENT``, which holds ``apb_pwrite``; the plan now says
       so, and the script's reference is built from registers and ports.
     - sign-off ``rtl`` and ``equiv`` of both tops; the script's own
       simulation
   * - 59
     - REACHED's leaf clocks port registers, which release 1.3's rule
       forbids for a new sink.
     - moderate
     - The exception and its reason are in the plan; the stage times the
       whole design's hold after the edit.
     - the stage's report (arrival against REACHED's, hold of every
       endpoint)
   * - 60
     - The stage checked hold only on the new endpoints, though the router
       moves released nets beside the changed ones.
     - moderate
     - Every endpoint below the margin and more than 0.5 ps below its hold
       at the start (release 1.3's parasitics) joins the repair list.
     - the stage's report; sign-off timing
   * - 61
     - The grades' hold margins rest on different bases, and the limits
       hold no hold goal.
     - moderate
     - The plan derives both: 9 ps at 1.2 GHz keeps the configuration's
       6-ps goal, 5 ps at 1.067 GHz keeps its only bar, zero.
     - sign-off timing and goal of both tops
   * - 62
     - A buffer from another cluster does not shorten the driver's wire,
       and released nets that gain a branch were never slew-checked.
     - moderate
     - Every net the change touched is checked; an over-limit one keeps
       its released loads and hands the new ones to a buffer of the
       cluster nearest its driver.
     - the stage's report; sign-off slew
   * - 63
     - ``ID`` would stay 0x02 in the RTL while the layout reads 0x03.
     - moderate
     - Not a fault: the patch sets the revision wrapper's value to 0x03.
     - sign-off ``rtl`` and ``equiv``; the benches' ``ID`` read
   * - 64
     - The plan does not say how equivalence matches the spare flop to the
       RTL's register.
     - moderate
     - The spare keeps its name (a new name would fail ``base_layers``),
       stores OVERRUN true, and equivalence matches registers by function.
     - sign-off ``equiv`` and ``rtl`` of both tops
   * - 65
     - No hand-off views were listed for release 1.4.
     - moderate
     - Each top's netlist, SPEF, timing views, LEF and GDS are built, the
       LEF compared with release 1.3's and the views read back.
     - ``check-r14-views`` of both grades
   * - 66
     - Without bench cases for OVERRUN its mutants would survive.
     - moderate
     - The bench copy models OVERRUN and has its own cases.
     - sign-off mutants of both tops
   * - 67
     - Firmware for revision 2, writing 0x1 whatever it read, leaves
       ``apb_irq`` high for ever after an overrun.
     - moderate
     - The interface states the handler rule (write back the bits read)
       and keys it to ``ID[7:0]``; so do the integration notes.
     - interface and integration text
   * - 68
     - "Unless the edge clears REACHED" reads against set-wins for a reach
       and a write of 0x1 at one edge.
     - minor
     - Reworded: unless a write of 1 to bit 0 completes at that edge.
     - the interface's table of requests that meet; the bench copy's case
   * - 69
     - Chain 34's new length must reach the scan checks, and the mapper
       could take the inverter the scan hop needs.
     - minor
     - The flop's cluster gives its first inverter to the hop before
       mapping; the scan shift check traces the chains from the netlist.
     - scan shift of both release 1.4 tops
   * - 70
     - Nothing happens when the leaf lacks 15 ps of slew in hand, and the
       75-ps clock limit is not a sign-off bar.
     - minor
     - The stage fails before saving when it does; the clock slew check
       runs on both tops.
     - the stage; ``checks-r14-top`` of both grades
   * - 71
     - The mask comparison's method was not defined.
     - minor
     - Cells and layers compared exactly, hierarchically; no fill is laid
       again, since no cell moves.
     - ``check-r14-masks`` and its trial with one cell moved
   * - 72
     - The fallback has no early signs and no configuration.
     - minor
     - The plan names the first signs (the script's report, the leaf's
       slew) and the fallback's frozen table.
     - plan text

Release 1.4.1
-------------

Release 1.4.1's plan (Crewel-DQC plan, section Release 1.4.1: the same
change in six masks) carried two corrections from a review of the change
before work began (rows 73 and 74). An engineer with no part in release
1.4.1, given the requirements, the plan, the interface and the locked
limits, then worked cases through the section, with nothing run (rows 75
to 84). That review came after the stage had been written and run on the
development build, and before the clean run that signs the release off;
the plan, the interface notes, the stage and its checks were changed for
the findings marked fixed.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 73
     - M1 under sign-off's frozen ``layers`` fails on every new V1 via: the
       check files a VIA12 under M1, V1 and M2, so the new VIA12s on the
       spares and the tie-high cell, and the one gone from the tie-low
       cell, read as M1 changes although their landings lie inside the
       pins.
     - serious
     - ``layers`` holds M5 to M9 and V4 to V8; M1 is held by the mask
       comparison of drawn geometry, which fails on any M1 difference.
     - frozen check of both release 1.4.1 tops (14 items, 0 changes);
       ``check-r141-masks`` of both grades (M1 equal); the comparison's
       trials with a moved cell and a moved M5 wire
   * - 74
     - A router that routes a touched net again redraws it whole, on M2 to
       M4, so released nets that the change joins or cuts (the pclk leaf,
       ``scan_en``, REACHED's output, the tie nets, the revision bit) lose
       their M5 to M7 wiring, and the leaf's port registers see another
       clock arrival.
     - serious
     - Only the new branches are routed, on their own, and merged into
       release 1.3's DEF; the dead branches are cut out; every other shape
       keeps its name. The stage fails on any other difference.
     - the stage's net-by-net comparison, and its trial with ``net9123``
       drawn whole (``check-r141-stage-trial``); sign-off's ``layers`` and
       ``nets_rerouted`` goal; the leaf arrivals before and after
   * - 75
     - The plan read as if the dead branch were found before the join, so
       a two-pin net that is both cut and joined (``_17016_`` at 1.2 GHz,
       the revision bit) would lose all its wire.
     - serious
     - Fixed in the text: the join is picked first, among segments still
       reached from the remaining pins, and held while the dead branch is
       found. The stage already worked so.
     - the route plan report (``_17016_`` joins its M3 at 3.8 um and keeps
       its wire to the driver); the branch tool's tests
   * - 76
     - A dead stub kept on M5 could float if both its legs on M2 to M4 were
       cut.
     - moderate
     - The upper wire is held like a pin, so the leg from the live part up
       to it stays. The stage's comparison now also fails any changed net
       whose wiring does not join its pins in one piece.
     - ``branches.py check`` on both tops; its test with a net left in two
       pieces
   * - 77
     - Hold was judged only on the change's endpoints; the leaf's port
       registers and the released nets beside the new wire were not.
     - moderate
     - The stage now reads hold at FF over every endpoint, with release
       1.3's parasitics and with its own, and fails on any endpoint under
       the grade's margin that the change made more than 0.5 ps worse.
     - the stage at both grades (worst hold at FF unchanged, 13.0 and
       8.9 ps); sign-off's hold and the 1.2 GHz goal
   * - 78
     - The integration notes did not say which mask set to order, and
       ``ID`` cannot tell release 1.4 from 1.4.1.
     - serious
     - Fixed: order release 1.4.1's six masks on release 1.3's base and M1,
       withdraw release 1.4's set, use 1.4.1's views; the mask set ordered
       is the record of which release is on the chip.
     - Crewel-DQC integration notes, Release 1.4.1
   * - 79
     - The mask comparison does not show where the six free layers change,
       and compares no labels.
     - moderate
     - ``check-r141-masks`` now fails unless every changed layer changes
       only inside the change's window. Labels make no mask and stay
       uncompared (listed in the release notes); ``--hold`` covers every
       datatype of a held layer; the lanes are release 1.3's by digest.
     - ``branches.py inside`` on both tops and its test; ``check-kept13``
   * - 80
     - The stage's comparison might miss power nets, connectivity and via
       definitions.
     - moderate
     - It now also fails if anything outside the signal nets (cells, fill,
       pins, tracks, supply wiring, via definitions) differs from release
       1.3's, line for line, and checks each changed net is one piece.
     - the branch tool's tests, one for each kind of fault
   * - 81
     - The ``nets_rerouted`` goal is a count, and a count cannot tell an
       outside net from an uncounted change net.
     - minor
     - The stage's comparison fails on any net outside the change by name;
       the goal caps the count at the change's own (31 and 38), listed net
       by net in the route plan.
     - the stage's comparison; the goal at sign-off
   * - 82
     - The text said that the revision cells make M1 a changed mask in any
       case, and did not say how revision bit 0 is drawn.
     - minor
     - Fixed: bit 0 is one of the edits, drawn as a VIA12 and a branch from
       the tie-high cell, with the tie-low cell's VIA12 cut out; release
       1.4's Masks text corrected.
     - sign-off's ``equiv`` and ``rtl`` (``ID`` as the RTL gives it);
       ``check-r141-masks`` (M1 equal)
   * - 83
     - Slew repair is planned before routing, and "needs none" was argued
       for one net only.
     - minor
     - The stage checks slew at SS on every pin of every net of the change
       and fails above 150 ps; one repair is planned at 1.2 GHz from that
       check's first run.
     - the stage at both grades
   * - 84
     - Free tracks are counted per net, so two branches through one box
       count the same ones, and the window's shape was unclear.
     - minor
     - Stated in the plan: the window is one box around all the change's
       pins and joins; the counts are per net, and the merged layout's
       check shows that the branches fitted.
     - plan text; the stage's rule check

Release 2.0
-----------

Release 2.0's plan (Crewel-DQC plan, section Release 2.0: the block in a
second floorplan) carried six corrections from a review of the derivative
before work began (rows 85 to 90). The plan and the locked limits were
corrected for each, row 88 aside, which gives its reason. An engineer with
no part in release 2.0, given the requirements, the plan, the interface and
the locked limits, then worked cases through the section before the first
placement of either level (rows 91 to 96). Only the lane's floorplan and
power grid had been run. The reviewer also ran a scratch floorplan of both
outlines with the real memories and a stand-in lane, which showed row 91.
The plan and the floorplan scripts were changed for every finding.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 85
     - Spares placed after the tree and before routing push the lane past
       53%. The first lane's route repair and final stage added 414 cells,
       and a 369-row lane has 8 um2 less core than the first lane, so a
       lane filled to 52.98% after the tree ends at 53.2 to 53.5%.
     - serious
     - Spares are added to each routed level by release 1.3's
       engineering-change stage, with the routed cells locked, so that
       utilization rises by exactly their area on the final lane.
     - the spare inventory's utilization on the final lane (at most 53%),
       in ``make signoff``
   * - 86
     - Lanes placed on the row grid at a pitch of 99.63 + 12 um have
       origins 0.002 to 0.040 um off the top's M4 and M6 tracks, where the
       tech LEF allows right-way wires on grid only, so every lane pin is
       off-track (the first lane's memory pins 0.012 um off-track gave 286
       on-grid markers).
     - serious
     - Lane y origins on a 0.192-um grid (4.032 + 111.552 r um), which
       gives channels of 11.922 um and a die 442.53 um tall.
     - the floorplan check that every lane pin lies on a top track of its
       layer; the top's detailed route without on-grid or pin-access
       markers
   * - 87
     - A vertical pin edge puts the spine rows further from the lane clock
       pin than the first top's half micron, and a lane clock pin on M4
       would count as clock wire off the trunk layers.
     - minor
     - The lane clock pin is on M6, the spine rows come within 0.5 um of
       the lane edge, and the net into the pin is kept to M6 and M7.
     - the top's trunk report at 100%
   * - 88
     - The lane's limits bound only its area, so a lane of another shape
       passes lane sign-off and fails only the top's width goal.
     - minor
     - Not locked, since the slot binds at the top and the lane's share
       depends on the spine and channels. The plan states the lane
       outline, and the project's floorplan check holds the lane to it.
     - the top's die width and height goals; ``check_floorplan.py
       lane_vspine``
   * - 89
     - The top's area goal never binds, since the slot (162,504 um2) is
       smaller than the goal of 163,200 um2.
     - minor
     - The area goal is dropped, and the slot's width and height goals
       bind.
     - ``signoff validate`` on the top's limits
   * - 90
     - The lane's rows were misstated: 369 row heights are the die, and the
       core holds 361 rows, which leaves about 12 um beyond the 84-um
       tables after their halos.
     - minor
     - The plan states the die and the core rows once, and allows an odd
       row count, since the east column is mirrored in x only.
     - the lane floorplan's log; ``check_floorplan.py lane_vspine``
   * - 91
     - The top's core started at 4.05 um, on the row grid, so lanes 0 and 4
       at y = 4.032 um stood 0.018 um outside it and the macro placer
       refused them. The width was given as 364.98 um and as 6,759 sites
       (364.986 um), and at 364.98 um the core ends short of the east
       lanes.
     - serious
     - The core starts at 3.78 um, the row line below the south lanes, and
       the die is 364.986 x 442.53 um.
     - the top floorplan stage, which places all eight lanes exactly;
       ``check_floorplan.py top_vspine``
   * - 92
     - With the clock pin in the lane's top stretch, row 3's lane clock pins
       stood 203 to 216 um from the root, not 170 um, and the argument
       that the top's 300 ps fits had no basis.
     - minor
     - ``clk`` stands at the top of the lower stretch (lane y = 50.384 um),
       so the eight pins are at most 168 um from the root.
     - the top's clock tree report and the flat insertion and skew check
   * - 93
     - Loads and results together left only 2 to 4 free slots in the
       M6-only stretch below the clear one.
     - minor
     - Results move to the upper stretch with the control pins (160 pins
       in 198 slots); loads and ``clk`` keep the lower one (134 in 261).
       The pitch is every second track, and the floorplan fails if a group
       does not fit.
     - the lane floorplan's log; ``check_floorplan.py lane_vspine``
   * - 94
     - A lane's scan pins stand at the north end of its pin edge, so the
       plan's channels made rows 1 to 3 run about 90 um along the spine, and
       row 2's through a keep-out passage.
     - minor
     - Row 0 by the south channel, row 1 and the top's chains and
       ``scan_en`` by the middle one, rows 2 and 3 by the north one.
     - the top floorplan script; the congestion report beside the keep-out
   * - 95
     - The APB port registers stand at the west edge, at least 138 um from
       the spine, so clusters along the spine alone could not keep every
       control register within 20 um, and the APB block had no stated
       place.
     - minor
     - The APB block stands with its ports at the west end of the middle
       channel. The control share of the clusters goes to the control
       registers wherever they stand, and the Gray count joins the passage
       count.
     - the spare inventory of the routed top, which fails above 20 um
   * - 96
     - ``clk`` at y = 221.175 um lay on no M6 track, and the top's M7 pins
       had no clearance rule to the M7 straps.
     - minor
     - ``clk`` stands on the M6 track at y = 221.200 um. The top's M7 pins
       lie at the die edge, outside the core where the straps end, and the
       router's check covers the wires into them.
     - the top floorplan's log; the top's detailed route without markers
