commit-hold: the commit step's stop at 191 on the layouts
=========================================================

``resolve_commit_step`` must stop 191 steps past the oldest live checkpoint
until that checkpoint is freed. The RTL took the stop from a register loaded
with the last cycle's ``resolve_commit_step - base_step >= 190``. Once the
step had stood at base + 190 for one cycle, that register held ``advance``
off, so a step that waited there for its value stayed at base + 190 until a
later freeing moved the base. The stop is now judged in the same cycle, on
the step and base shown, at 191 (``rtl/rbu_resolve.sv``, section VALID AND
RECEIVED BITS, COMMIT). Every level builds from that file, and no level's
patch touches the stop.

Bench
-----

Run ``cases`` of the locked bench (seed 11) holds the value of base + 190
until the step has stopped on it. On the RTL before the mend, at ``rbu``:

.. code-block:: text

   BENCH FAIL cycle 14787 (10483.983 ns): resolve_commit_step stays at step 2420, values are received up to step 2483
   BENCH FAIL cycle 14814 (10503.126 ns): case 9: commit step 2420 after the value it waited for, the base is 2230
   BENCH FAIL 2 errors

With the mend all twelve runs of ``make bench`` pass at ``rbu``, and the
workload run still sustains 8 capture and 8 restore records per cycle.

Layouts
-------

Every level was laid out again from the mended RTL at its own thread count.
Two faults of the flow showed on the new netlists, and both fixes go to
every level:

- Sign-off's ``electrical`` found 4 pins over the slew limit at SS on
  ``rbu`` (``_43744_/B`` at 0.34 ns against 0.32 ns, on the inverted scan
  enable), where the ECO round had read 0 slew violations. The round reads
  the functional mode with the scan enable held at 0 and then free, and the
  case of the first reading stayed on the port through the second read of
  the constraints, so the scan-enable tree carried no slew. A free reading
  now takes the case off (``flow/corners.tcl``). On the next layout
  ``electrical`` passes 13 of 13.
- Sign-off's ``electrical`` found ``image_in_valid`` meeting logic with no
  buffer on ``rbu_a0``: a repair after placement had taken the port's buffer
  out (``remap`` cells fed straight from the port). Each input port's net
  is now kept from the end of placement (``flow/place.tcl``), and
  ``port_buffers`` passes.

The flow's own slack after routing, functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Cell area (um2)
   * - ``rbu``
     - +8.6
     - +7.8
     - 31,053
   * - ``rbu_eco1``
     - +8.6
     - +7.8
     - 31,056
   * - ``rbu_a0``
     - +8.7
     - +11.9
     - 31,254
   * - ``rbu_a1``
     - +8.7
     - +11.9
     - 31,254
   * - ``rbu10``
     - +8.5
     - +4.5
     - 36,855
   * - ``rbu10_eco1``
     - +2.0
     - +11.7
     - 36,962
   * - ``rbu_lp``
     - 0.0
     - +10.2
     - 31,220
   * - ``rbu_fast`` (625 ps)
     - +4.1
     - +7.8
     - 31,181

Every level passes the route check and the floorplan and scan check.

Sign-off
--------

``make signoff`` with the record ran on ``rbu``, ``rbu_eco1``, ``rbu_a0`` and
``rbu_a1`` in the working build at 8 threads, two at a time. Each gave
SIGNOFF PASS, and every check of the project's own passed but the
integration tables, which differed from the committed ones until they were
written again from the run's views. ``make integration-tables-check`` then
passed at all four levels.

.. code-block:: text

   SIGNOFF PASS rbu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rbu_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rbu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rbu_a1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu``
     - ``rbu_eco1``
     - ``rbu_a0``
     - ``rbu_a1``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +7.7 / +7.8 ps
     - +7.1 / +7.8 ps
     - +8.6 / +11.9 ps
     - +8.3 / +11.9 ps
   * - Workload power (sign-off)
     - 338.4 mW
     - 338.4 mW
     - 249.5 mW
     - 249.5 mW
   * - Static drop, worst rail
     - 2.57%
     - 2.57%
     - 1.53%
     - 1.53%
   * - Skew SS / FF, insertion SS (clock report)
     - 51.7 / 33.9, 302.6 ps
     - 51.7 / 33.9, 302.6 ps
     - 41.4 / 30.6, 295.1 ps
     - 41.3 / 30.6, 295.1 ps
   * - Hold buffers / SLVT
     - 4.69% / 4.71%
     - 4.69% / 4.71%
     - 5.37% / 3.74%
     - 5.37% / 3.74%
   * - Flow against sign-off, largest gap setup / hold
     - 1.19 / 0.02 ps
     - 1.89 / 0.02 ps
     - 0.30 / 0.08 ps
     - 0.43 / 0.08 ps

``rbu_eco1``'s ``frozen`` against the new ``rbu`` reads 70 cells added,
26 removed, none moved or resized and 176 nets routed again. ``rbu_a1``'s
metal revision maps the withdrawal onto 13 spare gates, a spare flop and a
spare tie-high of the new ``rbu_a0`` as before, and its ``frozen`` reads no
cell moved, removed or resized and 47 nets routed again, with M8, M9, V7
and V8 kept and wires changed on M1 to M7. Its ``cells_added`` reads 1 as
on release 1.6, which the known weaknesses list.

Coverage is 100% of lines and branches and the mutants are caught 30 of 30
and 20 of 20 at every one of the four levels, and the workload sustains 8
capture and 8 restore records per cycle with a squash latency of 4 and a
first restore latency of 5 cycles.

Levels kept as released
-----------------------

``rbu10``, ``rbu10_eco1``, ``rbu_lp`` and ``rbu_fast`` keep the layouts and
views of their releases. Their new layouts pass the route check and the
floorplan and scan check, so CI passes them, but the clock report finds
misses that their releases did not have, and sign-off was not run on them
but for ``rbu_lp``'s slack (run ``commit-hold-lp``):

.. code-block:: text

   rbu_lp    final slow func: skew 67.0 ps over 60 ps
   rbu_lp    typical func: 3 of 12666 clock network pins over 60 ps of slew, worst 63.1 ps at g_lane[3].u_lane.u_log.u_data_gate.u_icg/CLK
   rbu_lp    fail setup/func/SS: -0.00014 ns (at least 0), resolve_valid to u_resolve.port_valid$_DFF_P_/D
   rbu_fast  typical func: 2 of 12146 clock network pins over 60 ps of slew, worst 66.6 ps at g_lane[0].u_lane.u_log.u_data_gate.u_icg/CLK
   rbu10     final fast func: 2 of 48 macro pins lie over 10 ps from the register mean, the farthest u_rbu.g_lane[3].u_lane.u_log.g_bank[1].u_tag.u_sram/clk at -10.2 ps

A trial of ``rbu_lp`` with ``rbu_a0``'s macro gate drivers, in a scratch
copy, brought the skew to 49.6 ps and every macro pin into the window after
the tree, but left one pin at -10.4 ps at FF on the final layout and the
slew at lane 3's log data gate input at 79.5 ps at TT, so it was not taken.
Each of these four levels stands in ``signoff/pending`` with what its new
layout measures, and under ``rebuilt``, since its committed views are its
release's.

Not run
-------

- ``make release`` on a clean clone, which release 1.7's run made of
  ``rbu``, ``rbu_eco1``, ``rbu_a0`` and ``rbu_a1`` (``release_1_7.rst``).
- Sign-off on the new layouts of ``rbu10``, ``rbu10_eco1`` and
  ``rbu_fast``, and the whole sign-off on ``rbu_lp``'s.
- The comparison of the new views with flat timing inside a chip.

CI
--

``.ci/run`` passed on a clean clone of commit ``6b85bb3`` beside a copy of
the lock, with an empty ``HOME`` (run ``ci-commit-hold``), in 69.3 minutes.
``rbu_a1``'s sign-off and then ``rbu_a0``'s release run shared the machine
for all but its first minutes, so the run was not timed alone. The chains
took these sums of their steps:

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps (s)
   * - ``rbu``, ``rbu_eco1``
     - 3,485
   * - ``rbu10``, ``rbu10_eco1``
     - 4,067
   * - ``rbu_lp``, ``rbu_fast``, then ``rbu10``'s coverage and mutants
     - 3,533
   * - ``rbu_a0``, ``rbu_a1``
     - 3,491
