import math

import yaml

STEP = 25e-6
FREQUENCIES = (50.0, 60.0)
PHASES = "abc"
GROUND = -1
MAX_NODES = 126
DUT_CHANNELS = 16
MAX_BREAKERS = 16
MAX_EVENTS = 32
PORT_TABLE_ENTRIES = 1344  # Wh and Wl of the 672 W entries of a pole set


class CaseError(Exception):
    pass


def load_time(nodes):
    """Time to copy a matrix and one pole set at 16 bits, 100 MHz and 70%."""
    bits = (nodes * nodes + 6 * nodes + PORT_TABLE_ENTRIES) * 36
    return bits / (16 * 100e6 * 0.7)


# FIELD CHECKS

def _number(record, key, where, default=None, positive=False, allow_zero=True):
    if key not in record:
        if default is None:
            raise CaseError(f"{where}: missing '{key}'")
        return float(default)
    value = record[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CaseError(f"{where}: '{key}' must be a number, got {value!r}")
    value = float(value)
    if not math.isfinite(value):
        raise CaseError(f"{where}: '{key}' is not finite")
    if positive and (value < 0 or (value == 0 and not allow_zero)):
        raise CaseError(f"{where}: '{key}' must be positive, got {value}")
    return value


def _name(record, key, where):
    value = record.get(key)
    if not isinstance(value, str) or not value:
        raise CaseError(f"{where}: missing or empty '{key}'")
    return value


def _only(record, keys, where):
    if not isinstance(record, dict):
        raise CaseError(f"{where}: expected a mapping")
    extra = sorted(set(record) - set(keys))
    if extra:
        raise CaseError(f"{where}: unsupported key '{extra[0]}'")


# CASE MODEL

class Case:
    def __init__(self):
        self.name = ""
        self.frequency = 60.0
        self.base_mva = 0.0
        self.run_steps = 0
        self.buses = []
        self.leakage = {}
        self.node_names = []
        self.node_index = {}
        self.dut_nodes = []
        self.dut_full_scale = [1.0] * DUT_CHANNELS
        self.machines = []
        self.elements = []
        self.loads = []
        self.breakers = []
        self.ties = []
        self.schedule = []
        self.scenarios = []
        self.outputs = []
        self.static_sources = {}    # node: injected current in pu, a constant envelope

    @property
    def omega(self):
        return 2 * math.pi * self.frequency

    @property
    def phase_step(self):
        """PHASE_STEP, the shift-frequency phase advance of a step in 2^-32 turns."""
        return round(2 ** 32 * self.frequency * STEP)

    @property
    def phase_sample(self):
        """PHASE_SAMPLE, the advance of one output sample (1 us)."""
        return round(2 ** 32 * self.frequency * 1e-6)

    @property
    def nodes(self):
        return len(self.node_names)

    def node(self, bus, phase):
        return self.node_index[f"{bus}.{phase}"]

    def bus_nodes(self, bus):
        return [self.node(bus, p) for p in PHASES]


def _bus(case, name, where):
    if name not in case.buses:
        raise CaseError(f"{where}: unknown bus '{name}'")
    return name


def _number_nodes(case, dut):
    names = [f"{bus}.{p}" for bus in case.buses for p in PHASES]
    for item in dut:
        if item not in names:
            raise CaseError(f"dut_nodes: unknown node '{item}'")
    if len(set(dut)) != len(dut):
        raise CaseError("dut_nodes: a node is listed twice")
    if len(dut) != DUT_CHANNELS:
        raise CaseError(f"dut_nodes: {len(dut)} nodes given, the input stage has {DUT_CHANNELS}")
    ordered = [n for n in names if n not in dut] + list(dut)
    if len(ordered) > MAX_NODES:
        raise CaseError(f"{len(ordered)} nodes, the solver holds at most {MAX_NODES}")
    case.node_names = ordered
    case.node_index = {n: i for i, n in enumerate(ordered)}
    case.dut_nodes = [case.node_index[n] for n in dut]


def _machine(case, record, index):
    where = f"machines[{index}]"
    kind = record.get("kind") if isinstance(record, dict) else None
    common = ["name", "kind", "bus", "mva", "h", "rt", "xt"]
    if kind == "sync":
        _only(record, common + ["ra", "xd1", "e", "angle", "damping"], where)
    elif kind == "induction":
        _only(record, common + ["rs", "xs", "xm", "rr", "xr", "slip"], where)
    else:
        raise CaseError(f"{where}: kind must be 'sync' or 'induction', got {kind!r}")
    m = {"name": _name(record, "name", where), "kind": kind}
    m["bus"] = _bus(case, _name(record, "bus", where), where)
    m["mva"] = _number(record, "mva", where, positive=True, allow_zero=False)
    m["h"] = _number(record, "h", where, positive=True, allow_zero=False)
    m["rt"] = _number(record, "rt", where, default=0.0, positive=True)
    m["xt"] = _number(record, "xt", where, default=0.0, positive=True)
    if kind == "sync":
        m["ra"] = _number(record, "ra", where, default=0.0, positive=True)
        m["xd1"] = _number(record, "xd1", where, positive=True, allow_zero=False)
        m["e"] = _number(record, "e", where, positive=True, allow_zero=False)
        m["angle"] = _number(record, "angle", where, default=0.0)
        m["damping"] = _number(record, "damping", where, default=0.0, positive=True)
    else:
        for key in ("rs", "xs", "xm", "rr", "xr"):
            m[key] = _number(record, key, where, positive=True, allow_zero=False)
        m["slip"] = _number(record, "slip", where)
        if abs(m["slip"]) >= 0.5 or m["slip"] == 0:
            raise CaseError(f"{where}: slip must be non-zero and within +-0.5")
    return m


def _element(case, record, index):
    where = f"elements[{index}]"
    kind = record.get("kind") if isinstance(record, dict) else None
    if kind in ("line", "transformer"):
        _only(record, ["name", "kind", "from", "to", "r1", "x1", "r0", "x0"], where)
    elif kind == "branch":
        _only(record, ["name", "kind", "from", "to", "r", "x"], where)
    elif kind == "capacitor":
        _only(record, ["name", "kind", "bus", "b"], where)
    else:
        raise CaseError(f"{where}: kind must be 'line', 'transformer', 'branch' or 'capacitor', got {kind!r}")
    e = {"name": _name(record, "name", where), "kind": kind}
    if kind == "capacitor":
        e["bus"] = _bus(case, _name(record, "bus", where), where)
        e["b"] = _number(record, "b", where, positive=True, allow_zero=False)
    elif kind == "branch":
        e["from"] = _node_ref(case, record.get("from"), where)
        e["to"] = _node_ref(case, record.get("to"), where)
        if e["from"] == e["to"]:
            raise CaseError(f"{where}: both ends on one node")
        e["r"] = _number(record, "r", where, positive=True)
        e["x"] = _number(record, "x", where, positive=True, allow_zero=False)
    else:
        e["from"] = _bus(case, _name(record, "from", where), where)
        e["to"] = _bus(case, _name(record, "to", where), where)
        if e["from"] == e["to"]:
            raise CaseError(f"{where}: both ends on bus '{e['from']}'")
        for key in ("r1", "x1", "r0", "x0"):
            e[key] = _number(record, key, where, positive=True, allow_zero=key[0] == "r")
    return e


def _node_ref(case, ref, where):
    if ref == "ground":
        return GROUND
    if not isinstance(ref, str) or ref not in case.node_index:
        raise CaseError(f"{where}: unknown node {ref!r} (use BUS.PHASE or ground)")
    return case.node_index[ref]


def _load(case, record, index):
    where = f"loads[{index}]"
    _only(record, ["name", "bus", "p", "q"], where)
    return {
        "name": _name(record, "name", where),
        "bus": _bus(case, _name(record, "bus", where), where),
        "p": _number(record, "p", where, positive=True),
        "q": _number(record, "q", where, positive=True),
    }


def _breaker(case, record, index):
    where = f"breakers[{index}]"
    kind = record.get("kind", "breaker") if isinstance(record, dict) else None
    if kind == "breaker":
        _only(record, ["name", "kind", "from", "to", "phases", "opening_ms", "closing_ms", "arcing_ms", "closed"],
              where)
    elif kind == "fault":
        _only(record, ["name", "kind", "bus", "phases", "closing_ms"], where)
    else:
        raise CaseError(f"{where}: kind must be 'breaker' or 'fault', got {kind!r}")
    b = {"name": _name(record, "name", where), "kind": kind}
    phases = record.get("phases", "abc")
    if not isinstance(phases, str) or not phases or any(p not in PHASES for p in phases) \
            or len(set(phases)) != len(phases):
        raise CaseError(f"{where}: phases must be letters from 'abc', got {phases!r}")
    b["phases"] = [PHASES.index(p) for p in phases]
    if kind == "breaker":
        b["from"] = _bus(case, _name(record, "from", where), where)
        b["to"] = _bus(case, _name(record, "to", where), where)
        if b["from"] == b["to"]:
            raise CaseError(f"{where}: both ends on bus '{b['from']}'")
        b["closed"] = bool(record.get("closed", True))
        b["opening_ms"] = _number(record, "opening_ms", where, positive=True, allow_zero=False)
        b["closing_ms"] = _number(record, "closing_ms", where, positive=True, allow_zero=False)
        # A parted pole must reach its zero within one cycle unless the case gives longer.
        b["arcing_ms"] = _number(record, "arcing_ms", where, default=1e3 / case.frequency, positive=True,
                                 allow_zero=False)
        b["arcing_steps"] = round(b["arcing_ms"] * 1e-3 / STEP)
        if b["arcing_steps"] < 1:
            raise CaseError(f"{where}: 'arcing_ms' is shorter than a step")
        b["pairs"] = [(case.node(b["from"], PHASES[p]), case.node(b["to"], PHASES[p])) for p in b["phases"]]
    else:
        b["bus"] = _bus(case, _name(record, "bus", where), where)
        b["closed"] = False
        b["opening_ms"] = math.inf
        b["closing_ms"] = _number(record, "closing_ms", where, positive=True, allow_zero=False)
        b["arcing_steps"] = 0
        b["pairs"] = [(case.node(b["bus"], PHASES[p]), GROUND) for p in b["phases"]]
    # A fault never opens, and the breaker logic wants a 16-bit time of at least one step.
    b["opening_steps"] = round(b["opening_ms"] * 1e-3 / STEP) if kind == "breaker" else 0xFFFF
    b["closing_steps"] = round(b["closing_ms"] * 1e-3 / STEP)
    return b


def _tie(case, record, index):
    where = f"ties[{index}]"
    _only(record, ["name", "from", "to"], where)
    tie = {"name": _name(record, "name", where)}
    tie["from"] = _bus(case, _name(record, "from", where), where)
    tie["to"] = _bus(case, _name(record, "to", where), where)
    if tie["from"] == tie["to"]:
        raise CaseError(f"{where}: both ends on bus '{tie['from']}'")
    tie["pairs"] = list(zip(case.bus_nodes(tie["from"]), case.bus_nodes(tie["to"])))
    return tie


def _schedule(case, entries, where):
    if not isinstance(entries, list) or not entries:
        raise CaseError(f"{where}: expected a non-empty list")
    names = {b["name"]: i for i, b in enumerate(case.breakers)}
    groups = []
    last = -1.0
    for index, record in enumerate(entries):
        here = f"{where}[{index}]"
        _only(record, ["at_ms", "open", "close"], here)
        at = _number(record, "at_ms", here, positive=True)
        if at < last:
            raise CaseError(f"{here}: schedule is not in time order")
        last = at
        moves = []
        for action in ("open", "close"):
            for name in record.get(action, []) or []:
                if name not in names:
                    raise CaseError(f"{here}: unknown breaker '{name}'")
                breaker = case.breakers[names[name]]
                if action == "open" and breaker["kind"] == "fault":
                    raise CaseError(f"{here}: a fault cannot be opened")
                moves.append((names[name], action))
        if not moves:
            raise CaseError(f"{here}: no breaker moves")
        step = round(at * 1e-3 / STEP)
        if step == 0:
            raise CaseError(f"{here}: at_ms {at:g} falls in step 0, whose decision is made while the case "
                            f"waits for its initial state, so the breaker logic would never take it; "
                            f"give at least 0.025 ms (step 1)")
        if len({m[0] for m in moves}) != len(moves):
            raise CaseError(f"{here}: a breaker moves twice in one group")
        groups.append({"step": step, "moves": moves})
    if sum(len(g["moves"]) for g in groups) > MAX_EVENTS:
        raise CaseError(f"{where}: more than {MAX_EVENTS} breaker moves, the event table holds {MAX_EVENTS}")
    return groups


def _outputs(case, entries):
    if not isinstance(entries, list) or len(entries) > 32:
        raise CaseError("outputs: expected a list of at most 32 channels")
    out = []
    for index, record in enumerate(entries):
        where = f"outputs[{index}]"
        _only(record, ["node", "current", "full_scale"], where)
        scale = _number(record, "full_scale", where, positive=True, allow_zero=False)
        if ("node" in record) == ("current" in record):
            raise CaseError(f"{where}: give exactly one of 'node' or 'current'")
        if "node" in record:
            out.append(("node", _node_ref(case, record["node"], where), scale))
        else:
            out.append(("current", record["current"], scale))
    return out


def _static_sources(case, entries):
    if not isinstance(entries, list):
        raise CaseError("static_sources: expected a list")
    sources = {}
    for index, record in enumerate(entries):
        where = f"static_sources[{index}]"
        _only(record, ["node", "re", "im"], where)
        node = _node_ref(case, record.get("node"), where)
        if node == GROUND:
            raise CaseError(f"{where}: a source needs a node, not ground")
        value = complex(_number(record, "re", where, default=0.0), _number(record, "im", where, default=0.0))
        # The assembler adds a 32-bit word in units of 2^-24 pu.
        if max(abs(value.real), abs(value.imag)) >= 64.0:
            raise CaseError(f"{where}: {abs(value):g} pu is beyond the +-64 pu kept for a static source")
        sources[node] = sources.get(node, 0j) + value
    return sources


def _dut_full_scale(value):
    where = "dut_full_scale"
    if isinstance(value, list):
        if len(value) != DUT_CHANNELS:
            raise CaseError(f"{where}: {len(value)} values given, the input stage has {DUT_CHANNELS}")
        return [_number({where: v}, where, f"{where}[{k}]", positive=True, allow_zero=False)
                for k, v in enumerate(value)]
    return [_number({where: value}, where, where, positive=True, allow_zero=False)] * DUT_CHANNELS


def parse(text, source="case"):
    try:
        data = yaml.safe_load(text)
    except yaml.YAMLError as exc:
        raise CaseError(f"{source}: not valid YAML ({str(exc).splitlines()[0]})") from None
    if not isinstance(data, dict):
        raise CaseError(f"{source}: expected a mapping at the top level")
    _only(data, ["name", "frequency_hz", "base_mva", "run_ms", "buses", "leakage", "dut_nodes", "dut_full_scale",
                 "machines", "elements", "loads", "ties", "breakers", "schedule", "scenarios", "outputs",
                 "static_sources"], source)
    case = Case()
    case.name = _name(data, "name", source)
    case.frequency = _number(data, "frequency_hz", source, default=60.0)
    if case.frequency not in FREQUENCIES:
        raise CaseError(f"{source}: frequency_hz must be 50 or 60, got {case.frequency:g}")
    case.base_mva = _number(data, "base_mva", source, positive=True, allow_zero=False)
    case.run_steps = round(_number(data, "run_ms", source, positive=True, allow_zero=False) * 1e-3 / STEP)

    buses = data.get("buses")
    if not isinstance(buses, list) or not buses or not all(isinstance(b, str) and b for b in buses):
        raise CaseError(f"{source}: 'buses' must be a list of names")
    if len(set(buses)) != len(buses):
        raise CaseError(f"{source}: a bus is listed twice")
    case.buses = list(buses)
    _number_nodes(case, data.get("dut_nodes") or [])
    if "dut_full_scale" in data:
        case.dut_full_scale = _dut_full_scale(data["dut_full_scale"])

    leakage = data.get("leakage") or {}
    if not isinstance(leakage, dict):
        raise CaseError("leakage: expected a mapping of bus to conductance")
    for bus, value in leakage.items():
        _bus(case, bus, "leakage")
        case.leakage[bus] = _number(leakage, bus, "leakage", positive=True)

    case.machines = [_machine(case, r, i) for i, r in enumerate(data.get("machines") or [])]
    case.elements = [_element(case, r, i) for i, r in enumerate(data.get("elements") or [])]
    case.loads = [_load(case, r, i) for i, r in enumerate(data.get("loads") or [])]
    case.breakers = [_breaker(case, r, i) for i, r in enumerate(data.get("breakers") or [])]
    case.ties = [_tie(case, r, i) for i, r in enumerate(data.get("ties") or [])]
    if len(case.breakers) > MAX_BREAKERS:
        raise CaseError(f"{len(case.breakers)} breakers, the breaker logic holds {MAX_BREAKERS} "
                        f"(give switches that never move as ties)")
    names = [x["name"] for x in case.machines + case.elements + case.loads + case.breakers + case.ties]
    for name in names:
        if names.count(name) > 1:
            raise CaseError(f"{source}: name '{name}' is used twice")
    if len(case.machines) > 24:
        raise CaseError(f"{len(case.machines)} machines, the engines hold 24")

    case.schedule = _schedule(case, data.get("schedule"), "schedule")
    case.scenarios = [case.schedule]
    for index, extra in enumerate(data.get("scenarios") or []):
        case.scenarios.append(_schedule(case, extra, f"scenarios[{index}]"))
    case.outputs = _outputs(case, data.get("outputs") or [])
    case.static_sources = _static_sources(case, data.get("static_sources") or [])
    return case


def load(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as exc:
        raise CaseError(f"cannot read case file: {exc.strerror}: {path}") from None
    return parse(text, str(path))
