# Supply and clock-trunk electromigration of both levels at 1.25 times the workload current

import csv
import json
import math
import os
import re
import sys
import tomllib

import numpy

import clock_period
import supply_report

SCALE = 1.25
SHARE = 0.60
RAILS = ("VDD", "VSS")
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
        return "FAIL"
    pass_(item, f"{text}, {100 * ratio:.1f}% of the DC limit")
    return "PASS"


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
    findings = {}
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
            if worst_wire is None or ratios[index] > worst_wire["ratio"]:
                row = picked[index]
                worst_wire = {"ratio": float(ratios[index]), "layer": layer, "segment": [row[1], row[2], row[4], row[5]],
                              "current_ma": 1e3 * float(currents[index]), "width_um": float(widths[index]),
                              "limit": layers[layer]["limit"]}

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
            near = None
            if cut in centre_arrays:
                distance = numpy.hypot(centre_arrays[cut][:, 0] - row[4], centre_arrays[cut][:, 1] - row[5])
                nearest = int(distance.argmin())
                near = {"array": centres[cut][nearest][2], "distance_um": float(distance[nearest])}
                if distance[nearest] < 3.0:
                    name = centres[cut][nearest][2]
                    cuts, area = vias[name]["cuts"], vias[name]["area"]
            if name.startswith("no array"):
                unmatched += 1
            current = row[6] * SCALE
            ratio = current / cuts / (area * limit(layers, cut))
            if worst_via is None or ratio > worst_via["ratio"]:
                worst_via = {"ratio": ratio, "layer": cut, "x": row[4], "y": row[5], "current_ma": 1e3 * current,
                             "cuts": cuts, "array": name, "limit": layers[cut]["limit"],
                             "nearest": near if name.startswith("no array") else None}
        if worst_wire is None or worst_via is None:
            raise CannotRun(f"{level} {rail}: the IR run holds no {'wire' if worst_wire is None else 'via'} segment")

        print(f"      {level} {rail}: {len(rows)} segments, {unmatched} outside the level's supply shapes "
              f"(taken at minimum width or one cut)")
        x1, y1, x2, y2 = worst_wire["segment"]
        worst_wire["verdict"] = judge(f"{level} {rail} worst wire", worst_wire["ratio"],
                                      f"{worst_wire['layer']} ({x1:.2f}, {y1:.2f})-({x2:.2f}, {y2:.2f}), "
                                      f"{worst_wire['current_ma']:.3f} mA in {worst_wire['width_um']:.2f} um")
        worst_via["verdict"] = judge(f"{level} {rail} worst via", worst_via["ratio"],
                                     f"{worst_via['layer']} at ({worst_via['x']:.2f}, {worst_via['y']:.2f}), "
                                     f"{worst_via['current_ma']:.3f} mA over {worst_via['cuts']} cuts of {worst_via['array']}")
        for worst in (worst_wire, worst_via):
            worst["percent"] = 100 * worst.pop("ratio")
        results[rail] = rows
        findings[rail] = {"wire": worst_wire, "via": worst_via, "segments": len(rows), "outside": unmatched}
    return results, findings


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
    unfed = {rail: [] for rail in RAILS}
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
                    text = (f"{instance} strap at {x1:.2f} carries {1e3 * SCALE * sum(c for _, c in loads):.3f} mA "
                            f"with no connection of the top")
                    fail(f"olc_partition {rail} TopMetal1 R3", text)
                    unfed[rail].append(f"TopMetal1 R3, {text}")
                    continue
                edges = [-math.inf] + feeds + [math.inf]
                for low, high in zip(edges, edges[1:]):
                    piece = SCALE * sum(c for p, c in loads if low < p < high)
                    if piece > worst[0]:
                        worst = (piece, f"{instance} strap at {x1 if vertical else y1:.2f} between {low:.1f} and {high:.1f}")
        bounds[rail] = worst
        print(f"      olc_partition {rail}: at most {1e3 * worst[0]:.3f} mA crosses a partition TopMetal1 strap "
              f"between the top's connections ({worst[1]}), added to every TopMetal1 segment")
    return bounds, unfed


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
# capacitance charged once a cycle of the limits' functional smp_clk
def clock_trunk(top_text, units, tech, cell_lef, spef, libraries, frequency):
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

    worst_wire = worst_via = None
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
        current = charged * VOLTS * frequency * SCALE
        wires, placed, tapers = read_routing(nets[name], units, ndr)
        if tapers:
            narrow.append(f"{name} has {tapers} pieces at the default width")
        for layer, found in wires.items():
            for x1, y1, x2, y2, width in found:
                if width is not None and width < 2 * layers[layer]["width"] - 1e-6 and f"{name} on {layer}" not in narrow:
                    narrow.append(f"{name} on {layer}")
                width = width or layers[layer]["width"]
                ratio = current / (width * limit(layers, layer))
                if worst_wire is None or ratio > worst_wire["ratio"]:
                    worst_wire = {"ratio": ratio, "net": name, "layer": layer, "segment": [x1, y1, x2, y2],
                                  "width_um": width, "current_ma": 1e3 * current, "charged_ff": 1e15 * charged}
        for via, x, y in placed:
            if via not in vias or not vias[via]["layer"]:
                raise CannotRun(f"trunk via {via} is defined nowhere")
            cut = vias[via]["layer"]
            ratio = current / vias[via]["cuts"] / (vias[via]["area"] * limit(layers, cut))
            if worst_via is None or ratio > worst_via["ratio"]:
                worst_via = {"ratio": ratio, "net": name, "array": via, "layer": cut, "x": x, "y": y,
                             "cuts": vias[via]["cuts"], "current_ma": 1e3 * current}
    if worst_wire is None or worst_via is None:
        raise CannotRun(f"the trunk has no routed {'wire' if worst_wire is None else 'via'}")
    print(f"      clock trunk: {len(stages)} stages, {', '.join(reversed(stages))}")
    worst_wire["verdict"] = judge("clock trunk worst wire", worst_wire["ratio"],
                                  f"{worst_wire['net']} on {worst_wire['layer']} {worst_wire['width_um']:.2f} um, "
                                  f"{worst_wire['current_ma']:.4f} mA ({worst_wire['charged_ff']:.1f} fF)")
    worst_via["verdict"] = judge("clock trunk worst via", worst_via["ratio"],
                                 f"{worst_via['net']} {worst_via['array']} at ({worst_via['x']:.2f}, {worst_via['y']:.2f}), "
                                 f"{worst_via['cuts']} cuts, {worst_via['current_ma']:.4f} mA")
    for worst in (worst_wire, worst_via):
        worst["percent"] = 100 * worst.pop("ratio")
    if narrow:
        width = {"verdict": "FAIL", "text": f"under twice the minimum width: {'; '.join(narrow)}"}
        fail("clock trunk width", width["text"])
    else:
        width = {"verdict": "PASS", "text": "every piece at twice the minimum width or more"}
        pass_("clock trunk width", width["text"])
    return {"wire": worst_wire, "via": worst_via, "width": width, "stages": list(reversed(stages))}


# Current out of each tap: a source is the square of its wire's width around the feed point, and
# its current leaves over the segments that cross the square's edge.
# The top's IR run spreads the power of its own power check (each partition copy counted at
# power.macro_mw) over the grid, so these are the workload currents. The 1.25 times figure is the
# same current scaled, as for every wire above.
def tap_currents(config, top_rows, top_text, units, reports):
    settings = tomllib.load(open(need(config), "rb"))
    sources = settings.get("power", {}).get("sources", {})
    partition_mw = settings.get("power", {}).get("macro_mw", {}).get("olc_partition")
    if partition_mw is None:
        raise CannotRun(f"{config} has no power.macro_mw.olc_partition")
    runs = {level: json.load(open(need(path))) for level, path in reports.items()}
    power_text = [item.get("text") for item in runs["fantail_olc"].get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"]
    if not power_text:
        raise CannotRun(f"no total item of the power check in {reports['fantail_olc']}")
    copies = len(re.findall(r"^\s+- \S+ olc_partition \+", top_text, re.M))

    # The top's own share is its figure less the copies, which its run counts at power.macro_mw
    figures = {}
    for level, run in runs.items():
        if "power_mw" not in run.get("figures", {}):
            raise CannotRun(f"no power_mw in {reports[level]}")
        figures[level] = run["figures"]["power_mw"]
    power = {"fantail_olc": figures["fantail_olc"] - copies * partition_mw, "olc_partition": figures["olc_partition"]}
    expected_mw = power["fantail_olc"] + copies * power["olc_partition"]
    expected = expected_mw * 1e-3 / VOLTS

    # Edge nearest each tap; the south tap nearest the notch line is the one beside the neck
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", top_text).groups()]
    notch_line = die[0] + 2 * (die[2] - die[0]) / 3

    def edge(x, y):
        distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        return min(distances, key=distances.get)

    findings = {"run": None, "volts": VOLTS, "scale": SCALE, "run_power_mw": figures["fantail_olc"],
                "power_text": power_text[0], "copies": copies, "partition_mw": partition_mw,
                "partition_run_mw": power["olc_partition"], "top_own_mw": power["fantail_olc"],
                "workload_mw": expected_mw, "taps": {}}
    for rail in RAILS:
        if rail not in sources:
            raise CannotRun(f"{config} has no power.sources.{rail}")
        wires = read_supply(top_text, units, rail)[0]
        taps = []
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
            taps.append({"layer": layer, "x": x, "y": y, "edge": edge(x, y),
                         "workload_ma": 1e3 * current, "scaled_ma": 1e3 * SCALE * current})
            print(f"      tap {rail} {layer} ({x:.1f}, {y:.1f}): {1e3 * current:.2f} mA at workload, "
                  f"{1e3 * SCALE * current:.2f} mA at {SCALE} times")

        # Names along each edge: south taps west to east, west taps south to north
        for side, letter, key in (("south", "S", "x"), ("west", "W", "y"), ("east", "E", "y"), ("north", "N", "x")):
            along = sorted((tap for tap in taps if tap["edge"] == side), key=lambda tap: tap[key])
            for number, tap in enumerate(along, 1):
                tap["name"] = f"{letter}{number}"
        south = [tap for tap in taps if tap["edge"] == "south" and tap["x"] < notch_line]
        if south:
            max(south, key=lambda tap: tap["x"])["edge"] = "south, beside the neck"

        # The taps carry the top's own load and every partition's
        text = (f"{1e3 * SCALE * total:.2f} mA in all at {SCALE} times, against {1e3 * SCALE * expected:.2f} mA "
                f"for the top's {power['fantail_olc']:.1f} mW and {copies} partitions of {power['olc_partition']:.1f} mW")
        if total < 0.95 * expected:
            verdict = "FAIL"
            fail(f"fantail_olc {rail} taps", f"{text}: the taps carry less than the bank draws, so their figures are low")
        else:
            verdict = "PASS"
            pass_(f"fantail_olc {rail} taps", text)
        findings["taps"][rail] = {"taps": taps, "workload_ma": 1e3 * total, "scaled_ma": 1e3 * SCALE * total,
                                  "power_mw": 1e3 * total * VOLTS, "percent": 100 * total / expected,
                                  "verdict": verdict}
    return findings


# Segment currents only fit the layout that their run read
def layout(level, def_path, ir_dir):
    stamp = supply_report.layout_stamp(def_path, ir_dir)
    if not stamp["same"]:
        fail(f"{level} layout", f"{stamp['note']}: the run's currents do not fit {def_path}, so run the supply runs again")
    elif stamp.get("note"):
        print(f"      {level} layout: {stamp['note']}")
    return stamp


def main():
    parts = os.environ.get("CHECK_EM_PARTS", "trunk partition top").split()
    needed = {
        "trunk": ["CHECK_TOP_DEF", "CHECK_TOP_SPEF_SLOW", "CHECK_SLOW_LIBS", "CHECK_TOP_LIMITS"],
        "partition": ["CHECK_PARTITION_IR", "CHECK_PARTITION_DEF", "CHECK_TOP_DEF"],
        "top": ["CHECK_TOP_IR", "CHECK_TOP_DEF", "CHECK_TOP_CONFIG", "CHECK_TOP_REPORT", "CHECK_PARTITION_REPORT"],
    }
    findings_of = {"trunk": "em_trunk", "partition": "em_partition", "top": "em_top"}
    out = os.environ.get("CHECK_SUPPLY_OUT")
    cannot = False
    for part in parts:
        try:
            if part not in needed:
                raise CannotRun(f"unknown part {part}")
            for name in needed[part] + ["PDK_ROOT", "CHECK_SUPPLY_OUT"]:
                if not os.environ.get(name):
                    raise CannotRun(f"{name} is not set")
            supply_report.forget(out, findings_of[part])
            kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
            tech = read_tech(os.path.join(kit, "sg13g2_tech.lef"))
            top_text = open(need(os.environ["CHECK_TOP_DEF"])).read()
            top_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_text).group(1))

            # Clock trunk: the top's layout and parasitics alone
            if part == "trunk":
                frequency = 1e9 / clock_period.period_ns(os.environ["CHECK_TOP_LIMITS"], "smp_clk", "func")
                libraries = [open(need(path)).read() for path in os.environ["CHECK_SLOW_LIBS"].split()]
                findings = clock_trunk(top_text, top_units, tech, os.path.join(kit, "sg13g2_stdcell.lef"),
                                       os.environ["CHECK_TOP_SPEF_SLOW"], libraries, frequency)
                findings["run"] = (f"{supply_report.file_stamp(os.environ['CHECK_TOP_DEF'])}; "
                                   f"{supply_report.file_stamp(os.environ['CHECK_TOP_SPEF_SLOW'])}")

            # Partition, with what crosses its TopMetal1 between the top's connections
            if part == "partition":
                ir_dir = os.environ["CHECK_PARTITION_IR"]
                text = open(need(os.environ["CHECK_PARTITION_DEF"])).read()
                units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
                rows = {rail: read_current(os.path.join(ir_dir, f"{rail}.current.csv")) for rail in RAILS}
                bounds, unfed = partition_strap_bound(text, units, rows, top_text, top_units, tech)
                extra = {rail: bounds[rail][0] for rail in RAILS}
                rails = level_em("olc_partition", ir_dir, text, units, tech, extra)[1]
                for rail in RAILS:
                    rails[rail]["topmetal1_extra"] = {"current_ma": 1e3 * bounds[rail][0], "where": bounds[rail][1]}
                    rails[rail]["other"] = unfed[rail]

                # The trunk ends at the partition's pins; its own tree has no trunk rule
                rules = []
                if re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
                    rules = re.findall(r"^\s+- (\S+)", section(text, "NONDEFAULTRULES"), re.M)
                trunk_nets = len(re.findall(r"\+ NONDEFAULTRULE clock_trunk\b", section(text, "NETS")))
                findings = {"run": supply_report.run_stamp(ir_dir), "rails": rails,
                            "layout": layout("olc_partition", os.environ["CHECK_PARTITION_DEF"], ir_dir),
                            "trunk": {"trunk_nets": trunk_nets, "rules": rules}}

            # Top, and its taps
            if part == "top":
                rows, rails = level_em("fantail_olc", os.environ["CHECK_TOP_IR"], top_text, top_units, tech, None)
                reports = {"fantail_olc": os.environ["CHECK_TOP_REPORT"],
                           "olc_partition": os.environ["CHECK_PARTITION_REPORT"]}
                findings = tap_currents(os.environ["CHECK_TOP_CONFIG"], rows, top_text, top_units, reports)
                findings["run"] = supply_report.run_stamp(os.environ["CHECK_TOP_IR"])
                findings["layout"] = layout("fantail_olc", os.environ["CHECK_TOP_DEF"], os.environ["CHECK_TOP_IR"])
                findings["rails"] = rails
            supply_report.save(out, findings_of[part], findings)
        except (CannotRun, clock_period.CannotRun, supply_report.NotWritten, OSError, tomllib.TOMLDecodeError,
                json.JSONDecodeError, AttributeError) as error:
            fail(part, f"cannot run: {error}")
            cannot = True

    # Reports of the levels just judged; the IR sections are the IR check's
    if out:
        levels = [level for level, part in (("olc_partition", "partition"), ("fantail_olc", "top"),
                                            ("fantail_olc", "trunk")) if part in parts]
        levels = list(dict.fromkeys(levels))
        try:
            unfilled = supply_report.write(out, levels)
        except (OSError, KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
            fail("report", f"cannot run: no report written to {out}: {error}")
            unfilled = []
        owned = {findings_of[part] for part in parts if part in findings_of}
        for level, rail, title, name in unfilled:
            if name in owned:
                fail(f"report {level} {rail}", f"cannot run: the {title} section cannot be filled, see {out}")
            else:
                print(f"      report {level} {rail}: the {title} section waits for {supply_report.FINDINGS[name]}")
        if levels:
            print(f"      reports in {out}: {', '.join(f'{level}_{rail}.txt' for level in levels for rail in RAILS)}"
                  f"{', taps.txt, taps.csv' if 'fantail_olc' in levels else ''}")
    return 1 if failures or cannot else 0


if __name__ == "__main__":
    sys.exit(main())
