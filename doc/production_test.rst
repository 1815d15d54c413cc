Production test
===============

The ``mcw`` block is tested with full scan and with memory BIST. Every flop
is a scan flop (``SDFH`` cells with a QN output only, and one ``SDFL``) on one
of 16 chains, and the 14 SRAM macros are bounded in test mode, so that a
capture never sees their read data. The macros themselves are tested by the
March C- engine, which you start and read through the TAP.

Figures below come from the final netlist of the release 2.0 run, ``make
signoff`` on a clean checkout of b01a42d (RTL 2a7e897), unless a row names
another run.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Memory test
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``core_clk``
     - tester clock, 10 ns at least
     - pulsed, 1.176 ns at least
     - 850 MHz
   * - ``ring_clk``
     - the same tester clock
     - pulsed, 10 ns at least
     - running
   * - ``tck``
     - the same tester clock
     - pulsed, 20 ns at least
     - 50 MHz at most
   * - ``core_rst_n``
     - 1
     - 1
     - low, then high before the sequence
   * - ``ring_rst_n``, ``trst_n``
     - ignored
     - ignored
     - ``ring_rst_n`` as ``core_rst_n``, ``trst_n`` as the sequence gives
   * - ``scan_in[15:0]``
     - pattern
     - held
     - 0
   * - ``scan_out[15:0]``
     - strobed
     - not defined
     - not defined

In test mode ``core_rst_n`` resets all three clock domains through a reset
mux, and ``ring_rst_n`` and ``trst_n`` are not used. Pulse ``core_rst_n`` low
for at least four clock cycles with the tester clock running when a pattern
needs every flop in its reset state. Hold it high in shift and capture.

The scan ports sit on the north edge. Chain k takes ``scan_in[k]`` and
``scan_out[k]``, and the chains are numbered from west to east.

Scan chains
-----------

The 17,194 scan flops, the 136 spare flops among them, form 10 chains of
1,075 flops and 6 of 1,074, a spread of 0.09%. A load or an unload takes 1,075
shift cycles, and the two overlap, so a pattern costs 1,075 cycles (10.8 us at
100 MHz) plus its capture. The figures are those of the release 2.0 layout.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shift cycles to the first bit out
     - Lockup latches
     - Contents
   * - 0
     - 1,075
     - 1,074
     - 2
     - the falling-edge flop ``u_tap.tdo_out``, the TAP, the ring node, then
       core flops
   * - 1 to 9
     - 1,075 each
     - 1,075
     - 0
     - core flops
   * - 10 to 15
     - 1,074 each
     - 1,074
     - 0
     - core flops

Each flop's QN drives the next scan input, so the value inverts at every
flop. With the buffers and inverters that repair leaves between them, chains
0 to 2, 4 and 6 to 9 pass ``scan_in`` to ``scan_out`` inverted, and chains 3,
5 and 10 to 15 without inversion. ``make scan-shift`` reads each chain's
polarity from the netlist. You can list the chains of a
netlist, in shift order with each flop's polarity, with ``python3
scripts/scan_chains.py NETLIST --table FILE``.

Chain 0 begins with ``u_tap.tdo_out``, the only flop that captures on the
falling edge. It samples ``scan_in[0]`` half a cycle after the rising edge,
so the chain's first bit leaves one cycle early, after 1,074 shift cycles.
The TAP flop after it shifts on the next rising edge, half a period after
the falling-edge launch, and needs no lockup latch. A capture pulse over both
edges therefore leaves every flop's captured bit in place for the unload,
which ``make scan-capture`` shows on the final netlist. A falling-edge flop at
the end of a chain would lose the captured bit of the flop before it, since
that flop shifts on the first rising edge of the unload before the falling
edge samples it. Release 1.0 had that order on chain 13, and the check keeps
it as its bad input.

Lockup latches
~~~~~~~~~~~~~~

The chains are stitched by location within each group of flops that share a
clock and a gated or ungated branch, with the domains in the order ``tck``,
``ring_clk``, ``core_clk`` after the falling-edge flop. Within a domain the gated flops come first, because
a gated branch's clock arrives after the ungated trunk's, and a shift from the
later clock into the earlier one holds without a latch. A ``DLLx1`` lockup
latch is placed wherever a chain changes clock, and wherever it passes from an
ungated branch to a gated one. The latch is clocked by the launching flop's
clock and is open while that clock is low, so the next flop sees the new bit
half a period after the launch. That holds against the skew between the
separate clock trees, which all come from one tester clock in shift.

.. list-table::
   :header-rows: 1

   * - Latch
     - Chain, position
     - From
     - To
     - Clock
   * - ``scan_lockup_0_67``
     - 0, before flop 67
     - ``u_reset.u_tck_sync.stage2`` (``tck``)
     - ``u_ring.held_data[17]`` (``ring_clk``)
     - ``tck``
   * - ``scan_lockup_0_195``
     - 0, before flop 195
     - ``u_reset.u_ring_sync.stage2`` (``ring_clk``)
     - ``u_context.entry[13].dest_q[41]`` (``core_clk``)
     - ``ring_clk``

Both latches are ``DLLx1`` cells in the final netlist. Each keeps the leaf of
its launching clock's tree that the tree builder made for it. No chain passes from an ungated branch to a gated one,
so both latches sit at domain crossings. They lie only on the shift path from
one flop's QN to the next scan input, never on a functional path. This follows
the article on Tessent sequential pattern generation (in Chinese), section
3.2, which places lockup latches at the clock-domain crossings of a chain to
fix shift hold, and warns against latches on functional paths.

Shift
-----

Hold ``test_mode`` and ``scan_en`` high, and drive ``core_clk``, ``ring_clk``
and ``tck`` from one tester clock. ``scan_en`` drives the test enable of every
clock gate, so every gate is open in shift. The shift constraints time all
three clocks at 10 ns against each other, so the shift clock may run at
100 MHz at most. They give the tester 30% of the period on each side:

.. list-table::
   :header-rows: 1

   * - Signal
     - Tester timing
   * - ``scan_in``, ``test_mode``
     - driven no later than 3 ns after the rising edge
   * - ``scan_en``
     - changed only while the clocks are low, between 1 ns and 2 ns after a
       falling edge
   * - ``scan_out``
     - strobed in the last 3 ns before the next rising edge

The shift constraints time ``scan_en`` from that window to the test enable of
every scan flop and clock gate, so its tree has 3 ns to the next rising edge.
The 1 ns keeps the falling-edge flop at the head of chain 0, which samples
``scan_en`` on that falling edge as well, on the old value. Raised 3 ns after
the rising edge that ends a capture, ``scan_en`` would let that flop take
``scan_in`` before the flop after it had taken its captured bit. The
constraints also time ``scan_en`` from the window that the specification
gives every scan port, up to 3 ns after a rising edge, which leaves its tree
2 ns to the falling-edge flop. A return-to-zero clock with the inputs applied
at the start of the cycle meets both rows.

Capture
-------

Lower ``scan_en`` with ``test_mode`` still high, in the window of the shift
table, and give the first capture pulse no earlier than the rising edge that
would have begun the next shift cycle (10 ns after the last shift edge at
100 MHz). The shift constraints' ``scan_en`` timing then covers the step into
capture as well. Each clock gate then follows
its functional enable, which comes from scan flops, and each macro wrapper
forces its read data to 0. The capture constraints time each clock at its
functional period (``core_clk`` 1.176 ns, ``ring_clk`` 10 ns, ``tck`` 20 ns),
so launch and capture can run at speed. They treat the three clocks as
asynchronous, with the crossings bounded by a maximum delay and given no hold
check. A capture pattern therefore pulses one clock, or the pattern generator
masks the flops that capture from another domain.

``make scan-capture`` shows that every captured bit reaches a scan output. It
simulates the netlist that ``CHECK_STAGE`` selects without the cells' timing,
with macro models whose read data is always unknown. It loads four random
patterns (seed 1) and captures each of them four times, with ``scan_en`` low:
one pulse of ``core_clk`` alone, of ``ring_clk`` alone, of ``tck`` alone and of
all three together. Before each unload it records the value that every flop
holds, and it requires that exactly this value, with the chain's inversions,
leaves the chain's scan output in the cycle that the flop's place in the chain
gives. A flop whose bit never reaches the output, a wrong or unknown bit, a
load error and a capture that changes no flop each fail the check. ``make
scan-capture-test`` runs it on a copy of the netlist in which
``tests/cases/scan_order_tail.py`` has moved the falling-edge flop back to the
tail of its chain, the order of release 1.0, and it must fail, naming the flop
before it.

Memory bounding
---------------

A macro's read data is unknown to the pattern generator and, in simulation,
to its behavioural model. Each macro wrapper therefore ANDs the read data with
the inverse of ``test_mode``, so that in shift and capture the logic sees 0.
This follows the article on the Tessent LBIST and compression hybrid flow (in
Chinese), section 4.2, which bounds the outputs of SRAM models to a constant in
test mode so that no unknown enters the chains. Synthesis folds each AND into
the gates that read the data, so the netlist has no separate bounding cell for
every bit, and the bounding is checked by simulation.

``make scan-bound`` simulates the netlist that ``CHECK_STAGE`` selects (final
by default) in four states, with macro models whose read data is always
unknown. It loads all 16 chains with a random pattern, lowers
``scan_en``, pulses all three clocks once, and unloads every chain. It
requires that no flop is unknown after the load, that the D pin of every scan
flop is known before and after the capture and its QN after it, and that every
``scan_out`` bit of the unload is known and equals the flop that captured it.
The simulation runs without the cells' timing, so it judges unknowns and
values but no timing. ``make scan-bound-test`` runs the same check on a copy of
the netlist from which ``tests/cases/scan_bound_open.py`` has removed one AND
gate on the level-2 table's read data, and it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
   * - ``make scan-bound``
     - final
     - pass, with no flop unknown after the load, no D or QN unknown around
       the capture, and all 17,194 unload bits known and equal to the
       captured flops
   * - ``make scan-bound-test``
     - final, AND gate ``_18193_`` removed
     - fails as it must, with the D pin of ``u_walker.bitmap[0]`` (chain 7,
       flop 4) unknown before and after the capture
   * - ``make scan-capture``
     - final
     - pass, 17,194 of 17,194 flops compared in 16 captures of 4 patterns,
       none wrong, unknown or never observed
   * - ``make scan-capture-test``
     - final, falling-edge flop moved to the tail of chain 0
     - fails as it must, with ``u_ingress.data_q[132]`` (chain 0, flop 1073)
       never observed

A single random pattern only shows the bounding that this pattern exercises.
A gap that only a state of the logic which the pattern blocks would expose
passes. ``make scan-capture`` widens this to four patterns and four kinds of
capture, with the same unknown macro outputs. Bounding also leaves the logic that only feeds the macros' inputs
unobserved in capture, since nothing that the macros return reaches a flop.
Memory test covers the path through each macro instead.

Memory BIST
-----------

One March C- engine on ``core_clk`` drives all 14 macros in parallel, with one
comparator and one sticky fail bit for each macro. It sweeps 256 addresses,
and a 64-word or 128-word macro takes part only while the address is below its
depth. Every write puts all 0s or all 1s into the whole word, and every read
compares the whole word with the value expected. The engine makes one
operation a cycle, 2,560 cycles for the six elements.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

You run it through the TAP with ``test_mode`` and ``scan_en`` low, by the
sequence in the interface specification, section TAP and memory test (Memory
test sequence). That section gives every instruction and data register scan
with its TMS path, the wait of 200 ``tck`` cycles derived from the March C-
length, and the meaning of each status bit with the instance name of each
macro. The wait matches the algorithm that the engine runs, and memory test is
run as a test step of its own, as the article on Tessent sequential pattern
generation (in Chinese), section 3.3, advises for memory BIST beside scan
patterns. Memory test destroys the multicast tables, so a core reset and a
table reload must follow it before any functional test.

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
   * - testbench, ``+test=mbist``
     - RTL
     - pass, status 0x4000, ports held for 2,558 cycles, 2,576 cycles from
       the request to ``rd_ready`` high again
   * - testbench, ``+test=mbist``, read data bounded in element 2
     - RTL
     - status 0x7FFF with addresses 16 to 47 bounded, 0x77FF with 80 to 111
       (``u_cnt1`` takes no part there) and 0x47FF with 160 to 223 (the
       256-word macros alone), each as expected
   * - ``make mbist-force``
     - RTL
     - pass, with one read-data bit forced to 1 and then to 0 in ``u_buf1_hi``,
       ``u_l1_hi``, ``u_cnt1`` and ``u_cnt2_even`` in turn (one macro of each
       type), status 0x4008, 0x4200, 0x4800 and 0x5000, each macro failing
       alone and every other passing
   * - ``make mbist-force-test``
     - RTL, ``u_cnt1``'s compare with the mismatch or the delayed check stuck
       at 0
     - fails as it must on each, with status 0x4000 where 0x4800 is expected
   * - ``make mbist-netlist``
     - final netlist
     - pass, status 0x4000, ``rd_ready`` high again 2,576 core cycles after
       the request
   * - ``make mbist-netlist-test``
     - final netlist, bit 16 of the ``u_cnt1`` macro model stuck at 1
     - fails as it must, status 0x4800, naming ``u_cnt1`` (fail bit 11)

Test program
------------

Order the program so that a cheap failure stops it early, as the article on the
Tessent LBIST and compression hybrid flow (in Chinese), section 5.1, describes
for a production program: continuity and leakage first, then a shift of a
known pattern through every chain, then the capture patterns, then memory
test through the TAP. End with a core reset, because both scan and memory test
leave the block in an arbitrary state.
