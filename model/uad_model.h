// Bit-exact model of the uplink access detector
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace uad {

struct Params {
  int cols = 4;            // code columns, LANES = 8 x cols
  int window_chips = 128;  // W; 2W positions at half-chip spacing

  int positions() const { return 2 * window_chips; }
  int window_samples() const { return 2 * window_chips + 256; }
};

constexpr int kAntennas = 8;
constexpr int kCarriers = 3;
constexpr int kCodes = 8;
constexpr int kChips = 128;
constexpr uint32_t kIdleWord = 0x1ACFFC1Du;
constexpr int kSamplesPerSubframe = 25600;

// Sequencer times in front-end word slots (7.5 M slots/s). Both are whole numbers of core cycles
// at 51.2 and at 56.32 MHz: the holdoff is 2.5 ms, the collection time 50 us.
constexpr uint64_t kHoldoffSlots = 18750;
constexpr uint64_t kCollectionSlots = 375;

// Largest WINDOW_START. The window ends 16 decimated samples (32 input samples) before the next
// subframe start, so that the hardware finishes it inside its own subframe.
constexpr int kWindowEndMargin = 16;
inline int window_start_limit(const Params& params) {
  return kSamplesPerSubframe / 2 - params.window_samples() - kWindowEndMargin;
}

// Link word helpers
uint32_t crc6(uint32_t bits31_6);
uint32_t make_sample_word(int i, int q, bool subframe_start);
bool word_is_sample(uint32_t word);

enum class ReplyStatus : int { kOk = 0, kRefused = 1, kBadAddress = 2 };

// Capture buffer contents of one (antenna, carrier) window
struct WindowTap {
  uint32_t seq;
  int antenna;
  int carrier;
  std::vector<int16_t> i;
  std::vector<int16_t> q;
};

// Lane result of one (carrier, code, position, antenna)
struct LaneTap {
  uint32_t seq;
  int carrier;
  int code;
  int position;
  int antenna;
  int16_t i;
  int16_t q;
};

// Stored 36-bit metric of one (carrier, code, position)
struct MetricTap {
  uint32_t seq;
  int carrier;
  int code;
  int position;
  uint64_t metric;
};

// Resolver intermediate values of one (carrier, code)
struct LevelTap {
  uint32_t seq;
  int carrier;
  int code;
  uint64_t mean;       // M0
  uint64_t level;      // L
  uint64_t floor;      // F after the update, 8 fraction bits
  uint64_t effective;  // E = max(F >> 8, L)
  bool restart;
};

struct ReportEntry {
  int status = 0;        // 0 not detected, 1 accepted, 2 collided, 3 guarded
  int timing = 0;        // T8, 1/8 chip from window sample 0
  uint64_t energy = 0;   // s_max, 40 bits
  uint64_t peak = 0;     // mpk, 36 bits
  uint64_t floor = 0;    // E, 36 bits
  int position = 0;      // p*, not reported, for the Monte Carlo
  std::array<uint32_t, 4> words() const;
};

struct SubframeReport {
  uint32_t seq = 0;
  uint8_t config = 0;
  uint8_t antenna_mask = 0;
  uint8_t carriers = 0;
  std::array<std::array<ReportEntry, kCodes>, kCarriers> entries{};
  std::array<bool, kCarriers * kCodes> enabled{};
};

class Detector {
 public:
  explicit Detector(const Params& params = Params());

  // Host access in program order. slot is the time in front-end word slots (7.5 Mwords/s) at which
  // the access reaches the register file. Return the reply status that the hardware must give.
  ReplyStatus write(uint16_t address, uint32_t data, uint64_t slot);
  ReplyStatus read(uint16_t address, uint32_t* data, uint64_t slot);
  void soft_reset(uint64_t slot);

  // One received word of one antenna, already word-aligned, in slot order per antenna.
  void push_word(int antenna, uint32_t word, uint64_t slot);
  // Clock loss, group reset or anything else that drops the antenna's lock.
  void link_down(int antenna, uint64_t slot);
  // DEBUG.FORCE_OVF for one antenna.
  void force_overflow(int antenna, uint64_t slot);

  // Runs every subframe whose collection time has passed by slot.
  void advance(uint64_t slot);

  // Words are queued and run in slot order at the next call that gives a time (advance, a host
  // access, link_down, link_locked, force_overflow, clock_state, soft_reset). Words of slot s run
  // before an access at slot s, and a processing start at slot s runs before both.

  // Forwarded clock of group 0 (antennas 0-3) or 1 (4-7) lost or back. A loss drops the group's lock.
  void clock_state(int group, bool present, uint64_t slot);
  // Lock declared on the word of slot. Without follow_hardware the lock is taken as given. With it,
  // the word must be an idle with at least 8 idles and no check error since the last error, and
  // the call returns false otherwise.
  bool link_locked(int antenna, uint64_t slot);
  // Report interrupt, raised with each report and cleared by a REPORT_ACK write
  bool interrupt() const;

  // Instants taken from the hardware. With follow_hardware set, a receiver locks only when the
  // caller says so (link_locked), a settings copy happens only at kCopyDone, and a subframe whose
  // collection has closed waits for kBegin. The model still decides what each step does, and
  // kEntry and kHeader only show the rows that kBegin computed. A subframe start runs at the
  // model's own time, and SEQ and the commit capture show it to the host from kSubframeStart on.
  enum class Step { kSubframeStart, kCopyDone, kBegin, kEntry, kHeader };
  bool follow_hardware = false;
  // Returns an empty string when the step fits the model's own sequence, else the reason.
  std::string hardware_step(Step step, uint64_t slot, uint32_t seq = 0, int carrier = 0, int code = 0);

  // Results, appended in the order produced. The caller may clear them.
  std::vector<WindowTap> windows;
  std::vector<LaneTap> lanes;
  std::vector<MetricTap> metrics;
  std::vector<LevelTap> levels;
  std::vector<SubframeReport> reports;

  // Taps cost memory and time: the Monte Carlo turns them off.
  bool record_windows = true;
  bool record_lanes = true;
  bool record_metrics = true;

  const Params& params() const { return params_; }

 private:
  struct State;
  Params params_;
  State* state_;

 public:
  ~Detector();
  Detector(const Detector&) = delete;
  Detector& operator=(const Detector&) = delete;
};

}  // namespace uad
