#!/usr/bin/env python3
"""Power of a sign-off run by unit and by group, from its power/instances.tsv and the final
netlist. Groups follow the power report's: macros, sequential cells, the clock network (the
buffers and gates that lead to a clock pin) and the rest as combinational. A cell whose name
carries no unit is given the unit that most registers in its fan-out belong to."""
import argparse
import collections
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("netlist", help="the final netlist (6_final.v)")
parser.add_argument("--flops", help="write each register's unit, gated clock and power here")
args = parser.parse_args()

# Netlist connectivity
text = open(args.netlist).read()
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
clock_pins = {"CLK", "A_CLK", "B_CLK"}
masters = {}
pins = {}
driver = {}
loads = collections.defaultdict(list)
for master, name, body in cell_pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\").rstrip()
    masters[name] = master
    pins[name] = {}
    for pin, net in pin_pattern.findall(body):
        net = net.strip()
        if not net:
            continue
        pins[name][pin] = net
        if pin in ("X", "Y", "Q", "GCLK") or pin.startswith(("A_DOUT", "B_DOUT")):
            driver[net] = name
        else:
            loads[net].append(name)


def is_macro(name):
    return masters[name].startswith("RM_")


def is_sequential(name):
    return re.match(r"sg13g2_(s?dfrbp|dll|dlh|sdf)", masters[name]) is not None


# Clock network: everything that leads back from a clock pin through buffers, inverters
# and clock gates
clock_cells = set()
pending = [pins[name][pin] for name in masters for pin in clock_pins if pin in pins[name]]
while pending:
    net = pending.pop()
    cell = driver.get(net)
    if cell is None or cell in clock_cells:
        continue
    if not re.match(r"sg13g2_(buf|inv|slgcp|lgcp)", masters[cell]):
        continue
    clock_cells.add(cell)
    pending.append(pins[cell].get("A") or pins[cell].get("CLK"))


# The tree builder's dummy loads hang on clock nets and drive nothing
for name, master in masters.items():
    if re.match(r"sg13g2_(buf|inv)", master) and driver.get(pins[name].get("A")) in clock_cells \
            and not any(driver.get(net) == name for net in pins[name].values()):
        clock_cells.add(name)


def group(name):
    if is_macro(name):
        return "macro"
    if is_sequential(name):
        return "sequential"
    if name in clock_cells:
        return "clock"
    return "combinational"


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


memo = {}


def fanout_unit(name):
    if name in memo:
        return memo[name]
    seen = {name}
    frontier = [name]
    votes = collections.Counter()
    for _ in range(40):
        following = []
        for inst in frontier:
            for pin, net in pins.get(inst, {}).items():
                if driver.get(net) != inst:
                    continue
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if unit_of(load):
                        votes[unit_of(load)] += 1
                    elif is_sequential(load) or is_macro(load):
                        votes["top"] += 1
                    else:
                        following.append(load)
        if votes or not following:
            break
        frontier = following
    memo[name] = votes.most_common(1)[0][0] if votes else "top"
    return memo[name]


# Power table
by_unit = collections.defaultdict(collections.Counter)
by_group = collections.Counter()
flop_rows = []
for row in csv.DictReader(open(args.instances), delimiter="\t"):
    name = row["instance"]
    if name not in masters:
        continue
    watts = float(row["total_w"])
    kind = group(name)
    unit = unit_of(name) or fanout_unit(name)
    by_unit[unit][kind] += watts
    by_group[kind] += watts
    if kind == "sequential":
        flop_rows.append((name, unit, pins[name].get("CLK", "-"), watts))

groups = ["clock", "sequential", "combinational", "macro"]
print("%-22s" % "unit (mW)" + "".join("%15s" % g for g in groups) + "%10s" % "total")
for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
    print("%-22s" % unit + "".join("%15.2f" % (1e3 * by_unit[unit][g]) for g in groups)
          + "%10.2f" % (1e3 * sum(by_unit[unit].values())))
print("%-22s" % "all" + "".join("%15.2f" % (1e3 * by_group[g]) for g in groups)
      + "%10.2f" % (1e3 * sum(by_group.values())))

# Registers behind a clock gate, counted through the buffers of the tree
def behind_gate(name):
    net = pins[name].get("CLK")
    while net in driver:
        cell = driver[net]
        if re.match(r"sg13g2_(s?lgcp)", masters[cell]):
            return True
        if not re.match(r"sg13g2_(buf|inv)", masters[cell]):
            return False
        net = pins[cell].get("A")
    return False


registers = [name for name in masters if is_sequential(name) and "CLK" in pins[name]]
gated = sum(1 for name in registers if behind_gate(name))
gates = sum(1 for master in masters.values() if re.match(r"sg13g2_s?lgcp", master))
print("\n%d clock gates; %d of %d registers (%.1f%%) behind a gate"
      % (gates, gated, len(registers), 100.0 * gated / len(registers)))

if args.flops:
    with open(args.flops, "w") as out:
        for name, unit, clock, watts in flop_rows:
            out.write("%s\t%s\t%s\t%.4g\n" % (name, unit, clock, watts))
