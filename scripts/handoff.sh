#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of every level, A0 and B0
# ============================================================================
# Usage: scripts/handoff.sh OUT_DIR [LEVEL ...]
#
# For each revision (A0 from the flow variant base, B0 from the variant b0)
# and each level named (all three by default), copies into
# OUT_DIR/REVISION/LEVEL:
#   LEVEL.gds, LEVEL.v          the routed database's GDS and netlist
#   LEVEL_CORNER.spef           the sign-off extraction at SS, TT and FF
#                               (the kit has one set of RC rules, so the
#                               three files are alike; run slice-17)
#   LEVEL_func.sdc, _shift.sdc  the sign-off constraints of each mode, the
#                               files that they source written in place
# and for the partitions
#   LEVEL.lef, LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
#                               the abstract and the timing views that the
#                               top is built on (one corner a session)
# The SPEF comes from the level's whole sign-off run (make signoff-LEVEL,
# build/signoff/CONFIG.full), so that it is the extraction that sign-off
# judged. Any file missing stops the script with its path, and writes no
# partial revision: each revision is assembled in a scratch folder and moved
# into place whole.
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: handoff.sh OUT_DIR [LEVEL ...]}
shift
levels=("$@")
(( ${#levels[@]} )) || levels=(rob_slice rob_scheduler rob_top)
revisions=${HANDOFF_REVISIONS:-"a0 b0"}

# An SDC that sources another by its path in the repository is written
# with the sourced file in its place. The line that sources the sign-off
# command's port-budget helper (/opt/signoff/sdc.tcl) stays as it is: the
# port delays count from the layout's mean clock arrival, which that helper
# reads at run time (integration notes, section on port budgets). Any other
# source line stops the script.
flatten_sdc() {
  python3 - "$1" <<'PY'
import re, sys
def emit(path, depth=0):
    if depth > 4:
        sys.exit("handoff: sources nested too deep at " + path)
    for line in open(path):
        m = re.match(r"\s*source\s+(constraints/\S+)\s*$", line)
        if m:
            print("# ---- begin " + m.group(1) + " (inlined by scripts/handoff.sh)")
            emit(m.group(1), depth + 1)
            print("# ---- end " + m.group(1))
        elif re.match(r"\s*source\s+/opt/signoff/sdc\.tcl\s*$", line):
            sys.stdout.write(line)
        elif re.match(r"\s*source\b", line):
            sys.exit("handoff: cannot inline " + line.strip() + " in " + path)
        else:
            sys.stdout.write(line)
emit(sys.argv[1])
PY
}

missing=0
need() {
  local file
  for file in "$@"; do
    if [[ ! -s $file ]]; then
      echo "handoff: missing $file" >&2
      missing=1
    fi
  done
}

for revision in $revisions; do
  case $revision in
    a0) variant=base; suffix=""; views=build/flow/views ;;
    b0) variant=b0; suffix=_b0; views=build/flow/views_b0 ;;
    *) echo "handoff: unknown revision $revision" >&2; exit 1 ;;
  esac
  missing=0
  for level in "${levels[@]}"; do
    results=build/flow/$level/results/asap7/$level/$variant
    signoff_dir=build/signoff/$level$suffix.full
    need "$results/6_final.gds" "$results/6_final.v" \
         "constraints/${level}${suffix}_func.sdc" "constraints/${level}${suffix}_shift.sdc"
    for corner in SS TT FF; do
      need "$signoff_dir/parasitics/$corner.spef"
    done
    if [[ $level != rob_top ]]; then
      need "$views/$level.lef" "$views/${level}_slow.lib" "$views/${level}_typ.lib" "$views/${level}_fast.lib"
    fi
  done
  if (( missing )); then
    echo "handoff: revision $revision not written" >&2
    exit 1
  fi

  scratch=$(mktemp -d "${out%/}.tmp.XXXXXX")
  for level in "${levels[@]}"; do
    results=build/flow/$level/results/asap7/$level/$variant
    signoff_dir=build/signoff/$level$suffix.full
    dest=$scratch/$level
    mkdir -p "$dest"
    cp "$results/6_final.gds" "$dest/$level.gds"
    cp "$results/6_final.v" "$dest/$level.v"
    for corner in SS TT FF; do
      cp "$signoff_dir/parasitics/$corner.spef" "$dest/${level}_${corner}.spef"
    done
    for mode in func shift; do
      flatten_sdc "constraints/${level}${suffix}_$mode.sdc" > "$dest/${level}_$mode.sdc"
    done
    if [[ $level != rob_top ]]; then
      cp "$views/$level.lef" "$views/${level}_slow.lib" "$views/${level}_typ.lib" "$views/${level}_fast.lib" "$dest/"
    fi
  done
  mkdir -p "$out"
  rm -rf "${out:?}/$revision"
  mv "$scratch" "$out/$revision"
  echo "handoff: $revision views of ${levels[*]} in $out/$revision"
done
