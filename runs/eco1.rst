eco1: the AHB reset fix on the released layouts of rbu and rbu10
================================================================

The ECO ``eco1`` fixes case C3 of the design review in the AHB slave alone
(the specification, section Core register writes and the AHB reset). It is
applied to the released routed databases before fill of both levels, and
each result is signed off as a level of its own: ``rbu_eco1`` on ``rbu``'s
8_4_eco database and ``rbu10_eco1`` on ``rbu10``'s. The released RTL,
testbench, scripts and settings are unchanged, and both released levels
still rebuild their release 1.1 layouts (final DEF and netlist byte-equal
to run ``release-1.1``'s).

Patch
-----

``eco/eco1/rtl.patch`` changes ``rtl/rbu_ahb.sv`` only. A two-bit counter
``write_wait`` is loaded with 3 at a core write's address edge. The write
data register ``host_wdata`` loads once, when the counter reads 3 (the data
edge), and ``host_request`` rises only when the counter is 0, so no earlier
than the third ``hclk`` edge after the data edge. ``eco/eco1/tb.patch``
holds the bench's new ``reset`` cases. ``make eco-src LEVEL=rbu_eco1``
applies both to a copy of ``rtl/`` and ``tb/`` in the level's build folder,
which the ECO's design files name.

The resynthesized netlist of the patched copy differs from the released one
far beyond the slave (the cell count moved by over a hundred, and most gate
names changed), so the changed registers are named in the ECO's settings
(``host_request``, the 20 stored bits of ``host_wdata`` and the two new
``write_wait`` flops) and every other register keeps its released cone. Sign-off's ``equiv`` (against the
resynthesized netlist) and ``rtl`` (against the patched RTL) then prove that
nothing else changed.

ECO stage
---------

``flow/eco_patch.tcl`` reads the cones that ``scripts/eco_cones.py`` takes
from the resynthesized netlist (registers, ports and macro pins are the cone
inputs; every gate becomes a new cell), builds the two new flops as scan
flops on the clock tree net and scan-enable net of ``host_request``, moves
each changed register's input to its new cone, removes every gate that then
drives nothing, and stitches the new flops into chain 15 right after
``host_request``. A cone input from a port takes one of the port's
buffered copies, as the flow's placement stage has it. Only the new cells
move in legalization, and only new nets and nets whose pins changed are
routed again.

.. code-block:: text

   rbu_eco1:   cells added: 70 (2 flops); cells removed: 25; nets routed again: 150; router violations: 0
   rbu10_eco1: cells added: 69 (2 flops); cells removed: 26; nets routed again: 149; router violations: 0

The removed cells are the 20 data multiplexers of ``host_wdata``, the old
request logic's gates and repair buffers that fed only them
(``AO32x1`` 21, ``INVx1`` 3 or 4, ``AND2x2`` 1). The ``[frozen]`` table of
each configuration names them and the two flops, and its goals hold the
figures to this count and the repair's below.

Two repair steps follow, each a session that reads the constraints once.
The hold step leaves the scan enable free and mends slews and
capacitance, and hold where the level has a target. The setup step reads
the functional mode with the enable held at 0, as sign-off does. Fill,
extraction, the timing report, the GDS and the views are the flow's own
stages.

Deciding runs
-------------

**eco1-first**, the first ECO of ``rbu``: the cones reached the ``hwdata``
ports directly, where the released layout has a buffer behind every port,
and hold at FF fell to +2.3 ps on ``hwdata[3]`` into ``host_wdata[3]``
(released +7.4 ps). A cone input from a port now takes one of the port's
buffered copies, and hold came back to +7.9 ps.

**signoff-eco1-first**, sign-off of both first layouts: ``parasitics``
failed on the seven nets of the two new flops. The flops were created with
plain brackets in their names, where the database keeps a synthesized
register's brackets escaped, so the names in the netlist and the DEF did
not meet. The new flops now take escaped names, and ``parasitics`` passed.

**signoff-eco1-second**, sign-off of ``rbu_eco1`` without a setup repair:
setup +4.3 ps, below release 1.1's +4.9 ps, on the same path
(``capture_valid[3]`` into ``g_lane[3]``'s ``capture_ready``). Nothing on
that path had changed. The input delay counts from the register nearest
the mean clock arrival, and the new wires moved that choice from
``g_lane[5]``'s ``tag[14]`` (275.3 ps) to ``g_lane[2]``'s ``marks[8][1]``
(275.9 ps). The ECO's setup target for ``rbu`` was raised to 6 ps. The
setup step then swapped one buffer on that path to LVT, in place (one
cell resized, no cell moved), and the flow read +16.7 ps.

``rbu10_eco1``'s hold repair (target 7.2 ps at FF, margin 7.7 ps) added
2,014 hold buffers and resized 95 cells, which took setup at SS from
+23.3 to -18.8 ps in the flow and left two slew violations at a macro pin
behind a new hold buffer. The setup step mended both (setup +6.0 ps in the
flow, no slew violation).

Slews against sign-off
----------------------

The released ECO stage read slews after a reading of the constraints that
held the scan enable at 0 in the same session. The ECO's stages read once
a session. ``make eco-check LEVEL=rbu10_eco1 ECO_CHECK_STAGE=eco_hold``
reads the database after the hold step:

.. code-block:: text

   eco_hold, scan enable free: setup -958.2 ps at SS, hold 9.1 ps at FF, 2 slew and 0 capacitance violations
   eco_hold, scan enable held at 0: setup -18.8 ps at SS, hold 9.1 ps at FF, 2 slew and 0 capacitance violations

Sign-off's ``electrical`` check of the same database (its DEF judged with
``-D flow=eco-hold-check``, run ``eco1-slews``) finds the same two pins in
each mode at SS, with slews within 0.4 ps of the flow's:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_rbu.g_lane[0].u_lane.u_capture.record[4]$_DFF_P_/SI 0.3707 ns (at most 0.32),
        rebuffer13479/Y 0.3685 ns (at most 0.32)

   flow, scan enable free: u_rbu.g_lane[0].u_lane.u_capture.record[4]$_DFF_P_/SI 370.34 ps, rebuffer13479/Y 368.17 ps

The setup step mends both, and sign-off's ``electrical`` check passes on
the final layout with no pin over a limit.

Before and after
----------------

Sign-off's figures of the ECO levels against their release 1.1 base
levels (runs ``signoff-rbu-eco1`` and ``signoff-rbu10-eco1``, and
``release-1.2`` for ``rbu_eco1``'s bench, coverage and mutants, which
failed in ``signoff-rbu-eco1`` before the bench patch landed;
``release-1.1`` for the base levels):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu``
     - ``rbu_eco1``
     - ``rbu10``
     - ``rbu10_eco1``
   * - Setup, worst mode and corner (SS)
     - +4.9 ps
     - +16.9 ps
     - +21.4 ps
     - +7.0 ps
   * - Hold, worst mode and corner (FF)
     - +7.4 ps
     - +7.9 ps
     - +2.9 ps (a port path)
     - +9.1 ps (inside the block)
   * - Cells at synthesis
     - 36,032
     - 35,900
     - 42,321
     - 42,377
   * - Cell area
     - 7,352 um2
     - 7,355 um2
     - 8,961 um2
     - 9,081 um2
   * - Cells added, removed, resized, moved (frozen)
     -
     - 70, 25, 1, 0
     -
     - 2,083, 26, 95, 0
   * - Nets routed again (frozen)
     -
     - 179
     -
     - 4,301
   * - Hold buffers, share of cell area
     - 4.41%
     - 4.41%
     - 3.89%
     - 5.13%
   * - Skew, SS (sign-off) / insertion, SS
     - 46.4 / 298.3 ps
     - 46.4 / 298.3 ps
     - 52.7 / 307.5 ps
     - 52.7 / 307.5 ps
   * - Static drop, worst rail
     - 2.58%
     - 2.58%
     - 2.19%
     - 2.19%
   * - Power, workload, TT
     - 338.5 mW
     - 338.5 mW
     - 412.1 mW
     - 412.3 mW
   * - Coverage, mutants caught (all, control)
     - 100%, 30 of 30, 20 of 20
     - 100%, 30 of 30, 20 of 20
     - 100%, 29 of 30, 20 of 20
     - 100%, 29 of 30, 20 of 20
   * - Core write, ``hreadyout`` low (``hclk`` cycles beyond a read)
     - 0
     - 3
     - 0
     - 3

The LEF and pin order of each ECO level are byte-equal to its base
level's released ones (``cmp views/rbu_eco1.lef views/rbu.lef`` and the
same for the pin order and for ``rbu10``), so ``rebuilt`` holds the
committed ECO views to the rebuilt ones and the released ones stand as
they are. ``rbu10_eco1``'s worst hold at FF is on a path inside the block
(``intake_data[140]`` into an image macro), so every path that starts and
ends inside it has at least +9.1 ps, against the 6 ps that flat timing
needs.

Sign-off's early check (``make early``, which on an ECO level reads the
patched database before repair; run ``early-eco1``) passed on both ECO
levels: ``lock``, ``placement`` (the tap rule), ``exceptions``,
``constrained`` and ``sdc`` in every mode and corner.

Sign-off's five worst paths of every mode and corner are in
``runs/worst_paths_rbu_eco1.rst`` and ``runs/worst_paths_rbu10_eco1.rst``,
beside ``runs/worst_paths_rbu10.rst`` for ``rbu10`` in release 1.1.

The released ECO stage
----------------------

The released stage (``flow/eco.tcl``) was rewritten in a trial so that
each reading of timing had a session of its own, and both levels were
rebuilt from a clean clone at their pinned thread counts. ``rbu10`` came
out byte-equal to release 1.1. ``rbu`` did not. Its routed input
(8_2_route) was equal, but the first round's cells routed 357 to 399 nets
differently, because the router's incremental global route lives only in
a session and cannot pass through a saved database. With the scan enable
really free, the hold repair also saw false setup failures from the scan
enable (11,607 endpoints, up to 762 ps) and put two buffers on other pins.
The final layout had 15 hold buffers more and 20 fewer, and 224 nets
connected differently (setup +5.1 ps, hold unchanged). So the released
stage stays as it is, and ``rbu`` and ``rbu10`` keep their release 1.1
layouts. The clock tree and global route stages of the released flow also
read the functional mode and then the free enable in one session, which is
listed as a weakness.

The flow against sign-off on rbu10
----------------------------------

One image output path and one resolve port path of ``rbu10`` were traced
stage by stage in the flow's report and in sign-off's, on the same SPEF
(byte-equal to sign-off's extraction but for its date). Every cell delay,
net delay, pin slew, port driver and load, capture clock arrival and the
clock reconvergence pessimism (0, with a port as the launch) agree within
0.1 ps. The two readings part at the launch clock of the input delay:

.. code-block:: text

   image_out_ready -> image_out_data[138]: input delay counts from 281.94 ps (flow) / 283.97 ps (sign-off)
   resolve_value[63] -> port_value[63]:    the same two registers; slack +30.37 / +28.34 ps (+2.03)

The input delays count from the register that the SDC's
``at_mean_arrival`` picks, the one whose arrival lies nearest the mean.
With both corners in one session the flow's report picks
``g_lane[2].u_lane.u_log.restore_record[73]``. Sign-off, one corner a
session, picks ``g_lane[2]``'s ``marks[2][1]`` at SS and ``g_lane[4]``'s
``restore_record[36]`` at FF. A corner a session in the flow does not
settle it either (+1.74 ps): 41 registers lie within 0.05 ps of the mean
at SS, and their late arrivals span 2.5 ps, so the pick turns on the
timers' last tenths of a ps. The hold gap at the low prediction register
file's data inputs (0.73 to 0.77 ps) parts at the capture clock's last
buffer (``clock_macro_47``, BUFx10 into the 25 fF ``wclk`` pin): the
router's delay calculation takes an effective load of 21.4 fF there and
gives 0.7 ps less than sign-off. Neither cause can be removed in the
project without changing sign-off's own reading of the port budgets, so
``rbu10.correlation`` stays open with these causes.

CI
--

``.ci/run`` on a clean clone of ``c0f868b`` with an empty ``HOME`` (run
``ci-eco1``) passed in 30.3 minutes. After the reference model's tests and
the AHB proofs (about a minute), two chains ran side by side: ``rbu`` then
``rbu_eco1`` at 8 threads, and ``rbu10`` then ``rbu10_eco1`` at 6. Each ECO
chain applies the patches, runs sign-off's ``lock``, ``design`` and
``bench`` for the ECO configuration, the bench's own runs, the patched
bench on the released RTL (which must fail), synthesis, the ECO stages to
the final layout, the route check, the scan shift simulation, the reset
simulation of the RTL, the synthesized and the final netlist, and the
equivalence of the final netlist with the patched RTL. The ECO levels'
coverage and mutants did not fit and run in ``make signoff`` only.

.. list-table::
   :header-rows: 1

   * - Step (s)
     - ``rbu``
     - ``rbu_eco1``
     - ``rbu10``
     - ``rbu10_eco1``
   * - sign-off ``lock``, ``design``, ``bench``
     - 128
     - 139
     - 174
     - 176
   * - bench runs (``make bench``)
     - 117
     - 120
     - 131
     - 135
   * - 6-lane runs / patched bench on the released RTL
     - 100
     - 97
     -
     - 104
   * - sign-off ``coverage``, ``mutants``
     - 278
     -
     - 352
     -
   * - synthesis
     - 10
     - 5
     - 10
     - 7
   * - flow to the final layout (the ECO stages on the ECO levels)
     - 259
     - 91
     - 310
     - 128
   * - checks, scan and reset simulation, early check, equivalence
     - 167
     - 37
     - 200
     - 39
   * - chain
     - 1,059
     - 489
     - 1,177
     - 589

The ``rbu10`` chain (1,766 s) sets the time.

CI on a full disk
~~~~~~~~~~~~~~~~~

The project's CI failed on ``28e997d`` after 1,534 s, and the head of its
output, which is all that was kept of it, ended before the first chain's
log did, so it did not show the failing step. Two runs of ``.ci/run`` on
clean clones of ``28e997d`` with an empty ``HOME`` found the cause:

- Run ``ci-head``, in a folder with no lock beside it: passed in 27.7
  minutes.
- Run ``ci-full-disk``, in a checkout with a copy of the lock beside it, as
  CI has: failed after 21.7 minutes, in ``rbu_eco1``'s final stage, where
  writing the database stopped with no space left on the device, and in
  ``rbu10_eco1``'s patched bench on the released RTL, whose compilation
  stopped on the same full disk. The build folders of earlier runs on the
  machine had filled it: 6 MB was left when the run stopped, with 7.2 GB
  of its own written. The two chains write 9.4 GB into ``build/``.

Once those folders were removed, ``.ci/run`` on a clean clone of
``ce3fce5`` beside the lock passed in 24.9 minutes (run ``ci-disk``),
``rbu10`` chain 1,442 s. ``.ci/run`` now stops at once with the free space
it found when ``build/`` has less than 15 GB (seen to fail with the bound
raised above the free space), and ``make ci`` prints every step's time and
a failed chain's last 60 lines ahead of the two logs, so that the head of
the output names a failing step. It also installs ``patch`` and ``tcl``,
which the ECO's sources and settings use.

With the proofs of the log and of ``releasing`` in ``make proofs``, and
``make log-rules`` and ``log-rules-bad`` in the ``rbu10`` chain (121 and
87 s), ``.ci/run`` on a clean clone of ``a0825d4`` beside the lock passed
in 28.0 minutes (run ``ci-log-rules``), the ``rbu10`` chain 1,620 s and the
``rbu`` chain 1,236 s.

Not run, and weaknesses
-----------------------

- The row of the interface's table for a fall inside the first
  synchronizer stage's setup window is not simulated: zero-delay
  simulation takes every fall at the next edge. It rests on the
  specification's argument.
- The ECO levels' coverage and mutants run in ``make signoff`` and the
  release run, not in CI. The mutant draws of seed 2 were not repeated on
  the ECO levels.
- ``rbu10_eco1`` keeps ``rbu10``'s default-draw survivor (the log write
  enable stuck at 1): no proof of it finished, neither the whole design
  under PDR (90 minutes) nor a split with helper invariants under
  k-induction (15 to 25 minutes a solver). A third attempt, on the log
  alone, proves what the mutant needs (run ``log-write-proof``, below), but
  under rules of the log's environment that are not proved, so the survivor
  stays. ``rbu10``'s draw of seed 2 now
  catches the two squash compares at the window's wrap (run ``window``) and
  keeps the AHB reset setting ``releasing``, which a proof answers (run
  ``releasing-proof`` in ``ahb_mutants.rst``).
- The log's data write enable (``rbu10``'s default-draw survivor, on
  ``rbu10_eco1`` too). The mutant also writes bank 0's data macro in the
  cycles of a walk read from that bank, at the address being read. The
  macro reads first, so the record read is unchanged, and the word written
  differs only if that entry is read again before a capture writes it.
  ``formal/log_harness.py`` copies ``rbu_log`` with a register that tracks
  one record index, any, set when a capture writes it and cleared when a
  walk reads it, and asserts that a walk reads it only while set. The
  macros are stubs, since no data enters the property, and the clock gates
  pass ``clk``, but for the marks, which load in the cycles of
  ``mark_write`` as their gate lets them. The rules of the environment are
  assumptions: no capture into a log holding 512 records or during a walk,
  a walk's target (retargets included) between the tail and the head that
  follow each cycle of the walk, and a tail move to a position between the
  tail and the head. ``make log-proof`` (in ``make proofs``, so in CI)
  proves it by k-induction at depth 4 in 7 s, with four strengthening
  invariants; without the target rule and the invariants a bounded check
  reads an unwritten record at step 4 (a walk to a stale mark), and a cover
  run reaches a read of a written record, so the rules do not contradict
  each other. ``make log-rules`` binds the same rules into every lane's
  log as checks and runs the bench: on ``rbu10`` (commit ``aa1c574``, run
  ``log-rules``) no rule broke in any of the twelve
  runs, and with the full-log limit one record short run ``logfull``
  failed at once (``make log-rules-bad``). CI runs both on ``rbu10``. The
  rules are thus checked in simulation but not proved for the sequencer
  and the lanes, so sign-off's survivor stays.
- The released ECO stage keeps its two readings in one session, because
  the fix changes ``rbu``'s released layout (above).
- ``rbu10.correlation`` stays open, and ``rbu10_eco1.correlation`` with it
  where the flow reads the same port registers (``signoff/pending``).
- Neither ECO level has been timed flat inside a chip.
