Release 1.2 start: the release 1.1 layouts at 937.5 ps
=======================================================

Release 1.2 adds the 8533 grade, whose core clock runs at 1,066.7 MHz
(937.5 ps) against the 7500 grade's 937.5 MHz (1,066.7 ps). Before anything
was changed for it, we timed release 1.1's final layouts at the new period
with the sign-off command (``signoff 1.6d``)::

    signoff run signoff/ctr_part_8533.toml --only slack,clocks
    signoff run signoff/ctr_top_8533.toml --only slack,clocks

The layouts are release 1.1 (commit ``3f9a8d4``), rebuilt in a copy of the
working tree that adds the 8533 grade's sign-off configuration. The layout
stages read the 7500 grade's constraints (``constraints/ctr_*_func.sdc``).
The sign-off runs read the 8533 ones. The top is timed with the partition's
release 1.1 timing views (``ctr_part_{ss,tt,ff}.lib``), not flat. Both runs
fail on ``slack`` and pass ``clocks`` (10 of 10 and 16 of 16 items).

Layouts
-------

The partition repeats release 1.1: 22,988 placed cells, of which 688 are
repair buffers and 704 are hold buffers, and the same hold slack at FF to the
femtosecond (+10.679 ps). The top is not quite the same layout. Its logic
(29,351 cells), port buffers (234) and clock tree (2,173) match release 1.1,
but it holds 11,058 repair and 3,009 hold buffers where release 1.1 held
10,846 and 3,014 (``scripts/cell_counts.py`` and
``scripts/buffer_classes.py`` on the rebuilt final DEF files). Its hold slack
at FF is +12.283 ps against +12.293 ps. The one difference that we know of
is in the inputs: the rebuild's routing and ECO stages started after the
constraints had been rearranged for the two grades (the same values, with the
clock and mode now set in the shared file of each level), while its earlier
stages read the release's files. We have not shown that this is the cause,
so the top's figures below belong to this rebuild.

Figures
-------

Setup at SS and hold at FF. The counts and TNS come from the sign-off's slack
items ("N of M endpoints miss, by X ns in all").

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup WNS
     - setup TNS
     - setup endpoints that miss
     - hold WNS
     - hold endpoints that miss
   * - ``ctr_part``, func
     - -39.0 ps
     - -739.2 ps
     - 52 of 8,450
     - +10.7 ps
     - 0
   * - ``ctr_part``, shift
     - +2,934.1 ps
     - 0
     - 0
     - +10.7 ps
     - 0
   * - ``ctr_top``, func
     - -14.4 ps
     - -21.7 ps
     - 2 of 19,357
     - +12.3 ps
     - 0
   * - ``ctr_top``, shift
     - +778.7 ps
     - 0
     - 0
     - +12.3 ps
     - 0

The top also fails the minimum period at SS in functional mode. The
partition's SS view gives its ``clk`` pin a minimum period of 981.3 ps, so
each of the four partition instances misses by 43.8 ps (175.2 ps in all).
That check passes at TT (+225.0 ps) and FF (+359.0 ps). Nothing else fails at
TT. Setup there is +184.2 ps in the partition and +149.0 ps at the top, and
hold is +18.5 ps and +20.8 ps. Shift mode runs the clock port at the scan
clock's 8,000 ps, which explains its large setup slacks. The top's worst shift
path runs from a ``scan_clk`` register to a ``tck`` one
(``u_bist_ctrl.status_fail[5]`` to ``u_tap.data_shift[7]``).

Both worst setup slacks are release 1.1's (+90.2 ps and +114.8 ps at
1,066.7 ps) less exactly the 129.2 ps that the period lost::

    signoff 1.6d: ctr_part_8533 (block, asap7); logs in /var/cache/douc-ctr/base/part
    FAIL  slack        35 of 36 items passed, 123 s
            fail setup/func/SS: -0.038982 ns (at least 0), g_bank[1].u_bank.square_stored[2]$_DFFE_PP_/QN to g_bank[1].u_bank.bank_sum[16]$_DFFE_PP_/D; 52 of 8450 endpoints miss, by 0.7392 ns in all

    signoff 1.6d: ctr_top_8533 (block, asap7); logs in /var/cache/douc-ctr/base/top
    FAIL  slack        46 of 48 items passed, 1012 s
            fail setup/func/SS: -0.014365 ns (at least 0), g_boundary[3].u_boundary.core_shr_data[6]$_DFFE_PP_/QN to u_combine.pair_sum[28]$_DFFE_PP_/D; 2 of 19357 endpoints miss, by 0.02173 ns in all
            fail min_period/func/SS: -0.043808 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.1752 ns in all

Worst setup paths
-----------------

These are the five worst paths of each level in functional mode at SS, taken
from the sign-off's ``setup.rpt`` (the ``core_clk`` group at the top). Depth
counts the distinct cells between the launching flop, or the input port, and
the capture pin. The launching and capturing flops are SDFHx1 LVT. Skew is
the capture clock's arrival less the launch clock's.

.. list-table:: ``ctr_part``
   :header-rows: 1

   * - start
     - end
     - depth
     - cells
     - skew
     - slack
   * - ``g_bank[1].u_bank.square_stored[2]``
     - ``g_bank[1].u_bank.bank_sum[16]``
     - 20
     - 16 FAx1, 3 INVx1, 1 AND2x2; 16 LVT, 4 SLVT
     - -39.0 ps
     - -39.0 ps
   * - ``u_share.low_square[72]``
     - ``u_share.pair[103]``
     - 32
     - 20 FAx1, 6 INVx2, 2 MAJx2, OR2x2, AND2x2, AOI21x1, XOR2x1; all SLVT
     - -36.8 ps
     - -37.9 ps
   * - ``g_bank[4].u_bank.square_stored[28]``
     - ``g_bank[4].u_bank.bank_sum[16]``
     - 22
     - 17 FAx1, 3 INVx1, OR2x2, NAND2x1; 17 LVT, 5 SLVT
     - -37.2 ps
     - -33.5 ps
   * - ``g_bank[6].u_bank.square_stored[2]``
     - ``g_bank[6].u_bank.bank_sum[16]``
     - 18
     - 16 FAx1, INVx1, AND2x2; 12 LVT, 6 SLVT
     - -42.1 ps
     - -32.4 ps
   * - ``g_bank[2].u_bank.square_stored[29]``
     - ``g_bank[2].u_bank.bank_sum[15]``
     - 20
     - 15 FAx1, 3 INVx1, OR2x2, NAND2x1; 7 LVT, 13 SLVT
     - -45.4 ps
     - -32.3 ps

Both flops of each path sit behind clock gates, and the launching flop's
clock arrives 37 to 45 ps after the capture flop's. From the worst path::

                        0.0166    0.0011    0.2492 ^ g_bank[1].u_bank.square_stored[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                            1.1499   data arrival time
                        0.0300    0.0005    1.1477 ^ g_bank[1].u_bank.bank_sum[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.1197   clock uncertainty
                                  0.0200    1.1396   clock reconvergence pessimism
                                 -0.0288    1.1109   library setup time
                                           -0.0390   slack (VIOLATED)

.. list-table:: ``ctr_top``
   :header-rows: 1

   * - start
     - end
     - depth
     - cells
     - skew
     - slack
   * - ``g_boundary[3].u_boundary.core_shr_data[6]``
     - ``u_combine.pair_sum[28]``
     - 23
     - 7 FAx1, 5 BUFx2 (four repair buffers, 153.4 ps, and one hold buffer,
       21.8 ps), 3 AO21x2, 2 AO32x1, AO221x1, MAJx2, AND3x1, OR2x2, INVx2,
       INVx1; 10 LVT, 13 SLVT
     - -61.5 ps
     - -14.4 ps
   * - ``u_window.u_sched.pending[33]``
     - ``clockgate$_538/ENA`` (gate of ``u_window.lkp_done_*``)
     - 21
     - 8 AND2x2, 5 AND3, 2 AND4x1, AND5x1, OR2x4, AO21x1, OA211x2, AO33x2,
       AO32x2; 3 LVT, 18 SLVT
     - -198.2 ps
     - -7.4 ps
   * - ``m_axis_tready`` (input port)
     - ``u_egress.m_axis_tdata[55]``
     - 14
     - four repair buffers (BUFx3, 2 BUFx6f, BUFx2, 127.4 ps), three hold
       buffers (HB2xp67, 2 HB1xp67, 84.0 ps), NOR2x2, OR2x6, OR2x2, OA332x1,
       AND5x1, OA331x1, INVx1; 5 LVT, 9 SLVT
     -
     - +5.8 ps
   * - ``u_combine.fraction[3]``
     - ``u_combine.step[15]``
     - 22
     - 7 AO21, 4 FAx1, OAI21x1, AOI21x1, OA21x2, OA331x1, AO32x1, NOR2x2,
       OR3x1, AND2x2, XOR2x1, INVx4, INVx2; 14 LVT, 8 SLVT
     - -65.7 ps
     - +6.8 ps
   * - ``g_boundary[3].u_boundary.core_shr_data[6]``
     - ``u_combine.pair_sum[29]``
     - 22
     - the first path's route: 7 FAx1, 4 BUFx2 repair buffers (153.4 ps), an
       HB1xp67 hold buffer (29.9 ps), 3 AO21x2, 2 AO32x1, AO221x1, MAJx2,
       AND3x1, OR2x2, INVx2; 10 LVT, 12 SLVT
     - -61.4 ps
     - +6.8 ps

The clock gate's clock pin sits ahead of its own leaves, 198.2 ps before
the launching flop's, and its setup time is 49.2 ps. The port path's input
delay is 375.0 ps after the clock of its reference register
(``u_egress.queue_data[254]``).

Violating endpoints by cause
----------------------------

Every endpoint that misses setup in functional mode at SS, once, classified
by its name and the start of its worst path. The lists come from each timing
run's endpoint table (``sta.tsv``). Their counts and TNS equal the slack items'
figures. The worst slack of a group that has no violations is in parentheses.

.. list-table::
   :header-rows: 1

   * - cause
     - ``ctr_part``
     - ``ctr_top``
   * - bank sum of eight squares (``square_stored`` to ``bank_sum``)
     - 23, worst -39.0 ps. Seven of the eight banks, bits 14 to 17, bank 7
       passes (+6.6 ps)
     -
   * - share pipeline (``u_share``)
     - 11, worst -37.9 ps. 8 pair adders from ``low_square`` (-37.9 ps), 3
       shares from ``u_reduce.squares[0]`` (-20.9 ps)
     -
   * - reduce stage (``u_reduce``)
     - 18, worst -26.4 ps. 8 from its own ``step_squares_valid``,
       ``step_dims_valid`` and ``dims_first`` flags (-26.4 ps), 9 from the
       ``bank_in_slot`` flags of banks 3 and 7 (-15.8 ps), 1 from bank 5's
       ``entry[56]`` (-1.0 ps)
     -
   * - linear sum (``u_linear``)
     -
     - 0 (+10.2 ps)
   * - sigmoid (``u_combine``, ``fraction`` to ``step``)
     -
     - 0 (+6.8 ps)
   * - egress (``u_egress``, register paths)
     -
     - 0 (+53.5 ps)
   * - port paths (from or to a port)
     - 0 (+109.1 ps)
     - 0 (+5.8 ps, ``m_axis_tready`` to ``u_egress.m_axis_tdata``)
   * - other, the combine stage's pair sum of the four partitions' shares
       (``g_boundary[3]`` to ``u_combine.pair_sum``)
     -
     - 1, -14.4 ps
   * - other, the clock gate enable of the window's done registers
       (``u_window.u_sched.pending`` to ``clockgate$_538``)
     -
     - 1, -7.4 ps
   * - **total**
     - 52, TNS -739.2 ps
     - 2, TNS -21.7 ps

At the top, 25 endpoints are within 20 ps: 8 port paths from
``m_axis_tready`` to the egress, 5 sigmoid steps, 4 in the combine stage's
logit, 3 in the linear sum, 3 gate enables in the window and the 2 pair sums.

Reading
-------

The partition has to be fixed first. It holds 52 of the 54 violating
endpoints and the worst slack. The top's minimum-period failure also comes
from the partition's view, so it can clear only once the partition meets
937.5 ps and its views are written again. Inside the partition the bank sums
(23 endpoints) and the share pipeline's pair adders are the worst. The worst
share path is SLVT throughout, so a Vt swap has nothing left to give there,
and its logic or its split into stages has to change. Three of the four worst
bank-sum paths are still mostly LVT full adders. Each of the five worst
partition paths also launches 37 to 45 ps after its capture clock, which is
about as much as it misses by, or more. We have not checked whether those
clocks can move without breaking the paths around them. The top misses on only two endpoints (-14.4 ps and
-7.4 ps), but 25 endpoints lie within 20 ps. Any change at the top therefore
has to be timed across the egress port paths, the sigmoid step and the linear
sum as well. Hold passes at every corner, and at FF its margins are
release 1.1's (+10.7 ps and +12.3 ps).

Not checked
-----------

- Only the ``slack`` and ``clocks`` checks ran. The other 32 checks of each
  configuration (among them ``drc``, ``power``, ``equiv`` and ``record``) did
  not run.
- The top was timed with the partition's release 1.1 views, and no flat
  timing ran at 937.5 ps. Paths that touch the memories are estimates,
  because their views are typical only.
- The cause of the top's 212 extra repair buffers and 5 fewer hold buffers
  against release 1.1 was not found.
- The classification uses names and the start of each endpoint's worst path
  only. An endpoint that is also reached by a second failing cause is counted
  once, under its worst path.
- The ``runs.csv`` rows for these runs leave overflow, router markers and
  area empty, because these runs did not measure them.
