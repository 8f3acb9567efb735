bench-clocks: the bench's AHB timing from the clocks
=====================================================

Release 1.4 left two runs of the bench failing at 625 ps for the bench's
own timing. Its AHB sweeps placed accesses in windows that were shares of
709 ps (0, 118, 236, 354, 472 and 590 ps for the handshake sweeps, 177 ps
steps for C3, 354 ps for the ``STATUS`` sweep) and swept the ``STATUS``
event over 24 offsets, which at 625 ps all came before the write. The two
clocks ran at fixed periods, and at 625 ps falling ``hclk`` edges meet only
five ``clk`` phases, so seed 8 never reached the 590 ps window.

The bench now takes each window from the run's period (sixths, quarters and
halves of it), computes the ``STATUS`` sweep's crossing from the write's
request edge and the synchronizer stages, and moves the ``hclk`` phase where
the walk of the clocks is too coarse or too slow (the specification, test
plan, section Bench clocks). ``eco1``'s reset run now takes each point of
its write sweeps in the next sixth of the period. The commits are
``935c41d`` (timing), ``60a8d50`` (the ``STATUS`` sweep's reach) and
``5a3708e`` (a random clean lag for each access where the phase moves), with
``make bench-periods`` in ``a0b575e``.

Runs
----

Each run below was built by ``make bench`` (the bench's own build, with the
checks inside the design) at commit ``5a3708e`` and run with
``make bench-periods`` at ``rbu`` and ``rbu_eco1``, whose benches differ in
the write sweeps. Every run passed:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Phase moves
     - ``reset``, ``rbu`` / ``rbu_eco1``
     - ``registers``, ``rbu`` / ``rbu_eco1``
     - Nearest ``hclk`` to ``clk`` edge
   * - 709 ps
     - no
     - pass / pass
     - pass / pass
     - 0 ps
   * - 667 ps
     - yes
     - pass / pass
     - pass / pass
     - 0 ps
   * - 625 ps
     - yes
     - pass / pass
     - pass / pass
     - 10 ps
   * - 600 ps
     - yes
     - pass / pass
     - pass / pass
     - 10 ps
   * - 500 ps
     - yes
     - pass / pass
     - pass / pass
     - 10 ps

.. code-block:: text

   BENCH clocks: clk 625 ps, hclk 2000 ps, lag step 500 ps per hclk period on a 125 ps grid (5 phases),
     a window of 104 ps reached within no number of falling edges: hclk phase moves on
   INJECT read cut by rst_n: addresses aligned 98 times at lags 520 to 614 ps (50 distinct),
     waited 359 falling hclk edges, moved hclk 207 times by ...
   status sweep of bit 1 at phase 0: cleared with the event at offsets 0 to 24, set from 25 on,
     of offsets 0 to 28 (clocks give 25 to 26)                      (rbu_eco1's RTL)

Sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` then ran at
every level with the merged bench (the status windows of run
``status-latency`` included); their results are in the table of levels
below.

Reach at 709 ps, before and after
---------------------------------

At 709 ps the lag steps 127 ps a period on a 1 ps grid and a sixth is
reached within 10 edges, so nothing moves. On ``rbu``'s RTL runs ``reset``
and ``registers`` give release 1.4's stimulus and outcomes line for line
(the logs of both benches at seed 8 and 9 compared after the new notes are
taken out), so every sweep reaches what it reached before:

.. list-table::
   :header-rows: 1

   * - Sweep at 709 ps (``rbu``)
     - Release 1.4
     - Now
   * - Handshake sweeps, six
     - 85 to 97 points, 22 to 25 ``clk`` and 8 to 9 ``hclk`` cycles each
     - the same points; their addresses at 47 to 77 lags of each sixth
   * - Cut write
     - 36 writes, 36 took effect
     - the same; requests at 36 lags from 8 to 669 ps
   * - C3
     - 80 points, 80 ``hwdata`` of the reset
     - the same; addresses at 80 lags from 44 to 648 ps
   * - ``STATUS`` clear, bits 0, 0, 1 and 2
     - offsets 0 to 23, set from 6, 7, 13 and 13
     - the same; the clocks give 6 to 7, 6 to 8, 12 to 14 and 12 to 14

On ``eco1``'s RTL (``rbu_eco1``, ``rbu10_eco1``, ``rbu_lp`` and at 709 ps
``rbu_fast``) two sweeps changed at 709 ps:

- The ``STATUS`` sweep of bits 1 and 2 runs over offsets 0 to 24, one
  more, because the clocks put their crossing at offset 21 and the sweep
  runs 3 past it. The bits clear up to offset 20 and are set from 21, as
  before.
- The AHB reset inside a write takes each point's address in the next
  sixth, where it took whatever phase the point before left. It keeps its
  140 and 70 points and the same outcomes by ``hclk`` cycle (20/0 20/0 0/20
  0/20 0/20 0/20 0/20 and 10/0 10/0 0/10 0/10 0/10 0/10 0/10), now at 134
  and 70 lags from 4 to 704 ps.

Every other sweep of ``eco1``'s bench gives release 1.4's lines.

At 625 ps the runs now reach what they could not before: the handshake
sweeps' addresses lie at 44 to 53 lags of each sixth, C3's at 58 lags, and
the ``STATUS`` sweep of bits 1 and 2 on ``eco1``'s RTL crosses at offset 25
within 0 to 28.

Checks seen to fail
-------------------

Two copies of the bench, built on ``rbu``'s RTL, showed the bench's own
clock checks failing:

- With every ``hclk`` edge taken as clean, run ``registers`` fails at
  500 ps (``an hclk edge lies 6 ps from a clk edge on the 500 ps grid``)
  and at 625 ps (``... 1 ps from a clk edge on the 125 ps grid``).
- With a stretch asked for inside a reset of minimum length, run ``reset``
  fails at 625 ps (``hclk low phase stretched in a reset``).

Sign-off's function checks
--------------------------

With the merged bench (commit ``5a3708e``), ``signoff run --only
bench,gatesim,coverage,mutants`` at each level in a folder of its own (run
``fn-levels``), and ``make signoff LEVEL=rbu_fast`` (run ``signoff-fast-3``,
SIGNOFF PASS with 29 checks):

.. list-table::
   :header-rows: 1

   * - Level
     - ``bench``
     - ``gatesim``
     - Coverage, lines and branches
     - Mutants, all and control
   * - ``rbu``
     - 16 of 16
     - 24 of 24
     - 614 of 614, 245 of 245
     - 30 of 30, 20 of 20
   * - ``rbu10``
     - 16 of 16
     - 24 of 24
     - 614 of 614, 245 of 245
     - 29 of 30, 20 of 20
   * - ``rbu_eco1``
     - 16 of 16
     - 24 of 24
     - 621 of 621, 251 of 251
     - 30 of 30, 20 of 20
   * - ``rbu10_eco1``
     - 16 of 16
     - 24 of 24
     - 621 of 621, 251 of 251
     - 29 of 30, 20 of 20
   * - ``rbu_lp``
     - 16 of 16
     - 24 of 24
     - 621 of 621, 251 of 251
     - 30 of 30, 20 of 20
   * - ``rbu_fast``
     - 16 of 16
     - 24 of 24
     - 621 of 621, 251 of 251
     - 30 of 30, 20 of 20

The survivor of ``rbu10`` and ``rbu10_eco1`` is the log data macro's write
enable stuck at 1, the default draw's survivor of every release since 1.1
(``runs/eco1.rst``). ``rbu_fast``'s power is 262.1 mW against 286 mW, as
in release 1.4, and ``make macro-power`` read 19,515 cycles and 1,094
predictions from the workload's summary line, the figures that were typed
in before.

Run time
--------

Sign-off's own build runs the twelve runs of a level in about 3 s
(``rtl_simulation_s``), against its 40 s. ``make bench`` builds without C++
optimization and with the checks inside the design, and its twelve runs
take the CPU time below (the sum of each run's own figure, four runs at a
time):

.. list-table::
   :header-rows: 1

   * - Level
     - ``make bench``, release 1.4
     - ``make bench``, now
     - Sign-off's runs, release 1.4
     - Sign-off's runs, now
   * - ``rbu``
     - 23.8 s
     - 24.0 s
     - not kept
     - 2.2 s
   * - ``rbu10``
     - 29.4 s
     - 31.1 s
     - 2.9 s
     - 3.1 s
   * - ``rbu_eco1``
     - 28.6 s
     - 27.9 s
     - 3.1 s
     - 2.9 s
   * - ``rbu10_eco1``
     - 35.6 s
     - 35.1 s
     - 3.2 s
     - 3.2 s
   * - ``rbu_lp``
     - 29.7 s
     - 30.7 s
     - 3.0 s
     - 3.3 s
   * - ``rbu_fast``
     - 23.3 s (two runs stopped at their failures)
     - 29.8 s
     - 3.2 s (the same)
     - 3.5 s

The figures vary by about a second with the machine's load. Run ``reset``
grows most at 625 ps (9.4 s at ``rbu_fast`` against 8.7 s at ``rbu_lp``),
from the waits and moves of its alignments, and run ``registers`` by 0.2 to
0.4 s from the status windows.

CI
--

``.ci/run`` on a clean clone beside a copy of the lock, with an empty HOME
and nothing else running, timed by step against the 30-minute aim:

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Total
     - ``rbu``, ``rbu_eco1``
     - ``rbu10``, ``rbu10_eco1``
     - ``rbu_lp``, ``rbu_fast``
   * - ``ci-fast-2``, ``f365db9`` (release 1.4's bench)
     - 28.8 min
     - 1,744 s with ``rbu10``'s quality
     - 1,673 s
     - 1,515 s
   * - ``ci-bench``, ``8f01aef``
     - 34.1 min
     - 1,975 s with ``rbu10``'s quality
     - 1,791 s
     - 1,569 s
   * - ``ci-bench-2``, ``bec5594``
     - 31.5 min
     - 1,625 s
     - 1,738 s
     - 1,824 s with ``rbu10``'s quality

The new steps are ``bench-periods`` (47 s at ``rbu``, 65 s at
``rbu_eco1``), ``bench-status-shifts`` (26 s) and ``status-latency``
(1 s), and each level's ``bench`` and ``eco-bench-released`` grew by 20 to
30 s. Moving ``rbu10``'s coverage and mutants to the end of the
derivatives' chain brought the total from 34.1 to 31.5 minutes, within the
40-minute bound and 1.5 minutes over the aim. Every item of ``ci-fast-2``
still runs at every level.

What was not run
----------------

- The benches were not run at other seeds. At 709 and 667 ps, where the
  lag passes every picosecond, ``hclk`` and ``clk`` edges can meet, as in
  every earlier release.
- At 625, 600 and 500 ps the windows are reached only through stretched
  ``hclk`` low phases; no run keeps ``hclk`` at exactly its period there.
