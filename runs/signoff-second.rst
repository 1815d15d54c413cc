Second full sign-off
====================

The second whole run took the layout built from 879d5d7 with the fixes that the first run
called for: ports that meet logic buffered, chains reordered by clock leaf, the ring and
TAP trees delayed to the core tree's mean, hold padded per mode on the extracted wires to
5 ps, the first stronger grid (M6 at 5.4 um, M7 at 10.8, M8 2 um at 12.5, M9 2 um, M5 of
0.408 um on the macros) and the configuration's crossings, reserved bits and port budgets.
It took 44 minutes and ended in ``SIGNOFF FAIL`` with 25 checks passed and 4 failed.

.. code-block:: text

   FAIL  crossings  reset/core_rst_n: stage 1 of 2 (u_reset.u_ring_sync.stage1) must feed one flip-flop
                    of its own clock and nothing else, and feeds scan_lockup_0_194, u_reset.u_ring_sync.stage2
   FAIL  ir         drop/VDD: 3.0327 % (at most 2.4), 21.2 mV at u_cnt1.u_macro (191.956, 135.552)
                    drop/VSS: 4.2133 % (at most 2.4), 29.5 mV at u_cnt2_even.u_macro (210.34, 138.192)
   FAIL  slack      hold/func/FF: -0.003007 ns, u_context.entry[23].bitmap[2].copy_bits_q[49]$_DFF_P_/QN
                    to u_context.entry[0].bitmap[3].copy_bits_q[4]$_DFF_P_/SI; 2 of 36065 endpoints miss
                    hold/shift/FF: -0.015615 ns, u_ring.request$_DFFE_PP_/QN to
                    u_ring.u_request_sync.stage1$_SDFF_PP1_/D; 18 of 35485 endpoints miss
   ERROR record     runs/signoff.csv has no row for mcw

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - checks passed
     - 20
     - 25
   * - setup slack, worst
     - +68.9 ps
     - +97.4 ps
   * - hold slack, worst
     - -108.0 ps (shift SS)
     - -15.6 ps (shift FF)
   * - drop, VDD and VSS
     - 13.6%, 7.8%
     - 3.0%, 4.2%
   * - port register skew
     - 43.8 ps
     - 37.4 ps
   * - core clock latency, skew
     - 334 ps, 263 ps
     - 343 ps, 325 ps
   * - placed cells, utilization
     - 60,164, 58.0%
     - 54,406, 57.1%
   * - power
     - 95.0 mW
     - 95.1 mW

Gate-level simulation, electrical, sdc and mutants now pass, the last after the bench's own
changes. What is left:

* The reorder ended a run of flops on the first stage of the ring and TAP reset
  synchronizers, ahead of a lockup latch. The rule that kept chain ends off first stages now
  holds for every run between latches.
* Sign-off's extraction reads some hold paths shorter than the layout tool's: by up to 8 ps
  on scan paths, and by up to 21 ps on paths between the clock trees, which are timed in
  shift alone. The per-mode padding now aims at 10 ps, and at 25 ps between clocks.
* The drop is down by a factor of three to four, but still above 2.4%, at the count macros.
  The grid gained M3 straps at 5.4 um for the next run.
