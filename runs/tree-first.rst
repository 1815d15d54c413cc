First clock tree
================

The first tree was built on the placement of 80fc66d with the tree builder's own choices
for everything but the buffers (``BUFx4`` to ``BUFx12`` in LVT, a ``BUFx16f`` root) and
30 ps of skew. It was timed with the layout constraints at SS.

.. code-block:: text

   Clock net "core_clk" has 16861 sinks.  Created 2924 clock buffers.
   Latency 352.0 - 415.4 ps, skew 63.4 ps
   core_clk reaches a clock gate or divider 345.4 ps before its last register.
   u_context.u_unit_gate.u_icg/ENA   -232.3 ps   skew -320.7, buffer 438.6, wire 258.7
   u_context.entry[0].bitmap[3].u_bits_gate.u_icg/SE   -155.0 ps   from scan_en

Two kinds of end failed. The test enables of the register-group gates failed from
``scan_en``, whose input delay of 30% of the core period and its buffer tree across the die
left no room at a gate clocked 170 ps ahead of its registers. ``scan_en`` is constant in
every sign-off mode, so the layout constraints now give its paths eight core periods, with
the reason beside the exception. The second kind is the enable of the context unit gate,
launched by registers at the end of the tree into a gate near its root. It is a real path
and was left to timing repair after the tree, which met it.

Copying the clock gates (``-clone_clock_gates``) cut the tree to 859 buffers and 872 gate
copies, but it moves buffering from below the unit gates to above them, where it runs in
idle. It was not kept.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Latency (ps)
     - Worst setup (ps)
     - Failing ends
   * - stock
     - 2,924
     - 352 to 415
     - -232.3
     - 48
   * - cloned gates
     - 859 and 872 gates
     - 294 to 364
     - -112.0
     - not counted
   * - stock, ``scan_en`` at eight periods
     - 2,863
     - 331 to 411
     - -201.2
     - 2
