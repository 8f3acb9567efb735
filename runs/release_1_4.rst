release-1.4: the release run of commit 0654f7e
==============================================

``make release LEVEL=rbu_fast`` (8 threads) on a clean clone of commit
``0654f7e``, cloned beside the checkout that holds the specification's
lock, so that ``lock`` compared the copies. It rebuilt every stage from the
committed files: the patched sources (``eco1``'s patches and
``lp/rtl.patch``), their synthesis at 625 ps, ``rbu``'s stages to placement,
``rbu_lp``'s tree, global route and repair stages and the level's own
routed stages, fill and GDS, then the project's own checks, the whole
sign-off at its release bars (``--release``), the comparison of the flow's
slack with sign-off's and the macro power by group. Beside it,
``make flow-final`` of ``rbu10``, then of ``rbu`` and then of ``rbu_lp``
rebuilt the released levels in the same clone. The release target ended
with exit 2 after 30.0 minutes, because the sign-off did not pass:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  slack        36 of 36 items passed, 174 s
   FAIL  bench        14 of 16 items passed, 448 s
   ERROR coverage     1 of 2 items passed, 824 s
   PASS  power        4 of 4 items passed, 848 s
   PASS  clocks       16 of 16 items passed, 974 s
   FAIL  gatesim      20 of 24 items passed, 978 s
   ERROR mutants      0 of 1 items passed, 994 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rbu_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
   make signoff failed: sign-off

At the release bars no item may stand open, so the four items that
``signoff/pending`` lists for the bench fail the run: the locked bench's
runs ``registers`` and ``reset`` fail at 625 ps for their own timing (the
specification, section Faster speed grade), which also fails their netlist
runs, and coverage and mutants are not measured while a run fails. Every
other check passed. ``make release`` stopped at ``make signoff`` and so
printed no verdict line; sign-off's report gives ``"verdict": "FAIL"`` at
the release bars. ``rbu_fast`` is therefore not signed off, and release 1.4
goes out with these four items open.

The power goal's figure is ``power_mw=262.14`` against 286 mW. The final
DEF equals the one of run ``signoff-fast`` (``cmp``), and so do sign-off's
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_fast``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +6.1 / +8.0 ps
   * - Workload power (sign-off), macros
     - 262.1 mW, 230.7 mW
   * - Skew over flops and macro pins, SS / TT / FF (``make measure``)
     - 48.5 / 40.0 / 36.6 ps
   * - Insertion delay, SS
     - 332.7 ps
   * - Clock-network slew, worst pin at TT
     - 53.1 ps
   * - Port register skew at SS (sign-off)
     - 25.6 ps against 31.25 ps
   * - Hold buffers / SLVT
     - 6.27% of cell area / 7.51% of cells
   * - Static drop, VDD / VSS
     - 0.90% / 1.45%
   * - Cells at synthesis / cell area
     - 36,216 / 7,595 um2
   * - Records per cycle, squash and first restore latency
     - 8 and 8, 4 and 5 cycles

Every one of the project's own checks passed and each failed on its bad
input. The bench's own runs passed with the two listed misses (``MISS
registers``, ``MISS reset``). The macro window passed through its two rows
of ``signoff/pending``, which ``make measure`` printed: 25 of 40 macro pins
outside it after the tree and one on the final layout (``rbu_fast.rst``).
The flow against sign-off passed (setup 20 of 20 within 1.14 ps, hold 20 of
20 within 0.23 ps), and ``make macro-power`` found every group within 2% of
its derived figure.

The released levels rebuilt byte-equal (``cmp``): ``rbu``'s and
``rbu10``'s synthesized netlists, routed databases before fill (8_4_eco
DEF), final DEFs and final netlists against run ``release-1.2``'s build,
whose layouts release 1.3 had rebuilt unchanged, and ``rbu_lp``'s final DEF
against release 1.3's, whose SHA-256 (``0d481673...``) stands in that run's
sign-off report, with its 8_4_eco DEF and final netlist equal to those of
the main build that made run ``signoff-lp``.

So ``rbu_fast`` meets every limit of the faster grade that sign-off could
judge, with the power goal met, and is not signed off: the locked bench
cannot pass two of its runs at 625 ps, and the macro window, an item of
the project's own, stays open at one pin.

Not run here, and why:

- ``levels`` and ``faults`` have nothing to judge, and ASAP7 has no
  antenna rules.
- Coverage and mutants of ``rbu_fast``: sign-off runs them only when every
  bench run passes.
- The reference model's tests, the mutant proofs and the SDC generator's
  checks are CI's (run ``ci-fast``).
- The released levels' own sign-off was not repeated: their layouts and
  views are release 1.3's.
- No level has been timed flat inside a chip.

The commits after ``0654f7e`` change CI's schedule (``rbu10``'s coverage
and mutants at the end of ``rbu``'s chain, run ``ci-fast-2``), documents
and run records only; no source, script or setting that builds a layout.
