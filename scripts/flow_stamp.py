#!/usr/bin/env python3
# ============================================================================
# flow_stamp.py : flow stages rerun on content, not on dates
# ============================================================================
"""Record the content of a level's flow inputs after a run, and before the
next one restore the dates of unchanged inputs and remove the results of
every stage from the first one whose inputs changed.

    flow_stamp.py check  LEVEL RESULTS_DIR
    flow_stamp.py record LEVEL RESULTS_DIR
"""
import glob
import hashlib
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Inputs by the first stage that reads them
# ----------------------------------------------------------------------------
SOURCES = {
    "rob_slice":     ["rtl/rob_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv"],
    "rob_scheduler": ["rtl/rob_pkg.sv", "rtl/common/*.sv", "rtl/scheduler/*.sv"],
    "rob_top":       ["rtl/rob_pkg.sv", "rtl/common/*.sv", "rtl/top/*.sv",
                      "build/flow/views/*.lef", "build/flow/views/*.lib"],
}

STAGES = [
    ("1", ["constraints/rob_common.tcl", "constraints/{level}_func.sdc",
           "constraints/{level}_shift.sdc",
           "flow/common.mk", "flow/{level}/config.mk"]),
    ("2", ["flow/scripts/set_rc.tcl", "flow/scripts/place_pins.tcl",
           "flow/scripts/scan_replace.tcl", "flow/scripts/place_macros.tcl",
           "flow/scripts/pdn.tcl", "flow/rob_top/outline.tcl",
           "flow/rob_top/geometry.tcl", "flow/rob_top/place_pins.tcl",
           "flow/rob_top/place_partitions.tcl", "flow/rob_top/pdn.tcl",
           "flow/rob_top/scan_replace.tcl"]),
    ("3", ["flow/{level}/place.mk", "flow/scripts/global_place_post.tcl", "flow/scripts/scan_stitch.tcl",
           "flow/scripts/connect_supplies.tcl", "flow/scripts/resize_post.tcl",
           "flow/rob_top/global_place_post.tcl", "flow/rob_top/scan_stitch.tcl",
           "flow/rob_top/port_buffers.tcl", "flow/rob_top/resize.tcl"]),
    ("4", ["flow/scripts/cts_pre.tcl", "flow/scripts/cts_post.tcl",
           "flow/scripts/clock_tree.tcl", "flow/rob_top/cts_post.tcl"]),
    ("5", ["flow/scripts/global_route_pre.tcl", "flow/{level}/global_route_layers.tcl",
           "flow/rob_top/band_slew.tcl", "flow/rob_top/global_route_pre.tcl"]),
    ("6", ["flow/rob_top/final_report_pre.tcl"]),
]

STAMP   = ".flow_stamp.json"
PENDING = ".flow_stamp_pending.json"

# 2000-01-01, before any result
OLD_DATE = 946684800


def inputs(level):
    found = {}
    stages = [("1", SOURCES[level])] + STAGES
    for stage, patterns in stages:
        for pattern in patterns:
            # The top's own hooks are no input of a partition
            if level != "rob_top" and pattern.startswith("flow/rob_top/"):
                continue
            for path in sorted(glob.glob(pattern.format(level=level))):
                if os.path.isfile(path) and path not in found:
                    found[path] = stage
    # A partition abstract's obstructions follow its routed shapes and
    # move with every ECO inside it (0.05 um at the slice's edge between
    # runs slice-15 and slice-16). The database that synthesis writes holds
    # the partition masters, and every later stage reads them from there:
    # run rob_top-12, restarted at global route on new obstructions, was
    # routed on the old ones, and sign-off's macros check found the slice
    # abstract 12 layers apart. So they count from synthesis, as the pins
    # and outline do.
    for path in list(found):
        if path.endswith(".lef"):
            found[path + OBS] = "1"
    return found


OBS = "#obstructions"


def lef_part(path, obstructions):
    """The lines of a LEF inside (or outside) its OBS sections."""
    inside = False
    with open(path, "rb") as handle:
        for line in handle:
            word = line.strip()
            if word == b"OBS":
                inside = True
            if inside == obstructions:
                yield word
            if inside and word == b"END":
                inside = False


def digest(path):
    if path.endswith(OBS):
        hasher = hashlib.sha256()
        for line in lef_part(path[:-len(OBS)], True):
            hasher.update(line + b"\n")
        return hasher.hexdigest()
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Whole-line comments and blank lines do not change what a stage does: a
# comment edit in a level's config.mk removed every result of run
# scheduler-9, from synthesis on. The code digest leaves them out.
COMMENT = {".mk": "#", ".tcl": "#", ".sdc": "#", ".sv": "//", ".v": "//"}


# A partition's timing view changes with every repair inside it, while the
# top's implementation reads from it only what the top connects to: cells,
# pins, buses, their directions and the arcs between them. The top's stages
# rerun when that interface changes; new delays reach the top through its
# ECO stage, which times on the latest views (scripts/eco_stage.sh keys on
# their whole content).
INTERFACE = re.compile(rb"^\s*(library|cell|pin|bus|type|direction|bus_type|data_type|"
                       rb"base_type|bit_width|bit_from|bit_to|related_pin|timing_type)\s*[(:]")


def interface_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if INTERFACE.match(line):
                hasher.update(line.strip() + b"\n")
    return hasher.hexdigest()


def code_digest(path):
    if path.endswith(OBS):
        return digest(path)
    if path.endswith(".lef") and os.path.isfile(path):
        hasher = hashlib.sha256()
        for line in lef_part(path, False):
            hasher.update(line + b"\n")
        return hasher.hexdigest()
    if path.endswith(".lib") and os.path.isfile(path):
        return interface_digest(path)
    mark = COMMENT.get(os.path.splitext(path)[1])
    if mark is None or not os.path.isfile(path):
        return None
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith(mark.encode()):
                hasher.update(text + b"\n")
    return hasher.hexdigest()


def snapshot(level):
    return {path: {"stage": stage, "sha256": digest(path), "code": code_digest(path)}
            for path, stage in inputs(level).items()}


def same(entry, path):
    """An input is unchanged when its bytes are, or, where both digests
    exist, when its code outside comments is."""
    if entry["sha256"] == digest(path):
        return True
    code = entry.get("code")
    return code is not None and code == code_digest(path)


# The inputs are taken as they were when the run started, so that an edit
# made while it ran still counts as a change.
def record(level, results):
    pending = os.path.join(results, PENDING)
    if not os.path.isfile(pending):
        sys.exit(f"flow_stamp: no snapshot from the start of the {level} run")
    os.replace(pending, os.path.join(results, STAMP))
    print(f"flow_stamp: inputs of {level} recorded")


def check(level, results):
    with open(os.path.join(results, PENDING), "w") as handle:
        json.dump(snapshot(level), handle, indent=1, sort_keys=True)
    stamp = os.path.join(results, STAMP)
    if not os.path.isfile(stamp):
        print(f"flow_stamp: no record for {level}, dates decide")
        return
    with open(stamp) as handle:
        recorded = json.load(handle)

    # A recorded file that still exists but is no input of this level any
    # more is dropped; one that was deleted counts as a change.
    current = inputs(level)
    recorded = {path: entry for path, entry in recorded.items()
                if path in current or not os.path.exists(path.split(OBS)[0])}
    changed = [path for path in set(current) | set(recorded)
               if path not in current or path not in recorded
               or not same(recorded[path], path)]
    first = min((current.get(path) or recorded[path]["stage"] for path in changed),
                default=None)

    # Unchanged inputs get a date older than any result can have
    for path in current:
        if path not in changed:
            if not path.endswith(OBS):
                os.utime(path, (OLD_DATE, OLD_DATE))

    results_files = glob.glob(os.path.join(results, "[1-6]_*"))

    if first is None:
        print(f"flow_stamp: {level} inputs unchanged")
        return
    removed = 0
    for path in results_files:
        if os.path.basename(path)[0] >= first:
            os.remove(path)
            removed += 1
    print(f"flow_stamp: {level} changed from stage {first} "
          f"({', '.join(sorted(changed)[:5])}); {removed} results removed")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("check", "record") \
            or sys.argv[2] not in SOURCES:
        sys.exit(__doc__)
    os.makedirs(sys.argv[3], exist_ok=True)
    {"check": check, "record": record}[sys.argv[1]](sys.argv[2], sys.argv[3])
