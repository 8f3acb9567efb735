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
     - ``trial-fence11``, the final layout
   * - Setup, hold (flow, SS and FF)
     - +18.2, +7.0 ps
     - +12.6, +3.3 ps
   * - Skew, SS / TT
     - 53.9 / 52.2 ps
     - 56.0 / 43.9 ps
   * - Insertion delay, SS
     - 329.4 ps
     - 299.3 ps
   * - Clock-network slew, TT (limit 60)
     - 64.4 ps
     - 52.5 ps
   * - Macro pins after the tree, SS
     - -15.1 to +8.8 ps
     - -18.4 to +10.0 ps
   * - Macro pins after the ECO, SS / FF
     - -6.8 to +7.7 / -8.6 to +7.8 ps
     - -8.1 to +11.6 / -10.3 to +8.9 ps
   * - Hold buffers, SLVT
     - 5.55%, 5.51%
     - 3.99%, 8.12%

What stays open
---------------

The macro window is listed in ``signoff/pending`` as
``rbu10.clock.macro_window``. With the lanes' pipelines in their north
slices the register tree is about 30 ps shorter than at the first layout,
and several macro buffers find no ungated tree net within reach whose
arrival suits a 25 fF macro clock pin. The trim's choices (buffer size, a
delay buffer, one of the nearest nets) move a pin in steps of 5 to 10 ps,
and routing moves the macro pins by about 5 ps against the tree's
estimate, so single pins land just outside the window on either side.
The skew over registers and macro pins, 56.0 ps at SS, stays within the
specification's 60 ps, so no timing limit rests on this miss; it is the
plan's own rule for the macro branches that is not met.

The hold buffer share, planned at 6% or less, is 3.99%. The lever was
the shorter tree that the fences gave, not the early macro pins that the
plan named: ``trial-fence7``, with the pins aimed early, gave 3.10% but
broke the skew limit.

A weakness of the ECO came out on the way: it reads slews and hold with
the scan enable free, but the constraints read before that in the same
session leave ``scan_en`` held at 0, so the scan-enable tree's slews are
not seen there. The ECO of ``trial-fence10`` reported no slew violation
where sign-off found four. The ECO is left as it is, because ``rbu``'s
released layout depends on it; the project's floorplan of every capture
and read register in its north slice keeps the scan-enable groups off the
field.
