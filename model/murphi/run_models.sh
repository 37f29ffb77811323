#!/bin/sh
# Check the Murphi models and the variants that must fail

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/murphi}
threads=${THREADS:-2}
limit=${LIMIT:-300}
mkdir -p "$build"
failures=0
runs=0

# run NAME MODEL THREADS EXPECTED SED-SCRIPT
# EXPECTED is "pass", or a line of the error that the variant must report.
run() {
  name=$1
  model=$2
  count=$3
  expected=$4
  edit=$5
  runs=$((runs + 1))
  sed "$edit" "$here/$model.m" > "$build/$name.m"

  if ! rumur --quiet --threads "$count" --deadlock-detection stuck --value-type int32_t \
         --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    verdict=FAIL
    figures="rumur failed, see $name.rumur.log"
  elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    verdict=FAIL
    figures="cc failed, see $name.cc.log"
  else
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    figures=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired in [0-9]*s\)\.$/\1/p' "$build/$name.log")
    if [ "$status" -eq 124 ]; then
      verdict=FAIL
      figures="stopped after $limit s"
    elif [ "$expected" = pass ]; then
      if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        verdict=PASS
      else
        verdict=FAIL
        figures="$figures, error: $(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
      fi
    elif [ "$status" -ne 0 ] && grep -qF "$expected" "$build/$name.log"; then
      verdict=PASS
      figures="$figures, counterexample as expected"
    else
      verdict=FAIL
      figures="$figures, expected error not reported"
    fi
  fi

  [ "$verdict" = PASS ] || failures=$((failures + 1))
  printf '%-4s  %-32s %s\n' "$verdict" "$name" "$figures"
}

# bank pipeline
run bank_pipeline bank_pipeline "$threads" pass ''
run bank_no_history_clear bank_pipeline 1 \
  'invariant "every accepted update counted exactly once" failed' \
  's/CLEAR_HISTORY_ON_TAKE: true/CLEAR_HISTORY_ON_TAKE: false/'
run bank_no_read_drop bank_pipeline 1 \
  'port A read and port B write of one word on one edge' \
  's/DROP_READ_ON_CONFLICT: true/DROP_READ_ON_CONFLICT: false/'
run bank_one_entry_history bank_pipeline 1 \
  'increment uses the data of a dropped read' \
  's/HISTORY_DEPTH: 2/HISTORY_DEPTH: 1/'

# lane arbitration
run lane_arbitration_2 lane_arbitration "$threads" pass ''
run lane_arbitration_3 lane_arbitration "$threads" pass 's/^  LANES: 2;/  LANES: 3;/'
run lane_fixed_priority lane_arbitration 1 \
  'invariant "a waiting lane is granted within LANES - 1 retries" failed' \
  's/ROTATE_POINTER: true/ROTATE_POINTER: false/'
run lane_head_not_stalled lane_arbitration 1 \
  'timestamp granted out of lane order' \
  's/STALL_HEAD: true/STALL_HEAD: false/'

echo "model: $((runs - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
