#!/usr/bin/env python3
"""Before-and-after table of release 1.5 (the ECO 3 top) against release 1.4, from two release runs"""

import argparse
import collections
import datetime
import hashlib
import importlib.util
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))

spec = importlib.util.spec_from_file_location("lp_before_after", os.path.join(HERE, "..", "lp", "before_after.py"))
lp = importlib.util.module_from_spec(spec)
spec.loader.exec_module(lp)
Failure = lp.Failure

SLOW = "slow_1p08V_125C"
TECHNOLOGY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                     "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
TOP_FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "leakage_power_mw", "ir_drop_pct", "placed_cells",
               "utilisation_pct", "clock_skew_ns", f"clock_arrival_apb_pclk_func_{SLOW}_ns")
FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
PORT_SKEW = re.compile(r"^(-?[\d.eE+-]+) ns \(at most ([\d.]+)\), (\S+) at (-?[\d.]+), mean (-?[\d.]+); "
                       r"(\d+) of (\d+) port registers over$")
REACH_GROUPS = re.compile(r"^(PASS|FAIL)  spare-reach fantail_olc groups: (.*)$", re.M)
REACH_GROUPS_TEXT = re.compile(r"^(\d+) groups, each with the whole mix of (\d+) cells(?:, less those used: (.+))?$")
REACH_TAKEN = re.compile(r"^(spare_g\d+) (\d+) (\S+)$")
REACH_USED = re.compile(r"^(PASS|FAIL)  spare-reach fantail_olc used: (.*)$", re.M)
REACH_USED_TEXT = re.compile(r"^(\d+) spares wired in as listed in (\S+), every other spare free$")
REACH_WORST = re.compile(r"^(PASS|FAIL)  spare-reach fantail_olc: ([\d.]+) um from register (\S+) to the nearest "
                         r"(\S+) \((\S+)\), bound ([\d.]+) um$", re.M)
SPARE_NAME = re.compile(r"^(spare_g\d+)_")


def time_of(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def in_build(build, path):
    """A path of the run's own checkout (build/...) inside the given build folder"""
    if not path.startswith("build/"):
        raise Failure(f"{path} is not in a build folder")
    return os.path.join(build, path[len("build/"):])


def configuration(level):
    path = lp.need_file(os.path.join(REPOSITORY, "signoff", f"{level}.toml"), "sign-off configuration")
    with open(path, "rb") as stream:
        try:
            return tomllib.load(stream), path
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"unreadable {path}: {error}")


# Sign-off report of the top

class Report(lp.Report):
    def __init__(self, path, level, build, config, config_path):
        self.path = lp.need_file(path, "sign-off report")
        try:
            with open(self.path) as stream:
                self.data = json.load(stream)
        except ValueError:
            raise Failure(f"unreadable sign-off report {self.path}")
        if self.data.get("name") != level:
            raise Failure(f"{self.path} is a report of {self.data.get('name')}, not {level}")

        # The report must judge the layout that is in the build folder now
        layout = config.get("files", {}).get("def")
        if not layout:
            raise Failure(f"no [files] def in {config_path}")
        inputs = self.data.get("inputs", {})
        if layout not in inputs:
            raise Failure(f"{self.path} records no input {layout}")
        self.layout = lp.need_file(in_build(build, layout), "final layout")
        with open(self.layout, "rb") as stream:
            digest = hashlib.file_digest(stream, "sha256").hexdigest()
        if digest != inputs[layout]:
            raise Failure(f"{self.path} was made on another {layout} than {self.layout}")
        self.inputs = inputs
        self.layout_key = layout

    def check(self, name):
        check = self.data.get("checks", {}).get(name)
        if not check or "items" not in check:
            raise Failure(f"no {name} check in {self.path}")
        return check

    def port_skew(self, clock):
        label = f"port_skew/func/{SLOW}/{clock}"
        items = [item for item in self.check("clocks")["items"] if item.get("name") == label]
        if len(items) != 1:
            raise Failure(f"{len(items)} clocks items {label} in {self.path}, 1 expected")
        match = PORT_SKEW.match(items[0].get("text", ""))
        if not match:
            raise Failure(f"unparsed clocks item {label} in {self.path}")
        return float(match.group(1)), items[0].get("status", "").upper()


def masks(report, config, config_path, need_layers):
    items = {item["name"]: item["status"] for item in report.check("frozen")["items"]}
    frozen = config.get("frozen")
    if frozen is None:
        raise Failure(f"no [frozen] table in {config_path}")
    if "start" not in frozen:
        raise Failure(f"no [frozen] start in {config_path}")
    if "layers" not in frozen and need_layers:
        raise Failure(f"no [frozen] layers in {config_path}")
    held = frozen.get("layers", [])
    unknown = [layer for layer in held if layer not in TECHNOLOGY_LAYERS]
    if unknown:
        raise Failure(f"[frozen] layers {', '.join(unknown)} in {config_path} are no routing or cut layer")

    # The report and the configuration must name the same layers
    reported = [name.split("/", 1)[1] for name in items if name.startswith("layer/")]
    extra = [layer for layer in reported if layer not in held]
    if extra:
        raise Failure(f"frozen check in {report.path} holds {', '.join(extra)}, which {config_path} does not")
    unchanged, changed = [], []
    if "base_layers" in frozen.get("keep", []):
        if "base_layers" not in items:
            raise Failure(f"no frozen item base_layers in {report.path}")
        (unchanged if items["base_layers"] == "pass" else changed).append("base layers")
    for layer in held:
        if f"layer/{layer}" not in items:
            raise Failure(f"no frozen item layer/{layer} in {report.path}")
        (unchanged if items[f"layer/{layer}"] == "pass" else changed).append(layer)
    free = [layer for layer in TECHNOLOGY_LAYERS if layer not in held]
    start = frozen["start"]
    if start not in report.inputs:
        raise Failure(f"{report.path} records no input {start}, the [frozen] start of {config_path}")
    return {"held": held, "unchanged": unchanged, "changed": changed, "free": free, "start": start}


# Own checks' logs

def layout_of(log, log_path, build):
    """The top's layout that the checks read, which must not be newer than the log"""
    layouts = [path for module, path in lp.LAYOUT.findall(log) if module == lp.TOP_MODULE]
    if len(layouts) != 1:
        raise Failure(f"{len(layouts)} lines of utilization of {lp.TOP_MODULE} at layout in {log_path}, 1 expected")
    return lp.need_file(in_build(build, layouts[0]), "layout of the checks")


def spare_table(path):
    rows = []
    with open(lp.need_file(path, "table of used spares")) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            match = SPARE_NAME.match(fields[1]) if len(fields) >= 6 else None
            if not match or not fields[2].startswith("sg13g2_"):
                raise Failure(f"unparsed line {number} in {path}")
            rows.append({"gate": fields[0], "spare": fields[1], "group": match.group(1), "cell": fields[2]})
    if not rows:
        raise Failure(f"no used spares in {path}")
    names = [row["spare"] for row in rows]
    if len(set(names)) != len(names):
        raise Failure(f"a spare listed twice in {path}")
    return rows


def spare_cells(layout):
    """Spare gates and registers of the layout by name and cell, tie cells left out"""
    cells, declared, listed, ended = {}, None, 0, False
    with open(layout, errors="replace") as stream:
        for line in stream:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    fields = line.split()
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise Failure(f"unparsed COMPONENTS line in {layout}")
                    declared = int(fields[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise Failure(f"unparsed component in {layout}: {line.strip()}")
                listed += 1
                if SPARE_NAME.match(fields[1]) and "_tie_" not in fields[1]:
                    cells[fields[1]] = fields[2]
    if declared is None or not ended or listed != declared:
        raise Failure(f"components section of {layout} unreadable ({listed} listed, {declared} declared)")
    return cells


def one(pattern, text, path, what):
    rows = pattern.findall(text)
    if len(rows) != 1:
        raise Failure(f"{len(rows)} lines of {what} in {path}, 1 expected")
    return rows[0]


def spares(reach_path, layout, table_path, level):
    """Spares that the change used and those left, the reach log, the table and the layout agreeing"""
    log = lp.read_text(reach_path, "spare reach log")
    verdict, text = one(REACH_GROUPS, log, reach_path, "spare-reach fantail_olc groups")
    match = REACH_GROUPS_TEXT.match(text)
    if verdict != "PASS" or not match:
        raise Failure(f"spare-reach fantail_olc groups in {reach_path}: {verdict} {text[:120]}")
    groups, mix = int(match.group(1)), int(match.group(2))
    taken = collections.Counter()
    for item in (match.group(3).split(", ") if match.group(3) else []):
        found = REACH_TAKEN.match(item)
        if not found:
            raise Failure(f"unparsed used spare '{item}' in {reach_path}")
        taken[(found.group(1), found.group(3))] += int(found.group(2))

    used_lines = REACH_USED.findall(log)
    used = []
    if table_path is None:
        if taken or used_lines:
            raise Failure(f"{reach_path} counts used spares, and {level} has no table of used spares")
    else:
        used = spare_table(table_path)
        verdict, text = one(REACH_USED, log, reach_path, "spare-reach fantail_olc used")
        found = REACH_USED_TEXT.match(text)
        if verdict != "PASS" or not found:
            raise Failure(f"spare-reach fantail_olc used in {reach_path}: {verdict} {text[:120]}")
        if int(found.group(1)) != len(used) or os.path.basename(os.path.dirname(found.group(2))) != level:
            raise Failure(f"{reach_path} checked {found.group(1)} spares of {found.group(2)}, "
                          f"{table_path} lists {len(used)} of {level}")
        listed = collections.Counter((row["group"], row["cell"]) for row in used)
        if listed != taken:
            raise Failure(f"the spares that {reach_path} counts as used are not those of {table_path}, "
                          f"so the log is of another change")

    cells = spare_cells(layout)
    if len(cells) != groups * mix:
        raise Failure(f"{layout} holds {len(cells)} spare cells, {reach_path} {groups} groups of {mix}")
    for row in used:
        if cells.get(row["spare"]) != row["cell"]:
            raise Failure(f"{row['spare']} ({row['cell']}) of {table_path} is not in {layout}")

    worst = one(REACH_WORST, log, reach_path, "spare-reach fantail_olc")
    return {"groups": groups, "mix": mix, "total": len(cells), "used": used,
            "reach": (float(worst[1]), worst[3], worst[0]), "log": reach_path}


# Paths of the change

def path_table(path, after):
    rows = []
    with open(lp.need_file(path, "table of ECO 3's paths")) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("slow", "typ", "fast") or fields[2] not in ("setup", "hold"):
                raise Failure(f"unparsed line {number} in {path}")

            # On the base a pin that the change gives its first path has none yet
            if fields[5] == "-" and not after:
                slack = None
            else:
                try:
                    slack = float(fields[5])
                except ValueError:
                    raise Failure(f"unparsed slack on line {number} in {path}")
            rows.append((tuple(fields[:4]), slack))
    if not rows:
        raise Failure(f"no paths in {path}")
    return rows


def paths(func_path, shift_path, after):
    rows = []
    for mode, path in (("func", func_path), ("shift", shift_path)):
        table = path_table(path, after)
        if any(key[0] != mode for key, _ in table):
            raise Failure(f"{path} holds paths of another mode than {mode}")
        rows += table

    # An end can have a path from each path group; the worst counts
    def worst(corner, check):
        ends = collections.defaultdict(list)
        for key, slack in rows:
            if key[1] == corner and key[2] == check:
                ends[key].append(slack)
        if not ends:
            raise Failure(f"no {check} path at the {corner} corner in {func_path} or {shift_path}")
        timed = [(min(slack for slack in slacks if slack is not None), key) for key, slacks in ends.items()
                 if any(slack is not None for slack in slacks)]
        return (min(timed) if timed else None), len(ends), len(ends) - len(timed)

    return {"ends": {key for key, _ in rows}, "setup": worst("slow", "setup"), "hold": worst("fast", "hold"),
            "files": (func_path, shift_path)}


# One release run

def run(side, build, partition, top, arguments):
    if not os.path.isdir(build):
        raise Failure(f"no build folder {build}")

    def option(name):
        return getattr(arguments, f"{side}_{name}")

    config, config_path = configuration(top)
    report_path = option("report") or os.path.join(build, "signoff", top, "report.json")
    report = Report(report_path, top, build, config, config_path)
    values = {"report": report, "config": config_path}
    for name in TOP_FIGURES + FROZEN_FIGURES:
        values[name] = report.figure(name)
    values["verdict"] = report.verdict()
    values["apb_port_skew"] = report.port_skew("apb_pclk")
    values["masks"] = masks(report, config, config_path, need_layers=side == "after")
    values["partition_inputs"] = {name: digest for name, digest in report.inputs.items()
                                  if name.startswith(f"build/{partition}/")}
    if not values["partition_inputs"]:
        raise Failure(f"{report.path} records no input of {partition}")

    log_path = option("checks_log") or os.path.join(build, "release", "checks.log")
    check_dir = option("check_dir") or os.path.join(build, "checks_eco3" if side == "after" else "checks_lp")
    values.update(lp.checks_log(log_path, check_dir, {lp.PARTITION_MODULE: partition, lp.TOP_MODULE: top}))
    values["log"] = log_path
    values["checked_layout"] = layout_of(lp.read_text(log_path, "checks log"), log_path, build)

    # A release run's spare reach has a step log of its own; a run of the checks alone has it in the checks log
    reach_path = option("reach_log") or os.path.join(build, "release", "spare-reach.log")
    if not option("reach_log") and not os.path.isfile(reach_path):
        reach_path = log_path
    table = None
    if side == "after":
        table = arguments.after_spares or os.path.join(build, top, "eco3_spares.tsv")
    values["spares"] = spares(reach_path, report.layout, table, top)
    values["spare_table"] = table

    # Logs older than the layout they checked are of an earlier layout
    values["older"] = {}
    for kind, path in (("checks", log_path), ("reach", reach_path)):
        if os.path.getmtime(path) < os.path.getmtime(values["checked_layout"]):
            if not arguments.allow_older_logs:
                raise Failure(f"{path} ({time_of(path)}) is older than the layout it checked, "
                              f"{values['checked_layout']} ({time_of(values['checked_layout'])})")
            values["older"][kind] = path

    if side == "after":
        reports = arguments.after_paths_dir or os.path.join(build, top, "reports")
        values["paths"] = paths(os.path.join(reports, "eco3_paths_func.tsv"),
                                os.path.join(reports, "eco3_paths_shift.tsv"), after=True)
    elif arguments.before_paths_func:
        values["paths"] = paths(arguments.before_paths_func, arguments.before_paths_shift, after=False)
    else:
        values["paths"] = None
    return values


def names(layers):
    return ", ".join(layers) if layers else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before_build")
    parser.add_argument("before_partition")
    parser.add_argument("before_top")
    parser.add_argument("after_build")
    parser.add_argument("after_partition")
    parser.add_argument("after_top")
    for side, check in (("before", "checks_lp"), ("after", "checks_eco3")):
        build = f"{side.upper()}_BUILD"
        parser.add_argument(f"--{side}-report", help=f"top's sign-off report (default {build}/signoff/TOP/report.json)")
        parser.add_argument(f"--{side}-checks-log", help=f"own checks' log (default {build}/release/checks.log)")
        parser.add_argument(f"--{side}-check-dir", help=f"own checks' folder (default {build}/{check})")
        parser.add_argument(f"--{side}-reach-log", help=f"spare reach log (default {build}/release/spare-reach.log, "
                                                        "else the checks log)")
    parser.add_argument("--after-spares", help="ECO 3's spare table (default AFTER_BUILD/TOP/eco3_spares.tsv)")
    parser.add_argument("--after-paths-dir", help="folder of ECO 3's path tables (default AFTER_BUILD/TOP/reports)")
    parser.add_argument("--before-paths-func", help="the same paths measured on the before run's top, func mode")
    parser.add_argument("--before-paths-shift", help="the same, shift mode")
    parser.add_argument("--allow-older-logs", action="store_true",
                        help="take logs older than the layout they checked, and mark their figures")
    arguments = parser.parse_args()

    try:
        if bool(arguments.before_paths_func) != bool(arguments.before_paths_shift):
            raise Failure("give --before-paths-func and --before-paths-shift together")
        before = run("before", arguments.before_build, arguments.before_partition, arguments.before_top, arguments)
        after = run("after", arguments.after_build, arguments.after_partition, arguments.after_top, arguments)
        if before["paths"] and before["paths"]["ends"] != after["paths"]["ends"]:
            apart = sorted(before["paths"]["ends"] ^ after["paths"]["ends"])
            raise Failure(f"{', '.join(before['paths']['files'])} and {', '.join(after['paths']['files'])} "
                          f"differ in {len(apart)} path ends: {'; '.join(' '.join(end) for end in apart[:4])}")
    except (Failure, OSError) as error:
        print(f"FAIL  before-after-eco3: {error}")
        return 1
    rows = []

    def mark(values, kind):
        return " (log of an earlier layout)" if kind in values["older"] else ""

    def verdict(value):
        return "" if value == "PASS" else " (FAIL)"

    def pair(label, key, unit, digits, scale=1.0, sign=""):
        b, a = scale * before[key], scale * after[key]
        rows.append((label, f"{b:{sign}.{digits}f}{unit}", f"{a:{sign}.{digits}f}{unit}", f"{a - b:+.{digits}f}{unit}"))

    def logged(label, key, unit, digits, kind="checks", sign=""):
        (b, *b_rest), (a, *a_rest) = before[key], after[key]
        b_text = f"{b:{sign}.{digits}f}{unit}" + (f" ({b_rest[0]})" if len(b_rest) == 2 else "")
        a_text = f"{a:{sign}.{digits}f}{unit}" + (f" ({a_rest[0]})" if len(a_rest) == 2 else "")
        rows.append((label, b_text + verdict(b_rest[-1]) + mark(before, kind),
                     a_text + verdict(a_rest[-1]) + mark(after, kind), f"{a - b:+.{digits}f}{unit}"))

    # Timing
    pair("Setup slack, worst of modes and corners, top (sign-off)", "setup_slack_ns", " ns", 3)
    logged("Setup slack, flat, slow corner, worst of func and shift", "flat_setup", " ns", 3, sign="+")
    pair("Hold slack, worst of modes and corners, top (sign-off)", "hold_slack_ns", " ns", 3)
    logged("Hold slack, flat, fast corner, worst of func and shift", "flat_hold", " ns", 3, sign="+")

    def path_text(values, check):
        if values["paths"] is None:
            return "no path table"
        worst, count, untimed = values["paths"][check]
        extra = f", {untimed} with no path yet" if untimed else ""
        if worst is None:
            return f"no timed path ({count} path ends{extra})"
        slack, (mode, _, _, endpoint) = worst
        return f"{slack:.3f} ns ({mode}, {endpoint}; of {count} path ends{extra})"

    for check, label in (("setup", "worst setup slack, slow corner"), ("hold", "worst hold slack, fast corner")):
        b, a = before["paths"], after["paths"]
        change = "not compared"
        if b and b[check][0] and a[check][0]:
            change = f"{a[check][0][0] - b[check][0][0]:+.3f} ns"
        rows.append((f"ECO 3's paths, {label}, func and shift", path_text(before, check), path_text(after, check),
                     change))

    # Clocks
    logged("smp_clk insertion delay, slow corner, latest sink (clock-tree check)", "insertion", " ns", 3)
    logged("smp_clk skew, slow corner, with common-path credit (clock-tree check)", "skew", " ns", 3)
    logged("smp_clk latest top sink after the partitions' mean arrival, slow corner (clock-tree check)",
           "top_sinks", " ns", 3)
    pair(f"apb_pclk mean arrival at the top's registers, func, slow corner "
         f"(sign-off clock_arrival_apb_pclk_func_{SLOW}_ns)", f"clock_arrival_apb_pclk_func_{SLOW}_ns", " ns", 4)
    (b, b_status), (a, a_status) = before["apb_port_skew"], after["apb_port_skew"]
    rows.append((f"apb_pclk port skew, func, slow corner: a port register's largest distance from that mean "
                 f"(sign-off item port_skew/func/{SLOW}/apb_pclk)",
                 f"{b:.4f} ns{verdict(b_status)}", f"{a:.4f} ns{verdict(a_status)}", f"{a - b:+.4f} ns"))
    pair("Largest spread of one clock's arrivals at the top's own registers, worst of clocks, modes and corners, "
         "no common-path credit (sign-off clock_skew_ns)", "clock_skew_ns", " ns", 3)

    # Power and supply
    pair("Workload power, typical corner, bank (top's sign-off power_mw, partition copies included)",
         "power_mw", " mW", 3)
    pair("Leakage power, typical corner, top (sign-off leakage_power_mw)", "leakage_power_mw", " uW", 2, scale=1000)
    pair("Static drop, sign-off ir check, top (ir_drop_pct)", "ir_drop_pct", "%", 4)
    for rail in ("VDD", "VSS"):
        logged(f"IR drop at 1.25 times peak, both levels added, {rail}", f"ir_{rail}", "%", 3)
    logged("EM at 1.25 times peak, worst wire or via of the supplies and the clock trunk, share of the DC limit",
           "em", "%", 1)

    # Changes against each run's own start, so no difference is taken
    for label, key in (("Cells added", "cells_added"), ("Cells removed", "cells_removed"),
                       ("Cells resized", "cells_resized"), ("Cells moved", "cells_moved"),
                       ("Nets rerouted", "nets_rerouted")):
        rows.append((f"{label}, frozen check", f"{before[key]:.0f} (against {before['masks']['start']})",
                     f"{after[key]:.0f} (against {after['masks']['start']})", "other start"))
    b_masks, a_masks = before["masks"], after["masks"]

    def held_text(masks):
        if not masks["unchanged"] and not masks["changed"]:
            return "no layer held"
        text = f"{names(masks['unchanged'])} unchanged"
        if masks["changed"]:
            text += f", {names(masks['changed'])} changed"
        return text

    rows.append(("Masks held by the frozen check", held_text(b_masks), held_text(a_masks),
                 f"{len(a_masks['held']) - len(b_masks['held']):+d} layers held"))
    rows.append(("Routing and cut layers the configuration does not hold (may change)",
                 f"{names(b_masks['free'])} ({len(b_masks['free'])} of {len(TECHNOLOGY_LAYERS)})",
                 f"{names(a_masks['free'])} ({len(a_masks['free'])} of {len(TECHNOLOGY_LAYERS)})",
                 f"{len(a_masks['free']) - len(b_masks['free']):+d} layers"))
    signed, start = before["report"].layout_key, a_masks["start"]
    b_digest, a_digest = before["report"].inputs[signed], after["report"].inputs[start]
    rows.append(("Layout the after run's change starts from (sha256 of the reports' inputs)",
                 f"signed off {signed} {b_digest[:12]}", f"start {start} {a_digest[:12]}",
                 "the same layout" if a_digest == b_digest else "another layout"))
    same = before["partition_inputs"] == after["partition_inputs"]
    rows.append(("Partition views under the top's sign-off (sha256 of the report's inputs)",
                 f"{len(before['partition_inputs'])} files of {arguments.before_partition}",
                 f"{len(after['partition_inputs'])} files of {arguments.after_partition}",
                 "the same files" if same else "different files"))

    # Size and spares
    pair("Placed cells, top (sign-off)", "placed_cells", "", 0)
    pair("Utilization of the core (sign-off placement), top", "utilisation_pct", "%", 2)
    key = f"utilization_{lp.TOP_MODULE}_layout"
    (b, b_area, b_verdict), (a, a_area, a_verdict) = before[key], after[key]
    rows.append(("Utilization, own check, top in the layout",
                 f"{b:.3f} of {b_area}{verdict(b_verdict)}{mark(before, 'checks')}",
                 f"{a:.3f} of {a_area}{verdict(a_verdict)}{mark(after, 'checks')}", f"{a - b:+.3f}"))

    def used_text(values):
        used = values["spares"]["used"]
        if not used:
            return "0"
        kinds = collections.Counter(row["cell"].removeprefix("sg13g2_") for row in used)
        return f"{len(used)} ({', '.join(f'{cell} {count}' for cell, count in kinds.most_common())})"

    b_spares, a_spares = before["spares"], after["spares"]
    rows.append(("Spares used by the change (ECO 3's spare table)", used_text(before), used_text(after),
                 f"{len(a_spares['used']) - len(b_spares['used']):+d}"))

    def left_text(values):
        spares = values["spares"]
        return (f"{spares['total'] - len(spares['used'])} of {spares['total']} "
                f"({spares['groups']} groups of {spares['mix']}){mark(values, 'reach')}")

    rows.append(("Spares left, gates and registers (tie cells not counted)", left_text(before), left_text(after),
                 f"{(a_spares['total'] - len(a_spares['used'])) - (b_spares['total'] - len(b_spares['used'])):+d}"))
    (b, b_kind, b_verdict), (a, a_kind, a_verdict) = b_spares["reach"], a_spares["reach"]
    rows.append(("Spare reach, farthest register to a free spare of its kind",
                 f"{b:.1f} um ({b_kind}){verdict(b_verdict)}{mark(before, 'reach')}",
                 f"{a:.1f} um ({a_kind}){verdict(a_verdict)}{mark(after, 'reach')}", f"{a - b:+.1f} um"))
    rows.append(("Sign-off verdict, top", before["verdict"], after["verdict"],
                 "the same" if before["verdict"] == after["verdict"] else "changed"))

    print(f"| Figure | Release 1.4 ({os.path.normpath(arguments.before_build)}) "
          f"| Release 1.5 ({os.path.normpath(arguments.after_build)}) | Change |")
    print("|---|---|---|---|")
    for cells in rows:
        print("| " + " | ".join(cells) + " |")

    print()
    for values, name in ((before, "Release 1.4"), (after, "Release 1.5")):
        print(f"{name} read from:")
        print(f"- sign-off report {values['report'].path} ({time_of(values['report'].path)}), "
              f"made on {values['report'].layout}")
        print(f"- configuration {os.path.relpath(values['config'], REPOSITORY)} of this checkout ([frozen] layers)")
        print(f"- own checks' log {values['log']} ({time_of(values['log'])}), "
              f"of {values['checked_layout']} ({time_of(values['checked_layout'])})")
        print(f"- spare reach {values['spares']['log']} ({time_of(values['spares']['log'])})")
        if values["spare_table"]:
            print(f"- spare table {values['spare_table']}")
        if values["paths"]:
            print(f"- path tables {', '.join(values['paths']['files'])}")
        for kind, path in values["older"].items():
            print(f"- note: {path} is older than the layout it checked, so its figures are of an earlier layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
