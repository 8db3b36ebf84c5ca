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
    std::vector<double> tail;       // real waveform of the tail at node 1, pu
    std::vector<double> tail_size;  // |T| at node 1, pu
    std::vector<double> arcing;     // |A| of the pole, pu
    std::vector<Complex> envelope;  // V1 in pu
    std::vector<Interruption> interruptions;
};

// With reset set, the run tries the alternative to the tail: no tail, and in
// the step after the zero the inductor history and its partial injections
// are cleared, as an engine program would do on an interruption flag.
template <class A>
Trace<A> run_model(const CaseData& data, const circuit::Circuit& c, bool reset = false)
{
    Simulator<A> sim(data);
    sim.tails_enabled = !reset;
    circuit::prime(sim, c, data);
    sim.command(kTrip, 0, false);
    Trace<A> trace;
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        if (reset && !sim.breaker.interruptions.empty() && sim.breaker.interruptions.back().step == n) {
            sim.engines.data[0][0] = {};
            sim.engines.data[0][1] = {};
            sim.engines.partial[0][0] = {};
            sim.engines.partial[0][1] = {};
        }
        const auto& v = sim.voltage()[1];
        trace.v1.push_back(real_part(double(v.re), double(v.im), n) / 16384.0);
        trace.pole.push_back(double(sim.pole_current()[0]));
        const auto& t = sim.tail_injection()[1];
        trace.tail.push_back(real_part(double(t.re), double(t.im), n) / 16777216.0);
        trace.tail_size.push_back(std::hypot(double(t.re), double(t.im)) / 16777216.0);
        const auto& a = sim.arcing_current()[0];
        trace.arcing.push_back(std::hypot(double(a.re), double(a.im)) / 16777216.0);
        trace.envelope.push_back(Complex(double(v.re), double(v.im)) / 16384.0);
    }
    trace.interruptions = sim.breaker.interruptions;
    check::equal(sim.engines.violation_count, 0, "engine program keeps the rules");
    return trace;
}

struct Figures {
    double before = 0;       // max departure while the pole is closed or arcing
    double after = 0;        // max departure after the zero, fixed
    double after_ideal = 0;  // same, double
    double late = 0;         // max departure from one cycle after the zero on, double
    long worst_step = -1;    // step of the largest departure after the zero, double
    double tail_real = 0;    // largest real waveform of the tail, fixed, pu
    long cut = -1;           // last conducting step, fixed
    long cut_ideal = -1;
    bool at_sign_change = false;
    double removed = 1;      // |i| at removal over the peak
    double peak = 0;         // arcing current peak, pu
    double emt_zero = 0;     // EMT zero in model steps
    long tail_steps = 0;     // steps with a tail after the zero, fixed
    double tail_first = 0;   // |T| in the first of them over the quadrature peak
    double reset = 0;        // max departure after the zero with the history reset, fixed
    double reset_ideal = 0;
};

Figures measure()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {0, 1}, 1);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;

    const auto fixed = run_model<FixedArith>(data, c);
    const auto ideal = run_model<IdealArith>(data, c);
    Emt emt;
    emt.run((kTrip + kOpening) * circuit::kStep);
    const long emt_step = long(std::floor(emt.zero_time / circuit::kStep));

    Figures f;
    f.emt_zero = emt.zero_time / circuit::kStep;
    for (long n = 0; n <= emt_step; ++n)
        f.before = std::max(f.before, std::fabs(fixed.v1[n] - emt.v1[n]));
    if (fixed.interruptions.size() != 1 || ideal.interruptions.size() != 1)
        return f;
    const Interruption& cut = fixed.interruptions[0];
    f.cut = cut.step;
    f.cut_ideal = ideal.interruptions[0].step;
    double peak = 0;
    for (long n = kTrip + kOpening; n <= f.cut_ideal; ++n)
        peak = std::max(peak, std::fabs(ideal.pole[n]));
    f.peak = peak / 131071.0 * std::ldexp(1.0, 17 - 24);
    f.at_sign_change = (cut.before < 0) != (cut.at < 0) || cut.at == 0;
    f.removed = std::fabs(cut.at) / peak;
    for (long n = f.cut_ideal + 1; n < kSteps; ++n) {
        f.after = std::max(f.after, std::fabs(fixed.v1[n] - emt.v1[n]));
        const double departure = std::fabs(ideal.v1[n] - emt.v1[n]);
        if (departure > f.after_ideal) {
            f.after_ideal = departure;
            f.worst_step = n;
        }
        if (n > f.cut_ideal + 667)
            f.late = std::max(f.late, departure);
        f.tail_real = std::max(f.tail_real, std::fabs(fixed.tail[n]));
        if (fixed.tail_size[n] > 0)
            ++f.tail_steps;
    }
    f.tail_first = fixed.tail_size[f.cut + 1] / fixed.arcing[f.cut];

    const auto fixed_reset = run_model<FixedArith>(data, c, true);
    const auto ideal_reset = run_model<IdealArith>(data, c, true);
    f.reset = f.reset_ideal = 1e9;
    std::printf("history reset runs: %zu and %zu interruptions\n", fixed_reset.interruptions.size(),
                ideal_reset.interruptions.size());
    if (fixed_reset.interruptions.size() == 1 && ideal_reset.interruptions.size() == 1) {
        f.reset = f.reset_ideal = 0;
        for (long n = std::max(fixed_reset.interruptions[0].step, ideal_reset.interruptions[0].step) + 1; n < kSteps;
             ++n) {
            f.reset = std::max(f.reset, std::fabs(fixed_reset.v1[n] - emt.v1[n]));
            f.reset_ideal = std::max(f.reset_ideal, std::fabs(ideal_reset.v1[n] - emt.v1[n]));
        }
    }

    std::printf("EMT zero at step %.2f, fixed stops after step %ld, double after step %ld\n", f.emt_zero, f.cut,
                f.cut_ideal);
    std::printf("  up to the zero: max |v1 - v1 EMT| %.5f pu; |i| at removal %.4f of a peak of %.3f pu\n", f.before,
                f.removed, f.peak);
    std::printf("  after the zero: max |v1 - v1 EMT| fixed %.5f pu, double %.5f pu at step %ld, "
                "one cycle on %.5f pu; tail waveform %.2g pu\n",
                f.after, f.after_ideal, f.worst_step, f.late, f.tail_real);
    std::printf("  history reset instead of the tail: fixed %.2g pu, double %.2g pu\n", f.reset, f.reset_ideal);
    for (long n = f.cut_ideal - 1; n <= f.cut_ideal + 3; ++n)
        std::printf("  step %ld: v1 fixed %+9.4f double %+9.4f EMT %+7.4f\n", n, fixed.v1[n], ideal.v1[n], emt.v1[n]);
    for (long n = f.cut_ideal + 165; n <= f.cut_ideal + 170; ++n)
        std::printf("  step %ld: v1 fixed %+9.4f double %+9.4f EMT %+7.4f\n", n, fixed.v1[n], ideal.v1[n], emt.v1[n]);
    return f;
}

}  // namespace

int main()
{
    const Figures f = measure();
    check::expect(f.before < 0.01, "model follows the EMT reference up to the zero");
    check::expect(f.at_sign_change, "interruption at a sign change");
    check::expect(f.removed < 0.02, "current under 2% of its peak when removed");
    check::expect(std::abs(f.cut - f.cut_ideal) <= 1, "fixed and double interrupt within one step");
    check::expect(f.tail_real < 0.01, "tail carries no real current beyond the sine table's phase error");
    check::equal(f.tail_steps, 166, "tail lasts while (m - n0) PHASE_STEP is below a quarter turn");
    std::printf("tail steps %ld, first tail over |A| at the zero %.4f\n", f.tail_steps, f.tail_first);
    check::expect(f.tail_first > 0.99 && f.tail_first < 1.01, "tail starts at the pole's quadrature current");

    // AFTER THE ZERO
    // Known fault of the tail rule, shared by the double run: the real
    // inductor voltage steps from w0 L q to 0 at the zero, and the trapezoidal
    // companion answers a step with u(n + 1) = -u(n), so node 1 rings by
    // about w0 L q around the EMT value.
    const double ring = circuit::kOmega * kReactance / circuit::kOmega * f.peak;
    check::expect(f.after_ideal > 0.5 * ring, "known fault: the tail rule rings after the zero");

    // The history reset at the zero, without a tail, follows the EMT reference.
    check::expect(f.reset_ideal < kAfterTolerance, "history reset follows the EMT reference, double");
    check::expect(f.reset < kAfterTolerance, "history reset follows the EMT reference, fixed");
    return check::summary();
}
