#!/usr/bin/env python3
"""Scan chain report of a database after the ECO."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_report.py CHAINS.tsv START_REPORT OUTPUT")
    chains_path, start_path, output = sys.argv[1:]

    # Map each scan source to the flop that it feeds
    follower = {}
    for line in open(chains_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "PORT":
            continue
        name, _, kind, source = fields[:4]
        key = (kind, source)
        if key in follower:
            sys.exit(f"chain_report: {source} feeds both {follower[key]} and {name}")
        follower[key] = name

    # Walk each chain from its scan input, with the start report's clocks
    lines = ["chain clock length first last"]
    total = 0
    for row in list(open(start_path))[1:]:
        chain, clock = row.split()[:2]
        flops = []
        current = follower.get(("port", f"scan_in[{chain}]"))
        while current is not None:
            flops.append(current)
            current = follower.get(("inst", current))
        if not flops:
            sys.exit(f"chain_report: chain {chain} has no flop on scan_in[{chain}]")
        lines.append(f"{chain} {clock} {len(flops)} {flops[0]} {flops[-1]}")
        total += len(flops)
    flop_count = sum(1 for line in open(chains_path) if not line.startswith("PORT\t"))
    if total != flop_count:
        sys.exit(f"chain_report: the chains hold {total} of {flop_count} scan flops")
    open(output, "w").write("\n".join(lines) + "\n")
    print(f"chain report: {len(lines) - 1} chains, {total} flops, written to {output}")


if __name__ == "__main__":
    main()
