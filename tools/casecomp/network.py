import cmath

import numpy as np

from .case import GROUND, STEP, CaseError

A = cmath.exp(2j * cmath.pi / 3)
ROTATION = np.array([1, A * A, A])  # phase b lags a by 120 degrees


# COMPANION MODEL

def companion(r, x, omega):
    """Trapezoidal envelope companion of a series R-L port group (pu matrices)."""
    r = np.atleast_2d(np.asarray(r, dtype=complex))
    inductance = np.atleast_2d(np.asarray(x, dtype=complex)) / omega
    impedance = r + 1j * omega * inductance
    g = np.linalg.inv(impedance + 2 * inductance / STEP)
    m = 2 * g @ impedance
    alpha = (2 * np.eye(len(g)) - m) @ g
    return {"g": g, "m": m, "alpha": alpha, "z": impedance, "inductance": inductance}


def sequence_matrix(z1, z0):
    self_term = (z0 + 2 * z1) / 3
    mutual = (z0 - z1) / 3
    return np.full((3, 3), mutual) + np.eye(3) * (self_term - mutual)


# ENGINE ITEMS

class Item:
    """A machine or element as the engines see it: port pairs and a companion."""

    def __init__(self, name, kind, ports, r=None, x=None, source=None, model=None, omega=None):
        self.name = name
        self.kind = kind          # machine, coupled3, branch1, shunt_c
        self.ports = ports        # list of (node_p, node_q), GROUND allowed
        self.model = companion(r, x, omega) if model is None else model
        self.source = source      # machine record for machines
        self.publish = False
        self.state = None

    @property
    def nodes(self):
        return [n for pair in self.ports for n in pair if n != GROUND]


def build_items(case):
    items = []
    base = case.base_mva
    w = case.omega
    for m in case.machines:
        terminals = case.bus_nodes(m["bus"])
        scale = base / m["mva"]
        if m["kind"] == "sync":
            r, x = (m["ra"] + m["rt"]) * scale, (m["xd1"] + m["xt"]) * scale
        else:
            transient = m["xs"] + m["xm"] * m["xr"] / (m["xm"] + m["xr"])
            r, x = (m["rs"] + m["rt"]) * scale, (transient + m["xt"]) * scale
        item = Item(m["name"], "machine", [(GROUND, t) for t in terminals],
                    np.eye(3) * r, np.eye(3) * x, source=m, omega=w)
        items.append(item)
    for e in case.elements:
        if e["kind"] == "capacitor":
            continue
        if e["kind"] == "branch":
            items.append(Item(e["name"], "branch1", [(e["from"], e["to"])], [[e["r"]]], [[e["x"]]], omega=w))
            continue
        pairs = list(zip(case.bus_nodes(e["from"]), case.bus_nodes(e["to"])))
        if e["r0"] == e["r1"] and e["x0"] == e["x1"]:
            for phase, pair in enumerate(pairs):
                items.append(Item(f"{e['name']}.{'abc'[phase]}", "branch1", [pair],
                                  [[e["r1"]]], [[e["x1"]]], omega=w))
        else:
            items.append(Item(e["name"], "coupled3", pairs,
                              sequence_matrix(e["r1"], e["r0"]), sequence_matrix(e["x1"], e["x0"]), omega=w))
    for e in case.elements:
        if e["kind"] != "capacitor":
            continue
        capacitance = e["b"] / w
        model = {"g": np.array([[2 * capacitance / STEP + 1j * e["b"]]]), "k": 4 * capacitance / STEP,
                 "z": np.array([[1 / (1j * e["b"])]])}
        for phase, node in enumerate(case.bus_nodes(e["bus"])):
            items.append(Item(f"{e['name']}.{'abc'[phase]}", "shunt_c", [(GROUND, node)], model=model))
    for load in case.loads:
        if load["q"] > 0:
            for phase, node in enumerate(case.bus_nodes(load["bus"])):
                items.append(Item(f"{load['name']}.{'abc'[phase]}", "branch1", [(GROUND, node)],
                                  [[0.0]], [[1.0 / load["q"]]], omega=w))
    for item in items:
        if "m" not in item.model:
            continue
        limit = 0.125 if item.kind == "coupled3" else 0.5
        worst = np.max(np.abs(np.concatenate([item.model["m"].real.ravel(), item.model["m"].imag.ravel()])))
        if worst >= limit:
            raise CaseError(f"{item.name}: R/X too large for the engine model (M reaches {worst:.3f}, "
                            f"the limit is {limit})")
    return items


# NODAL MATRICES

def static_admittance(case):
    """Load conductances and leakage, which need no engine."""
    y = np.zeros((case.nodes, case.nodes), dtype=complex)
    for load in case.loads:
        for node in case.bus_nodes(load["bus"]):
            y[node, node] += load["p"]
    for bus, g in case.leakage.items():
        for node in case.bus_nodes(bus):
            y[node, node] += g
    return y


DAMPING = 7.0  # damping resistance over the companion resistance 2L/h


def damping(item):
    """Conductance in parallel with a series element's ports.

    The trapezoidal rule leaves a mode that alternates sign every step
    undamped, and rounding in the fixed-point run walks it up without bound.
    A resistance of DAMPING times 2L/h across each port damps that mode to
    (1 - DAMPING)/(1 + DAMPING) a step and adds under 0.1% of the admittance
    at the shift frequency. It is static, so it is stamped into the matrices."""
    if item.kind not in ("branch1", "coupled3"):
        return None
    inductance = item.model["inductance"].real
    if not np.all(np.linalg.eigvalsh(inductance) > 0):
        return None
    return STEP / (2 * DAMPING) * np.linalg.inv(inductance)


def stamp(y, ports, g):
    for k, (pk, qk) in enumerate(ports):
        for l, (pl, ql) in enumerate(ports):
            for a, sa in ((pk, 1), (qk, -1)):
                for b, sb in ((pl, 1), (ql, -1)):
                    if a != GROUND and b != GROUND:
                        y[a, b] += sa * sb * g[k, l]


def companion_admittance(case, items):
    y = static_admittance(case)
    for item in items:
        stamp(y, item.ports, item.model["g"])
        if damping(item) is not None:
            stamp(y, item.ports, damping(item))
    return y


def merge_map(case, pattern):
    """Node groups of a breaker pattern: ties and closed poles join their nodes."""
    parent = list(range(case.nodes + 1))
    ground = case.nodes

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    closed_pairs = [pair for tie in case.ties for pair in tie["pairs"]]
    for breaker, closed in zip(case.breakers, pattern):
        if closed:
            closed_pairs += breaker["pairs"]
    for p, q in closed_pairs:
        a, b = find(p), find(ground if q == GROUND else q)
        if a != b:
            parent[min(a, b)] = max(a, b)  # ground has the largest index, so it stays a root
    roots = [find(n) for n in range(case.nodes)]
    groups = sorted({r for r in roots if r != ground})
    index = {r: i for i, r in enumerate(groups)}
    return [index.get(r, GROUND) for r in roots], len(groups)


def impedance(case, y, pattern, what="pattern"):
    mapping, count = merge_map(case, pattern)
    t = np.zeros((case.nodes, count))
    for node, group in enumerate(mapping):
        if group != GROUND:
            t[node, group] = 1.0
    reduced = t.T @ y @ t
    cond = np.linalg.cond(reduced)
    if not np.isfinite(cond) or cond > 1e12:
        raise CaseError(f"nodal matrix of {what} is singular (a node or island has no path to ground)")
    return t @ np.linalg.inv(reduced) @ t.T


def incidence(case, poles):
    c = np.zeros((case.nodes, len(poles)))
    for k, (p, q) in enumerate(poles):
        c[p, k] = 1.0
        if q != GROUND:
            c[q, k] = -1.0
    return c
