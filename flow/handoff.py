"""Hand-off package of Fantail-OLC: collects the final views of both levels into one folder and
writes its manifest (file, size, SHA-256, the make target that made it and when, and whether a
rebuild repeats it byte for byte).

Use: python3 flow/handoff.py OUT_DIR RUN_NAME [--partition-build DIR] [--top-build DIR] [--check-dir DIR]
The folders default to build/olc_partition, build/fantail_olc and build/checks, or to
HANDOFF_PARTITION_BUILD, HANDOFF_TOP_BUILD and HANDOFF_CHECK_DIR where these are set. An ECO's
package is collected from the ECO's level builds and the folder of its own checks.
Every file of the package must exist and be non-empty; a missing one stops the collection with a
non-zero exit and no manifest.
"""

import argparse
import datetime
import hashlib
import os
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
    arguments = parser.parse_args()
    out, run = arguments.out, arguments.run
    files = package(arguments.partition_build, arguments.top_build, arguments.check_dir)

    missing = [source for _, source, _ in files if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        for source in missing:
            print(f"FAIL  handoff: {source} is missing or empty")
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
