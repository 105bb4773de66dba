#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
MACRO_PREFIXES = ("fakeram", "fakeregfile", "clu_stripe")

parser = argparse.ArgumentParser(
    description="List what each input port of a flat gate-level netlist reaches before a register, "
                "and fail when a port reaches a clock-gate enable through logic.")
parser.add_argument("netlist")
parser.add_argument("--exempt", nargs="*", default=["clk", "scan_en"],
                    help="ports allowed at clock-gate pins (the clock and the test enable)")
args = parser.parse_args()

text = open(args.netlist).read()
header_end = text.index(");")
body = text[header_end + 2:]

# ports
ports = []
for match in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
    for name in match.group(2).split(","):
        ports.append((name.strip(), match.group(1) is not None))

# instances
instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
loads = collections.defaultdict(list)
outputs = {}

for match in instance_pattern.finditer(body):
    cell, instance, connections = match.groups()
    if cell in ("input", "output", "wire", "assign"):
        continue
    driven = []
    for pin, net in pin_pattern.findall(connections):
        net = net.strip()
        if not net:
            continue
        if pin in OUTPUT_PINS and not cell.startswith(MACRO_PREFIXES):
            driven.append(net)
        else:
            loads[net].append((instance, cell, pin))
    outputs[instance] = driven


def endpoint_kind(cell, pin):
    if cell.startswith("ICG"):
        return "clock gate " + pin
    if cell.startswith(REGISTER_PREFIXES):
        return "register " + pin
    if cell.startswith(MACRO_PREFIXES):
        return "macro " + pin
    return None


# walk each port to its registers
failures = []
print(f"{'port':<16} {'direct':<40} through logic")
for port, is_bus in ports:
    nets = [net for net in loads if net == port or (is_bus and net.startswith(port + "["))]
    direct = collections.Counter()
    through = collections.Counter()
    visited = set()
    frontier = [(net, 0) for net in nets]
    while frontier:
        net, depth = frontier.pop()
        for instance, cell, pin in loads.get(net, []):
            kind = endpoint_kind(cell, pin)
            if kind:
                (through if depth else direct)[kind] += 1
                continue
            if instance in visited:
                continue
            visited.add(instance)
            frontier.extend((driven, depth + 1) for driven in outputs[instance])
    show = lambda counts: ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "-"
    print(f"{port:<16} {show(direct):<40} {show(through)}")
    if port not in args.exempt and any(kind.startswith("clock gate") for kind in direct | through):
        failures.append(port)

if failures:
    print("port reach FAIL: clock-gate pins reached from " + ", ".join(failures))
    sys.exit(1)
print("port reach PASS: no port outside " + ", ".join(args.exempt) + " reaches a clock-gate pin")
