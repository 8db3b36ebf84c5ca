#pragma once

#include <array>
#include <cmath>
#include <utility>
#include <vector>

#include "arith.h"
#include "case.h"
#include "phase.h"

namespace mrts {

constexpr int kCyclesPerSample = 75;
constexpr int kChannelsPerStage = 16;

// Phase of a cycle within step n, m = floor(c / 75) samples after theta_n.
inline uint32_t sample_phase(const CaseData& data, long step, int cycle)
{
    const uint32_t theta = uint32_t(uint64_t(step) * data.phase_step);
    const uint32_t m = uint32_t((uint32_t(cycle) * 874u) >> 16);
    return theta + m * data.phase_sample;
}

// OUTPUT STAGE

template <class A>
struct SampleSet {
    using V = typename A::Value;
    long step = 0;
    int cycle = 0;  // start cycle s
    std::array<V, kChannelsPerStage> code{};
};

template <class A>
inline typename A::Value output_code(const Cx<typename A::Value>& envelope, uint32_t phase, int32_t gain)
{
    const auto rotation_factor = rotation<A>(phase);
    const auto y = envelope.re * rotation_factor.re - envelope.im * rotation_factor.im;
    const auto w = A::sat(A::rshr(y, 17), 18);
    return A::sat(A::rshr(w * gain, 14), 16);
}

// INPUT DEMODULATOR

struct InputSample {
    long step = 0;
    int cycle = 0;  // read cycle
    int channel = 0;
    int32_t code = 0;  // x, 16-bit signed
};

constexpr int kWindowClose = 1013;  // channel k closes at 1013 + k
constexpr int kWindowLimit = 31;
constexpr int kWindowMinimum = 16;

template <class A>
struct Window {
    using V = typename A::Value;
    V sum_re{};
    V sum_im{};
    int count = 0;
};

// Window level (ar, ai) in card codes, zero for a short window
template <class A>
inline Cx<typename A::Value> window_level(const Window<A>& window, bool& flagged)
{
    using V = typename A::Value;
    flagged = window.count > kWindowLimit;
    if (window.count < kWindowMinimum) {
        flagged = true;
        return {};
    }
    V reciprocal;
    if constexpr (A::exact)
        reciprocal = (int64_t(1 << 20) + window.count / 2) / window.count;
    else
        reciprocal = 1048576.0 / window.count;
    const V ur = A::sat(A::rshr(window.sum_re, 20), 18);
    const V ui = A::sat(A::rshr(window.sum_im, 20), 18);
    return {A::sat(A::rshr(ur * reciprocal, 16), 18), A::sat(A::rshr(ui * reciprocal, 16), 18)};
}

// THREE-PHASE SETS
// SETS holds two bits a channel, the channel's phase in its set (0 alone,
// 1 a, 2 b, 3 c). A set's envelopes are E_k = L_k + j (L_P - L_M) / sqrt(3),
// with P and M the channels of the next and the previous phase, formed from
// the floored half difference d and K = round(2^17 / sqrt(3)).
constexpr int kQuadratureShift = 16;

inline int set_phase(uint32_t sets, int channel) { return int(sets >> (2 * channel) & 3); }

// The channels whose levels enter E_k as L_P and L_M, -1 for none
inline std::pair<int, int> set_neighbours(uint32_t sets, int channel)
{
    int plus = -1, minus = -1;
    switch (set_phase(sets, channel)) {
    case 1: plus = channel + 1; minus = channel + 2; break;
    case 2: plus = channel + 1; minus = channel - 1; break;
    case 3: plus = channel - 2; minus = channel - 1; break;
    default: return {-1, -1};
    }
    auto inside = [](int k) { return k >= 0 && k < kDutChannels ? k : -1; };
    return {inside(plus), inside(minus)};
}

template <class A>
inline typename A::Value quadrature_factor()
{
    if constexpr (A::exact)
        return 75675;
    else
        return 131072.0 / std::sqrt(3.0);
}

template <class A>
inline std::array<Cx<typename A::Value>, kDutChannels> set_envelopes(
    const std::array<Cx<typename A::Value>, kDutChannels>& level, uint32_t sets)
{
    using V = typename A::Value;
    std::array<Cx<V>, kDutChannels> envelope = level;
    const V factor = quadrature_factor<A>();
    for (int k = 0; k < kDutChannels; ++k) {
        if (set_phase(sets, k) == 0)
            continue;
        const auto [plus, minus] = set_neighbours(sets, k);
        const Cx<V> p = plus < 0 ? Cx<V>{} : level[plus];
        const Cx<V> m = minus < 0 ? Cx<V>{} : level[minus];
        const Cx<V> half{A::asr(p.re - m.re, 1), A::asr(p.im - m.im, 1)};
        envelope[k] = {A::sat(level[k].re - A::rshr(half.im * factor, kQuadratureShift), 18),
                       A::sat(level[k].im + A::rshr(half.re * factor, kQuadratureShift), 18)};
    }
    return envelope;
}

template <class A>
inline Cx<typename A::Value> scale_injection(const Cx<typename A::Value>& envelope, int32_t gain)
{
    return {A::sat(A::rshr(envelope.re * gain, 4), 32), A::sat(A::rshr(envelope.im * gain, 4), 32)};
}

// Injection of a channel alone (SETS 0)
template <class A>
inline Cx<typename A::Value> close_window(const Window<A>& window, int32_t gain, bool& flagged)
{
    const auto level = window_level<A>(window, flagged);
    if (window.count < kWindowMinimum)
        return {};
    return scale_injection<A>(level, gain);
}

}  // namespace mrts
