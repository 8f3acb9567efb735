Second review cases
===================

A second review of the plan raised six cases, entered in the design review
as S1 to S6. The specification already settled each of them. These runs
added the directed test, assertion or timing check that shows each case and
ran it on the frozen RTL and the signed-off layout.

Protocol cases (S1 to S4)
-------------------------

Run ``review-bench`` added four directed cases to the testbench, each
named "review case N" in its messages, and ran them with the other cases.
Cases 1 and 4 run in ``cases``, and cases 2 and 3 at the end of ``images``.

.. list-table::
   :header-rows: 1

   * - Case
     - What the bench does
     - What it checks
   * - 1
     - predictions for C to C+20, values for C to C+9 match, V(C+10)
       mismatches, V(C+12) in cycle 2, 4 or 10
     - squash in cycle 4 with target C, commit at C+11 through the
       rollback and at C+21 afterwards with neither value sent again, one
       protocol error for a prediction for C+12, C freed by the next image
   * - 2
     - five beats of an image in a slot on the target's image macro at the
       squash; the rest offered through the rollback, or withdrawn
     - ``image_in_ready`` low from the squash through resume, no offered
       beat accepted, the target's 16 rows replayed, the next image taken
       from beat 0 and replayed as its own 16 rows by a later rollback
   * - 3
     - C complete, image C+8 arriving, values through C+9 matched, V(C+10)
       mismatches, the 16th beat of C+8 in cycle 1, 2 or 3
     - target C+8 for cycle 1 and C otherwise, the target live through
       the rollback, the replay, and a later rollback to a new checkpoint
   * - 4
     - a prediction for C+20 in each of cycles 1 to 4 after the mismatch;
       V(C+20) during the rollback, or not
     - the value counts as having no prediction; otherwise a new
       prediction after resume is taken without error and judged

Each case passed on the frozen RTL. Each was then run on the RTL with the
plan's fault put back, one change at a time in a scratch copy, never kept:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault put back
     - First failure of the case
   * - 1
     - received bits cleared by the squash
     - "PROTOCOL_ERRORS reads 0, expected 1", then commit short of C+21
   * - 1
     - a value during the rollback not kept as received
     - "PROTOCOL_ERRORS reads 1, expected 2"
   * - 2
     - ``image_in_ready`` and the beat count kept through the squash
     - "beat 6 of an abandoned image accepted during the rollback"
   * - 2
     - the beat count alone kept
     - the later rollback to the new image targets the wrong checkpoint
   * - 3
     - a free allowed during the rollback
     - "COMMIT reads ... during the rollback", the target freed
   * - 3
     - the squash no longer cancels a newer image's completion
     - a mismatch in the next partial image targets the wrong checkpoint
   * - 4
     - a prediction in the squash cycle written after the invalidation
     - "MATCHES reads 4, expected 3"
   * - 4
     - the valid bit set again after the invalidation
     - the same line, with the prediction in cycle 4 only

Note that the older runs already failed on every one of these faults, in
``cases``, ``images`` or ``retarget``. The new cases follow the review's
cases and check their cycles by name. The re-sent-value check and the count
of predictions on re-execution in case 1 judge the bench's own cluster
model, and can't fail on the unit.

AHB read cut by a core reset (S5)
---------------------------------

The reset run's older sweep moves ``rst_n`` in steps of about 700 ps and
accepts OKAY with the value before or after the reset. In zero-delay
simulation a register that the reset clears is never seen torn, so a design
with the fault returns OKAY with the cleared value, which that check
accepts. The new case writes ``0x00f17f7f`` to ``INJECT`` (lane 15, which
arms nothing) and reads it 281 times, with ``rst_n`` falling 0 to 14 ns after
the address in 50 ps steps. A read can only be served with that value, so
any OKAY with another value fails. Each read is sorted by when ``hrdata``
took its data, and the case fails unless some reads took it after the core
was cleared, so it can't pass without reaching the hazard. On the frozen RTL
88 reads ended ERROR, and every OKAY returned ``00f17f7f`` (88 taken before
the reset, 54 while it acted, 51 after it cleared the core).

``make bench`` also builds the bench with an assertion on the crossing:
``host_rdata`` changes only in a ``clk`` cycle that serves a request, takes
the value read, and never changes while the acknowledge is high. The
sign-off's runs of the bench leave it out, because they keep the bench at
the ports and also run it on flat netlists.

With ``host_rdata`` cleared by the core reset, the reset run failed 306
times: 53 in the new case (for example "INJECT read with rst_n falling
4050 ps after its address ended OKAY with 00000000, not 00f17f7f") and 253
in the assertion. The older sweep stayed silent. One behaviour is allowed by
the assertion and seen 16 times: a request served at the first ``clk`` edge
of a core reset loads ``host_rdata``, no acknowledge follows, and the read
ends ERROR.

All 12 runs of the bench with these cases also passed in the four-state
simulator that ``tools/README.rst`` names, at commit ``33af787``.

Port budgets and clock latency (S6)
-----------------------------------

Run ``views-latency`` built the views with ``make views port-reference`` on
the final layout of run ``signoff-final``. Each corner's session reads the
hand-off functional SDC, whose port delays count from one register's clock
pin for each clock, and writes the reference pin's arrival and the mean
register arrival. A second session of each corner strips the reference pins,
so that the same budgets count from the clock ports at zero latency, as in
the plan's reading.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ps)
     - ``hclk`` mean (ps)
     - Worst port slack, reference register (ps)
     - Worst port slack, clock pins (ps)
   * - SS
     - 257.8
     - 54.8
     - +35.9 (hold at ``hwdata[31]``)
     - -198.8 (hold at ``image_in_data[234]``)
   * - TT
     - 189.6
     - 40.2
     - +20.4 (hold at ``hwdata[31]``)
     - -156.2 (hold at ``image_in_data[234]``)
   * - FF
     - 151.1
     - 31.9
     - +9.5 (hold at ``hwdata[31]``)
     - -132.0 (hold at ``image_in_data[234]``)

At SS the east outputs fail setup by 194.8 ps from the clock pins
(``resolve_commit_step[4]``), against +60.0 ps from the reference register.
The case held for the plan. The design already counted port delays from the
mean arrival, so nothing in it changed. ``check_views.py`` now fails a mode
SDC with a port delay that has no reference pin and a latency file whose
reference pin lies more than 10 ps from its clock's mean. ``make views-bad``
saw it fail on a functional SDC with the reference pins stripped.

Whole sign-off
--------------

Run ``signoff-review`` ran ``make signoff`` on a clean clone of commit
``33af787``, which holds every test above. The flow rebuilt the same
layout, every own check passed (the views' latency check and ``make bench``
among them), and the sign-off ended in SIGNOFF PASS with 28 checks passed.
Its figures equal those of ``runs/signoff.csv`` (setup +14.2 ps, hold
+4.0 ps, skew 39.3 ps, IR drop 2.58%). ``lock`` had nothing to compare in
the clone.
