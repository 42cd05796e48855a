#!/usr/bin/env python3
"""Plants one fault at a time in a copy of rtl/corr and requires the unit testbench to catch it."""
import argparse
import concurrent.futures
import shutil
import subprocess
import sys
from pathlib import Path

LANE = "uad_corr_lane.sv"
BANK = "uad_corr_code_bank.sv"
ARRAY = "uad_corr_array.sv"

BUBBLE_OLD = """          end else if (!issue_pos_last) begin
            issue_chip <= '0;"""
BUBBLE_NEW = """          end else if (!issue_pos_last && issue_valid) begin
            issue_valid <= 1'b0;
            issue_addr  <= 10'd0;
          end else if (!issue_pos_last && issue_addr != 10'd5) begin
            issue_addr  <= issue_addr + 10'd1;
          end else if (!issue_pos_last) begin
            issue_valid <= 1'b1;
            issue_chip <= '0;"""

# name, failure messages that must appear, [(file, old text, new text)]
FAULTS = [
    ("chip-negate", ["lane col"],
     [(LANE, "if (chip[1] ^ chip[0]) term_q = -term_q;", "if (chip[1]) term_q = -term_q;")]),
    ("address-step", ["lane col"],
     [(ARRAY, "issue_addr <= issue_addr + 10'd2;", "issue_addr <= issue_addr + 10'd1;")]),
    ("no-restart", ["lane col"],
     [(LANE, "acc_i <= (acc_first ? 16'sd0 : acc_i)", "acc_i <= (acc_i)")]),
    ("narrow-accumulator", ["lanes give 32640", "FAIL COLS=4 railed input gives 32640"],
     [(LANE, "logic signed [15:0] acc_i, acc_q;", "logic signed [14:0] acc_i, acc_q;")]),
    ("last-flag", ["tags c0"],
     [(ARRAY, "res_last    <= tag_pos_last;", "res_last    <= 1'b0;")]),
    ("group-skip", ["results, expected"],
     [(ARRAY, "enables[slot] = carriers[slot / GROUPS] && |codes[slot / GROUPS][(slot % GROUPS) * COLS +: COLS];",
       "enables[slot] = carriers[slot / GROUPS];")]),
    ("npos-clamp", ["npos 0: 4 results, expected 8"],
     [(ARRAY, "if (value < 10'd2) return 10'd2;", "if (value < 10'd1) return 10'd1;")]),
    ("pass-bubble", ["result gaps other than 128", "cycles from start to the last result, expected",
                     "more than the budget of"],
     [(ARRAY, BUBBLE_OLD, BUBBLE_NEW)]),
    ("empty-done", ["no carrier: done never came"],
     [(ARRAY, "done      <= finish || (state == SEEK && !first_found[SLOT_W]);", "done      <= finish;")]),
    ("result-hold", ["results changed between res_valid pulses"],
     [(LANE, ".enable(res_load),", ".enable(acc_valid),"),
      (LANE, "end else if (res_load) begin", "end else if (acc_valid) begin")]),
    ("copy-during-run", ["copy finished during a run"],
     [(ARRAY, "assign copy_go        = state == IDLE && copy_pending;", "assign copy_go        = code_copy_start;")]),
    ("start-before-copy", ["run started before the copy requested with it"],
     [(ARRAY, "assign copy_go        = state == IDLE && copy_pending;",
       "assign copy_go        = state == IDLE && copy_pending && !start_pending;"),
      (ARRAY, "          if (copy_pending) begin", "          if (copy_pending && !start_pending) begin")]),
    ("changed-flags", ["code_changed"],
     [(BANK, "else if (copy_write && new_word != old_word)", "else if (copy_write)")]),
    ("shadow-zero", ["code_rdata[0] = "],
     [(BANK, "assign code_rdata = host_valid ? host_rdata : 32'd0;", "assign code_rdata = host_rdata;")]),
    ("active-zero", ["lane col", "FAIL COLS=4 reset state"],
     [(BANK, "assign rd_data[col] = active_loaded ? active_rdata[col] : 32'd0;",
       "assign rd_data[col] = active_rdata[col];")]),
    ("copy-length", ["copy took"],
     [(BANK, "if (copy_addr == 8'(WORDS - 1)) copy_read <= 1'b0;", "if (copy_addr == 8'd255) copy_read <= 1'b0;"),
      (BANK, "copy_finish <= copy_write && write_addr == 8'(WORDS - 1);",
       "copy_finish <= copy_write && write_addr == 8'd255;")]),
]


def run_case(name, messages, edits, args):
    work = Path(args.build) / name
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    rtl.mkdir(parents=True)
    for source in Path(args.rtl).glob("*.sv"):
        shutil.copy(source, rtl / source.name)
    for file, old, new in edits:
        text = (rtl / file).read_text()
        if text.count(old) != 1:
            return name, "fault does not apply", ""
        (rtl / file).write_text(text.replace(old, new))

    sources = args.wrappers + [str(rtl / LANE), str(rtl / BANK), str(rtl / ARRAY), args.testbench]
    build = [args.verilator, "--binary", "--timing", "-O2", "-Wno-fatal", "--output-split", "0",
             "--output-split-cfuncs", "0", "--x-assign", "unique", "--x-initial", "unique",
             "-GCOLS=4", "--top-module", "tb_corr", "-Mdir", str(work / "obj")] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        return name, "build failed", result.stderr[-400:]
    try:
        result = subprocess.run([str(work / "obj" / "Vtb_corr"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                                capture_output=True, text=True, timeout=300)
        output = result.stdout
    except subprocess.TimeoutExpired:
        return name, "caught", "simulation timed out"
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    if "TB_CORR_OK" in output.splitlines() or not failures:
        return name, "missed", output[-400:]
    absent = [message for message in messages if not any(message in line for line in failures)]
    if absent:
        return name, "missed", f"no failure mentions {absent}; first was {failures[0]}"
    return name, "caught", failures[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", default="rtl/corr")
    parser.add_argument("--testbench", default="tb/unit/corr/tb_corr.sv")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="comma-separated fault names")
    parser.add_argument("wrappers", nargs="+")
    args = parser.parse_args()

    faults = FAULTS
    if args.only:
        wanted = args.only.split(",")
        faults = [fault for fault in FAULTS if fault[0] in wanted]
        if len(faults) != len(wanted):
            sys.exit(f"unknown fault in {args.only}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda fault: run_case(*fault, args), faults))

    bad = 0
    for name, verdict, detail in results:
        print(f"{name:<20} {verdict}: {detail.strip()}")
        bad += verdict != "caught"
    print(f"{len(faults) - bad} passed, {bad} failed")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
