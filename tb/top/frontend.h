// Front-end sample source and link word generator
#pragma once

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <deque>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "stimulus.h"

namespace tb {

constexpr int kAntennas = 8;
constexpr int kCarriers = 3;
constexpr int kCodes = 8;
constexpr int kChips = 128;
constexpr int kSamplesPerSubframe = 25600;
constexpr uint32_t kIdleWord = 0x1ACFFC1Du;

inline uint32_t link_crc6(uint32_t bits31_6) {
  uint32_t crc = 0;
  for (int bit = 25; bit >= 0; --bit) {
    uint32_t feedback = ((bits31_6 >> bit) & 1u) ^ ((crc >> 5) & 1u);
    crc = (crc << 1) & 0x3Fu;
    if (feedback) crc ^= 0x03u;
  }
  return crc;
}

inline uint32_t link_sample_word(int i, int q, bool subframe_start) {
  uint32_t upper = (1u << 25) | (uint32_t(subframe_start) << 24) | ((uint32_t(i) & 0xFFFu) << 12) |
                   (uint32_t(q) & 0xFFFu);
  return (upper << 6) | link_crc6(upper);
}

// Slot s carries sample floor(s * 256 / 375) when the count steps at s
inline bool slot_has_sample(uint64_t slot) { return ((slot + 1) * 256 / 375) > (slot * 256 / 375); }
inline int64_t slot_sample(uint64_t slot) { return int64_t(slot * 256 / 375); }

struct Access {
  int carrier = 1;
  int code = 0;
  int delay = 0;           // front-end samples after the subframe start
  double amplitude = 200;  // per rail, before quantization
  int from = 0;            // front-end subframes, inclusive
  int to = 1 << 30;
  double steer = 0;        // phase step between antennas in radians, 0 is broadside
};

struct Rail {
  int i = 0;
  int q = 0;
  int from = 0;
  int to = -1;
};

struct CodeBank {
  std::array<std::array<std::array<uint8_t, kChips>, kCodes>, kCarriers> chips{};

  void generate(uint32_t seed) {
    std::mt19937 rng(seed);
    for (auto& carrier : chips)
      for (auto& code : carrier)
        for (auto& chip : code) chip = uint8_t(rng() & 3u);
  }

  void fill(int carrier, int code, uint8_t value) { chips[carrier][code].fill(value); }

  uint32_t word(int carrier, int code, int index) const {
    uint32_t value = 0;
    for (int i = 0; i < 16; ++i) value |= uint32_t(chips[carrier][code][16 * index + i]) << (2 * i);
    return value;
  }
};

// Samples for all antennas, generated once per sample index so that both groups carry the
// same front-end time base
class FrontEnd {
 public:
  int64_t first_sf = 1000;  // sample index of the first subframe start
  double noise = 30;        // per rail standard deviation
  std::vector<Access> accesses;
  std::vector<Rail> rails;
  CodeBank bank;
  // Extra link latency per antenna in word slots, ahead of the receiver
  std::array<uint64_t, kAntennas> lag{};
  // Frames from the stimulus library replace the generator above when a case names them
  std::unique_ptr<uad::stim::FrameGenerator> frames;

  void seed(uint32_t value) { rng_.seed(value); }

  void set_lag(int antenna, uint64_t slots) {
    lag.at(antenna) = slots;
    for (uint64_t value : lag) history_ = std::max<int64_t>(history_, int64_t(value * 256 / 375) + 2);
  }

  void use_frames(const uad::stim::Scenario& scenario) {
    frames = std::make_unique<uad::stim::FrameGenerator>(scenario);
    first_sf = scenario.lead_samples;
    for (int c = 0; c < kCarriers; ++c)
      for (int k = 0; k < kCodes; ++k)
        for (int i = 0; i < kChips; ++i) bank.chips[c][k][i] = frames->bank()[c][k][i];
  }

  // Front-end subframe number and position of a sample index
  int64_t subframe_of(int64_t sample) const { return floor_div(sample - first_sf, kSamplesPerSubframe); }
  int position_of(int64_t sample) const {
    return int((sample - first_sf) - subframe_of(sample) * kSamplesPerSubframe);
  }

  const std::array<std::array<int, 2>, kAntennas>& sample(int64_t index) {
    while (cache_base_ + int64_t(cache_.size()) <= index) cache_.push_back(generate(cache_base_ + cache_.size()));
    while (int64_t(cache_.size()) > 64 + history_ && cache_base_ < index - 32 - history_) {
      cache_.pop_front();
      cache_base_++;
    }
    if (index < cache_base_) throw std::logic_error("front-end sample " + std::to_string(index) + " is no longer kept");
    return cache_[index - cache_base_];
  }

  // A lagged antenna sends idles until its own word 0 goes out
  uint32_t word(int antenna, uint64_t slot) {
    if (slot < lag[antenna]) return kIdleWord;
    slot -= lag[antenna];
    if (frames) {
      uint32_t value = kIdleWord;
      return frames->word(antenna, slot, &value) ? value : kIdleWord;
    }
    if (!slot_has_sample(slot)) return kIdleWord;
    int64_t index = slot_sample(slot);
    const auto& values = sample(index);
    bool start = index >= first_sf && position_of(index) == 0;
    return link_sample_word(values[antenna][0], values[antenna][1], start);
  }

 private:
  static int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

  std::array<std::array<int, 2>, kAntennas> generate(int64_t index) {
    std::array<std::array<int, 2>, kAntennas> out{};
    int64_t subframe = subframe_of(index);
    int n = position_of(index);

    for (const Rail& rail : rails) {
      if (subframe >= rail.from && subframe <= rail.to) {
        for (auto& value : out) value = {rail.i, rail.q};
        return out;
      }
    }

    // Carrier c sits at (c - 1) x 5/16 of the sample rate, phase counted from the subframe start
    std::array<double, kAntennas> re{}, im{};
    for (const Access& access : accesses) {
      if (subframe < access.from || subframe > access.to) continue;
      int offset = n - access.delay;
      if (offset < 0 || offset >= 4 * kChips) continue;
      int value = bank.chips[access.carrier][access.code][offset / 4];
      double chip_re = value == 0 ? 1 : value == 2 ? -1 : 0;
      double chip_im = value == 1 ? 1 : value == 3 ? -1 : 0;
      double phase = 2 * M_PI * (access.carrier - 1) * 5.0 * (n % 16) / 16.0;
      for (int a = 0; a < kAntennas; ++a) {
        double turn = phase + access.steer * a;
        double c = std::cos(turn), s = std::sin(turn);
        re[a] += access.amplitude * (chip_re * c - chip_im * s);
        im[a] += access.amplitude * (chip_re * s + chip_im * c);
      }
    }

    for (int a = 0; a < kAntennas; ++a) {
      out[a][0] = quantize(re[a] + noise * gauss_(rng_));
      out[a][1] = quantize(im[a] + noise * gauss_(rng_));
    }
    return out;
  }

  static int quantize(double value) {
    long rounded = std::lround(value);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return int(rounded);
  }

  std::mt19937 rng_{1};
  std::normal_distribution<double> gauss_{0.0, 1.0};
  std::deque<std::array<std::array<int, 2>, kAntennas>> cache_;
  int64_t cache_base_ = 0;
  int64_t history_ = 0;
};

}  // namespace tb
