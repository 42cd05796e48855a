// Register names of the case language, shared by the testbench and the model-only runner
#pragma once

#include <cstdint>
#include <map>
#include <string>

namespace tb {

static const std::map<std::string, uint16_t> kRegisters = {
    {"ID", 0x0000},           {"PARAMS", 0x0001},          {"CONTROL", 0x0002},
    {"COMMIT", 0x0003},       {"STATUS", 0x0004},          {"STICKY", 0x0005},
    {"SEQ", 0x0006},          {"DEBUG", 0x0008},           {"REPORT_ACK", 0x000A},
    {"WINDOW_START", 0x0010}, {"CARRIER_ENABLE", 0x0011},  {"CHAN_SHIFT", 0x0012},
    {"CODE_ENABLE0", 0x0020}, {"CODE_ENABLE1", 0x0021},    {"CODE_ENABLE2", 0x0022},
    {"BEAMS0", 0x0024},       {"BEAMS1", 0x0025},          {"BEAMS2", 0x0026},
    {"NPOS", 0x0028},         {"THRESHOLD", 0x0029},       {"ENERGY_WINDOW", 0x002A},
    {"MULTIPATH_WINDOW", 0x002B}, {"COLLISION_RATIO", 0x002C}, {"TIMING_FRACTION", 0x002D},
    {"LEAKAGE_RATIO", 0x002E}, {"FLOOR_SHIFT", 0x002F},    {"CENSOR", 0x0030},
    {"TIMING_OFFSET", 0x0031}, {"EXCESS_WINDOWS", 0x0032}, {"GUARD_SHARE", 0x0033},
    {"FLOOR_MODE", 0x0034},   {"FLOOR_FALL", 0x0035},
};

static const std::map<std::string, uint16_t> kTraceRegisters = {
    {"TRACE_CONTROL", 0x0040},   {"TRACE_MODE", 0x0041},       {"TRACE_TRIGGER_SEQ", 0x0042},
    {"TRACE_POST", 0x0043},      {"TRACE_RING", 0x0044},       {"TRACE_STATUS", 0x0045},
    {"TRACE_BLOCKS", 0x0046},    {"TRACE_START", 0x0047},      {"TRACE_TRIG_ADDR", 0x0048},
    {"TRACE_TRIG_SEQ", 0x0049},  {"TRACE_TRIG_SAMPLE", 0x004A}, {"TRACE_WORDS", 0x004B},
};

inline bool is_trace_register(uint16_t address) { return address >= 0x0040 && address <= 0x004F; }

// A register name of either map, or a number
inline uint16_t register_address(const std::string& text, long (*number)(const std::string&)) {
  auto found = kRegisters.find(text);
  if (found != kRegisters.end()) return found->second;
  found = kTraceRegisters.find(text);
  if (found != kTraceRegisters.end()) return found->second;
  return uint16_t(number(text));
}

}  // namespace tb
