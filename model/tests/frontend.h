// Link-word source for the model unit tests
#pragma once

#include <array>
#include <cstdint>
#include <functional>

#include "uad_model.h"

namespace test {

constexpr uint64_t kSlotsPerSubframe = 37500;

inline bool slot_has_sample(uint64_t slot) { return ((slot + 1) * 256) / 375 > (slot * 256) / 375; }

struct Frontend {
  uint64_t slot = 0;
  uint64_t sample = 0;  // front-end sample index, subframe start when sample % 25600 == 0
  uint32_t active = 0xFF;
  std::array<uint64_t, uad::kAntennas> latency{};  // slots added on the way to the detector
  // Samples of one antenna at one front-end sample index
  std::function<void(int antenna, uint64_t sample, int* i, int* q)> source;
  // Subframe start flag, by default on every 25,600th sample
  std::function<bool(int antenna, uint64_t sample)> subframe_start;

  void run(uad::Detector& detector, uint64_t slots) {
    for (uint64_t end = slot + slots; slot < end; ++slot) {
      bool carries = slot_has_sample(slot);
      for (int a = 0; a < uad::kAntennas; ++a) {
        if (!((active >> a) & 1u)) continue;
        if (!carries) {
          detector.push_word(a, uad::kIdleWord, slot + latency[a]);
          continue;
        }
        int i = 0, q = 0;
        if (source) source(a, sample, &i, &q);
        bool start = subframe_start ? subframe_start(a, sample) : sample % uad::kSamplesPerSubframe == 0;
        detector.push_word(a, uad::make_sample_word(i, q, start), slot + latency[a]);
      }
      if (carries) ++sample;
    }
  }

  // Runs up to and including the slot that carries sample target
  void run_to_sample(uad::Detector& detector, uint64_t target) {
    while (sample <= target) run(detector, 1);
  }
};

// Deterministic noise from the sample index, the same in every subframe
inline int hashed_noise(int antenna, uint64_t sample, int rail, int amplitude) {
  uint64_t x = (sample % uad::kSamplesPerSubframe) * 0x9E3779B97F4A7C15ull + antenna * 0xBF58476D1CE4E5B9ull + rail;
  x ^= x >> 31;
  x *= 0x94D049BB133111EBull;
  x ^= x >> 29;
  return static_cast<int>(x % static_cast<uint64_t>(2 * amplitude + 1)) - amplitude;
}

}  // namespace test
