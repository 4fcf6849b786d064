Douc-CTR plan
=============

Douc-CTR is the click-through-rate scorer of one auction queue. It takes a
candidate as a tag and 32 hashed categorical feature IDs, looks each ID up in
an embedding table and a linear table, computes a factorization-machine score
and returns a 16-bit sigmoid of it. It runs at the LPDDR5X controller's clock
over eight, in ASAP7. One layout serves two speed grades: 937.5 MHz beside a
7,500 MT/s controller and 1,066.7 MHz beside an 8,533 MT/s one. The block is a top (``ctr_top``) with four
copies of one hardened partition (``ctr_part``). What is seen at the ports is
in the Douc-CTR interface specification. This page gives the structure, the
floorplan, the clocks, the power plan and the test plan, and derives the main
sizes and margins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - own cells (plan)
     - macros
   * - top
     - ``ctr_top``
     - 1
     - 17,000
     - 8 x fakeram7_256x32 (linear weights)
   * - partition
     - ``ctr_part``
     - 4 (``u_part0`` to ``u_part3``)
     - 27,000
     - 8 x fakeram_256x128 (embedding dimensions)

``NUM_BANKS`` in ``ctr_pkg`` sets the number of banks (8, with 512 buckets a
bank). The partition reads it from the package and has no parameters, since a
hardened block is instantiated as it was built.

Units of the top, in data-flow order:

- ``ctr_ingress``: a two-entry skid buffer, so no input pin reaches logic
  before a flop. ``s_axis_tready`` is the skid buffer's ready AND ``awake``.
- ``ctr_parser``: splits packets into candidate beats and configuration
  accesses, checks lengths, kinds and addresses, and holds configuration
  packets until every earlier score has left.
- ``ctr_hash`` (8 copies): H3 hash of each ID with a per-field salt, giving
  bank and row.
- ``ctr_window`` and ``ctr_sched``: two slots of 32 entries. Each cycle, for
  every bank, the oldest pending entry is picked and cleared. The issue
  register broadcasts one lookup per bank and the done tokens to the linear
  path and the four partitions.
- ``ctr_linear``: the eight linear macros, BF16 conversion and a sum per slot.
- ``ctr_egress`` and ``ctr_combine``: the in-order completion FIFO, the sum of
  the four shares, the pairwise scale, linear sum and bias, the sigmoid and the
  output FIFO.
- ``ctr_reset``, ``ctr_idle``, ``ctr_tap``, ``ctr_bist_ctrl`` and one
  ``ctr_mbist`` for the linear macros.

The partition registers every port, keeps a second register stage beside each
macro, reads its eight macros, selects the half-row, squares the eight INT8
entries of each bank beside its macro, and reduces over the banks twice, once
for each slot, since in most busy cycles some banks carry the older candidate
and the rest the younger one. Per-slot accumulators collect the eight
dimension sums ``S_d`` and the sum of squares ``Q``. The done token travels in
step with the data, so a slot's accumulators move into the share pipeline in
the cycle its last data are added. The share ``(sum S_d^2 - Q) / 2`` is exact.

First synthesis and the number of banks
---------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - SLVT
     - macros
   * - ``ctr_part`` (each of 4)
     - 20,952
     - 3,548
     - 258
     - 2.7%
     - 8
   * - ``ctr_top`` (own)
     - 29,314
     - 8,731
     - 655
     - 2.0%
     - 8
   * - block
     - 113,122
     - 22,923
     - 1,687
     -
     - 40

The partition came out 22% under its estimate and the top 72% over it. The
top's estimate left out the window's 64 entries with their stored bank bits
(about 9,800 cells), the egress queues (2,400 flops), the boundary registers
beside the partitions (1,600 flops) and the sigmoid table (1,040 flops). The
top stays under its ceiling of 34,000 cells.

Scan, clock tree and timing repair add about 10% after synthesis, so the
block places at about 125,000 cells with 8 banks. 10 banks would give about
140,000 cells and 50 macros, and 6 banks about 87,000 cells, 30 macros and a
slower rate. We keep ``NUM_BANKS`` at 8, which comes nearest the planned
125,000 cells and gives exactly the planned 40 macros.

Widths
------

- ``S_d`` is a sum of 32 INT8 values, at most 4,096 in magnitude: 13 bits.
- ``Q`` over 8 dimensions and 32 fields is at most 32 x 8 x 128^2 =
  4,194,304: 23 bits.
- The share is ``sum over f < g of e_f . e_g``. Over 496 pairs and 8
  dimensions its magnitude is at most 496 x 8 x 16,384 = 65,011,712, which
  fits 28 signed bits. The sum of four shares fits 30 bits.
- A converted BF16 weight is limited to ``2^24 - 1`` with 16 fraction bits,
  so the sum of 32 weights fits 30 signed bits.
- The logit adds a 30-bit linear sum, a scaled pairwise term of at most 30
  bits and a 32-bit bias, which fits 34 bits.

Pipeline and latency
--------------------

A beat taken at the ingress pins in cycle ``a`` issues its lookups from
``a + 4``: skid buffer, parser, hash register, pending bits, issue register.
The requirement allows 24 cycles from the issue of a candidate's last lookup
to its score on egress.

.. list-table::
   :header-rows: 1

   * - cycle after issue
     - step
   * - 0
     - top issue register drives the broadcast
   * - 1
     - top boundary register beside the partition's pins
   * - 2
     - partition pin register
   * - 3
     - macro-side register, macro read at the end of the cycle
   * - 4 to 7
     - read data register, half select, squares, sums over banks, accumulate
   * - 8 to 11
     - share: squares of ``S_d``, their sum, subtract ``Q``, halve, output
       register
   * - 12 to 13
     - top boundary register, sum of four shares
   * - 14 to 19
     - scale, add linear sum and bias, sigmoid segment and interpolation
   * - 20
     - egress register

The first RTL meets this table with 4 cycles of margin. The measured figure
stands in the README.

Rate
----

A candidate has 32 lookups on 8 banks, so 4 cycles is the floor. With random
IDs the busiest bank of a candidate sets its time, and two slots let the next
candidate use the banks that the older one has finished with. Three
independent window models gave 5.2 to 6.7 cycles per candidate at 8 banks and
6.3 at 6 banks, against the requirement of 7. The testbench's ``random`` run
measures it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - organisation
   * - embedding
     - fakeram_256x128
     - 16.72 x 84, pins on the left edge (M4)
     - 8 per partition, 32
     - two INT8 rows of 8 dimensions a word, 512 rows a bank
   * - linear weights
     - fakeram7_256x32
     - 8.36 x 42
     - 8 at the top
     - two BF16 weights a word

Every macro sits behind ``ctr_sram``, which selects lookup, configuration or
memory test access, and enables the macro only in a cycle in which it is read
or written. The kit's simulation model of these macros ORs a write into the
old word and gives unknown data without an enable, so the project simulates
with its own model, in which a write replaces the word, and masks read data
with a registered read flag. The macros' Liberty is typical only, so every
figure that rests on their timing or power is an estimate, and their paths
carry a 10% derate.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Release 1.0 clocked every macro in every active cycle. The macros' Liberty
charges the clock pin on every edge, read or not, so at quarter load the
memories drew 106.1 mW against 106.0 mW at full load (the power figures of
release 1.0). From release 1.1 each ``ctr_sram`` has a clock gate of its own,
enabled by the same access enable that drives the macro's ``ce_in``
(lookup, configuration or memory test). A macro then sees a clock edge only in
a cycle with an access. This is the only RTL change after the freeze, and the
power figures above are its reason.

The gate's test enable is tied low. In shift, in capture and in the memory
test the gate follows the access enable as in function: the macro holds no
scan flop, and a gate held open in test would only clock the macro with
whatever enable the scan flops happen to hold. The memory test's accesses are
ordinary accesses, so each of its reads and writes gets its edge.

The enable is the OR of three registered enables, so it settles early in the
cycle. The gate's latch closes at the rising edge of its own clock pin, which
layout hangs about one buffer level ahead of the registers' leaves, so at SS
the enable has the period less that lead and a few gate delays. On the
release 1.1 layouts the worst of the 40 enables has 253.7 ps of setup slack
at SS in functional mode, timed flat over both levels (``make
flat-timing``).

The gate is a node of the clock tree, not a cell on the macro pin. The gate
cell may not be resized, and on the 25 fF macro pin alone it would give about
90 to 100 ps of clock slew at TT against the 60 ps limit. Layout therefore
places a BUFx8 beside the macro's clock pin to drive it, puts the gate beside
that buffer, and hangs the gate on the tap of the register tree that brings
the macro pin to the mean arrival of the registers that launch its inputs and
capture its outputs. Where the best tap is early, one or two delay cells
ahead of the gate take up the rest. The budget for each macro is one gate, one
buffer and at most two delay cells, 40 to 120 cells for the block, and a macro
pin within 16 ps of its registers' mean arrival at SS and FF, well inside the
100 ps of global skew.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
     - drives
   * - ``core_clk``
     - ``clk``
     - 1066.7 ps (grade 7500), 937.5 ps (grade 8533)
     - func
     - every flop but the TAP's
   * - ``scan_clk``
     - ``clk``
     - 8 ns
     - shift
     - every scanned flop
   * - ``tck``
     - ``tck``
     - 8 ns
     - func, shift
     - the TAP, asynchronous to both

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(both 1). Timing is signed off at SS, 0.63 V, 100 C for setup and at SS and
FF for hold, with 28 ps of setup and 8 ps of hold uncertainty and 5% OCV.

``clk`` enters at the south edge and runs to the root idle clock gate at the
die centre, whose enable comes straight from a flop beside it. The gate sits
early in the tree, so its enable loses most of the insertion delay. At an
insertion delay of about 300 ps the enable path still has about 600 ps of
slack. An H-tree from the gate feeds the four partition ``clk`` pins, which
sit near the centre so that the top's wires to them match, and the spine's own
tree. The top's registers are delayed to match the partitions' internal
insertion delay. Global skew over every ``core_clk`` flop and macro clock pin
is held to 100 ps.

The spine's tree has two roots behind the gate: one for its clock gates and
one for its directly clocked registers, which would otherwise arrive about
80 ps ahead of the gated ones. The skew-balancing delay goes where it serves
the most registers at once: on the direct registers' own root, then one delay
cell ahead of each clock gate whose registers all arrive early, sized to what
its latest register lacks, and only then on single leaves. A delay at the
root gate would balance nothing, because the gate feeds every branch and the
partitions alike.

The top's registers that capture the partitions' outputs (665 of them, all
clocked straight off the root gate) hang on a third root of their own. It is
delayed only until they arrive at least 10 ps before the partitions'
earliest register at SS, the partition's clock pin plus the least insertion
delay of its timing view. Hold repair pads every end with less than 30 ps
of hold at FF, and the paths out of the partitions started between 10 and
30 ps with the capture registers on the direct root. With the third root
they clear that line, and the paths into the partitions keep the launch of
the balanced tree (record "Partition boundary clock offset and the top's
stream port paths", section Capture branch). ``tck`` gets a small tree of its own from a root buffer
near its pin to the TAP's 60 clock pins, under the same 60 ps clock slew
limit, and ``trst_n`` reaches the TAP's reset flops through a port buffer.

The ungated flops are the idle controller, the reset synchronizer and
stretcher and the synchronizer of the memory test request. Every core flop
resets synchronously, because ASAP7 scan flops have no asynchronous reset. The
reset synchronizer samples ``rst_n`` with two plain flops on the free clock and
stretches the reset to 16 cycles, so a one-cycle pulse reaches the gated logic
and the partitions. The top's logic and the partitions get it through the same
number of register stages and leave reset in the same cycle. The TAP's flops
run on ``tck``, are not scanned, and use the kit's asynchronous set/reset
flop, so ``trst_n`` acts without ``tck``.

Crossings between ``tck`` and the core clock:

- the memory test request, a level, by a two-flop synchronizer on the free
  core clock, so a request wakes an idle block;
- ``done`` back to ``tck`` by a two-flop synchronizer;
- ``aborted`` and the 40 fail bits as a qualified crossing, which the TAP
  samples only while its synchronized ``done`` is high. The fail bits are
  static then. ``aborted`` is too, except that a core reset after a finished
  run sets it from 0 to 1 while ``done`` stays 1. That bit changes alone, and
  the flop that captures it has a whole ``tck`` period to settle before it is
  shifted, so a read gives either the finished run or the reset, and both
  are true.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - reason
   * - ``s_axis_*``
     - 420 ps, inputs and ``s_axis_tready``
     - the feeding DMA sits across the die
   * - ``m_axis_*``
     - 375 ps, outputs and ``m_axis_tready``
     - the ranking unit is adjacent
   * - ``tms``, ``tdi``, ``tdo``, ``scan_*``
     - 25% of their clock
     -
   * - partition ports
     - 60% of the period
     - the partition keeps 40% inside its edge; every port is registered on
       both sides

The stream ports' delays are the DMA's flight across the die and the ranking
unit's input path, which do not shrink with the clock, so they stay in
picoseconds at both grades and the block's own share shrinks. The partition's
split is a share of the period at both grades. The budgets count from the
mean clock arrival at the registers of each level.

.. list-table::
   :header-rows: 1

   * - figure
     - grade 7500
     - grade 8533
   * - core period
     - 1066.7 ps
     - 937.5 ps
   * - block's share of an ingress path (period less 420 ps)
     - 646.7 ps
     - 517.5 ps
   * - block's share of an egress path (period less 375 ps)
     - 691.7 ps
     - 562.5 ps
   * - partition port, outside (60%)
     - 640.0 ps
     - 562.5 ps
   * - partition port, inside (40%)
     - 426.7 ps
     - 375.0 ps
   * - scan ports in functional mode (25% of the core period)
     - 266.7 ps
     - 234.4 ps
   * - bound on ``rst_n`` and on the TAP/core crossings (one core period)
     - 1066.7 ps
     - 937.5 ps
   * - port registers from their level's mean clock arrival (5% of the period)
     - 53.3 ps
     - 46.9 ps

The sign-off command holds port registers to 5% of the period, so a tree that
passes at 1066.7 ps can fail at 937.5 ps. The clock stage therefore aims at
46.9 ps at both grades, and flat timing checks it at SS and FF.

Floorplan
---------

Partition. The first outline comes from 8 macros of 1,404 um^2 and about
4,300 um^2 of cells: 15,540 um^2 at 54% utilization is 28,800 um^2, which at
1.6:1 (long side vertical) is 135 x 216 um. The outline after the first
synthesis is in the README and in the flow's settings. The macros stand in two
rows of four along the outer side (west in the partition's own frame), flush
with the top and bottom edges so that the rows beside them get taps, in facing
pairs so that each pair's pins share a channel that opens toward the logic.
The squares sit at the channel mouths and the reduction and share logic beside
the pin edge. Every pin is on the east edge, in the half nearest the die's
centre line. Signals route on M1 to M6.

Top. The partitions sit 2x2: ``u_part0`` upper left (R0), ``u_part1`` upper
right (MY), ``u_part2`` lower left (MX) and ``u_part3`` lower right (R180), so
all four pin groups face the spine and meet near the die centre. Plain
channels of at most 12 um run between the upper and lower partitions and
between the partitions and the die edge. The spine is the rest of the width,
about 130 um. With 135 x 216 um partitions, 6 um edge channels and a 12 um mid
channel the die is about 415 x 456 um, a height over width of 1.10. The spine
is the top's placement region, with its units spread by data flow: the eight
linear macros as a column on the centre line, ingress and hash at the west
side of the mid channel, window, scheduler, completion and combine at the
centre, egress at the east side, boundary registers beside each partition's
pin group, TAP, reset and memory test control toward the south, scan ports
toward the north. Ingress pins are on the west edge and egress pins on the
east edge, both at the mid channel. Signals route on M1 to M7, and M7 is the
only top layer over the partitions.

Outlines after the first synthesis
----------------------------------

The first synthesis gave the partition 14,362 um^2 of cells and macros. At
54% that needs 26,597 um^2 of core, which at 1.6:1 is a core of 128.088 x
206.28 um (764 rows, 54.4%), and with 1.08 um margins a die of 130.248 x
208.44 um. The row count puts the upper row of macros flush with the core top
on an M4 track, so that mirrored copies keep their M4 pins on the track grid.

The top takes those partitions 2x2 with an 11.88 um mid channel (44 rows), a
spine of 129.38 um and edge channels of about 1.1 um, which gives a die of
392.04 x 430.92 um, a height over width of 1.099. The spine holds the top's
cells at a placement density of 0.20, so that they spread over its length.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um^2)
     - core (um)
   * - ``ctr_part``
     - 130.248 x 208.44
     - 27,149
     - 128.088 x 206.28
   * - ``ctr_top``
     - 392.04 x 430.92
     - 168,938
     - 389.88 x 428.76

Power
-----

The partitions have M1/M2 rails, M5 and M6 straps and supply pins on M6. The
top has the same grid in the spine, M7 straps at a fixed pitch over the whole
die that join the partitions' M6 pins, and M8 and M9 straps. Bumps stand on a
50 um pitch with VDD and VSS in a checkerboard, so each rail's nearest bumps
are 70.7 um apart on the diagonal. The 392.04 x 430.92 um die holds 8 x 9 =
72 bump sites, 36 a rail. The top's drop analysis feeds several points on the M9
straps under each pad, and the partition's feeds the points where the top's
M7 straps cross its M6 pins, so the drop along M6 between them is counted in
the partition.

The requirement allows 3% static drop per rail at 1.25 times full-load
power. Static drop is linear in current, so that is 2.4% at full load. We
give 1.9% to the top (bumps to the partition pins and the spine's cells) and
0.5% to the partition (M6 crossings to its cells and macros). Full load is the
testbench's ``workload`` run, in which every bank reads in every cycle, so at
937.5 MHz the macros alone draw 32 x 3.0 + 8 x 1.0 = 104 mW. Memory power
scales with the clock, to 3.413 mW a wide macro and 1.138 mW a narrow one at
1,066.7 MHz (118.3 mW in all), and each grade's drop is judged at 1.25 times
its own full load.

The scaled shares are 2.375% for the top and 0.625% for the partition, and
the project's power figures hold each level's drop at 1.25 times full load
to its share and the two together to 3%. In the partition the rows stop
0.54 um short of the memories and at the core's west edge, so their ends are
fed from one side only. A point midway between two M5 straps is fed over
2.7 um of rail from each side, about as well as over 1.35 um from one side.
Every row end more than 1.5 um from a strap of either net therefore gets a
strap pair of its own, 0.2 um inside the end. Without these pairs the rows
between banks 2 and 3 ended 3.3 um past the last strap, and the clock
buffers that release 1.3 placed there raised the partition's drop from
0.27% to 0.43%.

Gating and power targets
------------------------

Every pipeline and accumulator register bank loads only under its stage's
valid, and synthesis infers a clock gate for each bank. The root gate stops
the whole block when it is idle. At least 95% of the flops must sit behind a
clock gate, idle standard-cell power must be at most 15% of full load and
quarter-load power at most 40%. Quarter load is one candidate every 16 cycles
(``quarter``), idle is a drained block with its clock stopped (``idle``).
No macro is enabled in an idle cycle, and a bank only when it is read. SLVT is
used only where a path needs it, at most 25% of instances. The ratios hold at
each grade's own clock. At the 7500 grade, standard-cell power at full load
must also stay below release 1.0's 77.76 mW, so that the faster grade is
bought with structure and targeted Vt rather than with upsizing.

Speed grades
------------

Each grade's core period is one line of ``designs/grades.mk`` (1.0667 ns and
0.9375 ns), and every figure that stands for one core period is derived
from it. ``scripts/grades.py`` writes each grade's mode constraints, which
set the period and the mode and then read the level's shared constraints,
and each grade's design description; ``make grades-check`` fails when one of
them is stale. Make passes the grade's period to the testbench, the
gate-level power runs, flat timing and the reset check (``GRADE=7500`` or
``8533``; the default is the layout grade). The sign-off configurations
``ctr_part`` and ``ctr_top`` are the 7500 grade and ``ctr_part_8533`` and
``ctr_top_8533`` the 8533 grade. They share everything but the limits, the
design description and the mode constraints, and the top of each grade reads
the partition's sign-off run of the same grade.

One layout of each level serves both grades. It is synthesized and closed at
937.5 ps, the faster grade, and signed off at both. The closure went in this
order, each step judged at the clock stage or at sign-off timing on the paths
that it targets (runs/2026-12-22-8533-closure.rst):

- Adders. Synthesis sizes each sum's adder tree and carry network by the
  time that it finds, and at release 1.1's period it built the partition's
  sums of eight squares with a ripple end. Aimed at 90% of the 8533 period,
  it builds them for speed, with majority-cell carries, and the partition
  meets 937.5 ps with room. No setting selects a parallel-prefix end, and
  synthesis did not choose one.
- SLVT. Synthesis and the layout's setup repair choose SLVT cell by cell on
  the paths that miss, and no unit is mapped to SLVT as a whole.
- Register stage. Not needed: no timing report shows a path whose logic
  depth cannot close, so the RTL and its latency stay as in release 1.1.
- Layout. The partition's ECO repairs the scan inputs' hold against input
  delays 20 ps earlier than the flow's reference register gives, since
  sign-off's reference arrived that much earlier. At the top the router adds
  no buffers against crosstalk, which no sign-off check reads, and the
  clock and ECO stages remove buffers that drive nothing. The clock stage of
  each level stops if a register on a port path lies more than 46.9 ps from
  the level's mean arrival. The scan restitch keeps the logic that timing
  repair hung on a scan output's port path on the net that it read.

Tapeout base layers
-------------------

Release 1.3 changes the base layers only: crosstalk is analysed and repaired,
the nets that must not glitch get a wider spacing, spare cells stand ready
for metal-only changes, and two margins that sat at their limits are
mended. Function, RTL, ports, outlines and grades are as in release 1.2.

Crosstalk
~~~~~~~~~

The sign-off command reads no crosstalk, so ``make crosstalk GRADE=...``
times each level's final layout on the extraction of the grade's sign-off
run with the router's crosstalk-aware timing: setup at SS and hold at FF,
in ``func`` and ``shift``. Each session times the layout twice, with the
coupling factor at 1 and at 2, and every other factor of the router's aim
fixed and neutral (share 1, early 1, stacks 0, ports 0, pins 0, cover 1,
CRPR same_transition), so that the run without coupling equals sign-off's
tables and the difference is the crosstalk delta. The target is no negative
slack with coupling.

Two parts of the analysis keep that equality at the ports and the
partitions:

- Output delays count from the reference register's arrival on the tables,
  the late one for ``-max`` and the early one for ``-min``, as sign-off
  takes them. The router would time the reference as a capturing clock,
  which read output paths up to 28 ps worse than sign-off in the partition
  and 55 ps at the top. Input delays keep their reference register, which
  both time alike.
- The partition writes a slow and a fast timing view under the router's
  coupling model, for this analysis alone. The top times the partitions
  through their table views without coupling and through these coupled
  views with it, so its verdict holds the partitions' own crosstalk. In
  ``func`` the partitions' scan inputs count as scan data ends, since they
  reach only SI pins.

The run record "Crosstalk port references and coupled partition views"
gives the trials. In ``func`` the scan data pins (SI) and scan outputs are
listed apart, since scan_en holds every scan flop on D there and no one
reads the scan outputs; ``shift`` times the same pins with the chains
running.

The analysis leaves out:

- Anything inside the memories, whose models are typical-only.
- The coupling between the levels, which each level sees only as an
  abstract. The top routes no signal on M7 over the partitions, so the M7
  to M6 coupling is nil; at the partitions' pin edge, wires of the two
  levels run side by side for up to 30 um, which adds at most about 9 ps to
  a top net (runs/2026-12-23-crosstalk-start.rst). Unseen capacitance can
  only slow an edge, so it cannot worsen hold.
- Glitches on nets without a timing window, which no window-based analysis
  sees. Those nets are protected instead (below).

Every layout stage from placement on times with coupling, so setup repair
sizes drivers and adds repeaters where crosstalk breaks a path. Hold is
repaired on the tables up to the routed database, and then with coupling by
the ECO stage (Signal integrity closure, below). The router's own cures
against crosstalk stay off at both levels.

Nets that must not glitch
~~~~~~~~~~~~~~~~~~~~~~~~~

These nets are routed at twice the spacing by a non-default rule, assigned
before global routing and again before each detailed route:

- resets: ``rst_n`` and ``trst_n`` with their buffer trees, and the outputs of
  the reset stages (the partition's ``reset_n``, the top's ``rst_n_core``,
  ``rst_n_part`` and ``reset_active``) with theirs;
- ``scan_en`` and ``test_mode`` with their buffer trees;
- the enables and test enables of every clock gate;
- the memories' chip enable, write enable and address;
- every clock net (the tree's own rule, double spacing, is kept where it is
  wider);
- every net between the TAP's ``tck`` domain and the core clock: the run
  strobe, ``done`` and the status bits, and the reset pin into its
  synchronizer.

The top's clock trunk, from the clock pin through the root gate and the
H-tree to the four partitions' clock pins, takes twice the width and twice
the spacing. The first flop of each synchronizer (``u_run_sync.stage1``,
``u_tap.done_meta``, ``u_reset.pin_meta``) is placed beside its launching
register, or beside the reset pin, and fixed there; the top's placement stage
stops if one lies more than 5 um away.

Spare cells
~~~~~~~~~~~

Each level holds groups of 21 LVT spare cells: three inverters, three NAND2,
three NOR2, two AOI22, two OAI22, two XOR2, two buffers, two scan flops, one
flop with asynchronous set and reset, and one clock gate, with a tie-low and
a tie-high cell. Every input is tied and every output is open; the flops'
and the gate's clock pins are tied low, so they are in no clock tree and no
scan chain. The groups are inserted after the chains are stitched, placed
on a grid over the rows and kept from resizing and removal.

The grid follows from the rule that every register lies within 50 um of a
group. On a grid of pitch px by py, no point is further than half the
diagonal from a grid point, so px and py are chosen with half the diagonal
near 40 um, which leaves room for points that move off a macro:

.. list-table::
   :header-rows: 1

   * - level
     - rows (um)
     - grid
     - pitch (um)
     - half diagonal
     - groups
     - cells
   * - ``ctr_part``
     - 128.1 x 206.3
     - 3 x 3
     - 42.7 x 68.8
     - 40.5 um
     - 9
     - 207
   * - ``ctr_top`` (spine)
     - 129.4 x 428.8
     - 3 x 8
     - 43.1 x 53.6
     - 34.4 um
     - 24
     - 552

The partition's middle line stands in the band between the memory rows,
where the squares and bank sums sit, and its east column in the reduction,
share and boundary region. The whole block holds 1,380 spare cells, 1% of
its placed cells. The floorplan check measures every register's distance
to the nearest group and fails above 50 um.

Margins
~~~~~~~

- Memory clock pins. The clock stage hangs each memory's clock gate on the
  tree tap whose arrival brings the memory within 16 ps of its partner
  registers' mean, judged at SS and FF, and hangs a memory again when a
  later gate moved it.
- Port budgets. The route and ECO stages read the constraints again once
  the wires exist, so that the port budgets count from the same reference
  register as sign-off. Read before any wire, the partition's reference lay
  21 ps from the routed mean, which padded its egress ports with 207 hold
  buffers in release 1.2.

Signal integrity closure
------------------------

Release 1.4 closes hold and setup with crosstalk in the base layers, at both
levels and grades, with function, RTL, ports, outlines, grades and spare
groups as in release 1.3.

Failing ends
~~~~~~~~~~~~

On the release 1.3 layouts, with coupling, hold at FF failed at 859 ends of
the partition and 1,182 of the top in shift mode. In the partition 844 were
memory input pins (780 of them write data) and the rest scan data and five
registers. At the top 239 were the linear memories' pins, 394 input port
paths into the ingress registers, 59 output ports and 490 other registers
and scan data pins, among them the boundary registers that capture the
partitions' outputs.

Memory input pins
~~~~~~~~~~~~~~~~~

The memory model asks 50 ps of hold at every slew. The write data of each
bit leaves one register and reaches the eight memories over two legs of
about 150 um, each driven by one inverter into four 5 fF pins, with a slew
of about 160 ps at the pins. The router's early edge goes by the net's
share of wire, the input slew and the gate, so the memory pins lose 81 ps
of hold at the median and up to 226 ps. The coupled capacitance itself
hardly counts: double spacing on every net into a write data pin halved the
coupled capacitance of the worst leg and changed the delta by a few ps, and
so did double width and spacing. A buffer for each facing pair of columns
and bit (449 cells) lowered the median delta by 18 ps, but with the hold
buffers that the tables then asked for it cost more cells than the repair it
saved.

The cure is a delay cell ahead of each failing path's first branch, placed
by the ECO stage. There the edge is sharp and the wire short, so the
coupling model takes little off the cell's own delay, and one cell serves
every memory behind the branch. It closes every memory input pin of the
partition with 311 cells. No register copy is made (its scan cost stands in
the review), and no multicycle hold is set on the write data, since a
configuration packet writes one word a beat on consecutive edges. The trial
record "Memory input pins and the crosstalk hold ECO" gives the runs.

ECO stage
~~~~~~~~~

Each level's ECO stage starts from its routed database and the flow's
extraction of it, with both corners loaded:

- Limits and setup are repaired with coupling.
- Delay cells are placed for hold at FF with coupling at zero margin, since
  the coupling model already hastens every early edge, and for hold on the
  tables at the flow's margin (6 ps in the partition and 2 ps at the top).
  Each delay goes ahead of the failing path's first branch where the
  branch's setup slack with coupling at SS can take the cell, else ahead of
  the stage that drives the failing end, else beside the end. Every cell is
  timed as it stands and kept only if that setup holds and its input slew
  stays 30 ps under the kit's 320 ps limit. A scan data end takes its delay
  beside the SI pin, held to the functional setup on the tables, since the
  analysis with coupling judges it in shift mode.
- Only the new cells move. The touched nets are routed incrementally and
  the fill comes back; nets that the router leaves with markers lose their
  wires and are routed again, twice. Where markers still stand, the delay
  cells within 2 um of them (else within 6 um) come out, the pins that they
  served take no delay in later rounds, and the nets are routed again; a
  marker left after that stops the stage. The second release run had
  stopped at the top's extraction on eight nets that a third round had left
  with markers in the strip behind the stream input ports.
- The layout is extracted again, and up to four more rounds close what the
  new wires left. Each first takes out the delay cells whose paths the new
  wires made miss setup, and any new cell that found no row site beside its
  pins.

The stage names its cells ``eco_hold`` and ``eco_cell`` and uses no spare
cell. It reads the output budgets as sign-off times them (Crosstalk,
above). The top's stage times the partitions through their coupled views
for every check with coupling and through their table views on the tables,
and runs on the partition's final views. ``cell-counts`` runs after each
level's stage.

Partition boundary and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers that capture the partitions' outputs hang on a root of
their own (Clocks and resets), which removes the boundary's hold buffers. The
stream input registers that lie more than 60 um from their port's entry
are pulled to 60 um from it, so that the wire between port and register is
short. Placed at the entry itself, which mended the setup with coupling of
``s_axis_tuser`` before the ECO, 400 registers and their hold cells filled a
20 x 40 um strip that the router could not route. Within 60 um the strip
routes, but it has no room left for all of the ECO's delays, and those that
fit slow the same paths' setup with coupling, so hold and setup with
coupling on these input paths stay open at the top. The egress
bus was tried at a wider pin pitch and triple spacing; its coupling halved
and its hold with coupling did not move, for the reason above, so the pins
stay as in release 1.3 and the ECO pads what fails. The record "Partition
boundary clock offset and the top's stream port paths" gives the offsets
and trials.

Budgets
~~~~~~~

The hold-buffer ceilings of releases 1.2 and 1.3 were guards against
regression set before crosstalk was analysed, and are retired. Placed cells
stay at most 145,000 in the whole block, spares included, 2,936 over release
1.3. The partition's ECO takes 317 cells, 1,268 in four copies, which leaves
1,668 for the top. The capture root freed the top's boundary hold buffers
first, but pulling the stream input registers to their ports took 377 more
hold buffers before the ECO, and the top's ECO takes about 1,320 cells, so
the count misses by about ten cells and stands in the pending list. The
first cells to recover are the repair buffers on paths with setup slack to
spare and the port buffers, by the classes of ``make buffer-classes``.

SLVT
~~~~

The SLVT census (``make vt-census``, record "SLVT census") finds 14,496 of
release 1.3's 14,778 extra SLVT cells in the repairs that time with
coupling, spread evenly over the partition and somewhat denser beside the
top's macros. They stay: SLVT is 16.9% of instances against the 25% limit,
and a recovery pass with power recovery in the partition's ECO resized only
168 cells, since the setup slack with coupling leaves little to give.

Test
----

Every ``core_clk`` flop is scanned: mux-D scan flops are swapped in after the
floorplan, so that placed timing counts them, and stitched by location after
global placement. Once the clock tree stands, the chains are stitched again
along its leaves, so that neighbours in a chain share a leaf and shift paths
need no hold buffers between leaves that arrive apart. A chain holds at most 300 flops, and all chains of both
levels lie within 10% of one length. The partition's 16 chains go to top ports
unchanged. The top has 39 of its own, a number set by its flop count (about
8,700 flops at the first synthesis, 222 a chain as in the partition). ASAP7's
scan flop has only an inverted output, so the chains invert, and the shift
simulation expects it.
The TAP's flops on ``tck`` are not scanned, because they control test and are
exercised by the memory test runs.

Five March C- engines, one in each partition for its eight macros and one at
the top for the linear macros, run all 40 macros at once and report done and
one fail bit a macro through the TAP. The macros are single-port, so a memory
test request is handled like a configuration packet: it waits for the packet
in progress to end and for the scores in flight to drain.

The testbench is written from the interface specification, independently of
the RTL. It compares every score, read-back and error beat with the reference
model in ``model/``. Its runs are listed in the README with their results.
