#!/usr/bin/env bash
set -uo pipefail

expected=""
if [[ ${1:-} == --expect-fail ]]; then
  expected=$2
  shift 2
fi
log=$1
seconds=$2
shift 2
mkdir -p "$(dirname "$log")"

timeout "$seconds" "$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|note:)' "$log"
summary=$(grep -E '^[^ ].*: [0-9]+ items, [0-9]+ failed$' "$log" | tail -1)

# A run that timed out or stopped before its summary line never passes.
if ((status == 124)); then
  echo "FAIL $log: timed out after $seconds s"
  exit 1
fi

if [[ -z $expected ]]; then
  if ((status == 0)) && [[ $summary == *", 0 failed" ]]; then
    echo "$summary"
    exit 0
  fi
  if [[ -n $summary ]]; then
    echo "$summary"
  else
    grep -q '^FAIL' "$log" || tail -5 "$log"
    echo "FAIL $log: stopped without its summary (exit $status)"
  fi
  exit 1
fi

# On a bad input the script must run to its end and fail the item that the input breaks.
if ((status != 0)) && [[ -n $summary ]] && grep -qE "^FAIL $expected" "$log"; then
  echo "failed as it should: $summary"
  exit 0
fi
echo "FAIL $log: no FAIL line for '$expected' (exit $status)"
exit 1
