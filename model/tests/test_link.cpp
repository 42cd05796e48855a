// Link word, receiver lock and framing
#include <random>

#include "check.h"
#include "frontend.h"
#include "uad_dsp.h"
#include "uad_model.h"
#include "uad_regs.h"

using namespace uad;

namespace {

// Remainder of field * x^6 by x^6 + x + 1, by long division
uint32_t crc_by_division(uint32_t field) {
  uint64_t remainder = static_cast<uint64_t>(field) << 6;
  for (int bit = 31; bit >= 6; --bit)
    if ((remainder >> bit) & 1u) remainder ^= uint64_t{0x43} << (bit - 6);
  return static_cast<uint32_t>(remainder);
}

uint32_t status_of(Detector& detector, uint64_t slot) {
  uint32_t value = 0;
  detector.read(reg::kStatus, &value, slot);
  return value;
}

uint32_t sample_word(int i = 5, int q = -7) { return make_sample_word(i, q, false); }

void crc_and_decode() {
  // x^6 = x + 1, x^7 = x^2 + x, x^11 = x^5 + x + 1
  CHECK_EQ(crc6(0), 0x00);
  CHECK_EQ(crc6(1), 0x03);
  CHECK_EQ(crc6(2), 0x06);
  CHECK_EQ(crc6(32), 0x23);
  CHECK_EQ(crc6(1u << 25), 0x25);
  CHECK_EQ(make_sample_word(2047, -2048, false), 0x9FFE002Fu);

  std::mt19937 random(11);
  int agree = 0;
  for (int n = 0; n < 2000; ++n) {
    uint32_t field = random() & 0x3FFFFFFu;
    agree += crc6(field) == crc_by_division(field);
  }
  CHECK_EQ(agree, 2000);

  dsp::LinkSample sample;
  CHECK(dsp::decode_word(kIdleWord, &sample) == dsp::WordKind::kIdle);
  CHECK(dsp::decode_word(kIdleWord ^ 0x100, &sample) == dsp::WordKind::kError);
  CHECK(dsp::decode_word(0x00000000u, &sample) == dsp::WordKind::kError);

  uint32_t word = make_sample_word(-2048, 2047, true);
  CHECK(dsp::decode_word(word, &sample) == dsp::WordKind::kSample);
  CHECK_EQ(sample.i, -2048);
  CHECK_EQ(sample.q, 2047);
  CHECK(sample.subframe_start);
  CHECK(word_is_sample(word));

  int caught = 0;
  for (int bit = 0; bit < 31; ++bit)
    caught += dsp::decode_word(word ^ (1u << bit), &sample) == dsp::WordKind::kError;
  CHECK_EQ(caught, 31);
}

void lock_rules() {
  dsp::LockState state;
  for (int n = 0; n < 7; ++n) CHECK(dsp::lock_step(state, dsp::WordKind::kIdle) == dsp::LockEvent::kNone);
  dsp::lock_step(state, dsp::WordKind::kError);
  for (int n = 0; n < 7; ++n) dsp::lock_step(state, n % 2 ? dsp::WordKind::kSample : dsp::WordKind::kIdle);
  CHECK(!state.locked);

  // Good samples between idles do not restart the count
  state = dsp::LockState();
  int idles = 0;
  dsp::LockEvent event = dsp::LockEvent::kNone;
  for (int n = 0; n < 100 && event == dsp::LockEvent::kNone; ++n) {
    dsp::WordKind kind = n % 3 == 1 ? dsp::WordKind::kSample : dsp::WordKind::kIdle;
    event = dsp::lock_step(state, kind);
    if (kind == dsp::WordKind::kIdle) ++idles;
  }
  CHECK(event == dsp::LockEvent::kLocked);
  CHECK_EQ(idles, 8);

  // Three errors in one block and one in the next keep lock
  for (int n = 0; n < 64; ++n)
    CHECK(dsp::lock_step(state, n >= 61 ? dsp::WordKind::kError : dsp::WordKind::kSample) == dsp::LockEvent::kNone);
  CHECK(dsp::lock_step(state, dsp::WordKind::kError) == dsp::LockEvent::kNone);
  CHECK(state.locked);

  // The fourth error inside the second block drops lock at that word
  for (int n = 1; n < 60; ++n) dsp::lock_step(state, dsp::WordKind::kSample);
  CHECK(dsp::lock_step(state, dsp::WordKind::kError) == dsp::LockEvent::kNone);
  CHECK(dsp::lock_step(state, dsp::WordKind::kError) == dsp::LockEvent::kNone);
  CHECK(dsp::lock_step(state, dsp::WordKind::kError) == dsp::LockEvent::kLost);
  CHECK(!state.locked);
}

// STATUS shows lock from the 8th idle word on, and loss from the 4th error word on
void lock_in_detector() {
  Detector detector;
  uint64_t slot = 0;
  for (int n = 0; n < 7; ++n) {
    detector.push_word(0, kIdleWord, slot++);
    detector.push_word(0, sample_word(), slot++);
  }
  CHECK_EQ(status_of(detector, slot) & 1u, 0u);
  detector.push_word(0, kIdleWord, slot);
  CHECK_EQ(status_of(detector, slot - 1) & 1u, 0u);
  CHECK_EQ(status_of(detector, slot) & 1u, 1u);
  ++slot;

  uint32_t bad = sample_word() ^ 1u;
  for (int n = 0; n < 3; ++n) detector.push_word(0, bad, slot++);
  CHECK_EQ(status_of(detector, slot) & 1u, 1u);
  detector.push_word(0, bad, slot);
  CHECK_EQ(status_of(detector, slot) & 1u, 0u);

  uint32_t sticky = 0;
  detector.read(reg::kSticky, &sticky, slot);
  CHECK_EQ((sticky >> 8) & 0xFFu, 1u);

  // Lock taken from the caller, then lost by the same error rule
  ++slot;
  detector.link_locked(0, slot);
  CHECK_EQ(status_of(detector, slot) & 1u, 1u);
  for (int n = 0; n < 64; ++n) detector.push_word(0, n < 3 ? bad : sample_word(), ++slot);
  CHECK_EQ(status_of(detector, slot) & 1u, 1u);
  detector.push_word(0, bad, ++slot);
  CHECK_EQ(status_of(detector, slot) & 1u, 1u);
  for (int n = 0; n < 3; ++n) detector.push_word(0, bad, ++slot);
  CHECK_EQ(status_of(detector, slot) & 1u, 0u);
}

// A valid window, and with it a report, needs two subframe starts 25,600 samples apart
void framing() {
  Detector detector;
  detector.record_lanes = false;
  detector.record_metrics = false;
  detector.write(reg::kCarrierEnable, 2, 0);
  detector.write(reg::kCodeEnable + 1, 1, 0);
  detector.write(reg::kNpos, 4, 0);
  detector.write(reg::kCommit, 1, 0);

  test::Frontend frontend;
  frontend.sample = kSamplesPerSubframe - 200;
  frontend.source = [](int a, uint64_t n, int* i, int* q) {
    *i = test::hashed_noise(a, n, 0, 300);
    *q = test::hashed_noise(a, n, 1, 300);
  };

  // First start: PENDING, subframe 1 opens, nothing valid
  frontend.run(detector, 100 + test::kSlotsPerSubframe - 1000);
  uint32_t status = status_of(detector, frontend.slot);
  CHECK_EQ((status >> 8) & 0xFFu, 0u);
  uint32_t seq = 0;
  detector.read(reg::kSeq, &seq, frontend.slot);
  CHECK_EQ(seq, 1u);
  CHECK(detector.reports.empty());
  CHECK(detector.windows.empty());

  // Second start: FRAMED, window valid, report 2
  frontend.run(detector, test::kSlotsPerSubframe);
  detector.advance(frontend.slot);
  status = status_of(detector, frontend.slot);
  CHECK_EQ((status >> 8) & 0xFFu, 0xFFu);
  CHECK_EQ(detector.reports.size(), 1u);
  if (!detector.reports.empty()) {
    CHECK_EQ(detector.reports[0].seq, 2u);
    CHECK_EQ(detector.reports[0].antenna_mask, 0xFF);
  }
  CHECK_EQ(detector.windows.size(), 8u);

  // A start one sample early on antenna 3 is a framing fault, and the antenna needs two more
  // starts before it is back in the mask
  const uint64_t moved = 3 * kSamplesPerSubframe;
  frontend.subframe_start = [moved](int a, uint64_t n) {
    if (a == 3 && n == moved) return false;
    return n % kSamplesPerSubframe == 0 || (a == 3 && n == moved - 1);
  };
  frontend.run(detector, test::kSlotsPerSubframe);
  detector.advance(frontend.slot);
  CHECK_EQ(detector.reports.size(), 2u);
  if (detector.reports.size() == 2) CHECK_EQ(detector.reports[1].antenna_mask, 0xF7);
  uint32_t sticky = 0;
  detector.read(reg::kSticky, &sticky, frontend.slot);
  CHECK_EQ((sticky >> 16) & 0xFFu, 0x08u);

  for (int n = 0; n < 3; ++n) frontend.run(detector, test::kSlotsPerSubframe);
  detector.advance(frontend.slot);
  CHECK_EQ(detector.reports.size(), 5u);
  if (detector.reports.size() == 5) {
    CHECK_EQ(detector.reports[2].antenna_mask, 0xF7);
    CHECK_EQ(detector.reports[3].antenna_mask, 0xFF);
    CHECK_EQ(detector.reports[4].antenna_mask, 0xFF);
  }
}

}  // namespace

int main() {
  crc_and_decode();
  lock_rules();
  lock_in_detector();
  framing();
  return check::finish("test_link");
}
