// Unit ports inside uad_core, read through Verilator public signals
#pragma once

#include <array>
#include <cstdint>

#include "Vuad_core.h"
#include "Vuad_core___024root.h"

namespace tb {

#ifndef TB_COLS
#define TB_COLS 4
#endif
constexpr int kColumns = TB_COLS;

#define TB_CORE(name) (&root->uad_core__DOT__##name)
#define TB_CHAN(index, name) (&root->uad_core__DOT__g_chan__BRA__##index##__KET____DOT__u_chan__DOT__##name)
#define TB_RX(group, index) \
  (&root->uad_core__DOT__u_link_##group##__DOT__g_link__BRA__##index##__KET____DOT__u_rx__DOT__locked)
#define TB_LINK_FIFO(group, index, name) \
  (&root->uad_core__DOT__u_link_##group##__DOT__g_link__BRA__##index##__KET____DOT__u_fifo__DOT__##name)

// Packed array element of a wide signal
template <typename Wide>
inline uint32_t wide_bits(const Wide& wide, int lsb, int width) {
  uint64_t low = wide[lsb / 32];
  uint64_t high = (lsb / 32 + 1) < int(sizeof(Wide) / 4) ? uint64_t(wide[lsb / 32 + 1]) : 0;
  uint64_t both = low | (high << 32);
  return uint32_t((both >> (lsb % 32)) & ((uint64_t(1) << width) - 1));
}

struct ChanProbe {
  const CData* tap_valid;
  const CData* tap_carrier;
  const SData* tap_addr;
  const IData* tap_data;
  const CData* backlog;
  const CData* overflow_event;
};

struct Probes {
  const CData* locked[2];
  std::array<const CData*, 8> receiver_locked;
  std::array<ChanProbe, 8> chan;

  const CData* corr_start;
  const CData* corr_done;
  const CData* res_valid;
  const CData* res_carrier;
  const CData* res_group;
  const SData* res_pos;
  const VlWide<kColumns * 4>* res_i;
  const VlWide<kColumns * 4>* res_q;

  const CData* met_valid;
  const CData* met_carrier;
  const CData* met_code;
  const SData* met_pos;
  const QData* met_value;

  const CData* resolver_start;
  const CData* resolver_done;
  const IData* resolver_seq;
  const CData* lvl_valid;
  const CData* lvl_carrier;
  const CData* lvl_code;
  const QData* lvl_mean;
  const QData* lvl_level;
  const QData* lvl_floor;
  const QData* lvl_effective;
  const CData* lvl_restart;

  const CData* cmd_valid;
  const CData* cmd_ready;
  const CData* cmd_go;
  const CData* cmd_write;
  const SData* cmd_addr;
  const IData* cmd_wdata;
  const CData* rsp_valid;
  const CData* rsp_ready;
  const CData* rsp_write;
  const IData* rsp_rdata;
  const CData* regfile_rst_n;
  const CData* usb_reset_n;
  const CData* usb_reads_open;

  // Speed bridge reset and link FIFO write port of each group
  const CData* group_reset_n[2];
  std::array<std::array<const CData*, 4>, 2> link_fifo_valid;
  std::array<std::array<const CData*, 4>, 2> link_fifo_ready;

  const CData* subframe_start;
  const IData* seq;
  const CData* copy_done;
  const CData* copy_request;
  const CData* collect_running;
  const CData* report_clear;
  const IData* proc_seq;
  const CData* header_write;
  const CData* header_taken;
  const CData* entry_write;
  const CData* entry_taken;
  const CData* entry_carrier;
  const CData* entry_code;

  explicit Probes(Vuad_core___024root* root) {
    locked[0] = TB_CORE(u_link_a__DOT__locked);
    locked[1] = TB_CORE(u_link_b__DOT__locked);
    receiver_locked = {TB_RX(a, 0), TB_RX(a, 1), TB_RX(a, 2), TB_RX(a, 3),
                       TB_RX(b, 0), TB_RX(b, 1), TB_RX(b, 2), TB_RX(b, 3)};
    chan = {{
#define TB_CHAN_PROBE(index)                                                                          \
  {TB_CHAN(index, tap_valid), TB_CHAN(index, tap_carrier), TB_CHAN(index, tap_addr), TB_CHAN(index, tap_data), \
   TB_CHAN(index, backlog), TB_CHAN(index, overflow_event)}
        TB_CHAN_PROBE(0), TB_CHAN_PROBE(1), TB_CHAN_PROBE(2), TB_CHAN_PROBE(3),
        TB_CHAN_PROBE(4), TB_CHAN_PROBE(5), TB_CHAN_PROBE(6), TB_CHAN_PROBE(7),
#undef TB_CHAN_PROBE
    }};

    corr_start = TB_CORE(u_corr__DOT__start);
    corr_done = TB_CORE(u_corr__DOT__done);
    res_valid = TB_CORE(u_corr__DOT__res_valid);
    res_carrier = TB_CORE(u_corr__DOT__res_carrier);
    res_group = TB_CORE(u_corr__DOT__res_group);
    res_pos = TB_CORE(u_corr__DOT__res_pos);
    res_i = TB_CORE(u_corr__DOT__res_i);
    res_q = TB_CORE(u_corr__DOT__res_q);

    met_valid = TB_CORE(u_comb__DOT__met_valid);
    met_carrier = TB_CORE(u_comb__DOT__met_carrier);
    met_code = TB_CORE(u_comb__DOT__met_code);
    met_pos = TB_CORE(u_comb__DOT__met_pos);
    met_value = TB_CORE(u_comb__DOT__met_value);

    resolver_start = TB_CORE(u_resolver__DOT__start);
    resolver_done = TB_CORE(u_resolver__DOT__done);
    resolver_seq = TB_CORE(u_resolver__DOT__seq);
    lvl_valid = TB_CORE(u_resolver__DOT__lvl_valid);
    lvl_carrier = TB_CORE(u_resolver__DOT__lvl_carrier);
    lvl_code = TB_CORE(u_resolver__DOT__lvl_code);
    lvl_mean = TB_CORE(u_resolver__DOT__lvl_mean);
    lvl_level = TB_CORE(u_resolver__DOT__lvl_level);
    lvl_floor = TB_CORE(u_resolver__DOT__lvl_floor);
    lvl_effective = TB_CORE(u_resolver__DOT__lvl_effective);
    lvl_restart = TB_CORE(u_resolver__DOT__lvl_restart);

    cmd_valid = TB_CORE(u_regfile__DOT__cmd_valid);
    cmd_ready = TB_CORE(u_regfile__DOT__cmd_ready);
    cmd_go = TB_CORE(u_regfile__DOT__cmd_go);
    cmd_write = TB_CORE(u_regfile__DOT__cmd_write);
    cmd_addr = TB_CORE(u_regfile__DOT__cmd_addr);
    cmd_wdata = TB_CORE(u_regfile__DOT__cmd_wdata);
    rsp_valid = TB_CORE(u_regfile__DOT__rsp_valid);
    rsp_ready = TB_CORE(u_regfile__DOT__rsp_ready);
    rsp_write = TB_CORE(u_regfile__DOT__rsp_write);
    rsp_rdata = TB_CORE(u_regfile__DOT__rsp_rdata);
    regfile_rst_n = TB_CORE(u_regfile__DOT__rst_core_n);
    usb_reset_n = TB_CORE(u_usb_watch__DOT__domain_rst_n);
    usb_reads_open = TB_CORE(u_usb__DOT__reads_open);
    group_reset_n[0] = TB_CORE(u_link_a__DOT__u_bridge__DOT__domain_rst_n);
    group_reset_n[1] = TB_CORE(u_link_b__DOT__u_bridge__DOT__domain_rst_n);
    link_fifo_valid = {{{TB_LINK_FIFO(a, 0, wr_valid), TB_LINK_FIFO(a, 1, wr_valid), TB_LINK_FIFO(a, 2, wr_valid),
                         TB_LINK_FIFO(a, 3, wr_valid)},
                        {TB_LINK_FIFO(b, 0, wr_valid), TB_LINK_FIFO(b, 1, wr_valid), TB_LINK_FIFO(b, 2, wr_valid),
                         TB_LINK_FIFO(b, 3, wr_valid)}}};
    link_fifo_ready = {{{TB_LINK_FIFO(a, 0, wr_ready), TB_LINK_FIFO(a, 1, wr_ready), TB_LINK_FIFO(a, 2, wr_ready),
                         TB_LINK_FIFO(a, 3, wr_ready)},
                        {TB_LINK_FIFO(b, 0, wr_ready), TB_LINK_FIFO(b, 1, wr_ready), TB_LINK_FIFO(b, 2, wr_ready),
                         TB_LINK_FIFO(b, 3, wr_ready)}}};

    subframe_start = TB_CORE(u_seq__DOT__subframe_start);
    seq = TB_CORE(u_seq__DOT__seq);
    copy_done = TB_CORE(u_seq__DOT__process_copy_done);
    copy_request = TB_CORE(u_seq__DOT__process_copy);
    collect_running = TB_CORE(u_seq__DOT__collect_running);
    report_clear = TB_CORE(u_seq__DOT__report_clear);
    proc_seq = TB_CORE(u_seq__DOT__proc_seq);
    header_write = TB_CORE(u_seq__DOT__hdr_we);
    header_taken = TB_CORE(u_seq__DOT__hdr_ready);
    entry_write = TB_CORE(u_resolver__DOT__rep_we);
    entry_taken = TB_CORE(u_resolver__DOT__rep_ready);
    entry_carrier = TB_CORE(u_resolver__DOT__rep_carrier);
    entry_code = TB_CORE(u_resolver__DOT__rep_code);
  }

  // A word is written into a link FIFO of the group at the coming edge of its clock
  bool link_word_written(int group) const {
    for (int a = 0; a < 4; ++a)
      if (*link_fifo_valid[group][a] && *link_fifo_ready[group][a]) return true;
    return false;
  }

  uint32_t lane_i(int column, int antenna) const { return wide_bits(*res_i, (column * 8 + antenna) * 16, 16); }
  uint32_t lane_q(int column, int antenna) const { return wide_bits(*res_q, (column * 8 + antenna) * 16, 16); }
};

#undef TB_CORE
#undef TB_CHAN
#undef TB_RX
#undef TB_LINK_FIFO

}  // namespace tb
