import math
import os
import shutil
import tempfile

import numpy as np

from .breakers import HEADER_WORDS, POLES_PER_SET, SLOT_WORDS, TAIL_WORDS
from .case import GROUND, CaseError

MAGIC = 0x4D52
C18_MAX = (1 << 17) - 1
PORT_BITS = 35
PORT_MAX = (1 << (PORT_BITS - 1)) - 1
SLOT_BYTES = 2 * SLOT_WORDS
NO_NODE = 127


def round_away(x):
    return np.sign(x) * np.floor(np.abs(x) + 0.5)


def quantize(values, bits=18, what="value"):
    values = np.asarray(values, dtype=complex)
    re, im = round_away(values.real), round_away(values.imag)
    limit = (1 << (bits - 1)) - 1
    worst = max(np.max(np.abs(re), initial=0), np.max(np.abs(im), initial=0))
    if worst > limit:
        raise CaseError(f"{what} overflows {bits} bits ({int(worst)} > {limit})")
    return re.astype(np.int64), im.astype(np.int64)


def split_ports(re, im):
    """35-bit W to its table entries, Wh = W >>> 17 then Wl = W[16:0] for each W."""
    re, im = np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)
    table_re = np.empty(2 * len(re), dtype=np.int64)
    table_im = np.empty(2 * len(im), dtype=np.int64)
    table_re[0::2], table_re[1::2] = re >> 17, re & 0x1FFFF
    table_im[0::2], table_im[1::2] = im >> 17, im & 0x1FFFF
    return table_re, table_im


def subset_blocks():
    """Port-matrix table layout: (mask, positions, offset) in mask order."""
    offset = 0
    table = []
    for mask in range(1, 64):
        positions = [k for k in range(POLES_PER_SET) if mask >> k & 1]
        table.append((mask, positions, offset))
        offset += len(positions) ** 2
    return table, offset


# SLOT PACKING

def pack_entries(re, im):
    """Four C18 entries to nine little-endian 16-bit words."""
    count = len(re)
    padded = -(-count // 4) * 4
    words = np.zeros(padded, dtype=object)
    for index in range(count):
        words[index] = (int(re[index]) & 0x3FFFF) << 18 | (int(im[index]) & 0x3FFFF)
    out = []
    for group in range(padded // 4):
        value = 0
        for e in range(4):
            value |= int(words[4 * group + e]) << (36 * e)
        out += [(value >> (16 * w)) & 0xFFFF for w in range(9)]
    return out


def pack_slot(nodes, lanes, matrix, pole_sets):
    """matrix: (re, im) column-major; pole_sets: list of (poles, pairs, (re, im) entries)."""
    words = [0] * SLOT_WORDS
    words[0:4] = [MAGIC, nodes, lanes, len(pole_sets)]
    if len(pole_sets) > (HEADER_WORDS - 4) // POLES_PER_SET:
        raise CaseError(f"{len(pole_sets)} pole sets do not fit the slot header")
    body = pack_entries(*matrix)
    for m, (poles, pairs, entries) in enumerate(pole_sets):
        for k in range(POLES_PER_SET):
            if k < len(poles) and poles[k] >= 0:
                p, q = pairs[k]
                words[4 + 6 * m + k] = p | (NO_NODE if q == GROUND else q) << 7 | 1 << 15
            tail = SLOT_WORDS - TAIL_WORDS + 3 * m + k // 2
            number = poles[k] if k < len(poles) and poles[k] >= 0 else 0xFF
            words[tail] |= number << (8 * (k % 2))
        body += pack_entries(*entries)
    end = HEADER_WORDS + len(body)
    if end > SLOT_WORDS - TAIL_WORDS:
        raise CaseError(f"a slot of {nodes} nodes with {len(pole_sets)} pole sets needs {2 * end} bytes, "
                        f"more than the {SLOT_BYTES}-byte pitch leaves")
    words[HEADER_WORDS:end] = body
    return np.array(words, dtype="<u2").tobytes()


# TEXT FILES

def c36(re, im):
    return ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)


def write_lines(path, lines):
    with open(path, "w", encoding="ascii") as handle:
        handle.write("".join(line + "\n" for line in lines))


def doubles(values):
    return [f"{v.real:.17g} {v.imag:.17g}" for v in np.asarray(values, dtype=complex)]


def hex36(value):
    return f"{int(value) & ((1 << 36) - 1):09x}"


def write_folder(outdir, files):
    """Write every file into a fresh folder next to outdir, then move it in place."""
    parent = os.path.dirname(os.path.abspath(outdir)) or "."
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".casecomp-", dir=parent)
    try:
        for name, content in files.items():
            path = os.path.join(staging, name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            if isinstance(content, bytes):
                with open(path, "wb") as handle:
                    handle.write(content)
            else:
                write_lines(path, content)
        if os.path.isdir(outdir):
            shutil.rmtree(outdir)
        os.replace(staging, outdir)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise


def ceil_log2(x):
    return 0 if x <= 1 else math.ceil(math.log2(x))
