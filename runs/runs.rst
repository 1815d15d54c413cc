Runs
====

Each row is a run that decided something; its record is beside this file. Slack is in ps,
setup at SS and hold at the worse of SS and FF, read by sign-off where the stage is a full
sign-off and by the layout tool otherwise. Utilization counts cells, taps and macros over
the core. The commit is that of the RTL, and the flow is the one in the record.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
   * - placement-trial
     - 80fc66d
     - placement
     - +129.2
     - 0
     - -15.1 (ideal clocks)
     - not routed
     - not routed
     - 55.7%
   * - tree-first
     - 80fc66d
     - clock tree, no repair
     - -232.3
     - -4,247
     - not judged
     - not routed
     - not routed
     - 56%
   * - tree-hold-buffers
     - 80fc66d
     - clock tree and repair
     - +70.9
     - 0
     - +3.7
     - not routed
     - not routed
     - 57.6%
   * - route-macro-pins
     - 80fc66d
     - detailed route
     - +58.4
     - 0
     - +4.9
     - 68
     - 645, then 0
     - 58%
   * - signoff-first
     - f0078b2
     - whole sign-off
     - +68.9
     - 0
     - -108.0 (shift)
     - 76
     - 0
     - 58.0%
   * - scan-reorder
     - f0078b2
     - detailed route
     - +63.9
     - 0
     - +0.3
     - 89, then 0
     - 0
     - 57%
   * - eco-port-hold
     - f0078b2
     - repair on extracted wires
     - +52.3
     - 0
     - 0.0 (func), +0.5 (shift)
     - 0
     - 0
     - 57%
   * - power-grid
     - 9bdb48d
     - placement, drop analysis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 56%
   * - signoff-second
     - 879d5d7
     - whole sign-off
     - +97.4
     - 0
     - -15.6 (shift FF)
     - 0
     - 0
     - 57.1%
   * - signoff-third
     - 879d5d7
     - whole sign-off
     - +86.4
     - 0
     - -5.2 (func FF)
     - 1
     - 0
     - 56.5%
   * - signoff-fourth
     - 879d5d7
     - whole sign-off
     - +92.0
     - 0
     - +3.1
     - 1
     - 0
     - 56.2%
   * - power-grid (checkerboard)
     - 879d5d7
     - power and drop on the routed layout
     - not timed
     - not timed
     - not timed
     - 2 (free tracks)
     - 0
     - 56.2%
   * - signoff-fifth
     - 879d5d7
     - whole sign-off
     - +91.1
     - 0
     - +3.0
     - 2 (free tracks)
     - 0
     - 56.2%
   * - signoff-release
     - 879d5d7
     - make signoff on a clean checkout of 338bb25
     - +91.1
     - 0
     - +3.0
     - 2 (free tracks)
     - 0
     - 56.2%
   * - signoff-release-1.0.1
     - 879d5d7
     - make signoff on a clean checkout of 5d226ab
     - +87.8
     - 0
     - +3.0
     - 1 (free tracks)
     - 0
     - 56.3%
   * - signoff-release-1.1
     - 5c76894
     - make signoff on a clean checkout of de3f7d3
     - +98.6
     - 0
     - +3.0
     - 2 (free tracks)
     - 0
     - 56.5%
   * - signoff-release-1.2
     - 5c76894 with eco/release-1.2.patch
     - make signoff on a clean checkout of 611bf95 (1.1 base and metal change)
     - +98.6
     - 0
     - +3.0
     - 2 (free tracks)
     - 0
     - 56.5%
   * - macro-lead-trial (in ``signoff-release-2.0``)
     - 2a7e897
     - layout with the macros moved to taps 120 ps ahead (not kept)
     - +146.3 (flow, func at SS)
     - 0
     - +3.0 (flow)
     - 3 (free tracks)
     - 0 (router)
     - 57% (flow)
   * - signoff-release-2.0 (first candidate)
     - 2a7e897
     - make signoff on a clean checkout of d7cc6dc, one bad-input test stopped
     - +90.9
     - 0
     - +3.0
     - 6 (free tracks)
     - 0
     - 56.7%
   * - signoff-release-2.0
     - 2a7e897
     - make signoff on a clean checkout of b01a42d
     - +90.9
     - 0
     - +3.0
     - 6 (free tracks)
     - 0
     - 56.7%
   * - power-window
     - 2a7e897 (2.0 layout)
     - sign-off's power in the workload's steady window, on the 2.0 release build
     - not timed
     - 
     - not timed
     - not routed again
     - not judged
     - 56.7%
   * - clock-skew, layout 1
     - c660627
     - make layout of 7e62080 (macro gates straight on their taps)
     - +147.4 (flow)
     - 0
     - +3.0 (flow)
     - not read
     - not read
     - not read
   * - clock-skew, layout 2
     - c660627
     - make layout with the gate split alone (not kept)
     - +149.2 (flow)
     - 0
     - +3.0 (flow)
     - not read
     - not read
     - not read
   * - signoff-release-3.0 (first candidate)
     - c660627
     - make signoff on a clean checkout of dcdb8cf, revision-test and
       output-hold failed
     - +97.1
     - 0
     - +3.0
     - 2 (free tracks)
     - 0
     - 56.8%
   * - signoff-release-3.0
     - c660627
     - make signoff on a clean checkout of e074462, output-hold failed
     - +97.1
     - 0
     - +3.0
     - 2 (free tracks)
     - 0
     - 56.8%
   * - signoff-release-3.0 (0e60ce8)
     - 7aba8c6
     - make signoff on a clean checkout of 0e60ce8, hold-buffers-test failed
       on its bad input
     - +106.7
     - 0
     - +3.0
     - 3 (free tracks)
     - 0
     - 56.8%
   * - signoff-release-3.0
     - 7aba8c6
     - make signoff on a clean checkout of 82331e8, every step passed
     - +106.7
     - 0
     - +3.0
     - 3 (free tracks)
     - 0
     - 56.8%
