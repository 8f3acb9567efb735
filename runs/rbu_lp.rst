rbu_lp: gated macro clocks
==========================

``rbu_lp`` is the eight-lane unit with each of its 40 macro clock pins
gated by that macro's own select (the specification, section Gated macro
clocks). Its RTL is the released RTL with ``eco1``'s patch and
``lp/rtl.patch``, which ``make eco-src LEVEL=rbu_lp`` applies to a copy in
``build/rbu_lp``. The layout takes ``rbu``'s stages up to placement, by
the same scripts and settings, and its own tree, global route and repair
stages from there. Every run below was made at 8 threads on this machine.

Bench on the patched RTL
------------------------

``make bench LEVEL=rbu_lp`` passed all 12 runs on the first build of the
patched sources (run ``bench-lp``), with the workload at 8.000 records per
cycle for capture and restore, squash latency 4 and restore latency 5, as
in release 1.1.

First tree, read before routing
-------------------------------

The first tree (run ``route-lp-first``) hung each gate's clock input on the
net that feeds the nearest leaf buffer, as the released tree does with its
macro buffers, and the trim measured sizes, nearby tree nets and a delay
buffer in front. The figures are read on the tree's estimated wires.

.. list-table:: Select paths at the gate enables, setup slack at SS
   :header-rows: 1

   * - Select
     - First tree, before repair
     - After the tree's repairs
     - After global routing
   * - Log banks, ``write_valid`` or ``issue`` (32 gates)
     - -9.0 ps (lane 2, from ``head``)
     - +51.8 ps
     - +48.7 ps
   * - Image macros, ``macro_write | macro_read`` (4)
     - +79.1 ps
     -
     - +77.4 ps
   * - Register files, ``write_enable`` (2)
     - +19.5 ps
     -
     - +64.8 ps
   * - Register files, ``is_value`` (2)
     - +308.0 ps
     -
     - +344.1 ps

The one select that missed is a log bank's, from the lane's ``head``
pointer through the walk's target compare to the far bank's gate. The
tree's setup repair sized that path, so no select had to be registered a
cycle early. The enables are among sign-off's endpoints at both corners.

Every gate stood at ICGx8DC after the tree, the size that the tree's gate
strengthening gives a gate whose output is over the slew limit with its
clock input still open. Its delay into the pin is 37 to 43 ps at SS, about
20 ps more than the released BUFx6f macro buffer's. The macro pins' slew
was 32.5 to 34.8 ps at SS and 21.5 to 23.9 ps at TT (``make measure`` and
the same reading at TT, run ``route-lp-window``, whose tree differs from
the first only in the trim). Skew over registers and macro pins was 61.9
ps at SS on the first tree, insertion 302.2 ps.

The gates' slowness put the late pins out of the 10 ps window, because the
released rule takes a source within two buffer levels of the registers and
40 um. The attempts, each read after the tree at SS and FF:

.. list-table:: Macro pins against the register mean after the tree
   :header-rows: 1

   * - Trim
     - Pins outside 10 ps
     - Farthest
   * - The released rule: two levels, 40 um, two gates a net
     - 11 of 40
     - +31.2 ps
   * - Three levels, 60 um
     - 6
     - +15.0 ps
   * - Four levels, 80 um, three gates a net (``route-lp-first``)
     - 6
     - +14.5 ps
   * - Tree nets ranked by the arrival they would give with or without a
       delay buffer, eight measured a pin, five passes
     - 1
     - +13.5 ps
   * - As above, and no choice may take a clock pin or tree net over the
       tree's slew limit (``route-lp-window``)
     - 8
     - +14.3 ps (SS), -11.7 ps (FF)

The fourth trim met the window best, but its long wires from high tree
nets to the gates gave three clock pins 63 to 66 ps of slew at TT on the
routed layout of run ``route-lp-trim``, over sign-off's 60 ps. The slew
rule of the fifth trim cured that at the cost of the window after the
tree. Global routing's trim, which reads the slew against the routed limit
(72 ps at SS), brought every pin into the window, and routing then moved
one out again (below). The miss after the tree stays open as
``rbu_lp.clock.macro_window.tree``.

A third kind of source was tried and dropped: a strong repeater beside an
early tree net's driver, carrying the long wire to the gate. The legalizer
moved the repeaters away from the drivers in the crowded north band, and
the farthest pin went to +40.4 ps.

Power was not read on the tree's database: sign-off reads power on a
routed layout only, with the workload's activity. The first sign-off
(below) read it on the first routed layout against the derivation.

First routed layout and sign-off
--------------------------------

The first routed layout (run ``route-lp-first``) met setup by 14.7 ps and
hold by 2.9 ps at FF with no router violation. Hold inside the block was
raised to the 7 ps target (the 6 ps that the integration notes leave for
flat timing, and 1 ps for the gap to sign-off), which took 1,992 cells new,
resized or moved in the functional hold session and left hold at 12.0 ps.
Sign-off on that layout (run ``signoff-lp-first``) passed every check but
``record``, which needs a first row for the level in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 155 s
   PASS  power        4 of 4 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 1028 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=249.35 period_ns=0.709 setup_slack_ns=0.01551 hold_slack_ns=0.012087 ...

Final layout
------------

The final layout (run ``route-lp-window``) adds the slew rule to the trim,
the routed slew limit at global routing and after it, and a second routed
setup round, so that the second judges the first one's changes on their
routed wires. The post-route trim on the routed database keeps each gate's
tree net and tries only its size and the delay buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-lp-trim``
     - ``route-lp-window``
     - Limit
   * - Setup / hold, flow, func at SS / FF
     - +11.6 / +10.1 ps
     - +11.9 / +11.8 ps
     - 0 ps
   * - Skew over registers and macro pins, SS / TT / FF
     - 49.0 / 34.7 / 31.3 ps
     - 43.0 / 36.2 / 34.0 ps
     - 60 ps
   * - Insertion delay, SS
     - 307.2 ps
     - 307.7 ps
     - 380 ps
   * - Clock-network slew, worst pin at TT
     - 65.9 ps, 3 pins over
     - 56.9 ps
     - 60 ps
   * - Macro pins from the register mean, SS / FF
     - -16.3 to +11.6 / -13.6 to +9.0 ps
     - -5.6 to +12.4 / -7.2 to +7.6 ps
     - 10 ps
   * - Hold buffers, share of cell area
     - 6.06%
     - 6.01%
     - 7%
   * - SLVT, share of cells
     - 3.81%
     - 4.16%
     - 25%
   * - Macro gates by size
     - not counted
     - 24 ICGx5, 2 ICGx5p33DC, 1 ICGx6p67DC, 13 ICGx8DC; 13 delay cells
     -
   * - Router violations
     - 0
     - 0
     - 0

``route-lp-trim`` is the fourth trim of the table above, without the slew
rule and with one setup round after routing; its numbers come from ``make
measure`` and the flow's final report. On the first routed layout
(``route-lp-first``) the reading after detailed routing, before the
repairs, gave skew 49.4 ps at SS and macro pins from -10.6 to +16.4 ps.

The one pin outside the window on the final layout is the bank 0 tag macro
of lane 1, at +12.4 ps at SS and +7.6 ps at FF. Global routing's trim had
it within the window; detailed routing lengthened its gate's clock input
wire, and on the routed database its gate is already at the fastest size,
so the trim, which keeps each gate's net there, cannot bring it earlier. It
stays open as ``rbu_lp.clock.macro_window.final``. Skew, the
specification's limit, is 43.0 ps.

A later trial (run ``route-lp-move``, not committed) let the first routed
setup round move a late gate's clock input to an earlier tree net, as the
released ECO rounds move a late macro buffer, with the second round reading
the move on its routed wires. It moved this gate to a tree net of tap
``clock_tap_north_1`` whose driver arrival promised 0.1 ps from the mean
with the new wire left out. Routed, the longer wire put the pin at +13.4 ps
at SS and +10.0 ps at FF, worse than before, and setup fell from +11.9 to
+5.5 ps, so the trial was dropped.

The project's checks on this layout passed: ``check-final``,
``check-route`` (and ``check-route-bad`` failed its bad copy),
``scan-sim`` (16 of 16 chains), ``reset-sim`` and ``reset-sim-final``,
``early`` and ``flow-eq`` (the final netlist equal to the RTL, with
``scan_en`` at 0).

Sign-off
--------

``signoff run signoff/rbu_lp.toml -j 8 --record`` on the final layout of
``route-lp-window``, with the views of the next section committed (run
``signoff-lp``), wrote the level's first row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  slack        36 of 36 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 690 s
   PASS  power        4 of 4 items passed, 743 s
   PASS  clocks       16 of 16 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rbu_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=249.31 period_ns=0.709 setup_slack_ns=0.012826 hold_slack_ns=0.01182 ...

Setup is +12.8 ps at worst (a resolve port register at SS) and hold +11.8
ps (a scan input at FF). All 40 gate enables are among sign-off's timed
endpoints in both modes. Their worst setup is +61.8 ps at SS (the low
register file's ``write_enable``, from ``port_step``) and their worst hold
+82.3 ps at FF (a log bank's select). Coverage reached 621 of 621 lines and
251 of 251 branches, and the mutants 30 of 30 of the general draw and 20 of
20 in control logic. The clock slew at TT is 29.9 ps at worst at the
registers' clock pins by sign-off's reading, and the port skew 19.7 ps at
SS against 35.5 ps. ``runs/worst_paths_rbu_lp.rst`` holds the five worst
setup and hold paths of each mode and corner.

``make correlation LEVEL=rbu_lp`` compared the flow's slack at sign-off's 20
worst endpoints: setup within 0.90 ps (the flow reads the resolve port
registers 0.87 to 0.90 ps below sign-off) and hold within 0.09 ps, against
2 ps and 0.5 ps. ``make correlation-bad`` failed its bad copy.

.. list-table:: Power of the macro groups at the workload (``make macro-power``, run ``signoff-lp``)
   :header-rows: 1

   * - Group
     - Derived clock-pin power, gated (mW)
     - Sign-off, internal (mW)
     - Sign-off, total (mW)
     - Released, total (mW)
   * - Log old data (16)
     - 29.26
     - 29.82
     - 32.60
     - 64.03
   * - Log tag (16)
     - 29.26
     - 29.82
     - 32.13
     - 63.58
   * - Images (4)
     - 3.55
     - 3.55
     - 4.19
     - 15.87
   * - Register files (2)
     - 0.85
     - 0.86
     - 1.12
     - 15.45
   * - All macros, with 4 mW each
     - 214.9
     - 216.0
     - 222.0
     - 310.9

The released column is ``rbu_eco1``'s table of run ``release-1.2``. Each
group's internal power lies within 2% of its derived figure; the rest is
the input pins' energy. The 96 clock gates draw 0.54 mW. Sign-off's
workload power is 249.3 mW against the goal of 270 mW and the derivation's
249.7 mW. Every figure rests on the abstract SRAM views and is an
estimate.

Views
-----

``make views LEVEL=rbu_lp`` passed its consistency check, and ``make
release-views LEVEL=rbu_lp`` copied the LEF, pin order, Liberty at SS, TT
and FF and the SDC of each mode to ``views/`` under ``rbu_lp`` names.
``views/rbu_lp.lef`` and ``views/rbu_lp_pins.csv`` are byte-equal to
``views/rbu.lef`` and ``views/rbu_pins.csv`` (``cmp``), so the outline,
every pin's name, layer, shape and position, and the pin order are
``rbu``'s. The LEF's obstructions are equal too: the abstract obstructs
every layer over the whole outline, whatever cells are in use.
``scripts/view_changes.py`` lists the arcs of the Liberty views that moved
by 2 ps or more against ``rbu_eco1``'s in ``doc/view_changes_rbu_lp.rst``:
3,347 of 3,414, since the layout is new.

Not run
-------

- Power on the tree's database, which the plan asked for: sign-off reads
  power on a routed layout only, and the router's estimate takes every
  clock gate as open (``doc/integration.rst``), so it cannot show the
  gating. The first sign-off read it on the first routed layout instead.
- The macro window: one pin on the final layout and eight after the tree
  lie outside it, as above (open in ``signoff/pending``).


CI
--

``.ci/run`` on a clean clone of ``f187c5a`` beside a copy of the lock, with
an empty ``HOME`` (run ``ci-lp``), passed in 34.3 minutes. The ``rbu``
chain (``rbu``, ``rbu_eco1``, ``rbu_lp`` at 8 threads) took 2,000 s and the
``rbu10`` chain 1,795 s; ``build/rbu_lp`` came to 3.1 GB of 13 GB. No step
moved to ``make signoff`` beyond ``rbu_lp``'s coverage and mutants, which
run there as for the ECO levels.

.. list-table:: ``rbu_lp``'s steps in run ``ci-lp``
   :header-rows: 1

   * - Step
     - Time
   * - ``eco-src``, ``function`` (sign-off's ``lock``, ``design``, ``bench``)
     - 1 s, 136 s
   * - ``bench`` (the 12 runs of the bench)
     - 133 s
   * - ``synth``, ``reset-sim``
     - 6 s, 1 s
   * - ``flow-final`` (placement to the final layout)
     - 286 s
   * - ``check-final``, ``check-route``, ``check-route-bad``, ``scan-sim``
     - 8 s, 3 s, 4 s, 4 s
   * - ``early`` (sign-off's early checks on the placed design)
     - 81 s
   * - ``flow-eq`` (final netlist against the RTL)
     - 18 s
   * - Whole chain
     - 681 s
