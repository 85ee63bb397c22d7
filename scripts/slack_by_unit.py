#!/usr/bin/env python3
"""Worst endpoint slack of each unit, read from sign-off's per-endpoint slack table.

Usage: slack_by_unit.py TABLE max|min [--select REGEX] [--exclude REGEX] [--top N]

TABLE is timing/MODE/CORNER/sta.tsv of a sign-off run. Its rows that begin with
'slack' give the kind (max or min), the check, a flag, the slack in ns, the endpoint
and the startpoint, tab-separated. Rows of other kinds are not read. A unit is the
endpoint's top-level instance (the text before the first '.'), or 'ports' for an
endpoint that is a port. --select and --exclude keep only endpoints that match (or do
not match) a regular expression. The script stops with an error on a missing table, on
a slack row it cannot parse, and when no slack row of the kind asked for is left.
"""
import re
import sys


def parse(path, kind, select, exclude):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"slack_by_unit: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"slack_by_unit: {path}:{number}: unparsed slack row: {line.rstrip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"slack_by_unit: {path}:{number}: slack is not a number: {fields[4]}")
            if fields[1] != kind:
                continue
            endpoint, startpoint = fields[5], fields[6]
            if not endpoint or not startpoint:
                sys.exit(f"slack_by_unit: {path}:{number}: empty endpoint or startpoint")
            if select and not re.search(select, endpoint):
                continue
            if exclude and re.search(exclude, endpoint):
                continue
            rows.append((slack, endpoint, startpoint, fields[2]))
    if not rows:
        sys.exit(f"slack_by_unit: {path}: no {kind} slack row left to read")
    return rows


def main():
    args = sys.argv[1:]
    options = {"--select": None, "--exclude": None, "--top": None}
    positional = []
    while args:
        arg = args.pop(0)
        if arg in options:
            if not args:
                sys.exit(f"slack_by_unit: {arg} needs a value")
            options[arg] = args.pop(0)
        else:
            positional.append(arg)
    if len(positional) != 2 or positional[1] not in ("max", "min"):
        sys.exit(__doc__.strip().splitlines()[2])
    path, kind = positional
    rows = parse(path, kind, options["--select"], options["--exclude"])
    worst = {}
    for slack, endpoint, startpoint, check in rows:
        unit = endpoint.split(".", 1)[0] if "." in endpoint or "/" in endpoint else "ports"
        unit = unit.split("/", 1)[0]
        if unit not in worst or slack < worst[unit][0]:
            worst[unit] = (slack, endpoint, startpoint, check)
    ordered = sorted(worst.items(), key=lambda item: (item[1][0], item[0]))
    if options["--top"] is not None:
        ordered = ordered[: int(options["--top"])]
    print(f"{'slack ps':>9}  {'unit':<20} {'check':<12} endpoint <- startpoint")
    for unit, (slack, endpoint, startpoint, check) in ordered:
        print(f"{slack * 1000:9.1f}  {unit:<20} {check:<12} {endpoint} <- {startpoint}")
    print(f"{len(rows)} {kind} endpoints in {len(worst)} units")


if __name__ == "__main__":
    main()
