Crewel-DQC interface
====================

Crewel-DQC computes one DEEP-ALI quotient value, an element of the degree-4
extension of BabyBear, for every row of the low-degree extension that the DMA
streams into it. This document gives what is seen at the ports and registers
of the two levels, ``dqc_top`` and the hardened lane ``dqc_lane``, completely
enough to verify from. The arithmetic and the structure behind it are in the
plan (Crewel-DQC plan).

Arithmetic
----------

Values are BabyBear elements, p = 2^31 - 2^27 + 1 = 0x78000001. The extension
is F_p[x]/(x^4 - 11). An extension element is four coordinates a0..a3, and
a0 + a1·x + a2·x^2 + a3·x^3 is its value.

For one row, with column values f_j, pair weights w_i, opening constants C_k
and inverse denominators inv_k, the result is

    Q = sum over k < K of ( S_k - C_k ) · inv_k,
    S_k = sum over pairs i with offset(i) = k of w_i · f_column(i)

where w_i · f is the extension element times a base element. Every input
value is accepted as any 31-bit number, canonical or not, and is taken modulo
p. Every result coordinate is canonical (below p).

Configuration
-------------

A configuration holds P (pairs, 1 to 256), C (columns, 1 to 256), K (offsets,
1 to 4) and the lane enables. It is written over APB and takes effect through
an apply (see `Apply`_). Every column has at least one pair, so P >= C. A pair
whose offset index is K or more contributes nothing. The pairs of one column
stand together in the weight table, in increasing column order, and the last
pair of each column carries the last-pair bit. A weight table whose number of
last-pair bits differs from C gives unspecified results, but every row still
completes.

Load stream
-----------

Each beat is 256 bits with an address (``load_lane``, ``load_bcast``,
``load_target``). A beat carries two 128-bit entries or four 64-bit column
words. Entry 0 (or words 0 and 1) is in bits 127:0.

.. list-table:: Targets
   :header-rows: 1

   * - ``load_target``
     - Content
     - Addressing
     - Beats
   * - 0
     - Column words of one row pair, word i in bits 64i+63:64i
     - one lane
     - ceil(C/4) per row pair
   * - 1
     - Weight entries, two per beat
     - broadcast
     - ceil(P/2) per table
   * - 2
     - Inverse-denominator entries, two per beat
     - one lane
     - K per row pair
   * - 3
     - Opening constants, two per beat
     - broadcast
     - ceil(K/2) per set

.. list-table:: Entry formats
   :header-rows: 1

   * - Entry
     - Bits
     - Content
   * - Column word
     - 30:0, 62:32
     - the even row's value, the odd row's value (bits 31 and 63 are ignored)
   * - Weight
     - 123:0
     - weight, coordinate c in bits 31c+30:31c
   * -
     - 125:124
     - offset index k
   * -
     - 126
     - last pair of its column
   * - Inverse denominator, opening constant
     - 127:0
     - coordinate c in bits 32c+30:32c (bit 32c+31 is ignored)

Column words and table entries beyond the count that the configuration needs
(the upper words of the last column beat when C is not a multiple of four, the
second entry of the last weight beat when P is odd, and of the last constant
beat when K is odd) are accepted and ignored. So are weight entries from
index P on and constants from index K on, however many setup beats a run
holds. A setup run with fewer beats leaves the older entries in place. Bit 127
of a weight entry is ignored, and so is ``load_lane`` on a broadcast beat.

The stream of a job is a setup run and then the rows:

1. Setup: ceil(P/2) weight beats and ceil(K/2) constant beats, both broadcast,
   in any order between the two kinds. Weight entries are written from entry 0
   in pair order, and constants from C_0 in offset order.
2. Rows: for each row pair of a lane, its K inverse beats and then its ceil(C/4)
   column beats in column order. The 2K entries are inv_0 to inv_(K-1) of the
   even row and then those of the odd row.

The beats of different lanes may be interleaved in any way, and should be, so
that lanes load at the same time. Within one lane the order above is
required. A row pair is complete when its last column beat is accepted at the
port. The next job's setup may follow the last row beat at once.

A setup run begins with the first setup beat after a row beat, a reset or an
apply. Dropped beats (see `Errors`_) neither begin nor end a setup run. Each
lane keeps its own tables, so a lane that is disabled during a setup run keeps
its old ones, and a lane that an apply enables needs a setup run before its
first row pair (its tables are unspecified until then).

Before the first beat of a setup run is taken, every enabled lane finishes
every complete row pair that it has been sent and its results leave the result
port, so rows in flight never see the new table. Any partly loaded row pair
is then discarded, with the lane's protocol-error bit. The load port takes
at most one more beat and then stalls.

Results
-------

Each complete row pair gives two results, the even row's first. Results leave
the result port in the order in which their row pairs were completed at the
load port, whatever lane computed them. The result word has coordinate c in
bits 32c+30:32c, and bits 31, 63, 95 and 127 are zero. ``result_ready`` may be
low for any time. The block then stops taking beats once its buffers fill, and
loses nothing.

Errors
------

A beat that breaks the stream rules is accepted at the port and dropped, and
sets a sticky bit in ``ERROR``. The other lanes are not affected. A beat that
breaks both address rules sets both DISABLED and ADDRESS.

.. list-table:: Dropped beats
   :header-rows: 1

   * - Beat
     - ``ERROR`` bit
   * - Any beat addressed to a disabled lane, or a broadcast while no lane is
       enabled
     - DISABLED
   * - A broadcast beat with target 0 or 2, or a one-lane beat with target 1
       or 3
     - ADDRESS
   * - A column beat before the row pair's K inverse beats
     - PROTOCOL of the lane
   * - An inverse beat after the row pair's K inverse beats and before its
       last column beat
     - PROTOCOL of the lane

A partly loaded row pair that an apply or a setup run discards also sets the
lane's PROTOCOL bit. The rows that complete later in the stream are
unaffected.

A beat is checked when it leaves the head of the port's input slice, where it
can wait behind a beat for a busy lane. Its ``ERROR`` bit is set at most ten
pclk cycles after that. The PROTOCOL bit of a discarded row pair is set at
most eleven pclk cycles after the first beat of the setup run leaves the head,
or after the apply switches the core to the new configuration. Both bounds
include the wait behind an earlier report of the same bit whose handshake is
still under way. Without such a report the bounds are four and five pclk
cycles.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - clk
     - beat handshake, a transfer in each cycle with both high
   * - ``load_data``
     - in
     - 256
     - clk
     - beat
   * - ``load_lane``, ``load_bcast``, ``load_target``
     - in
     - 3, 1, 2
     - clk
     - beat address
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - clk
     - result handshake
   * - ``result_data``
     - out
     - 128
     - clk
     - result
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - pclk
     - APB request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB response
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - level, high while ``(ERROR & IRQ_ENABLE[9:0]) | ((EVENT.REACHED |
       EVENT.OVERRUN) & IRQ_ENABLE[10])`` is not zero
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 35, 35
     -
     - scan: bits 31:0 are the lanes' chains (lane L has bits 4L+3:4L), 32
       and 33 the top's core chains, 34 the APB chain

Every output is driven from a register. ``scan_en`` is 0 in functional
operation. A beat is taken only in a cycle with ``load_valid`` and
``load_ready`` both high, so ``load_valid`` may fall, and the beat change, in
a cycle without a transfer. ``result_valid`` and ``result_data`` hold until
the result is taken, unless a core reset clears ``result_valid``.

Registers
---------

The registers are 32 bits wide at word addresses. Only ``apb_paddr[11:2]``
decodes the register. Every access completes with ``apb_pready`` in its first
access cycle, apart from the resets (see `Resets`_). A read returns the value
that the register holds in the access's setup cycle. ``RESULTS_TARGET``,
``EVENT`` and bit 10 of ``IRQ_ENABLE`` are new in release 1.1, and
``EVENT.OVERRUN`` in release 1.4. ``ID`` read 0x44514301 in release 1.0 and
0x44514302 from release 1.1 to release 1.3.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44514303
     - identification. [31:8] is 0x445143, [7:0] the revision, 3 from release
       1.4 on. From release 1.3 the revision comes from revision cells that a
       change in the metal layers alone can set, and release 1.4 set it so
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [7:0] LANE_EN, lane L enabled by bit L. [8] APPLY: writing 1 starts
       an apply. Reads as STATUS.BUSY
   * - 0x008
     - ``CONFIG``
     - RW
     - 0
     - [7:0] PAIRS = P - 1, [15:8] COLUMNS = C - 1, [17:16] OFFSETS = K - 1
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - [0] IDLE, [1] APPLIED, [2] BUSY, [15:8] LANE_IDLE
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - [7:0] PROTOCOL per lane, [8] DISABLED, [9] ADDRESS
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [9:0], one bit for each ``ERROR`` bit. [10] for ``EVENT.REACHED``
       and ``EVENT.OVERRUN``
   * - 0x018
     - ``RESULTS``
     - RO
     - 0
     - results sent at the result port, modulo 2^32
   * - 0x01C
     - ``RESULTS_TARGET``
     - RW
     - 0
     - [31:0] TARGET: the count of results to wait for (see `Results
       reached`_)
   * - 0x020
     - ``EVENT``
     - W1C
     - 0
     - [0] REACHED: set when an armed target is reached, cleared by
       writing 1. [1] OVERRUN: set when a target is reached while REACHED
       is 1, cleared by writing 1

Unlisted bits read 0 and ignore writes.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - IDLE
     - the core holds no beat, row pair (a partly loaded one included) or
       result, and no apply is pending
   * - APPLIED
     - the core runs an applied configuration. It is 0 after a core reset
       until the next apply completes
   * - BUSY
     - an apply is pending, the core has not yet finished an apply that
       started before an APB reset, or an APB reset has only just ended
       (see `Resets`_)
   * - LANE_IDLE
     - lane L holds no complete row pair, no result and no half-beat that it
       has not yet stored

``RESULTS`` and the STATUS bits that come from the core lag the core by up to
five pclk cycles.

.. list-table:: Access outcomes
   :header-rows: 1

   * - Access
     - Outcome
   * - Read of any register
     - its value, ``apb_pslverr`` low
   * - Access above word address 0x020 (``apb_paddr[11:2]`` > 8)
     - read data 0, write ignored, ``apb_pslverr`` high
   * - Write to ``ID``, ``STATUS`` or ``RESULTS``
     - ignored, ``apb_pslverr`` high
   * - Write to ``CTRL`` or ``CONFIG`` while BUSY
     - ignored, ``apb_pslverr`` high
   * - Write to ``CTRL`` or ``CONFIG`` otherwise
     - written. With APPLY = 1 in the data, an apply starts with the
       configuration as written by this access
   * - Write to ``ERROR``
     - each bit written as 1 is cleared, unless an error is reported in the
       same cycle. An error that arrives later sets the bit again
   * - Write to ``IRQ_ENABLE``
     - written
   * - Write to ``RESULTS_TARGET``
     - written, and the target armed (see `Results reached`_)
   * - Write to ``EVENT``
     - REACHED cleared if bit 0 is written as 1, and OVERRUN if bit 1 is,
       each unless it is set in the same cycle

Results reached
---------------

``EVENT.REACHED`` tells firmware that the results of a job have left, so that
it need not poll ``RESULTS``. Firmware writes the count to wait for into
``RESULTS_TARGET``. ``RESULTS`` has reached a target T when
(``RESULTS`` - T) mod 2^32 < 2^31, that is, when the count stands at T or up
to 2^31 - 1 past it. A target 2^31 or more behind the count is taken as ahead
of it, and is reached when the count comes round to it again. The count
compared in a pclk cycle is the one that a read of ``RESULTS`` with that
cycle as its setup cycle returns.

- Arming. A write to ``RESULTS_TARGET`` writes TARGET at the pclk edge that
  completes it, and arms it. Each write arms one target. A write while a
  target is armed replaces it, and a target that is first reached in the
  cycle in which the new write completes is replaced without setting
  REACHED. No write disarms a target: firmware that no longer waits for one
  clears ``IRQ_ENABLE[10]`` and ignores REACHED.
- Setting. REACHED is set at the end of the first pclk cycle in which a
  target is armed, the APB side sees the core running (below), and
  ``RESULTS`` has reached the target. The target is then no longer armed.
  The cycle in which the write completes already compares the written
  value, so while the core is seen running, a target that the count has
  already reached sets REACHED at the edge that completes the write, and
  the next access reads ``EVENT`` as 1.
- Passing. The count moves by about eleven in a pclk cycle (one result in
  each clk cycle, twelve at most between two samples), always far below
  2^31, so when it passes the target between two cycles, the first cycle
  past the target finds it reached.
- Clearing. Writing 1 to bit 0 of ``EVENT`` clears REACHED at the edge that
  completes the write, unless REACHED is set at that edge, which then wins.
  A clear does not arm the target again: REACHED is set only once for each
  write of ``RESULTS_TARGET``. A target reached while REACHED is still 1
  leaves it at 1 and sets OVERRUN (below).
- Overrun. From release 1.4, ``EVENT.OVERRUN`` is set at the end of a pclk
  cycle in which a target is reached (the condition that sets REACHED)
  while REACHED is 1, unless a write of 1 to bit 0 of ``EVENT`` completes
  at that edge. Such a write and a reach at one edge leave REACHED at 1 for
  the new event, so nothing is lost and OVERRUN is not set. Writing 1 to bit 1 of ``EVENT``
  clears OVERRUN at the edge that completes the write, unless OVERRUN is
  set at that edge, which then wins. One write clears bits 0 and 1 each on
  its own, so writing 0x3 clears both and 0x1 leaves OVERRUN as it is.
- Interrupt. ``apb_irq`` is a register that takes, at each pclk edge,
  ``(ERROR & IRQ_ENABLE[9:0]) | ((EVENT.REACHED | EVENT.OVERRUN) &
  IRQ_ENABLE[10])`` as they stand after that edge. With ``IRQ_ENABLE[10]``
  at 1 it rises at the edge that sets REACHED or OVERRUN, or at the edge
  that writes the enable while either is 1, and it falls at the edge that
  leaves both clear or clears the enable, unless an enabled ``ERROR`` bit
  holds it high. A handler that writes its next target before it clears
  REACHED therefore sees the interrupt stay high when that target was
  reached in the meantime, and reads ``EVENT`` as 0x2.
- Handler. A handler reads ``EVENT``, writes back exactly the bits that it
  read, and counts OVERRUN as one more target reached. Firmware written for
  revision 2, which writes 0x1 whatever it read, leaves OVERRUN set and
  ``apb_irq`` high after that sequence, so it must check ``ID[7:0]`` and
  clear bit 1 on revision 3.

.. list-table:: EVENT where requests meet at one pclk edge (release 1.4)
   :header-rows: 1

   * - At the edge
     - REACHED after it
     - OVERRUN after it
   * - a reach while REACHED is 0, and a write of ``EVENT`` with any bits
     - 1
     - 0 if bit 1 is written as 1, else unchanged
   * - a reach while REACHED is 1, no write of ``EVENT``
     - 1
     - 1
   * - a reach while REACHED is 1, ``EVENT`` written 0x0
     - 1
     - 1
   * - a reach while REACHED is 1, ``EVENT`` written 0x1
     - 1
     - unchanged
   * - a reach while REACHED is 1, ``EVENT`` written 0x2
     - 1
     - 1
   * - a reach while REACHED is 1, ``EVENT`` written 0x3
     - 1
     - 0
   * - the write of ``RESULTS_TARGET`` completes, and the written value is
       already reached
     - 1
     - 1 if REACHED was 1, else unchanged
   * - the write of ``RESULTS_TARGET`` completes, and only the old target
       is reached
     - unchanged
     - unchanged
   * - the first cycle in which the APB side sees the core running ends
       with an armed target reached
     - 1
     - 1 if REACHED was 1, else unchanged
   * - an APB reset
     - 0
     - 0
   * - a core reset alone
     - unchanged
     - unchanged

The first access after an APB reset reads ``EVENT`` as 0. The first access
after a core reset alone reads REACHED and OVERRUN as they stood before it,
with no target compared meanwhile, and ``apb_irq`` follows them under
``IRQ_ENABLE[10]``.

Core reset. The APB side follows the core's reset through a synchronizer of
its own, fed by the core's reset synchronizer. That synchronizer takes the
reset at the second or third clk edge after ``rst_n`` falls and releases it
at the second or third after ``rst_n`` rises, and the APB side sees each
change from the second or third pclk edge after it. The core clears its
count two clk cycles after its synchronizer takes the reset, and both
crossings are bounded to one clk period, so the first cycle in which the
count may read wrong is never before the first cycle in which the APB side
sees the core in reset. ``RESULTS`` therefore reads the core's count until
the APB side sees the reset, may then read any value, and reads 0 once the
reset has ended.

- While the APB side sees the core in reset, nothing is compared and
  neither REACHED nor OVERRUN is set. Either that is already 1 stays 1.
- The first cycle in which the APB side sees the core in reset after seeing
  it running disarms a target armed before that cycle, at the end of that
  cycle. Such a target sets nothing, also after the reset, even when the
  count reached it in that very cycle. TARGET keeps its value. A target
  reached in the last cycles before the APB side sees the reset has set
  REACHED from the core's real count.
- A target written in that first cycle or later, while the APB side sees
  the core in reset, stays armed and is first compared in the first cycle
  in which the APB side sees the core running again, when ``RESULTS`` reads
  0.

APB reset. An APB reset clears TARGET, REACHED, OVERRUN, ``IRQ_ENABLE``
and the arming, and restarts both the count's synchronizer and the core reset's,
which reset together with the registers behind them. Until both have
refilled, ``RESULTS`` reads 0 and the APB side sees the core in reset, so
nothing is compared and no target is disarmed. The core is seen running
again from the fifth or sixth pclk edge after ``presetn`` rises. A target
written by an access that starts in the first cycle after ``presetn`` rises
(it completes at the fourth or fifth edge) is armed and first compared in
the cycle that begins there, against the core's real count: a target that
the count has already reached sets REACHED at the sixth or seventh edge, and
an access that directly follows the write can still read ``EVENT`` as 0.

Apply
-----

An apply copies ``CONFIG`` and LANE_EN into the core. While it is pending,
BUSY and ``CTRL.APPLY`` read 1. The core takes the values in the first core
cycle in which it sees the request, at the third or fourth clk edge after the
pclk edge that completes the write, so what an APB reset does to the registers
afterwards cannot change what is applied. It then waits until every beat
that the port took before ``load_ready`` fell has reached its lane, and every
enabled lane has finished every complete row pair that it has been sent and
its results have left the result port, discards any partly loaded row pair
(with the lane's PROTOCOL bit), restarts the weight and constant tables at
entry 0, and switches to the new configuration. BUSY then falls, at the fifth
or sixth pclk edge after the switch, and APPLIED reads 1. An apply does not
complete while results wait at a stopped result port.

``load_ready`` falls one clk cycle after the core takes the values, at the
fourth or fifth clk edge after the write, and stays low until the core has
switched and has seen the request fall (an APB reset clears the request),
which is before BUSY falls. Beats taken before ``load_ready`` falls belong to
the old configuration.

After an APB reset, BUSY reads 1 until the core has finished any apply that
it had started. Writes to ``CTRL`` and ``CONFIG`` are refused meanwhile, so
that the completion of the old apply cannot be taken for a new one.

Resets
------

Each reset is asserted and released at any time, and is sampled by its own
clock, which must run throughout.

``rst_n`` resets the core: the load distributor, the lanes, the result merge,
the applied configuration (all lanes disabled, P = C = K = 1) and the core's
side of the crossings. It must be held low for at least 40 clk cycles, so
that the APB side has seen the core's side of the crossings at rest before the
core leaves reset. ``load_ready`` falls at the third or fourth clk edge after
``rst_n`` falls, depending on whether the first edge sees it low. A beat taken
at that edge or earlier is discarded with the rest of the core's state.
``result_valid`` falls at the same edge. ``load_ready`` rises again at the
13th or 14th clk edge after ``rst_n`` rises, when every lane is out of reset,
unless an apply is under way by then. ``result_valid`` stays low until a new
row pair completes.

During a core reset alone the APB side keeps working. Its reads return the
registers, STATUS shows APPLIED = 0, and ``RESULTS`` reads an undefined value
until the reset ends and 0 after it. An apply that the core had not finished
when the reset began is carried out again after the reset, with the same
values. One that it had just finished, while BUSY still read 1, can instead
be lost with the rest of the applied configuration. BUSY then falls once as
usual and APPLIED reads 0.
A target armed in ``RESULTS_TARGET`` before the APB side
sees the core reset is disarmed, as `Results reached`_ says, so firmware
writes the target again after a core reset.

``presetn`` resets the APB side: every register, the interrupt and the APB
side of the crossings. It must be held low for at least 4 pclk cycles.
``apb_pready``, ``apb_pslverr`` and ``apb_irq`` fall at the third or fourth
pclk edge after ``presetn`` falls, so every APB output holds its reset value
before a shortest ``presetn`` ends, and an access in progress then waits.
After ``presetn`` rises, an access that was waiting or that starts in the first cycle completes
at the fourth or fifth pclk edge. Until the fifth or sixth pclk edge after
``presetn`` rises, STATUS reads BUSY 1 and its other bits 0, so writes to
``CTRL`` and ``CONFIG`` are refused. During an APB reset alone the core keeps
working: rows, results and the applied configuration are unaffected, and an
apply that the core had taken is completed. An error reported during the APB
reset sets its bit once the reset ends. An error whose report was under way
when the reset began can set its bit again after the reset.

At power-up, or whenever both resets start together, ``rst_n`` must stay low
until at least four pclk cycles after ``presetn`` fell, besides its own
minimum. The core's side of the apply crossing samples the APB side's request
as soon as the core leaves reset, and the request is only known once the APB
reset has taken hold. When an APB reset takes hold during a core reset, an
apply that the core had not finished is carried out again only if its request
still stands when the core samples it after its reset. Otherwise it is lost,
BUSY falls and APPLIED reads 0.

No port completes a transfer while the logic behind it is in reset.

Throughput
----------

A lane takes two cycles per pair and about eight per offset at the end of a
row, with two multipliers, and half of each with four. Every row costs about
eight cycles more with either number, and up to eleven in the shortest rows,
so P = C = K = 1 takes 40 cycles a row pair at two multipliers (44 at the top
with all eight lanes) and 32 at four, against 20 and 10 from the pairs and
offsets alone. With the workload of the plan (P = 208, C = 112, K = 2) every lane
completes a row in at most 453 cycles at two multipliers, in steady state,
while all eight lanes run.

Lane ports
----------

Each lane is one ``dqc_lane``. Its ports are driven and read by the top's
distributor and merge, and are timed as internal paths of the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's lane reset pipeline, active low
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - half-beat handshake
   * - ``load_data``
     - in
     - 128
     - half of a beat: bits 127:0 of the beat first, then 255:128
   * - ``load_target``
     - in
     - 2
     - the beat's target
   * - ``flush``
     - in
     - 1
     - one-cycle pulse: discard the partly loaded row pair and restart the
       weight and constant tables at entry 0
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``result_data``
     - out
     - 128
     - result, as at the top
   * - ``cfg_pairs``, ``cfg_columns``, ``cfg_offsets``
     - in
     - 8, 8, 2
     - P - 1, C - 1, K - 1
   * - ``stat_idle``
     - out
     - 1
     - 1 from the cycle after the lane holds no complete row pair, no result
       and no buffered half-beat
   * - ``stat_error``
     - out
     - 1
     - high for one cycle, in the cycle after a flush that discards a partly
       loaded row pair
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

The lane receives each beat as two half-beats, the first carrying bits 127:0.
It takes only beats that the distributor has checked. A column half-beat holds
two words and an entry half-beat one entry. ``load_ready`` and ``stat_idle``
come from registers. ``stat_idle`` is 0 from the cycle after the lane accepts
a half-beat, and a partly loaded row pair does not hold it at 0. ``flush`` is
given only while ``stat_idle`` is 1 and no half-beat is offered. ``cfg_*``
change only in the cycle after a flush. A row pair starts when its 2K inverse
entries and C column words are stored. Results leave in row order, even row
first.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade of Crewel-DQC has release 1.1's ports, registers, function
and throughput in core cycles, with ``clk`` at 833 ps. ``pclk`` stays at
10 ns and the scan clock at 100 MHz. What counts core cycles against the APB
clock or against time changes as follows; every other figure of this
document holds for both grades.

- Results between two pclk samples. The core completes at most one result
  in each clk cycle, and 10 ns holds 12.0 clk cycles at 833 ps, so 12 or 13
  clk edges fall between two pclk edges. The Gray-coded count crosses within
  one core period, so a sample may see a count up to one core cycle older or
  newer than its neighbour saw: at most fourteen results pass between two
  samples (twelve at 937 ps). This is far below 2^31, and `Results reached`_
  holds as written.
- Core reset minimum. ``rst_n`` must be held low for at least 40 clk cycles
  in both grades (33.3 ns at 833 ps). The length that binds is set by an
  apply whose acknowledge the reset cuts short. With ``rst_n`` falling just
  after a clk edge E0, the core's reset synchronizer takes it at E2 (E3 when
  the first edge resolves late), and the core's side of the crossings (the
  result count, the apply's busy and acknowledge, the error requests) is
  cleared at E4 (E5). An acknowledge that was high until then can still be
  caught by the APB side at a pclk edge up to 5T after the fall, and the APB
  side then drops its request two pclk edges later, so the drop reaches the
  core by 6T + 20 ns. The core first samples the request (N + 3)T after the
  fall, where N is the reset's length in cycles, and this must come after the
  drop, or the core applies a second time after BUSY has fallen: (N - 3)T
  must exceed 20 ns, so N is at least 28 at 833 ps and 25 at 937 ps. The
  results-reached compare sees the core running again only through a
  synchronizer as deep as the count's, which then already holds the cleared
  count, and a target is disarmed once the APB side has seen the reset,
  which takes NT over 10 ns. 40 cycles leave 37T - 20 ns = 10.8 ns at 833 ps
  and 14.7 ns at 937 ps. The reason that `Resets`_ gives (the APB side has
  seen the core's side at rest through its synchronizers, 6T + 30 ns after
  the fall, before the core leaves reset at (N + 2)T) holds at 937 ps with
  3.7 ns to spare, and at 833 ps it does not, which no logic needs. These
  orderings rest on the crossing bounds, which sign-off times, and on this
  count of edges. The bench's resets run without delays.
- Unchanged in cycles: ``load_ready`` falls at the third or fourth clk edge
  after ``rst_n`` falls and rises at the 13th or 14th after it rises;
  ``presetn`` must be held low for at least 2 pclk cycles; at power-up or
  when both resets start together, ``rst_n`` stays low until four pclk
  cycles after ``presetn`` fell, besides its own minimum.

The first floorplan
-------------------

Release 1.4.2, the first floorplan's release at both grades, differs from
the above in two points.

- ``presetn`` must be held low for at least 2 pclk cycles. ``apb_irq``
  falls one edge after ``apb_pready``, at the fourth or fifth pclk edge
  after ``presetn`` falls, and is undefined until then, also when a
  shortest ``presetn`` has already risen, so the chip's interrupt
  controller ignores it until the fifth pclk edge after ``presetn`` falls.
- At 1.067 GHz the result count's synchronizer inputs share the 937-ps
  bound of the other crossings. The routed top also meets the 804-ps bound
  of release 2.1 (Crewel-DQC releases, Release 2.1).
