// Clock scheduler with picosecond edge times
#pragma once

#include <cmath>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

struct Clock {
  std::string name;
  double half_period_ps = 0;
  double origin_ps = 0;
  uint64_t edge_count = 0;  // edges on the clock's own grid, stopped ones included
  bool level = false;
  bool stopped = false;
  bool stop_pending = false;
  double restart_ps = 0;
  bool restart_pending = false;

  double next_edge_ps() const { return origin_ps + double(edge_count + 1) * half_period_ps; }
  uint64_t rising_edges() const { return (edge_count + 1) / 2; }
};

struct Edge {
  int clock;
  bool rising;
  bool visible;  // false while the clock is stopped: the grid advances, the pin does not
};

// Clocks keep their own grid while stopped, so a forwarded clock that restarts comes back in
// phase with the front end that kept running behind it.
class Scheduler {
 public:
  int add(const std::string& name, double freq_hz, double ppm, double phase_ps) {
    Clock clock;
    clock.name = name;
    clock.half_period_ps = 0.5e12 / (freq_hz * (1.0 + ppm * 1e-6));
    clock.origin_ps = phase_ps - clock.half_period_ps;
    clocks_.push_back(clock);
    return int(clocks_.size()) - 1;
  }

  Clock& clock(int id) { return clocks_[id]; }
  const Clock& clock(int id) const { return clocks_[id]; }
  double now_ps() const { return now_ps_; }

  // Stop at the next falling edge so that the pin rests low without a runt pulse
  void stop(int id) {
    if (!clocks_[id].stopped) clocks_[id].stop_pending = true;
  }

  // Restart on the first rising edge of the grid at or after at_ps
  void start(int id, double at_ps) {
    clocks_[id].restart_pending = true;
    clocks_[id].restart_ps = at_ps;
  }

  // All edges that fall on the earliest pending time (within a quarter picosecond)
  const std::vector<Edge>& next() {
    double earliest = 1e300;
    for (const Clock& clock : clocks_) earliest = std::min(earliest, clock.next_edge_ps());
    edges_.clear();
    for (size_t id = 0; id < clocks_.size(); ++id) {
      Clock& clock = clocks_[id];
      if (clock.next_edge_ps() > earliest + 0.25) continue;
      clock.edge_count++;
      bool rising = (clock.edge_count & 1) != 0;
      if (clock.restart_pending && rising && clock.next_edge_ps() - clock.half_period_ps >= clock.restart_ps) {
        clock.stopped = false;
        clock.restart_pending = false;
      }
      bool visible = !clock.stopped;
      if (visible) clock.level = rising;
      if (clock.stop_pending && !rising) {
        clock.stopped = true;
        clock.stop_pending = false;
      }
      edges_.push_back({int(id), rising, visible});
    }
    now_ps_ = earliest;
    return edges_;
  }

 private:
  std::vector<Clock> clocks_;
  std::vector<Edge> edges_;
  double now_ps_ = 0;
};

}  // namespace tb
