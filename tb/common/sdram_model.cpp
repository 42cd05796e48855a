// Behavioural model of the trace SDRAM (MT48LC8M32B2-6A)
#include "sdram_model.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace uad_tb {

namespace {

std::string format(const char* pattern, ...) {
  char text[320];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

double ns(int64_t t_ps) { return static_cast<double>(t_ps) / 1000.0; }

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

uint32_t byte_mask(unsigned lanes) {
  uint32_t mask = 0;
  for (int lane = 0; lane < 4; ++lane)
    if (lanes >> lane & 1) mask |= 0xFFu << (8 * lane);
  return mask;
}

}  // namespace

SdramModel::SdramModel(double tck_ns) : SdramModel(tck_ns, SdramTiming{}) {}

SdramModel::SdramModel(double tck_ns, const SdramTiming& timing)
    : timing_(timing),
      tck_ps_(static_cast<int64_t>(tck_ns * 1000.0 + 0.5)),
      period_(tck_ps_),
      row_refreshed_(static_cast<std::size_t>(timing.refresh_rows), 0),
      row_reported_(static_cast<std::size_t>(timing.refresh_rows), false) {}

// Messages and decoding

void SdramModel::error(const std::string& what, const char* command, int bank, int row) {
  ++error_count_;
  if (messages_.size() >= kKeptMessages) return;
  std::string where = bank >= 0 ? format(" bank %d", bank) : bank == -1 ? " all banks" : "";
  if (row >= 0) where += format(" row %d", row);
  messages_.push_back(format("%.1f ns %s%s: %s", ns(now_), command, where.c_str(), what.c_str()));
}

SdramModel::Command SdramModel::decode(const SdramPins& p) const {
  if (p.cs_n) return Command::kInhibit;
  const unsigned code = (p.ras_n ? 4u : 0u) | (p.cas_n ? 2u : 0u) | (p.we_n ? 1u : 0u);
  switch (code) {
    case 7: return Command::kNop;
    case 3: return Command::kActive;
    case 5: return Command::kRead;
    case 4: return Command::kWrite;
    case 6: return Command::kBurstTerminate;
    case 2: return Command::kPrecharge;
    case 1: return Command::kRefresh;
    default: return Command::kLoadMode;
  }
}

static const char* command_name(int command) {
  static const char* const names[] = {"COMMAND INHIBIT", "NOP",       "ACTIVE",       "READ",
                                      "WRITE",           "BURST TERMINATE", "PRECHARGE", "AUTO REFRESH",
                                      "LOAD MODE REGISTER"};
  return names[command];
}

// Storage

SdramModel::Row* SdramModel::find_row(unsigned bank, unsigned row, bool create) {
  const uint32_t key = bank << 12 | row;
  if (key == cached_key_) return cached_row_;
  auto found = rows_.find(key);
  if (found == rows_.end()) {
    if (!create) return nullptr;
    found = rows_.emplace(key, std::make_unique<Row>()).first;
  }
  cached_key_ = key;
  cached_row_ = found->second.get();
  return cached_row_;
}

const SdramModel::Row* SdramModel::find_row(unsigned bank, unsigned row) const {
  auto found = rows_.find(bank << 12 | row);
  return found == rows_.end() ? nullptr : found->second.get();
}

std::optional<uint32_t> SdramModel::peek(uint32_t address) const {
  const Row* row = find_row(address >> 21 & 3, address >> 9 & 0xFFF);
  const unsigned column = address & 0x1FF;
  if (!row || row->written[column] != 0xF) return std::nullopt;
  return row->data[column];
}

unsigned SdramModel::written_bytes(uint32_t address) const {
  const Row* row = find_row(address >> 21 & 3, address >> 9 & 0xFFF);
  return row ? row->written[address & 0x1FF] : 0;
}

// Clock edge

void SdramModel::part_edge(int64_t t_ps, const SdramPins& p) {
  if (edge_ >= 0) {
    const int64_t gap = t_ps - now_;
    now_ = t_ps;
    if (gap < timing_.tck_min)
      error(format("tCK: clock period %.1f ns is below %.1f ns", ns(gap), ns(timing_.tck_min)), "clock", -2, -1);
    if (gap <= 2 * tck_ps_) period_ = gap;
  } else {
    now_ = t_ps;
    clock_start_ = t_ps;
  }
  ++edge_;
  edge_times_[static_cast<std::size_t>(edge_ & (kHistory - 1))] = t_ps;
  slot(edge_ + 3) = Slot{};

  check_background(t_ps);

  // Clock enable
  Command command = decode(p);
  if (!p.cke) {
    if (init_ != Init::kPowerUp && !cke_reported_)
      error("CKE: low after initialization (power-down, self refresh and clock suspend are not modelled)",
            "clock", -2, -1);
    cke_reported_ = true;
    previous_cke_ = false;
    return;
  }
  cke_reported_ = false;
  if (!previous_cke_ && command != Command::kNop && command != Command::kInhibit) {
    if (init_ != Init::kPowerUp)
      error("CKE: command on the first edge after CKE rose is ignored", command_name(int(command)), -2, -1);
    command = Command::kNop;
  }
  previous_cke_ = true;

  if (command != Command::kNop && command != Command::kInhibit) issue(command, p);

  burst_step(p);

  // Read DQM acts two edges later
  slot(edge_ + 2).drive &= ~p.dqm & 0xFu;

  // Read data sampled at this edge
  const Slot& out = slot(edge_);
  if (out.drive) {
    ++stats_.data_cycles;
    ++stats_.words_read;
    if (unwritten_read_check_ && (out.unwritten & out.drive))
      error(format("unwritten read: column %u bytes 0x%X were never written", out.column,
                   out.unwritten & out.drive),
            "READ", int(out.bank), int(out.row));
  }

  // The controller launches DQ half a cycle before our edge and holds it half a cycle after, so
  // dq_oe seen here overlaps the word sampled here and the turn-on of the next one.
  const Slot& coming = slot(edge_ + 1);
  if (p.dq_oe && (out.drive || coming.drive)) {
    const Slot& word = out.drive ? out : coming;
    error("contention: controller drives DQ while read data is on the bus", "DQ", int(word.bank), int(word.row));
  }
}

void SdramModel::check_background(int64_t t) {
  for (int b = 0; b < kBanks; ++b) {
    Bank& bank = banks_[b];
    if (bank.active && !bank.tras_reported && t - bank.activated > timing_.tras_max) {
      error(format("tRAS max: row open for more than %.0f ns", ns(timing_.tras_max)), "ACTIVE", b, int(bank.row));
      bank.tras_reported = true;
    }
  }

  if (init_ == Init::kDone && !refresh_gap_reported_ && t - last_refresh_ > timing_.refresh_interval) {
    error(format("refresh interval: no AUTO REFRESH for more than %.3f us since %.1f ns",
                 ns(timing_.refresh_interval) / 1000.0, ns(last_refresh_)),
          "AUTO REFRESH", -1, -1);
    refresh_gap_reported_ = true;
  }

  // Rows are refreshed in counter order, so the row under the counter is the oldest
  if (init_ != Init::kPowerUp && !row_reported_[refresh_counter_] &&
      t - row_refreshed_[refresh_counter_] > timing_.refresh_period) {
    error(format("row refresh: row %u not refreshed for %.0f ms", refresh_counter_,
                 ns(timing_.refresh_period) / 1e6),
          "AUTO REFRESH", -1, int(refresh_counter_));
    row_reported_[refresh_counter_] = true;
  }
}

void SdramModel::finish(int64_t t_ps) {
  if (t_ps > now_) now_ = t_ps;
  check_background(now_);
}

void SdramModel::clock_stopped(int64_t t_ps) {
  now_ = t_ps;
  clock_stop_ = t_ps;
  edge_ = -1;
  previous_cke_ = false;
  init_ = Init::kPowerUp;
  init_refreshes_ = 0;
  mode_loaded_ = false;
  burst_ = Burst{};
  slots_.fill(Slot{});
  for (Bank& bank : banks_) bank = Bank{};
  mode_edge_ = INT64_MIN / 2;
  last_refresh_ = INT64_MIN / 2;
}

// Commands

void SdramModel::issue(Command command, const SdramPins& p) {
  const char* name = command_name(int(command));
  const int64_t t = now_;
  const std::string after_stop =
      clock_stop_ >= 0 ? format(" (not initialized again since the clock stop at %.1f ns)", ns(clock_stop_)) : "";

  // Where the command goes, for the messages
  const bool precharge_all = command == Command::kPrecharge && (p.a >> 10 & 1);
  const bool bank_command = command == Command::kActive || command == Command::kRead ||
                            command == Command::kWrite || (command == Command::kPrecharge && !precharge_all);
  const int bank = bank_command ? int(p.ba & 3) : -1;
  const int row = command == Command::kActive                     ? int(p.a & 0xFFF)
                  : bank_command && banks_[p.ba & 3].active ? int(banks_[p.ba & 3].row)
                                                            : -1;

  if (edge_ < mode_edge_ + timing_.tmrd_cycles)
    error(format("tMRD: %lld cycles after LOAD MODE REGISTER, %d needed", (long long)(edge_ - mode_edge_),
                 timing_.tmrd_cycles),
          name, bank, row);
  if (t - last_refresh_ < timing_.trfc)
    error(format("tRFC: %.1f ns after AUTO REFRESH, %.1f ns needed", ns(t - last_refresh_), ns(timing_.trfc)), name,
          bank, row);

  // Power-up and initialization
  if (init_ == Init::kPowerUp) {
    if (t - clock_start_ < timing_.powerup)
      error(format("power-up: command after %.1f us of clock, %.0f us needed%s", ns(t - clock_start_) / 1000.0,
                   ns(timing_.powerup) / 1000.0, after_stop.c_str()),
            name, bank, -1);
    if (!precharge_all) {
      error("power-up: the first command must be PRECHARGE ALL" + after_stop, name, bank, -1);
      return;
    }
    init_ = Init::kPrecharged;
    init_refreshes_ = 0;
    mode_loaded_ = false;
    refresh_counter_ = 0;
    std::fill(row_refreshed_.begin(), row_refreshed_.end(), t);
    std::fill(row_reported_.begin(), row_reported_.end(), false);
  } else if (init_ == Init::kPrecharged) {
    if (command == Command::kActive || command == Command::kRead || command == Command::kWrite ||
        command == Command::kBurstTerminate) {
      error(format("initialization: %d AUTO REFRESH and %s mode register so far%s", init_refreshes_,
                   mode_loaded_ ? "a loaded" : "no", after_stop.c_str()),
            name, bank, -1);
      return;
    }
    if (command == Command::kLoadMode && init_refreshes_ < 2)
      error(format("initialization: LOAD MODE REGISTER after %d AUTO REFRESH, 2 must come first", init_refreshes_),
            name, -2, -1);
  }

  switch (command) {
    case Command::kActive: activate(p.ba & 3, p.a & 0xFFF); break;
    case Command::kRead: column_command(false, p); break;
    case Command::kWrite: column_command(true, p); break;
    case Command::kBurstTerminate:
      if (burst_.running) {
        if (burst_.auto_precharge)
          error("auto precharge: BURST TERMINATE of a burst with auto precharge", name, int(burst_.bank),
                int(burst_.row));
        end_burst(INT64_MIN);
      }
      break;
    case Command::kPrecharge:
      for (unsigned b = 0; b < kBanks; ++b)
        if (precharge_all || b == (p.ba & 3)) precharge_command(b);
      break;
    case Command::kRefresh:
      if (check_idle_all(name)) refresh();
      break;
    case Command::kLoadMode:
      if (check_idle_all(name)) load_mode(p.a);
      break;
    default: break;
  }

  if (init_ == Init::kPrecharged && mode_loaded_ && init_refreshes_ >= 2) {
    init_ = Init::kDone;
    clock_stop_ = -1;
  }
}

bool SdramModel::check_idle_all(const char* name) {
  bool idle = true;
  for (int b = 0; b < kBanks; ++b) {
    const Bank& bank = banks_[b];
    if (bank.active || bank.auto_precharge) {
      error("bank state: every bank must be idle", name, b, int(bank.row));
      idle = false;
    } else if (now_ - bank.precharged < timing_.trp) {
      error(format("tRP: %.1f ns after PRECHARGE, %.1f ns needed", ns(now_ - bank.precharged), ns(timing_.trp)), name,
            b, -1);
    }
  }
  return idle;
}

void SdramModel::activate(unsigned b, unsigned row) {
  Bank& bank = banks_[b];
  const int64_t t = now_;
  if (bank.active) {
    error(format("bank state: bank already open on row %u", bank.row), "ACTIVE", int(b), int(row));
    return;
  }
  if (t - bank.precharged < timing_.trp)
    error(format("tRP: %.1f ns after PRECHARGE, %.1f ns needed", ns(t - bank.precharged), ns(timing_.trp)), "ACTIVE",
          int(b), int(row));
  if (t - bank.activated < timing_.trc)
    error(format("tRC: %.1f ns after the previous ACTIVE, %.1f ns needed", ns(t - bank.activated), ns(timing_.trc)),
          "ACTIVE", int(b), int(row));
  for (unsigned other = 0; other < kBanks; ++other)
    if (other != b && t - banks_[other].activated < timing_.trrd)
      error(format("tRRD: %.1f ns after ACTIVE to bank %u, %.1f ns needed", ns(t - banks_[other].activated), other,
                   ns(timing_.trrd)),
            "ACTIVE", int(b), int(row));

  bank.active = true;
  bank.row = row;
  bank.activated = t;
  bank.tras_reported = false;
  ++stats_.activates;
}

void SdramModel::precharge_command(unsigned b) {
  Bank& bank = banks_[b];
  const int64_t t = now_;
  if (bank.auto_precharge) {
    error("auto precharge: PRECHARGE to a bank with auto precharge pending", "PRECHARGE", int(b), int(bank.row));
    return;
  }
  if (!bank.active) return;

  if (t - bank.activated < timing_.tras_min)
    error(format("tRAS min: %.1f ns after ACTIVE, %.1f ns needed", ns(t - bank.activated), ns(timing_.tras_min)),
          "PRECHARGE", int(b), int(bank.row));
  if (t - bank.last_write < timing_.twr)
    error(format("tWR: %.1f ns after the last written data, %.1f ns needed", ns(t - bank.last_write),
                 ns(timing_.twr)),
          "PRECHARGE", int(b), int(bank.row));

  if (burst_.running && burst_.bank == b) end_burst(INT64_MIN);
  close_bank(b, t);
}

void SdramModel::close_bank(unsigned b, int64_t start) {
  Bank& bank = banks_[b];
  bank.active = false;
  bank.auto_precharge = false;
  bank.precharged = start;
  ++stats_.precharges;
}

void SdramModel::column_command(bool write, const SdramPins& p) {
  const char* name = write ? "WRITE" : "READ";
  const unsigned b = p.ba & 3;
  Bank& bank = banks_[b];
  const int64_t t = now_;

  // A WRITE takes the bus, so read words still in the pipeline after this edge are dropped
  if (write)
    for (int ahead = 1; ahead <= 3; ++ahead) slot(edge_ + ahead).drive = 0;

  if (!bank.active) {
    error("bank state: bank is idle", name, int(b), -1);
    return;
  }
  if (bank.auto_precharge) {
    error("auto precharge: bank has auto precharge pending", name, int(b), int(bank.row));
    return;
  }
  if (t - bank.activated < timing_.trcd)
    error(format("tRCD: %.1f ns after ACTIVE, %.1f ns needed", ns(t - bank.activated), ns(timing_.trcd)), name,
          int(b), int(bank.row));

  bool auto_precharge = p.a >> 10 & 1;
  const int length = write && single_write_ ? 1 : burst_length_;
  if (auto_precharge && length == 0) {
    error("auto precharge: not allowed with full-page bursts", name, int(b), int(bank.row));
    auto_precharge = false;
  }

  // Concurrent auto precharge: the interrupted bank starts precharging now (after tWR for a write)
  if (burst_.running) end_burst(burst_.write ? t + timing_.twr : t);

  burst_.running = true;
  burst_.write = write;
  burst_.bank = b;
  burst_.row = bank.row;
  burst_.column = p.a & 0x1FF;
  burst_.length = length;
  burst_.index = 0;
  burst_.auto_precharge = auto_precharge;
  bank.auto_precharge = auto_precharge;
  if (write)
    ++stats_.writes;
  else
    ++stats_.reads;
}

void SdramModel::end_burst(int64_t precharge_from) {
  if (burst_.auto_precharge && precharge_from != INT64_MIN) {
    const Bank& bank = banks_[burst_.bank];
    close_bank(burst_.bank, std::max(precharge_from, bank.activated + timing_.tras_min));
  }
  burst_.running = false;
}

unsigned SdramModel::burst_column(const Burst& burst) const {
  const unsigned index = static_cast<unsigned>(burst.index);
  if (burst.length == 0) return (burst.column + index) & 0x1FF;
  const unsigned wrap = static_cast<unsigned>(burst.length) - 1;
  const unsigned low = interleaved_ ? (burst.column ^ index) : (burst.column + index);
  return (burst.column & ~wrap) | (low & wrap);
}

void SdramModel::burst_step(const SdramPins& p) {
  if (!burst_.running) return;
  const unsigned column = burst_column(burst_);
  Bank& bank = banks_[burst_.bank];

  if (burst_.write) {
    const unsigned lanes = ~p.dqm & 0xFu;
    if (lanes && !p.dq_oe)
      error(format("write data: column %u taken while the controller does not drive DQ", column), "WRITE",
            int(burst_.bank), int(burst_.row));
    if (lanes) {
      Row* row = find_row(burst_.bank, burst_.row, true);
      const uint32_t mask = byte_mask(lanes);
      row->data[column] = (row->data[column] & ~mask) | (p.dq & mask);
      row->written[column] |= static_cast<uint8_t>(lanes);
      bank.last_write = now_;
      ++stats_.words_written;
      ++stats_.data_cycles;
    }
  } else {
    Slot& out = slot(edge_ + cas_latency_);
    const Row* row = find_row(burst_.bank, burst_.row, false);
    const unsigned written = row ? row->written[column] : 0u;
    const uint32_t stored = row ? row->data[column] : 0u;
    const uint32_t filler = static_cast<uint32_t>(mix(word_address(burst_.bank, burst_.row, column) ^ 0x5D5Du));
    out.drive = 0xF;
    out.unwritten = ~written & 0xFu;
    out.value = (stored & byte_mask(written)) | (filler & ~byte_mask(written));
    out.bank = burst_.bank;
    out.row = burst_.row;
    out.column = column;
  }

  ++burst_.index;
  if (burst_.length != 0 && burst_.index >= burst_.length) {
    if (burst_.write)
      end_burst(now_ + timing_.twr);
    else
      end_burst(now_ + period_);
  }
}

void SdramModel::refresh() {
  const int64_t t = now_;
  if (init_ == Init::kDone) {
    const int64_t gap = t - last_refresh_;
    if (!refresh_gap_reported_ && gap > timing_.refresh_interval)
      error(format("refresh interval: %.1f ns since the previous AUTO REFRESH", ns(gap)), "AUTO REFRESH", -1, -1);
    stats_.longest_refresh_gap_ns = std::max(stats_.longest_refresh_gap_ns, ns(gap));
  }
  if (init_ == Init::kPrecharged) ++init_refreshes_;
  last_refresh_ = t;
  refresh_gap_reported_ = false;
  row_refreshed_[refresh_counter_] = t;
  row_reported_[refresh_counter_] = false;
  refresh_counter_ = (refresh_counter_ + 1) % static_cast<unsigned>(timing_.refresh_rows);
  ++stats_.refreshes;
}

void SdramModel::load_mode(unsigned value) {
  const char* name = "LOAD MODE REGISTER";
  static const int lengths[8] = {1, 2, 4, 8, -1, -1, -1, 0};
  const int length = lengths[value & 7];
  const int latency = static_cast<int>(value >> 4 & 7);
  if (length < 0) error(format("mode register: reserved burst length code %u", value & 7), name, -2, -1);
  if (latency != 2 && latency != 3)
    error(format("mode register: reserved CAS latency code %d", latency), name, -2, -1);
  else if (required_cas_latency_ && latency != required_cas_latency_)
    error(format("mode register: CAS latency %d, this design runs the part at CAS latency %d", latency,
                 required_cas_latency_),
          name, -2, -1);
  if (value >> 7 & 3) error("mode register: operating mode is not standard", name, -2, -1);
  if (value >> 10 & 3) error("mode register: reserved bits A11 and A10 are not zero", name, -2, -1);

  if (length >= 0) burst_length_ = length;
  if (latency == 2 || latency == 3) cas_latency_ = latency;
  interleaved_ = value >> 3 & 1;
  single_write_ = value >> 9 & 1;
  mode_edge_ = edge_;
  mode_loaded_ = true;
}

// Read data as seen on the pins

bool SdramModel::dq_out(int64_t t_ps, uint32_t& value) const {
  unsigned byte_drive = 0;
  return dq_out(t_ps, value, byte_drive);
}

bool SdramModel::dq_out(int64_t t_ps, uint32_t& value, unsigned& byte_drive) const {
  const uint32_t junk = static_cast<uint32_t>(mix(static_cast<uint64_t>(t_ps) * 0x2545F491u));
  value = junk;
  byte_drive = 0;
  if (edge_ < 0) return false;

  // Find the last edge at or before t_ps, or predict the next one from the measured period
  int64_t edge = edge_;
  while (edge > edge_ - (kHistory - 5) && edge > 0 && edge_times_[static_cast<std::size_t>(edge & (kHistory - 1))] > t_ps)
    --edge;
  int64_t since = t_ps - edge_times_[static_cast<std::size_t>(edge & (kHistory - 1))];
  if (since < 0) return false;
  while (edge < edge_ + 2 && since >= period_) {
    since -= period_;
    ++edge;
  }

  // Each word is held until tOH after its edge and valid from tAC after the edge before it
  const Slot& current = slot(edge);
  const Slot& next = slot(edge + 1);
  uint32_t result = 0;
  for (int lane = 0; lane < 4; ++lane) {
    const bool held = current.drive >> lane & 1;
    const bool coming = next.drive >> lane & 1;
    const uint32_t mask = 0xFFu << (8 * lane);
    uint32_t source;
    if (coming && since >= timing_.tac)
      source = next.value;
    else if (held && since < timing_.toh)
      source = current.value;
    else if ((coming && (held || since >= timing_.tlz)) || (held && since < timing_.thz))
      source = junk;
    else {
      result |= junk & mask;
      continue;
    }
    result |= source & mask;
    byte_drive |= 1u << lane;
  }
  value = result;
  return byte_drive != 0;
}

}  // namespace uad_tb
