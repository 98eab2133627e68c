#!/usr/bin/env python3
"""Nets of a routed netlist found by their logic function, for a metal-only change.

Use: query.py NETLIST LIBERTY QUERIES OUTPUT
     (or with no arguments, from QUERY_NETLIST, QUERY_LIBERTY, QUERY_FILE and STAGE_OUTPUT)

QUERIES holds one query a line: a name, the registers (output nets, as the RTL names them) that the
net's cone may read, a colon, and the function as a Python expression over r0, r1, ... in that order:

    not_execute  u_register_file.state[0] u_register_file.state[1] u_register_file.state[2] : not (r0 and not r1 and not r2)

A net answers a query when its combinational cone, followed back through the netlist to register
outputs, reads those registers and nothing else (no port, no other register, no constant), and its
truth table over them equals the function. Of the nets that answer, the one with the fewest loads
is taken, then the one nearest the registers (fewest cells in its cone), then by name. A query that
no net answers, a cell whose function the library does not give, or a line that does not parse
stops the script. OUTPUT gets one Tcl line a query: set eco3_net(NAME) {NET}, with the other nets
that answered in a comment.
"""

import itertools
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def liberty_functions(path):
    """Output pin functions of each single-output combinational cell, as Python expressions."""
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
        if not pins:
            pins = [(pin, function) for pin, function in
                    re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body)]
        for pin, function in pins:
            # Liberty's operators by precedence: ! (not), ^ (xor), * or & (and), + or | (or); Python's
            # not binds looser than a comparison, so a negated name or group is bracketed whole
            expression = re.sub(r"!\s*([A-Z][A-Z0-9_]*)", r"(not \1)", function)
            expression = expression.replace("!", " not ").replace("^", " != ").replace("*", " and ").replace("&", " and ")
            expression = expression.replace("+", " or ").replace("|", " or ")
            expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", expression)
            expression = f"int(bool({expression}))"
            functions[(name, pin)] = expression
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def plain(net):
    return net[1:] if net.startswith("\\") else net


def main():
    if len(sys.argv) == 1:
        import os
        netlist, liberty, queries_path, output = (os.environ[name] for name in
                                                   ("QUERY_NETLIST", "QUERY_LIBERTY", "QUERY_FILE", "STAGE_OUTPUT"))
    elif len(sys.argv) == 5:
        netlist, liberty, queries_path, output = sys.argv[1:5]
    else:
        sys.exit(__doc__)
    functions = liberty_functions(liberty)
    cells, drivers, loads = read_netlist(netlist)
    by_plain = {plain(net): net for net in set(drivers) | set(loads)}

    queries = []
    for number, line in enumerate(open(queries_path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        head, separator, function = line.partition(":")
        fields = head.split()
        if not separator or len(fields) < 2 or not function.strip():
            sys.exit(f"{queries_path}:{number}: cannot parse: {line}")
        name, registers = fields[0], fields[1:]
        for register in registers:
            if register not in by_plain:
                sys.exit(f"{queries_path}:{number}: no net {register} in {netlist}")
        queries.append((name, registers, function.strip()))

    register_nets = {by_plain[register] for _, registers, _ in queries for register in registers}

    # Cone of a net: the register outputs it reads and its cells, or None if it reads anything else
    cones = {}

    def cone(net):
        if net in cones:
            return cones[net]
        cones[net] = None
        if net in register_nets:
            cones[net] = ({net}, set())
            return cones[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        kind, pins = cells[name]
        if (kind, pin) not in functions:
            return None
        inputs = set()
        members = {name}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS or not input_net:
                continue
            if f"v['{input_pin}']" not in functions[(kind, pin)]:
                continue
            sub = cone(input_net)
            if sub is None:
                return None
            inputs |= sub[0]
            members |= sub[1]
        cones[net] = (inputs, members)
        return cones[net]

    def value(net, assignment, memo):
        if net in assignment:
            return assignment[net]
        if net in memo:
            return memo[net]
        name, pin = drivers[net]
        kind, pins = cells[name]
        values = {}
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS and input_net:
                values[input_pin] = value(input_net, assignment, memo)
        result = eval(functions[(kind, pin)], {}, {"v": values})
        memo[net] = result
        return result

    # Candidate nets: those in the fan-out of the query's registers, a few cells deep
    def fanout(nets, depth):
        found = set(nets)
        frontier = set(nets)
        for _ in range(depth):
            next_frontier = set()
            for net in frontier:
                for name, pin in loads.get(net, []):
                    kind, pins = cells[name]
                    for output_pin, output_net in pins.items():
                        if output_pin in OUTPUTS and output_net and (kind, output_pin) in functions:
                            next_frontier.add(output_net)
            next_frontier -= found
            found |= next_frontier
            frontier = next_frontier
        return found

    lines = [f"# Generated by flow/eco3/query.py from {netlist}; do not edit"]
    for name, registers, function in queries:
        nets = [by_plain[register] for register in registers]
        expected = {}
        for bits in itertools.product((0, 1), repeat=len(nets)):
            expected[bits] = int(bool(eval(function, {}, {f"r{i}": bit for i, bit in enumerate(bits)})))
        answers = []
        for net in sorted(fanout(nets, 6)):
            if net in register_nets:
                continue
            result = cone(net)
            if result is None or result[0] != set(nets):
                continue
            if all(value(net, dict(zip(nets, bits)), {}) == expected[bits] for bits in expected):
                answers.append((len(loads.get(net, [])), len(result[1]), plain(net)))
        if not answers:
            sys.exit(f"query {name}: no net of {netlist} gives '{function}' over {' '.join(registers)}")
        answers.sort()
        lines.append(f"# {name}: {len(answers)} nets answer (loads, cells in cone, net): "
                     + "; ".join(f"{loads_count} {size} {net}" for loads_count, size, net in answers))
        lines.append(f"set eco3_net({name}) {{{answers[0][2]}}}")
        print(f"{name}: {answers[0][2]} ({len(answers)} nets answer)")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
