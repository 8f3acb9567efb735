Interface of the speculation and rollback unit
==============================================

The unit sits beside the lanes of one evaluation cluster. Each lane logs the
old contents of every state location that it overwrites, the cluster sends a
register image at every checkpoint, and the resolve port carries predictions
and the cross-device values that settle them. On a mismatch the unit squashes
the cluster, sends each lane its logged records newest-first, replays the
checkpoint image and signals resume.

This document gives everything that is seen at the ports and the AHB
registers. It is written so that a testbench can be built from it alone.
``LANES`` is the number of lanes (8 in this implementation). All cycle
counts are in ``clk`` cycles unless a clock is named.

Ports
-----

Every port in the ``clk`` domain is sampled and driven on the rising edge of
``clk``. Every output is driven from a register.

.. list-table:: Lane ports (north edge), one group per lane ``L``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``capture_valid[L]``
     - in
     - 1
     - a log record is presented
   * - ``capture_ready[L]``
     - out
     - 1
     - the unit can accept a record
   * - ``capture_record[88L+87:88L]``
     - in
     - 88
     - the record
   * - ``restore_valid[L]``
     - out
     - 1
     - a restore record is presented
   * - ``restore_ready[L]``
     - in
     - 1
     - the lane can accept a restore record
   * - ``restore_record[88L+87:88L]``
     - out
     - 88
     - the restore record

.. list-table:: Image ports (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``image_in_valid``, ``image_in_ready``
     - in, out
     - 1
     - image intake handshake
   * - ``image_in_step``
     - in
     - 8
     - step of the image, read with beat 0
   * - ``image_in_data``
     - in
     - 256
     - one beat of the image
   * - ``image_out_valid``, ``image_out_ready``
     - out, in
     - 1
     - image replay handshake
   * - ``image_out_step``
     - out
     - 8
     - step of the image being replayed, on every beat
   * - ``image_out_data``
     - out
     - 256
     - one beat of the replayed image

.. list-table:: Resolve ports (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``resolve_valid``, ``resolve_ready``
     - in, out
     - 1
     - transfer handshake
   * - ``resolve_kind``
     - in
     - 1
     - 0 for a prediction, 1 for a value
   * - ``resolve_step``
     - in
     - 8
     - step tag of the prediction or value
   * - ``resolve_value``
     - in
     - 128
     - predicted or received value
   * - ``resolve_squash``
     - out
     - 1
     - one-cycle pulse that starts or retargets a rollback
   * - ``resolve_squash_step``
     - out
     - 8
     - step of the rollback target, valid with ``resolve_squash``
   * - ``resolve_resume``
     - out
     - 1
     - one-cycle pulse that ends a rollback
   * - ``resolve_commit_step``
     - out
     - 8
     - oldest step whose value has not been received

.. list-table:: Clocks, resets, AHB-Lite and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock (709 ps; 625 ps in ``rbu_fast``) and core reset, active low
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - AHB clock (2.0 ns, asynchronous to ``clk``) and AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - interrupt, a level in the ``hclk`` domain
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - 
     - scan shift enable and chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - chain outputs

Handshakes
----------

Capture, restore, image and resolve ports use the same valid and ready rule.
A transfer takes place in a cycle in which both valid and ready are high.
A sender that raises valid keeps it high, with its payload unchanged, until
the transfer, except where this document allows a withdrawal (records and
images of a squashed step). A receiver may raise or lower ready in any
cycle, and ready does not depend on valid in the same cycle. The unit
withdraws nothing that it presents.

Records and images
------------------

.. list-table:: Log and restore record
   :header-rows: 1

   * - Bits
     - Field
   * - 87:72
     - ``address``, the state location
   * - 71:64
     - ``step``, the step that overwrote the location
   * - 63:0
     - ``old_data``, the location's contents before the write

An image is 16 beats of 256 bits, beat 0 first. ``image_in_step`` is read
in the cycle of beat 0 and ignored on beats 1 to 15. On replay every beat
carries the image's step on ``image_out_step``.

Step tags are 8 bits and compare modulo 256 relative to the step of the
oldest live checkpoint (the base). A step ``a`` is before step ``b`` when
``(a - base) mod 256 < (b - base) mod 256``. The interface rules below and
the commit limit keep every live step within 255 of the base.

Normal operation
----------------

Capture
~~~~~~~

Each lane sends one record per cycle at most, in step order. A record that
is accepted is written to the lane's log, a circular buffer of 512 records.
``capture_ready[L]`` is low only:

- while the lane's log holds 512 live records,
- from the squash cycle of a rollback through its resume cycle,
- while the core is in reset, and in the cycle after the core reset ends,
- for one cycle, four cycles after a mismatching value that starts no
  rollback (see Protocol errors).

With ``capture_valid`` high on every lane and none of these conditions, the
unit accepts one record per lane per cycle, also in cycles in which an image
beat is accepted.

Checkpoints and marks
~~~~~~~~~~~~~~~~~~~~~

The cluster sends a register image at each checkpoint. The unit holds 16
image slots. A slot is live from the cycle in which beat 0 of its image is
accepted until it is freed. A live slot is a complete checkpoint only once
its 16th beat has been accepted. Only a complete checkpoint can be a
rollback target.

In the cycle in which beat 0 of the image for step ``X`` is accepted, lanes
may still present records of step ``X-1``. Records of step ``X`` are
presented only from the next cycle on. Each lane's mark for the slot is its
log position after that cycle's acceptances, so the records logged after
the mark are exactly the records of steps ``X`` and later.

``image_in_ready`` before a beat 0 is low only while 16 slots are live,
during a rollback (squash cycle through resume cycle), and while the core is
in reset and in the cycle after the core reset ends. With 16 slots live it
rises two cycles after a freeing takes effect. Once beat 0 has
been accepted, ``image_in_ready`` stays high through beat 15, unless a
rollback begins. From the squash cycle on it is low, the partial image is
abandoned and its slot is freed, and the next beat accepted after resume is
beat 0 of a new image.

Predictions, values and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``resolve_ready`` is high in every cycle outside reset. A transfer with
``resolve_kind`` 0 writes the prediction for ``resolve_step``; a transfer
with ``resolve_kind`` 1 delivers the received value for that step. The unit
holds predictions for 64 in-flight steps, indexed by ``step[5:0]``.

``resolve_commit_step`` is the oldest step whose value has not been
received. It is 0 after reset, takes the step of the first image when beat
0 of that image is accepted with no slot live (shown from the second cycle
after that beat; a resolve transfer in the beat's own cycle is already
checked against it), and from then on only moves forward, by at most one
step per cycle, past each step whose value has been received. It stops at
191 steps past the oldest live checkpoint until that checkpoint is freed,
so that no tag can alias while the next image is incomplete or its freeing
waits for resume. A value counts as received whatever its outcome (match,
mismatch or no prediction), and it stays received through a rollback.
``resolve_commit_step`` shows the step after ``S`` from the cycle after it
first shows ``S``, or from the third cycle after the value for ``S`` is
accepted if that is later. For a step held at the limit, the next step
shows from the second cycle after the freeing takes effect, if that is
later still. A transfer is judged against the 64-step window that starts
at the ``resolve_commit_step`` shown in the cycle after the transfer is
accepted, or at the first image's step for a transfer in that image's
beat-0 cycle.

A value for step ``S`` is compared with the prediction for ``S``:

- a valid prediction that equals the value is a match,
- a valid prediction that differs is a mismatch, which starts or retargets
  a rollback as described below,
- no valid prediction (never written, or invalidated by a rollback) is
  counted as a value with no prediction, and nothing else happens.

A prediction presented in cycle ``t`` is used by a value for the same step
presented in cycle ``t+1`` or later. A value presented before its
prediction finds no prediction, and the later prediction is a protocol
error.

The oldest live checkpoint is freed when the next live checkpoint is
complete and ``resolve_commit_step`` has reached that checkpoint's step.
The condition holds from the first cycle in which ``resolve_commit_step``
shows that step or a later one, once the checkpoint's 16th beat was
accepted in an earlier cycle. The freeing takes effect in the second cycle
after that, or in the first later cycle that none of these rules bars:

- no freeing in the three cycles after another freeing,
- no freeing in the third and fourth cycles after a beat 0 is accepted,
- no freeing from the cycle before a ``resolve_squash`` up to the cycle
  before ``resolve_resume``.

A freeing that a rollback held back therefore takes effect in the resume
cycle, or in the second cycle after its condition if that is later, unless
a mismatch decided in the resume cycle starts another rollback. The
live-slot count of the ``COMMIT`` register shows a new slot from the second
cycle after its beat 0 is accepted, and a free from the cycle after it takes
effect. Each lane's log releases the records before that checkpoint's
mark two cycles after the freeing takes effect, so a full log's
``capture_ready`` rises three cycles after the freeing takes effect.

Rollback
--------

Timing without contention
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the mismatching value is accepted on the
resolve port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Seen at the ports
   * - 0
     - value accepted
   * - 3
     - last cycle in which records and image beats are accepted
   * - 4
     - ``resolve_squash`` high with the target's step on
       ``resolve_squash_step``; ``capture_ready`` and ``image_in_ready``
       low
   * - 9
     - first ``restore_valid`` on each lane that has records to restore

The limits are 4 cycles from the value to squash, and 6 cycles from squash
to the first restore record on every lane with records to restore.

Target, squash and walk
~~~~~~~~~~~~~~~~~~~~~~~

The target is the newest complete checkpoint whose step is at or before the
mismatching step. An image whose 16th beat is accepted in cycle 2 or later
does not take part, and is abandoned with its slot. At squash:

- slots newer than the target are freed, and the target stays live,
- every prediction for a step at or after the target is invalidated,
  including one accepted in the squash cycle or in the cycles before it,
- values that have been received stay received.

Each lane then sends, on its restore port, every record that it logged
after its mark for the target, newest first, one per cycle while
``restore_ready`` is high. A restore record has the logged address and step
and the old data after SEC-DED correction. A lane with no records past the
mark sends nothing. After the rollback each lane's log ends at its mark for
the target, and the next record accepted follows it.

Replay and resume
~~~~~~~~~~~~~~~~~

When every lane's last restore record has been accepted, the unit replays
the target image on ``image_out``, 16 beats in order, each with the
target's step on ``image_out_step``. ``image_out_valid`` rises six cycles
after the last restore record is accepted, or seven cycles after the squash
cycle when no lane has a record to restore. Each beat after the first is
presented in the cycle after the one before it is accepted.
``resolve_resume`` is high for one cycle, two cycles after the 16th beat
has been accepted. From the cycle after ``resolve_resume``,
``capture_ready`` and ``image_in_ready`` follow the rules of normal
operation again.

Second mismatch during a rollback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A value for a step at or after the current target that is accepted from
the squash cycle on finds no valid prediction, because squash invalidated
it, and is counted as a value with no prediction. Values accepted in the
three cycles after the mismatching value read their predictions before
the invalidation: they count as matches or mismatches, and a mismatch at or
after the target starts nothing. A mismatch for a step before the current
target retargets the rollback:

- ``resolve_squash`` is high again, four cycles after that value, with the
  new target's step,
- slots newer than the new target are freed and predictions from the new
  target on are invalidated,
- each lane's walk carries on newest first down to its mark for the new
  target,
- a replay in progress is abandoned, and the new target's image is replayed
  from beat 0 once every lane's last restore record has been accepted. Its
  ``image_out_valid`` rises six cycles after the last restore record is
  accepted or seven cycles after the new squash cycle, whichever is later.

A beat that is on ``image_out`` when the new squash is presented stays
there until accepted, and a beat of the old image can first appear in the
cycle of the new squash, but in no later cycle. The cluster therefore tells
the images apart by ``image_out_step`` and uses only beats whose step
equals the last ``resolve_squash_step``, counting a squash presented in the
same cycle. ``resolve_resume`` follows only the last image.
Retargets can repeat. A mismatch that is decided in the resume cycle starts
a new rollback, so ``resolve_squash`` can follow ``resolve_resume`` in the
next cycle. The latency limits apply to uncontended rollbacks
only.

Rules that the lanes and the cluster keep
-----------------------------------------

- A lane's records come in step order.
- After reset, one complete image is sent before the first prediction.
- Records of step ``X`` come only after the cycle in which beat 0 of the
  image for ``X`` is accepted.
- Consecutive images are at most 128 steps apart, and the next image's
  beat 0 comes before any lane holds 256 records past its newest mark.
- The prediction for step ``S`` is written before its value arrives, and
  only while ``S`` is less than 64 steps after ``resolve_commit_step``.
- From the cycle after squash through the resume cycle, lanes present no
  records and the cluster starts no image and writes no prediction. A
  record or image beat of a squashed step that was not accepted is
  withdrawn, and a partial image is abandoned. Values may keep arriving.
- After resume the cluster evaluates again from the target's step. For a
  step whose value has already been delivered it uses that value and writes
  no prediction.

Protocol errors
---------------

The unit counts each breach that it can see, sets the sticky status bit
``protocol_error`` and ignores the offending transfer where stated:

.. list-table::
   :header-rows: 1

   * - Breach
     - Outcome
   * - a record accepted while the lane already holds 256 records past its
       newest mark
     - the record is logged
   * - beat 0 of an image more than 128 steps after the previous image,
       counted modulo 256, so that an image behind the previous one is also
       a breach
     - the image is taken
   * - a prediction for a step with a valid prediction, for a received
       step, outside the 64-step window, or from the cycle after squash
       through the resume cycle
     - the prediction is ignored
   * - a value outside the 64-step window or for a step already received
     - the value is ignored
   * - a prediction or value while no slot is live
     - ignored
   * - a mismatch with no complete checkpoint at or before its step
     - no rollback; ``capture_ready`` is low for one cycle, four cycles
       after the value, and ``image_in_ready`` is not affected

After an image behind the previous one, the unit's behaviour is free until
a core reset.

Resources that two requests can meet on
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - prediction and value for one step in adjacent cycles
     - prediction first: the value is compared with it; value first: the
       value has no prediction and the prediction is a protocol error
   * - capture write and walk read of one log bank
     - cannot meet: the last record is written in the squash cycle and the
       walk reads from the cycle after
   * - image intake and replay on one image macro
     - cannot meet: intake stops in the squash cycle and replay starts
       after the walks
   * - second mismatch during a rollback
     - older step: retarget; at or after the target: no prediction
   * - value for a squashed step
     - no prediction, received
   * - prediction accepted in the squash cycle
     - discarded if its step is at or after the target, written otherwise
   * - image completing while a target is chosen
     - not a target; freed with the slots newer than the target
   * - commit reaching a checkpoint during a rollback
     - the freeing waits for resume
   * - AHB access to a core register during a core reset, or right after
       either reset
     - see Resets

SEC-DED and error injection
---------------------------

The log keeps a (72,64) SEC-DED check byte with each record's old data. On
a walk a single-bit error in the 72-bit codeword is corrected and counted
as ``ecc_corrected``. A double-bit error is counted as
``ecc_uncorrectable``, and the record is sent with the old data bits as
read, uncorrected. Both set their sticky status bits.

The error-injection register arms a one-shot fault for the next record
accepted on a chosen lane. That record's stored codeword gets bit ``a``
inverted, and also bit ``b`` when ``double`` is set. Bits 0 to 63 are the
old data and 64 to 71 the check byte. A position of 72 or more flips
nothing, and ``a`` equal to ``b`` flips one bit. The fault goes to the
first record accepted on that lane once the write has completed on the
bus. The register's ``armed`` bit clears when the fault has been applied.
A write to ``INJECT`` while a fault is armed is ignored, writing 0 to
``armed`` does not disarm, and a lane number of ``LANES`` or more stores
the fields but arms nothing. ``rbu_a1`` changes the second rule (below).

In cycles, an arming write takes effect in the cycle ``S`` in which it is
served, found from its request edge as for a ``STATUS`` read. The first
record accepted on the lane in cycle ``S+1`` or later takes the fault, and
``armed`` reads 1 in cycles ``S+1`` to ``A+2``, where ``A`` is the cycle in
which that record is accepted.

Withdrawal (``rbu_a1``)
~~~~~~~~~~~~~~~~~~~~~~~

In ``rbu_a1`` a write to ``INJECT`` with bit 31 low while a fault is armed
withdraws the fault. A write with bit 31 high while armed is still ignored.
A withdrawal leaves no lane armed: no record accepted after it takes the
fault, and a later arm of the same lane follows the rule above. The lane,
``a``, ``b`` and ``double`` fields keep the withdrawn fault's values, and
``armed`` reads 0.

Let ``S`` be the cycle in which the write with bit 31 low is served and
``A`` the cycle in which the first record after the arm is accepted on the
armed lane. The outcome depends only on ``A``:

.. list-table::
   :header-rows: 1

   * - First record accepted in
     - Record takes the fault
     - The write with bit 31 low
     - Fields after the write
   * - ``A`` <= ``S-3``
     - yes
     - finds ``armed`` at 0 and is an ordinary write that arms nothing
     - the written lane, ``a``, ``b``, ``double``
   * - ``S-2`` <= ``A`` <= ``S``
     - yes
     - a withdrawal
     - the fault's own
   * - ``A`` >= ``S+1``, or no record
     - no
     - a withdrawal
     - the fault's own

``armed`` reads 0 from cycle ``S+1`` on in every row. A new arm of the
withdrawn lane, served in cycle ``S2`` after ``S``, gives its fault to exactly
one record, the first accepted on that lane in cycle ``S2+1`` or later, and
``armed`` reads 1 from cycle ``S2+1`` until two cycles after that record is
accepted.

AHB registers
-------------

The slave takes a transfer when ``hsel``, ``htrans[1]`` and ``hready`` are
high. Every access is a 32-bit word access at ``haddr[11:2]``; ``hsize`` is
not decoded. Addresses 0x000 to 0x0FF are ``hclk`` registers, answered with
no wait state. Addresses 0x100 to 0x1FF are core registers, reached through
a request and acknowledge handshake with ``hreadyout`` low meanwhile. An
unmapped address reads 0 and ignores writes. Reserved bits read 0. A write
to a read-only register is answered OKAY and changes nothing. Addresses
0x200 to 0xFFF are unmapped and answered with no wait state. An ERROR
response takes two cycles, as AHB-Lite defines. As AHB-Lite also requires,
``hready`` equals this slave's ``hreadyout`` from the edge that takes an
address of this slave to the end of its data phase, and masters drive IDLE
while ``hresetn`` is low. The handshake's timing holds for clocks that each
keep within 5% of their nominal period.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``hclk``
     - 0x5242_55nn, nn = ``LANES``
   * - 0x004
     - ``IRQ_ENABLE``
     - RW
     - ``hclk``
     - bits 2:0 enable the status bits onto ``irq``; reset 0. A read right
       behind a write returns the written value, and ``irq`` follows the
       new enables from the ``hclk`` edge after the write's data edge.
   * - 0x008
     - ``IRQ_STATUS``
     - RO
     - ``hclk``
     - bits 2:0 the status bits as seen in ``hclk``, bit 31 ``irq``
   * - 0x00C
     - ``REVISION``
     - RO
     - ``hclk``
     - bits 7:4 base revision, bits 3:0 metal revision: 0xA0 in
       ``rbu_a0``, 0xA1 in ``rbu_a1``; reads 0 in the other levels
   * - 0x100
     - ``STATUS``
     - RW1C
     - core
     - bit 0 ``protocol_error``, bit 1 ``ecc_uncorrectable``, bit 2
       ``ecc_corrected``, sticky; bit 3 rollback in progress (RO)
   * - 0x104
     - ``INJECT``
     - RW
     - core
     - bits 6:0 ``a``, bits 14:8 ``b``, bit 16 ``double``, bits 23:20 lane,
       bit 31 ``armed`` (write 1 to arm)
   * - 0x108
     - ``COMMIT``
     - RO
     - core
     - bits 7:0 ``resolve_commit_step``, bits 20:16 live slots
   * - 0x110
     - ``ROLLBACKS``
     - RO
     - core
     - squashes presented, retargets included
   * - 0x114
     - ``MISMATCHES``
     - RO
     - core
     - values that differed from a valid prediction
   * - 0x118
     - ``MATCHES``
     - RO
     - core
     - values equal to a valid prediction
   * - 0x11C
     - ``NO_PREDICTION``
     - RO
     - core
     - values with no valid prediction
   * - 0x120
     - ``ECC_CORRECTED``
     - RO
     - core
     - corrected single-bit errors
   * - 0x124
     - ``ECC_UNCORRECTABLE``
     - RO
     - core
     - detected double-bit errors
   * - 0x128
     - ``PROTOCOL_ERRORS``
     - RO
     - core
     - protocol errors
   * - 0x12C
     - ``RESTORED``
     - RO
     - core
     - restore records accepted, all lanes
   * - 0x140 + 4L
     - ``CAPTURED[L]``
     - RO
     - core
     - records accepted on lane ``L``

Counters are 32 bits, wrap, and are cleared by the core reset. A status
event in the same cycle as a write of 1 to its ``STATUS`` bit leaves the bit
set. ``irq`` is high while any status bit and its enable are both set.

A read of a counter or of ``COMMIT`` returns the value of the cycle that a
``STATUS`` read samples (below). A counter includes an event from the cycle
given here, with cycle 0 as in the status latency table:

.. list-table::
   :header-rows: 1

   * - Counter
     - Includes the event from
   * - ``CAPTURED[L]``
     - cycle 3 after the record is accepted
   * - ``RESTORED``
     - cycle 4 after the restore record is accepted
   * - ``ROLLBACKS``
     - cycle 2 after ``resolve_squash``
   * - ``MATCHES``, ``MISMATCHES``, ``NO_PREDICTION``
     - cycle 5 after the value is accepted
   * - ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``, ``PROTOCOL_ERRORS``
     - the cycle after the event sets its ``STATUS`` bit

Breaches that set ``protocol_error`` in the same cycle are counted
together, an image breach with a resolve breach (a prediction or value that
is ignored, or a mismatch with no checkpoint) among them, and each is in
``PROTOCOL_ERRORS`` from the cycle after that one.

A ``STATUS`` read returns bits 3:0 as they stand in one ``clk`` cycle, the
last cycle before the ``clk`` edge that serves the request. The request
rises at the ``hclk`` edge after the one that samples the address phase,
and reaches the core through a two-flop synchronizer, so the read shows the
cycle that begins at the second ``clk`` edge at or after the request's
edge, or at the third when the first synchronizer stage misses the request.
The request rises at that edge only when the address phase is sampled at
least three ``hclk`` edges after the edge that ended the previous core
register access, because it waits until the acknowledge of that access has
been seen low. The sampled bits are on ``hrdata`` at the end of the data
phase, which is the fourth ``hclk`` edge after the ``clk`` edge that ends the
sampled cycle, or the fifth when the acknowledge misses the first stage of
its synchronizer.

Status latency
~~~~~~~~~~~~~~

Each ``STATUS`` bit changes in the ``clk`` domain a fixed number of cycles
after the event that causes it. In the table below cycle 0 is the cycle of the
event, which for a transfer is the cycle in which it is accepted. A
``STATUS`` read returns 1 in a bit when the cycle that it samples (see
above) is the listed cycle or a later one, and the bit's old value when it
samples an earlier cycle. Bits 2:0 then stay set until a write of 1 or the
core reset clears them.

Bits 2:0 reach ``IRQ_STATUS`` and ``irq`` through a two-flop synchronizer
in ``hclk``. We count ``hclk`` edges from the ``clk`` edge that begins the
listed cycle, so edge 1 is the first ``hclk`` edge after it. The first
stage takes a change at edge 1, or at edge 2 when the change falls in its
setup window, and every ``hclk`` figure therefore has two values one edge
apart. An ``IRQ_STATUS`` read returns the bits as they stand just before
the edge that samples its address phase, with no wait state. It returns
the new value when that edge is edge 3 (or 4) or a later one, and the old
value otherwise. With the bit's enable set, ``irq`` rises at edge 3 (or 4),
so bit 31 of ``IRQ_STATUS`` reads 1 from edge 4 (or 5). Bit 3 reaches
neither.

.. list-table::
   :header-rows: 1

   * - Event in cycle 0
     - ``STATUS`` reads
     - ``IRQ_STATUS`` reads
     - ``irq``, with the bit enabled
   * - a record accepted while its lane already holds 256 records past its
       newest mark
     - bit 0 as 1 from cycle 4
     - bit 0 as 1 from edge 3 or 4
     - rises at edge 3 or 4
   * - beat 0 of an image more than 128 steps after the previous image
     - bit 0 as 1 from cycle 5
     - bit 0 as 1 from edge 3 or 4
     - rises at edge 3 or 4
   * - a prediction or value that is ignored as a protocol error
     - bit 0 as 1 from cycle 6
     - bit 0 as 1 from edge 3 or 4
     - rises at edge 3 or 4
   * - a mismatching value with no complete checkpoint at or before its
       step
     - bit 0 as 1 from cycle 6
     - bit 0 as 1 from edge 3 or 4
     - rises at edge 3 or 4
   * - the log read of a restore record with a double-bit error
     - bit 1 as 1 from cycle 6
     - bit 1 as 1 from edge 3 or 4
     - rises at edge 3 or 4
   * - the log read of a restore record with a single-bit error
     - bit 2 as 1 from cycle 6
     - bit 2 as 1 from edge 3 or 4
     - rises at edge 3 or 4
   * - ``resolve_squash`` that starts a rollback (four cycles after its
       value)
     - bit 3 as 1 from cycle 0
     - not shown
     - not affected
   * - ``resolve_resume``
     - bit 3 as 0 from cycle 0
     - not shown
     - not affected

The ECC bits are set where the lane corrects the record, not at the
restore port. A lane reads a record of its walk from the log in the first
cycle that comes after all of these: the squash that added the record to
the walk, the lane's previous read, and the acceptance of the record five
places before it in the walk. In a walk in which ``restore_ready`` stays
high, every record is presented four cycles after its read, so its bit is
set from the second cycle after the record is first presented. In every
walk a record is presented in the later of the fourth cycle after its read
and the cycle after the lane's previous record is accepted. The first
record of an uncontended rollback is read in cycle 5 after the mismatching
value, and an error in it sets its bit from cycle 11. A record read before
a stall waits in the lane's restore buffer and can set its bit before it is
presented.

A write of 1 clears its bit at the ``clk`` edge that ends the cycle in
which the write is served, found from its request edge as for a read.
``IRQ_STATUS`` and ``irq`` follow with the same edge counts, taken from that
``clk`` edge. The write's data phase ends at edge 4 or 5, so a read of
``IRQ_STATUS`` behind the write returns the cleared bits, and ``irq`` is low
after the edge that ends the data phase. Bit 31 of that read can still be 1
when the acknowledge crosses one edge sooner than the status bits.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the ``hclk`` domain. Each
is sampled by a two-flop synchronizer on its own clock, so it takes hold and
is released at clock edges, and each clears both ends of the core register
handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - logs, slots, predictions, commit step, rollback state, counters,
       ``STATUS``, ``INJECT``, the core end of the handshake
     - ``IRQ_ENABLE`` and the ``hclk`` side; AHB accesses to ``hclk``
       registers go on
   * - ``hresetn`` alone
     - ``IRQ_ENABLE``, the ``hclk`` end of the handshake, a pending access
     - all core state and traffic, counters included
   * - both
     - everything
     - 

Both clocks run during either reset. Each reset must be held low for at
least 4 cycles of each clock, which is 8 ns at the nominal clocks. Within
4 ``clk`` edges of ``rst_n`` falling every core output is at its reset
value: all valid, ready, squash and resume outputs low. Inside the unit
the core reset ends at the second ``clk`` edge after ``rst_n`` rises, where
its synchronizer releases it. The first record, image beat or resolve
transfer is accepted in the second cycle after that, at the fourth ``clk``
edge after ``rst_n`` rises, or later. The readies are low at the first
three edges and high at the fourth when nothing else holds them low.

An access to a core register gets an ERROR response while the core is in
reset as seen from ``hclk``, which holds from the first ``hclk`` edge at
which the core reset is seen until the handshake is idle again. After a
reset ends, counting the ``hclk`` edge at which an access's address phase
is sampled:

.. list-table::
   :header-rows: 1

   * - Access
     - Edges 1 and 2
     - Edge 3
     - Edge 4 on
   * - core register, after ``rst_n`` rises
     - ERROR
     - ERROR or OKAY with correct data
     - OKAY
   * - any register, after ``hresetn`` rises
     - ERROR
     - ERROR or OKAY with correct data
     - OKAY
   * - ``hclk`` register, during or after a core reset
     - OKAY
     - OKAY
     - OKAY

While ``hresetn`` is low, ``hreadyout`` rises within 3 ``hclk`` edges. A
read that the core reset cuts short ends with ERROR, or with OKAY and the
whole, correct data if the acknowledge had already been given. It never
ends OKAY with partial data. A core write that was already requested may
still take effect within 4 ``clk`` cycles after an AHB reset begins.

AHB reset inside a core register write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The address edge of a core register write is the ``hclk`` edge that samples
its address phase, and its data edge is the next one, where the slave
samples ``hwdata``. The slave stores the write data at the data edge and at
no other edge, and no reset acts on the stored bits. The request to the
core rises at the third ``hclk`` edge after the data edge, or at the first
later edge at which both conditions hold: the acknowledge of the previous
core register access has been seen low, and the synchronized AHB reset is
deasserted. A core
register write therefore holds ``hreadyout`` low three ``hclk`` cycles
longer than a core register read. Reads are unchanged.

The slave sees ``hresetn`` only through its two-flop synchronizer. A fall
before the data edge and outside the first stage's setup window reaches the
second stage at the first edge after the data edge. A fall inside that
window can be missed by the first stage at the data edge, while the data
edge may already take the ``hwdata`` that the master drives from the fall.
The first stage then takes it one edge later, and the second stage at the
second edge after the data edge. The request, which can rise only at the
third edge, is held off in both cases, so no write takes effect with the
data of the reset.

.. list-table::
   :header-rows: 1

   * - ``hresetn`` falls
     - Core register write
   * - before the address edge
     - not taken
   * - after the address edge and before the data edge, outside the first
       synchronizer stage's setup window
     - never takes effect, the register keeps its old value
   * - inside that window
     - keeps the old value or takes the written data
   * - after the data edge
     - keeps the old value or takes the written data, never the ``hwdata``
       of the reset

A master that keeps a write going after ``hresetn`` falls, and drives IDLE
late, can lose that write. ``IRQ_ENABLE`` takes the data of a write whose
data phase the reset cuts, and the synchronized reset clears it and ``irq``
at the third ``hclk`` edge after the fall, so ``irq`` can stay high until
that edge while ``hresetn`` is low.

These rules hold for the ECO levels ``rbu_eco1`` and ``rbu10_eco1``. The
layouts of ``rbu`` and ``rbu10`` in release 1.1 request a core write at
the data edge, so an AHB reset between the address and data edges can let
that write take effect with the ``hwdata`` that the bus carries during the
reset. Software on those layouts that resets the bus in the middle of a
core register write must write that register again.

Scan
----

In shift mode (``scan_en`` high) ``clk`` and ``hclk`` run at 10 ns and the
16 chains shift from ``scan_in`` to ``scan_out``. Chain 15 holds the
``hclk`` flops alone. ``scan_out`` is low in functional mode until the
chains are stitched. The functional state after shift mode is undefined
until both resets have been applied with ``scan_en`` low.
