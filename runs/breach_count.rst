breach-count: PROTOCOL_ERRORS and every level laid out again
===========================================================

``PROTOCOL_ERRORS`` lost an image breach. The sequencer carried one count
a cycle, and an image error that met a resolve breach waited in a one-bit
``image_pending``, which took in a second image error by OR. With an
unbroken run of resolve breaches from before the first image breach until
the cycle before the second one set its bit, one event stood for both. The
sequencer's event is now a count of up to two (``rtl/rbu_sequencer.sv``,
section PROTOCOL ERRORS), and the register block adds it to the counter
with every lane's breaches. Every level builds from these two files.

Bench
-----

The locked bench cannot drive this input, so ``make breach-count`` runs the
sequencer and the register block alone (``tests/breach/breach_count_tb.sv``,
seed 1). On the sequencer before the mend (``make breach-count-bad``):

.. code-block:: text

   BREACH FAIL cycle 403: PROTOCOL_ERRORS after two image errors 25 cycles apart in one run, expected 170 read 169
   BREACH FAIL cycle 910: PROTOCOL_ERRORS after two runs split by an image error, expected 544 read 543
   BREACH FAIL cycle 5022: PROTOCOL_ERRORS after random cycle 4000, expected 2440 read 2427
   BREACH FAIL 13 errors

With the mend every one of the 24 reads equals the count driven:

.. code-block:: text

   BREACH seed 1: 2258 resolve breaches and 209 image errors driven, 24 counter reads
   BREACH PASS

Seeds 0, 2, 7 and 12345 pass too, and each fails before the mend. The bench
ties the lanes' breaches and the mismatch input low, so a lane breach or a
mismatch with no checkpoint meeting an image breach is not driven, and the
counter is read only after the traffic has drained, so the cycle from which
a breach counts is not checked there. The locked bench's twelve runs pass
at ``rbu`` with the mend.

First layouts
-------------

Every level was laid out from the mended RTL with the flow as it stood.
The clock report and the stages found:

.. list-table::
   :header-rows: 1

   * - Level
     - Finding
   * - ``rbu``
     - every clock figure within its limit
   * - ``rbu10``
     - clock slew 64.1 ps at TT at lane 7's mark gate input; 1 macro pin
       at +10.1 ps
   * - ``rbu_a0``
     - clock slew 79.8 ps at TT at lane 2's syndrome gate input; 2 macro
       pins at -13.8 ps
   * - ``rbu_lp``
     - clock slew 67.8 ps at TT at lane 6's bank 1 data macro gate input;
       2 macro pins at +13.4 ps
   * - ``rbu_fast``
     - the port clock stage stopped on resizing the kept tap
       ``clock_tap_south_2``
   * - ``rbu_a1``
     - none on the first ``rbu_a0`` layout; on the one of the third rule
       below, the metal revision's record gave 2 misses, 323 ps of slew at
       ``spare_resolve_4_ao22/A2`` against 320 ps

Causes and fixes
----------------

- The tree builder moves a clock gate towards its registers and leaves its
  input on the net it first took. On ``rbu_a0`` lane 2's data and syndrome
  gates moved from y = 61 um to y = 150 and 160 um inside
  ``clock_tree_synthesis`` (a probe of the tree stage read their places
  before and after it), 126.5 and 114.2 um from their drivers. A gate
  whose input lies over 40 um from its driver now takes a nearer tree net
  (``flow/clock.tcl``, section GATE INPUTS). Four rules were tried for the
  choice of that net:

  .. list-table::
     :header-rows: 1

     * - Rule
       - ``rbu_a0``
       - ``rbu10``
     * - Driver within 10 ps of the old driver's arrival
       - skew 62.9 ps at SS
       - skew 63.0 ps, 4 macro pins at +15.6 ps
     * - Driver within 10 ps of the gate input's arrival
       - skew 70.3 ps
       - every clock figure within its limit
     * - Registers kept within 5 ps of their own mean
       - skew 69.4 ps
       - skew 60.6 ps, 5 macro pins at +15.9 ps
     * - Registers aimed at the register mean (kept)
       - skew 49.1 ps, slew 53.6 ps, window met
       - skew 75.5 ps

  The third rule showed why the first two failed on ``rbu_a0``: the
  builder's subtree behind lane 4's data gate put its 96 registers 38.7 ps
  after the register mean whatever the input, so keeping their arrival
  kept the skew. The kept rule moves them to +12.4 ps.

- ``rbu10``'s skew under the kept rule came from the routes, not the gates.
  A register of the seventh south tap read 249.6 ps after the tree and
  230.6 ps after detailed routing, and the taps' means spread over 31 ps
  at SS. The routed ECO now balances the taps again where the registers
  spread over 50 ps at SS, by size and a delay buffer, tried in place on
  the extraction (``flow/eco.tcl``, section TAPS): 77.2 ps before, 51.3 ps
  after, and 54.7 ps on the final layout. ``rbu``'s routed skew is 44.7 ps,
  so its ECO is unchanged and its layout equal to the one before the rule.
  The ECO's trial of another net for a macro buffer also stopped when it
  returned the pin to its kept net; it now lifts that net's guard.
- On ``rbu_lp`` the macro gate trim hung a gate 95 um from a tap whose
  global route read 67.5 ps at SS, under the 72 ps limit, and 80.4 ps
  after detailed routing, 67.8 ps at TT. Global routes now have a limit of
  58 ps at SS and detailed routes 70 ps (``lp/settings.tcl``). The new
  layout reads 51.0 ps at TT and 47.4 ps of skew.
- ``rbu_fast``'s port clock stage upsizes the driver of a slow gate input
  and stopped on a kept tap. It now leaves the trunk and the taps alone.
- ``rbu_a1``'s revision gave the far loads of the withdrawal flop's net to
  one spare buffer between loads west and east of the flop, which drove
  seven gates across the block. The far loads now take one spare buffer on
  each side, and the revision meets every target on its final extraction
  with 19 spares, 3 of them buffers.

``rbu``, ``rbu_eco1``, ``rbu_a0`` and ``rbu_a1`` were laid out before the
routed tap balance and the ECO's guard fix, and rebuilt from the floorplan
after them to final DEFs equal byte for byte. ``rbu10`` and ``rbu10_eco1``
were laid out with every change.

Sign-off
--------

``make signoff`` ran in the working build of ``f699164`` at each level's
thread count.

.. code-block:: text

   SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu_a0: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rbu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rbu_a1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rbu10: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rbu10_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (sign-off)
     - Skew SS / FF, slew TT (clock report)
     - Power
     - Flow against sign-off, largest gap setup / hold
   * - ``rbu``
     - +2.3 / +3.0 ps
     - 44.7 / 34.1, 57.4 ps
     - 338.2 mW
     - 1.32 / 0.06 ps
   * - ``rbu_eco1``
     - +3.3 / +3.0 ps
     - 44.7 / 34.1, 57.4 ps
     - 338.2 mW
     - 0.36 / 0.14 ps
   * - ``rbu_a0``
     - +21.2 / +8.7 ps
     - 49.1 / 32.6, 53.6 ps
     - 249.9 mW
     - 1.48 / 0.37 ps
   * - ``rbu_a1``
     - +21.2 / +8.3 ps
     - 48.7 / 32.2, 53.7 ps
     - 249.9 mW
     - 1.50 / 0.86 ps (open)
   * - ``rbu10``
     - +6.7 / +6.5 ps
     - 54.7 / 37.2, 52.3 ps
     - 412.0 mW
     - 2.32 / 0.71 ps (open; the setup gap is the flow reading below
       sign-off)
   * - ``rbu10_eco1``
     - +4.5 / +7.5 ps
     - 54.8 / 37.3, 52.3 ps
     - 412.1 mW
     - 0.38 / 0.71 ps (open)

Coverage is 100% of lines and branches at every level. The mutants are
caught 30 of 30 and 20 of 20, and 29 of 30 and 20 of 20 at ``rbu10`` with
its known survivor. The workload sustains 8 capture and 8 restore records
per cycle (10 at ``rbu10``) with a squash latency of 4 and a first restore
latency of 5 cycles. ``rbu10``'s first sign-off run was ended by the
machine's memory limit while three sign-offs and two layouts shared it; the
run that the table gives ran beside one other sign-off.

The flow reads hold at FF above sign-off by more than the 0.5 ps that the
comparison allows on ``rbu_a1`` (0.86 ps at the resolve port registers),
``rbu10`` (0.71 ps at the port registers and at the low prediction register
file's data input 16) and ``rbu10_eco1`` (0.71 ps at that input), so the
three stand in ``signoff/pending``. The port
registers' input delays count from the register that ``at_mean_arrival``
picks. A trial report that read one corner a session, as sign-off does,
gave 0.32 ps on ``rbu_a1`` but 0.62 ps on ``rbu_a0``, where the report of
both corners gives 0.37 ps, so the report was kept as it is.

Traced further in scratch sessions of the router on the final layouts (the
trial scripts are not in the tree), the gaps have two causes, and two
more readings left both:

- At ``rbu_a1``'s FF corner, ``g_lane[6].u_lane.u_log.g_entry[3].stored[20]``
  and ``g_lane[1].u_lane.u_log.syndrome_tag[20]`` both lie 0.003 ps from the
  mean arrival of 153.058 ps (141.57:164.54 and 141.22:164.89 ps, early to
  late). With one corner loaded the router's timer picks the first and
  sign-off the second, and a port's hold counts from the early arrival, so
  the flow reads ``port_step[0]`` 0.32 ps above sign-off.
- At ``rbu10``'s FF corner the path into the low prediction register file's
  data input 16 is equal in both timers up to the write clock's driver
  ``clock_macro_47`` (BUFx10, 25.2 fF with 95 fF of coupling to the macro's
  other pins). On the same SPEF, net for net, sign-off reads it at 28.6 ps
  and 22.1 ps of slew and the router at 27.9 and 20.9 ps.
- ``set_delay_calculator`` with each of sign-off's calculators
  (``dmp_ceff_elmore``, ``dmp_ceff_two_pole``, ``arnoldi``, ``prima``,
  ``ccs_ceff``) is taken by the router and leaves every delay of that path
  as it was. ``read_spef -coupling_reduction_factor 1.0`` and
  ``-keep_capacitive_coupling`` leave it too, so the router already
  grounds the coupling at full value, as sign-off does.

The three rows stay in ``signoff/pending`` with these causes.

``rbu_eco1``'s patch removes 24 cells from the new ``rbu`` layout (21
AO32, 2 inverters, 1 AND2) and adds 69 with its two flops, and sign-off's
``frozen`` reads 174 nets routed again. ``rbu10_eco1``'s removes 24 and
adds 71, and with its hold repair 1,620 cells are added, 27 resized and
3,355 nets routed again (5.01% of cell area in hold buffers). Their frozen
tables name the removed cells as the patch reports give them.
``rbu_a1``'s ``frozen`` reads no cell moved, removed or resized and 48
nets routed again. ``make signoff`` ran with ``--record`` at ``rbu10`` and
the ECO levels, and a run of the recorded checks alone renewed ``rbu``'s
and ``rbu_a0``'s rows of ``runs/signoff.csv``.

``rbu_lp`` and ``rbu_fast``
--------------------------

``rbu_lp`` and ``rbu_fast`` were laid out with the same flow. Both pass
the route check and the floorplan and scan check, and their clock reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_lp``
     - ``rbu_fast``
   * - Skew SS / FF
     - 47.4 / 36.1 ps
     - 55.4 / 37.9 ps
   * - Clock slew, TT
     - 51.0 ps
     - 62.7 ps
   * - Macro pins after the tree, SS
     - 4 outside, -14.2 ps
     - 17 outside, -37.1 ps
   * - Macro pins on the final layout, SS / TT / FF
     - 1 / 1 / 1 outside, +10.3 / -10.0 / -10.6 ps
     - 10 / 0 / 0 outside, +16.6 ps

``rbu_fast``'s tree differs from the earlier one only by one mark gate that
took a nearer net, and its macro window after the tree went from 5 to 17
pins outside. Sign-off was not run on these two layouts. Both keep their released views
and stand in ``signoff/pending`` with these figures.

A trial in scratch builds gave ``rbu_lp`` and ``rbu_fast`` the tree,
global route and routed setup stages of ``rbu_a0`` (each macro gate on a
driver of its own from a gate tap), with ``rbu_a0``'s gate driver settings
and nothing else changed. Their clock reports then find every figure within
its limit, and both pass the route check:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_lp``
     - with the gate drivers
     - ``rbu_fast``
     - with the gate drivers
   * - Skew SS / FF
     - 47.4 / 36.1 ps
     - 46.1 / 38.6 ps
     - 55.4 / 37.9 ps
     - 45.2 / 36.8 ps
   * - Clock slew, TT
     - 51.0 ps
     - 56.9 ps
     - 62.7 ps
     - 53.0 ps
   * - Macro pins after the tree, SS
     - -14.2 to +11.9 ps
     - -1.3 to +3.4 ps
     - -37.1 to +12.6 ps
     - -1.6 to +5.0 ps
   * - Macro pins on the final layout, SS / FF
     - -9.5 to +10.3 / -10.6 to +6.4 ps
     - -4.8 to +5.9 / -7.6 to +2.3 ps
     - -10.7 to +16.6 / -8.4 to +9.7 ps
     - -5.1 to +7.1 / -8.2 to +4.1 ps
   * - Routed setup SS / hold FF (flow)
     - +31.8 / +11.5 ps
     - +12.2 / +10.7 ps
     - +4.5 / +7.7 ps
     - +5.7 / +10.7 ps

The trial changes the clock structure of ``rbu_lp``, which the
specification describes, so it was first kept out of the tree.

Gate drivers in the tree
~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``126fe3f`` takes the trial into the tree: ``rbu_lp``, and with it
``rbu_fast`` and ``rbu_a0``, runs the gate driver stages and settings that
were ``rbu_a0``'s (``flow/cts_lp_drivers.tcl``,
``flow/clock_lp_drivers.tcl``, ``flow/global_route_lp.tcl``,
``flow/route_lp_setup.tcl``, section MACRO GATE DRIVERS of
``lp/settings.tcl``), and the stages that trimmed a gate on a leaf tree net
after routing go. The specification (section Gated macro clocks, Clock
tree) and the design review's row P1 describe the new structure.

In the working build of commit ``d546373`` every stage of the four levels
that read those files ran again at 8 threads: 405 s for ``rbu_lp`` and
464 s for ``rbu_fast`` side by side, then ``rbu_a0`` and ``rbu_a1``.
``rbu_lp``'s and ``rbu_fast``'s clock reports and route checks gave the
trial's figures above to the tenth of a picosecond. ``rbu_a0``'s and
``rbu_a1``'s seven views each came out byte-equal to the committed ones, so
their sign-off runs above stand for this tree. Sign-off ran on ``rbu_lp``
and ``rbu_fast`` side by side with ``--record`` (runs
``signoff-breach-lp`` and ``signoff-breach-fast``, 28.5 and 28.6 minutes
for the whole of ``make signoff``), with the level's views copied into
``views/`` first. A first start of both without the copied views was
stopped after a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_lp``
     - ``rbu_fast``
   * - SIGNOFF
     - PASS, 29 passed
     - PASS, 29 passed
   * - Setup / hold (sign-off)
     - +12.2 / +10.7 ps
     - +4.6 / +10.4 ps
   * - Skew SS / FF, slew TT (clock report)
     - 46.1 / 38.6, 56.9 ps
     - 45.2 / 36.8, 53.0 ps
   * - Macro pins on the final layout, every corner
     - -7.6 to +5.9 ps
     - -8.2 to +7.1 ps
   * - Power at the workload
     - 249.2 mW (goal 270)
     - 261.8 mW (goal 286)
   * - Hold buffers / SLVT
     - 5.16% / 4.13%
     - 5.22% / 6.74%
   * - Flow against sign-off, largest hold gap
     - 0.03 ps
     - 0.27 ps
   * - Coverage, mutants
     - 100% and 100%, 30 of 30 and 20 of 20
     - 100% and 100%, 30 of 30 and 20 of 20

In both runs ``make signoff`` failed one step of its own,
``integration-tables-check``, since the committed integration tables were
still those of releases 1.3 and 1.5; the tables were then written from the
same build and the check passes on them. Every macro gate stands at
ICGx8DC on both layouts, as on ``rbu_a0``. The global route congestion
report lists 112 gcell edges over the adjusted capacity on ``rbu_lp`` and
81 on ``rbu_fast``; detailed routing left no marker. ``rbu_lp``'s and
``rbu_fast``'s rebuilt, macro window and slew rows leave
``signoff/pending``.

CI
--

``.ci/run`` passed on a clean clone of the tree of commit ``9cd1934``
beside a copy of the lock, with an empty ``HOME`` (run ``ci-breach``), in
32.3 minutes. The sign-off of ``rbu10_eco1`` and a recording run of
``rbu_a0`` shared the machine for its first 12 minutes. ``make
breach-count`` and ``make breach-count-bad`` took 1 and 2 s at ``rbu``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps (s)
   * - ``rbu``, ``rbu_eco1``
     - 1,730
   * - ``rbu10``, ``rbu10_eco1``
     - 1,869
   * - ``rbu_lp``, ``rbu_fast``, then ``rbu10``'s coverage and mutants
     - 1,842
   * - ``rbu_a0``, ``rbu_a1``
     - 1,688

Run ``ci-drivers``: ``.ci/run`` passed on a clean clone of commit
``d546373`` beside a copy of the lock, with an empty ``HOME``, in 40.2
minutes. Scratch timing sessions of the router (the traces above) shared
the machine for its first 13 minutes. The final DEF and netlist of every
level in that clone equal those of the working build (``cmp``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps (s)
   * - ``rbu``, ``rbu_eco1``
     - 2,248
   * - ``rbu10``, ``rbu10_eco1``
     - 2,350
   * - ``rbu_lp``, ``rbu_fast``, then ``rbu10``'s coverage and mutants
     - 2,179
   * - ``rbu_a0``, ``rbu_a1``
     - 2,061

Not run
-------

- ``make release`` here; it ran as run ``release-1.8``
  (``runs/release_1_8.rst``).
- Sign-off on ``rbu_lp``'s and ``rbu_fast``'s layouts of commit
  ``9cd1934``, which hung the gates on leaf tree nets.
- The comparison of the new views with flat timing inside a chip.
