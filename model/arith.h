#pragma once

#include <cmath>
#include <cstdint>

namespace mrts {

// ROUNDING POINTS
// The double run can switch the contract's rounding on at one point at a
// time, to measure what each one adds to the fixed-point error.
enum Rounding : unsigned {
    kRoundX = 1u << 0,            // injection, rshr by r_j
    kRoundV = 1u << 1,            // V18 and the open-circuit voltage
    kRoundU = 1u << 2,            // port voltage
    kRoundA = 1u << 3,            // arcing current, rshr by Sp
    kRoundNarrow = 1u << 4,       // data word to multiplier operand
    kRoundStore = 1u << 5,        // STD
    kRoundInject = 1u << 6,       // INJ
    kRoundPublish = 1u << 7,      // PUB
    kRoundPhase = 1u << 8,        // sine table instead of the exact phase
    kRoundCoefficient = 1u << 9,  // matrix, compensation and port-matrix entries
    kRoundParameter = 1u << 10,   // engine parameters
    kRoundData = 1u << 11,        // initial data words and partials
    kRoundTail = 1u << 12,        // I, Q, a, t and T of a tail
};

// NUMBER TYPES

// Contract integer rules. Clamps and wraps are counted, because a valid case
// never needs a wrap and a run must be able to report both.
struct FixedArith {
    using Value = int64_t;
    using Wide = __int128;  // products of two 35-bit words
    static constexpr bool exact = true;

    static Value rshr(Value x, int shift, unsigned = 0)
    {
        if (shift <= 0)
            return x;
        return (x + (int64_t(1) << (shift - 1))) >> shift;
    }

    static Value sat(Value x, int bits)
    {
        const Value high = (int64_t(1) << (bits - 1)) - 1;
        const Value low = -(int64_t(1) << (bits - 1));
        if (x > high) {
            ++saturations;
            return high;
        }
        if (x < low) {
            ++saturations;
            return low;
        }
        return x;
    }

    // Two's complement wrap, as the hardware adder does.
    static Value wrap(Value x, int bits)
    {
        const uint64_t mask = (bits >= 64) ? ~uint64_t(0) : ((uint64_t(1) << bits) - 1);
        uint64_t u = uint64_t(x) & mask;
        if (bits < 64 && (u >> (bits - 1)) & 1)
            u |= ~mask;
        const Value wrapped = Value(u);
        if (wrapped != x)
            ++wraps;
        return wrapped;
    }

    static Value shl(Value x, int shift) { return x * (int64_t(1) << shift); }
    static Value asr(Value x, int shift) { return x >> shift; }

    static Wide mul(Value a, Value b) { return Wide(a) * b; }

    // rshr of a wide value whose result fits 64 bits
    static Value narrow(Wide x, int shift, unsigned = 0)
    {
        if (shift <= 0)
            return Value(x);
        return Value((x + (Wide(1) << (shift - 1))) >> shift);
    }

    static Value from_double(double x) { return Value(std::llround(x)); }
    static double to_double(Value x) { return double(x); }
    static double to_double(Wide x) { return double(x); }

    static inline thread_local uint64_t saturations = 0;
    static inline thread_local uint64_t wraps = 0;
};

// Same raw scale, no rounding, no clamping and no wrap.
struct IdealArith {
    using Value = double;
    using Wide = double;
    static constexpr bool exact = false;

    static Value rshr(Value x, int shift, unsigned point = 0)
    {
        const Value scaled = std::ldexp(x, -shift);
        return (rounding & point) && shift > 0 ? std::floor(scaled + 0.5) : scaled;
    }
    static Value sat(Value x, int) { return x; }
    static Value wrap(Value x, int) { return x; }
    static Value shl(Value x, int shift) { return std::ldexp(x, shift); }
    static Value asr(Value x, int shift) { return std::ldexp(x, -shift); }
    static Wide mul(Value a, Value b) { return a * b; }
    static Value narrow(Wide x, int shift, unsigned point = 0) { return rshr(x, shift, point); }
    static Value from_double(double x) { return x; }
    static double to_double(Value x) { return x; }

    static inline thread_local unsigned rounding = 0;
};

// COMPLEX WORDS

template <class V>
struct Cx {
    V re{};
    V im{};
};

template <class V>
inline bool operator==(const Cx<V>& a, const Cx<V>& b) { return a.re == b.re && a.im == b.im; }

template <class A>
inline Cx<typename A::Value> cmul(const Cx<typename A::Value>& a, const Cx<typename A::Value>& b)
{
    return {a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re};
}

template <class A>
inline Cx<typename A::Value> crshr_sat(const Cx<typename A::Value>& x, int shift, int bits, unsigned point = 0)
{
    return {A::sat(A::rshr(x.re, shift, point), bits), A::sat(A::rshr(x.im, shift, point), bits)};
}

template <class A>
inline bool fits(typename A::Value x, int bits)
{
    const double limit = std::ldexp(1.0, bits - 1);
    const double value = A::to_double(x);
    return value >= -limit && value < limit;
}

// C18 PACKING

inline uint64_t pack_c18(const Cx<int64_t>& x)
{
    return ((uint64_t(x.re) & 0x3FFFF) << 18) | (uint64_t(x.im) & 0x3FFFF);
}

inline int64_t sign_extend(uint64_t x, int bits)
{
    const uint64_t sign = uint64_t(1) << (bits - 1);
    x &= (sign << 1) - 1;
    return int64_t(x ^ sign) - int64_t(sign);
}

inline Cx<int64_t> unpack_c18(uint64_t word)
{
    return {sign_extend(word >> 18, 18), sign_extend(word, 18)};
}

// Port-matrix entry W = Wh 2^17 + Wl from its two C18 entries, Wl unsigned
inline Cx<int64_t> join_port_entry(const Cx<int64_t>& high, const Cx<int64_t>& low)
{
    return {high.re * 131072 + low.re, high.im * 131072 + low.im};
}

}  // namespace mrts
