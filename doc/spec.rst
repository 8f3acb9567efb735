Speculation and rollback unit: specification
============================================

The speculation and rollback unit (``rbu``) lets the lanes of one evaluation
cluster run ahead of cross-device inputs on predicted values. It logs the
old contents of every state location that a lane overwrites, keeps the
cluster's register image at checkpoints, compares every received value with
its prediction, and on a mismatch restores the lanes' state newest-first and
replays the checkpoint image. The chip carries 24 instances, one per
cluster.

The block is one flat level in ASAP7 at 1.41 GHz, with every macro placed at
the top. The sizing parameter is ``LANES``, planned at 8 and accepted from 6
to 10. All figures below are for 8 lanes. What is seen at the ports and
registers, and the rules that the cluster keeps, are in the interface
document (Interface of the speculation and rollback unit). This document is
the plan behind it.

Size
----

The planned size of about 78,000 cells assumed some 20,000 flops. The first
synthesis of the whole RTL (run ``synth-lanes``) gave far less:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
     - Macros
   * - 8
     - 36,161
     - 10,271
     - 5,155
     - 38
   * - 10
     - 42,516
     - 12,287
     - 6,138
     - 46

Each lane adds about 3,200 cells, so no lane count in the accepted range
comes near the planned size: 10 lanes would still be 45% short. 10 lanes
would add 8 macros, 360 north pins and 32 mW of macro power, leave the
prediction files no room to stack in the middle band, and took the hold
buffer share to 6.99% against the 7% limit at its first routed run
(``route-10lanes``), against 5.5% at 8 lanes. We therefore keep the
planned 8 lanes and correct the planned size to about 36,000 cells at
synthesis and 46,500 after layout (run ``route-8lanes``). Nothing was added
to reach a size.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Job
   * - Log capture
     - ``rbu_capture``
     - per lane
     - port register, SEC-DED encode, log write
   * - Log banks
     - ``rbu_log``
     - per lane
     - two banks, head, tail and 16 marks, walk, read path with correction,
       restore buffer
   * - Checkpoint store
     - ``rbu_checkpoint``
     - 1
     - 16 image slots of 16 beats, intake and replay
   * - Resolve
     - ``rbu_resolve``
     - 1
     - prediction store, value compare, received bits, commit step
   * - Rollback sequencer
     - ``rbu_sequencer``
     - 1
     - target selection, squash and retarget, walk control, replay, resume
   * - AHB-Lite slave
     - ``rbu_ahb``, ``rbu_regs``
     - 1
     - bus side in ``hclk``, counters and status in ``clk``

``rbu_lane`` groups one lane's capture and log. SRAMs, clock gates and
synchronizers stand behind the wrappers ``rbu_sram_log_data``,
``rbu_sram_log_tag``, ``rbu_sram_image``, ``rbu_rf_prediction``,
``rbu_clock_gate``, ``rbu_sync`` and ``rbu_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - Log old data
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - lane L, bank B: 256 records x 64 bits
   * - Log tag word
     - ``fakeram7_256x32``
     - 16
     - 8.36 x 42.0
     - ``{address, step, check[7:0]}``
   * - Checkpoint images
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - slot k in macro k[3:2], row ``{k[1:0], beat[3:0]}``
   * - Predictions
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - entry ``step[5:0]``; one file holds value bits 63:0, the other 127:64

The macros add up to 23,546 um2. Each lane's log is a circular buffer of 512
records, interleaved over its two banks by record index bit 0, so a walk
alternates banks. The SRAM models are abstract: each reads in 218 ps in its
only (typical) view, which timing takes as 240 ps with the 10% derate, and
each input needs 50 ps of setup and hold. Every figure that rests on these
views is an estimate. The kit ships no usable simulation model for
``fakeram7_64x256`` and ``fakeregfile_64x64``, so the project writes its own
for all four macro types from their LEF and Liberty pins.

Pipelines
---------

Cycle 0 is the cycle in which a value is accepted on the resolve port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Resolve and sequencer
     - Each lane
   * - 1
     - port register; ``step[5:0]`` to the prediction read address
     -
   * - 2
     - prediction read (240 ps), 128-bit compare, mismatch registered
     -
   * - 3
     - mismatch qualified; target chosen among complete slots
     - mismatch flag reaches the lane; last record accepted
   * - 4
     - ``resolve_squash`` presented
     - ``capture_ready`` low; walk start; last record written
   * - 5
     -
     - first log read address (both macros of one bank)
   * - 6
     -
     - read data registered
   * - 7
     -
     - syndrome
   * - 8
     -
     - correction, restore output register
   * - 9
     -
     - first ``restore_valid``

Squash takes 4 cycles against a limit of 4, and the first restore record 5
cycles after squash against a limit of 6. The capture side writes a record
in the cycle after it is accepted, so the last record is in its bank before
the first walk read and no bypass is needed. A prediction is written in the
cycle after it is accepted, so a value for the same step in the next cycle
reads it, again without a bypass.

Capture runs at one record per lane per cycle. The walk issues one read per
cycle per lane while the restore buffer has room for every read in flight,
so it also sustains one record per lane per cycle while ``restore_ready`` is
high.

Step tags are 8 bits. Images at most 128 steps apart, the 64-step
prediction window and a commit step held to 191 past the oldest live
checkpoint keep the live steps, from that checkpoint to the newest
prediction, within 255, so a tag compared relative to the oldest live
checkpoint's step is unambiguous. The protocol models found that without
the commit limit the commit step can reach 256 past the base while the next
image is incomplete or its freeing waits for resume. The
64-entry prediction store is indexed by ``step[5:0]`` and guarded by the
64-step window from the commit step, which rules out aliasing.

Commit and checkpoint freeing
-----------------------------

A value counts as received whatever its outcome, and received bits survive a
squash, so every delivered value still moves the commit step after a
rollback. The oldest checkpoint is freed when the next one is complete and
the commit step has reached its step, because no later mismatch can then
target the older one. Freeing stops from the cycle that chooses a target
until resume, and an image that completes while a target is chosen is
abandoned with the slots newer than the target, so the target always stays
live. The cluster sends the next image before any lane holds 256 records
past its newest mark, so a full log always spans a checkpoint whose
successor can commit and the log cannot deadlock.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 709 ps (1.41 GHz)
     - everything except the AHB slave's bus side
   * - ``hclk``
     - 2.0 ns
     - AHB slave bus side, asynchronous to ``clk``

Modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 10 ns). Every flop uses a synchronous reset from its domain's
reset synchronizer, because no ASAP7 scan flop has an asynchronous reset.

Each reset is released through a two-flop synchronizer in its own domain
and reaches the other domain through a two-flop synchronizer there. The
minimum reset length covers the slower of the two paths. The core reset
reaches the core flops within 2 ``clk`` edges and clears them on the third.
Its copy in ``hclk`` must be sampled by the first ``hclk`` synchronizer
stage and pass the second, which takes up to 3 ``hclk`` edges after the
core reset asserts. With one more cycle of margin for an edge that falls in
the synchronizer's aperture, both resets are specified as at least 4 cycles
of each clock, 8 ns at the nominal clocks.

Scan is full scan with 16 chains. Chain 15 holds the ``hclk`` flops alone,
so no chain crosses clocks, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL from the start.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - External delay
     - Left inside at 709 ps
   * - North
     - ``capture_*``, ``restore_*``
     - 45%
     - 390 ps
   * - South
     - ``image_*``
     - 50%
     - 354 ps
   * - East
     - ``resolve_*``
     - 65%
     - 248 ps
   * - West
     - AHB-Lite
     - 50% of ``hclk``
     - 1000 ps

Budgets count from the mean clock arrival at the registers. The resolve port
leaves 248 ps on each side of its port registers, which is why those
registers sit at the east edge and the prediction files 15 um inside it.
The integration notes state the latency that the neighbours must balance
to.

Floorplan
---------

The outline is a rectangle, 3:2 wide to tall, at 63% starting utilization.
The plan's estimate of 12,000 um2 of cells gave a core near 291 x 194 um.
The first synthesized netlist has 6,417 um2 of cells counted at scan-flop
size, beside 23,546 um2 of macros, so the core needs 47,560 um2. With a
2.16 um margin of 8 rows that gives a die of 272.6 x 181.7 um (core
268.2 x 177.4 um). The outline script recomputes this from the netlist, and
the outline is fixed at RTL freeze.

- North band, 32 um deep: eight lane slices of about 33.5 um, each with its
  port registers, encoder, decoder and restore buffer under its own 180
  pins. Lane 0 is at the west end. At 24 um most of a lane's flops were
  pushed below the log field, so the band was deepened.
- Log field, 84.9 um: one column per lane, bank 0 over bank 1 with a 0.86 um
  gap, because bank 0's lowest pin sits 0.048 um above its edge and its
  access wire broke M4 spacing to an abutting bank. Bank 1 is flipped about
  x, so that its clock and control pins face the middle band's rows rather
  than the middle of the field. In each bank the 256x64 (mirrored, pins
  east) and the 256x32 (pins west) face a shared channel of about 8 um. A
  channel under 14 um gets no tap cells, so it is a placement blockage and
  routing only. Column backs abut the next lane's.
- Middle band: the sequencer at the centre, the AHB slave and scan ports at
  the west, and the resolve unit at the east.
- The prediction register files sit about 15 um inside the east edge,
  mirrored so that their pins face the resolve port registers.
- South: the four image macros in two facing pairs along the south edge,
  with the intake and replay registers in the channels between them.

Macros are never rotated by 90 degrees, because their pins are M4 stubs on
one edge. The north edge carries 1,440 pins on M5, 0.144 to 0.192 um apart within
a lane's slice. The south edge carries 534, the east 157 and the
west 122.

Clock tree
----------

``clk`` enters at the centre of the south edge. The die centre falls on the
log field, so the trunk root sits in the middle band near (145, 66). A
buffered trunk on M6 and M7 at double width and spacing feeds 16 taps over
the standard-cell regions, with the last buffers for the north taps inside
the north band. The root drives a riser to a side buffer in the north band
and a twin side buffer beside itself, so that no trunk net crosses more than
one band. Each tap keeps the smallest size that holds its net's slew, and a
tap that is still early gets a delay buffer in front. The 40 macro clock pins
(the register files have separate read and write clocks) are hung on the
register tree after it is built, each through a buffer of its own, with a
delay buffer in front where the nearest tree net is early, within 10 ps of
the flop mean. A macro clock pin loads about as much as fifty flop clock
pins, so at most two macro buffers share a tree net. Every pin of the clock
network is held to 60 ps of slew at the typical corner. Hold at
the 3,196 macro inputs is closed at the fast corner with delay cells. The
plan is 320 ps of insertion against the 380 ps limit, and skew within 40 ps
against 60 ps. ``hclk`` has its own small tree from the west edge. Scripts
find macro clock pins by their Liberty clock attribute.

Power
-----

Follow-pin rails run on M1 and M2, straps on M5 and M6, and a mesh on M8 and
M9. Signals route on M1 to M7. Macros take M5 straps over their M4 power
pins. The drop is judged with 4 mW for each of the 38 macros (152 mW, an
estimate, since the SRAM views have no power data), which is 2.7 W/mm2 over
the core and 5.3 W/mm2 over the log field. The supply is fed on the M9
straps under 16 um bump pads at a 40 um pitch for each rail, a planning
value that the integration notes state. M8 straps are 2 um wide, the widest
that the technology allows, everywhere. M9 is a mesh of 2.9 um straps at an
8 um pitch, the two rails alternating, because the rule deck takes M9 no
wider than 4 um and the first sign-off read 6.2% on VSS at the east
prediction register file, 20 um from the nearest VSS bump. The mesh puts a
strap of each rail under the centre of each of its bumps. The limit is 3% of
the supply on each rail.

The grid is the same for both rails, but the feed is not. With the rails
staggered by half a pitch in both directions, the 13 by 9 bump sites over
the core give VDD the outer rows and columns, 35 bumps against 24 for VSS,
and the prediction register files at the east edge lie under a VDD column
and 11 to 19 um east of the centre of the last VSS column. Each VSS bump then carries 1.46 times the current of a
VDD bump, and the worst VSS drop sits at the east prediction register file.
The drop figures count the sign-off's workload power, in which each macro
takes the power of its Liberty view at the workload's activity (about
4.0 mW for an SRAM and 7.7 mW for a register file, whose two clock pins
both toggle) plus the 4 mW of the specification's estimate, so the macros
count 310.9 mW against the 152 mW planned. Both the macro power and the
drop are estimates.

Threshold voltages
------------------

Flops and clock buffers are LVT. RVT is used where slack allows. SLVT is
left to timing repair and stays under 25% of cells.
