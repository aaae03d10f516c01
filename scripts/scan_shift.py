#!/usr/bin/env python3
"""Chain file and result analysis for scripts/scan_shift.sh."""

import re
import sys

CHAIN_COUNT = 8
BALANCE = 1.05
# bits compared after the longest chain is full, and the least overlap taken as a delay
WINDOW = 128
OVERLAP = 64


class Failure(Exception):
    pass


def read_chains(path):
    lengths = {}
    members = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "clock"]:
            raise Failure(f"{path}: header is not chain, position, instance, clock")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in ("clk", "pclk"):
                raise Failure(f"{path} line {number}: cannot read {line.strip()!r}")
            chain = int(fields[0])
            instance = fields[2].replace("\\", "")
            if fields[1] == "-":
                members.setdefault(chain, []).append((instance, "lockup"))
                continue
            if not fields[1].isdigit() or int(fields[1]) != lengths.get(chain, 0):
                raise Failure(f"{path} line {number}: position {fields[1]} out of order in chain {chain}")
            lengths[chain] = lengths.get(chain, 0) + 1
            members.setdefault(chain, []).append((instance, "flop"))
    return lengths, members


def netlist_cells(path):
    # instance lines as OpenROAD writes them: CELL NAME (.PIN(net), ...
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    cells = {}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def plan(chains_path, netlist_path):
    lengths, members = read_chains(chains_path)
    missing = [chain for chain in range(CHAIN_COUNT) if lengths.get(chain, 0) == 0]
    if missing:
        raise Failure(f"chain file has no flip-flops for chain {', '.join(map(str, missing))}")
    extra = sorted(set(lengths) - set(range(CHAIN_COUNT)))
    if extra:
        raise Failure(f"chain file names chains {extra} beyond the eight scan ports")

    # chain file against the cells of the netlist
    cells = netlist_cells(netlist_path)
    listed = set()
    for chain in sorted(members):
        for instance, kind in members[chain]:
            cell = cells.get(instance)
            expected = "SDFH" if kind == "flop" else "DLL"
            if cell is None or not cell.startswith(expected):
                raise Failure(f"chain {chain}: {instance} is not a {expected}* cell in the netlist ({cell})")
            listed.add(instance)
    scan_flops = [name for name, cell in cells.items() if cell.startswith("SDF")]
    unlisted = [name for name in scan_flops if name not in listed]
    if unlisted:
        raise Failure(f"{len(unlisted)} of {len(scan_flops)} scan flip-flops are on no chain, e.g. {unlisted[0]}")
    print(f"chain file: {sum(lengths.values())} flip-flops in {CHAIN_COUNT} chains, "
          f"{sum(kind == 'lockup' for chain in members.values() for _, kind in chain)} lockup latches",
          file=sys.stderr)
    print(max(lengths.values()) + WINDOW)


def read_log(path, cycles):
    driven = [[] for _ in range(CHAIN_COUNT)]
    strobed = [[] for _ in range(CHAIN_COUNT)]
    done = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["SHIFT", "DONE"]:
                done = True
            elif len(fields) == 4 and fields[0] == "SHIFT":
                if int(fields[1]) != len(driven[0]) or len(fields[2]) != 8 or len(fields[3]) != 8:
                    raise Failure(f"simulation log: cannot read {line.strip()!r}")
                for chain in range(CHAIN_COUNT):
                    driven[chain].append(fields[2][7 - chain])
                    strobed[chain].append(fields[3][7 - chain].lower())
    if not done or len(driven[0]) != cycles:
        raise Failure(f"simulation stopped after {len(driven[0])} of {cycles} shift cycles")
    return ["".join(bits) for bits in driven], ["".join(bits) for bits in strobed]


def delays(driven, strobed):
    inverted = driven.translate(str.maketrans("01", "10"))
    total = len(driven)
    found = []
    for delay in range(total - OVERLAP + 1):
        if strobed[delay:] == driven[:total - delay]:
            found.append((delay, False))
        if strobed[delay:] == inverted[:total - delay]:
            found.append((delay, True))
    return found


def check(chains_path, log_path, cycles):
    lengths, _ = read_chains(chains_path)
    driven, strobed = read_log(log_path, cycles)
    failures = 0

    print(f"{'chain':>5} {'length':>6}  {'delay found':<22} result")
    for chain in range(CHAIN_COUNT):
        length = lengths.get(chain, 0)
        if length == 0:
            print(f"{chain:>5} {'-':>6}  {'-':<22} FAIL, no chain")
            failures += 1
            continue
        inverting = length % 2 == 1
        found = delays(driven[chain], strobed[chain])
        unknown = sum(bit not in "01" for bit in strobed[chain][length:])
        if found:
            delay, polarity = found[0]
            shown = f"{delay} {'inverting' if polarity else 'non-inverting'}"
        else:
            shown = "none"
        if found == [(length, inverting)] and unknown == 0:
            result = "PASS"
        else:
            expected = driven[chain][:cycles - length]
            if inverting:
                expected = expected.translate(str.maketrans("01", "10"))
            wrong = sum(a != b for a, b in zip(strobed[chain][length:], expected))
            result = f"FAIL, {wrong} of {cycles - length} bits wrong at delay {length}, {unknown} unknown"
            failures += 1
        print(f"{chain:>5} {length:>6}  {shown:<22} {result}")

    present = [lengths[chain] for chain in range(CHAIN_COUNT) if lengths.get(chain, 0)]
    if present:
        shortest = min(present)
        longest = max(present)
        spread = 100.0 * (longest - shortest) / shortest
        balanced = longest <= BALANCE * shortest and len(present) == CHAIN_COUNT
        print(f"lengths: min {shortest}, max {longest}, spread {spread:.2f}% "
              f"(at most {100 * (BALANCE - 1):.0f}%) {'PASS' if balanced else 'FAIL'}")
        failures += not balanced
    return failures


def main():
    try:
        if sys.argv[1] == "plan" and len(sys.argv) == 4:
            plan(sys.argv[2], sys.argv[3])
            return 0
        if sys.argv[1] == "check" and len(sys.argv) == 5:
            failures = check(sys.argv[2], sys.argv[3], int(sys.argv[4]))
            print(f"SCAN SHIFT {'PASS' if failures == 0 else 'FAIL'}")
            return 0 if failures == 0 else 1
        raise Failure("usage: scan_shift.py plan CHAINS.tsv NETLIST.v | check CHAINS.tsv SIM.log CYCLES")
    except (Failure, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
