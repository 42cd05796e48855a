// Commit timing, refusals, window moves, antenna mask, floor restarts and register reads
#include <algorithm>
#include <chrono>
#include <vector>

#include "check.h"
#include "frontend.h"
#include "uad_dsp.h"
#include "uad_model.h"
#include "uad_regs.h"

using namespace uad;

namespace {

constexpr uint64_t kSubframe = kSamplesPerSubframe;
constexpr int kWindowStart = 2112;

uint32_t read_value(Detector& detector, uint16_t address, uint64_t slot, ReplyStatus* status = nullptr) {
  uint32_t value = 0;
  ReplyStatus reply = detector.read(address, &value, slot);
  if (status) *status = reply;
  return value;
}

uint32_t commit_state(Detector& detector, uint64_t slot) {
  return (read_value(detector, reg::kCommit, slot) >> 16) & 3u;
}

test::Frontend noise_frontend() {
  test::Frontend frontend;
  frontend.sample = kSubframe - 100;
  frontend.source = [](int a, uint64_t n, int* i, int* q) {
    *i = test::hashed_noise(a, n, 0, 400);
    *q = test::hashed_noise(a, n, 1, 400);
  };
  return frontend;
}

void basic_setup(Detector& detector, int positions) {
  detector.write(reg::kWindowStart, kWindowStart, 0);
  detector.write(reg::kChanShift, 15, 0);
  detector.write(reg::kCarrierEnable, 2, 0);
  detector.write(reg::kCodeEnable + 1, 0x03, 0);
  detector.write(reg::kNpos, positions, 0);
  detector.write(reg::kThreshold, 0x1800, 0);
  for (int k = 0; k < 8; ++k)
    for (int w = 0; w < 8; ++w) detector.write(reg::code(1, k, w), 0x2D4B1E87u * (k * 8 + w + 1), 0);
  detector.write(reg::kCommit, 1, 0);
}

// Window of one antenna and carrier in one subframe
const WindowTap* window_of(const Detector& detector, uint32_t seq, int antenna, int carrier) {
  for (const WindowTap& tap : detector.windows)
    if (tap.seq == seq && tap.antenna == antenna && tap.carrier == carrier) return &tap;
  return nullptr;
}

const SubframeReport* report_of(const Detector& detector, uint32_t seq) {
  for (const SubframeReport& report : detector.reports)
    if (report.seq == seq) return &report;
  return nullptr;
}

int metric_count(const Detector& detector, uint32_t seq) {
  int count = 0;
  for (const MetricTap& tap : detector.metrics) count += tap.seq == seq;
  return count;
}

// Slot of the last window sample of a subframe, the window starting at start
uint64_t completion_slot(test::Frontend& frontend, Detector& detector, uint64_t subframe, int start) {
  frontend.run_to_sample(detector, subframe * kSubframe + 2 * (start + 511));
  return frontend.slot - 1;
}

void commit_sequence() {
  Detector detector;
  detector.record_lanes = false;
  basic_setup(detector, 12);
  test::Frontend frontend = noise_frontend();

  // Subframe 2 is the first with a valid window
  uint64_t done = completion_slot(frontend, detector, 2, kWindowStart);
  frontend.run(detector, 400);
  detector.advance(frontend.slot);
  CHECK(report_of(detector, 2) != nullptr);
  CHECK_EQ(metric_count(detector, 2), 12 * 4);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00000101u);

  // Shadow writes, then a commit that moves the window earlier
  uint64_t slot = frontend.slot;
  CHECK(detector.write(reg::kNpos, 16, slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kWindowStart, kWindowStart - 100, slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 2, slot) == ReplyStatus::kOk);
  CHECK_EQ(read_value(detector, reg::kCommit, slot), 0x00010201u);

  // Refused while armed, and nothing changes
  CHECK(detector.write(reg::kNpos, 8, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::kCommit, 9, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::code(1, 0, 0), 0, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::weight(1, 0, 0), 0, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::kExcessWindows, 1, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::kGuardShare, 1, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::kFloorMode, 0, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::pair_bound(2, 1, 0, 7), 1, slot) == ReplyStatus::kRefused);
  CHECK(detector.write(reg::kSticky, 0xFFFFFFFFu, slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kId, 0, slot) == ReplyStatus::kBadAddress);
  CHECK_EQ(read_value(detector, reg::kNpos, slot), 16u);
  CHECK_EQ(read_value(detector, reg::code(1, 0, 0), slot), 0x2D4B1E87u);
  CHECK_EQ(read_value(detector, reg::kExcessWindows, slot), dsp::kExcessWindowsReset);
  CHECK_EQ(read_value(detector, reg::kGuardShare, slot), dsp::kGuardShareReset);
  CHECK_EQ(read_value(detector, reg::kFloorMode, slot), dsp::kFloorModeReset);
  CHECK_EQ(read_value(detector, reg::pair_bound(2, 1, 0, 7), slot), 0u);
  CHECK_EQ(read_value(detector, reg::kCommit, slot), 0x00010201u);

  // Captured at the next subframe start, on the start sample itself
  frontend.run_to_sample(detector, 3 * kSubframe - 1);
  CHECK_EQ(commit_state(detector, frontend.slot), 1u);
  CHECK_EQ(read_value(detector, reg::kSeq, frontend.slot), 2u);
  frontend.run_to_sample(detector, 3 * kSubframe);
  CHECK_EQ(commit_state(detector, frontend.slot - 1), 2u);
  CHECK_EQ(read_value(detector, reg::kSeq, frontend.slot - 1), 3u);
  CHECK(detector.write(reg::kNpos, 8, frontend.slot) == ReplyStatus::kRefused);

  // Processing copy exactly one collection time after the first window completes
  done = completion_slot(frontend, detector, 3, kWindowStart - 100);
  CHECK_EQ(commit_state(detector, done + kCollectionSlots - 1), 2u);
  CHECK(report_of(detector, 3) == nullptr);
  CHECK_EQ(commit_state(detector, done + kCollectionSlots), 0u);
  CHECK_EQ(read_value(detector, reg::kCommit, done + kCollectionSlots), 0x00000202u);
  const SubframeReport* report = report_of(detector, 3);
  CHECK(report != nullptr);
  if (report) CHECK_EQ(report->config, 2);
  CHECK_EQ(metric_count(detector, 3), 16 * 4);

  // Window moved 100 samples earlier in the very next subframe
  const WindowTap* found = window_of(detector, 2, 4, 1);
  const WindowTap* earlier = window_of(detector, 3, 4, 1);
  CHECK(found && earlier);
  WindowTap before_copy = found ? *found : WindowTap{};
  const WindowTap* before = found ? &before_copy : nullptr;
  if (before && earlier) {
    CHECK_EQ(earlier->i.size(), 512u);
    int matched = 0;
    for (int k = 0; k < 412; ++k)
      matched += earlier->i[k + 100] == before->i[k] && earlier->q[k + 100] == before->q[k];
    CHECK_EQ(matched, 412);
    CHECK(earlier->i[0] != before->i[0] || earlier->i[1] != before->i[1]);
  }

  // And 200 later than that
  slot = done + 400;
  CHECK(detector.write(reg::kWindowStart, kWindowStart + 100, slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 3, slot) == ReplyStatus::kOk);
  done = completion_slot(frontend, detector, 4, kWindowStart + 100);
  frontend.run(detector, 400);
  detector.advance(frontend.slot);
  const WindowTap* later = window_of(detector, 4, 4, 1);
  CHECK(later != nullptr);
  if (before && later) {
    int matched = 0;
    for (int k = 0; k < 412; ++k) matched += later->i[k] == before->i[k + 100] && later->q[k] == before->q[k + 100];
    CHECK_EQ(matched, 412);
  }
  report = report_of(detector, 4);
  CHECK(report != nullptr);
  if (report) CHECK_EQ(report->config, 3);
  CHECK_EQ(detector.reports.size(), 3u);
}

// A commit with no antenna in step copies both halves at once
void commit_without_links() {
  Detector detector;
  CHECK(detector.write(reg::kThreshold, 77, 10) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 4, 10) == ReplyStatus::kOk);
  CHECK_EQ(read_value(detector, reg::kCommit, 10), 0x00000404u);
  CHECK(detector.write(reg::kThreshold, 78, 11) == ReplyStatus::kOk);
}

// The armed-with-no-links copy waits for a collection that is still open, so the subframe that
// collected under the old configuration is processed with it
void commit_while_collecting() {
  Detector detector;
  detector.record_lanes = false;
  basic_setup(detector, 8);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 2 * kSubframe + 1000);
  CHECK(detector.write(reg::kThreshold, 0x2000, frontend.slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 2, frontend.slot) == ReplyStatus::kOk);

  uint64_t done = completion_slot(frontend, detector, 2, kWindowStart);
  for (int a = 0; a < kAntennas; ++a) detector.link_down(a, done + 100);
  CHECK_EQ(read_value(detector, reg::kCommit, done + 100), 0x00010201u);
  CHECK(detector.write(reg::kThreshold, 0x3000, done + 100) == ReplyStatus::kRefused);

  detector.advance(done + kCollectionSlots);
  const SubframeReport* report = report_of(detector, 2);
  CHECK(report != nullptr);
  if (report) CHECK_EQ(report->config, 1);
  CHECK_EQ(read_value(detector, reg::kCommit, done + kCollectionSlots), 0x00000202u);
  CHECK(detector.write(reg::kThreshold, 0x3000, done + kCollectionSlots + 1) == ReplyStatus::kOk);
}

// A captured commit whose subframe loses every link before its window completes
void captured_without_links() {
  Detector detector;
  detector.record_lanes = false;
  basic_setup(detector, 8);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 2 * kSubframe + 20000);
  CHECK(detector.write(reg::kThreshold, 0x2000, frontend.slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 2, frontend.slot) == ReplyStatus::kOk);
  frontend.run_to_sample(detector, 3 * kSubframe + 100);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00020201u);

  for (int a = 0; a < 7; ++a) detector.link_down(a, frontend.slot);
  CHECK_EQ(commit_state(detector, frontend.slot), 2u);
  detector.link_down(7, frontend.slot);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00000202u);
  CHECK(detector.write(reg::kThreshold, 0x3000, frontend.slot) == ReplyStatus::kOk);
  CHECK_EQ(read_value(detector, reg::kThreshold, frontend.slot), 0x3000u);
}

// A captured commit that disables every carrier gets no window, and it is copied once a subframe
// has started after its tagged one
void captured_without_carriers() {
  Detector detector;
  detector.record_lanes = false;
  basic_setup(detector, 8);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 2 * kSubframe + 20000);
  CHECK(detector.write(reg::kCarrierEnable, 0, frontend.slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 2, frontend.slot) == ReplyStatus::kOk);
  frontend.run_to_sample(detector, 3 * kSubframe + 100);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00020201u);

  frontend.run_to_sample(detector, 4 * kSubframe - 100);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00020201u);
  CHECK(detector.write(reg::kCarrierEnable, 2, frontend.slot) == ReplyStatus::kRefused);

  frontend.run_to_sample(detector, 4 * kSubframe + 100);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00000202u);
  CHECK(detector.write(reg::kCarrierEnable, 2, frontend.slot) == ReplyStatus::kOk);
  CHECK(detector.write(reg::kCommit, 3, frontend.slot) == ReplyStatus::kOk);

  frontend.run_to_sample(detector, 6 * kSubframe + 100);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0x00000303u);
  const SubframeReport* report = report_of(detector, 5);
  CHECK(report != nullptr);
  if (report) CHECK_EQ(report->config, 3);
}

// A carrier disabled by a later commit leaves no entries behind in its report slot
void report_slot_cleared() {
  Detector detector;
  detector.record_lanes = false;
  detector.write(reg::kCodeEnable + 0, 0x01, 0);
  basic_setup(detector, 8);
  detector.write(reg::kCarrierEnable, 3, 0);
  detector.write(reg::kCommit, 1, 0);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 2 * kSubframe + 6000);
  CHECK(read_value(detector, reg::report_entry(0, 0, 0, 3), frontend.slot) != 0u);

  detector.write(reg::kCarrierEnable, 2, frontend.slot);
  detector.write(reg::kCommit, 2, frontend.slot);
  frontend.run_to_sample(detector, 4 * kSubframe + 6000);
  detector.advance(frontend.slot);
  CHECK_EQ(read_value(detector, reg::report_header(0, 0), frontend.slot), 4u);
  CHECK_EQ(read_value(detector, reg::report_header(0, 1), frontend.slot) >> 16, 2u);
  for (int k = 0; k < 8; ++k)
    for (int i = 0; i < 4; ++i) CHECK_EQ(read_value(detector, reg::report_entry(0, 0, k, i), frontend.slot), 0u);
  CHECK(read_value(detector, reg::report_entry(0, 1, 0, 3), frontend.slot) != 0u);
}

// With the hardware's processing steps, the report slot and COMMIT change only at those steps
void hardware_steps() {
  Detector detector;
  detector.follow_hardware = true;
  detector.record_lanes = false;
  basic_setup(detector, 8);
  CHECK_EQ(commit_state(detector, 0), 1u);
  CHECK(detector.hardware_step(Detector::Step::kCopyDone, 0).empty());
  CHECK_EQ(read_value(detector, reg::kCommit, 0), 0x00000101u);
  CHECK(!detector.hardware_step(Detector::Step::kCopyDone, 0).empty());

  // Links lock only when told, and only on an idle after at least eight of them
  test::Frontend frontend = noise_frontend();
  frontend.run(detector, 40);
  uint64_t idle = frontend.slot - 1;
  while (test::slot_has_sample(idle)) --idle;
  uint64_t sample = idle - 1;
  while (!test::slot_has_sample(sample)) --sample;
  CHECK(!detector.link_locked(0, sample));
  detector.soft_reset(sample);
  CHECK_EQ(read_value(detector, reg::kStatus, sample) & 0xFFu, 1u);
  for (int a = 1; a < kAntennas; ++a) CHECK(detector.link_locked(a, idle));
  CHECK(!detector.link_locked(1, idle + 1));
  Detector early;
  early.follow_hardware = true;
  test::Frontend first = noise_frontend();
  first.run(early, 1);
  CHECK(!test::slot_has_sample(0));
  CHECK(!early.link_locked(0, 0));

  // Collection closed, processing waits for its start
  Detector steps;
  steps.follow_hardware = true;
  steps.record_lanes = false;
  basic_setup(steps, 8);
  steps.hardware_step(Detector::Step::kCopyDone, 0);
  test::Frontend source = noise_frontend();
  source.run(steps, 40);
  for (int a = 0; a < kAntennas; ++a) steps.link_locked(a, idle);
  uint64_t done = completion_slot(source, steps, 2, kWindowStart);
  source.run(steps, 400);
  steps.advance(source.slot);
  CHECK(report_of(steps, 2) == nullptr);

  // Subframe starts reach SEQ at the hardware's start
  CHECK_EQ(read_value(steps, reg::kSeq, source.slot), 0u);
  CHECK(!steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 2).empty());
  CHECK(steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 1).empty());
  CHECK_EQ(read_value(steps, reg::kSeq, source.slot), 1u);
  CHECK(steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 2).empty());
  CHECK_EQ(read_value(steps, reg::kSeq, source.slot), 2u);
  CHECK(!steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 3).empty());

  CHECK(!steps.hardware_step(Detector::Step::kBegin, done + kCollectionSlots - 1, 2).empty());
  CHECK(!steps.hardware_step(Detector::Step::kBegin, source.slot, 3).empty());
  CHECK(steps.hardware_step(Detector::Step::kBegin, source.slot, 2).empty());
  CHECK(report_of(steps, 2) != nullptr);
  CHECK_EQ(read_value(steps, reg::report_header(0, 0), source.slot), 0u);
  CHECK(!steps.interrupt());

  // Rows appear as they are written, the header only after every entry
  CHECK(steps.hardware_step(Detector::Step::kEntry, source.slot, 0, 1, 0).empty());
  CHECK(read_value(steps, reg::report_entry(0, 1, 0, 3), source.slot) != 0u);
  CHECK_EQ(read_value(steps, reg::report_entry(0, 1, 1, 3), source.slot), 0u);
  CHECK(!steps.hardware_step(Detector::Step::kHeader, source.slot).empty());
  for (int k = 1; k < kCodes; ++k) steps.hardware_step(Detector::Step::kEntry, source.slot, 0, 1, k);
  CHECK(read_value(steps, reg::report_entry(0, 1, 1, 3), source.slot) != 0u);
  CHECK_EQ(read_value(steps, reg::report_header(0, 0), source.slot), 0u);
  CHECK(steps.hardware_step(Detector::Step::kHeader, source.slot).empty());
  CHECK_EQ(read_value(steps, reg::report_header(0, 0), source.slot), 2u);
  CHECK(steps.interrupt());
  CHECK(!steps.hardware_step(Detector::Step::kHeader, source.slot).empty());

  // A captured commit is copied only at the copy step, ahead of the start
  CHECK(steps.write(reg::kThreshold, 0x2000, source.slot) == ReplyStatus::kOk);
  CHECK(steps.write(reg::kCommit, 2, source.slot) == ReplyStatus::kOk);
  done = completion_slot(source, steps, 3, kWindowStart);
  source.run(steps, 400);
  CHECK_EQ(read_value(steps, reg::kCommit, source.slot), 0x00010201u);
  CHECK(steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 3).empty());
  CHECK_EQ(read_value(steps, reg::kCommit, source.slot), 0x00020201u);
  CHECK(!steps.hardware_step(Detector::Step::kBegin, source.slot, 3).empty());
  CHECK(steps.hardware_step(Detector::Step::kCopyDone, source.slot).empty());
  CHECK_EQ(read_value(steps, reg::kCommit, source.slot), 0x00000202u);
  CHECK(steps.hardware_step(Detector::Step::kBegin, source.slot, 3).empty());
  const SubframeReport* report = report_of(steps, 3);
  CHECK(report != nullptr);
  if (report) CHECK_EQ(report->config, 2);

  // A commit armed between the model's start and the hardware's is captured at the latter
  source.run_to_sample(steps, 4 * kSubframe);
  CHECK(steps.write(reg::kCommit, 3, source.slot) == ReplyStatus::kOk);
  CHECK_EQ(read_value(steps, reg::kCommit, source.slot), 0x00010302u);
  CHECK(steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 4).empty());
  CHECK_EQ(read_value(steps, reg::kCommit, source.slot), 0x00020302u);
  CHECK_EQ(read_value(steps, reg::kSeq, source.slot), 4u);

  // but not once its window has begun
  done = completion_slot(source, steps, 4, kWindowStart);
  source.run(steps, 400);
  CHECK(steps.hardware_step(Detector::Step::kCopyDone, source.slot).empty());
  CHECK(steps.hardware_step(Detector::Step::kBegin, source.slot, 4).empty());
  source.run_to_sample(steps, 5 * kSubframe + 2 * kWindowStart + 20);
  CHECK(steps.write(reg::kCommit, 4, source.slot) == ReplyStatus::kOk);
  CHECK(!steps.hardware_step(Detector::Step::kSubframeStart, source.slot, 5).empty());
}

// Restart flags of one carrier's two codes in the subframes from first on
void restart_flags(const Detector& detector, uint32_t first, int flags[][2], int count) {
  for (int n = 0; n < count; ++n) flags[n][0] = flags[n][1] = -1;
  for (const LevelTap& tap : detector.levels)
    if (tap.seq >= first && tap.seq < first + count && tap.code < 2) flags[tap.seq - first][tap.code] = tap.restart;
}

// B restarts the floors only when its effective value changes
void beams_restart() {
  Detector detector;
  detector.record_lanes = false;
  detector.write(reg::kBeams + 1, 0, 0);
  basic_setup(detector, 8);
  test::Frontend frontend = noise_frontend();
  const uint32_t values[] = {1, 9, 8, 2};
  for (int n = 0; n < 4; ++n) {
    frontend.run_to_sample(detector, (3 + n) * kSubframe + 6000);
    detector.write(reg::kBeams + 1, values[n], frontend.slot);
    detector.write(reg::kCommit, 2 + n, frontend.slot);
  }
  frontend.run_to_sample(detector, 7 * kSubframe + 6000);
  detector.advance(frontend.slot);

  // SEQ 3 keeps B = 1, then 0 to 1 (1), 1 to 9 (8), 9 to 8 (8) and 8 to 2
  int flags[5][2];
  restart_flags(detector, 3, flags, 5);
  const int expected[] = {0, 0, 1, 0, 1};
  for (int n = 0; n < 5; ++n) {
    CHECK_EQ(flags[n][0], expected[n]);
    CHECK_EQ(flags[n][1], expected[n]);
  }
}

// A code whose words change while it is disabled restarts its floor when it is enabled again
void restart_kept_while_disabled() {
  Detector detector;
  detector.record_lanes = false;
  basic_setup(detector, 8);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 2 * kSubframe + 6000);
  detector.write(reg::kCodeEnable + 1, 0x01, frontend.slot);
  detector.write(reg::kCommit, 2, frontend.slot);
  frontend.run_to_sample(detector, 3 * kSubframe + 6000);
  detector.write(reg::code(1, 1, 4), 0x0F0F0F0Fu, frontend.slot);
  detector.write(reg::kCommit, 3, frontend.slot);
  frontend.run_to_sample(detector, 4 * kSubframe + 6000);
  detector.write(reg::kCodeEnable + 1, 0x03, frontend.slot);
  detector.write(reg::kCommit, 4, frontend.slot);
  frontend.run_to_sample(detector, 6 * kSubframe + 6000);
  detector.advance(frontend.slot);

  // SEQ 3 and 4 without code 1, SEQ 5 restarts code 1 only, SEQ 6 restarts nothing
  int flags[4][2];
  restart_flags(detector, 3, flags, 4);
  CHECK_EQ(flags[0][0], 0);
  CHECK_EQ(flags[0][1], -1);
  CHECK_EQ(flags[1][0], 0);
  CHECK_EQ(flags[1][1], -1);
  CHECK_EQ(flags[2][0], 0);
  CHECK_EQ(flags[2][1], 1);
  CHECK_EQ(flags[3][0], 0);
  CHECK_EQ(flags[3][1], 0);
}

// Window start at and above its limit, for W = 128 and the wider W = 141
void window_start_limit_check() {
  for (int chips : {128, 141}) {
    Params params;
    params.window_chips = chips;
    int limit = window_start_limit(params);
    CHECK_EQ(limit, 12800 - (2 * chips + 256) - 16);
    std::vector<WindowTap> windows;
    std::vector<uint32_t> report_seqs;
    for (int start : {limit - 1, limit, limit + 1, 16383}) {
      Detector detector(params);
      detector.record_lanes = false;
      detector.record_metrics = false;
      basic_setup(detector, 8);
      detector.write(reg::kWindowStart, start, 0);
      detector.write(reg::kCommit, 1, 0);
      test::Frontend frontend = noise_frontend();
      frontend.run_to_sample(detector, 3 * kSubframe - 1);
      detector.advance(frontend.slot + kCollectionSlots);
      const WindowTap* tap = window_of(detector, 2, 0, 1);
      CHECK(tap != nullptr);
      windows.push_back(tap ? *tap : WindowTap{});
      CHECK_EQ(detector.reports.size(), 1u);
      report_seqs.push_back(detector.reports.empty() ? 0 : detector.reports.front().seq);
    }
    for (uint32_t seq : report_seqs) CHECK_EQ(seq, 2u);
    size_t length = static_cast<size_t>(params.window_samples());
    for (const WindowTap& tap : windows) CHECK_EQ(tap.i.size(), length);
    if (windows[0].i.size() == length && windows[1].i.size() == length) {
      CHECK(windows[1].i == windows[2].i && windows[1].q == windows[2].q);
      CHECK(windows[1].i == windows[3].i && windows[1].q == windows[3].q);
      CHECK(std::equal(windows[1].i.begin(), windows[1].i.end() - 1, windows[0].i.begin() + 1));
    }
  }
}

// Group B drops and comes back: its old window stays in the buffer but is not used
void stale_window_and_restarts() {
  Detector detector;
  basic_setup(detector, 8);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 3 * kSubframe + 6000);
  for (int a = 4; a < 8; ++a) detector.link_down(a, frontend.slot);
  frontend.active = 0x0F;
  frontend.run_to_sample(detector, 4 * kSubframe + 6000);
  frontend.active = 0xFF;
  frontend.run_to_sample(detector, 8 * kSubframe + 6000);
  detector.advance(frontend.slot);

  // Subframes 2 and 3 full, 4 without B, 5 with B pending, 6 on full again
  const uint8_t expected[] = {0xFF, 0xFF, 0x0F, 0x0F, 0xFF, 0xFF, 0xFF};
  CHECK_EQ(detector.reports.size(), 7u);
  for (size_t n = 0; n < detector.reports.size() && n < 7; ++n) {
    CHECK_EQ(detector.reports[n].seq, n + 2);
    CHECK_EQ(detector.reports[n].antenna_mask, expected[n]);
  }

  // Lanes of antenna 5 in subframe 5 still come from its last window, from subframe 3
  const WindowTap* stale = window_of(detector, 3, 5, 1);
  CHECK(stale != nullptr);
  CHECK(window_of(detector, 5, 5, 1) == nullptr);
  int lanes = 0, matched = 0;
  if (stale) {
    std::vector<int16_t> i(stale->i.begin(), stale->i.end()), q(stale->q.begin(), stale->q.end());
    std::array<uint32_t, 8> words;
    for (int w = 0; w < 8; ++w) words[w] = 0x2D4B1E87u * (w + 1);
    dsp::ConjCode code = dsp::conj_code(dsp::chips_from_words(words.data()));
    for (const LaneTap& tap : detector.lanes) {
      if (tap.seq != 5 || tap.antenna != 5 || tap.code != 0) continue;
      int32_t y_i, y_q;
      dsp::correlate(i.data(), q.data(), code, tap.position, &y_i, &y_q);
      ++lanes;
      matched += tap.i == y_i && tap.q == y_q;
    }
  }
  CHECK_EQ(lanes, 8);
  CHECK_EQ(matched, 8);

  // Every mask change restarts the floor, a steady mask does not
  int restarts[10] = {};
  int levels[10] = {};
  for (const LevelTap& tap : detector.levels) {
    ++levels[tap.seq];
    restarts[tap.seq] += tap.restart;
  }
  const int restarted[] = {2, 0, 2, 0, 2, 0, 0};
  for (int seq = 2; seq <= 8; ++seq) {
    CHECK_EQ(levels[seq], 2);
    CHECK_EQ(restarts[seq], restarted[seq - 2]);
  }

  // The drop set the framing-fault bits of group B and no lock-loss bit
  uint32_t sticky = read_value(detector, reg::kSticky, frontend.slot);
  CHECK_EQ((sticky >> 16) & 0xFFu, 0xF0u);
  CHECK_EQ((sticky >> 8) & 0xFFu, 0u);
  detector.write(reg::kSticky, sticky, frontend.slot);

  // Overflow forced on antenna 2 takes it out of the next subframe only
  detector.write(reg::kDebug, 1u << 2, frontend.slot);
  frontend.run_to_sample(detector, 10 * kSubframe + 6000);
  detector.advance(frontend.slot);
  const SubframeReport* forced = report_of(detector, 9);
  const SubframeReport* after = report_of(detector, 10);
  CHECK(forced && after);
  if (forced && after) {
    CHECK_EQ(forced->antenna_mask, 0xFB);
    CHECK_EQ(after->antenna_mask, 0xFF);
  }
  CHECK_EQ(read_value(detector, reg::kSticky, frontend.slot) & 0xFFu, 0x04u);

  // Code 1 changed: only code 1 restarts. Then a weight change restarts the carrier.
  detector.write(reg::code(1, 1, 3), 0x12345678u, frontend.slot);
  detector.write(reg::kCommit, 7, frontend.slot);
  frontend.run_to_sample(detector, 11 * kSubframe + 6000);
  detector.write(reg::weight(1, 2, 2), reg::weight_word(1000, -1000), frontend.slot);
  detector.write(reg::kCommit, 8, frontend.slot);
  frontend.run_to_sample(detector, 12 * kSubframe + 6000);
  detector.write(reg::kBeams + 1, 4, frontend.slot);
  detector.write(reg::kCommit, 9, frontend.slot);
  frontend.run_to_sample(detector, 13 * kSubframe + 6000);
  detector.advance(frontend.slot);
  int code_restart[16][2] = {};
  for (const LevelTap& tap : detector.levels)
    if (tap.seq >= 11) code_restart[tap.seq][tap.code] = tap.restart;
  CHECK_EQ(code_restart[11][0], 0);
  CHECK_EQ(code_restart[11][1], 1);
  CHECK_EQ(code_restart[12][0], 1);
  CHECK_EQ(code_restart[12][1], 1);
  CHECK_EQ(code_restart[13][0], 1);
  CHECK_EQ(code_restart[13][1], 1);
}

void registers() {
  Detector detector;
  ReplyStatus status;
  CHECK_EQ(read_value(detector, reg::kId, 0), 0x55AD0001u);
  CHECK_EQ(read_value(detector, reg::kParams, 0), 0x00088020u);
  CHECK_EQ(read_value(detector, reg::kCarrierEnable, 0), 7u);
  CHECK_EQ(read_value(detector, reg::kCodeEnable + 2, 0), 0xFFu);
  CHECK_EQ(read_value(detector, reg::kBeams, 0), 8u);
  CHECK_EQ(read_value(detector, reg::kNpos, 0), 256u);
  CHECK_EQ(read_value(detector, reg::kEnergyWindow, 0), 8u);
  CHECK_EQ(read_value(detector, reg::kMultipathWindow, 0), dsp::kMultipathWindowReset);
  CHECK_EQ(read_value(detector, reg::kExcessWindows, 0), dsp::kExcessWindowsReset);
  CHECK_EQ(read_value(detector, reg::kGuardShare, 0), dsp::kGuardShareReset);
  CHECK_EQ(read_value(detector, reg::kFloorMode, 0), dsp::kFloorModeReset);
  CHECK_EQ(read_value(detector, reg::kFloorFall, 0), dsp::kFloorFallReset);
  CHECK_EQ(read_value(detector, reg::kCensor, 0), 1024u);
  CHECK_EQ(read_value(detector, reg::kThreshold, 0), 0u);
  CHECK_EQ(read_value(detector, reg::kTimingOffset, 0), 31u);
  CHECK_EQ(read_value(detector, reg::weight(2, 3, 3), 0), 0x7FFF0000u);
  CHECK_EQ(read_value(detector, reg::weight(2, 3, 2), 0), 0u);

  // LEAKAGE_BOUND (0x0060 to 0x0077) is gone and answers like any unused address
  const uint16_t unmapped[] = {0x0007, 0x0009, 0x000B, 0x0013, 0x0023, 0x0027, 0x0036, 0x003F, 0x0058,
                               0x0060, 0x006B, 0x0077, 0x10C0, 0x20C0, 0x2FFF, 0x3C00, 0x3FFF, 0x4004,
                               0x4070, 0x4200, 0xFFFF};
  for (uint16_t address : unmapped) {
    CHECK_EQ(read_value(detector, address, 0, &status), 0u);
    CHECK(status == ReplyStatus::kBadAddress);
    CHECK(detector.write(address, 1, 0) == ReplyStatus::kBadAddress);
  }
  const uint16_t read_only[] = {reg::kId, reg::kParams, reg::kStatus, reg::kSeq, 0x4000, 0x4110};
  for (uint16_t address : read_only) CHECK(detector.write(address, 1, 0) == ReplyStatus::kBadAddress);
  read_value(detector, reg::kControl, 0, &status);
  CHECK(status == ReplyStatus::kOk);

  // Field widths
  detector.write(reg::kWindowStart, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kWindowStart, 0), 0x3FFFu);
  detector.write(reg::kFloorShift, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kFloorShift, 0), 7u);
  detector.write(reg::kCollisionRatio, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kCollisionRatio, 0), 0x1FFu);
  detector.write(reg::kTimingOffset, 0xFFFFFFC0u, 0);
  CHECK_EQ(read_value(detector, reg::kTimingOffset, 0), 0xFC0u);
  detector.write(reg::kExcessWindows, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kExcessWindows, 0), 7u);
  detector.write(reg::kGuardShare, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kGuardShare, 0), 0x1FFu);
  detector.write(reg::kFloorMode, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kFloorMode, 0), 1u);
  detector.write(reg::kFloorMode, 0, 0);
  CHECK_EQ(read_value(detector, reg::kFloorMode, 0), 0u);
  detector.write(reg::kFloorFall, 0xFFFFFFFFu, 0);
  CHECK_EQ(read_value(detector, reg::kFloorFall, 0), 0x1FFu);
  detector.write(reg::kFloorFall, 0, 0);
  CHECK_EQ(read_value(detector, reg::kFloorFall, 0), 0u);

  // Pair bounds: every word of the three carriers, the diagonal included, reads back whole
  CHECK_EQ(reg::pair_bound(2, 7, 7, 15), 0x3BFFu);
  CHECK_EQ(reg::pair_bound(1, 2, 3, 4), 0x3534u);
  for (int c = 0; c < 3; ++c)
    for (int j = 0; j < 8; ++j)
      for (int k = 0; k < 8; ++k)
        for (int w = 0; w < dsp::kBoundBins / 4; ++w) CHECK_EQ(read_value(detector, reg::pair_bound(c, j, k, w), 0), 0u);
  for (int c = 0; c < 3; ++c)
    for (int j = 0; j < 8; ++j)
      for (int k = 0; k < 8; ++k)
        for (int w = 0; w < dsp::kBoundBins / 4; ++w)
          detector.write(reg::pair_bound(c, j, k, w), 0x9E3779B9u * (c * 1024 + j * 128 + k * 16 + w + 1), 0);
  int bound_mismatches = 0;
  for (int c = 0; c < 3; ++c)
    for (int j = 0; j < 8; ++j)
      for (int k = 0; k < 8; ++k)
        for (int w = 0; w < dsp::kBoundBins / 4; ++w)
          bound_mismatches += read_value(detector, reg::pair_bound(c, j, k, w), 0) !=
                              0x9E3779B9u * (c * 1024 + j * 128 + k * 16 + w + 1);
  CHECK_EQ(bound_mismatches, 0);
  detector.write(reg::code(2, 7, 7), 0xDEADBEEFu, 0);
  CHECK_EQ(read_value(detector, reg::code(2, 7, 7), 0), 0xDEADBEEFu);

  // A report in the table, header and entries
  basic_setup(detector, 8);
  detector.write(reg::kWindowStart, kWindowStart, 0);
  detector.write(reg::kFloorShift, 2, 0);
  detector.write(reg::kCommit, 6, 0);
  test::Frontend frontend = noise_frontend();
  frontend.run_to_sample(detector, 2 * kSubframe + 6000);
  detector.advance(frontend.slot);
  CHECK(detector.interrupt());
  const SubframeReport* report = report_of(detector, 2);
  CHECK(report != nullptr);
  if (report) {
    CHECK_EQ(read_value(detector, reg::report_header(0, 0), frontend.slot), 2u);
    CHECK_EQ(read_value(detector, reg::report_header(0, 1), frontend.slot), 0x0002FF06u);
    for (int k = 0; k < 8; ++k) {
      std::array<uint32_t, 4> words = report->entries[1][k].words();
      for (int i = 0; i < 4; ++i)
        CHECK_EQ(read_value(detector, reg::report_entry(0, 1, k, i), frontend.slot), words[i]);
    }
    CHECK_EQ(read_value(detector, reg::report_entry(0, 1, 5, 0), frontend.slot), 0u);
    CHECK_EQ(read_value(detector, reg::kStatus, frontend.slot), 0x03FFFFFFu);
  }
  if (report) {
    int untimed = 0, entries = 0;
    for (int k = 0; k < 2; ++k) {
      const ReportEntry& entry = report->entries[1][k];
      ++entries;
      untimed += entry.status == 1 || (entry.timing == 0 && entry.floor > 0 && entry.energy > 0);
    }
    CHECK_EQ(untimed, entries);
  }
  detector.write(reg::kReportAck, 0, frontend.slot);
  CHECK(!detector.interrupt());

  // Report words
  ReportEntry entry;
  entry.status = 3;
  entry.timing = 0x5A5;
  entry.energy = 0xAB12345678ull;
  entry.peak = 0xF87654321ull;
  entry.floor = 0x123456789ull;
  std::array<uint32_t, 4> words = entry.words();
  CHECK_EQ(words[0], 0xC00005A5u);
  CHECK_EQ(words[1], 0xAB123456u);
  CHECK_EQ(words[2], 0xF8765432u);
  CHECK_EQ(words[3], 0x12345678u);

  // Sticky bits clear by writing ones
  detector.write(reg::kDebug, 0x81, frontend.slot);
  CHECK_EQ(read_value(detector, reg::kSticky, frontend.slot) & 0xFFu, 0x81u);
  detector.write(reg::kSticky, 0x01, frontend.slot);
  CHECK_EQ(read_value(detector, reg::kSticky, frontend.slot) & 0xFFu, 0x80u);

  // Soft reset: configuration, counters and floors start over
  detector.write(reg::kControl, reg::kControlSoftReset, frontend.slot);
  CHECK_EQ(read_value(detector, reg::kSeq, frontend.slot), 0u);
  CHECK_EQ(read_value(detector, reg::kCommit, frontend.slot), 0u);
  CHECK_EQ(read_value(detector, reg::kNpos, frontend.slot), 256u);
  CHECK_EQ(read_value(detector, reg::kSticky, frontend.slot), 0u);
  CHECK_EQ(read_value(detector, reg::kStatus, frontend.slot), 0x000300FFu);
  basic_setup(detector, 8);
  frontend.run_to_sample(detector, 4 * kSubframe + 6000);
  detector.advance(frontend.slot);
  const SubframeReport* last = detector.reports.empty() ? nullptr : &detector.reports.back();
  CHECK(last != nullptr);
  if (last) CHECK_EQ(last->seq, 2u);
  bool restarted = true;
  for (const LevelTap& tap : detector.levels)
    if (tap.seq == 2 && &tap >= &detector.levels[detector.levels.size() - 2]) restarted &= tap.restart;
  CHECK(restarted);
}

// Group B arrives later than group A. One subframe start covers both, and B is in the mask only
// while its windows complete within one collection time of A's.
void group_skew() {
  const uint64_t skews[] = {120, kCollectionSlots - 1, kCollectionSlots, 5000};
  const uint8_t masks[] = {0xFF, 0xFF, 0x0F, 0x0F};
  for (int n = 0; n < 4; ++n) {
    Detector detector;
    detector.record_lanes = false;
    detector.record_metrics = false;
    basic_setup(detector, 4);
    test::Frontend frontend = noise_frontend();
    for (int a = 4; a < 8; ++a) frontend.latency[a] = skews[n];
    frontend.run_to_sample(detector, 5 * kSubframe + 10000);
    detector.advance(frontend.slot + skews[n]);
    CHECK_EQ(read_value(detector, reg::kSeq, frontend.slot + skews[n]), 5u);
    CHECK_EQ(detector.reports.size(), 4u);
    for (const SubframeReport& report : detector.reports) CHECK_EQ(report.antenna_mask, masks[n]);
  }
}

// One full subframe of processing: 3 carriers, 8 codes, 256 positions, 8 antennas
void speed() {
  Detector detector;
  detector.record_windows = false;
  detector.record_lanes = false;
  detector.record_metrics = false;
  detector.write(reg::kWindowStart, kWindowStart, 0);
  detector.write(reg::kChanShift, 15, 0);
  for (int c = 0; c < 3; ++c)
    for (int k = 0; k < 8; ++k)
      for (int w = 0; w < 8; ++w) detector.write(reg::code(c, k, w), 0x6C8E9CF5u * (c * 64 + k * 8 + w + 1), 0);
  detector.write(reg::kCommit, 1, 0);
  test::Frontend frontend = noise_frontend();

  auto begin = std::chrono::steady_clock::now();
  uint64_t done = completion_slot(frontend, detector, 2, kWindowStart);
  auto words_done = std::chrono::steady_clock::now();
  detector.advance(done + kCollectionSlots);
  auto end = std::chrono::steady_clock::now();
  CHECK_EQ(detector.reports.size(), 1u);
  double processing = std::chrono::duration<double>(end - words_done).count();
  double words = std::chrono::duration<double>(words_done - begin).count();
  std::printf("speed: one full subframe processed in %.3f s, %.3f s for %.2f subframes of link words\n",
              processing, words, static_cast<double>(frontend.slot) / test::kSlotsPerSubframe);
  CHECK(processing < 0.5);
}

}  // namespace

int main() {
  commit_sequence();
  commit_without_links();
  commit_while_collecting();
  captured_without_links();
  captured_without_carriers();
  report_slot_cleared();
  hardware_steps();
  beams_restart();
  restart_kept_while_disabled();
  window_start_limit_check();
  stale_window_and_restarts();
  registers();
  group_skew();
  speed();
  return check::finish("test_config");
}
