Release 1.0: make signoff from a clean checkout
===============================================

The release commit ``de79a15`` was cloned into an empty folder beside the
working copy and built with an empty home folder and no build folder::

    git clone . ../release && git -C ../release checkout de79a15 && cd ../release
    HOME=$(mktemp -d) make signoff
    make handoff && make handoff-check && make handoff-faults
    make targets-table TARGET_STAGE=final TARGET_RUN="make signoff, release 1.0" \
      TARGET_TOP_SPEF=build/signoff/ctr_top/parasitics/TT.spef \
      TARGET_PART_SPEF=build/signoff/ctr_part/parasitics/TT.spef

Every step passed. ``make signoff`` took 5,487 s (91 minutes) on 15 cores;
the steps that share a start time ran side by side.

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
     - 33 s
     - 40 s
   * - top-layout
     - PASS
     - 111 s
     - 151 s
   * - signoff-part
     - PASS (``SIGNOFF PASS ctr_part: 28 passed``)
     - 612 s
     - 871 s
   * - reset-xcheck, scan-shift, floorplan-rules, cell-counts
     - PASS
     - 0 to 6 s
     - 871 s
   * - target-activity (gate-level runs of the power windows)
     - PASS
     - 720 s
     - 871 s
   * - signoff-top
     - PASS (``SIGNOFF PASS ctr_top: 30 passed``)
     - 3,526 s
     - 4,397 s
   * - top-timing-views
     - PASS
     - 35 s
     - 4,432 s
   * - timing-views-check (``validate-views``, ``views-pessimism``)
     - PASS
     - 1,055 s
     - 5,487 s
   * - reset-xcheck-netlist
     - PASS
     - 1 s
     - 5,487 s
   * - flat-timing
     - PASS
     - 139 s
     - 5,487 s
   * - targets (power, gating, Vt, macro enables, power figures)
     - PASS
     - 517 s
     - 5,487 s
   * - ``make handoff``
     - PASS, 25 files, manifest ``commit de79a15``, ``tree clean``
     - 1 s
     -
   * - ``make handoff-check``
     - ``HANDOFF-CHECK PASS``
     - 156 s
     -
   * - ``make handoff-faults``
     - PASS: obstruction over a pin caught at ``abstract open access``,
       constraints sourcing a missing file caught at ``timing``
     - 304 s
     -
   * - ``make targets-table``
     - PASS, ``doc/power_figures.rst`` written equal to the committed file
     - 0 s
     -

The sign-off command's ``record`` check compared each level's figures with
``runs/signoff.csv`` and passed (21 of 21 and 22 of 22 items), so the clone's
sign-off figures equal those of the runs recorded in
runs/2026-12-21-abstracts.rst. Its ``lock`` check was not applicable in the
clone, which has no locked limits beside it; the runs in the main work tree
passed it. The layouts repeated the main build exactly: the timing views,
their constraints and the abstract were byte-identical, and so were the
power figures, the pessimism report and the cell counts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``ctr_part`` setup at SS, hold at FF, drop
     - +67.4 ps, +6.2 ps, 0.33% VDD and 0.36% VSS
   * - ``ctr_top`` setup at SS, hold at FF, drop
     - +52.8 ps, +14.0 ps, 1.34% VDD and 1.06% VSS
   * - flat, functional: setup at SS, hold at FF, global skew
     - +52.8 ps, +9.4 ps, 77.3 ps SS and 48.8 ps FF
   * - flat, shift: setup at SS, hold at FF
     - +897.0 ps, +9.4 ps
   * - gated flops, SLVT share
     - 99.61%, 3.49%
   * - standard cells at full load, idle, quarter load (TT)
     - 77.76 mW, 0.77%, 37.15%
   * - macro enables in idle cycles, enables without a read
     - 0, 0
   * - timing views against the netlists
     - within 7.9 ps on 579 ports in each of 6 views (tolerance 10 ps)
   * - placed cells, whole block
     - 153,915 (23,567 a partition, 59,647 at the top)
   * - scan chains
     - 103, of 221 to 223 flops
   * - power parasitics
     - 441 of 174,509 drivers without parasitics, none with a load

Not checked here
----------------

- The continuous integration command (``.ci/run``) ran in a fresh clone
  with an empty home folder on ``dd969ea`` and again on ``d569e83``, after
  the release; both passed 8 of 8 steps (338 s the second time). The commits
  between them changed documents and records only.
- The sign-off DRC deck ran on the command's 352 of 1,760 windows of the top.
