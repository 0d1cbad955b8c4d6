#!/usr/bin/env python3
"""Scan chain trace"""

import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = {"lane": 2, "seq": 7, "top": 16}
SPREAD = 0.15


def is_scan_flop(cell):
    return cell.startswith("SDF")


def repeater(cell):
    """Input pin, output pin and inversion of a cell that passes the chain on"""
    if re.match(r"(BUF|HB)", cell):
        return ("A", "Y", False)
    if re.match(r"(INV|CKINV)", cell):
        return ("A", "Y", True)
    if re.match(r"(DLL|DHL)", cell):
        return ("D", "Q", False)
    return None


def first_stage_pattern(rtl="rtl"):
    """Names of the flops that are a synchronizer's first stage, from the RTL"""
    stages = {"ftc_sync": r"meta_q", "ftc_reset_sync": r"stage_q\[0\]"}
    instance = re.compile(r"^\s*(ftc_sync|ftc_reset_sync)\b(?:\s*#\s*\(.*?\))?\s+(\w+)\s*\(", re.M | re.S)
    choices = []
    for path in sorted(glob.glob(os.path.join(rtl, "*.sv"))):
        with open(path) as file:
            for module, name in instance.findall(file.read()):
                choices.append(rf"{name}[./]{stages[module]}")
    if not choices:
        return None
    return re.compile(rf"(^|[./])({'|'.join(choices)})(\W|$)")


def reset_stages(level, rtl="rtl"):
    """Names of the level's reset synchronizers, from its RTL"""
    path = os.path.join(rtl, f"ftc_{level}.sv")
    if not os.path.isfile(path):
        return None
    with open(path) as file:
        return re.findall(r"^\s*ftc_reset_sync\s+(\w+)\s*\(", file.read(), re.M)


class Connections:
    """Loads of every net bit of one module, with assigned bits merged"""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            inner = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                names = inner.bits(pin) if inner else [pin] * len(bits)
                if inner and len(names) != len(bits):
                    raise netlist.NetlistError(f"{instance.name}.{pin} has {len(bits)} bits, not {len(names)}")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.loads.setdefault(net, []).append((instance, name))
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, one, other):
        one = self.find(one)
        other = self.find(other)
        if one != other:
            self.parent[one] = other

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


class Tracer:
    def __init__(self, modules, first_stage):
        self.modules = modules
        self.first_stage = first_stage
        self.connections = {}
        self.cache = {}

    def connected(self, name):
        if name not in self.connections:
            self.connections[name] = Connections(self.modules[name], self.modules)
        return self.connections[name]

    def scan_pin_bits(self, instance, prefix):
        inner = self.modules[instance.cell]
        return [bit for port in inner.ports if port.startswith(prefix) for bit in inner.bits(port)]

    def step(self, connections, net):
        """Scan elements reached from a net through repeaters: (kind, instance, pin, inverted)"""
        reached = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in connections.outputs.get(net, []):
                if port.startswith("scan_out"):
                    reached.append(("port", None, port, inverted))
            for instance, pin in connections.loads.get(net, []):
                if instance.cell in self.modules:
                    if pin.startswith("scan_in"):
                        reached.append(("partition", instance, pin, inverted))
                elif is_scan_flop(instance.cell):
                    if pin == "SI":
                        reached.append(("flop", instance, pin, inverted))
                else:
                    passing = repeater(instance.cell)
                    if passing and pin == passing[0]:
                        output = connections.net_of(instance, passing[1])
                        if output is not None:
                            pending.append((output, inverted ^ passing[2]))
        return reached

    def trace(self, module_name, start):
        """Length, end port, inversion, flop names and faults of the chain from one scan_in bit"""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        connections = self.connected(module_name)
        net = connections.find(start)
        flops = []
        inverted = False
        faults = []
        end = None
        last = None
        while True:
            reached = self.step(connections, net)
            if not reached:
                faults.append(f"{start} stops after {len(flops)} flops, at net {net}")
                break
            if len(reached) > 1:
                names = ", ".join(f"{item[1].name if item[1] else item[2]}" for item in reached[:4])
                faults.append(f"{start} forks after {len(flops)} flops, into {names}")
                break
            kind, instance, pin, through = reached[0]
            inverted ^= through
            if kind == "port":
                end = pin
                break
            if kind == "flop":
                if instance.name in flops:
                    faults.append(f"{start} loops back to {instance.name}")
                    break
                flops.append(instance.name)
                last = instance.name
                output = "QN" if "QN" in instance.pins else "Q"
                inverted ^= output == "QN"
                net = connections.net_of(instance, output)
                if net is None:
                    faults.append(f"{start} stops at {instance.name}, whose {output} is open")
                    break
                continue
            inner = self.trace(instance.cell, pin)
            if inner["faults"]:
                faults.extend(f"{start} through {instance.name}: {fault}" for fault in inner["faults"])
                break
            flops.extend(f"{instance.name}/{name}" for name in inner["flops"])
            last = f"{instance.name}/{inner['last']}" if inner["last"] else last
            inverted ^= inner["inverted"]
            outputs = self.scan_pin_bits(instance, "scan_out")
            position = {bit: index for index, bit in enumerate(outputs)}[inner["end"]]
            bits = [bit for port in self.modules[instance.cell].ports if port.startswith("scan_out")
                    for bit in instance.pins.get(port, [])]
            if position >= len(bits):
                faults.append(f"{start}: {instance.name}.{inner['end']} is not connected")
                break
            net = connections.find(bits[position])
        result = {"start": start, "end": end, "length": len(flops), "flops": flops,
                  "inverted": inverted, "last": last, "faults": faults}
        self.cache[key] = result
        return result

    def flop_count(self, module_name):
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                count += self.flop_count(instance.cell)
            elif is_scan_flop(instance.cell):
                count += 1
        return count

    def scan_flops(self, module_name, prefix=""):
        """Every scan flop below a module: (full name, instance, module name)"""
        found = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                found.extend(self.scan_flops(instance.cell, f"{prefix}{instance.name}/"))
            elif is_scan_flop(instance.cell):
                found.append((f"{prefix}{instance.name}", instance, module_name))
        return found

    def tied_low(self, module_name, instance, pin):
        """Whether a pin is held at 0 by a tie cell or a constant"""
        connections = self.connected(module_name)
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            return False
        net = connections.find(bits[0])
        if net == "1'b0":
            return True
        return any(other.cell.startswith("TIELO") and name == "L"
                   for other, name in connections.loads.get(net, []))

    def plain_flops(self, module_name):
        found = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                found.extend(f"{instance.name}/{name}" for name in self.plain_flops(instance.cell))
            elif re.match(r"(DFF|ASYNC_DFF)", instance.cell):
                found.append(instance.name)
        return found


def chains(level, modules, first_stage):
    """Traced chains of the level's scan_in bits and the faults found"""
    tracer = Tracer(modules, first_stage)
    design = f"ftc_{level}"
    top = modules[design]
    found = []
    for bit in reversed(top.bits("scan_in")):
        found.append(tracer.trace(design, bit))
    return tracer, found


def main():
    level = os.environ.get("FTC_LEVEL", "lane")
    design = f"ftc_{level}"
    paths = netlist.level_netlists(level, os.environ.get("FTC_STAGE", "6_final"))
    print(f"scan_chains: {design} from {', '.join(paths)}", flush=True)
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  chains: missing {', '.join(missing)}")
        return 1
    try:
        modules = netlist.read(paths)
    except (netlist.NetlistError, ValueError) as error:
        print(f"FAIL  chains: netlist not understood: {error}")
        return 1
    if design not in modules:
        print(f"FAIL  chains: no module {design} in the netlist")
        return 1
    first_stage = first_stage_pattern()
    if first_stage is None:
        print("FAIL  synchronizers: no synchronizer instance found in the RTL")
        return 1

    tracer, found = chains(level, modules, first_stage)
    failures = 0

    # Report each chain
    for chain in found:
        polarity = "inverted" if chain["inverted"] else "upright"
        print(f"      {chain['start']} -> {chain['end'] or 'open'}: {chain['length']} flops, {polarity}, last {chain['last']}")

    # Check that every chain reaches a scan output, once
    faults = [fault for chain in found for fault in chain["faults"]]
    ends = [chain["end"] for chain in found if chain["end"]]
    repeated = sorted({end for end in ends if ends.count(end) > 1})
    faults.extend(f"{end} ends more than one chain" for end in repeated)
    wanted = CHAINS[level]
    if len(found) != wanted:
        faults.append(f"{len(found)} scan inputs, not {wanted}")
    if faults:
        print(f"FAIL  chains: {'; '.join(faults[:6])}" + (f"; and {len(faults) - 6} more" if len(faults) > 6 else ""))
        failures += 1
    else:
        print(f"PASS  chains: {len(found)} chains from scan_in to scan_out")

    # Find the reset synchronizers' flops, which stay off the chains with
    # SE and SI tied low, so that scan_en cannot release a reset
    syncs = reset_stages(level)
    if syncs is None:
        print(f"FAIL  reset synchronizers: no RTL file for {design}")
        return 1
    chained = [name for chain in found for name in chain["flops"]]
    every_flop = tracer.scan_flops(design)
    reset_flops = [(name, instance, module) for name, instance, module in every_flop
                   if re.match(rf"({'|'.join(syncs)})[./]stage_q\[\d+\]", name)] if syncs else []
    on_chains = sorted(set(chained) & {name for name, _, _ in reset_flops})
    untied = [name for name, instance, module in reset_flops if name not in on_chains
              and not (tracer.tied_low(module, instance, "SE") and tracer.tied_low(module, instance, "SI"))]
    figures = f"{len(reset_flops)} flops in {len(syncs)} synchronizers"
    if not syncs:
        print(f"PASS  reset synchronizers: none in {design}")
    elif len(reset_flops) != 3 * len(syncs):
        print(f"FAIL  reset synchronizers: {figures}, not {3 * len(syncs)}")
        failures += 1
    elif on_chains:
        print(f"FAIL  reset synchronizers: {figures}, {len(on_chains)} on chains ({', '.join(on_chains[:4])})")
        failures += 1
    elif untied:
        print(f"FAIL  reset synchronizers: {figures}, SE or SI not tied low on {', '.join(untied[:4])}")
        failures += 1
    else:
        print(f"PASS  reset synchronizers: {figures}, all off the chains with SE and SI tied low")

    # Check that every other flop is a scan flop on one chain
    total = tracer.flop_count(design) - len(reset_flops) + len(on_chains)
    plain = tracer.plain_flops(design)
    figures = f"{len(chained)} of {total} scan flops on chains, {len(plain)} flops without scan"
    if len(chained) != total or len(set(chained)) != len(chained) or plain:
        print(f"FAIL  coverage: {figures}")
        failures += 1
    else:
        print(f"PASS  coverage: {figures}")

    # Check the balance
    lengths = [chain["length"] for chain in found if not chain["faults"]]
    if not lengths or len(lengths) != len(found):
        print("FAIL  balance: not every chain could be traced")
        failures += 1
    else:
        spread = max(lengths) / min(lengths) - 1.0 if min(lengths) else float("inf")
        figures = f"lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart"
        if level == "top" and spread > SPREAD:
            print(f"FAIL  balance: {figures}, more than {100 * SPREAD:.0f}%")
            failures += 1
        else:
            print(f"PASS  balance: {figures}")

    # Check that no chain ends on a synchronizer's first stage
    ending = [chain["last"] for chain in found if chain["last"] and first_stage.search(chain["last"])]
    if ending:
        print(f"FAIL  synchronizers: chains end on {', '.join(ending)}")
        failures += 1
    else:
        print("PASS  synchronizers: no chain ends on a first stage")

    if failures:
        print(f"scan_chains: {design} FAIL, {failures} failed")
        return 1
    print(f"scan_chains: {design} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  scan_chains: stopped by {type(error).__name__}: {error}")
        raise
