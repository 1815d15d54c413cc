Scan reorder by clock leaf
==========================

The chains are stitched by location after the first global placement, before the tree
exists. After the tree, neighbours in a chain mostly hang on different leaves, and their
shift paths, a flop's output straight into the next scan input, miss hold by the skew
between the leaves. They made up most of the 4,400 to 5,900 hold buffers of the earlier
trees.

The tree stage now reorders each chain after the tree is built. Within each run between two
lockup latches the flops are grouped by clock leaf, the groups are taken nearest first, and
the gated flops stay ahead of the ungated ones, so that no new latch is needed. Chain
membership, lengths and latches stay, and no chain ends on the first stage of a
synchronizer. The new order is written to ``build/flow/cts/chains.tsv``.

.. code-block:: text

   scan: shift paths on one clock leaf before reordering: 2742 of 17038
   scan: shift paths on one clock leaf after reordering: 14402 of 17038
   Found 636 endpoints with hold violations.
   Inserted 936 hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold ends
     - Hold buffers at the tree
     - Hold buffers at global route
   * - chains as stitched
     - 2,091
     - 5,854
     - 2,204
   * - chains reordered
     - 636
     - 936
     - 194

The same run showed 89 tracks of overflow left at the end of global routing, on M2, M4
and M6 in the south band, where the read bus crosses to the ``rd_data`` pins. The
horizontal layers now keep back 20% (M2) and 10% (M4, M6) instead of 25%, with 100
rounds allowed, and the route ends with no overflow and no violation after detailed
routing.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow (tracks)
     - Detailed route violations
   * - 25% on every layer
     - 89
     - 0
   * - 15% on M4 and M6
     - 14
     - not run
   * - 20% on M2, 10% on M4 and M6
     - 0
     - 0
