#!/usr/bin/env python3
"""Layout compare against a reference extract"""

import os
import sys
from collections import Counter

from layout_extract import ABSTRACT_SECTIONS, LAYOUT_SECTIONS, LayoutError, is_extract, read_any

SHOWN = 20


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def differences(reference, layout):
    """Return one line for each record that differs, by key."""
    wanted = {}
    found = {}
    for key, value in reference:
        wanted.setdefault(key, Counter())[value] += 1
    for key, value in layout:
        found.setdefault(key, Counter())[value] += 1
    lines = []
    for key in sorted(set(wanted) | set(found)):
        before = wanted.get(key, Counter())
        after = found.get(key, Counter())
        if before == after:
            continue
        if sum(before.values()) == 1 and sum(after.values()) == 1:
            lines.append(f"{key}: {next(iter(before))}, now {next(iter(after))}")
            continue
        lines += [f"{key}: {value}, missing" for value in sorted((before - after).elements())]
        lines += [f"{key}: {value}, not in the reference" for value in sorted((after - before).elements())]
    return lines


def compare(reference_path, layout_path):
    """Compare one input with its reference and return the number of failed sections."""
    print(f"layout compare: {layout_path} against {reference_path}")
    try:
        if not os.path.isfile(reference_path):
            raise LayoutError(f"missing file {reference_path}")
        if not is_extract(reference_path):
            raise LayoutError(f"{reference_path} is not an extract of scripts/layout_extract.py")
        reference = read_any(reference_path, print)
        layout = read_any(layout_path, print)
    except LayoutError as error:
        print(f"FAIL  {'read':24} {error}")
        return 1

    # Pick the sections of the reference's kind
    expected = ABSTRACT_SECTIONS if "abstract outline" in reference else LAYOUT_SECTIONS
    if ("abstract outline" in reference) != ("abstract outline" in layout):
        kinds = ("an abstract", "a layout") if expected == ABSTRACT_SECTIONS else ("a layout", "an abstract")
        print(f"FAIL  {'read':24} the reference is {kinds[0]}, {layout_path} is {kinds[1]}")
        return 1
    failed = 0
    others = sorted((set(reference) | set(layout)) - set(expected))
    for section in list(expected) + others:
        if section not in reference or section not in layout:
            where = reference_path if section not in reference else layout_path
            print(f"FAIL  {section:24} no such section in {where}")
            failed += 1
            continue
        if not reference[section]:
            print(f"FAIL  {section:24} empty in the reference")
            failed += 1
            continue
        lines = differences(reference[section], layout[section])
        if not lines:
            print(f"PASS  {section:24} {len(reference[section])} records equal")
            continue
        failed += 1
        print(f"FAIL  {section:24} {len(lines)} of {len(reference[section])} records differ")
        for line in lines[:SHOWN]:
            print(f"        {line}")
        if len(lines) > SHOWN:
            print(f"        and {len(lines) - SHOWN} more")
    return failed


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 2:
        sys.exit("usage: layout_compare.py REFERENCE INPUT [REFERENCE INPUT]...\n"
                 "INPUT is a routed DEF, an abstract LEF or an extract of either")
    failed = 0
    for reference_path, layout_path in zip(arguments[0::2], arguments[1::2]):
        failed += compare(reference_path, layout_path)
    if failed:
        sys.exit(f"layout compare: FAIL, {counted(failed, 'section')} failed")
    print("layout compare: PASS")


if __name__ == "__main__":
    main()
