release-1.1: the release run of commit b6ae994
==============================================

``make release THREADS=8`` for ``rbu`` and ``make release LEVEL=rbu10``
for ``rbu10``, side by side on one clean clone of commit ``b6ae994``,
cloned beside the checkout that holds the specification's lock, so that
``lock`` compared the copies. Each rebuilt every stage of its level from
the committed files: synthesis, the flow to GDS, the project's own checks,
the whole sign-off at its release bars (``--release``, one run a level)
and the comparison of the flow's slack with sign-off's. Both make targets
ended with exit 0, ``rbu``'s after 28 minutes and ``rbu10``'s after 42.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rbu10: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

``rbu``'s final DEF and netlist are equal to those of run ``release-1.0``,
and its figures are the same (setup +4.9 ps, hold +7.4 ps, 36,032 cells,
338.5 mW). Its ``goals`` and ``rebuilt`` checks ran after ``rbu10`` had
been built in the same clone. ``rbu10``'s figures equal run
``signoff-rbu10``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu10``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +21.4 / +2.9 ps
   * - Clock skew and latency, SS (sign-off) / port skew
     - 52.7 ps, 263.3 ps / 30.8 ps
   * - Static drop, worst rail
     - 2.19% (VSS)
   * - Power, workload run, TT
     - 412.1 mW, of which 375.2 mW in the macros (an estimate)
   * - Cells at synthesis / cell area / die area
     - 42,321 / 8,961 um2 / 58,273 um2
   * - Records per cycle, squash and first restore latency
     - 10 and 10, 4 and 5 cycles
   * - Coverage / mutants caught, all and control
     - 100% / 29 of 30, 20 of 20

Every one of the project's own checks passed on both levels, and each
failed on its bad input. On ``rbu10`` two of them passed only through
rows of ``signoff/pending``, which they printed:

.. code-block:: text

   PENDING rbu10.clock.macro_window.tree: tree slow func: 2 of 48 macro pins lie over 10 ps
           from the register mean, the farthest u_rbu.u_resolve.u_prediction_high.u_rf/wclk at +21.5 ps
   PENDING rbu10.correlation: hold: the flow reads u_rbu.g_lane[4].u_lane.u_capture.record[40]$_DFF_P_/D
           +1.15 ps above sign-off, over 0.5 ps

So sign-off passes ``rbu10`` at its release bars, but ``rbu10`` is not
signed off at these two items of the project's own: the macro window
after the clock tree, and the flow's agreement with sign-off
(``rbu10_closure.rst``).

Not run here, and why:

- ``frozen``, ``levels`` and ``faults`` have nothing to judge, and ASAP7
  has no antenna rules.
- The reference model's tests, ``rbu``'s 6-lane runs and the AHB mutant
  proofs are CI's. ``.ci/run`` passed on a clean clone of ``82d17b9``
  (run ``ci-both``); the commits after it change documents, records, the
  correlation script's reading of the pending list and ``rbu10``'s
  released views, which sign-off's ``rebuilt`` held equal here.
- The second mutant draws and the power estimates of each mode were not
  repeated.
- Neither level has been timed flat inside a chip.
