import argparse
import pathlib
import sys

# One macro of the top's linear table and one bank of the partition, which
# every partition copy carries.
TOP_BANK = 3
PART_BANK = 5

KINDS = {
    "stuck1": "1'b1",
    "stuck0": "1'b0",
    "inverted": "!ce",
}

MUTANTS = {
    **{f"top_macro_gate_{kind}": ("top", expression) for kind, expression in KINDS.items()},
    **{f"part_macro_gate_{kind}": ("part", expression) for kind, expression in KINDS.items()},
    "root_gate_stuck1": ("root", None),
}


def replace(folder, name, old, new):
    path = folder / name
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {name} holds the text to replace {count} times, expected once:\n{old}")
    path.write_text(text.replace(old, new))


def mutate_macro_gate(folder, site, expression):
    replace(folder, "ctr_sram.sv",
            "module ctr_sram #(\n",
            "module ctr_sram #(\n  parameter bit MUTATED = 1'b0,\n")
    replace(folder, "ctr_sram.sv",
            "    .enable      (ce),\n",
            f"    .enable      (MUTATED ? {expression} : ce),\n")
    if site == "top":
        replace(folder, "ctr_linear.sv",
                "      .WIDTH (32)\n    ) u_sram (\n",
                f"      .WIDTH (32),\n      .MUTATED (b == {TOP_BANK})\n    ) u_sram (\n")
    else:
        replace(folder, "ctr_part.sv",
                "    ctr_part_bank u_bank (\n",
                f"    ctr_part_bank #(\n      .MUTATED (bank == {PART_BANK})\n    ) u_bank (\n")
        replace(folder, "ctr_part_bank.sv",
                "module ctr_part_bank\n  import ctr_pkg::*;\n(\n",
                "module ctr_part_bank\n  import ctr_pkg::*;\n#(\n  parameter bit MUTATED = 1'b0\n) (\n")
        replace(folder, "ctr_part_bank.sv",
                "    .WIDTH (EMB_WORD_W)\n  ) u_sram (\n",
                "    .WIDTH (EMB_WORD_W),\n    .MUTATED (MUTATED)\n  ) u_sram (\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path, help="copy of rtl/ to change in place")
    parser.add_argument("--list", action="store_true", help="print the mutant names and stop")
    parser.add_argument("mutant", nargs="?", choices=sorted(MUTANTS))
    options = parser.parse_args()
    if options.list:
        print(" ".join(MUTANTS))
        return
    if options.mutant is None:
        sys.exit("mutate: name a mutant")

    site, expression = MUTANTS[options.mutant]
    if site == "root":
        replace(options.rtl, "ctr_top.sv",
                "    .enable      (gate_enable),\n",
                "    .enable      (1'b1),\n")
    else:
        mutate_macro_gate(options.rtl, site, expression)


if __name__ == "__main__":
    main()
