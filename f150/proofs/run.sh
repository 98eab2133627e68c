#!/bin/bash
# Proofs of revision 5 against revision 4: run.sh proofs | bad
set -u -o pipefail

mode=${1:-}
rev5_rtl=build/f150/src/rtl
rev4_rtl=build/eco3/src/rtl
out=build/f150/proofs
limit=${F150_PROOF_LIMIT:-1200}
jobs=${F150_PROOF_JOBS:-4}

# SymbiYosys proofs and their tasks: an equivalence, one limited to epochs of at most 131,072
# cycles, one up to the two intended differences, and a property proof of the queue SRAMs' read
# timing.
proofs=(olc_march_bist olc_time_base olc_register_file olc_dump_queue_read)
declare -A tasks
tasks[olc_march_bist]="proof pdr instance"
tasks[olc_time_base]="proof pdr"
tasks[olc_register_file]="proof pdr"
tasks[olc_dump_queue_read]="proof pdr"

# Revision 4's files that a miter reads beside revision 5's, renamed
rev4_units=(olc_march_bist olc_time_base olc_register_file)

# Files that the patch changes, each covered by a proof above or by the checks below
changed_files=(olc_pkg.sv common/olc_march_bist.sv common/olc_sram_512x64.sv top/olc_dump_queue.sv
  top/olc_bank_bist.sv top/olc_register_file.sv top/olc_time_base.sv)

# Files that the corrections of f150/fix change, after the 150 MHz patch: each must be revision 4's
# file with those corrections alone, which make f150-fix-tests tests against release 2.0's RTL
fix_patch=f150/fix/rtl.patch
fix_files=(top/fantail_olc.sv top/olc_apb_slave.sv)

# Wrong edits, each of which its proof must find: proof, task, edited file, sed expression
bad_runs=(
  "olc_march_bist|bad|common/olc_march_bist.sv|s/assign gap = SPACED_READS \&\& /assign gap = /"
  "olc_time_base|bad|top/olc_time_base.sv|s/remaining <= epoch_len - 18'd1;/remaining <= epoch_len - 18'd2;/"
  "olc_register_file|bad|top/olc_register_file.sv|s/(access_wdata > 32'(EPOCH_LEN_MAX))/(access_wdata >= 32'(EPOCH_LEN_MAX))/"
  "olc_dump_queue_read|bad|top/olc_dump_queue.sv|/^ *\&\& !read_stage1\$/d"
  "olc_dump_queue_read|bad_bist|top/olc_bank_bist.sv|s/\.READ_LATENCY(3),/.READ_LATENCY(2),/"
  "olc_partition|bad|common/olc_march_bist.sv|s/assign gap = SPACED_READS \&\& /assign gap = /"
)

fail() {
  echo "FAIL  f150-proofs: $*"
  exit 1
}

case "$mode" in
  proofs|bad) ;;
  *) fail "usage: run.sh proofs | bad" ;;
esac

for tool in sby eqy yosys yosys-smtbmc yosys-abc z3 timeout; do
  command -v "$tool" > /dev/null || fail "cannot run: $tool not found"
done
for copy in "$rev5_rtl" "$rev4_rtl"; do
  [ -d "$copy" ] || fail "cannot run: $copy missing"
done

# Revision 4's package and units under other names, so that both copies load at once
rm -rf "$out/rev4" "$out/bad"
mkdir -p "$out/rev4" "$out/bad"
sed 's/^package olc_pkg;/package rev4_olc_pkg;/' "$rev4_rtl/olc_pkg.sv" > "$out/rev4/rev4_olc_pkg.sv"
[ "$(grep -c '^package rev4_olc_pkg;' "$out/rev4/rev4_olc_pkg.sv")" = 1 ] || fail "cannot rename olc_pkg"
for unit in "${rev4_units[@]}"; do
  source_file=$(find "$rev4_rtl" -name "$unit.sv" -type f)
  [ "$(printf '%s\n' "$source_file" | grep -c .)" = 1 ] || fail "cannot run: no single $unit.sv in $rev4_rtl"
  sed "s/^module $unit\b/module rev4_$unit/; s/\bolc_pkg::/rev4_olc_pkg::/g" "$source_file" > "$out/rev4/rev4_$unit.sv"
  [ "$(grep -c "^module rev4_$unit\b" "$out/rev4/rev4_$unit.sv")" = 1 ] || fail "cannot rename $unit in $source_file"
  ! grep -qw 'olc_pkg' "$out/rev4/rev4_$unit.sv" || fail "revision 4's $unit still names olc_pkg"
done

line() {
  printf '%-5s %-22s %-9s %-12s %-7s %5s s  %s\n' "$@" | tee -a "$summary"
}

# One sby task; prints its line of the summary and returns 0 when it ended as expected
run_sby() {
  local proof=$1 task=$2 expected=$3
  local workdir="$out/${proof}_$task"
  local log="$out/${proof}_$task.log"
  local status=0
  local start
  start=$(date +%s)
  timeout "$limit" sby -f -d "$workdir" "f150/proofs/$proof.sby" "$task" > "$log" 2>&1 || status=$?
  local seconds=$(( $(date +%s) - start ))
  local result
  result=$(cut -d ' ' -f 1 "$workdir/status" 2> /dev/null) || result=""
  [ -n "$result" ] || result="NONE"
  local engine
  engine=$(sed -n 's/.*summary: engine_0 (\([^)]*\)) returned.*/\1/p' "$log" | head -n 1)
  [ -n "$engine" ] || engine=$(sed -n 's/.*engine_0: \(smtbmc z3\|abc pdr\)$/\1/p' "$log" | head -n 1)
  # How it ended: base and induction lengths in clock cycles, or the cycle of the counterexample
  local detail="-"
  if grep -q 'summary: successful proof by k-induction' "$log"; then
    local base induction
    base=$(grep -c 'Checking assertions in step' "$workdir/engine_0/logfile_basecase.txt")
    induction=$(( $(grep -c 'Trying induction in step' "$workdir/engine_0/logfile_induction.txt") - 1 ))
    detail="k-induction, base case $base cycles, induction $induction cycle(s)"
  elif [ "$result" = PASS ] && grep -q 'summary: engine_0 (abc pdr) returned PASS' "$log"; then
    detail="pdr, unbounded"
  elif [ "$result" = FAIL ]; then
    local cycle
    cycle=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' "$log" | head -n 1)
    [ -n "$cycle" ] || cycle=$(sed -n 's/.*asserted in frame \([0-9]*\).*/\1/p' "$log" | head -n 1)
    [ -n "$cycle" ] || cycle=$(sed -n 's/.*Checking assertions in step \([0-9]*\)\.\..*/\1/p' "$log" | tail -n 1)
    detail="counterexample in cycle ${cycle:-?}"
  fi
  [ "$status" = 124 ] && detail="stopped at the limit of $limit s"
  local verdict=PASS
  if [ "$expected" = PASS ]; then
    { [ "$status" = 0 ] && [ "$result" = PASS ]; } || verdict=FAIL
  else
    # A bad variant must end in a counterexample, not in an error or a time-out
    { [ "$status" = 0 ] && [ "$result" = FAIL ]; } || verdict=FAIL
  fi
  line "$verdict" "$proof" "$task" "${engine:-none}" "$result" "$seconds" "$detail"
  [ "$verdict" = PASS ]
}

# The partition proof; the bad variant reads the wrong edit on the revision 5 side
run_eqy() {
  local task=$1 expected=$2
  local config=f150/proofs/olc_partition.eqy
  local workdir="$out/olc_partition_$task"
  local log="$out/olc_partition_$task.log"
  if [ "$task" = bad ]; then
    config="$out/bad/olc_partition.eqy"
    sed "s#^  $rev5_rtl/common/olc_march_bist.sv #  $out/bad/olc_march_bist.sv #" f150/proofs/olc_partition.eqy > "$config"
    [ "$(grep -c "^  $out/bad/olc_march_bist.sv " "$config")" = 1 ] || fail "the bad partition proof does not read the bad file"
  fi
  local status=0
  local start
  start=$(date +%s)
  timeout "$limit" eqy -f -j "$jobs" -d "$workdir" "$config" > "$log" 2>&1 || status=$?
  local seconds=$(( $(date +%s) - start ))
  local result=NONE
  for ending in PASS FAIL UNKNOWN ERROR; do
    [ -f "$workdir/$ending" ] && result=$ending
  done
  local partitions by_sat by_sby differing
  partitions=$(grep -c . "$workdir/partition.list" 2> /dev/null) || partitions=0
  by_sat=$(grep -c "Proved equivalence of partition .* using strategy 'sat'" "$log")
  by_sby=$(grep -c "Proved equivalence of partition .* using strategy 'sby'" "$log")
  differing=$(grep "run: Could not prove equivalence of partition .*: partitions not equivalent" "$log" \
    | sed 's/.*partition .\([^ ]*\). using strategy.*/\1/' | sort -u | grep -c .)
  local detail="$partitions partitions, $by_sat by SAT induction, $by_sby by smtbmc z3"
  [ "$result" = PASS ] || detail="$differing partitions not equivalent, $partitions partitions"
  [ "$status" = 124 ] && detail="stopped at the limit of $limit s"
  local verdict=PASS
  if [ "$expected" = PASS ]; then
    { [ "$status" = 0 ] && [ "$result" = PASS ] && [ "$partitions" -gt 0 ] \
      && [ "$(( by_sat + by_sby ))" = "$partitions" ]; } || verdict=FAIL
  else
    { [ "$result" = FAIL ] && [ "$differing" -gt 0 ]; } || verdict=FAIL
  fi
  line "$verdict" olc_partition "$task" eqy "$result" "$seconds" "$detail"
  [ "$verdict" = PASS ]
}

failed=0

if [ "$mode" = proofs ]; then
  summary="$out/summary.txt"
  echo "# make f150-proofs, $(date -u '+%Y-%m-%d %H:%M:%S UTC'): check, unit, task, engine, result, time, how" > "$summary"

  # Both copies hold the same files, and only the expected ones differ
  changed_units=$(printf '%s\n' "${changed_files[@]}" | grep -v '^olc_pkg' | xargs -n 1 basename | sed 's/\.sv$//' | paste -sd '|')
  rev5_files=$(cd "$rev5_rtl" && find . -name '*.sv' -type f | sed 's#^\./##' | sort)
  rev4_files=$(cd "$rev4_rtl" && find . -name '*.sv' -type f | sed 's#^\./##' | sort)
  [ -n "$rev5_files" ] || fail "cannot run: no sources in $rev5_rtl"
  [ "$rev5_files" = "$rev4_files" ] || fail "the copies do not hold the same files"
  for file in $rev5_files; do
    expected_change=0
    for changed in "${changed_files[@]}"; do
      [ "$file" = "$changed" ] && expected_change=1
    done
    unit=$(basename "$file" .sv)
    if cmp -s "$rev5_rtl/$file" "$rev4_rtl/$file"; then
      if [ "$expected_change" = 1 ]; then
        line FAIL "$unit" file cmp SAME 0 "expected a change, so the proofs of this patch do not apply"
        failed=1
        continue
      fi
      note="revision 4's file, byte for byte"
      instances=$(grep -oE "^ *($changed_units)\b" "$rev5_rtl/$file" | sed 's/^ *//' | sort -u | paste -sd ' ')
      if [ -n "$instances" ]; then
        note="$note; instantiates the changed $instances"
      fi
      line PASS "$unit" file cmp SAME 0 "$note"
    elif printf '%s\n' "${fix_files[@]}" | grep -qx "$file"; then
      continue
    elif [ "$expected_change" = 0 ]; then
      line FAIL "$unit" file cmp CHANGED 0 "changed, and no proof covers it"
      failed=1
    fi
  done

  # The corrections, applied to revision 4's files alone
  rm -rf "$out/fix"
  mkdir -p "$out/fix"
  for file in "${fix_files[@]}"; do
    mkdir -p "$out/fix/rtl/$(dirname "$file")"
    cp "$rev4_rtl/$file" "$out/fix/rtl/$file"
  done
  python3 - "$fix_patch" "$out/fix/rtl.patch" << 'PYTHON' || fail "cannot run: no RTL sections in $fix_patch"
import re
import sys

text = open(sys.argv[1]).read()
sections = re.split(r"(?m)^(?=diff )", text)
kept = [section for section in sections if section.startswith("diff ") and " a/rtl/" in section.splitlines()[0]]
if not kept:
    sys.exit(1)
open(sys.argv[2], "w").write("".join(kept))
PYTHON
  if ! patch -p1 -s -d "$out/fix" < "$out/fix/rtl.patch" > "$out/fix/patch.log" 2>&1; then
    line FAIL f150/fix file patch NOAPPLY 0 "$fix_patch does not apply to revision 4's files, log in $out/fix/patch.log"
    failed=1
  else
    for file in "${fix_files[@]}"; do
      unit=$(basename "$file" .sv)
      if cmp -s "$out/fix/rtl/$file" "$rev5_rtl/$file"; then
        line PASS "$unit" file cmp FIX 0 "revision 4's file with the corrections of $fix_patch alone; tested by make f150-fix-tests, not proved"
      else
        line FAIL "$unit" file cmp CHANGED 0 "differs from revision 4's file with the corrections of $fix_patch"
        failed=1
      fi
    done
  fi

  # The package changes two limits, read only by the time base and the register file
  package_changes=$(diff "$rev4_rtl/olc_pkg.sv" "$rev5_rtl/olc_pkg.sv" | grep '^[<>]')
  if [ "$(printf '%s\n' "$package_changes" | grep -c .)" = 4 ] \
      && ! printf '%s\n' "$package_changes" | grep -qv '^[<>]   localparam int EPOCH_LEN_\(MAX\|RESET\) = [0-9]*;$'; then
    readers=$( (cd "$rev5_rtl" && grep -rlw 'EPOCH_LEN_MAX\|EPOCH_LEN_RESET' --include='*.sv' .; \
      cd "$OLDPWD" && cd "$rev4_rtl" && grep -rlw 'EPOCH_LEN_MAX\|EPOCH_LEN_RESET' --include='*.sv' .) | sort -u | paste -sd ' ')
    if [ "$readers" = "./olc_pkg.sv ./top/olc_register_file.sv ./top/olc_time_base.sv" ]; then
      line PASS olc_pkg file diff LIMITS 0 "only EPOCH_LEN_MAX and EPOCH_LEN_RESET, read only by olc_time_base and olc_register_file"
    else
      line FAIL olc_pkg file diff LIMITS 0 "the changed limits are read by: $readers"
      failed=1
    fi
  else
    line FAIL olc_pkg file diff OTHER 0 "changes more than EPOCH_LEN_MAX and EPOCH_LEN_RESET"
    failed=1
  fi

  # The bank BIST only sets the new parameters of its controller
  bank_changes=$(diff -U0 "$rev4_rtl/top/olc_bank_bist.sv" "$rev5_rtl/top/olc_bank_bist.sv" | grep '^[-+]' | grep -v '^---\|^+++')
  removed=$(printf '%s\n' "$bank_changes" | sed -n 's/^-\(.*[^,]\),*$/\1/p')
  kept=$(printf '%s\n' "$bank_changes" | sed -n 's/^+\(.*[^,]\),*$/\1/p' | grep -v '^ *\.\(READ_LATENCY\|SPACED_READS\)(')
  added=$(printf '%s\n' "$bank_changes" | grep -c '^+ *\.\(READ_LATENCY(3)\|SPACED_READS(1.b1)\),*$')
  if [ -n "$bank_changes" ] && [ "$removed" = "$kept" ] && [ "$added" = 2 ]; then
    line PASS olc_bank_bist file diff PARAMS 0 "only READ_LATENCY 3 and SPACED_READS 1 on its controller; timing in olc_dump_queue_read"
  else
    line FAIL olc_bank_bist file diff OTHER 0 "changes more than its controller's READ_LATENCY and SPACED_READS"
    failed=1
  fi

  for proof in "${proofs[@]}"; do
    for task in ${tasks[$proof]}; do
      run_sby "$proof" "$task" PASS || failed=1
    done
  done
  run_eqy proof PASS || failed=1
else
  summary="$out/summary_bad.txt"
  echo "# make f150-proofs-bad, $(date -u '+%Y-%m-%d %H:%M:%S UTC'): check, unit, task, engine, result, time, how" > "$summary"
  for run in "${bad_runs[@]}"; do
    IFS='|' read -r proof task file edit <<< "$run"
    [ -f "$rev5_rtl/$file" ] || fail "cannot run: $rev5_rtl/$file missing"
    sed "$edit" "$rev5_rtl/$file" > "$out/bad/$(basename "$file")"
    if cmp -s "$rev5_rtl/$file" "$out/bad/$(basename "$file")"; then
      line FAIL "$proof" "$task" none NONE 0 "the bad edit of $file does not apply"
      failed=1
      continue
    fi
    if [ "$proof" = olc_partition ]; then
      run_eqy "$task" FAIL || failed=1
    else
      run_sby "$proof" "$task" FAIL || failed=1
    fi
    rm -f "$out/bad/$(basename "$file")"
  done
fi

[ "$failed" = 0 ] || fail "see $summary and the logs beside it"
echo "PASS  f150-proofs $mode: every check ended as expected ($summary)"
