signoff-closure: the whole sign-off passes with the lock compared
=================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit
``9f7126c``, cloned beside the checkout that holds the specification's lock,
so that ``lock`` compared the copies. Every stage was rebuilt from the
committed files, then the project's own checks ran, then the whole
sign-off, then the comparison of the flow's slack with sign-off's. The
layout is the same as that of run ``trial-closure`` (same DEF, same
reports). The make target ended with exit 0 after about 43 minutes.

Own checks, each also run on its bad input: floorplan, route (no router
marker, slack positive in both modes at both corners), clock figures after
the tree, after routing and after the ECO, area figures, scan shift of all
16 chains, four-state reset simulation of the RTL and the synthesized
netlist, the hand-off views, the testbench with its internal checks, and
the flow against sign-off.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   correlation: pass, 1 below sign-off beyond the limit

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge (no
frozen placement, no committed views, no hardened macro, no fault of the
project's own), and ASAP7 has no antenna rules. ``record`` wrote
``runs/signoff.csv``. The ``goals`` check holds the die area to the outline
fixed at RTL freeze (49,528 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - +4.9 ps
   * - Hold slack, worst (func and shift, FF)
     - +7.4 ps
   * - Clock skew / latency / register clock-pin slew (sign-off)
     - 46.4 ps / 255.9 ps / 30.3 ps
   * - Port skew
     - 23.0 ps
   * - Static drop, VDD / VSS
     - 1.72% / 2.58% (18.1 mV)
   * - Power, workload run
     - 338.5 mW, of which 310.9 mW in the macros (an estimate)
   * - Cells at synthesis
     - 36,032
   * - Cell area
     - 7,352 um2
   * - Coverage, lines and branches
     - 100% / 100%
   * - Mutants caught, all and control (first draw)
     - 100% / 100%

The flow read its 20 worst hold endpoints within 0.03 ps of sign-off and
19 of its 20 worst setup endpoints within 0.92 ps; the one miss is read
8.4 ps worse by the flow (``runs/closure.rst``). The worst paths of each
mode are listed in ``runs/worst_paths.rst``. Not run here: the second
mutant draw and the AHB mutant proofs, which are run ``ahb-mutants`` and CI.
The macro power and every path through a macro rest on the abstract SRAM
views, so those figures are estimates.
