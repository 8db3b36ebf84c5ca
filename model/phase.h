#pragma once

#include <array>
#include <cmath>
#include <cstdint>

#include "arith.h"

namespace mrts {

// SINE TABLE

// Quarter-wave read by theta[31:20], the quadrant in the top two bits
template <class T>
inline T quarter_wave(const std::array<T, 1024>& quarter, uint32_t theta)
{
    const uint32_t index = theta >> 20;
    const uint32_t quadrant = index >> 10;
    const uint32_t offset = index & 1023;
    const T magnitude = (quadrant & 1) ? quarter[1023 - offset] : quarter[offset];
    return (quadrant & 2) ? -magnitude : magnitude;
}

class SineTable {
public:
    SineTable()
    {
        for (int k = 0; k < 1024; ++k)
            quarter_[k] = int32_t(std::llround(131071.0 * std::sin(2.0 * M_PI * (k + 0.5) / 4096.0)));
    }

    int32_t entry(int k) const { return quarter_[k]; }
    int32_t sine(uint32_t theta) const { return quarter_wave(quarter_, theta); }
    int32_t cosine(uint32_t theta) const { return sine(theta + 0x40000000u); }

private:
    std::array<int32_t, 1024> quarter_{};
};

const SineTable& sine_table();

// Rotation factor e^{j theta} on the table's scale (full scale 131071). The
// ideal run takes the exact phase, so the table's 12-bit index is part of
// the measured error.
template <class A>
inline Cx<typename A::Value> rotation(uint32_t theta)
{
    if constexpr (A::exact) {
        return {sine_table().cosine(theta), sine_table().sine(theta)};
    } else if (A::rounding & kRoundPhase) {
        return {double(sine_table().cosine(theta)), double(sine_table().sine(theta))};
    } else {
        const double angle = 2.0 * M_PI * double(theta) / 4294967296.0;
        return {131071.0 * std::cos(angle), 131071.0 * std::sin(angle)};
    }
}

// FINE ROTATION

class FineTable {
public:
    FineTable()
    {
        for (int k = 0; k < 1024; ++k)
            quarter_[k] = std::llround(8589934592.0 * std::sin(2.0 * M_PI * (k + 0.5) / 4096.0));
    }

    int64_t entry(int k) const { return quarter_[k]; }
    int64_t sine(uint32_t theta) const { return quarter_wave(quarter_, theta); }
    int64_t cosine(uint32_t theta) const { return sine(theta + 0x40000000u); }

private:
    std::array<int64_t, 1024> quarter_{};
};

const FineTable& fine_table();

constexpr int kFineShift = 33;

// e^{j theta} at 2^33 from the table entry and a second-order correction for
// the offset of theta from the entry's centre.
inline Cx<int64_t> fine_rotation_fixed(uint32_t theta)
{
    using F = FixedArith;
    const int64_t fc = fine_table().cosine(theta);
    const int64_t fs = fine_table().sine(theta);
    const int64_t v = 2 * int64_t((theta >> 3) & 0x1FFFF) + 1 - (int64_t(1) << 17);
    const int64_t d = F::rshr(v * 102944, 17);
    const int64_t e = F::rshr(d * d, 28);
    return {F::sat(fc + F::rshr(-fc * e - fs * d, 27), 35), F::sat(fs + F::rshr(fc * d - fs * e, 27), 35)};
}

// The ideal run takes the exact phase, so the rotation's own error is part of
// the measured error.
template <class A>
inline Cx<typename A::Value> fine_rotation(uint32_t theta)
{
    if constexpr (A::exact) {
        return fine_rotation_fixed(theta);
    } else if (A::rounding & kRoundPhase) {
        const Cx<int64_t> r = fine_rotation_fixed(theta);
        return {double(r.re), double(r.im)};
    } else {
        const double angle = 2.0 * M_PI * double(theta) / 4294967296.0;
        return {std::ldexp(std::cos(angle), kFineShift), std::ldexp(std::sin(angle), kFineShift)};
    }
}

// Real waveform Re(x e^{j theta}) on the raw scale of x times 131071.
template <class A>
inline typename A::Value real_waveform(const Cx<typename A::Value>& x, uint32_t theta)
{
    const auto r = rotation<A>(theta);
    return x.re * r.re - x.im * r.im;
}

}  // namespace mrts
