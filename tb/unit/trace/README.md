# Trace path testbench

The testbench runs the whole trace path as one unit in Verilator: `uad_trace` (core side and record crossing) and `uad_sdram_trace` (block writer, controller and read path), with the generic technology wrappers.
`tb_trace_top.sv` joins the record port and the status snapshot of the two, and everything else is driven from C++.
The SDRAM part is the behavioural model of `tb/common/sdram_model.h`, and every case fails if the model reports an error.

## How it works

The clocks come from the scheduler of the top-level testbench (`tb/top/clocks.h`), with edges in picoseconds.

| clock | frequency | phase | role |
|---|---|---|---|
| clk_core | 51.2 MHz | 0 | core side, register port, link words, taps |
| clk_sdram | 100 MHz | 1.7 ns | SDRAM side and pins |
| clk_sdram_read | 100 MHz | 180 degrees behind clk_sdram | DQ input registers |
| clk_usb | 60 MHz | 3.1 ns | read port |

The part's clock is forwarded inverted, so the model is called on every falling edge of clk_sdram with the pins as the I/O registers drive them.
At every rising edge of clk_sdram_read the DQ input takes what the model drives at that instant (`dq_out`), and a random word where the part drives nothing.
The `wrong_phase` case moves clk_sdram_read to 0 degrees, where it samples inside the part's change window, and must find wrong words.

The eight link sources run at 7.5 Mwords/s with a common drift (+200 ppm by default).
Each group of four shares one word clock with its own phase, and a link hands over at most one word per core cycle, as the link FIFOs do.
Word k of link l is an idle (0x1ACFFC1D) when k mod 13 is 7, and otherwise a sample word with a good CRC that carries l and k in its I and Q fields, so a stored word names its own link and place.
The time at which every word was presented is kept for the checks below.

The register port holds `reg_valid` until the `reg_ready` strobe.
The USB reader sends one request at a time on `rdreq` and takes words on `rddat` with a set chance per cycle (1.0, or 0.3 in the reset cases so that a reset lands in mid-burst).
A burst counts as closed when `rddat_open` is seen low during it.

### Reading a capture back

A capture is read as the host would, from TRACE_START over TRACE_BLOCKS blocks, wrapping at the ring.
Every header is read first, because reading the unwritten tail of a partial block would be a read of never-written words in the model.
Full blocks are then read in runs of up to 64, and partial ones up to their last valid word, and both header words must read the same twice.

Every raw capture is checked as follows:

- every header has kind 1, a link number, zero bits 20:16, this capture's number and 1 to 254 valid words;
- per link, header word 1 continues the previous block's index, a block marked last is the link's final one, and a block closed short is either last or followed by a gap block;
- every stored word equals the word that its link sent at that place, and words are missing only in front of a block with the gap flag (and a gap flag always has missing words in front of it);
- the oldest stored words are the first ones presented after ARM on every link (not after a wrap), and every link ends at one point of the record stream, within the pairing of two words per record and four core cycles;
- the loss, abort, full and wrapped flags are as the case expects, TRACE_START is 0 without a wrap and TRACE_BLOCKS equals the ring after one;
- every block with the trigger flag holds the trigger instant or starts just after it, TRACE_TRIG_ADDR is a held block whose words come after the trigger, and the blocks from it to the end number exactly TRACE_POST;
- TRACE_WORDS equals the held blocks' words, or after a wrap the held words plus the overwritten blocks' headers and payload, with TRACE_START the next block to be allocated.

## Cases

| case | what it shows |
|---|---|
| raw | all eight links at +200 ppm with an immediate trigger and a post-trigger length covering the run (2 ms, or 100 ms in `trace-full`), every word accounted for, with the write rate |
| ring_wrap | a ring of 64 blocks armed for four subframes of 200 us, then a subframe trigger by SEQ: the 44 last blocks before the trigger and 20 after it, wrapped flag, TRACE_START and TRACE_TRIG_SEQ |
| full_memory | TRACE_POST 100 on a ring of 64: the capture stops with the ring full and the full flag |
| trigger_detection | report writes with status 0, 2 and 3 leave the capture ARMED, a write with status accepted triggers |
| trigger_link_fault | a bad CRC word on link 2 outside the mask is stored and does not trigger, the first bad word on masked link 5 triggers and is stored |
| second_trigger | after a subframe trigger, FORCE_TRIGGER twice and the matching SEQ again change nothing |
| abort | ABORT while ARMED and while TRIGGERED: DONE at once with the abort flag, and what was written reads back correctly |
| read_refused | read_status is 3 before the SDRAM is ready, 1 while ARMED and TRIGGERED, 0 when DONE, and settings writes are refused with status 1 during a capture |
| probe | the metric tap as probe records, each against the value, carrier, code and position driven |
| loss | the record port held for 400 us: loss flag, a gap block on every link, every stored word right |
| wrong_phase | run at 0 degrees, every word of the first eight blocks must be found wrong |
| reset_sdram_capture | SDRAM PLL unlock during a capture (clocks stopped, reset, the model told that its clock stopped): abort flag, new initialization, a settings write in the first core cycle after the release, the next capture, and ARM in the first cycle after a second reset |
| reset_sdram_read | SDRAM PLL unlock after 500 words of a 2048-word read: the reader sees the crossing close, a request in the first USB cycle after the release completes, and a later read equals the capture |
| reset_usb_read | USB reset after 500 words of a read: rddat_open falls, and a request in the first USB cycle after the release returns the capture |
| reset_core_capture | core reset during a capture, a register write in the first core cycle after it, then a new capture |

## Running

| target | what it does |
|---|---|
| `make trace-test` | builds the testbench and runs every case, three at a time (in CI) |
| `make trace-full` | the 100 ms raw capture, outside CI |
| `make trace-faults` | builds a copy of the RTL with each planted fault of `plant_faults.py` and requires its case to fail |

One case runs as `build/trace/obj/tb_trace --case=NAME [--ms=2] [--seed=1] [--ppm=200] [--read-phase=180]`, and it ends with a line `trace: NAME PASS` or `FAIL` and its first failure.
