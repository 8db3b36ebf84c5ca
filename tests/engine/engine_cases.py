import random
import sys
from pathlib import Path

from engine_ref import (NO_NODE, P_QUEUE, Engine, c18, c32, encode, holds_p, land_p_writes,
                        run_program, self_check)

STEP = 1875
V_BUS = 1240            # first V-bus cycle of a step
START = 1320            # ENGINE_START
PINJ_READ = 20          # first assembler read in the following step

MAX18 = (1 << 17) - 1
MIN18 = -(1 << 17)
MAX36 = (1 << 35) - 1
MIN36 = -(1 << 35)


def block(engine, offset):
    return (4 + engine) << 12 | offset


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.start = START
        self.v_bus = V_BUS
        self.step = STEP
        self.program = []
        self.p = [[self.rand_c18() for _ in range(512)] for _ in range(4)]
        self.d = [[self.rand_c36() for _ in range(256)] for _ in range(4)]
        self.overruns = 0
        self.zero_events = {}           # step -> [(issue index, pole_zero)]
        self.p_writes = {}              # step -> p_writes of run_program
        self.pole_zero = 0
        self.check_end = True
        # own generator, so the maps leave the other random contents alone.
        # No two ports of an engine share a node unless a case says so.
        maps = random.Random(seed + 1000)
        self.maps = []
        for _ in range(4):
            nodes = maps.sample(range(NO_NODE), NO_NODE) + [NO_NODE]
            self.maps.append([NO_NODE if maps.random() < 0.1 else n for n in nodes])

    def rand_c18(self):
        pick = self.rng.random()
        if pick < 0.05:
            return self.rng.choice([MAX18, MIN18]), self.rng.choice([MAX18, MIN18])
        return self.rng.randint(MIN18, MAX18), self.rng.randint(MIN18, MAX18)

    def rand_c36(self):
        pick = self.rng.random()
        if pick < 0.05:
            return self.rng.choice([MAX36, MIN36]), self.rng.choice([MAX36, MIN36])
        bits = self.rng.choice([20, 30, 36])
        lim = 1 << (bits - 1)
        return self.rng.randint(-lim, lim - 1), self.rng.randint(-lim, lim - 1)

    def emit(self, *fields):
        self.lines.append(" ".join(f if isinstance(f, str) else "%x" % f
                                   for f in fields))

    def write(self, addr, data):
        self.emit("w", addr, data & 0xFFFFFFFF)

    def read(self, addr, expect):
        self.emit("r", addr, expect & 0xFFFFFFFF)

    def strobe(self, write, addr, data):
        # one request that the next lines do not wait for
        self.emit("s", write, addr, data & 0xFFFFFFFF)

    # LOAD
    def load(self):
        self.write(block(0, 1), self.start)
        for k, word in enumerate(self.program):
            self.write(block(0, 0xC00 + 2 * k), word & 0xFFFFFFFF)
            self.write(block(0, 0xC01 + 2 * k), word >> 32)
        for e in range(4):
            for k, (re, im) in enumerate(self.p[e]):
                self.write(block(e, 0x400 + 2 * k), re)
                self.write(block(e, 0x401 + 2 * k), im)
            for k, (re, im) in enumerate(self.d[e]):
                self.write(block(e, 0x800 + 4 * k), re)
                self.write(block(e, 0x801 + 4 * k), re >> 32)
                self.write(block(e, 0x802 + 4 * k), im)
                self.write(block(e, 0x803 + 4 * k), im >> 32)
        for e in range(4):
            for k, node in enumerate(self.maps[e]):
                self.write(block(e, 0x100 + k), node)
        self.engines = [Engine(e, self.p[e], self.d[e], self.maps[e]) for e in range(4)]

    # STEPS
    def read_pinj(self, addr):
        values = [c32(e.read_pinj(addr)) for e in self.engines]
        self.emit("p", addr, *values)

    def read_all_pinj(self):
        # a used entry is read twice on consecutive cycles, and gives zero
        # the second time
        used = [a for a in range(128) if any(e.pinj[a] != (0, 0) for e in self.engines)]
        for addr in range(128):
            self.read_pinj(addr)
            if used and addr == used[0]:
                self.read_pinj(addr)
        self.read_pinj(127)

    def pole_zero_at(self, events):
        # flag word in the issue cycle of each instruction of this step
        level = [self.pole_zero] * (len(self.program) + 1)
        for issue, value in sorted(events):
            level[issue:] = [value] * (len(level) - issue)
        self.pole_zero = level[-1]
        return lambda issue: level[min(issue, len(level) - 1)]

    def check_tick(self, first):
        # at_end is still high in the tick cycle and falls one cycle later
        self.emit("c", 0)
        self.emit("a", 0 if first else 1)
        self.emit("c", 1)
        self.emit("a", 0)

    def run_steps(self, count, before=None, during=None):
        self.write(block(0, 0), 1)
        self.emit("L", self.step)
        for s in range(count):
            self.check_tick(s == 0)
            if s:
                self.emit("c", PINJ_READ)
                self.read_all_pinj()
            if before:
                before(s)
            v = [self.rand_c18() for _ in range(128)]
            for e in self.engines:
                e.v_ready = [self.v_bus + n // 2 + 10 - self.start for n in range(128)]
            events = self.zero_events.get(s, [])
            words, end = run_program(self.engines, self.program, v,
                                     self.pole_zero_at(events),
                                     p_writes=self.p_writes.get(s, ()))
            for index, data in words:
                self.emit("i", index, c18(data))
            self.emit("c", self.v_bus)
            for n in range(0, 128, 2):
                self.emit("v", n, c18(v[n]), c18(v[n + 1]))
            for issue, value in sorted(events):
                assert self.start + issue >= self.v_bus + 64
                self.emit("c", self.start + issue)
                self.emit("z", value)
            if during:
                during(s)
            if self.check_end:
                self.emit("c", self.start + end)
                self.emit("a", 0)
                self.emit("c", self.start + end + 1)
                self.emit("a", 1)
            if s == count - 1:
                self.write(block(0, 0), 0)
        self.check_tick(False)
        self.emit("c", PINJ_READ)
        self.read_all_pinj()
        self.emit("q")
        self.emit("k", self.overruns)

    def check_memories(self):
        for e in range(4):
            for k, (re, im) in enumerate(self.engines[e].d):
                self.read(block(e, 0x800 + 4 * k), re)
                self.read(block(e, 0x801 + 4 * k), re >> 32)
                self.read(block(e, 0x802 + 4 * k), im)
                self.read(block(e, 0x803 + 4 * k), im >> 32)
            for k in (0, 1, 255, 510, 511):
                self.read(block(e, 0x400 + 2 * k), self.p[e][k][0])
                self.read(block(e, 0x401 + 2 * k), self.p[e][k][1])
            for k in (0, 1, 64, 126, 127):
                self.read(block(e, 0x100 + k), self.engines[e].port_map[k])
        for k in (0, 1, len(self.program) - 1):
            self.read(block(3, 0xC00 + 2 * k), self.program[k] & 0xFFFFFFFF)
            self.read(block(2, 0xC01 + 2 * k), self.program[k] >> 32)

    def save(self, folder):
        path = Path(folder) / (self.name + ".script")
        path.write_text("\n".join(self.lines + ["e", ""]))
        return path


# DIRECTED PROGRAMS
def case_operands():
    c = Case("operands", 1)
    prog = []
    slot = 0
    for asel in range(3):
        for bsel in range(3):
            for conj in range(2):
                for neg in range(2):
                    a = slot % 120
                    b = (slot * 7 + 3) % 120
                    prog.append(encode("MUL", asel, a, bsel, b, conj, neg))
                    prog.append(encode("STD", dst=slot, shift=slot % 4))
                    prog.append(encode("PUB", dst=slot % 64, shift=19))
                    prog.append(encode("MAC", bsel, b, asel, a, neg, conj))
                    prog.append(encode("INJ", dst=slot, shift=5))
                    slot += 1
    # P times P, V times V and D times D in the same instruction
    prog += [encode("MUL", 0, 511, 2, 511), encode("STD", dst=200),
             encode("MUL", 2, 127, 1, 127, 1), encode("STD", dst=201, real=1),
             encode("MUL", 1, 250, 0, 250, 1, 1), encode("STD", dst=202),
             encode("MUL", 0, 3, 2, 4), encode("STD", dst=203, shift=48),
             encode("PUB", dst=4, shift=48), encode("INJ", dst=100, shift=63),
             encode("STD", dst=204, shift=63), encode("LDA", b=250, shift=15),
             encode("STD", dst=205, shift=49),
             encode("NOP"), encode("END"), encode("MUL")]
    c.program = prog
    # narrowing edges in D and conj of the most negative imaginary part
    for e in range(4):
        c.d[e][250] = (MAX36, MIN36)
        c.d[e][251] = (3 << 16, -(3 << 16))
        c.p[e][511] = (MIN18, MIN18)
    return c


def case_arithmetic():
    c = Case("arithmetic", 2)
    prog = []
    # ACC edges built from D words: D[k] = value, LDA with shift 12 reaches 48 bits
    edges = [(1, -1), (3, -3), (5, 6), (-6, 7), (MAX36, MIN36), (MIN36, MAX36),
             ((1 << 12) - 1, -((1 << 12) - 1)), (1 << 34, -(1 << 34)),
             (0x2AAAAAAAA, -0x155555555), (1 << 17, -(1 << 17))]
    for e in range(4):
        for k, z in enumerate(edges):
            c.d[e][k] = (z[0] if e % 2 == 0 else z[1], z[1] if e < 2 else z[0])
    dst = 100
    for k in range(len(edges)):
        for ashift in (0, 12):
            prog.append(encode("LDA", b=k, shift=ashift))
            for s in (0, 1, 2, 17, 18, 31, 32, 35, 36, 47):
                prog.append(encode("STD", dst=dst, shift=s, real=s == 31))
                prog.append(encode("PUB", dst=dst % 64, shift=s))
                dst = dst + 1 if dst < 255 else 100
            prog.append(encode("INJ", dst=k * 2 + ashift % 2, shift=0))
    # 2^47 - 1 and the wrap past it
    prog += [encode("LDA", b=4, shift=12), encode("ADD", b=6, shift=0),
             encode("STD", dst=90, shift=1), encode("PUB", dst=1, shift=47),
             encode("ADD", b=0, shift=0), encode("STD", dst=91, shift=0),
             encode("ADD", b=4, shift=12), encode("ADD", b=4, shift=12),
             encode("STD", dst=92, shift=12), encode("PUB", dst=2, shift=36),
             encode("MAC", 0, 0, 2, 1, 0, 1), encode("STD", dst=93, shift=0),
             encode("LDA", b=1, shift=1), encode("STD", dst=94, shift=2),
             encode("LDA", b=2, shift=11), encode("PUB", dst=3, shift=13)]
    # INJ saturates the running sum at 32 bits
    prog += [encode("LDA", b=4, shift=12)]
    for k in range(3):
        prog += [encode("INJ", dst=120, shift=16)] + [encode("NOP")] * 9
    prog.append(encode("END"))
    c.program = prog
    for e in range(4):
        c.p[e][0] = (MIN18, MIN18)
        c.p[e][1] = (MIN18, MAX18)
    return c


def case_negate():
    """neg on LDA and ADD at both shift edges, from the most negative data
    word and through the 48-bit wrap."""
    c = Case("negate", 6)
    edges = [MIN36, MAX36, -1, 1, 0, 1 << 34, -(1 << 34) + 1, 0x2AAAAAAAA]
    for e in range(4):
        for k in range(len(edges)):
            c.d[e][k] = (edges[k], edges[(k + e + 1) % len(edges)])
    prog = []
    dst = 100
    for k in range(len(edges)):
        for shift in (0, 1, 11, 12):
            prog += [encode("LDA", b=k, neg=1, shift=shift),
                     encode("STD", dst=dst, shift=0),
                     encode("STD", dst=dst + 1, shift=12),
                     encode("PUB", dst=dst % 64, shift=30),
                     encode("ADD", b=k, neg=1, shift=shift),
                     encode("STD", dst=dst + 2, shift=12),
                     encode("ADD", b=k, shift=shift),
                     encode("STD", dst=dst + 3, shift=1)]
            dst += 4
    # -2^47 minus one wraps to 2^47 - 1, and minus -2^47 gives zero
    prog += [encode("LDA", b=0, shift=12), encode("ADD", b=3, neg=1),
             encode("PUB", dst=1, shift=47), encode("STD", dst=240, shift=12),
             encode("LDA", b=0, neg=1, shift=12), encode("ADD", b=0, neg=1, shift=12),
             encode("STD", dst=241), encode("INJ", dst=5, shift=0),
             encode("ADD", b=2, neg=1, shift=12), encode("INJ", dst=6, shift=12),
             encode("END")]
    c.program = prog
    return c


def case_pole_zero():
    """STZ with its pole taken from each engine's own P[b]: different poles in
    the four engines, bit 5 set in some, bits above 5 ignored, the flag
    changing around the issue cycle, reads of the cleared word 9, 10 and 11
    instructions later on both D read ports, and STD and STZ to one word on
    consecutive instructions."""
    c = Case("pole_zero", 7)
    for e in range(4):
        for k in range(200, 232):
            c.d[e][k] = (c.rng.randint(-(1 << 23), 1 << 23),
                         c.rng.randint(-(1 << 23), 1 << 23))
    flags = 0x8000A5A5              # poles 0, 2, 5, 7, 8, 10, 13, 15 and 31
    prog = []
    edges = []

    def nops(n):
        return [encode("NOP")] * n

    def reads(word, port_a, entry):
        # reads 9, 10 and 11 instructions after the STZ, with weights that
        # tell the three apart
        if port_a:
            seq = [encode("MUL", 1, word, 2, 1), encode("MAC", 1, word, 2, 2),
                   encode("MAC", 1, word, 2, 3)]
        else:
            seq = [encode("LDA", b=word), encode("ADD", b=word, shift=1),
                   encode("ADD", b=word, shift=2)]
        return seq + [encode("PUB", dst=entry % 64, shift=8),
                      encode("INJ", dst=entry, shift=0),
                      encode("STD", dst=entry + 100, shift=0)]

    def test(poles, a=0, bsel=0, port_a=False, stz_first=False, edge=None):
        # poles holds re(P[b]) of engines 0 to 3, and a is a decoy pole
        entry = len(edges)
        word = 10 + entry
        entry_p = 300 + entry
        for e in range(4):
            c.p[e][entry_p] = (poles[e], c.rng.randint(MIN18, MAX18))
        stz_word = encode("STZ", a=a, bsel=bsel, b=entry_p, dst=word)
        prog.append(encode("LDA", b=200 + entry))
        if stz_first:
            stz = len(prog)
            prog.extend([stz_word, encode("STD", dst=word)])
        else:
            prog.append(encode("STD", dst=word))
            stz = len(prog)
            prog.append(stz_word)
        prog.extend(nops(stz + 9 - len(prog)))
        prog.extend(reads(word, port_a, entry))
        edges.append((stz, edge))

    test((0, 1, 2, 31))
    test((1, 0, 3, 5), a=0, bsel=3)
    test((32, 2, 37, 7), a=2, bsel=1)
    test((-1, MAX18, -59, 0x1FFCF), a=5, bsel=2)
    test((4, 6, 9, 30), a=31)
    test((0, 33, 1, 2), port_a=True)
    test((10, 42, 13, 14), port_a=True)
    test((2, 3, 34, 8), stz_first=True)
    test((4, 5, 15, 47), stz_first=True)
    test((3, 35, 4, 3), a=6, edge="rise")       # high in the issue cycle only
    test((6, 6, 38, 1), a=3, edge="late")       # rises one cycle after issue
    test((0, 32, 2, 0), edge="fall")            # low in the issue cycle only
    test((2, 0, 34, 2), edge="after")           # falls one cycle after issue
    prog.append(encode("END"))
    c.program = prog

    events = [(0, flags)]
    for (stz, edge), pole in zip(edges[9:], (3, 6, 0, 2)):
        bit = 1 << pole
        if edge == "rise":
            events += [(stz, flags | bit), (stz + 1, flags)]
        elif edge == "late":
            events += [(stz + 1, flags | bit), (stz + 2, flags)]
        elif edge == "fall":
            events += [(stz, flags & ~bit), (stz + 1, flags)]
        else:
            events += [(stz + 1, flags & ~bit), (stz + 2, flags)]
    c.zero_events = {0: events, 1: [(0, 0)], 2: [(0, 0xFFFFFFFF)], 3: [(0, flags)]}
    return c


def case_timing():
    """D reads on every distance from a write, V reads on the first cycle
    allowed, INJ to one entry 10 cycles apart and a PUB burst."""
    c = Case("timing", 3)
    c.start = c.v_bus + 10
    # every port reads a node of its own pair or an earlier one
    c.maps = [list(range(128)),
              [k ^ 1 for k in range(128)],
              [NO_NODE if k % 5 == 0 else k for k in range(128)],
              [max(k - 2, 0) for k in range(128)]]
    prog = []
    for k in range(32):
        prog.append(encode("MUL", 2, 2 * k, 1, 2 * k + 1))
    prog.append(encode("STD", dst=40, shift=3))
    for k in range(12):
        prog.append(encode("MUL", 1, 40, 0, 40))
        prog.append(encode("PUB", dst=k, shift=30))
    prog.append(encode("LDA", b=7))
    prog.append(encode("STD", dst=7, shift=1))
    for k in range(14):
        prog.append(encode("ADD", b=7))
    prog.append(encode("STD", dst=41))
    for k in range(3):
        prog += [encode("INJ", dst=9, shift=2)] + [encode("NOP")] * 9
    prog.append(encode("STD", dst=42, shift=5))
    prog.append(encode("MUL", 1, 42, 2, 0))
    for k in range(11):
        prog.append(encode("MAC", 1, 42, 2, 0))
    prog.append(encode("PUB", dst=63, shift=20))
    prog.append(encode("STD", dst=43))
    for k in range(120):
        prog.append(encode("PUB", dst=k % 64, shift=k % 48))
    prog.append(encode("END"))
    c.program = prog
    return c


def case_port_map():
    """Port maps that differ per engine, with unmapped entries, V reads of
    each mapped node at its first allowed cycle, INJ of several engines and
    ports into one node, map writes between steps and the offsets around the
    map that must not reach the control registers."""
    c = Case("port_map", 8)
    c.start = c.v_bus + 10
    # ports 0 to 63 read nodes no later than their own V-bus pair
    c.maps[0][:64] = [2 * k for k in range(64)]
    c.maps[1][:64] = [2 * k + 1 for k in range(64)]
    c.maps[2][:64] = [k for k in range(64)]
    c.maps[3][:64] = [2 * k if k % 2 == 0 else NO_NODE for k in range(64)]
    # INJ ports: 100 into one node in engines 0 and 1, 101 and 102 into one
    # node of the same engine, 103 unmapped in all engines
    directed = {100: (10, 10, 20, NO_NODE), 101: (30, 31, 32, 33),
                102: (30, 31, 32, 33), 103: (NO_NODE,) * 4,
                104: (126, 0, 126, 1), 127: (5, NO_NODE, 126, 0)}
    for port, nodes in directed.items():
        for e in range(4):
            c.maps[e][port] = nodes[e]
    prog = []
    for k in range(64):
        prog.append(encode("MUL" if k % 4 == 0 else "MAC", 2, k, 1, k // 2,
                           k % 3 == 0, k % 5 == 0))
        if k % 4 == 3:
            prog.append(encode("PUB", dst=k // 4, shift=k % 20))
            prog.append(encode("STD", dst=k, shift=3))
    for k in range(64, 128):
        prog.append(encode("MUL", 2, k, 1, 191 - k, k % 2))
        if k not in directed:
            prog.append(encode("INJ", dst=k, shift=k % 9))
    prog += [encode("NOP")] * 9
    for port in (100, 101, 103, 104, 127):
        # P on A, so the INJ of an unmapped port carries a nonzero sum
        prog.append(encode("MUL", 0, port, 1, port ^ 1))
        prog.append(encode("PUB", dst=port % 64, shift=2))
        prog += [encode("INJ", dst=port, shift=1)] + [encode("NOP")] * 9
        prog += [encode("INJ", dst=port if port != 101 else 102, shift=0)]
        prog += [encode("NOP")] * 9
    prog.append(encode("END"))
    c.program = prog
    c.load()

    def before(s):
        if s == 1:
            # map writes while idle, with bits above 6 ignored
            for e, port, node in ((1, 100, 20), (2, 100, 10), (3, 103, 40),
                                  (0, 64, NO_NODE), (2, 5, 0)):
                c.write(block(e, 0x100 + port), node | 0xFFFFFF80)
                c.engines[e].port_map[port] = node
            c.read(block(2, 0x100 + 100), 10)
            c.read(block(1, 0x100 + 100), 20)
        if s == 2:
            # RUN is set, so the map writes at 0x100 to 0x102 must not alias
            # CONTROL, ENGINE_START or STATUS, and the offsets around them
            # read zero
            for k, node in ((0, 0), (1, 2), (2, 4)):
                c.write(block(1, 0x100 + k), node)
                c.engines[1].port_map[k] = node
            for offset in (0x003, 0x0FF, 0x180, 0x1FF, 0x200, 0x3FF):
                c.write(block(2, offset), 0xFFFFFFFE)
            c.read(block(0, 0), 1)
            c.read(block(3, 1), c.start)
            for offset in (0x003, 0x004, 0x0FF, 0x180, 0x1FF, 0x200, 0x3FF):
                c.read(block(2, offset), 0)
            c.read(block(1, 0x100), 0)
            c.read(block(1, 0x101), 2)
            c.read(block(1, 0x102), 4)

    c.run_steps(3, before)
    c.check_memories()
    return c


def case_live_writes():
    """Host writes during a run. The program write lands at once, and the P
    write waits while stage 0 reads the entry, so it lands after END."""
    c = Case("live_writes", 5)
    prog = []
    for k in range(300):
        prog.append(encode("MAC" if k % 5 else "MUL", 0, 7, 2, k % 50, k % 2, k % 3 == 0))
        if k % 5 == 4:
            prog.append(encode("PUB", a=7, dst=k % 64, shift=20))
        # STZ reads P[7] through its b field only
        if k % 25 == 12:
            prog.append(encode("STZ", b=7, dst=20 + k // 25))
    prog.append(encode("STD", a=7, dst=3, shift=4))
    prog.append(encode("END"))
    c.program = prog
    # the held P write returns after END, past the at_end edge
    c.check_end = False
    c.zero_events = {0: [(0, 0xFFFFFFFF)]}
    for e in range(4):
        c.p[e][7] = (e * 13, c.p[e][7][1])
    new_p = (-12345 + 32, 23456)
    new_word = encode("PUB", a=7, dst=60, shift=7)
    c.load()

    def before(s):
        if s == 0:
            c.program[250] = new_word
        if s == 1:
            c.engines[2].p[7] = new_p

    def during(s):
        if s == 0:
            c.emit("c", c.start + 20)
            c.write(block(0, 0xC00 + 500), new_word & 0xFFFFFFFF)
            c.write(block(0, 0xC01 + 500), new_word >> 32)
            c.write(block(2, 0x400 + 14), new_p[0])
            c.write(block(2, 0x400 + 15), new_p[1])

    c.run_steps(3, before, during)
    c.p[2][7] = new_p
    c.check_memories()
    return c


def case_park_queue():
    """P writes while the engines run, landed by the parking rules: writes
    that land at once before the start and in mid-run, a write parked in an
    empty queue, a burst of 70 behind an entry that the first 300
    instructions hold, so the queue fills and the next write waits, the
    drain through instructions that hold and free entries, and a write that
    parks in the cycle in which the only parked one lands. The fields of
    NOP and code 9 hold nothing, those of LDA, PUB and STZ do."""
    c = Case("park_queue", 12)
    rng = c.rng
    hot = 7
    entries = [9, 11, 263, 300]           # 263 shares its low eight bits with 7
    others = [20, 40, 100, 200, 301]

    def pair(issue, hold):
        # a product read from P and its PUB, both naming the hot entry if held
        a = hot if hold else rng.choice(entries + others)
        b = rng.choice(entries + [hot] + others)
        first = rng.choice([encode("MUL", 0, a, 2, b, rng.randint(0, 1)),
                            encode("MUL", 0, a, 0, b & 255),
                            encode("MAC", 0, a, 2, b, 0, 1)])
        if hold and issue % 50 == 10:
            first = encode("STZ", a=a, b=b, dst=issue % 200)
        second = encode("PUB", a=a if hold else rng.choice(entries + others),
                        b=b, dst=issue % 64, shift=rng.choice([17, 18, 19]))
        return [first, second]

    prog = []
    while len(prog) < 300:
        prog += pair(len(prog), True)
    # past 300 the fields name the entries at random, and some words hold none
    while len(prog) < 440:
        first, second = pair(len(prog), False)
        pick = rng.random()
        if pick < 0.15:
            first = encode("NOP", a=hot, b=rng.choice(entries))
        elif pick < 0.25:
            first = encode("LDA", a=rng.choice(entries), b=rng.choice(entries), shift=3)
        elif pick < 0.3:
            first = (9 << 60) | (first & ((1 << 60) - 1))
        if len(prog) == 300 and holds_p(first, hot):
            first = encode("MUL", 0, 20, 2, 40)
        prog += [first, second]
    # 440 to 459 hold 9, 460 holds neither 9 nor 11, 461 holds 11 only, and
    # 463 reads the new P[11]
    prog += [encode("MUL", 0, 9, 2, 20), encode("PUB", b=9, dst=1, shift=18)] * 10
    prog += [encode("MUL", 0, 20, 2, 300), encode("MUL", 0, 11, 2, 40),
             encode("PUB", dst=2, shift=18), encode("MUL", 0, 11, 2, 11),
             encode("PUB", dst=3, shift=18), encode("MUL", 0, 40, 2, 9),
             encode("PUB", dst=4, shift=18)]
    prog += [encode("NOP")] * 13
    prog.append(encode("END"))
    assert len(prog) == 481 and sum(w >> 60 == 7 for w in prog) <= 256
    c.program = prog
    start = c.start

    def value():
        return c.rand_c18()

    requests = [(start - 16, 0, 9, value()),          # lands before the start
                (start - 8, 1, 263, value())]         # decided in the fetch
    # first of the burst decided with instruction 0 in the issue register
    requests.append((start - 3, 1, hot, value()))
    # the first 20 behind it are the only writes of their engine and entry,
    # so a write lost from the queue shows in the final reads
    for k in range(P_QUEUE + 5):
        if k < 20:
            requests.append((None, k // 5, others[k % 5], value()))
        else:
            requests.append((None, rng.randint(0, 3),
                             hot if k % 9 == 0 else rng.choice(entries), value()))
    # spread over the drain and the free part of the program
    cycle = start + 330
    while cycle < start + 420:
        requests.append((cycle, rng.randint(0, 3), rng.choice(entries + [hot]), value()))
        cycle += rng.randint(4, 12)
    requests.append((start + 442, 2, 9, value()))
    requests.append((start + 457, 3, 11, value()))
    requests.append((start + 475, 0, 11, value()))     # lands at once
    requests.append((start + 485, 1, hot, value()))    # after END
    landed, seen = land_p_writes(prog, start, requests)
    for kind in ("land idle", "land at once", "park held", "park behind",
                 "park behind last", "land parked", "land last parked", "wait full"):
        assert kind in seen, kind
    assert start + 460 in seen["park behind last"]
    assert max(w[0] for w in landed) + start < STEP
    c.p_writes = {0: landed}
    c.load()

    def before(s):
        c.check_end = s != 0

    def during(s):
        if s != 0:
            return
        # a write of the burst follows the acknowledge of the one before
        for cycle, e, entry, (re, im) in requests:
            if cycle is not None:
                c.emit("c", cycle)
            c.write(block(e, 0x400 + 2 * entry), re)
            c.write(block(e, 0x401 + 2 * entry), im)

    c.run_steps(2, before, during)
    for e in range(4):
        for entry in [hot] + entries + others:
            re, im = c.engines[e].p[entry]
            c.read(block(e, 0x400 + 2 * entry), re)
            c.read(block(e, 0x401 + 2 * entry), im)
    c.check_memories()
    return c


def case_random(seed, length, steps):
    c = Case("random%d" % seed, 100 + seed)
    rng = c.rng
    ops = ["MUL"] * 4 + ["MAC"] * 6 + ["LDA"] * 2 + ["ADD"] * 2 + \
          ["STD"] * 5 + ["INJ"] * 3 + ["PUB"] * 3 + ["STZ"] * 2 + ["NOP"]
    last_inj = {}

    def nodes(dst):
        # (engine, node) pairs an INJ to port dst writes
        return [(e, c.maps[e][dst & 127]) for e in range(4)
                if c.maps[e][dst & 127] != NO_NODE]

    prog = []
    for issue in range(length):
        op = rng.choice(ops)
        fields = dict(asel=rng.randint(0, 2), a=rng.randint(0, 511),
                      bsel=rng.randint(0, 2), b=rng.randint(0, 511),
                      conj=rng.randint(0, 1), neg=rng.randint(0, 1),
                      real=rng.randint(0, 1), dst=rng.randint(0, 511))
        if op in ("LDA", "ADD"):
            fields["shift"] = rng.randint(0, 12)
        else:
            fields["shift"] = rng.choice([0, 1, 47, rng.randint(0, 47)])
        if op == "INJ":
            while any(issue - last_inj.get(n, -99) < 10 for n in nodes(fields["dst"])):
                fields["dst"] = rng.randint(0, 511)
            for n in nodes(fields["dst"]):
                last_inj[n] = issue
        prog.append(encode(op, **fields))
    prog.append(encode("END"))
    c.program = prog
    c.steps = steps
    c.zero_events = {s: [(rng.randint(0, length), rng.getrandbits(32))
                         for _ in range(6)] for s in range(steps)}
    return c


def case_control():
    """Steps of a case waiting for its initial state, an overrun, a refused
    assembler read, a reset in mid-run and accesses in the first cycle after
    it."""
    c = Case("control", 4)
    c.program = [encode("LDA", b=k) if k % 2 else encode("INJ", dst=k % 128)
                 for k in range(400)] + [encode("END")]
    c.start = 1600
    c.load()
    c.write(block(0, 0), 1)
    # RUN is set, but no step of the wait is armed: the array stays idle,
    # serves the assembler and counts no overrun at the tick that ends it
    c.emit("h", 1)
    c.emit("L", STEP)
    for _ in range(2):
        c.emit("c", 0)
        c.emit("c", 1700)
        c.emit("a", 0)
        c.emit("p", 3, 0, 0, 0, 0)
        c.read(block(1, 2), 0)
    c.emit("h", 0)
    c.emit("c", 0)
    c.emit("k", 0)
    c.emit("c", 1700)
    # the engines are busy, so the read is refused and returns zero
    c.emit("p", 3, 0, 0, 0, 0)
    c.read(block(1, 2), 0b01001)
    c.emit("c", 0)
    c.emit("a", 0)
    c.emit("c", 30)
    c.read(block(2, 2), 0b01100)
    c.write(block(0, 2), 0b11100)
    c.read(block(0, 2), 0)
    c.emit("k", 1)
    c.emit("c", 1700)
    c.emit("x")
    c.emit("a", 0)
    c.read(block(0, 2), 0b00010)
    # a map read waits for the reset walk, which loads every entry with 127
    c.read(block(1, 0x105), NO_NODE)
    c.read(block(3, 0x17F), NO_NODE)
    c.emit("p", 0, 0, 0, 0, 0)
    c.read(block(0, 0), 0)
    c.read(block(0, 1), 1356)
    c.emit("t", 140)
    c.read(block(0, 2), 0)
    for addr in (0, 64, 127):
        c.emit("p", addr, 0, 0, 0, 0)
    c.emit("q")
    c.emit("k", 1)
    return c


def case_reset():
    """Resets in mid-run with STD, STZ and INJ in the issue register and in
    every stage. An instruction has written only if it left stage 10 before
    the cycle in which the reset rises, so the reset drops the one in stage
    10 as well. Every D word and PINJ entry is read back after each reset,
    and a short step then shows that ACC came out of it cleared. The host's
    last access before each reset addresses a different program word (LDA,
    STD and STZ), so a stage that leaves reset valid and picks up a stale
    word either changes ACC or writes a D word."""
    c = Case("reset", 9)
    prog = [encode("LDA", b=0, shift=12), encode("ADD", b=1, neg=1)]
    for k in range(40):
        prog += [encode("STD", dst=k, shift=k % 16, real=k % 5 == 0),
                 encode("STZ", b=300 + k, dst=100 + k),
                 encode("INJ", dst=k, shift=k % 13)]
    prog.append(encode("END"))
    c.program = prog
    for e in range(4):
        c.d[e][0] = (MAX36 - e, MIN36 + e)
        for k in range(40):
            # poles 0 to 31 clear, and a few with bit 5 set keep their word
            c.p[e][300 + k] = ((k + e) % 32 + (32 if k % 7 == 3 else 0),
                               c.p[e][300 + k][1])
    c.load()
    flags = 0xFFFFFFFF
    c.emit("z", flags)
    c.emit("L", STEP)
    program = list(prog)
    probe = [encode("PUB", dst=5, shift=0), encode("PUB", dst=6, shift=40),
             encode("STD", dst=250, shift=0), encode("END")]

    def load_program(words):
        c.program = list(words)
        for k, word in enumerate(words):
            c.write(block(0, 0xC00 + 2 * k), word & 0xFFFFFFFF)
            c.write(block(0, 0xC01 + 2 * k), word >> 32)

    # three resets one instruction apart, so each kind of instruction is
    # caught in the issue register and in every stage
    for cut, last in ((60, None), (61, 2 + 3 * 30), (62, 3 + 3 * 30)):
        c.write(block(0, 1), c.start)
        for e in range(4):
            for k, node in enumerate(c.maps[e]):
                c.write(block(e, 0x100 + k), node)
            c.engines[e].port_map = list(c.maps[e])
        c.write(block(0, 0), 1)
        c.emit("c", 0)
        if last is not None:
            # P entry rewritten with its own value while the engines run,
            # which no instruction reads through a or b
            c.emit("c", c.start + cut - 20)
            c.write(block(1, 0x400 + 2 * last), c.p[1][last][0])
            c.write(block(1, 0x401 + 2 * last), c.p[1][last][1])
        c.emit("c", c.start + cut)
        c.emit("x")
        # the reset rises in step cycle START + cut, when the instruction
        # issued in START + cut - 11 is in stage 10
        run_program(c.engines, c.program, None, lambda issue: flags,
                    written=cut - 11)
        for e in c.engines:
            e.reset()
        c.emit("a", 0)
        c.emit("t", 140)
        c.read(block(0, 2), 0)
        c.read(block(0, 0), 0)
        for addr in range(128):
            c.read_pinj(addr)
        c.check_memories()
        # ACC read before any write, then the program put back
        load_program(probe)
        c.write(block(0, 1), c.start)
        c.run_steps(1)
        for e in range(4):
            re, im = c.engines[e].d[250]
            c.read(block(e, 0x800 + 4 * 250), re)
            c.read(block(e, 0x802 + 4 * 250), im)
        load_program(program)
    c.emit("q")
    c.emit("k", 0)
    return c


def case_overlap():
    """Requests that reach the array while an earlier one is pending: on the
    next cycle with the array idle, in the last cycle before the earlier
    acknowledge and in the acknowledge cycle itself, three while a D write
    waits for the program to end, and two while a port map write waits for
    the reset walk. A dropped request is neither executed nor acknowledged,
    and the pending one completes with its own address and data."""
    c = Case("overlap", 10)
    prog = []
    for k in range(100):
        prog.append(encode("MUL", 0, k, 0, k))
        prog.append(encode("MAC", 1, 200 + k % 40, 2, 300 + k, 1, k % 2))
        prog.append(encode("STD", dst=k, shift=20))
        if k % 4 == 0:
            prog.append(encode("INJ", dst=k, shift=8))
        if k % 5 == 0:
            prog.append(encode("PUB", dst=k % 64, shift=30))
    prog.append(encode("END"))
    c.program = prog
    end = len(prog) - 1
    c.load()

    # idle array, second request on the next cycle
    c.strobe(1, block(0, 1), 0x555)
    c.strobe(1, block(1, 1), 0x666)
    c.emit("y", 0x20, 1)
    c.read(block(2, 1), 0x555)

    # a P read, then the last word of a P write to the same entry
    re, im = c.p[1][9]
    c.strobe(0, block(1, 0x400 + 18), 0)
    c.strobe(1, block(1, 0x401 + 18), 0x1234)
    c.emit("Y", 0x20, 1, re & 0xFFFFFFFF)
    c.read(block(1, 0x401 + 18), im)

    # a D read is pending for four cycles and acknowledged in the fifth
    re, im = c.d[2][17]
    c.strobe(0, block(2, 0x802 + 4 * 17), 0)
    c.emit("t", 3)
    c.strobe(1, block(0, 1), 0x444)
    c.emit("Y", 0x20, 1, im & 0xFFFFFFFF)
    c.read(block(0, 1), 0x555)
    c.strobe(0, block(2, 0x802 + 4 * 17), 0)
    c.emit("t", 4)
    c.strobe(1, block(0, 1), 0x444)
    c.emit("y", 0x20, 2)
    c.read(block(0, 1), 0x444)

    # a control write is acknowledged in its second cycle
    re, im = c.d[3][40]
    c.strobe(1, block(0, 1), 0x333)
    c.emit("t", 1)
    c.strobe(0, block(3, 0x803 + 4 * 40), 0)
    c.emit("Y", 0x20, 2, (im >> 32) & 0xFFFFFFFF)
    c.read(block(0, 1), 0x333)
    c.write(block(0, 1), c.start)

    # The last word of a D write waits for the program to end. A P write, a
    # RUN clear and an ENGINE_START write meet it and are dropped, so the
    # next step runs as before.
    new_d = (0x1_2345_6789, -(3 << 32) + 12345)

    def during(s):
        if s != 1:
            return
        c.check_end = False
        c.emit("c", c.start + 10)
        c.write(block(3, 0x800 + 4 * 250), new_d[0])
        c.write(block(3, 0x801 + 4 * 250), new_d[0] >> 32)
        c.write(block(3, 0x802 + 4 * 250), new_d[1])
        c.strobe(1, block(3, 0x803 + 4 * 250), new_d[1] >> 32)
        for addr, data in ((block(2, 0x401 + 14), 0x1555), (block(0, 0), 0),
                           (block(1, 1), 0x7FF)):
            c.emit("t", 20)
            c.strobe(1, addr, data)
        c.emit("c", c.start + end)
        c.emit("y", 0, 0)
        c.emit("a", 0)
        c.emit("c", c.start + end + 1)
        c.emit("a", 1)
        c.emit("y", 0x20, 1)
        c.engines[3].d[250] = new_d

    def before(s):
        c.check_end = True

    c.run_steps(3, before, during)
    c.read(block(0, 1), c.start)
    c.check_memories()

    # A port map write waits for the walk after a reset, and an
    # ENGINE_START write and a map read meet it.
    c.emit("x")
    for e in c.engines:
        e.reset()
    c.strobe(1, block(1, 0x100 + 5), 33)
    c.emit("t", 10)
    c.strobe(1, block(0, 1), 0x700)
    c.emit("t", 10)
    c.strobe(0, block(2, 0x100 + 5), 0)
    c.emit("y", 0x100, 1)
    c.read(block(1, 0x100 + 5), 33)
    c.read(block(2, 0x100 + 5), NO_NODE)
    c.read(block(0, 1), 1356)

    # the maps put back, then a step from the state the host left
    c.write(block(0, 1), c.start)
    for e in range(4):
        for k, node in enumerate(c.maps[e]):
            c.write(block(e, 0x100 + k), node)
        c.engines[e].port_map = list(c.maps[e])
    c.run_steps(1)
    c.check_memories()
    return c


def case_live_start():
    """ENGINE_START written while the engines run: before the step's start,
    to a later and to an already passed cycle, after the start, in the
    cycles that end its write just before and just after a tick, and to 3,
    which starts the fetch in the tick cycle. Every step starts at the value
    held in its tick cycle. The scheduler then stops twice in an armed step,
    after its END and before its start."""
    c = Case("live_start", 11)
    prog = []
    for k in range(40):
        prog.append(encode("MUL" if k % 3 == 0 else "MAC", 1, k, 2, 100 + k, k % 2))
        if k % 4 == 3:
            prog.append(encode("STD", dst=k, shift=18))
            prog.append(encode("INJ", dst=k, shift=6))
            prog.append(encode("PUB", dst=k, shift=26))
    prog.append(encode("END"))
    c.program = prog
    end = len(prog) - 1
    c.load()
    c.write(block(0, 0), 1)
    c.emit("L", STEP)

    # step: (ENGINE_START in its tick cycle, [(request cycle, value)]). A
    # write requested in cycle X holds its value from cycle X + 2, so one
    # requested in cycle 1,873 is taken at the next tick and one in 1,874
    # only at the tick after it.
    plan = [(START, []),
            (START, [(1300, 1360)]),
            (1360, [(1340, 1330)]),
            (1330, [(1340, 1500)]),
            (1500, [(STEP - 2, 1400)]),
            (1400, [(STEP - 1, 1450)]),
            (1400, []),
            (1450, [(1600, 3)]),
            (3, []),
            (3, [])]
    zero = [(0, 0)] * 128
    in_cycle_one = False
    for s, (start, writes) in enumerate(plan):
        if not in_cycle_one:
            c.emit("c", 0)
            c.emit("a", 1 if s else 0)
        c.emit("c", 1)
        c.emit("a", 0)
        events = [(start, "run"), (start + end, "a", 0), (start + end + 1, "a", 1)]
        # steps that start at 3 read the partials after their own run
        if s:
            events.append((300 if start == 3 else PINJ_READ, "p"))
        for cycle, value in writes:
            events.append((cycle, "w", block(s % 4, 1), value))
        for cycle, *line in sorted(events, key=lambda event: event[0]):
            c.emit("c", cycle)
            if line[0] == "run":
                words, _ = run_program(c.engines, c.program, zero)
                for index, data in words:
                    c.emit("i", index, c18(data))
            elif line[0] == "p":
                c.read_all_pinj()
            else:
                c.emit(*line)
        in_cycle_one = any(cycle == STEP - 1 for cycle, _ in writes)

    # The scheduler stops in an armed step and holds step_cycle at 0. The
    # copy taken at a tick with ENGINE_START at 3 must not match it, or the
    # program would restart in every cycle.
    c.emit("c", 500)
    c.emit("S")
    c.emit("t", 300)
    c.read(block(0, 2), 0)
    c.emit("a", 1)
    c.write(block(0, 0), 0)
    c.emit("L", STEP)
    c.emit("c", PINJ_READ)
    c.read_all_pinj()
    c.emit("q")
    c.emit("k", 0)

    # A stop before the start leaves the step armed, and the first tick
    # after the restart counts it as an overrun although RUN is clear.
    c.write(block(2, 1), START)
    c.write(block(0, 0), 1)
    c.emit("L", STEP)
    c.emit("c", 100)
    c.emit("S")
    c.emit("t", 50)
    c.read(block(0, 2), 0)
    c.write(block(0, 0), 0)
    c.emit("L", STEP)
    c.emit("t", 5)
    c.read(block(0, 2), 0b00100)
    c.emit("k", 1)
    c.write(block(0, 2), 0b00100)
    c.read(block(0, 1), START)
    c.check_memories()
    return c


def build(folder):
    self_check()
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for c in (case_operands(), case_arithmetic(), case_negate(), case_timing()):
        c.load()
        c.run_steps(2)
        c.check_memories()
        paths.append(c.save(folder))
    for c in (case_pole_zero(),):
        c.load()
        c.run_steps(4)
        c.check_memories()
        paths.append(c.save(folder))
    for seed, length, steps in ((1, 511, 3), (2, 480, 3), (3, 300, 4)):
        c = case_random(seed, length, steps)
        c.load()
        c.run_steps(steps)
        c.check_memories()
        paths.append(c.save(folder))
    paths.append(case_port_map().save(folder))
    paths.append(case_live_writes().save(folder))
    paths.append(case_park_queue().save(folder))
    paths.append(case_control().save(folder))
    paths.append(case_reset().save(folder))
    paths.append(case_overlap().save(folder))
    paths.append(case_live_start().save(folder))
    return paths


if __name__ == "__main__":
    for p in build(sys.argv[1]):
        print(p)
