# Top-level testbench

The testbench runs `uad_core` in Verilator with the generic technology wrappers and checks it bit for bit against the model library (`uad::Detector`). Both sides get the same link words and the same host accesses. The RTL side sees them as pins: serial DDR bits on the two forwarded link clocks and bytes on the FT245 interface. The model side gets them as calls with the word-slot time at which they happen.

## How it works

A scheduler keeps every clock as an edge grid in picoseconds. The core runs at 56.32 MHz (1.28 MHz times `TB_CHIP_CYCLES`, 44, in mk/tb.mk, with `TB_COLS` 4 and `TB_W` 141 as in the FPGA image; the silicon settings are 2 columns at 88 and 1 at 176), the SDRAM clock at 100 MHz and the USB clock at 60 MHz. Each link group has its forwarded 120 MHz clock with its own phase, and both groups share one drift in ppm, because they come from one front end. A clock can be stopped (it parks low after its next falling edge) and restarted. Its grid keeps running while it is stopped, so a restarted group comes back in phase with the front end, as on the board. Edges that fall on the same picosecond share one evaluation.

The link driver serializes each antenna's word stream MSB first, one bit per clock edge, with the earlier bit of a pair on the rising edge. Every link starts at a random bit offset inside its first word, so the receivers must slip to find the word boundary. The words come from a small front-end generator in `frontend.h`: QPSK code chips with a rectangular four-sample pulse, mixed to the carrier with the phase counted from the subframe start, plus Gaussian noise, quantized to 12 bits. Faults are injected per word (a bad check field, a misplaced subframe flag, an idle in place of a sample). A case can instead name a scenario of the stimulus library (`frames`), which brings RRC pulses, the Case 1 and Case 3 multipath profiles and the library's default settings (`frames_config`). Group stops in such a scenario stop the forwarded clock of that group.

The host model (`ft245_host.h`) drives RXF#, TXE# and the data bus on the USB clock and stalls either direction at random with the probabilities set by the case. It sends register reads and writes as packets and parses the replies. The bridge's USB pins pass through I/O cell registers, which the generic wrappers model as plain flops, so every case runs with the extra clock of latency in each direction that the FPGA has. Every command is tracked from the host queue to the register file: the testbench watches the `cmd_valid`/`cmd_ready` handshake of `u_regfile`, matches the command against the host's own order, and makes the same access on the model at that instant. The reply status and read data must then equal what the model returned. A command that the register file executes out of order, twice or without being sent fails the test, which is how a replay after a reset shows up.

The scoreboard (`scoreboard.h`) reads the unit ports through Verilator public signals (listed in `public.vlt`, with `--flatten` so that the names do not depend on inlining):

| tap | RTL signals | compared with |
|---|---|---|
| capture writes | `g_chan[a].u_chan.tap_*` | `WindowTap`, every sample of every completed window, in order per antenna and carrier |
| lane results | `u_corr.res_*` | `LaneTap`, keyed by carrier, code, position and antenna, per processed subframe |
| metrics | `u_comb.met_*` | `MetricTap`, keyed by carrier, code and position |
| levels | `u_resolver.lvl_*` | `LevelTap` (mean, level, floor, effective level, restart) |
| reports | host reads of the report table | `SubframeReport`, header word h1 and all 96 entry words |

A processed subframe is closed at `u_resolver.done`, and its lane results, metrics and levels are compared there with the model's taps of the same SEQ (`u_resolver.seq` at `start`). Reports are read the way a host would: on the interrupt, or by polling h0 of both slots every 200 us. When a new SEQ is found, the reader checks that `irq` is high, reads h1 to h3 and the entries, reads h0 again to make sure the slot was not overwritten, and writes REPORT_ACK. Every one of these reads is compared with the model at the instant the register file executes it, except h2 and h3, which are the RTL's own cycle counts. The whole report is then compared once more with the model's report of that SEQ. The first difference stops the test with the subframe, unit, index and both values. A test fails also when it compares nothing: by default it needs at least one report, window, lane result, metric and level.

### Instants the model takes from the RTL

The model gets every word that goes out on a link, from time zero and through every relock. It runs with `follow_hardware` set, so it takes five instants from the RTL and decides everything else itself (see the model's README):

| instant | RTL signal | model call |
|---|---|---|
| a receiver locks | `u_rx.locked` of each link, rising | `link_locked` with the slot of the last word handed to that link |
| subframe start | `u_seq.subframe_start` | `hardware_step(kSubframeStart)` |
| end of a settings copy | `u_seq.process_copy_done` | `hardware_step(kCopyDone)` |
| processing start | `u_seq.report_clear` | `hardware_step(kBegin)` with `u_seq.proc_seq` |
| report row written | `u_resolver.rep_we`, `u_seq.hdr_we` | `hardware_step(kEntry)`, `hardware_step(kHeader)` |

The receiver asserts `locked` a few link clocks after the last bit of its lock word, well before the 32 edges of the next word have gone out, so the lock word is always the last one handed over. The lock is checked before the words of the current edge are handed over. The sequencer steps are taken in the core cycle in which the signal is seen, ahead of a command taken in the same cycle. That command reaches the register file one cycle later, so it must see the step, and the model then gives the same answer as the RTL at every instant. A step or a lock that does not fit the model's own sequence fails the test with the model's reason.

Because of this, a subframe start may fall inside a relock, and host reads of COMMIT, SEQ and the report slots may come at any time, processing and subframe starts included. The model still runs its link events at the word's slot, about 150 ns ahead of the core, so STATUS and STICKY bits read within that time of a lock, a framing change or a subframe start can differ. No case reads them there.

A core reset (pin or soft reset) drops queued commands and replies still in the response FIFO. The host marks every command that was in flight at that moment, and any command whose last byte goes out within 0.3 us after it, as droppable: its reply may come or not, and a command that never reaches the register file is not an error. Since droppable replies can only be told apart by their content, the cases read registers with distinct values around a reset, and the report reader pauses for 30 us after each reset. The word `answered` on a `write` or `read` line takes that excuse away: the command must still be executed and answered, as a command sent 2 us or more after SOFT_RESET must be (Detector interface, section Concurrent requests).

The STICKY clock-loss bits [25:24] are masked when STICKY is compared, because the model is told that a link went down but not why.

Every case also checks the clock watches. A stopped clock that returns must be either resumed or reset before its domain takes anything, never resumed and then reset (specification, section USB clock stop, and the same watch in each speed bridge). From each restart of the USB clock or of a forwarded clock until that clock stops again, or until the testbench resets the domain itself (a group reset write, `rst_usb_n` or a board reset), the domain reset (`u_usb_watch.domain_rst_n`, `u_link_a.u_bridge.domain_rst_n`, `u_link_b.u_bridge.domain_rst_n`) must not assert once a byte has crossed the USB pins in either direction or a word has entered one of the group's link FIFOs (`g_link[a].u_fifo.wr_valid` with `wr_ready`). A transfer at the first rising edge after the restart does not count, because it was offered before the stop (a strobe held at the pins, or a word held at the FIFO's write port since the last edge before the stop) and ends the transfer that the stop interrupted (specification, section USB clock stop). A reset decided before any later transfer is fine, and so is a resume. The case's summary then prints how many restarts each domain had and how many of them ended in reset, and `minimum restarts=N` fails a case whose sweep restarted fewer clocks than it should. A violation reads

    tb: FAIL at 225.249 us: clock watch: group A took a word 0.025 us after its clock returned from a stop of 1.246 us, and its domain reset asserted 0.045 us after the return

The testbench is built with `--assert`, so the immediate assertions in the RTL run as well. The correlator array and the combiner assert that no code or weight write lands between a settings copy request and its done pulse. A failing assertion stops the run with its message, for example `%Error: uad_corr_array.sv:274: Assertion failed in TOP.uad_core.u_corr: FAIL assert: code word 0x79 written during a settings copy`.

## Trace memory and trace capture

The SDRAM pins of `uad_core` drive the SDRAM model of `tb/common` (`sdram_port.h`). The scheduler runs `clk_sdram` at 100 MHz. The part's clock is `clk_sdram` inverted, so `part_edge` is called at every falling edge of `clk_sdram` with the pins as the I/O cell registers drive them. The DQ input registers capture on the rising edge of `clk_sdram`. The testbench has no board delays, so the value put on `sdram_dq_in` before each rising edge is what `dq_out` gives 6.0 ns earlier, the round trip S of the SDRAM I/O budget in the FPGA notes. A capture point outside the part's valid window reads the model's random junk, so a wrong read latency or round trip fails the comparison. Every error of the model fails the test when it happens, and `finish` runs the refresh checks at the end of the case.

The link recorder (`LinkRecorder` in `trace_checker.h`) keeps every word that each link driver put on the wire from the last ARM until the capture is DONE, with its slot. A word counts as locked from the lock word on, which is the word the model takes as the lock when the receiver's `locked` rises, until the receiver drops the lock. When the lock drops after the fourth bad word of a block, that word counts as unlocked, as its FIFO entry does. The checker finds the first stored word of each link among the sent words and then requires every following word to match, one for one, and to be a locked word.

A capture is read the way a host would read it (`trace_readback`). The reader takes TRACE_STATUS, TRACE_BLOCKS, TRACE_START, the trigger registers, TRACE_WORDS, TRACE_RING, TRACE_MODE and TRACE_POST. It then reads each block's two-word header and only the payload words that the header gives as valid. Partial blocks are not written to the end, so this never reads an unwritten word. `trace_readback whole` reads the blocks in bursts of 8 blocks instead and turns the unwritten-read check of the model off for exactly those reads. Only `trace_raw_100ms` uses it, so that its 24 MB go over USB in 2,963 commands rather than 47,400. A burst of 8 blocks takes about 0.3 ms at the bridge's 30 MB/s. Longer bursts held the report reader's commands back until the slot it was reading had been overwritten, or until its REPORT_ACK cleared the interrupt of the next report.

The checker (`TraceChecker`) then requires the following:

- every header has the expected kind, a stream number in range, zero in bits 20 to 16, a valid count from 1 to 254 and the capture number of TRACE_STATUS;
- the headers add up to TRACE_WORDS when the ring did not wrap;
- in each stream the header indices follow on without a hole, a block is partial only if it is the newest or a gap block follows it, and only the newest carries the last flag (it must, unless the capture was aborted);
- raw payload equals the recorded words one for one, and the position is searched again only after a gap flag, where no locked word may be missing unless the case allows some per gap (`max_lost`, for the words that a group reset flushes from the link FIFO);
- no stored stretch runs across a stopped forwarded clock without a gap flag;
- the first stored words of all links lie within 48 slots of each other, and with `start=1` within 32 slots of the slot at which the register file took ARM, and the last stored words lie within 48 slots plus two blocks of each other;
- where the case asks for it, every link holds a given sample range of a subframe (the window in which the detection was found), or a faulted link holds its first bad word;
- TRACE_POST and TRACE_RING read back as the case wrote them;
- TRACE_TRIG_SEQ and TRACE_TRIG_SAMPLE equal the trigger cycle that the testbench derives from the case (see below);
- no block taken before TRACE_TRIG_ADDR carries the trigger flag, the block at TRACE_TRIG_ADDR carries it, and from there on every stream has exactly one flagged block, its first;
- a raw block with the trigger flag ends no earlier than 8 slots before the trigger slot, and its stream's block before it ends no later than 8 slots after it (the receivers and the two records per link that a TRIGGER record may overtake);
- a finished capture holds exactly TRACE_POST blocks from TRACE_TRIG_ADDR on, or between TRACE_POST and the number of streams when TRACE_POST is smaller, and exactly TRACE_RING with the full flag.

The trigger cycle follows the specification's rules, counted in core cycles. SEQ takes its new number in the cycle after the sequencer's `subframe_start`, and TRACE_TRIG_SAMPLE counts from that cycle, so a subframe trigger must read 0. FORCE_TRIGGER triggers in the cycle in which `uad_trace` executes the write, which is one cycle after the register file takes it (the testbench takes that latency as given, because the specification does not state it), and an immediate trigger comes one cycle after the ARM write executes. A detection trigger comes in the cycle in which the resolver writes an entry that the model reports as accepted. These four must match exactly. A link-fault trigger is expected 40 cycles after the last bit of the first bad word on a masked link leaves the driver, within 40 cycles. Before the first subframe start after a core reset only TRACE_TRIG_SEQ is compared. The testbench reads none of this inside `uad_trace`, so the checks do not depend on where the trace path sits in `uad_core`.

A probe capture keeps the model's taps of the subframes processed while it runs (`ProbeLog`), because the scoreboard consumes the model's tap lists as it compares them. Every record must have the type of its probe point, and its value is compared by point:

| point | record | compared with |
|---|---|---|
| 0 to 7 | channelizer output of that antenna | every whole window of NWIN samples (538 at W = 141) equals the model's `WindowTap` of one SEQ, in SEQ order |
| 8 | lane result | the model's `LaneTap` for its carrier, code, position and antenna in the record's own subframe |
| 9 | combiner metric | the model's `MetricTap` for its carrier, code and position in the record's own subframe |
| 10 | report entry word and header | every entry word before a header equals the model's report of the header's SEQ |
| 11 | link event | the links with check errors, lock losses, framing faults and the groups with clock losses, as far as the case gives them, and the time of every event of a kind and link that the case drove |

A lane or metric record belongs to the earliest subframe, no earlier than that of the record before it, whose result for the record's key has not been taken by an earlier record. The record's SEQ is thus decided without looking at its value, and the value must equal the model's of that subframe. A record from a later subframe in the place of its own fails unless the two subframes happen to give the same value. With `complete_seq=N` the read-back must also hold a record for every lane result or metric that the model computed in SEQ N, so that a capture of a whole subframe shows every position (282 of them at W = 141, where a position field cut to 8 bits puts positions 256 to 281 on positions 0 to 25).

An event's time field counts ticks from the first cycle of the SEQ in its value field and holds at 524,287. A tick is one core cycle at 44 cycles per chip, two at 88 and four at 176. For every event of a kind and link that the case drove (a `fault` or the stop of a forwarded clock), the start of that SEQ plus the time must fall within 600 cycles at 56.32 MHz (10.65 us, scaled with the clock) after a driven event, and a held time needs a driven event at least 524,287 ticks after that start. Events that the case did not drive, such as framing faults while the links first frame, are judged by the case's masks alone. The record types and fields are those of the trace-core probe unit (`uad_trace_probe`).

Trace registers are not in the model, so their replies are not compared with it. A case gives the status that it expects (0 by default) and, where it needs one, the value under a mask. `trace_read ... check=stored good=N errors=1` compares a later trace read with the words of the last read-back and accepts a tail of 0xDEADBEEF words only when `errors=1`.

### Resets and the first access

`reset board` asserts rst_board_n, rst_core_n, rst_sdram_n and rst_usb_n together, because the FPGA top derives the other three from the board reset. The model gets a soft reset and a link-down of both groups, and the SDRAM model is told to expect a new power-up, because a controller in reset issues no refresh. `reset sdram` asserts rst_sdram_n alone. With `clock=stop` it also stops both SDRAM clocks for the reset time, as an unlocked SDRAM PLL would, and releases the pin 1 us after they restart. `after_bytes=N` places a reset, or a stop of the USB clock, after the next N bytes from the bridge, so that it lands inside a reply.

An access in the first cycle after a reset is placed as follows. The case queues the command while the reset is asserted, so the host holds RXF# low with the first byte on the bus through the reset. The bridge's input registers then hold a waiting byte when its domain leaves reset, and the bridge can take it in its first cycle. The register file cannot see a command in its first cycle, because the FIFO reset handshake keeps the port closed until both sides are released. There we measure from the release of the core domain (`u_regfile.rst_core_n`), or of the USB domain if that comes later, to the first command handshake. The USB domain is released by the USB clock watch (`u_usb_watch.domain_rst_n`), 256 USB clocks after its pin. The bridge holds a command behind a soft reset until the command FIFO has reopened, and `hold_until_release` keeps the next command in the host until the core domain leaves reset, so that the case measures the first access rather than the bridge's hold. `expect_first usb=N core=M` fails the case when no byte was waiting or either distance is larger than given. The cases allow 8 USB cycles, for the input register and OE# one clock ahead of RD#, and 40 core cycles, for the 17 rounds of both clocks within which the specification's FIFO model reopens both ports, followed by the command crossing. Those rounds take USB clocks as well, so at a faster core clock the core distance is kept as a time (80 cycles at 88 per chip, 160 at 176); the runs there took at most 24 and 44 cycles, against 16 at 56.32 MHz. For the SDRAM domain, `wait_release domain=sdram` runs to its release edge, and the case then sends a trace read and a TRACE_STATUS read that must find the part not ready. The links keep sending through a group reset, so a link word arrives in the first slot after every group reset, and the raw captures check that nothing after the relock is lost.

| domain | reset | cases |
|---|---|---|
| board | rst_board_n | r4_board_reset |
| board | rst_board_n with the USB, group B or SDRAM clock stopped through the release | r4_board_reset_stopped |
| board | rst_board_n released on a rising edge of the core, USB, group A or SDRAM clock | r4_board_reset_phase |
| core | rst_core_n (core PLL unlock) | r4_core_reset, r4_core_reset_first, trace_read_through_reset |
| core | CONTROL.SOFT_RESET | r4_soft_reset_burst, r4_soft_reset_first, soft_reset_reply, soft_reset_with_group_bit, trace_read_through_reset, trace_reply_queued_reset, soft_reset_behind_burst |
| link group | CONTROL.GROUP_A_RESET | r4_group_reset, overflow_mark_pending, trace_group_reset_during_raw |
| link group | forwarded clock loss | rejoin_coherent, rejoin_stale, frames_group_stop, captured_no_links, trace_group_reset_during_raw, group_clock_stop_sweep |
| USB | rst_usb_n | r4_usb_reset, r4_usb_reset_first |
| SDRAM | rst_sdram_n with the clock running | trace_sdram_reset_read |
| SDRAM | SDRAM PLL unlock, clocks stopped | trace_sdram_reset_capture |

## Cases

Each case is a text file in `tests/cases/top/` with one command per line. Header commands (`seed`, `clocks`, `frontend`, `lag`, `codes`, `code_fill`, `access`, `rail`, `usb`, `limit`, `minimum`, `expect_*`, `budget`) set up the run. `lag antenna=A slots=S` sends antenna A's words S word slots late, with idles in front, as a longer front-end or cable latency would. Its subframe flags and its window then arrive S slots after those of an antenna without lag, on the model's side as well. The lag holds for the whole run, and the `holds_seq` sample range of a raw capture does not take it into account. The rest run in order: host commands are queued at once, and `wait_sf`, `wait_us`, `wait_idle` and `wait_report` advance time. `watch us=T REG...` reads the listed registers every T us until `watch off`, skipping a round while the host still has more than four rounds outstanding, and `expect_watch` sets how many of those reads must land during processing or just before a subframe start, and how many code or weight writes just after a settings copy. `include` pulls in shared settings (`one_carrier.inc`). `expect_guard_after_start seq=N carrier=C` fails the case unless the last level tap of carrier C in SEQ N, after which that carrier's guard runs, comes after the start of SEQ N + 1, and prints both ends of the guard in core cycles from that start (935 and 1,670 cycles for carrier 2 of SEQ 2 on `full_load` with the release 2.0 RTL, so the full load puts the whole guard of the last carrier after the next subframe start). `expect_overrun seq=N carrier=C from=P` is for a backward move of WINDOW_START beyond the specification's limit, where the last passes of carrier C in SEQ N read samples of the next window and nothing flags it. Lane results and metrics of carrier C in SEQ N from position P on, and the levels of the codes whose metrics differ there, may then differ from the model, and carrier C's report entries are compared as a whole. The case fails unless at least one lane result differs, the first at position P, and at least one of carrier C's entry words differs, so it fails when the limit is not where the specification puts it. Everything else stays bit exact. P is the first spoiled position that the specification gives for the lane count `cols`, and at another lane count any position of carrier C may differ. `expect_report seq=N mask=M join=J` expects mask M plus the links of J whose lock word came before the SF word of the start of SEQ N - 1, because those were PENDING at that start and are FRAMED one subframe before the others. It fails unless that start splits J, and when a lock word of J lies less than 2 slots from the SF word, whose slot is rounded from its sample and cannot tell the order there. The links that lock first depend on the bit at which each receiver leaves its reset, and that release passes through the core clock, so the order differs by lane count. `stop_clock group=usb` and `start_clock group=usb` stop and restart CLKOUT while the host keeps its session, and `unplug us=T` stops it for T us (T may carry a fraction, such as 4.948, and the clock returns on the first edge of its grid after T) while the host abandons its session, as after a reconnect. With `mid_reply=1` either waits until the host is inside a read reply. After an unplug the commands already sent may still execute, but any byte of their replies fails the test, so the case needs no resynchronization step.

| case | what it shows |
|---|---|
| basic | two codes on carrier 1 accepted, 64 positions, USB stalls both ways, then a trace read (closed at its stated length with 0xDEADBEEF words) and an unknown opcode |
| collided | two accesses 70 positions apart on one code reported as collided |
| noise_only | every enabled code reports not detected over two subframes |
| r1_link_fast, r1_link_slow | 40 subframes with the link clocks 200 ppm fast and slow, backlog at most 8 and no overflow except the forced one, DEBUG.FORCE_OVF on antenna 3 leaves it out of that subframe's mask (0xF7) and back in the next |
| r3_railed | input railed at -2048 with an all -1 code, largest lane value exactly 32,640 |
| r9_full_scale | railed input with every weight at -32768 on eight beams |
| r11_window_move | commits move the window from 600 to 300 and then to 900, each used from the next subframe start, the access detected every time |
| refusals | shadow writes, code and weight writes and COMMIT refused with status 1 while armed and while captured, accepted again afterwards |
| r4_core_reset | rst_core_n during a window and during host reads, settings written again right behind it |
| r4_soft_reset_burst | soft reset as the 20th of 20 back-to-back writes, then reads proving nothing was replayed |
| r4_usb_reset | rst_usb_n during host traffic, a read right behind it, reports unaffected |
| usb_clock_loss | the host is unplugged inside a read reply (CLKOUT stopped for 20 us) and comes back with a read of ID, then a stop of 2 us inside a reply of the new session resumes it, reports unaffected |
| r4_group_reset | host reset of group A, out of the mask for one subframe and back by itself |
| rejoin_coherent | group B forwarded clock stopped for 300 us, one coherent beam on carrier 2 detects a broadside access after the rejoin |
| rejoin_stale | group A clock stopped before its window, its stale buffers stay out of the mask until it is framed again |
| soft_reset_reply | soft reset while the bridge is still sending replies to a host that accepts only 15 % of the bytes |
| link_faults | one check error, a burst of eight and a misplaced subframe flag on three antennas, each out of the mask until framed again |
| frames_multipath | stimulus-library frames, Case 3 and Case 1 accesses, three carriers and eight codes at 128 positions |
| frames_group_stop | a stimulus-library group stop of 20,000 slots, group B out for one subframe and back |
| late_window_start | WINDOW_START above its limit, clamped so the window ends 32 samples before the next subframe start |
| armed_all_links_down, captured_no_links | a commit armed or captured while every link goes down |
| overflow_mark_pending | FORCE_OVF on an antenna that is PENDING after a rejoin |
| soft_reset_with_group_bit | soft reset written together with a group reset bit |
| stale_carrier_entries | entries of a carrier disabled by a later commit read zero |
| full_load | three carriers, eight codes, 282 positions, eight beams, window at the UpPTS, commit 2 processed in SEQ 2, with the budget check |
| late_window_start | WINDOW_START 12288 clamped to 12,272, so both windows are credited to their own subframes with the full mask |
| armed_all_links_down | commit armed in SEQ 2, both groups reset while SEQ 2 collects: the commit stays armed, SEQ 2 is processed with configuration 1, the copies follow after it |
| captured_no_links | commit captured at the start of SEQ 2, both link clocks stopped before its window: the processing copy is taken at once, shadow writes are accepted again and SEQ 4 reports with configuration 2 |
| overflow_mark_pending | DEBUG.FORCE_OVF on antenna 0 while it is PENDING after a group reset: out of the mask of SEQ 4 (0xFE), back in SEQ 5 |
| stale_carrier_entries | carrier 0 disabled by a later commit, its entries in slot 0 read zero in SEQ 4 |
| soft_reset_with_group_bit | CONTROL written with SOFT_RESET and GROUP_A_RESET: the group keeps its lock (STATUS 0x000300FF) and reports resume after the reset |
| watch_processing | COMMIT and h0, h1 and three entry words of both slots read every 4 us through the processing of SEQ 2 to 5, with commit 2 armed between subframes and commit 3 armed during processing; at least 1,000 of the reads must run between a processing start and its header write. The four codes of the first group are enabled, so processing takes as long at every COLS |
| watch_subframe_start | COMMIT and SEQ read back to back across ten subframe starts with a commit armed each time, starting 3 samples before the SF and 90 ns later each time, so that the first burst of reads sweeps across the core's start; at least 10 reads must run within 300 ns before it |
| relock_across_start | a host reset of group A and, three subframes later, a clock stop of group B, each timed so that a subframe start splits the group's relock: the links that locked before it join the mask one subframe earlier than the others (`join`, masks 0xF0, 0xF2, 0xFF and 0x0F, 0x3F, 0xFF at COLS 4) |
| copy_race | 160 code and weight writes queued back to back against the settings copies of commits 2 and 3: refused while captured, held during the copy, accepted after it, with at least two written within 0.5 us after a copy |
| weight_last_word | commit 2 changes weight word 191 (carrier 2, beam 7, antenna 7) alone, on a carrier with one beam: the combiner flags the change and carrier 2's floor restarts with the model's |
| collect_boundary | antenna 6 lags antenna 0 by 377 slots and the other six by 373: it completes 2 slots (15 cycles) after the 375-slot collection time opened by antenna 0 in SEQ 2 and 4 (mask 0xBF), and 2 slots before the end of the one opened by the others in SEQ 3, where FORCE_OVF makes antenna 0's window invalid (mask 0xFE) |
| busy_third_access | two +10 dB Case 1 accesses and a third 9 dB weaker on carrier 1, the third accepted in SEQ 2 to 4 |
| busy_eight_equal | eight Case 3 accesses at 0 dB on the eight codes of carrier 1, each accepted in SEQ 2 to 4 |
| busy_weak_after_strong | a -12 dB access in the three subframes after a +10 dB access on another code of carrier 1, detected in each |
| busy_case2_ghosts | a +10 dB Case 2 access accepted and not collided at MULTIPATH_WINDOW 40, its ghosts on other codes guarded |
| busy_noise_step | a +6 dB noise step at the start of SEQ 4, no false alarm on the seven silent codes in SEQ 4 to 6 |
| busy_bounds_copy | full load, with a commit of code words and pair bounds armed during SEQ 2: SEQ 2 is guarded with the old bounds although SEQ 3 starts before its last carrier's guard (`expect_guard_after_start`), and SEQ 3 with the new |
| floor_jump_noise_step | FLOOR_FALL read back as 0x1FF after a write of all ones, then a +6 dB noise step in SEQ 3 to 5 that ends: every floor of carrier 1 jumps in SEQ 6, and a -12 dB access is detected in SEQ 6 to 8 with no false alarm on the other codes |
| floor_jump_after_strong | four +10 dB accesses on code 0 of carrier 1 in SEQ 2 to 5: every floor of the carrier jumps in SEQ 6, and a -12 dB access on code 5 is detected in SEQ 6 to 8 |
| release3_floor | FLOOR_FALL 0 after a noise step that ends and after three strong accesses, whose reports equal those of release 3.0's model |
| bounds_after_reset | pair bounds written and copied, soft reset, then only PAIR_BOUND 0x3010 written and committed: the other words read 0 and code 1 is accepted in SEQ 2, and with the other words written back as before the reset the same access is guarded in SEQ 3, so bins kept from before the reset would show |
| bounds_first_guard | carrier 2 alone with codes 6 and 7 and NPOS 4, so that its guard reads the bound of code 7 onto code 6 before the copy would reach it if the processing start did not wait: that bound, committed during SEQ 2, guards code 6 in SEQ 3 (accepted in SEQ 2) |
| window_move_limit | full load, WINDOW_START moved back by 2,500 samples (the specification's limit) from SEQ 2 to SEQ 3 with a commit processed in SEQ 2 and the link clocks 200 ppm fast: SEQ 2 bit exact, its access on carrier 2 near position 272 accepted |
| window_move_beyond | the same at the nominal link rate with a move of 2,600 samples: carrier 2's last passes of SEQ 2 differ from the model from position 262 on and so does its report (`expect_overrun`), everything else is bit exact |
| release2_guard | release 2.0's guard setting (bounds per code, EXCESS_WINDOWS 1, GUARD_SHARE 256, FLOOR_MODE 0, MULTIPATH_WINDOW 32) with a strong and a weak access and their ghosts, whose reports equal those of release 2.0's model |
| commit_carriers_off | CARRIER_ENABLE 0 committed while every antenna is PENDING and captured at the start of SEQ 2, so that no window completes: COMMIT reads IDLE with number 2 a few hundred microseconds into SEQ 3, CARRIER_ENABLE 7 is accepted, and commit 3 brings the reports back (the access accepted in SEQ 4) |
| group_clock_stop_sweep | group A's forwarded clock stopped 41 times for 1,150 to 1,350 ns in steps of 5 ns, across the speed bridge's loss limit, with group A sending idles alone so that a resumed receiver cannot read a shifted word as a sample; only the clock watch check judges it, and the sweep ends before the first subframe start |

### Trace, reset and USB clock cases

Trace commands: `trace_mode mode=raw|probe trigger=immediate|subframe|detection|link_fault point=N links=MASK`, `trace_arm`, `trace_force` and `trace_abort` (each with `expect=STATUS`), `trace_wait state=S` or `trace_wait ready=1` (polls TRACE_STATUS), and `trace_readback` with the expectations of the capture. `expect_sdram initializations=N` gives the number of power-up sequences that the part must have seen by the end of the case. The trace registers can be named in `write` and `read` (TRACE_POST, TRACE_STATUS and so on).
`hold_reports us=T` waits until the report reader is idle and keeps it off for T us, because its commands would otherwise queue behind a long trace burst. `wait_burst bytes=N` runs until the host has received N bytes of a trace reply. A trace command or write with `inside_burst=1` fails the case when the register file takes it while no trace reply is arriving. The bridge reads host bytes during a burst only when TXE# stalls, so such cases run with `usb tx_stall`. `soft_reset reads_open=N` fails the case unless the bridge counts N status-0 trace reads open when the register file takes the reset (not available in the netlist build, where it fails). `trace_arm during_read=1` fails the case unless the register file takes the ARM before the reply of the last `trace_read ... check=stored` has arrived. `reset board stop=usb|a|b|sdram restart_us=N` keeps that clock stopped from the assertion until N us after the release, and `reset board release_edge=core|usb|a|b|sdram` makes the release in the same evaluation as a rising edge of that clock, so that a flop sees the release and the edge together.

| case | what it shows |
|---|---|
| trace_raw | raw capture of all eight links across the first subframe start, immediate trigger, 120 blocks read back block by block, every word equal to what the link drivers sent |
| trace_trigger_subframe | subframe trigger on SEQ 2 with a ring of 512 blocks, which wraps, holding 1.5 ms before that subframe start |
| trace_trigger_detection_raw | detection trigger: the capture holds the whole search window of SEQ 2, where the access was found |
| trace_trigger_detection_probe | detection trigger on a probe capture of antenna 0's channelizer output, which still holds the window of SEQ 2 |
| trace_probe_chan | antenna 3's channelizer output from the start of SEQ 2, the whole window equal to the model's |
| trace_probe_lanes | 1016 lane results of SEQ 2, each equal to the model's |
| trace_probe_metrics | 254 combiner metrics from SEQ 2 on, each equal to the model's |
| trace_probe_full_window | NPOS 282 with the four codes of the first group enabled: all 9,024 lane results of SEQ 2 and all 1,128 metrics of SEQ 4 stored (`complete_seq`) and equal to the model's, with a second access detected at position 275, beyond the 256 positions of W = 128 |
| trace_probe_reports | report entries and headers of SEQ 2 and 3, captured until ABORT, equal to the model's reports |
| trace_probe_events | check errors on links 5 and 6, the lock loss of link 5 and a group A reset (no lock loss), then a clock loss of group B, as driven |
| trace_trigger_link_fault | link-fault trigger on link 5 only, a check error on link 2 leaves the capture armed, the first bad word of link 5 is stored |
| trace_trigger_force | FORCE_TRIGGER in ARMED, with a subframe trigger that never comes |
| trace_trigger_abort | ABORT while armed and while triggered, state DONE with the abort flag, stored blocks readable |
| trace_read_during_capture | trace reads (status 1 with error words), trace settings and a second ARM refused while armed and triggered |
| trace_full_memory | ring of 64 blocks with 100 post blocks, full and wrapped flags, 64 blocks read back |
| trace_link_fault_during_raw | link 6 loses its lock during a raw capture: one gap flag on link 6, nothing lost on the others |
| trace_group_reset_during_raw | group A reset by the host and group B's clock stopped during one raw capture: one gap on each link |
| trace_read_through_reset | a soft reset about 500 words and rst_core_n about 2000 words into an 8192-word trace read: ARM taken during the burst is refused with status 1 (TRACE_STATUS read just before it shows ready), the burst returns the stored capture word for word, and ARM after the burst makes a capture that checks |
| trace_reply_queued_reset | a soft reset taken while an 8192-word trace burst runs and a second status-0 trace reply waits behind it in the response FIFO (the bridge counts two reads open, checked at the instant the register file takes the reset): the queued reply is dropped, ARM during the running burst is refused, and ARM as soon as it closes makes a capture that checks |
| trace_sdram_reset_read | rst_sdram_n about 1000 words into a 4096-word trace read: stored words, then 0xDEADBEEF to the stated length, register reads go on, the part is initialized again and the next capture checks |
| trace_sdram_reset_capture | SDRAM PLL unlock during a capture: abort flag, a trace read and ARM at the release refused, a new power-up of the part, the next capture checks |
| r4_board_reset | board reset during a window, host reads and a capture: commands wait on the bus for the first open cycle, the links rejoin, the part is initialized again and a capture works |
| r4_core_reset_first, r4_soft_reset_first, r4_usb_reset_first | each reset in mid-traffic with a command waiting on the bus, taken within the `expect_first` distance |
| usb_clock_stop_reply | USB clock stopped inside a register reply for 3 us, below the 4 us that always resume, the reply goes on with no byte lost or repeated |
| usb_clock_stop_trace | USB clock stopped inside a 2048-word trace reply for 3 us, every word arrives once and in order |
| trace_arm_during_read | ARM right behind a trace read of 2048 words, taken while the bridge sends the burst: refused with status 1, the burst returns the old capture whole, TRACE_STATUS still shows capture 1 DONE, and the next ARM gives a correct capture 2 |
| trace_event_time_held | both forwarded clocks stopped for 11 ms just after SEQ 2 starts: check errors after the restart hold their time at 524,287, and one after the next subframe start counts from it |
| r4_board_reset_stopped | board resets released with the USB clock (20 us), group B's forwarded clock (50 us) and the SDRAM clock (30 us) stopped, each with commands waiting for the first open cycle, a trace read at the SDRAM domain's release refused with status 3, and a checked capture |
| r4_board_reset_phase | board resets released on a rising edge of the core, USB, group A and SDRAM clocks, with the same accesses |
| soft_reset_behind_burst | SOFT_RESET sent about 100 bytes into a 1,500-word trace burst, with no TXE# stalls, so that the bridge reads it only after the burst, and four writes (THRESHOLD, CENSOR, NPOS, GUARD_SHARE) 5 us after it: each is `answered` with status 0 and reads back its value |
| usb_clock_stop_sweep | CLKOUT stopped 45 times between commands for 4,900 to 5,076 ns in steps of 4 ns, with a purge, a write of THRESHOLD and its read waiting when the clock returns: every stop resumed or reset before the bridge takes a byte, and both replies right |
| trace_raw_100ms | 100 ms raw capture of all eight links at +200 ppm, read back whole (`make tb-trace-full`, outside tb-short) |

### Commands and options

Every command is taken by one part of the testbench: the header setup before time starts, or one of the two chains that run the timed commands. A line fails the case, with its file and line, when no part takes its command, when it carries an option or a word that its command does not read, when a required option is missing, or when a value does not parse or is not one of the listed choices. Header lines are checked before time starts and the others when they run, for example

    tb: FAIL at 5798.853 us: timed_option.txt:21 wait_report seq=2 timeout=5: unknown option timeout= of wait_report

An option that is read only in some uses, such as `carrier` and `code` of `expect_report` without `status`, or `mid_reply` of a stop of a link clock, counts as unknown in the others. The options are these, with the value that an option left out takes:

| command | required | optional, with its default |
|---|---|---|
| `seed N` | N | without the line the seed is 1 |
| `clocks` | `ppm`, `phase_b_ps` | `sdram=1` (0 runs no SDRAM clock); without the line 0 ppm and 1234 ps |
| `frontend` | `first_sf`, `noise` | without the line sample 1000 and 30 LSB per rail |
| `frames FILE` | FILE | |
| `lag` | `antenna`, `slots` | |
| `codes` | `seed` | |
| `code_fill` | `carrier`, `code`, `value` | |
| `access` | `carrier`, `code`, `delay`, `amplitude` | `from=0`, `to` (no end), `steer=0` |
| `rail` | `i`, `q` | `from=0`, `to` (no end) |
| `usb` | | `rx_stall=0`, `tx_stall=0` |
| `limit` | `ms` | without the line 60 ms |
| `poll` | | `us=200` |
| `minimum` | | `reports=1`, `windows=1`, `lanes=1`, `metrics=1`, `levels=1`, `detections=0`, `traces=0`, `restarts=0` |
| `expect_backlog` | `max` | without the line no limit |
| `expect_overflow` | `max` | `antennaN` for antenna N (`max`) |
| `expect_watch` | | `inside=0`, `near_start=0`, `after_copy=0` |
| `expect_lane` | `magnitude` | |
| `budget` | | |
| `expect_guard_after_start` | `seq` | `carrier=2`, `cols=0` (the lane count at which the overlap is required, 0 for every one; at another the figures are printed only) |
| `expect_overrun` | `seq`, `carrier`, `from` | `cols=0` (the lane count at which `from` holds, 0 for every one) |
| `expect_report` | `seq` | `mask` (not compared), `join` with `mask` (none), `status` with `carrier` and `code` (not compared) |
| `write ADDR VALUE`, `commit N` | the words | `expect` (the model's status, 0 for a trace register), the word `answered` (`write` only) |
| `read ADDR` | ADDR | `expect` (the model's data, none for a trace register), `mask=0xFFFFFFFF`, `status` (as for `write`), the words `nocompare` and `answered` |
| `repeat N write ADDR VALUE`, `repeat N read ADDR` | the words | `expect` as for `write` |
| `watch REG...`, `watch off` | the words | `us=4` |
| `load_codes` | `carrier` | `expect` |
| `load_weights` | `carrier`, `mode` (unit, broadside, full), `value` (broadside and full) | `expect` |
| `frames_config` | | `config=1`, `expect` |
| `soft_reset` | | `reads_open` (not checked), `expect` |
| `group_reset` | `group` (a, b) | `expect` |
| `force_overflow` | `antenna` | `expect` |
| `raw_byte N` | N | |
| `wait_sf` | `subframe` | `sample=0` |
| `wait_us T` | T | |
| `wait_idle`, `end`, `hold_until_release` | | |
| `wait_report` | `seq` | |
| `stop_clock`, `start_clock` | `group` (a, b, usb) | for a stop of usb `mid_reply=0` or `after_bytes` |
| `unplug` | | `us=20`, `mid_reply=0` |
| `reset DOMAIN` | DOMAIN (core, usb, board, sdram) | `us=1`, `after_bytes`; for board and sdram `clock=stop`, `stop` (usb, a, b, sdram) with `restart_us=10`, `release_edge` (core, usb, a, b, sdram) |
| `fault` | `link`, `kind` (check, sf, idle) | `count=1` |
| `expect_first` | | `usb`, `core` (not checked) |
| `expect_sdram` | `initializations` | |
| `trace_mode` | `mode` (raw, probe), `trigger` (immediate, subframe, detection, link_fault) | `point=0`, `links=0`, `expect=0`, `inside_burst=0` |
| `trace_arm`, `trace_force`, `trace_abort` | | `expect=0`, `inside_burst=0`, `during_read=0` |
| `trace_wait` | | `state=3`, or `ready=1`; `us=20` between polls |
| `trace_read` | `count` | `address=0`, `expect=0`, `check=stored` with `good` (not compared), `errors=0` and `inside_burst=0`, `unwritten=ok` |
| `trace_readback` | `kind` (raw, probe) | see below |
| `hold_reports` | | `us=1000` |
| `wait_burst` | `bytes` | |
| `wait_release` | | `domain=sdram`, the only one |

Note that `inside_burst=1` on a `trace_read` checks nothing, because a trace read is answered by the bridge and never reaches the register file, where the check is made.

`trace_readback` takes the word `whole` and these options: `links` (0xFF raw, 0x01 probe), `min_words=1`, `min_records=1`, `gaps=0`, `gap_links` (any link), `status=3` under `status_mask=3`, `span=48`, `start=0`, `max_lost=0`, `min_windows=0`, `holds_seq` with `from=0` and `to=0`, and `complete_seq`, `trigger` (0 none, 1 at least one), `trig_seq`, `holds_fault`, `post_blocks`, `check_links`, `lock_links`, `framing_links` and `clock_groups`, none of which is checked when left out.

### Stimulus scenarios

A `frames` file is read by the stimulus library (`model/stimulus.cpp`) with the same rules: an unknown field, a missing required one or a value that does not parse fails with the scenario's file and line, which the case's own line precedes. Settings lines (`key = value`) default to the library's values: `seed=1`, `code_seed=1`, `subframes=4`, `lead_samples=512`, `carriers=0x7`, `npos=256`, `noise=on`, `noise_db=0`, `noise_rms=128`, and the register settings chosen from the Monte Carlo runs (`window_start=2118`, `chan_shift=18`, `threshold=3264`, `energy_window=6`, `multipath_window=32`, `collision_ratio=64`, `timing_fraction=120`, `leakage_ratio=0`, `leakage_margin=1.0`, `floor_shift=3`, `censor=1024`, `timing_offset=31`).

| line | required | optional, with its default |
|---|---|---|
| `codes M0 M1 M2` | one mask per carrier | without the line 0xFF each |
| `access` | `carrier`, `code`, `delay` (chips, or random), `snr` (dB), `profile` (flat, case1, case2, case3) | `fading=phase` (phase, rayleigh, broadside), `angle=0`, `subframes=all` |
| `fault stop` | `group`, `subframe`, `slot`, `slots` | |
| `fault crc` | `antenna`, `subframe`, `slot` | `count=1`, `every=1` |
| `fault sf` | `antenna`, `subframe`, `offset` | |
| `noise_step` | `subframe`, `db` | |
| `steer` | `carrier`, `beam`, `angle` | |
| `register NAME=VALUE` | both | |

## Cases on the model alone

`make tb-model` runs the cases on the bit-exact model without the RTL (`tb/top/model_cases.cpp`), for cases whose RTL is not written yet. It reads the same case language and sends the same link words (`frontend.h`, or the stimulus library with `frames`), but the model decides every instant itself, as in the netlist build, and each host command reaches it 3 slots (0.4 us) after the one before. It judges `expect_report` and the `expect=` and `status=` of reads and writes against the model. Trace commands, USB clock stops, the release timing of resets and the RTL-side checks (`budget`, `expect_watch`, `expect_first` and the like) are counted as not modelled in each case's line. `relock_across_start` is left out, because its masks come from the lock instants of the RTL's receivers, and the model alone locks by its own rule and reports 0xFF there. `trace_raw_100ms` is left out for its length.

`make cmodel-release2` (part of `make cmodel-test`) runs `release2_guard` this way and compares every report line, entry words included, with `tests/cases/model/release2_guard.reports`. `scripts/gen_release_reports.sh 71b57ea 'release 2.0' release2_guard 'bounds|binned|excess_windows|guard_share|floor_mode|floor_fall'` made that file: it exports 71b57ea with `git archive` into a scratch folder, builds that model and stimulus library, drops the scenario keys that release 2.0 does not know (which leaves its own guard and floor), and runs the same runner on it. The two models give the same 24 entries because the settings reduce the new guard to the old one. With one bound per victim code in every bin, EXCESS_WINDOWS 1 and GUARD_SHARE 256 the limit is THRESHOLD x E_k + B_k x (sum of the other codes' strongest-window excess), which is release 2.0's G_k as long as the sum stays below the old 2^40 clamp and every bound is below 256 (the largest of this bank is 20), because a pair-bound byte holds 8 bits where LEAKAGE_BOUND held 9. FLOOR_MODE 0 is the old floor, MULTIPATH_WINDOW 32 the old default, and the collision window judged at its own position meets the same limit when the bins are flat.

`make cmodel-release3` (also part of `make cmodel-test`) does the same for the floor of release 3.0. It runs `release3_floor`, whose scenario writes FLOOR_FALL 0, and compares its reports with `tests/cases/model/release3_floor.reports`, which `scripts/gen_release_reports.sh 08f9cc2 'release 3.0' release3_floor floor_fall` made from the model of release 3.0 in the same way. Both rules run their case with `--levels` and fail when the model counts a floor jump. The scenario has a noise step that ends and three strong accesses, each followed by a weak access, so the jump would change its statuses: with FLOOR_FALL left at its reset value the model detects the weak access in SEQ 5, 6 and 10, where release 3.0 misses it, and counts 16 jumps.

The three cases also run on the RTL, each bit exact against the model with its level taps, so every jump's F is compared: on the merge of the jump's RTL (1d17d39) `make tb-short TB_JOBS=2` passed 72 of 72 in 23 minutes, with `floor_jump_noise_step`, `floor_jump_after_strong` and `release3_floor` at 59 to 61 s each.

`model_cases --levels` prints every level tap (L, F and E) and the number of floor jumps, a tap whose F became L << 8 without a restart from a floor more than one step of 1/256 away. Release 3.0's rule cannot do that at FLOOR_SHIFT 1 to 7, but at FLOOR_SHIFT 0 every update would count.

## Netlist build

The same testbench also runs the synthesized netlist of the whole FPGA design. Built with `TB_NETLIST`, its DUT is `uad_netlist_top` (`tb/netlist`), which puts the pins of `uad_core` around the netlist's `uad_fpga_top`. The PLLs are replaced by the scheduler's clocks, the USB and SDRAM buses are resolved between the FPGA pads and the board, and a 10 MHz `clk_ref` is added for the power-on reset. The netlist has none of the unit ports or sequencer signals above, so this build changes three things:

- the model runs with `follow_hardware` off and decides every instant itself, including the receiver locks (8 idles);
- a register command reaches the model when its last byte leaves the host, ahead of the register file by the latency of the bridge and the command FIFO;
- reports are read on the interrupt alone, never by the 200 us poll, because a poll could fall between the model's processing start and the core's header write.

Only what the host sees is compared: every register reply, the reports and the trace read-back. A netlist case must therefore keep its accesses clear of subframe starts, settings copies and processing, and `make netlist-smoke-rtl` runs it on the RTL core behind the same pins to show that it does. The trace recorder counts a word as locked once the model's receiver has locked. The SDRAM clock pin, which leaves through the output DDR cell, must be `clk_sdram` inverted at every edge. The cell models, the substitutions and the run are described in the netlist run record (`runs/netlist`).

## Running

| target | what it does |
|---|---|
| `make tb-build` | builds the model library and the testbench into `build/tb/fast`, with `--assert` |
| `make tb-short` | every case except `full_load` and `trace_raw_100ms`, `TB_JOBS` at a time (two by default), one summary line each, after `make tb-limit-check` |
| `make tb-limit-check` | `tests/cases/hang/wait_forever.txt`, which waits for a report that never comes, must end on its 8 ms simulated-time limit and count as a failure |
| `make tb-smoke` | `basic` only, used by the planted-bug runs |
| `make tb-full` | `full_load`, printing the correlation cycles against the 80 % budget (225,280 cycles at 56.32 MHz), the cycles from the collection end to the result of the last pass with the settings copy of a commit processed in that subframe, and the report time after the UpPTS end, and failing when any of them is exceeded, when the subframe had no settings copy, or when the load is short of 3 x 2W x 8 / COLS passes of 128 taps |
| `make tb-short-cols2`, `make tb-short-cols1` | the short cases at 2 code columns and 88 cycles per chip, or 1 and 176, each setting built in its own folder (`build/tb-2-141-88`, `build/tb-1-141-176`); outside CI, in `make full` |
| `make tb-full-cols2`, `make tb-full-cols1` | `full_load` at those settings, in `make full` |
| `make tb-ci-cols2` | basic, collided, collect_boundary, trace_probe_lanes and trace_probe_events at 2 code columns, a CI step |
| `make tb-trace-full` | `trace_raw_100ms`, the 100 ms raw capture read back whole |
| `make coverage` | line coverage of the RTL over the short cases, in `build/tb/coverage`, with the same case runner and time limits as `make tb-short` |
| `make netlist-smoke` | the netlist smoke case (`tests/cases/netlist/smoke.txt`) on the synthesized netlist, outside CI |
| `make netlist-smoke-rtl` | the same case on the RTL core with the netlist build of the testbench |

A single case runs as `build/tb/fast/Vuad_core [-v] tests/cases/top/basic.txt`, where `-v` prints every host command, every register-file response and each report. Any other setting is given on the command line, for example `make tb-short TB_COLS=2 TB_W=141 TB_CHIP_CYCLES=88`, and builds in `build/tb-COLS-W-CHIP_CYCLES`; the core refuses to elaborate when the load does not fit 80 % of a subframe.

### Time limits

Every case ends at its own simulated-time limit, its `limit` line or 60 ms without one, and fails there with `time limit of N ms simulated reached` if it has not reached its `end`.
A case that waits for an event that never comes is therefore stopped by simulated time, which no load on the machine changes.
The wall clock is only a backstop for a simulation that stops advancing, and a case stopped by it is reported as such.
Its limit in seconds is 4 x (60 + R x the case's limit in ms), rounded down, plus 1, with R the slowest wall time per simulated millisecond of r1_link_fast and r1_link_slow (200.6 to 200.9 ms simulated, each with `limit ms=215`) that we could read in the logs at that lane count: 2.3 s at COLS = 4 (446.4 s in the coverage build of the release 3.0 run), 2.6 s at COLS = 2 and 3.3 s at COLS = 1 (522.2 and 649.7 s in an earlier run of `make tb-short-cols2` and `make tb-short-cols1` before the release, slower than the release run's 371.6 and 568.6 s).
Those two cases then get 2,219, 2,477 and 3,079 s, and a case with `limit ms=20` gets 425 to 505 s, so a correct run is stopped only on a machine four times slower than the slowest run measured.
The margin covers the spread seen so far between runs of the same case (r1_link_fast took 222 to 446 s at COLS = 4 and 555 to 650 s at COLS = 1), where the fixed 900 s limit used before left only 1.4 times the slowest time at COLS = 1, so the machine's load could decide the result.
`make tb-limit-check` shows the simulated-time stop.
With `TB_WALL_MARGIN=0.01` the same case was killed by the wall clock after 1 s and reported as `FAIL (exit 124)`, and the check failed as it must.

## Results

At W = 141 and 56.32 MHz, `make tb-full` at cd0e02b correlated the full load in 216,627 of 225,280 cycles (76.9 % of the subframe) and completed its reports 230,042 cycles after the UpPTS end (limit 281,600), and `make tb-trace-full` on the working tree on top of 1cb0c8a read 6,018,792 link words in 23,700 blocks back over USB word for word in 1,156 s. The short regression passed 62 of 62 cases at a4b3135's tree (`make tb-short TB_JOBS=3`, 9 min 44 s).

    tb: budget SEQ 2 correlation 216627 of 225280 cycles (76.9 % of the subframe), reports 230042 cycles after UpPTS end, limit 281600

With the pair bounds in 64-bit words (the merge 9604c14 and the cases of 9d8e1a9), `full_load` processes commit 2 in its measured subframe, and the budget counts from the collection end to the result of the last pass with that settings copy. `make tb-full`, `make tb-full-cols2` and `make tb-full-cols1` gave these figures (`TB_JOBS=2`, 16 s, 16 s and 27 s of simulation):

| COLS | settings copy | collection end to last pass | array start to last metric | reports after UpPTS end |
|---|---|---|---|---|
| 4 | 1,539 cycles | 218,126 of 225,280 (77.5 %) | 216,627 | 231,974 of 281,600 |
| 2 | 1,539 cycles | 434,702 of 450,560 (77.2 %) | 433,187 | 453,098 of 563,200 |
| 1 | 1,539 cycles | 867,854 of 901,120 (77.0 %) | 866,331 | 899,783 of 1,126,400 |

    tb: budget SEQ 2 collection end to last pass 218126 of 225280 cycles (77.5 % of the subframe), settings copy 1539 cycles

On release 3.0's RTL the same count was 216,785 cycles with a 198-cycle copy. The new check failed once without a copy in the subframe (`budget: no settings copy before the processing start`, full_load before commit 2 was added) and once in a copy of the testbench whose limit was lowered by 8,000 cycles.

The four pair-bound and window-move cases took these wall times (one case at a time beside one other):

| case | COLS 4 | COLS 2 | COLS 1 | notes |
|---|---|---|---|---|
| bounds_after_reset | 18 s | 20 s | 27 s | |
| bounds_first_guard | 21 s | 21 s | 25 s | |
| window_move_limit | 16 s | 17 s | 30 s | |
| window_move_beyond | 18 s | 18 s | 25 s | first differing lane at position 262 (the specification's), 250 at COLS 2 and 184 at COLS 1 |

The specification gives the limit and the first spoiled position at COLS 4 only. At COLS 2 and 1 a pass takes fewer chips, so the same move spoils more positions, and the move of 2,500 samples still passed there with the link clocks 200 ppm fast.

At the silicon lane counts (commit 21a398c, `TB_JOBS=5`), `make tb-full-cols2` correlated the full load in 433,187 of 450,560 cycles and completed its reports 451,458 cycles after the UpPTS end (limit 563,200), and `make tb-full-cols1` in 866,331 of 901,120 cycles with reports at 898,431 (limit 1,126,400), 17 s and 25 s. `make tb-short-cols2` passed 60 of 62 cases and `make tb-short-cols1` 58 of 62, the misses being four cases timed against the 56.32 MHz clock, and `make tb-ci-cols2` passed its 5 cases in 48 s from an empty build folder. At eb1bfff those four cases hold at every lane count (silicon lane counts document). On that tree with the model of 10ced99, whose resolver the RTL still has, `make tb-short`, `make tb-short-cols2` and `make tb-short-cols1` (`TB_JOBS=4`) passed 64 of 69 at each setting in 11, 13 and 17 minutes, the misses being the five cases that need the busy-cell resolver, and `make tb-ci-cols2` passed its 5 cases in 49 s. As committed, with the busy-cell model, 39, 39 and 38 of 69 pass (README known issues). A copy of full_load that clears one code group of carrier 1 failed the load check at all three settings (for example `budget: fewer correlation cycles than the full load's taps` at 830,235 of 866,304 at COLS = 1), and the event-time check with cycles in place of ticks failed trace_probe_events and trace_event_time_held at COLS = 2.

    tb: budget SEQ 2 correlation 433187 of 450560 cycles (76.9 % of the subframe), reports 451458 cycles after UpPTS end, limit 563200
    tb: budget SEQ 2 correlation 866331 of 901120 cycles (76.9 % of the subframe), reports 898431 cycles after UpPTS end, limit 1126400

The release 1.0 run at W = 128 and 51.2 MHz, `make -k -j10 full MC_THREADS=4` from a clean clone of commit 07d9726, gave these results:

| target | result |
|---|---|
| `make tb-full` | passes: 196,659 correlation cycles (76.8 % of the subframe, budget 204,800), reports complete 207,586 cycles after the UpPTS end (limit 256,000) |
| `make tb-trace-full` | passes in 1,110 s of wall time: 23,700 blocks and 6,018,792 link words read back over USB word for word, 241.9 MB/s written with the headers, 117,522 refreshes with a longest gap of 10.38 us, no SDRAM model error |
| `make coverage` | 97.4 % of the RTL's lines (2,960 of 3,040; Verilator's summary prints 97.00 %, an integer percent) over the short cases, least covered file `uad_cdc_handshake` (22 of 23 lines) |
| `make netlist-smoke` | passes, 5.83 ms simulated in 236 s (netlist run record) |
| `make mutant-full` | 24 rows caught, none missed (section Planted bugs) |

    tb: budget SEQ 2 correlation 196659 of 204800 cycles (76.8 % of the subframe), reports 207586 cycles after UpPTS end, limit 256000
    tb: trace_raw_100ms          PASS  sim  916.76 ms  wall 1109.9 s  reports 183 windows 1464 lanes 374784 metrics 46848 levels 366 accesses 25101 backlog 1
    Total coverage (2960/3040) 97.00%

The full-size target does not run `make tb-short` itself. `make coverage` ran all 59 short cases on its own build, and each of them printed PASS in the log, but that target did not then fail on a failing case, because the case's exit status was lost in its pipe to grep; since then it fails on a failing or missing case and below 90 % of the lines. The gate is the annotated total, the lines with every coverage point hit, which is the figure given above. The count of lines with any point hit (`lines.info`) is printed beside it and is not a gate, because it counts the same lines (the rule fails if the two totals differ) and so can never be the lower one. Each case has the same time limits as in `make tb-short`, since both rules use one case runner. On the working tree on top of 8333c40, `make coverage TB_JOBS=3` passed all 62 cases with 2,965 of 3,045 lines with every point hit (97.37 %) and 3,014 with a point hit (98.98 %) in 956 s, the longest case r1_link_fast at 343 s. Run on `basic` alone it failed at the gate (84.43 % with every point hit, 89.59 % with a point hit), with a failing case added it printed the report and then failed on the case, and with one line taken out of `lines.info` it failed on the two totals. The runs below are earlier.

The short regression passes bit exact on all 29 cases (`make tb-short TB_JOBS=3` at commit c20ddea, about six minutes with three cases at a time, of which the two R1 cases take under three minutes each). In the same tree `make tb-full` passed with the budget figures below unchanged. A full `make test` from a clean clone passed all 13 steps in 22 minutes, before the planted-bug check stopped repeating the baselines that the chain had just run. Line coverage of the RTL over the short cases is 96.0 % (1876 of 1949 lines, `make coverage`, before the trace-read and unknown-opcode packets were added to `basic`). The least covered file is the USB bridge at 86 %.

At c20ddea the full-load subframe needed 196,659 correlation cycles (76.8 % of the subframe, budget 204,800) and completed its reports 207,161 cycles after the UpPTS end, against a limit of 256,000.

The trace, reset and USB clock cases were run at 20551e3, on the integration that places trace capture in the core and adds the USB clock watch. `make tb-short TB_JOBS=3` passed all 54 cases in 4 minutes 50 seconds, and the 24 new short cases take about 330 s of wall time between them. An earlier run at 4b03b70, on an older integration, passed 52 of 53. The miss, relock_across_start, failed in the same way on that integration branch alone and passes at 20551e3.

| figure | value |
|---|---|
| R10, rst_sdram_n during a 4096-word read | 1023 stored words, then 3073 error words, the next register read answered |
| USB clock stopped for 3 us inside a reply | 3 bytes of a register reply and 2,988 bytes of a trace reply received, both complete after the restart |
| first byte after a USB or board reset | 5 USB cycles after the clock watch released the USB domain |
| first command after a core, soft or board reset | 9 to 12 core cycles after the later of the core and USB releases |

With the trigger, TRACE_POST, event-time and own-subframe checks and the four cases trace_arm_during_read, trace_event_time_held, r4_board_reset_stopped and r4_board_reset_phase, `make tb-short TB_JOBS=4` passed all 58 cases at b3d2fc6 in 5 minutes 23 seconds. The four new cases take about 70 s of wall time between them. The two board reset cases pass on this RTL, so they do not show the missing per-domain synchronizer on the board reset's release into the FIFO pointer flops; in simulation those flops are idle at the release, as the design intends.

`make tb-trace-full` passed at 20551e3 in 694 s of wall time (about 12 minutes, and up to 18 minutes on a loaded machine) and 133 MB of memory, for 916.75 ms of simulated time. The capture holds 23,700 blocks and 6,066,192 words (TRACE_WORDS), of which 6,018,792 are link words, 752,349 per link. Every one of them matched the word that its link driver sent, with no gap and the loss flag clear. The capture spans 100.3 ms of link words and was written at 241.9 MB/s with the headers. The SDRAM model counted 117,522 refreshes with a longest gap of 10.38 us and no error. Reading the 24 MB back took about 0.8 s of simulated USB time, because the bridge writes one byte every two clocks.

The trace checker was seen to fail on three faults planted in a copy of the testbench at 4b03b70, and the copy was then discarded:

| planted fault | case | message |
|---|---|---|
| one payload bit flipped in a read-back block | trace_raw | link 2: stored word 100 (block 0x000300 payload 100) is 0x1acffc5d, sent 0x1acffc1d in slot 954 |
| a header's valid count lowered by one | trace_raw | headers account for 30719 words, TRACE_WORDS is 30720 |
| one metric record increased by one | trace_probe_metrics | metric record 40 (carrier 1 code 0 position 10) is 42226, no model metric from SEQ 2 on has it |

The checks on the trigger registers, the trigger flags, TRACE_POST, event times and the own subframe of a probe record were each seen to fail once on a fault planted in a copy of the testbench at b3d2fc6 (each fault switched on by hand, the copy then discarded):

| planted fault | case | message |
|---|---|---|
| TRACE_TRIG_SAMPLE read one higher | trace_trigger_force | TRACE_TRIG_SAMPLE 9074, the FORCE_TRIGGER trigger came 9073 core cycles into SEQ 1 (tolerance 0) |
| TRACE_TRIG_SAMPLE read one higher | trace_probe_lanes | TRACE_TRIG_SAMPLE 1, the subframe trigger came 0 core cycles into SEQ 2 (tolerance 0) |
| TRACE_TRIG_SEQ read one higher | trace_trigger_force | TRACE_TRIG_SEQ 2, the FORCE_TRIGGER trigger came in SEQ 1 |
| trigger flag moved from the block at TRACE_TRIG_ADDR to its stream's next block | trace_raw, trace_trigger_subframe | block 0x000000 at TRACE_TRIG_ADDR has no trigger flag |
| TRACE_TRIG_ADDR read one block later | trace_raw | block 0x000000 carries the trigger flag but was taken before TRACE_TRIG_ADDR 0x000100 |
| trigger slot 1000 slots later | trace_raw | link 6: block 0x000000 with the trigger flag ends in slot 1139, before the trigger in slot 1887 |
| TRACE_POST one higher in the register and in the case | trace_raw | 120 blocks from TRACE_TRIG_ADDR on, TRACE_POST 121 with 8 streams |
| a held event time read as 60,000 | trace_event_time_held | check error event of link or group 1 reads time 60000 in SEQ 2, which no driven event explains |
| the last lane record given the value of a later subframe of its key | trace_probe_lanes | lane record 1015 (carrier 1 code 2 position 31 antenna 7) is 0xfd69ffad, the model's of SEQ 2 is 0xfd69ffac |
| the last metric record given the value of a later subframe of its key | trace_probe_metrics | metric record 253 (carrier 1 code 1 position 63) is 132640, the model's of SEQ 2 is 132641 |

The last two faults add the later subframe to the model's taps as well. The earlier rule, which accepted a value from any later subframe, passes them by construction, because the faulted record is the last one and nothing after it constrains its SEQ.

### Cases for the soft reset, the capture escape and the clock watches

Four cases check rules that the RTL before 40cdbd8 did not meet, and each failed there. Their first failures at COLS = 4 on the RTL of f22fdc1, and the result of each case alone at COLS = 1 (`make tb-build-cols1`) on that RTL, were these:

| case | rule | first failure at COLS = 4 on f22fdc1 | COLS = 1 on f22fdc1 |
|---|---|---|---|
| soft_reset_behind_burst | commands sent behind a soft reset (Detector interface, section Concurrent requests) | `host: no reply for soft_reset_behind_burst.txt:15 write THRESHOLD 0x11 expect=0 answered, which the case requires` at 309.393 us | passes |
| commit_carriers_off | a commit must not wait for a subframe that will never come (specification, section Configuration) | `usb: commit_carriers_off.txt:26 read COMMIT expect=0x00000202 read 0x00020201, scenario expects 0x00000202` at 10,625.653 us | fails the same way |
| usb_clock_stop_sweep | a stop is resumed or reset, never both (specification, section USB clock stop) | `clock watch: the USB domain took a byte 0.067 us after its clock returned from a stop of 4.958 us, and its domain reset asserted 0.095 us after the return` at 222.248 us | passes |
| group_clock_stop_sweep | the same for the speed bridge's watch (specification, section Speed bridge) | `clock watch: group A took a word 0.025 us after its clock returned from a stop of 1.246 us, and its domain reset asserted 0.045 us after the return` at 225.249 us | fails at a stop of 1.229 us |

The bridge reads no host byte while it sends a burst with TXE# low, so it takes SOFT_RESET only when the burst has ended, and the write behind it reaches the bridge at once. Without the bridge's hold behind a soft reset that write entered the command FIFO before the core reset cleared it. The register file then executed CENSOR, NPOS and GUARD_SHARE, which the host had marked droppable, and only `answered` makes the missing reply a failure. At COLS = 1 the core executed the reset before the last byte of the write arrived, so the case does not show the fault there.

In the USB sweep the window of stops that resumed and then reset moves with the phase of the USB clock against the core clock; at 56.32 MHz the stop of 4,958 ns on the USB clock's grid fell into it, and at 225.28 MHz none of the 45 did.

At 37327a4, whose RTL and cases are those of 40cdbd8, all four pass at COLS = 4 (26, 33, 14 and 1 s of wall time alone), and `make tb-short TB_JOBS=10` passed 81 of 81 cases in 7 minutes 38 seconds. The USB sweep resets on 32 of its 45 stops and the group sweep on 21 of its 41, and the clock watch check flags none. `make tb-model` runs all four on the model alone.

## Planted bugs

`scripts/mutate.py` draws lines at random from the RTL (outside the technology wrappers and the package), the pin constraints and the flow scripts, and picks each line's fault from a fixed list of operators: invert a condition, swap + and -, add one to a constant, swap && and ||, flip a comparison, drop an asynchronous reset term, double a clock FREQUENCY, drop an IO_TYPE, swap two pins. The rows live in `tests/mutants/table.txt` and are matched by content, so a fault follows its line when the line moves or is rewritten. Each row is applied to its own copy of the committed files under `build/mutants`, and its check must fail there. A check is first run on an unmutated copy, and a row whose check fails even then counts as undecided, never as caught.

`make mutant-check` (in CI) applies the rows marked `ci`. `make mutant-full` (in `make full`) applies the rows marked `full`. The last runs gave:

| run | rows | caught | missed or undecided |
|---|---|---|---|
| `make mutant-check` in CI (`.ci/run`) at cdbe3ae | ci: m02, m03, m17, m24 | all four (link-test, resolve-test, pins-check, top-test) | none |
| `make mutant-full` in the release run, `make full` at 07d9726 | full: m04 to m10, m12, m14 to m16, m18 to m21, m25, m26, m28 to m34 | all 24 | none |
| `scripts/mutate.py run --id m52 --id m53 --id m54 --id m55` at 0ca5b66, after the table rows were committed (since renumbered m56 to m59) | full: m56 to m59 (floor jump and floor lines of the resolver) | all four by resolve-test, 69 to 74 s each after a 73 s baseline | none |

The full rows were caught by these checks:

| check | rows |
|---|---|
| chan-test | m05, m07, m12, m26 |
| corr-test | m15 |
| link-test | m08, m09, m14, m34 |
| resolve-test | m06, m16 |
| top-test | m04 |
| tb-smoke | m20, m21 |
| pins-check | m18, m19, m25 |
| synth | m10 |
| trace-test | m28, m29, m30, m31, m32, m33 |

    mutate: m33 caught rtl/trace/uad_trace_snapshot.sv:57 invert-condition by trace-test in 23 s (if (!(!board_sdram_n))  newest_rest <= '0;)
    mutate: m34 caught rtl/link/uad_clock_watch.sv:58 invert-condition by link-test in 147 s (if (!(toggle_seen != toggle_last)) begin)
    mutate: 24 caught, 0 failed

The notes below on m08, m10, m15 and m27 are the history of rows that were once missed or undecided.

m08 drops the asynchronous board reset from the read pointer of the CDC FIFO. It was missed while the read clock ran through every board reset, because the reset branch then still acts on the clock edge. The CDC FIFO test now also asserts and releases the board reset with the read clock stopped, and then with the write clock stopped. The mutated read pointer keeps its old value, so the FIFO reports stale words as soon as the clock restarts, and all eight runs of link-test-cdc fail on it. That result first came from `scripts/mutate.py run --id m08` alone, and the release run's mutant-full catches it with the other rows.

m10 changes an estimate in the utilization table. It was missed while no check compared the estimates, and synthesis now fails unless the unit estimates add up to the customer's totals (`scripts/mutate.py run --run all --id m10`, caught by synth). m15 was undecided while corr-test needed a script that was not yet committed, and a run of that row alone (`--id m15`) shows it caught by corr-test.

m27 wrote the part-select of the status snapshot's command count in the wrong direction. Verilator simulates such a select exactly like the forward one, so no trace-test case could catch it, and the trace bench build stops on Verilator's SELRANGE warning since then (in a copy of the tree at 22cc96f with m27 applied by hand, `make trace-test` fails at the build with `%Error-SELRANGE: rtl/trace/uad_trace.sv:173:32: [80:83] Slice range has ascending bit ordering`). The case written for it, `status_command_count`, found a real fault in the count itself (an old DONE beside a counted ARM ended a new capture), and the snapshot now names the ARM that its state belongs to instead. The count and its line are gone, so m27 left the table, and m33 (trace status snapshot) and m34 (clock watch) were drawn after it.

The pair-bound copy of 64-bit words and the clear after reset got rows m60 to m65 (drawn as m52 to m57 and renumbered when they joined the reset and floor rows), drawn by the script from those lines with `draw --match` and committed before the run. On the merge of that store (9604c14 with the bench check of 0f01fa4), `scripts/mutate.py run` with m42, m43, m50, m51 and m60 to m65 caught all ten with top-test (baseline 132 s, each row 112 to 231 s). m43 and m50, which let the processing start go ahead of the pair-bound copy, fail the register file bench on its pair-bound checks, among them `processing start after 1 pair-bound done pulses in 5 processing copies`. Each of them applied to a copy of the RTL also fails `bounds_first_guard` at the top level (SEQ 3 code 6 reads status 1, the model's is 3), while the same case with NPOS 8 passed on m50 because the copy still reached the word first. m60 and m64 stop the clear or the copy, so the bench ends on its time-out. A copy of the register file whose shadow store is not cleared after reset (the clear term taken out of the shadow RAMs' write enable) fails `bounds_after_reset` on its read of 0x3011 (0xf0f0f0f0, model 0), and without the reads on the report of SEQ 2 (code 1 status 3, model 1), so the old bins of before the reset would be used. The clear of the active store cannot be seen at the top level, because the first copy after a reset overwrites every word before any guard runs. The register file bench catches the command hold taken out of the register file (in a copy, `cmd_ready` without `copy_busy`) with `PAIR_BOUND read 3bff taken during the copy, 4 cycles after its request`.

The rows marked `equivalent` stay in the table with the reason in its header.

The copy assertions have no row. The register file keeps shadow writes off a running copy twice, by holding commands and by refusing shadow writes while a commit is outstanding, and no single-line fault from the operators above removes both. With both removed by hand, `copy_race` stops at the combiner's assertion (weight 0x40, at 10,553.03 us) and a copy of it with only the code writes at the array's (code word 0x79). With only the hold removed, no write lands during the copy, `copy_race` passes, and `watch_processing` fails on a COMMIT read in the middle of the copy (RTL 0x00020202, model 0x00020201).

The cases on the model's instants were each seen to fail once without the instant they test. `relock_across_start` fails on the testbench of commit 02977fb, which let the model lock by its own rule (antenna 3 is in the RTL's mask of SEQ 4 and not in the model's). `watch_processing` fails on a model that writes the whole report at the processing start (h0 read 0, model 2), and `watch_subframe_start` on a model that shows SEQ at its own start (RTL 7, model 8).
