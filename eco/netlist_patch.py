#!/usr/bin/env python3
"""Functional patch of the base's routed netlist from the revision's synthesis.

No tool computes a functional ECO, so we take it from the netlists. Every register
that the revision adds is a start of the patch. The patch's endpoints are the register
and macro inputs of the revised netlist whose logic reaches one of those registers, and
each endpoint's cone, back to registers, macros, ports and ties, is copied into the base
database as new cells. Buffers in a cone are left out, since the repair after placement
buffers the new nets for their real loads. The old cones are swept by the ECO stage once
nothing reads them.

Writes a Tcl file of lists that eco/eco_netlist.tcl reads.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
TIE_VALUE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}


def parse_lef(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([hb])([0-9a-fA-FxX]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    value = int(match.group(3), 16 if match.group(2) == "h" else 2)
    return [(value >> bit) & 1 for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in CELL.findall(text):
            name = net_name(name)
            pins = {}
            for pin, expression in PIN.findall(body):
                bits = []
                for bit in split_bits(expression):
                    bits.extend(constant_bits(bit) or [bit])
                width = len(bits)
                for position, bit in enumerate(bits):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    pins[key] = bit
            self.cells[name] = (master, pins)
            for key, net in pins.items():
                if isinstance(net, int):
                    continue
                base_pin = re.sub(r"\[\d+\]$", "", key)
                direction = directions.get(master, {}).get(base_pin)
                if direction is None:
                    sys.exit(f"no direction for {master}/{base_pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, key)
                else:
                    self.loads[net].append((name, key))

    def boundary(self, name):
        master = self.cells[name][0]
        return master.startswith("RM_") or is_sequential(master)


def is_sequential(master):
    return bool(re.match(r"sg13g2_(s?df|dl[hl]|s?lgcp)", master))


def db_name(name):
    """An instance name as the database holds it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    """A register's name without the type suffix that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--revised", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = parse_lef(arguments.lef)
    base = Netlist(arguments.base, directions)
    revised = Netlist(arguments.revised, directions)

    base_registers = {register_key(name): name for name, (master, _) in base.cells.items()
                      if is_sequential(master)}

    # Registers that synthesis leaves without a name are matched in their order, with
    # their master and clock.
    def anonymous(netlist):
        names = [name for name, (master, _) in netlist.cells.items()
                 if is_sequential(master) and re.fullmatch(r"_\d+_", name)]
        return sorted(names, key=lambda name: int(name.strip("_")))

    base_anonymous = anonymous(base)
    revised_anonymous = anonymous(revised)
    if len(base_anonymous) != len(revised_anonymous):
        sys.exit(f"{len(base_anonymous)} unnamed registers in the base, {len(revised_anonymous)} in the revision")
    for old, new in zip(base_anonymous, revised_anonymous):
        old_master, old_pins = base.cells[old]
        new_master, new_pins = revised.cells[new]
        if old_master != new_master or old_pins.get("CLK") != new_pins.get("CLK"):
            sys.exit(f"unnamed registers {old} and {new} differ")
        base_registers[register_key(new)] = old
        del base_registers[old]
    new_registers = [name for name, (master, _) in revised.cells.items()
                     if is_sequential(master) and register_key(name) not in base_registers]
    if not new_registers:
        sys.exit("the revision adds no register")

    # Endpoints that the new registers reach
    reached = set()
    endpoints = set()
    queue = deque()
    for name in new_registers:
        for pin, net in revised.cells[name][1].items():
            if net in revised.driver and revised.driver[net][0] == name:
                queue.append(net)
    while queue:
        net = queue.popleft()
        if net in reached:
            continue
        reached.add(net)
        for load, pin in revised.loads.get(net, []):
            if revised.boundary(load):
                endpoints.add((load, pin))
            else:
                master, pins = revised.cells[load]
                for out_pin, out_net in pins.items():
                    if revised.driver.get(out_net) == (load, out_pin):
                        queue.append(out_net)

    # Cones of the endpoints and of the new registers' inputs
    cone = set()
    starts = set()
    ties = set()
    wanted = [(name, pin) for name, pin in endpoints]
    for name in new_registers:
        for pin, net in revised.cells[name][1].items():
            if revised.driver.get(net) != (name, pin) and pin != "CLK":
                wanted.append((name, pin))
    queue = deque(revised.cells[name][1][pin] for name, pin in wanted)
    seen = set()
    while queue:
        net = queue.popleft()
        if isinstance(net, int) or net in seen:
            continue
        seen.add(net)
        if net not in revised.driver:
            starts.add(("port", net))
            continue
        cell, pin = revised.driver[net]
        master, pins = revised.cells[cell]
        if master in TIE_VALUE:
            ties.add(net)
        elif revised.boundary(cell):
            starts.add(("cell", net))
        else:
            cone.add(cell)
            for in_pin, in_net in pins.items():
                if revised.driver.get(in_net) != (cell, in_pin):
                    queue.append(in_net)

    # Buffers are wires here
    def source(net):
        while not isinstance(net, int) and net in revised.driver:
            cell, pin = revised.driver[net]
            master, pins = revised.cells[cell]
            if not master.startswith("sg13g2_buf_"):
                break
            net = pins["A"]
        return net

    def reference(net):
        net = source(net)
        if isinstance(net, int):
            return ["const", str(net)]
        if net in ties:
            return ["const", str(TIE_VALUE[revised.cells[revised.driver[net][0]][0]])]
        if net not in revised.driver:
            return ["port", net]
        cell, pin = revised.driver[net]
        if cell in cone or cell in new_registers:
            return ["new", "eco_net_" + re.sub(r"\W", "_", net)]
        key = register_key(cell)
        if is_sequential(revised.cells[cell][0]):
            if key not in base_registers:
                sys.exit(f"{cell} drives the patch but the base has no such register")
            return ["db", db_name(base_registers[key]), pin]
        if cell not in base.cells:
            sys.exit(f"{cell} drives the patch but the base has no such macro")
        return ["db", db_name(cell), pin]

    # Logic cells take a prefix, so that no name can meet a base cell's; registers keep
    # theirs, which the equivalence proof matches.
    kept = sorted(cell for cell in cone if not revised.cells[cell][0].startswith("sg13g2_buf_"))
    new_names = {cell: "eco" + cell for cell in kept}
    new_names.update({name: db_name(name) for name in new_registers})
    new_cells = [(new_names[cell], revised.cells[cell][0]) for cell in kept + sorted(new_registers)]

    connections = []
    for cell in kept + sorted(new_registers):
        for pin, net in sorted(revised.cells[cell][1].items()):
            if pin == "CLK" and cell in new_registers:
                continue
            connections.append([new_names[cell], pin] + reference(net))

    changed = []
    for name, pin in sorted(endpoints):
        if name in new_registers:
            continue
        key = register_key(name)
        target = base_registers.get(key, name) if is_sequential(revised.cells[name][0]) else name
        if target not in base.cells:
            sys.exit(f"endpoint {name}/{pin} has no counterpart in the base")
        changed.append([db_name(target), pin] + reference(revised.cells[name][1][pin]))

    # Cells of the base that the same endpoints read, for the count only
    base_cone = set()
    queue = deque()
    for name, pin in endpoints:
        if name in new_registers:
            continue
        target = base_registers.get(register_key(name), name) if is_sequential(revised.cells[name][0]) else name
        queue.append(base.cells[target][1][pin])
    while queue:
        net = queue.popleft()
        if isinstance(net, int) or net not in base.driver:
            continue
        cell, pin = base.driver[net]
        if cell in base_cone or base.boundary(cell) or base.cells[cell][0] in TIE_VALUE:
            continue
        base_cone.add(cell)
        for in_pin, in_net in base.cells[cell][1].items():
            if base.driver.get(in_net) != (cell, in_pin):
                queue.append(in_net)
    base_logic = sum(1 for cell in base_cone if not base.cells[cell][0].startswith("sg13g2_buf_"))

    def tcl(items):
        return "{" + " ".join("{" + " ".join("{%s}" % word for word in item) + "}" for item in items) + "}"

    with open(arguments.out, "w") as out:
        out.write("# Generated by eco/netlist_patch.py; do not edit.\n")
        out.write(f"# {len(new_registers)} new registers, {len(endpoints)} endpoints, "
                  f"{len(kept)} cone cells without buffers ({len(cone)} with), "
                  f"{base_logic} cells without buffers in the base's cones of the same endpoints\n")
        out.write(f"set eco_registers {tcl([[db_name(name), revised.cells[name][1]['CLK']] for name in sorted(new_registers)])}\n")
        out.write(f"set eco_cells {tcl(new_cells)}\n")
        out.write(f"set eco_connections {tcl(connections)}\n")
        out.write(f"set eco_endpoints {tcl(changed)}\n")
    print(f"new registers {len(new_registers)}: {' '.join(sorted(new_registers))}")
    print(f"endpoints {len(endpoints)}, cone cells {len(cone)}, without buffers {len(kept)}")
    print(f"base cone of the same endpoints: {len(base_cone)}, without buffers {base_logic}")
    print(f"start nets {len(starts)}, tie nets {len(ties)}")


if __name__ == "__main__":
    main()
