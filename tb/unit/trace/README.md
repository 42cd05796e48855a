# Trace path testbench

This testbench runs the whole trace path as one unit in Verilator: `uad_trace` (core side and record crossing) and `uad_sdram_trace` (block writer, controller and read path), with the generic technology wrappers.
`tb_trace_top.sv` holds only `uad_trace_path`, the module that joins the two in the core as well, so the record port and the status snapshot are wired exactly as in the design.
Everything else is driven from C++, including the wrapper's `rec_hold`, which stalls the record port as a busy SDRAM side would and is tied low in the core.
The SDRAM part is the behavioural model of `tb/common/sdram_model.h`, and every case fails if the model reports an error.
The core side's own smoke test (`tb_trace_smoke.sv`, `make trace-smoke`) is separate, and it runs at the same core clock (its parameter `CORE_MHZ`).
Its stand-in for the SDRAM side reports ready 200 SDRAM clocks after its reset, and after each SDRAM reset release the test polls TRACE_STATUS until ready reads 1. It fails when ready has not come within 10 us. On the working tree on top of 186db5c, `make trace-smoke` saw ready 2.13 us after both releases and passed 1,190 checks at 56.32 MHz; with the stand-in's delay raised to 2,000 clocks in a copy of the bench, it failed with `first initialization: not ready 10.0 us after the SDRAM reset release`.

## How it works

The clocks come from the scheduler of the top-level testbench (`tb/top/clocks.h`), with edges in picoseconds.

| clock | frequency | first rising edge | role |
|---|---|---|---|
| clk_core | 56.32 MHz (44 cycles per chip) | 0 | core side, register port, link words, taps |
| clk_sdram | 100 MHz | 1.7 ns | SDRAM side, pin registers and DQ capture |
| part clock | 100 MHz | 11.2 ns | clk_sdram inverted and delayed by 4.5 ns on its way to the part |
| clk_usb | 60 MHz | 3.1 ns | read port |

The core clock is an option of the bench (`--core-mhz`) and of the make targets (`TRACE_CORE_MHZ`), with 56.32 MHz as the default.
The trace path has no clock parameter of its own, but the bench derives three figures from the core period: the skew of a group's odd links (one core cycle), the four core cycles by which the links may end apart, and the count that TRACE_TRIG_SAMPLE must show in `trigger_detection`.
In a copy of the bench whose core period stayed at 51.2 MHz while the clock ran at 56.32 MHz, `trigger_detection` failed (TRACE_TRIG_SAMPLE 3710 against 3372.6 cycles), and `raw` and `probe_events` passed, because the other two figures are slacks that only grow at the slower period.
CI runs 56.32 MHz only, because no expected value depends on the ratio of the core clock to clk_sdram.
The ratio only decides which phases of the crossings the status cases meet, and `status_arm_phase` moves its ARM one core cycle later each time, which is 1.78 SDRAM cycles at 56.32 MHz and 1.95 at 51.2 MHz.
The release 1.0 clock can still be run by hand (`make trace-test TRACE_CORE_MHZ=51.2`).

The part's clock is forwarded inverted, so the model takes the pins at every falling edge of clk_sdram plus the clock's output delay.
The commands, DQM and write data reach the part 4.5 ns after their rising edge, like the clock pin, so the model gets the pins launched at the rising edge before its own edge, with 5 ns of setup and hold.
The bench fails at the start if the two delays leave less than the part's 1.5 ns of setup or 0.8 ns of hold (`--command-out-ns=0` leaves 0.5 ns of hold).
DQ is captured in its I/O cell on the rising edge of clk_sdram, and at that edge the capture flop gets what the model drove 1.5 ns earlier (`dq_out`), or a random word where the part drives nothing.
The 4.5 ns and 1.5 ns are the assumed board figures of the SDRAM read budget in the FPGA notes, which the SDRAM side's bring-up bench uses as well.
With them the data window at the capture flop runs from 3.6 ns before the clk_sdram edge to 3.7 ns after it.
The controller's read latency counts on that delay, so with both delays set to zero no capture point gives correct data.
The `wrong_phase` case moves the capture point 5 ns late (`--capture-shift-ns=5`, as the input delay taps would) and must find wrong words.

The eight link sources run at 7.5 Mwords/s with a common drift (+200 ppm unless a case says otherwise).
Each group of four shares one word clock with its own phase, and a link hands over at most one word per core cycle, as the link FIFOs do.
Word k of link l is an idle (0x1ACFFC1D) when k mod 13 is 7, and otherwise a sample word with a good CRC that carries l and k in its I and Q fields, so every stored word names its own link and place.
The time at which each word was presented is kept for the checks below.

The register port raises `reg_valid` for one cycle and waits for the `reg_ready` reply.
The USB reader sends one request at a time on `rdreq` and takes words on `rddat` with a set chance per cycle (0.8 in the raw cases, 0.3 in the read reset cases so that a reset lands in mid-burst, 1.0 otherwise).
A burst counts as closed when `rddat_open` is seen low during it.
The reader holds `reads_open` high from each request until its burst ends, as the USB bridge does for a read with status 0.

### Reading a capture back

A capture is read as a host would, from TRACE_START over TRACE_BLOCKS blocks, wrapping at the ring.
Every header is read first, because reading the unwritten tail of a partial block would be a read of never-written words in the model.
Full blocks are then read in runs of up to 255 (65,280 words in one request), partial ones up to their last valid word, and both header words must read the same twice.

Every raw capture is checked as follows:

- every header has kind 1, a link number, zero bits 20:16, this capture's number and 1 to 254 valid words;
- per link, header word 1 continues the previous block's index, a block marked last is the link's final one, and a block closed short is either last or followed by a gap block;
- every stored word equals the word that its link sent at that place, words are missing only in front of a block with the gap flag, and a gap flag always has missing words in front of it;
- the oldest stored words are the first ones presented after ARM on every link (unless the ring wrapped), and every link ends at one point of the record stream, within the pairing of two words per record and four core cycles;
- the loss, abort, full and wrapped flags are as the case expects, TRACE_START is 0 without a wrap, and TRACE_BLOCKS equals the ring after one;
- every block with the trigger flag holds the trigger instant or starts just after it, the block at TRACE_TRIG_ADDR ends after the trigger, the block before it ends before the trigger, and the blocks from TRACE_TRIG_ADDR to the end number exactly TRACE_POST;
- TRACE_WORDS equals the held blocks' words, or after a wrap the held words plus the headers and payload of the overwritten blocks, with TRACE_START the next block to be allocated.

The slack of the trigger checks is three word periods, because a TRIGGER record may overtake the last two records of each stream that were formed before it.
Blocks take their ring slot when they are closed, which is why the block at TRACE_TRIG_ADDR may start before the trigger.

## Cases

| case | what it shows |
|---|---|
| raw | all eight links at +200 ppm with an immediate trigger and a post-trigger length covering the run (2 ms, or 100 ms in `trace-full`), every word accounted for, with the write rate and the peaks below |
| raw_slow | the same at -200 ppm |
| unlocked | 150 words of link 3 presented with raw_locked low are not stored, one gap block follows, no loss flag |
| ring_wrap | rings of 64 and 37 blocks, each armed for four subframes of 200 us and then triggered by SEQ: only the last blocks before the trigger and TRACE_POST after it, wrapped flag, TRACE_START, TRACE_TRIG_SEQ, and TRACE_TRIG_SAMPLE 0 |
| full_memory | TRACE_POST 100 on a ring of 64: the capture stops with the ring full and the full flag |
| trigger_detection | report writes with status 0, 2 and 3 leave the capture ARMED, a write with status accepted triggers, and TRACE_TRIG_SEQ and TRACE_TRIG_SAMPLE give its subframe and core cycle |
| trigger_link_fault | a bad CRC word on link 2 outside the mask is stored and does not trigger, and the first bad word on masked link 5 triggers and is stored |
| trigger_lock_loss | a lock loss on link 1 and a clock loss of group A, both outside a mask of link 6, do not trigger, and a lock loss on link 6 does |
| second_trigger | after a subframe trigger, two FORCE_TRIGGER writes and the matching SEQ change nothing |
| abort | ABORT while ARMED and while TRIGGERED: DONE with the abort flag, and what was written reads back correctly |
| read_refused | read_status is 3 before the SDRAM is ready, 1 while ARMED and TRIGGERED and 0 when DONE, and settings writes are refused with status 1 during a capture |
| probe | probe point 9 (metrics) up to the post-trigger limit: 508 records, each against the value, carrier, code and position driven on the tap |
| probe_reports | probe point 10: 40 report entries (four records each) and 5 header writes in write order, ended by ABORT |
| probe_lanes | probe point 8: 60 passes of lane results 128 cycles apart, each value naming its pass and lane, every record in entry order up to the post-trigger limit, no loss flag |
| probe_lanes_stall | the same with the record port held for 100 us: the loss flag, every loss in front of a gap block, every held record right, and no lane record dropped at the probe's full output queue (lane records wait for room) |
| probe_events | probe point 11: a check error, lock losses, a framing fault and a clock loss, alone and four in one cycle, each with its link, core cycles since the subframe start and SEQ, in kind and link order within a cycle |
| loss | the record port held for 400 us: loss flag, gap blocks on every link, every stored word right |
| wrong_phase | DQ captured 5 ns late: every word of the first eight blocks must be found wrong |
| reset_sdram_capture | SDRAM PLL unlock during a capture (clocks stopped, reset, the model told that its clock stopped): abort flag, initialization from power-up, a settings write in the first core cycle after the release, the next capture, and ARM in the first cycle after a second reset (refused with status 1 until ready) |
| reset_sdram_read | SDRAM PLL unlock after 500 words of a 2048-word read: the reader sees the crossing close, a request in the first USB cycle after the release completes with stored data, and a later read equals the capture |
| reset_usb_read | USB reset after 500 words of a read: rddat_open falls, a request in the first USB cycle after the release returns other words of the capture correctly, then a read of no words and another read |
| reset_core_capture | core reset during a capture, a register write in the first core cycle after it, then a new capture without loss |
| reset_core_probe | core reset while the lane records of a pass are being entered, a TRACE_MODE read in the first core cycle after it, the reset values of the settings, trigger time and TRACE_STATUS, then a lane capture checked record by record |
| status_first_arm | ARM as soon as ready shows after power-up, after an SDRAM reset and after a core reset, with the trigger far off: the capture stays ARMED for 30 us while copies of the status from before the ARM still arrive |
| status_sdram_reset | an SDRAM reset after ARM and TRIGGER, then a capture with an immediate trigger that ends DONE and reads back, and one ended by ABORT |
| status_core_reset | core resets of 1 to 24 cycles after a finished capture, each followed by ARM with an immediate trigger as soon as it is taken: no DONE within 5 us, and the core side never shows DONE while the SDRAM side captures |
| status_arm_phase | ARM after a finished capture, 32 times with one more core cycle of delay each time, so that it meets the snapshot period about every two SDRAM cycles: the capture stays ARMED for 30 us each time |
| status_reset_arm_waiting | a core reset during a raw capture, ARM as soon as ready while the SDRAM side still ends the old capture, and a second core reset while that ARM waits in the writer: the next ARM stays ARMED for 30 us |
| arm_during_read | ARM while a trace read of eight blocks is still in its burst is refused with status 1, the burst returns the old capture, and ARM is taken after it |
| status_command_count | forty captures in a row without a reset, each with two or three command records and ended by ABORT: every ARM must hold ARMED for 8 us against the previous DONE copies still in flight, every ABORT must reach DONE with this capture's number, and the core side never shows DONE while the SDRAM side captures |

`status_command_count` fails on the RTL at 22cc96f (`make trace-test`): in capture 12 a status copy of the previous DONE, still in flight when ARM was taken, ends the new capture, and TRACE_STATUS reads 0x000C0103 while the SDRAM side is ARMED. With only two command records per capture the same happens in capture 38. Such a copy has counted every command record up to the previous capture's STOP and lacks only the ARM, so the core appears to apply the rule that a final STOP need not be counted to a copy whose missing command is an ARM.

The raw case prints these figures:

| figure | meaning |
|---|---|
| write_rate_MBps | TRACE_WORDS x 4 bytes over the time that the stored words span |
| record_fifo_peak_records | most records in the record crossing, from its write side (of 512) |
| link_stage_peak_words | most words held in one link's pairing flop and stage (of 5) |
| closed_blocks_waiting_peak | most closed blocks in the SDRAM side's staging waiting for their burst (of 16) |
| refreshes, longest_refresh_gap_ns | AUTO REFRESH commands and the longest gap between two, from the model |

## Results

These are the figures of `make trace-full` at both clocks, on the working tree on top of cd0e02b (the 51.2 MHz run as `tb_trace --case=raw --ms=100 --core-mhz=51.2`).

| figure | 56.32 MHz | 51.2 MHz |
|---|---|---|
| link words stored and checked | 6,004,566 | 6,004,566 |
| blocks | 23,643 | 23,643 |
| words lost, gap blocks | 0, 0 | 0, 0 |
| capture span | 100.056 ms | 100.056 ms |
| write rate | 241.9 MB/s | 241.9 MB/s |
| record FIFO peak | 4 of 512 | 4 of 512 |
| link stage peak | 2 of 5 | 3 of 5 |
| closed blocks waiting, peak | 11 of 16 | 11 of 16 |
| refreshes, longest refresh gap | 29,947, 10.38 us | 29,951, 10.38 us |
| run time | 64 s | 62 s |

The release run at 07d9726 (51.2 MHz) gave the same link words, blocks, write rate, record FIFO peak and longest refresh gap.
The link words and blocks do not depend on the core clock, because the links run at their own rate and the capture ends after TRACE_POST blocks.

The 100 ms capture at the top level (`make tb-trace-full`, W = 141 at 56.32 MHz, working tree on top of 1cb0c8a) stored 6,018,792 link words in 23,700 blocks over 100.313 ms at 241.9 MB/s, read every block back over USB and checked it word for word against the link drivers, with no gap and 0 model errors (longest refresh gap 10.38 us).
It simulated 916.7 ms in 1,156 s, against 6,018,792 words, 23,700 blocks and 1,110 s in the release run (W = 128 at 51.2 MHz).

On the same tree as the unit runs, `make trace-test` passed 29 of 29 cases at 56.32 MHz and again at 51.2 MHz, `make trace-faults` caught 16 of 16 planted faults at 56.32 MHz (274 s), and `make trace-smoke` passed 1,198 checks at 56.32 MHz and 1,204 at 51.2 MHz.
The planted faults were not run at 51.2 MHz.

On fd54de7, which adds the probe's entry stages and removes the reset from the core side's data registers, `make trace-test` passed 30 of 30 cases at 56.32 MHz, `make trace-faults` caught 16 of 16 planted faults (222 s), and `make trace-smoke` passed 1,190 checks.
`trace-full` and the 51.2 MHz runs were not repeated on it.

The peaks, and the writer's decide flag that `status_reset_arm_waiting` waits for, are read from internal signals made public in `public.vlt`, so a renamed signal stops the build rather than giving a wrong figure.

## Running

| target | what it does |
|---|---|
| `make trace-test` | builds the testbench and runs every case, three at a time (in CI, about 20 s with the build) |
| `make trace-full` | the 100 ms raw capture and its read-back, outside CI (about 65 s after the build) |
| `make trace-faults` | builds a copy of the RTL with each planted fault of `plant_faults.py` and requires its case to fail (about five minutes) |

The build starts every flop and memory at a random value (`--x-assign unique --x-initial unique`, and the bench sets Verilator's random reset mode with the `--seed` value), so that a register that lost a reset it needs shows up at power-up or after a core reset in mid-traffic.
The build treats Verilator's SELRANGE warning as an error, because Verilator simulates a part-select written in the wrong direction exactly like the forward one, so no case could tell them apart.

One case runs as `build/trace-tb/obj/tb_trace --case=NAME`, with the options `--core-mhz=56.32`, `--ms=2`, `--seed=1`, `--ppm=200`, `--clock-out-ns=4.5`, `--command-out-ns=4.5`, `--data-back-ns=1.5` and `--capture-shift-ns=0`.
It ends with a line `trace: NAME PASS at 56.32 MHz` or `FAIL`, with the first failure.
