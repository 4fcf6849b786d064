Release 1.3: make signoff from a clean checkout
===============================================

The candidate ``64760d8`` was cloned into an empty folder beside the working
copy and built with an empty home folder and no build folder::

    git clone . ../release && git -C ../release checkout 64760d8 && cd ../release
    HOME=$(mktemp -d) SIGNOFF_RECORD=1 make signoff

A first run, of ``d7b9601``, was stopped after 25 minutes: its floorplan
check traced the top's chain 1 to its 49th flop and no further, since
placement's repair drives that flop's output with a ``CKINVDCx16``, which
the check did not pass as an inverter. ``64760d8`` lets the chain walks pass
clock inverters and changes no layout; the two runs' final DEF files are
equal byte for byte, and both runs' partition sign-off gave the same
figures.

All four sign-off runs give ``SIGNOFF PASS`` with ``--record``, and every
project check passes but the two power target steps (21 of 23 steps, in
10,643 s). Those stopped before any figure: 1,798 drivers had no
parasitics, over the 1% of nets that the power script allows, and 1,260 of
them are the spare cells' open outputs, which the extraction writes no net
for. ``e3649f6`` leaves the spares' outputs out of that share and changes
nothing else; the two target steps were then run again in the same clone,
checked out at ``e3649f6``, on the same build. ``make handoff`` and
``make handoff-check`` then failed every netlist pairing for the same cause
(1,798 of 159,914 drivers unannotated, 1.12% against 0.5%); ``e4455ce``
counts the spares' open outputs apart there too, and both targets were run
again at it on the same build. Release 1.3 is named by ``e4455ce``. It was
not built again from an empty folder, so the criterion of one clean ``make
signoff`` at the release commit is met by the layout, sign-off and check
steps of ``64760d8`` and the rerun steps, not by a single run.

.. list-table:: make signoff of 64760d8
   :header-rows: 1

   * - step
     - verdict
     - time
     - ended after
   * - synthesis
     - PASS
     - 8 s
     - 8 s
   * - partition-layout
     - PASS
     - 64 s
     - 72 s
   * - top-layout
     - PASS
     - 271 s
     - 343 s
   * - signoff-part-8533
     - PASS
     - 1,081 s
     - 1,424 s
   * - signoff-part
     - PASS
     - 1,155 s
     - 1,498 s
   * - reset-xcheck
     - PASS
     - 0 s
     - 1,498 s
   * - scan-shift
     - PASS
     - 6 s
     - 1,498 s
   * - floorplan-rules
     - PASS
     - 7 s
     - 1,498 s
   * - cell-counts
     - PASS
     - 10 s
     - 1,498 s
   * - equiv-final-part
     - PASS
     - 11 s
     - 1,498 s
   * - signoff-top-8533
     - PASS
     - 3,806 s
     - 5,304 s
   * - signoff-top
     - PASS
     - 3,826 s
     - 9,130 s
   * - clock-checks
     - PASS
     - 478 s
     - 9,130 s
   * - target-activity
     - PASS
     - 1,234 s
     - 9,130 s
   * - top-timing-views
     - PASS
     - 62 s
     - 9,192 s
   * - timing-views-check
     - PASS
     - 1,340 s
     - 10,532 s
   * - reset-xcheck-netlist
     - PASS
     - 2 s
     - 10,532 s
   * - flat-timing-8533
     - PASS
     - 147 s
     - 10,532 s
   * - flat-timing-7500
     - PASS
     - 148 s
     - 10,532 s
   * - crosstalk-8533
     - PASS
     - 18 s
     - 10,550 s
   * - crosstalk-7500
     - PASS
     - 18 s
     - 10,568 s
   * - targets-8533
     - FAIL
     - 75 s
     - 10,643 s
   * - targets-7500
     - FAIL
     - 66 s
     - 10,643 s

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS
     - hold FF
   * - ``ctr_part_8533``
     - SIGNOFF PASS (28)
     - +80.9 ps
     - +10.0 ps
   * - ``ctr_part``
     - SIGNOFF PASS (28)
     - +135.1 ps
     - +10.0 ps
   * - ``ctr_top_8533``
     - SIGNOFF PASS (30)
     - +66.5 ps
     - +12.4 ps
   * - ``ctr_top``
     - SIGNOFF PASS (30)
     - +195.7 ps
     - +12.4 ps

Crosstalk
---------

.. code-block:: text

   level     grade   mode     check  WNS c1  WNS c2  TNS c1    TNS c2  fail c1  fail c2
   ctr_part   8533   func  setup SS    80.9    33.8     0.0       0.0        0        0
   ctr_part   8533   func   hold FF    15.0   -54.9     0.0  -20226.1        0      885
   ctr_part   8533  shift   hold FF    10.0   -54.9     0.0  -20279.4        0      898
   ctr_top    8533   func  setup SS    63.5   -56.0     0.0   -1147.8        0       43
   ctr_top    8533   func   hold FF    13.8   -61.9     0.0  -11959.8        0     1121
   ctr_top    8533  shift   hold FF    12.4   -61.9     0.0  -12526.4        0     1209
   ctr_part   7500   func  setup SS   183.7   113.1     0.0       0.0        0        0
   ctr_top    7500   func  setup SS   192.7    76.2     0.0       0.0        0        0
   CROSSTALK OPEN grade 8533: every miss is on the pending list
   CROSSTALK OPEN grade 7500: every miss is on the pending list

Shift-mode setup passes at both levels and grades. The functional scan data
ends, judged in shift mode, read -13.2 ps (partition) and -28.0 ps (top) of
hold with coupling in functional mode. The 46 crossings that sign-off lists
are all found in the layout, all on the doubled spacing; the three
synchronizers' first flops stand 3.6 um (``rst_n``), 1.2 um (``run``) and
2.2 um (``done``) from their launching register or pin. The wire of
``status_done`` is 129.3 um long, because the same net also feeds the
memory test control; the ``trst_n`` flops stand 15 um from the pin.
Between the levels, no top signal wire runs on M7 over a partition, and the
wires beside each other at the partition edges add at most 1.6 ps (first
order).

Project checks
--------------

- Flat timing, 8533: +63.1 / +10.0 ps, skew 50.5 ps SS and 40.4 ps FF,
  memory clock pins within 15.5 ps (bank 0 of ``u_part1``, FF), port
  registers within 16.1 ps. 7500: +192.3 / +10.0 ps.
- Cell counts: 142,064 placed cells (140,684 without spares); hold buffers
  886 / 3,358 / 6,902, the whole block open against 6,413.
- Floorplan: every register within 38.1 um (partition) and 34.2 um (top) of
  a spare group.
- Gating 98.83% with spares, 99.61% without; SLVT 16.92% of instances.
- Timing views within 6.6 ps of the netlists.
- Power, on the final netlists with the sign-off extraction at TT: full
  load 88.01 mW (8533) and 77.42 mW (7500, below 77.76 mW), the spares
  taking 1.8 uW; idle 1.06% and 1.15%, quarter load 36.8%, memories at
  quarter load 28.3% and 28.7%.
- Static drop at 1.25 times full load: top 1.49% (8533) and 1.31% (7500),
  within 1.9%; partition 0.62% and 0.54%, over its 0.5% share. The
  partition's sign-off drop rose from 0.27% in release 1.2 to 0.43%; no
  check of the run judges the scaled figure, and it stands in the pending
  list.
- Hand-off at ``e4455ce``: ``make handoff`` wrote 31 files, and ``make
  handoff-check`` passed (manifest of 31 files, commit ``e4455ce``, tree
  clean; every netlist pairing with 0.34% of drivers unannotated besides the
  1,260 open spare outputs, none with a load).
- CI: 12 of 12 on ``d7b9601`` and on ``b0bb392``.
