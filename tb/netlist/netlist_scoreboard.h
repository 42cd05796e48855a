// Unit taps of the netlist testbench: the netlist has no unit ports, so nothing is compared
#pragma once

#include <array>
#include <cstdint>

#include "uad_model.h"

namespace tb {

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

  // The case language's expect_overrun needs the lane taps, so the netlist build refuses it
  struct Overrun {
    uint32_t seq = 0;
    int carrier = -1;
    int from = -1;
    bool judged = false;
  };
  Overrun overrun;

  void reset(uad::Detector&) {}
  void finish(uad::Detector&) {}
};

}  // namespace tb
