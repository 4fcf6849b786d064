First placement of both levels
==============================

Both levels were synthesized at full size and placed at 1066.7 ps with scan
flops swapped in after the floorplan, clock gates inferred by synthesis, 5%
OCV and 28 ps of setup uncertainty. Slack is at the slow corner with ideal
clocks, from the placement estimate.

The first top placement missed by 374 ps. The partition's pins were then
spread along the whole east edge, so the top's boundary registers and the
paths from the window to the far pins crossed most of the spine. The pins were
moved into the 60 um of the east edge nearest the die's centre line, as the
plan puts them, and no path of the RTL failed after that.

The top's flow also stopped on an unconstrained endpoint, the first stage of
the reset synchronizer, because ``rst_n`` and ``trst_n`` had a bound but no
input delay. Both now get a zero input delay, so that the bound has a start
point.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup WNS (ps)
     - TNS (ps)
     - overflow
   * - ctr_top
     - pins along the whole edge
     - -374
     -
     -
   * - ctr_top
     - pins near the centre line
     - +165
     - 0
     - 0
   * - ctr_part
     - first outline
     - +77
     - 0
     - 0

Not judged in these runs: hold, clock tree, routing. The top's 16 scan chains
came out at 542 flops, over the limit of 300. The top now has 39 chains of
about 222 flops, like the partition's 16.
