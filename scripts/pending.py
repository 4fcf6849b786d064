import re

NUMBER = re.compile(r"^[+-]?\d+(\.\d+)?$")


class Unreadable(Exception):
    pass


# The project's own rows in the pending list read
#   FAMILY-LEVEL-GRADE-MODE-CHECK  VALUE UNIT [VALUE UNIT ...]  cause
# with the figures that the miss may not exceed, in the order and units that
# the judging script names. A figure that applies to every grade and mode is
# keyed FAMILY-LEVEL-CHECK. Keys with a colon are the sign-off command's.
class Row:
    def __init__(self, path, line, key, words):
        self.path = path
        self.line = line
        self.key = key
        self.words = words

    def held(self, units):
        values = []
        for index, unit in enumerate(units):
            pair = self.words[2 * index:2 * index + 2]
            if len(pair) != 2 or not NUMBER.match(pair[0]) or pair[1] != unit:
                raise Unreadable(f"{self.path}:{self.line}: {self.key} does not give its figures as "
                                 f"{' '.join('VALUE ' + unit for unit in units)} ahead of its cause")
            values.append(pair[0])
        if len(self.words) == 2 * len(units):
            raise Unreadable(f"{self.path}:{self.line}: {self.key} gives no cause")
        return values


def read_rows(path, family):
    rows = {}
    if path is None:
        return rows
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        key, *words = line.split()
        if ":" in key or not key.startswith(family + "-"):
            continue
        if key in rows:
            raise Unreadable(f"{path}:{number}: {key} stands twice")
        rows[key] = Row(path, number, key, words)
    return rows


def decimals(text):
    return len(text.partition(".")[2])


def figure_text(values, units):
    return ", ".join(f"{value} {unit}" for value, unit in zip(values, units))


class PendingList:
    def __init__(self, path, family):
        self.rows = read_rows(path, family)
        self.judged = set()

    def judge(self, key, misses, measured):
        """Verdict and note for one check. measured holds (value, unit, higher is worse) for each figure
        that a row of the key holds."""
        self.judged.add(key)
        row = self.rows.get(key)
        if row is None:
            return ("FAIL", "not on the pending list") if misses else ("PASS", "")
        units = [unit for _, unit, _ in measured]
        try:
            held = row.held(units)
        except Unreadable as error:
            return "FAIL", f"its pending row is unreadable ({error})"
        if not misses:
            return "FAIL", f"passes now, so its pending row must be taken out ({row.path}:{row.line})"

        # A figure is compared at the precision of its row, so that a row
        # copied from a printed report holds the run that it came from.
        worse = False
        for (value, _, higher_worse), text in zip(measured, held):
            value = round(value, decimals(text))
            limit = float(text)
            worse |= value > limit if higher_worse else value < limit
        text = figure_text(held, units)
        if worse:
            return "FAIL", f"worse than its pending row ({text})"
        return "OPEN", f"held by its pending row ({text})"

    def strays(self, in_scope):
        """Messages for rows of this run's scope that name no check that it judged."""
        return [f"{row.path}:{row.line}: {key} names no check of this run"
                for key, row in self.rows.items() if key not in self.judged and in_scope(key)]


def grade_of(key):
    fields = key.split("-")
    return fields[2] if len(fields) > 2 else None
