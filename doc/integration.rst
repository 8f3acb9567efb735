Integration notes
=================

The ``rbu`` block is one flat ASAP7 macro of 272.565 um by 181.710 um with
two clocks, ``clk`` at 709 ps and ``hclk`` at 2.0 ns. Its signal pins sit on
all four edges, its supplies are M9 straps, and it obstructs every metal
layer over its outline. The chip carries 24 instances, one per evaluation
cluster. These notes are for the cluster integration owner. They give what
the block expects at its boundary and what the hand-off views contain.

Every figure comes from run ``signoff-closure`` (a clean clone of commit
``9f7126c`` that ended in SIGNOFF PASS) unless the text names another run.
The layout has not changed since, and the release run of release 1.0
(run ``release-1.0``) gave the same figures and the same tables. The generated tables are written by
``make integration-tables`` (``scripts/integration_tables.py``) from that
run's pin order, latency files, scan chain list and LEF, and ``make
signoff`` fails if its own build gives other tables
(``make integration-tables-check``).

The ten-lane configuration ``rbu10`` is handed off in the same way, as one
flat macro of 295.650 um by 197.100 um with the same clocks, port names,
layers and scan. Its lane ports are ten lanes wide (``capture_record`` and
``restore_record`` are 880 bits). Each section below gives ``rbu10``'s
figures after those of ``rbu``. They come from run ``signoff-rbu10`` (``make
signoff LEVEL=rbu10`` on the checkout at commit ``5bcc028``) unless the text
names another run, and its generated tables are written by ``make
integration-tables LEVEL=rbu10`` from that run's views.

Release 1.2: the ECO views
--------------------------

Release 1.2 is the functional ECO ``eco1`` on the released layouts of both
levels (``rbu_eco1`` on ``rbu``, ``rbu10_eco1`` on ``rbu10``). The chip
takes the ECO's GDS, netlist and SPEF (``make flow-final flow-gds views
LEVEL=rbu_eco1``, or ``LEVEL=rbu10_eco1``, in the ECO level's build folder)
and its abstract views in ``views/`` under ``eco1`` names
(``views/rbu_eco1.lef``, ``views/rbu_eco1_pins.csv``, the Liberty at SS,
TT and FF and the SDC of each mode, and the same for ``rbu10_eco1``). The
LEF and the pin order are byte-equal to release 1.1's, so the floorplan,
the pin tables and the routing layers below hold unchanged, and the
outline, pins and supply mesh were held frozen by sign-off.

What changes for the chip:

- At ``hresetn``: an AHB reset that falls between the address and data
  edges of a core register write no longer lets the write take effect with
  the ``hwdata`` of the reset. A fall before the data edge leaves the old
  value, and a fall after it leaves the old value or the written word. A
  master that keeps a write going after the fall and goes IDLE late can
  lose that write. ``irq`` falls by the third ``hclk`` edge after the fall.
- Core register writes hold ``hreadyout`` low three ``hclk`` cycles longer
  than in release 1.1 (the request now rises at the third edge after the
  data edge). Reads and ``hclk`` register accesses are unchanged.
- Timing arcs: ``scripts/view_changes.py`` compares each ECO Liberty with
  release 1.1's (``doc/view_changes_rbu_eco1.rst`` and
  ``doc/view_changes_rbu10_eco1.rst`` list every arc that moved by 2 ps or
  more). On ``rbu_eco1`` 77 of 3,414 arcs moved, nearly all on the AHB
  pins: setup at ``hwdata`` by -16 to +40 ps and at ``hwrite`` by +71 ps
  at SS, ``hclk``'s minimum period by +12.5 ps, and ``capture_valid[3]``'s
  setup by -23 ps. On ``rbu10_eco1`` the hold repair that raises hold
  inside the block to 6 ps put buffers behind many input ports, so 848 of
  3,954 arcs moved: input setup by up to +102 ps (``resolve_step``) and
  hold by up to -96 ps, and ``restore_record`` clock-to-output by -43 to
  +38 ps. Every port still meets its budget at sign-off.
- The clock latencies and reference pins of the port budgets are in the
  ECO's latency files, as for the released levels.

Release 1.3: the derivative with gated macro clocks
---------------------------------------------------

Release 1.3 adds ``rbu_lp``, the eight-lane unit with each macro clock pin
gated by that macro's own select, for a chip that needs the power. It
takes ``rbu``'s slot unchanged: the outline, every pin's name, layer, shape
and position, the pin order, the routing layers, the M8 and M9 mesh and the
supply feed are ``rbu``'s. ``views/rbu_lp.lef`` and
``views/rbu_lp_pins.csv`` are byte-equal to ``views/rbu.lef`` and
``views/rbu_pins.csv``, so the pin tables and the feed below hold as they
are. The chip takes its GDS, netlist and SPEF (``make flow-final flow-gds
views LEVEL=rbu_lp``, in ``build/rbu_lp``) and its abstract views in
``views/`` under ``rbu_lp`` names (LEF, pin order, Liberty at SS, TT and
FF, and the SDC of each mode). Its RTL carries ``eco1``, so core register
writes behave as in release 1.2. Its figures come from run ``signoff-lp``
unless the text names another.

What changes for the chip:

- Power: sign-off reads 249.3 mW at the workload, against 338.5 mW for
  ``rbu_eco1``, with the same fixed 4 mW for each macro. The drop is
  judged with the same 4 mW a macro, so the feed and grid stay as
  released. An idle unit with its clocks running draws less than the
  released one, since no macro is clocked without a select, but the
  router's power estimate passes every clock gate and cannot show it (the
  table below).
- Clock latency: the mean register arrival at the ports is 267.8 ps at SS,
  196.8 ps at TT and 156.9 ps at FF, against 255.8, 188.5 and 150.6 ps for
  ``rbu_eco1``. The reference registers and the latencies are in the
  level's latency files and in ``doc/integration_tables_rbu_lp.rst``.
- Timing arcs: the layout is new, so 3,347 of the 3,414 arcs moved by 2 ps
  or more against ``rbu_eco1``'s views (``doc/view_changes_rbu_lp.rst``).
  At SS, input setup moved by -158 to +87 ps (the least at ``scan_in``,
  among the lane ports ``capture_valid`` by -98 ps), input hold by -72 to
  +140 ps, and clock-to-output by -117 to +133 ps (``image_in_ready``
  -117 ps, ``image_out_data`` up to +133 ps). ``hclk``'s minimum period fell
  by 83 ps and ``clk``'s by 4 ps. Every port still meets its budget at
  sign-off.
- Hold inside the block is at least 7 ps at FF in the flow, for the 6 ps
  that flat timing needs.

What does not change: the ports and their budgets, the clocks and modes,
the scan chains (16, chain 15 on ``hclk``), the register map, the
latencies and the throughput.

.. list-table:: Power of ``rbu_lp`` at TT (mW)
   :header-rows: 1

   * - Mode and activity
     - Total
     - Macros
     - Run
   * - ``func``, workload activity (sign-off)
     - 249.3
     - 222.0
     - ``signoff-lp``
   * - ``func``, clocks alone, every clock gate open (estimate)
     - 184.1 (336.1)
     - 156.7 (308.7)
     - ``route-lp-window`` layout
   * - ``shift`` at 10 ns, activity 0.5 (estimate)
     - 21.7 (173.7)
     - 15.9 (167.9)
     - ``route-lp-window`` layout

The estimates come from ``make power-modes LEVEL=rbu_lp``, with the
figures in brackets adding the 152.0 mW of the specification's macro
estimate. The router's report takes every clock gate as open, so the idle
row is the released unit's bound, every macro clocked on every edge. With
no macro selected the 40 macro clock pins draw nothing, which would take
about 151.8 mW off that row (the Liberty's 1.345 pJ an edge for each pin).

Release 1.4: the faster speed grade
-----------------------------------

Release 1.4 adds ``rbu_fast``, ``rbu_lp`` built again with ``clk`` at
625 ps for the chip's 1.6 GHz grade. Each grade takes one level into
``rbu``'s slot:

.. list-table::
   :header-rows: 1

   * - Grade and need
     - Level
     - ``clk``
   * - 1.41 GHz, as released
     - ``rbu`` (or ``rbu_eco1`` with the fix for case C3)
     - 709 ps
   * - 1.41 GHz, lower power
     - ``rbu_lp``
     - 709 ps
   * - 1.6 GHz
     - ``rbu_fast``
     - 625 ps

``rbu_fast`` takes ``rbu``'s slot and supply feed unchanged: the outline,
every pin's name, layer, shape and position, the pin order, the routing
layers, the M8 and M9 mesh and the feed are ``rbu``'s, and
``views/rbu_fast.lef`` and ``views/rbu_fast_pins.csv`` are byte-equal to
``views/rbu.lef`` and ``views/rbu_pins.csv``. Note that
``views/rbu_fast.lib`` is ``rbu``'s own fast-corner view, released with
1.0; ``rbu_fast``'s views are ``views/rbu_fast_slow.lib``,
``rbu_fast_typical.lib``, ``rbu_fast_fast.lib``, ``rbu_fast_func.sdc``
and ``rbu_fast_shift.sdc``. The chip takes its GDS, netlist and SPEF from
``make flow-final flow-gds views LEVEL=rbu_fast`` in ``build/rbu_fast``.
Its RTL is ``rbu_lp``'s, so no cycle moved inside the block: the ports, the
port protocol, the register map, the latencies in cycles and the
throughput are ``rbu_lp``'s. Its figures come from run ``signoff-fast``
unless the text names another.

What changes for the chip:

- Clock: ``clk`` at 625 ps in the functional SDC, and the port budgets as
  the same shares of it (the specification derives them). ``hclk`` and
  scan shift are unchanged.
- Power: sign-off reads 262.1 mW at the workload at 625 ps, against the
  286 mW goal and 249.3 mW for ``rbu_lp`` at 709 ps, with the same fixed
  4 mW for each macro. The drop stays within the limit on the same grid
  and feed.
- Clock latency: the mean register arrival at the ports is 282.7 ps at SS,
  208.1 ps at TT and 165.7 ps at FF, against 267.8, 196.8 and 156.9 ps for
  ``rbu_lp`` (``doc/integration_tables_rbu_fast.rst``).
- Timing arcs: the layout is new and the period shorter, so 3,384 of the
  3,414 arcs moved by 2 ps or more against ``rbu_lp``'s views
  (``doc/view_changes_rbu_fast.rst``). Every port meets its budget at
  625 ps at sign-off.
- Hold inside the block is at least 7 ps at FF in the flow, and the flow
  reads the 20 worst hold endpoints within 0.23 ps of sign-off.
- Function: two runs of the locked bench, ``registers`` and ``reset``,
  fail at 625 ps for timing in the bench itself, and with them sign-off's
  coverage, mutants and their netlist runs stay open; the specification
  gives the cause.

.. list-table:: Power of ``rbu_fast`` at TT (mW)
   :header-rows: 1

   * - Mode and activity
     - Total
     - Macros
     - Run
   * - ``func``, workload activity (sign-off)
     - 262.1
     - 230.7
     - ``signoff-fast``
   * - ``func``, clocks alone, every clock gate open (estimate)
     - 209.4 (361.4)
     - 177.1 (329.1)
     - ``signoff-fast`` layout
   * - ``shift`` at 10 ns, activity 0.5 (estimate)
     - 21.9 (173.9)
     - 16.0 (168.0)
     - ``signoff-fast`` layout

The estimates come from ``make power-modes LEVEL=rbu_fast``, read as for
``rbu_lp`` above, with the figures in brackets adding the 152.0 mW of the
specification's macro estimate. At 625 ps the 40 macro clock pins draw
172.2 mW ungated, the bound of the idle row.


Release 1.5: the bench at every period
--------------------------------------

Release 1.5 changes no RTL, constraint, layout or view of any level, and
the released layouts of ``rbu``, ``rbu10``, ``rbu_lp`` and ``rbu_fast``
rebuild byte-equal to release 1.4's. It repairs the bench, which now takes
the timing of its AHB sweeps from the run's clocks and moves the ``hclk``
phase where the two periods alone cannot reach a window (the
specification, test plan, section Bench clocks). With it ``rbu_fast``'s
function checks pass at 625 ps, the RTL and both netlists alike, and its
sign-off passes at the release bars (runs ``signoff-fast-3`` and
``release-1.5``).

The bench's model now expects each ``STATUS`` and ``IRQ_STATUS`` bit and
``irq`` at the latency that the interface states, and run ``registers``
reads each bit in its window. A run that measured every status event inside
the design found the interface's figures at every level (run
``status-latency``), so the interface is unchanged. For the chip this
confirms the latencies that firmware can rely on: bit 0 from cycle 4, 5 or
6 of its breach, the ECC bits 6 cycles after the log read of the record,
and ``IRQ_STATUS`` and ``irq`` three ``hclk`` edges (or four, where the
first synchronizer stage misses) after the set cycle begins.

``rbu_fast``'s power was read again with the new bench: 262.1 mW at the
workload against the 286 mW goal (run ``signoff-fast-3``), as in release
1.4. The workload run aligns no access to ``clk``'s phase, and seed
1's ``hclk`` start phase at 625 ps already keeps 10 ps from every ``clk``
edge, so its activity did not change.

Release 1.6: the base revision and its first metal revision
-----------------------------------------------------------

Release 1.6 adds ``rbu_a0``, the base revision with spare cells, and
``rbu_a1``, its first metal revision, which adds the withdrawal of an armed
fault. Both are ``rbu_lp`` (eight lanes, ``eco1``'s fix, gated macro
clocks) laid out again, with ``rbu``'s outline, pins, pin order, routing
layers, M8 and M9 mesh and supply feed. ``views/rbu_a0.lef``,
``views/rbu_a1.lef`` and their pin order files are byte-equal to ``rbu``'s,
so the pin tables and the feed below hold as they are. The chip takes each
level's GDS, netlist and SPEF (``make flow-final flow-gds views
LEVEL=rbu_a1``, in ``build/rbu_a1``) and its abstract views in ``views/``
under its name. Their figures come from runs ``signoff-a0`` and
``signoff-a1`` unless the text names another.

A new tape-out takes ``rbu_a1``. Its base layers are ``rbu_a0``'s cell for
cell and place for place, so a part made from its masks is base revision
0xA with metal revision 1, and a later metal revision can be made on it
with metal and via masks alone. ``rbu_a0`` is released as the base that
those revisions start from; it lacks the withdrawal, as every level before
it does. A chip already taped out with ``rbu_lp`` or an earlier level has
no spare cells and cannot take a metal revision.

Software reads ``REVISION`` at 0x00C: 0xA0 on ``rbu_a0``, 0xA1 on
``rbu_a1``, and 0 on every other level, where the address is unmapped.
Bits 7:4 give the base and bits 3:0 the metal revision. A part whose
``REVISION`` reads 0xA1 withdraws an armed fault on a write to ``INJECT``
with bit 31 low (the interface, section Withdrawal).

What a metal revision changes in the views:

- GDS: the metal and via layers that its routing touched, M1 to M7 and V1
  to V6 for ``rbu_a1``. No cell, fill cell, M8 or M9 shape, or V7 or V8
  via changes.
- Netlist and SPEF: the connections of the spare cells that it uses and of
  the pins where the fix cuts in. The cell list is the base's, spare cells
  included.
- Liberty: the arcs of ports whose paths run near the rerouted nets. Of
  ``rbu_a1``'s arcs, 16 moved by 1 ps or more at some corner against ``rbu_a0``'s,
  from -4.6 to +9.4 ps (``doc/view_changes_rbu_a1.rst``).
- LEF, pin order and SDC: unchanged.

What does not change from ``rbu_lp``: the ports and their budgets, the
clocks and modes, the register map but ``REVISION``, the latencies and the
throughput. The scan chains are 16 as before, but each is about nine
flops longer with the spare flip-flops (688 or 689 flops on ``clk``, 89 on
``hclk``), as ``doc/integration_tables_rbu_a0.rst`` lists. Sign-off reads
249.8 mW at the workload on ``rbu_a0``, against 249.3 mW for ``rbu_lp``.

The commit-step and breach-count mends
--------------------------------------

``resolve_commit_step`` moves on to 191 steps past the oldest live
checkpoint also when it has waited at 190 for that step's value (the
interface, section Predictions, values and commit), and ``PROTOCOL_ERRORS``
counts an image breach and a resolve breach of one cycle together (section
Protocol errors). Layouts before release 1.7 stay at 190 in that case until
a later freeing, and layouts up to release 1.7 lose a second image breach
during an unbroken run of resolve breaches. No port, clock, budget,
register or latency changes.

Release 1.8 carries every level laid out again with both mends (run
``release-1.8``). They were signed off in runs
``signoff-breach-rbu``, ``signoff-breach-eco1``, ``signoff-breach-a0``,
``signoff-breach-a1``, ``signoff-breach-rbu10``,
``signoff-breach-rbu10-eco1``, ``signoff-breach-lp`` and
``signoff-breach-fast``. Their LEF and pin order files are unchanged, byte
for byte. Their Liberty and SDC views are new: of ``rbu_eco1``'s 3,414
timing arcs 3,404 moved by 1 ps or more at some corner against release
1.7, from -144.4 to +157.2 ps, 3,381 of ``rbu_a1``'s, from -148.7 to
+134.5 ps, 3,403 of ``rbu_lp``'s against release 1.3, from -207.1 to
+120.2 ps, and 3,411 of ``rbu_fast``'s against release 1.5, from -128.1 to
+131.0 ps (``scripts/view_changes.py`` on the committed views), so a chip
that takes the new layouts must time the block again. The generated tables
of every level come from its new run; the files ``doc/view_changes_*.rst``
keep the comparisons of the releases that the sections above describe.
Other figures in these notes were not measured again on the new layouts
unless the text says so.

The new ``rbu_a0`` and ``rbu_a1`` are new base and metal masks, but
``REVISION`` still reads 0xA0 and 0xA1, as on the layouts of releases 1.6
and 1.7, so software cannot tell from it which mends a part carries.

``rbu_lp`` and ``rbu_fast`` now feed each macro gate through a driver of
its own from a gate tap beside the nearest register tap, as ``rbu_a0``
does (the specification, section Gated macro clocks). On their new layouts
sign-off reads 249.2 mW at the workload for ``rbu_lp`` and 261.8 mW for
``rbu_fast``, against 249.3 and 262.1 mW in releases 1.3 and 1.5, and the
mean register arrival at the ports is 258.6, 190.3 and 151.9 ps at SS, TT
and FF for ``rbu_lp`` and 257.6, 189.8 and 151.7 ps for ``rbu_fast``
(their latency files and integration tables). Hold inside the block is
at least 10.7 ps at FF in the flow on both. ``rbu_lp``'s release 1.3 and
``rbu_fast``'s release 1.5 are rebuilt from their release commits.

Pins
----

Every signal pin is a single rectangle at the die edge, 0.024 um wide along
the edge and 0.192 um deep. The north and south pins are on M5 and the east
and west pins on M4. Most north pins stand at a 0.192 um pitch, the least
pitch being 0.144 um on the north and south edges, 0.336 um on the east and
0.480 um on the west.

Each lane owns a slice of 180 north pins, 32.3 um wide, above its own log
column, with lane 0 at the west end and a new slice every 33.5 um. ``clk``
and ``rst_n`` sit near the centre of the south edge, about 2 um from the
image buses on either side. The east and west pins take only the lowest
62 um of their edges, next to the resolve unit and the AHB slave.

.. include:: integration_tables.rst
   :start-after: .. begin-pins
   :end-before: .. end-pins

Ten lanes
~~~~~~~~~

``rbu10`` has the same pin shapes and layers, and the same order along each
edge. Its north edge carries 1,800 pins, 180 for each lane in a slice above
the lane's own log column, with lane 0 at the west end. A slice spans
27.9 um from its first pin to its last, and a new slice begins every 29.1 um,
so neighbouring slices are 1.15 to 1.20 um apart. Within a slice most pins
stand at a 0.144 um pitch (1,338 of the 1,799 gaps along the edge) and the
rest at 0.192 um, so the lane ports sit closer together than on ``rbu``.
The south edge carries the same 534 pins at a least pitch of 0.240 um, with
``clk`` and ``rst_n`` near its centre about 2 um from the image buses. The
east pins take 11.1 to 69.0 um of their edge and the west pins 2.5 to
76.7 um.

.. include:: integration_tables_rbu10.rst
   :start-after: .. begin-pins
   :end-before: .. end-pins

Routing layers and blockages
----------------------------

Inside the block, signals route on M2 to M7 and the clock trees on M4 to M7.
The power grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh
on M8 and M9.

The abstract obstructs M1 to M9 over the whole outline, together with the
threshold-voltage layers. The chip therefore routes nothing across the block
and takes its channels around it. It reaches the signal pins at the edges
on M4 and M5, and joins the supplies on the M9 straps from above, under the
bumps over the block (see Supply feed). The LEF carries no antenna data, so
a chip-level antenna check does not count the gate area behind the block's
pins.

.. include:: integration_tables.rst
   :start-after: .. begin-abstract
   :end-before: .. end-abstract

``rbu10``'s abstract has the same layers and obstructions over its own
outline. Its M9 carries 36 ``VDD`` and 35 ``VSS`` straps.

.. include:: integration_tables_rbu10.rst
   :start-after: .. begin-abstract
   :end-before: .. end-abstract

Clock latency at the ports
--------------------------

The port budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` and ``hclk`` pins. The hand-off SDC names
one register clock pin for each clock (``-reference_pin``), the one nearest
the mean at both corners, so that chip-level timing computes the latency at
every corner from the block's own netlist and parasitics. The chip's tree
must deliver each clock to the neighbours' port registers at the block's
mean register arrival below. A neighbour balanced to the ``clk`` pin
instead would see the block's outputs late and its inputs early by the
whole latency, about 256 ps at SS, which is more than the 248 ps that the
east budget leaves inside the block.

.. include:: integration_tables.rst
   :start-after: .. begin-latency
   :end-before: .. end-latency

For ``rbu10`` the reference pins and arrivals are these. Its mean register
arrival of ``clk`` at SS is 263.2 ps, so the whole latency again exceeds the
east budget.

.. include:: integration_tables_rbu10.rst
   :start-after: .. begin-latency
   :end-before: .. end-latency

Sign-off's own mean arrival agrees with the table within 0.1 ps at every
corner. Its port registers lie within 23.0 ps of the ``clk`` mean at SS
(sign-off's port skew, limit 35.45 ps) and within 0.7 ps of the ``hclk``
mean at every corner, so a single port register may see its clock up to
that far from the reference.

Chip-level timing
~~~~~~~~~~~~~~~~~

The budgets and the timing models hold only if the chip delivers the clocks
as above, and chip-level flat timing must confirm it. Flat timing reads the
block's netlist (``rbu.v``) with its parasitics at each corner
(``rbu_CORNER.spef``) and the hand-off SDC of each mode without its port
delays, which the chip's own paths replace. The block's exceptions stay:
the bounds between ``clk`` and ``hclk``, the bounds on the reset pins, the
hold false paths, ``scan_en`` at its mode's value and the 10% derate on the
SRAM arcs. The flat run must show:

- the arrival at the two reference pins and the register means within the
  chip's skew allowance of the neighbours' port registers, at SS, TT and FF,
- setup at SS and hold at FF on every path across the block's edge, set
  beside the slack left in Port budgets,
- hold at FF on every path inside the block, set beside sign-off's worst
  figures, +7.9 ps between two flops (a scan shift between neighbouring log
  entries of lane 0) and +7.4 ps from ``hwdata[8]``.

Hold inside a block can read worse in flat timing than in the block's own
sign-off, because the chip applies its own derates, uncertainty and
extraction. We allow 4 to 6 ps for this, which would leave the worst hold
path inside the block with about 2 ps. A negative flat reading comes back
to the block as an ECO, because the repair is a hold buffer inside it. The
block has not yet been timed flat inside a chip. Where the timing models and
flat timing disagree, flat timing is the reference.

``rbu10`` is timed flat in the same way, from ``rbu10.v`` and
``rbu10_CORNER.spef`` with the same exceptions. Sign-off's worst hold figures at FF
inside it are +7.6 ps between two flops (a scan shift between neighbouring
image output registers), +3.3 ps from a resolve port register into the low
prediction register file and +2.9 ps from ``scan_in[15]``. With the
allowance above the last two would read below zero in flat timing, so they
are the first paths to check there.

Sign-off's mean arrivals for ``rbu10`` agree with its table within 0.1 ps
at every corner. Its port registers lie within 30.8 ps of the ``clk`` mean
at SS (limit 35.45 ps) and within 0.5 ps of the ``hclk`` mean at every
corner.

Port budgets
------------

Every budgeted port takes a share of its clock's period as external delay,
counted from the reference pin of that clock, and the block keeps the rest.
Inputs and outputs of a group take the same share. The minimum external
delay is 0 on every port in both modes, so an input may change at the
reference arrival and an output changes no earlier than it. The shares
are the specification's limits, and the SDC applies them as below.

.. list-table:: External delay by edge and mode
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - ``func`` external
     - ``func`` left inside
     - ``shift`` external
   * - North
     - ``capture_*``, ``restore_*``
     - ``clk``
     - 45%, 319.1 ps
     - 390.0 ps
     - 50%, 5.0 ns
   * - East
     - ``resolve_*``
     - ``clk``
     - 65%, 460.9 ps
     - 248.2 ps
     - 50%, 5.0 ns
   * - South
     - ``image_*``
     - ``clk``
     - 50%, 354.5 ps
     - 354.5 ps
     - 50%, 5.0 ns
   * - West
     - AHB-Lite (``hsel`` to ``irq``)
     - ``hclk``
     - 50%, 1000 ps
     - 1000 ps
     - 50%, 5.0 ns
   * - West
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 50%, 354.5 ps
     - 354.5 ps
     - 50%, 5.0 ns
   * - West
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 50%, 1000 ps
     - 1000 ps
     - 50%, 5.0 ns

The specification budgets the scan ports in shift mode only. In ``func``
they keep the shift share of their clock's period. ``rst_n`` and
``hresetn`` have no external delay. Each reaches only its reset
synchronizer, its wire is bounded to one period of its clock (709 ps and
2.0 ns in ``func``, 10 ns in ``shift``), and it has no hold check because
the synchronizer retimes it. ``scan_en`` is held at 0 in ``func`` and at 1
in ``shift``, so neither mode times it. Every input is driven by a
``BUFx2_ASAP7_75t_L``, the clocks by a ``BUFx4_ASAP7_75t_L``, and every
output drives 4 fF. ``rbu10`` takes the same shares, drivers and loads,
which its own limits hold as ``rbu``'s do.

Slack left
~~~~~~~~~~

The table gives the worst port of each edge with the budgets above in
place, in ``func`` mode. Input hold and output setup come from the views'
latency sessions, which time the hand-off SDC on the block alone. Those
sessions write no input setup, so that column is sign-off's, taken over the
endpoints whose worst path starts at an input of the edge.

.. list-table:: Slack left at the ports, ``func``, run ``signoff-closure`` (ps)
   :header-rows: 1

   * - Edge
     - Input setup, SS (sign-off)
     - Input hold, SS
     - Input hold, FF
     - Output setup, SS
   * - North
     - +4.9 (``capture_valid[3]``)
     - +40.1 (``capture_valid[5]``)
     - +18.0 (``capture_record[223]``)
     - +136.0 (``capture_ready[7]``)
   * - East
     - +20.5 (``resolve_valid``)
     - +42.8 (``resolve_step[0]``)
     - +13.8 (``resolve_step[0]``)
     - +43.5 (``resolve_commit_step[2]``)
   * - South
     - +17.6 (``image_in_valid``)
     - +43.3 (``image_in_data[236]``)
     - +11.8 (``image_in_data[255]``)
     - +71.6 (``image_out_data[200]``)
   * - West
     - +27.2 (``scan_in[12]``)
     - +29.9 (``scan_in[15]``)
     - +7.4 (``hwdata[8]``)
     - +88.1 (``scan_out[4]``)

The hand-off SDC reads output setup 18 to 29 ps lower than sign-off does at
SS (for example +43.5 against +68.5 ps at ``resolve_commit_step[2]``), so
the table errs on the safe side there. Input hold agrees with sign-off's
within 2 ps.

.. list-table:: Slack left at the ports of ``rbu10``, ``func``, run ``signoff-rbu10`` (ps)
   :header-rows: 1

   * - Edge
     - Input setup, SS (sign-off)
     - Input hold, SS
     - Input hold, FF
     - Output setup, SS
   * - North
     - +41.5 (``restore_ready[3]``)
     - +35.3 (``restore_ready[6]``)
     - +6.0 (``capture_record[390]``)
     - +112.9 (``capture_ready[8]``)
   * - East
     - +28.3 (``resolve_value[63]``)
     - +23.8 (``resolve_step[5]``)
     - +12.7 (``resolve_step[7]``)
     - +37.0 (``resolve_squash_step[6]``)
   * - South
     - +21.4 (``image_out_ready``)
     - +39.5 (``image_in_data[122]``)
     - +15.3 (``image_in_data[122]``)
     - +55.5 (``image_out_data[126]``)
   * - West
     - +89.1 (``scan_in[5]``)
     - +18.8 (``scan_in[15]``)
     - +3.0 (``scan_in[15]``)
     - +82.7 (``scan_out[1]``)

The columns are read as for ``rbu``. The hand-off SDC again reads output
setup lower than sign-off does (+37.0 against +70.1 ps at
``resolve_squash_step[6]``), and input hold at FF agrees with sign-off's
within 0.1 ps at ``scan_in[15]``.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``hresetn`` the AHB bus side
(``hclk``). Every flop takes a synchronous reset from its domain's reset
synchronizer, because no ASAP7 scan flop has an asynchronous reset, so both
clocks must run during either reset. Each reset pin is sampled by two flops
on its own clock (``u_core_reset`` and ``u_ahb_reset``), and each reset
reaches the other domain through a further two-flop synchronizer there, so
that either reset clears both ends of the core register handshake.

Each reset must be held low for at least 4 cycles of each clock, which is
8 ns at the nominal clocks. The core reset reaches the core flops within 2
``clk`` edges and clears them on the third, and its copy needs up to 3
``hclk`` edges to pass the ``hclk`` synchronizer. The fourth cycle covers an
edge that falls in a synchronizer's aperture.

At power-up both resets are asserted together and held for at least 4
cycles of each clock with both clocks running, then released in either
order. Either reset may also be asserted alone at any time, mid-traffic
included. While ``scan_en`` is high both synchronizers hold their resets
inactive, so neither reset acts in shift mode. The functional state after
shift mode is undefined until both resets have been applied with
``scan_en`` low.

.. list-table:: Each reset alone
   :header-rows: 1

   * -
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Clears
     - logs, slots, predictions, commit step, rollback state, counters,
       ``STATUS``, ``INJECT``, the core end of the handshake
     - ``IRQ_ENABLE``, the ``hclk`` end of the handshake, a pending access
   * - Keeps
     - ``IRQ_ENABLE`` and the ``hclk`` side
     - all core state and traffic, counters included
   * - Its own ports
     - Every core output is at its reset value (valid, ready, squash and
       resume low) within 4 ``clk`` edges of ``rst_n`` falling. The first
       transfer is accepted at the fourth ``clk`` edge after ``rst_n``
       rises, or later.
     - ``hreadyout`` rises within 3 ``hclk`` edges of ``hresetn`` falling.
       After ``hresetn`` rises, any register access gets ERROR at ``hclk``
       edges 1 and 2, ERROR or OKAY with correct data at edge 3, and OKAY
       from edge 4.
   * - The other side
     - The ``hclk`` registers answer OKAY throughout. A core register access
       gets ERROR from the first ``hclk`` edge that sees the core reset
       until the handshake is idle. After ``rst_n`` rises it gets ERROR at
       ``hclk`` edges 1 and 2, ERROR or OKAY with correct data at edge 3,
       and OKAY from edge 4.
     - The core runs on. A core write that was already requested may still
       take effect within 4 ``clk`` cycles after ``hresetn`` falls.

A read that a core reset cuts short ends with ERROR, or with OKAY and the
whole, correct data if the acknowledge had already been given, and never
with partial data. Both resets together clear everything.

In the layouts of release 1.1 one weakness stays. An AHB reset that begins
after the address phase of a core register write and before its data phase
can let that write take effect with the ``hwdata`` that the bus carries
during the reset, because the slave sees the reset only through its
synchronizer. Software on those layouts that resets the bus in the middle
of a core register write must write that register again. The ECO levels of
release 1.2 fix it (the interface document, Interface of the speculation
and rollback unit, section AHB reset inside a core register write), and
the design review lists it as case C3. Masters must drive IDLE from the
moment ``hresetn`` falls, as AHB-Lite requires.

Scan
----

The block is full scan with 16 chains, stitched after global placement,
each chain taking a band of the die. Chains 0 to 14 hold the ``clk`` flops
and chain 15 holds the ``hclk`` flops alone, so no chain crosses clocks, and
no chain ends on a synchronizer's first stage. All scan ports are on the west
edge. The flow's chain list (``scan_chains.txt`` in the flow's build) gives
each chain's flops in shift order.

.. include:: integration_tables.rst
   :start-after: .. begin-scan
   :end-before: .. end-scan

In shift mode ``scan_en`` is high and both clocks run at 10 ns, ``clk``
shifting chains 0 to 14 and ``hclk`` chain 15. ``scan_en`` is a mode pin
that the tester holds for the whole of a mode, and each mode's SDC holds it
at its value. It also keeps both resets inactive, as above.

Each flop's ``QN`` drives the next flop's ``SI``, so every stage inverts. A
bit shifted in reaches ``scan_out`` after as many shifts as its chain has
flops, inverted when that number is odd. The chains of 679 and 81 flops
therefore invert and the chains of 680 do not. The flop at position ``j``
(0 next to ``scan_in``) holds the bit inverted ``j`` times. The scan shift
simulation of the routed netlist (``make scan-sim``) shifts a walking one,
a random segment and a walking zero through every chain and checks every
flop and every ``scan_out`` bit. All 16 chains passed in run
``signoff-closure``.

``rbu10`` has the same 16 chains on the same ports. Chains 0 to 14 hold
813 or 814 ``clk`` flops each and chain 15 the 81 ``hclk`` flops, so chains
0, 5, 10 and 15 invert and the others do not. All 16 chains passed the scan
shift simulation of ``rbu10``'s routed netlist in run ``signoff-rbu10``.

.. include:: integration_tables_rbu10.rst
   :start-after: .. begin-scan
   :end-before: .. end-scan

``rbu_shift.sdc`` times shift mode. Both clocks are at 10 ns with the
uncertainty (21 ps setup, 8 ps hold) and derates of ``func``. Every port's
external delay is 50% of the period from the same reference pins, with a
minimum of 0, and the bounds between the clocks and on the reset pins are
10 ns. Sign-off reads +4.52 ns of setup at SS and +7.4 ps of hold at FF in
shift mode (the same ``hwdata[8]`` path as in ``func``). Shift mode has no
timing model, so the chip times it flat with the netlist, the parasitics
and ``rbu_shift.sdc``.

Supply feed
-----------

The static drop was judged with each rail fed on the block's M9 straps
under 16 um bump pads at a 40 um pitch in both directions, the two rails
staggered by half a pitch. This array puts VDD on the outer rows and
columns of the bump sites over the core.

.. list-table:: Assumed bumps and drop, workload power at TT
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump centre (um)
     - Worst static drop
     - At
   * - VDD
     - 35 (7 columns by 5 rows)
     - (16.269, 10.855)
     - 12.0 mV, 1.72%
     - a cell at the south edge, (76.5, 5.1) um
   * - VSS
     - 24 (6 columns by 4 rows)
     - (36.269, 30.855)
     - 18.1 mV, 2.58%
     - the east prediction register file, (251.1, 17.2) um

The limit is 3% of the supply on each rail. Sign-off feeds each bump at
three points along each strap of its rail under the pad, and
``signoff/bumps.toml`` lists every point. A strap of each rail lies every
8 um, so an array at another offset still lands on its rail's straps. VSS
drops more because each VSS bump carries 1.46 times the current of a VDD
bump and no VSS column lies over the east resolve strip. The pitch and the
positions are planning values, and no other array was analysed, so a chip
bump plan that differs must be analysed again on the block's grid. In a
hierarchy the drop limit is shared between the levels, because their drops
add.

``rbu10`` has a feed of its own, laid out by its own IR stage on its wider
core with the same pads, pitch and stagger. The 14 by 9 bump sites over its
core give VDD the outer rows and the west column, and VSS the east column,
so the prediction register files at the east edge now lie under a VSS
column. Each VSS bump carries 1.25 times the current of a VDD bump.
``signoff/bumps_rbu10.toml`` lists every point.

.. list-table:: Assumed bumps and drop of ``rbu10``, workload power at TT, run ``signoff-rbu10``
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump centre (um)
     - Worst static drop
     - At
   * - VDD
     - 35 (7 columns by 5 rows)
     - (17.825, 18.550)
     - 14.7 mV, 2.10%
     - the bank 0 tag macro of lane 9, (289.1, 142.1) um
   * - VSS
     - 28 (7 columns by 4 rows)
     - (37.825, 38.550)
     - 15.3 mV, 2.19%
     - the low prediction register file, (274.2, 24.9) um

The worst VSS drop still sits at the low prediction register file,
although a VSS column now lies over it. The pitch and positions are
planning values here as well.

Power
-----

.. list-table:: Power by mode at TT (mW)
   :header-rows: 1

   * - Mode and activity
     - Total
     - Macros
     - Internal
     - Switching
     - Leakage
     - Run
   * - ``func``, workload activity (sign-off)
     - 338.5
     - 310.9
     - 166.8
     - 14.7
     - 5.0
     - ``signoff-closure``
   * - ``func``, clocks alone (estimate)
     - 183.5 (335.5)
     - 156.7 (308.7)
     - 171.9
     - 6.7
     - 4.9
     - ``views-release``
   * - ``shift`` at 10 ns, activity 0.5 (estimate)
     - 21.7 (173.7)
     - 15.9 (167.9)
     - 13.9
     - 2.8
     - 4.9
     - ``views-release``

The workload is the testbench's sustained run, 13.8 us of traffic at 8
records per cycle. Internal, switching and leakage power (186.5 mW in all)
are what the Liberty views give, the macros' own Liberty power included.
Sign-off's macro column adds the specification's estimate of 4 mW for each
of the 38 macros to their Liberty power, so its total is 186.5 mW plus
152.0 mW. The activity comes from a simulation without cell delays, so
glitch power is left out.

The two estimates come from ``make power-modes``, which runs the router's
power report on the final layout and its extraction at TT with one activity
on every net but the clocks. ``func`` with an activity of 0 is the block
idle with its clocks running. ``shift`` toggles every net every other cycle
of the 10 ns shift clock, which bounds a random scan load. The macros take
only their Liberty power there, and the figures in brackets add the same
152.0 mW as sign-off does. The report takes every clock gate as open, so
the idle figure lies above the workload's logic power.

.. list-table:: Power of ``rbu10`` by mode at TT (mW)
   :header-rows: 1

   * - Mode and activity
     - Total
     - Macros
     - Internal
     - Switching
     - Leakage
     - Run
   * - ``func``, workload activity (sign-off)
     - 412.1
     - 375.2
     - 200.4
     - 21.7
     - 6.0
     - ``signoff-rbu10``
   * - ``func``, clocks alone (estimate)
     - 220.5 (404.5)
     - 188.1 (372.1)
     - 206.5
     - 8.0
     - 6.0
     - ``signoff-rbu10`` layout
   * - ``shift`` at 10 ns, activity 0.5 (estimate)
     - 26.7 (210.7)
     - 19.2 (203.2)
     - 16.8
     - 3.9
     - 6.0
     - ``signoff-rbu10`` layout

The workload is the same 13.8 us of traffic at 10 records per cycle.
Internal, switching and leakage power come to 228.1 mW, and sign-off adds
4 mW for each of the 46 macros, 184.0 mW. The two estimates are ``make
power-modes LEVEL=rbu10`` on the layout of run ``signoff-rbu10``, rebuilt
from a clean clone of commit ``5bcc028``, whose final timing report and
endpoints were equal to the run's. The figures in brackets add the same
184.0 mW.

Estimates
---------

The SRAM views are abstract and have a typical view only. These figures
rest on them and are estimates:

- every path into or out of an SRAM, and every arc of the timing models
  through one, timed on the typical view with a 10% derate at every corner,
- the macros' clock pin latency in the skew figures,
- the macros' hold requirement of 50 ps at every corner,
- power and static drop, in which each macro takes its Liberty power at the
  workload's activity (about 4.0 mW for an SRAM and 7.7 mW for a register
  file) plus 4 mW, so that the macros count 310.9 mW against the 152 mW
  that the specification plans (375.2 mW against 184 mW for the 46
  macros of ``rbu10``).

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final layout
of the flow (``build/flow/final.odb`` with its DEF and merged GDS). Each
view is written by ``flow/views.tcl`` in a session of its own, and the
target ends with ``scripts/check_views.py``, which checks that the views
agree with each other.

Seven files are committed in ``views/``. Sign-off's ``rebuilt`` check holds
each of them equal to the file that ``make views`` rebuilds, with the
Liberty figures within 1%. The GDS, the netlist and the parasitics are not
committed, because the project commits no layout, netlist or parasitics.
They are products of the routed database, and they are large (92 MB of GDS
and 88 MB of SPEF for each corner in run ``signoff-closure``). The chip
takes them from a build of the released commit (``make flow-final flow-gds
views``).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
     - In ``views/``
     - How it is made
   * - Abstract
     - ``rbu.lef``
     - chip floorplan and routing
     - yes
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Timing models
     - ``rbu_slow.lib``, ``rbu_typical.lib``, ``rbu_fast.lib``
     - chip timing at SS, TT and FF
     - yes
     - ``write_timing_model``, one session a corner with only that
       corner's libraries and parasitics loaded
   * - Constraints
     - ``rbu_func.sdc``, ``rbu_shift.sdc``
     - the block's sign-off constraints in each mode
     - yes
     - ``constraints/rbu.sdc`` read on the final layout with the mode set,
       then ``write_sdc``
   * - Pin order
     - ``rbu_pins.csv``
     - chip floorplan and pin planning
     - yes
     - the pin shapes of the final layout
   * - Layout
     - ``rbu.gds``
     - chip assembly
     - no
     - a copy of the flow's merged GDS (``make flow-gds``)
   * - Netlist
     - ``rbu.v``
     - chip netlist, LVS and gate-level simulation
     - no
     - ``write_verilog`` without taps and fillers, with the stitched scan
       ports
   * - Parasitics
     - ``rbu_slow.spef``, ``rbu_typical.spef``, ``rbu_fast.spef``
     - flat timing of the block inside the chip
     - no
     - the final layout's extraction, which every corner takes
   * - Clock latency
     - ``rbu_slow_latency.csv``, ``rbu_typical_latency.csv``,
       ``rbu_fast_latency.csv``
     - clock balancing of the neighbours
     - no
     - the reference pins' arrival and the registers' mean arrival, in the
       corner's session with the functional SDC

``rbu.sdc`` in the build folder is only the input of the timing models and
is not handed off.

``make views LEVEL=rbu10`` writes the same views under ``rbu10`` names into
``rbu10``'s own build folder, and the same seven files are committed in
``views/`` under those names, which sign-off's ``rebuilt`` check of
``rbu10`` holds equal to the rebuilt ones. Its timing models have 1,356
setup, 1,354 hold and 1,236 clock-to-output arcs, with the same 18 input
bits that drive nothing. In run ``signoff-rbu10`` every item of the views'
check passed and each of the four broken copies failed.

Timing models
~~~~~~~~~~~~~

The models are written with the functional constraints less the driving
cells (``make views-sdc``), because a driving cell would add the slow
library's port buffer to every arc. Each model is written in a session that
loads its own corner alone (``flow/views.tcl``), because with several
corners loaded the fast model would take the slow corner's delays and hide
hold misses at the top. The committed models show the three corners apart:
the first entry of ``resolve_squash``'s rising clock-to-output table reads
342.1 ps at SS, 248.9 ps at TT and 196.9 ps at FF in ``rbu`` and
``rbu_eco1``, and 349.6, 253.1 and 199.4 ps in ``rbu10`` (349.8, 253.3 and
199.5 ps in ``rbu10_eco1``). Each model has setup and hold checks at
the inputs, clock-to-output arcs at the outputs, and the least and greatest
insertion at ``clk`` and ``hclk``, in all 1,176 setup, 1,174 hold and 1,056
clock-to-output arcs. Some ports have fewer arcs:

- ``scan_en`` has none, because the functional mode holds it at 0.
- ``rst_n`` and ``hresetn`` have setup only, because the SDC removes their
  hold check.
- 18 input bits drive nothing in the netlist and have no arcs:
  ``haddr[1:0]``, ``hsize[2:0]``, ``htrans[0]`` and ``hwdata`` bits 7, 15,
  17 to 19 and 24 to 30.

The models leave out the bounds between ``clk`` and ``hclk``, which concern
only paths inside the block. The model sessions have ideal drivers at the
inputs, and their worst hold slack was +12.6 ps at SS, +6.0 ps at TT and
+2.6 ps at FF, below sign-off's +7.4 ps at FF because the inputs have no
drivers there. The models carry this as a hold requirement at each pin,
which the chip's driver and wire must meet.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rbu_func.sdc`` and ``rbu_shift.sdc`` are the sign-off SDC resolved for
each mode, read after the clock tree with the slow and fast corners loaded.
Port delays count from the reference pins, so the files need no script of
the block's. The driving cells stay, without the library name that
``write_sdc`` gives them, so that each file reads at any corner. Times are
in ps and capacitances in fF, as in the Liberty files.

The platform's extraction rules hold a single model, so the three SPEF
files carry the same wires (93.6 pF of wire capacitance) and only the cells
change between corners. Wire delay at FF is therefore that of nominal
wires, which is optimistic for hold.

Pin order file
~~~~~~~~~~~~~~

``rbu_pins.csv`` has one row for each signal pin after a header row. Lines
that begin with ``#`` are comments. Rows run by edge in the order north,
east, south and west, and along each edge from west to east or from south
to north.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - port bit, as in the netlist
   * - ``direction``
     - ``input`` or ``output``
   * - ``side``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``layer``
     - pin layer
   * - ``x_um``, ``y_um``
     - centre of the pin shape, from the die's lower left corner
   * - ``width_um``
     - extent of the shape along its edge

Consistency check
~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` prints a PASS or FAIL line for each item and
fails on any FAIL, or on a file that it cannot read:

- Every view is present and non-empty.
- Every port of the netlist is in the LEF, each Liberty file, each SPEF
  file, the pin order and each mode's SDC, with the same direction and bus
  width. The netlist has ``scan_en``, ``scan_in[15:0]`` and
  ``scan_out[15:0]``.
- The LEF's size equals the die of the final DEF. Each signal pin has one
  shape on M1 to M7, the supplies lie on M9, and M1 to M7 are blocked over
  the whole outline.
- Each pin order row matches its LEF shape in layer, centre, width and
  side, and the rows are in order.
- Each SDC holds ``scan_en`` at its mode's value, and the functional clocks
  have the periods of ``design.json``. Every port delay of each SDC has a
  reference pin.
- Each corner's latency file names every reference pin of the functional
  SDC, covers both clocks, and gives each reference pin within 10 ps of its
  clock's mean.
- Each Liberty file marks ``clk`` and ``hclk`` as clocks and has the arcs
  above, and no arcs at the inputs that drive nothing.
- At the first point of each table, every output's clock-to-output delay
  is lower at FF than at TT, and lower at TT than at SS.
- The GDS has the single top cell ``rbu``, within the die.

- Each released view begins with the header that names ``make views`` as
  its generator.

``make views-bad`` runs the check on four broken copies, a LEF without
``scan_in[3]``, a set with the slow and fast Liberty files swapped, a
functional SDC whose port delays count from the clock pins, and a pin order
without its header, and fails if any passes. In run ``signoff-closure``
every item passed and each of the first three copies failed. The header
and the fourth copy came with the released views, and passed and failed
as they should on the same layout in run ``views-release``.

Open points
~~~~~~~~~~~

- The GDS holds the SRAMs as empty black boxes with their LEF pins, so the
  chip's DRC and LVS do not see inside them.
- The wires of every corner are the nominal extraction, as above.
- The LEF has no antenna data.
- The timing models have not been compared with flat timing of the block
  inside a chip.
