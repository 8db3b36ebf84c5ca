#pragma once

#include <array>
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

template <class A>
inline Cx<typename A::Value> close_window(const Window<A>& window, int32_t gain, bool& flagged)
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
    const V ar = A::sat(A::rshr(ur * reciprocal, 16), 18);
    const V ai = A::sat(A::rshr(ui * reciprocal, 16), 18);
    return {A::sat(A::rshr(ar * gain, 4), 32), A::sat(A::rshr(ai * gain, 4), 32)};
}

}  // namespace mrts
