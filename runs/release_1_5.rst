release-1.5: the release run of commit bec5594
==============================================

``make release LEVEL=rbu_fast`` (8 threads) on a clean clone of commit
``bec5594``, cloned beside the checkout that holds the specification's
lock, so that ``lock`` compared the copies. It rebuilt every stage from the
committed files: the patched sources (``eco1``'s patches and
``lp/rtl.patch``), their synthesis at 625 ps, the level's placement, tree,
repairs and routed stages, fill and GDS, then the project's own checks
(the bench's twelve runs among them), the whole sign-off at its release
bars (``--release``), the comparison of the flow's slack with sign-off's
and the macro power by group. Beside it, ``make flow-final`` of ``rbu10``,
then of ``rbu`` and then of ``rbu_lp`` rebuilt the released levels in the
same clone, each at its own thread count. The release target ended with
exit 0 after 31.6 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  bench        16 of 16 items passed, 500 s
   PASS  power        4 of 4 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  clocks       16 of 16 items passed, 1045 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rbu_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

The power goal's figure is ``power_mw=262.14`` against 286 mW. The bench's
four items that release 1.4 left open now pass: every run on the RTL and
on both netlists from three random starts and from all ones, coverage of
621 of 621 lines and 251 of 251 branches, and 30 of 30 and 20 of 20
mutants. The final DEF and netlist equal release 1.4's (``cmp``), and so
do sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_fast``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +6.1 / +8.0 ps
   * - Workload power (sign-off)
     - 262.1 mW
   * - Port register skew at SS (sign-off)
     - 25.6 ps against 31.25 ps
   * - Clock skew (sign-off)
     - 41.9 ps
   * - Static drop, VSS
     - 1.45%
   * - Cell area
     - 7,595 um2
   * - Records per cycle, squash and first restore latency
     - 8 and 8, 4 and 5 cycles

Every one of the project's own checks passed and each failed on its bad
input. The macro window passed through its two rows of
``signoff/pending``, which ``make measure`` printed: 25 of 40 macro pins
outside it after the tree and one on the final layout, at -10.5 ps at TT.
The flow against sign-off passed, and ``make macro-power``, which read
19,515 cycles and 1,094 predictions from the workload's summary line,
found every group within 2% of its derived figure.

The released levels rebuilt byte-equal (``cmp``) to release 1.4's:
``rbu``'s, ``rbu10``'s, ``rbu_lp``'s and ``rbu_fast``'s final DEFs and
final netlists, against copies taken from the build that release 1.4's
run had shown equal (``rbu_fast``'s final DEF has SHA-256
``04fe8bc2...``, as in release 1.4's record).

So ``rbu_fast`` is signed off by sign-off at the release bars with the
power goal met. Two items of the project's own, its macro window after the
tree and on the final layout, stay open in ``signoff/pending``, so by the
project's rule the level is not yet signed off as a whole.

Not run here, and why:

- ``levels`` and ``faults`` have nothing to judge, and ASAP7 has no
  antenna rules.
- The reference model's tests, the mutant proofs, ``make bench-periods``,
  the status latency and its shifts and the SDC generator's checks are
  CI's (runs ``ci-bench`` and ``ci-bench-2``).
- The other levels' sign-off was not repeated: their layouts and views are
  release 1.4's, and their function checks with the new bench are run
  ``fn-levels``.
- No level has been timed flat inside a chip.

The commits after ``bec5594`` add this record, the CI runs' records and
the README's release row and CI time; no source, script or setting changed.
