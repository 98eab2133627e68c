#!/usr/bin/env bash
# Simulator and cell models for the project's own checks: run, cells, stubs
set -euo pipefail

SIMULATOR=poppy
MODEL_READER=yosys

need() {
  if ! command -v "$1" > /dev/null; then
    echo "sim.sh: missing tool $1" >&2
    exit 127
  fi
}

command=${1:-}
shift || true
case $command in
  # Four states from X; non-zero on $error, $fatal, a failed assertion or the time limit.
  # --threads caps the simulation and its build; without it the simulator takes what it finds.
  run)
    need "$SIMULATOR"
    need timeout
    top=""
    limit=600
    options=()
    inputs=()
    while [ $# -gt 0 ]; do
      case $1 in
        --top) top=$2; shift 2 ;;
        --define) options+=("-D" "$2"); shift 2 ;;
        --gate) options+=("-nospecify"); shift ;;
        --limit) limit=$2; shift 2 ;;
        --threads) options+=("--threads" "$2" "--build-threads" "$2"); shift 2 ;;
        *) inputs+=("$1"); shift ;;
      esac
    done
    if [ -z "$top" ] || [ ${#inputs[@]} -eq 0 ]; then
      echo "sim.sh: run needs --top and files" >&2
      exit 2
    fi
    exec timeout --kill-after=10 "$limit" "$SIMULATOR" sim --top "$top" "${options[@]}" "${inputs[@]}"
    ;;
  # The Liberty reader leaves out the clock gates, whose statetables it cannot read, so the
  # caller brings their models.
  cells)
    need "$MODEL_READER"
    [ $# -eq 2 ] || { echo "sim.sh: cells OUTPUT LIBERTY" >&2; exit 2; }
    exec "$MODEL_READER" -q -p "read_liberty -ignore_miss_func $2; write_verilog -noattr $1"
    ;;
  # Macros as ports only
  stubs)
    need "$MODEL_READER"
    [ $# -ge 2 ] || { echo "sim.sh: stubs OUTPUT LIBERTY..." >&2; exit 2; }
    output=$1
    shift
    script=""
    for lib in "$@"; do
      script+="read_liberty -lib $lib; "
    done
    exec "$MODEL_READER" -q -p "${script}write_verilog -noattr -blackboxes $output"
    ;;
  *)
    echo "sim.sh: unknown command '$command' (run, cells, stubs)" >&2
    exit 2
    ;;
esac
