#include <cmath>
#include <cstdio>
#include <utility>

#include "cases.h"
#include "check.h"
#include "simulator.h"

using namespace mrts;
using F = FixedArith;

namespace {

// Diagonal impedance of 0.25 pu, so 1 pu of static source gives 0.25 pu.
CaseData io_case()
{
    CaseData data = cases::empty_case(20, 24, 0);
    cases::Matrix z(20, std::vector<cases::Complex>(20));
    for (int i = 0; i < 20; ++i)
        z[i][i] = 0.25;
    cases::set_matrix(data, 0, z);
    data.fixed.static_source[2] = {1 << 24, -(1 << 24)};
    data.ideal.static_source[2] = {16777216.0, -16777216.0};
    data.dut_base = 4;
    data.outputs[0] = {ChannelSource::Node, 2, 2.0, 16384};
    data.outputs[1] = {ChannelSource::Element, 5, 2.0, 16384};
    data.output_enable = {true, false};
    for (auto& gain : data.dut_gain)
        gain = 4096;
    return data;
}

}  // namespace

int main()
{
    // OUTPUT STAGE TIMING
    const CaseData data = io_case();
    Simulator<F> sim(data);
    const int bus = data.vbus_cycle(2);
    sim.sample_starts(0, 0, {bus - 2, bus - 1, 75 * 20});
    sim.sample_starts(1, 0, {bus - 1});
    sim.step();
    const auto& sets = sim.samples(0);
    check::equal(long(sets.size()), 3, "three sample sets in step 0");
    check::equal(sets[0].code[0], 0, "set whose channel 0 reads in the V-bus cycle holds the old envelope");
    const uint32_t phase = sample_phase(data, 0, bus - 1);
    const int64_t expected = output_code<F>({4096, -4096}, phase, 16384);
    check::equal(sets[1].code[0], expected, "set whose channel 0 reads one cycle after the V bus takes the new envelope");
    check::expect(expected != 0, "new envelope gives a nonzero code");
    check::equal(sets[2].code[0], output_code<F>({4096, -4096}, sample_phase(data, 0, 1500), 16384),
                 "phase of the set is the phase of its start cycle");
    check::equal(sets[1].code[1], 0, "element channel with no PUB stays at zero");
    check::equal(sim.samples(1)[0].code[0], 0, "disabled stage sends code 0");
    sim.step();
    check::equal(long(sim.samples(0).size()), 25, "default sets at 75 m");
    check::equal(sim.samples(0)[0].code[0], output_code<F>({4096, -4096}, sample_phase(data, 1, 0), 16384),
                 "envelope is held into the next step");

    // SELECT WRITTEN IN A STEP
    // Node 7 carries 0.125 + j0.125 pu from step 0, node 2 0.25 - j0.25 pu.
    CaseData two = io_case();
    two.fixed.static_source[7] = {1 << 23, 1 << 23};
    Simulator<F> select(two);
    select.step();
    select.select_channel(0, 0, 1, 300, ChannelSource::Node, 7);
    select.select_channel(0, 0, 1, 900, ChannelSource::Node, 100);
    select.sample_starts(0, 1, {299, 300, 899, 900});
    select.step();
    const auto& changed = select.samples(0);
    check::equal(changed[0].code[0], output_code<F>({4096, -4096}, sample_phase(two, 1, 299), 16384),
                 "set read before the SELECT write shows the old source");
    check::equal(changed[1].code[0], output_code<F>({2048, 2048}, sample_phase(two, 1, 300), 16384),
                 "new SELECT shows the latest value of its own source, carried in the step before");
    check::expect(changed[1].code[0] != output_code<F>({4096, -4096}, sample_phase(two, 1, 300), 16384),
                  "the old envelope would give another code");
    check::equal(changed[2].code[0], output_code<F>({2048, 2048}, sample_phase(two, 1, 899), 16384),
                 "a write from cycle 900 is not named in cycle 899");
    check::equal(changed[3].code[0], 0, "a source never carried reads zero");
    select.step();
    check::equal(select.samples(0)[0].code[0], 0, "the last SELECT holds into the next step");

    // VALUES HELD FROM BEFORE STEP 0
    Simulator<F> stage(data);
    std::vector<Cx<int64_t>> nodes(20);
    nodes[2] = {1000, 2000};
    std::array<Cx<int64_t>, kElementCurrents> elements{};
    elements[5] = {-3000, 500};
    stage.hold_sources(nodes, elements);
    stage.sample_starts(0, 0, {bus - 2, bus - 1});
    stage.step();
    check::equal(stage.samples(0)[0].code[0], output_code<F>({1000, 2000}, sample_phase(data, 0, bus - 2), 16384),
                 "a node held from before step 0 shows until step 0 carries it");
    check::equal(stage.samples(0)[1].code[0], output_code<F>({4096, -4096}, sample_phase(data, 0, bus - 1), 16384),
                 "step 0's V bus replaces the held node");
    check::equal(stage.samples(0)[0].code[1], output_code<F>({-3000, 500}, sample_phase(data, 0, bus - 2), 16384),
                 "an element current held from before step 0 shows until it is published");

    // DEMODULATOR WINDOWS
    Simulator<F> demod(data);
    for (int i = 0; i < 24; ++i)
        demod.input_sample({0, 1013 + i, 0, 1000});
    demod.input_sample({0, 1012, 0, 1000});
    demod.input_sample({1, 1012, 0, 1000});
    demod.input_sample({0, 1015, 3, -500});
    for (int i = 0; i < 10; ++i)
        demod.input_sample({0, 1016 + i, 3, -500});
    demod.step();
    check::equal(demod.window_count[0], 1, "sample before the close cycle is in this step's window");
    check::equal(demod.window_count[3], 1, "channel 3 keeps cycle 1015, two cycles before its close");
    check::expect(demod.window_flag[0], "one sample is a short window");
    check::expect(demod.dut_current()[0] == Cx<int64_t>{0, 0}, "short window gives zero");
    demod.step();
    check::equal(demod.window_count[0], 25, "samples at or after the close cycle move to the next window");
    check::equal(demod.window_count[3], 10, "channel 3 closes at cycle 1016");

    // Window sum by hand: pr = x C(p), pi = -x S(p), at the phase of each read cycle
    Window<F> window;
    for (int i = 0; i < 24; ++i) {
        const uint32_t p = sample_phase(data, 0, 1013 + i);
        window.sum_re += 1000 * int64_t(sine_table().cosine(p));
        window.sum_im += -1000 * int64_t(sine_table().sine(p));
        ++window.count;
    }
    const uint32_t p = sample_phase(data, 1, 1012);
    window.sum_re += 1000 * int64_t(sine_table().cosine(p));
    window.sum_im += -1000 * int64_t(sine_table().sine(p));
    ++window.count;
    bool flagged = false;
    const auto current = close_window<F>(window, 4096, flagged);
    check::expect(demod.dut_current()[0] == current, "window value on the device-under-test bus");
    check::expect(demod.injection()[4].re != 0 || demod.injection()[4].im != 0, "channel 0 feeds node DUT_BASE");

    // Gain scale: x = 16384 held at phase 0 for 25 samples gives (ar, ai) of
    // 2x in card codes. On a card of 2 pu full scale x is 1 pu, and with
    // G = 4096 * 2 the envelope is 1 pu (2^24 in C32 units), whose real part
    // at phase 0 is the card's current.
    Window<F> held;
    held.sum_re = 25 * int64_t(16384) * 131071;
    held.count = 25;
    const auto scaled = close_window<F>(held, 4096 * 2, flagged);
    check::equal(scaled.re, int64_t(1) << 24, "Ir = rshr(ar G, 4)");
    check::equal(scaled.im, 0, "Ii of a window at phase 0");

    // A 60 Hz current of amplitude A and angle alpha, read once a microsecond
    // through a window of step 40: the envelope's real waveform at the window's
    // middle is the current there, to within the window's own spread.
    Window<F> wave;
    const double amplitude = 12000.0, alpha = 0.7;
    for (int i = 0; i < 25; ++i) {
        const int cycle = 75 * i;
        const uint32_t p = sample_phase(data, 40, cycle);
        const double phi = 2.0 * M_PI * double(p) / 4294967296.0;
        const int64_t x = std::lround(amplitude * std::cos(phi + alpha));
        wave.sum_re += x * int64_t(sine_table().cosine(p));
        wave.sum_im += -x * int64_t(sine_table().sine(p));
        ++wave.count;
    }
    const auto envelope = close_window<F>(wave, 4096, flagged);
    const double middle = 2.0 * M_PI * double(sample_phase(data, 40, 75 * 12)) / 4294967296.0;
    const double real = (double(envelope.re) * std::cos(middle) - double(envelope.im) * std::sin(middle)) / 16777216.0;
    const double measured = amplitude / 32768.0 * std::cos(middle + alpha);
    check::expect(std::abs(real - measured) < 0.01 * amplitude / 32768.0,
                  "real waveform of the envelope equals the card current (G = 4096 for 1 pu full scale)");

    // THREE-PHASE SETS
    // Arithmetic by hand, K = 75675, d = (L_P - L_M) >> 1 floored
    {
        std::array<Cx<int64_t>, kDutChannels> level{};
        level[0] = {-100, 50};
        level[1] = {1000, -500};
        level[2] = {300, 200};
        const uint32_t b_at_1 = 2u << 2;
        const auto e = set_envelopes<F>(level, b_at_1);
        check::equal(e[1].re, 913, "phase b: E_re = L_re - rshr(K d_im, 16), d from channels 2 and 0");
        check::equal(e[1].im, -269, "phase b: E_im = L_im + rshr(K d_re, 16)");
        check::expect(e[0] == level[0] && e[2] == level[2], "channels alone keep their levels");

        std::array<Cx<int64_t>, kDutChannels> odd{};
        odd[14] = {0, -3};
        const auto floored = set_envelopes<F>(odd, 1u << 26);  // channel 13 phase a, P = 14, M = 15
        check::equal(floored[13].re, 2, "the half difference is floored (-3 >> 1 = -2)");

        std::array<Cx<int64_t>, kDutChannels> extreme{};
        extreme[3] = {131071, -131072};
        extreme[4] = {-131072, 131071};
        extreme[5] = {131071, -131072};
        const auto clamped = set_envelopes<F>(extreme, 2u << 6);  // channel 3 phase b, P = 4, M = 2
        check::equal(clamped[3].re, 131071 - 75674, "extreme levels: the half difference fits 18 bits");
        check::equal(clamped[3].im, -131072, "extreme levels: E saturates at 18 bits");
    }

    // Neighbours outside 0 to 15 read as zero
    check::expect(set_neighbours(2u, 0) == std::make_pair(1, -1), "phase b at channel 0 has no previous phase");
    check::expect(set_neighbours(3u << 2, 1) == std::make_pair(-1, 0), "phase c at channel 1 has no phase a");
    check::expect(set_neighbours(1u << 30, 15) == std::make_pair(-1, -1), "phase a at channel 15 has no b or c");
    check::expect(set_neighbours(1u << 28, 14) == std::make_pair(15, -1), "phase a at channel 14 has no c");

    // A balanced 60 Hz set through the windows of steps 40 to 44: in a set the
    // envelope of phase a is the phasor at full size in every step, and alone
    // it carries half of it and the image, whose angle moves with the step.
    {
        const double amplitude = 12000.0, alpha = 0.7;
        const uint32_t abc = 1 | 2 << 2 | 3 << 4;
        double set_spread = 0, alone_spread = 0, set_size = 0;
        Cx<int64_t> first_set{}, first_alone{};
        for (long step = 40; step < 45; ++step) {
            std::array<Window<F>, kDutChannels> windows{};
            for (int i = 0; i < 25; ++i) {
                const uint32_t p = sample_phase(data, step, 75 * i);
                const double phi = 2.0 * M_PI * double(p) / 4294967296.0;
                for (int k = 0; k < 3; ++k) {
                    const int64_t x = std::lround(amplitude * std::cos(phi + alpha - 2.0 * M_PI * k / 3.0));
                    windows[k].sum_re += x * int64_t(sine_table().cosine(p));
                    windows[k].sum_im += -x * int64_t(sine_table().sine(p));
                    ++windows[k].count;
                }
            }
            std::array<Cx<int64_t>, kDutChannels> level{};
            for (int k = 0; k < 3; ++k)
                level[k] = window_level<F>(windows[k], flagged);
            const auto in_set = set_envelopes<F>(level, abc)[0];
            const auto alone = set_envelopes<F>(level, 0)[0];
            if (step == 40) {
                first_set = in_set;
                first_alone = alone;
            }
            set_spread = std::max(set_spread, std::hypot(double(in_set.re - first_set.re), double(in_set.im - first_set.im)));
            alone_spread = std::max(alone_spread,
                                    std::hypot(double(alone.re - first_alone.re), double(alone.im - first_alone.im)));
            set_size = std::hypot(double(in_set.re), double(in_set.im));
        }
        // The real waveform of a level is twice the card current, so a phasor
        // of A in card codes reads 2A.
        std::printf("balanced set: |E_a| %.1f against 2A = %.1f, moves by %.1f over five steps, %.1f alone\n",
                    set_size, 2 * amplitude, set_spread, alone_spread);
        check::near(set_size, 2 * amplitude, 0.002 * 2 * amplitude, "a balanced set gives phase a at full size");
        check::expect(set_spread < 0.001 * 2 * amplitude, "a balanced set carries no image");
        check::expect(alone_spread > 0.01 * 2 * amplitude, "a channel alone carries the image");
    }

    // An unbalanced set: the real waveform of every envelope at the window's
    // middle is its card current.
    {
        const double amplitude[3] = {12000.0, 3000.0, -7000.0};
        const double angle[3] = {0.7, -1.9, 2.4};
        std::array<Window<F>, kDutChannels> windows{};
        for (int i = 0; i < 25; ++i) {
            const uint32_t p = sample_phase(data, 40, 75 * i);
            const double phi = 2.0 * M_PI * double(p) / 4294967296.0;
            for (int k = 0; k < 3; ++k) {
                const int64_t x = std::lround(amplitude[k] * std::cos(phi + angle[k]));
                windows[k + 6].sum_re += x * int64_t(sine_table().cosine(p));
                windows[k + 6].sum_im += -x * int64_t(sine_table().sine(p));
                ++windows[k + 6].count;
            }
        }
        std::array<Cx<int64_t>, kDutChannels> level{};
        for (int k = 6; k < 9; ++k)
            level[k] = window_level<F>(windows[k], flagged);
        const auto envelope = set_envelopes<F>(level, (1u | 2u << 2 | 3u << 4) << 12);
        const double middle = 2.0 * M_PI * double(sample_phase(data, 40, 75 * 12)) / 4294967296.0;
        double worst = 0;
        for (int k = 0; k < 3; ++k) {
            const double real = (double(envelope[k + 6].re) * std::cos(middle) -
                                  double(envelope[k + 6].im) * std::sin(middle)) / 2;
            worst = std::max(worst, std::fabs(real - amplitude[k] * std::cos(middle + angle[k])));
        }
        check::expect(worst < 0.01 * 12000.0, "an unbalanced set rebuilds every card current");
    }

    return check::summary();
}
