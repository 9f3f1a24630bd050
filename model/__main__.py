import argparse
import importlib.util
import sys
import time
import traceback
from pathlib import Path

from .casefiles import write_case
from .scenes import CASES as SCENES
from .scenes import DIRECTED
from .vectors import write_vectors

TESTS = Path(__file__).resolve().parent.parent / "tests" / "model"


def generate():
    cases = []
    for make in SCENES + DIRECTED:
        case = make()
        results = write_case(case)
        tests = sum(result.tests for result in results)
        print(f"{case.name:10s} rays {len(case.rays):4d}  nodes {len(case.scene.nodes):4d}  "
              f"triangles {len(case.scene.triangles):5d}  depth {case.depth:2d}  "
              f"node tests per ray {tests / len(case.rays):6.2f}  "
              f"continued {sum(result.continued for result in results)}")
        cases.append(case)
    # The box vectors are harvested from the first cases only, so that directed cases leave them as they are.
    vectors = write_vectors(cases[:len(SCENES)])
    print(f"boxtest    vectors {len(vectors)}")
    return 0


def selftest():
    failures = 0
    count = 0
    sys.path.insert(0, str(TESTS))
    for path in sorted(TESTS.glob("test_*.py")):
        spec = importlib.util.spec_from_file_location(f"model_tests.{path.stem}", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        for name in sorted(dir(module)):
            if not name.startswith("test_") or not callable(getattr(module, name)):
                continue
            count += 1
            start = time.monotonic()
            try:
                getattr(module, name)()
            except Exception:
                failures += 1
                print(f"FAIL {path.stem}.{name}")
                traceback.print_exc()
            else:
                print(f"pass {path.stem}.{name} ({time.monotonic() - start:.1f} s)")
    print(f"{count - failures} of {count} model tests passed")
    return 1 if failures or not count else 0


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("command", choices=("generate", "selftest"))
    arguments = parser.parse_args()
    return generate() if arguments.command == "generate" else selftest()


sys.exit(main())
