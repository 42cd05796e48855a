// Leading-edge estimators compared on profiles dumped by montecarlo --dump
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "stimulus.h"
#include "uad_dsp.h"

using namespace uad;

namespace {

constexpr int kWindow = 6;  // default ENERGY_WINDOW

struct Trial {
  std::string name;
  double truth;  // first path in 1/8 chip
  uint64_t effective;
  int position;
  std::vector<uint64_t> metric;
};

std::vector<Trial> load(const std::string& path) {
  std::vector<Trial> trials;
  std::ifstream file(path);
  for (std::string line; std::getline(file, line);) {
    std::istringstream fields(line);
    Trial t;
    int status = 0;
    int timing = 0;
    fields >> t.name >> t.truth >> status >> timing >> t.effective >> t.position;
    for (uint64_t m; fields >> m;) t.metric.push_back(m);
    if (status == 1) trials.push_back(t);
  }
  if (trials.empty()) throw std::runtime_error("no accepted trials in " + path);
  return trials;
}

using Estimator = std::function<int(const Trial&)>;

// Leading edge at TIMING_FRACTION of mpk, searched from p*, interpolated to 1/64 chip so that
// TIMING_OFFSET adds no second rounding
int fraction_of_peak(const Trial& t, uint32_t fraction) {
  const uint64_t* m = t.metric.data();
  uint64_t peak = *std::max_element(m + t.position, m + t.position + kWindow);
  uint64_t level = uint64_t(fraction) * peak;
  int q = t.position;
  while (256 * m[q] < level) ++q;
  if (q > 0 && 256 * m[q - 1] < level) {
    uint64_t e = level - 256 * m[q - 1];
    uint64_t d = 256 * (m[q] - m[q - 1]);
    int n = 0;
    for (uint64_t k = 1; k <= 63; k += 2) n += 64 * e >= k * d;
    return 32 * (q - 1) + n;
  }
  return 32 * q;
}

// First position from first_position on whose metric reaches the floor-referenced level
int floor_crossing(const Trial& t, uint32_t fraction, int first_position, int64_t* level) {
  const uint64_t* m = t.metric.data();
  int64_t peak = int64_t(*std::max_element(m + t.position, m + t.position + kWindow));
  int64_t floor = int64_t(t.effective);
  *level = 256 * floor + int64_t(fraction) * (peak - floor);
  for (int p = std::max(first_position, 0); p < t.position + kWindow; ++p)
    if (256 * int64_t(m[p]) >= *level) return p;
  return t.position;
}

// Least-squares line through the floor-subtracted metrics at q + first .. q + last, crossed at the level
int line_fit(const Trial& t, uint32_t fraction, int first, int last) {
  int64_t level = 0;
  int q = floor_crossing(t, fraction, t.position, &level);
  __int128 n = 0, sx = 0, sy = 0, sxx = 0, sxy = 0;
  for (int x = first; x <= last; ++x) {
    int p = q + x;
    if (p < 0 || p >= int(t.metric.size())) continue;
    __int128 y = 256 * __int128(t.metric[p]);
    n += 1;
    sx += x;
    sy += y;
    sxx += x * x;
    sxy += x * y;
  }
  __int128 slope = n * sxy - sx * sy;
  __int128 spread = n * sxx - sx * sx;
  if (n < 2 || slope <= 0) return 32 * q;
  // x* = (n level D - Sy D + slope Sx) / (n slope), in 1/64 chip steps of 1/32 position
  __int128 numerator = 32 * (n * level * spread - sy * spread + slope * sx);
  __int128 denominator = n * slope;
  __int128 x = numerator >= 0 ? (2 * numerator + denominator) / (2 * denominator)
                              : -((-2 * numerator + denominator) / (2 * denominator));
  x = std::min<__int128>(std::max<__int128>(x, 32 * first), 32 * last);
  return int(32 * q + x);
}

// Pulse shape, squared and scaled to 2^14 at its peak, at 1/64 chip over +-2 chips
const std::vector<int64_t>& pulse_table() {
  static const std::vector<int64_t> table = [] {
    std::vector<int64_t> values(257);
    double peak = stim::chip_pulse(0.0);
    for (int i = 0; i <= 256; ++i) {
      double c = stim::chip_pulse((i - 128) / 64.0) / peak;
      values[i] = std::llround(16384.0 * c * c);
    }
    return values;
  }();
  return table;
}

// Amplitude and delay of one path fitted to the floor-subtracted metrics at q + first .. q + last
int pulse_fit(const Trial& t, uint32_t fraction, int first, int last) {
  int64_t level = 0;
  int q = floor_crossing(t, fraction, t.position, &level);
  const std::vector<int64_t>& g = pulse_table();
  int best = 32 * q;
  __int128 best_num = -1;
  __int128 best_den = 1;
  for (int tau = 32 * (q - 1); tau <= 32 * (q + 1); ++tau) {
    __int128 num = 0;
    __int128 den = 0;
    for (int x = first; x <= last; ++x) {
      int p = q + x;
      if (p < 0 || p >= int(t.metric.size())) continue;
      int offset = 32 * p - tau + 128;
      if (offset < 0 || offset > 256) continue;
      __int128 y = int64_t(t.metric[p]) - int64_t(t.effective);
      num += y * g[offset];
      den += __int128(g[offset]) * g[offset];
    }
    if (num <= 0 || den == 0) continue;
    // num^2 / den compared without division
    if (best_num < 0 || num * num * best_den > best_num * best_num * den) {
      best_num = num;
      best_den = den;
      best = tau;
    }
  }
  return best;
}

struct Score {
  uint64_t good = 0;
  uint64_t total = 0;
  double mean = 0;
};

Score score(const std::vector<Trial>& trials, const std::string& name, const Estimator& estimate,
            int offset) {
  Score s;
  double sum = 0;
  for (const Trial& t : trials) {
    if (t.name != name) continue;
    double error = dsp::report_timing(estimate(t), uint32_t(offset) & 0xFFFu) - t.truth;
    sum += error;
    s.good += std::fabs(error) <= 2.0;
    s.total += 1;
  }
  s.mean = s.total ? sum / s.total : 0;
  return s;
}

// Offset in 1/64 chip that centres the mean error of Case 1 and Case 3
int calibrate(const std::vector<Trial>& trials, const Estimator& estimate) {
  double sum[2] = {0, 0};
  int count[2] = {0, 0};
  for (const Trial& t : trials) {
    int i = t.name == "case3";
    sum[i] += estimate(t) / 8.0 - t.truth;
    count[i] += 1;
  }
  return int(std::lround(-4.0 * (sum[0] / count[0] + sum[1] / count[1])));
}

std::string interval(const Score& s) {
  const double z = 1.959964;
  double n = double(s.total);
  double p = s.good / n;
  double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
  double half = z * std::sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / (1 + z * z / n);
  char text[64];
  std::snprintf(text, sizeof text, "%6.2f %% [%6.2f, %6.2f]", 100 * p, 100 * (centre - half),
                100 * (centre + half));
  return text;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: edge_study tuning.dump [held-out.dump ...]\n");
    return 2;
  }
  try {
    std::vector<std::vector<Trial>> sets;
    for (int i = 1; i < argc; ++i) sets.push_back(load(argv[i]));

    std::vector<std::pair<std::string, Estimator>> estimators = {
        {"fraction 160 of mpk, from p*", [](const Trial& t) { return fraction_of_peak(t, 160); }},
        {"floor 120, from p*, two points",
         [](const Trial& t) { return line_fit(t, 120, -1, 0); }},
        {"floor 120, line over q-2 .. q", [](const Trial& t) { return line_fit(t, 120, -2, 0); }},
        {"floor 120, line over q-1 .. q+1", [](const Trial& t) { return line_fit(t, 120, -1, 1); }},
        {"floor 120, line over q-2 .. q+1", [](const Trial& t) { return line_fit(t, 120, -2, 1); }},
        {"pulse fit over q-2 .. q+1", [](const Trial& t) { return pulse_fit(t, 120, -2, 1); }},
        {"pulse fit over q-1 .. q+1", [](const Trial& t) { return pulse_fit(t, 120, -1, 1); }},
    };
    for (uint32_t fraction : {104u, 112u, 120u, 128u, 136u, 144u}) {
      estimators.push_back({"floor " + std::to_string(fraction) + ", from p* - 2 (model)",
                            [fraction](const Trial& t) {
                              return dsp::edge_timing(t.metric.data(), t.position, kWindow,
                                                      *std::max_element(t.metric.begin() + t.position,
                                                                        t.metric.begin() + t.position + kWindow),
                                                      t.effective, fraction);
                            }});
    }

    std::printf("%-40s %6s", "estimator", "offset");
    for (int i = 1; i < argc; ++i) std::printf("  %-28s %-28s", "case1", "case3");
    std::printf("\n");
    for (const auto& [name, estimate] : estimators) {
      int offset = calibrate(sets[0], estimate);
      std::printf("%-40s %6d", name.c_str(), offset);
      for (const auto& set : sets) {
        std::printf("  %-28s %-28s", interval(score(set, "case1", estimate, offset)).c_str(),
                    interval(score(set, "case3", estimate, offset)).c_str());
      }
      std::printf("\n");
    }
  } catch (const std::exception& e) {
    std::fprintf(stderr, "edge_study: %s\n", e.what());
    return 3;
  }
  return 0;
}
