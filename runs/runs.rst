Runs
====

One row per run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold), functional mode; overflow and DRC count
are the router's own. Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``synth-lanes``
     - synthesis, 8 and 10 lanes
     - +21 (estimate)
     - 0
     -
     -
     -
     - 5,155 / 6,138
     - ``synth_lanes.rst``
   * - ``place-first``
     - placement, 8 lanes
     - +30.8
     - 0
     -
     - 0
     -
     - 6,410
     - ``place_first.rst``
   * - ``route-first``
     - detailed route, 8 lanes
     - +12.3
     - 0
     - +0.3
     - 0
     - 16
     - 7,139
     - ``route_first.rst``
   * - ``route-10lanes``
     - detailed route, 10 lanes
     - +21.0
     - 0
     - -3.8
     - 0
     - 0
     - 8,792
     - ``route_10lanes.rst``
   * - ``route-8lanes``
     - detailed route, 8 lanes
     - +9.0
     - 0
     - +4.2
     - 0
     - 0
     - 7,267
     - ``route_8lanes.rst``
   * - ``ci1``
     - detailed route, CI flow of ``981b6d7``
     - +6.0
     - 0
     - -1.9
     - 0
     - 0
     - 7,172
     - ``clock_eco.rst``
   * - ``signoff-first``
     - whole sign-off on ``ci1`` rebuilt at ``0cdabd7``
     - +3.6 (sign-off)
     - 0
     - -1.7 (sign-off)
     - 0
     - 0
     - 7,172
     - ``signoff_first.rst``
   * - ``clock-rebase``
     - detailed route and ECO, ``0fd0034`` with the clock fixes
     - +2.0 (+5.4 sign-off)
     - 0
     - +8.2 (+8.1 sign-off)
     - 0
     - 0
     -
     - ``clock_eco.rst``
   * - ``f7``
     - ECO, whole sign-off (``make signoff``)
     - +13.2 (+11.9 sign-off)
     - 0
     - +0.8 (-1.1 sign-off)
     - 0
     - 0
     - 7,350
     - ``layout_closure.rst``
   * - ``f8``
     - two ECO rounds, sign-off slack, clocks, electrical
     - +12.7
     - 0
     - +5.5 (sign-off passes)
     - 0
     - 0
     - 7,385
     - ``layout_closure.rst``
   * - ``signoff-final``
     - ``make signoff`` at ``9185fe6``, whole sign-off passes
     - +14.2 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 7,385
     - ``signoff_final.rst``
   * - ``review-bench``
     - testbench, review cases 1 to 5 and faults put back; coverage 100 / 100%,
       mutants 30 of 30 and 20 of 20 (second draw 29 and 18)
     -
     -
     -
     -
     -
     -
     - ``review_cases.rst``
   * - ``views-latency``
     - views of the ``signoff-final`` layout, port budgets from the clock pins
     - +60.0 (east outputs)
     - 0
     - +9.5 (ports)
     -
     -
     -
     - ``review_cases.rst``
   * - ``signoff-review``
     - ``make signoff`` on a clean clone of ``33af787``, whole sign-off passes
     - +14.2 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 7,385
     - ``review_cases.rst``
   * - ``ahb-mutants``
     - testbench case for an AHB reset across a core write, proofs of two
       AHB mutants; mutants 30 of 30 and 20 of 20 (second draw 29 and 19)
     -
     -
     -
     -
     -
     -
     - ``ahb_mutants.rst``
   * - ``synth-range``
     - synthesis at 6 and 10 lanes, for the record
     - +11 / +17 (estimate)
     - 0
     -
     -
     -
     - 23,484 / 33,882 with macros
     - ``synth_lanes.rst``
   * - ``trial-closure``
     - the flow with the new extraction and clock tree, sign-off's logic,
       layout and timing groups; flow against sign-off
     - +4.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 7,352
     - ``closure.rst``
   * - ``signoff-closure``
     - ``make signoff --record`` on a clean clone of ``9f7126c`` beside the
       lock, whole sign-off passes
     - +4.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 7,352
     - ``signoff_closure.rst``
   * - ``views-release``
     - the flow, ``make views``, ``views-bad`` and ``power-modes`` at
       ``f3f3ad0``, database identical to that of ``signoff-closure``; released
       views written, power of each mode estimated
     - +4.5 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 0
     - 7,352
     - ``doc/integration.rst``
   * - ``release-trial``
     - ``make release`` on a clean clone of ``f3f3ad0`` beside the lock,
       sign-off at its release bars passes with the released views rebuilt
     - +4.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 7,352
     - ``release_trial.rst``
   * - ``release-1.0``
     - ``make release`` on a clean clone of ``b30b3c9`` (tag ``v1.0``)
       beside the lock, sign-off at its release bars passes
     - +4.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 7,352
     - ``release_1_0.rst``
   * - ``route-rbu10-first``
     - the unchanged flow on ``rbu10``'s first synthesis and outline,
       through the ECO; sign-off's timing and layout groups pass, the clock
       report fails on slew and the macro window
     - +16.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 8,921
     - ``rbu10_closure.rst``
   * - ``trial-slew`` to ``trial-ports``
     - eleven trials of ``rbu10``'s floorplan and clock tree, each to the
       final layout or stopped at global route
     - +11.6 to +31.1 (flow)
     - 0
     - +1.1 to +7.3 (flow)
     - 0
     - 0
     -
     - ``rbu10_closure.rst``
   * - ``signoff-rbu10``
     - ``make signoff LEVEL=rbu10`` with ``--record`` at ``5bcc028``:
       SIGNOFF PASS; the integration tables and the flow against sign-off
       fail
     - +21.4 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 8,961
     - ``rbu10_closure.rst``
   * - ``ci-both``
     - ``.ci/run`` on a clean clone of ``82d17b9`` with an empty ``HOME``,
       both levels side by side: passes in 17 minutes
     -
     -
     -
     -
     -
     -
     - ``rbu10_closure.rst``
   * - ``release-1.1``
     - ``make release`` for ``rbu`` and for ``rbu10`` on a clean clone of
       ``b6ae994`` beside the lock, both at the release bars: SIGNOFF PASS
       for each; ``rbu`` equal to release 1.0
     - +4.9 / +21.4 (sign-off)
     - 0
     - +7.4 / +2.9 (sign-off)
     - 0
     - 0
     - 7,352 / 8,961
     - ``release_1_1.rst``
   * - ``eco1-first``
     - the first ECO of ``rbu`` to its final layout; the cones reach the
       ``hwdata`` ports without their buffers
     - +4.5 (flow)
     - 0
     - +2.3 (flow)
     - 0
     - 0
     -
     - ``eco1.rst``
   * - ``signoff-eco1-first``
     - sign-off of both first ECO layouts: ``parasitics`` fails on the new
       flops' nets (their names unescaped)
     -
     -
     -
     - 0
     - 0
     -
     - ``eco1.rst``
   * - ``signoff-eco1-second``
     - sign-off of ``rbu_eco1`` with no setup repair; stopped by the memory
       limit after timing, at +4.3 ps under release 1.1's +4.9 ps
     - +4.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 7,355
     - ``eco1.rst``
   * - ``eco-stage-trial``
     - the released ECO stage with one reading of the constraints a
       session, both levels from a clean clone: ``rbu10`` equal to release
       1.1, ``rbu`` not
     - +5.1 / equal (flow)
     - 0
     -
     - 0
     - 0
     -
     - ``eco1.rst``
   * - ``rbu10-trace``
     - an image output path and a resolve port path of ``rbu10`` traced
       stage by stage in the flow and in sign-off
     - +23.31 / +21.42
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``eco1-slews``
     - the ECO's reading of ``rbu10_eco1``'s database after the hold step
       and sign-off's ``electrical`` check of it: 2 slew violations each,
       the same pins
     -
     -
     -
     -
     - 0
     -
     - ``eco1.rst``
   * - ``ci-eco1``
     - ``.ci/run`` on a clean clone of ``c0f868b`` with an empty ``HOME``,
       the chains of ``rbu`` and ``rbu_eco1``, and of ``rbu10`` and
       ``rbu10_eco1``, side by side: passes in 30.3 minutes
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``signoff-rbu-eco1``
     - sign-off of ``rbu_eco1`` with ``--record`` at ``d3b4fc1``'s layout
       before the bench patch landed: 26 checks pass; ``bench``,
       ``coverage``, ``mutants`` and ``gatesim`` fail on the released
       bench's ``reset`` run, which times a core write as before the ECO
     - +16.9 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 7,355
     - ``eco1.rst``
   * - ``signoff-rbu10-eco1``
     - ``make signoff LEVEL=rbu10_eco1`` with ``--record`` at ``c0f868b``
       and the bench of ``3d8e943``: SIGNOFF PASS; the flow against
       sign-off open
     - +7.0 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 9,081
     - ``eco1.rst``
   * - ``early-eco1``
     - sign-off's early check of both ECO levels on their patched databases
       before repair: 5 checks pass each, SIGNOFF PARTIAL as for any early
       run
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``release-1.2``
     - ``make release`` for ``rbu_eco1`` and for ``rbu10_eco1`` on a clean
       clone of ``e165081`` beside the lock, both at the release bars:
       SIGNOFF PASS for each; ``frozen`` passes, and ``rbu`` and ``rbu10``
       equal release 1.1
     - +16.9 / +7.0 (sign-off)
     - 0
     - +7.9 / +9.1 (sign-off)
     - 0
     - 0
     - 7,355 / 9,081
     - ``release_1_2.rst``
   * - ``ci-final``
     - ``.ci/run`` on a clean clone of ``e2027d2`` with an empty ``HOME``,
       after release 1.2's record: passes in 28.4 minutes, the ``rbu10``
       chain 1,646 s
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - ``ci-head``
     - ``.ci/run`` on a clean clone of ``28e997d`` with an empty ``HOME``,
       no lock beside it: passes in 27.7 minutes
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``ci-full-disk``
     - ``.ci/run`` on a clean clone of ``28e997d`` beside a copy of the
       lock: fails after 21.7 minutes in ``rbu_eco1``'s final stage and
       ``rbu10_eco1``'s patched bench, the disk full
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``ci-disk``
     - ``.ci/run`` on a clean clone of ``ce3fce5`` beside a copy of the
       lock, with the disk cleared and the free-space check: passes in
       24.9 minutes, the ``rbu10`` chain 1,442 s
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``releasing-proof``
     - sign-off's ``mutants`` of ``rbu10`` with ``--seed 2``: one survivor,
       the AHB reset setting ``releasing``; proved equal at the AHB and
       register outputs at 8 and 10 lanes, a counterexample with resets of
       one edge
     -
     -
     -
     -
     -
     -
     - ``ahb_mutants.rst``
   * - ``log-write-proof``
     - ``make log-proof``: a walk reads only records written since their
       last read, proved on the log alone by k-induction (7 s) under the
       environment's rules; fails without the target rule, cover reached
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``log-rules``
     - ``make log-rules LEVEL=rbu10``: the proof's environment rules,
       bound into every lane's log, hold in all twelve bench runs; a limit
       one record short fails run ``logfull``
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``ci-log-rules``
     - ``.ci/run`` on a clean clone of ``a0825d4`` beside a copy of the
       lock, with the new proofs and the bench's log rules: passes in 28.0
       minutes, the ``rbu10`` chain 1,620 s
     -
     -
     -
     -
     -
     -
     - ``eco1.rst``
   * - ``bench-lp``
     - the 12 bench runs on ``rbu_lp``'s patched RTL: all pass, 8 records
       per cycle
     -
     -
     -
     -
     -
     -
     - ``rbu_lp.rst``
   * - ``route-lp-first``
     - ``rbu_lp``'s first tree, read before routing, and its first routed
       layout; six macro pins outside the window after the tree
     - +14.7
     - 0
     - +12.1
     - 82 congested tiles
     - 0
     - 7,516
     - ``rbu_lp.rst``
   * - ``signoff-lp-first``
     - sign-off on ``route-lp-first``: every check passes but ``record``,
       workload power 249.35 mW
     - +15.5 (sign-off)
     - 0
     - +12.1 (sign-off)
     -
     -
     -
     - ``rbu_lp.rst``
   * - ``route-lp-trim``
     - gate trim with ranked tree nets: one pin outside the window after
       the tree, three clock pins over 60 ps of slew at TT when routed
     - +11.6
     - 0
     - +10.1
     -
     - 0
     -
     - ``rbu_lp.rst``
   * - ``route-lp-window``
     - the trim under the slew limit, routed trims and two setup rounds:
       eight pins outside the window after the tree, one on the final
       layout (+12.4 ps), skew 43.0 ps
     - +11.9
     - 0
     - +11.8
     - 82 congested tiles
     - 0
     - 7,499
     - ``rbu_lp.rst``
   * - ``signoff-lp``
     - sign-off of ``route-lp-window`` with ``--record``: SIGNOFF PASS,
       workload power 249.3 mW
     - +12.8 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 7,499
     - ``rbu_lp.rst``
   * - ``release-1.3``
     - ``make release LEVEL=rbu_lp`` on a clean clone of ``60d7db3``:
       SIGNOFF PASS at the release bars; ``rbu`` and ``rbu10`` byte-equal
       to release 1.2
     - +12.8 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 7,499
     - ``release_1_3.rst``
   * - ``ci-lp``
     - ``.ci/run`` on a clean clone of ``f187c5a`` beside a copy of the
       lock: passes in 34.3 minutes, the ``rbu`` chain with ``rbu_lp``
       2,000 s
     -
     -
     -
     -
     -
     -
     - ``rbu_lp.rst``
   * - ``route-lp-move``
     - trial: the first routed setup round moves a late gate to an earlier
       tree net; the pin ends at +13.4 ps instead of +12.4 ps, dropped
     - +5.5
     - 0
     - +8.1
     -
     - 0
     -
     - ``rbu_lp.rst``
   * - ``bench-fast``
     - bench of ``rbu_fast`` at 625 ps: 10 of 12 runs pass; ``registers``
       and ``reset`` fail for the locked bench's timing
     -
     -
     -
     -
     -
     -
     - ``rbu_fast.rst``
   * - ``place-fast``
     - ``rbu_lp``'s sources synthesized and placed at 625 ps: 114
       endpoints under 0 before repair (-86.0), all met after it
     - +24.1
     - 0
     -
     -
     -
     - 6,909
     - ``rbu_fast.rst``
   * - ``route-fast-first``
     - first layout at 625 ps, detailed route
     - +0.2
     - 0
     - +10.2
     - 0
     - 0
     - 7,599
     - ``rbu_fast.rst``
   * - ``signoff-fast-first``
     - sign-off of the first layout: setup -1.6 at the resolve port, port
       skew 32.0 ps over 31.25, power 262.1 mW
     - -1.6 (sign-off)
     - -6.6
     - +10.0 (sign-off)
     -
     - 0
     - 7,599
     - ``rbu_fast.rst``
   * - ``route-fast-pads``
     - trial: port delay cells sized to the hold need, hold repaired on
       their extraction
     - +5.8
     - 0
     - +7.7
     -
     - 0
     -
     - ``rbu_fast.rst``
   * - ``route-fast-clock``
     - trial: with clock drivers upsized for the late registers and a slow
       gate input; latest register +28.8 ps, one macro pin at -11.1 ps at
       FF
     - +5.6
     - 0
     - +7.7
     -
     - 0
     -
     - ``rbu_fast.rst``
   * - ``route-fast-window``
     - trial: the trims' macro window at 7.5 ps; two pins at +20.6 ps,
       dropped
     - +0.8
     - 0
     - +8.6
     -
     - 0
     -
     - ``rbu_fast.rst``
   * - ``route-fast-retrim``
     - trial: the stage that upsizes the clock drivers trims the macro pins
       that they moved; lane 2's pin stays at -11.1 ps at FF, hold under
       the target, dropped
     - +3.4
     - 0
     - +6.6
     -
     - 0
     -
     - ``rbu_fast.rst``
   * - ``tree-fast-skew``
     - trial: the tree builder's skew bound at 12 ps; the same tree, stopped
     - -12.9 (global route)
     - -17.7
     - +7.7
     -
     -
     -
     - ``rbu_fast.rst``
   * - ``tree-fast-cluster``
     - trial: leaf clusters of 16; skew 60.3 ps and 84.1 ps of clock slew
       at TT, dropped
     - -18.4 (global route)
     - -82.9
     - +7.7
     -
     -
     -
     - ``rbu_fast.rst``
   * - ``signoff-fast``
     - sign-off of the final layout, recorded: every check passes but the
       views (then uncommitted) and the four left open by the bench
     - +6.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0
     - 7,595
     - ``rbu_fast.rst``
   * - ``ci-fast``
     - ``.ci/run`` on a clean clone of ``0654f7e`` beside a copy of the
       lock: passes in 33.9 minutes with three chains, the ``rbu10`` chain
       1,972 s
     -
     -
     -
     -
     -
     -
     - ``rbu_fast.rst``
   * - ``ci-fast-2``
     - ``.ci/run`` on a clean clone of ``f365db9`` beside a copy of the
       lock, with ``rbu10``'s coverage and mutants in ``rbu``'s chain:
       passes in 28.8 minutes
     -
     -
     -
     -
     -
     -
     - ``rbu_fast.rst``
   * - ``release-1.4``
     - ``make release LEVEL=rbu_fast`` on a clean clone of ``0654f7e``:
       sign-off fails at the release bars on the bench's four open items,
       every other check passes, power 262.1 mW against 286 mW; ``rbu``,
       ``rbu10`` and ``rbu_lp`` byte-equal to release 1.3
     - +6.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0
     - 7,595
     - ``release_1_4.rst``
   * - ``status-latency``
     - testbench, each status event's ``STATUS`` cycle and ``IRQ_STATUS``
       and ``irq`` edges against the interface at every level, all equal;
       16 shifted expectations of run ``registers`` fail as they must
     -
     -
     -
     -
     -
     -
     - ``status_latency.rst``
   * - ``bench-clocks``
     - testbench, runs ``reset`` and ``registers`` with the AHB timing from
       the clocks: pass at 709, 667, 625, 600 and 500 ps on ``rbu``'s and
       ``eco1``'s RTL; at 709 ps ``rbu``'s stimulus equals release 1.4's
     -
     -
     -
     -
     -
     -
     - ``bench_clocks.rst``
   * - ``fn-levels``
     - sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` with
       the repaired bench at ``rbu``, ``rbu10``, ``rbu_eco1``,
       ``rbu10_eco1`` and ``rbu_lp``: all pass
     -
     -
     -
     -
     -
     -
     - ``bench_clocks.rst``
   * - ``signoff-fast-3``
     - ``make signoff LEVEL=rbu_fast`` with the repaired bench, recorded:
       SIGNOFF PASS, 29 checks, power 262.1 mW against 286 mW
     - +6.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0
     - 7,595
     - ``bench_clocks.rst``
   * - ``ci-bench``
     - ``.ci/run`` on a clean clone of ``8f01aef`` beside a copy of the
       lock: passes in 34.1 minutes, ``rbu``'s chain 1,975 s of steps
     -
     -
     -
     -
     -
     -
     - ``bench_clocks.rst``
   * - ``ci-bench-2``
     - ``.ci/run`` on a clean clone of ``bec5594`` beside a copy of the
       lock, with ``rbu10``'s coverage and mutants in the derivatives'
       chain: passes in 31.5 minutes, that chain 1,824 s of steps
     -
     -
     -
     -
     -
     -
     - ``bench_clocks.rst``
   * - ``release-1.5``
     - ``make release LEVEL=rbu_fast`` on a clean clone of ``bec5594``:
       SIGNOFF PASS at the release bars, power 262.1 mW against 286 mW;
       ``rbu``, ``rbu10``, ``rbu_lp`` and ``rbu_fast`` byte-equal to
       release 1.4
     - +6.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0
     - 7,595
     - ``release_1_5.rst``
   * - ``a0-plain``
     - ``rbu_a0``'s first layout, ``rbu_lp``'s stages with the global
       placement stage of the released levels, no spare cells
     - +3.3
     - 0
     - +10.3
     -
     - 0
     -
     - ``rbu_a0.rst``
   * - ``signoff-a0-plain``
     - sign-off of ``a0-plain`` before the bench read ``REVISION``: 24
       checks pass, run ``registers`` fails on 0x00C, views and record not
       committed
     - +5.4 (sign-off)
     - 0
     - +10.3 (sign-off)
     -
     - 0
     - 7,480
     - ``rbu_a0.rst``
   * - ``a0-spares``
     - the spare stage: 73 groups, 132.0 um2 (1.97%), 146 spare flops in
       the chains; macro window and clock slew still missed
     - +17.8
     - 0
     - +12.1
     - 93 edges, free tracks
     - 0
     -
     - ``rbu_a0.rst``
   * - ``route-a0-first``
     - ``rbu_a0``'s first layout on ``rbu_lp``'s stages, without spare
       cells: 10 macro pins outside the window after the tree, 3 at the
       first routed setup round, skew 70.5 ps there
     - +6.4
     - 0
     - +10.3
     -
     - 0
     -
     - ``rbu_a0_clock.rst``
   * - ``route-a0-drivers``
     - gate taps and a driver per macro gate, one delay buffer a gate tap:
       every pin within the window after the tree and on the final layout,
       skew 53.5 ps
     - +22.7
     - 0
     - +10.3
     -
     - 0
     - 7,482
     - ``rbu_a0_clock.rst``
   * - ``route-a0-window``
     - as ``route-a0-drivers`` with up to two delay buffers a gate tap:
       pins from -7.4 to +5.6 ps on the final layout, skew 57.6 ps
     - +8.0
     - 0
     - +9.9
     -
     - 0
     - 7,486
     - ``rbu_a0_clock.rst``
   * - ``a0-base``
     - spare stage and gate drivers together: every macro pin within the
       window after the tree and on the final layout (-6.0 to +8.7 ps),
       clock slew 56.9 ps at TT, hold buffers 5.75%
     - +4.0
     - 0
     - +11.9
     -
     - 0
     - 7,627
     - ``rbu_a0.rst``
   * - ``signoff-a0``
     - ``make signoff LEVEL=rbu_a0`` with the record: SIGNOFF PASS,
       249.8 mW, coverage 100%, mutants 30 of 30 and 20 of 20; the
       integration tables were committed after it
     - +4.1 (sign-off)
     - 0
     - +11.9 (sign-off)
     -
     - 0
     - 7,627
     - ``rbu_a0.rst``
   * - ``a1-first``
     - ``make flow-final LEVEL=rbu_a1`` on ``rbu_a0``'s final layout with
       spares: 13 spare gates, a spare flop and a spare tie-high, the patch
       proved equal to the reference netlist; two spare buffers on the new
       flop's output; new paths +106.5 setup, +15.9 hold; no cell changed
     - +18.0
     - 0
     - +12.1
     -
     - 0
     -
     - ``rbu_a1.rst``
   * - ``fn-a1-frozen``
     - sign-off's ``frozen``, ``equiv`` and ``rtl`` on ``a1-first``: all
       pass, M8, M9, V7 and V8 unchanged
     -
     -
     -
     -
     -
     -
     - ``rbu_a1.rst``
   * - ``signoff-a1``
     - ``make signoff LEVEL=rbu_a1`` with the record: SIGNOFF PASS,
       ``frozen`` with no cell changed and 46 nets routed again, 249.8 mW,
       coverage 100%, mutants 30 of 30 and 20 of 20
     - +4.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     -
     - 0
     - 7,627
     - ``rbu_a1.rst``
   * - ``release-1.6``
     - ``make release LEVEL=rbu_a0`` and ``LEVEL=rbu_a1`` on a clean clone
       of ``2e2836b``: SIGNOFF PASS at the release bars for both, power
       249.8 mW against 270 mW; ``rbu``, ``rbu10``, ``rbu_lp`` and
       ``rbu_fast`` byte-equal to release 1.5
     - +4.1 / +4.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     -
     - 0
     - 7,627
     - ``release_1_6.rst``
   * - ``ci-a0``
     - ``.ci/run`` on a clean clone of ``87aa9d1`` beside a copy of the lock,
       with the fourth chain (``rbu_a0``, ``rbu_a1``): passes in 30.3
       minutes, the longest chain 1,754 s of steps
     -
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - ``commit-hold-bench``
     - bench of ``rbu``: run ``cases`` fails on the registered commit hold
       (case 9, commit step 2420 with base 2230) and passes with the hold
       at 191; all twelve runs pass
     -
     -
     -
     -
     -
     -
     - ``commit_hold.rst``
   * - ``commit-hold-flows``
     - detailed route and fill of all eight levels from the mended RTL,
       with the free slew reading and the kept input port nets; every route
       and floorplan check passes
     - +0.0 to +8.7
     - 0
     - +4.5 to +11.9
     - 0
     - 0
     - 7,407 (``rbu``)
     - ``commit_hold.rst``
   * - ``commit-hold-lp``
     - sign-off's ``slack`` and ``electrical`` alone on ``rbu_lp``'s new
       layout: setup -0.14 ps at ``resolve_valid``
     - -0.1 (sign-off)
     - -0.1
     - +10.3 (sign-off)
     -
     -
     -
     - ``commit_hold.rst``
   * - ``signoff-commit-rbu``
     - ``make signoff LEVEL=rbu`` with the record: SIGNOFF PASS, 338.4 mW,
       coverage 100%, mutants 30 of 30 and 20 of 20
     - +7.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 7,407
     - ``commit_hold.rst``
   * - ``signoff-commit-a0``
     - ``make signoff LEVEL=rbu_a0`` with the record: SIGNOFF PASS, 249.5 mW
       against 270 mW, 75 spare groups, coverage 100%, mutants 30 of 30 and
       20 of 20
     - +8.6 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 7,609
     - ``commit_hold.rst``
   * - ``signoff-commit-eco1``
     - ``make signoff LEVEL=rbu_eco1`` with the record on the new ``rbu``:
       SIGNOFF PASS, ``frozen`` 10 of 10 with 70 cells added, 26 removed and
       none moved, 338.4 mW, coverage 100%, mutants 30 of 30 and 20 of 20
     - +7.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 7,411
     - ``commit_hold.rst``
   * - ``signoff-commit-a1``
     - ``make signoff LEVEL=rbu_a1`` with the record on the new ``rbu_a0``:
       SIGNOFF PASS, ``frozen`` with no cell changed and 47 nets routed
       again, 249.5 mW, coverage 100%, mutants 30 of 30 and 20 of 20
     - +8.3 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 7,609
     - ``commit_hold.rst``
   * - ``ci-commit-hold``
     - ``.ci/run`` on a clean clone of ``6b85bb3`` beside a copy of the lock,
       with an empty ``HOME``: passes in 69.3 minutes beside ``rbu_a1``'s
       sign-off and ``rbu_a0``'s release run, so not timed alone; the
       longest chain 4,067 s of steps
     -
     -
     -
     -
     -
     -
     - ``commit_hold.rst``
   * - ``release-1.7``
     - ``make release`` of ``rbu_a0`` then ``rbu_a1``, and of ``rbu`` then
       ``rbu_eco1``, on a clean clone of ``0930373`` beside a copy of the
       lock: SIGNOFF PASS at the release bars at all four, ``record`` 20 of
       20 at each, and the committed views equal to the run's
     - +7.1 to +8.6 (sign-off)
     - 0
     - +7.8 to +11.9 (sign-off)
     -
     - 0
     -
     - ``release_1_7.rst``
   * - ``ci-1.7``
     - ``.ci/run`` on a clean clone of ``140fa33`` beside a copy of the lock,
       with an empty ``HOME``, alone on the machine: passes in 62.0 minutes,
       over the 30-minute aim, the longest chain 3,618 s of steps
     -
     -
     -
     -
     -
     -
     - ``release_1_7.rst``
   * - ``breach-count``
     - directed bench of the sequencer and register block, seed 1:
       ``PROTOCOL_ERRORS`` equals the 2,258 resolve and 209 image breaches
       driven; with a one-bit pending image error it reads short in 13 of
       24 reads
     -
     -
     -
     -
     -
     -
     - ``breach_count.rst``
   * - ``layout-breach-first``
     - every level laid out from the mended RTL with the flow as it stood:
       clock slew up to 79.8 ps at TT at moved gate inputs (``rbu10``,
       ``rbu_a0``, ``rbu_lp``), ``rbu_fast``'s port clock stage stopped on
       a kept tap, ``rbu_a1``'s revision 323 ps of slew against 320 ps
     -
     -
     -
     -
     -
     -
     - ``breach_count.rst``
   * - ``gate-inputs``
     - four rules for the net that a far clock gate takes, on ``rbu_a0``
       and ``rbu10``: skew 62.9 to 70.3 ps on ``rbu_a0`` under the first
       three, 49.1 ps under the kept one; ``rbu10`` 75.5 ps under it, then
       54.7 ps with the routed tap balance
     -
     -
     -
     -
     -
     -
     - ``breach_count.rst``
   * - ``signoff-breach-rbu``
     - ``make signoff`` of ``rbu`` in the working build: SIGNOFF PASS,
       every check of the project's own passing
     - +2.3 (sign-off)
     - 0
     - +3.0 (sign-off)
     -
     - 0
     - 7,380
     - ``breach_count.rst``
   * - ``signoff-breach-eco1``
     - ``make signoff`` of ``rbu_eco1``: SIGNOFF PASS, frozen 10 of 10,
       every check of the project's own passing
     - +3.3 (sign-off)
     - 0
     - +3.0 (sign-off)
     -
     - 0
     - 7,384
     - ``breach_count.rst``
   * - ``signoff-breach-a0``
     - ``make signoff`` of ``rbu_a0``: SIGNOFF PASS, every check of the
       project's own passing
     - +21.2 (sign-off)
     - 0
     - +8.7 (sign-off)
     -
     - 0
     - 7,599
     - ``breach_count.rst``
   * - ``signoff-breach-a1``
     - ``make signoff`` of ``rbu_a1``: SIGNOFF PASS, frozen 10 of 10; the
       flow reads the resolve port's hold 0.86 ps above sign-off
       (``rbu_a1.correlation``)
     - +21.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     -
     - 0
     - 7,599
     - ``breach_count.rst``
   * - ``signoff-breach-rbu10``
     - ``make signoff`` of ``rbu10``: SIGNOFF PASS; the flow reads hold
       0.71 ps above sign-off (``rbu10.correlation``)
     - +6.7 (sign-off)
     - 0
     - +6.5 (sign-off)
     -
     - 0
     - 8,951
     - ``breach_count.rst``
   * - ``signoff-breach-rbu10-eco1``
     - ``make signoff`` of ``rbu10_eco1``: SIGNOFF PASS, frozen 10 of 10;
       the flow reads hold 0.71 ps above sign-off
       (``rbu10_eco1.correlation``)
     - +4.5 (sign-off)
     - 0
     - +7.5 (sign-off)
     -
     - 0
     - 9,044
     - ``breach_count.rst``
   * - ``lp-drivers``
     - ``rbu_lp``, ``rbu_fast``, ``rbu_a0`` and ``rbu_a1`` laid out again in
       the working build of ``d546373``, with ``rbu_a0``'s macro gate
       drivers moved to ``rbu_lp``: every clock target met on ``rbu_lp``
       and ``rbu_fast`` (skew 46.1 and 45.2 ps at SS, slew 56.9 and 53.0 ps
       at TT), ``rbu_a0``'s and ``rbu_a1``'s views byte-equal to the
       committed ones
     - +12.2 / +5.7 (flow)
     - 0
     - +10.7 / +10.7 (flow)
     -
     - 0
     -
     - ``breach_count.rst``
   * - ``signoff-breach-lp``
     - ``make signoff`` of ``rbu_lp`` with the gate drivers: SIGNOFF PASS,
       every check of the project's own passing once the integration
       tables were written from the run
     - +12.2 (sign-off)
     - 0
     - +10.7 (sign-off)
     -
     - 0
     - 7,448
     - ``breach_count.rst``
   * - ``signoff-breach-fast``
     - ``make signoff`` of ``rbu_fast`` with the gate drivers: SIGNOFF PASS,
       every check of the project's own passing once the integration
       tables were written from the run
     - +4.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 7,515
     - ``breach_count.rst``
   * - ``ci-breach``
     - ``.ci/run`` on a clean clone of the tree of ``9cd1934`` beside a
       copy of the lock, with an empty ``HOME``: passes in 32.3 minutes,
       beside a sign-off for its first 12, the longest chain 1,869 s of
       steps
     -
     -
     -
     -
     -
     -
     - ``breach_count.rst``
   * - ``ci-drivers``
     - ``.ci/run`` on a clean clone of ``d546373`` beside a copy of the
       lock, with an empty ``HOME``: passes in 40.2 minutes, beside scratch
       timing sessions for its first 13, the longest chain 2,350 s of
       steps; every level's final layout and netlist equal to the working
       build's
     -
     -
     -
     -
     -
     -
     - ``breach_count.rst``
   * - ``release-1.8``
     - ``make release`` of all eight levels in four chains, two at a time,
       on a clean clone of ``e387697`` beside a copy of the lock: SIGNOFF
       PASS at the release bars at each, record 20 of 20, all 56 committed
       views equal to the run's
     - +2.3 (``rbu``, sign-off)
     - 0
     - +3.0 (``rbu``, sign-off)
     -
     - 0
     -
     - ``release_1_8.rst``
