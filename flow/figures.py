"""Table of Fantail-OLC's headline figures with their verdicts, from a release sign-off run.

Use: python3 flow/figures.py RELEASE_DIR
Reads the two whole sign-offs' reports (build/signoff/NAME/report.json), the own checks' log
(RELEASE_DIR/checks.log) and the tap table (CHECK_DIR/supply/taps.csv). FIGURES_PARTITION and
FIGURES_TOP name the two configurations (olc_partition and fantail_olc by default), FIGURES_CHECK_DIR
the own checks' folder (build/checks); configurations with a [frozen] table add the ECO's figures.
FIGURES_SPARES=1 adds the spare reach check's rows, from RELEASE_DIR/spare-reach.log, and names the
frozen rows after the spares. FIGURES_LOW_POWER=1 gives each frozen row as the drop-in check against
release 1.3 with the level's power goal; FIGURES_LOW_POWER=LEVEL... does so for the levels named, and
the other levels' frozen rows add their power where their report has it. FIGURES_DROP_IN names the
release that the drop-in rows compare with (release 1.3 by default); those rows list what the level's
[frozen] table keeps. FIGURES_PERIOD adds a row of the sample clock's period from both reports.
Every row must find its figure: a missing report, figure or line is a FAIL row, and any FAIL row
gives exit 1.
"""

import csv
import json
import os
import re
import sys

PARTITION = os.environ.get("FIGURES_PARTITION", "olc_partition")
TOP = os.environ.get("FIGURES_TOP", "fantail_olc")
LEVELS = (PARTITION, TOP)
CHECK_DIR = os.environ.get("FIGURES_CHECK_DIR", "build/checks")
# The own checks name the designs
DESIGNS = {PARTITION: "olc_partition", TOP: "fantail_olc"}
ECO_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
SPARES = os.environ.get("FIGURES_SPARES", "") == "1"
LOW_POWER_SETTING = os.environ.get("FIGURES_LOW_POWER", "")
LOW_POWER = LEVELS if LOW_POWER_SETTING == "1" else tuple(LOW_POWER_SETTING.split())
DROP_IN = os.environ.get("FIGURES_DROP_IN", "release 1.3")
PERIOD = os.environ.get("FIGURES_PERIOD", "")


class Missing(Exception):
    pass


def load_reports():
    reports = {}
    for level in LEVELS:
        path = f"build/signoff/{level}/report.json"
        if os.path.isfile(path):
            with open(path) as stream:
                reports[level] = json.load(stream)
    return reports


def figure(reports, level, name):
    if level not in reports:
        raise Missing(f"no sign-off report of {level}")
    figures = reports[level].get("figures", {})
    if name not in figures:
        raise Missing(f"no figure {name} in the {level} report")
    return float(figures[name])


def check_status(reports, level, check):
    if level not in reports:
        raise Missing(f"no sign-off report of {level}")
    checks = reports[level].get("checks", {})
    if check not in checks:
        raise Missing(f"no check {check} in the {level} report")
    return checks[check]["status"]


def item_text(reports, level, check, pattern):
    """First item text of a check that matches the pattern, with the match."""
    if level not in reports:
        raise Missing(f"no sign-off report of {level}")
    for item in reports[level].get("checks", {}).get(check, {}).get("items", []):
        match = re.search(pattern, item.get("text", ""))
        if match:
            return match
    raise Missing(f"no {check} item of {level} matching {pattern}")


def line(log, pattern):
    for text in log:
        match = re.search(pattern, text)
        if match:
            return match
    raise Missing(f"no line matching {pattern} in the checks' log")


def sections(reports, log, spare_log):
    """Functions, each giving rows (target, limit, measured, ok, source); one that cannot find its
    figure raises Missing and becomes a FAIL row."""
    text = "\n".join(log)

    def slack(kind):
        part = figure(reports, PARTITION, f"{kind}_slack_ns")
        top = figure(reports, TOP, f"{kind}_slack_ns")
        values = [float(m) for m in re.findall(rf"flat-timing \w+ \w+ {kind}: worst slack (-?[\d.]+) ns", text)]
        if not values:
            raise Missing(f"no flat-timing {kind} line")
        flat = min(values)
        return [(f"{kind.capitalize()} slack, every mode and corner", ">= 0",
                 f"partition {part:+.3f} ns, top {top:+.3f} ns, flat {flat:+.3f} ns", min(part, top, flat) >= 0,
                 "sign-off slack, flat-timing check")]

    def clock_tree():
        insertion = float(line(log, r"clock-tree slow insertion: ([\d.]+) ns").group(1))
        skews = {corner: float(line(log, rf"clock-tree {corner} skew: ([\d.]+) ns").group(1))
                 for corner in ("slow", "typ", "fast")}
        inside = float(line(log, r"clock-tree slow budget u_part0 inside: ([\d.]+) ns").group(1))
        spread = float(line(log, r"clock-tree slow budget u_part0 spread: ([\d.]+) ns").group(1))
        return [
            ("Sample-clock insertion over both levels (slow)", "<= 5.1 ns", f"{insertion:.3f} ns",
             insertion <= 5.1, "clock-tree check"),
            ("Sample-clock skew over both levels", "<= 0.8 ns",
             ", ".join(f"{value:.3f} ns ({corner})" for corner, value in skews.items()),
             max(skews.values()) <= 0.8, "clock-tree check"),
            ("Partition tree, entry to sinks / spread (slow)", "<= 2.8 ns / 0.3 ns",
             f"{inside:.3f} ns / {spread:.3f} ns", inside <= 2.8 and spread <= 0.3, "clock-tree check"),
        ]

    def bench():
        words = figure(reports, TOP, "bench_words_per_channel_epoch")
        epoch = figure(reports, TOP, "bench_epoch_cycles")
        return [
            ("Throughput", "16 words per channel per epoch", f"{words:.0f}", words == 16, "sign-off bench figure"),
            ("Shortest epoch", "<= 2,000 cycles", f"{epoch:.0f} cycles", epoch <= 2000, "sign-off bench figure"),
        ]

    def outline():
        match = line(log, r"(PASS|FAIL)  utilization olc_partition start: ([\d.]+)% of the free core at the start, the specification's ([\d.]+)%")
        verdict, start, target = match.group(1), float(match.group(2)), float(match.group(3))
        result = [("Partition starting utilization", f"<= {target:g}% (whole rows and sites aside)", f"{start:.1f}%",
                   verdict == "PASS", "utilization check")]
        for level, limit in ((TOP, 7822000), (PARTITION, 1260000)):
            area = figure(reports, level, "die_area_um2")
            result.append((f"Outline of {level} (die_area_um2)", f"<= {limit:,} um2", f"{area:,.0f} um2",
                           area <= limit, "sign-off goals"))
        return result

    def supply():
        ir = {rail: float(line(log, rf"ir both levels {rail}: ([\d.]+)% at 1.25 times peak").group(1))
              for rail in ("VDD", "VSS")}
        percentages = [float(m) for m in re.findall(r"^PASS  em .*?([\d.]+)% of the DC limit", text, re.M)]
        if not percentages:
            raise Missing("no em line with a percentage")
        failures = [entry for entry in log if entry.startswith("FAIL  em")]
        return [
            ("IR drop at 1.25 times peak, both levels added", "<= 2%",
             ", ".join(f"{value:.3f}% {rail}" for rail, value in ir.items()), max(ir.values()) <= 2.0, "IR check"),
            ("Supply EM at 1.25 times peak, worst wire or via", "<= 60% of the DC limit",
             f"{max(percentages):.1f}%", not failures and max(percentages) <= 60.0, "EM check"),
        ]

    def taps():
        largest = largest_tap()
        return [("Largest tap current at 1.25 times peak", "planned for 100 mA", f"{largest:.1f} mA",
                 largest <= 100.0, "tap table")]

    def layout():
        result = []
        for level in LEVELS:
            states = {check: check_status(reports, level, check) for check in ("routing", "antenna", "drc", "lvs")}
            result.append((f"Routing, antennas, DRC and LVS of {level}", "clean",
                           ", ".join(f"{check} {state}" for check, state in states.items()),
                           all(state == "pass" for state in states.values()), "sign-off"))
        return result

    def function():
        result = []
        for level in LEVELS:
            lines = figure(reports, level, "lines_percent")
            branches = figure(reports, level, "branches_percent")
            mutants = figure(reports, level, "mutants_percent")
            control = figure(reports, level, "control_mutants_percent")
            gatesim = check_status(reports, level, "gatesim")
            result += [
                (f"Line and branch coverage of {level}", ">= 90%", f"{lines:.2f}% / {branches:.2f}%",
                 min(lines, branches) >= 90, "sign-off coverage"),
                (f"Mutants caught at {level}, all / control", ">= 85% / 70%", f"{mutants:.1f}% / {control:.1f}%",
                 mutants >= 85 and control >= 70, "sign-off mutants"),
                (f"Gate simulation of {level}", "bench passes on both netlists", gatesim, gatesim == "pass",
                 "sign-off gatesim"),
            ]
        return result

    def own():
        bist = line(log, r"bist-netlist: (\d+) of 16 SRAMs pass")
        reset = line(log, r"reset check: (\d+) runs, (\d+) failed")
        result = [
            ("Memory BIST on the final netlists", "16 of 16 SRAMs", f"{bist.group(1)} of 16", bist.group(1) == "16",
             "BIST check"),
            ("Four-state reset on the final netlists", "no unknown control output",
             f"{reset.group(1)} orders, {reset.group(2)} failed", reset.group(2) == "0", "reset check"),
        ]
        for level in LEVELS:
            match = line(log, rf"scan flush {DESIGNS[level]}: (\d+) chains, (\d+) failed")
            result.append((f"Scan flush of {level}", "every chain", f"{match.group(1)} chains, {match.group(2)} failed",
                           match.group(2) == "0", "scan check"))
        views = [entry for entry in log if entry.startswith(("PASS  view-timing", "FAIL  view-timing"))]
        if not views:
            raise Missing("no view-timing line")
        bad = [entry for entry in views if entry.startswith("FAIL")]
        result.append(("Top timing views against flat timing", "within 20 ps",
                       f"{len(views) - len(bad)} of {len(views)} items pass", not bad, "view check"))
        return result

    def verdicts():
        result = []
        for level in LEVELS:
            if level not in reports:
                raise Missing(f"no sign-off report of {level}")
            verdict = reports[level].get("verdict", "none")
            result.append((f"Whole sign-off of {level}", "SIGNOFF PASS", f"SIGNOFF {verdict}", verdict == "PASS",
                           "sign-off"))
        return result

    def eco():
        result = []
        for level in LEVELS:
            if "frozen" not in reports.get(level, {}).get("checks", {}):
                continue
            frozen = check_status(reports, level, "frozen")
            goals = check_status(reports, level, "goals")
            if level in LOW_POWER:
                power = figure(reports, level, "power_mw")
                result.append((f"Drop-in for {DROP_IN} and power goal of {level}", "pass, pass",
                               f"{frozen}, {goals}; power {power:.3f} mW", frozen == "pass" and goals == "pass",
                               f"sign-off frozen ({frozen_keep(level)}), goals"))
                continue
            values = ", ".join(f"{name} {figure(reports, level, name):.0f}" for name in ECO_FIGURES)
            if LOW_POWER and "power_mw" in reports[level].get("figures", {}):
                values += f", power {figure(reports, level, 'power_mw'):.3f} mW"
            kind = "Spare cells" if SPARES and "_eco" not in level else "ECO"
            result.append((f"{kind} of {level}: frozen check, goals", "pass, pass", f"{frozen}, {goals}; {values}",
                           frozen == "pass" and goals == "pass", "sign-off frozen, goals"))
        return result

    def spares():
        if not SPARES:
            return []
        result = []
        for level in LEVELS:
            design = DESIGNS[level]
            match = line(spare_log, rf"^(PASS|FAIL)  spare-reach {design}: ([\d.]+) um from register (\S+) to the nearest (\S+) .*bound ([\d.]+) um")
            groups = line(spare_log, rf"^(PASS|FAIL)  spare-reach {design} groups: (\d+) groups")
            result.append((f"Spare reach of {level}, farthest register to a spare of each kind",
                           f"<= {float(match.group(5)):.0f} um",
                           f"{float(match.group(2)):.1f} um ({match.group(4)}), {groups.group(2)} groups",
                           match.group(1) == "PASS" and groups.group(1) == "PASS", "spare reach check"))
        for block in ("u_register_file", "u_apb_slave"):
            match = line(spare_log, rf"^(PASS|FAIL)  spare-reach fantail_olc {block}: ([\d.]+) um .*bound ([\d.]+) um")
            result.append((f"Spare group near {block}", f"<= {float(match.group(3)):.0f} um",
                           f"{float(match.group(2)):.1f} um", match.group(1) == "PASS", "spare reach check"))
        return result

    def period():
        if not PERIOD:
            return []
        values = {level: figure(reports, level, "period_ns") for level in LEVELS}
        return [("Sample clock period of both levels", f"{PERIOD} ns",
                 ", ".join(f"{value:.3f} ns" for value in values.values()),
                 all(abs(value - float(PERIOD)) < 0.0005 for value in values.values()), "sign-off timing")]

    return [period, lambda: slack("setup"), lambda: slack("hold"), clock_tree, bench, outline, supply, taps, layout,
            function, own, eco, spares, verdicts]


def frozen_keep(level):
    """What a level's [frozen] table keeps, from its configuration."""
    import tomllib
    path = f"signoff/{level}.toml"
    if not os.path.isfile(path):
        raise Missing(f"no configuration {path}")
    with open(path, "rb") as stream:
        keep = tomllib.load(stream).get("frozen", {}).get("keep")
    if not keep:
        raise Missing(f"no [frozen] keep list in {path}")
    return ", ".join(name.replace("_", " ") for name in keep)


def largest_tap():
    path = os.path.join(CHECK_DIR, "supply", "taps.csv")
    if not os.path.isfile(path):
        raise Missing(f"no tap table {path}")
    with open(path) as stream:
        table = list(csv.DictReader(stream))
    column = next((name for name in (table[0] if table else {}) if "1.25" in name or "peak" in name.lower()), None)
    if column is None:
        raise Missing(f"no 1.25 times column in {path}")
    return max(float(row[column]) for row in table)


def main():
    if len(sys.argv) != 2:
        sys.exit("use: python3 flow/figures.py RELEASE_DIR")
    log_path = os.path.join(sys.argv[1], "checks.log")
    log = open(log_path).read().splitlines() if os.path.isfile(log_path) else []
    # Spare reach has a log of its own in releases 1.2 to 1.5, and runs among the own checks since
    spare_path = os.path.join(sys.argv[1], "spare-reach.log")
    spare_log = open(spare_path).read().splitlines() if os.path.isfile(spare_path) else log
    reports = load_reports()
    table = []
    for section in sections(reports, log, spare_log):
        try:
            for target, limit, measured, ok, source in section():
                table.append(("PASS" if ok else "FAIL", target, limit, measured, source))
        except Missing as missing:
            table.append(("FAIL", "(cannot read)", "", str(missing), ""))
        except (ValueError, KeyError, IndexError) as error:
            table.append(("FAIL", "(cannot read)", "", f"{type(error).__name__}: {error}", ""))
    failed = sum(row[0] == "FAIL" for row in table)
    width = max(len(row[1]) for row in table)
    for verdict, target, limit, measured, source in table:
        print(f"{verdict}  {target:<{width}}  {measured}  (limit {limit}; {source})")
    print(f"figures: {len(table)} rows, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
