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
and has its GDS, and the items that it still misses stand in `signoff/pending`
with their figures.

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
| `ctr_top` sign-off | SIGNOFF PASS | see `signoff/pending` | runs/2026-12-21-top-signoff.rst |
| global skew, both levels | at most 100 ps | 82.0 ps SS, 53.1 ps FF (top flow, partition by its view) | runs/2026-12-21-top-clock.rst |
| flops behind clock gates | at least 95% | 99.61% | `make targets`, placed netlists |
| SLVT share | at most 25% | 3.24% of instances | `make targets`, placed netlists |
| idle standard-cell power | at most 15% of full load | 0.25% | `make targets`, placed netlists, estimated parasitics |
| quarter-load standard-cell power | at most 40% of full load | 29.9% | same |
| macros enabled in idle cycles, banks enabled without a read | none | none | same |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `make scan-shift`, placed databases |
| cells, `ctr_part` / `ctr_top` own | ceilings 54,000 / 34,000 | 20,944 / 29,314 (synthesis) | doc/plan.rst |

The power figures rest on the macros' typical-only views and on parasitics
estimated from placement, so they are estimates. The figures of the routed
netlists come from `make signoff`, which had not finished on the top when this
table was written.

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

- `ctr_top` sign-off items in `signoff/pending`.
- The memories have typical-only views and no layout in the kit, so their
  timing and power are estimates and DRC and LVS see them as their LEF.
