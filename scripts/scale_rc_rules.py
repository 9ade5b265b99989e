#!/usr/bin/env python3
"""Extraction rules with the capacitance scaled"""

import sys

# Tables whose rows are spacing, two capacitances and resistance
CAPACITANCE_TABLES = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")


def fail(text):
    sys.exit(f"scale rc rules: FAIL, {text}")


def table_kind(line):
    """Return the kind of a 'Metal N KIND' heading, or None."""
    words = line.split()
    if len(words) == 3 and words[0] == "Metal" and words[1].isdigit():
        return words[2]
    return None


def main():
    if len(sys.argv) != 4:
        fail("usage: scale_rc_rules.py RULES FACTOR OUTPUT")
    source, factor_text, target = sys.argv[1:]
    try:
        factor = float(factor_text)
    except ValueError:
        fail(f"factor {factor_text} is not a number")
    if not 0 < factor < 10:
        fail(f"factor {factor} is out of range")
    try:
        with open(source, encoding="ascii") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].strip() != "Extraction Rules for OpenRCX":
        fail(f"{source} does not start as extraction rules")

    # Scale both capacitance columns of every row, leaving resistance
    kind = None
    in_table = False
    scaled = 0
    output = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if table_kind(line):
            kind = table_kind(line)
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(words) != 4:
                fail(f"{source}:{number}: unparsed row {line!r}")
            try:
                values = [float(word) for word in words]
            except ValueError:
                fail(f"{source}:{number}: unparsed row {line!r}")
            if kind in CAPACITANCE_TABLES:
                values[1] *= factor
                values[2] *= factor
                scaled += 1
            elif kind != "RESOVER":
                fail(f"{source}:{number}: row in an unknown table {kind}")
            line = " ".join(f"{value:.6g}" for value in values)
        output.append(line)
    if in_table:
        fail(f"{source} ends inside a table")
    if not scaled:
        fail(f"{source} has no capacitance row")

    with open(target, "w", encoding="ascii") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"scale rc rules: {scaled} rows scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
