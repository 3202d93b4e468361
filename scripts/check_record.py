"""Check the sign-off record after make signoff RECORD=1.

Each sign-off run with --record prints its figures on a line 'figures: k=v ...'
and writes them to runs/signoff.csv at its end. The two runs of make signoff go
side by side, so this check compares the file's rows of each configuration with
the figures that its own run printed: a write that the other run overwrote shows
as a missing or different row. Printed values are rounded to five significant
digits, so values are compared to a relative 1e-4.

usage: check_record.py CSV NAME=LOG [NAME=LOG ...]
"""
import csv
import sys
from pathlib import Path


def printed_figures(log):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines()
             if line.startswith("figures:")]
    if not lines:
        raise ValueError(f"{log} has no 'figures:' line")
    figures = {}
    for item in lines[-1][len("figures:"):].split():
        name, sep, value = item.partition("=")
        if not sep:
            raise ValueError(f"{log}: unparsed item '{item}' on the figures line")
        figures[name] = float(value)
    return figures


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    path = Path(argv[1])
    if not path.is_file():
        print(f"record check: {path} is missing")
        return 1
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        print(f"record check: {path} has no header 'name,figure,value'")
        return 1
    recorded = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not all(row):
            print(f"record check: {path}:{number} is not a row of three fields")
            return 1
        try:
            recorded.setdefault(row[0], {})[row[1]] = float(row[2])
        except ValueError:
            print(f"record check: {path}:{number} has no number in its value")
            return 1
    status = 0
    for pair in argv[2:]:
        name, _, log = pair.partition("=")
        try:
            printed = printed_figures(log)
        except (OSError, ValueError) as error:
            print(f"record check: {name}: {error}")
            status = 1
            continue
        rows_of = recorded.get(name, {})
        misses = []
        for figure, value in sorted(printed.items()):
            if figure not in rows_of:
                misses.append(f"{figure} not in the file")
            elif abs(rows_of[figure] - value) > 1e-4 * max(abs(value), abs(rows_of[figure])) + 1e-12:
                misses.append(f"{figure} is {rows_of[figure]:g} in the file, {value:g} in the run")
        if misses:
            print(f"record check: {name}: " + "; ".join(misses))
            status = 1
        else:
            print(f"record check: {name}: the file holds the run's {len(printed)} figures")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
