import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

CASES = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "cases"))


def case_path(*parts):
    return os.path.join(CASES, *parts)


# VERDICT LINES
# One PASS, FAIL or NOT RUN line a test and a closing count, the form that
# tools/known_misses.py reads. A skipped test counts as not run.
def pytest_terminal_summary(terminalreporter):
    passed = failed = 0
    for kind in ("passed", "failed", "error", "skipped"):
        for report in terminalreporter.stats.get(kind, []):
            name = report.nodeid.split("/")[-1]
            if kind == "passed":
                if report.when != "call":
                    continue
                passed += 1
                terminalreporter.write_line(f"PASS {name}")
                continue
            failed += 1
            crash = getattr(report.longrepr, "reprcrash", None)
            message = crash.message.splitlines()[0] if crash else str(report.longrepr).strip().splitlines()[-1]
            terminalreporter.write_line(f"{'NOT RUN' if kind == 'skipped' else 'FAIL'} {name}: {message}")
    terminalreporter.write_line(f"{passed} passed, {failed} failed")
