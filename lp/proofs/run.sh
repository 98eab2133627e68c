#!/bin/bash
# Unit proofs of the low-power copy against revision 3: run.sh proofs | bad
set -u -o pipefail

mode=${1:-}
lp_rtl=build/lp/src/rtl
rev3_rtl=build/eco2/src/rtl
out=build/lp/proofs
limit=${LP_PROOF_LIMIT:-1200}

units=(olc_correlator olc_carrier_nco olc_code_nco olc_channel_registers)

# Units above them that may only pass test_enable on
wiring_units=(olc_channel)

# Tasks of each proof file: test_enable held at 0 with two engines, then free
declare -A tasks
for unit in "${units[@]}"; do
  tasks[$unit]="proof pdr any_test_enable"
done

# One wrong edit of each low-power unit, which its proof must find
declare -A bad_edits
bad_edits[olc_correlator]='s/high_load = clear_high || (|high_moves);/high_load = |high_moves;/'
bad_edits[olc_carrier_nco]='s/\.enable(rate_load || start)/.enable(rate_load)/'
bad_edits[olc_code_nco]='s/\.enable(step || start)/.enable(step)/'
bad_edits[olc_channel_registers]='s/\.enable(miss || !rst_n)/.enable(!rst_n)/'

fail() {
  echo "FAIL  lp-proofs: $*"
  exit 1
}

case "$mode" in
  proofs|bad) ;;
  *) fail "usage: run.sh proofs | bad" ;;
esac

for tool in sby yosys yosys-smtbmc yosys-abc z3 timeout; do
  command -v "$tool" > /dev/null || fail "cannot run: $tool not found"
done

# The unit's file in a copy, exactly one
unit_file() {
  local found
  found=$(find "$1" -name "$2.sv" -type f)
  [ "$(printf '%s\n' "$found" | grep -c .)" = 1 ] || return 1
  printf '%s\n' "$found"
}

# Both copies read the low-power package, so it must be the same file
mkdir -p "$out/rev3" "$out/bad"
for shared in olc_pkg.sv; do
  [ -f "$lp_rtl/$shared" ] && [ -f "$rev3_rtl/$shared" ] || fail "cannot run: $shared missing in a copy"
  cmp -s "$lp_rtl/$shared" "$rev3_rtl/$shared" || fail "$shared differs between the copies"
done

# Revision 3's units under another module name
for unit in "${units[@]}"; do
  source_file=$(unit_file "$rev3_rtl" "$unit") || fail "cannot run: no single $unit.sv in $rev3_rtl"
  unit_file "$lp_rtl" "$unit" > /dev/null || fail "cannot run: no single $unit.sv in $lp_rtl"
  sed "s/^module $unit\b/module rev3_$unit/" "$source_file" > "$out/rev3/rev3_$unit.sv"
  [ "$(grep -c "^module rev3_$unit\b" "$out/rev3/rev3_$unit.sv")" = 1 ] || fail "cannot rename $unit in $source_file"
done

# One sby task; prints its line of the summary and returns 0 when it ended as expected
run_task() {
  local unit=$1 task=$2 expected=$3
  local workdir="$out/${unit}_$task"
  local log="$out/${unit}_$task.log"
  local status=0
  local start
  start=$(date +%s)
  timeout "$limit" sby -f -d "$workdir" "lp/proofs/$unit.sby" "$task" > "$log" 2>&1 || status=$?
  local seconds=$(( $(date +%s) - start ))
  local result
  result=$(cut -d ' ' -f 1 "$workdir/status" 2> /dev/null) || result=""
  [ -n "$result" ] || result="NONE"
  local engine
  engine=$(sed -n 's/.*summary: engine_0 (\([^)]*\)) returned.*/\1/p' "$log" | head -n 1)
  # How it ended: base and induction lengths in solver steps (two a clock cycle), or the step of
  # the counterexample
  local detail="-"
  if grep -q 'summary: successful proof by k-induction' "$log"; then
    local base induction
    base=$(grep -c 'Checking assertions in step' "$workdir/engine_0/logfile_basecase.txt")
    induction=$(( $(grep -c 'Trying induction in step' "$workdir/engine_0/logfile_induction.txt") - 1 ))
    detail="k-induction, base case $base steps, induction $induction step(s)"
  elif [ "$result" = PASS ] && grep -q 'summary: engine_0 (abc pdr) returned PASS' "$log"; then
    detail="pdr, unbounded"
  elif [ "$result" = FAIL ]; then
    detail="counterexample on $(sed -n 's/.*failed assertion .* at \([^ ]*\) step \([0-9]*\).*/\1 in step \2/p' "$log" | head -n 1)"
  fi
  local verdict=PASS
  if [ "$expected" = PASS ]; then
    { [ "$status" = 0 ] && [ "$result" = PASS ]; } || verdict=FAIL
  else
    # A bad variant must end in a counterexample, not in an error or a time-out
    { [ "$status" = 0 ] && [ "$result" = FAIL ]; } || verdict=FAIL
  fi
  printf '%-5s %-22s %-16s %-12s %-7s %5s s  %s\n' \
    "$verdict" "$unit" "$task" "${engine:-none}" "$result" "$seconds" "$detail" | tee -a "$summary"
  [ "$verdict" = PASS ]
}

# A unit that the low-power patch leaves as it is needs no proof
declare -A same
for unit in "${units[@]}"; do
  if cmp -s "$(unit_file "$lp_rtl" "$unit")" "$(unit_file "$rev3_rtl" "$unit")"; then
    same[$unit]=1
  fi
done

# Line of the summary for such a unit
report_same() {
  printf '%-5s %-22s %-16s %-12s %-7s %5s s  %s\n' \
    PASS "$1" "$2" none SAME 0 "the low-power file is revision 3's, byte for byte" | tee -a "$summary"
}

failed=0
if [ "$mode" = proofs ]; then
  summary="$out/summary.txt"
  echo "# make lp-proofs, $(date -u '+%Y-%m-%d %H:%M:%S UTC'): check, unit, task, engine, result, time, how" > "$summary"
  for unit in "${units[@]}"; do
    if [ -n "${same[$unit]:-}" ]; then
      report_same "$unit" all
      continue
    fi
    for task in ${tasks[$unit]}; do
      run_task "$unit" "$task" PASS || failed=1
    done
  done

  # Every line that such a unit changes must add a test_enable connection
  for unit in "${wiring_units[@]}"; do
    lp_file=$(unit_file "$lp_rtl" "$unit") || fail "cannot run: no single $unit.sv in $lp_rtl"
    rev3_file=$(unit_file "$rev3_rtl" "$unit") || fail "cannot run: no single $unit.sv in $rev3_rtl"
    changed=$(diff -U0 "$rev3_file" "$lp_file" | grep '^[-+]' | grep -v '^---\|^+++')
    if [ -z "$changed" ]; then
      report_same "$unit" wiring
    elif ! printf '%s\n' "$changed" | grep -qv '^+ *\.test_enable([a-z_]*),$'; then
      printf '%-5s %-22s %-16s %-12s %-7s %5s s  %s\n' PASS "$unit" wiring diff WIRING 0 \
        "$(printf '%s\n' "$changed" | grep -c .) added test_enable connections and nothing else" | tee -a "$summary"
    else
      printf '%-5s %-22s %-16s %-12s %-7s %5s s  %s\n' FAIL "$unit" wiring diff OTHER 0 \
        "changes more than test_enable connections" | tee -a "$summary"
      failed=1
    fi
  done
else
  summary="$out/summary_bad.txt"
  echo "# make lp-proofs-bad, $(date -u '+%Y-%m-%d %H:%M:%S UTC'): check, unit, task, engine, result, time, how" > "$summary"
  for unit in "${units[@]}"; do
    if [ -n "${same[$unit]:-}" ]; then
      report_same "$unit" bad
      continue
    fi
    lp_file=$(unit_file "$lp_rtl" "$unit")
    sed "${bad_edits[$unit]}" "$lp_file" > "$out/bad/$unit.sv"
    if cmp -s "$lp_file" "$out/bad/$unit.sv"; then
      echo "FAIL  $unit: the bad edit does not apply" | tee -a "$summary"
      failed=1
      continue
    fi
    run_task "$unit" bad FAIL || failed=1
  done
fi

[ "$failed" = 0 ] || fail "see $summary and the logs beside it"
echo "PASS  lp-proofs $mode: every task ended as expected ($summary)"
