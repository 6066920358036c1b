#!/usr/bin/env python3
"""Breakdown of a sign-off power run by kind and by unit.

Usage: power_breakdown.py SIGNOFF_OUT   (the --out folder of a run that included the power check)
Prints the run's own figures, then the per-instance power grouped by cell kind and by unit. SRAM
macros carry their clk0 power here; the fixed power.macro_mw of the configuration comes on top, as
the run's macro figure shows.
"""
import collections
import json
import re
import sys

KINDS = [
    ("clock gates", r"__sdlclkp|__dlclkp"),
    ("clock buffers and inverters", r"__clkbuf|__clkinv|__clkdlybuf"),
    ("flops and latches", r"__s?df|__s?edf|__dlx|__dlr|__dfb"),
    ("fill, tap and decap", r"__fill|__tap|__decap|__diode"),
    ("SRAM macros", r"^sky130_sram_"),
]


def kind_of(cell):
    for name, pattern in KINDS:
        if re.search(pattern, cell):
            return name
    return "combinational"


def unit_of(instance, cell):
    if re.search(r"__clkbuf|__clkinv", cell) and "/" not in instance.replace("\\/", ""):
        return "clock tree"
    if instance.startswith("core_clk_") or instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree"
    head = instance.split("/")[0]
    if head == instance:
        return "top level"
    return head


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    report = json.load(open(f"{out}/report.json"))
    figures = report["figures"]
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    for name in names:
        if name not in figures:
            sys.exit(f"power_breakdown: no {name} in {out}/report.json")
        value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
        print(f"{name} {value:.3f}")

    by_kind = collections.Counter()
    by_unit = collections.Counter()
    cells = collections.Counter()
    total = 0.0
    with open(f"{out}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_breakdown: unread header {header}")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: unread line {line.rstrip()}")
            watts = float(fields[column])
            kind = kind_of(fields[1])
            by_kind[kind] += watts
            by_unit[unit_of(fields[0], fields[1])] += watts
            cells[kind] += 1
            total += watts
    print(f"instances_mw {total * 1e3:.3f}")
    print()
    print("kind\tcells\tmW")
    for kind, watts in by_kind.most_common():
        print(f"{kind}\t{cells[kind]}\t{watts * 1e3:.3f}")
    print()
    print("unit\tmW")
    for unit, watts in by_unit.most_common():
        print(f"{unit}\t{watts * 1e3:.3f}")


if __name__ == "__main__":
    main()
