#pragma once

#include <array>
#include <cmath>
#include <cstdint>

#include "arith.h"

namespace mrts {

// SINE TABLE

class SineTable {
public:
    SineTable()
    {
        for (int k = 0; k < 1024; ++k)
            quarter_[k] = int32_t(std::llround(131071.0 * std::sin(2.0 * M_PI * (k + 0.5) / 4096.0)));
    }

    int32_t entry(int k) const { return quarter_[k]; }

    int32_t sine(uint32_t theta) const
    {
        const uint32_t index = theta >> 20;
        const uint32_t quadrant = index >> 10;
        const uint32_t offset = index & 1023;
        const int32_t magnitude = (quadrant & 1) ? quarter_[1023 - offset] : quarter_[offset];
        return (quadrant & 2) ? -magnitude : magnitude;
    }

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

// Real waveform Re(x e^{j theta}) on the raw scale of x times 131071.
template <class A>
inline typename A::Value real_waveform(const Cx<typename A::Value>& x, uint32_t theta)
{
    const auto r = rotation<A>(theta);
    return x.re * r.re - x.im * r.im;
}

}  // namespace mrts
