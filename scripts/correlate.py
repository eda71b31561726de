#!/usr/bin/env python3
"""Correlation of the flow's endpoint slack with the sign-off command's timing.

Reads pairs of endpoint tables written by scripts/endpoint_slack.tcl (the
summary format of report_checks: startpoint, endpoint, slack in ps), one side
from the flow's own wire estimate or extraction and the other from the
sign-off command's extracted parasitics, joins them by endpoint pin and prints
the worst figures, the spread of the differences and the same by endpoint class.

    correlate.py [--rst] [--fail-on-unmatched] [--near=PS] LABEL FLOW_TABLE SIGNOFF_TABLE [...]

--near=PS keeps only the endpoints whose flow slack is under PS, the ones that a
repair margin decides.

The sign-off side is either another such table or the sign-off command's timing
facts of one mode and corner (its sta.tsv), given as PATH:max or PATH:min. The
endpoint class comes from the flow's table, which names each pin's cell.

A difference is the sign-off slack minus the flow's slack, so a negative
difference means that the flow's figure was optimistic. A table that can't be
read, or a pair that shares no endpoint, fails the run.
"""
import re
import statistics
import sys

LINE = re.compile(r"^(?P<start>\S+(?: \([^)]*\))?)\s+(?P<end>\S+(?: \([^)]*\))?)\s+(?P<slack>-?[0-9.]+|INF|-INF)\s*$")
MACROS = ("fakeram", "fakeregfile")
CLASSES = ("port input", "output port", "register to register", "scan", "memory pins", "clock-gate enable")


def read_signoff(path, check):
    """{endpoint pin: (startpoint, slack in ps)} of the sign-off command's timing facts.

    The sign-off command writes one line for each endpoint and check of a mode and
    corner: 'slack', max or min, the check, a flag, the slack in ns, the endpoint and
    the startpoint of its worst path.
    """
    rows = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            if len(fields) != 7:
                raise SystemExit(f"correlate: {path}:{number}: unparsed slack line: {text!r}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit(f"correlate: {path}:{number}: unparsed slack: {text!r}")
            end, start = fields[5], fields[6]
            if end in rows and rows[end][1] <= slack:
                continue
            rows[end] = (start, slack)
    if not rows:
        raise SystemExit(f"correlate: {path}: no {check} slack line read")
    return f"# sign-off timing facts, {check}", rows, {}


def read_table(path):
    """{endpoint pin: (startpoint, slack)} of one summary table."""
    if ":" in path and path.rsplit(":", 1)[1] in ("max", "min"):
        return read_signoff(*path.rsplit(":", 1))
    rows = {}
    masters = {}
    header = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("# mode"):
                header = text
                continue
            if not text.strip() or text.startswith("Startpoint") or set(text.strip()) == {"-"}:
                continue
            match = LINE.match(text)
            if not match:
                raise SystemExit(f"correlate: {path}:{number}: unparsed line: {text!r}")
            start, end, slack = match.group("start"), match.group("end"), match.group("slack")
            if slack in ("INF", "-INF"):
                continue
            end_pin = end.split(" ")[0]
            end_master = end.split(" ", 1)[1].strip("()") if " " in end else ""
            start_pin = start.split(" ")[0]
            start_kind = start.split(" ", 1)[1].strip("()") if " " in start else ""
            # An endpoint can head a path in more than one path group: keep its worst.
            if end_pin in rows and rows[end_pin][1] <= float(slack):
                continue
            rows[end_pin] = (start_pin, float(slack))
            masters[end_pin] = (start_kind, end_master)
    if header is None:
        raise SystemExit(f"correlate: {path}: no header line, not a table of endpoint_slack.tcl")
    if not rows:
        raise SystemExit(f"correlate: {path}: no endpoint read")
    return header, rows, masters


def endpoint_class(end_pin, start_pin, start_kind, end_master):
    """One of CLASSES for an endpoint and the startpoint of its worst path."""
    pin = end_pin.rsplit("/", 1)[-1] if "/" in end_pin else ""
    if end_master.startswith(MACROS) or start_kind.startswith(MACROS):
        return "memory pins"
    if end_master.startswith("ICG"):
        return "clock-gate enable"
    if pin in ("SI", "SE") or start_pin.startswith("scan_") or end_pin.startswith("scan_"):
        return "scan"
    if end_master == "output":
        return "output port"
    if start_kind == "input":
        return "port input"
    return "register to register"


def spread(values):
    ordered = sorted(values)
    count = len(ordered)

    def at(share):
        return ordered[min(count - 1, max(0, round(share * (count - 1))))]

    return {
        "count": count,
        "min": ordered[0],
        "p01": at(0.01),
        "median": statistics.median(ordered),
        "p99": at(0.99),
        "max": ordered[-1],
    }


def compare(label, flow_path, signoff_path, near=None):
    header, flow, masters = read_table(flow_path)
    signoff_header, signoff, _ = read_table(signoff_path)
    shared = sorted(set(flow) & set(signoff))
    if not shared:
        raise SystemExit(f"correlate: {label}: the tables share no endpoint")
    only_flow = len(set(flow) - set(signoff))
    only_signoff = len(set(signoff) - set(flow))
    groups = {name: [] for name in ("all",) + CLASSES}
    worst = {name: (None, None) for name in groups}
    for pin in shared:
        signoff_slack = signoff[pin][1]
        start_pin, flow_slack = flow[pin]
        start_kind, end_master = masters[pin]
        if near is not None and flow_slack >= near:
            continue
        kind = endpoint_class(pin, start_pin, start_kind, end_master)
        for name in ("all", kind):
            groups[name].append((signoff_slack - flow_slack, flow_slack, signoff_slack))
    results = []
    for name, entries in groups.items():
        if not entries:
            continue
        stats = spread([entry[0] for entry in entries])
        stats["flow_worst"] = min(entry[1] for entry in entries)
        stats["signoff_worst"] = min(entry[2] for entry in entries)
        results.append((name, stats))
    return header, len(shared), only_flow, only_signoff, results


def main(argv):
    rst = "--rst" in argv
    strict = "--fail-on-unmatched" in argv
    near = None
    for arg in argv:
        if arg.startswith("--near="):
            near = float(arg.split("=", 1)[1])
    argv = [arg for arg in argv if not arg.startswith("--")]
    if len(argv) < 3 or len(argv) % 3:
        raise SystemExit(__doc__)
    failed = False
    columns = ("class", "ends", "flow worst", "sign-off worst", "diff min", "diff p1", "median", "diff p99", "diff max")
    widths = (22, 6, 10, 14, 8, 8, 7, 8, 8)
    rule = "  ".join("=" * width for width in widths)
    for index in range(0, len(argv), 3):
        label, flow_path, signoff_path = argv[index:index + 3]
        header, shared, only_flow, only_signoff, results = compare(label, flow_path, signoff_path, near)
        print()
        print(f"{label}: {shared} shared endpoints ({only_flow} only in the flow's table, "
              f"{only_signoff} only in the sign-off table); {header[2:]}"
              + (f"; classes count the endpoints under {near:g} ps of flow slack" if near is not None else ""))
        if strict and (only_flow or only_signoff):
            failed = True
        print()
        if rst:
            print(rule)
        print("  ".join(title.ljust(width) for title, width in zip(columns, widths)))
        if rst:
            print(rule)
        for name, stats in results:
            cells = (name, str(stats["count"]), f"{stats['flow_worst']:+.1f}", f"{stats['signoff_worst']:+.1f}",
                     f"{stats['min']:+.1f}", f"{stats['p01']:+.1f}", f"{stats['median']:+.1f}",
                     f"{stats['p99']:+.1f}", f"{stats['max']:+.1f}")
            print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
        if rst:
            print(rule)
    if failed:
        print("correlate: some endpoints are in one table only")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
