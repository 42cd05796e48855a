#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the channelizer RTL and requires the testbench to catch it."""
import argparse
import pathlib
import shutil
import subprocess
import sys

# Window and core cycles per chip of the testbench build, W = 141 at 56.32 MHz unless a fault names its own
MAIN = (538, 44)
SLOW = (512, 40)

# file, original text, faulty text, check that must report it[, testbench build]
FAULTS = [
    ("uad_chan_mixer.sv", "(v <<< 14) - (v <<< 10) - (v <<< 8) + (v <<< 5) + v",
     "(v <<< 14) - (v <<< 10) - (v <<< 8) + (v <<< 4) + v", "write"),
    ("uad_chan_mixer.sv", "x_k    <= in_phase + (in_phase << 2);", "x_k    <= in_phase + (in_phase << 1);", "write"),
    ("uad_chan_filter.sv", "6'(CHAN_TAPS - 1 - 7)", "6'(CHAN_TAPS - 7)", "write"),
    ("uad_chan.sv", ".in_even     (!mix_side[0]),", ".in_even     (mix_side[0]),", "writes"),
    ("uad_chan.sv", "(ACC_W+1)'(1) <<< (bias_shift - 5'd1)", "(ACC_W+1)'(1) <<< bias_shift", "write"),
    ("uad_chan.sv", "else if (shifted < -255) saturate = -9'sd255;",
     "else if (shifted < -256) saturate = -9'sd256;", "write"),
    ("uad_chan.sv", "capture_start  <= window_start > 14'(WS_MAX) ? 14'(WS_MAX) : window_start;",
     "capture_start  <= window_start;", "write"),
    ("uad_chan.sv", "finish_valid   <= framed_run && !overflow_mark;", "finish_valid   <= framed_run;", "valid"),
    ("uad_chan.sv", "framed_run  <= framed_run && round_framed;", "framed_run  <= framed_run;", "valid"),
    ("uad_chan.sv", "if (read_pending) rd_data <= read_carrier == 2'd3 ? '0 : ram_rdata[read_carrier];",
     "if (rd_en) rd_data <= rd_carrier == 2'd3 ? '0 : ram_rdata[rd_carrier];", "read"),
    ("uad_chan.sv", "assign settings_take = res_valid && res_carrier == 2'd0 && res_meta[14];",
     "assign settings_take = res_valid && res_carrier == 2'd2 && res_meta[14];", "write"),
    # A drained pipeline between passes still keeps up with 22 cycles per sample pair at 56.32 MHz, so
    # this fault is run at 51.2 MHz, which leaves 20
    ("uad_chan_filter.sv", "assign queue_pop = queue_count != '0 && (!pass_active || pass_last);",
     "assign queue_pop = queue_count != '0 && !pass_active && !addr_stage.valid && !rd_stage.valid"
     " && !mul_stage.valid && !add1_stage.valid && !add2_stage.valid;", "backlog", SLOW),
    ("uad_chan_mixer.sv", "x_k    <= in_phase + (in_phase << 2);", "x_k    <= x_k + 4'd5;", "restart"),
    ("uad_chan_filter.sv", "pair_select[l] = 2'(front_top[1:0] - 2'(l));",
     "pair_select[l] = 2'(front_top[1:0] + 2'(l));", "write"),
    ("uad_chan_filter.sv", "line_write = in_valid || write_carrier != '0;", "line_write = in_valid;", "write"),
    ("uad_chan_filter.sv", "assign in_ready    = !clearing && queue_count <= 1;",
     "assign in_ready    = !clearing;", "assert:"),
    ("uad_chan_mixer.sv", "(step == 2'd0 || step == 2'd3)", "(step == 2'd0 || step == 2'd2)", "assert:"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--model-lib", required=True)
    parser.add_argument("--only", type=int, default=None)
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parents[3]
    build = pathlib.Path(args.build).resolve()
    missed = 0
    for index, (name, original, faulty, check, *setting) in enumerate(FAULTS):
        if args.only is not None and index != args.only:
            continue
        window, chip_cycles = setting[0] if setting else MAIN
        work = build / f"fault{index}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root / "rtl" / "chan", work / "rtl")
        target = work / "rtl" / name
        text = target.read_text()
        if text.count(original) != 1:
            print(f"fault {index}: text to replace found {text.count(original)} times in {name}")
            missed += 1
            continue
        target.write_text(text.replace(original, faulty))
        sources = [str(root / "rtl/tech/generic/tech_lutram.sv"), str(root / "rtl/tech/generic/tech_ram_dp.sv")]
        sources += [str(work / "rtl" / f) for f in ("uad_chan_mixer.sv", "uad_chan_filter.sv", "uad_chan.sv")]
        build_cmd = [args.verilator, "--cc", "--exe", "--build", "-j", "2", "--assert", f"-I{work / 'rtl'}",
                     "--top-module", "uad_chan", f"-GNWIN={window}", "--Mdir", str(work / "obj"), "-o", "tb_chan",
                     "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2",
                     "-CFLAGS", f"-O2 -std=c++17 -DCHAN_NWIN={window} -DCHAN_CHIP_CYCLES={chip_cycles}"
                     f" -I{root / 'model'} -I{root / 'tb/unit/chan'}",
                     "-LDFLAGS", str(pathlib.Path(args.model_lib).resolve()),
                     *sources, str(root / "tb/unit/chan/tb_chan.cpp")]
        result = subprocess.run(build_cmd, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"fault {index}: does not build\n{result.stderr[-2000:]}")
            missed += 1
            continue
        run = subprocess.run([str(work / "obj" / "tb_chan")], capture_output=True, text=True, timeout=600)
        output = run.stdout + run.stderr
        caught = run.returncode != 0 and f"FAIL {check} " in output
        lines = [line for line in output.splitlines() if f"FAIL {check} " in line]
        first = lines[0] if lines else "no failure of that check"

        print(f"fault {index} in {name} (NWIN {window}, {chip_cycles} cycles per chip), expected {check}: "
              f"{'caught' if caught else 'MISSED'} ({first})")
        if not caught:
            missed += 1
    print(f"{missed} faults missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
