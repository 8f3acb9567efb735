Status latencies against the interface
======================================

The interface's status latency table gives, for each status event, the
``clk`` cycle from which ``STATUS`` shows its bit and the ``hclk`` edges at
which ``IRQ_STATUS`` and ``irq`` follow. Before these runs the bench's model
set the protocol-error bit in the cycle of the breach, 4 to 6 cycles before
the RTL, and the ECC bits at the restore port rather than at the log read.
No read fell inside those windows, so the stated figures were unchecked.

Run ``status-latency``
----------------------

``make status-latency`` runs the bench's test ``latency`` (``+seed=12``)
in the bench's own build, since it reads the design's ``status_bits``,
``rollback_active`` and lane 0's log reads. It makes each event once, in a
quiet unit, and prints the cycle in which the RTL sets the bit, counted
from the event, and the ``hclk`` edge at which an ``IRQ_STATUS`` read first
shows it and at which ``irq`` rises, counted from the ``clk`` edge that
begins the RTL's set cycle. ``IRQ_STATUS`` is read at eight consecutive
``hclk`` edges around the change, and ``irq`` is sampled after every edge.
The interface's figure is in parentheses. For the ECC events the reference
is the log read of the faulted record, found inside the design, and the
row also gives the cycle in which the record is first presented on the
restore port and the read cycle that the bench computes from the
interface's rule. The target fails on any difference.

``rbu`` at 709 ps (``build/tb/status_latency.txt``):

.. list-table::
   :header-rows: 1

   * - Event
     - Reference
     - ``STATUS`` cycle
     - ``IRQ_STATUS`` edge
     - ``irq`` edge
   * - record past its lane's mark (257th)
     - acceptance
     - 4 (4)
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - beat 0 of an image more than 128 steps after the last one
     - acceptance
     - 5 (5)
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - prediction outside the window
     - acceptance
     - 6 (6)
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - second prediction for a step
     - acceptance
     - 6 (6)
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - value outside the window
     - acceptance
     - 6 (6)
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - mismatching value with no complete checkpoint
     - acceptance
     - 6 (6)
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - double-bit error, first record of the walk
     - log read
     - 6 (6), 2 after presentation
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - single-bit error, first record of the walk
     - log read
     - 6 (6), 2 after presentation
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - single-bit error, fourth record, read before a stall
     - log read
     - 6 (6), 5 before presentation
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - single-bit error, seventh record, read after the stall
     - log read
     - 6 (6), 2 after presentation
     - 3 (3 or 4)
     - 3 (3 or 4)
   * - ``resolve_squash`` (bit 3 set)
     - squash
     - 0 (0)
     - not shown
     - not affected
   * - ``resolve_resume`` (bit 3 clear)
     - resume
     - 0 (0)
     - not shown
     - not affected

In the stalled rows ``restore_ready`` is low from the squash to 12 cycles
after it. The fourth record is read in cycle 4 after the squash and waits
in the restore buffer, and the seventh is read in the cycle after the
second record is accepted, as the interface's read rule gives. In every
ECC row the bench's read cycle equals the design's.

The same figures come from ``rbu10``, ``rbu_eco1``,
``rbu10_eco1`` and ``rbu_lp`` at 709 ps and from ``rbu_fast`` at 625 ps.
``rbu_lp`` and ``rbu_fast`` share their RTL, and their macro clock gates
leave the log read pipeline as it is. ``eco1`` changes only the write path
of ``rbu_ahb.sv``, which moves neither the status synchronizer nor ``irq``.
Runs at 500, 600 and 667 ps with the ``rbu`` build gave them too.

Every figure agrees with the interface, so the interface needs no
correction, and no latency that a requirement fixes is involved: the
requirements fix only the squash and first restore latencies. The
ignored transfers that are not in the table (with no slot live, for a
received step, in a rollback) reach the protocol-error bit through the
same compare register in the resolve unit as the three that are.

The model follows the interface
-------------------------------

The bench now sets bit 0 4, 5 or 6 cycles after the breach, as the table
states, and bit 3 in the squash cycle and clears it in the resume cycle,
as before. It follows each lane's walk with the interface's read rule
(first cycle after the squash that added the record to the walk, after the
lane's previous read and after the acceptance of the record five places
before it) and sets the ECC bits, and counts the ECC counters, from the
read. Nothing inside the design is read for this.

Run ``registers`` then places, for each of the 12 events above, one
``STATUS`` read that samples the set cycle and one that samples the cycle
before it. The read is planned from the ``hclk`` edge that presents it, and
the event's transfer is driven so that the interface's figure falls on the
planned cycle. The bench then checks the sampled cycle from the times of
the read and the expected bits of that cycle exactly. It takes the next
cycle's bits as well only where the request edge lies within 10 ps of the
first ``clk`` edge after it, where a synchronizer stage could miss it.
``check_status`` elsewhere keeps its two cycles. A third instance of each
event reads ``IRQ_STATUS`` at eight consecutive edges, with only its bit
enabled, and checks bits 2:0 and 31 at every edge and ``irq`` after every
edge. Squash and resume must show in neither. A read plan that misses
either side of a set cycle fails the run. None of the 36 windows met the
10 ps guard at 709 ps at any level. With the ``rbu`` build the windows also
pass at 500, 600, 625 and 667 ps (one window met the guard at 667 ps),
although ``registers`` fails at 500 and 667 ps before them, in the
handshake alignment whose repair is separate.

One cycle or edge moved
-----------------------

The plusargs ``+status_shift_bit`` and ``+status_shift`` move the bench's
expectation of one ``STATUS`` bit by cycles, ``+irq_status_shift_bit`` and
``+irq_status_shift`` that of one ``IRQ_STATUS`` bit by ``hclk`` edges, and
``+irq_shift`` that of ``irq``. ``make bench-status-shifts`` runs
``registers`` with each of the 16 shifts (each bit one cycle or edge later
and earlier) and requires a window's own failure message in each. Every one
failed as it must at ``rbu``, ``rbu10`` and ``rbu_lp``, for example::

    shift status0-later: fails as it must, cycle 20221 (14336.689 ns): status window: STATUS reads 00000001 sampling cycle 20198, expected 0 (record past its lane's mark in cycle 20194, bit 0 from cycle 20198)
    shift status3-earlier: fails as it must, cycle 24547 (17403.823 ns): status window: STATUS reads 00000004 sampling cycle 24509, expected c (squash in cycle 24506, bit 3 from cycle 24510)
    shift irq_status1-later: fails as it must, cycle 22835 (16190.238 ns): status window: IRQ_STATUS reads 00000002 at hclk edge 3 after cycle 22790, bit 1 expected 0 (double-bit error, first record)
    shift irq-earlier: fails as it must, cycle 20372 (14444.238 ns): status window: irq 0 after hclk edge 2 after cycle 20330, expected 1 (record past its lane's mark)

Bit 3 one cycle earlier also fails the existing rollback sweep of
``registers``, whose reads take either of two cycles. A shift one cycle
later passes that sweep, which is why the windows read one exact cycle.

Bench results and time
----------------------

``make bench`` passes all 12 runs at ``rbu``, ``rbu10``, ``rbu_eco1``,
``rbu10_eco1`` and ``rbu_lp``. At ``rbu_fast`` 10 runs pass, and
``registers`` and ``reset`` fail at 625 ps with the messages that
``fast/bench_misses.tsv`` lists, in the same cycles, since the status
windows come after the clear sweep that fails first. Built as sign-off
builds it, without the checks inside the design, the bench passes
``registers``, ``ecc`` and ``protocol`` at ``rbu``, and its test
``latency`` fails at once, since it needs those checks.

The windows add about 5,100 ``clk`` cycles to ``registers`` (20,255 to
25,361 at ``rbu``, 20,655 to 25,789 at ``rbu10``). Times are user CPU of
the ``-O0`` build of ``make bench``, the median of three runs of each
build, taken alternately on the shared machine.

.. list-table::
   :header-rows: 1

   * - Run ``registers``
     - Before
     - After
   * - ``rbu``
     - 1.15 s
     - 1.45 s
   * - ``rbu10``
     - 1.42 s
     - 1.82 s

``rbu10``'s twelve runs took about 29 s of CPU before, so they stay near
29.4 s against sign-off's 40 s.

What is not checked
-------------------

- The later figure of each window, a synchronizer stage that misses a
  change, is never produced in simulation and is not checked.
- The clear of a bit by a write of 1 is not in this table. Its cycle is
  checked inside the design by ``make bench`` only, and at the ports by
  the clear sweep of ``registers``.
- Two breaches that meet in one cycle, and ECC errors on several lanes in
  one walk, are not placed in a window.
