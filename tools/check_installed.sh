#!/usr/bin/env bash
# =========================================================================
#  check_installed.sh                 the team tools are on the path
# =========================================================================

set -euo pipefail

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_installed: $tool is not on the path" >&2
    missing=1
  fi
done
exit "$missing"
