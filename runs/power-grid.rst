Power grid for the static drop
==============================

The first full sign-off read 13.6% of drop on VDD and 7.8% on VSS against 2.4%. Power at
the workload was 95.0 mW, of which 86.4 mW in the macros: their Liberty power (40.9 mW)
plus the figures of the specification (45.5 mW), each macro's current drawn at one point.
The worst points were the count macros, and the cells in the narrow channels between
macros came next.

The grid was judged with the layout tool's own drop analysis on the placed design, the same
bumps as sources and a flat activity of 0.2 (70 mW). Its figures sit below sign-off's (65
against 95 mV on the first grid), so they rank the grids and do not replace sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (mV)
     - VDD mean (mV)
     - VSS worst (mV)
     - VSS mean (mV)
   * - first: M3 and M6 at 10.8 um, M7 at 21.6, M8 1.6 um at 25, M9 1.6 um, M5 on macros 0.12 um
     - 65.0
     - 17.0
     - 47.2
     - 15.2
   * - M6 at 5.4, M7 at 10.8, M8 2 um at 12.5, M9 2 um, M5 on macros 0.408 um
     - 30.4
     - 4.7
     - 29.0
     - 4.9
   * - the same with M3 at 5.4
     - 21.9
     - 4.2
     - 16.7
     - 4.4

M8 and M9 carry no signals, but their widths stop at 2 um in the technology LEF, so they
gain by pitch. The M3 straps at 5.4 um reach into the channels between macros, where the
rails had been fed from the channel ends only. The worst point of the last grid is the
10 um channel between the two count macros.
