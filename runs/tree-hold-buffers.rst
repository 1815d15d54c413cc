Hold buffers after the first designed tree
==========================================

The tree stage was then built as it stands now: the SRAM clock pins taken off before the
tree and hung on the ungated trunk about 120 ps ahead of the registers, the ``tdo``
register driven from the ``tck`` port with delay cells ahead of the rest of the ``tck``
tree, then setup and hold repair at SS and FF. The first repair, at a hold margin of 10 ps,
added 7,729 hold buffers against the plan's 2,000 or so.

.. code-block:: text

   Found 5807 endpoints with hold violations.
   Inserted 7729 hold buffers.

Sorting the ends within 10 ps of a hold miss at FF showed where they came from:

.. list-table::
   :header-rows: 1

   * - Pin
     - Below -10 ps
     - -10 to 0 ps
     - 0 to 10 ps
   * - scan input (``SI``), from a register
     - 130
     - 1,060
     - 4,375
   * - data input from a port
     - 288
     - 34
     - 57
   * - macro input
     - 0
     - 0
     - 2

The early SRAM clock did its job: two macro inputs in all. Nearly all the rest are shift
paths between neighbours in a chain that hang on different clock leaves, and port inputs
whose register is clocked after the mean arrival that the budget counts from.

.. list-table::
   :header-rows: 1

   * - Repair
     - Hold buffers
   * - margin 10 ps
     - 7,729
   * - margin 0
     - 5,504
   * - margin 0, delay cells freed for hold repair
     - 4,409

The shift paths were taken on properly in the scan reorder, see the record of that run.
