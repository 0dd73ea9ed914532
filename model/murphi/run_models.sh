#!/bin/sh
# -----------------------------------------------------------------------------
# run_models.sh  Build and check the slot-link Murphi models
# -----------------------------------------------------------------------------

# Each model is checked as written and must report no error. Each seeded
# fault must then be caught by the named property. A run over the time limit,
# a tool failure or a fault that passes fails the script.

set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../../build/murphi}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
failures=0

# check MODEL FAULT EXPECTED [RUMUR OPTION...]: EXPECTED is "pass" or a line
# that the failure prints
check() {
  model=$1
  fault=$2
  expected=$3
  shift 3
  name=${model}_fault$fault${1:+_options}
  if [ "$fault" -eq 0 ]; then
    name=$model
  fi
  source=$build_dir/$name.m
  log=$build_dir/$name.log

  sed "s/^  FAULT : 0;/  FAULT : $fault;/" "$model_dir/$model.m" > "$source"
  if ! grep -q "^  FAULT : $fault;" "$source"; then
    echo "FAIL $name: no FAULT constant to set"
    failures=$((failures + 1))
    return
  fi

  rumur --threads "$threads" "$@" --output "$build_dir/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over $time_limit s"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "pass $name: ${states:-?} states in $seconds s"
    else
      echo "FAIL $name: error found, see $log"
      failures=$((failures + 1))
    fi
  elif [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
    echo "pass $name: caught by '$expected' in $seconds s"
  else
    echo "FAIL $name: not caught by '$expected', see $log"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Slot link, message level
# -----------------------------------------------------------------------------

check slot_link 0 pass
check slot_link 1 'invariant "one owner per slot" failed'
check slot_link 2 'invariant "one owner per slot" failed'
check slot_link 3 'invariant "one owner per slot" failed'
check slot_link 4 'invariant "held slots wait within the window ahead" failed'
check slot_link 5 'invariant "only the current slot is read" failed'
check slot_link 6 'invariant "one owner per slot" failed'
check slot_link 7 deadlock
check slot_link 7 'liveness property "link drains" violated' --deadlock-detection off
check slot_link 8 'invariant "one owner per slot" failed'
check slot_link 9 'played data differs from the accepted packet'
check slot_link 10 'slot played out of sequence order'
check slot_link 11 'acknowledge without a handover'

# -----------------------------------------------------------------------------
# Playout pipeline, cycle level
# -----------------------------------------------------------------------------

check playout_pipe 0 pass
check playout_pipe 1 'invariant "held slots wait within the window ahead" failed'
check playout_pipe 2 'sample taken from a slot other than the accepted packet'
check playout_pipe 3 'invariant "held slots wait within the window ahead" failed'
check playout_pipe 4 'macro read of a slot that the ingress owns'

if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
