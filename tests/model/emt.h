#pragma once

#include <algorithm>
#include <cmath>
#include <complex>
#include <deque>
#include <vector>

#include "circuit.h"

// Real-valued time-domain reference of a small circuit, with nothing of the
// model's envelope method: backward Euler on the real inductor currents at a
// small step, which has no alternating mode of its own, and switches that open
// exactly at the zero of their own current.
namespace emt {

using circuit::Complex;
constexpr int kGround = mrts::kNoNode;

struct Move {
    double time;  // seconds
    int breaker;
    bool close;   // a trip parts the contacts, and each pole then opens at its next current zero
};

struct Result {
    std::vector<double> time;
    std::vector<std::vector<double>> volts;     // every node, at every recorded instant
    std::vector<std::vector<double>> currents;  // every inductor, p to q
    std::vector<std::pair<double, int>> zeros;  // time and switch of each interruption
};

// Gaussian elimination with partial pivoting on [Y | b]
template <class T>
std::vector<T> solve(std::vector<std::vector<T>> y)
{
    const int n = int(y.size());
    for (int col = 0; col < n; ++col) {
        int pivot = col;
        for (int r = col + 1; r < n; ++r)
            if (std::abs(y[r][col]) > std::abs(y[pivot][col]))
                pivot = r;
        std::swap(y[col], y[pivot]);
        for (int r = 0; r < n; ++r)
            if (r != col && y[r][col] != T(0)) {
                const T f = y[r][col] / y[col][col];
                for (int k = col; k <= n; ++k)
                    y[r][k] -= f * y[col][k];
            }
    }
    std::vector<T> x(n);
    for (int r = 0; r < n; ++r)
        x[r] = y[r][n] / y[r][r];
    return x;
}

template <class T>
void stamp(std::vector<std::vector<T>>& y, int p, int q, T g)
{
    y[p][p] += g;
    if (q != kGround) {
        y[q][q] += g;
        y[p][q] -= g;
        y[q][p] -= g;
    }
}

class Simulation {
public:
    // open: bit b set when breaker b is open at the start, which is in steady state.
    Simulation(const circuit::Circuit& c, uint64_t open) : c_(c), closed_(c.switches.size())
    {
        for (size_t k = 0; k < c.switches.size(); ++k)
            closed_[k] = !(open >> c.switches[k].breaker & 1);
        const int n = c.nodes;
        std::vector<std::vector<Complex>> y(n, std::vector<Complex>(n + 1));
        for (const circuit::Inductor& l : c.inductors)
            stamp(y, l.p, l.q, 1.0 / Complex(0.0, l.reactance));
        for (const circuit::Source& s : c.sources) {
            stamp(y, s.node, kGround, Complex(1.0 / s.resistance));
            y[s.node][n] += s.voltage / s.resistance;
        }
        for (const auto& shunt : c.shunts)
            stamp(y, shunt.first, kGround, Complex(shunt.second));
        for (size_t k = 0; k < c.switches.size(); ++k)
            if (closed_[k])
                stamp(y, c.switches[k].p, c.switches[k].q, Complex(c.switches[k].conductance));
        const std::vector<Complex> phasor = solve(y);
        volts_.resize(n);
        for (int k = 0; k < n; ++k)
            volts_[k] = phasor[k].real();
        for (const circuit::Inductor& l : c.inductors)
            current_.push_back(((at(phasor, l.p) - at(phasor, l.q)) / Complex(0.0, l.reactance)).real());
    }

    // Runs to time end at step dt, recording every 'every' steps from t = 0.
    Result run(std::vector<Move> moves, double end, double dt, int every)
    {
        std::sort(moves.begin(), moves.end(), [](const Move& a, const Move& b) { return a.time < b.time; });
        Result r;
        std::vector<bool> parted(c_.switches.size(), false);
        std::vector<double> last(c_.switches.size(), 0.0);
        std::vector<bool> known(c_.switches.size(), false);
        record(r);
        const long steps = std::lround(end / dt);
        size_t next = 0;
        for (long count = 1; count <= steps; ++count) {
            const double target = count * dt;
            while (next < moves.size() && moves[next].time <= target + 1e-12) {
                for (size_t k = 0; k < c_.switches.size(); ++k)
                    if (c_.switches[k].breaker == moves[next].breaker) {
                        if (moves[next].close)
                            closed_[k] = true;
                        else
                            parted[k] = true;
                        known[k] = false;
                    }
                ++next;
            }
            std::vector<double> volts, current;
            advance(target - time_, volts, current);

            // A parted switch whose current changes sign opens at the zero,
            // which a shorter step reaches.
            double fraction = 2.0;
            int opening = -1;
            for (size_t k = 0; k < c_.switches.size(); ++k) {
                if (!parted[k] || !closed_[k])
                    continue;
                const double now = switch_current(k, volts);
                if (known[k] && (now < 0) != (last[k] < 0)) {
                    const double f = last[k] / (last[k] - now);
                    if (f < fraction) {
                        fraction = f;
                        opening = int(k);
                    }
                }
                last[k] = now;
                known[k] = true;
            }
            if (opening >= 0) {
                const double dt0 = target - time_;
                advance(std::max(fraction * dt0, 1e-12), volts, current);
                commit(volts, current, std::max(fraction * dt0, 1e-12));
                closed_[opening] = false;
                r.zeros.push_back({time_, opening});
                for (size_t k = 0; k < c_.switches.size(); ++k)
                    if (parted[k] && closed_[k])
                        last[k] = switch_current(k, volts_);
                advance(target - time_, volts, current);
            }
            commit(volts, current, target - time_);
            if (count % every == 0)
                record(r);
        }
        return r;
    }

private:
    template <class T>
    static T at(const std::vector<T>& v, int k)
    {
        return k == kGround ? T(0) : v[k];
    }

    void advance(double dt, std::vector<double>& volts, std::vector<double>& current) const
    {
        const int n = c_.nodes;
        const double t = time_ + dt;
        std::vector<std::vector<double>> g(n, std::vector<double>(n + 1, 0.0));
        for (size_t k = 0; k < c_.inductors.size(); ++k) {
            const circuit::Inductor& l = c_.inductors[k];
            const double admittance = dt * circuit::kOmega / l.reactance;
            stamp(g, l.p, l.q, admittance);
            g[l.p][n] -= current_[k];
            if (l.q != kGround)
                g[l.q][n] += current_[k];
        }
        for (const circuit::Source& s : c_.sources) {
            stamp(g, s.node, kGround, 1.0 / s.resistance);
            g[s.node][n] += std::abs(s.voltage) * std::cos(circuit::kOmega * t + std::arg(s.voltage)) / s.resistance;
        }
        for (const auto& shunt : c_.shunts)
            stamp(g, shunt.first, kGround, shunt.second);
        for (size_t k = 0; k < c_.switches.size(); ++k)
            if (closed_[k])
                stamp(g, c_.switches[k].p, c_.switches[k].q, c_.switches[k].conductance);
        volts = solve(g);
        current.resize(c_.inductors.size());
        for (size_t k = 0; k < c_.inductors.size(); ++k) {
            const circuit::Inductor& l = c_.inductors[k];
            current[k] = current_[k] + dt * circuit::kOmega / l.reactance * (at(volts, l.p) - at(volts, l.q));
        }
    }

    void commit(const std::vector<double>& volts, const std::vector<double>& current, double dt)
    {
        volts_ = volts;
        current_ = current;
        time_ += dt;
    }

    double switch_current(size_t k, const std::vector<double>& volts) const
    {
        const circuit::Switch& s = c_.switches[k];
        return s.conductance * (volts[s.p] - at(volts, s.q));
    }

    void record(Result& r) const
    {
        r.time.push_back(time_);
        r.volts.push_back(volts_);
        r.currents.push_back(current_);
    }

    const circuit::Circuit& c_;
    std::vector<bool> closed_;
    std::vector<double> volts_;
    std::vector<double> current_;
    double time_ = 0.0;
};

}  // namespace emt

// RELAY VIEW
// Output samples against the reference at the same 1 us instants. The
// difference passes a two-step moving average twice, and the seven steps after
// each switching instant are left out. The limit is 2% of the reference's peak
// within half a cycle of the sample plus 0.1% of the channel's full scale
// (analog I/O chapter, Accuracy against an EMT run).
namespace emt {

constexpr int kAverage = 50;           // samples, two steps, applied twice
constexpr int kHalfCycle = 8333;       // samples
constexpr double kReading = 0.02;
constexpr double kRange = 0.001;
constexpr double kSettle = 7.0;        // steps left out after a switching instant

struct Departure {
    double worst = 0;      // largest averaged departure over its limit
    double departure = 0;  // pu, at that sample
    double limit = 0;      // pu, at that sample
    long sample = -1;
};

inline Departure relay_departure(const std::vector<double>& model, const std::vector<double>& reference,
                                 double full_scale, const std::vector<double>& switching)
{
    const long count = long(std::min(model.size(), reference.size()));
    // Peak of |reference| within half a cycle, by a sliding maximum
    std::vector<double> peak(count, 0.0);
    std::deque<long> window;
    for (long k = 0; k < count + kHalfCycle; ++k) {
        if (k < count) {
            while (!window.empty() && std::fabs(reference[window.back()]) <= std::fabs(reference[k]))
                window.pop_back();
            window.push_back(k);
        }
        const long centre = k - kHalfCycle;
        while (!window.empty() && window.front() < centre - kHalfCycle)
            window.pop_front();
        if (centre >= 0)
            peak[centre] = std::fabs(reference[window.front()]);
    }
    // Two passes of the moving average
    std::vector<double> once(count, 0.0), twice(count, 0.0);
    double sum = 0;
    for (long k = 0; k < count; ++k) {
        sum += model[k] - reference[k];
        if (k >= kAverage)
            sum -= model[k - kAverage] - reference[k - kAverage];
        once[k] = sum / kAverage;
    }
    sum = 0;
    for (long k = 0; k < count; ++k) {
        sum += once[k];
        if (k >= kAverage)
            sum -= once[k - kAverage];
        twice[k] = sum / kAverage;
    }

    Departure d;
    const double per_step = circuit::kStep * 1e6;
    for (long k = 2 * kAverage; k < count; ++k) {
        const double step = k / per_step;
        bool excluded = step < kSettle;
        for (double s : switching)
            excluded = excluded || (step >= s && step < s + kSettle);
        if (excluded)
            continue;
        const double departure = std::fabs(twice[k]);
        const double limit = kReading * peak[k] + kRange * full_scale;
        if (departure / limit > d.worst) {
            d.worst = departure / limit;
            d.departure = departure;
            d.limit = limit;
            d.sample = k;
        }
    }
    return d;
}

}  // namespace emt
