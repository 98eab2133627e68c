"""Netlist change of a functional ECO, from the patched RTL's synthesized netlist.

For every changed point (a register's D pin or an output port, listed by the points stage), the
point's fan-in cone is copied from the patched netlist into the released layout's netlist, back to
registers, macros, kept blocks and ports, whose names both netlists share. The copied cells get new
names, the point is moved to the copy's output, and the release's cells that then drive nothing
are removed by the layout stage. The copy is the patched netlist's own logic, so the result is the
patched design wherever the cones reach, and the same as the release everywhere else; the
equivalence proof of the result against the patched RTL checks exactly that.

Use: cones.py RELEASE_NETLIST PATCHED_NETLIST POINTS LIBERTY... > PATCH.tcl
"""

import os
import re
import sys

PREFIX = "eco1_"


def fail(message):
    sys.exit(f"FAIL  eco cones: {message}")


def liberty_cells(paths):
    """Pin directions of every cell, and whether the cell holds state. Cells of every library after
    the first (SRAMs, hardened blocks) count as holding state, so that cones end at them."""
    cells = {}
    for number, path in enumerate(paths):
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    fail(f"cannot read cell {name} in {path}")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            outputs = set()
            inputs = set()
            # A pin's direction stands in its group before the next pin or bus begins
            groups = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for index, group in enumerate(groups):
                end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[group.end():end])
                if direction is None:
                    fail(f"no direction for pin {group.group(1)} of cell {name}")
                (outputs if direction.group(1) == "output" else inputs).add(group.group(1))
            stateful = number > 0 or re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) is not None
            cells[name] = {"outputs": outputs, "inputs": inputs, "state": stateful}
    return cells


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    """Modules of a structural netlist: ports with directions, instances, assigns."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for module in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        body = module.group(3)
        ports = {}
        for declaration in re.finditer(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            direction, high, low, names = declaration.groups()
            for port in names.split(","):
                port = name_of(port)
                if high is None:
                    ports[port] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{port}[{bit}]"] = direction
        instances = {}
        statements = re.sub(r"\b(input|output|inout|wire)\b[^;]*;", "", body)
        assigns = []
        for assign in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", statements):
            assigns.append((name_of(assign.group(1)), name_of(assign.group(2))))
        statements = re.sub(r"\bassign\b[^;]*;", "", statements)
        for instance in re.finditer(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", statements, flags=re.S):
            cell, name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections.strip(), flags=re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [name_of(bit) for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin.group(1)] = name_of(value)
            instances[name_of(name)] = (cell, pins)
        modules[module.group(1)] = {"ports": ports, "instances": instances, "assigns": assigns}
    if not modules:
        fail(f"no module in {path}")
    return modules


def flatten(modules, top, separator):
    """The top's instances, with kept blocks of the same file opened and their names joined by separator."""
    instances = {}
    aliases = {}

    def open_module(module, prefix, port_nets):
        def net(local):
            if local in port_nets:
                return port_nets[local]
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", local):
                return local
            return prefix + local

        for name, (cell, pins) in module["instances"].items():
            if cell in modules:
                inner = modules[cell]
                connections = {pin: net(value) for pin, value in pins.items()}
                open_module(inner, prefix + name + separator, connections)
            else:
                instances[prefix + name] = (cell, {pin: net(value) for pin, value in pins.items()})
        for left, right in module["assigns"]:
            aliases[net(left)] = net(right)

    open_module(modules[top], "", {})
    return instances, aliases


def main():
    if len(sys.argv) < 5:
        fail("use: cones.py RELEASE_NETLIST PATCHED_NETLIST POINTS LIBERTY...")
    release_path, patched_path, points_path = sys.argv[1:4]
    cells = liberty_cells(sys.argv[4:])

    release_modules = read_netlist(release_path)
    patched_modules = read_netlist(patched_path)
    top = os.environ.get("TOP", "")
    if top not in release_modules or top not in patched_modules:
        fail(f"top module '{top}' (TOP) is not in both netlists")
    ports = patched_modules[top]["ports"]

    # The release's netlist is the layout's, written flat with '/' inside kept blocks
    release, release_aliases = flatten(release_modules, top, "/")
    patched, patched_aliases = flatten(patched_modules, top, "/")

    def is_state(cell):
        if cell not in cells:
            fail(f"cell {cell} is not in the libraries")
        return cells[cell]["state"] or cell.startswith("RM_")

    def outputs_of(cell):
        return {re.sub(r"\[\d+\]$", "", pin) for pin in cells[cell]["outputs"]}

    def is_output(cell, pin):
        return re.sub(r"\[\d+\]$", "", pin) in outputs_of(cell)

    # Drivers in the patched netlist
    driver = {}
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)

    # Release nets that the layout keeps: every leaf's output net, by instance and pin
    release_pin_net = {}
    for name, (cell, pins) in release.items():
        for pin, net in pins.items():
            release_pin_net[(name, pin)] = net

    points = []
    for line in open(points_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 3:
            points.append(("register", words[1], words[2]))
        elif words[0] == "output" and len(words) == 2:
            points.append(("output", words[1], None))
        elif words[0] == "removed" and len(words) == 2:
            points.append(("removed", words[1], None))
        else:
            fail(f"cannot read the point line '{line.strip()}'")
    if not points:
        fail("no points")

    copied = {}
    new_nets = {}
    order = []
    leaves = set()

    def resolve(net):
        seen = set()
        while net in patched_aliases and net not in seen:
            seen.add(net)
            net = patched_aliases[net]
        return net

    def release_net(net):
        """The layout's net for a patched net, copying the cone where the net is logic."""
        net = resolve(net)
        if net in new_nets:
            return new_nets[net]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            fail(f"a constant {net} in a cone; a tie cell is expected")
        if net not in driver:
            if ports.get(net) != "input":
                fail(f"net {net} has no driver and is no input port")
            leaves.add(("port", net))
            new_nets[net] = net
            return net
        name, pin = driver[net]
        cell, pins = patched[name]
        if is_state(cell):
            if (name, pin) not in release_pin_net:
                fail(f"leaf {name}/{pin} is not in the release's layout")
            leaves.add(("instance", name))
            new_nets[net] = release_pin_net[(name, pin)]
            return new_nets[net]
        index = len(copied)
        copy = f"{PREFIX}cell_{index}"
        output_net = f"{PREFIX}net_{index}"
        new_nets[net] = output_net
        copied[name] = copy
        connections = {pin: output_net}
        for input_pin, input_net in sorted(pins.items()):
            if is_output(cell, input_pin):
                if input_pin != pin:
                    fail(f"cell {name} of {cell} has two outputs in use")
                continue
            connections[input_pin] = release_net(input_net)
        order.append((copy, cell, connections, name))
        return output_net

    moves = []
    removed = []
    for kind, name, pin in points:
        if kind == "removed":
            if name not in release or name in patched:
                fail(f"removed register {name} is not in the release's netlist alone")
            removed.append(name)
        elif kind == "register":
            if name not in patched or name not in release:
                fail(f"register {name} is not in both netlists")
            target = patched[name][1].get(pin)
            if target is None:
                fail(f"register {name} has no pin {pin}")
            moves.append(("pin", name, pin, release_net(target)))
        else:
            moves.append(("port", name, None, release_net(name)))

    print("# Generated by flow/eco/cones.py from")
    print(f"#   {release_path}")
    print(f"#   {patched_path}")
    print(f"#   {points_path}")
    print(f"# {len(points)} points, {len(order)} cells copied, {len(leaves)} leaves")
    print("set eco_cells {")
    for copy, cell, connections, source in order:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
        print(f"  {{{copy} {cell} {{{pins}}} {{{source}}}}}")
    print("}")
    print("set eco_removed_registers {")
    for name in removed:
        print(f"  {{{name}}}")
    print("}")
    print("set eco_moves {")
    for kind, name, pin, net in moves:
        print(f"  {{{kind} {{{name}}} {{{pin or ''}}} {{{net}}}}}")
    print("}")


if __name__ == "__main__":
    main()
