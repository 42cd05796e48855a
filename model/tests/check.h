// Minimal self-checking harness for the model unit tests
#pragma once

#include <cstdio>
#include <cstdlib>

namespace check {

inline int& failures() {
  static int count = 0;
  return count;
}
inline int& passes() {
  static int count = 0;
  return count;
}

inline void report(bool ok, const char* file, int line, const char* text) {
  if (ok) {
    ++passes();
  } else {
    ++failures();
    std::printf("FAIL %s:%d: %s\n", file, line, text);
  }
}

// Returns the process exit code. A test that checked nothing fails.
inline int finish(const char* name) {
  if (passes() + failures() == 0) {
    std::printf("%s: FAIL, nothing was checked\n", name);
    return 1;
  }
  std::printf("%s: %s, %d checks, %d failed\n", name, failures() ? "FAIL" : "pass",
              passes() + failures(), failures());
  return failures() ? 1 : 0;
}

}  // namespace check

#define CHECK(condition) check::report((condition), __FILE__, __LINE__, #condition)
#define CHECK_EQ(actual, expected)                                                          \
  do {                                                                                      \
    long long check_actual = static_cast<long long>(actual);                                \
    long long check_expected = static_cast<long long>(expected);                            \
    if (check_actual != check_expected) {                                                   \
      char check_text[256];                                                                 \
      std::snprintf(check_text, sizeof check_text, "%s = %lld, expected %s = %lld", #actual, \
                    check_actual, #expected, check_expected);                               \
      check::report(false, __FILE__, __LINE__, check_text);                                 \
    } else {                                                                                \
      check::report(true, __FILE__, __LINE__, "");                                          \
    }                                                                                       \
  } while (0)
