#!/usr/bin/env python3
"""Nets too close to the clock trunk"""
import argparse
import re
import sys
from collections import defaultdict

# The trunk runs on M6 and M7 at 0.16 um, and the kit's spacing table asks
# for 0.072 um beside any wire wider than 0.033 um. Each signal net with a
# wire, patch or via landing within that spacing of a trunk shape is listed,
# one name a line, for eco_reroute.tcl.
LAYERS = ("M6", "M7")
WIDE_SPACING = 0.072
DEFAULT_WIDTH = {"M6": 0.032, "M7": 0.032}
# Half the via landing on M6 and M7, both ways, taken generously
LANDING_HALF = 0.032
BIN = 2.0


def parse_def(path, trunk_prefix):
    units = None
    rules = {}
    trunk = []
    others = defaultdict(list)
    section = None
    rule_name = None
    net_name = None
    net_rule = None
    layer = None
    last = None
    statement = []

    def finish_net(text):
        nonlocal net_name, net_rule
        head = re.match(r"\s*-\s+(\S+)", text)
        if not head:
            raise ValueError(f"unparsed net statement: {text[:80]}")
        net_name = head.group(1).replace("\\", "")
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
        net_rule = rule.group(1) if rule else None
        if "+ USE POWER" in text or "+ USE GROUND" in text:
            return
        is_trunk = net_name.startswith(trunk_prefix)
        for shape in net_shapes(text, net_rule):
            if is_trunk:
                trunk.append((net_name,) + shape)
            else:
                others[shape[0]].append((net_name,) + shape)

    def net_shapes(text, rule):
        shapes = []
        routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", text)[1:]
        for chunk in routing:
            for part in re.split(r"\bNEW\s+", chunk):
                part = part.strip().rstrip(";").strip()
                tokens = part.split()
                if not tokens or tokens[0] not in LAYERS:
                    continue
                layer_name = tokens[0]
                width = DEFAULT_WIDTH[layer_name]
                if rule and (rule, layer_name) in rules:
                    width = rules[(rule, layer_name)]
                points = []
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", part):
                    x, y, ext = match.groups()
                    px = points[-1][0] if x == "*" else float(x) / units
                    py = points[-1][1] if y == "*" else float(y) / units
                    points.append((px, py, None if ext is None else float(ext) / units))
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
                if rect and points:
                    x0, y0, x1, y1 = (float(v) / units for v in rect.groups())
                    bx, by = points[0][0], points[0][1]
                    shapes.append((layer_name, bx + x0, by + y0, bx + x1, by + y1))
                    continue
                via = re.search(r"\)\s+([A-Za-z]\S*)$", part)
                if via and len(points) == 1 and not via.group(1).startswith("RECT"):
                    x, y, _ = points[0]
                    shapes.append((layer_name, x - LANDING_HALF, y - LANDING_HALF, x + LANDING_HALF, y + LANDING_HALF))
                for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
                    half = width / 2
                    ea = half if ea is None else ea
                    eb = half if eb is None else eb
                    if ya == yb:
                        x_low, x_high = sorted((xa, xb))
                        shapes.append((layer_name, x_low - ea, ya - half, x_high + eb, ya + half))
                    elif xa == xb:
                        y_low, y_high = sorted((ya, yb))
                        shapes.append((layer_name, xa - half, y_low - ea, xa + half, y_high + eb))
                # A via at the end of a path lands on this layer too
                if via and len(points) >= 2:
                    x, y, _ = points[-1]
                    shapes.append((layer_name, x - LANDING_HALF, y - LANDING_HALF, x + LANDING_HALF, y + LANDING_HALF))
        return shapes

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = float(match.group(1))
                continue
            if stripped.startswith("NONDEFAULTRULES"):
                section = "rules"
                continue
            if stripped.startswith("END NONDEFAULTRULES"):
                section = None
                continue
            if section == "rules":
                match = re.match(r"-\s+(\S+)", stripped)
                if match:
                    rule_name = match.group(1)
                match = re.match(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", stripped)
                if match and rule_name:
                    rules[(rule_name, match.group(1))] = float(match.group(2)) / units
                continue
            if re.match(r"NETS\s+\d+", stripped):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = "done"
                continue
            if section == "nets":
                statement.append(stripped)
                if stripped.endswith(";"):
                    finish_net(" ".join(statement))
                    statement = []
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS in the DEF")
    if section != "done":
        raise ValueError("the DEF ends inside or before its NETS section")
    return trunk, others


def too_close(a, b):
    _, _, ax0, ay0, ax1, ay1 = a
    _, _, bx0, by0, bx1, by1 = b
    gap_x = max(bx0 - ax1, ax0 - bx1)
    gap_y = max(by0 - ay1, ay0 - by1)
    if gap_x < 0 and gap_y < 0:
        return False  # overlapping shapes are a short, the router's own check
    # Facing edges with a common run, closer than the wide spacing
    if gap_x < 0 <= gap_y < WIDE_SPACING - 1e-6:
        return True
    if gap_y < 0 <= gap_x < WIDE_SPACING - 1e-6:
        return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--trunk-prefix", default="clk_trunk")
    args = parser.parse_args()
    trunk, others = parse_def(args.def_file, args.trunk_prefix)
    wide = [shape for shape in trunk if min(shape[4] - shape[2], shape[5] - shape[3]) > 0.033]
    if not wide:
        print(f"trunk_spacing: no wide trunk shape on {', '.join(LAYERS)} in {args.def_file}", file=sys.stderr)
        return 1
    bins = defaultdict(list)
    for layer_name, shapes in others.items():
        for shape in shapes:
            _, _, x0, y0, x1, y1 = shape
            for bx in range(int(x0 // BIN) - 1, int(x1 // BIN) + 2):
                for by in range(int(y0 // BIN) - 1, int(y1 // BIN) + 2):
                    bins[(layer_name, bx, by)].append(shape)
    close = {}
    for shape in wide:
        _, layer_name, x0, y0, x1, y1 = shape
        for bx in range(int(x0 // BIN) - 1, int(x1 // BIN) + 2):
            for by in range(int(y0 // BIN) - 1, int(y1 // BIN) + 2):
                for other in bins.get((layer_name, bx, by), ()):
                    if other[0] not in close and too_close(shape, other):
                        close[other[0]] = (shape[0], layer_name, other[2], other[3])
    print(f"trunk_spacing: {len(wide)} wide trunk shapes, {sum(len(v) for v in others.values())} other shapes on {', '.join(LAYERS)}")
    with open(args.output, "w") as handle:
        for name in sorted(close):
            trunk_name, layer_name, x, y = close[name]
            print(f"trunk_spacing: {name} beside {trunk_name} on {layer_name} at {x:.3f} {y:.3f} um")
            handle.write(name + "\n")
    print(f"trunk_spacing: {len(close)} nets within {WIDE_SPACING} um of the trunk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
