// Unit testbench of the trace path against the SDRAM model

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <tuple>

#include "Vtb_trace_top___024root.h"
#include "bench.h"
#include "capture.h"

using namespace trace_tb;

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

constexpr int kTriggerImmediate = 0, kTriggerSubframe = 1, kTriggerDetection = 2, kTriggerLinkFault = 3;
constexpr uint32_t kArm = 1, kForceTrigger = 2, kAbort = 4;

// Probe point and record layout of the metric tap
constexpr int kProbeMetrics = 9;
constexpr int kProbeMetricType = 3;
uint32_t probe_metric_context(const ProbeEvent& event) {
  return (uint32_t(event.carrier) << 19) | (uint32_t(event.code) << 16) | uint32_t(event.pos);
}

struct Run {
  Options options;
  double duration_ms = 2;
  std::map<std::string, std::string> figures;
};

void figure(Run& run, const std::string& name, const std::string& value) {
  run.figures[name] = value;
  printf("trace: figure %s %s\n", name.c_str(), value.c_str());
}

// Blocks that raw capture fills in a given time at the source rate
uint32_t raw_blocks(double ms, double ppm) {
  return uint32_t(std::ceil(8 * kWordRate * (1 + ppm * 1e-6) * ms * 1e-3 / 254.0));
}

void start(Bench& bench) {
  bench.power_up();
  bench.check(bench.read_status() == 3, format("read_status %d before the SDRAM is ready", bench.read_status()));
  bench.wait_ready(400);
  bench.core_cycles(4);
  bench.check(bench.read_status() == 0, format("read_status %d once ready and idle", bench.read_status()));
}

void finish_model(Bench& bench) {
  uad_tb::SdramModel& model = bench.model();
  model.finish(int64_t(bench.now_ps()));
  if (model.errors() != 0) {
    bench.fail(format("SDRAM model reports %d errors", model.errors()));
    for (const std::string& message : model.messages()) fprintf(stderr, "trace: model: %s\n", message.c_str());
  }
}

// Wait for DONE, polling at a rate that suits the capture length
bool wait_done(Bench& bench, double timeout_us, double poll_us = 5) {
  double end = bench.now_ps() + timeout_us * 1e6;
  while (bench.now_ps() < end) {
    if (bench.status().state() == kDone) return true;
    bench.run_us(poll_us);
  }
  bench.fail(format("capture not DONE within %.0f us", timeout_us));
  return false;
}

// Peaks of the record crossing (records) and of each link's stage (words), while a capture runs
struct Occupancy {
  int fifo_peak = 0;
  int stage_peak[8] = {};
  int buffers_peak = 0;
  bool measuring = false;

  static uint32_t from_gray(uint32_t gray) {
    uint32_t value = gray;
    for (uint32_t shift = 1; shift < 16; shift <<= 1) value ^= value >> shift;
    return value;
  }

  void sample(Vtb_trace_top___024root* root) {
    if (!measuring) return;
    uint32_t written = root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__u_records__DOT__wr_count;
    uint32_t read = from_gray(root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__u_records__DOT__wr_seen_rd_gray);
    fifo_peak = std::max(fifo_peak, int((written - read) & 0x3FF));
    const CData* entries[8] = {
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__0__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__1__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__2__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__3__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__4__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__5__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__6__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__7__KET____DOT__u_raw__DOT__u_stage__DOT__slot_valid,
    };
    const CData* held[8] = {
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__0__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__1__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__2__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__3__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__4__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__5__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__6__KET____DOT__u_raw__DOT__held,
        &root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__g_raw__BRA__7__KET____DOT__u_raw__DOT__held,
    };
    for (int l = 0; l < 8; ++l) {
      int words = 2 * __builtin_popcount(*entries[l] & 3) + (*held[l] & 1);
      stage_peak[l] = std::max(stage_peak[l], words);
    }
    buffers_peak = std::max(buffers_peak, __builtin_popcount(root->tb_trace_top__DOT__u_trace_path__DOT__u_sdram_trace__DOT__u_writer__DOT__busy));
  }
};

// Full-rate raw capture with an immediate trigger
void case_raw(Bench& bench, Run& run) {
  start(bench);
  Occupancy occupancy;
  Vtb_trace_top___024root* root = bench.dut().rootp;
  bench.on_core_cycle = [&] { occupancy.sample(root); };
  uint32_t post = raw_blocks(run.duration_ms, run.options.ppm) + 16;
  occupancy.measuring = true;
  ArmRecord armed = arm(bench, 0, kTriggerImmediate, post, 0);
  auto wall = std::chrono::steady_clock::now();
  wait_done(bench, run.duration_ms * 1300 + 500, run.duration_ms > 10 ? 50 : 5);
  occupancy.measuring = false;
  double capture_wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  bench.run_us(10);

  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.post_blocks = int(post);
  expect.trigger_ps = armed.issue_ps;
  expect.min_span_ms = run.duration_ms;
  RawResult result = check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  finish_model(bench);

  // Rate over the time that the stored words span
  uint64_t stored = 0;
  double first_ps = 1e300, last_ps = 0;
  for (int l = 0; l < 8; ++l) {
    stored += result.stored[l];
    const std::vector<double>& times = bench.links[l].present_ps;
    if (result.stored[l] == 0 || result.last[l] >= times.size()) continue;
    first_ps = std::min(first_ps, times[result.first[l]]);
    last_ps = std::max(last_ps, times[result.last[l]]);
  }
  double seconds = last_ps > first_ps ? (last_ps - first_ps) * 1e-12 : 1;
  figure(run, "blocks", std::to_string(capture.blocks));
  figure(run, "words_checked", std::to_string(result.words_checked));
  figure(run, "link_words_stored", std::to_string(stored));
  figure(run, "trace_words", std::to_string(capture.words));
  figure(run, "capture_ms", format("%.3f", seconds * 1e3));
  figure(run, "write_rate_MBps", format("%.1f", capture.words * 4.0 / seconds * 1e-6));
  figure(run, "record_fifo_peak_records", format("%d of 512", occupancy.fifo_peak));
  int stage_peak = 0;
  for (int l = 0; l < 8; ++l) stage_peak = std::max(stage_peak, occupancy.stage_peak[l]);
  figure(run, "link_stage_peak_words", format("%d of 5", stage_peak));
  figure(run, "closed_blocks_waiting_peak", format("%d of 16", occupancy.buffers_peak));
  const uad_tb::SdramStats& stats = bench.model().stats();
  figure(run, "refreshes", std::to_string(stats.refreshes));
  figure(run, "longest_refresh_gap_ns", format("%.0f", stats.longest_refresh_gap_ns));
  figure(run, "sdram_words_written", std::to_string(stats.words_written));
  figure(run, "sdram_words_read", std::to_string(stats.words_read));
  figure(run, "capture_wall_s", format("%.0f", capture_wall));
}

// A small ring, armed for longer than it holds, then a subframe trigger. The second ring is not
// a power of two.
void case_ring_wrap(Bench& bench, Run&) {
  start(bench);
  const std::pair<uint32_t, uint32_t> sizes[] = {{64, 20}, {37, 11}};
  for (const auto& size : sizes) {
    uint32_t ring = size.first, post = size.second;
    uint32_t target = bench.seq + 4;
    ArmRecord armed = arm(bench, 0, kTriggerSubframe, post, ring, 0, target);
    wait_done(bench, 4 * bench.options().subframe_us + 2000);
    bench.run_us(10);
    Capture capture = read_capture(bench, armed);

    double trigger_ps = -1;
    for (const auto& start_event : bench.subframe_starts) {
      if (start_event.second == target) trigger_ps = start_event.first;
    }
    bench.check(trigger_ps > 0, "the subframe start of the trigger SEQ never came");
    bench.check(trigger_ps - armed.reply_ps > 2 * ring * 254 / 60e6 * 1e12, "armed for less than twice the ring");
    bench.check(capture.trig_seq == target, format("TRACE_TRIG_SEQ %u, trigger SEQ %u", capture.trig_seq, target));
    bench.check(capture.trig_sample == 0, format("TRACE_TRIG_SAMPLE %u at a subframe trigger", capture.trig_sample));

    RawExpect expect;
    expect.wrapped = true;
    expect.cut_at_arm = false;
    expect.post_blocks = int(post);
    expect.trigger_ps = trigger_ps;
    check_raw(bench, capture, armed, expect);
    check_words_register(bench, capture);

    // The pre-trigger blocks sit just behind the trigger address, in allocation order
    uint32_t trig_block = capture.trig_addr / 256;
    uint32_t oldest = capture.start / 256;
    bench.check((trig_block + ring - oldest) % ring == ring - post,
                format("ring %u: oldest block %u and trigger block %u leave %u pre-trigger blocks, expected %u", ring,
                       oldest, trig_block, (trig_block + ring - oldest) % ring, ring - post));
  }
  finish_model(bench);
}

// Post-trigger length longer than the ring: the capture stops when the ring is full
void case_full_memory(Bench& bench, Run&) {
  start(bench);
  uint32_t ring = 64;
  ArmRecord armed = arm(bench, 0, kTriggerImmediate, 100, ring);
  wait_done(bench, 2000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(capture.blocks == ring, format("TRACE_BLOCKS %u, ring %u", capture.blocks, ring));
  RawExpect expect;
  expect.full = true;
  expect.trigger_ps = armed.issue_ps;
  check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  finish_model(bench);
}

// Report writes of other status first, then an accepted one
void case_trigger_detection(Bench& bench, Run&) {
  start(bench);
  ArmRecord armed = arm(bench, 0, kTriggerDetection, 8, 0);
  bench.run_us(40);
  for (uint32_t status : {0u, 2u, 3u}) {
    Bench::Report report{1, 3, {status << 30, 0x1234, 0x5678, 0x9ABC}};
    bench.report_queue.push_back(report);
  }
  bench.run_us(20);
  bench.check(bench.status().state() == kArmed, "a report write without status accepted triggered");
  Bench::Report accepted{2, 5, {(1u << 30) | 77u, 0x1111, 0x2222, 0x3333}};
  bench.report_queue.push_back(accepted);
  bench.core_cycles(2);
  double trigger_ps = bench.reports_sent.back().first;
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);

  // TRACE_TRIG_SAMPLE counts core cycles from the cycle after the subframe start pulse
  double start_ps = -1;
  uint32_t start_seq = 0;
  for (const auto& start_event : bench.subframe_starts) {
    if (start_event.first < trigger_ps) {
      start_ps = start_event.first;
      start_seq = start_event.second;
    }
  }
  bench.check(start_ps > 0, "no subframe start before the detection");
  double cycles = (trigger_ps - start_ps) / bench.core_period_ps() - 1;
  bench.check(capture.trig_seq == start_seq, format("TRACE_TRIG_SEQ %u, SEQ %u", capture.trig_seq, start_seq));
  bench.check(std::fabs(double(capture.trig_sample) - cycles) <= 2,
              format("TRACE_TRIG_SAMPLE %u, %.1f core cycles after the subframe start", capture.trig_sample, cycles));
  RawExpect expect;
  expect.post_blocks = 8;
  expect.trigger_ps = trigger_ps;
  check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  finish_model(bench);
}

// A bad word on an unmasked link is stored but does not trigger, one on a masked link does
void case_trigger_link_fault(Bench& bench, Run&) {
  start(bench);
  ArmRecord armed = arm(bench, 0, kTriggerLinkFault, 8, 0, 1u << 5);
  bench.run_us(40);
  auto plant = [&](int link, uint64_t ahead) {
    LinkSource& source = bench.links[link];
    uint64_t k = source.next + ahead;
    while (is_idle_slot(k)) k++;
    source.replaced[k] = link_word(link, k) ^ 0x1u;
    return k;
  };
  uint64_t unmasked = plant(2, 10);
  bench.run_us(20);
  bench.check(bench.links[2].next > unmasked, "the unmasked bad word was not presented");
  bench.check(bench.status().state() == kArmed, "a bad word on an unmasked link triggered");
  uint64_t masked = plant(5, 10);
  bench.run_until([&] { return bench.links[5].next > masked; }, 50, "the masked bad word");
  double trigger_ps = bench.links[5].present_ps[masked];
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.post_blocks = 8;
  expect.trigger_ps = trigger_ps;
  RawResult result = check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  bench.check(result.first[5] <= masked && result.last[5] >= masked, "the capture does not hold the first bad word");
  bench.check(result.first[2] <= unmasked && result.last[2] >= unmasked,
              "the capture does not hold the unmasked link's bad word");
  finish_model(bench);
}

// Lock and clock loss events outside the mask do not trigger, a lock loss on a masked link does
void case_trigger_lock_loss(Bench& bench, Run&) {
  start(bench);
  ArmRecord armed = arm(bench, 0, kTriggerLinkFault, 8, 0, 1u << 6);
  bench.run_us(40);
  bench.lock_loss_pulse = 1u << 1;
  bench.run_us(5);
  bench.clock_loss_pulse = 1;
  bench.run_us(5);
  bench.check(bench.status().state() == kArmed, "a lock or clock loss outside the mask triggered");
  bench.lock_loss_pulse = 1u << 6;
  bench.core_cycles(2);
  double trigger_ps = bench.last_event_ps;
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.post_blocks = 8;
  expect.trigger_ps = trigger_ps;
  check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  finish_model(bench);
}

// A subframe trigger, then FORCE_TRIGGER and the matching SEQ again while TRIGGERED
void case_second_trigger(Bench& bench, Run&) {
  start(bench);
  uint32_t target = bench.seq + 2;
  uint32_t post = 200;
  ArmRecord armed = arm(bench, 0, kTriggerSubframe, post, 0, 0, target);
  double trigger_ps = -1;
  bench.run_until([&] { return bench.seq >= target; }, 3 * bench.options().subframe_us, "the trigger SEQ");
  for (const auto& start_event : bench.subframe_starts) {
    if (start_event.second == target) trigger_ps = start_event.first;
  }
  bench.run_us(30);
  bench.check(bench.status().state() == kTriggered, "not TRIGGERED after the subframe start");
  RegReply reply = bench.reg_write(kControl, kForceTrigger);
  bench.check(reply.status == 0, format("FORCE_TRIGGER while TRIGGERED replied status %d", reply.status));
  bench.run_us(50);
  reply = bench.reg_write(kControl, kForceTrigger);
  wait_done(bench, 3000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(capture.trig_seq == target, format("TRACE_TRIG_SEQ %u, first trigger SEQ %u", capture.trig_seq, target));
  RawExpect expect;
  expect.post_blocks = int(post);
  expect.trigger_ps = trigger_ps;
  check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  finish_model(bench);
}

// ABORT while ARMED and while TRIGGERED
void case_abort(Bench& bench, Run&) {
  start(bench);
  for (int variant = 0; variant < 2; ++variant) {
    int trigger = variant == 0 ? kTriggerSubframe : kTriggerImmediate;
    ArmRecord armed = arm(bench, 0, trigger, 4000, 0, 0, bench.seq + 1000);
    bench.run_us(150);
    bench.check(bench.status().state() == (variant == 0 ? kArmed : kTriggered),
                format("state %d before ABORT", bench.status().state()));
    RegReply reply = bench.reg_write(kControl, kAbort);
    bench.check(reply.status == 0, format("ABORT replied status %d", reply.status));
    wait_done(bench, 100, 1);
    bench.run_us(10);
    Capture capture = read_capture(bench, armed);
    RawExpect expect;
    expect.abort = true;
    expect.trigger_ps = variant == 0 ? -1 : armed.issue_ps;
    check_raw(bench, capture, armed, expect);
    check_words_register(bench, capture);
  }
  finish_model(bench);
}

// Trace reads are refused on the core side while a capture runs, and settings do not change
void case_read_refused(Bench& bench, Run&) {
  start(bench);
  uint32_t target = bench.seq + 2;
  ArmRecord armed = arm(bench, 0, kTriggerSubframe, 50, 0, 0, target);
  bench.run_us(20);
  bench.check(bench.status().state() == kArmed, "not ARMED");
  bench.check(bench.read_status() == 1, format("read_status %d while ARMED", bench.read_status()));
  RegReply reply = bench.reg_write(kPost, 7);
  bench.check(reply.status == 1, format("TRACE_POST write while ARMED replied status %d", reply.status));
  reply = bench.reg_write(kRing, 9);
  bench.check(reply.status == 1, format("TRACE_RING write while ARMED replied status %d", reply.status));
  bench.check(bench.reg_read(kPost) == 50, "TRACE_POST changed while ARMED");
  bench.run_until([&] { return bench.seq >= target; }, 3 * bench.options().subframe_us, "the trigger SEQ");
  bench.run_us(20);
  bench.check(bench.status().state() == kTriggered, "not TRIGGERED");
  bench.check(bench.read_status() == 1, format("read_status %d while TRIGGERED", bench.read_status()));
  reply = bench.reg_write(kMode, 1);
  bench.check(reply.status == 1, format("TRACE_MODE write while TRIGGERED replied status %d", reply.status));
  wait_done(bench, 1000);
  bench.core_cycles(4);
  bench.check(bench.read_status() == 0, format("read_status %d when DONE", bench.read_status()));
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.post_blocks = 50;
  for (const auto& start_event : bench.subframe_starts) {
    if (start_event.second == target) expect.trigger_ps = start_event.first;
  }
  check_raw(bench, capture, armed, expect);
  finish_model(bench);
}

// Words presented with raw_locked low are not stored, and the next block of that link has the gap flag
void case_unlocked(Bench& bench, Run&) {
  start(bench);
  ArmRecord armed = arm(bench, 0, kTriggerImmediate, 60, 0);
  bench.run_us(30);
  LinkSource& link = bench.links[3];
  link.unlocked_from = link.next + 5;
  link.unlocked_to = link.unlocked_from + 150;
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.trigger_ps = armed.issue_ps;
  expect.post_blocks = 60;
  expect.unlocked_link = 3;
  RawResult result = check_raw(bench, capture, armed, expect);
  bench.check(result.gap_blocks == 1, format("%d blocks with the gap flag, expected one on link 3", result.gap_blocks));
  check_words_register(bench, capture);
  finish_model(bench);
}

// The record port held long enough for the FIFO to fill
void case_loss(Bench& bench, Run&) {
  start(bench);
  uint32_t post = 400;
  ArmRecord armed = arm(bench, 0, kTriggerImmediate, post, 0);
  bench.run_us(100);
  bench.rec_hold = true;
  bench.dut().rec_hold = 1;
  bench.run_us(400);
  bench.rec_hold = false;
  bench.dut().rec_hold = 0;
  wait_done(bench, 4000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.loss = true;
  expect.allow_gap = true;
  expect.trigger_ps = armed.issue_ps;
  RawResult result = check_raw(bench, capture, armed, expect);
  check_words_register(bench, capture);
  int links_with_loss = 0;
  for (int l = 0; l < 8; ++l) links_with_loss += result.lost[l] > 0;
  bench.check(links_with_loss == 8, format("%d links lost words during a 400 us hold", links_with_loss));
  bench.check(result.gap_blocks >= 8, format("%d blocks with the gap flag", result.gap_blocks));
  printf("trace: loss %d gap blocks, lost words per link", result.gap_blocks);
  for (int l = 0; l < 8; ++l) printf(" %llu", (unsigned long long)result.lost[l]);
  printf("\n");
  finish_model(bench);
}

// Probe records of a capture, with the block format checked on the way
std::vector<uint64_t> probe_records(Bench& bench, const Capture& capture, const ArmRecord& armed) {
  std::vector<uint64_t> records;
  bench.check(capture.complete, "probe capture not read back");
  uint32_t expected_index = 0;
  for (const Block& block : capture.held) {
    if (block.kind() != 2 || block.stream() != 0 || block.capture() != armed.capture || block.valid() % 2 != 0 ||
        block.zero_bits() != 0) {
      bench.fail(format("probe block at 0x%06X has header 0x%08X", block.address, block.h0));
      continue;
    }
    bench.check(block.h1 == expected_index,
                format("probe block at 0x%06X has index %u, expected %u", block.address, block.h1, expected_index));
    expected_index = block.h1 + uint32_t(block.valid() / 2);
    for (size_t w = 0; w + 1 < block.payload.size(); w += 2) {
      records.push_back(uint64_t(block.payload[w]) | (uint64_t(block.payload[w + 1]) << 32));
    }
  }
  return records;
}

uint64_t probe_record(int type, uint32_t context, uint64_t value) {
  return (uint64_t(type) << 60) | (uint64_t(context & 0xFFFFFF) << 36) | (value & 0xFFFFFFFFFull);
}

// Every held record against the expected ones, in order
void compare_records(Bench& bench, const std::vector<uint64_t>& held, const std::vector<uint64_t>& expected,
                     const char* tap) {
  size_t compared = 0;
  for (size_t i = 0; i < held.size() && i < expected.size(); ++i, ++compared) {
    if (held[i] == expected[i]) continue;
    bench.fail(format("probe record %zu is type %d context 0x%06X value 0x%09llX, driven type %d context 0x%06X "
                      "value 0x%09llX",
                      i, int(held[i] >> 60), uint32_t(held[i] >> 36) & 0xFFFFFF,
                      (unsigned long long)(held[i] & 0xFFFFFFFFFull), int(expected[i] >> 60),
                      uint32_t(expected[i] >> 36) & 0xFFFFFF, (unsigned long long)(expected[i] & 0xFFFFFFFFFull)));
    break;
  }
  printf("trace: %zu probe records compared with the %s, %zu held, %zu driven\n", compared, tap, held.size(),
         expected.size());
  bench.check(compared > 0, "no probe record compared");
}

// Metric tap captured as probe records until the post-trigger limit
void case_probe(Bench& bench, Run&) {
  start(bench);
  uint32_t post = 4;
  ArmRecord armed = arm(bench, 1, kTriggerImmediate, post, 0, 0, 0, kProbeMetrics);
  bench.run_us(5);
  for (int i = 0; i < 1000; ++i) {
    uint64_t value = (uint64_t(i) * 0x9E3779B97F4A7C15ull >> 20) & 0xFFFFFFFFFull;
    bench.metric_queue.push_back(ProbeEvent{0, i % 3, (i / 3) % 8, (i * 7) % 1024, value});
  }
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(!capture.status.loss() && !capture.status.abort(), "probe capture with loss or abort flag");
  bench.check(capture.blocks == post, format("TRACE_BLOCKS %u, TRACE_POST %u", capture.blocks, post));

  std::vector<uint64_t> held = probe_records(bench, capture, armed);
  std::vector<uint64_t> expected;
  for (const ProbeEvent& event : bench.metrics_sent) {
    expected.push_back(probe_record(kProbeMetricType, probe_metric_context(event), event.value));
  }
  bench.check(held.size() == size_t(post) * 127,
              format("%zu probe records held, %u full blocks expected", held.size(), post));
  compare_records(bench, held, expected, "metric tap");
  check_words_register(bench, capture);
  finish_model(bench);
}

// Lane passes with values that name their pass and lane
constexpr int kProbeLanes = 8;
constexpr int kProbeLaneType = 2;
constexpr int kColumns = Bench::kLanes / 8;

void queue_lane_passes(Bench& bench, int passes) {
  for (int p = 0; p < passes; ++p) {
    Bench::LanePass pass{p % 3, (p / 3) % 2, (p * 37) % 1024, {}, {}};
    for (int n = 0; n < Bench::kLanes; ++n) {
      pass.i[n] = uint16_t(p);
      pass.q[n] = uint16_t((n << 10) ^ (p * 0x9E37u >> 4));
    }
    bench.lane_queue.push_back(pass);
  }
}

// Every record of every pass sent, in entry order (column by column, antennas within a column)
std::vector<uint64_t> lane_records(const Bench& bench) {
  std::vector<uint64_t> records;
  for (const Bench::LanePass& pass : bench.lanes_sent) {
    for (int n = 0; n < Bench::kLanes; ++n) {
      uint32_t code = uint32_t(pass.group * kColumns + n / 8) & 7;
      uint32_t context = (uint32_t(n % 8) << 21) | (uint32_t(pass.carrier) << 19) | (code << 16) | uint32_t(pass.pos);
      records.push_back(probe_record(kProbeLaneType, context, (uint64_t(pass.i[n]) << 16) | pass.q[n]));
    }
  }
  return records;
}

// Lane results (point 8) of back-to-back passes, every record in order up to the post-trigger limit
void case_probe_lanes(Bench& bench, Run&) {
  start(bench);
  uint32_t post = 10;
  ArmRecord armed = arm(bench, 1, kTriggerImmediate, post, 0, 0, 0, kProbeLanes);
  bench.run_us(5);
  queue_lane_passes(bench, 60);
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(!capture.status.loss() && !capture.status.abort(), "lane capture with loss or abort flag");
  bench.check(capture.blocks == post, format("TRACE_BLOCKS %u, TRACE_POST %u", capture.blocks, post));
  std::vector<uint64_t> held = probe_records(bench, capture, armed);
  bench.check(held.size() == size_t(post) * 127,
              format("%zu lane records held, %u full blocks expected", held.size(), post));
  compare_records(bench, held, lane_records(bench), "lane tap");
  check_words_register(bench, capture);
  finish_model(bench);
}

// Lane results with the record port held for 100 us, long enough for the record crossing and the
// probe queue to fill. The passes that cannot be entered in time are lost, and every loss must show
// as the loss flag and a gap block, with every held record right.
void case_probe_lanes_stall(Bench& bench, Run&) {
  Vtb_trace_top___024root* root = bench.dut().rootp;
  uint64_t queue_drops = 0;
  bench.on_core_cycle = [&] {
    queue_drops += root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__u_probe__DOT__out_push &&
                   root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__u_probe__DOT__out_full;
  };
  start(bench);
  uint32_t post = 60;
  ArmRecord armed = arm(bench, 1, kTriggerImmediate, post, 0, 0, 0, kProbeLanes);
  bench.run_us(5);
  queue_lane_passes(bench, 400);
  bench.run_us(50);
  bench.dut().rec_hold = 1;
  bench.run_us(100);
  bench.dut().rec_hold = 0;
  wait_done(bench, 2000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(capture.status.loss(), "no loss flag after lane results were lost");
  bench.check(capture.complete, "lane capture not read back");

  // Walk the held records through the driven ones. A record may skip ahead only where its block
  // starts with the gap flag, and a gap flag must skip at least one record.
  std::vector<uint64_t> expected = lane_records(bench);
  size_t next = 0, held = 0, skipped = 0;
  int gap_blocks = 0;
  for (const Block& block : capture.held) {
    if (block.kind() != 2 || block.stream() != 0 || block.valid() % 2 != 0) {
      bench.fail(format("lane block at 0x%06X has header 0x%08X", block.address, block.h0));
      break;
    }
    for (size_t w = 0; w + 1 < block.payload.size(); w += 2) {
      uint64_t record = uint64_t(block.payload[w]) | (uint64_t(block.payload[w + 1]) << 32);
      if (w == 0 && block.gap()) {
        gap_blocks++;
        size_t found = next;
        while (found < expected.size() && expected[found] != record) found++;
        if (found == expected.size() || found == next) {
          bench.fail(format("gap block at 0x%06X starts with record 0x%016llX, %s", block.address,
                            (unsigned long long)record, found == next ? "nothing lost before it" : "never driven"));
          return;
        }
        skipped += found - next;
        next = found;
      }
      if (next >= expected.size() || expected[next] != record) {
        bench.fail(format("lane record %zu at block 0x%06X is 0x%016llX, expected 0x%016llX without a gap", held,
                          block.address, (unsigned long long)record,
                          (unsigned long long)(next < expected.size() ? expected[next] : 0)));
        return;
      }
      next++;
      held++;
    }
  }
  printf("trace: %zu lane records held, %zu lost before %d gap blocks, %zu driven\n", held, skipped, gap_blocks,
         expected.size());
  bench.check(gap_blocks > 0 && skipped > 0, "no lane record lost during a 100 us hold");

  // Lane records wait in their source for room, so only the 96-cycle limit may lose them and the
  // probe's output queue must never drop one
  bench.on_core_cycle = nullptr;
  bench.check(queue_drops == 0, format("%llu lane records dropped at the probe's full output queue",
                                       (unsigned long long)queue_drops));
  check_words_register(bench, capture);
  finish_model(bench);
}

// Report entries and headers (point 10), in write order, ended by ABORT
void case_probe_reports(Bench& bench, Run&) {
  start(bench);
  ArmRecord armed = arm(bench, 1, kTriggerImmediate, 100, 0, 0, 0, 10);
  bench.run_us(5);
  bench.report_spacing = 6;
  for (int i = 0; i < 40; ++i) {
    Bench::Report report{i % 3, (i * 5) % 8, {uint32_t(i) << 24 | 0x10000u, uint32_t(i) * 0x01010101u, ~uint32_t(i),
                                              0xA5000000u | uint32_t(i)}};
    report.words[0] |= uint32_t(i % 4) << 30;
    bench.report_queue.push_back(report);
  }
  bench.header_writes = 5;
  bench.run_until([&] { return bench.report_queue.empty() && bench.header_writes == 0; }, 100, "the report writes");
  bench.run_us(5);
  bench.reg_write(kControl, kAbort);
  wait_done(bench, 100, 1);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(!capture.status.loss(), "report probe capture with the loss flag");

  // Entries and headers merged by the cycle of their write
  std::vector<std::pair<uint64_t, std::vector<uint64_t>>> writes;
  for (size_t i = 0; i < bench.reports_sent.size(); ++i) {
    const Bench::Report& report = bench.reports_sent[i].second;
    std::vector<uint64_t> records;
    for (uint32_t w = 0; w < 4; ++w) {
      uint32_t context = (uint32_t(report.carrier) << 19) | (uint32_t(report.code) << 16) | w;
      records.push_back(probe_record(4, context, report.words[w]));
    }
    writes.push_back({bench.report_cycles[i], records});
  }
  for (const auto& header : bench.headers_sent) writes.push_back({header.first, {probe_record(5, 0, header.second)}});
  std::stable_sort(writes.begin(), writes.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });
  std::vector<uint64_t> expected;
  for (const auto& write : writes) expected.insert(expected.end(), write.second.begin(), write.second.end());

  std::vector<uint64_t> held = probe_records(bench, capture, armed);
  bench.check(held.size() == expected.size(), format("%zu report records held, %zu written", held.size(),
                                                     expected.size()));
  compare_records(bench, held, expected, "report writes");
  finish_model(bench);
}

// Link events (point 11): each kind alone, with its link, core cycles since the subframe start and SEQ
void case_probe_events(Bench& bench, Run&) {
  start(bench);
  bench.run_until([&] { return !bench.subframe_starts.empty(); }, 200, "a subframe start");
  bench.run_us(3);
  ArmRecord armed = arm(bench, 1, kTriggerImmediate, 100, 0, 0, 0, 11);
  bench.run_us(2);

  // A bad word is seen as a check error two cycles after it leaves its link FIFO
  LinkSource& link = bench.links[4];
  uint64_t k = link.next + 3;
  while (is_idle_slot(k)) k++;
  link.replaced[k] = link_word(4, k) ^ 0x2u;
  bench.run_until([&] { return link.next > k; }, 5, "the bad word");
  uint64_t check_cycle = bench.core_cycle() + 2;
  bench.core_cycles(20);
  bench.lock_loss_pulse = 1u << 2;
  bench.core_cycles(20);
  bench.framing_fault_pulse = 1u << 5;
  bench.core_cycles(20);
  bench.clock_loss_pulse = 1u << 1;
  bench.core_cycles(20);
  bench.lock_loss_pulse = 1u << 7;
  bench.core_cycles(20);

  // Events of one cycle go in kind order, then link order
  bench.lock_loss_pulse = 0x44;
  bench.framing_fault_pulse = 0x02;
  bench.clock_loss_pulse = 0x01;
  bench.core_cycles(20);
  bench.reg_write(kControl, kAbort);
  wait_done(bench, 100, 1);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);

  auto seq_at = [&](uint64_t cycle) {
    uint32_t value = 0;
    for (const auto& change : bench.seq_in_cycle) {
      if (change.first <= cycle) value = change.second;
    }
    return value;
  };
  auto record = [&](uint64_t cycle, int kind, int index) {
    uint64_t since = cycle - bench.subframe_pulse_cycle - 1;
    uint32_t context = (uint32_t(index) << 21) | (uint32_t(kind) << 19) | uint32_t(std::min<uint64_t>(since, 524287));
    return probe_record(6, context, seq_at(cycle));
  };
  std::vector<Bench::Event> events = bench.events_sent;
  events.push_back({check_cycle, 0, 4});
  std::sort(events.begin(), events.end(), [](const Bench::Event& a, const Bench::Event& b) {
    return std::make_tuple(a.cycle, a.kind, a.index) < std::make_tuple(b.cycle, b.kind, b.index);
  });
  std::vector<uint64_t> expected;
  for (const Bench::Event& event : events) expected.push_back(record(event.cycle, event.kind, event.index));

  std::vector<uint64_t> held = probe_records(bench, capture, armed);
  bench.check(held.size() == expected.size(), format("%zu event records held, %zu events", held.size(),
                                                     expected.size()));
  compare_records(bench, held, expected, "link events");
  finish_model(bench);
}

// Capture point moved out of the data window: the words read must differ from what the part holds
void case_wrong_phase(Bench& bench, Run&) {
  start(bench);
  arm(bench, 0, kTriggerImmediate, 16, 0);
  wait_done(bench, 1000);
  bench.run_us(10);

  // The first eight blocks are full, so whole blocks can be read without the headers. A word
  // differs when it is not the header or link word that the block must hold.
  Burst burst = bench.read_burst(0, 8 * 256);
  int compared = 0, differ = 0;
  for (size_t block = 0; block * 256 + 256 <= burst.words.size(); ++block) {
    const uint32_t* words = burst.words.data() + block * 256;
    compared += 256;
    bool header_good = (words[0] >> 28) == 1 && ((words[0] >> 24) & 0xF) < 8 && (words[0] & 0xFF) == 254;
    differ += header_good ? 0 : 1;
    int link = header_good ? int((words[0] >> 24) & 7) : -1;
    int64_t base = -1;
    for (int w = 2; w < 256 && base < 0; ++w) {
      int word_link;
      uint64_t counter;
      if (decode_word(words[w], word_link, counter) && word_link == link) base = int64_t(counter) - (w - 2);
    }
    if (link < 0 || base < 0) {
      differ += 255;
      continue;
    }
    for (int w = 2; w < 256; ++w) differ += words[w] != bench.links[link].word(uint64_t(base + w - 2));
  }
  printf("trace: capture %.2f ns late, %d of %d words differ from the part\n", bench.options().capture_shift_ns,
         differ, compared);
  bench.check(compared == 8 * 256, format("%d words compared, expected 2048", compared));
  if (bench.options().capture_shift_ns == 0) {
    bench.check(differ == 0, format("%d words read wrong at the design's capture point", differ));
  } else {
    bench.check(differ > 0, "a capture point outside the data window went unnoticed");
  }
  finish_model(bench);
}

// Reference read of the first eight (full) blocks of a small capture
std::vector<uint32_t> small_capture(Bench& bench) {
  ArmRecord armed = arm(bench, 0, kTriggerImmediate, 16, 0);
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  RawExpect expect;
  expect.trigger_ps = armed.issue_ps;
  expect.post_blocks = 16;
  check_raw(bench, capture, armed, expect);
  Burst burst = bench.read_burst(0, 8 * 256);
  bench.check(!burst.closed && burst.words.size() == 8 * 256, "reference read incomplete");
  return burst.words;
}

void sdram_reset_pulse(Bench& bench, double stopped_us) {
  bench.stop_sdram_clocks();
  bench.set_sdram_reset(true);
  bench.run_us(stopped_us);
  bench.start_sdram_clocks();
  bench.run_us(0.5);
}

// SDRAM PLL unlock during a capture, then during an idle period with ARM right behind it
void case_reset_sdram_capture(Bench& bench, Run&) {
  start(bench);
  arm(bench, 0, kTriggerImmediate, 4000, 0);
  bench.run_us(200);
  sdram_reset_pulse(bench, 3);
  bench.check(bench.read_status() == 3, format("read_status %d while the SDRAM side is in reset", bench.read_status()));
  bench.check(!bench.model().initialized(), "the model still counts the part as initialized after its clock stopped");

  // A settings write in the first core cycle after the release
  bench.set_sdram_reset(false);
  RegReply reply = bench.reg_write(kPost, 24);
  bench.check(reply.status == 0, format("TRACE_POST write right after the SDRAM reset replied %d", reply.status));
  bench.check(bench.reg_read(kPost) == 24, "TRACE_POST write right after the SDRAM reset was lost");
  bench.wait_ready(400);
  bench.check(bench.model().initialized(), "TRACE_STATUS.ready before the part was initialized again");
  bench.run_us(10);
  Status status = bench.status();
  bench.check(status.abort(), "no abort flag after an SDRAM reset during a capture");
  bench.check(status.state() == kDone || status.state() == kIdle,
              format("state %d after an SDRAM reset during a capture", status.state()));
  bench.check(bench.read_status() == 0, format("read_status %d after re-initialization", bench.read_status()));

  // The next capture
  small_capture(bench);

  // ARM in the first core cycle after an SDRAM reset ends: taken, or refused and taken later
  sdram_reset_pulse(bench, 3);
  bench.set_sdram_reset(false);
  bench.reg_issue(true, kControl, kArm);
  bench.run_until([&] { return !bench.reg_busy(); }, 1000, "the reply to ARM after an SDRAM reset");
  int arm_status = bench.reg_last().status;
  printf("trace: ARM in the first cycle after an SDRAM reset replied status %d\n", arm_status);
  if (arm_status == 0) {
    wait_done(bench, 2000);
    Status after = bench.status();
    bench.check(!after.abort(), "capture armed right after an SDRAM reset ended with abort");
  } else {
    bench.wait_ready(400);
  }
  small_capture(bench);
  finish_model(bench);
}

// SDRAM PLL unlock in the middle of a trace read
void case_reset_sdram_read(Bench& bench, Run&) {
  start(bench);
  std::vector<uint32_t> reference = small_capture(bench);

  bench.read_issue(0, 8 * 256);
  bench.run_until([&] { return bench.last_burst().words.size() >= 500; }, 200, "500 words of a read");
  sdram_reset_pulse(bench, 3);
  bench.run_until([&] { return !bench.read_busy(); }, 50, "the read to close after an SDRAM reset");
  Burst cut = bench.last_burst();
  bench.check(cut.closed, "the reader never saw the read crossing close");
  RegReply reply = bench.reg_access(false, kStatus, 0, 20);
  bench.check(reply.status == 0, "a register read behind the cut read did not complete");
  bench.check(cut.words.size() < reference.size(), "a read cut by an SDRAM reset delivered every word");
  for (size_t i = 0; i < cut.words.size(); ++i) {
    if (cut.words[i] != reference[i] && cut.words[i] != kErrorWord) {
      bench.fail(format("word %zu of the cut read is 0x%08X, expected 0x%08X", i, cut.words[i], reference[i]));
      break;
    }
  }

  // A read request in the first USB cycle after the release
  bench.set_sdram_reset(false);
  bench.read_issue(4 * 256, 4 * 256);
  bench.run_until([&] { return !bench.read_busy(); }, 2000, "a read issued right after an SDRAM reset");
  Burst first = bench.last_burst();
  std::vector<uint32_t> second_half(reference.begin() + 4 * 256, reference.end());
  size_t good = 0, error = 0;
  for (size_t i = 0; i < first.words.size() && i < second_half.size(); ++i) {
    good += first.words[i] == second_half[i];
    error += first.words[i] == kErrorWord;
  }
  printf("trace: read right after an SDRAM reset: %zu words, %zu as stored, %zu error words%s\n",
         first.words.size(), good, error, first.closed ? ", closed" : "");
  bench.check(!first.closed && first.words.size() == second_half.size(), "read right after an SDRAM reset incomplete");
  bench.check(good == second_half.size() || error == second_half.size(),
              "read right after an SDRAM reset mixes stored and other words");

  bench.wait_ready(400);
  Burst again = bench.read_burst(0, 8 * 256);
  bench.check(again.words == reference, "read after re-initialization differs from the capture");
  finish_model(bench);
}

// USB reset in the middle of a trace read
void case_reset_usb_read(Bench& bench, Run&) {
  start(bench);
  std::vector<uint32_t> reference = small_capture(bench);

  bench.read_issue(0, 8 * 256);
  bench.run_until([&] { return bench.last_burst().words.size() >= 500; }, 200, "500 words of a read");
  bench.set_usb_reset(true);
  bench.reader_reset();
  bench.run_until([&] { return !bench.read_open(); }, 2, "rddat_open to fall in a USB reset");
  bench.run_us(1);

  // The second half of the range, so that a word left over from the cut read would show
  bench.set_usb_reset(false);
  bench.read_issue(4 * 256, 4 * 256);
  bench.run_until([&] { return !bench.read_busy(); }, 500, "a read issued right after a USB reset");
  Burst first = bench.last_burst();
  std::vector<uint32_t> second_half(reference.begin() + 4 * 256, reference.end());
  bench.check(!first.closed && first.words == second_half, "read right after a USB reset differs from the capture");

  // A read of no words, then one that must not see anything of it
  Burst empty = bench.read_burst(0, 0, 100);
  bench.check(empty.words.empty() && !empty.closed, "a read of no words returned words");
  bench.usb_cycles(50);
  Burst after = bench.read_burst(3 * 256, 256);
  bench.check(!after.closed && std::equal(after.words.begin(), after.words.end(), reference.begin() + 3 * 256),
              "read after a read of no words differs from the capture");
  finish_model(bench);
}

// Core reset in the middle of a capture, with a register write in the first cycle after it
void case_reset_core_capture(Bench& bench, Run&) {
  start(bench);
  arm(bench, 0, kTriggerImmediate, 4000, 0);
  bench.run_us(200);
  bench.set_core_reset(true);
  bench.run_us(1);
  bench.release_core_reset([&] { bench.reg_issue(true, kRing, 96); });
  bench.run_until([&] { return !bench.reg_busy(); }, 100, "the reply to a write right after a core reset");
  bench.check(bench.reg_last().status == 0,
              format("TRACE_RING write right after a core reset replied %d", bench.reg_last().status));
  bench.check(bench.reg_read(kRing) == 96, "TRACE_RING write right after a core reset was lost");
  bench.run_us(20);
  Status status = bench.status();
  printf("trace: after a core reset during a capture TRACE_STATUS is 0x%08X\n", status.raw);
  bench.check(status.state() == kDone || status.state() == kIdle,
              format("state %d after a core reset during a capture", status.state()));

  small_capture(bench);
  finish_model(bench);
}

// Core reset while lane records are being entered, reads of the reset values in the first cycles
// after it, then a lane capture that must hold every record exactly
void case_reset_core_probe(Bench& bench, Run&) {
  start(bench);
  arm(bench, 1, kTriggerImmediate, 4000, 0, 0, 0, kProbeLanes);
  bench.run_us(5);
  queue_lane_passes(bench, 400);
  bench.run_us(50);
  size_t passes = bench.lanes_sent.size();
  bench.run_until([&] { return bench.lanes_sent.size() > passes; }, 10, "a lane pass");
  bench.core_cycles(12);
  bench.set_core_reset(true);
  bench.core_cycles(3);
  bench.release_core_reset([&] { bench.reg_issue(false, kMode, 0); });
  bench.run_until([&] { return !bench.reg_busy(); }, 100, "the reply to a read right after a core reset");
  RegReply first = bench.reg_last();
  bench.check(first.status == 0 && first.data == 0,
              format("TRACE_MODE read right after a core reset replied status %d data 0x%08X", first.status,
                     first.data));
  const std::pair<int, uint32_t> reset_values[] = {
      {kTriggerSeq, 0}, {kPost, 0}, {kRing, 32768}, {kTrigSeq, 0}, {kTrigSample, 0}};
  for (const auto& value : reset_values) {
    uint32_t read = bench.reg_read(value.first);
    bench.check(read == value.second, format("register 0x%04X reads 0x%08X after a core reset, reset value 0x%08X",
                                             0x40 + value.first, read, value.second));
  }
  Status status = bench.status();
  bench.check(status.state() == kIdle && status.capture() == 0 && !status.loss() && !status.abort(),
              format("TRACE_STATUS 0x%08X right after a core reset", status.raw));

  // The passes stop, and a new lane capture starts from a clean list
  bench.lane_queue.clear();
  bench.run_us(5);
  bench.lanes_sent.clear();
  bench.wait_ready(400);
  uint32_t post = 10;
  ArmRecord armed = arm(bench, 1, kTriggerImmediate, post, 0, 0, 0, kProbeLanes);
  bench.run_us(5);
  queue_lane_passes(bench, 60);
  wait_done(bench, 1000);
  bench.run_us(10);
  Capture capture = read_capture(bench, armed);
  bench.check(!capture.status.loss() && !capture.status.abort(), "lane capture after a core reset with loss or abort");
  bench.check(capture.blocks == post, format("TRACE_BLOCKS %u, TRACE_POST %u", capture.blocks, post));
  std::vector<uint64_t> held = probe_records(bench, capture, armed);
  bench.check(held.size() == size_t(post) * 127,
              format("%zu lane records held after a core reset, %u full blocks expected", held.size(), post));
  compare_records(bench, held, lane_records(bench), "lane tap after a core reset");
  check_words_register(bench, capture);
  finish_model(bench);
}

// The core side must never show DONE while the SDRAM side still captures
struct StateWatch {
  Bench& bench;
  Vtb_trace_top___024root* root;
  uint64_t false_done = 0;
  uint64_t first_ps = 0;

  explicit StateWatch(Bench& owner) : bench(owner), root(owner.dut().rootp) {
    bench.on_core_cycle = [this] {
      int core = root->tb_trace_top__DOT__u_trace_path__DOT__u_trace__DOT__state;
      int sdram = root->tb_trace_top__DOT__u_trace_path__DOT__u_sdram_trace__DOT__u_writer__DOT__state;
      if (core == kDone && (sdram == kArmed || sdram == kTriggered)) {
        if (false_done++ == 0) first_ps = uint64_t(bench.now_ps());
      }
    };
  }
  ~StateWatch() { bench.on_core_cycle = nullptr; }

  void check(const std::string& when) {
    bench.check(false_done == 0, format("%s: core DONE while the SDRAM side captures, %llu cycles from %.3f us",
                                        when.c_str(), (unsigned long long)false_done, first_ps * 1e-6));
  }
};

// ARM repeated from the current cycle until it is taken
bool arm_when_ready(Bench& bench, uint32_t control, double timeout_us) {
  double end = bench.now_ps() + timeout_us * 1e6;
  while (bench.now_ps() < end) {
    if (bench.reg_write(kControl, control).status == 0) return true;
  }
  bench.fail(format("ARM not taken within %.0f us", timeout_us));
  return false;
}

// ARMED must hold for 30 us, read every few cycles, while the snapshots from before the ARM record
// arrive
void hold_armed(Bench& bench, const std::string& when) {
  double end = bench.now_ps() + 30e6;
  while (bench.now_ps() < end) {
    Status status = bench.status();
    if (status.state() != kArmed || status.abort() || !status.ready()) {
      bench.fail(format("%s: TRACE_STATUS 0x%08X instead of ARMED", when.c_str(), status.raw));
      return;
    }
  }
  bench.check(bench.reg_write(kControl, kAbort).status == 0, when + ": ABORT refused");
  wait_done(bench, 100, 1);
}

void far_trigger_settings(Bench& bench) {
  bench.check(bench.reg_write(kMode, uint32_t(kTriggerSubframe) << 1).status == 0, "TRACE_MODE write refused");
  bench.check(bench.reg_write(kTriggerSeq, bench.seq + 1000).status == 0, "TRACE_TRIGGER_SEQ write refused");
  bench.check(bench.reg_write(kPost, 4000).status == 0, "TRACE_POST write refused");
}

// ARM taken as soon as ready shows, after power-up, after an SDRAM reset and after a core reset
void case_status_first_arm(Bench& bench, Run&) {
  StateWatch watch(bench);
  bench.power_up();
  far_trigger_settings(bench);
  arm_when_ready(bench, kArm, 400);
  hold_armed(bench, "first ARM after power-up");

  sdram_reset_pulse(bench, 3);
  bench.set_sdram_reset(false);
  arm_when_ready(bench, kArm, 400);
  hold_armed(bench, "first ARM after an SDRAM reset");

  bench.set_core_reset(true);
  bench.core_cycles(2);
  bench.release_core_reset(nullptr);
  far_trigger_settings(bench);
  arm_when_ready(bench, kArm, 100);
  hold_armed(bench, "first ARM after a core reset");
  watch.check("first ARM");
  finish_model(bench);
}

// SDRAM reset after ARM and TRIGGER, then a capture with an immediate trigger and one ended by ABORT
void case_status_sdram_reset(Bench& bench, Run&) {
  StateWatch watch(bench);
  start(bench);
  far_trigger_settings(bench);
  bench.check(bench.reg_write(kControl, kArm | kForceTrigger).status == 0, "ARM with FORCE_TRIGGER refused");
  bench.run_us(50);
  bench.check(bench.status().state() == kTriggered, "not TRIGGERED before the SDRAM reset");
  sdram_reset_pulse(bench, 3);
  bench.set_sdram_reset(false);
  bench.wait_ready(400);
  Status status = bench.status();
  bench.check(status.state() == kDone && status.abort(),
              format("TRACE_STATUS 0x%08X after the SDRAM reset, expected DONE with abort", status.raw));

  ArmRecord armed = arm(bench, 0, kTriggerImmediate, 16, 0);
  if (wait_done(bench, 1000)) {
    bench.run_us(10);
    Capture capture = read_capture(bench, armed);
    RawExpect expect;
    expect.trigger_ps = armed.issue_ps;
    expect.post_blocks = 16;
    check_raw(bench, capture, armed, expect);
  }

  far_trigger_settings(bench);
  bench.check(bench.reg_write(kControl, kArm | kForceTrigger).status == 0, "second ARM with FORCE_TRIGGER refused");
  bench.run_us(20);
  bench.check(bench.reg_write(kControl, kAbort).status == 0, "ABORT refused");
  if (wait_done(bench, 100, 1)) bench.check(bench.status().abort(), "no abort flag after ABORT");
  bench.core_cycles(4);
  bench.check(bench.read_status() == 0, format("read_status %d after the last capture", bench.read_status()));
  watch.check("after an SDRAM reset");
  finish_model(bench);
}

// Short core resets after a finished capture, each followed by ARM with an immediate trigger as
// soon as the core takes it. The capture cannot end within 5 us, because its 16 blocks take over
// 60 us to fill. Until the SDRAM side takes the new ARM its snapshots still show the old DONE,
// and they name capture 1 like the new capture, so only the epoch tells them apart.
void case_status_core_reset(Bench& bench, Run&) {
  StateWatch watch(bench);
  start(bench);
  arm(bench, 0, kTriggerImmediate, 16, 0);
  wait_done(bench, 1000);
  for (int cycles = 1; cycles <= 24; ++cycles) {
    bench.set_core_reset(true);
    bench.core_cycles(cycles);
    bench.release_core_reset(nullptr);
    bench.check(bench.reg_write(kPost, 16).status == 0, "TRACE_POST write after a core reset refused");
    if (!arm_when_ready(bench, kArm, 100)) break;
    double armed_ps = bench.now_ps();
    bench.run_us(5);
    Status status = bench.status();
    if (status.state() == kDone) {
      bench.fail(format("core reset of %d cycles: DONE %.2f us after ARM", cycles, (bench.now_ps() - armed_ps) * 1e-6));
      wait_done(bench, 1000);
      break;
    }
    wait_done(bench, 1000);
    bench.core_cycles(4);
    bench.check(bench.read_status() == 0, format("read_status %d after the capture", bench.read_status()));
  }
  watch.check("after core resets");
  finish_model(bench);
}

// ARM after a finished capture, one core cycle later each time, so that it meets the snapshot period
// about every two SDRAM cycles. The SDRAM side keeps presenting the old DONE until it decides the
// ARM, and the snapshots around that cycle must not end the new capture. The far trigger leaves the
// ARM as the only command record.
void case_status_arm_phase(Bench& bench, Run&) {
  StateWatch watch(bench);
  start(bench);
  for (int delay = 0; delay < 32 && bench.failures() == 0; ++delay) {
    far_trigger_settings(bench);
    bench.core_cycles(delay);
    if (bench.reg_write(kControl, kArm).status != 0) {
      bench.fail(format("ARM %d refused", delay));
      break;
    }
    hold_armed(bench, format("ARM after %d core cycles", delay));
  }
  watch.check("ARM at every phase");
  finish_model(bench);
}

// A core reset while the SDRAM side still holds the ARM of the capture after an earlier core reset.
// The first reset leaves a raw capture running, which the STOP after the reopening ends. The ARM
// taken then waits in the writer for the partial blocks to be written, and the second reset
// lands while it waits. The writer must drop it, or it starts a capture that names the next
// epoch's first ARM once the STOP after the second reopening has ended it.
void case_status_reset_arm_waiting(Bench& bench, Run&) {
  StateWatch watch(bench);
  Vtb_trace_top___024root* root = bench.dut().rootp;
  auto arm_waiting = [root] { return root->tb_trace_top__DOT__u_trace_path__DOT__u_sdram_trace__DOT__u_writer__DOT__d_is_arm != 0; };
  start(bench);
  arm(bench, 0, kTriggerImmediate, 4000, 0);
  bench.run_us(100);

  bench.set_core_reset(true);
  bench.core_cycles(2);
  bench.release_core_reset(nullptr);
  far_trigger_settings(bench);
  arm_when_ready(bench, kArm, 100);
  if (!bench.run_until(arm_waiting, 10, "the ARM to wait in the writer")) return;
  bench.core_cycles(4);
  bench.check(arm_waiting(), "the ARM left the writer before the second core reset");

  bench.set_core_reset(true);
  bench.core_cycles(2);
  bench.release_core_reset(nullptr);
  far_trigger_settings(bench);
  arm_when_ready(bench, kArm, 100);
  hold_armed(bench, "ARM after a core reset that dropped a waiting ARM");
  watch.check("core reset with an ARM waiting");
  finish_model(bench);
}

// Forty captures in a row without a reset, each ended by ABORT, with two or three command records
// each. Every ARM must hold ARMED against the old capture's DONE copies still in flight, and
// every ABORT must reach DONE with this capture's number.
void case_status_command_count(Bench& bench, Run&) {
  StateWatch watch(bench);
  start(bench);
  bench.check(bench.reg_write(kMode, 1u | (uint32_t(kTriggerSubframe) << 1) | (255u << 8)).status == 0, "TRACE_MODE write refused");
  bench.check(bench.reg_write(kTriggerSeq, bench.seq + 1000).status == 0, "TRACE_TRIGGER_SEQ write refused");
  int expected_capture = 0;
  for (int capture = 0; capture < 40 && bench.failures() == 0; ++capture) {
    bool force_with_arm = capture % 5 == 4;
    if (!arm_when_ready(bench, force_with_arm ? kArm | kForceTrigger : kArm, 100)) break;
    expected_capture = (expected_capture + 1) & 0xFF;
    double end = bench.now_ps() + 8e6;
    while (bench.now_ps() < end) {
      Status status = bench.status();
      bool running = status.state() == kArmed || (force_with_arm && status.state() == kTriggered);
      if (!running || status.capture() != expected_capture) {
        bench.fail(format("capture %d: TRACE_STATUS 0x%08X while it should run", capture + 1, status.raw));
        break;
      }
    }
    if (!force_with_arm && capture % 3 != 0)
      bench.check(bench.reg_write(kControl, kForceTrigger).status == 0, "FORCE_TRIGGER refused");
    bench.run_us(2);
    bench.check(bench.reg_write(kControl, kAbort).status == 0, "ABORT refused");
    if (!wait_done(bench, 100, 1)) break;
    Status status = bench.status();
    bench.check(status.abort() && status.capture() == expected_capture,
                format("capture %d: TRACE_STATUS 0x%08X at DONE", capture + 1, status.raw));
  }
  watch.check("captures in a row");
  finish_model(bench);
}

// ARM while a trace read with status 0 is still in its burst is refused, and the burst returns the
// old capture
void case_arm_during_read(Bench& bench, Run&) {
  start(bench);
  std::vector<uint32_t> reference = small_capture(bench);
  bench.check(bench.read_status() == 0, "read_status not 0 before the read");
  bench.read_issue(0, 8 * 256);
  bench.core_cycles(8);
  RegReply reply = bench.reg_write(kControl, kArm);
  bench.check(reply.status == 1, format("ARM during an open trace read replied status %d", reply.status));
  bench.run_until([&] { return !bench.read_busy(); }, 2000, "the read to close");
  Burst burst = bench.last_burst();
  bench.check(!burst.closed && burst.words == reference, "the read beside ARM differs from the capture");
  bench.core_cycles(8);
  reply = bench.reg_write(kControl, kArm);
  bench.check(reply.status == 0, format("ARM after the read closed replied status %d", reply.status));
  wait_done(bench, 1000);
  finish_model(bench);
}
}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Run run;
  std::string name;
  bool ppm_given = false;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument.rfind("--case=", 0) == 0) name = argument.substr(7);
    else if (argument.rfind("--ms=", 0) == 0) run.duration_ms = atof(argument.c_str() + 5);
    else if (argument.rfind("--core-mhz=", 0) == 0) run.options.core_mhz = atof(argument.c_str() + 11);
    else if (argument.rfind("--seed=", 0) == 0) run.options.seed = uint32_t(atoi(argument.c_str() + 7));
    else if (argument.rfind("--ppm=", 0) == 0) {
      run.options.ppm = atof(argument.c_str() + 6);
      ppm_given = true;
    }
    else if (argument.rfind("--capture-shift-ns=", 0) == 0) run.options.capture_shift_ns = atof(argument.c_str() + 19);
    else if (argument.rfind("--clock-out-ns=", 0) == 0) run.options.clock_out_ns = atof(argument.c_str() + 15);
    else if (argument.rfind("--data-back-ns=", 0) == 0) run.options.data_back_ns = atof(argument.c_str() + 15);
    else if (argument.rfind("--command-out-ns=", 0) == 0) run.options.command_out_ns = atof(argument.c_str() + 17);
    else if (argument[0] != '+') {
      fprintf(stderr, "usage: %s --case=NAME [--core-mhz=56.32] [--ms=2] [--seed=1] [--ppm=200] [--clock-out-ns=4.5] [--command-out-ns=4.5] [--data-back-ns=1.5] "
                      "[--capture-shift-ns=0] [-v]\n", argv[0]);
      return 2;
    }
  }

  struct Case {
    std::function<void(Bench&, Run&)> body;
    double subframe_us;
    double reader_ready;
    double ppm = 200;
  };
  const std::map<std::string, Case> cases = {
      {"raw", {case_raw, 5000, 0.8}},
      {"raw_slow", {case_raw, 5000, 0.8, -200}},
      {"unlocked", {case_unlocked, 5000, 1.0}},
      {"ring_wrap", {case_ring_wrap, 200, 1.0}},
      {"full_memory", {case_full_memory, 5000, 1.0}},
      {"trigger_detection", {case_trigger_detection, 100, 1.0}},
      {"trigger_link_fault", {case_trigger_link_fault, 5000, 1.0}},
      {"trigger_lock_loss", {case_trigger_lock_loss, 5000, 1.0}},
      {"second_trigger", {case_second_trigger, 100, 1.0}},
      {"abort", {case_abort, 5000, 1.0}},
      {"read_refused", {case_read_refused, 100, 1.0}},
      {"loss", {case_loss, 5000, 1.0}},
      {"probe", {case_probe, 5000, 1.0}},
      {"probe_reports", {case_probe_reports, 5000, 1.0}},
      {"probe_lanes", {case_probe_lanes, 5000, 1.0}},
      {"probe_lanes_stall", {case_probe_lanes_stall, 5000, 1.0}},
      {"probe_events", {case_probe_events, 100, 1.0}},
      {"wrong_phase", {case_wrong_phase, 5000, 1.0}},
      {"reset_sdram_capture", {case_reset_sdram_capture, 5000, 1.0}},
      {"reset_sdram_read", {case_reset_sdram_read, 5000, 0.3}},
      {"reset_usb_read", {case_reset_usb_read, 5000, 0.3}},
      {"reset_core_capture", {case_reset_core_capture, 5000, 1.0}},
      {"reset_core_probe", {case_reset_core_probe, 5000, 1.0}},
      {"status_first_arm", {case_status_first_arm, 5000, 1.0}},
      {"status_sdram_reset", {case_status_sdram_reset, 5000, 1.0}},
      {"status_core_reset", {case_status_core_reset, 5000, 1.0}},
      {"status_arm_phase", {case_status_arm_phase, 5000, 1.0}},
      {"status_reset_arm_waiting", {case_status_reset_arm_waiting, 5000, 1.0}},
      {"arm_during_read", {case_arm_during_read, 5000, 0.3}},
      {"status_command_count", {case_status_command_count, 5000, 1.0}},
  };
  // A link hands over at most one word per core cycle, so a slower clock cannot carry the links
  if (!(run.options.core_mhz > kWordRate * 1e-6 * 1.001 && run.options.core_mhz < 500)) {
    fprintf(stderr, "trace: core clock of %g MHz is not usable\n", run.options.core_mhz);
    return 2;
  }

  auto found = cases.find(name);
  if (found == cases.end()) {
    fprintf(stderr, "trace: unknown case '%s'; cases:", name.c_str());
    for (const auto& entry : cases) fprintf(stderr, " %s", entry.first.c_str());
    fprintf(stderr, "\n");
    return 2;
  }
  run.options.subframe_us = found->second.subframe_us;
  run.options.reader_ready = found->second.reader_ready;
  if (!ppm_given) run.options.ppm = found->second.ppm;

  auto wall = std::chrono::steady_clock::now();
  Bench bench(run.options);
  found->second.body(bench, run);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  bool pass = bench.failures() == 0;
  printf("trace: %s %s at %.2f MHz, %.3f ms simulated in %.0f s%s%s\n", name.c_str(), pass ? "PASS" : "FAIL",
         run.options.core_mhz, bench.now_us() * 1e-3, seconds, pass ? "" : ", first failure: ",
         pass ? "" : bench.first_failure().c_str());
  return pass ? 0 : 1;
}
