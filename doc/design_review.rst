Design review
=============

Before design work the plan was reviewed against the statement of work by
working concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a fault shown by a failing case. The
specification was changed as the row states, and no target was eased. Rows 1 to
11 come from the first review and rows 12 to 16 from a second review of the
changed plan. Rows 17 and 18 come from the review of the plan for release 1.1,
which readies the base for changes in the metal alone, and rows 19 to 22 from
the review of the plan for release 1.2, the first such change. Rows 23 to 26
are findings R1 to R4 of the review of the full-layer respin plan for release
2.0, which rolls the 1.2 change into the sources and lays the block out anew.
Rows 27 to 30 are findings P1 to P4 of the review of the power recovery plan
for release 3.0, which gates every macro clock by access.

Runs named in the last column are runs of the testbench ``mcw_tb``, selected
with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A duplicate release of a copy that has already emptied reads the stale
       count 1, since the emptying release wrote no level-2 word. It completes
       the handle and frees it while another copy's descriptor is still in the
       fabric.
     - high
     - Level 1 holds a done bit for each copy, set by the emptying release. A
       release is valid only if the handle is allocated, the copy is valid,
       its done bit is clear and its count is not zero. Any other release is
       counted as an error and changes nothing.
     - ``release_errors``
   * - 2
     - Release write-backs hold a level-2 write port for several cycles. A
       release finds its handle's initial counts still in the pending-init
       buffer and writes its decrement to the macro, then the initial write
       lands and restores the full count. The handle never frees, and after
       512 such leaks admission stops.
     - high
     - A release that finds its handle in the pending-init buffer updates the
       entry in place and writes nothing to the macro.
     - ``fanout64``, ``hazards``
   * - 3
     - A release whose read is presented in the cycle the initial write lands
       reads the previous owner's row (count 1 at both levels) and frees the
       handle after one of three releases.
     - high
     - Every forwarding source, pending-init entries included, stays visible
       until its write can be read from the macro.
     - ``hazards``
   * - 4
     - Cells of two fabric copies (D = 2) need an initial and a completion
       write on the one level-1 macro every two cycles, its whole port. A
       burst of older releases then fills the pending-init buffer and the
       cell interval stays above 2. Write-backs of old 64-port cells overload
       a level-2 macro the same way.
     - high
     - Level 1 has no initial write. A release writes at most one macro, so
       one level-2 port is free every cycle, and the allocator prefers the
       parity with fewer initial writes waiting. The walker, not the emitter,
       waits when the buffer is full.
     - ``workload`` (throughput figures), ``fanout64``
   * - 5
     - With strict alternation of handle parity, one flow whose releases
       return late uses up all 256 odd handles while 250 even ones are free.
       Admission stalls and release to reuse is no longer bounded.
     - medium
     - Parity is a preference. One handle of each parity is prefetched, and
       the other parity is taken when the preferred one has none.
     - ``parity``
   * - 6
     - Clock gates whose enable is idle during reset keep the bitmap, the
       context valid bits and the write buffer from seeing the synchronous
       reset. ``cell_ready`` is unknown after reset, and silicon starts with
       random allocated handles.
     - high
     - Every gate's enable includes its domain's synchronized reset, taken
       after the test-mode mux. The reset synchronizers and gate-enable
       registers sit on the ungated trunk.
     - four-state reset simulation, ``reset_core``, ``reset_ring``,
       ``reset_tap``
   * - 7
     - The TAP can power up with ``tck`` stopped and its MBIST request high,
       and the core then runs March C- over loaded tables. A TMS sequence
       started on the first edge after ``trst_n`` rises is lost in the reset
       synchronizer.
     - high
     - The core starts MBIST only on a rising edge of the synchronized
       request that follows a low seen after its own reset. The TAP sequence
       starts with five ``tck`` cycles of TMS high.
     - ``mbist``, ``restart``
   * - 8
     - A core reset alone frees all 512 handles while releases, reads and
       credits from before the reset are in flight. A late release then frees
       a handle that a new cell holds, and the credit counter no longer
       matches the receiver.
     - high
     - ``CONTROL.enable`` resets to 0 and holds ``cell_ready`` low until
       software sets it, and the credit counter loads at that enable. The
       recovery sequence is given in the integration notes.
     - ``reset_core``, ``restart``
   * - 9
     - The ingress, cell buffer, count and emitter units keep sampling their
       valid inputs, and their unit gates never close. About 2,800 flops,
       the 256-bit data registers among them, are clocked in idle, 19% to 29%
       of full-load power against the 15% target.
     - high
     - Only the port valid and control registers, the synchronizers and the
       reset logic run freely, behind always-enabled gates. Every data
       register is gated by its valid.
     - power script with the ``idle`` and ``workload`` runs (own check
       ``instance-power``, ``idle-power`` before 3.0)
   * - 10
     - The cell budget counts no hold, scan or tree buffers. About 1,750 macro
       inputs need about 50 ps of hold each, up to 8,800 buffers with a
       separate SRAM tree, which takes the routed block to 55,000 to 63,000
       cells and above 54% utilization.
     - medium
     - 50,000 cells is counted on the synthesized netlist and 54% after scan
       replacement, which sizes the outline. The SRAM clock pins hang on the
       register tree, skewed against their launching registers to keep hold
       buffers near 2,000. ``CONTEXTS`` is not lowered to make room for
       buffers.
     - cell-count table in runs/
   * - 11
     - ``tdo`` changes on the falling edge of ``tck``, and an output budget of
       half the period leaves about -0.1 ns at SS.
     - medium
     - The ``tdo`` register is clocked about 0.3 ns ahead of the other TAP
       port registers, inside the 1 ns port window, with the reason beside
       the constraint.
     - sign-off timing in ``func`` and ``mbist``, port skew figure
   * - 12
     - A pending-init entry's write is issued in the same cycle that a release
       of its handle finds the entry. The release updates the entry in place,
       but the macro has already taken the old counts, so the decrement is
       lost and the handle never frees.
     - high
     - Once its write has been issued, an entry serves only as a forwarding
       source. A release that hits it in that cycle or later writes its
       decremented count through the normal write-back.
     - ``hazards``
   * - 13
     - The MBIST request synchronizer resets to 0. With the TAP request high
       across a core reset, the step from the reset value to the high request
       looks like a rising edge after a low, and MBIST starts over loaded
       tables.
     - high
     - The synchronizer and its edge-detect register reset to 1, so only a low
       that has passed through from the TAP arms the start.
     - ``restart``, ``mbist``
   * - 14
     - If a prefetched handle counts as allocated, a stray release to it
       passes the validity test, decrements the previous owner's stale counts
       and can free it while it is being granted, so two cells share one
       handle.
     - high
     - A handle is allocated only from its grant to an accepted cell until it
       is freed. A prefetched handle keeps its bitmap bit and is masked from
       the find-first, and a release to it is an error.
     - ``restart``
   * - 15
     - Software clears ``CONTROL.enable`` for a table change and sets it again
       while descriptors are still in the fabric. If the credit counter
       reloads at that enable, their credits are issued twice and the
       receiver overflows.
     - high
     - The credit counter loads only at the first admission enable after a
       core reset.
     - ``restart``
   * - 16
     - A core reset ends while the ring node holds a request high, for example
       a write that sets ``CONTROL.enable``. The core takes the pending level
       as a new request and opens admission before the recovery sequence has
       run.
     - medium
     - A request already high when a core reset ends is acknowledged with
       status 2 and not carried out. Requests run only after a true low has
       passed through the synchronizer.
     - ``restart``
   * - 17
     - After release 1.0.1 a functional fix made in the metal alone leaves
       ``ID`` and ``IDCODE`` as they were, because both are constants that
       synthesis folds into the read and capture logic. Software can't tell
       one metal revision from another.
     - medium
     - ``ID[7:0]`` and ``IDCODE[31:28]`` are driven bit by bit from a pair of
       tie cells that synthesis and layout keep. A metal change moves a bit's
       loads to the other cell of its pair. This is an RTL change after the
       freeze, in release 1.1.
     - ``ring`` and ``reset_ring`` (``ID``), ``reset_tap`` and ``mbist``
       (``IDCODE``)
   * - 18
     - The base layers of release 1.0.1 hold no spare cells. Any functional
       change after its masks are made needs every mask again.
     - medium
     - Release 1.1 places 68 clusters of spare cells with tied inputs, their
       flops in the scan chains, by the plan in the specification, section
       Spare cells.
     - ``make spares`` on every layout
   * - 19
     - Release 1.2 edits the RTL and bench of the frozen 1.1 design. Edited in
       place, they would leave ``make`` unable to rebuild the 1.1 database
       whose base masks are made, and the metal change could not be checked
       against it.
     - high
     - The 1.2 changes to the RTL and bench are a patch in ``eco/``, which
       ``make`` applies to a copy under ``build/eco``. The 1.1 files stay as
       they are, ``make`` rebuilds the 1.1 base from them and applies the
       metal change as a stage of its own.
     - ``make signoff`` of 1.2 (``base-hashes``, ``metal-eco``)
   * - 20
     - A write to ``STATUS`` was refused with status 1, and every write's
       response returned its own data. With bit 5 write-one-to-clear, software
       could take the echoed data for the register's value and a refused
       write for a failed clear.
     - medium
     - Every write to ``STATUS`` is carried out and answered with status 0
       and zero data. A core-side flag, set when a ``STATUS`` write executes,
       has the ring take the core's zero response data.
     - ``release_errors``, ``ring``
   * - 21
     - The GDS carried the time of its writing, so a rebuilt base never
       equalled the recorded one byte for byte, and the metal change could
       not show that it starts from the base whose masks are made.
     - medium
     - The GDS is written without time stamps. ``runs/release-1.1.sha256``
       holds the hashes of the 1.1 DEF and GDS, and the metal change stops
       when the rebuilt base differs.
     - ``base-hashes`` and ``mask-diff`` in ``make signoff`` of 1.2
   * - 22
     - Sign-off allows the testbench no more runs than it has, so the checks
       of ``STATUS.release_error`` and of the parity preference could not get
       runs of their own.
     - low
     - The checks extend the existing runs ``release_errors`` and ``parity``.
     - ``release_errors``, ``parity``, mutants
   * - 23 (R1)
     - The 1.2 patch applied to ``rtl/`` gives ``ID`` 0x4D430102 and
       ``IDCODE`` 0x34D43001. With the testbench expecting the 2.0 values,
       every run that reads them fails from the freeze on, and with the
       expected values set to what the RTL reads, 2.0 parts identify as 1.2.
     - high
     - One commit applies the patch, sets the 2.0 revision in the RTL, the
       testbench's expected values (``revision/mcw_revision.sv``) and the
       documents, and is the frozen RTL of 2.0.
     - ``release_errors``, ``ring``, ``reset_tap`` on the RTL and the final
       netlist; ``make revision-test``, which flips one revision bit in the
       RTL and must fail the testbench
   * - 24 (R2)
     - Once the 2.0 testbench is locked, a clean checkout of a 1.x release
       commit holds the 1.1 testbench, so its whole sign-off ends on ``lock``
       and no change to the project can mend that.
     - high
     - A 1.x rebuild is judged by its final DEF and GDS against the release's
       hash file, and its recorded verdict stands. ``runs/release-1.2.sha256``
       holds the 1.2 sums from its record.
     - rebuild of 1.2 from 62f091d, equal to its hashes
       (``runs/rebuild-1.2.rst``)
   * - 25 (R3)
     - The 1.2 crossing entry names the spare flop that holds
       ``response_blank``, and the shared configuration lists only the older
       ring registers, so the first 2.0 whole run fails ``crossings`` once the
       1.2 configuration is retired.
     - medium
     - The commit that rolls the patch in moves the entry into the shared
       configuration under ``u_ring.response_blank``, with its reason.
     - ``crossings`` in the 2.0 release run
   * - 26 (R4)
     - ``IDCODE[31:28]`` counted 1, 2 and 3 for 1.0, 1.1 and 1.2. A 1.3 metal
       fix would take 4, the code of 2.0 if it counted on, and a tester that
       picks patterns by ``IDCODE`` would load 2.0's chains onto a 1.3 die.
     - medium
     - 2.0 reads ``IDCODE`` 0x84D43001. Codes 1 to 7 stay with 1.x and 2.x
       counts up from 8, as the interface specification's revision table
       states.
     - revision table of the interface specification; ``IDCODE`` read in the
       testbench
   * - 27 (P1)
     - Once the 3.0 additions are locked, a 2.x metal revision on the 2.0
       base fails ``lock``, and under the 3.0 limits its ungated macros are
       charged about 85 mW in the drop analysis. Codes 8 to 11 would be kept
       for a line that can't be signed off, and with 12 to 15 for 3.x the
       four-bit field is full, so a 4.0 or a 3.4 reuses a code.
     - high
     - The 1.x and 2.x lines take no further metal revisions. Each
       ``IDCODE[31:28]`` code is handed out once from the interface
       specification's table of used codes (1, 2, 3, 8, and 12 for 3.0), and
       3.0 reads ``ID`` 0x4D430300 and ``IDCODE`` 0xC4D43001.
     - revision tables of the interface specification and the integration
       notes; ``ID`` and ``IDCODE`` read by the testbench on the RTL and on
       the final netlist (``bench`` and ``gatesim`` of the 3.0 candidate run),
       ``make revision-test``
   * - 28 (P2)
     - The ``clock_gate`` wrapper fixes ``ICGx1``, which gives about 385 ps
       of slew and 192 ps of delay at SS on a macro clock pin, over the pin's
       227 ps limit. The enable path, captured one gate delay ahead, would
       bound the lead near 100 ps.
     - high
     - The macro gates are ``ICGx8DC`` behind their own wrapper
       ``macro_clock_gate``, placed where each macro's 2.0 clock buffer
       stood, and the lead range is set again from the macro paths and the
       enable paths with the gate's delay in (specification, section Core
       timing).
     - ``electrical`` and ``clocks`` of the 3.0 candidate run; ``make
       macro-paths`` (gate delay, pin slew, enable paths)
   * - 29 (P3)
     - Additions of each figure less leakage would charge a gated macro its
       whole figure plus its Liberty power on accessed cycles, about 67 mW for
       the 14 macros against 45.5 mW, and the top's share of the drop would
       fall to about 0.2% on VDD.
     - medium
     - The additions are sized at a floor of clock activity in the workload
       window (0.4 for a single-port macro, 0.7 summed for a two-port one):
       2.96, 1.46 and 0.28 mW. Each macro's Liberty power in the window and
       its total against its figure are listed, and the integration notes
       give the top's share again.
     - ``power`` and ``ir`` of the 3.0 candidate run, with each macro's figures
       in ``runs/signoff-release-3.0.rst``
   * - 30 (P4)
     - Sign-off's power analysis averaged the whole ``workload`` run, set-up
       and drain included: 9.46 mW of standard-cell power in 2.0 against
       14.52 mW in the own measure's steady window, so the drop was analysed
       below the peak workload, and gated macros would be averaged below the
       floors of P3 as well.
     - medium
     - Sign-off's power analysis is windowed to the workload run's steady
       window (``workload_start_ns`` to ``workload_end_ns``).
     - ``runs/power-window.rst`` (14.59 mW against 14.52 mW on the 2.0
       layout); ``power`` and ``ir`` of the 3.0 candidate run against
       ``instance-power``
