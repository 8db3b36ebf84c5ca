#pragma once

#include <array>
#include <vector>

#include "arith.h"
#include "case.h"
#include "phase.h"

namespace mrts {

template <class A>
struct SolveResult {
    using V = typename A::Value;
    std::vector<Cx<V>> voltage;       // V18 per node
    std::vector<Cx<V>> open_circuit;  // V18 per node, before compensation
    std::array<Cx<V>, kPolesPerSet> port_voltage{};  // U, 25 bits
    std::array<Cx<V>, kPolesPerSet> arcing_current{};  // A, X35 by position in the pole set
    bool accumulator_wrapped = false;
};

// POLE CURRENT AND TAILS

constexpr int kTailSteps = 256;  // the window reaches 0 at d = 256

// Real and quadrature parts of A e^{j theta}, exact before any shift.
template <class A>
Cx<typename A::Wide> pole_rotation(const Cx<typename A::Value>& arcing, uint32_t theta)
{
    const auto r = fine_rotation<A>(theta);
    return {A::mul(arcing.re, r.re) - A::mul(arcing.im, r.im), A::mul(arcing.re, r.im) + A::mul(arcing.im, r.re)};
}

// I or Q of a pole at its zero, in C32 units.
template <class A>
typename A::Value tail_part(const typename A::Wide& part)
{
    return A::sat(A::narrow(part, kFineShift, kRoundTail), 35);
}

// Smoothstep window G_d = 2^24 (1 - 3 x^2 + 2 x^3) with x = d / 256 for the
// quadrature part
inline int64_t tail_window(long d)
{
    return (int64_t(1) << 24) - 768 * d * d + 2 * d * d * d;
}

// H_d of the real part: half in the first step after the zero, then none.
// The two equal steps of the real current cancel the alternation of the
// trapezoidal companions that a single step would start.
inline int64_t real_window(long d)
{
    return d == 1 ? int64_t(1) << 23 : 0;
}

// T = (a + j t) e^(-j theta) of a tail d steps after its zero, in the step of phase theta.
template <class A>
Cx<typename A::Value> tail_current(typename A::Value real, typename A::Value quadrature, long d, uint32_t theta)
{
    using V = typename A::Value;
    const V a = A::sat(A::rshr(real * V(real_window(d)), 24, kRoundTail), 35);
    const V t = A::sat(A::rshr(quadrature * V(tail_window(d)), 24, kRoundTail), 35);
    const auto r = fine_rotation<A>(theta);
    return {A::sat(A::narrow(A::mul(a, r.re) + A::mul(t, r.im), kFineShift, kRoundTail), 35),
            A::sat(A::narrow(A::mul(t, r.re) - A::mul(a, r.im), kFineShift, kRoundTail), 35)};
}

// INJECTION ASSEMBLER

// tails holds the tail table by node, or is empty when no tail runs.
template <class A>
std::vector<Cx<typename A::Value>> assemble_injections(
    const CaseData& data,
    const std::array<std::vector<Cx<typename A::Value>>, kEngines>& partials,
    const std::vector<Cx<typename A::Value>>& dut,
    const std::vector<Cx<typename A::Value>>& tails = {})
{
    using V = typename A::Value;
    const auto& numbers = data.numbers<V>();
    std::vector<Cx<V>> injection(data.nodes);
    for (int j = 0; j < data.nodes; ++j) {
        Cx<V> sum = numbers.static_source[j];
        for (int e = 0; e < kEngines; ++e) {
            sum.re += partials[e][j].re;
            sum.im += partials[e][j].im;
        }
        sum.re += dut[j].re;
        sum.im += dut[j].im;
        if (!tails.empty()) {
            sum.re += tails[j].re;
            sum.im += tails[j].im;
        }
        sum.re = A::wrap(sum.re, 40);
        sum.im = A::wrap(sum.im, 40);
        injection[j] = crshr_sat<A>(sum, data.node_shift[j], 35, kRoundX);
    }
    return injection;
}

// NETWORK SOLVE AND COMPENSATION

template <class A>
SolveResult<A> solve_network(const CaseData& data, int slot, int pole_set, unsigned arcing_mask,
                             const std::vector<Cx<typename A::Value>>& injection)
{
    using V = typename A::Value;
    const int n = data.nodes;
    const auto& numbers = data.numbers<V>().slots.at(slot);
    SolveResult<A> result;
    const uint64_t wraps_before = FixedArith::wraps;

    // Column order, as the lanes stream it
    std::vector<Cx<V>> accumulator(n);
    for (int j = 0; j < n; ++j) {
        const Cx<V>* column = &numbers.matrix[size_t(j) * n];
        for (int i = 0; i < n; ++i) {
            const Cx<V> product = cmul<A>(column[i], injection[j]);
            accumulator[i].re = A::wrap(accumulator[i].re + product.re, 64);
            accumulator[i].im = A::wrap(accumulator[i].im + product.im, 64);
        }
    }

    // The open-circuit voltage is an observation only, and the contract takes U
    // unclamped, so its clamps are taken back out of the saturation count.
    const uint64_t saturations_before = FixedArith::saturations;
    result.open_circuit.resize(n);
    for (int i = 0; i < n; ++i)
        result.open_circuit[i] = crshr_sat<A>(accumulator[i], data.solve_shift, 18, kRoundV);
    FixedArith::saturations = saturations_before;

    if (arcing_mask != 0) {
        const PoleSet& set = data.slots.at(slot).pole_sets.at(pole_set);
        const PoleSetNumbers<V>& set_numbers = numbers.pole_sets.at(pole_set);

        // Port voltages
        std::array<int, kPolesPerSet> order{};
        int count = 0;
        for (int k = 0; k < kPolesPerSet; ++k) {
            if (!(arcing_mask >> k & 1))
                continue;
            const Pole& pole = data.poles.at(set.poles[k]);
            // The port path skips the V18 clamp, because an open pole's voltage can exceed 8 pu by far.
            auto open_voltage = [&](int node) -> Cx<V> {
                if (node == kNoNode)
                    return {};
                return {A::sat(A::rshr(accumulator[node].re, data.solve_shift, kRoundU), 32),
                        A::sat(A::rshr(accumulator[node].im, data.solve_shift, kRoundU), 32)};
            };
            const Cx<V> p = open_voltage(pole.node_p);
            const Cx<V> q = open_voltage(pole.node_q);
            result.port_voltage[k] = {A::sat(p.re - q.re, 25), A::sat(p.im - q.im, 25)};
            order[count++] = k;
        }

        // Arcing currents
        // W has 35-bit parts and U 25, so the sum of six products is 63 bits and fits int64.
        const Cx<V>* block = &set_numbers.ports[port_table_offset(arcing_mask)];
        for (int row = 0; row < count; ++row) {
            Cx<V> sum{};
            for (int col = 0; col < count; ++col) {
                const Cx<V> product = cmul<A>(block[row * count + col], result.port_voltage[order[col]]);
                sum.re += product.re;
                sum.im += product.im;
            }
            result.arcing_current[order[row]] = crshr_sat<A>(sum, data.port_shift, 35, kRoundA);
        }

        // Compensation columns
        for (int r = 0; r < count; ++r) {
            const int k = order[r];
            const Cx<V>* column = &set_numbers.columns[size_t(k) * n];
            for (int i = 0; i < n; ++i) {
                const Cx<V> product = cmul<A>(column[i], result.arcing_current[k]);
                accumulator[i].re = A::wrap(accumulator[i].re + product.re, 64);
                accumulator[i].im = A::wrap(accumulator[i].im + product.im, 64);
            }
        }
    }

    result.voltage.resize(n);
    for (int i = 0; i < n; ++i)
        result.voltage[i] = crshr_sat<A>(accumulator[i], data.solve_shift, 18, kRoundV);
    result.accumulator_wrapped = FixedArith::wraps != wraps_before;
    return result;
}

}  // namespace mrts
