// Reference arithmetic of the combiner and the resolver (Detector specification, sections Combiner and Resolver)
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <vector>

#include "uad_dsp.h"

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

// Pair bounds of every carrier, B[c][j][k][b] in 1/256, 64 lag bins of 8 positions, four bins to a
// PAIR_BOUND word
constexpr int kBoundBins = 64;
constexpr int kBoundWords = kBoundBins / 4;
using BoundRow = std::array<uint8_t, kBoundBins>;
using PairBounds = std::array<std::array<std::array<BoundRow, 8>, 8>, 3>;

struct Settings {
  int npos = 256;
  uint32_t threshold = 0;
  int energy_window = 8;
  int multipath_window = uad::dsp::kMultipathWindowReset;
  uint32_t collision_ratio = 0;
  uint32_t timing_fraction = 0;
  uint32_t leakage_ratio = 0;
  int floor_shift = 0;
  uint32_t censor = 1024;
  uint32_t timing_offset = 31;  // 12-bit two's complement, 1/64 chip
  uint32_t excess_windows = uad::dsp::kExcessWindowsReset;
  uint32_t guard_share = uad::dsp::kGuardShareReset;
  uint32_t floor_mode = uad::dsp::kFloorModeReset;
  uint32_t floor_fall = uad::dsp::kFloorFallReset;  // in 1/256 of F, 9 bits
  PairBounds bounds{};
};

// Word w of PAIR_BOUND row (c, j, k), bin 4w + n in bits 8n + 7 : 8n
inline uint32_t bound_word(const PairBounds& bounds, int c, int j, int k, int w) {
  uint32_t word = 0;
  for (int n = 0; n < 4; n++) word |= uint32_t(bounds[c][j][k][4 * w + n]) << (8 * n);
  return word;
}

struct Level {
  uint64_t mean = 0;
  uint64_t level = 0;
  uint64_t floor = 0;
  uint64_t effective = 0;
  bool restart = false;
};

// Running state of one (carrier, code): F and the level L' of its last processed subframe
struct FloorState {
  uint64_t floor = 0;
  uint64_t previous = 0;
};

struct Window {
  int start = 0;
  uint64_t excess = 0;
};

struct Entry {
  int status = 0;
  int timing = 0;
  uint64_t energy = 0;
  uint64_t peak = 0;
  uint64_t effective = 0;
  int position = 0;
  uint64_t far_energy = 0;
  int far_position = 0;
  bool far_strong = false;
  std::vector<Window> windows;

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
inline int clamp_excess_windows(uint32_t value) {
  value &= 7;
  return value == 0 ? 1 : std::min<int>(value, 4);
}

// Lag bin of a window starting d positions after a counted window of the leaking code
inline int lag_bin(int d) { return std::clamp((d + 256) >> 3, 0, kBoundBins - 1); }

// One code: level, floor update, search, collision, timing and counted windows
inline Entry resolve(const std::vector<uint64_t>& m, const Settings& s, FloorState& state, bool restart,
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

  // Floor. A level below FLOOR_FALL / 256 of F takes F to L at once (the jump), which needs
  // FLOOR_FALL x F > L x 2^16 exactly, a product of up to 53 bits. Otherwise with FLOOR_MODE bit 0
  // the target is min(L, L'), and L' takes L in every case.
  uint64_t& floor = state.floor;
  const unsigned __int128 fall_side = static_cast<unsigned __int128>(s.floor_fall & 0x1FF) * floor;
  const unsigned __int128 level_side = static_cast<unsigned __int128>(level) << 16;
  if (restart || fall_side > level_side) {
    floor = level << 8;
  } else {
    const uint64_t target = (s.floor_mode & 1) ? std::min(level, state.previous) : level;
    const int64_t step = (static_cast<int64_t>(target << 8) - static_cast<int64_t>(floor)) >> s.floor_shift;
    floor = static_cast<uint64_t>(static_cast<int64_t>(floor) + step);
  }
  state.previous = level;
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
  entry.position = p_star;
  for (int i = 0; i < ew; i++) entry.peak = std::max(entry.peak, m[p_star + i]);
  if (!(256 * s_max > threshold_level)) return entry;

  // Collision: the strongest window at least MULTIPATH_WINDOW away, the earliest on a tie, judged
  // here against the threshold and in the guard against the limit at its own position
  for (int p = 0; p < static_cast<int>(windows.size()); p++) {
    if (std::abs(p - p_star) >= s.multipath_window && windows[p] > entry.far_energy) {
      entry.far_energy = windows[p];
      entry.far_position = p;
    }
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

  // Excess: p* and then the largest window (the earliest on a tie) at least EW from every counted
  // start, while it is above threshold, up to R windows
  const uint64_t own = threshold_level >> 8;
  entry.windows.push_back(Window{p_star, s_max - own});
  while (static_cast<int>(entry.windows.size()) < clamp_excess_windows(s.excess_windows)) {
    int next = -1;
    for (int p = 0; p < static_cast<int>(windows.size()); p++) {
      bool apart = true;
      for (const Window& w : entry.windows) apart = apart && (p >= w.start + ew || w.start >= p + ew);
      if (apart && (next < 0 || windows[p] > windows[next])) next = p;
    }
    if (next < 0 || !(256 * windows[next] > threshold_level)) break;
    entry.windows.push_back(Window{next, windows[next] - own});
  }
  return entry;
}

// Limit of code k at position q: THRESHOLD x E_k, the largest term of the other detected codes
// whole and GUARD_SHARE (held at 1.0) of the rest
inline uint64_t guard_limit(const std::array<Entry, 8>& entries, const std::array<bool, 8>& detected, const Settings& s,
                            int c, int k, int q) {
  uint64_t sum = 0;
  uint64_t largest = 0;
  for (int j = 0; j < 8; j++) {
    if (j == k || !detected[j]) continue;
    uint64_t term = 0;
    for (const Window& w : entries[j].windows) term += uint64_t(s.bounds[c][j][k][lag_bin(q - w.start)]) * w.excess;
    sum += term;
    largest = std::max(largest, term);
  }
  const uint64_t share = std::min<uint32_t>(s.guard_share, 256);
  return uint64_t(s.threshold) * entries[k].effective + largest + ((share * (sum - largest)) >> 8);
}

// Leakage guard over the detected (accepted or collided) codes of carrier c. Every code is judged
// against the same snapshot of the others.
inline void guard(std::array<Entry, 8>& entries, uint8_t enabled, const Settings& s, int c) {
  std::array<bool, 8> detected{};
  uint64_t p_max = 0;
  for (int k = 0; k < 8; k++) {
    detected[k] = (enabled >> k & 1) && (entries[k].status == 1 || entries[k].status == 2);
    if (detected[k]) p_max = std::max(p_max, entries[k].energy);
  }
  std::array<int, 8> status{};
  for (int k = 0; k < 8; k++) {
    if (!detected[k]) continue;
    const bool guarded = 256 * entries[k].energy < uint64_t(s.leakage_ratio) * p_max ||
                         256 * entries[k].energy <= guard_limit(entries, detected, s, c, k, entries[k].position);
    const uint64_t far_limit = guard_limit(entries, detected, s, c, k, entries[k].far_position);
    const bool collided = entries[k].far_strong && 256 * entries[k].far_energy > far_limit;
    status[k] = guarded ? 3 : (collided ? 2 : 1);
  }
  for (int k = 0; k < 8; k++) {
    if (detected[k]) entries[k].status = status[k];
  }
}

}  // namespace ref
