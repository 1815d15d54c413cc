Pin access at the count macros
==============================

The first detailed route ended with 645 violations that the router could not remove, all
on M4 and M5 at the pin columns of the two ``fakeregfile_128x64`` macros.

.. code-block:: text

   Violations left: 365 Metal Spacing on M4, 155 Short on M4, 102 Lef58EolKeepOut on M4, ...
     21 at ( 206.16 138.24 ) - ( 206.26 139.46 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Short
     srcs: net:_15839_ net:VSS
     bbox = (206.2080, 121.6800) - (206.2330, 121.7040) on Layer M4

The macro's signal pins are 24 nm squares on its M4 edge, and its own M4 supply stripes
begin 48 nm inside the edge, on the rows next to the pins. The router entered most pins
from above, and the M4 enclosure of a via on such a pin reaches the stripe. The
``fakeregfile_64x64`` stripes begin at 96 nm and the SRAM pins are farther apart, which is
why only these two macros failed.

The route stage now blocks M5 and V4 over a 120 nm column along the pin edge of every
macro, so that each pin is entered along its own M4 track from outside. The same global
route then routed with no violation.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations left
   * - first
     - 645
   * - vias in pins allowed on M4 only
     - 658
   * - M5 and V4 kept off the pin columns
     - 0
