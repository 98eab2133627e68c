"""Open shares of the clock gates from a simulation log, judged against lp/gate_activity.tsv."""

import argparse
import re
import sys

NAME = "lp-gate-activity"
LINE = re.compile(
    r"GATE_ACTIVITY (\S+) clocks (\d+) open (\d+) unknown (\d+) late_unknown (\d+) pulses (\d+)"
)
SCOPES = ("each", "mean")


def fail(text):
    print(f"FAIL  {NAME}: {text}")


# Instance patterns: '*' stands for any run of characters, everything else is literal, so that
# the brackets of generate names need no escape
def pattern_regex(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)) + "$")


def read_log(path):
    gates = {}
    problems = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, text in enumerate(log, 1):
            text = text.rstrip("\n")
            if "GATE_ACTIVITY" not in text:
                continue
            match = LINE.fullmatch(text.strip())
            if not match:
                problems.append(f"unparsed line {number} of {path}: {text.strip()[:160]}")
                continue
            name = match.group(1)
            clocks, opened, unknown, late, pulses = (int(value) for value in match.groups()[1:])
            if name in gates:
                problems.append(f"{name} printed twice (line {number})")
                continue
            gates[name] = {"clocks": clocks, "open": opened, "unknown": unknown, "late": late, "pulses": pulses}
    return gates, problems


def read_table(path):
    rows = []
    problems = []
    with open(path, encoding="utf-8") as table:
        for number, text in enumerate(table, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if fields[0] == "pattern":
                continue
            if len(fields) != 4:
                problems.append(f"unparsed line {number} of {path}: {len(fields)} fields, not 4")
                continue
            pattern, scope, bound, reason = (field.strip() for field in fields)
            try:
                limit = float(bound)
            except ValueError:
                problems.append(f"unparsed line {number} of {path}: bound '{bound}' is not a number")
                continue
            if scope not in SCOPES or not pattern or not reason or not 0.0 <= limit <= 100.0:
                problems.append(f"unparsed line {number} of {path}: needs a pattern, each or mean, a percentage and a reason")
                continue
            rows.append({"line": number, "pattern": pattern, "scope": scope, "limit": limit,
                         "regex": pattern_regex(pattern), "reason": reason})
    return rows, problems


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("table")
    parser.add_argument("--shares", help="write every instance's counts and share to this file")
    parser.add_argument("--no-bounds", action="store_true",
                        help="print the shares of a run other than the workload, whose bounds the table does not give")
    arguments = parser.parse_args()

    for path in (arguments.log, arguments.table):
        try:
            open(path, encoding="utf-8").close()
        except OSError as error:
            fail(f"cannot run: {error}")
            return 1
    gates, problems = read_log(arguments.log)
    rows, table_problems = read_table(arguments.table)
    problems += table_problems
    if not gates:
        problems.append(f"cannot run: no GATE_ACTIVITY line in {arguments.log}")
    if not rows:
        problems.append(f"cannot run: no bound in {arguments.table}")
    for problem in problems:
        fail(problem)
    if problems:
        return 1

    # Counts that cannot be judged. A share is taken over the clocks with a known enable; an
    # enable that turns unknown again after it was known would hide openings.
    failures = []
    for name, gate in sorted(gates.items()):
        known = gate["clocks"] - gate["unknown"]
        gate["known"] = known
        gate["share"] = percent(gate["open"], known)
        if gate["pulses"] != gate["open"] + gate["unknown"]:
            failures.append(f"{name}: {gate['pulses']} gated clock pulses, but {gate['open']} open and "
                            f"{gate['unknown']} unknown clocks")
        if known <= 0:
            failures.append(f"{name}: no clock with a known enable ({gate['clocks']} clocks)")
        if gate["late"]:
            failures.append(f"{name}: enable unknown in {gate['late']} clocks after it was known")

    # Every instance under exactly one row of each kind, every row over some instance
    matched = {row["line"]: [name for name in sorted(gates) if row["regex"].match(name)] for row in rows}
    for row in rows:
        if not matched[row["line"]]:
            failures.append(f"line {row['line']} of the table ({row['pattern']}) matches no gate instance")
    for name in sorted(gates):
        each = [row for row in rows if row["scope"] == "each" and name in matched[row["line"]]]
        if not each:
            failures.append(f"{name}: no row of the table bounds this gate")
        elif len(each) > 1:
            failures.append(f"{name}: lines {', '.join(str(row['line']) for row in each)} of the table all bound this gate")
        else:
            gates[name]["row"] = each[0]

    # Bounds
    summary = []
    for row in rows:
        names = matched[row["line"]]
        if not names:
            continue
        shares = [gates[name]["share"] for name in names]
        if row["scope"] == "mean":
            worst = sum(shares) / len(shares)
            worst_name = f"mean of {len(names)}"
            over = [f"mean of {len(names)} instances of {row['pattern']}: {worst:.3f}% open, bound {row['limit']:g}%"] \
                if worst > row["limit"] else []
        else:
            worst_name = max(names, key=lambda name: gates[name]["share"])
            worst = gates[worst_name]["share"]
            over = [f"{name}: {gates[name]['share']:.3f}% open ({gates[name]['open']} of {gates[name]['known']} clocks), "
                    f"bound {row['limit']:g}% (line {row['line']} of the table)"
                    for name in names if gates[name]["share"] > row["limit"]]
        if not arguments.no_bounds:
            failures += over
        unknown = max(percent(gates[name]["unknown"], gates[name]["clocks"]) for name in names)
        summary.append((row, len(names), min(shares), sum(shares) / len(shares), max(shares), unknown, worst_name, bool(over)))

    # Table of shares, one line a row of the bounds
    clocks = max(gate["clocks"] for gate in gates.values())
    print(f"      {len(gates)} gates, up to {clocks} clocks after reset, log {arguments.log}")
    print(f"      {'pattern':<58} {'scope':<5} {'n':>4} {'min %':>8} {'mean %':>8} {'max %':>8} {'bound %':>8} "
          f"{'unknown %':>9}  worst")
    for row, count, low, mean, high, unknown, worst_name, over in summary:
        bound = "-" if arguments.no_bounds else f"{row['limit']:g}"
        mark = " OVER" if over and not arguments.no_bounds else ""
        print(f"      {row['pattern']:<58} {row['scope']:<5} {count:>4} {low:>8.3f} {mean:>8.3f} {high:>8.3f} {bound:>8} "
              f"{unknown:>9.2f}  {worst_name}{mark}")

    if arguments.shares:
        with open(arguments.shares, "w", encoding="utf-8") as output:
            output.write("instance\tclocks\topen\tunknown\topen_percent_of_known\trow\n")
            for name, gate in sorted(gates.items()):
                row = gate.get("row")
                output.write(f"{name}\t{gate['clocks']}\t{gate['open']}\t{gate['unknown']}\t{gate['share']:.4f}\t"
                             f"{row['pattern'] if row else '-'}\n")

    for failure in failures:
        fail(failure)
    if failures:
        return 1
    if arguments.no_bounds:
        print(f"PASS  {NAME}: {len(gates)} gates counted, bounds not applied to this run")
    else:
        print(f"PASS  {NAME}: {len(gates)} gates within the {len(rows)} bounds of {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
