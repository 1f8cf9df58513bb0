#!/bin/bash
# ==============================================================================
# release_digests.sh  Digests of a release's layout inputs
# ==============================================================================

# Writes the digest of every file that the layout of a release is built from,
# as committed in that release: eco/release_digests.sh 8ebe332
set -euo pipefail
cd "$(dirname "$0")/.."

commit=${1:?release commit}

# The RTL of release 1.0 has since moved from rtl/ to releases/1v0/rtl/ with
# its contents unchanged, so each sum is written under the file's present path.
git ls-tree -r --name-only "$commit" -- rtl flow constraints/pollack_cfr.sdc tools/synth.tcl tools/tools.mk mk/flow.mk |
while read -r path; do
    printf '%s  %s\n' "$(git show "$commit:$path" | sha256sum | cut -d' ' -f1)" "${path/#rtl\//releases/1v0/rtl/}"
done
