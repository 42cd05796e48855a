#!/usr/bin/env python3
"""Cell model test, then each planted parameter and behaviour fault, which the test must catch."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = os.path.join(ROOT, "tb/netlist/ecp5_models.v")
SOURCES = ["tb/netlist/tb_cells.sv", "rtl/tech/generic/tech_iddr.sv", "rtl/tech/generic/tech_ram_dp.sv",
           "rtl/tech/generic/tech_ram_sdp.sv"]

# Wrong parameters, one cell at a time (PLANT in tb_cells.sv)
PARAMETERS = [
    (1, "MULT18X18D", "REG_OUTPUT_CLK CLK0"),
    (2, "IDDRX1F", "GSR DISABLED"),
    (3, "ODDRX1F", "GSR DISABLED"),
    (4, "DELAYG", "DEL_MODE SCLK_ALIGNED"),
    (5, "DP16KD", "WRITEMODE WRITETHROUGH on the 1024 x 18 layout"),
]

# Wrong behaviour in a copy of the models: text replaced, and what it stands for
BEHAVIOURS = [
    ("MULT18X18D", "wire signed [18:0] a_ext = {SIGNEDA & a[17], a};", "wire signed [18:0] a_ext = {1'b0, a};",
     "operand A taken as unsigned"),
    ("IDDRX1F", "      Q0 <= rise_bit;\n      Q1 <= fall_bit;", "      Q0 <= fall_bit;\n      Q1 <= rise_bit;",
     "rising and falling bits swapped"),
    ("ODDRX1F", "assign Q = SCLK ? high_bit : low_bit;", "assign Q = SCLK ? low_bit : high_bit;",
     "D0 sent in the low half"),
    ("DELAYG", "assign Z = A;", "assign #(DEL_VALUE * 0.025) Z = A;", "tap count applied as 25 ps a tap"),
    ("DCCA", "assign CLKO = CLKI & CE;", "assign CLKO = CLKI;", "clock enable ignored"),
    ("DP16KD", "if (WIDE) {dob, wide_low} <= row_data_b;", "if (WIDE) {wide_low, dob} <= row_data_b;",
     "halves of the 36-bit word swapped"),
]


def run(work, name, models, plant=0):
    directory = os.path.join(work, name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "tb_cells", "-Mdir", directory, "-j", "1", "--build-jobs", "1"]
    if plant:
        command.append(f"-DPLANT={plant}")
    command += [os.path.join(ROOT, source) for source in SOURCES] + [models]
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(directory, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        return "build failed", build.returncode
    result = subprocess.run([os.path.join(directory, "Vtb_cells")], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    with open(os.path.join(directory, "run.log"), "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if "cells:" in line or "parameter set outside" in line]
    return (lines[-1] if lines else "no result line"), result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(MODELS) as handle:
        original = handle.read()
    jobs = {"clean": (MODELS, 0)}
    for plant, cell, _ in PARAMETERS:
        jobs[f"parameter-{plant}"] = (MODELS, plant)
    for index, (cell, old, new, _) in enumerate(BEHAVIOURS, 1):
        if original.count(old) != 1:
            print(f"cells: planted fault {cell} does not apply to tb/netlist/ecp5_models.v")
            return 1
        copy = os.path.join(args.work, f"behaviour-{index}.v")
        with open(copy, "w") as handle:
            handle.write(original.replace(old, new))
        jobs[f"behaviour-{index}"] = (copy, 0)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {name: pool.submit(run, args.work, name, models, plant) for name, (models, plant) in jobs.items()}
        results = {name: future.result() for name, future in futures.items()}

    failures = 0
    line, code = results["clean"]
    clean_ok = code == 0 and line.startswith("cells: PASSED")
    print(f"cells: clean models: {line}")
    failures += not clean_ok
    for plant, cell, text in PARAMETERS:
        line, code = results[f"parameter-{plant}"]
        caught = code != 0 and "parameter set outside" in line and cell in line
        print(f"cells: planted parameter {cell} {text}: {'caught' if caught else 'MISSED'} ({line.strip()})")
        failures += not caught
    for index, (cell, _, _, text) in enumerate(BEHAVIOURS, 1):
        line, code = results[f"behaviour-{index}"]
        caught = line.startswith("cells: FAILED")
        print(f"cells: planted behaviour {cell} {text}: {'caught' if caught else 'MISSED'} ({line.strip()})")
        failures += not caught
    print("cells: PASS" if failures == 0 else f"cells: FAIL, {failures} of {len(jobs)} runs wrong")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
