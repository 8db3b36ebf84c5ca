import numpy as np

from .program import ENGINES

def rshr(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, x))


def decode(word):
    return {
        "op": word >> 60 & 0xF, "asel": word >> 58 & 3, "a": word >> 49 & 0x1FF,
        "bsel": word >> 47 & 3, "b": word >> 38 & 0x1FF, "conj": word >> 37 & 1,
        "neg": word >> 36 & 1, "real": word >> 35 & 1, "dst": word >> 26 & 0x1FF,
        "shift": word >> 20 & 0x3F,
    }


class Engines:
    """Four engines running one program, in doubles on the raw scale or in integers."""

    def __init__(self, program_words, params, data, portmap, exact=False):
        self.code = [decode(w) for w in program_words]
        self.exact = exact
        self.portmap = portmap
        if exact:
            self.params = [[(int(round(v.real)), int(round(v.imag))) for v in row] for row in params]
            self.data = [[(int(round(v.real)), int(round(v.imag))) for v in row] for row in data]
        else:
            self.params = np.array(params, dtype=complex)
            self.data = np.array(data, dtype=complex)
        self.max_acc = 0.0
        self.max_data = 0.0
        self.peak = np.zeros(256)

    # DOUBLE PRECISION

    def run_double(self, volts, pinj, published, pole_zero=0):
        """volts[e][port] and pinj[e][port] on the raw scales; published gets (index, value)."""
        acc = np.zeros(ENGINES, dtype=complex)
        params, data = self.params, self.data
        for ins in self.code:
            op = ins["op"]
            if op == 15:
                break
            if op == 0:
                continue
            if op in (1, 2):
                a = (params[:, ins["a"]] if ins["asel"] == 0 else
                     data[:, ins["a"]] / 2.0 ** 18 if ins["asel"] == 1 else volts[:, ins["a"]])
                b = (data[:, ins["b"]] / 2.0 ** 18 if ins["bsel"] == 0 else
                     volts[:, ins["b"]] if ins["bsel"] == 1 else params[:, ins["b"]])
                if ins["conj"]:
                    b = np.conj(b)
                product = -a * b if ins["neg"] else a * b
                acc = product if op == 1 else acc + product
                self.max_acc = max(self.max_acc, np.max(np.abs(np.concatenate([acc.real, acc.imag]))))
            elif op == 3:
                acc = data[:, ins["b"]] * (-1.0 if ins["neg"] else 1.0) * 2.0 ** ins["shift"]
            elif op == 4:
                acc = acc + data[:, ins["b"]] * (-1.0 if ins["neg"] else 1.0) * 2.0 ** ins["shift"]
                self.max_acc = max(self.max_acc, np.max(np.abs(np.concatenate([acc.real, acc.imag]))))
            elif op == 5:
                value = acc / 2.0 ** ins["shift"]
                data[:, ins["dst"]] = value.real if ins["real"] else value
                worst = np.max(np.abs(np.concatenate([value.real, value.imag])))
                self.max_data = max(self.max_data, worst)
                self.peak[ins["dst"]] = max(self.peak[ins["dst"]], worst)
            elif op == 6:
                pinj[:, ins["dst"]] += acc / 2.0 ** ins["shift"]
            elif op == 8:
                for e in range(ENGINES):
                    if stz_flagged(params[e, ins["b"]].real, pole_zero):
                        data[e, ins["dst"]] = 0
            elif op == 7:
                for e in range(ENGINES):
                    published[ins["dst"] + 64 * e] = acc[e] / 2.0 ** ins["shift"]

    # INTEGER

    def run_exact(self, volts, pinj, published, pole_zero=0):
        for e in range(ENGINES):
            ar = ai = 0
            params, data = self.params[e], self.data[e]
            for ins in self.code:
                op = ins["op"]
                if op == 15:
                    break
                if op == 0:
                    continue
                if op in (1, 2):
                    a = (params[ins["a"]] if ins["asel"] == 0 else
                         narrow(data[ins["a"]]) if ins["asel"] == 1 else volts[e][ins["a"]])
                    b = (narrow(data[ins["b"]]) if ins["bsel"] == 0 else
                         volts[e][ins["b"]] if ins["bsel"] == 1 else params[ins["b"]])
                    br, bi = b[0], -b[1] if ins["conj"] else b[1]
                    pr, pi = a[0] * br - a[1] * bi, a[0] * bi + a[1] * br
                    if ins["neg"]:
                        pr, pi = -pr, -pi
                    ar, ai = (pr, pi) if op == 1 else (wrap48(ar + pr), wrap48(ai + pi))
                elif op in (3, 4):
                    d = data[ins["b"]]
                    sign = -1 if ins["neg"] else 1
                    base = (0, 0) if op == 3 else (ar, ai)
                    ar = wrap48(base[0] + sign * (d[0] << ins["shift"]))
                    ai = wrap48(base[1] + sign * (d[1] << ins["shift"]))
                elif op == 5:
                    s = ins["shift"]
                    data[ins["dst"]] = (sat(rshr(ar, s), 36), 0 if ins["real"] else sat(rshr(ai, s), 36))
                elif op == 6:
                    s = ins["shift"]
                    old = pinj[e][ins["dst"]]
                    pinj[e][ins["dst"]] = (sat(old[0] + sat(rshr(ar, s), 32), 32),
                                           sat(old[1] + sat(rshr(ai, s), 32), 32))
                elif op == 7:
                    s = ins["shift"]
                    published[ins["dst"] + 64 * e] = (sat(rshr(ar, s), 18), sat(rshr(ai, s), 18))
                elif op == 8 and stz_flagged(params[ins["b"]][0], pole_zero):
                    data[ins["dst"]] = (0, 0)


def stz_flagged(word, pole_zero):
    """STZ pole rule on re(P[b]): bit 5 means no pole, bits 4:0 the pole."""
    k = int(round(word))
    return not k >> 5 & 1 and bool(pole_zero >> (k & 31) & 1)


def narrow(d):
    return sat(rshr(d[0], 18), 18), sat(rshr(d[1], 18), 18)


def wrap48(x):
    x &= (1 << 48) - 1
    return x - (1 << 48) if x >> 47 else x
