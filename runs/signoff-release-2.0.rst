Release 2.0 run
===============

Release 2.0 is a full mask set. It rolls the 1.2 change into the sources, lays the block out
anew on the frozen outline, and mends three layout defects of the 1.x line at their cause:
port buffers far from their pins, a hold repair that misread output ports, and a macro clock
aim that no path had set. ``make signoff`` of commit b01a42d (frozen RTL 2a7e897), on a clean
checkout in an empty build folder, rebuilt the block from synthesis to GDS, built and read
back the views, ran the whole sign-off with ``--record`` and every own check with its bad
input.

The whole run ended ``SIGNOFF PASS`` with 28 checks passed, ``lock``, ``crossings``,
``equiv``, ``rtl`` and ``clocks`` among them. Every own check passed and each failed on its
bad input, and ``make signoff`` ended with ``signoff: every step passed``.
``signoff/pending`` held no row. Its final DEF and GDS equal ``runs/release-2.0.sha256``.

The first candidate
-------------------

``make signoff`` of d7cc6dc, on a clean checkout in an empty build folder, made the same
layout (its DEF and GDS have the sums of ``runs/release-2.0.sha256``), and its whole run ended
``SIGNOFF PASS`` with 28 checks passed. Every own check passed, and every bad-input test but
one failed as it must. ``views-readback-test`` stopped with ``failed for another reason``:
reading the slow model as the fast one, the read-back failed on the parent's hold as it must
(``cell_data[0] hold slack -4.3 ps in the parent misses its budget``, 1,137 bits in all), but
the test looked only for the wording of a parent that reads worse than the block while its
slack stays positive, which is how the 1.1 layout failed. 734eca9 takes any negative hold
slack in the parent as the reason, and the test then passed on that build. d7cc6dc is not a
release; the figures of this record are those of the b01a42d run, which equal its own.

Sources and revision
--------------------

2a7e897 applies the 1.2 patch to ``rtl/`` and ``tb/`` in place, sets ``ID`` 0x4D430200 and
``IDCODE`` 0x84D43001 in the RTL (still bit by bit on tie-cell pairs), takes the testbench's
expected values from ``revision/mcw_revision.sv``, lists 2.0 and the ``IDCODE[31:28]`` ranges
in the interface and integration documents, and moves the crossing entry of
``u_ring.response_blank`` into ``signoff/mcw_common.toml``. ``make revision-test`` (317d31a)
runs the ``release_errors`` test on an RTL with revision bit 0 flipped, and the testbench fails
as it must:

.. code-block:: text

   MISMATCH at cycle 322: ID reads 0x4d430201, expected 0x4d430200
   revision-test: PASS

In this run the testbench read both values on the RTL (``bench``) and on the synthesized and
final netlists (``gatesim``, 24 of 24), and ``crossings`` passed with the entry under its RTL
name (32 crossings of ``u_ring.response_blank``). The 1.x build left main in e66a8f2, and 1.2
was rebuilt from its release commit equal to its hashes (``runs/rebuild-1.2.rst``).

Port buffers by their pins
--------------------------

In 1.1 the port buffers were movable when the timing-driven placement ran. A two-pin input net
is as long wherever its buffer stands, so the placer drew each buffer to its loads. Placement
now puts each port buffer on the free row site nearest its pin before the global placement,
holds it there, and keeps the pin's net from repair (a84d933). ``make port-buffers`` on the
final layouts:

.. list-table::
   :header-rows: 1

   * - Edge
     - Port buffers
     - Farthest, 1.1
     - Farthest, 2.0
   * - west
     - 268
     - 107.2 um (``cell_data[190]``)
     - 2.6 um (``cell_data[86]``)
   * - east
     - 15
     - 69.9 um (``desc_credit``)
     - 2.4 um (``rel_data[9]``)
   * - south
     - 12
     - 6.6 um (``rd_valid``)
     - 2.0 um (``rd_handle[2]``)
   * - north
     - 72
     - 48.4 um (``test_mode``)
     - 2.7 um (``ring_out_data[6]``)

The views read-back is held to 10 ps again and passes at SS, TT and FF. The worst west input
is ``cell_valid``: hold 7.9 ps in the parent against 9.7 ps in the block at SS, where 1.1 read
10.3 ps of difference on ``cell_data[190]``. ``port-buffers-test`` moves one buffer 105 um and
fails as it must.

Output-port hold in the repair
------------------------------

The 1.1 repair at global route read output ports at FF up to 35 ps under hold where sign-off
read +54 ps, and added 1,211 buffers on outputs. Traced on the 1.1 layout, the required time
of ``rd_data[25]`` was 246.0 ps at global route against 167.2 ps in sign-off. Of the 79 ps,
22 ps came from the routing stage reading the constraints before any wire was estimated (its
reference register, chosen on pin loads, was clocked 20 ps after the mean once the wires were
in), 28 ps from the layout timer reading an output's hold against the late arrival at the
reference register where sign-off reads the early one, and 28 ps from the global-route
estimate of the clock, which moves launch and reference together and cancels mostly. f730844
reads the constraints again after the estimate and raises each output's hold budget by the
second difference, measured on its own worst path, in the tree, routing and ECO stages.

The routing stage wrote its reading of every output at FF before the repair, and ``make
output-hold`` set it beside the whole run's:

The table lists sign-off's 20 worst output ends at FF (ps), the repair's reading before its
own changes beside the whole run's:

.. code-block:: text

   output-hold: rank  port                       repair  signoff    diff
   output-hold:    1  desc_data[3]                 42.8     41.7     1.1
   output-hold:    2  desc_data[2]                 43.3     42.0     1.3
   output-hold:    3  desc_data[41]                44.2     42.5     1.7
   output-hold:    4  desc_data[8]                 43.4     42.9     0.5
   output-hold:    5  desc_data[4]                 43.3     43.1     0.2
   output-hold:    6  desc_data[49]                43.8     43.1     0.7
   output-hold:    7  desc_data[37]                44.4     43.2     1.2
   output-hold:    8  desc_data[7]                 43.8     43.2     0.6
   output-hold:    9  desc_data[38]                44.8     43.5     1.3
   output-hold:   10  desc_data[34]                44.6     43.6     1.0
   output-hold:   11  desc_data[52]                44.1     43.8     0.3
   output-hold:   12  desc_data[51]                44.4     43.9     0.5
   output-hold:   13  desc_data[11]                44.5     44.0     0.5
   output-hold:   14  desc_data[47]                45.4     44.6     0.8
   output-hold:   15  desc_data[5]                 45.6     44.7     0.9
   output-hold:   16  desc_data[1]                 45.5     44.7     0.8
   output-hold:   17  desc_data[50]                45.9     44.7     1.2
   output-hold:   18  desc_data[36]                46.4     45.2     1.2
   output-hold:   19  desc_data[53]                46.8     45.5     1.3
   output-hold:   20  ring_out_valid               47.7     45.7     2.0
   output-hold: PASS, the 20 worst output ends agree within 10 ps

The two readings agree within 2.0 ps, against the 10 ps that the check allows and the 89 ps
of 1.1. The repair found no output under hold and put no cell on one.

``output-hold-test`` moves the repair's reading of ``desc_data[3]`` by 25 ps and fails as it
must. Hold cells by the class of their end point (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - 2.0
   * - output port
     - 1,211
     - 0
   * - scan input
     - 393
     - 620
   * - port input
     - 1
     - 56
   * - macro input
     - 27
     - 0
   * - functional data
     - 689
     - 832
   * - other
     - 240
     - 0
   * - total
     - 2,561
     - 1,508

Of the 1,508, the tree stage added 1,161, the route stage 207 and the ECO stage 140 (77 in
the functional mode, 63 in shift). Hold stays non-negative at SS and FF in every mode.

Macro clock lead
----------------

``make macro-paths`` reads the lead of the macro clock pins on the ``core_clk`` register mean
and the worst path on each side of every macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead SS
     - Lead FF
     - Read setup SS
     - Write setup SS
     - Input hold SS
     - Input hold FF
     - Read hold SS
   * - ``u_buf0_hi``, ``u_buf0_lo``
     - 64.9, 65.0
     - 39.9, 40.0
     - 582.0, 588.0
     - 482.6, 384.5
     - 103.5, 104.9
     - 23.4, 24.7
     - 134.4, 143.9
   * - ``u_buf1_hi``, ``u_buf1_lo``
     - 64.6, 64.4
     - 37.2, 37.2
     - 617.1, 605.1
     - 434.5, 502.1
     - 99.8, 97.0
     - 19.4, 19.1
     - 137.5, 143.7
   * - ``u_buf2_hi``, ``u_buf2_lo``
     - 42.4, 80.8
     - 31.5, 52.4
     - 561.8, 614.7
     - 400.4, 446.4
     - 80.5, 118.3
     - 16.7, 36.3
     - 146.0, 105.2
   * - ``u_buf3_hi``, ``u_buf3_lo``
     - 65.7, 64.7
     - 45.2, 44.5
     - 571.2, 562.0
     - 342.5, 336.1
     - 108.4, 93.7
     - 34.0, 26.1
     - 142.3, 136.0
   * - ``u_cnt1``
     - 43.5
     - 34.0
     - 418.4
     - 410.4
     - 103.8
     - 28.0
     - 212.2
   * - ``u_cnt2_even``, ``u_cnt2_odd``
     - 44.1, 43.6
     - 34.7, 34.2
     - 411.5, 414.5
     - 268.7, 249.4
     - 95.2, 99.1
     - 24.2, 29.2
     - 230.3, 212.2
   * - ``u_l1_hi``, ``u_l1_lo``
     - 66.1, 66.7
     - 39.0, 39.6
     - 590.8, 582.1
     - 430.9, 331.0
     - 83.1, 82.9
     - 9.6, 9.7
     - 152.0, 152.9
   * - ``u_l2``
     - 79.4
     - 49.0
     - 558.6
     - 383.4
     - 129.3
     - 40.1
     - 99.9

Leads and slacks are in ps; a lead is the register mean less the macro's clock arrival, both
without derates (register mean 340.0 ps at SS, 196.3 ps at FF), and the slacks are with
derates, in the functional mode. No hold cell stands in any macro's input cone, and none of
the worst input-hold paths carries one.

The specification (section Core timing) sets the aim from these paths: a mean lead of 50 to
180 ps at SS. The lower end keeps the input hold of ``u_l1_hi`` and ``u_l1_lo`` at FF met
without hold cells (9.6 ps at 39 ps of lead at FF), and the upper end the read-path hold of
``u_l2`` at SS (99.9 ps at 79 ps of lead). The 2.0 layout meets it at 61.1 ps, with no hold
cell ahead of any macro input.

A trial layout of the same RTL moved each macro to a tap higher up the trunk until it led by
120 ps on the placement estimate (134 ps on average). It added 300 hold cells (1,808 against
1,508, 1,418 of them in the tree stage against 1,161), because the extra loads on the upper
trunk spread the register tree, and it gained setup that no path needs (+146.3 ps against
+112.9 ps at SS on the flow's reading). The flow therefore keeps its tap pick, and the
specification states the aim with the paths that give it.

Whole sign-off
--------------

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 496 s
   PASS  equiv        6 of 6 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  rtl          7 of 7 items passed, 1204 s
   PASS  slack        72 of 72 items passed, 1256 s
   PASS  clocks       44 of 44 items passed, 2278 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  routing      6 of 6 items passed, 2317 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, bench, design, placement, coverage (98.6% of
lines, 95.5% of branches), crossings, mutants (30 of 30, 20 of 20 control mutants), equiv,
gatesim, grid, lvs, rtl, parasitics, electrical, corners, slack, macros, drc, power,
exceptions, constrained, clocks, sdc, ir, routing and goals. The views read-back ran in the
same ``make signoff`` and passed, at SS, TT and FF, 1,370 setup and hold checks of 706
budgeted port bits within 60 ps worse and 10 ps better than the block's own.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, mbist
     - +125.9
     - +125.9
     - +90.9
     - +10.3
     - +9.5
     - +3.0
   * - shift
     - +196.8
     - +125.9
     - +90.9
     - +10.3
     - +9.5
     - +3.0

Slack is in ps, the worst of register paths and output ports. The worst setup at SS is a path
inside the walker (``u_walker.bitmap[12]`` to ``init_entry_count[47]``), and at TT and FF the
``tdo`` output. The worst hold is a shift path at every corner: ``u_ingress.hold_data[225]`` into the scan
input of a ``u_context`` flop at SS and TT, and one between two ``u_context`` flops at FF. Output ports hold by at least +41.7 ps at FF and +98.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - port register skew, core_clk
     - 34.1 ps at SS, 31.3 at TT, 29.9 at FF (window 58.8 ps)
   * - clock slew at registers, TT
     - 35.0 ps (at most 60)
   * - die area, aspect
     - 44,998 um2, 1.400
   * - synthesized cells, placed cells, cell area
     - 45,289, 56,899, 10,385.0 um2
   * - router violations, DRC markers judged
     - 0, 0
   * - global-route overflow
     - 6 tracks on 6 gcell edges over the adjusted capacity, all with free tracks
   * - wire length
     - 830 mm (741 mm in 1.1)
   * - power at the workload
     - 63.48 mW, of which the macros draw 54.02 mW
   * - static drop
     - VDD 1.804% (12.6 mV at ``u_cnt2_odd_u_macro_clock_buffer``), VSS 1.336% (9.35 mV
       at ``u_cnt2_odd.u_macro``), at most 2.4%

The wire grew by 12%. The likely cause is the nets from the port buffers by their pins to
their loads, which now run inside the block; the rise was not split by net.

Spares as built
---------------

``make spares`` on the final layout:

.. code-block:: text

   spares: farthest logic cell u_buf2_hi._0548_ at 28.4 um from its nearest cluster (plan 30.0 um)
   spares: PASS, 0 used

The 68 clusters of the plan (specification, section Spare cells) stand in every region, all
free. ``runs/spare-clusters-2.0.png`` marks them in orange on this run's final layout. The
first global placement read the farthest logic cell at 31.5 um; the final placement brings it
to 28.4 um, inside the plan's 30 um.

Own checks on the final netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift, chain-balance
     - 16 chains of 1,074 or 1,075 flops (spread 0.09%) shift and follow the DEF, 17,194
       scan flops with the 136 spares
   * - reset-x
     - no flop unknown after a functional or a test-mode reset, RTL and netlist
   * - scan-capture, scan-bound
     - 17,194 of 17,194 flops compared in 16 captures of 4 patterns, none wrong or unknown;
       no unknown from the macros reached a flop or a scan output
   * - idle-power
     - 11.53% of the workload's standard-cell power (limit 15%)
   * - vt-mix
     - SLVT 1.65% of logic cells (limit 35%), RVT 91.92%, LVT 6.43%
   * - utilization
     - 54.00% after scan replacement, 56.73% final (56.30% without the spares' 186.4 um2)
   * - mbist-netlist
     - 14 macros pass in 2,576 core cycles through the documented TAP sequence
   * - pins, route-layers, clock-trees
     - 746 pins on their sides and layers, no signal above M7, every register on a tree
       (core_clk skew 126.0 ps at SS and 98.1 ps at FF by the own measure, derates removed;
       macro lead 58.1 ps at SS on the flow's own extraction)
   * - spares, port-buffers
     - 68 clusters as planned, every spare free on its own tie, farthest logic cell 28.4 um;
       367 port buffers within 2.7 um of their pins
   * - views-readback
     - passes at SS, TT and FF within 10 ps
   * - mbist-force
     - one read bit of each macro type forced at 1 and at 0: each fails alone, every other
       macro passes
   * - tap-sequence
     - the interface specification's table is the sequence that the benches drive
   * - revision-test
     - the testbench fails on the RTL with revision bit 0 flipped
   * - output-hold, macro-paths, hold-buffers
     - as in the sections above

Each of these checks failed on its bad input in the same run. The own measure of the
``core_clk`` tree spreads wider than in 1.1 (103.6 ps at SS): no limit is set on it, the port
registers sit within 34.1 ps of their mean, and the worst clock edge is 35.0 ps at TT against
50.0 ps in 1.1.

Release bars
------------

``make signoff-release``, that is ``signoff run signoff/mcw.toml --release``, ran on the same
build in ``build/signoff/release``, from the same checkout of b01a42d, whose
``runs/signoff.csv`` the whole run's ``--record`` left unchanged, with ``signoff/pending``
empty. It started once the whole run had ended, beside the own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1999 s
   PASS  clocks       44 of 44 items passed, 2324 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mcw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed, the recorded figures included.

Hashes
------

``runs/release-2.0.sha256``, the base of 2.x metal revisions:

.. code-block:: text

   29bad436b34cc85445e329683bc6c8c8ebb604ca587119c8d32068f59bd3f95c  build/flow/final/mcw.def
   7fecdc4fff4843056226038b8425bb6c2b0317bd5e040e7deeebc17a0e0194d5  build/flow/final/mcw.gds

The same flow on the development build, a whole sign-off run of it ahead of this one, gave the
same two sums, so the layout repeats at the pinned thread count.
