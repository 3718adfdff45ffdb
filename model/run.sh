#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=$root/build/model
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-0}
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur gcc)"
    exit 1
  fi
done

failures=0

# Build one configuration of a model and run it. Prints the verdict line
# and leaves the log in build/model/NAME.log.
check() {
  local model=$1 broken=$2 expect=$3
  local name=${model}_broken${broken}
  local source=$work/$name.m
  local log=$work/$name.log

  sed "s/^\( *BROKEN *: *\)0;/\1$broken;/" "$here/$model.m" > "$source"
  if ! grep -q "BROKEN *: *$broken;" "$source"; then
    echo "FAIL $name: no BROKEN constant to set"
    failures=$((failures + 1))
    return
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering --output "$work/$name.c" "$source" > "$log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: build failed, see $log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$work/$name" >> "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  local reason
  reason=$(grep -E '^\s*(invariant ".*" failed|deadlock|liveness property ".*" violated|[a-z].* as resident)$' "$log" | head -1 | sed 's/^\s*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no verdict within ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ "${states:-0}" -gt 0 ]; then
      echo "PASS $name: no error in ${states} states, ${seconds} s"
    else
      echo "FAIL $name: ${reason:-exit status $status}, ${states:-no} states, see $log"
      failures=$((failures + 1))
    fi
  else
    if [ $status -eq 1 ] && grep -q -- "$expect" "$log"; then
      echo "PASS $name: fails as it must (${reason}), ${states} states, ${seconds} s"
    else
      echo "FAIL $name: expected \"$expect\", got ${reason:-exit status $status}, see $log"
      failures=$((failures + 1))
    fi
  fi
}

# DESIGN
check refill 0 pass
check level_seq 0 pass

# EACH FIX REMOVED
check refill 1 'credits are conserved'
check refill 2 'credits are conserved'
check refill 3 'landed data of another group'
check level_seq 1 'deadlock'
check level_seq 2 'landed data of another group'
check level_seq 3 'deadlock'
check level_seq 4 'deadlock'

if [ $failures -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
