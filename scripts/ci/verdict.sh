#!/usr/bin/env bash
# Sign-off run in CI
#
# Usage: scripts/ci/verdict.sh LOG COMMAND...
# Runs the command, keeps its output in LOG and passes only on exit status 0 with a last line of
# SIGNOFF PASS, SIGNOFF OPEN or SIGNOFF PARTIAL.
set -u -o pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"
echo "ci: $*"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Read the verdict from the last line
verdict=$(tail -n 1 "$log" | tr -d '\r')
case "$(echo "$verdict" | cut -d ' ' -f 1-2)" in
  "SIGNOFF PASS" | "SIGNOFF OPEN" | "SIGNOFF PARTIAL") known=1 ;;
  *) known=0 ;;
esac
if [[ $status -ne 0 || $known -ne 1 ]]; then
  echo "ci: failed with exit status $status and last line '$verdict' (log $log)"
  exit 1
fi
echo "ci: $(echo "$verdict" | cut -d ' ' -f 1-2) (log $log)"
