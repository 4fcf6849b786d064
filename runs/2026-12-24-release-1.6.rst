Release 1.6: the top laid out again for the stream inputs' crosstalk and the 7500 grade's power
================================================================================================

Release 1.5's top layout was worse than release 1.4's on three listed
misses: hold with coupling at FF on the stream input paths (-38.8 ps against
-28.5 ps), setup with coupling at SS on the same paths at the 8533 grade (97
failing ends against 57) and the 7500 grade's full-load standard-cell power
(78.21 mW against 77.93 mW). Its pending rows had been moved to the worse
figures. Release 1.6 puts the rows back to release 1.4's figures
(``e473e6a``), finds the cause of each rise, and lays out the top again.
The RTL, the synthesis netlists and the partition's layout are those of
release 1.5; the partition's DEF rebuilt with this release's flow is byte
for byte the same.

The rows back at release 1.4's figures fail on release 1.5's own crosstalk
sessions and power windows, judged again with the project's scripts::

   CROSSTALK FAIL ctr_top func setup: WNS -65.8 ps at 97 ends with coupling, worse than its pending row (-71.3 ps, 57 ends) (crosstalk-top-8533-func-setup)
   CROSSTALK FAIL ctr_top func hold: WNS -38.8 ps at 80 ends with coupling, worse than its pending row (-28.5 ps, 118 ends) (crosstalk-top-8533-func-hold)
   CROSSTALK FAIL ctr_top shift hold: WNS -38.8 ps at 92 ends with coupling, worse than its pending row (-28.5 ps, 123 ends) (crosstalk-top-8533-shift-hold)
   FAIL full-load standard-cell power 78.2111 mW, limit < 77.76 mW, worse than its pending row (77.93 mW) (power-block-7500-func-full-load)

Causes
------

Crosstalk on the stream inputs. Each stream input bit's wire crosses the
partition beside the spine (about 130 um, on M7) to a port buffer at the
spine's west edge, which drives about 70 um to the bit's two capture
registers in ``u_ingress``. On release 1.5's final layout:

- 283 of the 298 cells that the stream ports' wires reach were delay cells
  (``HB1xp67`` and larger): the routing stage's table hold repair had
  resized the port buffers, so a weak cell drove the 70 um wire. The coupling
  model takes such an edge 45 ps earlier at FF and later at SS. The worst
  hold end with coupling, ``u_ingress.entry_data[451]`` from
  ``s_axis_tdata[195]``, had its port buffer resized to ``HB1xp67``, whose
  delay fell from 70.8 ps to 26.0 ps with coupling.
- 270 of the ECO's 1,024 hold cells stood on the ports' wires themselves,
  at their far end: the ECO puts a delay beside the first input of a failing
  path, and that was the port buffer's. The edge there is slow (134 ps at
  SS), and the worst setup end with coupling, ``u_ingress.entry_data[214]``,
  had an ``HB4xp67`` there that took 271.4 ps at SS with coupling.
- So the same paths missed hold at FF and setup at SS with coupling, and
  the ECO's rounds alternated between adding delays for hold and taking
  them out for setup (96 and 67 taken out in rounds 2 and 4).

Hold cells without a site. The ECO took out 153 new hold cells "for want
of a site" in release 1.5 (60 in release 1.4). Every one was a cell of
rounds 2 and 4, which trimmed 96 and 67 cells for setup before adding 92 and
61: a round named its new cells ``eco_hold_<n>`` at the first free numbers,
which the trimmed cells had just left, and then locked every cell whose
name it had known before the round. The new cells were locked, the placer
saw 0.00 um^2 of movable cells, and the cells stayed off the row sites and
were taken out. Release 1.4's rounds trimmed 25 and 35 and lost 25 and 35.
There was no shortage of sites.

Power. ``make power-by-kind`` sums the top's own standard-cell power in the
full-load window at the 7500 grade, on each layout's own gate-level
activity and the flow's extraction (the sign-off extraction of release 1.4
no longer exists):

.. list-table:: Top's own cells, full-load window, 7500 grade, flow's extraction, mW
   :header-rows: 1

   * - kind
     - release 1.4
     - release 1.5
     - release 1.6
   * - logic (registers included)
     - 8.922 (29,281 cells)
     - 9.103 (29,864)
     - 9.156 (29,840)
   * - clock tree
     - 7.210 (2,270)
     - 7.262 (2,479)
     - 6.913 (2,206)
   * - repair buffers
     - 1.916 (5,587)
     - 1.922 (5,515)
     - 1.859 (5,328)
   * - hold buffers before the ECO
     - 0.199 (2,556)
     - 0.264 (3,230)
     - 0.253 (3,437)
   * - ECO hold cells
     - 0.048 (1,430)
     - 0.050 (1,024)
     - 0.049 (1,524)
   * - port buffers and spares
     - 0.021
     - 0.023
     - 0.026
   * - top's own cells
     - 18.315
     - 18.624
     - 18.256

The rise from release 1.4 to 1.5, +0.31 mW, is +0.18 mW in logic (583
more cells from the RTL repair: the port's packet flag, the closed flop and
the boundary logic) and +0.07 mW in hold buffers, with +0.05 mW in the clock
tree; the partitions are the same. The logic's share comes with the
function and stays. The clock tree was the place to take it back: its
target arrival, the arrival that 97% of the spine's registers met, had
risen 11 ps (560.0 ps to 571.1 ps at SS) into a tail of 18 clock gates
whose own trees span registers spread along the spine (``u_linear.partial``,
``u_parser.cfg_wdata``, ``u_window.lkp_done_tag``, the boundary's
``part_lkp_row``), 121 to 174 ps from gate to register. Every other gate
and leaf was delayed up to that target; 535 leaves took a delay buffer,
against 386 in release 1.4.

Changes
-------

- ``08446c3``: the clock and routing stages' table hold repairs leave the
  input ports' buffers as they are (``set_dont_touch`` around the repair)
  and pad behind them, beside the registers. The ECO bars every pin on an
  input port's wire for its delays; sizes up once a weak inverter or buffer
  (x1 or x2) that drives a still failing end; and puts the delay of a still
  failing end on the first input along its path whose setup slack at SS can
  take one, round after round while delays are placed. The clock stage's
  target is the arrival that 95% of the spine's registers meet.
- ``cc53816``: ``make power-by-kind``.
- ``5757ec3``: the ECO's rounds lock the old cells by their names before
  the new cells are named, and name the new ones after placement.

Trials
------

Each trial laid the top out again from placement (7 to 8 minutes on 4
threads) on changes not yet committed; the figures are the ECO stage's own,
with the router's coupling on the flow's extraction after the ECO
(``crosstalk slow setup`` and ``crosstalk fast hold`` of ``eco.log``), and
power on the flow's extraction with each layout's own gate-level activity.

.. list-table::
   :header-rows: 1

   * - trial
     - setup SS / hold FF with coupling
     - top clock tree cells
     - standard-cell power at full load, 7500, flow's extraction
   * - release 1.5, as built
     - -77.6 / -42.7 ps
     - 2,479
     - 78.47 mW
   * - port buffers kept, no delay on a port's wire
     - +5.5 / -5.0 ps (a few ``u_ingress`` ends)
     - 2,479
     - 78.45 mW
   * - and the 95% target
     - +4.2 / -14.4 ps (5 ends)
     - 2,206
     - 78.10 mW
   * - and the sizing of weak end drivers
     - +4.2 / -5.1 ps (``u_ingress.closed``)
     - 2,206
     -
   * - and a delay along the path, one round
     - +4.2 / -1.6 ps (``u_ingress.closed``, reached from eight ports)
     - 2,206
     - 78.10 mW
   * - and rounds while delays are placed (``08446c3``)
     - +4.2 / 0.0 ps
     - 2,206
     -
   * - and the ECO's naming (``5757ec3``)
     - +4.5 / 0.0 ps
     - 2,206
     - 78.10 mW

The flow's extraction gave the power 0.23 to 0.26 mW above the sign-off
extraction on releases 1.4 and 1.5. A trial that hung the clock gates of the
late tail on earlier taps of the spine's tree moved 5 gates and lowered the
target by 1.2 ps, since the delay lies in the gates' own trees; it was
dropped.

Steps
-----

The layouts of ``5757ec3`` were built in the working copy's build folder
(``make eco-top eco-part`` in a second work tree, then the partition's views
and both GDS files by ``make gds-part views-part gds-top``). ``scripts/signoff.sh``
ran first on the layouts of ``cc53816``, whose partition is the same DEF:
its partition runs and the checks beside them passed, and it was stopped
before the top's runs when the ECO's naming fault was found. The remaining
steps then ran from a copy of ``scripts/signoff.sh`` without its build and
partition steps, with ``SIGNOFF_RECORD=1``, and the later steps by hand with
the same make targets, the 8533 grade's beside the 7500 grade's top run.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - verdict
     - time
   * - signoff-part-8533, signoff-part (on ``cc53816``'s partition, the same DEF and GDS)
     - PASS, 28 passed, 6 not applicable
     - 1,268 s, 1,365 s
   * - reset-xcheck, scan-shift, floorplan-rules, cell-counts, equiv-final-part, clock-checks
     - PASS
     - 1 to 153 s
   * - target-activity
     - PASS
     - 1,318 s
   * - signoff-top-8533
     - **FAIL**, 33 passed, ``levels`` failed: "ctr_part: no run of its own has judged this GDS"
     - 4,770 s
   * - ``signoff run signoff/ctr_top_8533.toml --only levels`` (own ``--out``), on the GDS that the partition's runs judged
     - PASS, ``SIGNOFF PARTIAL``
     - 37 s
   * - signoff-top
     - PASS, 30 passed, 4 not applicable
     - 4,752 s
   * - top-timing-views, timing-views-check, reset-xcheck-netlist
     - PASS
     - 93 s, 1,435 s, 3 s
   * - flat-timing-8533, flat-timing-7500
     - PASS
     - 199 s, 187 s
   * - crosstalk-8533, crosstalk-7500
     - PASS, every miss held by its row (after the rows were renewed, below)
     - 38 s, 31 s
   * - targets-8533
     - **FAIL** on the static drop, from the top's run that left the partitions out
     - 704 s
   * - targets-7500
     - PASS; full-load power 77.85 mW held by its row, renewed to it (below)
     -

The partition's GDS was written again (new dates, the same 164 cells and
geometry by KLayout's layout compare) by the make call that followed the
partition's rebuild, after the partition's runs had judged the earlier
file. The top's run at the 8533 grade read the new file, failed ``levels``,
and counted each partition's power as its Liberty's, which states none:
its power figure is 27.83 mW, against 160.62 mW in the 7500 grade's run,
and its drop 0.58%. The earlier file was put back before the 7500 grade's
run reached its power check, which then counted the partitions' runs. The
second whole run of ``ctr_top_8533`` (``--record``, its own ``--out``,
``-j 6``) on the judged GDS gave ``SIGNOFF PASS ctr_top_8533: 30 passed``
in 4,693 s, setup +73.5 ps and hold +10.0 ps, power 181.95 mW. The 8533
grade's power figures, made again from that run's report (``make
targets-figures TARGET_TOP_REPORT=...``), pass the drop: 1.485% top,
0.387% partition, 1.873% in sum at 1.25 times full load (1.04% and 0.27% at
sign-off).

The crosstalk steps held the top's misses by release 1.4's rows; the rows
now hold this run's figures: hold at FF -4.2 ps at 45 ends (51 in shift
mode) at both grades, setup at SS -6.0 ps at 6 ends at the 8533 grade. The
top's hold misses are no longer on the stream inputs, which meet hold with
coupling, but at internal ends (``g_boundary[2].u_boundary.core_cfg_rdata``
into ``u_egress``, ``u_ingress.entry_data`` into ``u_parser``) that the ECO met at
zero margin on the flow's extraction. The setup misses are on stream input
ends whose port buffer takes a 144 ps edge at SS at the end of its wire.

The 7500 grade's full-load standard-cell power, 77.85 mW, is below release
1.4's 77.93 mW and 0.09 mW over the cap; its row now holds 77.85 mW, and
the power judge, run again on the same windows, gives ``OPEN full-load
standard-cell power 77.8462 mW, limit < 77.76 mW, held by its pending row
(77.85 mW)``. Idle is 1.17% and quarter load 37.12% of full load.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - ``ctr_top_8533`` setup at SS, hold at FF
     - +73.5 ps, +10.0 ps (second run; the first failed ``levels``)
     - +56.1 ps, +10.7 ps
   * - ``ctr_top`` setup at SS, hold at FF, drop at sign-off
     - +202.7 ps, +10.0 ps, 0.92%
     - +185.3 ps, +10.7 ps, 0.92%
   * - partitions
     - the same DEF and figures as release 1.5
     -
   * - flat setup at SS, hold at FF (8533 / 7500)
     - +72.1 / +201.3 ps, +9.7 ps
     - +49.4 / +178.6 ps, +9.7 ps
   * - global skew, SS and FF
     - 68.8 ps, 42.1 ps
     - 53.9 ps, 39.4 ps
   * - memory clock pins from their partners' mean, worst
     - 15.1 ps FF (``u_part1`` bank 3), 13.5 ps SS
     - the same
   * - port registers from their level's mean, worst
     - 18.5 ps top (FF), 12.5 ps partition (SS)
     - 21.7 ps, 12.5 ps
   * - crosstalk, top setup at SS (8533 / 7500)
     - -6.0 ps at 6 ends / +127.9 ps
     - -65.8 ps at 97 ends / +68.9 ps
   * - crosstalk, top hold at FF (func, shift)
     - -4.2 ps at 45 ends, -4.4 ps at 51
     - -38.8 ps at 80, at 92
   * - crosstalk, partition hold at FF
     - -4.5 ps at 81 ends
     - the same
   * - full-load standard-cell power, 8533 / 7500 grade
     - 88.49 mW / 77.85 mW (cap 77.76 mW)
     - 88.91 mW / 78.21 mW
   * - idle, quarter load (8533)
     - 1.08%, 37.08%
     - 1.02%, 37.08%
   * - placed cells, whole block (top, partition)
     - 144,615 (43,335, 25,320)
     - 144,393 (43,113, 25,320)
   * - top: clock tree, hold buffers, ECO hold cells
     - 2,206, 3,437, 1,524
     - 2,479, 3,230, 1,024
   * - SLVT share, gated flops
     - 15.81%, 98.83%
     - 15.42%, 98.83%
   * - timing views against the netlists
     - within 6.1 ps
     - within 8.0 ps

CI (``.ci/run`` with an empty home folder, in a clone of ``5757ec3``)
passed 13 of 13 steps in 585 s.

Not run or not checked
----------------------

- ``runs/signoff.csv`` holds what the runs with ``--record`` wrote; the
  ``ctr_top_8533`` rows are the second run's.
- ``make handoff``, ``make handoff-check`` and ``make handoff-faults`` were
  not run for this release.
- No build from a clean checkout; the layouts are those of the working
  copy's build folder.
- The trials' power figures rest on the flow's extraction, 0.23 to 0.26 mW
  above the sign-off extraction on releases 1.4 and 1.5.
- The top's remaining hold misses with coupling are 45 internal ends, not
  traced one by one; the ECO met them at zero margin on the flow's
  extraction.
