#!/usr/bin/env python3
# Usage: tests/model/machine_case.py CASEFILE OUTDIR
#
# Compiles a case as tools.casecomp does and adds machines.txt, which the
# model tests read to find each machine's states and the case figures that
# their own reference is built from:
#
#     word NAME ENGINE VAR ADDRESS FRACTION_BITS    (VAR x for the speed, pe for 3 Pe)
#     machine NAME BUS MVA H RA XD1 RT XT E ANGLE DAMPING
#     load BUS P
#     base BASE_MVA

import os
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

from tools.casecomp.case import CaseError, load  # noqa: E402
from tools.casecomp.compiler import compile_case, write  # noqa: E402


def main(case_file, outdir):
    case = load(case_file)
    out = compile_case(case)
    write(out, outdir)
    lines = []
    for slot in out.program.slots:
        if slot.kind != "machine":
            continue
        for engine, item in enumerate(slot.items):
            if item is None:
                continue
            for var in slot.vars:
                if var.name in ("x", "pe"):
                    lines.append(f"word {item.name} {engine} {var.name} {var.address} {var.frac}")
    for m in case.machines:
        if m["kind"] != "sync":
            raise CaseError(f"{m['name']}: only synchronous machines have a reference here")
        lines.append(f"machine {m['name']} {m['bus']} " + " ".join(
            f"{m[key]:.17g}" for key in ("mva", "h", "ra", "xd1", "rt", "xt", "e", "angle", "damping")))
    for load_record in case.loads:
        if load_record["q"] != 0:
            raise CaseError(f"{load_record['name']}: only resistive loads have a reference here")
        lines.append(f"load {load_record['bus']} {load_record['p']:.17g}")
    lines.append(f"base {case.base_mva:.17g}")
    with open(os.path.join(outdir, "machines.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: machine_case.py CASEFILE OUTDIR")
    try:
        main(sys.argv[1], sys.argv[2])
    except CaseError as exc:
        sys.exit(f"machine_case: error: {exc}")
