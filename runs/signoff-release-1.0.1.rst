Release 1.0.1 run
=================

``make signoff`` ran once on a clean checkout of commit 5d226ab (RTL 879d5d7), in an empty
build folder, at 8 layout threads. It rebuilt the block from synthesis to GDS with the ECO
stage, built and read back the views, ran the whole sign-off with ``--record`` and every own
check with its bad input, and ended with ``signoff: every step passed`` after 1 hour 18 minutes. The
layout equals that of the run on 270beca, whose final DEF and netlist are byte for byte the
same, since the commits between change only benches, checks and documents.

The run on 270beca had passed the whole sign-off, and stopped on two own checks.
``reset-x`` raised ``scan_en`` before the falling edge, so the falling-edge flop at the head of
chain 0 took the unknown ``scan_in`` before the flop after it had taken its reset value.
``scan-bound-test`` failed on its bad input as it must, but with the unknown on the open
gate's flop D rather than its QN, which the expected message did not allow. Commit 5d226ab
mends both.

Whole sign-off
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 337 s
           note: survivor 98 (control): rtl/mcw_counts.v:525: 'waiting_even < waiting_odd'
           stuck at 1, in the logic of u_counts.prefer_even_q
   PASS  crossings    11 of 11 items passed, 862 s
   PASS  power        5 of 5 items passed, 1159 s
   PASS  electrical   25 of 25 items passed, 1122 s
   PASS  slack        72 of 72 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  clocks       44 of 44 items passed, 2133 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 passed checks are lock, size, structure, design, placement, bench, coverage,
crossings, mutants (30 of 30, 19 of 20), equiv, gatesim, grid, lvs, rtl, macros, electrical,
parasitics, power, ir, corners, slack, drc, routing, exceptions, constrained, clocks, sdc and
goals. The rows of ``runs/signoff.csv`` are this run's, ``power_mw`` among them again.

Power and drop ran on the locked limits, with the two-port macros at their Liberty power.
``signoff/pending`` of that commit still listed the rows ``mcw:power:run`` and
``mcw:ir:run``. The run reported that nothing failed under them, and both were removed after
the run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +117.8
     - +128.6
     - +87.8
     - +8.7
     - +7.9
     - +3.0
   * - capture
     - +117.8
     - +128.6
     - +87.8
     - +8.7
     - +7.9
     - +3.0
   * - mbist
     - +126.0
     - +128.6
     - +87.8
     - +8.7
     - +7.9
     - +3.0
   * - shift
     - +200.7
     - +128.6
     - +87.8
     - +8.7
     - +7.9
     - +3.0

Slack is in ps, the worst of register paths and output ports. The worst setup at TT and FF
is the ``tdo`` output on the falling edge of ``tck``, and at SS in func and capture the
enable of the context unit's clock gate. The worst hold is a shift path between two
``u_context`` bitmap flops at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - port register skew, core_clk at SS
     - 27.4 ps (window 58.8 ps)
   * - clock slew at registers, TT
     - 35.7 ps (at most 60)
   * - die area, aspect
     - 44,998 um2, 1.400
   * - synthesized cells, placed cells, cell area
     - 44,409, 53,425, 10,187 um2
   * - router violations, DRC markers judged
     - 0, 0
   * - wire length
     - 796 mm
   * - global route
     - 1 track over the adjusted capacity on 1 gcell edge with free tracks

Power and drop
--------------

.. code-block:: text

   PASS  power   62.73 mW on the run test=workload, mode func, corner TT
   PASS  ir      drop/VDD: 1.8377 % (at most 2.4), 12.9 mV at u_cnt2_odd_u_macro_clock_buffer
                 drop/VSS: 1.3197 % (at most 2.4), 9.24 mV at u_cnt2_odd.u_macro

The standard cells drew 8.69 mW and the macros 54.04 mW. Each macro's total is its power in
``power/instances.tsv`` of the run plus the locked addition:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty (mW)
     - Addition (mW)
     - Total each (mW)
   * - ``fakeram_256x128``
     - 8
     - 2.43 to 2.46
     - 1.6
     - 4.03 to 4.06
   * - ``fakeram_256x64``
     - 3
     - 2.42 to 2.43
     - 0.1
     - 2.52 to 2.53
   * - ``fakeregfile_64x64``
     - 1
     - 4.71
     - none
     - 4.71
   * - ``fakeregfile_128x64``
     - 2
     - 4.71
     - none
     - 4.71

The two-port macros stand above the specification's 2 mW, as the limits now say. The
figures hold only while the macro clocks run in every cycle, as they do in the workload run.
``make ir-layers`` read the drop of this layout by layer (on the identical run of 270beca):
at the worst VSS pins of the two-port count macros the drop is 6.1 to 6.9 mV on M9 and M8 and
8.9 to 9.2 mV on M5 and M4, so the bumps-to-M8 share stays the largest, as in
``runs/power-grid.rst``.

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
     - SLVT 2.28% of 53,425 logic cells (RVT 90.33%, LVT 7.39%)
   * - idle-power
     - 9.17% (1.24 mW idle, 13.53 mW workload, standard cells, extracted wires,
       propagated clocks)
   * - mbist-netlist
     - 14 macros pass in 2,576 core cycles through the documented TAP sequence
   * - utilization
     - 53.99% after scan replacement, 56.27% final
   * - pins, route-layers
     - 746 pins on their sides and layers, no signal above M7
   * - clock-trees
     - every register on a tree, no tree cell idle; figures below
   * - scan-bound
     - no unknown reached any of 17,056 flops or the 16 scan outputs
   * - scan-capture
     - 17,056 of 17,056 flops compared in 16 captures of 4 patterns (each clock
       alone and all three), none wrong, unknown or never observed
   * - mbist-force
     - one read bit of ``u_buf1_hi``, ``u_l1_hi``, ``u_cnt1`` and
       ``u_cnt2_even`` forced at 1 and at 0: each fails alone, every other
       macro passes
   * - tap-sequence
     - the interface specification's table is the sequence that the benches drive
   * - views-readback
     - 8 of 8 at SS, TT and FF

The bad inputs failed as follows, among others: ``scan-capture-test`` with
``u_ingress.data_q[152]`` (chain 0, flop 1064) never observed once the falling-edge flop
stands at the tail, ``mbist-force-test`` with status 0x4000 where 0x4800 is expected on each
of the two ``u_cnt1`` compare mutants, ``clock-trees-test`` with
``clkbuf_leaf_21_core_clk`` driving nothing.

Each of these failed on its bad input in the same run.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shift cycles to the first bit out
     - Lockup latches
   * - 0
     - 1,066, headed by the falling-edge ``u_tap.tdo_out``
     - 1,065
     - 2 (``scan_lockup_0_67``, ``scan_lockup_0_195``)
   * - 1 to 15
     - 1,066 each
     - 1,066
     - 0

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion SS min, mean, max (ps)
     - Skew SS, FF (ps)
   * - core_clk
     - 16,861 and 17 macro pins
     - 311.7, 343.2, 403.3
     - 91.6, 64.6
   * - ring_clk
     - 129
     - 329.7, 342.0, 342.6
     - 12.8, 8.2
   * - tck
     - 67
     - 345.2, 354.8, 357.2
     - 12.0, 8.6

No limit on skew or insertion delay is given. The macro clock pins lead the register mean
by 47.7 ps at SS, against the 120 ps that the flow asks for. Each lockup latch keeps the
leaf that the tree built for it, and no tree cell drives nothing; release 1.0 had left
``clkbuf_leaf_1_tck`` and ``clkbuf_leaf_3_ring_clk`` idle after moving the latches' clock
pins. The tck and ring_clk delay cells now sit beside the tree roots they drive.

Hold cells by class of end point
--------------------------------

``make hold-buffers`` counted 1,195 hold cells in the final netlist:

.. code-block:: text

   end point                 cts      route   eco func  eco shift      total
   scan input                365        100         47          0        512
   port input                 47          0          0          0         47
   macro input                 0          0          1          0          1
   functional data           501        128          1          5        635
   output port                 0          0          0          0          0
   total                     913        228         49          5       1195

Two cells serve end points of more than one class and are counted under the first. The
total is 65 above release 1.0 on a new placement, and the split moved between classes:
no output-port cell is left, where release 1.0 had 154 on ``rd_data``.

Release bars
------------

After the pending rows were removed (18f8495), ``make signoff-release``, that is ``signoff
run signoff/mcw.toml --release``, ran on the same build in ``build/signoff/release``:

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mcw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed, the recorded figures included.
