Closure: timing correlation, macro clocks, static drop and lane range
=====================================================================

The layout of run ``signoff-review`` passed sign-off, but three of its
margins rested on the ECO rather than on the stages before it: the flow
read hold at FF about 2 ps better than sign-off, the macro clock pins were
brought into their window by the ECO's trim, and the VSS drop was half as
large again as the VDD drop with nothing to say why. This record covers the
causes and the fixes. Its figures come from run ``trial-closure`` (the flow
at commit ``dd0580d``, with sign-off's logic, layout and timing groups), and
the same layout was signed off in run ``signoff-closure``
(``runs/signoff_closure.rst``).

Timing correlation
------------------

We timed sign-off's 20 worst setup endpoints at SS and 20 worst hold
endpoints at FF in the flow's own session on the same layout. Two causes
were found.

- Extraction. The router's extraction of the routed database read 99.53 pF
  of wire capacitance where sign-off's read 93.01 pF (the median net 15%
  more), and gave the vias no resistance. Timed on sign-off's SPEF, the
  flow's session came within 0.32 ps on hold and 0.91 ps on setup. The
  routed stages are now extracted by OpenROAD from their DEF, with each cut
  layer given the platform's via resistance, and the SPEF is the same as
  sign-off's to the last net (``tools/README.rst`` has the detail).
- Port reference. The constraints count port budgets from the register
  nearest the mean clock arrival. The flow read them before the SPEF, so
  the register was chosen without wires, and a second read in the same
  session then chose another one: the ECO saw one input path at -5.6 ps
  where it stood at +4.5 ps. The flow now reads the SPEF before the
  constraints and again after them, as sign-off does.

.. list-table:: Flow against sign-off (flow minus sign-off, ps)
   :header-rows: 1

   * - Reading
     - Setup, 20 worst at SS
     - Hold, 20 worst at FF
   * - Before: router's extraction, layout of ``signoff-review``
     - -3.10 to +0.76
     - +0.48 to +2.15
   * - After: ``trial-closure``
     - -0.92 to -0.45, and one at -8.39
     - -0.01 to +0.03

The one setup endpoint outside 2 ps,
``g_lane[1].u_lane.u_log.restore_record[67]``, is read 8.4 ps worse by the
flow. On its path one net drives both ``A1`` and ``B1`` of an
``OA332x1_ASAP7_75t_SL``, and the router's timer gives that cell 67.2 ps
where sign-off's gives 59.5 ps with the same slew and load. This errs on
the safe side and was not fixed; ``make correlation`` lists it as a miss.
The ECO now keeps 2 ps of setup and 1 ps of hold at the routed database in
place of 3 ps of hold, which covers the gap over the other endpoints.

Macro clock balance
-------------------

The 40 macro clock pins must lie within 10 ps of the register mean. After
routing of ``signoff-review`` they lay up to 22.6 ps from it on sign-off's
extraction, and the first ECO round brought them in. Two faults in the clock tree stage were behind this.
The trim of the macro buffers settled on guesses that left pins 12 to 17 ps
off, and it read the fast corner with the early derate, while the clock
report reads both corners with the late one. The trim now ends with
measured choices for any pin off its aim (every size, with and without its
delay buffer, on its own tree net and the three nearest others), and reads
the fast corner as the report does. With the new extraction one clock
gate, driving its branch across the log field, broke the 60 ps slew limit
at TT (66.5 ps). A gate whose farthest load lies over 60 um away now moves
to the middle of its loads, which moved five gates.

.. list-table:: Macro clock pins from the register mean (ps), ``trial-closure``
   :header-rows: 1

   * - Stage
     - Wires
     - SS
     - FF
   * - After the tree
     - estimated
     - -3.6 to +7.0
     - -3.9 to +4.4
   * - After routing, before the ECO
     - extracted
     - -10.0 to +6.1
     - -8.5 to +8.3
   * - After the ECO
     - extracted
     - -5.3 to +8.0
     - -6.6 to +8.5

The clock report (``make measure``) now prints all three and judges the
tree's and the final reading against the window. After routing one pin
stood at -10.0 ps, so the first ECO round still trimmed its buffer, and the
second round trimmed another that the first round's hold buffers had moved
to 10.2 ps.
The estimate of the trunk and tap nets differs from their extraction by up
to 5 ps a level, more on the south side than on the north. That bias was
measured and not removed, and it is why the routed reading is wider than
the tree's. Skew after routing is 48.8 ps at SS against 33.3 ps estimated
at the tree, within the 60 ps limit.

Static drop and power
---------------------

The power grid is the same for both rails: the same straps on every layer,
the same vias and the same macro grids. The feed is not. The bump array of
the integration notes puts VDD on the outer rows and columns of the 13 by
9 sites over the core, which gives VDD 35 bumps and VSS 24, so each VSS bump
carries 1.46 times the current. The worst VSS point (18.1 mV, 2.58%) is the
east prediction register file, which lies under a VDD bump column and 11 to
19 um from the centre of the last VSS column. The worst VDD point (12.0 mV,
1.72%) is a cell at the south edge, about 20 um from the nearest VDD
bumps. The grid was therefore left
as it is. The maps are ``doc/ir_map.png``, drawn by ``scripts/ir_map.py``
from sign-off's voltage tables.

The workload power is 338.5 mW, of which 310.9 mW is in the 38 macros. Each
macro counts the power of its Liberty view at the workload's activity
(3.99 mW for each SRAM, 7.72 mW for each register file, whose read and
write clocks both toggle every cycle), and sign-off adds the 4 mW of the
specification's estimate on top. So the macros count about twice the
152 mW that the specification plans. The drop and the power rest on the
abstract SRAM views and are estimates; the specification and the
integration notes now say so.

Lane range
----------

The testbench and the reference model follow ``LANES``. At 6 and at 10
lanes the workload run sustains exactly one record per lane per cycle for
capture and restore, and the first rollback run passes (``make
bench-lanes``, in CI). Synthesis at both ends of the range is in
``runs/synth_lanes.rst``.

Worst paths
-----------

``runs/worst_paths.rst`` lists sign-off's five worst setup paths of each
mode at SS and five worst hold paths of each mode at FF and SS, generated
from sign-off's own reports. No macro arc is on any of them.

- Setup, ``func``: ``capture_valid[3]`` to lane 3's ``capture_ready``
  (+4.9 ps) arrives at 45% of the period by the north budget and crosses a
  weak repair buffer and three AND gates, into a register clocked 25 ps
  before the mean. The next four are the south and east inputs that fan out
  to 256 intake enables (``image_in_valid``, ``image_out_ready``) or feed
  the resolve port registers.
- Setup, ``shift``: AHB inputs at the 10 ns shift period, over 4.5 ns spare.
- Hold at FF: ``hwdata`` into the crossing's write-data register (+7.4 ps),
  whose input budget starts at 0, and scan shifts between neighbouring log
  entries (+7.9 ps).
- Hold at SS: scan shifts within a lane's log entries, 26 ps.

At a 10% faster clock (645 ps) 812 of 24,819 setup endpoints at SS would
fail. The register-to-register paths that bind first are a lane's log head
pointer into ``capture_ready`` (+29.8 ps) and the fault injection ahead of a
data macro's write data (+37.2 ps). We would first compute the log's full
flag a cycle ahead from the registered head and tail, so that
``capture_ready`` comes straight from a register, and then move the port
inputs with the widest fan-out (``capture_valid``, ``image_in_valid``,
``image_out_ready``) into a register at the edge before they spread.

Not run
-------

- No other bump array was analysed, so the claim that the feed alone
  makes VSS worse rests on the grid's symmetry and the bump counts.
- The bias of the trunk and tap estimates was measured on one layout only.
