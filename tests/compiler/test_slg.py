import cmath

import numpy as np
import pytest
import yaml

from conftest import case_path
from tools.casecomp.case import parse
from tools.casecomp.compiler import compile_case

# Single-line-to-ground fault at the open end of a transposed line fed by a
# grounded source. With no load current the sequence networks are in series,
# so I_f = 3E / (Z1 + Z2 + Z0) with every impedance taken to the fault.
TOLERANCE = 0.002
CYCLE = 667  # steps in one 60 Hz period, near enough for an average (800 at 50 Hz)


def sequence_current(source, z1, z0, emf):
    return 3 * emf / ((source + z1) + (source + z1) + (source + z0))


def phase_current(source, z1, z0, emf):
    """Same fault solved in phase quantities, as a check on the formula."""
    self_term, mutual = (z0 + 2 * z1) / 3, (z0 - z1) / 3
    line = np.full((3, 3), mutual) + np.eye(3) * (self_term - mutual)
    loop = source * np.eye(3) + line
    a = cmath.exp(2j * cmath.pi / 3)
    emfs = emf * np.array([1, a * a, a])
    # phases b and c are open at the far end, so only phase a carries current
    return emfs[0] / loop[0, 0]


def simulated_fault_current(text):
    case = parse(text)
    out = compile_case(case)
    program = out.program
    names = ("LINE", "LINE.a")
    slot = next(s for s in program.slots if any(i and i.name in names for i in s.items))
    engine = next(e for e, i in enumerate(slot.items) if i and i.name in names)
    index = program.publish_index[(slot, 0)] + 64 * engine
    samples, healthy = [], []
    node = case.node_index["R.b"]

    def record(step, volts, published, slot, arcing):
        samples.append(published[index])
        healthy.append(volts[node])

    out.run.__init__(case, program, out.matrices, out.states)
    out.run.run(case.run_steps, record)
    cycle = CYCLE if case.frequency == 60 else 800
    return np.mean(np.array(samples[-cycle:])) / 2.0 ** 11, np.mean(healthy[-cycle:])


def test_formula_matches_phase_solution():
    source = 0.02 + 0.2j
    expected = sequence_current(source, 0.01 + 0.1j, 0.03 + 0.3j, 1.0)
    assert abs(phase_current(source, 0.01 + 0.1j, 0.03 + 0.3j, 1.0) - expected) < 1e-12


@pytest.mark.parametrize("frequency", [60, 50])
def test_coupled_line_ground_fault(frequency):
    with open(case_path("compiler", "slg_line.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["frequency_hz"] = frequency
    text = yaml.safe_dump(data)
    line = data["elements"][0]
    machine = data["machines"][0]
    source = machine["ra"] + 1j * machine["xd1"]
    expected = sequence_current(source, line["r1"] + 1j * line["x1"], line["r0"] + 1j * line["x0"], machine["e"])
    current, healthy = simulated_fault_current(text)
    assert abs(abs(current) - abs(expected)) / abs(expected) < TOLERANCE, (abs(current), abs(expected))

    # the open phase b at the fault sees its own source less the mutual drop of phase a
    mutual = ((line["r0"] - line["r1"]) + 1j * (line["x0"] - line["x1"])) / 3
    a = cmath.exp(2j * cmath.pi / 3)
    induced = machine["e"] * a * a - mutual * expected
    assert abs(healthy - induced) / abs(induced) < TOLERANCE, (healthy, induced)


def test_uncoupled_line_is_caught():
    """A line with Z0 = Z1 must miss the Z0 = 3 Z1 current by far more than the tolerance."""
    with open(case_path("compiler", "slg_line.yaml")) as handle:
        data = yaml.safe_load(handle)
    line = data["elements"][0]
    machine = data["machines"][0]
    source = machine["ra"] + 1j * machine["xd1"]
    expected = sequence_current(source, line["r1"] + 1j * line["x1"], line["r0"] + 1j * line["x0"], machine["e"])
    line["r0"], line["x0"] = line["r1"], line["x1"]
    data["run_ms"] = 60.0
    current, _ = simulated_fault_current(yaml.safe_dump(data))
    assert abs(abs(current) - abs(expected)) / abs(expected) > 0.2
