Release 1.2: closing the 8533 grade
===================================

At 937.5 ps, release 1.1's partition missed setup by 39.0 ps on 52 endpoints
and its top by 14.4 ps on 2 (runs/2026-12-22-8533-start.rst). This record
gives each closure step in the order of the plan, with the run that judged
it. The experiments ran in build folders of their own, from the commits named
below. Flow figures are the layout flow's own timing on estimated or
extracted wires (``timing slow setup`` and ``timing fast hold`` lines of each
stage's log). Sign-off figures are ``signoff run ... --only slack,clocks`` on
the final layout of the run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``ctr_part`` setup, clock stage / final (flow)
     - ``ctr_top`` setup, clock stage / final (flow)
     - sign-off setup SS / hold FF
   * - start
     - release 1.1, synthesized at 1066.7 ps
     - (not run at 937.5 ps)
     - (not run at 937.5 ps)
     - part -39.0 / +10.7 ps, top -14.4 / +12.3 ps
   * - 1
     - synthesis at 937.5 ps, aimed at the full period
     - +23.2 / +52.9 ps
     - +32.5 / +6.5 ps
     - not run
   * - 2
     - synthesis aimed at 90% of 937.5 ps
     - +45.3 / +73.1 ps
     - +26.9 / +1.8 ps
     - part +77.3 / -3.2 ps, top +74.1 / +8.6 ps
   * - 3
     - run 2, scan-input hold margin in the partition's ECO, router noise
       cures off at the top
     - +45.3 / +73.1 ps
     - +16.4 / +56.1 ps
     - part +77.3 / +5.3 ps
   * - 4
     - run 3 with the scan restitch mended (commit ``e48bb63``)
     - +32.2 / +44.0 ps
     - +13.3 / +43.7 ps
     - top hold -2.2 ps at FF on two ingress ports; power and drop stopped
   * - 5
     - run 4 with port buffer names mended (commit ``db6b9c1``), the final
       layouts
     - +32.2 / +44.0 ps
     - +13.3 / +66.4 ps
     - part +49.9 / +4.9 ps, top +76.0 / +10.4 ps (SIGNOFF PASS at the
       8533 grade)

Step 1: the adders' structure in synthesis
------------------------------------------

Synthesis builds sums that feed each other as one tree of adders with one
carry network at its end, and sizes tree and network by the time that it
finds. No setting picks the form. At release 1.1's period it built the
partition's sums of eight squares as a small tree with a ripple end (the
operator report: ``18 bits, sum of 8 rows, small``, out at 921 ps). At
937.5 ps it built them ``for speed`` (out at 760 ps), and aimed at 90% of the
period the same sums came out at 706 ps, with 98 ps of estimated slack at
the partition and 87 ps at the top. The aim cost 0.3% of the partition's
cell area at synthesis (14,041 against 13,994 um^2; the top came out 0.3%
smaller) and closed the partition: its final flow setup rose from +52.9 to
+73.1 ps and its sign-off setup came to +77.3 ps.

We read the mapped netlist on the final layout of run 3 (distinct cells
between the launching and the capturing flop, from the timer's report). The
worst path into each bank's ``bank_sum`` now has 9 to 13 full adders and up
to 7 majority cells (MAJx2) that carry ahead of them, where release 1.1 had
15 to 17 full adders in a ripple chain:

.. list-table::
   :header-rows: 1

   * - layout
     - worst ``bank_sum`` path, bank 1
     - slack at SS, 937.5 ps
   * - release 1.1
     - FA, INV, FA, FA, FA, AND2, FA, FA, FA, INV, FA, FA, FA, INV, FA x6
       (20 cells, 16 full adders, 4 SLVT)
     - -39.0 ps
   * - run 3
     - FA, INV, FA, INV, FA, INV, MAJ, FA, INV, MAJ, MAJ, FA, MAJ x4, FA, INV,
       FA x4 (22 cells, 10 full adders, 7 majority cells, 15 SLVT)
     - +94.4 ps

The carry-save rows survived mapping, but the end is not a parallel-prefix
adder: synthesis chose a majority-cell carry chain, which met the aim with
room. The eight banks' worst ``bank_sum`` paths have +77.3 to +120.0 ps at
SS. The top's failing paths at the start were the combine stage's pair sums
and a clock gate enable, not adder chains of the linear sum, and the same
synthesis setting gave the top +87 ps of estimated slack.

Step 2: SLVT
------------

SLVT is chosen cell by cell, by synthesis on the paths that miss the aim and
by the layout's setup repair on the paths that still fail; no unit is mapped
to SLVT as a whole. Synthesis put 2,129 of the partition's 21,669 cells and
1,895 of the top's 29,274 in SLVT (release 1.1: 540 and 546). The final
shares are in the release record.

Step 3: a register stage
------------------------

Not needed. After steps 1 and 2 every level meets 937.5 ps at sign-off with
more than 40 ps to spare, so no timing report shows a path whose logic depth
cannot close. The RTL is unchanged since release 1.1, the latency stays at
21 cycles from the fourth beat, and the egress FIFO's coverage of the
candidates in flight is as before.

Step 4: layout
--------------

- Scan-input hold in the partition. Run 2's sign-off missed hold by 3.2 ps on
  two paths from ``scan_in`` ports to the first flop of their chains. The
  port budgets count from a reference register, and sign-off's reference
  arrived 20 ps before the flow's at FF (118.4 ps against 138.6 ps), while a
  scan input reaches its flop through its port buffer alone. The ECO now
  repairs the scan inputs' hold against input delays 20 ps earlier. Run 3
  passed hold at +5.3 ps.
- Noise cures at the top. The router's own repairs buffered 8,540 nets at
  the routing stage, 7,247 of them because they run into or over the
  partitions, to sharpen edges against crosstalk. Sign-off reads no
  crosstalk and no limit asks for it. With these cures off (a setting of the
  router's own, in tools/), the top's repair buffers fell from 12,928 to
  4,038 and its final flow setup rose from +1.8 to +56.1 ps. Crosstalk is not
  analysed by any check of the project; this is listed in the README.
- Unloaded buffers. The top's setup repair at the clock stage left three
  inverters that drive nothing. The buffer classification stopped on them
  (``3 buffers in no class``), and the clock and ECO stages now remove such
  cells.
- Port registers. The clock stage of each level now stops if a register on a
  port path lies more than 46.9 ps from the level's mean clock arrival, late
  at SS or early at FF. Run 4 reads 10.9 / 6.7 ps in the partition and
  11.5 / 9.6 ps at the top. With the limit set to 8 ps the partition's stage
  stopped, as it should.
- Scan restitch. The first full ``make signoff`` at commit ``11a361e`` failed
  ``equiv`` and ``rtl`` at the partition (7 registers of ``u_share.pair``
  whose next state differed from the synthesized netlist), the workload on
  the gate-level netlists, and ``equiv-final-part``. Timing repair at
  placement had hung logic on the scan output port buffers (one load in the
  partition, 26 at the top). The restitch after the clock tree fed those
  buffers from the new chain tails and so changed the logic's inputs. The
  eqcheck runs on each stage's netlist showed the placed partition equal to
  its RTL and the clock-tree stage's not, and a comparison of the two
  netlists found the buffer. The restitch now moves such loads to the
  buffer's old input net. The final partition of run 4 is proved equal to its
  RTL.

- Port buffer names. The top's ECO puts a buffer on an input port whose net
  reaches logic. In run 4 two such ports were bus bits, and the buffers'
  names carried their brackets (``s_axis_tdata[168]_port11520``). Sign-off's
  extraction writes such names escaped, so it annotated no parasitics on
  those nets. Its power and drop analysis stopped (``the parasitics do not
  fit the layout``), and hold on the two ports came out 2.2 ps short at FF,
  where the flow read +7.8 ps. A margin of 20 ps on the ingress ports' hold
  did not cure it (+1.6 ps, and 542 more hold buffers at the top, over the
  whole block's budget), since the flow did not see the cause. The buffers
  now take the port's name with the brackets replaced, and run 5 passes hold
  at +10.4 ps at the top.
- Memory. The first run of both tops' sign-off side by side stopped the 7500
  grade's run for want of memory (17.6 GB in its main process). ``make
  signoff`` now runs the tops one after the other.

Buffers at the top
------------------

The top's hold and repair buffers by the path they serve (``make
buffer-classes``; hold / repair), release 1.1 against the final layout of
release 1.2. The repair buffers that the router's noise cures had added
served no limit of sign-off; with the cures off, every class but the
partition boundary's shrank.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - scan enable tree
     - 0 / 632
     - 3 / 360
   * - test mode tree
     - 0 / 70
     - 0 / 27
   * - reset tree
     - 2 / 71
     - 2 / 39
   * - scan input within a chain
     - 1,163 / 1,566
     - 1,205 / 206
   * - chain head or tail at a port
     - 63 / 701
     - 59 / 353
   * - ingress port
     - 422 / 601
     - 365 / 323
   * - egress port
     - 1 / 89
     - 0 / 36
   * - partition boundary
     - 245 / 319
     - 0 / 415
   * - TAP
     - 0 / 29
     - 0 / 23
   * - memory pin
     - 333 / 871
     - 300 / 173
   * - register to register
     - 785 / 5,897
     - 843 / 2,092
   * - **total**
     - 3,014 / 10,846
     - 2,777 / 4,047

In the whole block the hold buffers are 6,165 (budget 6,413) and the placed
cells 134,567 (limit 145,000). The partition holds 847 hold buffers
(budget 1,213), against 704 in release 1.1: its egress ports now need 207,
where release 1.1 needed none.

Not checked
-----------

- Runs 1 to 3 were judged on ``slack`` and ``clocks`` alone, and run 1 not
  at sign-off.
- Runs 2 and 3 were built before the restitch was mended, so their netlists
  were not equal to the RTL; their timing figures are kept only as the
  comparison of the settings.
- The cause of the partition's new egress hold buffers was not studied.
