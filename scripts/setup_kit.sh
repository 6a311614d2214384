#!/usr/bin/env bash
# =========================================================================
#  setup_kit.sh                     run-time ASAP7 platform of the release
# =========================================================================
#
# Makes build/platform/asap7 from the installed flow's platform without the
# withdrawn 256x128 macro shape. The flow and every library list use this
# copy. Run from the repository root; it redoes the copy whenever the
# installed platform or this script changes.

set -euo pipefail

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
source_dir="$FLOW_HOME/platforms/asap7"
target_root="${1:-build/platform}"
target_dir="$target_root/asap7"
withdrawn="256x128"

# Fingerprint of the source and of this script
stamp_file="$target_root/asap7.stamp"
fingerprint=$( { find "$source_dir" -type f -printf '%P %s %T@\n' | sort; sha256sum "$0"; } | sha256sum | cut -d' ' -f1 )

if [[ -f "$stamp_file" && "$(cat "$stamp_file")" == "$fingerprint" && -d "$target_dir" ]]; then
  exit 0
fi

# Fresh copy
rm -rf "$target_dir"
mkdir -p "$target_root"
cp -a "$source_dir" "$target_dir"

# Withdrawn shape out of every view
find "$target_dir" -name "*${withdrawn}*" -print -delete

# No list in the copy may still name it
if grep -rIl "$withdrawn" "$target_dir" ; then
  echo "setup_kit: files above still name the withdrawn shape" >&2
  exit 1
fi

echo "$fingerprint" > "$stamp_file"
echo "setup_kit: $target_dir ready"
