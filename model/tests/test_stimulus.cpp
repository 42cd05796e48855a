// Unit tests of the stimulus library
#include <cmath>
#include <cstdio>
#include <set>
#include <string>
#include <vector>

#include "stimulus.h"
#include "uad_model.h"

using namespace uad;
using namespace uad::stim;

namespace {

int failures = 0;
int checks = 0;

#define CHECK(condition, ...)                                     \
  do {                                                            \
    ++checks;                                                     \
    if (!(condition)) {                                           \
      ++failures;                                                 \
      std::printf("FAIL %s:%d: %s: ", __FILE__, __LINE__, #condition); \
      std::printf(__VA_ARGS__);                                   \
      std::printf("\n");                                          \
    }                                                             \
  } while (0)

constexpr double kPi = 3.14159265358979323846;
std::string frames_dir = "tests/cases/frames";

void test_code_bank() {
  CodeBank bank = make_code_bank(1);
  CodeBank again = make_code_bank(1);
  CHECK(bank == again, "the bank is not reproducible");
  CHECK(!(bank == make_code_bank(2)), "two seeds give one bank");

  std::set<Code> distinct;
  for (int c = 0; c < kCarriers; ++c) {
    for (int k = 0; k < kCodes; ++k) {
      distinct.insert(bank[c][k]);
      for (uint8_t chip : bank[c][k]) CHECK(chip < 4, "chip value %d", chip);
    }
    CorrelationBound bound = correlation_bound(bank, c);
    CHECK(bound.cross < 0.22 && bound.auto_sidelobe < 0.22, "carrier %d cross %.3f sidelobe %.3f",
          c, bound.cross, bound.auto_sidelobe);
  }
  CHECK(distinct.size() == size_t(kCarriers * kCodes), "%zu distinct codes", distinct.size());

  // Chip 16w + i sits in bits 2i + 1 : 2i
  Code ramp{};
  for (int j = 0; j < kChips; ++j) ramp[j] = uint8_t(j & 3);
  CHECK(code_word(ramp, 0) == 0xE4E4E4E4u, "word 0x%08X", code_word(ramp, 0));
  Code single{};
  single[16 * 5 + 15] = 2;
  CHECK(code_word(single, 5) == 0x80000000u && code_word(single, 4) == 0, "packing of chip 95");

  auto writes = code_bank_writes(bank);
  CHECK(writes.size() == 192 && writes.front().address == 0x1000 && writes.back().address == 0x10BF,
        "%zu writes", writes.size());
  CHECK(writes[8 * 8 + 3].address == 0x1043 && writes[8 * 8 + 3].data == code_word(bank[1][0], 3),
        "carrier 1 code 0 word 3");
}

void test_settings() {
  Settings s;
  auto writes = settings_writes(s);
  std::set<uint16_t> addresses;
  for (const auto& w : writes) addresses.insert(w.address);
  CHECK(addresses ==
            std::set<uint16_t>({0x10, 0x12, 0x29, 0x2A, 0x2B, 0x2C, 0x2D, 0x2E, 0x2F, 0x30, 0x31, 0x32, 0x33,
                                0x34, 0x35}),
        "settings addresses");

  auto steer = steering_writes(2, 1, 30.0);
  CHECK(steer.size() == 8 && steer[0].address == 0x2088 && steer[0].data == 0x7FFF0000u,
        "steering word 0x%08X at 0x%04X", steer[0].data, steer[0].address);
  // Half-wavelength spacing at 30 degrees turns the phase by 90 degrees per antenna
  CHECK(steer[1].data == 0x00007FFFu, "antenna 1 weight 0x%08X", steer[1].data);

  CHECK(std::fabs(first_path_t8(0.0, 2118) - (8.0 * 1056 + 39 - 4 * 2118)) < 1e-9, "t8 at zero delay");
  CHECK(first_path_t8(1.0, 2118) - first_path_t8(0.0, 2118) == 8.0, "one chip is 8");
  CHECK(first_path_t8(0.0, 13000) == first_path_t8(0.0, 12800 - 512 - 16), "window start clamp");
  Params wide{4, 141};
  CHECK(first_path_t8(0.0, 13000, wide) == first_path_t8(0.0, 12800 - 538 - 16, wide),
        "window start clamp at W = 141");

  // The latest arrival ends 12.25 positions before the window's end at both windows
  for (int chips : {128, 141}) {
    Params params{4, chips};
    double last = first_path_t8(delay_span(params), 2118, params) / 4.0;
    CHECK(params.positions() - last == 12.25, "W = %d: latest first path at position %.2f of %d",
          chips, last, params.positions());
  }
  CHECK(delay_span(wide) == 133.0, "delay span %.1f at W = 141", delay_span(wide));
}

void test_channel() {
  for (Profile p : {Profile::kFlat, Profile::kCase1, Profile::kCase2, Profile::kCase3}) {
    double total = 0.0;
    for (const Path& path : profile_paths(p)) total += path.power;
    CHECK(std::fabs(total - 1.0) < 1e-12, "profile power %.6f", total);
  }
  auto case1 = profile_paths(Profile::kCase1);
  CHECK(case1.size() == 2 && std::fabs(case1[1].delay_chips - 3.74784) < 1e-4 &&
            std::fabs(10 * std::log10(case1[1].power / case1[0].power) + 10) < 1e-9,
        "Case 1 second path");
  auto case2 = profile_paths(Profile::kCase2);
  CHECK(case2.size() == 3 && std::fabs(case2[2].delay_chips - 15.36) < 1e-9 &&
            case2[2].power == case2[0].power && case2[1].power == case2[0].power,
        "Case 2 echo");
  auto case3 = profile_paths(Profile::kCase3);
  CHECK(case3.size() == 4 && std::fabs(case3[3].delay_chips - 3.00032) < 1e-4 &&
            std::fabs(10 * std::log10(case3[3].power / case3[0].power) + 9) < 1e-9,
        "Case 3 last path");

  // Unit noise power per sample, a quarter of it in the chip bandwidth
  Random random(3);
  SubframeSamples samples;
  add_noise(samples, random, 0.0, 0, kSamplesPerSubframe);
  double noise = 0.0;
  for (const auto& a : samples.antenna) {
    for (const auto& v : a) noise += std::norm(v);
  }
  noise /= double(kAntennas) * kSamplesPerSubframe;
  CHECK(std::fabs(noise - 1.0) < 0.01, "noise power %.4f", noise);

  // A 0 dB chip SNR access carries a quarter of that power per sample
  CodeBank bank = make_code_bank(1);
  double power = 0.0;
  int first = 4 * (kUpptsChip + 10);
  int last = first + 4 * kChips;
  const int draws = 20;
  for (int d = 0; d < draws; ++d) {
    samples.clear();
    Access access;
    access.snr_db = 0.0;
    access.profile = Profile::kFlat;
    access.code = d % kCodes;
    add_access(samples, random, access, bank[1][access.code], 10.0);
    for (const auto& a : samples.antenna) {
      for (int n = first; n < last; ++n) power += std::norm(a[n]);
    }
  }
  power /= double(draws) * kAntennas * (last - first);
  CHECK(std::fabs(power - 0.25) < 0.0125, "signal power %.4f", power);

  // Each carrier is found at its own offset and not at a neighbour's
  for (int carrier = 0; carrier < kCarriers; ++carrier) {
    samples.clear();
    Access access;
    access.carrier = carrier;
    access.code = 3;
    access.snr_db = 0.0;
    access.profile = Profile::kFlat;
    access.fading = Fading::kBroadside;
    add_access(samples, random, access, bank[carrier][3], 20.0);
    for (int tried = 0; tried < kCarriers; ++tried) {
      Complex sum(0, 0);
      double energy = 0.0;
      for (int j = 0; j < kChips; ++j) {
        int n = 4 * (kUpptsChip + 20 + j);
        int turn = ((tried - 1) * 5 * n) & 15;
        Complex chip = std::polar(1.0, kPi / 2 * bank[carrier][3][j]);
        Complex down = samples.antenna[0][n] * std::polar(1.0, -2.0 * kPi * turn / 16.0);
        sum += down * std::conj(chip);
        energy += std::norm(samples.antenna[0][n]);
      }
      double match = std::abs(sum) / std::sqrt(energy * kChips);
      if (tried == carrier) CHECK(match > 0.8, "carrier %d match %.3f", carrier, match);
      else CHECK(match < 0.2, "carrier %d seen at offset %d: %.3f", carrier, tried, match);
    }
  }

  // Broadside gives one phase on every antenna
  samples.clear();
  Access broadside;
  broadside.fading = Fading::kBroadside;
  broadside.profile = Profile::kFlat;
  add_access(samples, random, broadside, bank[1][0], 5.0);
  int n = 4 * (kUpptsChip + 5 + 40);
  for (int a = 1; a < kAntennas; ++a) {
    CHECK(std::abs(samples.antenna[a][n] - samples.antenna[0][n]) < 1e-12, "antenna %d differs", a);
  }
}

void test_slots() {
  int samples = 0;
  for (uint64_t s = 0; s < 375; ++s) samples += slot_has_sample(s);
  CHECK(samples == 256, "%d samples in 375 slots", samples);
  bool inverse = true;
  for (uint64_t sample = 0; sample < 3000; ++sample) {
    uint64_t slot = slot_of_sample(sample);
    inverse &= samples_before(slot) == sample && (slot == 0 || samples_before(slot - 1) < sample);
  }
  CHECK(inverse, "slot_of_sample is not the first slot at a sample count");
}

struct Decoded {
  bool idle;
  bool sample;
  bool start;
  int i;
  int q;
};

Decoded decode(uint32_t word) {
  Decoded d{};
  d.idle = word == kIdleWord;
  d.sample = (word >> 31) && crc6(word >> 6) == (word & 0x3F);
  d.start = (word >> 30) & 1;
  d.i = int32_t(word << 2) >> 20;
  d.q = int32_t(word << 14) >> 20;
  return d;
}

void test_words() {
  Scenario scenario = load_scenario(frames_dir + "/noise_only.txt");
  scenario.subframes = 3;
  FrameGenerator generator(scenario);
  std::vector<uint64_t> starts;
  uint64_t samples = 0;
  bool words_ok = true;
  double power = 0.0;
  for (uint64_t slot = 0; slot < generator.end_slot(); ++slot) {
    for (int a = 0; a < kAntennas; ++a) {
      uint32_t word;
      words_ok &= generator.word(a, slot, &word);
      Decoded d = decode(word);
      words_ok &= slot_has_sample(slot) ? d.sample && word_is_sample(word) : d.idle;
      if (a == 0 && d.sample) {
        if (d.start) starts.push_back(samples);
        power += double(d.i) * d.i + double(d.q) * d.q;
        ++samples;
      }
    }
  }
  CHECK(words_ok, "a word is neither a good sample nor the idle where expected");
  CHECK(starts.size() == 3 && starts[0] == uint64_t(scenario.lead_samples) &&
            starts[1] - starts[0] == 25600 && starts[2] - starts[1] == 25600,
        "%zu subframe starts", starts.size());
  double rms = std::sqrt(power / samples / 2.0);
  CHECK(std::fabs(rms - scenario.noise_rms) < 2.0, "front-end noise %.1f LSB per rail", rms);

  uint32_t word = make_sample_word(-2048, 2047, true);
  Decoded d = decode(word);
  CHECK(d.sample && d.start && d.i == -2048 && d.q == 2047, "sample word round trip");
}

void test_faults() {
  {
    FrameGenerator generator(load_scenario(frames_dir + "/crc_errors.txt"));
    std::vector<int> bad(kAntennas, 0);
    for (uint64_t slot = 0; slot < generator.end_slot(); ++slot) {
      for (int a = 0; a < kAntennas; ++a) {
        uint32_t word;
        generator.word(a, slot, &word);
        bad[a] += word != kIdleWord && !word_is_sample(word);
      }
    }
    for (int a = 0; a < kAntennas; ++a) {
      CHECK(bad[a] == (a == 5 ? 6 : 0), "antenna %d has %d CRC errors", a, bad[a]);
    }
  }
  {
    FrameGenerator generator(load_scenario(frames_dir + "/misplaced_start.txt"));
    uint64_t first = generator.subframe_slot(2);
    uint64_t last = generator.subframe_slot(3);
    int64_t late = -1;
    int64_t on_time = -1;
    for (uint64_t slot = first; slot < last; ++slot) {
      uint32_t word;
      generator.word(2, slot, &word);
      if (word_is_sample(word) && (word >> 30 & 1)) late = int64_t(samples_before(slot) - samples_before(first));
      generator.word(3, slot, &word);
      if (word_is_sample(word) && (word >> 30 & 1)) on_time = int64_t(samples_before(slot) - samples_before(first));
    }
    CHECK(late == 5 && on_time == 0, "subframe start at %lld and %lld", (long long)late, (long long)on_time);
  }
  {
    FrameGenerator generator(load_scenario(frames_dir + "/group_stop.txt"));
    uint64_t start = generator.subframe_slot(2) + 15000;
    int silent_a = 0;
    int silent_b = 0;
    for (uint64_t slot = start - 100; slot < start + 20100; ++slot) {
      uint32_t word;
      silent_a += !generator.word(0, slot, &word);
      silent_b += !generator.word(7, slot, &word);
    }
    CHECK(silent_a == 0 && silent_b == 20000, "silent slots %d and %d", silent_a, silent_b);
    CHECK(!generator.group_stopped(1, start - 1) && generator.group_stopped(1, start) &&
              !generator.group_stopped(1, start + 20000),
          "stop edges");
  }
}

void test_parser() {
  const char* bad[] = {
      "seeds = 3\n",
      "subframes = three\n",
      "access carrier=1 code=9 delay=0 snr=0 profile=flat\n",
      "access carrier=1 code=0 delay=0 snr=0 profile=flat colour=red\n",
      "access carrier=1 code=0 delay=0 snr=0 profile=case4\n",
      "access carrier=1 code=0 delay=0 snr=0\n",
      "fault stop group=2 subframe=1 slot=0 slots=10\n",
      "fault stop antenna=1 subframe=1 slot=0 slots=10\n",
      "fault stop group=1 subframe=1 slot=0\n",
      "fault sf antenna=1 subframe=1 offset=2 slots=5\n",
      "fault flood antenna=1\n",
      "noise_step db=6\n",
      "steer carrier=0 beam=0\n",
      "noise = maybe\n",
      "codes 0xFF 0x01\n",
      "register THRESHOLD\n",
      "noise_step 3 db=6\n",
      "steer carrier=0 beam=0 0\n",
      "subframes = 0\n",
  };
  for (const char* text : bad) {
    std::string message;
    try {
      parse_scenario(std::string("seed = 3\n") + text, "bad");
    } catch (const std::exception& error) {
      message = error.what();
    }
    CHECK(!message.empty(), "accepted '%s'", text);
    CHECK(message.empty() || message.rfind("bad:2: ", 0) == 0 || message.rfind("bad: ", 0) == 0,
          "'%s' gives '%s', without the line", text, message.c_str());
  }

  Scenario s = parse_scenario(
      "seed=5\ncarriers = 0x2 # centre only\ncodes 0x0F 0x03 0x00\nthreshold = 4000\n"
      "register BEAMS1 = 2\nregister 0x2001=0x7FFF0000\n"
      "access carrier=1 code=1 delay=random snr=-12.5 profile=case3 fading=rayleigh subframes=2-5\n",
      "good");
  CHECK(s.seed == 5 && s.carriers == 2 && s.codes[0] == 0x0F && s.codes[1] == 3 && s.codes[2] == 0,
        "globals");
  CHECK(s.settings.threshold == 4000 && s.registers.size() == 2 && s.registers[0].address == 0x25 &&
            s.registers[1].address == 0x2001 && s.registers[1].data == 0x7FFF0000u,
        "registers");
  CHECK(s.accesses.size() == 1 && s.accesses[0].random_delay && s.accesses[0].snr_db == -12.5 &&
            s.accesses[0].profile == Profile::kCase3 && s.accesses[0].fading == Fading::kRayleigh &&
            s.accesses[0].first_subframe == 2 && s.accesses[0].last_subframe == 5,
        "access fields");
  auto writes = configuration_writes(s, 7);
  CHECK(writes.back().address == 0x0003 && writes.back().data == 7, "commit last");
}

// Runs a scenario through the bit-exact detector and returns its reports
std::vector<SubframeReport> detect(FrameGenerator& generator) {
  Detector detector;
  detector.record_windows = false;
  detector.record_lanes = false;
  detector.record_metrics = false;
  for (const auto& w : configuration_writes(generator.scenario())) {
    CHECK(detector.write(w.address, w.data, 0) == ReplyStatus::kOk, "write 0x%04X", w.address);
  }
  std::array<bool, 2> stopped{{false, false}};
  for (uint64_t slot = 0; slot < generator.end_slot(); ++slot) {
    for (int group = 0; group < 2; ++group) {
      bool now = generator.group_stopped(group, slot);
      if (now && !stopped[group]) {
        for (int a = 4 * group; a < 4 * group + 4; ++a) detector.link_down(a, slot);
      }
      stopped[group] = now;
    }
    for (int a = 0; a < kAntennas; ++a) {
      uint32_t word;
      if (generator.word(a, slot, &word)) detector.push_word(a, word, slot);
    }
  }
  detector.advance(generator.end_slot());
  return detector.reports;
}

void test_detector() {
  {
    FrameGenerator generator(load_scenario(frames_dir + "/lone_access.txt"));
    auto reports = detect(generator);
    CHECK(!reports.empty(), "no reports");
    int hits = 0;
    int others = 0;
    for (const auto& r : reports) {
      int subframe = int(r.seq) - 1;
      for (int c = 0; c < kCarriers; ++c) {
        for (int k = 0; k < kCodes; ++k) {
          if (c == 1 && k == 2 && (subframe == 2 || subframe == 3)) continue;
          // A guarded ghost (status 3) is allowed
          int status = r.entries[c][k].status;
          others += status == 1 || status == 2;
        }
      }
      if (subframe == 2 || subframe == 3) {
        const ReportEntry& e = r.entries[1][2];
        double expected = generator.truth(subframe).at(0).t8;
        // Loose on timing: the quarter-chip figure is the Monte Carlo's, here we check the chain
        CHECK(e.status == 1 && std::fabs(e.timing - expected) <= 3.0,
              "subframe %d: status %d, timing %d against %.2f", subframe, e.status, e.timing, expected);
        ++hits;
      }
    }
    CHECK(hits == 2, "%d reports of the access", hits);
    CHECK(others == 0, "%d alarms on silent codes", others);
  }
  {
    FrameGenerator generator(load_scenario(frames_dir + "/collided_far.txt"));
    int collided = 0;
    for (const auto& r : detect(generator)) collided += r.entries[2][1].status == 2;
    CHECK(collided == 2, "%d collided reports", collided);
  }
}

}  // namespace

int main(int argc, char** argv) {
  // Every scenario given must parse
  for (int n = 1; n < argc; ++n) {
    std::string path = argv[n];
    try {
      load_scenario(path);
    } catch (const std::exception& e) {
      ++failures;
      std::printf("FAIL %s\n", e.what());
    }
    size_t slash = path.rfind('/');
    if (slash != std::string::npos) frames_dir = path.substr(0, slash);
  }

  try {
    test_code_bank();
    test_settings();
    test_channel();
    test_slots();
    test_words();
    test_faults();
    test_parser();
    test_detector();
  } catch (const std::exception& e) {
    ++failures;
    std::printf("FAIL exception: %s\n", e.what());
  }
  std::printf("test_stimulus: %d checks, %d failed\n", checks, failures);
  return failures == 0 && checks > 0 ? 0 : 1;
}
