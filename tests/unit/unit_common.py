"""Build and run helpers for the tile's unit tests"""

import os
import subprocess
import sys

# Leave no bytecode in the model's folder
sys.dont_write_bytecode = True

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "tile_rtl")
JOBS = "4"


def model():
    """Import the reference model's FP24 arithmetic, which must exist at run time."""
    path = os.path.join(ROOT, "model")
    if not os.path.exists(os.path.join(path, "fp24.py")):
        sys.exit("model/fp24.py is missing: the test cannot run")
    sys.path.insert(0, path)
    import fp24
    return fp24


def rtl(*names):
    return [os.path.join(ROOT, "rtl", name + ".sv") for name in names]


def build(top, sources, name):
    """Compile a testbench with Verilator and return the path of the binary."""
    folder = os.path.join(BUILD, name)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", JOBS, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-I" + os.path.join(ROOT, "tests", "unit"), "--top-module", top, "-Mdir", folder,
               "-o", top] + sources
    print("build: %s" % name, flush=True)
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit("build of %s failed" % name)
    return os.path.join(folder, top)


def run(binary, *plusargs, timeout=600):
    command = [binary] + list(plusargs)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=timeout)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit("%s failed with status %d" % (os.path.basename(binary), result.returncode))
    return result.stdout


def finish(passed, failed):
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
