#!/usr/bin/env bash
# ============================================================================
# top_views.sh : partition LEF and Liberty views for rob_top
# ============================================================================
# Usage: scripts/top_views.sh PARTITION [WORK_HOME [CONFIG]]
# Run from the project root. Writes PARTITION.lef, PARTITION_slow.lib and
# PARTITION_fast.lib and PARTITION_typ.lib into $TOP_VIEWS_DIR (default
# build/flow/views), from the flow variant VIEWS_VARIANT (default base).
set -euo pipefail

partition=$1
source_home=${2:-build/flow/$partition}
config=${3:-flow/$partition/config.mk}
views=${TOP_VIEWS_DIR:-build/flow/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-4}

results=$source_home/results/asap7/$partition/${VIEWS_VARIANT:-base}
if [[ ! -f $config ]]; then
  echo "top_views: $config missing" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Latest stage with a database
# ----------------------------------------------------------------------------
stage=""
for candidate in 6_final 5_route 4_cts 3_place; do
  if [[ -f $results/$candidate.odb && -f $results/$candidate.sdc ]]; then
    stage=$candidate
    break
  fi
done
if [[ -z $stage ]]; then
  echo "top_views: no placed database of $partition under $results" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Staging area
# ----------------------------------------------------------------------------
work=$views/work/$partition
staged=$work/results/asap7/$partition/base
rm -rf "$work"
mkdir -p "$staged"
cp "$results/$stage.odb" "$staged/"
if [[ -f $results/$stage.spef ]]; then
  cp "$results/$stage.spef" "$staged/"
fi

# The clock port loses its driving cell, because write_timing_model would
# count that cell's delay into every arc of the view.
grep -v '^set_driving_cell .*\[get_ports {core_clk}\]$' "$results/$stage.sdc" > "$staged/$stage.sdc"
if grep -q '^set_driving_cell .*core_clk' "$staged/$stage.sdc"; then
  echo "top_views: $stage.sdc still drives core_clk from a cell" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Views, one corner per session
# ----------------------------------------------------------------------------
# With both corners loaded, the fast view would get the slow clock-to-output.
mkdir -p "$views"
for corner in slow fast typ; do
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$cores" \
    ABSTRACT_SOURCE="$stage" CORNERS="$corner" do-generate_abstract \
    > "$work/abstract_$corner.log" 2>&1 || {
      echo "top_views: generate_abstract failed, see $work/abstract_$corner.log" >&2
      exit 1
    }
  cp "$staged/${partition}_$corner.lib" "$views/"
done
cp "$staged/$partition.lef" "$views/"

echo "$partition $stage $(date -u +%Y-%m-%dT%H:%MZ) $results" > "$views/$partition.source"
echo "top_views: $partition from $stage into $views"
