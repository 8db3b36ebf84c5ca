import copy
import os
import subprocess
import sys

import numpy as np
import pytest
import yaml

from conftest import case_path
from tools.casecomp.breakers import check_times, enumerate_states, pole_set_capacity
from tools.casecomp.case import CaseError, load, parse
from tools.casecomp.compiler import compile_case, output_gain, register_writes
from tools.casecomp.image import SLOT_BYTES, pack_slot, quantize
from tools.casecomp.program import ENGINE_START, PROGRAM_WORDS, check_program, encode

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def base_case():
    with open(case_path("compiler", "slg_line.yaml")) as handle:
        return yaml.safe_load(handle)


def grid_case(buses):
    """A case of the given number of three-phase buses, every bus leaking to ground."""
    data = base_case()
    names = ["G", "R"] + [f"N{i}" for i in range(buses - 8)] + [f"D{i}" for i in range(1, 7)]
    data["buses"] = names
    data["leakage"] = {name: 1.0 for name in names[1:]}
    data["breakers"].append({"name": "BK", "from": "G", "to": "R", "opening_ms": 33.0, "closing_ms": 80.0})
    return data


# LIBRARY SLOTS

def test_reachable_patterns_above_64_refused():
    with pytest.raises(CaseError, match="more than 64 breaker-level patterns"):
        enumerate_states(load(case_path("compiler", "patterns_65.yaml")))


def test_reachable_patterns_at_64_accepted():
    with open(case_path("compiler", "patterns_65.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["schedule"] = data["schedule"][1:]
    patterns, _, _, _ = enumerate_states(parse(yaml.safe_dump(data)))
    assert len(patterns) == 64


@pytest.mark.parametrize("buses, bad_ms, good_ms", [(40, 1.0, 1.05), (42, 1.1, 1.125)])
def test_opening_and_closing_times_against_two_loads(buses, bad_ms, good_ms):
    for key in ("opening_ms", "closing_ms"):
        data = grid_case(buses)
        data["breakers"][-1][key] = bad_ms
        with pytest.raises(CaseError, match="shorter than two matrix loads"):
            check_times(parse(yaml.safe_dump(data)))
        data["breakers"][-1][key] = good_ms
        check_times(parse(yaml.safe_dump(data)))


def unpack(words, count, start):
    entries = []
    for group in range(-(-count // 4)):
        value = 0
        for w in range(9):
            value |= int(words[start + 9 * group + w]) << (16 * w)
        for e in range(4):
            raw = value >> (36 * e) & ((1 << 36) - 1)
            re, im = raw >> 18, raw & 0x3FFFF
            entries.append((re - (1 << 18) if re >> 17 else re, im - (1 << 18) if im >> 17 else im))
    return entries[:count]


def test_126_node_slot_fits_pitch_with_its_pole_sets():
    nodes, lanes = 126, 13
    sets = pole_set_capacity(nodes)
    assert sets == 9 and pole_set_capacity(120) == 10
    rng = np.random.default_rng(1)
    matrix = [rng.integers(-(1 << 17), 1 << 17, nodes * nodes) for _ in range(2)]
    pole_sets = [([6 * m + k for k in range(6)], [(k, 127) for k in range(6)],
                  [rng.integers(-(1 << 17), 1 << 17, 6 * nodes + 672) for _ in range(2)]) for m in range(sets)]
    image = pack_slot(nodes, lanes, matrix, pole_sets)
    assert len(image) == SLOT_BYTES
    words = np.frombuffer(image, dtype="<u2")
    assert list(words[:4]) == [0x4D52, nodes, lanes, sets]
    assert unpack(words, nodes * nodes, 64) == list(zip(matrix[0], matrix[1]))
    start = 64 + 9 * -(-nodes * nodes // 4) + (sets - 1) * 9 * -(-(6 * nodes + 672) // 4)
    last = pole_sets[-1][2]
    assert unpack(words, 6 * nodes + 672, start) == list(zip(last[0], last[1]))
    assert words[65472 + 3 * (sets - 1)] == (6 * (sets - 1) + 1) << 8 | 6 * (sets - 1)
    with pytest.raises(CaseError):
        pack_slot(nodes, lanes, matrix, pole_sets + pole_sets[:1])


def test_three_breakers_get_a_pole_set_per_event():
    case = load(case_path("compiler", "three_breakers.yaml"))
    patterns, pole_sets, transitions, events = enumerate_states(case)
    all_open = patterns.index((False, False, False))
    a, b, c = 0, 3, 6
    assert sorted(pole_sets[all_open]) == [(a, a + 1, a + 2, c, c + 1, c + 2), (b, b + 1, b + 2, c, c + 1, c + 2)]
    chosen = {}
    for source, breaker, target, m, arcing in transitions:
        if target == all_open:
            chosen[(patterns[source], breaker, arcing)] = set(pole_sets[target][m])
    # first scenario: A open long before, B and C trip together
    assert chosen[((False, False, True), 2, (1,))] == {3, 4, 5, 6, 7, 8}
    assert chosen[((False, True, False), 1, (2,))] == {3, 4, 5, 6, 7, 8}
    # second scenario: B open long before, A and C trip together
    assert chosen[((False, False, True), 2, (0,))] == {0, 1, 2, 6, 7, 8}
    assert chosen[((True, False, False), 0, (2,))] == {0, 1, 2, 6, 7, 8}
    last = events[-1]
    assert last["slot"] == all_open and set(pole_sets[all_open][last["set"]]) == {3, 4, 5, 6, 7, 8}


# INPUT ERRORS

BAD_INPUTS = [
    (lambda d: d.pop("buses"), "buses"),
    (lambda d: d["machines"][0].update(bus="NOWHERE"), "unknown bus 'NOWHERE'"),
    (lambda d: d["machines"][0].update(kind="dc"), "kind must be"),
    (lambda d: d["machines"][0].update(xd1="big"), "must be a number"),
    (lambda d: d["elements"][0].update(colour="red"), "unsupported key 'colour'"),
    (lambda d: d["dut_nodes"].pop(), "the input stage has 16"),
    (lambda d: d["breakers"][0].update(phases="ad"), "phases must be"),
    (lambda d: d["schedule"][0].update(close=["NONE"]), "unknown breaker 'NONE'"),
    (lambda d: d["outputs"].append({"current": "NOPE", "full_scale": 1.0}), "not a published current"),
    (lambda d: d["leakage"].pop("D6"), "singular"),
    (lambda d: d["elements"][0].update(r1=5.0), "R/X too large"),
    (lambda d: d.update(pole_ends="shared_only"), "pole_ends must be one of"),
    (lambda d: d["outputs"].append({"node": "R.a", "full_scale": 0.1}), "beyond the 18-bit GAIN"),
]


@pytest.mark.parametrize("mutate, message", BAD_INPUTS)
def test_bad_input_gives_clear_error(mutate, message):
    data = base_case()
    mutate(data)
    with pytest.raises(CaseError, match=message):
        compile_case(parse(yaml.safe_dump(data)), run_steps=2)


def test_unparsable_file_is_refused_and_output_left_alone(tmp_path):
    bad = tmp_path / "bad.yaml"
    bad.write_text("name: [unclosed\n")
    out = tmp_path / "out"
    out.mkdir()
    (out / "keep.txt").write_text("old\n")
    result = subprocess.run([sys.executable, "-m", "tools.casecomp", str(bad), str(out)],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stderr.startswith("casecomp: error:") and "not valid YAML" in result.stderr
    assert sorted(p.name for p in out.iterdir()) == ["keep.txt"]


# ENGINE PROGRAM

def test_start_point_is_steady():
    case = load(case_path("compiler", "slg_line.yaml"))
    out = compile_case(case, run_steps=150)
    # the first solve sees the zero partial injections left by reset
    assert np.max(np.abs(out.history[0])) == 0
    drift = np.max(np.abs(out.history[1:] - out.history[1]))
    assert drift < 1e-9 and abs(out.history[1][case.node_index["R.a"]]) > 0.99


def test_program_timing_rules_and_a_broken_copy():
    out = compile_case(load(case_path("compiler", "slg_line.yaml")), run_steps=2)
    program = out.program
    assert check_program(program) == []
    broken = copy.copy(program)
    words = list(program.words)
    store = next(i for i, w in enumerate(words) if w >> 60 == 5)
    reader = next(i for i in range(store + 1, len(words)) if (words[i] >> 60) in (3, 4)
                  and (words[i] >> 38 & 0x1FF) == (words[store] >> 26 & 0x1FF))
    words.insert(reader - 1, words.pop(store))
    broken.words = words
    assert any("cycles after its write" in p for p in check_program(broken))
    endless = copy.copy(program)
    endless.words = [encode("NOP")] * 512
    assert check_program(endless) == ["no END instruction"]


def test_compiled_folder(tmp_path):
    out = tmp_path / "slg"
    result = subprocess.run([sys.executable, "-m", "tools.casecomp", case_path("compiler", "three_breakers.yaml"),
                             str(out), "--steps", "20"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = {p.name: p.read_text().splitlines() for p in out.iterdir() if p.suffix in (".txt", ".hex")}
    assert len(lines["program.hex"]) == 512 and all(len(x) == 16 for x in lines["program.hex"])
    for e in range(4):
        assert len(lines[f"param{e}.hex"]) == 512 and len(lines[f"data{e}.hex"]) == 256
        assert len(lines[f"portmap{e}.txt"]) == 128
    assert len(lines["node_shift.txt"]) == 128 and len(lines["outputs.txt"]) == 32
    scalars = dict(line.split() for line in lines["case.txt"])
    nodes = int(scalars["nodes"])
    library = (out / "library.bin").read_bytes()
    assert len(library) == 64 * SLOT_BYTES
    words = np.frombuffer(library[:SLOT_BYTES], dtype="<u2")
    ideal = np.loadtxt(out / "double" / "matrix_0.txt")
    re, im = quantize(ideal[:, 0] + 1j * ideal[:, 1])
    assert unpack(words, nodes * nodes, 64) == list(zip(re, im))
    for line in lines["registers.txt"]:
        address, value, _ = line.split()
        assert len(address) == 4 and len(value) == 8


def test_shunt_capacitor_holds_its_phasor_point():
    from tools.casecomp.initial import steady_state
    from tools.casecomp.network import build_items

    case = load(case_path("compiler", "capacitor.yaml"))
    phasor = steady_state(case, build_items(case))
    out = compile_case(case, run_steps=150)
    node = case.node_index["R.a"]
    assert abs(phasor[node]) > 1.1  # the bank lifts the open line end
    assert np.max(np.abs(out.history[1:] - phasor)) < 1e-9


# INTERRUPTED POLES

def test_series_line_clears_on_its_own_engines_pole_word():
    # Breaker A alone opens, which leaves line LX on a dead end behind it.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["schedule"] = [{"at_ms": 1.0, "open": ["A"]}]
    data.pop("scenarios")
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=1800)
    program = out.program
    assert program.series == {"LX": [0, 1, 2]}
    slot = next(s for s in program.slots if any(i is not None and i.name == "LX" for i in s.items))
    engine = next(e for e, i in enumerate(slot.items) if i is not None and i.name == "LX")
    assert any(i is not None and i.name == "LY" for i in slot.items)
    history = {v.name: v.address for v in slot.vars}
    clears = [(w >> 38 & 0x1FF, w >> 26 & 0x1FF) for w in program.words if w >> 60 == 8]
    poles = [[int(program.params[e, b].real) for e in range(4)] for b, _ in clears]
    expected = [[k if e == engine else 32 for e in range(4)] for k in range(3)]
    assert sorted(zip(map(tuple, poles), (d for _, d in clears))) == \
        [(tuple(expected[k]), history[f"j{k}"]) for k in range(3)]
    clears = [(None, address) for _, address in clears]

    # Each cleared word is read back after the clear for both of its injections.
    for pole, address in clears:
        at = next(i for i, w in enumerate(program.words) if w >> 60 == 8 and (w >> 26 & 0x1FF) == address)
        reads = [w for w in program.words[at + 10:] if w >> 60 == 3 and (w >> 38 & 0x1FF) == address]
        assert sorted(w >> 36 & 1 for w in reads) == [0, 1]
    assert check_program(program) == []

    # Every pole interrupts, and the open line holds no ringing history.
    assert len(out.run.interruptions) >= 3
    assert out.run.peak["voltage"] < 2.0


def test_series_pole_beyond_the_flag_vector_is_refused():
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    spare = [{"name": f"S{k}", "kind": "fault", "bus": "Z", "phases": "a", "closing_ms": 1.25} for k in range(10)]
    data["breakers"] = spare + data["breakers"]
    data["schedule"] = [{"at_ms": 1.0, "open": ["A"]}]
    data.pop("scenarios")
    with pytest.raises(CaseError, match="pole_zero has 32 bits"):
        compile_case(parse(yaml.safe_dump(data)), run_steps=2)


def shared_end_case():
    """Breaker A from bus S, where two lines from G meet, to the dead-end line LX."""
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["buses"].insert(1, "S")
    data["leakage"]["S"] = 0.001
    data["elements"] += [{"name": "LS1", "kind": "line", "from": "G", "to": "S", "r1": 0.01, "x1": 0.1,
                          "r0": 0.01, "x0": 0.1},
                         {"name": "LS2", "kind": "line", "from": "G", "to": "S", "r1": 0.02, "x1": 0.2,
                          "r0": 0.02, "x0": 0.2}]
    data["breakers"][0]["from"] = "S"
    data["schedule"] = [{"at_ms": 1.0, "open": ["A"]}]
    data.pop("scenarios")
    return data


def test_pole_end_rule_is_chosen_by_the_case():
    data = shared_end_case()
    shared = compile_case(parse(yaml.safe_dump(data)), run_steps=2).program
    assert sorted(end["pole"] for end in shared.ends) == [0, 1, 2]
    assert any(g.label.startswith("interrupted") for g in shared.groups)

    data["pole_ends"] = "per_element"
    single = compile_case(parse(yaml.safe_dump(data)), run_steps=2).program
    assert single.ends == []
    assert not any(g.label.startswith(("interrupted", "copy clear")) for g in single.groups)
    assert single.series == shared.series == {"LX": [0, 1, 2]}
    assert single.end_index < shared.end_index


def test_reference_case_fits_the_program():
    out = compile_case(load(case_path("reference", "case.yaml")), run_steps=2)
    assert out.program.end_index <= PROGRAM_WORDS - 1
    assert check_program(out.program) == []


# REGISTER LIST

def test_register_list_starts_the_engines_and_output_stages():
    out = compile_case(load(case_path("compiler", "three_breakers.yaml")), run_steps=2)
    writes = register_writes(out, out.channels)
    addresses = [a for a, _, _ in writes]
    assert all(0 <= a <= 0xFFFF and 0 <= v <= 0xFFFFFFFF for a, v, _ in writes)

    # Engine control as the contract decodes it, and as the engine array does
    # (offsets 0x000 to 0x3FF common to the blocks, decoded by their low two bits).
    program_writes = [i for i, a in enumerate(addresses) if 0x4C00 <= a <= 0x4FFF]
    assert len(program_writes) == 2 * PROGRAM_WORDS
    for e in range(4):
        block = (0x4 + e) << 12
        control = [i for i, a in enumerate(addresses) if a == block]
        start = [i for i, a in enumerate(addresses) if a == block + 1]
        assert control and writes[control[-1]][1] & 1 == 1
        assert start and writes[start[-1]][1] == ENGINE_START
        state = [i for i, a in enumerate(addresses) if (a >> 12) == 0x4 + e and (a & 0xFFF) >= 0x400]
        assert control[-1] > max(state + program_writes)
    latest = {}
    for a, v, _ in writes:
        if 0x4 <= a >> 12 <= 0x7 and (a & 0xFFF) < 0x400:
            latest[a & 3] = v
    assert latest[0] & 1 == 1 and latest[1] == ENGINE_START

    # Output stages in their own layout, enabled after their channels
    for stage in range(2):
        block = (0x8 + stage) << 12
        mine = [(a & 0xFFF, v) for a, v, _ in writes if a >> 12 == 0x8 + stage]
        assert mine[-1] == (0x000, 1)
        table = dict(mine)
        assert set(table) == {0x000} | {0x010 + k for k in range(16)} | {0x020 + k for k in range(16)}
        for k in range(16):
            source, index, scale = out.channels[16 * stage + k]
            assert table[0x010 + k] == (0x100 if source == "current" else 0) | index
            assert table[0x020 + k] == output_gain(source, scale)
    assert output_gain("node", 2.0) == 16384 and output_gain("current", 40.0) == 6553
