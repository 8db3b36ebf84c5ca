#include "engine.h"

#include <algorithm>
#include <cmath>

namespace mrts {

// DECODE

Instruction Instruction::decode(uint64_t word)
{
    Instruction in;
    in.op = unsigned(word >> 60) & 0xF;
    in.asel = unsigned(word >> 58) & 0x3;
    in.a = unsigned(word >> 49) & 0x1FF;
    in.bsel = unsigned(word >> 47) & 0x3;
    in.b = unsigned(word >> 38) & 0x1FF;
    in.conj = (word >> 37) & 1;
    in.neg = (word >> 36) & 1;
    in.real = (word >> 35) & 1;
    in.dst = unsigned(word >> 26) & 0x1FF;
    in.shift = unsigned(word >> 20) & 0x3F;
    return in;
}

uint64_t Instruction::encode() const
{
    return uint64_t(op & 0xF) << 60 | uint64_t(asel & 0x3) << 58 | uint64_t(a & 0x1FF) << 49 |
           uint64_t(bsel & 0x3) << 47 | uint64_t(b & 0x1FF) << 38 | uint64_t(conj) << 37 |
           uint64_t(neg) << 36 | uint64_t(real) << 35 | uint64_t(dst & 0x1FF) << 26 |
           uint64_t(shift & 0x3F) << 20;
}

// STATE

template <class A>
void EngineBank<A>::reset(const CaseData& data_in)
{
    const auto& numbers = data_in.numbers<V>();
    for (int e = 0; e < kEngines; ++e) {
        parameter[e].fill({});
        data[e].fill({});
        node[e].fill({});
        partial[e].fill({});
        accumulator[e] = {};
        for (size_t i = 0; i < numbers.parameters[e].size() && i < kParamWords; ++i)
            parameter[e][i] = numbers.parameters[e][i];
        for (size_t i = 0; i < numbers.data[e].size() && i < kDataWords; ++i)
            data[e][i] = numbers.data[e][i];
        for (size_t i = 0; i < numbers.partials[e].size() && i < kNodeWords; ++i)
            partial[e][i] = numbers.partials[e][i];
    }
    pending_.clear();
    violations.clear();
    violation_count = 0;
    published_valid_.fill(false);
    end_cycle_ = -1;
}

template <class A>
void EngineBank<A>::violate(long step, int cycle, int engine, const std::string& rule)
{
    ++violation_count;
    if (violations.size() < 64)
        violations.push_back({step, cycle, engine, rule});
}

template <class A>
void EngineBank<A>::commit_writes(int cycle)
{
    while (!pending_.empty() && pending_.front().visible_cycle <= cycle) {
        const PendingWrite& write = pending_.front();
        for (int e = 0; e < kEngines; ++e)
            if (write.written[e])
                data[e][write.address] = write.value[e];
        pending_.pop_front();
    }
}

template <class A>
Cx<typename A::Value> EngineBank<A>::narrow(const Cx<V>& word) const
{
    return crshr_sat<A>(word, 18, 18, kRoundNarrow);
}

template <class A>
Cx<typename A::Value> EngineBank<A>::set_accumulator(long step, int cycle, int engine, const Cx<V>& value)
{
    if (!fits<A>(value.re, 48) || !fits<A>(value.im, 48))
        violate(step, cycle, engine, "ACC overflow");
    return {A::wrap(value.re, 48), A::wrap(value.im, 48)};
}

// STEP

template <class A>
void EngineBank<A>::run_step(const CaseData& case_data, long step, const std::vector<Cx<V>>& voltage,
                             uint32_t pole_zero)
{
    std::array<std::array<Cx<V>, kNodeWords>, kEngines> incoming{};
    for (int e = 0; e < kEngines; ++e)
        for (int k = 0; k < kNodeWords; ++k) {
            const int n = case_data.portmap[e][k];
            if (n != kNoPort && n < int(voltage.size()))
                incoming[e][k] = voltage[n];
        }
    for (auto& row : last_inject_)
        row.fill(-1000000);
    next_publish_ = 0;
    published_valid_.fill(false);
    end_cycle_ = -1;

    for (int pc = 0; pc < kProgramWords; ++pc) {
        const int cycle = case_data.engine_start + pc;
        const uint64_t word = pc < int(case_data.program.size()) ? case_data.program[pc] : uint64_t(OP_END) << 60;
        const Instruction in = Instruction::decode(word);
        commit_writes(cycle);

        if (in.op == OP_END) {
            end_cycle_ = cycle;
            if (cycle >= kEndDeadline)
                violate(step, cycle, 0, "END after cycle 1855");
            break;
        }
        if (in.op == OP_NOP)
            continue;

        // Wide address fields use their low bits, as the engine does.
        auto node_read = [&](int e, unsigned k) -> Cx<V> {
            if (k >= kNodeWords)
                violate(step, cycle, e, "V address out of range");
            k %= kNodeWords;
            const int n = case_data.portmap[e][k];
            if (n == kNoPort)
                return {};
            const int arrival = case_data.vbus_cycle(n);
            if (cycle < arrival + kNodeLatency)
                violate(step, cycle, e, "V read too early");
            return cycle > arrival ? incoming[e][k] : node[e][k];
        };
        auto data_read = [&](int e, unsigned address) -> Cx<V> {
            if (address >= kDataWords)
                violate(step, cycle, e, "D address out of range");
            return data[e][address % kDataWords];
        };

        std::array<Cx<V>, kEngines> store{};
        std::array<bool, kEngines> written{};
        bool has_store = false;

        // Element-current queue: four bus words in engine order, one PUB every four cycles
        int publish_slot = 0;
        if (in.op == OP_PUB) {
            publish_slot = std::max(cycle + kPublishLatency, next_publish_);
            next_publish_ = publish_slot + kEngines;
        }
        for (int e = 0; e < kEngines; ++e) {
            Cx<V>& acc = accumulator[e];
            switch (in.op) {
            case OP_MUL:
            case OP_MAC: {
                Cx<V> a{}, b{};
                switch (in.asel) {
                case 0: a = parameter[e][in.a]; break;
                case 1: a = narrow(data_read(e, in.a)); break;
                case 2: a = node_read(e, in.a); break;
                default: violate(step, cycle, e, "asel 3"); break;
                }
                switch (in.bsel) {
                case 0: b = narrow(data_read(e, in.b)); break;
                case 1: b = node_read(e, in.b); break;
                case 2: b = parameter[e][in.b]; break;
                default: violate(step, cycle, e, "bsel 3"); break;
                }
                if (in.conj)
                    b.im = -b.im;
                Cx<V> product = cmul<A>(a, b);
                if (in.neg)
                    product = {-product.re, -product.im};
                if (in.op == OP_MAC)
                    product = {acc.re + product.re, acc.im + product.im};
                acc = set_accumulator(step, cycle, e, product);
                break;
            }
            case OP_LDA:
            case OP_ADD: {
                if (in.shift > 12)
                    violate(step, cycle, e, "LDA or ADD shift above 12");
                const Cx<V> d = data_read(e, in.b);
                const int shift = int(in.shift & 15);
                Cx<V> value = {A::shl(d.re, shift), A::shl(d.im, shift)};
                if (in.neg)
                    value = {-value.re, -value.im};
                if (in.op == OP_ADD)
                    value = {acc.re + value.re, acc.im + value.im};
                acc = set_accumulator(step, cycle, e, value);
                break;
            }
            case OP_STD: {
                if (in.shift > 47)
                    violate(step, cycle, e, "shift above 47");
                if (in.dst >= kDataWords)
                    violate(step, cycle, e, "D address out of range");
                Cx<V> value = crshr_sat<A>(acc, in.shift, 36, kRoundStore);
                if (in.real)
                    value.im = 0;
                store[e] = value;
                written[e] = true;
                has_store = true;
                break;
            }
            case OP_STZ: {
                if (in.dst >= kDataWords)
                    violate(step, cycle, e, "D address out of range");
                const int64_t pole = std::llround(A::to_double(parameter[e][in.b].re));
                if (!(pole >> 5 & 1) && pole_zero >> (pole & 31) & 1) {
                    store[e] = {};
                    written[e] = true;
                    has_store = true;
                }
                break;
            }
            case OP_INJ: {
                if (in.shift > 47)
                    violate(step, cycle, e, "shift above 47");
                if (in.dst >= kNodeWords)
                    violate(step, cycle, e, "INJ port out of range");
                const int n = case_data.portmap[e][in.dst % kNodeWords];
                if (n == kNoPort)
                    break;
                if (cycle - last_inject_[e][n] < kInjectSpacing)
                    violate(step, cycle, e, "INJ to one entry within 10 cycles");

                // The entry is read in stage 7 and written in stage 10, so an
                // INJ fewer than 4 cycles after the last one misses its sum.
                Cx<V>& entry = partial[e][n];
                const Cx<V> base = cycle - last_inject_[e][n] < kInjectReadWrite ? before_inject_[e][n] : entry;
                before_inject_[e][n] = entry;
                last_inject_[e][n] = cycle;
                const Cx<V> current = crshr_sat<A>(acc, in.shift, 32, kRoundInject);
                entry = {A::sat(base.re + current.re, 32), A::sat(base.im + current.im, 32)};
                break;
            }
            case OP_PUB: {
                if (in.shift > 47)
                    violate(step, cycle, e, "shift above 47");
                if (in.dst >= 64)
                    violate(step, cycle, e, "PUB index above 63");
                const unsigned index = (in.dst + 64 * unsigned(e)) % kElementCurrents;
                published_[index] = crshr_sat<A>(acc, in.shift, 18, kRoundPublish);
                published_valid_[index] = true;
                published_cycle_[index] = publish_slot + e;
                break;
            }
            default:
                violate(step, cycle, e, "undefined opcode");
                break;
            }
        }
        if (has_store)
            pending_.push_back({cycle + kDataLatency, in.dst % kDataWords, store, written});
    }

    if (end_cycle_ < 0)
        violate(step, case_data.engine_start + kProgramWords, 0, "no END in the program");
    commit_writes(1 << 30);
    node = incoming;
}

template <class A>
std::array<std::vector<Cx<typename A::Value>>, kEngines> EngineBank<A>::take_partials()
{
    std::array<std::vector<Cx<V>>, kEngines> out;
    for (int e = 0; e < kEngines; ++e) {
        out[e].assign(partial[e].begin(), partial[e].end());
        partial[e].fill({});
    }
    return out;
}

template class EngineBank<FixedArith>;
template class EngineBank<IdealArith>;

}  // namespace mrts
