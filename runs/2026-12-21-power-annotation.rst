Parasitic annotation of the power runs
======================================

The power of the final layout is taken on the final netlists of ``ctr_top``
and its four ``ctr_part`` copies, with the sign-off extraction of each level.
The top's SPEF is read at the top and the partition's SPEF at each
``u_partN`` (``read_spef -path``). Each of the three OpenROAD power runs of
the last targets step reported::

    parasitics missing on 1178 drivers of 175647 nets
    Found 1008 partially unannotated drivers.

Cause
-----

We listed the drivers with ``report_parasitic_annotation
-report_unannotated`` on the kept netlists and SPEF of that run. All but
442 sit on nets that cross a partition boundary:

- 184 output buffers in each partition copy, which drive its output ports,
  have no parasitics at all.
- 252 top drivers for each copy, whose nets end inside the partition, have
  their loads inside the partition unannotated. Six of them (four of them
  scan-enable buffers) lost their top loads as well.

OpenROAD's hierarchical link (``link_design -hier``, which warns that it is
still in development) does not join the part of a net that the partition's
SPEF holds under the instance to the top's net at the partition pin. Names
are not the cause. The SPEF reader gave no warning, escaped names such as
``g_boundary\[1\].u_boundary.part_cfg_wdata\[86\]$_DFFE_PP_`` matched, and no
macro pin or tie net is among the drivers. Reading the partitions' files
before or after the top's made no difference in OpenROAD.

The same files read into OpenSTA's own network (``sta``, which flat timing
already uses) leave no partly annotated driver. The order matters there: with
the partitions' files read first, 1,740 drivers were partly annotated,
because reading the top's file replaces what the partitions' files put on the
boundary nets.

Fix
---

``scripts/power.tcl`` now runs in ``sta`` and reads the top's SPEF before the
partition's. The check fails on any partly annotated driver and on any driver
without parasitics whose net has a load, besides the former bar of 1% of the
nets::

    parasitics missing on 442 drivers of 177395 nets, partly missing on 0
    parasitics missing on 0 drivers with a load

The 442 drivers left (0.25% of the nets, as ``sta`` counts them with the port
nets inside each partition) are CON outputs of full adders that nothing
reads: 333 nets at the top with no load, one CON left open at the top, and 27
in each partition copy. The extraction writes no net without wires, so there
is nothing to annotate and no wire load is missed.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
     - cause
   * - partition output buffers driving its output ports
     - 736 without parasitics
     - 0
     - hierarchical link of OpenROAD does not join the partition's SPEF to the
       top's net
   * - top drivers of nets into a partition
     - 1,008 partly annotated
     - 0
     - same
   * - full-adder CON outputs without a load
     - 442 without parasitics
     - 442
     - no wire, so the extraction writes no net
   * - macro pins, tie nets, escaped names, hierarchy separators
     - 0
     - 0
     - none found

Result
------

On the previous layout (the top at ``5c43479``), whose netlists and
parasitics the cause was traced on, the standard-cell power at full load
rose from 78.18 mW to 78.37 mW (0.24%) once the boundary wires counted,
quarter load from 29.35 mW to 29.40 mW, and idle stayed at 0.593 mW.

The figures were then measured again on the new layouts (partition and top
at ``9dbce86``, sign-off parasitics of that run), in one timer session for
the three windows (``make targets TARGET_STAGE=final`` with the TT
extraction of both levels, 20 minutes in all including the gate-level
runs)::

    parasitics missing on 441 drivers of 174509 nets, partly missing on 0
    parasitics missing on 0 drivers with a load
    standard-cell power 77.7606 mW, macros 105.9995 mW, workload.saif at TT
    standard-cell power 28.8852 mW, macros 106.0604 mW, quarter.saif at TT
    standard-cell power 0.6010 mW, macros 5.1560 mW, idle.saif at TT
    PASS idle power 0.77% of full load (0.6010 mW), limit <= 15%
    PASS quarter-load power 37.15% of full load (28.8852 mW), limit <= 40%

The 441 drivers left without parasitics (0.25% of the nets) are again the
unused carry outputs of full adders, with no load and no wire. The one
session gave the same reports as three separate sessions, byte for byte, on
the previous layout's data, and took 369 s against about 645 s for three.

Each check was seen to fail once: the partition's SPEF given as the top's
(36,608 drivers missing), the partitions' files read first (1,740 partly
annotated), the top's SPEF with one top net or one port net taken out (1
driver with a load), and a second window whose activity file sets fewer
pins than the first.

Not checked
-----------

- The placement stage, whose parasitics are estimated, was not run with the
  stricter check.
- The unannotated carry outputs were classified from the netlist text and
  the timer's load count, not net by net in the layout.
