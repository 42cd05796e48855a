// Correlation of one window at one position, and beam combining
#include <complex>
#include <random>

#include "check.h"
#include "uad_dsp.h"
#include "uad_model.h"

using namespace uad;

namespace {

using Complex = std::complex<long long>;

Complex chip_value(int v) {
  static const Complex kPowers[4] = {{1, 0}, {0, 1}, {-1, 0}, {0, -1}};
  return kPowers[v & 3];
}

// Straight complex sum with wide integers
Complex reference_correlation(const std::vector<int16_t>& x_i, const std::vector<int16_t>& x_q,
                              const std::array<uint8_t, 128>& chips, int position) {
  Complex sum = 0;
  for (int j = 0; j < 128; ++j)
    sum += Complex(x_i[position + 2 * j], x_q[position + 2 * j]) * std::conj(chip_value(chips[j]));
  return sum;
}

std::array<uint32_t, 8> words_of(const std::array<uint8_t, 128>& chips) {
  std::array<uint32_t, 8> words{};
  for (int chip = 0; chip < 128; ++chip) words[chip / 16] |= uint32_t{chips[chip]} << (2 * (chip % 16));
  return words;
}

void chip_unpacking() {
  std::array<uint32_t, 8> words{};
  words[0] = 0x0000001Bu;  // chips 0..2 = 3, 2, 1
  words[7] = 0x80000000u;  // chip 127 = 2
  std::array<uint8_t, 128> chips = dsp::chips_from_words(words.data());
  CHECK_EQ(chips[0], 3);
  CHECK_EQ(chips[1], 2);
  CHECK_EQ(chips[2], 1);
  CHECK_EQ(chips[3], 0);
  CHECK_EQ(chips[127], 2);
  CHECK_EQ(chips[126], 0);
}

void correlation() {
  std::mt19937 random(21);
  const int length = 512;

  // A code against itself: x[2j] = 255 j^v gives 128 x 255 on the I rail
  std::array<uint8_t, 128> chips{};
  for (uint8_t& chip : chips) chip = random() & 3u;
  std::vector<int16_t> x_i(length, 0), x_q(length, 0);
  const int position = 17;
  for (int j = 0; j < 128; ++j) {
    Complex value = chip_value(chips[j]) * 255LL;
    x_i[position + 2 * j] = static_cast<int16_t>(value.real());
    x_q[position + 2 * j] = static_cast<int16_t>(value.imag());
  }
  dsp::ConjCode code = dsp::conj_code(chips);
  int32_t y_i, y_q;
  dsp::correlate(x_i.data(), x_q.data(), code, position, &y_i, &y_q);
  CHECK_EQ(y_i, 32640);
  CHECK_EQ(y_q, 0);
  dsp::correlate(x_i.data(), x_q.data(), code, position + 1, &y_i, &y_q);
  CHECK_EQ(y_i, 0);
  CHECK_EQ(y_q, 0);

  // Railed input with an all -1 code
  std::array<uint8_t, 128> minus_one;
  minus_one.fill(2);
  dsp::ConjCode negate = dsp::conj_code(minus_one);
  std::vector<int16_t> rail(length, -255);
  dsp::correlate(rail.data(), rail.data(), negate, 0, &y_i, &y_q);
  CHECK_EQ(y_i, 32640);
  CHECK_EQ(y_q, 32640);
  dsp::correlate(rail.data(), rail.data(), negate, 255, &y_i, &y_q);
  CHECK_EQ(y_i, 32640);
  CHECK_EQ(y_q, 32640);

  // -256 would wrap the 16-bit accumulator, which is why the channelizer stops at -255
  std::vector<int16_t> over(length, -256);
  dsp::correlate(over.data(), over.data(), negate, 0, &y_i, &y_q);
  CHECK_EQ(y_i, -32768);

  // Random windows and codes at every position against the wide reference
  int matched = 0, total = 0;
  for (int trial = 0; trial < 20; ++trial) {
    for (int k = 0; k < length; ++k) {
      x_i[k] = static_cast<int16_t>(static_cast<int>(random() % 511) - 255);
      x_q[k] = static_cast<int16_t>(static_cast<int>(random() % 511) - 255);
    }
    for (uint8_t& chip : chips) chip = random() & 3u;
    code = dsp::conj_code(chips);
    for (int p = 0; p < 256; ++p) {
      Complex expected = reference_correlation(x_i, x_q, chips, p);
      dsp::correlate(x_i.data(), x_q.data(), code, p, &y_i, &y_q);
      matched += y_i == expected.real() && y_q == expected.imag();
      ++total;
    }
  }
  CHECK_EQ(matched, total);

  // Parity-packed window used by the detector gives the same sums
  std::vector<int16_t> full_i(1024), full_q(1024), packed_i(1024), packed_q(1024);
  for (int k = 0; k < 1024; ++k) {
    full_i[k] = static_cast<int16_t>(static_cast<int>(random() % 511) - 255);
    full_q[k] = static_cast<int16_t>(static_cast<int>(random() % 511) - 255);
  }
  dsp::pack_by_parity(full_i.data(), 1024, packed_i.data());
  dsp::pack_by_parity(full_q.data(), 1024, packed_q.data());
  int same = 0;
  for (int p = 0; p < 282; ++p) {
    int32_t packed_y_i, packed_y_q;
    int offset = (p & 1) * 512 + p / 2;
    dsp::correlate_packed(&packed_i[offset], &packed_q[offset], code, &packed_y_i, &packed_y_q);
    dsp::correlate(full_i.data(), full_q.data(), code, p, &y_i, &y_q);
    same += packed_y_i == y_i && packed_y_q == y_q;
  }
  CHECK_EQ(same, 282);

  // Packing round trip
  std::array<uint32_t, 8> words = words_of(chips);
  CHECK(dsp::chips_from_words(words.data()) == chips);
}

// Beam rounding with floor division instead of a shift
long long reference_round(long long sum) {
  long long shifted = sum + (1LL << 17);
  long long quotient = shifted / (1LL << 18);
  if (shifted % (1LL << 18) != 0 && shifted < 0) --quotient;
  return quotient;
}

unsigned long long reference_metric(const int32_t* y_i, const int32_t* y_q, const dsp::Weight* weights,
                                    int beams, uint32_t mask) {
  unsigned __int128 metric = 0;
  for (int b = 0; b < beams; ++b) {
    __int128 sum_i = 0, sum_q = 0;
    for (int a = 0; a < 8; ++a) {
      if (!((mask >> a) & 1u)) continue;
      Complex w(weights[b * 8 + a].i, weights[b * 8 + a].q), y(y_i[a], y_q[a]);
      Complex product = std::conj(w) * y;
      sum_i += product.real();
      sum_q += product.imag();
    }
    long long r_i = reference_round(static_cast<long long>(sum_i));
    long long r_q = reference_round(static_cast<long long>(sum_q));
    metric += static_cast<unsigned __int128>(r_i * r_i) + static_cast<unsigned __int128>(r_q * r_q);
  }
  return static_cast<unsigned long long>(metric);
}

void combining() {
  CHECK_EQ(dsp::effective_beams(0), 1);
  CHECK_EQ(dsp::effective_beams(1), 1);
  CHECK_EQ(dsp::effective_beams(8), 8);
  CHECK_EQ(dsp::effective_beams(15), 8);

  dsp::Weight weight = dsp::weight_from_word(0x80007FFFu);
  CHECK_EQ(weight.i, -32768);
  CHECK_EQ(weight.q, 32767);

  CHECK_EQ(dsp::round_beam((1LL << 17) - 1), 0);
  CHECK_EQ(dsp::round_beam(1LL << 17), 1);
  CHECK_EQ(dsp::round_beam(-(1LL << 17)), 0);
  CHECK_EQ(dsp::round_beam(-(1LL << 17) - 1), -1);

  // Full-scale lanes with the largest weights, every sign pattern that pushes one way
  const int32_t full = 32640;
  int32_t y_i[8], y_q[8];
  dsp::Weight weights[64];
  for (int pattern = 0; pattern < 4; ++pattern) {
    for (int a = 0; a < 8; ++a) {
      y_i[a] = (pattern & 1) ? -full : full;
      y_q[a] = (pattern & 2) ? -full : full;
    }
    for (int b = 0; b < 8; ++b)
      for (int a = 0; a < 8; ++a) {
        // conj(w) y with w_i = y_i sign and w_q = y_q sign adds both products on the I rail
        weights[b * 8 + a].i = y_i[a] < 0 ? -32768 : 32767;
        weights[b * 8 + a].q = y_q[a] < 0 ? -32768 : 32767;
      }
    int64_t beam_i, beam_q;
    dsp::beam_sum(y_i, y_q, weights, 0xFF, &beam_i, &beam_q);
    CHECK(beam_i < (1 << 17) && beam_i >= -(1 << 17));
    CHECK_EQ(beam_i, reference_round(8LL * (static_cast<long long>(weights[0].i) * y_i[0] +
                                            static_cast<long long>(weights[0].q) * y_q[0])));
    uint64_t metric = dsp::combine_metric(y_i, y_q, weights, 8, 0xFF);
    CHECK_EQ(metric, reference_metric(y_i, y_q, weights, 8, 0xFF));
    CHECK(metric < (uint64_t{1} << 40));
    CHECK(dsp::stored_metric(metric) < (uint64_t{1} << 36));
  }

  // Random lanes, weights, beams and masks
  std::mt19937 random(5);
  int matched = 0;
  for (int trial = 0; trial < 5000; ++trial) {
    for (int a = 0; a < 8; ++a) {
      y_i[a] = static_cast<int32_t>(random() % 65281) - 32640;
      y_q[a] = static_cast<int32_t>(random() % 65281) - 32640;
    }
    for (dsp::Weight& w : weights) w = dsp::weight_from_word(random());
    int beams = 1 + static_cast<int>(random() % 8);
    uint32_t mask = random() & 0xFFu;
    matched += dsp::combine_metric(y_i, y_q, weights, beams, mask) ==
               reference_metric(y_i, y_q, weights, beams, mask);
  }
  CHECK_EQ(matched, 5000);

  // Antennas outside the mask count as zero weight
  for (int a = 0; a < 8; ++a) {
    y_i[a] = 1000 * (a + 1);
    y_q[a] = -700 * (a + 1);
  }
  for (int a = 0; a < 8; ++a) weights[a] = dsp::Weight{32767, 0};
  uint64_t masked = dsp::combine_metric(y_i, y_q, weights, 1, 0x0F);
  for (int a = 4; a < 8; ++a) weights[a] = dsp::Weight{0, 0};
  CHECK_EQ(masked, dsp::combine_metric(y_i, y_q, weights, 1, 0xFF));
}

}  // namespace

int main() {
  chip_unpacking();
  correlation();
  combining();
  return check::finish("test_corr");
}
