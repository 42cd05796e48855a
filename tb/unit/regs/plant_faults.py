#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the report table and check that report-test catches it."""
import os
import shutil
import subprocess
import sys

TABLE = "rtl/regs/uad_report_table.sv"
DIVIDER = "rtl/tech/ecp5/tech_clock_divider.sv"

# name, file, [(original text, faulty text)]; the first row plants nothing and must pass
FAULTS = [
    ("no fault", TABLE, []),
    ("read data sampled without the phase", TABLE, [
        ("rd_valid <= report_phase && launch_read;", "rd_valid <= launch_read;"),
        ("if (report_phase && launch_read) rd_data <= report_rdata;", "if (launch_read) rd_data <= report_rdata;")]),
    ("launch without the phase", TABLE, [
        ("assign launch    = report_phase && report_rst_n;", "assign launch    = report_rst_n;")]),
    ("reset released without the phase", TABLE, [
        ("else if (report_phase) report_rst_n <= 1'b1;", "else                   report_rst_n <= 1'b1;")]),
    ("header not held behind an entry", TABLE, [
        ("assign hdr_ready = launch && !rep_we;", "assign hdr_ready = launch;")]),
    ("clear dropped when it meets a launch", TABLE, [
        ("launch_clear <= clear_pending || clear;", "launch_clear <= clear_pending;")]),
    ("ECP5 enable on the wrong edge", DIVIDER, [
        ("assign enable  = !toggle;", "assign enable  = toggle;")]),
]


def main():
    build = os.path.abspath(os.path.join(os.environ.get("BUILD", "build"), "top", "faults"))
    make = os.environ.get("MAKE", "make")
    missed = []
    for index, (name, path, edits) in enumerate(FAULTS):
        area = os.path.join(build, f"{index:02d}")
        shutil.rmtree(area, ignore_errors=True)
        for folder in ("rtl/regs", "rtl/tech", "tb/unit/regs", "mk"):
            shutil.copytree(folder, os.path.join(area, folder))
        shutil.copy("Makefile", area)
        target = os.path.join(area, path)
        with open(target) as handle:
            text = handle.read()
        for original, faulty in edits:
            if text.count(original) != 1:
                missed.append(f"{name}: original text found {text.count(original)} times")
                break
            text = text.replace(original, faulty)
        else:
            with open(target, "w") as handle:
                handle.write(text)
            log = os.path.join(area, "report-test.log")
            with open(log, "w") as handle:
                result = subprocess.run([make, "--no-print-directory", "-C", area, "BUILD=build", "report-test"],
                                        stdout=handle, stderr=subprocess.STDOUT)
            with open(log) as handle:
                lines = [line.strip() for line in handle if line.startswith(("FAIL", "report-test:"))]
            if not edits:
                if result.returncode != 0:
                    missed.append(f"{name}: report-test fails on the unchanged design")
                print(f"baseline: report-test {'passes' if result.returncode == 0 else 'FAILS'}")
            elif result.returncode == 0:
                missed.append(f"{name}: report-test passed")
                print(f"fault {index} {name}: MISSED")
            else:
                print(f"fault {index} {name}: caught ({lines[0] if lines else 'no message'})")
    for line in missed:
        print("report-faults: " + line)
    print(f"report-faults: {len(FAULTS) - 1 - len(missed)} of {len(FAULTS) - 1} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
