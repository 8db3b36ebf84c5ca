#include <algorithm>
#include <cmath>
#include <cstdio>
#include <vector>

#include "check.h"
#include "circuit.h"
#include "simulator.h"

using namespace mrts;
using circuit::Complex;

namespace {

// Source behind 0.1 pu at node 0, 0.2 pu reactance to node 1, breaker from
// node 1 to ground. The breaker parts at step 160 and interrupts at the
// first zero of the real current.
constexpr double kResistance = 0.1;
constexpr double kReactance = 0.2;
constexpr double kClosed = 1000.0;
constexpr long kTrip = 100;
constexpr int kOpening = 60;
constexpr long kSteps = 1400;
constexpr double kAfterTolerance = 0.01;  // pu of the real waveform against the EMT

circuit::Circuit make_circuit()
{
    circuit::Circuit c;
    c.nodes = 2;
    c.sources.push_back({0, Complex(1.0, 0.0), kResistance});
    c.inductors.push_back({0, 1, kReactance});
    c.switches.push_back({1, kNoNode, kClosed, 0});
    return c;
}

using contract::rshr;
using contract::sat;
using contract::smoothstep_g;
using contract::window_h;
using contract::Wide;

double angle_of(uint32_t theta) { return 2.0 * M_PI * double(theta) / 4294967296.0; }

// The fine rotation against the contract's integers, and its accuracy
void fine_rotation_rule()
{
    std::vector<uint32_t> angles = {0u, 1u, 7u, 8u, 0xFFFFFu, 0x100000u, 0x3FFFFFFFu, 0x40000000u, 0x7FFFFFF8u,
                                    0x80000000u, 0xBFFFFFFFu, 0xC0000004u, 0xFFFFFFFFu};
    for (uint64_t t = 12345; t < (uint64_t(1) << 32); t += 2654435u)
        angles.push_back(uint32_t(t));
    long differ = 0, rounded = 0;
    double phase_error = 0, magnitude_error = 0, ideal_error = 0;
    for (uint32_t theta : angles) {
        const Cx<int64_t> model = fine_rotation<FixedArith>(theta);
        const Cx<int64_t> expected = contract::rotation(theta);
        differ += !(model == expected);
        const double angle = angle_of(theta);
        phase_error = std::max(phase_error, std::fabs(std::remainder(
                                                std::atan2(double(model.im), double(model.re)) - angle, 2.0 * M_PI)));
        magnitude_error = std::max(magnitude_error,
                                   std::fabs(std::hypot(double(model.re), double(model.im)) / std::ldexp(1.0, 33) - 1));
        const Cx<double> ideal = fine_rotation<IdealArith>(theta);
        ideal_error = std::max({ideal_error, std::fabs(ideal.re - std::ldexp(std::cos(angle), 33)),
                                std::fabs(ideal.im - std::ldexp(std::sin(angle), 33))});
        rounded += ideal.re == std::floor(ideal.re) && ideal.im == std::floor(ideal.im);
        IdealArith::rounding = kRoundPhase;
        const Cx<double> table = fine_rotation<IdealArith>(theta);
        IdealArith::rounding = 0;
        differ += table.re != double(expected.re) || table.im != double(expected.im);
    }
    std::printf("fine rotation: %zu phases, phase error %.3g rad, magnitude error %.3g\n", angles.size(), phase_error,
                magnitude_error);
    check::equal(differ, 0, "fine rotation equals the contract's Rc and Rs, fixed and double on the table");
    check::expect(phase_error < 2e-8, "fine rotation phase error below 2e-8 rad");
    check::expect(magnitude_error < 1e-8, "fine rotation magnitude within 1e-8 of 2^33");
    check::expect(ideal_error < 1e-3 && rounded < long(angles.size()) / 100,
                  "double run takes the exact e^(j theta) times 2^33, unrounded");
}

double real_part(double re, double im, long step)
{
    const double angle = 2.0 * M_PI * double(uint32_t(uint64_t(step) * 6442451u)) / 4294967296.0;
    return re * std::cos(angle) - im * std::sin(angle);
}

// Real-valued EMT of the same circuit, 1 us trapezoidal steps on the
// inductor current. After the zero the current is held at 0, so node 1
// follows the source exactly.
struct Emt {
    std::vector<double> v1;  // per model step
    double zero_time = -1;

    void run(double part_time)
    {
        const double h = 1e-6;
        const double inductance = kReactance / circuit::kOmega;
        const double r = kResistance + 1.0 / kClosed;
        const Complex phasor = 1.0 / Complex(r, kReactance);
        double i = phasor.real();
        bool open = false;
        const int per_step = 25;
        for (long n = 0; n < kSteps; ++n) {
            const double t = n * circuit::kStep;
            const double source = std::cos(circuit::kOmega * t);
            v1.push_back(open ? source : i / kClosed);
            for (int k = 0; k < per_step; ++k) {
                const double t0 = t + k * h;
                const double s0 = std::cos(circuit::kOmega * t0);
                const double s1 = std::cos(circuit::kOmega * (t0 + h));
                if (open)
                    continue;
                const double next = (i * (1 - h * r / (2 * inductance)) + h / (2 * inductance) * (s0 + s1)) /
                                    (1 + h * r / (2 * inductance));
                if (t0 + h > part_time && (next == 0 || (next < 0) != (i < 0))) {
                    zero_time = t0 + h * i / (i - next);
                    open = true;
                    i = 0;
                } else {
                    i = next;
                }
            }
        }
    }
};

template <class A>
struct Trace {
    std::vector<double> v1;
    std::vector<double> pole;
    std::vector<uint32_t> flags;
    std::vector<Interruption> interruptions;
};

template <class A>
Trace<A> run_model(const CaseData& data, const circuit::Circuit& c)
{
    Simulator<A> sim(data);
    circuit::prime(sim, c, data);
    sim.command(kTrip, 0, false);
    Trace<A> trace;
    bool full_width = true;
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        const auto& a = sim.arcing_current()[0];
        const bool member = sim.arcing_mask() & 1;
        if constexpr (A::exact) {
            const Cx<int64_t> r = contract::rotation(sim.theta());
            const Wide i = member ? Wide(a.re) * r.re - Wide(a.im) * r.im : 0;
            const Wide q = member ? Wide(a.re) * r.im + Wide(a.im) * r.re : 0;
            full_width = full_width && sim.pole_current()[0] == i && sim.pole_quadrature()[0] == q;
        } else if (!(IdealArith::rounding & kRoundPhase)) {
            const double angle = angle_of(sim.theta());
            const double scale = std::ldexp(1.0, 33);
            const double i = member ? a.re * scale * std::cos(angle) - a.im * scale * std::sin(angle) : 0;
            const double q = member ? a.re * scale * std::sin(angle) + a.im * scale * std::cos(angle) : 0;
            const double size = std::hypot(a.re, a.im) * scale;
            full_width = full_width && std::fabs(sim.pole_current()[0] - i) <= 1e-12 * size &&
                         std::fabs(sim.pole_quadrature()[0] - q) <= 1e-12 * size;
        }
        const auto& v = sim.voltage()[1];
        trace.v1.push_back(real_part(double(v.re), double(v.im), n) / 16384.0);
        trace.pole.push_back(double(sim.pole_current()[0]));
        trace.flags.push_back(sim.pole_zero());
    }
    trace.interruptions = sim.breaker.interruptions;
    check::equal(sim.engines.violation_count, 0, "engine program keeps the rules");
    check::expect(full_width, "i_k = re(A) Rc - im(A) Rs and q_k = re(A) Rs + im(A) Rc from the full A in every step");
    return trace;
}

struct Figures {
    double before = 0;       // max departure while the pole is closed or arcing
    double after = 0;        // max departure after the zero, fixed
    double after_ideal = 0;  // same, double
    long worst_step = -1;    // step of the largest departure after the zero, double
    long cut = -1;           // last conducting step, fixed
    long cut_ideal = -1;
    long cut_table = -1;     // double on the fine rotation's table
    bool at_sign_change = false;
    double removed = 1;      // |i| at removal over the peak
    double peak = 0;         // arcing current peak, pu
    double emt_zero = 0;     // EMT zero in model steps
    long flag_steps = 0;     // steps with pole_zero raised, fixed
    bool flag_at_cut = false;
};

Figures measure()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {0, 1}, 1);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;

    const auto fixed = run_model<FixedArith>(data, c);
    IdealArith::rounding = kRoundPhase;
    const auto table = run_model<IdealArith>(data, c);
    IdealArith::rounding = 0;
    const auto ideal = run_model<IdealArith>(data, c);
    Emt emt;
    emt.run((kTrip + kOpening) * circuit::kStep);
    const long emt_step = long(std::floor(emt.zero_time / circuit::kStep));

    Figures f;
    f.emt_zero = emt.zero_time / circuit::kStep;
    for (long n = 0; n <= emt_step; ++n)
        f.before = std::max(f.before, std::fabs(fixed.v1[n] - emt.v1[n]));
    for (long n = 0; n < kSteps; ++n)
        f.flag_steps += fixed.flags[n] != 0;
    if (fixed.interruptions.size() != 1 || ideal.interruptions.size() != 1)
        return f;
    const Interruption& cut = fixed.interruptions[0];
    f.cut = cut.step;
    f.cut_ideal = ideal.interruptions[0].step;
    f.cut_table = table.interruptions.size() == 1 ? table.interruptions[0].step : -1;
    f.flag_at_cut = fixed.flags[f.cut] == 1;
    double peak = 0;
    for (long n = kTrip + kOpening; n <= f.cut_ideal; ++n)
        peak = std::max(peak, std::fabs(ideal.pole[n]));
    f.peak = std::ldexp(peak, -57);
    f.at_sign_change = (cut.before < 0) != (cut.at < 0);
    f.removed = std::fabs(cut.at) / peak;
    for (long n = std::max(f.cut, f.cut_ideal) + 1; n < kSteps; ++n) {
        f.after = std::max(f.after, std::fabs(fixed.v1[n] - emt.v1[n]));
        const double departure = std::fabs(ideal.v1[n] - emt.v1[n]);
        if (departure > f.after_ideal) {
            f.after_ideal = departure;
            f.worst_step = n;
        }
    }

    std::printf("EMT zero at step %.2f, fixed stops after step %ld, double after step %ld, "
                "double on the fine rotation's table after step %ld\n", f.emt_zero, f.cut, f.cut_ideal, f.cut_table);
    std::printf("  up to the zero: max |v1 - v1 EMT| %.5f pu; |i| at removal %.4f of a peak of %.3f pu\n", f.before,
                f.removed, f.peak);
    std::printf("  after the zero, histories cleared by STZ: max |v1 - v1 EMT| fixed %.2g pu, double %.2g pu "
                "at step %ld\n", f.after, f.after_ideal, f.worst_step);
    for (long n = f.cut_ideal - 1; n <= f.cut_ideal + 3; ++n)
        std::printf("  step %ld: v1 fixed %+9.4f double %+9.4f EMT %+7.4f, i fixed %+.4g double %+.4g pu\n", n,
                    fixed.v1[n], ideal.v1[n], emt.v1[n], std::ldexp(fixed.pole[n], -57),
                    std::ldexp(ideal.pole[n], -57));
    return f;
}

// TAIL STATE
// The pole meets a cleared series end and ground, so its tail runs without a
// flag and adds nothing, and its state is checked against the contract here.

constexpr long kTailLength = 255;      // steps n0 + 1 to n0 + 255
constexpr long kRealTailLength = 1;    // H_d is 0 from d = 2

CaseData tail_case()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {0, 1}, 1);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;
    return data;
}

void tail_state()
{
    const circuit::Circuit c = make_circuit();
    const CaseData data = tail_case();
    check::expect(!data.poles[0].tail_p && !data.poles[0].tail_q, "no tail flag at the cleared end or at ground");

    Simulator<FixedArith> sim(data);
    circuit::prime(sim, c, data);
    sim.command(kTrip, 0, false);
    long zero = -1;
    int64_t real = 0, quadrature = 0;
    long running = 0, wrong_real = 0, wrong_quadrature = 0, wrong_current = 0, stray_current = 0, injected = 0;
    long real_steps = 0, late_real = 0;
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        const uint32_t theta = sim.theta();
        const Cx<int64_t> r = contract::rotation(theta);
        if (zero < 0 && !sim.breaker.interruptions.empty()) {
            zero = n;
            const auto& a = sim.arcing_current()[0];
            real = sat(rshr(Wide(a.re) * r.re - Wide(a.im) * r.im, 33), 35);
            quadrature = sat(rshr(Wide(a.re) * r.im + Wide(a.im) * r.re, 33), 35);
        }
        running += sim.tail_mask() & 1;
        if (sim.tail_mask() & 1) {
            wrong_real += sim.tail_real(0) != real;
            wrong_quadrature += sim.tail_quadrature(0) != quadrature;
        }
        Cx<int64_t> expected{};
        if (zero >= 0 && n > zero && n <= zero + kTailLength) {
            const int64_t a = sat(rshr(Wide(real) * window_h(n - zero), 24), 35);
            const int64_t t = sat(rshr(Wide(quadrature) * smoothstep_g(n - zero), 24), 35);
            expected = {sat(rshr(Wide(a) * r.re + Wide(t) * r.im, 33), 35),
                        sat(rshr(Wide(t) * r.re - Wide(a) * r.im, 33), 35)};
        }

        // Real waveform of the model's T, re(T e^(j theta)), against the LSBs of its rounding
        const Cx<int64_t>& tail = sim.tail_current()[0];
        const int64_t waveform = rshr(Wide(tail.re) * r.re - Wide(tail.im) * r.im, 33);
        if (zero >= 0 && n > zero && n <= zero + kTailLength) {
            real_steps += std::llabs(waveform) > 2 && n - zero <= kRealTailLength;
            late_real += std::llabs(waveform) > 2 && n - zero > kRealTailLength;
        }
        wrong_current += !(sim.tail_current()[0] == expected);
        for (int k = 1; k < kPolesPerSet; ++k)
            stray_current += !(sim.tail_current()[k] == Cx<int64_t>{});
        injected += sim.tail_current()[0].re != 0 || sim.tail_current()[0].im != 0;
    }
    std::printf("tail at the zero after step %ld: I %lld, Q %lld (C32 units)\n", zero, (long long)real,
                (long long)quadrature);
    check::expect(zero > 0, "the pole interrupts");
    check::equal(running, kTailLength, "tail runs on for 255 steps after the zero");
    check::equal(wrong_real, 0, "I = sat35(rshr(re(A) Rc - im(A) Rs, 33)) at the zero");
    check::equal(wrong_quadrature, 0, "Q = sat35(rshr(re(A) Rs + im(A) Rc, 33)) at the zero");
    check::equal(wrong_current, 0, "T of every step as the contract forms it from a and t");
    check::equal(real_steps, kRealTailLength, "T has a real waveform in the first step after the zero");
    check::equal(late_real, 0, "T has no real waveform from the second step after the zero");
    check::expect(injected > 200, "tail current is not zero");
    check::equal(stray_current, 0, "no tail at the unused positions");
    check::equal(sim.tails_register(), 0, "TAILS reads 0 once the tail has ended");
}

// The double run's tail is (I H_d + j Q G_d) / 2^24 e^(-j theta), with no rounding.
void ideal_tail()
{
    const circuit::Circuit c = make_circuit();
    const CaseData data = tail_case();
    Simulator<IdealArith> sim(data);
    circuit::prime(sim, c, data);
    sim.command(kTrip, 0, false);
    long zero = -1, running = 0, wrong = 0;
    double real = 0, quadrature = 0;
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        if (zero < 0 && !sim.breaker.interruptions.empty()) {
            zero = n;
            real = std::ldexp(sim.pole_current()[0], -33);
            quadrature = std::ldexp(sim.pole_quadrature()[0], -33);
        }
        if (!(sim.tail_mask() & 1))
            continue;
        ++running;
        wrong += sim.tail_real(0) != real || sim.tail_quadrature(0) != quadrature;
        const double angle = angle_of(sim.theta());
        const Complex tail(sim.tail_current()[0].re, sim.tail_current()[0].im);
        const Complex expected = Complex(real * std::ldexp(double(window_h(n - zero)), -24),
                                         quadrature * std::ldexp(double(smoothstep_g(n - zero)), -24)) *
                                 std::polar(1.0, -angle);
        wrong += std::abs(tail - expected) > 1e-9 * std::fabs(quadrature);
    }
    check::expect(zero > 0 && std::fabs(quadrature) > 1e6, "the pole interrupts in the double run with a quadrature current");
    check::expect(std::fabs(real) > 1e3, "the double run's pole conducts in the step of its zero");
    check::equal(running, kTailLength, "double run's tail runs on for 255 steps");
    check::equal(wrong, 0, "double run's tail is the exact windows and rotation of its unrounded I and Q");
}

}  // namespace

int main()
{
    fine_rotation_rule();
    tail_state();
    ideal_tail();
    const Figures f = measure();
    check::expect(f.before < 0.01, "model follows the EMT reference up to the zero");
    check::expect(f.at_sign_change, "interruption at a sign change");
    check::expect(f.removed < 0.02, "current under 2% of its peak when removed");
    // The fixed A differs from the double one by about a tenth of a step's
    // change of i_k here, which can still move a zero near a step boundary.
    check::expect(std::labs(f.cut - f.cut_ideal) <= 1, "fixed and double interrupt within one step");
    check::equal(f.cut, f.cut_table, "fixed and double on the fine rotation's table interrupt in the same step");
    check::equal(f.flag_steps, 1, "pole_zero raised in exactly one step");
    check::expect(f.flag_at_cut, "pole_zero bit 0 raised in step n0");

    // AFTER THE ZERO
    // The histories in series with the pole are cleared in step n0, so node 1
    // follows the source as the EMT reference does.
    check::expect(f.after_ideal < kAfterTolerance, "after the zero the double run follows the EMT reference");
    check::expect(f.after < kAfterTolerance, "after the zero the fixed run follows the EMT reference");
    return check::summary();
}
