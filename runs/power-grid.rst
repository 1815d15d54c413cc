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

Checkerboard bumps and feed points on strap crossings
-----------------------------------------------------

The review of the grid found the bumps twice as dense as the specification allows: a VSS
bump stood 25 um east of every VDD bump, and each net was fed at 20 points. The
specification (section Power grid) puts the sites on a 50 um checkerboard, 10 for each net.
With 10 points a net, the same current enters at half as many places, so the grid was
changed where the drop was made.

Reading the fourth run's drop by layer explained the VSS offset that had been left open. A
feed point is a square on its M9 strap, and M9 has 0.401 ohm a square in sign-off, so a 2 um
strap has 0.2 ohm for each um of length. The old VDD points stood about 1 um from the edge of
a VDD M8 strap, and the old VSS points 3.3 um from the nearest VSS M8 strap (M8 at 12.5 um
per net). Every VSS current therefore ran some um along M9 before it reached a via, which
added a drop of several mV to every VSS node. This is read from the geometry of the old
grid. The old layout was not analysed again.

The new grid (commit 8b20017) draws M8 and M9 as 2 um straps at 6.25 um for each net, the
widest that M8 allows with the 1 um space that wide straps need. A whole number of pitches
fits between two sites, so each site has a crossing of its own net's M8 and M9 straps
1.5625 um from its centre, and that crossing is the feed point (south-west of a VDD site,
north-east of a VSS site). M3, M6 and M7 are unchanged. The floorplan fails if the
sign-off configuration's feed points differ from its bump list.

.. list-table::
   :header-rows: 1

   * - Grid, sign-off's reading
     - Feed points a net
     - VDD
     - VSS
   * - fourth run: M8 and M9 2 um at 12.5 and 50 um, points off the vias
     - 20
     - 2.74% (19.2 mV)
     - 3.86% (27.0 mV)
   * - checkerboard, M8 and M9 2 um at 6.25 um, points on crossings
     - 10
     - 1.87% (13.1 mV)
     - 1.35% (9.4 mV)

The second row is a run of power and drop alone on the routed layout of this grid (RTL
879d5d7), with the stand-in macro figure for the two-port macros (0.001 mW, since sign-off
refuses the locked 0.0; see signoff/pending). Power was 62.8 mW, of which 54.0 mW in the
macros. The macro totals, Liberty power plus the locked addition, were 4.05 mW for each
``fakeram_256x128`` (2.45 plus 1.6), 2.52 mW for each ``fakeram_256x64`` (2.42 plus 0.1) and
4.71 mW for each two-port macro (Liberty alone), against the specification's 4.0, 2.5 and 2
mW. The release run's record gives the figures of the final layout.

Drop by layer
~~~~~~~~~~~~~

``make ir-layers`` reads a run's drop analysis again in OpenROAD with the same resistances,
powers and feed points, and writes the drop of each layer in 2 um squares. The figures below
are in mV at the worst pin of each net and at the centre of the level-1 count macro, where
the macro's whole current enters in the analysis.

.. list-table::
   :header-rows: 1

   * - Point
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4
     - M2 and M1
   * - VDD, clock buffer above ``u_cnt2_odd`` (worst, 13.1 mV)
     - 8.1
     - 8.1
     - 8.2
     - 9.0
     - 9.1
     - 9.2
     - 13.1
   * - VDD, ``u_cnt1`` macro (11.1 mV)
     - 7.0
     - 7.0
     - no strap
     - 10.3
     - 10.6
     - 11.1
     -
   * - VSS, clock buffer above ``u_cnt1`` (worst, 9.4 mV)
     - 6.1
     - 6.1
     - 5.7
     - 7.7
     - 7.9
     - 8.0
     - 9.4
   * - VSS, ``u_cnt1`` macro (9.2 mV)
     - 6.7
     - 6.7
     - 6.8
     - 7.8
     - 8.3
     - 9.2
     -

From the bumps to M9 and M8 is now 60 to 70% of the worst drop. The VDD sites nearest the
count macros stand about 40 um away, since the north-east site of the checkerboard is a VSS
site. The stack from M8 down to M5 takes 1 to 3 mV, and the last vias into the macros' M4
pins under 1 mV. The cells above the count macros lose another 3 to 4 mV between M3 and
their rails, which are fed from the channel ends there.

At ``u_cnt1`` the VDD and VSS stacks differ. The VSS M7 strap runs 0.2 um from the macro's
centre, and the nearest VDD M7 straps run 5.2 and 5.6 um from it, so VDD current crosses
about 5 um of M6 (0.288 um straps at 0.38 ohm a square) before it reaches M7. That costs
3.3 mV on VDD against 1.1 mV on VSS. Both rails pass with 0.5 and 1.0 points to spare, so
M7 was left at 10.8 um, where it keeps 90% of its tracks for signals. Straps of M7 at 5.4 um
over the count macros would be the next step if the drop has to fall further.
