Top sign-off, whole run
=======================

The top was checked as a whole after the ECO with ``signoff run
signoff/ctr_top.toml -j 8 --record``, on the netlist from the current RTL and
the final layout. The partition's macro entry now names the clipped abstract
that the top is laid out on, and its final views and GDS otherwise.

The run had not given a verdict when this record was written, 58 minutes in.
These groups had passed:

.. list-table::
   :header-rows: 1

   * - group
     - items
   * - lock, size, structure, design
     - 2, 2, 6, 14
   * - bench, coverage, equiv, gatesim
     - 16, 3, 6, 24
   * - placement, grid, rtl, mutants
     - 4, 7, 7, 2
   * - macros, crossings, lvs, power
     - 11, 7, 7, 3

The antenna check had nothing to judge, since the kit has no antenna rules.

Timing had finished four of its six mode and corner runs, and the TT runs
were still going. The ingress
registers are no longer among the worst hold endpoints, and the SS hold is
positive on every path:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst hold endpoint
   * - func, SS
     - +25.0
     - +29.1
     - ``u_regs.sigmoid_points[841]``
   * - func, FF
     - +313.7
     - +13.2
     - ``u_regs.sigmoid_points[135]``
   * - shift, SS
     - +907.1
     - +29.1
     - ``u_regs.sigmoid_points[841]``
   * - shift, FF
     - +981.9
     - +13.2
     - ``u_regs.sigmoid_points[135]``

The SS runs of both modes found pins over the 320 ps slew limit, by at most
0.26 ps:

.. code-block:: text

   u_window.lkp_slot[3]$_DFFE_PP_/SE       0.320000    0.320259   -0.000259 (VIOLATED)
   u_window.u_sched.entry_row[381]$_DFFE_PP_/SE    0.320000    0.320257   -0.000257 (VIOLATED)
   rebuffer73/A                            0.320000    0.320128   -0.000128 (VIOLATED)

All five are on the scan enable tree in the window (``net86``, driven by
``rebuffer86``). The flow's own report lists only the worst slews, which are
on its tighter clock limit, so it did not show them. The ECO's design repair
keeps no slew margin, and a margin there is the likely fix. It was not tried, because the stage and the
sign-off run could not share the build at the same time.

Not yet reported when this record was written: the TT timing runs, drc
and the drop check.

End of the run
--------------

The run ended with the session's background processes after 59 minutes,
before it wrote ``report.json``. Its folders show the router's checker, the
drop check and the DRC deck started but not finished, so DRC, drop, routing,
the TT timing runs, levels, faults, goals and record stand in
``signoff/pending`` as not judged. The ECO stage now repairs with a 5% slew
and capacitance margin, and the layout was made again with it (the stage
reported +26.2 ps setup at SS, +30.9 ps hold at SS and +15.0 ps hold at FF,
0 router markers). A run of the timing group alone on that layout had not
reported when this record was written.

Flat timing across both levels, on that layout's netlist and extraction and
the partition's signed-off netlist and extraction (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - global skew (ps)
   * - func, SS
     - +34.9
     - +25.6
     - 66.6 over 22,903 clock pins
   * - func, FF
     - +309.5
     - +8.4
     - 48.0 over 22,903 clock pins

The shift-mode runs failed to time: the timer passes no edge through a clock
gate whose test enable is held at 1, so only 30 of the 22,903 clock pins got
an arrival. Shift mode is timed by each level's own sign-off run instead, and
the item stands in ``signoff/pending``.
