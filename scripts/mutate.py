#!/usr/bin/env python3
"""Planted-bug table: draw rows, apply them to copies of the design and run their checks."""

import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

TABLE = "tests/mutants/table.txt"
FIELDS = ("id", "file", "operator", "check", "run", "line")

# Rows that run side by side print whole lines, one at a time
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)

def invert_condition(code):
    """Negate the condition of the first if, found by matching parentheses."""
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    depth, start = 0, match.end() - 1
    for index in range(start, len(code)):
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        if depth == 0:
            return code[:start] + "(!" + code[start:index + 1] + ")" + code[index + 1:]
    return None


def regex(pattern, replace):
    return lambda code: (lambda result: result[0] if result[1] else None)(re.subn(pattern, replace, code, count=1))


# Operators and the fault each one plants in a matching line
OPERATORS = {
    "invert-condition": invert_condition,
    "swap-plus-minus": regex(r"(?<=[\w)\]])\s*([+-])\s*(?=[\w(])", lambda m: " - " if m.group(1) == "+" else " + "),
    "constant-off-by-one": regex(r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])", lambda m: str(int(m.group(1)) + 1)),
    "swap-and-or": regex(r"&&|\|\|", lambda m: "||" if m.group(0) == "&&" else "&&"),
    "flip-compare": regex(r"==|!=|>=", lambda m: {"==": "!=", "!=": "==", ">=": "<"}[m.group(0)]),
    "drop-reset-term": regex(r"\s+or\s+negedge\s+\w+", lambda m: ""),
    "hold-register": regex(r"^(\s*)(\w+)(\s*)<=\s*[^;]*;", lambda m: "%s%s%s<= %s;" % m.group(1, 2, 3, 2)),
    "drop-assignment": regex(r"^(\s*)\w+\s*<=\s*[^;]*;", lambda m: m.group(1) + ";"),
    "clock-frequency": regex(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]]+\"?\s+)([\d.]+)",
                             lambda m: m.group(1) + "%g" % (float(m.group(2)) * 2)),
    "drop-io-type": regex(r"\s*IO_TYPE\s*=\s*\w+", lambda m: ""),
}

# Declarations carry widths, not logic, so only constants of parameters are drawn from them
DECLARATION = re.compile(r"^\s*(logic|input|output|inout|wire|reg|module|endmodule|typedef|import|`|end|begin|else\s*$)")
PARAMETER = re.compile(r"^\s*(localparam|parameter)\b")

# Two-line operators work on a pair of lines in one file
PAIR_OPERATORS = {"swap-pins"}
LOCATE = re.compile(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+)\"([^\"]+)\"")

# Where each area of the design is checked
CHECKS = [
    ("rtl/link/", "link-test"),
    ("rtl/chan/", "chan-test"),
    ("rtl/corr/", "corr-test"),
    ("rtl/comb/", "resolve-test"),
    ("rtl/resolve/", "resolve-test"),
    ("rtl/regs/", "top-test"),
    ("rtl/usb/", "top-test"),
    ("rtl/trace/", "trace-test"),
    ("rtl/sdram/", "trace-test"),
    ("rtl/top/", "tb-smoke"),
    ("fpga/", "pins-check"),
    ("flow/", "synth"),
]


def read_table(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            parts = text.split("\t")
            if len(parts) != len(FIELDS):
                sys.exit("mutate: %s: malformed row: %r" % (path, text))
            rows.append(dict(zip(FIELDS, parts)))
    return rows


def candidate_files(root):
    files = []
    for base, _, names in os.walk(os.path.join(root, "rtl")):
        if "/tech" in base.replace(root, "") or "/pkg" in base.replace(root, ""):
            continue
        files += [os.path.relpath(os.path.join(base, n), root) for n in names if n.endswith(".sv")]
    for area in ("fpga", "flow"):
        for base, _, names in os.walk(os.path.join(root, area)):
            files += [os.path.relpath(os.path.join(base, n), root) for n in names
                      if n.endswith((".lpf", ".tcl", ".ys", ".mk", ".py"))]
    return sorted(files)


def is_code(line):
    stripped = line.strip()
    return stripped and not stripped.startswith(("//", "#", "*", "/*"))


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    return "tb-smoke"


def mutate_line(line, operator):
    code, marker, comment = line.partition("//")
    if line.lstrip().startswith("#") and operator not in ("clock-frequency", "drop-io-type"):
        return None
    if DECLARATION.match(code) or (PARAMETER.match(code) and operator != "constant-off-by-one"):
        return None
    mutated = OPERATORS[operator](code)
    if mutated is None or mutated == code:
        return None
    return mutated + marker + comment


def find_line(lines, content, operator):
    """Index of the line that carries the row's content, following it if it was moved or rewritten."""
    stripped = [line.strip() for line in lines]
    if content in stripped:
        return stripped.index(content)
    best, best_ratio = None, 0.0
    for index, line in enumerate(stripped):
        if operator not in PAIR_OPERATORS and mutate_line(lines[index], operator) is None:
            continue
        ratio = difflib.SequenceMatcher(None, content, line).ratio()
        if ratio > best_ratio:
            best, best_ratio = index, ratio
    return best if best_ratio >= 0.75 else None


def apply_row(root, row):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = find_line(lines, row["line"], row["operator"])
    if index is None:
        raise RuntimeError("%s: line not found in %s: %s" % (row["id"], row["file"], row["line"]))
    if row["operator"] == "swap-pins":
        first = LOCATE.search(lines[index])
        partner = next((j for j in range(index + 1, len(lines)) if LOCATE.search(lines[j])), None)
        if not first or partner is None:
            raise RuntimeError("%s: no pair of LOCATE lines at %s" % (row["id"], row["file"]))
        second = LOCATE.search(lines[partner])
        lines[index] = LOCATE.sub(lambda m: m.group(1) + '"%s"' % second.group(2), lines[index])
        lines[partner] = LOCATE.sub(lambda m: m.group(1) + '"%s"' % first.group(2), lines[partner])
    else:
        mutated = mutate_line(lines[index], row["operator"])
        if mutated is None:
            raise RuntimeError("%s: operator %s does not apply to: %s" % (row["id"], row["operator"], lines[index]))
        lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1, lines[index].strip()


def copy_design(root, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True, capture_output=True).stdout
    for name in listed.decode().split("\0"):
        if not name or name.startswith("build"):
            continue
        source = os.path.join(root, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    # Same build layout as a CI run, whose recipes may expect their folders to exist
    for area in ("model", "montecarlo", "link", "chan", "corr", "resolve", "top", "tb"):
        os.makedirs(os.path.join(destination, "build", area), exist_ok=True)


def lint_rtl(copy):
    """A mutant that no longer elaborates counts as not built, never as caught."""
    rtl = ["rtl/pkg/uad_pkg.sv"]
    for base, _, names in os.walk(os.path.join(copy, "rtl")):
        relative = os.path.relpath(base, copy)
        if relative.startswith("rtl/tech/ecp5"):
            continue
        rtl += [os.path.join(relative, n) for n in sorted(names) if n.endswith(".sv") and n != "uad_pkg.sv"]
    result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Irtl/chan",
                             "--top-module", "uad_core"] + rtl, cwd=copy, capture_output=True, text=True)
    return result.returncode == 0, result.stderr


def run_check(copy, check, jobs, log):
    with open(log, "w") as handle:
        result = subprocess.run(["make", "--no-print-directory", "-j%d" % jobs, check], cwd=copy,
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def run_parallel(function, items, parallel):
    """Runs function on each item, parallel at a time; results in the order of items."""
    if parallel <= 1:
        return [function(item) for item in items]
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        return list(pool.map(function, items))


def run_baselines(root, rows, work, jobs, passed, parallel=1):
    """Checks that pass on an unmutated copy; a failure under a mutant proves nothing otherwise."""
    passing = set(passed)

    def baseline(check):
        copy = os.path.join(work, "baseline-" + check)
        copy_design(root, copy)
        start = time.time()
        code = run_check(copy, check, jobs, copy + ".log")
        say("mutate: baseline %s %s in %.0f s" % (check, "passes" if code == 0 else "FAILS", time.time() - start))
        if code == 0:
            shutil.rmtree(copy, ignore_errors=True)
        return check, code == 0

    checks = sorted({row["check"] for row in rows} - passing)
    for check, passes in run_parallel(baseline, checks, parallel):
        if passes:
            passing.add(check)
    return passing


def run_rows(root, rows, work, jobs, passing, parallel=1):
    """Applies each row to its own copy and runs its check; returns the number of rows not caught."""

    def one(row):
        if row["check"] not in passing:
            say("mutate: %s FAIL undecided, %s fails without the mutant" % (row["id"], row["check"]))
            return 1
        copy = os.path.join(work, row["id"])
        copy_design(root, copy)
        try:
            number, mutated = apply_row(copy, row)
        except RuntimeError as error:
            say("mutate: %s FAIL %s" % (row["id"], error))
            return 1
        if row["file"].startswith("rtl/"):
            built, errors = lint_rtl(copy)
            if not built:
                say("mutate: %s FAIL does not build, remove the row: %s" % (row["id"], errors.strip()[:300]))
                return 1
        start = time.time()
        caught = run_check(copy, row["check"], jobs, os.path.join(work, row["id"] + ".log")) != 0
        say("mutate: %s %s %s:%d %s by %s in %.0f s (%s)" % (
            row["id"], "caught" if caught else "MISSED", row["file"], number, row["operator"], row["check"],
            time.time() - start, mutated[:70]))
        if not caught:
            return 1
        shutil.rmtree(copy, ignore_errors=True)
        return 0

    return sum(run_parallel(one, rows, parallel))


def draw(root, count, seed, files, run, check=None, match=None):
    rows = read_table(os.path.join(root, TABLE)) if os.path.exists(os.path.join(root, TABLE)) else []
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    rng = random.Random(seed)
    pool = files or candidate_files(root)
    numbers = [int(r["id"][1:]) for r in rows] or [0]
    next_id = max(numbers) + 1
    added = []
    attempts = 0
    while len(added) < count and attempts < 10000:
        attempts += 1
        path = rng.choice(pool)
        with open(os.path.join(root, path)) as handle:
            lines = handle.read().split("\n")
        index = rng.randrange(len(lines))
        line = lines[index]
        if not is_code(line) or (match and not re.search(match, line)):
            continue
        operators = list(OPERATORS) + (["swap-pins"] if LOCATE.search(line) else [])
        rng.shuffle(operators)
        for operator in operators:
            if operator != "swap-pins" and mutate_line(line, operator) is None:
                continue
            key = (path, line.strip(), operator)
            if key in taken or [l.strip() for l in lines].count(line.strip()) != 1:
                break
            row = {"id": "m%02d" % next_id, "file": path, "operator": operator, "check": check or check_for(path),
                   "run": run, "line": line.strip()}
            next_id += 1
            taken.add(key)
            added.append(row)
            break
    with open(os.path.join(root, TABLE), "a") as handle:
        for row in added:
            handle.write("\t".join(row[f] for f in FIELDS) + "\n")
            print("mutate: drew %s %s %s: %s" % (row["id"], row["file"], row["operator"], row["line"]))
    return 0 if len(added) == count else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["draw", "run", "show"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--run", default="ci", help="rows to apply (ci, full or all), or the run of drawn rows")
    parser.add_argument("--id", action="append", default=[])
    parser.add_argument("--check", help="check for drawn rows instead of the one for their area")
    parser.add_argument("--match", help="draw only lines that match this expression, to aim rows at one function")
    parser.add_argument("--work", default="build/mutants")
    parser.add_argument("--jobs", type=int, default=2, help="make jobs of each check")
    parser.add_argument("--parallel", type=int, default=1, help="checks run side by side, each on its own copy")
    parser.add_argument("--passed", help="file of steps that passed on the unmutated design, one a line")
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    if args.action == "draw":
        return draw(root, args.count, args.seed, args.file, args.run if args.run in ("ci", "full") else "full",
                    args.check, args.match)

    rows = read_table(os.path.join(root, TABLE))
    if args.id:
        rows = [r for r in rows if r["id"] in args.id]
        unknown = sorted(set(args.id) - {r["id"] for r in rows})
        if unknown:
            print("mutate: FAIL no row %s" % ", ".join(unknown))
            return 1
    elif args.run != "all":
        rows = [r for r in rows if r["run"] == args.run]
    if args.action == "show":
        for row in rows:
            copy = os.path.join(args.work, "show")
            copy_design(root, copy)
            number, mutated = apply_row(copy, row)
            print("%s %s:%d %s -> %s" % (row["id"], row["file"], number, row["operator"], mutated))
        return 0

    constraint_rows = [r for r in rows if not r["file"].startswith("rtl/")]
    if not args.id and (len(rows) < 3 or not constraint_rows):
        print("mutate: FAIL need at least three rows, one in the constraints or flow settings (have %d, %d)" % (
            len(rows), len(constraint_rows)))
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    # Steps that CI has just passed on the same files need no second baseline
    passed = set()
    if args.passed and os.path.exists(args.passed):
        with open(args.passed) as handle:
            passed = {text.split()[0] for text in handle if text.strip()}
    for check in sorted(passed & {row["check"] for row in rows}):
        print("mutate: baseline %s passed in this CI run" % check)
    passing = run_baselines(root, rows, work, args.jobs, passed, args.parallel)
    failures = run_rows(root, rows, work, args.jobs, passing, args.parallel)
    print("mutate: %d caught, %d failed" % (len(rows) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
