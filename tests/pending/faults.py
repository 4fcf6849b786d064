import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GRADE = "8533"
CAUSE = "synthetic miss of the fault cases"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)


def tsv(path, columns, rows):
    write(path, "\n".join("\t".join(str(value) for value in row) for row in [columns] + rows) + "\n")


# CROSSTALK SESSIONS
# Every session meets timing with coupling but two: the partition's hold in
# functional mode and the top's setup in functional mode.
CROSSTALK_MISSES = {("ctr_part", "func", "hold"): (-4.5, 81), ("ctr_top", "func", "setup"): (-71.3, 57)}

PATH_TEXT = """Startpoint: u_launch (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_capture/D (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

   Cap   Slew  Delay   Time  Description
-----------------------------------------------------------
                 0.0    0.0 clock core_clk (rise edge)
   1.0   10.0   20.0   20.0 ^ u_capture/D (DFFHQNx1_ASAP7_75t_L)
                       20.0 data arrival time

                {slack:.1f}   slack ({verdict})
"""

RULES_TEXT = """Metal 4 UNDER 5
DIST count 2 width 0.024
0.024 0.0001 0.00002 0.009
0.048 0.00005 0.00003 0.009
Metal 5 OVER 4
DIST count 2 width 0.024
0.024 0.0001 0.00002 0.008
0.048 0.00005 0.00003 0.008
"""


def crosstalk_inputs(folder):
    for level in ("ctr_part", "ctr_top"):
        for mode in ("func", "shift"):
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                session = os.path.join(folder, f"{level}-{mode}-{corner}")
                wns, failing = CROSSTALK_MISSES.get((level, mode, check), (10.0, 0))
                write(os.path.join(session, "run.log"), "crosstalk session\n")
                write(os.path.join(session, "session.txt"), "seconds 1\nend\n")
                for coupling, slack, count in (("1", 12.0, 0), ("2", wns, failing)):
                    scan = "scan_data_wns_ps 5.0\nscan_data_failing 0\n" if mode == "func" else ""
                    write(os.path.join(session, f"coupling_{coupling}", "summary.txt"),
                          f"level {level}\nmode {mode}\nconstraints {mode}.sdc\ncorner {corner}\ncheck {check}\n"
                          f"coupling {coupling}\nfactors synthetic\nwns_ps {slack}\n"
                          f"tns_ps {min(slack, 0.0) * count}\nfailing {count}\n{scan}end\n")
                    write(os.path.join(session, f"coupling_{coupling}", "paths.txt"),
                          PATH_TEXT.format(slack=slack, verdict="VIOLATED" if slack < 0 else "MET"))
                tsv(os.path.join(session, "nets.tsv"),
                    ("net", "wire_um", "layers", "delta_ps", "stage_c1_ps", "stage_c2_ps", "slack_c1_ps",
                     "slack_c2_ps", "slew_ps", "cap_ff"),
                    [("net_a", 10.0, "M2", 1.0, 5.0, 6.0, 12.0, wns, 20.0, 1.0)])
                tsv(os.path.join(session, "top_nets.tsv"),
                    ("rank", "net", "delta_ps", "wire_um", "layers", "rule", "wire_ff", "coupled_ff",
                     "neighbours_ff"),
                    [(1, "net_a", 1.0, 10.0, "M2", "default", 1.0, 0.5, "net_b 0.5")])
        layout = os.path.join(folder, f"{level}-func-slow")
        tsv(os.path.join(layout, "edges.tsv"),
            ("copy", "edge", "layer", "net", "distance_um", "from_um", "to_um"), [])
        tsv(os.path.join(layout, "layers.tsv"), ("layer", "wire_um"), [("M2", 100.0)])
        tsv(os.path.join(layout, "crossings.tsv"),
            ("from", "from_clock", "to", "to_clock", "entry", "capture_pin", "distance_um", "nets", "wire_um",
             "layers", "rules", "wire_ff", "coupled_ff", "neighbours_ff"), [])
        write(os.path.join(layout, "crossing_check.txt"), "clocks core_clk\nlisted 0\nunlisted 0\nend\n")
        if level == "ctr_part":
            tsv(os.path.join(layout, "pins.tsv"), ("pin", "layer", "edge", "depth_um", "from_um", "to_um"),
                [("pin_a", "M4", "left", 0.5, 1.0, 1.1), ("pin_b", "M4", "left", 0.5, 2.0, 2.1)])
        else:
            tsv(os.path.join(layout, "copies.tsv"),
                ("copy", "orient", "x0_um", "y0_um", "x1_um", "y1_um", "pin_nets", "open_layers",
                 "supply_cover_percent"), [("u_part0", "R0", 0, 0, 10, 10, 2, "M5,M6", 50.0)])
            tsv(os.path.join(layout, "over.tsv"), ("copy", "layer", "net", "length_um"), [])
    write(os.path.join(folder, "rules"), RULES_TEXT)


def crosstalk_command(folder):
    return ["scripts/crosstalk_report.py", "--grade", GRADE, "--rules", os.path.join(folder, "rules"), folder]


# POWER FIGURES
# The partition's drop, 0.7% at sign-off and unscaled, misses its 0.625%
# share. The top and the sum pass.
def power_inputs(folder):
    for window, cells, macros in (("full", 0.07793, 0.12), ("quarter", 0.028, 0.034), ("idle", 0.001, 0.0)):
        write(os.path.join(folder, f"power_{window}.txt"),
              f"standard_cell_w {cells}\nmacro_w {macros}\nstandard_cell_leakage_w 0.001\nmacro_leakage_w 0.002\n"
              f"spare_w 0.000002\nspare_leakage_w 0.0000001\n")
    write(os.path.join(folder, "cells.lib"), "library (cells) {\n  nom_voltage : 0.7 ;\n}\n")
    write(os.path.join(folder, "bumps.txt"), "0 0 VDD\n50 0 VSS\n")
    for level, drop in (("ctr_top", 1.0), ("ctr_part", 0.7)):
        write(os.path.join(folder, f"{level}.json"),
              json.dumps({"top": level, "figures": {"ir_drop_pct": drop, "power_mw": 1000.0}}))


def power_figures_command(folder):
    return ["scripts/power_figures.py", "--grade", GRADE,
            "--workload", os.path.join(folder, "power_full.txt"), "--quarter", os.path.join(folder, "power_quarter.txt"),
            "--idle", os.path.join(folder, "power_idle.txt"),
            "--leakage", f"SS={os.path.join(folder, 'power_full.txt')}",
            "--leakage", f"FF={os.path.join(folder, 'power_full.txt')}",
            "--liberty", os.path.join(folder, "cells.lib"), "--bumps", os.path.join(folder, "bumps.txt"),
            "--signoff", f"ctr_top={os.path.join(folder, 'ctr_top.json')}",
            "--signoff", f"ctr_part={os.path.join(folder, 'ctr_part.json')}",
            "--share", "ctr_top=2.375", "--share", "ctr_part=0.625", "--output", os.path.join(folder, "figures.txt")]


# FULL-LOAD POWER
# The same windows, 77.93 mW of standard-cell power at full load.
def power_ratios_command(folder, below="77.76"):
    return ["scripts/power_ratios.py", "--grade", "7500", "--full-load-below", below,
            "--workload", os.path.join(folder, "power_full.txt"), "--quarter", os.path.join(folder, "power_quarter.txt"),
            "--idle", os.path.join(folder, "power_idle.txt")]


# CELL COUNTS
# Ten logic cells a partition and twenty at the top make 60 placed cells.
def def_text(design, components):
    lines = [f"DESIGN {design} ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN"]) + "\n"


def cell_inputs(folder):
    write(os.path.join(folder, "ctr_part.def"),
          def_text("ctr_part", [(f"logic_{index}", "NAND2xp33_ASAP7_75t_L") for index in range(10)]))
    write(os.path.join(folder, "ctr_top.def"),
          def_text("ctr_top", [(f"logic_{index}", "NAND2xp33_ASAP7_75t_L") for index in range(20)]
                   + [(f"u_part{index}", "ctr_part") for index in range(4)]))


def cell_counts_command(folder, ceiling="50"):
    return ["scripts/cell_counts.py", "--part", os.path.join(folder, "ctr_part.def"),
            "--top", os.path.join(folder, "ctr_top.def"), "--cells-block", ceiling]


# FLAT TIMING LOGS
# One top memory lies 23.5 ps (FF) and 18.0 ps (SS) from its partners' mean.
MEMORY = "u_linear.g_bank[1].u_sram.g_narrow.u_macro"


def flat_inputs(folder):
    for corner, offset in (("SS", 18.0), ("FF", 23.5)):
        write(os.path.join(folder, f"func-{corner}.log"),
              f"FLAT func {corner} memory_clock_pin {offset:.1f} ps {MEMORY}\n"
              f"FLAT func {corner} memory_clock_pins {offset:.1f} ps from their partner registers' mean at worst, "
              f"over 40 memories (limit 16), {MEMORY}\nFLAT PASS\n")


def flat_command(folder):
    return ["scripts/flat_memories.py", "--grade", GRADE, folder]


# CASES
# Each case runs one script on its synthetic inputs with a pending list of
# its own. A listed miss must stay open with exit 0. Every other case must
# exit 1 and print the line that names the fault.
SIGNOFF_ROW = "ctr_top:timing  a sign-off row, which the project's scripts leave alone"
PART_HOLD = f"crosstalk-part-{GRADE}-func-hold  -4.5 ps 81 ends  {CAUSE}"
TOP_SETUP = f"crosstalk-top-{GRADE}-func-setup  -71.3 ps 57 ends  {CAUSE}"
PART_DROP = f"drop-part-{GRADE}-func-static  0.700 %  {CAUSE}"
FULL_LOAD = f"power-block-7500-func-full-load  77.93 mW  {CAUSE}"
CELLS = f"cells-block-placed  60 cells  {CAUSE}"
MEMORY_FF = f"flat-top-{GRADE}-func-memory-clock-ff  23.5 ps  {CAUSE}"
MEMORY_SS = f"flat-top-{GRADE}-func-memory-clock-ss  18.0 ps  {CAUSE}"


def cases(folders):
    crosstalk = crosstalk_command(folders["crosstalk"])
    figures = power_figures_command(folders["power"])
    ratios = power_ratios_command(folders["power"])
    cells = cell_counts_command(folders["cells"])
    flat = flat_command(folders["flat"])
    return [
        ("crosstalk-listed", crosstalk,
         [SIGNOFF_ROW, PART_HOLD, TOP_SETUP, f"crosstalk-top-7500-func-hold  -1.0 ps 1 ends  {CAUSE}", MEMORY_FF], 0,
         r"^CROSSTALK OPEN grade 8533: every miss is held by its pending row$"),
        ("crosstalk-worse-slack", crosstalk,
         [PART_HOLD, f"crosstalk-top-{GRADE}-func-setup  -60.0 ps 57 ends  {CAUSE}"], 1,
         r"^CROSSTALK FAIL ctr_top func setup: .* worse than its pending row \(-60\.0 ps, 57 ends\) "
         r"\(crosstalk-top-8533-func-setup\)$"),
        ("crosstalk-worse-ends", crosstalk,
         [f"crosstalk-part-{GRADE}-func-hold  -4.5 ps 80 ends  {CAUSE}", TOP_SETUP], 1,
         r"^CROSSTALK FAIL ctr_part func hold: .* worse than its pending row \(-4\.5 ps, 80 ends\)"),
        ("crosstalk-unlisted", crosstalk, [SIGNOFF_ROW, PART_HOLD], 1,
         r"^CROSSTALK FAIL ctr_top func setup: WNS -71\.3 ps at 57 ends with coupling, not on the pending list "
         r"\(crosstalk-top-8533-func-setup\)$"),
        ("crosstalk-stale", crosstalk,
         [PART_HOLD, TOP_SETUP, f"crosstalk-top-{GRADE}-shift-hold  -28.5 ps 123 ends  {CAUSE}"], 1,
         r"^CROSSTALK FAIL ctr_top shift hold: .* passes now, so its pending row must be taken out"),
        ("crosstalk-unreadable-row", crosstalk,
         [f"crosstalk-part-{GRADE}-func-hold  -4.5ps 81 ends  {CAUSE}", TOP_SETUP], 1,
         r"^CROSSTALK FAIL ctr_part func hold: .* its pending row is unreadable"),
        ("crosstalk-unknown-key", crosstalk,
         [PART_HOLD, TOP_SETUP, f"crosstalk-top-{GRADE}-func-hodl  -1.0 ps 1 ends  {CAUSE}"], 1,
         r"^CROSSTALK FAIL .*: crosstalk-top-8533-func-hodl names no check of this run$"),
        ("drop-listed", figures, [SIGNOFF_ROW, PART_DROP], 0,
         r"^OPEN static drop of ctr_part 0\.700% .* held by its pending row \(0\.700 %\) \(drop-part-8533-func-static\)$"),
        ("drop-worse", figures, [f"drop-part-{GRADE}-func-static  0.650 %  {CAUSE}"], 1,
         r"^FAIL static drop of ctr_part 0\.700% .* worse than its pending row \(0\.650 %\)"),
        ("drop-unlisted", figures, [SIGNOFF_ROW], 1,
         r"^FAIL static drop of ctr_part 0\.700% .* not on the pending list \(drop-part-8533-func-static\)$"),
        ("drop-stale", figures, [PART_DROP, f"drop-top-{GRADE}-func-static  1.000 %  {CAUSE}"], 1,
         r"^FAIL static drop of ctr_top .* passes now, so its pending row must be taken out"),
        ("full-load-listed", ratios, [SIGNOFF_ROW, FULL_LOAD], 0,
         r"^OPEN full-load standard-cell power 77\.9300 mW, .* held by its pending row \(77\.93 mW\)"),
        ("full-load-worse", ratios, [f"power-block-7500-func-full-load  77.90 mW  {CAUSE}"], 1,
         r"^FAIL full-load standard-cell power 77\.9300 mW, .* worse than its pending row \(77\.90 mW\)"),
        ("full-load-unlisted", ratios, [SIGNOFF_ROW], 1,
         r"^FAIL full-load standard-cell power 77\.9300 mW, .* not on the pending list "
         r"\(power-block-7500-func-full-load\)$"),
        ("full-load-stale", power_ratios_command(folders["power"], below="78.00"), [FULL_LOAD], 1,
         r"^FAIL full-load standard-cell power .* passes now, so its pending row must be taken out"),
        ("cells-listed", cells, [SIGNOFF_ROW, CELLS], 0,
         r"^OPEN placed cells, whole block 60, at most 50, held by its pending row \(60 cells\)"),
        ("cells-worse", cells, [f"cells-block-placed  58 cells  {CAUSE}"], 1,
         r"^FAIL placed cells, whole block 60, at most 50, worse than its pending row \(58 cells\)"),
        ("cells-unlisted", cells, [SIGNOFF_ROW], 1,
         r"^FAIL placed cells, whole block 60, at most 50, not on the pending list \(cells-block-placed\)$"),
        ("cells-stale", cell_counts_command(folders["cells"], ceiling="100"), [CELLS], 1,
         r"^FAIL placed cells, whole block 60, at most 100, passes now, so its pending row must be taken out"),
        ("memory-clock-listed", flat, [SIGNOFF_ROW, MEMORY_FF, MEMORY_SS], 0,
         r"^FLAT OPEN func FF 1 of ctr_top's memory clock pins .* held by its pending row \(23\.5 ps\)"),
        ("memory-clock-worse", flat, [f"flat-top-{GRADE}-func-memory-clock-ff  22.0 ps  {CAUSE}", MEMORY_SS], 1,
         r"^FLAT FAIL func FF .* 23\.5 ps at worst .* worse than its pending row \(22\.0 ps\)"),
        ("memory-clock-unlisted", flat, [MEMORY_SS], 1,
         r"^FLAT FAIL func FF .* 23\.5 ps at worst .* not on the pending list \(flat-top-8533-func-memory-clock-ff\)$"),
        ("memory-clock-stale", flat,
         [MEMORY_FF, MEMORY_SS, f"flat-part-{GRADE}-func-memory-clock-ff  17.0 ps  {CAUSE}"], 1,
         r"^FLAT FAIL func FF ctr_part's memory clock pins within 16 ps .* passes now, so its pending row must be "
         r"taken out"),
    ]


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} SCRATCH")
        return 2
    scratch = os.path.abspath(sys.argv[1])
    shutil.rmtree(scratch, ignore_errors=True)
    folders = {name: os.path.join(scratch, name) for name in ("crosstalk", "power", "cells", "flat")}
    crosstalk_inputs(folders["crosstalk"])
    power_inputs(folders["power"])
    cell_inputs(folders["cells"])
    flat_inputs(folders["flat"])

    failed = 0
    for name, command, rows, status, expected in cases(folders):
        pending_path = os.path.join(scratch, f"{name}.pending")
        log_path = os.path.join(scratch, f"{name}.log")
        write(pending_path, "".join(row + "\n" for row in rows))
        try:
            run = subprocess.run([sys.executable] + command + ["--pending", pending_path], cwd=ROOT,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
            output, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired:
            output, code = "", "a time-out"
        write(log_path, output)
        found = [line for line in output.splitlines() if re.search(expected, line)]
        kind = "LISTED" if status == 0 else "FAULT"
        if code == status and found:
            outcome = "open as expected" if status == 0 else "failed as expected"
            print(f"{kind} {name}: {outcome}: {found[0]}")
        else:
            failed += 1
            print(f"{kind} {name}: NOT as expected (exit {code}, log {log_path})")
    total = len(cases(folders))
    print(f"PENDING-FAULTS {'PASS' if not failed else 'FAIL'}: {total - failed} of {total} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
