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

Sign-off read the second grid (without the M3 change) at 3.0% on VDD (21.2 mV at
``u_cnt1``) and 4.2% on VSS (29.5 mV at ``u_cnt2_even``), against 13.6% and 7.8% on the
first, with the same 95 mW. The worst points are still the count macros, whose whole
current of 9.6 mA (4.7 mW from Liberty and 2 mW from the specification) enters at one node.

With M3 at 5.4 um as well, sign-off read 2.74% on VDD and 3.86% on VSS (third and fourth
runs). M5 straps of 0.216 um at 0.96 um on the macros, twice as dense, gave 2.67% and 3.70%
in a power and drop run of their own, too little to keep.

.. list-table::
   :header-rows: 1

   * - Grid, sign-off's reading
     - VDD
     - VSS
   * - first
     - 13.6%
     - 7.8%
   * - M6 to M9 and macro M5 strengthened
     - 3.0%
     - 4.2%
   * - and M3 at 5.4 um
     - 2.74%
     - 3.86%
   * - and macro M5 at 0.96 um (not kept)
     - 2.67%
     - 3.70%

On the fourth run's layout, VDD drops 2 to 9 mV over most of the die and 14 to 19 mV
around the count macros. VSS drops 13 to 16 mV nearly everywhere, the far west included, and
up to 27 mV at the count macros, although both grids carry the same straps and vias (5 M9, 14
M8 and 23 M7 straps each, 70 M8-M9 and 322 M7-M8 via arrays each) and the same current.
That difference was not explained and is left open.
