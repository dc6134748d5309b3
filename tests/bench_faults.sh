#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
binary=$build/obj/Vzle_tb
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ! -x "$binary" ]; then
  echo "no testbench binary at $binary"
  echo "0 passed, 1 failed"
  exit 1
fi

# plusargs, then a piece of the BENCH FAIL line that each case must end in
cases=(
  "+test=hazards +fault=media_corrupt|read of line"
  "+test=first_access,hazards +fault=media_corrupt|read of line"
  "+test=hazards +fault=inverted_rule|never reached media"
  "+test=latency +period_ns=5|names neither"
  "+test=flush +case=busy_media +fault=media_credit|without a credit"
)

passed=0
failed=0
mkdir -p "$build/log"
for entry in "${cases[@]}"; do
  plusargs=${entry%%|*}
  reason=${entry#*|}
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/log/fault-$name.log
  stated=+period_ns=$period
  case "$plusargs" in *+period_ns=*) stated= ;; esac
  # shellcheck disable=SC2086
  timeout 120 "$binary" +verilator+seed+1 $plusargs $stated > "$log" 2>&1
  first=$(grep -m1 'BENCH FAIL' "$log")
  if [ -n "$first" ] && ! grep -q '^BENCH PASS' "$log" && echo "$first" | grep -q "$reason"; then
    passed=$((passed + 1))
    echo "PASS $name: $(echo "$first" | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: expected BENCH FAIL with '$reason', got: $(grep -m1 'BENCH' "$log" | cut -c1-160)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
