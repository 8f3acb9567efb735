Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the block's edges and corners,
the clock and power plans, and the rollback protocol's own hazards. A second
review of the plan later added six cases. The plan's ten-lane configuration
was then read in the same way against the budgets and the sign-off rules,
with the eight-lane layout's scripts and run records at hand, and gave rows
D1 to D5. The plan of the functional ECO for case C3 was read against the
released RTL, constraints, crossing list, flow and bench, and gave rows E1
to E5. The plan of the derivative ``rbu_lp`` with gated macro clocks was
read against the released RTL, clock tree stage, settings, the macro and
clock gate Liberty views, the bench and the CI record, and gave rows P1 to
P5. The plan of the faster grade ``rbu_fast`` was read against the
requirements, the rest of the plan and ``rbu_lp``'s sign-off figures, and
gave rows F1 to F5. The plan to take the bench's timing from the clocks was
read against the specification's reset rule, ``rbu_fast``'s sources and the
bench's clock generation, and gave rows B1 to B5. The plan of the base
revision ``rbu_a0`` with spare cells and its metal revision ``rbu_a1`` was
read against the released RTL, the run records and sign-off's notes on
ECOs, and gave rows A1 to A5. Each finding that held is
listed
with its failing case, its severity, the fix now in the specification, and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A mismatch for step 40 arrives while beats 0 to 13 of image 40 are
       in slot 5. Slot 5 is chosen, beats 14 and 15 never come, and the
       replay sends two stale rows.
     - serious
     - A slot is a checkpoint only after its 16th beat. A mismatch during
       intake targets the newest complete checkpoint and frees the partial
       slot.
     - testbench run ``images`` (a mismatch at every beat of an image in flight)
   * - R2
     - With a toggle handshake a core reset alone clears the acknowledge
       while the ``hclk`` request stays set, so a phantom read is served
       and the next access ends early with stale data.
     - serious
     - Four-phase handshake whose ends are both cleared by either reset;
       ERROR until the handshake is idle after a reset; a core reset long
       enough for the ``hclk`` synchronizer.
     - testbench run ``reset`` (each reset and both in each cycle of a
       core-register read and write)
   * - R3
     - Lane 5 logs 512 records within one checkpoint interval, its ready
       falls, the next image cannot be sent, and the oldest checkpoint can
       never be freed.
     - serious
     - The cluster sends the next image before any lane holds 256 records
       past its newest mark. A breach is a protocol error.
     - testbench run ``logfull`` (fill and drain, and a breach)
   * - R4
     - With only "at most 64 unresolved", prediction 64 overwrites entry 0
       while step 0 is open, and value 0 is compared with prediction 64.
     - serious
     - A prediction for step S only while S is less than 64 steps after the
       commit step. A write to a valid entry is a protocol error.
     - testbench run ``window`` (the window edge and one write past it)
   * - R5
     - Checkpoints at 0 and 200, a mismatch for step 257 (tag 1): modulo
       256, checkpoint 0 looks newer and is chosen, undoing committed
       steps.
     - serious
     - Images at most 128 steps apart, and tags compared relative to the
       oldest live checkpoint, so the live span stays under 192.
     - testbench run ``window`` (tags wrapping at 128-step spacing)
   * - R6
     - The cluster writes a new prediction during a walk; it is accepted
       and then wiped by an invalidation at resume, and its step runs
       unchecked.
     - serious
     - Invalidate at squash; the cluster writes no prediction between
       squash and resume; values keep arriving and count as having no
       prediction.
     - testbench run ``rollback`` (values during a long walk, predictions after resume)
   * - R7
     - Value 14 mismatches (target 12), then value 10 mismatches during the
       walk and is dropped, so image 12 is replayed on a path built on the
       wrong prediction for step 10.
     - serious
     - Retarget to the newest complete checkpoint at or before the older
       step, with a second squash, walks continuing and the replay
       restarted.
     - testbench runs ``retarget`` and ``cases``
   * - R8
     - If no record may be accepted in the cycle of beat 0, a lane loses a
       cycle per checkpoint: 7.5 records per cycle at one checkpoint every
       16 cycles.
     - serious
     - Records of step X-1 may be accepted in the beat-0 cycle, and the
       mark is the log position after that cycle.
     - testbench runs ``workload`` (8 records per cycle) and ``images``
   * - R9
     - 152 mW of macros is 5.3 W/mm2 over the log field; with 50 um bumps
       per rail fed at points, the drop there is near 9%.
     - serious
     - Feeds on the M9 straps under 16 um pads at 40 um per rail, stated in
       the integration notes; M8 and M9 widened over the log field.
     - sign-off ``ir`` on the bump feed of ``signoff/bumps.toml``, run
       ``signoff-closure`` (VDD 1.72%, VSS 2.58% against 3%)
   * - R10
     - Macro clock pins 20 to 40 ps early leave the flops 20 ps of the 60 ps
       skew window, and fast-corner hold at the macros is still short.
     - serious
     - Macro pins within 10 ps of the flop mean; fast-corner hold at macro
       inputs closed with delay cells.
     - ``make measure``, run ``signoff-closure`` (skew 48.8 ps at SS, every
       macro pin within 10 ps after the tree and at the end; hold buffers
       4.41% of cell area)
   * - R11
     - The die centre lies on the log field, where no root buffer can
       stand.
     - minor
     - Root in the middle band near (145, 66), last trunk buffers for the
       north taps in the north band.
     - the floorplan check's ``clock root`` item on the final layout
       (``make check-final``, ``check-root-bad``); the root stands at
       (136.6, 55.9) um
   * - R12
     - The register files have read and write clocks, so the tree has 40
       macro clock pins, not 38.
     - minor
     - Scripts find clock pins by the Liberty clock attribute.
     - ``make measure``, which fails unless the tree reaches 40 macro
       clock pins (``measure-bad``)
   * - S1
     - Value 10 mismatches (target 0) and value 12 arrives during the
       rollback with no prediction. If commit waits for values 10 and 12
       again, it never moves and the logs fill.
     - serious
     - A value counts as received whatever its outcome, and received bits
       survive a squash; the cluster evaluates such steps again with the
       received values and writes no prediction for them.
     - testbench run ``cases`` (review case 1, the second value before, in
       and after the squash cycle); protocol models
   * - S2
     - Five beats of an image are in when squash comes. If the cluster
       sends the rest, they are taken as a new image; if it withdraws, the
       intake mixes two images.
     - serious
     - At squash ``image_in_ready`` falls even in mid-image, the beat count
       clears and the partial slot is freed; the next beat after resume is
       beat 0.
     - testbench run ``images`` (review case 2, the rest of the image offered
       through the rollback or withdrawn); protocol models
   * - S3
     - Image 8 completes in the cycle after the target (checkpoint 0) is
       chosen, commit has passed step 8, so checkpoint 0 is freed and no
       checkpoint is left.
     - serious
     - Completion is cancelled from the cycle that chooses a target, and no
       checkpoint is freed until resume.
     - testbench runs ``images`` (review case 3, the 16th beat in cycles 1,
       2 and 3) and ``cases``; protocol models
   * - S4
     - A prediction for step 20 accepted in the squash cycle is written
       after the invalidation and survives the rollback.
     - serious
     - Every prediction at or after the target accepted up to the squash
       cycle is discarded.
     - testbench run ``cases`` (review case 4, the prediction in each of
       cycles 1 to 4); protocol models
   * - S5
     - A core reset during an AHB read clears the data that the ``hclk``
       side is about to sample, and the read ends OKAY with torn data.
     - serious
     - The crossing's read-data register has no reset and loads only for a
       new request; a read cut short by the core reset ends with ERROR.
     - testbench run ``reset`` (review case 5, ``rst_n`` falling in 50 ps
       steps across a read of ``INJECT``); the crossing assertion of
       ``make bench``
   * - S6
     - Port budgets with no clock reference: 320 ps of insertion would eat
       the resolve outputs' 248 ps.
     - serious
     - Port delays count from the mean clock arrival at the registers; the
       integration notes give the latency that neighbours balance to.
     - sign-off timing with the port delays from the mean arrival; the views'
       latency check; run ``views-latency`` (from the clock pins every side
       fails by 131 to 199 ps at SS)
   * - C1
     - The macro clock pins come out of routing up to 22.6 ps from the
       register mean, and only the ECO's trim brings them into the 10 ps
       window; a change of the grid moved a pin out of it twice.
     - moderate
     - The clock tree stage ends the macro trim with measured choices and
       reads both corners as the clock report does; clock gates whose loads
       lie on both sides of the log field move to their middle.
     - clock report after the tree, after routing and after the ECO
       (``make measure``); ``runs/closure.rst``
   * - C2
     - A full log reopens three cycles after a free takes effect, and a
       beat 0 of a third image can delay the free to four cycles after its
       condition; the bench allowed five cycles after the condition and
       failed at some seeds.
     - moderate
     - The interface states the release: two cycles after the freeing
       takes effect, with ``capture_ready`` of a full log rising in the
       cycle after.
     - testbench run ``logfull`` (the exact cycle in the bench's own
       build); reference model tests
   * - C3
     - An AHB reset that begins between the address and data phases of a
       core register write lets the write take effect with the data that
       the bus carries in reset.
     - moderate
     - Fixed by the functional ECO ``eco1`` on the released layouts
       (``rbu_eco1``, ``rbu10_eco1``). The write data is stored once at the
       data edge, and the request rises no earlier than the third ``hclk``
       edge after it, only while the synchronized reset is low (rows E1 to
       E5). The layouts of release 1.1 keep the fault, which the interface
       states for them.
     - testbench run ``reset`` of each ECO level, which holds the
       interface's table at every cut point and fails on the released RTL
       (``runs/eco1.rst``)
   * - D1
     - There was one outline file, which ``make outline`` always rewrote.
       Built on it, ``rbu10`` gets the 272.6 um die with 10 columns of
       26.8 um, 1.7 um channels and about 77% utilization. Regenerated for
       ten lanes, it moves ``rbu`` off its locked die area and released LEF.
       The floorplan check matched lanes by an anchored ``g_lane[`` pattern
       that the prefix of a wrapper defeats, and the clock report expected
       40 macro clock pins.
     - serious
     - An outline file, layout settings and build folder for each level,
       chosen by ``LEVEL``. The checks find lanes from the lane ports at any
       hierarchy level, the macro count from synthesis and the macro clock
       pins from the layout by their Liberty clock attribute.
     - run ``signoff-rbu10``: the floorplan check
       (``make check-final LEVEL=rbu10``) read ``rbu10``'s outline and
       settings and passed its 21 items with 10 lanes in their slices; the
       clock report reached all 48 macro clock pins and
       ``measure-bad`` failed a table without one; run ``release-1.1``:
       ``rbu``'s ``goals`` and ``rebuilt`` passed after a ``rbu10`` build in
       the same clone
   * - D2
     - The feed file held points for the 268 um core. On the 291 um core the
       old VDD points fall between straps or on VSS straps, and the east
       30 um (the prediction files, the worst spot at eight lanes) has no
       feed. Rewriting the file for ten lanes breaks ``rbu``'s drop.
     - serious
     - A feed file for each level, generated by its own IR stage. ``rbu10``
       has 35 VDD and 28 VSS bumps at the same 40 um pitch, which the
       integration notes state.
     - the flow's IR stage on the first placed database
       (run ``route-rbu10-first``, VDD 1.34%, VSS 1.03% at 4 mW a macro);
       sign-off ``ir`` on ``rbu10``'s own feed in run ``signoff-rbu10``
       (VDD 2.10%, VSS 2.19% against 3%)
   * - D3
     - The only ten-lane bench overrode ``LANES`` on ``rbu``, which
       sign-off's bench rules forbid, and gate simulation of ``rbu10``'s
       netlist has no ``rbu`` to override.
     - serious
     - A define in ``rbu10``'s design file selects ``rbu10`` as the device
       under test with no parameter, and the bench's lane count is its own
       localparam.
     - run ``signoff-rbu10``: sign-off's ``lock``,
       ``design`` (no override of a design parameter) and ``bench`` passed
       with ``rbu10`` as the device under test and the workload at 10
       records per cycle, and ``gatesim`` passed every run on the
       synthesized and the final netlist
   * - D4
     - The first ten-lane layout, on an earlier flow (run
       ``route-10lanes``), left fast-corner hold at -3.8 ps with hold
       buffers at 6.99% of cell area against 7%. The buffer area grew 54%
       for 25% more lanes.
     - serious
     - A plan of 6% or less, with the log macros' clock pins early inside
       their window as the lever, read at the first routed run before the
       outline is fixed. The share came down through the shorter tree that
       the lane fences gave instead (C4), since early macro pins broke the
       skew limit.
     - area report and route check on ``rbu10``'s final
       layout (``make measure``, ``make check-route``): 5.55% in run
       ``route-rbu10-first``; 3.89% with hold +3.0 ps at FF (flow) in run
       ``signoff-rbu10``
   * - D5
     - CI took 21 minutes for ``rbu`` alone. A second synthesis, flow to
       routing, ECO, bench with coverage and mutants, scan simulation,
       early check and equivalence at 18% more cells add at least 10.
     - serious
     - The two levels' chains run side by side at pinned thread counts
       (``rbu`` at 8, ``rbu10`` at 6), and the ten-lane runs of the
       eight-lane bench give way to ``rbu10``'s own bench.
     - CI on a clean clone of commit ``82d17b9``, timed
       by step: 17 minutes in all with the two chains side by side, of which
       ``rbu10``'s chain took 16.6 minutes, and every step passed
   * - C4
     - At ten lanes the timing-driven placer put most of each lane's read
       pipeline (read data, tag and syndrome registers, restore buffer) in
       the taller middle band, across the log field from the lane's restore
       ports, so the pipeline's clock gates fed registers on both sides of
       the field. In run ``route-rbu10-first`` 10 clock-network pins at the
       far end of such nets were over the 60 ps slew limit at TT (64.4 ps at
       worst). With the read pipeline alone fenced, 791 of 880 capture port
       registers moved across the field, and the scan enable nets that
       followed them broke sign-off's slew limit at SS.
     - moderate
     - Each lane's capture unit, read data, tag and syndrome registers and
       their clock gates start in a fence along the bottom 12 um of the
       lane's north slice, removed after the incremental placement. The
       tree trim measures again any macro pin that later sizing moves, and
       the ECO moves a macro buffer that is still late to an earlier tree
       net.
     - clock report after the tree, after routing and
       after the ECO (``make measure LEVEL=rbu10``) and sign-off's
       ``electrical`` check, run ``signoff-rbu10``: worst clock slew 50.8 ps
       at TT, skew 58.6 ps at SS, every macro pin of the final layout within
       10 ps. After the tree 2 of 48 macro pins still lie up to +21.5 ps
       away, listed as an open item. The trials are in the run record
       (rbu10 closure: the ten-lane layout from its first route to
       sign-off)
   * - E1
     - The data edge of a core write comes 2,000 ps after its address edge.
       If the request were qualified by the ``hresetn`` pin, a fall 300 ps
       before the data edge could reach the request after the data edge on
       a layout that meets every timing limit, while the master's reset data
       reaches ``host_wdata`` in time, and ``INJECT`` would take it.
     - serious
     - ``host_wdata`` is stored once at the data edge with no reset on any
       bit. The request rises no earlier than the third ``hclk`` edge after
       it, and only while the synchronized reset is low, so every fall
       before the data edge has reached the synchronizer's output by then
       (the specification derives the third edge).
     - bench ``reset`` of both ECO levels: 140 points 100 ps apart across a
       write and 70 across a back-to-back pair, the reset's data driven from
       the fall, every point as the table allows; the same run on the
       released RTL fails at the points before the data edge
       (``make eco-bench-released``, ``runs/eco1.rst``)
   * - E2
     - With each stored data bit and the request qualified by the pin
       through separate gates, a fall can reach bit 31 before the data edge
       and the request after it, and a write of 0x8010_0305 over 0 leaves
       0x0010_0305.
     - serious
     - No data bit sees the reset (as E1).
     - the same run compares the whole word read back against the old and
       the written word; on a copy of the RTL that reloads bit 31 in the
       wait, 30 points read the torn word 0x0051554a
   * - E3
     - The only ASAP7 flop with an asynchronous reset has no scan twin and
       is barred in synthesis, and the synchronizer also serves the core
       reset, so an asynchronously asserted synchronizer cannot be built by
       the released flow.
     - serious
     - The synchronous fix of E1, which keeps the synchronizers, the
       crossing list and scan as released. The two new flops join chain 15
       right after ``host_request``.
     - sign-off ``crossings`` on both ECO layouts (9 of 9, the list as
       released); ``make check-final`` (chain 15 holds all 83 ``hclk``
       flops) and ``make scan-sim`` (16 of 16 chains shift) on both
       (run ``release-1.2``)
   * - E4
     - The released final layout has a filler in every gap, and removing
       fill would count as removed start cells.
     - serious
     - The ECO starts from the routed database before fill (8_4_eco), fills
       again at its end, and names the removed cells and added flops as
       exceptions.
     - sign-off ``frozen`` with ``placement`` and ``clock_tree`` kept, and
       goals of no start cell moved and the record's counts of added and
       removed cells (``rbu_eco1`` 70 and 25, ``rbu10_eco1`` 2,083 and 26)
   * - E5
     - The flow reads hold up to 1.15 ps above sign-off at ``rbu10``'s
       prediction register file inputs, so 6 ps at sign-off needs an ECO
       target near 7.2 ps; in the shared settings it would spend ``rbu``'s
       setup margin. CI gains each ECO level's chain.
     - serious
     - The ECO's targets are ``eco1`` settings only. ``rbu10_eco1`` repairs
       hold to 7.2 ps at FF with a 7.7 ps margin, ``rbu_eco1`` repairs no
       hold, and CI is timed by step with the ECO chains.
     - sign-off hold at FF of ``rbu10_eco1``: +9.1 ps at worst, on a path
       inside the block; ``rbu_eco1``'s setup +16.9 ps against +4.9 ps in
       release 1.1; CI on a clean clone of ``c0f868b`` in 30.3 minutes
       with both ECO chains (run ``ci-eco1``)
   * - P1
     - The released clock tree stage takes every macro clock pin off its
       net and gives it a buffer of its own on an ungated tree net. On
       ``rbu_lp``'s netlist the 40 gates would drive nothing, every macro
       would be clocked on every edge again, and the final netlist would
       differ from the RTL at 40 pins. The stage is an input of the
       released levels' layouts, so a variable cannot change it.
     - serious
     - ``rbu_lp`` has its own tree, global route and repair stages, chosen
       by the level. Its tree takes each gate's clock input, not the macro
       pin, off the clock, puts the gate beside its pin, and feeds the gate
       through a driver of its own from a gate tap beside the nearest
       register tap. The released stages stay byte-identical.
     - sign-off ``equiv`` of ``rbu_lp``'s final netlist with its RTL and
       ``make flow-eq``; the power by instance with the gated pins
       (``make macro-power``, run ``signoff-lp``); the final layouts of
       ``rbu`` and ``rbu10`` byte-equal to release 1.2's (run
       ``release-1.3``)
   * - P2
     - An ICGx1 into a 25 fF macro clock pin gives about 300 ps of slew at
       SS and 200 ps at TT, against sign-off's 60 ps at TT.
     - serious
     - The macro gates are a wrapper of their own on ICGx5, sized by the
       tree between ICGx4 and ICGx8DC by its slew reading and the trim.
     - sign-off ``clocks``; ``make measure``: macro pin slew 32.5 to 34.8
       ps at SS and 21.5 to 23.9 ps at TT on the first tree, 54.3 ps at SS
       and 36.9 ps at TT at worst on the final layout, every clock pin
       within 60 ps at TT (run ``route-lp-window``)
   * - P3
     - A strong gate's enable setup at SS is 50 to 92 ps, so a select must
       settle 105 to 130 ps ahead of the macro edge, not 55 ps, and the
       far bank's walk select crosses the log field.
     - serious
     - Budget 130 ps, read every select on the first tree, and register a
       select that does not fit a cycle early beside its gate. None needed
       it: the tree's setup repair sized the one log select path that
       missed.
     - the enable slacks at SS in ``runs/rbu_lp.rst``: -9.0 ps at worst on
       the first tree before repair, +48.7 ps after global routing; sign-off
       ``slack`` at SS and FF over every endpoint, the enables among them
   * - P4
     - A third full layout does not fit CI near 30 minutes as planned:
       about 680 s more, and 4 to 5 GB against the 15 GB free-space guard.
     - serious
     - ``rbu_lp``'s chain runs after ``rbu_eco1``'s at the same 8 threads,
       without coverage and mutants, which ``make signoff`` runs, and the
       guard grows to 20 GB.
     - ``.ci/run`` on a clean clone beside the lock, timed by step (run
       ``ci-lp``)
   * - P5
     - The bench prints no select counts and is locked, and sign-off's
       bench cannot look inside the design, so no test shows the saving by
       macro group.
     - lesser
     - The specification derives each group's duty from the records, image
       beats, values and predictions of the workload run, and ``make
       macro-power`` sums sign-off's power by instance by group beside it.
     - ``make macro-power`` on run ``signoff-lp``: every group's internal
       power within 2% of its gated figure; sign-off's workload power
       249.3 mW against the 270 mW goal
   * - F1
     - The plan's power estimate and goal for ``rbu_fast`` scaled the
       whole of ``rbu_lp``'s 249.3 mW by 709/625, fixed macro power
       included: 283 mW expected and a 306 mW goal, which would pass a
       closure that gave back most of ``rbu_lp``'s saving.
     - serious
     - Only the 97.3 mW above the fixed 152 mW scales: about 262 mW
       expected before closure's cost, and a goal of
       152 + 118 x 709/625 = 286 mW in ``signoff/rbu_fast.toml``, with the
       workload's activity from the bench run at 625 ps.
     - sign-off ``goals``: 262.1 mW against 286 mW, and ``make
       macro-power``: each macro group within 2% of its derived figure, on
       ``rbu_fast``'s final layout (runs ``signoff-fast``, ``release-1.4``)
   * - F2
     - Both fixes the plan offered for the step compare fail: in front of
       the port register the east port leaves 218.75 ps less 21 ps, and
       beside its inputs one operand still crosses to the centre. The
       reason given for the cycle rule was wrong.
     - serious
     - Squash stays at 4 cycles. Should the compare miss, it is split over
       cycles 1 and 2 (offsets kept in registers beside the port register,
       the result carried to the sequencer a cycle later), with the cycle
       table and the pipeline model updated first. The compare never
       failed at 625 ps, so the split was not built.
     - the readings by class at placement and after the tree
       (``runs/rbu_fast.rst``); the bench's squash latency 4 at 625 ps;
       sign-off setup at SS over every endpoint
   * - F3
     - The plan let any CI step but the flow and the equivalence leave CI
       to meet 40 minutes, while every level keeps sign-off's ``lock``,
       ``design`` and ``bench``, the early check and the floorplan and
       scan check, against a 30-minute aim.
     - serious
     - Every item stays. ``rbu_lp``'s and ``rbu_fast``'s chains run as a
       third chain beside ``rbu``'s and ``rbu10``'s, and the free-space
       guard grows to 24 GB.
     - ``.ci/run`` on a clean clone beside the lock, timed by step: passes
       in 33.9 minutes, the ``rbu10`` chain binding at 1,972 s (run
       ``ci-fast``), then in 28.8 minutes with ``rbu10``'s coverage and
       mutants in ``rbu``'s chain (run ``ci-fast-2``)
   * - F4
     - With the 7 ps hold target and a flow reading 1.15 ps above
       sign-off, a path at 7.0 ps in the flow could read 5.85 ps at
       sign-off, under the 6 ps that flat timing needs.
     - lesser
     - The target stays at 7 ps, and the level's correlation check must
       show its gap within 1 ps, or the target grows by the gap.
     - ``make correlation`` on ``rbu_fast``'s final layout: hold within
       0.23 ps of sign-off over the 20 worst endpoints, so the target
       stays at 7 ps (run ``signoff-fast``)
   * - F5
     - ``image_in_valid``, ``restore_ready`` and ``image_out_ready`` come
       from pins driven in the cluster, so no register can be duplicated
       there.
     - lesser
     - A buffer tree from the pin and SLVT first, then the plan's
       fallbacks (the intake registered at the pins, two-entry output
       buffers behind the readies), each with its cost. Placement at
       625 ps met these paths, so no fallback was built.
     - sign-off setup at SS on these endpoints (the worst endpoint of the
       final layout, ``image_in_valid`` into the intake, at +6.1 ps); the
       bench's throughput and latencies at 625 ps
   * - B1
     - A phase move inside a reset of minimum length (four cycles of the
       slower clock, 8 ns) would stretch an ``hclk`` low phase and leave
       three ``hclk`` edges in it, so the reset would pass or fail for the
       bench's reason.
     - lesser
     - The bench stretches a low phase only while it waits to align an
       access, and fails a run that asks for a move with a reset low or an
       access on the bus, or whose clock applies a stretch in a reset.
     - runs ``reset`` at 625, 600 and 500 ps, which print each sweep's
       waits and moves and pass (run ``bench-clocks``)
   * - B2
     - The corrected status model had no route for a real difference in
       the released RTL: an exact window that failed at every level would
       have invited a wider window.
     - serious
     - A run first measured each status event's ``STATUS`` cycle and
       ``IRQ_STATUS`` and ``irq`` edges inside the design at every level.
       All equal the interface, so the interface stands and no ECO was
       needed. The model now sets bit 0 4, 5 or 6 cycles after each breach
       and the ECC bits 6 cycles after the log read that it computes from
       the walk's read rule, and run ``registers`` reads the set cycle and
       the cycle before exactly. No window was widened.
     - ``make status-latency`` at every level (run ``status-latency``);
       ``make bench-status-shifts``, where each of 16 one-cycle or one-edge
       shifts fails ``registers``
   * - B3
     - At 500 ps the clocks can share an edge, and on the 125 and 200 ps
       grids a phase move can put one on the other, where the RTL and the
       netlists may sample in a different order.
     - lesser
     - On a grid coarser than 4 ps the start phase and every stretch keep
       each ``hclk`` edge at least 10 ps from every ``clk`` edge, and the
       bench fails a run whose edge comes nearer.
     - runs ``reset`` and ``registers`` at 500, 600 and 625 ps print a
       nearest distance of 10 to 12 ps (run ``bench-clocks``); sign-off's
       ``gatesim`` of ``rbu_fast`` passes every run on both netlists
   * - B4
     - Whether the periods share a factor is the wrong test for a move: at
       667 ps they share none, yet the lag drifts 1 ps an edge and reaching
       a sixth can take 557 edges, past the bench's wait bound.
     - serious
     - The bench computes the lag step and grid from the periods and the
       most edges that reaching a sixth can take, and moves the phase
       where the grid is coarser than 4 ps or that exceeds 16 edges.
     - each run prints its clock plan; ``reset`` and ``registers`` pass at
       709, 667, 625, 600 and 500 ps on ``rbu``'s and ``eco1``'s RTL (run
       ``bench-clocks``)
   * - B5
     - Wider spans, reads in each window and phase waits lengthen every
       level's runs, which sign-off holds to 40 s for the twelve together
       and which coverage and mutants repeat many times.
     - lesser
     - Sweeps widen only where the clocks need it: the ``STATUS`` sweep
       grows by one offset for bits 1 and 2 on the ECO levels at 709 ps and
       by five at 625 ps, and moves add a few edges a point.
     - sign-off's ``bench`` at every level, and each level's run time
       before and after (run ``bench-clocks``); ``.ci/run`` timed by step:
       34.1 minutes (run ``ci-bench``), then 31.5 with ``rbu10``'s coverage
       and mutants in the derivatives' chain (run ``ci-bench-2``)
   * - A1
     - A withdrawal made by re-arming the lane with a null fault (a
       position of 72 or more) leaves the lane armed. If software arms that
       lane again in the cycle in which its next record completes the null
       fault, the lane loads the real fault while the register takes the
       completion and reads 0, so a live fault is hidden.
     - serious
     - A withdrawal clears the register at once and every lane's armed bit
       a cycle later through ``inject_withdraw``, so no lane stays armed.
       The specification says why the other design (the register ignoring
       a completion after an arming write) was not taken.
     - bench run ``ecc`` of ``rbu_a1``: a withdrawal in each cycle from
       ``S-5`` to ``S+3`` around the first record, and a new arm of the
       withdrawn lane in each cycle from ``S2-4`` to ``S2+3``, landing on
       exactly one record with ``armed`` at 1 until it does; it fails on
       ``rbu_a0``'s RTL (``make eco-bench-released``) and on four bench
       copies with one table boundary moved by a cycle; sign-off's
       ``bench`` and ``gatesim`` pass it (run ``signoff-a1``)
   * - A2
     - No spare flop was clocked by ``hclk``, so a fix on the bus side,
       like ``eco1``'s two ``hclk`` flops, would have to move a core flop to
       ``hclk``, which changes both trees and leaves an ``hclk`` flop in a
       core chain.
     - serious
     - The groups beside the AHB slave hold ``hclk`` spare flops on the
       ``hclk`` tree and in chain 15.
     - ``make spare-report``: 140 spare flops on ``clk`` and 6 on ``hclk``;
       the floorplan and scan check finds each in a chain of its own clock,
       chain 15 holding 89 ``hclk`` flops; the scan shift simulation passes
       all 16 chains (run ``a0-base``)
   * - A3
     - A rule that only spare cells change their connections rules out
       every functional fix, because the changed registers' D pins (or a
       cell in their cones) must move to a spare's output.
     - lesser
     - The input pins where the fix cuts in may change too, each listed in
       the ECO's record.
     - sign-off's ``frozen`` check with ``base_layers`` on ``rbu_a1``: no
       cell added, moved, removed or resized (run ``signoff-a1``); the
       record lists the 9 cut-in pins (the D pins of ``inject_armed`` and of
       the eight lanes' armed flops) and the two loads of ``REVISION`` bit
       0, and the patched base netlist is proved equal to the reference
   * - A4
     - The spare mix named a multiplexer, which none of the kit's cell
       libraries has, so a stage asking for one would place nothing.
     - lesser
     - AO22 with an inverter serves as the multiplexer.
     - ``make spare-report``: 73 AO22 and 146 inverters among the 14
       types, and the metal revision used 11 AO22 (run ``a0-base``,
       ``signoff-a1``)
   * - A5
     - The means named for the 10 ps macro clock window repeat trims that
       ``rbu_lp``'s record shows failing (taps from earlier tree nets
       within 60 and 80 um, ranked nets that broke the 60 ps clock slew),
       with fewer than three attempts.
     - lesser
     - The means is chosen from a reading of ``rbu_a0``'s first tree and
       differs from those, and three different attempts are made before
       the item may stay listed.
     - the clock report of ``rbu_a0``: the first attempt, a driver of its
       own for each gate on a line from a gate tap beside its register
       tap, put every pin within the window after the tree and on the
       final layout (runs ``route-a0-window`` and ``a0-base``), so the
       other two were not needed
