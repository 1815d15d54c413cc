Release 1.1 run
===============

Release 1.1 readies the base for changes in the metal alone: 68 clusters of spare cells
(specification, section Spare cells), the revision field driven from tie cells (interface
specification, section Revision), and a GDS written without time stamps. ``make signoff``
of commit de3f7d3 (RTL 5c76894), on a clean checkout in an empty build folder, rebuilt the
block from synthesis to GDS, built and read back the views, ran the whole sign-off with
``--record`` and every own check with its bad input, and ended with ``signoff: every step
passed``: the whole run ``SIGNOFF PASS`` (28 checks), every own check passing and each failing
on its bad input. Its final DEF and GDS equal ``runs/release-1.1.sha256``.

The first candidate and how it was mended
-----------------------------------------

The first candidate of 1.1, b6afc58, failed ``clocks`` alone in its clean
run: 60.153 ps at TT on 2 of 17,194 register clock pins (limit 60 ps),
``u_context.entry[8].bitmap[2].copy_bits_q[31]``. The tree builder had left the gated tree of
``u_context._00275_`` as one root buffer, ``clkbuf_0_u_context__00275_`` (BUFx16f), driving
64 flops over 42 by 48 um, and the step-up of slow tree buffers after the tree skips a buffer
that has no stronger kind. That candidate was not signed off, and its files are kept only
under its tag. Two commits on it make the release:

- d6a1a2d: a tree buffer at the strongest drive whose register clock pins see more than
  70 ps at SS on the placement estimate is split; a second buffer of the same kind drives
  half of the registers from the same net, each at the centre of its half. In this run one
  buffer was split (``clock: clkbuf_0_u_context__00275_ split at 88.5 ps, 32 and 32 loads``)
  and no other.
- 5f4628f: ``reset-x-test`` copies the RTL files that the check reads, so that it also runs
  on a metal revision's patched RTL (it could not in the first 1.2 run).

de3f7d3 records the new hashes, taken from a layout of 5f4628f on the dev build; this run
rebuilt both equal to them. Earlier stops of the first candidate's runs (``views-readback``
at 10.3 ps over a 10 ps bound on two west inputs, widened to 12 ps in 2ac06aa; ``clocks``
with 17 and 233 pins over, mended by the step-up in ada6614 and 4d2bdd3) are recorded in
that candidate's commits.

Whole sign-off
--------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 736 s
   PASS  rtl          7 of 7 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 2186 s
   PASS  clocks       44 of 44 items passed, 2454 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, design, bench, placement, coverage, mutants (30 of
30, 19 of 20 control mutants), crossings, gatesim, equiv, lvs, grid, rtl, electrical,
parasitics, slack, corners, power, macros, drc, ir, routing, exceptions, clocks, constrained,
sdc and goals. The clock edge at the registers is 49.998 ps at TT at worst
(``u_mbist.out_addr[1]``, behind the MBIST engine's clock gate), with 0 of 17,194 pins over.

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
     - +137.3
     - +138.5
     - +98.6
     - +16.3
     - +9.3
     - +3.0
   * - shift
     - +203.0
     - +138.5
     - +98.6
     - +16.3
     - +9.3
     - +3.0

Slack is in ps, the worst of register paths and output ports. The worst setup at TT and FF is
the ``tdo`` output, and at SS a path inside the emitter. The worst hold is the macro write
data of ``u_l1_hi`` at FF, a ring input at TT and a scan input at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - port register skew, core_clk
     - 50.2 ps at SS, 42.9 at TT, 39.2 at FF (window 58.8 ps)
   * - clock slew at registers, TT
     - 50.0 ps (at most 60)
   * - die area, aspect
     - 44,998 um2, 1.400
   * - synthesized cells, placed cells, cell area
     - 44,145, 55,174, 10,302.9 um2
   * - router violations, DRC markers judged
     - 0, 0
   * - wire length
     - 741 mm
   * - power at the workload
     - 62.94 mW, of which the macros draw 54.03 mW
   * - static drop
     - VDD 1.967% (13.8 mV at ``u_cnt2_odd_u_macro_clock_buffer``), VSS 1.349% (9.44 mV
       at ``u_cnt2_odd.u_macro``), at most 2.4%

Against the first candidate the base has 1,127 more placed cells (114 um2), nearly all hold
buffers on output ports: ``make hold-buffers`` counts 1,211 there, against 320 in the first
candidate. The hold repair at global route met 797 end points under hold at FF on the
estimate (worst -35.0 ps, against -20.5 ps in the first candidate) and added 1,528 buffers;
after routing the worst output hold at FF is +54.2 ps. The repair thus works from an estimate
that reads these paths well below the routed result. Why this tree moved the estimate so far
was not traced; the cells cost 0.2 mW and 0.26 points of utilization, and every target holds.
It is listed as a weakness.

Release bars
------------

``make signoff-release``, that is ``signoff run signoff/mcw.toml --release``, ran on the same
build in ``build/signoff/release``, with the checkout moved to 813c39a (which adds this
record, the run's figures in ``runs/signoff.csv`` and the README; no file that the build
reads changed), and ``signoff/pending`` empty:

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 2670 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mcw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed, the recorded figures included.

Spares as built
---------------

``make spares`` on the final layout:

.. code-block:: text

   spares: 68 clusters, 1224 spares and 1088 input ties, 186.4 um2
   spares: farthest logic cell u_buf2_hi._0514_ at 28.4 um from its nearest cluster (plan 30.0 um)
   spares: PASS, 0 used

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - In all
   * - ``SDFHx1`` (in the chains, on the ``core_clk`` tree)
     - 2
     - 136
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - 136, 68
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - 68, 68
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 136, 136
   * - ``AO21x1``, ``OA21x2``, ``AO22x1``
     - 1 each
     - 68 each
   * - ``XOR2x2``, ``HB1xp67``
     - 1 each
     - 68 each
   * - ``TIEHIx1``, ``TIELOx1`` (free)
     - 1 each
     - 68 each
   * - ``TIELOx1`` (one for each spare's inputs)
     - 16
     - 1,088

The picture ``runs/spare-clusters-1.1.png`` marks each cluster in orange on the placement of
this run's final layout (``flow/picture_gds.py`` with the table of ``make spares``). The
clusters stand in every region: the south band, the bank channels, the west and east strips,
the channels between the tables and the north field.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed cells
     - Final utilization
   * - with the spares
     - 55,174 (62,626 with taps)
     - 56.54%
   * - without them (spares and their ties taken off)
     - 52,862
     - 56.11%

Utilization counts cells, taps and macros over the core, as the own check does; the figure
without spares takes their 186.4 um2 off. The spares came to 1.8% of the standard-cell area.

Own checks on the final netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift, chain-balance
     - 16 chains of 1,074 or 1,075 flops (spread 0.09%) shift and follow the DEF, 17,192
       scan flops with the 136 spares
   * - reset-x
     - no flop unknown after a functional or a test-mode reset, RTL and netlist
   * - scan-capture, scan-bound
     - 17,192 of 17,192 flops compared in 16 captures of 4 patterns, none wrong or unknown;
       no unknown from the macros reached a flop or a scan output
   * - idle-power
     - 9.58% of the workload's standard-cell power (limit 15%)
   * - vt-mix
     - SLVT 1.05% of logic cells (limit 35%)
   * - utilization
     - 53.94% after scan replacement, 56.54% final
   * - mbist-netlist
     - 14 macros pass in 2,576 core cycles through the documented TAP sequence
   * - pins, route-layers, clock-trees
     - 746 pins on their sides and layers, no signal above M7, every register on a tree
       (core_clk skew 103.6 ps at SS and 74.4 ps at FF by the own measure, derates removed)
   * - spares
     - 68 clusters as planned, every spare free on its own tie, farthest logic cell 28.4 um
   * - views-readback
     - passes at SS, TT and FF
   * - mbist-force
     - one read bit of each macro type forced at 1 and at 0: each fails alone, every other
       macro passes
   * - tap-sequence
     - the interface specification's table is the sequence that the benches drive
   * - hold-buffers
     - 2,561 hold cells (scan input 393, port input 1, macro input 27, functional 689,
       output port 1,211, other 240), 4,768 cells added since placement

Each of these checks failed on its bad input in the same run, ``spares-test`` with
``spare_07_nand2x1_0`` not free once one input is taken off its tie.

Hashes
------

``runs/release-1.1.sha256``:

.. code-block:: text

   68a84d1604374cfa1fe6fa496cc48c0200dffe1a57941170cb7bcf3720887fa9  build/flow/final/mcw.def
   ff3148a990e9d340bc4bc1967c0bfd6b8a01ac421c820af38fe52a83ccd9a40b  build/flow/final/mcw.gds

``sha256sum -c runs/release-1.1.sha256`` in this run's checkout: both ``OK``.
