import argparse
import os
import re
import sys

import pending

CORNERS = ("SS", "FF")
OVER = re.compile(r"^FLAT func (SS|FF) memory_clock_pin (\d+\.\d) ps (\S+)$")
WORST = re.compile(r"^FLAT func (SS|FF) memory_clock_pins (\d+\.\d) ps from their partner registers' mean at worst, "
                   r"over (\d+) memories \(limit (\d+(?:\.\d+)?)\), (\S*)$")
PARTITION = re.compile(r"^u_part\d+/")


def read_log(path, corner):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise pending.Unreadable(f"{path}: {error.strerror}")
    over = []
    summary = None
    for line in lines:
        if not line.startswith(f"FLAT func {corner} memory_clock_pin"):
            continue
        if match := OVER.match(line):
            if summary is not None:
                raise pending.Unreadable(f"{path}: a memory listed after the summary: {line!r}")
            over.append((float(match.group(2)), match.group(3)))
        elif match := WORST.match(line):
            if summary is not None:
                raise pending.Unreadable(f"{path}: two summaries of the memory clock pins")
            summary = (float(match.group(2)), float(match.group(4)))
        else:
            raise pending.Unreadable(f"{path}: can't read {line!r}")
    if summary is None:
        raise pending.Unreadable(f"{path}: no summary of the memory clock pins at {corner}")
    worst, limit = summary
    if (worst > limit and not over) or (over and worst < limit):
        raise pending.Unreadable(f"{path}: the worst memory, {worst} ps, and the {len(over)} listed over "
                                 f"{limit:g} ps disagree")
    return over, limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="flat timing logs of one grade (func-SS.log, func-FF.log)")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--pending", help="the project's pending list; a miss that its row holds is printed as open")
    arguments = parser.parse_args()
    try:
        pending_list = pending.PendingList(arguments.pending, "flat")
        logs = {corner: read_log(os.path.join(arguments.folder, f"func-{corner}.log"), corner) for corner in CORNERS}
    except pending.Unreadable as error:
        print(f"FLAT FAIL memory clock pins: {error}")
        return 2

    # Each level is judged on its worst memory at each corner. A partition
    # memory is named under its copy, so the partition's row covers all four.
    failed = False
    for corner, (over, limit) in logs.items():
        for level, name in (("top", "ctr_top"), ("part", "ctr_part")):
            memories = [(offset, memory) for offset, memory in over if bool(PARTITION.match(memory)) == (level == "part")]
            key = f"flat-{level}-{arguments.grade}-func-memory-clock-{corner.lower()}"
            worst = max(memories, default=(0.0, ""))
            verdict, note = pending_list.judge(key, bool(memories), [(worst[0], "ps", True)])
            failed |= verdict == "FAIL"
            if memories:
                text = (f"{len(memories)} of {name}'s memory clock pins over {limit:g} ps from their partners' mean, "
                        f"{worst[0]:.1f} ps at worst ({worst[1]})")
            else:
                text = f"{name}'s memory clock pins within {limit:g} ps of their partners' mean"
            print(f"FLAT {verdict} func {corner} {text}{', ' + note if note else ''} ({key})")
    for text in pending_list.strays(lambda key: pending.grade_of(key) == arguments.grade):
        failed = True
        print(f"FLAT FAIL {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
