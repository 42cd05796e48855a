// Guard limits that the pair bounds of a code bank give beside one, two and seven strong codes
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "stimulus.h"

using namespace uad;
using namespace uad::stim;

namespace {

struct Spread {
  std::vector<double> values;
  void add(double v) { values.push_back(v); }
  double at(double quantile) {
    std::sort(values.begin(), values.end());
    size_t n = std::min(values.size() - 1, size_t(quantile * double(values.size() - 1) + 0.5));
    return values[n];
  }
};

double limit_db(double term) { return 10.0 * std::log10(256.0 / term); }

// Guard term of a weak code beside strong codes of equal excess, in 1/256 of that excess
struct Candidate {
  std::string name;
  std::function<double(const std::vector<double>& pair, double code_bound)> term;
};

}  // namespace

int main(int argc, char** argv) {
  uint32_t energy_window = 6;
  double margin = 1.0;
  if (argc > 1) energy_window = uint32_t(std::stoi(argv[1]));
  if (argc > 2) margin = std::stod(argv[2]);

  std::vector<Candidate> candidates = {
      {"code bound, sum (release 2.0)",
       [](const std::vector<double>& pair, double code) { return code * double(pair.size()); }},
      {"pair bounds, sum", [](const std::vector<double>& pair, double) {
         double sum = 0;
         for (double b : pair) sum += b;
         return sum;
       }},
      {"pair bounds, largest", [](const std::vector<double>& pair, double) {
         return *std::max_element(pair.begin(), pair.end());
       }},
  };
  for (int share : {32, 64, 128}) {
    candidates.push_back({"pair bounds, largest + " + std::to_string(share) + "/256 of the rest",
                          [share](const std::vector<double>& pair, double) {
                            double largest = *std::max_element(pair.begin(), pair.end());
                            double sum = 0;
                            for (double b : pair) sum += b;
                            return largest + share * (sum - largest) / 256.0;
                          }});
  }

  std::printf("energy window %u, margin %.2f\n", energy_window, margin);
  for (uint64_t code_seed : {1, 2}) {
    CodeBank bank = make_code_bank(code_seed);
    PairBounds binned = pair_bounds(bank, energy_window, margin, false);
    PairBounds binned_bounds = pair_bounds(bank, energy_window, margin, true);
    std::array<std::array<std::array<uint32_t, kCodes>, kCodes>, kCarriers> bounds{};
    for (int c = 0; c < kCarriers; ++c)
      for (int i = 0; i < kCodes; ++i)
        for (int k = 0; k < kCodes; ++k) bounds[c][i][k] = binned[c][i][k][0];
    LeakageBounds code_bounds = leakage_bounds(bank, energy_window, margin);

    std::printf("\ncode bank %llu\n", (unsigned long long)code_seed);
    Spread all, below;
    for (int c = 0; c < kCarriers; ++c) {
      std::printf("carrier %d, B[i][k] in 1/256 (row i leaks onto column k), code bounds last\n", c);
      for (int i = 0; i < kCodes; ++i) {
        std::printf("  i=%d:", i);
        for (int k = 0; k < kCodes; ++k) std::printf(" %3u", bounds[c][i][k]);
        std::printf("\n");
      }
      std::printf("  max:");
      for (int k = 0; k < kCodes; ++k) std::printf(" %3u", code_bounds[c][k]);
      std::printf("\n");
      for (int i = 0; i < kCodes; ++i) {
        for (int k = 0; k < kCodes; ++k) {
          if (i == k) continue;
          all.add(bounds[c][i][k]);
          below.add(10.0 * std::log10(double(code_bounds[c][k]) / bounds[c][i][k]));
        }
      }
    }
    std::printf("168 pair bounds: min %.0f, median %.0f, max %.0f\n", all.at(0), all.at(0.5), all.at(1));
    std::printf("pair bound below its code's bound: median %.2f dB, 90 %% of pairs within %.2f dB\n",
                below.at(0.5), below.at(0.9));

    // Lag bins: how far a bin's bound lies below the pair's worst, over the lags that a weak window
    // 0 to 266 positions from a strong one meets
    Spread bin_below;
    for (int c = 0; c < kCarriers; ++c)
      for (int i = 0; i < kCodes; ++i)
        for (int k = 0; k < kCodes; ++k) {
          if (i == k) continue;
          for (int d = -266; d <= 266; ++d) {
            uint32_t b = binned_bounds[c][i][k][uad::dsp::bound_bin(d)];
            bin_below.add(b == 0 ? 30.0 : 10.0 * std::log10(double(bounds[c][i][k]) / b));
          }
        }
    std::printf("binned bound below the pair's worst at a uniform lag: median %.2f dB, 10 %% of lags within %.2f dB\n",
                bin_below.at(0.5), bin_below.at(0.1));

    std::printf("nominal limit in dB (weak excess against each strong excess), min / median / max\n");
    std::printf("%-46s %-22s %-22s %-22s\n", "candidate", "beside one", "beside two", "beside seven");
    for (auto& candidate : candidates) {
      std::printf("%-46s", candidate.name.c_str());
      for (int strong : {1, 2, 7}) {
        Spread limits;
        for (int c = 0; c < kCarriers; ++c) {
          for (int k = 0; k < kCodes; ++k) {
            std::vector<int> others;
            for (int j = 0; j < kCodes; ++j)
              if (j != k) others.push_back(j);
            // Every set of strong codes of the given size among the other seven
            for (int mask = 1; mask < (1 << 7); ++mask) {
              if (__builtin_popcount(mask) != strong) continue;
              std::vector<double> pair;
              for (int n = 0; n < 7; ++n)
                if (mask & (1 << n)) pair.push_back(bounds[c][others[n]][k]);
              limits.add(limit_db(candidate.term(pair, code_bounds[c][k])));
            }
          }
        }
        char text[40];
        std::snprintf(text, sizeof text, "%5.1f / %5.1f / %5.1f", limits.at(0), limits.at(0.5), limits.at(1));
        std::printf(" %-22s", text);
      }
      std::printf("\n");
    }
    // Binned bounds at random lags, largest term plus a share of the others
    for (int share : {0, 64, 160, 256}) {
      std::printf("%-46s", ("binned pairs, largest + " + std::to_string(share) + "/256 of the rest").c_str());
      Random random(mix_seed(7, code_seed, uint64_t(share)));
      for (int strong : {1, 2, 7}) {
        Spread limits;
        for (int draw = 0; draw < 20000; ++draw) {
          int c = random.below(kCarriers);
          int k = random.below(kCodes);
          std::vector<int> others;
          for (int j = 0; j < kCodes; ++j)
            if (j != k) others.push_back(j);
          for (int n = 0; n < strong; ++n) std::swap(others[n], others[n + random.below(7 - n)]);
          std::vector<double> terms;
          for (int n = 0; n < strong; ++n) {
            int d = random.below(533) - 266;
            terms.push_back(binned_bounds[c][others[n]][k][uad::dsp::bound_bin(d)]);
          }
          double largest = *std::max_element(terms.begin(), terms.end());
          double sum = 0;
          for (double t : terms) sum += t;
          double term = largest + share * (sum - largest) / 256.0;
          limits.add(term <= 0 ? 30.0 : limit_db(term));
        }
        char text[40];
        std::snprintf(text, sizeof text, "%5.1f / %5.1f / %5.1f", limits.at(0.01), limits.at(0.5), limits.at(0.99));
        std::printf(" %-22s", text);
      }
      std::printf("\n");
    }
  }
  std::printf("binned rows: 1st percentile / median / 99th percentile over 20,000 random draws of codes and lags\n");
  return 0;
}
