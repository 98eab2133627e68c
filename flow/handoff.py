"""Hand-off package of Fantail-OLC: collects the final views of both levels into one folder and
writes its manifest (file, size, SHA-256, the stage that made it and when, and whether a second
package of the same commit holds the same bytes).

Use: python3 flow/handoff.py OUT_DIR RUN_NAME [--partition-build DIR] [--top-build DIR] [--check-dir DIR]
                            [--spares] [--compare PACKAGE [--compare-run NAME]]
The folders default to build/olc_partition, build/fantail_olc and build/checks, or to
HANDOFF_PARTITION_BUILD, HANDOFF_TOP_BUILD and HANDOFF_CHECK_DIR where these are set. An ECO's
package is collected from the ECO's level builds and the folder of its own checks.
A level build's folder is named after its level (build/LEVEL). A file's maker is the stage of that
level that writes it, as make handoff-stages LEVEL=LEVEL lists the stages of flow/LEVEL/level.mk;
a supply report's maker is the supply check on the layouts that the report names.
With --spares the package also holds a table of each level's spare and tie cells, read from the
level's final.def (spares/LEVEL_spares.tsv).
With --compare, each file's SHA-256 is compared with the same file in a second package of the same
commit: its folder, whose files are read, or its MANIFEST.tsv alone. NAME defaults to the run that
the second manifest names.
Every file of the package must exist and be non-empty and have exactly one maker; otherwise the
collection stops with a non-zero exit and no package. So does a final DEF without spare cells when
--spares is given, or a second package of another commit.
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
LEVEL_TOPS = {"partition": "olc_partition", "top": "fantail_olc"}

# Files that a stage script writes beside its stage's output, so that the stage running the script
# is their maker. A new final script needs its line here, or the collection finds no maker.
SIDE_OUTPUTS = {
    "flow/common/final.tcl": ("final.def", "final.v", "final_slow.spef", "final_typ.spef", "final_fast.spef"),
    "flow/fantail_olc/final_report.tcl": ("final.def", "final.v", "final.sdc", "reports/nominal.spef",
                                          "reports/slow.spef", "reports/fast.spef"),
}

# What lets a file repeat in another folder, or keeps it from doing so, written after the verdict.
# The top's GDS once differed in the dates of its library and cell headers, and the supply reports
# in the write dates of the files that they name (release-1 against make handoff of 35d17b0).
REPEAT_NOTES = (
    ("gds/fantail_olc.gds", "GDS dates written as zeros"),
    ("supply/taps.csv", ""),
    ("supply/", "the report names the folders that it read"),
)


class MakerError(Exception):
    pass


# (name in the package, source, origin): ("level", build, file in the build), ("supply",) or ("committed",)
def package(part, top, checks):
    supply = os.path.join(checks, "supply")

    def level_file(name, build, relative):
        return (name, os.path.join(build, relative), ("level", build, relative))

    files = [
        level_file("gds/fantail_olc.gds", top, "final.gds"),
        level_file("gds/olc_partition.gds", part, "final.gds"),
        level_file("lef/fantail_olc.lef", top, "fantail_olc.lef"),
        level_file("lef/olc_partition.lef", part, "olc_partition.lef"),
    ]
    files += [level_file(f"lib/fantail_olc_{corner}.lib", top, f"fantail_olc_{corner}.lib") for corner in CORNERS]
    files += [level_file(f"lib/olc_partition_{corner}.lib", part, f"olc_partition_{corner}.lib") for corner in CORNERS]
    files += [
        level_file("netlist/fantail_olc.v", top, "final.v"),
        level_file("netlist/olc_partition.v", part, "final.v"),
    ]
    files += [level_file(f"spef/fantail_olc_{corner}.spef", top, f"reports/{TOP_SPEF[corner]}.spef") for corner in CORNERS]
    files += [level_file(f"spef/olc_partition_{corner}.spef", part, f"final_{corner}.spef") for corner in CORNERS]
    for level, build in (("fantail_olc", top), ("olc_partition", part)):
        files += [level_file(f"sdc/{level}_{mode}.sdc", build, f"{level}_{mode}.sdc") for mode in ("func", "shift")]
    names = ["taps.csv", "taps.txt"] + [f"{level}_{rail}.txt" for level in ("olc_partition", "fantail_olc") for rail in ("VDD", "VSS")]
    files += [(f"supply/{name}", os.path.join(supply, name), ("supply",)) for name in names]
    files += [(f"doc/{name}", f"doc/{name}", ("committed",)) for name in ("integration.rst", "interface.rst")]
    return files


def level_stages(build, role):
    level = os.path.basename(os.path.normpath(build))
    if not os.path.isfile(os.path.join("flow", level, "level.mk")):
        raise MakerError(f"no maker for {build}: no level {level} (flow/{level}/level.mk)")

    # A fresh make of the level, free of the settings of any make that runs this script
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "LEVEL")}
    command = ["make", "-s", "--no-print-directory", "handoff-stages", f"LEVEL={level}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=300)
    except subprocess.TimeoutExpired:
        raise MakerError(f"no maker for {build}: {' '.join(command)} took over 300 s")
    if result.returncode != 0:
        reason = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise MakerError(f"no maker for {build}: {' '.join(command)} ended with {result.returncode}: {reason}")

    info = {"level": level, "stages": {}, "merges": None}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "level" and len(fields) == 5:
            info["top"], info["build_dir"], info["log_dir"] = fields[2:]
        elif fields[0] == "stage" and len(fields) == 5:
            info["stages"][fields[1]] = {"target": fields[2], "output": fields[3], "script": fields[4]}
        elif fields[0] == "merges" and len(fields) == 2:
            info["merges"] = fields[1]
        else:
            raise MakerError(f"no maker for {build}: unparsed line from {' '.join(command)}: {line!r}")
    if "top" not in info or not info["stages"]:
        raise MakerError(f"no maker for {build}: {' '.join(command)} listed no level or no stages")
    if info["top"] != LEVEL_TOPS[role]:
        raise MakerError(f"no maker for {build}: level {level} builds {info['top'] or 'no design'}, not {LEVEL_TOPS[role]}")
    return info


def level_maker(info, build, relative):
    level = info["level"]
    outputs = [stage for stage, item in info["stages"].items()
               if item["output"] and os.path.normpath(os.path.relpath(item["output"], info["build_dir"])) == relative]
    sides = [stage for stage, item in info["stages"].items() if relative in SIDE_OUTPUTS.get(item["script"], ())]
    candidates = outputs or sides
    if len(candidates) != 1:
        which = f"stages {', '.join(candidates)} all write it" if candidates else "no stage writes it"
        raise MakerError(f"no maker for {os.path.join(build, relative)}: {which} in level {level} (flow/{level}/level.mk)")
    stage = candidates[0]
    log = os.path.join(build, os.path.relpath(info["log_dir"], info["build_dir"]), f"{stage}.log")
    if not os.path.isfile(log):
        raise MakerError(f"no maker for {os.path.join(build, relative)}: stage {stage} of level {level} has no log {log}")
    return stage


# The layouts that the supply reports name must be the final DEFs of the package's own builds
LAYOUT_LINE = re.compile(r"^\s*layout:\s+(\S+?)[,.]?\s.*?sha256 ([0-9a-f]+)", re.IGNORECASE | re.MULTILINE)


def supply_maker(checks, reports, builds):
    definitions = {os.path.realpath(os.path.join(build, "final.def")): build for build in builds}
    digests, used, failures = {}, set(), []
    for report in reports:
        with open(report, errors="replace") as stream:
            layouts = LAYOUT_LINE.findall(stream.read())
        if not layouts:
            failures.append(f"no maker for {report}: it names no layout")
        for layout, digest in layouts:
            build = definitions.get(os.path.realpath(layout))
            if build is None:
                failures.append(f"no maker for {report}: made on {layout}, not on a final DEF of {' or '.join(builds)}")
                continue
            if build not in digests:
                digests[build] = sha256(os.path.join(build, "final.def"))
            if not digests[build].startswith(digest):
                failures.append(f"no maker for {report}: made on {layout} of sha256 {digest}, but it is now {digests[build][:12]}")
                continue
            used.add(build)
    if failures:
        raise MakerError("\n".join(failures))
    levels = " and ".join(os.path.basename(os.path.normpath(build)) for build in builds if build in used)
    return f"make check-em check-ir CHECK_DIR={checks} (layouts of {levels})"


def other_package(path, name, commit_here, out):
    manifest = os.path.join(path, "MANIFEST.tsv") if os.path.isdir(path) else path
    if os.path.realpath(os.path.dirname(os.path.abspath(manifest))) == os.path.realpath(out):
        raise ValueError(f"--compare {path} is this package's own folder")
    if not os.path.isfile(manifest):
        raise ValueError(f"no manifest {manifest} to compare with")
    header, digests = {}, {}
    with open(manifest) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                key, colon, value = line[1:].strip().partition(":")
                if colon and key in ("commit", "run", "from"):
                    header[key] = value.strip()
                continue
            fields = line.split("\t")
            if len(fields) != 6 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                raise ValueError(f"unparsed line {number} of {manifest}")
            digests[fields[0]] = fields[2]
    if header.get("commit") != commit_here:
        raise ValueError(f"{manifest} is a package of commit {header.get('commit') or 'unknown'}, this one of {commit_here}; "
                         "a repeat needs two packages of one commit")
    name = " ".join((name or header.get("run") or "").split())
    if not name:
        raise ValueError(f"{manifest} names no run; give --compare-run")
    return {"path": path, "folder": os.path.isdir(path), "digests": digests, "run": name,
            "from": header.get("from", "folders not recorded")}


def repeats(name, digest, other):
    if other is None:
        return "not compared (no second build)"
    if other["folder"]:
        source = os.path.join(other["path"], name)
        theirs = sha256(source) if os.path.isfile(source) else None
    else:
        theirs = other["digests"].get(name)
    if theirs is None:
        return f"not compared (not in {other['run']})"
    verdict = f"yes (same bytes in {other['run']})" if theirs == digest else f"no (differs from {other['run']})"
    note = next((note for start, note in REPEAT_NOTES if name.startswith(start)), "")
    return f"{verdict}; {note}" if note else verdict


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


def committed(path):
    state = subprocess.run(["git", "status", "--porcelain", "--", path], capture_output=True, text=True, check=True)
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", "--", path], capture_output=True, text=True)
    return "committed source" if tracked.returncode == 0 and not state.stdout.strip() else "working copy, not committed"


# Two packages of one commit with uncommitted changes repeat only with the same changes
def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True)
    if not state.stdout.strip():
        return head.stdout.strip()
    diff = subprocess.run(["git", "diff", "HEAD", "--binary"], capture_output=True, check=True)
    return f"{head.stdout.strip()} with uncommitted changes (diff sha256 {hashlib.sha256(diff.stdout).hexdigest()[:12]})"


def main():
    parser = argparse.ArgumentParser(prog="flow/handoff.py")
    parser.add_argument("out")
    parser.add_argument("run")
    parser.add_argument("--partition-build", default=os.environ.get("HANDOFF_PARTITION_BUILD") or "build/olc_partition")
    parser.add_argument("--top-build", default=os.environ.get("HANDOFF_TOP_BUILD") or "build/fantail_olc")
    parser.add_argument("--check-dir", default=os.environ.get("HANDOFF_CHECK_DIR") or "build/checks")
    parser.add_argument("--spares", action="store_true")
    parser.add_argument("--compare", metavar="PACKAGE")
    parser.add_argument("--compare-run", metavar="NAME")
    arguments = parser.parse_args()
    out, run = arguments.out, arguments.run
    part, top = arguments.partition_build, arguments.top_build
    files = package(part, top, arguments.check_dir)
    levels = [("olc_partition", part), ("fantail_olc", top)] if arguments.spares else []

    sources = [source for _, source, _ in files]
    if levels:
        sources += [CELL_LEF] + [f"{build}/final.def" for _, build in levels]
    missing = [source for source in sources if not os.path.isfile(source) or os.path.getsize(source) == 0]
    failures = [f"FAIL  handoff: {source} is missing or empty" for source in missing]

    # Makers, found before anything is written so that a failure leaves no package
    infos = {}
    for role, build in (("partition", part), ("top", top)):
        try:
            infos[build] = level_stages(build, role)
        except MakerError as error:
            failures.append(f"FAIL  handoff: {error}")
    merges = infos[top]["merges"] if top in infos else None
    if merges and os.path.realpath(merges) != os.path.realpath(os.path.join(part, "final.gds")):
        failures.append(f"FAIL  handoff: level {infos[top]['level']} merges {merges} into the top's GDS, "
                        f"not the package's partition layout {os.path.join(part, 'final.gds')}")

    makers = {}
    supply = [source for name, source, origin in files if origin[0] == "supply" and name.endswith(".txt")]
    supply_made = None
    if not any(source in missing for source in supply + [f"{part}/final.def", f"{top}/final.def"]):
        try:
            supply_made = supply_maker(arguments.check_dir, supply, (part, top))
        except MakerError as error:
            failures += [f"FAIL  handoff: {line}" for line in str(error).splitlines()]

    def made_by(build, relative):
        if build not in infos:
            return None
        try:
            stage = level_maker(infos[build], build, relative)
        except MakerError as error:
            failures.append(f"FAIL  handoff: {error}")
            return None
        level = infos[build]["level"]
        target = infos[build]["stages"][stage]["target"]
        merged = f", merged with {merges}" if build == top and relative == "final.gds" and merges else ""
        return f"make {target} LEVEL={level} (stage {stage}{merged})"

    for name, source, origin in files:
        if origin[0] == "level":
            makers[name] = made_by(origin[1], origin[2])
        elif origin[0] == "supply":
            makers[name] = supply_made
        else:
            makers[name] = committed(source)

    # Spare tables, read before anything is written too
    tables = []
    directions = pin_directions(CELL_LEF) if levels and CELL_LEF not in missing else {}
    for level, build in levels:
        definition = f"{build}/final.def"
        writer = made_by(build, "final.def")
        if definition in missing or CELL_LEF in missing or writer is None:
            continue
        try:
            table, count, groups = spare_table(definition, directions)
        except ValueError as error:
            failures.append(f"FAIL  handoff: {error}")
            continue
        maker = f"flow/handoff.py --spares on {definition}, written by {writer}"
        tables.append((f"spares/{level}_spares.tsv", definition, table, maker))
        print(f"spares {level}: {count} spare and tie cells in {groups} groups, from {definition}")

    here = commit()
    other = None
    if arguments.compare:
        try:
            other = other_package(arguments.compare, arguments.compare_run, here, out)
        except ValueError as error:
            failures.append(f"FAIL  handoff: {error}")
    elif arguments.compare_run:
        failures.append("FAIL  handoff: --compare-run without --compare")

    if failures:
        for failure in failures:
            print(failure)
        sys.exit(1)

    if os.path.isdir(out):
        shutil.rmtree(out)
    rows = []
    for name, source, _ in files:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        made = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
        digest = sha256(target)
        rows.append((name, os.path.getsize(target), digest, makers[name], made.strftime("%Y-%m-%d %H:%M UTC"),
                     repeats(name, digest, other)))
    for name, definition, table, maker in tables:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as stream:
            stream.write(table)
        made = datetime.datetime.fromtimestamp(os.path.getmtime(definition), datetime.timezone.utc)
        digest = sha256(target)
        rows.append((name, os.path.getsize(target), digest, maker, made.strftime("%Y-%m-%d %H:%M UTC"),
                     repeats(name, digest, other)))

    folders = f"{part}, {top}, {arguments.check_dir}"
    if other is None:
        compared = ["# repeats: not compared, since no second package was given (flow/handoff.py --compare PACKAGE)."]
    else:
        source = f"the files in {other['path']}" if other["folder"] else f"the manifest {other['path']}"
        compared = [f"# repeats: each file's SHA-256 against the same file in {other['run']} ({source}),",
                    f"#   a package of the same commit collected from {other['from']}."]
        # The build root of each package: the folder that holds it (the package of a folder, or of a manifest's folder)
        other_folder = other["path"] if other["folder"] else os.path.dirname(other["path"])
        other_root = os.path.realpath(os.path.dirname(os.path.abspath(other_folder)))
        our_root = os.path.realpath(os.path.dirname(os.path.abspath(out)))
        if other_root == our_root:
            compared.append("#   Both packages were collected from the same build folders, so this compares the collection, not a rebuild.")
        else:
            compared.append(f"#   That package lies in the folder {other_root}, this one in {our_root}; whether the two")
            compared.append("#   build folders hold separate builds is not checked here.")
        compared.append("#   The top's GDS is written with zero dates; the supply reports name the folders that they read, so they")
        compared.append("#   repeat only under the same folder names.")
    lines = [
        "# Fantail-OLC hand-off manifest. Generated by flow/handoff.py; do not edit.",
        f"# commit: {here}",
        f"# run: {run}",
        f"# written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"# from: {folders}",
        "# made by: the make target and stage of the level named by each build folder (flow/LEVEL/level.mk).",
        *compared,
        "#   This manifest itself does not repeat (commit, run, written and built).",
        "# file\tbytes\tsha256\tmade by\tbuilt\trepeats",
    ]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    with open(os.path.join(out, "MANIFEST.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    total = sum(row[1] for row in rows)
    print(f"PASS  handoff: {len(rows)} files, {total} bytes, in {out}; manifest {out}/MANIFEST.tsv")
    if other is not None:
        verdicts = [row[5] for row in rows]
        differ = [row[0] for row in rows if row[5].startswith("no ")]
        absent = [row[0] for row in rows if row[5].startswith("not compared")]
        print(f"repeats against {other['run']}: {sum(verdict.startswith('yes ') for verdict in verdicts)} the same bytes, "
              f"{len(differ)} differ{': ' + ', '.join(differ) if differ else ''}, "
              f"{len(absent)} not in it{': ' + ', '.join(absent) if absent else ''}")


if __name__ == "__main__":
    main()
