# Report table on the report clock

The report table was moved onto the core clock divided by two (specification, section Report clock).
On the FPGA the ECP5 clock divider wrapper turns that clock into an enable on the core clock, so we checked that synthesis adds no clock net, that the unit still times at 75 MHz alone and that the main path stays bit exact.
All figures below come from the RTL of commit fd0f058, and the baseline synthesis from commit 02977fb.

## Synthesis

`make synth`, before and after:

| unit | LUTs before | LUTs after | FFs before | FFs after |
|---|---|---|---|---|
| register file and FPACH report | 1,633 | 1,461 | 1,531 | 1,535 |
| delay-profile store and collision resolver | 3,059 | 3,078 | 1,844 | 1,906 |
| whole design | 41,680 | 41,614 | 25,803 | 25,987 |

Block RAMs (48) and multipliers (98) are unchanged.
The units that were not touched moved too (link receivers +111 LUTs, channelizers -169, combiner +167), so differences of this size are synthesis noise rather than a cost of the change.
The table gained its launch registers (about 140 flops) and the divider one flop.

The flops and RAMs of the netlist are clocked from the same seven nets before and after (core, SDRAM, reference, USB, both link clocks and the PLL B output), and the report table's cells take the core clock with `report_phase` or the launch strobes on their enables.
`make pack` promotes the same five global clocks:

    Info:     promoting clock net clk_core to global network
    Info:     promoting clock net link_clk_p[0]$TRELLIS_IO_IN to global network
    Info:     promoting clock net link_clk_p[1]$TRELLIS_IO_IN to global network
    Info:     promoting clock net usb_clkout$TRELLIS_IO_IN to global network
    Info:     promoting clock net clk_sdram to global network
    Info: 	                DCCA:       5/     56     8%

## Timing out of context

| unit | target | Fmax | run |
|---|---|---|---|
| report table with its divider (`report_ooc`) | 75 MHz | 146.2 MHz | `make report-ooc` |
| resolver, W = 128 | 75 MHz | 134.1 MHz (137.0 MHz at 922a0bd) | `make build/resolve/ooc/uad_resolver.report.json` |

    report.pnr.log:        Max frequency for clock 'clk_core': 146.16 MHz (PASS at 75.00 MHz)
    uad_resolver.pnr.log:  Max frequency for clock 'clk_core': 134.12 MHz (PASS at 75.00 MHz)

## Place and route

`make pnr` on the committed seed 1 meets every clock with no hold violation listed: core 80.7 MHz at 51.2 (79.5 MHz at 3bce388), link A 146.9 and link B 134.6 MHz at 120, USB 113.4 MHz at 60.
The crossing list is the same as before, because the report clock is no clock net on the FPGA.

    $glbnet$clk_core                             80.68    51.20   57.6%  PASS
    hold: no hold/min-delay violation listed by nextpnr after routing

## Simulation

| run | result |
|---|---|
| `make tb-short TB_JOBS=3` | 25 passed, 0 failed, bit exact |
| `make tb-full` | header 255,808 cycles after the subframe start (255,802 at 3bce388), 207,168 after the UpPTS end, correlation 196,659 cycles |
| `make report-test` | 287 checks on each wrapper, same signature (c37c69cc) |
| `make report-faults` | 6 of 6 planted faults caught, unchanged design passes |
| `make regs-test`, `make resolve-test`, `make link-test-tech`, `make tech-synth` | pass |

The planted bug m04 (report read enable asserted for every command) was listed as equivalent, and `top-test` now catches it, because a read pending in the table answers the next report read.

## Not checked

Hold out of context, the other three place-and-route seeds, the resolver on other seeds, a four-state run of the table, and the ASIC timing of the half-cycle crossings, which needs the ASIC flow's generated clock and is not part of this repository.
