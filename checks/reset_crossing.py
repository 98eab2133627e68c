# Reset-domain crossings of a netlist of the top: reset pins, synchronizers and resets read as data

import fnmatch
import itertools
import os
import re
import sys
import time
import tomllib

NAME = "reset-crossing"

# Register cells of the kit that the check knows: clock, asynchronous clear and preset, data, outputs
REGISTERS = {}
for cell in ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"):
    REGISTERS[cell] = ("CLK", ("RESET_B",), (), ("D",), ("Q",))
for cell in ("sg13g2_dfrbp_1", "sg13g2_dfrbp_2"):
    REGISTERS[cell] = ("CLK", ("RESET_B",), (), ("D",), ("Q", "Q_N"))
for cell in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"):
    REGISTERS[cell] = ("CLK", ("RESET_B",), (), ("D", "SCD", "SCE"), ("Q",))
for cell in ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"):
    REGISTERS[cell] = ("CLK", ("RESET_B",), (), ("D", "SCD", "SCE"), ("Q", "Q_N"))
REGISTERS["sg13g2_sdfbbp_1"] = ("CLK", ("RESET_B",), ("SET_B",), ("D", "SCD", "SCE"), ("Q", "Q_N"))

# Clock gates: clock in, gated clock out, enables sampled by the gate's latch
CLOCK_GATES = {
    "sg13g2_lgcp_1": ("CLK", "GCLK", ("GATE",)),
    "sg13g2_slgcp_1": ("CLK", "GCLK", ("GATE", "SCE")),
}


class CannotRun(Exception):
    pass


# Liberty: pin directions, output functions, sequential groups
LIBERTY_TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/)
  | (?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_]\w*)[ \t]*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))
  | (?P<complex>[A-Za-z_]\w*)\s*\((?:"[^"]*"|[^)"])*\)\s*;
  | (?P<space>\s+|\\)
''', re.VERBOSE | re.DOTALL)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = None
        self.clock_gate = False


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise CannotRun(f"no Liberty file {path}")
    text = open(path).read()
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"Liberty {path} line {line} not parsed: {text[position:position + 40]!r}")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("args").strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif cell is not None and kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                base = argument.split("[")[0]
                if stack[-2][0] == "cell" or base not in cell.pins:
                    pin = base
                    cell.pins.setdefault(pin, None)
            elif cell is not None and kind in ("ff", "latch") and stack[-2][0] == "cell":
                cell.sequential = [kind, {}]
        elif match.group("close"):
            if not stack:
                raise CannotRun(f"Liberty {path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and (not stack or stack[-1][0] == "cell"):
                pin = None
        elif match.group("attribute") and cell is not None:
            attribute = match.group("attribute")
            value = match.group("value").strip().strip('"')
            inner = stack[-1][0]
            if inner in ("pin", "bus") and pin is not None:
                if attribute == "direction" and cell.pins.get(pin) is None:
                    cell.pins[pin] = value
                elif attribute in ("function", "state_function"):
                    cell.functions[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(pin)
            elif inner in ("ff", "latch") and len(stack) == 3 and cell.sequential is not None:
                cell.sequential[1][attribute] = value
            elif inner == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
    if stack:
        raise CannotRun(f"Liberty {path}: unbalanced braces at the end")


# Boolean functions of Liberty, evaluated over every input combination
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise ValueError(text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            lookahead = FUNCTION_TOKEN.match(text, position)
            if lookahead and (lookahead.group(1)[0].isalnum() or lookahead.group(1) in "(!") and tokens[-1] not in "!(*&|+^":
                tokens.append("*")
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek()[0].isalnum() or peek() in "(!")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if index[0] != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def live_inputs(tree, inputs, fixed):
    """Inputs on which the function still depends once the inputs in fixed hold their values."""
    free = [name for name in inputs if name not in fixed]
    live = set()
    for combination in itertools.product((False, True), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, combination))
        base = evaluate(tree, values)
        for name in free:
            if name in live:
                continue
            flipped = dict(values)
            flipped[name] = not values[name]
            if evaluate(tree, flipped) != base:
                live.add(name)
    return live


# Structural Verilog: modules, ports, wires, assigns and instances by named connection
VERILOG_TOKEN = re.compile(r"""
    (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (\d+)
  | ([()\[\]{},;.:=\#])
  | (\S)
""", re.VERBOSE)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if not size:
        raise ValueError(text)
    width = int(size)
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list("xxxx") if digit in "xz?" else list(f"{int(digit, 16):04b}"))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list("xxx") if digit in "xz?" else list(f"{int(digit, 8):03b}"))]
    else:
        bits = list(f"{int(digits):b}")
    bits = ["x" if bit in "xz?" else bit for bit in bits]
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return ["<" + bit + ">" for bit in bits[-width:]]


def read_verilog(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(6):
            raise CannotRun(f"netlist {path}: unexpected character {match.group(6)!r}")
        tokens.append(match.group(0))
    modules = {}
    position = 0

    def error(message):
        context = " ".join(tokens[max(0, position - 8):position + 4])
        raise CannotRun(f"netlist {path} not parsed: {message} near '{context}'")

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            error(f"expected '{token}'")
        position += 1

    def name_token():
        nonlocal position
        if position >= len(tokens):
            error("unexpected end")
        token = tokens[position]
        if token.startswith("\\"):
            token = token[1:]
        elif not re.match(r"[A-Za-z_]", token):
            error("expected a name")
        position += 1
        return token

    def range_of():
        nonlocal position
        if position >= len(tokens) or tokens[position] != "[":
            return None
        position += 1
        try:
            msb = int(tokens[position])
            position += 1
            expect(":")
            lsb = int(tokens[position])
            position += 1
        except ValueError:
            error("bad range")
        expect("]")
        return (msb, lsb)

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                    count = int(tokens[position])
                    position += 2
                    inner = expression(module)
                    expect("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(expression(module))
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            try:
                return constant_bits(token)
            except ValueError:
                error(f"constant {token}")
        name = name_token()
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            first = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                second = int(tokens[position])
                position += 1
                expect("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            expect("]")
            return [f"{name}[{first}]"]
        declared = module.ranges.get(name)
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    while position < len(tokens):
        if tokens[position] != "module":
            error("expected 'module'")
        position += 1
        module = Module(name_token())
        if tokens[position] == "#":
            error("module parameters are not handled")
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] in ("input", "output", "inout"):
                    error("ANSI port declarations are not handled")
                module.ports.append(name_token())
                if tokens[position] == ",":
                    position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                if tokens[position] in ("wire", "reg", "logic"):
                    position += 1
                declared = range_of()
                while True:
                    name = name_token()
                    if declared is not None:
                        module.ranges[name] = declared
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    error("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif keyword in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "always", "initial", "generate"):
                error(f"'{keyword}' is not handled in a structural netlist")
            else:
                cell = name_token()
                if tokens[position] == "#":
                    error("instance parameters are not handled")
                instance = name_token()
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = name_token()
                    expect("(")
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = expression(module)
                    expect(")")
                    connections[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                    elif tokens[position] != ")":
                        error("expected ',' or ')'")
                position += 1
                expect(";")
                module.instances.append((cell, instance, connections))
        position += 1
        modules[module.name] = module
    return modules


class Netlist:
    """The top flattened: leaf instances with their pins' nets, nets merged across ports and assigns."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CannotRun(f"no module {top} in the netlist")
        self.parent = {}
        self.instances = {}
        self.top = modules[top]
        self._flatten(modules, self.top, "", None, cells, set())
        self._resolve()

    def _find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            following = self.parent[name]
            self.parent[name] = root
            name = following
        return root

    def _union(self, first, second):
        first = self._find(first)
        second = self._find(second)
        if first == second:
            return
        # Constants win, then the name nearest the top
        def rank(name):
            return (0 if name.startswith("<") else 1, name.count("/"), len(name))
        if rank(second) < rank(first):
            first, second = second, first
        if first.startswith("<") and second.startswith("<") and first != second:
            raise CannotRun(f"constants {first} and {second} joined")
        self.parent[second] = first

    def _flatten(self, modules, module, prefix, bindings, cells, path):
        def local(bit):
            if bit.startswith("<"):
                return bit
            base = bit.split("[")[0]
            if bindings is not None and bit in bindings:
                return bindings[bit]
            if bindings is not None and base in module.directions:
                raise CannotRun(f"port bit {prefix}{bit} of {module.name} is not connected")
            return prefix + bit

        for left, right in module.assigns:
            self._union(local(left), local(right))
        for cell, instance, connections in module.instances:
            name = prefix + instance
            if cell in modules:
                if cell in path:
                    raise CannotRun(f"module {cell} instantiates itself")
                child = modules[cell]
                child_bindings = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise CannotRun(f"instance {name}: module {cell} has no port {pin}")
                    declared = child.ranges.get(pin)
                    if declared is None:
                        port_bits = [pin]
                    else:
                        msb, lsb = declared
                        step = -1 if msb >= lsb else 1
                        port_bits = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                    if bits and len(bits) != len(port_bits):
                        raise CannotRun(f"instance {name}: {len(bits)} bits on port {pin} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = local(bit)
                # Unconnected ports of the child become nets of their own
                for port in child.ports:
                    declared = child.ranges.get(port)
                    if declared is None:
                        port_bits = [port]
                    else:
                        msb, lsb = declared
                        step = -1 if msb >= lsb else 1
                        port_bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
                    for port_bit in port_bits:
                        child_bindings.setdefault(port_bit, name + "/" + port_bit)
                self._flatten(modules, child, name + "/", child_bindings, cells, path | {cell})
            else:
                if cell not in cells:
                    if connections and any(connections.values()):
                        raise CannotRun(f"cell {cell} of {name} is in no Liberty file given")
                    continue
                pins = {}
                for pin, bits in connections.items():
                    if pin not in cells[cell].pins:
                        raise CannotRun(f"instance {name}: cell {cell} has no pin {pin}")
                    pins[pin] = [local(bit) for bit in bits]
                if name in self.instances:
                    raise CannotRun(f"instance {name} twice")
                self.instances[name] = (cell, pins)

    def _resolve(self):
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise CannotRun(f"port {port} of {self.top.name} has no direction")
            declared = self.top.ranges.get(port)
            if declared is None:
                bits = [port]
            else:
                msb, lsb = declared
                step = -1 if msb >= lsb else 1
                bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
            for bit in bits:
                net = self._find(bit)
                self.ports[bit] = net
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                resolved = [self._find(bit) for bit in bits]
                pins[pin] = resolved
        self.cells = {}

    def connect(self, cells):
        for name, (cell, pins) in self.instances.items():
            library = cells[cell]
            for pin, bits in pins.items():
                direction = library.pins.get(pin)
                for index, net in enumerate(bits):
                    if net.startswith("<"):
                        continue
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                    elif direction not in ("internal",):
                        raise CannotRun(f"instance {name}: pin {pin} of {cell} has direction {direction}")
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                listed = ", ".join(f"{instance}/{pin}" for instance, pin in drivers[:4])
                raise CannotRun(f"net {net} has {len(drivers)} drivers: {listed}")

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise CannotRun(f"pin {pin} of {instance} has {len(bits)} bits")
        return bits[0]


def register_name(instance):
    """The register as the RTL names it: the instance without the synthesis suffix."""
    return instance.split("$")[0]


def check(netlist_path, settings_path, liberty_paths):
    settings = tomllib.load(open(settings_path, "rb")) if os.path.isfile(settings_path) else None
    if settings is None:
        raise CannotRun(f"no settings {settings_path}")
    for key in ("top", "clock", "synchronizer", "macro", "test_mode"):
        if key not in settings:
            raise CannotRun(f"settings {settings_path} have no '{key}'")
    for table in settings["synchronizer"] + settings["macro"] + settings.get("exception", []) + [settings["test_mode"]]:
        if not table.get("reason"):
            raise CannotRun(f"settings entry {table} gives no reason")

    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    for cell, (clock, clears, presets, data, outputs) in REGISTERS.items():
        if cell not in cells:
            continue
        library = cells[cell]
        known = {clock, *clears, *presets, *data, *outputs}
        if library.sequential is None or set(library.pins) != known:
            raise CannotRun(f"register {cell}: the Liberty pins {sorted(library.pins)} are not {sorted(known)}")
        attributes = library.sequential[1]
        if attributes.get("clocked_on") != clock:
            raise CannotRun(f"register {cell}: clocked on {attributes.get('clocked_on')}, not {clock}")
        if clears and attributes.get("clear") != "!" + clears[0]:
            raise CannotRun(f"register {cell}: clear {attributes.get('clear')}, not !{clears[0]}")
        if presets and attributes.get("preset") != "!" + presets[0]:
            raise CannotRun(f"register {cell}: preset {attributes.get('preset')}, not !{presets[0]}")

    modules = read_verilog(netlist_path)
    netlist = Netlist(modules, settings["top"], cells)
    netlist.connect(cells)

    # Kinds of the cells used
    macro_settings = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells[cell]
        if cell in REGISTERS or cell in CLOCK_GATES:
            if cell in CLOCK_GATES and not library.clock_gate:
                raise CannotRun(f"cell {cell} of {name} is no clock gate in the Liberty files")
            known = set(REGISTERS[cell][0:1]) | {pin for group in REGISTERS[cell][1:] for pin in group} \
                if cell in REGISTERS else {CLOCK_GATES[cell][0], CLOCK_GATES[cell][1], *CLOCK_GATES[cell][2]}
            unknown = set(pins) - known
            if unknown:
                raise CannotRun(f"register {name} ({cell}) has pins the check does not know: {sorted(unknown)}")
            continue
        if library.sequential is not None or library.clock_gate:
            raise CannotRun(f"sequential cell {cell} of {name} is not a register kind the check knows")
        outputs = [pin for pin, direction in library.pins.items() if direction == "output"]
        if all(pin in library.functions for pin in outputs):
            continue
        found = [table for table in settings["macro"] if fnmatch.fnmatchcase(cell, table["cell"])]
        if not found:
            raise CannotRun(f"cell {cell} of {name} has outputs without a function and is no macro of the settings")
        macro_settings[cell] = found[0]
        for pin in found[0]["clocks"] + found[0]["resets"]:
            if pin not in library.pins:
                raise CannotRun(f"macro {cell} has no pin {pin} named in the settings")

    # Buffers, inverters and the live inputs of each function
    function_trees = {}
    single = {}
    for cell, library in cells.items():
        inputs = [pin for pin, direction in library.pins.items() if direction == "input"]
        for pin, text in library.functions.items():
            if library.pins.get(pin) != "output" or library.clock_gate:
                continue
            try:
                tree = parse_function(text)
            except (ValueError, IndexError):
                raise CannotRun(f"function {text!r} of {cell}/{pin} not parsed")
            function_trees[(cell, pin)] = (tree, inputs)
            if len(inputs) == 1 and len([p for p, d in library.pins.items() if d == "output"]) == 1:
                zero = evaluate(tree, {inputs[0]: False})
                one = evaluate(tree, {inputs[0]: True})
                if (zero, one) == (False, True):
                    single[cell] = (inputs[0], pin, False)
                elif (zero, one) == (True, False):
                    single[cell] = (inputs[0], pin, True)

    def driver(net):
        drivers = netlist.drivers.get(net, [])
        return drivers[0] if drivers else None

    def trace(net):
        """Back through buffers and inverters: the net where that ends and whether it came inverted."""
        inverted = False
        seen = set()
        while True:
            if net.startswith("<"):
                return net, inverted
            if net in seen:
                raise CannotRun(f"loop of buffers at net {net}")
            seen.add(net)
            source = driver(net)
            if source is None or source[0] == "port":
                return net, inverted
            cell = netlist.instances[source[0]][0]
            if cell not in single:
                return net, inverted
            input_pin, _, inverting = single[cell]
            inverted ^= inverting
            following = netlist.pin_net(source[0], input_pin)
            if following is None:
                return "<x>", inverted
            net = following

    def constant(net):
        """The value of a net tied through buffers and inverters, else None."""
        end, inverted = trace(net)
        if end in ("<0>", "<1>"):
            return (end == "<1>") != inverted
        source = driver(end)
        if source is not None and source[0] != "port":
            cell = netlist.instances[source[0]][0]
            text = cells[cell].functions.get(source[1])
            if text in ("0", "1"):
                return (text == "1") != inverted
        return None

    # Test-mode port held at its functional value: the nets of its buffer tree with their values
    test_port = settings["test_mode"]["port"]
    test_value = bool(settings["test_mode"]["value"])
    if test_port not in netlist.ports:
        raise CannotRun(f"no port {test_port} of the test mode")
    test_nets = {}
    pending = [(netlist.ports[test_port], test_value)]
    while pending:
        net, value = pending.pop()
        if net in test_nets:
            continue
        test_nets[net] = value
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                continue
            cell = netlist.instances[instance][0]
            if cell in single:
                _, output_pin, inverting = single[cell]
                following = netlist.pin_net(instance, output_pin)
                if following is not None:
                    pending.append((following, value != inverting))

    live_cache = {}
    cut_by_test_mode = set()

    def live_pins(instance, output_pin):
        """Inputs of a combinational cell that reach its output with the test mode held off."""
        cell, pins = netlist.instances[instance]
        tree, inputs = function_trees[(cell, output_pin)]
        fixed = {}
        for pin in inputs:
            net = pins.get(pin, [None])[0] if pins.get(pin) else None
            if net in test_nets:
                fixed[pin] = test_nets[net]
        if not fixed:
            return [pin for pin in inputs if pins.get(pin)]
        key = (cell, output_pin, tuple(sorted(fixed.items())))
        if key not in live_cache:
            live_cache[key] = live_inputs(tree, inputs, fixed)
        live = live_cache[key]
        if set(inputs) - set(fixed) - live:
            cut_by_test_mode.add(instance)
        return [pin for pin in inputs if pin in live and pins.get(pin)]

    # Clocks: every clock pin traced back to a clock port
    clock_ports = {}
    for table in settings["clock"]:
        if table["name"] not in netlist.ports or table["reset_port"] not in netlist.ports:
            raise CannotRun(f"no port {table['name']} or {table['reset_port']} in the netlist")
        clock_ports[netlist.ports[table["name"]]] = table["name"]
    clock_cache = {}
    clock_muxes = set()

    def clock_of(net, seen=()):
        if net in clock_cache:
            return clock_cache[net]
        if net in seen:
            raise CannotRun(f"loop in the clock network at net {net}")
        value = constant(net)
        if value is not None:
            return "tied"
        end, _ = trace(net)
        if end in clock_ports:
            clock_cache[net] = clock_ports[end]
            return clock_ports[end]
        source = driver(end)
        if source is None:
            raise CannotRun(f"clock net {end} has no driver")
        if source[0] == "port":
            raise CannotRun(f"clock net {end} comes from port {source[1]}, which is no clock of the settings")
        cell = netlist.instances[source[0]][0]
        if cell in CLOCK_GATES and source[1] == CLOCK_GATES[cell][1]:
            result = clock_of(netlist.pin_net(source[0], CLOCK_GATES[cell][0]), seen + (net,))
        elif (cell, source[1]) in function_trees and cells[cell].sequential is None:
            found = set()
            pins = live_pins(source[0], source[1])
            clock_muxes.add(source[0])
            for pin in pins:
                inner = netlist.pin_net(source[0], pin)
                if constant(inner) is None:
                    found.add(clock_of(inner, seen + (net,)))
            if len(found) != 1:
                raise CannotRun(f"clock net {end} from {cell} {source[0]} mixes {sorted(found) or 'no clock'}")
            result = found.pop()
        else:
            raise CannotRun(f"clock net {end} comes from {cell} {source[0]}/{source[1]}, which the check cannot trace")
        clock_cache[net] = result
        return result

    # Registers, clock gates and macros with their domains
    registers = {}
    spare_patterns = [table for table in settings.get("exception", []) if table.get("kind") == "unused spare register"]
    spares = []
    for name, (cell, pins) in netlist.instances.items():
        if cell not in REGISTERS:
            continue
        clock_pin, clears, presets, data, outputs = REGISTERS[cell]
        output_nets = [net for pin in outputs for net in pins.get(pin, []) if not net.startswith("<")]
        used = any(netlist.loads.get(net) for net in output_nets)
        label = register_name(name)
        if any(fnmatch.fnmatchcase(name, table["instances"]) for table in spare_patterns):
            inputs = [net for pin in (clock_pin, *clears, *presets, *data) for net in pins.get(pin, [])]
            if not used and all(constant(net) is not None for net in inputs):
                spares.append(name)
                continue
            if output_nets:
                label = f"{name} ({output_nets[0]})"
        clock_net = netlist.pin_net(name, clock_pin)
        if clock_net is None:
            raise CannotRun(f"register {name} has no clock connected")
        domain = clock_of(clock_net)
        if domain == "tied":
            raise CannotRun(f"register {name}: clock tied to a constant")
        q_net = output_nets[0] if output_nets else None
        registers[name] = {
            "cell": cell,
            "domain": domain,
            "q": q_net,
            "resets": [*clears, *presets],
            "data": list(data),
            "label": label,
        }

    gates = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in CLOCK_GATES:
            domain = clock_of(netlist.pin_net(name, CLOCK_GATES[cell][0]))
            gates[name] = {"cell": cell, "domain": domain, "data": list(CLOCK_GATES[cell][2])}

    macros = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in macro_settings:
            continue
        table = macro_settings[cell]
        domains = set()
        for pin in table["clocks"]:
            net = netlist.pin_net(name, pin)
            if net is not None:
                domains.add(clock_of(net))
        domains.discard("tied")
        if len(domains) != 1:
            raise CannotRun(f"macro {name} ({cell}) is clocked by {sorted(domains) or 'nothing'}, the check takes one clock a macro")
        library = cells[cell]
        data = [pin for pin, direction in library.pins.items()
                if direction == "input" and pin not in table["clocks"] and pin not in table["resets"] and pins.get(pin)]
        macros[name] = {"cell": cell, "domain": domains.pop(), "resets": list(table["resets"]), "data": data}

    # Synchronizers of the settings, found by instance or output net
    by_label = {}
    for name, register in registers.items():
        by_label.setdefault(register["label"].replace("/", "."), []).append(name)
        if register["q"] is not None and register["q"] != register["label"]:
            by_label.setdefault(register["q"].replace("/", "."), []).append(name)
    synchronizers = {}
    stage_of = {}
    clock_names = {table["name"] for table in settings["clock"]}
    for table in settings["synchronizer"]:
        if table["clock"] not in clock_names or table["kind"] not in ("reset", "data"):
            raise CannotRun(f"synchronizer {table['name']}: clock {table['clock']} or kind {table['kind']} unknown")
        if table["kind"] == "data" and table.get("carries") not in clock_names:
            raise CannotRun(f"data synchronizer {table['name']} names no clock whose reset it carries")
        stages = []
        for stage in table["stages"]:
            found = sorted(set(by_label.get(f"{table['name']}/{stage}".replace("/", "."), [])))
            if len(found) != 1:
                raise CannotRun(f"synchronizer {table['name']}: stage {stage} found {len(found)} times in the netlist")
            stages.append(found[0])
            stage_of[found[0]] = (table, len(stages) - 1)
        synchronizers[table["name"]] = dict(table, registers=stages)
    reset_synchronizer = {}
    for table in settings["clock"]:
        found = synchronizers.get(table["synchronizer"])
        if found is None or found["kind"] != "reset" or found["clock"] != table["name"]:
            raise CannotRun(f"clock {table['name']}: {table['synchronizer']} is no reset synchronizer of that clock in the settings")
        reset_synchronizer[table["name"]] = found

    violations = []

    def violation(item, pin, domain, text):
        violations.append(f"{item} {pin} ({domain}): {text}")

    # Reset synchronizer outputs: the last stage, or the scan mux that it feeds
    port_net = {table["name"]: netlist.ports[table["reset_port"]] for table in settings["clock"]}
    port_clock = {net: clock for clock, net in port_net.items()}
    outputs = {}
    bypass = {}
    for clock, synchronizer in reset_synchronizer.items():
        last = synchronizer["registers"][-1]
        held = registers[last]["q"]
        outputs[held] = clock
        pending = [held]
        while pending:
            net = pending.pop()
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    continue
                cell = netlist.instances[instance][0]
                if cell in single:
                    following = netlist.pin_net(instance, single[cell][1])
                    if following is not None:
                        pending.append(following)
                    continue
                output_pins = [p for p, d in cells[cell].pins.items() if d == "output"]
                if len(output_pins) != 1 or (cell, output_pins[0]) not in function_trees:
                    continue
                live = live_pins(instance, output_pins[0])
                if pin in live and len(live) == 1 and instance in cut_by_test_mode:
                    mux_output = netlist.pin_net(instance, output_pins[0])
                    outputs[mux_output] = clock
                    others = [p for p in cells[cell].pins
                              if cells[cell].pins[p] == "input" and p != pin and netlist.pin_net(instance, p) not in test_nets]
                    bypass[instance] = (clock, synchronizer, others)

    # Reset trees: the synchronized part of each clock and the ports' own buffer trees
    tree = {}

    def grow(start, tag):
        pending = [start]
        while pending:
            net = pending.pop()
            if tag in tree.setdefault(net, set()):
                continue
            tree[net].add(tag)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    continue
                cell = netlist.instances[instance][0]
                if cell in single:
                    following = netlist.pin_net(instance, single[cell][1])
                    if following is not None:
                        pending.append(following)

    for net, clock in outputs.items():
        grow(net, ("synchronized", clock))
    for clock, synchronizer in reset_synchronizer.items():
        for stage in synchronizer["registers"]:
            tree.setdefault(registers[stage]["q"], set()).add(("synchronized", clock))
    for clock, net in port_net.items():
        grow(net, ("port", clock))

    def tree_name(tag):
        kind, clock = tag
        if kind == "synchronized":
            return f"{clock}'s synchronized reset ({reset_synchronizer[clock]['name']})"
        return f"reset port {[t['reset_port'] for t in settings['clock'] if t['name'] == clock][0]}"

    # Combinational fan-in of every net, as the reset trees found in it with one net of each
    fanin_cache = {}

    def fanin(start):
        if start in fanin_cache:
            return fanin_cache[start]
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in fanin_cache:
                continue
            inputs = []
            source = driver(net) if not net.startswith("<") else None
            if source is not None and source[0] != "port":
                cell = netlist.instances[source[0]][0]
                if (cell, source[1]) in function_trees and cells[cell].sequential is None and not cells[cell].clock_gate:
                    inputs = [netlist.pin_net(source[0], pin) for pin in live_pins(source[0], source[1])]
                    inputs = [inner for inner in inputs if inner is not None]
            if not expanded:
                if net in active:
                    raise CannotRun(f"combinational loop through net {net}")
                active.add(net)
                stack.append((net, True))
                for inner in inputs:
                    if inner not in fanin_cache:
                        if inner in active:
                            raise CannotRun(f"combinational loop through net {inner}")
                        stack.append((inner, False))
                continue
            active.discard(net)
            found = {}
            for tag in sorted(tree.get(net, ())):
                found[tag] = net
            for inner in inputs:
                for tag, example in fanin_cache[inner].items():
                    found.setdefault(tag, example)
            fanin_cache[net] = found
        return fanin_cache[start]

    def describe(net, inverted):
        """Where a reset pin's net comes from."""
        text = ""
        if net in outputs:
            text = f"{outputs[net]}'s synchronizer {reset_synchronizer[outputs[net]]['name']}"
        elif net in port_clock:
            text = f"reset port {[t['reset_port'] for t in settings['clock'] if t['name'] == port_clock[net]][0]}"
        elif net.startswith("<"):
            text = f"constant {net}"
        else:
            source = driver(net)
            if source is None:
                text = f"undriven net {net}"
            elif source[0] == "port":
                text = f"port {source[1]}"
            else:
                cell = netlist.instances[source[0]][0]
                if source[0] in registers:
                    text = f"register {registers[source[0]]['label']} ({registers[source[0]]['domain']})"
                else:
                    text = f"{cell} {source[0]}"
                    resets = []
                    for pin in [p for p, d in cells[cell].pins.items() if d == "input"]:
                        inner = netlist.pin_net(source[0], pin)
                        if inner is not None:
                            for tag in fanin(inner):
                                if tree_name(tag) not in resets:
                                    resets.append(tree_name(tag))
                    if resets:
                        text += " combining " + " and ".join(resets)
        if inverted:
            text += ", inverted"
        return text

    def check_reset_pin(item, pin, domain, net, synchronizer_stage):
        if net is None:
            violation(item, pin, domain, "reset pin not connected")
            return "open"
        value = constant(net)
        if value is True:
            return "none"
        if value is False:
            violation(item, pin, domain, "held in reset by a constant")
            return "tied"
        end, inverted = trace(net)
        if synchronizer_stage is not None:
            wanted = port_net[synchronizer_stage["clock"]]
            if end != wanted or inverted:
                reset_port = [t["reset_port"] for t in settings["clock"] if t["name"] == synchronizer_stage["clock"]][0]
                violation(item, pin, domain, f"synchronizer flop not reset by {reset_port} alone, from {describe(end, inverted)}")
                return "bad"
            return "port"
        if end in outputs and outputs[end] == domain and not inverted:
            return "synchronized"
        if end in outputs and outputs[end] != domain:
            violation(item, pin, domain, f"reset of another clock, from {describe(end, inverted)}")
        else:
            violation(item, pin, domain, f"not reset by {domain}'s synchronizer, from {describe(end, inverted)}")
        return "bad"

    counts = {}

    # Reset pins of registers
    for name, register in registers.items():
        stage = stage_of.get(name)
        reset_stage = stage[0] if stage is not None and stage[0]["kind"] == "reset" else None
        if stage is not None and register["domain"] != stage[0]["clock"]:
            violation(register["label"], "CLK", register["domain"], f"synchronizer {stage[0]['name']} belongs to {stage[0]['clock']}")
        for pin in register["resets"]:
            result = check_reset_pin(register["label"], pin, register["domain"], netlist.pin_net(name, pin), reset_stage)
            counts[result] = counts.get(result, 0) + 1

    # Reset pins of macros
    for name, macro in macros.items():
        for pin in macro["resets"]:
            result = check_reset_pin(name, pin, macro["domain"], netlist.pin_net(name, pin), None)
            counts[result] = counts.get(result, 0) + 1

    # Synchronizer structure: stages in a row, a tied first stage and a bypass from the own port
    for synchronizer in synchronizers.values():
        stages = synchronizer["registers"]
        for index in range(1, len(stages)):
            net = netlist.pin_net(stages[index], "D")
            end, inverted = trace(net) if net is not None else (None, False)
            if end != registers[stages[index - 1]]["q"] or inverted:
                violation(registers[stages[index]]["label"], "D", synchronizer["clock"],
                          f"stage not fed by {registers[stages[index - 1]]['label']}")
        if synchronizer["kind"] == "reset":
            net = netlist.pin_net(stages[0], "D")
            if net is None or constant(net) is not True:
                violation(registers[stages[0]]["label"], "D", synchronizer["clock"], "first stage of a reset synchronizer not tied high")
    for instance, (clock, synchronizer, others) in bypass.items():
        for pin in others:
            net = netlist.pin_net(instance, pin)
            end, inverted = trace(net) if net is not None else ("<x>", False)
            if end != port_net[clock] or inverted:
                reset_port = [t["reset_port"] for t in settings["clock"] if t["name"] == clock][0]
                violation(f"{synchronizer['name']} scan bypass {instance}", pin, clock,
                          f"bypass not from {reset_port} alone, from {describe(end, inverted)}")

    # Resets read as data: only a named synchronizer's first stage may take another clock's reset
    endpoints = 0
    taken = []
    for kind, items in (("register", registers), ("clock gate", gates), ("macro", macros)):
        for name, item in items.items():
            label = item.get("label", name)
            stage = stage_of.get(name)
            for pin in item["data"]:
                net = netlist.pin_net(name, pin) if kind != "macro" else None
                nets = [net] if kind != "macro" else netlist.instances[name][1].get(pin, [])
                for net in nets:
                    if net is None or net.startswith("<"):
                        continue
                    endpoints += 1
                    for tag, example in fanin(net).items():
                        reset_kind, clock = tag
                        if reset_kind == "synchronized" and clock == item["domain"]:
                            continue
                        if (stage is not None and stage[1] == 0 and stage[0]["kind"] == "data" and pin == "D"
                                and reset_kind == "synchronized" and clock == stage[0]["carries"]):
                            taken.append(f"{label} {pin} ({item['domain']}) from {tree_name(tag)}")
                            continue
                        what = "another clock's reset" if reset_kind == "synchronized" else "a reset port before its synchronizer"
                        violation(label, pin, item["domain"], f"{what} in the data fan-in, from {tree_name(tag)} at net {example}")

    summary = {
        "registers": len(registers),
        "domains": {clock: sum(1 for r in registers.values() if r["domain"] == clock) for clock in sorted(clock_names)},
        "spares": len(spares),
        "macros": len(macros),
        "gates": len(gates),
        "endpoints": endpoints,
        "resets": counts,
        "synchronizers": list(synchronizers),
        "cut": sorted(cut_by_test_mode),
        "taken": sorted(set(taken)),
        "clock_cells": sorted(clock_muxes),
    }
    return violations, summary, registers


def main():
    started = time.time()
    netlist = os.environ.get("CHECK_NETLIST", "")
    settings = os.environ.get("CHECK_SETTINGS", "checks/reset_crossing.toml")
    libraries = os.environ.get("CHECK_LIBS", "").split()
    report = os.environ.get("CHECK_REPORT", "")
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        if not netlist:
            raise CannotRun("no netlist given (CHECK_NETLIST)")
        if not libraries:
            raise CannotRun("no Liberty files given (CHECK_LIBS)")
        violations, summary, registers = check(netlist, settings, libraries)
    except CannotRun as error:
        say(f"FAIL  {NAME}: cannot run: {error}")
        return 1
    except (OSError, tomllib.TOMLDecodeError, KeyError, IndexError, ValueError, TypeError) as error:
        say(f"FAIL  {NAME}: cannot run: {type(error).__name__} {error}")
        return 1

    say(f"Reset crossings of {netlist}")
    domains = ", ".join(f"{clock} {count}" for clock, count in summary["domains"].items())
    say(f"      registers            {summary['registers']} ({domains}), unused spares set aside {summary['spares']}")
    say(f"      macros               {summary['macros']}, clock gates {summary['gates']}")
    resets = summary["resets"]
    say(f"      reset pins           synchronized {resets.get('synchronized', 0)}, from the port (synchronizer flops) "
        f"{resets.get('port', 0)}, none (tied off) {resets.get('none', 0)}, failing {sum(v for k, v in resets.items() if k not in ('synchronized', 'port', 'none'))}")
    say(f"      data pins checked    {summary['endpoints']}")
    say(f"      synchronizers        {', '.join(summary['synchronizers'])}")
    say(f"      reset taken as data  {'; '.join(summary['taken']) or 'nowhere'}")
    say(f"      cut by test mode     {', '.join(summary['cut']) or 'nothing'}")
    say(f"      clock path cells     buffers and inverters{''.join(', ' + name for name in summary['clock_cells'])}")
    for text in sorted(violations):
        say(f"FAIL  {NAME}: {text}")
    seconds = time.time() - started
    if violations:
        say(f"{NAME}: {len(violations)} violations in {summary['registers']} registers and {summary['macros']} macros, {seconds:.1f} s")
        status = 1
    else:
        say(f"PASS  {NAME}: {summary['registers']} registers and {summary['macros']} macros, every reset from its own clock's "
            f"synchronizer, no reset read as data outside a synchronizer, {seconds:.1f} s")
        status = 0
    if report:
        os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.splitext(report)[0] + "_registers.tsv", "w") as handle:
            handle.write("register\tinstance\tcell\tclock\n")
            for name, register in sorted(registers.items()):
                handle.write(f"{register['label']}\t{name}\t{register['cell']}\t{register['domain']}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
