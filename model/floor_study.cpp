// Floor, level and previous level around events, from the taps written by montecarlo --levels
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

namespace {

struct Tap {
  int index;
  std::string phase;
  int strong_carrier;
  int carrier;
  int code;
  double level;
  double floor;  // 8 fraction bits removed
  double effective;
  bool restart;
};

// (row, event, carrier, code) to its taps in subframe order
using Key = std::tuple<std::string, int, int, int>;

std::map<Key, std::vector<Tap>> load(const std::string& path) {
  std::map<Key, std::vector<Tap>> taps;
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  int lines = 0;
  for (std::string line; std::getline(file, line);) {
    std::istringstream fields(line);
    std::string name;
    int event = 0;
    Tap t;
    unsigned long long level = 0;
    unsigned long long floor = 0;
    unsigned long long effective = 0;
    int restart = 0;
    if (!(fields >> name >> event >> t.index >> t.phase >> t.strong_carrier >> t.carrier >> t.code >> level >>
          floor >> effective >> restart)) {
      throw std::runtime_error(path + ": unparsed line " + std::to_string(lines + 1));
    }
    t.level = double(level);
    t.floor = double(floor) / 256.0;
    t.effective = double(effective);
    t.restart = restart != 0;
    taps[{name, event, t.carrier, t.code}].push_back(t);
    ++lines;
  }
  if (lines == 0) throw std::runtime_error(path + ": no taps");
  for (auto& [key, list] : taps) {
    std::sort(list.begin(), list.end(), [](const Tap& a, const Tap& b) { return a.index < b.index; });
  }
  return taps;
}

double median(std::vector<double> v) {
  if (v.empty()) return 0.0;
  std::nth_element(v.begin(), v.begin() + v.size() / 2, v.end());
  return v[v.size() / 2];
}

struct Cell {
  std::string phase;
  std::vector<double> level, previous, before, after, effective, fall;
  int jumps = 0;
};

void study(const std::string& path) {
  auto taps = load(path);

  // (row, group, index) where the group splits the strong access's carrier from the others
  std::map<std::tuple<std::string, std::string, int>, Cell> cells;
  for (const auto& [key, list] : taps) {
    // Noise of this code: the median level once the event is over
    std::vector<double> quiet;
    for (const Tap& t : list) {
      if (t.phase == "quiet") quiet.push_back(t.level);
    }
    if (quiet.empty()) {
      for (const Tap& t : list) {
        if (t.phase == "after") quiet.push_back(t.level);
      }
    }
    double noise = median(quiet);
    if (noise <= 0) continue;
    for (size_t n = 1; n < list.size(); ++n) {
      const Tap& t = list[n];
      const Tap& p = list[n - 1];
      if (p.index != t.index - 1) continue;
      std::string group = t.strong_carrier < 0 ? "all" : (t.carrier == t.strong_carrier ? "carrier" : "others");
      Cell& c = cells[{std::get<0>(key), group, t.index}];
      c.phase = t.phase;
      c.level.push_back(t.level / noise);
      c.previous.push_back(p.level / noise);
      c.before.push_back(p.floor / noise);
      c.after.push_back(t.floor / noise);
      c.effective.push_back(t.effective / noise);
      if (!t.restart && p.floor > 0) c.fall.push_back(256.0 * t.level / p.floor);
      c.jumps += !t.restart && t.floor == t.level && std::abs(p.floor - t.level) > 1.0 / 32;
    }
  }

  std::printf("%s\n", path.c_str());
  std::printf("row           group    index phase   codes  L/N   L'/N  F/N before      F/N after  E/N   256 L/F smallest (median, largest)  F set to L\n");
  for (const auto& [key, c] : cells) {
    auto [row, group, index] = key;
    auto [low, high] = std::minmax_element(c.before.begin(), c.before.end());
    double fall = c.fall.empty() ? 0.0 : *std::min_element(c.fall.begin(), c.fall.end());
    double largest = c.fall.empty() ? 0.0 : *std::max_element(c.fall.begin(), c.fall.end());
    std::printf("%-13s %-8s %5d %-6s %6zu %5.2f %5.2f %5.2f (%4.2f-%4.2f) %9.2f %5.2f %8.0f (%4.0f, %4.0f) %16d\n",
                row.c_str(), group.c_str(), index, c.phase.c_str(), c.level.size(), median(c.level),
                median(c.previous), median(c.before), *low, *high, median(c.after), median(c.effective), fall,
                median(c.fall), largest, c.jumps);
  }
  std::printf("\n");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: floor_study levels.txt...\n");
    return 2;
  }
  try {
    for (int n = 1; n < argc; ++n) study(argv[n]);
  } catch (const std::exception& e) {
    std::fprintf(stderr, "floor_study: %s\n", e.what());
    return 1;
  }
  return 0;
}
