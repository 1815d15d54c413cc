Interface
=========

The ``mcw`` block takes 64-byte cells on its west edge, stores each payload once,
sends one descriptor for every copy that its multicast group asks for, and frees
the payload when every copy has been released. You configure it, and read its
statistics, over the register ring. Memory test runs through the TAP.

This page gives what you see at the ports and registers. Timing budgets and the
floorplan are in the specification.

Conventions
-----------

Every functional port is registered at the block's edge. A transfer on a
valid/ready pair happens in a cycle in which both are high at the rising edge of
the port's clock. "Cycle n" is the clock period that ends with the edge at which
a transfer is sampled. A sender holds an offer, valid and data, until it is
transferred, except across a reset. Reserved bits are written as zero and read
as zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - Core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low. In test mode it resets all three domains
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - Ring reset, active low
   * - ``cell_valid``
     - in
     - 1
     - core
     - west
     - Cell beat valid
   * - ``cell_ready``
     - out
     - 1
     - core
     - west
     - Cell beat accepted when high with ``cell_valid``
   * - ``cell_sop``
     - in
     - 1
     - core
     - west
     - First beat of a cell
   * - ``cell_eop``
     - in
     - 1
     - core
     - west
     - Last beat of a cell
   * - ``cell_group``
     - in
     - 8
     - core
     - west
     - Multicast group, read on the first beat only
   * - ``cell_data``
     - in
     - 256
     - core
     - west
     - Beat payload, bytes 0 to 31 on the first beat and 32 to 63 on the second
   * - ``rel_valid``
     - in
     - 1
     - core
     - east
     - Release valid
   * - ``rel_ready``
     - out
     - 1
     - core
     - east
     - Release accepted when high with ``rel_valid``
   * - ``rel_data``
     - in
     - 32
     - core
     - east
     - Release word
   * - ``desc_valid``
     - out
     - 1
     - core
     - east
     - Descriptor valid. Each descriptor takes one credit
   * - ``desc_data``
     - out
     - 64
     - core
     - east
     - Descriptor word
   * - ``desc_credit``
     - in
     - 1
     - core
     - east
     - One credit returned in each cycle that it is high
   * - ``rd_valid``
     - in
     - 1
     - core
     - south
     - Payload read request
   * - ``rd_ready``
     - out
     - 1
     - core
     - south
     - Read request accepted when high with ``rd_valid``
   * - ``rd_handle``
     - in
     - 9
     - core
     - south
     - Handle to read
   * - ``rd_beat``
     - in
     - 1
     - core
     - south
     - Beat to read (0 for bytes 0 to 31)
   * - ``rd_data_valid``
     - out
     - 1
     - core
     - south
     - Read data valid, five cycles after the request
   * - ``rd_data``
     - out
     - 256
     - core
     - south
     - Read data
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - Ring word valid, from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - north
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - Ring word valid, to the next node
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - north
     - Ring word
   * - ``tck``
     - in
     - 1
     - 
     - north
     - Test clock, 50 MHz at most
   * - ``trst_n``
     - in
     - 1
     - async
     - north
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - tck
     - north
     - Test mode select
   * - ``tdi``
     - in
     - 1
     - tck
     - north
     - Test data in
   * - ``tdo``
     - out
     - 1
     - tck
     - north
     - Test data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - Scan test mode. Held low in functional use and during memory test
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - Scan shift enable. Held low in functional use
   * - ``scan_in``
     - in
     - 16
     - scan
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - north
     - Scan chain outputs. Not defined outside scan test

``tdo`` is driven in every TAP state. It carries the shifted bit in Shift-IR and
Shift-DR and is low in every other state.

Cell input
----------

A cell is two beats. The first beat has ``cell_sop`` high and ``cell_eop`` low,
and carries the group. The second has ``cell_sop`` low and ``cell_eop`` high.
The beats of one cell need not arrive in consecutive cycles, and ``cell_ready``
may fall between them.

A cell is accepted, and its handle granted, once its second beat has been
transferred and a handle, a replication context and room for two beats in the
write buffer are free. The block checks the flags of every transferred beat:

.. list-table::
   :header-rows: 1

   * - Expected
     - Beat seen
     - Outcome
   * - first beat
     - ``cell_sop`` high, ``cell_eop`` low
     - held as the first beat
   * - first beat
     - any other flags
     - beat dropped, one beat error counted
   * - second beat
     - ``cell_sop`` low, ``cell_eop`` high
     - cell accepted
   * - second beat
     - ``cell_sop`` high, ``cell_eop`` low
     - held first beat dropped, one beat error counted, this beat held as a new first beat
   * - second beat
     - any other flags
     - both beats dropped, one beat error counted

``cell_ready`` is high only while admission is enabled (``CONTROL.enable``),
the count unit has finished clearing its tables (``STATUS.ready``), memory test
is not running, a replication context is free, and at least one handle is not
allocated. Because ``cell_ready`` is planned a cycle ahead, a second beat can be
transferred in the cycle in which the last free handle goes to the cell before
it. That beat is never lost: it waits in the port registers, with
``cell_ready`` low, until a handle and a replication context are free, and the
cell is accepted and counted then. With handles free it allows one cell every two cycles.

An accepted cell whose group has no valid copy is dropped: its handle is freed,
no descriptor is sent, and ``CELLS_DROPPED`` counts it.

Multicast tables
----------------

The level-1 table has 256 nodes, one for each group. A node holds four 32-bit
copy entries:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:24
     - reserved
   * - 23:8
     - fabric destination
   * - 7:0
     - level-2 index

The level-2 table has 256 entries of a 64-bit port bitmap, one bit for each
port. A valid copy whose bitmap is empty makes one fabric-copy descriptor. A
valid copy whose bitmap is not empty makes one port-copy descriptor for every
set bit. A cell therefore makes D descriptors, the sum over its valid copies of
max(1, number of set bits), from 1 to 256.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - handle
   * - 10:9
     - copy
   * - 11
     - 1 for a port copy, 0 for a fabric copy
   * - 17:12
     - port (0 for a fabric copy)
   * - 33:18
     - fabric destination of the copy
   * - 41:34
     - group
   * - 63:42
     - reserved

Descriptors leave in the order in which cells were accepted, dropped cells
aside. Within a cell they go by copy, 0 to 3, and within a port copy by port,
0 to 63. The first descriptor of a cell leaves only after both of its beats are
in the cell buffer, so a read that follows a descriptor returns that cell's
payload.

The block sends a descriptor only while it holds a credit. The credit counter
(8 bits) is loaded from ``CREDIT_LIMIT`` when admission is first enabled after
a core reset. Later changes of ``CONTROL.enable`` leave it alone. Each
descriptor takes one credit, and each cycle with ``desc_credit`` high returns
one. The block sends at most one descriptor a cycle. A credit returned when the
counter is at 255 is lost, and you must not return more credits than were
taken. Credits returned before the counter is loaded are ignored.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - handle
   * - 10:9
     - copy
   * - 31:11
     - reserved, ignored

Every descriptor must be released exactly once, in any order, by a release that
names its handle and copy. A release is sent no earlier than the cycle in which
its descriptor leaves. ``rel_ready`` is high in every cycle except while
the core is in reset, while the count unit clears its tables after a reset or a
memory test (64 cycles), and while memory test runs. One release a cycle is
accepted.

A release (h, c) is valid when h is allocated (from the grant to its cell until
it is freed), copy c of that cell is valid, the copy has not completed, and its
count is not zero. A valid release decrements the copy's count:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - count still above zero
     - none seen at the ports
   * - copy empties, another valid copy still open
     - the copy is marked complete
   * - copy empties and it was the last open copy
     - the handle is freed
   * - release not valid
     - nothing changes, ``RELEASE_ERRORS`` counts it

A freed handle can be granted again ahead of handles freed earlier. A release
accepted in cycle n frees its handle in time for a cell whose second beat is
transferred in cycle n + 7 at the latest.

A duplicate release that arrives after its handle has been granted to a new
cell can't be told from a release of the new cell. Never release a descriptor
twice.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A release and the initial write of its handle's counts
     - The release sees the initial counts, whether or not they have reached
       the count memory yet.
   * - Two releases of one handle in consecutive cycles
     - The second sees the result of the first.
   * - A read and a beat write of one bank
     - Never in one cycle. The read goes first, unless the beat has waited four
       cycles, in which case ``rd_ready`` was low.
   * - A table write and a cell's table read of one row
     - Either order. The cell sees the row wholly before or wholly after the
       write.
   * - A free and an allocation of one handle
     - A handle is granted only while it is free, and is masked from the next
       search in the cycle it is granted. A handle freed by a release accepted
       in cycle n can be granted by cycle n + 7.
   * - A release of a handle that is prefetched but not yet granted
     - The handle is not allocated, so the release is an error.


Payload reads
-------------

A read request (``rd_handle``, ``rd_beat``) transferred in cycle n is answered
in cycle n + 5 with ``rd_data_valid`` high and the beat in ``rd_data``. Every
request gets one answer, in order, and ``rd_data_valid`` is low in every other
cycle. ``rd_data`` is not defined while ``rd_data_valid`` is low.

``rd_ready`` is high in every cycle except while the core is in reset, while
memory test runs, and in single cycles that the write buffer keeps for a beat
that would otherwise wait more than four cycles for its bank. Because
``rd_ready`` is registered, such a cycle is kept two cycles ahead, and under
full-rate reads it can be kept for a beat that then finds its bank free anyway
(about one cycle in fifty). A read returns what the bank holds when the
read takes place, so a read of a handle that is not allocated returns stale
data. A read and a beat write of one bank never take place in the same cycle.

Register ring
-------------

The ring carries 32-bit words. A frame is two words in consecutive cycles: a
header, then a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - 1 for a request, 0 for a response
   * - 30
     - 1 for a write, 0 for a read
   * - 29:24
     - hop count
   * - 23:18
     - reserved
   * - 17:16
     - status (responses)
   * - 15:0
     - register address

A node takes a request whose hop count is zero, and forwards any other request
with the hop count less one. Responses are forwarded unchanged. A word sampled
from ``ring_in_data`` at one ring edge is driven on ``ring_out_data`` from the
next edge. A request with hop count zero whose data word does not follow in the
next cycle is dropped and gets no response. Other words are forwarded as they
come, so a lone word meant for a later node is dropped there.

A request's data word holds the write data, or zero for a read. The response
carries the same write bit and address, a hop count of zero, the status, and
the read data (or the write data). A write to ``STATUS`` is the exception, and
its response carries zero data. A response with status 1, 2 or 3 carries zero
data for a read. The response leaves as two consecutive words
once the request has been carried out in the core domain, which takes about
eight ring cycles. The ring master keeps one request outstanding on the ring at
a time and sends no other words until the response has come back.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - address not mapped, or a write to a read-only register; nothing changed
   * - 2
     - not carried out after the reset: the request was already pending when a
       core reset ended. A request that met the start of the reset may have
       taken effect before it, and repeating it is harmless.
   * - 3
     - not carried out: the tables are busy with memory test

Registers
---------

Registers are in the core domain. Statistics are 32 bits, count up from zero
after a core reset, wrap, and are not cleared by a read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D430300
     - [31:16] block code 0x4D43, [15:8] release line, [7:0] revision
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``enable``: admission enable. Cleared when memory test starts
   * - 0x0002
     - ``CREDIT_LIMIT``
     - RW
     - 32
     - [7:0] credits loaded at the first enable after a core reset
   * - 0x0003
     - ``STATUS``
     - RO, bit 5 W1C
     - 
     - [0] ``enable``, [1] ``ready`` (count tables cleared), [2] ``idle``
       (no accepted cell in the write buffer, the walker, a context or the
       emitter, and no second beat waiting in the port registers; a first beat
       alone leaves it set), [3] memory test
       running, [4] credit counter loaded, [5] ``release_error``,
       [15:8] credit counter (0 until loaded)
   * - 0x0004
     - ``HANDLES``
     - RO
     - 0
     - [9:0] handles allocated
   * - 0x0010
     - ``CELLS_ACCEPTED``
     - RO
     - 0
     - cells accepted, dropped cells included
   * - 0x0011
     - ``CELLS_DROPPED``
     - RO
     - 0
     - cells whose group has no valid copy
   * - 0x0012
     - ``BEAT_ERRORS``
     - RO
     - 0
     - beat errors
   * - 0x0013
     - ``DESCRIPTORS``
     - RO
     - 0
     - descriptors sent
   * - 0x0014
     - ``RELEASES``
     - RO
     - 0
     - valid releases
   * - 0x0015
     - ``RELEASE_ERRORS``
     - RO
     - 0
     - releases that were not valid
   * - 0x0016
     - ``HANDLES_FREED``
     - RO
     - 0
     - handles freed, by releases and by dropped cells
   * - 0x0017
     - ``READS``
     - RO
     - 0
     - payload read requests accepted
   * - 0x1000 to 0x13FF
     - ``L1``
     - RW
     - 
     - level-1 entry of group g, copy c at 0x1000 + 4g + c
   * - 0x2000 to 0x21FF
     - ``L2``
     - RW
     - 
     - level-2 bitmap i, ports 31:0 at 0x2000 + 2i and ports 63:32 at 0x2001 + 2i

``STATUS.release_error`` is set at the clock edge at which ``RELEASE_ERRORS``
increments, so you can watch for release errors in the one status word instead
of comparing two reads of the counter. A core reset clears it, and so does a
write to ``STATUS`` with bit 5 set. A write with bit 5 clear leaves it as it
is. When an error is counted at the same edge as the clearing write takes
effect, the bit stays set, so no error is lost. Every write to ``STATUS`` is
carried out and answered with status 0 and zero data, whatever its data, and
changes nothing but bit 5. A write to ``STATUS`` that is pending when a core
reset ends is answered with status 2 and its write data, and is not carried
out.

Each table row is two 32-bit words, written together. A write to the even word
(copy 0 or 2, or ports 31:0) is held in one holding register, shared by both
tables. Like the tables, it keeps its value over a core reset, and only the
test-mode reset clears it. A write to the odd word then writes it and
the held word to the table. Write the even word first, then the odd word of the
same row. A read returns the word from the table.

The tables are not reset, and keep their contents over a core reset. Memory
test destroys them.

Where a table write meets cells in flight, the order is free. A cell reads its
whole level-1 node in one cycle, so it sees each row either before or after a
write. To change a group's node safely, clear ``CONTROL.enable``, wait for
``STATUS.idle``, write, and enable again.

Revision
~~~~~~~~

The low byte of ``ID`` and the top four bits of the TAP's ``IDCODE`` give the
release of the block. From release 1.1 each of these bits is driven by its own
pair of tie cells, so that a revision made in the metal alone can change them.
``ID[15:8]`` gives the release line, which changes only with a full mask set.

Each ``IDCODE[31:28]`` code is handed out once, to one release, and never
reused. The codes in use are those of the table below (1, 2, 3, 8 and 12). A
tester that picks scan patterns by ``IDCODE`` therefore never loads the chains
of one layout onto the die of another. The 1.x and 2.x lines take no further
metal revisions, because the 3.0 sign-off limits charge their ungated macros
more than the drop allows, so codes 4 to 7 and 9 to 11 stay unused. A 3.x
metal revision takes the next code that the table has not handed out.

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

TAP and memory test
-------------------

The TAP follows IEEE 1149.1. The instruction register is four bits and
captures 0001. Test-Logic-Reset, however it is reached, selects ``IDCODE``
and takes the start request low. Registers shift
least significant bit first, and values below are written most significant
bit first.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0xC4D43001
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit: [0] start request. Capture loads the current request
   * - 1001
     - ``MBIST_STATUS``
     - 16 bits, as in the status table below. Capture loads the status
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0
   * - others
     - ``BYPASS``
     - 1 bit, captures 0

The start request crosses to the core clock. Memory test starts on a rising
edge of the request that follows a low request seen after the core's own reset
ended, so a request that is high from power-up, or that was high when the core
reset ended, starts nothing. Memory test runs March C- on all 14 macros at
once at the core clock, in about 2,600 cycles. While it runs, ``cell_ready``,
``rel_ready`` and ``rd_ready`` are low, ``desc_valid`` is low and ring requests
to the tables answer with status 3. It clears ``CONTROL.enable`` when it
starts. Done and the fail bits hold until the next start or core reset.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Wrapper instance
     - Macro
     - Meaning when set
   * - 0
     - fail
     - ``u_buf0_lo``
     - ``fakeram_256x128``
     - cell buffer bank 0, bits 127:0, failed
   * - 1
     - fail
     - ``u_buf0_hi``
     - ``fakeram_256x128``
     - cell buffer bank 0, bits 255:128, failed
   * - 2
     - fail
     - ``u_buf1_lo``
     - ``fakeram_256x128``
     - cell buffer bank 1, bits 127:0, failed
   * - 3
     - fail
     - ``u_buf1_hi``
     - ``fakeram_256x128``
     - cell buffer bank 1, bits 255:128, failed
   * - 4
     - fail
     - ``u_buf2_lo``
     - ``fakeram_256x128``
     - cell buffer bank 2, bits 127:0, failed
   * - 5
     - fail
     - ``u_buf2_hi``
     - ``fakeram_256x128``
     - cell buffer bank 2, bits 255:128, failed
   * - 6
     - fail
     - ``u_buf3_lo``
     - ``fakeram_256x128``
     - cell buffer bank 3, bits 127:0, failed
   * - 7
     - fail
     - ``u_buf3_hi``
     - ``fakeram_256x128``
     - cell buffer bank 3, bits 255:128, failed
   * - 8
     - fail
     - ``u_l1_lo``
     - ``fakeram_256x64``
     - level-1 table, copies 0 and 1, failed
   * - 9
     - fail
     - ``u_l1_hi``
     - ``fakeram_256x64``
     - level-1 table, copies 2 and 3, failed
   * - 10
     - fail
     - ``u_l2``
     - ``fakeram_256x64``
     - level-2 table failed
   * - 11
     - fail
     - ``u_cnt1``
     - ``fakeregfile_64x64``
     - level-1 counts failed
   * - 12
     - fail
     - ``u_cnt2_even``
     - ``fakeregfile_128x64``
     - level-2 counts of even handles failed
   * - 13
     - fail
     - ``u_cnt2_odd``
     - ``fakeregfile_128x64``
     - level-2 counts of odd handles failed
   * - 14
     - done
     - 
     - 
     - memory test has finished since the last start or core reset
   * - 15
     - running
     - 
     - 
     - memory test is running

Cell buffer bank b holds beat ``b[1]`` of the handles whose bit 0 is ``b[0]``.
Each macro is the instance ``u_macro`` inside its wrapper, so the netlist
names them ``u_buf0_lo.u_macro`` and on. A fail bit is sticky from the first
miscompare of its macro. The fail bits read as 0 until done is set, because the
TAP takes them once, as done passes its synchronizer, and shows them unchanged
while it shows done. Running and done
each pass a two-flop synchronizer into the ``tck`` domain. As running falls,
one capture can show neither running nor done.

Memory test sequence
~~~~~~~~~~~~~~~~~~~~

The tester runs memory test with the core and ring out of reset, ``test_mode``
and ``scan_en`` low, ``core_clk`` at 850 MHz and ``tck`` at 50 MHz at most. It
drives ``tms`` and ``tdi`` on the falling edge of ``tck`` and strobes ``tdo``
before the rising edge. Every scan starts and ends in Run-Test/Idle. The TMS
column gives one value for each ``tck`` cycle, and 0*31 stands for 31 cycles
of 0. TDI and the expected TDO are the register values, shifted least
significant bit first.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Instruction
     - Bits
     - TDI
     - Expected TDO
     - TCK cycles
     - TMS
   * - 1
     - TAP reset, trst_n low for the first 5 cycles
     - ``IDCODE``
     - 
     - 
     - 
     - 11
     - 1*10 0
   * - 2
     - Scan DR
     - ``IDCODE``
     - 32
     - 0x00000000
     - 0xC4D43001
     - 37
     - 1 0 0 0*31 1 1 0
   * - 3
     - Scan IR
     - ``MBIST_CTRL``
     - 4
     - 1000
     - 0001
     - 10
     - 1 1 0 0 0 0 0 1 1 0
   * - 4
     - Scan DR
     - ``MBIST_CTRL``
     - 1
     - 0
     - 0
     - 6
     - 1 0 0 1 1 0
   * - 5
     - Scan DR, Update-DR starts memory test
     - ``MBIST_CTRL``
     - 1
     - 1
     - 0
     - 6
     - 1 0 0 1 1 0
   * - 6
     - Scan IR
     - ``MBIST_STATUS``
     - 4
     - 1001
     - 0001
     - 10
     - 1 1 0 0 0 0 0 1 1 0
   * - 7
     - Wait in Run-Test/Idle
     - ``MBIST_STATUS``
     - 
     - 
     - 
     - 200
     - 0*200
   * - 8
     - Scan DR
     - ``MBIST_STATUS``
     - 16
     - 0x0000
     - 0x4000
     - 21
     - 1 0 0 0*15 1 1 0
   * - 9
     - Scan IR
     - ``MBIST_CTRL``
     - 4
     - 1000
     - 0001
     - 10
     - 1 1 0 0 0 0 0 1 1 0
   * - 10
     - Scan DR
     - ``MBIST_CTRL``
     - 1
     - 0
     - 1
     - 6
     - 1 0 0 1 1 0

Step 1 must hold ``trst_n`` low for at least four ``tck`` cycles, as given in
Reset. Step 4 takes the request low, so step 5 gives a rising edge even if an
earlier test left it high. The request rises at the ``tck`` edge that leaves
Update-DR in step 5. Step 8 passes with 0x4000 (done, not running, no fail
bit). Any other value fails the device, and the set fail bits name the macros
in the status table. Step 10 captures the request still high and takes it low.
After the sequence, reset the core, reload both tables and ``CREDIT_LIMIT``,
and set ``CONTROL.enable``, because memory test destroys the tables.

The wait in step 7 is derived from the March C- length. March C- makes ten
operations on each of 256 words, 2,560 core cycles, and the engine adds three
cycles to bring the request through its synchronizer and edge detect and three
to drain its pipeline. Done is therefore set 2,566 core cycles (3.02 us at
850 MHz) after the request rises, which is 151 cycles of a 50 MHz ``tck``. Done
then takes two synchronizer stages and a hold register in the TAP, so step 8
must not capture before 155 ``tck`` cycles. From the request edge to the
capture edge of step 8 the sequence gives 213 cycles (10 in step 6, 200 in
step 7 and 3 into step 8). That is 37% above the need at 850 MHz, and it still
holds with the core clock down to about 610 MHz. A slower ``tck`` only adds
margin. Repeating step 8 changes nothing, so a tester that loops may also poll
it until done is set.

The testbench's ``mbist`` run and the netlist check ``make mbist-netlist``
both play this table from one task of the TAP driver, and ``make
tap-sequence`` compares the table above with that task.

Reset
-----

Each reset enters a two-flop synchronizer of its own clock. Every flop then
resets synchronously, so a reset acts only while its clock runs and must be
held low for at least four cycles of that clock. This holds for ``trst_n`` too,
which therefore needs ``tck`` running, unlike the asynchronous TRST of IEEE
1149.1. The TAP follows ``tms`` from the third rising edge of ``tck`` after
``trst_n`` rises. The ready and valid outputs of a domain fall within three
cycles of its reset pin falling and stay low until at least two cycles after it
rises.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - core
     - Frees every handle, empties the write buffer and the contexts, drops
       every release and read in flight (a read in flight gets no answer),
       clears ``CONTROL``, the statistics and memory test status, sets
       ``CREDIT_LIMIT`` back to 32, and unloads the credit counter. The count unit then
       clears its level-1 table (64 cycles) with ``rel_ready`` low. The
       multicast tables and the holding register keep their contents. A
       response that the ring side is taking as the reset starts is not
       changed. A ring request that is already pending when the reset ends is
       answered with status 2, 16 core cycles after the reset, and not carried
       out. ``rd_ready`` is high again in the first cycle after the reset.
   * - ring
     - Resets the ring node's slot logic and the ring side of the handshake.
       Core registers keep their values. A request in flight may lose its
       response; repeat it once the reset has ended.
   * - TAP
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and the start
       request low. A running memory test goes on.

After a core reset alone, releases, reads and credits from before the reset
may still be in flight. Before you enable admission, wait until every release
of a cell from before the reset has come back (they count as release errors on
free handles) and the descriptor receiver has drained, because handles and
credits from before the reset would otherwise be issued twice.

With ``test_mode`` high, ``core_rst_n`` resets all three domains, so one reset
brings every flop to a known state.
