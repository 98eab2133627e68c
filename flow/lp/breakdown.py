#!/usr/bin/env python3
"""Power breakdown of a routed level by group and by unit, from the per-instance table of breakdown.tcl"""

import argparse
import json
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "kind", "outputs", "internal_w", "switching_w", "leakage_w", "clock_pin_w",
           "q_toggles_per_cycle", "clock_every_cycle"]
KINDS = {"register", "clock", "clock_gate", "combinational", "macro", "physical"}
CLOCK_KINDS = {"clock", "clock_gate"}

# Units by register, SRAM or block name, first match wins; spare cells go by name whatever their kind
SPARES = ("spare cells", r"^spare_")
UNITS = {
    "olc_partition": [
        ("carrier NCO", r"\.u_carrier_nco\."),
        ("code NCO", r"\.u_code_nco\."),
        ("lag chips", r"\.u_correlator\.s4_chips\["),
        ("correlator low parts", r"\.u_correlator\.low\["),
        ("correlator high parts", r"\.u_correlator\.high\["),
        ("correlator dump registers", r"\.u_correlator\.dump_low\["),
        ("correlator pipeline", r"\.u_correlator\."),
        ("channel registers", r"\.u_registers\.|^gen_channel\[\d+\]\.u_channel\.(active|header)_"),
        ("coefficient fetch and SRAM", r"^u_coef_(fetch|sram)\."),
        ("drain", r"^u_drain\."),
        ("dump SRAMs", r"^u_dump_sram\d\."),
        ("request slave", r"^u_request_slave\."),
        ("input", r"^u_input\."),
        ("BIST", r"^u_bist\."),
        ("reset synchronizer", r"^u_reset_sync/"),
        SPARES,
    ],
    "fantail_olc": [
        ("sample router", r"^u_sample_router\."),
        ("time base", r"^u_time_base\."),
        ("bias estimator rotate", r"^u_bias_estimator\.u_rotate\."),
        ("bias estimator update", r"^u_bias_estimator\.u_update\."),
        ("bias estimator rest", r"^u_bias_estimator\."),
        ("dump collector", r"^u_dump_collector\."),
        ("dump queue", r"^u_dump_queue\."),
        ("APB slave", r"^u_apb_slave\."),
        ("bus master", r"^u_bus_master\."),
        ("register file", r"^u_register_file\."),
        ("bank BIST", r"^u_bank_bist\."),
        ("reset synchronizers", r"^u_(smp|apb)_reset_sync/"),
        SPARES,
    ],
}
UNGATED = "clock tree, ungated"
UNREACHED = "logic reaching no register"
PHYSICAL = "fill, decap, antenna cells"
COPIES = "partition copies"

SELDOM = 0.01
LIMIT_PERCENT = 2.0

ATTRIBUTION = (
    "A combinational cell goes to the units of the nearest registers and SRAMs that its output reaches "
    "through other combinational cells, split evenly between the units (cells that reach none go to the "
    "registers that feed them). A clock gate and the tree behind it go to the units of the registers that "
    "the gated clock reaches; the rest of the tree is one group.")


class InputError(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or fields[2] not in KINDS or fields[0] in rows:
                    raise ValueError
                row = dict(zip(COLUMNS, fields))
                for name in ("internal_w", "switching_w", "leakage_w"):
                    row[name] = float(row[name])
                if row["kind"] == "register":
                    row["clock_pin_w"] = float(row["clock_pin_w"])
                    row["q_toggles_per_cycle"] = (None if row["q_toggles_per_cycle"] == "-"
                                                  else float(row["q_toggles_per_cycle"]))
                    if row["clock_every_cycle"] not in ("yes", "no"):
                        raise ValueError
                row["outputs"] = set() if row["outputs"] == "-" else set(row["outputs"].split(","))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rows[row["instance"]] = row
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_components(path):
    """Instance names and cells of the DEF's COMPONENTS section, escapes removed"""
    components = {}
    inside = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise InputError(f"{path}:{number}: unparsed component: {line.rstrip()}")
                components[re.sub(r"\\(.)", r"\1", fields[1])] = fields[2]
    if not components:
        raise InputError(f"{path}: no components")
    return components


def same_instances(rows, cells, what):
    """Message for the first instance that is missing on one side or has another cell, else None"""
    strangers = sorted(set(rows) ^ set(cells))
    if strangers:
        return f"{len(strangers)} instances in only one of the table and {what}, first {strangers[0]}"
    for name, cell in sorted(cells.items()):
        if rows[name]["cell"] != cell:
            return f"{name} is {cell} in {what}, {rows[name]['cell']} in the table"
    return None


def register_sums(rows, blocks):
    """Registers' clock pins, data and internal power, and the level's total, in W"""
    sums = defaultdict(float)
    for row in rows.values():
        if row["cell"] in blocks:
            sums["total"] += blocks[row["cell"]]
            continue
        dynamic = row["internal_w"] + row["switching_w"]
        sums["total"] += dynamic + row["leakage_w"]
        if row["kind"] == "register":
            sums["clock pins"] += row["clock_pin_w"]
            sums["data"] += dynamic - row["clock_pin_w"]
            sums["internal"] += row["internal_w"]
    return sums


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=]))")


def tokens(path):
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            position = 0
            while position < len(line):
                match = TOKEN.match(line, position)
                if not match:
                    if line[position:].strip():
                        raise InputError(f"{path}:{number}: unparsed text: {line[position:].strip()}")
                    break
                position = match.end()
                escaped, word, number_text, mark = match.groups()
                if escaped:
                    yield number, "name", escaped[1:]
                elif word:
                    yield number, "name", word
                elif number_text:
                    yield number, "number", number_text
                else:
                    yield number, "mark", mark


def statements(path):
    statement = []
    for number, kind, text in tokens(path):
        statement.append((number, kind, text))
        if (kind, text) == ("mark", ";") or (kind, text) == ("name", "endmodule"):
            yield statement
            statement = []
    if statement:
        raise InputError(f"{path}:{statement[0][0]}: statement without end")


def read_netlist(path):
    """Instances with their cells and pin nets, and the nets that assignments join"""
    instances = {}
    aliases = []
    module = None

    def fail(statement, what):
        raise InputError(f"{path}:{statement[0][0]}: {what}: " + " ".join(t for _, _, t in statement[:12]))

    def net_list(statement, at):
        """Nets of one expression from position at, and the position after it"""
        kind, text = statement[at][1:]
        if (kind, text) == ("mark", "{"):
            nets = []
            at += 1
            while True:
                part, at = net_list(statement, at)
                nets += part
                mark = statement[at][2]
                at += 1
                if mark == "}":
                    return nets, at
                if mark != ",":
                    fail(statement, "unparsed concatenation")
        if kind == "number":
            return [], at + 1
        if kind != "name":
            fail(statement, "unparsed net")
        if statement[at + 1][2] == "[" and statement[at + 3][2] == "]":
            return [f"{text}[{statement[at + 2][2]}]"], at + 4
        return [text], at + 1

    for statement in statements(path):
        words = [text for _, _, text in statement]
        try:
            if words[0] == "module":
                module = words[1]
            elif words[0] == "endmodule":
                if module is None:
                    fail(statement, "endmodule outside a module")
            elif words[0] in ("input", "output", "inout", "wire"):
                names = words[1:-1]
                if names[0] == "[":
                    if names[2] != ":" or names[4] != "]" or not (names[1] + names[3]).isdigit():
                        fail(statement, "unparsed range")
                    names = names[5:]
                if not names or any(mark != "," for mark in names[1::2]):
                    fail(statement, "unparsed declaration")
            elif words[0] == "assign":
                left, at = net_list(statement, 1)
                if words[at] != "=":
                    fail(statement, "unparsed assignment")
                right, at = net_list(statement, at + 1)
                aliases += list(zip(left, right))
            else:
                cell, name = words[0], words[1]
                if words[2] != "(" or name in instances:
                    fail(statement, "unparsed instance")
                pins = {}
                at = 3
                while words[at] == ".":
                    pin = words[at + 1]
                    if words[at + 2] != "(":
                        fail(statement, "unparsed pin")
                    nets = []
                    at += 3
                    if words[at] != ")":
                        nets, at = net_list(statement, at)
                    if words[at] != ")":
                        fail(statement, "unparsed pin")
                    pins[pin] = nets
                    at += 1
                    if words[at] == ",":
                        at += 1
                    elif words[at] != ")":
                        fail(statement, "unparsed pin list")
                if words[at:] != [")", ";"]:
                    fail(statement, "unparsed instance")
                instances[name] = (cell, pins)
        except IndexError:
            fail(statement, "statement cut short")
    if module is None or not instances:
        raise InputError(f"{path}: no module or no instances")
    return module, instances, aliases


class Design:
    def __init__(self, rows, instances, aliases, unit_rules, blocks):
        self.rows = rows
        self.blocks = blocks
        canonical = {}

        def find(net):
            while canonical.get(net, net) != net:
                net = canonical[net]
            return net

        for left, right in aliases:
            canonical[find(left)] = find(right)
        self.drivers = defaultdict(set)
        self.loads = defaultdict(set)
        self.inputs = defaultdict(set)
        self.outputs = defaultdict(set)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = find(net)
                    if pin in rows[name]["outputs"]:
                        self.drivers[net].add(name)
                        self.outputs[name].add(net)
                    else:
                        self.loads[net].add(name)
                        self.inputs[name].add(net)
        self.unit = {}
        for name, row in rows.items():
            if row["kind"] in ("register", "macro") and row["cell"] not in blocks:
                self.unit[name] = next((unit for unit, pattern in unit_rules if re.search(pattern, name)), "other")
        self.gated = {}
        for name, row in rows.items():
            if row["kind"] == "clock_gate":
                self.attribute_gate(name)

    def is_endpoint(self, name):
        row = self.rows[name]
        return row["kind"] in ("register", "macro") and row["cell"] not in self.blocks

    def attribute_gate(self, gate):
        """The gate and the tree behind it, with the units of the registers that the gated clock reaches"""
        tree = [gate]
        units = set()
        at = 0
        while at < len(tree):
            for net in self.outputs[tree[at]]:
                for load in self.loads[net]:
                    if self.rows[load]["kind"] == "clock" and load not in tree:
                        tree.append(load)
                    elif self.is_endpoint(load):
                        units.add(self.unit[load])
            at += 1
        for name in tree:
            self.gated[name] = frozenset(units) or frozenset(["other"])

    def fanout(self, name):
        return sorted({load for net in self.outputs[name] for load in self.loads[net]})

    def forward_units(self):
        """Units of each combinational cell, from the nearest registers and SRAMs that it reaches"""
        found = {}
        on_path = set()
        for start in sorted(self.rows):
            if self.rows[start]["kind"] != "combinational" or start in found:
                continue
            stack = [(start, iter(self.fanout(start)))]
            on_path.add(start)
            while stack:
                name, loads = stack[-1]
                for load in loads:
                    if self.rows[load]["kind"] == "combinational" and load not in found and load not in on_path:
                        stack.append((load, iter(self.fanout(load))))
                        on_path.add(load)
                        break
                else:
                    units = set()
                    for load in self.fanout(name):
                        kind = self.rows[load]["kind"]
                        if self.is_endpoint(load):
                            units.add(self.unit[load])
                        elif kind == "clock_gate":
                            units |= self.gated[load]
                        elif kind == "combinational":
                            units |= found.get(load, frozenset())
                    found[name] = frozenset(units)
                    on_path.discard(name)
                    stack.pop()
        return found

    def backward_units(self, start):
        """Units of the registers and SRAMs that feed a cell, through combinational cells"""
        seen = {start}
        stack = [start]
        units = set()
        while stack:
            name = stack.pop()
            for net in self.inputs[name]:
                for driver in self.drivers[net]:
                    if self.is_endpoint(driver):
                        units.add(self.unit[driver])
                    elif self.rows[driver]["kind"] == "combinational" and driver not in seen:
                        seen.add(driver)
                        stack.append(driver)
        return frozenset(units)


def register_group(name):
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[*]", name))


def milliwatts(value):
    return f"{round(value * 1e3, 3) + 0.0:9.3f}"


def table(header, rows, widths):
    lines = ["  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                       for index, (text, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance TSV of breakdown.tcl")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("signoff_report", help="report.json of the level's sign-off")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power of each instance of a hardened block, from the sign-off configuration")
    parser.add_argument("--layout", required=True, help="the level's final DEF, whose components the table must match")
    parser.add_argument("--second-table", help="the same per-instance TSV from the layout tool, for its accounting")
    parser.add_argument("--explanation", default="", help="reason for a total beyond the limit")
    parser.add_argument("--run", default="", help="line naming the run, for the report's head")
    parser.add_argument("--tool", default="", help="tool that made the table")
    parser.add_argument("--cell-lib", default="", help="cell Liberty that the tool read")
    parser.add_argument("--wires", default="", help="SPEF that the tool read")
    parser.add_argument("--activity", default="", help="activity file that the tool read")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        for item in arguments.macro_mw:
            cell, _, value = item.partition("=")
            blocks[cell] = float(value) * 1e-3
        rows = read_table(arguments.table)
        second = read_table(arguments.second_table) if arguments.second_table else None
        components = read_components(arguments.layout)
        module, instances, aliases = read_netlist(arguments.netlist)
        with open(arguments.signoff_report) as report:
            figures = json.load(report)["figures"]
        signoff_mw = float(figures["power_mw"])
        signoff_parts = [float(figures[f"{part}_power_mw"]) for part in ("internal", "switching", "leakage")]
    except (OSError, ValueError, KeyError, InputError) as error:
        print(f"FAIL  power-breakdown: cannot run: {error}")
        return 1

    if module not in UNITS:
        print(f"FAIL  power-breakdown: cannot run: no units for {module}")
        return 1
    checks = [(rows, {name: cell for name, (cell, _) in instances.items()}, "the netlist"),
              (rows, components, "the layout")]
    if second is not None:
        checks.append((second, {name: row["cell"] for name, row in rows.items()}, "the layout tool's table"))
    for table_rows, cells, what in checks:
        message = same_instances(table_rows, cells, what)
        if message:
            print(f"FAIL  power-breakdown: cannot run: {message}")
            return 1
    for cell in blocks:
        if not any(row["cell"] == cell for row in rows.values()):
            print(f"FAIL  power-breakdown: cannot run: no instance of {cell} in the table")
            return 1

    design = Design(rows, instances, aliases, UNITS[module], blocks)
    orphans = sorted(name for name, unit in design.unit.items() if unit == "other" and rows[name]["kind"] == "macro")
    if orphans:
        print(f"FAIL  power-breakdown: cannot run: no unit and no --macro-mw for {orphans[0]} ({rows[orphans[0]]['cell']})")
        return 1
    forward = design.forward_units()

    groups = defaultdict(float)
    parts_w = [0.0, 0.0, 0.0]
    by_unit = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(int)
    seldom = defaultdict(lambda: [0, 0, 0.0, 0.0])
    seldom_names = []
    for name, row in rows.items():
        kind = row["kind"]
        dynamic = row["internal_w"] + row["switching_w"]
        leakage = row["leakage_w"]
        if row["cell"] in blocks:
            groups[COPIES] += blocks[row["cell"]]
            by_unit[COPIES]["total"] += blocks[row["cell"]]
            continue
        parts_w = [parts_w[0] + row["internal_w"], parts_w[1] + row["switching_w"], parts_w[2] + leakage]
        if kind in CLOCK_KINDS:
            units, part = design.gated.get(name, frozenset([UNGATED])), "clock network"
        elif kind == "register":
            units, part = [design.unit[name]], None
        elif kind == "macro":
            units, part = [design.unit[name]], "SRAMs"
        elif kind == "physical":
            units, part = [PHYSICAL], "combinational"
        elif re.search(SPARES[1], name):
            units, part = [SPARES[0]], "combinational"
        else:
            units = forward[name] or design.backward_units(name) or frozenset([UNREACHED])
            part = "combinational"
        groups["leakage"] += leakage
        for unit in units:
            share = 1.0 / len(units)
            by_unit[unit]["leakage"] += leakage * share
            by_unit[unit]["total"] += (dynamic + leakage) * share
            if kind == "register":
                by_unit[unit]["register clock pins"] += row["clock_pin_w"]
                by_unit[unit]["register data"] += dynamic - row["clock_pin_w"]
                registers[unit] += 1
            else:
                by_unit[unit][part] += dynamic * share
        if kind == "register":
            groups["register clock pins"] += row["clock_pin_w"]
            groups["register data"] += dynamic - row["clock_pin_w"]
            rate = row["q_toggles_per_cycle"]
            group = seldom[register_group(name)]
            group[1] += 1
            if row["clock_every_cycle"] == "yes" and rate is not None and rate < SELDOM:
                seldom_names.append(name)
                group[0] += 1
                group[2] += dynamic + leakage
                group[3] += row["clock_pin_w"]
        else:
            groups[part] += dynamic
    total = sum(groups.values())
    if total <= 0.0:
        print("FAIL  power-breakdown: cannot run: zero total power")
        return 1

    lines = [f"Power breakdown of {module}, typical corner, from {arguments.table}",
             f"Run: {arguments.run}" if arguments.run else "Run: not named",
             f"Tool: {arguments.tool or 'not named'}, cell Liberty {arguments.cell_lib or 'not named'}",
             f"Netlist {arguments.netlist} (instances and cells checked against {arguments.layout}), "
             f"wires {arguments.wires or 'not named'}",
             f"Activity {arguments.activity or 'not named'}, sign-off report {arguments.signoff_report}",
             "Attribution: " + ATTRIBUTION, ""]

    # Groups
    order = ["clock network", "register clock pins", "register data", "combinational", "SRAMs", "leakage"]
    if blocks:
        order.append(COPIES)
    lines += ["Power by group", ""]
    lines += table(["group", "mW", "share %"],
                   [[group, milliwatts(groups[group]), f"{100 * groups[group] / total:.1f}"] for group in order]
                   + [["total", milliwatts(total), "100.0"]], [22, 9, 7])
    if blocks:
        copies = ", ".join(f"{sum(row['cell'] == cell for row in rows.values())} x {value * 1e3:g} mW ({cell})"
                           for cell, value in blocks.items())
        lines.append(f"Partition copies from the sign-off configuration: {copies}")
    lines.append("")

    # Units
    parts = ["clock network", "register clock pins", "register data", "combinational", "SRAMs", "leakage"]
    unit_order = [unit for unit, _ in UNITS[module]] + ["other", UNGATED, UNREACHED, PHYSICAL, COPIES]
    unit_rows = []
    for unit in unit_order:
        if unit not in by_unit:
            continue
        values = by_unit[unit]
        unit_rows.append([unit, str(registers[unit])] + [milliwatts(values[part]) for part in parts]
                         + [milliwatts(values["total"]), f"{100 * values['total'] / total:.1f}"])
    lines += ["Power by unit (mW)", ""]
    lines += table(["unit", "flops", "clock", "clock pins", "reg data", "comb", "SRAM", "leakage", "total", "share %"],
                   unit_rows, [28, 6, 9, 10, 9, 9, 9, 9, 9, 7])
    lines.append("")

    # Registers that load seldom
    ranked = sorted(((values[2], group, values) for group, values in seldom.items() if values[0]), reverse=True)
    count = sum(values[0] for _, _, values in ranked)
    power = sum(values[2] for _, _, values in ranked)
    lines += [f"Registers clocked every cycle whose Q toggles less than once per {round(1 / SELDOM)} cycles: "
              f"{count} of {sum(registers.values())}, {power * 1e3:.3f} mW, {100 * power / total:.1f}% of the total",
              ""]
    lines += table(["register group", "seldom", "of", "mW", "clock pins", "share %"],
                   [[group, str(values[0]), str(values[1]), milliwatts(values[2]), milliwatts(values[3]),
                     f"{100 * values[2] / total:.1f}"] for _, group, values in ranked[:30]],
                   [56, 6, 6, 9, 10, 7])
    lines.append("")

    # Registers under the layout tool's accounting of the clock pin's unconditioned table
    if second is not None:
        mine, theirs = register_sums(rows, blocks), register_sums(second, blocks)
        pins = [sum(table_rows[name]["clock_pin_w"] for name in seldom_names) / max(len(seldom_names), 1)
                for table_rows in (rows, second)]
        lines += ["Registers under both accountings of a clock pin's internal power (mW; the layout tool applies the "
                  "pin's unconditioned table only in states that no condition covers)", ""]
        lines += table(["figure", arguments.tool or "this run", "layout tool"],
                       [[label, milliwatts(mine[key]), milliwatts(theirs[key])]
                        for label, key in (("register clock pins", "clock pins"), ("register data", "data"),
                                           ("register internal power", "internal"),
                                           ("total, partition copies as above" if blocks else "total", "total"))]
                       + [["clock pin of a seldom-loading register, uW", f"{pins[0] * 1e6:9.3f}",
                           f"{pins[1] * 1e6:9.3f}"]],
                       [42, 9, 11])
        lines.append("")

    # Total against the sign-off
    difference = 100 * (total * 1e3 - signoff_mw) / signoff_mw
    lines.append(f"Total {total * 1e3:.3f} mW, sign-off power_mw {signoff_mw:.3f} mW, difference {difference:+.2f}%")
    lines.append("Cells of the level, against the sign-off's figures: " + ", ".join(
        f"{part} {mine * 1e3:.3f} mW ({theirs:.3f}, {100 * (mine * 1e3 - theirs) / theirs:+.1f}%)"
        for part, mine, theirs in zip(("internal", "switching", "leakage"), parts_w, signoff_parts)))
    status = 0
    if abs(difference) <= LIMIT_PERCENT:
        lines.append(f"PASS  power-breakdown: total within {LIMIT_PERCENT:g}% of the sign-off's")
    elif arguments.explanation:
        lines.append(f"EXPLAINED  power-breakdown: beyond {LIMIT_PERCENT:g}%: {arguments.explanation}")
    else:
        lines.append(f"FAIL  power-breakdown: total differs from the sign-off's by more than {LIMIT_PERCENT:g}%")
        status = 1

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
