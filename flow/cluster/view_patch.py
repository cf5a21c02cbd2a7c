#!/usr/bin/env python3
"""Apply derated arc timing to a tile Liberty view written by write_timing_model.

Reads the TSV of view_timing.tcl:
  input  PORT  setup|hold  rise|fall  MARGIN_PS   (replaces the check value)
  output PORT  rise|fall   SHIFT_PS               (added to the delay table)
and rewrites the Liberty in place. It fails when a line cannot be parsed, when
a named pin or arc is missing, when a pin's arc in the view has no line (except
pins given with --keep), or when the Liberty text around an arc is not in the
form that the model writer gives.
"""
import argparse
import re
import sys


def fail(message):
    sys.stderr.write("view_patch: %s\n" % message)
    sys.exit(1)


def read_tsv(path):
    margins, shifts = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "input" and len(fields) == 5 and fields[2] in ("setup", "hold") \
                        and fields[3] in ("rise", "fall"):
                    margins[(fields[1], fields[2], fields[3])] = float(fields[4])
                elif fields[0] == "output" and len(fields) == 4 and fields[2] in ("rise", "fall"):
                    shifts[(fields[1], fields[2])] = float(fields[3])
                else:
                    raise ValueError
            except ValueError:
                fail("%s line %d cannot be parsed: %r" % (path, number, line))
    if not margins or not shifts:
        fail("%s has %d input margins and %d output shifts" % (path, len(margins), len(shifts)))
    return margins, shifts


PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{\s*$')
TYPE = re.compile(r'^\s*timing_type : (\w+);\s*$')
GROUP = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(\w+\) \{\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KNOWN_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}


def patch(lines, margins, shifts, keep):
    used_margins, used_shifts = set(), set()
    pin = timing_type = group = None
    out = []
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin, timing_type, group = match.group(2), None, None
            out.append(line)
            continue
        match = TYPE.match(line)
        if match:
            timing_type = match.group(1)
            if timing_type not in KNOWN_TYPES:
                fail("line %d: timing_type %s of pin %s is not one the model writes" % (number, timing_type, pin))
        match = GROUP.match(line)
        if match:
            group = match.group(1)
        match = VALUES.match(line)
        if match and group and pin and timing_type:
            rf = "rise" if "rise" in group else "fall"
            if timing_type in CHECKS and group.endswith("_constraint"):
                key = (pin, CHECKS[timing_type], rf)
                if key in margins:
                    line = "%s%.5f%s" % (match.group(1), margins[key], match.group(3))
                    used_margins.add(key)
                elif pin not in keep:
                    fail("line %d: no %s margin for %s (%s)" % (number, key[1], pin, rf))
            elif timing_type == "rising_edge" and group.startswith("cell_"):
                key = (pin, rf)
                if key not in shifts:
                    fail("line %d: no output shift for %s (%s)" % (number, pin, rf))
                try:
                    values = [float(value) for value in match.group(2).split(",")]
                except ValueError:
                    fail("line %d: values of %s cannot be parsed" % (number, pin))
                line = "%s%s%s" % (match.group(1),
                                   ",".join("%.5f" % (value + shifts[key]) for value in values),
                                   match.group(3))
                used_shifts.add(key)
            group = None
        out.append(line)
    missing = sorted(set(margins) - used_margins) + sorted(set(shifts) - used_shifts)
    if missing:
        fail("%d measured arcs are not in the view, first %s" % (len(missing), missing[0]))
    return out, len(used_margins), len(used_shifts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("tsv")
    parser.add_argument("--keep", action="append", default=[],
                        help="input pin whose check arcs stay as the model wrote them")
    args = parser.parse_args()
    margins, shifts = read_tsv(args.tsv)
    with open(args.liberty) as handle:
        lines = handle.read().split("\n")
    out, margin_count, shift_count = patch(lines, margins, shifts, set(args.keep))
    with open(args.liberty, "w") as handle:
        handle.write("\n".join(out))
    print("VIEW PATCH %s: %d check values replaced, %d delay tables moved"
          % (args.liberty, margin_count, shift_count))


if __name__ == "__main__":
    main()
