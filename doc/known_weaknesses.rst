Known weaknesses
================

This note lists the weaknesses that we know of in the released levels and
have not removed, with their figures and, where one exists, the record
that traces them. The open items of ``signoff/pending`` are in the README.

Released layouts
----------------

- Every layout of releases 1.0 to 1.6 keeps a fault that the layouts of
  this commit mend: ``resolve_commit_step`` stops at 190 steps past the
  oldest live checkpoint, not 191, when it waits there for a value, until a later
  freeing moves the base. The prediction window and ``COMMIT`` are then one
  step short. No data is lost and nothing hangs. Run ``cases`` of the
  locked bench fails on that RTL (case 9).
- In those layouts and in release 1.7's, ``PROTOCOL_ERRORS`` loses an image
  breach: while an unbroken run of resolve breaches lasts, a second image
  breach is not counted. ``make breach-count-bad`` shows it on that
  sequencer.
- ``rbu``, ``rbu10``, their ECO levels, ``rbu_lp`` and ``rbu_fast`` have no
  ``REVISION`` register, so software cannot tell a part with the mends
  from one of an earlier release of the same level.

Timing and extraction
---------------------

- The ECO stage of the levels kept as released read slews with the scan
  enable meant to be free after a reading that held it at 0 in the same
  session, so the case stayed on the port and the scan-enable tree's slews
  went unread. The flow now takes the case off for a free reading, which
  sign-off's 4 slew misses on ``rbu``'s new netlist showed to be needed
  (``runs/commit_hold.rst``).
- The clock tree and global route stages also read the two modes in one
  session. The ECO levels' own stages and ``rbu_lp``'s repair stages read
  once a session. ``rbu_lp``'s tree stage reads the functional constraints
  once, and its final timing report reads both modes in one session, for
  the report alone.
- With the scan enable free, the hold repair sees false setup failures
  from the enable (up to 762 ps on ``rbu``), which can steer where it pads.
- The SPEF of every corner carries the same wires, since the kit has one
  set of extraction rules. Hold at FF is read on nominal wires.

Clock tree
----------

- The clock-network slew is held to 60 ps at TT. At SS it reaches 69.1 ps
  on ``rbu`` (run ``signoff-breach-rbu``) and 74.6 ps on ``rbu_a0``.
- A clock gate that the tree builder moved over 40 um from its driver takes
  a nearer tree net only where that keeps its registers near the register
  mean. On ``rbu10`` lane 1's mark gate keeps a driver 43.0 um away
  (``runs/breach_count.rst``).
- The macro gates of ``rbu_lp``, ``rbu_fast`` and ``rbu_a0`` first hang on
  leaf tree nets, and the gate driver stage then takes them off again, so
  the tree stage builds a trim that it does not keep. Every gate keeps the
  size that the first trim gave it, ICGx8DC on all 40 at each level, and
  is not sized again with its driver.
- ``rbu_lp``'s hold repair at 7 ps took 5.16% of cell area in hold buffers
  against 7%, and ``rbu_fast``'s 5.22% (runs ``signoff-breach-lp`` and
  ``signoff-breach-fast``).

ECO levels
----------

- ``rbu10_eco1``'s hold repair added 1,620 cells and resized 27 on the new
  ``rbu10`` layout (5.01% of cell area in hold buffers against 7%), and its
  setup margin is +4.5 ps against ``rbu10``'s +6.7 ps.
- The ECO's run ``reset`` takes each point at whatever ``clk`` phase the
  one before left, cuts the back-to-back pair every 200 ps rather than
  100 ps, and leaves the bits that ``INJECT`` does not store unchecked.

Verification
------------

- Mutants survive. ``rbu10``'s default draw keeps one, a log write enable
  stuck at 1 (also on ``rbu10_eco1``), whose proofs on the whole design did
  not finish (90 minutes of PDR and 15 to 25 minutes of k-induction with
  auxiliary invariants). ``make log-proof`` proves on the log alone that a
  walk reads only records written since their last read, which makes the
  mutant harmless, but under rules of the log's environment that are not
  proved (walk targets and tail moves between the tail and the head, and
  no capture into a full log). ``make log-rules`` checks those rules in
  every run of ``rbu10``'s bench, where none broke (``runs/eco1.rst``).
- ``rbu10``'s draw of seed 2 keeps one mutant, the AHB reset setting
  ``releasing`` (``rbu_ahb.sv`` line 184). Like two AHB mutants of
  ``rbu``'s second draw, it is answered by a proof in ``make proofs`` that
  assumes the AHB-Lite rules and the minimum reset length, which sign-off
  does not read (``runs/ahb_mutants.rst``). No bench case tells it apart.
- Run ``registers`` reads ``STATUS`` in the set cycle of each status event
  and in the cycle before it, and ``IRQ_STATUS`` and ``irq`` at every
  ``hclk`` edge around the change (``runs/status_latency.rst``). A
  simulation has no setup window, so a synchronizer stage misses a change
  only where a ``clk`` and an ``hclk`` edge meet. The bench therefore
  expects the earlier figure of each window of the interface and takes the
  later one only where the two edges lie within 10 ps, which the runs at
  709 ps never met (run ``status-latency``). On the coarse grids of 625, 600
  and 500 ps the bench keeps the edges 10 ps apart, so the guard never
  applies there. The later figure, which a layout can give, is not
  checked.
- The status windows cover one breach of each path into the protocol-error
  bit. The other ignored predictions and values (with no slot live, for a
  received step, in a rollback) take the same path through the resolve
  compare and are only counted by run ``protocol``, not placed in a window.
  Two breaches that meet in one cycle, and ECC errors on more than one
  lane in one walk, are not placed in a window.
- The bench's freeing window (``FREE_MAX`` 4, ``FREE_GAP`` 4) describes an
  older rule. A freeing can take effect five cycles after its condition,
  and the bench's window passes those only because it counts the gap from
  the previous freeing's latest allowed cycle.
- The interface does not say that the previous image of the 128-step check
  is the target's image after a rollback, nor that an unmapped address in
  0x100 to 0x1FF goes through the core handshake (four wait states, and
  ERROR during a core reset).
- The assertion on the AHB read-data crossing, the exact log release cycle
  and the exact cycle of a status clear are checked only in ``make bench``
  (and CI), because sign-off's runs of the bench do not look inside the
  design.
- The twelve runs of ``make bench``, built without C++ optimization and
  with the checks inside the design, take up to about 37 s of CPU at
  ``rbu10_eco1`` (``runs/bench_clocks.rst``). Sign-off's own build runs
  the twelve in about 3 s.

Power and static drop
---------------------

- The macros count their Liberty power plus the 4 mW estimate, about twice
  the planned macro power.
- The VSS drop is larger than the VDD drop because the assumed bump array
  gives VSS fewer bumps than VDD.

Integration
-----------

- The timing models have not been compared with flat timing of the block
  inside a chip. ``rbu``'s and ``rbu_eco1``'s hold closes with 3.0 ps at
  sign-off, less than the 4 to 6 ps by which flat timing has read hold
  inside a block worse than the block alone. ``rbu10`` has +6.5 ps,
  ``rbu10_eco1`` +7.5 ps and ``rbu_a1`` +8.3 ps.

Faster speed grade
------------------

- At 625, 600 and 500 ps the bench reaches each window of an AHB sweep
  only by stretching ``hclk`` low phases. Those are slower cycles, which
  the design must take, but no run checks the AHB crossings with ``hclk``
  at exactly its period and a phase that the walk alone would not give.
- On the coarse grids the bench keeps every ``hclk`` edge at least 10 ps
  from every ``clk`` edge. At 709 and 667 ps the lag passes every
  picosecond, so edges meet and the RTL and netlist runs may sample them
  in a different order, as in every release before.
- The port delay cell trim reads its touched nets on estimates, which put
  hold up to 7 ps above the extraction in a trial; the stage after it
  repairs hold on the extraction, and on ``rbu_fast`` the final hold is
  +10.7 ps at FF in the flow and +10.4 ps at sign-off (run
  ``signoff-breach-fast``).
- The trim swaps delay cells to smaller ones of the same list while they
  are set dont_use outside the hold repairs, which the router reports as a
  warning for each swap.
- The routed setup rounds judge the macro pins on the extraction before
  their own changes, so the clock report on the final extraction can read
  them a little apart. On the final layouts of ``rbu_lp`` and ``rbu_fast``
  every pin lies within -8.2 to +7.1 ps of the register mean at every
  corner (runs ``signoff-breach-lp`` and ``signoff-breach-fast``).
- The global route congestion report lists 81 gcell edges over the
  adjusted capacity after ``rbu_fast``'s global routing (80 by one track,
  1 by two) and 112 after ``rbu_lp``'s (106 by one, 4 by two, 2 by
  three). Detailed routing is clean, but the
  margin is thinner.

Base revision and metal revision
--------------------------------

- The layouts of ``rbu_a0`` and ``rbu_a1`` with the mends are new masks,
  but ``REVISION`` reads 0xA0 and 0xA1 on them as on the layouts of
  releases 1.6 and 1.7, so software cannot tell from it which mends a part
  carries.

- The flow's tie repair gave the second load of ``REVISION`` bit 0 a
  tie-low of its own, so that bit stands on two tie cells in ``rbu_a0``
  where the specification plans one a bit. The metal revision moved both
  loads. A later revision of another bit must find every tie of that bit,
  as the mapping does by function, not by the wrapper's name.
- The metal revision's routing changed wires on every layer from M1 to M7
  and every via layer from V1 to V6, 13 masks for the revision's spares,
  because the router's incremental detailed route also moves the neighbours
  of the 48 nets that it routes again. A revision that must keep masks would hold
  the untouched nets as special wires and route the changed ones alone.
- Sign-off's ``frozen`` check gives ``cells_added`` as 1 on ``rbu_a1``
  while both DEFs hold the same components and ``base_layers`` passes. We
  have no explanation, so the configuration sets no goal on that figure.
- Sign-off's ``rtl`` check of ``rbu_a1`` rests 178 of its 35,262 compare
  points on random runs rather than a proof (run ``signoff-breach-a1``). ``equiv`` proves the final
  netlist equal to the synthesized patched RTL.
- Run ``ecc`` of ``rbu_a1`` places each withdrawal away from ``clk``
  edges, so no write is served one cycle late for a missed synchronizer
  stage, and no read can sample ``INJECT`` in the cycles between the
  serve cycle and the end of the write on the bus.
- The spare groups are locked in place, so each takes 6.7 um of a row that
  the placer could otherwise use. Their delay cell is an ``HB1xp67``, of a
  size that the flow bars outside hold repair.
- Every flow stage runs at the threads of the level's settings (8, and 6
  for ``rbu10``), which make's ``THREADS`` does not change. ``THREADS``
  reaches synthesis, equivalence and sign-off only, so a flow run beside
  others takes its 8 threads whatever the make command gives.

Not shown by any run
--------------------

The specification's Test plan lists these cases, and no run shows them:

- No counter is run to its 32-bit wrap.
- A status event that meets its clear in the same cycle is checked only in
  ``make bench``, because sign-off's bench keeps to the ports.
- The ECO's table has a row for an AHB reset that falls inside the first
  synchronizer stage's setup window, which zero-delay simulation cannot
  reach.
