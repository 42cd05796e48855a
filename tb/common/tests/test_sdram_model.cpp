// Self-test of the SDRAM behavioural model
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "sdram_model.h"

using uad_tb::SdramModel;
using uad_tb::SdramPins;

namespace {

enum class Op { kNop, kActive, kRead, kWrite, kTerminate, kPrecharge, kRefresh, kLoadMode, kInhibit };

constexpr unsigned kModeFullPageCl3 = 0x037;
constexpr unsigned kModeBurst4Cl3 = 0x032;
constexpr unsigned kModeInterleaved8Cl3 = 0x03B;
constexpr unsigned kModeSingleWrite8Cl3 = 0x233;
constexpr unsigned kModeFullPageCl2 = 0x027;
constexpr unsigned kAllBanks = 1u << 10;

// Drives the pins one part clock edge at a time and checks read data against a shadow memory
class Driver {
 public:
  explicit Driver(double tck_ns = 10.0) : model(tck_ns), period(static_cast<int64_t>(tck_ns * 1000.0 + 0.5)) {}

  SdramModel model;
  int64_t period;
  int64_t now = 0;
  int64_t edge = -1;
  int64_t last_refresh = 0;
  int read_mismatches = 0;
  int words_checked = 0;

  // Bytes written so far and the words expected at read edges
  std::unordered_map<uint32_t, uint32_t> shadow;
  std::map<int64_t, uint32_t> expected;

  static SdramPins pins(Op op, unsigned bank = 0, unsigned address = 0) {
    static const unsigned codes[] = {7, 3, 5, 4, 6, 2, 1, 0, 7};
    const unsigned code = codes[static_cast<int>(op)];
    SdramPins p{};
    p.cke = true;
    p.cs_n = op == Op::kInhibit;
    p.ras_n = code >> 2 & 1;
    p.cas_n = code >> 1 & 1;
    p.we_n = code & 1;
    p.ba = bank;
    p.a = address;
    return p;
  }

  void step(const SdramPins& p) {
    now += period;
    ++edge;
    model.part_edge(now, p);
    auto found = expected.find(edge);
    if (found == expected.end()) return;
    uint32_t value = 0;
    const bool driven = model.dq_out(now + 1000, value);
    ++words_checked;
    if (!driven || value != found->second) {
      if (read_mismatches < 5)
        std::printf("  read mismatch at %.1f ns: got %08X%s, expected %08X\n", now / 1000.0, value,
                    driven ? "" : " (not driven)", found->second);
      ++read_mismatches;
    }
    expected.erase(found);
  }

  void command(Op op, unsigned bank = 0, unsigned address = 0) { step(pins(op, bank, address)); }
  void nop(int count = 1) {
    for (int i = 0; i < count; ++i) command(Op::kNop);
  }

  void write_data(unsigned bank, unsigned row, unsigned column, uint32_t value, unsigned dqm, Op op = Op::kNop,
                  unsigned address = 0) {
    SdramPins p = pins(op, bank, address);
    p.dq = value;
    p.dq_oe = true;
    p.dqm = dqm;
    record_write(bank, row, column, value, dqm);
    step(p);
  }

  void record_write(unsigned bank, unsigned row, unsigned column, uint32_t value, unsigned dqm) {
    uint32_t& word = shadow[SdramModel::word_address(bank, row, column)];
    for (int lane = 0; lane < 4; ++lane)
      if (!(dqm >> lane & 1)) word = (word & ~(0xFFu << 8 * lane)) | (value & 0xFFu << 8 * lane);
  }

  void initialize(unsigned mode = kModeFullPageCl3) {
    nop(10001);
    command(Op::kPrecharge, 0, kAllBanks);
    nop(1);
    command(Op::kRefresh);
    nop(5);
    command(Op::kRefresh);
    last_refresh = now;
    nop(5);
    command(Op::kLoadMode, 0, mode);
    nop(1);
  }

  void refresh() {
    command(Op::kRefresh);
    last_refresh = now;
    nop(5);
  }

  void refresh_if_due(int64_t ahead_ps) {
    if (now + period + ahead_ps - last_refresh >= 7800000) refresh();
  }

  void activate_all(unsigned row) {
    for (unsigned bank = 0; bank < 4; ++bank) {
      command(Op::kActive, bank, row + bank);
      nop(1);
    }
  }
};

uint32_t pattern(unsigned bank, unsigned row, unsigned column, unsigned pass) {
  uint32_t x = SdramModel::word_address(bank, row, column) * 2654435761u + pass * 0x9E3779B9u;
  return x ^ (x >> 15);
}

// Cases

struct Result {
  bool passed;
  std::string detail;
};

const std::string* find_message(const SdramModel& model, const std::string& text) {
  for (const std::string& message : model.messages())
    if (message.find(text) != std::string::npos) return &message;
  return nullptr;
}

std::string first_message(const SdramModel& model) {
  return model.messages().empty() ? std::string("no message") : model.messages().front();
}

Result legal_sequence() {
  Driver bus;
  bus.initialize();
  const unsigned length = 64;

  // Full-page write bursts, each cut by the next WRITE and the last by BURST TERMINATE
  for (unsigned round = 0; round < 32; ++round) {
    bus.refresh_if_due(3000000);
    const unsigned row = 8 * (round / 8);
    const unsigned start = ((round % 8) * length + 32) % 512;
    bus.activate_all(row);
    for (unsigned bank = 0; bank < 4; ++bank)
      for (unsigned i = 0; i < length; ++i) {
        const unsigned column = (start + i) % 512;
        bus.write_data(bank, row + bank, column, pattern(bank, row + bank, column, 0), 0,
                       i == 0 ? Op::kWrite : Op::kNop, start);
      }
    bus.command(Op::kTerminate);
    bus.nop(1);
    bus.command(Op::kPrecharge, 0, kAllBanks);
    bus.nop(1);
  }

  // Second pass with byte masks, bank 3 ends with masked data and PRECHARGE ALL
  for (unsigned round = 0; round < 4; ++round) {
    bus.refresh_if_due(3000000);
    const unsigned row = 8 * round;
    const unsigned start = 100;
    bus.activate_all(row);
    for (unsigned bank = 0; bank < 4; ++bank)
      for (unsigned i = 0; i < length; ++i) {
        const unsigned column = start + i;
        bus.write_data(bank, row + bank, column, pattern(bank, row + bank, column, 1), (i * 5 + bank) % 16,
                       i == 0 ? Op::kWrite : Op::kNop, start);
      }
    SdramPins masked = Driver::pins(Op::kNop);
    masked.dqm = 0xF;
    bus.step(masked);
    masked = Driver::pins(Op::kPrecharge, 0, kAllBanks);
    masked.dqm = 0xF;
    bus.step(masked);
    bus.nop(1);
  }

  // Read back every written word, READs back to back, bank 3 cut by PRECHARGE ALL
  for (unsigned round = 0; round < 32; ++round) {
    bus.refresh_if_due(3000000);
    const unsigned row = 8 * (round / 8);
    const unsigned start = ((round % 8) * length + 32) % 512;
    bus.activate_all(row);
    for (unsigned bank = 0; bank < 4; ++bank) {
      for (unsigned i = 0; i < length; ++i) {
        const unsigned column = (start + i) % 512;
        bus.expected[bus.edge + 1 + i + 3] = bus.shadow.at(SdramModel::word_address(bank, row + bank, column));
      }
      bus.command(Op::kRead, bank, start);
      bus.nop(static_cast<int>(length) - 1);
    }
    if (round % 2)
      bus.command(Op::kTerminate);
    else
      bus.command(Op::kPrecharge, 0, kAllBanks);
    bus.nop(3);
    bus.command(Op::kPrecharge, 0, kAllBanks);
    bus.nop(1);
  }

  // READ to WRITE turnaround with DQM two edges ahead, then WRITE to READ
  bus.refresh_if_due(3000000);
  bus.command(Op::kActive, 1, 40);
  bus.nop(2);
  for (unsigned i = 0; i < 4; ++i) bus.record_write(1, 40, i, pattern(1, 40, i, 2), 0);
  bus.write_data(1, 40, 0, pattern(1, 40, 0, 2), 0, Op::kWrite, 0);
  for (unsigned i = 1; i < 4; ++i) bus.write_data(1, 40, i, pattern(1, 40, i, 2), 0);
  bus.command(Op::kTerminate);
  bus.nop(1);
  const int64_t read_edge = bus.edge + 1;
  for (unsigned i = 0; i < 4; ++i) bus.expected[read_edge + 3 + i] = pattern(1, 40, i, 2);
  bus.command(Op::kRead, 1, 0);
  bus.nop(4);
  SdramPins mask = Driver::pins(Op::kNop);
  mask.dqm = 0xF;
  bus.step(mask);
  bus.step(mask);
  bus.write_data(1, 40, 8, 0x12345678, 0, Op::kWrite, 8);
  bus.write_data(1, 40, 9, 0x9ABCDEF0, 0);
  bus.expected[bus.edge + 1 + 3] = 0x12345678;
  bus.expected[bus.edge + 1 + 4] = 0x9ABCDEF0;
  bus.command(Op::kRead, 1, 8);
  bus.nop(1);
  bus.command(Op::kPrecharge, 1, 0);
  bus.nop(4);

  const bool data_ok = bus.read_mismatches == 0 && bus.expected.empty() && bus.words_checked == 32 * 4 * 64 + 6;
  const bool clean = bus.model.errors() == 0;
  uint32_t probe = 0;
  const bool peek_ok = bus.model.peek(SdramModel::word_address(2, 10, 130)) ==
                           std::optional<uint32_t>(bus.shadow.at(SdramModel::word_address(2, 10, 130))) &&
                       !bus.model.peek(SdramModel::word_address(0, 100, 0)) && !bus.model.dq_out(bus.now + 1, probe);

  // Refresh only, every 7.8 us for 70 ms
  const int64_t end = bus.now + 70000000000;
  while (bus.now < end) {
    bus.refresh_if_due(0);
    bus.nop(1);
  }
  bus.model.finish(bus.now);

  const auto& stats = bus.model.stats();
  char detail[400];
  std::snprintf(detail, sizeof detail,
                "errors %d, %d words compared, %d mismatches, refreshes %llu, longest gap %.1f ns, writes %llu, "
                "reads %llu, activates %llu, data cycles %llu%s",
                bus.model.errors(), bus.words_checked, bus.read_mismatches, (unsigned long long)stats.refreshes,
                stats.longest_refresh_gap_ns, (unsigned long long)stats.writes, (unsigned long long)stats.reads,
                (unsigned long long)stats.activates, (unsigned long long)stats.data_cycles,
                bus.model.errors() ? (", first: " + first_message(bus.model)).c_str() : "");
  const bool refresh_ok = bus.model.errors() == 0 && stats.refreshes > 8900 && stats.longest_refresh_gap_ns <= 7800;
  return {data_ok && clean && peek_ok && refresh_ok, detail};
}

// Read data timing: held until tOH, junk until tAC, off before tLZ and after tHZ, DQM two edges ahead
Result read_timing() {
  Driver bus;
  bus.initialize();
  bus.command(Op::kActive, 0, 3);
  bus.nop(2);
  bus.write_data(0, 3, 0, 0x11111111, 0, Op::kWrite, 0);
  bus.write_data(0, 3, 1, 0x22222222, 0);
  bus.write_data(0, 3, 2, 0x33333333, 0);
  bus.write_data(0, 3, 3, 0x44444444, 0);
  bus.command(Op::kTerminate);
  bus.nop(1);

  bus.command(Op::kRead, 0, 0);
  const int64_t read_time = bus.now;
  bus.nop(2);
  SdramPins mask = Driver::pins(Op::kNop);
  mask.dqm = 0x2;
  bus.step(mask);
  bus.command(Op::kTerminate);
  bus.nop(6);

  // Word k is sampled at edge read + 3 + k
  const int64_t p = bus.period;
  auto sample = [&](int64_t t, uint32_t& value) { return bus.model.dq_out(read_time + t, value); };
  uint32_t value = 0;
  unsigned lanes = 0;
  std::vector<std::string> misses;
  auto expect = [&](const char* what, bool ok) {
    if (!ok) misses.push_back(what);
  };
  expect("off before tLZ", !sample(2 * p + 500, value));
  expect("junk after tLZ", sample(2 * p + 1500, value) && value != 0x11111111);
  expect("first word from tAC", sample(2 * p + 5400, value) && value == 0x11111111);
  expect("first word until tOH", sample(3 * p + 2600, value) && value == 0x11111111);
  expect("junk between tOH and tAC", sample(3 * p + 4000, value) && value != 0x11111111 && value != 0x22222222);
  expect("second word", sample(3 * p + 6000, value) && value == 0x22222222);
  expect("DQM lane 1 off", bus.model.dq_out(read_time + 5 * p, value, lanes) && lanes == 0xD &&
                               (value & 0xFF00FFu) == 0x330033u);
  expect("fourth word", sample(6 * p, value) && value == 0x44444444);
  expect("junk after the last tOH", sample(6 * p + 3000, value) && value != 0x44444444);
  expect("off after tHZ", !sample(6 * p + 5500, value));
  expect("no error", bus.model.errors() == 0);

  std::string detail = misses.empty() ? "window edges as expected" : "missed:";
  for (const std::string& miss : misses) detail += " [" + miss + "]";
  if (bus.model.errors()) detail += ", " + first_message(bus.model);
  return {misses.empty(), detail};
}

// Burst order, auto precharge and write burst mode, checked through peek
Result burst_modes() {
  Driver bus;
  bus.initialize(kModeBurst4Cl3);
  std::vector<std::string> misses;
  auto expect = [&](const char* what, bool ok) {
    if (!ok) misses.push_back(what);
  };

  bus.command(Op::kActive, 2, 7);
  bus.nop(2);
  bus.write_data(2, 7, 6, 0xA0, 0, Op::kWrite, 6 | kAllBanks);
  for (uint32_t i = 1; i < 4; ++i) bus.write_data(2, 7, 0, 0xA0 + i, 0);
  bus.nop(3);
  bus.command(Op::kActive, 2, 7);
  bus.nop(2);
  const uint32_t order4[] = {6, 7, 4, 5};
  for (uint32_t i = 0; i < 4; ++i)
    expect("BL4 sequential order", bus.model.peek(SdramModel::word_address(2, 7, order4[i])) == 0xA0 + i);
  bus.expected[bus.edge + 4] = 0xA3;
  bus.expected[bus.edge + 5] = 0xA0;
  bus.command(Op::kRead, 2, 5 | kAllBanks);
  bus.nop(6);
  expect("BL4 read with auto precharge", bus.read_mismatches == 0 && bus.expected.empty());

  bus.command(Op::kLoadMode, 0, kModeInterleaved8Cl3);
  bus.nop(1);
  bus.command(Op::kActive, 1, 9);
  bus.nop(2);
  bus.write_data(1, 9, 0, 0xB0, 0, Op::kWrite, 3);
  for (uint32_t i = 1; i < 8; ++i) bus.write_data(1, 9, 0, 0xB0 + i, 0);
  const uint32_t order8[] = {3, 2, 1, 0, 7, 6, 5, 4};
  for (uint32_t i = 0; i < 8; ++i)
    expect("BL8 interleaved order", bus.model.peek(SdramModel::word_address(1, 9, order8[i])) == 0xB0 + i);
  bus.nop(2);
  bus.command(Op::kPrecharge, 1, 0);
  bus.nop(2);

  bus.command(Op::kLoadMode, 0, kModeSingleWrite8Cl3);
  bus.nop(1);
  bus.command(Op::kActive, 1, 10);
  bus.nop(2);
  bus.write_data(1, 10, 9, 0xC0, 0, Op::kWrite, 9);
  bus.write_data(1, 10, 10, 0xC1, 0);
  bus.nop(1);
  expect("single write burst", bus.model.peek(SdramModel::word_address(1, 10, 9)) == 0xC0u &&
                                   !bus.model.peek(SdramModel::word_address(1, 10, 10)));
  bus.nop(4);
  bus.command(Op::kPrecharge, 1, 0);
  bus.nop(2);
  expect("no error", bus.model.errors() == 0);

  std::string detail = misses.empty() ? "BL4, BL8 interleaved, single write and auto precharge as expected" : "missed:";
  for (const std::string& miss : misses) detail += " [" + miss + "]";
  if (bus.model.errors()) detail += ", " + first_message(bus.model);
  return {misses.empty(), detail};
}

// Planted violations

struct Violation {
  const char* name;
  const char* expected;
  std::function<void(Driver&)> run;
  double tck_ns = 10.0;
};

void open_row(Driver& bus, unsigned bank = 0, unsigned row = 5) {
  bus.command(Op::kActive, bank, row);
  bus.nop(2);
}

void write_words(Driver& bus, unsigned bank, unsigned row, unsigned column, unsigned count) {
  for (unsigned i = 0; i < count; ++i)
    bus.write_data(bank, row, column + i, 0x5A5A0000 + i, 0, i == 0 ? Op::kWrite : Op::kNop, column);
  bus.command(Op::kTerminate);
}

std::vector<Violation> violations() {
  std::vector<Violation> list = {
      {"tRCD", "tRCD:", [](Driver& bus) {
         bus.command(Op::kActive, 0, 5);
         bus.command(Op::kRead, 0, 0);
       }},
      {"tRP", "tRP:", [](Driver& bus) {
         open_row(bus);
         bus.nop(3);
         bus.command(Op::kPrecharge, 0, 0);
         bus.command(Op::kActive, 0, 6);
       }},
      {"tRAS min", "tRAS min:", [](Driver& bus) {
         open_row(bus);
         bus.command(Op::kPrecharge, 0, 0);
       }},
      {"tRAS max", "tRAS max:", [](Driver& bus) {
         open_row(bus);
         bus.nop(12100);
       }},
      {"tRC", "tRC:", [](Driver& bus) {
         bus.command(Op::kActive, 0, 5);
         bus.nop(1);
         bus.command(Op::kPrecharge, 0, 0);
         bus.nop(1);
         bus.command(Op::kActive, 0, 6);
       }},
      {"tRRD", "tRRD:", [](Driver& bus) {
         bus.command(Op::kActive, 0, 5);
         bus.command(Op::kActive, 1, 5);
       }},
      {"tWR", "tWR:", [](Driver& bus) {
         open_row(bus);
         bus.nop(3);
         for (unsigned i = 0; i < 4; ++i)
           bus.write_data(0, 5, i, i, 0, i == 0 ? Op::kWrite : Op::kNop, 0);
         bus.command(Op::kPrecharge, 0, 0);
       }},
      {"tRFC", "tRFC:", [](Driver& bus) {
         bus.command(Op::kRefresh);
         bus.nop(2);
         bus.command(Op::kActive, 0, 5);
       }},
      {"tMRD", "tMRD:", [](Driver& bus) {
         bus.command(Op::kLoadMode, 0, kModeFullPageCl3);
         bus.command(Op::kActive, 0, 5);
       }},
      {"tCK", "tCK:", [](Driver& bus) {
         bus.period = 5000;
         bus.nop(3);
       }},
      {"READ to idle bank", "bank state:", [](Driver& bus) { bus.command(Op::kRead, 2, 0); }},
      {"ACTIVE to open bank", "bank state:", [](Driver& bus) {
         open_row(bus);
         bus.command(Op::kActive, 0, 9);
       }},
      {"REFRESH with bank open", "bank state:", [](Driver& bus) {
         open_row(bus, 3);
         bus.nop(5);
         bus.command(Op::kRefresh);
       }},
      {"LOAD MODE with bank open", "bank state:", [](Driver& bus) {
         open_row(bus, 1);
         bus.nop(5);
         bus.command(Op::kLoadMode, 0, kModeFullPageCl3);
       }},
      {"auto precharge with full page", "auto precharge:", [](Driver& bus) {
         open_row(bus);
         bus.write_data(0, 5, 0, 1, 0, Op::kWrite, kAllBanks);
       }},
      {"ACTIVE before auto precharge ends", "tRP:", [](Driver& bus) {
         bus.command(Op::kLoadMode, 0, kModeBurst4Cl3);
         bus.nop(1);
         open_row(bus);
         bus.nop(2);
         for (unsigned i = 0; i < 4; ++i) bus.write_data(0, 5, i, i, 0, i == 0 ? Op::kWrite : Op::kNop, kAllBanks);
         bus.nop(1);
         bus.command(Op::kActive, 0, 6);
       }},
      {"CAS latency 2", "mode register: CAS latency 2", [](Driver& bus) {
         bus.command(Op::kLoadMode, 0, kModeFullPageCl2);
       }},
      {"reserved burst length", "mode register: reserved burst length", [](Driver& bus) {
         bus.command(Op::kLoadMode, 0, 0x035);
       }},
      {"CKE low", "CKE:", [](Driver& bus) {
         SdramPins p = Driver::pins(Op::kNop);
         p.cke = false;
         bus.step(p);
       }},
      {"refresh gap over 15.625 us", "refresh interval:", [](Driver& bus) {
         for (int i = 0; i < 3; ++i) {
           bus.nop(1569);
           bus.refresh();
         }
       }},
      {"unwritten word", "unwritten read:", [](Driver& bus) {
         open_row(bus);
         write_words(bus, 0, 5, 0, 4);
         bus.command(Op::kRead, 0, 0);
         bus.nop(4);
         bus.command(Op::kTerminate);
         bus.nop(4);
       }},
      {"unwritten byte", "bytes 0x4", [](Driver& bus) {
         open_row(bus);
         bus.write_data(0, 5, 0, 0xFFFFFFFF, 0x4, Op::kWrite, 0);
         bus.command(Op::kTerminate);
         bus.command(Op::kRead, 0, 0);
         bus.command(Op::kTerminate);
         bus.nop(4);
       }},
      {"contention at READ to WRITE", "contention:", [](Driver& bus) {
         open_row(bus);
         write_words(bus, 0, 5, 0, 8);
         bus.command(Op::kRead, 0, 0);
         bus.nop(3);
         bus.write_data(0, 5, 20, 1, 0, Op::kWrite, 20);
         bus.command(Op::kTerminate);
       }},
      {"DQ driven during a read", "contention:", [](Driver& bus) {
         open_row(bus);
         write_words(bus, 0, 5, 0, 8);
         bus.command(Op::kRead, 0, 0);
         bus.nop(3);
         SdramPins p = Driver::pins(Op::kNop);
         p.dq_oe = true;
         bus.step(p);
         bus.command(Op::kTerminate);
       }},
      {"DQ driven as read data turns on", "contention:", [](Driver& bus) {
         open_row(bus);
         write_words(bus, 0, 5, 0, 8);
         bus.command(Op::kRead, 0, 0);
         bus.nop(1);
         SdramPins p = Driver::pins(Op::kNop);
         p.dq_oe = true;
         bus.step(p);
         bus.command(Op::kTerminate);
         bus.nop(4);
       }},
      {"write data not driven", "write data:", [](Driver& bus) {
         open_row(bus);
         bus.command(Op::kWrite, 0, 0);
       }},
      {"access after clock stop", "clock stop", [](Driver& bus) {
         bus.model.clock_stopped(bus.now + 5000);
         bus.now += 1000000;
         bus.nop(20000);
         bus.command(Op::kActive, 0, 5);
       }},
      {"PRECHARGE ALL too early after clock stop", "power-up: command after", [](Driver& bus) {
         bus.model.clock_stopped(bus.now + 5000);
         bus.now += 1000000;
         bus.nop(100);
         bus.command(Op::kPrecharge, 0, kAllBanks);
       }},
  };

  // Power-up cases start from a bare part
  list.push_back({"PRECHARGE ALL before 100 us", "power-up: command after", [](Driver& bus) {
                    bus.nop(5000);
                    bus.command(Op::kPrecharge, 0, kAllBanks);
                  }});
  list.push_back({"first command not PRECHARGE ALL", "power-up: the first command", [](Driver& bus) {
                    bus.nop(10001);
                    bus.command(Op::kRefresh);
                  }});
  list.push_back({"ACTIVE after one AUTO REFRESH", "initialization:", [](Driver& bus) {
                    bus.nop(10001);
                    bus.command(Op::kPrecharge, 0, kAllBanks);
                    bus.nop(1);
                    bus.command(Op::kRefresh);
                    bus.nop(5);
                    bus.command(Op::kActive, 0, 5);
                  }});
  list.push_back({"LOAD MODE before two AUTO REFRESH", "initialization: LOAD MODE", [](Driver& bus) {
                    bus.nop(10001);
                    bus.command(Op::kPrecharge, 0, kAllBanks);
                    bus.nop(1);
                    bus.command(Op::kLoadMode, 0, kModeFullPageCl3);
                  }});
  list.push_back({"row not refreshed for 64 ms", "row refresh:", [](Driver& bus) {
                    bus.nop(10001);
                    bus.command(Op::kPrecharge, 0, kAllBanks);
                    bus.nop(100000);
                    bus.command(Op::kRefresh);
                    bus.nop(5);
                    bus.command(Op::kRefresh);
                    bus.nop(5);
                    bus.command(Op::kLoadMode, 0, kModeFullPageCl3);
                    bus.last_refresh = bus.now;
                    for (int i = 0; i < 4200; ++i) {
                      bus.nop(1550);
                      bus.refresh();
                    }
                    bus.model.finish(bus.now);
                  }});
  return list;
}

bool needs_bare_part(const std::string& name) {
  return name.rfind("PRECHARGE ALL before", 0) == 0 || name.rfind("first command", 0) == 0 ||
         name.rfind("ACTIVE after one", 0) == 0 || name.rfind("LOAD MODE before", 0) == 0 ||
         name.rfind("row not refreshed", 0) == 0;
}

}  // namespace

int main() {
  int failures = 0;
  auto report = [&](const char* name, const Result& result) {
    std::printf("%-44s %s  %s\n", name, result.passed ? "pass" : "FAIL", result.detail.c_str());
    if (!result.passed) ++failures;
  };

  report("legal sequence", legal_sequence());
  report("read data timing", read_timing());
  report("burst modes", burst_modes());

  for (const Violation& violation : violations()) {
    Driver bus(violation.tck_ns);
    if (!needs_bare_part(violation.name)) bus.initialize();
    const int before = bus.model.errors();
    violation.run(bus);
    const std::string* match = find_message(bus.model, violation.expected);
    const bool caught = before == 0 && match;
    std::string detail = "errors " + std::to_string(bus.model.errors()) + ", " +
                         (match ? *match : "expected '" + std::string(violation.expected) + "', got " +
                                               first_message(bus.model));
    report((std::string("planted: ") + violation.name).c_str(), {caught, detail});
  }

  std::printf("sdram-model: %s\n", failures ? "FAILED" : "PASSED");
  return failures ? 1 : 0;
}
