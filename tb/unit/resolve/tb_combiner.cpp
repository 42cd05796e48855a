// Combiner unit testbench: weight bank, copy and metric stream compared with the reference
#include <cinttypes>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>

#include "Vuad_combiner.h"
#include "reference.h"
#include "uad_dsp.h"
#include "verilated.h"

#ifndef TB_COLS
#define TB_COLS 4
#endif

namespace {

constexpr int kCols = TB_COLS;
constexpr int kPassCycles = 128;

using WeightBank = std::array<std::array<std::array<ref::Weight, 8>, 8>, 3>;
using Lanes = std::array<std::array<std::array<int16_t, 8>, 8>, 2>;  // rail, code column, antenna

struct Metric {
  int carrier;
  int code;
  int pos;
  uint64_t value;
  bool last;
};

WeightBank reset_bank() {
  WeightBank bank{};
  for (int c = 0; c < 3; c++) {
    for (int b = 0; b < 8; b++) bank[c][b][b].i = 32767;
  }
  return bank;
}

class Bench {
 public:
  Bench(int argc, char** argv) : context_(new VerilatedContext) {
    // Arguments go to this context before the model exists, so that +verilator+rand+reset applies
    context_->commandArgs(argc, argv);
    dut_.reset(new Vuad_combiner(context_.get()));
    // Inputs start random under +verilator+rand+reset, so every one is driven here
    dut_->clk_core = 0;
    dut_->rst_core_n = 0;
    dut_->res_valid = 0;
    dut_->res_carrier = 0;
    dut_->res_group = 0;
    dut_->res_pos = 0;
    dut_->res_last = 0;
    for (int i = 0; i < (kCols * 128 + 31) / 32; i++) {
      dut_->res_i[i] = 0;
      dut_->res_q[i] = 0;
    }
    dut_->antenna_mask = 0xFF;
    dut_->beams = 0;
    dut_->wt_we = 0;
    dut_->wt_addr = 0;
    dut_->wt_wdata = 0;
    dut_->wt_copy_start = 0;
    dut_->eval();
    for (int i = 0; i < 4; i++) tick();
    dut_->rst_core_n = 1;
    tick();
    shadow_ = reset_bank();
    active_ = reset_bank();
  }

  int failures = 0;
  int metrics_checked = 0;
  int passes_run = 0;
  int model_compared = 0;
  int resets = 0;

  template <typename... Args>
  void fail(const char* format, Args... args) {
    if (failures < 40) {
      std::printf("FAIL combiner: ");
      std::printf(format, args...);
      std::printf("\n");
    }
    failures++;
  }

  void write_weight(int c, int b, int a, ref::Weight w) {
    dut_->wt_we = 1;
    dut_->wt_addr = c << 6 | b << 3 | a;
    dut_->wt_wdata = static_cast<uint32_t>(static_cast<uint16_t>(w.i)) << 16 | static_cast<uint16_t>(w.q);
    tick();
    dut_->wt_we = 0;
    shadow_[c][b][a] = w;
  }

  // Reads every weight word back, one cycle latency
  void check_readback(const char* phase) {
    for (int c = 0; c < 3; c++) {
      for (int b = 0; b < 8; b++) {
        for (int a = 0; a < 8; a++) {
          dut_->wt_addr = c << 6 | b << 3 | a;
          tick();
          const ref::Weight& w = shadow_[c][b][a];
          const uint32_t expected = static_cast<uint32_t>(static_cast<uint16_t>(w.i)) << 16 | static_cast<uint16_t>(w.q);
          if (dut_->wt_rdata != expected) {
            fail("%s: weight %d/%d/%d reads 0x%08x, expected 0x%08x", phase, c, b, a, dut_->wt_rdata, expected);
          }
        }
      }
    }
  }

  // A copy cut after the given number of cycles returns without its checks
  void copy(const char* phase, int cut = -1) {
    int expected = 0;
    for (int c = 0; c < 3; c++) {
      for (int b = 0; b < 8; b++) {
        for (int a = 0; a < 8; a++) {
          if (shadow_[c][b][a].i != active_[c][b][a].i || shadow_[c][b][a].q != active_[c][b][a].q) expected |= 1 << c;
        }
      }
    }
    dut_->wt_copy_start = 1;
    tick();
    dut_->wt_copy_start = 0;
    int cycles = 0;
    if (cut >= 0) {
      while (cycles < cut) {
        if (dut_->wt_copy_done) fail("%s: wt_copy_done before the cut at %d cycles", phase, cut);
        tick();
        cycles++;
      }
      return;
    }
    while (!dut_->wt_copy_done && cycles < 1000) {
      tick();
      cycles++;
    }
    if (!dut_->wt_copy_done) {
      fail("%s: no wt_copy_done", phase);
      return;
    }
    if (dut_->weights_changed != expected) {
      fail("%s: weights_changed 0x%x, expected 0x%x", phase, dut_->weights_changed, expected);
    }
    active_ = shadow_;
    copy_cycles = cycles + 1;
    // The flags hold until the next copy
    for (int i = 0; i < 5; i++) tick();
    if (dut_->weights_changed != expected) fail("%s: weights_changed did not hold", phase);
  }

  // One subframe of passes in array order
  void subframe(std::mt19937_64& rng, uint8_t mask, std::array<int, 3> beams, uint8_t carriers, int npos,
                const std::function<int16_t(std::mt19937_64&)>& sample) {
    dut_->antenna_mask = mask;
    dut_->beams = beams[0] | beams[1] << 4 | beams[2] << 8;
    for (int c = 0; c < 3; c++) {
      if (!((carriers >> c) & 1)) continue;
      for (int g = 0; g < 8 / kCols; g++) {
        for (int p = 0; p < npos; p++) {
          Lanes lanes;
          for (auto& rail : lanes) {
            for (auto& column : rail) {
              for (auto& v : column) v = sample(rng);
            }
          }
          pass(c, g, p, p == npos - 1, lanes, mask, beams[c]);
        }
      }
    }
    for (int i = 0; i < 40; i++) tick();
    if (!expected_.empty()) fail("%zu metrics missing at the end of a subframe", expected_.size());
    expected_.clear();
  }

  int copy_cycles = 0;

  // Core reset held for a few edges. Metrics in flight are dropped, the weights read their reset
  // values again (the RAM contents stay but count as unwritten) and every output flag is low.
  void core_reset(const char* phase, int cycles) {
    dut_->res_valid = 0;
    dut_->wt_we = 0;
    dut_->wt_copy_start = 0;
    dut_->rst_core_n = 0;
    dut_->eval();
    expected_.clear();
    for (int i = 0; i <= cycles; i++) {
      if (dut_->met_valid || dut_->met_last || dut_->wt_copy_done || dut_->weights_changed) {
        fail("%s: met_valid %d, met_last %d, wt_copy_done %d, weights_changed 0x%x in reset", phase, dut_->met_valid,
             dut_->met_last, dut_->wt_copy_done, dut_->weights_changed);
      }
      if (i < cycles) tick();
    }
    dut_->rst_core_n = 1;
    dut_->eval();
    shadow_ = reset_bank();
    active_ = reset_bank();
    resets++;
  }

  // Pass cut after the given number of cycles, which must leave metrics of it in flight and, with
  // more than one code per pass, some already out
  void cut_pass(std::mt19937_64& rng, int c, uint8_t mask, int beams, int cycles) {
    dut_->antenna_mask = mask;
    dut_->beams = beams | beams << 4 | beams << 8;
    Lanes lanes;
    for (auto& rail : lanes) {
      for (auto& column : rail) {
        for (auto& v : column) v = static_cast<int16_t>(static_cast<int>(rng() % 65281) - 32640);
      }
    }
    const int before = metrics_checked;
    pass(c, 0, 0, false, lanes, mask, beams, cycles);
    if ((kCols > 1 && metrics_checked == before) || expected_.empty()) {
      fail("pass cut at %d cycles with %d metrics out and %zu in flight", cycles, metrics_checked - before,
           expected_.size());
    }
  }

  // One pass in the first cycle after a reset, with the beams and mask that the subframe uses
  void first_pass(std::mt19937_64& rng, uint8_t mask, std::array<int, 3> beams) {
    dut_->antenna_mask = mask;
    dut_->beams = beams[0] | beams[1] << 4 | beams[2] << 8;
    Lanes lanes;
    for (auto& rail : lanes) {
      for (auto& column : rail) {
        for (auto& v : column) v = static_cast<int16_t>(static_cast<int>(rng() % 65281) - 32640);
      }
    }
    pass(1, 0, 5, true, lanes, mask, beams[1]);
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vuad_combiner> dut_;
  WeightBank shadow_;
  WeightBank active_;
  std::deque<Metric> expected_;

  void pass(int c, int g, int p, bool last, const Lanes& lanes, uint8_t mask, int beams, int cycles = kPassCycles) {
    for (int k = 0; k < kCols; k++) {
      for (int a = 0; a < 8; a++) {
        const int offset = (k * 8 + a) * 16;
        auto put = [&](auto& wide, int16_t v) {
          uint32_t& word = wide[offset / 32];
          const int shift = offset % 32;
          word = (word & ~(0xFFFFu << shift)) | (static_cast<uint32_t>(static_cast<uint16_t>(v)) << shift);
        };
        put(dut_->res_i, lanes[0][k][a]);
        put(dut_->res_q, lanes[1][k][a]);
      }
      std::array<int16_t, 8> yi;
      std::array<int16_t, 8> yq;
      for (int a = 0; a < 8; a++) {
        yi[a] = lanes[0][k][a];
        yq[a] = lanes[1][k][a];
      }
      const uint64_t metric = ref::combine(yi, yq, active_[c], mask, beams);
      expected_.push_back(Metric{c, g * kCols + k, p, metric, last && k == kCols - 1});

      // Second opinion from the bit-exact model
      int32_t y_i[8];
      int32_t y_q[8];
      uad::dsp::Weight weights[64];
      for (int a = 0; a < 8; a++) {
        y_i[a] = yi[a];
        y_q[a] = yq[a];
        for (int b = 0; b < 8; b++) weights[b * 8 + a] = uad::dsp::Weight{active_[c][b][a].i, active_[c][b][a].q};
      }
      const uint64_t model = uad::dsp::stored_metric(
          uad::dsp::combine_metric(y_i, y_q, weights, uad::dsp::effective_beams(beams), mask));
      if (model != metric) fail("reference %" PRIu64 " and model %" PRIu64 " differ at %d/%d/%d", metric, model, c, k, p);
      model_compared++;
    }
    dut_->res_valid = 1;
    dut_->res_carrier = c;
    dut_->res_group = g;
    dut_->res_pos = p;
    dut_->res_last = last;
    tick();
    dut_->res_valid = 0;
    for (int i = 1; i < cycles; i++) tick();
    passes_run++;
  }

  void tick() {
    dut_->clk_core = 1;
    dut_->eval();
    if (dut_->met_valid) {
      if (expected_.empty()) {
        fail("unexpected metric carrier %d code %d pos %d", dut_->met_carrier, dut_->met_code, dut_->met_pos);
      } else {
        const Metric m = expected_.front();
        expected_.pop_front();
        if (dut_->met_carrier != m.carrier || dut_->met_code != m.code || dut_->met_pos != m.pos ||
            dut_->met_value != m.value || (dut_->met_last != 0) != m.last) {
          fail("metric %d/%d/%d: got carrier %d code %d pos %d value %" PRIu64 " last %d, expected value %" PRIu64
               " last %d",
               m.carrier, m.code, m.pos, dut_->met_carrier, dut_->met_code, dut_->met_pos,
               static_cast<uint64_t>(dut_->met_value), dut_->met_last, m.value, m.last);
        }
        metrics_checked++;
      }
    }
    dut_->clk_core = 0;
    dut_->eval();
  }
};

int16_t lane_value(std::mt19937_64& rng) {
  return static_cast<int16_t>(static_cast<int>(rng() % 65281) - 32640);
}

ref::Weight random_weight(std::mt19937_64& rng) {
  return ref::Weight{static_cast<int16_t>(rng()), static_cast<int16_t>(rng())};
}

}  // namespace

int main(int argc, char** argv) {
  Bench bench(argc, argv);
  std::mt19937_64 rng(7 + kCols);

  // Reset weights and noncoherent combining on unit beams
  bench.check_readback("after reset");
  bench.subframe(rng, 0xFF, {8, 0, 3}, 0x7, 3, lane_value);
  bench.subframe(rng, 0xFF, {8, 8, 8}, 0x7, 2, [](std::mt19937_64& r) { return static_cast<int16_t>(r() % 2001) - 1000; });

  // A copy of the reset bank changes nothing
  bench.copy("copy of reset values");

  // Random weights, every B and mixed masks
  for (int c = 0; c < 3; c++) {
    for (int b = 0; b < 8; b++) {
      for (int a = 0; a < 8; a++) {
        if (rng() % 3 != 0) bench.write_weight(c, b, a, random_weight(rng));
      }
    }
  }
  bench.check_readback("random weights");
  bench.copy("random weights");
  const uint8_t masks[] = {0xFF, 0x0F, 0xF0, 0x5A, 0x01, 0x00, 0x80};
  for (int beams = 0; beams <= 9; beams++) {
    const uint8_t mask = masks[beams % 7];
    bench.subframe(rng, mask, {beams, (beams + 3) % 16, 15 - beams}, 0x7, 2, lane_value);
  }

  // One changed word flags only its carrier, a rewrite with the same value flags nothing
  bench.write_weight(1, 4, 6, ref::Weight{123, -456});
  bench.copy("one word on carrier 1");
  bench.write_weight(1, 4, 6, ref::Weight{123, -456});
  bench.copy("same value rewritten");
  bench.write_weight(2, 7, 7, ref::Weight{0, 1});
  bench.write_weight(0, 0, 0, ref::Weight{-1, 0});
  bench.copy("carriers 0 and 2");

  // The last word alone, which is compared just before the done pulse
  bench.write_weight(2, 7, 7, ref::Weight{0, 2});
  bench.copy("last word alone");

  // Full scale: the largest weights against the largest and the most negative lane values
  for (int c = 0; c < 3; c++) {
    for (int b = 0; b < 8; b++) {
      for (int a = 0; a < 8; a++) {
        const int16_t big = (b & 1) ? -32768 : 32767;
        bench.write_weight(c, b, a, ref::Weight{big, static_cast<int16_t>((a + b) & 1 ? -32768 : 32767)});
      }
    }
  }
  bench.copy("full-scale weights");
  for (int16_t rail : {int16_t(32640), int16_t(-32640), int16_t(-32768)}) {
    bench.subframe(rng, 0xFF, {8, 1, 4}, 0x7, 2, [rail](std::mt19937_64&) { return rail; });
  }
  bench.subframe(rng, 0xFF, {8, 8, 8}, 0x7, 2, [](std::mt19937_64& r) {
    return static_cast<int16_t>((r() & 1) ? 32640 : -32640);
  });

  // One carrier and a longer run
  bench.subframe(rng, 0x3C, {2, 5, 7}, 0x2, 6, lane_value);

  // Core reset in the middle of a pass with the full-scale weights active. The first pass after it
  // starts in the first cycle out of reset and must see the reset weights, as must the readback.
  bench.cut_pass(rng, 1, 0xFF, 8, kCols == 1 ? 10 : 30);
  bench.core_reset("reset in a pass", 3);
  bench.first_pass(rng, 0xFF, {8, 8, 8});
  bench.subframe(rng, 0xFF, {8, 3, 6}, 0x7, 2, lane_value);
  bench.check_readback("after a reset in a pass");

  // A host write in the first cycle after a reset, then a reset in the middle of a copy
  for (int c = 0; c < 3; c++) {
    for (int b = 0; b < 8; b++) {
      for (int a = 0; a < 8; a++) bench.write_weight(c, b, a, random_weight(rng));
    }
  }
  bench.copy("random weights before a reset");
  bench.core_reset("reset after a copy", 1);
  bench.write_weight(2, 3, 4, ref::Weight{-321, 654});
  bench.check_readback("after a write in the first cycle");
  bench.copy("copy after a reset");
  bench.subframe(rng, 0x77, {4, 2, 8}, 0x7, 2, lane_value);
  for (int c = 0; c < 3; c++) {
    for (int b = 0; b < 8; b++) {
      for (int a = 0; a < 8; a++) bench.write_weight(c, b, a, random_weight(rng));
    }
  }
  bench.copy("random weights, copy cut by a reset", 100);
  bench.core_reset("reset in a copy", 3);
  bench.check_readback("after a reset in a copy");
  bench.subframe(rng, 0xFF, {8, 5, 1}, 0x7, 2, lane_value);
  bench.copy("copy of reset values after a reset");

  std::printf("combiner COLS %d: %d passes, %d metrics, %d also compared with the model, copy %d cycles, %d core resets\n",
              kCols, bench.passes_run, bench.metrics_checked, bench.model_compared, bench.copy_cycles, bench.resets);
  if (bench.metrics_checked == 0 || bench.model_compared == 0) bench.fail("no metric compared");
  if (bench.failures) {
    std::printf("combiner: FAILED with %d errors\n", bench.failures);
    return 1;
  }
  std::printf("combiner: PASSED\n");
  return 0;
}
