#!/usr/bin/env python3
"""Before-and-after table of release 2.0 (the 150 MHz levels) against release 1.5, from two release runs"""

import argparse
import hashlib
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))

spec = importlib.util.spec_from_file_location("eco3_before_after", os.path.join(HERE, "..", "eco3", "before_after.py"))
eco3 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco3)
lp = eco3.lp
Failure = lp.Failure

SLOW = "slow_1p08V_125C"
COPIES = 4
AT125_PERIOD = 8.0
CLASS_WINDOW = "10.0"
SIDES = {
    "before": {"name": "Release 1.5", "partition": "olc_partition_lp", "top": "fantail_olc_eco3", "checks": "checks_eco3",
               "databases": {"partition": "19_final.odb", "top": "03_change.odb"}},
    "after": {"name": "Release 2.0", "partition": "olc_partition_f150", "top": "fantail_olc_f150", "checks": "checks_f150",
              "databases": {"partition": "19_final.odb", "top": "18_spare_insert.odb"}},
}
# Release 1.5's path classes are timed at 8 ns with these constraints (make f150-classes-1.5)
BEFORE_CLASS_SDC = {"partition": "constraints/olc_partition_func.sdc", "top": "constraints/fantail_olc_func.sdc"}

POWER_PERIOD = re.compile(r"runs smp_clk at ([\d.]+) ns, and the mode func signs it off at ([\d.]+) ns$")
SDC_PERIOD = re.compile(r"^create_clock -name smp_clk -period ([\d.]+) ", re.M)
CLASS_SECTION = re.compile(r"^(Setup|Hold) at the (slow|fast) corner, endpoints within ([\d.]+) ns of failing$")
CLASS_ROW = re.compile(r"^(\w+) +(-|-?[\d.]+) +(\d+) +(\d+)(?:  (\S+) -> (\S+))?$")
SRAM_TITLE = "SRAM reads, worst path from each macro"
SRAM_ROW = re.compile(r"^(\S+) +(-|-?[\d.]+) +(-|-?[\d.]+)  (\S+)$")
LATENCY_COPY = re.compile(r"^  (\S+), ID (\w+), smp_clk ([\d.]+) ns, apb_pclk ([\d.]+) ns$")
LATENCY_COLUMN = re.compile(r"^Revision (\d+), ([\d.]+) ns$")
COUNT = re.compile(r"^\d[\d,]*$")
# Rows that the latency table must hold; it may hold more
LATENCY_ROWS = ["Boundary to first word, every channel", "Boundary to the collector's first read",
                "Dump queue, pair read to dump_tvalid", "Epoch on the stream, every channel",
                "APB, top register read (ID)", "APB, top register write (EPOCH_LEN)",
                "APB, partition register write (CARR_PHASE)", "APB, bias memory read (BIAS_STATE)"]
LATENCY_ROWS += [f"APB, read of u_part{number} (INFO)" for number in range(COPIES)]
LATENCY_ROWS += ["Bank memory BIST, start to done", "Top BIST controller busy", "Partition BIST controllers busy"]
LATENCY_ROWS += [f"Drain at {share}% dump_tready, {figure}" for share in (80, 95)
                 for figure in ("ready cycles and handshakes", "ready with over 16 words queued",
                                "of those with dump_tvalid low", "epochs on the stream", "most words queued")]


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def newer(path, than, what):
    if os.path.getmtime(path) < os.path.getmtime(than):
        raise Failure(f"{path} ({eco3.time_of(path)}) is older than {than} ({eco3.time_of(than)}), "
                      f"so it is not of that {what}")


# Sign-off reports

def report(path, level, build):
    config, config_path = eco3.configuration(level)
    return eco3.Report(path, level, build, config, config_path), config, config_path


def power_period(signoff):
    """Period at which the power check ran the workload, which must be the one the mode signs off"""
    items = [item for item in signoff.check("power")["items"] if item.get("name") == "period/smp_clk"]
    if len(items) != 1:
        raise Failure(f"{len(items)} power items period/smp_clk in {signoff.path}, 1 expected")
    match = POWER_PERIOD.search(items[0].get("text", ""))
    if not match or items[0].get("status") != "pass":
        raise Failure(f"unparsed or failing power item period/smp_clk in {signoff.path}")
    workload, mode = float(match.group(1)), float(match.group(2))
    if abs(workload - mode) > 1e-3:
        raise Failure(f"{signoff.path} runs the workload at {workload} ns and signs it off at {mode} ns")
    return mode


def top_own(signoff, config, config_path):
    """Top's own cells: its power less the partition copies, which count at the configuration's macro_mw"""
    macro_mw = config.get("power", {}).get("macro_mw", {}).get(lp.PARTITION_MODULE)
    if isinstance(macro_mw, bool) or not isinstance(macro_mw, (int, float)):
        raise Failure(f"no [power] macro_mw.{lp.PARTITION_MODULE} in {config_path}")
    own = sum(signoff.figure(name) for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    copies = signoff.figure("power_mw") - own
    if abs(copies - COPIES * macro_mw) > 0.01:
        raise Failure(f"{signoff.path} counts {copies:.3f} mW beyond the top's own cells, "
                      f"not {COPIES} x {macro_mw} mW of {os.path.relpath(config_path, REPOSITORY)}")
    return own, float(macro_mw)


# Path classes

def classes_table(path, window):
    """Worst slack of each class by check, and each SRAM's read, from a path classes table"""
    lines = lp.read_text(path, "path classes table").splitlines()
    checks, srams, at = {}, None, 0
    while at < len(lines):
        line = lines[at]
        section = CLASS_SECTION.match(line)
        if section:
            check = section.group(1).lower()
            if check in checks or section.group(3) != window:
                raise Failure(f"{path} has a second {check} section or a window other than {window} ns")
            if at + 1 >= len(lines) or not lines[at + 1].startswith("class "):
                raise Failure(f"unparsed {check} section in {path}")
            rows, at = {}, at + 2
            while at < len(lines) and lines[at].strip():
                row = CLASS_ROW.match(lines[at])
                if not row or row.group(1) in rows or (row.group(2) == "-") != (row.group(4) == "0") \
                        or (row.group(2) == "-") != (row.group(5) is None):
                    raise Failure(f"unparsed line {at + 1} in {path}")
                slack = None if row.group(2) == "-" else float(row.group(2))
                rows[row.group(1)] = (slack, int(row.group(3)), int(row.group(4)))
                at += 1
            checks[check] = rows
        elif line == SRAM_TITLE:
            if srams is not None or at + 1 >= len(lines) or not lines[at + 1].startswith("macro "):
                raise Failure(f"unparsed SRAM section in {path}")
            srams, at = {}, at + 2
            while at < len(lines) and lines[at].strip():
                row = SRAM_ROW.match(lines[at])
                if not row or row.group(1) in srams or "-" in row.group(2, 3):
                    raise Failure(f"unparsed line {at + 1} in {path}")
                srams[row.group(1)] = (float(row.group(2)), float(row.group(3)))
                at += 1
        elif line.strip():
            raise Failure(f"unparsed line {at + 1} in {path}")
        at += 1
    if set(checks) != {"setup", "hold"} or not srams:
        raise Failure(f"{path} lacks its setup, hold or SRAM section")
    if set(checks["setup"]) != set(checks["hold"]) or not checks["setup"]:
        raise Failure(f"{path} has other classes for setup than for hold")
    return {"setup": checks["setup"], "hold": checks["hold"], "srams": srams, "path": path}


def source_record(path):
    record = {}
    for number, line in enumerate(lp.read_text(path, "record of the path classes' run").splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in ("level", "database", "constraints", "window", "run") or key in record or not value:
            raise Failure(f"unparsed line {number} in {path}")
        record[key] = value
    if len(record) != 5:
        raise Failure(f"{path} lacks {', '.join(sorted({'level', 'database', 'constraints', 'window', 'run'} - set(record)))}")
    return record


def before_classes(folder, level, database, sdc, period):
    """Release 1.5's classes, which must be of that run's database, at the 125 MHz constraints of this checkout"""
    record_path = os.path.join(folder, level, "source.txt")
    record = source_record(record_path)
    named, named_digest = (record["database"].rsplit(" ", 1) + [""])[:2]
    if record["level"] != level or os.path.realpath(named) != os.path.realpath(database):
        raise Failure(f"{record_path} is of {record['level']} {named}, not {level} {database}")
    if named_digest != digest(database):
        raise Failure(f"{record_path} was made on another {database}")
    named_sdc, sdc_digest = (record["constraints"].rsplit(" ", 1) + [""])[:2]
    if named_sdc != sdc or sdc_digest != digest(lp.need_file(sdc, "constraints")):
        raise Failure(f"{record_path} was made with {named_sdc}, not with {sdc} as it stands")
    periods = SDC_PERIOD.findall(lp.read_text(sdc, "constraints"))
    if len(periods) != 1 or abs(float(periods[0]) - period) > 1e-3:
        raise Failure(f"{sdc} does not give smp_clk the release's period of {period} ns")
    table = classes_table(os.path.join(folder, level, "reports", "final_classes.txt"), record["window"])
    table["run"] = record["run"]
    return table


# Latencies of both revisions

def latency_table(path):
    lines = lp.read_text(path, "latency table").splitlines()
    if not lines or not lines[0].startswith("make f150-latency, run "):
        raise Failure(f"{path} does not begin with the run of make f150-latency")
    copies = [LATENCY_COPY.match(line) for line in lines]
    copies = [match for match in copies if match]
    heads = [number for number, line in enumerate(lines) if line.startswith("Figure (cycles)")]
    if len(copies) != 2 or len(heads) != 1 or heads[0] + 1 >= len(lines):
        raise Failure(f"unparsed copies or table head in {path}")

    # Columns from the dashes under the head
    head, rule = lines[heads[0]], lines[heads[0] + 1]
    spans = [match.span() for match in re.finditer(r"-+", rule)]
    if len(spans) != 3 or rule.replace("-", "").strip():
        raise Failure(f"unparsed table rule in {path}")

    def cells(line):
        return [line[start:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                for index, (start, _) in enumerate(spans)]

    columns = [LATENCY_COLUMN.match(cell) for cell in cells(head)[1:]]
    if not all(columns) or [column.group(1) for column in columns] != ["4", "5"]:
        raise Failure(f"{path} has no columns of revision 4 and revision 5")
    periods = [float(column.group(2)) for column in columns]
    if any(abs(float(copy.group(3)) - period) > 1e-3 for copy, period in zip(copies, periods)):
        raise Failure(f"the copies in {path} run at other periods than its columns name")
    rows = []
    for number in range(heads[0] + 2, len(lines)):
        if not lines[number].strip():
            break
        fields = cells(lines[number])
        if len(fields) != 3 or not all(fields):
            raise Failure(f"unparsed line {number + 1} in {path}")
        rows.append(fields)
    labels = [row[0] for row in rows]
    missing = [label for label in LATENCY_ROWS if labels.count(label) != 1]
    if missing:
        raise Failure(f"{path} lacks the rows {'; '.join(missing)}")
    return {"rows": rows, "run": lines[0], "path": path, "periods": dict(zip(("before", "after"), periods))}


# One release run

def run(side, build, arguments, failures):
    levels = SIDES[side]
    values = {"build": build}

    def attempt(what, function):
        try:
            return function()
        except (Failure, OSError) as error:
            failures.append(f"{levels['name']}, {what}: {error}")
            return None

    if not os.path.isdir(build):
        failures.append(f"{levels['name']}: no build folder {build}")
        return None

    # Whole sign-offs of both levels
    figures = ("setup_slack_ns", "hold_slack_ns", "placed_cells", "registers", "cell_area_um2", "utilisation_pct",
               "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent", "power_mw",
               "clock_skew_ns", "period_smp_clk_ns")
    top_figures = (f"clock_arrival_apb_pclk_func_{SLOW}_ns", "all_levels_cells")
    for level in ("partition", "top"):
        def whole(level=level):
            name = levels[level]
            signoff, config, config_path = report(os.path.join(build, "signoff", name, "report.json"), name, build)
            found = {"report": signoff, "verdict": signoff.verdict(), "survivors": signoff.survivors()}
            for figure in figures + (top_figures if level == "top" else ()):
                found[figure] = signoff.figure(figure)
            if abs(power_period(signoff) - found["period_smp_clk_ns"]) > 1e-3:
                raise Failure(f"{signoff.path} measures power at another period than it signs off")
            if level == "top":
                found["apb_port_skew"] = signoff.port_skew("apb_pclk")
                found["own_mw"], found["macro_mw"] = top_own(signoff, config, config_path)
            return found
        values[level] = attempt(f"{levels[level]} sign-off", whole)

    # Own checks' log and tap table, and the layouts that they checked
    def checks():
        log = arguments[f"{side}_checks_log"] or os.path.join(build, "release", "checks.log")
        check_dir = arguments[f"{side}_check_dir"] or os.path.join(build, levels["checks"])
        found = lp.checks_log(log, check_dir, {lp.PARTITION_MODULE: levels["partition"], lp.TOP_MODULE: levels["top"]})
        text = lp.read_text(log, "checks log")
        found["layouts"] = {}
        for level, module in (("partition", lp.PARTITION_MODULE), ("top", lp.TOP_MODULE)):
            named = [path for name, path in lp.LAYOUT.findall(text) if name == module][0]
            layout = lp.need_file(eco3.in_build(build, named), "layout of the checks")
            newer(log, layout, "layout")
            found["layouts"][level] = layout
        found["log"], found["taps"] = log, os.path.join(check_dir, "supply", "taps.csv")
        return found
    values["checks"] = attempt("own checks", checks)

    # Path classes on the final databases, which the own checks must have read too
    period = values["partition"]["period_smp_clk_ns"] if values["partition"] else None
    for level in ("partition", "top"):
        def classes(level=level):
            database = lp.need_file(os.path.join(build, levels[level], levels["databases"][level]), "final database")
            if values["checks"] and os.path.realpath(values["checks"]["layouts"][level]) != os.path.realpath(database):
                raise Failure(f"the own checks read {values['checks']['layouts'][level]}, not the final database {database}")
            if side == "before":
                if period is None:
                    raise Failure("no period from the partition's sign-off")
                folder = arguments["before_classes"] or "build/f150/classes_1.5"
                return before_classes(folder, levels[level], database, BEFORE_CLASS_SDC[level], period)
            folder = arguments["after_classes"] or build
            table = classes_table(os.path.join(folder, levels[level], "reports", "final_classes.txt"), CLASS_WINDOW)
            newer(table["path"], database, "database")
            table["run"] = f"make final_classes LEVEL={levels[level]}"
            return table
        values[f"classes_{level}"] = attempt(f"{levels[level]} path classes", classes)

    # Power check of the 150 MHz layouts at 125 MHz, the top's partition copies taken out
    if side == "after":
        folder = arguments["after_at125"] or os.path.join(build, "signoff-at125")

        def at125():
            found = {}
            for level in ("partition", "top"):
                name = levels[level]
                signoff, config, config_path = report(os.path.join(folder, name, "report.json"), name, build)
                if abs(power_period(signoff) - AT125_PERIOD) > 1e-3:
                    raise Failure(f"{signoff.path} is not a power run at {AT125_PERIOD} ns")
                found[level] = {"report": signoff, "power_mw": signoff.figure("power_mw")}
                if level == "top":
                    found[level]["own_mw"], found[level]["macro_mw"] = top_own(signoff, config, config_path)
            return found
        values["at125"] = attempt("power at 125 MHz", at125)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before_build", help="build folder of a make signoff-1.5 run")
    parser.add_argument("after_build", help="build folder of a make signoff run (release 2.0)")
    for side in ("before", "after"):
        build = f"{side.upper()}_BUILD"
        parser.add_argument(f"--{side}-checks-log", help=f"own checks' log (default {build}/release/checks.log)")
        parser.add_argument(f"--{side}-check-dir", help=f"own checks' folder (default {build}/{SIDES[side]['checks']})")
    parser.add_argument("--before-classes", help="folder of make f150-classes-1.5 (default build/f150/classes_1.5)")
    parser.add_argument("--after-classes", help="build folder of the 150 MHz levels' path classes (default AFTER_BUILD)")
    parser.add_argument("--after-at125", help="folder of make f150-power-125 (default AFTER_BUILD/signoff-at125)")
    parser.add_argument("--latency", help="table of make f150-latency (default AFTER_BUILD/f150/latency/latency.txt)")
    arguments = parser.parse_args()
    options = vars(arguments)

    failures = []
    sides = {side: run(side, options[f"{side}_build"], options, failures) for side in ("before", "after")}
    latency = None
    try:
        latency = latency_table(arguments.latency or os.path.join(arguments.after_build, "f150", "latency", "latency.txt"))
    except (Failure, OSError) as error:
        failures.append(f"latencies: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL  before-after-f150: {failure}")
        return 1
    before, after = sides["before"], sides["after"]
    rows = []

    def verdict(value):
        return "" if value.upper() == "PASS" else " (FAIL)"

    def level_pair(label, key, unit, digits, sign=""):
        for level in ("partition", "top"):
            b, a = before[level][key], after[level][key]
            rows.append((f"{label}, {level}", f"{b:{sign},.{digits}f}{unit}", f"{a:{sign},.{digits}f}{unit}",
                         f"{a - b:+,.{digits}f}{unit}"))

    def logged(label, key, unit, digits, sign=""):
        (b, *b_rest), (a, *a_rest) = before["checks"][key], after["checks"][key]
        b_text = f"{b:{sign}.{digits}f}{unit}" + (f" ({b_rest[0]})" if len(b_rest) == 2 else "")
        a_text = f"{a:{sign}.{digits}f}{unit}" + (f" ({a_rest[0]})" if len(a_rest) == 2 else "")
        rows.append((label, b_text + verdict(b_rest[-1]), a_text + verdict(a_rest[-1]), f"{a - b:+.{digits}f}{unit}"))

    # Timing
    b_period, a_period = before["partition"]["period_smp_clk_ns"], after["partition"]["period_smp_clk_ns"]
    for name, side in (("before", before), ("after", after)):
        if abs(side["top"]["period_smp_clk_ns"] - side["partition"]["period_smp_clk_ns"]) > 1e-3:
            print(f"FAIL  before-after-f150: the partition and top of {side['build']} sign off at other periods")
            return 1
        if abs(latency["periods"][name] - side["partition"]["period_smp_clk_ns"]) > 1e-3:
            print(f"FAIL  before-after-f150: {latency['path']} runs {SIDES[name]['name']}'s revision at "
                  f"{latency['periods'][name]} ns, its sign-off at {side['partition']['period_smp_clk_ns']} ns")
            return 1
    rows.append(("smp_clk period, functional mode (sign-off period_smp_clk_ns)", f"{b_period:.3f} ns",
                 f"{a_period:.3f} ns", f"{a_period - b_period:+.3f} ns"))
    level_pair("Setup slack, worst of modes and corners (sign-off setup_slack_ns)", "setup_slack_ns", " ns", 3, "+")
    logged("Setup slack, flat, slow corner, worst of func and shift (flat-timing check)", "flat_setup", " ns", 3, "+")
    level_pair("Hold slack, worst of modes and corners (sign-off hold_slack_ns)", "hold_slack_ns", " ns", 3, "+")
    logged("Hold slack, flat, fast corner, worst of func and shift (flat-timing check)", "flat_hold", " ns", 3, "+")

    # Path classes, leaving out a class with no endpoint in either release
    def class_text(found):
        slack, failing, within = found
        if slack is None:
            return "no endpoint"
        return f"{slack:+.3f} ns ({within:,} endpoints, {failing} failing)"

    empty = []
    for level in ("partition", "top"):
        b_table, a_table = before[f"classes_{level}"], after[f"classes_{level}"]
        if set(b_table["setup"]) != set(a_table["setup"]) or set(b_table["srams"]) != set(a_table["srams"]):
            print(f"FAIL  before-after-f150: {b_table['path']} and {a_table['path']} have other classes or SRAMs")
            return 1
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            for name in b_table[check]:
                b, a = b_table[check][name], a_table[check][name]
                if b[0] is None and a[0] is None:
                    empty.append(f"{name} ({level} {check})")
                    continue
                change = f"{a[0] - b[0]:+.3f} ns" if b[0] is not None and a[0] is not None else "not compared"
                rows.append((f"Path class {name}, {level}, worst {check} slack, {corner} corner (final_classes.txt)",
                             class_text(b), class_text(a), change))
        for macro in sorted(b_table["srams"]):
            for index, (check, corner) in enumerate((("setup", "slow"), ("hold", "fast"))):
                b, a = b_table["srams"][macro][index], a_table["srams"][macro][index]
                rows.append((f"SRAM read {macro}, {level}, worst {check} slack, {corner} corner (final_classes.txt)",
                             f"{b:+.3f} ns", f"{a:+.3f} ns", f"{a - b:+.3f} ns"))

    # Clocks
    logged("smp_clk insertion delay, slow corner, latest sink over both levels (clock-tree check)", "insertion", " ns", 3)
    logged("smp_clk skew, slow corner, with common-path credit (clock-tree check)", "skew", " ns", 3)
    logged("smp_clk latest top sink after the partitions' mean arrival, slow corner (clock-tree check)",
           "top_sinks", " ns", 3)
    key = f"clock_arrival_apb_pclk_func_{SLOW}_ns"
    b, a = before["top"][key], after["top"][key]
    rows.append((f"apb_pclk insertion delay, mean arrival at the top's registers, func, slow corner (sign-off {key})",
                 f"{b:.4f} ns", f"{a:.4f} ns", f"{a - b:+.4f} ns"))
    (b, b_status), (a, a_status) = before["top"]["apb_port_skew"], after["top"]["apb_port_skew"]
    rows.append((f"apb_pclk skew, a port register's largest distance from that mean, func, slow corner "
                 f"(sign-off item port_skew/func/{SLOW}/apb_pclk)",
                 f"{b:.4f} ns{verdict(b_status)}", f"{a:.4f} ns{verdict(a_status)}", f"{a - b:+.4f} ns"))
    level_pair("Largest spread of one clock's arrivals at the level's registers, worst of clocks, modes and corners, "
               "no common-path credit (sign-off clock_skew_ns)", "clock_skew_ns", " ns", 3)

    # Power at each grade's clock, then release 2.0's layouts at 125 MHz
    def bank(side):
        return COPIES * side["partition"]["power_mw"] + side["top"]["own_mw"]

    def mhz(period):
        return f"{1000.0 / period:.0f} MHz"

    def power(label, b, a, b_note="", a_note=""):
        rows.append((label, f"{b:.3f} mW{b_note}", f"{a:.3f} mW{a_note}", lp.power_change(b, a)))

    b_grade, a_grade = f" at {mhz(b_period)}", f" at {mhz(a_period)}"
    power("Workload power, typical corner, partition, at the grade's clock (sign-off power_mw)",
          before["partition"]["power_mw"], after["partition"]["power_mw"], b_grade, a_grade)
    power("Workload power, typical corner, top's own cells, at the grade's clock (top's power_mw less the partition copies)",
          before["top"]["own_mw"], after["top"]["own_mw"], b_grade, a_grade)
    power(f"Workload power, typical corner, bank, at the grade's clock (top's sign-off power_mw, partition copies "
          f"at the configured macro_mw)", before["top"]["power_mw"], after["top"]["power_mw"],
          f"{b_grade} ({COPIES} x {before['top']['macro_mw']:g} mW)",
          f"{a_grade} ({COPIES} x {after['top']['macro_mw']:g} mW)")
    power(f"Workload power, typical corner, bank, at the grade's clock ({COPIES} x partition + top's own cells)",
          bank(before), bank(after), b_grade, a_grade)

    at125 = after["at125"]
    corrected = at125["top"]["power_mw"] - COPIES * at125["top"]["macro_mw"] + COPIES * at125["partition"]["power_mw"]
    power("Workload power at 125 MHz, typical corner, partition (release 2.0: make f150-power-125)",
          before["partition"]["power_mw"], at125["partition"]["power_mw"])
    power("Workload power at 125 MHz, typical corner, top's own cells (release 2.0: make f150-power-125)",
          before["top"]["own_mw"], at125["top"]["own_mw"])
    rows.append((f"Workload power at 125 MHz, typical corner, bank (release 2.0: the top's 125 MHz power_mw counts "
                 f"the partition copies at the configured 150 MHz macro_mw, so {COPIES} x that figure is taken off "
                 f"and {COPIES} x the partition's 125 MHz power added)",
                 f"{bank(before):.3f} mW ({COPIES} x partition + top's own cells)",
                 f"{corrected:.3f} mW ({at125['top']['power_mw']:.3f} - {COPIES} x {at125['top']['macro_mw']:g} "
                 f"+ {COPIES} x {at125['partition']['power_mw']:.3f})",
                 lp.power_change(bank(before), corrected)))

    def energy(label, b, a, b_ns, a_ns):
        b_pj, a_pj = b * b_ns, a * a_ns
        change = f"{a_pj - b_pj:+.1f} pJ ({100 * (a_pj - b_pj) / b_pj:+.1f}%)"
        rows.append((label, f"{b_pj:.1f} pJ at {mhz(b_ns)}", f"{a_pj:.1f} pJ at {mhz(a_ns)}", change))

    energy("Energy per smp_clk cycle, partition, at the grade's clock (power x period)",
           before["partition"]["power_mw"], after["partition"]["power_mw"], b_period, a_period)
    energy(f"Energy per smp_clk cycle, bank, at the grade's clock ({COPIES} x partition + top's own cells, x period)",
           bank(before), bank(after), b_period, a_period)
    energy("Energy per smp_clk cycle, bank, at 125 MHz (release 2.0: the corrected bank above, x 8 ns)",
           bank(before), corrected, b_period, AT125_PERIOD)

    # Supply at 1.25 times each grade's peak
    for rail in ("VDD", "VSS"):
        logged(f"IR drop at 1.25 times the grade's peak, both levels added, {rail} (IR check)", f"ir_{rail}", "%", 3)
    logged("EM at 1.25 times the grade's peak, worst wire or via of the supplies and the clock trunk, share of the "
           "DC limit (EM check)", "em", "%", 1)
    b_tap, a_tap = before["checks"]["tap"], after["checks"]["tap"]
    rows.append(("Largest tap current at 1.25 times the grade's peak (tap table)", f"{b_tap[4]:.2f} mA ({b_tap[0]} {b_tap[1]})",
                 f"{a_tap[4]:.2f} mA ({a_tap[0]} {a_tap[1]})", f"{a_tap[4] - b_tap[4]:+.2f} mA"))

    # Size
    level_pair("Placed cells (sign-off placed_cells)", "placed_cells", "", 0)
    b, a = before["top"]["all_levels_cells"], after["top"]["all_levels_cells"]
    rows.append(("Logic cells, top and its partition copies (sign-off all_levels_cells of the top)",
                 f"{b:,.0f}", f"{a:,.0f}", f"{a - b:+,.0f}"))
    level_pair("Registers (sign-off registers)", "registers", "", 0)
    level_pair("Cell area (sign-off cell_area_um2)", "cell_area_um2", " um2", 0)
    level_pair("Utilization of the core, sign-off placement (sign-off utilisation_pct)", "utilisation_pct", "%", 2)
    for level, module in (("partition", lp.PARTITION_MODULE), ("top", lp.TOP_MODULE)):
        (b, b_area, b_verdict), (a, a_area, a_verdict) = (before["checks"][f"utilization_{module}_layout"],
                                                          after["checks"][f"utilization_{module}_layout"])
        rows.append((f"Utilization, {level} in the layout (utilization check)", f"{b:.3f} of {b_area}{verdict(b_verdict)}",
                     f"{a:.3f} of {a_area}{verdict(a_verdict)}", f"{a - b:+.3f}"))

    # Latencies in cycles of each revision's own smp_clk, with their time; the APB figures (apb_pclk cycles)
    # and the drain runs' counts as they are
    for label, b, a in latency["rows"]:
        change = "the same" if a == b else "see the figures"
        if COUNT.match(b) and COUNT.match(a):
            b_count, a_count = int(b.replace(",", "")), int(a.replace(",", ""))
            change = f"{a_count - b_count:+,d}"
            if "dump_tready" not in label and not label.startswith("APB"):
                b = f"{b} ({b_count * b_period:,.1f} ns)"
                a = f"{a} ({a_count * a_period:,.1f} ns)"
                change += f" cycles, {a_count * a_period - b_count * b_period:+,.1f} ns"
        rows.append((f"{label} (latency table of make f150-latency)", b, a, change))

    # Verification
    level_pair("Line coverage (sign-off lines_percent)", "lines_percent", "%", 2)
    level_pair("Branch coverage (sign-off branches_percent)", "branches_percent", "%", 2)
    level_pair("Mutants caught, all (sign-off mutants_percent)", "mutants_percent", "%", 1)
    level_pair("Mutants caught, control logic (sign-off control_mutants_percent)", "control_mutants_percent", "%", 1)
    for level in ("partition", "top"):
        b, a = before[level]["survivors"], after[level]["survivors"]
        rows.append((f"Surviving mutants, {level} (sign-off mutants check)", lp.survivor_text(b), lp.survivor_text(a),
                     "not compared"))
    for level in ("partition", "top"):
        b, a = before[level]["verdict"], after[level]["verdict"]
        rows.append((f"Sign-off verdict, {level}", b, a, "the same" if a == b else
                     "the same verdict" if a.split(",")[0] == b.split(",")[0] else "changed"))

    print(f"| Figure (source) | Release 1.5 ({os.path.normpath(arguments.before_build)}) "
          f"| Release 2.0 ({os.path.normpath(arguments.after_build)}) | Change |")
    print("|---|---|---|---|")
    for cells in rows:
        print("| " + " | ".join(cells) + " |")

    print()
    if empty:
        print(f"Path classes with no endpoint in either release: {', '.join(empty)}.")
        print()
    for side in (before, after):
        name = SIDES["before" if side is before else "after"]["name"]
        print(f"{name} read from:")
        for level in ("partition", "top"):
            signoff = side[level]["report"]
            print(f"- sign-off report {signoff.path} ({eco3.time_of(signoff.path)}), made on {signoff.layout}")
        checks = side["checks"]
        print(f"- own checks' log {checks['log']} ({eco3.time_of(checks['log'])}), of {checks['layouts']['partition']} "
              f"and {checks['layouts']['top']}")
        print(f"- tap table {checks['taps']}")
        for level in ("partition", "top"):
            table = side[f"classes_{level}"]
            print(f"- path classes {table['path']} ({eco3.time_of(table['path'])}; {table['run']})")
        if side is after:
            for level in ("partition", "top"):
                signoff = at125[level]["report"]
                print(f"- power at 125 MHz {signoff.path} ({eco3.time_of(signoff.path)}), made on {signoff.layout}")
    print(f"Latencies of both revisions read from {latency['path']} ({latency['run']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
