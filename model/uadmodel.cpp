// Command-line driver of the bit-exact model
//
// Case file: one directive per line, '#' starts a comment, numbers are decimal or 0x hex.
// SLOT is the time in front-end word slots (7.5 Mwords/s).
//   write SLOT ADDR DATA [STATUS]          host write, with the expected reply status
//   read SLOT ADDR [DATA [STATUS]]         host read, with the expected data and status
//   word SLOT ANTENNA WORD                 one aligned link word
//   link_down SLOT ANTENNA
//   clock SLOT GROUP PRESENT               forwarded clock of group 0 or 1 lost (0) or back (1)
//   overflow SLOT ANTENNA
//   soft_reset SLOT
//   advance SLOT
//   frontend FIRST COUNT SAMPLE SEED NOISE [CARRIER CODE DELAY AMPLITUDE]
//       Link words of all eight antennas for COUNT slots from FIRST on the front-end slot
//       schedule. SAMPLE is the sample index in the subframe at the first sample slot. I and Q
//       are uniform noise in [-NOISE, NOISE]. The optional access sends the code as written to
//       the code registers, on every antenna alike, at 4 samples per chip, starting DELAY chips
//       after chip 1056 of each subframe, with AMPLITUDE per rail.
//   constant FIRST COUNT SAMPLE I Q        the same slot schedule with every sample equal to (I, Q)
//   expect SEQ CARRIER CODE STATUS [TIMING]   report entry, checked at the end
//   expect_lane SEQ CARRIER CODE POSITION ANTENNA I Q
//   expect_metric SEQ CARRIER CODE POSITION VALUE
//   reports COUNT                          number of reports, checked at the end
// With --check, lanes and metrics are recorded so that the last two can be checked.
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "uad_dsp.h"
#include "uad_model.h"

namespace {

struct Expectation {
  uint32_t seq;
  int carrier;
  int code;
  int status;
  int timing;
  int line;
};

struct TapExpectation {
  std::vector<uint64_t> fields;  // seq, carrier, code, position, then antenna, I, Q or the metric
  bool lane;
  int line;
};

bool parse_number(const std::string& text, uint64_t* value) {
  if (text.empty()) return false;
  char* end = nullptr;
  *value = std::strtoull(text.c_str(), &end, 0);
  return *end == '\0';
}

// One slot of the front-end schedule carries a sample when floor((s+1)*256/375) > floor(s*256/375)
bool slot_has_sample(uint64_t slot) { return ((slot + 1) * 256) / 375 > (slot * 256) / 375; }

struct Driver {
  uad::Detector detector;
  std::map<uint16_t, uint32_t> code_registers;
  std::vector<Expectation> expectations;
  std::vector<TapExpectation> tap_expectations;
  long expected_reports = -1;
  bool check = false;
  int failures = 0;
  int checks = 0;

  explicit Driver(const uad::Params& params) : detector(params) {}

  void fail(int line, const std::string& message) {
    std::printf("FAIL line %d: %s\n", line, message.c_str());
    ++failures;
  }

  void frontend(const std::vector<uint64_t>& arg, bool constant = false) {
    uint64_t first = arg[0];
    uint64_t count = arg[1];
    uint64_t sample = arg[2];
    uint64_t seed = constant ? 0 : arg[3];
    int noise = constant ? 0 : static_cast<int>(arg[4]);
    int level_i = constant ? static_cast<int>(arg[3]) : 0;
    int level_q = constant ? static_cast<int>(arg[4]) : 0;
    bool access = !constant && arg.size() >= 9;
    int carrier = access ? static_cast<int>(arg[5]) : 1;
    int code = access ? static_cast<int>(arg[6]) : 0;
    int delay = access ? static_cast<int>(arg[7]) : 0;
    int amplitude = access ? static_cast<int>(arg[8]) : 0;

    uint32_t words[8];
    for (int w = 0; w < 8; ++w) words[w] = code_registers[static_cast<uint16_t>(0x1000 + carrier * 0x40 + code * 8 + w)];
    std::array<uint8_t, 128> chips = uad::dsp::chips_from_words(words);

    std::vector<uint64_t> state(uad::kAntennas);
    for (int a = 0; a < uad::kAntennas; ++a) state[a] = seed * 0x9E3779B97F4A7C15ull + a + 1;
    auto next_noise = [&](int a) {
      state[a] = state[a] * 6364136223846793005ull + 1442695040888963407ull;
      if (noise == 0) return 0;
      return static_cast<int>((state[a] >> 33) % static_cast<uint64_t>(2 * noise + 1)) - noise;
    };

    static const int kChipI[4] = {1, 0, -1, 0};
    static const int kChipQ[4] = {0, 1, 0, -1};
    for (uint64_t slot = first; slot < first + count; ++slot) {
      if (!slot_has_sample(slot)) {
        for (int a = 0; a < uad::kAntennas; ++a) detector.push_word(a, uad::kIdleWord, slot);
        continue;
      }
      uint32_t n = static_cast<uint32_t>(sample % uad::kSamplesPerSubframe);
      int signal_i = level_i, signal_q = level_q;
      int chip = static_cast<int>(n / 4) - 1056 - delay;
      if (access && chip >= 0 && chip < 128) {
        int base_i = amplitude * kChipI[chips[chip]];
        int base_q = amplitude * kChipQ[chips[chip]];
        // Rotate by the inverse of the mixer so that the access lands on its carrier
        int k = uad::dsp::mixer_index(carrier, n);
        int64_t c = uad::dsp::kMixCos[k], s = uad::dsp::kMixSin[k];
        signal_i = static_cast<int>((base_i * c + base_q * s + 8192) >> 14);
        signal_q = static_cast<int>((base_q * c - base_i * s + 8192) >> 14);
      }
      for (int a = 0; a < uad::kAntennas; ++a) {
        int i = std::max(-2048, std::min(2047, signal_i + next_noise(a)));
        int q = std::max(-2048, std::min(2047, signal_q + next_noise(a)));
        detector.push_word(a, uad::make_sample_word(i, q, n == 0), slot);
      }
      ++sample;
    }
  }

  bool run_line(const std::string& name, const std::vector<uint64_t>& arg, int line) {
    auto need = [&](size_t low, size_t high) {
      if (arg.size() < low || arg.size() > high) {
        fail(line, "wrong number of arguments for " + name);
        return false;
      }
      return true;
    };

    if (name == "write") {
      if (!need(3, 4)) return false;
      uint16_t address = static_cast<uint16_t>(arg[1]);
      uint32_t data = static_cast<uint32_t>(arg[2]);
      if (address >= 0x1000 && address < 0x10C0) code_registers[address] = data;
      int status = static_cast<int>(detector.write(address, data, arg[0]));
      std::printf("reply %llu write 0x%04x 0x%08x status %d\n", (unsigned long long)arg[0], address,
                  data, status);
      if (arg.size() == 4) {
        ++checks;
        if (status != static_cast<int>(arg[3])) fail(line, "write status " + std::to_string(status));
      }
    } else if (name == "read") {
      if (!need(2, 4)) return false;
      uint16_t address = static_cast<uint16_t>(arg[1]);
      uint32_t data = 0;
      int status = static_cast<int>(detector.read(address, &data, arg[0]));
      std::printf("reply %llu read 0x%04x 0x%08x status %d\n", (unsigned long long)arg[0], address,
                  data, status);
      if (arg.size() >= 3) {
        ++checks;
        char text[64];
        std::snprintf(text, sizeof text, "read data 0x%08x", data);
        if (data != static_cast<uint32_t>(arg[2])) fail(line, text);
      }
      if (arg.size() == 4) {
        ++checks;
        if (status != static_cast<int>(arg[3])) fail(line, "read status " + std::to_string(status));
      }
    } else if (name == "word") {
      if (!need(3, 3)) return false;
      detector.push_word(static_cast<int>(arg[1]), static_cast<uint32_t>(arg[2]), arg[0]);
    } else if (name == "link_down") {
      if (!need(2, 2)) return false;
      detector.link_down(static_cast<int>(arg[1]), arg[0]);
    } else if (name == "clock") {
      if (!need(3, 3)) return false;
      detector.clock_state(static_cast<int>(arg[1]), arg[2] != 0, arg[0]);
    } else if (name == "overflow") {
      if (!need(2, 2)) return false;
      detector.force_overflow(static_cast<int>(arg[1]), arg[0]);
    } else if (name == "soft_reset") {
      if (!need(1, 1)) return false;
      detector.soft_reset(arg[0]);
    } else if (name == "advance") {
      if (!need(1, 1)) return false;
      detector.advance(arg[0]);
    } else if (name == "frontend") {
      if (arg.size() != 5 && arg.size() != 9) return need(5, 5);
      frontend(arg);
    } else if (name == "constant") {
      if (!need(5, 5)) return false;
      frontend(arg, true);
    } else if (name == "expect") {
      if (!need(4, 5)) return false;
      expectations.push_back(Expectation{static_cast<uint32_t>(arg[0]), static_cast<int>(arg[1]),
                                         static_cast<int>(arg[2]), static_cast<int>(arg[3]),
                                         arg.size() == 5 ? static_cast<int>(arg[4]) : -1, line});
    } else if (name == "expect_lane") {
      if (!need(7, 7)) return false;
      tap_expectations.push_back(TapExpectation{arg, true, line});
    } else if (name == "expect_metric") {
      if (!need(5, 5)) return false;
      tap_expectations.push_back(TapExpectation{arg, false, line});
    } else if (name == "reports") {
      if (!need(1, 1)) return false;
      expected_reports = static_cast<long>(arg[0]);
    } else {
      fail(line, "unknown directive " + name);
      return false;
    }
    return true;
  }

  void print_results() {
    for (const uad::WindowTap& tap : detector.windows) {
      std::printf("window %u %d %d %zu", tap.seq, tap.antenna, tap.carrier, tap.i.size());
      for (size_t k = 0; k < tap.i.size(); ++k) std::printf(" %d,%d", tap.i[k], tap.q[k]);
      std::printf("\n");
    }
    for (const uad::LaneTap& tap : detector.lanes)
      std::printf("lane %u %d %d %d %d %d %d\n", tap.seq, tap.carrier, tap.code, tap.position,
                  tap.antenna, tap.i, tap.q);
    for (const uad::MetricTap& tap : detector.metrics)
      std::printf("metric %u %d %d %d %llu\n", tap.seq, tap.carrier, tap.code, tap.position,
                  (unsigned long long)tap.metric);
    for (const uad::LevelTap& tap : detector.levels)
      std::printf("level %u %d %d mean %llu level %llu floor %llu effective %llu restart %d\n",
                  tap.seq, tap.carrier, tap.code, (unsigned long long)tap.mean,
                  (unsigned long long)tap.level, (unsigned long long)tap.floor,
                  (unsigned long long)tap.effective, tap.restart ? 1 : 0);
    for (const uad::SubframeReport& report : detector.reports) {
      std::printf("report %u config %u mask 0x%02x carriers 0x%x\n", report.seq, report.config,
                  report.antenna_mask, report.carriers);
      for (int c = 0; c < uad::kCarriers; ++c)
        for (int k = 0; k < uad::kCodes; ++k) {
          if (!report.enabled[c * uad::kCodes + k]) continue;
          const uad::ReportEntry& e = report.entries[c][k];
          std::printf("entry %u %d %d status %d timing %d energy %llu peak %llu floor %llu position %d\n",
                      report.seq, c, k, e.status, e.timing, (unsigned long long)e.energy,
                      (unsigned long long)e.peak, (unsigned long long)e.floor, e.position);
        }
    }
  }

  void check_results() {
    for (const Expectation& want : expectations) {
      ++checks;
      const uad::SubframeReport* found = nullptr;
      for (const uad::SubframeReport& report : detector.reports)
        if (report.seq == want.seq) found = &report;
      if (!found) {
        fail(want.line, "no report with seq " + std::to_string(want.seq));
        continue;
      }
      const uad::ReportEntry& entry = found->entries[want.carrier][want.code];
      if (entry.status != want.status)
        fail(want.line, "status " + std::to_string(entry.status));
      else if (want.timing >= 0 && entry.timing != want.timing)
        fail(want.line, "timing " + std::to_string(entry.timing));
    }
    for (const TapExpectation& want : tap_expectations) {
      ++checks;
      const std::vector<uint64_t>& f = want.fields;
      bool found = false;
      if (want.lane) {
        for (const uad::LaneTap& tap : detector.lanes) {
          if (tap.seq != f[0] || tap.carrier != int(f[1]) || tap.code != int(f[2]) ||
              tap.position != int(f[3]) || tap.antenna != int(f[4]))
            continue;
          found = true;
          if (tap.i != static_cast<int16_t>(f[5]) || tap.q != static_cast<int16_t>(f[6]))
            fail(want.line, "lane " + std::to_string(tap.i) + " " + std::to_string(tap.q));
        }
      } else {
        for (const uad::MetricTap& tap : detector.metrics) {
          if (tap.seq != f[0] || tap.carrier != int(f[1]) || tap.code != int(f[2]) || tap.position != int(f[3]))
            continue;
          found = true;
          if (tap.metric != f[4]) fail(want.line, "metric " + std::to_string(tap.metric));
        }
      }
      if (!found) fail(want.line, "no such tap");
    }
    if (expected_reports >= 0) {
      ++checks;
      if (static_cast<long>(detector.reports.size()) != expected_reports)
        fail(0, "report count " + std::to_string(detector.reports.size()));
    }
  }
};

void usage() {
  std::fprintf(stderr,
               "usage: uadmodel [--check] [--windows] [--lanes] [--metrics] [--cols N] [--window-chips W] CASE\n");
}

}  // namespace

int main(int argc, char** argv) {
  bool check = false;
  bool windows = false, lanes = false, metrics = false;
  uad::Params params;
  const char* path = nullptr;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--check") check = true;
    else if (option == "--windows") windows = true;
    else if (option == "--lanes") lanes = true;
    else if (option == "--metrics") metrics = true;
    else if (option == "--cols" && i + 1 < argc) params.cols = std::atoi(argv[++i]);
    else if (option == "--window-chips" && i + 1 < argc) params.window_chips = std::atoi(argv[++i]);
    else if (option[0] != '-' && !path) path = argv[i];
    else {
      usage();
      return 2;
    }
  }
  if (!path) {
    usage();
    return 2;
  }
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "uadmodel: cannot open %s\n", path);
    return 2;
  }

  Driver driver(params);
  driver.check = check;
  driver.detector.record_windows = windows;
  driver.detector.record_lanes = lanes || check;
  driver.detector.record_metrics = metrics || check;

  std::string text;
  int line = 0;
  while (std::getline(in, text)) {
    ++line;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream fields(text);
    std::string name;
    if (!(fields >> name)) continue;
    std::vector<uint64_t> arg;
    std::string token;
    bool numbers_ok = true;
    while (fields >> token) {
      uint64_t value;
      if (!parse_number(token, &value)) numbers_ok = false;
      arg.push_back(value);
    }
    if (!numbers_ok) {
      driver.fail(line, "bad number in '" + text + "'");
      return 1;
    }
    if (!driver.run_line(name, arg, line)) return 1;
  }

  driver.check_results();
  if (!lanes) driver.detector.lanes.clear();
  if (!metrics) driver.detector.metrics.clear();
  driver.print_results();
  if (check && driver.checks == 0) {
    std::printf("FAIL: the case checks nothing\n");
    return 1;
  }
  if (driver.failures) {
    std::printf("FAIL: %d of %d checks\n", driver.failures, driver.checks);
    return 1;
  }
  std::printf("done: %d checks, %zu reports\n", driver.checks, driver.detector.reports.size());
  return 0;
}
