// Register addresses of the detector
#pragma once

#include <cstdint>

namespace uad {
namespace reg {

constexpr uint16_t kId = 0x0000;
constexpr uint16_t kParams = 0x0001;
constexpr uint16_t kControl = 0x0002;
constexpr uint16_t kCommit = 0x0003;
constexpr uint16_t kStatus = 0x0004;
constexpr uint16_t kSticky = 0x0005;
constexpr uint16_t kSeq = 0x0006;
constexpr uint16_t kDebug = 0x0008;
constexpr uint16_t kReportAck = 0x000A;

constexpr uint16_t kWindowStart = 0x0010;
constexpr uint16_t kCarrierEnable = 0x0011;
constexpr uint16_t kChanShift = 0x0012;
constexpr uint16_t kCodeEnable = 0x0020;  // + carrier
constexpr uint16_t kBeams = 0x0024;       // + carrier
constexpr uint16_t kNpos = 0x0028;
constexpr uint16_t kThreshold = 0x0029;
constexpr uint16_t kEnergyWindow = 0x002A;
constexpr uint16_t kMultipathWindow = 0x002B;
constexpr uint16_t kCollisionRatio = 0x002C;
constexpr uint16_t kTimingFraction = 0x002D;
constexpr uint16_t kLeakageRatio = 0x002E;
constexpr uint16_t kFloorShift = 0x002F;
constexpr uint16_t kCensor = 0x0030;
constexpr uint16_t kTimingOffset = 0x0031;
constexpr uint16_t kExcessWindows = 0x0032;
constexpr uint16_t kGuardShare = 0x0033;
constexpr uint16_t kFloorMode = 0x0034;
constexpr uint16_t kFloorFall = 0x0035;
constexpr uint16_t kPairBound = 0x3000;  // + 0x400 carrier + 0x80 leaking code + 0x10 victim code + word

constexpr uint32_t kIdValue = 0x55AD0001u;

constexpr uint32_t kControlSoftReset = 1u << 0;
constexpr uint32_t kControlGroupA = 1u << 1;
constexpr uint32_t kControlGroupB = 1u << 2;

inline uint16_t code(int carrier, int code, int word) {
  return static_cast<uint16_t>(0x1000 + carrier * 0x40 + code * 8 + word);
}
// Word w holds lag bins 4w to 4w + 3, bin 4w in bits 7:0
inline uint16_t pair_bound(int carrier, int from, int onto, int word) {
  return static_cast<uint16_t>(kPairBound + carrier * 0x400 + from * 0x80 + onto * 0x10 + word);
}
inline uint16_t weight(int carrier, int beam, int antenna) {
  return static_cast<uint16_t>(0x2000 + carrier * 0x40 + beam * 8 + antenna);
}
inline uint16_t report_header(int slot, int word) {
  return static_cast<uint16_t>(0x4000 + slot * 0x100 + word);
}
inline uint16_t report_entry(int slot, int carrier, int code, int word) {
  return static_cast<uint16_t>(0x4000 + slot * 0x100 + 0x10 + (carrier * 8 + code) * 4 + word);
}

inline uint32_t weight_word(int w_i, int w_q) {
  return (static_cast<uint32_t>(w_i & 0xFFFF) << 16) | static_cast<uint32_t>(w_q & 0xFFFF);
}

}  // namespace reg
}  // namespace uad
