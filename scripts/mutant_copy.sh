#!/usr/bin/env bash
# ============================================================================
# mutant_copy.sh : mutated copy of an RTL module for a proof
# ============================================================================
# Usage: scripts/mutant_copy.sh SOURCE DEST LINE FROM TO
# The copy's module gets the suffix _mutant, and FROM becomes TO on LINE.
# Either edit that does not match exactly once stops the copy, so a change
# to the RTL cannot leave the proof on a stale or unmutated module.
set -euo pipefail

source=$1
dest=$2
line=$3
from=$4
to=$5

module=$(grep -cE '^module [a-z_0-9]+' "$source" || true)
if [[ $module != 1 ]]; then
  echo "mutant_copy: $source has $module module headers, not 1" >&2
  exit 1
fi
found=$(sed -n "${line}p" "$source" | grep -cF -- "$from" || true)
if [[ $found != 1 ]]; then
  echo "mutant_copy: line $line of $source does not hold '$from'" >&2
  exit 1
fi

mkdir -p "$(dirname "$dest")"
FROM=$from TO=$to LINE=$line awk '
  /^module [a-z_0-9]+/ && !renamed { sub(/^module [a-z_0-9]+/, "&_mutant"); renamed = 1 }
  NR == ENVIRON["LINE"] {
    at = index($0, ENVIRON["FROM"])
    $0 = substr($0, 1, at - 1) ENVIRON["TO"] substr($0, at + length(ENVIRON["FROM"]))
  }
  { print }
' "$source" > "$dest"
