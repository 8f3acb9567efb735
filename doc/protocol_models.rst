Protocol models
===============

The rollback protocol is checked with two Murphi models before the
sequencer RTL is written. The message model (``model/murphi/rbu_messages.m``)
has every transfer between the lanes, the cluster, the link and the unit as
an atomic step, in any interleaving. The pipeline model
(``model/murphi/rbu_pipeline.m``) has one rule firing per ``clk`` cycle and
holds every register of the resolve pipeline, the sequencer, the walks, the
image intake and the replay, so the cycle numbers of the rollback table in
the interface specification are its own. Both run under rumur from
``make model`` (``model/model.mk``, outside CI), which also runs each broken
variant and expects it to fail.

The Python reference model (``model/rbu_model.py``) follows the pipeline
model register for register at full size, with data, SEC-DED, counters and
protocol errors, and adds the three timing details that the pipeline model
leaves out (the settle count on frees, the log release two cycles after a
free, and the walk credits).
``tests/test_rbu_model.py`` runs it.

Sizes
-----

Both models run at the smallest size at which requests still meet: two
lanes, a log that can fill, a checkpoint that can be partial while an older
one is the target, and step tags that wrap.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Unit
     - Message model
     - Pipeline model
   * - lanes
     - 8
     - 2
     - 2
   * - image slots
     - 16
     - 3
     - 2
   * - beats per image
     - 16
     - 2
     - 2
   * - log records per lane
     - 512
     - 4
     - 2
   * - records past the newest mark
     - 256
     - 2
     - 1
   * - step tags
     - 256
     - 4
     - 4
   * - prediction window
     - 64
     - 2
     - 2
   * - image spacing
     - 128
     - 1
     - 1
   * - commit held below base plus
     - 192
     - 2
     - 2
   * - walk reads in flight plus restore buffer
     - 5
     - 1
     - 2
   * - values that read their prediction before the squash invalidates it
     - 4
     - 2
     - 4 (pipeline)

The scaled numbers keep the relations that the protocol depends on. The
image spacing must stay below the commit hold, or commit can never reach the
successor and the oldest checkpoint is never freed (the message model
deadlocked this way at spacing 2 and hold 2, which the pipeline model's
first liveness property had missed). The commit hold plus the
window must stay below the tag range, so that the next image's step cannot
alias the base. At four tags this forces a spacing of 1, so both models send
an image at every step. Steps are held relative to the oldest live
checkpoint and shifted down when it is freed, which keeps every run
unbounded in length.

What the models hold
--------------------

Message model:

- lanes send records of the current step; the cluster moves to the next
  step only with a prediction or the value for it, and sends an image at a
  step boundary into a free slot;
- the link sends values in any order inside the window, matching or not;
- the unit logs records, takes images, writes predictions, compares values,
  commits (also past a mismatch that waits for its squash), frees
  checkpoints (never one that a pending mismatch may still need), chooses a
  target, walks each lane newest first into a one-record restore port,
  replays and resumes;
- each side checks what it receives: a restore record, a replay beat or a
  resume outside a rollback is an error, as is a prediction written to a
  valid entry or a value that meets a prediction the cluster did not write.

Pipeline model, in addition:

- the resolve port register (cycle 1), where a value reads and clears its
  valid bit and sets its received bit, the compare (cycle 2),
  qualification and target choice (cycle 3) and the squash register
  (cycle 4);
- the free decision two registers behind the commit step, held off by the
  rollback level and by a mismatch in its target cycle;
- the capture port register with its write in the next cycle, the intake
  register with its slot write in the next cycle, marks taken from the head
  after the beat-0 cycle's write;
- per lane a walk pipeline of read, data, syndrome and correction stages
  into a restore buffer, started by a register in the squash cycle, with
  the stop marks taken in that cycle;
- the walk-done flags, their copy in the sequencer and the replay start as
  registers, then the replay read register and the ``image_out`` register;
- a replay-done register, so that ``resolve_resume`` is high two cycles
  after the 16th beat;
- registered ``capture_ready`` and ``image_in_ready``;
- no stall or bypass beyond those the plan states.

Left out of both: SEC-DED (a record's data is carried unchanged), the AHB
side, resets after the start, counters, protocol-error inputs (the lanes,
the cluster and the link keep every rule), and the address field. The
pipeline model also leaves out a third slot, logs deeper than two records
and credits for a full-rate walk, so throughput is not checked there. It
frees exactly two cycles after the free condition holds and releases the
log records in the cycle of the free. It also leaves out the RTL's settle
count, which holds frees off for two cycles after an allocation, a free or
a squash. That count only delays a free, and it binds at 16 beats too. A
further image whose beat 0 is accepted one cycle before the free condition
holds moves the free from two cycles after the condition to four, and one
accepted two cycles before moves it to three. The reference model and the
testbench cover those.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - ownership
     - the target stays live through the rollback; records are live exactly
       between tail and head and are never overwritten; no partial image
       outlives a squash other than as the target; unit and cluster agree on
       which predictions are valid; a value meets only its own step's
       prediction
   * - data
     - each lane's state after its restore records equals its snapshot at
       the target image; every replayed row was written by the target's own
       image; a value delivered before or during a rollback counts for
       commit
   * - order
     - restore records come newest first and never older than the target;
       replay starts only after every lane's last restore record; beats come
       in order and resume follows the 16th; a step run on a wrong
       prediction is always covered by a pending mismatch or the rollback
   * - deadlock
     - rumur's stuck-state check; a full log always spans a checkpoint that
       can be freed; liveness: from every state, a state with no rollback
       and a single live checkpoint can be reached
   * - tags
     - every live step stays inside the tag range; the chosen target is the
       newest complete checkpoint at or before the failing step, by true
       step order
   * - latency
     - the first restore record is on every lane with records 5 cycles after
       an uncontended squash (pipeline model)

Results
-------

Figures from ``make model`` with rumur v2025.02.02 and four threads on the
project machine (``build/model/summary.txt``), after the models took the
interface specification's cycle counts. Other jobs kept the machine at a
load of 12 to 18 during the run.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - message
     - no error
     - 1,591,115
     - 5,575,688
     - 59 s
   * - pipeline
     - no error
     - 695,300
     - 3,559,949
     - 205 s

The message model grew threefold because commit may now pass a pending
mismatch. The state search of the pipeline model took about 20 s, and the
rest is the liveness proof, whose passes grow with the added register
stages. The pipeline run is within the five-minute limit, but with less
margin than before (129 s for the earlier version).

With the earlier versions of the models, larger sizes did not fit in five
minutes: the message model took 7.5 million states and 226 s at six step
tags and image spacing 2, and passed 137 million states in 15 minutes
without finishing at eight tags. The pipeline model with four-record logs
passed 40 million states in 18 minutes without finishing, with three slots
and with two. Both models are larger now, and those sizes were not tried
again.

Each fix was reopened once by a variant of the model. Every variant runs on
one thread, so its counterexample is the same on each run, and ``make model``
fails if a variant passes or fails on a different check.

.. list-table::
   :header-rows: 1

   * - Variant
     - Reopens
     - Message model fails on
     - Pipeline model fails on
   * - 1
     - R1, a partial image can be a target
     - a replayed row is not the target's image
     - same
   * - 3
     - R3, no limit of records past the newest mark
     - a full log spans no checkpoint that can be freed
     - same
   * - 5
     - R5, raw tags compared without the base
     - a mismatch has no complete checkpoint
     - same
   * - 6
     - R6, predictions during a rollback, invalidated at resume
     - unit and cluster disagree on valid predictions
     - a value meets a prediction the cluster did not write
   * - 7
     - R7, an older mismatch dropped during a rollback
     - a step run on a wrong prediction is not rolled back
     - same
   * - 8
     - R8, mark taken before the beat-0 cycle's records
     -
     - the lane's records past the mark disagree, so a full log spans no
       freeable checkpoint
   * - 10
     - a checkpoint freed while a mismatch before its successor is pending
     - a mismatch in the resolve pipeline lost its checkpoint
     -
   * - 11
     - walk stop compared without the lap bit
     - replay starts before a lane is restored
     - same
   * - 12
     - commit not held below base plus 192
     - live steps span the whole tag range
     - same
   * - 14
     - partial image kept at squash, replay waits for it
     - stuck state (deadlock)
     - liveness (run with one lane to stay under five minutes)
   * - 20
     - received bits at or after the target cleared at squash
     -
     - a delivered value does not count for commit
   * - 21
     - frees not held off by the rollback level
     -
     - the target is freed by a decision taken before the squash
   * - 22
     - a value counts for commit when accepted, and frees follow commit at
       once
     -
     - a value in the compare stage is older than the oldest checkpoint
   * - 23
     - intake register not flushed in the squash cycle
     -
     - a partial image survives the squash
   * - 24
     - prediction accepted in the squash cycle kept
     -
     - a value meets a prediction the cluster did not write
   * - 25
     - walk start not registered (first read in cycle 4)
     -
     - restore records are not newest first
   * - 26
     - walk start one cycle late
     -
     - first restore record later than 5 cycles after squash

Three variants were changed when the models took the interface
specification's cycle counts. Variant 10 of the message model used to hold
commit at a pending mismatch. Commit now passes such a step before its
squash, as it does in the unit, so the variant frees a checkpoint under a
pending mismatch instead. Variant 21 used to allow frees in the target and
squash cycles. With the free decision two registers behind commit, the
earliest free on a failing step falls in cycle 5, so that fault can no
longer do harm. The variant now drops the rollback level from the hold, and
fails on a decision taken in the squash cycle from the slots before the
squash (case 13). Variant 22 used to count a value for commit in the cycle
it is accepted, two cycles ahead of the compare. The models now count it in
the port register cycle, one cycle ahead, as the unit does. Counting it
from acceptance still cannot free a checkpoint while the free decision is
two registers behind, so the variant also frees as soon as commit reaches
the next checkpoint.

Every counterexample met, from the variants and from development, is written
as a directed case in ``tests/cases/protocol_counterexamples.txt``.

Decisions
---------

The models settle these points, and the reference model follows them.

- A value reads and clears its valid bit and sets its received bit in its
  port register cycle (cycle 1), and is compared in cycle 2. Commit reads
  the received bits as they stood at the start of a cycle, so
  ``resolve_commit_step`` passes step S in cycle 3 after S's value at the
  earliest, one cycle before the squash of a mismatch on S.
- The free decision is two registers behind the commit step, so the first
  free that such a commit allows falls in cycle 5, when the rollback level
  holds it off. The rollback level must be part of the hold, because a
  decision taken in the squash cycle still sees the slots that the squash
  frees, and falls on the target (variant 21, case 13). A mismatch in its
  target cycle also holds a free off.
- A free can fall in the resume cycle, since the rollback level drops one
  cycle before ``resolve_resume``.
- Predictions at or after the target are invalidated at the end of the
  squash cycle and of the cycle after it. A prediction accepted in cycle 3
  or in the squash cycle is dropped at its write.
- Values accepted 1 to 3 cycles after a mismatching value read their
  predictions before the invalidation and count as a match or a mismatch.
  A mismatch older than the target retargets, a younger one is dropped.
  From 4 cycles after, a value at or after the target finds no prediction.
- The first squash registers the walk start and the stop marks, so the
  first read is in cycle 5 and the first restore record in cycle 9. A
  retarget changes the stop marks at the end of its squash cycle. Walks
  that are still running carry on without a gap, and a walk that has
  stopped at the old mark reads again from the cycle after that squash.
- Replay starts from registers: each lane's walk-done flag, the
  sequencer's copy of all of them, and the replay start. ``image_out_valid``
  therefore rises 6 cycles after the last restore transfer, and 7 cycles
  after a squash with nothing to restore. A lane with no records takes part
  as a finished walk.
- The rollback ends in the cycle after the 16th beat is accepted, and
  ``resolve_resume`` is high in the cycle after that. A mismatch decided in
  the cycle of the 16th beat or the cycle after it retargets, and the
  abandoned image gets no resume. A mismatch decided in the resume cycle
  starts a new rollback, so the cluster sees ``resolve_squash`` in the
  next cycle, and ``capture_ready`` and ``image_in_ready`` stay low
  throughout.
- The intake register is flushed in the squash cycle, and the squash frees
  the slots that were live at the start of that cycle, so a beat 0 accepted
  in cycle 3 never becomes a slot.
- The walk compares log positions with a lap bit (10 bits for 512 records),
  since a full log puts the head on the oldest mark.
- A prediction one cycle after its value finds the received bit already
  set, so it is a protocol error without a bypass.

Changes the interface specification needs
-------------------------------------------

The interface specification now has every point that the models raised:
the commit hold, the three cycles in which values still meet their
predictions, the squash shown in the same cycle as a beat, a squash right
after a resume, the cycle in which a value counts for commit (case 7,
case 12), the replay latency (case 21), and the freeing window, which ends
with the cycle before ``resolve_resume`` and shows in the ``COMMIT``
live-slot count one cycle after a free.

What was not checked
--------------------

- Sizes above those in the table. The argument that the relations carry
  over to the unit's sizes is the one given under Sizes, not a model run.
- Resets in mid-rollback, the AHB handshake and SEC-DED, which are left to
  the reference model and the testbench.
- Liveness under the cluster's own schedule: rumur's liveness proves that a
  quiet state can be reached, not that it is reached under every fair
  schedule.
- The RTL's settle count on frees and the delay of the log release after a
  free, which the pipeline model leaves out. The reference model has both.
