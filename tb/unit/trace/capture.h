// Reading a capture back through the USB read port and accounting for every stored word
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "bench.h"

namespace trace_tb {

struct Block {
  uint32_t address = 0;  // word address of the header
  uint32_t h0 = 0, h1 = 0;
  std::vector<uint32_t> payload;

  int kind() const { return int(h0 >> 28); }
  int stream() const { return int((h0 >> 24) & 0xF); }
  bool trigger() const { return (h0 >> 23) & 1; }
  bool gap() const { return (h0 >> 22) & 1; }
  bool last() const { return (h0 >> 21) & 1; }
  int zero_bits() const { return int((h0 >> 16) & 0x1F); }
  int capture() const { return int((h0 >> 8) & 0xFF); }
  int valid() const { return int(h0 & 0xFF); }
};

struct Capture {
  Status status;
  uint32_t ring = 0;
  uint32_t post = 0;
  uint32_t blocks = 0, start = 0, trig_addr = 0, trig_seq = 0, trig_sample = 0, words = 0;
  std::vector<Block> held;  // in ring order from the oldest
  bool complete = false;    // every block read without a closed or short burst
};

struct ArmRecord {
  double issue_ps = 0, reply_ps = 0;
  int reply_status = -1;
  int capture = -1;
  uint32_t seq = 0;
  uint32_t ring = 0, post = 0;
  int mode = 0;
};

// What a raw capture must show besides the format rules
struct RawExpect {
  bool loss = false;
  bool abort = false;
  bool full = false;
  bool wrapped = false;
  bool cut_at_arm = true;     // the oldest held words are the first ones after ARM
  bool cut_at_end = true;     // every link ends at one instant
  int post_blocks = -1;       // blocks from the trigger address to the end, -1 for no check
  double trigger_ps = -1;     // when the trigger event reached the core
  double min_span_ms = 0;     // each link's stored words span at least this
  bool allow_gap = false;
  int unlocked_link = -1;     // the only link that may skip words, exactly its unlocked ones
};

struct RawResult {
  uint64_t stored[8] = {};
  uint64_t first[8] = {}, last[8] = {};
  uint64_t lost[8] = {};
  int gap_blocks = 0;
  int trigger_blocks = 0;
  uint64_t words_checked = 0;
};

ArmRecord arm(Bench& bench, int mode, int trigger, uint32_t post, uint32_t ring, uint32_t link_mask = 0,
              uint32_t trigger_seq = 0, int probe_point = 0);
Capture read_capture(Bench& bench, const ArmRecord& armed, bool whole_blocks_only = false);
RawResult check_raw(Bench& bench, const Capture& capture, const ArmRecord& armed, const RawExpect& expect);
void check_words_register(Bench& bench, const Capture& capture);

}  // namespace trace_tb
