#!/usr/bin/env python3
# ---------------------------------------------------------------
# liberty_slew_tables.py : setup and hold tables over the input slew
# ---------------------------------------------------------------
# write_timing_model gives each input's setup and hold check a single
# value, taken at the slew of the session's input drive. The tile's inputs
# see from about 20 ps to about 300 ps inside the cluster, and a single
# value read up to 77.5 ps away from flat timing at the scan inputs (the
# hand-off check of C10-E4). flow/tile_handoff_view.tcl therefore writes
# the view once for each slew of a list, and this script merges those
# files into one: every setup_rising and hold_rising constraint becomes a
# table over constrained_pin_transition, one value a slew. Every other
# line must be the same in all files; a difference there, or a check that
# is not scalar, stops the merge. With --max-transition, every signal
# input pin (not VDD or VSS) also gets that limit, which write_timing_model
# leaves out. With --corrections, each setup and hold value also gets the
# figure that flow/view_derate.tcl wrote for its pin, check and edge.
#
#   flow/liberty_slew_tables.py [--max-transition PS] [--corrections FILE]
#                               OUTPUT SLEWS FILE...

import re
import sys

TEMPLATE = "input_slew_template"


def fail(message):
    print(f"FAIL  liberty_slew_tables: {message}")
    sys.exit(2)


def main():
    args = sys.argv[1:]
    limit = None
    corrections = None
    while args[:1] in (["--max-transition"], ["--corrections"]):
        if len(args) < 2:
            fail(f"{args[0]} needs a value")
        if args[0] == "--max-transition":
            limit = float(args[1])
        else:
            corrections = {}
            for number, line in enumerate(open(args[1]).read().splitlines(), 1):
                fields = line.split("\t")
                if len(fields) != 4 or fields[1] not in ("setup_rising", "hold_rising") \
                        or fields[2] not in ("rise", "fall"):
                    fail(f"{args[1]}:{number} is not a correction: {line!r}")
                corrections[(fields[0], fields[1], fields[2])] = float(fields[3])
            if not corrections:
                fail(f"{args[1]} holds no correction")
        args = args[2:]
    if len(args) < 3:
        fail("usage: liberty_slew_tables.py [--max-transition PS] OUTPUT 'SLEW ...' FILE ...")
    output = args[0]
    slews = [float(value) for value in args[1].split()]
    paths = args[2:]
    if len(paths) != len(slews) or len(slews) < 2:
        fail(f"{len(paths)} files for {len(slews)} slews")
    if sorted(slews) != slews or len(set(slews)) != len(slews):
        fail("the slews must rise")
    files = [open(path).read().split("\n") for path in paths]
    if len({len(lines) for lines in files}) != 1:
        fail("the files differ in length")

    index = ", ".join(f"{slew:g}" for slew in slews)
    out = []
    timing_type = None
    tables = 0
    template_done = False
    lines = files[0]
    i = 0
    pin = ""
    corrected = 0
    while i < len(lines):
        line = lines[i]
        named = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if named:
            pin = named.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\S+)\s*;", line)
        if match:
            timing_type = match.group(1)
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            timing_type = None
        constraint = re.match(r"^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$", line)
        if constraint and timing_type in ("setup_rising", "hold_rising"):
            indent, edge = constraint.groups()
            values = []
            for lines_of in files:
                if lines_of[i] != line:
                    fail(f"line {i + 1} differs outside a value")
                value = re.match(r'^\s*values\("([-\d.eE+]+)"\);\s*$', lines_of[i + 1])
                if not value:
                    fail(f"line {i + 2} is not a single value: {lines_of[i + 1]!r}")
                values.append(value.group(1))
            if corrections is not None and (pin, timing_type, edge) in corrections:
                add = corrections[(pin, timing_type, edge)]
                values = [f"{float(value) + add:.5f}" for value in values]
                corrected += 1
            out.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            out.append(f'{indent}  index_1("{index}");')
            out.append(f'{indent}  values("{", ".join(values)}");')
            tables += 1
            i += 2
            continue
        for lines_of in files[1:]:
            if lines_of[i] != line:
                fail(f"line {i + 1} differs and is no setup or hold value: {line!r} / {lines_of[i]!r}")
        out.append(line)
        # The template follows the writer's own
        if not template_done and re.match(r"^\s*lu_table_template\(", line):
            depth = 0
            while True:
                depth += lines[i].count("{") - lines[i].count("}")
                if depth == 0:
                    break
                i += 1
                for lines_of in files[1:]:
                    if lines_of[i] != lines[i]:
                        fail(f"line {i + 1} differs inside a template")
                out.append(lines[i])
            out.append(f"  lu_table_template({TEMPLATE}) {{")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{index}");')
            out.append("  }")
            template_done = True
        i += 1
    if not template_done:
        fail("no lu_table_template to follow")
    if tables == 0:
        fail("no setup or hold constraint found")
    limited = 0
    if limit is not None:
        limited_out = []
        pin = ""
        for line in out:
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            limited_out.append(line)
            direction = re.match(r"^(\s*)direction : input;\s*$", line)
            if direction and pin not in ("VDD", "VSS", ""):
                limited_out.append(f"{direction.group(1)}max_transition : {limit:g};")
                limited += 1
        if limited == 0:
            fail("no input pin took the limit")
        out = limited_out
    with open(output, "w") as handle:
        handle.write("\n".join(out))
    if corrections is not None and corrected == 0:
        fail("no constraint took a correction")
    note = f", max_transition {limit:g} on {limited} input pins" if limit is not None else ""
    if corrections is not None:
        note += f", derate added to {corrected} of them"
    print(f"PASS  {output}: {tables} setup and hold constraints as tables over {len(slews)} slews ({index} ps){note}")


if __name__ == "__main__":
    main()
