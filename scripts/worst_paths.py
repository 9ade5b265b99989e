#!/usr/bin/env python3
"""Worst paths of a sign-off run, with the stage that takes most of each"""

import re
import sys
from pathlib import Path

REPORTS = [
    ("func", "slow_1p08V_125C", "setup", "setup, slow corner"),
    ("func", "fast_1p32V_m40C", "hold", "hold, fast corner"),
    ("shift", "slow_1p08V_125C", "setup", "shift setup, slow corner"),
]
STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def read_paths(report):
    """Yield (group, slack, start, end, widest stage) for each path of a report."""
    if not report.is_file():
        sys.exit(f"worst paths: FAIL, no report {report}")
    path = {}
    launch = True
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "stages": []}
            launch = True
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.strip().startswith("Path Group:"):
            path["group"] = line.split()[2]
        elif "data arrival time" in line:
            launch = False
        elif launch and (match := STAGE.match(line)):
            path["stages"].append((float(match.group(1)), match.group(2), match.group(3)))
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if not path.get("stages") or "end" not in path or "group" not in path:
                sys.exit(f"worst paths: FAIL, a path in {report} could not be read")
            clock_free = [stage for stage in path["stages"] if "clkbuf" not in stage[1] and "_gate" not in stage[1]]
            widest = max(clock_free or path["stages"])
            yield path["group"], float(line.split()[0]), path["start"], path["end"], widest


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT_FOLDER")
    timing = Path(sys.argv[1]) / "timing"
    for mode, corner, check, title in REPORTS:
        report = timing / mode / corner / f"{check}.rpt"
        print(f"worst paths: {title} ({report})")
        rows = list(read_paths(report))
        if not rows:
            sys.exit(f"worst paths: FAIL, no path in {report}")
        by_group = {}
        for row in rows:
            by_group.setdefault(row[0], []).append(row)
        for group, group_rows in by_group.items():
            for group_name, slack, start, end, (delay, stage, cell) in sorted(group_rows, key=lambda row: row[1])[:5]:
                print(f"  {group_name:12} {slack:8.4f}  {start} -> {end}  widest stage {delay:.3f} ns at {stage} ({cell})")


if __name__ == "__main__":
    main()
