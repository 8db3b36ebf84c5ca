#pragma once

#include <cmath>
#include <cstdio>
#include <string>

namespace check {

inline int passed = 0;
inline int failed = 0;

inline void expect(bool condition, const std::string& what)
{
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s\n", what.c_str());
    }
}

template <class T, class U>
inline void equal(const T& actual, const U& expected, const std::string& what)
{
    const bool same = (long long)actual == (long long)expected;
    if (!same)
        std::printf("FAIL %s: got %lld, expected %lld\n", what.c_str(), (long long)actual, (long long)expected);
    same ? ++passed : ++failed;
}

inline void near(double actual, double expected, double tolerance, const std::string& what)
{
    const bool close = std::fabs(actual - expected) <= tolerance;
    if (!close)
        std::printf("FAIL %s: got %.9g, expected %.9g within %.3g\n", what.c_str(), actual, expected, tolerance);
    close ? ++passed : ++failed;
}

// Summary line, and the exit status of the runner.
inline int summary()
{
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}

}  // namespace check
