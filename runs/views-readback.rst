Hand-off views and their read-back
==================================

The hand-off views were built by ``make views`` from the final database of the
layout run of 20 December 2026 (``build/flow/final/mcw.odb``, written at 14:25
UTC, sha256 ``d0447d29``, with its SPEF ``379ae728``). That run was made from a
working tree at ``eafba84`` that also held the uncommitted grid and bump feed
changes, and the view scripts were not yet committed either. The target then
reads the views back in a small parent. The figures below come from ``make views``
and ``make views-readback-test`` on that database.

The release run (``runs/signoff-release.rst``) built the views again from a clean
checkout of 338bb25 and read them back: 8 of 8 items passed at each of SS, TT and FF, with
the same leakage (2.099, 1.839 and 1.826 mW) and area (44,997.8 um2), and the bad-input
test failed on each of its three cases.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Figures of this run
   * - ``mcw.gds``
     - the final GDS, filled and merged with the cell layouts
     - a copy of the final stage's GDS
   * - ``mcw.lef``
     - abstract of 250.992 by 179.28 um with the signal pins, supply pins on
       M9 at the bumps, and obstructions
     - 746 signal pins, 10 VDD and 10 VSS ports
   * - ``mcw_SS.lib``, ``mcw_TT.lib``, ``mcw_FF.lib``
     - timing models of the functional mode, each written in a session of its
       own with no port drivers
     - area 44,997.85 um2, leakage 2.099 mW at SS, 1.839 at TT and 1.826 at FF
   * - ``mcw.v``, ``mcw_physical.v``
     - the netlist without and with taps and fill, the second with supply
       connections for LVS
     - 52,922 and 590,420 cells
   * - ``mcw_SS.spef``, ``mcw_TT.spef``, ``mcw_FF.spef``
     - parasitics of the final layout
     - one extraction, copied three times
   * - ``mcw_func.sdc`` and the other three modes
     - each mode's constraints read on the final database with propagated
       clocks and written back
     - port delays count from the register nearest the mean arrival

The kit ships no layout for the SRAM models, so the 14 macros stay black boxes
in the GDS. The platform has one set of extraction rules, so the three SPEF
files hold the same wires. Each model carries the die as its area, because a
parent places the footprint, and the block's leakage at its own corner. The
macros' typical-only view gives 1.805 mW of that leakage at every corner.

The supply pins are 2 by 2 um squares on the M9 straps, one centred on each
bump's feed point. The rest of the M9 straps and all M8 straps are
obstructions, and M1 to M7 are blocked over the whole block. The signal pins
lie on M4 on the west and east edges and on M5 on the north and south edges.

Read-back
---------

For each corner the layout tool reads the kit, the abstract and the model,
links a parent with one instance of ``mcw``, makes a floorplan 2.7 um larger on
each side, places the block and lists what the parent sees. The parent clocks
the block's pins directly and gives the block's own port constraints virtual
clocks that stand for the neighbours' registers. These clocks arrive when the
block's reference register does, early for hold and late for setup, so the
parent applies exactly the budgets of the specification (section Budgets, Port
budgets). A check then compares the parent's view with the netlist, the
interface's Ports table, the pin sides and layers in the settings, the bump
list and the block's own slack at every port.

Every check passed at every corner:

.. code-block:: text

   PASS outline: mcw is 250.992 x 179.28 um, the die 250.992 x 179.28 um
   PASS pins: 746 signal pins, 746 port bits in 35 ports of the netlist, names, directions and bus widths
   PASS interface: 35 ports against the 35 rows of the interface's Ports table
   PASS sides: 746 signal pins on their edge and layer (M4 west and east, M5 north and south)
   PASS supply: VDD and VSS pins on M9 at the 20 bump feed points
   PASS obstructions: M1 to M7 blocked over the block, the M8 and M9 straps blocked where they are no pin
   PASS liberty: 746 model pins, area 44997.8458 um2, leakage 2.099 mW
   PASS timing: 1370 setup and hold checks of 706 budgeted port bits, slack at least 0, at most 60 ps worse and 10 ps better than the block's own
   readback: 8 passed, 0 failed

Worst slack of each interface in the parent, with the block's own in
brackets, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - cell input
     - 289.6 (288.7)
     - 30.2 (31.6)
     - 1.6 (3.2)
   * - release
     - 327.9 (337.6)
     - 42.3 (43.9)
     - 10.8 (12.5)
   * - descriptor
     - 120.1 (129.2)
     - 69.6 (76.3)
     - 25.1 (27.9)
   * - payload read
     - 135.8 (146.2)
     - 37.1 (37.9)
     - 12.4 (13.4)
   * - register ring
     - 4,588.1 (4,588.2)
     - 22.0 (21.6)
     - 5.0 (4.7)
   * - TAP
     - 183.6 (183.7)
     - 45.6 (45.8)
     - 19.0 (19.1)

The 21 unused release bits (``rel_data[31:11]``) are untimed in both. Resets,
scan and test pins have bounds rather than budgets and are not compared.

Derates on the model
--------------------

The first read-back gave the parent no derates, and it read the outputs up to
26 ps better than the block did. The model's clock-to-output arcs carry no OCV
derate, early or late. At SS the late arrival of ``desc_data[20]`` is 701.8 ps
in the parent and 735.8 ps in the block, a ratio of 1 / 1.05. The input checks
do carry the derates. The parent now applies the block's 5% cell and net
derates. The inputs then move by a few ps, and every output reads slightly
worse than in the block, because the parent can't remove the clock pessimism
that a port register shares with the reference register (43 ps on the ring
outputs at SS).

.. list-table::
   :header-rows: 1

   * - Parent slack less the block's, SS (ps)
     - Without derates
     - With derates
   * - inputs, setup
     - -4.7 to +2.6
     - -7.9 to +1.4
   * - inputs, hold
     - -0.5 to +10.3
     - -1.7 to +7.4
   * - outputs, setup
     - -25.2 to +25.9
     - -50.6 to -0.2
   * - outputs, hold
     - -27.3 to +26.2
     - -50.9 to +0.1

When you read these models in a parent, derate them as the block derates its
own cells. Without that you see the outputs 5% fast, and hold at the receiving
registers too optimistic.

Bad inputs
----------

``make views-readback-test`` runs the read-back on three bad inputs at one
corner each, and every one failed for its reason:

.. code-block:: text

   rd_beat is on the north of the block, expected south
   port desc_data[63] has no pin
   cell_data[0] hold slack -70.7 ps in the parent, 5.3 ps in the block

The first abstract has ``rd_beat`` mirrored onto the north edge, the second
lacks ``desc_data[63]``, and the third run reads the slow model under the fast
corner's name, as a fast model with slow delays would be read.

Not checked
-----------

The GDS, the LVS netlist and the mode constraints were written but not read
again here. No parent was routed, so pin access through the obstructions, which
cover the signal pins on M4 and M5, is untried. The abstract carries no antenna
data. The models cover the functional mode only, and they leave out the
exceptions that name ``-through`` or ``-to`` (the clock crossings), which the
model writer warned of.
