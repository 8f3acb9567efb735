release-1.3: the release run of commit 60d7db3
==============================================

``make release LEVEL=rbu_lp`` (8 threads) on a clean clone of commit
``60d7db3``, cloned beside the checkout that holds the specification's
lock, so that ``lock`` compared the copies. It rebuilt every stage from the
committed files: the patched sources (``eco1``'s patches and
``lp/rtl.patch``), their synthesis, ``rbu``'s stages to placement, the
level's own tree, global route and repair stages, fill and GDS, then the
project's own checks, the whole sign-off at its release bars
(``--release``), the comparison of the flow's slack with sign-off's and the
macro power by group. Beside it, ``make flow-final`` of ``rbu10`` and then
of ``rbu`` rebuilt the released levels in the same clone. The release
target ended with exit 0 after 27.2 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  power        4 of 4 items passed, 662 s
   PASS  clocks       16 of 16 items passed, 896 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rbu_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

The power goal's figure is ``power_mw=249.31`` against 270 mW. The final
DEF equals the one of run ``signoff-lp`` (``cmp``), and so do sign-off's
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_lp``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +12.8 / +11.8 ps
   * - Workload power (sign-off), macros
     - 249.3 mW, 222.0 mW
   * - Skew over flops and macro pins, SS / TT / FF (``make measure``)
     - 43.0 / 36.2 / 34.0 ps
   * - Insertion delay, SS
     - 307.7 ps
   * - Clock-network slew, worst pin at TT
     - 56.9 ps
   * - Hold buffers / SLVT
     - 6.01% of cell area / 4.16% of cells
   * - Static drop, VDD / VSS
     - 1.58% / 1.63%
   * - Cells at synthesis / cell area
     - 35,682 / 7,499 um2
   * - Records per cycle, squash and first restore latency
     - 8 and 8, 4 and 5 cycles
   * - Coverage / mutants caught, all and control
     - 100% / 30 of 30, 20 of 20

Every one of the project's own checks passed and each failed on its bad
input. The macro window passed through its two rows of
``signoff/pending``, which ``make measure`` printed: 8 of 40 macro pins
outside it after the tree and one on the final layout
(``rbu_lp.rst``). The flow against sign-off passed (setup 20 of 20 within
0.90 ps, hold 20 of 20 within 0.09 ps), and ``make macro-power`` found
every group near its derived figure.

The released levels rebuilt byte-equal to release 1.2's (``cmp`` against
run ``release-1.2``'s build): ``rbu``'s and ``rbu10``'s synthesized
netlists, their routed databases before fill (8_4_eco DEF) and their final
DEF and netlists.

So sign-off passes ``rbu_lp`` at its release bars with the power goal met.
``rbu_lp`` is not signed off at the macro window, an item of the project's
own whose cause ``rbu_lp.rst`` traces; skew, the specification's limit,
is 43.0 ps against 60 ps.

Not run here, and why:

- ``levels`` and ``faults`` have nothing to judge, and ASAP7 has no
  antenna rules.
- The reference model's tests and the mutant proofs are CI's (run
  ``ci-lp``).
- The released and ECO levels' own sign-off was not repeated: their
  layouts and views are release 1.2's.
- No level has been timed flat inside a chip.

What the release adds
---------------------

Release 1.3 adds ``rbu_lp``, which gates each of the 40 macro clock pins
by that macro's own select (``rbu_lp.rst``). Its RTL is the released RTL
with ``eco1``'s patch and its own in ``lp/``, which make applies in that
order to a copy in ``build/rbu_lp``. Its layout takes ``rbu``'s floorplan,
macro and pin placement, grid and feed by the same scripts, and its own
clock tree, global route and repair stages, each repair a session of one
reading of the constraints. The released sources, scripts and settings
are unchanged, and ``rbu`` and ``rbu10`` rebuild release 1.2's layouts
byte for byte.

The commits after ``60d7db3`` up to ``81c3040`` change documents and run
records only.

Closed at this release
----------------------

For ``rbu_lp`` these items are closed:

- the 40 gates in the RTL, and the bench's twelve runs on it at 8 records
  per cycle and the latencies of release 1.1
- coverage and mutants at the released bars
- the four-state reset simulation of its RTL and netlists
- equivalence of the final netlist with its RTL
- setup and hold in both modes at SS and FF, with every gate enable among
  the endpoints (worst enable setup +61.8 ps)
- skew, insertion and clock slew
- hold buffers and SLVT share
- static drop
- the outline and the throughput and latency goals
- the flow against sign-off over the 20 worst endpoints
- the power goal (249.3 mW against 270 mW, the macro groups within 2% of
  the derivation)
- views whose LEF and pin order equal ``rbu``'s
- rows P1 to P5 of the design review
