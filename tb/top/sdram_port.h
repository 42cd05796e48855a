// Trace SDRAM on the pins of uad_core
#pragma once

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <string>

#include "sdram_model.h"

namespace tb {

void fail(const std::string& message);

class SdramPort {
 public:
  uad_tb::SdramModel part{10.0};
  int initializations = 0;
  int relaxed_reads = 0;  // trace reads that may touch unwritten words on purpose

  // The part's clock is clk_sdram inverted, so it samples here with the pins that the I/O cell
  // registers launched on the rising edge before
  template <typename Dut>
  void part_edge(const Dut& dut, double t_ps) {
    uad_tb::SdramPins pins{dut.sdram_cke != 0, dut.sdram_cs_n != 0, dut.sdram_ras_n != 0, dut.sdram_cas_n != 0,
                           dut.sdram_we_n != 0, unsigned(dut.sdram_ba), unsigned(dut.sdram_a),
                           unsigned(dut.sdram_dqm), uint32_t(dut.sdram_dq_out), dut.sdram_dq_oe != 0};
    part.part_edge(std::llround(t_ps), pins);
    bool ready = part.initialized();
    if (ready && !was_initialized_) ++initializations;
    was_initialized_ = ready;
    report_new_errors();
  }

  // DQ as the part drove it at t_ps, set before the capture edge is evaluated
  template <typename Dut>
  void capture_edge(Dut& dut, double t_ps) {
    uint32_t value = 0;
    part.dq_out(std::llround(t_ps), value);
    dut.sdram_dq_in = value;
  }

  // A controller in reset issues no refresh and starts again from power-up, as after a clock stop
  void restart(double t_ps) {
    part.clock_stopped(std::llround(t_ps));
    was_initialized_ = false;
  }

  void relax_reads(bool on) {
    relaxed_reads += on ? 1 : -1;
    part.set_unwritten_read_check(relaxed_reads == 0);
  }

  void finish(double t_ps) {
    part.finish(std::llround(t_ps));
    report_new_errors();
  }

  void print_stats() const {
    const uad_tb::SdramStats& stats = part.stats();
    printf("tb: sdram %llu writes, %llu reads, %llu words written, %llu read, %llu refreshes, longest gap %.0f ns, "
           "%d initializations, %d errors\n",
           (unsigned long long)stats.writes, (unsigned long long)stats.reads,
           (unsigned long long)stats.words_written, (unsigned long long)stats.words_read,
           (unsigned long long)stats.refreshes, stats.longest_refresh_gap_ns, initializations, part.errors());
  }

 private:
  void report_new_errors() {
    if (part.errors() == reported_) return;
    for (size_t index = size_t(reported_); index < part.messages().size(); ++index)
      fail("sdram: " + part.messages()[index]);
    if (part.messages().size() <= size_t(reported_)) fail("sdram: " + std::to_string(part.errors()) + " errors");
    reported_ = part.errors();
  }

  bool was_initialized_ = false;
  int reported_ = 0;
};

}  // namespace tb
