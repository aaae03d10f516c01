#!/usr/bin/env bash
# Power of the final layout at full rate and at idle, at TT and FF
set -euo pipefail
cd "$(dirname "$0")/.."

# Full rate is the fusing phase of the workload run, the window that the
# sign-off configuration judges. Idle is the span after the free-flow phase
# has drained (tests/power/quiet_probe.sv finds it on the RTL: no micro-op at
# the decode or rename port from 9,792 to 10,264 ns), in which the bench only
# writes the class enable and reads the eight counters over APB.
work=${POWER_WORK:-build/power}
threads=${POWER_THREADS:-4}
cases=${*:-full_tt idle_tt full_ff idle_ff}
mkdir -p "$work"

window() {
  case $1 in
    full_*) echo 'from_ns = "fusing_start_ns"'; echo 'to_ns = "fusing_end_ns"' ;;
    idle_*) echo 'from_ns = 24730'; echo 'to_ns = 25190' ;;
  esac
  case $1 in
    *_tt) echo 'corner = "TT"' ;;
    *_ff) echo 'corner = "FF"' ;;
  esac
}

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
