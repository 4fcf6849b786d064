# Douc-CTR

Douc-CTR is the click-through-rate scorer of one auction queue of an ad-auction
inference chip. It takes a candidate as a tag and 32 hashed categorical feature
IDs on a 256-bit AXI4-Stream, looks each ID up in an embedding table (INT8, 32
dimensions) and a linear table (BF16), computes a factorization-machine score,
and returns the tag and a 16-bit sigmoid score on a 64-bit AXI4-Stream. It is
built in ASAP7 at 937.5 MHz as a top (`ctr_top`) with four copies of one
hardened partition (`ctr_part`): about 125,000 cells and 40 SRAM macros.

![Placed top: four partitions around the spine](doc/ctr_top_placed.png)

**Status: not signed off.** `ctr_part` passes sign-off. `ctr_top` is routed
and has its GDS; its last whole sign-off run ended before DRC, drop and
routing reported, and those items and its misses stand in `signoff/pending`.

RTL freeze: commit `8bf03e3`. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| rate on random IDs | at most 7.0 cycles a candidate | 5.36 | testbench `random`, sign-off figure `bench_cycles_per_candidate` |
| latency, last lookup issue to score | at most 24 cycles (28 from the fourth beat) | 21 from the fourth beat | testbench `window` |
| `ctr_part` sign-off | SIGNOFF PASS | PASS, 27 checks | runs/2026-12-21-part-signoff.rst |
| `ctr_part` setup at SS, hold at FF | not negative | +56.3 ps, +8.4 ps | same run |
| `ctr_part` static drop | 0.5% | 0.33% VDD, 0.35% VSS | same run |
| `ctr_top` sign-off | SIGNOFF PASS | not signed off: see `signoff/pending` | runs/2026-12-21-top-full-signoff.rst |
| `ctr_top` setup at SS, hold at FF | not negative | +25.0 ps, +13.2 ps (before the slew margin) | same record |
| global skew, flat over both levels | at most 100 ps | 66.6 ps SS, 48.0 ps FF (22,903 clock pins) | `make flat-timing`, runs/2026-12-21-top-full-signoff.rst |
| flat setup at SS, hold at FF, functional mode | not negative | +34.9 ps, +8.4 ps | same |
| flops behind clock gates | at least 95% | 99.61% | `make targets`, final netlists |
| SLVT share | at most 25% | 2.63% of instances | `make targets`, final netlists |
| idle standard-cell power | at most 15% of full load | 0.74% | `make targets`, final netlists, extracted parasitics |
| quarter-load standard-cell power | at most 40% of full load | 37.5% | same (full load 78.3 mW of standard cells) |
| macros enabled in idle cycles, banks enabled without a read | none | none | same |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `make scan-shift`, final databases |
| no control output unknown after reset | none | none, RTL and final netlists | `make xcheck`, `make xcheck-netlist` |
| cells, `ctr_part` / `ctr_top` own | ceilings 54,000 / 34,000 | 20,944 / 29,292 (synthesis) | sign-off `size` |

Figures are from commit `9718627` for the partition, `b6b44e0` for the top's
sign-off items, scan, reset and target checks, and `65feced` (the ECO with a
slew margin) for flat timing, as recorded under `runs/`. The power figures rest on the macros'
typical-only views, so they are estimates, and the top's parasitics for them
come from the flow's own extraction with the partition's from its sign-off
run.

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

- `ctr_top` sign-off items in `signoff/pending`: its last whole run ended
  before DRC, drop and routing reported, and the slew fix awaits a timing run.
- Flat shift-mode timing: the timer passes no edge through clock gates held
  open by `test_mode`, so shift mode rests on each level's own sign-off run.
- The top's own abstract and timing model are not written yet.
- The memories have typical-only views and no layout in the kit, so their
  timing and power are estimates and DRC and LVS see them as their LEF.
