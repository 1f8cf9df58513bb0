#!/bin/bash
# ==============================================================================
# full_signoff.sh  Every result from the checkout, then the whole sign-off
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

status=0

# ------------------------------------------------------------------------------
# Releases 1.0, 1.1, 1.2 and 2.0
# ------------------------------------------------------------------------------

# Release 1.0 rebuilt from its frozen RTL and scripts, the ECO of release 1.1
# on its routed database, then the ECO of release 1.2 on the routed 1.1, each
# rebuilt layout held to the digest of its release
make eco-start || exit 1
make eco-layout || exit 1
make eco2-start || exit 1
make eco2-layout || exit 1
make r2-start || exit 1

# Release 2.0 rebuilt from its frozen RTL, held to its released DEF. Release
# 2.1 keeps its outline and pins.
make r20-release-check || exit 1

# The ECO stages on their broken inputs, and the frozen and equivalence
# checks of release 1.2 against the rebuilt 1.1
make eco-bad-cases || status=1
make eco2-bad-cases || status=1
make eco2-spares-tiehi || status=1
signoff run signoff/pollack_cfr_1v2.toml --only frozen,equiv --out "${BUILD:-build}/so_frozen_1v2" || status=1

# ------------------------------------------------------------------------------
# Release 2.1 from its RTL
# ------------------------------------------------------------------------------

# Synthesis to GDS with the spares and straps placed by the flow, the spare
# inventory and its broken inputs, and the pictures of the README
make r2-finish r2-spares r2-picture || exit 1
make r2-release-check || status=1
make r2-spares-bad || status=1

# The metal-only path tried on copies of the routed release 2.1. Its DRC with
# the kit's extra rules takes about an hour, so it runs beside the rest.
trial_log="${BUILD:-build}/trial.log"
make trial TRIAL_FROM=2v1 > "$trial_log" 2>&1 &
trial=$!

# The feed points of the committed configuration must be this layout's
if ! python3 scripts/power_sources.py build/r2/layout/6_final.def | diff -q - signoff/power_sources.toml; then
    echo "FAIL  feed points in signoff/power_sources.toml differ from the routed layout"
    status=1
fi

# ------------------------------------------------------------------------------
# Sign-off of release 2.1
# ------------------------------------------------------------------------------

# The sign-off command, then the project's own scripts, and each own check
# on its broken inputs
# SIGNOFF_ARGS=--release adds the release bars
signoff run signoff/pollack_cfr.toml ${SIGNOFF_ARGS:-} || status=1

# The kit's whole DRC deck on the same layout, in a folder of its own: a
# release of over 10,000 cells runs the main rules alone. Its extra rules take
# about an hour on one core each, so it runs beside the scripts below.
full_deck_log="${BUILD:-build}/signoff/full_deck.log"
mkdir -p "$(dirname "$full_deck_log")"
signoff run signoff/pollack_cfr.toml --only drc -j "${THREADS:-4}" --out "${BUILD:-build}/signoff/full_deck" \
    > "$full_deck_log" 2>&1 &
full_deck=$!

# Grid currents of that run against the kit's limits, and the check on its
# broken inputs
make current-density DENSITY_SIGNOFF="${BUILD:-build}/signoff/pollack_cfr" || status=1
make bad-current-density || status=1

# Power, IR drop and grid currents at every corner of the kit, each run in a
# folder of its own. The release run above takes the typical corner.
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
for corner in $corners; do
    signoff run signoff/pollack_cfr.toml --only power,ir -j "${THREADS:-4}" -D power_corner=$corner \
        --out "${BUILD:-build}/so_power_$corner" || status=1
    make current-density DENSITY_SIGNOFF="${BUILD:-build}/so_power_$corner" || status=1
done

# The hand-off views, whose constraints are held to that sign-off run, and
# whose LEF keeps the abstract of release 1.2
make r2-views r2-lef || status=1

# The gate-level scripts take the power ratios at every corner.
for target in r2-equivalence-routed r2-gatelevel r2-handoff-bad activity activity-mutants bench-1v1 bench-1v2 \
              bench-frozen bench-errata bad-cases-flow; do
    make "$target" || status=1
done

# The verdicts of the trial and of the full deck
if ! wait "$trial"; then
    status=1
fi
cat "$trial_log"
if ! wait "$full_deck"; then
    status=1
fi
cat "$full_deck_log"

exit $status
