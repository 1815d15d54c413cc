Release run
===========

``make signoff`` ran once on a clean checkout of commit 338bb25 (RTL 879d5d7, the
checkerboard grid), in an empty build folder, at 8 layout threads. It rebuilt the block from
synthesis to GDS with the ECO stage, built and read back the views, ran the whole sign-off
with ``--record``, the stand-in run of power and drop and every own check, and ended with
``signoff: every step passed`` after 1 hour 44 minutes. The figures of the layout equal
those of the fifth run (``runs/signoff-fifth.rst``), since the flow is the same and its
runs repeat at a fixed thread count.

Whole sign-off
--------------

.. code-block:: text

   OPEN  power   error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                 with a power above zero [open: tool: ...]
   OPEN  ir      error run: (the same) [open: tool: ...]
   N/A   record  25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mcw (not signed off): 26 passed; open: power, ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, placement, bench, coverage,
crossings, mutants, equiv, gatesim, grid, lvs, rtl, macros, electrical, parasitics, corners,
slack, drc, routing, exceptions, constrained, clocks, sdc and goals. The row of
``runs/signoff.csv`` is this run's. Its ``power_mw`` column is gone, since no whole run can
measure it while the power check stops. That commit still listed a pending row
``mcw:record:measured`` for the old ``power_mw`` figure; the run reported that nothing
failed under it, and the row was removed after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, func
     - +132.2 ps
   * - setup slack, worst (tdo output at FF)
     - +91.1 ps
   * - hold slack, worst (FF, every mode)
     - +3.0 ps
   * - port register skew, core_clk at SS
     - 27.1 ps (window 58.8 ps)
   * - clock slew at registers, TT
     - 32.3 ps (at most 60)
   * - die area, aspect
     - 44,998 um2, 1.400
   * - synthesized cells, cell area
     - 44,409, 10,133 um2
   * - router violations, DRC markers judged
     - 0, 0
   * - wire length
     - 818 mm

Stand-in run of power and drop
------------------------------

``make signoff-standin`` ran the power and drop checks on a copy of the limits in which the
two-port macros' figure is 0.001 mW in place of 0.0. Both passed:

.. code-block:: text

   PASS  power   62.797 mW on the run test=workload, mode func, corner TT
   PASS  ir      drop/VDD: 1.866 % (at most 2.4), 13.1 mV at u_cnt2_odd_u_macro_clock_buffer
                 drop/VSS: 1.3217 % (at most 2.4), 9.25 mV at u_cnt2_odd.u_macro

The macros drew 54.04 mW: 4.05 mW for each ``fakeram_256x128`` (Liberty 2.43 to 2.45 plus
1.6), 2.52 mW for each ``fakeram_256x64`` (2.42 plus 0.1) and 4.71 mW for each two-port
macro (Liberty alone), as ``power/instances.tsv`` and the locked figures give. The
specification's figures are 4.0, 2.5 and 2 mW. These hold only while the macro clocks run
in every cycle, as they do in the workload run.

The cause of the stop was the limits, not the command: the specification's limits that
followed drop the two-port macros from ``[power.macro_mw]``, and the whole run of release
1.0.1 (``runs/signoff-release-1.0.1.rst``) runs power and drop on them.

Own checks on the final netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - 16 chains shift and follow the DEF
   * - chain-balance
     - 16 chains of 1,066 flops, spread 0%
   * - reset-x
     - no flop unknown after a functional or a test-mode reset, RTL and netlist
   * - vt-mix
     - SLVT 2.70% of 52,908 logic cells
   * - idle-power
     - 8.63% (1.18 mW idle, 13.67 mW workload, standard cells, extracted wires,
       propagated clocks)
   * - mbist-netlist
     - 14 macros pass in 2,576 core cycles through the documented TAP sequence
   * - utilization
     - 53.99% after scan replacement, 56.15% final
   * - pins, route-layers
     - 746 pins on their sides and layers, no signal wire above M7
   * - clock-trees
     - every register on a tree; figures below
   * - scan-bound
     - no unknown reached any of 17,056 flops or the 16 scan outputs
   * - tap-sequence
     - the interface specification's table is the sequence that the benches drive
   * - views-readback
     - 8 of 8 at SS, TT and FF

Each of these, and the views' read-back, failed on its bad input in the same run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion SS min, mean, max (ps)
     - Skew SS, FF (ps)
   * - core_clk
     - 16,861 and 17 macro pins
     - 309.5, 340.0, 397.4
     - 87.9, 61.5
   * - ring_clk
     - 129
     - 337.0, 337.5, 340.7
     - 3.7, 2.0
   * - tck
     - 67
     - 345.9, 346.6, 347.6
     - 1.7, 3.5

No limit on skew or insertion delay is given. The macro clock pins lead the register mean
by 50.9 ps at SS, against the 120 ps that the flow asks for, and two leaf buffers of the
ring and TAP trees drive nothing.

Hold cells by class of end point
--------------------------------

``make hold-buffers`` counted 1,130 hold cells in the final netlist:

.. code-block:: text

   class          cts  route  eco func  eco shift  total
   scan input     405    152        81          2    640
   port input      37      0         0          0     37
   macro input      0      0         2          0      2
   functional     223      6        50         18    297
   output port      0    154         0          0    154
   total          665    312       133         20   1130

The scan-input class is kept down by ordering each chain by clock leaf after the tree is
built (``flow/clock_tree.tcl``): within each run between lockup latches the flops follow
their leaves, so that neighbours in a chain mostly share a leaf. It is still the largest
class, since the core tree's skew of 61.5 ps at FF exceeds many shift paths' clock-to-Q and
wire delay. The 154 output-port cells are on ``rd_data``, whose hold budget the port
constraints set. Cells that the repair added under other names (``rebuffer``,
``load_slew``) are not counted here.

Release bars
------------

``signoff run signoff/mcw.toml --release`` on this build gave: ``SIGNOFF FAIL mcw (not signed off): 27 passed; failed: power, ir``. Under the release bars the two tool rows count as failures, and every other check passed, record included (27 of 27)
