"""Test runner for the model's tests"""

import importlib
import os
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))
sys.path.insert(0, HERE)


def run(modules):
    passed = failed = 0
    for module in modules:
        tests = [(name, getattr(module, name)) for name in dir(module)
                 if name.startswith("test_") and callable(getattr(module, name))]
        tests.sort(key=lambda item: item[1].__code__.co_firstlineno)
        for name, test in tests:
            label = "%s.%s" % (module.__name__, name)
            try:
                test()
            except Exception:
                failed += 1
                print("FAIL %s" % label)
                traceback.print_exc(limit=3)
            else:
                passed += 1
                print("pass %s" % label)
            sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main(names=None):
    if not names:
        names = sorted(name[:-3] for name in os.listdir(HERE)
                       if name.startswith("test_") and name.endswith(".py"))
    modules = [importlib.import_module(name) for name in names]
    sys.exit(0 if run(modules) else 1)


if __name__ == "__main__":
    main(sys.argv[1:])
