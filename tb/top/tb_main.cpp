// Top-level testbench of uad_core against the bit-exact model

#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vuad_core.h"
#include "Vuad_core___024root.h"
#include "clocks.h"
#include "frontend.h"
#include "ft245_host.h"
#include "link_driver.h"
#ifdef TB_NETLIST
#include "netlist_scoreboard.h"
#else
#include "probes.h"
#include "scoreboard.h"
#endif
#include "sdram_port.h"
#include "trace_checker.h"
#include "uad_model.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

// First failure wins, later ones are counted
static std::string g_first_failure;
static uint64_t g_failures = 0;
static double g_now_ps = 0;

// Simulator options (+verilator+...) from the command line, for the run with random initial values
static std::vector<const char*> g_verilator_args;

double sim_time_us() { return g_now_ps * 1e-6; }

void fail(const std::string& message) {
  if (g_failures++ == 0) {
    g_first_failure = message;
    fprintf(stderr, "tb: FAIL at %.3f us: %s\n", g_now_ps * 1e-6, message.c_str());
  } else if (g_failures <= 5) {
    fprintf(stderr, "tb: also at %.3f us: %s\n", g_now_ps * 1e-6, message.c_str());
  }
}


#ifndef TB_COLS
#define TB_COLS 4
#endif
#ifndef TB_W
#define TB_W 141
#endif
#ifndef TB_CHIP_CYCLES
#define TB_CHIP_CYCLES 44
#endif

constexpr uint16_t kReportBase = 0x4000;
constexpr int kWindowChips = TB_W;
constexpr int kChipCycles = TB_CHIP_CYCLES;
constexpr double kCoreHz = 1.28e6 * kChipCycles;
constexpr int kSubframeCycles = 6400 * kChipCycles;
constexpr int kCyclesUpptsEnd = 1216 * kChipCycles;
constexpr int kCorrelationBudget = kSubframeCycles / 5 * 4;
constexpr int kReportBudget = kSubframeCycles;
// 3 carriers x 2W positions x 8 / COLS code groups, 128 taps per pass
constexpr int kFullLoadPasses = 3 * 2 * kWindowChips * (8 / TB_COLS);
constexpr int kFullLoadTaps = kFullLoadPasses * 128;
// The model takes a subframe start about 150 ns before the core does
constexpr double kNearStartPs = 300e3;
constexpr double kNearCopyPs = 500e3;
constexpr int64_t kLockMarginSlots = 2;

struct Expectation {
  int mask = -1;
  int join = 0;
  std::map<std::pair<int, int>, int> status;
  bool checked = false;
  std::string origin;
};

// A board reset may also stop one clock (usb, a, b or sdram) from its assertion until restart_ps
// after its release, and its release may coincide with a rising edge of release_clock
struct BoardReset {
  std::string stopped;
  double restart_ps = 0;
  int release_clock = -1;
};

class Harness {
 public:
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vuad_core> dut;
#ifndef TB_NETLIST
  std::unique_ptr<Probes> probes;
#endif
  std::unique_ptr<uad::Detector> model;
  Scheduler scheduler;
  FrontEnd frontend;
  LinkDriver links[2];
  Ft245Host host;
  Scoreboard scoreboard;
  SdramPort sdram;
  LinkRecorder recorder;
  TraceChecker trace;
  TraceReader trace_reader;
  ProbeLog probe_log;

  int clk_core = -1, clk_sdram = -1, clk_usb = -1, clk_link[2] = {-1, -1};
  bool verbose = false;
  bool budget_report = false;
  std::string name;

  // Receiver lock per antenna and the slot of the last word sent to it
  bool receiver_locked[8] = {};
  uint64_t last_word_slot[8] = {};

  // Lock words of every receiver, and at each core subframe start the slot of its SF word and the
  // receivers locked on a word before it
  std::vector<uint64_t> lock_slots[8];
  struct StartSeen {
    uint64_t slot;
    uint64_t sf_slot;
    int locked;
  };
  std::map<uint32_t, StartSeen> starts_seen;

  // Reports
  std::map<uint32_t, Expectation> expectations;
  std::map<uint32_t, double> model_report_time;
  std::vector<uint32_t> reports_read;
  uint64_t reports_compared = 0;
  size_t model_reports_seen = 0;
  double poll_interval_ps = 200e6;
  double next_poll_ps = 0;
  bool reader_busy = false;
  double reader_hold_ps = 0;
  bool refresh_stale = true;
  uint32_t seen[2] = {0, 0};
  uint32_t stale[2] = {0, 0};
  uint32_t head[2] = {0, 0};

  // Checks
  int backlog_limit = -1;
  int overflow_limit = -1;
  std::map<int, int> overflow_limits;  // per antenna, over the default
  int lane_magnitude = -1;
  // Report of the carrier whose passes read the next window (scoreboard.overrun)
  bool overrun_expected = false;
  int overrun_report_words = -1;
  uint64_t min_reports = 1, min_windows = 1, min_lanes = 1, min_metrics = 1, min_levels = 1;
  uint64_t min_detections = 0, min_traces = 0, min_restarts = 0;
  uint64_t detections_compared = 0, traces_checked = 0;

  // Periodic reads, and how many of them ran while a subframe was being processed
  std::vector<uint16_t> watch_addresses;
  double watch_interval_ps = 0;
  double next_watch_ps = 0;
  bool processing = false;
  uint64_t watch_reads = 0, watch_inside = 0, watch_inside_minimum = 0;
  uint64_t watch_near_start = 0, watch_near_start_minimum = 0;
  // Code and weight writes that the register file took right after a settings copy
  double copy_done_ps = -1e18;
  uint64_t bank_writes_after_copy = 0, bank_writes_after_copy_minimum = 0;
  std::deque<double> watch_times;

  // Guard of one carrier in SEQ guard_seq against the start of the next subframe, in core cycles:
  // from its last level tap, after which the guard runs, to its first entry write
  int guard_seq = -1;
  int guard_carrier = 2;
  int guard_cols = 0;  // the lane count at which the overlap is required, 0 for every one
  uint32_t guard_processing = 0;
  uint64_t guard_next_start = 0, guard_last_level = 0, guard_first_entry = 0;

  // Full-load schedule in core cycles: the end of the last collection, the last settings copy, and
  // per processed SEQ its collection end, copy length (-1 without a copy) and last pass
  bool collect_was_running = false;
  uint64_t collection_end = 0, copy_request_cycle = 0, copy_done_cycle = 0;
  struct Schedule {
    uint64_t collection_end = 0;
    long copy_cycles = -1;
    uint64_t last_pass = 0;
  };
  std::map<uint32_t, Schedule> schedules;
  uint32_t schedule_seq = 0;

  // Timed pin events
  std::multimap<double, std::function<void()>> events;

  // Pin changes made in the same evaluation as a clock's rising edge, so that a flop sees the
  // new level and the edge together
  struct EdgeAction {
    int clock;
    double from_ps;
    std::function<void()> action;
  };
  std::vector<EdgeAction> edge_actions;

  void build(uint32_t seed, double ppm, double phase_b_ps, bool sdram_clock) {
    context = std::make_unique<VerilatedContext>();
    if (g_verilator_args.size() > 1) context->commandArgs(int(g_verilator_args.size()), g_verilator_args.data());
    dut = std::make_unique<Vuad_core>(context.get());
    uad::Params params;
    params.cols = TB_COLS;
    params.window_chips = kWindowChips;
    model = std::make_unique<uad::Detector>(params);
#ifdef TB_NETLIST
    configure_netlist();
#else
    probes = std::make_unique<Probes>(dut->rootp);
    model->follow_hardware = true;
#endif
    scoreboard.window_samples = model->params().window_samples();

    clk_core = scheduler.add("core", kCoreHz, 0, 0);
    clk_usb = scheduler.add("usb", 60e6, 0, 3100);
    if (sdram_clock) clk_sdram = scheduler.add("sdram", 100e6, 0, 1700);
    std::mt19937 rng(seed);
    clk_link[0] = scheduler.add("link_a", 120e6, ppm, 500 + (rng() % 4000));
    clk_link[1] = scheduler.add("link_b", 120e6, ppm, 500 + phase_b_ps);
#ifndef TB_NETLIST
    resume_watches[0] = {"the USB domain", "byte", clk_usb, probes->usb_reset_n};
    resume_watches[1] = {"group A", "word", clk_link[0], probes->group_reset_n[0]};
    resume_watches[2] = {"group B", "word", clk_link[1], probes->group_reset_n[1]};
#endif
    for (int g = 0; g < 2; ++g) {
      links[g].group = g;
      links[g].frontend = &frontend;
      for (int link = 0; link < 4; ++link) links[g].bit_offset[link] = int(rng() % 32);
    }
    frontend.seed(seed * 7919u + 1);
    host.seed(seed * 104729u + 3);
    host.execute = [this](HostCommand& command) { execute(command); };

    dut->rst_board_n = 0;
    dut->rst_core_n = 0;
    dut->rst_sdram_n = 0;
    dut->rst_usb_n = 0;
    dut->clk_core = 0;
    dut->clk_usb = 0;
    dut->clk_sdram = 0;
    trace.recorder = &recorder;
    trace.frontend = &frontend;
    trace.probe_log = &probe_log;
    trace.window_samples = model->params().window_samples();
    // Event time ticks as in uad_trace, and the event latency kept the same in time
    for (int tick = 1; tick * 44 < kChipCycles; tick *= 2) trace.event_shift++;
    trace.event_window = 600 * kChipCycles / 44;
    trace_reader.host = &host;
    trace_reader.sdram = &sdram;
    dut->link_clk = 0;
    dut->usb_rxf_n = 1;
    dut->usb_txe_n = 1;
    dut->usb_data_in = 0;
    dut->sdram_dq_in = 0;
    dut->link_data = uint8_t(links[0].pads_for(0) | (links[1].pads_for(0) << 4));
    dut->eval();

    // Verilator applies an asynchronous reset on its edge, so a flop that starts at a random value
    // with its reset already low keeps that value until a clock edge. With random initial values,
    // a few pulses of every clock before time zero let the asserted resets take hold everywhere,
    // as they would at once in silicon, before any check looks at the outputs.
    if (g_verilator_args.size() > 1) {
      for (int pulse = 0; pulse < 8; ++pulse) {
        dut->clk_core = dut->clk_usb = dut->clk_sdram = 1;
        dut->link_clk = 3;
        dut->eval();
        dut->clk_core = dut->clk_usb = dut->clk_sdram = 0;
        dut->link_clk = 0;
        dut->eval();
      }
    }

    events.insert({200e3, [this] { dut->rst_board_n = 1; }});
    events.insert({260e3, [this] { dut->rst_usb_n = 1; }});
    events.insert({300e3, [this] {
                     dut->rst_core_n = 1;
                     dut->rst_sdram_n = 1;
                   }});
  }

  double now_ps() const { return scheduler.now_ps(); }

  uint64_t slot_now() const {
    const Clock& clock = scheduler.clock(clk_link[0]);
    double edge = (now_ps() - clock.origin_ps) / clock.half_period_ps - 1.0;
    double slot = (edge + links[0].bit_offset[0]) / 32.0;
    return slot < 0 ? 0 : uint64_t(slot);
  }

  // Slot in which group A sends sample index sample (first slot at or after it)
  uint64_t slot_of_sample(int64_t sample) const { return uint64_t((sample * 375 + 255) / 256); }

  // Slot of the last front-end SF word at or before a slot
  uint64_t sf_slot_before(uint64_t slot) const {
    int64_t subframe = frontend.subframe_of(int64_t(slot) * 256 / 375);
    while (slot_of_sample(frontend.first_sf + (subframe + 1) * kSamplesPerSubframe) <= slot) ++subframe;
    while (subframe > 0 && slot_of_sample(frontend.first_sf + subframe * kSamplesPerSubframe) > slot) --subframe;
    return slot_of_sample(frontend.first_sf + subframe * kSamplesPerSubframe);
  }

  void step() {
    const std::vector<Edge>& edges = scheduler.next();
    g_now_ps = scheduler.now_ps();
    context->time(uint64_t(g_now_ps));
    bool usb_rise = false, core_rise = false, any = false;
    bool link_rise[2] = {false, false};
    UsbPins pins{};
    for (const Edge& edge : edges) {
      if (!edge.visible) continue;
      any = true;
      if (edge.clock == clk_usb && edge.rising) {
        usb_rise = true;
        pins = usb_pins();
      }
      if (edge.clock == clk_core && edge.rising) core_rise = true;
      for (int g = 0; g < 2; ++g) link_rise[g] |= edge.clock == clk_link[g] && edge.rising;
    }
    bool usb_data = false;
    if (usb_rise) {
      host_byte_taken = !host.rxf_n && !pins.rd_n;
      host_stalled = host.rxf_n && host.byte_queued();
      usb_data = host_byte_taken || (!host.txe_n && !pins.wr_n);
      host.before_rise(pins, usb_in_reset());
    }
    bool link_data[2] = {false, false};
#ifndef TB_NETLIST
    for (int g = 0; g < 2; ++g) link_data[g] = link_rise[g] && probes->link_word_written(g);
#endif

    for (const Edge& edge : edges) {
      if (!edge.visible || !edge.rising) continue;
      for (auto action = edge_actions.begin(); action != edge_actions.end();) {
        if (action->clock == edge.clock && action->from_ps <= now_ps()) {
          auto run = action->action;
          action = edge_actions.erase(action);
          run();
        } else {
          ++action;
        }
      }
    }
    for (const Edge& edge : edges) {
      if (!edge.visible) continue;
      uint8_t level = edge.rising ? 1 : 0;
      if (edge.clock == clk_core) dut->clk_core = level;
      else if (edge.clock == clk_usb) dut->clk_usb = level;
      else if (edge.clock == clk_sdram) dut->clk_sdram = level;
      else if (edge.clock == clk_link[0]) dut->link_clk = uint8_t((dut->link_clk & 2) | level);
      else if (edge.clock == clk_link[1]) dut->link_clk = uint8_t((dut->link_clk & 1) | (level << 1));
#ifdef TB_NETLIST
      else if (edge.clock == clk_ref) dut->clk_ref = level;
#endif
    }
    sdram_edges(edges);
    if (any) dut->eval();
#ifdef TB_NETLIST
    check_sdram_clock(edges);
#else
    watch_resumes(usb_rise, usb_data, link_rise, link_data);
#endif
    follow_receiver_locks();

    for (const Edge& edge : edges) {
      for (int g = 0; g < 2; ++g) {
        if (edge.clock != clk_link[g]) continue;
        uint64_t index = scheduler.clock(edge.clock).edge_count - 1;
        links[g].edge_done(index, edge.visible, [this](int antenna, uint32_t word, uint64_t slot) {
          model->push_word(antenna, word, slot);
          last_word_slot[antenna] = slot;
          recorder.word(antenna, word, slot, receiver_locked[antenna]);
          follow_fault_trigger(antenna, slot);
          if (antenna == 0 && (slot & 63) == 0) {
            model->advance(slot);
#ifdef TB_NETLIST
            follow_model_locks(slot);
#endif
          }
        });
        uint8_t pads = links[g].pads_for(index + 1);
        dut->link_data = uint8_t(g == 0 ? (dut->link_data & 0xF0) | pads : (dut->link_data & 0x0F) | (pads << 4));
      }
    }
    if (core_rise) core_cycle();
    if (usb_rise) {
      host.after_rise(usb_pins());
      usb_edge_watch();
      run_byte_actions();
      dut->usb_rxf_n = host.rxf_n;
      dut->usb_txe_n = host.txe_n;
      dut->usb_data_in = host.data_in;
    }

    while (!events.empty() && events.begin()->first <= now_ps()) {
      auto action = events.begin()->second;
      events.erase(events.begin());
      action();
    }
    if (!watch_addresses.empty() && now_ps() >= next_watch_ps) {
      next_watch_ps = now_ps() + watch_interval_ps;
      send_watch();
    }
    if (now_ps() >= next_poll_ps) {
      next_poll_ps = now_ps() + poll_interval_ps;
#ifndef TB_NETLIST
      poll_reports();
#endif
      watch_host();
    }
  }

  // A bridge or register file that stops answering shows up here rather than as a time-out
  uint64_t watched_replies = 0;
  double last_progress_ps = 0;
  void watch_host() {
    // A long trace reply is progress byte by byte
    uint64_t progress = host.replies + host.bytes_from_device;
    if (progress != watched_replies || host.outstanding() == 0 || dut->rst_core_n == 0 ||
        scheduler.clock(clk_usb).stopped) {
      watched_replies = progress;
      last_progress_ps = now_ps();
    } else if (now_ps() - last_progress_ps > 2e9) {
      fail("host: no reply for 2 ms with " + std::to_string(host.outstanding()) + " commands outstanding");
      last_progress_ps = now_ps();
    }
  }

  // A stopped clock that returns is either resumed or its domain is reset before the domain takes
  // anything, never both. From each restart until the clock stops again, or until the testbench
  // resets the domain itself, the domain reset may assert only if no byte has crossed the USB pins
  // (either way) or no word has entered a link FIFO of the group since the restart. A transfer at
  // the first rising edge after the restart was offered before the stop (a strobe held at the pins,
  // a word held at the FIFO's write port), which the specification takes as the end of the transfer
  // that the stop interrupted, so it does not count.
  struct ResumeWatch {
    std::string domain;
    std::string data;
    int clock = -1;
    const CData* reset_n = nullptr;
    bool stopped = false;
    bool open = false;
    bool released = false;
    double stop_ps = 0, restart_ps = 0, data_ps = -1;
    uint64_t restarts = 0, resets = 0, edges = 0;
  };
  ResumeWatch resume_watches[3];

  void domain_reset_by_testbench(int index) { resume_watches[index].open = false; }

  void watch_resumes(bool usb_rise, bool usb_data, const bool link_rise[2], const bool link_data[2]) {
    for (int index = 0; index < 3; ++index) {
      ResumeWatch& watch = resume_watches[index];
      if (!watch.reset_n) continue;
      bool stopped = scheduler.clock(watch.clock).stopped;
      if (stopped && !watch.stopped) {
        watch.open = false;
        watch.stop_ps = now_ps();
      }
      bool released = *watch.reset_n != 0;
      if (!stopped && watch.stopped) {
        watch.open = true;
        watch.restart_ps = now_ps();
        watch.data_ps = -1;
        watch.edges = 0;
        ++watch.restarts;
        if (!watch.released) ++watch.resets;
      }
      watch.stopped = stopped;
      bool rise = index == 0 ? usb_rise : link_rise[index - 1];
      bool data = index == 0 ? usb_data : link_data[index - 1];
      if (watch.open && rise) ++watch.edges;
      if (watch.open && data && watch.edges > 1 && watch.data_ps < 0) watch.data_ps = now_ps();
      if (watch.open && watch.released && !released) {
        ++watch.resets;
        if (watch.data_ps >= 0) {
          char text[240];
          snprintf(text, sizeof text,
                   "clock watch: %s took a %s %.3f us after its clock returned from a stop of %.3f us, and its "
                   "domain reset asserted %.3f us after the return",
                   watch.domain.c_str(), watch.data.c_str(), (watch.data_ps - watch.restart_ps) * 1e-6,
                   (watch.restart_ps - watch.stop_ps) * 1e-6, (now_ps() - watch.restart_ps) * 1e-6);
          fail(text);
        } else if (verbose) {
          printf("tb: %.3f us %s reset %.3f us after its clock returned from a stop of %.3f us\n", now_ps() * 1e-6,
                 watch.domain.c_str(), (now_ps() - watch.restart_ps) * 1e-6, (watch.restart_ps - watch.stop_ps) * 1e-6);
        }
        watch.open = false;
      }
      watch.released = released;
    }
  }

#ifdef TB_NETLIST
  // The netlist has no internal signals. The model runs on its own instants, a host command
  // reaches it when its last byte leaves the host, and reports are read on the interrupt alone,
  // so a case must keep its accesses clear of subframe and processing starts.
  int clk_ref = -1;
  uint64_t sdram_clock_errors = 0;

  void configure_netlist() {
    model->follow_hardware = false;
    model->record_windows = false;
    model->record_lanes = false;
    model->record_metrics = false;
    clk_ref = scheduler.add("ref", 10e6, 0, 700);
    dut->clk_ref = 0;
    refresh_stale = false;
    host.on_sent = [this](const CommandPtr& command) {
      host.executed(command->write, command->address, command->data, slot_now());
    };
  }

  bool usb_in_reset() const { return dut->rst_usb_n == 0; }

  // The trace recorder counts a word as locked once the model's receiver has locked
  void follow_model_locks(uint64_t slot) {
    uint32_t status = 0;
    model->read(0x0004, &status, slot);
    for (int a = 0; a < 8; ++a) {
      bool locked = (status >> a) & 1u;
      if (locked != receiver_locked[a]) recorder.lock_changed(a, locked);
      receiver_locked[a] = locked;
    }
  }

  void follow_receiver_locks() {}

  // The SDRAM clock pin leaves through the output DDR cell and must be clk_sdram inverted
  bool sdram_clock_seen = false;
  void check_sdram_clock(const std::vector<Edge>& edges) {
    for (const Edge& edge : edges) {
      if (!edge.visible || edge.clock != clk_sdram) continue;
      if (sdram_clock_seen && dut->sdram_clk == (edge.rising ? 1 : 0) && sdram_clock_errors++ == 0)
        fail("sdram: the clock pin is not clk_sdram inverted");
      if (edge.rising) sdram_clock_seen = true;
    }
  }
#else
  bool usb_in_reset() const { return dut->rst_usb_n == 0 || *probes->usb_reset_n == 0; }

  // A receiver locks a few link clocks after the last bit of its lock word, well before the next
  // word ends, so the lock word is the last one handed over. This runs before the words of the
  // current edge are handed over.
  void follow_receiver_locks() {
    for (int a = 0; a < 8; ++a) {
      bool locked = *probes->receiver_locked[a] != 0;
      if (locked != receiver_locked[a]) recorder.lock_changed(a, locked);
      if (locked && !receiver_locked[a]) {
        lock_slots[a].push_back(last_word_slot[a]);
        if (verbose) printf("tb: %.3f us antenna %d locked on the word of slot %llu\n", now_ps() * 1e-6, a,
                            (unsigned long long)last_word_slot[a]);
        if (!model->link_locked(a, last_word_slot[a])) {
          fail("link: antenna " + std::to_string(a) + " locked on the word of slot " +
               std::to_string(last_word_slot[a]) + ", which the model's lock rule does not allow");
        }
      }
      receiver_locked[a] = locked;
    }
  }

  // Processing steps of the sequencer. They come ahead of a command taken in the same cycle,
  // because the register file executes that command one cycle later.
  void hardware_step(uad::Detector::Step step, uint32_t seq = 0, int carrier = 0, int code = 0) {
    std::string why = model->hardware_step(step, slot_now(), seq, carrier, code);
    if (!why.empty()) fail("sequencer: " + why);
  }

  void follow_processing() {
    using Step = uad::Detector::Step;
    if (*probes->subframe_start) {
      if (verbose) printf("tb: %.3f us SEQ %u starts at slot %llu\n", now_ps() * 1e-6, *probes->seq + 1,
                          (unsigned long long)slot_now());
      hardware_step(Step::kSubframeStart, *probes->seq + 1);
      uint64_t sf_slot = sf_slot_before(slot_now());
      int locked = 0;
      for (int a = 0; a < 8; ++a) locked |= (receiver_locked[a] && !lock_slots[a].empty() && lock_slots[a].back() < sf_slot) << a;
      starts_seen[*probes->seq + 1] = {slot_now(), sf_slot, locked};
      if (guard_seq >= 0 && *probes->seq == uint32_t(guard_seq)) guard_next_start = core_cycle_index;
      for (double time : watch_times) watch_near_start += now_ps() - time < kNearStartPs;
      watch_times.clear();
    }
    if (collect_was_running && !*probes->collect_running) collection_end = core_cycle_index;
    collect_was_running = *probes->collect_running;
    if (*probes->copy_request) copy_request_cycle = core_cycle_index;
    if (*probes->res_valid && schedules.count(schedule_seq)) schedules[schedule_seq].last_pass = core_cycle_index;
    if (*probes->copy_done) {
      copy_done_cycle = core_cycle_index;
      copy_done_ps = now_ps();
      hardware_step(Step::kCopyDone);
    }
    if (*probes->report_clear) {
      processing = true;
      if (verbose) printf("tb: %.3f us SEQ %u processing starts at slot %llu\n", now_ps() * 1e-6, *probes->proc_seq,
                          (unsigned long long)slot_now());
      hardware_step(Step::kBegin, *probes->proc_seq);
      schedule_seq = *probes->proc_seq;
      Schedule& schedule = schedules[schedule_seq];
      schedule.collection_end = collection_end;
      if (copy_request_cycle > collection_end && copy_done_cycle > copy_request_cycle)
        schedule.copy_cycles = long(copy_done_cycle - copy_request_cycle);
      guard_processing = *probes->proc_seq;
    }
    if (guard_processing == uint32_t(guard_seq)) {
      if (*probes->lvl_valid && *probes->lvl_carrier == guard_carrier) guard_last_level = core_cycle_index;
      if (*probes->entry_write && *probes->entry_taken && *probes->entry_carrier == guard_carrier && !guard_first_entry)
        guard_first_entry = core_cycle_index;
    }
    if (*probes->entry_write && *probes->entry_taken) hardware_step(Step::kEntry, 0, *probes->entry_carrier, *probes->entry_code);
    if (*probes->header_write && *probes->header_taken) {
      processing = false;
      hardware_step(Step::kHeader);
    }
  }
#endif

  // A round is skipped while the host is still busy with the last ones, so that a stalled bridge
  // does not pile up reads
  void send_watch() {
    if (host.outstanding() > 4 * watch_addresses.size()) return;
    for (uint16_t address : watch_addresses) {
      auto command = host.send(false, address, 0, "watch read");
      command->watch = true;
    }
  }

  UsbPins usb_pins() const {
    return {dut->usb_rd_n != 0, dut->usb_wr_n != 0, dut->usb_oe_n != 0, dut->usb_data_oe != 0, dut->usb_data_out};
  }

  // Group stops written in a stimulus scenario become stops of the forwarded clock
  uint64_t core_cycles = 0;
  bool frames_stopped[2] = {false, false};
  void follow_frame_stops() {
    uint64_t slot = slot_now();
    for (int g = 0; g < 2; ++g) {
      bool stopped = frontend.frames->group_stopped(g, slot);
      if (stopped == frames_stopped[g]) continue;
      frames_stopped[g] = stopped;
      if (verbose) printf("tb: %.3f us group %c clock %s\n", now_ps() * 1e-6, 'A' + g, stopped ? "stops" : "restarts");
      if (stopped) {
        scheduler.stop(clk_link[g]);
        link_down(g);
      } else {
        scheduler.start(clk_link[g], now_ps());
      }
    }
  }

  bool taken_write = false;
  uint16_t taken_addr = 0;
  uint32_t taken_wdata = 0;

  void core_cycle() {
    ++core_cycle_index;
    follow_trace_triggers();
    core_edge_watch();
    probe_log.take(*model);
    if (frontend.frames && (++core_cycles & 63) == 0) follow_frame_stops();
#ifndef TB_NETLIST
    if (dut->rst_core_n) follow_processing();
    if (verbose && *probes->rsp_valid && *probes->rsp_ready) {
      printf("host: %10.3f us response from the register file, %s 0x%08x\n", now_ps() * 1e-6,
             *probes->rsp_write ? "write" : "read", *probes->rsp_rdata);
    }
    // The register file takes a command at once and executes it after its check state, by which
    // time the port can hold the next one (a soft reset write gets no reply)
    if (*probes->cmd_go) {
      host.executed(taken_write, taken_addr, taken_wdata, slot_now());
    }
    if (*probes->cmd_valid && *probes->cmd_ready) {
      taken_write = *probes->cmd_write != 0;
      taken_addr = *probes->cmd_addr;
      taken_wdata = *probes->cmd_wdata;
    }
    scoreboard.cycle(*probes, *model);
#endif
    if (model->reports.size() != model_reports_seen) {
      for (size_t index = model_reports_seen; index < model->reports.size(); ++index) {
        model_report_time[model->reports[index].seq] = now_ps();
      }
      model_reports_seen = model->reports.size();
    }
    if (dut->irq && !reader_busy) poll_reports();
  }

  // Model side of one host access, at the instant the register file takes it
  void execute(HostCommand& command) {
    uint64_t slot = slot_now();
    if (command.inside_burst && host.trace_reply_bytes() == 0)
      fail("host: " + command.origin + " executed with no trace reply arriving");
    if (command.expect_reads_open >= 0) {
#ifdef TB_NETLIST
      fail("host: " + command.origin + " asks for the bridge's open reads, which the netlist build cannot see");
#else
      if (int(*probes->usb_reads_open) != command.expect_reads_open)
        fail("host: " + command.origin + " executed with " + std::to_string(int(*probes->usb_reads_open)) +
             " status-0 trace reads open in the bridge");
#endif
    }
    uint16_t page = command.address & 0xFF00;
    bool bank_write = command.write && (page == 0x1000 || page == 0x2000);
    if (bank_write && now_ps() - copy_done_ps < kNearCopyPs) ++bank_writes_after_copy;
    if (command.watch) {
      ++watch_reads;
      if (processing) ++watch_inside;
      watch_times.push_back(now_ps());
      while (now_ps() - watch_times.front() > kNearStartPs) watch_times.pop_front();
    }
    if (!command.soft_reset && is_trace_register(command.address)) {
      trace_access(command, slot);
      return;
    }
    model->advance(slot);
    if (command.soft_reset) {
      if (verbose) printf("tb: %.3f us soft reset\n", now_ps() * 1e-6);
      model->soft_reset(slot);
      core_reset_side_effects();
      return;
    }
    if (command.write) {
      command.model_status = int(model->write(command.address, command.data, slot));
      if (command.address == 0x0002 && (command.data & 6u)) {
        for (int g = 0; g < 2; ++g) {
          if (!(command.data & (2u << g))) continue;
          link_down(g);
          domain_reset_by_testbench(1 + g);
        }
      }
      if (command.address == 0x0008) {
        for (int a = 0; a < 8; ++a) {
          if (command.data & (1u << a)) model->force_overflow(a, slot);
        }
      }
    } else {
      uint32_t data = 0;
      command.model_status = int(model->read(command.address, &data, slot));
      command.model_data = data;
    }
  }

  void link_down(int group) {
    uint64_t slot = slot_now();
    for (int a = 4 * group; a < 4 * group + 4; ++a) model->link_down(a, slot);
  }

  // Replies of reads queued before a reset may be dropped, so the reader keeps clear of resets
  // to avoid mistaking a dropped poll for a later read
  void hold_reader(double microseconds) { reader_hold_ps = std::max(reader_hold_ps, now_ps() + microseconds * 1e6); }

  void core_reset_side_effects() {
    processing = false;
    reader_hold_ps = now_ps() + 30e6;
    host.core_reset();
    scoreboard.reset(*model);
    model->reports.clear();
    model_reports_seen = 0;
    model_report_time.clear();
    reader_busy = false;
    refresh_stale = true;
    seen[0] = seen[1] = 0;
  }

  // Report reader: as a host would, on the interrupt or by polling h0 of both slots
  void poll_reports() {
    if (reader_busy || dut->rst_core_n == 0 || now_ps() < reader_hold_ps) return;
    reader_busy = true;
    for (int s = 0; s < 2; ++s) {
      auto command = host.send(false, uint16_t(kReportBase + s * 0x100), 0, "report h0 poll");
      command->on_drop = [this](const HostCommand&) { reader_busy = false; };
      command->on_reply = [this, s](const HostCommand&, int, uint32_t data) {
        head[s] = data;
        if (s == 1) decide();
      };
    }
  }

  void decide() {
    if (refresh_stale) {
      stale[0] = head[0];
      stale[1] = head[1];
      refresh_stale = false;
      reader_busy = false;
      return;
    }
    int slot = -1;
    for (int s = 0; s < 2; ++s) {
      if (head[s] == 0 || head[s] == seen[s] || head[s] == stale[s]) continue;
      if (slot < 0 || head[s] < head[slot]) slot = s;
    }
    if (slot < 0) {
      reader_busy = false;
      return;
    }
    uint32_t seq = head[slot];
    if ((seq & 1u) != uint32_t(slot)) {
      fail("report: slot " + std::to_string(slot) + " holds SEQ " + std::to_string(seq));
      reader_busy = false;
      seen[slot] = seq;
      return;
    }
    if (!dut->irq) fail("report: SEQ " + std::to_string(seq) + " is in the table but irq is low");
    read_report(slot, seq);
  }

  void read_report(int slot, uint32_t seq) {
    auto words = std::make_shared<std::vector<uint32_t>>(100, 0);
    uint16_t base = uint16_t(kReportBase + slot * 0x100);
    std::vector<uint16_t> addresses = {uint16_t(base + 1), uint16_t(base + 2), uint16_t(base + 3)};
    for (int index = 0; index < 96; ++index) addresses.push_back(uint16_t(base + 0x10 + index));
    addresses.push_back(base);
    for (size_t index = 0; index < addresses.size(); ++index) {
      auto command = host.send(false, addresses[index], 0, "report read");
      // h2 and h3 are the hardware's own cycle counts, and the entries of a carrier whose passes read
      // the next window are judged as a whole in compare_report
      bool spoiled = overrun_expected && seq == scoreboard.overrun.seq && index >= 3 && index < 99 &&
                     int(index - 3) / 32 == scoreboard.overrun.carrier;
      command->check_data = index != 1 && index != 2 && !spoiled;
      command->on_drop = [this](const HostCommand&) { reader_busy = false; };
      bool last = index + 1 == addresses.size();
      command->on_reply = [this, words, index, last, slot, seq](const HostCommand&, int, uint32_t data) {
        (*words)[index] = data;
        if (!last) return;
        seen[slot] = seq;
        compare_report(seq, *words);
        auto ack = host.send(true, 0x000A, 1, "REPORT_ACK");
        ack->on_drop = [this](const HostCommand&) { reader_busy = false; };
        ack->on_reply = [this](const HostCommand&, int, uint32_t) { reader_busy = false; };
      };
    }
  }

  void compare_report(uint32_t seq, const std::vector<uint32_t>& words) {
    reports_read.push_back(seq);
    char text[240];
    if (words[99] != seq) {
      snprintf(text, sizeof text, "report: h0 changed from %u to %u while the slot was read", seq, words[99]);
      fail(text);
      return;
    }
    const uad::SubframeReport* expected = nullptr;
    for (const auto& report : model->reports) {
      if (report.seq == seq) expected = &report;
    }
    if (!expected) {
      fail("report: RTL SEQ " + std::to_string(seq) + " has no model report");
      return;
    }
    uint32_t h1 = uint32_t(expected->config) | (uint32_t(expected->antenna_mask) << 8) |
                  (uint32_t(expected->carriers & 7) << 16);
    if (words[0] != h1) {
      snprintf(text, sizeof text, "report: SEQ %u h1 RTL 0x%08x (config %u mask 0x%02x carriers 0x%x), model 0x%08x",
               seq, words[0], words[0] & 0xFF, (words[0] >> 8) & 0xFF, (words[0] >> 16) & 7, h1);
      fail(text);
      return;
    }
    const auto& overrun = scoreboard.overrun;
    bool spoiled_report = overrun_expected && seq == overrun.seq;
    if (spoiled_report) overrun_report_words = 0;
    for (int c = 0; c < 3; ++c) {
      for (int k = 0; k < 8; ++k) {
        std::array<uint32_t, 4> model_words{};
        if (expected->enabled[c * 8 + k]) model_words = expected->entries[c][k].words();
        for (int i = 0; i < 4; ++i) {
          uint32_t actual = words[3 + (c * 8 + k) * 4 + i];
          if (actual != model_words[i] && spoiled_report && c == overrun.carrier) {
            ++overrun_report_words;
            continue;
          }
          if (actual != model_words[i]) {
            snprintf(text, sizeof text, "report: SEQ %u carrier %d code %d word %d: RTL 0x%08x, model 0x%08x", seq,
                     c, k, i, actual, model_words[i]);
            fail(text);
            return;
          }
        }
      }
    }
    if (spoiled_report) {
      printf("tb: overrun report SEQ %u carrier %d: %d entry words differ from the model\n", seq, overrun.carrier,
             overrun_report_words);
      if (overrun_report_words == 0) {
        fail("overrun: report SEQ " + std::to_string(seq) + " carrier " + std::to_string(overrun.carrier) +
             " equals the model's although its passes read the next window");
        return;
      }
    }
    reports_compared++;
    for (int c = 0; c < 3; ++c)
      for (int k = 0; k < 8; ++k)
        if (expected->enabled[c * 8 + k] && expected->entries[c][k].status != 0) ++detections_compared;

    int cycles = int(words[1]);
    int correlation = int(words[2]);
    if (verbose || budget_report) {
      printf("tb: report SEQ %u mask 0x%02x carriers 0x%x, h2 %d cycles, h3 %d cycles\n", seq, expected->antenna_mask,
             expected->carriers, cycles, correlation);
      for (int c = 0; c < 3; ++c)
        for (int k = 0; k < 8; ++k)
          if (expected->enabled[c * 8 + k] && expected->entries[c][k].status != 0)
            printf("tb:   carrier %d code %d status %d T8 %d\n", c, k, expected->entries[c][k].status,
                   expected->entries[c][k].timing);
    }
    if (budget_report && expected->carriers == 7) {
      int after_uppts = cycles - kCyclesUpptsEnd;
      printf("tb: budget SEQ %u correlation %d of %d cycles (%.1f %% of the subframe), reports %d cycles after "
             "UpPTS end, limit %d\n",
             seq, correlation, kCorrelationBudget, 100.0 * correlation / kSubframeCycles, after_uppts, kReportBudget);
      printf("tb: budget COLS %d, full load %d passes, %d taps, %d cycles with the pass boundaries\n", TB_COLS,
             kFullLoadPasses, kFullLoadTaps, kFullLoadPasses * 129);
      if (correlation > kCorrelationBudget) fail("budget: correlation cycles over 80 % of a subframe");
      if (correlation < kFullLoadTaps) fail("budget: fewer correlation cycles than the full load's taps");
      if (after_uppts > kReportBudget) fail("budget: reports later than one subframe after UpPTS end");
      // The settings copy lies between the collection end and the array start, so the 80 % must
      // hold from the collection end, in a subframe that processes a commit
      auto schedule = schedules.find(seq);
      if (schedule == schedules.end() || !schedule->second.collection_end || !schedule->second.last_pass) {
        fail("budget: SEQ " + std::to_string(seq) + " has no collection end or no last pass");
      } else {
        long span = long(schedule->second.last_pass - schedule->second.collection_end);
        printf("tb: budget SEQ %u collection end to last pass %ld of %d cycles (%.1f %% of the subframe), "
               "settings copy %ld cycles\n",
               seq, span, kCorrelationBudget, 100.0 * span / kSubframeCycles, schedule->second.copy_cycles);
        if (schedule->second.copy_cycles < 0) fail("budget: no settings copy before the processing start");
        if (span > kCorrelationBudget) fail("budget: collection end to last pass over 80 % of a subframe");
      }
      budget_checked = true;
    }

    auto found = expectations.find(seq);
    if (found != expectations.end()) {
      Expectation& expectation = found->second;
      expectation.checked = true;
      int mask = expectation.mask;
      if (expectation.join) mask |= joined_links(seq, expectation);
      if (mask >= 0 && expected->antenna_mask != mask) {
        snprintf(text, sizeof text, "report: SEQ %u mask 0x%02x, scenario expects 0x%02x (%s)", seq,
                 expected->antenna_mask, mask, expectation.origin.c_str());
        fail(text);
      }
      for (const auto& [key, status] : expectation.status) {
        int actual = expected->enabled[key.first * 8 + key.second] ? expected->entries[key.first][key.second].status : -1;
        if (actual != status) {
          snprintf(text, sizeof text, "report: SEQ %u carrier %d code %d status %d, scenario expects %d (%s)", seq,
                   key.first, key.second, actual, status, expectation.origin.c_str());
          fail(text);
        }
      }
    }
  }

  bool budget_checked = false;

  // Links of a relocking set that join the mask of SEQ seq: those that locked on a word before the
  // SF word of SEQ seq - 1, so that they were PENDING at it and FRAMED at the next. The start must
  // split the set. A lock word within kLockMarginSlots of the SF word leaves the order undecided,
  // because the slot of the SF word is rounded from its sample.
  int joined_links(uint32_t seq, const Expectation& expectation) {
    auto found = starts_seen.find(seq - 1);
    if (found == starts_seen.end()) {
      fail("report: start of SEQ " + std::to_string(seq - 1) + " not seen for the links joining SEQ " +
           std::to_string(seq) + " (" + expectation.origin + ")");
      return 0;
    }
    const StartSeen& start = found->second;
    if (start.slot - start.sf_slot > 8) {
      fail("report: the start of SEQ " + std::to_string(seq - 1) + " at slot " + std::to_string(start.slot) +
           " is no SF word (" + expectation.origin + ")");
      return 0;
    }
    int joined = start.locked & expectation.join;
    std::string distances;
    for (int a = 0; a < 8; ++a) {
      if (!(expectation.join >> a & 1)) continue;
      int64_t nearest = INT64_MAX;
      for (uint64_t slot : lock_slots[a]) {
        int64_t distance = int64_t(slot) - int64_t(start.sf_slot);
        if (std::llabs(distance) < std::llabs(nearest)) nearest = distance;
      }
      if (nearest == INT64_MAX) {
        fail("report: antenna " + std::to_string(a) + " never locked (" + expectation.origin + ")");
        return 0;
      }
      distances += " " + std::to_string(a) + ":" + std::to_string(nearest);
      if (std::llabs(nearest) < kLockMarginSlots) {
        fail("report: antenna " + std::to_string(a) + " locked " + std::to_string(nearest) + " slots from the SF word of SEQ " +
             std::to_string(seq - 1) + ", too close to tell the order (" + expectation.origin + ")");
      }
    }
    printf("tb: %s SEQ %u SF word at slot %llu, lock words of antennas 0x%02x at%s slots from it, joining SEQ %u 0x%02x\n",
           name.c_str(), seq - 1, (unsigned long long)start.sf_slot, expectation.join, distances.c_str(), seq, joined);
    if (joined == 0 || joined == expectation.join) {
      char text[200];
      snprintf(text, sizeof text, "report: the start of SEQ %u does not split the relock of antennas 0x%02x (%s)", seq - 1,
               expectation.join, expectation.origin.c_str());
      fail(text);
    }
    return joined;
  }

  bool report_read(uint32_t seq) const {
    for (uint32_t value : reports_read)
      if (value == seq) return true;
    return false;
  }

  void finish() {
    host.finish();
    trace_finish();
    scoreboard.finish(*model);
    for (const auto& [seq, time] : model_report_time) {
      if (!report_read(seq) && now_ps() - time > 2e9) {
        fail("report: model report SEQ " + std::to_string(seq) + " never appeared in the RTL table");
        break;
      }
    }
    for (const auto& [seq, expectation] : expectations) {
      if (!expectation.checked) fail("report: SEQ " + std::to_string(seq) + " expected but never read");
    }
    for (int a = 0; a < 8; ++a) {
      if (backlog_limit >= 0 && scoreboard.max_backlog[a] > backlog_limit) {
        fail("backlog: antenna " + std::to_string(a) + " reached " + std::to_string(scoreboard.max_backlog[a]) +
             ", limit " + std::to_string(backlog_limit));
      }
      int limit = overflow_limits.count(a) ? overflow_limits[a] : overflow_limit;
      if (limit >= 0 && int(scoreboard.overflow_events[a]) > limit) {
        fail("backlog: antenna " + std::to_string(a) + " overflowed " +
             std::to_string(scoreboard.overflow_events[a]) + " times");
      }
    }
    if (lane_magnitude >= 0 && scoreboard.largest_lane != lane_magnitude) {
      fail("lanes: largest magnitude " + std::to_string(scoreboard.largest_lane) + ", scenario expects " +
           std::to_string(lane_magnitude));
    }
    if (budget_report && !budget_checked) fail("budget: no full-load report was read");
    if (overrun_expected && (!scoreboard.overrun.judged || overrun_report_words < 0))
      fail("overrun: SEQ " + std::to_string(scoreboard.overrun.seq) + " was not processed and read");
    if (guard_seq >= 0) {
      std::string which = "carrier " + std::to_string(guard_carrier) + " of SEQ " + std::to_string(guard_seq);
      if (!guard_next_start || !guard_last_level || !guard_first_entry) {
        fail("guard: the start of the next subframe or the guard of " + which + " was not seen");
      } else {
        printf("tb: %s guard of %s from %lld to %lld cycles after the start of SEQ %d\n", name.c_str(), which.c_str(),
               (long long)(guard_last_level - guard_next_start), (long long)(guard_first_entry - guard_next_start),
               guard_seq + 1);
        // With fewer lanes the resolver's tail is shorter in chips, so the overlap that the case
        // needs at one lane count may not happen at another, where the race cannot arise either
        bool required_here = guard_cols == 0 || guard_cols == TB_COLS;
        if (guard_last_level <= guard_next_start) {
          if (required_here) fail("guard: " + which + " began before the next subframe start");
          else printf("tb: %s guard of %s ends before the next subframe start at COLS %d, required at COLS %d only\n",
                      name.c_str(), which.c_str(), TB_COLS, guard_cols);
        }
      }
    }
    if (watch_inside < watch_inside_minimum) {
      fail("watch: " + std::to_string(watch_inside) + " of " + std::to_string(watch_reads) +
           " reads ran during processing, scenario needs " + std::to_string(watch_inside_minimum));
    }
    if (watch_near_start < watch_near_start_minimum) {
      fail("watch: " + std::to_string(watch_near_start) + " of " + std::to_string(watch_reads) +
           " reads ran just before a subframe start, scenario needs " + std::to_string(watch_near_start_minimum));
    }
    if (bank_writes_after_copy < bank_writes_after_copy_minimum) {
      fail("watch: " + std::to_string(bank_writes_after_copy) + " code or weight writes ran just after a settings copy, "
           "scenario needs " + std::to_string(bank_writes_after_copy_minimum));
    }
    if (bank_writes_after_copy_minimum) {
      printf("tb: %s code or weight writes just after a settings copy %llu\n", name.c_str(),
             (unsigned long long)bank_writes_after_copy);
    }
    for (const ResumeWatch& watch : resume_watches) {
      if (watch.restarts)
        printf("tb: %s clock restarts of %s %llu, in reset or reset after %llu of them\n", name.c_str(), watch.domain.c_str(),
               (unsigned long long)watch.restarts, (unsigned long long)watch.resets);
    }
    if (watch_reads) {
      printf("tb: %s watch reads %llu, %llu during processing, %llu just before a subframe start\n", name.c_str(),
             (unsigned long long)watch_reads, (unsigned long long)watch_inside, (unsigned long long)watch_near_start);
    }
    uint64_t restarts = 0;
    for (const ResumeWatch& watch : resume_watches) restarts += watch.restarts;
    const TapCounts& counts = scoreboard.counts;
    struct Minimum {
      const char* what;
      uint64_t seen, wanted;
    } minimums[] = {{"reports", reports_compared, min_reports}, {"detections", detections_compared, min_detections},
                    {"trace read-backs", traces_checked, min_traces}, {"windows", counts.windows, min_windows},
                    {"lane results", counts.lanes, min_lanes},   {"metrics", counts.metrics, min_metrics},
                    {"levels", counts.levels, min_levels}, {"clock restarts", restarts, min_restarts}};
    for (const Minimum& minimum : minimums) {
      if (minimum.seen < minimum.wanted) {
        fail(std::string("nothing to compare: ") + std::to_string(minimum.seen) + " " + minimum.what +
             " compared, scenario needs " + std::to_string(minimum.wanted));
      }
    }
  }

  // Trace memory, trace registers and whole-board resets

  uint32_t trace_mode = 0;
  bool trace_used = false;
  int expect_initializations = -1;

  // The DQ input registers capture on the rising edge of clk_sdram. The testbench has no board,
  // so the part's clock edge is clk_sdram's falling edge, and the pins are read 6.0 ns before the
  // capture edge, which is the round trip S of the SDRAM I/O budget.
  static constexpr double kReadRoundTripPs = 6000;

  void sdram_edges(const std::vector<Edge>& edges) {
    for (const Edge& edge : edges) {
      if (!edge.visible || edge.clock != clk_sdram) continue;
      if (edge.rising) sdram.capture_edge(*dut, now_ps() - kReadRoundTripPs);
      else sdram.part_edge(*dut, now_ps());
    }
  }

  // Trigger instants. SEQ takes its new number in the cycle after the sequencer's subframe start,
  // and TRACE_TRIG_SAMPLE counts from that cycle. A trace write reaches uad_trace
  // kTraceWriteCycles after the register file takes it, and FORCE_TRIGGER triggers there. An
  // immediate trigger comes kImmediateCycles after the ARM write, and a detection trigger in the
  // cycle of the accepted entry's write.
  static constexpr int kTraceWriteCycles = 1;
  static constexpr int kImmediateCycles = 1;
  static constexpr int kDetectionCycles = 0;
  uint64_t core_cycle_index = 0;
  uint32_t seq_now = 0;
  std::map<uint32_t, uint64_t> seq_start_cycles;
  int trace_state = 0;  // 1 armed, 2 triggered, 0 otherwise
  uint32_t trace_trigger_seq = 0;
  uint64_t trigger_due = 0;
  std::string trigger_due_kind;
  int trigger_due_tolerance = 0;
  std::map<int, std::set<uint64_t>> trigger_fault_slots;  // bad words on masked links

  int trigger_kind() const { return int((trace_mode >> 1) & 3); }

  void trigger_at(uint64_t cycle, const std::string& kind, int tolerance = 0) {
    if (trace_state != 1 || trigger_due) return;
    trigger_due = cycle;
    trigger_due_kind = kind;
    trigger_due_tolerance = tolerance;
  }

#ifdef TB_NETLIST
  // The netlist shows neither SEQ nor the trigger cycle, so a due trigger is taken at its estimated
  // cycle and only what the host reads is checked
  void follow_trace_triggers() {
    if (!trigger_due || core_cycle_index < trigger_due) return;
    TriggerInstant& instant = trace.trigger;
    instant = TriggerInstant();
    instant.taken = true;
    instant.seen = false;
    instant.cycle = core_cycle_index;
    instant.slot = slot_now();
    instant.kind = trigger_due_kind;
    trace_state = 2;
    trigger_due = 0;
  }
#else
  void follow_trace_triggers() {
    if (!*probes->regfile_rst_n) {
      seq_now = 0;
      seq_start_cycles.clear();
      trace_state = 0;
      trigger_due = 0;
      return;
    }
    if (*probes->seq != seq_now) {
      seq_now = *probes->seq;
      seq_start_cycles[seq_now] = core_cycle_index;
      if (trigger_kind() == 1 && seq_now == trace_trigger_seq) trigger_at(core_cycle_index, "subframe");
    }
    if (trigger_kind() == 2 && *probes->entry_write && *probes->entry_taken && !model->reports.empty()) {
      const uad::ReportEntry& entry = model->reports.back().entries[*probes->entry_carrier][*probes->entry_code];
      if (entry.status == 1) trigger_at(core_cycle_index + kDetectionCycles, "detection");
    }
    if (trigger_due && core_cycle_index >= trigger_due) {
      TriggerInstant& instant = trace.trigger;
      instant.taken = true;
      instant.cycle = core_cycle_index;
      instant.seq = seq_now;
      auto start = seq_start_cycles.find(seq_now);
      instant.known = start != seq_start_cycles.end();
      instant.sample = instant.known ? uint32_t(core_cycle_index - start->second) : 0;
      instant.slot = slot_now();
      instant.kind = trigger_due_kind;
      instant.tolerance = trigger_due_tolerance;
      trace_state = 2;
      trigger_due = 0;
    }
  }
#endif

  // Link words handed over while a link-fault trigger waits
  void follow_fault_trigger(int antenna, uint64_t slot) {
    if (trace_state != 1 || trigger_kind() != 3 || !((trace_mode >> 16) & (1u << antenna))) return;
    auto found = trigger_fault_slots.find(antenna);
    if (found == trigger_fault_slots.end() || !found->second.count(slot)) return;
    // The receiver, the link FIFO crossing and the two trigger cycles come after the last bit
    trigger_at(core_cycle_index + 40, "link fault", 40);
  }

  // Trace registers live in uad_trace, which the model does not cover: the case states the
  // status, and read data are checked only where the case gives a value
  std::map<const HostCommand*, bool> during_read_commands;  // taken before the trace reply arrived
  bool trace_reply_pending = false;

  void trace_access(HostCommand& command, uint64_t slot) {
    command.model_status = command.expect_status >= 0 ? command.expect_status : 0;
    if (during_read_commands.count(&command)) {
      during_read_commands[&command] = trace_reply_pending;
      if (verbose)
        printf("tb: %.3f us ARM taken %s the trace read's reply arrived\n", now_ps() * 1e-6,
               trace_reply_pending ? "before" : "after");
    }
    if (command.write) {
      if (command.model_status != 0) return;
      if (command.address == 0x0041) trace_mode = command.data;
      if (command.address == 0x0042) trace_trigger_seq = command.data;
      if (command.address == 0x0043) trace.post_written = int(command.data & 0xFFFF);
      if (command.address == 0x0044) trace.ring_written = int(command.data & 0xFFFF);
      if (command.address != 0x0040) return;
      uint64_t executed = core_cycle_index + kTraceWriteCycles;
      if (command.data & 4u) {
        if (trace_state) trace_state = 0;
        trigger_due = 0;
        return;
      }
      if (command.data & 1u) {
        trace.armed(slot, trace_mode);
        trace.seq_starts = &seq_start_cycles;
        trace_state = 1;
        trigger_due = 0;
        trigger_fault_slots.clear();
        if (command.data & 2u) trigger_at(executed, "FORCE_TRIGGER");
        else if (trigger_kind() == 0) trigger_at(executed + kImmediateCycles, "immediate");
      } else if (command.data & 2u) {
        trigger_at(executed, "FORCE_TRIGGER");
      }
      return;
    }
    command.check_data = command.has_expect_data;
    command.model_data = command.expect_data;
    command.has_expect_data = false;
  }

  // First access after a reset. A host command queued during the reset keeps a byte ready, so the
  // bridge finds it in its first cycle and the register file gets the command as soon as the FIFO
  // handshake reopens the port. Both distances are measured from the domain's release. On the USB
  // side the cycles in which the host's random stall holds RXF# high are not counted, because they
  // are the host's choice and vary with the timing of everything before the reset.
  struct FirstAccess {
    bool armed = false;
    int edges = 0;        // clock edges since the domain left reset
    bool waiting = false; // the host had a byte on the bus at the release
    int taken = -1;       // cycles from the release to the first transfer
  };
  FirstAccess first_usb, first_core;
  int first_usb_limit = -1, first_core_limit = -1;
  bool usb_rst_seen = true, core_rst_seen = true;

  // The USB domain leaves reset when the clock watch releases it, 256 USB clocks after the pin
  void usb_edge_watch() {
#ifndef TB_NETLIST
    bool released = *probes->usb_reset_n != 0;
    if (released && !usb_rst_seen) first_usb = {true, 0, host.byte_queued(), -1};
    usb_rst_seen = released;
    FirstAccess& watch = first_usb;
    if (!watch.armed) return;
    if (watch.edges > 0 && host_byte_taken) {
      watch.taken = watch.edges;
      report_first("usb", watch, "USB");
      watch.armed = false;
    }
    if (watch.edges == 0 || !host_stalled) ++watch.edges;
#endif
  }

  void core_edge_watch() {
#ifndef TB_NETLIST
    bool released = *probes->regfile_rst_n != 0;
    if (released && !core_rst_seen) {
      first_core = {true, 0, true, -1};
      host.gate_closed = false;
    }
    core_rst_seen = released;
    FirstAccess& watch = first_core;
    if (!watch.armed) return;
    // The command FIFO reopens only when both of its sides are out of reset
    if (*probes->usb_reset_n == 0) watch.edges = 0;
    if (*probes->cmd_valid && *probes->cmd_ready) {
      watch.taken = watch.edges;
      report_first("core", watch, "core");
      watch.armed = false;
    }
    ++watch.edges;
#endif
  }

  void report_first(const char* domain, const FirstAccess& watch, const char* clock) {
    int limit = std::string(domain) == "usb" ? first_usb_limit : first_core_limit;
    // The reopening rounds take USB clocks as well, so the core distance of a case is read as
    // cycles at 44 per chip and kept as a time at a faster core clock
    if (limit >= 0 && std::string(domain) == "core" && kChipCycles > 44) limit = limit * kChipCycles / 44;
    if (verbose || limit >= 0)
      printf("tb: %.3f us first %s access %d %s cycles after the domain left reset%s\n", now_ps() * 1e-6, domain,
             watch.taken, clock, watch.waiting ? "" : " (no byte was waiting)");
    if (limit >= 0 && (!watch.waiting || watch.taken > limit)) {
      fail(std::string("reset: first ") + domain + " access " + std::to_string(watch.taken) + " cycles after the "
           "release" + (watch.waiting ? "" : " with no byte waiting") + ", limit " + std::to_string(limit));
    }
  }

  bool host_byte_taken = false;
  bool host_stalled = false;

  // Byte-triggered actions, to land a reset or a clock stop inside a reply
  struct ByteAction {
    uint64_t bytes;
    std::function<void()> action;
  };
  std::vector<ByteAction> byte_actions;

  void run_byte_actions() {
    for (size_t index = 0; index < byte_actions.size();) {
      if (host.bytes_from_device >= byte_actions[index].bytes) {
        auto action = byte_actions[index].action;
        byte_actions.erase(byte_actions.begin() + long(index));
        action();
      } else {
        ++index;
      }
    }
  }

  // Resets that the host sequencing does not wait for. The FPGA top derives the core, SDRAM and
  // USB resets from the board reset, so a board reset asserts all four pins.
  void apply_reset(const std::string& domain, double length_ps, bool stop_clocks, const BoardReset& board = BoardReset()) {
    double release = now_ps() + length_ps;
    if (verbose) printf("tb: %.3f us %s reset for %.3f us\n", now_ps() * 1e-6, domain.c_str(), length_ps * 1e-6);
    std::vector<std::function<void()>> releases;
    if (domain == "board" || domain == "core") {
      dut->rst_core_n = 0;
      model->soft_reset(slot_now());
      core_reset_side_effects();
      releases.push_back([this] { dut->rst_core_n = 1; });
    }
    if (domain == "board" || domain == "usb") {
      domain_reset_by_testbench(0);
      hold_reader(30 + board.restart_ps * 1e-6);
      dut->rst_usb_n = 0;
      host.usb_reset();
      reader_busy = false;
      releases.push_back([this] { dut->rst_usb_n = 1; });
    }
    if (domain == "board") {
      domain_reset_by_testbench(1);
      domain_reset_by_testbench(2);
      dut->rst_board_n = 0;
      link_down(0);
      link_down(1);
      releases.push_back([this] { dut->rst_board_n = 1; });
    }
    bool sdram_stop_release = false;
    if (domain == "board" || domain == "sdram") {
      dut->rst_sdram_n = 0;
      trace_state = 0;
      trigger_due = 0;
      if (clk_sdram >= 0) {
        sdram.restart(now_ps());
        if (stop_clocks) {
          scheduler.stop(clk_sdram);
          events.insert({release, [this] { scheduler.start(clk_sdram, now_ps()); }});
          sdram_stop_release = true;
        }
      }
    }
    if (!board.stopped.empty()) {
      const std::map<std::string, int> ids = {{"usb", clk_usb}, {"a", clk_link[0]}, {"b", clk_link[1]}, {"sdram", clk_sdram}};
      int id = ids.at(board.stopped);
      if (id < 0) throw std::runtime_error("no clock " + board.stopped);
      scheduler.stop(id);
      events.insert({release + board.restart_ps, [this, id] { scheduler.start(id, now_ps()); }});
    }
    auto release_all = [this, releases, domain] {
      if (verbose) printf("tb: %.3f us %s reset released\n", now_ps() * 1e-6, domain.c_str());
      for (const auto& action : releases) action();
      if (domain == "board") dut->rst_sdram_n = 1;
    };
    if (domain == "sdram") {
      events.insert({release + (sdram_stop_release ? 1e6 : 0), [this] { dut->rst_sdram_n = 1; }});
    }
    if (domain == "sdram" && releases.empty()) return;
    if (board.release_clock >= 0) edge_actions.push_back({board.release_clock, release, release_all});
    else events.insert({release, release_all});
  }

  void trace_finish() {
    if (clk_sdram >= 0) {
      sdram.finish(now_ps());
      if (trace_used || verbose) sdram.print_stats();
    }
    if (trace_reader.busy) fail("trace: read-back still running at the end of the case");
    if (expect_initializations >= 0 && sdram.initializations != expect_initializations) {
      fail("sdram: the part was initialized " + std::to_string(sdram.initializations) + " times, case expects " +
           std::to_string(expect_initializations));
    }
    for (const auto* watch : {&first_usb, &first_core}) {
      if (watch->armed && ((watch == &first_usb && first_usb_limit >= 0) ||
                                                   (watch == &first_core && first_core_limit >= 0)))
        fail("reset: no access after the last reset of the " + std::string(watch == &first_usb ? "usb" : "core") +
             " domain");
    }
  }
};

// Scenario file: one command per line, key=value arguments, '#' comments
class Scenario {
 public:
  Harness& harness;
  double limit_ps = 60e9;
  uad::stim::Scenario frames;

  explicit Scenario(Harness& h) : harness(h) {}

  // Words and key=value options of a line. Each one that a handler reads is marked, and a line
  // left with an unread one fails, because an option that nothing reads would otherwise pass
  // silently as if it had been obeyed.
  class Words {
   public:
    std::vector<std::string> items;
    mutable std::vector<bool> used;

    void push_back(const std::string& word) {
      items.push_back(word);
      used.push_back(false);
    }
    bool empty() const { return items.empty(); }
    const std::string& at(size_t index) const {
      if (index >= items.size()) throw std::runtime_error("missing word " + std::to_string(index + 1));
      used[index] = true;
      return items[index];
    }
    // Reads every word, as a list of register names does
    const std::vector<std::string>& all() const {
      used.assign(items.size(), true);
      return items;
    }
    bool flag(const std::string& word) const {
      bool found = false;
      for (size_t index = 0; index < items.size(); ++index) {
        if (items[index] == word) used[index] = found = true;
      }
      return found;
    }
  };

  class Options {
   public:
    std::map<std::string, std::string> values;
    mutable std::set<std::string> read;

    size_t count(const std::string& key) const {
      read.insert(key);
      return values.count(key);
    }
    const std::string& at(const std::string& key) const {
      read.insert(key);
      auto found = values.find(key);
      if (found == values.end()) throw std::runtime_error("missing " + key + "=");
      return found->second;
    }
    // One of a fixed set of values
    const std::string& choice(const std::string& key, const std::set<std::string>& allowed) const {
      const std::string& value = at(key);
      if (!allowed.count(value)) throw std::runtime_error("bad " + key + "=" + value);
      return value;
    }
    void operator()(const std::string& key, const std::string& value) { values[key] = value; }
  };

  struct Line {
    std::string file;
    std::string file_path;
    int number;
    std::string command;
    Words words;
    Options args;
    std::string text;
    bool header = false;
  };

  // A line that every dispatch chain passed by, or that left a word or option unread
  static void check_used(const Line& line, bool handled) {
    if (!handled) throw std::runtime_error("unknown command " + line.command);
    for (const auto& [key, value] : line.args.values) {
      if (!line.args.read.count(key)) throw std::runtime_error("unknown option " + key + "= of " + line.command);
    }
    for (size_t index = 0; index < line.words.items.size(); ++index) {
      if (!line.words.used[index])
        throw std::runtime_error("unexpected word " + line.words.items[index] + " after " + line.command);
    }
  }

  std::vector<Line> lines;

  bool load(const std::string& file) {
    std::ifstream in(file);
    if (!in) {
      fprintf(stderr, "tb: cannot open %s\n", file.c_str());
      return false;
    }
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
      ++number;
      std::string body = text.substr(0, text.find('#'));
      std::istringstream stream(body);
      Line line;
      line.file = file.substr(file.find_last_of('/') + 1);
      line.file_path = file;
      line.number = number;
      line.text = body;
      std::string word;
      if (body.rfind("include ", 0) == 0) {
        std::string included;
        stream >> word >> included;
        std::string directory = file.substr(0, file.find_last_of('/') + 1);
        if (!load(directory + included)) return false;
        continue;
      }
      while (stream >> word) {
        if (line.command.empty()) {
          line.command = word;
          continue;
        }
        size_t equal = word.find('=');
        if (equal == std::string::npos) line.words.push_back(word);
        else line.args(word.substr(0, equal), word.substr(equal + 1));
      }
      if (!line.command.empty()) lines.push_back(line);
    }
    return true;
  }

  static long number(const std::string& text) {
    size_t used = 0;
    long value = 0;
    try {
      value = std::stol(text, &used, 0);
    } catch (const std::exception&) {
    }
    if (used == 0 || used != text.size()) throw std::runtime_error("bad number " + text);
    return value;
  }

  static double decimal(const std::string& text) {
    size_t used = 0;
    double value = 0;
    try {
      value = std::stod(text, &used);
    } catch (const std::exception&) {
    }
    if (used == 0 || used != text.size()) throw std::runtime_error("bad number " + text);
    return value;
  }

  long arg(const Line& line, const std::string& key, long fallback) const {
    return line.args.count(key) ? number(line.args.at(key)) : fallback;
  }

  double real(const Line& line, const std::string& key, double fallback) const {
    return line.args.count(key) ? decimal(line.args.at(key)) : fallback;
  }

  long required(const Line& line, const std::string& key) const { return number(line.args.at(key)); }

  double required_real(const Line& line, const std::string& key) const { return decimal(line.args.at(key)); }

  uint16_t address(const std::string& text) const { return register_address(text, number); }

  std::string origin(const Line& line) const {
    return line.file + ":" + std::to_string(line.number) + " " + line.text;
  }

  // Header commands set up the harness before time starts
  void prepare() {
    uint32_t seed = 1;
    double ppm = 0, phase_b = 1234;
    bool sdram = true;
    for (const Line& line : lines) {
      try {
        if (line.command == "seed") seed = uint32_t(number(line.words.at(0)));
        if (line.command == "clocks") {
          ppm = required_real(line, "ppm");
          phase_b = required_real(line, "phase_b_ps");
          sdram = arg(line, "sdram", 1) != 0;
        }
      } catch (const std::exception& error) {
        fail(origin(line) + ": " + error.what());
      }
    }
    harness.build(seed, ppm, phase_b, sdram);
    for (const Line& line : lines)
      if (line.command.rfind("trace_", 0) == 0) harness.trace_used = true;
    for (Line& line : lines) {
      try {
        line.header = header(line);
        if (line.header) check_used(line, true);
      } catch (const std::exception& error) {
        fail(origin(line) + ": " + error.what());
      }
    }
  }

  // Returns whether the line is a header command
  bool header(const Line& line) {
    FrontEnd& fe = harness.frontend;
    if (line.command == "seed" || line.command == "clocks") {
      // read before the harness is built
    } else if (line.command == "frames") {
      std::string file = line.file_path.substr(0, line.file_path.find_last_of('/') + 1) + line.words.at(0);
      frames = uad::stim::load_scenario(file);
      fe.use_frames(frames);
    } else if (line.command == "frontend") {
      fe.first_sf = required(line, "first_sf");
      fe.noise = required_real(line, "noise");
    } else if (line.command == "lag") {
      long slots = required(line, "slots");
      if (slots < 0) throw std::runtime_error("slots= must not be negative");
      fe.set_lag(int(required(line, "antenna")), uint64_t(slots));
    } else if (line.command == "codes") {
      fe.bank.generate(uint32_t(required(line, "seed")));
    } else if (line.command == "code_fill") {
      fe.bank.fill(int(required(line, "carrier")), int(required(line, "code")), uint8_t(required(line, "value")));
    } else if (line.command == "access") {
      Access access;
      access.carrier = int(required(line, "carrier"));
      access.code = int(required(line, "code"));
      access.delay = int(required(line, "delay"));
      access.amplitude = required_real(line, "amplitude");
      access.from = int(arg(line, "from", 0));
      access.to = int(arg(line, "to", 1 << 30));
      access.steer = real(line, "steer", 0);
      fe.accesses.push_back(access);
    } else if (line.command == "rail") {
      Rail rail;
      rail.i = int(required(line, "i"));
      rail.q = int(required(line, "q"));
      rail.from = int(arg(line, "from", 0));
      rail.to = int(arg(line, "to", 1 << 30));
      fe.rails.push_back(rail);
    } else if (line.command == "usb") {
      harness.host.rx_stall = real(line, "rx_stall", 0);
      harness.host.tx_stall = real(line, "tx_stall", 0);
    } else if (line.command == "limit") {
      limit_ps = required_real(line, "ms") * 1e9;
    } else if (line.command == "poll") {
      harness.poll_interval_ps = real(line, "us", 200) * 1e6;
    } else if (line.command == "minimum") {
      harness.min_reports = arg(line, "reports", harness.min_reports);
      harness.min_windows = arg(line, "windows", harness.min_windows);
      harness.min_lanes = arg(line, "lanes", harness.min_lanes);
      harness.min_metrics = arg(line, "metrics", harness.min_metrics);
      harness.min_levels = arg(line, "levels", harness.min_levels);
      harness.min_detections = arg(line, "detections", harness.min_detections);
      harness.min_traces = arg(line, "traces", harness.min_traces);
      harness.min_restarts = arg(line, "restarts", harness.min_restarts);
    } else if (line.command == "expect_backlog") {
      harness.backlog_limit = int(required(line, "max"));
    } else if (line.command == "expect_overflow") {
      harness.overflow_limit = int(required(line, "max"));
      for (int a = 0; a < 8; ++a) {
        std::string key = "antenna" + std::to_string(a);
        if (line.args.count(key)) harness.overflow_limits[a] = int(required(line, key));
      }
    } else if (line.command == "expect_watch") {
      harness.watch_inside_minimum = uint64_t(arg(line, "inside", 0));
      harness.watch_near_start_minimum = uint64_t(arg(line, "near_start", 0));
      harness.bank_writes_after_copy_minimum = uint64_t(arg(line, "after_copy", 0));
    } else if (line.command == "expect_lane") {
      harness.lane_magnitude = int(required(line, "magnitude"));
    } else if (line.command == "budget") {
      harness.budget_report = true;
    } else if (line.command == "expect_guard_after_start") {
      harness.guard_seq = int(required(line, "seq"));
      harness.guard_carrier = int(arg(line, "carrier", 2));
      harness.guard_cols = int(arg(line, "cols", 0));
    } else if (line.command == "expect_overrun") {
#ifdef TB_NETLIST
      throw std::runtime_error("expect_overrun needs the lane taps of the RTL build");
#endif
      // The first position that may differ holds at the lane count `cols`, at another any may
      auto& overrun = harness.scoreboard.overrun;
      overrun.seq = uint32_t(required(line, "seq"));
      overrun.carrier = int(required(line, "carrier"));
      overrun.from = int(required(line, "from"));
      int cols = int(arg(line, "cols", 0));
      if (overrun.carrier < 0 || overrun.carrier > 2 || overrun.from < 0) throw std::runtime_error("bad carrier= or from=");
      if (cols != 0 && cols != TB_COLS) overrun.from = -1;
      harness.overrun_expected = true;
    } else if (line.command == "expect_report") {
      Expectation& expectation = harness.expectations[uint32_t(required(line, "seq"))];
      expectation.origin = origin(line);
      if (line.args.count("mask")) expectation.mask = int(required(line, "mask"));
      if (line.args.count("join")) {
        expectation.join = int(required(line, "join"));
        if (expectation.mask < 0) throw std::runtime_error("join= needs mask=");
      }
      if (line.args.count("status")) {
        expectation.status[{int(required(line, "carrier")), int(required(line, "code"))}] =
            int(required(line, "status"));
      }
    } else {
      return false;
    }
    return true;
  }

  CommandPtr write(uint16_t where, uint32_t value, const Line& line) {
    auto command = harness.host.send(true, where, value, origin(line));
    if (line.args.count("expect")) command->expect_status = int(number(line.args.at("expect")));
    return command;
  }

  // Runs the timed part; returns false when the time limit was hit
  bool run() {
    for (const Line& line : lines) {
      if (g_failures) return true;
      if (line.header) continue;
      try {
        bool in_time = true;
        check_used(line, trace_command(line, in_time) || timed(line, in_time));
        if (!in_time) return false;
      } catch (const std::exception& error) {
        fail(origin(line) + ": " + error.what());
        return true;
      }
    }
    return true;
  }

  bool run_until(const std::function<bool()>& done) {
    while (!done()) {
      if (harness.now_ps() > limit_ps) return false;
      if (g_failures) return true;
      harness.step();
    }
    return true;
  }

  bool quiet_reader() {
    return run_until([&] { return !harness.reader_busy; });
  }

  // Host commands, waits and clock and link events; returns whether it took the line and sets result
  // to false when the time limit was hit
  bool timed(const Line& line, bool& result) {
    Harness& h = harness;
    const std::string& command = line.command;
    if (command == "write") {
      auto sent = write(address(line.words.at(0)), uint32_t(number(line.words.at(1))), line);
      sent->answer_required = line.words.flag("answered");
    } else if (command == "read") {
      auto read = h.host.send(false, address(line.words.at(0)), 0, origin(line));
      read->answer_required = line.words.flag("answered");
      if (line.args.count("expect")) {
        read->has_expect_data = true;
        read->expect_data = uint32_t(number(line.args.at("expect")));
      }
      if (line.args.count("status")) read->expect_status = int(number(line.args.at("status")));
      if (line.words.flag("nocompare")) read->check_data = false;
      if (line.args.count("mask")) read->compare_mask = uint32_t(number(line.args.at("mask")));
    } else if (command == "repeat") {
      // repeat N write ADDR VALUE writes VALUE + index; repeat N read ADDR reads ADDR + index
      long count = number(line.words.at(0));
      for (long index = 0; index < count; ++index) {
        if (line.words.at(1) == "read") h.host.send(false, uint16_t(address(line.words.at(2)) + index), 0, origin(line));
        else write(address(line.words.at(2)), uint32_t(number(line.words.at(3)) + index), line);
      }
    } else if (command == "watch") {
      // watch us=T REG... reads every register listed every T us; watch off stops
      h.watch_addresses.clear();
      if (!line.words.flag("off")) {
        for (const std::string& word : line.words.all()) h.watch_addresses.push_back(address(word));
        h.watch_interval_ps = real(line, "us", 4) * 1e6;
        h.next_watch_ps = h.now_ps();
      }
    } else if (command == "trace_read") {
      auto trace = h.host.send_trace(uint32_t(arg(line, "address", 0)), uint16_t(required(line, "count")), origin(line));
      if (line.args.count("expect")) trace->expect_status = int(number(line.args.at("expect")));
    } else if (command == "raw_byte") {
      h.host.send_raw(uint8_t(number(line.words.at(0))), origin(line));
    } else if (command == "load_codes") {
      int carrier = int(required(line, "carrier"));
      for (int k = 0; k < kCodes; ++k)
        for (int w = 0; w < 8; ++w)
          write(uint16_t(0x1000 + carrier * 0x40 + k * 8 + w), h.frontend.bank.word(carrier, k, w), line);
    } else if (command == "load_weights") {
      int carrier = int(required(line, "carrier"));
      std::string mode = line.args.choice("mode", {"unit", "broadside", "full"});
      long value = mode == "unit" ? 0 : required(line, "value");
      for (int b = 0; b < 8; ++b) {
        for (int a = 0; a < 8; ++a) {
          uint32_t weight = 0;
          if (mode == "unit") weight = (a == b) ? (uint32_t(32767) << 16) : 0;
          if (mode == "broadside") weight = b == 0 ? (uint32_t(value & 0xFFFF) << 16) : 0;
          if (mode == "full") weight = (uint32_t(value & 0xFFFF) << 16) | uint32_t(value & 0xFFFF);
          write(uint16_t(0x2000 + carrier * 0x40 + b * 8 + a), weight, line);
        }
      }
    } else if (command == "frames_config") {
      if (!h.frontend.frames) throw std::runtime_error("frames_config without frames");
      for (const auto& access : uad::stim::configuration_writes(frames, uint8_t(arg(line, "config", 1))))
        write(access.address, access.data, line);
    } else if (command == "commit") {
      write(0x0003, uint32_t(number(line.words.at(0))), line);
    } else if (command == "soft_reset") {
      result = quiet_reader();
      if (!result) return true;
      h.hold_reader(1e6);
      write(0x0002, 1, line)->expect_reads_open = int(arg(line, "reads_open", -1));
    } else if (command == "group_reset") {
      write(0x0002, line.args.choice("group", {"a", "b"}) == "a" ? 2u : 4u, line);
    } else if (command == "force_overflow") {
      write(0x0008, 1u << required(line, "antenna"), line);
    } else if (command == "wait_sf") {
      int64_t sample = h.frontend.first_sf + required(line, "subframe") * kSamplesPerSubframe + arg(line, "sample", 0);
      uint64_t slot = h.slot_of_sample(sample);
      result = run_until([&] { return h.slot_now() >= slot; });
    } else if (command == "wait_us") {
      double until = h.now_ps() + decimal(line.words.at(0)) * 1e6;
      result = run_until([&] { return h.now_ps() >= until; });
    } else if (command == "wait_idle") {
      result = run_until([&] { return h.host.idle() && !h.reader_busy; });
    } else if (command == "wait_report") {
      uint32_t seq = uint32_t(required(line, "seq"));
      result = run_until([&] { return h.report_read(seq); });
    } else if (command == "stop_clock" || command == "start_clock") {
      std::string which = line.args.at("group");
      int id = which == "a" ? h.clk_link[0] : which == "b" ? h.clk_link[1] : which == "usb" ? h.clk_usb : -1;
      if (id < 0) throw std::runtime_error("unknown clock " + which);
      if (command == "stop_clock") {
        if (which == "usb" && arg(line, "mid_reply", 0)) {
          result = run_until([&] { return h.host.inside_read_reply(); });
          if (!result) return true;
        }
        h.scheduler.stop(id);
        if (which != "usb") h.trace.driven_events.push_back({3, which == "a" ? 0 : 1, h.core_cycle_index});
        if (h.verbose && which == "usb")
          printf("tb: %.3f us USB clock stops with %zu reply bytes received\n", h.now_ps() * 1e-6, h.host.reply_bytes());
        if (which != "usb") h.link_down(which == "a" ? 0 : 1);
      } else {
        h.scheduler.start(id, h.now_ps());
      }
    } else if (command == "unplug") {
      // unplug us=T [mid_reply=1]: CLKOUT stops for T us and the host abandons its session
      double length = real(line, "us", 20.0) * 1e6;
      if (arg(line, "mid_reply", 0)) {
        result = run_until([&] { return h.host.inside_read_reply(); });
        if (!result) return true;
      }
      h.scheduler.stop(h.clk_usb);
      result = run_until([&] { return h.scheduler.clock(h.clk_usb).stopped; });
      if (!result) return true;
      if (h.verbose) printf("tb: %.3f us unplugged with %zu reply bytes received\n", h.now_ps() * 1e-6,
                            h.host.reply_bytes());
      if (arg(line, "mid_reply", 0) && h.host.reply_bytes() == 0) fail("unplug: not inside a reply");
      h.hold_reader(length * 1e-6 + 30);
      h.host.unplug();
      h.reader_busy = false;
      h.events.insert({h.now_ps() + length, [&h] { h.scheduler.start(h.clk_usb, h.now_ps()); }});
    } else if (command == "reset") {
      std::string domain = line.words.at(0);
      double length = real(line, "us", 1.0) * 1e6;
      result = quiet_reader();
      if (!result) return true;
      if (domain == "core") {
        h.dut->rst_core_n = 0;
        h.model->soft_reset(h.slot_now());
        h.core_reset_side_effects();
        h.events.insert({h.now_ps() + length, [&h] { h.dut->rst_core_n = 1; }});
      } else if (domain == "usb") {
        h.domain_reset_by_testbench(0);
        h.hold_reader(30);
        h.dut->rst_usb_n = 0;
        h.host.usb_reset();
        h.reader_busy = false;
        h.events.insert({h.now_ps() + length, [&h] { h.dut->rst_usb_n = 1; }});
      } else {
        throw std::runtime_error("unknown reset domain " + domain);
      }
    } else if (command == "fault") {
      int link = int(required(line, "link"));
      std::string kind = line.args.choice("kind", {"check", "sf", "idle"});
      WordFault fault = kind == "check" ? WordFault::kCheck : kind == "sf" ? WordFault::kSubframeStart : WordFault::kIdle;
      uint64_t start = h.slot_now() + 4;
      long count = arg(line, "count", 1);
      for (long index = 0; index < count; ++index) h.links[link / 4].inject(link % 4, start + index, fault);
    } else if (command == "end") {
      result = run_until([&] { return h.host.idle() && !h.reader_busy; });
    } else {
      return false;
    }
    return true;
  }

  // Trace capture, trace reads, whole-board resets and actions placed inside a reply
  bool trace_command(const Line& line, bool& result) {
    Harness& h = harness;
    const std::string& command = line.command;
    auto with_status = [&](CommandPtr sent) {
      if (line.args.count("expect")) sent->expect_status = int(number(line.args.at("expect")));
      sent->inside_burst = arg(line, "inside_burst", 0) != 0;
      return sent;
    };
    if (command == "trace_mode") {
      static const std::map<std::string, uint32_t> kTriggers = {
          {"immediate", 0}, {"subframe", 1}, {"detection", 2}, {"link_fault", 3}};
      std::string trigger = line.args.choice("trigger", {"immediate", "subframe", "detection", "link_fault"});
      probe_mode = line.args.choice("mode", {"raw", "probe"}) == "probe";
      uint32_t value = uint32_t(probe_mode) |
                       (kTriggers.at(trigger) << 1) | (uint32_t(arg(line, "point", 0) & 0xFF) << 8) |
                       (uint32_t(arg(line, "links", 0) & 0xFF) << 16);
      with_status(h.host.send(true, 0x0041, value, origin(line)));
    } else if (command == "trace_arm" || command == "trace_force" || command == "trace_abort") {
      if (command == "trace_arm" && arg(line, "expect", 0) == 0) {
        h.recorder.restart();
        if (probe_mode) h.probe_log.restart();
      }
      // during_read=1: the register file must take the write before the last trace read's reply has
      // arrived, which is while the bridge still counts that read as open
      bool during_read = arg(line, "during_read", 0) != 0;
      uint32_t value = command == "trace_arm" ? 1u : command == "trace_force" ? 2u : 4u;
      auto sent = with_status(h.host.send(true, 0x0040, value, origin(line)));
      if (during_read) {
        std::string text = origin(line);
        h.during_read_commands[sent.get()] = false;
        sent->on_reply = [&h, text](const HostCommand& reply, int, uint32_t) {
          if (!h.during_read_commands[&reply])
            fail("trace: " + text + " was taken after the trace read's reply had arrived");
          h.during_read_commands.erase(&reply);
        };
      }
    } else if (command == "trace_wait") {
      struct Poll {
        bool busy = false;
        uint32_t status = 0;
        bool seen = false;
        double next = 0;
      };
      auto poll = std::make_shared<Poll>();
      bool ready = line.args.count("ready") != 0;
      int state = int(arg(line, ready ? "ready" : "state", ready ? 1 : 3));
      double interval = real(line, "us", 20) * 1e6;
      result = run_until([&] {
        if (!poll->busy && h.now_ps() >= poll->next) {
          poll->busy = true;
          auto read = h.host.send(false, 0x0045, 0, origin(line));
          read->on_reply = [&h, poll, interval](const HostCommand&, int, uint32_t data) {
            poll->status = data;
            poll->seen = true;
            poll->busy = false;
            poll->next = h.now_ps() + interval;
          };
          read->on_drop = [poll](const HostCommand&) { poll->busy = false; };
        }
        int value = ready ? int((poll->status >> 8) & 1) : int(poll->status & 3);
        return poll->seen && !poll->busy && value == state;
      });
      // Every stored word was sent before the capture ended
      if (!ready && state == 3) h.recorder.enabled = false;
    } else if (command == "trace_readback") {
      TraceExpectation expect;
      expect.origin = origin(line);
      expect.kind = line.args.choice("kind", {"raw", "probe"}) == "probe" ? 2 : 1;
      expect.links = int(arg(line, "links", expect.kind == 1 ? 0xFF : 0x01));
      expect.min_words = uint64_t(arg(line, "min_words", 1));
      expect.min_records = arg(line, "min_records", 1);
      expect.complete_seq = arg(line, "complete_seq", -1);
      if (expect.complete_seq >= 0 && expect.kind != 2) throw std::runtime_error("complete_seq needs kind=probe");
      expect.gaps = int(arg(line, "gaps", 0));
      expect.gap_links = int(arg(line, "gap_links", 0));
      expect.trigger = int(arg(line, "trigger", -1));
      expect.trig_seq = arg(line, "trig_seq", -1);
      expect.status = uint32_t(arg(line, "status", 3));
      expect.status_mask = uint32_t(arg(line, "status_mask", 3));
      expect.holds_seq = int(arg(line, "holds_seq", -1));
      expect.holds_from = arg(line, "from", 0);
      expect.holds_to = arg(line, "to", 0);
      expect.holds_fault = int(arg(line, "holds_fault", -1));
      expect.span = int(arg(line, "span", 48));
      expect.check_start = arg(line, "start", 0) != 0;
      expect.max_lost = int(arg(line, "max_lost", 0));
      expect.post_blocks = int(arg(line, "post_blocks", -1));
      expect.min_windows = int(arg(line, "min_windows", 0));
      expect.check_links = int(arg(line, "check_links", -1));
      expect.lock_links = int(arg(line, "lock_links", -1));
      expect.framing_links = int(arg(line, "framing_links", -1));
      expect.clock_groups = int(arg(line, "clock_groups", -1));
      bool whole = line.words.flag("whole");
      h.trace_reader.whole = whole;
      h.trace_reader.window = whole ? 2 : 4;
      h.trace_reader.start(origin(line));
      result = run_until([&] { return h.trace_reader.finished(); });
      if (!result || g_failures) return true;
      TraceSummary summary;
      h.trace.stored.clear();
      for (const TraceBlock& block : h.trace_reader.blocks) {
        if (whole) break;
        h.trace.stored[block.address] = block.word0;
        h.trace.stored[block.address + 1] = block.header.index;
        for (size_t index = 0; index < block.payload.size(); ++index)
          h.trace.stored[block.address + 2 + uint32_t(index)] = block.payload[index];
      }
      bool good = h.trace.check(h.trace_reader.regs, h.trace_reader.blocks, expect, summary);
      if (good) ++h.traces_checked;
      const TraceRegisters& regs = h.trace_reader.regs;
      uint64_t total = 0;
      for (uint64_t words : summary.words) total += words;
      printf("tb: %.3f us trace capture %d status 0x%08x, %u blocks from 0x%06x, trigger 0x%06x SEQ %u sample %u, "
             "%u words; %zu blocks read, %llu link words, %llu records (%llu compared), %d gaps, %d trigger flags%s\n",
             h.now_ps() * 1e-6, regs.capture(), regs.status, regs.blocks, regs.start, regs.trig_addr,
             regs.trig_seq, regs.trig_sample, regs.words, h.trace_reader.blocks.size(),
             (unsigned long long)total, (unsigned long long)h.trace.records.size(),
             (unsigned long long)h.trace.compared, summary.gaps, summary.triggers,
             good ? ", checked" : "");
      if (good && expect.complete_seq >= 0)
        printf("tb: trace capture holds all %llu results of SEQ %lld, %llu positions\n",
               (unsigned long long)h.trace.complete_results, (long long)expect.complete_seq,
               (unsigned long long)h.trace.complete_positions);
      if (expect.kind == 1 && good && total > 0) {
        uint64_t first = UINT64_MAX, last = 0;
        for (int link = 0; link < 8; ++link) {
          if (!summary.words[link]) continue;
          first = std::min(first, summary.first_slot[link]);
          last = std::max(last, summary.last_slot[link]);
        }
        // Slots are front-end word times, 7.5 Mwords/s before the drift of the case
        double span_ms = double(last - first + 1) / 7500.0;
        printf("tb: trace capture spans %.3f ms of link words, %.1f MB/s written with the headers\n", span_ms,
               double(regs.words) * 4.0 / (span_ms * 1e3));
      }
      ++trace_captures;
    } else if (command == "trace_read" && (line.args.count("unwritten") || line.args.count("check"))) {
      // A read of what an earlier read-back stored, or of memory that was never written on purpose
      uint32_t where = uint32_t(arg(line, "address", 0));
      uint16_t count = uint16_t(required(line, "count"));
      bool relaxed = line.args.count("unwritten") != 0;
      if (relaxed) line.args.choice("unwritten", {"ok"});
      if (line.args.count("check")) line.args.choice("check", {"stored"});
      long good_words = arg(line, "good", -1);
      bool error_tail = arg(line, "errors", 0) != 0;
      if (relaxed) h.sdram.relax_reads(true);
      auto trace = with_status(h.host.send_trace(where, count, origin(line)));
      std::string text = origin(line);
      h.trace_reply_pending = true;
      trace->on_trace = [&h, where, relaxed, good_words, error_tail, text](const HostCommand&, int status,
                                                              const std::vector<uint32_t>& words) {
        h.trace_reply_pending = false;
        if (relaxed) h.sdram.relax_reads(false);
        if (status != 0 || good_words < 0) return;
        size_t index = 0;
        for (; index < words.size(); ++index) {
          auto found = h.trace.stored.find((where + uint32_t(index)) & 0x7FFFFF);
          if (found == h.trace.stored.end() || found->second != words[index]) break;
        }
        size_t matched = index;
        for (; index < words.size(); ++index) {
          if (words[index] != kErrorWord) {
            fail("trace: word " + std::to_string(index) + " of " + text + " is neither stored data nor 0xDEADBEEF");
            return;
          }
        }
        printf("tb: %.3f us trace read of %zu words: %zu stored words, then %zu error words\n", sim_time_us(),
               words.size(), matched, words.size() - matched);
        if (long(matched) < good_words || error_tail != (matched < words.size()))
          fail("trace: " + std::to_string(matched) + " good words in " + text + ", case expects at least " +
               std::to_string(good_words) + (error_tail ? " and an error tail" : " and no error words"));
      };
    } else if (command == "reset" && (line.words.at(0) == "board" || line.words.at(0) == "sdram" ||
                                      line.args.count("after_bytes"))) {
      std::string domain = line.words.at(0);
      double length = real(line, "us", 1.0) * 1e6;
      bool stop = line.args.count("clock") && line.args.choice("clock", {"stop"}) == "stop";
      BoardReset board;
      if (line.args.count("stop")) {
        board.stopped = line.args.choice("stop", {"usb", "a", "b", "sdram"});
        board.restart_ps = real(line, "restart_us", 10) * 1e6;
        if (board.stopped == "a" || board.stopped == "b")
          h.trace.driven_events.push_back({3, board.stopped == "a" ? 0 : 1, h.core_cycle_index});
      }
      if (line.args.count("release_edge")) {
        const std::map<std::string, int> ids = {{"core", h.clk_core}, {"usb", h.clk_usb}, {"a", h.clk_link[0]},
                                                {"b", h.clk_link[1]}, {"sdram", h.clk_sdram}};
        board.release_clock = ids.at(line.args.choice("release_edge", {"core", "usb", "a", "b", "sdram"}));
      }
      if (line.args.count("after_bytes")) {
        h.hold_reader(1e4);
        h.byte_actions.push_back({h.host.bytes_from_device + uint64_t(required(line, "after_bytes")),
                                  [&h, domain, length, stop] {
                                    h.reader_hold_ps = h.now_ps() + 30e6;
                                    h.apply_reset(domain, length, stop);
                                  }});
      } else {
        if (domain != "sdram" && !quiet_reader()) {
          result = false;
          return true;
        }
        h.apply_reset(domain, length, stop, board);
      }
    } else if (command == "stop_clock" && line.args.count("after_bytes")) {
      int id = line.args.at("group") == "usb" ? h.clk_usb : -1;
      if (id < 0) throw std::runtime_error("after_bytes stops only the usb clock");
      h.byte_actions.push_back({h.host.bytes_from_device + uint64_t(required(line, "after_bytes")),
                                [&h, id] {
                                  printf("tb: %.3f us usb clock stops with %zu bytes of a reply received\n",
                                         h.now_ps() * 1e-6, h.host.reply_bytes());
                                  if (h.host.reply_bytes() == 0) fail("usb: the clock stop fell between replies");
                                  h.scheduler.stop(id);
                                }});
      result = run_until([&] { return h.byte_actions.empty(); });
    } else if (command == "wait_release") {
      if (line.args.count("domain")) line.args.choice("domain", {"sdram"});
      // tech_reset_sync releases the SDRAM domain at the second rising edge after the pin
      result = run_until([&] { return h.dut->rst_sdram_n != 0; });
      if (result && h.clk_sdram >= 0) {
        uint64_t edge = h.scheduler.clock(h.clk_sdram).rising_edges() + 2;
        result = run_until([&] { return h.scheduler.clock(h.clk_sdram).rising_edges() >= edge; });
      }
    } else if (command == "hold_reports") {
      // The report reader's commands would queue behind a long trace burst, so it stays off
      result = quiet_reader();
      h.hold_reader(real(line, "us", 1000));
    } else if (command == "wait_burst") {
      size_t bytes = size_t(required(line, "bytes"));
      result = run_until([&] { return h.host.trace_reply_bytes() >= bytes; });
    } else if (command == "hold_until_release") {
      // The next command leaves the host only when the core domain comes out of reset, because
      // one queued behind a soft reset is flushed with it
      h.host.gate_next = true;
      h.host.gate_closed = true;
    } else if (command == "expect_first") {
      h.first_usb_limit = int(arg(line, "usb", -1));
      h.first_core_limit = int(arg(line, "core", -1));
      h.first_usb.armed = h.first_core.armed = false;
    } else if (command == "expect_sdram") {
      h.expect_initializations = int(required(line, "initializations"));
    } else if (command == "fault") {
      int link = int(required(line, "link"));
      std::string kind = line.args.choice("kind", {"check", "sf", "idle"});
      long count = arg(line, "count", 1);
      uint64_t first = h.slot_now() + 4;
      h.trace.fault(link, first);
      if (kind == "check") {
        for (long index = 0; index < count; ++index) h.trigger_fault_slots[link].insert(first + uint64_t(index));
        h.trace.driven_events.push_back({0, link, h.core_cycle_index});
        if (count >= 4) h.trace.driven_events.push_back({1, link, h.core_cycle_index});
      } else {
        h.trace.driven_events.push_back({2, link, h.core_cycle_index});
      }
      return false;
    } else {
      return false;
    }
    return true;
  }

  int trace_captures = 0;
  bool probe_mode = false;
};

}  // namespace tb

int main(int argc, char** argv) {
  using namespace tb;
  std::string scenario_path;
  std::string name;
  bool verbose = false;
  std::string coverage_file;
  g_verilator_args.push_back(argv[0]);
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument.rfind("+verilator+", 0) == 0) g_verilator_args.push_back(argv[index]);
    if (argument == "-v") verbose = true;
    else if (argument.rfind("--name=", 0) == 0) name = argument.substr(7);
    else if (argument.rfind("--coverage=", 0) == 0) coverage_file = argument.substr(11);
    else if (argument[0] != '+') scenario_path = argument;
  }
  if (scenario_path.empty()) {
    fprintf(stderr, "usage: %s [-v] [--name=NAME] [--coverage=FILE] scenario.txt\n", argv[0]);
    return 2;
  }
  if (name.empty()) {
    name = scenario_path.substr(scenario_path.find_last_of('/') + 1);
    name = name.substr(0, name.find('.'));
  }

  Harness harness;
  harness.verbose = verbose;
  harness.host.verbose = verbose;
  harness.name = name;
  Scenario scenario(harness);
  if (!scenario.load(scenario_path)) return 2;

  auto wall_start = std::chrono::steady_clock::now();
  scenario.prepare();
  bool in_time = scenario.run();
  if (!in_time) {
    char text[80];
    std::snprintf(text, sizeof text, "time limit of %g ms simulated reached", scenario.limit_ps * 1e-9);
    fail(text);
  }
  if (!g_failures) harness.finish();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

#if VM_COVERAGE
  if (!coverage_file.empty()) harness.context->coveragep()->write(coverage_file.c_str());
#endif

  const TapCounts& counts = harness.scoreboard.counts;
  int backlog = 0;
  for (int value : harness.scoreboard.max_backlog) backlog = std::max(backlog, value);
  printf("tb: %-24s %s  sim %7.2f ms  wall %6.1f s  reports %llu windows %llu lanes %llu metrics %llu levels %llu "
         "accesses %llu backlog %d\n",
         name.c_str(), g_failures ? "FAIL" : "PASS", harness.now_ps() * 1e-9, wall,
         (unsigned long long)harness.reports_compared, (unsigned long long)counts.windows,
         (unsigned long long)counts.lanes, (unsigned long long)counts.metrics, (unsigned long long)counts.levels,
         (unsigned long long)harness.host.replies, backlog);
  if (g_failures) printf("tb: %s first failure: %s\n", name.c_str(), g_first_failure.c_str());
  return g_failures ? 1 : 0;
}
