Sign-off power in the workload's steady window
==============================================

Sign-off's power analysis averaged the whole ``workload`` run, set-up and
drain included, while the drop analysis stands for the peak workload. From
release 3.0 the ``[power]`` section of ``signoff/mcw_common.toml`` limits it to
the steady window that the testbench prints (``workload_start_ns`` to
``workload_end_ns``, 2,642.5 to 7,346.5 ns in the workload run).

The window was tried on the release 2.0 layout before the 3.0 changes:
``signoff run signoff/mcw.toml --only power`` at c660627 with ``-D build=`` the
2.0 release build, into a folder of its own (15 min). The limits were already
those of 3.0, so the macro part holds the 3.0 additions on the ungated 2.0
macros and is not comparable with the 2.0 record. The standard cells are.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 2.0 record, whole run
     - 2.0 layout, steady window
     - Own measure, 2.0 release run
   * - sequential
     - 3.65
     - 5.66
     - 5.65
   * - combinational
     - 2.70
     - 4.65
     - 4.58
   * - clock network
     - 3.10
     - 4.29
     - 4.29
   * - standard cells
     - 9.46
     - 14.59
     - 14.52
   * - macros with the additions
     - 54.02 (2.0 additions)
     - 69.99 (3.0 additions)
     - 40.83 (Liberty alone)

With the window, sign-off's standard-cell power is within 0.5% of the own
measure's, against 35% under it over the whole run. That confirms the cause of
finding P4 of the design review: the drop analysis of 2.0 was fed about two
thirds of the peak workload's standard-cell current.

The own power check on 2.0
--------------------------

``make instance-power`` of 4bcfa16, the own measure made a check with the macros
included, ran on the final netlist of the same 2.0 release build
(``CHECK_DEPENDS=`` with that build's files). With the 2.0 macros ungated it
read 55.36 mW at the workload and 42.36 mW at idle for one instance, and a
standard-cell idle ratio of 11.53%: the 2.0 baseline of 55.4 and 42.4 mW
(integration notes, section Power at the workload and at idle) holds under the
check's method, and the 3.0 figures stand beside these.
