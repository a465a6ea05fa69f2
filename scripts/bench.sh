#!/usr/bin/env bash
# Top-level testbench runs in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

# Take an optional design JSON, then parts of run names (test=markers) to select runs
design=design.json
if [[ $# -gt 0 && $1 == *.json ]]; then
  design=$1
  shift
fi
build=${BENCH_BUILD:-build/bench/verilator}
jobs=${BENCH_JOBS:-3}

# Read the design's sources, macro models, bench and runs
mapfile -t fields < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
models = [model for macro in design.get("macros") or [] for model in macro.get("model", [])]
print(bench["top"])
print(bench.get("timescale") or "1ns/1ps")
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
print(" ".join(models))
print(" ".join(bench["files"]))
for run in bench["plusargs"]:
    print(run)
EOF
)
# BENCH_RTL stands in for the design's sources and BENCH_PLUSARGS adds to every run, for checks of the bench itself
top=${fields[0]}
timescale=${fields[1]}
period=${fields[2]}
rtl=${BENCH_RTL:-${fields[3]}}
models=${fields[4]}
bench_files=${fields[5]}
runs=("${fields[@]:6}")

# Build once
mkdir -p "$build/logs"
echo "bench: building $top in $build"
start=$(date +%s.%N)
# shellcheck disable=SC2086
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -j "$jobs" --Mdir "$build/obj" -o bench \
  tb/cells/*.sv $models $rtl $bench_files > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "bench: build failed"; exit 1; }
printf 'bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run the selected runs
passed=0
failed=0
total_time=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [[ $# -gt 0 ]]; then
    wanted=0
    for pattern in "$@"; do
      [[ $name == *"$pattern"* ]] && wanted=1
    done
    [[ $wanted == 1 ]] || continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $run ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_time=$(echo "$total_time + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'run %-40s PASS %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'run %-40s FAIL %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 'ERROR\|%Error' "$log" | sed 's/^/    /' || true
  fi
done
printf 'bench: runs took %.1f s together\n' "$total_time"
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
