// Monte Carlo figures of the bit-exact detector model
#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <functional>
#include <mutex>
#include <numeric>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

#include "stimulus.h"
#include "uad_model.h"

using namespace uad;
using namespace uad::stim;

namespace {

constexpr int kWarmupSubframes = 4;
constexpr int kEventSubframes = 8;  // subframes watched after a reset, rejoin or noise step
constexpr int kStepSubframes = 16;  // length of a noise step whose end is watched
// 256 L / F of steady noise, counted below each of these shares of the floor
constexpr std::array<int, 7> kFallShares{{128, 160, 192, 208, 224, 240, 256}};

// Noise is drawn only around the window, with room for the channelizer history
constexpr int kNoiseMargin = 128;

struct Interval {
  double low;
  double high;
};

// Wilson score interval at 95 %
Interval wilson(uint64_t events, uint64_t trials) {
  if (trials == 0) return {0.0, 1.0};
  const double z = 1.959964;
  double n = double(trials);
  double p = double(events) / n;
  double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
  double half = z * std::sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / (1 + z * z / n);
  return {events == 0 ? 0.0 : std::max(0.0, centre - half),
          events == trials ? 1.0 : std::min(1.0, centre + half)};
}

bool is_alarm(int status) { return status == 1 || status == 2; }

// Counts of one experiment, merged over chunks
struct Tally {
  uint64_t subframes = 0;
  uint64_t missing_reports = 0;
  uint64_t trials = 0;
  uint64_t detected = 0;
  uint64_t collided = 0;
  uint64_t guarded = 0;
  uint64_t timed = 0;
  double error_sum = 0;
  double error_square = 0;
  double error_worst = 0;
  std::array<uint64_t, 9> error_histogram{};  // -4 .. +4 in 1/8 chip, ends open
  // False alarms on codes without an access, also per (carrier, code)
  uint64_t alarm_events = 0;
  uint64_t alarm_chances = 0;
  uint64_t collided_alarms = 0;
  std::array<std::array<uint64_t, kCodes>, kCarriers> code_events{};
  std::array<std::array<uint64_t, kCodes>, kCarriers> code_chances{};
  // After an event, per subframe index, and after a noise step ends
  std::array<uint64_t, kEventSubframes> event_alarms{};
  std::array<uint64_t, kEventSubframes> event_chances{};
  std::array<uint64_t, kEventSubframes> end_alarms{};
  std::array<uint64_t, kEventSubframes> end_chances{};
  // 256 L / F before the update on steady noise, restarts left out
  uint64_t fall_samples = 0;
  double fall_smallest = 1e30;
  std::array<uint64_t, kFallShares.size()> fall_below{};
  uint64_t events = 0;
  // Threshold sweep: 256 s_max / E of empty codes and of the accessed code
  std::vector<double> empty_ratio;
  std::vector<double> access_ratio;
  std::vector<std::string> dump;
  // Two accesses: the weaker one on two codes, the collided flag on one code
  uint64_t weak_detected = 0;
  uint64_t weak_timed = 0;
  uint64_t weak_collided = 0;
  uint64_t weak_guarded = 0;
  uint64_t strong_detected = 0;
  uint64_t strong_collided = 0;
  uint64_t apart = 0;
  uint64_t apart_collided = 0;
  uint64_t silent_accepted = 0;
  uint64_t silent_chances = 0;
  // Placed access: accepted and collided reports on the code that sees the worst leakage
  uint64_t victim_accepted = 0;
  uint64_t victim_collided = 0;
  // Weak access in each subframe after a strong one, per subframe index
  std::array<uint64_t, kEventSubframes> after_detected{};
  std::array<uint64_t, kEventSubframes> after_timed{};
  std::array<uint64_t, kEventSubframes> after_trials{};
  // Level taps around events, for the floor study
  std::vector<std::string> levels;

  void merge(const Tally& t) {
    subframes += t.subframes;
    missing_reports += t.missing_reports;
    trials += t.trials;
    detected += t.detected;
    collided += t.collided;
    guarded += t.guarded;
    timed += t.timed;
    error_sum += t.error_sum;
    error_square += t.error_square;
    error_worst = std::max(error_worst, t.error_worst);
    for (size_t i = 0; i < error_histogram.size(); ++i) error_histogram[i] += t.error_histogram[i];
    alarm_events += t.alarm_events;
    collided_alarms += t.collided_alarms;
    alarm_chances += t.alarm_chances;
    for (int c = 0; c < kCarriers; ++c) {
      for (int k = 0; k < kCodes; ++k) {
        code_events[c][k] += t.code_events[c][k];
        code_chances[c][k] += t.code_chances[c][k];
      }
    }
    for (int i = 0; i < kEventSubframes; ++i) {
      event_alarms[i] += t.event_alarms[i];
      event_chances[i] += t.event_chances[i];
      end_alarms[i] += t.end_alarms[i];
      end_chances[i] += t.end_chances[i];
    }
    fall_samples += t.fall_samples;
    fall_smallest = std::min(fall_smallest, t.fall_smallest);
    for (size_t i = 0; i < fall_below.size(); ++i) fall_below[i] += t.fall_below[i];
    events += t.events;
    empty_ratio.insert(empty_ratio.end(), t.empty_ratio.begin(), t.empty_ratio.end());
    access_ratio.insert(access_ratio.end(), t.access_ratio.begin(), t.access_ratio.end());
    dump.insert(dump.end(), t.dump.begin(), t.dump.end());
    weak_detected += t.weak_detected;
    weak_timed += t.weak_timed;
    weak_collided += t.weak_collided;
    weak_guarded += t.weak_guarded;
    strong_detected += t.strong_detected;
    strong_collided += t.strong_collided;
    apart += t.apart;
    apart_collided += t.apart_collided;
    silent_accepted += t.silent_accepted;
    silent_chances += t.silent_chances;
    victim_accepted += t.victim_accepted;
    victim_collided += t.victim_collided;
    for (int i = 0; i < kEventSubframes; ++i) {
      after_detected[i] += t.after_detected[i];
      after_timed[i] += t.after_timed[i];
      after_trials[i] += t.after_trials[i];
    }
    levels.insert(levels.end(), t.levels.begin(), t.levels.end());
  }
};

enum class Kind {
  kNoise, kAccess, kPair, kTriple, kEight, kAfterStrong, kAfterStep, kPlaced, kReset, kRejoin, kNoiseStep
};

struct Experiment {
  std::string name;
  Kind kind = Kind::kNoise;
  int trials = 0;  // subframes for noise, accesses, or reset, rejoin and step events
  double snr_db = -12.0;
  Profile profile = Profile::kCase1;
  Fading fading = Fading::kRandomPhase;
  bool noise = true;
  int chunk = 250;
  double below_db = 0.0;  // second access of a pair, dB below the first
  bool same_code = false;
  double delay_span = 0.0;  // latest first path in chips after the UpPTS start, 0 for W - 8
  bool hidden = false;  // placed access on a code cleared in CODE_ENABLE
  int strong_count = 2;  // equal strong accesses beside the weaker one of a triple row
  int run_length = 1;  // consecutive subframes with the strong access of an after row
};

struct Options {
  int threads = 12;
  Params params{4, 141};
  double noise_rms = 128.0;
  bool smoke = false;
  bool sweep = false;
  uint64_t seed = 20261;
  uint64_t code_seed = 1;
  std::string out;
  std::string dump;
  std::string levels;
  std::vector<std::string> only;
  double scale = 1.0;
  Settings settings;
};

// One detector fed a continuous stream of subframes
class Stream {
 public:
  Stream(const Options& options, uint64_t seed, bool noise, int hidden_carrier = -1,
         int hidden_code = -1)
      : options_(options), noise_(noise), detector_(options.params), random_(seed),
        bank_(make_code_bank(options.code_seed)), hidden_carrier_(hidden_carrier),
        hidden_code_(hidden_code) {
    detector_.record_windows = false;
    detector_.record_lanes = false;
    detector_.record_metrics = options.sweep || !options.dump.empty();
    const Params& params = options.params;
    int ws = int(std::min<uint32_t>(options.settings.window_start, window_start_limit(params)));
    noise_first_ = 2 * ws - kNoiseMargin;
    noise_last_ = 2 * (ws + params.window_samples()) + kNoiseMargin;
    zero_word_ = make_sample_word(0, 0, false);
    start_word_ = make_sample_word(0, 0, true);
    configure();
    // Lead-in before the first subframe start, so that every link locks first
    slot_ = 0;
    push_until(slot_of_sample(kLead));
    subframe_ = 0;
  }

  void configure() {
    Scenario scenario;
    scenario.settings = options_.settings;
    scenario.code_seed = options_.code_seed;
    scenario.npos = options_.params.positions();
    if (hidden_carrier_ >= 0) scenario.codes[hidden_carrier_] &= uint8_t(~(1u << hidden_code_));
    for (const auto& w : configuration_writes(scenario, uint8_t(++config_))) {
      ReplyStatus status = detector_.write(w.address, w.data, slot_);
      if (status != ReplyStatus::kOk) {
        throw std::runtime_error("configuration write refused at address " +
                                 std::to_string(w.address));
      }
    }
  }

  void soft_reset() {
    detector_.soft_reset(slot_);
    configure();
  }

  void set_group(int group, bool on) {
    if (group_on_[group] == on) return;
    group_on_[group] = on;
    if (!on) {
      for (int a = 4 * group; a < 4 * group + 4; ++a) detector_.link_down(a, slot_);
    }
  }

  // Runs one subframe. Returns the report that it produced, if any.
  struct Placed {
    Access access;
    double delay;
  };
  bool run(const std::vector<Placed>& accesses, double noise_db, SubframeReport* report,
           int group_off_at = -1, int group_on_at = -1) {
    samples_.clear();
    if (noise_) add_noise(samples_, random_, noise_db, noise_first_, noise_last_);
    for (const Placed& p : accesses) {
      add_access(samples_, random_, p.access, bank_[p.access.carrier][p.access.code], p.delay);
    }
    quantize_span();

    uint64_t begin = slot_of_sample(kLead + uint64_t(subframe_) * kSamplesPerSubframe);
    uint64_t end = slot_of_sample(kLead + uint64_t(subframe_ + 1) * kSamplesPerSubframe);
    for (uint64_t slot = begin; slot < end; ++slot) {
      if (group_off_at >= 0 && slot == begin + uint64_t(group_off_at)) set_group(1, false);
      if (group_on_at >= 0 && slot == begin + uint64_t(group_on_at)) set_group(1, true);
      slot_ = slot;
      push_slot(slot);
    }
    slot_ = end;
    detector_.advance(end);
    ++subframe_;

    bool produced = !detector_.reports.empty();
    if (produced) *report = detector_.reports.back();
    if (detector_.reports.size() > 1) throw std::runtime_error("two reports in one subframe");
    detector_.reports.clear();
    last_levels_.swap(detector_.levels);
    detector_.levels.clear();
    fall_ratios_.clear();
    for (const LevelTap& l : last_levels_) {
      uint64_t& before = floor_before_[l.carrier * kCodes + l.code];
      if (!l.restart && before > 0) fall_ratios_.push_back(65536.0 * double(l.level) / double(before));
      before = l.floor;
    }
    last_metrics_.swap(detector_.metrics);
    detector_.metrics.clear();
    return produced;
  }

  // Metric profile and E of one code, from the taps of the last subframe
  std::vector<uint64_t> profile(int carrier, int code, uint64_t* effective) const {
    std::vector<uint64_t> metric;
    for (const auto& m : last_metrics_) {
      if (m.carrier == carrier && m.code == code) {
        if (int(metric.size()) <= m.position) metric.resize(m.position + 1, 0);
        metric[m.position] = m.metric;
      }
    }
    for (const auto& l : last_levels_) {
      if (l.carrier == carrier && l.code == code) *effective = l.effective;
    }
    return metric;
  }

  // 256 s_max / E of one code, from the metric and level taps of the last subframe
  double ratio(int carrier, int code) const {
    int window = std::clamp<int>(int(options_.settings.energy_window), 1, 16);
    std::vector<uint64_t> profile;
    for (const auto& m : last_metrics_) {
      if (m.carrier == carrier && m.code == code) {
        if (int(profile.size()) <= m.position) profile.resize(m.position + 1, 0);
        profile[m.position] = m.metric;
      }
    }
    uint64_t effective = 0;
    bool found = false;
    for (const auto& l : last_levels_) {
      if (l.carrier == carrier && l.code == code) {
        effective = l.effective;
        found = true;
      }
    }
    if (!found || profile.size() < size_t(window)) {
      throw std::runtime_error("sweep needs the metric and level taps");
    }
    uint64_t best = 0;
    for (size_t p = 0; p + window <= profile.size(); ++p) {
      uint64_t sum = 0;
      for (int i = 0; i < window; ++i) sum += profile[p + i];
      best = std::max(best, sum);
    }
    return effective == 0 ? 1e30 : 256.0 * double(best) / double(effective);
  }

  Random& random() { return random_; }
  const CodeBank& bank() const { return bank_; }
  const std::vector<LevelTap>& levels() const { return last_levels_; }
  const std::vector<double>& fall_ratios() const { return fall_ratios_; }

 private:
  static constexpr uint64_t kLead = 512;

  void quantize_span() {
    double gain = options_.noise_rms * std::sqrt(2.0);
    for (int a = 0; a < kAntennas; ++a) {
      auto& words = words_[a];
      words.assign(kSamplesPerSubframe, zero_word_);
      words[0] = start_word_;
      const auto& in = samples_.antenna[a];
      for (int n = 0; n < kSamplesPerSubframe; ++n) {
        if (in[n] == Complex(0, 0)) continue;
        int i = int(std::clamp<long>(std::lround(in[n].real() * gain), -2048, 2047));
        int q = int(std::clamp<long>(std::lround(in[n].imag() * gain), -2048, 2047));
        words[n] = make_sample_word(i, q, n == 0);
      }
    }
  }

  void push_slot(uint64_t slot) {
    bool sample = slot_has_sample(slot);
    int64_t n = int64_t(samples_before(slot)) - int64_t(kLead) -
                int64_t(subframe_) * kSamplesPerSubframe;
    for (int a = 0; a < kAntennas; ++a) {
      if (!group_on_[a / 4]) continue;
      uint32_t word = kIdleWord;
      if (sample) word = (n >= 0 && n < kSamplesPerSubframe) ? words_[a][n] : zero_word_;
      detector_.push_word(a, word, slot);
    }
  }

  void push_until(uint64_t end) {
    for (uint64_t slot = slot_; slot < end; ++slot) {
      bool sample = slot_has_sample(slot);
      for (int a = 0; a < kAntennas; ++a) {
        detector_.push_word(a, sample ? zero_word_ : kIdleWord, slot);
      }
    }
    slot_ = end;
  }

  const Options& options_;
  bool noise_;
  Detector detector_;
  Random random_;
  CodeBank bank_;
  SubframeSamples samples_;
  std::array<std::vector<uint32_t>, kAntennas> words_;
  std::array<bool, 2> group_on_{{true, true}};
  std::vector<LevelTap> last_levels_;
  std::vector<MetricTap> last_metrics_;
  std::vector<double> fall_ratios_;
  std::array<uint64_t, kCarriers * kCodes> floor_before_{};
  uint64_t slot_ = 0;
  int subframe_ = 0;
  int config_ = 0;
  int noise_first_ = 0;
  int noise_last_ = 0;
  uint32_t zero_word_ = 0;
  uint32_t start_word_ = 0;
  int hidden_carrier_ = -1;
  int hidden_code_ = -1;
};

// Chunks

void count_alarms(const SubframeReport& report, int skip_carrier, int skip_code, Tally& t,
                  int event_index = -1, bool step_end = false) {
  for (int c = 0; c < kCarriers; ++c) {
    for (int k = 0; k < kCodes; ++k) {
      if (c == skip_carrier && k == skip_code) continue;
      bool alarm = is_alarm(report.entries[c][k].status);
      t.collided_alarms += report.entries[c][k].status == 2;
      t.alarm_events += alarm;
      t.alarm_chances += 1;
      t.code_events[c][k] += alarm;
      t.code_chances[c][k] += 1;
      if (event_index >= 0 && event_index < kEventSubframes) {
        (step_end ? t.end_alarms : t.event_alarms)[event_index] += alarm;
        (step_end ? t.end_chances : t.event_chances)[event_index] += 1;
      }
    }
  }
}

void access_trial(const Options& options, const Experiment& e, Stream& stream, Tally& t) {
  Random& random = stream.random();
  Access access;
  access.carrier = random.below(kCarriers);
  access.code = random.below(kCodes);
  access.snr_db = e.snr_db;
  access.profile = e.profile;
  access.fading = e.fading;
  double delay = random.uniform() * e.delay_span;

  SubframeReport report;
  t.subframes += 1;
  t.trials += 1;
  if (!stream.run({{access, delay}}, 0.0, &report)) {
    t.missing_reports += 1;
    return;
  }
  const ReportEntry& entry = report.entries[access.carrier][access.code];
  t.collided += entry.status == 2;
  t.guarded += entry.status == 3;
  if (entry.status == 1) {
    t.detected += 1;
    double expected = first_path_t8(delay, options.settings.window_start, options.params);
    double error = entry.timing - expected;
    t.error_sum += error;
    t.error_square += error * error;
    t.error_worst = std::max(t.error_worst, std::fabs(error));
    t.error_histogram[std::clamp<int>(int(std::lround(error)) + 4, 0, 8)] += 1;
    // A quarter chip is 2 in the 1/8-chip timing unit
    t.timed += std::fabs(error) <= 2.0;
  }
  if (!options.dump.empty() && entry.status != 0) {
    uint64_t effective = 0;
    std::vector<uint64_t> metric = stream.profile(access.carrier, access.code, &effective);
    std::ostringstream line;
    line << e.name << " " << first_path_t8(delay, options.settings.window_start, options.params) << " "
         << entry.status << " " << entry.timing << " " << effective << " " << entry.position;
    for (uint64_t m : metric) line << " " << m;
    t.dump.push_back(line.str());
  }

  // Ghosts on the other codes of the same carrier
  for (int k = 0; k < kCodes; ++k) {
    if (k == access.code) continue;
    t.silent_accepted += report.entries[access.carrier][k].status == 1;
    t.silent_chances += 1;
    bool alarm = is_alarm(report.entries[access.carrier][k].status);
    t.collided_alarms += report.entries[access.carrier][k].status == 2;
    t.alarm_events += alarm;
    t.alarm_chances += 1;
    t.code_events[access.carrier][k] += alarm;
    t.code_chances[access.carrier][k] += 1;
  }
  if (options.sweep) t.access_ratio.push_back(stream.ratio(access.carrier, access.code));
}

// An accepted ghost taken apart: its window's excess over THRESHOLD x E against the guard term of
// each detected code at the ghost's position, largest first, from the metric and level taps
std::string ghost_line(const Options& options, const Experiment& e, const Stream& stream, int carrier,
                       int ghost, const std::vector<int>& detected) {
  const Settings& set = options.settings;
  static const stim::PairBounds* bounds = nullptr;
  static std::mutex bounds_lock;
  {
    std::lock_guard<std::mutex> guard(bounds_lock);
    if (!bounds) {
      bounds = new stim::PairBounds(pair_bounds(make_code_bank(options.code_seed), set.energy_window,
                                                set.leakage_margin, set.binned_bounds));
    }
  }
  int window = std::clamp<int>(int(set.energy_window), 1, 16);
  auto result_of = [&](int code) {
    uint64_t effective = 0;
    std::vector<uint64_t> metric = stream.profile(carrier, code, &effective);
    std::vector<uint64_t> sums = dsp::energy_sums(metric.data(), int(metric.size()), window);
    dsp::CodeResult r;
    r.effective = effective;
    r.position = int(std::max_element(sums.begin(), sums.end()) - sums.begin());
    r.energy = sums[r.position];
    dsp::count_windows(sums, r.position, window, set.threshold, effective,
                       dsp::clamp_excess_windows(set.excess_windows), &r);
    return r;
  };
  dsp::CodeResult g = result_of(ghost);
  double own = double(set.threshold) * double(g.effective) / 256.0;
  std::vector<double> terms;
  for (int j : detected) {
    dsp::CodeResult r = result_of(j);
    double term = 0;
    for (int w = 0; w < r.windows; ++w) {
      int bin = dsp::bound_bin(g.position - r.window_position[w]);
      term += double((*bounds)[carrier][j][ghost][bin]) * double(r.window_excess[w]) / 256.0;
    }
    terms.push_back(term);
  }
  std::sort(terms.rbegin(), terms.rend());
  std::ostringstream line;
  line << "ghost " << e.name << " excess " << double(g.energy) - own << " terms";
  for (double t : terms) line << " " << t;
  line << " excess_over_largest " << (double(g.energy) - own) / std::max(terms[0], 1.0);
  return line.str();
}

// Two accesses on one carrier, the second below_db weaker, on another code or on the same one
void pair_trial(const Options& options, const Experiment& e, Stream& stream, Tally& t) {
  Random& random = stream.random();
  Access strong;
  strong.carrier = random.below(kCarriers);
  strong.code = random.below(kCodes);
  strong.snr_db = e.snr_db;
  strong.profile = e.profile;
  Access weak = strong;
  weak.snr_db = e.snr_db - e.below_db;
  if (!e.same_code) weak.code = (strong.code + 1 + random.below(kCodes - 1)) % kCodes;
  double strong_delay = random.uniform() * e.delay_span;
  double weak_delay = random.uniform() * e.delay_span;

  SubframeReport report;
  t.subframes += 1;
  t.trials += 1;
  if (!stream.run({{strong, strong_delay}, {weak, weak_delay}}, 0.0, &report)) {
    t.missing_reports += 1;
    return;
  }
  const auto& entries = report.entries[strong.carrier];
  int strong_status = entries[strong.code].status;
  t.strong_detected += strong_status == 1 || strong_status == 2;
  t.strong_collided += strong_status == 2;
  if (e.same_code) {
    // 16 chips is the default MULTIPATH_WINDOW
    bool apart = std::fabs(strong_delay - weak_delay) >= 16.0;
    t.apart += apart;
    t.apart_collided += apart && strong_status == 2;
  } else {
    int weak_status = entries[weak.code].status;
    t.weak_collided += weak_status == 2;
    t.weak_guarded += weak_status == 3;
    if (weak_status == 1) {
      t.weak_detected += 1;
      double expected = first_path_t8(weak_delay, options.settings.window_start, options.params);
      t.weak_timed += std::fabs(entries[weak.code].timing - expected) <= 2.0;
    }
  }
  for (int k = 0; k < kCodes; ++k) {
    if (k == strong.code || k == weak.code) continue;
    t.silent_accepted += entries[k].status == 1;
    t.silent_chances += 1;
    if (!options.dump.empty() && entries[k].status == 1) {
      t.dump.push_back(ghost_line(options, e, stream, strong.carrier, k, {strong.code, weak.code}));
    }
  }
}

// strong_count equal accesses and one more below_db weaker, on distinct codes of one carrier. The
// weaker one is counted in the weak fields and the stronger ones in the strong fields.
void triple_trial(const Options& options, const Experiment& e, Stream& stream, Tally& t) {
  Random& random = stream.random();
  Access first;
  first.carrier = random.below(kCarriers);
  first.code = random.below(kCodes);
  first.snr_db = e.snr_db;
  first.profile = e.profile;
  std::vector<Access> strong{first};
  auto taken = [&](int code) {
    return std::any_of(strong.begin(), strong.end(), [&](const Access& a) { return a.code == code; });
  };

  // Draw order of release 3.0 for two strong codes, so that its trials repeat
  Access second = first;
  second.code = (first.code + 1 + random.below(kCodes - 1)) % kCodes;
  strong.push_back(second);
  while (int(strong.size()) < e.strong_count) {
    Access next = first;
    do next.code = random.below(kCodes);
    while (taken(next.code));
    strong.push_back(next);
  }
  Access weak = first;
  weak.snr_db = e.snr_db - e.below_db;
  do weak.code = random.below(kCodes);
  while (taken(weak.code));
  std::vector<Stream::Placed> placed;
  for (const Access& a : strong) placed.push_back({a, random.uniform() * e.delay_span});
  double weak_delay = random.uniform() * e.delay_span;
  placed.push_back({weak, weak_delay});

  SubframeReport report;
  t.subframes += 1;
  t.trials += 1;
  if (!stream.run(placed, 0.0, &report)) {
    t.missing_reports += 1;
    return;
  }
  const auto& entries = report.entries[first.carrier];
  for (const Access& a : strong) {
    t.strong_detected += entries[a.code].status == 1 || entries[a.code].status == 2;
    t.strong_collided += entries[a.code].status == 2;
  }
  int weak_status = entries[weak.code].status;
  t.weak_collided += weak_status == 2;
  t.weak_guarded += weak_status == 3;
  if (weak_status == 1) {
    t.weak_detected += 1;
    double expected = first_path_t8(weak_delay, options.settings.window_start, options.params);
    t.weak_timed += std::fabs(entries[weak.code].timing - expected) <= 2.0;
  }
  if (!options.dump.empty()) {
    // status, s_max and E of the strong codes and the weak one, for the guard study
    std::ostringstream line;
    line << e.name << " " << first.carrier;
    for (const auto& p : placed) {
      int code = p.access.code;
      line << " " << code << " " << entries[code].status << " " << entries[code].energy << " "
           << entries[code].floor;
    }
    t.dump.push_back(line.str());
  }
  for (int k = 0; k < kCodes; ++k) {
    if (k == weak.code || taken(k)) continue;
    t.silent_accepted += entries[k].status == 1;
    t.silent_chances += 1;
  }
}

// Eight equal accesses on the eight codes of one carrier, each with its own delay
void eight_trial(const Options& options, const Experiment& e, Stream& stream, Tally& t) {
  Random& random = stream.random();
  int carrier = random.below(kCarriers);
  std::vector<Stream::Placed> accesses;
  for (int k = 0; k < kCodes; ++k) {
    Access access;
    access.carrier = carrier;
    access.code = k;
    access.snr_db = e.snr_db;
    access.profile = e.profile;
    accesses.push_back({access, random.uniform() * e.delay_span});
  }

  SubframeReport report;
  t.subframes += 1;
  t.trials += 1;
  if (!stream.run(accesses, 0.0, &report)) {
    t.missing_reports += 1;
    return;
  }
  for (const auto& placed : accesses) {
    const ReportEntry& entry = report.entries[carrier][placed.access.code];
    t.weak_collided += entry.status == 2;
    t.weak_guarded += entry.status == 3;
    if (entry.status == 1) {
      t.weak_detected += 1;
      double expected = first_path_t8(placed.delay, options.settings.window_start, options.params);
      t.weak_timed += std::fabs(entry.timing - expected) <= 2.0;
    }
  }
}

// Level taps of one subframe, one line per code. The phase names the part of the event, and the
// carrier of the strong access is -1 for noise events.
void record_levels(const Experiment& e, int event, int index, const char* phase, int strong_carrier,
                   const Stream& stream, Tally& t) {
  for (const LevelTap& l : stream.levels()) {
    std::ostringstream line;
    line << e.name << " " << event << " " << index << " " << phase << " " << strong_carrier << " "
         << l.carrier << " " << l.code << " " << l.level << " " << l.floor << " " << l.effective << " "
         << l.restart;
    t.levels.push_back(line.str());
  }
}

// A weak access on a random code, or on another code of strong_carrier, in each of the next
// kEventSubframes subframes after an event. The subframe index of the level taps starts at first_index.
void weak_accesses(const Options& options, const Experiment& e, Stream& stream, Tally& t, bool record,
                   int event, int first_index, int strong_carrier, int strong_code) {
  Random& random = stream.random();
  SubframeReport report;
  for (int i = 0; i < kEventSubframes; ++i) {
    Access weak;
    weak.profile = e.profile;
    weak.snr_db = e.snr_db;
    if (strong_carrier >= 0) {
      weak.carrier = strong_carrier;
      weak.code = (strong_code + 1 + random.below(kCodes - 1)) % kCodes;
    } else {
      weak.carrier = random.below(kCarriers);
      weak.code = random.below(kCodes);
    }
    double delay = random.uniform() * e.delay_span;
    t.subframes += 1;
    t.after_trials[i] += 1;
    if (!stream.run({{weak, delay}}, 0.0, &report)) {
      t.missing_reports += 1;
      continue;
    }
    if (record) record_levels(e, event, first_index + i, "after", strong_carrier, stream, t);
    const ReportEntry& entry = report.entries[weak.carrier][weak.code];
    if (entry.status == 1) {
      t.after_detected[i] += 1;
      double expected = first_path_t8(delay, options.settings.window_start, options.params);
      t.after_timed[i] += std::fabs(entry.timing - expected) <= 2.0;
    }
  }
}

// A +10 dB access on one code in run_length consecutive subframes, then a weak access on another
// code of the same carrier in each of the next kEventSubframes subframes, then four quiet subframes
void after_strong_event(const Options& options, const Experiment& e, Stream& stream, Tally& t,
                        bool record, int event) {
  Random& random = stream.random();
  Access strong;
  strong.carrier = random.below(kCarriers);
  strong.code = random.below(kCodes);
  strong.snr_db = 10.0;
  strong.profile = e.profile;

  SubframeReport report;
  for (int i = 0; i < e.run_length; ++i) {
    t.subframes += 1;
    if (!stream.run({{strong, random.uniform() * e.delay_span}}, 0.0, &report)) t.missing_reports += 1;
    if (record) record_levels(e, event, i, "strong", strong.carrier, stream, t);
  }
  weak_accesses(options, e, stream, t, record, event, e.run_length, strong.carrier, strong.code);
  for (int i = 0; i < 4; ++i) {
    t.subframes += 1;
    if (!stream.run({}, 0.0, &report)) t.missing_reports += 1;
    if (record) record_levels(e, event, e.run_length + kEventSubframes + i, "quiet", strong.carrier, stream, t);
  }
  t.events += 1;
}

// Noise 6 dB up for kStepSubframes subframes, then a weak access on a random code in each of the
// next kEventSubframes subframes. The next event's step follows at once.
void after_step_event(const Options& options, const Experiment& e, Stream& stream, Tally& t, bool record,
                      int event) {
  SubframeReport report;
  for (int i = 0; i < kStepSubframes; ++i) {
    t.subframes += 1;
    if (!stream.run({}, 6.0, &report)) t.missing_reports += 1;
    if (record) record_levels(e, event, i, "step", -1, stream, t);
  }
  weak_accesses(options, e, stream, t, record, event, kStepSubframes, -1, -1);
  t.events += 1;
}

// One access on the code and delay whose leakage onto another code comes nearest its bound
void placed_trial(const Experiment& e, const LeakagePlacement& placement, Stream& stream, Tally& t) {
  Access access;
  access.carrier = placement.carrier;
  access.code = placement.code;
  access.snr_db = e.snr_db;
  access.profile = e.profile;

  SubframeReport report;
  t.subframes += 1;
  t.trials += 1;
  if (!stream.run({{access, placement.delay}}, 0.0, &report)) {
    t.missing_reports += 1;
    return;
  }
  const auto& entries = report.entries[placement.carrier];
  t.strong_detected += entries[placement.code].status == 1 || entries[placement.code].status == 2;
  t.victim_accepted += entries[placement.victim].status == 1;
  t.victim_collided += entries[placement.victim].status == 2;
  for (int k = 0; k < kCodes; ++k) {
    if (k == placement.code || k == placement.victim) continue;
    t.silent_accepted += entries[k].status == 1;
    t.silent_chances += 1;
  }
}

// Runs subframes until a report arrives and returns it, or fails after a few subframes
SubframeReport next_report(Stream& stream, double noise_db, Tally& t, int group_off_at = -1,
                           int group_on_at = -1) {
  SubframeReport report;
  for (int tries = 0; tries < 6; ++tries) {
    t.subframes += 1;
    if (stream.run({}, noise_db, &report, tries == 0 ? group_off_at : -1,
                   tries == 0 ? group_on_at : -1)) {
      return report;
    }
  }
  throw std::runtime_error("no report for six subframes");
}

void run_chunk(const Options& options, const Experiment& e, const LeakagePlacement& placement,
               int chunk, int count, Tally& t) {
  uint64_t name_hash = std::hash<std::string>()(e.name);
  Stream stream(options, mix_seed(options.seed, name_hash, uint64_t(chunk)), e.noise,
                e.hidden ? placement.carrier : -1, placement.code);
  SubframeReport report;
  for (int w = 0; w < kWarmupSubframes; ++w) stream.run({}, 0.0, &report);

  for (int n = 0; n < count; ++n) {
    switch (e.kind) {
      case Kind::kNoise:
        t.subframes += 1;
        t.trials += 1;
        if (!stream.run({}, 0.0, &report)) {
          t.missing_reports += 1;
          break;
        }
        count_alarms(report, -1, -1, t);
        for (double ratio : stream.fall_ratios()) {
          t.fall_samples += 1;
          t.fall_smallest = std::min(t.fall_smallest, ratio);
          for (size_t i = 0; i < kFallShares.size(); ++i) t.fall_below[i] += ratio < kFallShares[i];
        }
        if (options.sweep) {
          for (int c = 0; c < kCarriers; ++c) {
            for (int k = 0; k < kCodes; ++k) t.empty_ratio.push_back(stream.ratio(c, k));
          }
        }
        break;

      case Kind::kAccess:
        access_trial(options, e, stream, t);
        break;

      case Kind::kPair:
        pair_trial(options, e, stream, t);
        break;

      case Kind::kTriple:
        triple_trial(options, e, stream, t);
        break;

      case Kind::kEight:
        eight_trial(options, e, stream, t);
        break;

      case Kind::kAfterStrong:
        after_strong_event(options, e, stream, t, !options.levels.empty() && chunk == 0 && n < 10, n);
        break;

      case Kind::kAfterStep:
        after_step_event(options, e, stream, t, !options.levels.empty() && chunk == 0 && n < 10, n);
        break;

      case Kind::kPlaced:
        placed_trial(e, placement, stream, t);
        break;

      case Kind::kReset: {
        next_report(stream, 0.0, t);
        stream.soft_reset();
        for (int i = 0; i < kEventSubframes; ++i) count_alarms(next_report(stream, 0.0, t), -1, -1, t, i);
        t.events += 1;
        break;
      }

      case Kind::kRejoin: {
        // Group B stops in mid-subframe for one subframe, then relocks and reframes
        next_report(stream, 0.0, t, 20000, -1);
        SubframeReport r = next_report(stream, 0.0, t, -1, 20000);
        for (int tries = 0; r.antenna_mask != 0xFF; ++tries) {
          if (tries > 6) throw std::runtime_error("group B did not rejoin");
          r = next_report(stream, 0.0, t);
        }
        count_alarms(r, -1, -1, t, 0);
        for (int i = 1; i < kEventSubframes; ++i) count_alarms(next_report(stream, 0.0, t), -1, -1, t, i);
        t.events += 1;
        break;
      }

      case Kind::kNoiseStep: {
        // The reports after the step starts and after it ends
        bool record = !options.levels.empty() && chunk == 0 && n < 10;
        for (int i = 0; i < kStepSubframes; ++i) {
          count_alarms(next_report(stream, 6.0, t), -1, -1, t, i);
          if (record) record_levels(e, n, i, "step", -1, stream, t);
        }
        for (int i = 0; i < kEventSubframes; ++i) {
          count_alarms(next_report(stream, 0.0, t), -1, -1, t, i, true);
          if (record) record_levels(e, n, kStepSubframes + i, "after", -1, stream, t);
        }
        t.events += 1;
        break;
      }
    }
  }
}

// Experiments

std::vector<Experiment> experiments(const Options& options) {
  auto trials = [&](int full, int smoke) {
    return std::max(1, int(std::lround((options.smoke ? smoke : full) * options.scale)));
  };
  double snr = options.smoke ? -6.0 : -12.0;
  std::vector<Experiment> list;
  double span = delay_span(options.params);
  auto add = [&](Experiment e) {
    if (e.delay_span == 0.0) e.delay_span = span;
    list.push_back(e);
  };

  Experiment calibrate{"calibrate-flat", Kind::kAccess, trials(400, 40), 10.0, Profile::kFlat};
  calibrate.noise = false;
  calibrate.chunk = 100;
  add(calibrate);
  for (auto [name, profile] : {std::pair{"calibrate-case1", Profile::kCase1},
                               std::pair{"calibrate-case3", Profile::kCase3}}) {
    Experiment e = calibrate;
    e.name = name;
    e.profile = profile;
    add(e);
  }
  add({"noise", Kind::kNoise, trials(100000, 200)});
  add({"case1", Kind::kAccess, trials(10000, 150), snr, Profile::kCase1});
  add({"case3", Kind::kAccess, trials(10000, 150), snr, Profile::kCase3});
  add({"case1-rayleigh", Kind::kAccess, trials(5000, 0), snr, Profile::kCase1, Fading::kRayleigh});
  add({"case3-rayleigh", Kind::kAccess, trials(5000, 0), snr, Profile::kCase3, Fading::kRayleigh});
  for (int level : {-12, -9, -6, -3, 0, 3, 6, 10}) {
    std::string name = "nearfar" + std::string(level >= 0 ? "+" : "") + std::to_string(level);
    add({name, Kind::kAccess, trials(1500, 0), double(level), Profile::kCase3});
  }
  // Near-far: two accesses on one carrier, and lone accesses at the weaker levels
  for (auto [tag, profile] : {std::pair{"case1", Profile::kCase1}, std::pair{"case3", Profile::kCase3}}) {
    for (double strong : {-12.0, 10.0}) {
      for (double below : {0.0, 3.0, 5.0, 6.0, 9.0, 12.0}) {
        char name[64];
        std::snprintf(name, sizeof name, "pair-%s%+.0f-%.0f", tag, strong, below);
        // The two equal +10 dB rows carry a ghost bar and get enough trials to decide it
        bool ghosts = strong == 10.0 && below == 0.0;
        Experiment pair{name, Kind::kPair, trials(ghosts ? 2000 : 1000, 0), strong, profile};
        pair.below_db = below;
        add(pair);
        std::snprintf(name, sizeof name, "same-%s%+.0f-%.0f", tag, strong, below);
        pair.name = name;
        pair.trials = trials(ghosts ? 2000 : 500, 0);
        pair.same_code = true;
        add(pair);
        if (strong - below == -12.0) continue;
        std::snprintf(name, sizeof name, "lone-%s%+.0f", tag, strong - below);
        if (std::none_of(list.begin(), list.end(), [&](const Experiment& x) { return x.name == name; }))
          add({name, Kind::kAccess, trials(1000, 0), strong - below, profile});
      }
    }
  }
  // Three accesses on one carrier, two equal and one weaker. The 9 dB rows carry bars and get
  // 10,000 trials, so that their intervals decide them.
  for (auto [tag, profile] : {std::pair{"case1", Profile::kCase1}, std::pair{"case3", Profile::kCase3}}) {
    for (double below : {3.0, 6.0, 9.0}) {
      char name[64];
      std::snprintf(name, sizeof name, "triple-%s+10-%.0f", tag, below);
      Experiment triple{name, Kind::kTriple, trials(below == 9.0 ? 10000 : 1000, 0), 10.0, profile};
      triple.below_db = below;
      add(triple);
    }
  }
  // Three to six equal accesses and one more 9 dB below them, measured without a bar
  for (auto [tag, profile] : {std::pair{"case1", Profile::kCase1}, std::pair{"case3", Profile::kCase3}}) {
    for (int count = 3; count <= 6; ++count) {
      std::string name = "crowd" + std::to_string(count) + "-" + tag + "+10-9";
      Experiment crowd{name, Kind::kTriple, trials(1000, 0), 10.0, profile};
      crowd.below_db = 9.0;
      crowd.strong_count = count;
      add(crowd);
    }
  }
  // Eight equal accesses on one carrier, and a weak access in each subframe after a strong one
  for (auto [tag, profile] : {std::pair{"case1", Profile::kCase1}, std::pair{"case3", Profile::kCase3}}) {
    add({std::string("eight-") + tag + "+0", Kind::kEight, trials(1000, 0), 0.0, profile});
    add({std::string("after-") + tag, Kind::kAfterStrong, trials(2000, 0), snr, profile,
         Fading::kRandomPhase, true, 25});
  }
  // A weak access in each subframe after four strong ones on one code, and after a noise step ends.
  // 3,000 events, because at 2,000 the Case 3 test of one point fails by chance in about one row in
  // five even when the figures are equal.
  for (auto [tag, profile] : {std::pair{"case1", Profile::kCase1}, std::pair{"case3", Profile::kCase3}}) {
    Experiment run{std::string("run-") + tag, Kind::kAfterStrong, trials(3000, 0), snr, profile,
                   Fading::kRandomPhase, true, 25};
    run.run_length = 4;
    add(run);
    add({std::string("step-") + tag, Kind::kAfterStep, trials(3000, 0), snr, profile, Fading::kRandomPhase,
         true, 25});
  }
  // One path at the worst leakage placement, and Case 3 from the same first-path delay
  for (auto [tag, profile] : {std::pair{"flat", Profile::kFlat}, std::pair{"case3", Profile::kCase3}}) {
    for (int level : {10, 20, 30}) {
      std::string name = "placed-" + std::string(tag) + "+" + std::to_string(level);
      add({name, Kind::kPlaced, trials(1000, 0), double(level), profile});
    }
  }
  // The same placement with the access's own code cleared in CODE_ENABLE, so the guard cannot see it
  for (int level : {-6, -3, 0, 3, 10}) {
    std::string name = "hidden" + std::string(level >= 0 ? "+" : "") + std::to_string(level);
    Experiment hidden{name, Kind::kPlaced, trials(1000, 0), double(level), Profile::kFlat};
    hidden.hidden = true;
    add(hidden);
  }
  // Lone Case 2 accesses over a span 20 chips shorter, so that the 15.4-chip echo stays in the window
  for (int level : {-12, 10}) {
    std::string name = "case2" + std::string(level >= 0 ? "+" : "") + std::to_string(level);
    Experiment lone{name, Kind::kAccess, trials(level > 0 ? 2000 : 1000, 0), double(level), Profile::kCase2};
    lone.delay_span = span - 20.0;
    add(lone);
  }
  // 1,700 events give 40,800 code-subframes per report position
  add({"reset", Kind::kReset, trials(1700, 0), 0, Profile::kCase1, Fading::kRandomPhase, true, 25});
  add({"rejoin", Kind::kRejoin, trials(1700, 0), 0, Profile::kCase1, Fading::kRandomPhase, true, 25});
  add({"noise-step", Kind::kNoiseStep, trials(1700, 0), 0, Profile::kCase1, Fading::kRandomPhase, true, 25});

  std::vector<Experiment> chosen;
  for (const auto& e : list) {
    if (e.trials <= 0 || (options.smoke && e.name != "noise" && e.name != "case1" &&
                          e.name != "case3" && e.name != "calibrate-flat")) {
      continue;
    }
    if (!options.only.empty() &&
        std::find(options.only.begin(), options.only.end(), e.name) == options.only.end()) {
      continue;
    }
    chosen.push_back(e);
  }
  return chosen;
}

// Output

std::string percent(double v) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f %%", 100.0 * v);
  return text;
}

std::string rate(double v) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2e", v);
  return text;
}

std::string interval(uint64_t events, uint64_t trials, bool as_percent) {
  Interval ci = wilson(events, trials);
  auto f = as_percent ? percent : rate;
  return f(double(events) / std::max<uint64_t>(trials, 1)) + " [" + f(ci.low) + ", " +
         f(ci.high) + "]";
}

struct Verdict {
  bool bar_missed = false;
  bool absurd = false;
  std::vector<std::string> lines;
  void check(bool ok, const std::string& what, bool absurd_if_not = false) {
    lines.push_back(std::string(ok ? "pass " : "FAIL ") + what);
    if (!ok) (absurd_if_not ? absurd : bar_missed) = true;
  }
};

std::string describe(const Options& options, const std::vector<Experiment>& list,
                     const std::vector<Tally>& tallies, const LeakagePlacement& placement,
                     Verdict& verdict, double seconds) {
  std::ostringstream out;
  const Settings& s = options.settings;
  out << "Monte Carlo figures (" << (options.smoke ? "smoke" : "full") << ", seed " << options.seed
      << ", code bank " << options.code_seed << ", " << options.threads << " threads, "
      << int(seconds) << " s)\n";
  out << "window: W = " << options.params.window_chips << " chips, " << options.params.positions()
      << " positions, NWIN " << options.params.window_samples() << ", arrivals over 0 to "
      << delay_span(options.params) << " chips after the UpPTS start\n";
  out << "settings: window_start " << s.window_start << " chan_shift " << s.chan_shift
      << " threshold " << s.threshold << " energy_window " << s.energy_window
      << " multipath_window " << s.multipath_window << " collision_ratio " << s.collision_ratio
      << " timing_fraction " << s.timing_fraction << " leakage_ratio " << s.leakage_ratio
      << " floor_shift " << s.floor_shift << " censor " << s.censor << " timing_offset "
      << s.timing_offset << " excess_windows " << s.excess_windows << " guard_share " << s.guard_share
 << " floor_mode " << s.floor_mode << " floor_fall " << s.floor_fall << " bounds " << (s.code_bounds ? "code" : "pair")
      << " leakage_margin " << s.leakage_margin << " beams 8 (unit vectors)\n";
  CodeBank bank = make_code_bank(options.code_seed);
  for (int c = 0; c < kCarriers; ++c) {
    CorrelationBound b = correlation_bound(bank, c);
    char text[96];
    std::snprintf(text, sizeof text, "code bank carrier %d: worst cross %.3f, worst sidelobe %.3f\n",
                  c, b.cross, b.auto_sidelobe);
    out << text;
  }
  out << "intervals: Wilson score, 95 %\n\n";

  for (size_t n = 0; n < list.size(); ++n) {
    const Experiment& e = list[n];
    const Tally& t = tallies[n];
    out << e.name << ": " << t.subframes << " subframes, " << t.missing_reports
        << " without a report\n";
    if (t.missing_reports > 0 && e.kind != Kind::kRejoin) {
      verdict.check(false, e.name + ": every subframe has a report", true);
    }
    if (e.kind == Kind::kAccess) {
      char text[160];
      double mean = t.detected ? t.error_sum / t.detected : 0.0;
      double sd = t.detected ? std::sqrt(std::max(0.0, t.error_square / t.detected - mean * mean)) : 0.0;
      out << "  snr " << e.snr_db << " dB, detected " << interval(t.detected, t.trials, true)
          << " of " << t.trials << " (collided " << t.collided << ", guarded " << t.guarded
          << ")\n";
      out << "  timing within 1/4 chip " << interval(t.timed, t.detected, true) << " of "
          << t.detected << "\n";
      std::snprintf(text, sizeof text, "  timing error mean %+.2f, sd %.2f, worst %.1f (1/8 chip)\n",
                    mean, sd, t.error_worst);
      out << text;
      out << "  timing error histogram (<=-4 .. >=+4):";
      for (uint64_t count : t.error_histogram) out << " " << count;
      out << "\n";
      out << "  alarms on the other codes of the carrier "
          << interval(t.alarm_events, t.alarm_chances, false) << " per code and subframe, "
          << t.collided_alarms << " of " << t.alarm_events << " flagged as collided\n";
      out << "  accepted ghosts on the other codes of the carrier "
          << interval(t.silent_accepted, t.silent_chances, false) << " per code ("
          << t.silent_accepted << " in " << t.silent_chances << ")\n";
    }
    if (e.kind == Kind::kEight) {
      out << "  snr " << e.snr_db << " dB on all eight codes, accepted "
          << interval(t.weak_detected, 8 * t.trials, true) << " of " << 8 * t.trials << ", collided "
          << t.weak_collided << ", guarded " << t.weak_guarded << ", timing within 1/4 chip "
          << interval(t.weak_timed, t.weak_detected, true) << "\n";
    }
    if (e.kind == Kind::kAfterStrong || e.kind == Kind::kAfterStep) {
      if (e.kind == Kind::kAfterStep) {
        out << "  " << t.events << " events, noise 6 dB up for " << kStepSubframes << " subframes then a "
            << e.snr_db << " dB access on a random code in each of the next " << kEventSubframes
            << " subframes\n";
      } else {
        out << "  " << t.events << " events, a +10 dB access on one code in " << e.run_length
            << " consecutive subframes then a " << e.snr_db
            << " dB access on another code of its carrier in each of the next " << kEventSubframes
            << " subframes\n";
      }
      for (int i = 0; i < kEventSubframes; ++i) {
        out << "  subframe " << i + 1 << ": detected " << interval(t.after_detected[i], t.after_trials[i], true)
            << " of " << t.after_trials[i] << ", timing within 1/4 chip "
            << interval(t.after_timed[i], t.after_detected[i], true) << "\n";
      }
    }
    if (e.kind == Kind::kPair) {
      out << "  snr " << e.snr_db << " dB and " << e.snr_db - e.below_db << " dB, "
          << (e.same_code ? "one code" : "two codes") << ", stronger detected "
          << interval(t.strong_detected, t.trials, true) << ", collided "
          << interval(t.strong_collided, t.trials, true) << "\n";
      if (e.same_code) {
        out << "  apart by 16 chips or more in " << t.apart << ", collided "
            << interval(t.apart_collided, t.apart, true) << "\n";
      } else {
        out << "  weaker accepted " << interval(t.weak_detected, t.trials, true) << ", collided "
            << t.weak_collided << ", guarded " << t.weak_guarded << ", timing within 1/4 chip "
            << interval(t.weak_timed, t.weak_detected, true) << "\n";
      }
      out << "  accepted on the silent codes of the carrier "
          << interval(t.silent_accepted, t.silent_chances, false) << " per code and subframe ("
          << t.silent_accepted << " in " << t.silent_chances << ")\n";
    }
    if (e.kind == Kind::kTriple) {
      out << "  snr " << e.snr_db << " dB on " << e.strong_count << " codes and " << e.snr_db - e.below_db
          << " dB, stronger detected " << interval(t.strong_detected, uint64_t(e.strong_count) * t.trials, true)
          << ", collided " << t.strong_collided << "\n";
      out << "  weaker accepted " << interval(t.weak_detected, t.trials, true) << ", collided "
          << t.weak_collided << ", guarded " << t.weak_guarded << ", timing within 1/4 chip "
          << interval(t.weak_timed, t.weak_detected, true) << "\n";
      out << "  accepted on the silent codes of the carrier "
          << interval(t.silent_accepted, t.silent_chances, false) << " per code and subframe ("
          << t.silent_accepted << " in " << t.silent_chances << ")\n";
    }
    if (e.kind == Kind::kPlaced) {
      char text[200];
      std::snprintf(text, sizeof text,
                    "  carrier %d, code %d at %.3f chips, window %.4f of its own on code %d at "
                    "position %d\n",
                    placement.carrier, placement.code, placement.delay, placement.ratio,
                    placement.victim, placement.position);
      out << text;
      out << "  snr " << e.snr_db << " dB, detected " << interval(t.strong_detected, t.trials, true)
          << "\n";
      out << "  accepted on code " << placement.victim << " "
          << interval(t.victim_accepted, t.trials, false) << ", collided " << t.victim_collided
          << "\n";
      out << "  accepted on the other silent codes "
          << interval(t.silent_accepted, t.silent_chances, false) << " per code and subframe\n";
    }
    if (e.kind == Kind::kNoise) {
      out << "  alarms per code and subframe " << interval(t.alarm_events, t.alarm_chances, false)
          << " (" << t.alarm_events << " in " << t.alarm_chances << ", " << t.collided_alarms
          << " flagged as collided)\n";
      double worst = 0.0;
      int worst_c = 0;
      int worst_k = 0;
      for (int c = 0; c < kCarriers; ++c) {
        for (int k = 0; k < kCodes; ++k) {
          double r = double(t.code_events[c][k]) / std::max<uint64_t>(t.code_chances[c][k], 1);
          if (r >= worst) {
            worst = r;
            worst_c = c;
            worst_k = k;
          }
        }
      }
      out << "  worst code (carrier " << worst_c << ", code " << worst_k << ") "
          << interval(t.code_events[worst_c][worst_k], t.code_chances[worst_c][worst_k], false)
          << "\n";
      char text[120];
      std::snprintf(text, sizeof text, "  256 L / F on steady noise: smallest %.1f in %llu code-subframes, below",
                    t.fall_samples ? t.fall_smallest : 0.0, (unsigned long long)t.fall_samples);
      out << text;
      for (size_t i = 0; i < kFallShares.size(); ++i) {
        out << " " << kFallShares[i] << ": " << t.fall_below[i] << (i + 1 < kFallShares.size() ? "," : "\n");
      }
      for (int c = 0; c < kCarriers; ++c) {
        for (int k = 0; k < kCodes; ++k) {
          out << "  carrier " << c << " code " << k << ": " << t.code_events[c][k] << " in "
              << t.code_chances[c][k] << ", "
              << interval(t.code_events[c][k], t.code_chances[c][k], false) << "\n";
        }
      }
    }
    if (e.kind == Kind::kReset || e.kind == Kind::kRejoin || e.kind == Kind::kNoiseStep) {
      out << "  " << t.events << " events, alarms per code over the next " << kEventSubframes
          << " reports " << interval(t.alarm_events, t.alarm_chances, false) << "\n  by report:";
      for (int i = 0; i < kEventSubframes; ++i) {
        out << " " << rate(double(t.event_alarms[i]) / std::max<uint64_t>(t.event_chances[i], 1));
      }
      out << "\n  upper ends by report:";
      for (int i = 0; i < kEventSubframes; ++i) {
        out << " " << rate(wilson(t.event_alarms[i], t.event_chances[i]).high);
      }
      out << " (" << (t.event_chances[0]) << " code-subframes per report)\n";
      if (e.kind == Kind::kNoiseStep) {
        out << "  after the step of " << kStepSubframes << " subframes ends, by report:";
        for (int i = 0; i < kEventSubframes; ++i) {
          out << " " << rate(double(t.end_alarms[i]) / std::max<uint64_t>(t.end_chances[i], 1));
        }
        out << "\n  upper ends by report:";
        for (int i = 0; i < kEventSubframes; ++i) out << " " << rate(wilson(t.end_alarms[i], t.end_chances[i]).high);
        out << " (" << t.end_chances[0] << " code-subframes per report)\n";
      }
    }
  }

  // Bars and sanity checks
  for (size_t n = 0; n < list.size(); ++n) {
    const Experiment& e = list[n];
    const Tally& t = tallies[n];
    double pd = double(t.detected) / std::max<uint64_t>(t.trials, 1);
    double timed = double(t.timed) / std::max<uint64_t>(t.detected, 1);
    double alarms = double(t.alarm_events) / std::max<uint64_t>(t.alarm_chances, 1);
    if (e.name == "calibrate-flat") {
      double mean = t.detected ? t.error_sum / t.detected : 99.0;
      verdict.check(t.detected == t.trials && std::fabs(mean) <= 1.0,
                    "calibrate-flat: noise-free timing offset within 1/8 chip", true);
    }
    if (options.smoke) {
      if (e.name == "noise") verdict.check(alarms <= 0.05, "noise: alarms at most 5 %", true);
      if (e.name == "case1" || e.name == "case3") {
        verdict.check(pd >= 0.80, e.name + ": detection at least 80 % at -6 dB", true);
      }
      continue;
    }
    if (e.name == "noise") {
      verdict.check(alarms < 1e-3, "noise: alarms per code below 1e-3");
      double worst_high = 0.0;
      for (int c = 0; c < kCarriers; ++c) {
        for (int k = 0; k < kCodes; ++k) {
          worst_high = std::max(worst_high, wilson(t.code_events[c][k], t.code_chances[c][k]).high);
        }
      }
      verdict.check(worst_high < 1e-3, "noise: every code's upper bound below 1e-3");
      char text[120];
      std::snprintf(text, sizeof text, "noise: no floor jump on steady noise (smallest 256 L / F %.1f, FLOOR_FALL %u)",
                    t.fall_smallest, unsigned(options.settings.floor_fall));
      verdict.check(t.fall_samples > 0 && t.fall_smallest >= double(options.settings.floor_fall & 0x1FFu), text);
    }
    if (e.name == "case1" || e.name == "case3") {
      verdict.check(pd >= 0.99, e.name + ": detection at least 99 %");
      verdict.check(timed >= 0.95, e.name + ": timing within 1/4 chip in at least 95 %");
    }

    // Busy cell
    double weak = double(t.weak_detected) / std::max<uint64_t>(t.trials, 1);
    if (e.name == "triple-case1+10-9") verdict.check(weak >= 0.95, e.name + ": third access accepted in at least 95 %");
    if (e.name == "triple-case3+10-9") verdict.check(weak >= 0.90, e.name + ": third access accepted in at least 90 %");
    if (e.kind == Kind::kEight) {
      double accepted = double(t.weak_detected) / std::max<uint64_t>(8 * t.trials, 1);
      verdict.check(accepted >= 0.99, e.name + ": each of eight equal accesses accepted in at least 99 %");
    }
    bool ghost_row = e.name == "pair-case1+10-0" || e.name == "pair-case3+10-0" ||
                     e.name == "same-case1+10-0" || e.name == "same-case3+10-0" || e.name == "case2+10";
    if (ghost_row) {
      verdict.check(wilson(t.silent_accepted, t.silent_chances).high < 1e-3,
                    e.name + ": accepted ghosts per silent code below 1e-3 (upper end)");
    }
    if (e.kind == Kind::kReset || e.kind == Kind::kRejoin || e.kind == Kind::kNoiseStep) {
      for (int i = 0; i < kEventSubframes; ++i) {
        verdict.check(wilson(t.event_alarms[i], t.event_chances[i]).high < 1e-3,
                      e.name + ": report " + std::to_string(i + 1) + " alarms per code below 1e-3 (upper end)");
      }
    }
    if (e.kind == Kind::kNoiseStep) {
      for (int i = 0; i < kEventSubframes; ++i) {
        verdict.check(t.end_chances[i] > 0 && wilson(t.end_alarms[i], t.end_chances[i]).high < 1e-3,
                      e.name + ": report " + std::to_string(i + 1) +
                          " after the step ends, alarms per code below 1e-3 (upper end)");
      }
    }
    if (e.kind == Kind::kAfterStrong || e.kind == Kind::kAfterStep) {
      // Within one point of the lone figure of the same run, judged on the interval of the
      // difference (Newcombe's hybrid score). An interval that straddles the point is a miss.
      std::string lone_name = e.profile == Profile::kCase1 ? "case1" : "case3";
      auto lone = std::find_if(list.begin(), list.end(), [&](const Experiment& x) { return x.name == lone_name; });
      if (lone == list.end()) {
        verdict.check(false, e.name + ": needs the " + lone_name + " row in the same run");
        continue;
      }
      const Tally& base = tallies[size_t(lone - list.begin())];
      double p1 = double(base.detected) / std::max<uint64_t>(base.trials, 1);
      Interval c1 = wilson(base.detected, base.trials);
      for (int i = 0; i < kEventSubframes; ++i) {
        double p2 = double(t.after_detected[i]) / std::max<uint64_t>(t.after_trials[i], 1);
        Interval c2 = wilson(t.after_detected[i], t.after_trials[i]);
        double high = (p1 - p2) + std::sqrt((c1.high - p1) * (c1.high - p1) + (p2 - c2.low) * (p2 - c2.low));
        char text[160];
        std::snprintf(text, sizeof text,
                      "%s: subframe %d within one point of %s (difference %.2f points, upper end %.2f)",
                      e.name.c_str(), i + 1, lone_name.c_str(), 100.0 * (p1 - p2), 100.0 * high);
        verdict.check(high < 0.01, text);
      }
    }
  }
  out << "\n";
  for (const auto& line : verdict.lines) out << line << "\n";

  // Threshold sweep from the taps
  if (options.sweep) {
    out << "\nthreshold sweep (from metric taps: detection ignores collision, guard and timing)\n";
    out << "threshold  alarms/code";
    for (size_t n = 0; n < list.size(); ++n) {
      if (!tallies[n].access_ratio.empty()) out << "  " << list[n].name;
    }
    out << "\n";
    std::vector<double> empty;
    for (const auto& t : tallies) empty.insert(empty.end(), t.empty_ratio.begin(), t.empty_ratio.end());
    for (int threshold = 2048; threshold <= 8192; threshold += 64) {
      auto above = [&](const std::vector<double>& v) {
        return double(std::count_if(v.begin(), v.end(), [&](double r) { return r > threshold; })) /
               std::max<size_t>(v.size(), 1);
      };
      char text[64];
      std::snprintf(text, sizeof text, "%9d  %11.2e", threshold, above(empty));
      out << text;
      for (const auto& t : tallies) {
        if (t.access_ratio.empty()) continue;
        std::snprintf(text, sizeof text, "  %7.2f%%", 100.0 * above(t.access_ratio));
        out << text;
      }
      out << "\n";
    }
  }
  return out.str();
}

std::vector<std::string> split(const std::string& text, char separator) {
  std::vector<std::string> parts;
  std::stringstream stream(text);
  for (std::string part; std::getline(stream, part, separator);) {
    if (!part.empty()) parts.push_back(part);
  }
  return parts;
}

int usage() {
  std::fprintf(stderr,
               "usage: montecarlo [--smoke] [--window W] [--threads N] [--seed N] [--code-seed N]\n"
               "                  [--scale X] [--sweep] [--only name,...] [--set key=value]...\n"
               "                  [--out file] [--dump file] [--levels file]\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::string overrides;
  for (int n = 1; n < argc; ++n) {
    std::string arg = argv[n];
    auto value = [&]() -> std::string {
      if (n + 1 >= argc) throw std::runtime_error(arg + " needs a value");
      return argv[++n];
    };
    try {
      if (arg == "--smoke") options.smoke = true;
      else if (arg == "--sweep") options.sweep = true;
      else if (arg == "--threads") options.threads = std::stoi(value());
      else if (arg == "--window") options.params.window_chips = std::stoi(value());
      else if (arg == "--seed") options.seed = std::stoull(value());
      else if (arg == "--code-seed") options.code_seed = std::stoull(value());
      else if (arg == "--dump") options.dump = value();
      else if (arg == "--levels") options.levels = value();
      else if (arg == "--scale") options.scale = std::stod(value());
      else if (arg == "--only") options.only = split(value(), ',');
      else if (arg == "--set") overrides += value() + "\n";
      else if (arg == "--out") options.out = value();
      else return usage();
    } catch (const std::exception& e) {
      std::fprintf(stderr, "montecarlo: %s\n", e.what());
      return usage();
    }
  }
  if (options.threads < 1 || options.threads > 12) {
    std::fprintf(stderr, "montecarlo: threads must be 1 to 12\n");
    return 2;
  }
  // The delay span and the Case 2 span below it must stay positive
  if (options.params.window_chips < 32 || options.params.window_samples() > 1024) {
    std::fprintf(stderr, "montecarlo: window must be 32 to 384 chips\n");
    return 2;
  }

  try {
    options.settings = parse_scenario(overrides, "--set").settings;
    std::vector<Experiment> list = experiments(options);
    if (list.empty()) throw std::runtime_error("no experiment selected");

    struct Task {
      size_t experiment;
      int chunk;
      int count;
    };
    std::vector<Task> tasks;
    for (size_t n = 0; n < list.size(); ++n) {
      int chunk_size = options.smoke ? std::min(list[n].chunk, 50) : list[n].chunk;
      for (int start = 0, chunk = 0; start < list[n].trials; start += chunk_size, ++chunk) {
        tasks.push_back({n, chunk, std::min(chunk_size, list[n].trials - start)});
      }
    }

    LeakagePlacement placement = worst_leakage(make_code_bank(options.code_seed),
                                               options.settings.energy_window,
                                               options.settings.window_start,
                                               delay_span(options.params), options.params);

    std::vector<Tally> tallies(list.size());
    std::mutex lock;
    std::atomic<size_t> next{0};
    std::atomic<size_t> finished{0};
    std::string failure;
    auto started = std::chrono::steady_clock::now();
    auto worker = [&]() {
      for (size_t index; (index = next++) < tasks.size();) {
        const Task& task = tasks[index];
        Tally tally;
        try {
          run_chunk(options, list[task.experiment], placement, task.chunk, task.count, tally);
        } catch (const std::exception& e) {
          std::lock_guard<std::mutex> guard(lock);
          failure = list[task.experiment].name + " chunk " + std::to_string(task.chunk) + ": " +
                    e.what();
          next = tasks.size();
          return;
        }
        std::lock_guard<std::mutex> guard(lock);
        tallies[task.experiment].merge(tally);
        size_t done = ++finished;
        if (done % 10 == 0 || done == tasks.size()) {
          double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
          std::fprintf(stderr, "montecarlo: %zu of %zu chunks, %.0f s\n", done, tasks.size(), elapsed);
        }
      }
    };
    std::vector<std::thread> threads;
    for (int n = 0; n < options.threads; ++n) threads.emplace_back(worker);
    for (auto& t : threads) t.join();
    if (!failure.empty()) throw std::runtime_error(failure);

    double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    Verdict verdict;
    std::string text = describe(options, list, tallies, placement, verdict, seconds);
    std::fputs(text.c_str(), stdout);
    if (!options.dump.empty()) {
      std::ofstream file(options.dump);
      for (const auto& t : tallies) {
        for (const auto& line : t.dump) file << line << "\n";
      }
      if (!file) throw std::runtime_error("cannot write " + options.dump);
    }
    if (!options.levels.empty()) {
      std::ofstream file(options.levels);
      for (const auto& t : tallies) {
        for (const auto& line : t.levels) file << line << "\n";
      }
      if (!file) throw std::runtime_error("cannot write " + options.levels);
    }
    if (!options.out.empty()) {
      std::ofstream file(options.out);
      file << text;
      if (!file) throw std::runtime_error("cannot write " + options.out);
    }
    if (verdict.absurd) return 3;
    return verdict.bar_missed ? 1 : 0;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "montecarlo: %s\n", e.what());
    return 3;
  }
}
