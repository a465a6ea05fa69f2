#!/usr/bin/env bash
# Simulator run with the wider suppression
set -euo pipefail

# Add the plusarg that selects the expected outputs of SUPPRESS = 2
exec "${ECO_SIMULATE:-tools/sim/simulate.sh}" "$@" +expect=s2
