#pragma once

#include <algorithm>
#include <cmath>
#include <complex>
#include <stdexcept>
#include <vector>

#include "cases.h"
#include "engine.h"

// Small shifted-frequency circuits built directly into a CaseData: Norton
// sources, resistive shunts, switched branches and trapezoidal inductors run
// by a short engine program.
namespace circuit {

using cases::Complex;
using cases::Matrix;
using mrts::CaseData;

constexpr double kStep = 25e-6;
constexpr double kOmega = 2.0 * M_PI * 60.0;
constexpr int kSlotsPerEngine = 8;
constexpr int kHistoryShift = 30;  // D holds H 2^30
constexpr int kAccShift = 35;      // ACC holds H 2^35
constexpr double kDampingRatio = 7.0;  // G_d = (h / 2k) L^-1 with k = 7
constexpr double kPortMax = 17179869183.0;  // 2^34 - 1, a 35-bit port-matrix part

struct Inductor {
    int p, q;
    double reactance;  // per unit at 60 Hz
};

struct Source {
    int node;
    Complex voltage;
    double resistance;
};

struct Switch {
    int p, q;               // q may be kNoNode
    double conductance;     // when closed
    int breaker;
};

// An output channel: a node voltage, or the current of an inductor from p to q
struct Output {
    bool current;
    int index;
    double full_scale;  // per unit at code 32767
};

struct Circuit {
    int nodes = 0;
    std::vector<Inductor> inductors;
    std::vector<Source> sources;
    std::vector<std::pair<int, double>> shunts;  // node, conductance
    std::vector<Switch> switches;
    std::vector<Output> outputs;
    bool clear_live_ends = false;  // the rule before live far ends got tails, for the negative checks

    static constexpr double kTie = 1000.0;  // a closed switch of at least this conductance joins its nodes

    // Damping conductance across an inductor, stamped with the static admittance
    static double damping(double reactance)
    {
        const double inductance = reactance / kOmega;
        return kStep / (2.0 * kDampingRatio * inductance);
    }

    // Trapezoidal companion of an inductor in the rotating frame.
    static Complex conductance(double reactance)
    {
        const double inductance = reactance / kOmega;
        const Complex z(0.0, kOmega * kStep / 2.0);
        return (kStep / (2.0 * inductance)) / (1.0 + z);
    }
    static Complex alpha()
    {
        const Complex z(0.0, kOmega * kStep / 2.0);
        return (1.0 - z) / (1.0 + z);
    }

    // Switch (pole) in series with an inductor whose history STZ clears: both
    // meet at a node that has nothing else on it, and the inductor's far end is
    // ground, tied to ground in every pattern with the pole open, or a node
    // that meets no other inductor. A live far end would see the inductor's
    // envelope current step at the clear and ring, so that end keeps a tail
    // instead. -1 when there is none.
    int series_switch(int index, const std::vector<uint64_t>& patterns) const
    {
        return series_end(index, patterns).first;
    }

    // That switch and the node where it meets the inductor.
    std::pair<int, int> series_end(int index, const std::vector<uint64_t>& patterns) const
    {
        const Inductor& l = inductors[index];
        for (int node : {l.p, l.q}) {
            if (node == mrts::kNoNode)
                continue;
            int others = 0, found = -1;
            for (size_t k = 0; k < inductors.size(); ++k)
                others += int(k) != index && (inductors[k].p == node || inductors[k].q == node);
            for (const Source& s : sources)
                others += s.node == node;
            for (const auto& shunt : shunts)
                others += shunt.first == node;
            for (size_t k = 0; k < switches.size(); ++k)
                if (switches[k].p == node || switches[k].q == node) {
                    ++others;
                    found = int(k);
                }
            if (others == 1 && found >= 0 && (clear_live_ends || quiet_far_end(index, node == l.p ? l.q : l.p,
                                                                                switches[found].breaker, patterns)))
                return {found, node};
        }
        return {-1, mrts::kNoNode};
    }

    // The far end of an inductor in every pattern with the breaker open: on
    // ground through closed ties, or meeting no other inductor.
    bool quiet_far_end(int index, int far, int breaker, const std::vector<uint64_t>& patterns) const
    {
        if (far == mrts::kNoNode)
            return true;
        for (uint64_t open : patterns) {
            if (!(open >> breaker & 1))
                continue;
            std::vector<int> group(nodes + 1);
            for (int k = 0; k <= nodes; ++k)
                group[k] = k;
            auto find = [&](int a) {
                while (group[a] != a)
                    a = group[a];
                return a;
            };
            for (const Switch& s : switches)
                if (!(open >> s.breaker & 1) && s.conductance >= kTie)
                    group[find(s.p)] = find(s.q == mrts::kNoNode ? nodes : s.q);
            const int root = find(far);
            if (root == find(nodes))
                continue;
            for (size_t k = 0; k < inductors.size(); ++k)
                for (int end : {inductors[k].p, inductors[k].q})
                    if (int(k) != index && end != mrts::kNoNode && find(end) == root)
                        return false;
        }
        return true;
    }

    // An end keeps a tail unless it is ground or a cleared series end.
    bool tail_at(int pole, int node, const std::vector<uint64_t>& patterns) const
    {
        if (node == mrts::kNoNode)
            return false;
        for (size_t k = 0; k < inductors.size(); ++k)
            if (series_end(int(k), patterns) == std::make_pair(pole, node))
                return false;
        return true;
    }

    // Nodal admittance for a breaker pattern (bit b set when breaker b is open).
    Matrix admittance(uint64_t open, bool phasor) const
    {
        Matrix y(nodes, std::vector<Complex>(nodes));
        auto branch = [&](int p, int q, Complex g) {
            y[p][p] += g;
            if (q != mrts::kNoNode) {
                y[q][q] += g;
                y[p][q] -= g;
                y[q][p] -= g;
            }
        };
        for (const Inductor& l : inductors)
            branch(l.p, l.q, (phasor ? 1.0 / Complex(0.0, l.reactance) : conductance(l.reactance)) + damping(l.reactance));
        for (const Source& s : sources)
            branch(s.node, mrts::kNoNode, 1.0 / s.resistance);
        for (const auto& shunt : shunts)
            branch(shunt.first, mrts::kNoNode, shunt.second);
        for (const Switch& s : switches)
            if (!(open >> s.breaker & 1))
                branch(s.p, s.q, s.conductance);
        return y;
    }
};

inline double max_abs(const Matrix& m)
{
    double worst = 0;
    for (const auto& row : m)
        for (const Complex& x : row)
            worst = std::max({worst, std::fabs(x.real()), std::fabs(x.imag())});
    return worst;
}

inline int shift_for(double largest)
{
    return std::clamp(int(std::floor(std::log2(120000.0 / largest))), 0, 63);
}

// Builds the case. Slots are the given patterns, slot 0 first, and each slot
// gets one pole set holding every pole of its open breakers.
inline CaseData build(const Circuit& c, const std::vector<uint64_t>& patterns, int breakers)
{
    CaseData data = cases::empty_case(c.nodes, 0, 0);
    for (int b = 0; b < breakers; ++b)
        data.breakers.push_back({"breaker" + std::to_string(b), {}, 0, 0, !(patterns[0] >> b & 1)});
    for (const Switch& s : c.switches) {
        const int pole = int(data.poles.size());
        data.breakers[s.breaker].poles.push_back(pole);
        data.poles.push_back({s.breaker, s.p, s.q, c.tail_at(pole, s.p, patterns), c.tail_at(pole, s.q, patterns)});
    }
    std::vector<Matrix> impedance;
    for (uint64_t pattern : patterns)
        impedance.push_back(cases::invert(c.admittance(pattern, false)));
    auto open_poles = [&](size_t s) {
        std::vector<int> members;
        for (size_t pole = 0; pole < data.poles.size() && members.size() < 6; ++pole)
            if (patterns[s] >> data.poles[pole].breaker & 1)
                members.push_back(int(pole));
        return members;
    };

    // Solve and node shifts as the case compiler sets them: every column
    // near the top of C18, and S no larger than the compensation columns allow
    std::vector<double> column(c.nodes, 1e-30);
    double compensation = 1e-30;
    for (size_t s = 0; s < patterns.size(); ++s) {
        for (int i = 0; i < c.nodes; ++i)
            for (int j = 0; j < c.nodes; ++j) {
                const Complex x = impedance[s][i][j];
                column[j] = std::max({column[j], std::fabs(x.real()), std::fabs(x.imag())});
            }
        for (int pole : open_poles(s))
            for (int i = 0; i < c.nodes; ++i) {
                const auto& p = data.poles[pole];
                const Complex x = impedance[s][i][p.node_p] - (p.node_q == mrts::kNoNode ? 0.0 : impedance[s][i][p.node_q]);
                compensation = std::max({compensation, std::fabs(x.real()), std::fabs(x.imag())});
            }
    }
    int solve = shift_for(compensation) + 10;
    for (int j = 0; j < c.nodes; ++j)
        solve = std::min(solve, shift_for(column[j]) + 10);
    data.solve_shift = solve;
    for (int j = 0; j < c.nodes; ++j)
        data.node_shift[j] = std::clamp(shift_for(column[j]) + 10 - solve, 0, 15);

    data.slots.clear();
    data.fixed.slots.clear();
    data.ideal.slots.clear();
    for (size_t s = 0; s < patterns.size(); ++s) {
        data.slots.push_back({patterns[s], {}});
        data.fixed.slots.push_back({});
        data.ideal.slots.push_back({});
        cases::set_matrix(data, int(s), impedance[s]);
    }

    // Pole sets. The columns do not depend on the port shift, so they are set
    // first with Sp = 0 and the port matrices are scaled once Sp is known.
    data.port_shift = 0;
    for (size_t s = 0; s < patterns.size(); ++s) {
        std::array<int, mrts::kPolesPerSet> set;
        set.fill(-1);
        const std::vector<int> members = open_poles(s);
        for (size_t k = 0; k < members.size(); ++k)
            set[k] = members[k];
        if (!members.empty())
            cases::add_pole_set(data, int(s), set, impedance[s]);
    }

    // Stored port matrices as the case compiler forms them: each subset's W
    // inverts the port impedance seen through the rounded columns, and Sp is
    // the largest shift that keeps every stored entry within 35 bits
    const double column_scale = std::ldexp(1.0, data.solve_shift - 10);
    std::vector<std::vector<std::pair<int, Matrix>>> stored(patterns.size());
    double port_largest = 0;
    for (size_t s = 0; s < patterns.size(); ++s) {
        if (data.slots[s].pole_sets.empty())
            continue;
        const auto& set = data.slots[s].pole_sets[0].poles;
        const auto& columns = data.fixed.slots[s].pole_sets[0].columns;
        auto rounded = [&](int k, int node) {
            if (node == mrts::kNoNode)
                return Complex(0);
            const auto& d = columns[size_t(k) * c.nodes + node];
            return Complex(double(d.re), double(d.im)) / column_scale;
        };
        for (unsigned mask = 1; mask < 64; ++mask) {
            std::vector<int> subset;
            bool usable = true;
            for (int k = 0; k < mrts::kPolesPerSet; ++k)
                if (mask >> k & 1) {
                    subset.push_back(k);
                    usable = usable && set[k] >= 0;
                }
            if (!usable)
                continue;
            Matrix port(subset.size(), std::vector<Complex>(subset.size()));
            for (size_t a = 0; a < subset.size(); ++a)
                for (size_t b = 0; b < subset.size(); ++b) {
                    const auto& pa = data.poles[set[subset[a]]];
                    port[a][b] = rounded(subset[b], pa.node_q) - rounded(subset[b], pa.node_p);
                }
            const Matrix w = cases::invert(port);
            port_largest = std::max(port_largest, max_abs(w));
            stored[s].push_back({mrts::port_table_offset(mask), w});
        }
    }
    if (port_largest > 0) {
        const int exponent = int(std::floor(std::log2(kPortMax / port_largest)));
        if (exponent < 10)
            throw std::logic_error("port matrices too large for the port shift");
        data.port_shift = std::min(63, exponent - 10);
    }
    const double port_scale = std::ldexp(1.0, 10 + data.port_shift);
    for (size_t s = 0; s < patterns.size(); ++s) {
        if (data.slots[s].pole_sets.empty())
            continue;
        for (auto& w : data.ideal.slots[s].pole_sets[0].ports)
            w = {std::ldexp(w.re, data.port_shift), std::ldexp(w.im, data.port_shift)};
        auto& ports = data.fixed.slots[s].pole_sets[0].ports;
        for (const auto& [offset, w] : stored[s])
            for (size_t a = 0; a < w.size(); ++a)
                for (size_t b = 0; b < w.size(); ++b)
                    ports[offset + a * w.size() + b] = cases::quantize(w[a][b] * port_scale);
    }

    // Static sources
    for (const Source& s : c.sources) {
        const Complex current = s.voltage / s.resistance * 16777216.0;
        data.fixed.static_source[s.node] = cases::quantize(current);
        data.ideal.static_source[s.node] = {current.real(), current.imag()};
    }

    // Engine program, one inductor per engine slot. Port 2s is node p, 2s + 1 node q.
    for (auto& map : data.portmap)
        map.fill(mrts::kNoPort);
    const int engines = mrts::kEngines;
    const Complex g1_scale = std::ldexp(1.0, kAccShift - 14);
    const Complex am1_scale = std::ldexp(1.0, kAccShift - 12);
    for (size_t index = 0; index < c.inductors.size(); ++index) {
        const Inductor& l = c.inductors[index];
        const int e = int(index % engines);
        const int s = int(index / engines);
        data.portmap[e][2 * s] = l.p;
        data.portmap[e][2 * s + 1] = l.q == mrts::kNoNode ? mrts::kNoPort : l.q;
        const Complex g = Circuit::conductance(l.reactance);
        cases::set_both(data.fixed.parameters[e], data.ideal.parameters[e], 2 * s, (1.0 + Circuit::alpha()) * g * g1_scale);
        cases::set_both(data.fixed.parameters[e], data.ideal.parameters[e], 2 * s + 1, (Circuit::alpha() - 1.0) * am1_scale);
    }
    const int slots = int((c.inductors.size() + engines - 1) / engines);

    // Series pole of each inductor, in its engine's parameter word 256 + s.
    // An engine with no pole in the slot holds 32, which STZ skips.
    constexpr unsigned kPoleWord = 256;
    std::vector<bool> cleared(slots, false);
    for (int e = 0; e < mrts::kEngines; ++e)
        for (int s = 0; s < slots; ++s)
            cases::set_both(data.fixed.parameters[e], data.ideal.parameters[e], int(kPoleWord) + s, Complex(32.0));
    for (size_t index = 0; index < c.inductors.size(); ++index) {
        const int pole = c.series_switch(int(index), patterns);
        if (pole < 0)
            continue;
        const int e = int(index % engines);
        const int s = int(index / engines);
        cases::set_both(data.fixed.parameters[e], data.ideal.parameters[e], int(kPoleWord) + s, Complex(double(pole)));
        cleared[s] = true;
    }

    std::vector<uint64_t> program;
    auto add = [&](unsigned op, unsigned asel, unsigned a, unsigned bsel, unsigned b, unsigned dst, unsigned shift,
                   bool neg) {
        mrts::Instruction in;
        in.op = op;
        in.asel = asel;
        in.a = a;
        in.bsel = bsel;
        in.b = b;
        in.dst = dst;
        in.shift = shift;
        in.neg = neg;
        program.push_back(in.encode());
    };
    auto wait = [&](int count) {
        for (int i = 0; i < count; ++i)
            add(mrts::OP_NOP, 0, 0, 0, 0, 0, 0, false);
    };
    const unsigned store_shift = kAccShift - kHistoryShift;
    const unsigned inject_shift = kAccShift - 24;

    // Output channels. A published current is G u + J of the step, read
    // before the history update overwrites J, on the 2^-11 pu bus.
    constexpr unsigned kConductanceWord = 384;
    constexpr unsigned kPublishShift = kAccShift - 11;
    if (c.outputs.size() > size_t(mrts::kOutputChannels))
        throw std::logic_error("more outputs than channels");
    std::vector<bool> publishing(slots, false);
    for (size_t k = 0; k < c.outputs.size(); ++k) {
        const Output& o = c.outputs[k];
        mrts::OutputChannel& channel = data.outputs[k];
        channel.source = o.current ? mrts::ChannelSource::Element : mrts::ChannelSource::Node;
        channel.index = o.current ? int(o.index % engines) * 64 + o.index / engines : o.index;
        channel.full_scale = o.full_scale;
        channel.gain = int32_t(std::lround(32767.0 * (o.current ? 8.0 : 1.0) / o.full_scale));
        if (!o.current)
            continue;
        const Inductor& l = c.inductors[o.index];
        cases::set_both(data.fixed.parameters[o.index % engines], data.ideal.parameters[o.index % engines],
                        int(kConductanceWord) + o.index / engines, Circuit::conductance(l.reactance) * g1_scale);
        publishing[o.index / engines] = true;
    }
    for (int s = 0; s < slots; ++s) {
        if (!publishing[s])
            continue;
        add(mrts::OP_MUL, 0, kConductanceWord + s, 1, 2 * s, 0, 0, false);
        add(mrts::OP_MAC, 0, kConductanceWord + s, 1, 2 * s + 1, 0, 0, true);
        add(mrts::OP_ADD, 0, 0, 0, s, 0, store_shift, false);
        add(mrts::OP_PUB, 0, 0, 0, 0, s, kPublishShift, false);
    }

    // History updates
    for (int s = 0; s < slots; ++s) {
        add(mrts::OP_MUL, 0, 2 * s, 1, 2 * s, 0, 0, false);
        add(mrts::OP_MAC, 0, 2 * s, 1, 2 * s + 1, 0, 0, true);
        add(mrts::OP_MAC, 0, 2 * s + 1, 0, s, 0, 0, false);
        add(mrts::OP_ADD, 0, 0, 0, s, 0, store_shift, false);
        add(mrts::OP_STD, 0, 0, 0, 0, s, store_shift, false);
    }

    // Clears at an interruption, after the STD and 10 cycles ahead of the reads
    wait(mrts::kDataLatency);
    for (int s = 0; s < slots; ++s)
        if (cleared[s])
            add(mrts::OP_STZ, 0, 0, 2, kPoleWord + unsigned(s), s, 0, false);
    wait(mrts::kDataLatency);

    // Injections, +J at q and -J at p, every INJ 10 cycles from the last
    for (int s = 0; s < slots; ++s) {
        add(mrts::OP_LDA, 0, 0, 0, s, 0, store_shift, false);
        add(mrts::OP_INJ, 0, 0, 0, 0, 2 * s + 1, inject_shift, false);
        add(mrts::OP_LDA, 0, 0, 0, s, 0, store_shift, true);
        wait(mrts::kInjectSpacing - 2);
        add(mrts::OP_INJ, 0, 0, 0, 0, 2 * s, inject_shift, false);
        wait(mrts::kInjectSpacing - 1);
    }
    add(mrts::OP_END, 0, 0, 0, 0, 0, 0, false);
    if (program.size() > size_t(mrts::kProgramWords))
        throw std::logic_error("circuit program longer than the engine program memory");
    program.resize(mrts::kProgramWords, 0);
    data.program = program;
    data.engine_start = data.vbus_cycle(c.nodes - 1) + 10;

    // Steady state of the initial pattern: i = e / jX, so H = i - G e
    const Matrix z = cases::invert(c.admittance(patterns[0], true));
    std::vector<Complex> v(c.nodes);
    for (int i = 0; i < c.nodes; ++i)
        for (const Source& s : c.sources)
            v[i] += z[i][s.node] * s.voltage / s.resistance;
    for (size_t index = 0; index < c.inductors.size(); ++index) {
        const Inductor& l = c.inductors[index];
        const int e = int(index % engines);
        const int s = int(index / engines);
        const Complex across = v[l.p] - (l.q == mrts::kNoNode ? Complex(0) : v[l.q]);
        const Complex history = across / Complex(0.0, l.reactance) - Circuit::conductance(l.reactance) * across;
        const double scale = std::ldexp(1.0, kHistoryShift);
        cases::set_both(data.fixed.data[e], data.ideal.data[e], s, history * scale);
    }
    return data;
}

// The assembler reads the partials of the step before, which a reset clears.
// Load the steady-state history so that step 0 starts in steady state.
template <class Sim>
void prime(Sim& sim, const Circuit& c, const CaseData& data)
{
    const int engines = mrts::kEngines;
    for (size_t index = 0; index < c.inductors.size(); ++index) {
        const Inductor& l = c.inductors[index];
        const int e = int(index % engines);
        const int s = int(index / engines);
        const auto& numbers = data.template numbers<typename Sim::V>();
        const auto h = numbers.data[e][s];
        const int shift = kHistoryShift - 24;
        auto& partial = sim.engines.partial[e];
        using A = std::conditional_t<std::is_same_v<typename Sim::V, int64_t>, mrts::FixedArith, mrts::IdealArith>;
        const mrts::Cx<typename Sim::V> current{A::rshr(h.re, shift), A::rshr(h.im, shift)};
        partial[l.p] = {partial[l.p].re - current.re, partial[l.p].im - current.im};
        if (l.q != mrts::kNoNode)
            partial[l.q] = {partial[l.q].re + current.re, partial[l.q].im + current.im};
    }
}

}  // namespace circuit

// CONTRACT ARITHMETIC
// Written from the formats chapter, apart from the model's own code.
namespace contract {

using Wide = __int128;

inline int64_t rshr(Wide x, int shift)
{
    return int64_t((x + (Wide(1) << (shift - 1))) >> shift);
}

inline int64_t sat(int64_t x, int bits)
{
    const int64_t limit = int64_t(1) << (bits - 1);
    return std::clamp(x, -limit, limit - 1);
}

// Fine rotation Rc + j Rs at 2^33
inline mrts::Cx<int64_t> rotation(uint32_t theta)
{
    static const std::vector<int64_t> quarter = [] {
        std::vector<int64_t> table(1024);
        for (int k = 0; k < 1024; ++k)
            table[k] = std::llround(std::ldexp(std::sin(2.0 * M_PI * (k + 0.5) / 4096.0), 33));
        return table;
    }();
    auto entry = [&](uint32_t index) {
        const uint32_t quadrant = (index >> 10) & 3, offset = index & 1023;
        const int64_t magnitude = quadrant & 1 ? quarter[1023 - offset] : quarter[offset];
        return quadrant & 2 ? -magnitude : magnitude;
    };
    const int64_t fs = entry(theta >> 20);
    const int64_t fc = entry((theta >> 20) + 1024);
    const int64_t v = 2 * int64_t((theta >> 3) & 0x1FFFF) + 1 - (int64_t(1) << 17);
    const int64_t x = rshr(v * 102944, 17);
    const int64_t y = rshr(x * x, 28);
    return {sat(fc + rshr(-fc * y - fs * x, 27), 35), sat(fs + rshr(fc * x - fs * y, 27), 35)};
}

// Tail windows G_d and H_d
inline int64_t smoothstep_g(long d)
{
    return (int64_t(1) << 24) - 768 * d * d + 2 * d * d * d;
}

inline int64_t window_h(long d)
{
    return d == 1 ? int64_t(1) << 23 : 0;
}

// I_k and Q_k from A_k in the step of the zero
inline mrts::Cx<int64_t> tail_start(const mrts::Cx<int64_t>& arcing, uint32_t theta)
{
    const mrts::Cx<int64_t> r = rotation(theta);
    return {sat(rshr(Wide(arcing.re) * r.re - Wide(arcing.im) * r.im, 33), 35),
            sat(rshr(Wide(arcing.re) * r.im + Wide(arcing.im) * r.re, 33), 35)};
}

// T_k in step n0 + d
inline mrts::Cx<int64_t> tail(int64_t real, int64_t quadrature, long d, uint32_t theta)
{
    const mrts::Cx<int64_t> r = rotation(theta);
    const int64_t a = sat(rshr(Wide(real) * window_h(d), 24), 35);
    const int64_t t = sat(rshr(Wide(quadrature) * smoothstep_g(d), 24), 35);
    return {sat(rshr(Wide(a) * r.re + Wide(t) * r.im, 33), 35), sat(rshr(Wide(t) * r.re - Wide(a) * r.im, 33), 35)};
}

}  // namespace contract
