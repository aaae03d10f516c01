#!/bin/bash
# Workload throughput and latency, and fusion reach, of mof at the window depths that the bench cannot set itself.
#
# Usage: scripts/throughput_depths.sh [DEPTH ...]       (default: every depth from 12 to 20)
# Bars: MIN_PER_KCYCLE (default 8000) for both throughput figures, MAX_LATENCY (default 10 cycles).
# REACH_DEPTHS (default 12 14 16 20) are the depths of the reach run, which checks its own bound; empty
# leaves it out.
#
# For each depth the RTL and the reference model are copied under build/throughput_depths/ with the
# default of WINDOW_DEPTH changed, the bench is built as sign-off builds it, and its workload and reach
# runs are checked. The script was seen to fail with MIN_PER_KCYCLE=8001, a bar the block cannot reach
# ("depth 20: ... FAIL (needs 8001 per kcycle and at most 10 cycles)"). The reach run was seen to fail at
# depth 14 with mof_select and the model changed to let every unsettled producer of a full window leave
# ("selected pair left unfused", and "2664 of 4000 pairs fused" with that per-slot check off).

set -euo pipefail
cd "$(dirname "$0")/.."

depths=${*:-12 13 14 15 16 17 18 19 20}
reach_depths=${REACH_DEPTHS-12 14 16 20}
min_rate=${MIN_PER_KCYCLE:-8000}
max_latency=${MAX_LATENCY:-10}
status=0

for tool in verilator python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "throughput_depths: FAIL ($tool not found)"
    exit 1
  fi
done

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# workload depths in the order given, then the other reach depths
all_depths=$depths
for depth in $reach_depths; do
  if [[ " $all_depths " != *" $depth "* ]]; then
    all_depths="$all_depths $depth"
  fi
done

for depth in $all_depths; do
  work=build/throughput_depths/depth$depth
  rm -rf "$work"
  mkdir -p "$work/src"

  # copies with the default depth changed
  copies=()
  for file in $rtl_files model/mof_model.sv; do
    copy="$work/src/$(basename "$file")"
    sed -E "s/(parameter[[:space:]]+(int[[:space:]]+)?WINDOW_DEPTH[[:space:]]*=[[:space:]]*)16\b/\1$depth/" "$file" > "$copy"
    copies+=("$copy")
  done
  for top in mof mof_model; do
    if ! grep -Eq "WINDOW_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$work/src/$top.sv"; then
      echo "depth $depth: FAIL, the default of WINDOW_DEPTH in $top was not found"
      exit 1
    fi
  done

  # bench build, with the options sign-off uses
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
       -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
       --cc --main --exe --top-module mof_tb -Mdir "$work/obj" -o bench \
       "${copies[@]}" tb/ICGx2_ASAP7_75t_L.v tb/fakeregfile_32x46.v tb/mof_tb.sv > "$work/build.log" 2>&1 ||
     ! make -s -C "$work/obj" -f Vmof_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "depth $depth: FAIL, the bench did not build"
    exit 1
  fi

  figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/$2" | tail -1
  }
  last_line() {
    grep -v '^- ' "$work/$1" | grep -v '^$' | tail -1
  }

  if [[ " $depths " == *" $depth "* ]]; then
    "$work/obj/bench" +test=workload +window_depth="$depth" +period_ns=1.111 > "$work/run.log" 2>&1 || true
    grep -E '^(FIGURE|BENCH)' "$work/run.log" | sed "s/^/depth $depth: /"

    uops_in=$(figure uops_in_per_kcycle run.log)
    slots_out=$(figure slots_out_per_kcycle run.log)
    latency=$(figure latency_cycles run.log)
    verdict=PASS
    if [ "$(last_line run.log)" != "BENCH PASS" ]; then
      verdict="FAIL (workload run did not pass)"
    elif [ -z "$uops_in" ] || [ -z "$slots_out" ] || [ -z "$latency" ]; then
      verdict="FAIL (a figure is missing)"
    elif [ "$uops_in" -lt "$min_rate" ] || [ "$slots_out" -lt "$min_rate" ] || [ "$latency" -gt "$max_latency" ]; then
      verdict="FAIL (needs $min_rate per kcycle and at most $max_latency cycles)"
    fi
    echo "depth $depth: micro-ops in $uops_in, slots out $slots_out per kcycle, latency $latency cycles: $verdict"
    if [ "$verdict" != PASS ]; then
      status=1
    fi
  fi

  # The bench holds the reach run to its bound, every pair fused from a depth of 14 up.
  if [[ " $reach_depths " == *" $depth "* ]]; then
    "$work/obj/bench" +test=reach +window_depth="$depth" +period_ns=1.111 > "$work/reach.log" 2>&1 || true
    grep -E '^(FIGURE|BENCH|reach:)' "$work/reach.log" | sed "s/^/depth $depth: /" || true

    fused=$(figure reach_fused_per_kpair reach.log)
    reach_in=$(figure reach_uops_in_per_kcycle reach.log)
    verdict=PASS
    if [ "$(last_line reach.log)" != "BENCH PASS" ]; then
      verdict="FAIL (reach run did not pass)"
    elif [ -z "$fused" ] || [ -z "$reach_in" ]; then
      verdict="FAIL (a figure is missing)"
    fi
    echo "depth $depth: reach, $fused pairs fused per 1000, micro-ops in $reach_in per kcycle: $verdict"
    if [ "$verdict" != PASS ]; then
      status=1
    fi
  fi
done

if [ "$status" -ne 0 ]; then
  echo "throughput_depths: FAIL"
  exit 1
fi
echo "throughput_depths: PASS"
