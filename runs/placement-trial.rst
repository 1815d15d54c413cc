Placement trial at CONTEXTS = 32
================================

The first full-size layout stopped after placement to judge the floorplan and
the RTL's timing before clock trees. It ran on commit 80fc66d with ``make all``
(synthesis, floorplan, scan swap, first global placement, stitching,
placement, reports, picture, own checks), in 5 minutes 14 seconds on eight
threads.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2, macros included)
   * - synthesis, CONTEXTS = 16
     - 36,201
     - 19,803
   * - synthesis, CONTEXTS = 32
     - 44,284
     - 21,762
   * - after scan swap
     - 44,284 plus 7,429 taps
     - 23,549 (54.7% of the core)
   * - placed
     - 57,423 (taps and port buffers included)
     - 24,045 (55.7%)

The macros take 14,138 um2. CONTEXTS = 32 is the top of the accepted range and
the setting nearest the 50,000-cell estimate, so the outline was sized for it:
249.48 by 178.2 um, core 246.24 by 174.96 um.

Timing at placement
-------------------

Ideal clocks, SS for setup, SS and FF for hold, scan flops, clock gates, 5%
derates (10% on the macros) and the uncertainty in.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - func
     - +129.2
     - 0
     - -6.9 / -15.1
   * - shift
     - +207.4
     - 0
     - -6.9 / -9.7
   * - capture
     - +83.5
     - 0
     - -6.9 / -15.1
   * - mbist
     - +97.6
     - 0
     - -6.9 / -15.1

The worst func paths run from the head-context select in ``u_context`` to the
emitter's segment registers (``head_select`` to ``segment_bits``, 14 to 18
levels) and from the allocator's release row to its handle counter (20
levels). Hold misses are the macros' 50 ps input hold and ports with a zero
minimum delay, left to repair after the clock tree. No mode has an
unconstrained endpoint.

Own checks
----------

All eight floorplan checks passed: outline 249.48 by 178.20 um at 1.400,
utilization 55.7%, no cell inside the 2 um macro halos, 746 signal pins on
their sides, 14 macros upright or mirrored, 16 chains of 1,066 flops each,
signals up to M7. SLVT is 2.4% of standard cells. The equivalence check of the
stitched, placed netlist against the RTL passed with ``scan_en`` held low.

Open after this run
-------------------

The bank channels are sparsely filled by the collar and write-data registers,
and the hold misses wait for the clock tree. Nothing past placement was run.
