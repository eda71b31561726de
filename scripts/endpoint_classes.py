#!/usr/bin/env python3
"""Endpoints of an endpoint_slack.tcl table, grouped by the unit or memory that starts
each path and the unit that ends it, with the count under each bound and the worst slack."""
import argparse
import re
import sys
from collections import defaultdict

MEMORIES = {
    "u_quad_buffer": "quad buffer",
    "u_scoreboard": "scoreboard bank",
    "u_release": "warp table",
}
COUNTER = re.compile(r"^u_csr\.\w+_count")


def unit_of(pin):
    name = pin.split("/")[0]
    if "/" not in pin:
        return "port " + re.sub(r"\[.*", "", name)
    if name.endswith(".u_ram"):
        return MEMORIES[name.split(".")[0]] + " macro"
    if COUNTER.match(name):
        return "event counters"
    return name.split(".")[0].lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint_slack.tcl output, summary format")
    parser.add_argument("--bound", type=float, action="append", default=[],
                        help="count endpoints under this slack in ps (repeatable)")
    args = parser.parse_args()
    bounds = sorted(args.bound or [0.0])

    rows = []
    unparsed = 0
    with open(args.table) as table:
        for line in table:
            fields = line.split()
            if len(fields) < 5 or line.startswith("#") or fields[0] in ("Startpoint", "-----"):
                continue
            if not re.match(r"^-?[0-9.]+$", fields[-1]) or fields[-1] == "-":
                unparsed += 1
                continue
            # The summary puts a cell or direction in parentheses after each pin.
            pins = [field for field in fields[:-1] if not field.startswith("(")]
            if len(pins) != 2:
                unparsed += 1
                continue
            rows.append((unit_of(pins[0]), unit_of(pins[1]), float(fields[-1])))
    if not rows:
        sys.exit(f"endpoint_classes: no endpoint read from {args.table}")

    classes = defaultdict(list)
    for start, end, slack in rows:
        classes[(start, end)].append(slack)
    header = ["start", "end", "endpoints"] + [f"under {bound:g} ps" for bound in bounds] + ["worst ps"]
    print("\t".join(header))
    ordered = sorted(classes.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in ordered:
        if min(slacks) >= bounds[-1]:
            continue
        counts = [str(sum(slack < bound for slack in slacks)) for bound in bounds]
        print("\t".join([start, end, str(len(slacks))] + counts + [f"{min(slacks):.1f}"]))
    totals = [str(sum(slack < bound for _, _, slack in rows)) for bound in bounds]
    print("\t".join(["all", "", str(len(rows))] + totals + [f"{min(r[2] for r in rows):.1f}"]))
    if unparsed:
        sys.exit(f"endpoint_classes: {unparsed} lines not understood in {args.table}")


if __name__ == "__main__":
    main()
