#!/usr/bin/env bash
# Murphi model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
limit=300

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the name of the property that must fail.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m log=$out/$name.log
  echo "== $name: $model $* (expect: $expect)"

  # set the constants of this run
  cp "$here/$model.m" "$source" || { failed=$((failed + 1)); return; }
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : [0-9]*;" "$source"; then
      echo "FAIL $name: the model has no constant $constant"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source"
  done

  # build the verifier; a failing run takes one thread, so its trace is a shortest one
  local threads=2
  if [ "$expect" != pass ]; then
    threads=1
  fi
  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" \
      || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: the verifier did not build"
    failed=$((failed + 1))
    return
  fi

  # check
  local start status=0 elapsed states steps
  start=$(date +%s%N)
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  elapsed=$((($(date +%s%N) - start) / 1000000))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log")
  steps=$(grep -c '^Rule .* fired\.$' "$log")
  printf '   status %s, %s states, %d.%03d s\n' "$status" "${states:-?}" $((elapsed / 1000)) $((elapsed % 1000))

  if [ "$status" = 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name"
      passed=$((passed + 1))
    else
      grep -m 3 -E 'failed|violated|deadlock|undefined' "$log"
      echo "FAIL $name: see $log"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" = 1 ] && grep -q 'error trace' "$log" && grep -qF "$expect" "$log"; then
      echo "PASS $name: fails as it must, trace of $steps steps"
      passed=$((passed + 1))
    else
      grep -m 3 -E 'failed|violated|deadlock|undefined|No error' "$log"
      echo "FAIL $name: expected \"$expect\" to fail, see $log"
      failed=$((failed + 1))
    fi
  fi
}

# bank
run bank bank_rmw pass
run bank_four_lanes bank_rmw pass LANES=4 ROWS=3
run bank_no_r2_forward bank_rmw "data: read sees exactly the earlier events" FAULT=1
run bank_no_r4_forward bank_rmw "data: read sees exactly the earlier events" FAULT=2
run bank_fill_next_edge bank_rmw "order: new word written after every read-modify-write" FILL_GAP=1
run bank_evict_bound bank_rmw "progress: an eviction read waits a bounded time" EVICT_BOUND=20

# APB crossing
run apb apb_crossing pass
run apb_no_low_wait apb_crossing "message: acknowledge rises only for a request" FAULT=1
run apb_no_ack_wait apb_crossing "data: response belongs to the access" FAULT=2
run apb_sync_reset apb_crossing "progress: the bridge refuses no access while the core is up" SYNC_RESET=1
run apb_setup_in_reset apb_crossing "reset: access started in core reset has no effect" SETUP_IN_RESET=1
run apb_slow_request apb_crossing "deadlock" REQ_DELAY=3

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
