import cmath
import math

import numpy as np

MODEL_STEP = 25e-6
OMEGA = 2 * math.pi * 60.0
A = cmath.exp(2j * math.pi / 3)
PHASE_FACTOR = np.array([1, A * A, A])  # phase b lags a by 120 degrees
DAMPING = 7.0  # damping resistance over 2L/h across every series element, as the compiled case stamps it
GROUND = -1


def sequence(z1, z0):
    self_term, mutual = (z0 + 2 * z1) / 3, (z0 - z1) / 3
    return np.full((3, 3), mutual) + np.eye(3) * (self_term - mutual)


class Network:
    """Nodes, branches, machines and poles of a case."""

    def __init__(self, case):
        self.case = case
        names = [f"{bus}.{p}" for bus in case["buses"] for p in "abc"]
        self.index = {name: k for k, name in enumerate(names)}
        self.nodes = len(names)
        base = float(case["base_mva"])

        # Ties join their nodes for good
        parent = list(range(self.nodes))

        def find(a):
            while parent[a] != a:
                a = parent[a]
            return a
        for tie in case.get("ties") or []:
            for p in "abc":
                a, b = find(self.index[f"{tie['from']}.{p}"]), find(self.index[f"{tie['to']}.{p}"])
                parent[a] = b
        roots = sorted({find(k) for k in range(self.nodes)})
        self.group = [roots.index(find(k)) for k in range(self.nodes)]
        self.groups = len(roots)

        def node(name):
            return GROUND if name == "ground" else self.group[self.index[name]]

        def bus(name):
            return [node(f"{name}.{p}") for p in "abc"]

        # Series branches as port blocks: ports, R, L and a name for each port
        self.blocks = []
        static = np.zeros(self.groups)
        self.capacitors = []
        for e in case.get("elements") or []:
            if e["kind"] in ("line", "transformer"):
                ports = list(zip(bus(e["from"]), bus(e["to"])))
                r, x = sequence(e["r1"], e["r0"]), sequence(e["x1"], e["x0"])
                self.blocks.append({"name": [f"{e['name']}.{p}" for p in "abc"], "ports": ports, "r": r,
                                    "l": x / OMEGA, "damped": True})
            elif e["kind"] == "branch":
                self.blocks.append({"name": [e["name"]], "ports": [(node(e["from"]), node(e["to"]))],
                                    "r": np.array([[e["r"]]]), "l": np.array([[e["x"] / OMEGA]]), "damped": True})
            elif e["kind"] == "capacitor":
                for k in bus(e["bus"]):
                    self.capacitors.append((k, e["b"] / OMEGA))
        for load in case.get("loads") or []:
            for k in bus(load["bus"]):
                static[k] += load["p"]
            if load["q"] > 0:
                for p, k in zip("abc", bus(load["bus"])):
                    self.blocks.append({"name": [f"{load['name']}.{p}"], "ports": [(GROUND, k)],
                                        "r": np.array([[0.0]]), "l": np.array([[1 / load["q"] / OMEGA]]),
                                        "damped": True})
        for name, g in (case.get("leakage") or {}).items():
            for k in bus(name):
                static[k] += g
        self.static = static

        # Machines: an internal voltage behind R + L on each phase, grounded wye
        self.machines = []
        for m in case.get("machines") or []:
            scale = base / m["mva"]
            machine = {"name": m["name"], "kind": m["kind"], "terminals": bus(m["bus"]),
                       "h": m["h"] / scale, "rt": m.get("rt", 0.0), "xt": m.get("xt", 0.0)}
            if m["kind"] == "sync":
                machine["r"] = (m.get("ra", 0.0) + machine["rt"]) * scale
                machine["x"] = (m["xd1"] + machine["xt"]) * scale
                machine["damping"] = m.get("damping", 0.0) / scale
                machine["emf"] = m["e"] * cmath.exp(1j * math.radians(m.get("angle", 0.0)))
            else:
                transient = m["xs"] + m["xm"] * m["xr"] / (m["xm"] + m["xr"])
                machine["r"] = (m["rs"] + machine["rt"]) * scale
                machine["x"] = (transient + machine["xt"]) * scale
                machine["open_circuit"] = (m["xr"] + m["xm"]) / (OMEGA * m["rr"])
                machine["difference"] = (m["xs"] + m["xm"] - transient) * scale
                machine["slip"] = m["slip"]
                stator = (m["rs"] + machine["rt"] + 1j * (m["xs"] + machine["xt"])) * scale
                rotor = (m["rr"] / m["slip"] + 1j * m["xr"]) * scale
                magnetizing = 1j * m["xm"] * scale
                machine["impedance"] = stator + magnetizing * rotor / (magnetizing + rotor)
            machine["block"] = len(self.blocks)
            self.blocks.append({"name": [f"{m['name']}.{p}" for p in "abc"],
                                "ports": [(GROUND, k) for k in machine["terminals"]],
                                "r": np.eye(3) * machine["r"], "l": np.eye(3) * machine["x"] / OMEGA,
                                "damped": False})
            self.machines.append(machine)

        # Ports
        self.ports = [pair for b in self.blocks for pair in b["ports"]]
        self.port_names = [name for b in self.blocks for name in b["name"]]
        start = 0
        for b in self.blocks:
            b["first"] = start
            start += len(b["ports"])
        self.incidence = np.zeros((self.groups, len(self.ports)))
        for k, (p, q) in enumerate(self.ports):
            if p != GROUND:
                self.incidence[p, k] += 1
            if q != GROUND:
                self.incidence[q, k] -= 1

        # Damping conductance (h / 2k) L^-1 across every series element
        self.damping = np.zeros((self.groups, self.groups))
        for b in self.blocks:
            if not b["damped"]:
                continue
            g = MODEL_STEP / (2 * DAMPING) * np.linalg.inv(b["l"])
            c = self.incidence[:, b["first"]:b["first"] + len(b["ports"])]
            self.damping += c @ g @ c.T

        # Poles, numbered 3 B + phase as in the breaker table
        self.poles = {}
        self.breakers = []
        for b, breaker in enumerate(case.get("breakers") or []):
            phases = breaker.get("phases", "abc")
            fault = breaker.get("kind", "breaker") == "fault"
            for p in phases:
                if fault:
                    pair = (node(f"{breaker['bus']}.{p}"), GROUND)
                else:
                    pair = (node(f"{breaker['from']}.{p}"), node(f"{breaker['to']}.{p}"))
                self.poles[3 * b + "abc".index(p)] = pair
            self.breakers.append({"name": breaker["name"], "fault": fault,
                                  "closed": False if fault else bool(breaker.get("closed", True)),
                                  "poles": [3 * b + "abc".index(p) for p in phases]})

    def node_of(self, name):
        return self.group[self.index[name]]

    def port_of(self, name):
        return self.port_names.index(name)


def merge(groups, closed, poles):
    """Node map with every closed pole joining its two nodes, ground last."""
    parent = list(range(groups + 1))

    def find(a):
        while parent[a] != a:
            a = parent[a]
        return a
    for pole in closed:
        p, q = poles[pole]
        a, b = find(p), find(groups if q == GROUND else q)
        if a != b:
            parent[min(a, b)] = max(a, b)
    roots = [find(k) for k in range(groups)]
    kept = sorted({r for r in roots if r != groups})
    t = np.zeros((groups, len(kept)))
    for k, r in enumerate(roots):
        if r != groups:
            t[k, kept.index(r)] = 1.0
    return t


class Emt:
    """Real-valued time-domain run of a case file, written from the network
    models chapter and sharing no code with the case compiler.

    Every branch is integrated by backward Euler at dt, which has no
    alternating mode of its own, from the phasor operating point of the
    initial pattern, and a pole opens exactly at the zero of its own current.

    Switch times are given in seconds: makes is a list of (time, breaker) and
    parts a list of (time, breaker). A parted pole opens at the first zero of
    its own current after the parting time."""

    def __init__(self, case, dt=1e-6):
        self.net = Network(case)
        self.dt = dt
        net = self.net
        self.closed = set()
        for breaker in net.breakers:
            if breaker["closed"]:
                self.closed |= set(breaker["poles"])
        self.parted = set()
        self.matrices = {}
        self.start()

    # OPERATING POINT
    def start(self):
        net = self.net
        n = net.groups
        y = np.diag(net.static).astype(complex) + net.damping
        source = np.zeros(n, dtype=complex)
        for b in net.blocks:
            c = net.incidence[:, b["first"]:b["first"] + len(b["ports"])]
            y += c @ np.linalg.inv(b["r"] + 1j * OMEGA * b["l"]) @ c.T
        for m in net.machines:
            if m["kind"] == "sync":
                for k, node in enumerate(m["terminals"]):
                    source[node] += m["emf"] * PHASE_FACTOR[k] / (m["r"] + 1j * m["x"])
            else:
                # Replace the transient companion by the impedance at the given slip
                for node in m["terminals"]:
                    y[node, node] += 1 / m["impedance"] - 1 / (m["r"] + 1j * m["x"])
        for node, capacitance in net.capacitors:
            y[node, node] += 1j * OMEGA * capacitance
        t = merge(n, self.closed, net.poles)
        volts = t @ np.linalg.solve(t.T @ y @ t, t.T @ source)
        self.phasor = volts

        u = net.incidence.T @ volts
        current = np.zeros(len(net.ports), dtype=complex)
        for b in net.blocks:
            s = slice(b["first"], b["first"] + len(b["ports"]))
            current[s] = np.linalg.solve(b["r"] + 1j * OMEGA * b["l"], u[s])
        for m in net.machines:
            s = slice(net.blocks[m["block"]]["first"], net.blocks[m["block"]]["first"] + 3)
            terminal = volts[m["terminals"]]
            if m["kind"] == "sync":
                current[s] = (m["emf"] * PHASE_FACTOR - terminal) / (m["r"] + 1j * m["x"])
                positive = np.sum(np.conj(PHASE_FACTOR) * current[s]) / 3
                m["power"] = (m["emf"] * np.conj(positive)).real
                m["angle"] = cmath.phase(m["emf"])
                m["magnitude"] = abs(m["emf"])
                m["speed"] = 0.0
            else:
                current[s] = -terminal / m["impedance"]
                emf = terminal[0] + (m["r"] + 1j * m["x"]) * current[s][0]
                positive = np.sum(np.conj(PHASE_FACTOR) * current[s]) / 3
                m["power"] = (emf * np.conj(positive)).real
                m["vector"] = emf  # space vector at t = 0
                m["s"] = m["slip"]
        self.current = current.real.copy()
        self.capacitor_volts = np.array([volts[node].real for node, _ in net.capacitors])
        self.volts = volts.real.copy()
        self.time = 0.0
        self.gather_machines()

    # COMPANIONS FOR ONE STEP LENGTH
    def companions(self, dt):
        key = round(dt * 1e15)
        if key not in self.matrices:
            net = self.net
            ports = len(net.ports)
            y = np.zeros((ports, ports))
            k = np.zeros((ports, ports))
            for b in net.blocks:
                s = slice(b["first"], b["first"] + len(b["ports"]))
                inverse = np.linalg.inv(b["l"] / dt + b["r"])
                y[s, s] = inverse
                k[s, s] = inverse @ b["l"] / dt
            self.matrices[key] = (y, k)
        return self.matrices[key]

    def impedance(self, dt, closed):
        key = (round(dt * 1e15), frozenset(closed))
        if key not in self.matrices:
            net = self.net
            y, _ = self.companions(dt)
            g = net.incidence @ y @ net.incidence.T + np.diag(net.static) + net.damping
            for node, capacitance in net.capacitors:
                g[node, node] += capacitance / dt
            t = merge(net.groups, closed, net.poles)
            self.matrices[key] = t @ np.linalg.inv(t.T @ g @ t) @ t.T
        return self.matrices[key]

    # MACHINES
    def gather_machines(self):
        net = self.net
        sync = [m for m in net.machines if m["kind"] == "sync"]
        induction = [m for m in net.machines if m["kind"] != "sync"]

        def ports(group):
            return np.array([[net.blocks[m["block"]]["first"] + k for k in range(3)] for m in group],
                            dtype=int).reshape(-1, 3)
        self.sync = {"ports": ports(sync), "magnitude": np.array([m["magnitude"] for m in sync]),
                     "angle": np.array([m["angle"] for m in sync]), "speed": np.zeros(len(sync)),
                     "power": np.array([m["power"] for m in sync]), "h": np.array([m["h"] for m in sync]),
                     "damping": np.array([m["damping"] for m in sync])}
        self.induction = {"ports": ports(induction), "vector": np.array([m["vector"] for m in induction]),
                          "s": np.array([m["s"] for m in induction]),
                          "power": np.array([m["power"] for m in induction]),
                          "h": np.array([m["h"] for m in induction]),
                          "open_circuit": np.array([m["open_circuit"] for m in induction]),
                          "difference": np.array([m["difference"] for m in induction])}

    def emfs(self, time):
        e = np.zeros(len(self.net.ports))
        sync, induction = self.sync, self.induction
        vector = sync["magnitude"] * np.exp(1j * (OMEGA * time + sync["angle"]))
        e[sync["ports"]] = (vector[:, None] * PHASE_FACTOR).real
        e[induction["ports"]] = (induction["vector"][:, None] * PHASE_FACTOR).real
        return e

    def advance_machines(self, dt, e):
        sync, induction = self.sync, self.induction
        i = self.current[sync["ports"]]
        power = 2.0 / 3.0 * np.sum(e[sync["ports"]] * i, axis=1)
        acceleration = (sync["power"] - power - sync["damping"] * sync["speed"]) / (2 * sync["h"])
        sync["angle"] += OMEGA * sync["speed"] * dt
        sync["speed"] += acceleration * dt

        i = self.current[induction["ports"]]
        power = 2.0 / 3.0 * np.sum(e[induction["ports"]] * i, axis=1)
        space = 2.0 / 3.0 * (i @ np.conj(PHASE_FACTOR))
        rate = 1j * OMEGA * (1 - induction["s"]) - 1 / induction["open_circuit"]
        induction["vector"] = induction["vector"] * np.exp(rate * dt) - \
            1j * induction["difference"] * space / induction["open_circuit"] * dt
        induction["s"] += (power - induction["power"]) / (2 * induction["h"]) * dt

    # ONE STEP
    def step(self, dt, closed):
        net = self.net
        y, k = self.companions(dt)
        z = self.impedance(dt, closed)
        e = self.emfs(self.time + dt)
        history = y @ e + k @ self.current
        injection = -net.incidence @ history
        for index, (node, capacitance) in enumerate(net.capacitors):
            injection[node] += capacitance / dt * self.capacitor_volts[index]
        volts = z @ injection
        current = y @ (net.incidence.T @ volts) + history
        return volts, current, e

    def commit(self, dt, volts, current, e):
        self.volts, self.current = volts, current
        for index, (node, _) in enumerate(self.net.capacitors):
            self.capacitor_volts[index] = volts[node]
        self.time += dt
        self.advance_machines(dt, e)

    def pole_current(self, pole, volts, current, dt):
        """Current from the first node of the pole to the second, from the other
        elements at the end that has no other pole."""
        net = self.net
        p, q = net.poles[pole]
        for end, sign in ((q, 1), (p, -1)):
            if end == GROUND:
                continue
            others = [x for x in self.closed if x != pole and end in net.poles[x]]
            if others:
                continue
            leaving = net.incidence[end] @ current + net.static[end] * volts[end] + net.damping[end] @ volts
            for index, (node, capacitance) in enumerate(net.capacitors):
                if node == end:
                    leaving += capacitance / dt * (volts[node] - self.capacitor_volts[index])
            return sign * leaving
        raise ValueError(f"pole {pole} has another pole at both ends")

    def run(self, end, makes, parts, record, every):
        """Runs to time end, calling record(time, volts, current) every 'every' steps."""
        net = self.net
        makes = sorted(makes)
        parts = sorted(parts)
        last = {}
        steps = int(round(end / self.dt))
        self.zeros = []
        record(self.time, self.volts, self.current)
        for count in range(1, steps + 1):
            target = count * self.dt
            while makes and makes[0][0] <= target + 1e-12:
                _, breaker = makes.pop(0)
                self.closed |= set(net.breakers[breaker]["poles"])
            while parts and parts[0][0] <= target + 1e-12:
                _, breaker = parts.pop(0)
                self.parted |= set(net.breakers[breaker]["poles"])
            dt = target - self.time
            volts, current, e = self.step(dt, self.closed)

            # A parted pole whose current changes sign opens at the zero,
            # found by linear interpolation and reached by a shorter step.
            opening = []
            for pole in sorted(self.parted & self.closed):
                now = self.pole_current(pole, volts, current, dt)
                before = last.get(pole)
                if before is not None and (now < 0) != (before < 0):
                    opening.append((before / (before - now), pole))
                last[pole] = now
            if opening:
                fraction, pole = min(opening)
                short = max(fraction * dt, 1e-12)
                volts, current, e = self.step(short, self.closed)
                self.commit(short, volts, current, e)
                self.closed.discard(pole)
                self.zeros.append((self.time, pole))
                last.pop(pole, None)
                for other in self.parted & self.closed:
                    last[other] = self.pole_current(other, volts, current, short)
                volts, current, e = self.step(target - self.time, self.closed)
            self.commit(target - self.time, volts, current, e)
            if count % every == 0:
                record(self.time, self.volts, self.current)
