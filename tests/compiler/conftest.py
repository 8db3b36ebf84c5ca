import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

CASES = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "cases"))


def case_path(*parts):
    return os.path.join(CASES, *parts)
