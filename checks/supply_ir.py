# Static IR drop per rail: each level at workload power and 1.25 times, and the two levels added

import csv
import json
import os
import re
import sys
import tomllib

import supply_report

SCALE = 1.25
TOTAL_LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
LEVELS = ("olc_partition", "fantail_olc")

failures = 0


class CannotRun(Exception):
    pass


def report(item, failed, text):
    global failures
    if failed:
        failures += 1
    print(f"{'FAIL' if failed else 'PASS'}  ir {item}: {text}")
    return "FAIL" if failed else "PASS"


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return path


# Supply from the solver's log of VDD; worst drop from its voltages, up from ground on VSS
def rail_drop(ir_dir, rail):
    log = open(need(os.path.join(ir_dir, "VDD.log"))).read()
    supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
    if not supply or float(supply.group(1)) <= 0:
        raise CannotRun(f"no supply voltage in {ir_dir}/VDD.log")
    supply = float(supply.group(1))
    worst = None
    with open(need(os.path.join(ir_dir, f"{rail}.voltage.csv"))) as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for row in reader:
            try:
                voltage = float(row[5])
                node = {"instance": row[0], "layer": row[2], "x": float(row[3]), "y": float(row[4])}
            except (ValueError, IndexError):
                raise CannotRun(f"{ir_dir}/{rail}.voltage.csv: unparsed line {row}")
            drop = supply - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, node)
                node["ties"] = 1
            elif drop == worst[0]:
                worst[1]["ties"] += 1
    if worst is None:
        raise CannotRun(f"{ir_dir}/{rail}.voltage.csv holds no node")
    drop, node = worst
    return 100.0 * drop / supply, 1e3 * drop, node


# The top's power figure holds its own SRAMs and each partition copy at power.macro_mw; its own
# share is what is left without the copies.
def own_power(figures, copies, config):
    if "power_mw" not in figures:
        return None
    settings = tomllib.load(open(need(config), "rb"))
    return figures["power_mw"] - copies * settings.get("power", {}).get("macro_mw", {}).get("olc_partition", 0.0)


def judge(findings):
    drops = {}
    findings.update({"scale": SCALE, "runs": {}, "limits": {}, "levels": {}, "both": {}})
    for level in LEVELS:
        name = f"CHECK_{'TOP' if level == 'fantail_olc' else 'PARTITION'}"
        for variable in (f"{name}_IR", f"{name}_LIMITS"):
            if not os.environ.get(variable):
                raise CannotRun(f"{variable} is not set")
        limits = tomllib.load(open(need(os.environ[f"{name}_LIMITS"]), "rb"))
        limit = limits.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise CannotRun(f"no ir_drop_pct in {os.environ[f'{name}_LIMITS']}")
        findings["runs"][level] = supply_report.run_stamp(os.environ[f"{name}_IR"])
        findings["limits"][level] = limit
        findings["levels"][level] = {}
        for rail in RAILS:
            percent, millivolts, node = rail_drop(os.environ[f"{name}_IR"], rail)
            drops[level, rail] = percent
            verdict = report(f"{level} {rail}", percent > limit,
                             f"{percent:.3f}% ({millivolts:.2f} mV) at workload power (limit {limit}%), "
                             f"{SCALE * percent:.3f}% at {SCALE} times")
            findings["levels"][level][rail] = {"percent": percent, "millivolts": millivolts, "scaled": SCALE * percent,
                                               "node": node, "verdict": verdict}
    return drops


def run(findings):
    try:
        drops = judge(findings)
    except (CannotRun, supply_report.NotWritten, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        report("run", True, f"cannot run: {error}")
        return 1

    # The top's solver must carry every partition's load beside its own
    try:
        for variable in ("CHECK_TOP_REPORT", "CHECK_PARTITION_REPORT", "CHECK_PARTITIONS", "CHECK_TOP_CONFIG"):
            if not os.environ.get(variable):
                raise CannotRun(f"{variable} is not set")
        figures = {level: json.load(open(need(os.environ[variable]))).get("figures", {})
                   for level, variable in (("fantail_olc", "CHECK_TOP_REPORT"), ("olc_partition", "CHECK_PARTITION_REPORT"))}
        copies = len(os.environ["CHECK_PARTITIONS"].split())
        power = {"fantail_olc": own_power(figures["fantail_olc"], copies, os.environ["CHECK_TOP_CONFIG"]),
                 "olc_partition": figures["olc_partition"].get("power_mw")}
        log = open(need(os.path.join(os.environ["CHECK_TOP_IR"], "VDD.log"))).read()
        solved = re.search(r"Total power\s*:\s*(\S+)\s*W", log)
        if None in power.values() or not solved:
            raise CannotRun("no power figure of a run, or no total power in the top's solver log")
        expected = power["fantail_olc"] + copies * power["olc_partition"]
        solved = 1e3 * float(solved.group(1))
        verdict = report("fantail_olc load", abs(solved - expected) > 0.05 * expected,
                         f"the top's solver carries {solved:.1f} mW, the top and {copies} partitions draw {expected:.1f} mW")
        findings["load"] = {"solved_mw": solved, "expected_mw": expected, "copies": copies, "verdict": verdict}
    except (CannotRun, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        report("load", True, f"cannot run: {error}")
        return 1

    # The partition's drop counts from its pins, which sit at the top's worst drop at most
    for rail in RAILS:
        parts = {level: SCALE * drops[level, rail] for level in LEVELS}
        total = sum(parts.values())
        verdict = report(f"both levels {rail}", total > TOTAL_LIMIT_PCT,
                         f"{total:.3f}% at {SCALE} times peak, top and partition added (limit {TOTAL_LIMIT_PCT}%)")
        findings["both"][rail] = {"total": total, "parts": parts, "limit": TOTAL_LIMIT_PCT, "verdict": verdict}
    return 0


def main():
    findings = {}
    out = os.environ.get("CHECK_SUPPLY_OUT")
    status = run(findings)

    # Reports of both levels; a missing part of the IR findings leaves its section unfilled
    try:
        if not out:
            raise CannotRun("CHECK_SUPPLY_OUT is not set")
        if status == 0:
            supply_report.save(out, "ir", findings)
        else:
            supply_report.forget(out, "ir")
        unfilled = supply_report.write(out, supply_report.LEVELS)
    except (CannotRun, supply_report.NotWritten, OSError, KeyError, TypeError, ValueError) as error:
        report("report", True, f"cannot run: no report written: {error}")
        return 1
    for level, rail, title, name in unfilled:
        if name == "ir":
            report(f"report {level} {rail}", True, f"cannot run: the {title} section cannot be filled, see {out}")
        else:
            print(f"      report {level} {rail}: the {title} section waits for {supply_report.FINDINGS[name]}")
    print(f"      reports in {out}: " + ", ".join(f"{level}_{rail}.txt" for level in LEVELS for rail in RAILS)
          + (", taps.txt, taps.csv" if os.path.exists(os.path.join(out, "taps.txt")) else ""))
    return 1 if failures else status


if __name__ == "__main__":
    sys.exit(main())
