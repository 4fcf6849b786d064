# Douc-CTR

![Routed top: the spine and four partitions, M1 to M7 without the supply layers](doc/ctr_top_routed.png)

Douc-CTR is the click-through-rate scorer of one auction queue of an ad-auction
inference chip. It takes a candidate as a tag and 32 hashed categorical feature
IDs on a 256-bit AXI4-Stream, looks each ID up in an embedding table (INT8, 32
dimensions) and a linear table (BF16), computes a factorization-machine score,
and returns the tag and a 16-bit sigmoid score on a 64-bit AXI4-Stream. It is
built in ASAP7 at 937.5 MHz as a top (`ctr_top`) with four copies of one
hardened partition (`ctr_part`): 137,570 placed cells and 40 SRAM macros.

**Status: release 1.1, both levels signed off.** `ctr_part` and `ctr_top`
each give `SIGNOFF PASS` in a whole run of the sign-off command, the
project's own checks pass on the same layouts, and the hand-off set for chip
integration passes its check. `signoff/pending` is empty.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| rate on random IDs | at most 7.0 cycles a candidate | 5.36 | testbench `random`, sign-off figure `bench_cycles_per_candidate` |
| latency, last lookup issue to score | at most 24 cycles (28 from the fourth beat) | 21 from the fourth beat | testbench `window` |
| `ctr_part` sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff-part` |
| `ctr_part` setup at SS, hold at FF | at least +45 ps, not negative | +90.2 ps, +10.7 ps | same |
| `ctr_part` static drop | 0.5% | 0.28% at sign-off, 0.40% at 1.25 times full load | same |
| `ctr_top` sign-off | SIGNOFF PASS | PASS, 30 checks | `signoff-top` |
| `ctr_top` setup at SS, hold at FF | at least +45 ps, not negative | +114.8 ps, +12.3 ps | same |
| `ctr_top` static drop at the bumps | 1.9% | 0.91% at sign-off, 1.29% at 1.25 times full load | same |
| die area, `ctr_part` / `ctr_top` | at most 27,150 / 168,940 um^2 | 27,148.9 / 168,937.9 um^2 | sign-off goals |
| global skew, flat over both levels | at most 100 ps | 41.1 ps SS, 39.2 ps FF (22,903 clock pins) | `flat-timing` |
| flat setup at SS, hold at FF, functional mode | not negative | +90.2 ps, +10.7 ps | same |
| flat setup at SS, hold at FF, shift mode | not negative | +907.9 ps, +10.7 ps | same |
| placed cells, whole block | at most 140,000 | 137,570 | `cell-counts` |
| hold buffers, `ctr_top` / `ctr_part` | at most 5,000 / 1,213 | 3,014 / 704 | same |
| flops behind clock gates | at least 95% | 99.61% | `targets` |
| SLVT share | at most 25% | 3.51% of instances | same |
| standard-cell power at full load | below 77.76 mW (release 1.0) | 74.83 mW | same, with the sign-off parasitics |
| idle standard-cell power | at most 15% of full load | 0.80% (0.60 mW) | same |
| quarter-load standard-cell power | at most 40% of full load | 36.5% | same |
| quarter-load memory power | at most 40% of full-load memory power | 28.7% (30.4 against 106.0 mW) | same (estimate: typical-only memory views) |
| memory clock edges in the power windows | equal to accesses, each memory | equal in every window, 40 memories | same, gate-level runs |
| memory clock edges in every testbench run, root gate while asleep | equal to accesses; no edge | equal; none | `clock-checks`, seen failing by `clock-checks-faults` |
| macros enabled in idle cycles, banks enabled without a read | none | none | `targets` |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `scan-shift` |
| memory gate enables, setup at SS, functional mode | not negative | +253.7 ps | `flat-timing`, at `96c9218` on the same layouts |
| final partition, chains stitched again, against its RTL | equivalent | equivalent | `equiv-final-part` |
| no control output unknown after reset | none | none, RTL and final netlists | `reset-xcheck`, `reset-xcheck-netlist` |
| timing views against the netlists | within 10 ps | within 9.3 ps, 579 ports, 6 views | `timing-views-check` |
| hand-off set read by the kit alone | HANDOFF-CHECK PASS | PASS | `make handoff-check` |

Every figure comes from one `make signoff` in a fresh clone of the release
commit `3f9a8d4`, with an empty home folder and an empty build folder,
followed by `make handoff` and `make handoff-check`; the last column names its
step. The steps, their times and verdicts are in runs/2026-12-22-release.rst,
committed after the release commit with this paragraph. The commits after it
add flat timing's report of the memory gates' enables and change documents
and records only; CI (`.ci/run`) passed 9 of 9 on `96c9218`.
The rate and latency rows come from the testbench on the RTL. The power
figures rest on the memories' typical-only views, so they are estimates. The
drop rows give each level's sign-off figure and the same scaled to 1.25 times
full load, since the top's sign-off run takes less power than that
(doc/integration.rst).

### Placed size

The plan estimated about 125,000 placed cells. The final layouts hold 137,570,
against 153,915 in release 1.0 (`make cell-counts`, from the final DEF files;
synthesis counts from the sign-off figure `synth_cells`).

| cells | `ctr_part` | `ctr_top` own | whole block |
|---|---|---|---|
| synthesis | 20,865 | 29,299 | 112,759 |
| logic after layout | 20,863 | 29,351 | 112,803 |
| port buffers | 434 | 234 | 1,970 |
| repair buffers | 688 | 10,846 | 13,598 |
| hold buffers | 704 | 3,014 | 5,830 |
| clock tree | 299 | 2,173 | 3,369 |
| **placed cells** | **22,988** | **45,618** | **137,570** |
| taps | 4,700 | 9,080 | 27,880 |
| fill | 382,005 | 1,531,035 | 3,059,055 |
| memories | 8 | 8 | 40 |

The whole block counts the top once and the partition four times. Placed
cells are logic, buffers and the clock tree, as the sign-off figure
`placed_cells` counts them; taps, fill and memories are listed apart. The
clock tree counts every cell that the clock stage names `clk_`, the
hand-placed trunk and the delay cells included. `make buffer-classes` sorts
the hold and repair buffers by the path they serve.

## Release 1.1

Release 1.1 is commit `3f9a8d4`. It cuts power and area on the signed-off
block of release 1.0, and nothing that the ports see changes
(runs/2026-12-22-recovery.rst, runs/2026-12-22-release.rst).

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

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes, never on a date. `make views-top` needs the
top's sign-off run, which `make signoff` runs first.

## Checks of the project's own

| check | make target | what it holds |
|---|---|---|
| four-state reset | `xcheck`, `xcheck-netlist` | no control output unknown after reset, RTL and netlists |
| scan shift | `scan-shift` | a pattern through every chain, inverted per stage |
| flat timing and global skew | `flat-timing` | both levels' netlists and parasitics, both modes, SS and FF |
| gating, Vt, macro enables, power ratios | `targets` | the power and gating targets, and the power figures for integration |
| floorplan and scan rules | `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| timing views | `validate-views`, `views-pessimism` | each view against the netlists, and what the views leave out |
| hand-off set | `handoff-check`, `handoff-faults` | the set read as an integrator would, and seen failing on broken copies |
| memory clock gates | `clock-checks`, `clock-checks-faults`, `clock-mutants` | each memory's clock edges equal its accesses, the root gate quiet while asleep; seen failing on gates held open; gate enable mutants killed |
| final partition against its RTL | `equiv-placed` on the final database | the chains stitched again after the clock tree change no function |
| buffer classes | `buffer-classes` | every hold, repair and clock delay buffer sorted by the path it serves |
