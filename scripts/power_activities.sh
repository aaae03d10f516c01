#!/usr/bin/env bash
# Power of the final layout at full rate and at idle, at TT and FF
set -euo pipefail
cd "$(dirname "$0")/.."

# Full rate is the fusing phase of the workload run, the window that the
# sign-off configuration judges. Idle is the span after the free-flow phase
# has drained, in which the bench only writes the class enable and reads the
# eight counters over APB. tests/power/quiet_probe.sv finds that span on the
# RTL bench, built and run here as sign-off's activity run builds it (1 ns
# time unit, the clock period of design.json, seed 1), so that the window
# follows the bench whenever its phases change.
work=${POWER_WORK:-build/power}
threads=${POWER_THREADS:-4}
cases=${*:-full_tt idle_tt full_ff idle_ff}
mkdir -p "$work"

idle_window() {
  local probe=$work/quiet_probe files period
  files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  period=$(python3 -c 'import json; d = json.load(open("design.json")); print([c["period_ns"] for c in d["clocks"] if c["port"] == "clk"][0])')
  rm -rf "$probe" && mkdir -p "$probe"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --top-module mof_tb \
    -Mdir "$probe/obj" tb/ICGx2_ASAP7_75t_L.v $files tests/power/quiet_probe.sv \
    > "$probe/build.log" 2>&1 || { echo "quiet probe: build failed ($probe/build.log)" >&2; return 1; }
  "$probe/obj/Vmof_tb" +verilator+seed+1 +test=workload "+period_ns=$period" > "$probe/run.log" 2>&1 \
    || { echo "quiet probe: run failed ($probe/run.log)" >&2; return 1; }
  python3 scripts/quiet_window.py "$probe/run.log" > "$probe/window.txt" || return 1
  cat "$probe/window.txt"
}

window() {
  case $1 in
    full_*) echo 'from_ns = "fusing_start_ns"'; echo 'to_ns = "fusing_end_ns"' ;;
    idle_*) echo "from_ns = $idle_from"; echo "to_ns = $idle_to" ;;
  esac
  case $1 in
    *_tt) echo 'corner = "TT"' ;;
    *_ff) echo 'corner = "FF"' ;;
  esac
}

case " $cases " in
  *" idle_"*)
    read -r idle_from idle_to < <(idle_window) || true
    if [ -z "${idle_from:-}" ] || [ -z "${idle_to:-}" ]; then
      echo "no idle window: the quiet probe found no span ($work/quiet_probe)"
      exit 1
    fi
    echo "idle window: $idle_from to $idle_to ns (tests/power/quiet_probe.sv on the RTL bench)"
    ;;
esac

# each case is the sign-off configuration with its own power table
status=0
for case in $cases; do
  config=$work/mof_$case.toml
  {
    echo 'name = "mof"'
    python3 -c '
import re, sys
skip = False
for line in open("signoff/mof.toml"):
    if re.match(r"^\[", line):
        skip = line.strip() == "[power]"
    if not skip and not line.startswith("# power and IR drop"):
        sys.stdout.write(line)
'
    echo '[power]'
    echo 'workload = "test=workload"'
    window "$case"
  } > "$config"
  echo "== $case"
  if ! signoff run "$config" --only power -j "$threads" --out "$work/$case" > "$work/$case.log" 2>&1; then
    echo "power run $case failed ($work/$case.log)"
    status=1
  fi
  tail -4 "$work/$case.log"
done
[ $status -eq 0 ] || exit 1

folders=()
for case in $cases; do
  folders+=("$work/$case")
done
python3 scripts/power_split.py "${folders[@]}" | tee "$work/split.tsv"
