#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${THREADS:-4}
watchdog_s=${WATCHDOG_S:-120}

# design files, bench files, runs and the first clock's period, from the level's
# design file (designs/zle_slice.json runs the same bench with the slice's clock)
design=${DESIGN:-design.json}
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
items = {
    "rtl": design["files"],
    "bench": design["bench"]["files"],
    "runs": design["bench"]["plusargs"],
    "period": [design["clocks"][0]["period_ns"]],
}[sys.argv[2]]
print("\n".join(str(item) for item in items))
' "$design" "$1"
}
mapfile -t rtl < <(read_design rtl)
mapfile -t bench_files < <(read_design bench)
mapfile -t runs < <(read_design runs)
period=$(read_design period)

# macro models, and functional models of the kit cells that the RTL instantiates
models=(views/clk_pll.sv views/fakeram_256x128.sv views/fakeram_256x64.sv tb/zle_kit_cells.sv)

# variables without a reset start from unique values, which +verilator+seed fixes, and
# -O1 with split functions keeps the build of the whole unit to a few minutes
mkdir -p "$build/log"
if [ -z "${OBJCACHE:-}" ] && command -v ccache > /dev/null; then
  export OBJCACHE=ccache
fi
if [ -n "${REUSE:-}" ] && [ -x "$build/obj/Vzle_tb" ]; then
  :
elif ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
     --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     --top-module zle_tb -Mdir "$build/obj" \
     "${models[@]}" "${rtl[@]}" "${bench_files[@]}" > "$build/log/build.log" 2>&1; then
  tail -30 "$build/log/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')

  # arguments pick runs by a piece of their plusargs
  if [ $# -gt 0 ]; then
    wanted=0
    for pattern in "$@"; do
      case "$plusargs" in *"$pattern"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi

  log="$build/log/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$watchdog_s" "$build/obj/Vzle_tb" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(grep -o '^FIGURE cycles [0-9]*' "$log" | awk '{print $3}')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-4s %-24s %8s cycles %6.2f s  %s\n' "$verdict" "$name" "${cycles:-?}" "$seconds" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m1 'BENCH FAIL' "$log" | cut -c1-300 | sed 's/^/     /'
    if [ $status -eq 124 ]; then
      echo "     killed after ${watchdog_s} s"
    fi
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
