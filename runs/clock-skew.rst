Core clock skew, release 3.0
============================

Release 3.0 holds the ``core_clk`` register skew at SS to 100 ps by the own measure
(``make clock-trees``: every flop and lockup latch on the tree, macros and the ``tdo``
register left out, extracted wires, derates removed). Release 2.0 read 126.0 ps at SS and
98.1 ps at FF. This record gives where that spread came from and the three 3.0 layouts that
led to the flow of dcdb8cf. Every layout below was built from the frozen RTL of 3.0
(c660627) by ``make layout`` in a development build folder at the pinned thread count; the
figures are the flow's own final timing and the own checks on its final netlist.

Where the 2.0 spread came from
------------------------------

The 2.0 release layout was read register by register at SS, by subtree (its branches by
unit gate were not tabled):

- Most of the spread lay under a few register-group gates of ``u_context``
  (``bitmap[1]`` and ``bitmap[3]`` of several entries). Each gate clocks 64 copy or bitmap
  registers, and placement had put them in two clusters up to 100 um apart. The tree under
  such a gate zig-zags between the clusters and ends in weak leaves on long wires, so the
  same subtree held both the earliest and the latest registers. Taking the ``bitmap[1]``
  registers out of the count gave 96.2 ps; a trial that split those gates gave 49.3 ps on the
  same placement.
- The macro taps: in 2.0 each macro's clock buffer hung straight on a trunk net. A gate of
  3.0 (``ICGx8DC``) has a clock pin of about 5.6 fF, eleven times a ``BUFx4``'s, and hung in
  the same way it slowed the registers below that trunk net by 10 to 33 ps.

Layouts of 3.0
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Skew SS
     - Skew FF
     - Macro lead SS
     - Hold cells
     - Setup SS, hold FF
   * - 1
     - 7e62080: each macro gate hung straight on its trunk tap
     - 78.7 ps
     - 61.4 ps
     - 79.7 ps
     - 1,178
     - +147.4, +3.0
   * - 2
     - 7e62080 with the far-spread register-group gates split (not committed)
     - 90.9 ps
     - 50.1 ps
     - 56.0 ps
     - 979
     - +149.2, +3.0
   * - 3
     - dcdb8cf: gates split, and each macro gate fed from a ``BUFx6f`` at its tap
     - 48.5 ps
     - 31.2 ps
     - 88.3 ps
     - 869
     - +152.9, +3.1

Layout 1 met the target already; its earliest and latest registers were not read. Layout 2
split 164 gates whose registers lie in two clusters at least 50 um apart (gates of 16 or more
registers spread over 100 um or more), and the register groups closed up, but the latest
registers were now the count macros' collar registers and two spare flops at 390.8 ps, all
below one trunk net that also carried six count-macro gates. Layout 3 keeps the split and
drives each macro gate from a ``BUFx6f`` placed at the trunk buffer, so that the trunk sees
one light pin and the buffer drives the wire to the gate. Its earliest registers are
``u_context.entry[11].bitmap[2]`` copies at 296.5 ps and its latest two spare flops of
cluster 6 at 345.0 ps, with the ``u_buf1_hi`` and ``u_buf2_lo`` collar registers at 339 to
340 ps: no subtree stands out.

The hold cells fell with the skew, since most of them serve shift paths between registers of
one chain that sit on different leaves: 455 on scan inputs in layout 3 against 620 in 2.0,
and 397 on functional data against 832. The whole sign-off run of dcdb8cf (release record
``runs/signoff-release-3.0.rst``) gives the figures of the release.

Branches of layout 3
--------------------

The registers of layout 3 at SS, grouped by the clock gates on their path from the root
(``laypnr`` on the final database and parasitics, derates removed, the same reading as
``make clock-trees``):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ungated (ports, synchronizers, reset, spares, collars)
     - 388
     - 313.1
     - 329.0
     - 345.0
   * - behind a unit gate alone
     - 5,187
     - 301.7
     - 321.3
     - 338.3
   * - behind a unit gate and a group gate
     - 11,424
     - 296.5
     - 315.8
     - 338.9

Times are in ps. The gated branches end 8 to 13 ps ahead of the ungated ones on average, and
the ungated registers set the late end; within ``u_context`` (11,039 registers behind its
unit gate) the spread is 296.5 to 338.9 ps, and the other gates with more than 50
registers end within 301.7 to 337.1 ps. The remaining spread is therefore shared among the branches, with none
standing out.

