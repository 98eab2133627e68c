# Supply and clock-trunk electromigration of both levels at 1.25 times the workload current

import csv
import json
import math
import os
import re
import sys
import tomllib

import numpy

SCALE = 1.25
SHARE = 0.60
RAILS = ("VDD", "VSS")
FREQUENCY = 125e6
VOLTS = 1.2

failures = 0


def fail(item, text):
    global failures
    failures += 1
    print(f"FAIL  em {item}: {text}")


def pass_(item, text):
    print(f"PASS  em {item}: {text}")


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return path


def judge(item, ratio, text):
    if ratio > SHARE:
        fail(item, f"{text}, {100 * ratio:.1f}% of the DC limit (allowed {100 * SHARE:.0f}%)")
    else:
        pass_(item, f"{text}, {100 * ratio:.1f}% of the DC limit")


# Technology LEF: layer order, DC limits (mA/um of width, mA/um2 of cut), widths, vias
def read_tech(path):
    layers = {}
    order = []
    vias = {}
    layer = via = rule = None
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if rule is not None:
            rule = None if words[:2] == ["END", rule] else rule
            continue
        if words[0] in ("VIARULE", "NONDEFAULTRULE", "SITE", "PROPERTYDEFINITIONS"):
            rule = words[1] if len(words) > 1 and words[0] != "PROPERTYDEFINITIONS" else "PROPERTYDEFINITIONS"
            continue
        if words[0] == "LAYER" and via is None and layer is None:
            layer = {"name": words[1]}
            continue
        if words[0].upper() == "VIA" and layer is None and via is None:
            via = {"name": words[1], "cuts": 0, "area": 0.0, "layer": None}
            continue
        if layer is not None:
            if words[0] == "TYPE":
                layer["type"] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and len(words) == 3:
                layer["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layer["limit"] = float(words[2])
            elif words[0] == "END" and words[1] == layer["name"]:
                if layer.get("type") in ("ROUTING", "CUT"):
                    layers[layer["name"]] = layer
                    order.append(layer["name"])
                layer = None
        elif via is not None:
            if words[0] == "LAYER":
                via["current"] = words[1]
            elif words[0] == "RECT" and layers.get(via.get("current"), {}).get("type") == "CUT":
                x1, y1, x2, y2 = map(float, words[1:5])
                via["cuts"] += 1
                via["area"] = abs(x2 - x1) * abs(y2 - y1)
                via["layer"] = via["current"]
            elif words[0] == "END" and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
    return layers, order, vias


def limit(layers, name):
    if "limit" not in layers.get(name, {}):
        raise CannotRun(f"no DCCURRENTDENSITY for {name} in the technology LEF")
    return layers[name]["limit"] * 1e-3


def cut_between(order, layers, lower, upper):
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[low:high] if layers[name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise CannotRun(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# DEF sections, positions in um
def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise CannotRun(f"no {name} section")
    return text[start.end():end.start()]


def read_def_vias(text, units, tech_vias):
    vias = dict(tech_vias)
    for statement in section(text, "VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if not (rowcol and size and layers):
            raise CannotRun(f"via {name.group(1)} is not a generated array")
        vias[name.group(1)] = {
            "cuts": int(rowcol.group(1)) * int(rowcol.group(2)),
            "area": int(size.group(1)) * int(size.group(2)) / units ** 2,
            "layer": layers.group(2),
        }
    return vias


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Wires {layer: [x1, y1, x2, y2, width]} and vias [(name, x, y)] of one net's routing
def read_routing(statement, units, widths):
    wires = {}
    vias = []
    tapers = 0
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
    if len(body) < 2:
        return wires, vias, tapers
    for element in re.split(r"\bNEW\s", body[1]):
        element = element.split(" + USE")[0].split(" + NONDEFAULTRULE")[0].strip().rstrip(";")
        words = element.split()
        if not words:
            continue
        layer = words[0]
        width = widths.get(layer)
        if len(words) > 1 and words[1].isdigit():
            width = int(words[1]) / units
        if "TAPER" in words:
            tapers += 1
            width = None
        points = []
        last = (None, None)
        for x, y in POINT.findall(element.split("RECT")[0]):
            last = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
            points.append(last)
        tail = re.sub(r"RECT\s*\([^)]*\)", "", element).split(")")[-1].split()
        if tail and tail[0] not in ("+", "MASK"):
            vias.append((tail[0], points[-1][0], points[-1][1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            wires.setdefault(layer, []).append([min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width])
        if not points and "RECT" not in element:
            raise CannotRun(f"unparsed routing: {element.strip()[:80]}")
    return wires, vias, tapers


def read_supply(text, units, rail):
    statements = re.findall(rf"^\s+- {rail} .*?;\s*$", section(text, "SPECIALNETS"), re.M | re.S)
    if len(statements) != 1:
        raise CannotRun(f"no special net {rail}")
    return read_routing(statements[0], units, {})


def read_current(path):
    rows = []
    with open(need(path)) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7:
            raise CannotRun(f"{path}: unexpected header {header}")
        for row in reader:
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: unparsed line {row}")
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


# Width of the supply wire that holds each segment; a segment in no wire (in a cell's or a macro's
# pin) takes the layer's minimum width, which can only overstate its density.
def segment_widths(segments, wires, minimum):
    found = numpy.full(len(segments), minimum)
    matched = numpy.zeros(len(segments), dtype=bool)
    if not wires:
        return found, matched
    shapes = numpy.array([w for w in wires if w[4]], dtype=float)
    if len(shapes) == 0:
        return found, matched
    half = shapes[:, 4] / 2
    left, bottom = shapes[:, 0] - half, shapes[:, 1] - half
    right, top = shapes[:, 2] + half, shapes[:, 3] + half
    points = numpy.array(segments, dtype=float)
    for start in range(0, len(points), 4000):
        chunk = points[start:start + 4000]
        inside = numpy.ones((len(chunk), len(shapes)), dtype=bool)
        for x, y in ((0, 1), (2, 3)):
            inside &= (chunk[:, x, None] >= left - 1e-3) & (chunk[:, x, None] <= right + 1e-3)
            inside &= (chunk[:, y, None] >= bottom - 1e-3) & (chunk[:, y, None] <= top + 1e-3)
        hit = inside.any(axis=1)
        best = numpy.where(inside, shapes[:, 4], 0.0).max(axis=1)
        found[start:start + len(chunk)][hit] = best[hit]
        matched[start:start + len(chunk)] = hit
    return found, matched


def level_em(level, ir_dir, def_text, units, tech, extra_tm1):
    layers, order, tech_vias = tech
    vias = read_def_vias(def_text, units, tech_vias)
    results = {}
    for rail in RAILS:
        rows = read_current(os.path.join(ir_dir, f"{rail}.current.csv"))
        wires, placed, _ = read_supply(def_text, units, rail)
        worst_wire = worst_via = None
        unmatched = 0

        # Wires, layer by layer
        for layer in sorted({row[0] for row in rows if row[0] == row[3]}):
            picked = [row for row in rows if row[0] == layer and row[3] == layer]
            segments = [(row[1], row[2], row[4], row[5]) for row in picked]
            widths, matched = segment_widths(segments, wires.get(layer, []), layers[layer]["width"])
            unmatched += int((~matched).sum())
            currents = numpy.array([row[6] for row in picked]) * SCALE
            if layer == "TopMetal1" and extra_tm1:
                currents = currents + extra_tm1[rail]
            ratios = currents / (widths * limit(layers, layer))
            index = int(ratios.argmax())
            if worst_wire is None or ratios[index] > worst_wire[0]:
                row = picked[index]
                worst_wire = (ratios[index], f"{layer} ({row[1]:.2f}, {row[2]:.2f})-({row[4]:.2f}, {row[5]:.2f}), "
                              f"{1e3 * currents[index]:.3f} mA in {widths[index]:.2f} um")

        # Vias: each array shares its current evenly over its cuts
        centres = {}
        for name, x, y in placed:
            if name not in vias:
                raise CannotRun(f"{level} {rail}: via {name} is defined nowhere")
            centres.setdefault(vias[name]["layer"], []).append((x, y, name))
        centre_arrays = {cut: numpy.array([(x, y) for x, y, _ in found]) for cut, found in centres.items()}
        for row in rows:
            if row[0] == row[3]:
                continue
            cut = cut_between(order, layers, row[0], row[3])
            # Via1 states no cut size, so it takes the 0.19 um of the kit's other lower cuts
            cuts, area, name = 1, layers[cut].get("width", 0.19) ** 2, "no array found, one cut"
            if cut in centre_arrays:
                distance = numpy.hypot(centre_arrays[cut][:, 0] - row[4], centre_arrays[cut][:, 1] - row[5])
                nearest = int(distance.argmin())
                if distance[nearest] < 3.0:
                    name = centres[cut][nearest][2]
                    cuts, area = vias[name]["cuts"], vias[name]["area"]
            if name.startswith("no array"):
                unmatched += 1
            current = row[6] * SCALE
            ratio = current / cuts / (area * limit(layers, cut))
            if worst_via is None or ratio > worst_via[0]:
                worst_via = (ratio, f"{cut} at ({row[4]:.2f}, {row[5]:.2f}), {1e3 * current:.3f} mA over {cuts} cuts of {name}")

        print(f"      {level} {rail}: {len(rows)} segments, {unmatched} outside the level's supply shapes "
              f"(taken at minimum width or one cut)")
        judge(f"{level} {rail} worst wire", worst_wire[0], worst_wire[1])
        judge(f"{level} {rail} worst via", worst_via[0], worst_via[1])
        results[rail] = rows
    return results


# Partition TopMetal1 between the top's connections: the load of the strap piece between two
# connections, or beyond the last one, may all be fed from one end.
def partition_strap_bound(partition_text, units, partition_rows, top_text, top_units, top_layers):
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", partition_text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    placements = re.findall(r"^\s+- (\S+) olc_partition \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", top_text, re.M)
    if not placements:
        raise CannotRun("the top places no partition")
    top_vias = read_def_vias(top_text, top_units, top_layers[2])
    bounds = {}
    for rail in RAILS:
        straps = [w for w in read_supply(partition_text, units, rail)[0].get("TopMetal1", []) if w[4]]
        downward = [(row[4], row[5], row[6]) for row in partition_rows[rail] if row[3] == "TopMetal1" and row[0] != row[3]]
        landings = [(x, y) for name, x, y in read_supply(top_text, top_units, rail)[1]
                    if top_vias.get(name, {}).get("layer") == "TopVia2"]
        worst = (0.0, "")
        for instance, px, py, orient in placements:
            px, py = int(px) / top_units, int(py) / top_units

            # Top positions in the partition's own coordinates
            local = []
            for x, y in landings:
                x, y = x - px, y - py
                if orient in ("FN", "S"):
                    x = width - x
                if orient in ("FS", "S"):
                    y = height - y
                if 0 <= x <= width and 0 <= y <= height:
                    local.append((x, y))
            for x1, y1, x2, y2, strap_width in straps:
                vertical = x1 == x2
                along = (lambda x, y: y) if vertical else (lambda x, y: x)
                on = lambda x, y: abs((x - x1) if vertical else (y - y1)) <= strap_width / 2 and \
                    min(x1, x2) - strap_width <= x <= max(x1, x2) + strap_width and \
                    min(y1, y2) - strap_width <= y <= max(y1, y2) + strap_width
                feeds = sorted(along(x, y) for x, y in local if on(x, y))
                loads = [(along(x, y), current) for x, y, current in downward if on(x, y)]
                if not feeds:
                    fail(f"olc_partition {rail} TopMetal1 R3", f"{instance} strap at {x1:.2f} carries "
                         f"{1e3 * SCALE * sum(c for _, c in loads):.3f} mA with no connection of the top")
                    continue
                edges = [-math.inf] + feeds + [math.inf]
                for low, high in zip(edges, edges[1:]):
                    piece = SCALE * sum(c for p, c in loads if low < p < high)
                    if piece > worst[0]:
                        worst = (piece, f"{instance} strap at {x1 if vertical else y1:.2f} between {low:.1f} and {high:.1f}")
        bounds[rail] = worst
        print(f"      olc_partition {rail}: at most {1e3 * worst[0]:.3f} mA crosses a partition TopMetal1 strap "
              f"between the top's connections ({worst[1]}), added to every TopMetal1 segment")
    return {rail: bounds[rail][0] for rail in RAILS}


def pin_capacitance(libraries, cell, pin):
    for text in libraries:
        start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
        if not start:
            continue
        end = re.compile(r"\bcell\s*\(").search(text, start.end())
        block = text[start.end():end.start() if end else len(text)]
        found = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\).*?\bcapacitance\s*:\s*([0-9.eE+-]+)', block, re.S)
        if found:
            return float(found.group(1)) * 1e-12
    raise CannotRun(f"no capacitance of {cell}/{pin} in the slow Liberty")


# Clock trunk from the block pin to the partitions' clock pins, each stage's wire and pin
# capacitance charged once a cycle
def clock_trunk(top_text, units, tech, cell_lef, spef, libraries):
    layers, order, tech_vias = tech
    vias = read_def_vias(top_text, units, tech_vias)
    outputs = set()
    cell = None
    for line in open(need(cell_lef)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            cell = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs.add((cell, pin))
    cells = dict(re.findall(r"^\s+- (\S+) (\S+) \+", section(top_text, "COMPONENTS"), re.M))
    nets = {m.group(1): m.group(0) for m in re.finditer(r"^\s+- (\S+) .*?;\s*$", section(top_text, "NETS"), re.M | re.S)}
    by_input = {}
    for name, statement in nets.items():
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            if (cells.get(instance), pin) not in outputs:
                by_input.setdefault(instance, name)

    # Stages, from each partition's clock pin back to the block pin
    stages = []
    todo = [name for name, statement in nets.items() if re.search(r"\( u_part\d smp_clk \)", statement.split("+")[0])]
    if not todo:
        raise CannotRun("no net reaches a partition's clock pin")
    while todo:
        name = todo.pop()
        if name in stages:
            continue
        stages.append(name)
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", nets[name].split("+")[0]):
            if (cells.get(instance), pin) in outputs:
                if instance not in by_input:
                    raise CannotRun(f"trunk cell {instance} has no input net")
                todo.append(by_input[instance])
    if "( PIN smp_clk )" not in nets[stages[-1]]:
        raise CannotRun(f"the trunk ends at {stages[-1]}, not at the block pin")

    capacitance = {}
    spef_text = open(need(spef)).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", spef_text, re.M))
    for key, value in re.findall(r"^\*D_NET \*?(\S+) (\S+)", spef_text, re.M):
        capacitance[names.get(key, key)] = float(value) * 1e-12
    ndr = {}
    rules = re.search(r"^\s+- clock_trunk(.*?);", section(top_text, "NONDEFAULTRULES"), re.M | re.S)
    if rules:
        ndr = {layer: int(width) / units for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rules.group(1))}

    worst_wire = worst_via = (0.0, "")
    narrow = []
    for name in stages:
        if name not in capacitance:
            raise CannotRun(f"no capacitance of {name} in {spef}")
        if "NONDEFAULTRULE clock_trunk" not in nets[name]:
            narrow.append(f"{name} has no trunk rule")
        loads = sum(pin_capacitance(libraries, cells[instance], pin)
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", nets[name].split("+")[0])
                    if instance != "PIN" and (cells.get(instance), pin) not in outputs)
        charged = capacitance[name] + loads
        current = charged * VOLTS * FREQUENCY * SCALE
        wires, placed, tapers = read_routing(nets[name], units, ndr)
        if tapers:
            narrow.append(f"{name} has {tapers} pieces at the default width")
        for layer, found in wires.items():
            for x1, y1, x2, y2, width in found:
                if width is not None and width < 2 * layers[layer]["width"] - 1e-6 and f"{name} on {layer}" not in narrow:
                    narrow.append(f"{name} on {layer}")
                width = width or layers[layer]["width"]
                ratio = current / (width * limit(layers, layer))
                if ratio > worst_wire[0]:
                    worst_wire = (ratio, f"{name} on {layer} {width:.2f} um, {1e3 * current:.4f} mA "
                                  f"({1e15 * charged:.1f} fF)")
        for via, x, y in placed:
            if via not in vias or not vias[via]["layer"]:
                raise CannotRun(f"trunk via {via} is defined nowhere")
            cut = vias[via]["layer"]
            ratio = current / vias[via]["cuts"] / (vias[via]["area"] * limit(layers, cut))
            if ratio > worst_via[0]:
                worst_via = (ratio, f"{name} {via} at ({x:.2f}, {y:.2f}), {vias[via]['cuts']} cuts, {1e3 * current:.4f} mA")
    print(f"      clock trunk: {len(stages)} stages, {', '.join(reversed(stages))}")
    judge("clock trunk worst wire", worst_wire[0], worst_wire[1])
    judge("clock trunk worst via", worst_via[0], worst_via[1])
    if narrow:
        fail("clock trunk width", f"under twice the minimum width: {'; '.join(narrow)}")
    else:
        pass_("clock trunk width", "every piece at twice the minimum width or more")


# Current out of each tap: a source is the square of its wire's width around the feed point, and
# its current leaves over the segments that cross the square's edge.
def tap_currents(config, top_rows, top_text, units, reports):
    settings = tomllib.load(open(need(config), "rb"))
    sources = settings.get("power", {}).get("sources", {})
    for rail in RAILS:
        if rail not in sources:
            raise CannotRun(f"{config} has no power.sources.{rail}")
        wires = read_supply(top_text, units, rail)[0]
        total = 0.0
        for layer, x, y in sources[rail]:
            holding = [w for w in wires.get(layer, []) if w[4] and w[0] - w[4] / 2 <= x <= w[2] + w[4] / 2
                       and w[1] - w[4] / 2 <= y <= w[3] + w[4] / 2]
            if not holding:
                raise CannotRun(f"the tap {rail} ({x}, {y}) lies on no {layer} wire of {rail}")
            x1, y1, x2, y2, width = max(holding, key=lambda w: w[4])
            cx, cy = (x, y1) if y1 == y2 else (x1, y)
            inside = lambda px, py: abs(px - cx) <= width / 2 + 1e-3 and abs(py - cy) <= width / 2 + 1e-3
            current = sum(row[6] for row in top_rows[rail] if row[0] == layer and row[3] == layer
                          and inside(row[1], row[2]) != inside(row[4], row[5]))
            # and over the vias down from the square itself
            current += sum(row[6] for row in top_rows[rail] if layer in (row[0], row[3]) and row[0] != row[3]
                           and inside(row[1], row[2]))
            total += current
            print(f"      tap {rail} {layer} ({x:.1f}, {y:.1f}): {1e3 * current:.2f} mA at workload, "
                  f"{1e3 * SCALE * current:.2f} mA at {SCALE} times")

        # The taps carry the top's own load and every partition's
        power = {}
        for level, path in reports.items():
            figures = json.load(open(need(path))).get("figures", {})
            if "power_mw" not in figures:
                raise CannotRun(f"no power_mw in {path}")
            # The top's figure holds the partitions' power where its run was given it; its own share is the rest
            power[level] = figures["power_mw"] - (figures.get("macro_power_mw", 0.0) if level == "fantail_olc" else 0.0)
        copies = len(re.findall(r"^\s+- \S+ olc_partition \+", top_text, re.M))
        expected = (power["fantail_olc"] + copies * power["olc_partition"]) * 1e-3 / VOLTS
        text = (f"{1e3 * SCALE * total:.2f} mA in all at {SCALE} times, against {1e3 * SCALE * expected:.2f} mA "
                f"for the top's {power['fantail_olc']:.1f} mW and {copies} partitions of {power['olc_partition']:.1f} mW")
        if total < 0.95 * expected:
            fail(f"fantail_olc {rail} taps", f"{text}: the taps carry less than the bank draws, so their figures are low")
        else:
            pass_(f"fantail_olc {rail} taps", text)


def main():
    parts = os.environ.get("CHECK_EM_PARTS", "trunk partition top").split()
    needed = {
        "trunk": ["CHECK_TOP_DEF", "CHECK_TOP_SPEF_SLOW", "CHECK_SLOW_LIBS"],
        "partition": ["CHECK_PARTITION_IR", "CHECK_PARTITION_DEF", "CHECK_TOP_DEF"],
        "top": ["CHECK_TOP_IR", "CHECK_TOP_DEF", "CHECK_TOP_CONFIG", "CHECK_TOP_REPORT", "CHECK_PARTITION_REPORT"],
    }
    cannot = False
    for part in parts:
        try:
            if part not in needed:
                raise CannotRun(f"unknown part {part}")
            for name in needed[part] + ["PDK_ROOT"]:
                if not os.environ.get(name):
                    raise CannotRun(f"{name} is not set")
            kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
            tech = read_tech(os.path.join(kit, "sg13g2_tech.lef"))
            top_text = open(need(os.environ["CHECK_TOP_DEF"])).read()
            top_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_text).group(1))

            # Clock trunk: the top's layout and parasitics alone
            if part == "trunk":
                libraries = [open(need(path)).read() for path in os.environ["CHECK_SLOW_LIBS"].split()]
                clock_trunk(top_text, top_units, tech, os.path.join(kit, "sg13g2_stdcell.lef"),
                            os.environ["CHECK_TOP_SPEF_SLOW"], libraries)

            # Partition, with what crosses its TopMetal1 between the top's connections
            if part == "partition":
                ir_dir = os.environ["CHECK_PARTITION_IR"]
                text = open(need(os.environ["CHECK_PARTITION_DEF"])).read()
                units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
                rows = {rail: read_current(os.path.join(ir_dir, f"{rail}.current.csv")) for rail in RAILS}
                extra = partition_strap_bound(text, units, rows, top_text, top_units, tech)
                level_em("olc_partition", ir_dir, text, units, tech, extra)

            # Top, and its taps
            if part == "top":
                rows = level_em("fantail_olc", os.environ["CHECK_TOP_IR"], top_text, top_units, tech, None)
                reports = {"fantail_olc": os.environ["CHECK_TOP_REPORT"], "olc_partition": os.environ["CHECK_PARTITION_REPORT"]}
                tap_currents(os.environ["CHECK_TOP_CONFIG"], rows, top_text, top_units, reports)
        except (CannotRun, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError, AttributeError) as error:
            fail(part, f"cannot run: {error}")
            cannot = True
    return 1 if failures or cannot else 0


if __name__ == "__main__":
    sys.exit(main())
