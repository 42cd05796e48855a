// Top-level cases run on the bit-exact model alone, without the RTL
//
// The case language is the testbench's. The link words are the testbench's own (frontend.h, or
// the stimulus library with frames), but the model decides every instant itself, as in the netlist
// build, and a host command reaches it a fixed time after the one before. Commands that only the
// bridge, the trace path or a clock domain reset of the RTL can see are counted and skipped.

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "frontend.h"
#include "registers.h"
#include "stimulus.h"
#include "uad_model.h"

namespace {

using namespace tb;


// Time between two host commands at the register file, in word slots of 133.3 ns. The
// testbench's host takes about 0.46 us per write with USB stalls of 0.2 both ways.
constexpr uint64_t kCommandSlots = 3;
constexpr double kSlotsPerUs = 7.5;

// Commands that reach no part of the model
const std::set<std::string> kBridgeOnly = {
    "raw_byte", "trace_read", "trace_mode", "trace_arm", "trace_force", "trace_abort", "trace_wait",
    "trace_readback", "watch", "hold_reports", "wait_burst", "hold_until_release", "wait_release"};
// Header checks that need the RTL
const std::set<std::string> kRtlChecks = {"budget", "expect_guard_after_start", "expect_overrun", "expect_backlog", "expect_overflow", "expect_watch",
                                          "expect_lane", "expect_first", "expect_sdram", "minimum", "poll"};

struct Line {
  std::string origin;
  std::string file_path;
  std::string command;
  std::vector<std::string> words;
  std::map<std::string, std::string> args;
};

long number(const std::string& text) { return std::stol(text, nullptr, 0); }

long arg(const Line& line, const std::string& key, long fallback) {
  auto found = line.args.find(key);
  return found == line.args.end() ? fallback : number(found->second);
}

double real(const Line& line, const std::string& key, double fallback) {
  auto found = line.args.find(key);
  return found == line.args.end() ? fallback : std::stod(found->second);
}

long required(const Line& line, const std::string& key) {
  auto found = line.args.find(key);
  if (found == line.args.end()) throw std::runtime_error("missing " + key + "=");
  return number(found->second);
}

uint16_t address(const std::string& text) { return register_address(text, number); }

bool load(const std::string& file, std::vector<Line>* lines) {
  std::ifstream in(file);
  if (!in) {
    fprintf(stderr, "model_cases: cannot open %s\n", file.c_str());
    return false;
  }
  std::string name = file.substr(file.find_last_of('/') + 1);
  std::string text;
  int number_in_file = 0;
  while (std::getline(in, text)) {
    ++number_in_file;
    std::string body = text.substr(0, text.find('#'));
    std::istringstream stream(body);
    std::string word;
    if (body.rfind("include ", 0) == 0) {
      std::string included;
      stream >> word >> included;
      if (!load(file.substr(0, file.find_last_of('/') + 1) + included, lines)) return false;
      continue;
    }
    Line line;
    line.origin = name + ":" + std::to_string(number_in_file) + " " + body;
    line.file_path = file;
    while (stream >> word) {
      if (line.command.empty()) {
        line.command = word;
        continue;
      }
      size_t equal = word.find('=');
      if (equal == std::string::npos) line.words.push_back(word);
      else line.args[word.substr(0, equal)] = word.substr(equal + 1);
    }
    if (!line.command.empty()) lines->push_back(line);
  }
  return true;
}

struct HostCommand {
  enum Kind { kWrite, kRead, kSoftReset } kind = kWrite;
  uint16_t address = 0;
  uint32_t data = 0;
  int expect_status = -1;
  bool has_expect_data = false;
  uint32_t expect_data = 0;
  uint32_t mask = 0xFFFFFFFFu;
  std::function<void(uint64_t)> after;  // model side effect at the instant it executes
  std::string origin;
};

struct Expectation {
  int mask = -1;
  std::map<std::pair<int, int>, int> status;
  std::string origin;
};

class Runner {
 public:
  bool verbose = false;
  int failures = 0;
  std::map<std::string, int> skipped;

  explicit Runner(const std::string& name) : name_(name) {
    uad::Params params;
    params.window_chips = 141;
    model_ = std::make_unique<uad::Detector>(params);
    model_->record_windows = false;
    model_->record_lanes = false;
    model_->record_metrics = false;
  }

  void fail(const std::string& message) {
    if (failures++ < 5) printf("model_cases: %s FAIL at slot %llu: %s\n", name_.c_str(), (unsigned long long)slot_,
                               message.c_str());
  }

  bool run(const std::vector<Line>& lines) {
    uint32_t seed = 1;
    for (const Line& line : lines)
      if (line.command == "seed") seed = uint32_t(number(line.words.at(0)));
    frontend_.seed(seed * 7919u + 1);
    for (const Line& line : lines) {
      try {
        header(line);
      } catch (const std::exception& error) {
        fail(line.origin + ": " + error.what());
      }
    }
    for (const Line& line : lines) {
      if (failures) break;
      try {
        if (!timed(line)) {
          fail("time limit of " + std::to_string(limit_slots_ / kSlotsPerUs / 1000) + " ms reached at " + line.origin);
          break;
        }
      } catch (const std::exception& error) {
        fail(line.origin + ": " + error.what());
      }
    }
    finish();
    return failures == 0;
  }

  const std::vector<uad::SubframeReport>& reports() const { return model_->reports; }
  const std::vector<uad::LevelTap>& levels() const { return model_->levels; }

 private:
  std::string name_;
  std::unique_ptr<uad::Detector> model_;
  FrontEnd frontend_;
  uad::stim::Scenario frames_;
  uint64_t slot_ = 0;
  uint64_t limit_slots_ = uint64_t(60e3 * kSlotsPerUs);
  std::deque<HostCommand> queue_;
  uint64_t host_free_ = 0;  // slot at which the register file can take the next command
  std::map<uint32_t, Expectation> expectations_;
  bool stopped_[2] = {false, false};
  bool frames_stopped_[2] = {false, false};
  std::map<std::pair<int, uint64_t>, char> faults_;  // (antenna, slot) -> kind

  void header(const Line& line) {
    const std::string& command = line.command;
    if (command == "frames") {
      std::string file = line.file_path.substr(0, line.file_path.find_last_of('/') + 1) + line.words.at(0);
      frames_ = uad::stim::load_scenario(file);
      frontend_.use_frames(frames_);
    } else if (command == "frontend") {
      frontend_.first_sf = arg(line, "first_sf", frontend_.first_sf);
      frontend_.noise = real(line, "noise", frontend_.noise);
    } else if (command == "lag") {
      frontend_.set_lag(int(required(line, "antenna")), uint64_t(required(line, "slots")));
    } else if (command == "codes") {
      frontend_.bank.generate(uint32_t(arg(line, "seed", 1)));
    } else if (command == "code_fill") {
      frontend_.bank.fill(int(required(line, "carrier")), int(required(line, "code")), uint8_t(required(line, "value")));
    } else if (command == "access") {
      Access access;
      access.carrier = int(required(line, "carrier"));
      access.code = int(required(line, "code"));
      access.delay = int(required(line, "delay"));
      access.amplitude = real(line, "amplitude", 200);
      access.from = int(arg(line, "from", 0));
      access.to = int(arg(line, "to", 1 << 30));
      access.steer = real(line, "steer", 0);
      frontend_.accesses.push_back(access);
    } else if (command == "rail") {
      Rail rail;
      rail.i = int(required(line, "i"));
      rail.q = int(required(line, "q"));
      rail.from = int(arg(line, "from", 0));
      rail.to = int(arg(line, "to", 1 << 30));
      frontend_.rails.push_back(rail);
    } else if (command == "limit") {
      limit_slots_ = uint64_t(real(line, "ms", 60) * 1000 * kSlotsPerUs);
    } else if (command == "expect_report") {
      Expectation& expectation = expectations_[uint32_t(required(line, "seq"))];
      expectation.origin = line.origin;
      if (line.args.count("mask")) expectation.mask = int(required(line, "mask"));
      if (line.args.count("status"))
        expectation.status[{int(required(line, "carrier")), int(required(line, "code"))}] = int(required(line, "status"));
    } else if (kRtlChecks.count(command)) {
      ++skipped[command];
    }
  }

  // Link words of every antenna up to, not including, slot
  void push_until(uint64_t slot) {
    for (; slot_ < slot; ++slot_) {
      if (frontend_.frames && (slot_ & 63) == 0) follow_frame_stops();
      for (int a = 0; a < kAntennas; ++a) {
        int group = a / 4;
        if (stopped_[group] || frames_stopped_[group]) continue;
        uint32_t word = frontend_.word(a, slot_);
        auto fault = faults_.find({a, slot_});
        if (fault != faults_.end()) {
          if (fault->second == 'c') word ^= 1u;
          if (fault->second == 'i') word = kIdleWord;
          if (fault->second == 's' && (word & 0x80000000u)) {
            uint32_t upper = (word >> 6) | (1u << 24);
            word = (upper << 6) | link_crc6(upper);
          }
          faults_.erase(fault);
        }
        model_->push_word(a, word, slot_);
      }
      if ((slot_ & 63) == 0) model_->advance(slot_);
    }
  }

  void follow_frame_stops() {
    for (int g = 0; g < 2; ++g) {
      bool stopped = frontend_.frames->group_stopped(g, slot_);
      if (stopped == frames_stopped_[g]) continue;
      frames_stopped_[g] = stopped;
      if (stopped) link_down(g);
    }
  }

  void link_down(int group) {
    for (int a = 4 * group; a < 4 * group + 4; ++a) model_->link_down(a, slot_);
  }

  // Time runs to slot, with the host commands that are due on the way
  bool advance_to(uint64_t slot) {
    while (!queue_.empty()) {
      uint64_t due = std::max(host_free_, slot_);
      if (due > slot) break;
      push_until(due);
      execute(queue_.front());
      queue_.pop_front();
      host_free_ = slot_ + kCommandSlots;
    }
    push_until(slot);
    return slot_ <= limit_slots_;
  }

  bool run_until(const std::function<bool()>& done) {
    while (!done()) {
      if (slot_ > limit_slots_) return false;
      if (!advance_to(slot_ + 1)) return false;
    }
    return true;
  }

  void execute(const HostCommand& command) {
    model_->advance(slot_);
    if (command.kind == HostCommand::kSoftReset) {
      model_->soft_reset(slot_);
      return;
    }
    if (is_trace_register(command.address)) {
      ++skipped["trace register access"];
      return;
    }
    uint32_t data = 0;
    uad::ReplyStatus status = command.kind == HostCommand::kWrite ? model_->write(command.address, command.data, slot_)
                                                                 : model_->read(command.address, &data, slot_);
    if (verbose)
      printf("model_cases: slot %llu %s 0x%04x 0x%08x status %d\n", (unsigned long long)slot_,
             command.kind == HostCommand::kWrite ? "write" : "read", command.address,
             command.kind == HostCommand::kWrite ? command.data : data, int(status));
    char text[200];
    if (command.expect_status >= 0 && int(status) != command.expect_status) {
      snprintf(text, sizeof text, "status %d, scenario expects %d", int(status), command.expect_status);
      fail(command.origin + ": " + text);
    }
    if (command.has_expect_data && ((data ^ command.expect_data) & command.mask) != 0) {
      snprintf(text, sizeof text, "read 0x%08x, scenario expects 0x%08x", data, command.expect_data);
      fail(command.origin + ": " + text);
    }
    if (command.after) command.after(slot_);
  }

  HostCommand& send(HostCommand::Kind kind, uint16_t where, uint32_t value, const Line& line) {
    HostCommand command;
    command.kind = kind;
    command.address = where;
    command.data = value;
    command.origin = line.origin;
    if (line.args.count("expect")) {
      if (kind == HostCommand::kWrite) {
        command.expect_status = int(number(line.args.at("expect")));
      } else {
        command.has_expect_data = true;
        command.expect_data = uint32_t(number(line.args.at("expect")));
      }
    }
    if (line.args.count("status")) command.expect_status = int(number(line.args.at("status")));
    if (line.args.count("mask") && kind == HostCommand::kRead) command.mask = uint32_t(number(line.args.at("mask")));
    queue_.push_back(command);
    return queue_.back();
  }

  // Commands in flight when a core reset hits are dropped, as the testbench allows
  void core_reset() {
    queue_.clear();
    model_->soft_reset(slot_);
  }

  bool timed(const Line& line) {
    const std::string& command = line.command;
    if (command == "write") {
      send(HostCommand::kWrite, address(line.words.at(0)), uint32_t(number(line.words.at(1))), line);
    } else if (command == "read") {
      send(HostCommand::kRead, address(line.words.at(0)), 0, line);
    } else if (command == "repeat") {
      long count = number(line.words.at(0));
      for (long index = 0; index < count; ++index) {
        if (line.words.at(1) == "read") send(HostCommand::kRead, uint16_t(address(line.words.at(2)) + index), 0, line);
        else send(HostCommand::kWrite, address(line.words.at(2)), uint32_t(number(line.words.at(3)) + index), line);
      }
    } else if (command == "load_codes") {
      int carrier = int(required(line, "carrier"));
      for (int k = 0; k < kCodes; ++k)
        for (int w = 0; w < 8; ++w)
          send(HostCommand::kWrite, uint16_t(0x1000 + carrier * 0x40 + k * 8 + w), frontend_.bank.word(carrier, k, w), line);
    } else if (command == "load_weights") {
      int carrier = int(required(line, "carrier"));
      std::string mode = line.args.count("mode") ? line.args.at("mode") : "unit";
      long value = arg(line, "value", 16384);
      for (int b = 0; b < 8; ++b) {
        for (int a = 0; a < 8; ++a) {
          uint32_t weight = 0;
          if (mode == "unit") weight = (a == b) ? (uint32_t(32767) << 16) : 0;
          if (mode == "broadside") weight = b == 0 ? (uint32_t(value & 0xFFFF) << 16) : 0;
          if (mode == "full") weight = (uint32_t(value & 0xFFFF) << 16) | uint32_t(value & 0xFFFF);
          send(HostCommand::kWrite, uint16_t(0x2000 + carrier * 0x40 + b * 8 + a), weight, line);
        }
      }
    } else if (command == "frames_config") {
      if (!frontend_.frames) throw std::runtime_error("frames_config without frames");
      for (const auto& access : uad::stim::configuration_writes(frames_, uint8_t(arg(line, "config", 1))))
        send(HostCommand::kWrite, access.address, access.data, line);
    } else if (command == "commit") {
      send(HostCommand::kWrite, 0x0003, uint32_t(number(line.words.at(0))), line);
    } else if (command == "soft_reset") {
      send(HostCommand::kSoftReset, 0x0002, 1, line);
    } else if (command == "group_reset") {
      int group = line.args.at("group") == "a" ? 0 : 1;
      send(HostCommand::kWrite, 0x0002, group == 0 ? 2u : 4u, line).after = [this, group](uint64_t) { link_down(group); };
    } else if (command == "force_overflow") {
      int antenna = int(required(line, "antenna"));
      send(HostCommand::kWrite, 0x0008, 1u << antenna, line).after = [this, antenna](uint64_t slot) {
        model_->force_overflow(antenna, slot);
      };
    } else if (command == "fault") {
      int link = int(required(line, "link"));
      std::string kind = line.args.at("kind");
      char code = kind == "check" ? 'c' : kind == "sf" ? 's' : 'i';
      long count = arg(line, "count", 1);
      for (long index = 0; index < count; ++index) faults_[{link, slot_ + 4 + uint64_t(index)}] = code;
    } else if (command == "stop_clock" || command == "start_clock") {
      std::string which = line.args.at("group");
      if (which == "usb") {
        ++skipped["USB clock stop"];
      } else if (which == "a" || which == "b") {
        int group = which == "a" ? 0 : 1;
        stopped_[group] = command == "stop_clock";
        if (stopped_[group]) link_down(group);
      } else {
        throw std::runtime_error("unknown clock " + which);
      }
    } else if (command == "unplug") {
      ++skipped["unplug"];
    } else if (command == "reset") {
      std::string domain = line.words.at(0);
      ++skipped["reset " + domain + " (timing of the RTL's release)"];
      if (domain == "core") {
        core_reset();
      } else if (domain == "board") {
        core_reset();
        link_down(0);
        link_down(1);
      } else if (domain == "usb") {
        queue_.clear();
      }
    } else if (command == "wait_sf") {
      int64_t sample = frontend_.first_sf + required(line, "subframe") * kSamplesPerSubframe + arg(line, "sample", 0);
      return advance_to(uint64_t((sample * 375 + 255) / 256));
    } else if (command == "wait_us") {
      double us = real(line, "us", line.words.empty() ? 0 : std::stod(line.words.at(0)));
      return advance_to(slot_ + uint64_t(us * kSlotsPerUs));
    } else if (command == "wait_idle" || command == "end") {
      return run_until([&] { return queue_.empty(); });
    } else if (command == "wait_report") {
      uint32_t seq = uint32_t(required(line, "seq"));
      return run_until([&] {
        for (const auto& report : model_->reports)
          if (report.seq == seq) return true;
        return false;
      });
    } else if (kBridgeOnly.count(command)) {
      ++skipped[command];
    }
    return true;
  }

  void finish() {
    char text[240];
    for (const auto& [seq, expectation] : expectations_) {
      const uad::SubframeReport* report = nullptr;
      for (const auto& candidate : model_->reports)
        if (candidate.seq == seq) report = &candidate;
      if (!report) {
        fail("report SEQ " + std::to_string(seq) + " expected but the model made none (" + expectation.origin + ")");
        continue;
      }
      if (expectation.mask >= 0 && report->antenna_mask != expectation.mask) {
        snprintf(text, sizeof text, "report SEQ %u mask 0x%02x, scenario expects 0x%02x (%s)", seq,
                 report->antenna_mask, expectation.mask, expectation.origin.c_str());
        fail(text);
      }
      for (const auto& [key, status] : expectation.status) {
        int actual = report->enabled[key.first * 8 + key.second] ? report->entries[key.first][key.second].status : -1;
        if (actual != status) {
          snprintf(text, sizeof text, "report SEQ %u carrier %d code %d status %d, scenario expects %d (%s)", seq,
                   key.first, key.second, actual, status, expectation.origin.c_str());
          fail(text);
        }
      }
    }
  }
};

// One line per report and per enabled entry, with the four entry words
void print_reports(const std::vector<uad::SubframeReport>& reports, FILE* out) {
  for (const auto& report : reports) {
    fprintf(out, "report seq=%u config=%u mask=0x%02x carriers=0x%x\n", report.seq, report.config,
            report.antenna_mask, report.carriers);
    for (int c = 0; c < kCarriers; ++c) {
      for (int k = 0; k < kCodes; ++k) {
        if (!report.enabled[c * 8 + k]) continue;
        const uad::ReportEntry& entry = report.entries[c][k];
        std::array<uint32_t, 4> words = entry.words();
        fprintf(out, "entry seq=%u carrier=%d code=%d status=%d timing=%d words=0x%08x,0x%08x,0x%08x,0x%08x\n",
                report.seq, c, k, entry.status, entry.status ? entry.timing : 0, words[0], words[1], words[2],
                words[3]);
      }
    }
  }
}

// One line per level tap. A tap counts as a jump when F became L << 8 without a restart from a
// floor more than one step of 1/256 away, which release 3.0's rule cannot do at FLOOR_SHIFT 1 to 7.
int print_levels(const std::vector<uad::LevelTap>& levels, FILE* out) {
  std::map<std::pair<int, int>, uint64_t> floors;
  int jumps = 0;
  for (const auto& tap : levels) {
    auto key = std::make_pair(tap.carrier, tap.code);
    auto before = floors.find(key);
    bool jump = !tap.restart && before != floors.end() && tap.floor == tap.level << 8 &&
                (before->second > tap.floor + 1 || before->second < tap.floor);
    jumps += jump;
    fprintf(out, "level seq=%u carrier=%d code=%d L=%llu F=%llu E=%llu restart=%d%s\n", tap.seq, tap.carrier, tap.code,
            (unsigned long long)tap.level, (unsigned long long)tap.floor, (unsigned long long)tap.effective,
            int(tap.restart), jump ? " jump" : "");
    floors[key] = tap.floor;
  }
  return jumps;
}

}  // namespace

int main(int argc, char** argv) {
  bool verbose = false;
  bool reports = false;
  bool levels = false;
  std::vector<std::string> files;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "-v") verbose = true;
    else if (option == "--reports") reports = true;
    else if (option == "--levels") levels = true;
    else if (option.rfind("-", 0) == 0) {
      fprintf(stderr, "usage: model_cases [-v] [--reports] [--levels] CASE...\n");
      return 2;
    } else files.push_back(option);
  }
  if (files.empty()) {
    fprintf(stderr, "usage: model_cases [-v] [--reports] [--levels] CASE...\n");
    return 2;
  }

  int failed = 0;
  for (const std::string& file : files) {
    std::string name = file.substr(file.find_last_of('/') + 1);
    name = name.substr(0, name.rfind('.'));
    std::vector<Line> lines;
    if (!load(file, &lines)) {
      printf("model_cases: %s FAIL (cannot read)\n", name.c_str());
      ++failed;
      continue;
    }
    Runner runner(name);
    runner.verbose = verbose;
    bool passed = false;
    try {
      passed = runner.run(lines);
    } catch (const std::exception& error) {
      runner.fail(error.what());
    }
    if (reports) print_reports(runner.reports(), stdout);
    if (levels) printf("model_cases: %s floor jumps %d\n", name.c_str(), print_levels(runner.levels(), stdout));
    std::string skipped;
    for (const auto& [what, count] : runner.skipped) skipped += " " + what + " x" + std::to_string(count);
    int detections = 0;
    for (const auto& report : runner.reports())
      for (int c = 0; c < kCarriers; ++c)
        for (int k = 0; k < kCodes; ++k) detections += report.enabled[c * 8 + k] && report.entries[c][k].status;

    // A case needs one report unless its minimum line asks for another count, as on the RTL
    long least_reports = 1;
    for (const Line& line : lines)
      if (line.command == "minimum") least_reports = arg(line, "reports", least_reports);
    if (passed && long(runner.reports().size()) < least_reports) passed = false;

    printf("model_cases: %-28s %s reports %zu detections %d%s%s\n", name.c_str(), passed ? "PASS" : "FAIL",
           runner.reports().size(), detections, skipped.empty() ? "" : ", not modelled:", skipped.c_str());
    if (!passed) ++failed;
  }
  return failed ? 1 : 0;
}
