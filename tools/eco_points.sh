#!/usr/bin/env bash
# Points whose function an ECO changes, from the equivalence checker run register by register on
# the release's synthesized netlist against the patched RTL's
#
# In: ECO_RELEASE_NETLIST, ECO_NETLIST, ECO_LIBS, ECO_CLOCKS, ECO_WORK, EQUIV_THREADS, STAGE_OUTPUT, TOP.
# Out: STAGE_OUTPUT, one point a line: "register INSTANCE D", "output PORT" or "removed INSTANCE". Fails when the checker
# gives no answer, finds no difference, truncates its list, or names a point of another kind.
set -uo pipefail

fail() {
  echo "FAIL  eco points: $1"
  exit 1
}

command -v eqcheck > /dev/null || fail "cannot run: missing tool eqcheck"
for file in "$ECO_RELEASE_NETLIST" "$ECO_NETLIST" $ECO_LIBS; do
  [ -f "$file" ] || fail "cannot run: no file $file"
done

# The checker refuses linked paths and inputs in its working folder
mkdir -p "$ECO_WORK"
work=$(readlink -f "$ECO_WORK")
rm -rf "$work/inputs" "$work/report.json"
mkdir -p "$work/inputs"

# A register that the patch removes becomes a free input of the release's netlist, so that every
# point that reads it differs; a register that the patch adds is not handled
python3 - "$ECO_RELEASE_NETLIST" "$ECO_NETLIST" "$work/inputs/release.v" "$work/removed.txt" "$TOP" \
  "$ECO_REGISTER_CELLS" "$work/inputs/patched.v" << 'PYTHON' || fail "cannot run: no copy of the release's netlist"
import fnmatch
import re
import sys

release_path, patched_path, output_path, removed_path, top, pattern, patched_copy_path = sys.argv[1:]
instance = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

def registers(text):
    return {match.group(3).lstrip("\\"): match for match in instance.finditer(text)
            if fnmatch.fnmatch(match.group(2), pattern)}

release = open(release_path).read()
patched = open(patched_path).read()
release_registers = registers(release)
patched_registers = registers(patched)
added = sorted(set(patched_registers) - set(release_registers))
if added:
    sys.exit(f"FAIL  eco points: the patch adds registers, which is not handled: {' '.join(added[:5])}")
removed = sorted(set(release_registers) - set(patched_registers))

ports = []
for index, name in enumerate(removed):
    match = release_registers[name]
    end = release.index(");", match.end()) + 2
    cell = release[match.start():end]
    output = re.search(r"\.Q\s*\(\s*(.*?)\s*\)", cell, re.S)
    if output is None:
        sys.exit(f"FAIL  eco points: removed register {name} has no Q")
    port = f"eco_removed_{index}"
    ports.append(port)
    release = release[:match.start()] + f"  assign {output.group(1)} = {port};\n" + release[end:]
    release_registers = registers(release)

module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", release)
if module is None:
    sys.exit(f"FAIL  eco points: no module {top}")
header_end = release.index(");", module.end())
declarations = "".join(f"  input {port};\n" for port in ports)
release = release[:module.end()] + "".join(f"{port}, " for port in ports) + release[module.end():header_end + 2] + \
    "\n" + declarations + release[header_end + 2:]
open(output_path, "w").write(release)

# The same inputs, unread, on the patched netlist, whose ports then match
module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", patched)
header_end = patched.index(");", module.end())
patched = patched[:module.end()] + "".join(f"{port}, " for port in ports) + patched[module.end():header_end + 2] + \
    "\n" + declarations + patched[header_end + 2:]
open(patched_copy_path, "w").write(patched)
open(removed_path, "w").write("".join(f"{name}\n" for name in removed))
PYTHON

list() {
  local IFS=,
  echo "[$*]"
}
libraries=()
for lib in $ECO_LIBS; do
  libraries+=("$(readlink -f "$lib")")
done
cat > "$work/job.yaml" << JOB
input_paths: [inputs/release.v, inputs/patched.v]
verilog_design1_top: $TOP
verilog_design2_top: $TOP
liberty_files: $(list "${libraries[@]}")
registers: paired
control_rule: off
clock: $(list $ECO_CLOCKS)
threads: $EQUIV_THREADS
budget_wall_s: 1800
max_reported_differences: 5000
report_json: report.json
log_file: equiv.log
JOB

repository=$(pwd)
cd "$work"
timeout --kill-after=30 2100 eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
cd "$repository"
case $status in
  1) ;;
  0) fail "the patched netlist equals the release's: nothing to change" ;;
  *) fail "no answer (exit $status), log in $work/eqcheck.out" ;;
esac

python3 - "$work/report.json" "$STAGE_OUTPUT" "$work/removed.txt" << 'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if comparison["differences_truncated"]:
    sys.exit("FAIL  eco points: the list of differences is truncated")
points = []
for difference in comparison["differences"]:
    name = difference["golden"]
    if name != difference["candidate"]:
        sys.exit(f"FAIL  eco points: {name} is compared with {difference['candidate']}")
    if name.endswith(":data"):
        points.append(f"register {name[:-len(':data')]} D")
    elif ":" not in name:
        points.append(f"output {name}")
    else:
        sys.exit(f"FAIL  eco points: a point of an unknown kind, {name}")
if len(points) != comparison["differences_found"]:
    sys.exit("FAIL  eco points: the count of differences does not match the list")
for name in open(sys.argv[3]).read().split():
    points.append(f"removed {name}")
with open(sys.argv[2], "w") as output:
    output.write("\n".join(sorted(points)) + "\n")
print(f"eco points: {len(points)}")
PYTHON
