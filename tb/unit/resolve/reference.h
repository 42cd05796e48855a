// Reference arithmetic of the combiner and the resolver (Detector specification, sections Combiner and Resolver)
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <vector>

namespace ref {

struct Weight {
  int16_t i = 0;
  int16_t q = 0;
};

// Beam count from the BEAMS register
inline int beam_count(int value) { return value == 0 ? 1 : std::min(value, 8); }

// Stored metric of one code: sum over beams of |conj(w) y|^2 with each rail rounded to 18 bits
inline uint64_t combine(const std::array<int16_t, 8>& yi, const std::array<int16_t, 8>& yq,
                        const std::array<std::array<Weight, 8>, 8>& weights, uint8_t mask, int beams) {
  uint64_t metric = 0;
  for (int b = 0; b < beam_count(beams); b++) {
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (int a = 0; a < 8; a++) {
      if (!((mask >> a) & 1)) continue;
      const int64_t wi = weights[b][a].i;
      const int64_t wq = weights[b][a].q;
      sum_i += wi * yi[a] + wq * yq[a];
      sum_q += wi * yq[a] - wq * yi[a];
    }
    // >> on a negative int64 is an arithmetic shift with gcc and clang
    const int64_t ri = (sum_i + (1 << 17)) >> 18;
    const int64_t rq = (sum_q + (1 << 17)) >> 18;
    metric += static_cast<uint64_t>(ri * ri + rq * rq);
  }
  return metric >> 4;
}

struct Settings {
  int npos = 256;
  uint32_t threshold = 0;
  int energy_window = 8;
  int multipath_window = 32;
  uint32_t collision_ratio = 0;
  uint32_t timing_fraction = 0;
  uint32_t leakage_ratio = 0;
  int floor_shift = 0;
  uint32_t censor = 1024;
  uint32_t timing_offset = 31;  // 12-bit two's complement, 1/64 chip
  std::array<std::array<uint32_t, 8>, 3> leakage_bound{};
};

struct Level {
  uint64_t mean = 0;
  uint64_t level = 0;
  uint64_t floor = 0;
  uint64_t effective = 0;
  bool restart = false;
};

struct Entry {
  int status = 0;
  int timing = 0;
  uint64_t energy = 0;
  uint64_t peak = 0;
  uint64_t effective = 0;
  uint64_t far_energy = 0;
  bool far_strong = false;

  // T8 is reported for accepted codes only
  std::array<uint32_t, 4> words() const {
    return {static_cast<uint32_t>(status) << 30 | static_cast<uint32_t>(status == 1 ? timing : 0),
            static_cast<uint32_t>(energy >> 8), static_cast<uint32_t>(peak >> 4),
            static_cast<uint32_t>(effective >> 4)};
  }
};

inline int clamp_positions(int npos, int max_positions) { return std::clamp(npos, 2, max_positions); }
// A window longer than the profile is cut to the profile
inline int clamp_window(int value, int positions) { return std::min(std::clamp(value, 1, 16), positions); }

// One code: level, floor update, search, collision and timing. floor is the (carrier, code) state.
inline Entry resolve(const std::vector<uint64_t>& m, const Settings& s, uint64_t& floor, bool restart,
                     Level* tap) {
  const int P = static_cast<int>(m.size());
  const int ew = clamp_window(s.energy_window, P);
  const uint64_t censor = std::max<uint32_t>(s.censor, 256);

  // Level
  uint64_t s0 = 0;
  for (uint64_t v : m) s0 += v;
  const uint64_t mean = s0 / P;
  uint64_t s1 = 0;
  uint64_t n1 = 0;
  for (uint64_t v : m) {
    if (256 * v <= censor * mean) {
      s1 += v;
      n1++;
    }
  }
  const uint64_t level = s1 / n1;

  // Floor
  if (restart) {
    floor = level << 8;
  } else {
    const int64_t step = (static_cast<int64_t>(level << 8) - static_cast<int64_t>(floor)) >> s.floor_shift;
    floor = static_cast<uint64_t>(static_cast<int64_t>(floor) + step);
  }
  const uint64_t effective = std::max(floor >> 8, level);
  if (tap) *tap = Level{mean, level, floor, effective, restart};

  Entry entry;
  entry.effective = effective;

  // Search
  const uint64_t threshold_level = uint64_t(s.threshold) * effective;
  std::vector<uint64_t> windows;
  for (int p = 0; p + ew <= P; p++) {
    uint64_t sum = 0;
    for (int i = 0; i < ew; i++) sum += m[p + i];
    windows.push_back(sum);
  }
  uint64_t s_max = 0;
  int p_star = 0;
  for (int p = 0; p < static_cast<int>(windows.size()); p++) {
    if (windows[p] > s_max) {
      s_max = windows[p];
      p_star = p;
    }
  }
  entry.energy = s_max;
  for (int i = 0; i < ew; i++) entry.peak = std::max(entry.peak, m[p_star + i]);
  if (!(256 * s_max > threshold_level)) return entry;

  // Collision: the strongest window at least MULTIPATH_WINDOW away, judged here against the
  // threshold and in the guard against the raised limit
  for (int p = 0; p < static_cast<int>(windows.size()); p++) {
    if (std::abs(p - p_star) >= s.multipath_window) entry.far_energy = std::max(entry.far_energy, windows[p]);
  }
  entry.far_strong = 256 * entry.far_energy >= uint64_t(s.collision_ratio) * s_max;
  const bool collided = entry.far_strong && 256 * entry.far_energy > threshold_level;

  // Timing. The edge level lies TIMING_FRACTION (held at 1.0) of the way from E up to mpk, and the
  // search starts two positions before the window.
  const int64_t f = std::min<uint32_t>(s.timing_fraction, 256);
  const int64_t edge = 256 * int64_t(effective) + f * (int64_t(entry.peak) - int64_t(effective));
  int q = std::max(p_star - 2, 0);
  while (q < p_star + ew && 256 * int64_t(m[q]) < edge) q++;
  int t64 = 32 * p_star;
  if (q < p_star + ew) {
    t64 = 32 * q;
    if (q > 0 && 256 * int64_t(m[q - 1]) < edge) {
      const int64_t e = edge - 256 * int64_t(m[q - 1]);
      const int64_t d = 256 * (int64_t(m[q]) - int64_t(m[q - 1]));
      int n = 0;
      for (int64_t k = 1; k < 64; k += 2) n += (64 * e >= k * d) ? 1 : 0;
      t64 = 32 * (q - 1) + n;
    }
  }
  const int offset = int(s.timing_offset & 0x7FF) - int(s.timing_offset & 0x800);
  entry.status = collided ? 2 : 1;
  entry.timing = std::clamp((t64 + offset + 4) >> 3, 0, 2047);
  return entry;
}

// Leakage guard over the detected (accepted or collided) codes of carrier c: below LEAKAGE_RATIO of
// Pmax, or not above THRESHOLD x E plus LEAKAGE_BOUND x the summed excess of the others. The
// second window must clear that same limit for a collision.
inline void guard(std::array<Entry, 8>& entries, uint8_t enabled, const Settings& s, int c) {
  auto detected = [&](int k) { return (enabled >> k & 1) && (entries[k].status == 1 || entries[k].status == 2); };
  uint64_t p_max = 0;
  for (int k = 0; k < 8; k++) {
    if (detected(k)) p_max = std::max(p_max, entries[k].energy);
  }
  // Leakage is counted from the excess over the code's own threshold, s_max - floor(THRESHOLD x E / 256)
  auto excess = [&](int j) { return entries[j].energy - ((uint64_t(s.threshold) * entries[j].effective) >> 8); };
  std::array<bool, 8> guarded{};
  std::array<bool, 8> collided{};
  for (int k = 0; k < 8; k++) {
    if (!detected(k)) continue;
    uint64_t other = 0;
    for (int j = 0; j < 8; j++) {
      if (j != k && detected(j)) other += excess(j);
    }
    other = std::min<uint64_t>(other, (uint64_t(1) << 40) - 1);
    const uint64_t limit = uint64_t(s.threshold) * entries[k].effective + uint64_t(s.leakage_bound[c][k]) * other;
    guarded[k] = 256 * entries[k].energy < uint64_t(s.leakage_ratio) * p_max || 256 * entries[k].energy <= limit;
    collided[k] = entries[k].far_strong && 256 * entries[k].far_energy > limit;
  }
  for (int k = 0; k < 8; k++) {
    if (detected(k)) entries[k].status = guarded[k] ? 3 : (collided[k] ? 2 : 1);
  }
}

}  // namespace ref
