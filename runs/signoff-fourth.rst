Fourth full sign-off
====================

The fourth whole run took the layout of ``make layout`` on the frozen outline from 879d5d7,
with the fixed scan reorder and the hold repair on sign-off's own extraction, and ran with
``--record`` in 41 minutes. Every check passed on its own terms except the static drop. The
verdict is still ``SIGNOFF FAIL``, because six checks failed only on pending rows under which
nothing fails any more (``gatesim``, ``structure``, ``crossings``, ``slack``, ``electrical``,
``record``).

.. code-block:: text

   OPEN  ir     drop/VDD: 2.7421 % (at most 2.4), 19.2 mV at u_cnt1.u_macro (193.492, 135.552)
                drop/VSS: 3.8556 % (at most 2.4), 27 mV at u_cnt2_even.u_macro (211.828, 138.192)
   FAIL  slack  pending/hold/shift/*: nothing fails under the pending row mcw:slack:hold/shift/*: remove the row
   PASS  equiv  6 of 6 items passed
   PASS  rtl    7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func, capture, mbist at FF)
     - +92.0 ps
   * - setup slack at SS, func
     - +150.6 ps
   * - hold slack, worst (every mode at FF)
     - +3.1 ps
   * - hold slack at SS
     - +15.8 ps
   * - drop, VDD and VSS
     - 2.74% (19.2 mV), 3.86% (27.0 mV)
   * - port register skew
     - 57.9 ps (window 58.8 ps)
   * - core clock latency, SS
     - 338 ps
   * - clock slew at registers, TT
     - 33.4 ps
   * - placed cells, cell area, utilization
     - 52,992, 10,147 um2, 56.2%
   * - router violations, DRC markers judged
     - 0, 0 (84,350 in stock rules)
   * - wire length, vias
     - 812 mm, 747,541
   * - power at the workload
     - 95.1 mW, of which 86.4 mW in the macros

The cell count went from 44,423 after synthesis to 52,625 after the tree (taps aside) and
53,006 after routing. Hold repair added 779 cells at the tree, 347 at global route and 79 on
the routed wires, 1,205 in all. Global routing ended with one track of overflow on one gcell
edge, which detailed routing cleared.

Not judged by this run: the own checks (scan shift through every chain, four-state reset,
idle power, SLVT share, MBIST on the final netlist), which the flow of the placed design runs
and which were not rerun on this layout here.
