// Behavioural model of the trace SDRAM (MT48LC8M32B2-6A) for the testbenches
#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <optional>
#include <string>
#include <unordered_map>
#include <vector>

namespace uad_tb {

struct SdramPins {
  bool cke, cs_n, ras_n, cas_n, we_n;
  unsigned ba, a, dqm;
  uint32_t dq;
  bool dq_oe;
};

// Data sheet figures, in picoseconds unless named otherwise
struct SdramTiming {
  int64_t tck_min = 6000;
  int64_t tac = 5400;
  int64_t toh = 2700;
  int64_t tlz = 1000;
  int64_t thz = 5400;
  int64_t trcd = 18000;
  int64_t trp = 18000;
  int64_t tras_min = 42000;
  int64_t tras_max = 120000000;
  int64_t trc = 60000;
  int64_t trrd = 12000;
  int64_t trfc = 60000;
  int64_t twr = 12000;
  int tmrd_cycles = 2;
  int64_t powerup = 100000000;
  int64_t refresh_interval = 15625000;
  int64_t refresh_period = 64000000000;
  int refresh_rows = 4096;
};

struct SdramStats {
  uint64_t refreshes = 0;
  double longest_refresh_gap_ns = 0;
  uint64_t writes = 0;
  uint64_t reads = 0;
  uint64_t activates = 0;
  uint64_t precharges = 0;
  uint64_t data_cycles = 0;
  uint64_t words_written = 0;
  uint64_t words_read = 0;
};

class SdramModel {
 public:
  static constexpr int kBanks = 4;
  static constexpr int kRows = 4096;
  static constexpr int kColumns = 512;
  static constexpr std::size_t kKeptMessages = 20;

  explicit SdramModel(double tck_ns = 10.0);
  SdramModel(double tck_ns, const SdramTiming& timing);

  void part_edge(int64_t t_ps, const SdramPins& p);
  bool dq_out(int64_t t_ps, uint32_t& value) const;
  bool dq_out(int64_t t_ps, uint32_t& value, unsigned& byte_drive) const;
  void clock_stopped(int64_t t_ps);
  void finish(int64_t t_ps);

  int errors() const { return error_count_; }
  const std::vector<std::string>& messages() const { return messages_; }
  const SdramStats& stats() const { return stats_; }
  bool initialized() const { return init_ == Init::kDone; }
  int cas_latency() const { return cas_latency_; }

  // Word address is bank[22:21], row[20:9], column[8:0]
  static uint32_t word_address(unsigned bank, unsigned row, unsigned column) {
    return (bank << 21) | (row << 9) | column;
  }
  std::optional<uint32_t> peek(uint32_t address) const;
  unsigned written_bytes(uint32_t address) const;

  void set_required_cas_latency(int latency) { required_cas_latency_ = latency; }
  void set_unwritten_read_check(bool enable) { unwritten_read_check_ = enable; }

 private:
  enum class Command { kInhibit, kNop, kActive, kRead, kWrite, kBurstTerminate, kPrecharge, kRefresh,
                       kLoadMode };
  enum class Init { kPowerUp, kPrecharged, kDone };

  struct Row {
    std::array<uint32_t, kColumns> data{};
    std::array<uint8_t, kColumns> written{};
  };

  struct Bank {
    bool active = false;
    unsigned row = 0;
    int64_t activated = INT64_MIN / 2;
    int64_t precharged = INT64_MIN / 2;
    int64_t last_write = INT64_MIN / 2;
    bool auto_precharge = false;
    bool tras_reported = false;
  };

  struct Burst {
    bool running = false;
    bool write = false;
    unsigned bank = 0;
    unsigned row = 0;
    unsigned column = 0;
    int length = 1;
    int index = 0;
    bool auto_precharge = false;
  };

  struct Slot {
    unsigned drive = 0;
    unsigned unwritten = 0;
    uint32_t value = 0;
    unsigned bank = 0, row = 0, column = 0;
  };

  static constexpr int kHistory = 16;

  Command decode(const SdramPins& p) const;
  void error(const std::string& what, const char* command, int bank, int row);
  void check_background(int64_t t);
  void load_mode(unsigned value);
  void issue(Command command, const SdramPins& p);
  bool check_idle_all(const char* name);
  void activate(unsigned bank, unsigned row);
  void precharge_command(unsigned bank);
  void close_bank(unsigned bank, int64_t start);
  void column_command(bool write, const SdramPins& p);
  void end_burst(int64_t precharge_from);
  void burst_step(const SdramPins& p);
  void refresh();
  unsigned burst_column(const Burst& burst) const;
  Row* find_row(unsigned bank, unsigned row, bool create);
  const Row* find_row(unsigned bank, unsigned row) const;
  Slot& slot(int64_t edge) { return slots_[static_cast<std::size_t>(edge & (kHistory - 1))]; }
  const Slot& slot(int64_t edge) const { return slots_[static_cast<std::size_t>(edge & (kHistory - 1))]; }

  SdramTiming timing_;
  int64_t tck_ps_;
  int required_cas_latency_ = 3;
  bool unwritten_read_check_ = true;

  // Clock and command history
  int64_t now_ = 0;
  int64_t edge_ = -1;
  int64_t period_;
  std::array<int64_t, kHistory> edge_times_{};
  std::array<Slot, kHistory> slots_{};
  bool previous_cke_ = false;
  int64_t clock_start_ = 0;
  int64_t clock_stop_ = -1;
  bool cke_reported_ = false;

  // Initialization and mode
  Init init_ = Init::kPowerUp;
  int init_refreshes_ = 0;
  bool mode_loaded_ = false;
  int cas_latency_ = 3;
  int burst_length_ = 1;
  bool interleaved_ = false;
  bool single_write_ = false;
  int64_t mode_edge_ = INT64_MIN / 2;

  // Refresh
  int64_t last_refresh_ = INT64_MIN / 2;
  bool refresh_gap_reported_ = false;
  unsigned refresh_counter_ = 0;
  std::vector<int64_t> row_refreshed_;
  std::vector<bool> row_reported_;

  std::array<Bank, kBanks> banks_{};
  Burst burst_;

  std::unordered_map<uint32_t, std::unique_ptr<Row>> rows_;
  uint32_t cached_key_ = UINT32_MAX;
  Row* cached_row_ = nullptr;

  int error_count_ = 0;
  std::vector<std::string> messages_;
  SdramStats stats_;
};

}  // namespace uad_tb
