Release 1.1: memory clock gates, and buffers cut at their cause
================================================================

Release 1.0 (``de79a15``) drew as much memory power at quarter load as at
full load, and placed 153,915 cells against the plan's 125,000, with 34,262
hold and repair buffers and 2,065 clock delay buffers. Release 1.1 changes the
RTL only where the memory clocks need it and the layout flow where
runs/2026-12-22-buffer-classes.rst found the causes. Nothing that the ports
see changes, and every constraint stays as it was. This record gives the
figures of the last layout of each level before and after. The after figures
come from the main work tree at commit ``7702ecd`` (sign-off runs with
``--record``, then the steps of ``make signoff`` that follow them); the release
record gives the same figures from a clean checkout.

Changes
-------

- Each memory's clock goes through a gate of its own, enabled on its accesses
  (RTL, doc/plan.rst). Layout takes the gate off the clock before the tree
  is built, then places a buffer beside the memory's clock pin and the gate
  beside that buffer, and hangs the gate on the tap of the register tree that
  lands the pin at the mean arrival of the memory's partner registers, with
  a delay cell ahead of the gate where the best tap is early. At the clock
  stage, on estimated wires, the memories landed 0.8 to 15.7 ps after their
  partners in the partition and 11.2 ps before to 8.5 ps after them at the
  top (``memory clock`` lines of the clock stage logs).
- The scan chains are stitched again once the tree stands, leaf by leaf.
- At the top, the spine's directly clocked registers get a root buffer of
  their own, delayed as a whole. A clock gate whose registers are all early
  gets one delay cell ahead of its clock pin, sized to what its latest
  register lacks. Leaf delays use the leaf driver's cell.
- Hold repair may use the kit's delay cells (HB1 to HB4), which stay barred
  for every other repair.
- The ECO's hold margin is the measured difference between the flow's and
  sign-off's worst hold slack on release 1.0 (top: flow 21.6 ps against
  sign-off 22.8 ps at SS, 15.0 against 14.0 at FF; partition: 15.1 against
  9.4 at SS, 7.6 against 6.2 at FF), so 2 ps at the top and 6 ps in the
  partition, not 15 ps on every endpoint. The routing stage's hold margin is
  the clock stage's 10 ps, not 15.
- Ingress gates are measured against the port budgets' reference register,
  and one that lags it by 10 ps or more moves to an earlier tap as far as
  setup and downstream hold allow. The 57 ingress gates of both levels lag
  it by at most 6.1 ps, so none moved (see below).

Cell classes
------------

Hold and repair buffers by the path they serve (``scripts/buffer_classes.py``
on the final DEF of each level; hold / repair).

.. list-table::
   :header-rows: 1

   * - class
     - ``ctr_top`` 1.0
     - ``ctr_top`` 1.1
     - ``ctr_part`` 1.0
     - ``ctr_part`` 1.1
     - whole block 1.0
     - whole block 1.1
   * - scan enable tree
     - 0 / 602
     - 0 / 632
     - 0 / 82
     - 0 / 79
     - 0 / 930
     - 0 / 948
   * - test mode tree
     - 0 / 78
     - 0 / 70
     - 0 / 8
     - 0 / 9
     - 0 / 110
     - 0 / 106
   * - reset tree
     - 1 / 61
     - 2 / 71
     - 0 / 11
     - 0 / 10
     - 1 / 105
     - 2 / 111
   * - scan input within a chain
     - 12,832 / 717
     - 1,163 / 1,566
     - 560 / 2
     - 90 / 1
     - 15,072 / 725
     - 1,523 / 1,570
   * - chain head or tail at a port
     - 153 / 694
     - 63 / 701
     - 16 / 17
     - 15 / 17
     - 217 / 762
     - 123 / 769
   * - ingress port
     - 448 / 572
     - 422 / 601
     - 585 / 0
     - 380 / 0
     - 2,788 / 572
     - 1,942 / 601
   * - egress port
     - 0 / 109
     - 1 / 89
     - 0 / 5
     - 0 / 0
     - 0 / 129
     - 1 / 89
   * - partition boundary
     - 633 / 359
     - 245 / 319
     - 0 / 0
     - 0 / 0
     - 633 / 359
     - 245 / 319
   * - TAP
     - 3 / 24
     - 0 / 29
     - 0 / 0
     - 0 / 0
     - 3 / 24
     - 0 / 29
   * - memory pin
     - 322 / 868
     - 333 / 871
     - 39 / 260
     - 190 / 269
     - 478 / 1,908
     - 1,093 / 1,947
   * - register to register
     - 1,052 / 7,158
     - 785 / 5,897
     - 13 / 296
     - 29 / 303
     - 1,104 / 8,342
     - 901 / 7,109
   * - **total**
     - 15,444 / 11,242
     - 3,014 / 10,846
     - 1,213 / 681
     - 704 / 688
     - 20,296 / 13,966
     - 5,830 / 13,598

Clock delay buffers at the top fell from 2,065 to 901: 8 on the direct
registers' root, 7 on the free-running branch, 3 on the H-tree, 646 delay
cells ahead of clock gates (one each), 233 on single leaves and 4 ahead of
memory gates. The partition has none but one memory gate's delay cell.

At the top, 7,749 of the 8,628 scan links now join two flops on one leaf, and
none of those has a hold buffer. The 879 links between leaves, one or two a
chain where a chain moves on to the next leaf, carry 1,165 hold buffers.

Placed cells
------------

.. list-table::
   :header-rows: 1

   * - cells
     - ``ctr_part`` 1.0
     - ``ctr_part`` 1.1
     - ``ctr_top`` 1.0
     - ``ctr_top`` 1.1
     - whole block 1.0
     - whole block 1.1
   * - logic
     - 20,927
     - 20,863
     - 29,379
     - 29,351
     - 113,087
     - 112,803
   * - port buffers
     - 434
     - 434
     - 233
     - 234
     - 1,969
     - 1,970
   * - repair buffers
     - 681
     - 688
     - 11,242
     - 10,846
     - 13,966
     - 13,598
   * - hold buffers
     - 1,213
     - 704
     - 15,444
     - 3,014
     - 20,296
     - 5,830
   * - clock tree
     - 312
     - 299
     - 3,349
     - 2,173
     - 4,597
     - 3,369
   * - **placed cells**
     - 23,567
     - 22,988
     - 59,647
     - 45,618
     - 153,915
     - 137,570

Release 1.0's counts here put the 25 hand-placed clock cells of the top
(``clk_trunk``, ``clk_free_root``, the H-tree buffers and their delays) in the
clock tree, as the cell counts now do; the release's own table had them as
logic.

Power, slack and skew
---------------------

The power figures are gate-level power at TT on the final netlists with the
sign-off extraction (``make targets``); the memories' figures rest on their
typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard cells, full load
     - 77.76 mW
     - 74.83 mW
   * - standard cells, quarter load
     - 28.89 mW (37.2%)
     - 27.32 mW (36.5%)
   * - standard cells, idle
     - 0.601 mW (0.77%)
     - 0.596 mW (0.80%)
   * - memories, full load
     - 106.0 mW
     - 106.0 mW
   * - memories, quarter load
     - 106.1 mW (100.1%)
     - 30.40 mW (28.7%)
   * - memories, idle
     - 5.16 mW
     - 5.16 mW
   * - ``ctr_part`` setup at SS, hold at FF (sign-off)
     - +67.4 ps, +6.2 ps
     - +90.2 ps, +10.7 ps
   * - ``ctr_top`` setup at SS, hold at FF (sign-off)
     - +52.8 ps, +14.0 ps
     - +114.8 ps, +12.3 ps
   * - flat setup at SS, hold at FF, functional mode
     - +52.8 ps, +9.4 ps
     - +90.2 ps, +10.7 ps
   * - global skew, flat, SS and FF
     - 77.3 ps, 48.8 ps
     - 41.1 ps, 39.2 ps
   * - whole-block power of the top's sign-off run
     - 240.4 mW
     - 159.1 mW

Memory idle power is their leakage, which the gates do not touch. The top's
sign-off run now counts each memory's clock as its accesses, hence its lower
power. Full load reads every bank in every cycle, so memory power there is
unchanged.

Runs on the way
---------------

The first top layout with the memory gates, the second stitch, the direct
registers' root and delay buffers on the outputs of early gates placed 142,572
cells for the whole block. The gates took 2,157 delay buffers, more than the
1,962 leaf delays of release 1.0, because most gates needed two to four
buffers each. A delay cell ahead of each gate's clock pin, a single light
load, gave the same delay in one cell.

Freeing the delay cells for every repair made placement buffer the ports with
HB1 cells, and the routing stage then added 1,742 more repair buffers on the
weaker drivers (17,020 at the top). The cells were barred again for every
repair but hold.

That run also left two router markers (``Lef58EolKeepOut`` on M4) where a
top net reached a partition pin, ``u_part3/lkp_valid[1]``. The ECO stage now
lays such a net again with a buffer beside the pin, which cleared them.

The second stitch at first connected each chain's first flop to the scan-in
port itself, dropping the port buffer that placement had given it. Sign-off
passed, but the top's timing views then differed from the netlists by up to
15 ps on the partitions' ``scan_in`` pins (tolerance 10 ps). The stitch now
keeps the port buffer, and the views agree again.

What is left
------------

- The partition's ingress ports carry 380 hold buffers (1,520 in the whole
  block), the largest class left. The ingress registers already sit at the
  reference register's arrival. Their hold need comes from the budget itself:
  a minimum input delay of 0 from the reference, launched on the early derate
  and captured on the late one, with 8 ps of uncertainty and the flop's hold
  time, against a port buffer's delay. Clocking them earlier would take the
  hold time from the memory write paths that they drive (2 to 24 ps of
  spare), so they stay.
- Memory pins carry 190 hold buffers in each partition (39 in release 1.0),
  since the memories now land at their partners' mean arrival rather than on
  the late leaves of the old tree.
- Repair buffers on register-to-register paths at the top (5,897) are mostly
  the routing stage's repair of nets that cross the partitions, which need
  sharper edges over the blocks.
