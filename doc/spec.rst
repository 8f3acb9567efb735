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
to 10. The unit is built at two levels from the same RTL: ``rbu`` with 8
lanes, and the ten-lane configuration ``rbu10``. Figures are for ``rbu``
unless the text names ``rbu10``. What is seen at the ports and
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

Ten-lane level
~~~~~~~~~~~~~~

The ten-lane configuration ``rbu10`` is the unit's first derivative. It
stands at the top of the accepted range, and so nearest the planned cell
count. Its top module ``rbu10`` instantiates ``rbu`` with ``LANES`` = 10 and
holds no other logic, so both levels share the frozen RTL of ``rbu``.
Clocks, modes, port names, port budgets, Vt rules and scan are those of
``rbu``. Each level has its own design file, sign-off configuration, limits,
outline, layout settings, supply feed, build folder and views, chosen by
``make TARGET LEVEL=rbu10``, so that a build of ``rbu10`` never rewrites a
file of ``rbu``.

.. list-table:: The two levels
   :header-rows: 1

   * - Figure
     - ``rbu``
     - ``rbu10``
   * - Lanes, records per cycle (capture and restore)
     - 8
     - 10
   * - Standard cells at synthesis
     - 36,179
     - 42,321
   * - Registers
     - 10,271
     - 12,288
   * - Cell area at scan-flop size (um2)
     - 6,416.8
     - 7,610.6
   * - Macros, macro area (um2)
     - 38, 23,546.3
     - 46, 27,759.8
   * - Macro clock pins
     - 40
     - 48
   * - North pins
     - 1,440
     - 1,800
   * - Die (um)
     - 272.565 x 181.710
     - 295.650 x 197.100
   * - Core (um)
     - 268.218 x 177.390
     - 291.330 x 192.780
   * - Starting utilization
     - 63.0%
     - 63.0%

Both columns are those of the netlist that each outline was computed from:
``rbu``'s at RTL freeze, and ``rbu10``'s first synthesis with scan flops,
which gives 42,367 instances with the macros and which runs
``route-rbu10-first`` and ``signoff-rbu10`` both used. The cells are counted
before layout, and their count differs a little from the earlier trial of
run ``synth-lanes`` above.

``rbu10``'s outline is derived as ``rbu``'s was. Its 7,610.6 um2 of cells
and 27,759.8 um2 of macros need 56,143 um2 of core at 63%. The outline script
grows a 3:2 die with the 2.16 um margin by rows of 0.27 um until its core,
cut to whole 0.054 um sites, holds that much. It stops at 714 rows, a core of
291.330 x 192.780 um (56,163 um2, 62.98% used) in a die of
295.650 x 197.100 um. The outline was fixed before the level's first routed
run and stays fixed.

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

Core register writes and the AHB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the released layouts a core register write raises its request at the
data edge, the ``hclk`` edge after the write's address edge, and takes
``hwdata`` at the same edge. The slave sees ``hresetn`` only through its
synchronizer, two edges late, so an AHB reset that falls between the
address and data edges lets the write take effect with the ``hwdata`` that
the master drives in reset (case C3 of the design review). The ECO ``eco1``
fixes this in the slave alone. ``host_wdata`` is loaded once, at the data
edge, by an enable that a two-bit counter set at the address edge gives,
with no reset on any data bit. The request waits for the counter to run
out and rises no earlier than the third edge after the data edge, and the
synchronized reset still clears it.

The third edge follows from the synchronizer. Let ``D`` be the data edge.

- A fall before ``D`` and outside the first stage's setup window is taken
  by the first stage at ``D`` and by the second at ``D+1``. The request at
  ``D+2`` would already be held off.
- A fall inside the window at ``D`` may be missed by the first stage there,
  while ``host_wdata`` may take the data that the master drives from the
  fall, since nothing bounds the ``hwdata`` path from below. The first
  stage then takes the fall at ``D+1`` and the second at ``D+2``. A request
  at ``D+2`` would rise with that data, so it waits for ``D+3``, where the
  synchronized reset holds it off for every fall before ``D``.
- A fall after ``D`` finds the written data already stored. The request may
  rise or not, so the register keeps its old value or takes the written
  word.

A core register write therefore keeps ``hreadyout`` low three ``hclk``
cycles longer than before, and reads are unchanged. The raw ``hresetn``
still reaches only the reset synchronizer, so the crossings, constraints,
scan structure and synchronizers stay as released. The interface gives the
resulting table of outcomes.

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

Ten log columns
~~~~~~~~~~~~~~~

``rbu10`` keeps the same plan with ten log columns. The macro script takes
the column pitch as the core width over the lane count, cut to whole sites,
which gives 29.106 um. The two macros of a column take 25.080 um, so each
column's channel is 4.026 um wide. That is under the 14 um tap limit, so all
10 channels are placement blockages and carry routes only. The log field
keeps its depth of 84.9 um (78.048 to 162.912 um) under the 32 um north
band. The taller core leaves a middle band of 27 um between the image macros
and the field (50.0 to 77.0 um), against 11.6 um at eight lanes. The image
pairs stand at 41.8 and 167.3 um with 20 um channels, and the prediction
register files at x = 270.0 um, stacked from 11.0 to 69.2 um.

- North band: ten lane slices of 29.1 um, 13% narrower than at eight lanes,
  each with its port registers, encoder, decoder and restore buffer under its
  own 180 pins. The north edge carries 1,800 pins on M5, 0.144 to 0.192 um
  apart within a slice. The other edges carry the same pins as ``rbu``.
- Lane fences: each lane's capture unit (port registers and encoder), its
  read data, tag and syndrome registers and the clock gates in front of them
  start in a fence along the bottom 12 um of the lane's north slice, between
  its log column's edges and a halo above the field.

The fences are there because of what the placer did without them. At ten
lanes the timing-driven placer pulled most of each lane's read pipeline
(read data, tag and syndrome registers, and the restore buffer behind them)
into the taller middle band, across the field from the lane's restore ports.
The pipeline's clock gates then fed registers on both sides of the field,
and the clock nets that crossed it broke the 60 ps slew limit (see Clock
tree). With the fenced registers in the slice, the rest of the pipeline
follows them, as it did unasked at eight lanes. With the read pipeline alone
in the fence, the placer then moved 791 of the 880 capture port registers
across the field, and the scan enable nets that followed them broke the
slew limit at their pins at SS, so the capture units joined the fence. The
fences hold through the global placements and are removed after the
incremental placement, so that repair and clock buffers may use the whole
band. A fence takes only the
bottom of the slice, because the placer keeps every cell that is not a
member out of a fence, and a fence over the whole slice pushed the taps and
port buffers across the field. ``rbu`` has no fences.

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
find macro clock pins by their Liberty clock attribute, never by a list. The
query finds 40 at eight lanes and 48 at ten: one on each of the 4 log macros
of a lane, one on each image macro, and a read and a write clock on each
register file.

``rbu10`` builds the same tree from a root at (147.9, 63.5) um in its middle
band. The table gives its final layout in run ``signoff-breach-rbu10``,
from the clock and area reports of ``make measure``, beside the first
ten-lane layout (run ``route-rbu10-first``), which had no lane fences.

.. list-table:: Clock tree of ``rbu10``
   :header-rows: 1

   * - Figure
     - ``route-rbu10-first``
     - ``signoff-breach-rbu10``
     - Limit
   * - Skew over registers and macro pins, SS / TT / FF
     - 53.9 / 52.2 ps / not read
     - 54.7 / 44.5 / 37.2 ps
     - 60 ps
   * - Insertion delay, SS
     - 329.4 ps
     - 301.1 ps
     - 380 ps
   * - Clock-network slew, worst pin at TT
     - 64.4 ps, 10 pins over
     - 52.3 ps
     - 60 ps
   * - Macro pins from the register mean after the tree, SS
     - -15.1 to +8.8 ps
     - -8.5 to +9.2 ps
     - 10 ps
   * - Macro pins from the register mean on the final layout, SS / FF
     - -6.8 to +7.7 / -8.6 to +7.8 ps
     - -7.9 to +7.8 / -7.9 to +7.6 ps
     - 10 ps
   * - Hold buffers, share of cell area
     - 5.55%
     - 4.05%
     - 7%
   * - SLVT, share of cells
     - 5.51%
     - 8.66%
     - 25%

Every macro clock pin lies within 10 ps of the register mean at every
corner, after the tree and on the final layout. After detailed routing the
taps' means spread over 31 ps at SS and the registers over 77.2 ps, so the
routed ECO balances the taps again by size and delay buffer, which brings
the skew to 54.7 ps at SS on the final layout, 5.3 ps inside the limit.

The plan put the hold buffer share at 6% or less by placing the macro clock
pins early in their window. The share came down to 3.89% through the
shorter tree that the fences gave instead.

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

``rbu10`` has 46 macros, 184 mW at the specification's estimate. Its feed
keeps the pads, the 40 um pitch and the stagger, and is laid out anew on the
wider core by its own IR stage, so that a build of one level never moves the
other's feed. The 14 by 9 bump sites over its core give VDD 35 bumps (7
columns by 5 rows, the outer rows and the west column) and VSS 28 (7 by 4,
the east column among them). The prediction register files now lie under a
VSS column, and each VSS bump carries 1.25 times the current of a VDD bump.
The flow's IR stage read 1.34% on VDD and 1.03% on VSS on the level's first
placed database (run ``route-rbu10-first``), with 4 mW for each macro.
Sign-off's drop at the workload's power, with each macro's Liberty power
plus 4 mW (375.2 mW of macros), was 2.10% on VDD at the bank 0 tag macro of
lane 9 and 2.19% on VSS at the low prediction register file in run
``signoff-rbu10``, against 3%.

Threshold voltages
------------------

Flops and clock buffers are LVT. RVT is used where slack allows. SLVT is
left to timing repair and stays under 25% of cells.

Gated macro clocks (``rbu_lp``)
-------------------------------

The released unit spends most of its power in the macro clock pins. Each of
the 40 pins takes 1.345 pJ on every edge in its Liberty view, whether its
macro is selected or not, so the pins draw 2 x 1.345 pJ / 0.709 ns =
3.79 mW each and 151.8 mW together at the workload, against 338.5 mW for the
whole of ``rbu_eco1`` (run ``release-1.2``). The macros are idle most of
that time. The derivative ``rbu_lp`` clocks each macro pin only in the
cycles in which that macro is selected. It is the eight-lane unit with top
module ``rbu``, the same ports, outline, floorplan, macro and pin placement,
supply feed, clocks, modes, port budgets and limits as ``rbu``, so that chip
integration can put it in ``rbu``'s slot unchanged. Its RTL is the released
RTL with ``eco1``'s patch and a patch of its own (``lp/rtl.patch``), and
its bench is the released bench with ``eco1``'s bench patch, so case C3
stays fixed. Make applies the patches in that order to a copy in
``build/rbu_lp``, and ``rbu``, ``rbu10`` and both ECO levels keep their
released sources, scripts and settings.

Mechanism
~~~~~~~~~

Inside each macro wrapper the macro clock pin is driven by a clock gate
whose enable is the macro's own select. An SRAM's gate takes ``ce_in``, a
register file's ``rclk`` gate takes ``ren_in`` and its ``wclk`` gate takes
``wen_in``. That is 40 gates, one per pin:

.. list-table::
   :header-rows: 1

   * - Macros
     - Gate enable
     - Selected in a cycle with
   * - Log old data and tag, lane L bank B (32)
     - ``enable`` of ``g_bank[B]`` in ``rbu_log``
     - a capture write to the bank, or a walk read of it
   * - Checkpoint image M (4)
     - ``macro_write[M] | macro_read[M]``
     - an intake beat or a replay beat of a slot in macro M
   * - Prediction register files, ``rclk`` (2)
     - ``is_value``
     - a value in the port register
   * - Prediction register files, ``wclk`` (2)
     - ``write_enable``
     - a prediction for an entry that is not valid

Each gate's test enable is on ``scan_en``, as for every other clock gate, so
every macro is clocked in shift mode as released. ``scan_en`` reaches the
wrappers through new ports of ``rbu_checkpoint``, ``rbu_resolve`` and the
four wrappers (``rbu_log`` already has one). Select, address and data keep
their registers and their timing, and the ports, latencies, throughput and
register map do not change.

A macro without an edge keeps its outputs. For a log SRAM this is what it
does with its select low in the released unit. The image SRAMs and the
register files drive unknown data after an unselected edge in their models,
and hold their last word when gated. No reader samples either: the replay
path takes an image macro's data only in the cycle after a replay read of
it, and the compare takes the register files' data only in the cycle after a
value.

Gate cell
~~~~~~~~~

A gate drives a 25 fF macro pin and a short wire. The ICGx1 of
``rbu_clock_gate`` gives about 300 ps of slew there at SS, so the macro
gates are a wrapper of their own, ``rbu_macro_clock_gate``, on ICGx5 in the
RTL. The clock tree sizes each gate among ICGx4, ICGx5, ICGx5p33DC,
ICGx6p67DC and ICGx8DC by the tree's slew reading, and the gate drivers
(section Clock tree) then set its clock arrival. Every gate stands at
ICGx8DC, whose delay into the pin is 37 to 43 ps at SS, about 20 ps more
than the released macro buffer's. On the final layouts of ``rbu_lp`` and
``rbu_fast`` the macro pins' slew is at most 34.6 ps at SS and 23.8 ps at
TT (runs ``signoff-breach-lp`` and ``signoff-breach-fast``).

Enable budget
~~~~~~~~~~~~~

A gate latches its enable while its clock is low, so a select must settle
at the gate ahead of the gate's own clock edge, one gate delay before the
macro edge, plus the gate's enable setup time (about 50 ps for ICGx5 and
85 to 92 ps for ICGx8DC at SS). We budget 130 ps at SS ahead of the macro
edge, where the released unit needed the macro's 55 ps. A select that did
not fit would be computed a cycle early and registered beside its gate; the
register would add one flop a gate and toggle with the select. None needs
it. On the first tree, before any repair, the worst enable setup slacks at
SS were -9.0 ps (a log bank select from the lane's ``head`` pointer), 19.5
ps (a register file's ``write_enable`` through the 64-entry valid bit), 79.1
ps (the image selects) and 308 ps (``is_value``). The tree's setup repair
sized the log select paths, and after global routing the worst was 48.7 ps.
Sign-off reads the enables as setup and hold checks on the gates' enable
pins at both corners, among every other endpoint.

Clock tree
~~~~~~~~~~

The released tree stage takes every macro clock pin off its net and gives it
a buffer of its own, which would leave the gates driving nothing. ``rbu_lp``
therefore has its own tree, global route and routed setup stages
(``flow/cts_lp.tcl`` and ``flow/cts_lp_drivers.tcl``,
``flow/global_route_lp.tcl``, ``flow/route_lp_setup.tcl``), and the released
ones stay as they are. The tree is built as released with each gate's clock
input, not the macro pin, taken off the clock before the tree. Each gate is
placed in the row nearest its macro clock pin and drives that pin alone, at
double width. The tree stage first hangs each gate's clock input on a tree
net within 80 um that has room for it (at most three gates a net), up to
four buffer levels above the registers, and picks the gate's size between
ICGx4 and ICGx8DC within the tree's slew limit.

A leaf-level tree net's arrivals differ by up to 60 ps, and gate sizes and
tree nets are coarse steps, so the gates then take their clock from points
of known arrival instead:

- A gate tap stands beside each register tap that is nearest to some gate,
  on the same input net, and drives gate drivers alone. Its output arrives
  as a tap output does, whatever the register tap's load.
- Each gate has a driver of its own on the line from its gate tap to the
  gate. The driver's size and its place along that line set the gate's
  clock arrival. The place is a continuous setting.
- A gate tap takes up to two delay buffers in front and a size between
  BUFx2 and BUFx8, so that its gates' pins lie near the register mean.

A gate's clock input must arrive about one gate delay (39 ps at SS, 20 ps
at FF) ahead of the register mean. From the register taps' inputs that is
some 95 ps at SS: one or two delay buffers, the gate tap and the driver,
with little wire, so the path keeps the registers' ratio of SS to FF delay.

The tree stage takes each gate off its tree net, adds the gate taps and
drivers, and measures every driver in place at each size and at several
places, keeping the choice nearest the register mean at SS and FF within
the tree's slew limit of 45 ps. Global routing balances the register taps
again and can put delay buffers in front of them, so each gate tap moves
behind its register tap's new buffers. Gate taps and drivers then take new
sizes, and a pin still more than 4 ps off takes new driver places, each
legalized and routed again before it is measured. After detailed routing a
pin outside the window may only change its gate tap's size and delay
buffers and its driver's size. The gate taps, drivers and their nets are
``dont_touch`` and routed at double width and spacing. The settings are
those of section MACRO GATE DRIVERS in ``lp/settings.tcl``.

Power
~~~~~

Each macro clock pin of ``rbu_lp`` is clocked only in the cycles in which
its macro's select is high. The Liberty view of each of the four macros
gives its clock pins (``clk``, or ``rclk`` and ``wclk`` of the register
file) an internal energy of 1.345 pJ on the rising and on the falling edge,
the same at both slew points. An input pin takes 0.013 pJ a toggle and a
macro leaks 128.9 uW. Sign-off computes power from the activity of the
workload run on the final netlist, clock pins included, and takes the whole
run because ``rbu_lp``'s configuration sets no window. A gated pin therefore
toggles twice in each selected cycle, and draws its duty times
2 x 1.345 pJ / 0.709 ns = 3.794 mW. Ungated, the 40 pins draw 151.8 mW. The
specification's fixed 4 mW for each macro (152 mW) does not change.

The workload run (``+test=workload +seed=1``, ``clk`` at 0.709 ns) lasts
19,446 ``clk`` cycles, as its ``BENCH summary`` line prints and as
sign-off's workload time for ``rbu_eco1`` (13,787.2 ns) gives. Its
``FIGURE cycles`` line (18,956) is printed where the measured part ends,
and the remaining 490
cycles, in which the bench drains the unit and reads the counters over AHB,
are part of the activity. We take these counts from bench run ``workload``
of ``rbu_lp``:

- Records captured by each lane: 18,079, from the counter line
  (``CAPTURED[0]`` to ``CAPTURED[7]``), which the bench checks against the
  unit's own counters.
- Records restored by each lane: 668, from ``RESTORED`` (5,344 over 8
  lanes). The test code gives the same figure. Each of the six rollbacks
  goes to the checkpoint of the planned step, images come one a step every
  16 cycles, and the squash comes 11 cycles after beat 0 of the image of
  the step at the planned depth, so a lane restores 16 records for each
  step of depth and 10 more. The depths 2, 5, 12, 8, 1 and 10 give
  16 x 38 + 6 x 10 = 668.
- Values: 1,094, the sum of ``MATCHES`` (1,062), ``MISMATCHES`` (6) and
  ``NO_PREDICTION`` (26), with no protocol error.
- Predictions: 1,093, derived from the test code. Every step entered for
  the first time writes its prediction, except the first, which is
  entered before the first image is complete. The summary line shows none
  in a squash cycle and none on re-execution, and with no protocol error
  none went to a valid entry.
- Image beats taken in: 18,082, derived from the test code, since the bench
  prints no count. Each of the 1,094 steps entered for the first time takes
  one image. The six images in flight at the squashes stop after beat 10,
  and each rollback enters its depth of steps again with new images (38 in
  all), so the count is 16 x (1,094 - 6 + 38) + 6 x 11.
- Image beats replayed: 96, that is 16 for each of the six rollbacks, none
  of which was retargeted.

A log bank is selected by a capture write or a walk read. Both macros of a
bank share that select, and consecutive records alternate between the two
banks, so each lane selects a bank in 18,079 + 668 = 18,747 cycles. An image
macro is selected by an intake or a replay beat (18,178 in all), and the
register files by a value on ``rclk`` and a prediction on ``wclk``.
Sign-off's simulation of ``rbu_lp``'s final netlist for power shows exactly
these counts as toggles of the macro clock pins (twice 9,374 and 9,373 at
each lane's two banks, twice 18,178 over the image macros, twice 1,094 at
each ``rclk`` and twice 1,093 at each ``wclk``).

.. list-table:: Macro clock pins at the workload (estimates on the abstract SRAM views)
   :header-rows: 1

   * - Group
     - Macros (pins)
     - Selected pin-cycles
     - Duty
     - Ungated (mW)
     - Gated (mW)
     - Saving (mW)
   * - Log old data
     - 16 (16)
     - 149,976
     - 0.482
     - 60.71
     - 29.26
     - 31.44
   * - Log tag
     - 16 (16)
     - 149,976
     - 0.482
     - 60.71
     - 29.26
     - 31.44
   * - Images
     - 4 (4)
     - 18,178
     - 0.234
     - 15.18
     - 3.55
     - 11.63
   * - Register files
     - 2 (4)
     - 4,374
     - 0.056
     - 15.18
     - 0.85
     - 14.32
   * - All
     - 38 (40)
     - 322,504
     -
     - 151.76
     - 62.92
     - 88.84

The released ``rbu_eco1`` reads 338.5 mW at the workload (run
``release-1.2``), so we expect about 250 mW for ``rbu_lp`` (338.5 - 88.8 =
249.7 mW), against its goal of 270 mW. The first estimate of 252 mW took the
log banks at half duty. Over the whole run they are selected in 48.2% of the
cycles, because no record is captured in reset, during a rollback or after
the measured part, so the log saves 62.9 mW rather than 60.7. The estimate
leaves out the power of the 40 gates themselves and the change in the rest
of the cells on a new layout. On ``rbu_eco1`` the 56 clock gates draw 0.07
mW, and the released tree's 40 macro clock buffers with their 7 delay cells
1.0 mW, so we expect these to move the total by a few milliwatts at most.
Every figure here rests on the Liberty power of the abstract SRAM views and
is an estimate.

``make macro-power`` sums sign-off's power by instance for each group and
prints it beside the gated and ungated clock-pin figures of this table. On
``rbu_eco1``'s table the internal power of each group is within 1% of its
ungated figure (61.26 mW for each log group, 15.18 mW for the images and
for the register files), the rest being the input pins. The macros' own
switching and leakage add 6.0 mW. On ``rbu_lp`` each group's internal power
must come near its gated figure.

Sign-off's power by instance on the final layout of run ``signoff-lp``
gives 249.3 mW for the workload: 97.3 mW from the table (log macros 64.7 mW,
images 4.2 mW, register files 1.1 mW, the 96 clock gates 0.5 mW, the rest
26.7 mW) and the specification's fixed 152 mW. Each group's internal power
lies within 2% of its gated figure above. ``make macro-power`` prints the
comparison after each sign-off of the level.

Flow
~~~~

``rbu_lp`` takes ``rbu``'s stages up to placement, by the same scripts and
settings, and its own from the tree on (``lp/lp.mk``, settings in
``lp/settings.tcl``). Every reading of the constraints is a session of its
own. After the tree, hold is repaired in functional mode with ``scan_en``
at 0, then in shift mode at its own 10 ns clocks with ``scan_en`` at 1, then
slews and capacitance are repaired in a reading with ``scan_en`` free (no
timing repair there, only the limits that the scan-enable tree must meet),
and setup last in functional mode. The same four readings follow detailed
routing, each routing what it changed, with two rounds of the last. Hold is
never repaired with the enable free at the functional period, so no false
setup failure from ``scan_en`` steers the repair. Hold inside the block is
kept at 7 ps at FF: the 6 ps that the integration notes leave for flat
timing and 1 ps for the gap between the flow and sign-off.

Faster speed grade (``rbu_fast``)
---------------------------------

The chip's faster grade runs ``clk`` at 1.6 GHz. ``rbu_fast`` is ``rbu_lp``
(eight lanes, ``eco1``'s fix, gated macro clocks) implemented again with
``clk`` at 625 ps, for ``rbu``'s slot. It keeps the top module, the ports,
outline, floorplan, macro and pin placement, supply feed and grid, ``hclk``
at 2.0 ns, scan shift at 10 ns, the uncertainties, the 5% OCV, the port
budgets as shares of the period and every limit of ``rbu``. Its limits are
``rbu``'s with the ``clk`` period at 0.625 ns. Latencies stay in cycles
(squash within 4, first restore within 6), so a squash leaves within
2.5 ns, and throughput stays at 8 records per cycle each way.

Its RTL and bench are ``rbu_lp``'s, byte for byte: no RTL change was needed
(see Closure below). The period comes from the level's own settings
(``fast/fast.mk``), which write the level's constraints
``constraints/rbu_fast.sdc`` from ``constraints/rbu.sdc`` with only the
functional ``clk`` period changed. Synthesis, the flow, the views, the bench
and sign-off read that file and the design file ``designs/rbu_fast.json``,
so ``rbu``, ``rbu10``, both ECO levels and ``rbu_lp`` keep their released
sources, scripts, settings and layouts.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

Port budgets are shares of the period and count from the mean clock
arrival at the registers, as for ``rbu``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - External delay
     - Left inside at 625 ps
     - At 709 ps
   * - North
     - ``capture_*``, ``restore_*``
     - 45% (281.25 ps)
     - 343.75 ps
     - 390 ps
   * - South
     - ``image_*``
     - 50% (312.5 ps)
     - 312.5 ps
     - 354 ps
   * - East
     - ``resolve_*``
     - 65% (406.25 ps)
     - 218.75 ps
     - 248 ps
   * - West
     - AHB-Lite
     - 50% of ``hclk``
     - 1000 ps
     - 1000 ps

The resolve port registers sample their inputs 406.25 ps after the mean
clock arrival, so at SS the input wire, the port buffer, any delay cells
and the register's setup must fit in 218.75 - 21 = 197.75 ps, less the OCV
between the mean and the register's own clock (about 28 ps at a 300 ps
insertion). For hold the minimum input delay is 0, so the same path must
take at least the register's hold time, the 8 ps hold uncertainty and the
hold target at FF. That window is what the delay cells there are sized to
(below).

- Crossings: the ``clk`` to ``hclk`` paths and back, and the ``rst_n``
  wire, are bounded to the shorter period, now 625 ps. The worst of them
  (an AHB address register to the core's read data register) keeps about
  95 ps in the flow.
- Macro gate enables: the 130 ps budget at SS ahead of the macro edge is
  kept in picoseconds, 20.8% of the period against 18.3% at 709 ps.
- Port skew: sign-off bounds each port register's clock to 5% of the
  period from the register mean, 31.25 ps at 625 ps against 35.45 ps.
- Hold target: 7 ps at FF inside the block and at the port registers, the
  6 ps that the integration notes leave for flat timing and 1 ps for the
  gap between the flow and sign-off. ``make correlation`` must show the
  level's own gap within that 1 ps, or the target grows by the gap.

Skew (60 ps), insertion (380 ps) and clock-pin slew (60 ps at TT) are
absolute limits and do not scale.

Power
~~~~~

Sign-off's workload power holds the specification's fixed 4 mW for each of
the 38 macros, 152 mW that does not change with the clock. The rest of
``rbu_lp``'s 249.3 mW (run ``signoff-lp``), 97.3 mW, is switching and
leakage of the logic and the macros' own Liberty power, and its switching
part scales with the clock. We therefore expect
152 + 97.3 x 709 / 625 = 262.4 mW, plus what closure's upsizing and SLVT
add, and the level's goal is ``rbu_lp``'s 270 mW goal with its part above
152 mW scaled the same way: 152 + 118 x 709 / 625 = 285.9 mW, so 286 mW.
Each gated macro clock pin draws its duty times
2 x 1.345 pJ / 0.625 ns = 4.304 mW. The workload's activity comes from the
bench run at 625 ps, which the design file sets, and its counts of
records, beats and values are those of ``rbu_lp``'s (the bench counts
cycles, not time), so the macro groups' duties are nearly the ones derived
for ``rbu_lp`` above. The run's length in cycles and its predictions
written can move with the AHB accesses' timing, so ``make macro-power``
reads both from the summary line of sign-off's workload run.

Closure
~~~~~~~

The first run took ``rbu_lp``'s sources unchanged and synthesized and
placed them at 625 ps (``runs/rbu_fast.rst``). Synthesis met its estimate
with 6 ps to spare. On the globally placed database, before any repair,
114 endpoints missed at SS, worst -86 ps, in classes that differ from the
plan's projection: the log's read data from the bank macros (48, -79.5 ps)
and its write data into them (27, -80.7 ps), the check bits (12), the
image read data into the replay (12), the scan outputs in functional mode
(8) and four register paths, with ``capture_ready`` (2) and
``image_in_valid`` (1) at -2 ps or better. The resolve port and the two
readies did not fail there. Placement's own setup repair met every
endpoint (+24.1 ps), with SLVT at 6.9% of cells. The projection had started
from ``rbu_lp``'s layout at 709 ps, whose cells were sized for that period.

After the tree, before its repairs, the macro gates' enables from the log
``head`` pointers missed by up to -116 ps and eight output ports by up to
-19 ps. The tree's repairs met them (+9.7 ps). After routing the resolve
port registers were the worst endpoints (+0.2 ps in the flow, -1.6 ps at
sign-off): each carries delay cells from the hold repair after the tree,
sized on estimated wires and clocks, and on the routed layout up to 25 ps
of hold at FF against the 7 ps target. Each picosecond of delay cell at FF
costs about 2.2 at SS. ``rbu_fast`` therefore has two routed stages more
than ``rbu_lp``. The first (``flow/route_fast_pads.tcl``) takes out or shrinks the
delay cells between an input port and a register short of setup while hold
at FF stays 1 ps above the target, and the next stage repairs hold on the
extraction of the result. The same stage gives the driver of a clock net
the next size up where a register on it lies over 27 ps after the register
mean at SS, which holds the port registers inside the 31.25 ps port skew,
or where a clock gate's input on it is over the routed slew limit.

No class needed an RTL change, so the plan's fallbacks (the intake
registered at the pins, two-entry output buffers behind the readies, and
the step compare split over cycles 1 and 2) were not built, and the cycle
tables, the pipeline model and the port protocol are ``rbu_lp``'s.

Bench at 625 ps
~~~~~~~~~~~~~~~

Release 1.4 left two of the bench's runs failing at 625 ps for the bench's
own timing. Its windows and spans were shares of a 709 ps period or counts
of 709 ps cycles, and at 625 ps the clocks' ratio is exactly 16/5, so
falling ``hclk`` edges meet only five ``clk`` phases, 125 ps apart:

- Run ``registers`` swept a STATUS bit's event over 0 to 23 ``clk``
  cycles after an ``hclk`` edge. At 625 ps the write takes effect about 25
  cycles after the edge, and every offset of the sweep came before it.
- Run ``reset`` waited for a falling ``hclk`` edge 590 to 707 ps ahead of
  a rising ``clk`` edge, and the five phases of seed 8 gave none.

The bench now takes every such time from the run's clocks and moves the
``hclk`` phase where the walk of the two clocks cannot reach a window
(Bench clocks, in the test plan). All twelve runs pass at 625 ps, the
workload at 8 records per cycle each way with squash latency 4 and restore
latency 5, and so do sign-off's ``bench``, ``gatesim``, ``coverage`` and
``mutants``.

Flow
~~~~

``rbu_fast`` takes ``rbu_lp``'s stages and settings (``fast/settings.tcl``
sources ``lp/settings.tcl``), with the two routed stages above after the
routed limits (``fast/stages.mk``), ahead of ``rbu_lp``'s two setup rounds.
Hold stays at 7 ps at FF in every repair.


Base revision with spare cells (``rbu_a0``)
-------------------------------------------

Every released layout is full, so a fix after tape-out would need new base
layers. ``rbu_a0`` is a base revision that carries an ECO reserve of spare
cells and a revision register, so that a later fix can be made in the
metal layers alone. It is ``rbu_lp`` (eight lanes, ``eco1``'s fix, gated
macro clocks) with a patch of its own (``a0/rtl.patch``), laid out again
with a spare cell stage. It keeps ``clk`` at 709 ps, the top module
``rbu``, ``rbu``'s outline, pins, pin order and supply feed, and ``rbu``'s
limits, so that chip integration can put it in ``rbu``'s slot. Its
placement, tree and routing are its own. Make applies ``eco1``'s patches,
``lp/rtl.patch`` and ``a0/rtl.patch`` in that order to a copy in
``build/rbu_a0``, and every released level keeps its sources, scripts and
settings.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` is a read-only register at 0x00C in the ``hclk`` domain. Bits
7:4 hold the base revision, 0xA for ``rbu_a0``, and bits 3:0 the metal
revision, 0 in ``rbu_a0``. Software reads it to learn which fixes a part
carries, so every metal revision changes bits 3:0. Released levels read 0
at 0x00C, as at any unmapped address.

Each of the eight bits is driven by a tie cell of its own, behind the
wrapper ``rbu_tie`` (``TIEHIx1`` for a 1, ``TIELOx1`` for a 0). The AHB
slave holds them as ``u_ahb.g_revision[N].u_tie``, and the read data
multiplexer takes each bit from its tie's output net. Synthesis keeps
instantiated cells, so the eight ties stand in the netlist under those
names. A metal revision changes a bit by moving its loads from the bit's tie
to a spare tie of the opposite value. The flow's tie repair gives a tie with
two loads a second cell, as it did for bit 0, so a bit can stand on more
than one tie, and the revision then moves every load.

Spare groups
~~~~~~~~~~~~

A spare group is a fixed mix from which a small state machine or a bypass
can be built. Its 14 LVT cells stand in one row, 6.7 um long:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - any gate, with the inverters
   * - ``INVx1``
     - 2
     - polarity, and with AO22 a 2:1 multiplexer
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - and-or terms, and the multiplexer (the kit has no multiplexer cell)
   * - ``XOR2x1``
     - 1
     - compares and parity
   * - ``BUFx2``
     - 1
     - a long wire
   * - ``HB1xp67``
     - 1
     - a hold delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - a constant, a revision bit
   * - ``SDFHx1``
     - 2
     - state, with D tied low until used

The kit has its hold delay cells only in xp67 sizes, which the flow's
``dont_use`` list bars. Hold repair lifts that bar for them, so the delay
spare is one of them. Every logic spare has its inputs tied to the group's
tie-low cell and its output open, and is ``dont_touch``, so that no repair
sizes or removes it. The tie-high cell's output is open. The spare
flip-flops are scan flops. Their clock pins are connected to the net that
the clock port drives before the tree is built, so each hangs on an
ungated branch of its clock's tree and counts in its skew and insertion like
any register. The scan stitch puts them into the chains of their clock, so a
later use needs no change to a tree or a chain, and the shift simulation
tests them. The flops are not ``dont_touch``, because a ``dont_touch``
flop stops the tree builder. Most groups hold ``clk`` flops. The groups
beside the AHB slave hold ``hclk`` flops on the ``hclk`` tree and in chain
15 instead, since a fix on the bus side (as ``eco1`` was, with two
``hclk`` flops) could not move a core flop to ``hclk`` without changing both
trees and a chain.

The groups are inserted right after global placement, by ``rbu_a0``'s own
stage (``flow/spares.tcl``), and locked where they are put, because nothing
ties their logic to a place and the later legalizers would move them off
the grid. The spares take 2% of the standard-cell area of the synthesized
netlist with its scan flops, 6,703 um2, so at 1.808 um2 a group the stage
plans 74 groups. It lays a square grid over the core and puts one group in
each grid cell that has free rows, and two in a cell that holds at least 8
registers of one control region. Those regions are the core registers
(``u_regs``), the AHB slave (``u_ahb``), the sequencer, the resolve unit's
control registers (all but its two 128-bit value registers), and each
lane's capture and log control (the capture's control registers and the
log's pointers, counts and flags). A bisection finds the pitch that gives
the planned count.

.. list-table:: Spare groups of ``rbu_a0`` (run ``signoff-breach-a0``)
   :header-rows: 1

   * - Region
     - Groups
   * - Core, away from the control regions
     - 25
   * - AHB slave (``hclk`` flops)
     - 3
   * - Core registers
     - 5
   * - Sequencer
     - 3
   * - Resolve control
     - 5
   * - Lanes 0 to 7, capture and log control
     - 3, 6, 4, 5, 3, 7, 3, 3
   * - All, on a 23.5 um grid
     - 75 groups, 1,050 cells, 135.6 um2 (2.02%), 150 flops (144 on
       ``clk``, 6 on ``hclk``)

Every point of a row lies within 25.2 um of a group, and a grid cell of a
control region holds 1.88 times the groups of another cell. The spares
serve no function until a fix uses them, so they are counted apart: ``make
spare-report`` gives them by cell type, region and clock, and the cell,
hold-buffer and SLVT shares with and without them, and the floorplan and
scan check holds their count, places, ties, chains, spread and density
against the stage's list of groups (``make check-spares-bad`` shows each of
those six checks failing on a layout with its own fault).

Macro gate clocks
~~~~~~~~~~~~~~~~~

``rbu_a0`` keeps ``rbu_lp``'s register tree, macro gates and gate drivers
(section Gated macro clocks, Clock tree), built on its own placement with
the spare cells. In runs ``route-a0-window`` and ``a0-base`` every macro
pin lies within the window after the tree and on the final layout, at
every corner.

Metal revision 1 (``rbu_a1``)
-----------------------------

``rbu_a1`` is the first metal revision of ``rbu_a0``. It adds the
withdrawal of an armed error-injection fault and reads 0xA1 in
``REVISION``. It is made on ``rbu_a0``'s final routed database with spare
cells and wires alone, so a part on base ``rbu_a0`` takes it with new masks
for metal and via layers only.

Withdrawal
~~~~~~~~~~

In the released levels a fault armed for a lane that accepts no record stays
armed, because a write to ``INJECT`` while armed is ignored, and only the
core reset clears it. The first record that the lane accepts later takes
the fault, perhaps long after the test, and a double-bit fault is then
restored uncorrected by the next rollback that walks that record.

In ``rbu_a1`` a write to ``INJECT`` with bit 31 low while a fault is armed
withdraws it. The register's ``armed`` bit clears at the edge that ends the
cycle in which the write is served. In the next cycle the register block
raises ``inject_withdraw`` for one cycle to every lane's capture, which
clears the lane's own armed bit at the end of that cycle. A withdrawal
therefore leaves no lane armed, and a later arm of the same lane starts
from a clean lane. The other design that would meet the same need keeps
each lane's arm and has the register ignore a lane's completion for two
cycles after an arming write. It was not taken, because it leaves a lane
armed with a null fault, which no register field shows.

A record written by the lane in the cycle of ``inject_withdraw`` still
takes the fault, so the first record accepted on the armed lane in the
serve cycle or earlier takes it, and one accepted later does not. A write
with bit 31 high while armed is still ignored. A withdrawal keeps the lane,
``a``, ``b`` and ``double`` fields of the withdrawn fault, so a read after it
shows what was withdrawn with ``armed`` at 0. The interface gives the
outcome in each cycle around the first record.

The capture and the register block are the only units that change. The arm
nets already run from the register block to every lane, and
``inject_withdraw`` runs beside them.

Metal-only change
~~~~~~~~~~~~~~~~~

The RTL change is ``eco/a1/rtl.patch`` on ``rbu_a0``'s sources, with its
bench patch ``eco/a1/tb.patch``. Synthesis of the patched RTL gives the
reference netlist. The mapping (``scripts/metal_eco_map.py``) compares it
pin by pin with ``rbu_a0``'s final netlist, whose nets are the ones that the
routed database holds, and builds what differs from the spare cell types,
reusing base nets, the old input of each changed pin and earlier patch
gates. Each changed pin is checked against the reference on random
patterns and then over every assignment of its inputs, and a mismatch sends
the mapping round again. The base netlist with the patch applied is proved
equal to the reference before the layout is touched (``make
metal-eco-proof``), and the unpatched base must fail that proof (``make
metal-eco-proof-bad``). The patch stage places each gate on the nearest
free spare of its master. For this fix that is:

- one ``clk`` spare flop beside the core registers for ``inject_withdraw``,
  whose inverted output serves every lane, behind three gates on the base's
  address match, serve-and-write and reset nets,
- two gates in front of the register's ``armed`` flop,
- one AO22 in or beside each lane, in front of the lane's armed flop,
- two spare buffers on the net from the new flop to the lanes, which the
  timing stage adds where that net broke the slew limit,
- one spare tie-high for ``REVISION`` bit 0. The flow's tie repair gave the
  bit's second load a tie-low of its own, so the bit stands on two tie
  cells in ``rbu_a0``, and both loads move.

Only spare cells, the revision bit's load and the input pins where the fix
cuts in (the D pins of the register's and each lane's armed flops, moved to
a spare's output) change their connections, and the stage lists each one.
No cell is added, removed, moved or resized, fill included, so the base
layers stay as they are. Only wires and vias on M1 to M7 change. The supply
layers M8 and M9 and the vias V7 and V8 that reach them keep every shape.
Timing of the new paths is met with the spare cells alone, chosen by a
reading of their slack at SS and FF. A path that the spares in reach cannot
close stays open as a listed miss with its figure and the spare it lacked,
and is never given to placement or a new cell.

Sign-off's ``frozen`` check holds the base layers, ports, pins, pin order,
outline and clock tree of ``rbu_a1`` against ``rbu_a0``'s final database,
and equivalence proves the final netlist equal to the patched RTL.

Test plan
---------

We list below each item that verification must show, the run that shows it
and the check that fails when the item is not met. Bench runs are named as
``make bench RUN=name`` takes them. ``rollback1`` and ``rollback2`` are the
test ``rollback`` at seeds 1 and 2, and every other run is the test of its
own name at the seed that the design description gives it. A bench run fails
on any ``BENCH FAIL`` line and on a last line other than ``BENCH PASS``. The
bench checks every port against its own model in every cycle of every run,
so a check named for one item also runs wherever the same situation comes up
(every squash is timed, and every rollback is compared at resume).

The column Where gives ``make ci`` (CI), ``make signoff`` (sign-off) or a run
by hand. CI runs the bench twice: as ``make bench``, whose build also reaches
inside the design, and as sign-off's own bench check, which keeps to the
ports. ``make signoff`` runs both again, and sign-off's netlist simulation
repeats every run on the synthesized and the final netlist. Three checks reach
inside the design and so run in ``make bench`` only: the assertion on the AHB
read-data crossing, the exact cycle of a checkpoint freeing, and a status
event in the cycle of a write of 1 to its bit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46 14

   * - Item
     - Runs
     - Check that fails
     - Where
   * - Capture at 8 records per cycle
     - bench ``workload``, ``make bench-lanes``
     - Records accepted over the measured cycles, with images back to back,
       must be exactly ``LANES`` a cycle. ``make bench-throughput`` and
       sign-off's goal read the same figure.
     - CI, sign-off
   * - Restore at 8 records per cycle
     - bench ``workload``, ``make bench-lanes``
     - In six uncontended rollbacks with ``restore_ready`` high, the restore
       records from the first transfer to the last must be exactly
       ``LANES`` a cycle.
     - CI, sign-off
   * - Squash within 4 cycles of a mismatching value
     - every bench run
     - Each ``resolve_squash``, retargets included, must come exactly 4
       cycles after its value and carry the expected target.
     - CI, sign-off
   * - First restore record within 6 cycles of squash
     - every bench run, ``cases`` (counterexample case 17)
     - In every uncontended rollback ``restore_valid`` must rise exactly 5
       cycles after the squash on each lane with records, and never on a
       lane without.
     - CI, sign-off
   * - Lane memories bit-exact after injected mismatches
     - every bench run with rollbacks
     - Each restore record must equal the logged address, step and old data,
       newest first, down to the target's mark. At resume each lane's 64
       locations must equal the target checkpoint.
     - CI, sign-off
   * - Register images bit-exact after injected mismatches
     - every bench run with rollbacks
     - Each replayed beat must equal the image sent, in order and with the
       target's step. At resume the cluster's 16 beats must equal the
       checkpoint.
     - CI, sign-off
   * - SEC-DED, single-bit errors
     - bench ``ecc``
     - Every lane takes a fault at each of the 72 codeword bits. The restore
       record must carry the original data, and ``ECC_CORRECTED``,
       ``STATUS`` bit 2 and ``irq`` must follow.
     - CI, sign-off
   * - SEC-DED, double-bit errors
     - bench ``ecc``
     - 163 double faults on every lane (each data bit with two check bits,
       every pair of check bits, pairs one index bit apart) and 72 pairs
       spread over the lanes. The record must carry the data bits as read, and
       ``ECC_UNCORRECTABLE`` and ``STATUS`` bit 1 must follow with bit 2
       clear. Not all 2,556 pairs are run.
     - CI, sign-off
   * - Error-injection register
     - bench ``ecc``
     - Positions past 71, ``a`` equal to ``b``, a write while armed, a zero
       written to ``armed`` and a lane past the last must act as stated. A
       faulted record that is not restored must set no status bit, and
       uncorrected data must survive a second rollback.
     - CI, sign-off
   * - Core reset alone in mid-traffic
     - bench ``reset``
     - Two 8 ns pulses at random points of random traffic with mismatches,
       with every port offering a transfer through the reset. Outputs must
       be at their reset values from the fourth edge. Afterwards the
       counters, ``STATUS`` and the commit step must match the bench's
       model, which the reset clears, ``INJECT`` must read 0,
       ``IRQ_ENABLE`` must keep its value, and ``IRQ_STATUS`` and ``irq``
       must follow. In one pulse ``IRQ_ENABLE`` must answer during the
       reset and a core register read taken at its third ``hclk`` edge
       must get ERROR. Traffic after it is checked against the model.
     - CI, sign-off
   * - AHB reset alone in mid-traffic
     - bench ``reset``
     - Two 8 ns pulses at random points with core traffic running, which the
       bench checks in every cycle. ``IRQ_ENABLE`` must read 0, every
       counter, ``STATUS`` and ``INJECT`` must be unchanged, ``irq`` must
       fall and ``hreadyout`` must rise within 3 ``hclk`` edges. The bench's
       master is idle from the moment ``hresetn`` falls.
     - CI, sign-off
   * - AHB access in the first cycle after each reset
     - bench ``reset``, ``make reset-sim``
     - A read is taken at each of ``hclk`` edges 1 to 5 after each reset in a
       quiet unit, of a core and of an ``hclk`` register, and at edge 1
       after the resets in traffic and in the sweeps below. Each is judged
       by the edge table in section Resets of the interface.
     - CI, sign-off
   * - Port transfer in the first cycle after the core reset
     - every bench run, bench ``reset``
     - After every core reset the readies must be low for the transfers at
       the first three ``clk`` edges after ``rst_n`` rises and high at the
       fourth. The bench takes the core reset to end at the second edge,
       where the two-flop synchronizer releases the core, so the fourth
       edge is the second cycle after it. In the resets in traffic every
       lane offers a record, and the cluster an image beat 0 and in half
       of them a value, from the release on, and all of them must be taken
       at the fourth edge.
     - CI, sign-off
   * - Each reset at its minimum length, alone and together, from a random
       start state
     - bench ``reset``, ``make reset-sim``
     - Every pulse lasts 4 cycles of the slower clock, 8 ns. Run ``reset``
       starts from Verilator's random values with both resets high, applies
       both for exactly 8 ns once both clocks run, and then every register
       must read its reset value before traffic starts. Each reset alone
       and both are then applied twice at random points of random traffic,
       as in the rows above. The four-state run applies both from an unknown
       start, then each alone after traffic, and fails a pulse under 4
       edges of either clock.
     - CI, sign-off
   * - A reset in each cycle of a transfer between the clocks
     - bench ``reset``
     - A read and a write of ``INJECT`` are each cut by ``rst_n``,
       ``hresetn`` and both, at 85 points 177 ps (a quarter ``clk`` cycle)
       apart, from the falling ``hclk`` edge that presents the address to
       3 ``hclk`` cycles past the end of an uncut access. That spans 22
       ``clk`` and 8 ``hclk`` cycles, and the run fails if a reset falls in
       none of the points of one of them. A read must end with ERROR or with
       OKAY and whole data. After a core reset ``INJECT`` must read 0. After
       an AHB reset alone a write must leave the old value if the reset fell
       before the address edge, the old or the written value if it fell
       after the data edge, and one of those or the ``hwdata`` of the reset
       in between (C3, on the released RTL). The next access, to another
       core register, is taken at the first ``hclk`` edge after the reset
       and judged by the edge table. The read is also cut by ``rst_n`` alone
       at 281 points 50 ps apart (S5), and the write by ``hresetn`` at 36
       points after its request. On the ECO levels the run holds the new
       table of the interface instead (see Functional ECO 1 below).
     - CI, sign-off
   * - Four-state reset of the RTL and the synthesized netlist
     - ``make reset-sim``, ``make reset-sim-bad``
     - No control output, and no data under its valid, may be unknown from
       the fourth edge of the first reset. A rollback follows the first
       reset and register reads follow each. The RTL with the reset of ``image_out_valid``
       removed must fail.
     - CI, sign-off
   * - Scan shift through all 16 chains
     - ``make scan-sim``, ``make scan-sim-bad``
     - A walking one, a random segment and a walking zero pass through each
       chain of the routed netlist, with every flop compared between
       segments and ``scan_out`` at every shift. All 16 chains must pass, and a copy
       with chain 7 broken must fail on that chain alone.
     - CI, sign-off
   * - Protocol models and their broken variants
     - ``make model``
     - Both models must end with no error within 300 s, and each broken
       variant must fail on the check that section Results of Protocol
       models gives it.
     - by hand
   * - Counterexample cases 1, 3, 5 to 8, 12, 13 and 17 to 21
     - bench ``cases``
     - Each case follows Directed cases from the protocol model
       counterexamples, at the bench's own steps. Where a case gives cycles,
       the squash, resume, commit step, restore transfers and ``image_out``
       are compared in each of them.
     - CI, sign-off
   * - Counterexample case 2
     - bench ``logfull``, ``protocol``
     - A record past the 256th after the newest mark must be logged and
       count one protocol error. Full logs must reopen after a freeing and
       drain.
     - CI, sign-off
   * - Counterexample case 4
     - bench ``cases``, ``protocol``
     - A prediction in c5, the cycle after the squash, must count one
       protocol error and be ignored, so that its step's value in c6 counts
       without a prediction. After resume a new prediction must be taken
       without error and its value counted as a match. The squash cycle and
       the counters are checked, and run ``protocol`` sends another
       prediction four cycles after a squash.
     - CI, sign-off
   * - Counterexample case 9
     - bench ``cases``
     - The commit step must stop 191 steps past the base while the next
       image is partial, and move on after its 16th beat. In a second part
       the value of base + 190 is held until the step has stopped on it,
       and the step must then reach base + 191.
     - CI, sign-off
   * - Counterexample cases 10 and 14
     - bench ``images``
     - A squash with five beats of an image in (review case 2), and one with
       beat 0 in cycle 3. The target, ``image_in_ready`` low from the squash
       and the next image taken from beat 0 are checked.
     - CI, sign-off
   * - Counterexample cases 11 and 16
     - every rollback
     - No directed case. Records accepted in a beat-0 cycle and in cycle 3
       are checked through the restore records against the marks.
     - CI, sign-off
   * - Counterexample case 15
     - bench ``cases``, ``retarget``
     - A prediction in the squash cycle c4 must be dropped without error, so
       that its step's value in c5 counts without a prediction. After resume
       a prediction for that step must count one protocol error, because its
       value was received, and one for the next step none. Run ``retarget``
       and review case 4 send such predictions with the value later.
     - CI, sign-off
   * - R1, partial image as target
     - bench ``images``, ``cases`` (case 1)
     - A mismatch at every beat of an image in flight, and with 1, 8, 14 or
       15 beats in, must target the newest complete checkpoint, whose image
       must be replayed.
     - CI, sign-off
   * - R2, handshake ends and resets
     - bench ``reset``
     - A core register read and write are cut by each reset and by both in
       every cycle of the handshake, and reads follow from the first edge
       after a reset, as in the reset rows above.
     - CI, sign-off
   * - R3, full log deadlock
     - bench ``logfull``, ``make bench-lanes``
     - Logs fill at full rate with values 700 to 860 cycles late and must
       drain without deadlock. A breach of 258 records must count a
       protocol error.
     - CI, sign-off
   * - R4, prediction aliasing
     - bench ``window``
     - Predictions reach the window's edge with the oldest step held back.
       One write past it must count a protocol error, and the held step
       must match its own prediction.
     - CI, sign-off
   * - R5, tag wrap
     - bench ``window``, ``cases`` (case 3)
     - Step tags wrap four times with images 128 steps apart, and each
       mismatch near the wrap must target the right checkpoint.
     - CI, sign-off
   * - R6, predictions during a rollback
     - bench ``rollback1``, ``rollback2``, ``protocol``
     - Values arrive during a long walk and predictions follow on
       re-execution, judged by the counters. A prediction in a rollback
       must count a protocol error.
     - CI, sign-off
   * - R7, older mismatch during a rollback
     - bench ``retarget``, ``cases``
     - An older mismatch in the walk, after five replay beats, at the held
       last beat, with the last beat taken in the squash cycle and around
       the resume must retarget or start a new rollback, and a younger one
       must be dropped.
     - CI, sign-off
   * - R8, records in the beat-0 cycle
     - bench ``workload``, ``images``
     - Capture must hold 8 records per cycle with images back to back, and a
       rollback to each of 16 live checkpoints must restore exactly.
     - CI, sign-off
   * - R9, drop over the log field
     - sign-off ``ir``
     - The static drop on each rail at the workload's power must stay within
       3%. The macro power in it is an estimate.
     - sign-off
   * - R10, early macro clocks
     - ``make measure``, sign-off ``clocks`` and ``slack``
     - Skew over flops and macro pins must stay within 60 ps, every macro
       clock pin within 10 ps of the flop mean and hold buffers under 7% of
       cell area, and hold must be met at FF.
     - sign-off
   * - R11, clock root on the log field
     - floorplan check on the final layout, ``make check-root-bad``,
       sign-off ``placement``, ``make measure``
     - The root must stand in the middle band, clear of every macro's halo,
       and a copy with the root moved onto the log field must fail. Every
       clock buffer must be placed legally and insertion must stay within
       380 ps.
     - CI, sign-off
   * - R12, 40 macro clock pins
     - ``make measure``, ``make measure-bad``
     - The tree must reach exactly the macro clock pins that the layout's
       macros mark as clocks in their Liberty views, 40 for ``rbu``, at every
       stage that is judged, and a table without one of them must fail.
     - sign-off
   * - S1, values received before a rollback
     - bench ``cases`` (review case 1)
     - V(C+12) comes before, in and after the squash cycle. The commit step
       must show C+11 through the rollback and reach C+21 with neither value
       sent again.
     - CI, sign-off
   * - S2, squash in mid-image
     - bench ``images`` (review case 2)
     - Five beats are in at the squash, and the rest are offered through the
       rollback or withdrawn. No beat may be taken, and the next image must
       start at beat 0 and replay as its own 16 rows.
     - CI, sign-off
   * - S3, image completing as the target is chosen
     - bench ``images`` (review case 3), ``cases`` (case 13)
     - The 16th beat comes in cycle 1, 2 or 3. The target must be C+8 for
       cycle 1 only, and must stay live through the rollback.
     - CI, sign-off
   * - S4, prediction in the squash cycle
     - bench ``cases`` (review case 4)
     - A prediction in each of cycles 1 to 4. A value during the rollback
       must count as having no prediction, and a new prediction after resume
       must be taken without error.
     - CI, sign-off
   * - S5, AHB read cut by a core reset
     - bench ``reset``, ``make bench``
     - A core reset swept across a read of ``INJECT`` in 50 ps steps must
       never give OKAY with other data. The assertion on ``host_rdata`` runs
       in ``make bench`` only.
     - CI, sign-off
   * - S6, port budgets and clock latency
     - sign-off ``sdc``, ``clocks`` and ``slack``, ``make views``,
       ``make views-bad``
     - Sign-off's timing counts the port budgets from the mean register
       arrival. The views' check must fail an SDC whose port delays have no
       reference pin.
     - sign-off
   * - C1, macro clock pins after routing
     - ``make measure``
     - Every macro clock pin must lie within 10 ps of the flop mean after the
       tree and on the final layout, at both corners.
     - sign-off
   * - C2, log release after a freeing
     - bench ``logfull`` in ``make bench``, ``make model-tests``
     - A full log's ``capture_ready`` must rise exactly three cycles after
       the freeing, whose cycle is read inside the design.
     - CI, sign-off
   * - C3, AHB reset inside a core write
     - bench ``reset``
     - On the released RTL an AHB reset falls between the edge that takes
       the address of an ``INJECT`` write and the edge that takes its data,
       at 80 points 100 ps apart from 4 windows a quarter of the ``clk``
       period apart, and ``INJECT``
       must hold the old value, the written one or the ``hwdata`` of the
       reset. On the ECO levels the fault is fixed, and the run holds the
       interface's table (Functional ECO 1 below).
     - CI, sign-off
   * - AHB register map
     - bench ``registers``
     - The run checks reset values, read-write fields and masks, read-only
       registers that ignore writes, unmapped addresses, ``hsize``, idle,
       busy and unselected transfers, pipelined accesses to both domains and
       counters read in traffic. Every ERROR must take two cycles. Partial,
       see below.
     - CI, sign-off
   * - IRQ
     - bench ``registers``, ``ecc``, ``protocol``, ``reset``
     - ``irq`` must follow each status bit and its enable, ``IRQ_STATUS``
       must show them with bit 31, and a write of 1 to ``STATUS`` must clear
       them. A core reset must keep ``IRQ_ENABLE`` and an AHB reset clear
       it.
     - CI, sign-off
   * - A status event in the cycle of a write of 1 to its ``STATUS`` bit
     - bench ``registers``, ``make bench``
     - The event of each bit (a protocol error, and a double and a single
       error read by a walk) is swept in one-cycle steps across a write of 1
       to that bit, from offset 0 to three past the crossing that the
       clocks give and over no fewer than 24 offsets, with the write's edge
       in one sixth of the ``clk`` period (two, from 0 and P/2, for bit 0).
       The bit must read 0 after the write up to one offset and 1 from the
       next on, and the first set offset must lie where the clocks put it
       or one later. In the bench's own build, a bit whose event reaches
       ``STATUS`` in the cycle in which the write takes effect must stay
       set, and each sweep must bring that about at least once.
     - CI, sign-off
   * - Status latency
     - bench ``registers``; ``make status-latency``,
       ``make bench-status-shifts``
     - The run makes each event of the interface's status latency table
       (Bench clocks, below) and reads ``STATUS`` so that one read samples
       the set cycle and one the cycle before. Each must show exactly that
       cycle's bits; the next cycle is taken only where the request edge
       lies within 10 ps of a ``clk`` edge. ``IRQ_STATUS`` is read at eight
       consecutive ``hclk`` edges and ``irq`` sampled after each. ``make
       status-latency`` measures the design's figures inside the design and
       must find the interface's at every level, and ``make
       bench-status-shifts`` must see ``registers`` fail with each bit's
       expectation moved one cycle, or one ``hclk`` edge, either way.
     - CI, sign-off (windows); CI at ``rbu`` (latency and shifts)
   * - AHB timing at any period
     - ``make bench-periods``
     - Runs ``reset`` and ``registers`` must pass at 709, 667, 625, 600
       and 500 ps, and on grids coarser than 4 ps no ``hclk`` edge may come
       within 10 ps of a ``clk`` edge.
     - CI at ``rbu`` and ``rbu_eco1``
   * - Protocol errors
     - bench ``protocol``, ``logfull``, ``window``, ``cases``
     - Each breach in section Protocol errors of the interface must count
       once in ``PROTOCOL_ERRORS``, set ``STATUS`` bit 0 and be ignored
       where the section says so.
     - CI, sign-off
   * - Breaches that meet in one cycle
     - ``make breach-count``, ``make breach-count-bad``
     - The sequencer and the register block alone take unbroken runs of
       resolve breaches with image breaches inside them (two of them 25 to
       28 cycles apart in one run, and runs that end the cycle before, at
       and after an image breach), then 4,000 random cycles.
       ``PROTOCOL_ERRORS``, read through the core register handshake after
       each case, must equal the breaches driven, and ``make
       breach-count-bad`` must see the bench fail with a count short on the
       sequencer with a one-bit pending image breach.
     - CI at ``rbu``
   * - Requests that meet on one resource
     - bench ``cases``
     - Each row of section Resources that two requests can meet on, in the
       interface, is run and its outcome checked.
     - CI, sign-off
   * - Handshakes, readies and commit step
     - every bench run
     - No output may be withdrawn or changed before it is accepted. The
       readies must be low and high where the interface says, and the commit
       step is checked in every cycle.
     - CI, sign-off
   * - ``LANES`` from 6 to 10
     - ``make bench-lanes``, ``make model-tests``, ``rbu10``'s bench
     - ``workload``, ``rollback1`` and ``logfull`` of ``rbu`` at 6 lanes,
       with the throughput equal to the lane count. ``make
       bench-throughput-bad`` must refuse the 6-lane figures as 8 lanes.
       Ten lanes are the level ``rbu10``, whose bench runs every test (see
       Ten-lane level below). Other runs of ``rbu`` use 8 lanes.
     - CI
   * - Reference model
     - ``make model-tests``
     - The Python model's tests at 6, 8 and 10 lanes, the review cases among
       them. They judge the model, not the RTL.
     - CI
   * - Bench on netlists
     - sign-off ``gatesim``
     - Every bench run must pass on the synthesized and the final netlist,
       from three random starts and from all ones.
     - sign-off
   * - Coverage
     - sign-off ``coverage`` (``make quality``)
     - All runs together must reach 90% of the RTL's lines and of its
       branches.
     - CI, sign-off
   * - Mutants
     - sign-off ``mutants`` (``make quality``), ``make proofs``
     - 26 of 30 mutants and 14 of 20 in control logic must be caught. Two
       survivors of the second draw are answered by proofs, which sign-off
       does not read.
     - CI, sign-off
   * - Equivalence
     - ``make flow-eq``, sign-off ``equiv`` and ``rtl``
     - The routed netlist must be proved equal to the RTL, and the final
       netlist to the synthesized one.
     - CI, sign-off
   * - Clock-domain crossings
     - sign-off ``crossings``, ``make bench``
     - Every crossing must have its listed scheme and structure, and the
       read-data assertion must hold.
     - CI, sign-off
   * - Activity for power
     - bench ``workload``, sign-off ``power`` and ``ir``
     - The workload run gives the activity at which power and the static
       drop are judged.
     - sign-off

These items are not shown, or only in part:

- No counter is run to its 32-bit wrap, which would take 2^32 events.
- Sign-off's bench keeps to the ports, where a status event that meets a
  write of 1 to its ``STATUS`` bit in one cycle cannot be told from one a
  cycle later. Only ``make bench`` checks that cycle.
- A simulation has no setup window, so the later figure of each
  synchronizer window (a missed stage) never occurs and is not checked.

Bench clocks
~~~~~~~~~~~~

The bench drives ``clk`` at the run's ``+period_ns`` (the design file's
period), high for half of it rounded down to a picosecond, and ``hclk`` at
2,000 ps from a start phase of 137 + (389 x seed mod 1,700) ps. We call the
time from an ``hclk`` edge to the next rising ``clk`` edge its lag. Each
access whose timing against ``clk`` matters is presented at a falling
``hclk`` edge whose lag, or the lag of the write's request edge, lies in a
window that is a share of the ``clk`` period P:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Sweep (run)
     - Windows
     - Span
   * - Handshake sweeps (``reset``)
     - one sixth each, from k x P/6 for P/6 ps, k = 5, 0, 2, 1, 3 and 4 for
       the six sweeps
     - resets in steps of P/4 from the address edge to three ``hclk``
       periods past an uncut access
   * - Cut write (``reset``)
     - the request edge in each sixth, 4 ps in from both ends
     - six reset offsets, 100 to 4,000 ps after the request
   * - C3 (``reset``, released RTL)
     - four windows from k x P/4, each P/6 wide
     - 100 ps steps between the address and data edges
   * - AHB reset inside a core write (``reset``, ECO levels)
     - each point's address in the next sixth in turn
     - 100 or 200 ps steps from the address edge to three edges past the
       request
   * - ``STATUS`` clear (``registers``)
     - from 0 and P/2 for bit 0, from 0 for bits 1 and 2, each P/6 wide
     - event offsets from 0 to 3 past the latest crossing that the clocks
       give, and never fewer than 24

At 709 ps the windows start at 0, 118, 236, 354, 472 and 590 ps, as in
release 1.4. The crossing of the ``STATUS`` sweep is the first event
offset that the write leaves set. The bench computes it for every lag of
the window from the write's request edge (its address edge, its data edge
and the write path's extra edges on the ECO levels), the two synchronizer
stages to the cycle that serves it, and the bit's latency in the table
below. The first set offset must lie in that range or one offset later.

The lag of a falling ``hclk`` edge moves by -2,000 ps modulo P at every
``hclk`` period, on a grid of the greatest common divisor of the two
periods. At the start of every run the bench prints that step, the grid,
and the most falling edges that reaching a sixth of the period can take:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Lag step
     - Grid
     - Edges to reach a sixth
     - Phase moves
   * - 709 ps
     - 127 ps
     - 1 ps
     - 10
     - no
   * - 667 ps
     - 1 ps
     - 1 ps
     - 557
     - yes
   * - 625 ps
     - 500 ps
     - 125 ps (5 phases)
     - some sixths never
     - yes
   * - 600 ps
     - 400 ps
     - 200 ps (3 phases)
     - some sixths never
     - yes
   * - 500 ps
     - 0
     - 500 ps (1 phase)
     - some sixths never
     - yes

Where the grid is coarser than 4 ps or reaching a sixth can take more than
16 edges, the bench moves the phase of ``hclk``. It does so only while it
waits to align an access, by stretching the ``hclk`` low phase that follows
a falling edge by at most 100 ps (5% of the period), which is a slower
cycle that the design must take. It picks a target lag in the window at
random and the fewest edges whose stretches reach it. A move with a reset
low or an access on the bus fails the run, so a reset at its minimum
length (four cycles of the slower clock) keeps its four ``hclk`` edges. On a
coarse grid the start phase is moved later by the least amount, and each
stretch is chosen, so that every ``hclk`` edge lies at least 10 ps from
every ``clk`` edge, because edges that meet make the sampling order a race
of the simulator. The bench fails a run on such a grid whose ``hclk`` edge
comes nearer, and every run prints the nearest distance that it saw. At
709 and 667 ps the lag passes every picosecond, so edges meet there as they
did in release 1.4.

Each sweep prints the lags that it reached and the falling edges that it
waited, and the ``STATUS`` sweep also its offsets and crossing.

The model sets each status bit at the interface's latency, and run
``registers`` reads each in its window. Cycle 0 is the cycle in which the
event is accepted, or the lane's log read for the ECC bits, which the model
computes from the walk's read rule. ``hclk`` edges count from the ``clk``
edge that begins the set cycle, and the simulation gives the earlier
figure of each window:

.. list-table::
   :header-rows: 1

   * - Event
     - ``STATUS`` from cycle
     - ``IRQ_STATUS`` from edge
     - ``irq`` rises at edge
   * - record past its lane's mark (bit 0)
     - 4
     - 3
     - 3
   * - image more than 128 steps after the previous one (bit 0)
     - 5
     - 3
     - 3
   * - prediction or value ignored as a protocol error (bit 0)
     - 6
     - 3
     - 3
   * - mismatch with no complete checkpoint (bit 0)
     - 6
     - 3
     - 3
   * - log read of a record with a double-bit error (bit 1)
     - 6
     - 3
     - 3
   * - log read of a record with a single-bit error (bit 2)
     - 6
     - 3
     - 3
   * - squash that starts a rollback (bit 3 set)
     - 0
     - not shown
     - not affected
   * - resume (bit 3 clear)
     - 0
     - not shown
     - not affected

Ten-lane level
~~~~~~~~~~~~~~

Every item above holds for ``rbu10`` as well, at 10 lanes where it names 8.
``make TARGET LEVEL=rbu10`` runs the same targets on the ten-lane level, and
``make ci`` runs the chains of both levels side by side (``rbu10`` at 6
threads). The table adds what the ten-lane level must show of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46 14

   * - Item
     - Runs
     - Check that fails
     - Where
   * - Capture and restore at 10 records per cycle
     - bench ``workload`` of ``rbu10``, sign-off ``goals``
     - Both figures of the workload must be exactly 10 records per cycle
       (``make bench-throughput`` at 10 lanes), and sign-off's goals need at
       least 10 of each, squash within 4 cycles and the first restore
       record within 6.
     - CI, sign-off
   * - Every bench run at ten lanes without a parameter override
     - the 12 bench runs of ``rbu10``, sign-off ``design`` and ``bench``
     - The define of ``rbu10``'s design file selects ``rbu10`` as the
       device under test and the bench's own lane count of 10. Sign-off's
       design check must find no override of a design parameter, and every
       run must end with ``BENCH PASS``.
     - CI, sign-off
   * - Bench on ``rbu10``'s netlists
     - sign-off ``gatesim``
     - Every bench run must pass on the synthesized and the final netlist of
       ``rbu10``.
     - sign-off
   * - Coverage and mutants at ten lanes
     - sign-off ``coverage`` and ``mutants`` (``make quality LEVEL=rbu10``)
     - The bars of ``rbu`` apply to the ten-lane RTL and bench. The
       survivor of the second draw that sets ``releasing`` in the AHB reset
       is answered by a proof in ``make proofs`` at 8 lanes, run once at 10
       lanes too (run ``releasing-proof``). ``make log-proof`` proves, on
       the log alone and under its environment's rules, that the default
       draw's survivor (the log's data write enable stuck at 1) changes no
       record read; ``make log-rules`` checks those rules in every bench
       run, and ``log-rules-bad`` must fail.
     - CI, sign-off
   * - Four-state reset of ``rbu10``
     - ``make reset-sim LEVEL=rbu10``, ``reset-sim-bad``
     - As for ``rbu``, on ``rbu10``'s RTL and synthesized netlist, with all
       ten lanes' ``capture_ready`` and ``restore_valid`` among the control
       outputs. The copy without the reset of ``image_out_valid`` must fail.
     - CI, sign-off
   * - Scan shift through ``rbu10``'s 16 chains
     - ``make scan-sim LEVEL=rbu10``, ``scan-sim-bad``
     - All 16 chains of the routed netlist (15 of 813 or 814 flops on
       ``clk``, chain 15 of 81 on ``hclk``) must pass, and a copy with chain
       7 broken must fail on that chain alone.
     - CI, sign-off
   * - Floorplan and scan targets of ``rbu10``
     - ``make check-final LEVEL=rbu10``, ``check-floorplan-bad``,
       ``check-root-bad``
     - The check reads ``rbu10``'s outline and settings. The die must be 3:2
       and equal to the generated outline, starting utilization 63%, placed
       utilization 61% to 72%, no macro turned or wrongly faced, the 10 log
       channels blocked, every lane's pins inside its slice, the clock root
       in the middle band clear of the keep-outs, nothing above M7 and all
       16 chains traced. The copies with a turned macro and with the root at
       the die centre must fail.
     - CI, sign-off
   * - Clock tree of ``rbu10``
     - ``make measure LEVEL=rbu10``, ``measure-bad``
     - Skew over registers and the 48 macro clock pins within 60 ps,
       insertion within 380 ps, every clock-network pin within 60 ps of slew
       at TT, and every macro pin within 10 ps of the register mean after the
       tree and on the final layout. The tree must reach all 48 macro clock
       pins. The window after the tree is an open item (see below).
     - sign-off
   * - Area of ``rbu10``
     - ``make measure LEVEL=rbu10``
     - Hold buffers under 7% of cell area and SLVT at most 25% of cells on
       the final layout.
     - sign-off
   * - Route of ``rbu10``
     - ``make check-route LEVEL=rbu10``, ``check-route-bad``
     - No router marker, and no negative slack at either corner in either
       mode that the open items do not list.
     - CI, sign-off
   * - Early check of ``rbu10``
     - ``make early LEVEL=rbu10``
     - Sign-off's early check on ``rbu10``'s placed DEF must pass.
     - CI
   * - Equivalence of ``rbu10``
     - ``make flow-eq LEVEL=rbu10``, sign-off ``equiv`` and ``rtl``
     - The routed netlist must be proved equal to ``rbu10``'s RTL, and the
       final netlist to the synthesized one.
     - CI, sign-off
   * - Supply drop of ``rbu10``
     - sign-off ``ir`` on ``rbu10``'s own feed
     - The static drop on each rail at the workload's power must stay within
       3%.
     - sign-off
   * - Views and integration tables of ``rbu10``
     - ``make views LEVEL=rbu10``, ``views-bad``,
       ``integration-tables-check``, sign-off ``rebuilt``
     - The views must agree with each other, the four broken copies must
       fail, the committed tables must equal those of the build, and the
       released views must equal the rebuilt ones.
     - sign-off
   * - Sign-off of ``rbu10``
     - ``make signoff LEVEL=rbu10``
     - Every check of ``signoff/rbu10.toml`` at both corners and in both
       modes, with the project's checks above.
     - sign-off
   * - ``rbu`` unchanged by ``rbu10``
     - sign-off ``goals`` and ``rebuilt`` of ``rbu`` after a ``rbu10`` build
     - ``rbu``'s die area must stay on its locked figure and its released
       views must equal the rebuilt ones.
     - sign-off

What runs ``signoff-rbu10`` and ``release-1.1`` showed is given with each
check in the design review (Design review, rows D1 to D5 and C4). In run
``release-1.1`` the whole ``make release`` of each level passed on a clean
clone, with ``rbu``'s ``goals`` and ``rebuilt`` run after a ``rbu10`` build
in the same clone. These items are not shown, or only in part, and stand in
``signoff/pending``:

- Every macro clock pin within 10 ps of the register mean after the tree.
  2 of 48 lie outside the window there (up to +21.5 ps at SS), which the
  open item ``rbu10.clock.macro_window.tree`` lists. On the final layout
  every pin is inside it.
- The flow against sign-off within 2 ps of setup and 0.5 ps of hold over
  the 20 worst endpoints. The flow reads up to 2.03 ps more setup slack and
  up to 1.15 ps more hold slack than sign-off at some of them, which the
  open item ``rbu10.correlation`` lists.

Functional ECO 1
~~~~~~~~~~~~~~~~

The ECO levels ``rbu_eco1`` and ``rbu10_eco1`` run every item above on the
patched RTL and bench (``make TARGET LEVEL=rbu_eco1``), and show these of
their own. ``make ci`` runs each ECO level's chain after its base level's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46 14

   * - Item
     - Runs
     - Check that fails
     - Where
   * - No core write takes the ``hwdata`` of an AHB reset
     - bench ``reset`` of the ECO levels
     - ``hresetn`` falls every 100 ps from an ``INJECT`` write's address
       edge to three ``hclk`` edges past its request (140 points), and every
       200 ps across the second of two back-to-back writes (70 points), with
       the master's reset ``hwdata`` driven from the fall. The whole stored
       word must read the old value for a fall before the data edge, and the
       old or the written word after it. The first of the pair must stay in
       effect. ``irq`` must be low from the third ``hclk`` edge of the
       reset.
     - CI, sign-off
   * - The new run fails on the released RTL
     - ``make eco-bench-released``
     - Run ``reset`` of the patched bench, built on the released RTL, must
       end in ``BENCH FAIL``.
     - CI, sign-off
   * - Patched RTL and netlists
     - sign-off ``equiv``, ``rtl``, ``gatesim``, ``coverage``,
       ``mutants``; ``make reset-sim``, ``reset-sim-final``, ``flow-eq``
     - The final netlist must equal the resynthesized netlist and the
       patched RTL, every bench run must pass on both netlists, coverage
       and mutants must meet the released bars, and the four-state reset
       simulation must pass on the patched RTL, the synthesized and the
       final netlist.
     - CI (equivalence, reset), sign-off
   * - The released layout frozen
     - sign-off ``frozen`` and ``goals``
     - Ports, pins and their order, the outline, the place of every start
       cell, the clock tree and the M8 and M9 mesh must equal the base
       level's released routed database, but for the removed cells and the
       two added flops that each configuration names. No start cell may
       move, and the cells added and removed must stay within the counts of
       the ECO's record.
     - sign-off
   * - The new flops in chain 15
     - ``make check-final``, ``scan-sim``, sign-off ``crossings``
     - Chain 15 must hold every ``hclk`` flop (83 with the new ones), every
       chain must shift in the routed netlist, and the crossing list must
       pass unchanged.
     - CI, sign-off
   * - Hold inside ``rbu10_eco1``
     - sign-off ``slack`` at FF
     - Hold on every path that starts and ends inside the block must be at
       least +6 ps, the margin that flat timing needs.
     - sign-off
   * - ``rbu_eco1``'s setup
     - sign-off ``slack`` at SS
     - Setup must stay at release 1.1's +4.9 ps or better, with no hold
       repair.
     - sign-off
   * - Released levels unchanged
     - ``make flow-final`` of ``rbu`` and ``rbu10`` at a release's commit
     - Their final DEF and netlist must equal those of that release.
     - release run
   * - Slews read as sign-off reads them
     - ``make eco-check``, sign-off ``electrical``
     - The ECO's reading of a routed database with the scan enable free
       must count the slew violations that sign-off's electrical check
       counts on the same database.
     - by hand (``runs/eco1.rst``)

What the ECO's runs showed is in ``runs/eco1.rst`` and with rows C3 and E1
to E5 of the design review. Not shown: the row of the interface's table for
a fall inside the first synchronizer stage's setup window, which
zero-delay simulation cannot reach, and which rests on the argument above.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

``rbu_lp`` runs every item of ``rbu`` above on its patched RTL and bench
(``make TARGET LEVEL=rbu_lp``), and the items of ``eco1`` that concern the
RTL, and shows these of its own. ``make ci`` runs its chain after
``rbu_eco1``'s.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46 14

   * - Item
     - Runs
     - Check that fails
     - Where
   * - Function unchanged with gated macro clocks
     - the 12 bench runs, sign-off ``bench``, ``gatesim``, ``coverage``,
       ``mutants``; ``make reset-sim``, ``reset-sim-final``
     - Every run must pass on the RTL and both netlists, the workload at 8
       records per cycle with squash latency 4 and restore latency 5,
       coverage and mutants must meet the released bars, and the four-state
       reset simulation must pass on the RTL and the synthesized and final
       netlists.
     - CI (bench, reset), sign-off
   * - Each macro pin on its gate
     - sign-off ``equiv``, ``make flow-eq``, ``macro-power``
     - The final netlist must equal the RTL, in which each pin is its gate's
       output, and sign-off's power by instance must show every group near
       its gated figure.
     - CI (equivalence), sign-off
   * - Gate enables in time
     - sign-off ``slack`` at SS and FF
     - Setup and hold at every gate's enable pin, in both modes, as at every
       other endpoint.
     - sign-off
   * - Macro pins on the register mean
     - ``make measure``
     - Every macro pin within 10 ps of the register mean after the tree and
       on the final layout, skew over registers and macro pins within
       60 ps, insertion within 380 ps, and every clock-network pin within
       60 ps of slew at TT.
     - sign-off run
   * - Power
     - sign-off ``goals``, ``make macro-power``
     - Sign-off's workload power must be 270 mW or less, and the script
       must find 38 macros with 40 clock pins in the table.
     - sign-off
   * - Same slot as ``rbu``
     - sign-off ``rebuilt``; the view comparison in ``runs/rbu_lp.rst``
     - The outline, every pin's name, layer, shape and position, and the
       pin order must equal ``rbu``'s released views.
     - sign-off, release run
   * - Released levels unchanged
     - ``make flow-final`` of ``rbu`` and ``rbu10``
     - Their final DEF and netlist must equal those of release 1.2.
     - release run

Faster speed grade
~~~~~~~~~~~~~~~~~~

``rbu_fast`` runs every item of ``rbu_lp`` above at 625 ps
(``make TARGET LEVEL=rbu_fast``) and shows these of its own. ``make ci`` runs its chain
after ``rbu_lp``'s, beside the other two chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46 14

   * - Item
     - Runs
     - Check that fails
     - Where
   * - Function at 625 ps
     - the 12 bench runs, sign-off ``bench``, ``gatesim``, ``coverage``
       and ``mutants``
     - Every run must pass, the workload at 8 records per cycle with
       squash latency 4 and restore latency 5, on the RTL and on both
       netlists, and coverage and mutants must meet ``rbu_lp``'s bars.
     - CI, sign-off
   * - The period from the level's settings
     - ``make fast-sdc-check``, ``fast-sdc-bad``; ``make views``
     - The committed ``constraints/rbu_fast.sdc`` must equal what the
       generator writes, the generator must refuse a source without the
       709 ps period, and the views' SDC must carry the design file's
       625 ps.
     - CI, sign-off run
   * - Port delay cells sized to the need
     - the flow's stage reports, ``make correlation``
     - Hold at FF at least 7 ps in the flow after every repair, and
       ``make correlation`` passing: the flow within 0.5 ps of sign-off's
       hold and 2 ps of its setup over the 20 worst endpoints of each.
     - sign-off run
   * - Port skew and clock slew
     - sign-off ``clocks``, ``make measure``
     - Every port register within 31.25 ps of the register mean, and
       every clock-network pin within 60 ps of slew at TT.
     - sign-off run
   * - Power
     - sign-off ``goals``, ``make macro-power``
     - Sign-off's workload power must be 286 mW or less, and the script
       must find 38 macros with 40 clock pins in the table.
     - sign-off
   * - Same slot as ``rbu``
     - sign-off ``rebuilt``; the view comparison in ``runs/rbu_fast.rst``
     - The outline, every pin's name, layer, shape and position, and the
       pin order must equal ``rbu``'s released views.
     - sign-off, release run
   * - Released levels unchanged
     - ``make flow-final`` of ``rbu``, ``rbu10`` and ``rbu_lp``, and
       ``rbu_fast``'s release run
     - Their final DEFs must equal those of the release before (release
       1.3 for release 1.4, release 1.4 for release 1.5).
     - release run

Base revision and metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rbu_a0`` runs every item of ``rbu_lp`` above, and ``rbu_a1`` every item
of ``rbu_a0`` (``make TARGET LEVEL=rbu_a0``, ``LEVEL=rbu_a1``), and they
show these of their own. ``make ci`` runs ``rbu_a0``'s chain and then
``rbu_a1``'s beside the other three chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 46 14

   * - Item
     - Runs
     - Check that fails
     - Where
   * - ``REVISION``
     - bench ``registers`` of both levels
     - 0x00C must read the design file's ``RBU_TB_REVISION`` (0xA0, 0xA1)
       and keep it after two writes; every other level must still read 0
       there as an unmapped address.
     - CI, sign-off
   * - Withdrawal of an armed fault
     - bench ``ecc`` of ``rbu_a1``
     - A fault withdrawn from a lane that accepts no record must reach no
       record, move no ECC counter or status bit and leave ``armed`` at 0
       with its fields. A withdrawal placed in each cycle from ``S-5`` to
       ``S+3`` around the first record must give the interface's outcome,
       and a new arm in each cycle from ``S2-4`` to ``S2+3`` must land on
       exactly one record with ``armed`` at 1 until it does. A write with
       bit 31 high while armed must change nothing.
     - CI, sign-off
   * - The released RTL cannot withdraw
     - ``make eco-bench-released LEVEL=rbu_a1``
     - ``rbu_a1``'s run ``ecc`` on ``rbu_a0``'s RTL must end in
       ``BENCH FAIL``.
     - CI
   * - Reference model
     - ``make model-tests``
     - The model's withdrawal must give every row of the interface's table.
     - CI
   * - Spare groups
     - ``make check-final``, ``check-spares-bad``, ``spare-report``
     - The final layout must hold every planned group whole at its locked
       place, logic spares tied with open outputs, every spare flop in a
       chain of its own clock, every point of a row within 30 um of a group
       and the control regions at 1.5 to 2.5 times the density; each of
       these six checks must fail on a layout with its own fault.
     - CI
   * - Scan with the spare flops
     - ``make scan-sim``
     - Every chain, spare flops included, must shift its pattern through.
     - CI
   * - Macro clock window
     - ``make measure``
     - Every macro clock pin within 10 ps of the register mean at SS and
       FF after the tree, and at every corner on the final layout.
     - sign-off run
   * - Metal-only change
     - ``make metal-eco-proof``, ``metal-eco-proof-bad``,
       ``metal-eco-record-bad``; sign-off ``frozen`` and ``equiv`` of
       ``rbu_a1``
     - The patched base netlist must be proved equal to the reference and
       the unpatched one must fail; the record must fail on a spare moved by
       one site and on a moved M8 stripe; sign-off must find no cell added,
       moved, removed or resized, the base layers, ports, pins, pin order,
       outline and clock tree kept against ``rbu_a0``'s final database,
       and M8, M9, V7 and V8 unchanged.
     - CI, sign-off
   * - Same slot as ``rbu``
     - sign-off ``rebuilt``
     - The LEF and pin order of both levels must equal ``rbu``'s.
     - sign-off
