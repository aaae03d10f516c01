"""Idle window for make power, from the quiet probe's run of the RTL bench.

Usage: python3 scripts/quiet_window.py RUN.log   (prints FROM_NS TO_NS)

tests/power/quiet_probe.sv prints 'QUIET ports START END CYCLES' for each span
of 100 cycles or more with no valid at the decode or rename port. The idle
window is the longest such span that starts after the fusing phase ends
(the bench's FIGURE fusing_end_ns), cut in to 10 ns steps: from 5 ns after
its start, rounded up, to 3 ns before its end, rounded down. Fails on a
missing fusing_end_ns figure, a QUIET line it cannot read, no span after the
fusing phase, or a window under 100 cycles of the 1.111 ns clock.
"""
import math
import re
import sys

MIN_NS = 100 * 1.111


def main(path):
    fusing_end = None
    spans = []
    for line in open(path):
        if line.startswith("FIGURE fusing_end_ns"):
            fusing_end = float(line.split()[2])
        elif line.startswith("QUIET"):
            match = re.fullmatch(r"QUIET (ports|all) ([0-9.]+) ([0-9.]+|end) ([0-9]+)", line.strip())
            if not match:
                sys.exit(f"quiet_window: cannot read: {line.strip()}")
            if match.group(1) == "ports" and match.group(3) != "end":
                spans.append((float(match.group(2)), float(match.group(3))))
    if fusing_end is None:
        sys.exit("quiet_window: no FIGURE fusing_end_ns in the run")
    after = [span for span in spans if span[0] >= fusing_end]
    if not after:
        sys.exit("quiet_window: no quiet span of the ports after the fusing phase")
    start, end = max(after, key=lambda span: span[1] - span[0])
    low = math.ceil((start + 5.0) / 10.0) * 10
    high = math.floor((end - 3.0) / 10.0) * 10
    if high - low < MIN_NS:
        sys.exit(f"quiet_window: the span {start} to {end} ns leaves a window under 100 cycles")
    print(low, high)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
