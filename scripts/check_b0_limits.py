#!/usr/bin/env python3
# ============================================================================
# check_b0_limits.py : B0 limits against the locked A0 limits
# ============================================================================
import argparse
import copy
import math
import sys
import tomllib

LEVELS = ["rob_slice", "rob_scheduler", "rob_top"]

# The only two changes of B0: A0 value, B0 value
MAX_SLEW = (0.150, 0.100)
HOLD_UNCERTAINTY = (0.005, 0.010)


def load(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def same(first, second):
    if isinstance(first, bool) or isinstance(second, bool):
        return type(first) is type(second) and first == second
    if isinstance(first, (int, float)) and isinstance(second, (int, float)):
        return math.isclose(first, second, rel_tol=1e-12, abs_tol=0.0)
    return type(first) is type(second) and first == second


def expected_b0(locked):
    """The locked limits with the two B0 changes, the changed paths, and what stops them."""
    expected = copy.deepcopy(locked)
    changed = set()
    problems = []

    timing = expected.get("timing")
    if not isinstance(timing, dict):
        return expected, changed, ["[timing] is missing from the locked file"]

    slew = timing.get("max_slew_ns")
    if slew is None or not same(slew, MAX_SLEW[0]):
        problems.append(f"timing.max_slew_ns is {slew!r} in the locked file, not {MAX_SLEW[0]:.3f}")
    else:
        timing["max_slew_ns"] = MAX_SLEW[1]
        changed.add("timing.max_slew_ns")

    clocks = timing.get("clock")
    if not isinstance(clocks, list) or not clocks:
        problems.append("the locked file has no [[timing.clock]]")
        clocks = []
    for index, clock in enumerate(clocks):
        if not isinstance(clock, dict):
            problems.append(f"timing.clock[{index}] is {clock!r} in the locked file, not a table")
            continue
        where = f"timing.clock[{index}] ({clock.get('name', '?')})"
        pair = clock.get("uncertainty_ns")
        if not isinstance(pair, list) or len(pair) != 2:
            problems.append(f"{where}.uncertainty_ns is {pair!r} in the locked file, not a hold, setup pair")
        elif not same(pair[0], HOLD_UNCERTAINTY[0]):
            problems.append(f"{where}.uncertainty_ns hold is {pair[0]!r} in the locked file, "
                            f"not {HOLD_UNCERTAINTY[0]:.3f}")
        else:
            pair[0] = HOLD_UNCERTAINTY[1]
            changed.add(f"timing.clock[{index}].uncertainty_ns[0]")
    return expected, changed, problems


def differences(expected, actual, path=""):
    if isinstance(expected, dict) and isinstance(actual, dict):
        for key in sorted(set(expected) | set(actual)):
            where = f"{path}.{key}" if path else key
            if key not in actual:
                yield where, f"missing, {expected[key]!r} expected"
            elif key not in expected:
                yield where, f"not in the locked file ({actual[key]!r})"
            else:
                yield from differences(expected[key], actual[key], where)
    elif isinstance(expected, list) and isinstance(actual, list):
        if len(expected) != len(actual):
            yield path, f"{len(actual)} entries, {len(expected)} expected"
        for index, (first, second) in enumerate(zip(expected, actual)):
            yield from differences(first, second, f"{path}[{index}]")
    elif not same(expected, actual):
        yield path, f"{actual!r}, {expected!r} expected"


def check(locked_path, b0_path):
    failures = []
    files = {}
    for label, path in (("locked", locked_path), ("B0", b0_path)):
        try:
            files[label] = load(path)
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{label} file {path} cannot be read: {error}")
    if failures:
        return failures

    expected, changed, problems = expected_b0(files["locked"])
    failures += problems
    for path, text in differences(expected, files["B0"]):
        if path in changed:
            text += " (one of the two B0 changes)"
        failures.append(f"{path}: {text}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", metavar="LOCKED B0",
                        help="pairs of locked and B0 limits files; default: every level's in signoff/")
    arguments = parser.parse_args()

    files = arguments.files
    if not files:
        files = [name for level in LEVELS
                 for name in (f"signoff/{level}.limits.toml", f"signoff/{level}_b0.limits.toml")]
    if len(files) % 2:
        parser.error("files come in pairs: LOCKED B0")

    failed = 0
    for locked_path, b0_path in zip(files[0::2], files[1::2]):
        failures = check(locked_path, b0_path)
        for failure in failures:
            print(f"FAIL {b0_path}: {failure}")
        if failures:
            failed += 1
        else:
            print(f"PASS {b0_path}: {locked_path} with hold uncertainty "
                  f"{HOLD_UNCERTAINTY[1] * 1000:g} ps and max slew {MAX_SLEW[1] * 1000:g} ps, nothing else")

    print(f"check_b0_limits: {failed} of {len(files) // 2} files fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
