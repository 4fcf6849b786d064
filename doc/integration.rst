Douc-CTR integration notes
==========================

These notes are for the chip team that places Douc-CTR. The chip carries
eight copies of it, one per auction queue, each a hardened ``ctr_top`` with
four ``ctr_part`` partitions inside. The ports and their behaviour are in the
Douc-CTR interface specification, and the plan gives the floorplan and the
clocks. Every figure below names the target that made it. The README names
the commit and the run of the figures.

Changes in release 1.6
----------------------

- The function, outline, pins, pin layers, supply pins, bumps, spare groups
  and the partition's layout are as in release 1.5. The top is laid out
  again from its placement: its clock tree reaches the registers earlier
  (the spine's target arrival is lower), and its hold and ECO cells differ,
  so its timing views differ from release 1.5's.

Changes in release 1.5
----------------------

- ``m_axis_tvalid`` falls in the same cycle as ``s_axis_tready`` after
  ``rst_n`` falls, and a memory test request closes the ingress port at the
  next packet boundary (``s_axis_tready`` low) until the test ends, as the
  interface specification states under Reset and Memory test.
- The outline, pins, pin layers, supply pins, bumps and the partition's
  layout are as in release 1.4. The top is laid out again, so its cells, its
  ECO cells and the places of its spare groups differ. ``doc/spare_groups.rst``
  gives the groups of both levels on the release layouts.

Changes in release 1.4
----------------------

- The outline, pins, pin layers, supply pins and bumps are as in release
  1.3, and so are the spare groups and their places.
- Both levels carry delay cells named ``eco_hold`` that the ECO stage placed
  for hold at FF with the router's coupling, and the top's ECO cells named
  ``eco_cell``. They are ordinary standard cells; none is a spare cell.
- The top's registers that capture the partitions' outputs hang on a clock
  root of their own. The block's timing views and constraints are written
  from the final layout as before, so the chip times the same pins.
- The partition writes timing views under the coupling model for the
  block's own crosstalk analysis; they are not in the hand-off set.
- The static drop of each level is judged at 1.25 times full load against
  its share (Power, below).

Placement
---------

- The die is 392.04 x 430.92 um. Signals use M1 to M7, and M8 and M9 carry
  power only. Every layer from M1 to M9 is used inside the outline, so the
  chip routes nothing over the block.
- Ingress pins are on the west edge and egress pins on the east edge, both
  at the mid channel. ``clk``, ``rst_n`` and the TAP pins are on the south
  edge, on and beside the centre line. Scan pins are on the north edge.
- The block is taken to be placed unmirrored. Its pins sit on its own track
  grid (M4 to M7, checked by the abstract's writer). A mirrored copy meets
  the chip's tracks only where the chip's grid is symmetric about the block.
- The block has no halo of its own. Its rows end about 1.1 um inside the die
  edge, so a channel of at least one track pitch of the pin layer on each
  side of a pin edge lets the chip's router reach the pins.
- The block expects bumps on a 50 um pitch over the whole die, VDD and VSS in
  a checkerboard, 36 of each (``bumps.txt`` of the hand-off set: the centre
  of each bump, in um from the block's origin). Each bump's pad is taken as
  16 um square, and it lands on the M9 straps of its own net beneath it. The
  straps run north to south at a 5.4 um pitch, so a pad reaches two or three
  straps of its net. A bump centre itself may lie between straps or over a
  strap of the other net.

Spare cells
-----------

Both levels carry groups of spare LVT cells in their base layers, for a
change in metal alone. Every input of a spare cell is tied to its group's
tie-low net (``spare_<group>_low``), except the set and reset of the
set-reset flop, which are tied to the tie-high net (``spare_<group>_high``);
every output is open. A metal change disconnects the inputs that it uses
from the tie net. The flops and the clock gate are in no clock tree and no
scan chain, and the set-reset flop (``DFFASRHQNx1``) is the one to use for a
register that must clear on ``trst_n`` with ``tck`` stopped. The cells are
named ``spare_<group>_<kind>_<n>``, and every register of both levels lies
within 50 um of a group. The partition's groups repeat in each of its four
copies, in the copy's own orientation.

.. include:: spare_groups.rst

Routing rules and crosstalk
---------------------------

- The top's clock trunk, from ``clk`` through the root gate and the H-tree
  to the four partitions' clock pins, is routed at twice the width and twice
  the spacing (rule ``clock_trunk``).
- Resets, ``scan_en``, ``test_mode``, clock gate enables, the memories' chip
  enable, write enable and address, every clock net, and the nets between
  the TAP's ``tck`` domain and the core clock are routed at twice the
  spacing (rule ``quiet_spacing``). The first flop of each synchronizer
  stands beside its launching register or the reset pin.
- Neither level's router buffers a net against crosstalk. Each level's ECO
  stage repairs hold at FF with the router's coupling at zero margin, with
  setup at SS with coupling held, by delay cells named ``eco_hold``; no
  spare cell is used. The block's own crosstalk analysis (``make
  crosstalk``) is described under Crosstalk in the plan. On the release
  layouts and the sign-off extraction it reads:

  .. list-table::
     :header-rows: 1

     * - grade
       - setup at SS, partition / top
       - hold at FF, partition / top
     * - 8533
       - +36.1 / -6.0 ps
       - -4.5 / -4.2 ps
     * - 7500
       - +92.9 / +127.9 ps
       - -4.5 / -4.2 ps

  Hold with crosstalk at both levels, and setup with crosstalk on the top's
  stream input paths at the 8533 grade, are not met; the README lists
  them.
- The analysis times the partitions inside the top through a slow and a
  fast view that the partition writes under the router's coupling model
  (``ctr_part_ss_coupled.lib`` and ``ctr_part_ff_coupled.lib``), and through
  the table views when coupling is off. The coupled views serve this
  analysis only. Sign-off, the top's layout and its timing views, and the
  hand-off read the table views, so the hand-off set holds no coupled view
  and the chip's timing of the block does not change. The analysis counts
  output budgets from the reference register's arrival on the tables, as
  sign-off does. A chip-level analysis should treat the
  block's pin edges as the plan describes: the block routes no signal on M7
  over the partitions.

Views
-----

``make handoff`` collects the views of the final layouts and of the last
sign-off runs of both levels in ``build/handoff/``. It starts no layout stage
and no sign-off run, and it fails if any input is missing or empty. The
sign-off's netlists and parasitics must come from the same layout as the GDS
and the views, which ``make signoff`` ensures.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``ctr_top.gds``
     - the block with its four partitions and filler cells; the memories are
       empty cells, since the kit has no layout for them
     - the GDS merge of the top's final DEF with the cells' and the
       partition's GDS (``make gds-top``)
   * - ``ctr_top.lef``
     - the abstract: pins with antenna areas, supply pins on M9, obstructions
       on M1 to M9 that leave each signal pin open to the die edge
     - ``flow/lib/abstract.tcl`` on the final top (``make views-top``)
   * - ``ctr_top_<mode>_<corner>.lib``
     - timing view, ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - the top's view stage, one session a view
   * - ``ctr_top_<mode>_<corner>.sdc``, ``ctr_top_8533_<mode>_<corner>.sdc``
     - the constraints that go with the view of the same mode and corner, on
       ports only, for the 7500 grade (937.5 MHz) and the 8533 grade
       (1,066.7 MHz)
     - a session of the view stage for each grade
   * - ``ctr_top.v``, ``ctr_part.v``
     - the final netlists of both levels
     - the sign-off command's export of each final layout
   * - ``ctr_top_SS.spef`` to ``ctr_part_FF.spef``
     - parasitics of each level at each corner
     - the sign-off command's extraction
   * - ``bumps.txt``
     - bump centres, one ``x y net`` a line, in um
     - the top's floorplan stage
   * - ``power_figures.txt``, ``power_figures_8533.txt``
     - the power figures below for each grade, one ``name value unit`` a line
     - ``make targets`` on the final layouts at each grade's clock
   * - ``manifest.txt``
     - the commit, whether the work tree was clean, and the sha256 of every
       other file
     - ``make handoff``

In the GDS, pin shapes are on datatype 251 of each metal and labels on
datatype 2 (M7 is 70/251 and 70/2), as the kit's KLayout layer map gives them.
The partition's parasitics are read once for each copy, with ``read_spef
-path`` on ``u_part0`` to ``u_part3``, after the top's file. The three
corners' files of a level are the same, since the sign-off extraction has one
set of rules, and the manifest shows them with equal hashes.

The kit's cell LEFs carry no antenna data. The abstract's
``ANTENNAGATEAREA`` of an input is the gate area (W x L) of the devices that
the pin's net reaches inside the block, from the kit's transistor netlists.
Its ``ANTENNADIFFAREA`` of an output is the driver's drain and source
width times 34 nm (the 54 nm gate pitch less the 20 nm gate), since the
netlists give no drain area. Both are estimates of that kind. No partial
metal areas are given.

Timing views
------------

The chip times Douc-CTR through one Liberty view for each mode and corner,
read with the constraints of the same mode and corner for its grade and no
other file of the block. The views serve both grades: they hold the block's
arcs and checks, which do not depend on the clock's period, and were written
from the layout grade's sign-off extraction. Only the constraints differ
between the grades, in the core clock's period and in the bounds that stand
for one core period.
``make views-top`` writes a view and the layout grade's constraints in one
session a mode and corner, and the other grade's constraints in a session
of their own, from the final layout of the top, the sign-off extraction of the top and the
partition's own view of the same corner. The views wait for the top's
sign-off run and stop if that run read another layout or other partition
views.

.. list-table::
   :header-rows: 1

   * - mode
     - views and constraints
     - clocks
   * - functional (``scan_en``, ``test_mode`` at 0)
     - views ``ctr_top_func_ss``, ``_tt``, ``_ff``; constraints of the same
       names (7500 grade) and ``ctr_top_8533_func_ss``, ``_tt``, ``_ff``
       (8533 grade)
     - ``core_clk`` (1066.7 ps or 937.5 ps) on ``clk``, ``tck`` (8 ns)
   * - shift (``scan_en``, ``test_mode`` at 1)
     - views ``ctr_top_shift_ss``, ``_tt``, ``_ff``; constraints likewise
     - ``scan_clk`` (8 ns) on ``clk``, ``tck`` (8 ns)

The constraints hold the clocks with their uncertainty (28 ps setup, 8 ps
hold), the case analysis of the mode, 5% early and late derates, 5 fF on
every output, the port delays, and the exceptions between the two clocks and
from ``rst_n`` and ``trst_n``. They put no driving cell on the inputs, so the
chip's own drivers count once, and they source no file.

The sign-off constraints count each port budget from a register near the
mean clock arrival. The integration constraints add that arrival to the
budget instead: the mean late arrival at the block's registers to every
``-max`` delay and the mean early arrival to every ``-min`` delay, memories
and partitions left out. Every corner therefore has its own constraints, and
a file of another corner moves every budget by up to 196 ps.

.. list-table:: Mean clock arrival at the registers, early and late, and the bounds of each grade (``make views-top``)
   :header-rows: 1

   * - corner
     - ``core_clk``, ``scan_clk``
     - ``rst_n`` bound, 7500 grade
     - ``rst_n`` bound, 8533 grade
     - ``trst_n`` bound
   * - SS
     - 423.6 ps, 493.3 ps
     - 662.9 ps
     - 533.7 ps
     - 1974.6 ps
   * - TT
     - 314.5 ps, 364.7 ps
     - 766.2 ps
     - 637.0 ps
     - 1987.5 ps
   * - FF
     - 252.4 ps, 291.5 ps
     - 826.3 ps
     - 697.1 ps
     - 1994.9 ps

The TAP/core crossings are bounded to one core period of the grade (1066.7 ps
or 937.5 ps). The mean arrival of ``tck`` at its registers is 57.1 ps at SS,
43.4 ps at TT and 35.6 ps at FF.

Two points need care:

- The view's setup and hold checks hold the block's derates, the linear
  memories' 10% included, but its clock-to-output arcs are nominal, because
  the model writer leaves the derates out of them. The constraints' 5%
  derates apply to those arcs only. A chip that times with derates of its
  own must put them in place of these lines, not beside them.
- The sign-off constraints bound ``rst_n`` to one core period and ``trst_n``
  to a quarter ``tck`` period with the clock latency ignored. A view's checks
  count from its clock pin, so the integration constraints give each bound
  from the clock edge at the port, less the early clock arrival at the
  capturing register and plus the 28 ps setup uncertainty that the timer
  then takes off. On the netlist both forms give the same slack to 0.05 ps.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1 (30 of the 22,903 ``scan_clk`` register clock pins get an
arrival). To time the netlists in shift mode in OpenSTA, remove the case
analysis on ``test_mode`` after reading the constraints. The layout tool
clocks every register with it held, so the shift views are written so.

``make validate-views`` times each view and the final netlists of both
levels with the sign-off parasitics of the same corner, under the same
constraints, and compares the worst setup and hold slack through every port.
They must agree within 10 ps. The tolerance covers three differences that a
view can't avoid: table interpolation (outputs within 1.4 ps, since the 5 fF
load falls between the first two points of the load tables), the two timers
(the layout tool writes the view and OpenSTA times the netlist), and the
partitions' views inside the top's view, which reach the 64 partition scan
chains. On the release 1.2 layout, with the 8533 grade's constraints, every
one of the 579 timed ports is within 8.1 ps in all six views (largest on
``scan_out[39]`` setup at SS; ``build/views_check/check.txt``), and no port
is outside the tolerance. The check runs at the layout grade only; the 7500
grade's constraints differ from them in the period and the one-period
bounds alone.

``make views-pessimism`` measures on the netlist what the views and their
constraints leave out of the sign-off constraints. No exception of the block
is lost on a port path: the only objects inside the block that the sign-off
constraints name are the linear memories, whose derate the view holds, and
the reference register, which the mean arrival replaces. What changes a
port's slack is the driving cell that the integration constraints leave out
on purpose, and the reference register. The sign-off command picks the
register nearest the mean arrival at every corner at once. The delay cells
ahead of the clock gates scale differently from buffers between SS and FF, so
no register lies near the mean at all corners, and the one picked is 11.2 ps
from the mean at SS. The integration constraints count from the mean
itself, as the port budgets are defined.

.. list-table:: Sign-off slack less integration slack on the netlist, functional mode, 8533 grade (``make views-pessimism``)
   :header-rows: 1

   * - left out
     - ports
     - SS setup, hold
     - FF setup, hold
   * - ``BUFx4_ASAP7_75t_R`` driving every input
     - every input
     - -55.8 to +2.2 ps, -8.5 to +34.6 ps, with the reference register
     - -27.0 to +4.8 ps, -4.2 to +22.0 ps, with the reference register
   * - reference register, as the mean arrival
     - every budgeted port
     - within 11.2 ps, 9.6 ps
     - within 4.8 ps, 4.3 ps
   * - ``rst_n`` and ``trst_n`` bounds without latency
     - ``rst_n``, ``trst_n``
     - 0.0 ps
     - 0.0 ps
   * - 10% derate of the linear memories
     - none
     - 0.0 ps
     - 0.0 ps
   * - exceptions between the clocks
     - none
     - 0.0 ps
     - 0.0 ps

A negative setup figure means that the integration constraints are looser
than sign-off by that much, which the chip's own driver makes up. The
driving cell costs the long ingress nets most. In shift mode the driving
cell weighs the same, but the reference register that the sign-off
command's arrival procedure picks in OpenSTA is one of the 30 that it still
clocks with ``test_mode`` held, so the reference row becomes 2.5 ps setup
and 9.4 ps hold at SS and 9.0 ps and 13.4 ps at FF. That says nothing
about the views.

Clocks and resets
-----------------

- ``clk`` carries ``core_clk`` in functional mode, 1066.7 ps at the 7500
  grade and 937.5 ps at the 8533 grade, and ``scan_clk`` (8 ns) in shift
  mode. The root clock gate sits at the die
  centre, and the insertion delay, as the mean arrival at the block's
  registers, is 458.4 ps at SS, 339.6 ps at TT and 271.9 ps at FF (view
  stage logs). Global skew over both levels is 56.2 ps at SS and 44.6 ps at
  FF (``make flat-timing``), against a limit of 100 ps. The registers on
  port paths lie within 18.6 ps of their level's mean arrival, against
  46.9 ps at both grades.
- Each of the 40 memories is clocked through a clock gate of its own,
  enabled only in the cycles in which the memory is read or written (lookup,
  configuration and memory test). The gate is part of the clock tree: it
  hangs on the register tree, and a buffer beside the memory's clock pin
  drives the pin, so each memory's clock lands within 16 ps of the mean
  arrival of the registers that it exchanges data with.
- ``tck`` (at most 125 MHz) is asynchronous to ``clk``, with an insertion
  delay of 57.1 ps at SS.
- ``rst_n`` and ``trst_n`` may change at any time. Each is synchronized
  inside, and each reaches its synchronizer within the bound in the table
  above.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - 420 ps
   * - ``m_axis_*`` outputs and ``m_axis_tready``
     - 375 ps
   * - ``tms``, ``tdi``, ``tdo``
     - 2 ns (25% of ``tck``)
   * - ``scan_*``
     - 25% of the mode's clock

The stream ports' budgets are the same at both grades, so the block's own
share of those paths is 646.7 ps in and 691.7 ps out at the 7500 grade and
517.5 ps and 562.5 ps at the 8533 grade. The budgets count from the mean
clock arrival at the block's registers. Every input pin drives one buffer
and then a flop.

Test
----

- 103 scan chains: 39 of the top on ``scan_in[38:0]`` and ``scan_out[38:0]``,
  then 16 for each partition. Every chain holds 221 to 223 flops, and every
  stage inverts (``make scan-shift`` shifts a pattern through each).
- Shift mode holds ``scan_en`` and ``test_mode`` at 1. ``test_mode`` also
  opens every register clock gate. The memories' own clock gates have their
  test enable tied low and follow the memories' access enables in every
  mode, so a memory is clocked in shift and capture only where the scan flops
  happen to enable it.
- The TAP follows IEEE 1149.1, with ``IDCODE`` 0x0C7A0001. ``MBIST_CTRL``
  starts a March C- run on all 40 memories at once, on ``clk`` in functional
  mode, and ``MBIST_STATUS`` gives ``done``, ``aborted`` and a fail bit for
  each memory. A run leaves every table word at 0, so the tables must be
  written again before use. The interface specification gives the details.

Power
-----

Full load is back-to-back candidates with every bank reading in every cycle
(the testbench's ``workload`` run), quarter load one candidate every 16
cycles, and idle a drained block with its clock stopped. Power is taken at TT
from the gate-level runs of the final netlists with the sign-off parasitics
of both levels, each grade at its own clock, so every power figure belongs to
one grade. Current is taken at 1.25 times the grade's full load and the TT
supply,
shared evenly over the bumps of each rail. The drop is the sign-off
command's static analysis of each level. The 3% budget at 1.25 times full
load is 2.4% at full load, shared as 1.9% for the top and 0.5% for each
partition, so each level's figure at 1.25 times full load is held to 2.375%
at the top and 0.625% in the partition, and their sum to 3%. The top's sign-off run takes less power for the whole block
(its figure ``power_mw``) than 1.25 times full load, so the table scales both
levels' sign-off drops by the ratio of the two, since static drop is linear
in current. The memories' power in the sign-off runs is 3.0 and 1.0 mW a
macro at the 7500 grade and 3.413 and 1.138 mW at the 8533 grade. The 8533
grade draws the most: 10.2 mA a bump at 1.25 times full load, against
9.0 mA at the 7500 grade.

The 7500 grade, at 937.5 MHz:

.. include:: power_figures.rst

The 8533 grade, at 1,066.7 MHz:

.. include:: power_figures_8533.rst

The memories have typical views only, so their power and leakage are
estimates. Their Liberty counts power per clock edge, read or not, so each
memory has a clock gate of its own and is clocked only in a cycle with an
access, and memory power follows the load. Cell leakage at SS and FF is taken
without parasitics, at the full-load activity.

Checking the set
----------------

``make handoff-check`` reads the set where it lies, from an empty folder of
its own (``build/handoff_check``), with the kit alone: the technology LEF, the
cells' LEFs and Liberty, the memories' LEF and Liberty, and the KLayout layer
map. It prints one line a check and then ``HANDOFF-CHECK PASS`` or
``HANDOFF-CHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``manifest``
     - every file is listed with its own hash, and no file is unlisted
   * - ``files``, ``power figures``
     - every file is there and not empty, and every power line reads as
       ``name value unit``
   * - ``timing view pairs``
     - every view has its constraints, and both modes have a view at every
       corner
   * - ``router read``
     - the router reads the technology, the cells, the memories and the
       abstract with no error, and holds ``ctr_top`` as a block
   * - ``abstract size``, ``gds bounding box``
     - ``SIZE`` equals the bounding box of the GDS's only top cell,
       ``ctr_top``
   * - ``abstract pins inside``, ``abstract pins at labels``
     - every signal pin lies inside the outline, has a label of its name on
       its metal inside it, and is covered by the GDS pin shapes there
   * - ``abstract open access``
     - no obstruction overlaps a signal pin on its layer
   * - ``abstract supply``
     - VDD and VSS are on M9 only, and the 16 um pad of each bump reaches an
       M9 shape of its own net
   * - ``abstract antenna``
     - every signal pin has ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``
   * - ``gds labels``
     - every label names a pin whose shape on the label's metal holds it
   * - ``timing <mode>_<corner>``
     - the timer reads the view and its constraints in a fresh session
   * - ``netlists <mode>_<corner>``
     - the timer reads the kit's libraries, both netlists, both levels'
       parasitics and the view's constraints in a fresh session
   * - ``set untouched``
     - no file of the set changed during the check

A timer or router session fails on an error (a file that can't be read or
sourced, a library cell that no library holds), on a warning that an object
matches nothing (ports, pins, instances, nets, clocks, library cells and
pins), on a module linked as a black box, on a name in the parasitics that
the netlists lack, on an exception left without objects, on more than 0.5% of
the drivers without parasitics or any such driver with a load, and on a
non-zero exit, an early stop or a time-out. Other warnings are counted on
the check's line. ``make handoff-faults`` shows the check failing on a copy
of the set with an obstruction over a pin and on one whose constraints source
a missing file.

What is estimated
-----------------

- The memories have typical views only and no layout in the kit: their
  timing at SS and FF is the typical view derated by 10%, their power is that
  view's, and DRC and LVS see them as their LEF.
- The antenna areas of the abstract, as described under Views.
- The sign-off DRC deck runs on 352 of the top's 1,760 windows, as the
  sign-off command draws them.
