"""Hand-off package of Fantail-OLC: collects the final views of both levels into one folder and
writes its manifest (file, size, SHA-256, the make target that made it and when, and whether a
rebuild repeats it byte for byte).

Use: python3 flow/handoff.py OUT_DIR RUN_NAME [--partition-build DIR] [--top-build DIR] [--check-dir DIR]
                            [--spares]
The folders default to build/olc_partition, build/fantail_olc and build/checks, or to
HANDOFF_PARTITION_BUILD, HANDOFF_TOP_BUILD and HANDOFF_CHECK_DIR where these are set. An ECO's
package is collected from the ECO's level builds and the folder of its own checks.
With --spares the package also holds a table of each level's spare and tie cells, read from the
level's final.def (spares/LEVEL_spares.tsv).
Every file of the package must exist and be non-empty; a missing one stops the collection with a
non-zero exit and no manifest. So does a final DEF without spare cells when --spares is given.
"""

import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
TOP_SPEF = {"slow": "slow", "typ": "nominal", "fast": "fast"}

# Whether a rebuild from the same commit gives the same bytes, seen on the SHA-256 of every file in
# two hand-offs of the same flow inputs (every stage's input hash equal) built in different folders:
# release-1 (make signoff of e56f981, 2026-12-25 04:01 UTC) and make handoff of 35d17b0 (2026-12-25
# 00:07 UTC). Every file not listed here was the same in both.
# The top's GDS differed only in the dates of its library and cell headers, which merge_gds.py now
# writes as zeros. The supply reports differed in the write dates of the files and runs that they
# name, which they now name by SHA-256 instead. Those of 35d17b0, the tap table too, also came from a
# power run on an older bench, 0.1 mW apart; written again from both builds' runs on the release
# bench, all six are identical. The reports name the folders that they read, so they repeat only
# under the same folder names. The documents differed because they changed between the two commits.
REPEATS = {
    "gds/fantail_olc.gds": "yes, GDS dates written as zeros",
    "supply/taps.csv": "yes",
    "supply/": "yes, under the same folder names",
    "doc/": "yes, a committed file",
    "spares/": "not compared, no second build of the spared levels",
}
REPEATS_HEADER = [
    "# repeats: whether a rebuild from the same commit gives the same bytes, from the SHA-256 of each file in the",
    "#   hand-offs of release-1 (make signoff of e56f981) and of make handoff of 35d17b0, two builds of the same",
    "#   flow inputs in different folders; REPEATS in flow/handoff.py says what differed and how it was fixed.",
    "#   This manifest itself does not repeat (commit, run, written and built).",
]


def repeats(name):
    for start, verdict in REPEATS.items():
        if name.startswith(start):
            return verdict
    return "yes"


# (name in the package, source, what makes it)
def package(part, top, checks):
    supply = os.path.join(checks, "supply")
    files = [
        ("gds/fantail_olc.gds", f"{top}/final.gds", "make final LEVEL=fantail_olc (gds: top merged with the partition copies)"),
        ("gds/olc_partition.gds", f"{part}/final.gds", "make final LEVEL=olc_partition (gds)"),
        ("lef/fantail_olc.lef", f"{top}/fantail_olc.lef", "make final LEVEL=fantail_olc (abstract)"),
        ("lef/olc_partition.lef", f"{part}/olc_partition.lef", "make final LEVEL=olc_partition (abstract)"),
    ]
    for corner in CORNERS:
        files.append((f"lib/fantail_olc_{corner}.lib", f"{top}/fantail_olc_{corner}.lib",
                      f"make final LEVEL=fantail_olc (timing_{corner})"))
    for corner in CORNERS:
        files.append((f"lib/olc_partition_{corner}.lib", f"{part}/olc_partition_{corner}.lib",
                      f"make final LEVEL=olc_partition (timing_{corner})"))
    files += [
        ("netlist/fantail_olc.v", f"{top}/final.v", "make final LEVEL=fantail_olc (final_report)"),
        ("netlist/olc_partition.v", f"{part}/final.v", "make final LEVEL=olc_partition (16_final)"),
    ]
    for corner in CORNERS:
        files.append((f"spef/fantail_olc_{corner}.spef", f"{top}/reports/{TOP_SPEF[corner]}.spef",
                      "make final LEVEL=fantail_olc (final_report)"))
    for corner in CORNERS:
        files.append((f"spef/olc_partition_{corner}.spef", f"{part}/final_{corner}.spef",
                      "make final LEVEL=olc_partition (16_final)"))
    for level, build in (("fantail_olc", top), ("olc_partition", part)):
        for mode in ("func", "shift"):
            files.append((f"sdc/{level}_{mode}.sdc", f"{build}/{level}_{mode}.sdc",
                          f"make mode-sdc LEVEL={level} (sdc_{mode})"))
    files += [
        ("supply/taps.csv", f"{supply}/taps.csv", "make check-em (supply runs of both levels)"),
        ("supply/taps.txt", f"{supply}/taps.txt", "make check-em (supply runs of both levels)"),
    ]
    for level in ("olc_partition", "fantail_olc"):
        for rail in ("VDD", "VSS"):
            files.append((f"supply/{level}_{rail}.txt", f"{supply}/{level}_{rail}.txt",
                          "make check-em check-ir (supply runs of both levels)"))
    files += [
        ("doc/integration.rst", "doc/integration.rst", "committed source"),
        ("doc/interface.rst", "doc/interface.rst", "committed source"),
    ]
    return files


# Spare and tie cells, as the spare stages name them (flow/spares/common.tcl)
SPARE_NAME = re.compile(r"spare_(g\d+)_")
SPARE_HEADER = "instance\tcell\tx_um\ty_um\torient\tgroup\ttie_nets"
CELL_LEF = os.path.join(os.environ.get("PDK_ROOT") or "/opt/pdk", "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


def pin_directions(lef):
    directions, cell, pin = {}, None, None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                cell = words[1]
            elif len(words) == 2 and words[0] == "PIN" and cell:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                directions[(cell, pin)] = words[1]
            elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and cell and pin:
                directions.pop((cell, pin), None)
            elif len(words) == 2 and words[0] == "END" and words[1] in (pin, cell):
                if words[1] == pin:
                    pin = None
                else:
                    cell = None
    return directions


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.MULTILINE)
    end = re.search(rf"^END {name}\b", text, re.MULTILINE)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"no {name} section in {path}")
    return text[start.end():end.start()]


def micrometres(value, units):
    # Exact decimals: DEF units are powers of ten or their halves
    places = next((places for places in range(7) if 10 ** places % units == 0), None)
    if places is None:
        raise ValueError(f"DEF units of {units} per um give no exact decimal")
    scaled = abs(value) * 10 ** places // units
    sign = "-" if value < 0 else ""
    return f"{sign}{scaled // 10 ** places}.{scaled % 10 ** places:0{places}d}" if places else f"{sign}{scaled}"


def spare_table(path, directions):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise ValueError(f"no UNITS DISTANCE MICRONS in {path}")
    units = int(units.group(1))

    cells = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not SPARE_NAME.match(words[1]):
            continue
        name, cell = words[1], words[2]
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None or words[place + 1] != "(" or words[place + 4] != ")":
            raise ValueError(f"spare cell {name} is not placed in {path}")
        x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
        if not any(direction for (master, _), direction in directions.items() if master == cell):
            raise ValueError(f"spare cell {name}: no pins of {cell} in {CELL_LEF}")
        cells[name] = {"cell": cell, "x": x, "y": y, "orient": orient, "nets": {}}
    if not cells:
        raise ValueError(f"no spare cells in {path}")

    # Net connections stop at the first option of the statement; the routing after it is skipped
    for statement in section(text, "NETS", path).split(";"):
        tokens = re.finditer(r"\S+", statement)
        if next(tokens, None) is None:
            continue
        net = next(tokens).group()
        for token in tokens:
            word = token.group()
            if word == "+":
                break
            if word != "(":
                continue
            instance, pin = next(tokens, None), next(tokens, None)
            if instance is None or pin is None:
                raise ValueError(f"net {net} cut short in {path}")
            instance, pin = instance.group(), pin.group()
            if instance in cells:
                if pin in cells[instance]["nets"]:
                    raise ValueError(f"spare cell {instance} pin {pin} is on two nets in {path}")
                cells[instance]["nets"][pin] = net

    rows = []
    for name, spare in sorted(cells.items()):
        cell = spare["cell"]
        # A tie cell is listed with its output net, every other spare with the nets on its inputs
        wanted = "OUTPUT" if cell.startswith("sg13g2_tie") else "INPUT"
        pins = sorted(pin for (master, pin), direction in directions.items() if master == cell and direction == wanted)
        open_pins = [pin for pin in pins if pin not in spare["nets"]]
        if not pins or open_pins:
            raise ValueError(f"spare cell {name} ({cell}) has no net on {' '.join(open_pins) or wanted.lower()} in {path}")
        nets = " ".join(f"{pin}={spare['nets'][pin]}" for pin in pins)
        rows.append("\t".join((name, cell, micrometres(spare["x"], units), micrometres(spare["y"], units),
                               spare["orient"], SPARE_NAME.match(name).group(1), nets)))
    lines = [
        "# Spare and tie cells of the level's final DEF, lower-left corner in um. Generated by flow/handoff.py; do not edit.",
        SPARE_HEADER,
        *rows,
    ]
    return "\n".join(lines) + "\n", len(rows), len({SPARE_NAME.match(name).group(1) for name in cells})


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True)
    return head.stdout.strip() + (" with uncommitted changes" if state.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(prog="flow/handoff.py")
    parser.add_argument("out")
    parser.add_argument("run")
    parser.add_argument("--partition-build", default=os.environ.get("HANDOFF_PARTITION_BUILD") or "build/olc_partition")
    parser.add_argument("--top-build", default=os.environ.get("HANDOFF_TOP_BUILD") or "build/fantail_olc")
    parser.add_argument("--check-dir", default=os.environ.get("HANDOFF_CHECK_DIR") or "build/checks")
    parser.add_argument("--spares", action="store_true")
    arguments = parser.parse_args()
    out, run = arguments.out, arguments.run
    files = package(arguments.partition_build, arguments.top_build, arguments.check_dir)
    levels = [("olc_partition", arguments.partition_build), ("fantail_olc", arguments.top_build)] if arguments.spares else []

    sources = [source for _, source, _ in files]
    if levels:
        sources += [CELL_LEF] + [f"{build}/final.def" for _, build in levels]
    missing = [source for source in sources if not os.path.isfile(source) or os.path.getsize(source) == 0]
    failures = [f"FAIL  handoff: {source} is missing or empty" for source in missing]

    # Spare tables, read before anything is written so that a failure leaves no package
    tables = []
    directions = pin_directions(CELL_LEF) if levels and CELL_LEF not in missing else {}
    for level, build in levels:
        definition = f"{build}/final.def"
        if definition in missing or CELL_LEF in missing:
            continue
        try:
            table, count, groups = spare_table(definition, directions)
        except ValueError as error:
            failures.append(f"FAIL  handoff: {error}")
            continue
        tables.append((f"spares/{level}_spares.tsv", definition, table, f"flow/handoff.py --spares (from {definition})"))
        print(f"spares {level}: {count} spare and tie cells in {groups} groups, from {definition}")
    if failures:
        for failure in failures:
            print(failure)
        sys.exit(1)
    if os.path.isdir(out):
        shutil.rmtree(out)
    rows = []
    for name, source, maker in files:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        made = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
        rows.append((name, os.path.getsize(target), sha256(target), maker, made.strftime("%Y-%m-%d %H:%M UTC"),
                     repeats(name)))
    for name, definition, table, maker in tables:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as stream:
            stream.write(table)
        made = datetime.datetime.fromtimestamp(os.path.getmtime(definition), datetime.timezone.utc)
        rows.append((name, os.path.getsize(target), sha256(target), maker, made.strftime("%Y-%m-%d %H:%M UTC"),
                     repeats(name)))
    lines = [
        "# Fantail-OLC hand-off manifest. Generated by flow/handoff.py (make handoff); do not edit.",
        f"# commit: {commit()}",
        f"# run: {run}",
        f"# written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"# from: {arguments.partition_build}, {arguments.top_build}, {arguments.check_dir}",
        *REPEATS_HEADER,
        "# file\tbytes\tsha256\tmade by\tbuilt\trepeats",
    ]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    with open(os.path.join(out, "MANIFEST.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    total = sum(row[1] for row in rows)
    print(f"PASS  handoff: {len(rows)} files, {total} bytes, in {out}; manifest {out}/MANIFEST.tsv")


if __name__ == "__main__":
    main()
