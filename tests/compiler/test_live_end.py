import functools

import numpy as np
import yaml

from conftest import case_path
from emt import MODEL_STEP, Emt
from emt_compare import case_moves
from tools.casecomp.case import load
from tools.casecomp.compiler import compile_case
from tools.casecomp.simulate import phase

# A line opened under load at its S4 end, with its far end S1 kept alive by
# SG1. A history clear at the line side would step the line's envelope current
# at S1 and ring (the rule before gave 37.7 pu and the case was refused), so
# both ends of the pole keep a tail.
#
# The compiler's run is compared at the ticks with the limit of the analog I/O
# chapter (Accuracy against an EMT run), the two-step average taken over ticks.
# SG1's companion has no damping conductance, so the recovery voltage step at
# S1 alternates for about 100 steps, and only the average shows what a relay
# sees.
READING = 0.02   # of the peak within half a cycle
RANGE = 0.002    # pu, 0.1% of a 2 pu full scale
SETTLE = 7       # steps left out after each zero
HALF_CYCLE = 333  # steps


@functools.cache
def compiled():
    return compile_case(load(case_path("compiler", "live_end.yaml")))


def test_live_far_end_gets_tails_and_no_clear():
    out = compiled()
    assert out.program.series == {}
    assert [out.program.tails[pole] for pole in range(3)] == [(True, True)] * 3
    assert len(out.run.interruptions) == 3 and out.run.tails_cut == 0
    assert out.run.peak["voltage"] < 1.5


def test_live_far_end_against_emt():
    out = compiled()
    with open(case_path("compiler", "live_end.yaml")) as handle:
        data = yaml.safe_load(handle)
    names = ["S1.a", "S1.b", "S1.c", "S4.a", "S4.b", "S4.c", "L4.a", "L4.b", "L4.c"]
    steps = len(out.history)
    emt = Emt(data)
    nodes = [emt.net.node_of(name) for name in names]
    reference = []
    makes, parts = case_moves(data)
    emt.run(steps * MODEL_STEP, makes, parts, lambda t, v, i: reference.append(v[nodes]), 25)
    reference = np.array(reference[:steps])
    assert len(emt.zeros) == 3

    columns = [out.case.node_index[name] for name in names]
    rotation = np.exp(1j * phase(np.arange(steps)))[:, None]
    model = (out.history[:, columns] * rotation).real

    # Each model zero is at most one step after its EMT zero.
    emt_zero = {pole: time / MODEL_STEP for time, pole in emt.zeros}
    for step, pole, _, _ in out.run.interruptions:
        assert 0 <= step - emt_zero[pole] <= 1

    # Step 0 solves on the zero partials of the reset.
    kernel = np.ones(2) / 2
    for k in range(len(names)):
        difference = np.convolve(np.convolve(model[1:, k] - reference[1:, k], kernel), kernel)[:steps - 1]
        peak = np.array([np.abs(reference[max(1, n - HALF_CYCLE):n + HALF_CYCLE + 1, k]).max()
                         for n in range(1, steps)])
        ratio = np.abs(difference) / (READING * peak + RANGE)
        n = np.arange(1, steps)
        for zero in emt_zero.values():
            ratio[(n >= zero) & (n < zero + SETTLE)] = 0
        ratio[n < 3] = 0
        assert ratio.max() <= 1.0, f"{names[k]} at step {n[np.argmax(ratio)]}: {ratio.max():.2f} of the limit"
