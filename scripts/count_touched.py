#!/usr/bin/env python3
# ============================================================================
# count_touched.py : instances an ECO touched, against the A0 count
# ============================================================================
import argparse
import json
import os
import sys
import tomllib

FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved"]


def load_report(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    if not isinstance(report, dict):
        raise ValueError(f"{path} is not a sign-off report")
    return path, report


def count(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value != int(value) or value < 0:
        raise ValueError(f"{what} is {value!r}, not a count")
    return int(value)


def frozen_figures(path, report):
    check = report.get("checks", {}).get("frozen")
    if check is None:
        raise ValueError(f"{path} has no frozen check (not run: {'frozen' in report.get('not_run', [])})")
    # "open": it failed, and the failure is on the pending list
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{path}: the frozen check judged nothing ({check.get('status')}: "
                         f"{'; '.join(check.get('notes', []))})")
    figures = {}
    for name in FROZEN_FIGURES:
        entry = check.get("figures", {}).get(name)
        if not isinstance(entry, dict) or "value" not in entry:
            raise ValueError(f"{path}: the frozen check gives no {name}")
        figures[name] = count(entry["value"], f"{path}: {name}")
    return check["status"], figures


def a0_cells(path, report):
    if "placed_cells" not in report.get("figures", {}):
        raise ValueError(f"{path} gives no placed_cells")
    cells = count(report["figures"]["placed_cells"], f"{path}: placed_cells")
    if cells == 0:
        raise ValueError(f"{path}: placed_cells is 0")
    return cells


def frozen_start(path):
    with open(path, "rb") as stream:
        start = tomllib.load(stream).get("frozen", {}).get("start")
    if not start:
        raise ValueError(f"{path} freezes nothing")
    return start


def check_start(run_path, run, a0_path, a0, start):
    """The A0 count must be of the database that the ECO run froze against."""
    start_digest = run.get("inputs", {}).get(start)
    if start_digest is None:
        raise ValueError(f"{run_path} did not read {start}")
    a0_databases = {name: digest for name, digest in a0.get("inputs", {}).items() if name.endswith(".odb")}
    if list(a0_databases.values()) != [start_digest]:
        raise ValueError(f"{a0_path} judged {', '.join(a0_databases) or 'no database'}, "
                         f"not the {start} that {run_path} froze against")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the ECO's sign-off folder or report.json, with the frozen check")
    parser.add_argument("--a0", required=True, help="the A0 sign-off folder or report.json, for placed_cells")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration, for [frozen] start")
    parser.add_argument("--limit", type=float, default=5.0, help="percent of the A0 instances")
    arguments = parser.parse_args()

    try:
        run_path, run = load_report(arguments.run)
        a0_path, a0 = load_report(arguments.a0)
        status, figures = frozen_figures(run_path, run)
        cells = a0_cells(a0_path, a0)
        start = frozen_start(arguments.config)
        check_start(run_path, run, a0_path, a0, start)
    except (OSError, ValueError, AttributeError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL touched: {error}")
        return 1

    # A resized cell that also moved counts twice, so the sum is an upper bound
    touched = sum(figures.values())
    share = 100.0 * touched / cells
    breakdown = ", ".join(f"{figures[name]} {name[len('cells_'):]}" for name in FROZEN_FIGURES)
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} touched: {touched} of {cells} A0 instances, {share:.2f} % (at most {arguments.limit:g} %)")
    print(f"     touched: {breakdown}; frozen check {status}")
    print(f"     touched: A0 instances are placed_cells (no fill, decap or tap) of {a0_path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
