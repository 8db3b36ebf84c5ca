import argparse
import os
import sys

import numpy as np
import yaml

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from emt import MODEL_STEP, Emt  # noqa: E402

SAMPLES_PER_STEP = 25
AVERAGE = 50            # samples, two steps, applied twice
HALF_CYCLE = 8333       # samples
READING = 0.02          # of the peak within half a cycle
RANGE = 0.001           # of the channel's full scale
SETTLE = 7              # steps left out after a switching instant
TAIL_STEPS = 256        # a tail runs for 255 steps after its pole's zero


def case_moves(case):
    """Switching instants of the case's schedule in seconds, as the model times them.

    A command taken in step n moves the contacts OPEN_STEPS or CLOSE_STEPS later.
    A make at the tick of step m is seen by the trapezoidal rule as the mean of
    the step before and after it, so the EMT makes half a step earlier. A parting
    at the tick of step m lets the pole interrupt at any zero after that tick."""
    names = {b["name"]: k for k, b in enumerate(case["breakers"])}
    makes, parts = [], []
    for group in case["schedule"]:
        step = round(group["at_ms"] * 1e-3 / MODEL_STEP)
        for name in group.get("close") or []:
            b = case["breakers"][names[name]]
            makes.append(((step + round(b["closing_ms"] * 1e-3 / MODEL_STEP) - 0.5) * MODEL_STEP, names[name]))
        for name in group.get("open") or []:
            b = case["breakers"][names[name]]
            parts.append(((step + round(b["opening_ms"] * 1e-3 / MODEL_STEP)) * MODEL_STEP, names[name]))
    return makes, parts


def run_emt(case, steps, dt=1e-6):
    emt = Emt(case, dt)
    channels = []
    for output in case["outputs"]:
        if "node" in output:
            channels.append(("node", emt.net.node_of(output["node"])))
        else:
            channels.append(("current", emt.net.port_of(output["current"])))
    every = int(round(1e-6 / dt))
    record = []

    def keep(time, volts, current):
        record.append([volts[k] if kind == "node" else current[k] for kind, k in channels])
    makes, parts = case_moves(case)
    emt.run(steps * MODEL_STEP, makes, parts, keep, every)
    switching = sorted([t for t, _ in makes] + [t for t, _ in emt.zeros])
    return np.array(record), switching, emt


def read_samples(path, channels, steps):
    columns = [0, 1] + [2 + c for c in range(channels)] + [34 + c for c in range(channels)]
    data = np.loadtxt(path, delimiter=",", skiprows=1, usecols=columns, max_rows=steps * SAMPLES_PER_STEP)
    index = (data[:, 0] * SAMPLES_PER_STEP + np.floor(data[:, 1] / 75)).astype(int)
    fixed = np.zeros((steps * SAMPLES_PER_STEP, channels))
    double = np.zeros_like(fixed)
    keep = index < len(fixed)
    fixed[index[keep]] = data[keep, 2:2 + channels]
    double[index[keep]] = data[keep, 2 + channels:]
    return fixed, double


def running_peak(values, half):
    """Maximum of non-negative values within half samples either side, by
    block prefix and suffix maxima over blocks of the window's width."""
    width = 2 * half + 1
    padded = np.concatenate([np.zeros(half), values, np.zeros(half + width)])
    blocks = padded[:len(padded) // width * width].reshape(-1, width)
    prefix = np.maximum.accumulate(blocks, axis=1).ravel()
    suffix = np.maximum.accumulate(blocks[:, ::-1], axis=1)[:, ::-1].ravel()
    start = np.arange(len(values))
    return np.maximum(suffix[start], prefix[start + width - 1])


def compared(model, reference, full_scale, switching):
    """Departure per sample, its two-step average taken twice, the limit, and
    the samples left out after each switching instant (in seconds)."""
    count = min(len(model), len(reference))
    d = model[:count] - reference[:count]
    kernel = np.ones(AVERAGE) / AVERAGE
    averaged = np.convolve(np.convolve(d, kernel), kernel)[:count]
    magnitude = np.abs(reference[:count])
    peak = running_peak(magnitude, HALF_CYCLE)
    limit = READING * peak + RANGE * full_scale
    steps = np.arange(count) / SAMPLES_PER_STEP
    excluded = steps < SETTLE
    for instant in switching:
        s = instant / MODEL_STEP
        excluded |= (steps >= s) & (steps < s + SETTLE)
    return d, averaged, limit, excluded


def departure(model, reference, full_scale, switching):
    """Largest two-step averaged departure over its limit, with the departure,
    the limit and the sample."""
    _, averaged, limit, excluded = compared(model, reference, full_scale, switching)
    ratio = np.where(excluded, 0.0, np.abs(averaged) / limit)
    k = int(np.argmax(ratio))
    return ratio[k], averaged[k], limit[k], k


def tail_departure(model, reference, full_scale, switching, zeros):
    """Over the tails, from SETTLE steps after each EMT zero to the tail's
    end: the largest departure of a single sample, the largest swing of the
    departure while one envelope is held (the sawtooth), and the largest
    averaged departure over its limit with its sample. A hold lasts one step
    from the envelope's arrival, so the swing is taken over steps at every
    offset, and the offset with the smallest swing is the one that holds no
    update."""
    d, averaged, limit, excluded = compared(model, reference, full_scale, switching)
    steps = np.arange(len(d)) / SAMPLES_PER_STEP
    inside = np.zeros(len(d), dtype=bool)
    for instant in zeros:
        s = instant / MODEL_STEP
        inside |= (steps >= s + SETTLE) & (steps < s + TAIL_STEPS)
    inside &= ~excluded
    swing = np.inf
    for offset in range(SAMPLES_PER_STEP):
        whole = (len(d) - offset) // SAMPLES_PER_STEP * SAMPLES_PER_STEP
        held = d[offset:offset + whole].reshape(-1, SAMPLES_PER_STEP)
        kept = inside[offset:offset + whole].reshape(-1, SAMPLES_PER_STEP).all(axis=1)
        swing = min(swing, np.max(np.ptp(held[kept], axis=1), initial=0.0))
    ratio = np.where(inside, np.abs(averaged) / limit, 0.0)
    k = int(np.argmax(ratio))
    return np.max(np.abs(d[inside]), initial=0.0), swing, ratio[k], k


def windows(switching, steps):
    """Report windows in steps: before the first switching, then from each
    switching instant to the next, and after the last."""
    edges = [0] + [s / MODEL_STEP for s in switching] + [steps]
    return list(zip(edges[:-1], edges[1:]))


def main():
    parser = argparse.ArgumentParser(
        description="Output samples of a compiled case (mrts_model --samples) against an EMT run of its case file, "
                    "with the limit of the analog I/O chapter (Accuracy against an EMT run).")
    parser.add_argument("case")
    parser.add_argument("samples")
    parser.add_argument("--steps", type=int, default=None)
    parser.add_argument("--dt", type=float, default=1e-6)
    parser.add_argument("--cache", help="keep the EMT run in this .npz file and reuse it")
    args = parser.parse_args()
    with open(args.case) as handle:
        case = yaml.safe_load(handle)
    steps = args.steps or round(case["run_ms"] * 1e-3 / MODEL_STEP)
    outputs = case["outputs"]
    if args.cache and os.path.exists(args.cache):
        saved = np.load(args.cache)
        reference, switching, zeros = saved["reference"], list(saved["switching"]), saved["zeros"]
    else:
        reference, switching, emt = run_emt(case, steps, args.dt)
        zeros = np.array(emt.zeros)
        if args.cache:
            np.savez(args.cache, reference=reference, switching=np.array(switching), zeros=zeros)
    fixed, double = read_samples(args.samples, len(outputs), steps)
    scale = np.array([o["full_scale"] for o in outputs]) / 32767.0
    fixed *= scale
    double *= scale

    print("EMT zeros (steps): " + ", ".join(f"pole {int(p)} at {t / MODEL_STEP:.3f}" for t, p in zeros))
    passed = failed = 0
    for k, output in enumerate(outputs):
        name = output.get("node") or output.get("current")
        for run, samples in (("fixed", fixed), ("double", double)):
            ratio, value, limit, sample = departure(samples[:, k], reference[:, k], output["full_scale"], switching)
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            passed += verdict == "PASS"
            failed += verdict == "FAIL"
            print(f"{verdict} {case['name']} {name} {run}: {ratio:.3f} of the limit, {value:+.4f} pu against "
                  f"{limit:.4f} pu at step {sample / SAMPLES_PER_STEP:.2f}")

    # The held tails, each sample against the EMT run and after the filter
    for k, output in enumerate(outputs):
        name = output.get("node") or output.get("current")
        for run, samples in (("fixed", fixed), ("double", double)):
            worst, swing, ratio, sample = tail_departure(samples[:, k], reference[:, k], output["full_scale"],
                                                         switching, [t for t, _ in zeros])
            print(f"TAIL {case['name']} {name} {run}: sample departure {worst:.4f} pu, sawtooth {swing:.4f} pu, "
                  f"averaged {ratio:.3f} of the limit at step {sample / SAMPLES_PER_STEP:.2f}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
