// Reference of the channelizer and window capture, written from the detector specification
#pragma once

#include <array>
#include <cmath>
#include <cstdint>
#include <deque>
#include <vector>

#include "chan_coeffs.h"

namespace chanref {

struct Sample {
  int i = 0;
  int q = 0;
  int n = 0;
  bool sf = false;
  bool framed = false;
};

struct Settings {
  int window_start = 0;
  int carrier_enable = 0;
  int shift = 0;
};

struct Write {
  int carrier;
  int addr;
  uint32_t data;
  int y_i;
  int y_q;
  int shift;
  uint32_t model_data = 0;
};

struct Done {
  bool valid;
};

inline int64_t floor_shift(int64_t value, int shift) {
  return value >= 0 ? value >> shift : -((-value + (int64_t(1) << shift) - 1) >> shift);
}

class Channelizer {
 public:
  explicit Channelizer(int window_length) : window_length_(window_length) {
    for (int k = 0; k < 16; k++) {
      cos_[k] = std::lround(16384.0 * std::cos(2.0 * M_PI * k / 16.0));
      sin_[k] = std::lround(16384.0 * std::sin(2.0 * M_PI * k / 16.0));
    }
    for (int i = 0; i < 20; i++) {
      taps_[i] = uad::kChanCoeff[i];
      taps_[39 - i] = uad::kChanCoeff[i];
    }
    for (auto& carrier : history_) carrier.assign(40, {0, 0});
  }

  // Settings that the next subframe start will take
  void set_pending(const Settings& settings) { pending_ = settings; }

  void force_overflow() { overflow_mark_ = true; }

  void push(const Sample& s) {
    if (s.sf) active_ = pending_;

    for (int c = 0; c < 3; c++) {
      int k = ((-(c - 1) * 5 * s.n) % 16 + 16) % 16;
      int64_t mi = floor_shift(int64_t(s.i) * cos_[k] - int64_t(s.q) * sin_[k] + 8192, 14);
      int64_t mq = floor_shift(int64_t(s.i) * sin_[k] + int64_t(s.q) * cos_[k] + 8192, 14);
      history_[c].pop_back();
      history_[c].push_front({int(mi), int(mq)});
    }

    if (s.sf) {
      window_open_ = true;
      framed_run_ = s.framed;
    } else {
      framed_run_ = framed_run_ && s.framed;
    }

    if (s.n % 2 != 0) return;

    int start = std::min(active_.window_start, 12800 - window_length_ - 16);
    int m = s.n / 2;
    bool in_window = m >= start && m < start + window_length_;

    for (int c = 0; c < 3; c++) {
      int64_t zi = 0, zq = 0;
      for (int i = 0; i < 40; i++) {
        zi += int64_t(taps_[i]) * history_[c][i].first;
        zq += int64_t(taps_[i]) * history_[c][i].second;
      }
      peak_ = std::max<int64_t>(peak_, std::max<int64_t>(std::llabs(zi), std::llabs(zq)));
      int yi = output(zi), yq = output(zq);
      if (in_window && s.framed && (active_.carrier_enable >> c & 1)) {
        uint32_t data = (uint32_t(yi) & 0x1FF) << 9 | (uint32_t(yq) & 0x1FF);
        writes.push_back({c, m - start, data, yi, yq, active_.shift});
      }
    }

    if (in_window && m == start + window_length_ - 1 && window_open_ && active_.carrier_enable != 0) {
      dones.push_back({framed_run_ && !overflow_mark_});
      if (framed_run_) overflow_mark_ = false;
      window_open_ = false;
    }
  }

  const Settings& active() const { return active_; }
  int64_t peak() const { return peak_; }

  std::deque<Write> writes;
  std::deque<Done> dones;

 private:
  int output(int64_t z) const {
    int s = active_.shift;
    int64_t y = s == 0 ? z : floor_shift(z + (int64_t(1) << (s - 1)), s);
    if (y > 255) return 255;
    if (y < -255) return -255;
    return int(y);
  }

  int window_length_;
  std::array<int64_t, 16> cos_{}, sin_{};
  std::array<int, 40> taps_{};
  std::array<std::deque<std::pair<int, int>>, 3> history_;
  Settings pending_, active_;
  bool window_open_ = false;
  bool framed_run_ = false;
  bool overflow_mark_ = false;
  int64_t peak_ = 0;
};

}  // namespace chanref
