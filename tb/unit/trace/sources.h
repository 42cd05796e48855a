// Raw link words and probe taps as the core hands them to the trace path
#pragma once

#include <cstdint>
#include <map>
#include <vector>

namespace trace_tb {

constexpr uint32_t kIdleWord = 0x1ACFFC1Du;
constexpr uint32_t kErrorWord = 0xDEADBEEFu;
constexpr double kWordRate = 7.5e6;

inline uint32_t crc6(uint32_t word) {
  uint32_t crc = 0;
  for (int bit = 31; bit >= 6; --bit) {
    uint32_t feedback = ((word >> bit) & 1u) ^ ((crc >> 5) & 1u);
    crc = (crc << 1) & 0x3Fu;
    if (feedback) crc ^= 0x03u;
  }
  return crc;
}

// Word k of a link: every 13th slot an idle, otherwise a sample word with the link number in
// I[11:9] and k in the remaining 21 bits, so that a stored word names its own place
inline bool is_idle_slot(uint64_t k) { return k % 13 == 7; }

inline uint32_t link_word(int link, uint64_t k) {
  if (is_idle_slot(k)) return kIdleWord;
  uint32_t upper = 0x80000000u | (uint32_t(link & 7) << 27) | (uint32_t(k & 0x1FFFFF) << 6);
  return upper | crc6(upper);
}

inline bool decode_word(uint32_t word, int& link, uint64_t& counter) {
  if (!(word & 0x80000000u) || (word & 0x40000000u)) return false;
  if (crc6(word & ~0x3Fu) != (word & 0x3Fu)) return false;
  link = int((word >> 27) & 7);
  counter = (word >> 6) & 0x1FFFFF;
  return true;
}

// A link's words leave its FIFO at the link rate, at most one per core cycle. The four links of
// a group share one word clock, each link a fixed skew of whole core cycles behind it.
struct LinkSource {
  int link = 0;
  double origin_ps = 0;
  double period_ps = 0;
  int skew_cycles = 0;
  uint64_t next = 0;             // index of the next word to present
  std::map<uint64_t, uint32_t> replaced;  // planted bad words
  uint64_t unlocked_from = 0, unlocked_to = 0;  // words presented with raw_locked low
  std::vector<double> present_ps;         // when each word was presented, filled on demand

  double due_ps(uint64_t k) const { return origin_ps + double(k) * period_ps; }
  bool locked(uint64_t k) const { return k < unlocked_from || k >= unlocked_to; }
  uint32_t word(uint64_t k) const {
    auto found = replaced.find(k);
    return found == replaced.end() ? link_word(link, k) : found->second;
  }
};

struct ProbeEvent {
  double time_ps;
  int carrier, code, pos;
  uint64_t value;
};

}  // namespace trace_tb
