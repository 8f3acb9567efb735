rbu_a0: macro clock window
==========================

``rbu_a0`` is ``rbu_lp`` laid out again, so each of its 40 macro clock pins
is driven by a gate of its own. The plan holds every pin within 10 ps of the
register mean at SS and FF after the tree and on the final layout, which
``rbu_lp`` and ``rbu_fast`` miss. The runs below were made with the flow
held to four processors, and with ``flow/global.tcl`` as the global
placement stage, because the spare cell stage had not landed yet.

First tree
----------

The level's first layout (run ``route-a0-first``) used ``rbu_lp``'s stages
unchanged. After the tree 10 of 40 pins lay outside the window (``make
measure`` on ``7_cts``), and after the first routed setup round three still
lay outside at SS, with skew over 60 ps:

.. code-block:: text

   tree   slow    func   10191     40   266.2   239.4   312.1   72.7     312.1      -9.9 +45.9       66.6
   tree   fast    func   10191     40   152.3   136.3   172.3   36.0     172.3      -9.3 +20.1       44.8
   route  slow    func   10191     40   274.7   239.9   310.4   70.5     310.4      -9.8 +13.4       82.8
   route  fast    func   10191     40   160.3   136.3   188.7   52.4     188.7     -11.1  +8.5       63.9

We read that tree in place at SS and FF, tap by tap and gate by gate:

- The register mean is 266.3 ps at SS and 145.7 ps at FF. Every gate is an
  ICGx8DC, 39 ps at SS and 20 ps at FF into its pin, so a gate's clock
  input must arrive near 227 ps at SS and 126 ps at FF.
- The trunk reaches the taps within 6 ps of each other (127 to 133 ps at
  SS). The tap outputs spread from 158 to 192 ps, most at 174 to 176 ps,
  because the tap balance sizes the taps and puts delay buffers in front
  of two.
  Below each tap are two or three buffer levels, whose first level already
  spreads from 192 to 243 ps across the taps.
- The gates hang on nets from 212 to 272 ps, with 1 to 11 ps of wire and
  delay buffers on the late ones. The late pins are those on a late net, at
  up to +45.8 ps (image macro 3, behind a delay buffer), not those with
  long wires.
- Each path is almost all cell delay, whose SS to FF ratio is about 1.9,
  as the registers' is. A wire adds the same delay at both corners, so a
  source chosen for its wire moves a pin apart at SS and FF.
- Taken off the tree, the gates leave the register mean 2.9 ps earlier.
  Their loads had slowed the leaf nets that they hung on.
- Six of the 16 tap nets stand at 41.0 to 45.4 ps of slew at SS, against
  the tree's limit of 45 ps.

Attempt 1: gate taps and drivers
--------------------------------

The last reading ruled out the first form tried in place, a driver per gate
fed from a tap output: with a driver at each gate, the loaded tap nets went
over the slew limit and no place was found for the bank 1 data macro of
lane 3. The trunk, by contrast, arrives near 130 ps at every tap and has
room for a few more loads. Each gate now hangs on a driver of its own, on
the line from a gate tap to the gate, and each gate tap stands beside a
register tap on that tap's input net (the specification, section Macro gate
clocks). The means differs from
``rbu_lp``'s trims: no gate takes a tree net, and the position along the
line adjusts the arrival in small steps.

The first form of the gate tap (on the trunk branch, with one delay buffer
or none) left every pin within the window after the tree. At global routing
the register taps were balanced again and took delay buffers, which the
gate taps on the trunk did not see, so the pins came out 10 to 19 ps
early. The gate taps
were then hung on their register taps' inputs and moved behind new delay
buffers, and a pin still off the aim tried new driver places, each
legalized and routed again. That layout (run ``route-a0-drivers``) kept
every pin within the window on the final layout, the nearest edge at
-8.7 ps at FF. It was the lone gate of the gate tap beside
``clock_tap_south_0``, for which no size was slow enough. A second delay
buffer in front of a gate tap was then allowed, which gave run
``route-a0-window``:

.. code-block:: text

   tree   slow    func   10191     40   265.9   241.0   284.2   43.2     284.2       -5.4 +3.6       66.6
   tree   fast    func   10191     40   152.2   136.5   166.2   29.7     166.2       -6.1 +1.1       41.1
   final  slow    func   10191     40   274.3   246.2   303.9   57.6     303.9       -2.0 +5.6       67.2
   final  typical func   10191     40   201.2   179.7   227.7   48.0     227.7       -5.4 +3.2       56.7
   final  fast    func   10191     40   160.2   142.7   184.2   41.5     184.2       -7.4 +1.5       52.5
   clock report: pass

.. list-table:: Macro window and tree of ``rbu_a0``
   :header-rows: 1

   * - Figure
     - ``route-a0-first``
     - ``route-a0-drivers``
     - ``route-a0-window``
     - Limit
   * - Pins outside the window after the tree
     - 10 of 40
     - 0
     - 0
     - 0
   * - Pins from the register mean after the tree, SS / FF
     - -9.9 to +45.9 / -9.3 to +20.1 ps
     - -5.3 to +2.8 / -6.4 to +0.1 ps
     - -5.4 to +3.6 / -6.1 to +1.1 ps
     - 10 ps
   * - Pins from the register mean at global routing, flow's reading
     -
     - -9.8 to +3.8 ps
     - -3.7 to +3.7 ps
     - 10 ps
   * - Pins outside the window on the final layout
     - 3 of 40 at SS, 1 at FF (first routed setup round)
     - 0
     - 0
     - 0
   * - Pins from the register mean on the final layout, SS / TT / FF
     - up to +13.4 ps at SS, -11.1 ps at FF
     - -7.7 to +4.7 / -8.4 to +3.5 / -8.7 to +2.1 ps
     - -2.0 to +5.6 / -5.4 to +3.2 / -7.4 to +1.5 ps
     - 10 ps
   * - Skew after the tree, SS
     - 72.7 ps
     - 43.4 ps
     - 43.2 ps
     - 60 ps
   * - Skew on the final layout, SS / TT / FF
     - 70.5 / - / 52.4 ps (first routed setup round)
     - 53.5 / 44.6 / 38.8 ps
     - 57.6 / 48.0 / 41.5 ps
     - 60 ps
   * - Insertion delay on the final layout, SS
     - 310.4 ps (first routed setup round)
     - 300.1 ps
     - 303.9 ps
     - 380 ps
   * - Clock-network slew on the final layout, worst pin at TT
     -
     - 55.4 ps
     - 56.7 ps
     - 60 ps
   * - Setup at SS / hold at FF, func, after the tree's repairs
     -
     -
     - +23.7 / +5.5 ps
     -
   * - Setup at SS / hold at FF, func, after global routing's repairs
     - -36.6 / +7.7 ps
     - +20.7 / +7.2 ps
     - -28.7 / +7.3 ps
     -
   * - Setup at SS / hold at FF, func, final layout
     - +6.4 / +10.3 ps (last routed setup round)
     - +22.7 / +10.3 ps
     - +8.0 / +9.9 ps
     - +2 / +7 ps
   * - Hold buffers, share of cell area
     -
     - 5.50%
     - 5.58%
     - 7%
   * - SLVT, share of cells
     -
     - 4.11%
     - 4.83%
     - 25%

The skew on the final layout is set by the registers alone: the earliest
is 246.2 ps under ``clock_tap_south_0`` and the latest 303.9 ps under
``clock_tap_north_2``, while every macro pin lies between 272 and 280 ps.
The gate taps, their delay buffers and the drivers reach at most 38.7 ps
of slew at TT and the macro pins 23.8 ps. The worst clock slew of the
layout, 56.7 ps at TT, is at the leaf buffers of the register tree. On the
tree's estimated wires the worst is 66.6 ps at SS, at the leaf buffers
under ``clock_tap_south_0``, as on the first tree, and the gate taps and
drivers stay within the tree's 45 ps there.

``route-a0-window`` has 16 gate taps (two BUFx2, three BUFx3, four BUFx4,
three BUFx5, three BUFx6f, one BUFx8), 20 delay buffers in front of them
(four gate taps have two) and 40 drivers (BUFx4 to BUFx6f), 76 cells in
all. The setup repair after global routing left -28.7 ps at a path from
image macro 0 to ``image_out_data[101]``; the routed repairs closed it, and
``make check-route`` passes on the final layout. ``check-final``,
``scan-sim`` (16 of 16 chains) and ``flow-eq`` (the final netlist equal
to the RTL with ``scan_en`` at 0) pass too. Attempts 2 and 3 were not
needed.

With the spare cells
--------------------

The runs above had no spare groups. Run ``a0-base`` (``rbu_a0.rst``) took
the spare stage and attempt 1 together. Every pin stayed within the window
after the tree (-2.3 to +2.7 ps at SS, -4.7 to +0.4 ps at FF) and on the
final layout (-0.9 to +8.7 ps at SS, -3.9 to +5.3 ps at TT, -6.0 to +4.2
ps at FF), with skew 45.2 ps at SS, insertion 315.2 ps and clock slew 56.9
ps at TT, and sign-off passed on it (run ``signoff-a0``).

Not run
-------

- The clock report at TT after the tree.
- ``route-a0-first`` was not taken to its final layout, so its figures
  there are not measured. Its routed clock figures come from the clock
  report run on the database and extraction of its first routed setup
  round.
