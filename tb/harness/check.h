#pragma once

#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "board.h"

// CHECKS
// A check that never saw what it needs is reported as not run, which counts
// as a failure. An expected failure is still a failure.
struct Check {
    std::string name;
    bool ran = false;
    long failures = 0;
    long passes = 0;
    std::string first;
    std::string note;
    std::string missing = "never reached";

    void pass()
    {
        ran = true;
        ++passes;
    }
    std::vector<std::string> more;  // the next few failures, for the report file
    void fail(board::Time t, const std::string& what)
    {
        ran = true;
        char at[48];
        std::snprintf(at, sizeof at, "at %.3f us: ", board::to_us(t));
        if (failures++ == 0)
            first = at + what;
        else if (more.size() < 4)
            more.push_back(at + what);
    }
    void expect(bool good, board::Time t, const std::string& what)
    {
        if (good)
            pass();
        else
            fail(t, what);
    }
    void absorb(const board::Findings& findings)
    {
        ran = true;
        if (findings.count && !failures)
            first = findings.first;
        failures += findings.count;
    }
};

struct CheckList {
    std::vector<std::unique_ptr<Check>> checks;
    Check& add(const std::string& name)
    {
        checks.push_back(std::make_unique<Check>());
        checks.back()->name = name;
        return *checks.back();
    }
};
