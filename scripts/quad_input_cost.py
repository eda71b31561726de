#!/usr/bin/env python3
"""Cells between the quad input pins and their port registers, with area and power.

    quad_input_cost.py NETLIST POWER_INSTANCES LEF [LEF ...]

NETLIST is the final netlist (build/qdu/6_final.v), POWER_INSTANCES the sign-off
command's power by instance (build/signoff/qdu/power/instances.tsv: instance,
cell, internal, switching, leakage and total power in W) and the LEF files give
cell areas. From each quad_valid and quad_data pin the script follows single-load
buffer and delay cells to the first other cell, which must be a register's D pin,
and prints the count, area and power of the port buffers and of the cells
behind them, with the name prefix that tells which repair added each, naming the pins whose path meets logic before a register. A pin
that fans out before its first other cell, or a cell without area or power,
fails the run.
"""
import collections
import re
import sys


def read_areas(lefs):
    areas = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return areas


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body):
            net = net.strip().lstrip("\\")
            if pin == "Y":
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, outputs


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    cells, loads, outputs = read_netlist(argv[0])
    power = {}
    for line in open(argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6:
            try:
                power[fields[0]] = float(fields[5])
            except ValueError:
                continue
    areas = read_areas(argv[2:])
    ports = sorted({net for net in loads if re.fullmatch(r"quad_(valid|data)\[\d+\]", net)})
    if not ports:
        raise SystemExit("quad_input_cost: no quad input pin in the netlist")
    kinds = {"port buffer": collections.Counter(), "behind it": collections.Counter()}
    totals = {kind: [0, 0.0, 0.0] for kind in kinds}
    per_port = collections.Counter()
    into_logic = []
    for port in ports:
        net = port
        first = True
        count = 0
        while True:
            sinks = loads.get(net, [])
            if len(sinks) != 1:
                raise SystemExit(f"quad_input_cost: {port} reaches {len(sinks)} loads on {net}")
            name, pin = sinks[0]
            master = cells[name]
            if re.match(r"(BUF|HB)", master) and pin == "A":
                kind = "port buffer" if first else "behind it"
                if master not in areas or name not in power:
                    raise SystemExit(f"quad_input_cost: no area or power for {name} ({master})")
                # Cells behind the port buffer are told apart by the step that
                # named them: hold (hold repair), load_slew or rebuffer (design
                # and setup repair).
                label = master if first else f"{re.sub(r'[0-9]+$', '', name)} {master}"
                kinds[kind][label] += 1
                totals[kind][0] += 1
                totals[kind][1] += areas[master]
                totals[kind][2] += power[name]
                first = False
                count += 1
                net = outputs[name]
                continue
            if pin != "D" or not re.match(r"(SDF|DFF)", master):
                into_logic.append(port)
            break
        per_port[count] += 1
    print(f"{len(ports)} quad input pins; cells from pin to register: "
          + ", ".join(f"{n} on {c} pins" for n, c in sorted(per_port.items())))
    if into_logic:
        print(f"{len(into_logic)} of them feed logic before a register: {', '.join(into_logic)}")
    for kind, (count, area, watts) in totals.items():
        masters = ", ".join(f"{n} {m}" for m, n in kinds[kind].most_common())
        print(f"{kind:12s} {count:5d} cells  {area:8.2f} um2  {watts * 1e3:7.3f} mW  ({masters})")
    count = sum(t[0] for t in totals.values())
    area = sum(t[1] for t in totals.values())
    watts = sum(t[2] for t in totals.values())
    print(f"{'together':12s} {count:5d} cells  {area:8.2f} um2  {watts * 1e3:7.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
