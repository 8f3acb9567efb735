release-1.6: the release run of commit 2e2836b
==============================================

``make release LEVEL=rbu_a0`` and then ``make release LEVEL=rbu_a1`` (8
threads) on a clean clone of commit ``2e2836b``, cloned beside the checkout
that holds the specification's lock, so that ``lock`` compared the copies.
Each rebuilt every stage from the committed files: the patched sources
(``eco1``'s patches, ``lp/rtl.patch`` and ``a0/rtl.patch``, and for
``rbu_a1`` also ``eco/a1/``'s), their synthesis, ``rbu_a0``'s placement with
the spare stage, tree with the gate drivers, repairs and routed stages,
fill and GDS, ``rbu_a1``'s mapping, proof, patch and timing stages on that
database, then the project's own checks (the bench's twelve runs among
them), the whole sign-off at its release bars (``--release``), the
comparison of the flow's slack with sign-off's and the macro power by
group. Then ``make flow-final`` of ``rbu``, ``rbu10``, ``rbu_lp`` and
``rbu_fast`` rebuilt the released levels in the same clone, each at its own
thread count.

``rbu_a0``'s release target ended with exit 0 after 34.3 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  bench        16 of 16 items passed, 843 s
   PASS  coverage     3 of 3 items passed, 1065 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rbu_a0: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

``rbu_a1``'s ended with exit 0 after 32.2 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  frozen       10 of 10 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  bench        16 of 16 items passed, 913 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rbu_a1: 31 passed; not applicable: antenna, levels, faults
   release verdict: PASS release

Both final DEFs equal those of runs ``signoff-a0`` and ``signoff-a1``
(``cmp``), so every figure of those runs stands:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_a0``
     - ``rbu_a1``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +4.1 / +11.9 ps
     - +4.4 / +11.9 ps
   * - Workload power (sign-off), goal 270 mW
     - 249.8 mW
     - 249.8 mW
   * - Static drop, worst rail
     - 1.70%
     - 1.70%
   * - Macro clock pins from the register mean, final, SS / FF
     - -0.9 to +8.7 / -6.0 to +4.2 ps
     - -1.0 to +8.8 / -6.0 to +4.1 ps
   * - Skew SS, insertion SS, clock slew TT
     - 45.2, 315.2, 56.9 ps
     - 44.8, 315.2, 57.0 ps
   * - Hold buffers / SLVT
     - 5.75% / 3.69%
     - 5.75% / 3.69%
   * - Coverage, mutants
     - 100% and 100%, 30 of 30 and 20 of 20
     - 100% and 100%, 30 of 30 and 20 of 20
   * - Records per cycle, squash and first restore latency
     - 8 and 8, 4 and 5 cycles
     - 8 and 8, 4 and 5 cycles

``frozen`` on ``rbu_a1`` against ``rbu_a0``'s final database: 10 of 10
items with 0 changes, cells moved, removed and resized 0, nets routed again
46, and the base layers, ports, pins, pin order, outline, clock tree, M8,
M9, V7 and V8 kept. Its ``cells_added`` reads 1, which the known weaknesses
list. The metal revision's record names the layers whose wires changed:
M1 to M7 and V1 to V6.

Every one of the project's own checks passed at both levels and each failed
on its bad input: the floorplan and scan check with the six spare checks,
the clock report (every macro pin within the window after the tree and on
the final layout), the area report, the scan and reset simulations, the
views and integration tables, the flow against sign-off and the macro
power. ``rbu_a1`` also passed its proof and record checks and its
``eco-bench-released`` check, where run ``ecc`` fails on ``rbu_a0``'s RTL.

The released levels rebuilt byte-equal (``cmp``) to release 1.5's, in
19.4 minutes for the four: ``rbu``'s, ``rbu10``'s, ``rbu_lp``'s and
``rbu_fast``'s final DEFs and final netlists, against copies taken from the
build that release 1.4's and 1.5's runs had shown equal. The whole run took
85.9 minutes.

So ``rbu_a0`` and ``rbu_a1`` are signed off: sign-off passes at the
release bars, with the power goal met, and every check of the project's
own passes, with no row of ``signoff/pending`` for either level.

Not run here, and why:

- ``levels`` and ``faults`` have nothing to judge, and ASAP7 has no
  antenna rules. ``frozen`` has nothing to judge at ``rbu_a0``.
- The reference model's tests, the mutant proofs, the spare checks' faulty
  layouts and the metal revision's faulty inputs are CI's as well (run
  ``ci-a0``).
- The other levels' sign-off was not repeated: their sources, layouts and
  views are unchanged.
- No level has been timed flat inside a chip.

CI
--

``.ci/run`` on a clean clone of commit ``87aa9d1`` beside a copy of the lock,
with an empty ``HOME`` (run ``ci-a0``), passed in 30.3 minutes (1,820 s),
against the 30-minute aim and the 45-minute bound. The four chains took
these sums of their steps:

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps (s)
   * - ``rbu``, ``rbu_eco1``
     - 1,575
   * - ``rbu10``, ``rbu10_eco1``
     - 1,654
   * - ``rbu_lp``, ``rbu_fast``, then ``rbu10``'s coverage and mutants
     - 1,754
   * - ``rbu_a0``, ``rbu_a1``
     - 1,565 (783 and 782)

The longest steps of the new chain were ``rbu_a0``'s flow (280 s) and
bench (147 s), and ``rbu_a1``'s bench (165 s), its run ``ecc`` on
``rbu_a0``'s RTL (141 s), its early check (113 s) and its flow, from the
mapping to the final database (112 s). The steps of the other chains grew
by the load of the fourth: ``rbu_lp``'s flow took 268 s.

The commits after ``2e2836b`` add records, generated documents, pictures,
NumPy to ``.ci/run``'s installs and a make variable for the equivalence
script; no source, script or setting of a layout changed.
