// Reading a capture back through the USB read port and accounting for every stored word

#include "capture.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace trace_tb {

static std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
static std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

ArmRecord arm(Bench& bench, int mode, int trigger, uint32_t post, uint32_t ring, uint32_t link_mask,
              uint32_t trigger_seq, int probe_point) {
  ArmRecord record;
  record.mode = mode;
  record.post = post;
  record.ring = (ring == 0 || ring > 32768) ? 32768 : ring;
  uint32_t mode_word = uint32_t(mode & 1) | (uint32_t(trigger & 3) << 1) | (uint32_t(probe_point & 0xFF) << 8) |
                       ((link_mask & 0xFF) << 16);
  const std::pair<int, uint32_t> settings[] = {
      {kMode, mode_word}, {kTriggerSeq, trigger_seq}, {kPost, post}, {kRing, ring}};
  for (const auto& setting : settings) {
    RegReply reply = bench.reg_write(setting.first, setting.second);
    bench.check(reply.status == 0, format("setting 0x%04X replied status %d", 0x40 + setting.first, reply.status));
  }
  int before = bench.status().capture();

  record.issue_ps = bench.now_ps();
  RegReply reply = bench.reg_write(kControl, 1);
  record.reply_ps = bench.now_ps();
  record.reply_status = reply.status;
  record.seq = bench.seq;
  bench.check(reply.status == 0, format("ARM replied status %d", reply.status));

  record.capture = bench.status().capture();
  bench.check(record.capture == ((before + 1) & 0xFF),
              format("capture number %d after ARM, %d before", record.capture, before));
  return record;
}

Capture read_capture(Bench& bench, const ArmRecord& armed, bool whole_blocks_only) {
  Capture capture;
  capture.ring = armed.ring;
  capture.post = armed.post;
  capture.status = bench.status();
  capture.blocks = bench.reg_read(kBlocks);
  capture.start = bench.reg_read(kStart);
  capture.trig_addr = bench.reg_read(kTrigAddr);
  capture.trig_seq = bench.reg_read(kTrigSeq);
  capture.trig_sample = bench.reg_read(kTrigSample);
  capture.words = bench.reg_read(kWords);

  uint32_t ring = capture.ring;
  bench.check(capture.status.state() == kDone, format("read-back with state %d", capture.status.state()));
  bench.check(capture.blocks <= ring, format("TRACE_BLOCKS %u above the ring of %u", capture.blocks, ring));
  bench.check(capture.start % 256 == 0 && capture.start < ring * 256,
              format("TRACE_START 0x%06X is not a block of the ring", capture.start));
  if (capture.blocks > ring) return capture;

  // Headers first, because the unwritten tail of a partial block must never be read
  uint32_t first_block = capture.start / 256;
  capture.held.resize(capture.blocks);
  for (uint32_t i = 0; i < capture.blocks; ++i) {
    Block& block = capture.held[i];
    block.address = ((first_block + i) % ring) * 256;
    if (whole_blocks_only) continue;
    Burst burst = bench.read_burst(block.address, 2);
    if (burst.closed || burst.words.size() != 2) {
      bench.fail(format("header read at 0x%06X returned %zu words%s", block.address, burst.words.size(),
                        burst.closed ? " and closed" : ""));
      return capture;
    }
    block.h0 = burst.words[0];
    block.h1 = burst.words[1];
  }

  // Payloads, full blocks in runs of up to 255 (65,280 words, near the largest count of a read)
  uint32_t i = 0;
  while (i < capture.blocks) {
    uint32_t run = 1;
    bool whole = whole_blocks_only || capture.held[i].valid() == 254;
    if (whole) {
      while (i + run < capture.blocks && run < 255 &&
             (whole_blocks_only || capture.held[i + run].valid() == 254) &&
             capture.held[i + run].address == capture.held[i].address + run * 256) {
        run++;
      }
    }
    uint32_t count = whole ? run * 256 : 2 + uint32_t(capture.held[i].valid());
    Burst burst = bench.read_burst(capture.held[i].address, count);
    if (burst.closed || burst.words.size() != count) {
      bench.fail(format("payload read at 0x%06X returned %zu of %u words%s", capture.held[i].address,
                        burst.words.size(), count, burst.closed ? " and closed" : ""));
      return capture;
    }
    for (uint32_t b = 0; b < run; ++b) {
      Block& block = capture.held[i + b];
      const uint32_t* words = burst.words.data() + b * 256;
      if (whole_blocks_only) {
        block.h0 = words[0];
        block.h1 = words[1];
      }
      if (words[0] != block.h0 || words[1] != block.h1) {
        bench.fail(format("header at 0x%06X read 0x%08X 0x%08X, earlier 0x%08X 0x%08X", block.address, words[0],
                          words[1], block.h0, block.h1));
      }
      int valid = std::min(block.valid(), 254);
      block.payload.assign(words + 2, words + 2 + valid);
    }
    i += run;
  }
  capture.complete = true;
  return capture;
}

// Presentation time of word k of a link, or a time past the end if it was never presented
static double present(const LinkSource& link, int64_t k) {
  if (k < 0) return -1e300;
  if (uint64_t(k) >= link.present_ps.size()) return 1e300;
  return link.present_ps[size_t(k)];
}

RawResult check_raw(Bench& bench, const Capture& capture, const ArmRecord& armed, const RawExpect& expect) {
  RawResult result;
  const Status& status = capture.status;
  bench.check(status.loss() == expect.loss, format("loss flag %d, expected %d", status.loss(), expect.loss));
  bench.check(status.abort() == expect.abort, format("abort flag %d, expected %d", status.abort(), expect.abort));
  bench.check(status.full() == expect.full, format("full flag %d, expected %d", status.full(), expect.full));
  bench.check(status.wrapped() == expect.wrapped,
              format("wrapped flag %d, expected %d", status.wrapped(), expect.wrapped));
  if (!expect.wrapped) bench.check(capture.start == 0, format("TRACE_START 0x%06X without a wrap", capture.start));
  if (expect.wrapped) {
    bench.check(capture.blocks == capture.ring,
                format("TRACE_BLOCKS %u after a wrap of a ring of %u", capture.blocks, capture.ring));
  }
  if (!capture.complete) {
    bench.fail("capture not read back completely, no word checked");
    return result;
  }
  bench.check(!capture.held.empty(), "capture holds no block");

  // Format of every block
  std::vector<int> per_stream[8];
  for (size_t i = 0; i < capture.held.size(); ++i) {
    const Block& block = capture.held[i];
    bool bad = block.kind() != 1 || block.stream() > 7 || block.zero_bits() != 0 || block.capture() != armed.capture ||
               block.valid() < 1 || block.valid() > 254;
    if (bad) {
      bench.fail(format("block at 0x%06X has header 0x%08X (raw kind, link, capture %d expected)", block.address,
                        block.h0, armed.capture));
      continue;
    }
    per_stream[block.stream()].push_back(int(i));
    if (block.gap()) result.gap_blocks++;
    if (block.trigger()) result.trigger_blocks++;
  }

  // Every stored word against what its link sent, in order
  int reported = 0;
  for (int l = 0; l < 8; ++l) {
    const LinkSource& link = bench.links[l];
    const std::vector<int>& order = per_stream[l];
    if (order.empty()) {
      bench.fail(format("link %d has no block", l));
      continue;
    }
    int64_t cursor = -1;
    uint64_t expected_index = capture.held[order[0]].h1;
    uint64_t first_index = expected_index;
    for (size_t n = 0; n < order.size(); ++n) {
      const Block& block = capture.held[order[n]];
      if (block.h1 != expected_index) {
        bench.fail(format("link %d block at 0x%06X has index %u, expected %llu", l, block.address, block.h1,
                          (unsigned long long)expected_index));
        expected_index = block.h1;
      }
      expected_index += uint64_t(block.valid());
      if (block.last() && n + 1 != order.size()) {
        bench.fail(format("link %d block at 0x%06X is marked last but more follow", l, block.address));
      }
      if (block.valid() < 254 && !block.last() &&
          !(n + 1 < order.size() && capture.held[order[n + 1]].gap())) {
        bench.fail(format("link %d block at 0x%06X closed at %d words without last or a following gap", l,
                          block.address, block.valid()));
      }

      // Where this block's words come from
      int64_t start_k = cursor;
      bool jumped = false;
      if (cursor < 0 || block.gap()) {
        int64_t found = -1;
        for (size_t w = 0; w < block.payload.size(); ++w) {
          int word_link;
          uint64_t counter;
          if (decode_word(block.payload[w], word_link, counter) && word_link == l) {
            found = int64_t(counter) - int64_t(w);
            break;
          }
        }
        if (found < 0) {
          bench.fail(format("link %d block at 0x%06X holds no word of its link", l, block.address));
          found = cursor < 0 ? 0 : cursor;
        }
        if (cursor >= 0 && found != cursor) jumped = true;
        if (cursor >= 0 && found < cursor) {
          bench.fail(format("link %d block at 0x%06X goes back from word %lld to %lld", l, block.address,
                            (long long)cursor, (long long)found));
        }
        start_k = found;
      }
      if (cursor < 0) result.first[l] = uint64_t(start_k);
      if (jumped) result.lost[l] += uint64_t(start_k - cursor);
      if (block.gap() && cursor >= 0 && !jumped) {
        bench.fail(format("link %d block at 0x%06X has the gap flag but no word is missing", l, block.address));
      }
      cursor = start_k;
      for (size_t w = 0; w < block.payload.size(); ++w, ++cursor) {
        uint32_t expected = link.word(uint64_t(cursor));
        result.words_checked++;
        if (block.payload[w] == expected) continue;
        if (reported++ < 8) {
          bench.fail(format("link %d word %llu (block 0x%06X, payload %zu) is 0x%08X, sent 0x%08X", l,
                            (unsigned long long)cursor, block.address, w, block.payload[w], expected));
        }
        int word_link;
        uint64_t counter;
        if (decode_word(block.payload[w], word_link, counter) && word_link == l) cursor = int64_t(counter);
      }
    }
    result.last[l] = uint64_t(cursor - 1);
    result.stored[l] = expected_index - first_index;
  }

  // Losses only where a gap says so
  uint64_t lost = 0;
  for (int l = 0; l < 8; ++l) lost += result.lost[l];
  if (expect.unlocked_link >= 0) {
    const LinkSource& link = bench.links[expect.unlocked_link];
    uint64_t skipped = link.unlocked_to - link.unlocked_from;
    bench.check(result.lost[expect.unlocked_link] == skipped,
                format("link %d skipped %llu words, %llu were presented unlocked", expect.unlocked_link,
                       (unsigned long long)result.lost[expect.unlocked_link], (unsigned long long)skipped));
    bench.check(lost == skipped, format("%llu words missing in all, %llu unlocked", (unsigned long long)lost,
                                        (unsigned long long)skipped));
  } else if (!expect.allow_gap) {
    bench.check(result.gap_blocks == 0, format("%d blocks carry the gap flag", result.gap_blocks));
    bench.check(lost == 0, format("%llu words lost", (unsigned long long)lost));
  }

  // The oldest words are the first ones after ARM, on every link at one instant
  if (expect.cut_at_arm) {
    double before = -1e300, after = 1e300;
    for (int l = 0; l < 8; ++l) {
      before = std::max(before, present(bench.links[l], int64_t(result.first[l]) - 1));
      after = std::min(after, present(bench.links[l], int64_t(result.first[l])));
    }
    bench.check(before < after && before <= armed.reply_ps && after >= armed.issue_ps,
                format("first stored words are not those after ARM (last unstored at %.3f us, first stored at "
                       "%.3f us, ARM %.3f to %.3f us)",
                       before * 1e-6, after * 1e-6, armed.issue_ps * 1e-6, armed.reply_ps * 1e-6));
  }

  // Every link stops at one point of the record stream. A record is complete when its second word
  // arrives, so the last stored words came no later than the second unstored word of any link,
  // give or take the few core cycles that records of one instant take to enter the FIFO.
  if (expect.cut_at_end) {
    double last_stored = -1e300, unstored = 1e300;
    for (int l = 0; l < 8; ++l) {
      last_stored = std::max(last_stored, present(bench.links[l], int64_t(result.last[l])));
      unstored = std::min(unstored, present(bench.links[l], int64_t(result.last[l]) + 2));
    }
    bench.check(last_stored <= unstored + 4 * bench.core_period_ps(),
                format("links end at different points (a stored word at %.3f us, unstored words from %.3f us)",
                       last_stored * 1e-6, unstored * 1e-6));
  }

  if (expect.min_span_ms > 0) {
    for (int l = 0; l < 8; ++l) {
      double span = present(bench.links[l], int64_t(result.last[l])) - present(bench.links[l], int64_t(result.first[l]));
      bench.check(span * 1e-9 >= expect.min_span_ms,
                  format("link %d holds %.3f ms of words, expected at least %.3f", l, span * 1e-9, expect.min_span_ms));
    }
  }

  // Trigger position
  if (expect.trigger_ps >= 0) {
    bench.check(result.trigger_blocks >= 1, "no block carries the trigger flag");
    double slack = 3 * bench.links[0].period_ps;
    for (const Block& block : capture.held) {
      if (!block.trigger() || block.kind() != 1 || block.stream() > 7) continue;
      const LinkSource& link = bench.links[block.stream()];
      int word_link;
      uint64_t counter;
      int64_t k = -1;
      for (size_t w = 0; w < block.payload.size() && k < 0; ++w) {
        if (decode_word(block.payload[w], word_link, counter)) k = int64_t(counter) - int64_t(w);
      }
      if (k < 0) continue;
      double earliest = present(link, k - 1) - slack;
      double latest = present(link, k + int64_t(block.payload.size()) - 1) + slack;
      bench.check(expect.trigger_ps >= earliest && expect.trigger_ps <= latest,
                  format("trigger flag on link %d block 0x%06X (words %.3f to %.3f us), trigger at %.3f us",
                         block.stream(), block.address, earliest * 1e-6, latest * 1e-6, expect.trigger_ps * 1e-6));
    }
    auto at = std::find_if(capture.held.begin(), capture.held.end(),
                           [&](const Block& block) { return block.address == capture.trig_addr; });
    if (at == capture.held.end()) {
      bench.fail(format("TRACE_TRIG_ADDR 0x%06X is not a held block", capture.trig_addr));
    } else {
      if (expect.post_blocks >= 0) {
        long after = long(capture.held.end() - at);
        bench.check(after == expect.post_blocks,
                    format("%ld blocks from the trigger address to the end, TRACE_POST %d", after, expect.post_blocks));
      }
      // A block takes its ring slot when it is closed, so the block at the trigger address is the
      // first to close after the trigger and the one before it closed before the trigger
      double slack_after = slack + 4 * bench.core_period_ps();
      auto last_present = [&](const Block& block) {
        int word_link;
        uint64_t counter;
        for (size_t w = block.payload.size(); w-- > 0;) {
          if (decode_word(block.payload[w], word_link, counter) && word_link == block.stream()) {
            return present(bench.links[word_link], int64_t(counter) + int64_t(block.payload.size() - 1 - w));
          }
        }
        return -1.0;
      };
      double at_last = last_present(*at);
      bench.check(at_last >= expect.trigger_ps - slack,
                  format("block at TRACE_TRIG_ADDR ends with a word from %.3f us, before the trigger at %.3f us",
                         at_last * 1e-6, expect.trigger_ps * 1e-6));
      if (at != capture.held.begin()) {
        double before_last = last_present(*(at - 1));
        bench.check(before_last <= expect.trigger_ps + slack_after,
                    format("block before TRACE_TRIG_ADDR ends with a word from %.3f us, after the trigger at %.3f us",
                           before_last * 1e-6, expect.trigger_ps * 1e-6));
      }
    }
  }
  return result;
}

void check_words_register(Bench& bench, const Capture& capture) {
  uint64_t held_words = 0;
  uint64_t first_index = 0;
  bool seen[16] = {};
  for (const Block& block : capture.held) {
    held_words += 2 + uint64_t(block.valid());
    if (!seen[block.stream() & 15]) first_index += block.h1;
    seen[block.stream() & 15] = true;
  }
  if (!capture.status.wrapped()) {
    bench.check(capture.words == held_words,
                format("TRACE_WORDS %u, the held blocks have %llu words", capture.words, (unsigned long long)held_words));
    return;
  }

  // After a wrap the overwritten blocks still count, and they held every stream's words before
  // its oldest held block
  int64_t rest = int64_t(capture.words) - int64_t(held_words) - int64_t(first_index);
  if (rest < 0 || rest % 2 != 0) {
    bench.fail(format("TRACE_WORDS %u does not fit the held blocks (%llu words) and the overwritten payload (%llu)",
                      capture.words, (unsigned long long)held_words, (unsigned long long)first_index));
    return;
  }
  int64_t overwritten = rest / 2;
  bench.check(int64_t(first_index) <= 254 * overwritten,
              format("%lld overwritten blocks cannot hold %llu payload words", (long long)overwritten,
                     (unsigned long long)first_index));
  bench.check(uint32_t(overwritten % capture.ring) == capture.start / 256,
              format("%lld blocks overwritten, but TRACE_START is block %u of %u", (long long)overwritten,
                     capture.start / 256, capture.ring));
}

}  // namespace trace_tb
