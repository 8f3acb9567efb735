Integration notes
=================

These notes are for the cluster integration owner. The block is delivered as
GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and pin order, all
built by ``make`` from this repository.

Pin order
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
   * - North, west to east
     - lane 0 to lane 7, each lane's 180 pins within its own 36 um slice
       above its log column: ``capture_valid``, ``capture_ready``,
       ``capture_record``, ``restore_valid``, ``restore_ready``,
       ``restore_record``
   * - South, west to east
     - ``image_in_*``, then ``clk`` and ``rst_n`` at the centre, then
       ``image_out_*``
   * - East, south to north
     - ``resolve_*`` inputs, then outputs
   * - West, south to north
     - AHB-Lite ports, ``hclk``, ``hresetn``, ``irq``, then the scan ports

``make views`` writes the exact order, with each pin's layer and position,
to ``build/views/rbu_pins.csv``, which is part of the hand-off (see
Hand-off views).

Clock latency at the ports
--------------------------

Port delays in the block's SDC count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The hand-off SDC names one
register's clock pin for each clock (``-reference_pin``), the one nearest the
mean at both corners, so chip-level timing computes the latency at every
corner from the block's own parasitics. A neighbour that is balanced to the
``clk`` pin instead would see the block's outputs late by that latency and
its inputs early. The chip's tree must therefore deliver the clock to the
neighbours' port registers with the block's mean register latency, and
chip-level timing checks it with the hand-off SDC.

``make views`` writes the latency of each corner to
``build/views/rbu_CORNER_latency.csv``. On the final layout of run
``signoff-final`` it was:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 257.8
     - 189.6
     - 151.1
   * - ``hclk``
     - 54.8
     - 40.2
     - 31.9

The reference pins lie within 0.3 ps of these means. The sign-off's own
figure for ``clk`` at SS, on its own extraction, is 256.6 ps. With the same budgets
counted from the clock pins at zero latency (``make port-reference``), every
side of the block fails at SS by 131 to 199 ps, for example setup at
``resolve_commit_step`` by 194.8 ps and hold at ``resolve_value`` by 192.7 ps,
where the hand-off SDC gives +60.0 ps and +47.6 ps.

Power feed
----------

The static drop was judged with each rail fed on the block's M9 straps under
16 um bump pads at a 40 um pitch, the two rails staggered by half a pitch in
both directions. The first VDD bump is centred at (16.269, 10.855) um and
the first VSS bump at (36.269, 30.855) um; ``signoff/bumps.toml`` lists every
feed point. The M9 mesh has a strap of each rail every 8 um, so a bump array
at another offset still lands on its rail's straps. The bump pitch is a
planning value: a coarser pitch raises the drop above the 3% limit, first
at the east prediction register files. The assumed array gives VDD 35 bumps
and VSS 24, and no VSS column over the east resolve strip, which is why VSS
drops more. No other array was analysed. In a
hierarchy the drop limit is shared between the levels, because their drops
add.

Estimates
---------

The SRAM views are abstract and have a typical view only. These figures
rest on them and are estimates:

- every path into or out of an SRAM, taken with a 10% derate,
- the macros' clock pin latency used in the skew figures,
- power and static drop, in which each macro takes its Liberty view's
  power at the workload's activity plus 4 mW, about 8 mW for an SRAM and
  12 mW for a register file, some twice the 4 mW that the specification
  plans for each macro,
- the macros' hold requirement of 50 ps at every corner.

Hand-off views
--------------

``make views`` writes the views that chip integration takes into
``build/views/``. Every view comes from the final layout of the flow
(``build/flow/final.odb`` with its DEF and merged GDS). Each is written by
``flow/views.tcl`` in a session of its own, with OpenROAD commands run
through the router, and the target ends with ``scripts/check_views.py``,
which checks that the views agree with each other.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
     - How it is made
   * - Layout
     - ``rbu.gds``
     - chip assembly
     - a copy of the flow's merged GDS (``make flow-gds``)
   * - Abstract
     - ``rbu.lef``
     - chip floorplan and routing
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Timing models
     - ``rbu_slow.lib``, ``rbu_fast.lib``, ``rbu_typical.lib``
     - chip timing at SS, FF and TT
     - ``write_timing_model``, one session a corner with only that
       corner's libraries and parasitics loaded
   * - Netlist
     - ``rbu.v``
     - chip netlist, LVS and gate-level simulation
     - ``write_verilog`` without taps and fillers, with the stitched scan
       ports
   * - Parasitics
     - ``rbu_slow.spef``, ``rbu_fast.spef``, ``rbu_typical.spef``
     - flat timing of the block inside the chip
     - ``extract_parasitics`` in the corner's session, as the flow's final
       stage runs it
   * - Constraints
     - ``rbu_func.sdc``, ``rbu_shift.sdc``
     - the block's sign-off constraints in each mode
     - ``constraints/rbu.sdc`` read on the final layout with the mode set,
       then ``write_sdc``
   * - Clock latency
     - ``rbu_slow_latency.csv``, ``rbu_fast_latency.csv``,
       ``rbu_typical_latency.csv``
     - clock balancing of the neighbours
     - the reference pins' arrival and the registers' mean arrival, in the
       corner's session with the functional SDC
   * - Pin order
     - ``rbu_pins.csv``
     - chip floorplan and pin planning
     - the pin shapes of the final layout

``rbu.sdc`` in the same folder is only the input of the timing models and
is not handed off. The views follow the layout that they are made from,
which is not signed off yet.

Abstract
~~~~~~~~

The LEF outline is the die. Each signal pin has one shape, on M5 at the
north and south edges and on M4 at the east and west edges. VDD and VSS are
the grid's M9 straps. Every layer that the block uses, M1 to M9, is an
obstruction over the whole outline, so the chip routes no signal across the
block and joins its supplies on M9 only.

Timing models
~~~~~~~~~~~~~

The models are written with the functional mode's constraints less the
driving cells (``make views-sdc``), because a driving cell would add the
slow library's port buffer to every arc. Each model has setup and hold
checks at the inputs, clock-to-output arcs at the outputs, and the least
and greatest clock insertion at ``clk`` and ``hclk``. Some ports have fewer
arcs:

- ``scan_en`` has none, because the functional mode holds it at 0.
- ``rst_n`` and ``hresetn`` have setup only, because the SDC removes their
  hold check.
- 18 input bits drive nothing in the netlist and have no arcs:
  ``haddr[1:0]``, ``hsize[2:0]``, ``htrans[0]`` and ``hwdata`` bits 7, 15,
  17 to 19 and 24 to 30.

The model leaves out the bounds between ``clk`` and ``hclk``, which only
concern paths inside the block. Shift mode has no model. The chip times the
scan ports in shift mode from the netlist, the parasitics and
``rbu_shift.sdc``.

Note that the model sessions have ideal drivers at the inputs. In the run
below, the worst hold slack of the slow session was -12.0 ps, from
``scan_in[10]`` to its first flop. The model carries this as a hold
requirement at the pin, which the chip's driver and wire must meet.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rbu_func.sdc`` and ``rbu_shift.sdc`` are the sign-off SDC resolved for
each mode, read after the clock tree with the slow and fast corners loaded.
Port delays count from the clock pin of one register (``-reference_pin``),
the one nearest the mean clock arrival at both corners, so the files need no
script of the block's. The driving cells stay, without the library name
that ``write_sdc`` gives them, so that each file reads at any corner. Times
are in ps and capacitances in fF, as in the Liberty files.

The platform's extraction rules hold a single model, so the three SPEF
files carry the same wires. Only the cells change between corners. Wire
delay at FF is therefore that of nominal wires, which is optimistic for
hold.

Pin order
~~~~~~~~~

``rbu_pins.csv`` has one row for each signal pin. Rows run by side in the
order north, east, south, west, and along each side from west to east or
from south to north.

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
fails on any FAIL, or on a file that it can't read:

- Every view is present and non-empty.
- Every port of the netlist is in the LEF, each Liberty file, each SPEF
  file, the pin order and each mode's SDC, with the same direction and bus
  width. The netlist has ``scan_en``, ``scan_in[15:0]`` and
  ``scan_out[15:0]``.
- The LEF's size equals the die of the final DEF. Each signal pin has one
  shape on M1 to M7, the supplies lie on M9, and M1 to M7 are blocked over
  the whole outline.
- Each pin-order row matches its LEF shape in layer, centre, width and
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

``make views-bad`` runs the check on three broken copies, a LEF without
``scan_in[3]``, a set with the slow and fast Liberty files swapped, and a
functional SDC whose port delays count from the clock pins, and fails if any
passes.

We built the views with ``make views`` on the routed layout of commit
``0cdabd7``. Every check passed, and both broken copies failed. The latency
files and the third copy came later, on the layout of run ``signoff-final``
(run ``views-latency``), where every check passed and all three copies
failed.

.. list-table::
   :header-rows: 1

   * - Session
     - Run time
   * - abstract, netlist, pin order
     - 1 s each
   * - timing model and parasitics, each corner
     - 8 to 12 s
   * - constraints, each mode
     - 2 to 4 s
   * - check
     - 6 s

Estimates and open points
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every arc of the timing models that passes through an SRAM rests on the
  macros' typical-only Liberty with a 10% derate, at every corner.
- The GDS holds the SRAMs as empty black boxes with their LEF pins, so the
  chip's DRC and LVS don't see inside them.
- The wires of every corner are the nominal extraction, as above.
- The LEF has no antenna data, so a chip-level antenna check doesn't count
  the gate area behind the block's pins.
- The models have not been compared with flat timing of the block inside a
  chip. Where they differ, flat timing with the netlist and the SPEF files
  is the reference.
