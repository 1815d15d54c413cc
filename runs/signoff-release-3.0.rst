Release 3.0 run
===============

``make signoff`` of commit 82331e8 (RTL 7aba8c6), on a clean checkout in an empty build
folder, rebuilt the block from synthesis to GDS, built and read back the views, ran the whole
sign-off with ``--record`` and every own check with its bad input. The whole run ended
``SIGNOFF PASS`` with 28 checks passed (not applicable: ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``, ``record``), every own check passed and failed on its
bad input, and ``make signoff`` ended ``signoff: every step passed``. ``make
signoff-release`` on the same build ended ``SIGNOFF PASS`` (29 checks passed). ``signoff/pending`` held no row.

A first ``make signoff`` of 0e60ce8, on a clean checkout, made the same layout and the same
whole-run verdict, and stopped only on ``hold-buffers-test``. Its bad input doubled each
hold cell, which on this layout (640 hold cells) gives 1,195, under the limit of 1,508, so
the check passed it (``hold-buffers-test: FAIL, the bad input passed``). 82331e8 makes the
bad input copy hold cells until the copies alone pass the limit (2,149 hold cells, and the
check fails, as it must); nothing else changed.

This layout takes three changes against the candidate run of e074462 (section The candidate
run of e074462 below): the routing stage routes the clock nets without the tree's
non-default rule (6101f10), the RTL keeps the holding register, the ring response and the
memory-test fail bits over a functional core reset (7aba8c6), and the shift mode times
``scan_en`` (0f9c603).

Output-port hold in the repair
------------------------------

The candidate's ``output-hold`` miss came from the routing stage's estimate of the clock
trunk, which read the trunk's wires blind to the tree's non-default rule. With the rule
taken off the 23 clock nets before routing, the repair and sign-off agree:

.. code-block:: text

   output-hold: rank  port                       repair  signoff    diff
   output-hold:    1  ring_out_valid               48.2     46.5     1.7
   output-hold:   14  rd_data[150]                 55.3     50.5     4.8
   output-hold: PASS, the 20 worst output ends agree within 10 ps

The 20 worst output ends now agree within 6.8 ps, against 8.2 to 21.9 ps on the
``rd_data`` registers in the candidate. Sign-off's output hold at FF is +46.5 ps
(``ring_out_valid``). The VSS drop rose from 1.22% to 2.00% (14.0 mV at the trunk buffer
``clkbuf_2_1__f_core_clk``, limit 2.4%), since the clock wires are now at default width
and spacing; VDD reads 1.45% (10.1 mV at ``u_cnt1.u_macro``).

Core reset mends
----------------

A functional core reset no longer clears the holding register, ``response_status``,
``response_data``, ``response_blank`` or the memory-test fail bits; only the test-mode
reset does. A ring request left high by a core reset is answered with status 2 only after
16 core cycles, and the TAP loads the fail bits once, as its synchronized done rises. The
testbench's ``reset_core`` run now sweeps a core reset over the odd word of a table row and
over a ring read and a ``STATUS`` write, and ``mbist`` sweeps one over the capture of a
failing ``MBIST_STATUS``. On the RTL before the mend (6906143) they fail, for example:

.. code-block:: text

   even word 0x204a after the odd word was repeated reads 0x00000000, expected 0xaaaa5ff5
   read of 0x0000 with a 80-cycle core reset 23 core cycles after its header answered with
     status 2 and 0x00000000, leaving 57.3 ns before the reset pin rose
   MBIST_STATUS reads 0x4000 with the core reset 59.8 ns before the capture, expected 0x47ff or 0x0000

In this run all 12 runs passed on the RTL (``bench``) and from four start states on the
synthesized and final netlists (``gatesim``), with 30 of 30 mutants and 20 of 20 control
mutants caught, 98.6% of lines and 95.6% of branches covered. Each half of the fail-bit mend
(the TAP's single load, the core's kept fail bits) alone gives the right values at the
ports, so the ``mbist`` sweep cannot tell which half is missing, only that both are.

scan_en in the shift mode
-------------------------

The four modes held ``scan_en`` by case analysis, so no run timed it. The shift mode now
leaves it free, with two input windows: the limits' window for every scan port (0 to 3 ns
after a rising edge of the 10 ns shift clock) and the production test's (1 ns to 2 ns after
a falling edge). A first attempt gave only the second window and a false path to the scan
flops' D pins. ``signoff --only sdc,constrained`` failed it: the window did not cover the
limits' [0, 3] ns, and the false path took the bounds off the shift crossings. The second
attempt, in this run, passed ``sdc``, ``constrained``, ``exceptions`` and ``slack``:

.. list-table::
   :header-rows: 1

   * - scan_en path, shift mode
     - SS
     - FF
   * - setup to the core flops' test enables
     - +2.091 ns
     - +2.495 ns
   * - setup to the falling-edge flop ``u_tap.tdo_out``
     - +1.361 ns
     - +1.616 ns
   * - hold
     - +70.8 ps
     - +28.4 ps

The scan_en figures come from ``report_checks -from scan_en`` on the development layout of
0f9c603, which equals this run's (same DEF figures and slack); the worst shift setup of this
run's ``slack`` check is the falling-edge flop's, +1.3606 ns at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate (e074462)
     - This run
   * - Setup, worst (mode, corner)
     - +97.1 ps
     - +106.7 ps (``tdo``, FF); +112.0 ps at SS in ``func``
   * - Hold, FF and SS
     - +3.0 ps, +21.8 ps
     - +3.0 ps, +19.5 ps
   * - Hold cells
     - 869
     - 640
   * - ``core_clk`` register skew at SS
     - 48.5 ps
     - 57.9 ps
   * - Port-register skew, ``core_clk`` at SS
     - 20.9 ps
     - 22.9 ps
   * - Power with macros, workload and idle
     - 37.44 mW, 3.52 mW
     - 37.55 mW, 3.51 mW
   * - Static drop, VDD and VSS
     - 1.47%, 1.22%
     - 1.45%, 2.00%
   * - Synthesized cells, wire length
     - 44,242, 788 mm
     - 44,157, 790 mm
   * - Global-route overflow, router violations
     - 2 (free tracks), 0
     - 3 (free tracks), 0

Hashes
------

``runs/release-3.0.sha256``, the base of 3.x metal revisions:

.. code-block:: text

   fd0c1590dcd173b9cb5c0b8c41e2d179d9ca8456adf43dd3c3d598421db12ff7  build/flow/final/mcw.def
   4cb4a19ee9238a11764ad37cf459c12ac588bb102c9b00ae2b28ca7eb4004756  build/flow/final/mcw.gds

The development build of 0f9c603 and the make signoff of 0e60ce8 gave the same DEF sum, so
the layout repeats at the pinned thread count.

The candidate run of e074462
----------------------------

Release 3.0 is a full mask set, and its job is power: each of the 17 macro clock pins is
gated by access, so that a macro draws its Liberty power only on the cycles that use it.
``make signoff`` of commit e074462 (layout flow of dcdb8cf, frozen RTL c660627), on a clean
checkout in an empty build folder, rebuilt the block from synthesis to GDS, built and read back the views, ran the
whole sign-off with ``--record`` and every own check with its bad input.

The whole run ended ``SIGNOFF PASS`` with 28 checks passed, ``lock``, ``crossings``,
``equiv``, ``rtl``, ``power``, ``ir`` and ``clocks`` among them, and ``make signoff-release``
on the same build ended ``SIGNOFF PASS`` under ``--release``. Every own check passed and each
failed on its bad input except ``output-hold``, which fails on this layout (section
Output-port hold in the repair), so that ``output-hold-test`` stopped for another reason, and
``make signoff`` ended with ``signoff: FAIL: output-hold output-hold-test``.
``signoff/pending`` held no row. The five targets of 3.0 are met. Until ``output-hold``
passes, 3.0 is a candidate and not released; its final DEF and GDS have the sums in section
Hashes.

The first candidate
~~~~~~~~~~~~~~~~~~~

``make signoff`` of dcdb8cf, on a clean checkout in an empty build folder, made the same
layout (its DEF and GDS have the sums in section Hashes). That checkout was first
made in a folder with no lock beside it, and its first whole run was stopped after ``lock``
read not applicable; started again in the same checkout and build folder, with the lock
beside it, the whole run ended ``SIGNOFF PASS`` with 28 checks passed, ``lock`` among them.
``revision-test`` then stopped with ``failed for another reason``: the testbench failed on
the flipped revision bit as it must (``ID reads 0x4d430301, expected 0x4d430300``), but the
check still looked for the 2.0 values. e074462 builds the expected message from
``revision/mcw_revision.sv``. ``output-hold`` failed there as it does here, with the same
figures. Every other own check passed and failed on its bad input.

The e074462 run was first started at once in its own clean checkout; it was stopped during its
whole sign-off run, when the dcdb8cf run had shown the ``output-hold`` miss, and started again
in the same checkout after its build folder was emptied. The figures of this record are those
of that second start, whose layout equals the dcdb8cf one.


Sources and revision
~~~~~~~~~~~~~~~~~~~~

c660627 is the frozen RTL of 3.0. A clock gate stands in each SRAM wrapper for each macro
clock pin, behind the wrapper ``macro_clock_gate`` (``rtl/macro_clock_gate.v``), an
``ICGx8DC_ASAP7_75t_R`` (P2 of the design review: an ``ICGx1`` gives about 385 ps of slew on a
macro pin against its 227 ps limit). A single-port macro's gate is enabled by the ``ce`` that
the macro samples after the collar's select, a two-port macro's read and write gates by its
``ren`` and ``wen``. The gates' test input is tied low, following the scan plan for macros:
no scan load or capture depends on a macro, since its read data is forced to zero in test
mode, so the macro needs no clock in shift (specification, section Test). ``ID`` reads
0x4D430300 and ``IDCODE`` 0xC4D43001, set in the RTL, in ``revision/mcw_revision.sv`` and in the revision tables of the interface
specification and the integration notes, which hand out each ``IDCODE[31:28]`` code once
from the table of used codes (1, 2, 3, 8 and 12) and close the 1.x and 2.x lines to metal
revisions (P1). Nothing else in the RTL changed. On that commit ``signoff run --only
lock,design,bench,mutants,coverage`` passed on the locked testbench: 17 of 17 bench runs, 30
of 30 mutants and 20 of 20 control mutants killed, no pending row.

In this run the testbench read both values on the RTL (``bench``) and on the synthesized and
final netlists (``gatesim``, 24 of 24), and ``make revision-test`` failed the testbench on
an RTL with revision bit 0 flipped, as it must:

.. code-block:: text

   revision-test: tests/cases/mcw_ring.revision_bit.sed must fail the testbench with ID 0x4d430301
   revision-bench: FAIL, see build/checks/revision-test/run/bench.log
   MISMATCH at cycle 322: ID reads 0x4d430301, expected 0x4d430300
   MISMATCH at cycle 1071: ID reads 0x4d430301, expected 0x4d430300
   MISMATCH at cycle 8214: ID reads 0x4d430301, expected 0x4d430300
   revision-test: PASS

Power
~~~~~

Sign-off's power analysis is windowed to the workload run's steady window, 2,642.5 to
7,346.5 ns (``[power]`` of ``signoff/mcw_common.toml``, P4; the cause is confirmed on the 2.0
layout in ``runs/power-window.rst``). In that window the standard cells draw 15.00 mW by
sign-off and 14.95 mW by the own measure. Each macro's Liberty power in the window, its
addition from the limits and its total against its figure (``power`` of this run,
``build/signoff/mcw/power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty (mW)
     - Addition (mW)
     - Total (mW)
     - Figure (mW)
   * - ``u_buf0_hi``, ``u_buf0_lo``
     - 1.221, 1.219
     - 2.96
     - 4.181, 4.179
     - 4
   * - ``u_buf1_hi``, ``u_buf1_lo``
     - 1.221, 1.221
     - 2.96
     - 4.181, 4.181
     - 4
   * - ``u_buf2_hi``, ``u_buf2_lo``
     - 1.256, 1.256
     - 2.96
     - 4.216, 4.216
     - 4
   * - ``u_buf3_hi``, ``u_buf3_lo``
     - 1.268, 1.270
     - 2.96
     - 4.228, 4.230
     - 4
   * - ``u_l1_hi``, ``u_l1_lo``
     - 1.286, 1.287
     - 1.46
     - 2.746, 2.747
     - 2.5
   * - ``u_l2``
     - 1.849
     - 1.46
     - 3.309
     - 2.5
   * - ``u_cnt1``
     - 4.122
     - 0.28
     - 4.402
     - 2
   * - ``u_cnt2_even``, ``u_cnt2_odd``
     - 2.141, 2.141
     - 0.28
     - 2.421, 2.421
     - 2
   * - 14 macros
     - 22.756
     - 28.90
     - 51.66
     - 

Every total is at or above its figure, so no addition has to be raised and ir lists no miss.
The closest are the cell-buffer macros, 0.18 to 0.23 mW above 4 mW, and the level-2 count
macros, 0.42 mW above 2 mW.

The own check ``instance-power`` on the final netlist of this run (macros at their Liberty
power, TT, ``func``):

.. code-block:: text

   instance-power: window     sequential  combinational     clock    macros     cells     total  (mW)
   instance-power: workload        5.679          4.239     5.033    22.485    14.953    37.438
   instance-power: idle            0.466          0.023     1.229     1.805     1.718     3.522
   instance-power: PASS, workload power 37.44 mW with the macros, limit 45 mW
   instance-power: PASS, idle power 3.52 mW with the macros, limit 5 mW
   instance-power: PASS, idle standard-cell power 11.49% of the workload's, limit 15%
   instance-power: PASS, all 3 targets met

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 2.0
     - 3.0, this run
     - Measured by
   * - power at the workload, one instance with its macros
     - at most 45 mW
     - 55.4 mW
     - 37.44 mW
     - ``instance-power``
   * - power at idle, macros included
     - at most 5 mW
     - 42.4 mW
     - 3.52 mW
     - ``instance-power``
   * - standard-cell idle power
     - at most 15% of the workload's
     - 11.5%
     - 11.49%
     - ``instance-power``
   * - ``core_clk`` register skew at SS
     - at most 100 ps
     - 126.0 ps
     - 48.5 ps
     - ``clock-trees``
   * - hold cells
     - at most 1,508
     - 1,508
     - 869
     - ``hold-buffers``

The 2.0 power figures are those of the integration notes; the same check read 55.36 and
42.36 mW and 11.53% on the 2.0 release build (``runs/power-window.rst``).

Clock tree and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-trees`` on the final layout, extracted wires, derates removed:

.. code-block:: text

   clock-trees: core_clk register skew 48.5 ps at SS, within the limit of 100 ps
   clock-trees: SS done, 0 faults
   corner SS, parasitics build/flow/final/mcw.spef, derates removed
   clock     registers macros   gates    min ps   mean ps    max ps  skew ps macro lead ps tdo lead ps   nets
   core_clk      16999     17    2268     296.5     317.8     345.0     48.5          88.3           -   2269
   ring_clk        129      0      32     304.3     314.4     315.1     10.8             -           -     33
   tck              67      0      32     332.6     345.6     346.3     13.7             -       308.6     33
   clock-trees: FF done, 0 faults
   corner FF, parasitics build/flow/final/mcw.spef, derates removed
   clock     registers macros   gates    min ps   mean ps    max ps  skew ps macro lead ps tdo lead ps   nets
   core_clk      16999     17    2268     169.7     184.0     200.8     31.2          58.2           -   2269
   ring_clk        129      0      32     155.9     163.2     164.2      8.3             -           -     33
   tck              67      0      32     170.5     179.5     180.6     10.1             -       159.9     33
   clock-trees: PASS, every register measured on a tree, core_clk skew within limit

Where the 2.0 spread came from, the three 3.0 layouts and the branches of this one are in
``runs/clock-skew.rst``: register-group gates whose registers lay in two far clusters, and
macro gates loading the trunk, both mended at their cause in dcdb8cf. Hold cells by the class
of their end point (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0
     - 3.0
   * - scan input
     - 620
     - 455
   * - port input
     - 56
     - 17
   * - macro input
     - 0
     - 0
   * - functional data
     - 832
     - 397
   * - output port
     - 0
     - 0
   * - other
     - 0
     - 0
   * - total
     - 1,508
     - 869

Of the 869, the tree stage added 383, the route stage 413 and the ECO stage 73 (52 in the
functional mode, 21 in shift).

Macro clock gates and lead
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make macro-paths`` on this run's layout and parasitics, in the functional mode. Each gate
stands next to its macro's clock pin and hangs on the trunk through a ``BUFx6f`` at its tap.
Arrivals are without derates; slacks are with them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Delay SS
     - Pin slew SS
     - Lead SS
     - Lead FF
     - Enable hold FF
   * - ``u_buf0_hi``, ``u_buf0_lo``
     - 42.9, 44.8
     - 39.7, 40.8
     - 97.6, 93.5
     - 62.4, 59.8
     - 149.7, 149.9
   * - ``u_buf1_hi``, ``u_buf1_lo``
     - 44.7, 43.6
     - 40.0, 40.7
     - 89.1, 92.7
     - 56.4, 58.6
     - 142.2, 133.3
   * - ``u_buf2_hi``, ``u_buf2_lo``
     - 47.6, 49.0
     - 40.4, 40.7
     - 97.1, 93.3
     - 65.4, 63.1
     - 157.7, 153.6
   * - ``u_buf3_hi``, ``u_buf3_lo``
     - 50.4, 49.3
     - 40.7, 40.4
     - 88.3, 92.4
     - 59.3, 62.9
     - 150.0, 154.5
   * - ``u_cnt1`` write, read
     - 47.6, 48.4
     - 40.9, 42.7
     - 97.7, 97.3
     - 65.5, 65.5
     - 174.1, 173.6
   * - ``u_cnt2_even`` write, read
     - 50.4, 49.8
     - 41.0, 40.0
     - 89.8, 90.2
     - 60.3, 60.7
     - 170.9, 162.7
   * - ``u_cnt2_odd`` write, read
     - 51.9, 52.3
     - 41.4, 41.7
     - 85.2, 84.0
     - 56.8, 55.8
     - 178.9, 166.2
   * - ``u_l1_hi``, ``u_l1_lo``
     - 53.7, 52.6
     - 41.3, 41.1
     - 63.4, 66.3
     - 38.9, 41.0
     - 124.4, 129.3
   * - ``u_l2``
     - 51.7
     - 40.5
     - 83.5
     - 55.6
     - 145.5

Times are in ps. The pin slew at SS is at most 42.7 ps against the macro pins' 227 ps limit,
and ``electrical`` found no pin over its limit. Every lead lies in the specification's range
of 40 to 180 ps at SS (section Core timing), from 63.4 ps (``u_l1_hi``) to 97.7 ps; the mean
is 87.8 ps at SS and 57.5 ps at FF (register mean 317.8 ps at SS, 183.9 ps at FF). The
enable hold at FF is the worst hold path into each gate's ``ENA``, at least 124.4 ps; at SS
it is at least 260.0 ps.

The 20 worst gate enable paths at SS, setup slack in ps with derates, captured at the gate's
clock pin:

.. code-block:: text

   enable      355.0  u_counts.entry_valid[3]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      356.2  u_counts.entry_issued[3]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      358.9  u_counts.entry_valid[0]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      362.7  u_counts.entry_valid[0]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      373.1  u_counts.entry_handle[0]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      376.9  u_counts.entry_handle[0]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      379.1  u_counts.entry_valid[1]$_SDFFE_PP0P_/QN -> u_cnt2_even.u_write_gate.u_icg/ENA
   enable      379.5  u_counts.entry_valid[3]$_SDFFE_PP0P_/QN -> u_cnt2_even.u_write_gate.u_icg/ENA
   enable      381.4  u_l1_hi.collar_active$_DFF_P_/QN -> u_l1_hi.u_macro_gate.u_icg/ENA
   enable      385.9  u_counts.entry_issued[0]$_SDFFE_PP0P_/QN -> u_cnt2_odd.u_write_gate.u_icg/ENA
   enable      419.6  u_l1_lo.collar_active$_DFF_P_/QN -> u_l1_lo.u_macro_gate.u_icg/ENA
   enable      427.1  u_counts.entry_handle[9]$_SDFFE_PP0P_/QN -> u_cnt2_even.u_write_gate.u_icg/ENA
   enable      443.8  u_cnt2_even.collar_active$_DFF_P_/QN -> u_cnt2_even.u_read_gate.u_icg/ENA
   enable      451.6  u_l2.collar_active$_DFF_P_/QN -> u_l2.u_macro_gate.u_icg/ENA
   enable      453.9  u_cellbuf.ce_q[2]$_SDFF_PP0_/QN -> u_buf2_hi.u_macro_gate.u_icg/ENA
   enable      456.0  u_cellbuf.ce_q[3]$_SDFF_PP0_/QN -> u_buf3_hi.u_macro_gate.u_icg/ENA
   enable      457.9  u_cnt2_odd.collar_active$_DFF_P_/QN -> u_cnt2_odd.u_read_gate.u_icg/ENA
   enable      462.0  u_buf2_hi.collar_active$_DFF_P_/QN -> u_buf2_hi.u_macro_gate.u_icg/ENA
   enable      462.5  u_cellbuf.ce_q[3]$_SDFF_PP0_/QN -> u_buf3_lo.u_macro_gate.u_icg/ENA
   enable      468.9  u_counts.release_data_q[0]$_SDFF_PP0_/QN -> u_cnt2_odd.u_read_gate.u_icg/ENA

The worst path on each side of every macro, slack in ps (read and read hold from the macro
clock, write and hold into the inputs; no hold cell stands in any macro's input cone, so the
bare hold equals the hold):

.. list-table::
   :header-rows: 1

   * - Macro
     - Read setup SS
     - Write setup SS
     - Input hold SS
     - Input hold FF
     - Read hold SS
   * - ``u_buf0_hi``, ``u_buf0_lo``
     - 661.9, 638.7
     - 412.8, 436.4
     - 149.3, 147.7
     - 55.0, 53.9
     - 112.5, 117.9
   * - ``u_buf1_hi``, ``u_buf1_lo``
     - 636.2, 628.4
     - 361.1, 404.7
     - 136.4, 132.7
     - 41.0, 38.1
     - 107.7, 103.0
   * - ``u_buf2_hi``, ``u_buf2_lo``
     - 652.1, 648.3
     - 345.9, 402.4
     - 161.9, 154.1
     - 59.9, 55.4
     - 88.8, 90.9
   * - ``u_buf3_hi``, ``u_buf3_lo``
     - 677.4, 695.5
     - 401.3, 316.4
     - 135.7, 143.7
     - 50.3, 56.5
     - 113.5, 102.9
   * - ``u_cnt1``
     - 575.5
     - 474.6
     - 192.6
     - 74.8
     - 126.4
   * - ``u_cnt2_even``, ``u_cnt2_odd``
     - 535.5, 539.5
     - 251.5, 236.3
     - 169.0, 174.4
     - 64.9, 65.1
     - 133.8, 128.7
   * - ``u_l1_hi``, ``u_l1_lo``
     - 599.2, 563.9
     - 308.7, 372.9
     - 106.3, 106.5
     - 20.7, 24.6
     - 110.9, 110.7
   * - ``u_l2``
     - 596.7
     - 376.3
     - 132.2
     - 48.6
     - 101.1

The specification sets the range from these paths: the input hold of ``u_l1_hi`` at FF
(20.7 ps at 38.9 ps of lead) bounds the lead from below near 30 ps at SS, and the read hold of
``u_buf2_hi`` at SS (88.8 ps at 97.1 ps) from above near 185 ps. The enable paths, which lose
the gate's delay as well, leave 355.0 ps at SS, and bound the lead only near 440 ps.

Output-port hold in the repair: a miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make output-hold`` sets the routing stage's reading of each output's hold at FF, before its
repair, beside the whole run's, for sign-off's 20 worst output ends, and allows 10 ps. On this
layout it fails:

.. code-block:: text

   output-hold: rank  port                       repair  signoff    diff
   output-hold:    1  ring_out_valid               45.3     44.9     0.4
   output-hold:    2  rd_data[179]                 70.0     50.7    19.3
   output-hold:    3  rd_data[223]                 70.6     50.9    19.7
   output-hold:    4  rd_data[252]                 69.7     51.0    18.7
   output-hold:    5  rd_data[202]                 71.1     51.5    19.6
   output-hold:    6  rd_data[60]                  70.5     51.7    18.8
   output-hold:    7  rd_data[214]                 71.0     51.7    19.3
   output-hold:    8  rd_data[31]                  70.6     51.8    18.8
   output-hold:    9  rd_data[181]                 71.8     51.9    19.9
   output-hold:   10  rd_data[121]                 71.8     52.1    19.7
   output-hold:   11  rd_data[159]                 70.8     52.1    18.6
   output-hold:   12  rd_data[77]                  71.1     52.3    18.8
   output-hold:   13  rd_data[40]                  71.6     52.4    19.2
   output-hold:   14  rd_data[100]                 71.1     52.6    18.5
   output-hold:   15  rd_data[254]                 70.7     52.7    18.0
   output-hold:   16  rd_data[71]                  71.9     52.7    19.2
   output-hold:   17  rd_data[183]                 73.3     52.7    20.6
   output-hold:   18  rd_data[141]                 70.3     52.7    17.6
   output-hold:   19  rd_data[199]                 71.6     52.8    18.8
   output-hold:   20  rd_data[208]                 71.0     52.8    18.2
   output-hold: FAIL, 19 of 20 beyond 10 ps, first rd_data[179] differs by 19.3 ps

Over all outputs, the repair's reading less sign-off's is 0.6 ps on average for ``desc_data``
(64 bits), 1.3 ps for ``ring_out_data`` and 8.2 to 21.9 ps (16.6 ps on average) for the 256
bits of ``rd_data``, which are launched by ``u_cellbuf.data_q``. In 2.0 the 20 worst ends
were 19 ``desc_data`` bits and ``ring_out_valid`` at 41.7 to 45.7 ps, within 2.0 ps of the
repair; in 3.0
``desc_data`` holds by more, and the ``rd_data`` bits, which then lay beyond the 20 worst,
are the worst core_clk outputs at 50.7 to 52.8 ps.

The cause was read on the development build of dcdb8cf (the same layout): the first part of
the routing stage, up to the reading, was run again and the path to ``rd_data[179]`` reported
at FF, and the same path reported on the final database with sign-off's FF parasitics. On the
global routes the stage from the root buffer through its net to the output of the trunk buffer
``clkbuf_1_0_0_core_clk`` takes 51.2 ps, against 29.5 ps on the extracted wires, and the stage
to ``clkbuf_4_2__f_core_clk`` 39.8 against 27.4 ps, so the clock of ``u_cellbuf.data_q[179]``
arrives at 214.2 ps against 171.4 ps. In the final layout the root net runs 137 um and the net
before ``clkbuf_4_2__f_core_clk`` 144 um, mostly on M6 and M7 under the clock's non-default
rule (``CTS_NDR_0``). On the global routes the root net carries 28.0 fF of wire, against
21.0 fF in sign-off's FF parasitics with its 5 to 8 fF of pins, and the other net 23.7 fF
against 19.9 fF in all. The global-route estimate takes each layer's resistance and
capacitance from the kit's table for a default wire, and does not see the rule's width and
spacing; that is the likely cause, read on these two nets only. The ``rd_data`` registers hang
on that half of the trunk, while the register that the budgets count from stands at the mean
of all port registers, so the repair reads their hold about 17 ps high. The ``desc_data``
registers hang on the other half, whose first buffer reads 22.5 against 16.7 ps. The global-route
estimate of the clock trunk's wires is the cause; the layout's ECO stage, which repairs on
extracted wires, found no output under hold, and sign-off's output hold is at least +44.9 ps
at FF. No hold cell stands on an output port.

The check stays as it is and fails, and ``output-hold-test``, which moves one reading by 25 ps,
stops with ``failed for another reason``, since its base already fails.

A trial of the mend, not kept in this release: in a development checkout of dfe0177 with the
development build of dcdb8cf, the routing stage took the 35 clock nets off the tree's
non-default rule before its global route, so that the estimate and the routed wires have the
same width and spacing, and the layout was made again from the routing stage on. On that
trial layout ``make output-hold``, against ``signoff run --only slack`` of the same layout in a
folder of its own, passed: the 20 worst output ends (``ring_out_valid`` and 19 ``desc_data``
bits, 45.3 to 51.1 ps by sign-off) agree within 4.5 ps, and the ``rd_data`` bits within 1.0
to 8.1 ps. Sign-off's slack passed (setup +136.7 ps at SS in func, worst +97.0 ps at the
``tdo`` output at FF; hold +3.0 ps at FF, +19.8 ps at SS; output hold +45.3 ps at FF), the
core_clk register skew read 55.1 ps at SS (``make clock-trees``) and the hold cells 777
(``make hold-buffers``). The trial's whole sign-off, other own checks, clock slew and
drop were not run. The mend changes the layout, so it goes in with the next ``make
signoff``, which releases 3.0 if it passes.

Static drop
~~~~~~~~~~~

``ir`` of this run, in the workload's steady window with the additions above:

.. code-block:: text

   PASS  ir           2 of 2 items passed
      drop/VDD | pass | 1.4697 % (at most 2.4), 10.3 mV at u_cnt1.u_macro (193.492, 135.552)
      drop/VSS | pass | 1.2176 % (at most 2.4), 8.52 mV at u_cnt1.u_macro (193.492, 135.552)

Both rails are worst at ``u_cnt1``, whose Liberty power in the window (4.12 mW) is the
largest of the macros. The 2.0 run read 1.80% on VDD and 1.34% on VSS at ``u_cnt2_odd``,
with the ungated macros charged their 2.0 additions over the whole run.

The top's share of the drop is given again in the integration notes (section Static drop):
0.93% on VDD and 1.18% on VSS at the workload, 1.16% and 1.48% at 1.25 times the peak.

Whole sign-off
~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        17 of 17 items passed, 94 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  crossings    12 of 12 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  lvs          7 of 7 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 939 s
   PASS  power        5 of 5 items passed, 972 s
   PASS  parasitics   3 of 3 items passed, 1132 s
   PASS  electrical   25 of 25 items passed, 1132 s
   PASS  slack        72 of 72 items passed, 1149 s
   PASS  corners      17 of 17 items passed, 1149 s
   PASS  macros       19 of 19 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  routing      6 of 6 items passed, 1667 s
   PASS  exceptions   3 of 3 items passed, 2161 s
   PASS  constrained  33 of 33 items passed, 2162 s
   PASS  clocks       44 of 44 items passed, 2162 s
   PASS  sdc          40 of 40 items passed, 2164 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, bench, design, placement, coverage (98.6% of
lines, 95.5% of branches), crossings, mutants (30 of 30, 20 of 20 control mutants), equiv,
gatesim, grid, lvs, rtl, parasitics, electrical, corners, slack, macros, drc, power,
exceptions, constrained, clocks, sdc, ir, routing and goals. The views read-back ran in the
same ``make signoff`` and passed, at SS, TT and FF, 1,370 setup and hold checks of 706
budgeted port bits within 60 ps worse and 10 ps better than the block's own.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, mbist
     - +153.0
     - +144.3
     - +97.1
     - +21.8
     - +9.2
     - +3.0
   * - shift
     - +223.9
     - +144.3
     - +97.1
     - +21.8
     - +9.2
     - +3.0

Slack is in ps, the worst of register paths and output ports. The worst setup at SS is a path
inside the emitter (``u_emitter.segment_bits[1]`` to ``u_emitter.current_last``), and at TT
and FF the ``tdo`` output. The worst hold at SS and TT is the input ``ring_in_data[27]`` into
``u_ring.in_data[27]``, and at FF a shift path between two ``u_context`` flops. Output ports
hold by at least +44.9 ps at FF and +103.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - port register skew, core_clk
     - 20.9 ps at SS, 15.0 at TT, 12.4 at FF (window 58.8 ps)
   * - clock slew at registers, TT
     - 33.4 ps (at most 60)
   * - die area, aspect
     - 44,998 um2, 1.400
   * - synthesized cells, cells in the final netlist, cell area
     - 44,242, 55,058, 10,434 um2
   * - router violations, DRC markers judged
     - 0, 0
   * - global-route overflow
     - 2 tracks on 2 gcell edges over the adjusted capacity, all with free tracks
   * - wire length
     - 788 mm (830 mm in 2.0)
   * - power at the workload, steady window
     - 66.65 mW, of which the macros draw 51.66 mW with their additions
   * - static drop
     - VDD 1.470% (10.3 mV at ``u_cnt1.u_macro``), VSS 1.218% (8.52 mV at
       ``u_cnt1.u_macro``), at most 2.4%

Sign-off counts 44,242 synthesized cells against 45,289 in 2.0. A synthesis of the 2.0 release
commit in a folder of its own, set beside this one unit by unit (the flow's own count, 45,303
against 44,256), gives the difference: the eight cell-buffer wrappers, each with its gate, came
out about 50 cells smaller each, the other macro wrappers 10 to 30, ``u_ring`` 94, and
``u_alloc`` 459 cells smaller with its RTL unchanged. Synthesis was not asked why; the
equivalence and gate-level runs above pass on the netlist as it is.

Spares as built
~~~~~~~~~~~~~~~

``make spares`` on the final layout:

.. code-block:: text

   spares: farthest logic cell u_buf2_hi._0505_ at 28.3 um from its nearest cluster (plan 30.0 um)
   spares: PASS, 0 used

The 68 clusters of the plan (specification, section Spare cells) stand in every region, all
free, with 1,224 spares and 1,088 input ties (186.4 um2). They are the base of 3.x metal
revisions.

Own checks on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift, chain-balance
     - 16 chains of 1,074 or 1,075 flops (spread 0.09%) shift and follow the DEF, 17,194
       scan flops with the 136 spares
   * - reset-x
     - no flop unknown after a functional or a test-mode reset, RTL and netlist
   * - scan-capture, scan-bound
     - 17,194 of 17,194 flops compared in 16 captures of 4 patterns, none wrong or unknown;
       no unknown from the macros reached a flop or a scan output
   * - instance-power
     - 37.44 mW at the workload (limit 45), 3.52 mW at idle (limit 5), standard cells at idle
       11.49% of the workload's (limit 15%)
   * - vt-mix
     - SLVT 2.50% of logic cells (limit 35%), RVT 90.88%, LVT 6.63%
   * - utilization
     - 54.00% after scan replacement, 56.84% final
   * - mbist-netlist
     - 14 macros pass in 2,576 core cycles through the documented TAP sequence
   * - pins, route-layers, clock-trees
     - 746 pins on their sides and layers, no signal above M7, every register on a tree,
       core_clk skew 48.5 ps at SS (limit 100) and 31.2 ps at FF
   * - spares, port-buffers
     - 68 clusters as planned, every spare free on its own tie, farthest logic cell 28.3 um;
       366 port buffers within 2.7 um of their pins
   * - views-readback
     - passes at SS, TT and FF within 10 ps
   * - mbist-force
     - one read bit of each macro type forced at 1 and at 0: each fails alone, every other
       macro passes
   * - tap-sequence
     - the interface specification's table is the sequence that the benches drive
   * - revision-test
     - the testbench fails on the RTL with revision bit 0 flipped
   * - output-hold, macro-paths, hold-buffers
     - output-hold fails (section Output-port hold in the repair), and output-hold-test stops
       for another reason; macro paths and hold cells as in the sections above (869 hold cells,
       limit 1,508)

Each of these checks but ``output-hold`` failed on its bad input in the same run: among the new ones,
``instance-power-test`` (idle activity with every clock gate open: standard cells at idle
220.59% of the workload's; with every macro clock pin toggling each cycle as in 2.0: 42.64 mW
at idle), ``clock-trees-test`` (a slow leaf: 167.3 ps at SS) and ``hold-buffers-test`` (a
second hold cell beside each one named as such: 1,665 against 1,508).

Release bars
~~~~~~~~~~~~

``make signoff-release``, that is ``signoff run signoff/mcw.toml --release``, ran on the same
build in ``build/signoff/release``, from the same checkout of e074462, once ``make signoff``
had ended, with ``signoff/pending`` empty and the ``runs/signoff.csv`` that the whole run's
``--record`` had written (the figures of this record):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  rtl          7 of 7 items passed, 1119 s
   PASS  ir           2 of 2 items passed, 1797 s
   PASS  clocks       44 of 44 items passed, 2389 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mcw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed, the recorded figures included. The own check
``output-hold`` is not one of them, and it still fails.

Hashes
~~~~~~

The candidate's final DEF and GDS. They go into ``runs/release-3.0.sha256``, the base of 3.x
metal revisions, only once 3.0 is released; the mend of ``output-hold`` changes the layout.

.. code-block:: text

   09cd057f35f7a612db89cd216dd76fcf56fdd71b47a12ada7c45ea0529a2d81c  build/flow/final/mcw.def
   a99260f879d0f3ed098d4caff48347e18f966f7380b752d15b2fd98eaa85fe25  build/flow/final/mcw.gds

The development build of dcdb8cf and the first candidate gave the same two sums, so the layout
repeats at the pinned thread count.

Release 2.0 rebuilt
~~~~~~~~~~~~~~~~~~~

Main now builds 3.0 only. Release 2.0 was rebuilt from its release commit 46a07c1 in a
checkout and build folder of its own (``make gds``), and its final DEF and GDS equal
``runs/release-2.0.sha256``; the run is recorded in ``runs/rebuild-2.0.rst``. The README gives
the rebuild instructions of 2.0 beside those of 1.x.

