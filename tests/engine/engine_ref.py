OPS = {"NOP": 0, "MUL": 1, "MAC": 2, "LDA": 3, "ADD": 4, "STD": 5,
       "INJ": 6, "PUB": 7, "STZ": 8, "END": 15}

D_VISIBLE = 10          # issue distance at which a D write is seen
NO_NODE = 127           # port map entry that reads zero and drops INJ
P_QUEUE = 64            # parked P writes


def wrap(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def rshr(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def narrow(d):
    return sat(rshr(d, 18), 18)


def unsigned(x, n):
    return x & ((1 << n) - 1)


def c18(z):
    return unsigned(z[0], 18) << 18 | unsigned(z[1], 18)


def c32(z):
    return unsigned(z[0], 32) << 32 | unsigned(z[1], 32)


def encode(op, asel=0, a=0, bsel=0, b=0, conj=0, neg=0, real=0, dst=0,
           shift=0):
    return (OPS[op] << 60 | asel << 58 | a << 49 | bsel << 47 | b << 38 |
            conj << 37 | neg << 36 | real << 35 | dst << 26 | shift << 20)


def decode(word):
    return dict(op=word >> 60 & 15, asel=word >> 58 & 3, a=word >> 49 & 511,
                bsel=word >> 47 & 3, b=word >> 38 & 511, conj=word >> 37 & 1,
                neg=word >> 36 & 1, real=word >> 35 & 1,
                dst=word >> 26 & 511, shift=word >> 20 & 63)


class Engine:
    def __init__(self, index, p, d, port_map):
        self.index = index
        self.p = list(p)                 # 512 x (re, im), 18 bits
        self.d = list(d)                 # 256 x (re, im), 36 bits
        self.port_map = list(port_map)   # 128 local ports to nodes
        self.pinj = [(0, 0)] * 128
        self.acc = (0, 0)
        self.v_ready = None              # node -> first issue index allowed

    def node(self, port, issue=None):
        n = self.port_map[port & 127]
        if self.v_ready is not None and issue is not None and n != NO_NODE:
            assert issue >= self.v_ready[n], "V[%d] of node %d read too early" % (port, n)
        return n

    def voltage(self, port, v, issue):
        n = self.node(port, issue)
        return (0, 0) if n == NO_NODE else v[n]

    def operand_a(self, i, v, issue=None):
        if i["asel"] == 0:
            return self.p[i["a"]]
        if i["asel"] == 1:
            re, im = self.d[i["a"] & 255]
            return narrow(re), narrow(im)
        if i["asel"] == 2:
            return self.voltage(i["a"], v, issue)
        return 0, 0

    def operand_b(self, i, v, issue=None):
        if i["bsel"] == 0:
            re, im = self.d[i["b"] & 255]
            z = narrow(re), narrow(im)
        elif i["bsel"] == 1:
            z = self.voltage(i["b"], v, issue)
        elif i["bsel"] == 2:
            z = self.p[i["b"]]
        else:
            z = 0, 0
        return (z[0], -z[1]) if i["conj"] else z

    def read_pinj(self, addr):
        value = self.pinj[addr]
        self.pinj[addr] = (0, 0)
        return value

    def reset(self):
        # P, D and the program are kept
        self.acc = (0, 0)
        self.pinj = [(0, 0)] * 128
        self.port_map = [NO_NODE] * 128


def run_program(engines, program, v, pole_zero=lambda issue: 0, written=None,
                p_writes=()):
    """Run one step of the program on every engine. pole_zero(i) is the flag
    word in the issue cycle of instruction i. With written set, a reset stops
    the step and only the first written instructions take effect. p_writes
    holds host P writes as (first instruction that sees it, engine, entry,
    value). Returns the element-current bus words in bus order as (index,
    data) pairs and the index of END."""
    published = []
    end = len(program)
    pending = []                          # (visible_at, engine, addr, value)
    p_pending = sorted(p_writes, key=lambda w: w[0])
    last_inj = {}                         # (engine, node) -> issue
    for issue, word in enumerate(program):
        for entry in [w for w in pending if w[0] <= issue]:
            engines[entry[1]].d[entry[2]] = entry[3]
            pending.remove(entry)
        while p_pending and p_pending[0][0] <= issue:
            _, e, entry, value = p_pending.pop(0)
            engines[e].p[entry] = value
        if issue == written:
            break
        i = decode(word)
        op = i["op"]
        if op == OPS["END"]:
            end = issue
            break
        words = []
        for e in engines:
            pole = e.p[i["b"]][0] & 63            # k[5:0], k = re(P[b])
            clear = (op == OPS["STZ"] and pole < 32 and
                     pole_zero(issue) >> pole & 1)
            if op in (OPS["MUL"], OPS["MAC"]):
                ar, ai = e.operand_a(i, v, issue)
                br, bi = e.operand_b(i, v, issue)
                pr, pi = ar * br - ai * bi, ar * bi + ai * br
                if i["neg"]:
                    pr, pi = -pr, -pi
                if op == OPS["MAC"]:
                    pr, pi = pr + e.acc[0], pi + e.acc[1]
                e.acc = wrap(pr, 48), wrap(pi, 48)
            elif op in (OPS["LDA"], OPS["ADD"]):
                dr, di = e.d[i["b"] & 255]
                s = i["shift"] & 15
                sign = -1 if i["neg"] else 1
                base = e.acc if op == OPS["ADD"] else (0, 0)
                e.acc = (wrap(base[0] + sign * (dr << s), 48),
                         wrap(base[1] + sign * (di << s), 48))
            elif op == OPS["STD"]:
                re = sat(rshr(e.acc[0], i["shift"]), 36)
                im = 0 if i["real"] else sat(rshr(e.acc[1], i["shift"]), 36)
                pending.append((issue + D_VISIBLE, e.index, i["dst"] & 255, (re, im)))
            elif clear:
                pending.append((issue + D_VISIBLE, e.index, i["dst"] & 255, (0, 0)))
            elif op == OPS["INJ"] and e.node(i["dst"]) != NO_NODE:
                n = e.node(i["dst"])
                assert issue - last_inj.get((e.index, n), -99) >= 10, \
                    "INJ to node %d of engine %d within 10 cycles" % (n, e.index)
                last_inj[e.index, n] = issue
                old = e.pinj[n]
                e.pinj[n] = (
                    sat(old[0] + sat(rshr(e.acc[0], i["shift"]), 32), 32),
                    sat(old[1] + sat(rshr(e.acc[1], i["shift"]), 32), 32))
            elif op == OPS["PUB"]:
                words.append(((i["dst"] + 64 * e.index) & 255,
                              (sat(rshr(e.acc[0], i["shift"]), 18),
                               sat(rshr(e.acc[1], i["shift"]), 18))))
        published.extend(words)
    for entry in pending:
        engines[entry[1]].d[entry[2]] = entry[3]
    for _, e, entry, value in p_pending:
        engines[e].p[entry] = value
    return published, end


def holds_p(word, entry):
    """An instruction in stage 0 holds a P write to an entry named by its a
    or b field, whatever it reads. NOP, END and codes 9 to 14 hold none."""
    i = decode(word)
    return OPS["MUL"] <= i["op"] <= OPS["STZ"] and entry in (i["a"], i["b"])


def land_p_writes(program, start, requests):
    """Host P writes in one step, landed by the rules of the engine chapter.
    requests holds (cycle, engine, entry, value) in host order, with the step
    cycle of the write's first word, or None for the cycle in which the
    previous write is acknowledged. The last word follows two cycles after
    the first, and the array decides on it in the next cycle, while
    instruction cycle - start is in the issue register. Returns the writes as
    p_writes of run_program and the cycles in which each kind of decision
    was seen."""
    end = next(k for k, word in enumerate(program) if decode(word)["op"] == OPS["END"])

    def held(cycle, entry):
        issue = cycle - start
        return 0 <= issue < end and holds_p(program[issue], entry)

    landed, seen = [], {}
    queue = []
    ready = requests[0][0]
    cycle = ready
    index = 0
    request = None
    while index < len(requests) or request or queue:
        if request is None and index < len(requests):
            first = requests[index][0]
            first = ready if first is None else first
            assert first >= ready, "write %d requested before the last one ends" % index
            if first == cycle:
                request = requests[index][1:]
                decide = cycle + 3
                index += 1
        parked = len(queue)
        if queue and not held(cycle, queue[0][1]):
            landed.append((cycle - start + 1,) + queue.pop(0))
            seen.setdefault("land parked" if queue else "land last parked", []).append(cycle)
        if request and cycle == decide:
            if parked == P_QUEUE:
                seen.setdefault("wait full", []).append(cycle)
                decide += 1
            else:
                if not parked and not held(cycle, request[1]):
                    landed.append((cycle - start + 1,) + request)
                    kind = "land at once" if 0 <= cycle - start < end else "land idle"
                elif not parked:
                    queue.append(request)
                    kind = "park held"
                else:
                    queue.append(request)
                    kind = "park behind last" if len(queue) == 1 else "park behind"
                seen.setdefault(kind, []).append(cycle)
                request = None
                ready = cycle + 1
        cycle += 1
    return landed, seen


def self_check():
    """Figures worked by hand from the rounding and saturation rules of the
    data formats chapter."""
    assert rshr(1, 1) == 1 and rshr(-1, 1) == 0
    assert rshr(3, 1) == 2 and rshr(-3, 1) == -1
    assert rshr(5, 2) == 1 and rshr(6, 2) == 2 and rshr(-6, 2) == -1
    assert rshr(7, 0) == 7
    assert rshr((1 << 47) - 1, 1) == 1 << 46
    assert rshr(-(1 << 47), 47) == -1 and rshr((1 << 46), 47) == 1
    assert sat(1 << 35, 36) == (1 << 35) - 1 and sat(-(1 << 40), 36) == -(1 << 35)
    assert narrow((1 << 35) - 1) == (1 << 17) - 1
    assert narrow(-(1 << 35)) == -(1 << 17)
    assert narrow(3 << 16) == 1 and narrow(-(3 << 16)) == -1
    assert wrap(1 << 47, 48) == -(1 << 47)
    assert wrap(-(-(1 << 35) << 12), 48) == -(1 << 47)
    assert wrap(-(-(1 << 35) << 11), 48) == 1 << 46


if __name__ == "__main__":
    self_check()
    print("engine_ref self check passed")
