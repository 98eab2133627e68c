# Port latencies and the stream's drain of two copies of the top from f150/latency/latency_tb.sv, in one table

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import shlex
import subprocess
import sys

# Runs of each copy
RUNS = [
    ("transfers", ["+test=transfers"]),
    ("bist", ["+test=bist"]),
    ("u_part3", ["+test=stream", "+channel=3.0"]),
    ("u_part1", ["+test=stream", "+channel=1.2"]),
    ("u_part0", ["+test=stream", "+channel=0.0"]),
    ("all", ["+test=stream", "+channel=all"]),
    ("drain80", ["+test=drain", "+duty=80"]),
    ("drain95", ["+test=drain", "+duty=95"]),
]
DRAIN_RUNS = ("drain80", "drain95")

TRANSFERS = [
    ("top_read", "APB, top register read (ID)"),
    ("top_write", "APB, top register write (EPOCH_LEN)"),
    ("partition_write", "APB, partition register write (CARR_PHASE)"),
    ("bias_read", "APB, bias memory read (BIAS_STATE)"),
    ("partition3_read", "APB, read of u_part3 (INFO)"),
    ("partition2_read", "APB, read of u_part2 (INFO)"),
    ("partition1_read", "APB, read of u_part1 (INFO)"),
    ("partition0_read", "APB, read of u_part0 (INFO)"),
]

# A length seen in at most this share of the steps is listed with its phase
RARE_SHARE = 0.05
WORDS_PER_CHANNEL = 16
PARTITIONS = 4
EPOCH_CYCLES = 2000
QUEUED_WORDS = 16
# A drain run's share of ready cycles may stray this far from its duty, in percent
DUTY_TOLERANCE = 2.0

HEADER = re.compile(r"^MEASURE test (\S+) seed (\d+) smp_clk ([\d.]+) ns apb_pclk ([\d.]+) ns ID ([0-9a-f]{8})$")
TRANSFER = re.compile(r"^MEASURE transfer (\w+) (\d+) steps:((?: \d+x\d+\[-?[\d.]+,-?[\d.]+\])+)$")
LENGTH = re.compile(r"(\d+)x(\d+)\[(-?[\d.]+),(-?[\d.]+)\]")
BIST = re.compile(r"^MEASURE bist start_to_done (\d+) top_march (\d+) partition_march (\d+) (\d+) (\d+) (\d+) status ([0-9a-f]{8})$")
CHANNELS = re.compile(r"^MEASURE channels (\S+) enabled (\d+)$")
BOUNDARY = re.compile(r"^MEASURE boundary collector_issue (\d+) queue_read (\d+) first_word (\d+)$")
EPOCH = re.compile(r"^MEASURE epoch words (\d+) cycles (\d+)$")
DRAIN = re.compile(r"^MEASURE drain duty (\d+) epochs (\d+) cycles (\d+) ready (\d+) handshakes (\d+) queued (\d+) "
                   r"stalled (\d+) written (\d+) deepest (\d+) dropped ([0-9a-f]{8})$")
DRAIN_FIELDS = ("duty", "epochs", "cycles", "ready", "handshakes", "queued", "stalled", "written", "deepest")


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def inputs(source):
    description = os.path.join(source, "designs", "fantail_olc.json")
    try:
        with open(description) as stream:
            design = json.load(stream)
        files = design["files"]
        periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        smp_period = periods["smp_clk"]
        apb_period = periods["apb_pclk"]
        includes = design.get("inc") or []
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{description}: {error}")
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"{description} lists {path}, which does not exist")
    return (files + [f"+incdir+{path}" for path in includes],
            [f"+smp_period_ns={smp_period}", f"+apb_period_ns={apb_period}"], float(smp_period), float(apb_period))


def simulate(args, folder, name, files, plusargs):
    command = shlex.split(args.sim) + ["--top", "f150_latency_tb", "--define", "FUNCTIONAL", "--gate",
                                       "--limit", str(args.limit), "--threads", str(args.threads)]
    command += args.models + files + [args.bench] + plusargs + [f"+seed={args.seed}"]
    log_path = os.path.join(folder, f"{name}.log")
    with open(log_path, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.limit + 60).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            stream.write(f"\n{error}\n")
            status = -1
    return status, log_path


# Checks of one run's log; returns its MEASURE lines by kind
def read_run(status, log_path, test, smp_period, apb_period):
    with open(log_path) as stream:
        lines = stream.read().splitlines()
    if status in (124, 137, -1):
        raise Failed(f"timed out or could not start, log in {log_path}")
    if status == 127:
        raise Failed(f"no simulator, log in {log_path}")
    problems = [line for line in lines if re.search(r"error|fatal|assert", line, re.IGNORECASE)]
    if status != 0 or problems:
        raise Failed(f"exit status {status}: {problems[0] if problems else 'no message'}, log in {log_path}")
    measured = [line for line in lines if line.startswith("MEASURE ")]
    if not measured or measured[-1] != "MEASURE done":
        raise Failed(f"no 'MEASURE done' at the end, log in {log_path}")
    header = HEADER.match(measured[0])
    if not header:
        raise Failed(f"no 'MEASURE test' line first, log in {log_path}")
    if header.group(1) != test or abs(float(header.group(3)) - smp_period) > 1e-6 or abs(float(header.group(4)) - apb_period) > 1e-6:
        raise Failed(f"ran {header.group(1)} at {header.group(3)} and {header.group(4)} ns, not {test} at {smp_period} and {apb_period} ns, log in {log_path}")
    return int(header.group(5), 16), measured[1:-1]


def parse_transfers(lines, log_path):
    table = {}
    for line in lines:
        match = TRANSFER.match(line)
        if not match:
            raise Failed(f"unparsed line '{line}', log in {log_path}")
        lengths = [(int(length), int(count), float(earliest), float(latest))
                   for length, count, earliest, latest in LENGTH.findall(match.group(3))]
        if sum(count for _, count, _, _ in lengths) != int(match.group(2)):
            raise Failed(f"{match.group(1)}: the counts do not add up to {match.group(2)} steps, log in {log_path}")
        table[match.group(1)] = (int(match.group(2)), lengths)
    missing = [kind for kind, _ in TRANSFERS if kind not in table]
    if missing:
        raise Failed(f"no transfer line of {', '.join(missing)}, log in {log_path}")
    return table


def parse_bist(lines, log_path):
    matches = [BIST.match(line) for line in lines]
    if len(lines) != 1 or not matches[0]:
        raise Failed(f"not exactly one parsed 'MEASURE bist' line, log in {log_path}")
    values = [int(value) for value in matches[0].groups()[:6]]
    if matches[0].group(7) != "00000002":
        raise Failed(f"BIST_STATUS {matches[0].group(7)}, log in {log_path}")
    return values


def parse_stream(lines, log_path):
    enabled = 0
    boundaries = []
    epochs = []
    for line in lines:
        for pattern, found in ((CHANNELS, None), (BOUNDARY, boundaries), (EPOCH, epochs)):
            match = pattern.match(line)
            if match:
                if found is None:
                    enabled = int(match.group(2))
                else:
                    found.append(tuple(int(value) for value in match.groups()))
                break
        else:
            raise Failed(f"unparsed line '{line}', log in {log_path}")
    if enabled == 0:
        raise Failed(f"no 'MEASURE channels' line, log in {log_path}")
    if not boundaries or len(epochs) != len(boundaries):
        raise Failed(f"{len(boundaries)} boundaries and {len(epochs)} epochs on the stream, log in {log_path}")
    short = [words for words, _ in epochs if words != WORDS_PER_CHANNEL * enabled]
    if short:
        raise Failed(f"an epoch of {short[0]} words for {enabled} channels, log in {log_path}")
    return enabled, boundaries, epochs


# A drain run: every channel, every epoch whole, every word written taken, nothing dropped
def parse_drain(lines, log_path, duty, identity):
    enabled = []
    boundaries = []
    epochs = []
    drains = []
    for line in lines:
        for pattern, found in ((CHANNELS, enabled), (BOUNDARY, boundaries), (EPOCH, epochs), (DRAIN, drains)):
            match = pattern.match(line)
            if match:
                found.append(match)
                break
        else:
            raise Failed(f"unparsed line '{line}', log in {log_path}")
    channels = PARTITIONS * ((identity >> 8) & 0xFF)
    if len(enabled) != 1 or int(enabled[0].group(2)) != channels:
        raise Failed(f"not exactly one 'MEASURE channels' line with all {channels} channels, log in {log_path}")
    if len(drains) != 1:
        raise Failed(f"{len(drains)} 'MEASURE drain' lines, one expected, log in {log_path}")
    drain = dict(zip(DRAIN_FIELDS, (int(value) for value in drains[0].groups()[:-1])))
    drain["dropped"] = int(drains[0].group(10), 16)
    words = WORDS_PER_CHANNEL * channels
    problems = []
    if drain["duty"] != duty:
        problems.append(f"ran at {drain['duty']}%, not {duty}%")
    if drain["epochs"] < 1 or drain["cycles"] != drain["epochs"] * EPOCH_CYCLES:
        problems.append(f"{drain['cycles']} cycles counted for {drain['epochs']} epochs of {EPOCH_CYCLES}")
    if len(epochs) != drain["epochs"] or len(boundaries) != drain["epochs"]:
        problems.append(f"{len(boundaries)} boundaries and {len(epochs)} epochs on the stream, {drain['epochs']} expected")
    short = [int(epoch.group(1)) for epoch in epochs if int(epoch.group(1)) != words]
    if short:
        problems.append(f"an epoch of {short[0]} words, {words} expected")
    if drain["handshakes"] != drain["epochs"] * words or drain["written"] != drain["epochs"] * words:
        problems.append(f"{drain['written']} words written and {drain['handshakes']} taken, {drain['epochs'] * words} expected")
    if drain["dropped"] != 0:
        problems.append(f"DROPPED reads {drains[0].group(10)}")
    if drain["cycles"] and abs(100.0 * drain["ready"] / drain["cycles"] - duty) > DUTY_TOLERANCE:
        problems.append(f"ready in {drain['ready']} of {drain['cycles']} cycles at {duty}%")
    if not drain["stalled"] <= drain["queued"] <= drain["ready"] or drain["ready"] == 0:
        problems.append(f"{drain['stalled']} stalled, {drain['queued']} queued and {drain['ready']} ready cycles")
    if problems:
        raise Failed(f"{'; '.join(problems)}, log in {log_path}")
    drain["epoch_cycles"] = [int(epoch.group(2)) for epoch in epochs]
    drain["words"] = words
    return drain


def spread(values):
    values = sorted(set(values))
    return f"{values[0]}" if len(values) == 1 else f"{values[0]} to {values[-1]}"


def share(part, whole):
    return f"{part / whole:.2%}" if whole else "--"


def lengths_cell(steps, lengths):
    parts = []
    for length, count, earliest, latest in lengths:
        part = f"{length} x{count}"
        if count <= RARE_SHARE * steps:
            phase = f"{earliest:+.3f} ns" if earliest == latest else f"{earliest:+.3f} to {latest:+.3f} ns"
            part += f" (at {phase})"
        parts.append(part)
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", action="append", required=True, help="NAME=SOURCE, a copy made by flow/eco/source.sh")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--models", default="")
    parser.add_argument("--bench", default="f150/latency/latency_tb.sv")
    parser.add_argument("--command", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.models = args.models.split()
    table_path = os.path.join(args.out, "latency.txt")
    if os.path.exists(table_path):
        os.remove(table_path)
    start = datetime.datetime.now(datetime.timezone.utc)

    # Inputs
    copies = []
    try:
        for model in args.models + [args.bench]:
            if not os.path.isfile(model):
                raise CannotRun(f"no {model}")
        for item in args.copy:
            name, _, source = item.partition("=")
            if not name or not source:
                raise CannotRun(f"--copy {item} is not NAME=SOURCE")
            copies.append((name, source) + inputs(source))
    except CannotRun as error:
        print(f"FAIL  f150-latency: cannot run: {error}")
        return 1

    # Runs, a few at a time
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, source, files, periods, _, _ in copies:
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            for run, plusargs in RUNS:
                jobs[(name, run)] = pool.submit(simulate, args, folder, run, files, periods + plusargs)
    end = datetime.datetime.now(datetime.timezone.utc)

    # Judgement and figures
    failures = []
    results = {}
    identities = {}
    for name, source, _, _, smp_period, apb_period in copies:
        read = set()
        for run, plusargs in RUNS:
            status, log_path = jobs[(name, run)].result()
            test = plusargs[0].split("=")[1]
            try:
                identity, lines = read_run(status, log_path, test, smp_period, apb_period)
                read.add(identity)
                if test == "transfers":
                    results[(name, run)] = parse_transfers(lines, log_path)
                elif test == "bist":
                    results[(name, run)] = parse_bist(lines, log_path)
                elif test == "drain":
                    results[(name, run)] = parse_drain(lines, log_path, int(plusargs[1].split("=")[1]), identity)
                else:
                    results[(name, run)] = parse_stream(lines, log_path)
            except Failed as error:
                failures.append(f"FAIL  f150-latency: {name} {run}: {error}")
        if len(read) > 1:
            failures.append(f"FAIL  f150-latency: {name}: the runs read different IDs ({', '.join(f'{value:08x}' for value in sorted(read))})")
        identities[name] = min(read) if read else 0
    if failures:
        print("\n".join(failures))
        return 1

    # Table
    names = [copy[0] for copy in copies]
    stream_runs = ("u_part3", "u_part1", "u_part0", "all")
    rows = [["Figure (cycles)"] + [f"Revision {identities[name] & 0xFF}, {copy[4]:.3f} ns" for name, copy in zip(names, copies)]]
    for run, label in (("u_part3", "Boundary to first word, u_part3 channel 0"),
                       ("u_part1", "Boundary to first word, u_part1 channel 2"),
                       ("u_part0", "Boundary to first word, u_part0 channel 0"),
                       ("all", "Boundary to first word, every channel")):
        rows.append([label] + [spread(boundary[2] for boundary in results[(name, run)][1]) for name in names])
    rows.append(["Boundary to the collector's first read"] + [
        spread(boundary[0] for run in stream_runs for boundary in results[(name, run)][1]) for name in names])
    rows.append(["Dump queue, pair read to dump_tvalid"] + [
        spread(boundary[2] - boundary[1] for run in stream_runs for boundary in results[(name, run)][1]) for name in names])
    rows.append(["Epoch on the stream, every channel"] + [
        f"{spread(epoch[0] for epoch in results[(name, 'all')][2])} words in {spread(epoch[1] for epoch in results[(name, 'all')][2])}"
        for name in names])
    for kind, label in TRANSFERS:
        rows.append([label] + [lengths_cell(*results[(name, "transfers")][kind]) for name in names])
    rows.append(["Bank memory BIST, start to done"] + [str(results[(name, "bist")][0]) for name in names])
    rows.append(["Top BIST controller busy"] + [str(results[(name, "bist")][1]) for name in names])
    rows.append(["Partition BIST controllers busy"] + [spread(results[(name, "bist")][2:]) for name in names])
    for run in DRAIN_RUNS:
        drains = [results[(name, run)] for name in names]
        label = f"Drain at {drains[0]['duty']}% dump_tready"
        rows.append([f"{label}, ready cycles and handshakes"] + [
            f"{drain['ready']:,} and {drain['handshakes']:,}" for drain in drains])
        rows.append([f"{label}, ready with over {QUEUED_WORDS} words queued"] + [f"{drain['queued']:,}" for drain in drains])
        rows.append([f"{label}, of those with dump_tvalid low"] + [
            f"{drain['stalled']:,} ({share(drain['stalled'], drain['queued'])} of those, "
            f"{share(drain['stalled'], drain['ready'])} of all ready cycles)" for drain in drains])
        rows.append([f"{label}, epochs on the stream"] + [
            f"{drain['epochs']} of {drain['words']} words in {spread(drain['epoch_cycles'])}, DROPPED {drain['dropped']}"
            for drain in drains])
        rows.append([f"{label}, most words queued"] + [str(drain["deepest"]) for drain in drains])

    epochs = spread(len(results[(name, run)][1]) for name in names for run in stream_runs)
    steps = " and ".join(str(results[(name, "transfers")]["top_read"][0]) for name in names)
    text = [
        f"{args.command}, run {start:%Y-%m-%d} from {start:%H:%M:%S} to {end:%H:%M:%S} UTC",
        "",
        f"Four-state RTL simulation of {args.bench}, seed {args.seed}, {len(RUNS)} runs on each copy:",
    ]
    text += [f"  {source}, ID {identities[name]:08x}, smp_clk {smp_period:.3f} ns, apb_pclk {apb_period:.3f} ns"
             for name, source, _, _, smp_period, apb_period in copies]
    text += [
        "",
        "Stream figures count smp_clk cycles from the cycle in which the epoch strobe is high to the first",
        "cycle with dump_tvalid high (or with the collector's first read, or the queue's first pair read),",
        f"over {epochs} epochs of 2,000 cycles with dump_tready held high. An epoch on the stream counts the",
        "cycles from its first word to its last. APB figures count apb_pclk cycles from the edge that ends the",
        f"setup phase to the edge at which apb_pready is taken high, as length x transfers over {steps}",
        f"phase steps of 0.1 ns. A length seen in at most {RARE_SHARE:.0%} of the steps gives the time from the nearest",
        "smp_clk rising edge to that setup edge. BIST figures count smp_clk cycles.",
        "",
        "Drain runs enable every channel and drive dump_tready high at random in 80% or 95% of the cycles",
        "from the first boundary on, from a seed of their own, so that both copies see the same pattern. Over",
        f"{spread(results[(name, run)]['epochs'] for name in names for run in DRAIN_RUNS)} epochs of 2,000 cycles from that boundary they count the ready cycles, the handshakes,",
        f"the ready cycles with more than {QUEUED_WORDS} words in the queue (queue_level) and those of them with",
        "dump_tvalid low. Each run checks that every epoch's words reach the stream, that the stream takes",
        "every word written into the queue, and that DROPPED reads 0 at the end.",
        "",
    ]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for number, row in enumerate(rows):
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    with open(table_path, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"PASS  f150-latency: {len(jobs)} runs, every expected MEASURE line found, table in {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
