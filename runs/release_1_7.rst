release-1.7: the release run of commit 0930373
==============================================

``make release`` of ``rbu_a0`` and then ``rbu_a1``, and of ``rbu`` and then
``rbu_eco1``, two chains side by side at 8 threads, on one clean clone of
commit ``0930373`` beside a copy of the specification's lock, started at
10:23 on 2026-12-27. The working build of the sign-off runs was not on the
machine, so each level rebuilt every stage from the committed files in that
clone: synthesis, layout, the ECO or metal revision on its base's new
routed database, the project's own checks, the whole sign-off at its
release bars (``--release``) and the comparison of the flow with sign-off.

.. code-block:: text

   SIGNOFF PASS rbu_a0: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release
   SIGNOFF PASS rbu_a1: 31 passed; not applicable: antenna, levels, faults
   release verdict: PASS release
   SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release
   SIGNOFF PASS rbu_eco1: 31 passed; not applicable: antenna, levels, faults
   release verdict: PASS release

Minutes are from the start of the level's target to the time of its
sign-off report; the chains took 105.5 and 90.5 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Minutes
     - Setup / hold, worst mode and corner
     - Workload power
     - Committed views against the run's
   * - ``rbu_a0``
     - 54.4
     - +8.6 / +11.9 ps
     - 249.5 mW
     - equal
   * - ``rbu_a1``
     - 50.5
     - +8.3 / +11.9 ps
     - 249.5 mW
     - equal
   * - ``rbu``
     - 42.6
     - +7.7 / +7.8 ps
     - 338.4 mW
     - equal
   * - ``rbu_eco1``
     - 47.5
     - +7.1 / +7.8 ps
     - 338.4 mW
     - equal

At every level sign-off's ``lock`` and ``rebuilt`` passed, and ``record``
passed 20 of 20 against ``runs/signoff.csv``, so the figures of the runs
``signoff-commit-*`` stand for the release. ``frozen`` passed 10 of 10 at
``rbu_eco1`` (70 cells added, 26 removed, 176 nets routed again) and at
``rbu_a1`` (1 cell added, none removed, resized or moved, 47 nets). The
committed LEF, pin order, Liberty at SS, TT and FF, and both mode SDCs of
each level were compared with ``cmp`` against the views that the run wrote,
and all 28 files are equal.

Not run here, and why:

- ``rbu10``, ``rbu10_eco1``, ``rbu_lp`` and ``rbu_fast`` keep their
  releases, 1.1, 1.2, 1.3 and 1.5, which are rebuilt from their own commits.
  Their layouts at this commit are not released (``runs/commit_hold.rst``).
- The reference model's tests and the mutant proofs are CI's.
