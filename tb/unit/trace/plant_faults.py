#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the trace RTL and requires a testbench case to fail on it."""
import argparse
import pathlib
import shutil
import subprocess
import sys

# file under rtl/, original text, faulty text, case that must fail
FAULTS = [
    ("sdram/uad_sdram_ctrl.sv", "localparam int T_RCD = 1;", "localparam int T_RCD = 0;", "raw"),
    ("sdram/uad_sdram_writer.sv", "capture_number, x_close_fill};", "capture_number, x_close_fill - 8'd1};", "raw"),
    ("trace/uad_trace.sv", "        word_valid[link]  <= raw_valid[link];",
     "        word_valid[link]  <= raw_valid[link] && !(link == 0 && raw_word[link] == IDLE_WORD);", "raw"),
    ("sdram/uad_sdram_writer.sv", "        trig_block      <= alloc_block;", "        trig_block      <= alloc_block + 1'b1;",
     "ring_wrap"),
    ("sdram/uad_sdram_writer.sv", "if (blocks == x_ring) wrapped <= 1'b1;", "if (blocks == x_ring) wrapped <= 1'b0;",
     "ring_wrap"),
    ("trace/uad_trace_raw.sv", ".gap_event(not_stored),", ".gap_event(1'b0),", "unlocked"),
    ("trace/uad_trace.sv", "rep_word[0][31:30] == 2'd1;", "rep_word[0][31:30] != 2'd0;", "trigger_detection"),
    ("trace/uad_trace.sv", "|(link_mask & (check_error | lock_loss_event))", "|(check_error | lock_loss_event)",
     "trigger_link_fault"),
    ("sdram/uad_sdram_reader.sv", "purge <= !data_open || !request_open || (purge && in_flight != '0);",
     "purge <= !data_open || !request_open;", "reset_usb_read"),
    ("trace/uad_trace_probe.sv", "{3'd0, met_carrier, met_code, 6'd0, met_pos}", "{3'd0, met_code[1:0], met_carrier, "
     "met_code[2], 6'd0, met_pos}", "probe"),
    ("trace/uad_trace_probe.sv", "current_mask[i] && !(|current_mask[i-1:0]);",
     "current_mask[i] && !(|(current_mask >> (i + 1)));", "probe_events"),
    ("trace/uad_trace.sv", "if (capturing && !fifo_open) begin",
     "if (capturing && (!fifo_open || snap_state == IDLE)) begin", "status_first_arm"),
    ("sdram/uad_sdram_writer.sv", "end else if (!rec_open) begin\n      id_epoch",
     "end else if (1'b0) begin\n      id_epoch", "status_core_reset"),
    ("sdram/uad_sdram_writer.sv", "end else if (!rec_open) begin\n      {d_is_data",
     "end else if (1'b0) begin\n      {d_is_data", "status_reset_arm_waiting"),
    ("trace/uad_trace.sv", "snap_state == DONE && snap_armed && snap_capture == capture_number",
     "snap_state == DONE && snap_armed", "status_arm_phase"),
    ("trace/uad_trace_probe.sv", "lane_lost    <= lane_given_up;", "lane_lost    <= 1'b0;", "probe_lanes_stall"),
]


def sources(root, work):
    files = [root / "rtl/pkg/uad_pkg.sv"]
    files += sorted((root / "rtl/tech/generic").glob("*.sv"))
    files += [root / "rtl/link/uad_cdc_handshake.sv", root / "rtl/link/uad_cdc_fifo.sv"]
    files += sorted((work / "rtl/trace").glob("*.sv")) + sorted((work / "rtl/sdram").glob("*.sv"))
    files += [root / "tb/unit/trace/tb_trace_top.sv"]
    return [str(f) for f in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", type=int, default=None)
    parser.add_argument("--core-mhz", default="56.32")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parents[3]
    build = pathlib.Path(args.build).resolve()
    cpp = [str(root / p) for p in ("tb/unit/trace/tb_trace.cpp", "tb/unit/trace/bench.cpp",
                                   "tb/unit/trace/capture.cpp", "tb/common/sdram_model.cpp")]
    missed = 0
    for index, (name, original, faulty, case) in enumerate(FAULTS):
        if args.only is not None and index != args.only:
            continue
        work = build / f"fault{index}"
        shutil.rmtree(work, ignore_errors=True)
        for area in ("trace", "sdram"):
            shutil.copytree(root / "rtl" / area, work / "rtl" / area)
        target = work / "rtl" / name
        text = target.read_text()
        if text.count(original) != 1:
            print(f"trace-faults: fault {index}: text to replace found {text.count(original)} times in {name}")
            missed += 1
            continue
        target.write_text(text.replace(original, faulty))
        command = [args.verilator, "--cc", "--exe", "--build", "--top-module", "tb_trace_top", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--build-jobs", str(args.jobs), "-j", str(args.jobs),
                   "-Mdir", str(work / "obj"), "-o", "tb_trace",
                   "-CFLAGS", f"-std=c++17 -O2 -I{root / 'tb/top'} -I{root / 'tb/common'} -I{root / 'tb/unit/trace'}",
                   str(root / "tb/unit/trace/public.vlt"), *sources(root, work), *cpp]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"trace-faults: fault {index}: does not build\n{result.stderr[-2000:]}")
            missed += 1
            continue
        run = subprocess.run([str(work / "obj/tb_trace"), f"--case={case}", f"--core-mhz={args.core_mhz}"],
                             capture_output=True, text=True, timeout=900)
        output = run.stdout + run.stderr
        caught = run.returncode != 0 and f"trace: {case} FAIL" in output
        failures = [line for line in output.splitlines() if line.startswith("trace: FAIL")]
        first = failures[0] if failures else "no failure reported"
        print(f"trace-faults: fault {index} ({name}: {faulty}) {'caught' if caught else 'MISSED'} by {case}: {first}")
        missed += 0 if caught else 1
    print(f"trace-faults: {'PASSED' if missed == 0 else 'FAILED'}, {missed} missed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
