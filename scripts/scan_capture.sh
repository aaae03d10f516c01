#!/usr/bin/env bash
# Scan capture of a prefetch queue write on a mof netlist, with the queue's clock gate closed (Icarus)
set -euo pipefail

# Seen to fail on a copy of the chain file in which prefetch.queue_entry[139] and the queue flip-flop
# after it in chain 5 had changed places (positions 1070 and 1071): the run with the gate free then read
# entry 139 one shift cycle early, found 1 where 0 was written, and ended with "fault none: the queue
# write is not observed". The unchanged chain file passes.

usage="usage: scan_capture.sh NETLIST.v CHAINS.tsv"
netlist=$(realpath -m "${1:?$usage}")
chains=$(realpath -m "${2:?$usage}")
cd "$(dirname "$0")/.."
work=$(realpath -m "${SCAN_CAPTURE_WORK:-build/scan_capture}")

fail() {
  echo "FAIL: $*"
  echo "SCAN CAPTURE FAIL"
  exit 1
}

for tool in python3 make yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain file at $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work"

# queue gate and queue flip-flops of the netlist, against the chain file
cycles=$(python3 scripts/scan_capture.py probe "$netlist" "$chains" "$work/scan_capture_probe.svh") \
  || { echo "$cycles"; exit 1; }

# Cell models from the flow's Liberty files, as for the shift simulation. Yosys's own clean-up of the
# models (opt) takes about a fifth off the three runs and gives the same simulation logs.
libs=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" print-SLOW_LIB_FILES \
  | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | grep -v fakeregfile || true)
[ -n "$libs" ] || fail "no Liberty files from flow/config.mk"
reads=""
for lib in $libs; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$work/cells.log" -p "$reads opt -purge; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "Yosys could not read the Liberty files (see $work/cells.log)"

# Yosys skips the clock gates, whose Liberty function is a state table.
: > "$work/clock_gates.v"
for cell in $(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u); do
  sed "s/\bICGx2_ASAP7_75t_L\b/$cell/" tb/ICGx2_ASAP7_75t_L.v >> "$work/clock_gates.v"
done

# build
iverilog -g2012 -I "$work" -o "$work/sim" -s scan_capture_tb tests/capture/scan_capture_tb.sv "$work/cells.v" \
  "$work/clock_gates.v" tb/fakeregfile_32x46.v "$netlist" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "Icarus could not build the netlist"; }

# Three runs from reset: the gate free, its enable stuck at 0, and stuck with test_mode held at 1
# through the capture edge.
for fault in none enable enable_test_mode; do
  status=0
  timeout 900 vvp -n "$work/sim" "+fault=$fault" "+cycles=$cycles" > "$work/$fault.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || { tail -5 "$work/$fault.log"; fail "simulation with fault $fault ended with status $status"; }
  grep -E '^CAPTURE (MISSION|EDGE|QUEUE_CLOCK_EDGES|ERROR)' "$work/$fault.log" | sed "s/^/$fault: /" || true
done

python3 scripts/scan_capture.py check "$chains" "$work/none.log" "$work/enable.log" \
  "$work/enable_test_mode.log" "$cycles"
