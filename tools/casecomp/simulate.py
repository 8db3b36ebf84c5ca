import math

import numpy as np

from .case import GROUND, STEP, CaseError, load_time
from .isa import Engines
from .network import incidence
from .program import ENGINES, NO_PORT

PHASE_STEP = 6442451
TAIL_STEPS = 256
REAL_TAIL_STEPS = 16


def phase(step):
    return 2 * np.pi * ((step * PHASE_STEP) % (1 << 32)) / 2.0 ** 32


def tail_window(age):
    return (2 ** 24 - 768 * age ** 2 + 2 * age ** 3) / 2 ** 24


def real_window(age):
    if age >= REAL_TAIL_STEPS:
        return 0.0
    return (2 ** 24 - 196608 * age ** 2 + 8192 * age ** 3) / 2 ** 24


def tail_current(real, quadrature, age, step):
    """Envelope of a tail in pu, age steps after its pole's zero.

    The windows and the rotation e^(-j theta) are exact, as in the model's
    double run."""
    theta = phase(step)
    rotation = complex(math.cos(theta), -math.sin(theta))
    return complex(real * real_window(age), quadrature * tail_window(age)) * rotation


def pinj_nodes(program, pinj, nodes):
    """Sum each engine's port injections into its node-indexed partial RAM."""
    partial = np.zeros((ENGINES, 128), dtype=complex)
    for e in range(ENGINES):
        for port, node in enumerate(program.portmap[e]):
            if node != NO_PORT:
                partial[e, node] += pinj[e, port]
    return partial


class Run:
    """Double-precision reference run of a compiled case on the raw scales."""

    def __init__(self, case, program, matrices, pole_sets, events):
        self.case = case
        self.program = program
        self.matrices = matrices
        self.pole_sets = pole_sets
        self.events = events
        self.engines = Engines(program.words, program.params, program.data, program.portmap)
        self.partial = np.zeros((ENGINES, 128), dtype=complex)
        self.nodes = case.nodes
        poles = {}
        for b, breaker in enumerate(case.breakers):
            for phase, pair in zip(breaker["phases"], breaker["pairs"]):
                poles[3 * b + phase] = pair
        self.pole_pairs = poles
        self.tails = program.tails

    def run(self, steps, record=None):
        case, program = self.case, self.program
        nodes = self.nodes
        slot = 0
        arcing = []            # parted poles held closed until their zero
        making = []            # made poles held closed until their state is resident
        flips = {}
        last_current = {}
        moves = sorted(self.events, key=lambda e: e["move"])
        load_steps = math.ceil(load_time(case.nodes) / STEP)
        peak = {"injection": np.zeros(nodes), "voltage": 0.0, "arcing": 0.0, "port": 0.0, "pinj": 0.0}
        volts_raw = np.zeros((ENGINES, 128), dtype=complex)
        history = []
        interruptions = []
        members = ()           # pole set of the held poles, whose positions the tails keep
        tails = {}             # position: pole, step of its zero, real and quadrature current in pu
        tails_cut = 0
        tail_steps = 0
        tail_starts = []
        for n in range(steps):
            if n in flips:
                slot = flips.pop(n)
                making = []
            for event in moves:
                if event["move"] != n:
                    continue
                new = [3 * event["breaker"] + p for p in case.breakers[event["breaker"]]["phases"]]
                if event["action"] == "open":
                    slot = event["slot"]
                    members = self.pole_sets[slot][event["set"]]
                    arcing = [p for p in arcing if p in members] + new
                else:
                    members = self.pole_sets[slot][event["set"]]
                    making += new
                    flips[n + load_steps] = event["slot"]
            current = self.partial.sum(axis=0)[:nodes] / 2.0 ** 24

            # Tails, cut where a pole arcs again at their position
            for pole in arcing + making:
                if pole in members and members.index(pole) in tails:
                    del tails[members.index(pole)]
                    tails_cut += 1
            for pole, start, real, quadrature in tails.values():
                tail_steps += 1
                amount = tail_current(real, quadrature, n - start, n)
                (p, q), (at_p, at_q) = self.pole_pairs[pole], self.tails[pole]
                if at_p:
                    current[p] -= amount
                if at_q and q != GROUND:
                    current[q] += amount
            pole_zero = 0
            part = np.maximum(np.abs(current.real), np.abs(current.imag))
            peak["injection"] = np.maximum(peak["injection"], part)
            z = self.matrices[slot]
            volts = z @ current
            held = arcing + making
            if held:
                pairs = [self.pole_pairs[p] for p in held]
                c = incidence(case, pairs)
                ports = c.T @ z @ c
                opened = c.T @ volts
                peak["port"] = max(peak["port"], np.max(np.abs(np.concatenate([opened.real, opened.imag]))))
                amps = np.linalg.solve(ports, opened)
                volts = volts - z @ c @ amps
                peak["arcing"] = max(peak["arcing"], np.max(np.abs(np.concatenate([amps.real, amps.imag]))))
                theta = phase(n)
                still = []
                for pole, amp in zip(held, amps):
                    if pole in making:
                        continue
                    now = (amp * np.exp(1j * theta)).real
                    before = last_current.get(pole)
                    if before is not None and (now < 0) != (before < 0):
                        interruptions.append((n, pole, before, now))
                        last_current.pop(pole, None)
                        pole_zero |= 1 << pole if pole < 32 else 0
                        if pole not in members:
                            raise CaseError(f"pole {pole} interrupts outside its pole set")
                        rotated = amp * np.exp(1j * theta)
                        tails[members.index(pole)] = (pole, n, rotated.real, rotated.imag)
                        tail_starts.append(tails[members.index(pole)])
                    else:
                        last_current[pole] = now
                        still.append(pole)
                arcing = still
            peak["voltage"] = max(peak["voltage"], np.max(np.abs(np.concatenate([volts.real, volts.imag]))))
            for e in range(ENGINES):
                for port, node in enumerate(program.portmap[e]):
                    volts_raw[e, port] = 0 if node == NO_PORT else volts[node] * 2.0 ** 14
            pinj = np.zeros((ENGINES, 128), dtype=complex)
            published = {}
            self.engines.run_double(volts_raw, pinj, published, pole_zero)
            self.partial = pinj_nodes(program, pinj, nodes)
            peak["pinj"] = max(peak["pinj"], np.max(np.abs(np.concatenate([pinj.real, pinj.imag]))))
            if record is not None:
                record(n, volts, published, slot, list(arcing))
            history.append(volts)
            tails = {k: tail for k, tail in tails.items() if n + 1 - tail[1] < TAIL_STEPS}
        self.peak = peak
        self.interruptions = interruptions
        self.tails_cut = tails_cut
        self.tail_steps = tail_steps
        self.tail_starts = tail_starts
        return np.array(history)
