// LVDS link driver for one group of four antennas
#pragma once

#include <array>
#include <cstdint>
#include <map>

#include "frontend.h"

namespace tb {

enum class WordFault { kNone, kCheck, kSubframeStart, kIdle };

// Serializes each antenna's word stream MSB first, one bit per clock edge, the earlier bit of a
// pair on the rising edge. Every link starts at its own bit offset inside word 0.
class LinkDriver {
 public:
  int group = 0;
  std::array<int, 4> bit_offset{};
  FrontEnd* frontend = nullptr;
  void inject(int link, uint64_t slot, WordFault fault) { faults_[link][slot] = fault; }

  // Slot of the word whose bits are on the wire at edge index e
  uint64_t slot_at(uint64_t edge, int link) const { return (edge + bit_offset[link]) / 32; }

  // Pad levels to be sampled at edge index e (0 = first rising edge)
  uint8_t pads_for(uint64_t edge) {
    uint8_t pads = 0;
    for (int link = 0; link < 4; ++link) {
      uint64_t bit = edge + bit_offset[link];
      pads |= uint8_t(((word_at(link, bit / 32) >> (31 - int(bit % 32))) & 1u) << link);
    }
    return pads;
  }

  // After edge e: hand over every word whose last bit went out on a visible edge
  template <typename Sink>
  void edge_done(uint64_t edge, bool visible, Sink&& sink) {
    for (int link = 0; link < 4; ++link) {
      uint64_t bit = edge + bit_offset[link];
      if (bit % 32 != 31 || !visible) continue;
      sink(4 * group + link, word_at(link, bit / 32), bit / 32);
    }
  }

 private:
  uint32_t word_at(int link, uint64_t slot) {
    if (slot != current_slot_[link] || !valid_[link]) {
      current_slot_[link] = slot;
      valid_[link] = true;
      current_word_[link] = make_word(link, slot);
    }
    return current_word_[link];
  }

  uint32_t make_word(int link, uint64_t slot) {
    uint32_t word = frontend->word(4 * group + link, slot);
    auto found = faults_[link].find(slot);
    if (found == faults_[link].end()) return word;
    WordFault fault = found->second;
    faults_[link].erase(found);
    switch (fault) {
      case WordFault::kCheck:
        return word ^ 1u;
      case WordFault::kSubframeStart:
        if (word & 0x80000000u) {
          uint32_t upper = (word >> 6) | (1u << 24);
          return (upper << 6) | link_crc6(upper);
        }
        return word;
      case WordFault::kIdle:
        return kIdleWord;
      default:
        return word;
    }
  }

  std::array<uint64_t, 4> current_slot_{};
  std::array<uint32_t, 4> current_word_{};
  std::array<bool, 4> valid_{};
  std::array<std::map<uint64_t, WordFault>, 4> faults_;
};

}  // namespace tb
