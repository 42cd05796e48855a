# Four-state run of the core

`make xstate` runs `uad_core` with the generic technology wrappers in Icarus 13 (`iverilog -g2012`), in four states, from power-up through reset, the first host accesses over the FT245 pins, the first subframe start and one processed subframe with its report.
Every flop starts unknown and every input is unknown until the reset pins are asserted.
The run fails on an unknown (X or Z) value on a control output, a status register or a state machine register, from 1 ns after the reset pins are asserted to the end of the run.
It is in CI and in `make full`, with `make xstate-planted` beside it.
The figures below are from `make xstate` and `make xstate-planted` on the working tree on top of commit 58a6e19, run one after the other beside other jobs.
Until then the run ended 30 us after the first subframe start, before any window was processed (release run of 07d9726), and it could not see a correlator, combiner or resolver flop that is read before its first write.

## Stimulus

The testbench is `tb/xstate/tb_core_xstate.sv`.
A small FT232H model (`ft245_host.sv`) drives RXF#, TXE# and the bus on the USB clock, sends the register packets of the interface document and checks every byte that the bridge writes.
It drives the bus only while OE# is low and leaves it at Z otherwise, and the bridge sees its own byte while it drives.
Two serializers (`link_serializer.sv`) send each group's four links as the front end does, idles and sample words on the slot schedule of the specification (section Link format and receiver), with the forwarded clock centred on the data.
The SDRAM has no model here, so DQ is Z unless the controller drives it, and no read is made.

| time | event |
|---|---|
| 0 | every flop and input unknown, clocks low |
| 1 ns | all four reset pins asserted, before the first clock edge |
| 2 ns | checks on |
| 1.0 us | rst_board_n and rst_usb_n released |
| 1.2 us | rst_sdram_n released |
| 1.5 us | rst_core_n released |
| 3.0 us | the USB clock starts, so the USB data register is still unknown when its domain leaves reset |
| 7.9 us to 17.3 us | 17 register reads (ID, PARAMS, COMMIT, STATUS, STICKY, SEQ and TRACE_MODE to TRACE_WORDS) |
| 17.8 us to 24.9 us | writes of STICKY, THRESHOLD, TRACE_RING, REPORT_ACK and COMMIT (an idle commit, which runs both settings copies), THRESHOLD and COMMIT read back |
| 31.2 us | STATUS reads all eight links locked |
| 35.8 us | SEQ reads 1 after an SF sample on every link |
| 56.4 us to 65.0 us | the 17 reads again |
| 65.5 us to 69.0 us | CARRIER_ENABLE 1, CODE_ENABLE 1, 0 and 0, NPOS 2, WINDOW_START 0, one code word and COMMIT 6, so that carrier 0, code 0 and two positions are processed |
| 5.035 ms | second SF on every link, the antennas are framed and subframe 2 captures configuration 6 |
| 5.309 ms | report interrupt of subframe 2 |
| 5.310 ms to 5.316 ms | SEQ, STATUS (mask 0xFF), COMMIT, the header h0 to h3 and the entry of carrier 0, code 0 read, REPORT_ACK written |
| 5.318 ms to 5.327 ms | the 17 reads again, then the end |

The sample words carry random I and Q, so the channelizers run on data from the first subframe start on.
The check strobe runs every nanosecond up to the configuration writes and every 4 ns after them, which still samples every cycle of the fastest clock (8.33 ns).
The read values are also compared where the run knows them (ID, THRESHOLD, the configuration number of COMMIT, the lock bits, SEQ, the antenna mask, the report header's SEQ, configuration and mask, and the interrupt before and after REPORT_ACK).

## What is checked

The check strobe samples every nanosecond, at odd picoseconds, while every clock edge falls on an even picosecond, so no sample lands in the time step of a clock edge.
An X or Z bit is found with the XOR reduction rather than `$isunknown`, because Icarus 13 returns 1 from `$isunknown` on some concatenations of known bits.

| group | signals | rule |
|---|---|---|
| USB control | usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n | always known |
| USB data | usb_data_out | known whenever usb_data_oe is not 0, and every byte taken by the host known |
| SDRAM control | sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq_oe | always known |
| SDRAM data | sdram_dq_out | known whenever sdram_dq_oe is not 0 |
| other outputs | irq, led | always known |
| status registers, over USB | the 17 registers read three times, and SEQ, STATUS and COMMIT at the report | reply status and data known, status 0 |
| report, over USB | header h0 to h3 and the four words of carrier 0, code 0 in slot 0 | reply status and data known, status 0 |
| status registers, in place | COMMIT, STATUS, STICKY, SEQ and irq in `uad_regfile`, TRACE_MODE to TRACE_WORDS in `uad_trace` (16 watches) | always known |
| state registers, in place | 47 instances of 15 registers | always known |

The two data buses are the only outputs left unchecked while their enable is low, because their pins are then undriven (specification, section Resets).

The state registers are found by `tb/xstate/prepare_rtl.py` in the RTL on every run: every register of an enum type, every register named `state`, `*_state` or `state_*`, and every register that selects a case statement, where a register is a variable assigned with `<=`.
An empty list fails the run.
The script writes its list to `build/xstate/core/registers.txt`, and the run prints the full path of every watched instance.

| module | registers | instances |
|---|---|---|
| uad_cdc_handshake | phase | 26 |
| uad_link_framer | state | 8 |
| uad_regfile | commit_state, host_state, op_target | 1 |
| uad_sequencer | proc_state | 1 |
| uad_corr_array | state | 1 |
| uad_resolver | state | 1 |
| uad_usb_bridge | mode, core_state, tx_kind | 1 |
| uad_trace | state, trigger_kind | 1 |
| uad_sdram_ctrl | init_step | 1 |
| uad_sdram_writer | capture_state | 1 |

The watches are placed by the same script in build copies of the RTL, at the end of each declaration's line, so they find every instance by module and follow renamed or moved instances.
The status watches are listed by name in the script, and a module or field that disappears makes the compile fail.

## Result

    xstate: 5309508060 ps read SEQ               0x00000002
    xstate: 5310074772 ps read STATUS            0x03ffffff
    xstate: 5311274868 ps read REPORT h0         0x00000002
    xstate: 5311908252 ps read REPORT h1         0x0001ff06
    xstate: 5312541636 ps read REPORT h2         0x00003c0d
    xstate: 5313141684 ps read REPORT h3         0x00000133
    xstate: 47 state registers and 16 status registers watched, 1380456 strobes, 311 host bytes out, 454 in
    xstate: locked at 30519108 ps, subframe start seen by 35169480 ps, report interrupt at 5308955516 ps, end at 5326959456 ps
    xstate: PASSED

No unknown value was found.
The run took 14 min (`time make xstate`, 13 min 52 s of CPU), against 10 s for the run that ended after the first subframe start, and it stays in CI.
`make xstate-planted` (below) stops 20 us after the first subframe start with `+first_subframe_only` and took 11 s.

The USB data output register has no reset, because it shares its I/O cell with the data input register, which has none (specification, section Resets).
In this run it stays unknown from power-up until the first USB clock edge, 1.5 us after the USB reset pin is released, while usb_data_oe is 0 from the reset assertion on.
The bus enable first rises at 7.65 us, so the unknown value never reaches the pins.
The run fails if usb_data_oe is high while the register is unknown, or if it rises before the register is first known.

## Planted flop without reset

`make xstate-planted` builds the same run with the reset of one flop removed in the copy (its reset assignment becomes `q <= q`) and passes only if the run fails and names that register.
The flop is `irq` in `uad_regfile`:

    prepare_rtl: rtl/regs/uad_regfile.sv:413: planted fault, irq keeps its value through reset
    FAIL xstate at 2537 ps: unknown irq x or led 0011
    FAIL xstate at 2537 ps: unknown status register tb_core_xstate.u_core.u_regfile.irq = x
    xstate: FAILED with 37904 errors from 2537 ps to 18953537 ps

The pin stays unknown until the REPORT_ACK write clears it at 19.0 us, well after the reset release.
With `XSTATE_PLANTED=rtl/regs/uad_sequencer.sv:proc_state` (a run by hand at dc1c303) the run fails on `u_seq.proc_state` and on led[3] from 2.5 ns until 1.59 us, where the first core clock after the release takes the case default.
An unknown state register that the case default repairs at the first clock is therefore seen only because the check runs through reset.

## Icarus workarounds

Icarus 13 rejects some constructs of the RTL.
`prepare_rtl.py` rewrites each of them in the build copy into an equivalent form, keeping every line number, and prints each rewrite (line numbers below as printed in the release run).
A write through an unknown or out-of-range index is dropped and such a read gives X in both forms.

| file | construct | rewritten as |
|---|---|---|
| uad_corr_code_bank.sv:147, uad_regfile.sv:435, uad_report_table.sv:103 | write to a bit or element of a packed array through a variable outer index (`changed[a][b] <= 1`) | a case on the outer index, with constant outer indices |
| uad_regfile.sv:266, uad_report_table.sv:117 | the same as a read | a conditional over the constant outer indices |
| uad_sdram_writer.sv:569, uad_corr_array.sv:63 and 325 | part-select after a variable or loop outer index (`open_index[s][31:1]`) | shift and size cast of the selected element |
| uad_corr_code_bank.sv:130 | genvar compared with an `int unsigned` variable in a port expression | the genvar cast to 32 bits |
| uad_regfile.sv:144 to 146, uad_sequencer.sv:265, uad_usb_bridge.sv:579 | two enum literals in a conditional assignment (`x <= c ? A : B`) | the conditional cast to the enum type |

The channel filter's array parameter is flattened by `tb/unit/chan/flatten_coeffs.py`, as in the channelizer's own four-state run.
Icarus also warns that it ignores `unique` on case statements and that `always_comb` blocks with constant part-selects are sensitive to the whole vector. Neither changes a result here.

## Not checked

- Registers that hold only data (RAM contents, sample and word pipelines, the I/O cell data registers) are not watched. They reach the check only through a control output, a status register or a state register.
- State machines kept in flags and counters rather than in a state register (the link receiver's alignment and lock, the SDRAM controller's command timing, the channelizer and the trace stages) are checked only through what they drive.
- One subframe is processed, with one carrier, one code and two positions, so most lanes, codes and positions of the correlator and resolver never run in four states. Registers without reset that only a full load reaches are checked by the random-start runs instead (Clock and reset plan, section Verification of the distribution).
- No trace capture, trace read, SDRAM read, soft reset, group reset or clock loss is exercised, and the SDRAM has no model.
- The if and case statements of the RTL take an unknown condition as false or as the default, so an unknown that they absorb is not seen (the proc_state example above).
- One seed and one timing of the clocks and resets.
- The FPGA top level with the ECP5 wrappers and models of its primitives was not run in four states.
