#!/usr/bin/env python3
# IR-drop split between the levels

import json
import math
import sys

# Shares of the supply, in percent
# The drops of the two levels add, so each level keeps to its own share.
SHARES = {"rtu_tile": 1.0, "rtu": 2.0}
TOTAL = sum(SHARES.values())


def drop_of(path):
    """The level's name and its worst drop, in percent and mV."""
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise ValueError(f"{path} is not JSON: {error}")
    name = report.get("name")
    if name not in SHARES:
        raise ValueError(f"{path} is a run of {name!r}, not of {' or '.join(SHARES)}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    # An open check failed and is on the pending list; its figures stand.
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{path}: the ir check ended with status {check.get('status')!r}")
    figures = report.get("figures", {})
    values = []
    for key in ("ir_drop_pct", "ir_drop_mv"):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise ValueError(f"{path}: figure {key} is {value!r}, not a number")
        values.append(float(value))
    own = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if own != figures["ir_drop_pct"]:
        raise ValueError(f"{path}: the ir check gives {own!r} and the run's figures {figures['ir_drop_pct']!r}")
    return name, *values


def main(paths):
    failures = []
    drops = {}
    for path in paths:
        print(f"Reading {path}")
        try:
            name, percent, millivolts = drop_of(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if name in drops:
            failures.append(f"{path} repeats the level {name}")
        drops[name] = (percent, millivolts)
    for name in SHARES:
        if name not in drops:
            failures.append(f"no report of {name} was read")

    print("IR drop against the split of the budget")
    print(f"  {'Level':10} {'Drop':>8} {'Drop':>9}  {'Limit':14} Result")
    for name, share in SHARES.items():
        if name not in drops:
            print(f"  {name:10} {'-':>8} {'-':>9}  at most {share:.1f}%   not measured")
            continue
        percent, millivolts = drops[name]
        ok = percent <= share
        print(f"  {name:10} {percent:7.3f}% {millivolts:6.2f} mV  at most {share:.1f}%   {'pass' if ok else 'fail'}")
        if not ok:
            failures.append(f"{name} drops {percent:.3f}% of the supply, above its share of {share:.1f}%")
    if len(drops) == len(SHARES):
        total = sum(percent for percent, _ in drops.values())
        print(f"  {'sum':10} {total:7.3f}% {'':>9}  {TOTAL:.1f}% in all")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"IR SPLIT CHECK FAILED: {len(failures)} findings")
        return 1
    print("IR SPLIT CHECK PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_ir_split.py TILE_REPORT.json TOP_REPORT.json")
        print("IR SPLIT CHECK FAILED: no reports named")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
