#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <stdexcept>

#include "check.h"
#include "circuit.h"
#include "simulator.h"

using namespace mrts;
using circuit::Complex;

namespace {

// Three phases, each: source S1 - reactance - bus A - breaker 0 - fault point
// F - breaker 1 - bus B - reactance - source S2. Breaker 2 is the fault
// switch from F to ground. Loads of 1 pu at A, F and B keep every node tied.
constexpr int kS1 = 0, kA = 3, kF = 6, kB = 9, kS2 = 12;
constexpr uint64_t kPreFault = 4, kFault = 0, kOpen0 = 1, kOpen1 = 2, kBothOpen = 3;
constexpr int kClosing = 42;
constexpr int kOpening = 60;

circuit::Circuit make_circuit()
{
    circuit::Circuit c;
    c.nodes = 15;
    for (int phase = 0; phase < 3; ++phase) {
        const double shift = -2.0 * M_PI * phase / 3.0;
        c.sources.push_back({kS1 + phase, std::polar(1.0, shift), 0.05});
        c.sources.push_back({kS2 + phase, std::polar(0.95, shift - 0.3), 0.05});
        c.inductors.push_back({kS1 + phase, kA + phase, 0.15});
        c.inductors.push_back({kS2 + phase, kB + phase, 0.2});
        for (int node : {kA, kF, kB})
            c.shunts.push_back({node + phase, 1.0});
    }
    for (int phase = 0; phase < 3; ++phase)
        c.switches.push_back({kA + phase, kF + phase, 1000.0, 0});
    for (int phase = 0; phase < 3; ++phase)
        c.switches.push_back({kB + phase, kF + phase, 1000.0, 1});
    for (int phase = 0; phase < 3; ++phase)
        c.switches.push_back({kF + phase, kNoNode, 1000.0, 2});
    return c;
}

struct Outcome {
    std::vector<Interruption> interruptions;
    long conduct_on = 0;
    long faults = 0;
    long violations = 0;
    bool all_open = false;
    double worst_ratio = 0;  // |i| at removal over |A| of that step, both x 2^33
    bool signs = true;
};

template <class A>
Outcome clear(const CaseData& data, const circuit::Circuit& c, long fault_step, long second_delay)
{
    Simulator<A> sim(data);
    circuit::prime(sim, c, data);
    const long trip = fault_step + kClosing + 40;
    sim.command(fault_step, 2, true);
    sim.command(trip, 0, false);
    sim.command(trip + second_delay, 1, false);
    std::map<std::pair<long, int>, double> magnitude;
    const long steps = trip + kOpening + second_delay + 500;
    for (long n = 0; n < steps; ++n) {
        sim.step();
        for (int k = 0; k < kPolesPerSet; ++k)
            if (sim.arcing_pole(k) >= 0) {
                const auto& a = sim.arcing_current()[k];
                magnitude[{n, sim.arcing_pole(k)}] = std::ldexp(std::hypot(double(a.re), double(a.im)), 33);
            }
    }
    Outcome out;
    out.interruptions = sim.breaker.interruptions;
    out.conduct_on = sim.breaker.conduct_on;
    out.faults = sim.breaker.faults;
    out.violations = sim.engines.violation_count;
    out.all_open = true;
    for (int pole = 0; pole < 6; ++pole)
        out.all_open = out.all_open && sim.breaker.pole_state(pole) == PoleState::Open;
    for (const Interruption& i : out.interruptions) {
        out.signs = out.signs && (i.at < 0) != (i.before < 0);
        out.worst_ratio = std::max(out.worst_ratio, std::fabs(i.at) / std::max(magnitude[{i.step, i.pole}], 1.0));
    }
    return out;
}

int run(int load_steps, long second_delay, long expected_conduct_on)
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kPreFault, kFault, kOpen0, kOpen1, kBothOpen}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.breakers[1].opening_steps = kOpening;
    data.breakers[2].closing_steps = kClosing;
    data.load_steps = load_steps;

    int bad = 0;
    for (int angle = 0; angle < 8; ++angle) {
        const long fault_step = 100 + 42 * angle;  // 22.7 degrees apart
        const Outcome fixed = clear<FixedArith>(data, c, fault_step, second_delay);
        const Outcome ideal = clear<IdealArith>(data, c, fault_step, second_delay);
        long moved = 0;
        for (const Interruption& f : fixed.interruptions)
            for (const Interruption& d : ideal.interruptions)
                if (f.pole == d.pole)
                    moved = std::max(moved, std::labs(f.step - d.step));
        const bool good = fixed.interruptions.size() == 6 && fixed.signs && fixed.worst_ratio < 0.02 &&
                          fixed.all_open && fixed.faults == 0 && fixed.violations == 0 &&
                          fixed.conduct_on == expected_conduct_on && ideal.interruptions.size() == 6 && ideal.signs &&
                          ideal.worst_ratio < 0.02 && moved == 0;
        std::printf("load %d steps, second trip +%ld, fault at step %ld: %zu interruptions, "
                    "worst |i|/peak %.4f, conduct-on %ld, fixed vs double %ld steps%s\n",
                    load_steps, second_delay, fault_step, fixed.interruptions.size(), fixed.worst_ratio,
                    fixed.conduct_on, moved, good ? "" : "  <-- not clean");
        check::expect(good, "clean three-pole clearing, fault at step " + std::to_string(fault_step));
        bad += !good;
    }
    return bad;
}

}  // namespace

// Sign rule on a hand sequence: a current of 0 counts as positive, and the
// first arcing step only records its sign.
void sign_rule()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kFault, kOpen0}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;
    BreakerLogic logic;
    logic.reset(data);
    logic.command(0, 0, false);
    const std::map<long, double> sequence = {{kOpening, -5.0}, {kOpening + 1, 0.0}, {kOpening + 2, 3.0},
                                             {kOpening + 3, -2.0}};
    for (long n = 0; n <= kOpening + 3; ++n) {
        logic.begin_step(n);
        std::array<double, kPolesPerSet> current{};
        const auto found = sequence.find(n);
        current.fill(found == sequence.end() ? 1.0 : found->second);
        logic.end_step(n, current);
    }
    check::equal(logic.interruptions.size(), 3, "three poles interrupt once each");
    for (const Interruption& i : logic.interruptions)
        check::equal(i.step, kOpening + 1, "zero at the step of the 0 after a negative value");
}

// A breaker that closes again onto the fault makes its poles arc at the
// positions of their own tails, which ends those tails and counts them.
void tail_cut()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kPreFault, kFault, kOpen0, kOpen1, kBothOpen}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.breakers[0].closing_steps = 2;
    data.breakers[2].closing_steps = kClosing;
    data.load_steps = 21;
    bool flags = true;
    for (int pole = 0; pole < 6; ++pole)
        flags = flags && data.poles[pole].tail_p && data.poles[pole].tail_q;
    for (int pole = 6; pole < 9; ++pole)
        flags = flags && data.poles[pole].tail_p && !data.poles[pole].tail_q;
    check::expect(flags, "tails at every end that is neither ground nor a cleared series end");

    Simulator<FixedArith> sim(data);
    circuit::prime(sim, c, data);
    sim.command(100, 2, true);
    sim.command(100 + kClosing + 40, 0, false);
    long made = -1;
    unsigned before = 0, at = 0;
    int cut_at = -1;
    bool current_at = false;
    for (long n = 0; n < 1200; ++n) {
        if (made < 0 && sim.breaker.interruptions.size() == 3) {
            sim.command(n, 0, true);
            made = n + 2;
        }
        sim.step();
        if (n == made - 1)
            before = sim.tail_mask();
        if (n == made) {
            at = sim.tail_mask();
            cut_at = sim.tails_cut();
            for (int k = 0; k < 3; ++k)
                current_at = current_at || !(sim.tail_current()[k] == Cx<int64_t>{});
        }
    }
    check::equal(before, 7, "three tails run before the contacts make");
    check::equal(at, 0, "the made poles end the tails at their positions");
    check::equal(cut_at, 3, "each ended tail is counted");
    check::expect(!current_at, "an ended tail adds nothing in the step that ends it");
    check::equal(sim.tails_register(), 3 << 8, "TAILS bits 15:8 keep the count");
    sim.reset();
    check::equal(sim.tails_register(), 0, "reset clears the count");
}

// Both breakers clear with tails at both ends of their poles, and every
// injection is formed from the engines' partials, the static source and the
// tails as the contract sums them.
void tail_injections()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kPreFault, kFault, kOpen0, kOpen1, kBothOpen}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.breakers[1].opening_steps = kOpening;
    data.breakers[2].closing_steps = kClosing;
    data.load_steps = 21;

    Simulator<FixedArith> sim(data);
    circuit::prime(sim, c, data);
    sim.command(100, 2, true);
    sim.command(100 + kClosing + 40, 0, false);
    sim.command(100 + kClosing + 48, 1, false);
    long wrong_injection = 0, tail_terms = 0, wrong_tail = 0, tail_values = 0;
    struct Start {
        long step;
        Cx<int64_t> parts;  // I_k and Q_k
    };
    std::array<Start, kPolesPerSet> start{};
    size_t known = 0;
    for (long n = 0; n < 1200; ++n) {
        const auto partials = sim.engines.partial;
        sim.step();

        // I, Q and T of every running tail
        for (; known < sim.breaker.interruptions.size(); ++known)
            for (int k = 0; k < kPolesPerSet; ++k)
                if (sim.arcing_pole(k) == sim.breaker.interruptions[known].pole)
                    start[k] = {n, contract::tail_start(sim.arcing_current()[k], sim.theta())};
        for (int k = 0; k < kPolesPerSet; ++k) {
            if (!(sim.tail_mask() >> k & 1))
                continue;
            const Cx<int64_t> expected =
                contract::tail(start[k].parts.re, start[k].parts.im, n - start[k].step, sim.theta());
            wrong_tail += sim.tail_real(k) != start[k].parts.re || sim.tail_quadrature(k) != start[k].parts.im ||
                          !(sim.tail_current()[k] == expected);
            ++tail_values;
        }

        // X_j = sat35(rshr(I_j, r_j)) with -T_k at p_k and +T_k at q_k where flagged
        for (int j = 0; j < data.nodes; ++j) {
            Cx<int64_t> sum = data.fixed.static_source[j];
            for (int e = 0; e < kEngines; ++e) {
                sum.re += partials[e][j].re;
                sum.im += partials[e][j].im;
            }
            for (int k = 0; k < kPolesPerSet; ++k) {
                const int pole = sim.tail_pole(k);
                if (pole < 0)
                    continue;
                const Pole& p = data.poles[pole];
                const Cx<int64_t>& t = sim.tail_current()[k];
                const int sign = (p.tail_p && p.node_p == j ? -1 : 0) + (p.tail_q && p.node_q == j ? 1 : 0);
                sum.re += sign * t.re;
                sum.im += sign * t.im;
                tail_terms += sign != 0 && (t.re != 0 || t.im != 0);
            }
            const int shift = data.node_shift[j];
            auto part = [&](int64_t x) {
                const int64_t limit = int64_t(1) << 34;
                const int64_t rounded = shift > 0 ? (x + (int64_t(1) << (shift - 1))) >> shift : x;
                return std::clamp(rounded, -limit, limit - 1);
            };
            wrong_injection += part(sum.re) != sim.injection()[j].re || part(sum.im) != sim.injection()[j].im;
        }
    }
    std::printf("tail terms in the injections: %ld\n", tail_terms);
    check::equal(sim.breaker.interruptions.size(), 6, "six poles interrupt");
    check::equal(wrong_injection, 0, "injections carry -T at p and +T at q of every flagged end");
    check::equal(tail_terms, 2 * 6 * 255, "tail terms enter the injections at both ends of six poles for 255 steps");
    check::equal(tail_values, 6 * 255, "six tails of 255 steps each");
    check::equal(wrong_tail, 0, "I, Q and T of every tail as the contract forms them");
}

// Step 0's decision falls in the wait for the initial state, where the image
// takes no command, so a command for it is refused. One for step 1 is taken.
void first_command()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kPreFault, kFault}, 3);
    data.breakers[2].closing_steps = kClosing;
    data.load_steps = 21;
    Simulator<FixedArith> sim(data);
    circuit::prime(sim, c, data);
    bool refused = false;
    try {
        sim.command(0, 2, true);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check::expect(refused, "a command for step 0 is refused");
    sim.command(1, 2, true);
    long made = -1;
    for (long n = 0; n < kClosing + 30 && made < 0; ++n) {
        sim.step();
        if (sim.breaker.pole_state(6) == PoleState::Closed)
            made = n;
    }
    check::equal(made, 1 + kClosing, "a command for step 1 makes its contacts CLOSE_STEPS later");
}

// The builder picks the port shift as the case compiler does, so the
// largest port-matrix entry sits in the top bit of a 35-bit part.
void port_scale()
{
    const circuit::Circuit c = make_circuit();
    const CaseData data = circuit::build(c, {kPreFault, kFault, kOpen0, kOpen1, kBothOpen}, 3);
    int64_t largest = 0;
    for (const auto& slot : data.fixed.slots)
        for (const auto& set : slot.pole_sets)
            for (const auto& w : set.ports)
                largest = std::max({largest, std::abs(w.re), std::abs(w.im)});
    std::printf("port shift %d, largest port-matrix entry %lld\n", data.port_shift, (long long)largest);
    check::expect(largest >= (int64_t(1) << 33) && largest < (int64_t(1) << 34),
                  "largest port-matrix entry in the top bit of 35 bits");
}

int main()
{
    port_scale();
    sign_rule();
    first_command();
    tail_cut();
    tail_injections();

    // Both breakers part within one load time and are served by one state.
    run(21, 8, 0);

    // The second trip comes too late to restart the load, so its state loads
    // after the first flip and is resident when its contacts part.
    run(21, 45, 0);

    // A slow load leaves the second state loading when its contacts part.
    run(50, 15, 1);
    return check::summary();
}
