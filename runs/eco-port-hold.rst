Hold repair on the routed layout
================================

After routing, the layout constraints and sign-off read the port inputs differently. In the
layout constraints ``scan_en`` and ``test_mode`` are free, so every register lies on a port
path and the mean arrival that the budgets count from is that of all registers. In the
sign-off modes only the port registers count. Read with the functional constraints on the
extracted wires, three valid registers behind the always-open port gates missed hold:

.. code-block:: text

   u_emitter.credit_in_q$_DFF_P_/D     256.82  220.44  -36.38 (VIOLATED)
   u_counts.release_valid_q$_DFF_P_/D  249.51  222.11  -27.39 (VIOLATED)
   u_ingress.valid_q$_DFF_P_/D         246.38  221.75  -24.63 (VIOLATED)

The router's own repair on extracted wires reported these ends as met (its worst hold end
was -5.8 ps, on a scan input), so its padding never reached them, and a repair in one
session with the shift mode beside the functional one read both modes alike. The repair
stage now runs once for each mode in a session of its own, as sign-off does: it extracts,
reads that mode's constraints, pads every end that misses with one delay cell in front of
its pin, where setup allows, routes the change and times again, up to three rounds.

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold before (SS / FF, ps)
     - Hold after (SS / FF, ps)
     - Cells added
   * - func
     - -36.4 / -26.6
     - +14.2 / 0.0
     - 215
   * - capture
     - +14.2 / -6.9
     - +14.2 / 0.0
     - 5
   * - mbist
     - +14.2 / 0.0
     - +14.2 / 0.0
     - 0
   * - shift
     - -54.2 / -24.2
     - +0.5 / 0.0
     - 40

The figures are the repair's own reading in each session. Sign-off's reading is in the
record of the second full run.
