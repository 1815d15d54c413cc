Runs
====

One row for each run that decided something. Slack is in ps at the worst
corner of the mode named, area is standard cells and macros in um2, and
utilization is of the core that the run used. The records beside this table
give the paths, the causes and the fixes.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (utilization)
   * - placement trial (``placement-trial.rst``)
     - 80fc66d
     - placement, ideal clocks
     - +129.2 func SS
     - 0
     - -15.1 func FF, before repair
     - not routed
     - not run
     - 24,045 (55.7%)
   * - first tree (``tree-first.rst``)
     - 80fc66d
     - clock tree
     - see record
     - see record
     - see record
     - not routed
     - not run
     - see record
   * - tree hold buffers (``tree-hold-buffers.rst``)
     - 80fc66d
     - clock tree and repair
     - see record
     - see record
     - 5,807 hold ends before repair
     - not routed
     - not run
     - see record
   * - scan reorder (``scan-reorder.rst``)
     - f0078b2
     - global route
     - see record
     - see record
     - 5,854 to 936 hold buffers at the tree
     - 89 tracks
     - not run
     - see record
   * - macro pin columns (``route-macro-pins.rst``)
     - f0078b2
     - detailed route
     - see record
     - see record
     - see record
     - 0
     - 645 router violations, then 0
     - see record
   * - port hold ECO (``eco-port-hold.rst``)
     - f0078b2
     - routed ECO
     - see record
     - see record
     - -36.4 func, then repaired
     - 0
     - 0
     - see record
   * - first full sign-off (``signoff-first.rst``)
     - f0078b2
     - GDS, whole sign-off
     - +68.9 func FF
     - 0
     - -108.0 shift SS
     - 0
     - 0 router, drc and lvs pass
     - 24,766 (58.0%)
   * - power grid (``power-grid.rst``)
     - f0078b2
     - placement, own drop analysis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - drop 65.0 to 21.9 mV worst VDD (own analysis)

The first full sign-off's area is its cell area (10,628 um2, taps and fill
aside) and macro area (14,138 um2) over the trial core of 43,082 um2, as the
run reported them.
