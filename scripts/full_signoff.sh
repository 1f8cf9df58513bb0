#!/bin/bash
# ==============================================================================
# full_signoff.sh  Every result from the checkout, then the whole sign-off
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

status=0

# Layout to GDS
make finish picture || exit 1

# The feed points of the committed configuration must be this layout's
if ! python3 scripts/power_sources.py build/layout/6_final.def | diff -q - signoff/power_sources.toml; then
    echo "FAIL  feed points in signoff/power_sources.toml differ from the routed layout"
    status=1
fi

# The sign-off command, then the project's own scripts, and each own check
# on its broken inputs
# SIGNOFF_ARGS=--release adds the release bars
signoff run signoff/pollack_cfr.toml ${SIGNOFF_ARGS:-} || status=1

# The hand-off views, whose constraints are held to that sign-off run
make views || status=1

for target in equivalence-routed scan-sim four-state power-ratios clock-report activity activity-mutants bad-cases; do
    make "$target" || status=1
done

exit $status
