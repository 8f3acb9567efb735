rbu_a0: the base revision with spare cells
==========================================

``rbu_a0`` is ``rbu_lp`` with the ``REVISION`` register (``a0/rtl.patch``),
laid out again with a spare cell stage and gate drivers for its macro
clocks (the specification, section Base revision with spare cells). The
macro window has its own record, ``rbu_a0_clock.rst``. Every run below was
made on this machine with the flow at its 8 threads.

Synthesis
---------

Synthesis of ``rbu_a0``'s sources gives 36,214 cells with 10,274
registers, against 35,720 for ``rbu_lp``'s at the same 8 threads, and
meets its estimate with 17 ps to spare (``rbu_lp``: 15 ps). The register
itself is eight tie cells, kept by name (``u_ahb.g_revision[N].u_tie``),
and one more read data term. The other 490 cells, 1.4%, come from
synthesis taking other structures for unchanged logic: the cell lists
differ in single cells of many kinds, and the area differs by 0.05%.

First layout, without spares
----------------------------

Run ``a0-plain`` took ``rbu_lp``'s stages unchanged, with
``flow/global.tcl`` as the global placement stage. It closed at +3.3 ps
of setup at SS and +10.3 ps of hold at FF, with 0 router violations. Its
macro window failed as ``rbu_lp``'s does (``rbu_a0_clock.rst``, run
``route-a0-first``).

Sign-off on that layout (run ``signoff-a0-plain``, before the bench's
``REVISION`` patch) passed every layout, timing, equivalence and crossing
check, and failed only where the released bench read 0x00C as an unmapped
address, or where a check leans on that run, and where the views and the
record were not yet committed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 1326 s
           fail run/test=registers,seed=9: BENCH FAIL cycle 1416 (1004.238 ns): unmapped 00c reads 000000a0, expected 00000000 (mask ffffffff)
   PASS  drc          3 of 3 items passed, 2221 s
   SIGNOFF FAIL rbu_a0 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rebuilt, record

Its power was 249.3 mW, equal to ``rbu_lp``'s, and its static drop 1.68%.

Spare cells
-----------

Run ``a0-spares`` added the spare stage (``flow/spares.tcl``). The stage
read 6,685.1 um2 of standard cells in the synthesized netlist with its
scan flops, planned 74 groups of 1.808 um2 for 2% of it, and placed 73 on a
22.5 um grid, 132.0 um2 or 1.97%. Utilization at the stage went from
63.54% to 63.82% of the core. The chains grew from 679 or 680 flops to 688
or 689, and the ``hclk`` chain from 83 to 89.

.. list-table:: With and without the spares
   :header-rows: 1

   * - Final layout
     - ``a0-spares``
     - Same layout, spares left out
     - ``a0-plain``
   * - Utilization
     - 65.76%
     - 65.49%
     - 65.4%
   * - Hold buffers, of cell area
     - 6.03%
     - 6.14%
     - 5.60%
   * - SLVT, of cells
     - 4.47%
     - 4.57%
     - 3.60%
   * - Setup at SS / hold at FF
     - +17.8 / +12.1 ps
     -
     - +3.3 / +10.3 ps
   * - Global route overflow, gcell edges over the adjusted capacity
     - 93, all with free tracks
     -
     - 82

The floorplan check passed its six spare checks, and ``make
check-spares-bad`` showed each of them failing on a copy of the final
layout with its own fault. ``make scan-sim`` passed all 16 chains with the
spare flops in them. The macro window still failed (6 pins after the tree,
2 on the final layout at +10.3 ps) and the clock slew reached 65.1 ps at
TT at leaf buffers of the register tree. A run of the same stages without
the spare stage missed both too (2 pins, 68.1 ps), so the spares did not
cause either.

Base layout
-----------

Run ``a0-base`` is the flow as it stands: the spare stage and the gate
drivers of ``rbu_a0_clock.rst`` together, built again from the
floorplan on, since the level's settings had changed.

.. code-block:: text

   tree   slow    func   10331     40   270.8   237.8   293.8   56.0     293.8       -2.3 +2.7       55.0
   tree   fast    func   10331     40   154.7   133.6   170.9   37.3     170.9       -4.7 +0.4       41.5
   final  slow    func   10331     40   295.5   270.0   315.2   45.2     315.2       -0.9 +8.7       62.0
   final  typical func   10331     40   216.5   195.7   233.7   38.0     233.7       -3.9 +5.3       56.9
   final  fast    func   10331     40   171.9   153.5   187.9   34.4     187.9       -6.0 +4.2       55.5
   clock report: pass

Every macro pin lies within the window after the tree and on the final
layout, at every corner, and the clock slew at TT is 56.9 ps. The flow
closed at +4.0 ps of setup at SS and +11.9 ps of hold at FF, with hold
buffers at 5.75% of cell area (5.85% without the spares) and SLVT at 3.69%
of cells (3.76%). The LEF and pin order written from it equal ``rbu``'s
byte for byte.

Sign-off
--------

``make signoff LEVEL=rbu_a0`` with ``--record`` on the base layout (run
``signoff-a0``) gave SIGNOFF PASS. The project's own checks passed but for
``integration-tables-check``, which found no committed tables, since
they were written from this run's views afterwards and then passed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1075 s
   PASS  mutants      2 of 2 items passed, 1092 s
   SIGNOFF PASS rbu_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power at the workload is 249.8 mW against the 270 mW goal, the static
drop 1.70% on the worst rail, setup +4.1 ps at SS and hold +11.9 ps at FF.
Coverage is 100% of lines and branches, and mutants 30 of 30 and 20 of 20.
The flow reads hold within 0.05 ps of sign-off over the 20 worst
endpoints, and one setup endpoint 4.88 ps below sign-off, on the safe side.

The worst paths of each mode and corner are in ``worst_paths_rbu_a0.rst``
(and ``rbu_a1``'s in ``worst_paths_rbu_a1.rst``). Setup is worst at
+4.1 ps at SS from the input port ``image_out_ready`` into the replay
data register, where ``rbu_lp``'s worst was a resolve port register at
+12.8 ps.
