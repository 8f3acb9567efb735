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

What the release adds
---------------------

Release 1.1 adds ``rbu10``, the ten-lane level. ``rbu``'s RTL is frozen at
commit ``fea2bb2`` (``rtl_freeze.rst``), and ``rbu10`` shares that RTL
through ``rtl/rbu10.sv``, which instantiates ``rbu`` with ten lanes and
holds no other logic. Each level has its own design file, outline, supply
feed, settings, build folder, views and sign-off configuration. ``make
TARGET LEVEL=rbu10`` builds the ten-lane level, and ``LEVEL=rbu`` (the
default) the eight-lane one. The dies are 272.565 by 181.710 um and
295.650 by 197.100 um, each held as a goal on die area.

Closed at this release
----------------------

For ``rbu`` and ``rbu10`` these items are closed:

- the whole flow at full size through two ECO rounds and GDS, with every
  routed stage extracted as sign-off extracts it
- the scan chains, with the shift simulation of the routed netlist
- the four-state reset simulation
- the clock trees
- static IR on the planned bump feeds
- the released views and the integration tables
- the resets at their minimum length from random starts and in every
  cycle of a transfer between the clocks
- the cases of the design reviews (``doc/design_review.rst``)

Open for ``rbu10`` alone is the macro window after the clock tree: 2 of 48
macro clock pins lie up to +21.5 ps from the register mean at SS, against
the plan's 10 ps window (``rbu10_closure.rst``). On ``rbu10``'s final
layout every macro pin lies inside the window.
