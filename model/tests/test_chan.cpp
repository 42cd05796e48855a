// Mixer, channel filter, output scaling and capture
#include <cmath>
#include <random>

#include "check.h"
#include "frontend.h"
#include "uad_dsp.h"
#include "uad_model.h"
#include "uad_regs.h"

using namespace uad;

namespace {

int round_away(double value) {
  return static_cast<int>(value < 0 ? -std::floor(-value + 0.5) : std::floor(value + 0.5));
}

void mixer() {
  const double pi = std::acos(-1.0);
  for (int k = 0; k < 16; ++k) {
    CHECK_EQ(dsp::kMixCos[k], round_away(16384 * std::cos(2 * pi * k / 16)));
    CHECK_EQ(dsp::kMixSin[k], round_away(16384 * std::sin(2 * pi * k / 16)));
  }

  std::mt19937 random(3);
  int exact = 0;
  for (int n = 0; n < 4000; ++n) {
    int i = static_cast<int>(random() % 4096) - 2048;
    int q = static_cast<int>(random() % 4096) - 2048;
    int mixed_i, mixed_q;
    dsp::mix(1, random() & 0x7FFF, i, q, &mixed_i, &mixed_q);
    exact += mixed_i == i && mixed_q == q;
  }
  CHECK_EQ(exact, 4000);

  // 1.6 MHz is 5/16 of the sample rate, and the phase restarts with n
  for (uint32_t n = 0; n < 64; ++n) {
    CHECK_EQ(dsp::mixer_index(0, n), (5 * n) % 16);
    CHECK_EQ(dsp::mixer_index(2, n), (16 - (5 * n) % 16) % 16);
  }

  // Carrier 0 brings a tone at -1.6 MHz to DC
  int mixed_i, mixed_q;
  int steady = 0;
  for (uint32_t n = 0; n < 32; ++n) {
    double phase = -2 * pi * 5.0 * n / 16;
    int i = round_away(1000 * std::cos(phase));
    int q = round_away(1000 * std::sin(phase));
    dsp::mix(0, n, i, q, &mixed_i, &mixed_q);
    steady += std::abs(mixed_i - 1000) <= 1 && std::abs(mixed_q) <= 1;
  }
  CHECK_EQ(steady, 32);

  // Largest input at n = 1, table entry 5 (cos -6270, sin 15137)
  dsp::mix(0, 1, -2048, -2048, &mixed_i, &mixed_q);
  CHECK_EQ(mixed_i, (2048LL * 6270 + 2048LL * 15137 + 8192) >> 14);
  CHECK_EQ(mixed_q, (-2048LL * 15137 + 2048LL * 6270 + 8192) >> 14);
  CHECK(mixed_i < 4096);
}

void filter() {
  for (int tap = 0; tap < kChanTaps; ++tap) CHECK_EQ(dsp::filter_coeff(tap), dsp::filter_coeff(kChanTaps - 1 - tap));

  // Impulse response is the coefficient list, on both rails
  dsp::DelayLine line;
  line.push(1, -1);
  int matched = 0;
  for (int tap = 0; tap < 44; ++tap) {
    int64_t z_i, z_q;
    dsp::filter_output(line, &z_i, &z_q);
    int expected = tap < kChanTaps ? dsp::filter_coeff(tap) : 0;
    matched += z_i == expected && z_q == -expected;
    line.push(0, 0);
  }
  CHECK_EQ(matched, 44);

  // Full-scale mixed input stays exact in 36 bits
  line.clear();
  int64_t gain = 0;
  for (int tap = 0; tap < kChanTaps; ++tap) {
    int sign = dsp::filter_coeff(kChanTaps - 1 - tap) < 0 ? -1 : 1;
    line.push(sign * 2897, -sign * 2897);
    gain += std::abs(dsp::filter_coeff(tap));
  }
  int64_t z_i, z_q;
  dsp::filter_output(line, &z_i, &z_q);
  CHECK_EQ(z_i, gain * 2897);
  CHECK_EQ(z_q, -gain * 2897);
}

void scaling() {
  CHECK_EQ(dsp::saturate255(255), 255);
  CHECK_EQ(dsp::saturate255(256), 255);
  CHECK_EQ(dsp::saturate255(-255), -255);
  CHECK_EQ(dsp::saturate255(-256), -255);
  CHECK_EQ(dsp::saturate255(-(int64_t{1} << 40)), -255);
  CHECK_EQ(dsp::scale_output(-4096, 4), -255);
  CHECK_EQ(dsp::scale_output(255 << 4, 4), 255);
  CHECK_EQ(dsp::scale_output(3, 1), 2);
  CHECK_EQ(dsp::scale_output(-3, 1), -1);
  CHECK_EQ(dsp::scale_output(-1, 1), 0);
  CHECK_EQ(dsp::scale_output(-2, 1), -1);
  CHECK_EQ(dsp::scale_output(24, 4), 2);
  CHECK_EQ(dsp::scale_output(23, 4), 1);
  CHECK_EQ(dsp::scale_output(-24, 4), -1);
  CHECK_EQ(dsp::scale_output(-25, 4), -2);
  CHECK_EQ(dsp::scale_output(200, 0), 200);
  CHECK_EQ(dsp::scale_output(int64_t{1} << 40, 31), 255);
}

// An impulse on carrier 1 at an even and at an odd sample after the subframe start lands on the
// even or odd coefficients, so decimation follows the start flag
void capture_parity() {
  for (int parity = 0; parity < 2; ++parity) {
    Detector detector;
    const int window_start = 100;
    const int shift = 6;
    const uint64_t impulse = 2 * window_start + 10 + parity;
    detector.write(reg::kWindowStart, window_start, 0);
    detector.write(reg::kChanShift, shift, 0);
    detector.write(reg::kCarrierEnable, 2, 0);
    detector.write(reg::kCodeEnable + 1, 1, 0);
    detector.write(reg::kNpos, 2, 0);
    detector.write(reg::kCommit, 1, 0);

    test::Frontend frontend;
    frontend.sample = kSamplesPerSubframe - 57;
    frontend.source = [impulse](int, uint64_t n, int* i, int* q) {
      bool hit = n % kSamplesPerSubframe == impulse;
      *i = hit ? 64 : 0;
      *q = hit ? -64 : 0;
    };
    frontend.run(detector, 2 * test::kSlotsPerSubframe + 2000);
    detector.advance(frontend.slot);

    const WindowTap* tap = nullptr;
    for (const WindowTap& window : detector.windows)
      if (window.seq == 2 && window.antenna == 5 && window.carrier == 1) tap = &window;
    CHECK(tap != nullptr);
    if (!tap) continue;
    CHECK_EQ(tap->i.size(), 512u);
    int matched = 0;
    for (int k = 0; k < 512; ++k) {
      int64_t age = 2 * k - 10 - parity;
      int64_t z = age >= 0 && age < kChanTaps ? 64 * dsp::filter_coeff(static_cast<int>(age)) : 0;
      int expected = dsp::scale_output(z, shift);
      matched += tap->i[k] == expected && tap->q[k] == -expected;
    }
    CHECK_EQ(matched, 512);
  }
}

// Group B drops out and rejoins at a time unrelated to the subframe. Its outer-carrier mixer phase
// counts from its own next start, so one coherent beam over both groups adds up instead of cancelling.
void rejoin_phase() {
  Detector detector;
  detector.record_lanes = false;
  detector.record_metrics = false;
  std::array<uint32_t, 8> code_words = {0x9C3A61E5, 0x4B07D2F8, 0xE1596C3B, 0x27AD804F,
                                        0xB4E2193C, 0x6F08A5D1, 0x13CB7E92, 0xD85046AF};
  std::array<uint8_t, 128> chips = dsp::chips_from_words(code_words.data());
  const int window_start = 2112;
  const int delay = 2;
  detector.write(reg::kWindowStart, window_start, 0);
  detector.write(reg::kChanShift, 15, 0);
  detector.write(reg::kCarrierEnable, 1, 0);
  detector.write(reg::kCodeEnable, 1, 0);
  detector.write(reg::kBeams, 1, 0);
  detector.write(reg::kNpos, 32, 0);
  detector.write(reg::kThreshold, 0x0800, 0);
  for (int w = 0; w < 8; ++w) detector.write(reg::code(0, 0, w), code_words[w], 0);
  for (int a = 0; a < 8; ++a) detector.write(reg::weight(0, 0, a), reg::weight_word(32767, 0), 0);
  detector.write(reg::kCommit, 5, 0);

  const double pi = std::acos(-1.0);
  test::Frontend frontend;
  frontend.sample = kSamplesPerSubframe - 300;
  frontend.source = [&](int, uint64_t n, int* i, int* q) {
    static const int kChipI[4] = {1, 0, -1, 0};
    static const int kChipQ[4] = {0, 1, 0, -1};
    int chip = static_cast<int>((n % kSamplesPerSubframe) / 4) - 1056 - delay;
    if (chip < 0 || chip >= 128) {
      *i = *q = 0;
      return;
    }
    double phase = -2 * pi * 5.0 * static_cast<double>(n % 16) / 16;
    double re = 1500 * kChipI[chips[chip]], im = 1500 * kChipQ[chips[chip]];
    *i = round_away(re * std::cos(phase) - im * std::sin(phase));
    *q = round_away(re * std::sin(phase) + im * std::cos(phase));
  };

  frontend.run(detector, 3 * test::kSlotsPerSubframe + 12345);
  for (int a = 4; a < 8; ++a) detector.link_down(a, frontend.slot);
  frontend.active = 0x0F;
  frontend.run(detector, test::kSlotsPerSubframe + 13579);
  frontend.active = 0xFF;
  frontend.run(detector, 4 * test::kSlotsPerSubframe);
  detector.advance(frontend.slot);

  const SubframeReport* alone = nullptr;
  const SubframeReport* rejoined = nullptr;
  for (const SubframeReport& report : detector.reports) {
    if (report.antenna_mask == 0x0F && !alone) alone = &report;
    if (alone && report.antenna_mask == 0xFF && !rejoined) rejoined = &report;
  }
  CHECK(alone != nullptr);
  CHECK(rejoined != nullptr);
  if (!alone || !rejoined) return;
  CHECK_EQ(alone->entries[0][0].status, 1);
  CHECK_EQ(rejoined->entries[0][0].status, 1);
  double gain = static_cast<double>(rejoined->entries[0][0].peak) / static_cast<double>(alone->entries[0][0].peak);
  CHECK(gain > 3.9 && gain < 4.1);
  std::printf("rejoin: one-beam peak %llu with group A, %llu with both groups (ratio %.3f)\n",
              (unsigned long long)alone->entries[0][0].peak,
              (unsigned long long)rejoined->entries[0][0].peak, gain);

  const WindowTap* first = nullptr;
  const WindowTap* second = nullptr;
  for (const WindowTap& window : detector.windows) {
    if (window.seq != rejoined->seq) continue;
    if (window.antenna == 0) first = &window;
    if (window.antenna == 6) second = &window;
  }
  CHECK(first && second);
  if (first && second) {
    CHECK(first->i == second->i);
    CHECK(first->q == second->q);
  }
}

}  // namespace

int main() {
  mixer();
  filter();
  scaling();
  capture_parity();
  rejoin_phase();
  return check::finish("test_chan");
}
