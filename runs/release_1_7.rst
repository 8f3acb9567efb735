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

CI
--

``.ci/run`` on a clean clone of commit ``140fa33``, the commit that names
this release, beside a copy of the lock without write bits, with an empty
``HOME`` and ``CI=true`` (run ``ci-1.7``), passed in 62.0 minutes with
nothing else running on the machine. That is over the 30-minute aim. The
four chains took these sums of their steps:

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps (s)
   * - ``rbu``, ``rbu_eco1``
     - 3,447 (1,967 and 1,480)
   * - ``rbu10``, ``rbu10_eco1``
     - 3,618 (1,990 and 1,628)
   * - ``rbu_lp``, ``rbu_fast``, then ``rbu10``'s coverage and mutants
     - 3,506 (1,435, 1,516 and 555)
   * - ``rbu_a0``, ``rbu_a1``
     - 3,239 (1,396 and 1,843)

The steps took about twice as long as in run ``ci-a0`` (``rbu_a0``'s flow
435 s against 280 s, ``rbu_a1``'s bench 428 s against 165 s). ``make
bench`` at ``rbu`` alone on the idle machine took 235 s of wall time at
commit ``140fa33`` and 234 s at ``87aa9d1``, the commit of run ``ci-a0``,
so the steps cost the same at both commits and the machine ran them more
slowly than in that run. The time of the longest chain was not reduced here.
