#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL, inputs from the environment (tools.mk)
#
# Exit 0 on a proof, 1 on a difference, 2 when there is no answer: a missing tool or file,
# a refused input, a time-out or an undecided proof.
set -uo pipefail

name=${EQUIV_NAME:-$EQUIV_TOP}

fail() {
  echo "FAIL  equiv $name: $1"
  exit "${2:-2}"
}

for tool in gatesyn eqcheck python3 timeout; do
  command -v "$tool" > /dev/null || fail "cannot run: missing tool $tool"
done
[ -f "$EQUIV_NETLIST" ] || fail "cannot run: no netlist $EQUIV_NETLIST"
[ -f "$EQUIV_HINTS/hints.lec" ] || fail "cannot run: no synthesis stages in $EQUIV_HINTS"
for lib in $EQUIV_LIBS; do
  [ -f "$lib" ] || fail "cannot run: no library $lib"
done

# The checker refuses linked paths and inputs in its working folder: real paths, inputs one folder below
repository=$(pwd)
mkdir -p "$EQUIV_DIR"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/inputs"
cp -r "$(readlink -f "$EQUIV_HINTS")" "$work/inputs/stages"

# Reference from the RTL
ref_options=(--top "$EQUIV_TOP" --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v")
for lib in $EQUIV_LIBS; do
  ref_options+=(--lib "$lib")
done
for box in $EQUIV_BLACKBOXES; do
  ref_options+=(--blackbox "$box")
done
for port in $EQUIV_REMOVE_PORTS; do
  ref_options+=(--remove-port "$port")
done
for dir in $EQUIV_INCLUDES; do
  ref_options+=(-I "$dir")
done
gatesyn ref "${ref_options[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1 \
  || fail "cannot run: no reference, log in $work/ref.log"

# Undriven nets and x in the reference are listed, not let off
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/inputs/ref.findings" | sed 's/^/      reference: /'

# Netlist copy without the scan outputs, and with one gate changed for the bad case
copy_options=()
for port in $EQUIV_REMOVE_PORTS; do
  copy_options+=(--remove-port "$port")
done
if [ -n "${EQUIV_CHANGE_GATE:-}" ]; then
  copy_options+=(--change-gate "$EQUIV_CHANGE_GATE")
fi
python3 tools/equiv_netlist.py "$EQUIV_NETLIST" "$work/inputs/netlist.v" "${copy_options[@]}" \
  || fail "cannot run: no netlist copy"

# Job: several clocks or registers that hold the complement of their RTL register (a reset to 1 on a
# kit without set flip-flops) need control_rule off, so glitches on clocks and resets go unchecked
list() {
  local items=()
  for item in "$@"; do
    items+=("$item")
  done
  local IFS=,
  echo "[${items[*]}]"
}
constants=""
for constant in $EQUIV_CONSTANTS; do
  constants+="${constants:+, }${constant%=*}: ${constant#*=}"
done
cat > "$work/job.yaml" << EOF
input_paths:
  - [inputs/ref.v, inputs/ref.v.boxes]
  - [inputs/netlist.v, inputs/ref.v.boxes]
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: $(list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
control_rule: off
clock: $(list $EQUIV_CLOCKS)
constants: {$constants}
hints: [inputs/stages]
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: equiv.log
EOF

# Proof
start=$SECONDS
cd "$work"
timeout --kill-after=30 $((EQUIV_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
cd "$repository"
seconds=$((SECONDS - start))
verdict=$(grep -m 1 -o 'Verdict: .*' "$work/eqcheck.out" | cut -c 1-400)
case $status in
  0) ;;
  1)
    why=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' "$work/report.json" 2> /dev/null)
    fail "not equivalent in $seconds s: ${why:-${verdict:-no verdict line}}; log in $work/eqcheck.out" 1
    ;;
  124 | 137) fail "cannot run: time-out after $seconds s" ;;
  *) fail "no answer (exit $status) in $seconds s: ${verdict:-no verdict line}; log in $work/eqcheck.out" ;;
esac

# Only fill, decap and diode cells may go unread in the netlist
physical=$(grep -cE "^\s*($(echo $EQUIV_FILL_CELLS | tr ' ' '|'))\s" "$work/inputs/netlist.v")
diodes=$(grep -cE "^\s*($(echo $EQUIV_DIODE_CELLS | tr ' ' '|'))\s" "$work/inputs/netlist.v")
dropped=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["assumes"]))' "$work/report.json") \
  || fail "cannot run: no report $work/report.json"
[[ $dropped =~ instances\ dropped:\ 0\ in\ the\ golden,\ ([0-9]+)\ in\ the\ candidate ]] \
  || fail "cannot run: no count of dropped instances in $work/report.json"
[ "${BASH_REMATCH[1]}" -eq "$physical" ] \
  || fail "the proof dropped ${BASH_REMATCH[1]} instances of the netlist, which has $physical fill and decap cells"
if [ "$diodes" -gt 0 ]; then
  [[ $dropped =~ cells\ of\ the\ candidate\ that\ only\ load\ a\ net\ let\ off:\ ([0-9]+) ]] \
    || fail "cannot run: no count of load-only cells in $work/report.json"
  [ "${BASH_REMATCH[1]}" -eq "$diodes" ] \
    || fail "the proof let off ${BASH_REMATCH[1]} load-only cells, the netlist has $diodes diodes"
fi

echo "PASS  equiv $name: equivalent in $seconds s, $physical fill and decap cells and $diodes diodes unread; $verdict"
