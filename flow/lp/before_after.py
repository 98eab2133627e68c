#!/usr/bin/env python3
"""Before-and-after table of release 1.4 (the low-power levels) against release 1.3, from two release runs"""

import argparse
import csv
import json
import os
import re
import sys

PARTITION_MODULE = "olc_partition"
TOP_MODULE = "fantail_olc"
GROUPS = ["clock network", "register clock pins", "register data", "combinational", "SRAMs", "leakage"]
COPIES = "partition copies"
GATE_CELL = "sg13g2_slgcp_1"

SURVIVOR = re.compile(r"survivor \d+ \((all|control)\): (\S+?):(\d+): ")
CAUGHT = re.compile(r"\b(\d+) of (\d+) caught\b")
FLAT = re.compile(r"^(PASS|FAIL)  flat-timing (func|shift) (slow setup|fast hold): worst slack (-?[\d.]+) ns, (.+)$", re.M)
CLOCK_LINES = {
    "insertion": re.compile(r"^(PASS|FAIL)  clock-tree slow insertion: (-?[\d.]+) ns at ", re.M),
    "skew": re.compile(r"^(PASS|FAIL)  clock-tree slow skew: (-?[\d.]+) ns with ", re.M),
    "top_sinks": re.compile(r"^(PASS|FAIL)  clock-tree slow budget top sinks: (-?[\d.]+) ns from the partitions' mean", re.M),
}
IR = re.compile(r"^(PASS|FAIL)  ir both levels (VDD|VSS): (-?[\d.]+)% at 1.25 times peak", re.M)
EM_LINE = re.compile(r"^(PASS|FAIL)  em (.+?) worst (wire|via): (.*)$", re.M)
EM_PERCENT = re.compile(r", ([\d.]+)% of the DC limit$")
TAP_LINE = re.compile(r"^ +tap .*$", re.M)
TAP = re.compile(r"^ +tap (VDD|VSS) (\w+) \((-?[\d.]+), (-?[\d.]+)\): ([\d.]+) mA at workload, ([\d.]+) mA at 1.25 times$")
LAYOUT = re.compile(r"^utilization of (\w+) at layout \((\S+)\)", re.M)
UTILIZATION = re.compile(r"^(PASS|FAIL)  utilization (\w+) (start|layout): ([\d.]+) of (the free core|the east arm's free area)", re.M)


class Failure(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    return path


def read_text(path, what):
    with open(need_file(path, what), errors="replace") as stream:
        return stream.read()


# Sign-off report

class Report:
    def __init__(self, build, level):
        self.path = need_file(os.path.join(build, "signoff", level, "report.json"), "sign-off report")
        try:
            with open(self.path) as stream:
                self.data = json.load(stream)
        except ValueError:
            raise Failure(f"unreadable sign-off report {self.path}")

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"no figure {name} in {self.path}")
        return float(value)

    def verdict(self):
        verdict = self.data.get("verdict")
        if not isinstance(verdict, str) or not verdict:
            raise Failure(f"no verdict in {self.path}")
        text = verdict + (", release run" if self.data.get("release") is True else ", not a release run")
        not_run = self.data.get("not_run") or []
        if not_run:
            text += ", not run " + " ".join(not_run)
        return text

    def survivors(self):
        """Surviving mutants by kind, each as file:line, checked against the caught counts"""
        check = self.data.get("checks", {}).get("mutants")
        if not check:
            raise Failure(f"no mutants check in {self.path}")
        expected = {}
        for item in check.get("items", []):
            if item.get("name") in ("all", "control"):
                match = CAUGHT.search(item.get("text", ""))
                if not match:
                    raise Failure(f"unparsed mutants item {item.get('name')} in {self.path}")
                expected[item["name"]] = int(match.group(2)) - int(match.group(1))
        if set(expected) != {"all", "control"}:
            raise Failure(f"no mutants items all and control in {self.path}")
        found = {"all": [], "control": []}
        for note in check.get("notes", []):
            if not note.startswith("survivor "):
                continue
            match = SURVIVOR.match(note)
            if not match:
                raise Failure(f"unparsed mutants note in {self.path}: {note[:80]}")
            found[match.group(1)].append(f"{os.path.basename(match.group(2))}:{match.group(3)}")
        for kind in found:
            if len(found[kind]) != expected[kind]:
                raise Failure(f"{len(found[kind])} survivor notes ({kind}) in {self.path}, "
                              f"its item gives {expected[kind]} survivors")
        return found


# Own checks' log and tap table

def checks_log(path, check_dir, levels):
    log = read_text(path, "checks log")
    values = {}

    # The log must be of these levels' layouts
    for module, level in levels.items():
        layouts = [layout for name, layout in LAYOUT.findall(log) if name == module]
        if len(layouts) != 1:
            raise Failure(f"{len(layouts)} lines of utilization of {module} at layout in {path}, 1 expected")
        if os.path.basename(os.path.dirname(layouts[0])) != level:
            raise Failure(f"{path} checks {layouts[0]}, not a layout of {level}")

    for check, key in (("slow setup", "flat_setup"), ("fast hold", "flat_hold")):
        rows = [row for row in FLAT.findall(log) if row[2] == check]
        for mode in ("func", "shift"):
            count = sum(row[1] == mode for row in rows)
            if count != 1:
                raise Failure(f"{count} lines of flat-timing {mode} {check} in {path}, 1 expected")
        worst = min(float(row[3]) for row in rows)
        modes = " and ".join(row[1] for row in rows if float(row[3]) == worst)
        verdicts = "FAIL" if any(row[0] == "FAIL" for row in rows if float(row[3]) == worst) else "PASS"
        values[key] = (worst, modes, verdicts)

    for key, pattern in CLOCK_LINES.items():
        rows = pattern.findall(log)
        if len(rows) != 1:
            raise Failure(f"{len(rows)} lines of clock-tree slow {key.replace('_', ' ')} in {path}, 1 expected")
        values[key] = (float(rows[0][1]), rows[0][0])

    for rail in ("VDD", "VSS"):
        rows = [row for row in IR.findall(log) if row[1] == rail]
        if len(rows) != 1:
            raise Failure(f"{len(rows)} lines of ir both levels {rail} in {path}, 1 expected")
        values[f"ir_{rail}"] = (float(rows[0][2]), rows[0][0])

    # Worst wire or via of every EM line; a FAIL line still gives its figure
    em = []
    for verdict, where, kind, rest in EM_LINE.findall(log):
        match = EM_PERCENT.search(rest)
        if not match:
            raise Failure(f"unparsed em line in {path}: em {where} worst {kind}: {rest[:60]}")
        em.append((float(match.group(1)), f"{where} worst {kind}", verdict))
    kinds = {item[1].rsplit(" ", 1)[1] for item in em}
    if kinds != {"wire", "via"}:
        raise Failure(f"no em worst wire and worst via lines in {path}")
    values["em"] = max(em)

    taps = []
    for line in TAP_LINE.findall(log):
        match = TAP.match(line)
        if not match:
            raise Failure(f"unparsed tap line in {path}: {line.strip()}")
        taps.append((match.group(1), float(match.group(3)), float(match.group(4)), float(match.group(6))))
    if {tap[0] for tap in taps} != {"VDD", "VSS"}:
        raise Failure(f"no tap lines of both rails in {path}")
    values["tap"] = largest_tap(taps, path, os.path.join(check_dir, "supply", "taps.csv"))

    for level in (PARTITION_MODULE, TOP_MODULE):
        for stage in ("start", "layout"):
            rows = [row for row in UTILIZATION.findall(log) if row[1] == level and row[2] == stage]
            if len(rows) != 1:
                raise Failure(f"{len(rows)} lines of utilization {level} {stage} in {path}, 1 expected")
            values[f"utilization_{level}_{stage}"] = (float(rows[0][3]), rows[0][4], rows[0][0])
    return values


def largest_tap(log_taps, log_path, table_path):
    """Largest tap current at 1.25 times, with the tap table's name, the log and the table agreeing"""
    rows = []
    with open(need_file(table_path, "tap table")) as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            try:
                rows.append((row["rail"], row["tap"], float(row["x_um"]), float(row["y_um"]),
                             float(row["at_1.25_times_ma"])))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"unparsed line {number} in {table_path}")
    if len(rows) != len(log_taps):
        raise Failure(f"{len(rows)} taps in {table_path}, {len(log_taps)} tap lines in {log_path}")
    for rail, x, y, current in log_taps:
        same = [row for row in rows if row[0] == rail and abs(row[2] - x) < 0.01 and abs(row[3] - y) < 0.01]
        if len(same) != 1 or abs(same[0][4] - current) > 0.006:
            raise Failure(f"tap {rail} ({x}, {y}) at {current} mA in {log_path} is not in {table_path}")
    return max(rows, key=lambda row: row[4])


# Layout

def clock_gates(build, level):
    path = need_file(os.path.join(build, level, "final.def"), "final layout")
    declared, listed, gates, ended = None, 0, 0, False
    with open(path, errors="replace") as layout:
        for line in layout:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    fields = line.split()
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise Failure(f"unparsed COMPONENTS line in {path}")
                    declared = int(fields[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise Failure(f"unparsed component in {path}: {line.strip()}")
                listed += 1
                gates += fields[2] == GATE_CELL
    if declared is None or not ended or listed != declared:
        raise Failure(f"components section of {path} unreadable ({listed} listed, {declared} declared)")
    return gates, path


# Power breakdown report

def table(lines, title, path):
    """Rows of one table of the breakdown report, by first column"""
    if title not in lines:
        raise Failure(f"no table '{title}' in {path}")
    at = lines.index(title) + 2
    if at + 1 >= len(lines) or not set(lines[at + 1].replace(" ", "")) <= {"-"}:
        raise Failure(f"unparsed table '{title}' in {path}")
    header = re.split(r"\s{2,}", lines[at].strip())
    rows = {}
    for line in lines[at + 2:]:
        if not line.strip() or line.startswith("Partition copies from "):
            break
        fields = re.split(r"\s{2,}", line.strip())
        try:
            if len(fields) != len(header):
                raise ValueError
            numbers = [float(field) for field in fields[1:]]
        except ValueError:
            raise Failure(f"unparsed line in table '{title}' of {path}: {line.strip()}")
        rows[fields[0]] = dict(zip(header[1:], numbers))
    if not rows:
        raise Failure(f"empty table '{title}' in {path}")
    return rows


class Breakdown:
    def __init__(self, folder, module, report, copies):
        self.path = need_file(os.path.join(folder, "breakdown.txt"), "power breakdown")
        lines = read_text(self.path, "power breakdown").splitlines()
        head = re.match(r"Power breakdown of (\w+), typical corner, from ", lines[0] if lines else "")
        if not head:
            raise Failure(f"unparsed head line in {self.path}")
        if head.group(1) != module:
            raise Failure(f"{self.path} is a breakdown of {head.group(1)}, not {module}")
        self.run = next((line[len("Run: "):] for line in lines if line.startswith("Run: ")), None)
        if not self.run:
            raise Failure(f"no Run line in {self.path}")

        groups = table(lines, "Power by group", self.path)
        wanted = GROUPS + ["total"] + ([COPIES] if copies else [])
        missing = [group for group in wanted if group not in groups]
        if missing or (not copies and COPIES in groups):
            raise Failure(f"groups in {self.path} are not {', '.join(wanted)}")
        self.groups = {name: groups[name]["mW"] for name in wanted}
        self.units = {name: row["total"] for name, row in table(lines, "Power by unit (mW)", self.path).items()
                      if name != COPIES}

        # The breakdown must come from the same sign-off figures as the report in the build folder
        total = [re.match(r"Total ([\d.]+) mW, sign-off power_mw ([\d.]+) mW, ", line) for line in lines]
        total = [match for match in total if match]
        verdict = [line.split()[0] for line in lines if re.match(r"(PASS|EXPLAINED|FAIL)  power-breakdown: ", line)]
        if len(total) != 1 or len(verdict) != 1:
            raise Failure(f"no Total line or verdict line in {self.path}")
        if verdict[0] == "FAIL":
            raise Failure(f"{self.path} ends in FAIL")
        signoff_mw = float(total[0].group(2))
        if abs(signoff_mw - report.figure("power_mw")) > 0.0006:
            raise Failure(f"{self.path} was made against a sign-off power_mw of {signoff_mw:.3f} mW, "
                          f"{report.path} gives {report.figure('power_mw'):.3f} mW")

        if copies:
            line = [re.match(r"Partition copies from the sign-off configuration: (\d+) x ([\d.]+) mW \((\w+)\)$", line)
                    for line in lines]
            line = [match for match in line if match]
            if len(line) != 1 or line[0].group(3) != PARTITION_MODULE:
                raise Failure(f"no line of {PARTITION_MODULE} copies in {self.path}")
            self.copies = int(line[0].group(1))
            self.copy_mw = float(line[0].group(2))


# One release run

def run(build, partition, top, log_path, check_dir, partition_power, top_power):
    reports = {"partition": Report(build, partition), "top": Report(build, top)}
    values = {"reports": reports}
    for level, report in reports.items():
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "setup_slack_ns",
                     "hold_slack_ns", "placed_cells", "registers", "cell_area_um2", "utilisation_pct",
                     "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent"):
            values[(level, name)] = report.figure(name)
        values[(level, "verdict")] = report.verdict()
        values[(level, "survivors")] = report.survivors()
    values.update(checks_log(log_path, check_dir, {PARTITION_MODULE: partition, TOP_MODULE: top}))
    values["log"] = log_path
    values["taps"] = os.path.join(check_dir, "supply", "taps.csv")

    values[("partition", "gates")], values["partition_def"] = clock_gates(build, partition)
    values[("top", "gates")], values["top_def"] = clock_gates(build, top)

    values["partition_breakdown"] = Breakdown(partition_power, PARTITION_MODULE, reports["partition"], copies=False)
    values["top_breakdown"] = Breakdown(top_power, TOP_MODULE, reports["top"], copies=True)

    # The top's own cells are its internal, switching and leakage power; the rest is the partition copies
    breakdown = values["top_breakdown"]
    own = sum(values[("top", name)] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    copies_mw = values[("top", "power_mw")] - own
    if abs(copies_mw - breakdown.copies * breakdown.copy_mw) > 0.01:
        raise Failure(f"{reports['top'].path} counts {copies_mw:.3f} mW beyond the top's own cells, "
                      f"{breakdown.path} {breakdown.copies} x {breakdown.copy_mw:g} mW")
    values["top_own_mw"] = own
    values["bank_sum_mw"] = breakdown.copies * values[("partition", "power_mw")] + own
    return values


def power_change(before, after):
    text = f"{after - before:+.3f} mW"
    return text + (f" ({100 * (after - before) / before:+.1f}%)" if before > 0 else "")


def survivor_text(found):
    if not found["all"] and not found["control"]:
        return "none"
    parts = []
    if found["all"]:
        parts.append(f"all {len(found['all'])}: {', '.join(found['all'])}")
    if found["control"]:
        parts.append(f"control {len(found['control'])}: {', '.join(found['control'])}")
    return "; ".join(parts)


def survivor_change(before, after):
    old = {(kind, place) for kind in before for place in before[kind]}
    new = {(kind, place) for kind in after for place in after[kind]}

    def names(places):
        return ", ".join(f"{place}{' (control)' if kind == 'control' else ''}" for kind, place in sorted(places)) or "none"

    if old == new:
        return "the same places"
    return f"new {names(new - old)}; gone {names(old - new)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before_build")
    parser.add_argument("before_partition")
    parser.add_argument("before_top")
    parser.add_argument("after_build")
    parser.add_argument("after_partition")
    parser.add_argument("after_top")
    for side, check in (("before", "checks_eco2"), ("after", "checks_lp")):
        parser.add_argument(f"--{side}-checks-log", help=f"own checks' log (default {side.upper()}_BUILD/release/checks.log)")
        parser.add_argument(f"--{side}-check-dir", help=f"own checks' folder (default {side.upper()}_BUILD/{check})")
        parser.add_argument(f"--{side}-partition-power", help=f"partition's breakdown folder (default {side.upper()}_BUILD/power/PARTITION)")
        parser.add_argument(f"--{side}-top-power", help=f"top's breakdown folder (default {side.upper()}_BUILD/power/TOP)")
    arguments = parser.parse_args()

    sides = {}
    try:
        for side, check in (("before", "checks_eco2"), ("after", "checks_lp")):
            build = getattr(arguments, f"{side}_build")
            partition = getattr(arguments, f"{side}_partition")
            top = getattr(arguments, f"{side}_top")
            if not os.path.isdir(build):
                raise Failure(f"no build folder {build}")
            sides[side] = run(build, partition, top,
                              getattr(arguments, f"{side}_checks_log") or os.path.join(build, "release", "checks.log"),
                              getattr(arguments, f"{side}_check_dir") or os.path.join(build, check),
                              getattr(arguments, f"{side}_partition_power") or os.path.join(build, "power", partition),
                              getattr(arguments, f"{side}_top_power") or os.path.join(build, "power", top))
    except (Failure, OSError) as error:
        print(f"FAIL  before-after-lp: {error}")
        return 1
    before, after = sides["before"], sides["after"]
    rows = []

    def pair(label, b, a, unit, digits, sign=""):
        rows.append((label, f"{b:{sign}.{digits}f}{unit}", f"{a:{sign}.{digits}f}{unit}", f"{a - b:+.{digits}f}{unit}"))

    def power(label, b, a):
        rows.append((label, f"{b:.3f} mW", f"{a:.3f} mW", power_change(b, a)))

    def level_pair(label, key, unit, digits, scale=1.0):
        for level in ("partition", "top"):
            pair(f"{label}, {level}", scale * before[(level, key)], scale * after[(level, key)], unit, digits)

    def verdict(value):
        return "" if value == "PASS" else " (FAIL)"

    # Power
    power("Workload power, typical corner, partition", before[("partition", "power_mw")], after[("partition", "power_mw")])
    power("Workload power, typical corner, top's own cells", before["top_own_mw"], after["top_own_mw"])
    b_top, a_top = before["top_breakdown"], after["top_breakdown"]
    rows.append(("Workload power, typical corner, bank (top's sign-off, partition copies at the configured figure)",
                 f"{before[('top', 'power_mw')]:.3f} mW ({b_top.copies} x {b_top.copy_mw:g} mW)",
                 f"{after[('top', 'power_mw')]:.3f} mW ({a_top.copies} x {a_top.copy_mw:g} mW)",
                 power_change(before[("top", "power_mw")], after[("top", "power_mw")])))
    rows.append((f"Workload power, typical corner, bank ({b_top.copies} x partition + top's own cells)",
                 f"{before['bank_sum_mw']:.3f} mW", f"{after['bank_sum_mw']:.3f} mW",
                 power_change(before["bank_sum_mw"], after["bank_sum_mw"])))
    for level, name in (("partition", "Partition"), ("top", "Top's own cells")):
        b_groups, a_groups = before[f"{level}_breakdown"].groups, after[f"{level}_breakdown"].groups
        for group in GROUPS:
            power(f"{name}, power by group, {group}", b_groups[group], a_groups[group])
        b_total = b_groups["total"] - b_groups.get(COPIES, 0.0)
        a_total = a_groups["total"] - a_groups.get(COPIES, 0.0)
        power(f"{name}, power by group, total of the breakdown", b_total, a_total)
    for level, name in (("partition", "Partition"), ("top", "Top")):
        b_units, a_units = before[f"{level}_breakdown"].units, after[f"{level}_breakdown"].units
        for unit in list(b_units) + [unit for unit in a_units if unit not in b_units]:
            label = f"{name}, power by unit, {unit}"
            if unit in b_units and unit in a_units:
                power(label, b_units[unit], a_units[unit])
            else:
                rows.append((label, f"{b_units[unit]:.3f} mW" if unit in b_units else "no such unit in the breakdown",
                             f"{a_units[unit]:.3f} mW" if unit in a_units else "no such unit in the breakdown",
                             "not compared"))
    level_pair("Leakage power, typical corner", "leakage_power_mw", " uW", 2, scale=1000)

    # Timing
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        level_pair(f"{check.capitalize()} slack, worst of modes and corners", f"{check}_slack_ns", " ns", 3)
        (b, b_mode, b_verdict), (a, a_mode, a_verdict) = before[f"flat_{check}"], after[f"flat_{check}"]
        rows.append((f"{check.capitalize()} slack, flat, {corner} corner, worst of func and shift",
                     f"{b:+.3f} ns ({b_mode}){verdict(b_verdict)}", f"{a:+.3f} ns ({a_mode}){verdict(a_verdict)}",
                     f"{a - b:+.3f} ns"))
    for label, key in (("Clock insertion delay, slow corner", "insertion"),
                       ("Clock skew, slow corner", "skew"),
                       ("Latest top sink after the partitions' mean arrival, slow corner", "top_sinks")):
        (b, b_verdict), (a, a_verdict) = before[key], after[key]
        rows.append((label, f"{b:.3f} ns{verdict(b_verdict)}", f"{a:.3f} ns{verdict(a_verdict)}", f"{a - b:+.3f} ns"))

    # Supply
    for rail in ("VDD", "VSS"):
        (b, b_verdict), (a, a_verdict) = before[f"ir_{rail}"], after[f"ir_{rail}"]
        rows.append((f"IR drop at 1.25 times peak, both levels added, {rail}", f"{b:.3f}%{verdict(b_verdict)}",
                     f"{a:.3f}%{verdict(a_verdict)}", f"{a - b:+.3f}%"))
    (b, b_where, b_verdict), (a, a_where, a_verdict) = before["em"], after["em"]
    rows.append(("Supply EM at 1.25 times peak, worst wire or via", f"{b:.1f}% ({b_where}){verdict(b_verdict)}",
                 f"{a:.1f}% ({a_where}){verdict(a_verdict)}", f"{a - b:+.1f}%"))
    b_tap, a_tap = before["tap"], after["tap"]
    rows.append(("Largest tap current at 1.25 times peak", f"{b_tap[4]:.2f} mA ({b_tap[0]} {b_tap[1]})",
                 f"{a_tap[4]:.2f} mA ({a_tap[0]} {a_tap[1]})", f"{a_tap[4] - b_tap[4]:+.2f} mA"))

    # Size
    level_pair("Placed cells", "placed_cells", "", 0)
    level_pair("Registers", "registers", "", 0)
    level_pair(f"Clock gates ({GATE_CELL})", "gates", "", 0)
    level_pair("Cell area", "cell_area_um2", " um2", 0)
    level_pair("Utilization of the core (sign-off placement)", "utilisation_pct", "%", 2)
    for level, name in ((PARTITION_MODULE, "partition"), (TOP_MODULE, "top")):
        for stage, when in (("start", "at the start"), ("layout", "in the layout")):
            (b, b_area, b_verdict), (a, a_area, a_verdict) = (before[f"utilization_{level}_{stage}"],
                                                              after[f"utilization_{level}_{stage}"])
            rows.append((f"Utilization, own check, {name} {when}", f"{b:.3f} of {b_area}{verdict(b_verdict)}",
                         f"{a:.3f} of {a_area}{verdict(a_verdict)}", f"{a - b:+.3f}"))

    # Verification
    level_pair("Line coverage", "lines_percent", "%", 2)
    level_pair("Branch coverage", "branches_percent", "%", 2)
    level_pair("Mutants caught, all", "mutants_percent", "%", 1)
    level_pair("Mutants caught, control logic", "control_mutants_percent", "%", 1)
    for level in ("partition", "top"):
        b, a = before[(level, "survivors")], after[(level, "survivors")]
        rows.append((f"Surviving mutants, {level}", survivor_text(b), survivor_text(a), survivor_change(b, a)))
    for level in ("partition", "top"):
        b, a = before[(level, "verdict")], after[(level, "verdict")]
        rows.append((f"Sign-off verdict, {level}", b, a, "the same" if a == b else
                     "the same verdict" if a.split(",")[0] == b.split(",")[0] else "changed"))

    print(f"| Figure | Release 1.3 ({os.path.normpath(arguments.before_build)}) "
          f"| Release 1.4 ({os.path.normpath(arguments.after_build)}) | Change |")
    print("|---|---|---|---|")
    for cells in rows:
        print("| " + " | ".join(cells) + " |")

    print()
    for side, name in (("before", "Release 1.3"), ("after", "Release 1.4")):
        values = sides[side]
        print(f"{name} read from:")
        for level in ("partition", "top"):
            print(f"- sign-off report {values['reports'][level].path}")
        for level in ("partition", "top"):
            breakdown = values[f"{level}_breakdown"]
            print(f"- breakdown {breakdown.path} (run: {breakdown.run})")
        print(f"- own checks' log {values['log']}")
        print(f"- tap table {values['taps']}")
        print(f"- layouts {values['partition_def']}, {values['top_def']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
