// Resolver unit testbench: profiles in, report entries and level taps compared with the reference
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vuad_resolver.h"
#include "Vuad_resolver___024root.h"
#include "reference.h"
#include "uad_dsp.h"
#include "uad_model.h"
#include "verilated.h"

#ifndef TB_W
#define TB_W 128
#endif

// Codes per group of the array that the bench plays, which the resolver itself does not know
#ifndef TB_COLS
#define TB_COLS 4
#endif

namespace {

constexpr int kMaxPositions = 2 * TB_W;
constexpr int kCols = TB_COLS;
constexpr uint64_t kMetricMask = (uint64_t(1) << 36) - 1;

// Resolver state index of S_WAIT, in the order of the state enumeration
constexpr int kStateWait = 3;

struct Subframe {
  std::string name;
  uint8_t carriers = 0x7;
  std::array<uint8_t, 3> codes{0xFF, 0xFF, 0xFF};
  std::array<uint8_t, 3> restart{0, 0, 0};
  ref::Settings settings;
  int npos_register = kMaxPositions;
  int pass_period = 0;  // cycles from one pass to the next, 0 for back-to-back metrics
  std::array<std::array<std::vector<uint64_t>, 8>, 3> profile;
  // Hand-worked statuses {carrier, code, status} that the reference must give
  std::vector<std::array<int, 3>> expect_status;
};

struct Written {
  std::array<uint32_t, 4> words{};
  int count = 0;
};

class Bench {
 public:
  Bench(int argc, char** argv) : context_(new VerilatedContext) {
    // Arguments go to this context before the model exists, so that +verilator+rand+reset applies
    context_->commandArgs(argc, argv);
    dut_.reset(new Vuad_resolver(context_.get()));
    // Inputs start random under +verilator+rand+reset, so every one is driven here
    dut_->clk_core = 0;
    dut_->rst_core_n = 0;
    dut_->start = 0;
    dut_->seq = 0;
    dut_->met_valid = 0;
    dut_->met_carrier = 0;
    dut_->met_code = 0;
    dut_->met_pos = 0;
    dut_->met_value = 0;
    dut_->met_last = 0;
    dut_->carrier_enable = 0;
    dut_->code_enable = 0;
    dut_->npos = 0;
    dut_->threshold = 0;
    dut_->energy_window = 0;
    dut_->multipath_window = 0;
    dut_->collision_ratio = 0;
    dut_->timing_fraction = 0;
    dut_->leakage_ratio = 0;
    dut_->floor_shift = 0;
    dut_->censor = 0;
    dut_->timing_offset = 0;
    for (int i = 0; i < 7; i++) dut_->leakage_bound[i] = 0;
    dut_->restart = 0;
    dut_->rep_ready = 0;
    dut_->eval();
    for (int i = 0; i < 4; i++) tick();
    dut_->rst_core_n = 1;
    tick();
    for (auto& row : floor_) row.fill(0);
  }

  int failures = 0;
  uint64_t longest_tail = 0;

  void run(Subframe& sf) {
    const int P = ref::clamp_positions(sf.npos_register, kMaxPositions);
    for (auto& carrier : sf.profile) {
      for (auto& code : carrier) code.resize(P, 0);
    }

    // Expected results
    std::map<int, std::array<uint32_t, 4>> expected_entries;
    std::map<int, ref::Level> expected_levels;
    // Every floor restarts in the first subframe after reset, whatever the flags say
    for (int c = 0; c < 3; c++) {
      for (int k = 0; k < 8; k++) restart_[c][k] = first_ || ((sf.restart[c] >> k) & 1);
    }
    first_ = false;
    for (int c = 0; c < 3; c++) {
      if (!((sf.carriers >> c) & 1)) continue;
      std::array<ref::Entry, 8> entries{};
      for (int k = 0; k < 8; k++) {
        if (!((sf.codes[c] >> k) & 1)) continue;
        ref::Level level;
        entries[k] = ref::resolve(sf.profile[c][k], sf.settings, floor_[c][k], restart_[c][k], &level);
        expected_levels[c * 8 + k] = level;
      }
      ref::guard(entries, sf.codes[c], sf.settings, c);
      for (const auto& [carrier, code, status] : sf.expect_status) {
        if (carrier == c && entries[code].status != status) {
          fail(sf.name, "reference gives carrier %d code %d status %d, expected %d", c, code, entries[code].status,
               status);
        }
      }
      model_check(sf, c, P, entries, expected_levels);
      for (int k = 0; k < 8; k++) {
        expected_entries[c * 8 + k] = ((sf.codes[c] >> k) & 1) ? entries[k].words() : std::array<uint32_t, 4>{};
      }
    }

    model_first_ = false;

    // Settings and start
    const ref::Settings& s = sf.settings;
    dut_->carrier_enable = sf.carriers;
    dut_->code_enable = sf.codes[0] | sf.codes[1] << 8 | sf.codes[2] << 16;
    dut_->restart = sf.restart[0] | sf.restart[1] << 8 | sf.restart[2] << 16;
    dut_->npos = sf.npos_register;
    dut_->threshold = s.threshold;
    dut_->energy_window = s.energy_window;
    dut_->multipath_window = s.multipath_window;
    dut_->collision_ratio = s.collision_ratio;
    dut_->timing_fraction = s.timing_fraction;
    dut_->leakage_ratio = s.leakage_ratio;
    dut_->floor_shift = s.floor_shift;
    dut_->censor = s.censor;
    dut_->timing_offset = s.timing_offset & 0xFFF;
    for (int i = 0; i < 7; i++) dut_->leakage_bound[i] = 0;
    for (int c = 0; c < 3; c++) {
      for (int k = 0; k < 8; k++) {
        for (int b = 0; b < 9; b++) {
          const int bit = (c * 8 + k) * 9 + b;
          if ((s.leakage_bound[c][k] >> b) & 1) dut_->leakage_bound[bit / 32] |= 1u << (bit % 32);
        }
      }
    }
    dut_->seq = ++seq_;
    entries_.clear();
    levels_.clear();
    done_count_ = 0;
    late_entries_ = 0;
    dut_->start = 1;
    tick();
    dut_->start = 0;
    tick();
    tick();

    // Metric stream in pass order
    uint64_t last_group_end = cycle_;
    for (int c = 0; c < 3; c++) {
      if (!((sf.carriers >> c) & 1)) continue;
      for (int g = 0; g < 8 / kCols; g++) {
        if (((sf.codes[c] >> (g * kCols)) & ((1 << kCols) - 1)) == 0) continue;
        for (int p = 0; p < P; p++) {
          const uint64_t pass_start = cycle_;
          for (int j = 0; j < kCols; j++) {
            const int k = g * kCols + j;
            const bool last = p == P - 1 && j == kCols - 1;
            dut_->met_valid = 1;
            dut_->met_carrier = c;
            dut_->met_code = k;
            dut_->met_pos = p;
            dut_->met_value = sf.profile[c][k][p] & kMetricMask;
            dut_->met_last = last;
            if (last && sf.pass_period >= 128) {
              // At the full pass rate the previous group must be resolved before this one ends
              if (dut_->rootp->uad_resolver__DOT__state != kStateWait) {
                fail(sf.name, "resolver still busy with the previous group when carrier %d group %d ended", c, g);
              }
            }
            tick();
          }
          dut_->met_valid = 0;
          dut_->met_last = 0;
          while (sf.pass_period > 0 && cycle_ - pass_start < static_cast<uint64_t>(sf.pass_period)) tick();
        }
        last_group_end = cycle_;
      }
    }

    // Drain
    const uint64_t limit = cycle_ + 1000000;
    while (done_count_ == 0 && cycle_ < limit) tick();
    for (int i = 0; i < 50; i++) tick();
    if (done_count_ != 1) fail(sf.name, "done seen %d times", done_count_);
    if (sf.pass_period >= 128) longest_tail = std::max(longest_tail, done_cycle_ - last_group_end);
    if (late_entries_) fail(sf.name, "%d entries written after done", late_entries_);

    // Entries
    for (auto& [index, words] : expected_entries) {
      auto it = entries_.find(index);
      if (it == entries_.end()) {
        fail(sf.name, "no entry for carrier %d code %d", index / 8, index % 8);
        continue;
      }
      if (it->second.count != 1) fail(sf.name, "carrier %d code %d written %d times", index / 8, index % 8, it->second.count);
      for (int i = 0; i < 4; i++) {
        if (it->second.words[i] != words[i]) {
          fail(sf.name, "carrier %d code %d word %d: got 0x%08x, expected 0x%08x", index / 8, index % 8, i,
               it->second.words[i], words[i]);
        }
      }
    }
    for (auto& [index, written] : entries_) {
      if (!expected_entries.count(index)) fail(sf.name, "unexpected entry for carrier %d code %d", index / 8, index % 8);
    }

    // Level taps
    for (auto& [index, level] : expected_levels) {
      auto it = levels_.find(index);
      if (it == levels_.end()) {
        fail(sf.name, "no level tap for carrier %d code %d", index / 8, index % 8);
        continue;
      }
      const ref::Level& got = it->second;
      if (got.mean != level.mean || got.level != level.level || got.floor != level.floor ||
          got.effective != level.effective || got.restart != level.restart) {
        fail(sf.name,
             "carrier %d code %d level tap: got M0 %" PRIu64 " L %" PRIu64 " F %" PRIu64 " E %" PRIu64
             " restart %d, expected %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %d",
             index / 8, index % 8, got.mean, got.level, got.floor, got.effective, got.restart, level.mean,
             level.level, level.floor, level.effective, level.restart);
      }
    }
    if (levels_.size() != expected_levels.size()) {
      fail(sf.name, "%zu level taps, expected %zu", levels_.size(), expected_levels.size());
    }

    // Status counts and the first accepted timing, so that each hand-made case shows what it hit
    int counts[4] = {0, 0, 0, 0};
    int first_timing = -1;
    for (auto& [index, words] : expected_entries) {
      if (!((sf.codes[index / 8] >> (index % 8)) & 1)) continue;
      counts[words[0] >> 30]++;
      if (first_timing < 0 && (words[0] >> 30) == 1) first_timing = words[0] & 0x7FF;
    }
    std::printf("resolver: %-26s %2zu entries, %2zu levels, none/acc/coll/guard %2d/%2d/%2d/%2d, T8 %5d, "
                "%6" PRIu64 " cycles after the last group\n",
                sf.name.c_str(), entries_.size(), levels_.size(), counts[0], counts[1], counts[2], counts[3],
                first_timing, done_cycle_ - last_group_end);
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vuad_resolver> dut_;
  uint64_t cycle_ = 0;
  uint64_t done_cycle_ = 0;
  uint32_t seq_ = 0;
  int done_count_ = 0;
  int late_entries_ = 0;
  std::array<std::array<uint64_t, 8>, 3> floor_{};
  std::array<std::array<bool, 8>, 3> restart_{};
  bool first_ = true;
  std::map<int, Written> entries_;
  std::array<std::array<uint64_t, 8>, 3> model_floor_{};
  bool model_first_ = true;

  // The bit-exact model's step functions on the same profiles must give the same words and levels
  void model_check(const Subframe& sf, int c, int P, const std::array<ref::Entry, 8>& entries,
                   const std::map<int, ref::Level>& levels) {
    uad::dsp::ResolverSettings settings;
    settings.threshold = sf.settings.threshold;
    settings.energy_window = sf.settings.energy_window;
    settings.multipath_window = sf.settings.multipath_window;
    settings.collision_ratio = sf.settings.collision_ratio;
    settings.timing_fraction = sf.settings.timing_fraction;
    settings.leakage_ratio = sf.settings.leakage_ratio;
    settings.floor_shift = sf.settings.floor_shift;
    settings.censor = sf.settings.censor;
    settings.timing_offset = sf.settings.timing_offset;
    std::array<uad::dsp::CodeResult, 8> results{};
    bool enabled[8];
    for (int k = 0; k < 8; k++) {
      enabled[k] = (sf.codes[c] >> k) & 1;
      if (!enabled[k]) continue;
      const bool restart = model_first_ || ((sf.restart[c] >> k) & 1);
      results[k] = uad::dsp::resolve_profile(sf.profile[c][k].data(), P, settings, model_floor_[c][k], restart);
      model_floor_[c][k] = results[k].floor;
      const ref::Level& level = levels.at(c * 8 + k);
      if (results[k].level.mean != level.mean || results[k].level.level != level.level ||
          results[k].floor != level.floor || results[k].effective != level.effective) {
        fail(sf.name, "reference and model differ on the level of carrier %d code %d", c, k);
      }
    }
    uint32_t bounds[8];
    for (int k = 0; k < 8; k++) bounds[k] = sf.settings.leakage_bound[c][k];
    uad::dsp::leakage_guard(results.data(), enabled, 8, settings.leakage_ratio, bounds, settings.threshold);
    for (int k = 0; k < 8; k++) {
      if (!enabled[k]) continue;
      uad::ReportEntry entry;
      entry.status = results[k].status;
      entry.timing = results[k].status == uad::dsp::kAccepted ? results[k].timing : 0;
      entry.energy = results[k].energy;
      entry.peak = results[k].peak;
      entry.floor = results[k].effective;
      if (entry.words() != entries[k].words()) {
        fail(sf.name, "reference and model differ on carrier %d code %d: status %d/%d T8 %d/%d", c, k,
             entries[k].status, entry.status, entries[k].timing, entry.timing);
      }
      model_compared++;
    }
  }

 public:
  int model_compared = 0;

 private:
  std::map<int, ref::Level> levels_;

  template <typename... Args>
  void fail(const std::string& name, const char* format, Args... args) {
    if (failures < 40) {
      std::printf("FAIL resolver %s: ", name.c_str());
      std::printf(format, args...);
      std::printf("\n");
    }
    failures++;
  }

  // The report table takes an entry only on every other edge, as at its divided clock's phase
  void tick() {
    if (dut_->rep_we && dut_->rep_ready) {
      const int index = dut_->rep_carrier * 8 + dut_->rep_code;
      Written& w = entries_[index];
      for (int i = 0; i < 4; i++) w.words[i] = dut_->rep_word[i];
      w.count++;
      if (done_count_) late_entries_++;
    }
    dut_->clk_core = 1;
    dut_->eval();
    cycle_++;
    if (dut_->lvl_valid) {
      levels_[dut_->lvl_carrier * 8 + dut_->lvl_code] =
          ref::Level{dut_->lvl_mean, dut_->lvl_level, dut_->lvl_floor, dut_->lvl_effective, dut_->lvl_restart != 0};
    }
    if (dut_->done) {
      done_count_++;
      done_cycle_ = cycle_;
    }
    dut_->clk_core = 0;
    dut_->rep_ready = cycle_ & 1;
    dut_->eval();
  }
};

// Profile helpers
std::vector<uint64_t> noise(std::mt19937_64& rng, int P, uint64_t scale) {
  std::exponential_distribution<double> power(1.0);
  std::vector<uint64_t> m(P);
  for (auto& v : m) v = std::min<uint64_t>(kMetricMask, static_cast<uint64_t>(power(rng) * scale));
  return m;
}

ref::Settings defaults() {
  ref::Settings s;
  s.threshold = 24 * 256;
  s.energy_window = 8;
  s.multipath_window = 32;
  s.collision_ratio = 128;
  s.timing_fraction = 128;
  s.leakage_ratio = 16;
  s.floor_shift = 3;
  s.censor = 1024;
  return s;
}

Subframe random_subframe(std::mt19937_64& rng, const std::string& name, int npos) {
  Subframe sf;
  sf.name = name;
  sf.npos_register = npos;
  sf.settings = defaults();
  const uint32_t thresholds[4] = {12 * 256, 20 * 256, 28 * 256, 40 * 256};
  sf.settings.threshold = thresholds[rng() % 4];
  const int P = ref::clamp_positions(npos, kMaxPositions);
  for (int c = 0; c < 3; c++) {
    for (int k = 0; k < 8; k++) {
      sf.profile[c][k] = noise(rng, P, 1000000);
      // Some codes carry an access with a few paths
      if (rng() % 3 == 0) {
        const int at = static_cast<int>(rng() % P);
        const uint64_t strength = (rng() % 200 + 10) * 1000000;
        for (int path = 0; path < 3; path++) {
          const int p = at + path * static_cast<int>(rng() % 6);
          if (p < P) sf.profile[c][k][p] += strength >> path;
        }
      }
      // And a few a second access far away
      if (rng() % 8 == 0) {
        const int at = static_cast<int>(rng() % P);
        sf.profile[c][k][at] += (rng() % 200 + 10) * 1000000;
      }
    }
  }
  // Leakage bounds from none to about 0.19, so that some weaker accesses are guarded
  for (auto& carrier : sf.settings.leakage_bound) {
    for (auto& bound : carrier) bound = (rng() % 4 == 0) ? 0 : static_cast<uint32_t>(rng() % 48);
  }
  return sf;
}

// A flat profile with one access whose leading edge sits between positions q - 1 and q
Subframe edge_case(const std::string& name, uint64_t before, uint64_t at_edge, int q) {
  Subframe sf;
  sf.name = name;
  sf.carriers = 0x1;
  sf.codes = {0x01, 0, 0};
  sf.restart = {0x01, 0, 0};
  sf.settings = defaults();
  sf.settings.timing_fraction = 128;
  std::vector<uint64_t> m(kMaxPositions, 1000);
  for (int i = 0; i < 8; i++) m[q + i] = 1000000;
  m[q - 1] = before;
  m[q] = at_edge;
  sf.profile[0][0] = m;
  return sf;
}

}  // namespace

int main(int argc, char** argv) {
  Bench bench(argc, argv);
  std::mt19937_64 rng(20261221);
  std::vector<Subframe> cases;

  // Random profiles over several subframes, so that the floor runs on. Code 7 of carrier 0 is off
  // in the first subframe after reset, so it later starts from a zero floor without a restart.
  for (int i = 0; i < 4; i++) cases.push_back(random_subframe(rng, "random " + std::to_string(i), kMaxPositions));
  cases[0].codes[0] = 0x7F;

  // Full rate: passes 128 cycles apart, every group resolved before the next one ends
  {
    Subframe sf = random_subframe(rng, "full rate", kMaxPositions);
    sf.pass_period = 128;
    cases.push_back(sf);
  }
  {
    // The slowest tail: every code detected, so each one runs its timing and guard multiplies
    Subframe sf = random_subframe(rng, "full rate, all detected", kMaxPositions);
    sf.pass_period = 128;
    for (auto& carrier : sf.profile) {
      for (auto& code : carrier) {
        for (int i = 0; i < 6; i++) code[40 + i] += 500000000;
      }
    }
    cases.push_back(sf);
  }

  // Interpolation. mpk = 1e6, E = 1000 and TIMING_FRACTION = 128 put the edge level at 500,500, and
  // (m(q-1), m(q)) sets n through 64 (500,500 - m(q-1)) >= k (m(q) - m(q-1)) for odd k.
  {
    const uint64_t pairs[5][2] = {{490000, 1000000}, {400000, 1000000}, {0, 1000000}, {0, 700000}, {0, 510000}};
    for (int i = 0; i < 5; i++) {
      cases.push_back(edge_case("interpolation " + std::to_string(i), pairs[i][0], pairs[i][1], 40));
    }
    // Exactly on a step, 64 e = 25 d, so n = 13 and T64 + 35 = 1296 is a multiple of 8
    Subframe step = edge_case("interpolation on a step", 250500, 890500, 40);
    step.settings.timing_offset = 31;
    cases.push_back(step);
    // The position before q is exactly at the level, so T64 = 32 q
    cases.push_back(edge_case("edge before window", 500500, 1000000, 40));
  }
  {
    Subframe sf = edge_case("edge at position 0", 1000, 1000000, 1);
    std::fill(sf.profile[0][0].begin(), sf.profile[0][0].end(), 1000);
    for (int i = 0; i < 8; i++) sf.profile[0][0][i] = 1000000;
    cases.push_back(sf);
  }
  cases.push_back(edge_case("access at the end", 1000, 700000, kMaxPositions - 8));
  {
    // TIMING_FRACTION above 1.0 acts as 1.0, so the edge is the first position at the peak
    Subframe sf = edge_case("timing fraction above 1.0", 1000, 300000, 40);
    sf.profile[0][0][41] = 600000;
    sf.settings.timing_fraction = 400;
    cases.push_back(sf);
  }

  // The search starts two positions before the window. Here the window starts at 42 and the edge
  // is at 40, the first position searched, so 39 is interpolated.
  {
    Subframe sf = edge_case("edge at the first search position", 1000, 1000000, 42);
    sf.profile[0][0][40] = 600000;
    sf.profile[0][0][41] = 600000;
    cases.push_back(sf);
  }
  {
    // A flat front: 39 is already above the level, so T64 = 32 x 40 with no interpolation
    Subframe sf = edge_case("flat front", 1000, 1000000, 42);
    for (int p = 36; p < 42; p++) sf.profile[0][0][p] = 600000;
    cases.push_back(sf);
  }

  // TIMING_OFFSET positive and negative, and held at zero
  for (int offset : {700, -700}) {
    Subframe sf = edge_case("timing offset " + std::to_string(offset), 0, 700000, 40);
    sf.settings.timing_offset = static_cast<uint32_t>(offset) & 0xFFF;
    cases.push_back(sf);
  }
  {
    Subframe sf = edge_case("timing offset held at zero", 1000, 1000000, 1);
    std::fill(sf.profile[0][0].begin(), sf.profile[0][0].end(), 1000);
    for (int i = 1; i < 9; i++) sf.profile[0][0][i] = 1000000;
    sf.settings.timing_offset = 0x800;
    cases.push_back(sf);
  }

  // Peak below the floor. A high level in one subframe leaves F far above the next profile, which
  // is accepted at THRESHOLD = 0, so the edge level lies above every metric and T64 = 32 p*.
  {
    Subframe high = edge_case("floor raised", 1000000, 1000000, 40);
    std::fill(high.profile[0][0].begin(), high.profile[0][0].end(), 1000000);
    cases.push_back(high);
    Subframe low = edge_case("peak below the floor", 1000, 5000, 60);
    low.restart = {0, 0, 0};
    for (int i = 0; i < 8; i++) low.profile[0][0][60 + i] = 5000;
    low.settings.threshold = 0;
    low.settings.floor_shift = 7;
    low.settings.collision_ratio = 511;
    cases.push_back(low);
  }

  // Collision exactly at and just inside the multipath window, single-position windows
  for (int gap : {32, 31}) {
    Subframe sf = edge_case("collision gap " + std::to_string(gap), 1000, 1000000, 60);
    sf.settings.energy_window = 1;
    sf.profile[0][0][60 + gap] = 600000;
    cases.push_back(sf);
  }
  {
    // Second window exactly at the collision ratio, 256 s = COLLISION_RATIO s_max
    Subframe sf = edge_case("collision at the ratio", 1000, 1000000, 60);
    for (int i = 0; i < 8; i++) sf.profile[0][0][150 + i] = 500000;
    cases.push_back(sf);
  }
  {
    // Zero multipath window: the access collides with itself
    Subframe sf = edge_case("multipath window 0", 1000, 1000000, 60);
    sf.settings.multipath_window = 0;
    cases.push_back(sf);
  }

  // Ties: two equal windows, the earlier one wins
  {
    Subframe sf = edge_case("tie", 1000, 1000000, 20);
    for (int i = 0; i < 8; i++) sf.profile[0][0][100 + i] = 1000000;
    sf.settings.collision_ratio = 300;
    sf.settings.multipath_window = 200;
    cases.push_back(sf);
  }

  // Leakage guard: one strong code, one below the ratio, one exactly at it
  {
    Subframe sf;
    sf.name = "leakage guard";
    sf.carriers = 0x2;
    sf.codes = {0, 0x07, 0};
    sf.restart = {0, 0x07, 0};
    sf.settings = defaults();
    sf.settings.leakage_ratio = 64;
    for (int k = 0; k < 3; k++) sf.profile[1][k] = std::vector<uint64_t>(kMaxPositions, 1000);
    const uint64_t strength[3] = {8000000, 1000000, 2000000};
    for (int k = 0; k < 3; k++) {
      for (int i = 0; i < 8; i++) sf.profile[1][k][70 + i] = strength[k];
    }
    sf.expect_status = {{1, 0, 1}, {1, 1, 3}, {1, 2, 1}};
    cases.push_back(sf);
  }

  // Collided ghosts beside one access. Code 1 has two windows at 1/8 of code 0 and is guarded,
  // code 2 has two at 3/8 and stays collided.
  {
    Subframe sf;
    sf.name = "leakage guard collided";
    sf.carriers = 0x2;
    sf.codes = {0, 0x07, 0};
    sf.restart = {0, 0x07, 0};
    sf.settings = defaults();
    sf.settings.leakage_ratio = 64;
    for (int k = 0; k < 3; k++) sf.profile[1][k] = std::vector<uint64_t>(kMaxPositions, 1000);
    for (int i = 0; i < 8; i++) {
      sf.profile[1][0][70 + i] = 8000000;
      sf.profile[1][1][70 + i] = 1000000;
      sf.profile[1][1][170 + i] = 1000000;
      sf.profile[1][2][90 + i] = 3000000;
      sf.profile[1][2][190 + i] = 3000000;
    }
    sf.expect_status = {{1, 0, 1}, {1, 1, 3}, {1, 2, 2}};
    cases.push_back(sf);
  }

  // A collided code sets Pmax. Code 1 at 1/8 of it is guarded, code 2 exactly at 1/4 is kept.
  {
    Subframe sf;
    sf.name = "collided code sets Pmax";
    sf.carriers = 0x2;
    sf.codes = {0, 0x07, 0};
    sf.restart = {0, 0x07, 0};
    sf.settings = defaults();
    sf.settings.leakage_ratio = 64;
    for (int k = 0; k < 3; k++) sf.profile[1][k] = std::vector<uint64_t>(kMaxPositions, 1000);
    for (int i = 0; i < 8; i++) {
      sf.profile[1][0][70 + i] = 8000000;
      sf.profile[1][0][170 + i] = 8000000;
      sf.profile[1][1][70 + i] = 1000000;
      sf.profile[1][2][70 + i] = 2000000;
    }
    sf.expect_status = {{1, 0, 2}, {1, 1, 3}, {1, 2, 1}};
    cases.push_back(sf);
  }

  // Leakage bound with E = 1000 and THRESHOLD = 24 x 256, so a code's excess over its threshold is
  // s_max - 24,000. On carrier 1, code 1 sits exactly at 256 s = THRESHOLD x E + 16 x 63,976,000 and
  // is guarded, and code 0 is judged against code 1's excess alone, so a bound of 511 keeps it.
  // Carrier 2 repeats this with code 1 one above, which is kept. On carrier 0 the excesses of codes
  // 0 and 1 (32,000,000 each) add up, so code 2 at exactly 16 x 64,000,000 above its threshold is
  // guarded where the larger excess alone would keep it.
  {
    Subframe sf;
    sf.name = "leakage bound";
    sf.carriers = 0x7;
    sf.codes = {0x07, 0x03, 0x03};
    sf.restart = {0x07, 0x03, 0x03};
    sf.settings = defaults();
    sf.settings.leakage_ratio = 0;
    sf.settings.leakage_bound[0] = {16, 16, 16, 0, 0, 0, 0, 0};
    sf.settings.leakage_bound[1] = {511, 16, 0, 0, 0, 0, 0, 0};
    sf.settings.leakage_bound[2] = {511, 16, 0, 0, 0, 0, 0, 0};
    for (int c = 0; c < 3; c++) {
      for (int k = 0; k < 3; k++) sf.profile[c][k] = std::vector<uint64_t>(kMaxPositions, 1000);
    }
    for (int i = 0; i < 8; i++) {
      sf.profile[0][0][70 + i] = 4003000;
      sf.profile[0][1][90 + i] = 4003000;
      sf.profile[0][2][110 + i] = 503000;
      for (int c = 1; c < 3; c++) {
        sf.profile[c][0][70 + i] = 8000000;
        sf.profile[c][1][110 + i] = 502812;
      }
    }
    sf.profile[1][1][117] = 502816;
    sf.profile[2][1][117] = 502817;
    sf.expect_status = {{0, 0, 1}, {0, 1, 1}, {0, 2, 3}, {1, 0, 1}, {1, 1, 3}, {2, 0, 1}, {2, 1, 1}};
    cases.push_back(sf);
  }

  // Collision against the raised limit of 4,022,500 per window. On carrier 1, code 1's second
  // window sits exactly at the limit, clearing the threshold and the collision ratio but not the
  // limit, so code 1 is accepted. On carrier 2 the second window of 4,080,000 clears it and collides.
  {
    Subframe sf;
    sf.name = "collision above the leakage";
    sf.carriers = 0x6;
    sf.codes = {0, 0x03, 0x03};
    sf.restart = {0, 0x03, 0x03};
    sf.settings = defaults();
    sf.settings.leakage_ratio = 0;
    sf.settings.leakage_bound[1] = {16, 16, 0, 0, 0, 0, 0, 0};
    sf.settings.leakage_bound[2] = {16, 16, 0, 0, 0, 0, 0, 0};
    const uint64_t second[3] = {0, 502812, 510000};
    for (int c = 1; c < 3; c++) {
      for (int k = 0; k < 2; k++) sf.profile[c][k] = std::vector<uint64_t>(kMaxPositions, 1000);
      for (int i = 0; i < 8; i++) {
        sf.profile[c][0][70 + i] = 8000000;
        sf.profile[c][1][70 + i] = 1000000;
        sf.profile[c][1][170 + i] = second[c];
      }
    }
    sf.profile[1][1][177] = 502816;
    sf.expect_status = {{1, 0, 1}, {1, 1, 1}, {2, 0, 1}, {2, 1, 2}};
    cases.push_back(sf);
  }

  // Censoring, including a CENSOR value below 256
  for (uint32_t censor : {1024u, 100u, 65535u}) {
    Subframe sf = random_subframe(rng, "censor " + std::to_string(censor), kMaxPositions);
    sf.carriers = 0x1;
    sf.settings.censor = censor;
    for (int k = 0; k < 8; k++) sf.profile[0][k][k * 10] = 1ull << 34;
    cases.push_back(sf);
  }

  {
    // Four positions exactly at the censor limit over a background of 240, so they are kept. The
    // mean M0 is the m with M0 = floor(((P - 4) x 240 + 16 m) / P), and the four are set to 4m, so
    // that 256 x 4m = 1024 x M0. With P = 256 that is m = 252 (four of 1008), with P = 282 m = 250.
    int mean = 240;
    while (mean < 1000 && ((kMaxPositions - 4) * 240 + 16 * mean) / kMaxPositions != mean) mean++;
    if (((kMaxPositions - 4) * 240 + 16 * mean) / kMaxPositions != mean) {
      std::printf("FAIL resolver censor boundary: no mean found for %d positions\n", kMaxPositions);
      return 1;
    }
    Subframe sf;
    sf.name = "censor boundary";
    sf.carriers = 0x1;
    sf.codes = {0x01, 0, 0};
    sf.restart = {0x01, 0, 0};
    sf.settings = defaults();
    sf.profile[0][0] = std::vector<uint64_t>(kMaxPositions, 240);
    for (int i = 0; i < 4; i++) sf.profile[0][0][50 * i + 7] = 4 * mean;
    cases.push_back(sf);
  }

  // Floor restart and update across subframes
  for (int i = 0; i < 6; i++) {
    Subframe sf = random_subframe(rng, "floor " + std::to_string(i), kMaxPositions);
    sf.settings.floor_shift = i;
    sf.restart = {static_cast<uint8_t>(i == 2 ? 0xFF : 0), static_cast<uint8_t>(1 << i), 0};
    // A noise step on carrier 2
    if (i == 3) {
      for (auto& code : sf.profile[2]) {
        for (auto& v : code) v *= 4;
      }
    }
    cases.push_back(sf);
  }
  {
    // A restart flagged for a disabled code is dropped, and its floor carries on when it returns
    Subframe off = random_subframe(rng, "restart while disabled", kMaxPositions);
    off.codes = {0xFE, 0xFF, 0xFF};
    off.restart = {0x01, 0, 0};
    cases.push_back(off);
    Subframe back = random_subframe(rng, "restart on return", kMaxPositions);
    cases.push_back(back);
  }

  // Enables
  {
    Subframe sf = random_subframe(rng, "all codes disabled", kMaxPositions);
    sf.codes = {0, 0, 0};
    cases.push_back(sf);
  }
  {
    Subframe sf = random_subframe(rng, "one carrier only", kMaxPositions);
    sf.carriers = 0x4;
    cases.push_back(sf);
  }
  {
    Subframe sf = random_subframe(rng, "no carrier", kMaxPositions);
    sf.carriers = 0;
    cases.push_back(sf);
  }
  {
    Subframe sf = random_subframe(rng, "sparse codes", kMaxPositions);
    sf.codes = {0x81, 0x10, 0x00};
    cases.push_back(sf);
  }

  // Energy window settings
  for (int ew : {0, 1, 16, 31}) {
    Subframe sf = random_subframe(rng, "energy window " + std::to_string(ew), kMaxPositions);
    sf.settings.energy_window = ew;
    cases.push_back(sf);
  }

  // Small NPOS with back-to-back groups, so that groups queue up
  for (int npos : {0, 2, 3, 9, 17}) {
    Subframe sf = random_subframe(rng, "npos " + std::to_string(npos), npos);
    cases.push_back(sf);
  }
  {
    Subframe sf = random_subframe(rng, "npos above maximum", 1023);
    cases.push_back(sf);
  }

  // Largest metrics everywhere
  {
    Subframe sf;
    sf.name = "full-scale metrics";
    sf.settings = defaults();
    sf.settings.threshold = 256;
    for (int c = 0; c < 3; c++) {
      for (int k = 0; k < 8; k++) sf.profile[c][k] = std::vector<uint64_t>(kMaxPositions, kMetricMask);
    }
    sf.profile[0][1] = noise(rng, kMaxPositions, 1ull << 33);
    for (int i = 0; i < 16; i++) sf.profile[0][1][100 + i] = kMetricMask;
    sf.settings.energy_window = 16;
    sf.settings.timing_fraction = 511;
    cases.push_back(sf);
  }
  {
    Subframe sf = random_subframe(rng, "large settings", kMaxPositions);
    sf.settings.threshold = 0;
    sf.settings.collision_ratio = 511;
    sf.settings.timing_fraction = 256;
    sf.settings.leakage_ratio = 511;
    sf.settings.multipath_window = 511;
    sf.settings.floor_shift = 7;
    cases.push_back(sf);
  }

  for (auto& sf : cases) bench.run(sf);

  std::printf("resolver: W %d, %d codes per group\n", TB_W, kCols);
  std::printf("resolver: %zu subframes, at full rate %" PRIu64 " cycles from the last group to done\n", cases.size(),
              bench.longest_tail);
  std::printf("resolver: %d entries also compared with the bit-exact model's step functions\n", bench.model_compared);
  if (bench.model_compared == 0) {
    std::printf("FAIL resolver: nothing compared with the model\n");
    bench.failures++;
  }
  if (bench.longest_tail == 0) {
    std::printf("FAIL resolver: no full-rate subframe was timed\n");
    bench.failures++;
  }
  // One group correlation is a pass of 128 cycles at every position
  const uint64_t group_cycles = uint64_t(kMaxPositions) * 128;
  if (bench.longest_tail > group_cycles) {
    std::printf("FAIL resolver: last group took %" PRIu64 " cycles, more than one group correlation (%" PRIu64
                ")\n", bench.longest_tail, group_cycles);
    bench.failures++;
  }
  if (bench.failures) {
    std::printf("resolver: FAILED with %d errors\n", bench.failures);
    return 1;
  }
  std::printf("resolver: PASSED\n");
  return 0;
}
