Integration notes
=================

The traffic manager places four instances of ``mcw``, one for each 200G ingress
pipe. Each is the same flat hard block of 250.992 by 179.28 um, frozen with the
RTL, with 14 SRAM macros inside. All functional ports are registered at the
block's edge, and the supply enters from bumps over the block. The ports and
registers are given in the interface specification, and the block's sizes and
internal budgets in the specification.

Placement and pins
------------------

Place each instance in R0, with the block's south-west bump site (see `Bumps
and feed points`_) on a VDD bump of the top's grid. The pin sides below and
all 20 bump sites then hold. Instances in a row stand at a pitch of 300 um and
instances in a column at 200 um, the nearest pitches that keep the sites on a
50 um bump checkerboard.

The block has 746 signal pins and no supply pins on its edges. The abstract
gives the position of each pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Layer
     - Neighbour
   * - cell input
     - ``cell_valid``, ``cell_sop``, ``cell_eop``, ``cell_group[7:0]``,
       ``cell_data[255:0]``, ``cell_ready``
     - west
     - M4
     - ingress parser of the pipe
   * - release
     - ``rel_valid``, ``rel_data[31:0]``, ``rel_ready``
     - east
     - M4
     - release source
   * - descriptor
     - ``desc_valid``, ``desc_data[63:0]``, ``desc_credit``
     - east, below the release pins
     - M4
     - descriptor receiver
   * - payload read
     - ``rd_valid``, ``rd_handle[8:0]``, ``rd_beat``, ``rd_ready``,
       ``rd_data_valid``, ``rd_data[255:0]``
     - south
     - M5
     - fabric transmit block
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``,
       ``ring_out_data[31:0]``
     - north
     - M5
     - previous and next ring node
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - north
     - M5
     - clock and reset sources
   * - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - north
     - M5
     - test controller or the neighbouring TAPs
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - tester

``scan_in[k]`` and ``scan_out[k]`` stand 0.96 um apart at the middle of the
k-th sixteenth of the north edge, counted from the west, because chain k is
stitched in that strip of the die.

The register ring runs through the four instances in turn. The ring master
drives ``ring_in_*`` of the first node, the ``ring_out_*`` of each node drives
``ring_in_*`` of the next, and the last node returns to the master. A request
with hop count n is taken by node n, the first node after the master being
node 0.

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

The three clocks are asynchronous to each other outside scan test.

Clock arrival
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port
registers. Balance the top's clock tree so that each neighbour's port registers
are clocked at that moment, taking the block's clock pin as a sink with the
insertion delay below. Skew between a neighbour and the block's port registers
comes out of that interface's outside budget in one direction and out of hold
in the other.

Inside the block the ring and TAP trees are delayed to the core tree's mean
arrival, and the three clocks have about the same insertion delay. The ``tdo``
register is clocked 300 ps ahead of the other TAP port registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 310
     - 226
     - 180
   * - ``ring_clk``
     - 305
     - 212
     - 159
   * - ``tck``
     - 332
     - 231
     - 173

The insertion delays are in ps, from the pin to the mean of the port registers,
measured on the final layout by sign-off (3.0 candidate run, ``runs/``).

Resets
~~~~~~

Each reset enters a two-flop synchronizer of its clock and then acts
synchronously, which means only while its clock runs. Hold each reset low for
at least four cycles of its own clock: two for the synchronizer, one to reset
the flops, and one for a first sample that may be lost. This holds for
``trst_n`` too, which therefore needs ``tck`` running, unlike the asynchronous
TRST of IEEE 1149.1. The ready and valid outputs of a domain fall within three
cycles of its reset pin falling and stay low until at least two cycles after it
rises.

A reset of one domain alone does the following:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the block
     - What the top does
   * - core
     - Frees all handles and drops the cells, releases and reads in flight.
       Clears ``CONTROL``, the statistics and the memory test status, sets
       ``CREDIT_LIMIT`` back to 32 and unloads the credit counter. The count
       unit then clears its table for 64 cycles with ``rel_ready`` low. The
       multicast tables keep their contents.
     - Drops a read that was in flight, because it gets no answer, and follows
       `Recovery after a core reset`_.
   * - ring
     - Resets the node's slot logic and the ring side of the register
       handshake. Core registers keep their values.
     - Repeats a request whose response is lost. A frame for another node that
       passes through the node in reset is lost as well.
   * - TAP
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and the start
       request low. A running memory test goes on.
     - Nothing.

With ``test_mode`` high, ``core_rst_n`` resets all three domains.

Bring-up
~~~~~~~~

#. Start ``core_clk`` and ``ring_clk``, and ``tck`` where the top has it.
#. Hold ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` low as above.
#. Release ``ring_rst_n``, then ``core_rst_n``. A ring request sent before the
   core reset ends is answered with status 2 and must be repeated.
#. Wait for ``STATUS.ready``.
#. Load the level-1 and level-2 tables and ``CREDIT_LIMIT``, then set
   ``CONTROL.enable``.

If ``tck`` does not run, the TAP's state is unknown, but the core starts no
memory test from it. The TAP sequence for memory test begins with five ``tck``
cycles of ``tms`` high, which resets the TAP in any case.

Port budgets
------------

Each interface has one budget, shared by its inputs and outputs, because one
neighbour sits at the far end of each. The outside part is what the neighbour
and the top's wire may take: clock-to-output and wire for an input, wire and
setup for an output. The block keeps the rest of the period less 35 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside
     - Inside
   * - cell input
     - ``core_clk``
     - 470 ps
     - 671 ps
   * - release
     - ``core_clk``
     - 530 ps
     - 611 ps
   * - descriptor
     - ``core_clk``
     - 590 ps
     - 551 ps
   * - payload read
     - ``core_clk``
     - 640 ps
     - 501 ps
   * - register ring
     - ``ring_clk``
     - 5.0 ns
     - 4.965 ns
   * - TAP ``tms``, ``tdi``
     - ``tck``
     - 10.0 ns
     - 9.965 ns
   * - TAP ``tdo``
     - ``tck``, falling edge
     - 10.0 ns
     - valid at the pin by the falling edge
   * - scan ports, ``test_mode``, ``scan_en``
     - ``core_clk``
     - 30% of the period, 353 ps (3.0 ns in shift)
     - 70% of the period less 35 ps

Hold is budgeted at zero on both sides. An input must not change before the
clock edge at the block's port registers, and an output does not change before
it. The top covers the neighbour's hold time and any skew against the block.

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on
each output. These stand for the neighbour's port buffer about 20 um of wire
away (0.51 fF of buffer input at SS and 3.5 fF of wire). Keep each neighbour's
port registers that close, or put a buffer next to the pin for a longer wire.
The resets are asynchronous and need no timing at the top.

On the ring and TAP hops between two instances, the worst cases of both
budgets leave only 35 ps for the top's wire and the skew between the
instances. The real delays are far shorter, because the port registers sit
next to their pins. Time these hops, setup and hold, at the top with the
Liberty views.

Power
-----

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

VDD and VSS enter from bumps at a 50 um pitch on 20 sites, at x = 24.74 + 50 i
and y = 14.1 + 50 j um in the block's coordinates (i from 0 to 4, j from 0 to
3). A site carries VDD where i + j is even and VSS elsewhere. Each net has 10
sites:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 24.74
     - 74.74
     - 124.74
     - 174.74
     - 224.74
   * - 164.1
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 114.1
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 64.1
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 14.1
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

M8 and M9 carry only power, in straps 2 um wide at a pitch of 6.25 um for each
net, with VDD and VSS 3.125 um apart. The abstract shows the M9 straps as the
block's supply pins. Each site has a feed point where its own net's M8 and M9
straps cross, 1.5625 um west and south of the site for VDD and as far east and
north for VSS.

Note that a site lies in the space between a VDD and a VSS strap. The top must
connect each bump to an M9 strap of the bump's net at the feed point, because
the block's drop analysis takes its supply from these 20 points.

Static drop
~~~~~~~~~~~

The static drop limit is 3% per rail at 1.25 times the peak workload, from the
supply to the cells. The drops of the top and the block add along that path.
The block is analysed from its feed points down to its cells at the workload
itself and held to 2.4% there (16.8 mV at 0.7 V). A static drop scales with
the current, and a block drop D at the workload becomes 1.25 D at the limit's
load. Everything between the supply and the feed points, bumps included, must
therefore stay within 3% minus 1.25 D at 1.25 times the peak, which is 2.4%
minus D at the workload.

With the block at its full 2.4%, nothing remains for the top. The top's share
is what the block's measured drop leaves (a block drop of 2.0% leaves 0.4% at
the workload, or 0.5% at 1.25 times the peak). The 3.0 candidate run analyses the
drop in the workload's steady window, with each macro charged its Liberty power
there plus the addition of the limits (section `Power at the workload and at
idle`_); the 2.0 figures stand beside it:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop at the workload, 3.0 (estimate)
     - Top's share at the workload, 3.0
     - Top's share at 1.25 times the peak, 3.0
     - Block drop, 2.0
     - Top's share at 1.25 times the peak, 2.0
   * - VDD
     - 1.47% (10.3 mV at ``u_cnt1.u_macro``)
     - 0.93%
     - 1.16%
     - 1.80%
     - 0.74%
   * - VSS
     - 1.22% (8.52 mV at ``u_cnt1.u_macro``)
     - 1.18%
     - 1.48%
     - 1.34%
     - 1.33%

The block's drop is an estimate, because the macro power rests on their
typical-only models and each macro draws its current at one point. A top-level
analysis that takes the block as its abstract, with the current at the feed
points, is an estimate as well.

Power at the workload and at idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is computed on the final netlist with extracted wires and its clock
trees, in the ``func`` mode at the typical corner (0.7 V, 25 C). The workload
figures come from the steady window of the testbench's ``workload`` run, the
peak load of full-rate fanout-two cells with payload reads and releases at full
rate (2,642.5 to 7,346.5 ns). Idle is its ``idle`` run, with the clocks running
and no traffic (2,988.8 to 6,516.8 ns). Since release 3.0 each macro clock pin
is gated by access, so an idle macro draws only its leakage. In the table the
macros stand at their Liberty power. The figures come from the project's own
power check (``make instance-power``) on the final netlist of the 3.0
candidate run (``runs/signoff-release-3.0.rst``), beside those of release 2.0.

.. list-table::
   :header-rows: 1

   * - Group
     - Workload 3.0 (mW)
     - Idle 3.0 (mW)
     - Workload 2.0 (mW)
     - Idle 2.0 (mW)
   * - sequential
     - 5.68
     - 0.47
     - 5.65
     - 0.47
   * - combinational
     - 4.24
     - 0.02
     - 4.58
     - 0.02
   * - clock network
     - 5.03
     - 1.23
     - 4.29
     - 1.19
   * - standard cells
     - 14.95
     - 1.72
     - 14.52
     - 1.67
   * - macros (estimate)
     - 22.49
     - 1.80
     - 40.8
     - 40.7
   * - one instance (estimate)
     - 37.44
     - 3.52
     - 55.4
     - 42.4
   * - four instances (estimate)
     - 150
     - 14
     - 221
     - 169

At idle the standard cells draw 11.49% of their workload power, against a
target of at most 15%. The 2.0 columns are those of the 2.0 release run's own
measure; the 3.0 check, with the macros in it, read 55.36 and 42.36 mW on the
same 2.0 layout (``runs/power-window.rst``).

The macros' Liberty charges a gated macro only on the cycles its clock runs, so
at idle each draws its leakage, 0.129 mW. The drop analysis adds a figure to
each macro, sized for a gated macro at the peak workload: 2.96 mW to each
``fakeram_256x128``, 1.46 mW to each ``fakeram_256x64`` and 0.28 mW to each
``fakeregfile_64x64`` and ``fakeregfile_128x64``. Each macro's total stands at
or above its figure of 4, 2.5 or 2 mW (sign-off's power analysis of the 3.0
candidate run, in its steady window):

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty in the window (mW)
     - Addition (mW)
     - Total (mW)
     - Figure (mW)
   * - ``u_buf0_hi`` to ``u_buf3_lo`` (eight ``fakeram_256x128``)
     - 1.219 to 1.270
     - 2.96
     - 4.179 to 4.230
     - 4
   * - ``u_l1_hi``, ``u_l1_lo`` (``fakeram_256x64``)
     - 1.286, 1.287
     - 1.46
     - 2.746, 2.747
     - 2.5
   * - ``u_l2`` (``fakeram_256x64``)
     - 1.849
     - 1.46
     - 3.309
     - 2.5
   * - ``u_cnt1`` (``fakeregfile_64x64``)
     - 4.122
     - 0.28
     - 4.402
     - 2
   * - ``u_cnt2_even``, ``u_cnt2_odd`` (``fakeregfile_128x64``)
     - 2.141, 2.141
     - 0.28
     - 2.421, 2.421
     - 2

With these additions sign-off's power figure is 66.65 mW in the same window,
of which the macros draw 51.66 mW, and one instance draws 95 mA on each rail in
the drop analysis (estimate); at the macros' Liberty power alone it draws
53 mA at the workload and 5 mA at idle.

Test access
-----------

TAP chain
~~~~~~~~~

Each instance has an IEEE 1149.1 TAP. Chain the four from ``tdo`` to
``tdi`` and drive ``tck``, ``tms`` and ``trst_n`` to all four in parallel.
``tdo`` is always driven, and is low outside Shift-IR and Shift-DR. The TAPs
can therefore be chained but not bussed.

.. list-table::
   :header-rows: 1

   * - Register
     - One instance
     - Four chained
   * - instruction
     - 4 bits, captures 0001
     - 16 bits
   * - ``IDCODE`` (0001), selected in Test-Logic-Reset
     - 32 bits, 0xC4D43001
     - 128 bits
   * - ``BYPASS`` (1111 and all unused codes)
     - 1 bit, captures 0
     - 4 bits
   * - ``MBIST_CTRL`` (1000)
     - 1 bit
     - 4 bits with all four selected
   * - ``MBIST_STATUS`` (1001)
     - 16 bits
     - 64 bits with all four selected

To reach one instance, load ``BYPASS`` into the other three.

Revision
~~~~~~~~

Read the release of an instance from ``ID`` on the ring or from ``IDCODE`` on
the TAP. Each ``IDCODE[31:28]`` code is handed out once from the table of used
codes (1, 2, 3, 8 and 12) and never reused, so pick scan patterns by
``IDCODE`` and a pattern set is never loaded onto the die of another release.
The 1.x and 2.x lines take no further metal revisions.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - ``IDCODE``
   * - 1.0 and 1.0.1
     - 0x4D430100
     - 0x14D43001
   * - 1.1
     - 0x4D430101
     - 0x24D43001
   * - 1.2
     - 0x4D430102
     - 0x34D43001
   * - 2.0
     - 0x4D430200
     - 0x84D43001
   * - 3.0
     - 0x4D430300
     - 0xC4D43001

Scan
~~~~

Each instance has 16 scan chains of 1,074 or 1,075 flops, 17,194 in all, with lockup
latches inside where a chain changes clock domain or passes from an ungated to
a gated branch. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each scan
flop passes its inverted output to the next, and a chain therefore inverts at
each stage. ``scan_out`` is not defined outside scan test. Chain 0 begins with
the falling-edge ``tdo`` register, which samples ``scan_in[0]`` half a cycle
after the rising edge, so its first bit leaves after 1,074 shift cycles where
the other chains of 1,075 flops take 1,075. Change ``scan_en`` only while the scan clock is
low, for the same flop.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - shift
     - 1
     - 1
     - ``core_clk``, ``ring_clk`` and ``tck`` from one tester clock at 10 ns
   * - capture
     - 1
     - 0
     - functional, at speed

In test mode each macro's read data is forced to zero. In shift the block times
its three clocks as one, with the ring and TAP trees built to the core tree's
delay. Drive the three clock pins from one point with matched delay, because
skew between them adds directly to the hold of the shift paths between domains.

The four instances can take 64 tester channels, or the top can join chain k of
one instance to chain k of the next, which gives 16 chains of up to 4,300 flops. A
join crosses the skew between the core trees of two instances. Place a lockup
latch at each join and time it in shift with the views.

Recovery after a core reset
---------------------------

A core reset alone frees all handles while releases, reads and credits from
before the reset may still be in flight. Admission must stay closed until they
have drained, because handles and credits from before the reset would otherwise
be issued twice. To recover:

#. Wait for ``STATUS.ready``.
#. Wait until every release of a cell from before the reset has come back
   (each counts in ``RELEASE_ERRORS``) and the descriptor receiver has drained.
#. Repeat any ring request that was answered with status 2, except a write
   that sets ``CONTROL.enable``, which step 6 makes.
#. Write 1 to ``STATUS`` bit 5, so that ``STATUS.release_error`` shows only
   errors from now on.
#. Write ``CREDIT_LIMIT`` if it differs from 32.
#. Set ``CONTROL.enable``. The credit counter loads at this enable.

The multicast tables survive the reset and need no reload.

Table change
------------

To change a group's level-1 node or a level-2 bitmap safely:

#. Clear ``CONTROL.enable``.
#. Wait for ``STATUS.idle``.
#. Write each row as two words, the even word first.
#. Set ``CONTROL.enable`` again.

Descriptors and releases in flight go on during the change, and the credit
counter is not reloaded by the second enable. Note that a level-2 bitmap can be
shared by several groups, and a change reaches all groups that point to it.

Memory test
-----------

Stop the pipe's traffic, then run the TAP sequence of the interface
specification (section TAP and memory test). With the TAPs chained, load
``MBIST_CTRL`` into each instance that you test, shift zeros, then shift ones.
The four instances can be tested at once. The test holds the functional ports
not ready for about 2,600 core cycles (about 3.1 us), and ring requests to the
tables are answered with status 3 meanwhile. Once the status has been read,
shift ``MBIST_CTRL`` back to 0.

The test destroys both tables. Reset the core afterwards and run the bring-up
from ``STATUS.ready`` on.

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/flow/views/``. They are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Contents
   * - abstract (LEF)
     - one
     - outline, signal pins on M4 (west and east) and M5 (north and south), the
       M9 supply straps as pins, obstructions on all layers the block uses
   * - timing model (Liberty)
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - ``func`` mode, port arcs from the clock pins with the block's tree
       inside, inputs without a driver
   * - netlist
     - with and without physical cells
     - the routed, scan-stitched netlist, with taps and fill for LVS and
       without them for timing and simulation
   * - parasitics (SPEF)
     - SS, TT, FF
     - the routed block's wires. The corners share one extraction, because
       the kit has one set of extraction rules.
   * - constraints (SDC)
     - ``func``, ``shift``, ``capture``, ``mbist``
     - the block's constraints of each mode
   * - GDS
     - one
     - the routed block merged with the standard-cell layouts. The kit has no
       layout for its SRAM models, which stay empty.

The Liberty views time the functional mode. For the test modes, time the block
flat from its netlist, parasitics and the mode's constraints.

The macros have typical models only. Figures that rest on them are estimates:
the macro power, the drop, and in the SS and FF views any path through a macro.
The port arcs reach no further than the port registers and their clock gates,
and pass through no macro.
