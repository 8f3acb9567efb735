release-1.2: the release run of commit e165081
==============================================

``make release LEVEL=rbu_eco1`` (8 threads) and ``make release
LEVEL=rbu10_eco1`` (6 threads), side by side on one clean clone of commit
``e165081``, cloned beside the checkout that holds the
specification's lock, so that ``lock`` compared the copies. Each rebuilt
every stage from the committed files: its base level's synthesis and flow
to the routed database before fill, the patched sources, their synthesis,
the ECO stages to the final layout and GDS, the project's own checks, the
whole sign-off at its release bars (``--release``, one run a level) and the
comparison of the flow's slack with sign-off's. Afterwards ``make
flow-final`` of ``rbu`` and of ``rbu10`` finished the base levels in the
same clone, for the comparison with release 1.1.

Both make targets ended with exit 0, ``rbu_eco1``'s after 32 minutes and
``rbu10_eco1``'s after 52 (started four minutes later, so that the two
sign-off runs did not peak in memory together).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  frozen       10 of 10 items passed, 142 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rbu_eco1: 31 passed; not applicable: antenna, levels, faults
   release verdict: PASS release

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  frozen       10 of 10 items passed, 189 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rbu10_eco1: 31 passed; not applicable: antenna, levels, faults
   release verdict: PASS release

The base layouts that the ECOs started from, and the finished base levels,
equal release 1.1's byte for byte (``cmp`` against run ``release-1.1``'s
build): ``rbu``'s and ``rbu10``'s synthesized netlists, routed databases
before fill (8_4_eco DEF), final DEF and final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbu_eco1``
     - ``rbu10_eco1``
   * - Setup / hold slack, worst mode and corner (sign-off)
     - +16.9 / +7.9 ps
     - +7.0 / +9.1 ps
   * - Cells added, removed, resized, moved against the released layout
     - 70, 25, 1, 0
     - 2,083, 26, 95, 0
   * - Nets routed again
     - 179
     - 4,301
   * - Clock skew, SS (sign-off)
     - 46.4 ps
     - 52.7 ps
   * - Static drop, worst rail
     - 2.58%
     - 2.19%
   * - Power, workload run, TT
     - 338.5 mW
     - 412.3 mW
   * - Cells at synthesis / cell area
     - 35,900 / 7,355 um2
     - 42,377 / 9,081 um2
   * - Coverage / mutants caught, all and control
     - 100% / 30 of 30, 20 of 20
     - 100% / 29 of 30, 20 of 20

Every one of the project's own checks passed on both levels, and each
failed on its bad input, with the patched bench failing on the released
RTL (``make eco-bench-released``). ``rbu_eco1``'s flow against sign-off
passed (19 of 20 setup endpoints within 2 ps, the other 7.8 ps on the
pessimistic side; hold 20 of 20 within 0.01 ps). ``rbu10_eco1``'s passed
only through its row of ``signoff/pending``, which it printed:

.. code-block:: text

   PENDING rbu10_eco1.correlation: setup: the flow reads u_rbu.u_resolve.port_value[32]$_DFF_P_/D +2.16 ps
           above sign-off, over 2 ps
   PENDING rbu10_eco1.correlation: hold: the flow reads u_rbu.u_resolve.u_prediction_low.u_rf/wdata_in[17]
           +0.75 ps above sign-off, over 0.5 ps

So sign-off passes both ECO levels at their release bars. ``rbu_eco1`` is
signed off; ``rbu10_eco1`` is not signed off at the flow's agreement with
sign-off, an item of the project's own whose causes are traced in
``eco1.rst``.

Not run here, and why:

- ``levels`` and ``faults`` have nothing to judge, and ASAP7 has no
  antenna rules.
- The reference model's tests, the AHB mutant proofs and ``rbu``'s 6-lane
  runs are CI's. ``.ci/run`` passed on a clean clone of ``c0f868b`` (run
  ``ci-eco1``, 30.3 minutes) and again on ``e2027d2``, after this record
  (run ``ci-final``, 28.4 minutes). The project's CI then failed on
  ``28e997d`` for a full disk, and ``.ci/run`` passed on ``ce3fce5``
  beside the lock (run ``ci-disk``, 24.9 minutes; ``eco1.rst``, section
  CI on a full disk).
- The released levels' own sign-off was not repeated: their layouts and
  views are release 1.1's, which run ``release-1.1`` signed off.
- The mutant draws of seed 2 were not repeated on the ECO levels.
- No ECO level has been timed flat inside a chip.


What the release changes
------------------------

Release 1.2 fixes case C3 of the design review, an AHB reset inside a core
register write, as a functional ECO on the released routed databases
(``eco1.rst``). Its patches stand in ``eco/eco1/``, and ``make eco-src``
applies them to a copy of the RTL and bench in the ECO level's build
folder. The released sources, scripts and settings stay as they are, so
``rbu`` and ``rbu10`` still build their release 1.1 layouts. The ECO
levels are ``rbu_eco1`` and ``rbu10_eco1`` (``make TARGET
LEVEL=rbu_eco1``), each signed off by its own configuration, which holds
the released layout frozen but for the patch. The ECO levels keep the base
levels' clock trees, and every macro pin of their final layouts lies
inside the plan's 10 ps window.

The commits from ``e165081`` to ``ebbaf59`` change CI, the mutant proofs
and the documents only, and no input of any layout, bench or sign-off
configuration.

Closed at this release
----------------------

For the ECO levels these items are closed:

- the patch and its bench, with run ``reset`` holding the interface's new
  table at every cut point and failing on the released RTL (``make
  eco-bench-released``)
- equivalence of the final netlists with the resynthesized netlist and the
  patched RTL
- the frozen layouts, with only the patch's cells removed and the two new
  flops added, no start cell moved and the M8 and M9 mesh unchanged
- the new flops in the ``hclk`` tree and chain 15, traced and shifted
- the crossings as released
- the four-state reset simulation of the patched RTL and of the
  synthesized and final netlists
- coverage and mutants at the released bars
- ``rbu10_eco1``'s hold at FF inside the block (+9.1 ps, against the 6 ps
  that flat timing needs)
- ``rbu_eco1``'s setup at +16.9 ps with no hold repair
- the ECO's slew reading, equal to sign-off's
- rows E1 to E5 of the design review
