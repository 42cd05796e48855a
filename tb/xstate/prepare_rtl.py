#!/usr/bin/env python3
"""Copies the RTL for the four-state Icarus run: Icarus workarounds and register watches.

Every line keeps its number, so Icarus messages point at the same line of the source.
"""
import argparse
import os
import re
import sys

# Constructs that Icarus 13 rejects, each rewritten into an equivalent form. A write through an
# unknown or out-of-range index is dropped and such a read gives X, in the source and in the copy.
REWRITES = [
    ("rtl/corr/uad_corr_code_bank.sv",
     "variable index on the outer dimension of a packed array, then a bit (write)",
     "changed[write_addr[7:6]][write_addr[5:3]] <= 1'b1;",
     "case (write_addr[7:6]) 2'd0: changed[0][write_addr[5:3]] <= 1'b1; "
     "2'd1: changed[1][write_addr[5:3]] <= 1'b1; 2'd2: changed[2][write_addr[5:3]] <= 1'b1; "
     "default: ; endcase"),
    ("rtl/corr/uad_corr_code_bank.sv",
     "genvar compared with an int unsigned variable in a port expression",
     "write_code % COLS == col)",
     "write_code % COLS == 32'(col))"),
    ("rtl/regs/uad_report_table.sv",
     "variable index on the outer dimension of a packed array, then a bit (write)",
     "row_valid[launch_slot][launch_row] <= 1'b1;",
     "case (launch_slot) 1'b0: row_valid[0][launch_row] <= 1'b1; "
     "1'b1: row_valid[1][launch_row] <= 1'b1; default: ; endcase"),
    ("rtl/regs/uad_report_table.sv",
     "variable index on the outer dimension of a packed array, then a bit (read)",
     "row_valid[launch_addr[8]][launch_addr[6:2]]",
     "(launch_addr[8] ? row_valid[1][launch_addr[6:2]] : row_valid[0][launch_addr[6:2]])"),
    ("rtl/sdram/uad_sdram_writer.sv",
     "variable index on the outer dimension of a packed array, then a part-select (read)",
     "open_index[x_close_stream][31:1]",
     "31'(open_index[x_close_stream] >> 1)"),
    ("rtl/corr/uad_corr_array.sv",
     "loop index on the outer dimension of a packed array, then a part-select (read)",
     "|codes[slot / GROUPS][(slot % GROUPS) * COLS +: COLS]",
     "|((codes[slot / GROUPS] >> ((slot % GROUPS) * COLS)) & 8'((1 << COLS) - 1))"),
    ("rtl/corr/uad_corr_array.sv",
     "loop index on the outer dimension of a packed array, then a part-select (read)",
     "code_word[col][2 * word_chip_low +: 2]",
     "2'(code_word[col] >> (2 * word_chip_low))"),
]

# Status registers that the host reads, watched where they are held
STATUS = {
    "uad_regfile": {
        "COMMIT": "{commit_state, armed_number, config_number}",
        "STATUS": "{last_mask, clock_present, framed, locked}",
        "STICKY": "sticky",
        "SEQ": "seq",
        "irq": "irq",
    },
    "uad_trace": {
        "TRACE_MODE": "{link_mask, probe_point, trigger_kind, mode}",
        "TRACE_TRIGGER_SEQ": "trigger_seq",
        "TRACE_POST": "post_blocks",
        "TRACE_RING": "ring_blocks",
        "TRACE_STATUS": "{capture_number, snap_wrapped, snap_full, aborted, loss, ready, state}",
        "TRACE_BLOCKS": "snap_blocks",
        "TRACE_START": "snap_start",
        "TRACE_TRIG_ADDR": "snap_trig_block",
        "TRACE_TRIG_SEQ": "trig_seq",
        "TRACE_TRIG_SAMPLE": "trig_sample",
        "TRACE_WORDS": "snap_words",
    },
}

TB = "tb_core_xstate"


def watch(kind, name, expression):
    return (f" always @(posedge {TB}.strobe) if ({TB}.watch_{kind} && (^({expression})) === 1'bx)"
            f" {TB}.unknown_{kind}($sformatf(\"%m.{name}\"), $sformatf(\"%b\", {expression}));"
            f" initial {TB}.watched_{kind}($sformatf(\"%m.{name}\"));")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)


def enum_casts(text, path, notes):
    """Casts `x = c ? A : B` to the enum type when A and B are literals of one enum."""
    enums = {}
    for match in re.finditer(r"typedef\s+enum\s+logic\s*\[[^\]]+\]\s*\{([^}]*)\}\s*(\w+)\s*;", text):
        for literal in re.findall(r"(\w+)\s*(?:=[^,]*)?(?:,|$)", match.group(1)):
            enums[literal] = match.group(2)

    def cast(match):
        first, second = match.group("a"), match.group("b")
        if first not in enums or enums[first] != enums.get(second):
            return match.group(0)
        notes.append(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: enum literals in a conditional "
                     f"assignment cast to {enums[first]}")
        return f"{match.group('lhs')}{enums[first]}'({match.group('rhs')});"

    pattern = (r"(?P<lhs>(?:^|(?<=[:;)])|(?<=begin)|(?<=else))\s*\w+\s*<?=\s*)"
               r"(?P<rhs>[^;]*?\?\s*(?P<a>\w+)\s*:\s*(?P<b>\w+))\s*;")
    return re.sub(pattern, cast, text, flags=re.M)


def state_registers(text, source):
    """Registers of an enum type, named state, *_state or state_*, or selecting a case statement."""
    clean = strip_comments(text)
    enum_types = set(re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", clean))
    case_subjects = set(re.findall(r"\bcase[zx]?\s*\(\s*(\w+)\s*\)", strip_comments(source)))
    found = []
    for match in re.finditer(r"^[ \t]*(logic|\w+_[et])\b([^;(]*);", clean, flags=re.M):
        kind, rest = match.group(1), match.group(2)
        if kind != "logic" and kind not in enum_types:
            continue
        names = [re.sub(r"\[.*", "", part).strip() for part in re.sub(r"\[[^\]]*\]", "", rest).split(",")]
        for name in names:
            if not re.fullmatch(r"\w+", name):
                continue
            if kind == "logic" and not re.fullmatch(r"state|\w+_state|state_\w+", name) \
                    and name not in case_subjects:
                continue
            if not re.search(rf"\b{name}\s*(\[[^\]]*\]\s*)*<=", clean):
                continue
            found.append((name, match.end()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="state and status registers watched")
    parser.add_argument("--planted", help="file:register, a register whose reset is removed in the copy")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    notes = []
    registers = []
    status_found = set()
    planted_done = False
    os.makedirs(args.out, exist_ok=True)

    for path in args.files:
        source = open(path).read()
        text = source
        lines_before = text.count("\n")

        for target, construct, old, new in REWRITES:
            if path != target:
                continue
            count = text.count(old)
            if count == 0:
                notes.append(f"{path}: no longer contains the {construct}, rewrite not applied")
                continue
            line = text.count("\n", 0, text.index(old)) + 1
            text = text.replace(old, new)
            notes.append(f"{path}:{line}: {construct} rewritten ({count}x)")
        text = enum_casts(text, path, notes)

        module = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
        module = module.group(1) if module else "?"

        # A planted fault for the check's own test: the register keeps its value through reset.
        # The first assignment of a register is the one in its reset branch.
        if args.planted and args.planted.split(":")[0] == path:
            name = args.planted.split(":")[1]
            match = re.search(rf"\b{name}(\s*)<=\s*[^;]*;", text)
            if not match:
                sys.exit(f"prepare_rtl: no assignment of {name} in {path}")
            line = text.count("\n", 0, match.start()) + 1
            text = text[:match.start()] + f"{name}{match.group(1)}<= {name};" + text[match.end():]
            planted_done = True
            notes.append(f"{path}:{line}: planted fault, {name} keeps its value through reset")

        # Watches go at the end of the declaration's line, in the declaration's own scope
        inserts = []
        for name, end in state_registers(text, source):
            line = text.count("\n", 0, end) + 1
            registers.append(f"state {module} {name} {path}:{line}")
            inserts.append((end, watch("states", name, name)))
        for status_module, fields in STATUS.items():
            if module != status_module:
                continue
            end = text.rindex("endmodule")
            for register, expression in fields.items():
                registers.append(f"status {module} {register} {expression}")
                status_found.add(status_module)
                inserts.append((end - 1, watch("status", register, expression)))
        for end, code in sorted(inserts, reverse=True):
            newline = text.index("\n", end)
            text = text[:newline] + code + text[newline:]

        if text.count("\n") != lines_before:
            sys.exit(f"prepare_rtl: {path} changed its line count")
        out = os.path.join(args.out, path.replace("/", "_"))
        with open(out, "w") as handle:
            handle.write(text)

    for note in notes:
        print(f"prepare_rtl: {note}")
    states = [entry for entry in registers if entry.startswith("state ")]
    with open(args.list, "w") as handle:
        handle.write("".join(entry + "\n" for entry in registers))
    print(f"prepare_rtl: {len(states)} state registers, {len(registers) - len(states)} status registers")
    if not states:
        sys.exit("prepare_rtl: no state register found")
    missing = set(STATUS) - status_found
    if missing:
        sys.exit(f"prepare_rtl: no module {', '.join(sorted(missing))} for the status watches")
    if args.planted and not planted_done:
        sys.exit(f"prepare_rtl: {args.planted} not found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
