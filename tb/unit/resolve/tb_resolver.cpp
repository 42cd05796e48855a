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

// Resolver state index of S_WAIT, in the order of the state enumeration
#ifndef TB_STATE_WAIT
#define TB_STATE_WAIT 3
#endif

namespace {

constexpr int kMaxPositions = 2 * TB_W;

// The bound write port carries one store word of eight lag bins, two PAIR_BOUND words
constexpr int kStoreWords = ref::kBoundWords / 2;
static_assert(sizeof(Vuad_resolver::bound_wdata) == 8, "bound_wdata is not one pair-bound store word");
constexpr int kCols = TB_COLS;
constexpr uint64_t kMetricMask = (uint64_t(1) << 36) - 1;

// Core cycles per chip that go with each window (56.32 and 51.2 MHz)
static_assert(TB_W == 141 || TB_W == 128, "no core clock known for this window");
constexpr int kChipCycles = TB_W == 141 ? 44 : 40;

// Report deadline margin left to the resolver after the last metric. The window of WINDOW_START
// 2118 ends at chip 1059 + W + 128, processing starts 64 chips later, the correlation may use its
// whole 80 % budget (5,120 chips) and the reports are due at chip 1216 + 6400.
constexpr int kWindowEndChip = 1059 + TB_W + 128;
constexpr uint64_t kTailLimitChips = 1216 + 6400 - (kWindowEndChip + 64) - 5120;
constexpr uint64_t kTailLimit = kTailLimitChips * kChipCycles;

// Windows counted in a code's excess, with their starts and excesses when those are given
struct ExpectWindows {
  int carrier;
  int code;
  size_t count;
  std::vector<int> starts;
  std::vector<uint64_t> excess;
};

struct ExpectLevel {
  int carrier;
  int code;
  uint64_t level;
  uint64_t floor;
};

struct Subframe {
  std::string name;
  uint8_t carriers = 0x7;
  std::array<uint8_t, 3> codes{0xFF, 0xFF, 0xFF};
  std::array<uint8_t, 3> restart{0, 0, 0};
  ref::Settings settings;
  int npos_register = kMaxPositions;
  int pass_period = 0;  // cycles from one pass to the next, 0 for back-to-back metrics
  std::array<std::array<std::vector<uint64_t>, 8>, 3> profile;
  // Hand-worked statuses {carrier, code, status}, windows and levels that the reference must give
  std::vector<std::array<int, 3>> expect_status;
  std::vector<ExpectWindows> expect_windows;
  std::vector<ExpectLevel> expect_levels;
  bool quiet = false;  // no summary line, for long series of similar subframes
  // FLOOR_FALL driven from the cycle after the start, to show that the start's value is used
  int floor_fall_after_start = -1;
  // Core reset after this many metrics, with the same subframe started again in the first cycle
  // after the reset ends
  int reset_after_metrics = -1;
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
    dut_->excess_windows = 0;
    dut_->guard_share = 0;
    dut_->floor_mode = 0;
    dut_->floor_fall = 0;
    dut_->bound_we = 0;
    dut_->bound_addr = 0;
    dut_->bound_wdata = 0;
    dut_->restart = 0;
    dut_->rep_ready = 0;
    dut_->eval();
    for (int i = 0; i < 4; i++) tick();
    dut_->rst_core_n = 1;
    tick();
  }

  int failures = 0;
  uint64_t longest_tail = 0;
  int model_compared = 0;
  int rows_written = 0;
  int wait_seen = 0;
  int resets = 0;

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
      hand_check(sf, c, entries, expected_levels);
      ref::guard(entries, sf.codes[c], sf.settings, c);
      for (const auto& [carrier, code, status] : sf.expect_status) {
        if (carrier == c && entries[code].status != status) {
          reference_fail(sf.name, "reference gives carrier %d code %d status %d, expected %d", c, code,
                         entries[code].status, status);
        }
      }
      model_check(sf, c, P, entries, expected_levels);
      for (int k = 0; k < 8; k++) {
        expected_entries[c * 8 + k] = ((sf.codes[c] >> k) & 1) ? entries[k].words() : std::array<uint32_t, 4>{};
      }
    }

    model_first_ = false;

    // Pair bounds, every row after reset and then only the rows that change. A subframe started
    // again after a core reset writes none, so that its start is in the first cycle out of reset
    // and the store keeps what was written before the reset.
    if (!restart_after_reset_) write_bounds(sf.settings.bounds);
    restart_after_reset_ = false;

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
    dut_->excess_windows = s.excess_windows & 0x7;
    dut_->guard_share = s.guard_share & 0x1FF;
    dut_->floor_mode = s.floor_mode & 1;
    dut_->floor_fall = s.floor_fall & 0x1FF;
    dut_->seq = ++seq_;
    case_failures_ = 0;
    entries_.clear();
    levels_.clear();
    done_count_ = 0;
    late_entries_ = 0;
    dut_->start = 1;
    tick();
    dut_->start = 0;
    if (sf.floor_fall_after_start >= 0) dut_->floor_fall = sf.floor_fall_after_start & 0x1FF;
    tick();
    tick();

    // Metric stream in pass order
    uint64_t last_group_end = cycle_;
    int metrics_sent = 0;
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
              if (dut_->rootp->uad_resolver__DOT__state != TB_STATE_WAIT) {
                fail(sf.name, "resolver still busy with the previous group when carrier %d group %d ended", c, g);
              } else {
                wait_seen++;
              }
            }
            tick();
            if (++metrics_sent == sf.reset_after_metrics) {
              core_reset(sf.name);
              Subframe again = sf;
              again.name = sf.name + " again";
              again.reset_after_metrics = -1;
              run(again);
              return;
            }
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
    if (done_count_ && done_cycle_ < last_group_end) fail(sf.name, "done before the last metric");
    if (sf.pass_period >= 128 && done_cycle_ >= last_group_end) {
      longest_tail = std::max(longest_tail, done_cycle_ - last_group_end);
    }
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
    if (!sf.quiet) {
      std::printf("resolver: %-34s %2zu entries, %2zu levels, none/acc/coll/guard %2d/%2d/%2d/%2d, T8 %5d, "
                  "%6" PRIu64 " cycles after the last group\n",
                  sf.name.c_str(), entries_.size(), levels_.size(), counts[0], counts[1], counts[2], counts[3],
                  first_timing, done_cycle_ >= last_group_end ? done_cycle_ - last_group_end : 0);
    }
  }

  // A few lines for each failing subframe, so that every failing case is named in the log
  template <typename... Args>
  void fail(const std::string& name, const char* format, Args... args) {
    if (case_failures_++ < 3) {
      std::printf("FAIL resolver %s: ", name.c_str());
      std::printf(format, args...);
      std::printf("\n");
    }
    failures++;
  }

  // A hand-worked value, the reference and the model that disagree make the expected results
  // themselves wrong, so these are all printed whatever the RTL does
  int reference_failures = 0;
  template <typename... Args>
  void reference_fail(const std::string& name, const char* format, Args... args) {
    std::printf("FAIL resolver %s: ", name.c_str());
    std::printf(format, args...);
    std::printf("\n");
    reference_failures++;
    failures++;
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vuad_resolver> dut_;
  uint64_t cycle_ = 0;
  uint64_t done_cycle_ = 0;
  uint32_t seq_ = 0;
  int done_count_ = 0;
  int late_entries_ = 0;
  int case_failures_ = 0;
  std::array<std::array<ref::FloorState, 8>, 3> floor_{};
  std::array<std::array<bool, 8>, 3> restart_{};
  bool first_ = true;
  std::map<int, Written> entries_;
  std::map<int, ref::Level> levels_;
  std::array<std::array<uint64_t, 8>, 3> model_floor_{};
  std::array<std::array<uint64_t, 8>, 3> model_previous_{};
  bool model_first_ = true;
  ref::PairBounds store_{};
  bool store_written_ = false;
  bool restart_after_reset_ = false;

  // Core reset for a few edges while a subframe is running. No entry, level tap or done may come
  // out during the reset, and the resolver must have been busy with a group when it came. The
  // reference then starts as after power-up, with every floor restarting in the next subframe.
  void core_reset(const std::string& name) {
    const int state = dut_->rootp->uad_resolver__DOT__state;
    if (state == 0 || state == TB_STATE_WAIT) fail(name, "reset found the resolver idle or waiting (state %d)", state);
    std::printf("resolver: %-34s core reset in state %d after cycle %" PRIu64 "\n", name.c_str(), state, cycle_);
    dut_->met_valid = 0;
    dut_->met_last = 0;
    dut_->start = 0;
    dut_->rst_core_n = 0;
    dut_->eval();
    const size_t entries = entries_.size();
    const size_t levels = levels_.size();
    const int dones = done_count_;
    for (int i = 0; i <= 3; i++) {
      if (dut_->rep_we || dut_->done || dut_->lvl_valid) {
        fail(name, "rep_we %d, done %d, lvl_valid %d in reset", dut_->rep_we, dut_->done, dut_->lvl_valid);
      }
      if (i < 3) tick();
    }
    if (entries_.size() != entries || levels_.size() != levels || done_count_ != dones) {
      fail(name, "entry, level tap or done taken in reset");
    }
    dut_->rst_core_n = 1;
    dut_->eval();
    floor_ = {};
    first_ = true;
    model_floor_ = {};
    model_previous_ = {};
    model_first_ = true;
    restart_after_reset_ = true;
    resets++;
  }

  // Words go in one per cycle, word 512 c + 64 j + 8 k + v with bins 8v to 8v + 7, and an idle
  // cycle after every fifth so that the write enable toggles. The store has no reset, so every
  // row is written after reset.
  void write_bounds(const ref::PairBounds& bounds) {
    int count = 0;
    int words = 0;
    for (int c = 0; c < 3; c++) {
      for (int j = 0; j < 8; j++) {
        for (int k = 0; k < 8; k++) {
          if (store_written_ && bounds[c][j][k] == store_[c][j][k]) continue;
          count++;
          for (int v = 0; v < kStoreWords; v++) {
            dut_->bound_we = 1;
            dut_->bound_addr = 512 * c + 64 * j + 8 * k + v;
            dut_->bound_wdata = uint64_t(ref::bound_word(bounds, c, j, k, 2 * v))
                              | uint64_t(ref::bound_word(bounds, c, j, k, 2 * v + 1)) << 32;
            tick();
            dut_->bound_we = 0;
            if (++words % 5 == 0) tick();
          }
        }
      }
    }
    // Data left on the port while the enable is low must not be written. It is left on bins 0 to 7
    // of code 0 onto code 1 of carrier 0, whose bin 3 the case of every pair-bound row reads for
    // that pair, because the diagonal row of code 0 is never read.
    dut_->bound_addr = 8;
    dut_->bound_wdata = ~uint64_t(0);
    tick();
    store_ = bounds;
    store_written_ = true;
    rows_written += count;
  }

  // Hand-worked windows and levels against the reference, before the guard
  void hand_check(const Subframe& sf, int c, const std::array<ref::Entry, 8>& entries,
                  const std::map<int, ref::Level>& levels) {
    for (const ExpectWindows& expect : sf.expect_windows) {
      if (expect.carrier != c) continue;
      const ref::Entry& entry = entries[expect.code];
      bool same = entry.windows.size() == expect.count;
      for (size_t n = 0; same && n < expect.starts.size(); n++) same = entry.windows[n].start == expect.starts[n];
      for (size_t n = 0; same && n < expect.excess.size(); n++) same = entry.windows[n].excess == expect.excess[n];
      if (!same) {
        reference_fail(sf.name, "reference counts %zu windows on carrier %d code %d (first at %d), expected %zu",
             entry.windows.size(), c, expect.code, entry.windows.empty() ? -1 : entry.windows[0].start,
             expect.count);
      }
    }
    for (const ExpectLevel& expect : sf.expect_levels) {
      if (expect.carrier != c) continue;
      const ref::Level& level = levels.at(c * 8 + expect.code);
      if (level.level != expect.level || level.floor != expect.floor) {
        reference_fail(sf.name, "reference gives carrier %d code %d L %" PRIu64 " F %" PRIu64 ", expected %" PRIu64
             " %" PRIu64, c, expect.code, level.level, level.floor, expect.level, expect.floor);
      }
    }
  }

  // The bit-exact model's step functions on the same profiles must give the same words, levels
  // and counted windows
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
    settings.excess_windows = sf.settings.excess_windows;
    settings.guard_share = sf.settings.guard_share;
    settings.floor_mode = sf.settings.floor_mode;
    settings.floor_fall = sf.settings.floor_fall;
    std::array<uad::dsp::CodeResult, 8> results{};
    bool enabled[8];
    for (int k = 0; k < 8; k++) {
      enabled[k] = (sf.codes[c] >> k) & 1;
      if (!enabled[k]) continue;
      const bool restart = model_first_ || ((sf.restart[c] >> k) & 1);
      results[k] = uad::dsp::resolve_profile(sf.profile[c][k].data(), P, settings, model_floor_[c][k],
                                             model_previous_[c][k], restart);
      model_floor_[c][k] = results[k].floor;
      model_previous_[c][k] = results[k].level.level;
      const ref::Level& level = levels.at(c * 8 + k);
      if (results[k].level.mean != level.mean || results[k].level.level != level.level ||
          results[k].floor != level.floor || results[k].effective != level.effective) {
        reference_fail(sf.name, "reference and model differ on the level of carrier %d code %d", c, k);
      }
      bool same = results[k].windows == static_cast<int>(entries[k].windows.size());
      for (int n = 0; same && n < results[k].windows; n++) {
        same = results[k].window_position[n] == entries[k].windows[n].start &&
               results[k].window_excess[n] == entries[k].windows[n].excess;
      }
      if (!same || results[k].far_position != entries[k].far_position) {
        reference_fail(sf.name, "reference and model differ on the windows of carrier %d code %d", c, k);
      }
    }
    std::vector<uint32_t> bounds(8 * 8 * ref::kBoundWords);
    for (int j = 0; j < 8; j++) {
      for (int k = 0; k < 8; k++) {
        for (int w = 0; w < ref::kBoundWords; w++) {
          bounds[(j * 8 + k) * ref::kBoundWords + w] = ref::bound_word(sf.settings.bounds, c, j, k, w);
        }
      }
    }
    uad::dsp::leakage_guard(results.data(), enabled, 8, settings, bounds.data());
    for (int k = 0; k < 8; k++) {
      if (!enabled[k]) continue;
      uad::ReportEntry entry;
      entry.status = results[k].status;
      entry.timing = results[k].status == uad::dsp::kAccepted ? results[k].timing : 0;
      entry.energy = results[k].energy;
      entry.peak = results[k].peak;
      entry.floor = results[k].effective;
      if (entry.words() != entries[k].words()) {
        reference_fail(sf.name, "reference and model differ on carrier %d code %d: status %d/%d T8 %d/%d", c, k,
             entries[k].status, entry.status, entries[k].timing, entry.timing);
      }
      model_compared++;
    }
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
  s.multipath_window = uad::dsp::kMultipathWindowReset;
  s.collision_ratio = 128;
  s.timing_fraction = 128;
  s.leakage_ratio = 16;
  s.floor_shift = 3;
  s.censor = 1024;
  s.excess_windows = uad::dsp::kExcessWindowsReset;
  s.guard_share = uad::dsp::kGuardShareReset;
  s.floor_mode = uad::dsp::kFloorModeReset;
  s.floor_fall = uad::dsp::kFloorFallReset;
  return s;
}

// Bound of every other code of carrier c onto code k, in every lag bin
void bound_onto(ref::Settings& s, int c, int k, uint8_t value) {
  for (int j = 0; j < 8; j++) {
    if (j != k) s.bounds[c][j][k].fill(value);
  }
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
  // Pair bounds from none to about 0.19 in random bins, so that some weaker accesses are guarded,
  // and the busy-cell settings over their whole fields
  for (auto& carrier : sf.settings.bounds) {
    for (auto& leaking : carrier) {
      for (auto& row : leaking) {
        const bool none = rng() % 4 == 0;
        for (auto& bin : row) bin = none ? 0 : static_cast<uint8_t>(rng() % 48);
      }
    }
  }
  sf.settings.excess_windows = static_cast<uint32_t>(rng() % 8);
  sf.settings.guard_share = static_cast<uint32_t>(rng() % 512);
  sf.settings.floor_mode = static_cast<uint32_t>(rng() % 2);
  sf.settings.floor_fall = static_cast<uint32_t>(rng() % 512);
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

// Probe cases. THRESHOLD is one above a multiple of 256, so that THRESHOLD x E is E modulo 256 and
// the victim's own level can put its limit anywhere modulo 256. The aggressors sit on a level of
// 1024, where floor(THRESHOLD x E / 256) is exactly 24,580.
constexpr uint32_t kProbeThreshold = 24 * 256 + 1;
constexpr uint64_t kProbeLevel = 1024;
constexpr uint64_t kProbeOwn = 24580;

struct Aggressor {
  std::vector<uint64_t> profile;
  ref::BoundRow row{};                            // bound onto the victim, by lag bin
  std::vector<std::pair<int, uint64_t>> windows;  // hand-worked counted windows (start, excess)
};

// Level 1024 with blocks of EW metrics {start, value}
std::vector<uint64_t> blocks(std::vector<std::array<uint64_t, 2>> list, int ew) {
  std::vector<uint64_t> m(kMaxPositions, kProbeLevel);
  for (const auto& [start, value] : list) {
    for (int i = 0; i < ew; i++) m[start + i] = value;
  }
  return m;
}

Aggressor spike(int at, uint64_t value, ref::BoundRow row) {
  Aggressor a;
  a.profile = blocks({{uint64_t(at), value}}, 1);
  a.row = row;
  a.windows = {{at, value - kProbeOwn}};
  return a;
}

ref::BoundRow uniform_row(uint8_t value) {
  ref::BoundRow row;
  row.fill(value);
  return row;
}

// Bins with values apart by at least 4, so that a window taken in the wrong bin changes the limit.
// A slope that would wrap past 255 stops the bench, because two bins could then agree.
ref::BoundRow sloped_row(int first, int step) {
  if (first < 0 || first + step * (ref::kBoundBins - 1) > 255) {
    std::printf("FAIL resolver: sloped row %d + %d b does not fit a byte\n", first, step);
    std::exit(1);
  }
  ref::BoundRow row;
  for (int b = 0; b < ref::kBoundBins; b++) row[b] = static_cast<uint8_t>(first + step * b);
  return row;
}

// The part of the victim's limit above THRESHOLD x E: the largest term whole and GUARD_SHARE of
// the others, each term summed over the aggressor's hand-worked windows
uint64_t probe_term(const std::vector<Aggressor>& aggressors, int position, uint32_t share) {
  uint64_t sum = 0;
  uint64_t largest = 0;
  for (const Aggressor& a : aggressors) {
    uint64_t term = 0;
    for (const auto& [start, excess] : a.windows) term += a.row[ref::lag_bin(position - start)] * excess;
    sum += term;
    largest = std::max(largest, term);
  }
  return largest + ((std::min<uint32_t>(share, 256) * (sum - largest)) >> 8);
}

// Victim profile on its own level with a window of EW metrics summing to energy at position and a
// single metric of energy / 2 sixty positions away, which is its own second window
std::vector<uint64_t> victim_profile(uint64_t level, int position, uint64_t energy, int ew) {
  std::vector<uint64_t> m(kMaxPositions, level);
  const uint64_t part = energy / ew;
  for (int i = 0; i < ew - 1; i++) m[position + i] = part;
  m[position + ew - 1] = energy - (ew - 1) * part;
  m[position >= 60 ? position - 60 : position + 60] = energy / 2;
  return m;
}

// Level from 1024 to 1279 that makes THRESHOLD x E + term equal to residue modulo 256
uint64_t victim_level(uint64_t term, uint64_t residue) {
  return kProbeLevel + ((residue + 256 - term % 256) % 256);
}

// The aggressors are codes 0 to n - 1 and the victim is code n, on carriers 0 and 1. On carrier 0
// the victim's window is exactly at its limit (256 s = THRESHOLD x E + term) and guarded, on
// carrier 1 it is one above and kept, so the limit that the RTL forms is pinned to within one.
// Only the rows onto the victim are set, beside a full diagonal that must never count.
Subframe probe_case(const std::string& name, ref::Settings settings, const std::vector<Aggressor>& aggressors,
                    int position) {
  Subframe sf;
  sf.name = name;
  sf.carriers = 0x3;
  const int n = static_cast<int>(aggressors.size());
  const uint8_t codes = static_cast<uint8_t>((2 << n) - 1);
  sf.codes = {codes, codes, 0};
  sf.restart = {codes, codes, 0};
  sf.settings = settings;
  sf.settings.threshold = kProbeThreshold;
  sf.settings.leakage_ratio = 0;
  sf.settings.collision_ratio = 511;
  const int ew = ref::clamp_window(settings.energy_window, kMaxPositions);
  const uint64_t term = probe_term(aggressors, position, settings.guard_share);
  for (int c = 0; c < 2; c++) {
    for (int a = 0; a < n; a++) {
      sf.profile[c][a] = aggressors[a].profile;
      std::copy(aggressors[a].row.begin(), aggressors[a].row.end(), sf.settings.bounds[c][a][n].begin());
      ExpectWindows expect{c, a, aggressors[a].windows.size(), {}, {}};
      for (const auto& [start, excess] : aggressors[a].windows) {
        expect.starts.push_back(start);
        expect.excess.push_back(excess);
      }
      sf.expect_windows.push_back(expect);
      sf.expect_status.push_back({c, a, 1});
    }
    for (int k = 0; k <= n; k++) sf.settings.bounds[c][k][k].fill(255);
    const uint64_t level = victim_level(term, c == 0 ? 0 : 255);
    const uint64_t energy = (kProbeThreshold * level + term + c) / 256;
    sf.profile[c][n] = victim_profile(level, position, energy, ew);
    sf.expect_status.push_back({c, n, c == 0 ? 3 : 1});
  }
  return sf;
}

// The collision judged at p_far. Code 0 has one window at 100 with excess 75,420, and code 1 has p*
// at 150 (bin 38 of it) and its strongest far window at 230 (bin 48), or two equal ones at 210
// (bin 45) and 230 with tie set. On carrier 0 the far window is exactly at its limit and the code
// is accepted, on carrier 1 one above and collided.
Subframe far_case(const std::string& name, uint8_t peak_bound, uint8_t far_bound, bool tie) {
  Subframe sf;
  sf.name = name;
  sf.carriers = 0x3;
  sf.codes = {0x03, 0x03, 0};
  sf.restart = {0x03, 0x03, 0};
  sf.settings = defaults();
  sf.settings.threshold = kProbeThreshold;
  sf.settings.energy_window = 1;
  sf.settings.leakage_ratio = 0;
  sf.settings.collision_ratio = 64;
  const int far = tie ? 210 : 230;
  ref::BoundRow row = uniform_row(255);
  row[ref::lag_bin(150 - 100)] = peak_bound;
  row[ref::lag_bin(far - 100)] = far_bound;
  const Aggressor aggressor = spike(100, 100000, row);
  for (int c = 0; c < 2; c++) {
    sf.profile[c][0] = aggressor.profile;
    sf.settings.bounds[c][0][1] = row;
    sf.settings.bounds[c][1][1].fill(255);
    const uint64_t far_term = uint64_t(far_bound) * aggressor.windows[0].second;
    const uint64_t peak_term = uint64_t(peak_bound) * aggressor.windows[0].second;
    const uint64_t level = victim_level(far_term, c == 0 ? 0 : 255);
    const uint64_t far_energy = (kProbeThreshold * level + far_term + c) / 256;
    const uint64_t energy = std::max((kProbeThreshold * level + peak_term) / 256 + 1, far_energy) + 100;
    std::vector<uint64_t> m(kMaxPositions, level);
    m[150] = energy;
    m[far] = far_energy;
    if (tie) m[230] = far_energy;
    sf.profile[c][1] = m;
    sf.expect_status.push_back({c, 0, 1});
    sf.expect_status.push_back({c, 1, c == 0 ? 1 : 2});
  }
  return sf;
}

// Flat profiles at given levels on codes 0 to 3 of carrier 0
Subframe floor_case(const std::string& name, uint32_t mode, std::array<uint64_t, 4> levels, uint8_t codes,
                    uint8_t restart) {
  Subframe sf;
  sf.name = name;
  sf.carriers = 0x1;
  sf.codes = {codes, 0, 0};
  sf.restart = {restart, 0, 0};
  sf.settings = defaults();
  sf.settings.floor_shift = 2;
  sf.settings.floor_mode = mode;
  sf.settings.floor_fall = 0;
  for (int k = 0; k < 4; k++) sf.profile[0][k] = std::vector<uint64_t>(kMaxPositions, levels[k]);
  return sf;
}

// Flat profiles at given levels on the eight codes of carrier 0, FLOOR_SHIFT 3
Subframe jump_case(const std::string& name, uint32_t fall, uint32_t mode, const std::array<uint64_t, 8>& levels,
                   uint8_t restart) {
  Subframe sf;
  sf.name = name;
  sf.carriers = 0x1;
  sf.codes = {0xFF, 0, 0};
  sf.restart = {restart, 0, 0};
  sf.settings = defaults();
  sf.settings.floor_shift = 3;
  sf.settings.floor_mode = mode;
  sf.settings.floor_fall = fall;
  for (int k = 0; k < 8; k++) sf.profile[0][k] = std::vector<uint64_t>(kMaxPositions, levels[k]);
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
    // The slowest tail: every code detected with four windows above threshold, R = 4, a far window
    // strong enough to be judged at p_far and nonzero bounds in every bin
    Subframe sf = random_subframe(rng, "full rate, all detected", kMaxPositions);
    sf.pass_period = 128;
    for (auto& carrier : sf.profile) {
      for (auto& code : carrier) {
        for (int i = 0; i < 6; i++) {
          code[40 + i] += 500000000;
          code[100 + i] += 450000000;
          code[160 + i] += 400000000;
          code[220 + i] += 350000000;
        }
      }
    }
    sf.settings.excess_windows = 4;
    sf.settings.guard_share = 64;
    sf.settings.leakage_ratio = 0;
    for (auto& carrier : sf.settings.bounds) {
      for (auto& leaking : carrier) {
        for (auto& row : leaking) {
          for (auto& bin : row) bin = static_cast<uint8_t>(rng() % 16 + 1);
        }
      }
    }
    for (int c = 0; c < 3; c++) {
      for (int k = 0; k < 8; k++) {
        sf.expect_windows.push_back(ExpectWindows{c, k, 4, {}, {}});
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
    low.settings.floor_fall = 0;
    low.settings.collision_ratio = 511;
    cases.push_back(low);
  }

  // Collision exactly at and just inside the multipath window, single-position windows
  const int gap_reset = static_cast<int>(uad::dsp::kMultipathWindowReset);
  for (int gap : {gap_reset, gap_reset - 1}) {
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

  // Pair bounds flat over the lag bins, one window per code and GUARD_SHARE 1.0, with E = 1000 and
  // THRESHOLD = 24 x 256, so a code's excess over its threshold is s_max - 24,000. On carrier 1,
  // code 1 sits exactly at 256 s = THRESHOLD x E + 16 x 63,976,000 and is guarded, and code 0 is
  // judged against code 1's excess alone, so a bound of 255 keeps it. Carrier 2 repeats this with
  // code 1 one above, which is kept. On carrier 0 the excesses of codes 0 and 1 (32,000,000 each)
  // add up, so code 2 at exactly 16 x 64,000,000 above its threshold is guarded where the larger
  // excess alone would keep it.
  {
    Subframe sf;
    sf.name = "flat pair bounds";
    sf.carriers = 0x7;
    sf.codes = {0x07, 0x03, 0x03};
    sf.restart = {0x07, 0x03, 0x03};
    sf.settings = defaults();
    sf.settings.leakage_ratio = 0;
    sf.settings.excess_windows = 1;
    sf.settings.guard_share = 256;
    for (int k = 0; k < 3; k++) bound_onto(sf.settings, 0, k, 16);
    for (int c = 1; c < 3; c++) {
      bound_onto(sf.settings, c, 0, 255);
      bound_onto(sf.settings, c, 1, 16);
    }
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
    sf.settings.excess_windows = 1;
    for (int c = 1; c < 3; c++) {
      bound_onto(sf.settings, c, 0, 16);
      bound_onto(sf.settings, c, 1, 16);
    }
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

  // Excess windows, probed through the limit that they give another code. EW = 4 on a level of 1024,
  // so a window's excess is s - 24,580, and the bounds onto the victim at 250 rise by 4 per bin
  // (the aggressors' windows from 20 to 220 fall in bins 35 to 60, bounds 143 to 243).
  ref::Settings probe = defaults();
  probe.energy_window = 4;
  const ref::BoundRow slope = sloped_row(3, 4);
  {
    // Five blocks of 4 x 100,000 down to 4 x 30,000, counted strongest first up to R
    Aggressor five;
    five.profile = blocks({{40, 100000}, {80, 80000}, {120, 60000}, {160, 40000}, {200, 30000}}, 4);
    five.row = slope;
    const std::vector<std::pair<int, uint64_t>> all = {{40, 375420}, {80, 295420}, {120, 215420}, {160, 135420}};
    const int counted[8] = {1, 1, 2, 3, 4, 4, 4, 4};
    for (uint32_t r : {0u, 1u, 2u, 3u, 4u, 5u, 7u}) {
      probe.excess_windows = r;
      five.windows.assign(all.begin(), all.begin() + counted[r]);
      cases.push_back(probe_case("excess windows " + std::to_string(r), probe, {five}, 250));
    }
  }
  probe.excess_windows = 4;
  {
    // Blocks at 96 (4 x 50,000), 100 (4 x 100,000) and 104 (4 x 40,000). After 100, the starts 97
    // (250,000) and 103 (220,000) lie EW - 1 away and never count, while 96 (200,000) and then 104
    // (160,000) lie exactly EW away. The fourth search finds only windows of 4096 and stops.
    Aggressor sides;
    sides.profile = blocks({{96, 50000}, {100, 100000}, {104, 40000}}, 4);
    sides.row = slope;
    sides.windows = {{100, 375420}, {96, 175420}, {104, 135420}};
    cases.push_back(probe_case("excess separation", probe, {sides}, 250));
  }
  {
    // A metric of 21,508 at 150 makes windows 147 to 150 exactly at the threshold (24,580), which
    // do not count. One more and the earliest of them counts with an excess of 1.
    Aggressor at;
    at.profile = blocks({{100, 100000}}, 4);
    at.profile[150] = 21508;
    at.row = slope;
    at.windows = {{100, 375420}};
    cases.push_back(probe_case("excess at the threshold", probe, {at}, 250));
    at.profile[150] = 21509;
    at.windows = {{100, 375420}, {147, 1}};
    cases.push_back(probe_case("excess one above the threshold", probe, {at}, 250));
  }
  {
    // Two equal blocks at 120 and 200 with R = 2: the earlier one counts (bins 48 and 38 differ)
    Aggressor tie;
    tie.profile = blocks({{40, 100000}, {120, 50000}, {200, 50000}}, 4);
    tie.row = slope;
    tie.windows = {{40, 375420}, {120, 175420}};
    ref::Settings two = probe;
    two.excess_windows = 2;
    cases.push_back(probe_case("excess tie", two, {tie}, 250));
  }
  {
    // Further windows on both sides of p*, found strongest first
    Aggressor both;
    both.profile = blocks({{150, 100000}, {60, 80000}, {220, 60000}, {20, 40000}}, 4);
    both.row = slope;
    both.windows = {{150, 375420}, {60, 295420}, {220, 215420}, {20, 135420}};
    cases.push_back(probe_case("excess on both sides", probe, {both}, 250));
  }

  // Lag bins at their edges: one window of excess 75,420 at q, the victim at q + d, EW = 1 and a
  // bound of 3 + 4b in bin b. Every edge of a 16-position bin is also an edge of an 8-position one,
  // so those lags stay beside the new edges. The lags beyond +-255 need W = 141.
  probe = defaults();
  probe.energy_window = 1;
  {
    struct Lag {
      int d;
      int bin;
    };
    const Lag lags[] = {{-281, 0}, {-257, 0}, {-256, 0}, {-255, 0}, {-249, 0}, {-248, 1}, {-241, 1},
                        {-240, 2}, {-1, 31},  {0, 32},   {7, 32},   {8, 33},   {15, 33},  {16, 34},
                        {239, 61}, {240, 62}, {247, 62}, {248, 63}, {255, 63}, {256, 63}, {281, 63}};
    int skipped = 0;
    for (const Lag& lag : lags) {
      const int q = lag.d < 0 ? -lag.d : 100 - std::min(lag.d, 100);
      const int position = q + lag.d;
      if (q >= kMaxPositions || position >= kMaxPositions) {
        skipped++;
        continue;
      }
      if (ref::lag_bin(lag.d) != lag.bin) {
        bench.reference_fail("lag bin", "reference puts d = %d in bin %d, expected %d", lag.d, ref::lag_bin(lag.d),
                             lag.bin);
      }
      cases.push_back(probe_case("lag bin d = " + std::to_string(lag.d), probe, {spike(q, 100000, sloped_row(3, 4))},
                                 position));
    }
    std::printf("resolver: %d lag bin cases need more than %d positions and are not run here\n", skipped,
                kMaxPositions);
  }

  // The largest term whole and GUARD_SHARE of the rest. Code 0 leaks 100 x 75,420 = 7,542,000 and
  // code 1 leaks 90 x 35,420 = 3,187,800, so the term is 7,542,000 at share 0, 8,338,950 at 64 and
  // 10,729,800 at 256 and at 300, which is read as 256.
  for (uint32_t share : {0u, 64u, 256u, 300u}) {
    probe.guard_share = share;
    cases.push_back(probe_case("guard share " + std::to_string(share), probe,
                               {spike(100, 100000, uniform_row(100)), spike(140, 60000, uniform_row(90))}, 200));
  }
  probe.guard_share = 64;
  // Code 1's term (255 x 35,420 = 9,032,100) is the largest and code 0's (20 x 75,420) is shared,
  // 9,409,200 in all
  cases.push_back(probe_case("largest term on the later code", probe,
                             {spike(100, 100000, uniform_row(20)), spike(140, 60000, uniform_row(255))}, 200));
  // The shared part is rounded down: 64 x 22 x 75,421 / 256 = 414,815.5 gives 414,815
  cases.push_back(probe_case("guard share rounded down", probe,
                             {spike(100, 100001, uniform_row(22)), spike(140, 60000, uniform_row(255))}, 200));

  // The collision judged at p_far with its own bins, in both directions, and the earlier of two
  // equal far windows
  cases.push_back(far_case("collision at p_far, not at p*", 200, 20, false));
  cases.push_back(far_case("collision at p*, not at p_far", 20, 200, false));
  cases.push_back(far_case("far window tie", 200, 20, true));

  // Rows by carrier. Code 0 leaks 76,000 (one window of 100,000 on a level of 1000) and code 1 has
  // 40,000 against a threshold of 24,000. Carrier 0 has only its diagonal rows (255), so nothing is
  // guarded. Carrier 1 has 100 from code 0 onto code 1, which guards it (6,144,000 + 7,600,000 >=
  // 10,240,000). Carrier 2 has 255 from code 1 onto code 0 only, which keeps both.
  auto carrier_rows = [&](const std::string& name, uint8_t carriers, uint8_t bound) {
    Subframe sf;
    sf.name = name;
    sf.carriers = carriers;
    sf.codes = {0x03, 0x03, 0x03};
    sf.restart = {0x03, 0x03, 0x03};
    sf.settings = defaults();
    sf.settings.energy_window = 1;
    sf.settings.leakage_ratio = 0;
    for (int c = 0; c < 3; c++) {
      sf.profile[c][0] = std::vector<uint64_t>(kMaxPositions, 1000);
      sf.profile[c][1] = std::vector<uint64_t>(kMaxPositions, 1000);
      sf.profile[c][0][100] = 100000;
      sf.profile[c][1][150] = 40000;
      sf.settings.bounds[c][0][0].fill(255);
      sf.settings.bounds[c][1][1].fill(255);
    }
    sf.settings.bounds[0][0][1].fill(bound);
    sf.settings.bounds[1][0][1].fill(100);
    sf.settings.bounds[2][1][0].fill(255);
    sf.expect_status = {{0, 0, 1}, {0, 1, bound ? 3 : 1}, {1, 0, 1}, {1, 1, 3}, {2, 0, 1}, {2, 1, 1}};
    return sf;
  };
  cases.push_back(carrier_rows("pair bounds by carrier", 0x7, 0));

  // A row rewritten between subframes is used from the next start
  cases.push_back(carrier_rows("bound row rewritten 1", 0x1, 100));
  cases.push_back(carrier_rows("bound row rewritten 2", 0x1, 0));
  cases.push_back(carrier_rows("bound row rewritten 3", 0x1, 100));

  // Floor of release 3.0 (FLOOR_FALL 0) with its previous level L', FLOOR_SHIFT 2 and flat profiles. Code 0 rises for one
  // subframe twice and F stays, then the rise holds. Code 1 restarts on its rise, so L' is 4000
  // and the next 2000 pulls F down. Code 2 is disabled while its profile rises, so its L' stays at
  // 1000 and its first rise holds F. Code 3 falls at once. Then FLOOR_MODE 0 moves F on a one-
  // subframe rise, and L' is kept in that mode too.
  {
    const std::array<uint64_t, 4> levels[8] = {{1000, 1000, 1000, 4000}, {4000, 4000, 4000, 4000},
                                               {1000, 2000, 4000, 1000}, {4000, 2000, 4000, 1000},
                                               {4000, 2000, 4000, 1000}, {1000, 1000, 1000, 1000},
                                               {4000, 1000, 1000, 1000}, {4000, 1000, 1000, 1000}};
    const uint32_t modes[8] = {1, 1, 1, 1, 1, 0, 0, 1};
    const uint8_t codes[8] = {0x0F, 0x0B, 0x0F, 0x0F, 0x0F, 0x0F, 0x0F, 0x0F};
    const uint8_t restarts[8] = {0x0F, 0x02, 0, 0, 0, 0x0F, 0, 0};
    const uint64_t floors[8][4] = {{256000, 256000, 256000, 1024000}, {256000, 1024000, 0, 1024000},
                                   {256000, 896000, 256000, 832000},  {256000, 800000, 448000, 688000},
                                   {448000, 728000, 592000, 580000},  {256000, 256000, 256000, 256000},
                                   {448000, 256000, 256000, 256000},  {592000, 256000, 256000, 256000}};
    for (int i = 0; i < 8; i++) {
      Subframe sf = floor_case("floor mode " + std::to_string(modes[i]) + " step " + std::to_string(i), modes[i],
                               levels[i], codes[i], restarts[i]);
      for (int k = 0; k < 4; k++) {
        if ((codes[i] >> k) & 1) sf.expect_levels.push_back(ExpectLevel{0, k, levels[i][k], floors[i][k]});
      }
      cases.push_back(sf);
    }
  }

  // Floor jump, F = L << 8 when FLOOR_FALL x F > L x 2^16, on flat profiles with FLOOR_SHIFT 3.
  // Step 1 at FLOOR_FALL 192 from F = 256,000: L = 750 sits exactly on the boundary and takes the
  // slow rule (248,000), L = 749 jumps. Code 2 has F = 25,824 with a fraction, so in step 2 L = 75
  // jumps (192 x 25,824 > 75 x 2^16) where a compare on F >> 8 would not. Codes 3 and 4 do the same
  // at the top of F (F = (2^36 - 1) << 8): 0.75 (2^36 - 1) lies between 51,539,607,551 (jump) and
  // 51,539,607,552. Codes 5 and 6 restart in step 1 on a rise and on a small fall, and code 7 jumps
  // in step 1 and falls slowly after it. After each jump the next step follows release 3.0's rule
  // (code 1 holds in step 2 on a rise with FLOOR_MODE 1). Step 3 has FLOOR_FALL 0 and every level
  // falls to a tenth or less without a jump. Step 4 (FLOOR_FALL 256, FLOOR_MODE 0) jumps when F > 256 L,
  // so L = F >> 8 jumps on codes 0 and 2, whose F has a fraction, and not on code 5, whose F is
  // 300 << 8. Step 5 (FLOOR_FALL 511, the largest) jumps even on rises below 511 / 256 of F: code 0
  // rises to 1,662, the largest L that jumps, and code 1 to 146, one above its largest. Code 3's
  // 511 x F needs all 53 bits of the product. Step 6 is release 3.0's rule after those jumps with
  // FLOOR_MODE 0.
  {
    constexpr uint64_t top = (uint64_t(1) << 36) - 1;
    const std::array<uint64_t, 8> levels[7] = {
        {1000, 1000, 101, top, top, 1000, 1000, 1000},
        {750, 749, 100, 51539607552, 51539607551, 3000, 900, 500},
        {750, 800, 75, 51539607552, 51539607551, 3000, 900, 480},
        {75, 74, 7, top / 16, 100, 300, 90, 48},
        {833, 73, 66, top, 45097156620, 300, 799, 1000},
        {1662, 146, 131, top, 45097156619, 598, 1594, 1021},
        {1500, 65, 117, top - 5, 40587440957, 538, 1434, 514}};
    const uint32_t falls[7] = {192, 192, 192, 0, 256, 511, 192};
    const uint32_t modes[7] = {1, 1, 1, 1, 0, 1, 0};
    const uint8_t restarts[7] = {0xFF, 0x60, 0, 0x22, 0, 0, 0};
    const uint64_t floors[7][8] = {
        {256000, 256000, 25856, 17592186044160, 17592186044160, 256000, 256000, 256000},
        {248000, 191744, 25824, 17042430230304, 13194139533056, 768000, 230400, 128000},
        {241000, 191744, 19200, 16561393893180, 13194139533056, 768000, 230400, 127360},
        {213275, 18944, 17024, 14628658609972, 11544872094624, 76800, 204480, 112976},
        {213248, 18688, 16896, 14999099539245, 11544872094636, 76800, 204488, 130854},
        {425472, 18688, 33536, 17592186044160, 11544872094464, 153088, 408064, 146497},
        {420288, 18432, 33088, 17592186044000, 11400561193280, 151168, 402944, 144632}};
    for (int i = 0; i < 7; i++) {
      Subframe sf = jump_case("floor jump " + std::to_string(i) + ", floor fall " + std::to_string(falls[i]) +
                                  ", mode " + std::to_string(modes[i]),
                              falls[i], modes[i], levels[i], restarts[i]);
      for (int k = 0; k < 8; k++) sf.expect_levels.push_back(ExpectLevel{0, k, levels[i][k], floors[i][k]});
      cases.push_back(sf);
    }

    // FLOOR_FALL is taken at the start. Every code falls to half with 192 at the start and 0 after it,
    // so every code jumps, then rises by half with 0 at the start and 511 after it, which would jump.
    const std::array<uint64_t, 8> half = {820, 36, 64, top / 2, 22266721080, 295, 787, 282};
    const std::array<uint64_t, 8> rise = {1230, 54, 96, top, 33400081620, 442, 1180, 423};
    const uint64_t jumped[8] = {209920, 9216, 16384, 8796093021952, 5700280596480, 75520, 201472, 72192};
    Subframe latched = jump_case("floor fall taken at the start 192", 192, 1, half, 0);
    latched.floor_fall_after_start = 0;
    Subframe held = jump_case("floor fall taken at the start 0", 0, 1, rise, 0);
    held.floor_fall_after_start = 511;
    for (int k = 0; k < 8; k++) {
      latched.expect_levels.push_back(ExpectLevel{0, k, half[k], jumped[k]});
      held.expect_levels.push_back(ExpectLevel{0, k, rise[k], jumped[k]});
    }
    cases.push_back(latched);
    cases.push_back(held);
  }

  // Every row of the store: bin b of row r = 64c + 8j + k holds 1 + (r + 7b) mod 192, so no two rows
  // agree in any bin. For each ordered pair (j, k), code j leaks one window of 256,000 (THRESHOLD
  // 0 on a zero level) onto code k, which sits exactly at its limit of B x 1000 and is guarded, and
  // in a second subframe one above and kept, on all three carriers at once. The lag moves through
  // the bins with the pair.
  {
    ref::PairBounds distinct{};
    for (int c = 0; c < 3; c++) {
      for (int j = 0; j < 8; j++) {
        for (int k = 0; k < 8; k++) {
          for (int b = 0; b < ref::kBoundBins; b++) {
            distinct[c][j][k][b] = static_cast<uint8_t>(1 + (64 * c + 8 * j + k + 7 * b) % 192);
          }
        }
      }
    }
    int pairs = 0;
    for (int j = 0; j < 8; j++) {
      for (int k = 0; k < 8; k++) {
        if (j == k) continue;
        const int bin = (7 * j + 3 * k) % ref::kBoundBins;
        const int d = 8 * bin - 252;
        const int at = std::max(0, -d) + 2;
        for (int above = 0; above < 2; above++) {
          Subframe sf;
          sf.name = "every pair-bound row " + std::to_string(j) + " onto " + std::to_string(k) +
                    (above ? " above" : " at");
          sf.quiet = true;
          const uint8_t codes = static_cast<uint8_t>((1 << j) | (1 << k));
          sf.codes = {codes, codes, codes};
          sf.restart = {codes, codes, codes};
          sf.settings = defaults();
          sf.settings.threshold = 0;
          sf.settings.energy_window = 1;
          sf.settings.leakage_ratio = 0;
          sf.settings.bounds = distinct;
          for (int c = 0; c < 3; c++) {
            const uint64_t bound = distinct[c][j][k][bin];
            sf.profile[c][j] = std::vector<uint64_t>(kMaxPositions, 0);
            sf.profile[c][k] = std::vector<uint64_t>(kMaxPositions, 0);
            sf.profile[c][j][at] = 256000;
            sf.profile[c][k][at + d] = bound * 1000 + above;
            sf.expect_status.push_back({c, j, 1});
            sf.expect_status.push_back({c, k, above ? 1 : 3});
          }
          cases.push_back(sf);
        }
        pairs++;
      }
    }
    std::printf("resolver: %d ordered code pairs on three carriers test every pair-bound row\n", pairs);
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
    // A noise step on carrier 2 that holds for two subframes, so that both floor rules move
    if (i == 3 || i == 4) {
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
    sf.settings.excess_windows = 7;
    sf.settings.guard_share = 511;
    for (auto& carrier : sf.settings.bounds) {
      for (auto& leaking : carrier) {
        for (auto& row : leaking) row.fill(255);
      }
    }
    cases.push_back(sf);
  }

  // Core resets in mid-traffic, each subframe started again in the first cycle after the reset.
  // Back to back, carrier 0 is being resolved while later groups stream in. At the full rate the
  // reset comes eight passes after a group end, while that group is resolved.
  {
    Subframe sf = random_subframe(rng, "reset back to back", kMaxPositions);
    sf.reset_after_metrics = kMaxPositions * kCols + 200;
    cases.push_back(sf);
  }
  {
    // Code 7 of carrier 0 is off here, so in the next subframe it starts from a zero floor without
    // a restart, which shows that the reset cleared its floor
    Subframe sf = random_subframe(rng, "reset at full rate", kMaxPositions);
    sf.pass_period = 128;
    sf.codes[0] = 0x7F;
    sf.reset_after_metrics = 2 * kMaxPositions * kCols + 8 * kCols;
    cases.push_back(sf);
  }
  cases.push_back(random_subframe(rng, "after the resets", kMaxPositions));

  for (auto& sf : cases) bench.run(sf);

  std::printf("resolver: W %d, %d codes per group\n", TB_W, kCols);
  std::printf("resolver: %zu subframes, %d pair-bound rows written, %d core resets in mid-traffic\n", cases.size(),
              bench.rows_written, bench.resets);
  if (bench.resets != 2) {
    std::printf("FAIL resolver: %d core resets in mid-traffic, expected 2\n", bench.resets);
    bench.failures++;
  }
  std::printf("resolver: %d entries also compared with the bit-exact model's step functions, %d disagreements "
              "among the hand-worked values, the reference and the model\n",
              bench.model_compared, bench.reference_failures);
  if (bench.model_compared == 0) {
    std::printf("FAIL resolver: nothing compared with the model\n");
    bench.failures++;
  }
  if (bench.longest_tail == 0 || bench.wait_seen == 0) {
    std::printf("FAIL resolver: no full-rate subframe was timed\n");
    bench.failures++;
  }

  // At the full rate the last group and the carrier's guard must fit in one group correlation, a
  // pass of 128 cycles at every position, as every earlier group does before the next one ends,
  // and the last carrier's must also fit in the report deadline margin
  const uint64_t group_cycles = uint64_t(kMaxPositions) * 128;
  std::printf("resolver: at full rate %" PRIu64 " cycles from the last metric to done, limits %" PRIu64
              " (one group correlation) and %" PRIu64 " (deadline margin of %" PRIu64 " chips)\n",
              bench.longest_tail, group_cycles, kTailLimit, kTailLimitChips);
  if (bench.longest_tail > group_cycles) {
    std::printf("FAIL resolver: last group took %" PRIu64 " cycles, more than one group correlation (%" PRIu64
                ")\n", bench.longest_tail, group_cycles);
    bench.failures++;
  }
  if (bench.longest_tail > kTailLimit) {
    std::printf("FAIL resolver: last group took %" PRIu64 " cycles, more than the deadline margin (%" PRIu64 ")\n",
                bench.longest_tail, kTailLimit);
    bench.failures++;
  }
  if (bench.failures) {
    std::printf("resolver: FAILED with %d errors\n", bench.failures);
    return 1;
  }
  std::printf("resolver: PASSED\n");
  return 0;
}
