// Clocks, ports and the SDRAM part around the trace path

#include "bench.h"

#include <cmath>

namespace trace_tb {

Bench::Bench(const Options& options) : options_(options), rng_(options.seed * 2654435761u + 17) {
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(2);
  context_->randSeed(int(options.seed));
  dut_ = std::make_unique<Vtb_trace_top>(context_.get());
  model_ = std::make_unique<uad_tb::SdramModel>(10.0);

  // Clocks
  double sdram_phase_ps = 1700;
  clk_core_ = scheduler_.add("core", options.core_mhz * 1e6, 0, 0);
  clk_sdram_ = scheduler_.add("sdram", 100e6, 0, sdram_phase_ps);
  clk_usb_ = scheduler_.add("usb", 60e6, 0, 3100);

  // The part's clock is clk_sdram inverted and delayed on its way out
  clk_part_ = scheduler_.add("sdram_part", 100e6, 0, sdram_phase_ps + 5000 + options.clock_out_ns * 1000);

  // Commands and write data change at the part command_out after a rising edge, and the part's
  // edge comes clock_out after a falling edge. Both must clear its setup and hold.
  constexpr double kPartSetupNs = 1.5, kPartHoldNs = 0.8;
  double setup_ns = std::fmod(5.0 + options.clock_out_ns - options.command_out_ns + 100.0, 10.0);
  if (setup_ns < kPartSetupNs || 10.0 - setup_ns < kPartHoldNs) {
    char text[160];
    snprintf(text, sizeof text, "part pins: setup %.2f ns and hold %.2f ns against tCMS %.1f ns and tCMH %.1f ns",
             setup_ns, 10.0 - setup_ns, kPartSetupNs, kPartHoldNs);
    fail(text);
  }

  // Raw sources, one word clock per group of four
  double period_ps = 1e12 / (kWordRate * (1.0 + options.ppm * 1e-6));
  double group_origin[2] = {5e5 + double(rng_() % 130000), 5e5 + double(rng_() % 130000)};
  links.resize(8);
  for (int l = 0; l < 8; ++l) {
    links[l].link = l;
    links[l].origin_ps = group_origin[l / 4];
    links[l].period_ps = period_ps;
    links[l].skew_cycles = int(l % 2);
  }
  next_subframe_ps_ = options.subframe_us * 1e6;

  // Inputs at rest
  Vtb_trace_top& d = *dut_;
  d.clk_core = d.clk_sdram = d.clk_usb = 0;
  d.rst_board_n = d.rst_core_n = d.rst_sdram_n = d.rst_usb_n = 0;
  d.reg_valid = d.reg_write = 0;
  d.reg_addr = 0;
  d.reg_wdata = 0;
  d.raw_valid = 0;
  d.raw_locked = 0xFF;
  for (int l = 0; l < 8; ++l) d.raw_word[l] = 0;
  d.seq = 0;
  d.subframe_start = 0;
  d.lock_loss_event = 0;
  d.framing_fault_event = 0;
  d.clock_loss_event = 0;
  d.chan_tap_valid = 0;
  d.res_valid = 0;
  d.met_valid = 0;
  d.rep_we = 0;
  d.hdr_we = 0;
  d.rec_hold = 0;
  d.rdreq_valid = 0;
  d.rdreq_addr = 0;
  d.rdreq_count = 0;
  d.rddat_ready = 0;
  d.reads_open = 0;
  d.sdram_dq_in = 0;
  d.eval();
  launched_.push_back({-1e18, pins_now()});
}

Bench::~Bench() { dut_->final(); }

void Bench::fail(const std::string& message) {
  if (failures_++ == 0) first_failure_ = message;
  if (failures_ <= 12) fprintf(stderr, "trace: FAIL at %.3f us: %s\n", now_us(), message.c_str());
}

uint64_t Bench::presented_total() const {
  uint64_t total = 0;
  for (const LinkSource& link : links) total += link.next;
  return total;
}

void Bench::step() {
  const std::vector<tb::Edge>& edges = scheduler_.next();
  bool core_rise = false, usb_rise = false, sdram_rise = false, part_rise = false;
  for (const tb::Edge& edge : edges) {
    if (!edge.visible) continue;
    if (edge.clock == clk_core_ && edge.rising) core_rise = true;
    if (edge.clock == clk_usb_ && edge.rising) usb_rise = true;
    if (edge.clock == clk_sdram_ && edge.rising) sdram_rise = true;
    if (edge.clock == clk_part_ && edge.rising) part_rise = true;
  }
  Vtb_trace_top& d = *dut_;

  // Handshakes as the flops see them before the edge
  bool req_taken = usb_rise && d.rdreq_valid && d.rdreq_ready;
  bool word_taken = usb_rise && d.rddat_valid && d.rddat_ready;
  uint32_t word = d.rddat_word;
  bool open_before = d.rddat_open;

  // The part takes its pins on its own clock edge, and DQ is captured in its I/O cell on clk_sdram,
  // where it arrives a little late
  if (part_rise) sdram_part_edge();
  if (sdram_rise) {
    uint32_t value = 0;
    double seen_ps = now_ps() - (options_.data_back_ns + options_.capture_shift_ns) * 1000;
    if (!model_->dq_out(int64_t(seen_ps), value)) value = rng_();
    d.sdram_dq_in = value;
  }

  for (const tb::Edge& edge : edges) {
    if (!edge.visible) continue;
    uint8_t level = edge.rising ? 1 : 0;
    if (edge.clock == clk_core_) d.clk_core = level;
    else if (edge.clock == clk_sdram_) d.clk_sdram = level;
    else if (edge.clock == clk_usb_) d.clk_usb = level;
  }
  d.eval();
  if (sdram_rise) launched_.push_back({now_ps(), pins_now()});

  bool changed = false;
  if (core_rise) {
    core_edge();
    changed = true;
  }
  if (usb_rise) {
    usb_edge(req_taken, word_taken, word, open_before);
    changed = true;
  }
  if (changed) d.eval();

  while (!events_.empty() && events_.begin()->first <= now_ps()) {
    auto action = events_.begin()->second;
    events_.erase(events_.begin());
    action();
    d.eval();
  }
}

uad_tb::SdramPins Bench::pins_now() const {
  const Vtb_trace_top& d = *dut_;
  uad_tb::SdramPins pins{};
  pins.cke = d.sdram_cke;
  pins.cs_n = d.sdram_cs_n;
  pins.ras_n = d.sdram_ras_n;
  pins.cas_n = d.sdram_cas_n;
  pins.we_n = d.sdram_we_n;
  pins.ba = d.sdram_ba;
  pins.a = d.sdram_a;
  pins.dqm = d.sdram_dqm;
  pins.dq = d.sdram_dq_out;
  pins.dq_oe = d.sdram_dq_oe;
  return pins;
}

// The part takes the last launch that has reached its pins
void Bench::sdram_part_edge() {
  double arrived_ps = now_ps() - options_.command_out_ns * 1000;
  while (launched_.size() > 1 && launched_[1].first <= arrived_ps) launched_.pop_front();
  model_->part_edge(int64_t(now_ps()), launched_.front().second);
}

void Bench::core_edge() {
  Vtb_trace_top& d = *dut_;
  core_cycle_count_++;

  // Register reply
  if (reg_pending_ && d.reg_valid && d.reg_ready) {
    reg_reply_.status = d.reg_status;
    reg_reply_.data = d.reg_rdata;
    reg_pending_ = false;
    d.reg_valid = 0;
  }
  if (pending_core_reset_) {
    d.rst_core_n = core_reset_value_ ? 0 : 1;
    pending_core_reset_ = false;
    if (after_core_release_) {
      auto first_cycle = std::move(after_core_release_);
      after_core_release_ = nullptr;
      first_cycle();
    }
  }

  // Subframe start, with SEQ counting on the edge that takes the pulse
  if (d.subframe_start) {
    d.subframe_start = 0;
    seq++;
    d.seq = seq;
    seq_in_cycle[core_cycle_count_] = seq;
  }
  if (now_ps() >= next_subframe_ps_) {
    d.subframe_start = 1;
    subframe_starts.push_back({now_ps(), seq + 1});
    subframe_pulse_cycle = core_cycle_count_;
    next_subframe_ps_ += options_.subframe_us * 1e6;
  }

  // Raw words
  uint8_t valid = 0, locked = 0xFF;
  if (links_running) {
    for (LinkSource& link : links) {
      double due = link.due_ps(link.next) + link.skew_cycles * core_period_ps();
      if (due > now_ps()) continue;
      valid |= uint8_t(1u << link.link);
      if (!link.locked(link.next)) locked &= uint8_t(~(1u << link.link));
      d.raw_word[link.link] = link.word(link.next);
      link.present_ps.push_back(now_ps());
      link.next++;
    }
  }
  d.raw_valid = valid;
  d.raw_locked = locked;

  // Link events
  d.lock_loss_event = lock_loss_pulse;
  d.framing_fault_event = framing_fault_pulse;
  d.clock_loss_event = clock_loss_pulse;
  if (lock_loss_pulse || framing_fault_pulse || clock_loss_pulse) last_event_ps = now_ps();
  for (int i = 0; i < 8; ++i) {
    if ((lock_loss_pulse >> i) & 1) events_sent.push_back({core_cycle_count_, 1, i});
    if ((framing_fault_pulse >> i) & 1) events_sent.push_back({core_cycle_count_, 2, i});
    if (i < 2 && ((clock_loss_pulse >> i) & 1)) events_sent.push_back({core_cycle_count_, 3, i});
  }
  lock_loss_pulse = 0;
  framing_fault_pulse = 0;
  clock_loss_pulse = 0;

  // Lane pass results
  d.res_valid = 0;
  if (!lane_queue.empty() && core_cycle_count_ >= next_lane_cycle_) {
    const LanePass& pass = lane_queue.front();
    d.res_valid = 1;
    d.res_carrier = uint8_t(pass.carrier);
    d.res_group = uint8_t(pass.group);
    d.res_pos = uint16_t(pass.pos);
    for (int n = 0; n < kLanes; ++n) {
      int word = n / 2, shift = (n % 2) * 16;
      d.res_i[word] = (d.res_i[word] & ~(0xFFFFu << shift)) | (uint32_t(pass.i[n]) << shift);
      d.res_q[word] = (d.res_q[word] & ~(0xFFFFu << shift)) | (uint32_t(pass.q[n]) << shift);
    }
    lanes_sent.push_back(pass);
    lane_queue.pop_front();
    next_lane_cycle_ = core_cycle_count_ + uint64_t(lane_period);
  }

  // Metric tap, one value every third cycle
  d.met_valid = 0;
  if (!metric_queue.empty() && core_cycle_count_ % 3 == 0) {
    ProbeEvent event = metric_queue.front();
    metric_queue.pop_front();
    event.time_ps = now_ps();
    d.met_valid = 1;
    d.met_carrier = uint8_t(event.carrier);
    d.met_code = uint8_t(event.code);
    d.met_pos = uint16_t(event.pos);
    d.met_value = event.value;
    metrics_sent.push_back(event);
  }

  // Report writes, and header writes between them
  d.rep_we = 0;
  d.hdr_we = 0;
  bool report_slot = core_cycle_count_ % uint64_t(report_spacing) == 0;
  if (report_slot && header_writes > 0 && (report_queue.empty() || core_cycle_count_ % 2 == 0)) {
    d.hdr_we = 1;
    headers_sent.push_back({core_cycle_count_, seq});
    header_writes--;
  } else if (report_slot && !report_queue.empty()) {
    Report report = report_queue.front();
    report_queue.pop_front();
    d.rep_we = 1;
    d.rep_carrier = uint8_t(report.carrier);
    d.rep_code = uint8_t(report.code);
    for (int w = 0; w < 4; ++w) d.rep_word[w] = report.words[w];
    reports_sent.push_back({now_ps(), report});
    report_cycles.push_back(core_cycle_count_);
  }

  if (on_core_cycle) on_core_cycle();
}

void Bench::usb_edge(bool req_taken, bool word_taken, uint32_t word, bool open_before) {
  Vtb_trace_top& d = *dut_;
  if (reader_state_ == ReaderState::kRequest && req_taken) {
    reader_state_ = ReaderState::kData;
    d.rdreq_valid = 0;
  } else if (reader_state_ == ReaderState::kData) {
    Burst& burst = bursts_.back();
    if (word_taken) burst.words.push_back(word);
    if (!open_before) burst.closed = true;
    if (burst.words.size() >= burst.count || burst.closed) {
      burst.end_ps = now_ps();
      reader_state_ = ReaderState::kIdle;
    }
  }
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  d.rddat_ready = (reader_state_ == ReaderState::kData && uniform(rng_) < options_.reader_ready) ? 1 : 0;
  d.reads_open = reader_state_ != ReaderState::kIdle;
}

void Bench::run_us(double microseconds) {
  double end = now_ps() + microseconds * 1e6;
  while (now_ps() < end) step();
}

bool Bench::run_until(const std::function<bool()>& done, double timeout_us, const std::string& what) {
  double end = now_ps() + timeout_us * 1e6;
  while (!done()) {
    if (now_ps() >= end) {
      fail("time-out after " + std::to_string(int(timeout_us)) + " us waiting for " + what);
      return false;
    }
    step();
  }
  return true;
}

void Bench::core_cycles(int cycles) {
  uint64_t end = core_cycle_count_ + uint64_t(cycles);
  while (core_cycle_count_ < end) step();
}

void Bench::usb_cycles(int cycles) {
  double end = now_ps() + cycles * (1e12 / 60e6);
  while (now_ps() < end) step();
}

void Bench::power_up() {
  at_us(0.2, [this] { dut_->rst_board_n = 1; });
  at_us(0.26, [this] { dut_->rst_usb_n = 1; });
  at_us(0.3, [this] { dut_->rst_sdram_n = 1; });
  at_us(0.3, [this] { set_core_reset(false); });
  run_us(0.5);
}

void Bench::set_core_reset(bool asserted) {
  if (asserted) {
    dut_->rst_core_n = 0;
    dut_->eval();
    if (reg_pending_) {
      reg_pending_ = false;
      dut_->reg_valid = 0;
      reg_reply_ = RegReply{};
    }
    return;
  }
  pending_core_reset_ = true;
  core_reset_value_ = false;
}

void Bench::release_core_reset(std::function<void()> first_cycle) {
  after_core_release_ = std::move(first_cycle);
  set_core_reset(false);
  while (pending_core_reset_) step();
}

void Bench::set_sdram_reset(bool asserted) {
  dut_->rst_sdram_n = asserted ? 0 : 1;
  dut_->eval();
}

void Bench::set_usb_reset(bool asserted) {
  dut_->rst_usb_n = asserted ? 0 : 1;
  dut_->eval();
}

void Bench::stop_sdram_clocks() {
  scheduler_.stop(clk_sdram_);
  scheduler_.stop(clk_part_);
  model_->clock_stopped(int64_t(now_ps()));
}

void Bench::start_sdram_clocks() {
  scheduler_.start(clk_sdram_, now_ps());
  scheduler_.start(clk_part_, now_ps());
}

void Bench::reg_issue(bool write, int address, uint32_t data) {
  if (reg_pending_) fail("register access issued while another is pending");
  reg_pending_ = true;
  reg_reply_ = RegReply{};
  Vtb_trace_top& d = *dut_;
  d.reg_valid = 1;
  d.reg_write = write;
  d.reg_addr = uint8_t(address & 0xF);
  d.reg_wdata = data;
  d.eval();
}

RegReply Bench::reg_access(bool write, int address, uint32_t data, double timeout_us) {
  reg_issue(write, address, data);
  char what[64];
  snprintf(what, sizeof what, "the reply to a register %s of 0x%04X", write ? "write" : "read", 0x40 + address);
  if (!run_until([this] { return !reg_pending_; }, timeout_us, what)) {
    reg_pending_ = false;
    dut_->reg_valid = 0;
    return RegReply{};
  }
  return reg_reply_;
}

uint32_t Bench::reg_read(int address) {
  RegReply reply = reg_access(false, address, 0);
  if (reply.status != 0) {
    char message[64];
    snprintf(message, sizeof message, "register read of 0x%04X replied status %d", 0x40 + address, reply.status);
    fail(message);
  }
  return reply.data;
}

bool Bench::wait_state(int state, double timeout_us) {
  double end = now_ps() + timeout_us * 1e6;
  while (now_ps() < end) {
    if (status().state() == state) return true;
    run_us(5);
  }
  fail("state " + std::to_string(state) + " not reached within " + std::to_string(int(timeout_us)) + " us");
  return false;
}

bool Bench::wait_ready(double timeout_us) {
  double end = now_ps() + timeout_us * 1e6;
  while (now_ps() < end) {
    if (status().ready()) return true;
    run_us(5);
  }
  fail("TRACE_STATUS.ready not set within " + std::to_string(int(timeout_us)) + " us");
  return false;
}

void Bench::read_issue(uint32_t address, uint32_t count) {
  if (reader_state_ != ReaderState::kIdle) fail("trace read issued while the reader is busy");
  Burst burst;
  burst.address = address;
  burst.count = count;
  burst.start_ps = now_ps();
  burst.words.reserve(count);
  bursts_.push_back(std::move(burst));
  if (bursts_.size() > 4) bursts_.erase(bursts_.begin());
  reader_state_ = ReaderState::kRequest;
  Vtb_trace_top& d = *dut_;
  d.reads_open = 1;
  d.rdreq_valid = 1;
  d.rdreq_addr = address & 0x7FFFFF;
  d.rdreq_count = uint16_t(count);
  d.eval();
}

void Bench::reader_reset() {
  if (reader_state_ != ReaderState::kIdle) {
    bursts_.back().closed = true;
    bursts_.back().end_ps = now_ps();
  }
  reader_state_ = ReaderState::kIdle;
  dut_->rdreq_valid = 0;
  dut_->rddat_ready = 0;
  dut_->reads_open = 0;
  dut_->eval();
}

Burst Bench::read_burst(uint32_t address, uint32_t count, double timeout_us) {
  read_issue(address, count);
  if (!run_until([this] { return reader_state_ == ReaderState::kIdle; }, timeout_us,
                 "a trace read of " + std::to_string(count) + " words at " + std::to_string(address))) {
    reader_state_ = ReaderState::kIdle;
    dut_->rdreq_valid = 0;
    dut_->rddat_ready = 0;
  }
  return bursts_.back();
}

}  // namespace trace_tb
