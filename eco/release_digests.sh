#!/bin/bash
# ==============================================================================
# release_digests.sh  Digests of a release's layout inputs
# ==============================================================================

# Writes the digest of every file that the layout of a release is built from,
# as committed in that release: eco/release_digests.sh 8ebe332
set -euo pipefail
cd "$(dirname "$0")/.."

commit=${1:?release commit}

git ls-tree -r --name-only "$commit" -- rtl flow constraints/pollack_cfr.sdc tools/synth.tcl tools/tools.mk mk/flow.mk |
while read -r path; do
    printf '%s  %s\n' "$(git show "$commit:$path" | sha256sum | cut -d' ' -f1)" "$path"
done
