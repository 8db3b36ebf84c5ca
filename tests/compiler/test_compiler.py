import copy
import itertools
import os
import subprocess
import sys

import numpy as np
import pytest
import yaml

from conftest import case_path
from tools.casecomp.breakers import check_times, enumerate_states, pole_set_capacity
from tools.casecomp.case import CaseError, load, parse
from tools.casecomp.compiler import compile_case, files_of, output_gain, register_writes
from tools.casecomp.image import SLOT_BYTES, pack_slot, quantize, subset_blocks
from tools.casecomp.program import ENGINE_START, PROGRAM_WORDS, check_program, encode
from tools.casecomp.simulate import REAL_TAIL_STEPS, TAIL_STEPS, Run, phase, real_window, tail_current, tail_window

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


# A load is (N^2 + 6N + 1344) x 36 bits at 1.12 Gb/s: 0.5292 ms at 120 nodes and
# 0.5778 ms at 126, so two loads are 1.0584 ms (42.3 steps) and 1.1556 ms (46.2 steps).
@pytest.mark.parametrize("buses, bad_ms, good_ms", [(40, 1.05, 1.075), (42, 1.15, 1.175)])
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
    # The slot has 65,536 words less 64 of header and 64 of pole numbers. A
    # matrix takes 9 ceil(N^2 / 4) words and a pole set 9 ceil((6N + 1344) / 4):
    # at 126 nodes 35,721 and 4,725, so (65,408 - 35,721) // 4,725 = 6 sets,
    # and at 120 nodes 32,400 and 4,644, so 33,008 // 4,644 = 7.
    nodes, lanes = 126, 13
    sets = pole_set_capacity(nodes)
    assert sets == 6 and pole_set_capacity(120) == 7
    rng = np.random.default_rng(1)
    matrix = [rng.integers(-(1 << 17), 1 << 17, nodes * nodes) for _ in range(2)]
    pole_sets = [([6 * m + k for k in range(6)], [(k, 127) for k in range(6)],
                  [rng.integers(-(1 << 17), 1 << 17, 6 * nodes + 1344) for _ in range(2)]) for m in range(sets)]
    image = pack_slot(nodes, lanes, matrix, pole_sets)
    assert len(image) == SLOT_BYTES
    words = np.frombuffer(image, dtype="<u2")
    assert list(words[:4]) == [0x4D52, nodes, lanes, sets]
    assert unpack(words, nodes * nodes, 64) == list(zip(matrix[0], matrix[1]))
    start = 64 + 9 * -(-nodes * nodes // 4) + (sets - 1) * 9 * -(-(6 * nodes + 1344) // 4)
    last = pole_sets[-1][2]
    assert unpack(words, 6 * nodes + 1344, start) == list(zip(last[0], last[1]))
    assert words[65472 + 3 * (sets - 1)] == (6 * (sets - 1) + 1) << 8 | 6 * (sets - 1)
    with pytest.raises(CaseError):
        pack_slot(nodes, lanes, matrix, pole_sets + pole_sets[:1])


def separate_pole_sets(buses, sets):
    """A case whose all-open slot holds one pole set per pair of breakers.

    Scenario k trips the three other breakers one at a time and then the k-th
    pair together, so the pair's six poles are held in the all-open slot. No
    two pairs fit one set. The trips are 60 ms apart, so each breaker's
    arcing time and tails have ended before the next parts."""
    data = grid_case(buses)
    data["breakers"] = [{"name": f"P{k}", "from": f"N{k}", "to": f"N{k + 1}", "opening_ms": 33.0,
                         "closing_ms": 80.0} for k in range(5)]
    schedules = []
    for pair in list(itertools.combinations(range(5), 2))[:sets]:
        others = [k for k in range(5) if k not in pair]
        schedule = [{"at_ms": 1.0 + 60 * i, "open": [f"P{k}"]} for i, k in enumerate(others)]
        schedule.append({"at_ms": 181.0, "open": [f"P{k}" for k in pair]})
        schedules.append(schedule)
    data["schedule"], data["scenarios"] = schedules[0], schedules[1:]
    return parse(yaml.safe_dump(data))


@pytest.mark.parametrize("buses, capacity", [(40, 7), (42, 6)])
def test_pole_sets_beyond_the_slot_capacity_refused(buses, capacity):
    patterns, pole_sets, _, _ = enumerate_states(separate_pole_sets(buses, capacity))
    assert max(len(sets) for sets in pole_sets) == capacity
    with pytest.raises(CaseError, match=f"needs {capacity + 1} pole sets, a 128 KiB slot holds {capacity}"):
        enumerate_states(separate_pole_sets(buses, capacity + 1))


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


# PENDING COMMANDS

def reference_with(schedule, **breakers):
    with open(case_path("reference", "case.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["schedule"] = schedule
    for b in data["breakers"]:
        b.update(breakers.get(b["name"], {}))
    return parse(yaml.safe_dump(data))


def serving(events, breaker):
    return next(e for e in events if e["breaker"] == breaker)


def test_separate_trips_flip_in_a_set_with_both_breakers():
    # BK1 trips at 45 ms (parts at 78 ms) and BK2 at 51.5 ms (parts at 86.5 ms).
    # At BK2's command both instants are more than a load ahead, so the standby
    # BK1-open is replaced by both-open, which flips in when BK1 parts. Its set
    # then holds BK1's three arcing poles and BK2's three, closed but open in
    # the state.
    case = load(case_path("separate_trips", "case.yaml"))
    patterns, pole_sets, _, events = enumerate_states(case)
    both = patterns.index((False, False, True))
    first = serving(events, 0)
    assert first["move"] == 3120 and first["slot"] == both
    assert sorted(pole_sets[both][first["set"]]) == [0, 1, 2, 3, 4, 5]
    second = serving(events, 1)
    assert second["slot"] == both and second["set"] == first["set"]


def test_standby_kept_when_a_command_comes_within_a_load_of_an_instant():
    # BK2 parts at step 3200. BK1's command at step 3190 is 10 steps before
    # that, less than LOAD_STEPS (22), so BK2-open is kept and flips in first.
    # Both-open loads after it and flips in when BK1 parts at step 3270, while
    # BK2's poles may still arc or tail, so they keep their positions.
    case = reference_with([{"at_ms": 40.0, "close": ["FLT"]}, {"at_ms": 45.0, "open": ["BK2"]},
                           {"at_ms": 79.75, "open": ["BK1"]}], BK1={"opening_ms": 2.0})
    patterns, pole_sets, _, events = enumerate_states(case)
    bk2, bk1 = serving(events, 1), serving(events, 0)
    assert patterns[bk2["slot"]] == (True, False, True) and bk2["move"] == 3200
    assert patterns[bk1["slot"]] == (False, False, True) and bk1["move"] == 3270
    before = pole_sets[bk2["slot"]][bk2["set"]]
    after = pole_sets[bk1["slot"]][bk1["set"]]
    assert sorted(before) == [3, 4, 5] and sorted(after) == [0, 1, 2, 3, 4, 5]
    assert all(after.index(pole) == before.index(pole) for pole in (3, 4, 5))


def test_run_refuses_a_set_that_cuts_a_tail():
    # B parts at step 1360. A's command at step 1358 is within a load (4 steps
    # at 30 nodes) of it, so B-open flips in first, and A parts at step 1438
    # while B's poles arc or tail. The compiled both-open set keeps B's
    # positions, and a copy with A and B swapped cuts B's tails.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["schedule"] = [{"at_ms": 1.0, "open": ["B"]}, {"at_ms": 33.95, "open": ["A"]}]
    data.pop("scenarios")
    data["breakers"][0]["opening_ms"] = 2.0
    case = parse(yaml.safe_dump(data))
    out = compile_case(case, run_steps=1800)
    b_open = out.patterns.index((True, False, True))
    both = out.patterns.index((False, False, True))
    assert [f[0] for f in out.run.flips] == [1360, 1438] and len(out.run.interruptions) == 6
    assert out.pole_sets[b_open] == [(3, 4, 5)] and out.pole_sets[both] == [(3, 4, 5, 0, 1, 2)]
    out.states.pole_sets[both] = [(0, 1, 2, 3, 4, 5)]
    with pytest.raises(CaseError, match="cuts the tail of pole [345]"):
        Run(case, out.program, out.matrices, out.states).run(1800)


def test_a_set_that_would_hold_nine_poles_is_refused():
    # BK1's standby is replaced by both-open as above, and a third breaker's
    # trip joins them, so three breakers are held at BK1's parting.
    with open(case_path("reference", "case.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["breakers"].insert(2, {"name": "BK3", "from": "S3", "to": "L3", "opening_ms": 33.0, "closing_ms": 80.0})
    data["schedule"] = [{"at_ms": 45.0, "open": ["BK1"]}, {"at_ms": 47.0, "open": ["BK2"]},
                        {"at_ms": 49.0, "open": ["BK3"]}]
    with pytest.raises(CaseError, match="BK1, BK2, BK3 .* 9 poles"):
        enumerate_states(parse(yaml.safe_dump(data)))


def test_run_refuses_a_pole_that_arcs_past_its_arcing_time():
    # A parts at step 1360. With 'arcing_ms' at two steps the walk takes its
    # zeros by step 1361, and the run finds none that early.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["schedule"] = [{"at_ms": 1.0, "open": ["A"]}]
    data.pop("scenarios")
    data["breakers"][0]["arcing_ms"] = 0.05
    with pytest.raises(CaseError, match=r"pole \d of A has no current zero within 0.05 ms"):
        compile_case(parse(yaml.safe_dump(data)), run_steps=1400)


def test_run_refuses_flips_other_than_the_walks():
    # The fault makes at step 250 and its state, three steps of load away at
    # 24 nodes, flips in at step 253.
    data = base_case()
    case = parse(yaml.safe_dump(data))
    out = compile_case(case, run_steps=300)
    assert out.states.flips == [(253, 1)] and out.run.flips == [(253, 1)]
    out.states.flips = [(254, 1)]
    with pytest.raises(CaseError, match="flips to slot 1 at 6.325 ms where the walk .* flips to slot 1 at 6.35 ms"):
        Run(case, out.program, out.matrices, out.states).run(300)


# EVENT AT STEP 0

@pytest.mark.parametrize("at_ms", [0.0, 0.01, 0.0125])
def test_event_in_step_0_is_refused(at_ms):
    # Step 0's decision falls in the last step of the wait for the initial
    # state, which takes no command, so the image would never take the event.
    data = base_case()
    data["schedule"] = [{"at_ms": at_ms, "close": ["FLT"]}]
    with pytest.raises(CaseError, match=r"schedule\[0\]: at_ms .* falls in step 0\b.* at least 0\.025 ms"):
        compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    data["scenarios"] = [[{"at_ms": at_ms, "close": ["FLT"]}]]
    data["schedule"] = [{"at_ms": 1.0, "close": ["FLT"]}]
    with pytest.raises(CaseError, match=r"scenarios\[0\]\[0\]: at_ms .* falls in step 0\b"):
        compile_case(parse(yaml.safe_dump(data)), run_steps=2)


def test_event_in_step_1_is_kept():
    data = base_case()
    data["schedule"] = [{"at_ms": 0.025, "close": ["FLT"]}]
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    assert [(e["step"], e["move"]) for e in out.events] == [(1, 51)]
    assert "event 0 1 0 close" in files_of(out)["events.txt"]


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
    (lambda d: d.update(pole_ends="shared"), "unsupported key 'pole_ends'"),
    (lambda d: d["outputs"].append({"node": "R.a", "full_scale": 0.1}), "beyond the 18-bit GAIN"),
    (lambda d: d.update(dut_full_scale=32.0), "32.0 pu needs gain 131072, beyond the 18-bit GAIN"),
    (lambda d: d.update(dut_full_scale=[1.0] * 15), "15 values given, the input stage has 16"),
    (lambda d: d.update(dut_full_scale=[1.0] * 15 + [0.0]), r"dut_full_scale\[15\].*must be positive"),
    (lambda d: d.update(frequency_hz=55), "frequency_hz must be 50 or 60, got 55"),
    (lambda d: d.update(static_sources=[{"node": "ground", "re": 0.1}]), "a source needs a node, not ground"),
    (lambda d: d.update(static_sources=[{"node": "R.a", "re": 64.0}]), "beyond the \\+-64 pu"),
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


# STATIC SOURCES

def test_static_sources_reach_the_list_the_files_and_the_run(tmp_path):
    data = base_case()
    data["static_sources"] = [{"node": "R.a", "re": 0.002, "im": -0.001}, {"node": "R.a", "re": 0.001}]
    out = tmp_path / "static"
    case_file = tmp_path / "static.yaml"
    case_file.write_text(yaml.safe_dump(data))
    result = subprocess.run([sys.executable, "-m", "tools.casecomp", str(case_file), str(out), "--steps", "4"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    case = parse(yaml.safe_dump(data))
    node = case.node_index["R.a"]
    re, im = round(0.003 * 2 ** 24), round(-0.001 * 2 ** 24)
    words = (out / "static_source.hex").read_text().split()
    assert words[node] == f"{re & 0xFFFFFFFF:08x}{im & 0xFFFFFFFF:08x}"
    assert all(word == "0" * 16 for j, word in enumerate(words) if j != node)
    listed = {line.split()[2]: int(line.split()[1], 16) for line in (out / "registers.txt").read_text().splitlines()}
    assert listed[f"STATIC_RE[{node}]"] == re & 0xFFFFFFFF and listed[f"STATIC_IM[{node}]"] == im & 0xFFFFFFFF
    assert listed[f"STATIC_RE[{node + 1}]"] == 0

    # The source moves the first solve, which otherwise sees zero injections.
    quiet = compile_case(parse(yaml.safe_dump(base_case())), run_steps=2)
    driven = compile_case(case, run_steps=2)
    assert np.max(np.abs(quiet.history[0])) == 0
    assert np.max(np.abs(driven.history[0])) > 0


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

    # Port-matrix tables: Wh then Wl of each W, W the 35-bit round of the stored
    # double file, and Sp takes the largest part of any table to the top bit of 35.
    # The stored W inverts the port impedance seen through the library's rounded
    # columns, and the double run's file keeps the exact inverse of C^T Z C.
    port_shift = int(scalars["port_shift"])
    solve_shift = int(scalars["solve_shift"])
    shifts = np.array([int(x) for x in lines["node_shift.txt"][:nodes]])
    registers = {int(f[0], 16): int(f[1], 16) for f in (line.split() for line in lines["registers.txt"])}
    assert registers[0x1003] == port_shift and 0 <= port_shift <= 63
    pole_nodes = {int(f[1]): (int(f[4]), int(f[5])) for f in (line.split() for line in lines["breakers.txt"])
                  if f[0] == "pole"}
    sets = [line.split() for line in lines["slots.txt"] if line.startswith("poleset ")]
    assert sets
    largest = 0
    for _, s, m, *members in sets:
        s, m = int(s), int(m)
        slot = np.frombuffer(library[s * SLOT_BYTES:(s + 1) * SLOT_BYTES], dtype="<u2")
        start = 64 + 9 * (-(-nodes * nodes // 4) + m * -(-(6 * nodes + 1344) // 4))
        entries = unpack(slot, 6 * nodes + 1344, start)
        table = entries[6 * nodes:]
        assert all(0 <= low[0] < 1 << 17 and 0 <= low[1] < 1 << 17 for low in table[1::2])
        w = [(h[0] * (1 << 17) + l[0], h[1] * (1 << 17) + l[1]) for h, l in zip(table[0::2], table[1::2])]
        stored = np.loadtxt(out / "double" / f"portstored_{s}_{m}.txt")
        assert stored.shape == (672, 2)
        re, im = quantize(stored[:, 0] + 1j * stored[:, 1], bits=35)
        assert w == list(zip(re, im))
        largest = max(largest, int(np.max(np.abs(re))), int(np.max(np.abs(im))))

        members = [int(p) for p in members if int(p) >= 0]
        incidence = np.zeros((nodes, len(members)))
        for k, pole in enumerate(members):
            p, q = pole_nodes[pole]
            incidence[p, k] = 1.0
            if q >= 0:
                incidence[q, k] = -1.0
        columns = np.array([complex(*x) for x in entries[:6 * nodes]]).reshape(6, nodes)[:len(members)]
        rounded = -(incidence.T @ columns.T) / 2.0 ** (solve_shift - 10)
        scaled = np.loadtxt(out / "double" / f"matrix_{s}.txt")
        z = (scaled[:, 0] + 1j * scaled[:, 1]).reshape(nodes, nodes).T / 2.0 ** (shifts[None, :] - 10 + solve_shift)
        exact_port = incidence.T @ z @ incidence
        exact = np.loadtxt(out / "double" / f"portmat_{s}_{m}.txt")
        assert exact.shape == (672, 2)
        for mask, positions, offset in subset_blocks()[0]:
            size = len(positions) ** 2
            if max(positions) >= len(members):
                assert not np.any(stored[offset:offset + size]) and not np.any(exact[offset:offset + size])
                continue
            block = np.ix_(positions, positions)
            for values, port in ((stored, rounded), (exact, exact_port)):
                expected = np.linalg.inv(port[block]).ravel() * 2.0 ** (10 + port_shift)
                found = values[offset:offset + size, 0] + 1j * values[offset:offset + size, 1]
                assert np.max(np.abs(found - expected)) <= 1e-9 * np.max(np.abs(expected))
    assert 1 << 33 <= largest < 1 << 34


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

def test_live_far_end_is_not_cleared():
    # Breaker A alone opens, and Y stays tied to G through B, so LX keeps its
    # history and both ends of each pole of A keep a tail.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["schedule"] = [{"at_ms": 1.0, "open": ["A"]}]
    data.pop("scenarios")
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    assert out.program.series == {}
    assert [out.program.tails[pole] for pole in range(3)] == [(True, True)] * 3
    assert not [w for w in out.program.words if w >> 60 == 8]

    # With B open in every state where A is, Y meets LY alone, which is live
    # through LY to Z and C, so LX is still not cleared.
    data["schedule"] = [{"at_ms": 1.0, "open": ["A", "B"]}]
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    assert out.program.series == {}

    # A load alone at the far end takes the envelope step without ringing.
    data["elements"] = [e for e in data["elements"] if e["name"] != "LY"]
    data["breakers"] = data["breakers"][:1]
    data["loads"] = [{"name": "LOADY", "bus": "Y", "p": 0.5, "q": 0.0}, data["loads"][0]]
    data["leakage"]["Z"] = 1.0
    data["schedule"] = [{"at_ms": 1.0, "open": ["A"]}]
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    assert out.program.series == {"LX": [0, 1, 2]}
    assert [out.program.tails[pole] for pole in range(3)] == [(True, False)] * 3


def test_series_line_clears_on_its_own_engines_pole_word():
    # Breaker A opens on a bolted fault at Y, which leaves line LX with a
    # grounded far end behind it.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["breakers"] = [data["breakers"][0], {"name": "F", "kind": "fault", "bus": "Y", "phases": "abc",
                                              "closing_ms": 1.25}]
    data["schedule"] = [{"at_ms": 0.5, "close": ["F"]}, {"at_ms": 1.0, "open": ["A"]}]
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
    spare = [{"name": f"S{k}", "kind": "fault", "bus": "Z", "phases": "a", "closing_ms": 1.25} for k in range(9)]
    fault = {"name": "F", "kind": "fault", "bus": "Y", "phases": "abc", "closing_ms": 1.25}
    data["breakers"] = spare + [fault, data["breakers"][0]]
    data["schedule"] = [{"at_ms": 0.5, "close": ["F"]}, {"at_ms": 1.0, "open": ["A"]}]
    data.pop("scenarios")
    with pytest.raises(CaseError, match="pole_zero has 32 bits"):
        compile_case(parse(yaml.safe_dump(data)), run_steps=2)


def test_reference_tails_on_the_source_side():
    case = load(case_path("reference", "case.yaml"))
    out = compile_case(case, run_steps=2)
    source = set(case.bus_nodes("S1") + case.bus_nodes("S2"))
    line = set(case.bus_nodes("A1") + case.bus_nodes("B1"))
    pairs = {3 * b + phase: pair for b, breaker in enumerate(case.breakers)
             for phase, pair in zip(breaker["phases"], breaker["pairs"])}
    for pole in range(6):
        p, q = pairs[pole]
        assert {p, q} & source and {p, q} & line
        assert out.program.tails[pole] == (p in source, q in source)
    poles = {a - 0x1200: v for a, v, _ in register_writes(out, out.channels) if 0x1200 <= a < 0x1230}
    for pole in range(6):
        at_p, at_q = out.program.tails[pole]
        assert poles[pole] >> 14 == int(at_p) | int(at_q) << 1
    lines = [line.split() for line in files_of(out)["breakers.txt"] if line.startswith("pole ")]
    assert [tuple(int(x) for x in f[6:]) for f in lines[:6]] == [tuple(map(int, out.program.tails[k])) for k in range(6)]


def test_tails_hold_the_source_side_after_a_zero():
    # Breaker A from bus S, where two lines from G meet, to line LX, faulted at its far end Y.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    data["buses"].insert(1, "S")
    data["leakage"]["S"] = 0.001
    data["elements"] += [{"name": "LS1", "kind": "line", "from": "G", "to": "S", "r1": 0.01, "x1": 0.1,
                          "r0": 0.01, "x0": 0.1},
                         {"name": "LS2", "kind": "line", "from": "G", "to": "S", "r1": 0.02, "x1": 0.2,
                          "r0": 0.02, "x0": 0.2}]
    data["breakers"] = [dict(data["breakers"][0], **{"from": "S"}),
                        {"name": "F", "kind": "fault", "bus": "Y", "phases": "abc", "closing_ms": 1.25}]
    data["schedule"] = [{"at_ms": 0.5, "close": ["F"]}, {"at_ms": 2.0, "open": ["A"]}]
    data.pop("scenarios")
    case = parse(yaml.safe_dump(data))
    out = compile_case(case, run_steps=1920)
    assert out.program.series == {"LX": [0, 1, 2]}
    assert [out.program.tails[k] for k in range(3)] == [(True, False)] * 3
    assert len(out.run.interruptions) == 3 and out.run.tails_cut == 0
    assert out.run.tail_steps == 3 * (TAIL_STEPS - 1)
    # Each tail starts from I and Q of its pole's zero step, the real part being i_k of the sign test
    assert [start[:3] for start in out.run.tail_starts] == [(pole, n, now) for n, pole, _, now in out.run.interruptions]
    assert all(abs(real) > 1e-3 and abs(quadrature) > 1.0 for _, _, real, quadrature in out.run.tail_starts)
    # S still answers the recovery voltage step of each zero, at about 2.3 pu.
    assert out.run.peak["voltage"] < 3.0

    # Without the tails it rings to about 150 pu.
    bare = Run(case, out.program, out.matrices, out.states)
    bare.tails = {pole: (False, False) for pole in out.program.tails}
    bare.run(1800)
    assert len(bare.interruptions) == 3
    assert bare.peak["voltage"] > 50.0


def test_tail_real_current_ends_with_its_window():
    # Re(T e^(j theta)) = I H_d and Im(T e^(j theta)) = Q G_d, so the real part ends at d = 2
    for age, step in ((1, 3148), (2, 3149), (8, 3155), (16, 3163), (100, 3249), (255, 3402)):
        amount = tail_current(0.25, 30.0, age, step) * np.exp(1j * phase(step))
        assert amount.real == pytest.approx(0.25 * real_window(age), abs=1e-12)
        assert amount.imag == pytest.approx(30.0 * tail_window(age), abs=1e-12)
        assert (amount.real > 1e-9) == (age < REAL_TAIL_STEPS)


def test_tail_windows_are_the_integer_smoothsteps():
    # G_d = 2^24 - 768 d^2 + 2 d^3, flat at d = 0 and reaching 0 at d = 256
    for age, window in ((0, 16777216), (1, 16776450), (128, 8388608), (255, 766), (256, 0)):
        assert tail_window(age) * 2 ** 24 == window
    # H_1 = 2^23 and H_d = 0 for every other d of a tail
    for age, window in ((1, 8388608), (2, 0), (3, 0), (16, 0), (255, 0)):
        assert real_window(age) * 2 ** 24 == window
    assert TAIL_STEPS == 256 and REAL_TAIL_STEPS == 2


def test_reference_case_fits_the_program():
    out = compile_case(load(case_path("reference", "case.yaml")), run_steps=2)
    assert out.program.end_index <= PROGRAM_WORDS - 1
    assert check_program(out.program) == []


# SHIFT FREQUENCY

@pytest.mark.parametrize("frequency, phase_step, phase_sample", [(60, 6442451, 257698), (50, 5368709, 214748)])
def test_shift_frequency_sets_the_phase_and_the_companions(frequency, phase_step, phase_sample):
    # PHASE_STEP = round(2^32 f0 25 us), PHASE_SAMPLE = round(2^32 f0 1 us), and
    # G = (R + j w0 L + 2L/h)^-1 with L = x / w0 for the line LINE (Z0 = 3 Z1).
    data = base_case()
    data["frequency_hz"] = frequency
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    files = files_of(out)
    scalars = dict(line.split() for line in files["case.txt"])
    assert (scalars["shift_hz"], scalars["phase_step"], scalars["phase_sample"]) == \
        (str(frequency), str(phase_step), str(phase_sample))
    writes = register_writes(out, out.channels)
    assert writes[:2] == [(0x0008, phase_step, "PHASE_STEP"), (0x000A, phase_sample, "PHASE_SAMPLE")]
    line = next(i for i in out.items if i.name == "LINE")
    w0 = 2 * np.pi * frequency
    self_r, mutual_r = (0.03 + 2 * 0.01) / 3, (0.03 - 0.01) / 3
    self_x, mutual_x = (0.3 + 2 * 0.1) / 3, (0.3 - 0.1) / 3
    r = np.full((3, 3), mutual_r) + np.eye(3) * (self_r - mutual_r)
    inductance = (np.full((3, 3), mutual_x) + np.eye(3) * (self_x - mutual_x)) / w0
    expected = np.linalg.inv(r + 1j * w0 * inductance + 2 * inductance / 25e-6)
    assert np.max(np.abs(line.model["g"] - expected)) < 1e-9 * np.max(np.abs(expected))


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


def test_register_list_sets_the_demodulator_gains():
    # A card channel of full scale F pu: (a_r, a_i) is twice the envelope of
    # the card current, so code 32768 must give F / 2 2^24 in C32 after
    # (a G) >> 4, and G = 16 2^24 F / (2 32768) = 4096 F. SETS and CONTROL
    # come last, and no set forms because every channel has its own full scale.
    with open(case_path("compiler", "three_breakers.yaml")) as handle:
        data = yaml.safe_load(handle)
    scales = [0.5 + 0.375 * k for k in range(16)]
    data["dut_full_scale"] = scales
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    writes = register_writes(out, out.channels)
    mine = [(a & 0xFFF, v) for a, v, _ in writes if a >> 12 == 0xA]
    assert [a for a, _ in mine] == [0x020 + k for k in range(16)] + [0x002, 0x000]
    assert [v for _, v in mine] == [2048 + 1536 * k for k in range(16)] + [0, 1]
    assert writes[-1][:2] == (0xA000, 1)
    dut = out.case.dut_nodes
    assert all(out.injection_peak[node] >= scale for node, scale in zip(dut, scales))

    default = compile_case(load(case_path("compiler", "three_breakers.yaml")), run_steps=2)
    table = {a: v for a, v, _ in register_writes(default, default.channels) if a >> 12 == 0xA}
    assert table == {0xA000: 1, 0xA002: 0x39E79E79} | {0xA020 + k: 4096 for k in range(16)}


ABC = 1 | 2 << 2 | 3 << 4


def sets_of(dut_nodes, scales=1.0):
    data = base_case()
    data["dut_nodes"] = dut_nodes
    data["dut_full_scale"] = scales
    out = compile_case(parse(yaml.safe_dump(data)), run_steps=2)
    table = {a: v for a, v, _ in register_writes(out, out.channels)}
    assert table[0xA002] == out.input_sets
    return out.input_sets


DUT = [f"D{i}.{p}" for i in range(1, 6) for p in "abc"] + ["D6.a"]


def test_demodulator_sets_are_the_three_phases_of_one_bus():
    # Five aligned buses with one full scale are five sets, and channel 15 is alone.
    assert sets_of(DUT) == sum(ABC << 6 * m for m in range(5))

    # Sets need not start on a multiple of three.
    shifted = ["D6.a"] + DUT[:15]
    assert sets_of(shifted) == sum(ABC << (2 + 6 * m) for m in range(5))

    # Phases out of order, a bus split across a set, or two full scales in
    # one set leave the channels alone.
    swapped = DUT[:]
    swapped[0], swapped[1] = swapped[1], swapped[0]
    assert sets_of(swapped) & 0x3F == 0
    split = ["D1.a", "D1.b", "D2.c", "D2.a", "D2.b", "D1.c"] + DUT[6:] + ["D6.b"]
    split = split[:16]
    assert sets_of(split) & 0xFFF == 0
    scales = [1.0] * 16
    scales[4] = 2.0
    assert sets_of(DUT, scales) == sum(ABC << 6 * m for m in (0, 2, 3, 4))
