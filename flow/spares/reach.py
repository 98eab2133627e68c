#!/usr/bin/env python3
"""Longest wire that a metal-only change on a spare cell can add, from the slow corner's cell views
and the kit's wire values.

A change that takes a spare gate reconnects a register's fan-in: the old driver now drives a wire of
length L to the spare gate, and the spare gate drives a wire of length L back to the register. The
added delay is the two drivers' extra delay for the wire's load (from the Liberty tables at the given
input slew), the wires' own distributed delay, the spare gate's delay, all at the slow corner's
capacitance scale and the late derate. The reach is the largest L whose added delay fits in the
given slack and whose transitions stay within the library's limit.

Use: reach.py LIBERTY KIT_TCL --slack NS [--driver CELL] [--spare CELL] [--slew NS]
Prints the wire delay per mm on each layer, and the reach on the slowest layer.
"""
import argparse
import bisect
import re
import sys


def layer_rc(kit_tcl):
    """Resistance (kOhm/um) and capacitance (pF/um) per layer from kit(layer_rc)."""
    text = open(kit_tcl).read()
    block = re.search(r"set kit\(layer_rc\)\s*\{([^}]*)\}", text)
    if not block:
        sys.exit("reach: no kit(layer_rc) in " + kit_tcl)
    values = {}
    for line in block.group(1).strip().splitlines():
        layer, resistance, capacitance = line.split()
        values[layer] = (float(resistance), float(capacitance))
    return values


def cell_text(liberty, cell):
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), liberty)
    if not start:
        sys.exit("reach: no cell %s in the library" % cell)
    depth = 0
    for index in range(liberty.index("{", start.end()), len(liberty)):
        if liberty[index] == "{":
            depth += 1
        elif liberty[index] == "}":
            depth -= 1
            if depth == 0:
                return liberty[start.start():index]
    sys.exit("reach: cell %s is not closed" % cell)


def tables(text, kind):
    """Every table of a kind (cell_rise, rise_transition...) in a cell: (slews, loads, values)."""
    found = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % kind, text):
        body = text[match.end():text.index("}", match.end())]
        index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        rows = re.findall(r'"([^"]*)"', body[body.index("values"):])
        values = [[float(v) for v in row.split(",")] for row in rows]
        found.append((index_1, index_2, values))
    if not found:
        sys.exit("reach: no %s table" % kind)
    return found


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, x):
        i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        return i, (x - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def worst(cell_tables, slew, load):
    return max(lookup(table, slew, load) for table in cell_tables)


def input_capacitance(text):
    values = [float(v) for v in re.findall(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", text)]
    if not values:
        sys.exit("reach: no pin capacitance")
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("kit_tcl")
    parser.add_argument("--slack", type=float, required=True, help="slack of the path that takes the change, ns")
    parser.add_argument("--driver", default="sg13g2_sdfrbpq_1", help="old driver of the rerouted net")
    parser.add_argument("--spare", default="sg13g2_nand2_1", help="spare gate that drives the wire back")
    parser.add_argument("--slew", type=float, default=0.3294, help="input slew of both drivers, ns")
    parser.add_argument("--capacitance-scale", type=float, default=1.12)
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5")
    arguments = parser.parse_args()

    liberty = open(arguments.liberty).read()
    limit = float(re.search(r"default_max_transition\s*:\s*([0-9.]+)", liberty).group(1))
    driver = cell_text(liberty, arguments.driver)
    spare = cell_text(liberty, arguments.spare)
    delay = {name: tables(text, "cell_rise") + tables(text, "cell_fall") for name, text in (("driver", driver), ("spare", spare))}
    transition = {name: tables(text, "rise_transition") + tables(text, "fall_transition") for name, text in (("driver", driver), ("spare", spare))}
    pin = input_capacitance(spare)
    rc = layer_rc(arguments.kit_tcl)
    scale = arguments.capacitance_scale
    derate = arguments.late_derate

    def added(layer, length_um):
        resistance, capacitance = rc[layer]
        wire = capacitance * scale * length_um
        # Distributed wire delay, kOhm * pF = ns, with the far pin's load
        distributed = resistance * length_um * (wire / 2 + pin)
        extra_driver = worst(delay["driver"], arguments.slew, wire + pin) - worst(delay["driver"], arguments.slew, pin)
        spare_gate = worst(delay["spare"], arguments.slew, wire + pin)
        slew = max(worst(transition["driver"], arguments.slew, wire + pin), worst(transition["spare"], arguments.slew, wire + pin))
        return derate * (extra_driver + 2 * distributed + spare_gate), slew

    print("layer    added delay in ns, 1 mm out and 1 mm back")
    for layer in arguments.layers.split(","):
        one_way, _ = added(layer, 1000.0)
        print("%-8s %.3f" % (layer, one_way))

    reach = {}
    for layer in arguments.layers.split(","):
        length = 0.0
        while length < 20000.0:
            total, slew = added(layer, length + 10.0)
            if total > arguments.slack or slew > limit:
                break
            length += 10.0
        reach[layer] = length
    slowest = min(reach, key=reach.get)
    for layer in arguments.layers.split(","):
        total, slew = added(layer, reach[layer])
        print("reach %-8s %6.0f um one way: added %.3f ns, transition %.3f ns (limit %.3f)" % (layer, reach[layer], total, slew, limit))
    print("reach_um %.0f (%s, slack %.3f ns, driver %s, spare %s)" % (reach[slowest], slowest, arguments.slack, arguments.driver, arguments.spare))


if __name__ == "__main__":
    main()
