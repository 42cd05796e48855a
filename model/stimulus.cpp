// Test stimulus for the uplink access detector
#include "stimulus.h"

#include "uad_regs.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <initializer_list>
#include <sstream>
#include <stdexcept>

namespace uad {
namespace stim {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kRolloff = 0.22;
constexpr int kPulseHalfSpan = 8;  // chips each side of the pulse centre

uint64_t splitmix(uint64_t& x) {
  uint64_t z = (x += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

double rrc(double t) {
  const double beta = kRolloff;
  if (std::fabs(t) < 1e-9) return 1.0 - beta + 4.0 * beta / kPi;
  if (std::fabs(std::fabs(t) - 1.0 / (4.0 * beta)) < 1e-9) {
    return (beta / std::sqrt(2.0)) * ((1 + 2 / kPi) * std::sin(kPi / (4 * beta)) +
                                      (1 - 2 / kPi) * std::cos(kPi / (4 * beta)));
  }
  double numerator = std::sin(kPi * t * (1 - beta)) + 4 * beta * t * std::cos(kPi * t * (1 + beta));
  return numerator / (kPi * t * (1 - (4 * beta * t) * (4 * beta * t)));
}

// Scale so that a random chip stream has unit mean power per sample
double pulse_scale() {
  static const double scale = [] {
    double energy = 0.0;
    for (int k = -kPulseHalfSpan * kSamplesPerChip; k <= kPulseHalfSpan * kSamplesPerChip; ++k) {
      double g = rrc(double(k) / kSamplesPerChip);
      energy += g * g;
    }
    return std::sqrt(kSamplesPerChip / energy);
  }();
  return scale;
}

const Complex kChipValue[4] = {{1, 0}, {0, 1}, {-1, 0}, {0, -1}};

// Aperiodic correlation of two codes at an integer chip lag
double correlation(const Code& a, const Code& b, int lag) {
  static const int kRe[4] = {1, 0, -1, 0};
  static const int kIm[4] = {0, 1, 0, -1};
  int re = 0;
  int im = 0;
  for (int j = std::max(0, -lag); j < kChips && j + lag < kChips; ++j) {
    int v = (a[j + lag] - b[j]) & 3;
    re += kRe[v];
    im += kIm[v];
  }
  return std::sqrt(double(re) * re + double(im) * im);
}

double worst_auto(const Code& a) {
  double worst = 0.0;
  for (int lag = 1; lag < kChips; ++lag) worst = std::max(worst, correlation(a, a, lag));
  return worst;
}

// Correlator of code b fed code a, at an integer chip lag
Complex correlation_value(const Code& a, const Code& b, int lag) {
  Complex sum(0, 0);
  for (int j = std::max(0, -lag); j < kChips && j + lag < kChips; ++j)
    sum += kChipValue[(a[j + lag] - b[j]) & 3];
  return sum;
}

// Metrics of code b's correlator fed one path of code a, at half-chip spacing. Entry i is at
// t = (i - kLeakSpan) / 2 + fraction / 8 chips from the path.
constexpr int kPulseSpan = 6;
constexpr int kLeakSpan = 2 * (kChips + kPulseSpan);

std::vector<double> leakage_metric(const std::vector<Complex>& lags, int fraction) {
  constexpr int kSteps = 8;
  static const std::vector<double> pulse = [] {
    std::vector<double> values(2 * kPulseSpan * kSteps + 1);
    double peak = chip_pulse(0.0);
    for (size_t n = 0; n < values.size(); ++n)
      values[n] = chip_pulse(double(int(n) - kPulseSpan * kSteps) / kSteps) / peak;
    return values;
  }();
  std::vector<double> metric;
  for (int p = -kLeakSpan; p <= kLeakSpan; ++p) {
    int t8 = 4 * p + fraction;
    Complex sum(0, 0);
    int first = std::max(-kChips + 1, int(std::floor(double(t8) / kSteps)) - kPulseSpan);
    int last = std::min(kChips - 1, int(std::ceil(double(t8) / kSteps)) + kPulseSpan);
    for (int lag = first; lag <= last; ++lag) {
      int offset = t8 - kSteps * lag;
      if (std::abs(offset) <= kPulseSpan * kSteps)
        sum += lags[lag + kChips - 1] * pulse[offset + kPulseSpan * kSteps];
    }
    metric.push_back(std::norm(sum));
  }
  return metric;
}

std::vector<Complex> correlation_lags(const Code& a, const Code& b) {
  std::vector<Complex> lags(2 * kChips - 1);
  for (int lag = -kChips + 1; lag < kChips; ++lag) lags[lag + kChips - 1] = correlation_value(a, b, lag);
  return lags;
}

// Largest sum of energy_window metrics of code b's correlator fed one path of code a, over the
// path's fraction of a half chip in steps of 1/8 chip. With worst false the smallest such window
// over the fractions is returned instead.
double window_energy(const Code& a, const Code& b, int energy_window, bool worst) {
  std::vector<Complex> lags = correlation_lags(a, b);
  double result = worst ? 0.0 : 1e300;
  for (int fraction = 0; fraction < 4; ++fraction) {
    std::vector<double> metric = leakage_metric(lags, fraction);
    double best = 0.0;
    for (size_t p = 0; p + energy_window <= metric.size(); ++p) {
      double window = 0.0;
      for (int i = 0; i < energy_window; ++i) window += metric[p + i];
      best = std::max(best, window);
    }
    result = worst ? std::max(result, best) : std::min(result, best);
  }
  return result;
}

double worst_cross(const Code& a, const Code& b) {
  double worst = 0.0;
  for (int lag = -kChips + 1; lag < kChips; ++lag) worst = std::max(worst, correlation(a, b, lag));
  return worst;
}

}  // namespace

double chip_pulse(double t) {
  double sum = 0.0;
  for (int tap = 0; tap < kChanTaps; ++tap)
    sum += dsp::filter_coeff(tap) * rrc(t + (19.5 - tap) / kSamplesPerChip);
  return sum;
}

// Random numbers

Random::Random(uint64_t seed) {
  uint64_t x = seed;
  for (auto& s : state_) s = splitmix(x);
}

uint64_t Random::next() {
  uint64_t result = rotl(state_[1] * 5, 7) * 9;
  uint64_t t = state_[1] << 17;
  state_[2] ^= state_[0];
  state_[3] ^= state_[1];
  state_[1] ^= state_[2];
  state_[0] ^= state_[3];
  state_[2] ^= t;
  state_[3] = rotl(state_[3], 45);
  return result;
}

double Random::uniform() { return double(next() >> 11) * (1.0 / 9007199254740992.0); }

double Random::gaussian() {
  if (has_spare_) {
    has_spare_ = false;
    return spare_;
  }
  double u;
  double v;
  double s;
  do {
    u = 2.0 * uniform() - 1.0;
    v = 2.0 * uniform() - 1.0;
    s = u * u + v * v;
  } while (s >= 1.0 || s == 0.0);
  double factor = std::sqrt(-2.0 * std::log(s) / s);
  spare_ = v * factor;
  has_spare_ = true;
  return u * factor;
}

Complex Random::complex_gaussian(double power) {
  double sigma = std::sqrt(power / 2.0);
  double re = gaussian() * sigma;
  double im = gaussian() * sigma;
  return {re, im};
}

int Random::below(int limit) { return int((next() >> 33) % uint64_t(limit)); }

uint64_t mix_seed(uint64_t seed, uint64_t a, uint64_t b, uint64_t c) {
  uint64_t x = seed;
  uint64_t h = splitmix(x);
  for (uint64_t v : {a, b, c}) {
    x = h ^ (v * 0xD1B54A32D192ED03ull);
    h = splitmix(x);
  }
  return h;
}

// Code banks

CodeBank make_code_bank(uint64_t seed) {
  constexpr int kCandidates = 48;
  CodeBank bank{};
  for (int carrier = 0; carrier < kCarriers; ++carrier) {
    Random random(mix_seed(seed, 0xC0DE, carrier));
    std::vector<Code> candidates(kCandidates);
    std::vector<double> sidelobe(kCandidates);
    for (int n = 0; n < kCandidates; ++n) {
      for (auto& chip : candidates[n]) chip = uint8_t(random.next() >> 62);
      sidelobe[n] = worst_auto(candidates[n]);
    }

    // Greedy selection: each new code keeps the bank's worst correlation as low as possible
    std::vector<int> chosen;
    std::vector<double> cost(sidelobe);
    std::vector<bool> used(kCandidates, false);
    while (int(chosen.size()) < kCodes) {
      int best = -1;
      for (int n = 0; n < kCandidates; ++n) {
        if (!used[n] && (best < 0 || cost[n] < cost[best])) best = n;
      }
      used[best] = true;
      chosen.push_back(best);
      for (int n = 0; n < kCandidates; ++n) {
        if (!used[n]) cost[n] = std::max(cost[n], worst_cross(candidates[n], candidates[best]));
      }
    }
    for (int k = 0; k < kCodes; ++k) bank[carrier][k] = candidates[chosen[k]];
  }
  return bank;
}

uint32_t code_word(const Code& code, int word) {
  uint32_t data = 0;
  for (int i = 0; i < 16; ++i) data |= uint32_t(code[16 * word + i] & 3) << (2 * i);
  return data;
}

LeakageBounds leakage_bounds(const CodeBank& bank, uint32_t energy_window, double margin) {
  int window = std::clamp(int(energy_window), 1, 16);
  LeakageBounds bounds{};
  for (int c = 0; c < kCarriers; ++c) {
    std::array<double, kCodes> own;
    for (int j = 0; j < kCodes; ++j) own[j] = window_energy(bank[c][j], bank[c][j], window, false);
    for (int k = 0; k < kCodes; ++k) {
      double worst = 0.0;
      for (int j = 0; j < kCodes; ++j) {
        if (j != k) worst = std::max(worst, window_energy(bank[c][j], bank[c][k], window, true) / own[j]);
      }
      bounds[c][k] = uint32_t(std::min(511.0, std::ceil(256.0 * margin * worst)));
    }
  }
  return bounds;
}

PairRatios pair_ratios(const CodeBank& bank, uint32_t energy_window) {
  int window = std::clamp(int(energy_window), 1, 16);
  PairRatios ratios{};
  for (int c = 0; c < kCarriers; ++c) {
    for (int i = 0; i < kCodes; ++i) {
      double own = window_energy(bank[c][i], bank[c][i], window, false);
      for (int k = 0; k < kCodes; ++k) {
        if (k != i) ratios[c][i][k] = window_energy(bank[c][i], bank[c][k], window, true) / own;
      }
    }
  }
  return ratios;
}

PairBounds pair_bounds(const CodeBank& bank, uint32_t energy_window, double margin, bool binned) {
  int window = std::clamp(int(energy_window), 1, 16);
  PairBounds bounds{};
  for (int c = 0; c < kCarriers; ++c) {
    for (int i = 0; i < kCodes; ++i) {
      double own = window_energy(bank[c][i], bank[c][i], window, false);
      for (int k = 0; k < kCodes; ++k) {
        if (k == i) continue;
        std::vector<Complex> lags = correlation_lags(bank[c][i], bank[c][k]);
        std::array<double, dsp::kBoundBins> worst{};
        for (int fraction = 0; fraction < 4; ++fraction) {
          std::vector<double> metric = leakage_metric(lags, fraction);
          for (size_t n = 0; n + window <= metric.size(); ++n) {
            double sum = 0.0;
            for (int t = 0; t < window; ++t) sum += metric[n + t];
            // A window of code i that holds the path starts from EW + 1 positions before it to
            // one position after it, so this leaked window falls in the bins of those starts
            int offset = int(n) - kLeakSpan;
            for (int start = -1; start <= window + 1; ++start) {
              int bin = binned ? dsp::bound_bin(offset + start - 1) : 0;
              worst[bin] = std::max(worst[bin], sum);
            }
          }
        }
        if (!binned) worst.fill(worst[0]);
        for (int bin = 0; bin < dsp::kBoundBins; ++bin)
          bounds[c][i][k][bin] = uint32_t(std::min(255.0, std::ceil(256.0 * margin * worst[bin] / own)));
      }
    }
  }
  return bounds;
}

std::vector<RegisterWrite> pair_bound_writes(const PairBounds& bounds) {
  std::vector<RegisterWrite> writes;
  for (int c = 0; c < kCarriers; ++c)
    for (int i = 0; i < kCodes; ++i)
      for (int k = 0; k < kCodes; ++k)
        if (k != i)
          for (int word = 0; word < dsp::kBoundBins / 4; ++word) {
            uint32_t data = 0;
            for (int byte = 0; byte < 4; ++byte) data |= bounds[c][i][k][4 * word + byte] << (8 * byte);
            writes.push_back({reg::pair_bound(c, i, k, word), data});
          }
  return writes;
}

PairBounds code_pair_bounds(const LeakageBounds& bounds) {
  PairBounds pairs{};
  for (int c = 0; c < kCarriers; ++c)
    for (int i = 0; i < kCodes; ++i)
      for (int k = 0; k < kCodes; ++k)
        if (k != i) pairs[c][i][k].fill(bounds[c][k]);
  return pairs;
}

LeakagePlacement worst_leakage(const CodeBank& bank, uint32_t energy_window, uint32_t window_start,
                               double max_delay, const Params& params) {
  int window = std::clamp(int(energy_window), 1, 16);
  int last_start = params.positions() - window;
  double first_position = first_path_t8(0.0, window_start, params) / 4.0;
  LeakagePlacement placement;
  for (int c = 0; c < kCarriers; ++c) {
    for (int j = 0; j < kCodes; ++j) {
      double own = window_energy(bank[c][j], bank[c][j], window, false);
      for (int k = 0; k < kCodes; ++k) {
        if (k == j) continue;
        std::vector<Complex> lags = correlation_lags(bank[c][j], bank[c][k]);
        for (int fraction = 0; fraction < 4; ++fraction) {
          std::vector<double> metric = leakage_metric(lags, fraction);
          for (size_t p = 0; p + window <= metric.size(); ++p) {
            double sum = 0.0;
            for (int i = 0; i < window; ++i) sum += metric[p + i];
            if (sum / own <= placement.ratio) continue;

            // The path must arrive within the delay span and the leaked window must lie inside
            // the profile. Take the earliest such start.
            double from_path = double(int(p) - kLeakSpan) + fraction / 4.0;
            for (int start = 0; start <= last_start; ++start) {
              double delay = (start - from_path - first_position) / 2.0;
              if (delay < 0.0 || delay > max_delay) continue;
              placement = {c, j, k, delay, start, sum / own};
              break;
            }
          }
        }
      }
    }
  }
  return placement;
}

std::vector<RegisterWrite> code_bank_writes(const CodeBank& bank) {
  std::vector<RegisterWrite> writes;
  for (int c = 0; c < kCarriers; ++c) {
    for (int k = 0; k < kCodes; ++k) {
      for (int w = 0; w < 8; ++w) {
        writes.push_back({uint16_t(0x1000 + c * 0x40 + k * 8 + w), code_word(bank[c][k], w)});
      }
    }
  }
  return writes;
}

CorrelationBound correlation_bound(const CodeBank& bank, int carrier) {
  CorrelationBound bound;
  for (int a = 0; a < kCodes; ++a) {
    bound.auto_sidelobe = std::max(bound.auto_sidelobe, worst_auto(bank[carrier][a]) / kChips);
    for (int b = a + 1; b < kCodes; ++b) {
      bound.cross =
          std::max(bound.cross, worst_cross(bank[carrier][a], bank[carrier][b]) / kChips);
    }
  }
  return bound;
}

// Settings

std::vector<RegisterWrite> settings_writes(const Settings& s) {
  return {{0x0010, s.window_start},     {0x0012, s.chan_shift},     {0x0029, s.threshold},
          {0x002A, s.energy_window},    {0x002B, s.multipath_window}, {0x002C, s.collision_ratio},
          {0x002D, s.timing_fraction},  {0x002E, s.leakage_ratio},  {0x002F, s.floor_shift},
          {0x0030, s.censor},           {0x0031, uint32_t(s.timing_offset) & 0xFFFu},
          {0x0032, s.excess_windows},   {0x0033, s.guard_share},    {0x0034, s.floor_mode},
          {0x0035, s.floor_fall}};
}

std::vector<RegisterWrite> steering_writes(int carrier, int beam, double angle_deg) {
  std::vector<RegisterWrite> writes;
  double spacing = kPi * std::sin(angle_deg * kPi / 180.0);
  for (int a = 0; a < kAntennas; ++a) {
    int wi = int(std::lround(32767.0 * std::cos(spacing * a)));
    int wq = int(std::lround(32767.0 * std::sin(spacing * a)));
    uint32_t data = (uint32_t(wi & 0xFFFF) << 16) | uint32_t(wq & 0xFFFF);
    writes.push_back({uint16_t(0x2000 + carrier * 0x40 + beam * 8 + a), data});
  }
  return writes;
}

double first_path_t8(double delay_chips, uint32_t window_start, const Params& params) {
  double ws = std::min<double>(window_start, window_start_limit(params));
  return 8.0 * (kUpptsChip + delay_chips) + 2.0 * kFilterDelay - 4.0 * ws;
}

// Channel

std::vector<Path> profile_paths(Profile profile) {
  std::vector<Path> paths;
  switch (profile) {
    case Profile::kFlat:
      paths = {{0.0, 1.0}};
      break;
    case Profile::kCase1:
      paths = {{0.0, 1.0}, {2928e-9 * 1.28e6, 0.1}};
      break;
    case Profile::kCase2:
      paths = {{0.0, 1.0}, {2928e-9 * 1.28e6, 1.0}, {12000e-9 * 1.28e6, 1.0}};
      break;
    case Profile::kCase3:
      paths = {{0.0, 1.0},
               {781e-9 * 1.28e6, std::pow(10.0, -0.3)},
               {1563e-9 * 1.28e6, std::pow(10.0, -0.6)},
               {2344e-9 * 1.28e6, std::pow(10.0, -0.9)}};
      break;
  }
  double total = 0.0;
  for (const auto& p : paths) total += p.power;
  for (auto& p : paths) p.power /= total;
  return paths;
}

SubframeSamples::SubframeSamples() {
  for (auto& a : antenna) a.assign(kSamplesPerSubframe, Complex(0, 0));
}

void SubframeSamples::clear() {
  for (auto& a : antenna) std::fill(a.begin(), a.end(), Complex(0, 0));
}

void add_noise(SubframeSamples& samples, Random& random, double noise_db, int first_sample,
               int last_sample) {
  double power = std::pow(10.0, noise_db / 10.0);
  first_sample = std::max(first_sample, 0);
  last_sample = std::min(last_sample, kSamplesPerSubframe);
  for (auto& a : samples.antenna) {
    for (int n = first_sample; n < last_sample; ++n) a[n] += random.complex_gaussian(power);
  }
}

void add_access(SubframeSamples& samples, Random& random, const Access& access, const Code& code,
                double delay) {
  double signal_power = std::pow(10.0, access.snr_db / 10.0) / kSamplesPerChip;
  double spacing = kPi * std::sin(access.angle_deg * kPi / 180.0);
  double scale = pulse_scale();
  std::vector<Complex> waveform;

  for (const Path& path : profile_paths(access.profile)) {
    double start_chip = kUpptsChip + delay + path.delay_chips;
    double amplitude = std::sqrt(signal_power * path.power);

    // Path gain per antenna
    std::array<Complex, kAntennas> gain;
    double common_phase = 2.0 * kPi * random.uniform();
    for (int a = 0; a < kAntennas; ++a) {
      switch (access.fading) {
        case Fading::kRandomPhase:
          gain[a] = std::polar(amplitude, 2.0 * kPi * random.uniform());
          break;
        case Fading::kRayleigh:
          gain[a] = random.complex_gaussian(signal_power * path.power);
          break;
        case Fading::kBroadside:
          gain[a] = std::polar(amplitude, common_phase + spacing * a);
          break;
      }
    }

    // Shaped chips of this path, shared by all antennas
    int first = int(std::floor((start_chip - kPulseHalfSpan) * kSamplesPerChip));
    int last = int(std::ceil((start_chip + kChips - 1 + kPulseHalfSpan) * kSamplesPerChip)) + 1;
    first = std::max(first, 0);
    last = std::min(last, kSamplesPerSubframe);
    waveform.assign(std::max(last - first, 0), Complex(0, 0));
    for (int n = first; n < last; ++n) {
      double t = double(n) / kSamplesPerChip - start_chip;
      int j_low = std::max(0, int(std::ceil(t - kPulseHalfSpan)));
      int j_high = std::min(kChips - 1, int(std::floor(t + kPulseHalfSpan)));
      Complex sum(0, 0);
      for (int j = j_low; j <= j_high; ++j) sum += kChipValue[code[j] & 3] * rrc(t - j);
      // Carrier c sits at (c - 1) x 1.6 MHz, phase counted from the subframe start sample
      int turn = ((access.carrier - 1) * 5 * n) & 15;
      waveform[n - first] = sum * scale * std::polar(1.0, 2.0 * kPi * turn / 16.0);
    }

    for (int a = 0; a < kAntennas; ++a) {
      auto& out = samples.antenna[a];
      for (int n = first; n < last; ++n) out[n] += gain[a] * waveform[n - first];
    }
  }
}

void quantize(const SubframeSamples& samples, double noise_rms, Quantized* out) {
  double gain = noise_rms * std::sqrt(2.0);
  auto convert = [](double v) {
    return int16_t(std::clamp<long>(std::lround(v), -2048, 2047));
  };
  for (int a = 0; a < kAntennas; ++a) {
    const auto& in = samples.antenna[a];
    out->i[a].resize(in.size());
    out->q[a].resize(in.size());
    for (size_t n = 0; n < in.size(); ++n) {
      out->i[a][n] = convert(in[n].real() * gain);
      out->q[a][n] = convert(in[n].imag() * gain);
    }
  }
}

// Scenario files

namespace {

struct ParseError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

long parse_int(const std::string& value) {
  size_t used = 0;
  long result = std::stol(value, &used, 0);
  if (used != value.size()) throw ParseError("bad integer '" + value + "'");
  return result;
}

double parse_double(const std::string& value) {
  size_t used = 0;
  double result = std::stod(value, &used);
  if (used != value.size()) throw ParseError("bad number '" + value + "'");
  return result;
}

const std::map<std::string, uint16_t>& register_names() {
  static const std::map<std::string, uint16_t> names = {
      {"WINDOW_START", 0x0010},    {"CARRIER_ENABLE", 0x0011},  {"CHAN_SHIFT", 0x0012},
      {"CODE_ENABLE0", 0x0020},    {"CODE_ENABLE1", 0x0021},    {"CODE_ENABLE2", 0x0022},
      {"BEAMS0", 0x0024},          {"BEAMS1", 0x0025},          {"BEAMS2", 0x0026},
      {"NPOS", 0x0028},            {"THRESHOLD", 0x0029},       {"ENERGY_WINDOW", 0x002A},
      {"MULTIPATH_WINDOW", 0x002B}, {"COLLISION_RATIO", 0x002C}, {"TIMING_FRACTION", 0x002D},
      {"LEAKAGE_RATIO", 0x002E},   {"FLOOR_SHIFT", 0x002F},     {"CENSOR", 0x0030}};
  return names;
}

void parse_subframes(const std::string& value, int* first, int* last) {
  if (value == "all") {
    *first = 0;
    *last = INT_MAX;
    return;
  }
  size_t dash = value.find('-');
  if (dash == std::string::npos) {
    *first = *last = int(parse_int(value));
  } else {
    *first = int(parse_int(value.substr(0, dash)));
    *last = int(parse_int(value.substr(dash + 1)));
  }
}

using Fields = std::vector<std::pair<std::string, std::string>>;

// Fields without a default
void require(const Fields& fields, const std::string& what, std::initializer_list<const char*> keys) {
  for (const char* key : keys) {
    bool found = false;
    for (const auto& field : fields) found = found || field.first == key;
    if (!found) throw ParseError(what + " needs " + key + "=");
  }
}

void global_field(Scenario& s, const std::string& key, const std::string& value) {
  Settings& set = s.settings;
  if (key == "seed") s.seed = uint64_t(parse_int(value));
  else if (key == "code_seed") s.code_seed = uint64_t(parse_int(value));
  else if (key == "subframes") s.subframes = int(parse_int(value));
  else if (key == "lead_samples") s.lead_samples = int(parse_int(value));
  else if (key == "carriers") s.carriers = uint8_t(parse_int(value));
  else if (key == "npos") s.npos = int(parse_int(value));
  else if (key == "noise") {
    if (value != "on" && value != "off") throw ParseError("noise must be on or off");
    s.noise = value == "on";
  }
  else if (key == "noise_db") s.noise_db = parse_double(value);
  else if (key == "noise_rms") s.noise_rms = parse_double(value);
  else if (key == "window_start") set.window_start = uint32_t(parse_int(value));
  else if (key == "chan_shift") set.chan_shift = uint32_t(parse_int(value));
  else if (key == "threshold") set.threshold = uint32_t(parse_int(value));
  else if (key == "energy_window") set.energy_window = uint32_t(parse_int(value));
  else if (key == "multipath_window") set.multipath_window = uint32_t(parse_int(value));
  else if (key == "collision_ratio") set.collision_ratio = uint32_t(parse_int(value));
  else if (key == "timing_fraction") set.timing_fraction = uint32_t(parse_int(value));
  else if (key == "leakage_ratio") set.leakage_ratio = uint32_t(parse_int(value));
  else if (key == "leakage_margin") set.leakage_margin = parse_double(value);
  else if (key == "bounds") {
    if (value != "pair" && value != "code") throw ParseError("bounds must be pair or code");
    set.code_bounds = value == "code";
  }
  else if (key == "binned") set.binned_bounds = parse_int(value) != 0;
  else if (key == "excess_windows") set.excess_windows = uint32_t(parse_int(value));
  else if (key == "guard_share") set.guard_share = uint32_t(parse_int(value));
  else if (key == "floor_mode") set.floor_mode = uint32_t(parse_int(value));
  else if (key == "floor_fall") set.floor_fall = uint32_t(parse_int(value));
  else if (key == "floor_shift") set.floor_shift = uint32_t(parse_int(value));
  else if (key == "censor") set.censor = uint32_t(parse_int(value));
  else if (key == "timing_offset") set.timing_offset = int32_t(parse_int(value));
  else throw ParseError("unknown key '" + key + "'");
}

void parse_codes(Scenario& s, const std::vector<std::string>& words) {
  if (words.size() != kCarriers + 1) throw ParseError("codes needs one mask per carrier");
  for (int c = 0; c < kCarriers; ++c) s.codes[c] = uint8_t(parse_int(words[c + 1]));
}

Access parse_access(const Fields& fields) {
  require(fields, "access", {"carrier", "code", "delay", "snr", "profile"});
  Access a;
  for (const auto& [key, value] : fields) {
    if (key == "carrier") a.carrier = int(parse_int(value));
    else if (key == "code") a.code = int(parse_int(value));
    else if (key == "delay") {
      a.random_delay = value == "random";
      if (!a.random_delay) a.delay = parse_double(value);
    }
    else if (key == "snr") a.snr_db = parse_double(value);
    else if (key == "profile") {
      if (value == "flat") a.profile = Profile::kFlat;
      else if (value == "case1") a.profile = Profile::kCase1;
      else if (value == "case2") a.profile = Profile::kCase2;
      else if (value == "case3") a.profile = Profile::kCase3;
      else throw ParseError("unknown profile '" + value + "'");
    }
    else if (key == "fading") {
      if (value == "phase") a.fading = Fading::kRandomPhase;
      else if (value == "rayleigh") a.fading = Fading::kRayleigh;
      else if (value == "broadside") a.fading = Fading::kBroadside;
      else throw ParseError("unknown fading '" + value + "'");
    }
    else if (key == "angle") a.angle_deg = parse_double(value);
    else if (key == "subframes") parse_subframes(value, &a.first_subframe, &a.last_subframe);
    else throw ParseError("unknown access field '" + key + "'");
  }
  if (a.carrier < 0 || a.carrier >= kCarriers || a.code < 0 || a.code >= kCodes) {
    throw ParseError("access carrier or code out of range");
  }
  return a;
}

Fault parse_fault(const std::string& kind, const Fields& fields) {
  Fault f;
  if (kind == "stop") f.kind = FaultKind::kGroupStop;
  else if (kind == "crc") f.kind = FaultKind::kCrcError;
  else if (kind == "sf") f.kind = FaultKind::kMisplacedStart;
  else throw ParseError("unknown fault '" + kind + "'");
  if (f.kind == FaultKind::kGroupStop) require(fields, "fault stop", {"group", "subframe", "slot", "slots"});
  if (f.kind == FaultKind::kCrcError) require(fields, "fault crc", {"antenna", "subframe", "slot"});
  if (f.kind == FaultKind::kMisplacedStart) require(fields, "fault sf", {"antenna", "subframe", "offset"});
  bool stop = f.kind == FaultKind::kGroupStop;
  bool crc = f.kind == FaultKind::kCrcError;
  for (const auto& [key, value] : fields) {
    if (key == (stop ? "group" : "antenna")) f.target = int(parse_int(value));
    else if (key == "subframe") f.subframe = int(parse_int(value));
    else if (key == "slot" && f.kind != FaultKind::kMisplacedStart) f.slot = parse_int(value);
    else if (key == "slots" && stop) f.slots = parse_int(value);
    else if (key == "count" && crc) f.count = int(parse_int(value));
    else if (key == "every" && crc) f.every = int(parse_int(value));
    else if (key == "offset" && f.kind == FaultKind::kMisplacedStart) f.offset = int(parse_int(value));
    else throw ParseError("unknown fault " + kind + " field '" + key + "'");
  }
  int limit = f.kind == FaultKind::kGroupStop ? 2 : kAntennas;
  if (f.target < 0 || f.target >= limit) throw ParseError("fault target out of range");
  if (f.every < 1 || f.count < 0 || f.slots < 0) throw ParseError("bad fault length");
  return f;
}

}  // namespace

Scenario parse_scenario(const std::string& text, const std::string& name) {
  Scenario s;
  std::istringstream lines(text);
  std::string line;
  int number = 0;
  while (std::getline(lines, line)) {
    ++number;
    try {
      line = line.substr(0, line.find('#'));
      // "key = value" is the same as "key=value"
      std::string joined;
      for (size_t i = 0; i < line.size(); ++i) {
        if (line[i] == ' ' || line[i] == '\t') {
          size_t j = line.find_first_not_of(" \t", i);
          bool next_is_equals = j != std::string::npos && line[j] == '=';
          bool after_equals = !joined.empty() && joined.back() == '=';
          if (next_is_equals || after_equals) continue;
        }
        joined += line[i];
      }
      std::istringstream tokens(joined);
      std::vector<std::string> words;
      for (std::string w; tokens >> w;) words.push_back(w);
      if (words.empty()) continue;

      Fields fields;
      for (size_t i = 1; i < words.size(); ++i) {
        size_t eq = words[i].find('=');
        if (eq == std::string::npos) continue;
        fields.push_back({words[i].substr(0, eq), words[i].substr(eq + 1)});
      }

      const std::string& head = words[0];
      bool all_fields = fields.size() + 1 == words.size();
      if ((head == "noise_step" || head == "steer") && !all_fields) {
        throw ParseError(head + " fields are key=value");
      }
      if (head == "codes") {
        parse_codes(s, words);
      } else if (head == "access") {
        if (!all_fields) throw ParseError("access fields are key=value");
        s.accesses.push_back(parse_access(fields));
      } else if (head == "fault") {
        if (words.size() < 2 || fields.size() + 2 != words.size()) {
          throw ParseError("fault needs a kind and key=value fields");
        }
        s.faults.push_back(parse_fault(words[1], fields));
      } else if (head == "noise_step") {
        require(fields, "noise_step", {"subframe", "db"});
        NoiseStep step{0, 0.0};
        for (const auto& [key, value] : fields) {
          if (key == "subframe") step.subframe = int(parse_int(value));
          else if (key == "db") step.db = parse_double(value);
          else throw ParseError("unknown noise_step field '" + key + "'");
        }
        s.noise_steps.push_back(step);
      } else if (head == "steer") {
        require(fields, "steer", {"carrier", "beam", "angle"});
        int carrier = 0;
        int beam = 0;
        double angle = 0.0;
        for (const auto& [key, value] : fields) {
          if (key == "carrier") carrier = int(parse_int(value));
          else if (key == "beam") beam = int(parse_int(value));
          else if (key == "angle") angle = parse_double(value);
          else throw ParseError("unknown steer field '" + key + "'");
        }
        for (const auto& w : steering_writes(carrier, beam, angle)) s.registers.push_back(w);
      } else if (head == "register") {
        if (fields.size() != 1 || words.size() != 2) throw ParseError("register NAME=value");
        const auto& [key, value] = fields[0];
        auto found = register_names().find(key);
        uint16_t address = found != register_names().end() ? found->second
                                                           : uint16_t(parse_int(key));
        s.registers.push_back({address, uint32_t(parse_int(value))});
      } else if (head.find('=') != std::string::npos && words.size() == 1) {
        size_t eq = head.find('=');
        global_field(s, head.substr(0, eq), head.substr(eq + 1));
      } else {
        throw ParseError("cannot parse '" + joined + "'");
      }
    } catch (const std::exception& e) {
      throw std::runtime_error(name + ":" + std::to_string(number) + ": " + e.what());
    }
  }
  if (s.subframes < 1) throw std::runtime_error(name + ": subframes must be at least 1");
  return s;
}

Scenario load_scenario(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open scenario " + path);
  std::stringstream text;
  text << file.rdbuf();
  return parse_scenario(text.str(), path);
}

std::vector<RegisterWrite> configuration_writes(const Scenario& scenario, uint8_t config) {
  std::vector<RegisterWrite> writes = settings_writes(scenario.settings);
  writes.push_back({0x0011, scenario.carriers});
  for (int c = 0; c < kCarriers; ++c) writes.push_back({uint16_t(0x0020 + c), scenario.codes[c]});
  writes.push_back({0x0028, uint32_t(scenario.npos)});
  CodeBank bank = make_code_bank(scenario.code_seed);
  for (const auto& w : code_bank_writes(bank)) writes.push_back(w);
  const Settings& set = scenario.settings;
  PairBounds bounds = set.code_bounds
                          ? code_pair_bounds(leakage_bounds(bank, set.energy_window, set.leakage_margin))
                          : pair_bounds(bank, set.energy_window, set.leakage_margin, set.binned_bounds);
  for (const auto& w : pair_bound_writes(bounds)) writes.push_back(w);
  for (const auto& w : scenario.registers) writes.push_back(w);
  writes.push_back({0x0003, config});
  return writes;
}

// Frame generator

FrameGenerator::FrameGenerator(const Scenario& scenario)
    : scenario_(scenario), bank_(make_code_bank(scenario.code_seed)) {}

uint64_t FrameGenerator::subframe_slot(int subframe) const {
  int64_t sample = int64_t(scenario_.lead_samples) + int64_t(subframe) * kSamplesPerSubframe;
  return slot_of_sample(uint64_t(std::max<int64_t>(sample, 0)));
}

int FrameGenerator::subframe_of(uint64_t slot) const {
  int64_t sample = int64_t(samples_before(slot)) - scenario_.lead_samples;
  return int(sample >= 0 ? sample / kSamplesPerSubframe
                         : -((-sample + kSamplesPerSubframe - 1) / kSamplesPerSubframe));
}

bool FrameGenerator::group_stopped(int group, uint64_t slot) const {
  for (const Fault& f : scenario_.faults) {
    if (f.kind != FaultKind::kGroupStop || f.target != group) continue;
    uint64_t start = subframe_slot(f.subframe) + f.slot;
    if (slot >= start && slot < start + uint64_t(f.slots)) return true;
  }
  return false;
}

const FrameGenerator::Cached& FrameGenerator::subframe(int index) {
  auto found = cache_.find(index);
  if (found != cache_.end()) return found->second;
  while (!cache_.empty() && cache_.begin()->first < index - 2) cache_.erase(cache_.begin());

  SubframeSamples samples;
  Cached& entry = cache_[index];
  double noise_db = scenario_.noise_db;
  for (const NoiseStep& step : scenario_.noise_steps) {
    if (index >= step.subframe) noise_db += step.db;
  }
  if (scenario_.noise) {
    Random noise(mix_seed(scenario_.seed, 0x4E01, uint64_t(int64_t(index))));
    add_noise(samples, noise, noise_db, scenario_.noise_first, scenario_.noise_last);
  }
  for (size_t n = 0; n < scenario_.accesses.size(); ++n) {
    const Access& access = scenario_.accesses[n];
    if (index < access.first_subframe || index > access.last_subframe) continue;
    Random random(mix_seed(scenario_.seed, 0xACCE, uint64_t(int64_t(index)), n));
    double delay = access.random_delay ? random.uniform() * kDelaySpan : access.delay;
    add_access(samples, random, access, bank_[access.carrier][access.code], delay);
    double t8 = first_path_t8(delay, scenario_.settings.window_start);
    entry.truth.push_back({index, access.carrier, access.code, delay, t8});
  }
  quantize(samples, scenario_.noise_rms, &entry.samples);
  return entry;
}

std::vector<AccessTruth> FrameGenerator::truth(int subframe_index) {
  return subframe(subframe_index).truth;
}

bool FrameGenerator::word(int antenna, uint64_t slot, uint32_t* word) {
  if (group_stopped(antenna / 4, slot)) return false;
  if (!slot_has_sample(slot)) {
    *word = kIdleWord;
    return true;
  }
  int index = subframe_of(slot);
  int64_t sample_index = int64_t(samples_before(slot)) - scenario_.lead_samples;
  int n = int(sample_index - int64_t(index) * kSamplesPerSubframe);
  const Cached& entry = subframe(index);

  int start_sample = 0;
  for (const Fault& f : scenario_.faults) {
    if (f.kind == FaultKind::kMisplacedStart && f.target == antenna && f.subframe == index) {
      start_sample = f.offset;
    }
  }
  *word = make_sample_word(entry.samples.i[antenna][n], entry.samples.q[antenna][n],
                           n == start_sample);

  for (const Fault& f : scenario_.faults) {
    if (f.kind != FaultKind::kCrcError || f.target != antenna) continue;
    uint64_t start = subframe_slot(f.subframe) + f.slot;
    if (slot < start) continue;
    uint64_t count = samples_before(slot) - samples_before(start);
    if (count % f.every == 0 && count / f.every < uint64_t(f.count)) *word ^= 1u;
  }
  return true;
}

}  // namespace stim
}  // namespace uad
