// Step functions of the bit-exact model, shared by the Detector, its unit tests and the Monte Carlo
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "chan_coeffs.h"

namespace uad {
namespace dsp {

// Link word

enum class WordKind { kIdle, kSample, kError };

struct LinkSample {
  bool subframe_start = false;
  int i = 0;
  int q = 0;
};

// The argument is the 26-bit field word[31:6], right-aligned.
uint32_t crc6_field(uint32_t bits31_6);
WordKind decode_word(uint32_t word, LinkSample* sample);

// Receiver lock, on words that are already aligned

enum class LockEvent { kNone, kLocked, kLost };

struct LockState {
  bool locked = false;
  int idles = 0;
  int block_words = 0;
  int block_errors = 0;
};

constexpr int kLockIdles = 8;
constexpr int kLossErrors = 4;
constexpr int kLossBlock = 64;

LockEvent lock_step(LockState& state, WordKind kind);

// Framer, core side of the link FIFO

enum class Framing { kUnframed, kPending, kFramed };

struct FramerState {
  Framing framing = Framing::kUnframed;
  uint32_t count = 0;  // n of the last sample
  bool started = false;
};

struct FramerResult {
  uint32_t n = 0;  // 15-bit sample count since the last subframe start flag
  bool fault = false;
};

// One good sample word with locked = 1
FramerResult framer_sample(FramerState& state, bool subframe_start);
// A word with locked = 0, or the FIFO closed. Returns true when this is a framing fault.
bool framer_drop(FramerState& state);
// Lock declared again: n restarts from 0 at the next sample
void framer_relock(FramerState& state);

// Mixer

extern const std::array<int32_t, 16> kMixCos;
extern const std::array<int32_t, 16> kMixSin;

inline int mixer_index(int carrier, uint32_t n) {
  int64_t step = -static_cast<int64_t>(carrier - 1) * 5 * static_cast<int64_t>(n);
  return static_cast<int>(((step % 16) + 16) % 16);
}

inline void mix(int carrier, uint32_t n, int i, int q, int* mixed_i, int* mixed_q) {
  int k = mixer_index(carrier, n);
  int64_t c = kMixCos[k];
  int64_t s = kMixSin[k];
  *mixed_i = static_cast<int>((i * c - q * s + 8192) >> 14);
  *mixed_q = static_cast<int>((i * s + q * c + 8192) >> 14);
}

// Channel filter

inline int filter_coeff(int tap) {
  return tap < kChanTaps / 2 ? kChanCoeff[tap] : kChanCoeff[kChanTaps - 1 - tap];
}

// Last 40 mixed samples of one (antenna, carrier)
struct DelayLine {
  static constexpr int kSize = 64;
  std::array<int32_t, kSize> i{};
  std::array<int32_t, kSize> q{};
  uint32_t head = 0;  // position of the newest sample

  void push(int mixed_i, int mixed_q) {
    head = (head + 1) & (kSize - 1);
    i[head] = mixed_i;
    q[head] = mixed_q;
  }
  // age 0 is the newest sample
  int32_t i_at(int age) const { return i[(head - age) & (kSize - 1)]; }
  int32_t q_at(int age) const { return q[(head - age) & (kSize - 1)]; }
  void clear() { *this = DelayLine(); }
};

// z at the newest sample, full precision
void filter_output(const DelayLine& line, int64_t* z_i, int64_t* z_q);

inline int saturate255(int64_t value) {
  return value > 255 ? 255 : (value < -255 ? -255 : static_cast<int>(value));
}

inline int scale_output(int64_t z, int shift) {
  if (shift == 0) return saturate255(z);
  return saturate255((z + (int64_t{1} << (shift - 1))) >> shift);
}

// Correlation

// conj(j^v) for chip value v, as (real, imaginary)
struct ConjCode {
  std::array<int16_t, 128> re{};
  std::array<int16_t, 128> im{};
};

// Chip 16w+i of code word w is bits [2i+1:2i]
std::array<uint8_t, 128> chips_from_words(const uint32_t* words);
ConjCode conj_code(const std::array<uint8_t, 128>& chips);

// y(p) = sum over j < 128 of x[p + 2j] * conj(j^v[j]), 16 bits per rail
void correlate(const int16_t* x_i, const int16_t* x_q, const ConjCode& code, int position,
               int32_t* y_i, int32_t* y_q);

// The same sum on a window already split by position parity: x[j] here is x[p + 2j] above
inline void correlate_packed(const int16_t* x_i, const int16_t* x_q, const ConjCode& code,
                             int32_t* y_i, int32_t* y_q) {
  int32_t sum_i = 0;
  int32_t sum_q = 0;
  for (int chip = 0; chip < 128; ++chip) {
    sum_i += code.re[chip] * x_i[chip] - code.im[chip] * x_q[chip];
    sum_q += code.re[chip] * x_q[chip] + code.im[chip] * x_i[chip];
  }
  *y_i = static_cast<int16_t>(sum_i);
  *y_q = static_cast<int16_t>(sum_q);
}

// Even samples first, then odd ones, so that position p starts at packed[(p & 1) * half + p / 2]
inline void pack_by_parity(const int16_t* x, int length, int16_t* packed) {
  int half = (length + 1) / 2;
  for (int k = 0; k < length; ++k) packed[(k & 1) * half + k / 2] = x[k];
}

// Combiner

struct Weight {
  int32_t i = 0;
  int32_t q = 0;
};

inline Weight weight_from_word(uint32_t word) {
  return Weight{static_cast<int16_t>(word >> 16), static_cast<int16_t>(word & 0xFFFF)};
}

inline int64_t round_beam(int64_t sum) { return (sum + (int64_t{1} << 17)) >> 18; }

// One beam, conj(w) summed over the antennas in the mask and rounded to 18 bits per rail
void beam_sum(const int32_t* y_i, const int32_t* y_q, const Weight* weights, uint32_t mask,
              int64_t* beam_i, int64_t* beam_q);

// Sum of |beam|^2 over beams b < beams (40 bits). weights[b * 8 + a].
uint64_t combine_metric(const int32_t* y_i, const int32_t* y_q, const Weight* weights, int beams,
                        uint32_t mask);

inline uint64_t stored_metric(uint64_t metric) { return metric >> 4; }

inline int effective_beams(uint32_t value) {
  value &= 0xF;
  return value == 0 ? 1 : (value > 8 ? 8 : static_cast<int>(value));
}

// Resolver

// TIMING_OFFSET at reset, in 1/64 chip, from the Monte Carlo at -12 dB with TIMING_FRACTION 120 and
// ENERGY_WINDOW 6, which are not the reset values of those two registers
constexpr uint32_t kTimingOffsetReset = 31;
// The edge search starts this many positions before the strongest window
constexpr int kEdgeLead = 2;
// Reset values of the busy-cell settings, from the Monte Carlo calibration
constexpr uint32_t kExcessWindowsReset = 3;
constexpr uint32_t kGuardShareReset = 160;
constexpr uint32_t kFloorModeReset = 1;
constexpr uint32_t kFloorFallReset = 192;
constexpr uint32_t kMultipathWindowReset = 40;

struct ResolverSettings {
  uint32_t threshold = 0;
  uint32_t energy_window = 8;
  uint32_t multipath_window = kMultipathWindowReset;
  uint32_t collision_ratio = 0;
  uint32_t timing_fraction = 0;
  uint32_t leakage_ratio = 0;
  uint32_t floor_shift = 0;
  uint32_t censor = 1024;
  uint32_t timing_offset = kTimingOffsetReset;  // 12-bit two's complement
  uint32_t excess_windows = kExcessWindowsReset;  // R, 0 read as 1 and above 4 as 4
  uint32_t guard_share = kGuardShareReset;        // in 1/256, above 256 read as 256
  uint32_t floor_mode = kFloorModeReset;          // bit 0: a rise must hold for two subframes
  uint32_t floor_fall = kFloorFallReset;          // in 1/256 of F, 0 never jumps
};

inline int clamp_excess_windows(uint32_t value) {
  value &= 0x7u;
  return value == 0 ? 1 : (value > 4 ? 4 : static_cast<int>(value));
}

struct Level {
  uint64_t mean = 0;  // M0
  uint64_t level = 0;  // L
  int kept = 0;        // N1
};

enum Status { kNotDetected = 0, kAccepted = 1, kCollided = 2, kGuarded = 3 };

struct CodeResult {
  Level level;
  uint64_t floor = 0;      // F after the update, 8 fraction bits
  uint64_t effective = 0;  // E
  bool restart = false;
  bool detected = false;
  bool collided = false;
  uint64_t far_energy = 0;  // strongest window at least MULTIPATH_WINDOW from p*
  int far_position = 0;     // its start, the earliest on a tie
  bool far_strong = false;  // 256 far_energy >= COLLISION_RATIO x s_max
  uint64_t energy = 0;  // s_max
  int position = 0;     // p*
  uint64_t peak = 0;    // mpk
  int timing = 0;       // T8, for every detected code
  uint64_t excess = 0;  // x, summed over the counted windows, held to 40 bits
  int windows = 0;      // windows counted in x
  std::array<int, 4> window_position{};       // start of each counted window, strongest first
  std::array<uint64_t, 4> window_excess{};    // its excess over the threshold
  int status = kNotDetected;
};

Level censored_level(const uint64_t* metric, int positions, uint32_t censor);
// previous is the level of the code's last processed subframe. With floor_mode bit 0 the floor
// moves towards the smaller of the two levels, so a rise that lasts one subframe leaves it alone.
// A level below floor_fall / 256 of the floor sets the floor to the level at once.
uint64_t update_floor(uint64_t floor, uint64_t level, uint64_t previous, bool restart,
                      uint32_t floor_shift, uint32_t floor_mode, uint32_t floor_fall);
int clamp_energy_window(uint32_t value, int positions);
// s_p for p = 0 .. positions - window
std::vector<uint64_t> energy_sums(const uint64_t* metric, int positions, int window);
inline bool above_threshold(uint64_t energy, uint32_t threshold, uint64_t effective) {
  return 256 * energy > static_cast<uint64_t>(threshold) * effective;
}
// Leading edge in 1/64 chip from window sample 0, at TIMING_FRACTION of the way from E to mpk
int edge_timing(const uint64_t* metric, int position, int window, uint64_t peak, uint64_t effective,
                uint32_t timing_fraction);
// T8 as reported: TIMING_OFFSET added and rounded once to 1/8 chip, held to 0 .. 2047
int report_timing(int edge, uint32_t timing_offset);

// Excess of a detected code: its strongest window and up to R - 1 further windows above its
// threshold, each at least EW positions from every counted one, each counted by its excess over
// floor(THRESHOLD x E / 256). The sum is held to 40 bits.
void count_windows(const std::vector<uint64_t>& sums, int best, int window, uint32_t threshold,
                   uint64_t effective, int windows_allowed, CodeResult* result);

// Lag bins of the pair bounds: the victim's window start less the leaking window's start, in
// positions, over 8-position bins from -256, the end bins taking everything beyond
constexpr int kBoundBins = 64;
constexpr int kBoundBinShift = 3;
inline int bound_bin(int difference) {
  int bin = (difference + 256) >> kBoundBinShift;
  return bin < 0 ? 0 : (bin >= kBoundBins ? kBoundBins - 1 : bin);
}

// One code's profile. floor and previous_level are the state before this subframe.
CodeResult resolve_profile(const uint64_t* metric, int positions, const ResolverSettings& settings,
                           uint64_t floor, uint64_t previous_level, bool restart);

// Carrier leakage guard over the codes that have enabled[k] set. Byte b % 4 of
// bounds[(i * codes + k) * kBoundBins / 4 + b / 4] is the pair bound of code i onto code k on this
// carrier in lag bin b.
void leakage_guard(CodeResult* results, const bool* enabled, int codes, const ResolverSettings& settings,
                   const uint32_t* bounds);

}  // namespace dsp
}  // namespace uad
