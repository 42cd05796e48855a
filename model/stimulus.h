// Test stimulus for the uplink access detector: code banks, channel, link words and scenarios
#pragma once

#include <array>
#include <climits>
#include <complex>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "uad_dsp.h"
#include "uad_model.h"

namespace uad {
namespace stim {

using Complex = std::complex<double>;

// Chip value v stands for j^v
using Code = std::array<uint8_t, kChips>;
using CodeBank = std::array<std::array<Code, kCodes>, kCarriers>;

struct RegisterWrite {
  uint16_t address;
  uint32_t data;
};

// Frame timing
constexpr int kSamplesPerChip = 4;
constexpr int kUpptsChip = 1056;
constexpr int kSlotsPerSubframe = 37500;
constexpr double kFilterDelay = 19.5;  // channelizer group delay, input samples

// Arrival delays are drawn over the window less 8 chips (chips after the UpPTS start), which
// leave room for the multipath spread and the leading edge of the first path
constexpr double kDelayMargin = 8.0;
inline double delay_span(const Params& params) { return params.window_chips - kDelayMargin; }

// Scenario files draw over the span of the 128-chip window, so that they fit both windows
constexpr double kDelaySpan = 120.0;

// Small deterministic generator, identical on every platform
class Random {
 public:
  explicit Random(uint64_t seed = 1);
  uint64_t next();
  double uniform();  // [0, 1)
  double gaussian();  // zero mean, unit variance
  Complex complex_gaussian(double power);
  int below(int limit);

 private:
  uint64_t state_[4];
  bool has_spare_ = false;
  double spare_ = 0.0;
};

uint64_t mix_seed(uint64_t seed, uint64_t a, uint64_t b = 0, uint64_t c = 0);

// Code banks
CodeBank make_code_bank(uint64_t seed);
uint32_t code_word(const Code& code, int word);
std::vector<RegisterWrite> code_bank_writes(const CodeBank& bank);

// One chip as the correlator sees it, through the channel filter with its delay removed, at t chips
double chip_pulse(double t);

// LEAKAGE_BOUND of every code: the largest window energy that one path of another code of the
// carrier leaves on it, against that code's own smallest window, times the margin, in 1/256
using LeakageBounds = std::array<std::array<uint32_t, kCodes>, kCarriers>;
LeakageBounds leakage_bounds(const CodeBank& bank, uint32_t energy_window, double margin);

// Pair bounds B[c][i][k][b]: the largest window that one path of code i leaves on code k, against
// code i's own smallest window, times the margin, in 1/256 and held to 255. Bin b takes the
// windows of code k whose start lies in lag bin b from the start of a window of code i that holds
// the path (dsp::bound_bin). Unbinned, every bin holds the worst over all lags. The diagonal is 0.
using BinBounds = std::array<uint32_t, dsp::kBoundBins>;
using PairBounds = std::array<std::array<std::array<BinBounds, kCodes>, kCodes>, kCarriers>;
PairBounds pair_bounds(const CodeBank& bank, uint32_t energy_window, double margin, bool binned);
// Unbinned ratios of the same windows, for the guard study
using PairRatios = std::array<std::array<std::array<double, kCodes>, kCodes>, kCarriers>;
PairRatios pair_ratios(const CodeBank& bank, uint32_t energy_window);
// Off-diagonal pair bounds only
std::vector<RegisterWrite> pair_bound_writes(const PairBounds& bounds);
// Every pair bound onto code k set to the code's own bound in every bin, the guard of release 2.0
// at EXCESS_WINDOWS 1 and GUARD_SHARE 256
PairBounds code_pair_bounds(const LeakageBounds& bounds);

// The one path, over every pair of codes of a carrier, whose window on the other code comes
// nearest the bound, placed so that the window lies inside the profile
struct LeakagePlacement {
  int carrier = 0;
  int code = 0;    // the path's own code
  int victim = 0;  // the code that sees the leaked window
  double delay = 0.0;  // first path, chips after the UpPTS start
  int position = 0;    // start of the leaked window in the victim's profile
  double ratio = 0.0;  // leaked window against the path's own smallest window
};
LeakagePlacement worst_leakage(const CodeBank& bank, uint32_t energy_window, uint32_t window_start,
                               double max_delay, const Params& params = Params());

// Largest aperiodic correlation magnitude over integer chip lags, relative to 128
struct CorrelationBound {
  double cross = 0.0;  // between two codes of one carrier
  double auto_sidelobe = 0.0;  // a code against itself at a nonzero lag
};
CorrelationBound correlation_bound(const CodeBank& bank, int carrier);

// Default register settings, chosen from the Monte Carlo runs
struct Settings {
  uint32_t window_start = 2118;
  uint32_t chan_shift = 18;
  uint32_t threshold = 3264;
  uint32_t energy_window = 6;
  uint32_t multipath_window = 40;
  uint32_t collision_ratio = 64;
  uint32_t timing_fraction = 120;
  uint32_t leakage_ratio = 0;
  // Host margin over the leakage computed from the code bank, for LEAKAGE_BOUND
  double leakage_margin = 0.9;
  // Pair bounds as computed, or each set to the worst bound onto its code
  bool code_bounds = false;
  bool binned_bounds = true;
  uint32_t excess_windows = dsp::kExcessWindowsReset;
  uint32_t guard_share = dsp::kGuardShareReset;
  uint32_t floor_mode = dsp::kFloorModeReset;
  uint32_t floor_fall = dsp::kFloorFallReset;
  uint32_t floor_shift = 3;
  uint32_t censor = 1024;
  // TIMING_OFFSET in 1/64 chip, written like the other settings
  int32_t timing_offset = int32_t(dsp::kTimingOffsetReset);
};

std::vector<RegisterWrite> settings_writes(const Settings& settings);
// Beam weights steered to a broadside angle, for coherent combining
std::vector<RegisterWrite> steering_writes(int carrier, int beam, double angle_deg);

// Timing of a first path in 1/8 chip from window sample 0, as T8 should report it
double first_path_t8(double delay_chips, uint32_t window_start, const Params& params = Params());

// Channel
enum class Profile { kFlat, kCase1, kCase2, kCase3 };
enum class Fading { kRandomPhase, kRayleigh, kBroadside };

struct Path {
  double delay_chips;
  double power;  // linear, the paths of a profile sum to one
};
std::vector<Path> profile_paths(Profile profile);

struct Access {
  int carrier = 1;
  int code = 0;
  double delay = 0.0;  // first path, chips after the UpPTS start
  bool random_delay = false;  // drawn per subframe over kDelaySpan
  double snr_db = -12.0;  // per-antenna chip SNR
  Profile profile = Profile::kCase1;
  Fading fading = Fading::kRandomPhase;
  double angle_deg = 0.0;  // broadside only
  int first_subframe = 0;
  int last_subframe = INT_MAX;
};

// One antenna-subframe of complex samples at 5.12 MS/s, noise at unit power per sample at 0 dB
struct SubframeSamples {
  std::array<std::vector<Complex>, kAntennas> antenna;
  SubframeSamples();
  void clear();
};

// Per-antenna chip SNR is the signal power summed over paths, per chip, against the noise
// power in the 1.28 MHz chip bandwidth. White noise of unit power per sample at 5.12 MS/s
// has a power of 1/4 in that bandwidth.
void add_noise(SubframeSamples& samples, Random& random, double noise_db, int first_sample,
               int last_sample);
void add_access(SubframeSamples& samples, Random& random, const Access& access, const Code& code,
                double delay);

// Front end: gain to 12-bit I/Q and link words
struct Quantized {
  std::array<std::vector<int16_t>, kAntennas> i;
  std::array<std::vector<int16_t>, kAntennas> q;
};
void quantize(const SubframeSamples& samples, double noise_rms, Quantized* out);

inline bool slot_has_sample(uint64_t slot) {
  return (slot + 1) * 256 / 375 > slot * 256 / 375;
}
inline uint64_t samples_before(uint64_t slot) { return slot * 256 / 375; }
// First slot whose sample index is at least the given sample
inline uint64_t slot_of_sample(uint64_t sample) { return (sample * 375 + 255) / 256; }

// Scenario
enum class FaultKind { kGroupStop, kCrcError, kMisplacedStart };

struct Fault {
  FaultKind kind = FaultKind::kCrcError;
  int target = 0;  // group for a stop, antenna otherwise
  int subframe = 0;
  int64_t slot = 0;  // from the subframe start
  int64_t slots = 0;  // stop length
  int count = 1;  // CRC errors
  int every = 1;  // CRC error spacing in sample words
  int offset = 0;  // misplaced start, samples late
};

struct NoiseStep {
  int subframe;
  double db;
};

struct Scenario {
  uint64_t seed = 1;
  uint64_t code_seed = 1;
  int subframes = 4;
  int lead_samples = 512;  // samples sent before the first subframe start
  uint8_t carriers = 0x7;
  std::array<uint8_t, kCarriers> codes{{0xFF, 0xFF, 0xFF}};
  int npos = 256;
  bool noise = true;
  double noise_db = 0.0;
  double noise_rms = 128.0;  // front-end noise per rail in LSB at noise_db = 0
  std::vector<NoiseStep> noise_steps;
  std::vector<Access> accesses;
  std::vector<Fault> faults;
  Settings settings;
  std::vector<RegisterWrite> registers;  // after the settings, before the commit
  // Noise is only drawn inside [first, last) of each subframe when set, which leaves the
  // detector statistics unchanged as long as the span covers the window and filter history
  int noise_first = 0;
  int noise_last = kSamplesPerSubframe;
};

Scenario parse_scenario(const std::string& text, const std::string& name = "scenario");
Scenario load_scenario(const std::string& path);

// Host writes that configure the detector for a scenario, ending with the commit
std::vector<RegisterWrite> configuration_writes(const Scenario& scenario, uint8_t config = 1);

struct AccessTruth {
  int subframe;
  int carrier;
  int code;
  double delay;  // chips after the UpPTS start
  double t8;  // first path in the unit of T8
};

class FrameGenerator {
 public:
  explicit FrameGenerator(const Scenario& scenario);

  // Link word of an antenna at a slot counted from the start of the stream. Returns false
  // while the antenna's group sends nothing (its clock is stopped).
  bool word(int antenna, uint64_t slot, uint32_t* word);

  // Subframe of the stream that a slot belongs to (-1 during the lead)
  int subframe_of(uint64_t slot) const;
  uint64_t subframe_slot(int subframe) const;
  uint64_t end_slot() const { return subframe_slot(scenario_.subframes); }
  bool group_stopped(int group, uint64_t slot) const;

  std::vector<AccessTruth> truth(int subframe);
  const Scenario& scenario() const { return scenario_; }
  const CodeBank& bank() const { return bank_; }

 private:
  struct Cached {
    Quantized samples;
    std::vector<AccessTruth> truth;
  };
  const Cached& subframe(int index);
  Scenario scenario_;
  CodeBank bank_;
  std::map<int, Cached> cache_;
};

}  // namespace stim
}  // namespace uad
