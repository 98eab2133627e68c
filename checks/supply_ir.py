# Static IR drop per rail: each level at workload power and 1.25 times, and the two levels added

import csv
import json
import os
import re
import sys
import tomllib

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
    voltages = []
    with open(need(os.path.join(ir_dir, f"{rail}.voltage.csv"))) as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for row in reader:
            try:
                voltages.append(float(row[5]))
            except (ValueError, IndexError):
                raise CannotRun(f"{ir_dir}/{rail}.voltage.csv: unparsed line {row}")
    if not voltages:
        raise CannotRun(f"{ir_dir}/{rail}.voltage.csv holds no node")
    drop = supply - min(voltages) if rail == "VDD" else max(voltages)
    return 100.0 * drop / supply, 1e3 * drop



def own_power(figures):
    if "power_mw" not in figures:
        return None
    return figures["power_mw"] - figures.get("macro_power_mw", 0.0)

def main():
    try:
        drops = {}
        for level in LEVELS:
            name = f"CHECK_{'TOP' if level == 'fantail_olc' else 'PARTITION'}"
            for variable in (f"{name}_IR", f"{name}_LIMITS"):
                if not os.environ.get(variable):
                    raise CannotRun(f"{variable} is not set")
            limits = tomllib.load(open(need(os.environ[f"{name}_LIMITS"]), "rb"))
            limit = limits.get("limits", {}).get("ir_drop_pct")
            if limit is None:
                raise CannotRun(f"no ir_drop_pct in {os.environ[f'{name}_LIMITS']}")
            for rail in RAILS:
                percent, millivolts = rail_drop(os.environ[f"{name}_IR"], rail)
                drops[level, rail] = percent
                report(f"{level} {rail}", percent > limit,
                       f"{percent:.3f}% ({millivolts:.2f} mV) at workload power (limit {limit}%), "
                       f"{SCALE * percent:.3f}% at {SCALE} times")
    except (CannotRun, OSError, tomllib.TOMLDecodeError) as error:
        report("run", True, f"cannot run: {error}")
        return 1

    # The top's solver must carry every partition's load beside its own
    try:
        for variable in ("CHECK_TOP_REPORT", "CHECK_PARTITION_REPORT", "CHECK_PARTITIONS"):
            if not os.environ.get(variable):
                raise CannotRun(f"{variable} is not set")
        figures = {level: json.load(open(need(os.environ[variable]))).get("figures", {})
                   for level, variable in (("fantail_olc", "CHECK_TOP_REPORT"), ("olc_partition", "CHECK_PARTITION_REPORT"))}
        # The top's power figure holds the partitions' power where its run was given it; its own share is the rest
        power = {"fantail_olc": own_power(figures["fantail_olc"]), "olc_partition": figures["olc_partition"].get("power_mw")}
        log = open(need(os.path.join(os.environ["CHECK_TOP_IR"], "VDD.log"))).read()
        solved = re.search(r"Total power\s*:\s*(\S+)\s*W", log)
        if None in power.values() or not solved:
            raise CannotRun("no power figure of a run, or no total power in the top's solver log")
        copies = len(os.environ["CHECK_PARTITIONS"].split())
        expected = power["fantail_olc"] + copies * power["olc_partition"]
        solved = 1e3 * float(solved.group(1))
        report("fantail_olc load", abs(solved - expected) > 0.05 * expected,
               f"the top's solver carries {solved:.1f} mW, the top and {copies} partitions draw {expected:.1f} mW")
    except (CannotRun, OSError, json.JSONDecodeError) as error:
        report("load", True, f"cannot run: {error}")
        return 1

    # The partition's drop counts from its pins, which sit at the top's worst drop at most
    for rail in RAILS:
        total = SCALE * (drops["fantail_olc", rail] + drops["olc_partition", rail])
        report(f"both levels {rail}", total > TOTAL_LIMIT_PCT,
               f"{total:.3f}% at {SCALE} times peak, top and partition added (limit {TOTAL_LIMIT_PCT}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
