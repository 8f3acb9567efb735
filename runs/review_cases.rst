Second review cases
===================

A second review of the plan raised six cases, entered in the design review
as S1 to S6. The specification already settled each of them. These runs
added the directed test, assertion or timing check that shows each case and
ran it on the frozen RTL and the signed-off layout.

Port budgets and clock latency (S6)
-----------------------------------

Run ``views-latency`` built the views with ``make views port-reference`` on
the final layout of run ``signoff-final``. Each corner's session reads the
hand-off functional SDC, whose port delays count from one register's clock
pin for each clock, and writes the reference pin's arrival and the mean
register arrival. A second session of each corner strips the reference pins,
so that the same budgets count from the clock ports at zero latency, as in
the plan's reading.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ps)
     - ``hclk`` mean (ps)
     - Worst port slack, reference register (ps)
     - Worst port slack, clock pins (ps)
   * - SS
     - 257.8
     - 54.8
     - +35.9 (hold at ``hwdata[31]``)
     - -198.8 (hold at ``image_in_data[234]``)
   * - TT
     - 189.6
     - 40.2
     - +20.4 (hold at ``hwdata[31]``)
     - -156.2 (hold at ``image_in_data[234]``)
   * - FF
     - 151.1
     - 31.9
     - +9.5 (hold at ``hwdata[31]``)
     - -132.0 (hold at ``image_in_data[234]``)

At SS the east outputs fail setup by 194.8 ps from the clock pins
(``resolve_commit_step[4]``), against +60.0 ps from the reference register.
The case held for the plan. The design already counted port delays from the
mean arrival, so nothing in it changed. ``check_views.py`` now fails a mode
SDC with a port delay that has no reference pin and a latency file whose
reference pin lies more than 10 ps from its clock's mean. ``make views-bad``
saw it fail on a functional SDC with the reference pins stripped.
