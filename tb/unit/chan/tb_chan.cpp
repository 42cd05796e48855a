// Unit testbench of uad_chan against the channelizer reference
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vuad_chan.h"
#include "chan_ref.h"
#include "uad_dsp.h"
#include "verilated.h"

namespace {

#ifndef CHAN_NWIN
#define CHAN_NWIN 538
#endif

// Core cycles per chip: 44 at 56.32 MHz, 40 at 51.2 MHz
#ifndef CHAN_CHIP_CYCLES
#define CHAN_CHIP_CYCLES 44
#endif

constexpr int kWindow = CHAN_NWIN;
constexpr int kStartLimit = 12800 - kWindow - 16;
constexpr int kChipCycles = CHAN_CHIP_CYCLES;

// The core clock is kChipCycles x 1.28 MHz, and the link's word slots come at 7.5 MHz
constexpr double kCyclesPerSlot = kChipCycles * 1.28 / 7.5;

// A sample reaches the elastic buffer this many cycles after smp_valid, so an overflow_event seen
// kDropLatency cycles after a sample without a force in between means that sample was dropped.
constexpr int kDropLatency = 0;

// New capture settings reach the inputs this many cycles after the subframe start sample. The
// sequencer takes 2, and uad_chan samples them 17 cycles after the sample at the earliest, so the
// testbench uses the latest value that still works.
constexpr int kSettingsDelay = 17;

// With 15 cycles per sample pair and at least 6.8 cycles between link samples (7.5 at 56.32 MHz),
// the buffer never holds more than a few samples. Four leaves room for the link FIFO handing over
// samples back to back.
constexpr int kBacklogBound = 4;

enum class Data { kRandom, kFullScale, kMatched };

struct Subframe {
  int length = 1400;
  chanref::Settings settings{100, 7, 12};
  bool framed = true;
  int framing_drop = -1;
  int force_overflow = -1;
  int flood_begin = -1;
  int flood_end = -1;
  Data data = Data::kRandom;
  uint32_t seed = 1;
  int tag = -1;
};

struct Stream {
  std::string name;
  int preroll = 0;
  int gap = 0;
  double ppm = 0;
  bool check_backlog = false;
  // Core reset of reset_cycles cycles when sample reset_at arrives; samples arriving meanwhile are lost
  int reset_at = -1;
  int reset_cycles = 0;
  std::vector<Subframe> subframes;
};

struct Drive {
  chanref::Sample sample;
  bool flood = false;
  bool force = false;
  int subframe = -1;
};

struct Window {
  int tag;
  std::vector<chanref::Write> writes;
};

// The same samples through the step functions of the bit-exact model
class ModelChannel {
 public:
  // Outputs of the three carriers for an even sample, packed as in the capture buffer
  std::array<uint32_t, 3> push(const chanref::Sample& s, int shift) {
    std::array<uint32_t, 3> out{};
    for (int c = 0; c < 3; c++) {
      int mixed_i, mixed_q;
      uad::dsp::mix(c, uint32_t(s.n), s.i, s.q, &mixed_i, &mixed_q);
      lines_[c].push(mixed_i, mixed_q);
      if (s.n % 2 != 0) continue;
      int64_t z_i, z_q;
      uad::dsp::filter_output(lines_[c], &z_i, &z_q);
      int y_i = uad::dsp::scale_output(z_i, shift), y_q = uad::dsp::scale_output(z_q, shift);
      out[c] = (uint32_t(y_i) & 0x1FF) << 9 | (uint32_t(y_q) & 0x1FF);
    }
    return out;
  }

 private:
  uad::dsp::DelayLine lines_[3];
};

int failures = 0;
std::map<std::string, int> failures_by_check;

// Print the first few failures of every check, so that one flood does not hide another check
void fail(const char* what, uint64_t cycle, const std::string& detail) {
  if (failures_by_check[what]++ < 5)
    std::printf("FAIL %s at cycle %llu: %s\n", what, (unsigned long long)cycle, detail.c_str());
  failures++;
}

class Bench {
 public:
  Bench() : top_(std::make_unique<Vuad_chan>()), ref_(kWindow), rng_(12345) {
    // Inputs start at random values in the random-start build, so every one is driven first
    top_->clk_core = 0;
    top_->rst_core_n = 0;
    top_->smp_valid = 0;
    top_->force_ovf = 0;
    top_->rd_en = 0;
    top_->smp_sf = 0;
    top_->framed = 0;
    top_->chan_shift = 0;
    top_->window_start = 0;
    top_->carrier_enable = 0;
    top_->eval();
    for (int i = 0; i < 4; i++) tick();
    top_->rst_core_n = 1;
    tick();
  }

  void run(const Stream& stream) {
    std::printf("stream %s: %zu subframes, %+.0f ppm, NWIN %d, %.3f cycles per slot\n", stream.name.c_str(),
                stream.subframes.size(), stream.ppm, kWindow, kCyclesPerSlot);
    std::vector<Drive> drives = build(stream);
    std::vector<uint64_t> arrival = schedule(stream, drives);
    int max_backlog = 0;
    int overflows_before = dropped_ + forced_;

    size_t next = 0;
    while (next < drives.size() || !pending_.empty() || !reads_.empty()) {
      const uint64_t now = cycle_;
      top_->smp_valid = 0;
      top_->force_ovf = 0;
      if (stream.reset_at >= 0 && next == size_t(stream.reset_at) && arrival[next] == now) {
        reset_in_traffic(stream, drives, arrival, next);
        continue;
      }
      if (next < drives.size() && arrival[next] == now) {
        const Drive& d = drives[next];
        top_->smp_valid = 1;
        top_->smp_sf = d.sample.sf;
        top_->smp_i = d.sample.i & 0xFFF;
        top_->smp_q = d.sample.q & 0xFFF;
        top_->smp_n = d.sample.n;
        top_->framed = d.sample.framed;
        if (d.force) {
          top_->force_ovf = 1;
          force_cycles_.insert(now);
          ref_.force_overflow();
          forced_++;
        }
        if (d.sample.sf) {
          settings_due_ = {now + kSettingsDelay, stream.subframes[d.subframe].settings};
          starts_driven_++;
        }
        pending_.push_back({now, d});
        next++;
      } else if (next < drives.size() && arrival[next] < now) {
        fail("schedule", now, "arrival in the past");
        return;
      }
      if (settings_due_.first == now) {
        top_->chan_shift = settings_due_.second.shift;
        top_->window_start = settings_due_.second.window_start;
        top_->carrier_enable = settings_due_.second.carrier_enable;
      }
      drive_read();

      tick();
      max_backlog = std::max<int>(max_backlog, top_->backlog);
      observe(stream);
      if (cycle_ > 400000000ull) {
        fail("timeout", cycle_, "stream did not drain");
        return;
      }
    }
    for (int i = 0; i < 64; i++) {
      top_->smp_valid = 0;
      drive_read();
      tick();
      observe(stream);
    }

    std::printf("  max backlog %d, overflow events %d\n", max_backlog, dropped_ + forced_ - overflows_before);
    if (stream.check_backlog) {
      if (max_backlog > kBacklogBound) fail("backlog", cycle_, "max " + std::to_string(max_backlog));
      if (dropped_ + forced_ != overflows_before) fail("backlog", cycle_, "overflow during the rate run");
    }
    max_backlog_seen_ = std::max(max_backlog_seen_, max_backlog);
  }

  // The reset drops every sample in flight and every queued read, and the channelizer starts again
  // as after power-up, so the reference and the model start afresh too. A write shown in the cycle
  // before the reset never reaches the RAM, because the reset clears its enable.
  void reset_in_traffic(const Stream& stream, const std::vector<Drive>& drives, const std::vector<uint64_t>& arrival,
                        size_t& next) {
    std::printf("  core reset of %d cycles at sample %zu\n", stream.reset_cycles, next);
    top_->rst_core_n = 0;
    top_->rd_en = 0;
    top_->eval();
    for (int k = 0; k < stream.reset_cycles; k++) {
      while (next < drives.size() && arrival[next] <= cycle_) {
        if (drives[next].sample.sf) starts_driven_++;
        next++;
      }
      tick();
    }
    pending_.clear();
    ref_ = chanref::Channelizer(kWindow);
    model_ = ModelChannel();
    current_subframe_ = -1;
    done_subframes_.clear();
    done_starts_.clear();
    reads_.clear();
    read_now_ = {false, 0};
    read_last_ = {false, 0};
    tap_last_.first = false;
    window_writes_.clear();
    resets_++;
    top_->rst_core_n = 1;
    top_->eval();
  }

  void finish() {
    if (!ref_.writes.empty()) fail("writes", cycle_, std::to_string(ref_.writes.size()) + " expected writes missing");
    if (!ref_.dones.empty()) fail("done", cycle_, std::to_string(ref_.dones.size()) + " expected window completions missing");

    // Coverage of the required cases
    for (int s = 0; s < 32; s++)
      if (!shifts_.count(s)) fail("coverage", cycle_, "shift " + std::to_string(s) + " never written");
    for (int rail = 0; rail < 2; rail++) {
      if (!rails_[rail][0]) fail("coverage", cycle_, std::string(rail ? "Q" : "I") + " never at -255");
      if (!rails_[rail][1]) fail("coverage", cycle_, std::string(rail ? "Q" : "I") + " never at +255");
    }
    for (int c = 0; c < 3; c++)
      if (carrier_writes_[c] == 0) fail("coverage", cycle_, "carrier " + std::to_string(c) + " never written");
    if (valid_windows_ < 30) fail("coverage", cycle_, "too few valid windows");
    if (invalid_windows_ < 4) fail("coverage", cycle_, "too few invalid windows");
    if (forced_ == 0 || dropped_ == 0) fail("coverage", cycle_, "overflow not seen both forced and real");
    if (reads_checked_ < 50000) fail("coverage", cycle_, "too few reads checked");
    if (resets_ == 0) fail("coverage", cycle_, "no reset in mid-traffic");

    // Windows with the same tag started from different stream phases and must match
    std::map<int, std::vector<const Window*>> by_tag;
    for (const Window& w : windows_)
      if (w.tag >= 0) by_tag[w.tag].push_back(&w);
    int compared = 0;
    for (auto& [tag, list] : by_tag) {
      for (size_t k = 1; k < list.size(); k++) {
        bool same = list[k]->writes.size() == list[0]->writes.size();
        for (size_t j = 0; same && j < list[0]->writes.size(); j++)
          same = list[k]->writes[j].data == list[0]->writes[j].data && list[k]->writes[j].addr == list[0]->writes[j].addr;
        if (!same) fail("restart", cycle_, "window tag " + std::to_string(tag) + " differs after the restart");
        compared++;
      }
    }
    if (compared == 0) fail("restart", cycle_, "no restarted window to compare");

    std::printf("summary: %llu cycles, %llu writes, %d valid and %d invalid windows, %llu reads, "
                "%d forced and %d real overflows, max backlog %d, filter peak |z| %lld\n",
                (unsigned long long)cycle_, (unsigned long long)writes_checked_, valid_windows_, invalid_windows_,
                (unsigned long long)reads_checked_, forced_, dropped_, max_backlog_seen_, (long long)ref_.peak());
  }

 private:
  std::vector<Drive> build(const Stream& stream) {
    std::vector<Drive> drives;
    std::uniform_int_distribution<int> any(-2048, 2047);
    for (int j = 0; j < stream.preroll; j++) {
      Drive d;
      d.sample = {any(rng_), any(rng_), j, false, false};
      drives.push_back(d);
    }
    for (size_t f = 0; f < stream.subframes.size(); f++) {
      const Subframe& sub = stream.subframes[f];
      std::mt19937 data_rng(sub.seed);
      std::uniform_int_distribution<int> sample(-2048, 2047);
      std::bernoulli_distribution coin(0.5);
      bool framed = sub.framed;
      for (int j = 0; j < sub.length; j++) {
        if (j == sub.framing_drop) framed = false;
        Drive d;
        d.subframe = int(f);
        d.sample.n = j;
        d.sample.sf = j == 0;
        d.sample.framed = framed;
        switch (sub.data) {
          case Data::kRandom:
            d.sample.i = sample(data_rng);
            d.sample.q = sample(data_rng);
            break;
          case Data::kFullScale:
            d.sample.i = coin(data_rng) ? 2047 : -2048;
            d.sample.q = coin(data_rng) ? 2047 : -2048;
            break;
          case Data::kMatched: {
            // Signs of the taps in time order, so that every output of carrier 1 is near its largest value
            int tap = 39 - j % 40;
            int h = uad::kChanCoeff[tap < 20 ? tap : 39 - tap];
            d.sample.i = h >= 0 ? 2047 : -2048;
            d.sample.q = h >= 0 ? -2048 : 2047;
            break;
          }
        }
        d.force = j == sub.force_overflow;
        d.flood = j >= sub.flood_begin && j < sub.flood_end;
        drives.push_back(d);
      }
    }
    return drives;
  }

  // Arrival cycles from the front-end slot schedule, with a cycle of jitter for the link FIFO
  std::vector<uint64_t> schedule(const Stream& stream, const std::vector<Drive>& drives) {
    std::vector<uint64_t> arrival(drives.size());
    const double period = kCyclesPerSlot / (1.0 + stream.ppm * 1e-6);
    double clock = double(cycle_ + 8 + stream.gap);
    uint64_t slot = rng_() % 375;
    uint64_t last = cycle_ + 4;
    std::uniform_int_distribution<int> jitter(0, 1);
    for (size_t k = 0; k < drives.size(); k++) {
      uint64_t at;
      if (drives[k].flood) {
        at = last + 1;
        clock = double(at);
      } else {
        while ((slot + 1) * 256 / 375 == slot * 256 / 375) {
          slot++;
          clock += period;
        }
        at = std::max<uint64_t>(last + 1, uint64_t(clock) + jitter(rng_));
        slot++;
        clock += period;
      }
      arrival[k] = at;
      last = at;
    }
    return arrival;
  }

  void tick() {
    top_->clk_core = 1;
    top_->eval();
    cycle_++;
    top_->clk_core = 0;
    top_->eval();
  }

  void drive_read() {
    top_->rd_en = 0;
    if (reads_.empty() || rng_() % 5 == 0) return;
    auto [carrier, addr] = reads_.front();
    reads_.pop_front();
    top_->rd_en = 1;
    top_->rd_carrier = carrier;
    top_->rd_addr = addr;
    read_now_ = {true, mirror_[carrier][addr]};
    read_now_carrier_ = carrier;
    read_now_addr_ = addr;
  }

  void observe(const Stream& stream) {
    const uint64_t now = cycle_ - 1;

    // Read data of the request one cycle back
    if (read_last_.first) {
      if (top_->rd_data != read_last_.second) {
        char text[120];
        std::snprintf(text, sizeof text, "carrier %d addr %d: got %05x, expected %05x", read_last_carrier_,
                      read_last_addr_, unsigned(top_->rd_data), read_last_.second);
        fail("read", cycle_, text);
      }
      reads_checked_++;
    }
    read_last_ = read_now_;
    read_last_carrier_ = read_now_carrier_;
    read_last_addr_ = read_now_addr_;
    read_now_ = {false, 0};

    // A write shown now lands in the RAM at the next edge
    if (tap_last_.first) mirror_[tap_last_.second.carrier][tap_last_.second.addr] = tap_last_.second.data;
    tap_last_.first = false;

    // Samples whose buffer entry has been decided go to the reference
    if (top_->overflow_event && !force_cycles_.count(now)) {
      bool found = false;
      for (auto& p : pending_) {
        if (p.first + kDropLatency == now) {
          p.second.subframe = -2;
          found = true;
        }
      }
      if (!found) fail("overflow", cycle_, "overflow_event with no sample to drop");
      dropped_++;
    }
    while (!pending_.empty() && pending_.front().first + kDropLatency <= now) {
      const Drive& d = pending_.front().second;
      if (d.subframe == -2) {
        ref_.force_overflow();
      } else {
        if (d.sample.sf) {
          ref_.set_pending(stream.subframes[d.subframe].settings);
          current_subframe_ = d.subframe;
        }
        size_t dones = ref_.dones.size();
        size_t writes = ref_.writes.size();
        ref_.push(d.sample);
        int shift = ref_.active().shift;
        std::array<uint32_t, 3> model = model_.push(d.sample, shift);
        for (size_t w = writes; w < ref_.writes.size(); w++) ref_.writes[w].model_data = model[ref_.writes[w].carrier];
        if (ref_.dones.size() > dones) {
          done_subframes_.push_back({current_subframe_, ref_.active()});
          done_starts_.push_back(starts_driven_);
        }
      }
      pending_.pop_front();
    }

    if (top_->tap_valid) {
      if (ref_.writes.empty()) {
        fail("write", cycle_, "unexpected write");
      } else {
        chanref::Write e = ref_.writes.front();
        ref_.writes.pop_front();
        if (top_->tap_carrier != e.carrier || top_->tap_addr != e.addr || top_->tap_data != e.data) {
          char text[160];
          std::snprintf(text, sizeof text, "got carrier %d addr %d data %05x, expected carrier %d addr %d data %05x",
                        int(top_->tap_carrier), int(top_->tap_addr), unsigned(top_->tap_data), e.carrier, e.addr,
                        e.data);
          fail("write", cycle_, text);
        }
        if (e.model_data != e.data) {
          char text[120];
          std::snprintf(text, sizeof text, "carrier %d addr %d: model %05x, reference %05x", e.carrier, e.addr,
                        e.model_data, e.data);
          fail("model", cycle_, text);
        }
        shifts_.insert(e.shift);
        if (e.y_i == -255) rails_[0][0] = true;
        if (e.y_i == 255) rails_[0][1] = true;
        if (e.y_q == -255) rails_[1][0] = true;
        if (e.y_q == 255) rails_[1][1] = true;
        carrier_writes_[e.carrier]++;
        window_writes_.push_back({int(top_->tap_carrier), int(top_->tap_addr), top_->tap_data, 0, 0, 0});
        tap_last_ = {true, e};
        writes_checked_++;
      }
    }

    if (top_->win_done) {
      if (ref_.dones.empty() || done_subframes_.empty()) {
        fail("done", cycle_, "unexpected win_done");
      } else {
        bool valid = ref_.dones.front().valid;
        auto [subframe, settings] = done_subframes_.front();
        ref_.dones.pop_front();
        done_subframes_.pop_front();

        // The sequencer credits a window to the subframe in which win_done arrives
        if (starts_driven_ != done_starts_.front())
          fail("late", cycle_, "win_done after the next subframe start sample");
        done_starts_.pop_front();
        if (bool(top_->win_valid) != valid)
          fail("valid", cycle_, std::string("win_valid ") + (top_->win_valid ? "1" : "0") + ", expected " +
                                    (valid ? "1" : "0"));
        valid ? valid_windows_++ : invalid_windows_++;
        int tag = subframe >= 0 ? stream.subframes[subframe].tag : -1;
        windows_.push_back({valid ? tag : -1, window_writes_});
        if (valid) queue_reads(settings.carrier_enable);
      }
      window_writes_.clear();
    } else if (top_->win_valid) {
      fail("valid", cycle_, "win_valid without win_done");
    }
  }

  void queue_reads(int enable) {
    std::vector<std::pair<int, int>> list;
    for (int c = 0; c < 3; c++)
      if (enable >> c & 1)
        for (int a = 0; a < kWindow; a++) list.push_back({c, a});
    std::shuffle(list.begin(), list.end(), rng_);
    reads_.insert(reads_.end(), list.begin(), list.end());
  }

  std::unique_ptr<Vuad_chan> top_;
  chanref::Channelizer ref_;
  ModelChannel model_;
  std::mt19937 rng_;
  uint64_t cycle_ = 0;

  std::deque<std::pair<uint64_t, Drive>> pending_;
  std::set<uint64_t> force_cycles_;
  std::pair<uint64_t, chanref::Settings> settings_due_{~0ull, {}};
  int current_subframe_ = -1;
  std::deque<std::pair<int, chanref::Settings>> done_subframes_;
  std::deque<int> done_starts_;
  int starts_driven_ = 0;

  uint32_t mirror_[3][1024] = {};
  std::deque<std::pair<int, int>> reads_;
  std::pair<bool, uint32_t> read_now_{false, 0}, read_last_{false, 0};
  int read_now_carrier_ = 0, read_now_addr_ = 0, read_last_carrier_ = 0, read_last_addr_ = 0;
  std::pair<bool, chanref::Write> tap_last_{false, {}};

  std::vector<chanref::Write> window_writes_;
  std::vector<Window> windows_;
  std::set<int> shifts_;
  bool rails_[2][2] = {};
  uint64_t carrier_writes_[3] = {};
  uint64_t writes_checked_ = 0, reads_checked_ = 0;
  int valid_windows_ = 0, invalid_windows_ = 0, forced_ = 0, dropped_ = 0, max_backlog_seen_ = 0;
  int resets_ = 0;
};

Subframe sub(int length, int start, int enable, int shift, Data data, uint32_t seed) {
  Subframe s;
  s.length = length;
  s.settings = {start, enable, shift};
  s.data = data;
  s.seed = seed;
  return s;
}

// Main stream: every shift, window moves, enables, saturation, framing loss and overflows
Stream main_stream() {
  Stream st;
  st.name = "main";
  st.preroll = 333;

  Subframe pending = sub(1400, 100, 7, 12, Data::kRandom, 100);
  pending.framed = false;
  st.subframes.push_back(pending);

  const int starts[] = {100, 40, 150, 20, 120};
  const int enables[] = {7, 7, 5, 7, 2, 7, 6, 7};
  for (int s = 0; s < 32; s++) {
    Data data = s % 3 == 1 ? Data::kFullScale : Data::kRandom;
    st.subframes.push_back(sub(1400, starts[s % 5], enables[s % 8], s, data, 200 + s));
  }

  // Window start moved later and earlier, at and above its limit, and at the subframe start
  st.subframes.push_back(sub(1800, 300, 7, 13, Data::kRandom, 300));
  st.subframes.push_back(sub(1400, 30, 7, 13, Data::kRandom, 301));
  st.subframes.push_back(sub(25600, 16000, 7, 12, Data::kRandom, 302));
  st.subframes.push_back(sub(1400, 0, 7, 12, Data::kRandom, 303));
  st.subframes.push_back(sub(25600, kStartLimit, 7, 11, Data::kRandom, 304));
  st.subframes.push_back(sub(25600, kStartLimit + 1, 7, 11, Data::kRandom, 305));

  // Largest filter outputs
  st.subframes.push_back(sub(1400, 60, 7, 0, Data::kMatched, 310));
  st.subframes.push_back(sub(1400, 60, 7, 16, Data::kMatched, 311));

  // No carrier enabled: no window completes
  st.subframes.push_back(sub(1400, 60, 0, 12, Data::kRandom, 320));

  // Forced overflow in the middle of a window, then a clean window
  Subframe forced = sub(1400, 100, 7, 12, Data::kRandom, 330);
  forced.force_overflow = 600;
  st.subframes.push_back(forced);
  st.subframes.push_back(sub(1400, 100, 7, 12, Data::kRandom, 331));

  // Overflow forced while pending: that window does not use up the mark, the next framed one does
  Subframe pending_forced = sub(1400, 100, 7, 12, Data::kRandom, 332);
  pending_forced.framed = false;
  pending_forced.force_overflow = 100;
  st.subframes.push_back(pending_forced);
  st.subframes.push_back(sub(1400, 100, 7, 12, Data::kRandom, 333));
  st.subframes.push_back(sub(1400, 100, 7, 12, Data::kRandom, 334));

  // Framing lost in the middle of a window, pending at the next start, framed again after it
  Subframe dropped = sub(1400, 100, 7, 12, Data::kRandom, 340);
  dropped.framing_drop = 701;
  st.subframes.push_back(dropped);
  Subframe again = sub(1400, 100, 7, 12, Data::kRandom, 341);
  again.framed = false;
  st.subframes.push_back(again);
  st.subframes.push_back(sub(1400, 100, 7, 12, Data::kRandom, 342));

  // Samples back to back in a window overflow the buffer
  Subframe flood = sub(1400, 100, 7, 12, Data::kRandom, 350);
  flood.flood_begin = 500;
  flood.flood_end = 560;
  st.subframes.push_back(flood);
  st.subframes.push_back(sub(1400, 100, 7, 12, Data::kRandom, 351));

  // Reference window for the restart
  Subframe tagged = sub(1400, 60, 7, 10, Data::kRandom, 400);
  tagged.tag = 1;
  st.subframes.push_back(tagged);
  return st;
}

// The stream restarts after a gap with an odd number of samples before its first subframe start
Stream restart_stream() {
  Stream st;
  st.name = "restart";
  st.preroll = 777;
  st.gap = 5000;
  st.ppm = -200;
  Subframe pending = sub(1400, 60, 7, 10, Data::kRandom, 401);
  pending.framed = false;
  st.subframes.push_back(pending);
  Subframe tagged = sub(1400, 60, 7, 10, Data::kRandom, 400);
  tagged.tag = 1;
  st.subframes.push_back(tagged);
  return st;
}

// A core reset in the middle of a window while samples keep coming, then framed windows from the
// next subframe start on, the last one tagged like the reference window of the main stream
Stream reset_stream() {
  Stream st;
  st.name = "reset";
  st.preroll = 500;
  st.reset_at = 500 + 1400 + 700;
  st.reset_cycles = 3;
  st.subframes.push_back(sub(1400, 60, 7, 12, Data::kRandom, 600));
  st.subframes.push_back(sub(1400, 60, 7, 12, Data::kRandom, 601));
  st.subframes.push_back(sub(1400, 60, 7, 12, Data::kRandom, 602));
  Subframe tagged = sub(1400, 60, 7, 10, Data::kRandom, 400);
  tagged.tag = 1;
  st.subframes.push_back(tagged);
  return st;
}

// Full-length subframes with the link clock off by ppm
Stream rate_stream(int subframes, double ppm) {
  Stream st;
  st.name = "rate";
  st.gap = 1000;
  st.ppm = ppm;
  st.check_backlog = true;
  for (int f = 0; f < subframes; f++) st.subframes.push_back(sub(25600, 2112, 7, 12, Data::kRandom, 500 + f));
  return st;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int rate_subframes = 4;
  for (int k = 1; k < argc; k++)
    if (std::string(argv[k]).rfind("--rate-subframes=", 0) == 0) rate_subframes = std::atoi(argv[k] + 17);

  Bench bench;
  bench.run(main_stream());
  bench.run(restart_stream());
  bench.run(reset_stream());
  bench.run(rate_stream(rate_subframes, 200));
  bench.run(rate_stream(rate_subframes, -200));
  bench.finish();

  if (failures) {
    std::printf("chan-test FAILED: %d checks\n", failures);
    return 1;
  }
  std::printf("chan-test passed\n");
  return 0;
}
