#include <cmath>

#include "analog.h"
#include "arith.h"
#include "check.h"
#include "phase.h"

using namespace mrts;
using F = FixedArith;

int main()
{
    // ROUND HALF UP
    check::equal(F::rshr(5, 1), 3, "rshr 2.5 rounds up");
    check::equal(F::rshr(-5, 1), -2, "rshr -2.5 rounds up to -2");
    check::equal(F::rshr(-6, 2), -1, "rshr -1.5 rounds up to -1");
    check::equal(F::rshr(-7, 2), -2, "rshr -1.75 rounds to -2");
    check::equal(F::rshr(6, 2), 2, "rshr 1.5 rounds up to 2");
    check::equal(F::rshr(5, 2), 1, "rshr 1.25 rounds down");
    check::equal(F::rshr(-9, 0), -9, "rshr by 0 is the identity");
    check::equal(F::rshr((int64_t(1) << 47) - 1, 47), 1, "rshr of a 48-bit value by 47");
    check::equal(F::rshr(-(int64_t(1) << 47), 47), -1, "rshr of the most negative ACC48 by 47");

    // SATURATION
    check::equal(F::sat(131071, 18), 131071, "sat18 keeps the maximum");
    check::equal(F::sat(131072, 18), 131071, "sat18 clamps above");
    check::equal(F::sat(-131072, 18), -131072, "sat18 keeps the minimum");
    check::equal(F::sat(-131073, 18), -131072, "sat18 clamps below");
    check::equal(F::sat(int64_t(1) << 31, 32), (int64_t(1) << 31) - 1, "sat32 clamps above");
    check::equal(F::sat(-(int64_t(1) << 35) - 1, 36), -(int64_t(1) << 35), "sat36 clamps below");
    check::equal(F::sat(32768, 16), 32767, "sat16 clamps above");

    // WRAP
    check::equal(F::wrap(int64_t(1) << 47, 48), -(int64_t(1) << 47), "ACC48 wraps to the most negative");
    check::equal(F::wrap(-(int64_t(1) << 47) - 1, 48), (int64_t(1) << 47) - 1, "ACC48 wraps below");
    check::equal(F::wrap(12345, 48), 12345, "ACC48 keeps a small value");

    // C18 WORDS
    const Cx<int64_t> word{-131072, 131071};
    check::equal(pack_c18(word), (uint64_t(0x20000) << 18) | 0x1FFFF, "C18 packs re in the upper half");
    check::expect(unpack_c18(pack_c18(word)) == word, "C18 round trip");
    check::expect(unpack_c18(pack_c18({-1, -2})) == (Cx<int64_t>{-1, -2}), "C18 negative round trip");

    // COMPLEX ROUND AND SATURATE, EACH PART ALONE
    const auto narrow = crshr_sat<F>({(int64_t(131071) << 18) + (int64_t(1) << 17), -(int64_t(3) << 17)}, 18, 18);
    check::equal(narrow.re, 131071, "narrow saturates re after rounding up");
    check::equal(narrow.im, -1, "narrow rounds im half up");

    // SINE TABLE
    const SineTable& table = sine_table();
    check::equal(table.entry(0), 101, "T[0]");
    check::equal(table.entry(1023), 131071, "T[1023]");
    check::equal(table.entry(512), int32_t(std::llround(131071.0 * std::sin(2.0 * M_PI * 512.5 / 4096.0))), "T[512]");
    check::equal(table.sine(0), 101, "S at quadrant 0");
    check::equal(table.sine(1024u << 20), 131071, "S at quadrant 1 reads T[1023]");
    check::equal(table.sine(2048u << 20), -101, "S at quadrant 2");
    check::equal(table.sine(4095u << 20), -101, "S at quadrant 3 reads -T[0]");
    check::equal(table.cosine(0), 131071, "C at 0");
    check::equal(table.cosine(1024u << 20), -101, "C at a quarter turn");
    check::equal(table.sine((1u << 20) - 1), 101, "index is theta[31:20]");
    int worst = 0;
    for (uint32_t p = 0; p < 4096; ++p) {
        const double exact = 131071.0 * std::sin(2.0 * M_PI * (p + 0.5) / 4096.0);
        worst = std::max(worst, int(std::fabs(table.sine(p << 20) - exact) > 0.5));
    }
    check::equal(worst, 0, "every S(p) within half an LSB of the sine");

    // PHASE
    bool divide = true;
    for (uint32_t c = 0; c < 2048; ++c)
        divide = divide && ((c * 874u) >> 16) == c / 75;
    check::expect(divide, "(c * 874) >> 16 equals floor(c / 75)");
    CaseData data;
    check::equal(sample_phase(data, 3, 149), uint32_t(3 * 6442451u + 257698u), "phase of cycle 149 of step 3");
    check::equal(sample_phase(data, 666667, 0), uint32_t(uint64_t(666667) * 6442451u), "theta wraps mod 2^32");

    // OUTPUT CODE
    // y = Er C - Ei S with C = 131071 at phase 0, w = sat18(rshr(y, 17)), code = sat16(rshr(w G, 14))
    const uint32_t zero_phase = 0;
    check::equal(output_code<F>({16384, 0}, zero_phase, 16384), F::rshr(F::rshr(int64_t(16384) * 131071 + 0, 17), 0),
                 "unity gain passes w");
    check::equal(output_code<F>({16384, 555}, zero_phase, 16384),
                 F::rshr(int64_t(16384) * 131071 - int64_t(555) * 101, 17), "imaginary part uses S");
    check::equal(output_code<F>({131071, 0}, zero_phase, 131071), 32767, "code saturates at 16 bits");
    check::equal(output_code<F>({-131072, 0}, zero_phase, 131071), -32768, "code saturates below");
    // At 45 degrees C = S, so (131071, -131072) gives y of about 1.41 full scale
    const uint32_t eighth = 0x20000000u;
    const int64_t c45 = sine_table().cosine(eighth), s45 = sine_table().sine(eighth);
    const int64_t w45 = F::sat(F::rshr(131071 * c45 + 131072 * s45, 17), 18);
    check::equal(w45, 131071, "w saturates at 18 bits");
    check::equal(output_code<F>({131071, -131072}, eighth, 2048), F::rshr(131071 * 2048, 14), "code of a clamped w");
    check::equal(output_code<F>({3, 0}, zero_phase, 16384 * 3 + 1), F::rshr(F::rshr(3 * 131071, 17) * 49153, 14),
                 "code rounds half up");

    // DEMODULATOR WINDOW
    // R[24] = round(43690.67) = 43691, and a gain of 16 passes ar through
    Window<F> window;
    window.count = 24;
    window.sum_re = int64_t(1000) << 20;
    window.sum_im = -(int64_t(1000) << 20) - (int64_t(1) << 19);
    bool flagged = true;
    const auto current = close_window<F>(window, 16, flagged);
    check::equal(current.re, F::rshr(F::rshr(1000 * 43691, 16) * 16, 4), "window re with R[24] rounded up");
    check::equal(current.im, F::rshr(F::rshr(-1000 * 43691, 16) * 16, 4), "window im rounds -1000.5 up");
    check::expect(!flagged, "24 samples are not flagged");
    window.sum_re = int64_t(65536) << 20;
    const auto boundary = close_window<F>(window, 16, flagged);
    check::equal(boundary.re, 43691, "ur of 2^16 scales by R[24] exactly");
    window.count = 15;
    const auto short_window = close_window<F>(window, 16, flagged);
    check::expect(flagged && short_window.re == 0 && short_window.im == 0, "short window gives zero and a flag");
    // ur clamps to 131071 before the scaling by R[31] = 33825
    window.count = 31;
    window.sum_re = int64_t(200000) << 20;
    const auto clamped = close_window<F>(window, 16, flagged);
    check::equal(clamped.re, F::rshr(F::rshr(int64_t(131071) * 33825, 16) * 16, 4), "ur saturates at 18 bits");
    window.count = 32;
    close_window<F>(window, 16, flagged);
    check::expect(flagged, "a window above 31 samples is flagged");

    return check::summary();
}
