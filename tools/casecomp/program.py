import math
import sys

import numpy as np

from .breakers import enumerate_states
from .case import GROUND, CaseError
from .network import ROTATION

ENGINES = 4
MACHINE_SLOTS = 6
PROGRAM_WORDS = 512
PARAM_WORDS = 512
DATA_WORDS = 256
PORTS = 128
NO_PORT = 127
END_LIMIT = 1856
ENGINE_START = END_LIMIT - PROGRAM_WORDS
LATENCY = 10
C18_MAX = (1 << 17) - 1

OPCODES = {"NOP": 0, "MUL": 1, "MAC": 2, "LDA": 3, "ADD": 4, "STD": 5, "INJ": 6, "PUB": 7, "STZ": 8, "END": 15}
POLE_FLAGS = 32     # width of pole_zero
NO_POLE = 32        # STZ pole word of an engine with nothing to clear (bit 5 set)

# Fractional bits of the data words (narrow() drops 18 of them)
FRAC_CURRENT = 28   # branch histories and sums, +-128 pu
FRAC_EMF = 32       # machine internal voltage, +-8 pu
FRAC_SPEED = 36     # speed deviation or slip, +-0.5 pu
FRAC_ROTATION = 40  # per-step rotation exponent
FRAC_POWER = 24     # three times the air-gap power
FRAC_V = 14
C32_FRAC = 24       # partial injections, LSB 2^-24 pu
PUB_FRAC = 11       # element-current bus, LSB 2^-11 pu


def vbus_cycle(nodes, node):
    """Step cycle in which node n is on the V bus (solver core chapter)."""
    return 10 * nodes + 144 + node // 2


def encode(op, asel=0, a=0, bsel=0, b=0, conj=0, neg=0, real=0, dst=0, shift=0):
    word = OPCODES[op] << 60
    word |= asel << 58 | a << 49 | bsel << 47 | b << 38
    word |= conj << 37 | neg << 36 | real << 35 | dst << 26 | shift << 20
    return word


# GROUPS

class Group:
    """Instructions that share the accumulator and issue back to back."""

    def __init__(self, slot, label, frac_range):
        self.slot = slot
        self.label = label
        self.frac_range = frac_range
        self.ops = []
        self.after = []       # groups whose D writes this group reads (10-cycle rule)
        self.before = []      # groups that must read old D words before this one writes
        self.frac = None
        self.start = None

    def product(self, a, b, neg=False, conj=False):
        self.ops.append({"op": "MAC" if self.ops else "MUL", "a": a, "b": b, "neg": neg, "conj": conj})

    def load(self, var, frac_offset=None, neg=False):
        self.ops.append({"op": "ADD" if self.ops else "LDA", "var": var, "offset": frac_offset, "neg": neg})

    def store(self, var, real=False, frac=None):
        self.ops.append({"op": "STD", "var": var, "real": real, "frac": frac})

    def clear(self, var, poles):
        self.ops.append({"op": "STZ", "var": var, "poles": poles})

    def inject(self, port):
        self.ops.append({"op": "INJ", "port": port})

    def publish(self, index):
        self.ops.append({"op": "PUB", "index": index})


def operand_frac(operand):
    kind = operand[0]
    if kind == "V":
        return FRAC_V
    if kind == "D":
        return operand[1].frac - 18
    if kind == "K":
        return operand[1]
    return None


class Var:
    def __init__(self, slot, name, frac):
        self.slot = slot
        self.name = name
        self.frac = frac
        self.address = None
        self.initial = np.zeros(ENGINES, dtype=complex)


def choose_frac(group):
    low, high = group.frac_range
    for frac in range(high, low - 1, -1):
        if frac_ok(group, frac):
            return frac
    raise CaseError(f"{group.slot.label}: no accumulator scale fits the {group.label} step "
                    f"(a parameter is too large or too small for 18 bits)")


def frac_ok(group, frac):
    for op in group.ops:
        if op["op"] in ("LDA", "ADD"):
            shift = frac - op["var"].frac if op["offset"] is None else op["offset"]
            if op["offset"] is None and not 0 <= shift <= 12:
                return False
        elif op["op"] == "STD":
            if frac - (op["frac"] if op["frac"] is not None else op["var"].frac) < 0:
                return False
        elif op["op"] == "INJ" and frac < C32_FRAC:
            return False
        elif op["op"] == "PUB" and frac < PUB_FRAC:
            return False
        elif op["op"] in ("MUL", "MAC"):
            a, b = op["a"], op["b"]
            for mine, other in ((a, b), (b, a)):
                if mine[0] == "P":
                    other_frac = operand_frac(other)
                    exponent = frac - other_frac
                    if exponent < 0 or exponent > 60:
                        return False
                    if np.max(np.abs(np.concatenate([mine[1].real, mine[1].imag]))) * 2.0 ** exponent > C18_MAX:
                        return False
            if a[0] != "P" and b[0] != "P" and operand_frac(a) + operand_frac(b) != frac:
                return False
    return True


# SLOT TEMPLATES

class Slot:
    def __init__(self, kind, index, items):
        self.kind = kind
        self.index = index
        self.items = items            # one per engine, None for an idle engine
        self.label = f"{kind} slot {index} ({', '.join(i.name for i in items if i)})"
        self.vars = []
        self.groups = []
        self.dut = False
        self.series = None            # per port, the pole in series with it in each engine (None for none)

    def var(self, name, frac):
        v = Var(self, name, frac)
        self.vars.append(v)
        return v

    def group(self, label, frac_range):
        g = Group(self, label, frac_range)
        self.groups.append(g)
        return g


def engine_values(slot, getter):
    return np.array([getter(item) if item is not None else 0.0 for item in slot.items], dtype=complex)


def port_nodes(slot, port, side):
    return tuple(item.ports[port][side] if item is not None else GROUND for item in slot.items)


def branch_groups(slot, ports_of, publish, series):
    """Trapezoidal history of an RL port group, i = G u + J.

    series[k] lists the pole in series with port k in each engine, None for
    an engine without one, or is None when no engine has one. Such a port's J
    is cleared by STZ in the step of the pole's zero, so both of its
    injections are read back from the stored word."""
    count = len(next(i for i in slot.items if i).ports)
    history = [slot.var(f"j{k}", FRAC_CURRENT) for k in range(count)]
    for k, v in enumerate(history):
        v.initial = engine_values(slot, lambda item, k=k: item.state["start"]["j"][k])
    p_side = [ports_of(k, 0) for k in range(count)]
    q_side = [ports_of(k, 1) for k in range(count)]

    def voltage_terms(group, matrix, k, sign=1):
        for l in range(count):
            coefficient = engine_values(slot, lambda item, l=l: item.model[matrix][k, l])
            if not np.any(coefficient):
                continue
            if p_side[l] is not None:
                group.product(("P", sign * coefficient), ("V", p_side[l]))
            if q_side[l] is not None:
                group.product(("P", sign * coefficient), ("V", q_side[l]), neg=True)

    reads = []
    for k in range(count if publish else 0):
        g = slot.group(f"current {k}", (FRAC_CURRENT, FRAC_CURRENT + 12))
        voltage_terms(g, "g", k)
        g.load(history[k])
        g.publish((slot, k))
        reads.append(g)
    # Coupled ports read each other's old history, so the M terms are taken first.
    coupled = count > 1
    staged = []
    if coupled:
        for k in range(count):
            term = slot.var(f"t{k}", 30)
            g = slot.group(f"coupling {k}", (30, 30))
            for l in range(count):
                coefficient = engine_values(slot, lambda item, l=l: item.model["m"][k, l])
                g.product(("P", coefficient), ("D", history[l]), neg=True)
            g.store(term)
            staged.append((g, term))
    for k in range(count):
        g = slot.group(f"history {k}", (30 if coupled else FRAC_CURRENT, FRAC_CURRENT + 12))
        voltage_terms(g, "alpha", k)
        g.load(history[k])
        if coupled:
            g.load(staged[k][1])
            g.after.append(staged[k][0])
        else:
            g.product(("P", engine_values(slot, lambda item: item.model["m"][0, 0])), ("D", history[k]), neg=True)
        g.store(history[k])
        g.before += reads + [t[0] for t in staged]
        update = g
        if series[k] is not None:
            clear = slot.group(f"clear {k}", None)
            clear.clear(history[k], [NO_POLE if pole is None else pole for pole in series[k]])
            clear.before.append(update)
            update = clear
        elif q_side[k] is not None:
            g.inject(q_side[k])

        # The p side takes the negated full word, so both sides inject the same J.
        sides = [(p_side[k], True)] + ([(q_side[k], False)] if series[k] is not None else [])
        for node, negate in sides:
            if node is None:
                continue
            injection = slot.group(f"injection {k}{'p' if negate else 'q'}", (FRAC_CURRENT, FRAC_CURRENT + 12))
            injection.load(history[k], neg=negate)
            injection.inject(node)
            injection.after.append(update)


def capacitor_groups(slot, node):
    """Shunt capacitor, J(n+1) = K v(n) - J(n)."""
    frac = FRAC_CURRENT - 8  # the companion conductance 2C/h is large, and so is J
    history = slot.var("j", frac)
    history.initial = engine_values(slot, lambda item: item.state["start"]["j"][0])
    gain = engine_values(slot, lambda item: item.model["k"])

    g_new = slot.group("history", (frac, frac + 12))
    g_new.product(("P", gain), ("V", node))
    g_new.load(history, neg=True)
    g_new.store(history)

    # K v can't reach the C32 scale in one accumulator, so J is injected from its stored word.
    g_inj = slot.group("injection", (FRAC_CURRENT - 4, FRAC_CURRENT + 4))
    g_inj.load(history)
    g_inj.inject(node)
    g_inj.after.append(g_new)


def machine_groups(slot, terminals, publish):
    """Machine behind its stator companion, with rotor and flux states."""
    emf = slot.var("e", FRAC_EMF)
    speed = slot.var("x", FRAC_SPEED)
    rotation = slot.var("r", FRAC_ROTATION)
    step = slot.var("q", FRAC_ROTATION)
    seq = slot.var("s1", FRAC_CURRENT)
    power = slot.var("pe", FRAC_POWER)
    history = [slot.var(f"j{k}", FRAC_CURRENT) for k in range(3)]
    emf.initial = engine_values(slot, lambda item: item.state["start"]["e"])
    speed.initial = engine_values(slot, lambda item: item.state["start"]["x"])
    for k, v in enumerate(history):
        v.initial = engine_values(slot, lambda item, k=k: item.state["start"]["j"][k])

    def value(key):
        return engine_values(slot, lambda item: item.state[key])

    g_scalar = engine_values(slot, lambda item: item.model["g"][0, 0])
    alpha = engine_values(slot, lambda item: item.model["alpha"][0, 0])
    m = engine_values(slot, lambda item: item.model["m"][0, 0])

    reads = []
    if publish:
        for k in range(3):
            g = slot.group(f"current {k}", (FRAC_CURRENT, FRAC_CURRENT + 12))
            g.product(("P", g_scalar * ROTATION[k]), ("D", emf))
            g.product(("P", g_scalar), ("V", terminals[k]), neg=True)
            g.load(history[k])
            g.publish((slot, k))
            reads.append(g)

    # positive-sequence current, three times I1, in two passes to keep both scales
    partial = slot.var("s1h", 26)
    g_hist = slot.group("sequence history", (26, 26))
    for k in range(3):
        g_hist.product(("P", np.full(ENGINES, np.conj(ROTATION[k]))), ("D", history[k]))
    g_hist.store(partial)
    g_seq = slot.group("sequence current", (FRAC_CURRENT, 38))
    g_seq.product(("P", 3 * g_scalar), ("D", emf))
    for k in range(3):
        g_seq.product(("P", g_scalar * np.conj(ROTATION[k])), ("V", terminals[k]), neg=True)
    g_seq.load(partial)
    g_seq.store(seq)
    g_seq.after.append(g_hist)
    reads += [g_hist, g_seq]

    updates = []
    for k in range(3):
        g = slot.group(f"history {k}", (FRAC_CURRENT, FRAC_CURRENT + 12))
        g.product(("P", alpha * ROTATION[k]), ("D", emf))
        g.product(("P", alpha), ("V", terminals[k]), neg=True)
        g.load(history[k])
        g.product(("P", m), ("D", history[k]), neg=True)
        g.store(history[k])
        g.before += reads
        updates.append(g)

    g_pe = slot.group("air-gap power", (FRAC_POWER, FRAC_POWER))
    g_pe.product(("D", emf), ("D", seq), conj=True)
    g_pe.store(power, real=True)
    g_pe.after.append(g_seq)

    g_r = slot.group("rotation", (FRAC_ROTATION, FRAC_ROTATION))
    g_r.product(("P", value("k_a")), ("K", 12))
    g_r.product(("P", value("k_b")), ("D", speed))

    g_r.store(rotation)
    g_q = slot.group("rotation square", (44, 44))
    g_q.load(rotation, frac_offset=5)
    g_q.product(("D", rotation), ("D", rotation))
    g_q.store(step, frac=39)
    g_q.after.append(g_r)

    g_e = slot.group("emf", (FRAC_EMF + 4, FRAC_EMF + 4))
    g_e.load(emf)
    g_e.product(("D", emf), ("D", step))
    g_e.product(("P", value("c")), ("D", seq))
    g_e.store(emf)
    g_e.after += [g_q, g_seq]
    g_e.before += reads + updates + [g_pe]

    g_x = slot.group("speed", (FRAC_SPEED, 47))
    g_x.load(speed)
    g_x.product(("P", value("k1")), ("D", power))
    g_x.product(("P", value("k2")), ("K", 8))
    g_x.product(("P", value("k3")), ("D", speed))
    g_x.store(speed)
    g_x.after.append(g_pe)
    g_x.before.append(g_r)

    for k in range(3):
        g = slot.group(f"injection {k}", (FRAC_CURRENT, FRAC_CURRENT + 12))
        g.product(("P", g_scalar * ROTATION[k]), ("D", emf))
        g.load(history[k])
        g.inject(terminals[k])
        g.after += [g_e, updates[k]]


# PROGRAM

class Program:
    def __init__(self):
        self.slots = []
        self.portmap = [[NO_PORT] * PORTS for _ in range(ENGINES)]
        self.port_of = {}
        self.words = []
        self.params = np.zeros((ENGINES, PARAM_WORDS), dtype=complex)
        self.param_keys = {}
        self.data = np.zeros((ENGINES, DATA_WORDS), dtype=complex)
        self.publish_index = {}
        self.end_index = 0
        self.groups = []


LEAKAGE_LIMIT = 0.01  # pu of static admittance that still leaves a node in series


def pole_ends(case, items, patterns=None):
    """Series ports and tail flags of every pole.

    A port is in series with a pole when one end of the pole meets that port
    and nothing else but static admittance below LEAKAGE_LIMIT, and the port's
    far end is quiet: ground, on ground through ties and closed poles (a bolted
    fault) in every state that can be active while the pole is open, or meeting
    no other item there. Ties join their nodes first, as the matrices do. That
    end is cleared by STZ in the step of the pole's zero, and every other end
    that is not ground keeps a tail. A clear at a live far end would step the
    envelope current of everything there and ring. Returns the pole in series
    with each port by item name, and the tail flags (p end, q end) by pole."""
    if patterns is None:
        patterns = []
        enumerate_states(case, active=patterns)
    parent = list(range(case.nodes))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    for tie in case.ties:
        for p, q in tie["pairs"]:
            parent[find(p)] = find(q)

    static = np.zeros(case.nodes)
    for load in case.loads:
        for node in case.bus_nodes(load["bus"]):
            static[find(node)] += abs(load["p"])
    for bus, g in case.leakage.items():
        for node in case.bus_nodes(bus):
            static[find(node)] += g

    touching = {}
    for item in items:
        for k, pair in enumerate(item.ports):
            for node in pair:
                if node != GROUND:
                    touching.setdefault(find(node), []).append((item, k))
    ends_at = {}
    for b, breaker in enumerate(case.breakers):
        for phase, pair in zip(breaker["phases"], breaker["pairs"]):
            for node in pair:
                if node != GROUND:
                    ends_at.setdefault(find(node), []).append(3 * b + phase)

    def quiet(far, port, breaker, pole):
        if far == GROUND:
            return True
        for pattern, held, zeros in patterns:
            # A held pole conducts, unless its zero falls in this state.
            if pattern[breaker] or (pole in held and pole not in zeros):
                continue
            group = list(range(case.nodes + 1))  # the last entry stands for ground

            def root(a):
                while group[a] != a:
                    a = group[a]
                return a
            for b, other in enumerate(case.breakers):
                for phase, (p, q) in zip(other["phases"], other["pairs"]):
                    number = 3 * b + phase
                    if pattern[b] or (number in held and number not in zeros):
                        group[root(find(p))] = root(case.nodes if q == GROUND else find(q))
            here = root(find(far))
            if here == root(case.nodes):
                continue
            if any(root(node) == here for node, entries in touching.items() for entry in entries if entry != port):
                return False
        return True

    series = {}
    tails = {}
    for b, breaker in enumerate(case.breakers):
        for phase, pair in zip(breaker["phases"], breaker["pairs"]):
            pole = 3 * b + phase
            flags = []
            for node in pair:
                if node == GROUND:
                    flags.append(False)
                    continue
                root = find(node)
                members = touching.get(root, [])
                cleared = (breaker["kind"] == "breaker" and len(members) == 1 and len(ends_at[root]) == 1
                           and static[root] <= LEAKAGE_LIMIT and members[0][0].kind in ("branch1", "coupled3"))
                if cleared:
                    item, k = members[0]
                    far = [n for n in item.ports[k] if n == GROUND or find(n) != root]
                    cleared = len(far) == 1 and quiet(far[0], members[0], b, pole)
                flags.append(not cleared)
                if not cleared:
                    continue
                if pole >= POLE_FLAGS:
                    raise CaseError(f"pole {pole} of {breaker['name']} needs a history clear, and pole_zero "
                                    f"has {POLE_FLAGS} bits")
                ports = series.setdefault(item.name, [None] * len(item.ports))
                if ports[k] is not None and ports[k] != pole:
                    raise CaseError(f"{item.name}: port {k} is in series with poles {ports[k]} and {pole}")
                ports[k] = pole
            tails[pole] = tuple(flags)
    return series, tails


def assign_slots(case, items, series):
    """Four items of one kind a slot. STZ takes its pole from each engine's
    own parameter word, so series elements share slots with any element of
    their kind. They are packed together to keep the clears few."""
    dut = set(case.dut_nodes)
    machines = [i for i in items if i.kind == "machine"]
    slots = []
    for index in range(math.ceil(len(machines) / ENGINES)):
        group = machines[index * ENGINES:(index + 1) * ENGINES]
        slots.append(Slot("machine", index, group + [None] * (ENGINES - len(group))))
    for kind in ("coupled3", "branch1", "shunt_c"):
        members = [i for i in items if i.kind == kind]
        members.sort(key=lambda i: (not (set(i.nodes) & dut), i.name not in series))
        for index, start in enumerate(range(0, len(members), ENGINES)):
            row = members[start:start + ENGINES]
            slot = Slot(kind, index, row + [None] * (ENGINES - len(row)))
            poles = [series.get(item.name) if item is not None else None for item in slot.items]
            if any(poles):
                count = len(row[0].ports)
                slot.series = [None] * count
                for k in range(count):
                    column = [p[k] if p else None for p in poles]
                    if any(x is not None for x in column):
                        slot.series[k] = column
            slots.append(slot)
    for slot in slots:
        slot.dut = any(item and set(item.nodes) & dut for item in slot.items)
    return slots


# Words whose fraction bits follow their own peak, so that a narrowed operand
# keeps 17 bits. The machine EMF, rotation and power words stay fixed, because
# their products of two data words tie their scales together.
PEAK_SCALED = {"branch1": ("j", "t"), "coupled3": ("j", "t"), "machine": ("j", "x", "s1h"),
               "shunt_c": ("j",)}
PEAK_BITS = 34      # a data word peaks at half of its 36-bit range
PEAK_GAIN = 12      # at most this many fraction bits above the default


def peak_frac(default, peak):
    if peak is None or peak <= 0:
        return default
    return min(default + PEAK_GAIN, max(default, PEAK_BITS - math.ceil(math.log2(peak))))


def derived_range(group):
    """Accumulator scales that keep every shift legal and ACC within 2^45 of its words."""
    low, high = 0, 60
    for op in group.ops:
        if op["op"] in ("MUL", "MAC") and op["a"][0] != "P" and op["b"][0] != "P":
            return None
        if op["op"] in ("LDA", "ADD"):
            if op["offset"] is not None:
                return None
            high = min(high, op["var"].frac + 11)
        elif op["op"] == "STD":
            target = op["frac"] if op["frac"] is not None else op["var"].frac
            low = max(low, target)
            high = min(high, target + 11)
        elif op["op"] == "INJ":
            low = max(low, C32_FRAC)
        elif op["op"] == "PUB":
            low = max(low, PUB_FRAC)
    return (low, high) if low <= high else None


def fit_scales(program, peaks):
    """Raise the peak-scaled words as far as every group that uses them still has a legal scale."""
    default = {}
    for slot in program.slots:
        for var in slot.vars:
            if var.name.rstrip("0123456789") in PEAK_SCALED.get(slot.kind, ()):
                default[id(var)] = var.frac
                var.frac = peak_frac(var.frac, peaks.get((slot.kind, slot.index, var.name)))
        if slot.kind == "machine":
            machine_scales(slot, peaks)
    fixed_ranges = {id(g): g.frac_range for g in program.groups}
    while True:
        stuck = None
        for group in program.groups:
            if fixed_ranges[id(group)] is None:
                continue
            group.frac_range = derived_range(group) or fixed_ranges[id(group)]
            low, high = group.frac_range
            if not any(frac_ok(group, frac) for frac in range(high, low - 1, -1)):
                stuck = group
                break
        if stuck is None:
            return
        raised = [op[key] for op in stuck.ops for key in ("var", "a", "b")
                  if key in op and isinstance(op[key], Var) and op[key].frac > default.get(id(op[key]), op[key].frac)]
        raised += [op[key][1] for op in stuck.ops for key in ("a", "b")
                   if key in op and op[key][0] == "D" and op[key][1].frac > default.get(id(op[key][1]), op[key][1].frac)]
        if not raised:
            return
        max(raised, key=lambda v: v.frac - default[id(v)]).frac -= 1


def machine_scales(slot, peaks):
    """EMF and sequence current from their peaks; power, rotation and EMF steps follow from the products."""
    var = {v.name: v for v in slot.vars}
    group = {g.label: g for g in slot.groups}
    # The sequence current shares its scale with G V products, which cap it.
    var["e"].frac = min(FRAC_EMF + 1, peak_frac(FRAC_EMF, peaks.get((slot.kind, slot.index, "e"))))
    var["s1"].frac = min(FRAC_CURRENT + 4, peak_frac(FRAC_CURRENT, peaks.get((slot.kind, slot.index, "s1"))))
    var["pe"].frac = var["e"].frac + var["s1"].frac - 36
    group["air-gap power"].frac_range = (var["pe"].frac, var["pe"].frac)

    # q = r + r^2/2 is formed as (2r + r^2) one bit up, so r enters with a shift of fr - 35.
    rotation = max(FRAC_ROTATION, min(FRAC_ROTATION + 6, var["x"].frac + 5))
    var["r"].frac = var["q"].frac = rotation
    for op in group["rotation"].ops:
        if op["op"] in ("MUL", "MAC") and op["b"][0] == "K":
            op["b"] = ("K", 16)  # the constant term k_a needs the finer unit
    square = group["rotation square"]
    square.frac_range = (2 * (rotation - 18), 2 * (rotation - 18))
    for op in square.ops:
        if op["op"] == "LDA":
            op["offset"] = rotation - 35
        if op["op"] == "STD":
            op["frac"] = rotation - 1
    emf = var["e"].frac + rotation - 36
    group["emf"].frac_range = (emf, emf)


def build_program(case, items, publish=(), peaks=None, patterns=None):
    program = Program()
    program.nodes = case.nodes
    program.series, program.tails = pole_ends(case, items, patterns)
    program.slots = assign_slots(case, items, program.series)

    def port(nodes):
        mapped = tuple(NO_PORT if n == GROUND else n for n in nodes)
        if all(n == NO_PORT for n in mapped):
            return None
        if mapped not in program.port_of:
            if len(program.port_of) >= NO_PORT:
                raise CaseError(f"the engines need more than {NO_PORT} local ports")
            local = len(program.port_of)
            program.port_of[mapped] = local
            for engine, node in enumerate(mapped):
                program.portmap[engine][local] = node
        return program.port_of[mapped]

    wanted = set(publish)
    for slot in program.slots:
        shown = any(item is not None and (item.name in wanted or item.name.rpartition(".")[0] in wanted)
                    for item in slot.items)
        if slot.kind == "machine":
            terminals = [port(port_nodes(slot, k, 1)) for k in range(3)]
            machine_groups(slot, terminals, shown)
        elif slot.kind == "shunt_c":
            capacitor_groups(slot, port(port_nodes(slot, 0, 1)))
        else:
            count = len(next(i for i in slot.items if i).ports)
            branch_groups(slot, lambda k, side, slot=slot: port(port_nodes(slot, k, side)), shown,
                          slot.series or [None] * count)
        program.groups += slot.groups

    if peaks is not None:
        fit_scales(program, peaks)
    for group in program.groups:
        if group.frac_range is not None:
            group.frac = choose_frac(group)
    for group in program.groups:
        if group.frac_range is None:
            group.frac = 0  # a clear has no accumulator

    allocate_data(program)
    schedule(program)
    encode_program(program)
    return program


def allocate_data(program):
    address = 0
    for slot in program.slots:
        for var in slot.vars:
            if address >= DATA_WORDS:
                raise CaseError(f"the engines need more than {DATA_WORDS} data words")
            var.address = address
            program.data[:, address] = var.initial * 2.0 ** var.frac
            address += 1


def param_address(program, values, exponent):
    scaled = np.asarray(values, dtype=complex) * 2.0 ** exponent
    key = tuple(np.round(np.concatenate([scaled.real, scaled.imag]), 9))
    if key not in program.param_keys:
        if len(program.param_keys) >= PARAM_WORDS:
            raise CaseError(f"the engines need more than {PARAM_WORDS} parameter words")
        address = len(program.param_keys)
        program.param_keys[key] = address
        program.params[:, address] = scaled
    return program.param_keys[key]


def group_reads(group):
    reads = []
    for offset, op in enumerate(group.ops):
        if op["op"] in ("MUL", "MAC"):
            for operand in (op["a"], op["b"]):
                if operand[0] in ("D", "V"):
                    reads.append((offset, operand[0], operand[1]))
        elif op["op"] in ("LDA", "ADD"):
            reads.append((offset, "D", op["var"]))
    return reads


def node_ready(program):
    """First issue cycle at which every engine may read local port k."""
    ready = {}
    for local in range(PORTS):
        nodes = [program.portmap[e][local] for e in range(ENGINES) if program.portmap[e][local] != NO_PORT]
        ready[local] = max((vbus_cycle(program.nodes, n) + LATENCY for n in nodes), default=0)
    return ready


def schedule(program):
    vready = node_ready(program)

    groups = program.groups
    successors = {id(g): [] for g in groups}
    for g in groups:
        for p in g.after + g.before:
            successors[id(p)].append(g)
    height = {}

    def tall(g):
        if id(g) not in height:
            height[id(g)] = len(g.ops) + max((tall(s) for s in successors[id(g)]), default=0)
        return height[id(g)]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(groups) + 100))
    for g in groups:
        tall(g)
    written = {}
    injections = []
    placed = set()
    t = 0
    pending = list(groups)
    while pending:
        best = None
        for g in pending:
            if any(id(p) not in placed for p in g.after + g.before):
                continue
            if earliest(program, g, vready, written, injections) > t:
                continue
            rank = (not g.slot.dut, -height[id(g)])
            if best is None or rank < best[0]:
                best = (rank, g)
        if best is None:
            t += 1
            if t > PROGRAM_WORDS:
                break
            continue
        g = best[1]
        g.start = t
        for offset, op in enumerate(g.ops):
            if op["op"] in ("STD", "STZ"):
                written[id(op["var"])] = t + offset
            if op["op"] == "INJ":
                injections.append((t + offset, injection_keys(program, op["port"])))
        placed.add(id(g))
        pending.remove(g)
        t += len(g.ops)
    program.end_index = t
    if pending or t > PROGRAM_WORDS - 1:
        raise CaseError(f"the engine program needs more than {PROGRAM_WORDS - 1} instructions before END "
                        f"({len(program.slots)} slots, {sum(len(g.ops) for g in groups)} instructions "
                        f"of work); the case has too many machines and elements for the engines")


def injection_keys(program, local):
    return {(e, program.portmap[e][local]) for e in range(ENGINES) if program.portmap[e][local] != NO_PORT}


def earliest(program, group, vready, written, injections):
    start = 0
    for offset, kind, what in group_reads(group):
        if kind == "V":
            start = max(start, vready[what] - ENGINE_START - offset)
        elif id(what) in written:
            start = max(start, written[id(what)] + LATENCY - offset)
    for offset, op in enumerate(group.ops):
        if op["op"] != "INJ":
            continue
        keys = injection_keys(program, op["port"])
        for when, other in injections:
            if keys & other:
                start = max(start, when + LATENCY - offset)
    return start


def encode_program(program):
    words = [encode("NOP")] * program.end_index
    for g in program.groups:
        for offset, op in enumerate(g.ops):
            words[g.start + offset] = encode_op(program, g, op)
    words.append(encode("END"))
    words += [encode("NOP")] * (PROGRAM_WORDS - len(words))
    program.words = words


def operand_code(program, operand, exponent, side):
    kind = operand[0]
    if kind in ("P", "K"):
        values = operand[1] if kind == "P" else np.ones(ENGINES)
        address = param_address(program, values, exponent)
        return (0 if side == "a" else 2), address
    if kind == "D":
        return (1 if side == "a" else 0), operand[1].address
    return (2 if side == "a" else 1), operand[1]


def encode_op(program, group, op):
    frac = group.frac
    name = op["op"]
    if name in ("MUL", "MAC"):
        a, b = op["a"], op["b"]
        exp_a = frac - operand_frac(b) if a[0] == "P" else operand_frac(a)
        exp_b = frac - operand_frac(a) if b[0] == "P" else operand_frac(b)
        if a[0] == "P" and b[0] == "K":
            exp_a = frac - b[1]
        asel, aaddr = operand_code(program, a, exp_a, "a")
        bsel, baddr = operand_code(program, b, exp_b, "b")
        return encode(name, asel=asel, a=aaddr, bsel=bsel, b=baddr,
                      conj=int(op["conj"]), neg=int(op["neg"]))
    if name in ("LDA", "ADD"):
        shift = frac - op["var"].frac if op["offset"] is None else op["offset"]
        return encode(name, b=op["var"].address, shift=shift, neg=int(op["neg"]))
    if name == "STZ":
        poles = param_address(program, np.array(op["poles"], dtype=complex), 0)
        return encode(name, bsel=2, b=poles, dst=op["var"].address)
    if name == "STD":
        target = op["frac"] if op["frac"] is not None else op["var"].frac
        return encode(name, dst=op["var"].address, shift=frac - target, real=int(op["real"]))
    if name == "INJ":
        return encode(name, dst=op["port"], shift=frac - C32_FRAC)
    if name == "PUB":
        key = op["index"]
        if key not in program.publish_index:
            if len(program.publish_index) >= 64:
                raise CaseError("the engines publish more than 64 currents each")
            program.publish_index[key] = len(program.publish_index)
        return encode(name, dst=program.publish_index[key], shift=frac - PUB_FRAC)
    raise AssertionError(name)


# TIMING CHECK

def check_program(program):
    """Re-read the encoded program against the engine timing rules."""
    from .isa import decode

    problems = []
    code = [decode(w) for w in program.words]
    end = next((i for i, c in enumerate(code) if c["op"] == 15), None)
    if end is None:
        return ["no END instruction"]
    if ENGINE_START + end >= END_LIMIT:
        problems.append(f"END issues at step cycle {ENGINE_START + end}, the limit is {END_LIMIT - 1}")
    vready = node_ready(program)
    last_write = {}
    injections = []
    for i, c in enumerate(code[:end]):
        cycle = ENGINE_START + i
        op = c["op"]
        reads = []
        if op in (1, 2):
            if c["asel"] == 1:
                reads.append(c["a"])
            if c["bsel"] == 0:
                reads.append(c["b"])
            for side, sel, value in (("a", 2, c["a"]), ("b", 1, c["b"])):
                if c[side + "sel"] == sel and cycle < vready[value]:
                    problems.append(f"instruction {i} reads V[{value}] at cycle {cycle}, ready at {vready[value]}")
        elif op in (3, 4):
            reads.append(c["b"])
        for address in reads:
            if address in last_write and 0 < i - last_write[address] < LATENCY:
                problems.append(f"instruction {i} reads D[{address}] {i - last_write[address]} cycles after its write")
        if op in (5, 8):
            last_write[c["dst"]] = i
        if op == 6:
            keys = injection_keys(program, c["dst"])
            for when, other in injections:
                if keys & other and i - when < LATENCY:
                    problems.append(f"instruction {i} injects {i - when} cycles after instruction {when} "
                                    f"into the same partial entry")
            injections.append((i, keys))
    return problems
