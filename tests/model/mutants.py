#!/usr/bin/env python3

import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "model", "mutants")

# ROUNDING AND SATURATION FAULTS
# Each row is planted alone in a copy of model/, and the unit tests must fail.
MUTANTS = [
    ("rshr-truncates", "arith.h", "return (x + (int64_t(1) << (shift - 1))) >> shift;", "return x >> shift;"),
    ("rshr-half-down", "arith.h", "return (x + (int64_t(1) << (shift - 1))) >> shift;",
     "return (x + (int64_t(1) << (shift - 1)) - 1) >> shift;"),
    ("sat-high", "arith.h", "const Value high = (int64_t(1) << (bits - 1)) - 1;",
     "const Value high = (int64_t(1) << (bits - 1));"),
    ("sat-low", "arith.h", "const Value low = -(int64_t(1) << (bits - 1));",
     "const Value low = -(int64_t(1) << (bits - 1)) + 1;"),
    ("acc-no-wrap", "engine.cpp", "return {A::wrap(value.re, 48), A::wrap(value.im, 48)};", "return value;"),
    ("narrow-shift", "engine.cpp", "return crshr_sat<A>(word, 18, 18, kRoundNarrow);",
     "return crshr_sat<A>(word, 17, 18, kRoundNarrow);"),
    ("narrow-no-sat", "engine.cpp", "return crshr_sat<A>(word, 18, 18, kRoundNarrow);",
     "return crshr_sat<A>(word, 18, 19, kRoundNarrow);"),
    ("std-sat36", "engine.cpp", "Cx<V> value = crshr_sat<A>(acc, in.shift, 36, kRoundStore);",
     "Cx<V> value = crshr_sat<A>(acc, in.shift, 37, kRoundStore);"),
    ("inj-term-sat32", "engine.cpp", "const Cx<V> current = crshr_sat<A>(acc, in.shift, 32, kRoundInject);",
     "const Cx<V> current = crshr_sat<A>(acc, in.shift, 36, kRoundInject);"),
    ("inj-sum-sat32", "engine.cpp", "entry = {A::sat(base.re + current.re, 32), A::sat(base.im + current.im, 32)};",
     "entry = {base.re + current.re, base.im + current.im};"),
    ("pub-sat18", "engine.cpp", "published_[index] = crshr_sat<A>(acc, in.shift, 18, kRoundPublish);",
     "published_[index] = crshr_sat<A>(acc, in.shift, 19, kRoundPublish);"),
    ("d-latency", "engine.h", "constexpr int kDataLatency = 10;", "constexpr int kDataLatency = 9;"),
    ("x-shift", "network.h", "injection[j] = crshr_sat<A>(sum, data.node_shift[j], 35, kRoundX);",
     "injection[j] = crshr_sat<A>(sum, data.node_shift[j] + 1, 35, kRoundX);"),
    ("v-sat18", "network.h", "result.voltage[i] = crshr_sat<A>(accumulator[i], data.solve_shift, 18, kRoundV);",
     "result.voltage[i] = crshr_sat<A>(accumulator[i], data.solve_shift, 19, kRoundV);"),
    ("u-sat25", "network.h", "result.port_voltage[k] = {A::sat(p.re - q.re, 25), A::sat(p.im - q.im, 25)};",
     "result.port_voltage[k] = {A::sat(p.re - q.re, 26), A::sat(p.im - q.im, 26)};"),
    ("a-sat35", "network.h", "result.arcing_current[order[row]] = crshr_sat<A>(sum, data.port_shift, 35, kRoundA);",
     "result.arcing_current[order[row]] = crshr_sat<A>(sum, data.port_shift, 36, kRoundA);"),
    ("w-sat18", "analog.h", "const auto w = A::sat(A::rshr(y, 17), 18);", "const auto w = A::rshr(y, 17);"),
    ("code-sat16", "analog.h", "return A::sat(A::rshr(w * gain, 14), 16);", "return A::sat(A::rshr(w * gain, 14), 17);"),
    ("window-reciprocal", "analog.h", "reciprocal = (int64_t(1 << 20) + window.count / 2) / window.count;",
     "reciprocal = int64_t(1 << 20) / window.count;"),
    ("window-ur-sat18", "analog.h", "const V ur = A::sat(A::rshr(window.sum_re, 20), 18);",
     "const V ur = A::rshr(window.sum_re, 20);"),
    ("sine-index", "phase.h", "const uint32_t index = theta >> 20;", "const uint32_t index = (theta + (1u << 19)) >> 20;"),
    ("stz-ignored", "engine.cpp", "if (!(pole >> 5 & 1) && pole_zero >> (pole & 31) & 1) {",
     "if (!(pole >> 5 & 1) && pole_zero >> (pole & 31) & 1 && in.op == OP_NOP) {"),
    ("stz-pole-bits", "engine.cpp", "if (!(pole >> 5 & 1) && pole_zero >> (pole & 31) & 1) {",
     "if (!(pole >> 5 & 1) && pole_zero >> (pole & 15) & 1) {"),
    ("lda-neg-ignored", "engine.cpp", "                if (in.neg)\n                    value = {-value.re, -value.im};\n",
     ""),
    ("add-neg-product-only", "engine.cpp", "                if (in.neg)\n                    value = {-value.re, -value.im};\n",
     "                if (in.neg && in.op == OP_LDA)\n                    value = {-value.re, -value.im};\n"),
    ("pole-sign-narrow", "network.h",
     "return {A::mul(arcing.re, r.re) - A::mul(arcing.im, r.im), A::mul(arcing.re, r.im) + A::mul(arcing.im, r.re)};",
     "return {A::mul(A::asr(arcing.re, 17), r.re) - A::mul(A::asr(arcing.im, 17), r.im), "
     "A::mul(arcing.re, r.im) + A::mul(arcing.im, r.re)};"),
    ("pole-flag-late", "simulator.cpp", "engines.run_step(data_, n, solve_.voltage, pole_zero_);",
     "engines.run_step(data_, n, solve_.voltage, 0);"),
    ("stz-no-pole-bit-ignored", "engine.cpp", "if (!(pole >> 5 & 1) && pole_zero >> (pole & 31) & 1) {",
     "if (pole_zero >> (pole & 31) & 1) {"),
    ("stz-pole-from-a", "engine.cpp", "const int64_t pole = std::llround(A::to_double(parameter[e][in.b].re));",
     "const int64_t pole = in.a;"),
    ("stz-pole-from-engine-0", "engine.cpp", "const int64_t pole = std::llround(A::to_double(parameter[e][in.b].re));",
     "const int64_t pole = std::llround(A::to_double(parameter[0][in.b].re));"),
    ("stz-clears-every-engine", "engine.cpp", "            if (write.written[e])\n", ""),
    ("demod-gain-shift", "analog.h",
     "return {A::sat(A::rshr(envelope.re * gain, 4), 32), A::sat(A::rshr(envelope.im * gain, 4), 32)};",
     "return {A::sat(A::rshr(envelope.re * gain, 12), 32), A::sat(A::rshr(envelope.im * gain, 12), 32)};"),
    ("set-shift", "analog.h", "constexpr int kQuadratureShift = 16;", "constexpr int kQuadratureShift = 15;"),
    ("set-factor", "analog.h", "        return 75675;", "        return 75674;"),
    ("set-half-rounded", "analog.h", "const Cx<V> half{A::asr(p.re - m.re, 1), A::asr(p.im - m.im, 1)};",
     "const Cx<V> half{A::rshr(p.re - m.re, 1), A::rshr(p.im - m.im, 1)};"),
    ("set-e-sat18", "analog.h", "A::sat(level[k].im + A::rshr(half.re * factor, kQuadratureShift), 18)};",
     "A::sat(level[k].im + A::rshr(half.re * factor, kQuadratureShift), 19)};"),
    ("set-ignored", "simulator.cpp", "const auto envelope = set_envelopes<A>(level, data_.dut_sets);",
     "const auto envelope = set_envelopes<A>(level, 0);"),
    ("sets-register-ignored", "case.cpp", "            data.dut_sets = uint32_t(value);", "            ;"),
    ("zero-counts-negative", "breaker.cpp", "(now < 0.0) != (last_current_[pole] < 0.0)",
     "(now <= 0.0) != (last_current_[pole] <= 0.0)"),
    ("fine-half-square", "phase.h", "const int64_t e = F::rshr(d * d, 28);", "const int64_t e = F::rshr(d * d, 27);"),
    ("real-window-late", "network.h", "return d == 1 ? int64_t(1) << 23 : 0;", "return d == 2 ? int64_t(1) << 23 : 0;"),
    ("port-entry-join", "arith.h", "return {high.re * 131072 + low.re, high.im * 131072 + low.im};",
     "return {high.re * 262144 + low.re, high.im * 131072 + low.im};"),
    ("port-sum-48", "network.h", "                sum.re += product.re;\n",
     "                sum.re = A::wrap(sum.re + product.re, 48);\n"),
]

# TEST CIRCUIT BUILDER
# Planted in a copy of tests/model, for faults that the builder's program carries.
CIRCUIT_MUTANTS = []

# Unreachable clamps, kept listed: with N of 16 or more R[N] is at most 2^16,
# so ar never exceeds ur, and with E and G of 18 bits E G / 2^4 never exceeds
# 31 bits. Seven C32 terms stay below 2^34, so X35 never clamps for any r_j.
EQUIVALENT = [
    ("x-sat35", "network.h", "injection[j] = crshr_sat<A>(sum, data.node_shift[j], 35);"),
    ("window-ar-sat18", "analog.h",
     "return {A::sat(A::rshr(ur * reciprocal, 16), 18), A::sat(A::rshr(ui * reciprocal, 16), 18)};"),
    ("window-i-sat32", "analog.h",
     "return {A::sat(A::rshr(envelope.re * gain, 4), 32), A::sat(A::rshr(envelope.im * gain, 4), 32)};"),
]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def outcome(log):
    """Names of the failed checks and the number of runners that finished."""
    with open(log) as f:
        lines = f.read().splitlines()
    failed = {line.split(": got ")[0] for line in lines if line.startswith("FAIL")}
    finished = sum(1 for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line))
    return failed, finished


def build_and_test(copy, source, tests):
    make = ["make", "-s", "-C", os.path.join(ROOT, "model"), f"SOURCE={source}", f"TESTS={tests}", f"BUILD={copy}",
            "-j4"]
    if run(make + ["all"], os.path.join(copy, "build.log")) != 0:
        return None
    run(make + ["test"], os.path.join(copy, "test.log"))
    return outcome(os.path.join(copy, "test.log"))


def copy_tree(name):
    copy = os.path.join(BUILD, name)
    source = os.path.join(copy, "model")
    tests = os.path.join(copy, "tests")
    shutil.copytree(os.path.join(ROOT, "model"), source)
    shutil.copytree(os.path.join(ROOT, "tests", "model"), tests)
    return copy, source, tests


# A test that already fails unmutated would catch every mutant, so a mutant
# is caught only by a check that passes on the unmutated model, or by a runner
# that no longer finishes.
def plant(mutant, baseline, folder="model"):
    name, filename, old, new = mutant
    copy, source, tests = copy_tree(name)
    path = os.path.join(source if folder == "model" else tests, filename)
    with open(path) as f:
        text = f.read()
    if text.count(old) != 1:
        return f"{name}: anchor found {text.count(old)} times in {filename}, cannot plant", False
    with open(path, "w") as f:
        f.write(text.replace(old, new))
    result = build_and_test(copy, source, tests)
    if result is None:
        return f"{name}: does not build, see {copy}/build.log", False
    failed, finished = result
    caught = bool(failed - baseline[0]) or finished < baseline[1]
    return f"{name}: {'caught' if caught else 'SURVIVED'}", caught


def main():
    shutil.rmtree(BUILD, ignore_errors=True)
    os.makedirs(BUILD)
    baseline = build_and_test(*copy_tree("unmutated"))
    if baseline is None:
        print(f"unmutated model does not build, see {BUILD}/unmutated/build.log")
        return 1
    for check in sorted(baseline[0]):
        print(f"unmutated: {check}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda m: plant(m, baseline), MUTANTS))
        results += list(pool.map(lambda m: plant(m, baseline, "tests"), CIRCUIT_MUTANTS))
    for line, _ in results:
        print(line)
    for name, _, _ in EQUIVALENT:
        print(f"{name}: equivalent, not planted")
    caught = sum(1 for _, ok in results if ok)
    total = len(MUTANTS) + len(CIRCUIT_MUTANTS)
    print(f"{caught} passed, {total - caught} failed")
    return 0 if caught == total else 1


if __name__ == "__main__":
    sys.exit(main())
