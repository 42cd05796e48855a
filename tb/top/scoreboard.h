// Scoreboard: unit-port taps of the RTL against the bit-exact model
#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "probes.h"
#include "uad_model.h"

namespace tb {

void fail(const std::string& message);

struct TapCounts {
  uint64_t windows = 0;
  uint64_t lanes = 0;
  uint64_t metrics = 0;
  uint64_t levels = 0;
  uint64_t runs = 0;
};

class Scoreboard {
 public:
  TapCounts counts;
  int window_samples = 512;
  std::array<int, 8> max_backlog{};
  std::array<uint64_t, 8> overflow_events{};
  int largest_lane = 0;

  // Passes of one carrier that read samples of the next window after a backward WINDOW_START move
  // beyond the specification's limit. Its lane results from position `from` on (any position when
  // from is -1), the metrics there and the levels of the codes whose metrics differ may differ from
  // the model, and at least one lane result must, the first of them at position `from`.
  struct Overrun {
    uint32_t seq = 0;
    int carrier = -1;
    int from = -1;
    bool judged = false;
    uint64_t lanes_differing = 0;
    int first_position = -1;
    std::set<int> codes;
  };
  Overrun overrun;

  // One core cycle, sampled after the rising edge
  void cycle(const Probes& probes, uad::Detector& model) {
    for (int a = 0; a < 8; ++a) {
      const ChanProbe& chan = probes.chan[a];
      if (*chan.backlog > max_backlog[a]) max_backlog[a] = *chan.backlog;
      if (*chan.overflow_event) overflow_events[a]++;
      if (*chan.tap_valid) capture(a, *chan.tap_carrier, *chan.tap_addr, *chan.tap_data);
    }
    if (!model.windows.empty()) {
      for (auto& window : model.windows) model_windows_[window.antenna][window.carrier].push_back(std::move(window));
      model.windows.clear();
    }
    compare_windows();

    if (*probes.resolver_start) {
      run_active_ = true;
      run_seq_ = *probes.resolver_seq;
    }
    if (*probes.res_valid) {
      int carrier = *probes.res_carrier;
      int group = *probes.res_group;
      int position = *probes.res_pos;
      for (int column = 0; column < kColumns; ++column) {
        for (int a = 0; a < 8; ++a) {
          int16_t i = int16_t(probes.lane_i(column, a));
          int16_t q = int16_t(probes.lane_q(column, a));
          largest_lane = std::max(largest_lane, std::max(std::abs(int(i)), std::abs(int(q))));
          lanes_[{carrier, group * kColumns + column, position, a}] = {i, q};
        }
      }
    }
    if (*probes.met_valid) metrics_[{*probes.met_carrier, *probes.met_code, *probes.met_pos}] = *probes.met_value;
    if (*probes.lvl_valid) {
      levels_[{*probes.lvl_carrier, *probes.lvl_code}] = {*probes.lvl_mean, *probes.lvl_level, *probes.lvl_floor,
                                                          *probes.lvl_effective, uint64_t(*probes.lvl_restart)};
    }
    if (*probes.resolver_done) finish_run(model);
  }

  // Core reset: half-written windows and a run in progress are abandoned on both sides
  void reset(uad::Detector& model) {
    for (auto& antenna : partial_) for (auto& window : antenna) window.clear();
    for (auto& antenna : model_windows_) for (auto& queue : antenna) queue.clear();
    for (auto& antenna : rtl_windows_) for (auto& queue : antenna) queue.clear();
    model.windows.clear();
    model.lanes.clear();
    model.metrics.clear();
    model.levels.clear();
    lanes_.clear();
    metrics_.clear();
    levels_.clear();
    run_active_ = false;
  }

  // Antenna taps of one link are dropped while it rejoins, on the RTL side only
  void discard_partial(int antenna) {
    for (auto& window : partial_[antenna]) window.clear();
  }

  void finish(uad::Detector& model) {
    for (int a = 0; a < 8; ++a) {
      for (int c = 0; c < 3; ++c) {
        if (!model_windows_[a][c].empty() && !rtl_windows_[a][c].empty()) compare_windows();
      }
    }
    if (!model.lanes.empty() && model.lanes.front().seq < last_seq_) {
      fail("scoreboard: model correlated subframe " + std::to_string(model.lanes.front().seq) +
           " but the RTL never processed it");
    }
  }

 private:
  using LaneKey = std::tuple<int, int, int, int>;
  using MetricKey = std::tuple<int, int, int>;
  using LevelKey = std::tuple<int, int>;
  using LevelValue = std::array<uint64_t, 5>;

  void capture(int antenna, int carrier, int address, uint32_t data) {
    if (carrier > 2) {
      fail("scoreboard: antenna " + std::to_string(antenna) + " tap_carrier " + std::to_string(carrier));
      return;
    }
    written_[antenna][carrier] = true;
    auto& window = partial_[antenna][carrier];
    if (address == 0) window.clear();
    if (address != int(window.size())) {
      char text[120];
      snprintf(text, sizeof text, "scoreboard: antenna %d carrier %d wrote address %d after %zu samples", antenna,
               carrier, address, window.size());
      fail(text);
      window.clear();
      return;
    }
    window.push_back(data);
    if (int(window.size()) == window_samples) {
      rtl_windows_[antenna][carrier].push_back(window);
      window.clear();
    }
  }

  void compare_windows() {
    for (int a = 0; a < 8; ++a) {
      for (int c = 0; c < 3; ++c) {
        auto& model_queue = model_windows_[a][c];
        auto& rtl_queue = rtl_windows_[a][c];
        while (!model_queue.empty() && !rtl_queue.empty()) {
          const uad::WindowTap& expected = model_queue.front();
          const std::vector<uint32_t>& actual = rtl_queue.front();
          for (int k = 0; k < window_samples; ++k) {
            uint32_t word = ((uint32_t(expected.i[k]) & 0x1FFu) << 9) | (uint32_t(expected.q[k]) & 0x1FFu);
            if (word != actual[k]) {
              char text[200];
              snprintf(text, sizeof text,
                       "capture: seq %u antenna %d carrier %d sample %d: RTL I %d Q %d, model I %d Q %d",
                       expected.seq, a, c, k, sign9(actual[k] >> 9), sign9(actual[k]), expected.i[k],
                       expected.q[k]);
              fail(text);
              break;
            }
          }
          counts.windows++;
          model_queue.pop_front();
          rtl_queue.pop_front();
        }
      }
    }
  }

  static int sign9(uint32_t value) {
    value &= 0x1FFu;
    return value & 0x100u ? int(value) - 512 : int(value);
  }

  void finish_run(uad::Detector& model) {
    if (!run_active_) {
      fail("scoreboard: resolver done without a start");
      return;
    }
    run_active_ = false;
    uint32_t seq = run_seq_;
    last_seq_ = seq;
    counts.runs++;
    char text[240];

    // Lane results. A capture buffer that no window has written since power-up holds what its RAM
    // powered up with, which the model takes as zero, so its lanes are not compared.
    size_t model_lanes = 0;
    size_t unwritten_lanes = 0;
    for (const auto& entry : lanes_)
      if (!written_[std::get<3>(entry.first)][std::get<0>(entry.first)]) ++unwritten_lanes;
    for (const uad::LaneTap& tap : model.lanes) {
      if (tap.seq != seq) continue;
      if (!written_[tap.antenna][tap.carrier]) continue;
      ++model_lanes;
      auto found = lanes_.find({tap.carrier, tap.code, tap.position, tap.antenna});
      if (found == lanes_.end()) {
        snprintf(text, sizeof text, "lanes: seq %u carrier %d code %d position %d antenna %d: no RTL result",
                 seq, tap.carrier, tap.code, tap.position, tap.antenna);
        fail(text);
        break;
      }
      if (found->second.first != tap.i || found->second.second != tap.q) {
        if (spoilable(seq, tap.carrier, tap.position)) {
          overrun.lanes_differing++;
          if (overrun.first_position < 0 || tap.position < overrun.first_position)
            overrun.first_position = tap.position;
          counts.lanes++;
          continue;
        }
        snprintf(text, sizeof text,
                 "lanes: seq %u carrier %d code %d position %d antenna %d: RTL %d%+dj, model %d%+dj", seq,
                 tap.carrier, tap.code, tap.position, tap.antenna, found->second.first, found->second.second,
                 tap.i, tap.q);
        fail(text);
        break;
      }
      counts.lanes++;
    }
    if (model_lanes != lanes_.size() - unwritten_lanes) {
      snprintf(text, sizeof text, "lanes: seq %u: RTL produced %zu lane results, model %zu", seq,
               lanes_.size() - unwritten_lanes, model_lanes);
      fail(text);
    }

    // Metrics: the model may skip codes that no report uses
    std::map<std::pair<int, int>, bool> model_codes;
    for (const uad::MetricTap& tap : model.metrics) {
      if (tap.seq != seq) continue;
      model_codes[{tap.carrier, tap.code}] = true;
      auto found = metrics_.find({tap.carrier, tap.code, tap.position});
      if (found == metrics_.end()) {
        snprintf(text, sizeof text, "metrics: seq %u carrier %d code %d position %d: no RTL metric", seq,
                 tap.carrier, tap.code, tap.position);
        fail(text);
        break;
      }
      if (found->second != tap.metric) {
        if (spoilable(seq, tap.carrier, tap.position)) {
          overrun.codes.insert(tap.code);
          counts.metrics++;
          continue;
        }
        snprintf(text, sizeof text, "metrics: seq %u carrier %d code %d position %d: RTL %llu, model %llu", seq,
                 tap.carrier, tap.code, tap.position, (unsigned long long)found->second,
                 (unsigned long long)tap.metric);
        fail(text);
        break;
      }
      counts.metrics++;
    }
    for (const auto& entry : metrics_) {
      int carrier = std::get<0>(entry.first), code = std::get<1>(entry.first);
      if (model_codes.count({carrier, code})) continue;
      // Metrics of a code the model never combined are allowed only for a code without a level
      if (levels_.count({carrier, code})) {
        snprintf(text, sizeof text, "metrics: seq %u carrier %d code %d: RTL metrics, none in the model", seq,
                 carrier, code);
        fail(text);
        break;
      }
    }

    // Levels
    size_t model_levels = 0;
    for (const uad::LevelTap& tap : model.levels) {
      if (tap.seq != seq) continue;
      ++model_levels;
      auto found = levels_.find({tap.carrier, tap.code});
      LevelValue expected = {tap.mean, tap.level, tap.floor, tap.effective, uint64_t(tap.restart)};
      if (found == levels_.end()) {
        snprintf(text, sizeof text, "levels: seq %u carrier %d code %d: no RTL level", seq, tap.carrier, tap.code);
        fail(text);
        break;
      }
      if (found->second != expected) {
        if (seq == overrun.seq && tap.carrier == overrun.carrier && overrun.codes.count(tap.code)) {
          counts.levels++;
          continue;
        }
        const LevelValue& actual = found->second;
        snprintf(text, sizeof text,
                 "levels: seq %u carrier %d code %d: RTL mean %llu level %llu floor %llu effective %llu restart %llu,"
                 " model %llu %llu %llu %llu %llu",
                 seq, tap.carrier, tap.code, (unsigned long long)actual[0], (unsigned long long)actual[1],
                 (unsigned long long)actual[2], (unsigned long long)actual[3], (unsigned long long)actual[4],
                 (unsigned long long)expected[0], (unsigned long long)expected[1], (unsigned long long)expected[2],
                 (unsigned long long)expected[3], (unsigned long long)expected[4]);
        fail(text);
        break;
      }
      counts.levels++;
    }
    if (model_levels != levels_.size()) {
      snprintf(text, sizeof text, "levels: seq %u: RTL produced %zu levels, model %zu", seq, levels_.size(),
               model_levels);
      fail(text);
    }

    if (seq == overrun.seq && overrun.carrier >= 0) judge_overrun();

    erase_through(model.lanes, seq);
    erase_through(model.metrics, seq);
    erase_through(model.levels, seq);
    lanes_.clear();
    metrics_.clear();
    levels_.clear();
  }

  bool spoilable(uint32_t seq, int carrier, int position) const {
    return seq == overrun.seq && carrier == overrun.carrier && position >= overrun.from;
  }

  void judge_overrun() {
    char text[200];
    overrun.judged = true;
    if (overrun.lanes_differing == 0) {
      snprintf(text, sizeof text, "overrun: seq %u carrier %d: every lane result equals the model's", overrun.seq,
               overrun.carrier);
      fail(text);
      return;
    }
    printf("tb: overrun seq %u carrier %d: %llu lane results differ from position %d on, %zu codes' metrics\n",
           overrun.seq, overrun.carrier, (unsigned long long)overrun.lanes_differing, overrun.first_position,
           overrun.codes.size());
    if (overrun.from >= 0 && overrun.first_position != overrun.from) {
      snprintf(text, sizeof text, "overrun: seq %u carrier %d: first lane result that differs at position %d, "
               "expected at %d", overrun.seq, overrun.carrier, overrun.first_position, overrun.from);
      fail(text);
    }
  }

  template <typename Tap>
  static void erase_through(std::vector<Tap>& taps, uint32_t seq) {
    size_t kept = 0;
    for (size_t index = 0; index < taps.size(); ++index) {
      if (taps[index].seq > seq) taps[kept++] = taps[index];
    }
    taps.resize(kept);
  }

  std::array<std::array<std::vector<uint32_t>, 3>, 8> partial_;
  std::array<std::array<std::deque<std::vector<uint32_t>>, 3>, 8> rtl_windows_;
  std::array<std::array<std::deque<uad::WindowTap>, 3>, 8> model_windows_;
  std::map<LaneKey, std::pair<int16_t, int16_t>> lanes_;
  bool written_[8][3] = {};
  std::map<MetricKey, uint64_t> metrics_;
  std::map<LevelKey, LevelValue> levels_;
  bool run_active_ = false;
  uint32_t run_seq_ = 0;
  uint32_t last_seq_ = 0;
};

}  // namespace tb
