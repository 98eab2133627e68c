#!/usr/bin/env bash
# Patched copy of the frozen sources for an ECO
#
# Use: flow/eco/source.sh DEST PATCH...
# Copies rtl/, tb/, model/ and designs/ to DEST, applies each patch there (patch -p1), and points
# the design descriptions in DEST/designs at the copy. Any patch that does not apply stops it.
set -euo pipefail

dest=$1
shift

rm -rf "$dest.new"
mkdir -p "$dest.new"
cp -r rtl tb model designs "$dest.new/"
for patch in "$@"; do
  patch -p1 -s --no-backup-if-mismatch -d "$dest.new" < "$patch"
done

python3 - "$dest" "$dest.new/designs" << 'PYTHON'
import json
import pathlib
import sys

prefix = sys.argv[1].rstrip("/") + "/"
copied = ("rtl/", "tb/", "model/")

def moved(path):
    return prefix + path if path.startswith(copied) else path

for description in pathlib.Path(sys.argv[2]).glob("*.json"):
    design = json.loads(description.read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    design["model"] = [moved(path) for path in design.get("model") or []]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    description.write_text(json.dumps(design, indent=2) + "\n")
PYTHON

rm -rf "$dest"
mv "$dest.new" "$dest"
