rbu_a1: the withdrawal fix in the metal layers of rbu_a0
=========================================================

``rbu_a1`` carries the withdrawal of an armed fault (the specification,
section Metal revision 1) on ``rbu_a0``'s final routed database, fill
included, with spare cells and wires alone. ``make flow-final
LEVEL=rbu_a1`` builds it in four steps:

- ``scripts/metal_eco_map.py`` compares the netlist synthesized from the
  patched RTL (the reference) with ``rbu_a0``'s final netlist, pin by pin,
  and maps what differs onto the spare types of ``a0/settings.tcl``.
- The base netlist with the patch applied is proved equal to the reference
  before the layout is touched (``make metal-eco-proof``).
- ``flow/metal_eco.tcl`` takes the nearest free spare of each master,
  connects it, moves the cut-in pins and routes the changed nets.
- ``flow/metal_eco_timing.tcl`` reads the new paths on the flow's
  extraction and mends them with spare buffers and delay cells.

``metal_eco.rpt`` in the level's flow folder is the record that the stages
write. The figures below come from run ``a1-first`` (the flow on
``rbu_a0``'s layout with the spare stage of ``flow/spares.tcl``) and run
``fn-a1-frozen`` (sign-off's ``frozen``, ``equiv`` and ``rtl`` checks of
that layout).

We use the base's final netlist rather than its synthesized one, because
the patch inputs must be nets of the routed database: repair buffers,
resized cells and the stitched scan flops are all in it, and a net of the
synthesized netlist may no longer exist there.

Patch
-----

Ten pins differ: each lane's ``armed`` flop, the register's
``inject_armed``, and ``hrdata[0]`` through ``REVISION`` bit 0. The new
register ``inject_withdraw`` takes a spare ``clk`` flop beside the core
registers, whose inverted output serves every lane.

.. list-table::
   :header-rows: 1

   * - Pin or register
     - Patch
     - Spares
   * - ``u_regs.inject_withdraw`` (new)
     - a write to ``INJECT`` with bit 31 low, while not in reset and with
       no arming write: three gates on the base's address match,
       serve-and-write and reset nets
     - ``spare_regs_0_flop1``, ``spare_regs_0_nor2``, ``spare_regs_0_ao22``,
       ``spare_ahb_1_ao22``
   * - ``g_lane[0..7]...u_capture.armed`` D
     - the old next state and the new flop's inverted output, one AO22 (its
       second pair on the group's tie-low)
     - one AO22 in or beside each lane
   * - ``u_regs.inject_armed`` D
     - the old next state, cleared by a withdrawing write
     - ``spare_ahb_2_nand2``, ``spare_regs_2_ao22``
   * - ``REVISION`` bit 0
     - both loads of the bit's tie-low move to a spare tie-high
     - ``spare_regs_0_tiehi``

.. code-block:: text

   patch: 13 gates (AO22x1_ASAP7_75t_L 11, NAND2x1_ASAP7_75t_L 1, NOR2x1_ASAP7_75t_L 1), 1 flops, 1 ties, 9 cut-in pins
   ties u_ahb.g_revision[0].u_tie.g_low.u_cell, _64313__8811 -> spare TIEHIx1_ASAP7_75t_L (1): _64313_/A2, _64313_/A3

With the patterns first seeded by a variable's name alone, the search
built ``inject_armed`` from one gate, which matched the reference on all
16,384 patterns. The exhaustive check of the pin over its 28 variables
found an assignment where it did not, which joined the patterns, and the
second round gave the two gates above. The patterns are now seeded by a
variable's kind and name, so that a port and a register of one name never
share them, and the first round gives the same two gates. Every changed
pin is checked exhaustively (``inject_armed`` over 2^28 assignments).

``REVISION`` bit 0 is read at two pins of one gate. In the base, repair
gave the second pin a tie-low of its own (``_64313__8811``), so the bit
stands on two tie cells rather than the one that the specification
describes. The mapping turns both ties at once, and the spare tie-high
takes both loads.

Proof
-----

The patched base netlist against the reference, registers free and
``scan_en`` held at 0::

   Verdict: EQUIVALENT (exit 0)

The unpatched base netlist against the same reference fails, as it must
(``make metal-eco-proof-bad``, exit 1).

Layout
------

The patch stage changed 52 connections and routed 43 nets again, with no
router or antenna violation. No cell was added, moved, removed or resized,
fill included (370,173 cells in both DEFs).

On the extraction of the patched layout the spare flop's output, which
runs from the core registers to all eight lanes and to the next stage of
its scan chain, broke the slew limit at every load (734 ps at
``spare_lane7_2_ao22/A2`` against 320 ps at SS). The timing stage handed
the gates of lanes 2 to 7 to ``spare_lane4_1_buf`` among them, and that
buffer and the gates of lanes 0 and 1 to ``spare_regs_0_buf`` beside the
flop, which keeps only its scan load. It routed five nets again:

.. list-table::
   :header-rows: 1

   * - New paths
     - After the patch
     - Final
   * - Setup at SS, worst
     - +106.5 ps (``inject_armed``)
     - +106.5 ps (``inject_armed``)
   * - Hold at FF, worst
     - +65.0 ps (lane 1 ``armed``)
     - +15.9 ps (the chain's next flop, ``mismatch_counter[27]`` SI)
   * - Revision nets over a slew or capacitance limit
     - 1 (734 ps of slew)
     - 0

The design's own figures are the base's: setup +18.0 ps at SS (base
+17.8 ps) and hold +12.1 ps at FF in both modes.

Wires changed on M1 to M7 and vias on V1 to V6. M8, M9, V7 and V8 keep
every shape, as do both supply nets on every layer (346,524 shapes
compared). The record fails on a copy of the final DEF with a spare moved
by one site and on one with an M8 stripe moved (``make
metal-eco-record-bad``):

.. code-block:: text

   layer   shapes in base   added   removed   nets changed
   M2              566204     345       251             47
   M4              182490     274        92             35
   M7               26975      56         5              4
   V6               17734      37         3              4

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (``fn-a1-frozen``)
   * - ``frozen``
     - pass: base layers, ports, pins, pin order, outline and clock tree
       unchanged; M8, M9, V7, V8 unchanged
   * - ``equiv``
     - pass: 10,436 registers and 1,040 outputs against the reference
   * - ``rtl``
     - pass; 176 of 35,262 compare points rest on the 64 random runs

Open and unchecked
------------------

- The final layout's clock report fails as the base's does: two macro
  clock pins at +10.3 ps from the register mean at SS, and three clock
  pins at up to 65.3 ps of slew at TT (65.1 ps in the base). Both come from
  ``rbu_a0``'s tree, which the revision keeps.
- Sign-off's ``cells_added`` figure reads 1, although both DEFs hold the
  same components one for one and ``base_layers`` passes.
- The bench, netlist simulation, coverage, mutants and the other sign-off
  groups were not run on this layout, and its views are not released.

Sign-off
--------

``make signoff LEVEL=rbu_a1`` with ``--record`` (run ``signoff-a1``) rebuilt
the patch on ``rbu_a0``'s base layout of run ``a0-base``, gave SIGNOFF PASS
and passed every check of the project's own. The patch was the same 13
gates, spare flop and spare tie-high, with the same two spare buffers.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  rtl          7 of 7 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rbu_a1: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found no cell moved, removed or resized and 46 nets routed
again, and kept the base layers, ports, pins, pin order, outline, clock
tree, M8, M9, V7 and V8. Power at the workload is 249.8 mW, the static drop
1.70%, setup +4.4 ps at SS and hold +11.9 ps at FF. Coverage is 100% of
lines and branches, and mutants 30 of 30 and 20 of 20. ``rtl`` proved the
final netlist against the patched RTL on all but 181 of its 35,262 compare
points, which rest on 64 random runs of 20,000 cycles with no difference.
