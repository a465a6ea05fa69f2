#!/usr/bin/env bash
# Equivalence of a level's placed netlist with its RTL (eqcheck)
#
# The settings come from tools/equivalence/equivalence.mk. EQUIVALENCE_EXPECT=different runs the
# same proof on a copy with one gate inverted, and passes only when eqcheck finds the difference.
set -u -o pipefail

level=$EQUIVALENCE_LEVEL
expect=${EQUIVALENCE_EXPECT:-equivalent}
here=$(pwd)

# Work in the real folder, since eqcheck refuses a path through a symbolic link
mkdir -p "$EQUIVALENCE_DIR"
work=$(realpath "$EQUIVALENCE_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"
echo "equivalence: $level in $work"

# Write the placed netlist without taps
started=$SECONDS
EQUIVALENCE_NETLIST=$work/in/placed.v laypnr -exit tools/equivalence/netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; echo "equivalence: the placed netlist could not be written"; exit 1; }
grep "^netlist:" "$work/netlist.log"

# Take the scan outputs off the netlist, since the chains are stitched in layout
removed=()
for port in $EQUIVALENCE_REMOVE; do
  removed+=(--port "$port")
done
python3 tools/equivalence/remove_ports.py --module "$level" "${removed[@]}" "$work/in/placed.v" "$work/in/netlist.v" || exit 1

# Invert one gate for the bad case
if [[ $expect == different ]]; then
  python3 tools/equivalence/invert_gate.py --port "$EQUIVALENCE_INVERT_PORT" "$work/in/netlist.v" || exit 1
fi

# Write the reference from the RTL, without the scan outputs
libraries=()
for library in $EQUIVALENCE_LIBS; do
  libraries+=(--lib "$library")
done
parameters=()
for parameter in $EQUIVALENCE_PARAMS; do
  parameters+=(-G "$parameter")
done
removed=()
for port in $EQUIVALENCE_REMOVE; do
  removed+=(--remove-port "$port")
done
# shellcheck disable=SC2086
gatesyn ref --top "$level" "${libraries[@]}" "${parameters[@]}" "${removed[@]}" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $EQUIVALENCE_SOURCES > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; echo "equivalence: the reference could not be written"; exit 1; }

# Read the findings
# The proof keeps golden_x free, so the netlist must agree whatever an x of the RTL holds. That is
# stricter than the dont_care that x findings allow, and holds for the tile.
golden_x=free
if grep -q "^stop" "$work/in/reference.findings"; then
  grep "^stop" "$work/in/reference.findings"
  echo "equivalence: the reference was refused"
  exit 1
fi
grep -E "^(x|z|undriven|full_case|parallel_case|latch|warning) " "$work/in/reference.findings" | sed 's/^/equivalence: finding: /'

# Give the synthesis stages as hints
cp -r "$EQUIVALENCE_STAGES" "$work/in/stages"

# Write the job: every clock, scan held off
clocks=$(echo $EQUIVALENCE_CLOCKS | sed 's/ /, /g')
constants=$(echo $EQUIVALENCE_HOLD | sed 's/=/: /g; s/ \([^ ]*:\)/, \1/g')
liberty=$(echo $EQUIVALENCE_LIBS | sed 's/ /, /g')
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" -e "s|@CONSTANTS@|$constants|" \
  -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL_S@|$EQUIVALENCE_WALL_S|" -e "s|@THREADS@|$EQUIVALENCE_THREADS|" \
  "$here/tools/equivalence/job.yaml.in" > "$work/job.yaml"
if [[ $(echo $EQUIVALENCE_CLOCKS | wc -w) -gt 1 ]]; then
  # Several clocks: glitches and crossings are left to the sign-off's own checks
  echo "control_rule: off" >> "$work/job.yaml"
fi

# Prove
cd "$work" || exit 1
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h "Verdict\|Found difference\|diagnosis: points" eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-300
echo "equivalence: eqcheck exit status $status after $((SECONDS - started)) s (log $work/eqcheck.out)"

case "$expect:$status" in
  equivalent:0)
    echo "equivalence: $level placed netlist is equivalent to the RTL"
    ;;
  different:1)
    echo "equivalence: the inverted gate was found, as it must be"
    ;;
  different:*)
    echo "equivalence: the inverted gate was not found"
    exit 1
    ;;
  *)
    case $status in
      1) echo "equivalence: not equivalent" ;;
      2) echo "equivalence: no answer within the budget" ;;
      3) echo "equivalence: the netlist was refused" ;;
      4) echo "equivalence: the job, a library or the reference was refused" ;;
      *) echo "equivalence: the checker could not run" ;;
    esac
    exit 1
    ;;
esac
