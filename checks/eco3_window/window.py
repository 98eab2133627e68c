# Sample reset swept against the end of an APB transfer on a routed top, with SDF delays

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = {"slow": "MAXIMUM", "fast": "MINIMUM"}
KINDS = ("read", "write", "refused")
WORD_WRITTEN = "a5a5f0f0"
BENCH = "checks/eco3_window/window_tb.sv"
KIT_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"] + [
    f"sg13g2_sram/verilog/RM_IHPSG13_1P_{name}.v" for name in ("core_behavioral_bm_bist", "512x64_c2_bm_bist", "256x32_c2_bm_bist")
]
# Only the partitions' RTL uses the 256x64 SRAM, which no SDF times: its functional model, since the
# timed one would check the RTL's zero-delay inputs against its default limits
COEFFICIENT_SRAM = "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# Standard timing-check tasks, the only simulator reports that a run may hold
TIMING_CHECK = re.compile(r"\$(setuphold|setup|hold|recrem|recovery|removal|width|period|skew|nochange)\b")
PROBLEM = re.compile(r"error|fatal|warning|assert", re.IGNORECASE)
INSTANCE = re.compile(r"\beco3_window_tb\.dut\.(\S+?)[,:;)]?(\s|$)")

REFERENCE = re.compile(
    r"^WINDOW reference kind (\w+) setup_end (\d+) end_edge (-?\d+) ready (\S) error (\S) data (\S+) expect (\S+) "
    r"ready_delay_ps (-?\d+) data_delay_ps (-?\d+) after (-?\d+) (\S) (\S) (\S+)$")
STEP = re.compile(
    r"^WINDOW step kind (\w+) offset_ps (\d+) end_edge (-?\d+) ready (\S) error (\S) data (\S+) expect (\S+) "
    r"ready_after_ps (\S+) data_after_ps (\S+) error_after_ps (\S+) after (-?\d+) (\S) (\S) (\S+)$")


# Printed with every summary
METHOD = [
    "Method: the bench is the APB master. It samples the outputs at the apb_pclk edge at the port and drives 2 ns",
    "after it (the clock reaches the APB registers 0.14 to 0.40 ns after the port at the slow corner, by the final",
    "clock latency report). Each step is one run: both resets from power-up, the set-up accesses, the transfer from",
    "edge 63, and smp_rst_n low for 16 smp_clk cycles from the given time before the completing edge. The four",
    "partitions are their RTL, timed at their pins by the SDF; their coefficient SRAM takes the kit's functional",
    "model. Timing-check reports are listed, not judged: a violation sets its flop to X, which fails a step only",
    "where it reaches the criteria below.",
]

# From the Fantail-OLC interface, sections Resets, APB transfers,
# Registers and Sample reset record
CRITERIA = [
    "Criteria, each step: the transfer ends (apb_pready 1 at an apb_pclk edge at the port) within 64 edges of its",
    "setup phase, with apb_pready and apb_pslverr known at every edge of its access phase. A read of CTRL, set to 1",
    "(armed, reset acknowledged), that ends without apb_pslverr returns 1, and CTRL read after the reset shows",
    "bit 2. A write of a5a5f0f0 to partition 3's coefficient word 0x022 (5a5a0f0f before), which no reset clears,",
    "that ends without apb_pslverr reads back a5a5f0f0 after the reset; one that ends with it may have taken effect",
    "or not. A write of 0 to EPOCH_LEN, which the register file refuses, ends with apb_pslverr.",
]


class CannotRun(Exception):
    pass


def log(text=""):
    print(text, flush=True)


# SDF


def write_sdf(args, corner, folder):
    sdf = os.path.join(folder, f"{corner}.raw.sdf")
    environment = dict(os.environ, WINDOW_BUILD=args.top, WINDOW_PARTITION=args.partition,
                       WINDOW_CORNER=corner, WINDOW_SDF=sdf)
    command = shlex.split(args.sta) + ["checks/eco3_window/write_sdf.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"static timing at {corner}: {error}")
    with open(os.path.join(folder, f"{corner}.sdf.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("WINDOW cannot run"):
            raise CannotRun(line[len("WINDOW cannot run: "):])
    figures = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^WINDOW arrival (\S+) (min|max) (-?[\d.]+)$", line)
        if match:
            figures[(match.group(1), match.group(2))] = float(match.group(3))
        match = re.match(r"^WINDOW unannotated open outputs (\d+)$", line)
        if match:
            figures["open_outputs"] = int(match.group(1))
        match = re.match(r"^WINDOW period smp_clk ([\d.]+)$", line)
        if match and float(match.group(1)) > 0:
            figures["smp_period"] = match.group(1)
    if result.returncode == 0 and "smp_period" not in figures:
        raise CannotRun(f"static timing at {corner} gave no period of smp_clk, log in {folder}/{corner}.sdf.log")
    if result.returncode != 0 or not os.path.exists(sdf) or len(figures) != 6:
        raise CannotRun(f"static timing at {corner} ended with status {result.returncode}, log in {folder}/{corner}.sdf.log")
    return sdf, figures


# Entries that the kit's models cannot take are removed before the run, so that the simulator must
# apply every entry left: the SRAMs' timing checks under a condition (the models check whole buses),
# and the partitions' second, always-true conditional delays. The flops of the two-flop synchronizers
# lose their timing checks: the first samples another domain by design, and a reset synchronizer's
# flops leave reset at any time against their clock, which is what they are there to absorb.
def filter_sdf(raw, filtered):
    counts = {name: 0 for name in ("cells", "interconnect", "iopath", "conditional_iopath", "timing_checks",
                                   "sram_conditional_checks", "partition_true_conditions", "synchronizer_checks")}
    cell_types = {}
    synchronizers = []
    out = []
    cell_type = instance = None
    in_checks = False
    pending = None
    with open(raw) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if pending is not None:
            if not text.startswith("(IOPATH ") or not text.endswith("))"):
                raise CannotRun(f"{raw}:{number}: unparsed conditional delay: {text}")
            if cell_type == "olc_partition" and pending.strip() == "(COND 1'b1":
                counts["partition_true_conditions"] += 1
            else:
                counts["conditional_iopath"] += 1
                out.extend([pending, line])
            pending = None
            continue
        match = re.match(r'^\(CELLTYPE "(\S+)"\)$', text)
        if match:
            cell_type = match.group(1)
            cell_types[cell_type] = cell_types.get(cell_type, 0) + 1
            counts["cells"] += 1
            out.append(line)
            continue
        match = re.match(r"^\(INSTANCE\s*(\S*)\)$", text)
        if match:
            instance = match.group(1).replace("\\", "")
            out.append(line)
            continue
        if text == "(TIMINGCHECK":
            in_checks = True
            if re.search(r"sync/\w+\$", instance or ""):
                synchronizers.append(instance)
                depth = 1
                skipped = 0
                for inner in lines[number:]:
                    depth += inner.count("(") - inner.count(")")
                    skipped += 1
                    if depth == 0:
                        break
                counts["synchronizer_checks"] += skipped - 1
                lines[number:number + skipped] = [""] * skipped
                in_checks = False
                continue
            out.append(line)
            continue
        if text.startswith("(COND ") and not in_checks:
            pending = line
            continue
        if in_checks and re.match(r"^\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW) ", text):
            if text.count("(") != text.count(")"):
                raise CannotRun(f"{raw}:{number}: unparsed timing check: {text}")
            if "(COND " in text and cell_type.startswith("RM_IHPSG13_"):
                counts["sram_conditional_checks"] += 1
            else:
                counts["timing_checks"] += 1
                out.append(line)
            continue
        if text.startswith("(INTERCONNECT "):
            counts["interconnect"] += 1
        elif text.startswith("(IOPATH "):
            counts["iopath"] += 1
        elif text == ")" and in_checks:
            in_checks = False
        elif text and not re.match(r'^(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(VOLTAGE|'
                                    r'\(PROCESS|\(TEMPERATURE|\(TIMESCALE|\(CELL$|\(DELAY$|\(ABSOLUTE$|\)+$)', text):
            raise CannotRun(f"{raw}:{number}: unparsed SDF line: {text}")
        out.append(line)
    if pending is not None or counts["cells"] == 0:
        raise CannotRun(f"{raw}: the SDF ends inside an entry or holds no cell")
    with open(filtered, "w") as stream:
        stream.write("\n".join(out) + "\n")
    return counts, cell_types, synchronizers


# Simulation


def design_files(args):
    description = os.path.join(args.source, "designs", "fantail_olc.json")
    try:
        with open(description) as stream:
            files = json.load(stream)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"no design description in {description}: {error}")
    partition = [path for path in files if "/rtl/top/" not in path]
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, model) for model in KIT_MODELS + [COEFFICIENT_SRAM]]
    for path in [BENCH, os.path.join(args.top, "final.v")] + models + partition:
        if not os.path.exists(path):
            raise CannotRun(f"{path} is missing")
    functional = os.path.join(args.out, "coefficient_sram.v")
    with open(functional, "w") as stream:
        stream.write(f'`define FUNCTIONAL\n`include "{os.path.abspath(models[-1])}"\n`undef FUNCTIONAL\n')
    return [BENCH, os.path.join(args.top, "final.v")] + models[:-1] + [functional] + partition


def simulate(args, files, corner, sdf, period, kind, name, plusargs):
    log_path = os.path.join(args.out, "runs", f"{corner}_{kind}_{name}.log")
    command = shlex.split(args.sim) + ["--top", "eco3_window_tb", "--limit", str(args.limit), "--threads", "1"] + files + [
        f"+kind={kind}", f"+sdf={sdf}", f"+mtm={CORNERS[corner]}", f"+smp_period_ns={period}"] + plusargs
    with open(log_path, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.limit + 60).returncode
        except subprocess.TimeoutExpired:
            status = 124
        except OSError as error:
            stream.write(f"{error}\n")
            status = 127
    with open(log_path) as stream:
        lines = stream.read().splitlines()
    return status, lines, log_path


# A run's own lines, its timing-check reports by instance, and the first line that is neither
def read_run(status, lines, log_path):
    own = [line for line in lines if line.startswith("WINDOW ")]
    checks = []
    for line in lines:
        if line.startswith("WINDOW "):
            continue
        if TIMING_CHECK.search(line):
            match = INSTANCE.search(line)
            checks.append(match.group(1) if match else line.strip())
        elif PROBLEM.search(line):
            raise CannotRun(f"simulator reported: {line.strip()} ({log_path})")
    failed = [line for line in own if line.startswith("WINDOW setup failed")]
    if failed:
        raise CannotRun(f"{failed[0]} ({log_path})")
    if status in (124, 137):
        raise CannotRun(f"timed out ({log_path})")
    if status == 127:
        raise CannotRun(f"no simulator ({log_path})")
    if status != 0 or "WINDOW end" not in own:
        raise CannotRun(f"run ended with status {status} without its last line ({log_path})")
    return own, checks


def reference(args, files, corner, sdf, kind, figures):
    status, lines, log_path = simulate(args, files, corner, sdf, figures["smp_period"], kind, "reference", [])
    own, checks = read_run(status, lines, log_path)
    found = [REFERENCE.match(line) for line in own if line.startswith("WINDOW reference")]
    if len(found) != 1 or not found[0]:
        raise CannotRun(f"no reference line ({log_path})")
    (kind_seen, setup_end, end_edge, ready, error, data, expect, ready_delay, data_delay,
     after_edge, after_ready, after_error, after_data) = found[0].groups()
    end_edge = int(end_edge)
    where = f"{corner} {kind} reference"
    if kind_seen != kind or end_edge < 0 or ready != "1":
        raise CannotRun(f"{where}: no transfer completed ({log_path})")
    if checks:
        raise CannotRun(f"{where}: timing checks failed in {checks[0]} and {len(checks) - 1} more ({log_path})")
    wanted_error = "1" if kind == "refused" else "0"
    if error != wanted_error:
        raise CannotRun(f"{where}: ended with apb_pslverr {error}, not {wanted_error} ({log_path})")
    if kind == "read" and data != expect:
        raise CannotRun(f"{where}: read {data}, not {expect} ({log_path})")
    if kind == "write" and (after_ready, after_error, after_data) != ("1", "0", WORD_WRITTEN):
        raise CannotRun(f"{where}: read back {after_data} (ready {after_ready}, error {after_error}) ({log_path})")

    # The delays must be the layout's: the simulated clock-to-output within the static range
    low, high = figures[("apb_pready", "min")], figures[("apb_pready", "max")]
    delay = int(ready_delay) / 1000.0
    if not (low - 0.05 <= delay <= high + 0.05):
        raise CannotRun(f"{where}: apb_pready rose {delay:.3f} ns after apb_pclk, outside the static "
                        f"{low:.3f} to {high:.3f} ns ({log_path})")
    result = {"end_edge": end_edge, "setup_end": int(setup_end), "ready_delay": delay}
    if kind == "read":
        low, high = figures[("apb_prdata[0]", "min")], figures[("apb_prdata[0]", "max")]
        delay = int(data_delay) / 1000.0
        if not (low - 0.05 <= delay <= high + 0.05):
            raise CannotRun(f"{where}: apb_prdata changed {delay:.3f} ns after apb_pclk, outside the static "
                            f"{low:.3f} to {high:.3f} ns ({log_path})")
        result["data_delay"] = delay
    return result


# Criteria: see the window section of tools/README.rst
def judge(kind, groups):
    (_, _, end_edge, ready, error, data, expect, _, _, _, after_edge, after_ready, after_error, after_data) = groups
    if int(end_edge) < 0:
        return "no end within 64 edges"
    if ready != "1":
        return f"apb_pready {ready} at an edge"
    if error not in "01":
        return f"apb_pslverr {error} at the end"
    if kind == "read":
        if error == "0" and data != expect:
            return f"read {data} without error, CTRL holds {expect}"
        if (after_ready, after_error) != ("1", "0") or not re.fullmatch(r"[0-9a-f]{8}", after_data) \
                or not int(after_data, 16) & 4:
            return f"CTRL read {after_data} after the reset (ready {after_ready}, error {after_error}), bit 2 must be 1"
    elif kind == "write":
        if (after_ready, after_error) != ("1", "0"):
            return f"read-back ended with ready {after_ready}, error {after_error}"
        if error == "0" and after_data != WORD_WRITTEN:
            return f"write ended without error, word reads {after_data}"
    elif error == "0":
        return "refused write ended without error"
    return ""


def step(args, files, corner, sdf, period, kind, end_edge, offset):
    status, lines, log_path = simulate(args, files, corner, sdf, period, kind, f"{offset:05d}",
                                       [f"+edge={end_edge}", f"+offset_ps={offset}"])
    own, checks = read_run(status, lines, log_path)
    found = [STEP.match(line) for line in own if line.startswith("WINDOW step")]
    if len(found) != 1 or not found[0] or int(found[0].group(2)) != offset:
        raise CannotRun(f"no step line ({log_path})")
    groups = found[0].groups()
    return {"offset": offset, "fault": judge(kind, groups), "end_edge": int(groups[2]), "error": groups[4],
            "data": groups[5], "ready_after": groups[7], "data_after": groups[8], "checks": checks,
            "log": log_path}


def windows(offsets):
    ranges = []
    for offset in sorted(offsets):
        if ranges and offset - ranges[-1][1] <= STEP_PS:
            ranges[-1][1] = offset
        else:
            ranges.append([offset, offset])
    return ranges


def ns(value):
    return f"{value / 1000.0:.2f}"


def main():
    global STEP_PS
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--command", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--step-ps", type=int, default=50)
    parser.add_argument("--span-ps", type=int, default=20000)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--kinds", default=" ".join(KINDS))
    args = parser.parse_args()
    STEP_PS = args.step_ps
    started = time.time()
    name = "eco3-window"
    report = []

    def say(text=""):
        log(text)
        report.append(text)

    try:
        if args.step_ps <= 0 or args.step_ps > 50:
            raise CannotRun(f"step of {args.step_ps} ps, where at most 50 ps is allowed")
        if args.span_ps < args.step_ps or args.span_ps > 200000:
            raise CannotRun(f"span of {args.span_ps} ps, where {args.step_ps} to 200000 ps is allowed")
        corners = args.corners.split()
        kinds = args.kinds.split()
        if not corners or set(corners) - set(CORNERS) or not kinds or set(kinds) - set(KINDS):
            raise CannotRun(f"corners '{args.corners}' or kinds '{args.kinds}' unknown")
        for path in (os.path.join(args.top, "final.def"), os.path.join(args.top, "final.v")):
            if not os.path.exists(path):
                raise CannotRun(f"{path} is missing")
        os.makedirs(os.path.join(args.out, "runs"), exist_ok=True)
        files = design_files(args)
        built = datetime.datetime.fromtimestamp(os.path.getmtime(os.path.join(args.top, "final.v")), datetime.timezone.utc)
        say(f"Layout {args.top} (final.v of {built:%Y-%m-%d %H:%M} UTC; partition views {args.partition}, "
            f"partition RTL {args.source}), run of {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
        for line in METHOD + CRITERIA:
            say(line)

        # SDF of each corner, and what it holds
        sdfs = {}
        figures = {}
        for corner in corners:
            raw, figures[corner] = write_sdf(args, corner, args.out)
            sdfs[corner] = os.path.join(args.out, f"{corner}.sdf")
            counts, cell_types, synchronizers = filter_sdf(raw, sdfs[corner])
            say(f"SDF {corner} ({CORNERS[corner].lower()} values): {counts['cells']} cells of {len(cell_types)} types, "
                f"{counts['interconnect']} interconnect, {counts['iopath']} path and {counts['conditional_iopath']} "
                f"conditional path delays, {counts['timing_checks']} timing checks applied; left out "
                f"{counts['sram_conditional_checks']} conditional SRAM checks, {counts['partition_true_conditions']} "
                f"partition delays under an always-true condition, {counts['synchronizer_checks']} checks of "
                f"{len(synchronizers)} synchronizer flops; {figures[corner]['open_outputs']} cell outputs drive "
                f"no net and have no parasitics")

        # Completing edge of each transfer, undisturbed
        references = {}
        jobs = min(args.jobs, 4)
        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            futures = {(corner, kind): pool.submit(reference, args, files, corner, sdfs[corner], kind, figures[corner])
                       for corner in corners for kind in kinds}
            for (corner, kind), future in futures.items():
                references[(corner, kind)] = future.result()
        for corner in corners:
            for kind in kinds:
                found = references[(corner, kind)]
                extra = f", apb_prdata {found['data_delay']:.3f} ns" if "data_delay" in found else ""
                low, high = figures[corner][("apb_pready", "min")], figures[corner][("apb_pready", "max")]
                say(f"Reference {corner} {kind}: set-up done by edge {found['setup_end']}, completes at edge "
                    f"{found['end_edge']}, apb_pready "
                    f"{found['ready_delay']:.3f} ns after the edge before (static {low:.3f} to {high:.3f} ns){extra}")

        # The sweep
        offsets = list(range(0, args.span_ps + 1, args.step_ps))
        results = {}
        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            futures = {(corner, kind, offset): pool.submit(step, args, files, corner, sdfs[corner],
                                                           figures[corner]["smp_period"], kind,
                                                           references[(corner, kind)]["end_edge"], offset)
                       for corner in corners for kind in kinds for offset in offsets}
            for key, future in futures.items():
                results[key] = future.result()

        failed = []
        for corner in corners:
            for kind in kinds:
                steps = [results[(corner, kind, offset)] for offset in offsets]
                faults = [found for found in steps if found["fault"]]
                checked = sum(1 for found in steps if found["checks"])
                edges = "; ".join(f"{ns(low)} to {ns(high)} ns" for low, high in windows(found["offset"] for found in faults))
                line = (f"{corner} {kind}: {len(steps)} steps of {args.step_ps} ps over {ns(offsets[0])} to "
                        f"{ns(offsets[-1])} ns before edge {references[(corner, kind)]['end_edge']}, "
                        f"{len(faults)} failing" + (f", reset {edges} before the edge" if faults else "") +
                        f"; {checked} steps with timing-check reports")
                say(line)
                for found in faults:
                    checks = sorted(set(found["checks"]))
                    checks = f"; timing checks failed in {', '.join(checks)}" if checks else ""
                    say(f"      {ns(found['offset'])} ns: {found['fault']} (ends at edge {found['end_edge']}, "
                        f"apb_pready fell {found['ready_after']} ps and apb_prdata changed {found['data_after']} ps "
                        f"after the reset{checks}; {os.path.basename(found['log'])})")
                if faults:
                    failed.append(f"{corner} {kind}: {len(faults)} of {len(steps)} steps fail, reset {edges} before the edge")
                checked_instances = sorted({name for found in steps for name in found["checks"]})
                if checked_instances:
                    say(f"      timing-check reports in {', '.join(checked_instances[:6])}"
                        + (f" and {len(checked_instances) - 6} more" if len(checked_instances) > 6 else ""))
        minutes = (time.time() - started) / 60.0
        say(f"Run time {minutes:.1f} minutes with {jobs} runs at a time")
        verdict = []
        for text in failed:
            verdict.append(f"FAIL  {name}: {text}")
        if not failed:
            verdict.append(f"PASS  {name}: no step fails on {args.top} ({', '.join(corners)}; {', '.join(kinds)})")
    except CannotRun as error:
        verdict = [f"FAIL  {name}: cannot run: {error}"]
        failed = [str(error)]
    for line in verdict:
        say(line)
    with open(os.path.join(args.out, "summary.txt") if os.path.isdir(args.out) else os.devnull, "w") as stream:
        stream.write(f"# Generated by checks/eco3_window/window.py ({args.command or 'make eco3-window'})\n")
        stream.write(f"# {args.label}\n")
        stream.write("\n".join(report) + "\n")
    return 1 if failed else 0


STEP_PS = 50

if __name__ == "__main__":
    sys.exit(main())
