#!/usr/bin/env python3
"""Liberty copies in which ASAP7's clock gates pass the clock unconditionally.

The kit's ICG cells give their CLK to GCLK arcs the condition
'when : "(ENA) + (!ENA * SE)"'. OpenSTA then passes no rising clock edge
through a gate whose ENA or SE is held at 1 by case analysis, so in shift
mode (scan_en held at 1) every register behind a clock gate goes untimed.
The hand-off's SDCs are written and read back with copies of the kit's
sequential libraries in which the ICG cells' GCLK arcs of the open gate
(the condition that holds with ENA or SE at 1) carry no 'when'; every other
library is used where it lies.

Usage: icg_liberty.py --out DIR LIB...
Prints the list of libraries to use, copies in place of the originals. A
library whose name holds _SEQ_ but in which no ICG arc has a condition
fails, as does an unreadable file.
"""
import argparse
import gzip
import os
import re
import sys


def opens_gate(condition):
    """Whether a Liberty condition on ENA and SE holds with the gate open (ENA or SE at 1)."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if not re.fullmatch(r"[\sA-Za-z()]*", expression) or set(re.findall(r"[A-Za-z]+", expression)) - {"ENA", "SE", "not", "and", "or"}:
        sys.exit(f"icg_liberty: unparsed condition {condition!r}")
    return all(eval(expression, {}, {"ENA": ena, "SE": se}) for ena, se in ((1, 0), (0, 1), (1, 1)))


def strip_conditions(text):
    """The text with 'when' removed from the GCLK timing groups of ICG cells, and the count."""
    lines = text.split("\n")
    out = []
    removed = 0
    cell = None
    pin = None
    timing_depth = None
    depth = 0
    for line in lines:
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
        if timing_depth is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing_depth = depth
        if (timing_depth is not None and cell is not None and cell.startswith("ICG")
                and pin == "GCLK" and re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line)
                and opens_gate(re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line).group(1))):
            removed += 1
            depth += line.count("{") - line.count("}")
            continue
        out.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    return "\n".join(out), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    result = []
    for path in args.libs:
        name = os.path.basename(path)
        if "_SEQ_" not in name:
            result.append(path)
            continue
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"icg_liberty: cannot read {path}: {error}")
        copy, removed = strip_conditions(text)
        if removed == 0:
            sys.exit(f"icg_liberty: {path} has no ICG timing arc with a condition")
        target = os.path.join(args.out, re.sub(r"\.gz$", "", name))
        with open(target, "w") as handle:
            handle.write(copy)
        print(f"icg_liberty: {name}: {removed} conditions removed", file=sys.stderr)
        result.append(target)
    print(" ".join(result))


if __name__ == "__main__":
    main()
