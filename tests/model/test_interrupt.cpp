#include <cmath>
#include <cstdio>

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
        const auto r = rotation<A>(sim.theta());
        const auto& a = sim.arcing_current()[0];
        const auto expected = sim.arcing_mask() & 1 ? a.re * r.re - a.im * r.im : 0;
        full_width = full_width && sim.pole_current()[0] == expected;
        const auto& v = sim.voltage()[1];
        trace.v1.push_back(real_part(double(v.re), double(v.im), n) / 16384.0);
        trace.pole.push_back(double(sim.pole_current()[0]));
        trace.flags.push_back(sim.pole_zero());
    }
    trace.interruptions = sim.breaker.interruptions;
    check::equal(sim.engines.violation_count, 0, "engine program keeps the rules");
    check::expect(full_width, "i_k = re(A) C - im(A) S from the full A in every step");
    return trace;
}

struct Figures {
    double before = 0;       // max departure while the pole is closed or arcing
    double after = 0;        // max departure after the zero, fixed
    double after_ideal = 0;  // same, double
    long worst_step = -1;    // step of the largest departure after the zero, double
    long cut = -1;           // last conducting step, fixed
    long cut_ideal = -1;
    long cut_table = -1;     // double on the sine table's phase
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
    f.peak = peak / 131071.0 * std::ldexp(1.0, -24);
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
                "double on the sine table after step %ld\n", f.emt_zero, f.cut, f.cut_ideal, f.cut_table);
    std::printf("  up to the zero: max |v1 - v1 EMT| %.5f pu; |i| at removal %.4f of a peak of %.3f pu\n", f.before,
                f.removed, f.peak);
    std::printf("  after the zero, histories cleared by STZ: max |v1 - v1 EMT| fixed %.2g pu, double %.2g pu "
                "at step %ld\n", f.after, f.after_ideal, f.worst_step);
    for (long n = f.cut_ideal - 1; n <= f.cut_ideal + 3; ++n)
        std::printf("  step %ld: v1 fixed %+9.4f double %+9.4f EMT %+7.4f, i fixed %+.4g double %+.4g pu\n", n,
                    fixed.v1[n], ideal.v1[n], emt.v1[n], fixed.pole[n] / 131071.0 / 16777216.0,
                    ideal.pole[n] / 131071.0 / 16777216.0);
    return f;
}

}  // namespace

int main()
{
    const Figures f = measure();
    check::expect(f.before < 0.01, "model follows the EMT reference up to the zero");
    check::expect(f.at_sign_change, "interruption at a sign change");
    check::expect(f.removed < 0.02, "current under 2% of its peak when removed");
    // The table's phase error moves this zero by 0.17% of a step against the
    // exact phase, which is enough to put it in the next step.
    check::expect(std::labs(f.cut - f.cut_ideal) <= 1, "fixed and double interrupt within one step");
    check::equal(f.cut, f.cut_table, "fixed and double on the sine table interrupt in the same step");
    check::equal(f.flag_steps, 1, "pole_zero raised in exactly one step");
    check::expect(f.flag_at_cut, "pole_zero bit 0 raised in step n0");

    // AFTER THE ZERO
    // The histories in series with the pole are cleared in step n0, so node 1
    // follows the source as the EMT reference does.
    check::expect(f.after_ideal < kAfterTolerance, "after the zero the double run follows the EMT reference");
    check::expect(f.after < kAfterTolerance, "after the zero the fixed run follows the EMT reference");
    return check::summary();
}
