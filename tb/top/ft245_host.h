// FT245 synchronous FIFO host and register access bookkeeping
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace tb {

void fail(const std::string& message);
double sim_time_us();

struct HostCommand {
  uint64_t id = 0;
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  std::string origin;

  int expect_status = -1;
  bool check_data = true;
  uint32_t compare_mask = 0xFFFFFFFFu;
  bool has_expect_data = false;
  uint32_t expect_data = 0;
  std::function<void(const HostCommand&, int, uint32_t)> on_reply;
  std::function<void(const HostCommand&)> on_drop;
  std::function<void(const HostCommand&, int, const std::vector<uint32_t>&)> on_trace;

  // Trace reads and unknown opcodes are answered by the bridge and never reach the register file
  enum class Kind { kRegister, kTrace, kRaw } kind = Kind::kRegister;
  uint8_t raw = 0;
  uint16_t count = 0;

  bool soft_reset = false;
  bool inside_burst = false;  // the register file must take it while a trace reply is arriving
  int expect_reads_open = -1;  // the bridge's count of open status-0 trace reads when the register file takes it
  bool watch = false;
  bool droppable = false;  // queued or executed before a reset, so its reply may never come
  bool abandoned = false;  // sent before an unplug: it may still execute, but must get no reply
  bool answer_required = false;  // its reply must come even where a reset makes it droppable
  bool executed = false;
  int model_status = -1;
  uint32_t model_data = 0;
  uint64_t slot = 0;
};

using CommandPtr = std::shared_ptr<HostCommand>;

struct UsbPins {
  bool rd_n, wr_n, oe_n, data_oe;
  uint8_t data_out;
};

class Ft245Host {
 public:
  double rx_stall = 0.0;  // chance per cycle that RXF# is held high with data waiting
  double tx_stall = 0.0;  // chance per cycle that TXE# is high
  bool rxf_n = true;
  bool txe_n = true;
  uint8_t data_in = 0;
  double hold_until_us = 0;  // RXF# stays high until then, to place a command at a chosen edge
  bool gate_next = false;    // the next command waits until the gate opens
  bool gate_closed = false;

  // Model execution of a command at the instant the register file takes it
  std::function<void(HostCommand&)> execute;
  // Last byte of a register command sent, for a testbench that cannot see the register file
  std::function<void(const CommandPtr&)> on_sent;

  bool verbose = false;
  uint64_t replies = 0;
  uint64_t bytes_to_device = 0;
  uint64_t bytes_from_device = 0;

  void seed(uint32_t value) { rng_.seed(value); }

  CommandPtr send(bool write, uint16_t address, uint32_t data, const std::string& origin) {
    auto command = std::make_shared<HostCommand>();
    command->id = ++next_id_;
    command->write = write;
    command->address = address;
    command->data = data;
    command->origin = origin;
    command->soft_reset = write && address == 0x0002 && (data & 1u);
    if (write) {
      queue_bytes(command, {0x01, uint8_t(address), uint8_t(address >> 8), uint8_t(data), uint8_t(data >> 8),
                            uint8_t(data >> 16), uint8_t(data >> 24)});
    } else {
      queue_bytes(command, {0x02, uint8_t(address), uint8_t(address >> 8)});
    }
    return command;
  }

  CommandPtr send_trace(uint32_t address, uint16_t count, const std::string& origin) {
    auto command = std::make_shared<HostCommand>();
    command->id = ++next_id_;
    command->kind = HostCommand::Kind::kTrace;
    command->count = count;
    command->origin = origin;
    queue_bytes(command, {0x03, uint8_t(address), uint8_t(address >> 8), uint8_t(address >> 16),
                          uint8_t(address >> 24), uint8_t(count), uint8_t(count >> 8)});
    return command;
  }

  CommandPtr send_raw(uint8_t value, const std::string& origin) {
    auto command = std::make_shared<HostCommand>();
    command->id = ++next_id_;
    command->kind = HostCommand::Kind::kRaw;
    command->raw = value;
    command->origin = origin;
    queue_bytes(command, {value});
    return command;
  }

  bool idle() const { return tx_.empty() && sent_.empty() && executed_.empty(); }

  // A byte is ready for the bridge, whether or not this cycle's random stall holds RXF# high
  bool byte_queued() const {
    return !tx_.empty() && sim_time_us() >= hold_until_us && !(tx_.front().gated && gate_closed);
  }
  size_t outstanding() const { return unsent_.size() + sent_.size() + executed_.size(); }

  // Transfers happen on the rising edge, with the pins as the device drove them before it
  void before_rise(const UsbPins& pins, bool usb_in_reset) {
    bool read_transfer = !rxf_n && !pins.rd_n;
    bool write_transfer = !txe_n && !pins.wr_n;
    if (pins.data_oe && !pins.oe_n) fail("usb: device drives the data bus while OE# is asserted");
    if (usb_in_reset && (read_transfer || write_transfer)) fail("usb: transfer while rst_usb_n is asserted");
    if (read_transfer) {
      if (pins.oe_n) fail("usb: RD# asserted without OE#");
      take_byte();
    }
    if (write_transfer) {
      if (!pins.data_oe) fail("usb: WR# asserted without the data bus driven");
      receive(pins.data_out);
    }
  }

  void after_rise(const UsbPins& pins) {
    rxf_n = tx_.empty() || chance(rx_stall) || sim_time_us() < hold_until_us || (tx_.front().gated && gate_closed);
    txe_n = chance(tx_stall);
    data_in = (!pins.oe_n && !tx_.empty()) ? tx_.front().value : 0xA5;
  }

  // Register file took a command: match it against the host's own order
  void executed(bool write, uint16_t address, uint32_t data, uint64_t slot) {
    release_bridge_commands();
    while (!sent_.empty()) {
      CommandPtr& head = sent_.front();
      bool same = head->write == write && head->address == address && (!write || head->data == data);
      if (same) break;
      if (!head->droppable) {
        char text[256];
        snprintf(text, sizeof text,
                 "host: register file executed %s 0x%04x data 0x%08x, expected %s 0x%04x data 0x%08x (%s)",
                 write ? "write" : "read", address, data, head->write ? "write" : "read", head->address,
                 head->data, head->origin.c_str());
        fail(text);
        return;
      }
      drop(head);
      sent_.pop_front();
      release_bridge_commands();
    }
    if (sent_.empty()) {
      char text[160];
      snprintf(text, sizeof text, "host: register file executed %s 0x%04x data 0x%08x that was never sent",
               write ? "write" : "read", address, data);
      fail(text);
      return;
    }
    CommandPtr command = sent_.front();
    sent_.pop_front();
    if (verbose) log("executed", *command);
    command->slot = slot;
    command->executed = true;
    if (execute) execute(*command);
    if (command->soft_reset) {
      core_reset();
      release_bridge_commands();
      return;
    }
    if (command->abandoned) return;
    executed_.push_back(command);
    release_bridge_commands();
  }

  // Everything queued or executed before a core reset may lose its reply. A command whose last
  // byte goes out just after the reset can still be in the FIFO when the USB side closes it.
  void core_reset() {
    reset_time_us_ = sim_time_us();
    for (auto& command : sent_) command->droppable = true;
    for (auto& command : executed_) command->droppable = true;
  }

  // A USB reset drops the bridge state: the host abandons its own queue and partial replies
  void usb_reset() {
    core_reset();
    while (!tx_.empty()) tx_.pop_front();
    for (auto& command : unsent_) drop(command);
    unsent_.clear();
    reply_.clear();
  }

  // An unplugged host forgets its session. Commands already in the device may still execute, but
  // any byte of an old reply in the next session fails the test, because the bridge must drop it.
  void unplug() {
    reset_time_us_ = sim_time_us();
    while (!tx_.empty()) tx_.pop_front();
    for (auto& command : unsent_) drop(command);
    unsent_.clear();
    for (auto& command : sent_) {
      command->droppable = true;
      command->abandoned = true;
      drop(command);
    }
    for (auto& command : executed_) drop(command);
    executed_.clear();
    reply_.clear();
  }

  // Inside a read reply, at least two bytes before its end
  bool inside_read_reply() const { return !reply_.empty() && reply_[0] == 0x82 && reply_.size() <= 4; }
  size_t reply_bytes() const { return reply_.size(); }
  size_t trace_reply_bytes() const { return !reply_.empty() && reply_[0] == 0x83 ? reply_.size() : 0; }

  // Whatever is still outstanding at the end of a test
  void finish() {
    for (auto* list : {&unsent_, &sent_, &executed_}) {
      for (auto& command : *list) {
        if (command->droppable && !command->answer_required) continue;
        fail("host: no reply for " + command->origin);
        return;
      }
    }
  }

 private:
  struct Byte {
    uint8_t value;
    CommandPtr last;  // set on the final byte of a command
    bool gated = false;
  };

  void release_bridge_commands() {
    while (!sent_.empty() && sent_.front()->kind != HostCommand::Kind::kRegister) {
      executed_.push_back(sent_.front());
      sent_.pop_front();
    }
  }

  void queue_bytes(const CommandPtr& command, std::initializer_list<uint8_t> bytes) {
    size_t count = 0;
    for (uint8_t value : bytes) {
      ++count;
      tx_.push_back({value, count == bytes.size() ? command : nullptr, count == 1 && gate_next});
    }
    gate_next = false;
    unsent_.push_back(command);
  }

  void take_byte() {
    if (tx_.empty()) {
      fail("usb: RD# transfer with RXF# deasserted");
      return;
    }
    Byte byte = tx_.front();
    tx_.pop_front();
    ++bytes_to_device;
    if (byte.last) {
      if (sim_time_us() - reset_time_us_ < kResetGuardUs) byte.last->droppable = true;
      if (verbose) log("sent", *byte.last);
      if (!unsent_.empty() && unsent_.front() == byte.last) unsent_.pop_front();
      // A bridge command sent behind register commands replies after them
      if (byte.last->kind == HostCommand::Kind::kRegister || !sent_.empty()) sent_.push_back(byte.last);
      else executed_.push_back(byte.last);
      if (on_sent && byte.last->kind == HostCommand::Kind::kRegister) on_sent(byte.last);
    }
  }

  void receive(uint8_t value) {
    ++bytes_from_device;
    reply_.push_back(value);
    uint8_t opcode = reply_[0];
    size_t length = 0;
    switch (opcode) {
      case 0x81: length = 2; break;
      case 0x82: length = 6; break;
      case 0xEE: length = 2; break;
      case 0x83:
        length = reply_.size() >= 4 ? 4 + 4 * size_t(reply_[2] | (reply_[3] << 8)) : 4;
        break;
      default: {
        char text[80];
        snprintf(text, sizeof text, "usb: unknown reply opcode 0x%02x", opcode);
        fail(text);
        reply_.clear();
        return;
      }
    }
    if (reply_.size() < length) return;
    int status = reply_.size() > 1 ? reply_[1] : 0;
    uint32_t data = 0;
    if (opcode == 0x82) data = reply_[2] | (reply_[3] << 8) | (reply_[4] << 16) | (uint32_t(reply_[5]) << 24);
    if (opcode == 0x83 || opcode == 0xEE) bridge_reply(opcode);
    else complete(opcode, status, data);
    reply_.clear();
  }

  // Replies made by the bridge itself: the burst must close at its stated length
  void bridge_reply(uint8_t opcode) {
    ++replies;
    // Replies come in command order, so register commands sent before this one and never taken
    // by the register file were dropped by a reset
    if (executed_.empty()) {
      while (!sent_.empty() && sent_.front()->droppable && sent_.front()->kind == HostCommand::Kind::kRegister) {
        drop(sent_.front());
        sent_.pop_front();
      }
      release_bridge_commands();
    }
    while (!executed_.empty() && executed_.front()->droppable && executed_.front()->kind == HostCommand::Kind::kRegister) {
      drop(executed_.front());
      executed_.pop_front();
    }
    char text[200];
    if (executed_.empty() || executed_.front()->kind == HostCommand::Kind::kRegister) {
      snprintf(text, sizeof text, "usb: bridge reply 0x%02x 0x%02x with no trace read or unknown opcode outstanding",
               opcode, reply_[1]);
      fail(text);
      return;
    }
    CommandPtr command = executed_.front();
    executed_.pop_front();
    if (verbose) log("replied", *command);
    if (opcode == 0xEE) {
      if (command->kind != HostCommand::Kind::kRaw || reply_[1] != command->raw) {
        snprintf(text, sizeof text, "usb: 0xEE 0x%02x in reply to %s", reply_[1], command->origin.c_str());
        fail(text);
      }
      return;
    }
    int status = reply_[1];
    int count = reply_[2] | (reply_[3] << 8);
    if (verbose) printf("host: %10.3f us trace reply status %d, %d words\n", sim_time_us(), status, count);
    if (command->kind != HostCommand::Kind::kTrace || count != command->count) {
      snprintf(text, sizeof text, "usb: trace reply of %d words to %s", count, command->origin.c_str());
      fail(text);
      return;
    }
    if (command->expect_status >= 0 && status != command->expect_status) {
      snprintf(text, sizeof text, "usb: trace status %d, scenario expects %d (%s)", status, command->expect_status,
               command->origin.c_str());
      fail(text);
    }
    std::vector<uint32_t> words(size_t(count), 0);
    for (int index = 0; index < count; ++index) {
      uint32_t word = reply_[4 + 4 * index] | (reply_[5 + 4 * index] << 8) | (reply_[6 + 4 * index] << 16) |
                      (uint32_t(reply_[7 + 4 * index]) << 24);
      words[size_t(index)] = word;
      if (status != 0 && word != 0xDEADBEEFu) {
        snprintf(text, sizeof text, "usb: aborted trace word %d is 0x%08x, not 0xDEADBEEF (%s)", index, word,
                 command->origin.c_str());
        fail(text);
        return;
      }
    }
    if (command->on_trace) command->on_trace(*command, status, words);
  }

  void complete(uint8_t opcode, int status, uint32_t data) {
    ++replies;
    bool write = opcode == 0x81;
    while (!executed_.empty()) {
      CommandPtr& head = executed_.front();
      bool match = head->write == write && status == head->model_status &&
                   (write || !head->check_data || ((data ^ head->model_data) & head->compare_mask) == 0);
      if (match || !head->droppable) break;
      drop(head);
      executed_.pop_front();
    }
    if (executed_.empty()) {
      char text[120];
      snprintf(text, sizeof text, "usb: reply 0x%02x status %d data 0x%08x with no command outstanding (replay?)",
               opcode, status, data);
      fail(text);
      return;
    }
    if (executed_.front()->kind != HostCommand::Kind::kRegister) {
      fail("usb: register reply where " + executed_.front()->origin + " expects a bridge reply");
      return;
    }
    CommandPtr command = executed_.front();
    executed_.pop_front();
    if (verbose) log("replied", *command);
    char text[320];
    if (command->write != write) {
      snprintf(text, sizeof text, "usb: reply 0x%02x to %s", opcode, command->origin.c_str());
      fail(text);
    } else if (status != command->model_status) {
      snprintf(text, sizeof text, "usb: %s replied status %d, model %d (slot %llu)", command->origin.c_str(),
               status, command->model_status, (unsigned long long)command->slot);
      fail(text);
    } else if (!write && command->check_data && ((data ^ command->model_data) & command->compare_mask) != 0) {
      snprintf(text, sizeof text, "usb: %s read 0x%08x, model 0x%08x (slot %llu)", command->origin.c_str(), data,
               command->model_data, (unsigned long long)command->slot);
      fail(text);
    } else if (command->expect_status >= 0 && status != command->expect_status) {
      snprintf(text, sizeof text, "usb: %s replied status %d, scenario expects %d", command->origin.c_str(),
               status, command->expect_status);
      fail(text);
    } else if (command->has_expect_data && data != command->expect_data) {
      snprintf(text, sizeof text, "usb: %s read 0x%08x, scenario expects 0x%08x", command->origin.c_str(), data,
               command->expect_data);
      fail(text);
    }
    if (command->on_reply) command->on_reply(*command, status, data);
  }

  void log(const char* what, const HostCommand& command) const {
    printf("host: %10.3f us %-8s #%llu %s 0x%04x 0x%08x%s %s\n", sim_time_us(), what, (unsigned long long)command.id,
           command.write ? "write" : "read", command.address, command.data, command.droppable ? " (droppable)" : "",
           command.origin.c_str());
  }

  void drop(const CommandPtr& command) {
    if (verbose) log("dropped", *command);
    if (command->answer_required) fail("host: no reply for " + command->origin + ", which the case requires");
    if (command->on_drop) command->on_drop(*command);
  }

  bool chance(double probability) {
    return probability > 0 && std::uniform_real_distribution<double>(0, 1)(rng_) < probability;
  }

  std::deque<Byte> tx_;
  std::deque<CommandPtr> unsent_, sent_, executed_;
  std::vector<uint8_t> reply_;
  static constexpr double kResetGuardUs = 0.3;
  double reset_time_us_ = -1e9;
  std::mt19937 rng_{7};
  uint64_t next_id_ = 0;
};

}  // namespace tb
