# Drain cases and data order of the dump queue alone, from f150/queue/queue_tb.sv, in one table; --bad runs wrong edits

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import shlex
import subprocess
import sys

TESTS = ("case_a", "case_b", "order")

# Case A: window 0 without a low cycle, then one low cycle at window cycles 20 to 25
CASE_A_LOWS = [-1, 20, 21, 22, 23, 24, 25]
CASE_B_WINDOWS = 3
WINDOW_CYCLES = 100
FILL_WORDS = 200
SETTLE_CYCLES = 40
QUEUED_WORDS = 16
CAPACITY = 1024
# The order test must pass the pointers round the SRAMs several times
ORDER_WORDS = 8 * CAPACITY

QUEUE_FILE = "olc_dump_queue.sv"
WRAPPER_FILE = "olc_sram_512x64.sv"

# Wrong edits, each of which must end in a data mismatch on the late-output model: name, copy,
# model, then per file the pattern and its replacement, each of which must match exactly once
BAD_RUNS = [
    ("no_read_spacing", "f150", "late", [(QUEUE_FILE, r"\n *&& !read_stage1\n", "\n")]),
    ("no_read_spacing_no_assertion", "f150", "late",
     [(QUEUE_FILE, r"\n *&& !read_stage1\n", "\n"),
      (WRAPPER_FILE, r"\n *a_read_spaced: assert property[^;]*;\n", "\n")]),
    ("capture_first_edge", "f150", "late", [(WRAPPER_FILE, r"if \(read_second\) begin", "if (read_first) begin")]),
    ("revision_4", "eco3", "late", []),
]
# Runs that show what the kit model cannot see; printed, not judged
SHOWN_RUNS = [
    ("capture_first_edge", "f150", "kit", [(WRAPPER_FILE, r"if \(read_second\) begin", "if (read_first) begin")]),
]

HEADER = re.compile(r"^MEASURE test (\S+) seed (\d+) period ([\d.]+) ns model (\S+)$")
WINDOW = re.compile(r"^MEASURE window (\S+) (\d+) low (-?\d+) cycles (\d+) ready (\d+) handshakes (\d+) queued (\d+) "
                    r"stalled (\d+) first_stall (-?\d+) written (\d+) level (\d+) (\d+)$")
WINDOW_FIELDS = ("index", "low", "cycles", "ready", "handshakes", "queued", "stalled", "first_stall", "written",
                 "level_start", "level_end")
ORDER = re.compile(r"^MEASURE order written (\d+) taken (\d+) mismatches (\d+) deepest (\d+) full_cycles (\d+)$")
ORDER_FIELDS = ("written", "taken", "mismatches", "deepest", "full_cycles")
MISMATCH = re.compile(r"MISMATCH word")


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


# The queue and its SRAM wrapper as the copy's design description lists them, and its clock period
def inputs(source):
    description = os.path.join(source, "designs", "fantail_olc.json")
    try:
        with open(description) as stream:
            design = json.load(stream)
        files = design["files"]
        period = float({clock["port"]: clock["period_ns"] for clock in design["clocks"]}["smp_clk"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{description}: {error}")
    found = {}
    for name in (WRAPPER_FILE, QUEUE_FILE):
        paths = [path for path in files if os.path.basename(path) == name]
        if len(paths) != 1:
            raise CannotRun(f"{description} lists {len(paths)} files named {name}, one expected")
        if not os.path.isfile(paths[0]):
            raise CannotRun(f"{description} lists {paths[0]}, which does not exist")
        found[name] = paths[0]
    return found, period


# A copy of the unit's files with the edits applied
def edited(files, edits, folder):
    files = dict(files)
    for name in files:
        changes = [(pattern, replacement) for file_name, pattern, replacement in edits if file_name == name]
        if not changes:
            continue
        with open(files[name]) as stream:
            text = stream.read()
        for pattern, replacement in changes:
            text, count = re.subn(pattern, replacement, text)
            if count != 1:
                raise CannotRun(f"the edit '{pattern}' matches {count} times in {files[name]}, once expected")
        os.makedirs(folder, exist_ok=True)
        files[name] = os.path.join(folder, name)
        with open(files[name], "w") as stream:
            stream.write(text)
    return files


def simulate(args, folder, test, files, model, period):
    command = shlex.split(args.sim) + ["--top", "f150_queue_tb", "--define", "FUNCTIONAL",
                                       "--limit", str(args.limit), "--threads", str(args.threads)]
    command += args.models[model] + [files[WRAPPER_FILE], files[QUEUE_FILE], args.bench]
    command += [f"+test={test}", f"+model={model}", f"+period_ns={period}", f"+seed={args.seed}"]
    log_path = os.path.join(folder, f"{test}.log")
    with open(log_path, "w") as stream:
        stream.write(" ".join(shlex.quote(part) for part in command) + "\n")
        stream.flush()
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.limit + 60).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            stream.write(f"\n{error}\n")
            status = -1
    return status, log_path


# Checks of one run's log; returns its MEASURE lines between the header and the end
def read_run(status, log_path, test, period, model):
    with open(log_path) as stream:
        lines = stream.read().splitlines()[1:]
    if status in (124, 137, -1):
        raise Failed(f"timed out or could not start, log in {log_path}")
    if status == 127:
        raise Failed(f"no simulator, log in {log_path}")
    mismatches = [line for line in lines if MISMATCH.search(line)]
    if mismatches:
        raise Failed(f"data mismatch: {mismatches[0].strip()}, log in {log_path}")
    problems = [line for line in lines if re.search(r"error|fatal|assert", line, re.IGNORECASE)]
    if status != 0 or problems:
        raise Failed(f"exit status {status}: {problems[0].strip() if problems else 'no message'}, log in {log_path}")
    measured = [line for line in lines if line.startswith("MEASURE ")]
    if not measured or measured[-1] != "MEASURE done":
        raise Failed(f"no 'MEASURE done' at the end, log in {log_path}")
    header = HEADER.match(measured[0])
    if not header:
        raise Failed(f"no 'MEASURE test' line first, log in {log_path}")
    if header.group(1) != test or header.group(4) != model or abs(float(header.group(3)) - period) > 1e-6:
        raise Failed(f"ran {header.group(1)} on {header.group(4)} at {header.group(3)} ns, not {test} on {model} at "
                     f"{period} ns, log in {log_path}")
    return measured[1:-1]


# Windows of a directed case and the closing drain; every window must be the case as defined
def parse_case(lines, log_path, test):
    windows = []
    drains = []
    for line in lines:
        window = WINDOW.match(line)
        drain = ORDER.match(line)
        if window and window.group(1) == test:
            windows.append(dict(zip(WINDOW_FIELDS, (int(value) for value in window.groups()[1:]))))
        elif drain:
            drains.append(dict(zip(ORDER_FIELDS, (int(value) for value in drain.groups()))))
        else:
            raise Failed(f"unparsed line '{line}', log in {log_path}")
    lows = CASE_A_LOWS if test == "case_a" else [-1] * CASE_B_WINDOWS
    problems = []
    if [window["index"] for window in windows] != list(range(len(lows))) or [window["low"] for window in windows] != lows:
        problems.append(f"windows {[(window['index'], window['low']) for window in windows]}, not {list(enumerate(lows))}")
    for window in windows:
        ready = WINDOW_CYCLES - (window["low"] >= 0)
        written = (WINDOW_CYCLES,) if test == "case_a" else (WINDOW_CYCLES * 2 // 3, WINDOW_CYCLES * 2 // 3 + 1)
        if window["cycles"] != WINDOW_CYCLES or window["ready"] != ready:
            problems.append(f"window {window['index']}: ready in {window['ready']} of {window['cycles']} cycles, "
                            f"{ready} of {WINDOW_CYCLES} expected")
        if window["written"] not in written:
            problems.append(f"window {window['index']}: {window['written']} words written, the pattern gives {written}")
        if window["queued"] != window["ready"]:
            problems.append(f"window {window['index']}: over {QUEUED_WORDS} words queued in {window['queued']} of "
                            f"{window['ready']} ready cycles, every one expected")
        if window["handshakes"] > window["ready"] or window["stalled"] != window["ready"] - window["handshakes"]:
            problems.append(f"window {window['index']}: {window['handshakes']} handshakes and {window['stalled']} "
                            f"stalled in {window['ready']} ready cycles")
    problems += check_drain(drains, False)
    if problems:
        raise Failed(f"{'; '.join(problems)}, log in {log_path}")
    return windows, drains[0]


def parse_order(lines, log_path):
    drains = []
    for line in lines:
        drain = ORDER.match(line)
        if not drain:
            raise Failed(f"unparsed line '{line}', log in {log_path}")
        drains.append(dict(zip(ORDER_FIELDS, (int(value) for value in drain.groups()))))
    problems = check_drain(drains, True)
    if problems:
        raise Failed(f"{'; '.join(problems)}, log in {log_path}")
    return drains[0]


def check_drain(drains, full):
    if len(drains) != 1:
        return [f"{len(drains)} 'MEASURE order' lines, one expected"]
    drain = drains[0]
    problems = []
    if drain["written"] != drain["taken"] or drain["written"] == 0:
        problems.append(f"{drain['written']} words written and {drain['taken']} taken")
    if drain["mismatches"] != 0:
        problems.append(f"{drain['mismatches']} words out of order or wrong")
    if full and (drain["written"] < ORDER_WORDS or drain["deepest"] != CAPACITY or drain["full_cycles"] == 0):
        problems.append(f"{drain['written']} words, at most {drain['deepest']} queued, full in {drain['full_cycles']} "
                        f"cycles; at least {ORDER_WORDS} words and a full queue expected")
    return problems


def judge(status, log_path, test, period, model):
    lines = read_run(status, log_path, test, period, model)
    if test == "order":
        return parse_order(lines, log_path)
    return parse_case(lines, log_path, test)


def window_cell(window, first):
    text = f"{window['handshakes']} of {window['ready']}, {window['stalled']} stalled"
    if first and window["stalled"]:
        text += f" at {window['first_stall']}"
    return text + f", level {window['level_start']} to {window['level_end']}"


def case_b_total(windows):
    return (f"{sum(window['handshakes'] for window in windows)} of {sum(window['ready'] for window in windows)}, "
            f"level {windows[0]['level_start']} to {windows[-1]['level_end']}, "
            f"{sum(window['written'] for window in windows)} written")


def table(args, runs, results, start, end):
    rows = [["Figure"] + [f"Revision {revision}, {model_name}" for _, _, revision, model_name, _, _ in runs]]
    for index, low in enumerate(CASE_A_LOWS):
        label = "Case A, dump_tready high throughout" if low < 0 else \
            f"Case A, dump_tready low in window cycle {low} ({'pair write' if low % 2 == 0 else 'read slot'})"
        rows.append([label] + [window_cell(results[(run[0], "case_a")][0][index], True) for run in runs])
    for index in range(CASE_B_WINDOWS):
        rows.append([f"Case B, window {index}"] + [
            f"{window_cell(results[(run[0], 'case_b')][0][index], False)}, {results[(run[0], 'case_b')][0][index]['written']} written"
            for run in runs])
    rows.append([f"Case B, the {CASE_B_WINDOWS} windows"] + [case_b_total(results[(run[0], "case_b")][0]) for run in runs])
    rows.append(["Order test, words written and taken in order"] + [
        f"{results[(run[0], 'order')]['taken']:,} of {results[(run[0], 'order')]['written']:,}" for run in runs])
    rows.append(["Order test, most words queued, cycles full"] + [
        f"{results[(run[0], 'order')]['deepest']}, {results[(run[0], 'order')]['full_cycles']:,}" for run in runs])
    rows.append(["Cases A and B, words taken in order after the drain"] + [
        f"{results[(run[0], 'case_a')][1]['taken']} and {results[(run[0], 'case_b')][1]['taken']}" for run in runs])

    text = [
        f"{args.command}, run {start:%Y-%m-%d} from {start:%H:%M:%S} to {end:%H:%M:%S} UTC",
        "",
        f"Four-state RTL simulation of {args.bench} on the dump queue alone, seed {args.seed}, {len(TESTS)} runs each:",
    ]
    for name, source, revision, model_name, files, period in runs:
        text.append(f"  {name}: {files[QUEUE_FILE]} and {files[WRAPPER_FILE]}, {model_name}, clock {period:.3f} ns")
    text += [
        "",
        "The kit model is the kit's behavioural 512x64 SRAM, whose word appears at the read edge. The",
        "late-output model (f150/queue/sram_512x64_late.sv) drives the word only at the edge after the",
        "read, and X where a second read meets that edge, so that a capture one edge early takes the old",
        "word or X.",
        "",
        f"Both cases fill the queue with {FILL_WORDS} words with dump_tready low, then start the writer with",
        f"dump_tready high, and count over windows of {WINDOW_CYCLES} cycles from {SETTLE_CYCLES} cycles after the writer's",
        "first word. Case A writes a word every cycle, so that pair writes fall on the even window cycles",
        "and reads on the odd ones, and takes dump_tready low in exactly one cycle of each window after",
        "window 0. Case B writes two words and then idles a cycle, with dump_tready high throughout.",
        "Each cell gives the handshakes in the ready cycles, the ready cycles with dump_tvalid low while",
        f"more than {QUEUED_WORDS} words are queued (stalled, in case A with the window cycle of the first),",
        "and queue_level at the window's start and after its last cycle.",
        "",
        "Every run ends with a drain, and every word that leaves the queue is compared with a reference",
        "FIFO (data and dump_tlast). The order test fills the queue to full and then runs segments of",
        "random write pattern and dump_tready duty, with one whole drain to empty among them.",
        "",
    ]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for number, row in enumerate(rows):
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", action="append", required=True, help="NAME=SOURCE, a copy made by flow/eco/source.sh")
    parser.add_argument("--run", action="append", default=[], help="NAME:MODEL, a copy and an SRAM model to measure")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--kit", required=True, help="the kit's SRAM model files")
    parser.add_argument("--late", default="f150/queue/sram_512x64_late.sv")
    parser.add_argument("--bench", default="f150/queue/queue_tb.sv")
    parser.add_argument("--command", required=True)
    parser.add_argument("--bad", action="store_true", help="run the wrong edits; passes only if each ends in a data mismatch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.models = {"kit": args.kit.split(), "late": [args.late]}
    model_names = {"kit": "kit model", "late": "late-output model"}
    check = "f150-queue-bad" if args.bad else "f150-queue"
    table_path = os.path.join(args.out, "bad.txt" if args.bad else "queue.txt")
    if os.path.exists(table_path):
        os.remove(table_path)
    start = datetime.datetime.now(datetime.timezone.utc)

    # Inputs
    runs = []
    try:
        for path in args.models["kit"] + args.models["late"] + [args.bench]:
            if not os.path.isfile(path):
                raise CannotRun(f"no {path}")
        copies = {}
        for item in args.copy:
            name, _, source = item.partition("=")
            if not name or not source:
                raise CannotRun(f"--copy {item} is not NAME=SOURCE")
            copies[name] = (source,) + inputs(source)
        if args.bad:
            planned = [(name, copy, model, edits, True) for name, copy, model, edits in BAD_RUNS]
            planned += [(name, copy, model, edits, False) for name, copy, model, edits in SHOWN_RUNS]
        else:
            planned = []
            for item in args.run:
                copy, _, model = item.partition(":")
                planned.append((copy, copy, model, [], True))
            if not planned:
                raise CannotRun("no --run given")
        for name, copy, model, edits, judged in planned:
            if copy not in copies or model not in args.models:
                raise CannotRun(f"{name} names copy {copy} and model {model}, which are not given")
            source, files, period = copies[copy]
            files = edited(files, edits, os.path.join(args.out, f"{name}_{model}", "rtl"))
            revision = "4" if copy == "eco3" else "5" if copy == "f150" else copy
            runs.append((f"{name}_{model}", source, revision, model_names[model], files, period, model, judged))
    except CannotRun as error:
        print(f"FAIL  {check}: cannot run: {error}")
        return 1

    # Runs, a few at a time
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, _, _, _, files, period, model, _ in runs:
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            for test in TESTS:
                jobs[(name, test)] = pool.submit(simulate, args, folder, test, files, model, period)
    end = datetime.datetime.now(datetime.timezone.utc)

    # Judgement
    failures = {}
    results = {}
    for name, _, _, _, _, period, model, _ in runs:
        failures[name] = []
        for test in TESTS:
            status, log_path = jobs[(name, test)].result()
            try:
                results[(name, test)] = judge(status, log_path, test, period, model)
            except Failed as error:
                failures[name].append(f"{test}: {error}")

    if args.bad:
        text = [f"{args.command}, run {start:%Y-%m-%d} from {start:%H:%M:%S} to {end:%H:%M:%S} UTC", ""]
        wrong = []
        for name, _, _, _, _, _, _, judged in runs:
            mismatched = [failure for failure in failures[name] if "data mismatch" in failure]
            if judged:
                outcome = "failed on a data mismatch, as it must" if mismatched else \
                    "failed, but on no data mismatch" if failures[name] else "passed"
                if not mismatched:
                    wrong.append(name)
            else:
                outcome = f"shown only: {'failed' if failures[name] else 'passed'}"
            text.append(f"{name}: {outcome}")
            text += [f"    {failure}" for failure in failures[name]]
        with open(table_path, "w") as stream:
            stream.write("\n".join(text) + "\n")
        print("\n".join(text))
        if wrong:
            print(f"FAIL  {check}: {', '.join(wrong)} did not end in a data mismatch")
            return 1
        print(f"PASS  {check}: every wrong edit ended in a data mismatch, summary in {table_path}")
        return 0

    messages = [f"FAIL  {check}: {name} {failure}" for name in failures for failure in failures[name]]
    if messages:
        print("\n".join(messages))
        return 1
    text = table(args, [run[:6] for run in runs], results, start, end)
    with open(table_path, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"PASS  {check}: {len(jobs)} runs, every expected MEASURE line found, every word in order, table in {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
