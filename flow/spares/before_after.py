#!/usr/bin/env python3
"""Before-and-after table of the figures that spare cells can move, from two release runs.

Use: before_after.py BEFORE_BUILD BEFORE_PARTITION BEFORE_TOP AFTER_BUILD AFTER_PARTITION AFTER_TOP
Each BUILD is a release run's build folder: its whole sign-offs' reports
(BUILD/signoff/LEVEL/report.json) and its own checks' log (BUILD/release/checks.log). The levels
name the sign-off configurations of each run. Prints a Markdown table; a missing report, figure or
line stops it with exit 1.
"""
import json
import os
import re
import sys


def report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"before_after: no sign-off report {path}")
    with open(path) as stream:
        return json.load(stream)


def figure(data, name, path):
    if name not in data.get("figures", {}):
        sys.exit(f"before_after: no figure {name} in {path}")
    return float(data["figures"][name])


def checks_log(build):
    path = os.path.join(build, "release", "checks.log")
    if not os.path.isfile(path):
        sys.exit(f"before_after: no checks log {path}")
    with open(path) as stream:
        return stream.read()


def flat(log, kind, path):
    values = [float(v) for v in re.findall(rf"flat-timing \w+ \w+ {kind}: worst slack (-?[\d.]+) ns", log)]
    if not values:
        sys.exit(f"before_after: no flat-timing {kind} line in {path}")
    return min(values)


def ir(log, rail, path):
    match = re.search(rf"ir both levels {rail}: ([\d.]+)% at 1.25 times peak", log)
    if not match:
        sys.exit(f"before_after: no ir line for {rail} in {path}")
    return float(match.group(1))


def em(log, path):
    values = [float(v) for v in re.findall(r"^PASS  em .*?([\d.]+)% of the DC limit", log, re.M)]
    if not values:
        sys.exit(f"before_after: no em line in {path}")
    return max(values)


def run(build, partition, top):
    reports = {"partition": report(build, partition), "top": report(build, top)}
    log = checks_log(build)
    values = {}
    for level, data in reports.items():
        where = f"{build}/signoff/{partition if level == 'partition' else top}"
        for name in ("leakage_power_mw", "power_mw", "setup_slack_ns", "hold_slack_ns", "utilisation_pct",
                     "placed_cells", "logic_cells", "cell_area_um2", "ir_drop_pct"):
            values[(level, name)] = figure(data, name, where)
    values["flat_setup"] = flat(log, "setup", build)
    values["flat_hold"] = flat(log, "hold", build)
    values["ir_vdd"] = ir(log, "VDD", build)
    values["ir_vss"] = ir(log, "VSS", build)
    values["em"] = em(log, build)
    return values


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    before = run(*sys.argv[1:4])
    after = run(*sys.argv[4:7])
    rows = []

    def pair(label, key, unit, digits):
        for level in ("partition", "top"):
            b, a = before[(level, key)], after[(level, key)]
            rows.append((f"{label}, {level}", f"{b:.{digits}f}{unit}", f"{a:.{digits}f}{unit}", f"{a - b:+.{digits}f}{unit}"))

    for level in ("partition", "top"):
        b, a = 1000 * before[(level, "leakage_power_mw")], 1000 * after[(level, "leakage_power_mw")]
        rows.append((f"Leakage power, typical corner, {level}", f"{b:.2f} uW", f"{a:.2f} uW", f"{a - b:+.2f} uW"))
    pair("Workload power, typical corner", "power_mw", " mW", 3)
    pair("Setup slack, worst of modes and corners", "setup_slack_ns", " ns", 3)
    rows.append(("Setup slack, flat", f"{before['flat_setup']:+.3f} ns", f"{after['flat_setup']:+.3f} ns",
                 f"{after['flat_setup'] - before['flat_setup']:+.3f} ns"))
    pair("Hold slack, worst of modes and corners", "hold_slack_ns", " ns", 3)
    rows.append(("Hold slack, flat", f"{before['flat_hold']:+.3f} ns", f"{after['flat_hold']:+.3f} ns",
                 f"{after['flat_hold'] - before['flat_hold']:+.3f} ns"))
    pair("Utilization of the core (sign-off placement)", "utilisation_pct", "%", 2)
    pair("Placed cells", "placed_cells", "", 0)
    pair("Cell area", "cell_area_um2", " um2", 0)
    pair("Static drop, sign-off ir check", "ir_drop_pct", "%", 4)
    for rail, key in (("VDD", "ir_vdd"), ("VSS", "ir_vss")):
        rows.append((f"IR drop at 1.25 times peak, both levels added, {rail}", f"{before[key]:.3f}%", f"{after[key]:.3f}%",
                     f"{after[key] - before[key]:+.3f}%"))
    rows.append(("Supply EM at 1.25 times peak, worst wire or via", f"{before['em']:.1f}%", f"{after['em']:.1f}%",
                 f"{after['em'] - before['em']:+.1f}%"))

    print("| Figure | Before | After | Change |")
    print("|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
