// Clocks, ports and the SDRAM part around the trace path
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_trace_top.h"
#include "clocks.h"
#include "sdram_model.h"
#include "sources.h"
#include "verilated.h"

namespace trace_tb {

// Register offsets from 0x0040
enum Reg : int {
  kControl = 0x0, kMode = 0x1, kTriggerSeq = 0x2, kPost = 0x3, kRing = 0x4, kStatus = 0x5,
  kBlocks = 0x6, kStart = 0x7, kTrigAddr = 0x8, kTrigSeq = 0x9, kTrigSample = 0xA, kWords = 0xB,
};

enum State { kIdle = 0, kArmed = 1, kTriggered = 2, kDone = 3 };

struct Status {
  uint32_t raw = 0;
  int state() const { return int(raw & 3); }
  bool ready() const { return (raw >> 8) & 1; }
  bool loss() const { return (raw >> 9) & 1; }
  bool abort() const { return (raw >> 10) & 1; }
  bool full() const { return (raw >> 11) & 1; }
  bool wrapped() const { return (raw >> 12) & 1; }
  int capture() const { return int((raw >> 16) & 0xFF); }
};

struct RegReply {
  int status = -1;
  uint32_t data = 0;
};

struct Burst {
  uint32_t address = 0;
  uint32_t count = 0;
  std::vector<uint32_t> words;
  bool closed = false;  // the crossing closed during the burst
  double start_ps = 0, end_ps = 0;
};

struct Options {
  double core_mhz = 56.32;      // 44 cycles per chip
  double ppm = 200;
  double clock_out_ns = 4.5;    // clk_sdram falling edge to the part's clock pin
  double command_out_ns = 4.5;  // clk_sdram rising edge to the part's command, DQM and DQ pins
  double data_back_ns = 1.5;    // part's DQ pins to the capture flop
  double capture_shift_ns = 0;  // extra input delay in front of the capture flop
  double subframe_us = 5000;
  double reader_ready = 1.0;   // chance per USB cycle that the reader takes a word
  uint32_t seed = 1;
};

class Bench {
 public:
  explicit Bench(const Options& options);
  ~Bench();

  // Failures
  void fail(const std::string& message);
  void check(bool condition, const std::string& message) {
    if (!condition) fail(message);
  }
  uint64_t failures() const { return failures_; }
  std::string first_failure() const { return first_failure_; }

  // Time
  double now_ps() const { return scheduler_.now_ps(); }
  double now_us() const { return scheduler_.now_ps() * 1e-6; }
  double core_period_ps() const { return 1e6 / options_.core_mhz; }
  void step();
  void run_us(double microseconds);
  bool run_until(const std::function<bool()>& done, double timeout_us, const std::string& what);
  void at_us(double microseconds, std::function<void()> action) {
    events_.insert({microseconds * 1e6, std::move(action)});
  }
  void core_cycles(int cycles);
  void usb_cycles(int cycles);

  // Resets and clocks
  void power_up();
  void set_core_reset(bool asserted);   // released on a core clock edge, as the synchronizer does
  void release_core_reset(std::function<void()> first_cycle);
  void set_sdram_reset(bool asserted);  // asynchronous
  void set_usb_reset(bool asserted);    // asynchronous
  void stop_sdram_clocks();
  void start_sdram_clocks();

  // Core side register port
  RegReply reg_access(bool write, int address, uint32_t data, double timeout_us = 200);
  RegReply reg_write(int address, uint32_t data) { return reg_access(true, address, data); }
  uint32_t reg_read(int address);
  void reg_issue(bool write, int address, uint32_t data);  // starts an access, returns at once
  bool reg_busy() const { return reg_pending_; }
  RegReply reg_last() const { return reg_reply_; }
  Status status() { return Status{reg_read(kStatus)}; }
  bool wait_state(int state, double timeout_us);
  bool wait_ready(double timeout_us);
  int read_status() const { return dut_->read_status; }

  // USB side reader
  void read_issue(uint32_t address, uint32_t count);
  void reader_reset();
  bool read_busy() const { return reader_state_ != ReaderState::kIdle; }
  Burst read_burst(uint32_t address, uint32_t count, double timeout_us = 20000);
  const Burst& last_burst() const { return bursts_.back(); }
  bool read_open() const { return dut_->rddat_open; }
  bool rdreq_ready() const { return dut_->rdreq_ready; }

  // Raw link words
  std::vector<LinkSource> links;
  bool links_running = true;
  uint64_t presented_total() const;

  // Subframe starts and SEQ
  uint32_t seq = 0;
  std::vector<std::pair<double, uint32_t>> subframe_starts;  // time, SEQ of the new subframe

  // One-cycle link events, sent on the next core cycle
  uint8_t lock_loss_pulse = 0;
  uint8_t framing_fault_pulse = 0;
  uint8_t clock_loss_pulse = 0;
  double last_event_ps = -1;
  struct Event { uint64_t cycle; int kind, index; };  // kind as in the probe record
  std::vector<Event> events_sent;

  // Core cycles: inputs set after edge n are in cycle n
  uint64_t core_cycle() const { return core_cycle_count_; }
  uint64_t subframe_pulse_cycle = 0;
  std::map<uint64_t, uint32_t> seq_in_cycle;  // SEQ from the cycle given on, once it changes

  // Taps. A lane pass result holds its values until the next one, as the array's output register
  // does, and the next one comes lane_period core cycles later at the earliest.
  static constexpr int kLanes = 32;
  struct LanePass { int carrier, group, pos; uint16_t i[kLanes], q[kLanes]; };
  std::deque<LanePass> lane_queue;
  std::vector<LanePass> lanes_sent;
  int lane_period = 128;
  std::deque<ProbeEvent> metric_queue;
  std::vector<ProbeEvent> metrics_sent;
  struct Report { int carrier, code; uint32_t words[4]; };
  std::deque<Report> report_queue;
  std::vector<std::pair<double, Report>> reports_sent;
  std::vector<uint64_t> report_cycles;
  int report_spacing = 1;                  // core cycles between report writes
  int header_writes = 0;                   // hdr_we pulses still to send, between the reports
  std::vector<std::pair<uint64_t, uint32_t>> headers_sent;  // cycle, SEQ

  // Record port hold, and a hook for public probes
  bool rec_hold = false;
  std::function<void()> on_core_cycle;

  uad_tb::SdramModel& model() { return *model_; }
  Vtb_trace_top& dut() { return *dut_; }
  const Options& options() const { return options_; }

 private:
  void core_edge();
  void usb_edge(bool req_taken, bool word_taken, uint32_t word, bool open_before);
  void sdram_part_edge();
  uad_tb::SdramPins pins_now() const;

  Options options_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_trace_top> dut_;
  std::unique_ptr<uad_tb::SdramModel> model_;
  tb::Scheduler scheduler_;
  int clk_core_ = -1, clk_sdram_ = -1, clk_usb_ = -1, clk_part_ = -1;
  std::mt19937 rng_;
  std::multimap<double, std::function<void()>> events_;

  // Pins launched at each clk_sdram rising edge, on their way to the part
  std::deque<std::pair<double, uad_tb::SdramPins>> launched_;

  uint64_t failures_ = 0;
  std::string first_failure_;

  // Register port
  bool reg_pending_ = false;
  bool reg_write_ = false;
  int reg_address_ = 0;
  uint32_t reg_data_ = 0;
  RegReply reg_reply_;
  bool pending_core_reset_ = false, core_reset_value_ = false;
  std::function<void()> after_core_release_;

  // Reader
  enum class ReaderState { kIdle, kRequest, kData };
  ReaderState reader_state_ = ReaderState::kIdle;
  std::vector<Burst> bursts_;

  // Subframes
  uint64_t core_cycle_count_ = 0;
  uint64_t next_lane_cycle_ = 0;
  double next_subframe_ps_ = 0;
  bool seq_bump_ = false;
};

}  // namespace trace_tb
