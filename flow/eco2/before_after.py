#!/usr/bin/env python3
"""Before-and-after table of release 1.3 (the ECO 2 top) against release 1.2, from two release runs.

Use: before_after.py BEFORE_BUILD BEFORE_TOP AFTER_BUILD AFTER_TOP
Each BUILD is a release run's build folder, and each TOP names the top's sign-off configuration in
that run. From each run the table takes the top's whole sign-off report (BUILD/signoff/TOP/report.json)
and the run's own checks' log (BUILD/release/checks.log). The after run also gives the timing of the
paths that ECO 2 made (AFTER_BUILD/AFTER_TOP/reports/eco2_paths_func.tsv and eco2_paths_shift.tsv).
The layers that each configuration holds come from this repository's signoff/TOP.toml, [frozen] table.

Both releases carry the same partition layout (olc_partition_spares, release 1.2's spared partition),
so the table has no partition rows. The frozen figures of each run count against that run's own
start: release 1.2's spares against release 1.1, ECO 2 against release 1.2.

Prints a Markdown table; a missing report, figure, line or file stops it with exit 1.
"""
import importlib.util
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))

spec = importlib.util.spec_from_file_location("spares_before_after", os.path.join(HERE, "..", "spares", "before_after.py"))
spares = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spares)

BEFORE_BASIS = "spares against 1.1"
AFTER_BASIS = "ECO 2 against 1.2"
TECHNOLOGY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                     "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
TOP_FIGURES = ("leakage_power_mw", "power_mw", "setup_slack_ns", "hold_slack_ns", "utilisation_pct",
               "placed_cells", "cell_area_um2", "ir_drop_pct")
FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
CLOCK_LINES = {
    "insertion": r"clock-tree slow insertion: (-?[\d.]+) ns at ",
    "skew": r"clock-tree slow skew: (-?[\d.]+) ns with ",
    "top_sinks": r"clock-tree slow budget top sinks: (-?[\d.]+) ns from the partitions' mean",
}


def fail(text):
    sys.exit(f"before_after: {text}")


# One line a figure: a second line would leave the figure in doubt, and a FAIL line still gives it
def clock(log, key, path):
    matches = re.findall(rf"^(PASS|FAIL)  {CLOCK_LINES[key]}", log, re.M)
    if len(matches) != 1:
        fail(f"{len(matches)} lines of {CLOCK_LINES[key].split(':')[0]} in {path}, 1 expected")
    verdict, value = matches[0]
    return float(value), verdict


def paths(build, top, mode):
    path = os.path.join(build, top, "reports", f"eco2_paths_{mode}.tsv")
    if not os.path.isfile(path):
        fail(f"no table of ECO 2's paths {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] != mode or fields[2] not in ("setup", "hold"):
                fail(f"unparsed line {number} in {path}")
            try:
                slack = float(fields[5])
            except ValueError:
                fail(f"unparsed slack on line {number} in {path}")
            rows.append({"corner": fields[1], "check": fields[2], "endpoint": fields[3], "slack": slack})
    return rows, path


def worst(rows, corner, check, path):
    chosen = [row for row in rows if row["corner"] == corner and row["check"] == check]
    if not chosen:
        fail(f"no {check} path at the {corner} corner in {path}")
    return min(chosen, key=lambda row: row["slack"])


def masks(data, top, where, need_layers):
    frozen = data.get("checks", {}).get("frozen")
    if not frozen or "items" not in frozen:
        fail(f"no frozen check in {where}")
    items = {item["name"]: item["status"] for item in frozen["items"]}

    config_path = os.path.join(REPOSITORY, "signoff", f"{top}.toml")
    if not os.path.isfile(config_path):
        fail(f"no sign-off configuration {config_path}")
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream).get("frozen")
    if config is None:
        fail(f"no [frozen] table in {config_path}")
    if "layers" not in config and need_layers:
        fail(f"no [frozen] layers in {config_path}")
    held = config.get("layers", [])
    unknown = [layer for layer in held if layer not in TECHNOLOGY_LAYERS]
    if unknown:
        fail(f"[frozen] layers {', '.join(unknown)} in {config_path} are no routing or cut layer")

    # The report and the configuration must name the same layers
    reported = [name.split("/", 1)[1] for name in items if name.startswith("layer/")]
    extra = [layer for layer in reported if layer not in held]
    if extra:
        fail(f"frozen check in {where} holds {', '.join(extra)}, which {config_path} does not")
    unchanged, changed = [], []
    if "base_layers" in config.get("keep", []):
        if "base_layers" not in items:
            fail(f"no frozen item base_layers in {where}")
        (unchanged if items["base_layers"] == "pass" else changed).append("base layers")
    for layer in held:
        if f"layer/{layer}" not in items:
            fail(f"no frozen item layer/{layer} in {where}")
        (unchanged if items[f"layer/{layer}"] == "pass" else changed).append(layer)
    free = [layer for layer in TECHNOLOGY_LAYERS if layer not in held]
    return {"held": held, "unchanged": unchanged, "changed": changed, "free": free}


def run(build, top, eco2):
    where = os.path.join(build, "signoff", top)
    data = spares.report(build, top)
    values = {name: spares.figure(data, name, where) for name in TOP_FIGURES + FROZEN_FIGURES}

    log = spares.checks_log(build)
    log_path = os.path.join(build, "release", "checks.log")
    values["flat_setup"] = spares.flat(log, "setup", log_path)
    values["flat_hold"] = spares.flat(log, "hold", log_path)
    values["ir_vdd"] = spares.ir(log, "VDD", log_path)
    values["ir_vss"] = spares.ir(log, "VSS", log_path)
    values["em"] = spares.em(log, log_path)
    for key in CLOCK_LINES:
        values[key] = clock(log, key, log_path)

    if eco2:
        func, func_path = paths(build, top, "func")
        shift, shift_path = paths(build, top, "shift")
        values["new_setup"] = worst(func, "slow", "setup", func_path)
        values["new_hold"] = min(worst(func, "fast", "hold", func_path), worst(shift, "fast", "hold", shift_path),
                                 key=lambda row: row["slack"])

    values["masks"] = masks(data, top, os.path.join(where, "report.json"), need_layers=eco2)
    return values


def names(layers):
    return ", ".join(layers) if layers else "none"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before_build, before_top, after_build, after_top = sys.argv[1:]
    before = run(before_build, before_top, eco2=False)
    after = run(after_build, after_top, eco2=True)
    rows = []

    def row(label, key, unit, digits, scale=1.0, sign=""):
        b, a = scale * before[key], scale * after[key]
        rows.append((label, f"{b:{sign}.{digits}f}{unit}", f"{a:{sign}.{digits}f}{unit}", f"{a - b:+.{digits}f}{unit}"))

    row("Leakage power, typical corner, top", "leakage_power_mw", " uW", 2, scale=1000)
    row("Workload power, typical corner, top", "power_mw", " mW", 3)
    row("Setup slack, worst of modes and corners, top", "setup_slack_ns", " ns", 3)
    row("Setup slack, flat", "flat_setup", " ns", 3, sign="+")
    row("Hold slack, worst of modes and corners, top", "hold_slack_ns", " ns", 3)
    row("Hold slack, flat", "flat_hold", " ns", 3, sign="+")
    row("Utilization of the core (sign-off placement), top", "utilisation_pct", "%", 2)
    row("Placed cells, top", "placed_cells", "", 0)
    row("Cell area, top", "cell_area_um2", " um2", 0)
    row("Static drop, sign-off ir check, top", "ir_drop_pct", "%", 4)
    row("IR drop at 1.25 times peak, both levels added, VDD", "ir_vdd", "%", 3)
    row("IR drop at 1.25 times peak, both levels added, VSS", "ir_vss", "%", 3)
    row("Supply EM at 1.25 times peak, worst wire or via", "em", "%", 1)

    for label, key in (("Clock insertion delay, slow corner", "insertion"),
                       ("Clock skew, slow corner", "skew"),
                       ("Latest top sink after the partitions' mean arrival, slow corner", "top_sinks")):
        (b, b_verdict), (a, a_verdict) = before[key], after[key]
        b_text = f"{b:.3f} ns" + (" (FAIL)" if b_verdict == "FAIL" else "")
        a_text = f"{a:.3f} ns" + (" (FAIL)" if a_verdict == "FAIL" else "")
        rows.append((label, b_text, a_text, f"{a - b:+.3f} ns"))

    # Each run's frozen figures count against its own start, so no difference is taken
    for label, key in (("Cells added", "cells_added"), ("Cells removed", "cells_removed"),
                       ("Cells resized", "cells_resized"), ("Cells moved", "cells_moved"),
                       ("Nets rerouted", "nets_rerouted")):
        rows.append((f"{label}, frozen check", f"{before[key]:.0f} ({BEFORE_BASIS})",
                     f"{after[key]:.0f} ({AFTER_BASIS})", "other start"))

    setup, hold = after["new_setup"], after["new_hold"]
    rows.append(("ECO 2 path tables, worst setup slack, func, slow corner", "no ECO 2 path table",
                 f"{setup['slack']:.3f} ns ({setup['endpoint']})", "not compared"))
    rows.append(("ECO 2 path tables, worst hold slack, fast corner, func and shift", "no ECO 2 path table",
                 f"{hold['slack']:.3f} ns ({hold['endpoint']})", "not compared"))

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
    rows.append(("Routing and cut layers the configuration does not hold",
                 f"{names(b_masks['free'])} ({len(b_masks['free'])} of {len(TECHNOLOGY_LAYERS)})",
                 f"{names(a_masks['free'])} ({len(a_masks['free'])} of {len(TECHNOLOGY_LAYERS)})",
                 f"{len(a_masks['free']) - len(b_masks['free']):+d} layers"))

    print(f"| Figure | Release 1.2 ({os.path.normpath(before_build)}) | Release 1.3 ({os.path.normpath(after_build)}) | Change |")
    print("|---|---|---|---|")
    for cells in rows:
        print("| " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
