// Step functions of the bit-exact model
#include "uad_dsp.h"

#include <algorithm>

#include "uad_model.h"

namespace uad {

uint32_t crc6(uint32_t bits31_6) { return dsp::crc6_field(bits31_6); }

uint32_t make_sample_word(int i, int q, bool subframe_start) {
  uint32_t word = (1u << 31) | (subframe_start ? 1u << 30 : 0u) |
                  ((static_cast<uint32_t>(i) & 0xFFFu) << 18) |
                  ((static_cast<uint32_t>(q) & 0xFFFu) << 6);
  return word | dsp::crc6_field(word >> 6);
}

bool word_is_sample(uint32_t word) {
  dsp::LinkSample sample;
  return dsp::decode_word(word, &sample) == dsp::WordKind::kSample;
}

namespace dsp {

// Link word

uint32_t crc6_field(uint32_t bits31_6) {
  uint32_t crc = 0;
  for (int bit = 25; bit >= 0; --bit) {
    uint32_t feedback = ((crc >> 5) ^ (bits31_6 >> bit)) & 1u;
    crc = (crc << 1) & 0x3Fu;
    if (feedback) crc ^= 0x03u;
  }
  return crc;
}

static int sign_extend12(uint32_t field) {
  return static_cast<int>(field ^ 0x800u) - 0x800;
}

WordKind decode_word(uint32_t word, LinkSample* sample) {
  if (word == kIdleWord) return WordKind::kIdle;
  if (!(word >> 31)) return WordKind::kError;
  if (crc6_field(word >> 6) != (word & 0x3Fu)) return WordKind::kError;
  sample->subframe_start = (word >> 30) & 1u;
  sample->i = sign_extend12((word >> 18) & 0xFFFu);
  sample->q = sign_extend12((word >> 6) & 0xFFFu);
  return WordKind::kSample;
}

// Receiver lock

LockEvent lock_step(LockState& state, WordKind kind) {
  if (!state.locked) {
    if (kind == WordKind::kError) {
      state.idles = 0;
    } else if (kind == WordKind::kIdle && ++state.idles == kLockIdles) {
      state.locked = true;
      state.block_words = 0;
      state.block_errors = 0;
      return LockEvent::kLocked;
    }
    return LockEvent::kNone;
  }

  if (kind == WordKind::kError) ++state.block_errors;
  ++state.block_words;
  if (state.block_errors == kLossErrors) {
    state = LockState();
    return LockEvent::kLost;
  }
  if (state.block_words == kLossBlock) {
    state.block_words = 0;
    state.block_errors = 0;
  }
  return LockEvent::kNone;
}

// Framer

FramerResult framer_sample(FramerState& state, bool subframe_start) {
  FramerResult result;
  uint32_t next = state.started ? ((state.count + 1) & 0x7FFFu) : 0;

  if (subframe_start) {
    if (state.framing == Framing::kUnframed) {
      state.framing = Framing::kPending;
    } else if (state.started && next == kSamplesPerSubframe) {
      state.framing = Framing::kFramed;
    } else {
      state.framing = Framing::kUnframed;
      result.fault = true;
    }
    next = 0;
  } else if (state.framing != Framing::kUnframed && next == kSamplesPerSubframe) {
    state.framing = Framing::kUnframed;
    result.fault = true;
  }

  state.count = next;
  state.started = true;
  result.n = next;
  return result;
}

bool framer_drop(FramerState& state) {
  bool fault = state.framing != Framing::kUnframed;
  state.framing = Framing::kUnframed;
  return fault;
}

void framer_relock(FramerState& state) {
  state.started = false;
  state.count = 0;
}

// Mixer tables, round(16384 cos) and round(16384 sin) of 2 pi k / 16

const std::array<int32_t, 16> kMixCos = {16384,  15137,  11585,  6270,  0,     -6270,
                                         -11585, -15137, -16384, -15137, -11585, -6270,
                                         0,      6270,   11585,  15137};
const std::array<int32_t, 16> kMixSin = {0,     6270,   11585,  15137,  16384,  15137,
                                         11585, 6270,   0,      -6270,  -11585, -15137,
                                         -16384, -15137, -11585, -6270};

// Filter

void filter_output(const DelayLine& line, int64_t* z_i, int64_t* z_q) {
  int64_t sum_i = 0;
  int64_t sum_q = 0;
  for (int tap = 0; tap < kChanTaps / 2; ++tap) {
    int64_t h = kChanCoeff[tap];
    sum_i += h * (line.i_at(tap) + line.i_at(kChanTaps - 1 - tap));
    sum_q += h * (line.q_at(tap) + line.q_at(kChanTaps - 1 - tap));
  }
  *z_i = sum_i;
  *z_q = sum_q;
}

// Correlation

std::array<uint8_t, 128> chips_from_words(const uint32_t* words) {
  std::array<uint8_t, 128> chips{};
  for (int chip = 0; chip < 128; ++chip)
    chips[chip] = (words[chip / 16] >> (2 * (chip % 16))) & 3u;
  return chips;
}

ConjCode conj_code(const std::array<uint8_t, 128>& chips) {
  static const int16_t kRe[4] = {1, 0, -1, 0};
  static const int16_t kIm[4] = {0, -1, 0, 1};
  ConjCode code;
  for (int chip = 0; chip < 128; ++chip) {
    code.re[chip] = kRe[chips[chip] & 3];
    code.im[chip] = kIm[chips[chip] & 3];
  }
  return code;
}

void correlate(const int16_t* x_i, const int16_t* x_q, const ConjCode& code, int position,
               int32_t* y_i, int32_t* y_q) {
  const int16_t* in_i = x_i + position;
  const int16_t* in_q = x_q + position;
  int32_t sum_i = 0;
  int32_t sum_q = 0;
  for (int chip = 0; chip < 128; ++chip) {
    int32_t re = code.re[chip];
    int32_t im = code.im[chip];
    int32_t xi = in_i[2 * chip];
    int32_t xq = in_q[2 * chip];
    sum_i += re * xi - im * xq;
    sum_q += re * xq + im * xi;
  }
  *y_i = static_cast<int16_t>(sum_i);
  *y_q = static_cast<int16_t>(sum_q);
}

// Combiner

void beam_sum(const int32_t* y_i, const int32_t* y_q, const Weight* weights, uint32_t mask,
              int64_t* beam_i, int64_t* beam_q) {
  int64_t sum_i = 0;
  int64_t sum_q = 0;
  for (int antenna = 0; antenna < kAntennas; ++antenna) {
    if (!((mask >> antenna) & 1u)) continue;
    int64_t w_i = weights[antenna].i;
    int64_t w_q = weights[antenna].q;
    sum_i += w_i * y_i[antenna] + w_q * y_q[antenna];
    sum_q += w_i * y_q[antenna] - w_q * y_i[antenna];
  }
  *beam_i = round_beam(sum_i);
  *beam_q = round_beam(sum_q);
}

uint64_t combine_metric(const int32_t* y_i, const int32_t* y_q, const Weight* weights, int beams,
                        uint32_t mask) {
  uint64_t metric = 0;
  for (int beam = 0; beam < beams; ++beam) {
    int64_t r_i, r_q;
    beam_sum(y_i, y_q, weights + beam * kAntennas, mask, &r_i, &r_q);
    metric += static_cast<uint64_t>(r_i * r_i) + static_cast<uint64_t>(r_q * r_q);
  }
  return metric;
}

// Resolver

Level censored_level(const uint64_t* metric, int positions, uint32_t censor) {
  Level result;
  uint64_t total = 0;
  for (int p = 0; p < positions; ++p) total += metric[p];
  result.mean = total / static_cast<uint64_t>(positions);

  uint64_t limit = static_cast<uint64_t>(std::max<uint32_t>(censor & 0xFFFFu, 256)) * result.mean;
  uint64_t kept_sum = 0;
  for (int p = 0; p < positions; ++p) {
    if (256 * metric[p] <= limit) {
      kept_sum += metric[p];
      ++result.kept;
    }
  }
  result.level = kept_sum / static_cast<uint64_t>(result.kept);
  return result;
}

uint64_t update_floor(uint64_t floor, uint64_t level, uint64_t previous, bool restart,
                      uint32_t floor_shift, uint32_t floor_mode, uint32_t floor_fall) {
  if (restart) return level << 8;
  if (static_cast<unsigned __int128>(floor_fall & 0x1FFu) * floor > static_cast<unsigned __int128>(level) << 16)
    return level << 8;
  uint64_t follow = (floor_mode & 1u) ? std::min(level, previous) : level;
  int64_t target = static_cast<int64_t>(follow << 8);
  int64_t current = static_cast<int64_t>(floor);
  return static_cast<uint64_t>(current + ((target - current) >> (floor_shift & 7u)));
}

int clamp_energy_window(uint32_t value, int positions) {
  int window = static_cast<int>(value & 0x1Fu);
  window = std::min(std::max(window, 1), 16);
  return std::min(window, positions);
}

std::vector<uint64_t> energy_sums(const uint64_t* metric, int positions, int window) {
  std::vector<uint64_t> sums(positions - window + 1);
  uint64_t running = 0;
  for (int p = 0; p < window; ++p) running += metric[p];
  sums[0] = running;
  for (int p = 1; p + window <= positions; ++p) {
    running += metric[p + window - 1] - metric[p - 1];
    sums[p] = running;
  }
  return sums;
}

int edge_timing(const uint64_t* metric, int position, int window, uint64_t peak, uint64_t effective,
                uint32_t timing_fraction) {
  // A fraction above 1.0 is held at 1.0, where the level is the peak itself.
  uint64_t fraction = std::min<uint32_t>(timing_fraction & 0x1FFu, 256);
  int64_t excess = static_cast<int64_t>(peak) - static_cast<int64_t>(effective);
  int64_t level = 256 * static_cast<int64_t>(effective) + static_cast<int64_t>(fraction) * excess;

  int first = std::max(position - kEdgeLead, 0);
  int q = -1;
  for (int p = first; p < position + window; ++p) {
    if (256 * static_cast<int64_t>(metric[p]) >= level) {
      q = p;
      break;
    }
  }
  if (q < 0) return 32 * position;

  int64_t before = 256 * static_cast<int64_t>(metric[std::max(q - 1, 0)]);
  if (q == 0 || before >= level) return 32 * q;

  // n = round(32 e / d), counted as the odd k up to 63 with 64 e >= k d
  int64_t excess_level = level - before;
  int64_t step = 256 * static_cast<int64_t>(metric[q]) - before;
  int n = 0;
  for (int64_t k = 1; k <= 63; k += 2)
    if (64 * excess_level >= k * step) ++n;
  return 32 * (q - 1) + n;
}

int report_timing(int edge, uint32_t timing_offset) {
  int offset = static_cast<int>(timing_offset & 0xFFFu) - ((timing_offset & 0x800u) ? 0x1000 : 0);
  int t8 = (edge + offset + 4) >> 3;
  return std::min(std::max(t8, 0), 2047);
}

void count_windows(const std::vector<uint64_t>& sums, int best, int window, uint32_t threshold,
                   uint64_t effective, int windows_allowed, CodeResult* result) {
  uint64_t own = (static_cast<uint64_t>(threshold & 0xFFFFu) * effective) >> 8;
  int count = 1;
  result->window_position[0] = best;
  result->window_excess[0] = sums[best] - own;
  uint64_t excess = result->window_excess[0];
  while (count < windows_allowed) {
    int next = -1;
    for (int p = 0; p < static_cast<int>(sums.size()); ++p) {
      bool apart = true;
      for (int n = 0; n < count; ++n) {
        int q = result->window_position[n];
        apart = apart && (p >= q + window || q >= p + window);
      }
      if (apart && (next < 0 || sums[p] > sums[next])) next = p;
    }
    if (next < 0 || !above_threshold(sums[next], threshold, effective)) break;
    result->window_position[count] = next;
    result->window_excess[count] = sums[next] - own;
    excess += sums[next] - own;
    ++count;
  }
  result->windows = count;
  result->excess = std::min<uint64_t>(excess, (uint64_t{1} << 40) - 1);
}

CodeResult resolve_profile(const uint64_t* metric, int positions, const ResolverSettings& settings,
                           uint64_t floor, uint64_t previous_level, bool restart) {
  CodeResult result;
  result.restart = restart;
  result.level = censored_level(metric, positions, settings.censor);
  result.floor = update_floor(floor, result.level.level, previous_level, restart, settings.floor_shift,
                              settings.floor_mode, settings.floor_fall);
  result.effective = std::max(result.floor >> 8, result.level.level);

  int window = clamp_energy_window(settings.energy_window, positions);
  std::vector<uint64_t> sums = energy_sums(metric, positions, window);
  uint32_t threshold = settings.threshold & 0xFFFFu;

  int best = 0;
  for (int p = 1; p < static_cast<int>(sums.size()); ++p)
    if (sums[p] > sums[best]) best = p;
  result.position = best;
  result.energy = sums[best];
  result.detected = above_threshold(result.energy, threshold, result.effective);

  uint64_t peak = 0;
  for (int p = best; p < best + window; ++p) peak = std::max(peak, metric[p]);
  result.peak = peak;

  // The strongest window at least MULTIPATH_WINDOW away decides the collision, here against the
  // threshold and again in the guard against the raised limit
  if (result.detected) {
    int spacing = static_cast<int>(settings.multipath_window & 0x1FFu);
    for (int p = 0; p < static_cast<int>(sums.size()); ++p) {
      int distance = p > best ? p - best : best - p;
      if (distance >= spacing && sums[p] > result.far_energy) {
        result.far_energy = sums[p];
        result.far_position = p;
      }
    }
    result.far_strong = 256 * result.far_energy >= (settings.collision_ratio & 0x1FFu) * result.energy;
    result.collided = result.far_strong && above_threshold(result.far_energy, threshold, result.effective);
    result.timing = report_timing(
        edge_timing(metric, best, window, peak, result.effective, settings.timing_fraction),
        settings.timing_offset);
    count_windows(sums, best, window, threshold, result.effective,
                  clamp_excess_windows(settings.excess_windows), &result);
  }

  if (!result.detected) {
    result.status = kNotDetected;
  } else if (result.collided) {
    result.status = kCollided;
  } else {
    result.status = kAccepted;
  }
  return result;
}

void leakage_guard(CodeResult* results, const bool* enabled, int codes, const ResolverSettings& settings,
                   const uint32_t* bounds) {
  auto detected = [&](int k) {
    return enabled[k] && (results[k].status == kAccepted || results[k].status == kCollided);
  };

  uint64_t strongest = 0;
  for (int k = 0; k < codes; ++k)
    if (detected(k)) strongest = std::max(strongest, results[k].energy);

  // Each other detected code j leaks at most B[j][k] x x_j onto code k. The largest term is
  // taken whole and the others at GUARD_SHARE, because two leaked windows seldom meet at their
  // peaks on one position.
  uint64_t threshold = settings.threshold & 0xFFFFu;
  uint64_t share = std::min<uint32_t>(settings.guard_share & 0x1FFu, 256);
  uint64_t ratio = settings.leakage_ratio & 0x1FFu;
  std::vector<bool> guarded(codes, false);
  std::vector<bool> collided(codes, false);
  // Limit of code k for its window at position
  auto limit = [&](int k, int position) {
    uint64_t sum = 0;
    uint64_t largest = 0;
    for (int j = 0; j < codes; ++j) {
      if (j == k || !detected(j)) continue;
      uint64_t term = 0;
      for (int w = 0; w < results[j].windows; ++w) {
        int bin = bound_bin(position - results[j].window_position[w]);
        uint64_t bound = (bounds[(j * codes + k) * (kBoundBins / 4) + bin / 4] >> (8 * (bin % 4))) & 0xFFu;
        term += bound * results[j].window_excess[w];
      }
      sum += term;
      largest = std::max(largest, term);
    }
    return threshold * results[k].effective + largest + ((share * (sum - largest)) >> 8);
  };

  for (int k = 0; k < codes; ++k) {
    if (!detected(k)) continue;
    guarded[k] = 256 * results[k].energy < ratio * strongest ||
                 256 * results[k].energy <= limit(k, results[k].position);
    collided[k] = results[k].far_strong && 256 * results[k].far_energy > limit(k, results[k].far_position);
  }
  for (int k = 0; k < codes; ++k) {
    if (!detected(k)) continue;
    results[k].status = guarded[k] ? kGuarded : (collided[k] ? kCollided : kAccepted);
  }
}

}  // namespace dsp
}  // namespace uad
