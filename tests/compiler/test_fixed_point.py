import os
import subprocess
import sys

import numpy as np

from conftest import case_path
from tools.casecomp.isa import Engines, rshr, sat

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
STEPS = 400
BAR = 0.005  # node voltage error allowed against the double run, pu


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def read_image(folder):
    """Read a compiled case the way the model does, from its files alone."""
    def lines(name):
        with open(os.path.join(folder, name)) as handle:
            return handle.read().split("\n")[:-1]

    scalars = dict(line.split() for line in lines("case.txt"))
    nodes = int(scalars["nodes"])
    library = np.frombuffer(open(os.path.join(folder, "library.bin"), "rb").read(), dtype="<u2")
    matrices = []
    for slot in range(int(scalars["slots"])):
        words = library[slot * 65536:]
        assert words[0] == 0x4D52 and words[1] == nodes
        entries = []
        for group in range(-(-nodes * nodes // 4)):
            value = 0
            for w in range(9):
                value |= int(words[64 + 9 * group + w]) << (16 * w)
            for e in range(4):
                raw = value >> (36 * e) & ((1 << 36) - 1)
                entries.append(complex(signed(raw >> 18, 18), signed(raw & 0x3FFFF, 18)))
        matrices.append(np.array(entries[:nodes * nodes]).reshape(nodes, nodes).T)
    image = {"scalars": scalars, "nodes": nodes, "matrices": matrices}
    image["program"] = [int(x, 16) for x in lines("program.hex")]
    image["params"] = [[complex(signed(int(x, 16) >> 18, 18), signed(int(x, 16) & 0x3FFFF, 18))
                        for x in lines(f"param{e}.hex")] for e in range(4)]
    image["data"] = [[complex(signed(int(x[:9], 16), 36), signed(int(x[9:], 16), 36))
                      for x in lines(f"data{e}.hex")] for e in range(4)]
    image["portmap"] = [[int(x) for x in lines(f"portmap{e}.txt")] for e in range(4)]
    image["shift"] = [int(x) for x in lines("node_shift.txt")]
    image["moves"] = {}
    breakers = {}
    for line in lines("breakers.txt"):
        field = line.split()
        if field[0] == "breaker":
            breakers[int(field[1])] = (int(field[4]), int(field[5]))
    serve = {int(f[1]): int(f[2]) for f in (line.split() for line in lines("slots.txt")) if f[0] == "serve"}
    for line in lines("events.txt"):
        _, event, step, breaker, action = line.split()
        delay = breakers[int(breaker)][0 if action == "open" else 1]
        image["moves"][int(step) + delay] = serve[int(event)]
    return image


def fixed_run(image, steps):
    nodes, solve = image["nodes"], int(image["scalars"]["solve_shift"])
    engines = Engines(image["program"], image["params"], image["data"], image["portmap"], exact=True)
    pinj = [[(0, 0)] * 128 for _ in range(4)]
    slot = 0
    history = []
    for n in range(steps):
        slot = image["moves"].get(n, slot)
        total = [sum(complex(*pinj[e][j]) for e in range(4)) for j in range(nodes)]
        x = np.array([complex(sat(rshr(int(c.real), image["shift"][j]), 35), sat(rshr(int(c.imag), image["shift"][j]), 35))
                      for j, c in enumerate(total)])
        # C18 x X35 products summed exactly, as ACC64 does
        c = image["matrices"][slot]
        cr = [[int(v) for v in row] for row in c.real]
        ci = [[int(v) for v in row] for row in c.imag]
        xr = [int(v) for v in x.real]
        xi = [int(v) for v in x.imag]
        acc_re = [sum(a * p - b * q for a, b, p, q in zip(cr[i], ci[i], xr, xi)) for i in range(nodes)]
        acc_im = [sum(a * q + b * p for a, b, p, q in zip(cr[i], ci[i], xr, xi)) for i in range(nodes)]
        volts = [(sat(rshr(int(r), solve), 18), sat(rshr(int(i), solve), 18)) for r, i in zip(acc_re, acc_im)]
        history.append(np.array([complex(*v) for v in volts]) / 2.0 ** 14)
        local = [[volts[node] if node != 127 else (0, 0) for node in image["portmap"][e]] for e in range(4)]
        ports = [[(0, 0)] * 128 for _ in range(4)]
        engines.run_exact(local, ports, {})
        pinj = [[(0, 0)] * 128 for _ in range(4)]
        for e in range(4):
            for port, node in enumerate(image["portmap"][e]):
                if node != 127:
                    old = pinj[e][node]
                    pinj[e][node] = (sat(old[0] + ports[e][port][0], 32), sat(old[1] + ports[e][port][1], 32))
    return np.array(history)


def test_fixed_point_image_tracks_the_double_run(tmp_path):
    folder = tmp_path / "slg"
    result = subprocess.run([sys.executable, "-m", "tools.casecomp", case_path("compiler", "three_breakers.yaml"),
                             str(folder), "--steps", str(STEPS)], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    image = read_image(str(folder))
    sys.path.insert(0, ROOT)
    from tools.casecomp.case import load
    from tools.casecomp.compiler import compile_case
    ideal = compile_case(load(case_path("compiler", "three_breakers.yaml")), run_steps=STEPS).history
    fixed = fixed_run(image, STEPS)
    error = np.max(np.abs(fixed - ideal))
    assert error < BAR, error
