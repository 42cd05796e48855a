// Trace capture read back over the host and checked against the words the links sent
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "frontend.h"
#include "ft245_host.h"
#include "registers.h"
#include "sdram_port.h"
#include "uad_model.h"

namespace tb {

void fail(const std::string& message);


constexpr int kBlockWords = 256;
constexpr int kPayloadWords = 254;
constexpr uint32_t kErrorWord = 0xDEADBEEFu;
constexpr int kDefaultRing = 32768;

struct TraceHeader {
  int kind = 0, stream = 0, capture = 0, valid = 0, zero = 0;
  bool trigger = false, gap = false, last = false;
  uint32_t index = 0;

  static TraceHeader parse(uint32_t word0, uint32_t word1) {
    TraceHeader header;
    header.kind = int(word0 >> 28);
    header.stream = int((word0 >> 24) & 0xF);
    header.trigger = (word0 >> 23) & 1;
    header.gap = (word0 >> 22) & 1;
    header.last = (word0 >> 21) & 1;
    header.zero = int((word0 >> 16) & 0x1F);
    header.capture = int((word0 >> 8) & 0xFF);
    header.valid = int(word0 & 0xFF);
    header.index = word1;
    return header;
  }
};

struct TraceBlock {
  uint32_t address = 0;
  uint32_t word0 = 0;
  TraceHeader header;
  std::vector<uint32_t> payload;
};

// Every word each link driver put on the wire. A word counts as locked when the model feed had
// that link live as its last bit went out, which is the rule that keeps the model in step.
class LinkRecorder {
 public:
  struct Link {
    std::vector<uint32_t> words;
    std::vector<uint32_t> slots;
    std::vector<uint32_t> locked_index;  // index among the locked words, or kUnlocked
  };
  static constexpr uint32_t kUnlocked = 0xFFFFFFFFu;

  bool enabled = false;
  bool started = false;
  std::array<Link, 8> links;
  std::array<uint32_t, 8> locked_count{};

  void restart() {
    for (Link& link : links) link = Link{};
    locked_count.fill(0);
    enabled = started = true;
  }

  // The receiver's lock rises after its lock word and falls after the fourth bad word of a
  // block, and either word is the last one recorded then. A reset drops the lock after a good
  // word, which keeps its flag.
  void lock_changed(int link, bool locked) {
    Link& record = links[link];
    if (!enabled || record.words.empty()) return;
    uint32_t& last = record.locked_index.back();
    uint32_t value = record.words.back();
    bool good = value == kIdleWord || ((value >> 31) && link_crc6(value >> 6) == (value & 0x3Fu));
    if (locked && last == kUnlocked) last = locked_count[link]++;
    if (!locked && !good && last != kUnlocked) {
      last = kUnlocked;
      locked_count[link]--;
    }
  }

  void word(int link, uint32_t value, uint64_t slot, bool locked) {
    if (!enabled) return;
    Link& record = links[link];
    record.words.push_back(value);
    record.slots.push_back(uint32_t(slot));
    record.locked_index.push_back(locked ? locked_count[link]++ : kUnlocked);
  }

  // Position of the first word sent at or after slot
  size_t position(int link, uint64_t slot) const {
    const auto& slots = links[link].slots;
    return size_t(std::lower_bound(slots.begin(), slots.end(), uint32_t(slot)) - slots.begin());
  }
};

// Register snapshot taken before a read-back
struct TraceRegisters {
  uint32_t status = 0, blocks = 0, start = 0, trig_addr = 0, trig_seq = 0, trig_sample = 0, words = 0;
  uint32_t ring = 0, mode = 0, post = 0;

  int state() const { return int(status & 3); }
  bool ready() const { return (status >> 8) & 1; }
  bool loss() const { return (status >> 9) & 1; }
  bool abort() const { return (status >> 10) & 1; }
  bool full() const { return (status >> 11) & 1; }
  bool wrapped() const { return (status >> 12) & 1; }
  int capture() const { return int((status >> 16) & 0xFF); }
  int ring_blocks() const {
    int value = int(ring & 0xFFFF);
    return value == 0 || value > kDefaultRing ? kDefaultRing : value;
  }
};

// What a case expects of one capture
struct TraceExpectation {
  std::string origin;
  int kind = 1;
  int links = 0xFF;
  uint64_t min_words = 1;
  int gaps = 0;
  int gap_links = 0;
  int trigger = -1;
  int64_t trig_seq = -1;
  uint32_t status = 0x3, status_mask = 0x3;
  int holds_seq = -1;
  int64_t holds_from = 0, holds_to = 0;
  int holds_fault = -1;
  int span = 48;
  bool check_start = false;
  int max_lost = 0;
  int64_t min_records = 1;
  int64_t complete_seq = -1;
  int post_blocks = -1;
  int min_windows = 0;
  int check_links = -1, lock_links = -1, framing_links = -1, clock_groups = -1;
};

// Model taps of the subframes processed while a probe capture runs, kept by key and SEQ. The
// scoreboard consumes the model's tap lists as it compares, so they are copied here first.
class ProbeLog {
 public:
  bool enabled = false;
  std::map<std::tuple<int, int, uint32_t>, std::vector<uint32_t>> windows;  // antenna, carrier, SEQ
  std::map<std::tuple<int, int, int, int>, std::map<uint32_t, uint32_t>> lanes;    // carrier, code, position, antenna
  std::map<std::tuple<int, int, int>, std::map<uint32_t, uint64_t>> metrics;      // carrier, code, position
  std::map<uint32_t, uad::SubframeReport> reports;

  void restart() {
    windows.clear();
    lanes.clear();
    metrics.clear();
    reports.clear();
    lanes_seen_ = metrics_seen_ = reports_seen_ = 0;
    enabled = true;
  }

  void take(const uad::Detector& model) {
    if (!enabled) return;
    for (const uad::WindowTap& tap : model.windows) {
      std::vector<uint32_t>& words = windows[{tap.antenna, tap.carrier, tap.seq}];
      words.clear();
      for (size_t k = 0; k < tap.i.size(); ++k)
        words.push_back(((uint32_t(tap.i[k]) & 0x1FFu) << 9) | (uint32_t(tap.q[k]) & 0x1FFu));
    }
    if (model.lanes.size() < lanes_seen_) lanes_seen_ = 0;
    for (; lanes_seen_ < model.lanes.size(); ++lanes_seen_) {
      const uad::LaneTap& tap = model.lanes[lanes_seen_];
      lanes[{tap.carrier, tap.code, tap.position, tap.antenna}][tap.seq] =
          (uint32_t(uint16_t(tap.i)) << 16) | uint16_t(tap.q);
    }
    if (model.metrics.size() < metrics_seen_) metrics_seen_ = 0;
    for (; metrics_seen_ < model.metrics.size(); ++metrics_seen_) {
      const uad::MetricTap& tap = model.metrics[metrics_seen_];
      metrics[{tap.carrier, tap.code, tap.position}][tap.seq] = tap.metric;
    }
    if (model.reports.size() < reports_seen_) reports_seen_ = 0;
    for (; reports_seen_ < model.reports.size(); ++reports_seen_) reports[model.reports[reports_seen_].seq] = model.reports[reports_seen_];
  }

 private:
  size_t lanes_seen_ = 0, metrics_seen_ = 0, reports_seen_ = 0;
};

struct TraceSummary {
  uint64_t words[8] = {};
  int gaps = 0;
  int gap_links = 0;
  int link_gaps[8] = {};
  int triggers = 0;
  uint64_t records = 0;
  uint64_t lost[8] = {};
  uint64_t first_slot[8] = {}, last_slot[8] = {};
};

// Trigger cycle as the testbench derives it from the case: exact for a subframe, FORCE_TRIGGER,
// immediate or detection trigger, within a window for a link fault
struct TriggerInstant {
  bool taken = false;
  bool known = false;  // SEQ had a subframe start since the last core reset
  bool seen = true;    // false in the netlist build, which cannot see SEQ or the trigger cycle
  uint64_t cycle = 0;
  int tolerance = 0;
  uint32_t seq = 0;
  uint32_t sample = 0;
  uint64_t slot = 0;
  std::string kind;
};

// Link events that the case drove, in core cycles, for the probe records of point 11
struct DrivenEvent {
  int kind = 0, link = 0;
  uint64_t cycle = 0;
};

constexpr uint32_t kEventTimeHeld = 524287;

class TraceChecker {
 public:
  const LinkRecorder* recorder = nullptr;
  const FrontEnd* frontend = nullptr;
  const ProbeLog* probe_log = nullptr;
  int window_samples = 512;
  bool verbose = false;

  // Case history of the capture that is read back
  uint64_t arm_slot = 0;
  bool immediate = false;
  std::map<int, uint64_t> fault_slots;  // first faulted slot per link since ARM

  // Words read back, by word address, for later reads of the same area
  std::map<uint32_t, uint32_t> stored;

  // What the case did to the capture that is read back
  TriggerInstant trigger;
  int post_written = 0, ring_written = kDefaultRing;
  const std::map<uint32_t, uint64_t>* seq_starts = nullptr;
  std::vector<DrivenEvent> driven_events;

  void armed(uint64_t slot, uint32_t mode) {
    arm_slot = slot;
    immediate = ((mode >> 1) & 3) == 0;
    fault_slots.clear();
    trigger = TriggerInstant{};
    driven_events.clear();
  }

  void fault(int link, uint64_t slot) {
    if (!fault_slots.count(link)) fault_slots[link] = slot;
  }

  uint64_t slot_of_sample(int64_t sample) const { return uint64_t((sample * 375 + 255) / 256); }

  bool check(const TraceRegisters& regs, const std::vector<TraceBlock>& blocks, const TraceExpectation& expect,
             TraceSummary& summary) {
    origin_ = expect.origin;
    records.clear();
    compared = 0;
    complete_results = complete_positions = 0;
    if ((regs.status & expect.status_mask) != expect.status) {
      return bad("TRACE_STATUS 0x%08x, case expects 0x%08x under mask 0x%08x", regs.status, expect.status,
                 expect.status_mask);
    }
    if (expect.trig_seq >= 0 && regs.trig_seq != uint32_t(expect.trig_seq))
      return bad("TRACE_TRIG_SEQ %u, case expects %lld", regs.trig_seq, (long long)expect.trig_seq);

    // Block headers
    uint64_t words_written = 0;
    for (const TraceBlock& block : blocks) {
      const TraceHeader& header = block.header;
      words_written += 2 + uint64_t(header.valid);
      if (header.kind != expect.kind || header.zero != 0 || header.valid < 1 || header.valid > kPayloadWords ||
          header.capture != regs.capture() || (header.kind == 1 && header.stream > 7) ||
          (header.kind == 2 && header.stream != 0)) {
        return bad("block 0x%06x header 0x%08x: kind %d stream %d zero bits 0x%x valid %d capture %d (status "
                   "capture %d)",
                   block.address, block.word0, header.kind, header.stream, header.zero, header.valid,
                   header.capture, regs.capture());
      }
      if (header.trigger) summary.triggers++;
      if (header.gap) {
        summary.gaps++;
        summary.gap_links |= 1 << header.stream;
        summary.link_gaps[header.stream & 7]++;
      }
    }
    if (!regs.wrapped() && words_written != regs.words)
      return bad("headers account for %llu words, TRACE_WORDS is %u", (unsigned long long)words_written, regs.words);
    if (expect.trigger >= 0 && (summary.triggers > 0) != (expect.trigger > 0))
      return bad("%d blocks carry the trigger flag, case expects %s", summary.triggers,
                 expect.trigger ? "at least one" : "none");
    if (summary.gaps != expect.gaps) return bad("%d blocks carry the gap flag, case expects %d", summary.gaps, expect.gaps);
    if (expect.gap_links && (summary.gap_links & ~expect.gap_links))
      return bad("gap flags on links 0x%02x, case allows 0x%02x", summary.gap_links, expect.gap_links);
    if (expect.post_blocks >= 0) {
      int ring = regs.ring_blocks();
      int start = int(regs.start / kBlockWords), trigger = int(regs.trig_addr / kBlockWords);
      int after = int(regs.blocks) - ((trigger - start + ring) % ring);
      if (after != expect.post_blocks)
        return bad("%d blocks from TRACE_TRIG_ADDR on, case expects %d", after, expect.post_blocks);
    }

    if (!check_trigger_registers(regs, expect) || !check_trigger_blocks(regs, blocks)) return false;

    // Streams in order of their header index
    std::map<int, std::vector<const TraceBlock*>> streams;
    for (const TraceBlock& block : blocks) streams[block.header.stream].push_back(&block);
    for (auto& [stream, list] : streams) {
      std::sort(list.begin(), list.end(),
                [](const TraceBlock* a, const TraceBlock* b) { return a->header.index < b->header.index; });
      for (size_t n = 0; n < list.size(); ++n) {
        const TraceHeader& header = list[n]->header;
        bool newest = n + 1 == list.size();
        // Raw headers count link words and probe headers count records
        uint32_t step = uint32_t(header.kind == 2 ? header.valid / 2 : header.valid);
        if (!newest && list[n + 1]->header.index != header.index + step)
          return bad("stream %d: block at index %u holds %d words, the next starts at index %u", stream,
                     header.index, header.valid, list[n + 1]->header.index);
        bool closed_early = header.last || (!newest && list[n + 1]->header.gap);
        if (header.valid < kPayloadWords && !closed_early)
          return bad("stream %d: block 0x%06x holds %d words without the last flag or a gap behind it", stream,
                     list[n]->address, header.valid);
        if (header.last && !newest)
          return bad("stream %d: block 0x%06x has the last flag but is not the newest", stream, list[n]->address);
        if (newest && !header.last && regs.state() == 3 && !regs.abort())
          return bad("stream %d: newest block 0x%06x has no last flag", stream, list[n]->address);
      }
    }
    if (expect.kind == 1) return check_raw(streams, regs, expect, summary);
    return check_probe(streams, expect, summary) && check_records(int((regs.mode >> 8) & 0xFF), expect, summary);
  }

 private:
  // TRACE_TRIG_SEQ and TRACE_TRIG_SAMPLE against the trigger cycle, and the settings read back
  bool check_trigger_registers(const TraceRegisters& regs, const TraceExpectation& expect) {
    if (int(regs.post & 0xFFFF) != post_written)
      return bad("TRACE_POST reads %u, the case wrote %d", regs.post, post_written);
    if (regs.ring_blocks() != (ring_written == 0 || ring_written > kDefaultRing ? kDefaultRing : ring_written))
      return bad("TRACE_RING reads %u, the case wrote %d", regs.ring, ring_written);
    bool fired = trigger.taken && !(regs.abort() && expect.trigger == 0);
    if (expect.trigger > 0 && !trigger.taken)
      return bad("the case expects a trigger, and the testbench saw none taken");
    if (!fired || !trigger.seen) return true;
    if (regs.trig_seq != trigger.seq)
      return bad("TRACE_TRIG_SEQ %u, the %s trigger came in SEQ %u", regs.trig_seq, trigger.kind.c_str(), trigger.seq);
    if (!trigger.known) return true;
    int64_t error = int64_t(regs.trig_sample) - int64_t(trigger.sample);
    if (error < -trigger.tolerance || error > trigger.tolerance)
      return bad("TRACE_TRIG_SAMPLE %u, the %s trigger came %u core cycles into SEQ %u (tolerance %d)", regs.trig_sample,
                 trigger.kind.c_str(), trigger.sample, trigger.seq, trigger.tolerance);
    return true;
  }

  // The trigger flag marks the first block of every stream taken after the trigger, the block at
  // TRACE_TRIG_ADDR is the first of all, and TRACE_POST counts from there
  bool check_trigger_blocks(const TraceRegisters& regs, const std::vector<TraceBlock>& blocks) {
    int ring = regs.ring_blocks();
    int start = int(regs.start / kBlockWords);
    auto position = [&](uint32_t address) { return (int(address / kBlockWords) - start + ring) % ring; };
    std::vector<const TraceBlock*> order(blocks.size());
    for (size_t n = 0; n < blocks.size(); ++n) order[n] = &blocks[n];
    std::sort(order.begin(), order.end(),
              [&](const TraceBlock* a, const TraceBlock* b) { return position(a->address) < position(b->address); });
    flagged_.clear();
    last_slots_.clear();
    bool flagged = false;
    for (const TraceBlock* block : order) flagged |= block->header.trigger;
    if (!flagged) return true;
    if (regs.trig_addr % kBlockWords) return bad("TRACE_TRIG_ADDR 0x%06x is not a block address", regs.trig_addr);
    int trigger_position = position(regs.trig_addr);
    if (trigger_position >= int(order.size()))
      return bad("TRACE_TRIG_ADDR 0x%06x lies outside the %zu blocks held", regs.trig_addr, order.size());

    std::map<int, int> flags, seen_after;
    std::map<int, const TraceBlock*> last_before;
    for (const TraceBlock* block : order) {
      int place = position(block->address);
      int stream = block->header.stream;
      if (place < trigger_position) {
        if (block->header.trigger)
          return bad("block 0x%06x carries the trigger flag but was taken before TRACE_TRIG_ADDR 0x%06x", block->address,
                     regs.trig_addr);
        last_before[stream] = block;
        continue;
      }
      if (place == trigger_position && !block->header.trigger)
        return bad("block 0x%06x at TRACE_TRIG_ADDR has no trigger flag", block->address);
      if (block->header.trigger && (flags[stream]++ || seen_after[stream]))
        return bad("stream %d: block 0x%06x carries the trigger flag, but it is not the stream's first block after "
                   "the trigger", stream, block->address);
      seen_after[stream]++;
      if (!flags[stream])
        return bad("stream %d: block 0x%06x follows the trigger, and the stream's first block after it has no trigger "
                   "flag", stream, block->address);
      if (block->header.trigger) flagged_.push_back({block, last_before[stream]});
    }

    // Blocks from TRACE_TRIG_ADDR on, against TRACE_POST
    if (regs.state() != 3 || regs.abort()) return true;
    int after = int(order.size()) - trigger_position;
    int post = int(regs.post & 0xFFFF);
    int streams = int(seen_after.size());
    if (regs.full()) {
      if (post < ring || after != ring)
        return bad("full flag with %d blocks after the trigger, TRACE_POST %d, ring %d", after, post, ring);
    } else if (post >= ring) {
      return bad("TRACE_POST %d covers the ring of %d, and the capture ended without the full flag", post, ring);
    } else if (after != post && !(post < streams && after >= post && after <= streams)) {
      return bad("%d blocks from TRACE_TRIG_ADDR on, TRACE_POST %d with %d streams", after, post, streams);
    }
    return true;
  }

  // A raw block with the trigger flag ends after the trigger and the stream's block before it ends
  // before it. The slack covers the receivers and the two records per link that a TRIGGER record
  // may overtake.
  static constexpr uint64_t kTriggerSlack = 8;
  std::vector<std::pair<const TraceBlock*, const TraceBlock*>> flagged_;  // flagged block, the one before
  std::map<uint32_t, uint64_t> last_slots_;                              // by block address

  bool check_trigger_slots() {
    if (!trigger.taken || !trigger.seen) return true;
    for (const auto& [block, before] : flagged_) {
      auto end = last_slots_.find(block->address);
      if (end != last_slots_.end() && end->second + kTriggerSlack < trigger.slot)
        return bad("link %d: block 0x%06x with the trigger flag ends in slot %llu, before the trigger in slot %llu",
                   block->header.stream, block->address, (unsigned long long)end->second,
                   (unsigned long long)trigger.slot);
      if (!before) continue;
      auto previous = last_slots_.find(before->address);
      if (previous != last_slots_.end() && previous->second > trigger.slot + kTriggerSlack)
        return bad("link %d: block 0x%06x, the one before the trigger-flagged block, ends in slot %llu, after the "
                   "trigger in slot %llu", block->header.stream, before->address,
                   (unsigned long long)previous->second, (unsigned long long)trigger.slot);
    }
    return true;
  }

  bool check_raw(const std::map<int, std::vector<const TraceBlock*>>& streams, const TraceRegisters& regs,
                 const TraceExpectation& expect, TraceSummary& summary) {
    if (!recorder || !recorder->started) return bad("no record of the link words (trace_mode comes before ARM)");
    int present = 0;
    for (const auto& [stream, list] : streams) present |= 1 << stream;
    if (present != expect.links) return bad("streams 0x%02x hold data, case expects 0x%02x", present, expect.links);

    for (const auto& [link, list] : streams) {
      const LinkRecorder::Link& sent = recorder->links[link];
      size_t from = 0;
      size_t position = 0;
      bool first = true;
      for (const TraceBlock* block : list) {
        const std::vector<uint32_t>& words = block->payload;
        if (first || block->header.gap) {
          size_t found = find(sent, words, from);
          if (found == SIZE_MAX) {
            return bad("link %d: words at index %u (0x%08x 0x%08x ...) were never sent after slot %llu", link,
                       block->header.index, words[0], words.size() > 1 ? words[1] : 0,
                       (unsigned long long)(from < sent.slots.size() ? sent.slots[from] : 0));
          }
          if (!first) {
            for (size_t skipped = position; skipped < found; ++skipped)
              if (sent.locked_index[skipped] != LinkRecorder::kUnlocked) summary.lost[link]++;
          } else {
            summary.first_slot[link] = sent.slots[found];
          }
          position = found;
          first = false;
        }
        for (size_t index = 0; index < words.size(); ++index, ++position) {
          if (position >= sent.words.size())
            return bad("link %d: stored word %u is beyond the last word sent", link, block->header.index + index);
          if (sent.locked_index[position] == LinkRecorder::kUnlocked) {
            return bad("link %d: stored word %u (0x%08x, slot %llu) was sent while the receiver was not locked", link,
                       uint32_t(block->header.index + index), words[index], (unsigned long long)sent.slots[position]);
          }
          if (words[index] != sent.words[position]) {
            return bad("link %d: stored word %u (block 0x%06x payload %zu) is 0x%08x, sent 0x%08x in slot %llu", link,
                       uint32_t(block->header.index + index), block->address, index, words[index],
                       sent.words[position], (unsigned long long)sent.slots[position]);
          }
          bool segment_start = index == 0 && (block == list.front() || block->header.gap);
          if (!segment_start && sent.slots[position] != sent.slots[position - 1] + 1) {
            return bad("link %d: stored word %u follows a stopped clock without the gap flag", link,
                       uint32_t(block->header.index + index));
          }
        }
        from = position;
        summary.words[link] += words.size();
        summary.last_slot[link] = sent.slots[position - 1];
        last_slots_[block->address] = sent.slots[position - 1];
      }
      if (summary.words[link] < expect.min_words)
        return bad("link %d: %llu words stored, case expects at least %llu", link,
                   (unsigned long long)summary.words[link], (unsigned long long)expect.min_words);
      if (summary.lost[link] > uint64_t(expect.max_lost) * uint64_t(summary.link_gaps[link]))
        return bad("link %d: %llu locked words are missing between the stored ones (%d gaps)", link,
                   (unsigned long long)summary.lost[link], summary.link_gaps[link]);
    }

    if (!check_trigger_slots()) return false;

    // Every link starts and stops together, and an immediate capture starts at the ARM
    if (!regs.wrapped()) {
      uint64_t low = UINT64_MAX, high = 0;
      for (const auto& [link, list] : streams) {
        low = std::min(low, summary.first_slot[link]);
        high = std::max(high, summary.first_slot[link]);
      }
      if (high - low > uint64_t(expect.span))
        return bad("first stored slots of the links spread over %llu slots, at most %d allowed",
                   (unsigned long long)(high - low), expect.span);
      if (expect.check_start && (low + 32 < arm_slot || low > arm_slot + 32))
        return bad("first stored slot %llu, ARM executed at slot %llu", (unsigned long long)low,
                   (unsigned long long)arm_slot);
    }
    if (!regs.abort()) {
      uint64_t low = UINT64_MAX, high = 0;
      for (const auto& [link, list] : streams) {
        low = std::min(low, summary.last_slot[link]);
        high = std::max(high, summary.last_slot[link]);
      }
      if (high - low > uint64_t(expect.span) + 2 * kPayloadWords)
        return bad("last stored slots of the links spread over %llu slots", (unsigned long long)(high - low));
    }

    // The data that fired a trigger must be in the capture
    if (expect.holds_seq >= 0) {
      int64_t base = frontend->first_sf + int64_t(expect.holds_seq - 1) * kSamplesPerSubframe;
      uint64_t begin = slot_of_sample(base + expect.holds_from), end = slot_of_sample(base + expect.holds_to);
      for (const auto& [link, list] : streams) {
        if (summary.first_slot[link] > begin || summary.last_slot[link] < end)
          return bad("link %d holds slots %llu to %llu, not SEQ %d samples %lld to %lld (slots %llu to %llu)", link,
                     (unsigned long long)summary.first_slot[link], (unsigned long long)summary.last_slot[link],
                     expect.holds_seq, (long long)expect.holds_from, (long long)expect.holds_to,
                     (unsigned long long)begin, (unsigned long long)end);
      }
    }
    if (expect.holds_fault >= 0) {
      auto found = fault_slots.find(expect.holds_fault);
      if (found == fault_slots.end()) return bad("no fault was injected on link %d", expect.holds_fault);
      int link = expect.holds_fault;
      if (summary.first_slot[link] > found->second || summary.last_slot[link] < found->second)
        return bad("link %d holds slots %llu to %llu, not the first bad word in slot %llu", link,
                   (unsigned long long)summary.first_slot[link], (unsigned long long)summary.last_slot[link],
                   (unsigned long long)found->second);
    }
    return true;
  }

  // Probe records are checked for order and count here
  bool check_probe(const std::map<int, std::vector<const TraceBlock*>>& streams, const TraceExpectation& expect,
                   TraceSummary& summary) {
    for (const auto& [stream, list] : streams) {
      for (const TraceBlock* block : list) {
        if (block->header.valid % 2 != 0)
          return bad("probe block 0x%06x holds %d words, not whole records", block->address, block->header.valid);
        if (block->header.index != summary.records && !block->header.gap && block != list.front())
          return bad("probe block 0x%06x starts at record %u, %llu expected", block->address, block->header.index,
                     (unsigned long long)summary.records);
        summary.records = block->header.index + uint32_t(block->header.valid / 2);
        for (int index = 0; index + 1 < block->header.valid; index += 2)
          records.push_back(uint64_t(block->payload[index]) | (uint64_t(block->payload[index + 1]) << 32));
      }
    }
    if (int64_t(records.size()) < expect.min_records)
      return bad("%zu probe records, case expects at least %lld", records.size(), (long long)expect.min_records);
    return true;
  }

  // Probe records: [63:60] type, [59:36] fields, [35:0] value
  static int type_of(uint64_t record) { return int(record >> 60); }
  static uint32_t fields_of(uint64_t record) { return uint32_t(record >> 36) & 0xFFFFFFu; }
  static uint64_t value_of(uint64_t record) { return record & 0xFFFFFFFFFull; }

  bool check_records(int point, const TraceExpectation& expect, TraceSummary& summary) {
    if (!probe_log || !probe_log->enabled) return bad("no model taps were kept for this probe capture");
    static const int kTypes[] = {1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 4, 6};
    if (point > 11) return bad("probe point %d is not defined", point);
    for (size_t index = 0; index < records.size(); ++index) {
      int type = type_of(records[index]);
      bool header = point == 10 && type == 5;
      if (type != kTypes[point] && !header)
        return bad("probe record %zu has type %d, point %d gives type %d", index, type, point, kTypes[point]);
    }
    if (expect.complete_seq >= 0 && point != 8 && point != 9)
      return bad("complete_seq needs probe point 8 or 9, the capture has point %d", point);
    if (point < 8) return check_windows(point, expect, summary);
    if (point == 8) return check_lanes(expect);
    if (point == 9) return check_metrics(expect);
    if (point == 10) return check_reports();
    return check_events(expect);
  }

  // Channelizer output: whole windows of 512 samples, each equal to the model's window of one SEQ
  bool check_windows(int antenna, const TraceExpectation& expect, TraceSummary& summary) {
    std::map<int, std::vector<uint32_t>> partial;
    std::map<int, uint32_t> last_seq;
    int complete = 0;
    bool holds = false;
    for (uint64_t record : records) {
      uint32_t fields = fields_of(record);
      int field_antenna = int(fields >> 21), carrier = int((fields >> 19) & 3), address = int(fields & 0x3FF);
      if (field_antenna != antenna || (fields >> 10 & 0x1FF) != 0)
        return bad("channelizer record fields 0x%06x, antenna %d expected", fields, antenna);
      std::vector<uint32_t>& window = partial[carrier];
      if (address == 0) window.assign(1, uint32_t(value_of(record)));
      else if (!window.empty() && address == int(window.size())) window.push_back(uint32_t(value_of(record)));
      else if (!window.empty()) return bad("antenna %d carrier %d: sample %d follows sample %zu", antenna, carrier, address, window.size() - 1);
      if (int(window.size()) != window_samples) continue;
      bool found = false;
      for (const auto& [key, words] : probe_log->windows) {
        if (std::get<0>(key) != antenna || std::get<1>(key) != carrier || words != window) continue;
        uint32_t seq = std::get<2>(key);
        if (last_seq.count(carrier) && seq <= last_seq[carrier])
          return bad("antenna %d carrier %d: window of SEQ %u stored after SEQ %u", antenna, carrier, seq, last_seq[carrier]);
        last_seq[carrier] = seq;
        holds |= expect.holds_seq >= 0 && seq == uint32_t(expect.holds_seq);
        found = true;
        break;
      }
      if (!found) return bad("antenna %d carrier %d: a stored window equals no model window", antenna, carrier);
      ++complete;
      window.clear();
    }
    summary.records = records.size();
    if (complete < expect.min_windows)
      return bad("%d whole windows stored, case expects at least %d", complete, expect.min_windows);
    if (expect.holds_seq >= 0 && !holds) return bad("no stored window of SEQ %d", expect.holds_seq);
    compared = complete;
    return true;
  }

  // A record belongs to the earliest subframe, no earlier than the record before it, whose result
  // for the record's key has not been taken by an earlier record. Its value must then equal the
  // model's for that subframe, so a record from another subframe fails even when the values agree
  // elsewhere.
  template <typename Key, typename Value>
  bool own_subframe(const std::map<uint32_t, Value>& by_seq, const Key& key, std::set<std::pair<Key, uint32_t>>& taken,
                    uint32_t& seq, Value& expected) const {
    for (auto found = by_seq.lower_bound(seq); found != by_seq.end(); ++found) {
      if (taken.count({key, found->first})) continue;
      taken.insert({key, found->first});
      seq = found->first;
      expected = found->second;
      return true;
    }
    return false;
  }

  // Every result that the model computed for that SEQ must have a record
  template <typename Key, typename Value>
  bool check_complete(const std::map<Key, std::map<uint32_t, Value>>& by_key,
                      const std::set<std::pair<Key, uint32_t>>& taken, int64_t complete_seq, const char* what) {
    if (complete_seq < 0) return true;
    uint32_t seq = uint32_t(complete_seq);
    std::set<int> positions;
    complete_results = 0;
    for (const auto& [key, values] : by_key) {
      if (!values.count(seq)) continue;
      if (!taken.count({key, seq})) {
        int antenna = -1;
        if constexpr (std::tuple_size<Key>::value == 4) antenna = std::get<3>(key);
        return bad("the %s of carrier %d code %d position %d antenna %d of SEQ %u has no record", what,
                   std::get<0>(key), std::get<1>(key), std::get<2>(key), antenna, seq);
      }
      positions.insert(std::get<2>(key));
      ++complete_results;
    }
    if (complete_results == 0) return bad("the model computed no %s for SEQ %u", what, seq);
    complete_positions = positions.size();
    return true;
  }

  bool check_lanes(const TraceExpectation& expect) {
    uint32_t seq = 0;
    std::set<std::pair<std::tuple<int, int, int, int>, uint32_t>> taken;
    for (size_t index = 0; index < records.size(); ++index) {
      uint32_t fields = fields_of(records[index]);
      int antenna = int(fields >> 21), carrier = int((fields >> 19) & 3), code = int((fields >> 16) & 7);
      int position = int(fields & 0x3FF);
      uint32_t value = uint32_t(value_of(records[index])), expected = 0;
      std::tuple<int, int, int, int> key{carrier, code, position, antenna};
      auto found = probe_log->lanes.find(key);
      if (found == probe_log->lanes.end() || !own_subframe(found->second, key, taken, seq, expected))
        return bad("lane record %zu (carrier %d code %d position %d antenna %d) has no model lane result left from "
                   "SEQ %u on", index, carrier, code, position, antenna, seq);
      if (value != expected)
        return bad("lane record %zu (carrier %d code %d position %d antenna %d) is 0x%08x, the model's of SEQ %u is "
                   "0x%08x", index, carrier, code, position, antenna, value, seq, expected);
    }
    compared = records.size();
    return check_complete(probe_log->lanes, taken, expect.complete_seq, "lane result");
  }

  bool check_metrics(const TraceExpectation& expect) {
    uint32_t seq = 0;
    std::set<std::pair<std::tuple<int, int, int>, uint32_t>> taken;
    for (size_t index = 0; index < records.size(); ++index) {
      uint32_t fields = fields_of(records[index]);
      int carrier = int((fields >> 19) & 3), code = int((fields >> 16) & 7), position = int(fields & 0x3FF);
      uint64_t value = value_of(records[index]), expected = 0;
      std::tuple<int, int, int> key{carrier, code, position};
      auto found = probe_log->metrics.find(key);
      if (found == probe_log->metrics.end() || !own_subframe(found->second, key, taken, seq, expected))
        return bad("metric record %zu (carrier %d code %d position %d) has no model metric left from SEQ %u on", index,
                   carrier, code, position, seq);
      if (value != expected)
        return bad("metric record %zu (carrier %d code %d position %d) is %llu, the model's of SEQ %u is %llu", index,
                   carrier, code, position, (unsigned long long)value, seq, (unsigned long long)expected);
    }
    compared = records.size();
    return check_complete(probe_log->metrics, taken, expect.complete_seq, "metric");
  }

  // Entries come first and the header, which gives the SEQ, last
  bool check_reports() {
    std::vector<uint64_t> entries;
    size_t headers = 0;
    for (uint64_t record : records) {
      if (type_of(record) == 4) {
        entries.push_back(record);
        continue;
      }
      uint32_t seq = uint32_t(value_of(record));
      auto report = probe_log->reports.find(seq);
      if (report == probe_log->reports.end()) return bad("report header of SEQ %u has no model report", seq);
      for (uint64_t entry : entries) {
        uint32_t fields = fields_of(entry);
        int carrier = int((fields >> 19) & 3), code = int((fields >> 16) & 7), word = int(fields & 3);
        uint32_t expected = report->second.entries[carrier][code].words()[word];
        if (uint32_t(value_of(entry)) != expected)
          return bad("SEQ %u carrier %d code %d word %d stored 0x%08x, model 0x%08x", seq, carrier, code, word,
                     uint32_t(value_of(entry)), expected);
        compared++;
      }
      entries.clear();
      headers++;
    }
    if (headers == 0) return bad("no report header among %zu records", records.size());
    return true;
  }

  // The time field counts ticks of 2^event_shift core cycles from the start of the record's SEQ and
  // holds at 524,287. An event of a kind and link that the case drove must match one of those within
  // event_window cycles, and a held time must belong to an event that came at least that late in its
  // subframe. Other events (framing at start-up, for example) are judged by the case's masks alone.
 public:
  int event_shift = 0;
  uint64_t event_window = 600;

 private:
  bool check_event_time(int link, int kind, uint32_t seq, uint32_t time) {
    if (!seq_starts) return true;
    auto start = seq_starts->find(seq);
    if (start == seq_starts->end()) return true;
    auto next = seq_starts->find(seq + 1);
    uint64_t end = next == seq_starts->end() ? UINT64_MAX : next->second;
    bool driven = false;
    for (const DrivenEvent& event : driven_events) driven |= event.kind == kind && event.link == link;
    if (!driven) return true;
    for (const DrivenEvent& event : driven_events) {
      if (event.kind != kind || event.link != link || event.cycle >= end) continue;
      uint64_t late = event.cycle + event_window;
      if (late < start->second) continue;
      uint64_t elapsed_low = (event.cycle > start->second ? event.cycle - start->second : 0) >> event_shift;
      uint64_t elapsed_high = (late - start->second) >> event_shift;
      if (time == kEventTimeHeld && elapsed_high >= kEventTimeHeld) return true;
      if (time != kEventTimeHeld && time >= elapsed_low && time <= elapsed_high) return true;
    }
    static const char* names[4] = {"check error", "lock loss", "framing fault", "clock loss"};
    return bad("%s event of link or group %d reads time %u in SEQ %u, which no driven event explains", names[kind],
               link, time, seq);
  }

  // Link events against what the case drove
  bool check_events(const TraceExpectation& expect) {
    int kinds[4] = {0, 0, 0, 0};
    uint64_t last_time = 0;
    for (uint64_t record : records) {
      uint32_t fields = fields_of(record);
      int link = int(fields >> 21), kind = int((fields >> 19) & 3);
      uint64_t time = (value_of(record) << 19) | (fields & 0x7FFFF);
      if (time < last_time) return bad("event of link %d kind %d stored out of time order", link, kind);
      last_time = time;
      kinds[kind] |= 1 << link;
      if (!check_event_time(link, kind, uint32_t(value_of(record)), fields & 0x7FFFF)) return false;
    }
    const char* names[4] = {"check error", "lock loss", "framing fault", "clock loss"};
    int wanted[4] = {expect.check_links, expect.lock_links, expect.framing_links, expect.clock_groups};
    for (int kind = 0; kind < 4; ++kind) {
      if (wanted[kind] >= 0 && kinds[kind] != wanted[kind])
        return bad("%s events on links or groups 0x%02x, case expects 0x%02x", names[kind], kinds[kind], wanted[kind]);
    }
    compared = records.size();
    return true;
  }

 public:
  uint64_t compared = 0;
  uint64_t complete_results = 0, complete_positions = 0;

 private:

 public:
  std::vector<uint64_t> records;

 private:
  // First position at or after from where the sent words continue exactly as stored
  static size_t find(const LinkRecorder::Link& sent, const std::vector<uint32_t>& words, size_t from) {
    size_t length = std::min<size_t>(words.size(), 16);
    for (size_t position = from; position + length <= sent.words.size(); ++position) {
      if (sent.words[position] != words[0]) continue;
      if (std::equal(words.begin(), words.begin() + long(length), sent.words.begin() + long(position)))
        return position;
    }
    return SIZE_MAX;
  }

  template <typename... Args>
  bool bad(const char* pattern, Args... args) {
    char text[400];
    snprintf(text, sizeof text, pattern, args...);
    fail(std::string("trace: ") + text + " (" + origin_ + ")");
    return false;
  }

  std::string origin_;
};

// Reads a capture the way a host does: registers first, then each block's header and only the
// words it says are valid. A whole read takes every block in long bursts instead, with the
// unwritten-read check of the part off, because partial blocks are not written to the end.
class TraceReader {
 public:
  // Bursts of 8 blocks take about 0.3 ms at the bridge's 30 MB/s, so the report reader's
  // commands between them keep up with the subframes and its REPORT_ACK is not late
  static constexpr size_t kWholeBlocks = 8;

  Ft245Host* host = nullptr;
  SdramPort* sdram = nullptr;
  bool whole = false;
  bool busy = false;
  int window = 4;
  TraceRegisters regs;
  std::vector<TraceBlock> blocks;
  std::function<void()> done;

  void start(const std::string& origin) {
    origin_ = origin;
    busy = true;
    blocks.clear();
    addresses_.clear();
    next_ = 0;
    in_flight_ = 0;
    const std::pair<uint16_t, uint32_t TraceRegisters::*> reads[] = {
        {0x0045, &TraceRegisters::status},   {0x0046, &TraceRegisters::blocks},
        {0x0047, &TraceRegisters::start},    {0x0048, &TraceRegisters::trig_addr},
        {0x0049, &TraceRegisters::trig_seq}, {0x004A, &TraceRegisters::trig_sample},
        {0x004B, &TraceRegisters::words},    {0x0044, &TraceRegisters::ring},
        {0x0041, &TraceRegisters::mode},     {0x0043, &TraceRegisters::post},
    };
    size_t count = sizeof reads / sizeof reads[0];
    for (size_t index = 0; index < count; ++index) {
      auto command = host->send(false, reads[index].first, 0, origin);
      auto member = reads[index].second;
      bool last = index + 1 == count;
      command->on_reply = [this, member, last](const HostCommand&, int, uint32_t data) {
        regs.*member = data;
        if (last) plan();
      };
    }
  }

  bool finished() const { return !busy; }

 private:
  void plan() {
    int ring = regs.ring_blocks();
    if (regs.start % kBlockWords || int(regs.start / kBlockWords) >= ring || int(regs.blocks) > ring) {
      char text[200];
      snprintf(text, sizeof text, "trace: TRACE_START 0x%06x and TRACE_BLOCKS %u do not fit a ring of %d blocks (%s)",
               regs.start, regs.blocks, ring, origin_.c_str());
      fail(text);
      finish();
      return;
    }
    for (uint32_t n = 0; n < regs.blocks; ++n)
      addresses_.push_back(((regs.start / kBlockWords + n) % uint32_t(ring)) * kBlockWords);
    if (whole) sdram->relax_reads(true);
    pump();
  }

  void pump() {
    while (in_flight_ < window && next_ < addresses_.size()) {
      if (whole) {
        size_t first = next_;
        while (next_ < addresses_.size() && next_ - first < kWholeBlocks &&
               (next_ == first || addresses_[next_] == addresses_[next_ - 1] + kBlockWords))
          ++next_;
        read_whole(addresses_[first], int(next_ - first));
      } else {
        read_header(addresses_[next_++]);
      }
      ++in_flight_;
    }
    if (in_flight_ == 0 && next_ == addresses_.size()) finish();
  }

  void finish() {
    if (whole && !addresses_.empty()) sdram->relax_reads(false);
    busy = false;
    if (done) done();
  }

  bool reply_ok(int status, uint32_t address) {
    if (status == 0) return true;
    char text[160];
    snprintf(text, sizeof text, "trace: read of block 0x%06x replied status %d (%s)", address, status, origin_.c_str());
    fail(text);
    return false;
  }

  void read_header(uint32_t address) {
    auto command = host->send_trace(address, 2, origin_);
    command->on_trace = [this, address](const HostCommand&, int status, const std::vector<uint32_t>& words) {
      if (!reply_ok(status, address)) return;
      TraceHeader header = TraceHeader::parse(words[0], words[1]);
      if (header.valid < 1 || header.valid > kPayloadWords) {
        blocks.push_back({address, words[0], header, {}});
        complete();
        return;
      }
      auto payload = host->send_trace(address + 2, uint16_t(header.valid), origin_);
      payload->on_trace = [this, address, header, word0 = words[0]](const HostCommand&, int status,
                                                                    const std::vector<uint32_t>& data) {
        if (reply_ok(status, address)) blocks.push_back({address, word0, header, data});
        complete();
      };
    };
  }

  void read_whole(uint32_t address, int count) {
    auto command = host->send_trace(address, uint16_t(count * kBlockWords), origin_);
    command->on_trace = [this, address, count](const HostCommand&, int status, const std::vector<uint32_t>& data) {
      if (reply_ok(status, address)) {
        for (int n = 0; n < count; ++n) {
          const uint32_t* block = data.data() + size_t(n) * kBlockWords;
          TraceHeader header = TraceHeader::parse(block[0], block[1]);
          int valid = std::clamp(header.valid, 0, kPayloadWords);
          blocks.push_back({address + uint32_t(n) * kBlockWords, block[0], header,
                            std::vector<uint32_t>(block + 2, block + 2 + valid)});
        }
      }
      complete();
    };
  }

  void complete() {
    --in_flight_;
    pump();
  }

  std::string origin_;
  std::vector<uint32_t> addresses_;
  size_t next_ = 0;
  int in_flight_ = 0;
};

}  // namespace tb
