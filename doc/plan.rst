Crewel-DQC plan
===============

Crewel-DQC computes the DEEP-ALI quotient of a STARK proof, one extension-field
value for each row of the low-degree extension (LDE). It sits between the NTT
cluster, whose DMA streams the LDE columns into it, and the Merkle-hash
engines, which take one result per row. We build it in ASAP7 at 1.067 GHz and
sign it off at the long-life grade, which covers ten years of continuous
service at high junction temperature.

The block has two levels. Eight copies of the hardened lane partition
``dqc_lane`` (``u_lane0`` to ``u_lane7``) do the arithmetic, each on its own
range of rows. The top level ``dqc_top`` holds the APB registers, the load
distributor, the result merge and the clock and reset logic. What is seen at
the ports and registers is specified in Crewel-DQC interface. This document
gives the structure behind it, the floorplan, the clocking and power, and the
budgets, and derives the main sizes.

Function
--------

For one row at point x, with column values f_j(x), weights w_jk, opening
constants C_k and inverse denominators inv_k = 1/(x - z_k), a lane computes::

    Q(x) = sum over k of ( sum over pairs (j, k) of w_jk · f_j(x) - C_k ) · inv_k

There are K offsets (1 to 4, for z, z·g and so on), C columns (1 to 256) and
P column-offset pairs (1 to 256). A pair multiplies one base value by one
extension weight, which is four base products. The firmware computes the
inverse denominators from geometric sequences over the coset and streams them
in with the columns.

Our sizing workload has K = 2 (z and z·g), 96 trace columns opened at both
offsets and 16 composition-polynomial segments opened at z. That gives C = 112
and P = 2 · 96 + 16 = 208, and we use it for the throughput and power figures
below.

Arithmetic
----------

Values are BabyBear elements, p = 2^31 - 2^27 + 1 = 0x78000001. The
extension is F_p[x]/(x^4 - 11), so an extension element is four 31-bit
coordinates (124 bits) and x^4 folds back as 11. Inputs need not be canonical.
Any 31-bit value is accepted and the result is always canonical.

We do not reduce inside a sum. Products accumulate unreduced and are reduced
once, at the end of the row. Registers of 72 bits were budgeted, but no sum
can reach 2^70, so the accumulators are 70 bits wide and the two top bits,
which could never be set, are left out. The bounds that make
this safe are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Reason
   * - One pair product
     - below 2^62
     - both factors are below 2^31
   * - Sum in one pair accumulator
     - below 2^70
     - at most 256 products, and 256 · 2^62 = 2^70
   * - One row-end product
     - below 2^62
     - the difference is brought below p and inv_k is below 2^31
   * - Row-end sum in one coordinate
     - below 2^70
     - at most 4 offsets · 34 · 2^62 = 136 · 2^62
   * - Accumulator width
     - 70 bits
     - every sum above is below 2^70

The 34 comes from the extension product with the x^4 = 11 fold. For
d = (d0, d1, d2, d3) times v = (v0, v1, v2, v3), coordinate 0 of the product is
d0·v0 + 11·(d1·v3 + d2·v2 + d3·v1), one product at weight 1 and three at
weight 11, so it collects 1 + 3 · 11 = 34 units of 2^62. Coordinates 1, 2 and 3
collect 24, 14 and 4. Coordinate 0 is the worst case, and with four offsets its
sum stays below 136 · 2^62, well under 2^70.

Lane
----

The lane is a single pipeline that walks the weight table once per row and
reads the matching column word for each pair. The sizing parameter is
``MULTIPLIERS`` (M), the number of 31x31 base-field multipliers per lane. It
is planned at 2 and may be 1, 2 or 4 (see `Sizing`_). The stages below are for
M = 2.

1. Load. Half-beats from the distributor enter a four-entry FIFO of 128 bits.
   A column half-beat holds two column words, which are written one per cycle
   into the column buffer being filled. An inverse, weight or constant
   half-beat holds one entry. The FIFO is needed because a single-port 256x64
   buffer takes one 64-bit word per cycle and a column beat carries four.
2. Read. A pair counter addresses the weight table. A column counter, which
   advances after each pair with the last-pair bit (bit 126) set, addresses
   the column buffer in use.
3. Crossbar. The registered memory outputs are steered to the multipliers.
   Multiplier m takes weight coordinate m in the first cycle of a pair and
   coordinate m + 2 in the second, with the even or odd row's half of the
   column word.
4. Multiply, in two pipeline stages.
5. Accumulate. Each multiplier adds its product to one of its eight
   accumulators (four offsets by two coordinates). The read, the 8-way select,
   the 70-bit add and the write-back take one cycle, so consecutive products
   into the same accumulator need no bypass.
6. Row end. Per offset, the four sums are reduced modulo p, C_k is
   subtracted, and the difference is multiplied by inv_k on the same
   multipliers (16 products, 8 cycles). The products collect unreduced in four
   70-bit result accumulators with the x^4 = 11 fold, and one final reduction
   gives the row's result.
7. Result. A four-entry result FIFO feeds the lane's result port.

A row thus takes 2P cycles of pairs and 8K cycles of row end at M = 2, and
both counts scale as 2/M. The pipeline fill and the row end's tail overlap the
next row's pairs wherever the multipliers are free. This matters because the
throughput goal leaves only 21 cycles a row for everything beyond the ideal at
M = 2, and 10 at M = 4.

A row pair starts only when its 2K inverse entries and its C column words are
stored. This is the same condition on which the distributor queues it, so
a queued row pair can always run. Both rows of the pair (even, then odd) are
computed from the same buffer before it is released, while the other buffer
fills.

.. list-table:: Lane memories and registers
   :header-rows: 1

   * - Store
     - Instance
     - Kind
     - Content
   * - Column buffers A and B
     - ``u_colbuf0``, ``u_colbuf1``
     - fakeram_256x64, 16.72 x 42 um
     - One row pair each, in ping-pong. Word address = column. Bits 30:0
       hold the even row's value and bits 62:32 the odd row's.
   * - Weight table
     - ``u_weights``
     - fakeram_256x128, 16.72 x 84 um
     - One entry per pair, in pair order. Bits 123:0 hold the weight, 125:124
       the offset index and bit 126 the last-pair mark.
   * - Inverse-denominator ring
     - ``u_invden``
     - fakeram_256x128, 16.72 x 84 um
     - 2K entries per row pair, written ahead of use and read at row end
       (row-end reads win over load writes). It holds 32 row pairs at K = 4.
   * - Opening constants
     - registers
     - 4 x 124 bits behind a clock gate
     - C_0 to C_3, loaded by broadcast
   * - Pair accumulators
     - registers
     - 16 x 70 bits
     - one per offset and coordinate
   * - Result accumulators
     - registers
     - 4 x 70 bits
     - one per coordinate of the row's result
   * - Load and result FIFOs
     - registers
     - 4 x 128 bits each
     - half-beats in, results out

All macro pins lie on the macro's left edge on M4. Each memory sits behind a
wrapper (``dqc_sram_256x64``, ``dqc_sram_256x128``), and so do the clock gates
(``dqc_clock_gate`` around ICGx1) and synchronizers (``dqc_sync``,
``dqc_reset_sync``). The kit's behavioural memory model ORs write data into
the old word, so we simulate with our own model of both macros, which replaces
the word and returns unknown data after a cycle without an access.

The lane has a ``flush`` input. A flush discards a partly loaded row pair
(inverse entries or column words of a row pair that is not complete), with a
``stat_error`` pulse if anything was discarded, and restarts the weight and
constant tables at entry 0. ``stat_idle`` is a register that reads 1 when the
lane holds no complete row pair, no result and no buffered half-beat. A partly
loaded row pair does not count. The top gives ``flush`` only while
``stat_idle`` is 1 and no half-beat is offered, and changes ``cfg_*`` only in
the cycle after a flush. Without these two signals the top could neither see
that a lane had finished its complete work nor drop a partial row pair at an
apply, and a stale pair could start in the lane outside the order queue.

Top
---

Load distributor
~~~~~~~~~~~~~~~~

The load port is registered at the west edge by an input slice with a
registered ``load_ready`` (a skid buffer, because the port's input delay is
420 ps). Beats then travel east along the spine through a four-stage chain,
one stage for each column of lanes. Each stage has a pass register and one
parking register for each of its two lanes, so a beat for a busy lane waits in
its parking register while beats for other lanes pass. A lane takes a parked
beat as two 128-bit half-beats, bits 127:0 first. A broadcast beat moves on
from a stage only when every enabled lane of that stage has taken it into its
parking register. Disabled lanes get nothing.

The stream interleaves the lanes beat by beat (see `Load budget and
throughput`_), so several lanes absorb data at once and the port stays busy
while one lane is full.

West-end checks and the order queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the west end each beat is checked before it enters the chain. A beat for
a disabled lane, or one whose broadcast bit does not match its target, is
dropped with its ``ERROR`` bit. For each lane the west end counts the inverse
beats and column beats of the current row pair. A column beat that arrives
before the row pair's K inverse beats, or an inverse beat that arrives after
them and before the last column beat, is dropped with the lane's PROTOCOL
bit.

When a lane's counts are complete, the row pair is complete. The west end
pushes the lane number into the order queue, a register FIFO, and adds 2 to a
count of results outstanding. The merge subtracts 1 for each result it takes
from a lane. When the order queue is full the load port stalls rather than
overflow.

Setup runs and applies
~~~~~~~~~~~~~~~~~~~~~~

A setup run begins with the first weight or constant beat after a row beat, a
reset or an apply. That beat waits at the west end until every row pair
already pushed has had both results taken from its lane, including row pairs
whose beats are still in the chain, until the chain and its parking registers
are empty, and until every enabled lane's ``stat_idle`` is 1. The west end
then pulses ``flush`` to the lanes and clears its own counts. Later beats of
the same run pass without waiting. Rows in flight therefore never see the new
tables, and the order queue cannot hold a row pair that a flush has discarded.

For example, lane 3 may complete its last row pair at the port while its last
column beats are still on their way along the chain, and the next job's first
weight beat arrives behind them. The count of results outstanding is still at
least 2, so the weight beat waits until lane 3 has computed both rows and the
merge has taken them. Had the flush come at once, it would have discarded a
row pair that the order queue still named, and the merge would have waited for
lane 3 forever.

An apply waits for the same condition, flushes the lanes, loads ``cfg_*`` and
the lane enables from its shadow register and acknowledges. ``load_ready`` is
low while an apply is pending in the core.

Result merge
~~~~~~~~~~~~

Results leave in the order in which their row pairs were completed at the
load port, two per row pair with the even row first. The merge is a
west-to-east chain of four slot stages, one per lane column, followed by an
output register with a skid buffer at the east edge (the port's output delay
is 470 ps). A slot enters at the west end with the lane number at the head of
the order queue. The stage of that lane's column fills it from the lane's
result port, and the slot moves east. Slots never pass each other, so order is
kept. Only 128 data bits and a few control bits run along the spine, and a
lane that has no more rows blocks nobody, because slots exist only for row
pairs that were pushed.

APB registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``pclk`` domain (fields and access outcomes in
Crewel-DQC interface, section Registers). Configuration reaches the core by a
four-phase request and acknowledge handshake. The APB side refuses writes to
``CTRL`` and ``CONFIG`` while BUSY, so the data is stable while the request is
up, and the core copies it into a shadow register in the first cycle in which
it sees the synchronized request. What an APB reset does to the registers
afterwards cannot change what is applied.

The core returns its busy level (apply pending or acknowledging) and its
acknowledge level through synchronizers that reset to busy on ``presetn``.
The APB side accepts a new apply only when both read low. Without this, an
APB reset during an apply could let the core's acknowledge of the old apply
be taken for a new one, applying the old configuration while STATUS reported
the new.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - Apply request
     - pclk to clk
     - level, two-stage synchronizer
   * - CONFIG and LANE_EN
     - pclk to clk
     - held stable while the request is up, copied once
   * - Busy and acknowledge
     - clk to pclk
     - levels, synchronizers that reset to busy
   * - Error events
     - clk to pclk
     - one request and acknowledge pair per ``ERROR`` bit. An event during a
       handshake is held and sent again after it
   * - ``RESULTS`` count
     - clk to pclk
     - 32-bit Gray count, synchronized
   * - STATUS bits
     - clk to pclk
     - levels, synchronized (up to five pclk cycles of lag)
   * - Core reset (release 1.1)
     - clk to pclk
     - level from the core's reset synchronizer, two-stage synchronizer that
       resets to "in reset" together with the count's synchronizer; it holds
       off the results-reached compare while the count may read wrong
   * - ``rst_n``, ``presetn``
     - asynchronous to own clock
     - reset synchronizers, assertion and release both synchronized

Each crossing path is bounded by a ``set_max_delay`` of one ``clk`` period
(937 ps) that ignores clock latency, with hold cut at the synchronizer input
only. The bound keeps the bits of the Gray count within one source period of
each other, and it is far shorter than the two cycles that the request takes
through its synchronizer.

Reset pipeline
~~~~~~~~~~~~~~

Each reset enters its own synchronizer (``dqc_reset_sync``), which
synchronizes assertion as well as release, so the handshake outputs change
only on their own clock edge. In the first cycle in which the synchronized core
reset is low, the registered ``load_ready`` and ``result_valid`` fall. The
logic behind them resets one cycle later. The lane reset then runs along the
spine through one register stage per lane column, and a reset-done level
returns from the far end. ``load_ready`` rises only after reset-done, so the
top accepts no beat while a lane is still in reset. ``presetn`` works the
same way, with the registered ``apb_pready`` falling first.

We synchronize assertion because a ready output forced low directly by the
reset would change at an arbitrary time, inside the setup window of the
neighbour's flops, which keep running. Each reset's minimum length and its
latencies are given in Crewel-DQC interface, section Resets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 937 ps (1.0672 GHz)
     - 10 ns
     - lanes, distributor, merge, core side of the crossings
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers, APB side of the crossings

The core clock is one sixth of the 6.4 Gb/s HBM3 pin rate, rounded down to a
whole picosecond. The two clocks are asynchronous. ``rst_n`` resets the core
domain and ``presetn`` the APB domain, and each domain runs on while the other
is reset. Flops reset synchronously or have no reset, because no ASAP7
scan flop has an asynchronous reset. Wide data registers have no reset.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en``
is 1 and both clocks run at 100 MHz.

Scan
----

The design is full scan, with chains stitched by location after global
placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top scan bits
     - Flops per chain (estimate)
   * - Lane
     - 4 per lane, 32 in all
     - lane L on bits 4L+3 to 4L
     - about 1,200
   * - Top, core domain
     - 2
     - 32 and 33
     - about 2,100
   * - Top, APB domain
     - 1
     - 34
     - a few hundred

A chain stays inside one lane or inside one clock domain of the top, so no
lockup latch is needed. Clock gates take ``scan_en`` on their test-enable pin,
so gated registers shift. Reset synchronizer flops are left off the chains,
and no chain ends on the first stage of a synchronizer. ASAP7 scan flops have
only an inverted output, so the data inverts from flop to flop along a chain.
A shift simulation pushes a pattern through each chain.

Load budget and throughput
--------------------------

A lane writes one column word per cycle, so a column beat costs it four
cycles and an inverse beat (two entries) costs two. In the workload a row pair
is ceil(112/4) = 28 column beats and K = 2 inverse beats, which is
28 · 4 + 2 · 2 = 116 lane cycles. Against 864 cycles of computing at M = 2,
loading is hidden behind the other buffer's rows with room to spare. At the
port, eight lanes need 8 · 30 = 240 beats per row pair time.

.. list-table:: Workload (P = 208, C = 112, K = 2, eight lanes)
   :header-rows: 1

   * - Figure
     - M = 2
     - M = 4
   * - Cycles per pair
     - 2
     - 1
   * - Row-end cycles per offset
     - 8
     - 4
   * - Ideal row, 2P + 8K scaled by 2/M
     - 432
     - 216
   * - Goal for ``row_cycles``
     - 453
     - 226
   * - Row pair time
     - 864
     - 432
   * - Lane load cycles per row pair
     - 116
     - 116
   * - Port beats per row pair time
     - 240
     - 240
   * - Share of the load port
     - 0.28
     - 0.56
   * - Load bandwidth at 32 bytes a beat
     - 9.5 GB/s
     - 19.0 GB/s

The throughput goal is ``row_cycles`` x M at most 907, where ``row_cycles``
is the steady-state cycles per row per lane that the testbench's workload run
prints. The ideal product is 864 at any M, so the goal allows 5% over it.

In general, at M = 4 a row pair takes 2P + 8K cycles and eight lanes need
8 · (ceil(C/4) + K) beats, which is about 2C + 8K. Since P is at least C, the
share is at most 1, and it is exactly 1 whenever each column is opened at a
single offset (P = C, a multiple of 4), whatever K is. Very small jobs, where
the rounding up to whole beats dominates, need more than the port (P = C =
K = 1 at M = 4 needs 16 beats in the ideal 10 cycles). Such jobs run at the port's rate,
correctly but below the lanes' ideal. At M = 2 each share is half as large,
so no job fills the port. The largest share is then 0.8, at P = C = K = 1.

These shares are of a port that takes a beat in every cycle, over the ideal
row pair time. The input slice can do that, but the lanes' credits limit it.
Each lane has one parking register, and the west end holds one credit for it,
which it spends on a beat and gets back once the lane has taken both halves.
Lane L therefore takes at most one beat in 5 + 2 · (L mod 4) cycles, one in 5
for lanes 0 and 4 and one in 11 for lanes 3 and 7, and a broadcast beat waits
for the credits of every enabled lane. Eight lanes fed beat by beat in turn
take 8 beats in 11 cycles (0.73 of the port), and broadcast beats with all
eight lanes enabled go at one in 11 cycles. At M = 4 a job whose share is
above 0.73 runs at that rate instead, so P = C = 112 with K = 2 (share 1)
takes 330 cycles a row pair against the lane's 256, while the workload's 0.56
is not held. At M = 2 no job is held, because a row pair takes a lane more
than 11 cycles for each of its beats.

Sizing
------

``MULTIPLIERS`` moves the lane's size more than anything else, and the cycle
counts scale as 2/M. We set it after the first synthesis, to the value (1, 2
or 4) whose lane comes nearest 26,000 cells. The throughput goal holds at any
M, because it is stated as ``row_cycles`` x M. The lane outline is then set
from the placed cell area of the first trial at 53% utilization and held at
RTL freeze.

The first synthesis of the lane at M = 2 (commit 8dd326c) gave 19,964 cells,
against 16,339 at M = 1 and 26,704 at M = 4. Placement adds scan, taps and
repair buffers, about a fifth more, so M = 2 placed at 23,677 cells and
M = 4 at 32,662. The 26,000 of the estimate is a placed figure, so we set
``MULTIPLIERS`` to 2. The routed lane holds about 24,600 cells, and the
workload gives ``row_cycles`` 440 (``row_cycles`` x M = 880, goal 907). The top
synthesized to 15,887 cells with the lanes as black boxes. The lane outline
was fixed at a core of 97.52 x 152.28 um (die 99.684 x 154.44 um), and the
top die at 442.53 x 365.04 um (1.21:1). The trial runs are recorded in the
run record on lane sizing.

Top size
--------

The estimate of 14,000 cells for the top counted the logic alone. The top
synthesizes to about 15,950 cells with the lanes as black boxes, and the
layout adds buffers on the long wires between the spine and the lanes' pins,
port buffers, the clock trees and hold cells. On the routed top of the
clean-checkout ``make signoff`` of commit 149ab5a (its step ``top-size``,
which runs scripts/cell_breakdown.py and scripts/hold_origins.tcl) the cells
come from:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
   * - Synthesis (kept through repair)
     - 15,886
   * - Buffers on long wires, from timing-driven global placement
     - 4,211
   * - Slew and load buffers
     - 1,264
   * - Hold cells
     - 1,275
   * - Port buffers
     - 488
   * - Clock tree
     - 225
   * - Other repair cells
     - 79
   * - Placed cells
     - 23,428

The distributor and the merge sit in the spine and reach every lane's pin
edge, so most of the growth is buffering on those long nets, from placement
and from slew repair. Of the hold cells, 946 sit on paths from an input port
to a top register. The port budgets count from the mean clock arrival at the
registers (Timing and grade, below), so a minimum input delay of 0 ps arrives
ahead of the late, derated clock of the register at the port, and the worst
such path missed hold by 62 ps before the clock-tree stage's hold repair. The
planned top size is therefore about 23,500 cells as placed.

Release 1.1's functional ECO adds 627 cells and removes 161 (runs/eco-1.1.rst),
so its top holds 23,894 cells as placed, within the locked ceiling of 28,000.

RTL freeze
----------

The RTL was frozen at commit a05dd69, after the first full pass through
routing and sign-off at both levels called for no RTL change. From then on an
RTL change needs a reason from a report, a review or a failing test, and the
function checks, coverage included, run in CI on every landing.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core
area, as the sign-off's utilisation_pct counts it, measured on the final lane
layout.

Lane
~~~~

The lane's four macros stand in two columns along its west and east edges.
Each column is a weight or inverse table (84 um) with a column buffer (42 um)
at the spine end, where the load data enters, and is 126 um tall. The west
column is mirrored (MY) and the east column is unrotated (R0), so all macro
pins face the centre. The datapath fills the central strip, with the
multipliers at mid-height and the accumulators and row-end logic between them
and the spine edge. The lane routes on M1 to M6, with its clock trunks on M5
and M6.

.. list-table:: Lane sizes
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Macro area
     - 4,213 um2
     - 2 · 16.72 · 84 + 2 · 16.72 · 42
   * - Cell area
     - about 3,700 um2
     - 26,000 cells, to be replaced by the first placed trial
   * - Core area at 53%
     - about 14,930 um2
     - (3,700 + 4,213) / 0.53
   * - Outline
     - 98 x 153 um
     - the area at the lane aspect that gives the top 1.2:1 (below)
   * - Utilization
     - 52.8%
     - 7,913 / 14,994
   * - Rows beyond the macro columns
     - 27 um
     - 153 - 126, full-width rows that carry taps
   * - Central strip
     - 64.6 um
     - 98 - 2 · 16.72
   * - Signal pins
     - 294
     - the lane ports of Crewel-DQC interface, clock included
   * - Pin stretch left clear
     - x from 52 to 82 um
     - the keep-out's span (276 to 306 um) less column 2's origin (224 um)

The outline follows from two conditions. The core area is about 15,000 um2,
and four lane widths plus 44 um must be 1.2 times two lane heights plus 56 um
(see the top's sizes below). That gives w = 0.6 h + 5.8, and with w · h =
14,930 the lane is 153 um tall and 98 um wide. The 27 um of rows beyond the
126-um macro columns are what remains.

All signal pins stand on the spine-facing edge (the lane's north edge) on M5
and M3. The stretch from x = 52 to 82 um is left clear on all lanes, because
in lanes 2 and 6 it faces the keep-out, where the spine is narrowest. That
leaves 68 um of edge for 294 pins, about 0.23 um a pin on two layers, against
track pitches of 48 nm on M5 and 36 nm on M3. The macros obstruct M1 to M4,
so M3 pins stand only over the central strip and M5 pins may also stand over
the macro columns.

Top
~~~

The top is about 436 x 362 um. Four lane columns stand in two rows on a
horizontal spine 48 um tall. Lanes 0 to 3 form the north row and lanes 4 to 7
the south row, west to east, so column c holds lanes c and c + 4. The north
row is mirrored (MX) so that all lane pins face the spine. The spine holds
the top's logic, the distributor and merge chains and the clock trunk. The top
routes on M1 to M7 with clock trunks on M6 and M7, and M8 and M9 carry power
only. APB and scan wires cross the lanes on M7.

.. list-table:: Top sizes
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Width
     - 436 um
     - 4 + 4 · 98 + 3 · 12 + 4 (die edges, lanes, channels)
   * - Height
     - 362 um
     - 4 + 153 + 48 + 153 + 4 (die edges, lanes, spine)
   * - Aspect
     - 1.20:1
     - 436 / 362 = 1.204
   * - Column origins
     - x = 4, 114, 224, 334 um
     - 4 + 110 c
   * - Rows
     - south y 4 to 157 um, north y 205 to 358 um
     - spine from y = 157 to 205 um
   * - Keep-out
     - x 276 to 306 um, y 166 to 196 um
     - 30 x 30 um centred at (291, 181), a third of the width from the east
       edge (436 - 436/3 = 290.7)
   * - Gaps beside the keep-out
     - 9 um above and below
     - (48 - 30) / 2

The keep-out is reserved through M7 for the chip's aging and thermal monitor.
No cell, wire or via of the block on M1 to M7 lies inside it. Both chains pass
it above and below, where the two 9-um gaps hold about 463 usable M4 and M6
tracks for about 423 through wires. This is why no lane pin faces it.
On the built die of 442.53 x 365.04 um the same rules put the keep-out at
x 280 to 310 um and y 167.52 to 197.52 um, and ``clk`` at x = 221.264 um
(Crewel-DQC integration notes).

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West, at the spine
     - ``load_*``
     - 264
   * - East, at the spine
     - ``result_*``
     - 130
   * - North
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``, and ``clk`` in the middle
       channel
     - 86
   * - South
     - ``scan_*``
     - 71

Each top port is registered next to its edge.

Clock tree
----------

The core clock enters on the north edge in the middle channel (x = 218 um,
the die's centre line). It runs 181 um down M7 to the spine centre and is
then balanced along the spine on M6 to the eight lane clock pins and the top's
registers. With the entry on the centre line, no lane clock pin is more than
214 um east or west of it along the spine. Inside a lane the tree runs on M5
and M6 from its clock pin on the spine edge.

.. list-table:: Clock budget at SS with aging
   :header-rows: 1

   * - Item
     - Budget
   * - Port to the lane clock pins (top)
     - 300 ps
   * - Lane clock pin to lane registers
     - 250 ps
   * - Insertion to a lane register
     - 550 ps
   * - Limit on insertion
     - 595 ps
   * - Margin
     - 45 ps
   * - Skew across both levels
     - 100 ps
   * - Clock transition, every corner
     - 75 ps

The top's own registers are balanced to the lanes' registers, about 550 ps
from the port, so the 100 ps of skew holds across both levels. We share it as
50 ps inside a lane, 25 ps between the eight lane clock pins, and 25 ps
between the top's registers and the lanes' mean. A report on each level's
routed database gives the share of clock wire above the leaf buffers that lies
on that level's trunk layers, which must be all of it outside pin access.

Power grid and IR drop
----------------------

The lane's grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its power pins. The top adds M1 and M2 rails in the spine and channels, M7
straps over everything (which reach the lanes' M6 pins), and M8 and M9 for
power only. Power enters from the chip's bump array. Each rail has bumps on
a 50-um square grid, which puts about 60 bumps on each rail over the die
(157,800 um2 / 2,500 um2 = 63 sites), and the VDD and VSS grids are offset by
half a pitch in both directions. Each bump lands on M9 as a 16-um pad, which
the IR run takes as its source.

The drops of the two levels add, so the limit of 2.5% per rail is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (TT)
   * - Lane, from its M6 pins to its cells
     - 0.8%
     - 5.6 mV
   * - Top, from the bumps to the lane pins
     - 1.7%
     - 11.9 mV
   * - Sum
     - 2.5%
     - 17.5 mV

Each 256x64 macro draws 3 mW and each 256x128 macro 5 mW, so the SRAMs alone
draw 16 mW per lane. That is 1.07 W/mm2 over a lane and 0.81 W/mm2 over the
die. The kit reads 1.3% of drop at 1.6 W/mm2 with bumps 50 um apart on each
rail and sources under 16-um pads. Scaling that case, the top's share holds up
to about 2.1 W/mm2, which is about 31 mW per lane in all, so the lane's logic
may draw about 15 mW beside its SRAMs. These are estimates. An early static IR
run of each level confirms the split with the real power.

Timing and grade
----------------

Timing closes at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V, 0 C)
for hold, with 5% OCV and uncertainty of 28 ps for setup and 8 ps for hold.
The long-life grade is a build-time script on the installed kit that only adds
derates and tightens limits. It changes no Liberty table.

.. list-table:: Derates (late, early)
   :header-rows: 1

   * - Corner
     - Data cells
     - Clock cells
     - Nets
     - SRAM macros
   * - SS
     - 1.113, 0.95
     - 1.113, 0.95
     - 1.05, 0.95
     - 1.166, 0.90
   * - TT
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.10, 0.90
   * - FF
     - 1.05, 0.95
     - 1.0815, 0.9215
     - 1.05, 0.95
     - 1.10, 0.90

The reasons for each figure are these:

- 1.05 and 0.95 are the 5% OCV on all cells and nets.
- SS late is 1.05 · 1.06 = 1.113, the 6% aging on all cell delays at SS on
  top of OCV. The early figure stays at 0.95 because it stands for fresh
  silicon, so both fresh and aged parts are timed.
- FF clock cells carry a further 3% each way (1.05 · 1.03 = 1.0815 and
  0.95 · 0.97 = 0.9215), because clock buffers that age unequally skew the
  tree, which binds hold at FF.
- The SRAMs have a typical view only, so they take 10% each way at every
  corner, and 1.10 · 1.06 = 1.166 late at SS with aging. Figures on SRAM paths
  are estimates.

The maximum transition is 150 ps on data nets and 75 ps on clock nets. SLVT
cells are at most 25% of each level's cells, and LVT is free.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``load_*``
     - west
     - 0 to 420 ps
     - 0 to 420 ps (``load_ready``)
   * - ``result_*``
     - east
     - 0 to 470 ps (``result_ready``)
     - 0 to 470 ps
   * - ``apb_*``
     - north
     - 0 to 4.0 ns
     - 0 to 4.0 ns

Each interface's figure binds both directions of its handshake. The delays
count from the mean clock arrival at the port registers. Each port is driven
by BUFx4_ASAP7_75t_R and loaded with 10 fF. The lane's ports are internal
paths of the top, from top registers next to the lane edge and back, and the
lane's own constraints budget them from that.

Verification
------------

A Python model of Crewel-DQC interface is the reference, and it writes a
known-answer stream for the testbench. The self-checking top-level testbench
is written from the same document and checks each result against its own
computation. Its workload run prints ``FIGURE row_cycles`` and ``FIGURE
multipliers`` and gives the activity for power. Crewel-DQC design review lists
the run that covers each hazard of this plan.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - Cells (planned)
     - 26,000
     - 14,000 logic, about 23,500 as placed
   * - Flops (estimate)
     - 4,800
     - 4,500
   * - SRAMs
     - 4 (4,213 um2)
     - none
   * - Outline
     - 98 x 153 um
     - 436 x 362 um
   * - Utilization
     - 53% with macros
     - spine only
   * - Clock insertion at SS
     - 250 ps
     - 300 ps to lane pins
   * - Clock skew
     - 50 ps
     - 50 ps (lane pins and top registers)
   * - IR drop
     - 0.8%
     - 1.7%
   * - Signal layers
     - M1 to M6
     - M1 to M7
   * - Scan chains
     - 4
     - 2 core, 1 APB

The 1.2 GHz grade
-----------------

The chip has a variant whose HBM runs at 7.2 Gb/s a pin, and its core clock,
a sixth of that, is 1.2 GHz (833 ps). Crewel-DQC is built for it as a second
grade beside the 1.067 GHz one, with release 1.1's function and bench, in the
same slot of the chip. The long-life grade (corners, derates and aging), the
slew limits, the uncertainty, the port budgets, the clock insertion and skew
limits, the SLVT share, the APB and scan clocks, the layers, the clock trunks
and the keep-out are the 1.067 GHz grade's. Levels, instances, clocks, modes
and port prefixes keep their names; the sign-off configurations are
``dqc_lane_g1200`` and ``dqc_top_g1200``.

.. list-table:: What the grade changes
   :header-rows: 1

   * - Item
     - 1.067 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period
     - 937 ps
     - 833 ps
   * - Bound on every crossing (``set_max_delay``)
     - 937 ps
     - 833 ps
   * - Lane ports, the top's part each way
     - 200 ps (the lane keeps 737 ps)
     - 200 ps (the lane keeps 633 ps)
   * - Static IR drop, lane and top
     - 0.8%, 1.7%
     - 0.65%, 1.85%
   * - Memory power, 256x64 and 256x128
     - 3 and 5 mW
     - 3.375 and 5.625 mW
   * - Core reset minimum
     - 40 clk cycles (37.5 ns)
     - 40 clk cycles (33.3 ns)
   * - Results between two pclk samples
     - twelve at most
     - fourteen at most
   * - Top outline, pins, pin order, bumps, keep-out
     - 442.53 x 365.04 um
     - release 1.1's, unchanged
   * - Lane outline
     - 99.684 x 154.44 um
     - at most release 1.1's

Unchanged from the 1.067 GHz grade: ``load_*`` 420 ps and ``result_*`` 470 ps
each way, APB 4.0 ns, the 28 and 8 ps of uncertainty, 150 ps on data nets and
75 ps at every pin of the clock tree, insertion at most 595 ps and skew at
most 100 ps across both levels, SLVT at most 25% of each level's cells, lane
utilization 53%, row cycles x M at most 907, and scan at 100 MHz.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The port budgets are the neighbours' clock-to-output, wire and skew, which
do not shrink with the period, so every port path loses the whole 104 ps.
A top input leaves 833 - 28 - 420 = 385 ps for the input buffer and the wire
to its register at the edge, and a top output 833 - 28 - 470 = 335 ps from
its register. The lane's ports keep the 200 ps that the top takes at each
side (its register's clock to output or setup, a buffer and the short wire
across the spine edge, and up to 100 ps of skew between the levels), so a
lane port path has 633 - 28 = 605 ps.

Release 1.1 closes at 937 ps with LVT and RVT cells alone, with +30.9 ps at
the lane, +45.0 ps at the top and +26.0 ps flat. At 833 ps these are about
73, 59 and 78 ps short. A timing probe of release 1.1's placed lane under
the grade's clock read -50.2 ps at SS (ideal clocks, placement parasitics),
at a register of the second multiplier array, with 4,145 of its 25,536
cells on paths that miss and 6,507 within 20 ps of missing. The lane lost
about 25 ps between placement and the final layout at 937 ps (clock skew,
routed wires), which gives the 73 ps.

The places expected to bind are those of the first plan: the multiplier
arrays, the accumulator update (an 8-way select and a 72-bit add in one
cycle), the weight and column-value fanout into the accumulator bank, the
memories' read paths (a typical view, derated 1.166 late at SS), the port
paths, and at the top the load bus to the eight lanes around the keep-out.

Vt plan
~~~~~~~

ASAP7's three flavours share each cell's footprint and pins, so a cell
changes its threshold without moving, without area and, on a routed level,
without a new wire. Release 1.1's lane has 72% RVT cells (17,437 of 24,088)
and its top 90%, and no SLVT. The grade closes in this order, each step only
as far as the paths ask:

1. LVT, which is free: at placement every cell on a setup path with less
   than 80 ps of slack becomes LVT, and after the clock tree every cell with
   less than 60 ps.
2. SLVT on the cones that still miss, worst slack first: every gate on a
   path with less than 30 ps of slack at placement (20 ps after the lane's
   tree, 15 ps after the top's), up to 22% of the level's cells at
   placement and 24% after the tree. The last point of the 25% stays free,
   since hold and repair cells add to the count.
3. Registers and the drivers of memory inputs become LVT at most. Each also
   launches short paths, and SLVT there would cost more hold cells than the
   lane has room for (Crewel-DQC design review, row 31).
4. On the routed level, misses left over go to LVT and then SLVT by the
   same rule, and the drivers of nets over the slew limit to SLVT, with no
   new wire. Cells with less than 30 ps of hold slack keep their flavour.
5. Placement and tree changes that the worst paths call for, and only then
   an RTL change, with the path report that asks for it.

The lane's footprint is fixed: 53% utilization leaves about 74 um2 of cell
area, some 200 flops or 900 small buffers, so an added pipeline register on
the accumulators (about 400 um2) would not fit. For the same reason the
grade's lane is release 1.1's netlist: synthesized at 833 ps it came out
198 um2 larger, over 53% before the tree and hold cells, and the Vt plan
gains the time at no area (runs/g1200-trials.rst). SLVT and LVT make short
paths faster too, and hold at FF, with its 3% clock derate, asks for more
delay cells; these come out of the same 74 um2.

The clock trees are built as in release 1.1, for 50 ps of slew at the tree
builder's estimate, which keeps 25 ps of margin at SS below the 75-ps limit
for the routed wires.

Constraints and flow of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is release 1.1 with one patch of its own on top. Its build makes a
copy of release 1.0's sources in its build folder, applies release 1.1's
patch and then the grade's, and runs the same make and scripts in that copy.
The grade's patch changes:

- the core period to 833 ps in both levels' functional SDC and design
  descriptions, and the bound of every ``set_max_delay`` crossing to 833 ps;
- the lane's netlist, which is release 1.1's;
- the threshold flavours: SLVT is loaded beside LVT and RVT, barred to
  synthesis and to the repairs, and given only by the Vt plan;
- the Vt plan at each level after the placement repair and after the clock
  tree, and the Vt ECO ahead of the top's last repair round, each of which
  reports the share;
- fill of all three flavours, since each gap takes its neighbours' implant;
- the top's signal pins, which are given the shapes of release 1.1's;
- a bound of 700 ps on the result count's 32 synchronizer inputs
  (Crewel-DQC design review, row 34).

Everything else (floorplans, scan, clock trees, power grids, the ECO
rounds, views and own checks) is release 1.1's flow. The top's outline,
bumps and keep-out come from the same floorplan script as release 1.1's,
and its pins from release 1.0's floorplan, which release 1.1 kept.
Sign-off's frozen check compares outline, pins and pin order with release
1.1's routed top, and the abstract comparison adds the keep-out and pads.

Both grades from one tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's build stays as it was: its sources, scripts and targets are
unchanged, and its lane and top still rebuild to the digests of release
1.1's files (kept in the run records). The grade has its own targets and
build folder. One make run builds release 1.1 and the grade, and signs off
both levels of each.

Release 1.3: ready for a metal-only change
------------------------------------------

Before the base layers of either grade go to the chip, both levels get what
a later change in the metal layers alone needs: clusters of spare cells,
and a revision byte in ``ID`` that such a change can set. Function and
bench stay release 1.1's, and ``ID`` still reads 0x44514302. The four
configurations are ``dqc_lane_r13`` and ``dqc_top_r13`` (1.067 GHz) and
``dqc_lane_g1200_r13`` and ``dqc_top_g1200_r13`` (1.2 GHz), each under its
grade's locked limits.

The spares and the revision cells are added by an engineering-change stage
on each grade's released routed layout (release 1.0's lane and release
1.1's top, release 1.2's lane and top). The released cells are locked, the
new cells go into free sites with the fill giving way, only the new nets are
routed, and the fill is laid again. Utilization rises by exactly the new
cells' area, and sign-off's frozen check holds placement, the clock tree,
pins, pin order and outline to the release. The router does move some
released nets beside the new ones (128 in the 1.067 GHz lane, 226 at its
top), so the
signed-off paths are timed again rather than taken as they were. A
placement from scratch with spares was not an option: the 1.2 GHz lane grew
by 91 um2 between placement and routing, and its 30 um2 of headroom would
have gone before the tree (design review, rows 17 and 18).

Spare mix
~~~~~~~~~

A metal-only release in this design is most likely to add a register bit
and its read-back, add a term to a status or interrupt condition, change a
compare or a count, or gate an enable, and each such change brings its own
hold and slew repair. Each cluster holds the cells for one such change:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - For
   * - ``SDFHx1`` (LVT in the 1.2 GHz grade, RVT in the 1.067 GHz grade)
     - 2
     - a register bit; the scan swap's own type, so a used one can join its chain
   * - ``ICGx1``, same flavour
     - 1
     - a gated enable
   * - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term in a condition
   * - ``INVx1``
     - 2
     - polarity
   * - ``AO22x1``
     - 1
     - a two-input multiplexer, which the kit has only in this form
   * - ``XOR2x2``
     - 1
     - a compare or a count bit
   * - ``BUFx2``
     - 1
     - a long net
   * - ``HB1xp67``
     - 1
     - the hold repair's delay cell, for the new scan hop or data path
   * - ``BUFx4`` (top only)
     - 1
     - a new spine net, which meets 150 ps only with an x4 class driver
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's inputs

The strengths are those that the design uses most (x1 logic, XOR2 at x2).
The flops and the clock gate take the grade's register flavour, never SLVT.
The logic is RVT in the 1.067 GHz grade and LVT in the 1.2 GHz grade, whose
paths lean on LVT and whose lane has less than half its cells RVT: an RVT
XOR2 is some 15 ps slower at SS, and a metal-only change cannot swap a
threshold, since the implant is a base layer. The lane holds no
asynchronous-reset flop, since no scan flop of the kit has that reset. A
lane cluster is 15 cells and 1.997 um2, a top cluster 16 cells and
2.100 um2.

Every flop input (D, SI, SE and the clock) and every clock-gate input sits
on the cluster's tie-low net, and every logic input on its tie-high net,
one tie cell per cluster and polarity. Outputs stay open. Spare cells and
tie nets are ``dont_touch``, so repair neither splits a tie net nor sizes a
spare, and the flops stay off the clock tree and off the scan chains until
a change uses them.

Count and places
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Utilization
   * - 1.067 GHz lane
     - 37
     - 555
     - 73.9 um2
     - 52.47% to 52.97%
   * - 1.2 GHz lane
     - 10
     - 150
     - 20.0 um2
     - 52.84% to 52.97%
   * - Either top
     - 24
     - 384
     - 50.4 um2
     - 1.6% of the top's cells

A lane takes as many clusters as fit under 52.98% with the tie cells
counted, so its 53% stays. A top takes 24, about 1.6% of its cells.

Part of the clusters (60%) goes to the control registers, each in turn to
the register farthest from every cluster so far, which bounds the distance
from any control register to its nearest cluster. The rest lie on an even
grid over the lane's strip between its memories, or along the top's spine.
Control registers are those of the row sequencer, the row end and the
result queue in the lane, and of the APB block, the core control, the order
queue, the load check and the result port at the top. The clusters are
therefore densest where these sit: around the APB registers in the top's
north channel and along the spine, and around the sequencer and the result
queue in the lane, sparsest among the multiplier arrays. Every control
register must have a cluster within 15 um in the lane and 20 um at the
top. The inventory of release 1.3 reads at most 5.3 and 13.7 um in the
1.067 and 1.2 GHz lanes, and 14.2 and 16.8 um at the tops.

Revision cells
~~~~~~~~~~~~~~

``ID[7:0]`` comes from eight revision cells in a wrapper
(``u_revision``) beside the APB registers: for each bit a tie-high and a
tie-low cell side by side in one row, with the bit's net joined to the one
that gives revision 0x02. A later revision moves a bit's pin connection to
the neighbour cell, a change of a short stub in the lowest metal layers.

In the RTL the wrapper feeds the APB block, whose read-back takes the low
byte from it. On the released tops the stage edits the same change in: each
of the read data registers ``apb_prdata[7:0]`` gets a multiplexer in front
of its data pin, which takes the revision bit while an access to ``ID`` is
captured (``apb_psel`` high, not the completing cycle, word address 0) and
the released cone otherwise. Eight gates decode that access from the
buffered ports and the ``apb_pready`` register. The released cone, which
still holds the folded constant, is masked rather than removed, so no
released cell goes. Synthesis keeps all sixteen cells and their nets, and
sign-off's equivalence check sees a constant, as before.

Hold at FF on the 1.2 GHz top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 met hold at FF by 0.5 ps, on the path from ``result_ready`` into
``u_result_port.result_data[90]``. The same netlist laid out with a
different thread count met it by 6.3 ps, so the layout alone moves this
path by about 6 ps, and a metal-only change that reroutes its neighbours
could lose it. Release 1.3 therefore states a hold margin of 6 ps at FF at
sign-off for the 1.2 GHz top, which its sign-off configuration holds as a
goal on the worst hold slack.

The router reads this path 2.7 ps kinder than sign-off (3.2 against
0.5 ps), so the stage aims at 9 ps by the router's own timing. It adds a
delay cell on the worst hold path of each endpoint below that, in front of
the input pin with the most setup slack, and only where that pin has 45 ps.
On these paths the delay cell costs some 33 ps at SS by the router's timing
(its Liberty tables give 39 to 53 ps at larger loads), and sign-off times
every path again. The endpoint's own data
pin rarely serves, because the port registers' long paths end there too:
``result_data[90]`` has 29.8 ps of setup slack at its data pin and 50.5 ps
at the multiplexer input that the hold path enters. The 1.067 GHz top
keeps release 1.1's margin of 5 ps, which its release already meets.

The top's VSS drop (1.80% of 1.85% in release 1.2) is not expected to move:
the spares do not switch and the delay cells are few.

What a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every metal and via layer, and nothing else: no cell is added, removed,
moved or resized, fill included, and no threshold is swapped. Its sign-off
holds ``base_layers`` in ``[frozen]`` against the release that it changes.
The spare inventory of each routed level (``make checks-r13-lane`` and
``checks-r13-top``) lists the spares by type, strength, flavour and place,
and the nearest control registers, so that a change is planned against
what is there.

A change that uses a spare flop joins it to its register's own domain:

- its clock pin to a leaf net of that register's clock and gate, one new
  sink per leaf, on a leaf with 15 ps of slew in hand at SS and never on a
  leaf that clocks port registers, whose hold has the least room;
- its SE pin (and a used clock gate's SE) to ``scan_en``, and its SI and
  QN into a chain of the same clock, since a chain never changes clock;
- its D to the new logic, with the cluster's delay cell where the new hop
  misses hold.

A used spare is then checked like any other cell: the stage check leaves
out only spares whose inputs all sit on the tie nets and whose outputs
drive nothing.

The clusters set the size of such a change. A cluster serves one register
bit with its read-back, a one- or two-term change to a condition, or a
one-bit compare or count stage; a wider compare (eight bits take some
fifteen gates) needs several clusters, which lie 3 to 15 um apart near the
control registers. The spare clock gate drives at most six to eight flops
under the 75-ps clock slew limit and delays them by 15 to 22 ps at FF, so
a gated enable on existing flops is better made as an added term on their
own clock gate's enable, and the spare gate kept for spare flops.

The revision cells are set in the lowest layers, so a change confined to
the upper metals that also sets the revision remakes those masks too.
``ID`` does not tell the grades apart: both read 0x44514302.

Both releases from one tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.1 and 1.2 still rebuild exactly, and their lane, top and view
files are compared with their digests (``make check-kept`` and
``check-kept12``), since release 1.3 starts from them. Release 1.3's own
patch, which adds the revision wrapper, is applied after release 1.1's
patch, and in the 1.2 GHz grade after the grade's, to a copy of the
sources in each grade's build folder. Each layout stage runs with the
thread count that made its released layout (6 for the lanes and the
1.2 GHz top, 4 for the 1.067 GHz top and the views of that grade), and the
release 1.3 stages with 4, whatever ``THREADS`` says, so that a
development build and a clean build give the same layout.

Release 1.4: OVERRUN in the metal layers
----------------------------------------

Release 1.4 adds ``EVENT[1]`` OVERRUN and sets ``ID`` to 0x44514303, on
release 1.3's routed top of each grade, in the metal and via layers alone.
OVERRUN is set when a target is reached while REACHED is 1 and that edge
does not clear REACHED, is cleared by writing 1 to bit 1, and holds
``apb_irq`` under ``IRQ_ENABLE[10]`` as REACHED does (Crewel-DQC interface,
Results reached). The lanes are release 1.3's, and every target of each
grade stands, the 1.2 GHz top's hold goal of 6 ps at FF included. The
configurations are ``dqc_top_r14`` and ``dqc_top_g1200_r14``, with
``[frozen]`` keeping ``base_layers``, pins, pin order and outline against
release 1.3's routed top and nothing under ``except``.

The RTL change is release 1.4's patch, applied after release 1.3's in each
grade's copy. In the results event, with ``clear_reached`` and
``clear_overrun`` the completing write of ``EVENT`` with bit 0 or bit 1::

    overrun_next = hit & reached & !clear_reached | overrun & !clear_overrun

and the register clears on the APB reset. The read-back of ``EVENT`` gains
bit 1, and the interrupt register's next state gains
``overrun_next & irq_enable_next[10]``.

The logic difference
~~~~~~~~~~~~~~~~~~~~

The two grades' tops were synthesized apart, so the difference is derived
from each netlist's own nets rather than written once. A script
(``flow/r14/difference.py``) simulates release 1.3's netlist on 4,096
random vectors, with the upper address bits biased low so that the register
decodes are exercised, and finds each net that the change reads by its
function of the registers and ports:

- the reach condition, as the net in REACHED's next-state cone that does
  not depend on REACHED and with which that next state is
  ``rst_n & (reach | keep)``;
- ``keep`` (REACHED held, not cleared at this edge), the APB reset, a
  completing access, ``apb_pwdata[1]``, a captured access and the decode of
  ``EVENT``'s word address, each in whichever polarity the netlist has, and
  the copy whose driver lies nearest the register;
- the registered write decode of ``EVENT`` (``write_event``, which holds
  ``apb_pwrite``), from its register's QN, so that a read of ``EVENT``
  never clears OVERRUN whatever ``apb_pwdata`` holds;
- the next states of the interrupt register, of ``IRQ_ENABLE[10]`` and of
  the read-back register ``apb_prdata[1]`` at their D pins.

Neither netlist has the clear of OVERRUN or the captured access to
``EVENT`` as a net of its own, so both are built from the nets above. The
script then maps the new logic onto spare gates, nearest cluster first,
with NAND and NOR also taken from AOI21 and OAI21 with one input on a tie
net, and an inverter wherever two inputs differ in polarity. The flop's
cluster gives its first inverter to the scan hop before anything else is
mapped. The script simulates the mapped logic against the reference next
states of OVERRUN, the interrupt and the read-back, built from the
registers and ports rather than from the nets it found, and fails before
any edit when a net is missing or the spares run out. Sign-off's ``rtl``
and ``equiv`` checks then compare the changed netlist with the patched RTL
and its synthesis.

.. list-table:: The change at each grade (the script's reports)
   :header-rows: 1

   * - Item
     - 1.067 GHz top
     - 1.2 GHz top
   * - Reach condition, keep, APB reset
     - complements, complements, complement
     - complements, complements, true
   * - Spare flop
     - ``spare_11_sdf0``, 4.8 um from REACHED
     - ``spare_11_sdf0``, 7.3 um from REACHED
   * - Spare gates (without the flop)
     - 12 in clusters 11 and 17, and cluster 18's x4 buffer for slew
     - 16 in clusters 11, 13, 17 and 20
   * - Clock leaf, slew in hand at SS
     - ``eco_clknet_leaf_0_pclk``, 49.6 ps
     - ``clknet_leaf_4_pclk``, 41.1 ps
   * - Hold and slew repair
     - ``write_event``'s QN (177 ps with its new branch) hands that branch
       to ``spare_18_strong``; no delay cell
     - none needed

The flop and its scan hop
~~~~~~~~~~~~~~~~~~~~~~~~~

The new flop's D depends on ``apb_pwdata[1:0]``, ``apb_psel``,
``apb_penable`` and ``apb_paddr``, so it is a port register, and its hold
is timed from a 0-ns input delay at the mean pclk arrival. Its clock pin
goes to REACHED's own pclk leaf, whose arrival is REACHED's. This departs
from release 1.3's rule that a new sink never goes on a leaf that clocks
port registers, on purpose: the new flop is itself a port register that
reads beside REACHED, and any other leaf would arrive later and take the
difference off its hold. The stage fails unless the leaf keeps 15 ps of
slew in hand at SS with the new sink, and it reports the flop's arrival
against REACHED's. The extra sink delays the leaf by a fraction of a
picosecond, which the stage's hold check over the whole design sees. Its SE pin goes to REACHED's ``scan_en``
net. In the APB chain (bit 34) it follows REACHED, and its QN reaches the
next flop through the cluster's first inverter, so chain 34 grows from 245
to 246 flops and keeps its polarity: a bit shifted in comes out as before,
one shift later.

Timing, hold and slew
~~~~~~~~~~~~~~~~~~~~~

pclk has a 10-ns period, so setup on the new paths has nanoseconds to
spare, and hold at FF and slew are what the change can break. After the
edits the stage routes only the changed nets, extracts, and checks hold
at FF on the new flop's D and SI, on the read-back and interrupt registers
and on the scan hop, with the scan enable left free so that the shift
paths are timed too, against the grade's margin (9 ps at 1.2 GHz, 5 ps at
1.067 GHz, as release 1.3's stage). The router reads hold about 3 ps
kinder than sign-off, so 9 ps keeps the 1.2 GHz top's goal of 6 ps, and
5 ps keeps the 1.067 GHz top above zero, its only bar. Every other
endpoint of the design that falls below the margin and more than 0.5 ps
below its hold at the start (release 1.3's own parasitics) joins the list,
since the router moves released nets beside the changed ones. An endpoint
short of the margin gets a spare delay cell of the nearest cluster in front
of its pin, and the stage fails if its setup slack has less than 45 ps of
room. Every net that the change touched, released ones included, is
checked against the 150-ps slew limit; one over it keeps its released loads
and hands the new ones to a spare buffer of the cluster nearest its driver
(the strong ``BUFx4`` where the cluster has one). Each round routes the
changed nets again, and the stage fails if any cell moved, changed or
appeared.

Masks
~~~~~

A comparison of each GDS layer with release 1.3's (``make
check-r14-masks``) lists the layers that changed, that is the masks to
remake, and fails if a base layer changed. At both grades the list is V1
to V6 and M2 to M7, since the router reroutes released nets beside the
changed ones on every layer it uses. (The first comparison, of each cell's
shape and via lists, also listed M1 for the landings of new V1 vias; by
drawn geometry M1 is unchanged, as release 1.4.1 found.)

If the change cannot be made in a grade's metal layers after three
attempts that each fix a different cause, that grade's result stays on the
pending list with what stops it, and a base-layer change is planned
instead: the new flop and its gates placed by a normal engineering-change
stage, as release 1.1's were, under a configuration of its own whose
``[frozen]`` keeps placement, pins, pin order and outline but not the
base layers. The difference script's report (nets found, spares taken)
and the leaf's slew are the first signs, and both come before any edit.

Release 1.4.1: the same change in six masks
-------------------------------------------

Release 1.4.1 makes release 1.4's change again, on release 1.3's routed
top of each grade, and replaces release 1.4's mask set before that one is
ordered. Function, ``ID`` 0x44514303, the patch, the benches and the
interface are release 1.4's; only the layout differs. Release 1.4 stays
buildable and signed off as it is, and its tops, views and reference
netlists are proved by their digests (``runs/release-1.4.sha256``).

Why release 1.4 took twelve masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 listed M1, V1 to V6 and M2 to M7 as changed, for 34 changed
nets at 1.067 GHz and 38 at 1.2 GHz. Two causes lay behind it. The router
was given every changed net to route, and it rerouted 44 and 4 released
nets beside them to make room, on every layer up to M7 (sign-off counted
78 and 42 nets rerouted). It also joined new pins to released nets wherever
their wiring was nearest, which was often on M5 to M7. The old layer
comparison then read each cell's shape and via lists, so a new V1 via
counted as an M1 change. Compared by drawn geometry (below), release 1.4's
true list is V1 to V6 and M2 to M7, twelve masks at both grades, and M1 is
unchanged.

Mask budget
~~~~~~~~~~~

The change's wiring, new and removed, lies on M2, M3 and M4 and on V1, V2
and V3. M1, M5 to M9 and V4 to V8, with their fill, stay as release 1.3
drew them. The configurations ``dqc_top_r141`` and ``dqc_top_g1200_r141``
hold that with sign-off's frozen check: ``base_layers``, pins, pin order
and outline, and ``layers`` = M5 to M9 and V4 to V8, against release 1.3's
routed top of the grade, with nothing under ``except``. M1 is not under
``layers``, because that check files a via under every layer it spans, so
each new VIA12 would read as an M1 change although its M1 landing lies
inside the cell's pin. The project's mask comparison holds M1 instead, and
fails on any difference there. A goal on ``nets_rerouted`` holds every net
outside the change as it was: at most 31 nets at 1.067 GHz and 38 at
1.2 GHz, the change's own (the new nets and the released nets that it
joins or cuts).

How the stage works
~~~~~~~~~~~~~~~~~~~

The stage (``flow/r141.mk``) runs on release 1.3's routed top in five steps.

1. Release 1.4's edit list (``flow/r14/difference.py``'s output for the
   grade) is applied to the netlist, with no routing. The edit script
   (``flow/r141/edit.tcl``) writes the edited design and a list of every
   pin that each edit cut from a net or joined to one, with its shapes.
2. The route plan (``flow/r141/branches.py plan``) reads release 1.3's DEF
   and that list. For each released net that gains a pin, it first picks
   the place to join: the segment on M2 to M4 nearest the new pin, among
   those that do not touch a cut pin and are still reached from the net's
   remaining pins. A segment under 0.2 um counts as 2 um further away,
   since a router needs room to land beside its vias. The joined segment
   is then held, with the remaining pins, while the dead branch is found:
   the shapes on each cut pin, and every shape that then lies on no path
   between the held ones. So a net that is both cut and joined, such as a
   two-pin net whose sink moves to a new gate, keeps its wire from the
   driver to the join and loses only the rest. The dead branch is found
   block by block, so that a stack of vias and patches at one place goes
   together. A segment that still meets live wire is cut back to that
   point rather than removed. Dead wire on M5 and above is kept on its net,
   held like a pin, so that the wire from the live part up to it stays and
   the branch is cut below it, on M2 to M4; no upper mask changes, and the
   stub is still joined to its net. A via whose wire goes with the dead
   branch keeps too little metal, so it gets a patch on its layer, into
   the room that the wire leaves. Revision bit 0 is one of the edits
   (release 1.4's list moves its net from the tie-low cell to the tie-high
   cell beside it), so it is drawn the same way: the VIA12 on the tie-low
   cell goes, and a branch from the tie-high cell joins the bit's net.
3. The router draws the new branches alone (``flow/r141/route.tcl``) in a
   scratch copy of the design: every released shape on M2 to M4 and V1 to
   V3 in the change's window (its pins and joins, 10 um around) stands as
   an obstruction, each joined net's chosen segment, with the shapes of its
   own net that touch it on that layer, stands as a port that the new pins
   are routed to, and the die outside the window is closed on M2 to M4.
   The window is one box around every new pin and joined segment, with
   10 um to spare on each side, so a long branch has the whole channel
   between its ends.
   Routing layers are M2 to M4. Nothing released is routed, moved or
   redrawn. A marker against a joined net's own wiring, which is an
   obstruction here, is no fault once merged, so the scratch result is
   reported and the merged layout is what is judged.
4. The merge (``branches.py merge``) writes release 1.3's DEF with the new
   branches added to their nets, the dead branches and the router's own
   wire over each port taken out, and the joined segment cut back to where
   the branch lands. The comparison (``branches.py check``) then reads
   both DEFs net by net and fails if any net outside the change differs
   from release 1.3, if a released shape of a changed net is gone outside
   its dead branch and its cut-back segments, or if a new shape lies off M2
   to M4 and VIA12 to VIA34. It is seen to fail on a net drawn whole again
   (``make check-r141-stage-trial``, with release 1.4's wiring of
   ``net9123``).
5. The merged layout is read back (``flow/r141/change.tcl``): the router's
   checker over the whole design (no rule marker and no open; the wiring
   check's overlaps, where a branch lands along a kept wire, and dead ends,
   where a patch holds a lone via's metal, are listed, since both are of
   one net and break no rule), extraction, the clock arrival at every pin
   of the new flop's leaf before and after, hold at FF and setup at SS on
   the change's endpoints, hold at FF over every endpoint of the design
   (one under the grade's margin that the change made more than 0.5 ps
   worse fails the stage, since nothing here can repair it), and slew at
   SS on every pin of every net of the change against the 150-ps limit.

Hold and slew are repaired, where needed, with spare buffers and delay
cells planned into the edit list, so that their wiring takes the same path
through steps 2 to 5. The 1.067 GHz change needs none: the branch of
``write_event``'s net that release 1.4 buffered now joins its net 21 um
from the new gate and stays within the slew limit. At 1.2 GHz the new
flop's output reaches the inverter of cluster 13, 48 um away, and read
170 ps of slew at all three loads. The x4 buffer of the flop's own cluster
(``spare_11_strong``) drives that far load instead
(``flow/r141/repair_g1200.tcl``).

The route plan
~~~~~~~~~~~~~~

The plan reads the released wiring of every changed net by query from
release 1.3's DEF. The full table per grade (each net's new pins, its
released metal, the segment it joins, the length of its new wire, the free
tracks on M2 to M4 across the box of its new wire, the metal cut out and
any upper stub) is in the run record (runs/release-1.4.1.rst). In short:

.. list-table:: Released nets that the change joins or cuts
   :header-rows: 1

   * - Item
     - 1.067 GHz top
     - 1.2 GHz top
   * - Nets of the change (new, joined, cut)
     - 31 (13 new, 15 joined, 7 cut, 4 of them both)
     - 38 (18 new, 15 joined, 9 cut, 4 of them both)
   * - Spares taken
     - release 1.4's 13, without cluster 18's buffer
     - release 1.4's 17 and ``spare_11_strong``
   * - Dead wire on M5 and above
     - none
     - ``_17016_``, the old data net of ``apb_irq``: 3 um of M5 and its two
       V4 vias stay as a stub on the net
   * - Joins ruled out
     - ``net6951`` (``apb_pwdata[1]``) does not join at the sink at
       218.2 264.4 um, where every M3 track over the sink is taken and the
       router could leave only by a dogleg whose two vias broke the cut
       spacing; it joins its M4 run at 231.3 um instead, 42 um of new wire
     - none

The joins ruled out are kept, with their reasons, in
``flow/r141/joins.txt`` and ``flow/r141/joins_g1200.txt``. The channels are
fullest on M3, which is what the long vertical branches need: across the
boxes of the longest new wires, 2 to 10 of some 60 to 110 M3 tracks are free
over their whole height, against half or more on M2 and M4, so the router
runs most new wire on M3 in short pieces between M2 and M4 jogs. The free
tracks are counted net by net, before any branch is drawn, so two branches
through one box count the same tracks; the router shares them out, and the
merged layout's check is what shows that they fitted.

The clock leaf
~~~~~~~~~~~~~~

The new flop joins REACHED's pclk leaf, as in release 1.4. Its branch is
drawn on M2 to M4 from the leaf's M4 wire nearest the flop, and the leaf's
M5 and M6 wiring is untouched. At 1.067 GHz the ten port registers of the
leaf arrive 0.6 to 0.8 ps later at SS than in release 1.3 (173.0 to
173.6 ps before), and the new flop arrives at 174.2 ps, as REACHED does. At
1.2 GHz the leaf's other 25 registers (18 of them port registers) arrive
0.8 to 1.2 ps later (159.0 to 159.8 ps before), and the new flop at
161.1 ps, 0.5 ps after REACHED, as release 1.4's did by 0.4 ps. The slew in hand is 49.0 ps
and 39.9 ps at SS. The stage's figures per pin are in its log and the run
record.

Masks
~~~~~

The masks to remake are found by an exclusive-or of each GDS layer and
datatype against release 1.3's top, flattened from the top cell, lanes and
fill included, and merged (``scripts/mask_compare.py``): a layer is a mask
to remake only where its drawn geometry differs. ``make check-r141-masks``
holds M1 and V4 to M9 with ``--hold`` and fails on any difference there.
The comparison is seen to fail on release 1.3's top with one cell moved by
one site (``make check-r14-masks-trial``) and with one M5 wire moved by one
track (``make check-r14-masks-trial-m5``). Release 1.4.1's list is V1, M2,
V2, M3, V3 and M4 at both grades, and every change on them lies inside the
change's window.

If a grade could not be held to the six masks after three attempts that
each fix a different cause, its best layer set would stay on the pending
list with the nets that need each extra layer, and the release would go on
with it. Neither grade needed this.

Release 1.4.2: the padding entries mended in the lanes' metal
-------------------------------------------------------------

Release 1.4.2 mends the first floorplan's padding fault at both grades: the
lane's load unit wrote the second entry of the last weight beat when P is
odd, and of the last constant beat when K is odd, into the table as entry P
or K, where a later setup run with fewer beats read it (Crewel-DQC
interface, Load stream). It is a change in the lanes' M2 to M4 and V1 to V3
on release 1.3's spares, and it replaces release 1.4.1, whose masks are not
to be ordered. Everything else is release 1.4.1's: the top's layout, ``ID``
0x44514303, the APB logic and the constraints.

The mend in the RTL
~~~~~~~~~~~~~~~~~~~

The load unit was given only the last beat of each table
(``last_pair[7:1]``, ``last_offset[1]``), so entry P could not be told from
entry P - 1. The lane now hands it ``last_pair`` and ``last_offset`` whole,
and a write is held off at the table's last entry, the second of its last
beat, when the table's count is odd:

- weights: ``weight_padding = (weight_address == {last_pair[7:1], 1}) &
  ~last_pair[0]``, and ``weight_write`` takes ``~weight_padding``;
- constants: ``constant_padding = (constant_pointer == {last_offset[1], 1})
  & ~last_offset[0]``, and each ``constant_write[k]`` takes
  ``~constant_padding``.

The pointers still step over the padding entry, so that its half-beat
leaves the buffer, and stop where they stopped. The lane's other counts
that are rounded up to whole beats are the column words past C, which were
already dropped, and the 2K inverse entries of a row pair, which fill their
beats exactly, so no other table takes a padding entry. The form is the
one that the gates below compute: sign-off's logic check proves the lane's
netlist against this RTL register by register, and it reads the pointer
comparisons that the netlist already holds. Release 2.1 writes the same
function as ``weight_address <= last_weight``, which agrees on every state
that the pointers reach but would need a new comparator here.

Why the metal, and why the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's base layers are the first chip's, and release 1.3 left
spare clusters in every lane for this kind of change. The fault is inside
the lane, where the three write enables are formed, and every signal that
the mend needs is already a net of the lane: the comparison of the weight
pointer with the last beat (the AND5 ``_24482_`` in both grades' lanes),
``last_pair[0]``, both bits of ``last_offset`` in both polarities, and the
decoded writes of constants 1 and 3. So the lane's pins, its abstract and
the top stay as they are: release 1.4.2's tops are release 1.4.1's routed
tops, streamed with the new lanes and timed with their views.

The gates
~~~~~~~~~

Each lane takes five spare cells from three clusters (two at 1.2 GHz), next to
the nets that they join (flow/r142/lane_edits.tcl and
lane_edits_g1200.tcl):

.. list-table::
   :header-rows: 1

   * - Enable
     - 1.067 GHz lane
     - 1.2 GHz lane
   * - ``weight_write`` (AND2 ``_21731_``, which feeds the memory's
       enable and write and the pointer)
     - cluster 19: AOI21 of the pointer comparison, ``~last_pair[0]`` and
       ``weights_done`` in place of ``~weights_done``
     - cluster 04: NAND2 of the comparison and ``~last_pair[0]``, and AO22
       with ``~weights_done`` from its hold buffer, which stays on the
       memory's hold path
   * - ``constant_write[1]`` (also steps the pointer)
     - cluster 20, between the offset nets' ends and the clock gate:
       OAI21 and inverter, to the gate's ``ENA`` alone
     - cluster 07, at the decode: AO22 drives the released wire to the
       gate; the pointer's AO33 takes the decode on a net of its own
   * - ``constant_write[3]`` (the clock gate alone)
     - cluster 33, at the decode: OAI21 and inverter drive the released
       wire to the gate
     - cluster 07: OAI21 and inverter, the same

Where a write reaches its clock gate over a long released wire on M5, the
spare sits at the decode end and drives that wire, so the wire stays live
and only the decode's short pin access is cut. Gating the enable at the
gate's end would have left the released M5 wire as a dead stub of 14 um,
or joined the new branch to the via stack over the gate's pin, where the
router could not land. The weight write is gated before its one AND2, so
the memory and the pointer see the same gated enable; the pointer holds
anyway at its last entry, so its next state is unchanged, and the proof
shows it.

Route and masks
~~~~~~~~~~~~~~~

The stage is release 1.4.1's (flow/r141/branches.py, flow/r141/route.tcl):
the edits on release 1.3's routed lane, the new branches alone routed on
M2 to M4 in a scratch copy where every released shape is an obstruction,
the merge into release 1.3's DEF with the dead branches cut out, and the
comparison that fails on any other difference. A lane read back
(flow/r142/change.tcl) must have no rule marker or open, no hold endpoint
under 5 ps at FF made worse, and every path through a changed net with
setup slack and within 150 ps of slew. The lane's clock nets carry a
non-default rule of double spacing at the layers' own widths, which the
branch reader now reads.

The masks to remake stay the six of release 1.4.1: V1, M2, V2, M3, V3 and
M4, at each grade, now with the lanes' branches in them. M1 and V4 to M9
equal release 1.3's drawn geometry in the lane and in the top (``make
check-r142-masks``).

Release 2.0: the block in a second floorplan
--------------------------------------------

The accelerator's second chip has a portrait slot for the combiner, at most
366 x 444 um (W x H), between its NTT cluster to the south and its
Merkle-hash engines to the north. Release 2.0 lays the block out again for
that slot. The function is release 1.4.1's (``ID`` 0x44514303, EVENT.OVERRUN)
at the 1.067 GHz long-life grade, and every target of the first floorplan
holds except its outline, its edges and the keep-out's place. The lane is
laid out anew in a landscape outline with its pins on the short edge that
faces the spine, and the top holds the lanes in four rows of two on a
vertical spine. Loads enter at the south edge and results leave at the
north edge, as the slot's neighbours want them.

This is a new base-layer implementation. Every stage runs from the RTL to
GDS, sign-off and the hand-off views, and spares and revision cells are in
from the first day. The configurations are ``dqc_lane_vspine`` and
``dqc_top_vspine``. Modules, instances, clocks, modes and port names stay as
they are, since the derivative is another layout of the same modules. The
RTL's stage names that tell the first floorplan's directions keep their
names: ``u_column0`` to ``u_column3`` are the distributor's stages counted
from the load port, and ``west_return`` is the merge chain's order, whatever
the compass says.

Release 2.0 took release 1.4's patched sources, constraints by mode and
bench, with no change, so its lane's netlist was release 1.0's. Release 2.1
adds a patch of its own to them (below), and the top is synthesized against
the new lane's own timing views.

Lane
~~~~

The lane is 154.44 x 99.63 um: 2,860 sites by 369 rows, with a core of
2,820 sites by 361 rows (152.28 x 97.47 um) and 1.08 um of margin on every
side. That is the first lane's core area less 8 um2, at the same 53%.

The macros are arranged from the data flow, west to east:

1. The inverse-denominator ring ``u_invden``, read only at row end, is
   farthest from the pins, at the core's west edge, mirrored (MY) so that
   its pins face east.
2. The weight table ``u_weights`` stands 8.1 um east of it, also MY. Its
   124-bit output faces the datapath, where the crossbar and the
   multipliers sit right beside it. The 8.1-um gap holds 5.9 um of rows
   for the ring's read registers, and the ring's read data, 124 bits at row
   end only, crosses the weight table on M5 and M6.
3. The datapath, 94 um wide, fills the core between the weight table and
   the column buffers: crossbar and multipliers nearest the weight table,
   the accumulators between the multipliers and the pin edge.
4. The column buffers ``u_colbuf0`` and ``u_colbuf1`` stand on top of each
   other at the core's east edge, unrotated (R0), so that their pins face
   the datapath. They are nearest the pin edge, where the loads enter.

All four stand on a y that is a multiple of 0.048 um, so that their M4 pins
lie on the lane's M4 tracks. Their M4 supply stripes run east to west and
meet the lane's M5 straps, as in the first lane, so no rotation is needed.

.. list-table:: Vertical-spine lane sizes
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Die
     - 154.44 x 99.63 um
     - 2,860 sites of 0.054 um by 369 rows of 0.27 um
   * - Core
     - 152.28 x 97.47 um, 14,843 um2
     - 20 sites and 4 rows of margin on each side
   * - Utilization at the first lane's content
     - about 52.5% before spares
     - (cells + taps + 4,213 um2 of macros) / 14,843 um2
   * - ``u_invden``
     - x 1.08, y 1.104 um, MY
     - core's west edge, pins east
   * - ``u_weights``
     - x 25.90, y 1.104 um, MY
     - 16.72 + 8.1 um east of the ring
   * - ``u_colbuf0``, ``u_colbuf1``
     - x 136.64, y 1.104 and 43.584 um, R0
     - core's east edge, 0.48 um apart
   * - Rows beyond the tables
     - 13.4 um, of which 12.4 um clear of the halos
     - 97.47 - 84 less the start at 1.104 um
   * - Datapath
     - 94.0 x 97.5 um
     - from the weight table (42.62 um) to the buffers (136.64 um)
   * - Signal pins
     - 294 on the east edge
     - the lane ports of Crewel-DQC interface, clock included
   * - Pin stretch left clear
     - y from 51 to 85 um
     - the keep-out's span (280 to 310 um) less row 2's origin (227.136 um),
       with 2 um either side
   * - Pins below the clear stretch
     - 134 in 219 slots, M6 only
     - loads and ``clk`` (y 1.23 to 50.38 um)
   * - Pins above it
     - 160 in 188 slots, M4 and M6
     - results, control, status and scan (y 85.01 to 98.36 um)

Every signal pin stands on the east edge, on M4 or M6, centred on a track
of its layer (M4 at 0.012 + 0.048k um, M6 at 0.016 + 0.064k um), on every
second track. In front of the column buffers, which obstruct M1 to M4, pins
use M6 only. Above them (y over 85.6 um) both layers are used. M6 pins keep
0.3 um clear of the M6 supply straps (0.576 um wide, centred every 2.7 um).
The loads take the stretch below the clear one, with ``clk`` on M6 at its
top (y = 50.256 um), and the results, control, status and scan pins the
stretch above it. Each group is spread evenly over its stretch, and the
floorplan fails if a group does not fit. The east column of the top mirrors
the lane in x only, so its pins face west and keep their y.

The lane's grid is the first lane's, M1 and M2 rails, M5 straps north to
south and M6 straps east to west, 5.4 um apart for each rail, but for the
width of the M6 straps, which are the lane's supply pins. The landscape
lane has 18 of them a rail, 152 um long, where the first lane had 28 of
97 um, so each carries half as much again of the lane's current to the
top's M7 straps that cross it every 5.4 um. At the first lane's 0.288 um
the top's static drop read 2.1% at the lanes' centres against its 1.7%
share, so they are 0.576 um wide (runs/release-2.0.rst). The lane routes
on M1 to M6, with its clock tree on M5 and M6 from the clock pin.

Top
~~~

.. list-table:: Vertical-spine top sizes
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Width
     - 364.986 um
     - 4.05 + 154.44 + 48 + 154.44 + 4.05 (edges, lanes, spine), rounded up
       to 6,759 sites
   * - Height
     - 442.53 um
     - 4.032 + 3 · 111.552 + 99.63 + 4.2, rounded up to 1,639 rows
   * - Core
     - x 4.05 to 360.936 um, y 3.78 to 438.48 um
     - from the row line below the south lanes (14 rows) to the first above
       the north lanes
   * - Slot
     - 366 x 444 um
     - 1.01 um and 1.47 um to spare
   * - Lane origins, west column (lanes 0 to 3, R0)
     - x = 4.05 um, y = 4.032 + 111.552 r um
     - r = 0 to 3, south to north
   * - Lane origins, east column (lanes 4 to 7, MY)
     - x = 206.49 um, same y
     - 4.05 + 154.44 + 48
   * - Spine
     - x from 158.49 to 206.49 um
     - 48 um, centred at x = 182.49 um
   * - Channels between rows
     - 11.922 um
     - 111.552 - 99.63
   * - Keep-out
     - x 167.49 to 197.49 um, y 280 to 310 um
     - 30 x 30 um on the spine, centred a third of the height from the north
       edge (442.53 - 442.53 / 3 = 295.0)
   * - Passages beside the keep-out
     - 9 um west and east
     - (48 - 30) / 2

The lane pitch of 111.552 um is 581 times 0.192 um, the common period of
the M4 tracks (0.048 um) and the M6 tracks (0.064 um) at both levels, and
the first origin, 4.032 um, is 21 times it. Every lane pin therefore lies on
one of the top's tracks of its layer. The top's rows start at 3.78 um, on
the row line below the south lanes, and are cut around the lanes, so the
row grid does not bind them.

The spine holds the top's logic. The load distributor's stage r stands
beside row r, and the chain carries beats north from the south edge. The
result merge's slot chain runs north to the output register at the north
edge. Both chains pass the keep-out in the 9-um passages. The lanes route on
M1 to M6 and M8 and M9 carry power only, so nothing of the top crosses a
lane east to west. The APB, scan and clock wires from the west and east
edges run in the channels, and only M7 crosses a lane, north to south.

Through the two passages run the 256 load bits for rows 2 and 3, the 130
result bits of rows 0 to 2, the RESULTS Gray count to the APB block and
some 60 control and order wires, about 480 wires. Each 9-um passage holds
187 M5 and 140 M7 tracks, about 570 in both once the M7 straps are allowed
for, with M3 between the cells beside them. The keep-out is obstructed on M1
to M7, its rows are cut and the M7 straps stop short of it, so no cell,
wire or via of the block lies in it.

.. list-table:: Vertical-spine top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Place and layers
   * - South
     - ``load_*`` (264)
     - at the spine, M5 and M7
   * - North
     - ``result_*`` (130)
     - at the spine, M5 and M7
   * - West
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` (86)
     - in the middle channel (between rows 1 and 2), ``clk`` on the M6
       track nearest its centre (y = 221.200 um), M4 and M6
   * - East
     - ``scan_*`` (71)
     - in the channels, M4 and M6: row 0's lanes in the south channel, row
       1's lanes, the top's chains and ``scan_en`` in the middle one, rows
       2 and 3's lanes in the north one, each lane's scan pins being at the
       north end of its pin edge

Each top port is registered next to its edge, and every port has a buffer
beside its pin. The buffer step passes over an input whose wire the
timing-driven global placement has already buffered, and on the spine that
buffer can stand 80 um from the pin, so the place stage gives each such
input a buffer at its pin; without it the top's timing view read the load
inputs' hold 3.1 ps kinder than the routed top. The APB block, its side of the crossings and the revision
cells stand with their ports at the west end of the middle channel, whose
rows are about 150 x 10 um.

Clock tree
~~~~~~~~~~

The core clock enters on the west edge in the middle channel and runs east
along it on M6, through a buffer at the pin and repeaters at most 65 um
apart, to the root buffer at the spine centre (about 178 um). From there the
tree is balanced along the spine on M7 to the eight lane clock pins and the
top's registers. Each lane clock pin gets a buffer of its own in the spine
row beside it, fixed with its output pin as near the lane edge as the row
allows, and the net into the lane is kept to M6 and M7, so that the wire
into the M6 lane pin is trunk layer or pin access. Inside a lane the tree
runs on M5 and M6 from its clock pin.

The budget is the first floorplan's: 300 ps from the port to the lane clock
pins, 250 ps inside a lane, insertion at most 595 ps and skew at most 100 ps
across both levels, 75 ps of clock transition at every corner, and the
trunk report clean at each level. The lane clock pins stand at y = 54.3,
165.8, 277.4 and 388.9 um, at most 168 um along the spine from the root,
so the port-to-pin path is about 178 + 168 um against the first
floorplan's 181 + 214 um, and the top's share fits. Inside the lane the
farthest register is about 185 um from the pin.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The top's grid is the first top's over the new outline: M1 and M2 rails in
the spine and channels, M7 straps north to south every 5.4 um over
everything, which meet the lanes' M6 pins, M8 east to west and M9 through
the bump columns. The bumps stand on a 50-um grid for each rail, the VSS
grid half a pitch off the VDD grid in both directions and the whole centred
on the die: VDD bumps at x = 19.99 + 50 i and y = 8.765 + 50 j um, 7 by 9,
and as many VSS bumps 25 um further in both. The IR split stays 0.8% in the
lane and 1.7% at the top, checked per rail by sign-off at each level.

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Spares are added by release 1.3's engineering-change stage on each routed
level, with the routed cells locked, so that utilization rises by exactly
their area and is counted on the final lane. The repair after the tree
grows the lane by about 400 cells, and spares placed before routing would
leave it no room or end above 53% (design review, row 85). The mix is
release 1.3's. The lane takes as many clusters as fit under 52.98%, on the
datapath between the weight table and the column buffers, 60% of them at
the control registers (every one within 15 um of a cluster). The top takes
24 clusters, 60% at its control registers (within 20 um) wherever they
stand, the APB block's at the west end of the middle channel among them,
and the rest along the spine, about 1.6% of its cells. A spare inventory is written from each final
database.

The revision cells come from release 1.4's sources, where ``u_revision``
holds the eight tie-high and tie-low pairs joined for 0x03 and synthesis
keeps them. After the top's global placement each bit's unused tie cell is
put beside its joined twin, in the same row, so that a later revision is a
stub in the lowest metal layers, as in release 1.3.

Budgets and flow
~~~~~~~~~~~~~~~~

The grade, corners, derates, uncertainty, port budgets, transition limits,
SLVT share, layers and scan plan are the first floorplan's. The floorplan is
judged at placement and global route before detailed routing: placed timing
at SS with scan flops, clock gates, OCV and uncertainty within about 5% of
the period, no overflow, and the congestion map and layout picture read.

Release 2.1: three faults mended in the second floorplan
--------------------------------------------------------

Release 2.1 is release 2.0 with three faults of release 1.4's function
mended, laid out again from the RTL in the same floorplan. It replaces
release 2.0, whose masks are not to be ordered. The change is one patch on
release 1.4's sources (eco/release-2.1.patch), and everything else is
release 2.0's flow.

- The lane's load unit wrote the second entry of the last weight beat when
  P is odd, and of the last constant beat when K is odd, into the table as
  entry P or K. It now writes a weight entry only while its index is at
  most P - 1 and a constant only while its index is at most K - 1, and the
  pointers still step over the padding entry so that its half-beat leaves
  the buffer. The lane's other counts that are rounded up to whole beats
  are the column words past C, which were already dropped, and the 2K
  inverse entries of a row pair, which fill their beats exactly.
- ``apb_irq`` was cleared by the APB side's logic reset, one pclk edge
  after ``apb_pready``, so after a ``presetn`` of the 2-cycle minimum it
  kept its old or unknown value for up to two cycles. It is now cleared by
  the synchronized reset with ``apb_pready`` and ``apb_pslverr``, at the
  third or fourth pclk edge after ``presetn`` falls, and the minimum
  ``presetn`` is 4 pclk cycles, the longest that this takes (the fall just
  after an edge, the first sample resolving late), so every APB output
  holds its reset value before a shortest ``presetn`` ends. The logic reset
  still follows one edge later.
- The result count's synchronizer inputs shared the 937-ps bound of the
  other crossings, with the clock latencies ignored, which leaves no room
  for skew: a bit launched 20 ps late on a 930-ps path and the next step's
  bit from an early register on a 10-ps path can straddle a pclk edge, and
  the sample is then neither count. The count's 32 inputs now have their
  own bound, 937 - 100 - 33 = 804 ps: the period less the core tree's
  specified skew between the count's registers and the APB tree's 33 ps
  between the synchronizer's flops, as the 1.2 GHz grade's 700 ps is
  (Crewel-DQC design review, row 34). With every path at most 804 ps and at
  least 0 ps, two bits land within 804 + 100 + 33 = 937 ps of each other,
  one clk period.

In the first floorplan, release 1.4.2 mends the first fault in the lanes'
metal (Release 1.4.2, above). The second stays there as a listed
difference (Crewel-DQC interface, The first floorplan). The third is only a
constraint, and release 1.4.1's 1.067 GHz routed top, which release 1.4.2
keeps, is timed again under it (``make check-r141-count-bound``).

The new netlists changed four things in the layout, each set by a script
of the vertical-spine flow:

- The inverse table's clock buffer came out as a copy of an x4 leaf
  buffer, whose output slewed at 84 ps at SS against the 75-ps limit. A
  step after the lane's clock tree (flow/vspine/lane/memory_clocks.tcl)
  gives each memory's clock buffer at least the x8 that the other
  memories' leaves have, on the same net.
- The lane's setup repair removed the buffer of ``load_data[33]``, so the
  lane's repair (flow/vspine/lane/repair.tcl) holds every port buffer, as
  the top's stages do.
- Synthesis of the lane came out 554 cells larger than release 2.0's, and
  its repair ends at 52.83% against 52.65%, which leaves room for 10 spare
  clusters under 52.98%. All ten stand at the control registers, each
  placed in turn at the register farthest from the clusters so far, which
  holds every control register within 9.9 um of one. The datapath between
  the memories has no cluster of its own.
- The pin placer follows the netlist and moved most of the top's pins, so
  the top's floorplan takes every signal pin from a plan of release 2.0's
  pins (flow/vspine/top/release20.pins.def). Both abstracts equal release
  2.0's, and release 2.1 drops into the same place in the second chip.

