#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the RTL and check that the unit testbench catches it."""
import os
import shutil
import subprocess
import sys

RESOLVER = "rtl/resolve/uad_resolver.sv"
COMBINER = "rtl/comb/uad_combiner.sv"

# name, file, original text, faulty text, testbench, text that a FAIL line of the bench must contain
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
     "floor_old    <= floor_valid[slot] ? floor_rdata[43:0] : 44'd0", "floor_old    <= floor_rdata[43:0]",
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
     "PROD_W'({report_result.energy, 8'd0}) <= guard_limit", "PROD_W'({report_result.energy, 8'd0}) < guard_limit",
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
     "changed_run[compare_carrier] <= 1'b1;", "changed_run[0] <= 1'b1;",
     "combiner", "weights_changed"),
    ("row loaded too early", COMBINER,
     "copy_check && check_index[2:0] == 3'd7) active_loaded", "copy_check && check_index[2:0] == 3'd0) active_loaded",
     "combiner", "weights_changed"),
]

# Faults in the busy-cell guard, excess, floor and pair-bound store, each with the part of the
# resolver that its line forms
BUSY_CELL = [
    ("lag bin offset", RESOLVER,
     "window_rdata[49:40]}) + 12'sd256;", "window_rdata[49:40]}) + 12'sd255;",
     "resolver", "lag bin d = -248",
     "bin b(d) = (d + 256) >>> 3 of a counted window's lag"),
    ("upper end bin not held", RESOLVER,
     "(lag[10:3] > 8'd63) ? 6'd63 : lag[8:3]", "lag[8:3]",
     "resolver", "lag bin d = 256",
     "bin held at 63 for d of 256 and above"),
    ("lower end bin not held", RESOLVER,
     "lag[11] ? 6'd0 : (lag[10:3]", "(lag[10:3]",
     "resolver", "lag bin d = -257",
     "bin held at 0 for d below -256"),
    ("guard share not held at 1.0", RESOLVER,
     "(guard_share > 9'd256) ? 9'd256 : guard_share", "guard_share",
     "resolver", "guard share 300",
     "GUARD_SHARE latched at start and held at 256"),
    ("share taken of the largest term too", RESOLVER,
     "guard_mul_a     <= guard_sum - 53'(guard_largest);", "guard_mul_a     <= guard_sum;",
     "resolver", "guard share 64",
     "S - P, the terms after the largest, before the share multiply"),
    ("largest term from the first code", RESOLVER,
     "if (term > guard_largest) guard_largest <= term;", "if (guard_largest == '0) guard_largest <= term;",
     "resolver", "largest term on the later code",
     "P(q), the largest t_j of the other detected codes"),
    ("far window judged at p*", RESOLVER,
     "guard_far ? report_result.far_position : report_result.position",
     "guard_far ? report_result.position : report_result.position",
     "resolver", "collision at p",
     "the position at which G_k is formed for the collision test"),
    ("far window tie to the later start", RESOLVER,
     "check_far && check_sum > far_max", "check_far && check_sum >= far_max",
     "resolver", "far window tie",
     "p_far, the earliest of equal far windows"),
    ("excess windows closer than EW", RESOLVER,
     "11'(window_pos) >= 11'(window_start[n]) + 11'(window_length)",
     "11'(window_pos) > 11'(window_start[n]) + 11'(window_length)",
     "resolver", "excess separation",
     "the EW separation of a further window from every counted start"),
    ("excess window below threshold counted", RESOLVER,
     "window_count < excess_set && PROD_W'({candidate_sum, 8'd0}) > threshold_level;",
     "window_count < excess_set;",
     "resolver", "excess at the threshold",
     "the threshold compare that ends the further-window search"),
    ("excess tie to the later start", RESOLVER,
     "check_apart && check_sum > candidate_sum", "check_apart && check_sum >= candidate_sum",
     "resolver", "excess tie",
     "the earliest of equal further windows"),
    ("excess windows not held at 4", RESOLVER,
     "(excess_windows > 3'd4) ? 3'd4 : excess_windows", "excess_windows",
     "resolver", "excess windows 5",
     "R latched at start, 5 to 7 read as 4"),
    ("excess windows 0 read as 2", RESOLVER,
     "(excess_windows == 3'd0) ? 3'd1", "(excess_windows == 3'd0) ? 3'd2",
     "resolver", "excess windows 0",
     "R latched at start, 0 read as 1"),
    ("own code's term counted", RESOLVER,
     "guard_code[2:0] == report_code ||", "1'b0 ||",
     "resolver", "excess windows",
     "j != k in the sum of terms onto code k"),
    ("floor follows L in mode 1", RESOLVER,
     "if (floor_mode_set && level_before < level)", "if (1'b0)",
     "resolver", "floor mode 1 step 1",
     "the floor target T = min(L, L') with FLOOR_MODE bit 0"),
    ("previous level kept over a restart", RESOLVER,
     ".wdata ({level, floor_new}),", ".wdata ({restart_now ? level_before : level, floor_new}),",
     "resolver", "floor mode 1 step 2",
     "L' written with L on every update, restart or not"),
    ("previous level written for disabled codes", RESOLVER,
     ".we    (state == S_FLOOR_WRITE),", ".we    (state == S_FLOOR_WRITE || (state == S_CODE && !codes_on[slot])),",
     "resolver", "floor mode 1 step 2",
     "L' written only for a code that is processed"),
    ("bound row without its carrier", RESOLVER,
     ".waddr (bound_addr),", ".waddr ({2'b00, bound_addr[8:0]}),",
     "resolver", "pair bounds by carrier",
     "write address of the pair-bound store"),
    ("bound written without its enable", RESOLVER,
     ".we    (bound_we && bound_addr < 11'(BOUND_DEPTH)),", ".we    (bound_addr < 11'(BOUND_DEPTH)),",
     "resolver", "every pair-bound row",
     "write enable of the pair-bound store"),
    ("bound rows transposed", RESOLVER,
     "{carrier, guard_code[2:0], report_code, bound_bin[5:3]}", "{carrier, report_code, guard_code[2:0], bound_bin[5:3]}",
     "resolver", "pair bounds by carrier",
     "read address of the pair-bound store, word 512 c + 64 j + 8 k + v"),
    ("lag bin of 16 positions", RESOLVER,
     "(lag[10:3] > 8'd63) ? 6'd63 : lag[8:3]", "(lag[10:4] > 7'd63) ? 6'd63 : 6'(lag[10:4])",
     "resolver", "lag bin d = 8",
     "bin width, 8 positions"),
    ("halves of a bound word swapped", RESOLVER,
     ".wdata (bound_wdata),", ".wdata ({bound_wdata[31:0], bound_wdata[63:32]}),",
     "resolver", "lag bin d = 0",
     "write data of the pair-bound store, bins 8v + 4 to 8v + 7 in the upper half"),
]

# Faults in the floor jump, each with the part of the jump that its line forms
FLOOR_JUMP = [
    ("floor jump on the boundary", RESOLVER,
     "guard_mul_product[52:0] > {1'b0, level, 16'd0}", "guard_mul_product[52:0] >= {1'b0, level, 16'd0}",
     "resolver", "floor jump 1",
     "the strict compare FLOOR_FALL x F > L x 2^16"),
    ("floor jump product cut to 52 bits", RESOLVER,
     "guard_mul_product[52:0] > {1'b0, level, 16'd0}", "53'(guard_mul_product[51:0]) > {1'b0, level, 16'd0}",
     "resolver", "floor jump 5",
     "the 53-bit product of FLOOR_FALL and F"),
    ("floor jump at a fixed share", RESOLVER,
     "guard_mul_b     <= floor_fall_set;", "guard_mul_b     <= 9'd256;",
     "resolver", "floor jump 3",
     "FLOOR_FALL as the multiplier of the jump compare"),
    ("restart only with a jump", RESOLVER,
     "if (restart_now || floor_jump) floor_new", "if (restart_now && floor_jump) floor_new",
     "resolver", "floor jump 1",
     "the restart and the jump as separate ways to F = L << 8"),
    ("floor fall not latched at start", RESOLVER,
     "guard_mul_b     <= floor_fall_set;", "guard_mul_b     <= floor_fall;",
     "resolver", "floor fall taken at the start",
     "FLOOR_FALL latched at start"),
    ("stale floor in the jump product", RESOLVER,
     "guard_mul_a     <= 53'(floor_valid[slot] ? floor_rdata[43:0] : 44'd0);", "guard_mul_a     <= 53'(floor_rdata[43:0]);",
     "resolver", "level tap",
     "F read as 0 for a floor not written since reset"),
]

# Faults shown to change nothing that the resolver puts out. Each stays listed with its reason and
# is still planted: its original text must be found, and a bench that catches it disproves the
# reason, which fails the script.
EQUIVALENT = [
    ("excess windows 0 not read as 1", RESOLVER,
     "(excess_windows == 3'd0) ? 3'd1 : ", "",
     "resolver",
     "R = 0 then stops the count after p*, because window_count starts at 1 and is never below 0, "
     "which is what R = 1 does"),
    ("excess window at the threshold counted", RESOLVER,
     "PROD_W'({candidate_sum, 8'd0}) > threshold_level;", "PROD_W'({candidate_sum, 8'd0}) >= threshold_level;",
     "resolver",
     "a window with 256 s = THRESHOLD x E has s = floor(THRESHOLD x E / 256) and so an excess of 0, "
     "and every later candidate is no larger, so the terms do not change"),
]


def plant(index, name, path, original, faulty, bench, build, make):
    """Builds the bench on a copy of the RTL with one fault and runs it. Returns (failed, output)."""
    area = os.path.join(build, f"{index:02d}")
    shutil.rmtree(area, ignore_errors=True)
    rtl = os.path.join(area, "rtl")
    for folder in ("rtl/comb", "rtl/resolve"):
        shutil.copytree(folder, os.path.join(area, folder))
    copy = os.path.join(area, path)
    with open(copy) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(text.replace(original, faulty))

    comb = os.path.join(rtl, "comb", "uad_combiner.sv")
    resolve = " ".join(os.path.join(rtl, "resolve", f) for f in ("uad_serial_mult.sv", "uad_resolver.sv"))
    binary = (os.path.join(area, "resolver_w141", "Vuad_resolver") if bench == "resolver"
              else os.path.join(area, "combiner_c4", "Vuad_combiner"))
    built = subprocess.run([make, "--no-print-directory", f"RESOLVE_BUILD={area}", f"COMB_RTL={comb}",
                            f"RESOLVE_RTL={resolve}", binary], capture_output=True, text=True)
    if built.returncode != 0:
        return None, built.stdout + built.stderr
    try:
        run = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+5"], capture_output=True,
                             text=True, timeout=300)
        output = run.stdout + run.stderr
        failed = run.returncode != 0
    except subprocess.TimeoutExpired:
        output, failed = "time-out", True
    with open(os.path.join(area, "run.log"), "w") as handle:
        handle.write(output)
    return failed, output


def main():
    build = os.path.join(os.environ.get("BUILD", "build"), "resolve", "faults")
    make = os.environ.get("MAKE", "make")
    only = sys.argv[1:]
    rows = ([("fault",) + row + (None,) for row in FAULTS] + [("fault",) + row for row in BUSY_CELL]
            + [("equivalent",) + row for row in EQUIVALENT] + [("fault",) + row for row in FLOOR_JUMP])

    # Every original text must be found exactly once before anything is built, so that a fault
    # whose line has changed stops the run instead of passing unplanted
    lost = []
    for index, row in enumerate(rows):
        path, original = row[2], row[3]
        with open(path) as handle:
            found = handle.read().count(original)
        if found != 1:
            lost.append(f"fault {index} {row[1]}: original text found {found} times in {path}")
    if lost:
        for line in lost:
            print(f"ERROR {line}")
        print(f"planted faults: {len(lost)} original texts not found, nothing planted")
        sys.exit(2)

    caught = 0
    missed = []
    equivalent = 0
    for index, row in enumerate(rows):
        if only and str(index) not in only:
            continue
        kind, name, path, original, faulty, bench = row[:6]
        failed, output = plant(index, name, path, original, faulty, bench, build, make)
        if failed is None:
            missed.append(f"{index} {name}: did not build")
            print(f"fault {index:2d} {name}: did not build")
            print(output[-2000:])
            continue
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        first = failures[0] if failures else output.strip()[-200:]
        if kind == "equivalent":
            reason = row[6]
            if failed:
                missed.append(f"{index} {name}: listed as equivalent but caught")
                print(f"fault {index:2d} {name}: listed as equivalent but CAUGHT ({first})")
            else:
                equivalent += 1
                print(f"fault {index:2d} {name}: equivalent, not caught ({reason})")
            continue
        message = row[6]
        if failed and any(message in line for line in failures):
            caught += 1
            print(f"fault {index:2d} {name}: caught ({first}; named check '{message}' failed)")
        else:
            named = "" if not failed else ", named check did not fail"
            missed.append(f"{index} {name}")
            print(f"fault {index:2d} {name}: MISSED (testbench failed: {failed}{named}, expected '{message}')")
    print(f"planted faults: {caught} caught, {len(missed)} missed, {equivalent} listed as equivalent")
    if missed or caught == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
