Specification
=============

The ``mcw`` block is the ingress multicast cell writer of a line-card traffic
manager. It takes 64-byte cells from the ingress parser, stores each payload
once, walks the cell's two-level multicast tree, sends one descriptor for each
copy, and frees the payload when all copies have been released. It is one flat
hard block in ASAP7 at 850 MHz, with about 50,000 standard cells and 14 SRAM
macros. The traffic manager places four of them, one for each 200G ingress
pipe.

What you see at the ports and registers is given in the interface specification. This page gives the architecture behind it, the
floorplan and clocking, and the sizes and margins that the implementation is
held to. Targets are those of the statement of work, section 4, and stand in
``signoff/mcw.limits.toml``.

Data flow
---------

A cell is accepted when the allocator has a handle ready, a replication context
is free and the write buffer has room for two beats. The beats go to the write
buffer and from there into the cell buffer banks. The group goes to the walker,
which reads the group's level-1 node and then the level-2 port bitmap of each
copy, and fills a context. The emitter drains the contexts in arrival order and
sends one descriptor a cycle while it holds a credit. Releases come back on the
east edge in any order and pass through the count pipeline, which frees the
handle when the last copy of the cell has been released. The payload read port
on the south edge works independently of the rest.

The block accepts one cell every max(2, D) cycles, where D is the cell's
descriptor count, and takes one release a cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
     - Cells (estimate)
   * - ingress
     - ``mcw_ingress``
     - port registers, beat check, admission, write buffer of four beats
     - 3,000
   * - allocator
     - ``mcw_alloc``
     - 512-bit free bitmap in flops, find-first split by handle parity, two
       prefetched handles
     - 2,500
   * - cell buffer
     - ``mcw_cellbuf``
     - four banks of two ``fakeram_256x128``, read arbitration, read pipeline
     - 4,500
   * - walker
     - ``mcw_walker``
     - level-1 read (two ``fakeram_256x64`` side by side), level-2 reads (one
       ``fakeram_256x64``), table access from the ring
     - 2,000
   * - contexts
     - ``mcw_context``
     - ``CONTEXTS`` entries of handle, group, four copy entries and four 64-bit
       port bitmaps, about 420 bits each
     - 19,000 at 16
   * - emitter
     - ``mcw_emitter``
     - oldest-context select, next set bit of 64, credit counter, output
       register
     - 2,500
   * - counts
     - ``mcw_counts``
     - release registers, level-1 counts (``fakeregfile_64x64``), level-2
       counts (two ``fakeregfile_128x64``), forwarding, zero test,
       pending-init buffer
     - 3,000
   * - ring node
     - ``mcw_ring``
     - slot logic on ``ring_clk``, request and acknowledge crossing,
       configuration and statistics registers on ``core_clk``
     - 4,500
   * - test
     - ``mcw_tap``, ``mcw_mbist``
     - IEEE 1149.1 TAP, March C- engine and one comparator for each macro
     - 4,000
   * - wrappers
     - ``sram_*``, ``clock_gate``, ``sync_2ff``, ``mcw_reset``
     - one wrapper for each macro (collar mux, scan bounding), clock gates,
       synchronizers
     - 3,000

The estimates add up to about 48,000 cells at 16 contexts.

Contexts are the only part sized by a parameter. A context is held from the
cell's acceptance until its last copy has passed to the emitter, which holds
the copies of at most two more cells. Admission therefore stalls with
``CONTEXTS`` + 2 cells accepted and not yet sent, and one more second beat can
then wait in the port registers. The number of contexts sets how many cells
may be mid-walk before admission stalls. A cell with D = 64 holds the emitter
for 64 cycles, in which 32 cells of fanout two can arrive, and with 16 contexts
admission stalls after the first 16 of them.

Each context was estimated at about 1,100 cells. ``CONTEXTS`` on ``mcw`` can
be set from 8 to 32, and after the first synthesis it is set to the value that
brings the synthesized block nearest 50,000 cells, which is
``16 + round((50000 - N) / C)`` with N the synthesized count at 16 and C the
measured cost of one context. The count is taken on the synthesized netlist
because hold, scan and clock tree buffers come later and are reported on their
own (see `Cell-count record`_).

The first synthesis gave N = 36,201 cells at 16 contexts and 44,284 at 32, so
a context costs C = 505 cells, far below the estimate, since most of a context
is flops with enables and no wide multiplexer. The formula gives 43, above the
range, so ``CONTEXTS`` is 32, the default of ``mcw``. The block is not padded
to reach 50,000 cells. At the RTL freeze the synthesized block has 44,423
cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis, CONTEXTS = 32
   * - ``mcw_context``
     - 12,114
   * - ``mcw_emitter``
     - 6,349
   * - ``mcw_cellbuf``
     - 5,180
   * - ``mcw_alloc``
     - 4,412
   * - ``mcw_ingress``
     - 3,669
   * - 14 macro wrappers
     - 4,714
   * - ``mcw_ring``
     - 2,370
   * - ``mcw_walker``
     - 2,107
   * - ``mcw_counts``
     - 1,599
   * - top-level glue
     - 1,398
   * - ``mcw_tap``, ``mcw_mbist``, reset synchronizers
     - 413
   * - total
     - 44,423

Multicast tree and counts
-------------------------

A level-1 node holds four 32-bit copy entries. Copies 0 and 1 sit in one
``fakeram_256x64`` and copies 2 and 3 in the other, at row = group, and the
walker reads the whole node in one cycle. Each valid copy then reads the 64-bit
port bitmap at its level-2 index from the third ``fakeram_256x64``, one copy a
cycle. The descriptor count D follows from the node and the bitmaps as the
interface specification defines it, and a group with no valid copy drops the
cell.

Every descriptor is released once, by a release that names the handle and the
copy. The remaining counts are kept in the three two-port macros:

.. list-table::
   :header-rows: 1

   * - Store
     - Macro and address
     - Contents
   * - level 2
     - ``fakeregfile_128x64``, macro = handle[0], row = handle[8:2],
       half = handle[1]
     - for each of the four copies, a copy-valid bit and the remaining count
       (at most 64, seven bits)
   * - level 1
     - ``fakeregfile_64x64``, row = handle[8:3], eight bits for each handle
     - four done bits, one for each copy

The level-2 half of a handle is written once for each cell with the initial
counts, max(1, popcount) for a valid copy and 0 otherwise. Level 1 has no
initial write. The release that frees a handle clears its field, and the count
unit clears all 64 rows after a core reset and after MBIST, before admission
opens (64 cycles). All writes use the macro's bit mask, because a row is shared
by two handles at level 2 and by eight at level 1.

A valid release decrements its copy's count and tests for zero and for
completion in the same cycle. It writes at most one word in one macro:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Write
   * - count still above zero
     - the copy's level-2 field, decremented
   * - copy empties, another valid copy still open
     - the copy's level-1 done bit
   * - copy empties and it was the last open copy
     - the handle's level-1 field cleared, bitmap bit set on the next edge
   * - release not valid
     - none, error counted

Count pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - register the release, present the read addresses of both levels
   * - 2
     - take the counts from the macro outputs or a forwarding source,
       validity test, decrement, zero and completion test
   * - 3
     - write back under mask, or hand the free to the allocator

Because two releases of one handle can arrive in consecutive cycles, stage 2
does its whole test in one cycle and forwards by handle from each release still
in flight and from the pending-init buffer. A forwarding source stays visible
until its write can be read from the macro. Note that this is one cycle after
the write edge, because a read of the word being written returns the old word.

Pending-init buffer
~~~~~~~~~~~~~~~~~~~

Write ports are the limit of the count unit. Level 1 takes only release writes,
at most one a cycle. A level-2 macro takes one initial write for each cell of
its parity and one write for each release that doesn't empty its copy. Initial
counts therefore wait in a four-entry pending-init buffer, under these rules:

#. An accepted cell that is not dropped pushes one entry (handle, four
   copy-valid bits, four counts) before its first descriptor can leave. When
   the buffer is full, the walker waits. The emitter does not wait for a count
   write.
#. Release write-backs take a macro's write port first. A level-2 macro whose
   port is free takes the oldest entry of its parity.
#. A release that finds its handle in an entry whose write has not been issued
   updates the entry in place and writes nothing to the macro.
#. Once an entry's write has been issued, the entry serves only as a
   forwarding source. A release that hits it in that cycle or later writes its
   decremented count through the normal write-back, because the entry's
   contents have already gone to the macro.

Since a release writes at most one level-2 macro, one of the two level-2 ports
is free in each cycle. The allocator prefers the handle parity whose macro has
fewer initial writes waiting, and takes the other parity when the preferred one
has no free handle. With equal counts it takes the parity that it did not take
at the last grant. A lightly loaded block, whose buffer is mostly empty, thereby
spreads its cells evenly over both level-2 macros and both halves of the cell
buffer.

Allocator
---------

The free bitmap is 512 flops, one for each handle. It is searched separately
for even and odd handles, 256 each, in two stages, and one handle of each
parity is held prefetched. Parity is a preference and never a wait.

A handle is allocated from its grant to an accepted cell until it is freed, and
at no other time. A prefetched handle keeps its bitmap bit and is masked from
the find-first. It is not allocated, and a release to it is an error. A handle
granted in the cycle that its bit is found is masked from the next search.

Release to reuse
~~~~~~~~~~~~~~~~

The loop from a release to the reuse of its handle is eight cycles long,
counting the release's own cycle, with the 512-entry find-first on it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - n
     - release transferred into the port register
   * - n + 1
     - count macros read
   * - n + 2
     - zero and completion test
   * - n + 3
     - bitmap bit set
   * - n + 4
     - find-first stage one, over 64-handle groups of each parity
   * - n + 5
     - find-first stage two, prefetch register loaded
   * - n + 6
     - prefetched handle offered, ``cell_ready`` registered
   * - n + 7
     - handle granted to the cell whose second beat is transferred

Admission and credits
~~~~~~~~~~~~~~~~~~~~~

Admission also needs ``CONTROL.enable``, which resets to 0 and is cleared when
MBIST starts. Software sets it after loading the tables and ``CREDIT_LIMIT``.
The credit counter loads from ``CREDIT_LIMIT`` only at the first admission
enable after a core reset. Later enables leave it alone, because descriptors
sent before a table change still hold their credits. The recovery sequence
after a core reset is given in the integration notes, section Recovery after a core reset.

Cell buffer and read path
-------------------------

The cell buffer has four banks, each of two ``fakeram_256x128`` side by side
(256 bits a row). A beat goes to bank {beat, handle[0]} at row handle[8:1]. The
two beats of a cell therefore always land in different banks. The write buffer
holds up to four beats and writes each pending beat whose bank is not being
read, several banks in one cycle where needed. The read port has priority,
except that a beat which has waited four cycles takes its bank and ``rd_ready``
is low for that cycle. A cell's first descriptor leaves only after both of its
beats are in the banks.

Read latency is five cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Place
   * - n
     - request transferred into the port registers
     - south band
   * - n + 1
     - bank arbitration, address and read enable registered
     - bank channel
   * - n + 2
     - macro read
     - bank macros
   * - n + 3
     - read data bounded and registered
     - bank channel
   * - n + 4
     - 4:1 bank select, output register loaded
     - south band
   * - n + 5
     - ``rd_data_valid`` and ``rd_data`` at the pins
     - south edge

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 1.176 ns
     - everything except the ring slot logic and the TAP
   * - ``ring_clk``
     - 10 ns
     - ring node slot logic, ring side of the register handshake
   * - ``tck``
     - 20 ns
     - TAP controller, instruction and data registers

The three clocks are mutually asynchronous. The block has no generated or
divided clock.

Each reset port enters a two-flop synchronizer of its own domain, and all
flops, synchronizer stages included, then reset synchronously. A reset of one
domain alone resets only that domain, with the effects listed in the interface
specification. In test mode ``core_rst_n`` drives all three synchronizers
through a reset mux, so one reset brings all flops to a known state, the flops
that cross to the ring clock included.

The enable of each clock gate includes its domain's synchronized reset, taken
after the test-mode mux, because a gated register would otherwise not see its
synchronous reset. The reset synchronizers and the gate-enable registers sit on
the ungated trunk.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - register request
     - ring, core
     - level through a two-flop synchronizer, address and data held until
       the acknowledge
   * - register acknowledge
     - core, ring
     - level through a two-flop synchronizer, status, read data and the
       ``STATUS`` write flag held until the request falls, over a core reset
       too
   * - MBIST start request
     - TAP, core
     - level through a two-flop synchronizer, then a rising-edge detect
   * - MBIST status
     - core, TAP
     - running and done through two-flop synchronizers, fail bits taken once
       as the synchronized done rises, since they change only at a start and
       while the engine runs

Two rules keep a request that is already high at the end of a core reset from
acting as a new one:

#. The MBIST request synchronizer and its edge-detect register reset to 1. Only
   a low that has passed through from the TAP arms the start, so a request that
   is high from power-up, or across a core reset, starts nothing.
#. A ring request that is already high when a core reset ends is acknowledged
   with status 2 and not carried out. Requests are carried out only after a
   true low has passed through the synchronizer. The core waits 16 core cycles
   after the reset before it answers such a request, longer than a ring period
   and the synchronizer, so a ring side that saw the acknowledge from before
   the reset has taken that response by then.

Only the test-mode reset clears the ring response, the holding register and the
memory test fail bits. A functional core reset leaves them, because the ring
side or the TAP may be loading them as the reset starts, and the holding
register feeds the tables, which keep their rows.

A request repeated after a reset of one side is harmless, because statistics
are read without clearing. The one exception is a write that clears
``STATUS.release_error``. Repeated, it also clears an error counted after the
first write took effect, which ``RELEASE_ERRORS`` still shows.

Test
----

All flops are scan flops (``SDFH`` cells, QN only, and the chains invert).
Sixteen chains are stitched by location after the first global placement, with
lengths within 2% of each other. The final layout of the 3.0 candidate has 17,194
flops, the 136 spare flops included, in 16 chains of 1,074 or 1,075, and 2% is
about 21 flops. Where a chain crosses clock domains,
or passes from an ungated branch to a gated one, a ``DLLx1`` lockup latch is
placed at the crossing.

Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with SE
driven from ``scan_en``. There is one gate for each unit near the clock root,
and register-group gates for the contexts, the write buffer, the bitmap and the
statistics. An idle block thereby stops nearly all of its tree. Only the valid
and control registers at the ports, the synchronizers and the reset logic run
freely. They sit behind gates whose enable is tied high, which makes their
clock arrive with the gated port registers. Each data register loads under its
valid and sits behind a gate driven by that valid, the 256-bit cell and read
registers included.

In test mode each macro wrapper forces its read data to zero, so capture does
not see an unknown.

From release 3.0 each macro clock pin has a clock gate of its own in the macro
wrapper, 17 in all: one for each single-port macro and one each for the read
and write clocks of the two-port macros. The gates are ``ICGx8DC`` cells behind
the ``macro_clock_gate`` wrapper. A gate is enabled by the same ``ce``, ``ren``
or ``wen`` that its macro pin samples after the collar's select, so it passes
exactly the edges on which the macro acts. A macro keeps its contents and its
read register while its clock is stopped, as it does with the enable low, and
the function does not change. The gates' SE is tied low, unlike that of the
register gates. No scan load or capture depends on a macro, since its read
data is forced to zero in test mode, so the macro needs no clock in shift, and
in every mode it is clocked only when accessed. A macro clock pin takes 25 fF,
on which an ``ICGx1`` would give about 385 ps of slew at SS against the pin's
227 ps limit. The ``ICGx8DC`` gives about 60 ps on the estimate, and 40 to
43 ps at the pins of the 3.0 candidate layout.

MBIST is RTL. One March C- engine on ``core_clk`` runs all 14 macros in
parallel, with one comparator and one sticky fail bit for each macro. March C-
takes 10 operations a word. The 256-word macros need 2,560 cycles plus the
pipeline latency, about 2,600 cycles against the limit of 50,000. The engine
sweeps 256 addresses for all macros. A 64-word or 128-word macro's collar takes
part only while the address is below its depth, because a higher address would
alias onto a word already written in the same element and fail the compare.

While MBIST runs, the functional interfaces are held not ready. The test
destroys the tables, and a core reset and a table reload must follow. The TAP
programming sequence is given in the interface specification.

March C- sequencing, the bounding of memory outputs during scan and the
placement of lockup latches follow the reference documents on scan and memory
BIST practice: the article on Tessent sequential pattern generation (in
Chinese), sections 3.2 and 3.3, and the article on the Tessent LBIST and
compression hybrid flow (in Chinese), section 4.2.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - What is timed
   * - ``func``
     - 0
     - 0
     - functional
     - everything, port budgets
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns
     - scan paths, lockup latches, shift hold
   * - ``capture``
     - 1
     - 0
     - functional
     - launch and capture at speed, bounded macro outputs
   * - ``mbist``
     - 0
     - 0
     - functional
     - engine and collar paths, engine active by case analysis on its
       ``running`` register

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle at 1.4 to 1, sized for 54% utilization (standard
cells and macros over the core) on the design after scan replacement, and fixed
at RTL freeze. The macro areas come from the kit's LEF views:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - 2,106.7
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 234.1
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 561.8
   * - total
     -
     - 14
     - 14,138.4

The standard-cell area is an estimate until the first synthesis. About 12,500
scan flops at 0.365 um2 (``SDFHx1``) give 4,560 um2. The other 37,500 cells at
about 0.12 um2 give 4,500 um2. That average lies between a ``NAND2xp5``
(0.058 um2) and an ``AO22x1`` (0.131 um2), with some upsizing for 850 MHz. The
estimate is therefore about 9,100 um2, and the core needs
(9,100 + 14,138) / 0.54, about 43,030 um2.

This gives a die of 249.48 by 178.2 um, on the site grid (0.054 by 0.27 um),
with a core margin of 1.62 um (six rows) on all sides for pin access. The core
is then 246.24 by 174.96 um (43,082 um2), and the estimate fills 53.9% of it.
At RTL freeze the outline is recomputed from the measured area after scan
replacement, at the same ratio and margin, and then stays fixed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 879d5d7. Its synthesis gives 44,423 cells (17,056
registers) and 21,799 um2 with the macros. After scan replacement the standard
cells, taps and port buffers take 9,409 um2 and the macros 14,138 um2, 23,547
um2 in all (floorplan and scan stages of ``make``, build folder
``build/freeze``). At 54% that needs a core of 43,606 um2. The frozen outline
is therefore:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - die
     - 250.992 x 179.28 (4,648 sites by 664 rows, 1.4 to 1)
     - 44,998
   * - core, 1.62 um inside the die
     - 247.752 x 176.04
     - 43,614

The design after scan replacement fills 54.0% of that core. The first routed
layout and the first full sign-off run were made on the trial outline of
249.48 by 178.2 um before the freeze. From the freeze on, every RTL change needs
a reason from a report, a review or a failing test, and later utilization
figures are reported against the frozen outline.

Regions
~~~~~~~

Coordinates are in um from the die's south-west corner. The macros are placed
upright (R0 or MY) because their signal pins are on the left edge, on M4, and
keep a 2 um halo.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - south band
     - y 1.6 to 21.6, full width
     - read-port registers and the 4:1 read mux, next to the ``rd_*`` pins
   * - bank row
     - y 23.6 to 107.6
     - the eight ``fakeram_256x128`` in four facing pairs, one pair a bank,
       MY on the left and R0 on the right, so the pins of each pair face a
       shared 20 um channel that holds the bank's collar, bounding and
       write-data registers
   * - west
     - above the bank row, west third
     - ``cell_*`` pins, ingress registers and write buffer. The 256-bit write
       bus runs east above the bank row and drops into each channel
   * - centre
     - above the bank row, middle
     - allocator, contexts, walker
   * - north centre
     - against the north edge, middle
     - the three ``fakeram_256x64`` next to the walker
   * - east
     - above the bank row, east third
     - count pipeline with its three ``fakeregfile`` macros next to the
       ``rel_*`` pins, emitter next to the ``desc_*`` pins
   * - north edge
     - strip along the north edge, either side of the tables
     - clock entry, ring node, TAP and MBIST engine

A pair is 53.4 um wide (two macros of 16.72 um and the channel). The four pairs
take 213.8 um of the 246.2 um core width, which leaves about 32 um for the gaps
between pairs and at the sides.

A bank channel carries about 540 vertical signals: 256 write-data bits down
from the bus, 256 read-data bits down to the south band, and about 25 address,
enable and collar lines. In 20 um it has 555 M3, 416 M5 and 312 M7 tracks,
1,283 in all, and is about 42% full before the power straps. The south band
gathers 1,024 read-data bits from the four channels into 256 muxes spread
under the ``rd_data`` pins. About 512 of these wires cross the middle of the
band, against 416 M4 and 312 M6 tracks in 20 um (728 in all). The band must
therefore not be made narrower.

Of the standard-cell area, the cell buffer and the bank wrappers (about
1,300 um2) sit in the south band and the channels. The rest (about 7,800 um2)
and the five smaller macros share the 246 by 67 um above the bank row, at
about 63% utilization there against about 47% in the south half (estimates).

Pins
~~~~

Signal pins sit on M4 on the west and east edges and on M5 on the north and
south edges. The pin placer may use the whole west, south and north edges and
puts each pin next to the logic it feeds. The east edge is split, so that the
release pins stand above the descriptor pins, both above the bank row. The
spans below are those of the final layout of 879d5d7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Interfaces
     - Pins
     - Span in the final layout (um)
   * - west
     - 179.28
     - cell input
     - 268
     - 161 (y 8.6 to 169.5)
   * - east
     - 179.28
     - release, descriptor
     - 100
     - 41 (y 113.2 to 154.6; descriptors up to 119.5, releases above)
   * - south
     - 250.99
     - payload read
     - 269
     - 77 (x 90.9 to 167.9)
   * - north
     - 250.99
     - ring, TAP, clocks and resets, test
     - 109
     - 236 (x 7.4 to 243.6)

A port that meets logic rather than a register gets a ``BUFx2`` port buffer,
which is placed on the free row site nearest its pin before the timing-driven
placement and held there, and the pin's net is kept from repair. Each port
buffer must stand within 5 um of its pin (``make port-buffers``), because the
block's timing model lumps the wire from a pin to its first cell at the pin. A
movable buffer is drawn to its loads, as far as 108 um into the core on the west
edge in release 1.1.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2
rails along the rows, straps on M3 and on M6 to M9, and M5 straps across each
macro's M4 supply pins. Strap widths and pitches are set in the floorplan
scripts and judged by the IR-drop analysis.

Supply enters from VDD and VSS bumps at a 50 um pitch on M9. The bump sites are
on a 50 um grid, at x = 24.74, 74.74, 124.74, 174.74 and 224.74 um
and y = 14.1, 64.1, 114.1 and 164.1 um, with VDD and VSS alternating in a
checkerboard (VDD where the column and row indices have an even sum, counted
from the south-west site). Each net therefore has 10 feed points. M8 and M9
carry 2 um straps at 6.25 um for each net, VDD and VSS 3.125 um apart, so that
each site has a crossing of its own net's M8 and M9 straps 1.5625 um from its
centre (south-west of a VDD site, north-east of a VSS site). That crossing is
the site's feed point in the sign-off analysis.

The static drop limit is 3% per rail at 1.25 times the peak workload (full-rate
cells with a fanout of two, payload reads and releases every cycle). A static
drop scales with the current, so the limit is held as 3% / 1.25 = 2.4% at the
workload itself, 16.8 mV at the 0.7 V nominal supply. The macros are taken at 4
mW for each ``fakeram_256x128``, 2.5 mW for each ``fakeram_256x64`` and 2 mW
for each two-port macro, 45.5 mW in all (65 mA at 0.7 V). Standard-cell power
comes from the workload run's activity and is measured in runs/.

Spare cells
-----------

From release 1.1 the base layers carry spare cells, so that a later functional
change can be made in the metal alone. The plan below is fixed before any such
change is known and is not shaped around one.

A change in metal reuses what the base already holds. The control units (ring,
TAP, MBIST, resets, walker, count pipeline and allocator) hold 10,823 of the
44,159 synthesized cells at release 1.1, and their logic is built mostly from
these functions (``python3 scripts/spare_mix.py`` on the synthesized netlist):

.. list-table::
   :header-rows: 1

   * - Cell class
     - Cells
     - Share
   * - AND-OR (AO21 to AO332)
     - 3,410
     - 31.5%
   * - flops and clock gates
     - 2,500
     - 23.1%
   * - inverters
     - 1,953
     - 18.0%
   * - OR-AND (OA21 to OA332)
     - 1,068
     - 9.9%
   * - AND and NAND
     - 1,013
     - 9.4%
   * - OR and NOR
     - 709
     - 6.6%
   * - XOR and majority
     - 69
     - 0.6%

A small control change is a new register or two with a few gates of decode in
front of it and a term added to an existing next-state function. One cluster
therefore holds the cells below. Two NAND2 and two NOR2 cover the AND and OR
decode, and with the inverters any two-level function. The AO21 and OA21 add a
term to an existing signal in one cell. The kit has no two-input multiplexer,
so AO22 with a spare inverter stands in for one. The buffers, the strong
inverter and the delay cell repair drive and hold on the new paths, since no
base cell may be added later. The two scan flops follow the flop share.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - register, a sink of the ``core_clk`` tree and a member of a scan chain
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - inversion, drive
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - drive
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - decode
   * - ``AO21x1``, ``OA21x2``
     - 1, 1
     - a term added to an existing signal
   * - ``AO22x1``
     - 1
     - two-input multiplexer with an inverter
   * - ``XOR2x2``
     - 1
     - compare, parity
   * - ``HB1xp67``
     - 1
     - hold delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - new constants

Every spare input is tied low through a connection of its own to a ``TIELOx1``
beside the spare, one tie cell for each spare. A cut in the metal frees one
input without touching any other. Outputs stay open. The combinational spares
and their ties are kept from repair by ``dont_touch``. The spare flops are
left free, because the tree builder can't hang a ``dont_touch`` cell on a tree.
Their D input is tied, their clock is the ungated ``core_clk``, and the chain
stitch puts them in the 16 scan chains like any other flop, so that a register
made from one is scanned and needs no change to the tree.

There are 68 clusters. A cluster is 16 spares with their ties plus the two free
tie cells, 10.15 um of row in three rows, or 2.74 um2. The 68 come to 186 um2,
1.8% of the standard-cell area of release 1.0.1 (10,187 um2), which is about
the 2% that leaves a change of a few tens of gates room without crowding the
rows. They add 2,312 cells (1,224 spares and 1,088 ties) and 136 flops, which
make the chains 1,074 or 1,075 flops long.

The clusters are placed after the first global placement. The first stands
nearest the core's centre, and each next one at the free place farthest from
every cluster so far, over every row piece that the macros and their halos
leave, the bank channels and the channels between the tables included. This
spreads them evenly over every standard-cell region. The farthest logic cell
may stand 30 um (Manhattan) from its nearest cluster. By the platform's mean
wire values (32 ohm and 0.17 fF per um) a 30 um route is 0.97 kohm and 5.2 fF,
2.5 ps of wire delay and about the input load of three gates, so a spare's own
drive and one spare buffer carry it at well under 1% of the period. No row
site of the core lies farther than 27.8 um from a cluster's centre, and
``make spares`` measures the farthest logic cell on every layout (28.4 um in
release 1.1).

Release 1.2 is the first change made this way. Its logic takes 21 spares from
the four clusters nearest the ring node's core side and ring side (``spare_09``,
``spare_24``, ``spare_35`` and ``spare_63``), among them both scan flops of
``spare_63``. At its release commit (62f091d), ``eco/spares-used.tsv`` lists
each spare with the function it takes, and ``eco/release-1.2.tcl`` is the
change. Release 2.0 rolls that change into the RTL and carries the plan over to
its new layout, whose spares are all free again, and so does release 3.0.

Budgets
-------

Port budgets
~~~~~~~~~~~~

Each interface has one budget, taken by its inputs and its outputs, because one
neighbour sits at the far end of each. Each functional port is registered at
the boundary with no logic between pin and flop. A budget counts from the mean
clock arrival at the port registers, so the port registers of each edge sit
next to their pins on one balanced clock group, within 5% of the period of the
mean arrival (59 ps for ``core_clk``). At placement the port paths are already
timed with scan flops, clock gates, derates and uncertainty in.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside
     - Inside (period - outside - 35 ps)
   * - cell input
     - west
     - 470 ps
     - 671 ps
   * - release
     - east
     - 530 ps
     - 611 ps
   * - descriptor
     - east
     - 590 ps
     - 551 ps
   * - payload read
     - south
     - 640 ps
     - 501 ps
   * - register ring
     - north
     - 5.0 ns (50%)
     - 4.965 ns
   * - TAP ``tms``, ``tdi``
     - north
     - 10.0 ns (50%)
     - 9.965 ns
   * - TAP ``tdo``
     - north
     - 10.0 ns (50%)
     - 0.265 ns from the early clock, see below

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF.
Both stand for an adjacent neighbour's port buffer and a short wire. The
``BUFx4_ASAP7_75t_R`` input is 0.51 fF at SS, and about 20 um of wire at the
kit's 0.173 fF/um adds 3.5 fF, 4.0 fF in all.

``tdo`` changes on the falling edge of ``tck``. With an outside budget of half
the period, the half-cycle path has 20 / 2 - 10 = 0 ns less 35 ps of
uncertainty, and the clock-to-output and wire take it to about -0.1 ns at SS.
The ``tdo`` register is therefore clocked about 0.3 ns ahead of the other TAP
port registers, inside the 1 ns port window (5% of 20 ns), which leaves 0.265
ns for the register and its wire. The constraint gives the reason beside it.

Core timing
~~~~~~~~~~~

Setup is timed at SS, 0.63 V, 100 C, with 35 ps of uncertainty, 5% derate on
cells and nets and 10% on the macros, which have only a typical view. Hold is
timed at SS and FF with 8 ps of uncertainty.

A macro's clock-to-output is 240 ps derated and its setup 55 ps. A path from a
macro output to a register therefore has 1,176 - 35 - 240 = 901 ps for logic,
wire and the flop's setup, and a macro output goes into a register after a few
gates. A path into a macro has 1,176 - 35 - 55 = 1,086 ps, and comes from a
register through at most a mux or two.

The macros need about 50 ps of hold at each input. The kit's LEF views give
1,756 such inputs (1,104 on the cell buffer, 222 on the tables and 430 on the
count macros). With a separate SRAM tree that could take up to 8,800 hold
buffers. The SRAM clock pins therefore hang on the register tree, and are
clocked early against the registers that launch into them, as far as those
paths' setup slack allows, to keep hold buffers near 2,000. The
register-to-macro paths are short, and an early macro clock also adds to the
tight macro-to-register paths.

Since release 3.0 each macro clock pin is fed by its own clock gate
(``macro_clock_gate``, an ``ICGx8DC``), enabled by the ``ce``, ``ren`` or
``wen`` that the macro samples. The gate stands next to the macro's clock pin,
where the 2.0 clock buffer stood, and hangs on the ungated trunk through a
``BUFx6f`` at its tap. The lead of a macro clock pin is the mean arrival of the
``core_clk`` registers less the arrival at the pin, both without derates. A
macro clock that leads by L ps takes L from the setup of the paths into the
macro and from the hold of its read paths, and gives L to the hold at its
inputs and to the setup of its read paths. The gate's enable is captured at
the gate's own clock pin, one gate delay (43 to 54 ps at SS) ahead of the macro
pin, so an enable path loses L plus that delay. At FF the tree's delays, and
so the lead, are about 0.6 times those at SS.

The range is set from the macro paths and the gate enable paths of the 3.0
layout, read by ``make macro-paths`` in the functional mode on the whole
sign-off run of the 3.0 candidate, e074462 (MBIST gives the same figures):

.. list-table::
   :header-rows: 1

   * - Side
     - Worst path in the 3.0 run
     - Slack
     - Bound on the lead at SS
   * - hold at the inputs, FF, no hold cell
     - ``u_l1_hi.collar_addr[5]`` to ``u_l1_hi.u_macro/addr_in[5]``, lead
       63.4 ps at SS and 38.9 ps at FF
     - 20.7 ps
     - at least 30 ps
   * - hold of the read paths, SS
     - ``u_buf2_hi.u_macro/rd_out[60]`` to ``u_cellbuf.data_q[188]``, lead
       97.1 ps
     - 88.8 ps
     - at most 185 ps
   * - setup into the inputs, SS
     - ``u_counts.entry_valid[3]`` to ``u_cnt2_odd.u_macro/wdata_in[37]``,
       lead 84.6 ps
     - 236.3 ps
     - at most 320 ps
   * - setup of the gate enables, SS, gate delay in
     - ``u_counts.entry_valid[3]`` to ``u_cnt2_odd.u_write_gate`` ``ENA``,
       lead 85.2 ps at the macro pin
     - 355.0 ps
     - at most 440 ps
   * - hold of the gate enables, FF
     - ``u_walker.l1_hi_ce_q`` to ``u_l1_hi.u_macro_gate`` ``ENA``
     - 124.4 ps
     - none (grows with the lead)
   * - setup of the read paths, SS
     - ``u_cnt2_odd.u_macro/rdata_out[40]`` to ``u_counts.entry_counts[78]``,
       lead 84.6 ps
     - 539.5 ps
     - none

The bound at FF on the input hold is 38.9 - 20.7 = 18.2 ps of lead, which is
about 30 ps at SS for ``u_l1_hi``. The range is therefore a lead of **40 to
180 ps at SS for every macro clock pin**, measured at the pin, with every
macro's input hold met without hold cells; the 10 ps at the lower end and 5 ps
at the upper end stand for the spread between layouts. Release 2.0 aimed at a
mean lead of 50 to 180 ps. The flow's figure of 120 ps
(``macro_clock_lead``) picks each gate's tap on the ungated trunk from the
placement estimate, with 45 ps for the gate (``macro_gate_delay``) and 30 ps
for the tap buffer (``macro_tap_delay``); after routing the wires slow the taps
and the pins lead by 63 to 98 ps (mean 87.8 ps at SS) in the 3.0 run.

Other targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - static IR drop
     - 2.4% at the workload (3% at 1.25 times the peak)
   * - idle power
     - standard-cell power with no cells arriving at most 15% of the
       workload's, clock tree included
   * - Vt mix
     - SLVT at most 35% of the cells
   * - size
     - about 50,000 cells on the synthesized netlist
   * - utilization
     - 54% after scan replacement, which sizes the outline
   * - scan
     - 16 chains, lengths within 2%
   * - MBIST
     - passes on all 14 macros within 50,000 core cycles, on the final netlist

Release 3.0 adds the targets of its power recovery, each for one instance on the
final netlist with its trees and extracted wires, at TT in the functional mode:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Release 2.0
   * - power at the workload, macros at their Liberty power
     - at most 45 mW
     - 55.4 mW
   * - power at idle, macros included
     - at most 5 mW
     - 42.4 mW
   * - ``core_clk`` register skew at SS, macros and the ``tdo`` register left out
     - at most 100 ps
     - 126.0 ps
   * - hold cells
     - at most 1,508
     - 1,508

Idle power is met by the gating above. In idle only the trunk from the root to
the unit gates, the macro gates, the always-enabled port groups, the
synchronizers and the reset logic are clocked, and each macro draws only its
leakage. Power is measured on the final netlist with the activity of the
workload run's steady window and the idle run's idle window
(``make instance-power``), and the skew and hold cells by ``make clock-trees``
and ``make hold-buffers``.

Verification
------------

The testbench ``mcw_tb`` is self-checking and selects a run with
``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - a fanout-two cell offered every cycle (groups of two fabric copies with
       groups of one copy and two ports), each release after a random 20 to
       200 cycles, credits returned at once, a payload read every cycle
   * - ``idle``
     - no traffic, for the idle activity of the power check
   * - ``fanout64``
     - 64-port copies mixed with fanout-two cells, releases bunched, no
       handle leaked at the end
   * - ``release_errors``
     - duplicate, late and wrong-copy releases counted as errors, no early
       free. ``STATUS.release_error`` set by an error and held over reads,
       kept by writes with bit 5 clear, cleared by a write of 1 and by a core
       reset, kept when an error is counted at the edge of the clearing write,
       and every ``STATUS`` write answered with status 0 and zero data
   * - ``hazards``
     - a release at each cycle offset around an initial write and around the
       issue of a pending-init write, consecutive releases of one handle
   * - ``parity``
     - one slow and one fast flow on opposite handle parities, then cells
       sent one at a time, whose handles must alternate in parity
   * - ``reset_core``, ``reset_ring``, ``reset_tap``
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends. ``reset_core`` then sweeps a core reset over the odd word of a
       table row and over a ring read and a ``STATUS`` write: every row ends as
       written after the recovery, every status 0 carries the right data, and a
       status 2 leaves no earlier than the 16-cycle wait allows
   * - ``ring``
     - register and table access over the ring
   * - ``mbist``
     - the TAP sequence, March C- on all 14 macros, status read back, then
       three passes with the read data bounded by ``test_mode`` over one band
       of addresses in element 2, in which exactly the macros deep enough for
       the band must fail. It then sweeps a core reset over the capture of a
       failing ``MBIST_STATUS``, which must read 0x47FF or 0x0000
   * - ``restart``
     - a TAP request and a ring request already high when a core reset ends,
       releases to prefetched handles, re-enable without a credit reload,
       traffic resumed after recovery

Over a steady window the workload run prints ``FIGURE cell_interval`` (cycles
per accepted cell, at most 2.0), ``FIGURE descriptor_interval`` (cycles per
descriptor, at most 1.0) and ``FIGURE release_interval`` (cycles with a release
offered per release accepted, at most 1.0). Its activity is also the workload
for the power and IR-drop analysis.

The ``release_errors`` run needs a release error counted at the very core edge
at which a ring write of ``STATUS`` takes effect, and it finds that edge from
the ports. The node registers a request header at ring edge R and raises its
request to the core at R + 2. The request passes two synchronizer flops, is
captured at the third core edge after R + 2 and takes effect at the fourth. A
release sampled at core edge E is counted at E + 4. The run therefore offers
the release for the last core edge before R + 2, and for the edge before that
as a control whose error must be cleared.

Raising ``test_mode`` in memory test is a fault injection of the testbench,
not a step of the documented sequence, which holds it low.

A second testbench, ``mcw_mbist_fail_tb``, forces one read-data bit of one
macro of each type in turn, runs March C- by the TAP sequence and expects that
macro alone to fail. It reaches inside the design, which the sign-off bench
may not, so it runs as the own check ``mbist-force``.

Beside the testbenches, the project's own scripts cover a scan shift
simulation through each chain, a capture and unload of every flop, a
four-state reset simulation in which no control output is unknown after reset,
one instance's power at the workload and at idle with its macros, the
standard cells' idle ratio and the SLVT share.

Cell-count record
-----------------

The block's size is counted at four stages. Each figure names the run that
made it, recorded in runs/.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Added buffers
     - Utilization
   * - synthesis, RTL 879d5d7
     - 44,423
     - none
     - 
   * - after scan replacement, RTL 879d5d7
     - 44,423 and 7,429 taps
     - port buffers only
     - 54.0% of the frozen core
   * - after the tree, first full run (RTL f0078b2)
     - see ``runs/scan-reorder.rst``
     - 5,854 hold buffers at the tree stage, 936 once the chains were reordered
       by clock leaf
     - 
   * - after routing, first full run (RTL f0078b2)
     - 60,164 standard cells, taps and fill aside
     - tree, hold and repair buffers included
     - 58.0% of the trial core
   * - synthesis, RTL c660627 (release 3.0)
     - 44,256 (44,242 by sign-off's count)
     - none
     - 
   * - final, 3.0 candidate run
     - 55,058 logic cells in the netlist; 62,510 cells and taps in the DEF
     - tree, hold, repair and port buffers, 1,224 spares and their 1,088 ties
     - 56.84% of the frozen core
