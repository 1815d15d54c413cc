Integration notes
=================

The traffic manager places four instances of ``mcw``, one for each 200G ingress
pipe. Each is the same flat hard block, 250.992 by 179.28 um as frozen with the
RTL, with 14 SRAM macros inside and its supply taken from bumps
over it. Ports and registers are specified in the interface specification, and sizes,
budgets and the floorplan in the specification. These notes give what the top must
provide and the sequences that its software runs.

Instances and pin sides
-----------------------

Place every instance in R0. The pin sides below then hold, and the block's feed
points stay on the top's bump grid (see `Power`_).

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Neighbour
   * - west
     - cell input (``cell_*``)
     - ingress parser of the pipe
   * - east
     - release (``rel_*``), descriptor (``desc_*``)
     - release source and descriptor receiver
   * - south
     - payload read (``rd_*``)
     - fabric transmit block
   * - north
     - register ring, TAP, clocks and resets, scan
     - ring, test controller, clock and reset sources

The port budgets assume that each neighbour registers its port and sits about
20 um of wire away. Its port buffer (``BUFx4_ASAP7_75t_R``) drives the block's
inputs, and each block output sees about 4 fF. The budgets count from the mean
clock arrival at the block's port registers, whose insertion delay the Liberty
view gives. You must balance each neighbour's clock against it.

Each instance is one node of the daisy-chained register ring, its
``ring_out_*`` driving ``ring_in_*`` of the next node, and the hop count of a
request selects the node. If the top chains the four TAPs, each adds a 4-bit
instruction register and, in ``BYPASS``, a 1-bit data register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the top drives
   * - ``core_clk``
     - the pipe's core clock, 850 MHz
   * - ``ring_clk``
     - the ring clock, 100 MHz, shared by the four nodes
   * - ``tck``
     - the test clock, 50 MHz at most
   * - ``core_rst_n``, ``ring_rst_n``, ``trst_n``
     - one active-low reset for each domain, asynchronous to its clock
   * - ``test_mode``, ``scan_en``
     - low in functional use and during memory test

The three clocks are asynchronous to each other. Every reset is synchronized
inside and acts synchronously, which means only while its clock runs. Hold each
reset low for at least four cycles of its own clock: two for the synchronizer,
one to reset the flops, and one for a first sample that may be lost.

Bring the block up in this order:

#. Start ``core_clk`` and ``ring_clk``, and ``tck`` where the top has it.
#. Hold ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` low as above.
#. Release ``ring_rst_n``, then ``core_rst_n``. A ring request sent before the
   core reset ends is answered with status 2 and must be repeated.
#. Wait for ``STATUS.ready`` (the count unit clears its tables in 64 cycles).
#. Load the level-1 and level-2 tables and ``CREDIT_LIMIT``, then set
   ``CONTROL.enable``.

If ``tck`` does not run, the TAP's state is unknown, but the core starts no
memory test from it. The TAP sequence for memory test starts with five ``tck``
cycles of TMS high, which resets the TAP in any case.

Power
-----

The block has no supply pins on its edges. VDD and VSS enter from bumps at a
50 um pitch on M9, on the 20 bump sites listed in the specification, with VDD
and VSS alternating in a checkerboard. The abstract must show the M9 straps
under the sites as the supply pins, and the top's bump map must put a bump of
the same net on each site. Instance offsets of a multiple of 50 um in both
directions keep the sites on the top's grid, and the number of 50 um steps in x
plus those in y must be even to keep the checkerboard. Two instances side by
side at a pitch of 300 um in x keep both.

The static IR-drop limit is 3% per rail at 1.25 times the peak workload. The
drops of the top and the block add, so the limit is shared between the levels.
The block is analysed from its feed points down to its cells and held to 2.4%
at its workload. The top's share is what the block's measured drop (in runs/)
leaves of that figure, and it covers everything between the supply and the feed
points.

Recovery after a core reset
---------------------------

A core reset alone frees every handle and drops every cell and release in
flight. The multicast tables keep their contents, and ``CREDIT_LIMIT`` returns
to its reset value. A payload read still in the block's pipeline when the reset
is asserted gets no answer, and the fabric transmit block must drop it. To
recover:

#. Wait for ``STATUS.ready``.
#. Wait until every release for a cell from before the reset has come back
   (each counts in ``RELEASE_ERRORS``) and the descriptor receiver has drained.
#. Repeat any ring request that was answered with status 2.
#. Write ``CREDIT_LIMIT`` if it differs from its reset value.
#. Set ``CONTROL.enable``. The credit counter loads at this enable.

Handles and credits from before the reset would be issued twice if admission
were enabled earlier.

Table change
------------

To change a group's level-1 node or a level-2 bitmap safely:

#. Clear ``CONTROL.enable``.
#. Wait for ``STATUS.idle``.
#. Write each row as two words, the even word first.
#. Set ``CONTROL.enable`` again.

Descriptors and releases in flight go on during the change. The credit counter
is not reloaded by the second enable. Note that a level-2 bitmap can be shared
by several groups, and a change reaches every group that points to it.

Memory test
-----------

Run the TAP programming sequence of the interface specification (section TAP
and memory test). The test holds the block's functional ports not ready for
about 2,600 core cycles (about 3.1 us). Stop the pipe's traffic first. The test
destroys both tables, so after the status has been read, reset the core and
run the bring-up from ``STATUS.ready`` on. The four instances can be tested at
once.

For scan test, ``test_mode`` high makes ``core_rst_n`` reset all three domains.
Each instance has 16 chains on ``scan_in`` and ``scan_out``, and all three
clocks run at 10 ns in shift.

Hand-off views
--------------

The Makefile builds these views from the routed database. They are not kept in
the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block merged with the standard-cell and macro layouts
   * - LEF
     - the abstract: outline, signal pins on M4 to M7 at the edges, M9 supply
       pins, obstructions on every layer the block uses
   * - Liberty
     - the block's timing model at the setup and hold corners
   * - netlist
     - the routed, scan-stitched Verilog netlist
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints for ``func``, ``shift``, ``capture`` and
       ``mbist``

Paths through the macros rest on their typical-only models. Figures that depend
on them are estimates.
