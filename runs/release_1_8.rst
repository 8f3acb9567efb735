release-1.8: the release run of commit e387697
==============================================

``make release`` of every level in four chains, two side by side at a
time (``rbu10`` then ``rbu10_eco1`` at 6 threads beside ``rbu_a0`` then
``rbu_a1`` at 8, and then ``rbu`` then ``rbu_eco1`` beside ``rbu_lp`` then
``rbu_fast``, each at 8), on one clean clone of commit ``e387697`` beside a
copy of the specification's lock, started at 21:49 on 2026-12-27. Each
level rebuilt every stage from the committed files in that clone:
synthesis, layout, the ECO or metal revision on its base's new routed
database, the project's own checks, the whole sign-off at its release bars
(``--release``) and the comparison of the flow with sign-off.

.. code-block:: text

   SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rbu10: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu10_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rbu_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu_a0: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu_a1: 31 passed; not applicable: antenna, levels, faults

Every level's ``release verdict`` line reads ``PASS release``. Minutes are
those of the level's ``make release``; the chains took 116.1 (``rbu10``),
83.3 (``rbu_a0``), 77.4 (``rbu_lp``) and 71.9 minutes (``rbu``).

.. list-table::
   :header-rows: 1

   * - Level
     - Minutes
     - Setup / hold, worst mode and corner
     - Workload power
     - Committed views against the run's
   * - ``rbu``
     - 35.7
     - +2.3 / +3.0 ps
     - 338.2 mW
     - equal
   * - ``rbu_eco1``
     - 36.1
     - +3.3 / +3.0 ps
     - 338.2 mW
     - equal
   * - ``rbu10``
     - 58.8
     - +6.7 / +6.5 ps
     - 412.0 mW
     - equal
   * - ``rbu10_eco1``
     - 57.3
     - +4.5 / +7.5 ps
     - 412.1 mW
     - equal
   * - ``rbu_lp``
     - 40.0
     - +12.2 / +10.7 ps
     - 249.2 mW
     - equal
   * - ``rbu_fast``
     - 37.4
     - +4.6 / +10.4 ps
     - 261.8 mW
     - equal
   * - ``rbu_a0``
     - 41.0
     - +21.2 / +8.7 ps
     - 249.9 mW
     - equal
   * - ``rbu_a1``
     - 42.3
     - +21.2 / +8.3 ps
     - 249.9 mW
     - equal

At every level sign-off's ``lock`` and ``rebuilt`` passed, and ``record``
passed 20 of 20 against ``runs/signoff.csv``, so the figures of the runs
``signoff-breach-*`` stand for the release. ``frozen`` passed 10 of 10 at
``rbu_eco1``, ``rbu10_eco1`` and ``rbu_a1``. The committed LEF, pin order,
Liberty at SS, TT and FF, and both mode SDCs of each level were compared
with ``cmp`` against the views that the run wrote, and all 56 files are
equal.

Every project check of ``make signoff`` passed at every level. The
comparison of the flow with sign-off read its largest hold gaps at 0.86 ps
on ``rbu_a1`` and 0.71 ps on ``rbu10`` and ``rbu10_eco1``, as the rows of
``signoff/pending`` give them, so those three levels stay open by the
project's own rule, and 0.37 ps or less elsewhere.

Not run here, and why:

- The reference model's tests and the mutant proofs are CI's (run
  ``ci-drivers``, ``runs/breach_count.rst``).
- The comparison of the views with flat timing inside a chip.
