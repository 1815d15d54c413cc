Third full sign-off
===================

The third whole run took a layout built on the frozen outline (250.992 by 179.28 um) from
879d5d7, with the second grid plus M3 straps at 5.4 um, the ECO padding to 10 ps (25 ps
between clocks) and the reorder rule for synchronizer first stages. It ran with
``--record`` in 49 minutes and ended in ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  equiv    registers: 129 of 17056 registers' next states differ from the synthesised netlist:
                  u_context.entry[0].bitmap[0].copy_bits_q[49], ... and 124 more
   FAIL  rtl      registers: 128 of 17056 registers' next states differ from the RTL
   OPEN  gatesim  16 of 24 items passed: final/test=fanout64: MISMATCH at cycle 5028: descriptor 49 of
                  cell 0: got ... port 50 ..., expected ... port 49
   FAIL  slack    hold/func/FF: -0.005201 ns, u_context.entry[14].bitmap[3].copy_bits_q[63]$_DFF_P_/QN to
                  u_cellbuf.bank_gate[3].bank_wdata_q[178]$_DFF_P_/SI; 2 of 36065 endpoints miss
   OPEN  ir       drop/VDD: 2.7437 % (at most 2.4), 19.2 mV at u_cnt1.u_macro (193.492, 135.552)
                  drop/VSS: 3.8583 % (at most 2.4), 27 mV at u_cnt2_even.u_macro (211.828, 138.192)

Crossings, electrical and structure passed, and failed only on pending rows that no longer
matched. Routing, DRC and LVS passed.

The netlist was broken in the clock tree stage, not in routing: equivalence against the RTL
held for the placed netlist and failed for the one after the tree. The scan reorder found
the pin that takes a chain's last flop by walking back from the scan output through buffers.
Repair had put a buffer on the last flop's output of one chain that also drove the bit 49 of
every context bitmap, so the walk went through it and gave its functional loads to the new
last flop. The walk now stops at any buffer that drives more than the chain's own tail. An own
simulation of the broken netlist in the team's simulator failed the same way, which confirmed
that the fault was in the netlist and not in sign-off's simulator.

The hold miss came from the extraction. Read with sign-off's own parasitics, the layout tool
gives the same -5.1 ps on that path. Read with its own extraction it gives +15.1 ps, and the
clock and flop delays at FF come out about 40% shorter. The repair on the routed layout now
has OpenROAD extract the DEF as sign-off does, reads the result back, and pads to 3 ps (5 ps
between clocks).

The drop moved from 3.0% and 4.2% to 2.7% and 3.9%. The worst points stay at the count
macros, where sign-off draws each macro's current at one node.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack, worst
     - +97.4 ps
     - +86.4 ps
   * - port register skew
     - 37.4 ps
     - 56.3 ps
   * - placed cells, utilization
     - 54,406, 57.1%
     - 54,090, 56.5%
   * - hold slack, worst
     - -15.6 ps (shift FF)
     - -5.2 ps (func FF)
   * - drop, VDD and VSS
     - 3.0%, 4.2%
     - 2.7%, 3.9%
