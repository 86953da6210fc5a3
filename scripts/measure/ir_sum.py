#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of the two levels added per rail
# ============================================================================
import argparse
import json
import re
import sys

DROP = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)")


def drops(path):
    """The worst drop in percent of each supply net, from a sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("early"):
        raise ValueError(f"{path} is an early run, which has no IR check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise ValueError(f"{path}: unparsed ir item {item['name']}: {item['text']!r}")
        found[item["name"][len("drop/"):]] = (float(match.group(1)), item["text"])
    if not found:
        raise ValueError(f"{path}: the ir check gives no drop per net ({check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="rob_top's report.json")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=REPORT",
                        help="a partition's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail, both levels")
    arguments = parser.parse_args()

    failures = 0

    def judge(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {'ir':<14} {text}")

    # Reports
    levels = {}
    for name, path in [("rob_top", arguments.top)] + [entry.split("=", 1) for entry in arguments.partition]:
        try:
            levels[name] = drops(path)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            judge(False, f"{name}: {error}")
    if failures:
        print(f"ir_sum: {failures} failures")
        return 1

    # Sum per rail
    # The top's figure is its worst drop anywhere, not only at the partition
    # pins, so the sum is an upper bound.
    top = levels.pop("rob_top")
    for net in sorted(set(top).union(*levels.values())):
        missing = [name for name, nets in [("rob_top", top)] + list(levels.items()) if net not in nets]
        if missing:
            judge(False, f"{net}: no drop in {', '.join(missing)}")
            continue
        inside, worst = max((nets[net][0], name) for name, nets in levels.items())
        total = top[net][0] + inside
        judge(total <= arguments.limit,
              f"{net}: top {top[net][0]:.3f} % + {worst} {inside:.3f} % = {total:.3f} % (limit {arguments.limit:g} %)")
        for name, nets in [("rob_top", top)] + sorted(levels.items()):
            print(f"     {'ir':<14}   {name}: {nets[net][1]}")

    print(f"ir_sum: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
