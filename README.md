# Douc-CTR

![Routed top: the spine and four partitions, M1 to M7 without the supply layers](doc/ctr_top_routed.png)

Douc-CTR is the click-through-rate scorer of one auction queue of an ad-auction
inference chip. It takes a candidate as a tag and 32 hashed categorical feature
IDs on a 256-bit AXI4-Stream, looks each ID up in an embedding table (INT8, 32
dimensions) and a linear table (BF16), computes a factorization-machine score,
and returns the tag and a 16-bit sigmoid score on a 64-bit AXI4-Stream. It is
built in ASAP7 as a top (`ctr_top`) with four copies of one hardened
partition (`ctr_part`), 134,567 placed cells and 40 SRAM macros.

The block is built for two speed grades from one layout of each level: the
7500 grade at 937.5 MHz (1,066.7 ps) and the 8533 grade at 1,066.7 MHz
(937.5 ps). The layouts are closed at the faster grade and signed off at
both. The sign-off configurations are `ctr_part` and `ctr_top` for the 7500
grade and `ctr_part_8533` and `ctr_top_8533` for the 8533 grade.

**Status: release 1.2, both levels signed off at both grades.** `ctr_part`,
`ctr_top`, `ctr_part_8533` and `ctr_top_8533` each give `SIGNOFF PASS` in a
whole run of the sign-off command with `--record`, from a clean checkout of
the release commit. The project's own checks pass at both grades on the same
layouts, and the hand-off set passes its check. `signoff/pending` is empty.

## Targets and results

The sign-off rows come from one `make signoff` in a fresh clone of the
release commit `d8344dc`, with an empty home folder, an empty build folder
and `SIGNOFF_RECORD=1` (runs/2026-12-22-release-1.2.rst). Its figures equal
those of the main work tree's sign-off runs of the same layouts
(`runs/signoff.csv`). The other rows come from the main work tree's steps
after its sign-off runs, on the same layouts and the 8533 grade's sign-off
extraction, which is the same at both grades; the release run repeated
every one of them (see its record). The last column names the step. The rate and latency rows come from the
testbench on the RTL, which is the same at both grades. Power rests on the
memories' typical-only views, so it is an estimate. The drop rows give each
level's sign-off figure and the same scaled to 1.25 times the grade's full
load (doc/integration.rst).

### Grade 8533, 1,066.7 MHz

| target | limit | measured | from |
|---|---|---|---|
| `ctr_part_8533` sign-off | SIGNOFF PASS, with `--record` | PASS, 28 checks | `signoff-part-8533` |
| `ctr_part_8533` setup at SS, hold at FF | not negative | +49.9 ps, +4.9 ps | same |
| `ctr_part_8533` static drop | 0.5% | 0.27% at sign-off, 0.38% at 1.25 times full load | same, `targets` |
| `ctr_top_8533` sign-off | SIGNOFF PASS, with `--record` | PASS, 30 checks | `signoff-top-8533` |
| `ctr_top_8533` setup at SS, hold at FF | not negative | +76.0 ps, +10.4 ps | same |
| `ctr_top_8533` static drop at the bumps | 1.9% | 1.03% at sign-off, 1.47% at 1.25 times full load | same, `targets` |
| flat setup at SS, hold at FF, functional mode | not negative | +49.9 ps, +9.7 ps | `flat-timing-8533` |
| flat setup at SS, hold at FF, shift mode | not negative | +777.0 ps, +9.7 ps | same |
| global skew, flat over both levels | at most 100 ps | 56.2 ps SS, 44.6 ps FF (22,903 clock pins) | same |
| idle standard-cell power | at most 15% of full load | 0.86% (0.74 mW of 86.03 mW) | `targets-8533` |
| quarter-load standard-cell power | at most 40% of full load | 36.6% | same |
| quarter-load memory power | at most 40% of full-load memory power | 28.3% (33.9 against 119.9 mW) | same (estimate) |
| current per bump at 1.25 times full load | (for integration) | 10.2 mA | same |

### Grade 7500, 937.5 MHz

| target | limit | measured | from |
|---|---|---|---|
| `ctr_part` sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff-part` |
| `ctr_part` setup at SS, hold at FF | at least +45 ps, not negative | +152.6 ps, +4.9 ps | same |
| `ctr_part` static drop | 0.5% | 0.23% at sign-off, 0.33% at 1.25 times full load | same, `targets` |
| `ctr_top` sign-off | SIGNOFF PASS | PASS, 30 checks | `signoff-top` |
| `ctr_top` setup at SS, hold at FF | at least +45 ps, not negative | +205.2 ps, +10.4 ps | same |
| `ctr_top` static drop at the bumps | 1.9% | 0.91% at sign-off, 1.29% at 1.25 times full load | same, `targets` |
| flat setup at SS, hold at FF, functional mode | not negative | +179.1 ps, +9.7 ps | `flat-timing-7500` |
| global skew, flat over both levels | at most 100 ps | 56.2 ps SS, 44.6 ps FF | same |
| standard-cell power at full load | below 77.76 mW (release 1.0) | 75.66 mW | `targets-7500` |
| idle standard-cell power | at most 15% of full load | 0.91% (0.69 mW) | same |
| quarter-load standard-cell power | at most 40% of full load | 36.7% | same |
| quarter-load memory power | at most 40% of full-load memory power | 28.7% (30.4 against 106.0 mW) | same (estimate) |
| current per bump at 1.25 times full load | (for integration) | 9.0 mA | same |

### Both grades

| target | limit | measured | from |
|---|---|---|---|
| rate on random IDs | at most 7.0 cycles a candidate | 5.36 | sign-off figure `bench_cycles_per_candidate` |
| latency, last lookup issue to score | at most 24 cycles (28 from the fourth beat) | 21 from the fourth beat | testbench `window` (RTL unchanged) |
| die area, `ctr_part` / `ctr_top` | at most 27,150 / 168,940 um^2 | 27,148.9 / 168,937.9 um^2 | sign-off goals |
| registers on port paths from their level's mean arrival | at most 46.9 ps, SS and FF | 18.6 ps top, 10.4 ps partition | `flat-timing`, clock stage |
| memory clock pins from their partner registers' mean | at most 20 ps | 20.0 ps at worst (bank 1 of `u_part0`, FF) | `flat-timing` |
| placed cells, whole block | at most 145,000 | 134,567 | `cell-counts` |
| hold buffers, partition / top / whole block | at most 1,213 / 5,000 / 6,413 | 847 / 2,777 / 6,165 | same |
| top's repair buffers | cut what the faster clock does not need | 4,047 (release 1.1: 10,846) | `buffer-classes` |
| flops behind clock gates | at least 95% | 99.61% (22,833 of 22,923) | `targets` |
| SLVT share | at most 25% of instances | 6.89% (9,266 of 134,567) | same |
| macros enabled in idle cycles, banks enabled without a read | none | none | same |
| memory clock edges, power windows and every testbench run | equal to accesses | equal | `targets`, `clock-checks` (seen failing by `clock-checks-faults`) |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `scan-shift` |
| final partition against its RTL | equivalent | equivalent | `equiv-final-part` |
| no control output unknown after reset | none | none, RTL and final netlists | `reset-xcheck`, `reset-xcheck-netlist` |
| memory test on the final netlist | passes | passes | sign-off `gatesim` (`+test=bist`, `+test=bist_fault`) |
| timing views against the netlists | within 10 ps | within 8.1 ps, 579 ports, 6 views | `timing-views-check` |
| hand-off set read by the kit alone | HANDOFF-CHECK PASS | PASS, 32 files | `make handoff-check` |

### Placed size

The plan estimated about 125,000 placed cells; the limit is 145,000. The
final layouts hold 134,567 (`make cell-counts`, from the final DEF files;
synthesis counts from the sign-off figure `synth_cells`).

| cells | `ctr_part` | `ctr_top` own | whole block |
|---|---|---|---|
| synthesis | 21,661 | 29,262 | 115,906 |
| logic after layout | 21,555 | 29,174 | 115,394 |
| port buffers | 427 | 572 | 2,280 |
| repair buffers | 767 | 4,047 | 7,115 |
| hold buffers | 847 | 2,777 | 6,165 |
| clock tree | 298 | 2,421 | 3,613 |
| **placed cells** | **23,894** | **38,991** | **134,567** |
| taps | 4,700 | 9,080 | 27,880 |
| fill | 379,389 | 1,545,184 | 3,062,740 |
| memories | 8 | 8 | 40 |

The whole block counts the top once and the partition four times. Placed
cells are logic, buffers and the clock tree, as the sign-off figure
`placed_cells` counts them; taps, fill and memories are listed apart. The
clock tree counts every cell that the clock stage names `clk_`, the
hand-placed trunk and the delay cells included. `make buffer-classes` sorts
the hold and repair buffers by the path they serve.

## Release 1.2

Release 1.2 is commit `d8344dc`. It adds the 8533 speed grade: one layout of
each level, closed at 937.5 ps and signed off at both grades, so that one
mask set serves both bins (runs/2026-12-22-8533-start.rst,
runs/2026-12-22-8533-closure.rst, runs/2026-12-22-release-1.2.rst). The RTL
is unchanged.

Closed:

- Both levels give `SIGNOFF PASS` at both grades, each run with `--record`.
- Each grade's core period is one line of `designs/grades.mk`. The grades'
  mode constraints and design descriptions are generated from it
  (`scripts/grades.py`, checked by `make grades-check` in CI), and make
  passes it to the testbench, the power runs, flat timing and the reset
  check. The top's reset and TAP/core bounds are the grade's period.
- Synthesis aims at 90% of the period. The partition's sums of eight squares
  are built for speed, with carry-save rows and a majority-cell carry chain,
  in place of release 1.1's ripple end; no register stage was needed.
- The top's router adds no buffers against crosstalk, which no sign-off
  check reads. The top's repair buffers fell from 10,846 to 4,047.
- The scan restitch keeps logic that timing repair hung on a scan output's
  port path on the net that it read. The first full run found the fault:
  sign-off's equivalence check, the gate-level workload and the final
  partition's proof all failed, and `make scan-shift` then found a chain cut
  short by the first repair.
- The clock stage of each level stops when a register on a port path lies
  more than 46.9 ps from the level's mean clock arrival, and flat timing
  holds the same at SS and FF, and each memory's clock pin within 20 ps of
  its partner registers.
- The hand-off set carries each grade's constraints and power figures beside
  the one set of views.

Open, with the reason:

- The partitions' sums of eight squares end in a majority-cell carry chain,
  not the parallel-prefix adder that the plan named: synthesis picks the
  form by the time that it finds, no setting selects one, and the chain meets
  the aim with room.
- The router's noise cures are off at the top, and no check of the project
  or of the sign-off command analyses crosstalk.
- Carried over from release 1.1: typical-only memory views, so their timing
  and power are estimates; the sign-off DRC deck covers 352 of the top's
  1,760 windows; flat shift timing leaves `test_mode` free, a superset of
  shift mode; no metal fill; estimated antenna areas; the same parasitics at
  SS, TT and FF; the clock gate checks as make targets rather than a second
  sign-off bench; mutant survivors (10 at the top, 16 and 19 in the partition, release 1.1's, argued in runs/2026-12-21-mutants-second.rst).
- The largest buffer classes are still hold on the partitions' ingress and
  egress ports and on the memory pins, which come from the port budgets
  and the memories' landing at their partners' mean arrival.

## Release 1.1

Release 1.1 is commit `3f9a8d4`. It cuts power and area on the signed-off
block of release 1.0, and nothing that the ports see changes
(runs/2026-12-22-recovery.rst). Its targets table and figures are in
runs/2026-12-22-release.rst and in the README of that commit.

Closed:

- Each of the 40 memories has a clock gate of its own, enabled only on its
  accesses (the one RTL change after the freeze, with its reason in
  doc/plan.rst). Memory power at quarter load fell from 100% of full-load
  memory power to 28.7%. The gate is a node of the clock tree, with a
  buffer beside the memory's clock pin, and at the clock stage each memory
  landed within 16 ps of its partner registers' mean arrival.
- New checks in `tests/clocks`: each memory's clock edges equal its accesses
  in every testbench run, and the root gate's output is quiet while asleep.
  Each was seen failing on a gate held open (`clock-checks-faults`), and
  stuck and inverted gate enables are all killed (`clock-mutants`), the root
  gate held open too.
- Hold, repair and clock delay buffers were sorted by the path they serve
  on the release 1.0 layouts (runs/2026-12-22-buffer-classes.rst) and cut at
  their cause: the scan chains are stitched again along the clock tree's
  leaves, the spine's direct registers have a root of their own, each early
  clock gate gets one delay cell, hold repair may use the kit's delay cells,
  and the ECO's hold margin comes from the measured difference to sign-off.
  Placed cells fell from 153,915 to 137,570, hold buffers from 20,296 to
  5,830, and global skew from 77.3 to 41.1 ps at SS.
- Standard-cell power at full load fell from 77.76 to 74.83 mW, and setup
  slack at SS rose at both levels.
- Release 1.0 is named by its commit, `de79a15`; the repository carries no
  tags.

Open, with the reason:

- The memories have typical-only views and no layout in the kit, so their
  timing and power are estimates, and DRC and LVS see them as their LEF.
- The sign-off DRC deck runs on 352 of 1,760 of the top's windows, as the command
  draws them; the rest of the die was not checked by the deck.
- Flat shift-mode timing leaves `test_mode` free, since OpenSTA passes no
  edge through a clock gate whose test enable is held at 1; it times both
  values of `test_mode`, a superset of shift mode.
- The GDS holds filler cells but no metal fill. The sign-off deck passed
  without it, and no limit asks for a density figure.
- The abstract's antenna areas are estimates from the kit's transistor
  netlists (no drain areas there), and the kit has no antenna rules to check
  them against.
- Mutants that survive the testbench: 10 at the top (a linear read flag left
  set for one cycle of a core reset, seen only on data that the interface
  leaves undefined) and 16 and 19 at the partition (release 1.0's 15 and 18,
  the same two mutants under new numbers: a memory-test read flag that no
  bank can show apart from the others from the ports); each is argued in
  runs/2026-12-21-mutants-second.rst and stays listed.
- The largest buffer class left is hold on the partitions' ingress ports
  (1,520 in the whole block). It comes from the port budget itself, and the
  ingress registers already sit at the reference register's arrival
  (runs/2026-12-22-recovery.rst).
- The clock gate checks run as make targets, not as a second bench of the
  sign-off command: its mutant runs read the RTL flattened, where the
  checks' probe finds no memory wrapper inside the partitions.

## Release 1.0

Release 1.0 is commit `de79a15`. `make signoff`, `make handoff` and
`make handoff-check` passed on a fresh clone of it
(runs/2026-12-21-release.rst). It signed off both levels with the die-area
goals, made the partition's abstract usable by the top as written, and
delivered the hand-off set for chip integration. Its open items stand in the
list of release 1.1 above.

RTL freeze: commit `8bf03e3`. Later RTL changes need a reason from a report, a
review or a failing test; the only one so far is release 1.1's memory clock
gates.

## Documents

- `doc/plan.rst`: the plan (structure, sizes, floorplan, clocks, power, test).
- `doc/interface.rst`: ports, packets, registers, number formats and ordering,
  enough to verify from.
- `doc/integration.rst`: placement, views, clocks, budgets, test and power,
  for the chip team.
- `doc/design_review.rst`: the review cases and what covers each.
- `runs/`: the run table (`runs/runs.csv`), the sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` is signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`;
everything that names them is in `tools/`. The testbench runs in Verilator,
OpenROAD draws the placed pictures, OpenSTA runs flat timing, power and the
view checks, and KLayout merges the GDS and draws the routed picture. The kit
is ASAP7 from the flow scripts' platform folder, with the kit's transistor
netlists for the abstracts' antenna areas.

## Use

    make ci             # the test command, which CI runs (.ci/run)
    make synth          # both levels
    make place          # floorplan, scan, placement of both levels
    make gds-top        # both levels through routing to GDS
    make signoff        # every level from a clean checkout, sign-off, views, own checks
    make handoff        # the set for chip integration (doc/integration.rst)
    make handoff-check  # reads that set with the kit alone
    make bench          # the testbench's runs on the RTL
    make check-model    # the reference model's own test
    make grades         # writes each grade's constraints and design descriptions
    make grades-check   # fails when one of them is stale

`GRADE=7500` or `GRADE=8533` picks the grade of the bench, flat timing, the
power targets and the reset check; the default is the layout grade, 8533
(`designs/grades.mk`).

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes, never on a date. `make views-top` needs the
top's sign-off run, which `make signoff` runs first.

## Checks of the project's own

| check | make target | what it holds |
|---|---|---|
| four-state reset | `xcheck`, `xcheck-netlist` | no control output unknown after reset, RTL and netlists |
| scan shift | `scan-shift` | a pattern through every chain, inverted per stage |
| flat timing and global skew | `flat-timing` | both levels' netlists and parasitics, both modes, SS and FF, at the grade's period; port registers within 46.9 ps and memory clock pins within 20 ps of their means |
| grade files | `grades-check` | each grade's generated constraints and design descriptions match `designs/grades.mk` |
| gating, Vt, macro enables, power ratios | `targets` | the power and gating targets, and the power figures for integration |
| floorplan and scan rules | `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| timing views | `validate-views`, `views-pessimism` | each view against the netlists, and what the views leave out |
| hand-off set | `handoff-check`, `handoff-faults` | the set read as an integrator would, and seen failing on broken copies |
| memory clock gates | `clock-checks`, `clock-checks-faults`, `clock-mutants` | each memory's clock edges equal its accesses, the root gate quiet while asleep; seen failing on gates held open; gate enable mutants killed |
| final partition against its RTL | `equiv-placed` on the final database | the chains stitched again after the clock tree change no function |
| buffer classes | `buffer-classes` | every hold, repair and clock delay buffer sorted by the path it serves |
