# Douc-CTR

![Routed top: the spine and four partitions, M1 to M7 without the supply layers](doc/ctr_top_routed.png)

Douc-CTR is the click-through-rate scorer of one auction queue of an ad-auction
inference chip. It takes a candidate as a tag and 32 hashed categorical feature
IDs on a 256-bit AXI4-Stream, looks each ID up in an embedding table (INT8, 32
dimensions) and a linear table (BF16), computes a factorization-machine score,
and returns the tag and a 16-bit sigmoid score on a 64-bit AXI4-Stream. It is
built in ASAP7 at 937.5 MHz as a top (`ctr_top`) with four copies of one
hardened partition (`ctr_part`): 153,915 placed cells and 40 SRAM macros.

**Status: release 1.0, both levels signed off.** `ctr_part` and `ctr_top`
each give `SIGNOFF PASS` in a whole run of the sign-off command, the
project's own checks pass on the same layouts, and the hand-off set for chip
integration passes its check. `signoff/pending` is empty.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| rate on random IDs | at most 7.0 cycles a candidate | 5.36 | testbench `random`, sign-off figure `bench_cycles_per_candidate` |
| latency, last lookup issue to score | at most 24 cycles (28 from the fourth beat) | 21 from the fourth beat | testbench `window` |
| `ctr_part` sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff-part` |
| `ctr_part` setup at SS, hold at FF | not negative | +67.4 ps, +6.2 ps | same |
| `ctr_part` static drop | 0.5% | 0.33% VDD, 0.36% VSS | same |
| `ctr_top` sign-off | SIGNOFF PASS | PASS, 30 checks | `signoff-top` |
| `ctr_top` setup at SS, hold at FF | not negative | +52.8 ps, +14.0 ps | same |
| `ctr_top` static drop at the bumps | 1.9% | 1.34% VDD, 1.06% VSS | same |
| die area, `ctr_part` / `ctr_top` | at most 27,150 / 168,940 um^2 | 27,148.9 / 168,937.9 um^2 | sign-off goals |
| global skew, flat over both levels | at most 100 ps | 77.3 ps SS, 48.8 ps FF (22,903 clock pins) | `flat-timing` |
| flat setup at SS, hold at FF, functional mode | not negative | +52.8 ps, +9.4 ps | same |
| flat setup at SS, hold at FF, shift mode | not negative | +897.0 ps, +9.4 ps | same |
| flops behind clock gates | at least 95% | 99.61% | `targets` |
| SLVT share | at most 25% | 3.49% of instances | same |
| idle standard-cell power | at most 15% of full load | 0.77% (0.60 mW) | same, with the sign-off parasitics |
| quarter-load standard-cell power | at most 40% of full load | 37.2% | same (full load 77.8 mW of standard cells) |
| macros enabled in idle cycles, banks enabled without a read | none | none | same |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `scan-shift` |
| no control output unknown after reset | none | none, RTL and final netlists | `reset-xcheck`, `reset-xcheck-netlist` |
| timing views against the netlists | within 10 ps | within 7.9 ps, 579 ports, 6 views | `timing-views-check` |
| hand-off set read by the kit alone | HANDOFF-CHECK PASS | PASS | `make handoff-check` |

Every figure comes from one `make signoff` in a fresh clone of the release
commit `de79a15` (tag `v1.0`), with an empty home folder and an empty build
folder, followed by `make handoff` and `make handoff-check`; the last column
names its step. All 15 steps passed in 91 minutes. The steps, their times and
verdicts are in runs/2026-12-21-release.rst, committed after the tag with
this paragraph; the commits after the tag change records and documents only. The rate and latency rows come from the
testbench on the frozen RTL. The power figures rest on the memories'
typical-only views, so they are estimates.

### Placed size

The plan estimated about 125,000 placed cells. The final layouts hold more,
mostly hold and repair buffers at the top (`make cell-counts`, from the final
DEF files; synthesis counts from the sign-off figure `synth_cells`).

| cells | `ctr_part` | `ctr_top` own | whole block |
|---|---|---|---|
| synthesis | 20,944 | 29,280 | 113,056 |
| logic after layout | 20,927 | 29,404 | 113,112 |
| port buffers | 434 | 233 | 1,969 |
| repair buffers | 681 | 11,242 | 13,966 |
| hold buffers | 1,213 | 15,444 | 20,296 |
| clock tree | 312 | 3,324 | 4,572 |
| **placed cells** | **23,567** | **59,647** | **153,915** |
| taps | 4,700 | 9,080 | 27,880 |
| fill | 380,097 | 1,489,963 | 3,010,351 |
| memories | 8 | 8 | 40 |

The whole block counts the top once and the partition four times. Placed
cells are logic, buffers and the clock tree, as the sign-off figure
`placed_cells` counts them; taps, fill and memories are listed apart.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. `make signoff`, `make handoff` and
`make handoff-check` pass on a fresh clone of it (runs/2026-12-21-release.rst).

Closed:

- Both levels signed off by the sign-off command, with the die-area goals.
- The partition's abstract is used by the top as written: every pin inside
  its outline and on track, obstructions that leave each pin open, 0 router
  markers (runs/2026-12-21-abstracts.rst).
- The hand-off set for chip integration: merged GDS, abstract with antenna
  areas, timing views and their own constraints by mode and corner, both
  levels' netlists and SPEF, bump table, power figures and a manifest, read
  by `make handoff-check` with the kit alone (doc/integration.rst).
- Power runs with every loaded net annotated (442 unloaded adder outputs of
  177,395 nets have no wire).

Open, with the reason:

- The memories have typical-only views and no layout in the kit, so their
  timing and power are estimates, and DRC and LVS see them as their LEF.
- The sign-off DRC deck runs on 352 of the top's 1,760 windows, as the
  command draws them; the rest of the die was not checked by the deck.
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
  leaves undefined) and 15 and 18 at the partition (a memory-test read flag
  that no bank can show apart from the others from the ports); each is argued
  in runs/2026-12-21-mutants-second.rst and stays listed.

RTL freeze: commit `8bf03e3`. Later RTL changes need a reason from a report, a
review or a failing test.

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
