rbu10 closure: the ten-lane layout from its first route to sign-off
===================================================================

The ten-lane level was built from the same RTL and flow as ``rbu``, with
its own outline (295.650 x 197.100 um, 63.0% at its first synthesis with
scan flops) and its own supply feed. The flow runs at 6 threads for this level, so that it
can run beside ``rbu`` at 8. Every trial below started from the same
netlist, and each took about four and a half minutes to the final layout.

First layout
------------

Run ``route-rbu10-first`` took the unchanged flow through the ECO with no
router marker. Sign-off's timing, layout, logic and deck groups passed on
it (setup +16.3 ps, hold +6.9 ps), but the project's clock report failed
twice:

.. code-block:: text

   FAIL typical func: 10 of 14533 clock network pins over 60 ps of slew, worst 64.4 ps at
        u_rbu.g_lane[0].u_lane.u_log.u_data_gate.u_icg/CLK
   FAIL tree slow func: 2 of 48 macro pins lie over 10 ps from the register mean, the farthest
        u_rbu.g_lane[5].u_lane.u_log.g_bank[0].u_data.u_sram/clk at -15.1 ps

Every pin over the slew limit sat at the far end of a clock net that
crossed the log field: a clock gate's input fed from a tap on the other
side, or a gate's first tree level driving leaf buffers on both sides.
The cause was the placement. At eight lanes the read pipeline of each
lane (read data, tag and syndrome registers, restore buffer) sits in the
lane's north slice; at ten lanes the timing-driven placer put most of it
in the taller middle band, so the pipeline's gates had registers on both
sides of the field:

.. list-table::
   :header-rows: 1

   * - Registers, all lanes
     - ``rbu`` north / south
     - ``rbu10`` first, north / south
   * - read data (``data``)
     - 439 / 73
     - 154 / 486
   * - tag words (``tag``)
     - 224 / 32
     - 37 / 283
   * - restore buffer (``g_entry``)
     - 2,848 / 0
     - 2,780 / 780

The macro pins at -15.1 ps came from the tree stage's last step: tree
buffers strengthened after the measured choices moved the two macro pins
of one bank that had already been settled.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``trial-slew``
     - the tree builder aims at 40 ps of slew
     - stopped at global route: setup -110.6 ps against -61.2 ps, 351 more
       clock buffers; the tap nets that crossed the field stayed at 75 ps
   * - ``trial-refeed``
     - a gate across the field from its feed is fed from a tap of its own band
     - tap nets within 47.5 ps, but skew 72.7 ps at SS: the gate of one
       restore buffer entry fed registers on both sides; dropped
   * - ``trial-nofence``
     - the tree stage measures again any macro pin that later sizing pushes
       out of the window
     - macro pins -9.2 to +8.8 ps after the tree; slew 60.3 ps on 4 pins,
       skew 58.4 ps; kept
   * - ``trial-fence2``
     - the read data, tag and syndrome registers and their gates start in a
       fence along the bottom 12 um of their north slice
     - the pipeline back in the north band (data 639 / 1, restore buffer
       3,560 / 0); slew 48.2 ps, skew 43.4 ps at SS, hold buffers 3.47%;
       macro pins up to +14.3 ps after the tree; kept
   * - ``trial-fence4``
     - macro buffers may take nets a level higher and up to 60 um away
     - 2 of 48 pins over the window after the tree (+12.3 ps), but skew
       60.5 ps after routing; dropped
   * - ``trial-fence6``
     - three macro buffers on one tree net
     - every pin inside the window after the tree, +13.5 ps after routing,
       and 78.8 ps of slew at a shared delay buffer; dropped
   * - ``trial-fence7``
     - macro pins aimed 4 ps ahead of the register mean
     - -11.8 to +12.5 ps after the tree, skew 64.0 ps after routing; dropped
   * - ``trial-fence10``
     - the ECO moves a macro buffer that is still late to an earlier tree net
     - one pin moved from +11.1 to +6.9 ps; 3 of 48 pins still up to +11.3
       ps at the final layout; kept
   * - ``trial-fence11``
     - the capture registers join the fence
     - sign-off's electrical check had failed ``trial-fence10``'s layout on
       four scan-enable pins at SS (0.343 ns against 0.32): with only the
       read pipeline fenced, 791 of 880 capture port registers had moved
       across the field, and scan-enable groups spanned it. Now every
       capture, read and restore register of a lane is in its north
       slice, no slew is over its limit, skew 56.0 ps at SS; kept
   * - ``trial-ports``
     - a port whose buffer the placement's setup repair took out gets one
       again
     - sign-off's electrical check had failed ``trial-fence11``'s layout on
       ``capture_valid[9]``, which fed logic with no buffer between. The
       port and ``resolve_kind`` are buffered again at placement (``rbu``'s
       placement needs none and is unchanged); setup +23.3 ps, and every
       macro pin of the final layout inside the window; kept, the final
       layout

The fence is removed after the incremental placement, because the placer
keeps every cell that is not a member out of a fence: with a fence over
the whole north slice the taps and port buffers were pushed across the
field. A fence over the whole slice that only guided the first placement
let the incremental placement pull the registers south again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-rbu10-first``
     - ``trial-ports``, the final layout
   * - Setup, hold (flow, SS and FF)
     - +18.2, +7.0 ps
     - +23.3, +3.0 ps
   * - Skew, SS / TT
     - 53.9 / 52.2 ps
     - 58.6 / 47.5 ps
   * - Insertion delay, SS
     - 329.4 ps
     - 307.5 ps
   * - Clock-network slew, TT (limit 60)
     - 64.4 ps
     - 50.8 ps
   * - Macro pins after the tree, SS
     - -15.1 to +8.8 ps
     - -6.3 to +21.5 ps
   * - Macro pins after the ECO, SS / FF
     - -6.8 to +7.7 / -8.6 to +7.8 ps
     - -8.4 to +9.6 / -9.1 to +7.9 ps
   * - Hold buffers, SLVT
     - 5.55%, 5.51%
     - 3.89%, 7.55%

What stays open
---------------

The macro window after the tree is listed in ``signoff/pending`` as
``rbu10.clock.macro_window.tree``: two pins, the high prediction register
file's write and read clocks, lie up to +21.5 ps from the register mean at
SS. With the lanes' pipelines in their north slices the register tree is
about 30 ps shorter than at the first layout, and the trim finds no
ungated tree net within reach whose arrival suits a 25 fF macro clock pin
at the east edge. Its choices (buffer size, a delay buffer, one of the
nearest nets) move a pin in steps of 5 to 10 ps, and routing moves the
macro pins by about 5 ps against the tree's estimate. The ECO brings
every pin into the window on the routed layout, so the final layout meets
the plan's rule; only the reading after the tree misses it.

The hold buffer share, planned at 6% or less, is 3.89%. The lever was
the shorter tree that the fences gave, not the early macro pins that the
plan named: ``trial-fence7``, with the pins aimed early, gave 3.10% but
broke the skew limit.

A weakness of the ECO came out on the way. It reads slews and hold with
the scan enable free, after reading the constraints with the enable held
at 0 in the same session. On ``trial-fence10``'s routed database it
counted no slew violation, where sign-off found four on scan-enable pins
and a session that read the constraints once, with the enable free,
found the same four. The second reading most likely keeps the enable's
case analysis from the first. The ECO is left as it is, because
``rbu``'s released layout depends on it; the project's floorplan, with
every capture and read register in its lane's north slice, keeps the
scan-enable groups off the field.

Flow against sign-off
---------------------

The whole sign-off of the final layout (run ``signoff-rbu10``, ``make
signoff LEVEL=rbu10`` with ``--record``) ended in SIGNOFF PASS, setup
+21.4 ps and hold +2.9 ps. The comparison of the flow's slack with
sign-off's failed:

.. code-block:: text

     13 of 20 within 2 ps, largest gap 2.03 ps
   FAIL hold: the flow reads u_rbu.g_lane[4].u_lane.u_capture.record[21]$_DFF_P_/D +1.14 ps above sign-off, over 0.5 ps
   FAIL hold: the flow reads u_rbu.u_resolve.u_prediction_low.u_rf/wdata_in[31] +0.77 ps above sign-off, over 0.5 ps

The setup gaps are at the image output registers and the resolve port
registers, which the flow reads 1.8 to 2.0 ps better than sign-off, 19 of
the 20. A trial that timed
each corner in a session of its own, as sign-off does, left the hold gaps
as they were and moved ``rbu``'s one pessimistic endpoint from -8.39 to
-7.90 ps, so it was taken back. The cause is not found, and the item is
listed as ``rbu10.correlation``. The correlation script refuses such a
row once nothing fails under it; that was seen on ``rbu``'s endpoints
with a copy of the pending list that named ``rbu.correlation``.

CI with both levels
-------------------

``.ci/run`` on a clean clone of ``82d17b9``, with a cleared environment and
an empty ``HOME`` (run ``ci-both``), passed in 17 minutes 9 seconds. The
reference model's tests and the proofs ran first, then the two chains side
by side. Seconds by step:

.. list-table::
   :header-rows: 1

   * - Step
     - ``rbu``
     - ``rbu10``
   * - sign-off's lock, design and bench
     - 114
     - 159
   * - the bench's own runs (and ``bench-lanes`` for ``rbu``)
     - 111 + 90
     - 124
   * - coverage and mutants
     - 212
     - 262
   * - synthesis, reset simulation and its bad case
     - 8
     - 10
   * - flow to the final layout
     - 197
     - 258
   * - floorplan, root and route checks with their bad cases
     - 23
     - 34
   * - scan shift simulation and its bad case
     - 9
     - 10
   * - early check
     - 91
     - 109
   * - equivalence of the routed netlist
     - 23
     - 27

An earlier clean-clone run, at ``b2b95e2``, stopped at ``rbu10``'s flow:
the ``rbu`` make had exported its own build folder, which the child make
of ``rbu10`` took from the environment. The flow's build folder and
netlist now follow the level whatever the environment holds.
