synth-lanes: first synthesis of the whole RTL
=============================================

Synthesis of the complete RTL at 709 ps, slow corner, LVT and RVT cells,
once with the default ``LANES`` of 8 and once with ``LANES`` set to 10.
Both meet the clock in the synthesis tool's own estimate of the layout.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with macros (um2)
     - Slack (estimate)
   * - 8
     - 36,161
     - 10,271
     - 28,701
     - +21 ps
   * - 10
     - 42,516
     - 12,287
     - 33,898
     - +18 ps

The plan expected about 78,000 cells and 20,000 flops. The restore buffers,
marks and counters came out smaller than estimated, and no lane count in
the accepted range reaches the planned size. The decision to keep 8 lanes,
and the corrected planned size, are in the specification's Size section.

The tightest estimated paths at 8 lanes were a 32-bit counter carry in the
registers (+6.9 ps), a lane's head pointer into ``capture_ready`` (+8.3
ps) and the checkpoint store's commit comparison (+11.2 ps). A plain timing
with no wires and no repair showed one weak full adder driving both tag
macros' check-byte inputs (-115 ps), which placement repair buffers.

Lane range
----------

``make synth-lanes`` (run ``synth-range``, commit ``a85dc46``) synthesizes
the RTL at both ends of the accepted range with the same script and
constraints. The block itself stays at 8 lanes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Macros
     - Area with macros (um2)
     - Slack (estimate)
   * - 6
     - 29,211
     - 8,252
     - 30
     - 23,484
     - +11 ps
   * - 8
     - 36,070
     - 10,272
     - 38
     - 28,698
     - +18 ps
   * - 10
     - 42,367
     - 12,288
     - 46
     - 33,882
     - +17 ps

The 8-lane row is the synthesis of run ``trial-closure``. At every count
the latest estimated path runs from a lane's log head pointer to its
``capture_ready`` register, except at 8 lanes, where it is the
``resolve_squash`` output. The testbench and the reference model follow
``LANES``, and ``make bench-lanes`` (in CI) runs the workload and one
rollback run at 6 and at 10 lanes; each workload run sustains exactly one
record per lane per cycle for capture and for restore (6.000 and 10.000).
The ``logfull`` run is not part of those runs; see the closure record.

Since the ten-lane level ``rbu10`` was added, its own bench (``make bench
LEVEL=rbu10``, every run at 10 lanes) has taken over the 10-lane runs, and
``make bench-lanes`` keeps the 6-lane ones.
