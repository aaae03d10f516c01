#!/usr/bin/env bash
# Scan shift simulation of a mof netlist through all eight chains (Icarus)
set -euo pipefail

# Seen to fail on a copy of the stitched netlist in which one flip-flop in the
# middle of chain 3 took its scan input from the flip-flop two places before it
# (sed on its .SI line): chain 3 showed delay 1165, inverting, against 1166.
# With that .SI on an undriven net instead, chain 3 showed no delay and 129
# unknown bits, and a chain file without chain 7 failed before simulation.
# The unchanged netlist passes.

usage="usage: scan_shift.sh NETLIST.v CHAINS.tsv"
netlist=$(realpath -m "${1:?$usage}")
chains=$(realpath -m "${2:?$usage}")
cd "$(dirname "$0")/.."
work=$(realpath -m "${SCAN_SHIFT_WORK:-build/scan_shift}")

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in python3 make yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain file at $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work"

# chain file against the netlist
cycles=$(python3 scripts/scan_shift.py plan "$chains" "$netlist") || { echo "$cycles"; exit 1; }

# cell models from the flow's Liberty files
libs=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" print-SLOW_LIB_FILES \
  | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | grep -v fakeregfile || true)
[ -n "$libs" ] || fail "no Liberty files from flow/config.mk"
reads=""
for lib in $libs; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "Yosys could not read the Liberty files (see $work/cells.log)"

# Yosys skips the clock gates, whose Liberty function is a state table, so each
# clock gate of the netlist gets the project's own model under its name.
: > "$work/clock_gates.v"
for cell in $(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u); do
  sed "s/\bICGx2_ASAP7_75t_L\b/$cell/" tb/ICGx2_ASAP7_75t_L.v >> "$work/clock_gates.v"
done

# build and run
iverilog -g2012 -o "$work/sim" -s scan_shift_tb tb/scan_shift_tb.sv "$work/cells.v" \
  "$work/clock_gates.v" tb/fakeregfile_32x46.v "$netlist" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "Icarus could not build the netlist"; }
status=0
timeout 900 vvp -n "$work/sim" "+cycles=$cycles" > "$work/sim.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { tail -5 "$work/sim.log"; fail "simulation ended with status $status"; }

python3 scripts/scan_shift.py check "$chains" "$work/sim.log" "$cycles"
