import argparse
import os
import sys

# Small matrices run faster on one BLAS thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

from .case import CaseError, load
from .compiler import compile_case, summary, write


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tools.casecomp",
                                     description="Compile a network case for the board and the model.")
    parser.add_argument("case", help="case file (YAML)")
    parser.add_argument("outdir", help="folder for the compiled case, replaced when the case compiles")
    parser.add_argument("--steps", type=int, help="length of the reference run (default: the case's run_ms)")
    args = parser.parse_args(argv)
    try:
        compiled = compile_case(load(args.case), run_steps=args.steps)
        write(compiled, args.outdir)
    except CaseError as exc:
        print(f"casecomp: error: {exc}", file=sys.stderr)
        return 1
    for line in summary(compiled):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
