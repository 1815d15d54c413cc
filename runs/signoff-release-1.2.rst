Release 1.2 run
===============

Release 1.2 adds ``STATUS[5]`` ``release_error`` and answers every ``STATUS`` write with
status 0 and zero data, in the metal alone (interface specification, sections Registers and
Revision). ``make signoff`` of commit 611bf95 ran on a clean checkout in an empty build folder.
It rebuilt the 1.1 base of de3f7d3 from the committed flow, found its final DEF and GDS equal to
``runs/release-1.1.sha256``, applied the patch in ``eco/`` to a copy of the RTL and bench,
synthesized the patched RTL, made the metal change (``eco/release-1.2.tcl``) on the routed
base, wrote its GDS and views, and signed it off with ``signoff/mcw_1_2.toml``: the same
locked limits, a ``[frozen]`` table from the 1.1 DEF, and the patched RTL's synthesis as
``files.synth``.

It ended with ``signoff: every step passed``: the whole run ``SIGNOFF PASS`` with ``frozen``,
``equiv`` and ``rtl`` passing, and every own check passing and failing on its bad input, the
layer comparison included. A first 1.2 run (877f3c5, on the first 1.1 candidate b6afc58) had
failed ``clocks`` on that base's two slow register clock pins; the base was mended and its
hashes renewed (``runs/signoff-release-1.1.rst``), and the metal change,
``eco/release-1.2.tcl``, serves the new base unchanged.

.. code-block:: text

   base-hashes: build/flow/final/mcw.def and mcw.gds against runs/release-1.1.sha256
   build/flow/final/mcw.def: OK
   build/flow/final/mcw.gds: OK

How the change was derived
--------------------------

The patched RTL (``eco/release-1.2.patch``) adds two registers to ``u_ring``:
``release_error`` and ``response_blank``, a flag that has the ring take the core's zero
response data after a ``STATUS`` write. Both take the ungated ``core_clk``, as the spare flops
do. Synthesis of the patched RTL gives their next states as

.. code-block:: text

   release_error  <= rst_n & (pulse_release_error | release_error & !clear)
   response_blank <= rst_n & (execute ? write_status : response_blank)
   clear           = execute & write_status & captured_data[5]

with ``write_status`` the decode of a write to 0x0003, and changes two existing next states:
``response_status[0]`` loses the refusal of a ``STATUS`` write, and ``response_data[5]``
gains the flag on a ``STATUS`` read. On the ring side the hold term of ``held_data`` takes
``held_write & !response_blank`` for ``held_write``. These were mapped by hand onto spares,
with each base signal taken at the output of the register or gate that already makes it in
the 1.1 netlist (the register decode ``u_ring._2393_``, the execute state ``u_ring._2396_``,
the address and write registers, the core reset tree). No tool computed the patch; the
``equiv`` check proves it against the patched RTL's synthesis and ``rtl`` against the RTL.

Spares used
-----------

21 spares of the clusters ``spare_63`` (by the core side of the ring node), ``spare_09``,
``spare_35`` and ``spare_24`` (by the ring side), from ``eco/spares-used.tsv`` and the final
DEF. Places are the lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place
     - Function
   * - ``spare_09_invx1_0``
     - INVx1
     - 177.82, 144.45
     - release error flag
   * - ``spare_09_nand2x1_0``
     - NAND2x1
     - 179.87, 144.45
     - STATUS write in execution, inverted
   * - ``spare_09_nand2x1_1``
     - NAND2x1
     - 180.36, 144.45
     - STATUS read in execution, inverted
   * - ``spare_09_nor2x1_0``
     - NOR2x1
     - 180.85, 144.45
     - flag set and not cleared
   * - ``spare_09_nor2x1_1``
     - NOR2x1
     - 181.33, 144.45
     - flag held outside execution
   * - ``spare_09_oa21x2_0``
     - OA21x2
     - 178.31, 144.72
     - flag next state, core reset clears
   * - ``spare_24_ao22x1_0``
     - AO22x1
     - 162.76, 177.12
     - write data kept unless blanked
   * - ``spare_35_ao21x1_0``
     - AO21x1
     - 150.28, 125.01
     - response data bit 5 with the flag
   * - ``spare_35_nand2x1_0``
     - NAND2x1
     - 148.34, 125.01
     - flag out of core reset, inverted
   * - ``spare_35_nor2x1_0``
     - NOR2x1
     - 149.31, 125.01
     - STATUS read of a set flag
   * - ``spare_63_ao21x1_0``
     - AO21x1
     - 164.86, 132.84
     - address 0x0003 in execution
   * - ``spare_63_ao22x1_0``
     - AO22x1
     - 165.89, 132.84
     - response status bit 0 cleared for a STATUS write
   * - ``spare_63_invx1_0``
     - INVx1
     - 164.86, 132.57
     - STATUS write in execution
   * - ``spare_63_invx1_1``
     - INVx1
     - 165.19, 132.57
     - release error pulse
   * - ``spare_63_nand2x1_0``
     - NAND2x1
     - 166.91, 132.57
     - register address and address bit 0
   * - ``spare_63_nand2x1_1``
     - NAND2x1
     - 167.40, 132.57
     - address bit 1 and execute
   * - ``spare_63_nor2x1_0``
     - NOR2x1
     - 167.89, 132.57
     - register address, bits 1 and 0, execute
   * - ``spare_63_nor2x1_1``
     - NOR2x1
     - 168.37, 132.57
     - clearing write, STATUS write with bit 5 set
   * - ``spare_63_oa21x2_0``
     - OA21x2
     - 165.35, 132.84
     - flag next state, set wins, core reset clears
   * - ``spare_63_sdfhx1_0``
     - SDFHx1
     - 165.13, 132.30
     - STATUS.release_error
   * - ``spare_63_sdfhx1_1``
     - SDFHx1
     - 167.83, 132.30
     - response blank flag

By type: 5 NAND2, 5 NOR2, 3 INV, 2 AO21, 2 AO22, 2 OA21 and 2 scan flops. The AO21 and AO22
serve as AND2 or OR2 with their other inputs left on the spare's own tie, and the OA21 as the
AND-OR of each flag's next state. No drive or hold repair was needed: the changed paths meet
setup and hold with over 49 ps to spare. The revision bits ``ID[0]``, ``ID[1]`` and
``IDCODE[28]`` moved their loads to the other tie cell of their pairs
(``u_ring.u_revision.g_bit[0]``, ``g_bit[1]`` and ``u_tap.u_version.g_bit[0]``).

Whole sign-off
--------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 777 s
   PASS  frozen       7 of 7 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 1580 s
   PASS  clocks       44 of 44 items passed, 2454 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcw-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, ``frozen``, ``equiv`` and ``rtl`` among them: ``equiv`` proved 17,078
registers' next states and 359 outputs equal to the patched RTL's synthesis, and ``rtl``
proved the outputs, clocks, resets and 16,981 next states against the 1.2 RTL with no
difference in 64 random runs. The clock edge at the registers is 50.0 ps at TT at worst
(limit 60). Mutants: 30 of 30, and 20 of 20 control mutants, so the
``u_counts.prefer_even_q`` mutant that survives the 1.1 bench is caught by the ``parity`` run.
Coverage: 98.6% of lines, 95.5% of branches.

.. list-table::
   :header-rows: 1

   * - ``frozen`` item or figure
     - Value
   * - base_layers, placement, pins, pin_order, outline, ports, clock_tree
     - 0 changes each
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0, 0, 0, 0 (goals at most 0)
   * - nets_rerouted
     - 63 (the change rewired 61; the router also rerouted 2 neighbours)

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
     - +203.1
     - +138.5
     - +98.6
     - +16.3
     - +9.3
     - +3.0

Slack is in ps, the worst of register paths and output ports in each mode and corner; none of
the worst paths runs through the change. The changed paths, timed by the layout tool on the
extracted wires of the revision in the func mode (``build/flow/metal_eco/changed_paths.txt``):

.. list-table::
   :header-rows: 1

   * - End point
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_ring.response_data[5]``
     - +192.9
     - +201.1
     - +693.3
     - +80.3
   * - ``spare_63_sdfhx1_0`` (``release_error``)
     - +318.9
     - +151.9
     - +755.6
     - +54.6
   * - ``spare_63_sdfhx1_1`` (response blank)
     - +370.1
     - +230.5
     - +776.9
     - +97.2
   * - ``u_ring.response_status[0]``
     - +502.9
     - +142.5
     - +844.7
     - +49.8

The ``held_data`` loads behind the blank flag meet their crossing bound with 477.6 ps to spare
and ring-clock hold with 123.3 ps. Power is 62.94 mW at the workload (macros 54.03 mW), the
drop 1.967% on VDD and 1.349% on VSS, as in 1.1; port register skew 50.1 ps at SS.

Release bars
------------

``make signoff-release``, that is ``signoff run signoff/mcw_1_2.toml --release``, ran on a
clean checkout of f5b5210 (which adds this record's earlier sections, the run's figures in
``runs/signoff.csv``, the 1.1 release bars and the README; no file that the build reads
changed since 611bf95), in an empty build folder after ``make layout views``, with
``signoff/pending`` empty. The layout rebuilt the base equal to ``runs/release-1.1.sha256``
again. The checks' lines, as printed:

.. code-block:: text

   base-hashes: build/flow/final/mcw.def and mcw.gds against runs/release-1.1.sha256
   build/flow/final/mcw.def: OK
   build/flow/final/mcw.gds: OK
   PASS  frozen       7 of 7 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  rtl          7 of 7 items passed, 1355 s
   PASS  clocks       44 of 44 items passed, 2285 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mcw-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars every check passed, the recorded figures of the whole run included.
That run's 1.2 layout has these SHA-256 sums:

.. code-block:: text

   d5db6457c9b33bb2ce42c2fe07d9db16e6bd8e596a71a0c5dc48c14a0558c0c3  build/flow/metal_eco/mcw.def
   8a25fabe6568eb035132b80c9923ac2c1f4dd1619f564d44d00f427b54762512  build/flow/metal_eco/mcw.gds

Masks
-----

``make mask-diff`` compared the 1.1 and 1.2 GDS layer by layer (each cell's own shapes, and
the placements of the cells that carry the layer):

.. code-block:: text

   mask-diff: 43 layers compared, 13 differ
   mask-diff: PASS, masks re-cut: M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6

Release 1.2 therefore re-cuts the thirteen masks of M1 to M7 and V1 to V6. Every base layer
(well, fin, gate, gate cut, active, selects, LIG, LISD, V0) and M8, M9, V7 and V8 equal those
of 1.1. The router was free on M1 to M7, and the long new nets (the blank flag runs 45 um to
the ring side) took M6 and M7; a change held to fewer layers would re-cut fewer masks.
``mask-diff-test`` moved one gate shape by 4 nm, and the comparison failed on it as it must:
``mask-diff: FAIL, gate 7/0 differs, and the revision may not change it``.

ID and IDCODE on the final netlist
----------------------------------

``gatesim`` ran every bench run on the final netlist (24 of 24 items). Its
``release_errors`` run reads ``ID`` over the ring and ``IDCODE`` over the TAP and compares each
with the model's 1.2 values, 0x4D430102 and 0x34D43001; ``reset_ring`` and ``ring`` read
``ID``, ``reset_tap`` and ``mbist`` read ``IDCODE``. All passed, so the final netlist reads
``ID`` 0x4D430102 and ``IDCODE`` 0x34D43001. The own check ``mbist-netlist`` reads
``IDCODE`` again in the documented TAP sequence.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift, chain-balance
     - 16 chains of 1,074 or 1,075 flops shift and follow the DEF; the two spare flops that
       1.2 uses stay in their chain, ``spare_63_sdfhx1_0`` behind ``spare_63_sdfhx1_1``
   * - reset-x
     - no flop unknown after a functional or a test-mode reset, on the patched RTL and the
       final netlist
   * - scan-capture, scan-bound
     - 17,192 of 17,192 flops compared in 16 captures, none wrong or unknown; no unknown from
       the macros reached a flop or a scan output
   * - idle-power, vt-mix, utilization
     - 9.58%, SLVT 1.05%, 53.94% after scan replacement and 56.54% final
   * - mbist-netlist, tap-sequence, mbist-force
     - the documented TAP sequence, with ``IDCODE`` 0x34D43001, passes in 2,576 core cycles;
       the 1.2 interface table is the sequence that the benches drive; each forced macro
       fails alone
   * - pins, route-layers, clock-trees
     - 746 pins on their sides and layers, no signal above M7, every register on a tree
   * - spares
     - the 68 clusters as planned; exactly the 21 spares of ``eco/spares-used.tsv`` are in
       use, every other spare free on its own tie
   * - mask-diff
     - 13 of 43 GDS layers differ from 1.1, all of them M1 to M7 or V1 to V6
   * - hold-buffers
     - 2,561 hold cells, the base's: the change added none

Every bad input failed as it must in the same run: those of ``scan-shift``, ``reset-x`` (on
the patched RTL, with ``CONTROL.enable`` left without reset), ``vt-mix``, ``idle-power``,
``chain-balance``, ``mbist-netlist``, ``utilization``, ``pins``, ``route-layers``,
``clock-trees``, ``spares``, ``scan-bound``, ``scan-capture``, ``mbist-force``,
``tap-sequence``, ``views-readback`` and ``mask-diff``.
