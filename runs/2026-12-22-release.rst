Release 1.1: make signoff from a clean checkout
===============================================

The release commit ``3f9a8d4`` was cloned into an empty folder beside the
working copy and built with an empty home folder and no build folder::

    git clone . ../release && git -C ../release checkout 3f9a8d4 && cd ../release
    HOME=$(mktemp -d) make signoff
    make handoff && make handoff-check && make handoff-faults
    make targets-table TARGET_STAGE=final TARGET_RUN="make signoff, release 1.1" \
      TARGET_TOP_SPEF=build/signoff/ctr_top/parasitics/TT.spef \
      TARGET_PART_SPEF=build/signoff/ctr_part/parasitics/TT.spef

Every step passed. ``make signoff`` took 5,375 s (90 minutes) on 15 cores;
the steps that share an end time ran side by side.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
     - ended after
   * - synthesis
     - PASS
     - 7 s
     - 7 s
   * - partition-layout
     - PASS
     - 35 s
     - 42 s
   * - top-layout
     - PASS
     - 97 s
     - 139 s
   * - signoff-part
     - PASS (``SIGNOFF PASS ctr_part: 28 passed``)
     - 654 s
     - 905 s
   * - reset-xcheck, scan-shift, floorplan-rules, cell-counts (with buffer
       classes), equiv-final-part
     - PASS
     - 0 to 12 s
     - 905 s
   * - clock-checks (``clock-checks``, ``clock-checks-faults``,
       ``clock-mutants``)
     - PASS
     - 498 s
     - 905 s
   * - target-activity (gate-level runs of the power windows)
     - PASS
     - 766 s
     - 905 s
   * - signoff-top
     - PASS (``SIGNOFF PASS ctr_top: 30 passed``)
     - 3,400 s
     - 4,305 s
   * - top-timing-views
     - PASS
     - 35 s
     - 4,340 s
   * - timing-views-check (``validate-views``, ``views-pessimism``)
     - PASS
     - 1,035 s
     - 5,375 s
   * - reset-xcheck-netlist
     - PASS
     - 1 s
     - 5,375 s
   * - flat-timing
     - PASS
     - 136 s
     - 5,375 s
   * - targets (power, gating, Vt, macro enables and clock edges, power
       figures)
     - PASS
     - 536 s
     - 5,375 s
   * - ``make handoff``
     - PASS, 25 files, manifest ``commit 3f9a8d4``, ``tree clean``
     - not timed
     -
   * - ``make handoff-check``
     - ``HANDOFF-CHECK PASS``
     - not timed
     -
   * - ``make handoff-faults``
     - PASS: obstruction over a pin caught at ``abstract open access``,
       constraints sourcing a missing file caught at ``timing``
     - not timed
     -
   * - ``make targets-table``
     - PASS, ``doc/power_figures.rst`` written; it is committed with this
       record
     - 0 s
     -

The sign-off command's ``record`` check compared each level's figures with
``runs/signoff.csv`` and passed (21 of 21 and 22 of 22 items), so the clone's
sign-off figures equal those of the main work tree's runs at ``7702ecd``,
recorded in runs/2026-12-22-recovery.rst. Its ``lock`` check was not
applicable in the clone, which has no locked limits beside it; the runs in the
main work tree passed it, the locked testbench included. The layouts repeated
the main build: the final DEF files of both levels, the timing views, their
constraints and the partition's abstract were byte-identical, and so were the
power figures, the cell counts and the buffer classes. The GDS files have the
same size and differ in bytes of their structures' time stamps (726 bytes in
the partition's); they were not compared further.

After the run, the clone was moved to ``96c9218``, which adds the memory
clock gates' enables to flat timing and changes nothing else that the layouts
depend on, and ``make flat-timing`` ran again on the same layouts: the worst setup slack of the
40 gate enables is +253.7 ps at SS and +603.8 ps at FF in functional mode
(+7,187.0 ps and +7,537.1 ps in shift mode), and every run passed. The same
script stopped with ``expected 40 memory clock gate enables, found 0`` on
release 1.0's netlists.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``ctr_part`` setup at SS, hold at FF, drop at sign-off
     - +90.2 ps, +10.7 ps, 0.28%
   * - ``ctr_top`` setup at SS, hold at FF, drop at sign-off
     - +114.8 ps, +12.3 ps, 0.91%
   * - drops at 1.25 times full load (scaled by 1.42 from the top's sign-off
       power of 159.1 mW)
     - 1.29% top, 0.40% partition, 2.4% allowed at full load
   * - flat, functional: setup at SS, hold at FF, global skew
     - +90.2 ps, +10.7 ps, 41.1 ps SS and 39.2 ps FF
   * - flat, shift: setup at SS, hold at FF
     - +907.9 ps, +10.7 ps
   * - gated flops, SLVT share
     - 99.61%, 3.51%
   * - standard cells at full load, idle, quarter load (TT)
     - 74.83 mW, 0.80%, 36.51%
   * - memories at full and quarter load (TT, estimate)
     - 106.0 mW, 30.40 mW (28.68%)
   * - memory clock edges in the power windows
     - equal to accesses at every memory: 74,960, 18,720 and 0
   * - macro enables in idle cycles, enables without a read
     - 0, 0
   * - current per bump at 1.25 times full load
     - 8.97 mA
   * - timing views against the netlists
     - within 9.3 ps on 579 ports in each of 6 views (tolerance 10 ps)
   * - placed cells, whole block
     - 137,570 (22,988 a partition, 45,618 at the top)
   * - hold buffers, whole block
     - 5,830 (704 a partition, 3,014 at the top)
   * - scan chains
     - 103, of 221 to 223 flops
   * - power parasitics
     - 440 of 158,147 drivers without parasitics, none with a load

Not checked here
----------------

- The continuous integration command (``.ci/run``) ran in a fresh clone
  with an empty home folder on ``96c9218``, after the release commit, and
  passed 9 of 9 steps in about 390 s, the clock gate checks among them.
- The sign-off DRC deck ran on the command's 352 of 1,760 windows of the top.
- The commits after ``3f9a8d4`` add the flat-timing report of the memory
  gates' enables and change documents and records only.
