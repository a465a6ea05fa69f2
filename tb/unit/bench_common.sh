# Shared by the unit bench scripts (tb/unit/*/run_benches.sh), sourced after `set -euo pipefail`.
# A bench passes only if it builds, exits with status 0, prints no error line, and its last line before
# the simulator's closing report is its own PASS line.
#
# Settings from the environment:
#   BUILD_DIR           folder of the builds and logs (each script has its own default under build/)
#   THREADS             jobs of each build, 2 unless set
#   UNIT_REPLACE        space-separated SOURCE=FILE pairs: FILE is built in place of SOURCE, for checks
#                       of the benches on a faulty copy of a unit
#   UNIT_BUILD_TIMEOUT  seconds a build may take, 900 unless set
#   UNIT_RUN_TIMEOUT    seconds a run may take, 600 unless set

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
threads=${THREADS:-2}
build_timeout=${UNIT_BUILD_TIMEOUT:-900}
run_timeout=${UNIT_RUN_TIMEOUT:-600}

# Lines by which a bench reports an error: its FAIL and ERROR lines, and the simulator's $error and $fatal
error_lines='^(FAIL|ERROR)|: FAIL|%Error|Assertion failed'

benches=0
failed=()
level_start=$(date +%s.%N)

# unit_setup DEFAULT_BUILD_FOLDER: the build folder, the default relative to the worktree; works from the worktree
unit_setup() {
  build=${BUILD_DIR:-$root/$1}
  mkdir -p "$build"
  build=$(cd "$build" && pwd)
  cd "$root"
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

# The source list of a bench with the replacements of UNIT_REPLACE
replace_sources() {
  local source pair out=()
  for source in $1; do
    for pair in ${UNIT_REPLACE:-}; do
      [[ $source == "${pair%%=*}" ]] && source=${pair#*=}
    done
    out+=("$source")
  done
  echo "${out[*]}"
}

# run_bench NAME TOP PASS_LINE OPTIONS SOURCES
# PASS_LINE is an extended regular expression that the whole PASS line must match.
run_bench() {
  local name=$1 top=$2 pass=$3 options=$4 pair sources start build_time run_time status=0 last errors reasons=()
  local log=$build/$name.log
  sources=$(replace_sources "$5")
  benches=$((benches + 1))
  for pair in ${UNIT_REPLACE:-}; do
    if [[ " $(echo $5) " == *" ${pair%%=*} "* ]]; then
      echo "$name: built with ${pair#*=} in place of ${pair%%=*}"
    fi
  done

  # A build that fails must not leave the binary of an earlier build to run
  rm -f "$build/$name/V$top" "$log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$build_timeout" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" $options -Mdir "$build/$name" $sources > "$build/$name.build.log" 2>&1 || status=$?
  build_time=$(seconds_since "$start")
  if [[ $status != 0 ]]; then
    [[ $status == 124 ]] && reasons=("build timed out after $build_timeout s") || reasons=("build failed with status $status")
    echo "$name: FAIL (${reasons[*]}, build ${build_time} s; $build/$name.build.log)"
    grep -m 5 '%Error' "$build/$name.build.log" | sed 's/^/    /' || true
    failed+=("$name")
    return 0
  fi

  start=$(date +%s.%N)
  timeout "$run_timeout" "$build/$name/V$top" > "$log" 2>&1 || status=$?
  run_time=$(seconds_since "$start")

  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  errors=$(grep -E "$error_lines" "$log" || true)
  if [[ $status == 124 ]]; then
    reasons+=("timed out after $run_timeout s")
  elif [[ $status != 0 ]]; then
    reasons+=("exit status $status")
  fi
  if [[ -n $errors ]]; then
    reasons+=("errors on $(grep -c . <<< "$errors") lines")
  fi
  if ! grep -qxE "$pass" <<< "$last"; then
    reasons+=("no PASS line at the end")
  fi

  if ((${#reasons[@]} == 0)); then
    echo "$name: PASS (build ${build_time} s, run ${run_time} s): $last"
  else
    local joined
    joined=$(printf '%s, ' "${reasons[@]}")
    echo "$name: FAIL (${joined%, }; build ${build_time} s, run ${run_time} s; $log)"
    if [[ -n $errors ]]; then
      head -n 5 <<< "$errors" | sed 's/^/    /'
    fi
    echo "    last line: $last"
    failed+=("$name")
  fi
}

# unit_finish LEVEL: the level's verdict, non-zero on any failed bench
unit_finish() {
  local total
  total=$(seconds_since "$level_start")
  if ((${#failed[@]} != 0)); then
    echo "$1 unit benches: FAIL (${#failed[@]} of $benches: ${failed[*]}; $total s)"
    exit 1
  fi
  echo "$1 unit benches: PASS ($benches benches, $total s)"
}
