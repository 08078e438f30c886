#!/usr/bin/env python3
# IR split check against good and doctored reports

import copy
import json
import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_ir_split.py"


def report(name, percent, millivolts):
    """A sign-off report.json with an ir check, as a whole run writes it."""
    figures = {"ir_drop_pct": percent, "ir_drop_mv": millivolts}
    return {
        "name": name, "top": name, "verdict": "PASS", "not_run": [], "figures": dict(figures),
        "checks": {"ir": {"status": "pass", "items": [], "notes": [],
                          "figures": {key: {"value": value, "recorded": False, "scale": None}
                                      for key, value in figures.items()}}},
    }


GOOD = {"rtu_tile": report("rtu_tile", 0.62, 4.34), "rtu": report("rtu", 1.71, 11.97)}


def drop(level, percent):
    reports = copy.deepcopy(GOOD)
    reports[level]["figures"]["ir_drop_pct"] = percent
    reports[level]["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = percent
    return reports


def not_run(level):
    reports = copy.deepcopy(GOOD)
    reports[level]["not_run"] = ["ir"]
    del reports[level]["checks"]["ir"]
    del reports[level]["figures"]["ir_drop_pct"]
    return reports


def errored(level):
    reports = copy.deepcopy(GOOD)
    reports[level]["checks"]["ir"]["status"] = "error"
    return reports


def missing_figure(level):
    reports = copy.deepcopy(GOOD)
    del reports[level]["figures"]["ir_drop_mv"]
    return reports


def same_level():
    reports = copy.deepcopy(GOOD)
    reports["rtu"] = copy.deepcopy(GOOD["rtu_tile"])
    return reports


def text(level, content):
    reports = copy.deepcopy(GOOD)
    reports[level] = content
    return reports


# name: (reports by level, each an object or raw text; message the check must print)
CASES = {
    "tile_over_share": (drop("rtu_tile", 1.05), "rtu_tile drops 1.050% of the supply"),
    "top_over_share": (drop("rtu", 2.4), "rtu drops 2.400% of the supply"),
    "ir_not_run": (not_run("rtu"), "the ir check was not run"),
    "ir_error": (errored("rtu_tile"), "ended with status 'error'"),
    "figure_missing": (missing_figure("rtu"), "figure ir_drop_mv is None"),
    "figure_text": (drop("rtu", "1.2"), "figure ir_drop_pct is '1.2'"),
    "two_tiles": (same_level(), "repeats the level rtu_tile"),
    "not_json": (text("rtu", "{ verdict: PASS"), "rtu.json is not JSON"),
}


def run(folder, reports):
    paths = []
    for level, content in reports.items():
        path = folder / f"{level}.json"
        path.write_text(content if isinstance(content, str) else json.dumps(content))
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(CHECK), *paths], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        print("Checking good reports")
        status, output = run(folder, GOOD)
        if status == 0 and output.rstrip().endswith("IR SPLIT CHECK PASSED"):
            print("ok   good reports pass")
        else:
            print(f"FAIL good reports: {output}")
            failed = 1
        for case, (reports, message) in CASES.items():
            print(f"Checking {case}")
            status, output = run(folder, reports)
            if status == 0:
                print(f"FAIL {case}: the check passed")
                failed = 1
            elif message not in output:
                print(f"FAIL {case}: the check failed without '{message}'")
                print(output)
                failed = 1
            else:
                line = next(line for line in output.splitlines() if message in line)
                print(f"ok   {case}: {line}")
        print("Checking a run with one report")
        result = subprocess.run([sys.executable, str(CHECK), str(folder / "rtu.json")], capture_output=True, text=True)
        if result.returncode == 0:
            print("FAIL one report: the check passed")
            failed = 1
        else:
            print(f"ok   one report: {result.stdout.splitlines()[-1]}")
    if failed:
        print("IR SPLIT TEST FAILED")
        return 1
    print("IR SPLIT TEST PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
