First full sign-off
===================

The first routed layout went through ``signoff run signoff/mcw.toml`` with every check, in
every mode at every corner. The layout came from the RTL of f0078b2 with the tree and
routing stages of the three records before, and no repair on extracted wires yet. The run
took 46 minutes and ended in ``SIGNOFF FAIL``: 20 checks passed, 9 failed.

.. code-block:: text

   FAIL  slack   hold/shift/SS: -0.10802 ns, u_ring.request$_DFFE_PP_/QN to u_ring.u_request_sync.stage1$_DFF_P_/D;
                 50 of 35485 endpoints miss, by 4.761 ns in all
   FAIL  ir      drop/VDD: 13.615 % (at most 2.4), 95.3 mV at u_cnt2_even.u_macro (210.34, 138.576)
                 drop/VSS: 7.7716 % (at most 2.4), 54.4 mV at u_cnt1.u_macro (191.956, 135.552)
   FAIL  electrical  port_buffers: 42 ports meet logic with no buffer or pad between
   FAIL  sdc     no [[timing.port]] gives input_ns for scan_in[*] (func, capture, mbist) and for every
                 functional port in shift
   FAIL  crossings   108 crossings with no [[crossing]] entry
   FAIL  structure   21 unread inputs not listed: rel_data[31:11]
   FAIL  gatesim     final/test=release_errors: 2 mismatches (a handle granted twice after a dropped
                 cell); the synthesized netlist passes
   FAIL  mutants     22 of 30 caught (85% needed)
   ERROR record      runs/signoff.csv has no row for mcw

Passed: lock, size, design, bench, coverage, equiv, rtl, placement, grid, routing, macros,
drc, lvs, power, parasitics, corners, clocks, constrained, exceptions, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +68.9 ps (func, capture and mbist at FF)
   * - hold slack, func, capture, mbist
     - +22.8 ps SS, +0.7 ps FF
   * - hold slack, shift
     - -108.0 ps SS, -84.4 ps FF
   * - core clock latency, SS
     - 334 ps
   * - port register skew
     - 43.8 ps
   * - placed cells, utilization
     - 60,164, 58.0%
   * - router violations, DRC markers judged
     - 0, 0 (38,319 in stock rules)
   * - wire length
     - 753 mm
   * - power at the workload
     - 95.0 mW, of which 86.4 mW in the macros

Causes and what followed:

* The shift misses are functional crossings (ring to core request and data) and ring and
  TAP port inputs. In shift the three clocks are one, and the ring tree (145 ps) and TAP
  tree (288 ps) reached their registers well before the core tree (334 ps). The tree stage
  now delays the ring and TAP trees to the core's mean, and the repair on extracted wires
  runs in each mode on its own.
* The 42 ports drive gates before their first register (enables of the port clock gates,
  ring input muxes). The placement stage now buffers every port that meets logic.
* The scan ports and the functional ports in shift had no entry in the configuration. The
  configuration now gives the scan ports 30% of the period of each mode, and the functional
  ports in shift their functional budgets.
* Crossings and the reserved release bits were not listed yet. They are now, from the
  drafts that the run wrote.
* The drop comes mostly from the macros, whose power here is their Liberty power plus the
  figures of the specification (86.4 mW against 45.5 mW), drawn at one point each. The grid
  was strengthened, see the record of the grid.
* The gate-level failure shows only on the final netlist, while equivalence with the
  synthesized netlist passed. The bench changed in 9bdb48d on exactly this case (a cell
  that finds no handle), so it is checked again in the next run before anything else.
* Mutants belong to the bench, and the record needs a run with ``--record``.
