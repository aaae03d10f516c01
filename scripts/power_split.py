"""Splits the power of a signoff run by kind of cell, from its instance table.

Usage: python3 scripts/power_split.py OUT [OUT ...]   (each OUT a signoff --out folder)

Macros are the sixteen fakeregfile_32x46 by the kit's model, plus the 1.2 mW
a macro that signoff adds. The logic is power_mw less macro_power_mw, split
into flip-flops (and the lockup latch), clock tree (the tree's buffers and
the clock gates), buffers (repair, hold, port and scan buffers) and other
logic. Fails on a missing figure, an unread row or a split that does not add
up to the logic within 0.1 mW. Seen to fail on a copy of a run whose
report gave 80 mW of macro power for the table's 99.0 mW (48.43 mW of logic
split, 67.47 mW in the figures).
"""
import csv
import json
import re
import sys

CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf_\d+_clk|macro_clock_buffer_)")
KINDS = ["flip-flops", "clock tree", "buffers", "other logic"]


def kind(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macro model"
    if cell.startswith(("ICG",)) or CLOCK_NAMES.match(instance):
        return "clock tree"
    if cell.startswith(("SDFH", "DFF", "DLL", "DHL", "ASYNC")):
        return "flip-flops"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    return "other logic"


def split(folder):
    report = json.load(open(f"{folder}/report.json"))
    figures = report["figures"]
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            sys.exit(f"{folder}: no figure {name}")
    sums = dict.fromkeys(KINDS + ["macro model"], 0.0)
    with open(f"{folder}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{folder}: unread row {row}")
            sums[kind(row["instance"], row["cell"])] += watts * 1e3
    logic = figures["power_mw"] - figures["macro_power_mw"]
    parts = sum(sums[k] for k in KINDS)
    if abs(parts - logic) > 0.1:
        sys.exit(f"{folder}: the split gives {parts:.2f} mW of logic, the run {logic:.2f} mW")
    return figures, sums, logic


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    header = ["run", "total", "macros", "macro model", "macro adder", "logic"] + KINDS
    print("\t".join(header))
    for folder in sys.argv[1:]:
        figures, sums, logic = split(folder)
        adder = figures["macro_power_mw"] - sums["macro model"]
        values = [figures["power_mw"], figures["macro_power_mw"], sums["macro model"], adder, logic]
        values += [sums[k] for k in KINDS]
        print("\t".join([folder.rstrip("/").split("/")[-1]] + [f"{v:.2f}" for v in values]))


if __name__ == "__main__":
    main()
