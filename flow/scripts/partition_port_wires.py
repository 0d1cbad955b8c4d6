#!/usr/bin/env python3
"""Partition outputs with a long wire between their driver and the pin

Reads a partition's extracted wires (SPEF) and lists each output port whose
wire from the driving cell to the pin has more resistance than the limit, as
'MASTER PORT OHMS' lines for eco_slew.tcl, which buffers those pins at the
top. A timing view drives the top's net from the pin with a table and cannot
show a resistor inside the partition that the top's load then sees: on
top-route-8 the sequencer's wr_slot[1] reached its pin over 79 um of M2
(2,340 ohm), and flat timing read that path 72 ps slower than sign-off did
with the view.
"""

import argparse
import sys
from collections import defaultdict, deque


def nets(path):
    """Yield (name, ports, drivers, resistors) for each net of a SPEF file"""
    names = {}
    section = None
    name = None
    ports = []
    drivers = []
    resistors = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1])
                ports, drivers, resistors = [], [], []
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if name is not None:
                    yield name, ports, drivers, resistors
                name = None
                section = None
            elif section == "conn" and key == "*P":
                if len(words) < 3:
                    raise SystemExit(f"{path} line {number}: port connection not understood")
                if words[2] == "O":
                    ports.append(words[1])
            elif section == "conn" and key == "*I":
                if len(words) < 3:
                    raise SystemExit(f"{path} line {number}: pin connection not understood")
                if words[2] == "O":
                    drivers.append(words[1])
            elif section == "res":
                if len(words) < 4:
                    raise SystemExit(f"{path} line {number}: resistor not understood")
                resistors.append((words[1], words[2], float(words[3])))


def path_resistance(resistors, start, end):
    """Least resistance from start to end over the net's resistor tree"""
    graph = defaultdict(list)
    for a, b, ohms in resistors:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    best = {start: 0.0}
    queue = deque([start])
    while queue:
        node = queue.popleft()
        for other, ohms in graph[node]:
            total = best[node] + ohms
            if other not in best or total < best[other]:
                best[other] = total
                queue.append(other)
    return best.get(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", action="append", required=True, help="MASTER=SPEF of a partition")
    parser.add_argument("--min-ohm", type=float, default=1000.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []
    for entry in args.spef:
        master, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"--spef {entry}: want MASTER=PATH")
        outputs = 0
        for name, ports, drivers, resistors in nets(path):
            for port in ports:
                outputs += 1
                if len(drivers) != 1:
                    print(f"{master} {port}: {len(drivers)} drivers, skipped", file=sys.stderr)
                    continue
                ohms = path_resistance(resistors, drivers[0], port)
                if ohms is None:
                    raise SystemExit(f"{path}: no wire from {drivers[0]} to {port} on net {name}")
                if ohms > args.min_ohm:
                    lines.append(f"{master} {port} {ohms:.0f}")
        if outputs == 0:
            raise SystemExit(f"{path}: no output port found")
        print(f"{master}: {outputs} outputs, {sum(1 for l in lines if l.startswith(master + ' '))} "
              f"over {args.min_ohm:.0f} ohm from driver to pin")
    with open(args.out, "w") as file:
        file.write("# Partition outputs over the wire-resistance limit, written by partition_port_wires.py\n")
        for line in lines:
            file.write(line + "\n")


if __name__ == "__main__":
    main()
