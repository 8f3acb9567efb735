rbu_fast: the faster speed grade at 625 ps
==========================================

``rbu_fast`` is ``rbu_lp`` implemented again with ``clk`` at 625 ps (the
specification, section Faster speed grade). Its RTL and bench are
``rbu_lp``'s, which ``make eco-src LEVEL=rbu_fast`` builds in
``build/rbu_fast``, and its constraints are ``constraints/rbu_fast.sdc``.
Every run below was made at 8 threads on this machine.

Bench at 625 ps
---------------

``make bench LEVEL=rbu_fast`` on the first build (run ``bench-fast``)
passed 10 of the 12 runs, the workload at 8.000 records per cycle each way
with squash latency 4 and restore latency 5. Runs ``registers`` and
``reset`` failed:

::

   FAIL registers: BENCH FAIL cycle 17824 (11140.238 ns): status sweep of bit 1 at phase 0: the write cleared the bit at 24 of 24 offsets
   FAIL reset: BENCH FAIL cycle 37160 (23225.549 ns): no falling hclk edge lies 590 ps before a rising clk edge

At 709 ps the same sweep of bit 1 reads the bit cleared up to offset 20 and
set from 21 on (``rbu_lp``'s log). Both causes lie in the locked bench's
timing of its AHB sweeps, which the specification explains; no design can
pass either run at 625 ps. Sign-off's function group
(``--only lock,design,bench``) fails the same two runs and passes the rest.
The two runs are now listed misses (``fast/bench_misses.tsv``), so
``make bench`` prints ``MISS`` for each and fails on any other outcome,
and ``make bench-misses-bad`` fails the registers run against a changed
message.

First run, read before routing
------------------------------

Synthesis at 625 ps gave 36,254 cells (10,274 registers) and met its own
estimate with 6 ps to spare, its latest path from ``u_resolve.port_step``
to ``u_resolve.prediction_valid``. We read the failing setup endpoints at
SS by the closure plan's classes with ``scripts/endpoint_classes.tcl`` and
``scripts/endpoint_classes.py``, on the stage databases with wires
estimated from the placement (run ``place-fast``).

.. list-table:: Failing setup endpoints at SS by class
   :header-rows: 1

   * - Class
     - Global placement, before repair
     - After the tree, before its repairs
     - Plan's projection
   * - Log read data from the bank macros (``macro_bank`` to ``data``, ``tag``)
     - 48, -79.5 ps
     - 0
     - not projected
   * - Log write data into the bank macros (``wd_in``)
     - 27, -80.7 ps
     - 0
     - 89, -52 ps
   * - Log check bits (``syndrome``)
     - 12, -34.5 ps
     - 0
     - not projected
   * - Image read data into the replay
     - 12, -32.3 ps
     - 0
     - not projected
   * - Scan outputs in functional mode
     - 8, -86.0 ps
     - 0
     - not projected
   * - Other register paths (``base`` to ``reached`` and three more)
     - 4, -38.6 ps
     - 6, -36.3 ps (log macro selects)
     - 29, -56 ps (``before_select``, ``capture_ready``)
   * - ``capture_ready``
     - 2, -2.2 ps
     - 0
     - in the row above
   * - ``image_in_valid`` into the intake
     - 1, -0.3 ps
     - 2, -8.8 ps
     - 100, -26 ps
   * - Macro clock gate enables
     - 0
     - 6, -115.9 ps
     - not projected
   * - Output ports (``resolve_squash`` and seven more)
     - 0
     - 8, -19.2 ps
     - not projected
   * - ``restore_ready``, ``image_out_ready``
     - 0
     - 0
     - 11, -30 ps and 29, -18 ps
   * - Resolve port registers
     - 0
     - 0
     - 115, -17 ps
   * - All
     - 114, -86.0 ps
     - 22, -115.9 ps
     - 373, -56 ps

The classes differ from the projection because it started from
``rbu_lp``'s cells, sized for 709 ps. Synthesis and placement at 625 ps
size them for the new period: placement's own setup repair met every
endpoint (+24.1 ps on estimated wires, 22,169 cells resized, 18,309 of
them to another Vt), with SLVT at 6.9% of cells against the 25% rule. No
class called for an RTL change. The sequencer's step compare
(``before_select``) was among the failing endpoints at neither reading.

After the tree and before its repairs, six macro gate enables missed by up
to -115.9 ps (the worst from a log ``head`` pointer, one from
``u_resolve.port_step`` at -24.1 ps), against the gate's own clock
about 40 ps before the macro edge, and eight output ports by up to
-19.2 ps, from the tree's insertion. The tree's repairs met all of them:
setup +9.7 ps at SS and hold +5.1 ps at FF on estimated wires (7_cts).
Global routing read -91.7 ps before its repair and -12.9 ps after it, at
the image read data of image macro 1 into ``image_out_data``, whose
registers are clocked 25 ps before the register mean. 1,092 gcell edges
exceed the adjusted capacity by one track, all with free tracks (91 on
``rbu_lp``), and detailed routing was clean.

First layout
------------

Detailed routing of the first layout (run ``route-fast-first``) ended at
+0.2 ps of setup at SS and +10.2 ps of hold at FF in the flow, every one of
the 112 worst setup endpoints a resolve port register. Sign-off on it (run
``signoff-fast-first``) read:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001603 ns (at least 0), resolve_value[120] to u_resolve.port_value[120]$_DFF_P_/D; 8 of 23712 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.032018 ns (at most 0.03125), g_lane[6].u_lane.u_log.restore_record[87]$_DFFE_PP_/CLK at 0.3149, mean 0.2828; 25 of 2232 port registers over

and the workload power at 262.1 mW against the 286 mW goal. The flow read
hold at ``u_resolve.port_value[118]`` 1.19 ps above sign-off.

The resolve port's worst path shows the cause:

::

   406.25  709.47 v input external delay
    16.06  729.25 v input6303/Y (BUFx6f_ASAP7_75t_SL)
    72.00  801.25 v hold11677/Y (HB3xp67_ASAP7_75t_R)
    34.82  836.07 v hold11678/Y (HB1xp67_ASAP7_75t_R)
                   ... 0.16 slack (MET) at SS in the flow; 25.46 slack of hold at FF

Two delay cells give 107 ps at SS for a hold need at FF that one of them
meets: the hold repair after the tree placed them on estimated wires and
clocks, and the routed layout leaves that register 18 ps over the 7 ps
target at FF. The port skew comes from two leaf nets of the north taps
whose registers arrive 35 ps after the mean at SS, within taps whose means
are balanced.

Closure
-------

We added two routed stages of the level's own (``flow/route_fast_pads.tcl``
and ``flow/route_fast_pads_hold.tcl``) and judged them on a copy of the
routed database (runs ``route-fast-pads`` and ``route-fast-clock``), then
in the level's flow.

- Delay cells: on each chain of buffers and delay cells from an input port
  to a register whose setup at SS is under 30 ps, each delay cell nearest
  the register first is taken out, or else made smaller, while hold at FF
  stays 1 ps over the 7 ps target. The touched nets are read on estimates
  in that session, which put hold up to 7 ps above the extraction (a first
  trial without the setup bound left lane 6's capture registers at -2.5 ps
  of hold), so the next stage repairs hold on the extraction.
- Clock: the driver of a clock net takes the next size up where one of its
  registers lies over 27 ps after the mean at SS, or a clock gate input on
  it is over the 72 ps routed slew limit. Seven drivers were upsized on the
  final flow, and the latest register came from +35.2 ps to +28.8 ps after
  the mean at SS in the clock report.

.. list-table:: The resolve port and the clock before and after, flow on the extracted final layout
   :header-rows: 1

   * - Figure
     - First layout
     - Delay cells sized
     - Delay cells and clock drivers (final)
   * - Resolve port registers, worst setup at SS
     - +0.2 ps
     - +11.2 ps
     - +11.2 ps
   * - Resolve port registers, worst hold at FF
     - +10.2 ps
     - +7.7 ps
     - +7.7 ps
   * - Worst setup at SS, all endpoints
     - +0.2 ps
     - +5.8 ps (``intake_data``)
     - +5.6 ps (``intake_data``)
   * - Worst hold at FF
     - +10.2 ps
     - +7.7 ps
     - +7.7 ps
   * - Hold buffers, share of cell area
     - 6.31%
     -
     - 6.27%
   * - Latest register after the mean at SS
     - +35.2 ps
     - +35.2 ps
     - +28.8 ps
   * - Clock network slew at TT, worst pin
     - 61.7 ps (a clock gate input)
     - 61.7 ps
     - 53.1 ps

The trim took 25 delay cells out and made 108 smaller, of 1,788 on 837
port chains. The hold share barely moves, because most delay cells serve
chains with setup to spare, which the trim leaves alone.

The macro window on the final layout stays open. With the clock drivers
upsized, the bank 1 tag macro of lane 2 reads -10.5 ps at TT and -11.1 ps
at FF (-9.0 ps at SS), where the flow's trim reads it at -8.5 ps at FF.
Narrowing the trims' window to 7.5 ps (run ``route-fast-window``) left two
pins at +20.6 ps and setup at +0.8 ps, so it was dropped. Trimming, in the
same stage as the clock drivers, only the pins that the drivers took
outside the window (run ``route-fast-retrim``: the low prediction file's
write clock from 18.6 ps to 3.9 ps) left the lane 2 pin at -11.1 ps at FF
and ended at +3.4 ps of setup and +6.6 ps of hold at FF, under the 7 ps
target, so it was dropped too. Before that, the
first layout had every pin within -4.5 to +9.6 ps, with the port skew and
the slew above open. Four attempts therefore bound this item, and
``signoff/pending`` lists it with its figures. After the tree 25 of 40
pins lie outside the window (worst +25.8 ps at SS), for the cause that
``rbu_lp``'s record gives.

Clock tree trials
-----------------

Two settings of the tree itself were tried in trial folders and dropped.
A skew bound of 12 ps for the tree builder (run ``tree-fast-skew``) gave
the same tree and the same global-route figures as the 20 ps bound, and
was stopped there. Clusters of 16 registers for the leaf buffers (run
``tree-fast-cluster``) narrowed the spread inside the north taps to 29 ps
but gave global routing -18.4 ps, a skew of 60.3 ps at SS, three macro
pins outside the window and 84.1 ps of clock slew at TT on the final
layout.

Sign-off
--------

Sign-off of the final layout (run ``signoff-fast``, ``make signoff
LEVEL=rbu_fast SIGNOFF_FLAGS=--record`` at commit ``ec37086``) passed
every check it could run but ``rebuilt``, whose views were not yet
committed; ``signoff run --only rebuilt`` passed all 7 views once they
were. ``bench``, ``gatesim``, ``coverage`` and ``mutants`` stand open
through their rows in ``signoff/pending``, for the bench's cause above.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL rbu_fast (not signed off): 24 passed; failed: rebuilt; open: bench, coverage, mutants, gatesim

.. list-table:: Main figures against the first layout
   :header-rows: 1

   * - Figure
     - First layout (``signoff-fast-first``)
     - Final (``signoff-fast``)
     - Limit
   * - Setup, worst mode and corner
     - -1.6 ps (``resolve_value[120]``)
     - +6.1 ps (``image_in_valid`` to ``intake_data[243]``)
     - 0
   * - Hold, worst mode and corner
     - +10.0 ps
     - +8.0 ps at FF (``resolve_value[64]``)
     - 0
   * - Port register skew at SS
     - 32.0 ps
     - 25.6 ps
     - 31.25 ps
   * - Register clock pin slew at TT
     -
     - 34.8 ps
     - 60 ps
   * - Workload power
     - 262.1 mW
     - 262.1 mW
     - 286 mW
   * - Static drop, VDD and VSS
     -
     - 0.90% and 1.45%
     - 3%
   * - Cells (synthesis)
     - 36,216
     - 36,216
     - 156,000

The project's own checks on the same layout, from ``make signoff``:

- Equivalence of the final netlist with the RTL: sign-off ``equiv`` and
  ``rtl`` pass (with ``scan_en`` at 0). Crossings: 9 of 9.
- Scan: 16 of 16 chains traced and shifted (``make scan-sim``), and the
  four-state reset simulation passes on the RTL and both netlists.
- Clock report (``make measure``): skew over registers and macro pins
  48.5 ps at SS and 36.6 ps at FF, insertion 332.7 ps at SS, every
  clock-network pin within 53.1 ps of slew at TT; macro pins -9.0 to
  +5.6 ps at SS, with the one pin outside the window at TT and FF that
  ``signoff/pending`` lists.
- Hold buffers 6.27% of cell area, SLVT 7.51% of cells.
- Outline: die 272.565 by 181.710 um, as ``rbu``'s, and the sign-off
  outline goal passes.
- Throughput and latency: 8 records per cycle each way, squash latency 4,
  restore latency 5, on the workload run at 625 ps.
- Flow against sign-off over the 20 worst endpoints (``make
  correlation``): setup within 1.14 ps and hold within 0.23 ps, the flow
  below sign-off at every endpoint but one scan input's hold (0.01 ps
  above), so the 7 ps hold target stands (F4).
- Power by macro group (``make macro-power``), over the workload's 19,515
  cycles at 625 ps:

.. list-table:: Macro power at the workload, sign-off's table against the derivation (mW)
   :header-rows: 1

   * - Group
     - Internal power in sign-off's table
     - Gated clock pins, derived
     - Ungated clock pins
   * - Log old data (16)
     - 33.71
     - 33.08
     - 68.86
   * - Log tag (16)
     - 33.71
     - 33.08
     - 68.86
   * - Images (4)
     - 4.01
     - 4.01
     - 17.22
   * - Register files (2, 4 pins)
     - 0.97
     - 0.97
     - 17.22

Each group lies within 2% of its derived figure. The table's instances
sum to 110.1 mW, and with the fixed 152 mW to sign-off's 262.1 mW, against
the 262.4 mW that the specification expects before closure's cost.

The views are committed under ``rbu_fast`` names. ``views/rbu_fast.lef``
and ``views/rbu_fast_pins.csv`` are byte-equal (``cmp``) to
``views/rbu.lef`` and ``views/rbu_pins.csv``, so the outline, every pin
and the pin order are ``rbu``'s. Sign-off's five worst paths of each mode
and corner are in ``runs/worst_paths_rbu_fast.rst``, and the layout is
``doc/layout_rbu_fast.png``.

CI
--

``.ci/run`` on a clean clone of ``0654f7e`` beside a copy of the lock, with
an empty ``HOME`` and nothing else running on the machine (run
``ci-fast``), passed in 2,035 s (33.9 minutes), against the 30-minute aim
and the 40-minute bound. Every item that CI ran before stays, and
``rbu_fast``'s chain runs after ``rbu_lp``'s as a third chain beside the
other two.

.. list-table:: Step times of run ``ci-fast`` (s)
   :header-rows: 1

   * - Chain
     - Levels
     - Time
   * - ``rbu`` at 8 threads
     - ``rbu`` 941, ``rbu_eco1`` 504
     - 1,445
   * - ``rbu10`` at 6 threads
     - ``rbu10`` 1,299, ``rbu10_eco1`` 673
     - 1,972
   * - derivatives at 8 threads
     - ``rbu_lp`` 734, ``rbu_fast`` 781
     - 1,515

``rbu_fast``'s steps: eco-src 1, function 135, bench 125, synth 6,
reset-sim 1, flow-final 381, check-final 9, check-route 3,
check-route-bad 4, scan-sim 5, early 83, flow-eq 22, bench-misses-bad 3,
fast-sdc-check 1 and fast-sdc-bad 2. The model's tests and the mutant
proofs took the remaining 63 s ahead of the chains. The ``rbu10`` chain
binds: its own steps took 1,795 s in run ``ci-lp`` with two chains and
1,972 s with three, so the third chain costs about 3 minutes there, and
the run stays 3.9 minutes over the 30-minute aim. Its largest steps are
the coverage and mutants of ``rbu10`` and its flow. The three builds take
about 17 GB, so the free-space guard is 24 GB.

``rbu10``'s coverage and mutants need only its sources, so they moved to
the end of ``rbu``'s chain, the shortest. ``.ci/run`` on a clean clone of
``f365db9`` in the same way (run ``ci-fast-2``) passed in 1,730 s (28.8
minutes), within the 30-minute aim:

.. list-table:: Step times of run ``ci-fast-2`` (s)
   :header-rows: 1

   * - Chain
     - Levels
     - Time
   * - ``rbu`` at 8 threads
     - ``rbu`` 903, ``rbu_eco1`` 504, ``rbu10``'s coverage and mutants 250
     - 1,657
   * - ``rbu10`` at 6 threads
     - ``rbu10`` without them 1,008, ``rbu10_eco1`` 596
     - 1,604
   * - derivatives at 8 threads
     - ``rbu_lp`` 705, ``rbu_fast`` 763
     - 1,468

``rbu_fast``'s steps there: function 135, bench 124, synth 7, flow-final
368, early 81, flow-eq 19, and 23 s for the rest.

