Top sign-off, first complete whole run
======================================

Both levels were rebuilt from an empty build folder at commit ``c23c344``
(synthesis, layout, views and GDS) and the sign-off command ran whole on each,
the partition first (``signoff run signoff/ctr_part.toml -j 8 --record``, then
the same for ``signoff/ctr_top.toml``). The layout repeated the earlier
build's figures exactly: the partition's final stage reported +51.7 ps setup
at SS and +5.7 ps hold at FF, and the top's ECO +26.2 ps setup at SS, +30.9 ps
hold at SS and +15.0 ps hold at FF, all with 0 router markers.

The rebuild stopped once: in an empty folder the stamp of the top's GDS
inputs was made before the floorplan stage had written the partition's LEF
copy that it hashes. The stamp now waits for the ECO (commit ``01144fe``).

Partition
---------

``SIGNOFF PASS ctr_part: 27 passed`` in 859 s of wall time, with the same
figures as the run of ``9718627`` (setup +56.3 ps, hold +8.4 ps, 49.77 mW).

Top
---

The run finished in 5,218 s of wall time with
``SIGNOFF FAIL ctr_top (not signed off): 22 passed; failed: routing, ir,
drc, clocks, levels, goals, faults, record; open: electrical``.

Six of the failed checks failed only on their pending rows, which had stood
for items that the previous run had not judged; every item under them passed:

.. list-table::
   :header-rows: 1

   * - check
     - result in this run
   * - drc
     - 0 violations from the deck's 258 rules on 352 of the die's 1,760
       windows; the GDS holds every wire, via, pin and cell of the database
   * - ir
     - 1.34% on VDD (9.39 mV) and 1.06% on VSS, at most 1.9%, both at
       ``u_part2``
   * - routing
     - 0 opens of 63,752 signal nets, 0 shorts, 0 rule violations, none above
       M7
   * - levels
     - the partition's report says PASS
   * - faults
     - both planted faults caught
   * - goals, record
     - 5.362 cycles a candidate; 20 figures written to ``runs/signoff.csv``

Timing passed at every mode and corner (slack, 48 of 48 items): setup
+34.9 ps at SS and hold +13.2 ps at FF in the functional mode, setup
+907.1 ps at SS in shift mode; clock skew 66.8 ps, port skew 40.6 ps.

Misses
------

Two checks failed on the design itself.

``clocks``: the TAP's clock had no tree.

.. code-block:: text

   fail tree/func: tck: drives 59 registers with no tree between
   fail slew/func/TT: 153.74 ps (at most 60), u_tap.data_shift[13]$_DFFE_PP_/CLK; 59 of 8731 pins over

The clock stage built trees for ``core_clk``'s nets only, and the placement's
port buffering leaves clock inputs out, so ``tck`` ran from its pin to the
TAP's registers on one wire. The clock stage now puts the ``tck`` net on the
tree builder's list under the same slew limit as ``core_clk``. On the layout
made with it, the flow's timer reads at most 15.0 ps of slew at TT on the 60
``tck`` clock pins, behind a root buffer ``clkbuf_0_tck``.

``electrical``: scan-enable slew and a bare port.

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_window.lkp_slot[3]$_DFFE_PP_/SE 0.3203 ns (at most 0.32), u_window.u_sched.entry_row[381]$_DFFE_PP_/SE 0.3203 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The ECO's 5% slew margin had not mended the scan-enable pins. The
constraints hold ``scan_en`` and ``test_mode`` constant in each mode, and the
flow's timer then computes no slew on the nets behind them: it read 51 ps on
those pins from the same extraction on which, with both inputs left free, it
read 319.8 ps. The net is ``net86``, a BUFx2 driving 33 loads and 49.6 fF.
The ECO now runs its electrical repair with both inputs free and sets the
constraints' case analysis again after it; the same pins then read 131.6 ps,
and the worst slew on the top is 235.1 ps against the 320 ps limit.

``trst_n`` reaches only the asynchronous resets of the TAP's two reset
flops, and the placement's port buffering passed it by. The ECO now puts a
buffer behind every input port, other than a clock source, whose net reaches
anything but a buffer: ``trst_n`` and ``test_mode``.

With both fixes the ECO stage reported +42.4 ps setup at SS, +30.2 ps hold
at SS and +15.0 ps hold at FF, global skew 77.8 ps at SS and 43.7 ps at FF,
and 0 router markers. The next whole run judges that layout.

Second whole run: SIGNOFF PASS
------------------------------

The layout of commit ``5c43479`` (the tree on ``tck``, the port buffers and
the electrical repair with the test inputs free) was checked whole with
``signoff run signoff/ctr_top.toml -j 8 --record``, against a pending list
that held only the flat shift-mode row. It finished in 5,434 s of wall time:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2686 s
   PASS  slack        48 of 48 items passed, 2688 s
   PASS  drc          3 of 3 items passed, 3657 s
   PASS  ir           2 of 2 items passed, 4161 s
   PASS  clocks       16 of 16 items passed, 4916 s
   PASS  routing      5 of 5 items passed, 5434 s
   SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional / shift
     - +64.9 ps / +898.8 ps
   * - hold at FF, functional / shift
     - +14.1 ps / +14.1 ps
   * - hold at SS, setup and hold at TT (functional)
     - +28.8 ps; +246.5 ps and +20.3 ps
   * - clock skew, port skew at SS
     - 65.97 ps, 20.4 ps (at most 53.3)
   * - worst slew, signal / clock at TT
     - 254.1 ps at SS (at most 320) / 51.0 ps (at most 60)
   * - drop, VDD / VSS
     - 1.34% / 1.06% (at most 1.9%)
   * - DRC
     - 0 violations, 258 rules, 352 of 1,760 windows
   * - routing
     - 0 opens, 0 shorts, 0 rule violations
   * - mutants, all / control
     - 29 of 30 / 20 of 20 (survivor 10)
   * - lines, branches
     - 99.3%, 96.9%
   * - power at full load
     - 240.96 mW, the partitions at 49.77 mW each

The own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FLAT PASS in all four runs: functional setup +56.3 ps at SS, hold
       +8.4 ps at FF, global skew 65.8 ps at SS and 47.4 ps at FF over 22,903
       clock pins; shift setup +898.8 ps at SS, hold +8.4 ps at FF
   * - ``make scan-shift`` on the final databases
     - SCAN PASS, 16 chains of the partition and 103 of the top
   * - ``make xcheck``, ``make xcheck-netlist`` on the sign-off netlists
     - XCHECK PASS, 0 unknown outputs in 19 egress beats, both
   * - ``make targets`` on the final netlists and sign-off extraction
     - gated flops 99.61%; SLVT 2.82% of instances; idle 0.76% and quarter
       load 37.54% of full load (78.18 mW of standard cells); no macro
       enable in an idle cycle or without a read

In the power runs the timer found 1,178 drivers without parasitics and 1,008
only partly annotated, of 175,647 nets; the script allows 1% unannotated.
Which nets these are was not read in this run.

Continuous integration
----------------------

The test command ran as CI runs it (``.ci/run``) in a fresh clone of commit
``adb1704`` with an empty home folder and no build folder: 8 steps passed, 0
failed (the testbench, coverage and mutants of both levels in 179 s and
291 s, the model's own test, synthesis, the partition's global placement and
its equivalence to the RTL, and the early constraint checks of both levels).

Flat timing on a bad input
--------------------------

Shift mode is now timed flat with ``test_mode`` free, and the script fails
when any clock pin of the mode's clock has no arrival. To see that check
fail, the script ran at SS in shift mode from a scratch folder whose copy of
the shift-mode constraints also held every clock gate's test-enable pin at 1
by case analysis, which freeing the port does not undo. It stopped with exit
code 1:

.. code-block:: text

   FLAT FAIL 22873 of 22903 clock pins have no arrival

make signoff in a fresh clone
-----------------------------

``make signoff`` ran in a fresh clone of commit ``e7f5a26`` with an empty
home folder and no build folder. Its steps, in order:

.. code-block:: text

   PASS synthesis                   10 s
   PASS partition-layout            53 s
   PASS top-layout                 177 s
   PASS signoff-part               768 s
   PASS signoff-top               5035 s
   PASS reset-xcheck                 1 s
   PASS reset-xcheck-netlist         2 s
   PASS scan-shift                   7 s
   PASS floorplan-rules             11 s
   PASS flat-timing                184 s

The top's run there ended ``SIGNOFF PASS ctr_top: 31 passed``, its record
check comparing 22 figures with ``runs/signoff.csv`` and finding them equal.
The last step, the power and gating targets, was still running when this
record was written, and its result in that clone is not recorded here; the
same step passed on the same layout in the build described above.
