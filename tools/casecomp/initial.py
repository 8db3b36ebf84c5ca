import cmath

import numpy as np

from .case import GROUND, STEP, CaseError
from .network import ROTATION, impedance, stamp, static_admittance
from .network import damping as damping_conductance


def induction_impedance(m, scale):
    stator = (m["rs"] + m["rt"] + 1j * (m["xs"] + m["xt"])) * scale
    rotor = (m["rr"] / m["slip"] + 1j * m["xr"]) * scale
    magnetizing = 1j * m["xm"] * scale
    return stator + magnetizing * rotor / (magnetizing + rotor)


def steady_state(case, items):
    """Phasor operating point and the engine states that hold it."""
    y = static_admittance(case)
    source = np.zeros(case.nodes, dtype=complex)
    for item in items:
        m = item.source
        if item.kind == "machine" and m["kind"] == "induction":
            z = induction_impedance(m, case.base_mva / m["mva"])
            for _, node in item.ports:
                y[node, node] += 1 / z
            continue
        stamp(y, item.ports, np.linalg.inv(item.model["z"]))
        if damping_conductance(item) is not None:
            stamp(y, item.ports, damping_conductance(item))
        if item.kind == "machine":
            emf = m["e"] * cmath.exp(1j * np.radians(m["angle"]))
            for k, (_, node) in enumerate(item.ports):
                source[node] += emf * ROTATION[k] / item.model["z"][k, k]
    initial = tuple(b["closed"] for b in case.breakers)
    z = impedance(case, y, initial, "the initial pattern")
    volts = z @ source

    def v(node):
        return 0.0 if node == GROUND else volts[node]

    for item in items:
        if item.kind != "machine":
            u = np.array([v(p) - v(q) for p, q in item.ports])
            current = np.linalg.solve(item.model["z"], u)
            item.state = {"j": current - item.model["g"] @ u}
            continue
        m = item.source
        scale = case.base_mva / m["mva"]
        terminal = np.array([v(q) for _, q in item.ports])
        if m["kind"] == "sync":
            emf = m["e"] * cmath.exp(1j * np.radians(m["angle"]))
            current = (emf * ROTATION - terminal) / item.model["z"][0, 0]
        else:
            current = -terminal / induction_impedance(m, scale)
            emf = terminal[0] + item.model["z"][0, 0] * current[0]
        u = emf * ROTATION - terminal
        seq = np.sum(np.conj(ROTATION) * current)
        power = (emf * np.conj(seq)).real / 3
        h_sys = m["h"] * m["mva"] / case.base_mva
        state = {"j": current - item.model["g"][0, 0] * u, "e": emf, "power": power}
        if m["kind"] == "sync":
            damping = m["damping"] * m["mva"] / case.base_mva
            state.update(x=0.0, k_a=0.0, k_b=1j * case.omega * STEP, c=0.0,
                         k1=-STEP / (6 * h_sys), k2=STEP * power / (2 * h_sys), k3=-STEP * damping / (2 * h_sys))
        else:
            open_circuit = (m["xr"] + m["xm"]) / (case.omega * m["rr"])
            synchronous = (m["xs"] + m["xm"]) * scale
            transient = item.model["z"][0, 0].imag - m["xt"] * scale
            state.update(x=m["slip"], k_a=-STEP / open_circuit, k_b=-1j * case.omega * STEP,
                         c=-1j * STEP * (synchronous - transient) / (3 * open_circuit),
                         k1=STEP / (6 * h_sys), k2=-STEP * power / (2 * h_sys), k3=0.0)
            balance = emf * (1 + 1j * case.omega * m["slip"] * open_circuit) \
                + 1j * (synchronous - transient) * current[0]
            if abs(balance) > 1e-6 * max(1.0, abs(emf)):
                raise CaseError(f"{item.name}: induction machine start point does not balance")
        if abs(emf) > 4:
            raise CaseError(f"{item.name}: internal voltage {abs(emf):.2f} pu is out of range")
        item.state = state
    for item in items:
        step_back(item)
    return volts


def step_back(item):
    """States one step before the start point, for a first step that sees no voltage.

    The engines' partial injections are zero after reset, so the first solve
    gives zero node voltages. Loading the states that one engine step with zero
    voltages carries to the start point makes every later step steady.
    """
    state = item.state
    if item.kind == "shunt_c":
        # J(n+1) = K v(n) - J(n), so with zero voltage the history just turns over
        state["start"] = {"j": -state["j"], "nj": state["j"]}
        return
    m = item.model["m"]
    if item.kind != "machine":
        state["start"] = {"j": np.linalg.solve(np.eye(len(m)) - m, state["j"])}
        return
    g, alpha, m = item.model["g"][0, 0], item.model["alpha"][0, 0], m[0, 0]
    emf, speed = state["e"], state["x"]
    for _ in range(50):
        history = (state["j"] - alpha * ROTATION * emf) / (1 - m)
        seq = 3 * g * emf + np.sum(np.conj(ROTATION) * history)
        power = (emf * np.conj(seq)).real
        speed = (state["x"] - state["k2"] - state["k1"] * power) / (1 + state["k3"])
        rotation = state["k_a"] + state["k_b"] * speed
        emf = (state["e"] - state["c"] * seq) / (1 + rotation + rotation ** 2 / 2)
    state["start"] = {"j": history, "e": emf, "x": speed}
