Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. Each finding below was shown on a
concrete case, and the plan and the interface specification were changed
before the RTL was written. The last column names the testbench run or the
flow check that covers the case. Runs are ``+test=NAME`` runs of the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered ``s_axis_tready`` behind the stopped root gate stays
       high, so a header beat offered while the clock is stopped is taken on
       the pins but captured by no flop, and the next beat is parsed as a
       header.
     - serious
     - ``s_axis_tready`` is the skid buffer's ready AND ``awake``, an
       ungated flop. The gate closes in two steps and the close is cancelled
       if a beat was taken in between. ``awake`` rises one cycle after the
       gate opens.
     - ``idle``: ``tvalid`` rises in each cycle from one before to two after
       the close and in the first cycle after it, every score checked
   * - R2
     - In most busy cycles some banks carry one slot and the rest the other.
       A single reduction per cycle mixes two candidates' sums.
     - serious
     - Two reductions in each partition, one per slot, each masked by the
       banks' ``slot`` bits.
     - ``random``, every score compared with the model
   * - R3
     - An older candidate with many IDs on one bank finishes after a younger
       one, and two candidates can finish in one cycle. One share output
       loses a share and scores leave out of order.
     - serious
     - In-order retirement, one done token a cycle in candidate order. A
       slot is refilled only after its own token.
     - ``window`` (both slots in one cycle, younger first), ``random``
   * - R4
     - A slot is reused within a few cycles, before the previous candidate's
       shares reach the top, so anything held per slot at the top is
       overwritten.
     - moderate
     - In-order completion FIFO at the top (tag at the token, then the
       linear sum, then the shares). The partition moves a slot's
       accumulators into the share pipeline in the cycle its last data adds.
     - ``random``, ``workload``
   * - R5
     - With a synchronous TAP reset, a board that holds ``tck`` still leaves
       the memory test request at its power-up value, and the test may start
       by itself and overwrite the tables.
     - serious
     - TAP flops are not scanned and use the kit's asynchronous set/reset
       flop. ``trst_n`` asserts without ``tck`` and releases through two
       ``tck`` flops.
     - ``reset_tap`` with ``tck`` stopped, gate-level runs from all ones
   * - R6
     - A memory test during traffic collides with lookups on the
       single-port macros, and an aborted test leaves half-zeroed tables in
       use.
     - serious
     - A memory test request drains the pipeline like a configuration
       packet. After any run ``tables_valid`` is 0 and candidates get error
       beats until it is written again.
     - ``bist``
   * - R7
     - Fail bits and ``done`` synchronized one by one can resolve a cycle
       apart, so the TAP reads done with no fail: a false pass.
     - moderate
     - Only the request and ``done`` are synchronized. Fail and abort bits
       are a qualified crossing, sampled while ``done`` is high. A core reset
       after a finished run sets ``aborted`` alone, one bit with a ``tck``
       period to settle before it is shifted.
     - sign-off crossings check, ``bist``
   * - R8
     - A one-cycle core reset while idle reaches no gated flop, and in
       traffic the partitions leave reset two cycles after the top.
     - moderate
     - The synchronized reset is stretched to 16 cycles and reaches the top
       and the partitions through equal register stages. ``s_axis_tready``
       rises only after the partitions leave reset.
     - ``reset_core`` (pulses of 1 and 2 cycles, idle and in traffic, a beat
       in the first cycle after)
   * - R9
     - A configuration write cut short by ``tlast`` has already committed
       its first words, so it cannot be dropped.
     - moderate
     - Writes commit word by word, and the error beat gives the words
       written.
     - ``malformed`` (read-back after the cut write)
   * - R10
     - A separate header beat limits lookups to 6.4 a cycle, so full load
       never reads every bank in every cycle.
     - moderate
     - Kind and tag travel on ``s_axis_tuser`` with the first beat, so a
       candidate is four beats.
     - ``workload`` asserts a beat every cycle and a score every 4 cycles in
       its power window
   * - R11
     - VDD and VSS bumps each on a 50 um grid need twice the bumps that a
       50 um pitch allows.
     - serious
     - One 50 um bump array, VDD and VSS in a checkerboard, with several
       source points under each pad.
     - top ``ir`` check with those sources
   * - R12
     - The partition's drop run feeds its whole M6 straps ideally and the
       top's stops at the partition pins, so the drop along M6 between the
       top's M7 vias is counted by neither.
     - moderate
     - Fixed M7 pitch. The partition's sources are the M7/M6 crossings. The
       limit is split 1.9% top and 0.5% partition.
     - partition and top ``ir`` checks
   * - R13
     - A near-square die with a wide spine leaves cell-free gaps far wider
       than the 12 um channel rule.
     - minor
     - Aspect ratio 1.0 to 1.1, spine of about 130 um used as the top's
       placement region by data flow.
     - floorplan check script, layout picture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A candidate that ends early has already issued its lookups into a
       slot's accumulators. Releasing the slot without a token corrupts the
       next candidate, and sending one gives both a score and an error.
     - serious
     - Every candidate that took a slot retires with a normal done token.
       The completion FIFO carries its error code, and one error beat
       replaces the score in candidate order.
     - ``malformed`` (short, long and five-beat candidates between good
       ones)
   * - S2
     - A TAP reset during a memory test has no path to stop the engines, and
       mode bits change under the running engines.
     - serious
     - The run request is a level that ``trst_n`` clears. Its synchronized
       fall aborts all five engines. There are no mode bits.
     - ``bist`` (TAP reset in mid-run with ``tck`` stopped)
   * - S3
     - After a core reset in mid-packet the rest of a table write is parsed
       as a new packet, and its data are taken as a header.
     - serious
     - Kind 0 is reserved for beats after the first. After reset the parser
       drops kind-0 beats until a first beat arrives and counts them.
     - ``reset_core`` (reset in mid-write, the source continues the cut
       packet)
   * - S4
     - A memory test request in mid-candidate holds ingress while the slot
       waits for its missing beats, so nothing drains and the block hangs.
     - serious
     - The hold applies at a packet boundary. The packet in progress is
       taken up to ``tlast`` first.
     - ``bist`` (request after two of four beats)
   * - S5
     - A core reset during a memory test leaves half-written tables, and the
       plan gave no reset value for ``tables_valid``.
     - moderate
     - Every core reset clears ``tables_valid``. A core reset ends the run,
       and the TAP reads it as aborted.
     - ``bist`` (core reset in mid-run)

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (memory clock gates, and hold, repair and delay
buffers cut at their cause) was reviewed before the changes were made. Its
four cases are below. Sign-off runs are the whole runs of release 1.1 at each
level.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A memory's clock gate hung on the macro pin drives the 25 fF pin alone.
       Layout may not resize the gate, so clock slew at TT comes to about 90
       to 100 ps against the 60 ps limit, and the gate adds about 80 ps to
       memories that already arrive late.
     - serious
     - The gate is a node of the tree: a buffer beside the macro pin drives
       the pin, and the gate hangs on the tap of the register tree that
       lands the pin at the mean arrival of the registers that the memory
       exchanges data with, with a delay cell ahead of it for what an early
       tap leaves.
     - sign-off ``clocks`` (clock-pin slew) and ``slack`` at both levels;
       the layout log's ``memory clock`` lines
   * - P2
     - A skew-balancing delay at the root gate balances nothing: the root
       gate feeds every gated subtree and the partitions as well as the
       directly clocked registers, which the spine leaves about 80 ps ahead.
     - serious
     - The directly clocked registers get a root buffer of their own, and the
       delay goes there. A clock gate whose registers are all early gets one
       delay cell ahead of its clock pin. Leaf delays are kept for what
       remains.
     - ``flat-timing`` (global skew at SS and FF over both levels) and the
       clock stage's own skew check
   * - P3
     - The ECO stage repairs hold with a 15 ps margin on every endpoint, scan
       inputs included, and adds thousands of buffers for 193 endpoints below
       that margin.
     - moderate
     - The margin is the measured difference between the flow's and
       sign-off's worst hold slack on release 1.0: 2 ps at the top and 6 ps
       in the partition.
     - sign-off ``slack`` (hold at SS and FF) at both levels
   * - P4
     - With a gate at every memory, the locked testbench's idle check, which
       counts memory clock edges while asleep, no longer sees the root gate
       held open, and its other checks count enables, not edges.
     - serious
     - New checks count each memory's clock edges against its accesses in
       every window, and the root gate's output edges while asleep.
     - ``make clock-checks``, ``clock-checks-faults`` (each check seen
       failing on a gate held open) and ``clock-mutants`` (root gate stuck
       open killed)

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (the 8533 speed grade, one layout closed at
937.5 ps and signed off at both grades) was reviewed before the changes were
made. Its four findings are below. Nothing in them eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The sign-off command holds the registers on port paths within 5% of
       the period of their level's mean clock arrival: 53.3 ps at 1066.7 ps
       but 46.9 ps at 937.5 ps. A tree that passes at the 7500 grade can fail
       at the 8533 grade while global skew stays far inside 100 ps.
     - medium
     - 46.9 ps is the clock stage's limit for port registers at both levels
       and both grades. The clock stage stops when a port register lies
       further from its level's mean arrival, late at SS or early at FF.
     - sign-off ``clocks`` of ``ctr_part_8533`` and ``ctr_top_8533``; the
       clock stage's ``port registers`` lines; ``flat-timing`` at SS and FF
       at both grades
   * - R19
     - "Hold buffers, clock tree and skew should not change" cannot tell a
       normal change from a regression: every new netlist gets a new
       placement, tree and chain order.
     - medium
     - Budgets instead: at most 1,213 hold buffers a partition, 5,000 at the
       top and 6,413 in the whole block; each memory's clock pin within 20 ps
       of its partner registers' mean arrival; global skew at most 100 ps;
       at most 145,000 placed cells in the whole block.
     - ``cell-counts``, ``buffer-classes``, ``flat-timing`` (memory clock
       pins, skew)
   * - R20
     - Figures written as numbers miss the period change: the top's reset
       and TAP/core crossing bounds were written as 1066.7 ps, and the flow
       targets, bench period and design descriptions held 1.0667.
     - low
     - Each grade's core period is one line of ``designs/grades.mk``. The
       grade's mode constraints and design descriptions are generated from
       it by ``scripts/grades.py``, the shared constraints take the bounds
       from it, and make passes it to the bench, the power runs, flat timing
       and the reset check. ``make grades-check`` fails on a stale file.
     - ``grades-check`` in CI; the 8533 grade's constraint values in the
       release record; ``max_delays_ns`` in the sign-off figures
   * - R21
     - The plan allowed 5% over release 1.1's 74.83 mW at the 7500 grade
       (78.57 mW), but the standing target is below release 1.0's 77.76 mW.
     - low
     - The power targets at the 7500 grade fail at 77.76 mW and above.
     - ``targets`` at the 7500 grade (``power.txt``)

Review of the release 1.3 plan
------------------------------

The plan for the tapeout base layers (crosstalk, nets that must not glitch,
spare cells and the two margins at their limits) was reviewed in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The TAP's memory test start strobe into the core synchronizer is
       static in functional mode. The clocks are asynchronous, so neither
       sign-off timing nor a window-based crosstalk analysis sees the net,
       and it was not on the list of nets that must not glitch. A coupled
       glitch that the synchronizer samples becomes a clean start: the
       block drains, the March engines overwrite all 40 macros,
       ``tables_valid`` clears and every candidate gets an error beat. A
       false ``done`` toward the TAP lets fail bits be read before they are
       final.
     - high
     - Every crossing net (TAP to core, core to TAP, ``rst_n`` into its
       synchronizer) is routed at double spacing, and the first flop of each
       synchronizer is placed and fixed beside its launching register, so
       the untimed wire is a few microns long.
     - the crosstalk report's crossing table (length, layers, rule,
       neighbours, distance); the top's placement stage, which stops when a
       synchronizer lies more than 5 um from its launching register
   * - R23
     - With spares only in the reduction, share and boundary region, the
       band between the macro rows, where the squares and bank sums sit at
       the channel mouths, lies 55 to 80 um from a group, so four of the
       eight banks' square stages (the worst paths of release 1.2, the
       likeliest place for a change) break the 50 um rule.
     - medium
     - The grid covers all standard-cell area, the band between the macro
       rows included; the floorplan check measures each register's
       distance to its nearest group.
     - the spare-distance check of ``check-floorplan`` and ``ci-place``,
       seen failing with one group removed (runs/2026-12-23-spares.rst)
   * - R24
     - Groups of scan flops alone have no flop with an asynchronous reset.
       A metal change that adds a TAP control bit needs a flop that clears
       on ``trst_n`` with ``tck`` stopped; a scan flop keeps its old value
       through that reset, so the change would need new base masks.
     - low
     - One flop with asynchronous set and reset in every group.
     - the spare cell list in the integration notes
   * - R25
     - The hold-buffer ceilings (1,213 a partition, 5,000 at the top) sum to
       9,852, above the whole block's 6,413, and each level's sign-off sees
       only its own cells; the plan named no check of the total.
     - low
     - The whole-block count binds; the cell-count check fails above any of
       the three figures.
     - ``cell-counts``, seen failing with a lowered ceiling
       (runs/2026-12-23-spares.rst)

Review of the release 1.4 plan
------------------------------

The plan for the signal integrity closure of the base layers (hold and
setup with crosstalk at both levels, the memories' input pins, the ECO stage
with coupling, the boundary clock and the partition's drop) was reviewed in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - The placed-cell ceiling cannot hold the hold closure as planned: 2,936
       cells of room over release 1.3, while one delay cell per failing end
       is 4 x 898 + 1,209 = 4,801, a last stage per macro column and bit is
       512 cells a partition, and the release 1.3 flows that closed hold
       with coupling took 5,388 to 14,220 more cells in the partitions
       alone. A hold margin on top of the coupling model pads ends that
       already pass.
     - high
     - Cures that add no cells are tried first, and each cure is sized on a
       detailed-routed partition trial. The ECO puts one delay ahead of a
       failing path's first branch, which serves every end behind it, at
       zero hold margin under the coupling model. The room is shared out
       between the levels in the plan, and ``cell-counts`` runs after each
       level's ECO stage. Hold with coupling comes first; a placed-cell miss
       after it goes into the pending list with its cause.
     - the trial record "Memory input pins and the crosstalk hold ECO";
       ``cell-counts-part`` and ``cell-counts-top`` after each ECO stage,
       ``cell-counts`` in ``make signoff``, seen failing with a lowered
       ceiling
   * - R27
     - Holding the write data steady across write edges with a multicycle
       hold cannot be proven: a configuration packet writes one word a beat
       on consecutive edges, so the data of one write changes at the edge of
       the write before it, and one write every second cycle would drop
       ``s_axis_tready`` on alternate beats. In shift mode the enable,
       write-enable and data flops shift on every edge, so the exception
       would be false there too.
     - medium
     - No multicycle path is set on the memories' inputs. Their hold is
       closed by the ECO's delay cells.
     - ``crosstalk``, memory pins at FF in both modes
   * - R28
     - A register copy of the 128-bit write data per macro column (512
       flops a partition) lengthens the partition's 16 chains from 222 to
       254 flops, above 1.1 times the shortest (244), and copies made by the
       layout tool after the restitch sit on no chain.
     - medium
     - Copies only in the RTL, so that scan insertion stitches them, at most
       about 340 flops a partition. None was needed: the ECO closes the
       memory pins with 311 delay cells a partition, and the RTL is
       unchanged.
     - ``check-floorplan`` chain rules, ``scan-shift`` through every chain
   * - R29
     - Neither level sees the partition's side of a boundary path with
       coupling: the top reads the partition's timing views, written on the
       tables, and the partition times its outputs against a zero minimum
       delay alone. Once the top's capture clock moves to remove the
       boundary pads, a partition output wire of about 25 um can lose 15 to
       20 ps of hold that no check sees.
     - medium
     - The partition also writes a slow and a fast view under the coupling
       model. The top's crosstalk sessions and its ECO stage time the
       partitions through them with coupling, and through the table views
       without it. The top's clock stage moves only the capturing
       registers' branch.
     - ``crosstalk`` at the top on the coupled views; the boundary's hold
       buffers before and after in the record "Partition boundary clock
       offset and the top's stream port paths"
