Fifth full sign-off
===================

The fifth whole run took the layout of ``make layout`` on the frozen outline from RTL
879d5d7, with the checkerboard bumps and the dense M8 and M9 of commit 8b20017 (the flow as
it stood then in the work tree), and the corrected locked limits. It ran without
``--record`` in 42 minutes. Every check passed except ``record``, and ``power`` and ``ir``
stopped on the locked limits:

.. code-block:: text

   OPEN  power   error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                 with a power above zero [open: tool: ...]
   OPEN  ir      error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, ...
   FAIL  record  listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
                 measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL mcw (not signed off): 26 passed; failed: record; open: power, ir

The locked limits now give the two-port macros 0.0 mW on top of their Liberty power, and
sign-off 1.6d refuses a figure that is not above zero, so neither power nor drop can run on
the locked file. Both stand in signoff/pending as tool items. ``make signoff-standin`` runs
them on a copy of the limits that differs only in those two figures (0.001 mW), which the
power-grid record gives: 62.8 mW and a drop of 1.87% on VDD and 1.35% on VSS on the routed
layout. The ``record`` misses follow from the same stop (no ``power_mw``) and from the new
``die_aspect`` goal, which a run with ``--record`` writes.

The cause of the stop was the limits, not the command: the specification's limits that
followed drop the two-port macros from ``[power.macro_mw]``, and the whole run of release
1.0.1 (``runs/signoff-release-1.0.1.rst``) runs power and drop on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, func
     - +132.2 ps
   * - setup slack, worst (tdo output at FF)
     - +91.1 ps
   * - hold slack, worst (FF, every mode)
     - +3.0 ps
   * - hold slack at SS
     - +11.8 ps
   * - port register skew, core_clk at SS
     - 27.1 ps (window 58.8 ps)
   * - clock slew at registers, TT
     - 32.3 ps (at most 60)
   * - die area, aspect
     - 44,998 um2, 1.400
   * - cell area
     - 10,133 um2
   * - router violations, opens, shorts, DRC markers
     - 0, 0, 0, 0
   * - wire length
     - 818 mm

Global routing ended with 2 tracks over the adjusted capacity on 2 gcell edges, which all
had free tracks, and detailed routing left no violation. The hold repair put 1,130 cells
into this layout (own count, ``make hold-buffers``): 665 at the clock tree, 312 at global
route and 153 in the ECO on the routed wires.
