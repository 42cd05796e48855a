#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the RTL and check that the unit testbench catches it."""
import os
import shutil
import subprocess
import sys

RESOLVER = "rtl/resolve/uad_resolver.sv"
COMBINER = "rtl/comb/uad_combiner.sv"

# name, file, original text, faulty text, testbench, text the failure report must contain. The
# rows in DRAFTS below carry one more field, the line of the busy-cell resolver that they target.
FAULTS = [
    ("censor bound", RESOLVER,
     "PROD_W'({m_value, 8'd0}) <= censor_limit", "PROD_W'({m_value, 8'd0}) < censor_limit",
     "resolver", "level tap"),
    ("floor shift sign", RESOLVER,
     "floor_old + 44'(floor_step >>> shift_set)", "floor_old + 44'(floor_step >> shift_set)",
     "resolver", "level tap"),
    ("no restart after reset", RESOLVER,
     "restart_set     <= after_reset ? '1 : restart;", "restart_set     <= restart;",
     "resolver", "level tap"),
    ("stale floor after reset", RESOLVER,
     "floor_valid[slot] ? floor_rdata : 44'd0", "floor_rdata",
     "resolver", "level tap"),
    ("tie goes to the later window", RESOLVER,
     "40'(window_sum) > energy_max", "40'(window_sum) >= energy_max",
     "resolver", "tie"),
    ("multipath window bound", RESOLVER,
     "distance >= 10'(multipath_set)", "distance > 10'(multipath_set)",
     "resolver", "collision gap 40"),
    ("collision ratio bound", RESOLVER,
     "PROD_W'({far_max, 8'd0}) >= collision_level", "PROD_W'({far_max, 8'd0}) > collision_level",
     "resolver", "collision at the ratio"),
    ("interpolation step bound", RESOLVER,
     "excess64 >= bound", "excess64 > bound",
     "resolver", "interpolation on a step"),
    ("edge search from the window start", RESOLVER,
     "localparam int EDGE_LEAD = 2;", "localparam int EDGE_LEAD = 0;",
     "resolver", "edge at the first search position"),
    ("edge level from zero", RESOLVER,
     "peak_above ? PROD_W'({effective, 8'd0}) + mul_product", "peak_above ? mul_product",
     "resolver", "word 0"),
    ("interpolation without an edge", RESOLVER,
     "interpolate   <= found && edge_pos != 0", "interpolate   <= edge_pos != 0",
     "resolver", "peak below the floor"),
    ("timing offset unsigned", RESOLVER,
     "{{4{offset_set[11]}}, offset_set}", "{4'd0, offset_set}",
     "resolver", "timing offset -700"),
    ("leakage bound", RESOLVER,
     "PROD_W'({report_result.energy, 8'd0}) < leakage_level",
     "PROD_W'({report_result.energy, 8'd0}) <= leakage_level",
     "resolver", "leakage guard"),
    ("guard limit exclusive", RESOLVER,
     "|| PROD_W'({report_result.energy, 8'd0}) <= guard_limit", "|| PROD_W'({report_result.energy, 8'd0}) < guard_limit",
     "resolver", "flat pair bounds"),
    ("collision limit inclusive", RESOLVER,
     "PROD_W'({report_result.far_energy, 8'd0}) > guard_limit",
     "PROD_W'({report_result.far_energy, 8'd0}) >= guard_limit",
     "resolver", "collision above the leakage"),
    ("guarded code keeps its timing", RESOLVER,
     "rep_word[0] <= {2'd3, 30'd0};", "rep_word[0] <= {2'd3, 19'd0, report_result.timing};",
     "resolver", "word 0"),
    ("disabled code reported", RESOLVER,
     "if (codes_on[{carrier, report_code}]) begin", "if (1'b1) begin",
     "resolver", "word"),
    ("group end readies one code", RESOLVER,
     "if (k <= int'(store_code))", "if (k == int'(store_code))",
     "resolver", "done seen 0 times"),
    ("window not cut to the profile", RESOLVER,
     "(10'(start_window) > start_positions) ? 5'(start_positions) : start_window", "start_window",
     "resolver", "npos"),
    ("timing fraction not held at 1.0", RESOLVER,
     "(timing_fraction > 9'd256) ? 9'd256 : timing_fraction", "timing_fraction",
     "resolver", "timing fraction above 1.0"),
    ("slow divider", RESOLVER,
     "tech_arith_divider #(.NUM_W(SUM_W), .DEN_W(10))", "tech_arith_divider #(.NUM_W(SUM_W + 4000), .DEN_W(10))",
     "resolver", "still busy"),
    ("done repeated", RESOLVER,
     "done  <= 1'b1;\n          state <= S_IDLE;", "done  <= 1'b1;\n          state <= S_DONE;",
     "resolver", "done seen"),
    ("rounding constant", COMBINER,
     "(sum_i + 36'sd131072) >>> 18", "(sum_i + 36'sd131071) >>> 18",
     "combiner", "metric"),
    ("mask ignored", COMBINER,
     "if (!antenna_mask[a]) issue_weight[a] = '0;", "if (1'b0) issue_weight[a] = '0;",
     "combiner", "metric"),
    ("beam count not limited", COMBINER,
     "if (value > 8) return 4'd8;", "if (value > 9) return 4'd8;",
     "combiner", "metric"),
    ("conjugate sign", COMBINER,
     "term_q[a] <= 33'(p_iq[a]) - 33'(p_qi[a]);", "term_q[a] <= 33'(p_iq[a]) + 33'(p_qi[a]);",
     "combiner", "metric"),
    ("last flag on every code", COMBINER,
     "issue_control.group_end = pass_last && issue_last_column;", "issue_control.group_end = pass_last;",
     "combiner", "last"),
    ("readback without reset values", COMBINER,
     "assign wt_rdata = host_written ? host_rdata : default_weight(host_addr[5:3], host_addr[2:0]);",
     "assign wt_rdata = host_rdata;",
     "combiner", "reads"),
    ("change flag on carrier 0", COMBINER,
     "changed_run[check_index[7:6]] <= 1'b1;", "changed_run[0] <= 1'b1;",
     "combiner", "weights_changed"),
    ("row loaded too early", COMBINER,
     "if (check_index[2:0] == 3'd7) active_loaded", "if (check_index[2:0] == 3'd0) active_loaded",
     "combiner", "weights_changed"),
]

# Faults in the busy-cell guard, excess, floor and pair-bound store. Their texts are written ahead
# of that RTL and must be rewritten against it, each on the line named last. Until then each one
# fails as not found.
DRAFTS = [
    ("lag bin offset", RESOLVER,
     "(lag + 11'sd256) >>> 4", "(lag + 11'sd255) >>> 4",
     "resolver", "lag bin d = -240",
     "bin b(d) = (d + 256) >>> 4 of a counted window's lag"),
    ("upper end bin not held", RESOLVER,
     "(lag_bin_raw > 6'sd31) ? 5'd31 : 5'(lag_bin_raw)", "5'(lag_bin_raw)",
     "resolver", "lag bin d = 256",
     "bin held at 31 for d of 256 and above"),
    ("lower end bin not held", RESOLVER,
     "(lag_bin_raw < 6'sd0) ? 5'd0", "(1'b0) ? 5'd0",
     "resolver", "lag bin d = -257",
     "bin held at 0 for d below -256"),
    ("guard share not held at 1.0", RESOLVER,
     "(guard_share > 9'd256) ? 9'd256 : guard_share", "guard_share",
     "resolver", "guard share 300",
     "GUARD_SHARE latched at start and held at 256"),
    ("share taken of the largest term too", RESOLVER,
     "term_sum - term_max", "term_sum",
     "resolver", "guard share",
     "S - P, the terms after the largest, before the share multiply"),
    ("largest term from the first code", RESOLVER,
     "if (term > term_max) term_max <= term;", "if (term_max == '0) term_max <= term;",
     "resolver", "largest term on the later code",
     "P(q), the largest t_j of the other detected codes"),
    ("far window judged at p*", RESOLVER,
     "guard_position <= report_result.far_position;", "guard_position <= report_result.position;",
     "resolver", "collision at p",
     "the position at which G_k is formed for the collision test"),
    ("far window tie to the later start", RESOLVER,
     "40'(window_sum) > far_max", "40'(window_sum) >= far_max",
     "resolver", "far window tie",
     "p_far, the earliest of equal far windows"),
    ("excess windows closer than EW", RESOLVER,
     "window_pos >= counted_start[n] + 10'(window_length)", "window_pos > counted_start[n] + 10'(window_length)",
     "resolver", "excess separation",
     "the EW separation of a further window from every counted start"),
    ("excess window below threshold counted", RESOLVER,
     "next_above && count < windows_allowed", "count < windows_allowed",
     "resolver", "excess",
     "the threshold compare that ends the further-window search"),
    ("excess tie to the later start", RESOLVER,
     "40'(window_sum) > next_max", "40'(window_sum) >= next_max",
     "resolver", "excess tie",
     "the earliest of equal further windows"),
    ("excess windows not held at 4", RESOLVER,
     "(excess_windows > 3'd4) ? 3'd4 : excess_windows", "excess_windows",
     "resolver", "excess windows 5",
     "R latched at start, 5 to 7 read as 4"),
    ("excess windows 0 not read as 1", RESOLVER,
     "(excess_windows == 3'd0) ? 3'd1", "(1'b0) ? 3'd1",
     "resolver", "excess windows 0",
     "R latched at start, 0 read as 1"),
    ("own code's term counted", RESOLVER,
     "if (leak_code != report_code && detected[leak_code])", "if (detected[leak_code])",
     "resolver", "excess windows",
     "j != k in the sum of terms onto code k"),
    ("floor follows L in mode 1", RESOLVER,
     "(floor_mode_set && previous_level < level) ? previous_level : level", "level",
     "resolver", "floor mode 1 step 1",
     "the floor target T = min(L, L') with FLOOR_MODE bit 0"),
    ("previous level kept over a restart", RESOLVER,
     "previous_we = state == S_FLOOR_WRITE;", "previous_we = state == S_FLOOR_WRITE && !restart_now;",
     "resolver", "floor mode 1 step 2",
     "L' written with L on every update, restart or not"),
    ("previous level written for disabled codes", RESOLVER,
     "codes_on[slot] && state == S_FLOOR_WRITE", "state == S_FLOOR_WRITE",
     "resolver", "floor mode 1 step 2",
     "L' written only for a code that is processed"),
    ("bound row without its carrier", RESOLVER,
     ".waddr (bound_row),", ".waddr ({2'b00, bound_row[5:0]}),",
     "resolver", "pair bounds by carrier",
     "write address of the pair-bound store"),
    ("bound written without its enable", RESOLVER,
     ".we    (bound_we),", ".we    (1'b1),",
     "resolver", "every pair-bound row",
     "write enable of the pair-bound store"),
    ("bound rows transposed", RESOLVER,
     "{carrier, leak_code, report_code}", "{carrier, report_code, leak_code}",
     "resolver", "pair bounds by carrier",
     "read address of the pair-bound store, row 64 c + 8 j + k"),
]


def main():
    build = os.path.join(os.environ.get("BUILD", "build"), "resolve", "faults")
    make = os.environ.get("MAKE", "make")
    only = sys.argv[1:]
    caught = 0
    missed = []
    faults = [row + (None,) for row in FAULTS] + DRAFTS
    for index, (name, path, original, faulty, bench, message, target) in enumerate(faults):
        if only and str(index) not in only:
            continue
        area = os.path.join(build, f"{index:02d}")
        shutil.rmtree(area, ignore_errors=True)
        rtl = os.path.join(area, "rtl")
        for folder in ("rtl/comb", "rtl/resolve"):
            shutil.copytree(folder, os.path.join(area, folder))
        copy = os.path.join(area, path)
        with open(copy) as handle:
            text = handle.read()
        if text.count(original) != 1:
            where = f" (to be written against: {target})" if target else ""
            missed.append(f"{index} {name}: original text found {text.count(original)} times{where}")
            print(f"fault {index:2d} {name}: original text found {text.count(original)} times in {path}{where}")
            continue
        with open(copy, "w") as handle:
            handle.write(text.replace(original, faulty))

        comb = os.path.join(rtl, "comb", "uad_combiner.sv")
        resolve = " ".join(os.path.join(rtl, "resolve", f) for f in ("uad_serial_mult.sv", "uad_resolver.sv"))
        binary = (os.path.join(area, "resolver_w141", "Vuad_resolver") if bench == "resolver"
                  else os.path.join(area, "combiner_c4", "Vuad_combiner"))
        built = subprocess.run([make, "--no-print-directory", f"RESOLVE_BUILD={area}", f"COMB_RTL={comb}",
                                f"RESOLVE_RTL={resolve}", binary], capture_output=True, text=True)
        if built.returncode != 0:
            missed.append(f"{index} {name}: did not build")
            print(f"fault {index:2d} {name}: did not build")
            continue
        try:
            run = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+5"], capture_output=True,
                                 text=True, timeout=300)
            output = run.stdout + run.stderr
            failed = run.returncode != 0
        except subprocess.TimeoutExpired:
            output, failed = "time-out", True
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        first = failures[0] if failures else output.strip()[-200:]
        with open(os.path.join(area, "run.log"), "w") as handle:
            handle.write(output)
        if failed and any(message in line for line in failures):
            caught += 1
            print(f"fault {index:2d} {name}: caught ({first})")
        else:
            missed.append(f"{index} {name}")
            print(f"fault {index:2d} {name}: MISSED (testbench failed: {failed}, expected '{message}')")
    print(f"planted faults: {caught} caught, {len(missed)} missed")
    if missed or caught == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
