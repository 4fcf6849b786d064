# Douc-CTR

Douc-CTR is the click-through-rate scorer of one auction queue of an ad-auction
inference chip. It takes a candidate as a tag and 32 hashed categorical feature
IDs on a 256-bit AXI4-Stream, looks each ID up in an embedding table (INT8, 32
dimensions) and a linear table (BF16), computes a factorization-machine score,
and returns the tag and a 16-bit sigmoid score on a 64-bit AXI4-Stream. It is
built in ASAP7 at 937.5 MHz as a top (`ctr_top`) with four copies of one
hardened partition (`ctr_part`): about 125,000 cells and 40 SRAM macros.

![Placed top: four partitions around the spine](doc/ctr_top_placed.png)

**Status: both levels signed off.** `ctr_part` and `ctr_top` each give
`SIGNOFF PASS` in a whole run of the sign-off command, and the project's own
checks pass on the same layouts. `signoff/pending` is empty. The open points
below are estimates and limits of the kit and of the testbench, not misses.

RTL freeze: commit `8bf03e3`. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| rate on random IDs | at most 7.0 cycles a candidate | 5.36 | testbench `random`, sign-off figure `bench_cycles_per_candidate` |
| latency, last lookup issue to score | at most 24 cycles (28 from the fourth beat) | 21 from the fourth beat | testbench `window` |
| `ctr_part` sign-off | SIGNOFF PASS | PASS, 27 checks | runs/2026-12-21-top-whole-signoff.rst (partition) |
| `ctr_part` setup at SS, hold at FF | not negative | +56.3 ps, +8.4 ps | same run |
| `ctr_part` static drop | 0.5% | 0.33% VDD, 0.35% VSS | same run |
| `ctr_top` sign-off | SIGNOFF PASS | PASS, 30 checks | runs/2026-12-21-top-whole-signoff.rst (second run) |
| `ctr_top` setup at SS, hold at FF | not negative | +64.9 ps, +14.1 ps | same run |
| `ctr_top` static drop at the bumps | 1.9% | 1.34% VDD, 1.06% VSS | same run |
| global skew, flat over both levels | at most 100 ps | 65.8 ps SS, 47.4 ps FF (22,903 clock pins) | `make flat-timing`, same record |
| flat setup at SS, hold at FF, functional mode | not negative | +56.3 ps, +8.4 ps | same |
| flat setup at SS, hold at FF, shift mode | not negative | +898.8 ps, +8.4 ps | same |
| flops behind clock gates | at least 95% | 99.61% | `make targets`, final netlists |
| SLVT share | at most 25% | 2.82% of instances | `make targets`, final netlists |
| idle standard-cell power | at most 15% of full load | 0.76% | `make targets`, final netlists, extracted parasitics |
| quarter-load standard-cell power | at most 40% of full load | 37.5% | same (full load 78.2 mW of standard cells) |
| macros enabled in idle cycles, banks enabled without a read | none | none | same |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `make scan-shift`, final databases |
| no control output unknown after reset | none | none, RTL and final netlists | `make xcheck`, `make xcheck-netlist` |
| cells, `ctr_part` / `ctr_top` own | ceilings 54,000 / 34,000 | 20,944 / 29,280 (synthesis) | sign-off `size` |

Figures are from layouts rebuilt from an empty build folder: commit
`c23c344` for the partition (its layout is unchanged since) and `5c43479`
for the top, its sign-off run, flat timing, scan, reset and target checks,
as recorded in runs/2026-12-21-top-whole-signoff.rst. The rate and latency
rows come from the testbench on the frozen RTL. The power figures rest on the
macros' typical-only views, so they are estimates; the parasitics for them
are the sign-off runs' TT extraction of both levels.

## Documents

- `doc/plan.rst`: the plan (structure, sizes, floorplan, clocks, power, test).
- `doc/interface.rst`: ports, packets, registers, number formats and ordering,
  enough to verify from.
- `doc/design_review.rst`: the review cases and what covers each.
- `runs/`: the run table (`runs/runs.csv`), the sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` is signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`;
everything that names them is in `tools/`. The testbench runs in Verilator,
OpenROAD draws the pictures and computes power, OpenSTA runs flat timing, and
KLayout merges the GDS. The kit is ASAP7 from the flow scripts' platform
folder.

## Use

    make ci          # the test command, which CI runs (.ci/run)
    make synth       # both levels
    make place       # floorplan, scan, placement of both levels
    make gds-top     # both levels through routing to GDS
    make views-top   # the top's abstract and a timing view per corner
    make handoff     # the views for chip integration (doc/integration.rst)
    make signoff     # every level from a clean checkout, sign-off, own checks
    make bench       # the testbench's runs on the RTL
    make check-model # the reference model's own test

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes, never on a date.

## Checks of the project's own

| check | make target | what it holds |
|---|---|---|
| four-state reset | `xcheck`, `xcheck-netlist` | no control output unknown after reset, RTL and netlists |
| scan shift | `scan-shift` | a pattern through every chain, inverted per stage |
| flat timing and global skew | `flat-timing` | both levels' netlists and parasitics, both modes, SS and FF |
| gating, Vt, macro enables, power ratios | `targets` | the power and gating targets |
| floorplan and scan rules | `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |

## Open

- The memories have typical-only views and no layout in the kit, so their
  timing and power are estimates and DRC and LVS see them as their LEF.
- The sign-off DRC deck runs on 352 of the top's 1,760 windows, as the
  command draws them; the rest of the die was not checked by the deck.
- Flat shift-mode timing leaves `test_mode` free, since the timer passes no
  edge through a clock gate whose test enable is held at 1; it times both
  values of `test_mode`, a superset of shift mode.
- The top's timing views leave out path exceptions that name pins inside it
  and hold the functional clock only (doc/integration.rst).
- Mutants that survive the testbench: 10 at the top (a linear read flag left
  set for one cycle of a core reset, seen only on data that the interface
  leaves undefined) and 15 and 18 at the partition (a memory-test read flag
  that no bank can show apart from the others from the ports); each is argued
  in runs/2026-12-21-mutants-second.rst and stays listed.
