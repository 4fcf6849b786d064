Hold, repair and clock delay buffers of release 1.0 by path
===========================================================

Release 1.0 (``de79a15``) places 34,262 hold and repair buffers and 2,065
clock delay buffers in the whole block, against 113,112 cells of logic. We
sorted each of them by the path it serves, on the release layouts: the
``final.def`` of each level from a build of ``de79a15``, kept apart from the
working build. Their cell counts equal the placed-size table of the
README and runs/2026-12-21-release.rst in every row (23,567 placed cells a
partition, 59,647 at the top, 153,915 in the whole block), so they are the
release layouts as far as the counts can tell. The tables below were made by
``scripts/buffer_classes.py`` in about 10 s::

    python3 scripts/buffer_classes.py RELEASE/ctr_part/final.def RELEASE/ctr_top/final.def

where ``RELEASE`` is the build folder of ``de79a15``.

Method
------

The buffers are picked by instance name with the patterns of the cell counts
(``hold<N>`` for hold, ``rebuffer``, ``split``, ``load_slew``, ``max_length``,
``max_cap``, ``wire``, ``scan_en_buffer``, ``scan_out_buffer_`` and ``eco_``
for repair), and the clock delay buffers are ``clk_leaf_delay``,
``clk_free_delay`` and ``clk_htree_delay``. Pin directions come from the kit's
cell LEF, the memory LEF and the partition abstract.

- From each buffer, chains of buffers and inverters are followed to the first
  other cell on both sides. Where that cell is logic, the path is followed
  through the logic to its start points (flops, ports, memory outputs,
  partition outputs) and end points (flop and clock gate inputs, ports,
  memory inputs, partition inputs).
- Buffers whose driver, through buffers alone, is the ``scan_en`` or
  ``test_mode`` port are put in the scan enable or test mode tree. A driver
  named for a reset (``rst``, ``reset``) that reaches at least 64 sinks
  through buffers makes a reset tree.
- Every other buffer takes the first class that applies, in the order of the
  tables below. A buffer that serves more than one class is counted as mixed
  as well. Memory pins go ahead of register to register, so that paths
  through a memory are not hidden among the flop paths.
- The JTAG ports and the 60 flops clocked from ``tck`` count as TAP. These
  are exactly the flops named ``u_tap``.
- A scan input within a chain runs from a flop output to the SI pin of the
  next flop. A chain head or tail starts at ``scan_in`` or ends at
  ``scan_out``, even where the other end is a partition pin.

The script stops with an error if a DEF section does not parse or its count
differs from its header, if a buffer lands in no class, if a clock delay
buffer has an unknown name, or if its hold and repair totals differ from
``scripts/cell_counts.py`` on the same DEF. The tables below were checked
against that script as of the release.

Hold and repair buffers
-----------------------

.. list-table::
   :header-rows: 1

   * - class
     - ``ctr_part`` hold
     - ``ctr_part`` repair
     - ``ctr_top`` hold
     - ``ctr_top`` repair
     - whole block hold
     - whole block repair
   * - scan enable tree
     - 0
     - 82
     - 0
     - 602
     - 0
     - 930
   * - test mode tree
     - 0
     - 8
     - 0
     - 78
     - 0
     - 110
   * - reset tree
     - 0
     - 11
     - 1
     - 61
     - 1
     - 105
   * - scan input within a chain
     - 560
     - 2
     - 12,832
     - 717
     - 15,072
     - 725
   * - chain head or tail at a port
     - 16
     - 17
     - 153
     - 694
     - 217
     - 762
   * - ingress port
     - 585
     - 0
     - 448
     - 572
     - 2,788
     - 572
   * - egress port
     - 0
     - 5
     - 0
     - 109
     - 0
     - 129
   * - partition boundary
     - 0
     - 0
     - 633
     - 359
     - 633
     - 359
   * - TAP
     - 0
     - 0
     - 3
     - 24
     - 3
     - 24
   * - memory pin
     - 39
     - 260
     - 322
     - 868
     - 478
     - 1,908
   * - register to register
     - 13
     - 296
     - 1,052
     - 7,158
     - 1,104
     - 8,342
   * - **total, equal to the cell counts**
     - **1,213**
     - **681**
     - **15,444**
     - **11,242**
     - **20,296**
     - **13,966**
   * - of which mixed
     - 23
     - 43
     - 861
     - 1,508
     - 953
     - 1,680

The whole block counts the top once and the partition four times. The mixed
buffers at the top are mostly hold buffers ahead of top registers whose logic
also reads a partition output (624, counted as partition boundary), repair
buffers on a flop output that feeds both the next SI and logic (618, counted
as scan input) and repair buffers on the long wires between the scan ports
and the partitions' scan pins (603, counted as chain head or tail).

Clock delay buffers
-------------------

All of them are at the top. Sinks and leaves are distinct clock pins and leaf
nets, and a buffer is listed under the first kind of clock pin it reaches, in
the order direct registers, registers behind a gate, clock gates, memories,
partitions. Direct registers are those behind no clock gate other than the
root gate.

.. list-table::
   :header-rows: 1

   * - buffers
     - clock first
     - count
     - after another delay buffer
     - sinks
     - leaves
     - sinks per buffer
   * - ``clk_leaf_delay``
     - direct registers
     - 336
     - 271
     - 863
     - 65
     - 1 to 32
   * - ``clk_leaf_delay``
     - registers behind a gate
     - 1,685
     - 943
     - 7,563
     - 742
     - 1 to 15
   * - ``clk_leaf_delay``
     - memory clock pins
     - 34
     - 26
     - 8
     - 8
     - 1
   * - ``clk_free_delay``
     - direct registers, also a gate and its registers
     - 8
     - 7
     - 35
     - 10
     - 35
   * - ``clk_htree_delay``
     - partition clock pins
     - 2
     - 1
     - 4
     - 2
     - 4

Each leaf delay buffer serves exactly one leaf net. 815 leaf nets carry
them, of the 915 leaves that the clock stage's leaf rounds saw
(``leaf round 1: 800 of 915 leaves delayed``, down to none in round 7). The
65 leaves of directly clocked registers carry 5.2 buffers each on average,
the 742 leaves behind gates 2.3 and each memory clock 4.25, so the direct
registers and the memories were the earliest, as
runs/2026-12-21-top-clock.rst found.

The release's cell counts (``scripts/cell_counts.py`` at ``de79a15``) put
``clk_leaf_delay`` under the clock tree, but the 10 free and H-tree delay
buffers and the 15 buffers that ``flow/ctr_top/clock.tcl`` places by hand
(``clk_trunk_*``, ``clk_free_root``, ``clk_htree_root``, ``clk_htree_west``,
``clk_htree_east``, ``clk_spine_root``, ``clk_memory_*``) fall under logic.
The README's clock tree row of the top is therefore 25 cells low and its
logic row 25 high, and the totals are right.

What the large classes point to
-------------------------------

Scan inputs take 12,832 of the top's 15,444 hold buffers and 15,072 of the
block's 20,296. The top has 8,628 links from a flop to the next SI. Links whose
two flops hang on different leaf nets almost all need hold buffers, and links
on one leaf mostly do not:

.. code-block:: text

   on one leaf: 2543 links, 27.4% with hold buffers, 697 hold buffers
   on two leaves: 6085 links, 95.5% with hold buffers, 12136 hold buffers
   held links on two leaves: 6 clock cells (median, 1 to 16) between the branch point and the capture flop, delay buffer counts differ on 39.7%

In the partition no link on one leaf has a hold buffer and 27.3% of the links
on two leaves have one (560 buffers). This supports restitching the chains
along the leaves once the tree stands, as runs/2026-12-21-top-clock.rst
proposed. If every link of the top were on one leaf and held as often as
those on one leaf are now, about 2,400 hold buffers would remain (27.4% of
8,628 links, one buffer each), against 12,833 on scan links today (one of
them sits on the reset tree and is counted there). This is an
estimate, and the restitching was not tried. Links on one leaf take hold
buffers at the top but not in the partition. The ECO's hold margin (15 ps at
the top, 5 ps in the partition) may explain this, but we did not check it.

The sample below is 20 held links at the top, spread evenly over the capture
flops' names. The counts are cells on the clock path from the ``clk`` port
to each flop, launch flop first, and cells in common counts the port and the
clock cells that the two paths share. The timing was not run, so these are
topology only, not arrival times. A delay buffer stands for a step of about
20 ps, the flow's delay step.

.. list-table::
   :header-rows: 1

   * - capture flop
     - hold buffers
     - clock buffers
     - delay buffers
     - cells in common
     - leaf
     - flops apart (um)
     - leaf drivers apart (um)
   * - ``g_boundary[0].u_boundary.core_bist_fail[0]``
     - 1
     - 13 / 13
     - 5 / 5
     - 15
     - same
     - 0.3
     - 0.0
   * - ``g_boundary[1].u_boundary.part_cfg_wdata[3]``
     - 1
     - 12 / 12
     - 1 / 3
     - 9
     - two
     - 4.2
     - 13.1
   * - ``g_boundary[3].u_boundary.core_cfg_rdata[67]``
     - 2
     - 13 / 13
     - 5 / 5
     - 9
     - two
     - 4.8
     - 12.0
   * - ``u_combine.linear_delayed[9]``
     - 2
     - 11 / 11
     - 2 / 2
     - 9
     - two
     - 2.3
     - 3.1
   * - ``u_egress.completion_linear[21]``
     - 1
     - 11 / 11
     - 2 / 2
     - 14
     - same
     - 1.4
     - 0.0
   * - ``u_egress.completion_linear[92]``
     - 2
     - 11 / 11
     - 2 / 2
     - 10
     - two
     - 1.5
     - 3.6
   * - ``u_egress.completion_tag[390]``
     - 2
     - 12 / 12
     - 3 / 3
     - 10
     - two
     - 0.5
     - 1.4
   * - ``u_egress.queue_data[120]``
     - 2
     - 12 / 11
     - 3 / 2
     - 7
     - two
     - 2.2
     - 2.5
   * - ``u_egress.queue_data[448]``
     - 3
     - 12 / 12
     - 2 / 2
     - 9
     - two
     - 1.8
     - 6.8
   * - ``u_egress.queue_data[770]``
     - 3
     - 11 / 12
     - 2 / 3
     - 9
     - two
     - 1.2
     - 1.0
   * - ``u_ingress.entry_data[111]``
     - 3
     - 12 / 12
     - 3 / 3
     - 9
     - two
     - 1.7
     - 7.6
   * - ``u_ingress.entry_data[487]``
     - 2
     - 12 / 12
     - 3 / 3
     - 10
     - two
     - 0.4
     - 2.0
   * - ``u_linear.lin_valid``
     - 2
     - 12 / 13
     - 3 / 5
     - 10
     - two
     - 3.9
     - 9.1
   * - ``u_mbist.fail[1]``
     - 1
     - 13 / 13
     - 5 / 4
     - 9
     - two
     - 46.9
     - 52.9
   * - ``u_regs.discard_count[6]``
     - 2
     - 11 / 11
     - 2 / 2
     - 9
     - two
     - 2.5
     - 6.9
   * - ``u_regs.sigmoid_points[377]``
     - 1
     - 11 / 11
     - 1 / 1
     - 9
     - two
     - 2.7
     - 2.4
   * - ``u_regs.sigmoid_points[773]``
     - 1
     - 11 / 11
     - 2 / 2
     - 9
     - two
     - 1.1
     - 3.7
   * - ``u_window.issue_row[18]``
     - 2
     - 12 / 11
     - 2 / 2
     - 8
     - two
     - 2.5
     - 4.9
   * - ``u_window.u_sched.bank_column[271]``
     - 1
     - 12 / 11
     - 3 / 2
     - 9
     - two
     - 5.0
     - 9.5
   * - ``u_window.u_sched.entry_row[194]``
     - 3
     - 11 / 12
     - 2 / 3
     - 10
     - two
     - 1.7
     - 20.6

The flops of a held link are mostly within 5 um of each other, yet their
clock paths part a median of 6 cells above the capture flop, and 39.7% of
them differ in the number of delay buffers. Scan stitching, done before the
tree, put neighbours in a chain side by side, but the tree builder put them
on different leaves.

The other large classes:

- Register to register, 7,158 repair buffers at the top. These sit on
  functional nets of high fanout, for example the 592 sinks of
  ``u_ingress.read_pointer`` (59 buffers) and the 74 sinks of each
  ``u_parser.cfg_wdata`` bit (up to 23 buffers each).
- Ingress port, 585 hold buffers in each partition (2,340 in the block),
  mostly on paths from ``cfg_wdata`` (286) and ``lkp_row`` (214) to the
  partition's registers. We did not look at the input budgets behind them.
- Scan enable tree, 602 repair buffers at the top and 82 in each partition,
  for 8,671 sinks of ``scan_en`` at the top.
- Memory pin, 868 repair buffers at the top, mostly on the write data of the
  linear-table macros (342) and on their read data (239). Another 253 reach a
  macro through logic.

By stage, the top's hold buffers came 5,791 from the clock stage, 5,212 from
routing and 4,441 from the ECO, and the partition's 972 from the clock stage
and 241 from routing (``Inserted ... hold buffers`` in the stage logs).

Checks seen failing
-------------------

The script was run on copies of the partition DEF under ``/tmp``, each with
one fault. Every run printed the error and exited with 1:

.. code-block:: text

   one COMPONENTS line removed (hold1797):
   error: missing_component.def: COMPONENTS declares 408372, read 408371
   hold1797 renamed to clk_skew_delay1797:
   error: unknown_name.def: unknown clock delay buffer clk_skew_delay1797
   the SI pin taken off the output net of hold2904:
   error: ctr_part hold1797 in no class, paths from flop to nothing
   error: ctr_part hold2904 in no class, paths from flop to nothing
   error: open_output.def: 2 buffers in no class

The comparison with the cell counts failed once with the hold pattern
narrowed to ``^hold1`` in a test session
(``206 hold buffers found, cell counts give 1213``). Without ``--lef`` and
with neither ``PLATFORM_DIR`` nor ``FLOW_HOME`` set, the script stops.

Not checked here
----------------

- Clock arrival times. The sample gives clock path topology from the DEF,
  not timing.
- Paths through logic are sorted by the kinds of start and end points they
  reach, not by single start and end pairs, so a buffer deep in a logic cone
  can be counted as mixed where no single path mixes classes.
- The script was run on the release layouts only, and no make target runs
  it.
