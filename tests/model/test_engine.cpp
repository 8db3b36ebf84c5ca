#include "cases.h"
#include "check.h"
#include "engine.h"

using namespace mrts;
using F = FixedArith;

namespace {

struct Program {
    std::vector<uint64_t> words;

    int add(unsigned op, unsigned asel = 0, unsigned a = 0, unsigned bsel = 0, unsigned b = 0, unsigned dst = 0,
            unsigned shift = 0, bool conj = false, bool neg = false, bool real = false)
    {
        Instruction in;
        in.op = op;
        in.asel = asel;
        in.a = a;
        in.bsel = bsel;
        in.b = b;
        in.dst = dst;
        in.shift = shift;
        in.conj = conj;
        in.neg = neg;
        in.real = real;
        words.push_back(in.encode());
        return int(words.size()) - 1;
    }
    void pad(int count)
    {
        for (int i = 0; i < count; ++i)
            add(OP_NOP);
    }
};

constexpr unsigned P_SEL = 0, DA_SEL = 1, VA_SEL = 2;  // asel
constexpr unsigned DB_SEL = 0, VB_SEL = 1, PB_SEL = 2; // bsel

struct Run {
    CaseData data;
    EngineBank<F> bank;
    std::vector<Cx<int64_t>> voltage;

    explicit Run(const Program& program) : data(cases::empty_case(4, 14, 4))
    {
        data.engine_start = data.vbus_start + 20;
        data.program = program.words;
        data.program.resize(kProgramWords, 0);
        for (int e = 0; e < kEngines; ++e) {
            auto& p = data.fixed.parameters[e];
            p[0] = {3, -2};
            p[1] = {131071, -131072};
            p[2] = {1 + e, 0};
            auto& d = data.fixed.data[e];
            d[0] = {(int64_t(5) << 18) + (int64_t(1) << 17), -(int64_t(5) << 18) - (int64_t(1) << 17)};
            d[1] = {(int64_t(1) << 35) - 1, -(int64_t(1) << 35)};
            d[2] = {7, -9};
        }
        voltage = {{100, 7}, {-3, 4}, {0, 0}, {0, 0}};
        bank.reset(data);
    }
    void step(long n = 0, uint32_t pole_zero = 0) { bank.run_step(data, n, voltage, pole_zero); }
    Cx<int64_t> d(int e, int address) const { return bank.data[e][address]; }
};

bool has_violation(const EngineBank<F>& bank, const std::string& rule)
{
    for (const auto& v : bank.violations)
        if (v.rule == rule)
            return true;
    return false;
}

}  // namespace

int main()
{
    // ENCODING
    Instruction in;
    in.op = OP_MAC;
    in.asel = 2;
    in.a = 0x155;
    in.bsel = 1;
    in.b = 0x0AA;
    in.conj = true;
    in.real = true;
    in.dst = 0x1FF;
    in.shift = 47;
    const uint64_t word = in.encode();
    check::equal(word >> 60, 2, "op in bits 63:60");
    check::equal((word >> 20) & 0x3F, 47, "shift in bits 25:20");
    check::equal(word & 0xFFFFF, 0, "bits 19:0 are zero");
    const Instruction back = Instruction::decode(word);
    check::expect(back.a == 0x155 && back.b == 0x0AA && back.conj && !back.neg && back.real && back.dst == 0x1FF &&
                      back.asel == 2 && back.bsel == 1,
                  "decode inverts encode");

    // MULTIPLY OPERANDS AND FLAGS
    {
        Program p;
        p.add(OP_MUL, P_SEL, 0, VB_SEL, 0);
        p.add(OP_STD, 0, 0, 0, 0, 10);
        p.add(OP_MUL, P_SEL, 0, VB_SEL, 0, 0, 0, true);
        p.add(OP_STD, 0, 0, 0, 0, 11);
        p.add(OP_MUL, P_SEL, 0, VB_SEL, 0, 0, 0, false, true);
        p.add(OP_STD, 0, 0, 0, 0, 12);
        p.add(OP_MAC, VA_SEL, 1, PB_SEL, 0);
        p.add(OP_STD, 0, 0, 0, 0, 13);
        p.add(OP_MAC, VA_SEL, 1, PB_SEL, 0, 0, 0, false, true);
        p.add(OP_STD, 0, 0, 0, 0, 14);
        p.add(OP_MUL, DA_SEL, 0, DB_SEL, 2);
        p.add(OP_STD, 0, 0, 0, 0, 15);
        p.add(OP_MUL, DA_SEL, 1, PB_SEL, 2);
        p.add(OP_STD, 0, 0, 0, 0, 16);
        p.add(OP_MUL, P_SEL, 2, VB_SEL, 0);
        p.add(OP_STD, 0, 0, 0, 0, 17, 0, false, false, true);
        p.add(OP_END);
        Run run(p);
        run.step();
        // P0 = 3 - 2j, V0 = 100 + 7j, V1 = -3 + 4j
        check::expect(run.d(0, 10) == Cx<int64_t>{314, -179}, "MUL P x V");
        check::expect(run.d(0, 11) == Cx<int64_t>{286, -221}, "MUL conj negates B im");
        check::expect(run.d(0, 12) == Cx<int64_t>{-314, 179}, "MUL neg negates the product");
        check::expect(run.d(0, 13) == Cx<int64_t>{-314 + (-9 + 8), 179 + (6 + 12)}, "MAC adds V x P");
        check::expect(run.d(0, 14) == Cx<int64_t>{-314, 179}, "MAC neg subtracts");
        // narrow(D0) = (6, -5): rshr rounds 5.5 up and -5.5 up; narrow(D2) = (0, 0)
        check::expect(run.d(0, 15) == Cx<int64_t>{0, 0}, "narrow rounds a small D to zero");
        // narrow(D1) saturates to (131071, -131072), times P2 = 1 + e
        check::expect(run.d(0, 16) == Cx<int64_t>{131071, -131072}, "narrow saturates at 18 bits");
        check::expect(run.d(2, 16) == Cx<int64_t>{3 * 131071, 3 * -131072}, "each engine uses its own P");
        check::expect(run.d(1, 17) == Cx<int64_t>{200, 0}, "STD real stores im 0");
        check::equal(run.bank.violation_count, 0, "no rule broken");
    }

    // NARROW ROUNDING EDGE, LDA, ADD AND STD SATURATION
    {
        Program p;
        p.add(OP_MUL, DA_SEL, 0, PB_SEL, 2);
        p.add(OP_STD, 0, 0, 0, 0, 20);
        p.add(OP_LDA, 0, 0, 0, 1, 0, 12);
        p.add(OP_STD, 0, 0, 0, 0, 21, 12);
        p.add(OP_STD, 0, 0, 0, 0, 22, 11);
        p.add(OP_LDA, 0, 0, 0, 2, 0, 3);
        p.add(OP_ADD, 0, 0, 0, 2, 0, 0);
        p.add(OP_STD, 0, 0, 0, 0, 23, 2);
        p.add(OP_LDA, 0, 0, 0, 2, 0, 0);
        p.add(OP_STD, 0, 0, 0, 0, 24, 1);
        p.add(OP_END);
        Run run(p);
        run.step();
        check::expect(run.d(0, 20) == Cx<int64_t>{6, -5}, "narrow rounds half up on both parts");
        check::expect(run.d(0, 21) == Cx<int64_t>{(int64_t(1) << 35) - 1, -(int64_t(1) << 35)},
                      "LDA shift 12 and STD shift 12");
        check::expect(run.d(0, 22) == Cx<int64_t>{(int64_t(1) << 35) - 1, -(int64_t(1) << 35)}, "STD saturates at 36 bits");
        // (7 << 3) + 7 = 63, -81; rshr by 2 gives 16 and -20
        check::expect(run.d(0, 23) == Cx<int64_t>{16, -20}, "LDA, ADD and STD rounding");
        check::expect(run.d(0, 24) == Cx<int64_t>{4, -4}, "STD rounds 3.5 up and -4.5 up");
    }

    // D WRITE LATENCY
    {
        Program p;
        const int store = p.add(OP_LDA, 0, 0, 0, 2);
        p.add(OP_STD, 0, 0, 0, 0, 30);
        p.pad(10 - 2);
        const int early = p.add(OP_LDA, 0, 0, 0, 30);  // 9 cycles after the STD
        p.add(OP_STD, 0, 0, 0, 0, 31);
        p.add(OP_LDA, 0, 0, 0, 30);  // 11 cycles after the STD
        p.add(OP_STD, 0, 0, 0, 0, 32);
        p.add(OP_END);
        check::equal(early - (store + 1), 9, "early read is 9 cycles after STD");
        Run run(p);
        run.data.fixed.data[0][30] = {-1, -1};
        run.bank.reset(run.data);
        run.step();
        check::expect(run.d(0, 31) == Cx<int64_t>{-1, -1}, "read 9 cycles after a write sees the old word");
        check::expect(run.d(0, 32) == Cx<int64_t>{7, -9}, "read 10 or more cycles after a write sees the new word");
    }

    // INJ, PUB AND THEIR SATURATION
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 1, 0, 12);
        p.add(OP_INJ, 0, 0, 0, 0, 2, 4);
        p.pad(9);
        p.add(OP_INJ, 0, 0, 0, 0, 2, 4);
        p.add(OP_LDA, 0, 0, 0, 0);
        p.add(OP_INJ, 0, 0, 0, 0, 3, 19);
        p.add(OP_PUB, 0, 0, 0, 0, 5, 19);
        p.add(OP_LDA, 0, 0, 0, 1);
        p.add(OP_PUB, 0, 0, 0, 0, 6, 0);
        p.add(OP_END);
        Run run(p);
        run.step();
        const auto partials = run.bank.take_partials();
        check::expect(partials[0][2] == Cx<int64_t>{(int64_t(1) << 31) - 1, -(int64_t(1) << 31)},
                      "INJ saturates the shifted ACC and the sum at 32 bits");
        // D0 = 5.5 x 2^18 -> rshr 19 = 2.75 -> 3, -2.75 -> -3
        check::expect(partials[0][3] == Cx<int64_t>{3, -3}, "INJ rounds half up");
        check::expect(run.bank.take_partials()[0][3] == Cx<int64_t>{0, 0}, "partials are cleared by the read");
        check::expect(run.bank.published()[5] == Cx<int64_t>{3, -3}, "PUB index dst for engine 0");
        check::expect(run.bank.published()[64 * 3 + 6] == Cx<int64_t>{131071, -131072}, "PUB saturates at 18 bits");
        check::expect(run.bank.published_valid()[64 * 2 + 5], "PUB index dst + 64 e");
        check::equal(run.bank.violation_count, 0, "INJ 10 cycles apart is allowed");
    }

    // NEGATED LDA AND ADD
    // neg negates the whole shifted word, so -D keeps every bit of D.
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 0, 0, 1, false, true);
        p.add(OP_STD, 0, 0, 0, 0, 40);
        p.add(OP_LDA, 0, 0, 0, 2, 0, 3);
        p.add(OP_ADD, 0, 0, 0, 0, 0, 0, false, true);
        p.add(OP_STD, 0, 0, 0, 0, 41);
        p.add(OP_LDA, 0, 0, 0, 1, 0, 0, false, true);
        p.add(OP_STD, 0, 0, 0, 0, 42);
        p.add(OP_END);
        Run run(p);
        run.step();
        const int64_t d0 = (int64_t(5) << 18) + (int64_t(1) << 17);
        check::expect(run.d(0, 40) == Cx<int64_t>{-2 * d0, 2 * d0}, "LDA neg loads -(D << shift)");
        check::expect(run.d(0, 41) == Cx<int64_t>{56 - d0, -72 + d0}, "ADD neg subtracts the full word");
        check::expect(run.d(0, 42) == Cx<int64_t>{-((int64_t(1) << 35) - 1), (int64_t(1) << 35) - 1},
                      "LDA neg of the extremes, -(-2^35) clamped by STD");
    }

    // STZ ON THE POLE FLAG
    // The clear is a D write with the STD latency, and it follows the STD
    // before it, so a flagged clear wins over an earlier store. The pole
    // number is re(P[b]) of each engine, and bit 5 set means no pole.
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 2);
        p.add(OP_STD, 0, 0, 0, 0, 50);
        p.add(OP_STZ, 0, 0, PB_SEL, 10, 50);
        p.add(OP_STZ, 0, 0, PB_SEL, 11, 51);
        p.add(OP_STZ, 0, 0, PB_SEL, 12, 52);
        const int early = p.add(OP_LDA, 0, 0, 0, 53);
        p.add(OP_STD, 0, 0, 0, 0, 54);
        p.add(OP_STZ, 0, 0, PB_SEL, 13, 53);
        p.add(OP_STZ, 0, 5, PB_SEL, 14, 56);
        p.pad(8);
        const int late = p.add(OP_LDA, 0, 0, 0, 53);
        p.add(OP_STD, 0, 0, 0, 0, 55);
        p.add(OP_END);
        check::equal(late - (early + 2), 10, "late read is 10 cycles after the STZ");
        for (const uint32_t flags : {0u, (1u << 5) | (1u << 31)}) {
            Run run(p);
            for (int e = 0; e < kEngines; ++e) {
                auto& param = run.data.fixed.parameters[e];
                param[10] = {5, 0};
                param[11] = {5 + 32, 0};
                param[12] = {4, 0};
                param[13] = {31, -7};
                param[14] = {e == 2 ? 5 : (e == 1 ? 4 : 5 + 32), 0};
                run.data.fixed.data[e][51] = {11, 12};
                run.data.fixed.data[e][52] = {13, 14};
                run.data.fixed.data[e][53] = {15, 16};
                run.data.fixed.data[e][56] = {17, 18};
            }
            run.bank.reset(run.data);
            run.step(0, flags);
            const bool set = flags != 0;
            const std::string tag = set ? " (flags 5 and 31)" : " (no flag)";
            for (int e = 0; e < kEngines; ++e) {
                const std::string engine = tag + ", engine " + std::to_string(e);
                check::expect(run.d(e, 50) == (set ? Cx<int64_t>{0, 0} : Cx<int64_t>{7, -9}),
                              "STZ after STD clears the stored word" + engine);
                check::expect(run.d(e, 51) == Cx<int64_t>{11, 12}, "STZ with k[5] set keeps the word" + engine);
                check::expect(run.d(e, 52) == Cx<int64_t>{13, 14}, "STZ of an unflagged pole keeps the word" + engine);
                check::expect(run.d(e, 54) == Cx<int64_t>{15, 16}, "read before the STZ latency sees the old word" + engine);
                check::expect(run.d(e, 55) == (set ? Cx<int64_t>{0, 0} : Cx<int64_t>{15, 16}),
                              "read 10 cycles after the STZ sees the clear" + engine);
                check::expect(run.d(e, 56) == (set && e == 2 ? Cx<int64_t>{0, 0} : Cx<int64_t>{17, 18}),
                              "STZ takes the pole of its own engine, not the a field" + engine);
            }
            check::equal(run.bank.violation_count, 0, "STZ breaks no rule" + tag);
        }
    }

    // INJ CLAMPS THE SHIFTED ACC BEFORE THE SUM
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 1, 0, 12);
        p.add(OP_INJ, 0, 0, 0, 0, 2, 4);
        p.pad(9);
        p.add(OP_LDA, 0, 0, 0, 3, 0, 0);
        p.add(OP_INJ, 0, 0, 0, 0, 2, 2);
        p.add(OP_END);
        Run run(p);
        run.data.fixed.data[0][3] = {-(int64_t(1) << 35), (int64_t(1) << 35) - 1};
        run.bank.reset(run.data);
        run.step();
        // 2^31 - 1 from the first INJ, then -2^33 clamped to -2^31 before the sum
        const auto partials = run.bank.take_partials();
        check::expect(partials[0][2] == Cx<int64_t>{-1, -1}, "INJ sums the clamped term");
    }

    // PORT MAP
    {
        Program p;
        p.add(OP_MUL, P_SEL, 2, VB_SEL, 0);
        p.add(OP_INJ, 0, 0, 0, 0, 1);
        p.add(OP_INJ, 0, 0, 0, 0, 2);
        p.add(OP_END);
        Run run(p);
        run.data.portmap[1][0] = 1;
        run.data.portmap[1][1] = 3;
        run.data.portmap[1][2] = kNoPort;
        run.step();
        const auto partials = run.bank.take_partials();
        check::expect(partials[1][3] == Cx<int64_t>{-6, 8}, "engine 1 reads V[0] from node 1 and injects at node 3");
        check::expect(partials[1][2] == Cx<int64_t>{0, 0}, "injection to an unused port is dropped");
        check::expect(partials[0][1] == Cx<int64_t>{100, 7}, "engine 0 keeps the identity map");
    }

    // RULES THE MODEL REPORTS
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 2);
        p.add(OP_INJ, 0, 0, 0, 0, 1);
        p.add(OP_INJ, 0, 0, 0, 0, 1);
        p.add(OP_END);
        Run run(p);
        run.step();
        check::expect(has_violation(run.bank, "INJ to one entry within 10 cycles"), "INJ spacing is checked");
    }
    {
        Program p;
        p.add(OP_MUL, P_SEL, 0, VB_SEL, 0);
        p.add(OP_END);
        Run run(p);
        run.data.engine_start = run.data.vbus_start + 9;
        run.step();
        check::expect(has_violation(run.bank, "V read too early"), "V latency is checked");
    }
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 1, 0, 12);
        p.add(OP_ADD, 0, 0, 0, 1, 0, 12);
        p.add(OP_END);
        Run run(p);
        run.step();
        check::expect(has_violation(run.bank, "ACC overflow"), "ACC overflow is checked");
        check::equal(run.bank.accumulator[0].re, ((int64_t(1) << 35) - 1) * 8192 - (int64_t(1) << 48),
                     "ACC wraps at 48 bits");
    }
    {
        Program p;
        p.add(OP_END);
        Run run(p);
        run.data.engine_start = kEndDeadline;
        run.step();
        check::expect(has_violation(run.bank, "END after cycle 1855"), "END deadline is checked");
        Program q;
        q.add(OP_PUB, 0, 0, 0, 0, 64);
        q.add(OP_END);
        Run run2(q);
        run2.step();
        check::expect(has_violation(run2.bank, "PUB index above 63"), "PUB range is checked");
    }

    // HARDWARE RESULT OF A BROKEN RULE
    // The engine chapter defines what the pipeline does, so the model matches
    // it while it reports the violation.
    {
        Program p;
        p.add(OP_MUL, P_SEL, 2, VB_SEL, 0);
        p.add(OP_STD, 0, 0, 0, 0, 40);
        p.add(OP_MUL, P_SEL, 2, VB_SEL, 0);
        p.add(OP_STD, 0, 0, 0, 0, 41);
        p.add(OP_END);
        Run run(p);
        run.data.engine_start = run.data.vbus_cycle(0);
        run.bank.reset(run.data);
        run.voltage[0] = {11, 12};
        run.step();
        check::expect(run.d(0, 40) == Cx<int64_t>{0, 0}, "V read in the V-bus cycle sees the last step");
        check::expect(run.d(0, 41) == Cx<int64_t>{11, 12}, "V read one cycle after the V bus sees the new value");
        check::expect(has_violation(run.bank, "V read too early"), "both reads are reported");
    }
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 2);
        p.add(OP_INJ, 0, 0, 0, 0, 1);
        p.add(OP_INJ, 0, 0, 0, 0, 1);
        p.add(OP_INJ, 0, 0, 0, 0, 2);
        p.pad(3);
        p.add(OP_INJ, 0, 0, 0, 0, 2);
        p.add(OP_END);
        Run run(p);
        run.step();
        const auto partials = run.bank.take_partials();
        check::expect(partials[0][1] == Cx<int64_t>{7, -9}, "INJ one cycle after another misses its sum");
        check::expect(partials[0][2] == Cx<int64_t>{14, -18}, "INJ four cycles apart sums");
    }
    {
        Program p;
        p.add(OP_LDA, 0, 0, 0, 2, 0, 13);
        p.add(OP_STD, 0, 0, 0, 0, 256 + 50);
        p.add(OP_LDA, 0, 0, 0, 2, 0, 16);
        p.add(OP_STD, 0, 0, 0, 0, 51);
        p.add(OP_MUL, 3, 0, PB_SEL, 2);
        p.add(OP_STD, 0, 0, 0, 0, 52);
        p.add(OP_PUB, 0, 0, 0, 0, 7);
        p.add(OP_PUB, 0, 0, 0, 0, 8);
        p.add(OP_END);
        Run run(p);
        run.data.fixed.data[0][52] = {5, 5};
        run.bank.reset(run.data);
        run.step();
        check::expect(run.d(0, 50) == Cx<int64_t>{7 * 8192, -9 * 8192}, "LDA shift 13 and D address in its low 8 bits");
        check::expect(run.d(0, 51) == Cx<int64_t>{7, -9}, "LDA uses shift[3:0]");
        check::expect(run.d(0, 52) == Cx<int64_t>{0, 0}, "asel 3 is a zero operand");
        const int pub = run.data.engine_start + 6;
        check::equal(run.bank.published_cycle()[7], pub + 15, "engine 0 word 15 cycles after PUB");
        check::equal(run.bank.published_cycle()[64 * 3 + 7], pub + 18, "engine 3 word 18 cycles after PUB");
        check::equal(run.bank.published_cycle()[8], pub + 15 + 4, "next PUB waits for the bus");
    }

    // IDEAL ENGINE ON THE SAME PROGRAM
    {
        Program p;
        p.add(OP_MUL, DA_SEL, 0, PB_SEL, 2);
        p.add(OP_STD, 0, 0, 0, 0, 20, 1);
        p.add(OP_END);
        CaseData data = cases::empty_case(4, 14, 4);
        data.engine_start = data.vbus_start + 20;
        data.program = p.words;
        data.ideal.parameters[0][2] = {1.0, 0.0};
        data.ideal.data[0][0] = {5.5 * 262144.0, 0.0};
        EngineBank<IdealArith> bank;
        bank.reset(data);
        bank.run_step(data, 0, std::vector<Cx<double>>(4));
        check::near(bank.data[0][20].re, 2.75, 1e-12, "ideal narrow and STD divide without rounding");
    }

    return check::summary();
}
