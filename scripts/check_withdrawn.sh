#!/usr/bin/env bash
# =========================================================================
#  check_withdrawn.sh                no reference to the withdrawn shape
# =========================================================================
#
# Usage: scripts/check_withdrawn.sh PATH...
# Each PATH is a netlist, a library list or a folder of them (gzip files
# are read unpacked). Fails if any names the withdrawn 256x128 macro, and
# also if a PATH is missing or holds no file, since that check did not run.

set -uo pipefail

withdrawn="256x128"

if [[ $# -eq 0 ]]; then
  echo "check_withdrawn: no netlist or library list given" >&2
  exit 2
fi

status=0
checked=0
for path in "$@"; do
  if [[ ! -e $path ]]; then
    echo "check_withdrawn: FAIL $path is missing" >&2
    status=2
    continue
  fi
  while IFS= read -r -d '' file; do
    checked=$((checked + 1))
    if [[ $file == *.gz ]]; then
      hits=$(gzip -dc "$file" | grep -n -F "$withdrawn" | head -5)
    else
      hits=$(grep -n -F "$withdrawn" "$file" | head -5)
    fi
    if [[ $file == *"$withdrawn"* || -n $hits ]]; then
      echo "check_withdrawn: FAIL $file names $withdrawn"
      [[ -n $hits ]] && echo "$hits"
      [[ $status -eq 0 ]] && status=1
    fi
  done < <(find -H "$path" -type f -print0)
done

if [[ $checked -eq 0 ]]; then
  echo "check_withdrawn: FAIL no file was checked" >&2
  exit 2
fi
if [[ $status -eq 0 ]]; then
  echo "check_withdrawn: pass, $checked files name no $withdrawn shape"
fi
exit $status
