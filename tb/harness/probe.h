#pragma once

#include <cstdint>
#include <cstring>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"

// A public signal found by name in the design's scopes. Units are found by
// the names of their ports, so the harness builds against whatever the top
// instantiates and reports a missing unit instead of failing to compile.
struct Signal {
    const void* data = nullptr;
    int bits = 0;

    bool present() const { return data != nullptr; }

    uint64_t get() const
    {
        if (!data)
            return 0;
        if (bits <= 8)
            return *static_cast<const uint8_t*>(data);
        if (bits <= 16)
            return *static_cast<const uint16_t*>(data);
        if (bits <= 32)
            return *static_cast<const uint32_t*>(data);
        return *static_cast<const uint64_t*>(data);
    }

    // Bits lsb + width - 1 to lsb, also of a signal wider than 64 bits, which
    // Verilator keeps as 32-bit words, least significant first.
    uint64_t field(int lsb, int width) const
    {
        if (!data)
            return 0;
        if (bits <= 64)
            return (get() >> lsb) & (width >= 64 ? ~0ull : (1ull << width) - 1);
        const uint32_t* words = static_cast<const uint32_t*>(data);
        uint64_t value = 0;
        for (int i = 0; i < width; ++i) {
            const int bit = lsb + i;
            value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1u) << i;
        }
        return value;
    }

    // Only for variables that the probe list makes writable.
    void set(uint64_t value) const
    {
        void* target = const_cast<void*>(data);
        if (!target)
            return;
        if (bits <= 8)
            *static_cast<uint8_t*>(target) = uint8_t(value);
        else if (bits <= 16)
            *static_cast<uint16_t*>(target) = uint16_t(value);
        else if (bits <= 32)
            *static_cast<uint32_t*>(target) = uint32_t(value);
        else
            *static_cast<uint64_t*>(target) = value;
    }
};

struct Unit {
    std::string name;
    const VerilatedScope* scope = nullptr;

    bool present() const { return scope != nullptr; }

    Signal signal(const char* var) const
    {
        Signal s;
        if (!scope || !scope->varsp())
            return s;
        auto it = scope->varsp()->find(var);
        if (it == scope->varsp()->end())
            return s;
        s.data = it->second.datap();
        s.bits = int(it->second.entBits());
        return s;
    }
};

// Every scope that holds all of the given variables, in name order.
inline std::vector<Unit> find_units(VerilatedContext* context, const std::vector<const char*>& vars)
{
    std::vector<Unit> units;
    const VerilatedScopeNameMap* scopes = context->scopeNameMap();
    if (!scopes)
        return units;
    for (const auto& entry : *scopes) {
        const VerilatedVarNameMap* map = entry.second->varsp();
        if (!map)
            continue;
        bool all = true;
        for (const char* var : vars)
            if (map->find(var) == map->end())
                all = false;
        if (all)
            units.push_back({entry.first, entry.second});
    }
    return units;
}
