# Douc-CTR

![Routed top: the spine and four partitions, M1 to M7 without the supply layers](doc/ctr_top_routed.png)

Douc-CTR is the click-through-rate scorer of one auction queue of an ad-auction
inference chip. It takes a candidate as a tag and 32 hashed categorical feature
IDs on a 256-bit AXI4-Stream, looks each ID up in an embedding table (INT8, 32
dimensions) and a linear table (BF16), computes a factorization-machine score,
and returns the tag and a 16-bit sigmoid score on a 64-bit AXI4-Stream. It is
built in ASAP7 as a top (`ctr_top`) with four copies of one hardened
partition (`ctr_part`), 144,615 placed cells (1,380 of them spare cells for
metal-only changes) and 40 SRAM macros.

The block is built for two speed grades from one layout of each level: the
7500 grade at 937.5 MHz (1,066.7 ps) and the 8533 grade at 1,066.7 MHz
(937.5 ps). The layouts are closed at the faster grade and signed off at
both. The sign-off configurations are `ctr_part` and `ctr_top` for the 7500
grade and `ctr_part_8533` and `ctr_top_8533` for the 8533 grade.

**Status: release 1.6, with open items.** Release 1.6 lays out the top
again, so that the stream inputs' crosstalk and the 7500 grade's power come
back below release 1.4's figures (commit `5757ec3`; record
runs/2026-12-24-release-1.6.rst). The function, the synthesis netlists and
the partition's layout are release 1.5's. On these layouts all four sign-off configurations, `ctr_part`,
`ctr_part_8533`, `ctr_top` and `ctr_top_8533`, give `SIGNOFF PASS` with
`--record` (`ctr_top_8533` on its second run; its first failed `levels` on
a partition GDS written again with new dates after the partition's runs).
Not met, and listed in `signoff/pending` with their
figures: hold with crosstalk at both levels (-4.5 ps partition, -4.2 ps
top), setup with crosstalk on six of the top's stream input ends at the
8533 grade (-6.0 ps), and the 7500 grade's full-load standard-cell power
(77.85 mW against 77.76 mW). The layouts were built in the working copy's
build folder, not from a clean checkout.

## Targets and results

The rows come from the steps of `make signoff` on the layouts of
`5757ec3`, run as the record describes (runs/2026-12-24-release-1.6.rst);
the pending rows that hold the open misses are those of the commit that
carries the record. The last column
names the step. The rate and latency rows come from the testbench on the
RTL, which is the same at both grades. Power rests on the memories'
typical-only views, so it is an estimate. The drop rows give each level's
sign-off figure and the same scaled to 1.25 times the grade's full load
(doc/integration.rst). Crosstalk figures are the router's timing with
coupling (c2) on the sign-off extraction; in functional mode the scan data
pins and scan outputs are judged in shift mode instead (doc/plan.rst,
Crosstalk).

### Grade 8533, 1,066.7 MHz

| target | limit | measured | from |
|---|---|---|---|
| `ctr_part_8533` sign-off | SIGNOFF PASS, with `--record` | PASS, 28 checks | `signoff-part-8533` |
| `ctr_part_8533` setup at SS, hold at FF | not negative | +72.1 ps, +9.7 ps | same |
| `ctr_top_8533` sign-off | SIGNOFF PASS, with `--record` | PASS, 30 checks (second run) | `signoff-top-8533` |
| `ctr_top_8533` setup at SS, hold at FF | not negative | +73.5 ps, +10.0 ps | same |
| static drop at 1.25 times full load, top / partition / sum | 2.375% / 0.625% / 3% | 1.485% / 0.387% / 1.873% (1.04% and 0.27% at sign-off) | sign-off runs, `targets-8533` figures |
| crosstalk, `ctr_part` setup at SS | not negative | +36.1 ps (+72.1 without coupling) | `crosstalk-8533` |
| crosstalk, `ctr_part` hold at FF | not negative | **-4.5 ps**, 81 ends (open) | same |
| crosstalk, `ctr_top` setup at SS | not negative | **-6.0 ps**, 6 stream input ends (open) | same |
| crosstalk, `ctr_top` hold at FF | not negative | **-4.2 ps**, 45 ends (51 in shift mode; open) | same |
| flat setup at SS, hold at FF, functional mode | not negative | +72.1 ps, +9.7 ps | `flat-timing-8533` |
| global skew, flat over both levels | at most 100 ps | 68.8 ps SS, 42.1 ps FF (22,905 clock pins) | same |
| idle standard-cell power | at most 15% of full load | 1.08% (0.96 mW of 88.49 mW) | `targets-8533` |
| quarter-load standard-cell power | at most 40% of full load | 37.08% | same |
| quarter-load memory power | at most 40% of full-load memory power | 28.26% (33.9 against 119.9 mW) | same (estimate) |
| current per bump at 1.25 times full load | (for integration) | 10.3 mA | same |

### Grade 7500, 937.5 MHz

| target | limit | measured | from |
|---|---|---|---|
| `ctr_part` sign-off | SIGNOFF PASS, with `--record` | PASS, 28 checks | `signoff-part` |
| `ctr_part` setup at SS, hold at FF | at least +45 ps, not negative | +127.3 ps, +9.7 ps | same |
| `ctr_top` sign-off | SIGNOFF PASS, with `--record` | PASS, 30 checks | `signoff-top` |
| `ctr_top` setup at SS, hold at FF | at least +45 ps, not negative | +202.7 ps, +10.0 ps | same |
| static drop at 1.25 times full load, top / partition / sum | 2.375% / 0.625% / 3% | 1.310% / 0.340% / 1.650% (0.92% and 0.24% at sign-off) | sign-off runs, `targets-7500` |
| crosstalk, setup at SS, `ctr_part` / `ctr_top` | not negative | +92.9 ps / +127.9 ps | `crosstalk-7500` |
| crosstalk, hold at FF, `ctr_part` / `ctr_top` | not negative | **-4.5 ps / -4.2 ps** (open) | same |
| flat setup at SS, hold at FF, functional mode | not negative | +201.3 ps, +9.7 ps | `flat-timing-7500` |
| standard-cell power at full load, spares included | below 77.76 mW (release 1.0) | **77.85 mW** (open; 77.84 without spares) | `targets-7500` |
| idle standard-cell power | at most 15% of full load | 1.17% (0.91 mW) | same |
| quarter-load standard-cell power | at most 40% of full load | 37.12% | same |
| quarter-load memory power | at most 40% of full-load memory power | 28.68% (30.4 against 106.0 mW) | same (estimate) |
| current per bump at 1.25 times full load | (for integration) | 9.1 mA | same |

### Both grades

| target | limit | measured | from |
|---|---|---|---|
| rate on random IDs | at most 7.0 cycles a candidate | 5.36 | sign-off figure `bench_cycles_per_candidate` |
| latency, last lookup issue to score | at most 24 cycles (28 from the fourth beat) | 21 from the fourth beat | testbench `window`, `reset_core` |
| die area, `ctr_part` / `ctr_top` | at most 27,150 / 168,940 um^2 | 27,148.9 / 168,937.9 um^2 | sign-off goals |
| registers on port paths from their level's mean arrival | at most 46.9 ps, SS and FF | 18.5 ps top (FF), 12.5 ps partition (SS) | `flat-timing` |
| memory clock pins from their partner registers' mean | at most 16 ps | 15.1 ps at worst (bank 3 of `u_part1`, FF); 13.5 ps at SS | `flat-timing` |
| placed cells, whole block, spares included | at most 145,000 | 144,615 (143,235 without spares) | `cell-counts` |
| every register within 50 um of a spare group | at most 50 um | 39.4 um partition, 34.5 um top (9 and 24 groups) | `floorplan-rules` |
| flops behind clock gates | at least 95% | 98.83% with spares, 99.61% without | `targets-8533` |
| SLVT share | at most 25% of instances | 15.81% (22,864 of 144,615) | same |
| macros enabled in idle cycles, banks enabled without a read | none | none | same |
| memory clock edges, power windows and every testbench run | equal to accesses | equal | `targets`, `clock-checks` (seen failing by `clock-checks-faults`) |
| synchronizers beside their launching register or pin | a few um | 1.2 to 3.6 um | top placement stage |
| scan chains | at most 300 flops, within 10% | 103 chains of 221 to 223 | `scan-shift` |
| final partition against its RTL, spares in | equivalent | equivalent | `equiv-final-part` |
| no control output unknown after reset | none | none, RTL and final netlists | `reset-xcheck`, `reset-xcheck-netlist` |
| memory test on the final netlist | passes | passes | sign-off `gatesim` (`+test=bist`, `+test=bist_fault`) |
| timing views against the netlists | within 10 ps | within 6.1 ps, 579 ports, 6 views | `timing-views-check` |
| hand-off set read by the kit alone | HANDOFF-CHECK PASS | not run for release 1.6 (release 1.5: PASS at `8ffa569`) | `make handoff-check` |

### Placed size

The plan estimated about 125,000 placed cells; the limit is 145,000. The
final layouts hold 144,615 (`make cell-counts`, from the final DEF files;
synthesis counts from the sign-off figure `synth_cells`).

| cells | `ctr_part` | `ctr_top` own | whole block |
|---|---|---|---|
| synthesis | 21,661 | 29,837 | 116,481 |
| logic after layout | 21,825 | 29,840 | 117,140 |
| spares | 207 | 552 | 1,380 |
| port buffers | 433 | 448 | 2,180 |
| repair buffers | 1,422 | 5,328 | 11,016 |
| hold buffers before the ECO stage | 789 | 3,437 | 6,593 |
| ECO hold cells | 319 | 1,524 | 2,800 |
| clock tree | 325 | 2,206 | 3,506 |
| **placed cells** | **25,320** | **43,335** | **144,615** |
| taps | 4,700 | 9,080 | 27,880 |
| fill | 374,956 | 1,536,032 | 3,035,856 |
| memories | 8 | 8 | 40 |

The whole block counts the top once and the partition four times. Placed
cells are logic, spares, buffers and the clock tree, as the sign-off figure
`placed_cells` counts them; taps, fill and memories are listed apart. The
clock tree counts every cell that the clock stage names `clk_`, the
hand-placed trunk and the delay cells included. `make buffer-classes` sorts
the hold and repair buffers by the path they serve.

## Release 1.6

Release 1.6 lays out the top again from its placement; the function, the
synthesis netlists, the partition's layout and the top's placement are
release 1.5's (runs/2026-12-24-release-1.6.rst). Release 1.5's layout was
worse than release 1.4's on the top's crosstalk and the 7500 grade's power,
and its rows in `signoff/pending` had been moved to the worse figures; the
rows went back to release 1.4's figures first, and the project's crosstalk
and power steps then failed on release 1.5's results.

Causes found and mended:

- The routing stage's table hold repair had turned 283 of the stream input
  ports' buffers into delay cells, which drove the 70 um from the spine's
  edge to the capture registers, and the ECO put 270 delay cells at the far
  end of the ports' wires over the partition, where the edge is slow. With
  coupling the same paths missed hold at FF and setup at SS. The hold
  repairs now leave the port buffers as they are and pad beside the
  registers; the ECO puts no delay on a port's wire, sizes up a weak driver
  of a still failing end, and tries every input along its path.
- The ECO's later rounds lost every new hold cell that took a number left
  by a cell trimmed in the same round: the 153 cells "without a site" of
  release 1.5 (60 in release 1.4). The rounds now name their cells after
  placement.
- The clock stage's target, the arrival that 97% of the spine's registers
  met, had risen 11 ps into a tail of 18 clock gates with spread registers,
  and every other gate and leaf was delayed to it. The target is now the 95%
  arrival. The top's clock tree has 2,206 cells (2,479) and takes 0.35 mW
  less at the 7500 grade's full load on the flow's extraction
  (`make power-by-kind`); the RTL repair's 583 cells keep their 0.18 mW.

Against release 1.5 (and 1.4), on the sign-off extraction: the top's hold
with coupling is -4.2 ps at 45 ends (-38.8 ps at 80; -28.5 ps at 118), now
at internal ends that the ECO met at zero margin on the flow's extraction,
with the stream input paths met; setup with coupling at the 8533 grade is
-6.0 ps at 6 stream input ends (-65.8 ps at 97; -71.3 ps at 57); full-load
standard-cell power at the 7500 grade is 77.85 mW (78.21; 77.93). Setup
at SS on the tables rose to +73.5 ps at the 8533 grade (+56.1 ps).

Open, with the reason (rows in `signoff/pending`):

- `ctr_top_8533` signed off on a second run. The first passed 33 checks
  and failed `levels`: a make call wrote the partition's GDS again, with
  new dates and the same geometry, after the partition's runs had judged
  it, and the run counted no power for the partitions. The judged GDS was
  put back, and the second run passed.
- Crosstalk on the sign-off extraction: hold at FF -4.5 ps at 81 partition
  ends (release 1.4's partition) and -4.2 ps at 45 top ends (51 in shift
  mode); setup at SS -6.0 ps at 6 of the top's stream input ends at the 8533
  grade, at port buffers that take the slow edge at the end of their wire.
- Full-load standard-cell power at the 7500 grade: 77.85 mW against the
  cap of 77.76 mW.
- The memory clock pins pass with 0.9 ps to spare (15.1 ps at FF, in a
  partition), as in release 1.5.
- `make handoff` and `make handoff-check` were not run for release 1.6; the
  layouts were built in the working copy's build folder, not from a clean
  checkout; several sign-off steps were run by hand with `make signoff`'s
  targets, as the record lists.
- Carried over from release 1.4: no glitch analysis; the carry chain of the
  sums of eight squares; typical-only memory views; the partial DRC deck;
  flat shift timing with `test_mode` free; no metal fill; estimated antenna
  areas; the same parasitics at SS, TT and FF; the clock gate checks as
  make targets; mutant survivors (the top's run names survivor 10, the
  partition's 16 and 19); the testbench's memory test cases are directed,
  with no random traffic around a request, and do not check `STATUS` bit 1.

## Release 1.5

Release 1.5 repairs two RTL faults that the testbench had not seen
(runs/2026-12-24-release-1.5.rst):

- `m_axis_tvalid` could stay high one cycle past the interface's 4-cycle
  reset bound, with a score that a core reset should have dropped. The
  egress register now enters reset with the idle controller.
- A memory test request could overtake packets that ingress had already
  taken: a candidate lost its score, a write was split around the March, a
  read saw the wiped tables and a `CONTROL` write of 1 survived the test.
  The ingress port now closes at the next packet boundary while a request
  waits, every packet taken before it is handled first, and an abort while
  the request waits takes effect in its place.

Each has testbench cases in the `reset_core` and `bist` runs that fail on
the RTL before the change. The interface specification states the memory
test's place, abort and data, when the clock stops, how the two counters
count, and other points that a reader had to guess; the plan's bump-site
figure is on the real die; the sign-off description gives the true reason
for the crossing of `aborted` and the fail bits.

The project's checks that read `signoff/pending` now key each row by level,
grade, mode and check, hold a listed miss to its figures, and fail on a
new, worse or stale miss (`make pending-faults`, in CI).

The partition's RTL and layout are release 1.4's; its sign-off figures
repeat exactly. The top was laid out again. Against release 1.4 its
memory clock pins now lie within 16 ps (15.1 ps at worst, in a partition),
and the rows that listed 23.5 ps were taken out. The top's setup at SS fell
from +67.4 ps to +56.1 ps at the 8533 grade, and it holds 982 more placed
cells (575 more from synthesis).

Release 1.5's open items and figures are in its record; release 1.6
below states what is open now.

## Release 1.4

Release 1.4's candidate is commit `0207e67`. Its `make signoff` from a
clean checkout with an empty build folder and an empty home folder passed
the four sign-off runs and failed flat timing (runs/2026-12-23-release-1.4.rst). It closes crosstalk in
the base layers where the layout allows: a scripted ECO stage on each
level's routed database places delay cells for hold at FF with the router's
coupling, with setup at SS with coupling held in the same session
(runs/2026-12-23-memory-pins.rst, runs/2026-12-23-boundary-ports.rst,
runs/2026-12-23-crosstalk-views.rst, runs/2026-12-23-partition-drop.rst,
runs/2026-12-23-slvt.rst). Function, RTL, ports, outlines, grades, the
locked limits, the testbench and the spare groups are as in release 1.3.
Two earlier release runs failed and are listed in the release record.

Done, with what judged it:

- Hold at FF with coupling in the partition reads 0.0 ps on the flow's
  extraction after the ECO stage (setup at SS with coupling -26.3 ps there,
  at scan data ends that the analysis judges in shift mode); on the
  sign-off extraction setup with coupling passes (+36.1 ps at the 8533
  grade) and hold reads -4.5 ps (open, below). The memories' input pins lost 81 ps of
  hold at the median to the coupling model; spacing, double width and
  spacing, and a buffer per column pair were each sized on a detailed-routed
  partition and did not pay (doc/plan.rst, Signal integrity closure). A
  delay cell ahead of each failing path's first branch, placed by the ECO
  stage, closes them: 319 cells a partition.
- The ECO stage (`eco` in each level's flow) runs after routing and before
  sign-off, with both corners loaded and zero hold margin under the coupling
  aim, routes incrementally, extracts again, and runs up to five rounds. It
  uses no spare cell. `cell-counts` runs after each level's stage. Hold
  repair before routing stays on the tables.
- The top's boundary capture registers hang on a clock root of their own:
  the top puts no hold buffer on the partition boundary (814 in release 1.3).
  The top's crosstalk sessions read the partition's views written under the
  coupling aim; sign-off and the hand-off read the table views.
- The crosstalk analysis takes sign-off's reference register for port
  budgets and reads output budgets as sign-off times them.
- The partition's drop: release 1.3's rise came from clock buffers at row
  ends fed from one side only. Strap pairs at the row ends bring it back to
  0.27% (8533 grade) and 0.24% (7500 grade) at sign-off. The project's own check judges each level at
  1.25 times full load against 2.375% (top) and 0.625% (partition) and the
  sum against 3%.
- The hold-buffer ceilings are retired; placed cells stay at most 145,000:
  143,411 (142,031 without spares; the partition's
  ECO 319 cells, the top's 1,430) in the whole block.
- SLVT: the census finds the extra SLVT cells in the repairs that time with
  coupling (record "SLVT census"); SLVT is 15.98% of instances.

Open, with the reason:

- Flat timing fails on one linear memory's clock pin at the top, 23.5 ps at
  FF and 18.0 ps at SS from its partner registers' mean against 16 ps
  (15.5 ps at worst in release 1.3). The check prints the worst memory
  only; the cause in the release 1.4 flow was not traced.
- Crosstalk on the sign-off extraction: hold at FF -4.5 ps at 81 partition
  ends, which read 0.0 ps on the flow's extraction where the ECO stage
  judged them, so its zero margin there is too little; the top -28.5 ps
  (118 ends) and, at the 8533 grade, setup -71.3 ps (57 ends) on the stream
  input paths (`crosstalk-8533`, `crosstalk-7500`).
- Full-load standard-cell power at the 7500 grade: 77.93 mW against 77.76
  mW (`targets-7500` fails; 77.42 mW in release 1.3). Idle (1.14%) and
  quarter load (37.20%) pass; at the 8533 grade the drop at 1.25 times full
  load is 1.486% top, 0.388% partition, 1.874% together, all within shares.
- Not run for `0207e67`: `make handoff` and `make handoff-check`. The layout pictures are release
  1.3's.
- Hold at FF and setup at SS with coupling at the top, on the stream input
  paths into the ingress registers (`s_axis_tdata`, `s_axis_tuser`):
  on the flow's extraction after the ECO stage -34.2 ps of hold at FF and
  -59.7 ps of setup at SS (`u_ingress.entry_data`). The ingress registers and their hold cells fill the strip
  behind the ports, so the ECO's delays there cannot all find a site beside
  their pins, and those it places slow the same paths' setup with coupling.
  Three cures were tried (the hold delay at the port buffer, the registers
  at the port, the registers within 60 um of it). They are in
  `signoff/pending`.
- With coupling, a few of the top's clock pins read up to 3.2 ps over the
  60 ps clock slew limit at SS in the flow's crosstalk report; sign-off,
  on the tables, passes clock slew.
- Carried over from release 1.3: no glitch analysis (the nets without
  timing windows are protected by spacing); the carry chain of the sums of
  eight squares; typical-only memory views; the partial DRC deck; flat
  shift timing with `test_mode` free; no metal fill; estimated antenna
  areas; the same parasitics at SS, TT and FF; the clock gate checks as make
  targets; mutant survivors (runs/2026-12-21-mutants-second.rst).

Figures of that run:

| target | limit | measured | from |
|---|---|---|---|
| `ctr_part_8533` sign-off | SIGNOFF PASS, with `--record` | PASS, 28 passed, 6 not applicable | `signoff-part-8533` |
| `ctr_part_8533` setup at SS, hold at FF | not negative | +72.1 ps, +9.7 ps | same |
| `ctr_part` sign-off | SIGNOFF PASS, with `--record` | PASS, setup +127.3 ps, hold +9.7 ps | `signoff-part` |
| `ctr_top` sign-off | SIGNOFF PASS, with `--record` | PASS, setup +196.6 ps, hold +11.8 ps, drop 0.92% at sign-off | `signoff-top` |
| `ctr_part` static drop at sign-off | (judged at 1.25 times full load by `targets`) | 0.27% (8533), 0.24% (7500) | sign-off runs |
| `ctr_top_8533` sign-off | SIGNOFF PASS, with `--record` | PASS, 30 passed, 4 not applicable | `signoff-top-8533` |
| `ctr_top_8533` setup at SS, hold at FF | not negative | +67.4 ps, +11.8 ps | same |
| `ctr_top_8533` static drop at sign-off | (judged at 1.25 times full load by `targets`) | 1.04% | same |
| flat setup at SS, hold at FF, functional mode | not negative | +67.2 / +9.7 ps (8533), +196.4 / +9.7 ps (7500) | `flat-timing-8533`, `flat-timing-7500` |
| global skew, flat over both levels | at most 100 ps | 77.5 ps SS, 45.3 ps FF | same |
| port registers from their level's mean arrival | at most 46.9 ps | 23.2 ps top (FF), 12.5 ps partition (SS) | same |
| memory clock pins from their partner registers' mean | at most 16 ps | **23.5 ps FF, 18.0 ps SS** at `u_linear.g_bank[1]` (fails) | same |
| placed cells, whole block, spares included | at most 145,000 | 143,411 | `cell-counts` |
| SLVT share | at most 25% of instances | 15.98% | `target-activity` |
| flops behind clock gates | at least 95% | 98.83% with spares, 99.61% without | same |
| macros enabled in idle cycles, banks enabled without a read, memory clock edges | none, none, equal to accesses | none, none, equal | same |


## Release 1.3

Release 1.3 is commit `e4455ce`: the layouts and sign-off of `64760d8`,
whose clean run it follows with two mended check scripts. It prepares the
base layers for tapeout:
crosstalk is analysed at both levels and grades, the nets that must not
glitch are protected, spare cells stand ready for metal-only changes, and
the two margins that sat at their limits are mended
(runs/2026-12-23-crosstalk-start.rst, runs/2026-12-23-spares.rst,
runs/2026-12-23-crosstalk-closure.rst, runs/2026-12-23-release-1.3.rst).
Function, RTL, ports, outlines, grades and the locked limits are as in
release 1.2.

Closed:

- `make crosstalk GRADE=...` times both levels' final layouts on the
  sign-off extraction with the router's coupling factor at 2 and at 1, every
  other factor fixed, setup at SS and hold at FF in both modes. It lists the
  nets with the largest delta with their length, layers and neighbours, every
  clock domain crossing's wire, and a bound for what the abstracts hide, and
  fails on a missing input or an unread line. `make signoff` runs it at both
  grades.
- Every layout stage times with coupling, so setup repair sizes drivers and
  adds repeaters where crosstalk breaks a path. The partition's setup with
  coupling went from -144.1 ps to +33.8 ps at the 8533 grade, at no cost
  without it (+49.9 to +80.9 ps at sign-off).
- Resets, `scan_en`, `test_mode`, clock gate enables, the memories' chip
  enable, write enable and address, every clock net and the TAP/core
  crossings are routed at double spacing, and the top's clock trunk to the
  partition pins at double width and spacing. Each synchronizer's first flop
  is placed and fixed beside its launching register or pin (1.2 to 3.6 um).
  The router's noise cures are off at both levels.
- Spare groups of 21 LVT cells (inverters, NAND2, NOR2, AOI22, OAI22, XOR2,
  buffers, two scan flops, a flop with asynchronous set and reset, a clock
  gate) with tie cells: 9 in the partition and 24 at the top, 1,380 cells,
  every register within 50 um of a group, checked by `check-floorplan` in CI.
  Their places are in doc/integration.rst, and the pictures outline them.
- Memory clock pins land within 16 ps of their partner registers, and the
  partition's egress ports take no hold buffer: the route and ECO stages now
  read the constraints on the wires, so the port budgets count from
  sign-off's reference register.

Open, with the reason:

- Hold at FF with crosstalk: -54.9 ps in the partition and -61.9 ps at the
  top at both grades. The router's coupling hastens every early edge on a
  long net, by up to 100 ps along the memories' write data broadcast, and
  each of three flows that closed it took 2,233 to 4,441 hold buffers a
  partition against the ceiling of 1,213 (runs/2026-12-23-crosstalk-closure.rst).
  Hold is repaired on the tables.
- Setup at SS with crosstalk at the top: -56.0 ps at the 8533 grade on 43
  input port paths (`s_axis_tuser` into the ingress registers), which carry
  the hold buffers that the ports' minimum delay asks for. The analysis now
  counts output budgets as sign-off does and times the partitions through
  their coupled views with coupling on; these figures predate both
  (run record "Crosstalk port references and coupled partition views").
- The partition's static drop at 1.25 times full load: 0.62% at the 8533
  grade and 0.54% at the 7500 grade, listed against a share of 0.5% (release
  1.2: 0.38%). That share is the partition's at full load; at 1.25 times full
  load, as the plan's power section derives it, the share is 0.625%, which
  0.62% met by 0.005%. Its sign-off drop rose from 0.27% to 0.43%, which
  release 1.4 traced to clock buffers at row ends fed from one side only, not
  to the crosstalk-aware repair's power.
- Hold buffers in the whole block: 6,902 against 6,413. The partition's 207
  egress buffers went, the top now pads the partition boundary (814), and
  the crosstalk-aware setup repair leaves faster paths to pad; another
  placement draw gave 8,793.
- The crosstalk analysis is the router's model on each level's abstracts;
  no glitch analysis exists here, so the nets without timing windows are
  protected by spacing instead.
- Carried over from release 1.2: the sums of eight squares end in a
  majority-cell carry chain, not a parallel-prefix adder; typical-only
  memory views, so their timing and power are estimates; the sign-off DRC
  deck covers part of each die's windows; flat shift timing leaves
  `test_mode` free, a superset of shift mode; no metal fill; estimated
  antenna areas; the same parasitics at SS, TT and FF; the clock gate checks
  as make targets; mutant survivors (10 at the top, 16 and 19 in the
  partition, argued in runs/2026-12-21-mutants-second.rst).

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
review or a failing test: release 1.1's memory clock gates, and release 1.5's
egress reset window and memory test request, each with testbench cases that
fail before the change.

## Documents

- `doc/plan.rst`: the plan (structure, sizes, floorplan, clocks, power, test).
- `doc/interface.rst`: ports, packets, registers, number formats and ordering,
  enough to verify from.
- `doc/integration.rst`: placement, spare groups, routing rules, views,
  clocks, budgets, test and power, for the chip team; `doc/spare_groups.rst`
  is generated by `make spare-groups`.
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
    make crosstalk      # crosstalk on the final layouts and the sign-off extraction (GRADE=...)
    make spare-groups   # the spare groups' places for the integration notes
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
| flat timing and global skew | `flat-timing` | both levels' netlists and parasitics, both modes, SS and FF, at the grade's period; port registers within 46.9 ps and memory clock pins within 16 ps of their means |
| crosstalk | `crosstalk` | both levels with the router's coupling at 2 and at 1 on the sign-off extraction, setup at SS and hold at FF, both modes, the top through the partition's table views at 1 and its coupled views at 2; the nets with the largest delta, the crossings' wires, what the abstracts hide |
| grade files | `grades-check` | each grade's generated constraints and design descriptions match `designs/grades.mk` |
| gating, Vt, macro enables, power ratios | `targets` | the power and gating targets, and the power figures for integration |
| floorplan and scan rules | `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers; every register within 50 um of a spare group, and each group whole, tied and off the chains (seen failing with a group removed) |
| placed size | `cell-counts`, `cell-counts-part`, `cell-counts-top` | cells by class, spares and the ECO stage's hold and other cells apart, hold cells of every stage reported; placed cells of the whole block at most 145,000, a partition alone judged on its four copies and the top alone with the partition's count (seen failing with a lowered ceiling) |
| timing views | `validate-views`, `views-pessimism` | each view against the netlists, and what the views leave out |
| hand-off set | `handoff-check`, `handoff-faults` | the set read as an integrator would, and seen failing on broken copies |
| memory clock gates | `clock-checks`, `clock-checks-faults`, `clock-mutants` | each memory's clock edges equal its accesses, the root gate quiet while asleep; seen failing on gates held open; gate enable mutants killed |
| final partition against its RTL | `equiv-placed` on the final database | the chains stitched again after the clock tree change no function |
| pending rows | `pending-faults` | each check that reads `signoff/pending` holds a listed miss to the figures of its row, keyed by level, grade, mode and check, and fails on a miss with no row, a worse one or a row whose check passes (23 planted cases, in CI) |
| buffer classes | `buffer-classes` | every hold, repair and clock delay buffer sorted by the path it serves |
| SLVT census | `vt-census` | each level's SLVT cells by the stage that added or swapped each one in, by kind and by region of the die |
