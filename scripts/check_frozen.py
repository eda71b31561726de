#!/usr/bin/env python3
"""Released layouts against their fingerprints, and the derivatives' pins against release 2.0's order."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Each part's released layout, whose final DEF it must keep, and whether it must keep
# release 2.0's pin order
PARTS = {
    "qdu": ("4.1", False),
    "qdu_c": ("4.1", True),
    "qdu_s": ("4.1", True),
}
PIN_ORDER = Path("doc/pin_order.txt")
EDGES = ("west", "east", "north")

DATE = re.compile(
    r"\b(19|20)\d\d[-/.]\d\d?[-/.]\d\d?\b"
    r"|\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun)\b"
    r"|\b(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]*\.?\s+\d{1,2}\b"
    r"|\bdate\b",
    re.IGNORECASE,
)


def fail(message):
    print(f"FAIL {message}")
    print("FROZEN CHECK FAIL")
    sys.exit(1)


def fingerprint_file(part):
    return Path(f"tests/cases/frozen/{part}_{PARTS[part][0]}_final_def.sha256")


# DEF fingerprint
# Comment lines that carry a date are left out, so a rebuild on another day matches.
def fingerprint(def_path):
    digest = hashlib.sha256()
    kept = 0
    dropped = 0
    with open(def_path, "rb") as stream:
        for raw in stream:
            line = raw.decode("utf-8", errors="replace")
            if line.lstrip().startswith("#") and DATE.search(line):
                dropped += 1
                continue
            digest.update(raw)
            kept += 1
    return digest.hexdigest(), kept, dropped


def read_fingerprint(path):
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or not fields[1].isdigit():
            fail(f"{path}: cannot read '{line}'")
        return fields[0], int(fields[1])
    fail(f"{path} holds no fingerprint")


def write_fingerprint(part, def_path, source):
    path = fingerprint_file(part)
    digest, kept, dropped = fingerprint(def_path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(
        f"# Fingerprint of release {PARTS[part][0]}'s final DEF of {part}: sha256 of its lines, less comment\n"
        "# lines that carry a date, and the count of lines hashed. Written by\n"
        f"# scripts/check_frozen.py --write from {source}.\n"
        f"{digest} {kept}\n"
    )
    print(f"wrote {path}: {digest} over {kept} lines ({dropped} dated lines left out)")


def check_layout(part, def_path):
    release = PARTS[part][0]
    expected, expected_lines = read_fingerprint(fingerprint_file(part))
    digest, kept, dropped = fingerprint(def_path)
    print(f"info {def_path}: {kept} lines hashed, {dropped} dated comment lines left out")
    if digest != expected or kept != expected_lines:
        print(f"FAIL {def_path} is not release {release}'s layout: sha256 {digest} over {kept} lines, "
              f"release {release} {expected} over {expected_lines}")
        return 1
    print(f"ok   {def_path} equals release {release}'s final DEF ({digest[:16]})")
    return 0


# Pin order
# Release 2.0's order comes from its pin order file, the derivative's from its DEF: each
# signal pin's edge, and its place along that edge (y from the south on the west and
# east edges, x from the west on the north edge).
def reference_order():
    if not PIN_ORDER.is_file():
        fail(f"{PIN_ORDER} is missing")
    order = {edge: [] for edge in EDGES}
    for line in PIN_ORDER.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in EDGES:
            fail(f"{PIN_ORDER}: cannot read '{line}'")
        order[fields[0]].append((float(fields[2]), fields[3]))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def def_pins(def_path):
    text = Path(def_path).read_text()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not die or not section:
        fail(f"{def_path}: no DIEAREA or PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    entries = [entry for entry in section.group(2).split(";") if entry.strip().startswith("-")]
    if len(entries) != int(section.group(1)):
        fail(f"{def_path}: PINS says {section.group(1)}, {len(entries)} read")
    order = {edge: [] for edge in EDGES}
    for entry in entries:
        name = entry.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            fail(f"{def_path}: pin {name} is not placed")
        x, y = int(placed.group(2)), int(placed.group(3))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        if edge not in EDGES:
            fail(f"{def_path}: pin {name} on the {edge} edge")
        order[edge].append((x if edge == "north" else y, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def check_pin_order(def_path):
    expected = reference_order()
    found = def_pins(def_path)
    faults = 0
    for edge in EDGES:
        if found[edge] == expected[edge]:
            print(f"ok   {edge:5s} {len(found[edge])} pins in release 2.0's order")
            continue
        faults += 1
        missing = sorted(set(expected[edge]) - set(found[edge]))
        extra = sorted(set(found[edge]) - set(expected[edge]))
        first = next((index for index, (a, b) in enumerate(zip(found[edge], expected[edge])) if a != b), None)
        detail = f"{len(found[edge])} pins against {len(expected[edge])}"
        if missing or extra:
            detail += f"; not on this edge {missing[:4]}, not expected here {extra[:4]}"
        elif first is not None:
            detail += f"; position {first} holds {found[edge][first]}, release 2.0 {expected[edge][first]}"
        print(f"FAIL {edge:5s} {detail}")
    if faults:
        print(f"FAIL {def_path}: pin order differs from release 2.0's on {faults} edges")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=list(PARTS))
    parser.add_argument("def_path")
    parser.add_argument("--write", metavar="SOURCE", help="write the fingerprint of a released DEF, naming its run")
    args = parser.parse_args()
    if not Path(args.def_path).is_file():
        fail(f"{args.def_path} is missing")
    release, keeps_pin_order = PARTS[args.part]
    if args.write:
        if release is None:
            fail(f"{args.part} has no released layout")
        write_fingerprint(args.part, args.def_path, args.write)
        return
    faults = 0
    if release is not None:
        faults += check_layout(args.part, args.def_path)
    if keeps_pin_order:
        faults += check_pin_order(args.def_path)
    if faults:
        print("FROZEN CHECK FAIL")
        sys.exit(1)
    print("FROZEN CHECK PASS")


if __name__ == "__main__":
    main()
