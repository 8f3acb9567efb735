release-1.0: the release run of commit b30b3c9
==============================================

``make release THREADS=8`` on a clean clone of commit ``b30b3c9`` (tag
``v1.0``), cloned beside the checkout that holds the specification's lock,
so that ``lock`` compared the copies. Every stage was rebuilt from the
committed files: synthesis, the flow to GDS, the project's own checks, the
whole sign-off at its release bars (``--release``, one run), and the
comparison of the flow's slack with sign-off's. The make target ended with
exit 0 after 31 minutes, with the verdict line read from the sign-off's
report.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
   release verdict: PASS release

   PASS clock root: clock_root at (136.6, 55.9) um, middle band 50.0 to 61.6 um, clear of the macro keep-outs
   PASS integration tables: equal to this build's
   correlation: pass, 1 below sign-off beyond the limit

Every one of the project's own checks passed, and each failed on its bad
input: floorplan and clock root, route, clock and area figures with the 40
macro clock pins, scan shift of all 16 chains, four-state reset simulation
of the RTL and the synthesized netlist, the hand-off views with their four
broken copies, the integration tables, the testbench with its internal
checks, and the flow against sign-off. Sign-off listed nothing as not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - +4.9 ps
   * - Hold slack, worst (func and shift, FF)
     - +7.4 ps
   * - Clock skew (sign-off) / port skew
     - 46.4 ps / 23.0 ps
   * - Skew, flops and 40 macro pins, SS / FF (own report)
     - 48.8 / 38.8 ps
   * - Insertion delay, SS / clock-network slew, TT (own report)
     - 298.3 ps / 53.6 ps
   * - Static drop, worst rail
     - 2.58% (VSS, 18.1 mV)
   * - Power, workload run, TT
     - 338.5 mW, of which 310.9 mW in the macros (an estimate)
   * - Cells at synthesis / cell area / die area
     - 36,032 / 7,352 um2 / 49,528 um2
   * - Hold buffers / SLVT
     - 4.41% of cell area / 5.04% of cells
   * - Coverage, lines and branches
     - 100% / 100%
   * - Mutants caught, all and control (first draw)
     - 100% / 100%

These equal the figures of runs ``signoff-closure`` and ``release-trial``:
the layout has not changed since commit ``9f7126c``, and the flow repeats
exactly at a fixed thread count. ``rebuilt`` held the seven views in
``views/`` equal to the ones that ``make views`` wrote in the clone.

Not run here, and why:

- ``frozen``, ``levels`` and ``faults`` have nothing to judge (no frozen
  placement, no hardened macro, no fault of the project's own), and ASAP7
  has no antenna rules.
- The reference model's tests, the runs at 6 and 10 lanes and the AHB
  mutant proofs are CI's (``make model-tests``, ``make bench-lanes``,
  ``make proofs``). ``make ci`` ran them on a clean clone of ``b30b3c9``
  with a cleared environment and an empty ``HOME`` (``.ci/run``), and
  passed in about 21 minutes.
- The second mutant draw (run ``ahb-mutants``) and the power estimates of
  each mode (run ``views-release``) were not repeated.
- The block has not been timed flat inside a chip, so the timing models
  are not compared with flat timing.
