Release 1.2: make signoff from a clean checkout
===============================================

The release commit ``d8344dc`` was cloned into an empty folder beside the
working copy and built with an empty home folder and no build folder::

    git clone . ../release && git -C ../release checkout d8344dc && cd ../release
    HOME=$(mktemp -d) SIGNOFF_RECORD=1 make signoff
    make handoff && make handoff-check

``SIGNOFF_RECORD=1`` runs each sign-off with ``--record``, so the record check
wrote the figures instead of comparing them (``record`` is not applicable in
each verdict). The rows that the main work tree had recorded for the same
layouts at ``0692ed9`` (``ctr_part``, ``ctr_part_8533``, ``ctr_top_8533``)
came out equal, byte for byte; the 7500 grade's ``ctr_top`` rows come from
this run alone, since its run in the main work tree had been stopped for
want of memory. The resulting ``runs/signoff.csv`` is committed with
``6f817b9``.

Every step of ``make signoff`` passed (21 of 21), in 10,215 s (170 minutes) on 15
cores. The steps that share an end time ran side by side; the two tops'
sign-off runs ran one after the other.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
     - ended after
   * - synthesis
     - PASS
     - 9 s
     - 9 s
   * - partition-layout
     - PASS
     - 40 s
     - 49 s
   * - top-layout
     - PASS
     - 102 s
     - 151 s
   * - signoff-part-8533
     - PASS (``SIGNOFF PASS ctr_part_8533: 28 passed``)
     - 1,037 s
     - 1,188 s
   * - signoff-part
     - PASS (``SIGNOFF PASS ctr_part: 28 passed``)
     - 1,100 s
     - 1,251 s
   * - reset-xcheck
     - PASS
     - 0 s
     - 1,251 s
   * - scan-shift
     - PASS
     - 5 s
     - 1,251 s
   * - floorplan-rules
     - PASS
     - 6 s
     - 1,251 s
   * - cell-counts
     - PASS
     - 10 s
     - 1,251 s
   * - equiv-final-part
     - PASS
     - 11 s
     - 1,251 s
   * - signoff-top-8533
     - PASS (``SIGNOFF PASS ctr_top_8533: 30 passed``)
     - 3,579 s
     - 4,830 s
   * - signoff-top
     - PASS (``SIGNOFF PASS ctr_top: 30 passed``)
     - 3,661 s
     - 8,491 s
   * - clock-checks
     - PASS
     - 472 s
     - 8,491 s
   * - target-activity
     - PASS
     - 1,212 s
     - 8,491 s
   * - top-timing-views
     - PASS
     - 62 s
     - 8,553 s
   * - timing-views-check
     - PASS
     - 1,164 s
     - 9,717 s
   * - reset-xcheck-netlist
     - PASS
     - 1 s
     - 9,717 s
   * - flat-timing-8533
     - PASS
     - 160 s
     - 9,717 s
   * - flat-timing-7500
     - PASS
     - 160 s
     - 9,717 s
   * - targets-8533
     - PASS
     - 498 s
     - 10,215 s
   * - targets-7500
     - PASS
     - 494 s
     - 10,215 s
   * - ``make handoff``
     - PASS, 32 files, manifest ``commit d8344dc``, ``tree modified (1 paths)``: the recorded ``runs/signoff.csv``
     - not timed
     -
   * - ``make handoff-check``
     - ``HANDOFF-CHECK PASS``: the views timed with both grades'
       constraints, both grades' power tables
     - not timed
     -

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 8533 grade
     - 7500 grade
   * - partition setup at SS, hold at FF
     - +49.9 ps, +4.9 ps
     - +152.6 ps, +4.9 ps
   * - top setup at SS, hold at FF
     - +76.0 ps, +10.4 ps
     - +205.2 ps, +10.4 ps
   * - partition drop at sign-off
     - 0.27%
     - 0.23%
   * - top drop at sign-off
     - 1.03%
     - 0.91%
   * - flat setup at SS, hold at FF, functional mode
     - +49.9 ps, +9.7 ps
     - +179.1 ps, +9.7 ps
   * - global skew, SS and FF
     - 56.2 ps, 44.6 ps
     - 56.2 ps, 44.6 ps
   * - views against the netlists
     - within 8.1 ps (579 ports, 6 views)
     - (run at the layout grade)
   * - standard-cell power, full load
     - 86.03 mW
     - 75.66 mW (below 77.76 mW)
   * - idle and quarter load, of full load
     - 0.86%, 36.6%
     - 0.91%, 36.7%
   * - memory power at quarter load, of its full load
     - 28.3%
     - 28.7%
   * - drop at 1.25 times full load, top and partition
     - 1.47%, 0.38%
     - 1.29%, 0.33%
   * - current per bump at 1.25 times full load
     - 10.2 mA
     - 9.0 mA

Constraint values of the 8533 grade
------------------------------------

From ``constraints/ctr_top_8533_func.sdc`` and the integration constraints
that the run wrote: ``core_clk`` at 937.5 ps; the ``rst_n`` bound and the
TAP/core crossings at 937.5 ps (the top's sign-off figure
``max_delays_ns`` reads 2.9375 at this grade); ingress 420 ps and egress 375 ps; the partition's ports at 562.5 ps
outside (60% of 937.5 ps); scan ports at 234.4 ps in functional mode. In
the integration constraints at SS the ``rst_n`` bound is 533.7 ps at the
8533 grade and 662.9 ps at the 7500 grade.

CI (``.ci/run`` in a fresh clone, empty home) passed 12 of 12 steps on
``b50a83a``, whose scripts equal the release commit's.

Not checked
-----------

- The DRC deck ran on its own draw of the top's windows, as in release 1.1.
- The GDS files of the clone were not compared with the main work tree's.
