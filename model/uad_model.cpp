// Bit-exact model of the uplink access detector.
// Words are queued per antenna and run in slot order whenever the caller gives a time, so that
// subframe starts, window completions, processing starts and host accesses happen in the order
// the hardware sees them. Processing of a subframe is taken as instantaneous at its start, unless
// the caller gives the hardware's processing steps (follow_hardware).
#include "uad_model.h"

#include <algorithm>
#include <cstdio>
#include <deque>
#include <stdexcept>
#include <utility>

#include "uad_dsp.h"
#include "uad_regs.h"

namespace uad {

namespace {

constexpr int kBufferDepth = 1024;

enum class CommitState : uint32_t { kIdle = 0, kArmed = 1, kCaptured = 2 };

struct Settings {
  uint32_t window_start = 0;
  uint32_t carrier_enable = 7;
  uint32_t chan_shift = 0;
  std::array<uint32_t, kCarriers> code_enable{0xFF, 0xFF, 0xFF};
  std::array<uint32_t, kCarriers> beams{8, 8, 8};
  uint32_t npos = 0;
  dsp::ResolverSettings resolver;
  std::array<uint32_t, kCarriers * 64 * dsp::kBoundBins / 4> pair_bound{};
  std::array<uint32_t, kCarriers * 64> code_words{};
  std::array<uint32_t, kCarriers * 64> weights{};

  explicit Settings(int positions = 256) : npos(static_cast<uint32_t>(positions)) {
    for (int c = 0; c < kCarriers; ++c)
      for (int b = 0; b < 8; ++b) weights[c * 64 + b * 8 + b] = 32767u << 16;
  }
};

struct Antenna {
  dsp::LockState lock;
  dsp::FramerState framer;
  std::array<dsp::DelayLine, kCarriers> line;
  bool overflow_mark = false;
  bool window_open = false;
  int written = 0;
  std::array<std::array<int16_t, kBufferDepth>, kCarriers> buffer_i{};
  std::array<std::array<int16_t, kBufferDepth>, kCarriers> buffer_q{};
  std::deque<std::pair<uint64_t, uint32_t>> queue;

  // Lock search while the caller owns the lock decision
  int search_idles = 0;
  bool last_idle = false;
  bool any_word = false;
  uint64_t last_slot = 0;
};

struct Collection {
  uint32_t seq;
  uint64_t first;
  uint32_t mask;
};

// Report slot computed at the processing start and shown row by row as the hardware writes it
struct ShownReport {
  bool active = false;
  uint32_t base = 0;
  std::array<uint32_t, 0x100> words{};
  std::array<bool, 32> shown{};
};

struct Data {
  Params params;

  Settings shadow;
  Settings capture;
  Settings processing;
  CommitState commit = CommitState::kIdle;
  uint32_t armed_number = 0;
  uint32_t in_use_number = 0;
  uint32_t tag = 0;

  std::array<Antenna, kAntennas> antennas;

  uint32_t seq = 0;
  // Subframe starts that the hardware has not shown yet, and a commit armed meanwhile
  uint32_t unshown_starts = 0;
  bool armed_unshown = false;
  bool any_start = false;
  uint64_t last_start = 0;
  std::deque<Collection> collections;
  bool any_opened = false;
  uint32_t opened_seq = 0;

  std::array<uint32_t, kCarriers> restart{};
  std::array<uint64_t, kCarriers * kCodes> floors{};
  std::array<uint64_t, kCarriers * kCodes> previous_levels{};
  bool mask_known = false;
  uint32_t last_mask = 0;

  std::array<uint32_t, 512> report_table{};
  ShownReport shown;
  uint32_t sticky = 0;
  bool interrupt = false;
  std::array<bool, 2> clock_present{true, true};

  explicit Data(const Params& p)
      : params(p), shadow(p.positions()), capture(p.positions()), processing(p.positions()) {
    restart.fill(0xFF);
  }
};

}  // namespace

struct Detector::State : Data {
  using Data::Data;
};

std::array<uint32_t, 4> ReportEntry::words() const {
  return {(static_cast<uint32_t>(status & 3) << 30) | static_cast<uint32_t>(timing & 0x7FF),
          static_cast<uint32_t>(energy >> 8), static_cast<uint32_t>(peak >> 4),
          static_cast<uint32_t>(floor >> 4)};
}

Detector::Detector(const Params& params) : params_(params), state_(nullptr) {
  if (params.cols != 1 && params.cols != 2 && params.cols != 4 && params.cols != 8)
    throw std::invalid_argument("cols must be 1, 2, 4 or 8");
  if (params.window_samples() > kBufferDepth || params.window_chips < 1)
    throw std::invalid_argument("window does not fit the capture buffer");
  state_ = new State(params);
}

Detector::~Detector() { delete state_; }

namespace {

struct Engine {
  Data& s;
  Detector& d;
  const Params& params;

  int window_samples() const { return params.window_samples(); }

  bool any_framing() const {
    for (const Antenna& a : s.antennas)
      if (a.framer.framing != dsp::Framing::kUnframed) return true;
    return false;
  }

  void copy_capture() {
    s.capture.window_start = s.shadow.window_start;
    s.capture.carrier_enable = s.shadow.carrier_enable;
    s.capture.chan_shift = s.shadow.chan_shift;
  }

  void copy_processing() {
    for (int c = 0; c < kCarriers; ++c) {
      for (int k = 0; k < kCodes; ++k) {
        int base = c * 64 + k * 8;
        if (!std::equal(&s.shadow.code_words[base], &s.shadow.code_words[base + 8],
                        &s.processing.code_words[base]))
          s.restart[c] |= 1u << k;
      }
      bool weights_changed =
          !std::equal(&s.shadow.weights[c * 64], &s.shadow.weights[c * 64 + 64],
                      &s.processing.weights[c * 64]);
      bool beams_changed =
          dsp::effective_beams(s.shadow.beams[c]) != dsp::effective_beams(s.processing.beams[c]);
      if (weights_changed || beams_changed) s.restart[c] = 0xFF;
    }
    Settings next = s.shadow;
    next.window_start = s.processing.window_start;
    next.chan_shift = s.processing.chan_shift;
    s.processing = next;
    s.in_use_number = s.armed_number;
  }

  // A commit with no antenna in step and no collection open or queued is taken at once. An armed
  // commit gets both copies, a captured one the processing copy that its subframe will never make.
  // A captured commit whose capture copy disabled every carrier gets no window either, and it is
  // taken once a subframe has started after its tagged one.
  bool idle_commit_due() const {
    if (!s.collections.empty()) return false;
    if (s.commit != CommitState::kIdle && !any_framing()) return true;
    return s.commit == CommitState::kCaptured && (s.capture.carrier_enable & 7u) == 0 &&
           static_cast<int32_t>(s.seq - s.tag) > 0;
  }

  void idle_commit() {
    if (s.commit == CommitState::kArmed) copy_capture();
    copy_processing();
    s.commit = CommitState::kIdle;
  }

  void check_idle_commit() {
    if (!d.follow_hardware && idle_commit_due()) idle_commit();
  }

  bool processing_copy_due(const Collection& collection) const {
    return s.commit == CommitState::kCaptured && collection.seq >= s.tag;
  }

  void emit_windows(int antenna, int count) {
    if (!d.record_windows || count == 0) return;
    Antenna& a = s.antennas[antenna];
    for (int c = 0; c < kCarriers; ++c) {
      if (!((s.capture.carrier_enable >> c) & 1u)) continue;
      WindowTap tap;
      tap.seq = s.seq;
      tap.antenna = antenna;
      tap.carrier = c;
      tap.i.assign(a.buffer_i[c].begin(), a.buffer_i[c].begin() + count);
      tap.q.assign(a.buffer_q[c].begin(), a.buffer_q[c].begin() + count);
      d.windows.push_back(std::move(tap));
    }
  }

  void abort_window(int antenna) {
    Antenna& a = s.antennas[antenna];
    if (a.window_open) emit_windows(antenna, a.written);
    a.window_open = false;
    a.written = 0;
  }

  void framing_fault(int antenna) {
    s.sticky |= 1u << (16 + antenna);
    abort_window(antenna);
    check_idle_commit();
  }

  void subframe_start(uint64_t slot) {
    ++s.seq;
    if (d.follow_hardware) ++s.unshown_starts;
    s.any_start = true;
    s.last_start = slot;
    if (s.commit == CommitState::kArmed) {
      copy_capture();
      s.tag = s.seq;
      s.commit = CommitState::kCaptured;
    }
    check_idle_commit();
  }

  void window_complete(int antenna, uint64_t slot) {
    Antenna& a = s.antennas[antenna];
    bool valid = !a.overflow_mark;
    a.overflow_mark = false;
    emit_windows(antenna, a.written);
    a.window_open = false;
    a.written = 0;
    if (!valid) return;

    if (!s.collections.empty() && s.collections.back().seq == s.seq) {
      Collection& open = s.collections.back();
      if (slot < open.first + kCollectionSlots) open.mask |= 1u << antenna;
      return;
    }
    if (s.any_opened && s.opened_seq == s.seq) return;
    s.collections.push_back(Collection{s.seq, slot, 1u << antenna});
    s.any_opened = true;
    s.opened_seq = s.seq;
  }

  void sample(int antenna, const dsp::LinkSample& in, uint64_t slot) {
    Antenna& a = s.antennas[antenna];
    dsp::FramerResult framed = dsp::framer_sample(a.framer, in.subframe_start);
    if (framed.fault) framing_fault(antenna);

    if (in.subframe_start && a.framer.framing != dsp::Framing::kUnframed &&
        (!s.any_start || slot - s.last_start >= kHoldoffSlots))
      subframe_start(slot);

    if (in.subframe_start) {
      abort_window(antenna);
      a.window_open = a.framer.framing == dsp::Framing::kFramed;
    }

    for (int c = 0; c < kCarriers; ++c) {
      int mixed_i, mixed_q;
      dsp::mix(c, framed.n, in.i, in.q, &mixed_i, &mixed_q);
      a.line[c].push(mixed_i, mixed_q);
    }

    uint32_t carriers = s.capture.carrier_enable & 7u;
    if (!a.window_open || carriers == 0 || (framed.n & 1u)) return;
    int nwin = window_samples();
    int start = static_cast<int>(std::min<uint32_t>(s.capture.window_start & 0x3FFFu,
                                                    window_start_limit(params)));
    int k = static_cast<int>(framed.n / 2) - start;
    if (k < 0 || k >= nwin) return;

    int shift = static_cast<int>(s.capture.chan_shift & 0x1Fu);
    for (int c = 0; c < kCarriers; ++c) {
      if (!((carriers >> c) & 1u)) continue;
      int64_t z_i, z_q;
      dsp::filter_output(a.line[c], &z_i, &z_q);
      a.buffer_i[c][k] = static_cast<int16_t>(dsp::scale_output(z_i, shift));
      a.buffer_q[c][k] = static_cast<int16_t>(dsp::scale_output(z_q, shift));
    }
    a.written = k + 1;
    if (k == nwin - 1) window_complete(antenna, slot);
  }

  void receive(int antenna, uint32_t word, uint64_t slot) {
    Antenna& a = s.antennas[antenna];
    dsp::LinkSample in;
    dsp::WordKind kind = dsp::decode_word(word, &in);
    a.any_word = true;
    a.last_slot = slot;
    a.last_idle = kind == dsp::WordKind::kIdle;

    // The receiver's bit alignment is not modelled, so with follow_hardware the caller decides
    // when an unlocked link locks. The idles are still counted to check that decision.
    if (d.follow_hardware && !a.lock.locked) {
      if (kind == dsp::WordKind::kError) a.search_idles = 0;
      if (kind == dsp::WordKind::kIdle) ++a.search_idles;
      if (dsp::framer_drop(a.framer)) framing_fault(antenna);
      return;
    }
    dsp::LockEvent event = dsp::lock_step(a.lock, kind);

    if (event == dsp::LockEvent::kLocked) dsp::framer_relock(a.framer);
    if (event == dsp::LockEvent::kLost) s.sticky |= 1u << (8 + antenna);
    if (!a.lock.locked) {
      if (dsp::framer_drop(a.framer)) framing_fault(antenna);
      return;
    }
    if (kind == dsp::WordKind::kSample) sample(antenna, in, slot);
  }

  void process(const Collection& collection);

  void run_processing(uint64_t limit) {
    if (d.follow_hardware) return;
    while (!s.collections.empty() && s.collections.front().first + kCollectionSlots <= limit) {
      Collection next = s.collections.front();
      s.collections.pop_front();
      process(next);
      check_idle_commit();
    }
  }

  void flush(uint64_t limit) {
    for (;;) {
      int pick = -1;
      uint64_t earliest = 0;
      for (int a = 0; a < kAntennas; ++a) {
        const auto& queue = s.antennas[a].queue;
        if (queue.empty() || queue.front().first > limit) continue;
        if (pick < 0 || queue.front().first < earliest) {
          pick = a;
          earliest = queue.front().first;
        }
      }
      if (pick < 0) break;
      std::pair<uint64_t, uint32_t> item = s.antennas[pick].queue.front();
      s.antennas[pick].queue.pop_front();
      run_processing(item.first);
      receive(pick, item.second, item.first);
    }
    run_processing(limit);
  }

  void drop_link(int antenna) {
    Antenna& a = s.antennas[antenna];
    a.lock = dsp::LockState();
    a.search_idles = 0;
    if (dsp::framer_drop(a.framer)) framing_fault(antenna);
    abort_window(antenna);
  }

  void reset() {
    Params params_copy = s.params;
    std::array<Antenna, kAntennas> kept;
    for (int a = 0; a < kAntennas; ++a) {
      Antenna& old = s.antennas[a];
      kept[a].lock = old.lock;
      kept[a].search_idles = old.search_idles;
      kept[a].last_idle = old.last_idle;
      kept[a].any_word = old.any_word;
      kept[a].last_slot = old.last_slot;
      kept[a].buffer_i = old.buffer_i;
      kept[a].buffer_q = old.buffer_q;
      kept[a].queue = std::move(old.queue);
    }
    std::array<uint32_t, 512> table = s.report_table;
    std::array<bool, 2> clocks = s.clock_present;

    Data fresh(params_copy);
    fresh.antennas = std::move(kept);
    fresh.report_table = table;
    fresh.clock_present = clocks;
    s = std::move(fresh);
  }
};

void Engine::process(const Collection& collection) {
  if (!d.follow_hardware && processing_copy_due(collection)) {
    copy_processing();
    s.commit = CommitState::kIdle;
  }

  uint32_t mask = collection.mask;
  if (!s.mask_known || mask != s.last_mask) s.restart.fill(0xFF);
  s.mask_known = true;
  s.last_mask = mask;

  const Settings& cfg = s.processing;
  SubframeReport report;
  report.seq = collection.seq;
  report.config = static_cast<uint8_t>(s.in_use_number);
  report.antenna_mask = static_cast<uint8_t>(mask);
  report.carriers = static_cast<uint8_t>(cfg.carrier_enable & 7u);

  int positions = std::min<int>(std::max<int>(cfg.npos & 0x3FFu, 2), params.positions());
  int cols = params.cols;
  std::vector<uint64_t> profile(static_cast<size_t>(cols) * positions);
  std::vector<dsp::ConjCode> codes(cols);
  constexpr int kHalf = kBufferDepth / 2;
  std::vector<std::array<int16_t, kBufferDepth>> packed_i(kAntennas), packed_q(kAntennas);
  int32_t y_i[8][kAntennas];
  int32_t y_q[8][kAntennas];

  for (int c = 0; c < kCarriers; ++c) {
    if (!((cfg.carrier_enable >> c) & 1u)) continue;

    for (int a = 0; a < kAntennas; ++a) {
      dsp::pack_by_parity(s.antennas[a].buffer_i[c].data(), kBufferDepth, packed_i[a].data());
      dsp::pack_by_parity(s.antennas[a].buffer_q[c].data(), kBufferDepth, packed_q[a].data());
    }

    std::array<dsp::Weight, 64> weights;
    for (int w = 0; w < 64; ++w) weights[w] = dsp::weight_from_word(cfg.weights[c * 64 + w]);
    int beams = dsp::effective_beams(cfg.beams[c]);
    uint32_t enable = cfg.code_enable[c] & 0xFFu;
    std::array<dsp::CodeResult, kCodes> results{};
    bool enabled[kCodes];
    for (int k = 0; k < kCodes; ++k) enabled[k] = (enable >> k) & 1u;

    for (int first = 0; first < kCodes; first += cols) {
      if (!((enable >> first) & ((1u << cols) - 1u))) continue;
      for (int column = 0; column < cols; ++column)
        codes[column] = dsp::conj_code(dsp::chips_from_words(&cfg.code_words[c * 64 + (first + column) * 8]));

      // Passes
      for (int p = 0; p < positions; ++p) {
        int offset = (p & 1) * kHalf + p / 2;
        for (int column = 0; column < cols; ++column) {
          for (int a = 0; a < kAntennas; ++a) {
            dsp::correlate_packed(&packed_i[a][offset], &packed_q[a][offset], codes[column],
                                  &y_i[column][a], &y_q[column][a]);
            if (d.record_lanes)
              d.lanes.push_back(LaneTap{collection.seq, c, first + column, p, a,
                                        static_cast<int16_t>(y_i[column][a]),
                                        static_cast<int16_t>(y_q[column][a])});
          }
        }
        for (int column = 0; column < cols; ++column) {
          uint64_t metric = dsp::stored_metric(
              dsp::combine_metric(y_i[column], y_q[column], weights.data(), beams, mask));
          profile[static_cast<size_t>(column) * positions + p] = metric;
          if (d.record_metrics)
            d.metrics.push_back(MetricTap{collection.seq, c, first + column, p, metric});
        }
      }

      // Resolve the group
      for (int column = 0; column < cols; ++column) {
        int k = first + column;
        if (!enabled[k]) continue;
        bool restart = (s.restart[c] >> k) & 1u;
        dsp::CodeResult& result = results[k];
        result = dsp::resolve_profile(&profile[static_cast<size_t>(column) * positions], positions,
                                      cfg.resolver, s.floors[c * kCodes + k],
                                      s.previous_levels[c * kCodes + k], restart);
        s.floors[c * kCodes + k] = result.floor;
        s.previous_levels[c * kCodes + k] = result.level.level;
        d.levels.push_back(LevelTap{collection.seq, c, k, result.level.mean, result.level.level,
                                    result.floor, result.effective, restart});
      }
    }

    dsp::leakage_guard(results.data(), enabled, kCodes, cfg.resolver, &cfg.pair_bound[c * 64 * dsp::kBoundBins / 4]);

    // Restart flags of codes that were not processed wait for their next subframe
    s.restart[c] &= ~enable;

    for (int k = 0; k < kCodes; ++k) {
      report.enabled[c * kCodes + k] = enabled[k];
      if (!enabled[k]) continue;
      const dsp::CodeResult& result = results[k];
      ReportEntry& entry = report.entries[c][k];
      entry.status = result.status;
      entry.timing = result.status == dsp::kAccepted ? result.timing : 0;
      entry.energy = result.energy;
      entry.peak = result.peak;
      entry.floor = result.effective;
      entry.position = result.position;
    }
  }

  // Report slot, entries of enabled carriers and the header. Words h2 and h3 are hardware cycle
  // counts and stay zero here.
  std::array<uint32_t, 0x100> slot{};
  for (int c = 0; c < kCarriers; ++c) {
    if (!((report.carriers >> c) & 1u)) continue;
    for (int k = 0; k < kCodes; ++k) {
      std::array<uint32_t, 4> words = report.entries[c][k].words();
      for (int i = 0; i < 4; ++i) slot[0x10 + (c * 8 + k) * 4 + i] = words[i];
    }
  }
  slot[1] = report.config | (uint32_t{report.antenna_mask} << 8) | (uint32_t{report.carriers} << 16);
  slot[0] = report.seq;

  // The slot reads zero from the processing start until each row is written
  uint32_t base = (report.seq & 1u) * 0x100;
  std::fill(&s.report_table[base], &s.report_table[base + 0x100], 0u);
  if (d.follow_hardware) {
    s.shown = ShownReport();
    s.shown.active = true;
    s.shown.base = base;
    s.shown.words = slot;
  } else {
    std::copy(slot.begin(), slot.end(), &s.report_table[base]);
    s.interrupt = true;
  }
  d.reports.push_back(report);
}

}  // namespace

void Detector::push_word(int antenna, uint32_t word, uint64_t slot) {
  state_->antennas.at(antenna).queue.emplace_back(slot, word);
}

void Detector::advance(uint64_t slot) { Engine{*state_, *this, params_}.flush(slot); }

void Detector::link_down(int antenna, uint64_t slot) {
  Engine engine{*state_, *this, params_};
  engine.flush(slot);
  engine.drop_link(antenna);
}

bool Detector::link_locked(int antenna, uint64_t slot) {
  Engine{*state_, *this, params_}.flush(slot);
  Antenna& a = state_->antennas.at(antenna);
  if (a.lock.locked) return !follow_hardware;
  bool fits = a.any_word && a.last_slot == slot && a.last_idle && a.search_idles >= dsp::kLockIdles;
  a.lock = dsp::LockState();
  a.lock.locked = true;
  a.search_idles = 0;
  dsp::framer_relock(a.framer);
  return fits || !follow_hardware;
}

void Detector::force_overflow(int antenna, uint64_t slot) {
  Engine{*state_, *this, params_}.flush(slot);
  state_->antennas.at(antenna).overflow_mark = true;
  state_->sticky |= 1u << antenna;
}

void Detector::clock_state(int group, bool present, uint64_t slot) {
  Engine engine{*state_, *this, params_};
  engine.flush(slot);
  if (state_->clock_present.at(group) && !present) {
    state_->sticky |= 1u << (24 + group);
    for (int a = 4 * group; a < 4 * group + 4; ++a) engine.drop_link(a);
  }
  state_->clock_present.at(group) = present;
}

void Detector::soft_reset(uint64_t slot) {
  Engine engine{*state_, *this, params_};
  engine.flush(slot);
  engine.reset();
}

bool Detector::interrupt() const { return state_->interrupt; }

std::string Detector::hardware_step(Step step, uint64_t slot, uint32_t seq, int carrier, int code) {
  Engine engine{*state_, *this, params_};
  engine.flush(slot);
  Data& s = *state_;
  char text[200];

  switch (step) {
    case Step::kSubframeStart: {
      if (s.unshown_starts == 0 || seq != s.seq - s.unshown_starts + 1) {
        snprintf(text, sizeof text, "subframe start of SEQ %u, the model has started SEQ %u and shown SEQ %u", seq,
                 s.seq, s.seq - s.unshown_starts);
        return text;
      }
      --s.unshown_starts;

      // A commit armed after the model's own start but before the hardware's is captured here. That
      // is exact only while no window sample has been written since the start.
      if (s.armed_unshown && s.unshown_starts == 0) {
        s.armed_unshown = false;
        for (const Antenna& a : s.antennas) {
          if (a.window_open && a.written > 0) {
            snprintf(text, sizeof text, "commit captured at SEQ %u after its window samples were written", seq);
            return text;
          }
        }
        if (s.commit == CommitState::kArmed) {
          engine.copy_capture();
          s.tag = s.seq;
          s.commit = CommitState::kCaptured;
        }
      }
      return "";
    }

    case Step::kCopyDone: {
      if (!s.collections.empty() && s.collections.front().first + kCollectionSlots <= slot &&
          engine.processing_copy_due(s.collections.front())) {
        engine.copy_processing();
        s.commit = CommitState::kIdle;
        return "";
      }
      if (engine.idle_commit_due()) {
        engine.idle_commit();
        return "";
      }
      snprintf(text, sizeof text,
               "settings copy that the model does not expect (commit state %u, %zu collections, tag %u)",
               static_cast<unsigned>(s.commit), s.collections.size(), s.tag);
      return text;
    }

    case Step::kBegin: {
      if (s.collections.empty()) {
        snprintf(text, sizeof text, "processing of SEQ %u began, the model has no collection", seq);
        return text;
      }
      Collection next = s.collections.front();
      if (next.seq != seq || next.first + kCollectionSlots > slot) {
        snprintf(text, sizeof text,
                 "processing of SEQ %u began at slot %llu, the model's next is SEQ %u, closing at slot %llu", seq,
                 static_cast<unsigned long long>(slot), next.seq,
                 static_cast<unsigned long long>(next.first + kCollectionSlots));
        return text;
      }
      if (engine.processing_copy_due(next)) {
        snprintf(text, sizeof text, "processing of SEQ %u began without the settings copy of tag %u", seq, s.tag);
        return text;
      }
      s.collections.pop_front();
      engine.process(next);
      return "";
    }

    case Step::kEntry:
    case Step::kHeader: {
      ShownReport& shown = s.shown;
      if (!shown.active) return "report row written while the model has no report in progress";
      if (step == Step::kEntry) {
        int row = 4 + carrier * 8 + code;
        if (carrier < 0 || carrier >= kCarriers || code < 0 || code >= kCodes) return "report entry out of range";
        std::copy(&shown.words[row * 4], &shown.words[row * 4 + 4], &s.report_table[shown.base + row * 4]);
        shown.shown[row] = true;
        return "";
      }
      for (int row = 4; row < 28; ++row) {
        bool written = shown.words[row * 4] | shown.words[row * 4 + 1] | shown.words[row * 4 + 2] |
                       shown.words[row * 4 + 3];
        if (written && !shown.shown[row]) {
          snprintf(text, sizeof text, "header of SEQ %u written before the entry of carrier %d code %d",
                   shown.words[0], (row - 4) / 8, (row - 4) % 8);
          return text;
        }
      }
      std::copy(&shown.words[0], &shown.words[4], &s.report_table[shown.base]);
      shown.active = false;
      s.interrupt = true;
      return "";
    }
  }
  return "unknown step";
}

ReplyStatus Detector::write(uint16_t address, uint32_t data, uint64_t slot) {
  Engine engine{*state_, *this, params_};
  engine.flush(slot);
  Data& s = *state_;
  bool busy = s.commit != CommitState::kIdle;

  switch (address) {
    case reg::kControl:
      if (data & reg::kControlSoftReset) {
        engine.reset();
        return ReplyStatus::kOk;
      }
      for (int group = 0; group < 2; ++group)
        if (data & (reg::kControlGroupA << group))
          for (int a = 4 * group; a < 4 * group + 4; ++a) engine.drop_link(a);
      return ReplyStatus::kOk;
    case reg::kCommit:
      if (busy) return ReplyStatus::kRefused;
      s.armed_number = data & 0xFFu;
      s.commit = CommitState::kArmed;
      s.armed_unshown = s.unshown_starts > 0;
      engine.check_idle_commit();
      return ReplyStatus::kOk;
    case reg::kSticky:
      s.sticky &= ~data;
      return ReplyStatus::kOk;
    case reg::kDebug:
      for (int a = 0; a < kAntennas; ++a) {
        if ((data >> a) & 1u) {
          s.antennas[a].overflow_mark = true;
          s.sticky |= 1u << a;
        }
      }
      return ReplyStatus::kOk;
    case reg::kReportAck:
      s.interrupt = false;
      return ReplyStatus::kOk;
    default:
      break;
  }

  uint32_t* field = nullptr;
  uint32_t width_mask = 0xFFFFFFFFu;
  Settings& sh = s.shadow;
  if (address == reg::kWindowStart) {
    field = &sh.window_start;
    width_mask = 0x3FFF;
  } else if (address == reg::kCarrierEnable) {
    field = &sh.carrier_enable;
    width_mask = 0x7;
  } else if (address == reg::kChanShift) {
    field = &sh.chan_shift;
    width_mask = 0x1F;
  } else if (address >= reg::kCodeEnable && address < reg::kCodeEnable + kCarriers) {
    field = &sh.code_enable[address - reg::kCodeEnable];
    width_mask = 0xFF;
  } else if (address >= reg::kBeams && address < reg::kBeams + kCarriers) {
    field = &sh.beams[address - reg::kBeams];
    width_mask = 0xF;
  } else if (address == reg::kNpos) {
    field = &sh.npos;
    width_mask = 0x3FF;
  } else if (address == reg::kThreshold) {
    field = &sh.resolver.threshold;
    width_mask = 0xFFFF;
  } else if (address == reg::kEnergyWindow) {
    field = &sh.resolver.energy_window;
    width_mask = 0x1F;
  } else if (address == reg::kMultipathWindow) {
    field = &sh.resolver.multipath_window;
    width_mask = 0x1FF;
  } else if (address == reg::kCollisionRatio) {
    field = &sh.resolver.collision_ratio;
    width_mask = 0x1FF;
  } else if (address == reg::kTimingFraction) {
    field = &sh.resolver.timing_fraction;
    width_mask = 0x1FF;
  } else if (address == reg::kLeakageRatio) {
    field = &sh.resolver.leakage_ratio;
    width_mask = 0x1FF;
  } else if (address == reg::kFloorShift) {
    field = &sh.resolver.floor_shift;
    width_mask = 0x7;
  } else if (address == reg::kCensor) {
    field = &sh.resolver.censor;
    width_mask = 0xFFFF;
  } else if (address == reg::kTimingOffset) {
    field = &sh.resolver.timing_offset;
    width_mask = 0xFFF;
  } else if (address == reg::kExcessWindows) {
    field = &sh.resolver.excess_windows;
    width_mask = 0x7;
  } else if (address == reg::kGuardShare) {
    field = &sh.resolver.guard_share;
    width_mask = 0x1FF;
  } else if (address == reg::kFloorMode) {
    field = &sh.resolver.floor_mode;
    width_mask = 0x1;
  } else if (address == reg::kFloorFall) {
    field = &sh.resolver.floor_fall;
    width_mask = 0x1FF;
  } else if (address >= reg::kPairBound && address < reg::kPairBound + kCarriers * 0x400) {
    field = &sh.pair_bound[address - reg::kPairBound];
  } else if (address >= 0x1000 && address < 0x1000 + kCarriers * 0x40) {
    field = &sh.code_words[address - 0x1000];
  } else if (address >= 0x2000 && address < 0x2000 + kCarriers * 0x40) {
    field = &sh.weights[address - 0x2000];
  }

  if (!field) return ReplyStatus::kBadAddress;
  if (busy) return ReplyStatus::kRefused;
  *field = data & width_mask;
  return ReplyStatus::kOk;
}

ReplyStatus Detector::read(uint16_t address, uint32_t* data, uint64_t slot) {
  Engine{*state_, *this, params_}.flush(slot);
  Data& s = *state_;
  const Settings& sh = s.shadow;
  uint32_t value = 0;
  ReplyStatus status = ReplyStatus::kOk;

  if (address == reg::kId) {
    value = reg::kIdValue;
  } else if (address == reg::kParams) {
    value = static_cast<uint32_t>(8 * params_.cols) |
            (static_cast<uint32_t>(params_.window_chips & 0xFF) << 8) |
            (static_cast<uint32_t>(kCodes) << 16);
  } else if (address == reg::kControl || address == reg::kDebug || address == reg::kReportAck) {
    value = 0;
  } else if (address == reg::kCommit) {
    CommitState shown = s.commit;
    if (shown == CommitState::kCaptured && s.tag > s.seq - s.unshown_starts) shown = CommitState::kArmed;
    value = s.in_use_number | (s.armed_number << 8) | (static_cast<uint32_t>(shown) << 16);
  } else if (address == reg::kStatus) {
    for (int a = 0; a < kAntennas; ++a) {
      if (s.antennas[a].lock.locked) value |= 1u << a;
      if (s.antennas[a].framer.framing == dsp::Framing::kFramed) value |= 1u << (8 + a);
    }
    value |= (s.clock_present[0] ? 1u << 16 : 0u) | (s.clock_present[1] ? 1u << 17 : 0u);
    value |= (s.mask_known ? s.last_mask : 0u) << 18;
  } else if (address == reg::kSticky) {
    value = s.sticky;
  } else if (address == reg::kSeq) {
    value = s.seq - s.unshown_starts;
  } else if (address == reg::kWindowStart) {
    value = sh.window_start;
  } else if (address == reg::kCarrierEnable) {
    value = sh.carrier_enable;
  } else if (address == reg::kChanShift) {
    value = sh.chan_shift;
  } else if (address >= reg::kCodeEnable && address < reg::kCodeEnable + kCarriers) {
    value = sh.code_enable[address - reg::kCodeEnable];
  } else if (address >= reg::kBeams && address < reg::kBeams + kCarriers) {
    value = sh.beams[address - reg::kBeams];
  } else if (address == reg::kNpos) {
    value = sh.npos;
  } else if (address == reg::kThreshold) {
    value = sh.resolver.threshold;
  } else if (address == reg::kEnergyWindow) {
    value = sh.resolver.energy_window;
  } else if (address == reg::kMultipathWindow) {
    value = sh.resolver.multipath_window;
  } else if (address == reg::kCollisionRatio) {
    value = sh.resolver.collision_ratio;
  } else if (address == reg::kTimingFraction) {
    value = sh.resolver.timing_fraction;
  } else if (address == reg::kLeakageRatio) {
    value = sh.resolver.leakage_ratio;
  } else if (address == reg::kFloorShift) {
    value = sh.resolver.floor_shift;
  } else if (address == reg::kCensor) {
    value = sh.resolver.censor;
  } else if (address == reg::kTimingOffset) {
    value = sh.resolver.timing_offset;
  } else if (address == reg::kExcessWindows) {
    value = sh.resolver.excess_windows;
  } else if (address == reg::kGuardShare) {
    value = sh.resolver.guard_share;
  } else if (address == reg::kFloorMode) {
    value = sh.resolver.floor_mode;
  } else if (address == reg::kFloorFall) {
    value = sh.resolver.floor_fall;
  } else if (address >= reg::kPairBound && address < reg::kPairBound + kCarriers * 0x400) {
    value = sh.pair_bound[address - reg::kPairBound];
  } else if (address >= 0x1000 && address < 0x1000 + kCarriers * 0x40) {
    value = sh.code_words[address - 0x1000];
  } else if (address >= 0x2000 && address < 0x2000 + kCarriers * 0x40) {
    value = sh.weights[address - 0x2000];
  } else if (address >= 0x4000 && address < 0x4200 &&
             ((address & 0xFF) < 4 || ((address & 0xFF) >= 0x10 && (address & 0xFF) < 0x70))) {
    value = s.report_table[address - 0x4000];
  } else {
    status = ReplyStatus::kBadAddress;
  }

  if (data) *data = value;
  return status;
}

}  // namespace uad
